# Synthesis settings for dms_home

export DESIGN_NAME = dms_home
export PLATFORM = asap7

# sources
FLOW_DESIGN_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/..
export FLOW_RTL_DIR ?= $(FLOW_DESIGN_DIR)/rtl
export VERILOG_FILES = $(FLOW_RTL_DIR)/dms_pkg.sv \
  $(filter-out %/dms_pkg.sv,$(sort $(wildcard $(FLOW_RTL_DIR)/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = $(if $(WINDOW_ENTRIES),WINDOW_ENTRIES $(WINDOW_ENTRIES)) \
  $(if $(WINDOW_ADDRESS_ORDER),WINDOW_ADDRESS_ORDER $(WINDOW_ADDRESS_ORDER))
export SDC_FILE ?= $(FLOW_DESIGN_DIR)/constraints/dms_home_flow.sdc

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# mapping
# Map at the slow corner, because the stock corner is the fast one. LVT comes first, so flops
# and clock buffers are LVT, and SLVT stays near 12% of the cells.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# ABC_AREA = 1 selects the script that maps for delay here. It shortened the longest
# unplaced cclk path from 705 to 614 ps for 1% more area.
export ABC_AREA = 1
