# TOP IR UNDER SPREAD PARTITION LOADS
# The top's static drop on each rail, from its own special wires, the partitions' M6
# supply straps and the blocks' pins, with ideal sources on its M9 pin shapes. Each
# partition's current enters its straps where the top's M7 straps cross them. It stands
# in for the sign-off IR check, which puts a partition's current at the centre of each
# pin shape. The specification gives the top 2% of the typical supply (0.70 V).
TOP_IR_SUPPLY_VOLTS := 0.70
TOP_IR_LIMIT := 2
TOP_IR_RC_FILES := $(FLOW_HOME)/platforms/asap7/setRC.tcl $(TOP_FLOW)/corners.tcl
TOP_IR_LEFS = $(rhc_lane_DIR)/abstract/rhc_lane.lef $(rhc_coarse_DIR)/abstract/rhc_coarse.lef

# The partitions and the top's total take their recorded sign-off power, the banks and
# the PHY the specification's figures for IR analysis. The top's own cells draw the
# total less the blocks.
recorded_power = $(shell awk -F, '$$1 == "$(1)" && $$2 == "power_mw" {print $$3}' runs/signoff.csv)
TOP_IR_BLOCK_POWER ?= rhc_lane=$(call recorded_power,rhc_lane) rhc_coarse=$(call recorded_power,rhc_coarse) \
  fakeregfile_128x64=3 tx_phy=56
TOP_IR_TOP_POWER ?= $(call recorded_power,$(TOP))

TOP_IR = env DATABASE=$(TOP_DIR)/6_final.odb PARTITION_LEFS="$(TOP_IR_LEFS)" RC_FILES="$(TOP_IR_RC_FILES)" \
  BLOCK_POWER="$(TOP_IR_BLOCK_POWER)" TOP_POWER_MW=$(TOP_IR_TOP_POWER) \
  SUPPLY_VOLTS=$(TOP_IR_SUPPLY_VOLTS) IR_LIMIT=$(TOP_IR_LIMIT)
TOP_IR_PYTHON := timeout 600 openroad -python -no_init -no_splash -threads 1 scripts/top_ir/top_ir.py

.PHONY: top-ir top-ir-bad

top-ir:
	mkdir -p $(CHECK_DIR)
	$(TOP_IR) REPORT=$(CHECK_DIR)/top_ir.txt $(TOP_IR_PYTHON) > $(CHECK_DIR)/top_ir.log 2>&1 || \
	  { grep '^top ir' $(CHECK_DIR)/top_ir.log || tail -n 5 $(CHECK_DIR)/top_ir.log; exit 1; }
	grep '^top ir' $(CHECK_DIR)/top_ir.log

# The M8 to M9 vias over u_lane0 removed, then every partition's current put at the
# centres of its pin shapes as sign-off puts it. The check must fail on both.
top-ir-bad:
	mkdir -p $(CHECK_DIR)/bad
	! $(TOP_IR) REPORT=$(CHECK_DIR)/bad/top_ir.txt DAMAGE=tests/cases/top_ir_bad/damage.tcl \
	  $(TOP_IR_PYTHON) > $(CHECK_DIR)/bad/top_ir.log 2>&1
	grep -E '^top ir: VDD [0-9.]+% .* near u_lane0 FAIL$$' $(CHECK_DIR)/bad/top_ir.log
	! $(TOP_IR) REPORT=$(CHECK_DIR)/bad/top_ir_centres.txt $$(cat tests/cases/top_ir_bad/centres.env) \
	  $(TOP_IR_PYTHON) > $(CHECK_DIR)/bad/top_ir_centres.log 2>&1
	grep -E '^top ir: VDD [0-9.]+% .* near u_lane[0-3] FAIL$$' $(CHECK_DIR)/bad/top_ir_centres.log
