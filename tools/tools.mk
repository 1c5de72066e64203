# synthesis, layout, equivalence and simulation commands

SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck
SIMULATOR := poppy

SYNTHESIS_SCRIPT := tools/synth.tcl
# a draft run lists the registers that the final run keeps by their names in the RTL
SYNTHESIS_DRAFT = $(SYNTHESIS) $(SYNTHESIS_SCRIPT) draft > $(BUILD)/synth_draft.log 2>&1 || { tail -30 $(BUILD)/synth_draft.log >&2; false; }
SYNTHESIS_RUN = { $(SYNTHESIS_DRAFT); } && $(SYNTHESIS) $(SYNTHESIS_SCRIPT)
SIZE_SCRIPT := tools/size_report.tcl
SIZE_RUN = $(SYNTHESIS) $(SIZE_SCRIPT)
LAYOUT_HOOKS_FILE := tools/layout_hooks.tcl
LAYOUT_RUN = LAYOUT_HOOKS=$(LAYOUT_HOOKS_FILE) $(LAYOUT) -no_splash -threads $(THREADS) -exit
REFERENCE_RUN = $(SYNTHESIS) ref --top $(TOP) --names slang --threads $(THREADS)
EQUIVALENCE_RUN = $(EQUIVALENCE) --config

EQUIVALENCE_NETLIST_SCRIPT := tools/equivalence_netlist.tcl
EQUIVALENCE_JOB := tools/equivalence.yaml
EQUIVALENCE_WALL_S := 900
