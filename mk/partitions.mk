FLOW_HOME ?= /opt/orfs/flow
PARTITIONS := rhc_lane rhc_coarse

# THREADS
# Each partition keeps the thread count of its recorded runs, since a run repeats exactly
# only at a fixed count. PARTITION_CORES sets both.
rhc_lane_CORES ?= $(or $(PARTITION_CORES),4)
rhc_coarse_CORES ?= $(or $(PARTITION_CORES),4)

# The platform's list, which make's command line must repeat, with DFFHQx4 added
# because it has no scan equivalent. After the scan swap the layout stages may size
# the scan flops.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
STAGE := sh flow/common/stage.sh
OPENROAD := openroad -no_init -exit

# LANE
rhc_lane_SOURCE := lane
rhc_lane_MACROS := fakeregfile_128x64
rhc_lane_FLOORPLAN := CORE_UTILIZATION=56 CORE_ASPECT=0.78 CORE_HEIGHT= CORE_MARGIN=1.08 \
  PAIR_GAP=20 PORT_COLUMN=12
rhc_lane_PLACE := PLACE_DENSITY=0.65 PORT_REGISTERS_AT_PINS=1
rhc_lane_REPAIR := REPAIR_SLEW_MARGIN=15
rhc_lane_SPARES := SPARE_PITCH=30 SPARE_MIN_CELLS=300 SPARE_CONTROL_PITCH=15 SPARE_CONTROL_MIN_CELLS=90 \
  SPARE_CONTROL="u_issue.* u_banks.* u_slot_?.u_window.* u_slot_?.*match* u_slot_?.stage_valid* \
  u_slot_?.north_row* u_slot_?.record_*"

# A level whose ECO is set gets a setup ECO on its routed database before it is finished.
rhc_lane_ECO := setup

# COARSE
rhc_coarse_SOURCE := coarse
rhc_coarse_MACROS := fakeram_256x64
rhc_coarse_FLOORPLAN := CORE_UTILIZATION=56 CORE_ASPECT= CORE_HEIGHT=84.24 CORE_MARGIN=1.08
rhc_coarse_PLACE := PLACE_DENSITY=0.55
rhc_coarse_SPARES := SPARE_PITCH=30 SPARE_MIN_CELLS=300 SPARE_CONTROL_PITCH=15 SPARE_CONTROL_MIN_CELLS=20 \
  SPARE_CONTROL="u_sequencer.* u_map.*"

# SPARES
# Both partitions take spare flops on their core clock, and every macro keeps its halo
# and 2 um more clear of cluster centres. The pitch and counts are derived in the
# floorplan notes.
SPARE_COMMON := SPARE_CLOCK=clk SPARE_MACRO_KEEPOUT=4 SPARE_BLOCK_KEEPOUT=

define partition_rules
$(1)_DIR ?= build/$(1)
$(1)_RTL = $$(sort $$(wildcard rtl/common/*.sv rtl/$$($(1)_SOURCE)/*.sv))
$(1)_SDC := constraints/$(1).func.sdc
$(1)_ENV = env FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$$($(1)_DIR) \
  LEVEL_DIR=flow/$(1) SDC_FILE=$$($(1)_SDC) MACRO_NAMES="$$($(1)_MACROS)" \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" QT_QPA_PLATFORM=offscreen
$(1)_KIT := flow/common/kit.tcl

.PHONY: synth-$(1) floorplan-$(1) place-$(1) abstract-$(1) cts-$(1) route-$(1) final-$(1) \
  views-$(1)

# The thread count is exported rather than written into the commands, so that it never
# changes a stage's stamp.
synth-$(1) floorplan-$(1) place-$(1) abstract-$(1) cts-$(1) route-$(1) final-$(1) views-$(1): \
  export NUM_CORES = $($(1)_CORES)

# SYNTHESIS
# ORFS keeps its own work under build/<level>/orfs. Its results are cleared in a make
# run of their own first, so that its date checks never skip a run that the content
# stamp asked for.
synth-$(1):
	$$(STAGE) $$($(1)_DIR) 1_synth \
	  "$$($(1)_RTL) flow/$(1)/config.mk flow/common/synth.mk" \
	  "$$($(1)_DIR)/1_synth.v $$($(1)_DIR)/1_synth.odb" \
	  sh -c 'orfs="make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
	    WORK_HOME=$(CURDIR)/$$($(1)_DIR)/orfs FLOW_HOME=$(FLOW_HOME) CORNER=WC" && \
	  $$$$orfs clean_synth && \
	  $$$$orfs DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth && \
	  cp $$($(1)_DIR)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$($(1)_DIR)/1_synth.v && \
	  cp $$($(1)_DIR)/orfs/results/asap7/$(1)/base/1_synth.odb $$($(1)_DIR)/1_synth.odb && \
	  cp $$($(1)_DIR)/orfs/reports/asap7/$(1)/base/synth_stat.txt $$($(1)_DIR)/1_synth_stat.txt'

# FLOORPLAN
floorplan-$(1): synth-$(1)
	$$(STAGE) $$($(1)_DIR) 2_1_floorplan \
	  "$$($(1)_DIR)/1_synth.v $$($(1)_SDC) $$($(1)_KIT) flow/common/floorplan.tcl \
	   flow/common/scan_swap.tcl flow/common/macros.tcl flow/$(1)/macros.tcl" \
	  "$$($(1)_DIR)/2_1_floorplan.odb" \
	  $$($(1)_ENV) $$($(1)_FLOORPLAN) $(OPENROAD) flow/common/floorplan.tcl
	$$(STAGE) $$($(1)_DIR) 2_2_pins \
	  "$$($(1)_DIR)/2_1_floorplan.stamp $$($(1)_KIT) flow/common/io.tcl flow/common/pins.tcl \
	   flow/$(1)/pins.tcl" \
	  "$$($(1)_DIR)/2_2_pins.odb" \
	  $$($(1)_ENV) $(OPENROAD) flow/common/io.tcl
	$$(STAGE) $$($(1)_DIR) 2_3_pdn \
	  "$$($(1)_DIR)/2_2_pins.stamp $$($(1)_KIT) flow/common/pdn.tcl" \
	  "$$($(1)_DIR)/2_3_pdn.odb $$($(1)_DIR)/2_floorplan.odb" \
	  $$($(1)_ENV) $(OPENROAD) flow/common/pdn.tcl

# PLACEMENT
place-$(1): floorplan-$(1)
	$$(STAGE) $$($(1)_DIR) 3_1_global_place \
	  "$$($(1)_DIR)/2_3_pdn.stamp $$($(1)_SDC) $$($(1)_KIT) flow/common/global_place.tcl \
	   flow/common/port_registers.tcl" \
	  "$$($(1)_DIR)/3_1_global_place.odb" \
	  $$($(1)_ENV) $$($(1)_PLACE) $(OPENROAD) flow/common/global_place.tcl
	$$(STAGE) $$($(1)_DIR) 3_2_scan \
	  "$$($(1)_DIR)/3_1_global_place.stamp $$($(1)_KIT) flow/common/scan_stitch.tcl" \
	  "$$($(1)_DIR)/3_2_scan.odb $$($(1)_DIR)/scan_chains.txt" \
	  $$($(1)_ENV) $(OPENROAD) flow/common/scan_stitch.tcl
	$$(STAGE) $$($(1)_DIR) 3_3_spares \
	  "$$($(1)_DIR)/3_2_scan.stamp flow/common/spares.tcl" \
	  "$$($(1)_DIR)/3_3_spares.odb" \
	  $$($(1)_ENV) $(SPARE_COMMON) $$($(1)_SPARES) SPARE_INPUT=$$($(1)_DIR)/3_2_scan.odb \
	  SPARE_OUTPUT=$$($(1)_DIR)/3_3_spares.odb $(OPENROAD) flow/common/spares.tcl
	$$(STAGE) $$($(1)_DIR) 3_4_repair \
	  "$$($(1)_DIR)/3_3_spares.stamp $$($(1)_SDC) $$($(1)_KIT) flow/common/repair.tcl" \
	  "$$($(1)_DIR)/3_place.odb" \
	  $$($(1)_ENV) $$($(1)_REPAIR) $(OPENROAD) flow/common/repair.tcl
	$$(STAGE) $$($(1)_DIR) 3_5_report \
	  "$$($(1)_DIR)/3_4_repair.stamp $$($(1)_SDC) $$($(1)_KIT) flow/common/report.tcl" \
	  "$$($(1)_DIR)/reports/summary.txt $$($(1)_DIR)/3_place.png" \
	  $$($(1)_ENV) $(OPENROAD) flow/common/report.tcl

# ABSTRACT
# One OpenROAD session for each corner, so that a view never mixes two corners. The
# placed views go to placed/, apart from the routed views in abstract/, so that no stage
# writes a file that another stage also writes.
abstract-$(1): place-$(1)
	$$(STAGE) $$($(1)_DIR) 4_abstract_slow \
	  "$$($(1)_DIR)/3_4_repair.stamp $$($(1)_SDC) $$($(1)_KIT) flow/common/abstract.tcl flow/common/input_limits.tcl" \
	  "$$($(1)_DIR)/placed/$(1).lef $$($(1)_DIR)/placed/$(1)_slow.lib" \
	  $$($(1)_ENV) VIEW_CORNER=slow $(OPENROAD) flow/common/abstract.tcl
	$$(STAGE) $$($(1)_DIR) 4_abstract_fast \
	  "$$($(1)_DIR)/3_4_repair.stamp $$($(1)_SDC) $$($(1)_KIT) flow/common/abstract.tcl flow/common/input_limits.tcl" \
	  "$$($(1)_DIR)/placed/$(1)_fast.lib" \
	  $$($(1)_ENV) VIEW_CORNER=fast $(OPENROAD) flow/common/abstract.tcl
	$$(STAGE) $$($(1)_DIR) 4_abstract_typical \
	  "$$($(1)_DIR)/3_4_repair.stamp $$($(1)_SDC) $$($(1)_KIT) flow/common/abstract.tcl flow/common/input_limits.tcl" \
	  "$$($(1)_DIR)/placed/$(1)_typical.lib" \
	  $$($(1)_ENV) VIEW_CORNER=typical $(OPENROAD) flow/common/abstract.tcl

# CLOCK TREE
cts-$(1): place-$(1)
	$$(STAGE) $$($(1)_DIR) 4_cts \
	  "$$($(1)_DIR)/3_4_repair.stamp $$($(1)_SDC) flow/common/corners.tcl flow/common/cts.tcl \
	   flow/common/scan_order.tcl" \
	  "$$($(1)_DIR)/4_cts.odb $$($(1)_DIR)/scan_chains_tree.txt" \
	  $$($(1)_ENV) $(OPENROAD) flow/common/cts.tcl

# ROUTING
# Judge a run at global route, and start detailed routing only from a clean one.
route-$(1): cts-$(1)
	$$(STAGE) $$($(1)_DIR) 5_1_global_route \
	  "$$($(1)_DIR)/4_cts.stamp $$($(1)_SDC) flow/common/corners.tcl flow/common/global_route.tcl" \
	  "$$($(1)_DIR)/5_1_grt.odb" \
	  $$($(1)_ENV) $(OPENROAD) flow/common/global_route.tcl
	$$(STAGE) $$($(1)_DIR) 5_2_route \
	  "$$($(1)_DIR)/5_1_global_route.stamp flow/common/corners.tcl flow/common/route.tcl" \
	  "$$($(1)_DIR)/5_route.odb" \
	  $$($(1)_ENV) $(OPENROAD) flow/common/route.tcl
ifneq ($$($(1)_ECO),)
	$$(STAGE) $$($(1)_DIR) 5_3_extract \
	  "$$($(1)_DIR)/5_2_route.stamp $$($(1)_KIT) flow/common/extract.tcl" \
	  "$$($(1)_DIR)/reports/5_route.spef" \
	  $$($(1)_ENV) $(OPENROAD) flow/common/extract.tcl
	$$(STAGE) $$($(1)_DIR) 5_4_eco \
	  "$$($(1)_DIR)/5_3_extract.stamp $$($(1)_SDC) flow/common/corners.tcl flow/common/eco.tcl \
	   flow/common/size_drivers.tcl flow/common/eco.sh" \
	  "$$($(1)_DIR)/5_eco.odb" \
	  sh flow/common/eco.sh $$($(1)_ENV) $(OPENROAD) flow/common/eco.tcl
	$$(STAGE) $$($(1)_DIR) 5_5_slew \
	  "$$($(1)_DIR)/5_4_eco.stamp $$($(1)_SDC) flow/common/corners.tcl flow/common/eco_slew.tcl \
	   flow/common/size_drivers.tcl flow/common/repeaters.tcl flow/common/eco.sh" \
	  "$$($(1)_DIR)/5_slew.odb" \
	  sh -c 'cp $$($(1)_DIR)/5_eco.odb $$($(1)_DIR)/5_slew.odb && \
	    $$($(1)_ENV) SLEW_PASS=0 $(OPENROAD) flow/common/eco_slew.tcl && \
	    for pass in 1 2 3; do \
	      sh flow/common/eco.sh $$($(1)_ENV) SLEW_PASS=$$$$pass $(OPENROAD) flow/common/eco_slew.tcl || exit 1; \
	      if [ "$$$$(cat $$($(1)_DIR)/reports/5_slew.txt)" = 0 ]; then break; fi; \
	    done'
endif

# FINISHING
final-$(1): route-$(1)
	$$(STAGE) $$($(1)_DIR) 6_1_fill \
	  "$$($(1)_DIR)/$$(if $$($(1)_ECO),5_5_slew,5_2_route).stamp $$($(1)_KIT) flow/common/finish.tcl" \
	  "$$($(1)_DIR)/6_final.odb $$($(1)_DIR)/6_final.def" \
	  $$($(1)_ENV) ROUTED_ODB=$$(if $$($(1)_ECO),5_slew.odb,5_route.odb) $(OPENROAD) flow/common/finish.tcl
	$$(STAGE) $$($(1)_DIR) 6_2_gds \
	  "$$($(1)_DIR)/6_1_fill.stamp flow/common/stream.sh" \
	  "$$($(1)_DIR)/6_final.gds" \
	  $$($(1)_ENV) sh flow/common/stream.sh $$($(1)_DIR) $(1) $$($(1)_MACROS)
	$$(STAGE) $$($(1)_DIR) 6_3_report \
	  "$$($(1)_DIR)/6_1_fill.stamp $$($(1)_SDC) flow/common/corners.tcl flow/common/final_report.tcl" \
	  "$$($(1)_DIR)/reports/final.txt $$($(1)_DIR)/6_final.png" \
	  $$($(1)_ENV) $(OPENROAD) flow/common/final_report.tcl

# VIEWS
# The top's views come from the routed database, one session for each corner.
views-$(1): final-$(1)
	$$(STAGE) $$($(1)_DIR) 7_views_slow \
	  "$$($(1)_DIR)/6_1_fill.stamp $$($(1)_SDC) $$($(1)_KIT) flow/common/views.tcl flow/common/input_limits.tcl" \
	  "$$($(1)_DIR)/abstract/$(1).lef $$($(1)_DIR)/abstract/$(1)_slow.lib" \
	  $$($(1)_ENV) VIEW_CORNER=slow $(OPENROAD) flow/common/views.tcl
	$$(STAGE) $$($(1)_DIR) 7_views_typical \
	  "$$($(1)_DIR)/6_1_fill.stamp $$($(1)_SDC) $$($(1)_KIT) flow/common/views.tcl flow/common/input_limits.tcl" \
	  "$$($(1)_DIR)/abstract/$(1)_typical.lib" \
	  $$($(1)_ENV) VIEW_CORNER=typical $(OPENROAD) flow/common/views.tcl
	$$(STAGE) $$($(1)_DIR) 7_views_fast \
	  "$$($(1)_DIR)/6_1_fill.stamp $$($(1)_SDC) $$($(1)_KIT) flow/common/views.tcl flow/common/input_limits.tcl" \
	  "$$($(1)_DIR)/abstract/$(1)_fast.lib" \
	  $$($(1)_ENV) VIEW_CORNER=fast $(OPENROAD) flow/common/views.tcl
endef

$(foreach level,$(PARTITIONS),$(eval $(call partition_rules,$(level))))

.PHONY: partitions
partitions: $(addprefix views-,$(PARTITIONS))
