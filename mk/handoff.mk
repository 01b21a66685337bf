# HAND-OFF VIEWS
# Each partition hands off its routed layout, the views written from it and its port
# budgets. The top is the die, so it hands off its layout, netlist, parasitics and
# constraints but no abstract or timing model, which could not carry the word clock that
# starts inside the PHY.
HANDOFF_DIR ?= build/handoff
HANDOFF_TOP_DIR ?= $(TOP_DIR)
HANDOFF_LANE_DIR ?= $(rhc_lane_DIR)
HANDOFF_COARSE_DIR ?= $(rhc_coarse_DIR)
HANDOFF_MODELS := models/fakeregfile_128x64.sv models/fakeram_256x64.sv
HANDOFF_README := mk/handoff_readme.rst
HANDOFF_SOURCES = rtl models tb/tx_phy_model.sv views constraints scripts/port_budgets.tcl $(HANDOFF_README)

.PHONY: handoff handoff-files handoff-bad

handoff: views-rhc_lane views-rhc_coarse flat-extract
	$(MAKE) --no-print-directory handoff-files

# Every file is copied where it exists, and each missing one is named before the target
# fails. A routed view older than its level's final database was written by an earlier
# run, so it fails too.
handoff-files:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	@faults=0; \
	listing=$$(mktemp); \
	hand_off() { \
	  if [ ! -f "$$1" ]; then \
	    echo "handoff: $$1 is missing"; \
	    faults=$$((faults + 1)); \
	    return; \
	  fi; \
	  mkdir -p $$(dirname $(HANDOFF_DIR)/$$2); \
	  cp "$$1" $(HANDOFF_DIR)/$$2; \
	  printf '%s\t%s\n' "$$2" "$$3" >> $$listing; \
	}; \
	routed_view() { \
	  if [ -f "$$1" ] && [ "$$1" -ot "$$2" ]; then \
	    echo "handoff: $$1 is older than $$2"; \
	    faults=$$((faults + 1)); \
	  fi; \
	  hand_off "$$1" "$$3" "$$4"; \
	}; \
	\
	top=$(HANDOFF_TOP_DIR); \
	hand_off $$top/6_final.gds $(TOP)/$(TOP).gds "assembled die layout, with the partitions' final layouts as cells"; \
	hand_off $$top/6_final.v $(TOP)/$(TOP).v "final netlist"; \
	spef=$$top/flat/$(TOP).spef; \
	routed_view $$spef $$top/6_final.odb $(TOP)/$(TOP)_slow.spef "parasitics of the final layout, slow corner"; \
	if [ -f $$spef ]; then \
	  for corner in typical fast; do \
	    hand_off $$spef $(TOP)/$(TOP)_$$corner.spef "parasitics of the final layout, $$corner corner (the same file)"; \
	  done; \
	fi; \
	for mode in func shift; do \
	  hand_off constraints/$(TOP).$$mode.sdc $(TOP)/$(TOP).$$mode.sdc "constraints of the $$mode mode"; \
	done; \
	\
	for pair in rhc_lane=$(HANDOFF_LANE_DIR) rhc_coarse=$(HANDOFF_COARSE_DIR); do \
	  level=$${pair%%=*}; \
	  built=$${pair#*=}; \
	  hand_off $$built/6_final.gds $$level/$$level.gds "final layout"; \
	  routed_view $$built/abstract/$$level.lef $$built/6_final.odb $$level/$$level.lef "abstract"; \
	  hand_off $$built/6_final.v $$level/$$level.v "final netlist"; \
	  for corner in slow typical fast; do \
	    routed_view $$built/abstract/$${level}_$$corner.lib $$built/6_final.odb $$level/$${level}_$$corner.lib \
	      "timing model for the $$corner corner (estimate)"; \
	    routed_view $$built/abstract/$${level}_$$corner.spef $$built/6_final.odb $$level/$${level}_$$corner.spef \
	      "parasitics for the $$corner corner"; \
	  done; \
	  for mode in func shift; do \
	    hand_off constraints/$$level.$$mode.sdc $$level/$$level.$$mode.sdc "constraints of the $$mode mode"; \
	  done; \
	  budgets=$$level/$${level}_port_budgets.txt; \
	  if tclsh scripts/port_budgets.tcl $(HANDOFF_DIR)/$$level/$$level.lef $(HANDOFF_DIR)/$$budgets \
	    constraints/$$level.func.sdc constraints/$$level.shift.sdc; then \
	    printf '%s\t%s\n' $$budgets "port budgets by mode, generated from the SDCs" >> $$listing; \
	  else \
	    faults=$$((faults + 1)); \
	  fi; \
	done; \
	\
	hand_off views/tx_phy.lef tx_phy/tx_phy.lef "black-box abstract"; \
	for corner in ss tt ff; do \
	  hand_off views/tx_phy_$$corner.lib tx_phy/tx_phy_$$corner.lib "black-box timing model for the $$corner corner"; \
	done; \
	hand_off tb/tx_phy_model.sv tx_phy/tx_phy_model.sv "simulation model"; \
	\
	rtl_files=$$(find rtl -type f 2>/dev/null | sort); \
	if [ -z "$$rtl_files" ]; then \
	  echo "handoff: rtl/ holds no files"; \
	  faults=$$((faults + 1)); \
	fi; \
	for file in $$rtl_files $(HANDOFF_MODELS); do \
	  hand_off $$file $$file "$$(head -n 1 $$file 2>/dev/null | sed 's|^// *||')"; \
	done; \
	\
	commit=$$(git rev-parse --short HEAD) || { echo "handoff: no commit to name"; faults=$$((faults + 1)); }; \
	changed=$$(git status --porcelain -- $(HANDOFF_SOURCES) | cut -c 4- | sed 's|.*|``&``|' | paste -s -d , \
	  | sed 's/,/, /g; s/\(.*\), /\1 and /'); \
	if [ -n "$$changed" ]; then \
	  checkout="The checkout held changes to $$changed that are not in that commit, and this set holds the changed files."; \
	else \
	  checkout="The RTL, models, constraints and PHY views in this set are those of that commit."; \
	fi; \
	sources=$$(mktemp); \
	printf '.. list-table::\n   :header-rows: 1\n\n   * - Level\n     - Build folder\n' > $$sources; \
	printf '   * - ``%s``\n     - ``%s``\n' $(TOP) $(HANDOFF_TOP_DIR) rhc_lane $(HANDOFF_LANE_DIR) \
	  rhc_coarse $(HANDOFF_COARSE_DIR) >> $$sources; \
	printf '%s\t%s\n' README.rst "this note" >> $$listing; \
	files=$$(mktemp); \
	printf '.. list-table::\n   :header-rows: 1\n\n   * - File\n     - Content\n' > $$files; \
	while IFS=$$'\t' read -r path content; do \
	  printf '   * - ``%s``\n     - %s\n' "$$path" "$$content" >> $$files; \
	done < $$listing; \
	sed -e "s|@COMMIT@|$$commit|" -e "s|@CHECKOUT@|$$checkout|" \
	  -e "/^@SOURCES@$$/{r $$sources" -e "d}" -e "/^@FILES@$$/{r $$files" -e "d}" \
	  $(HANDOFF_README) > $(HANDOFF_DIR)/README.rst; \
	rm -f $$listing $$sources $$files; \
	python3 -m docutils --halt=warning $(HANDOFF_DIR)/README.rst /dev/null || faults=$$((faults + 1)); \
	count=$$(find $(HANDOFF_DIR) -type f | wc -l); \
	if [ $$faults -ne 0 ]; then \
	  noun=faults; \
	  if [ $$faults -eq 1 ]; then noun=fault; fi; \
	  echo "handoff: FAIL, $$faults $$noun, $$count files in $(HANDOFF_DIR)"; \
	  exit 1; \
	fi; \
	echo "handoff: $$count files in $(HANDOFF_DIR), made from $$commit"

# BAD CASE
# The lane taken from a folder that holds no lane build, then a lane SDC without output
# delays. Both must fail and name what is missing.
HANDOFF_BAD_DIR ?= build/handoff_bad

handoff-bad:
	rm -rf $(HANDOFF_BAD_DIR)
	mkdir -p $(HANDOFF_BAD_DIR)
	! $(MAKE) --no-print-directory handoff-files HANDOFF_DIR=$(HANDOFF_BAD_DIR)/set \
	  HANDOFF_LANE_DIR=tests/cases/handoff_bad > $(HANDOFF_BAD_DIR)/handoff.log 2>&1
	rm -rf $(HANDOFF_BAD_DIR)/set
	grep -x 'handoff: tests/cases/handoff_bad/6_final.gds is missing' $(HANDOFF_BAD_DIR)/handoff.log
	grep -E '^handoff: FAIL, [0-9]+ faults?,' $(HANDOFF_BAD_DIR)/handoff.log
	! tclsh scripts/port_budgets.tcl $(HANDOFF_LANE_DIR)/abstract/rhc_lane.lef $(HANDOFF_BAD_DIR)/port_budgets.txt \
	  tests/cases/handoff_bad/rhc_lane.func.sdc > $(HANDOFF_BAD_DIR)/port_budgets.log 2>&1
	grep -E '^port budgets: FAIL, \S+ has no max set_output_delay in func$$' $(HANDOFF_BAD_DIR)/port_budgets.log
