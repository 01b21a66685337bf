# LOOP LATENCY
# The bench runs with a checker bound into every lane slot, which times each deposit from its history
# read to the five-term sum of the beamlet south of it, every clock cycle counted. The sign-off bench
# may not reach inside the design, so this check builds its own copy of the bench.
LATENCY_DIR ?= build/latency
LATENCY_BAD_DIR ?= build/latency_bad
LATENCY_LATE_DIR ?= build/latency_late
LATENCY_VERILATOR := TMPDIR=/tmp timeout 1200 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  -j 4 -o simv
LATENCY_RUN := timeout 600
LATENCY_RTL := rtl/common/rhc_pkg.sv $(filter-out %/rhc_pkg.sv,$(wildcard rtl/common/*.sv)) \
  $(wildcard rtl/lane/*.sv rtl/coarse/*.sv) $(filter-out %/tx_phy_stub.sv,$(wildcard rtl/top/*.sv)) \
  models/fakeregfile_128x64.sv models/fakeram_256x64.sv
LATENCY_CELLS := scripts/scan_flush/ICGx1_ASAP7_75t_R.v scripts/reset_xcheck/kit_cells.v
LATENCY_CHECK := tb/rhc_lane_latency_pkg.sv tb/rhc_lane_latency_check.sv
LATENCY_BENCH := tb/rhc_phy_link_pkg.sv tb/tx_phy_model.sv $(LATENCY_CHECK) tb/kalausi_rhc_tb.sv
LATENCY_TESTS := workload stalls
LATENCY_PASS := ^latency: worst ([0-9]|1[0-4]) cycles over [1-9][0-9]* deposits, every cycle counted;

.PHONY: latency latency-bad latency-late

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
	rm -rf $(LATENCY_BAD_DIR)
	mkdir -p $(LATENCY_BAD_DIR)/source
	cp -r rtl models $(LATENCY_BAD_DIR)/source/
	patch -s -p1 -d $(LATENCY_BAD_DIR)/source < tests/cases/latency_bad/record_stage.patch
	$(LATENCY_VERILATOR) --top-module kalausi_rhc_tb --Mdir $(LATENCY_BAD_DIR)/obj \
	  $(addprefix $(LATENCY_BAD_DIR)/source/,$(LATENCY_RTL)) $(LATENCY_CELLS) $(LATENCY_BENCH) \
	  > $(LATENCY_BAD_DIR)/build.log 2>&1
	! $(LATENCY_RUN) $(LATENCY_BAD_DIR)/obj/simv +test=workload > $(LATENCY_BAD_DIR)/workload.log 2>&1
	grep -E '^BENCH FAIL latency: deposit of .* missed the sum' $(LATENCY_BAD_DIR)/workload.log

# One lane takes a step with an input gap before the first word of row 1, so the eight deposits of
# row 0 in the first block reach their consumers' sums through the forwarding buffer but 13 cycles
# plus the gap after their read. A gap of one cycle must pass at 14 and a gap of two must fail at 15.
latency-late:
	rm -rf $(LATENCY_LATE_DIR)
	mkdir -p $(LATENCY_LATE_DIR)
	$(LATENCY_VERILATOR) --top-module latency_gap_tb --Mdir $(LATENCY_LATE_DIR)/obj $(LATENCY_RTL) \
	  $(LATENCY_CELLS) $(LATENCY_CHECK) tests/cases/latency_late/latency_gap_tb.sv \
	  > $(LATENCY_LATE_DIR)/build.log 2>&1
	$(LATENCY_RUN) $(LATENCY_LATE_DIR)/obj/simv +test=gap1 > $(LATENCY_LATE_DIR)/gap1.log 2>&1
	! grep -E 'BENCH FAIL|%Error' $(LATENCY_LATE_DIR)/gap1.log
	grep -E '^latency: worst 14 cycles over [1-9][0-9]* deposits, every cycle counted;' $(LATENCY_LATE_DIR)/gap1.log
	$(LATENCY_RUN) $(LATENCY_LATE_DIR)/obj/simv +test=gap2 > $(LATENCY_LATE_DIR)/gap2.log 2>&1
	grep -E '^latency: worst 15 cycles over [1-9][0-9]* deposits, every cycle counted;' $(LATENCY_LATE_DIR)/gap2.log
	! grep -E 'missed the sum|not read before|without its north term' $(LATENCY_LATE_DIR)/gap2.log
	grep -E '^BENCH FAIL latency: deposit of .* row 0 column [0-7] step 0 mod 8 entered the sum of the beamlet south of it 15 cycles after its read, over 14, the worst of 8 such deposits' \
	  $(LATENCY_LATE_DIR)/gap2.log

# CI runs the check through this target while signoff/pending lists its miss. It passes only
# when the check fails exactly as the row says: the workload run passes, and the stalls run
# reads the listed worst distance. A check that passes again fails here until the row goes.
LATENCY_LISTED = $(shell sed -n 's/^latency  *.*stalls run reads \([0-9][0-9]*\) cycles.*/\1/p' signoff/pending)

.PHONY: latency-listed
latency-listed:
	@if $(MAKE) --no-print-directory latency; then \
	  if [ -n "$(LATENCY_LISTED)" ]; then \
	    echo "latency: FAIL, the check passes but signoff/pending still lists its miss"; exit 1; \
	  fi; \
	  exit 0; \
	fi; \
	if [ -z "$(LATENCY_LISTED)" ]; then \
	  echo "latency: FAIL, and signoff/pending lists no miss"; exit 1; \
	fi; \
	grep -v -E '^- |^$$' $(LATENCY_DIR)/workload.log | tail -n 1 | grep -q -x 'BENCH PASS' && \
	grep -E '^latency: worst [0-9]+ cycles' $(LATENCY_DIR)/workload.log | tail -n 1 | grep -q -E '$(LATENCY_PASS)' || \
	  { echo "latency: FAIL, the workload run fails too"; exit 1; }; \
	grep -E '^latency: worst [0-9]+ cycles' $(LATENCY_DIR)/stalls.log | tail -n 1 | \
	  grep -q -E '^latency: worst $(LATENCY_LISTED) cycles over [1-9][0-9]* deposits, every cycle counted;' || \
	  { echo "latency: FAIL, the stalls run differs from the miss listed in signoff/pending"; exit 1; }; \
	echo "latency: stalls run at $(LATENCY_LISTED) cycles, over 14, as listed in signoff/pending"
