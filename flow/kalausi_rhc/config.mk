PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = kalausi_rhc
export DESIGN_NICKNAME = kalausi_rhc

# SOURCES
# The partitions and the PHY are black boxes here; their own flows and views stand in
# for them from the floorplan on.
TOP_RTL ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
PARTITION_RTL ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/lane/*.sv $(PROJECT_DIR)/rtl/coarse/*.sv))
TOP_FUNC_SDC ?= $(PROJECT_DIR)/constraints/kalausi_rhc.func.sdc

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) $(PARTITION_RTL) $(TOP_RTL)
export SDC_FILE = $(TOP_FUNC_SDC)
export SYNTH_BLACKBOXES = rhc_lane rhc_coarse tx_phy

# The coarse map's bank is named too, because the elaborator also reads its wrapper in
# rtl/common, although only the black-boxed coarse partition uses it.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

include $(PROJECT_DIR)/flow/common/synth.mk

# Map at the slow corner, where the top is signed off
export CORNER = WC
