# TOP LEVEL kalausi_rhc
# Each stage runs through flow/common/stage.sh, which reruns it only when the content
# of its inputs (scripts, views, the stamp of the stage before) has changed.

TOP := kalausi_rhc
TOP_DIR := build/$(TOP)
TOP_FLOW := flow/$(TOP)
TOP_STAGE := sh flow/common/stage.sh $(TOP_DIR)
TOP_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

# VIEWS
TOP_FUNC_SDC ?= constraints/$(TOP).func.sdc
TOP_LANE_LEF ?= build/rhc_lane/abstract/rhc_lane.lef
TOP_LANE_LIB ?= build/rhc_lane/abstract/rhc_lane_slow.lib
TOP_COARSE_LEF ?= build/rhc_coarse/abstract/rhc_coarse.lef
TOP_COARSE_LIB ?= build/rhc_coarse/abstract/rhc_coarse_slow.lib
TOP_PHY_LEF ?= views/tx_phy.lef
TOP_PHY_LIB ?= views/tx_phy_ss.lib
TOP_BLOCK_LEFS := $(TOP_LANE_LEF) $(TOP_COARSE_LEF) $(TOP_PHY_LEF)
TOP_BLOCK_LIBS := $(TOP_LANE_LIB) $(TOP_COARSE_LIB) $(TOP_PHY_LIB)

# The platform sets its own list, so the additions go on the command line. DFFHQx4 has
# no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv))
PARTITION_RTL ?= $(sort $(wildcard rtl/lane/*.sv rtl/coarse/*.sv))
TOP_SYNTH_INPUTS := $(sort $(wildcard rtl/common/*.sv)) $(PARTITION_RTL) $(TOP_RTL) \
  $(TOP_FLOW)/config.mk flow/common/synth.mk

export FLOW_HOME TOP_DIR TOP_FUNC_SDC TOP_BLOCK_LEFS TOP_BLOCK_LIBS
export TOP_DONT_USE
export NUM_CORES := $(TOP_THREADS)
export QT_QPA_PLATFORM := offscreen

TOP_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(abspath $(TOP_DIR)/orfs) \
  TOP_RTL="$(abspath $(TOP_RTL))" PARTITION_RTL="$(abspath $(PARTITION_RTL))" \
  TOP_FUNC_SDC=$(abspath $(TOP_FUNC_SDC)) DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_YOSYS_NETLIST := $(TOP_DIR)/orfs/results/asap7/$(TOP)/base/1_2_yosys.v

TOP_OPENROAD := openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

.PHONY: synth-$(TOP) floorplan-$(TOP) place-$(TOP)

# SYNTHESIS
synth-$(TOP):
	$(TOP_STAGE) 1_1_yosys "$(TOP_SYNTH_INPUTS)" "$(TOP_DIR)/1_synth.v" \
	  sh -c '$(TOP_ORFS) do-yosys-canonicalize do-yosys && cp $(TOP_YOSYS_NETLIST) $(TOP_DIR)/1_synth.v'
	$(TOP_STAGE) 1_synth "$(TOP_DIR)/1_1_yosys.stamp $(TOP_FLOW)/synth.tcl $(TOP_BLOCK_LEFS)" \
	  "$(TOP_DIR)/1_synth.odb" $(TOP_OPENROAD) $(TOP_FLOW)/synth.tcl

# FLOORPLAN
floorplan-$(TOP): synth-$(TOP)
	$(TOP_STAGE) 2_1_floorplan \
	  "$(TOP_DIR)/1_synth.stamp $(TOP_FLOW)/floorplan.tcl flow/common/macros.tcl" \
	  "$(TOP_DIR)/2_1_floorplan.odb" $(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl
	$(TOP_STAGE) 2_2_pins \
	  "$(TOP_DIR)/2_1_floorplan.stamp $(TOP_FLOW)/pins.tcl flow/common/pins.tcl" \
	  "$(TOP_DIR)/2_2_pins.odb" $(TOP_OPENROAD) $(TOP_FLOW)/pins.tcl
	$(TOP_STAGE) 2_3_pdn \
	  "$(TOP_DIR)/2_2_pins.stamp $(TOP_FLOW)/pdn.tcl" \
	  "$(TOP_DIR)/2_3_pdn.odb" $(TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl
	$(TOP_STAGE) 2_4_scan_swap \
	  "$(TOP_DIR)/2_3_pdn.stamp $(TOP_FLOW)/scan_swap.tcl flow/common/scan_swap.tcl \
	   $(TOP_FLOW)/views.tcl $(TOP_BLOCK_LIBS)" \
	  "$(TOP_DIR)/2_4_scan_swap.odb $(TOP_DIR)/2_floorplan.odb" $(TOP_OPENROAD) $(TOP_FLOW)/scan_swap.tcl

# PLACEMENT
place-$(TOP): floorplan-$(TOP)
	$(TOP_STAGE) 3_1_global_place \
	  "$(TOP_DIR)/2_4_scan_swap.stamp $(TOP_FLOW)/global_place.tcl $(TOP_FLOW)/views.tcl \
	   $(TOP_FUNC_SDC) $(TOP_BLOCK_LIBS)" \
	  "$(TOP_DIR)/3_1_global_place.odb" $(TOP_OPENROAD) $(TOP_FLOW)/global_place.tcl
	$(TOP_STAGE) 3_2_scan_stitch \
	  "$(TOP_DIR)/3_1_global_place.stamp $(TOP_FLOW)/scan_stitch.tcl" \
	  "$(TOP_DIR)/3_2_scan_stitch.odb $(TOP_DIR)/scan_chains.txt" $(TOP_OPENROAD) $(TOP_FLOW)/scan_stitch.tcl
	$(TOP_STAGE) 3_3_detail_place \
	  "$(TOP_DIR)/3_2_scan_stitch.stamp $(TOP_FLOW)/detail_place.tcl $(TOP_FLOW)/report.tcl" \
	  "$(TOP_DIR)/3_3_detail_place.odb $(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.png" \
	  $(TOP_OPENROAD) $(TOP_FLOW)/detail_place.tcl
