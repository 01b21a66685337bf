# LOOP LATENCY
# The bench's workload runs with a checker bound into every lane slot, which times each
# deposit from its history read to the five-term sum of the beamlet south of it. The
# sign-off bench may not reach inside the design, so this check builds its own copy of
# the bench.
LATENCY_DIR ?= build/latency
LATENCY_BAD_DIR ?= build/latency_bad
LATENCY_VERILATOR := TMPDIR=/tmp timeout 1200 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  -j 4 --top-module kalausi_rhc_tb -o simv
LATENCY_RUN := timeout 600
LATENCY_RTL := rtl/common/rhc_pkg.sv $(filter-out %/rhc_pkg.sv,$(wildcard rtl/common/*.sv)) \
  $(wildcard rtl/lane/*.sv rtl/coarse/*.sv) $(filter-out %/tx_phy_stub.sv,$(wildcard rtl/top/*.sv)) \
  models/fakeregfile_128x64.sv models/fakeram_256x64.sv
LATENCY_CELLS := scripts/scan_flush/ICGx1_ASAP7_75t_R.v scripts/reset_xcheck/kit_cells.v
LATENCY_BENCH := tb/rhc_phy_link_pkg.sv tb/tx_phy_model.sv tb/rhc_lane_latency_pkg.sv \
  tb/rhc_lane_latency_check.sv tb/kalausi_rhc_tb.sv

.PHONY: latency latency-bad

latency:
	rm -rf $(LATENCY_DIR)
	mkdir -p $(LATENCY_DIR)
	$(LATENCY_VERILATOR) --Mdir $(LATENCY_DIR)/obj $(LATENCY_RTL) $(LATENCY_CELLS) $(LATENCY_BENCH) \
	  > $(LATENCY_DIR)/build.log 2>&1
	$(LATENCY_RUN) $(LATENCY_DIR)/obj/simv +test=workload > $(LATENCY_DIR)/workload.log 2>&1
	grep -v -E '^- |^$$' $(LATENCY_DIR)/workload.log | tail -n 1 | grep -x 'BENCH PASS'
	grep -E '^latency: worst ([0-9]|1[0-4]) cycles over [1-9][0-9]* deposits' $(LATENCY_DIR)/workload.log | tail -n 1

# The lane slot with one more register before the requantizer, so every deposit is
# registered a cycle late and misses the beamlet south of it. The check must fail on it.
latency-bad:
	rm -rf $(LATENCY_BAD_DIR)
	mkdir -p $(LATENCY_BAD_DIR)/source
	cp -r rtl models $(LATENCY_BAD_DIR)/source/
	patch -s -p1 -d $(LATENCY_BAD_DIR)/source < tests/cases/latency_bad/record_stage.patch
	$(LATENCY_VERILATOR) --Mdir $(LATENCY_BAD_DIR)/obj $(addprefix $(LATENCY_BAD_DIR)/source/,$(LATENCY_RTL)) \
	  $(LATENCY_CELLS) $(LATENCY_BENCH) > $(LATENCY_BAD_DIR)/build.log 2>&1
	! $(LATENCY_RUN) $(LATENCY_BAD_DIR)/obj/simv +test=workload > $(LATENCY_BAD_DIR)/workload.log 2>&1
	grep -E '^BENCH FAIL latency: deposit of .* missed the sum' $(LATENCY_BAD_DIR)/workload.log
