# Dunkery-DMS home node

SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build
CONFIG := signoff/dms_home.toml
CHECKS := lock,design,bench,coverage,mutants

.PHONY: all ci check model pulse pulse-netlist fourstate early clean macro-views

# macro views that sign-off reads, written from the platform's
MACRO_VIEWS := $(BUILD)/macros/fakeram_256x64.lib $(BUILD)/macros/fakeregfile_64x64.lib

all: place

# functional checks that need only the sources
check: $(MACRO_VIEWS)
	signoff run $(CONFIG) --only $(CHECKS) --out $(BUILD)/signoff-check

# protocol models, outside CI
model:
	$(MAKE) -C model model

# clock controller pulse sequences and the four-state run
pulse:
	tests/pulse/run.sh --faults

fourstate:
	tests/fourstate/run.sh --fault

# hand-off views, ahead of the flow, whose own list of them it empties
include scripts/handoff.mk

# implementation flow: synth, floorplan, place-global, place and each stage
include flow/flow.mk

# own sign-off scripts: scan-shift, gray-skew, slvt-share
include scripts/checks.mk
include scripts/signoff.mk

# the same sequences on the controllers of the final netlist
pulse-netlist: $(flow_db)/6_final.odb
	tests/pulse/run.sh --db $< --faults

# constraints and taps on the placed database with its chains
early: $(FLOW_PLACED) $(MACRO_VIEWS)
	signoff run $(CONFIG) --early $(FLOW_PLACED) --out $(BUILD)/signoff-early

$(MACRO_VIEWS) &: scripts/macro_views.py
	python3 scripts/macro_views.py --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $(BUILD)/macros

macro-views: $(MACRO_VIEWS)

# every landing
ci: check pulse fourstate early check-floorplan

clean:
	rm -rf $(BUILD)/*
