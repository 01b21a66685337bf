# SUPPLY ECO OF RELEASE 1.1
# A metal-only change on the released top's final database, which the flow above still
# builds exactly. The ECO adds supply metal over the partitions and reroutes what it
# displaces, then writes its own database, DEF, netlist, GDS and SPEF in ECO_DIR.
ECO_DIR ?= build/$(TOP)_eco
ECO_STAGE := sh flow/common/stage.sh $(ECO_DIR)

.PHONY: eco eco-extract

eco: final-$(TOP)
	$(ECO_STAGE) 1_supply "$(TOP_DIR)/6_1_finish.stamp eco/top_supply.tcl" \
	  "$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.png" \
	  env ECO_DIR=$(ECO_DIR) ECO_START_DB=$(TOP_DIR)/6_final.odb $(TOP_OPENROAD) eco/top_supply.tcl
	$(ECO_STAGE) 2_stream \
	  "$(ECO_DIR)/1_supply.stamp $(TOP_FLOW)/stream.py $(TOP_PARTITION_GDS) $(TOP_BLOCK_LEFS)" \
	  "$(ECO_DIR)/6_final.gds" \
	  env TOP_DIR=$(ECO_DIR) STREAM_LEFS="$(TOP_STREAM_LEFS)" STREAM_CELL_GDS="$(TOP_CELL_GDS)" \
	  STREAM_PARTITION_GDS="$(TOP_PARTITION_GDS)" klayout -zz -r $(TOP_FLOW)/stream.py

# The partitions are not touched, so their parasitics are the release's.
eco-extract: eco flat-extract
	$(ECO_STAGE) 3_extract "$(ECO_DIR)/1_supply.stamp $(TOP_FLOW)/extract.tcl" \
	  "$(ECO_DIR)/flat/$(TOP).spef" env EXTRACT_ODB=$(ECO_DIR)/6_final.odb \
	  EXTRACT_SPEF=$(ECO_DIR)/flat/$(TOP).spef $(TOP_OPENROAD) $(TOP_FLOW)/extract.tcl
	cp $(FLAT_DIR)/rhc_lane.spef $(FLAT_DIR)/rhc_coarse.spef $(ECO_DIR)/flat/

# OWN CHECKS ON THE ECO
# The top's own checks that read its layout, run again with the ECO's folder as the top's.
ECO_CHECKS = $(MAKE) --no-print-directory TOP_DIR=$(ECO_DIR) CHECK_DIR=$(CHECK_DIR)/eco

.PHONY: eco-flat-timing eco-phy-interface eco-phy-supply-ir eco-serial-ports eco-scan-flush

eco-flat-timing:
	$(ECO_CHECKS) -o flat-extract flat-timing

eco-phy-interface:
	$(ECO_CHECKS) -o flat-extract phy-interface

eco-phy-supply-ir:
	mkdir -p $(CHECK_DIR)/eco
	$(PHY_SUPPLY_IR) --ir-dir $(SIGNOFF_DIR)/$(TOP)-eco/ir --report $(CHECK_DIR)/eco/phy_supply_ir.txt

eco-serial-ports:
	$(ECO_CHECKS) serial-ports

# The chains are the release's, flushed through the ECO's database.
eco-scan-flush:
	$(MAKE) --no-print-directory SCAN_DATABASE=$(ECO_DIR)/6_final.odb DFT_DIR=$(DFT_DIR)/eco scan-flush-$(TOP)
