# Aligner build

TOP := pkda
BUILD := build/$(TOP)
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
LAYOUT := floorplan:1_floorplan scan_swap:2_scan_swap pdn:3_pdn place:4_place \
  scan_stitch:5_scan_stitch cts:6_cts route:7_route finish:8_finish
LAYOUT_STEPS := $(foreach pair,$(LAYOUT),$(firstword $(subst :, ,$(pair))))
database_of = $(BUILD)/$(lastword $(subst :, ,$(filter $(1):%,$(LAYOUT)))).odb
FLOW_CHECK := flow/check_floorplan.tcl
FLOW_SCRIPTS := $(LAYOUT_STEPS:%=flow/%.tcl) flow/views.tcl $(FLOW_CHECK) flow/merge_gds.py
FLOW_SETTINGS = $(filter-out $(FLOW_SCRIPTS),$(wildcard flow/*.tcl flow/*.mk))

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

.PHONY: all synth place route gds views signoff ci clean versions $(LAYOUT_STEPS:%=step_%) place_export \
  final_export flow_check ci_function ci_flow ci_equivalence ci_early ci_layout ci_flow_check

all: gds

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

synth:
	@mkdir -p $(SYNTH_DIR)
	$(call step,synth,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(call synthesize,$(SYNTH_DIR)),$(SYNTH_NETLIST))
	@$(call synthesis_summary,$(SYNTH_DIR))

# Layout steps
define layout_step
step_$(1): $(2)
	@test -f flow/$(1).tcl || { echo "$(1): flow/$(1).tcl is missing"; false; }
	$$(call step,$(1),$(3) flow/$(1).tcl $$(FLOW_SETTINGS) $(FUNC_SDC) tools/tools.mk,$$(call layout,flow/$(1).tcl,$(LOGS)/$(1).log),$(call database_of,$(1)))
endef

$(eval $(call layout_step,floorplan,synth,$(SYNTH_NETLIST)))
$(eval $(call layout_step,scan_swap,step_floorplan,$(call database_of,floorplan)))
$(eval $(call layout_step,pdn,step_scan_swap,$(call database_of,scan_swap)))
$(eval $(call layout_step,place,step_pdn,$(call database_of,pdn)))
$(eval $(call layout_step,scan_stitch,step_place,$(call database_of,place)))
$(eval $(call layout_step,cts,step_scan_stitch,$(call database_of,scan_stitch)))
$(eval $(call layout_step,route,step_cts,$(call database_of,cts)))
$(eval $(call layout_step,finish,step_route,$(call database_of,route)))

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

# Hand-off views
# flow/views.tcl writes the abstract and one corner's timing model from the
# final database, in a session of its own for each corner. The parasitics are
# those that the finishing step extracted.
VIEWS_DIR := $(BUILD)/views
VIEWS := $(TOP).gds $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib $(TOP).v $(TOP)_slow.spef $(TOP)_fast.spef \
  $(TOP)_func.sdc $(TOP)_shift.sdc
views_of = mkdir -p $(VIEWS_DIR) \
  && VIEW_CORNER=slow VIEWS_DIR=$(VIEWS_DIR) $(call layout,flow/views.tcl,$(LOGS)/views_slow.log) \
  && VIEW_CORNER=fast VIEWS_DIR=$(VIEWS_DIR) $(call layout,flow/views.tcl,$(LOGS)/views_fast.log) \
  && cp $(BUILD)/final.gds $(VIEWS_DIR)/$(TOP).gds && cp $(BUILD)/final.v $(VIEWS_DIR)/$(TOP).v \
  && cp $(BUILD)/8_finish_slow.spef $(VIEWS_DIR)/$(TOP)_slow.spef && cp $(BUILD)/8_finish_fast.spef $(VIEWS_DIR)/$(TOP)_fast.spef \
  && cp $(FUNC_SDC) $(VIEWS_DIR)/$(TOP)_func.sdc && cp $(SHIFT_SDC) $(VIEWS_DIR)/$(TOP)_shift.sdc

views: gds
	@test -f flow/views.tcl || { echo "views: flow/views.tcl is missing"; false; }
	$(call step,views,$(call database_of,finish) $(BUILD)/final.gds $(BUILD)/final.v flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC),$(views_of),$(VIEWS:%=$(VIEWS_DIR)/%))

# Sign-off
# The project's own checks run after the sign-off command, and every one of
# them runs even when an earlier one fails.
PROJECT_CHECKS := flow_check

flow_check: place
	@test -f $(FLOW_CHECK) || { echo "flow_check: $(FLOW_CHECK) is missing"; false; }
	@status=0; \
	$(call layout,$(FLOW_CHECK),$(LOGS)/flow_check.log) || status=$$?; \
	grep -h "^$(basename $(notdir $(FLOW_CHECK))):" $(LOGS)/flow_check.log || true; \
	exit $$status

signoff: synth gds
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) || failed=1; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	exit $$failed

# Continuous integration
CI_OUT := $(BUILD)/ci

ci_function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(CI_OUT)/function

ci_flow: place

ci_equivalence: ci_flow
	@$(call equivalence,$(BUILD)/place.v,$(CI_OUT)/equivalence,1)

ci_early: ci_flow
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def --out $(CI_OUT)/early

ci_layout: ci_flow
	signoff run $(SIGNOFF_CONFIG) -D layout=place --only placement,macros,grid --out $(CI_OUT)/layout

ci_flow_check: flow_check

CI_PARTS := ci_function ci_flow ci_equivalence ci_early ci_layout ci_flow_check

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
