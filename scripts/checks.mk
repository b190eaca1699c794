# Own checks on a placed or final database

checks_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
CHECK_DB ?= $(FLOW_PLACED)
SCAN_SHIFT_ARGS ?= --fault

.PHONY: scan-shift gray-skew slvt-share

# scan shift through every chain, and the broken-chain netlist that must fail
scan-shift: $(CHECK_DB)
	cd $(checks_root) && FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh $(SCAN_SHIFT_ARGS) $(abspath $<)

# Gray pointer bus skew in every mode at the slow corner
gray-skew: $(CHECK_DB)
	cd $(checks_root) && CHECK_DB=$(abspath $<) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads 4 scripts/gray_skew.tcl

# SLVT share of the standard cells
slvt-share: $(CHECK_DB)
	cd $(checks_root) && CHECK_DB=$(abspath $<) openroad -exit -no_init -threads 4 scripts/slvt_share.tcl
