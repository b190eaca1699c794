# Flow targets for dms_home

flow_dir := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
flow_root := $(abspath $(flow_dir)/..)
flow_build := $(abspath $(or $(FLOW_BUILD),$(flow_root)/build/flow))
flow_db := $(flow_build)/db
flow_keys := $(flow_build)/keys
flow_logs := $(flow_build)/logs
flow_reports := $(flow_build)/reports

FLOW_HOME ?= /opt/orfs/flow
# WINDOW_ENTRIES overrides the RTL's default window size when set.
WINDOW_ENTRIES ?=
# WINDOW_ADDRESS_ORDER=0 builds the window with the whole-cycle order of release 1.0.
WINDOW_ADDRESS_ORDER ?=
FLOW_SDC ?= $(flow_root)/constraints/dms_home_flow.sdc
FLOW_NETLIST ?=
FLOW_RTL_DIR ?= $(flow_root)/rtl
FLOW_THREADS ?= 4
FLOW_PLACE_THREADS ?= 8
FLOW_ROUTE_THREADS ?= 12
# Detailed route holds the most memory of any stage, so it gets a thread count of its own. On the
# 36-entry block its first pass held 28.9 GB at 20% on 8 threads and 29.7 GB on 12, and 30.0 and
# 30.7 GB at 30% (runs/route_memory.rst): the memory follows the design, not the threads, so the
# stage takes the 12 threads that route fastest, and runs with nothing else beside it.
FLOW_DETAIL_ROUTE_THREADS ?= 12
FLOW_ECO_THREADS ?= 8

# The platform sets DONT_USE_CELLS with '=', so the list goes on the command line.
flow_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
flow_orfs := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(flow_root)/flow/config.mk WORK_HOME=$(flow_build)/orfs FLOW_VARIANT=base \
  NUM_CORES=$(FLOW_THREADS) $(if $(WINDOW_ENTRIES),WINDOW_ENTRIES=$(WINDOW_ENTRIES)) \
  $(if $(WINDOW_ADDRESS_ORDER),WINDOW_ADDRESS_ORDER=$(WINDOW_ADDRESS_ORDER)) SDC_FILE=$(FLOW_SDC) FLOW_RTL_DIR=$(FLOW_RTL_DIR) \
  DONT_USE_CELLS='$(flow_dont_use)' $(if $(FLOW_NETLIST),SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)))
flow_orfs_results := $(flow_build)/orfs/results/asap7/dms_home/base

flow_stages := 2_floorplan 2_pins 2_macros 2_pdn 3_scan_swap 3_global_place 3_scan_stitch \
  3_resize 3_detail_place 4_cts 5_global_route 5_detail_route 5_eco 5_mesh 6_final
flow_common := flow/open.tcl flow/geometry.tcl flow/sections.awk
flow_sdc_files := $(sort $(wildcard $(flow_root)/constraints/*.sdc) $(FLOW_SDC))

.PHONY: synth floorplan place place-global place-report check-floorplan cts route-global route final \
  clock-report eco $(flow_stages) flow_force
flow_force:

# Each key holds a hash of the stage's inputs and is rewritten only when the hash changes, so
# stages rerun on new content and never on the dates of a fresh checkout.
define flow_key
$(flow_keys)/$(1).key: flow_force
	@mkdir -p $$(@D)
	@cd $(flow_root) && { sha256sum $(2) | sed 's| .*||'; echo '$(3)'; \
	  $(if $(4),awk -v sections='$(4)' -f flow/sections.awk flow/settings.tcl;) } > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
endef

# synthesis
$(eval $(call flow_key,1_synth,$(or $(FLOW_NETLIST),$(sort $(wildcard $(FLOW_RTL_DIR)/*.sv))) flow/config.mk \
  $(flow_sdc_files),WINDOW_ENTRIES=$(WINDOW_ENTRIES)$(if $(WINDOW_ADDRESS_ORDER), WINDOW_ADDRESS_ORDER=$(WINDOW_ADDRESS_ORDER)) $(flow_dont_use)))

synth: $(flow_db)/1_synth.odb

$(flow_db)/1_synth.odb: $(flow_keys)/1_synth.key
	@mkdir -p $(@D) $(flow_reports)
	rm -f $(flow_orfs_results)/1_* $(flow_build)/orfs/logs/asap7/dms_home/base/1_*
	cd $(flow_root) && $(flow_orfs) synth
	cp $(flow_orfs_results)/1_synth.odb $@
	-cp $(flow_build)/orfs/reports/asap7/dms_home/base/synth_stat.txt $(flow_reports)/1_synth_stat.txt

# own stages, each reading the database of the one before
flow_script_2_floorplan := floorplan
flow_script_2_pins := pins
flow_script_2_macros := macros
flow_script_2_pdn := pdn
flow_script_3_scan_swap := scan_swap
flow_script_3_global_place := global_place
flow_script_3_scan_stitch := scan_stitch
flow_script_3_resize := resize
flow_script_3_detail_place := detail_place
flow_threads_3_global_place := $(FLOW_PLACE_THREADS)
flow_threads_3_resize := $(FLOW_PLACE_THREADS)
flow_threads_3_detail_place := $(FLOW_PLACE_THREADS)
flow_script_4_cts := cts
flow_script_5_global_route := global_route
flow_script_5_detail_route := detail_route
flow_script_5_eco := eco
flow_script_5_mesh := mesh
flow_script_6_final := final
flow_threads_4_cts := $(FLOW_PLACE_THREADS)
flow_threads_5_global_route := $(FLOW_ROUTE_THREADS)
flow_threads_5_detail_route := $(FLOW_DETAIL_ROUTE_THREADS)
flow_threads_5_eco := $(FLOW_ECO_THREADS)
flow_extra_2_pins := flow/dms_home.pins
flow_extra_3_resize := flow/scan_enable.tcl flow/partition.tcl
flow_extra_4_cts := flow/corners.tcl flow/partition.tcl
flow_extra_5_global_route := flow/corners.tcl
flow_extra_5_detail_route := flow/net_names.tcl
flow_extra_6_final := flow/net_names.tcl
flow_extra_5_eco := flow/corners.tcl flow/eco_route.tcl flow/eco_route.sh flow/eco_guides.tcl \
  flow/eco_check.tcl flow/eco_check_tiles.tcl
flow_env_5_eco := FLOW_ECO_SPEF=$(flow_build)/eco/5_detail_route.spef FLOW_ECO_NETS=$(flow_build)/eco/5_eco_nets.txt \
  FLOW_ECO_REPAIRED=$(flow_build)/eco/5_eco_repaired.odb
# The ECO stage repairs in one session and routes the changed nets in rounds of sessions of their
# own (flow/eco_route.sh), which hold no parasitics.
flow_then_5_eco := cd $(flow_root) && FLOW_ECO_REPAIRED=$(flow_build)/eco/5_eco_repaired.odb \
  FLOW_ECO_NETS=$(flow_build)/eco/5_eco_nets.txt FLOW_ECO_DIR=$(flow_build)/eco/route \
  FLOW_DB_OUT=$(flow_db)/partial_5_eco.odb FLOW_REPORTS=$(flow_reports) FLOW_LOGS=$(flow_logs) \
  FLOW_HOME=$(FLOW_HOME) FLOW_ECO_THREADS=$(FLOW_ECO_THREADS) sh flow/eco_route.sh
flow_env_6_final := FLOW_FINAL=$(flow_build)/final FLOW_GDS=$(flow_build)/final/dms_home.gds

# Each stage's key holds only the sections of the settings that it reads, so a change to
# one section reruns the flow from the first stage that reads it.
flow_base_sections := libraries|routing layers
flow_sections_2_floorplan := floorplan|macros|scan cells
flow_sections_2_pins := pins|macros
flow_sections_2_macros := floorplan|macros
flow_sections_2_pdn := macros|power grid
flow_sections_3_scan_swap := scan cells|scan chains
flow_sections_3_global_place := placement
flow_sections_3_scan_stitch := scan chains
flow_sections_3_resize := placement|repair
flow_sections_3_detail_place := placement|repair
flow_sections_4_cts := corners|clock tree|placement|repair
flow_sections_5_global_route := corners|clock tree|global route|placement|repair
flow_sections_5_detail_route := detailed route
flow_sections_5_eco := corners|clock tree|global route|detailed route|placement|repair|eco
flow_sections_5_mesh := power grid|mesh
flow_sections_6_final := macros|final
flow_timing_stages := 3_global_place 3_resize 3_detail_place 4_cts 5_global_route 5_eco

define flow_stage
$(eval $(call flow_key,$(1),$(flow_common) flow/$(flow_script_$(1)).tcl $(flow_extra_$(1)) \
  $(if $(filter $(1),$(flow_timing_stages)),$(flow_sdc_files)),threads=$(or $(flow_threads_$(1)),$(FLOW_THREADS)),$(flow_base_sections)|$(flow_sections_$(1))))

$(1): $(flow_db)/$(1).odb

$(flow_db)/$(1).odb: $(flow_db)/$(2).odb $(flow_keys)/$(1).key
	@mkdir -p $(flow_logs) $(flow_reports)
	cd $(flow_root) && FLOW_DB_IN=$$< FLOW_DB_OUT=$(flow_db)/partial_$(1).odb \
	  FLOW_REPORTS=$(flow_reports) SDC_FILE=$(FLOW_SDC) FLOW_HOME=$(FLOW_HOME) $(flow_env_$(1)) \
	  /usr/bin/time -f '$(1): peak memory %M kB, %e s' -o $(flow_logs)/$(1).time \
	  openroad -exit -no_init -threads $(or $(flow_threads_$(1)),$(FLOW_THREADS)) \
	  -log $(flow_logs)/$(1).log flow/$(flow_script_$(1)).tcl
	cat $(flow_logs)/$(1).time
	$(flow_then_$(1))
	mv $(flow_db)/partial_$(1).odb $$@
endef

$(eval $(call flow_stage,2_floorplan,1_synth))
$(eval $(call flow_stage,2_pins,2_floorplan))
$(eval $(call flow_stage,2_macros,2_pins))
$(eval $(call flow_stage,2_pdn,2_macros))
$(eval $(call flow_stage,3_scan_swap,2_pdn))
$(eval $(call flow_stage,3_global_place,3_scan_swap))
$(eval $(call flow_stage,3_scan_stitch,3_global_place))
$(eval $(call flow_stage,3_resize,3_scan_stitch))
$(eval $(call flow_stage,3_detail_place,3_resize))
$(eval $(call flow_stage,4_cts,3_detail_place))
$(eval $(call flow_stage,5_global_route,4_cts))
$(eval $(call flow_stage,5_detail_route,5_global_route))
$(eval $(call flow_stage,5_eco,5_detail_route))
$(eval $(call flow_stage,5_mesh,5_eco))
$(eval $(call flow_stage,6_final,5_mesh))

floorplan: $(flow_db)/2_pdn.odb

# Global placement with the chains stitched, as CI runs it, and the full placement.
FLOW_GLOBAL_PLACED := $(flow_db)/3_scan_stitch.odb
FLOW_PLACED := $(flow_db)/3_detail_place.odb
place-global: $(FLOW_GLOBAL_PLACED)
place: $(FLOW_PLACED) $(flow_reports)/placed.done

# placed timing and picture
$(eval $(call flow_key,placed_report,$(flow_common) flow/report.tcl flow/picture.py $(flow_sdc_files),,$(flow_base_sections)))

$(flow_reports)/placed.done: $(FLOW_PLACED) $(flow_keys)/placed_report.key
	cd $(flow_root) && FLOW_DB_IN=$< FLOW_REPORTS=$(flow_reports) SDC_FILE=$(FLOW_SDC) \
	  FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(FLOW_THREADS) \
	  -log $(flow_logs)/placed_report.log flow/report.tcl
	cp $(flow_reports)/placed.png $(flow_build)/placed.png
	touch $@

place-report: $(flow_reports)/placed.done

# floorplan and scan targets on a placed database
FLOW_CHECK_DB ?= $(FLOW_PLACED)
check-floorplan: $(FLOW_CHECK_DB)
	cd $(flow_root) && CHECK_DB=$< FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(FLOW_THREADS) \
	  -log $(flow_logs)/check_floorplan.log scripts/check_floorplan.tcl

# clock tree, routing and the final layout
cts: $(flow_db)/4_cts.odb
route-global: $(flow_db)/5_global_route.odb
route: $(flow_db)/5_detail_route.odb
eco: $(flow_db)/5_eco.odb
final: $(flow_db)/6_final.odb

# insertion delay and skew of every clock in every mode
FLOW_CLOCK_DB ?= $(flow_db)/4_cts.odb
clock-report: $(FLOW_CLOCK_DB)
	cd $(flow_root) && CLOCK_DB=$< FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(FLOW_THREADS) \
	  -log $(flow_logs)/clock_report.log scripts/clock_report.tcl

# Parasitics of the final layout. The platform's rules hold one RC corner, so one extraction
# serves SS and FF.
FLOW_SPEF := $(flow_build)/final/dms_home.spef
$(eval $(call flow_key,6_spef,flow/spef.tcl $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules,,$(flow_base_sections)))

.PHONY: spef
spef: $(FLOW_SPEF)

# extraction of the routed database for the ECO stage
$(flow_build)/eco/5_detail_route.spef: $(flow_db)/5_detail_route.odb $(flow_keys)/6_spef.key
	@mkdir -p $(@D) $(flow_logs)
	cd $(flow_root) && FLOW_DB_IN=$< FLOW_SPEF=$(@D)/partial_5_detail_route.spef FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads $(FLOW_THREADS) -log $(flow_logs)/5_eco_spef.log flow/spef.tcl
	mv $(@D)/partial_5_detail_route.spef $@

$(flow_db)/5_eco.odb: $(flow_build)/eco/5_detail_route.spef

$(FLOW_SPEF): $(flow_db)/6_final.odb $(flow_keys)/6_spef.key
	@mkdir -p $(@D) $(flow_logs)
	cd $(flow_root) && FLOW_DB_IN=$< FLOW_SPEF=$(@D)/partial_dms_home.spef FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads $(FLOW_THREADS) -log $(flow_logs)/6_spef.log flow/spef.tcl
	mv $(@D)/partial_dms_home.spef $@

# picture of the routed layout
.PHONY: final-picture
final-picture: $(flow_db)/6_final.odb
	cd $(flow_root) && klayout -zz -r flow/picture_routed.py -rd gds=$(flow_build)/final/dms_home.gds \
	  -rd png=$(flow_build)/final/routed.png -rd size=640
