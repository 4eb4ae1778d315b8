# Aligner build

TOP := pkda
BUILD ?= build/$(TOP)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
THREADS ?= 4
NICE ?= nice
PYTHON_EXE ?= python3
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
SHELL := /bin/bash

FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# Take the RTL files from the design description
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk

# Settings that the layout scripts read
export TOP THREADS FUNC_SDC SHIFT_SDC PLATFORM_DIR PDK_ROOT FLOW_HOME
export BUILD_DIR := $(BUILD)

$(shell mkdir -p $(STAMPS) $(LOGS))

# Layout steps in order, each with the database that it saves
# Each script reads the database of the step before it.
LAYOUT := floorplan:1_floorplan scan_swap:2_scan_swap pdn:3_pdn place:4_place spares:4_spares \
  scan_stitch:5_scan_stitch cts:6_cts route:7_route trim:7_trim eco:7_eco finish:8_finish
LAYOUT_STEPS := $(foreach pair,$(LAYOUT),$(firstword $(subst :, ,$(pair))))
database_of = $(BUILD)/$(lastword $(subst :, ,$(filter $(1):%,$(LAYOUT)))).odb
FLOW_CHECK := flow/check_floorplan.tcl
FLOW_SCRIPTS := $(LAYOUT_STEPS:%=flow/%.tcl) flow/views.tcl $(FLOW_CHECK) flow/merge_gds.py
# The ECO's own scripts are left out of the release 2.0 steps' inputs.
ECO_FLOW_SCRIPTS := flow/eco_dac_format.tcl
FLOW_SETTINGS = $(filter-out $(FLOW_SCRIPTS) $(ECO_FLOW_SCRIPTS),$(wildcard flow/*.tcl flow/*.mk))

# Run a step when the content of its inputs has changed
# The stamp holds a sha256 of every input file and of the command, so a step
# is redone after a change of content or of command, not of dates.
# $(1) step, $(2) input files, $(3) command, $(4) output files
define step
	$(file > $(STAMPS)/$(1).command,$(3))
	@sha256sum $(2) $(STAMPS)/$(1).command > $(STAMPS)/$(1).next
	@if cmp -s $(STAMPS)/$(1).next $(STAMPS)/$(1).sum && ls $(4) > /dev/null 2>&1; then \
	  echo "$(1): inputs unchanged"; \
	  rm $(STAMPS)/$(1).next; \
	else \
	  echo "$(1): running"; \
	  rm -f $(STAMPS)/$(1).sum; \
	  ( $(3) ) && mv $(STAMPS)/$(1).next $(STAMPS)/$(1).sum && echo "$(1): done"; \
	fi
endef

.PHONY: all synth place route gds views picture signoff ci clean versions $(LAYOUT_STEPS:%=step_%) place_export \
  final_export flow_check ci_function ci_function_base ci_flow ci_equivalence ci_early ci_layout ci_flow_check

all: gds views eco

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

synth:
	@mkdir -p $(SYNTH_DIR)
	$(call step,synth,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(call synthesize,$(SYNTH_DIR)),$(SYNTH_NETLIST))
	@$(call synthesis_summary,$(SYNTH_DIR))

# Spare cells that the spares step inserts, one row each
SPARES := $(BUILD)/spares.tsv

# Layout steps
# The clock tree, routing and ECO steps time the shift mode too. The trim
# step sets the trees' insertion delay on the extracted routed wires.
# $(1) step, $(2) step before, $(3) input files, $(4) output files besides the database,
# $(5) command that prints the step's summary (optional)
define layout_step
step_$(1): $(2)
	@test -f flow/$(1).tcl || { echo "$(1): flow/$(1).tcl is missing"; false; }
	$$(call step,$(1),$(3) flow/$(1).tcl $$(FLOW_SETTINGS) $(FUNC_SDC) tools/tools.mk,$$(call layout,flow/$(1).tcl,$(LOGS)/$(1).log),$(call database_of,$(1)) $(4))
	$(5)
endef

$(eval $(call layout_step,floorplan,synth,$(SYNTH_NETLIST)))
$(eval $(call layout_step,scan_swap,step_floorplan,$(call database_of,floorplan)))
$(eval $(call layout_step,pdn,step_scan_swap,$(call database_of,scan_swap)))
$(eval $(call layout_step,place,step_pdn,$(call database_of,pdn)))
$(eval $(call layout_step,spares,step_place,$(call database_of,place),$(SPARES)))
$(eval $(call layout_step,scan_stitch,step_spares,$(call database_of,spares) $(SPARES),$(BUILD)/scan_chains.txt))
$(eval $(call layout_step,cts,step_scan_stitch,$(call database_of,scan_stitch) $(SHIFT_SDC)))
$(eval $(call layout_step,route,step_cts,$(call database_of,cts) $(SHIFT_SDC)))
$(eval $(call layout_step,trim,step_route,$(call database_of,route),,@grep -E "^trim: (before|after|round [0-9],)" $(LOGS)/trim.log))
$(eval $(call layout_step,eco,step_trim,$(call database_of,trim) $(SHIFT_SDC),,@grep "^eco:" $(LOGS)/eco.log))
$(eval $(call layout_step,finish,step_eco,$(call database_of,eco) $(SPARES)))

# Placed design as DEF and netlist
place_export: step_scan_stitch
	$(call step,place_export,$(call database_of,scan_stitch) tools/export.tcl,$(call export_layout,$(call database_of,scan_stitch),$(BUILD)/place.def,$(BUILD)/place.v,$(LOGS)/place_export.log),$(BUILD)/place.def $(BUILD)/place.v)

place: place_export

route: step_route

# Final design as DEF and netlist
final_export: step_finish
	$(call step,final_export,$(call database_of,finish) tools/export.tcl,$(call export_layout,$(call database_of,finish),$(BUILD)/final.def,$(BUILD)/final.v,$(LOGS)/final_export.log),$(BUILD)/final.def $(BUILD)/final.v)

# Stream the final DEF with the cells' and memories' layouts
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(MACROS:%=$(KIT)/sg13g2_sram/lef/%.lef)
GDS_CELLS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(MACROS:%=$(KIT)/sg13g2_sram/gds/%.gds)
stream = $(NICE) $(PYTHON_EXE) flow/merge_gds.py --def $(BUILD)/final.def --top $(TOP) --out $(BUILD)/final.gds \
  --map $(PLATFORM_DIR)/sg13g2.map $(GDS_LEFS:%=--lef %) $(GDS_CELLS:%=--gds %) > $(LOGS)/gds.log 2>&1 \
  || { tail -n 20 $(LOGS)/gds.log; false; }

gds: final_export
	$(call step,gds,$(BUILD)/final.def flow/merge_gds.py,$(stream),$(BUILD)/final.gds)

# Picture of the final layout for the README
# The open layout viewer draws it from the DEF, since the layout tool draws no
# pictures. doc/layout.png is a copy of this file.
PICTURE := $(BUILD)/layout.png
draw_picture = LAYOUT_DEF=$(BUILD)/final.def PICTURE=$(PICTURE) PICTURE_RESOLUTION=4.0 QT_QPA_PLATFORM=offscreen \
  $(NICE) openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
  || { tail -n 20 $(LOGS)/picture.log; false; }

picture: final_export
	$(call step,picture,$(BUILD)/final.def flow/picture.tcl,$(draw_picture),$(PICTURE))

# Picture of the final layout with the spare clusters marked
SPARE_PICTURE := $(BUILD)/layout_spares.png
draw_spares = QT_QPA_PLATFORM=offscreen $(NICE) $(PYTHON_EXE) scripts/spare_picture.py --def $(BUILD)/final.def \
  --spares $(SPARES) --lef $(GDS_LEFS) --out $(SPARE_PICTURE) > $(LOGS)/spare_picture.log 2>&1 \
  || { tail -n 20 $(LOGS)/spare_picture.log; false; }

spare_picture: final_export
	$(call step,spare_picture,$(BUILD)/final.def $(SPARES) scripts/spare_picture.py,$(draw_spares),$(SPARE_PICTURE))
	@cat $(LOGS)/spare_picture.log

# Hand-off views
# flow/views.tcl writes the abstract and one corner's timing model from the
# final database, in a session of its own for each corner, and the slow
# session writes each mode's constraints as the timer holds them. The
# parasitics are those that the finishing step extracted, one file for each
# corner.
VIEWS_DIR := $(BUILD)/views
VIEWS := $(TOP).gds $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib $(TOP).v $(TOP)_slow.spef $(TOP)_fast.spef \
  $(TOP)_func.sdc $(TOP)_shift.sdc $(TOP)_scan_chains.txt
finish_spef = $(BUILD)/8_finish_$(1).spef
views_of = mkdir -p $(VIEWS_DIR) \
  && VIEW_CORNER=slow VIEWS_DIR=$(VIEWS_DIR) $(call layout,flow/views.tcl,$(LOGS)/views_slow.log) \
  && VIEW_CORNER=fast VIEWS_DIR=$(VIEWS_DIR) $(call layout,flow/views.tcl,$(LOGS)/views_fast.log) \
  && cp $(BUILD)/final.gds $(VIEWS_DIR)/$(TOP).gds && cp $(BUILD)/final.v $(VIEWS_DIR)/$(TOP).v \
  && cp $(call finish_spef,slow) $(VIEWS_DIR)/$(TOP)_slow.spef && cp $(call finish_spef,fast) $(VIEWS_DIR)/$(TOP)_fast.spef \
  && cp $(BUILD)/scan_chains.txt $(VIEWS_DIR)/$(TOP)_scan_chains.txt

views_inputs = $(call database_of,finish) $(call finish_spef,slow) $(call finish_spef,fast) $(BUILD)/final.gds \
  $(BUILD)/final.v $(BUILD)/scan_chains.txt flow/views.tcl scripts/abstract_lef.py $(FLOW_SETTINGS) $(FUNC_SDC) \
  $(SHIFT_SDC)

views: gds
	@test -f flow/views.tcl || { echo "views: flow/views.tcl is missing"; false; }
	$(call step,views,$(views_inputs),$(views_of),$(VIEWS:%=$(VIEWS_DIR)/%))

# Release 2.1: a metal-only ECO on the release 2.0 layout
# The sources and scripts above build release 2.0 unchanged. The patch in eco/
# changes a copy of the sources in the build folder, and the ECO stage makes
# the change on release 2.0's routed database with its spare cells.
ECO := $(BUILD)/dac_format
ECO_SOURCE := $(ECO)/source
ECO_PATCH := eco/dac_format.patch
ECO_TREES := rtl tb model tests
ECO_RTL_FILES := $(RTL_FILES:%=$(ECO_SOURCE)/%)
ECO_SYNTH_DIR := $(ECO)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_DESIGN := eco/design.json
ECO_CONFIG := signoff/$(TOP)_dac_format.toml
ECO_DATABASE := $(ECO)/9_dac_format.odb
eco_spef = $(ECO)/9_dac_format_$(1).spef
USED_SPARES := $(ECO)/used_spares.tsv
ECO_SPARES := $(ECO)/spares.tsv
ECO_CHAINS := $(ECO)/scan_chains.txt
ECO_NETS := $(ECO)/eco_nets.txt

# Copy the sources and apply the patch
# A hunk that does not apply exactly stops the step.
patch_sources = rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp -r $(ECO_TREES) $(ECO_SOURCE)/ \
  && patch -p1 -s -N -F 0 -r - --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)

eco_source:
	@mkdir -p $(ECO)
	$(call step,eco_source,$(shell find $(ECO_TREES) -type f | sort) $(ECO_PATCH),$(patch_sources),$(ECO_RTL_FILES))

# Synthesize the patched RTL with the release's script
eco_synth: eco_source
	@mkdir -p $(ECO_SYNTH_DIR)
	$(call step,eco_synth,$(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES)),$(ECO_SYNTH_NETLIST))
	@$(call synthesis_summary,$(ECO_SYNTH_DIR))

# ECO stage on the routed database
# It takes the fix's cells from the spare list, writes the table of the used
# spares, the remaining spare list, the chain list and the list of the nets
# that it routed, and leaves every other net and Metal5 and above as they are.
eco_layout_inputs = $(call database_of,finish) $(BUILD)/final.def $(call finish_spef,slow) $(call finish_spef,fast) \
  $(SPARES) $(BUILD)/scan_chains.txt $(ECO_FLOW_SCRIPTS) scripts/eco_dac_splice.py $(FLOW_SETTINGS) $(FUNC_SDC) \
  $(SHIFT_SDC) tools/tools.mk
eco_layout_outputs = $(ECO_DATABASE) $(call eco_spef,slow) $(call eco_spef,fast) $(USED_SPARES) $(ECO_SPARES) \
  $(ECO_CHAINS) $(ECO_NETS)

eco_layout: final_export
	@test -f flow/eco_dac_format.tcl || { echo "eco_layout: flow/eco_dac_format.tcl is missing"; false; }
	@mkdir -p $(ECO)
	$(call step,eco_layout,$(eco_layout_inputs),BASE_DIR=$(BUILD) BUILD_DIR=$(ECO) SPARES=$(SPARES) \
	  BASE_CHAINS=$(BUILD)/scan_chains.txt PYTHON_EXE=$(PYTHON_EXE) \
	  $(call layout,flow/eco_dac_format.tcl,$(LOGS)/eco_dac_format.log),$(eco_layout_outputs))
	@grep "^eco_dac_format:" $(LOGS)/eco_dac_format.log

# Final ECO layout as DEF, netlist and GDS
eco_export: eco_layout
	$(call step,eco_export,$(ECO_DATABASE) tools/export.tcl,$(call export_layout,$(ECO_DATABASE),$(ECO)/final.def,$(ECO)/final.v,$(LOGS)/eco_export.log),$(ECO)/final.def $(ECO)/final.v)

eco_stream = $(NICE) $(PYTHON_EXE) flow/merge_gds.py --def $(ECO)/final.def --top $(TOP) --out $(ECO)/final.gds \
  --map $(PLATFORM_DIR)/sg13g2.map $(GDS_LEFS:%=--lef %) $(GDS_CELLS:%=--gds %) > $(LOGS)/eco_gds.log 2>&1 \
  || { tail -n 20 $(LOGS)/eco_gds.log; false; }

eco_gds: eco_export
	$(call step,eco_gds,$(ECO)/final.def flow/merge_gds.py,$(eco_stream),$(ECO)/final.gds)

# Pictures of the ECO layout, whole and with the used spares and the fix's wires marked
eco_pictures = LAYOUT_DEF=$(ECO)/final.def PICTURE=$(ECO)/layout.png PICTURE_RESOLUTION=4.0 QT_QPA_PLATFORM=offscreen \
  $(NICE) openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/eco_picture.log 2>&1 \
  && QT_QPA_PLATFORM=offscreen $(NICE) $(PYTHON_EXE) scripts/eco_picture.py --def $(ECO)/final.def \
  --lef $(filter-out %tech.lef,$(GDS_LEFS)) --used $(USED_SPARES) --nets $(ECO_NETS) --out $(ECO)/layout_eco.png \
  >> $(LOGS)/eco_picture.log 2>&1 || { tail -n 20 $(LOGS)/eco_picture.log; false; }

eco_picture: eco_export
	$(call step,eco_picture,$(ECO)/final.def $(USED_SPARES) $(ECO_NETS) flow/picture.tcl scripts/eco_picture.py,$(eco_pictures),$(ECO)/layout.png $(ECO)/layout_eco.png)
	@grep "^picture:" $(LOGS)/eco_picture.log

# Hand-off views of the ECO layout
# The same script as release 2.0's reads the database and parasitics under
# the finishing step's names, so the ECO's files are linked under those names
# in a folder of their own.
ECO_VIEWS_DIR := $(ECO)/views
ECO_VIEWS_LAYOUT := $(ECO)/layout
link_eco_layout = rm -rf $(ECO_VIEWS_LAYOUT) && mkdir -p $(ECO_VIEWS_LAYOUT) \
  && ln -s ../9_dac_format.odb $(ECO_VIEWS_LAYOUT)/8_finish.odb \
  && ln -s ../9_dac_format_slow.spef $(ECO_VIEWS_LAYOUT)/8_finish_slow.spef \
  && ln -s ../9_dac_format_fast.spef $(ECO_VIEWS_LAYOUT)/8_finish_fast.spef \
  && ln -s ../final.gds $(ECO_VIEWS_LAYOUT)/final.gds
eco_views_of = $(link_eco_layout) && mkdir -p $(ECO_VIEWS_DIR) \
  && VIEW_CORNER=slow VIEWS_DIR=$(ECO_VIEWS_DIR) BUILD_DIR=$(ECO_VIEWS_LAYOUT) $(call layout,flow/views.tcl,$(LOGS)/eco_views_slow.log) \
  && VIEW_CORNER=fast VIEWS_DIR=$(ECO_VIEWS_DIR) BUILD_DIR=$(ECO_VIEWS_LAYOUT) $(call layout,flow/views.tcl,$(LOGS)/eco_views_fast.log) \
  && cp $(ECO)/final.gds $(ECO_VIEWS_DIR)/$(TOP).gds && cp $(ECO)/final.v $(ECO_VIEWS_DIR)/$(TOP).v \
  && cp $(call eco_spef,slow) $(ECO_VIEWS_DIR)/$(TOP)_slow.spef && cp $(call eco_spef,fast) $(ECO_VIEWS_DIR)/$(TOP)_fast.spef \
  && cp $(ECO_CHAINS) $(ECO_VIEWS_DIR)/$(TOP)_scan_chains.txt

eco_views_inputs = $(ECO_DATABASE) $(call eco_spef,slow) $(call eco_spef,fast) $(ECO)/final.gds $(ECO)/final.v \
  $(ECO_CHAINS) flow/views.tcl scripts/abstract_lef.py $(FLOW_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC)

eco_views: eco_gds views
	$(call step,eco_views,$(eco_views_inputs),$(eco_views_of),$(VIEWS:%=$(ECO_VIEWS_DIR)/%))

.PHONY: eco_source eco_synth eco_layout eco_export eco_gds eco_picture eco_views eco

eco: eco_gds eco_views eco_picture

# Project checks
# Each check runs within a time limit, prints its own lines and keeps its
# verdict in $(CHECKS)/NAME.verdict: PASS, FAIL from the check itself, or
# ERROR where it timed out or ended without a verdict.
CHECKS := $(BUILD)/checks
CHECK_TIMEOUT_S ?= 900
CHECK_LEFS := $(GDS_LEFS)
comma := ,

# Liberty files of a corner, cells first
CELL_CORNER_slow := slow_1p08V_125C
CELL_CORNER_fast := fast_1p32V_m40C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_fast := fast_1p32V_m55C
corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELL_CORNER_$(1)).lib \
  $(MACROS:%=$(KIT)/sg13g2_sram/lib/%_$(SRAM_CORNER_$(1)).lib)

# Run one check
# $(1) check, $(2) prefix of the script's lines, $(3) settings, $(4) command,
# $(5) command that must pass first (optional)
define run_check
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/$(1).verdict
	@echo "$(1): running, log $(CHECKS)/$(1).log"
	@status=0; \
	{ $(or $(5),true) && $(3) timeout $(CHECK_TIMEOUT_S) $(4); } > $(CHECKS)/$(1).log 2>&1 || status=$$?; \
	grep -E "^$(2):" $(CHECKS)/$(1).log | tail -n 20 || true; \
	line=$$(grep -E "^$(2): (PASS|FAIL|all checks passed|[0-9]+ checks failed)" $(CHECKS)/$(1).log | tail -n 1); \
	if [ $$status -eq 124 ]; then \
	  verdict="ERROR$(comma) timed out after $(CHECK_TIMEOUT_S) s"; \
	elif [ $$status -eq 0 ] && echo "$$line" | grep -qE "PASS|passed"; then \
	  verdict=PASS; \
	elif [ $$status -ne 0 ] && echo "$$line" | grep -qE "FAIL|failed"; then \
	  verdict=FAIL; \
	else \
	  verdict="ERROR$(comma) exit $$status without a verdict"; \
	  tail -n 10 $(CHECKS)/$(1).log; \
	fi; \
	echo "$(1): $$verdict$${line:+ ($$line)}" | tee $(CHECKS)/$(1).verdict; \
	test "$$verdict" = PASS
endef

# Check commands
# The abstract's comment lines name the layout that it was read from, so
# every other line is compared.
# $(1) base abstract, $(2) later abstract
abstract_compare = sh -c 'if diff -I "^\#" "$$0" "$$1" > /dev/null; then \
  echo "abstract_equal: PASS, $$1 equals $$0 besides its comment lines"; \
  else diff -I "^\#" "$$0" "$$1" | head -n 20; echo "abstract_equal: FAIL, $$1 differs from $$0"; exit 1; fi'
# $(1) layout, $(2) parasitics, $(3) constraints, $(4) corner, $(5) report,
# $(6) spare list (optional, without it every register clock pin is judged),
# $(7) table of the spares that the ECO used (optional)
clock_report_settings = DEF=$(1) SPEF=$(2) SDC=$(3) CORNER=$(4) LIB="$(call corner_libs,$(4))" \
  LEF="$(CHECK_LEFS)" OUT=$(5) SPARES=$(6) USED_SPARES=$(7)
# $(1) layout, $(2) spare list (default: none)
utilization_settings = DEF=$(1) LEF="$(CHECK_LEFS)" SPARES=$(or $(2),$(CASES)/no_spares.tsv)
# $(1) GDS, $(2) DEF
layout_rules_settings = GDS=$(1) DEF=$(2) LEF="$(CHECK_LEFS)" LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map
# $(1) netlist, $(2) chain list, $(3) work folder
scan_shift_settings = NETLIST=$(1) CHAIN_FILE=$(2) WORK_DIR=$(3)
scan_shift_command = bash tools/scan_shift.sh
# The script takes the chain lengths from the netlist when the list is
# missing, so the check fails here first.
# $(1) chain list
chains_listed = { test -f $(1) || { echo "scan_shift: FAIL$(comma) no chain list $(1)"; false; }; }
# $(1) work folder
simulation_settings = WORK_DIR=$(1) TIMEOUT_S=$(CHECK_TIMEOUT_S)

# Clock insertion delay and skew at each corner
# The report reads sign-off's own parasitics where its last run judged this
# final layout, since sign-off extracts the wires a little heavier than the
# flow, and the ECO stage's otherwise.
# The checks judge the released layout, release 2.1's ECO, except those
# defined at placement, which the ECO leaves as it is.
SIGNOFF_OUT ?= build/signoff/$(TOP)_dac_format
signoff_spef = $(SIGNOFF_OUT)/parasitics/$(CELL_CORNER_$(1)).spef
judged_by_signoff = $(and $(wildcard $(call signoff_spef,$(1))),$(shell grep -qs "$$(sha256sum < $(ECO)/final.def \
  | cut -c1-64)" $(SIGNOFF_OUT)/report.json && echo yes))
report_spef = $(if $(call judged_by_signoff,$(1)),$(call signoff_spef,$(1)),$(call eco_spef,$(1)))

clock_report_slow clock_report_fast: clock_report_%: eco_export
	@echo "$@: parasitics $(call report_spef,$*)"
	$(call run_check,$@,clock_report,$(call clock_report_settings,$(ECO)/final.def,$(call report_spef,$*),$(FUNC_SDC),$*,$(CHECKS)/$@.rpt,$(ECO_SPARES),$(USED_SPARES)),$(call layout_check,scripts/clock_report.tcl))

# Worst setup and hold path of each clock pair, for the run record
worst_paths_slow worst_paths_fast: worst_paths_%: eco_export
	@mkdir -p $(CHECKS)
	@echo "$@: parasitics $(call report_spef,$*)"
	@$(call clock_report_settings,$(ECO)/final.def,$(call report_spef,$*),$(FUNC_SDC),$*,$(CHECKS)/$@.rpt) \
	  timeout $(CHECK_TIMEOUT_S) $(call layout_check,scripts/worst_paths.tcl) > $(CHECKS)/$@.log 2>&1 \
	  || { tail -n 20 $(CHECKS)/$@.log; false; }
	@cat $(CHECKS)/$@.rpt

# Utilization at placement, before the clock tree
utilization: place_export
	$(call run_check,$@,utilization,$(call utilization_settings,$(BUILD)/place.def,$(SPARES)),$(call layout_check,scripts/utilization.tcl))

# Distance from the functional cells to the spare clusters
# The 150 um rule holds at placement. On the ECO's layout the distance to the
# remaining spares of each type is reported without a limit.
spare_distance: place_export
	$(call run_check,$@,spare_distance,,$(NICE) $(PYTHON_EXE) scripts/spare_distance.py --def $(BUILD)/place.def \
	  --spares $(SPARES) --limit 150 $(CHECK_LEFS))

spare_distance_eco: eco_export
	$(call run_check,$@,spare_distance,,$(NICE) $(PYTHON_EXE) scripts/spare_distance.py --def $(ECO)/final.def \
	  --spares $(ECO_SPARES) --used $(USED_SPARES) $(CHECK_LEFS))

# Keep-out, pin sides and top metal on the final GDS
layout_rules: eco_gds
	$(call run_check,$@,layout_rules,$(call layout_rules_settings,$(ECO)/final.gds,$(ECO)/final.def),$(NICE) $(PYTHON_EXE) scripts/layout_rules.py)

# Shift through every scan chain of the final netlist
scan_shift: eco_export
	$(call run_check,$@,scan_shift,$(call scan_shift_settings,$(ECO)/final.v,$(ECO_CHAINS),$(CHECKS)/$@),$(scan_shift_command),$(call chains_listed,$(ECO_CHAINS)))

# Unknown outputs after reset and phase of the divided clocks
xcheck_rtl clock_phase_rtl: %_rtl: eco_source
	$(call run_check,$@,$*,$(call simulation_settings,$(CHECKS)/$@) DESIGN_FILE=$(ECO_DESIGN),bash tools/sim_check.sh $* rtl)

xcheck_netlist clock_phase_netlist: %_netlist: eco_export
	$(call run_check,$@,$*,$(call simulation_settings,$(CHECKS)/$@),bash tools/sim_check.sh $* netlist $(ECO)/final.v)

# Analysis chain against the model, every case of the patched copy
analysis: eco_source
	$(call run_check,$@,analysis,$(call simulation_settings,$(CHECKS)/$@) SOURCE_DIR=$(ECO_SOURCE),bash tools/analysis.sh)

# ECO abstract against release 2.0's
abstract_equal: eco_views
	$(call run_check,$@,abstract_equal,,$(abstract_compare) $(VIEWS_DIR)/$(TOP).lef $(ECO_VIEWS_DIR)/$(TOP).lef)

# ECO netlist against the patched RTL
# The used spares leave the spare list, so the used flop is proved as a
# register of the RTL and the rest stay held to the spare rules.
equivalence: eco_export eco_synth
	$(call run_check,$@,$(EQUIVALENCE_PREFIX),,env $(call equivalence,$(ECO)/final.v,$(CHECKS)/$@,1,$(ECO_RTL_FILES),$(ECO_SYNTH_DIR),$(ECO_SPARES),$(USED_SPARES)))

# Floorplan and scan targets on the placed design
flow_check: place
	$(call run_check,$@,check_floorplan,CHECK_DEF=$(BUILD)/place.def SPARES=$(SPARES),$(call layout_check,$(FLOW_CHECK)))

# Power by unit, by clock and behind each clock gate
# The table reads the power and activity of sign-off's last run, so run it
# after the sign-off command on the same final netlist.
# $(1) power table, $(2) activity, $(3) netlist, $(4) sign-off report (optional), $(5) table file,
# $(6) spare list (optional), $(7) table of the spares that the ECO used (optional)
power_table_command = $(NICE) $(PYTHON_EXE) scripts/power_table.py --instances $(1) --activity $(2) \
  --netlist $(3) $(if $(4),--report $(4)) --out $(5) $(if $(6),--spares $(6)) $(if $(7),--used $(7))

power_table: eco_export
	$(call run_check,$@,power_table,,$(call power_table_command,$(SIGNOFF_OUT)/power/instances.tsv,$(SIGNOFF_OUT)/activity/activity.tcl,$(ECO)/final.v,$(SIGNOFF_OUT)/report.json,$(CHECKS)/$@.txt,$(ECO_SPARES),$(USED_SPARES)))

# Hand-off views read back as the chip top reads them
# The insertion delay is compared with the clock reports of the same layout,
# so run clock_report_slow and clock_report_fast first.
# $(1) views folder, $(2) work folder
views_check_settings = VIEWS_DIR=$(1) WORK_DIR=$(2) TOP=$(TOP) CHECKS_DIR=$(CHECKS) \
  LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map CELL_LEF="$(CHECK_LEFS)" LIB_slow="$(call corner_libs,slow)" \
  LIB_fast="$(call corner_libs,fast)"
views_check_command = $(NICE) $(PYTHON_EXE) scripts/views_check.py

views_check: eco_views
	$(call run_check,$@,views_check,$(call views_check_settings,$(ECO_VIEWS_DIR),$(CHECKS)/$@),$(views_check_command))

# Documents as HTML, every warning counted as an error
DOC_FILES := $(wildcard doc/*.rst)
DOCS_DIR := $(BUILD)/docs
build_docs = bash scripts/build_docs.sh

docs:
	$(call run_check,$@,docs,OUT_DIR=$(DOCS_DIR),$(build_docs) $(DOC_FILES))

# Bad inputs
# Each check must fail on its case under tests/cases with its own verdict,
# not by an error.
CASES := tests/cases
bad_clock_report:
	$(call run_check,$@,clock_report,$(call clock_report_settings,$(CASES)/bad_clock_tree.def,$(CASES)/bad_clock_tree.spef,$(CASES)/bad_clock_tree.sdc,slow,$(CHECKS)/$@.rpt),$(call layout_check,scripts/clock_report.tcl))

bad_utilization:
	$(call run_check,$@,utilization,$(call utilization_settings,$(CASES)/bad_utilization.def),$(call layout_check,scripts/utilization.tcl))

bad_layout_rules:
	$(call run_check,$@,layout_rules,$(call layout_rules_settings,$(CASES)/bad_layout.gds.txt,$(CASES)/bad_layout.def),$(NICE) $(PYTHON_EXE) scripts/layout_rules.py)

bad_scan_shift:
	$(call run_check,$@,scan_shift,$(call scan_shift_settings,$(CASES)/bad_scan_netlist.v,$(CASES)/bad_scan_chains.txt,$(CHECKS)/$@),$(scan_shift_command),$(call chains_listed,$(CASES)/bad_scan_chains.txt))

bad_scan_chains_missing:
	$(call run_check,$@,scan_shift,$(call scan_shift_settings,$(CASES)/bad_scan_netlist.v,$(CHECKS)/no_scan_chains.txt,$(CHECKS)/$@),$(scan_shift_command),$(call chains_listed,$(CHECKS)/no_scan_chains.txt))

bad_xcheck:
	$(call run_check,$@,xcheck,$(call simulation_settings,$(CHECKS)/$@),bash tools/sim_check.sh xcheck netlist $(CASES)/bad_xcheck_netlist.v)

bad_clock_phase:
	$(call run_check,$@,clock_phase,$(call simulation_settings,$(CHECKS)/$@),bash tools/sim_check.sh clock_phase netlist $(CASES)/bad_clock_phase_netlist.v)

bad_flow_check:
	$(call run_check,$@,check_floorplan,CHECK_DEF=$(CASES)/floorplan_bad_keepout.def SPARES=$(CASES)/no_spares.tsv,$(call layout_check,$(FLOW_CHECK)))

# Floorplan check on the placed design with a spare flop on clk_smp
bad_spare = $(CHECKS)/$(1)/place.def
clock_spare = mkdir -p $(CHECKS)/$(1) && flop=$$(awk -F'\t' '$$3 == "flop" {print $$1; exit}' $(SPARES)) \
  && test -n "$$flop" && sed -E -e "s/\( $$flop CLK \)//" -e "s/\( PIN clk_smp \)/& ( $$flop CLK )/" \
  $(BUILD)/place.def > $(call bad_spare,$(1)) && grep -q "PIN clk_smp ) ( $$flop CLK )" $(call bad_spare,$(1))
bad_flow_check_spare: place_export
	$(call run_check,$@,check_floorplan,CHECK_DEF=$(call bad_spare,$@) SPARES=$(SPARES),$(call layout_check,$(FLOW_CHECK)),$(call clock_spare,$@))

# Floorplan check on the placed design without its first listed cluster
drop_cluster = mkdir -p $(CHECKS)/$(1) && cluster=$$(awk -F'\t' 'NR == 2 {printf "spare_c%02d_", $$4}' $(SPARES)) \
  && test -n "$$cluster" && awk -v cluster="$$cluster" 'index($$0, "- " cluster) {skip = 1} !skip {print} \
  skip && /;[[:space:]]*$$/ {skip = 0}' $(BUILD)/place.def | sed -E "s/\( $$cluster[^ ]+ [A-Z0-9_]+ \)//g" \
  > $(call bad_spare,$(1)) && ! grep -q "$$cluster" $(call bad_spare,$(1))
bad_flow_check_cluster: place_export
	$(call run_check,$@,check_floorplan,CHECK_DEF=$(call bad_spare,$@) SPARES=$(SPARES),$(call layout_check,$(FLOW_CHECK)),$(call drop_cluster,$@))

# Distance on the placed design without its first listed cluster, in the
# layout and in the list
drop_listed_cluster = $(call drop_cluster,$(1)) && awk -F'\t' 'NR == 1 { print; next } NR == 2 { dropped = $$4 } \
  $$4 != dropped { print }' $(SPARES) > $(CHECKS)/$(1)/spares.tsv
bad_spare_distance: place_export
	$(call run_check,$@,spare_distance,,$(NICE) $(PYTHON_EXE) scripts/spare_distance.py --def $(call bad_spare,$@) \
	  --spares $(CHECKS)/$@/spares.tsv --limit 150 $(CHECK_LEFS),$(call drop_listed_cluster,$@))

bad_analysis:
	$(call run_check,$@,analysis,$(call simulation_settings,$(CHECKS)/$@),bash tools/analysis.sh $(CASES)/bad_analysis_lock.txt)

# Link the built views into a case folder, to damage one of them
# The cases are made from the views at each run, so that they follow the layout.
# $(1) case
bad_views = $(CHECKS)/$(1)/views
link_views = ls $(VIEWS:%=$(ECO_VIEWS_DIR)/%) > /dev/null && rm -rf $(call bad_views,$(1)) \
  && mkdir -p $(call bad_views,$(1)) && ln -s $(abspath $(VIEWS:%=$(ECO_VIEWS_DIR)/%)) $(call bad_views,$(1))/

# Move one pin of the abstract 10 um along its edge
move_pin = $(call link_views,$(1)) && rm $(call bad_views,$(1))/$(TOP).lef \
  && awk '/^ *PIN adc_turn$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 10; $$5 += 10; pin = 0 } { print }' \
  $(ECO_VIEWS_DIR)/$(TOP).lef > $(call bad_views,$(1))/$(TOP).lef

bad_views_pin:
	$(call run_check,$@,views_check,$(call views_check_settings,$(call bad_views,$@),$(CHECKS)/$@),$(views_check_command),$(call move_pin,$@))

# Open a 10 um gap across the first wide Metal3 obstruction of the abstract
metal3_gap = $(call link_views,$(1)) && rm $(call bad_views,$(1))/$(TOP).lef \
  && awk '$$1 == "OBS" { obs = 1 } obs && $$1 == "LAYER" { layer = $$2 } \
  obs && layer == "Metal3" && $$1 == "RECT" && !done && $$4 - $$2 > 100 { middle = ($$2 + $$4) / 2; \
  print "     RECT", $$2, $$3, middle - 5, $$5, ";"; print "     RECT", middle + 5, $$3, $$4, $$5, ";"; done = 1; next } \
  { print } END { exit !done }' $(ECO_VIEWS_DIR)/$(TOP).lef > $(call bad_views,$(1))/$(TOP).lef

bad_views_metal3_gap:
	$(call run_check,$@,views_check,$(call views_check_settings,$(call bad_views,$@),$(CHECKS)/$@),$(views_check_command),$(call metal3_gap,$@))

# Obstruct Metal2 over 20 x 20 um inside the keep-out
keepout_obstruction = $(call link_views,$(1)) && rm $(call bad_views,$(1))/$(TOP).lef \
  && awk '{ print } $$1 == "OBS" { obs = 1 } obs && $$1 == "LAYER" && $$2 == "Metal2" && !done \
  { print "     RECT  100 100 120 120 ;"; done = 1 } END { exit !done }' \
  $(ECO_VIEWS_DIR)/$(TOP).lef > $(call bad_views,$(1))/$(TOP).lef

bad_views_keepout:
	$(call run_check,$@,views_check,$(call views_check_settings,$(call bad_views,$@),$(CHECKS)/$@),$(views_check_command),$(call keepout_obstruction,$@))

# Power table cut short by its last rows
bad_power_table:
	$(call run_check,$@,power_table,,$(call power_table_command,$(CASES)/bad_power_instances.tsv,$(CASES)/bad_power_activity.tcl,$(CASES)/bad_power_netlist.v,,$(CHECKS)/$@.txt))

# Spare flop on the clk_smp leaf, in the small clock tree and in the power case
bad_clock_report_spare:
	$(call run_check,$@,clock_report,$(call clock_report_settings,$(CASES)/bad_spare_clock.def,$(CASES)/bad_spare_clock.spef,$(CASES)/bad_clock_tree.sdc,fast,$(CHECKS)/$@.rpt,$(CASES)/bad_spare_clock.tsv),$(call layout_check,scripts/clock_report.tcl))

bad_power_table_spare:
	$(call run_check,$@,power_table,,$(call power_table_command,$(CASES)/bad_power_spare_instances.tsv,$(CASES)/bad_power_activity.tcl,$(CASES)/bad_power_spare_netlist.v,,$(CHECKS)/$@.txt,$(CASES)/bad_power_spare.tsv))

# Final netlist with its first listed spare flop on clk_smp
# $(1) case
clocked_spare_netlist = $(CHECKS)/$(1).v
clock_spare_flop = mkdir -p $(CHECKS) && flop=$$(awk -F'\t' '$$3 == "flop" { print $$1; exit }' $(SPARES)) \
  && test -n "$$flop" && awk -v flop="$$flop" '$$2 == flop { inside = 1 } \
  inside && sub(/\.CLK\([^)]*\)/, ".CLK(clk_smp)") { changed++ } inside && /;/ { inside = 0 } { print } \
  END { exit changed != 1 }' $(BUILD)/final.v > $(call clocked_spare_netlist,$(1))

bad_equivalence_spare: final_export synth
	$(call run_check,$@,$(EQUIVALENCE_PREFIX),,env $(call equivalence,$(call clocked_spare_netlist,$@),$(CHECKS)/$@,1),$(call clock_spare_flop,$@))

# Compare release 2.0's abstract with one whose pin was moved
bad_abstract_equal:
	$(call run_check,$@,abstract_equal,,$(abstract_compare) $(VIEWS_DIR)/$(TOP).lef $(call bad_views,bad_views_pin)/$(TOP).lef,$(call move_pin,bad_views_pin))

# Used spare also on the spare list, and used flop missing from the table
# The spare clock case with its flop as used passes at the fast corner, so
# each case has one fault.
bad_clock_report_used_listed:
	$(call run_check,$@,clock_report,$(call clock_report_settings,$(CASES)/bad_spare_clock.def,$(CASES)/bad_spare_clock.spef,$(CASES)/bad_clock_tree.sdc,fast,$(CHECKS)/$@.rpt,$(CASES)/bad_spare_clock.tsv,$(CASES)/bad_spare_clock_used.tsv),$(call layout_check,scripts/clock_report.tcl))

bad_clock_report_used_missing:
	$(call run_check,$@,clock_report,$(call clock_report_settings,$(CASES)/bad_spare_clock.def,$(CASES)/bad_spare_clock.spef,$(CASES)/bad_clock_tree.sdc,fast,$(CHECKS)/$@.rpt,$(CASES)/bad_spare_clock_remaining.tsv,$(CASES)/no_used_spares.tsv),$(call layout_check,scripts/clock_report.tcl))

bad_power_table_used_listed:
	$(call run_check,$@,power_table,,$(call power_table_command,$(CASES)/bad_power_spare_instances.tsv,$(CASES)/bad_power_activity.tcl,$(CASES)/bad_power_spare_netlist.v,,$(CHECKS)/$@.txt,$(CASES)/bad_power_spare.tsv,$(CASES)/bad_power_spare_used.tsv))

bad_power_table_used_missing:
	$(call run_check,$@,power_table,,$(call power_table_command,$(CASES)/bad_power_spare_instances.tsv,$(CASES)/bad_power_activity.tcl,$(CASES)/bad_power_spare_netlist.v,,$(CHECKS)/$@.txt,$(CASES)/bad_power_spare_remaining.tsv,$(CASES)/no_used_spares.tsv))

bad_spare_distance_used_listed:
	$(call run_check,$@,spare_distance,,$(NICE) $(PYTHON_EXE) scripts/spare_distance.py --def $(CASES)/bad_spare_clock.def \
	  --spares $(CASES)/bad_spare_clock.tsv --used $(CASES)/bad_spare_clock_used.tsv $(CHECK_LEFS))

bad_spare_distance_used_missing:
	$(call run_check,$@,spare_distance,,$(NICE) $(PYTHON_EXE) scripts/spare_distance.py --def $(CASES)/bad_spare_clock.def \
	  --spares $(CASES)/bad_spare_clock_remaining.tsv --used $(CASES)/no_used_spares.tsv $(CHECK_LEFS))

# ECO netlist with its used flop back on the spare list, or left out of the table
# The cases are made from the ECO's lists at each run, so that they follow the layout.
# $(1) case
used_flop = awk -F'\t' 'NR > 1 && $$2 ~ /^sg13g2_s?df/ { print $$1; exit }' $(USED_SPARES)
relisted_spares = $(CHECKS)/$(1)_spares.tsv
relist_used_flop = mkdir -p $(CHECKS) && flop=$$($(used_flop)) && test -n "$$flop" \
  && { cat $(ECO_SPARES); awk -F'\t' -v flop="$$flop" '$$1 == flop' $(SPARES); } > $(call relisted_spares,$(1)) \
  && test $$(wc -l < $(call relisted_spares,$(1))) -eq $$(( $$(wc -l < $(ECO_SPARES)) + 1 ))
unlisted_used = $(CHECKS)/$(1)_used.tsv
drop_used_flop = mkdir -p $(CHECKS) && flop=$$($(used_flop)) && test -n "$$flop" \
  && awk -F'\t' -v flop="$$flop" '$$1 != flop' $(USED_SPARES) > $(call unlisted_used,$(1)) \
  && test $$(wc -l < $(call unlisted_used,$(1))) -eq $$(( $$(wc -l < $(USED_SPARES)) - 1 ))

bad_equivalence_used_listed: eco_export eco_synth
	$(call run_check,$@,$(EQUIVALENCE_PREFIX),,env $(call equivalence,$(ECO)/final.v,$(CHECKS)/$@,1,$(ECO_RTL_FILES),$(ECO_SYNTH_DIR),$(call relisted_spares,$@),$(USED_SPARES)),$(call relist_used_flop,$@))

bad_equivalence_used_missing: eco_export eco_synth
	$(call run_check,$@,$(EQUIVALENCE_PREFIX),,env $(call equivalence,$(ECO)/final.v,$(CHECKS)/$@,1,$(ECO_RTL_FILES),$(ECO_SYNTH_DIR),$(ECO_SPARES),$(call unlisted_used,$@)),$(call drop_used_flop,$@))

# Hand off the fast model as the slow one
bad_views_corner:
	$(call run_check,$@,views_check,$(call views_check_settings,$(call bad_views,$@),$(CHECKS)/$@),$(views_check_command),$(call link_views,$@) && ln -sf $(abspath $(ECO_VIEWS_DIR))/$(TOP)_fast.lib $(call bad_views,$@)/$(TOP)_slow.lib)

# Copy the documents and add a reference to a missing section to one of them
# The case is made from doc/ at each run, so that it follows the documents.
BAD_DOCS := $(CHECKS)/bad_docs/doc
copy_bad_docs = rm -rf $(BAD_DOCS) && mkdir -p $(BAD_DOCS) && cp $(DOC_FILES) $(BAD_DOCS)/ \
  && printf '\nThe `Missing section`_ gives the rule.\n' >> $(BAD_DOCS)/clocking.rst

bad_docs:
	$(call run_check,$@,docs,OUT_DIR=$(CHECKS)/$@/html,$(build_docs) $(BAD_DOCS)/*.rst,$(copy_bad_docs))

# Bad inputs of the ECO stage's own checks
# The comparison with the base fails on a net list that lacks a routed net,
# on a layout whose Metal5 differs, and on a used-spare table whose place of
# a spare differs; the stage fails on a forced scan enable net of the wrong
# polarity.
eco_compare = $(NICE) $(PYTHON_EXE) scripts/eco_dac_splice.py compare --base $(BUILD)/final.def
bad_eco_case = $(CHECKS)/$(1)

bad_eco_outside: eco_export
	$(call run_check,$@,compare,,$(eco_compare) --final $(ECO)/final.def --nets $(call bad_eco_case,$@)/nets.txt \
	  --rerouted $(call bad_eco_case,$@)/rerouted.txt --used $(USED_SPARES),mkdir -p $(call bad_eco_case,$@) \
	  && grep -v -x dac_twos $(ECO_NETS) > $(call bad_eco_case,$@)/nets.txt)

bad_eco_metal5: eco_export
	$(call run_check,$@,compare,,$(eco_compare) --final $(call bad_eco_case,$@)/final.def --nets $(ECO_NETS) \
	  --rerouted $(call bad_eco_case,$@)/rerouted.txt --used $(USED_SPARES),mkdir -p $(call bad_eco_case,$@) \
	  && awk '$$1 == "NETS" { nets = 1 } nets && !done && $$1 == "NEW" && $$2 == "Metal5" && $$4 != "*" \
	  { $$4 += 420; done = 1 } { print } END { exit !done }' \
	  $(ECO)/final.def > $(call bad_eco_case,$@)/final.def)

bad_eco_used: eco_export
	$(call run_check,$@,compare,,$(eco_compare) --final $(ECO)/final.def --nets $(ECO_NETS) \
	  --rerouted $(call bad_eco_case,$@)/rerouted.txt --used $(call bad_eco_case,$@)/used_spares.tsv,mkdir -p \
	  $(call bad_eco_case,$@) && awk -F'\t' -v OFS='\t' 'NR == 2 { $$4 += 0.48; done = 1 } { print } END { exit !done }' \
	  $(USED_SPARES) > $(call bad_eco_case,$@)/used_spares.tsv)

bad_eco_scan_polarity: final_export
	$(call run_check,$@,eco_dac_format,,env BASE_DIR=$(BUILD) BUILD_DIR=$(call bad_eco_case,$@) SPARES=$(SPARES) \
	  BASE_CHAINS=$(BUILD)/scan_chains.txt PYTHON_EXE=$(PYTHON_EXE) ECO_SCAN_NET=scan_en_0_219 \
	  $(call layout_check,flow/eco_dac_format.tcl))

# Masks that differ between the GDS of release 2.0 and the ECO's
# Only Metal1 to Metal4 and Via1 to Via3 may differ.
MASK_LAYERS := 8 19 10 29 30 49 50
gds_layers_command = $(NICE) $(PYTHON_EXE) scripts/gds_layers.py --top $(TOP) --map $(PLATFORM_DIR)/sg13g2.map \
  --allowed $(MASK_LAYERS)

mask_compare: gds eco_gds
	$(call run_check,$@,gds_layers,,$(gds_layers_command) --base $(BUILD)/final.gds --changed $(ECO)/final.gds \
	  --out $(CHECKS)/$@.tsv)

# The ECO's GDS with one Metal5 box added
metal5_box = mkdir -p $(CHECKS)/$(1) && $(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); \
  layout.read(sys.argv[1]); layout.cell(sys.argv[2]).shapes(layout.layer(67, 0)).insert(db.Box(0, 0, 2000, 2000)); \
  layout.write(sys.argv[3])' $(ECO)/final.gds $(TOP) $(CHECKS)/$(1)/final.gds

bad_mask_compare: gds eco_gds
	$(call run_check,$@,gds_layers,,$(gds_layers_command) --base $(BUILD)/final.gds --changed $(CHECKS)/$@/final.gds \
	  --out $(CHECKS)/$@.tsv,$(call metal5_box,$@))

PROJECT_CHECKS := clock_report_slow clock_report_fast views_check abstract_equal utilization layout_rules scan_shift \
  xcheck_rtl xcheck_netlist clock_phase_rtl clock_phase_netlist flow_check analysis docs power_table equivalence \
  spare_distance spare_distance_eco mask_compare
BAD_CASES := bad_clock_report bad_utilization bad_layout_rules bad_scan_shift bad_scan_chains_missing bad_xcheck \
  bad_clock_phase bad_flow_check bad_flow_check_spare bad_flow_check_cluster bad_analysis bad_docs bad_views_pin \
  bad_views_corner bad_views_metal3_gap bad_views_keepout bad_abstract_equal bad_power_table bad_clock_report_spare \
  bad_power_table_spare bad_equivalence_spare bad_spare_distance bad_clock_report_used_listed \
  bad_clock_report_used_missing bad_power_table_used_listed bad_power_table_used_missing \
  bad_spare_distance_used_listed bad_spare_distance_used_missing bad_equivalence_used_listed \
  bad_equivalence_used_missing bad_eco_outside bad_eco_metal5 bad_eco_used bad_eco_scan_polarity bad_mask_compare
.PHONY: $(PROJECT_CHECKS) $(BAD_CASES) check_fail docs views_check equivalence abstract_equal

# Show every check failing on its bad input
check_fail:
	@missed=""; \
	for case in $(BAD_CASES); do \
	  echo "check_fail: running $$case"; \
	  $(MAKE) --no-print-directory $$case > /dev/null 2>&1; \
	  if grep -q "^$$case: FAIL" $(CHECKS)/$$case.verdict 2> /dev/null; then \
	    echo "check_fail: $$case failed as it must ($$(cat $(CHECKS)/$$case.verdict))"; \
	  else \
	    echo "check_fail: MISS $$case did not fail by its own verdict ($$(cat $(CHECKS)/$$case.verdict 2> /dev/null || echo no verdict))"; \
	    missed="$$missed $$case"; \
	  fi; \
	done; \
	echo "check_fail: $$(( $(words $(BAD_CASES)) - $$(echo $$missed | wc -w) )) passed, $$(echo $$missed | wc -w) failed"; \
	test -z "$$missed"

# Sign-off
# Synthesis, layout, GDS and views are rebuilt where their inputs changed.
# The project's own checks run after the sign-off command, every one of them
# even when an earlier one fails, and a summary closes the run.
# SIGNOFF_FLAGS passes options such as --record or -j to the sign-off command
SIGNOFF_FLAGS ?=

signoff: eco eco_synth place_export
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/signoff.verdict $(PROJECT_CHECKS:%=$(CHECKS)/%.verdict)
	@set -o pipefail; failed=0; status=0; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) 2>&1 | tee $(CHECKS)/signoff.log || status=$$?; \
	line=$$(grep -E "^SIGNOFF " $(CHECKS)/signoff.log | tail -n 1); \
	echo "signoff: $${line:-ERROR$(comma) no verdict}$$( [ $$status -eq 0 ] || echo "$(comma) exit $$status")" \
	  > $(CHECKS)/signoff.verdict; \
	test $$status -eq 0 || failed=1; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	for report in worst_paths_slow worst_paths_fast; do \
	  $(MAKE) --no-print-directory $$report > /dev/null || { echo "$$report: ERROR$(comma) no report"; failed=1; }; \
	done; \
	echo "signoff: summary"; \
	cat $(CHECKS)/signoff.verdict; \
	for check in $(PROJECT_CHECKS); do \
	  cat $(CHECKS)/$$check.verdict 2> /dev/null || echo "$$check: ERROR$(comma) did not run"; \
	done; \
	exit $$failed

# Continuous integration
# CI_FLAGS passes options such as -j to the sign-off command
CI_OUT := $(BUILD)/ci
CI_FLAGS ?=

# The function group judges the released design, the ECO's patched copy, and
# compares the frozen sources with the lock.
ci_function: eco_source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function $(CI_FLAGS)

ci_function_base:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_base $(CI_FLAGS)

ci_flow: place

ci_equivalence: ci_flow
	@$(call equivalence,$(BUILD)/place.v,$(CI_OUT)/equivalence,1)

ci_early: ci_flow
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def --out $(CI_OUT)/early $(CI_FLAGS)

ci_layout: ci_flow
	signoff run $(SIGNOFF_CONFIG) -D layout=place --only placement,macros,grid --out $(CI_OUT)/layout $(CI_FLAGS)

ci_flow_check: flow_check

# The base's function group keeps release 2.0's bench on its own sources. On
# a fresh clone at the default thread count the six other parts took 7 min
# 11 s and this one 5 min 28 s, inside the 20-minute aim.
CI_PARTS := ci_function ci_function_base ci_flow ci_equivalence ci_early ci_layout ci_flow_check

ci:
	@passed=0; failed=""; \
	for part in $(CI_PARTS); do \
	  echo "ci: $$part"; \
	  if $(MAKE) --no-print-directory $$part; then passed=$$((passed + 1)); else failed="$$failed $$part"; fi; \
	done; \
	echo "ci: failed:$${failed:- none}"; \
	echo "ci: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	test -z "$$failed"

versions:
	@$(tool_versions)

clean:
	rm -rf $(BUILD)
