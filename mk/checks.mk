# SCAN AND RESET CHECKS
FLOW_HOME ?= /opt/orfs/flow
DFT_DIR := build/dft
DFT_LEVELS := rhc_lane rhc_coarse kalausi_rhc
DFT_OPENROAD := timeout 1200 openroad -no_init -exit

.PHONY: dft-checks reset-xcheck reset-xcheck-bad scan-flush-bad $(addprefix scan-flush-,$(DFT_LEVELS)) \
  scan-hold $(addprefix scan-hold-,$(DFT_LEVELS))

dft-checks: $(addprefix scan-flush-,$(DFT_LEVELS)) reset-xcheck

# SCAN FLUSH
# The routed database is flushed with the order that the tree stage gave its chains,
# else the placed one with the stitch's order. SCAN_DATABASE names another.
define scan_flush_rule
scan-flush-$(1):
	env LEVEL=$(1) DATABASE=$$(or $$(SCAN_DATABASE),$$(firstword $$(wildcard $$($(1)_DIR)/6_final.odb) $$($(1)_DIR)/3_place.odb)) \
	  CHAINS=$$(if $$(wildcard $$($(1)_DIR)/6_final.odb),$$($(1)_DIR)/scan_chains_tree.txt,$$($(1)_DIR)/scan_chains.txt) \
	  WORK=$(DFT_DIR)/$(1) FLOW_HOME=$(FLOW_HOME) \
	  $(DFT_OPENROAD) scripts/scan_flush/scan_flush.tcl
endef
$(foreach level,$(DFT_LEVELS),$(eval $(call scan_flush_rule,$(level))))

# The top with one chain link bypassed and two partitions' scan outputs swapped. The
# check must fail, and name both faults.
scan-flush-bad:
	mkdir -p $(DFT_DIR)
	! env LEVEL=kalausi_rhc DATABASE=build/kalausi_rhc/3_place.odb CHAINS=build/kalausi_rhc/scan_chains.txt \
	  WORK=$(DFT_DIR)/scan_bad DAMAGE=tests/cases/scan_bad/damage.tcl FLOW_HOME=$(FLOW_HOME) \
	  $(DFT_OPENROAD) scripts/scan_flush/scan_flush.tcl > $(DFT_DIR)/scan_bad.log 2>&1
	grep -E '^chain 1 carries scan_in\[1\] after [0-9]+ edges' $(DFT_DIR)/scan_bad.log
	grep -E '^chain 6 carries scan_in\[8\] after 4 edges' $(DFT_DIR)/scan_bad.log
	grep -E '^chain 8 carries scan_in\[6\] after 3 edges' $(DFT_DIR)/scan_bad.log

# SCAN LINK HOLD
# Hold buffers by class and stage, and the scan links after the tree, before and after its
# hold repair, of the builds in SCAN_HOLD_DIR (build by default). The top reads the
# partitions' views from the same folder.
SCAN_HOLD_DIR ?= build
rhc_lane_HOLD_STAGES := 4_cts 5_1_grt 5_eco
rhc_coarse_HOLD_STAGES := 4_cts 5_1_grt
kalausi_rhc_HOLD_STAGES := 4_cts 5_1_grt 5_3_eco_shift 5_3_eco
SCAN_HOLD_OPENROAD := timeout 1200 openroad -no_init -no_splash -threads $(or $(CHECK_THREADS),2) -exit
KIT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
rhc_lane_HOLD_LIBS := $(KIT_NLDM)/fakeregfile_128x64.lib
rhc_coarse_HOLD_LIBS := $(KIT_NLDM)/fakeram_256x64.lib
kalausi_rhc_HOLD_LIBS := $(KIT_NLDM)/fakeregfile_128x64.lib \
  $(SCAN_HOLD_DIR)/rhc_lane/abstract/rhc_lane_fast.lib \
  $(SCAN_HOLD_DIR)/rhc_coarse/abstract/rhc_coarse_fast.lib views/tx_phy_ff.lib

define scan_hold_rule
scan-hold-$(1):
	mkdir -p $(SCAN_HOLD_DIR)/scan_hold
	for mode in shift func; do \
	  env LEVEL=$(1) MODE=$$$$mode DATABASE=$(SCAN_HOLD_DIR)/$(1)/4_cts.odb \
	    FINAL=$(SCAN_HOLD_DIR)/$(1)/6_final.odb \
	    STAGES="$$(foreach stage,$$($(1)_HOLD_STAGES),$(SCAN_HOLD_DIR)/$(1)/$$(stage).odb)" \
	    CLOCK_LIBS="$$($(1)_HOLD_LIBS)" REPORT_DIR=$(SCAN_HOLD_DIR)/scan_hold FLOW_HOME=$(FLOW_HOME) \
	    $(SCAN_HOLD_OPENROAD) scripts/scan_hold.tcl > $(SCAN_HOLD_DIR)/scan_hold/$(1)_$$$$mode.log 2>&1 \
	    || { tail -n 5 $(SCAN_HOLD_DIR)/scan_hold/$(1)_$$$$mode.log; exit 1; }; \
	  grep '^scan hold' $(SCAN_HOLD_DIR)/scan_hold/$(1)_$$$$mode.log; \
	done
endef
$(foreach level,$(DFT_LEVELS),$(eval $(call scan_hold_rule,$(level))))

scan-hold: $(addprefix scan-hold-,$(DFT_LEVELS))

# RESET X CHECK
reset-xcheck:
	tclsh scripts/reset_xcheck/reset_xcheck.tcl . $(DFT_DIR)/reset_xcheck

# The lane's cfg_ready left out of its reset. The check must fail on it.
reset-xcheck-bad:
	rm -rf $(DFT_DIR)/reset_bad
	mkdir -p $(DFT_DIR)/reset_bad/source
	cp -r rtl models $(DFT_DIR)/reset_bad/source/
	patch -s -p1 -d $(DFT_DIR)/reset_bad/source < tests/cases/reset_bad/lane_cfg_ready.patch
	! tclsh scripts/reset_xcheck/reset_xcheck.tcl $(DFT_DIR)/reset_bad/source $(DFT_DIR)/reset_bad/run \
	  > $(DFT_DIR)/reset_bad.log 2>&1
	grep -E '^FAIL  u_lane0\.cfg_ready' $(DFT_DIR)/reset_bad.log
