PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = rhc_coarse
export DESIGN_NICKNAME = rhc_coarse

COARSE_RTL ?= $(wildcard $(PROJECT_DIR)/rtl/coarse/*.sv)
COARSE_SDC ?= $(PROJECT_DIR)/constraints/rhc_coarse.func.sdc

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) $(COARSE_RTL)
export SDC_FILE = $(COARSE_SDC)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

include $(PROJECT_DIR)/flow/common/synth.mk
