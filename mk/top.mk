# TOP LEVEL kalausi_rhc
# Each stage runs through flow/common/stage.sh, which reruns it only when the content
# of its inputs (scripts, views, the stamp of the stage before) has changed.

TOP := kalausi_rhc
TOP_DIR ?= build/$(TOP)
TOP_FLOW := flow/$(TOP)
TOP_STAGE := sh flow/common/stage.sh $(TOP_DIR)
TOP_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

# VIEWS
TOP_FUNC_SDC ?= constraints/$(TOP).func.sdc
TOP_SHIFT_SDC ?= constraints/$(TOP).shift.sdc
TOP_LANE_LEF ?= build/rhc_lane/abstract/rhc_lane.lef
TOP_LANE_LIB ?= build/rhc_lane/abstract/rhc_lane_slow.lib
TOP_COARSE_LEF ?= build/rhc_coarse/abstract/rhc_coarse.lef
TOP_COARSE_LIB ?= build/rhc_coarse/abstract/rhc_coarse_slow.lib
TOP_PHY_LEF ?= views/tx_phy.lef
TOP_PHY_LIB ?= views/tx_phy_ss.lib
TOP_BLOCK_LEFS := $(TOP_LANE_LEF) $(TOP_COARSE_LEF) $(TOP_PHY_LEF)
TOP_BLOCK_LIBS := $(TOP_LANE_LIB) $(TOP_COARSE_LIB) $(TOP_PHY_LIB)
TOP_BLOCK_FAST_LIBS ?= $(TOP_LANE_LIB:_slow.lib=_fast.lib) $(TOP_COARSE_LIB:_slow.lib=_fast.lib) \
  views/tx_phy_ff.lib

# The platform sets its own list, so the additions go on the command line. DFFHQx4 has
# no scan twin. After the scan swap the layout stages may size the scan flops, whose
# outputs drive the register port's long nets.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv))
PARTITION_RTL ?= $(sort $(wildcard rtl/lane/*.sv rtl/coarse/*.sv))
TOP_SYNTH_INPUTS := $(sort $(wildcard rtl/common/*.sv)) $(PARTITION_RTL) $(TOP_RTL) \
  $(TOP_FLOW)/config.mk flow/common/synth.mk $(TOP_FLOW)/black_boxes.py

export FLOW_HOME TOP_DIR TOP_FUNC_SDC TOP_SHIFT_SDC TOP_BLOCK_LEFS TOP_BLOCK_LIBS TOP_BLOCK_FAST_LIBS
export TOP_DONT_USE TOP_LAYOUT_DONT_USE
export NUM_CORES := $(TOP_THREADS)
export QT_QPA_PLATFORM := offscreen

TOP_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(abspath $(TOP_DIR)/orfs) \
  TOP_RTL="$(abspath $(TOP_RTL))" PARTITION_RTL="$(abspath $(PARTITION_RTL))" \
  TOP_FUNC_SDC=$(abspath $(TOP_FUNC_SDC)) DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_YOSYS_NETLIST := $(TOP_DIR)/orfs/results/asap7/$(TOP)/base/1_2_yosys.v

TOP_OPENROAD := openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

.PHONY: synth-$(TOP) pins-$(TOP) floorplan-$(TOP) place-$(TOP) cts-$(TOP) route-$(TOP) reference-$(TOP) eco-$(TOP) final-$(TOP) \
  flat-timing

# SYNTHESIS
# ORFS's do-yosys does not wait for do-yosys-canonicalize when a job slot is free, so the
# two run as separate calls.
synth-$(TOP):
	$(TOP_STAGE) 1_1_yosys "$(TOP_SYNTH_INPUTS)" "$(TOP_DIR)/1_synth.v" \
	  sh -c '$(TOP_ORFS) do-yosys-canonicalize && $(TOP_ORFS) do-yosys && \
	    python3 $(TOP_FLOW)/black_boxes.py $(TOP_YOSYS_NETLIST) $(TOP_DIR)/1_synth.v'
	$(TOP_STAGE) 1_synth "$(TOP_DIR)/1_1_yosys.stamp $(TOP_FLOW)/synth.tcl $(TOP_BLOCK_LEFS)" \
	  "$(TOP_DIR)/1_synth.odb" $(TOP_OPENROAD) $(TOP_FLOW)/synth.tcl

# FLOORPLAN
# CI stops after the pins, to check the PHY's serial side.
pins-$(TOP): synth-$(TOP)
	$(TOP_STAGE) 2_1_floorplan \
	  "$(TOP_DIR)/1_synth.stamp $(TOP_FLOW)/floorplan.tcl flow/common/macros.tcl" \
	  "$(TOP_DIR)/2_1_floorplan.odb" $(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl
	$(TOP_STAGE) 2_2_pins \
	  "$(TOP_DIR)/2_1_floorplan.stamp $(TOP_FLOW)/pins.tcl flow/common/pins.tcl" \
	  "$(TOP_DIR)/2_2_pins.odb" $(TOP_OPENROAD) $(TOP_FLOW)/pins.tcl

floorplan-$(TOP): pins-$(TOP)
	$(TOP_STAGE) 2_3_pdn \
	  "$(TOP_DIR)/2_2_pins.stamp $(TOP_FLOW)/pdn.tcl" \
	  "$(TOP_DIR)/2_3_pdn.odb" $(TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl
	$(TOP_STAGE) 2_4_scan_swap \
	  "$(TOP_DIR)/2_3_pdn.stamp $(TOP_FLOW)/scan_swap.tcl flow/common/scan_swap.tcl \
	   $(TOP_FLOW)/views.tcl $(TOP_BLOCK_LIBS)" \
	  "$(TOP_DIR)/2_4_scan_swap.odb $(TOP_DIR)/2_floorplan.odb" $(TOP_OPENROAD) $(TOP_FLOW)/scan_swap.tcl

# PLACEMENT
# Spares sit in the centre column only, at least a channel's width from every partition
# and outside the PHY's halo.
TOP_SPARES := SPARE_PITCH=30 SPARE_MIN_CELLS=60 SPARE_CONTROL_PITCH=15 SPARE_CONTROL_MIN_CELLS=20 \
  SPARE_CONTROL="u_reg_port.* u_registers.* u_reorder_control.* u_framer.*" SPARE_CLOCK=clk \
  SPARE_MACRO_KEEPOUT=4 SPARE_BLOCK_KEEPOUT="rhc_lane 12 rhc_coarse 12 tx_phy 12"

place-$(TOP): floorplan-$(TOP)
	$(TOP_STAGE) 3_1_global_place \
	  "$(TOP_DIR)/2_4_scan_swap.stamp $(TOP_FLOW)/global_place.tcl $(TOP_FLOW)/views.tcl \
	   $(TOP_FUNC_SDC) $(TOP_BLOCK_LIBS)" \
	  "$(TOP_DIR)/3_1_global_place.odb" $(TOP_OPENROAD) $(TOP_FLOW)/global_place.tcl
	$(TOP_STAGE) 3_2_scan_stitch \
	  "$(TOP_DIR)/3_1_global_place.stamp $(TOP_FLOW)/scan_stitch.tcl" \
	  "$(TOP_DIR)/3_2_scan_stitch.odb $(TOP_DIR)/scan_chains.txt" $(TOP_OPENROAD) $(TOP_FLOW)/scan_stitch.tcl
	$(TOP_STAGE) 3_3_spares \
	  "$(TOP_DIR)/3_2_scan_stitch.stamp flow/common/spares.tcl" \
	  "$(TOP_DIR)/3_3_spares.odb" \
	  env $(TOP_SPARES) SPARE_INPUT=$(TOP_DIR)/3_2_scan_stitch.odb SPARE_OUTPUT=$(TOP_DIR)/3_3_spares.odb \
	  $(TOP_OPENROAD) flow/common/spares.tcl
	$(TOP_STAGE) 3_4_detail_place \
	  "$(TOP_DIR)/3_3_spares.stamp $(TOP_FLOW)/detail_place.tcl $(TOP_FLOW)/report.tcl" \
	  "$(TOP_DIR)/3_4_detail_place.odb $(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.png" \
	  $(TOP_OPENROAD) $(TOP_FLOW)/detail_place.tcl

# CLOCK TREE
TOP_TIMING_INPUTS := $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/stage_report.tcl $(TOP_FLOW)/clock_chains.tcl \
  $(TOP_FUNC_SDC) $(TOP_BLOCK_LIBS) $(TOP_BLOCK_FAST_LIBS)

cts-$(TOP): place-$(TOP)
	$(TOP_STAGE) 4_cts \
	  "$(TOP_DIR)/3_4_detail_place.stamp $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_chains.tcl \
	   flow/common/scan_order.tcl $(TOP_TIMING_INPUTS)" \
	  "$(TOP_DIR)/4_cts.odb $(TOP_DIR)/scan_chains_tree.txt" $(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl

# ROUTING
route-$(TOP): cts-$(TOP)
	$(TOP_STAGE) 5_1_global_route \
	  "$(TOP_DIR)/4_cts.stamp $(TOP_FLOW)/global_route.tcl $(TOP_TIMING_INPUTS)" \
	  "$(TOP_DIR)/5_1_grt.odb" $(TOP_OPENROAD) $(TOP_FLOW)/global_route.tcl
	$(TOP_STAGE) 5_2_detail_route \
	  "$(TOP_DIR)/5_1_global_route.stamp $(TOP_FLOW)/detail_route.tcl $(TOP_TIMING_INPUTS)" \
	  "$(TOP_DIR)/5_route.odb" $(TOP_OPENROAD) $(TOP_FLOW)/detail_route.tcl

# FLAT REFERENCE
# Flat timing counts the port budgets from the register nearest the mean clock arrival
# of the whole die. Its early and late arrival in each mode and corner are read from the
# routed top and the final partitions, for the ECO's port repair. The partitions are
# extracted here as for flat timing, which then finds them up to date.
FLAT_DIR ?= $(TOP_DIR)/flat
FLAT_LANE_DIR ?= build/rhc_lane
FLAT_COARSE_DIR ?= build/rhc_coarse

define extract_partitions
	$(TOP_STAGE) 7_extract_lane "$(FLAT_LANE_DIR)/6_final.odb $(TOP_FLOW)/extract.tcl" \
	  "$(FLAT_DIR)/rhc_lane.spef" env EXTRACT_ODB=$(FLAT_LANE_DIR)/6_final.odb \
	  EXTRACT_SPEF=$(FLAT_DIR)/rhc_lane.spef $(TOP_OPENROAD) $(TOP_FLOW)/extract.tcl
	$(TOP_STAGE) 7_extract_coarse "$(FLAT_COARSE_DIR)/6_final.odb $(TOP_FLOW)/extract.tcl" \
	  "$(FLAT_DIR)/rhc_coarse.spef" env EXTRACT_ODB=$(FLAT_COARSE_DIR)/6_final.odb \
	  EXTRACT_SPEF=$(FLAT_DIR)/rhc_coarse.spef $(TOP_OPENROAD) $(TOP_FLOW)/extract.tcl
endef

reference-$(TOP): route-$(TOP)
	$(extract_partitions)
	$(TOP_STAGE) 5_3_reference \
	  "$(TOP_DIR)/5_2_detail_route.stamp $(TOP_DIR)/7_extract_lane.stamp $(TOP_DIR)/7_extract_coarse.stamp \
	   $(FLAT_LANE_DIR)/6_final.v $(FLAT_COARSE_DIR)/6_final.v $(TOP_FLOW)/flat_reference.sh \
	   $(TOP_FLOW)/flat_reference.tcl scripts/kit_liberty.tcl $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC)" \
	  "$(TOP_DIR)/reports/flat_reference.txt" \
	  sh $(TOP_FLOW)/flat_reference.sh $(TOP_DIR) $(FLAT_DIR) $(FLAT_LANE_DIR) $(FLAT_COARSE_DIR) 2

# ECO
# Slew, hold and setup misses left after detailed routing are repaired on the routed
# database, which stays as it is, so that the stage can run again from it. A shift pass
# places its hold buffers first, the functional pass then sizes drivers, adds repeaters,
# repairs, routes and reports, and two hold passes, shift mode first, each on the
# extraction of the pass before, mend what is left. Slew passes, at most three, then mend
# the pins that the reroutes took over the limit, until one changes nothing.
eco-$(TOP): reference-$(TOP)
	$(TOP_STAGE) 5_3_eco \
	  "$(TOP_DIR)/5_3_reference.stamp $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/port_reference.tcl flow/common/eco.sh \
	   flow/common/size_drivers.tcl flow/common/repeaters.tcl $(TOP_SHIFT_SDC) $(TOP_TIMING_INPUTS)" \
	  "$(TOP_DIR)/5_3_eco.odb" \
	  sh -c 'env ECO_MODE=shift $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl && \
	    sh flow/common/eco.sh env ECO_MODE=func $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl && \
	    sh flow/common/eco.sh env ECO_MODE=hold_shift $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl && \
	    sh flow/common/eco.sh env ECO_MODE=hold $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl && \
	    for pass in 1 2 3; do \
	      sh flow/common/eco.sh env ECO_MODE=slew ECO_SLEW_PASS=$$pass $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl || exit 1; \
	      if [ "$$(cat $(TOP_DIR)/reports/5_3_eco_slew.txt)" = 0 ]; then break; fi; \
	    done'

# FINAL LAYOUT
# The GDS takes each partition's final layout as its cell. The banks and the PHY have
# none.
TOP_PARTITION_GDS ?= build/rhc_lane/6_final.gds build/rhc_coarse/6_final.gds
TOP_CELL_GDS := $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
TOP_STREAM_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(TOP_BLOCK_LEFS)

final-$(TOP): eco-$(TOP)
	$(TOP_STAGE) 6_1_finish \
	  "$(TOP_DIR)/5_3_eco.stamp $(TOP_FLOW)/finish.tcl" \
	  "$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.png" \
	  $(TOP_OPENROAD) $(TOP_FLOW)/finish.tcl
	$(TOP_STAGE) 6_2_stream \
	  "$(TOP_DIR)/6_1_finish.stamp $(TOP_FLOW)/stream.py $(TOP_PARTITION_GDS) $(TOP_BLOCK_LEFS)" \
	  "$(TOP_DIR)/6_final.gds" \
	  env STREAM_LEFS="$(TOP_STREAM_LEFS)" STREAM_CELL_GDS="$(TOP_CELL_GDS)" \
	  STREAM_PARTITION_GDS="$(TOP_PARTITION_GDS)" klayout -zz -r $(TOP_FLOW)/stream.py

# FLAT TIMING
# Each level's final database is extracted with the platform's rules, and sta reads the
# three netlists as one hierarchy, once for each mode and corner. The bad case, a
# shorter core period, must fail.
FLAT_STA := sta -no_init -no_splash -threads $(TOP_THREADS) -exit
FLAT_ENV = env FLAT_REPORT_DIR=$(FLAT_DIR) FLAT_TOP_NETLIST=$(TOP_DIR)/6_final.v \
  FLAT_LANE_NETLIST=$(FLAT_LANE_DIR)/6_final.v FLAT_COARSE_NETLIST=$(FLAT_COARSE_DIR)/6_final.v \
  FLAT_TOP_SPEF=$(FLAT_DIR)/kalausi_rhc.spef FLAT_LANE_SPEF=$(FLAT_DIR)/rhc_lane.spef \
  FLAT_COARSE_SPEF=$(FLAT_DIR)/rhc_coarse.spef

.PHONY: flat-extract phy-interface

flat-extract: final-$(TOP)
	$(TOP_STAGE) 7_extract_top "$(TOP_DIR)/6_1_finish.stamp $(TOP_FLOW)/extract.tcl" \
	  "$(FLAT_DIR)/kalausi_rhc.spef" env EXTRACT_ODB=$(TOP_DIR)/6_final.odb \
	  EXTRACT_SPEF=$(FLAT_DIR)/kalausi_rhc.spef $(TOP_OPENROAD) $(TOP_FLOW)/extract.tcl
	$(extract_partitions)

flat-timing: flat-extract
	status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_STA) scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/$${mode}_$${corner}.log 2>&1 || status=1; \
	  grep '^flat ' $(FLAT_DIR)/$${mode}_$${corner}.log || status=1; \
	done; done; \
	! $(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=slow $$(cat tests/cases/flat_timing_bad/settings.env) \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/bad_case.log 2>&1 || status=1; \
	grep -q 'flat timing: FAIL in func at the slow corner' $(FLAT_DIR)/bad_case.log || status=1; \
	exit $$status

# PHY INTERFACE
PHY_ENV = env PHY_REPORT_DIR=$(FLAT_DIR) PHY_TOP_NETLIST=$(TOP_DIR)/6_final.v \
  PHY_TOP_SPEF=$(FLAT_DIR)/kalausi_rhc.spef

phy-interface: flat-extract
	status=0; \
	$(PHY_ENV) PHY_CORNER=slow PHY_BLOCK_LIBS="$(TOP_BLOCK_LIBS)" \
	  $(FLAT_STA) scripts/phy_interface.tcl > $(FLAT_DIR)/phy_slow.log 2>&1 || status=1; \
	$(PHY_ENV) PHY_CORNER=fast PHY_BLOCK_LIBS="$(TOP_BLOCK_FAST_LIBS)" \
	  $(FLAT_STA) scripts/phy_interface.tcl > $(FLAT_DIR)/phy_fast.log 2>&1 || status=1; \
	grep -h '^phy interface' $(FLAT_DIR)/phy_slow.log $(FLAT_DIR)/phy_fast.log; \
	! $(PHY_ENV) PHY_CORNER=slow PHY_BLOCK_LIBS="$(TOP_BLOCK_LIBS)" \
	  PHY_EXTRA_SDC=tests/cases/phy_interface_bad/wide_hold_margin.sdc \
	  $(FLAT_STA) scripts/phy_interface.tcl > $(FLAT_DIR)/phy_bad_case.log 2>&1 || status=1; \
	grep -Eq 'phy interface: slow hold +worst +-[0-9]' $(FLAT_DIR)/phy_bad_case.log || status=1; \
	exit $$status

# PARTITION PIN SLEWS
# A query outside make signoff and CI, with no verdict: the slew at the first kit cells
# behind every partition input, in the flat hierarchy at SS and FF.
.PHONY: partition-pin-slews
partition-pin-slews: flat-extract
	for corner in slow fast; do \
	  $(FLAT_ENV) PIN_SLEW_CORNER=$$corner PIN_SLEW_REPORT=$(FLAT_DIR)/pin_slews_$$corner.txt \
	    $(FLAT_STA) scripts/partition_pin_slews.tcl > $(FLAT_DIR)/pin_slews_$$corner.log 2>&1 \
	    || { tail -n 20 $(FLAT_DIR)/pin_slews_$$corner.log; exit 1; }; \
	  grep '^partition pin slews' $(FLAT_DIR)/pin_slews_$$corner.log; \
	done
