# Dunkery-DMS home node

SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build
CONFIG := signoff/dms_home.toml
CHECKS := lock,design,bench,coverage,mutants

.PHONY: all ci check model pulse fourstate early clean

all: place

# functional checks that need only the sources
check:
	signoff run $(CONFIG) --only $(CHECKS) --out $(BUILD)/signoff-check

# protocol models, outside CI
model:
	$(MAKE) -C model model

# clock controller pulse sequences and the four-state run
pulse:
	tests/pulse/run.sh --faults

fourstate:
	tests/fourstate/run.sh --fault

# implementation flow: synth, floorplan, place-global, place and each stage
include flow/flow.mk

# own sign-off scripts: scan-shift, gray-skew, slvt-share
include scripts/checks.mk
include scripts/signoff.mk

# constraints and taps on the placed database with its chains
early: $(FLOW_PLACED)
	signoff run $(CONFIG) --early $(FLOW_PLACED) --out $(BUILD)/signoff-early

# every landing
ci: check pulse fourstate early check-floorplan

clean:
	rm -rf $(BUILD)/*
