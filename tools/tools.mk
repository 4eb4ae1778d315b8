# Tool commands of the flow

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Synthesis
# A constraint line that gatesyn can't run is only a warning there (SDC-002),
# so the step fails on it here.
# $(1) output folder
synthesize = TOP=$(TOP) SYNTH_DIR=$(1) SDC_FILE=$(FUNC_SDC) \
  RTL_FILES="$(RTL_FILES)" $(NICE) $(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 \
  || { tail -n 20 $(1)/synth.log; false; } \
  && { ! grep "SDC-002" $(1)/synth.log || { rm -f $(1)/$(TOP).v; false; }; }

# Layout step
# $(1) script, $(2) log
layout = $(NICE) $(LAYPNR) -no_init -no_splash -exit -threads $$THREADS -log $(2) $(1) > /dev/null \
  || { tail -n 20 $(2); false; }

# Check script in the layout tool, with its output on stdout
# $(1) script
layout_check = $(NICE) $(LAYPNR) -no_init -no_splash -exit -threads $$THREADS $(1)

# Export a layout database as DEF and Verilog
# The layout tool's database is not read by the open tools, so every hand-off
# and every check goes through these two files.
# $(1) database, $(2) DEF, $(3) netlist, $(4) log
export_layout = ODB=$(1) DEF=$(2) NETLIST=$(3) $(call layout,tools/export.tcl,$(4))

# Equivalence of a netlist with the RTL
# The job's lines begin with EQUIVALENCE_PREFIX, and its last one gives PASS
# or FAIL.
EQUIVALENCE_PREFIX := eqcheck
# $(1) netlist, $(2) work folder, $(3) 1 if scan chains are stitched
equivalence = TOP=$(TOP) RTL_FILES="$(RTL_FILES)" STAGES=$(BUILD)/synth/stages \
  SCAN=$(3) SPARES=$(SPARES) EQCHECK=$(EQCHECK) GATESYN=$(GATESYN) \
  $(NICE) bash tools/eqcheck/run.sh $(1) $(2)

# Tool versions for the record
tool_versions = { $(GATESYN) --version; $(LAYPNR) -version; $(POPPY) --version; $(EQCHECK) --version; } 2>&1

# Cells, area, clock gates and estimated slack of a synthesis run
# $(1) output folder
synthesis_summary = grep -E "^synth: |FLOW-040|PROOF-001|SEQ-011" $(1)/synth.log || true
