# HELD CROSSING DATA
# The bench runs with a checker bound into the top, which fails when the read data, the request
# fields or a reorder half's step number change between the loads that the other clock domain
# relies on. Resets are swept over transfers, hand-overs and releases. The sign-off bench may not
# reach inside the design, so this check builds its own copy of the bench with the loop latency
# check's compiler settings, RTL list and cell models.
CROSSING_DIR ?= build/crossing_hold
CROSSING_BAD_DIR ?= build/crossing_hold_bad
CROSSING_BENCH := tb/rhc_phy_link_pkg.sv tb/tx_phy_model.sv tb/rhc_reg_crossing_check.sv tb/kalausi_rhc_tb.sv
CROSSING_TESTS := read_core_reset core_reset reg_reset_window
CROSSING_SUMMARY := ^crossing hold: [1-9][0-9]* read words, [1-9][0-9]* requests, [0-9]+ step numbers held, 0 changes$$

.PHONY: crossing-hold crossing-hold-bad

# Every run must pass and load something of each kind, except that reg_reset_window offers no dose
# word, so it loads no step number.
crossing-hold:
	rm -rf $(CROSSING_DIR)
	mkdir -p $(CROSSING_DIR)
	$(LATENCY_VERILATOR) --top-module kalausi_rhc_tb --Mdir $(CROSSING_DIR)/obj $(LATENCY_RTL) $(LATENCY_CELLS) \
	  $(CROSSING_BENCH) > $(CROSSING_DIR)/build.log 2>&1
	status=0; \
	for test in $(CROSSING_TESTS); do \
	  log=$(CROSSING_DIR)/$$test.log; \
	  $(LATENCY_RUN) $(CROSSING_DIR)/obj/simv +test=$$test > $$log 2>&1 || status=1; \
	  grep -E '^(BENCH |crossing hold: )' $$log | sed "s/^/$$test: /" || true; \
	  ! grep -q '^BENCH FAIL' $$log || status=1; \
	  grep -q -x 'BENCH PASS' $$log || status=1; \
	  summary=$$(grep -E '$(CROSSING_SUMMARY)' $$log || true); \
	  [ -n "$$summary" ] || status=1; \
	  [ $$test = reg_reset_window ] || ! grep -q ' 0 step numbers' <<< "$$summary" || status=1; \
	done; \
	exit $$status

# The read data gate opened by the core reset again, so the held word is reloaded while the
# read's acknowledge crosses. The ports show nothing in this simulation, and the checker must fail.
crossing-hold-bad:
	rm -rf $(CROSSING_BAD_DIR)
	mkdir -p $(CROSSING_BAD_DIR)/source
	cp -r rtl models $(CROSSING_BAD_DIR)/source/
	patch -s -p1 -d $(CROSSING_BAD_DIR)/source < tests/cases/crossing_hold_bad/read_gate_reset.patch
	$(LATENCY_VERILATOR) --top-module kalausi_rhc_tb --Mdir $(CROSSING_BAD_DIR)/obj \
	  $(addprefix $(CROSSING_BAD_DIR)/source/,$(LATENCY_RTL)) $(LATENCY_CELLS) $(CROSSING_BENCH) \
	  > $(CROSSING_BAD_DIR)/build.log 2>&1
	$(LATENCY_RUN) $(CROSSING_BAD_DIR)/obj/simv +test=read_core_reset > $(CROSSING_BAD_DIR)/read_core_reset.log 2>&1 || true
	! grep -x 'BENCH PASS' $(CROSSING_BAD_DIR)/read_core_reset.log
	grep -E '^BENCH FAIL crossing hold: cross_rdata changed from [0-9a-f]{8} to [0-9a-f]{8} without an execute' \
	  $(CROSSING_BAD_DIR)/read_core_reset.log
