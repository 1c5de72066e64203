# Second revision at 138.24 MHz: timing ECO rounds on a top's routed database, each a stage of its own, then fill
# and checks. A top has a second revision when signoff/$(TOP)_eco.toml configures one (ECO_CONFIG, Makefile).
# Included by Makefile after its own variables.

ifneq ($(ECO_CONFIG),)
ECO_BUILD := build/$(TOP)_eco
ECO_PERIOD := 7.233
# Round N of the base is eco/round_N.tcl, a derivative's eco/$(TOP)/round_N.tcl, on the round before it or on the
# top's routed database for the first; each is listed here and gets its stage below.
ECO_SCRIPTS := $(if $(filter $(BASE_TOP),$(TOP)),eco,eco/$(TOP))
ECO_ROUNDS_$(BASE_TOP) := round_1
ECO_ROUNDS_vetchling_lanes12 := round_1
ECO_ROUNDS := $(ECO_ROUNDS_$(TOP))
ECO_LAST := $(if $(ECO_ROUNDS),$(lastword $(ECO_ROUNDS)),../$(TOP)/final/$(TOP))
ECO_LAST_DONE := $(if $(ECO_ROUNDS),$(ECO_BUILD)/$(ECO_LAST).done,$(BUILD)/final.done)
ECO_ENV = BUILD_DIR=$(abspath $(ECO_BUILD)) PERIOD=$(ECO_PERIOD)
ECO_COMMON := eco/open.tcl eco/close.tcl eco/report.tcl flow/extract.tcl $(LAYOUT_COMMON)
ECO_BASE_DEF := $(BUILD)/final/$(TOP).def
ECO_WORDS := -- THREADS=$(THREADS) PERIOD=$(ECO_PERIOD)

.PHONY: eco eco-rounds eco-start-report eco-picture check-frozen-grid check-frozen-grid-bad $(ECO_ROUNDS)

# a round reads the one before, and the first the base's final database
eco_number = $(subst round_,,$(1))
eco_before = $(if $(filter 1,$(call eco_number,$(1))),,round_$(word $(call eco_number,$(1)),0 1 2 3 4 5 6 7 8 9))
eco_previous = $(if $(call eco_before,$(1)),$(call eco_before,$(1)),../$(TOP)/final/$(TOP))
eco_previous_done = $(if $(call eco_before,$(1)),$(ECO_BUILD)/$(call eco_before,$(1)).done,$(BUILD)/final.done)
eco_previous_path = $(if $(call eco_before,$(1)),$(ECO_BUILD)/$(call eco_before,$(1)),$(BUILD)/final/$(TOP))
define eco_round
$(ECO_BUILD)/$(1).hash: FORCE | $(3)
	@mkdir -p $(ECO_BUILD)
	@scripts/stamp $$@ $(ECO_SCRIPTS)/$(1).tcl $(ECO_COMMON) $(4).odb $(4).spef $(ECO_WORDS)
$(ECO_BUILD)/$(1).done: $(ECO_BUILD)/$(1).hash
	@echo "eco: $(1)"
	@$(ECO_ENV) ECO_START=$(2) $(LAYOUT_RUN) $(ECO_SCRIPTS)/$(1).tcl > $(ECO_BUILD)/$(1).log 2>&1 || { tail -30 $(ECO_BUILD)/$(1).log; false; }
	@for mode in func shift; do \
	  $(ECO_ENV) ECO_REPORT=$(1) MODE=$$$$mode $(LAYOUT_RUN) eco/report.tcl > $(ECO_BUILD)/$(1)_$$$$mode.log 2>&1 \
	    || { tail -30 $(ECO_BUILD)/$(1)_$$$$mode.log; exit 1; }; \
	  grep -h "^eco_report:" $(ECO_BUILD)/$(1)_$$$$mode.log; \
	done
	@grep -h "^eco:" $(ECO_BUILD)/$(1).log
	@scripts/eco_changes --base $(ECO_BASE_DEF) --label $(1) $(4).def $(ECO_BUILD)/$(1).def > $(ECO_BUILD)/$(1)_changes.txt
	@scripts/eco_changes --base $(ECO_BASE_DEF) --label "base to $(1)" $(ECO_BASE_DEF) $(ECO_BUILD)/$(1).def > $(ECO_BUILD)/$(1)_total.txt
	@head -1 $(ECO_BUILD)/$(1)_changes.txt $(ECO_BUILD)/$(1)_total.txt | grep "^eco_changes"
	@touch $$@
$(1): $(ECO_BUILD)/$(1).done
endef

$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round),$(call eco_previous,$(round)),$(call eco_previous_done,$(round)),$(call eco_previous_path,$(round)))))

eco-rounds: $(ECO_LAST_DONE)

# The base's routed database timed at the second revision's period, with the same reports as a round: the paths
# that the first round starts from (worst 200 setup endpoints at the slow corner, worst 50 hold at the fast one).
$(ECO_BUILD)/start.hash: FORCE | $(BUILD)/final.done
	@mkdir -p $(ECO_BUILD)
	@scripts/stamp $@ eco/report.tcl $(LAYOUT_COMMON) $(BUILD)/final/$(TOP).odb $(BUILD)/final/$(TOP).spef $(ECO_WORDS)
$(ECO_BUILD)/start.done: $(ECO_BUILD)/start.hash
	@for mode in func shift; do \
	  $(ECO_ENV) ECO_REPORT=../$(TOP)/final/$(TOP) MODE=$$mode $(LAYOUT_RUN) eco/report.tcl > $(ECO_BUILD)/start_$$mode.log 2>&1 \
	    || { tail -30 $(ECO_BUILD)/start_$$mode.log; exit 1; }; \
	  grep -h "^eco_report:" $(ECO_BUILD)/start_$$mode.log | sed 's|../$(TOP)/final/$(TOP)|base|'; \
	done
	@touch $@

# The same database in sign-off's timer at the new period, each mode at each corner in a session of its own (the six
# side by side), with the first revision's handed netlist, its extraction at each corner and its reference registers.
$(ECO_BUILD)/start_corners.hash: FORCE | $(BUILD)/handoff.done
	@mkdir -p $(ECO_BUILD)
	@scripts/stamp $@ scripts/mode_report.tcl constraints/vetchling_func.sdc constraints/vetchling_shift.sdc $(BUILD)/handoff/$(TOP).v \
	  $(BUILD)/final/$(TOP).spef $(BUILD)/final/$(TOP)_slow.spef $(BUILD)/final/$(TOP)_fast.spef $(BUILD)/final/reference_pins.tcl $(ECO_WORDS)
$(ECO_BUILD)/start_corners.done: $(ECO_BUILD)/start_corners.hash
	@rm -rf $(ECO_BUILD)/start_corners && mkdir -p $(ECO_BUILD)/start_corners
	@failed=0; \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),REPORT_MODE=$(mode) REPORT_CORNER=$(corner) PERIOD=$(ECO_PERIOD) \
	  REPORT_NETLIST=$(BUILD)/handoff/$(TOP).v REPORT_SPEF=$(BUILD)/final/$(call corner_spef,$(corner)) REPORT_LIBERTY="$(call kit_liberty,$(corner))" \
	  REPORT_SDC=constraints/vetchling_$(mode).sdc REFERENCE_PINS=$(abspath $(BUILD))/final/reference_pins.tcl \
	  sta -no_splash -exit scripts/mode_report.tcl > $(ECO_BUILD)/start_corners/$(mode)_$(corner).log 2>&1 & \
	  pids="$$pids $$!";)) \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	test $$failed = 0 || { tail -5 $(ECO_BUILD)/start_corners/*.log; false; }
	@grep -h "^mode_report: [a-z]* [a-z]* setup" $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(ECO_BUILD)/start_corners/$(mode)_$(corner).log)) \
	  | sed 's/^mode_report:/eco_start: at $(ECO_PERIOD) ns,/' | tee $(ECO_BUILD)/start_corners/figures.txt
	@touch $@

eco-start-report: $(ECO_BUILD)/start.done $(ECO_BUILD)/start_corners.done

$(ECO_BUILD)/final.hash: FORCE | $(ECO_LAST_DONE)
	@mkdir -p $(ECO_BUILD)
	@scripts/stamp $@ eco/final.tcl flow/supplies.tcl flow/extract.tcl $(REPORTS) $(LAYOUT_COMMON) $(ECO_BUILD)/$(ECO_LAST).odb $(ECO_WORDS)
$(ECO_BUILD)/final.done: $(ECO_BUILD)/final.hash
	@echo "eco: final"
	@$(ECO_ENV) ECO_START=$(ECO_LAST) $(LAYOUT_RUN) eco/final.tcl > $(ECO_BUILD)/final.log 2>&1 || { tail -30 $(ECO_BUILD)/final.log; false; }
	@grep -h "^timing_report:" $(ECO_BUILD)/final.log
	@touch $@

$(ECO_BUILD)/gds.hash: FORCE | $(ECO_BUILD)/final.done
	@scripts/stamp $@ flow/gds.py $(ECO_BUILD)/final/$(TOP).def $(ECO_WORDS)
$(ECO_BUILD)/gds.done: $(ECO_BUILD)/gds.hash
	@echo "eco: gds"
	@BUILD_DIR=$(abspath $(ECO_BUILD)) $(PYTHON_EXE) flow/gds.py > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; false; }
	@tail -1 $(ECO_BUILD)/gds.log
	@touch $@

eco-picture: $(ECO_BUILD)/final.done
	PICTURE_DEF=$(ECO_BUILD)/final/$(TOP).def PICTURE_PNG=$(ECO_BUILD)/final/layout.png PICTURE_RESOLUTION=3 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(ECO_BUILD)/final/picture.log 2>&1
	@scripts/mark_spares --def $(ECO_BUILD)/final/$(TOP).def --resolution 3 $(ECO_BUILD)/final/layout.png $(ECO_BUILD)/final/layout.png
	@echo "picture: $(ECO_BUILD)/final/layout.png, spare islands in magenta"

eco: $(ECO_BUILD)/start.done $(ECO_BUILD)/start_corners.done $(ECO_BUILD)/gds.done eco-picture check-frozen-grid

# the macros' places and the supply wiring, which sign-off's frozen check does not compare
check-frozen-grid: $(ECO_BUILD)/final.done
	scripts/check_frozen_grid $(ECO_BASE_DEF) $(ECO_BUILD)/final/$(TOP).def

# the check must fail on a moved macro and on a moved supply stripe
check-frozen-grid-bad: $(ECO_BUILD)/final.done
	@sed -e '/u_residual_a0_sic.u_macro RM_IHPSG13/s/FIXED ( \([0-9]*\) /FIXED ( 1\1 /' $(ECO_BUILD)/final/$(TOP).def > $(ECO_BUILD)/bad_macro.def
	@! scripts/check_frozen_grid $(ECO_BASE_DEF) $(ECO_BUILD)/bad_macro.def > $(ECO_BUILD)/bad_macro.log
	@grep -q "FAIL macro $(INSTANCE_PATTERN)u_residual_a0_sic\.u_macro" $(ECO_BUILD)/bad_macro.log
	@sed -e '0,/NEW Metal5 2000 + SHAPE STRIPE ( \([0-9]*\) /s//NEW Metal5 2000 + SHAPE STRIPE ( 1\1 /' $(ECO_BUILD)/final/$(TOP).def > $(ECO_BUILD)/bad_grid.def
	@! scripts/check_frozen_grid $(ECO_BASE_DEF) $(ECO_BUILD)/bad_grid.def > $(ECO_BUILD)/bad_grid.log
	@grep -q "FAIL .* supply nets' wiring differ" $(ECO_BUILD)/bad_grid.log
	@echo "check_frozen_grid: fails as it should on a moved macro and a moved supply stripe"

# the project's own checks on the second revision's routed netlist and tree
ECO_NETLIST := $(ECO_BUILD)/dft/final.v

$(ECO_NETLIST): $(ECO_BUILD)/final.done scripts/write_netlist.tcl
	@mkdir -p $(ECO_BUILD)/dft
	BUILD_DIR=$(abspath $(ECO_BUILD)) THREADS=$(CHECK_THREADS) NETLIST_DEF=$(ECO_BUILD)/final/$(TOP).def NETLIST_VERILOG=$@ \
	  openroad -no_splash -exit scripts/write_netlist.tcl > $(ECO_BUILD)/dft/write_final_netlist.log 2>&1 || { tail -20 $(ECO_BUILD)/dft/write_final_netlist.log; false; }

eco-scan-shift: $(ECO_NETLIST)
	$(CHECK_RUN) scripts/scan_shift --chain-report $(BUILD)/scan_stitch.log --work $(ECO_BUILD)/dft/scan_shift_final $(ECO_NETLIST)

eco-reset-xcheck: $(ECO_NETLIST)
	$(CHECK_RUN) scripts/reset_xcheck --work $(ECO_BUILD)/dft/reset_xcheck_final $(ECO_NETLIST)

# both checks' bad inputs, cut from the second revision's routed netlist
eco-checks-selftest: $(ECO_NETLIST)
	$(CHECK_RUN) tests/checks_selftest.sh $(ECO_NETLIST) $(ECO_NETLIST) $(ECO_BUILD)/dft/selftest_final

eco-clock-report: $(ECO_BUILD)/final.done
	$(ECO_ENV) $(LAYOUT_RUN) flow/route_report.tcl > $(ECO_BUILD)/final/clock_report.log 2>&1 || { tail -30 $(ECO_BUILD)/final/clock_report.log; false; }
	@grep -h "^clock_report:\|^timing_report:" $(ECO_BUILD)/final/clock_report.log

# the second revision keeps the first's spare islands
eco-spare-report: $(ECO_BUILD)/final.done
	$(ECO_ENV) $(LAYOUT_RUN) flow/spare_report.tcl > $(ECO_BUILD)/final/spare_report.log 2>&1 || { grep "^spare" $(ECO_BUILD)/final/spare_report.log | tail -30; false; }
	@grep -h "^spares: .*registers\|^spare_report:" $(ECO_BUILD)/final/spare_report.log

# the clock report must fail on a skew limit that the tree misses
eco-clock-report-bad: $(ECO_BUILD)/final.done
	@! SKEW_LIMIT_TEST=0.1 $(ECO_ENV) $(LAYOUT_RUN) flow/route_report.tcl > $(ECO_BUILD)/final/clock_report_bad.log 2>&1
	@grep -q "clock_report: 1 figures over their limits" $(ECO_BUILD)/final/clock_report_bad.log
	@echo "clock_report: fails as it should on the second revision with a skew limit of 0.1 ns"

# where the clock gates' enables come from in the routed netlist, and the check's bad run on it
eco-gate-enables: $(ECO_NETLIST)
	@ENABLE_NETLIST=$(ECO_NETLIST) $(GATE_ENABLES) > $(ECO_BUILD)/dft/gate_enables.log 2>&1 || { tail -5 $(ECO_BUILD)/dft/gate_enables.log; false; }
	@grep "^gate_enable_sources:" $(ECO_BUILD)/dft/gate_enables.log

eco-gate-enables-bad: $(ECO_NETLIST)
	@! ENABLE_BREAK=1 ENABLE_NETLIST=$(ECO_NETLIST) $(GATE_ENABLES) > $(ECO_BUILD)/dft/gate_enables_bad.log 2>&1
	@grep -q "FAIL 1 gates have an enable that the tester does not set" $(ECO_BUILD)/dft/gate_enables_bad.log \
	  || { tail -5 $(ECO_BUILD)/dft/gate_enables_bad.log; false; }
	@echo "gate_enable_sources: fails as it should on the second revision with $$(grep -o 'clockgate[^ ]* enable moved onto SRAM output' $(ECO_BUILD)/dft/gate_enables_bad.log)"

.PHONY: eco-spare-report eco-scan-shift eco-reset-xcheck eco-checks-selftest eco-clock-report eco-clock-report-bad eco-gate-enables eco-gate-enables-bad

else

# a top without signoff/$(TOP)_eco.toml has no second revision
ECO_TARGETS := eco eco-rounds eco-start-report eco-picture check-frozen-grid check-frozen-grid-bad eco-spare-report eco-scan-shift \
  eco-reset-xcheck eco-checks-selftest eco-clock-report eco-clock-report-bad eco-gate-enables eco-gate-enables-bad \
  equivalence-revisions equivalence-revisions-bad handoff-eco views-eco reference-pins-eco \
  mode-report-eco integration-check-eco integration-check-bad-eco power-report-eco power-corners-eco power-record-eco

.PHONY: $(ECO_TARGETS)

$(ECO_TARGETS):
	@echo "$@: $(TOP) has no second revision (no signoff/$(TOP)_eco.toml)"; false
endif
