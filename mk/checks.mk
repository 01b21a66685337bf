# SCAN AND RESET CHECKS
FLOW_HOME ?= /opt/orfs/flow
DFT_DIR := build/dft
DFT_LEVELS := rhc_lane rhc_coarse kalausi_rhc
DFT_OPENROAD := timeout 1200 openroad -no_init -exit

.PHONY: dft-checks reset-xcheck reset-xcheck-bad scan-flush-bad $(addprefix scan-flush-,$(DFT_LEVELS))

dft-checks: $(addprefix scan-flush-,$(DFT_LEVELS)) reset-xcheck

# SCAN FLUSH
# The routed database is flushed where there is one, else the placed one. SCAN_DATABASE
# names another.
define scan_flush_rule
scan-flush-$(1):
	env LEVEL=$(1) DATABASE=$$(or $$(SCAN_DATABASE),$$(firstword $$(wildcard $$($(1)_DIR)/6_final.odb) $$($(1)_DIR)/3_place.odb)) \
	  CHAINS=$$($(1)_DIR)/scan_chains.txt WORK=$(DFT_DIR)/$(1) FLOW_HOME=$(FLOW_HOME) \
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
