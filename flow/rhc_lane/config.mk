PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = rhc_lane
export DESIGN_NICKNAME = rhc_lane

LANE_RTL ?= $(wildcard $(PROJECT_DIR)/rtl/lane/*.sv)
LANE_SDC ?= $(PROJECT_DIR)/constraints/rhc_lane.func.sdc

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) $(LANE_RTL)
export SDC_FILE = $(LANE_SDC)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

include $(PROJECT_DIR)/flow/common/synth.mk
