include tools/tools.mk

TOP := vetchling
BUILD := build/$(TOP)
THREADS := 8
PERIOD ?= 7.548

SIGNOFF_CONFIG ?= signoff/$(TOP).toml
# A top whose second revision sign-off configures gets the ECO stages (eco/eco.mk), its views and its power report.
# It is set ahead of every rule, since rules' prerequisites read it as they are defined.
ECO_CONFIG := $(wildcard signoff/$(TOP)_eco.toml)

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

export TOP THREADS PERIOD
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export BUILD_DIR := $(abspath $(BUILD))
export MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
# Each top is its own file among the RTL: a design reads the shared units and its own top alone.
TOP_FILES := $(CURDIR)/rtl/vetchling_lanes12.sv
export RTL_SOURCES := $(sort $(filter-out $(TOP_FILES),$(wildcard $(CURDIR)/rtl/*.sv)) $(filter %/$(TOP).sv,$(TOP_FILES)))
export SDC_FUNC := $(CURDIR)/constraints/vetchling_func.sdc

PIN_PLACES := flow/pin_places.txt
STAGES := synth floorplan scan_insert pdn place spares scan_stitch cts_trial cts grt drt route_repair final
LAYOUT_COMMON := flow/settings.tcl $(wildcard flow/$(TOP).tcl) flow/open.tcl constraints/vetchling_func.sdc constraints/vetchling_shift.sdc $(LAYOUT_HOOKS_FILE)
STAMP_WORDS := -- THREADS=$(THREADS) PERIOD=$(PERIOD)

.PHONY: all ci ci-flow flow $(STAGES) gds checks cts-modes route-modes check-constraints check-floorplan check-floorplan-bad \
  equivalence early bench picture route-picture clock-report route handoff clock-report-bad spare-report spare-report-bad signoff signoff-derivative signoff-top \
  ci-derivative clean FORCE \
  size-report size-report-bad equivalence-final equivalence-final-bad gate-enables gate-enables-bad
.DELETE_ON_ERROR:

all: flow

flow: cts_trial cts-modes

# stages: each is redone when the content of its inputs changes
$(BUILD)/synth.hash: FORCE
	@scripts/stamp $@ $(RTL_SOURCES) $(SYNTHESIS_SCRIPT) constraints/vetchling_func.sdc tools/tools.mk $(STAMP_WORDS)
$(BUILD)/synth.done: $(BUILD)/synth.hash
	@echo "synthesis: $(words $(RTL_SOURCES)) sources"
	@test -n "$(RTL_SOURCES)" || { echo "synthesis: no RTL in rtl/"; false; }
	@rm -rf $(BUILD)/stages $(BUILD)/hints
	@$(SYNTHESIS_RUN) > $(BUILD)/synth.log 2>&1 || { tail -30 $(BUILD)/synth.log; false; }
	@grep -E "FLOW-040|Chip area" $(BUILD)/synth.log || true
	@touch $@

define layout_stage
$(BUILD)/$(1).hash: FORCE | $(BUILD)/$(2).done
	@scripts/stamp $$@ flow/$(1).tcl $(LAYOUT_COMMON) $(3) $(BUILD)/$(4) $(STAMP_WORDS)
$(BUILD)/$(1).done: $(BUILD)/$(1).hash
	@echo "layout: $(1)"
	@$(LAYOUT_RUN) flow/$(1).tcl > $(BUILD)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1).log; false; }
	@touch $$@
endef

CLOCK_TREE := flow/tree_procs.tcl flow/clock_trunk.tcl flow/macro_clock.tcl flow/macro_lead.tcl
REPORTS := flow/report_procs.tcl flow/clock_report.tcl flow/timing_report.tcl

$(eval $(call layout_stage,floorplan,synth,$(PIN_PLACES),synth.v))
$(eval $(call layout_stage,scan_insert,floorplan,,floorplan.odb))
$(eval $(call layout_stage,pdn,scan_insert,flow/supplies.tcl,scan_insert.odb))
$(eval $(call layout_stage,place,pdn,flow/tree_procs.tcl,pdn.odb))
$(eval $(call layout_stage,spares,place,flow/tree_procs.tcl flow/spare_procs.tcl flow/supplies.tcl,place.odb))
$(eval $(call layout_stage,scan_stitch,spares,flow/timing_report.tcl flow/report_procs.tcl,spares.odb))
$(eval $(call layout_stage,cts_trial,scan_stitch,$(CLOCK_TREE) $(REPORTS),scan_stitch.odb))
$(eval $(call layout_stage,cts,scan_stitch,$(CLOCK_TREE) flow/reset_tree.tcl flow/port_buffers.tcl flow/shift_hold.tcl $(REPORTS),scan_stitch.odb))
$(eval $(call layout_stage,grt,cts,flow/macro_lead.tcl flow/shift_hold.tcl $(REPORTS),cts.odb))
$(eval $(call layout_stage,drt,grt,flow/extract.tcl $(REPORTS),grt.odb))
$(eval $(call layout_stage,route_repair,drt,flow/extract.tcl flow/clock_balance.tcl flow/macro_lead.tcl flow/macro_lead_routed.tcl flow/port_buffers.tcl flow/tree_procs.tcl flow/shift_hold.tcl $(REPORTS),drt.odb))
$(eval $(call layout_stage,final,route_repair,flow/extract.tcl flow/supplies.tcl $(REPORTS),route_repair.odb))

# GDS of the routed DEF with the cells' and SRAMs' own layouts
$(BUILD)/gds.hash: FORCE | $(BUILD)/final.done
	@scripts/stamp $@ flow/gds.py $(BUILD)/final/$(TOP).def $(STAMP_WORDS)
$(BUILD)/gds.done: $(BUILD)/gds.hash
	@echo "layout: gds"
	@$(PYTHON_EXE) flow/gds.py > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; false; }
	@tail -1 $(BUILD)/gds.log
	@touch $@

gds: $(BUILD)/gds.done

$(foreach stage,$(STAGES),$(eval $(stage): $(BUILD)/$(stage).done))

# checks of the placed design
check-constraints: $(BUILD)/scan_stitch.done
	MODE=func $(LAYOUT_RUN) flow/check_constraints.tcl > $(BUILD)/check_func.log 2>&1 || { tail -30 $(BUILD)/check_func.log; false; }
	MODE=shift $(LAYOUT_RUN) flow/check_constraints.tcl > $(BUILD)/check_shift.log 2>&1 || { tail -30 $(BUILD)/check_shift.log; false; }
	@grep -h "^check_constraints:" $(BUILD)/check_func.log $(BUILD)/check_shift.log

check-floorplan: $(BUILD)/scan_stitch.done
	openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1 || { grep "^check_floorplan" $(BUILD)/check_floorplan.log; tail -5 $(BUILD)/check_floorplan.log; false; }
	@grep "^check_floorplan" $(BUILD)/check_floorplan.log

# the check must fail on a flipped macro, on a signal layer above Metal5 and on a macro row too long for the core
check-floorplan-bad: $(BUILD)/scan_stitch.done
	@sed -e '/u_residual_a0_sic.u_macro RM_IHPSG13/s/ N ;/ FS ;/' $(BUILD)/scan_stitch.def > $(BUILD)/bad_macro.def
	@! CHECK_DEF=$(BUILD)/bad_macro.def openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/check_bad_macro.log 2>&1
	@grep -q "FAIL.*u_residual_a0_sic" $(BUILD)/check_bad_macro.log
	@! CHECK_SETTINGS=tests/cases/layers_above_metal5.tcl openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/check_bad_layers.log 2>&1
	@grep -q "FAIL.*layer" $(BUILD)/check_bad_layers.log
	@perl -pe 's/(u_residual_a1_sic\.u_macro RM_IHPSG13\S* \+ FIXED \( )(\d+)/$$1.($$2 + 1000000)/e' $(BUILD)/scan_stitch.def > $(BUILD)/bad_row.def
	@! cmp -s $(BUILD)/scan_stitch.def $(BUILD)/bad_row.def
	@! CHECK_DEF=$(BUILD)/bad_row.def openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/check_bad_row.log 2>&1
	@grep -q "FAIL macro row" $(BUILD)/check_bad_row.log
	@echo "check_floorplan: fails as it should on tests/cases and on a macro row too long for the core"

checks: check-constraints check-floorplan check-floorplan-bad

# both modes read again behind the trial tree, and on the global routes
cts-modes: $(BUILD)/cts_trial.done
	STAGE=cts_trial MODE=func $(LAYOUT_RUN) flow/check_constraints.tcl > $(BUILD)/cts_func.log 2>&1 || { tail -30 $(BUILD)/cts_func.log; false; }
	STAGE=cts_trial MODE=shift $(LAYOUT_RUN) flow/check_constraints.tcl > $(BUILD)/cts_shift.log 2>&1 || { tail -30 $(BUILD)/cts_shift.log; false; }
	@grep -h "^check_constraints:" $(BUILD)/cts_func.log $(BUILD)/cts_shift.log

route-modes: $(BUILD)/grt.done
	STAGE=grt MODE=func $(LAYOUT_RUN) flow/check_constraints.tcl > $(BUILD)/grt_func.log 2>&1 || { tail -30 $(BUILD)/grt_func.log; false; }
	STAGE=grt MODE=shift $(LAYOUT_RUN) flow/check_constraints.tcl > $(BUILD)/grt_shift.log 2>&1 || { tail -30 $(BUILD)/grt_shift.log; false; }
	@grep -h "^check_constraints:" $(BUILD)/grt_func.log $(BUILD)/grt_shift.log

# Equivalence of the stitched netlist with the RTL, with scan off. The checker runs in the build's real folder, with its
# inputs one level below.
EQUIVALENCE_DIR = $(realpath $(BUILD))/equivalence
EQUIVALENCE_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

equivalence: $(BUILD)/scan_stitch.done
	@rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	@cp $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(EQUIVALENCE_DIR)/in/sg13g2_stdcell.lib
	@$(foreach macro,$(MACROS),cp $(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib $(EQUIVALENCE_DIR)/in/$(macro).lib;)
	@cp -r $(BUILD)/hints $(EQUIVALENCE_DIR)/in/hints
	@$(REFERENCE_RUN) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --remove-port scan_out --findings $(EQUIVALENCE_DIR)/findings.txt \
	  -o $(EQUIVALENCE_DIR)/in/reference.v $(RTL_SOURCES) > $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/reference.log; false; }
	@EQUIVALENCE_STAGE=scan_stitch EQUIVALENCE_NETLIST=$(EQUIVALENCE_DIR)/in/netlist.v $(LAYOUT_RUN) $(EQUIVALENCE_NETLIST_SCRIPT) \
	  > $(EQUIVALENCE_DIR)/netlist.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/netlist.log; false; }
	@sed -e 's/^budget_wall_s: .*/budget_wall_s: $(EQUIVALENCE_WALL_S)/' -e 's/^threads: .*/threads: $(THREADS)/' $(EQUIVALENCE_JOB) > $(EQUIVALENCE_DIR)/job.yaml
	@cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE_RUN) job.yaml > run.log 2>&1 || { grep -v "search is at work" run.log | tail -20; false; }
	@grep "Verdict" $(EQUIVALENCE_DIR)/run.log | sed 's/.*Verdict/equivalence: verdict/'

# Cells, registers and buffers of each unit in the flow's netlist, beside a synthesis that keeps the module borders.
# Cells with made-up names go with the unit that reads most of their output.
SIZE_DIR := $(BUILD)/size
SIZE_REPORT = scripts/size_report --top $(TOP) --borders $(SIZE_DIR)/borders.v --borders-log $(SIZE_DIR)/borders.log

$(SIZE_DIR)/borders.done: $(BUILD)/synth.done $(SIZE_SCRIPT)
	@mkdir -p $(SIZE_DIR)
	@$(SIZE_RUN) > $(SIZE_DIR)/borders.log 2>&1 || { tail -30 $(SIZE_DIR)/borders.log; false; }
	@touch $@

size-report: $(SIZE_DIR)/borders.done
	@$(SIZE_REPORT) --log $(BUILD)/synth.log --out $(SIZE_DIR)/units.txt $(BUILD)/synth.v

# the report must fail on a register of no unit and on a count that the synthesis log does not give
size-report-bad: $(SIZE_DIR)/borders.done
	@sed -e '0,/^\( *sg13g2_dfrbpq_1 \\$(INSTANCE_PATTERN)\)u_combiner\./s//\1u_unknown./' $(BUILD)/synth.v > $(SIZE_DIR)/bad_unit.v
	@! cmp -s $(BUILD)/synth.v $(SIZE_DIR)/bad_unit.v
	@! $(SIZE_REPORT) --log $(BUILD)/synth.log $(SIZE_DIR)/bad_unit.v > $(SIZE_DIR)/bad_unit.log
	@grep -q "FAIL.*u_unknown.*belongs to no unit" $(SIZE_DIR)/bad_unit.log
	@sed -E 's/^cells ([0-9]+)$$/cells 1\1/' $(BUILD)/synth.log > $(SIZE_DIR)/bad_count.log
	@! $(SIZE_REPORT) --log $(SIZE_DIR)/bad_count.log $(BUILD)/synth.v > $(SIZE_DIR)/bad_count.out
	@grep -q "FAIL the flow netlist's .* differ from the log's" $(SIZE_DIR)/bad_count.out
	@echo "size_report: fails as it should on a register of no unit and on a wrong cell count"

# sign-off's early checks on the placed DEF, and the bench
early: $(BUILD)/scan_stitch.done
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(BUILD)/scan_stitch.def --out build/signoff/$(TOP).early

# lock, design, bench, coverage and mutants need only the sources
bench:
	signoff run $(SIGNOFF_CONFIG) -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/$(TOP).bench

ci-flow: scan_stitch checks

ci: bench ci-flow equivalence early scan-shift reset-xcheck checks-selftest bench-selftest gate-enables gate-enables-bad ci-derivative

# the derivative's bench, and its flow through global placement with the floorplan, scan and equivalence checks
ci-derivative:
	@$(MAKE) --no-print-directory TOP=$(DERIVATIVE) bench ci-flow equivalence scan-shift

picture: $(BUILD)/scan_stitch.done
	PICTURE_DEF=$(BUILD)/scan_stitch.def PICTURE_PNG=$(BUILD)/placement.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1
	@scripts/mark_spares --def $(BUILD)/scan_stitch.def --resolution 2 $(BUILD)/placement.png $(BUILD)/placement.png
	@echo "picture: $(BUILD)/placement.png, spare islands in magenta"

route-picture: $(BUILD)/final.done
	PICTURE_DEF=$(BUILD)/final/$(TOP).def PICTURE_PNG=$(BUILD)/final/layout.png PICTURE_RESOLUTION=3 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/final/picture.log 2>&1
	@scripts/mark_spares --def $(BUILD)/final/$(TOP).def --resolution 3 $(BUILD)/final/layout.png $(BUILD)/final/layout.png
	@echo "picture: $(BUILD)/final/layout.png, spare islands in magenta"

route: gds route-picture

# clock tree, SRAM hold and setup of the routed design, on its extracted parasitics
clock-report: $(BUILD)/final.done
	$(LAYOUT_RUN) flow/route_report.tcl > $(BUILD)/final/clock_report.log 2>&1 || { tail -30 $(BUILD)/final/clock_report.log; false; }
	@grep -h "^clock_report:\|^timing_report:" $(BUILD)/final/clock_report.log

# the clock report must fail on a skew limit that the tree misses
clock-report-bad: $(BUILD)/final.done
	@! SKEW_LIMIT_TEST=0.1 $(LAYOUT_RUN) flow/route_report.tcl > $(BUILD)/final/clock_report_bad.log 2>&1
	@grep -q "clock_report: 1 figures over their limits" $(BUILD)/final/clock_report_bad.log
	@echo "clock_report: fails as it should with a skew limit of 0.1 ns"

# the routed layout's spare islands against the plan; the report must fail when the reach is tighter than the islands
spare-report: $(BUILD)/final.done
	$(LAYOUT_RUN) flow/spare_report.tcl > $(BUILD)/final/spare_report.log 2>&1 || { grep "^spare" $(BUILD)/final/spare_report.log | tail -30; false; }
	@grep -h "^spares: .*registers\|^spare_report:" $(BUILD)/final/spare_report.log

spare-report-bad: $(BUILD)/final.done
	@! SPARE_REACH_TEST="20 20" $(LAYOUT_RUN) flow/spare_report.tcl > $(BUILD)/final/spare_report_bad.log 2>&1
	@grep -q "^spares: beyond:" $(BUILD)/final/spare_report_bad.log
	@echo "spare_report: fails as it should with a reach of 20 um"

# Every part runs even when an earlier one fails, and the target fails if any did.
# The base and the derivative at 12 lanes are built, checked and signed off side by side, each into a log of its own
# that is printed when both have ended. With the kit's extra DRC rules a sign-off takes over an hour, most of it in
# one rule deck on one core, and its first twenty minutes are the heaviest. Two sign-offs at eight jobs each, beside
# a layout session and a density run, ran out of the machine's 48 GB. Each sign-off has six jobs here, and the base
# signs off before its checks while the derivative checks first, which keeps the heavy starts of the sign-offs apart
# (runs/019-full-rule-deck.rst).
# SIGNOFF_FLAGS = --release for a release.
# Each revision's routed netlist is then proved equal to the RTL, each second revision's also to its first, and each
# proof is seen to fail on one changed gate.
SIGNOFF_FLAGS ?=
BASE_CHECKS := spare-report spare-report-bad gate-enables gate-enables-bad scan-shift-final reset-xcheck-final checks-selftest-final clock-report \
  clock-report-bad integration-check integration-check-bad reset-split reset-split-bad
ECO_CHECKS := eco-spare-report eco-scan-shift eco-reset-xcheck eco-checks-selftest eco-clock-report eco-clock-report-bad check-frozen-grid \
  check-frozen-grid-bad eco-gate-enables eco-gate-enables-bad integration-check-eco integration-check-bad-eco reset-split-eco \
  reset-split-eco-bad
DERIVATIVE := vetchling_lanes12

SIGNOFF_JOBS := 6

signoff:
	@mkdir -p build/signoff; status=0; \
	echo "signoff: $(TOP) and $(DERIVATIVE) side by side, logs in build/signoff/$(TOP).log and build/signoff/$(DERIVATIVE).log"; \
	$(MAKE) --no-print-directory signoff-top SIGNOFF_ORDER=first > build/signoff/$(TOP).log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory TOP=$(DERIVATIVE) signoff-top > build/signoff/$(DERIVATIVE).log 2>&1 & derivative=$$!; \
	wait $$base || status=1; \
	wait $$derivative || status=1; \
	cat build/signoff/$(TOP).log build/signoff/$(DERIVATIVE).log; \
	exit $$status

signoff-derivative:
	@$(MAKE) --no-print-directory TOP=$(DERIVATIVE) signoff-top

# One top: each revision that it has is checked and signed off, and the second revision's routed netlist is proved
# equal to the RTL through the stitched netlist, and to the first revision's. SIGNOFF_ORDER = first signs off ahead
# of the checks.
SIGNOFF_ORDER ?= last
SIGNOFF_RUNS = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP) || status=1; \
  $(if $(ECO_CONFIG),signoff run signoff/$(TOP)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_eco || status=1;)

signoff-top: route handoff $(if $(ECO_CONFIG),eco handoff-eco)
	@status=0; \
	$(if $(filter first,$(SIGNOFF_ORDER)),$(SIGNOFF_RUNS)) \
	$(MAKE) --no-print-directory -k $(BASE_CHECKS) $(if $(ECO_CONFIG),$(ECO_CHECKS)) || status=1; \
	$(MAKE) --no-print-directory -k equivalence-final equivalence-final-bad equivalence-test-mode-bad || status=1; \
	$(if $(ECO_CONFIG),$(MAKE) --no-print-directory -k equivalence-final equivalence-final-bad EQUIVALENCE_BUILD=$(ECO_BUILD) || status=1;) \
	$(if $(ECO_CONFIG),$(MAKE) --no-print-directory -k equivalence-revisions equivalence-revisions-bad || status=1;) \
	$(if $(filter first,$(SIGNOFF_ORDER)),,$(SIGNOFF_RUNS)) \
	exit $$status

clean:
	rm -rf $(BUILD) $(BUILD)_eco

FORCE:

include scripts/checks.mk
include scripts/handoff.mk
include scripts/reset_split.mk
include eco/eco.mk
include tools/equivalence.mk
include tools/power.mk
