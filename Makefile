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

# Sample clock period of the build's grade, in ns
# Synthesis and every layout step build for the 144 MHz grade, 6.944 ns, and
# the repairs time the 115.2 MHz grade beside it. SMP_PERIOD=8.68, in a build
# folder of its own (BUILD=...), builds a layout for 115.2 MHz alone. The
# functional constraints keep 8.68 ns where no period is given.
SMP_PERIOD ?= 6.944
grade_env := $(if $(SMP_PERIOD),SMP_PERIOD=$(SMP_PERIOD))

SIGNOFF_CONFIG := signoff/$(TOP).toml
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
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

.PHONY: all synth place route gds views picture signoff ci clean versions $(LAYOUT_STEPS:%=step_%) place_export \
  final_export flow_check ci_function ci_flow ci_equivalence ci_early ci_layout ci_flow_check

all: gds views

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

synth:
	@mkdir -p $(SYNTH_DIR)
	$(call step,synth,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(grade_env) $(call synthesize,$(SYNTH_DIR)),$(SYNTH_NETLIST))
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
	$$(call step,$(1),$(3) flow/$(1).tcl $$(FLOW_SETTINGS) $(FUNC_SDC) tools/tools.mk,$(grade_env) $$(call layout,flow/$(1).tcl,$(LOGS)/$(1).log),$(call database_of,$(1)) $(4))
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
# Modes of the hand-off constraints: func, the build's grade where it is
# faster, and shift
GRADE_MODE := $(if $(filter-out 8.68,$(SMP_PERIOD)),func_$(shell python3 -c 'print(round(1000 / $(SMP_PERIOD)))'))
VIEW_MODES := func $(GRADE_MODE) shift
VIEWS := $(TOP).gds $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib $(TOP).v $(TOP)_slow.spef $(TOP)_fast.spef \
  $(VIEW_MODES:%=$(TOP)_%.sdc) $(TOP)_scan_chains.txt
finish_spef = $(BUILD)/8_finish_$(1).spef
views_of = mkdir -p $(VIEWS_DIR) \
  && $(grade_env) VIEW_CORNER=slow VIEWS_DIR=$(VIEWS_DIR) $(call layout,flow/views.tcl,$(LOGS)/views_slow.log) \
  && $(grade_env) VIEW_CORNER=fast VIEWS_DIR=$(VIEWS_DIR) $(call layout,flow/views.tcl,$(LOGS)/views_fast.log) \
  && cp $(BUILD)/final.gds $(VIEWS_DIR)/$(TOP).gds && cp $(BUILD)/final.v $(VIEWS_DIR)/$(TOP).v \
  && cp $(call finish_spef,slow) $(VIEWS_DIR)/$(TOP)_slow.spef && cp $(call finish_spef,fast) $(VIEWS_DIR)/$(TOP)_fast.spef \
  && cp $(BUILD)/scan_chains.txt $(VIEWS_DIR)/$(TOP)_scan_chains.txt

views_inputs = $(call database_of,finish) $(call finish_spef,slow) $(call finish_spef,fast) $(BUILD)/final.gds \
  $(BUILD)/final.v $(BUILD)/scan_chains.txt flow/views.tcl scripts/abstract_lef.py $(FLOW_SETTINGS) $(FUNC_SDC) \
  $(SHIFT_SDC)

views: gds
	@test -f flow/views.tcl || { echo "views: flow/views.tcl is missing"; false; }
	$(call step,views,$(views_inputs),$(views_of),$(VIEWS:%=$(VIEWS_DIR)/%))

# Project checks
# Each check runs within a time limit, prints its own lines and keeps its
# verdict in $(CHECKS)/NAME.verdict: PASS, FAIL from the check itself, or
# ERROR where it timed out or ended without a verdict.
CHECKS := $(BUILD)/checks
CHECK_TIMEOUT_S ?= 900
CHECK_LEFS := $(GDS_LEFS)
SCAN_CHAINS := $(BUILD)/scan_chains.txt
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
# $(1) layout, $(2) parasitics, $(3) constraints, $(4) corner, $(5) report,
# $(6) spare list (optional, without it every register clock pin is judged)
clock_report_settings = DEF=$(1) SPEF=$(2) SDC=$(3) CORNER=$(4) LIB="$(call corner_libs,$(4))" \
  LEF="$(CHECK_LEFS)" OUT=$(5) SPARES=$(6)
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
# flow, and the finishing step's otherwise.
SIGNOFF_OUT ?= build/signoff/$(TOP)
signoff_spef = $(SIGNOFF_OUT)/parasitics/$(CELL_CORNER_$(1)).spef
judged_by_signoff = $(and $(wildcard $(call signoff_spef,$(1))),$(shell grep -qs "$$(sha256sum < $(BUILD)/final.def \
  | cut -c1-64)" $(SIGNOFF_OUT)/report.json && echo yes))
report_spef = $(if $(call judged_by_signoff,$(1)),$(call signoff_spef,$(1)),$(call finish_spef,$(1)))

clock_report_slow clock_report_fast: clock_report_%: final_export
	@echo "$@: parasitics $(call report_spef,$*)"
	$(call run_check,$@,clock_report,$(call clock_report_settings,$(BUILD)/final.def,$(call report_spef,$*),$(FUNC_SDC),$*,$(CHECKS)/$@.rpt,$(SPARES)),$(call layout_check,scripts/clock_report.tcl))

# Clock insertion delay and skew in func_144
# The same report with the functional constraints at 6.944 ns, since the
# crossing paths that it takes for skew are the worst ones of each pair.
clock_report_slow_144 clock_report_fast_144: clock_report_%_144: final_export
	@echo "$@: parasitics $(call report_spef,$*)"
	$(call run_check,$@,clock_report,SMP_PERIOD=$(PERIOD_144) $(call clock_report_settings,$(BUILD)/final.def,$(call report_spef,$*),$(FUNC_SDC),$*,$(CHECKS)/$@.rpt,$(SPARES)),$(call layout_check,scripts/clock_report.tcl))

# Worst setup and hold path of each clock pair, for the run record
worst_paths_slow worst_paths_fast: worst_paths_%: final_export
	@mkdir -p $(CHECKS)
	@echo "$@: parasitics $(call report_spef,$*)"
	@$(call clock_report_settings,$(BUILD)/final.def,$(call report_spef,$*),$(FUNC_SDC),$*,$(CHECKS)/$@.rpt) \
	  timeout $(CHECK_TIMEOUT_S) $(call layout_check,scripts/worst_paths.tcl) > $(CHECKS)/$@.log 2>&1 \
	  || { tail -n 20 $(CHECKS)/$@.log; false; }
	@cat $(CHECKS)/$@.rpt

# Timing classes at a clock grade, for the grade's trial record
# Every endpoint's worst path at one corner, sorted by check, clocks, start and
# end, with the worst path of each class and its stages. SMP_PERIOD sets the
# grade. The layout is taken as built, so that a grade other than the build's
# own never starts a rebuild.
grade_paths_slow grade_paths_fast: grade_paths_%:
	@mkdir -p $(CHECKS)
	@test -f $(BUILD)/final.def || { echo "$@: no layout $(BUILD)/final.def"; false; }
	@echo "$@: clk_smp period $(or $(SMP_PERIOD),8.68) ns, parasitics $(call report_spef,$*)"
	@$(grade_env) $(call clock_report_settings,$(BUILD)/final.def,$(call report_spef,$*),$(FUNC_SDC),$*,$(CHECKS)/$@.rpt) \
	  PATHS_OUT=$(CHECKS)/$@_paths.rpt timeout $(CHECK_TIMEOUT_S) $(call layout_check,scripts/grade_paths.tcl) \
	  > $(CHECKS)/$@.log 2>&1 || { tail -n 20 $(CHECKS)/$@.log; false; }
	@cat $(CHECKS)/$@.rpt

# Timing classes in every mode that sign-off times, at each corner
# As grade_paths, with each mode's own constraints and period, for the
# release record: make class_paths writes class_paths_MODE_CORNER.rpt.
MODE_SDC_func = $(FUNC_SDC)
MODE_SDC_func_144 = $(FUNC_SDC)
MODE_SDC_shift = $(SHIFT_SDC)
MODE_PERIOD_func = $(PERIOD_115)
MODE_PERIOD_func_144 = $(PERIOD_144)
CLASS_PATHS := $(foreach mode,func func_144 shift,$(foreach corner,slow fast,class_paths_$(mode)_$(corner)))
define class_paths_rule
class_paths_$(1)_$(2):
	@mkdir -p $$(CHECKS)
	@test -f $$(BUILD)/final.def || { echo "$$@: no layout $$(BUILD)/final.def"; false; }
	@echo "$$@: parasitics $$(call report_spef,$(2))"
	@SMP_PERIOD=$$(MODE_PERIOD_$(1)) $$(call clock_report_settings,$$(BUILD)/final.def,$$(call report_spef,$(2)),$$(MODE_SDC_$(1)),$(2),$$(CHECKS)/$$@.rpt) \
	  PATHS_OUT=$$(CHECKS)/$$@_paths.rpt timeout $$(CHECK_TIMEOUT_S) $$(call layout_check,scripts/grade_paths.tcl) \
	  > $$(CHECKS)/$$@.log 2>&1 || { tail -n 20 $$(CHECKS)/$$@.log; false; }
endef
$(foreach mode,func func_144 shift,$(foreach corner,slow fast,$(eval $(call class_paths_rule,$(mode),$(corner)))))
.PHONY: class_paths $(CLASS_PATHS)
class_paths: $(CLASS_PATHS)
	@for report in $(CLASS_PATHS); do cat $(CHECKS)/$$report.rpt; done

# Utilization at placement, before the clock tree
utilization: place_export
	$(call run_check,$@,utilization,$(call utilization_settings,$(BUILD)/place.def,$(SPARES)),$(call layout_check,scripts/utilization.tcl))

# Distance from the functional cells to the spare clusters
spare_distance: place_export
	$(call run_check,$@,spare_distance,,$(NICE) $(PYTHON_EXE) scripts/spare_distance.py --def $(BUILD)/place.def \
	  --spares $(SPARES) --limit 150 $(CHECK_LEFS))

# Keep-out, pin sides and top metal on the final GDS
layout_rules: gds
	$(call run_check,$@,layout_rules,$(call layout_rules_settings,$(BUILD)/final.gds,$(BUILD)/final.def),$(NICE) $(PYTHON_EXE) scripts/layout_rules.py)

# Shift through every scan chain of the final netlist
scan_shift: final_export
	$(call run_check,$@,scan_shift,$(call scan_shift_settings,$(BUILD)/final.v,$(SCAN_CHAINS),$(CHECKS)/$@),$(scan_shift_command),$(call chains_listed,$(SCAN_CHAINS)))

# Unknown outputs after reset and phase of the divided clocks
xcheck_rtl clock_phase_rtl: %_rtl:
	$(call run_check,$@,$*,$(call simulation_settings,$(CHECKS)/$@),bash tools/sim_check.sh $* rtl)

xcheck_netlist clock_phase_netlist: %_netlist: final_export
	$(call run_check,$@,$*,$(call simulation_settings,$(CHECKS)/$@),bash tools/sim_check.sh $* netlist $(BUILD)/final.v)

# Analysis chain against the model, every case
analysis:
	$(call run_check,$@,analysis,$(call simulation_settings,$(CHECKS)/$@),bash tools/analysis.sh)

# Real-time path unit testbench on the RTL
realtime_unit:
	$(call run_check,$@,realtime,$(call simulation_settings,$(CHECKS)/$@) THREADS=2,bash tools/realtime.sh)

# Register port and register file through rst_smp_n at both clock grades
regs_unit:
	$(call run_check,$@,regs_unit,$(call simulation_settings,$(CHECKS)/$@) THREADS=1,bash tools/regs_unit.sh)

# Copy the RTL and change the port side of the bridge in the copy
# The copy is made from rtl/ at each run, so that it follows the RTL.
# $(1) case, $(2) sed expressions, $(3) number of lines of the bridge that they write
bridge_fault = rm -rf $(call bad_rtl,$(1)) && mkdir -p $(CHECKS)/$(1) && cp -r rtl $(call bad_rtl,$(1)) \
  && sed -i $(2) $(call bad_rtl,$(1))/pkda_bridge.sv \
  && test $$(diff rtl/pkda_bridge.sv $(call bad_rtl,$(1))/pkda_bridge.sv | grep -c "^>") -eq $(3)
regs_bad = $(call run_check,$(1),regs_unit,$(call simulation_settings,$(CHECKS)/$(1)/run) THREADS=1,\
  bash tools/regs_unit.sh $(call bad_rtl,$(1)),$(call bridge_fault,$(1),$(2),$(3)))

# Acknowledge a waiting transfer when the processing domains enter reset,
# instead of withdrawing the request and raising it again after the reset
ack_in_reset := -e "s/^\( *\)port_state <= PORT_RETRY;/\1cfg_ack <= 1'b1;\n\1port_state <= PORT_HOLD;/"
bad_regs_unit:
	$(call regs_bad,$@,$(ack_in_reset),2)

# Top-level testbench at the other clock grade
# The sign-off command runs the bench at the first clock's period in
# design.json, 115.2 MHz. This check builds the same bench with the kit's
# models in Verilator and runs its entries at GRADE_PERIOD_NS, 144 MHz unless
# you set it.
PERIOD_115 := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
PERIOD_144 := 6.944
GRADE_PERIOD_NS ?= $(PERIOD_144)
GRADE_JOBS := 4
# $(1) period, $(2) work folder, $(3) more options
bench_grade_command = $(NICE) python3 scripts/bench_grade.py --period $(1) --work $(2) --jobs $(GRADE_JOBS) $(3)

bench_grade:
	$(call run_check,$@,bench_grade,,$(call bench_grade_command,$(GRADE_PERIOD_NS),$(CHECKS)/$@))

# Top-level testbench on the final netlist at the 144 MHz grade
# The bench is built on the netlist with the kit's cell and memory models.
# A run takes about 700 s of CPU time per simulated millisecond, some 500
# times the RTL's, so the twelve runs need hours and get limits of their own.
NETLIST_RUN_TIMEOUT_S := 18000
bench_grade_netlist: CHECK_TIMEOUT_S = 28800
bad_bench_grade_netlist: CHECK_TIMEOUT_S = 3600
# $(1) netlist, $(2) seconds for one run
netlist_options = --netlist $(1) --run-timeout $(2)

bench_grade_netlist: final_export
	$(call run_check,$@,bench_grade,,$(call bench_grade_command,$(PERIOD_144),$(CHECKS)/$@,$(call netlist_options,$(BUILD)/final.v,$(NETLIST_RUN_TIMEOUT_S))))

# Copy the final netlist with dac_data[1] and dac_data[2] swapped at their output buffers
# The copy is made from the final netlist at each run and must differ from it
# in exactly the two port connections.
BAD_NETLIST := $(CHECKS)/bad_bench_grade_netlist/final.v
swap_dac_bits = mkdir -p $(dir $(BAD_NETLIST)) \
  && sed -e 's/\.X(dac_data\[1\])/.X(dac_data[swap])/' -e 's/\.X(dac_data\[2\])/.X(dac_data[1])/' \
  -e 's/\.X(dac_data\[swap\])/.X(dac_data[2])/' $(BUILD)/final.v > $(BAD_NETLIST) \
  && test $$(diff $(BUILD)/final.v $(BAD_NETLIST) | grep -c "^>") -eq 2
BAD_NETLIST_REASON := dac_data
bad_netlist_options = $(call netlist_options,$(BAD_NETLIST),1800) --only test=realtime --reason '$(BAD_NETLIST_REASON)'

bad_bench_grade_netlist: final_export
	$(call run_check,$@,bench_grade,,$(call bench_grade_command,$(PERIOD_144),$(CHECKS)/$@/work,$(bad_netlist_options)),$(swap_dac_bits))

# Final netlist against the RTL
equivalence: final_export synth
	$(call run_check,$@,$(EQUIVALENCE_PREFIX),,env $(call equivalence,$(BUILD)/final.v,$(CHECKS)/$@,1))

# Floorplan and scan targets on the placed design
flow_check: place
	$(call run_check,$@,check_floorplan,CHECK_DEF=$(BUILD)/place.def SPARES=$(SPARES),$(call layout_check,$(FLOW_CHECK)))

# Power by unit, by clock and behind each clock gate
# The table reads the power and activity of sign-off's last run, so run it
# after the sign-off command on the same final netlist.
# The report's power_mw carries the configuration's macro_mw keys, so the table
# adds them before it compares.
# $(1) power table, $(2) activity, $(3) netlist, $(4) sign-off report (optional), $(5) table file,
# $(6) spare list (optional)
power_table_command = $(NICE) $(PYTHON_EXE) scripts/power_table.py --instances $(1) --activity $(2) \
  --netlist $(3) $(if $(4),--report $(4) --config $(SIGNOFF_CONFIG)) --out $(5) $(if $(6),--spares $(6))

power_table: final_export
	$(call run_check,$@,power_table,,$(call power_table_command,$(SIGNOFF_OUT)/power/instances.tsv,$(SIGNOFF_OUT)/activity/activity.tcl,$(BUILD)/final.v,$(SIGNOFF_OUT)/report.json,$(CHECKS)/$@.txt,$(SPARES)))

# Memory accesses counted at each port's own clock
# The workload runs on the RTL with a trace of every memory's clock and enable
# pins. The count replaces the analysis's access part of each memory and
# holds the configuration's macro_mw keys to it, so run it after the sign-off
# command, as the power table. The small case runs first, and the final
# netlist's workload run must give the RTL's counts at every port.
MACRO_LIBS := $(MACROS:%=$(KIT)/sg13g2_sram/lib/%_typ_1p20V_25C.lib)
MACRO_ACCESS_LIBS = $(MACRO_LIBS)
MACRO_TRACE_DIR := $(CHECKS)/macro_trace
# $(1) trace, $(2) bench log, $(3) instance power, $(4) activity, $(5) report, $(6) configuration, $(7) more options
macro_access_command = $(NICE) $(PYTHON_EXE) scripts/macro_access.py --trace $(1) --bench-log $(2) \
  --liberty $(MACRO_ACCESS_LIBS) --instances $(3) --activity $(4) --report $(5) --config $(6) $(7)
# $(1) work folder, $(2) rtl, or netlist and the netlist file
macro_trace = WORK_DIR=$(1) TIMEOUT_S=$(CHECK_TIMEOUT_S) bash tools/macro_trace.sh $(or $(2),rtl)
# $(1) more options, $(2) trace folder (default: the RTL's)
macro_access_signoff = $(call macro_access_command,$(or $(2),$(MACRO_TRACE_DIR))/macro_trace.vcd,$(or $(2),$(MACRO_TRACE_DIR))/workload.log,\
  $(SIGNOFF_OUT)/power/instances.tsv,$(SIGNOFF_OUT)/activity/activity.tcl,$(SIGNOFF_OUT)/report.json,$(SIGNOFF_CONFIG),\
  --activity-command $(SIGNOFF_OUT)/activity/run.log.cmd $(1))
NETLIST_TRACE_DIR := $(CHECKS)/macro_trace_netlist
NETLIST_COUNTS := $(NETLIST_TRACE_DIR)/counts.txt
# $(1) trace, $(2) configuration, $(3) report
macro_access_case = $(call macro_access_command,$(1),$(CASES)/macro_access_bench.log,$(CASES)/macro_access_instances.tsv,\
  $(CASES)/macro_access_activity.tcl,$(or $(3),$(CASES)/macro_access_report.json),$(2),\
  --scope bench --expect $(CASES)/macro_access_counts.txt)
MACRO_CASE_TRACE = $(CASES)/macro_access_trace.vcd
MACRO_CASE_CONFIG = $(CASES)/macro_access_config.toml

macro_access: final_export
	$(call run_check,$@,macro_access,,$(call macro_access_signoff,--expect $(NETLIST_COUNTS)),\
	  $(call macro_access_case,$(MACRO_CASE_TRACE),$(MACRO_CASE_CONFIG)) \
	  && $(call macro_trace,$(MACRO_TRACE_DIR)) && $(call macro_trace,$(NETLIST_TRACE_DIR),netlist $(BUILD)/final.v) \
	  && rm -f $(NETLIST_COUNTS) && { $(call macro_access_signoff,--counts-out $(NETLIST_COUNTS),$(NETLIST_TRACE_DIR)) || test -s $(NETLIST_COUNTS); })

# Print the macro_mw keys that the count gives, for the sign-off configuration
macro_access_keys:
	@$(call macro_trace,$(MACRO_TRACE_DIR))
	@$(call macro_access_signoff,--write-keys)

# Bad inputs of the count, each made from the small case
# $(1) case, $(2) file of the case
case_file = $(CHECKS)/$(1)/$(2)

# Lower the power goal below the case's corrected total
lower_goal = mkdir -p $(CHECKS)/$(1) && sed 's/^max = 23.0$$/max = 20.0/' $(MACRO_CASE_CONFIG) > $(call case_file,$(1),config.toml) \
  && grep -q '^max = 20.0$$' $(call case_file,$(1),config.toml)

bad_macro_access_total:
	$(call run_check,$@,macro_access,,$(call macro_access_case,$(MACRO_CASE_TRACE),$(call case_file,$@,config.toml)),$(call lower_goal,$@))

# Give the delay memory's write state a second condition
DELAY_LIB = $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
double_condition = mkdir -p $(CHECKS)/$(1) && sed 's/when : "A_MEN  & !A_WEN & !A_REN";/when : "A_MEN  \& A_WEN  \& !A_REN";/' \
  $(DELAY_LIB) > $(call case_file,$(1),$(notdir $(DELAY_LIB))) \
  && test $$(grep -c 'when : "A_MEN  & A_WEN  & !A_REN";' $(call case_file,$(1),$(notdir $(DELAY_LIB)))) -eq 2

bad_macro_access_liberty: MACRO_ACCESS_LIBS = $(filter-out $(DELAY_LIB),$(MACRO_LIBS)) $(call case_file,$@,$(notdir $(DELAY_LIB)))
bad_macro_access_liberty:
	$(call run_check,$@,macro_access,,$(call macro_access_case,$(MACRO_CASE_TRACE),$(MACRO_CASE_CONFIG)),$(call double_condition,$@))

# Take the one-port memory's read enable out of the trace
drop_pin = mkdir -p $(CHECKS)/$(1) && sed '/^\$$var wire 1 q A_REN \$$end$$/d' $(MACRO_CASE_TRACE) > $(call case_file,$(1),trace.vcd) \
  && ! grep -q ' q A_REN ' $(call case_file,$(1),trace.vcd)

bad_macro_access_pin:
	$(call run_check,$@,macro_access,,$(call macro_access_case,$(call case_file,$@,trace.vcd),$(MACRO_CASE_CONFIG)),$(call drop_pin,$@))

# End the trace at 95 ns, before the bench finished
cut_trace = mkdir -p $(CHECKS)/$(1) && sed '/^\#100$$/$(comma)$$d' $(MACRO_CASE_TRACE) > $(call case_file,$(1),trace.vcd) \
  && grep -q '^\#95$$' $(call case_file,$(1),trace.vcd) && ! grep -q '^\#130$$' $(call case_file,$(1),trace.vcd)

bad_macro_access_short:
	$(call run_check,$@,macro_access,,$(call macro_access_case,$(call case_file,$@,trace.vcd),$(MACRO_CASE_CONFIG)),$(call cut_trace,$@))

# Clock the buffer's read port with the write clock
# The read enable then stands for two edges, so the reads count twice.
other_clock = mkdir -p $(CHECKS)/$(1) && sed 's/^\$$var wire 1 h B_CLK \$$end$$/$$var wire 1 s B_CLK $$end/' $(MACRO_CASE_TRACE) \
  > $(call case_file,$(1),trace.vcd) && test $$(grep -c '^\$$var wire 1 s B_CLK \$$end$$' $(call case_file,$(1),trace.vcd)) -eq 2

bad_macro_access_clock:
	$(call run_check,$@,macro_access,,$(call macro_access_case,$(call case_file,$@,trace.vcd),$(MACRO_CASE_CONFIG)),$(call other_clock,$@))

# Configure the delay memory's key 0.016 mW high, in a run made with it
stale_key = mkdir -p $(CHECKS)/$(1) \
  && sed 's/^\(macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = \)1.2940$$/\11.3100/' $(MACRO_CASE_CONFIG) > $(call case_file,$(1),config.toml) \
  && sed 's/"power_mw": 21.5801/"power_mw": 21.5961/' $(CASES)/macro_access_report.json > $(call case_file,$(1),report.json) \
  && grep -q '= 1.3100$$' $(call case_file,$(1),config.toml) && grep -q '21.5961' $(call case_file,$(1),report.json)

bad_macro_access_key:
	$(call run_check,$@,macro_access,,$(call macro_access_case,$(MACRO_CASE_TRACE),$(call case_file,$@,config.toml),$(call case_file,$@,report.json)),$(call stale_key,$@))

# Hand-off views read back as the chip top reads them
# The insertion delay is compared with the clock reports of the same layout,
# so run clock_report_slow and clock_report_fast first.
# $(1) views folder, $(2) work folder
views_check_settings = VIEWS_DIR=$(1) WORK_DIR=$(2) TOP=$(TOP) CHECKS_DIR=$(CHECKS) VIEW_MODES="$(VIEW_MODES)" \
  LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map CELL_LEF="$(CHECK_LEFS)" LIB_slow="$(call corner_libs,slow)" \
  LIB_fast="$(call corner_libs,fast)"
views_check_command = $(NICE) $(PYTHON_EXE) scripts/views_check.py

views_check: views
	$(call run_check,$@,views_check,$(call views_check_settings,$(VIEWS_DIR),$(CHECKS)/$@),$(views_check_command))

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

# Copy the RTL and undo one fix of the delay line in the copy
# The copies are made from rtl/ at each run, so that they follow the RTL.
# $(1) case, $(2) sed expressions, $(3) number of lines of the delay line that they write
bad_rtl = $(CHECKS)/$(1)/rtl
undo_fix = rm -rf $(call bad_rtl,$(1)) && mkdir -p $(CHECKS)/$(1) && cp -r rtl $(call bad_rtl,$(1)) \
  && sed -i $(2) $(call bad_rtl,$(1))/pkda_delay_line.sv \
  && test $$(diff rtl/pkda_delay_line.sv $(call bad_rtl,$(1))/pkda_delay_line.sv | grep -c "^>") -eq $(3)
realtime_bad = $(call run_check,$(1),realtime,$(call simulation_settings,$(CHECKS)/$(1)/run) THREADS=2,\
  bash tools/realtime.sh $(call bad_rtl,$(1)),$(call undo_fix,$(1),$(2),$(3)))

# Read address reset to word 0, the first word read after reset
undo_start_address := -e "s/read_addr <= '1;/read_addr <= '0;/"
bad_realtime_start:
	$(call realtime_bad,$@,$(undo_start_address),1)

# Reset value of the input register counted as sample -1, which writes in reset
undo_reset_write := -e "s/sample_count <= '0;/sample_count <= '1;/"
bad_realtime_reset_write:
	$(call realtime_bad,$@,$(undo_reset_write),1)

# Read rule against the word in the read register instead of the read address
undo_read_rule := -e "s/^\( *logic \[7:0\] *\)read_addr;/&\n\1issued_addr;\n\1word_addr;/" \
  -e "s/newest\[8:1\] != read_addr;/newest[8:1] != word_addr;/" \
  -e "s/^\( *\)read_addr <= '1;/&\n\1issued_addr <= '1;\n\1word_addr <= '1;/" \
  -e "s/^\( *\)read_en <= read_next;/&\n\1issued_addr <= read_addr;\n\1if (load_read) word_addr <= issued_addr;/"
bad_realtime_read_rule:
	$(call realtime_bad,$@,$(undo_read_rule),7)

# Copy the RTL and move the DAC format or the loop's update by one cycle
# Each fault runs the regs entry at both grades on one copy, made from rtl/ at
# each run, and must fail first on the check that it is meant for.
# $(1) fault
grade_rtl = $(CHECKS)/bad_bench_grade_$(1)/rtl
grade_copy = rm -rf $(call grade_rtl,$(1)) && mkdir -p $(call grade_rtl,$(1)) && cp rtl/*.sv $(call grade_rtl,$(1))/ \
  && sed -i $(GRADE_SED_$(1)) $(call grade_rtl,$(1))/$(GRADE_FILE_$(1)) \
  && test $$(diff rtl/$(GRADE_FILE_$(1)) $(call grade_rtl,$(1))/$(GRADE_FILE_$(1)) | grep -c "^>") -eq $(GRADE_LINES_$(1))
# $(1) case, $(2) fault, $(3) period
grade_bad = $(call run_check,$(1),bench_grade,,$(call bench_grade_command,$(3),$(CHECKS)/bad_bench_grade_$(2)/work,\
  --rtl $(call grade_rtl,$(2)) --only test=regs --reason '$(GRADE_REASON_$(2))'),$(call grade_copy,$(2)))

# Format register behind a second stage, one clk_smp cycle late
GRADE_FILE_format_late := pkda.sv
GRADE_SED_format_late := -e "s/^\( *logic *\)dac_twos_smp;/&\n\1dac_twos_late;/" \
  -e "s/^\( *\)dac_twos_smp <= 1'b0;/&\n\1dac_twos_late <= 1'b0;/" \
  -e "s/^\( *\)dac_twos_smp <= dac_twos;/&\n\1dac_twos_late <= dac_twos_smp;/" \
  -e "s/~^ dac_twos_smp,/~^ dac_twos_late,/"
GRADE_LINES_format_late := 4
GRADE_REASON_format_late := CONTROL write of 0x[0-9a-f]+: first word in the new format

# Format taken from the clk_q register, one clk_smp cycle early
GRADE_FILE_format_early := pkda.sv
GRADE_SED_format_early := -e "s/~^ dac_twos_smp,/~^ dac_twos,/"
GRADE_LINES_format_early := 1
GRADE_REASON_format_early := $(GRADE_REASON_format_late)

# Update applied one clk_q cycle late
GRADE_FILE_update_late := pkda_analyzer.sv
GRADE_SED_update_late := -e "s/update_now = frame_cycle == 16'(UPDATE_CYCLE);/update_now = frame_cycle == 16'(UPDATE_CYCLE + 1);/"
GRADE_LINES_update_late := 1
GRADE_REASON_update_late := DELAY_SET write aimed at frame cycle U landed

GRADE_FAULTS := format_late format_early update_late
GRADE_CASES := $(foreach fault,$(GRADE_FAULTS),bad_bench_grade_$(fault)_144 bad_bench_grade_$(fault)_115)
define grade_case
bad_bench_grade_$(1)_$(2):
	$$(call grade_bad,$$@,$(1),$$(PERIOD_$(2)))
endef
$(foreach fault,$(GRADE_FAULTS),$(foreach grade,144 115,$(eval $(call grade_case,$(fault),$(grade)))))

# Link the built views into a case folder, to damage one of them
# The cases are made from the views at each run, so that they follow the layout.
# $(1) case
bad_views = $(CHECKS)/$(1)/views
link_views = ls $(VIEWS:%=$(VIEWS_DIR)/%) > /dev/null && rm -rf $(call bad_views,$(1)) \
  && mkdir -p $(call bad_views,$(1)) && ln -s $(abspath $(VIEWS:%=$(VIEWS_DIR)/%)) $(call bad_views,$(1))/

# Move one pin of the abstract 10 um along its edge
move_pin = $(call link_views,$(1)) && rm $(call bad_views,$(1))/$(TOP).lef \
  && awk '/^ *PIN adc_turn$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 10; $$5 += 10; pin = 0 } { print }' \
  $(VIEWS_DIR)/$(TOP).lef > $(call bad_views,$(1))/$(TOP).lef

bad_views_pin:
	$(call run_check,$@,views_check,$(call views_check_settings,$(call bad_views,$@),$(CHECKS)/$@),$(views_check_command),$(call move_pin,$@))

# Open a 10 um gap across the first wide Metal3 obstruction of the abstract
metal3_gap = $(call link_views,$(1)) && rm $(call bad_views,$(1))/$(TOP).lef \
  && awk '$$1 == "OBS" { obs = 1 } obs && $$1 == "LAYER" { layer = $$2 } \
  obs && layer == "Metal3" && $$1 == "RECT" && !done && $$4 - $$2 > 100 { middle = ($$2 + $$4) / 2; \
  print "     RECT", $$2, $$3, middle - 5, $$5, ";"; print "     RECT", middle + 5, $$3, $$4, $$5, ";"; done = 1; next } \
  { print } END { exit !done }' $(VIEWS_DIR)/$(TOP).lef > $(call bad_views,$(1))/$(TOP).lef

bad_views_metal3_gap:
	$(call run_check,$@,views_check,$(call views_check_settings,$(call bad_views,$@),$(CHECKS)/$@),$(views_check_command),$(call metal3_gap,$@))

# Obstruct Metal2 over 20 x 20 um inside the keep-out
keepout_obstruction = $(call link_views,$(1)) && rm $(call bad_views,$(1))/$(TOP).lef \
  && awk '{ print } $$1 == "OBS" { obs = 1 } obs && $$1 == "LAYER" && $$2 == "Metal2" && !done \
  { print "     RECT  100 100 120 120 ;"; done = 1 } END { exit !done }' \
  $(VIEWS_DIR)/$(TOP).lef > $(call bad_views,$(1))/$(TOP).lef

bad_views_keepout:
	$(call run_check,$@,views_check,$(call views_check_settings,$(call bad_views,$@),$(CHECKS)/$@),$(views_check_command),$(call keepout_obstruction,$@))

# Release 3.1 rebuilt from this tree
# SMP_PERIOD=8.68 in a build folder of its own must give release 3.1's final
# DEF, and its abstract must have this layout's outline, pins and
# obstructions, so that the chip can take either grade. This holds only with
# release 3.1's RTL, up to commit f5285ab (release 4.0), so make signoff and
# check_fail no longer run these targets. Run them at that commit.
RELEASE_3_1_BUILD := $(BUILD)_3_1
RELEASE_3_1_DEF_SHA := 10ff0d078189764898970205973132cd9ed1dc8bd26e74323cfada72197e2212
# $(1) DEF, $(2) reference abstract, $(3) candidate abstract
release_3_1_command = bash scripts/release_3_1.sh $(1) $(RELEASE_3_1_DEF_SHA) $(2) $(3)
build_release_3_1 = { $(MAKE) --no-print-directory SMP_PERIOD=8.68 BUILD=$(RELEASE_3_1_BUILD) views \
  > $(LOGS)/release_3_1_build.log 2>&1 || { tail -n 20 $(LOGS)/release_3_1_build.log; false; }; }

release_3_1: views
	$(call run_check,$@,release_3_1,,$(call release_3_1_command,$(RELEASE_3_1_BUILD)/final.def,$(RELEASE_3_1_BUILD)/views/$(TOP).lef,$(VIEWS_DIR)/$(TOP).lef),$(build_release_3_1))

# This layout's DEF in place of release 3.1's
bad_release_3_1_def: views
	$(call run_check,$@,release_3_1,,$(call release_3_1_command,$(BUILD)/final.def,$(VIEWS_DIR)/$(TOP).lef,$(VIEWS_DIR)/$(TOP).lef))

# This layout's abstract with one pin moved 10 um
bad_release_3_1_pin: views
	$(call run_check,$@,release_3_1,,$(call release_3_1_command,$(RELEASE_3_1_BUILD)/final.def,$(VIEWS_DIR)/$(TOP).lef,$(call bad_views,$@)/$(TOP).lef),$(build_release_3_1) && $(call move_pin,$@))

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

# Hand off the fast model as the slow one
bad_views_corner:
	$(call run_check,$@,views_check,$(call views_check_settings,$(call bad_views,$@),$(CHECKS)/$@),$(views_check_command),$(call link_views,$@) && ln -sf $(abspath $(VIEWS_DIR))/$(TOP)_fast.lib $(call bad_views,$@)/$(TOP)_slow.lib)

# Copy the documents and add a reference to a missing section to one of them
# The case is made from doc/ at each run, so that it follows the documents.
BAD_DOCS := $(CHECKS)/bad_docs/doc
copy_bad_docs = rm -rf $(BAD_DOCS) && mkdir -p $(BAD_DOCS) && cp $(DOC_FILES) $(BAD_DOCS)/ \
  && printf '\nThe `Missing section`_ gives the rule.\n' >> $(BAD_DOCS)/clocking.rst

bad_docs:
	$(call run_check,$@,docs,OUT_DIR=$(CHECKS)/$@/html,$(build_docs) $(BAD_DOCS)/*.rst,$(copy_bad_docs))

PROJECT_CHECKS := clock_report_slow clock_report_fast clock_report_slow_144 clock_report_fast_144 views_check utilization layout_rules scan_shift xcheck_rtl \
  xcheck_netlist clock_phase_rtl clock_phase_netlist flow_check analysis docs power_table equivalence spare_distance \
  realtime_unit regs_unit macro_access bench_grade
BAD_CASES := bad_clock_report bad_utilization bad_layout_rules bad_scan_shift bad_scan_chains_missing bad_xcheck \
  bad_clock_phase bad_flow_check bad_flow_check_spare bad_flow_check_cluster bad_analysis bad_docs bad_views_pin \
  bad_views_corner bad_views_metal3_gap bad_views_keepout bad_power_table bad_clock_report_spare bad_power_table_spare \
  bad_equivalence_spare bad_spare_distance bad_realtime_start bad_realtime_reset_write bad_realtime_read_rule \
  bad_macro_access_total bad_macro_access_liberty bad_macro_access_pin bad_macro_access_short bad_macro_access_clock \
  bad_macro_access_key $(GRADE_CASES) \
  bad_regs_unit bad_bench_grade_netlist
.PHONY: $(PROJECT_CHECKS) $(BAD_CASES) release_3_1 bad_release_3_1_def bad_release_3_1_pin bench_grade_netlist check_fail docs views_check equivalence macro_access_keys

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

signoff: gds views picture place_export
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/signoff.verdict $(PROJECT_CHECKS:%=$(CHECKS)/%.verdict)
	@set -o pipefail; failed=0; status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) 2>&1 | tee $(CHECKS)/signoff.log || status=$$?; \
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
CI_OUT := $(BUILD)/ci

# The function group needs only the sources
ci_function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

ci_flow: place

ci_equivalence: ci_flow
	@$(call equivalence,$(BUILD)/place.v,$(CI_OUT)/equivalence,1)

ci_early: ci_flow
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def --out $(CI_OUT)/early

ci_layout: ci_flow
	signoff run $(SIGNOFF_CONFIG) -D layout=place --only placement,macros,grid --out $(CI_OUT)/layout

ci_flow_check: flow_check

.PHONY: ci_realtime_unit ci_regs_unit
ci_realtime_unit: realtime_unit

ci_regs_unit: regs_unit

# The testbench at 144 MHz, which the sign-off command does not run
.PHONY: ci_bench_grade
ci_bench_grade: bench_grade

# The count's small case, and each of its bad inputs failing
# The count of the design itself needs sign-off's power analysis of the
# routed layout, which CI does not build.
MACRO_ACCESS_CASES := $(filter bad_macro_access_%,$(BAD_CASES))
.PHONY: ci_macro_access
ci_macro_access:
	$(call run_check,$@,macro_access,,$(call macro_access_case,$(MACRO_CASE_TRACE),$(MACRO_CASE_CONFIG)))
	@$(MAKE) --no-print-directory check_fail BAD_CASES="$(MACRO_ACCESS_CASES)"

CI_PARTS := ci_function ci_realtime_unit ci_regs_unit ci_bench_grade ci_macro_access ci_flow ci_equivalence ci_early ci_layout ci_flow_check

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
