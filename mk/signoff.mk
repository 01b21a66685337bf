# SIGN-OFF RUN
# make signoff builds every level to GDS, runs the sign-off command on each and then the
# project's own checks. Every step runs even when an earlier one failed, with its output
# in build/signoff/steps, and the run fails at the end unless every step passed.
SIGNOFF_DIR ?= build/signoff
SIGNOFF_STEP_DIR := $(SIGNOFF_DIR)/steps
SIGNOFF_JOBS ?= 4
SIGNOFF_PARALLEL ?= 2

.PHONY: signoff

# STEPS
# The lane and coarse flows are independent, so they build side by side. The top reads
# their routed views, and its sign-off run reads their sign-off reports.
STEP.build-rhc_lane = $(MAKE) views-rhc_lane
STEP.build-rhc_coarse = $(MAKE) views-rhc_coarse
STEP.build-kalausi_rhc = $(MAKE) flat-extract
STEP.signoff-rhc_lane = $(SIGNOFF) run signoff/rhc_lane.toml -j $(SIGNOFF_JOBS) \
  --out $(SIGNOFF_DIR)/rhc_lane --record
STEP.signoff-rhc_coarse = $(SIGNOFF) run signoff/rhc_coarse.toml -j $(SIGNOFF_JOBS) \
  --out $(SIGNOFF_DIR)/rhc_coarse --record
STEP.signoff-kalausi_rhc = $(SIGNOFF) run signoff/kalausi_rhc.toml -j $(SIGNOFF_JOBS) \
  --out $(SIGNOFF_DIR)/kalausi_rhc --record
STEP.scan-flush-rhc_lane = $(MAKE) scan-flush-rhc_lane
STEP.scan-flush-rhc_coarse = $(MAKE) scan-flush-rhc_coarse
STEP.scan-flush-kalausi_rhc = $(MAKE) scan-flush-kalausi_rhc
STEP.reset-xcheck = $(MAKE) reset-xcheck
STEP.latency = $(MAKE) latency
STEP.crossing-hold = $(MAKE) crossing-hold
# The top is already built, so flat timing and the PHY interface take its extraction as it
# stands rather than retry a failed build.
STEP.flat-timing = $(MAKE) -o flat-extract flat-timing
STEP.phy-interface = $(MAKE) -o flat-extract phy-interface
STEP.utilization = $(MAKE) -k utilization
STEP.slvt-share = $(MAKE) -k slvt-share
STEP.clock-skew = $(MAKE) -k clock-skew
STEP.spares = $(MAKE) -k spares
STEP.phy-supply-ir = $(MAKE) phy-supply-ir
STEP.serial-ports = $(MAKE) serial-ports
STEP.pending-scope = $(MAKE) pending-scope
# The top's IR under spread partition loads reads the recorded sign-off power of every level.
STEP.top-ir = $(MAKE) top-ir
STEP.bad-cases = $(MAKE) -k bad-cases

SIGNOFF_STEPS := build-rhc_lane build-rhc_coarse build-kalausi_rhc \
  signoff-rhc_lane signoff-rhc_coarse signoff-kalausi_rhc \
  scan-flush-rhc_lane scan-flush-rhc_coarse scan-flush-kalausi_rhc reset-xcheck latency crossing-hold \
  flat-timing phy-interface utilization slvt-share clock-skew spares phy-supply-ir serial-ports \
  pending-scope top-ir bad-cases
SIGNOFF_STEP_TARGETS := $(addprefix signoff-step-,$(SIGNOFF_STEPS))

signoff-step-build-kalausi_rhc: signoff-step-build-rhc_lane signoff-step-build-rhc_coarse
signoff-step-signoff-rhc_lane: signoff-step-build-rhc_lane
signoff-step-signoff-rhc_coarse: signoff-step-build-rhc_coarse
signoff-step-signoff-kalausi_rhc: signoff-step-build-kalausi_rhc signoff-step-signoff-rhc_lane \
  signoff-step-signoff-rhc_coarse
signoff-step-scan-flush-rhc_lane: signoff-step-build-rhc_lane
signoff-step-scan-flush-rhc_coarse: signoff-step-build-rhc_coarse
signoff-step-scan-flush-kalausi_rhc signoff-step-flat-timing signoff-step-phy-interface \
  signoff-step-utilization signoff-step-slvt-share signoff-step-clock-skew signoff-step-spares \
  signoff-step-serial-ports: signoff-step-build-kalausi_rhc
signoff-step-phy-supply-ir signoff-step-top-ir signoff-step-pending-scope: signoff-step-signoff-kalausi_rhc
# The top's IR bad cases take the top's power from runs/signoff.csv, which the top's
# sign-off run updates. Run before it, they read the previous build's figure.
signoff-step-bad-cases: signoff-step-signoff-kalausi_rhc

# A step records its exit status, its time and its last line. A sign-off run passes only
# on SIGNOFF PASS, since OPEN also exits with 0.
.PHONY: $(SIGNOFF_STEP_TARGETS)
$(SIGNOFF_STEP_TARGETS): signoff-step-%:
	@echo "$*: running, log in $(SIGNOFF_STEP_DIR)/$*.log"
	@mkdir -p $(SIGNOFF_STEP_DIR); \
	start=$$(date +%s); \
	status=0; \
	{ $(STEP.$*); } > $(SIGNOFF_STEP_DIR)/$*.log 2>&1 || status=$$?; \
	last=$$(grep -v -E '^make(\[[0-9]+\])?: |^\s*$$' $(SIGNOFF_STEP_DIR)/$*.log | tail -n 1 | cut -c 1-100); \
	result=PASS; \
	if [ $$status -ne 0 ]; then result=FAIL; fi; \
	case "$$last" in "SIGNOFF PASS"*) ;; "SIGNOFF "*) result=FAIL ;; esac; \
	printf '%-4s  %-24s %6d s  %s\n' $$result $* $$(( $$(date +%s) - start )) "$$last" \
	  > $(SIGNOFF_STEP_DIR)/$*.status; \
	cat $(SIGNOFF_STEP_DIR)/$*.status

signoff:
	rm -rf $(SIGNOFF_STEP_DIR)
	-$(MAKE) -j $(SIGNOFF_PARALLEL) --no-print-directory $(SIGNOFF_STEP_TARGETS)
	@echo "SIGN-OFF STEPS"
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ -f $(SIGNOFF_STEP_DIR)/$$step.status ]; then \
	    cat $(SIGNOFF_STEP_DIR)/$$step.status; \
	    grep -q '^PASS' $(SIGNOFF_STEP_DIR)/$$step.status || failed=$$((failed + 1)); \
	  else \
	    printf '%-4s  %-24s did not run\n' FAIL $$step; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$failed of $(words $(SIGNOFF_STEPS)) steps failed"; \
	[ $$failed -eq 0 ]

# OWN CHECKS
# Reports and logs go to CHECK_DIR. Each check reads a level's final database, which
# must exist, and never starts a flow stage.
CHECK_DIR ?= build/checks
CHECK_THREADS ?= 2
CHECK_OPENROAD := openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_LEVELS := $(PARTITIONS) $(TOP)
$(TOP)_DIR = $(TOP_DIR)

.PHONY: utilization slvt-share clock-skew phy-supply-ir serial-ports bad-cases serial-ports-bad \
  pending-scope pending-scope-bad \
  utilization-bad slvt-share-bad clock-skew-bad phy-supply-ir-bad spares spares-bad \
  $(addprefix spares-,$(CHECK_LEVELS)) \
  $(addprefix utilization-,$(PARTITIONS)) $(addprefix slvt-share-,$(CHECK_LEVELS)) \
  $(addprefix clock-skew-,$(CHECK_LEVELS))

# UTILIZATION
# Each partition's final figure beside the floorplan's starting utilization. It fails only
# where the database gives no figure.
define utilization_rule
utilization-$(1):
	mkdir -p $$(CHECK_DIR)
	env LEVEL=$(1) DATABASE=$$($(1)_DIR)/6_final.odb REPORT_DIR=$$(CHECK_DIR) $$($(1)_FLOORPLAN) \
	  $$(CHECK_OPENROAD) scripts/utilization.tcl > $$(CHECK_DIR)/utilization_$(1).log 2>&1 || \
	  { grep '^utilization' $$(CHECK_DIR)/utilization_$(1).log || tail -n 5 $$(CHECK_DIR)/utilization_$(1).log; exit 1; }
	grep '^utilization' $$(CHECK_DIR)/utilization_$(1).log
endef
$(foreach level,$(PARTITIONS),$(eval $(call utilization_rule,$(level))))

utilization: $(addprefix utilization-,$(PARTITIONS))

# SLVT SHARE
SLVT_LIMIT := 28

define slvt_share_rule
slvt-share-$(1):
	mkdir -p $$(CHECK_DIR)
	env LEVEL=$(1) DATABASE=$$($(1)_DIR)/6_final.odb REPORT_DIR=$$(CHECK_DIR) SLVT_LIMIT=$$(SLVT_LIMIT) \
	  $$(CHECK_OPENROAD) scripts/slvt_share.tcl > $$(CHECK_DIR)/slvt_share_$(1).log 2>&1 || \
	  { grep '^slvt share' $$(CHECK_DIR)/slvt_share_$(1).log || tail -n 5 $$(CHECK_DIR)/slvt_share_$(1).log; exit 1; }
	grep '^slvt share' $$(CHECK_DIR)/slvt_share_$(1).log
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call slvt_share_rule,$(level))))

slvt-share: $(addprefix slvt-share-,$(CHECK_LEVELS))

# CLOCK SKEW AND INSERTION DELAY
# One session for each mode and corner, on the final database with the parasitics that
# the flow extracted from it. Partitions and macros enter the top through their views.
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
rhc_lane_SPEF = $(rhc_lane_DIR)/reports/6_final.spef
rhc_coarse_SPEF = $(rhc_coarse_DIR)/reports/6_final.spef
kalausi_rhc_SPEF = $(FLAT_DIR)/kalausi_rhc.spef
rhc_lane_LIBS_slow := $(KIT_LIB_DIR)/fakeregfile_128x64.lib
rhc_lane_LIBS_fast := $(rhc_lane_LIBS_slow)
rhc_coarse_LIBS_slow := $(KIT_LIB_DIR)/fakeram_256x64.lib
rhc_coarse_LIBS_fast := $(rhc_coarse_LIBS_slow)
kalausi_rhc_LIBS_slow := $(KIT_LIB_DIR)/fakeregfile_128x64.lib $(TOP_BLOCK_LIBS)
kalausi_rhc_LIBS_fast := $(KIT_LIB_DIR)/fakeregfile_128x64.lib $(TOP_BLOCK_FAST_LIBS)

define clock_skew_rule
clock-skew-$(1):
	mkdir -p $$(CHECK_DIR)
	status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  if [ $$$$corner = slow ]; then libs="$$($(1)_LIBS_slow)"; else libs="$$($(1)_LIBS_fast)"; fi; \
	  log=$$(CHECK_DIR)/clock_skew_$(1)_$$$${mode}_$$$$corner.log; \
	  env LEVEL=$(1) MODE=$$$$mode CORNER=$$$$corner DATABASE=$$($(1)_DIR)/6_final.odb SPEF=$$($(1)_SPEF) \
	    CLOCK_LIBS="$$$$libs" REPORT_DIR=$$(CHECK_DIR) FLOW_HOME=$$(FLOW_HOME) \
	    $$(CHECK_OPENROAD) scripts/clock_skew.tcl > $$$$log 2>&1 || status=1; \
	  grep '^clock skew' $$$$log || { tail -n 5 $$$$log; status=1; }; \
	done; done; \
	exit $$$$status
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call clock_skew_rule,$(level))))

clock-skew: $(addprefix clock-skew-,$(CHECK_LEVELS))

# SPARES
# Each level's spare cells on its final database, or on SPARES_STAGE's. The report goes
# to CHECK_DIR/spares_LEVEL.txt.
SPARES_STAGE ?= 6_final

define spares_rule
spares-$(1):
	mkdir -p $$(CHECK_DIR)
	env LEVEL=$(1) DATABASE=$$($(1)_DIR)/$$(SPARES_STAGE).odb SDC_FILE=constraints/$(1).func.sdc \
	  FLOW_HOME=$(FLOW_HOME) $$(CHECK_OPENROAD) scripts/spares.tcl > $$(CHECK_DIR)/spares_$(1).log 2>&1 || \
	  { grep -E '^(spares|  |PASS|FAIL)' $$(CHECK_DIR)/spares_$(1).log || tail -n 5 $$(CHECK_DIR)/spares_$(1).log; exit 1; }
	grep -E '^(spares|  |PASS)' $$(CHECK_DIR)/spares_$(1).log | tee $$(CHECK_DIR)/spares_$(1).txt
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call spares_rule,$(level))))

spares: $(addprefix spares-,$(CHECK_LEVELS))

# The lane with one spare input left floating and one spare output driving a net, and the
# lane with its spares removed
spares-bad:
	mkdir -p $(CHECK_DIR)/bad
	! env LEVEL=rhc_lane DATABASE=$(rhc_lane_DIR)/$(SPARES_STAGE).odb DAMAGE=tests/cases/spares_bad/damage.tcl \
	  SDC_FILE=$(rhc_lane_SDC) FLOW_HOME=$(FLOW_HOME) $(CHECK_OPENROAD) scripts/spares.tcl > $(CHECK_DIR)/bad/spares.log 2>&1
	grep '^FAIL  spare_c00_nand2x1_1/A is floating' $(CHECK_DIR)/bad/spares.log
	grep '^FAIL  spare_c01_invx2_1/Y drives net ' $(CHECK_DIR)/bad/spares.log
	! env LEVEL=rhc_lane DATABASE=$(rhc_lane_DIR)/$(SPARES_STAGE).odb DAMAGE=tests/cases/spares_none/damage.tcl \
	  SDC_FILE=$(rhc_lane_SDC) FLOW_HOME=$(FLOW_HOME) $(CHECK_OPENROAD) scripts/spares.tcl > $(CHECK_DIR)/bad/spares_none.log 2>&1
	grep '^FAIL  rhc_lane: no spare cells' $(CHECK_DIR)/bad/spares_none.log

# PHY SUPPLY IR
# The drop at the PHY's own supply pins, from the voltages that the top's sign-off run
# solved. That run works at the typical corner (0.70 V), and the specification allows the
# PHY 2% of the supply.
PHY_SUPPLY_VOLTS := 0.70
PHY_IR_LIMIT := 2
PHY_SUPPLY_IR = python3 scripts/phy_supply_ir.py --lef views/tx_phy.lef --instance u_phy \
  --supply $(PHY_SUPPLY_VOLTS) --limit $(PHY_IR_LIMIT)

phy-supply-ir:
	$(PHY_SUPPLY_IR) --ir-dir $(SIGNOFF_DIR)/$(TOP)/ir --report $(CHECK_DIR)/phy_supply_ir.txt

# SERIAL PORTS
# The serial ports join the PHY's pins by abutment and carry no wire, which sign-off's
# parasitics check counts as unrouted. This check stands in for it: each port's shape
# must lie on its PHY pin, on a net of those two pins alone.
SERIAL_PORTS = $(CHECK_OPENROAD) scripts/serial_ports.tcl
SERIAL_PORTS_DATABASE ?= $(TOP_DIR)/6_final.odb

serial-ports:
	mkdir -p $(CHECK_DIR)
	env DATABASE=$(SERIAL_PORTS_DATABASE) REPORT_DIR=$(CHECK_DIR) \
	  $(SERIAL_PORTS) > $(CHECK_DIR)/serial_ports.log 2>&1 || \
	  { grep '^serial ports' $(CHECK_DIR)/serial_ports.log || tail -n 5 $(CHECK_DIR)/serial_ports.log; exit 1; }
	grep '^serial ports' $(CHECK_DIR)/serial_ports.log

# PENDING SCOPE
# A pending row of a sign-off item stands for the misses that its reason names. Every net or
# pin that a failing item under it lists must appear in the reason, a count-only item's count
# must be stated there, and a row under which nothing fails must go.
PENDING_SCOPE = python3 scripts/pending_scope.py --reports $(SIGNOFF_DIR)

pending-scope:
	mkdir -p $(CHECK_DIR)
	$(PENDING_SCOPE) --pending signoff/pending > $(CHECK_DIR)/pending_scope.txt 2>&1 || \
	  { cat $(CHECK_DIR)/pending_scope.txt; exit 1; }
	cat $(CHECK_DIR)/pending_scope.txt

# BAD CASES
# Each own check once on a damaged input, where it must fail and say why.
bad-cases: utilization-bad slvt-share-bad clock-skew-bad spares-bad phy-supply-ir-bad serial-ports-bad \
  pending-scope-bad top-ir-bad latency-bad latency-late latency-held latency-unmatched crossing-hold-bad \
  handoff-bad

# A parasitics row that leaves out the reference clock, and a row under which nothing fails
pending-scope-bad:
	mkdir -p $(CHECK_DIR)/bad
	! $(PENDING_SCOPE) --pending tests/cases/pending_scope_bad/pending > $(CHECK_DIR)/bad/pending_scope.txt 2>&1
	grep -F 'pending scope: FAIL kalausi_rhc:parasitics:* (row 1)' $(CHECK_DIR)/bad/pending_scope.txt
	grep -F 'pending scope: FAIL rhc_coarse:goals:* (row 2) covers no failing item' $(CHECK_DIR)/bad/pending_scope.txt

# A lane database whose core was never defined
utilization-bad:
	mkdir -p $(CHECK_DIR)/bad
	! env LEVEL=rhc_lane DATABASE=$(rhc_lane_DIR)/6_final.odb REPORT_DIR=$(CHECK_DIR)/bad \
	  $(rhc_lane_FLOORPLAN) DAMAGE=tests/cases/utilization_bad/damage.tcl \
	  $(CHECK_OPENROAD) scripts/utilization.tcl > $(CHECK_DIR)/bad/utilization.log 2>&1
	grep '^utilization: FAIL, rhc_lane has no core area' $(CHECK_DIR)/bad/utilization.log

# Every second cell of the coarse partition on SLVT
slvt-share-bad:
	mkdir -p $(CHECK_DIR)/bad
	! env LEVEL=rhc_coarse DATABASE=$(rhc_coarse_DIR)/6_final.odb REPORT_DIR=$(CHECK_DIR)/bad \
	  SLVT_LIMIT=$(SLVT_LIMIT) DAMAGE=tests/cases/slvt_share_bad/damage.tcl \
	  $(CHECK_OPENROAD) scripts/slvt_share.tcl > $(CHECK_DIR)/bad/slvt_share.log 2>&1
	grep -E '^slvt share: rhc_coarse [0-9.]+% .* FAIL$$' $(CHECK_DIR)/bad/slvt_share.log

# The coarse partition's clock port cut from its tree
clock-skew-bad:
	mkdir -p $(CHECK_DIR)/bad
	! env LEVEL=rhc_coarse MODE=func CORNER=slow DATABASE=$(rhc_coarse_DIR)/6_final.odb \
	  SPEF=$(rhc_coarse_SPEF) CLOCK_LIBS="$(rhc_coarse_LIBS_slow)" REPORT_DIR=$(CHECK_DIR)/bad \
	  FLOW_HOME=$(FLOW_HOME) DAMAGE=tests/cases/clock_skew_bad/damage.tcl \
	  $(CHECK_OPENROAD) scripts/clock_skew.tcl > $(CHECK_DIR)/bad/clock_skew.log 2>&1
	grep '^clock skew: FAIL, clk reaches no register' $(CHECK_DIR)/bad/clock_skew.log

# Solved voltages with 2.65% of drop at the PHY's VDD pin, then a run that wrote no IR output
phy-supply-ir-bad:
	mkdir -p $(CHECK_DIR)/bad
	! $(PHY_SUPPLY_IR) --ir-dir tests/cases/phy_supply_ir_bad --report $(CHECK_DIR)/bad/phy_supply_ir.txt \
	  > $(CHECK_DIR)/bad/phy_supply_ir.log 2>&1
	grep -E '^phy supply ir: u_phy/VDD .* 2\.650% .* FAIL$$' $(CHECK_DIR)/bad/phy_supply_ir.log
	! $(PHY_SUPPLY_IR) --ir-dir $(CHECK_DIR)/bad/no_ir --report $(CHECK_DIR)/bad/phy_supply_ir_missing.txt \
	  > $(CHECK_DIR)/bad/phy_supply_ir_missing.log 2>&1
	grep '^phy supply ir: FAIL, no IR output' $(CHECK_DIR)/bad/phy_supply_ir_missing.log

# One serial port moved 2 um along the die edge, off its PHY pin
serial-ports-bad:
	mkdir -p $(CHECK_DIR)/bad
	! env DATABASE=$(TOP_DIR)/6_final.odb REPORT_DIR=$(CHECK_DIR)/bad \
	  DAMAGE=tests/cases/serial_ports_bad/damage.tcl $(SERIAL_PORTS) > $(CHECK_DIR)/bad/serial_ports.log 2>&1
	grep -F 'serial ports: tx_serial_p[2] FAIL, the port' $(CHECK_DIR)/bad/serial_ports.log
	grep -F 'serial ports: phy_refclk FAIL, the port' $(CHECK_DIR)/bad/serial_ports.log
