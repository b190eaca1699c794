# Sign-off of the final layout

signoff_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIGNOFF_CONFIG ?= signoff/dms_home.toml
SIGNOFF_DB ?= $(flow_db)/6_final.odb
SIGNOFF_GDS ?= $(flow_build)/final/dms_home.gds
SIGNOFF_SPEF ?= $(FLOW_SPEF)
SIGNOFF_ARGS ?=
SIGNOFF_CORES ?= 8
SIGNOFF_JOBS ?= 3
signoff_logs := $(signoff_root)/build/signoff-scripts
signoff_db = $(abspath $(SIGNOFF_DB))
signoff_spef = $(abspath $(SIGNOFF_SPEF))
signoff_openroad := openroad -exit -no_init -threads 4

# The block is one level, so the command's timing is already flat timing.
SIGNOFF_STEPS ?= command scan-shift fourstate pulse pulse-netlist capture-ss capture-ff clock-report gray-skew \
  slvt-share floorplan

# command of each step, and the line that its log must hold besides a zero exit status
signoff_run_command = signoff run $(SIGNOFF_CONFIG) --out build/signoff --record -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
signoff_pass_command := ^SIGNOFF PASS
signoff_run_scan-shift = SCAN_BUILD=$(signoff_logs)/scan FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh --fault $(signoff_db)
signoff_pass_scan-shift := ^SCAN SHIFT PASS$$
signoff_run_fourstate = FLOW_HOME=$(FLOW_HOME) tests/fourstate/run.sh --fault
signoff_pass_fourstate := the run without resets failed as it must
signoff_run_pulse = FLOW_HOME=$(FLOW_HOME) tests/pulse/run.sh --faults
signoff_pass_pulse := fault mode count failed as it must
signoff_run_pulse-netlist = FLOW_HOME=$(FLOW_HOME) tests/pulse/run.sh --db $(signoff_db) --faults
signoff_pass_pulse-netlist := ^PULSE PASS$$
signoff_run_capture-ss = CAPTURE_DB=$(signoff_db) CAPTURE_SPEF=$(signoff_spef) CORNER=SS FLOW_HOME=$(FLOW_HOME) \
  $(signoff_openroad) scripts/capture_report.tcl
signoff_pass_capture-ss := ^CAPTURE REPORT DONE: 0 of
signoff_run_capture-ff = CAPTURE_DB=$(signoff_db) CAPTURE_SPEF=$(signoff_spef) CORNER=FF FLOW_HOME=$(FLOW_HOME) \
  $(signoff_openroad) scripts/capture_report.tcl
signoff_pass_capture-ff := ^CAPTURE REPORT DONE: 0 of
signoff_run_clock-report = CLOCK_DB=$(signoff_db) CLOCK_SPEF=$(signoff_spef) FLOW_HOME=$(FLOW_HOME) \
  $(signoff_openroad) scripts/clock_report.tcl
signoff_pass_clock-report := ^CLOCK REPORT PASS
signoff_run_gray-skew = CHECK_DB=$(signoff_db) GRAY_SPEF=$(signoff_spef) FLOW_HOME=$(FLOW_HOME) \
  $(signoff_openroad) scripts/gray_skew.tcl
signoff_pass_gray-skew := ^GRAY SKEW PASS
signoff_run_slvt-share = CHECK_DB=$(signoff_db) $(signoff_openroad) scripts/slvt_share.tcl
signoff_pass_slvt-share := ^SLVT SHARE PASS
signoff_run_floorplan = CHECK_DB=$(signoff_db) FLOW_HOME=$(FLOW_HOME) $(signoff_openroad) scripts/check_floorplan.tcl
signoff_pass_floorplan := ^[0-9]+ passed, 0 failed$$

signoff_results := $(patsubst %,$(signoff_logs)/%.result,$(SIGNOFF_STEPS))

.PHONY: signoff signoff-steps signoff_force
signoff_force:

# The final stage writes the GDS beside the database.
$(SIGNOFF_GDS): $(SIGNOFF_DB)
	test -s $@

# Each step records its verdict and never stops make, so that every step runs. The command's
# verdict is its exit status and its last line, taken as they are.
$(signoff_results): $(signoff_logs)/%.result: $(SIGNOFF_DB) $(SIGNOFF_GDS) $(SIGNOFF_SPEF) $(MACRO_VIEWS) signoff_force
	@mkdir -p $(@D)
	@rm -f $@
	@echo "signoff: running $*, log in $(signoff_logs)/$*.log"
	@cd $(signoff_root) && { $(signoff_run_$*); } 2>&1 | tee $(signoff_logs)/$*.log; \
	  status=$${PIPESTATUS[0]}; \
	  if [ "$*" = command ]; then line=$$(tail -n 1 $(signoff_logs)/$*.log); \
	  else line=$$(grep -E '$(signoff_pass_$*)' $(signoff_logs)/$*.log | tail -n 1); fi; \
	  [ -n "$$line" ] || line=$$(grep -v '^\s*$$' $(signoff_logs)/$*.log | tail -n 1); \
	  verdict=FAIL; \
	  if [ $$status -eq 0 ] && echo "$$line" | grep -Eq '$(signoff_pass_$*)'; then verdict=pass; fi; \
	  printf '%s\t%s\t%s\n' $$verdict $$status "$$line" > $@; \
	  echo "signoff: $* $$verdict (exit status $$status)"

# The command compares the committed hand-off views with those built from the final layout.
$(signoff_logs)/command.result: handoff

# Build the layout first, then run the command beside the own steps, two of which load the
# whole layout at a time.
signoff-steps: $(signoff_results)

signoff: $(SIGNOFF_DB) $(SIGNOFF_GDS) $(SIGNOFF_SPEF) $(MACRO_VIEWS)
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-steps
	@echo ""
	@echo "==== sign-off of $(signoff_db)"
	@printf '%-13s %-7s %6s  %s\n' step verdict status "deciding line of the log"
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  verdict=FAIL; status=-; line="no result"; \
	  if [ -s $(signoff_logs)/$$step.result ]; then \
	    IFS=$$'\t' read -r verdict status line < $(signoff_logs)/$$step.result; \
	  fi; \
	  printf '%-13s %-7s %6s  %.100s\n' $$step $$verdict $$status "$$line"; \
	  [ "$$verdict" = pass ] || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -gt 0 ]; then \
	  echo "MAKE SIGNOFF FAIL: $$failed of $(words $(SIGNOFF_STEPS)) steps failed, logs in $(signoff_logs)"; \
	  exit 1; \
	fi; \
	echo "MAKE SIGNOFF PASS: $(words $(SIGNOFF_STEPS)) steps passed"
