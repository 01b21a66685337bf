SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

SIGNOFF ?= signoff

# STAGES
include mk/partitions.mk
include mk/top.mk
include mk/checks.mk
include mk/signoff.mk
include mk/top_ir.mk
include mk/latency.mk
include mk/crossing.mk
include mk/handoff.mk

.PHONY: ci ci-layout ci-place ci-checks bench early check-floorplan pictures excerpts clean

# CI
# The bench, the loop latency check and the reset check read only the RTL, so they run
# beside the layout work: the partitions to placement, then the early sign-off runs, the
# floorplan and scan targets and the scan flushes, which read the placed databases. Each
# job's output is printed whole when it ends.
ci:
	$(MAKE) -j 3 --output-sync=target bench ci-layout rtl-checks

ci-layout: ci-place
	$(MAKE) -j 3 --output-sync=target early check-floorplan ci-checks

bench:
	$(SIGNOFF) run signoff/kalausi_rhc.toml --only lock,design,bench,coverage,mutants -j 4

# The partitions' chains are flushed on their placed databases, and the reset check
# runs on the RTL, each also once on a damaged input that must fail.
ci-checks:
	$(MAKE) -j2 scan-flush-rhc_lane scan-flush-rhc_coarse

.PHONY: rtl-checks
rtl-checks:
	$(MAKE) reset-xcheck reset-xcheck-bad latency latency-bad latency-late latency-held latency-unmatched \
	  crossing-hold crossing-hold-bad

FLOW_ERRORS := \[ERROR |not found|no valid objects|unconstrained endpoint|Unconnected|PSM-00(38|39|69)

ci-place:
	$(MAKE) -j2 abstract-rhc_lane abstract-rhc_coarse
	! grep -H -E '$(FLOW_ERRORS)' build/rhc_lane/logs/*.log build/rhc_coarse/logs/*.log

# CI builds the partitions only to placement, so the top's synthesis and its early
# sign-off run read their placed views.
EARLY_VIEWS := TOP_LANE_LEF=build/rhc_lane/placed/rhc_lane.lef \
  TOP_LANE_LIB=build/rhc_lane/placed/rhc_lane_slow.lib \
  TOP_COARSE_LEF=build/rhc_coarse/placed/rhc_coarse.lef \
  TOP_COARSE_LIB=build/rhc_coarse/placed/rhc_coarse_slow.lib

# The top goes on to its pins, where the serial ports and the reference clock must lie on
# the PHY's own pins.
early:
	$(MAKE) synth-kalausi_rhc $(EARLY_VIEWS)
	$(SIGNOFF) run signoff/rhc_lane.toml --early build/rhc_lane/3_place.odb
	$(SIGNOFF) run signoff/rhc_coarse.toml --early build/rhc_coarse/3_place.odb
	$(SIGNOFF) run signoff/kalausi_rhc.toml --early build/kalausi_rhc/1_synth.v -D views=placed
	$(MAKE) pins-kalausi_rhc $(EARLY_VIEWS)
	$(MAKE) serial-ports SERIAL_PORTS_DATABASE=build/kalausi_rhc/2_2_pins.odb CHECK_DIR=build/checks/pins

CHECK_FLOORPLAN := $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan:
	env LEVEL=rhc_lane PLACED=build/rhc_lane/3_place.odb CHAINS=build/rhc_lane/scan_chains.txt \
	  $(rhc_lane_FLOORPLAN) $(CHECK_FLOORPLAN)
	env LEVEL=rhc_coarse PLACED=build/rhc_coarse/3_place.odb CHAINS=build/rhc_coarse/scan_chains.txt \
	  $(rhc_coarse_FLOORPLAN) $(CHECK_FLOORPLAN)
	! env LEVEL=rhc_lane PLACED=build/rhc_lane/3_place.odb CHAINS=build/rhc_lane/scan_chains.txt \
	  $(rhc_lane_FLOORPLAN) $$(cat tests/cases/floorplan_bad/settings.env) \
	  DAMAGE=tests/cases/floorplan_bad/damage.tcl $(CHECK_FLOORPLAN) > build/check_floorplan_bad.log
	grep -q 'FAIL  macros/orientation' build/check_floorplan_bad.log

clean:
	rm -rf build/*

# PICTURES
# The committed layout pictures in doc/images are reduced copies of the flow's own.
PICTURE_STAGE ?= 3_place

pictures:
	mkdir -p doc/images
	for level in kalausi_rhc rhc_lane rhc_coarse; do \
	  convert build/$$level/$(PICTURE_STAGE).png -resize 800x -colors 64 doc/images/$${level}_$(PICTURE_STAGE:3_%=%).png; \
	done

# REPORT EXCERPTS
# runs/reports holds short excerpts of the flow's own reports, made by this target.
excerpts:
	mkdir -p runs/reports
	for level in rhc_lane rhc_coarse; do \
	  { echo "Cell count after synthesis of $$level, from build/$$level/1_synth_stat.txt (make synth-$$level)"; \
	    grep -E 'cells$$|Chip area|of which' build/$$level/1_synth_stat.txt | head -4; } > runs/reports/$${level}_synth.txt; \
	  { echo "Placement summary of $$level, from build/$$level/reports/summary.txt (make place-$$level)"; \
	    cat build/$$level/reports/summary.txt; echo; \
	    echo "Worst setup paths (SS, ideal clocks), from build/$$level/reports/setup_paths.txt"; \
	    grep -E '^Startpoint|^Endpoint|slack \(' build/$$level/reports/setup_paths.txt | head -12; } > runs/reports/$${level}_place.txt; \
	done
	{ echo "Placement summary of kalausi_rhc, from build/kalausi_rhc/reports/3_place_summary.txt (make place-kalausi_rhc)"; \
	  cat build/kalausi_rhc/reports/3_place_summary.txt; echo; \
	  echo "Worst setup paths (SS, ideal clocks), from build/kalausi_rhc/reports/3_place_paths.txt"; \
	  grep -E '^Startpoint|^Endpoint|slack \(' build/kalausi_rhc/reports/3_place_paths.txt | head -12; } > runs/reports/kalausi_rhc_place.txt
