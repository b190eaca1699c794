# Hand-off views for chip integration

views_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
HANDOFF_DB ?= $(abspath $(or $(FLOW_BUILD),$(views_root)/build/flow))/db/6_final.odb
HANDOFF_GDS ?= $(abspath $(dir $(HANDOFF_DB))../final/dms_home.gds)
HANDOFF_THREADS ?= 2
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

views_db := $(abspath $(HANDOFF_DB))
views_build := $(views_root)/build/handoff
views_committed := $(views_root)/handoff
views_logs := $(views_build)/logs
views_modes := func shift capture
views_corners := ss tt ff
views_upper = $(subst f,F,$(subst s,S,$(subst t,T,$(1))))
views_openroad := openroad -exit -no_init -threads $(HANDOFF_THREADS)
views_env := cd $(views_root) && HANDOFF_DB=$(views_db) FLOW_HOME=$(FLOW_HOME)

views_libs := $(foreach mode,$(views_modes),$(foreach corner,$(views_corners),\
  $(views_build)/liberty/dms_home_$(mode)_$(corner).lib))
views_sdcs := $(patsubst %,$(views_build)/sdc/dms_home_%.sdc,$(views_modes))
views_spefs := $(patsubst %,$(views_build)/spef/dms_home_%.spef,$(views_corners))
views_abstract := $(views_build)/lef/dms_home.lef $(views_build)/netlist/dms_home.v \
  $(views_build)/netlist/dms_home_power.v
views_pins := $(views_build)/pins/dms_home.pins $(views_build)/pins/dms_home_pins.csv
views_faults := $(views_build)/faults/pins.done $(views_build)/faults/gds.done
views_text := $(views_build)/lef/dms_home.lef $(views_libs) $(views_sdcs) $(views_pins)
views_constraints := $(sort $(wildcard $(views_root)/constraints/*.sdc))

.PHONY: handoff handoff-update

# Run the sessions one at a time, since each holds the whole layout.
.NOTPARALLEL: handoff

handoff: $(views_text) $(views_abstract) $(views_build)/gds/dms_home.gds $(views_spefs) $(views_faults)
	@echo "handoff: views of $(views_db) in $(views_build)"
	@cd $(views_build) && for view in $(patsubst $(views_build)/%,%,$(filter-out $(views_faults),$^)); do \
	  size=$$(stat -c %s $$view); \
	  note=""; \
	  case $$view in *.lib) [ $$size -gt 2000000 ] && note=" (Liberty over 2 MB)";; esac; \
	  printf "handoff: %10d bytes  %s%s\n" $$size $$view "$$note"; \
	done

# parasitics of each corner, extracted in a session of its own
$(views_build)/spef/dms_home_%.spef: $(HANDOFF_DB) $(views_root)/scripts/handoff_spef.tcl
	@mkdir -p $(@D) $(views_logs)
	$(views_env) HANDOFF_CORNER=$(call views_upper,$*) HANDOFF_SPEF=$(@D)/partial_$(@F) \
	  openroad -exit -no_init -threads 1 -log $(views_logs)/spef_$*.log scripts/handoff_spef.tcl
	mv $(@D)/partial_$(@F) $@

# constraints of each mode, read on the layout at SS and written out whole
$(views_build)/sdc/dms_home_%.sdc: $(HANDOFF_DB) $(views_build)/spef/dms_home_ss.spef \
  $(views_root)/scripts/handoff_sdc.tcl $(views_constraints)
	@mkdir -p $(@D) $(views_logs)
	$(views_env) HANDOFF_MODE=$* HANDOFF_SPEF=$(views_build)/spef/dms_home_ss.spef \
	  HANDOFF_SDC=$(@D)/partial_$(@F) $(views_openroad) -log $(views_logs)/sdc_$*.log scripts/handoff_sdc.tcl
	mv $(@D)/partial_$(@F) $@

# timing model of each mode at each corner, in a session with that corner alone
define views_timing
$(views_build)/liberty/dms_home_$(1)_$(2).lib: $(HANDOFF_DB) $(views_build)/spef/dms_home_$(2).spef \
  $(views_build)/sdc/dms_home_$(1).sdc $(views_root)/scripts/handoff_view.tcl
	@mkdir -p $$(@D) $(views_build)/views $(views_logs)
	$(views_env) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(call views_upper,$(2)) \
	  HANDOFF_SPEF=$(views_build)/spef/dms_home_$(2).spef HANDOFF_SDC=$(views_build)/sdc/dms_home_$(1).sdc \
	  HANDOFF_VIEW_DIR=$(views_build)/views HANDOFF_LIB=$$(@D)/partial_$$(@F) \
	  $(views_openroad) -log $(views_logs)/view_$(1)_$(2).log scripts/handoff_view.tcl
	mv $$(@D)/partial_$$(@F) $$@
endef
$(foreach mode,$(views_modes),$(foreach corner,$(views_corners),\
  $(eval $(call views_timing,$(mode),$(corner)))))

# abstract and netlists
$(views_abstract) &: $(HANDOFF_DB) $(views_root)/scripts/handoff_abstract.tcl $(views_root)/flow/settings.tcl
	@mkdir -p $(views_build)/lef $(views_build)/netlist $(views_logs)
	rm -f $(views_abstract)
	$(views_env) HANDOFF_BUILD=$(views_build) $(views_openroad) -log $(views_logs)/abstract.log \
	  scripts/handoff_abstract.tcl

# layout, with its outline and notch held to the abstract's
$(views_build)/gds/dms_home.gds: $(HANDOFF_GDS) $(HANDOFF_DB) $(views_build)/lef/dms_home.lef \
  $(views_root)/scripts/handoff_gds.py
	@mkdir -p $(@D)
	cp $(abspath $(HANDOFF_GDS)) $(@D)/partial_$(@F)
	$(HANDOFF_PYTHON) $(views_root)/scripts/handoff_gds.py --gds $(@D)/partial_$(@F) \
	  --lef $(views_build)/lef/dms_home.lef --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
	mv $(@D)/partial_$(@F) $@

# pin order and the table of the placed pins
$(views_build)/pins/dms_home.pins: $(views_root)/flow/dms_home.pins
	@mkdir -p $(@D)
	cp $< $@

$(views_build)/pins/dms_home_pins.csv: $(HANDOFF_DB) $(views_root)/flow/dms_home.pins \
  $(views_root)/scripts/handoff_pins.tcl
	@mkdir -p $(@D) $(views_logs)
	$(views_env) HANDOFF_PIN_ORDER=flow/dms_home.pins HANDOFF_PIN_TABLE=$(@D)/partial_$(@F) \
	  $(views_openroad) -log $(views_logs)/pins.log scripts/handoff_pins.tcl
	mv $(@D)/partial_$(@F) $@

# Show the pin check fail on an order file with cclk and cclk_rst_n swapped.
$(views_build)/faults/pins.done: $(views_build)/pins/dms_home_pins.csv
	@mkdir -p $(@D)
	sed -e 's/^cclk_rst_n$$/swap/; s/^cclk$$/cclk_rst_n/; s/^swap$$/cclk/' $(views_root)/flow/dms_home.pins \
	  > $(@D)/swapped.pins
	! ($(views_env) HANDOFF_PIN_ORDER=$(@D)/swapped.pins HANDOFF_PIN_TABLE=$(@D)/swapped.csv \
	  $(views_openroad) -log $(views_logs)/pins_fault.log scripts/handoff_pins.tcl)
	grep -q "does not follow" $(views_logs)/pins_fault.log
	@echo "handoff: the pin check failed on the swapped order file as it must"
	touch $@

# Show the notch check fail on the layout with one wire planted in the notch.
$(views_build)/faults/gds.done: $(views_build)/gds/dms_home.gds
	@mkdir -p $(@D)
	! $(HANDOFF_PYTHON) $(views_root)/scripts/handoff_gds.py --gds $< --lef $(views_build)/lef/dms_home.lef \
	  --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --plant > $(views_logs)/gds_fault.log
	grep -q "lie in the notch" $(views_logs)/gds_fault.log
	@echo "handoff: the notch check failed on the layout with a planted wire as it must"
	touch $@

# Copy the text views into handoff/ for a commit. Sign-off compares the committed copies with
# those that make handoff builds.
handoff-update: handoff
	@mkdir -p $(views_committed)/lef $(views_committed)/liberty $(views_committed)/sdc $(views_committed)/pins
	cp $(views_build)/lef/dms_home.lef $(views_committed)/lef/
	cp $(views_libs) $(views_committed)/liberty/
	cp $(views_sdcs) $(views_committed)/sdc/
	cp $(views_pins) $(views_committed)/pins/
