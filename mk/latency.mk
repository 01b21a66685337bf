# LOOP LATENCY
# The bench runs with a checker bound into every lane slot, which times each deposit from its history
# read to the five-term sum of the beamlet south of it, less the cycles in which the source offered no
# word, and a recorder bound to the dose port. The sign-off bench may not reach inside the design, so
# this check builds its own copy of the bench.
LATENCY_DIR ?= build/latency
LATENCY_BAD_DIR ?= build/latency_bad
LATENCY_LATE_DIR ?= build/latency_late
LATENCY_HELD_DIR ?= build/latency_held
LATENCY_UNMATCHED_DIR ?= build/latency_unmatched
LATENCY_VERILATOR := TMPDIR=/tmp timeout 1200 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  -j 4 -o simv
LATENCY_RUN := timeout 600
LATENCY_RTL := rtl/common/rhc_pkg.sv $(filter-out %/rhc_pkg.sv,$(wildcard rtl/common/*.sv)) \
  $(wildcard rtl/lane/*.sv rtl/coarse/*.sv) $(filter-out %/tx_phy_stub.sv,$(wildcard rtl/top/*.sv)) \
  models/fakeregfile_128x64.sv models/fakeram_256x64.sv
LATENCY_CELLS := scripts/scan_flush/ICGx1_ASAP7_75t_R.v scripts/reset_xcheck/kit_cells.v
LATENCY_CHECK := tb/rhc_lane_latency_pkg.sv tb/rhc_lane_latency_source.sv tb/rhc_lane_latency_check.sv
LATENCY_BENCH := tb/rhc_phy_link_pkg.sv tb/tx_phy_model.sv $(LATENCY_CHECK) tb/kalausi_rhc_tb.sv
LATENCY_TESTS := workload stalls
LATENCY_PASS := ^latency: worst ([0-9]|1[0-4]) cycles over [1-9][0-9]* deposits, source gaps left out;

.PHONY: latency latency-bad latency-late latency-held latency-unmatched

# DAMAGED COPIES
# The bench built on a copy of the RTL with one patch applied: folder, patch.
define latency_patched
	rm -rf $(1)
	mkdir -p $(1)/source
	cp -r rtl models $(1)/source/
	patch -s -p1 -d $(1)/source < $(2)
	$(LATENCY_VERILATOR) --top-module kalausi_rhc_tb --Mdir $(1)/obj \
	  $(addprefix $(1)/source/,$(LATENCY_RTL)) $(LATENCY_CELLS) $(LATENCY_BENCH) > $(1)/build.log 2>&1
endef

# Both runs are judged, so a miss in one still shows the other's figures.
latency:
	rm -rf $(LATENCY_DIR)
	mkdir -p $(LATENCY_DIR)
	$(LATENCY_VERILATOR) --top-module kalausi_rhc_tb --Mdir $(LATENCY_DIR)/obj $(LATENCY_RTL) $(LATENCY_CELLS) \
	  $(LATENCY_BENCH) > $(LATENCY_DIR)/build.log 2>&1
	for test in $(LATENCY_TESTS); do \
	  $(LATENCY_RUN) $(LATENCY_DIR)/obj/simv +test=$$test > $(LATENCY_DIR)/$$test.log 2>&1 || exit 1; \
	done
	status=0; \
	for test in $(LATENCY_TESTS); do \
	  log=$(LATENCY_DIR)/$$test.log; \
	  awk -v test=$$test '/^latency: worst [0-9]+ cycles/ { block = "" } /^latency: / { block = block test ": " $$0 "\n" } \
	    END { printf "%s", block }' $$log; \
	  grep -v -E '^- |^$$|^\[[0-9]+\] %Error|^%Error' $$log | tail -n 1 | sed "s/^/$$test: /" || true; \
	  grep -v -E '^- |^$$' $$log | tail -n 1 | grep -q -x 'BENCH PASS' || status=1; \
	  grep -E '^latency: worst [0-9]+ cycles' $$log | tail -n 1 | grep -q -E '$(LATENCY_PASS)' || status=1; \
	done; \
	exit $$status

# The lane slot with one more register before the requantizer, so every deposit is
# registered a cycle late and misses the beamlet south of it. The check must fail on it.
latency-bad:
	$(call latency_patched,$(LATENCY_BAD_DIR),tests/cases/latency_bad/record_stage.patch)
	! $(LATENCY_RUN) $(LATENCY_BAD_DIR)/obj/simv +test=workload > $(LATENCY_BAD_DIR)/workload.log 2>&1
	grep -E '^BENCH FAIL latency: deposit of .* missed the sum' $(LATENCY_BAD_DIR)/workload.log

# One lane takes a step with an input gap before the first word of row 1, so the eight deposits of
# row 0 in the first block reach their consumers' sums 13 cycles plus the gap after their read. The
# gap is the source's, so both runs read 13 with source gaps left out, and 14 and 15 with every
# cycle counted.
latency-late:
	rm -rf $(LATENCY_LATE_DIR)
	mkdir -p $(LATENCY_LATE_DIR)
	$(LATENCY_VERILATOR) --top-module latency_gap_tb --Mdir $(LATENCY_LATE_DIR)/obj $(LATENCY_RTL) \
	  $(LATENCY_CELLS) $(LATENCY_CHECK) tests/cases/latency_late/latency_gap_tb.sv \
	  > $(LATENCY_LATE_DIR)/build.log 2>&1
	for gap in 1 2; do \
	  log=$(LATENCY_LATE_DIR)/gap$$gap.log; \
	  $(LATENCY_RUN) $(LATENCY_LATE_DIR)/obj/simv +test=gap$$gap > $$log 2>&1 || exit 1; \
	  ! grep -E 'BENCH FAIL|%Error' $$log || exit 1; \
	  grep -E '^latency: worst 13 cycles over [1-9][0-9]* deposits, source gaps left out; [1-9][0-9]* had a source gap' $$log \
	    || exit 1; \
	  grep -E "^latency: every cycle counted, worst $$((13 + gap)) cycles, no limit; source gaps up to $$gap cycles" $$log \
	    || exit 1; \
	done

# The top whose dose port holds dose_ready low for two cycles after the last word of step 2 while
# the source offers step 3's first word, without a drain. Slot B's last block of step 2 then issues
# two cycles late, and the eight deposits of slot A's row 3 in that block reach row 4's sums 15
# cycles after their read in each lane. The cycles are the design's own, so the check must fail at
# 15. A low dose_ready inside a step would stop the bench at once, before any sum. The verdict is
# read from the log, since the checker's failure at the end of the run leaves the exit status at 0.
latency-held:
	$(call latency_patched,$(LATENCY_HELD_DIR),tests/cases/latency_held/ready_held.patch)
	$(LATENCY_RUN) $(LATENCY_HELD_DIR)/obj/simv +test=workload > $(LATENCY_HELD_DIR)/workload.log 2>&1 || true
	! grep -E 'missed the sum|not read before|without its north term|slot A (issued|did not issue)' \
	  $(LATENCY_HELD_DIR)/workload.log
	grep -E '^latency: every cycle counted, worst 15 cycles, no limit' $(LATENCY_HELD_DIR)/workload.log
	grep -E '^BENCH FAIL latency: deposit of .* row 3 column [0-9]+ step 2 mod 8 entered the sum of the beamlet south of it 15 cycles after its read with source gaps left out, over 14, the worst of 32 such deposits' \
	  $(LATENCY_HELD_DIR)/workload.log

# The one-lane bench whose recorder takes the drain cycles for transfers, so that slot B's
# drain seems to follow words that slot A never issued. The checker's matching of lane
# cycles to port cycles must fail on it.
latency-unmatched:
	rm -rf $(LATENCY_UNMATCHED_DIR)
	mkdir -p $(LATENCY_UNMATCHED_DIR)/source/tests/cases/latency_late
	cp tests/cases/latency_late/latency_gap_tb.sv $(LATENCY_UNMATCHED_DIR)/source/tests/cases/latency_late/
	patch -s -p1 -d $(LATENCY_UNMATCHED_DIR)/source < tests/cases/latency_unmatched/drain_counted.patch
	$(LATENCY_VERILATOR) --top-module latency_gap_tb --Mdir $(LATENCY_UNMATCHED_DIR)/obj $(LATENCY_RTL) \
	  $(LATENCY_CELLS) $(LATENCY_CHECK) $(LATENCY_UNMATCHED_DIR)/source/tests/cases/latency_late/latency_gap_tb.sv \
	  > $(LATENCY_UNMATCHED_DIR)/build.log 2>&1
	$(LATENCY_RUN) $(LATENCY_UNMATCHED_DIR)/obj/simv +test=gap2 > $(LATENCY_UNMATCHED_DIR)/gap2.log 2>&1 || true
	grep -E '^BENCH FAIL latency: slot A did not issue, but the source transferred a word [0-9]+ cycles before' \
	  $(LATENCY_UNMATCHED_DIR)/gap2.log
