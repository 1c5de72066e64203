# views for the chip and their integration check, one rule set a revision, included by Makefile after its own variables

HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_VIEWS = $(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(CELL_CORNER_$(corner)).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(TOP)_$(mode).sdc) $(TOP)_pins.txt

CELL_CORNER_slow := slow_1p08V_125C
CELL_CORNER_typ := typ_1p20V_25C
CELL_CORNER_fast := fast_1p32V_m40C
MACRO_CORNER_slow := slow_1p08V_125C
MACRO_CORNER_typ := typ_1p20V_25C
MACRO_CORNER_fast := fast_1p32V_m55C
kit_liberty = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELL_CORNER_$(1)).lib \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_$(MACRO_CORNER_$(1)).lib)

# one layout session: build folder, period, target suffix, settings, log name
handoff_layout = { BUILD_DIR=$(abspath $(1)) PERIOD=$(2) HANDOFF_TARGET=handoff$(3) REFERENCE_PINS=$(abspath $(1))/final/reference_pins.tcl \
  $(4) $(LAYOUT_RUN) flow/handoff.tcl \
  > $(1)/handoff/$(5).log 2>&1 || { tail -20 $(1)/handoff/$(5).log; false; }; }

# one timing session on the handed views, which fails on any warning: handoff folder, SDC, mode, corner, log folder
# the slow and fast corners read the SPEF with their own capacitance scale, typical the extracted one
corner_spef = $(if $(filter typ,$(1)),$(TOP).spef,$(TOP)_$(1).spef)
integration_sta = { CHECK_SDC=$(2) CHECK_MODE=$(3) CHECK_CORNER=$(4) CHECK_NETLIST=$(1)/$(TOP).v CHECK_SPEF=$(1)/$(call corner_spef,$(4)) \
  CHECK_LIBERTY="$(call kit_liberty,$(4))" sta -no_splash -exit scripts/integration_check.tcl > $(5)/$(3)_$(4).log 2>&1 \
  || { tail -20 $(5)/$(3)_$(4).log; false; }; } && ! grep -E "^(Warning|Error)" $(5)/$(3)_$(4).log

# rules of one revision: target suffix, build folder, core period, committed views folder, stage of its routed database
define handoff_revision
.PHONY: handoff$(1) views$(1) mode-report$(1) integration-check$(1) integration-check-bad$(1) reference-pins$(1)

# The register that each clock's port budgets count from in each mode, chosen once with the three corners loaded.
# The mode report, the hand-off views and sign-off read it through REFERENCE_PINS.
$(2)/reference.hash: FORCE | $(5)
	@scripts/stamp $$@ flow/reference_pins.tcl flow/report_procs.tcl $(LAYOUT_COMMON) $(2)/final/$(TOP).odb \
	  $(2)/final/$(TOP).spef $(2)/final/$(TOP)_slow.spef $(2)/final/$(TOP)_fast.spef -- PERIOD=$(3)
$(2)/reference.done: $(2)/reference.hash
	@rm -f $(2)/final/reference_pins.tcl $(2)/final/reference_pins.log
	@$(foreach mode,$(HANDOFF_MODES),{ BUILD_DIR=$(abspath $(2)) PERIOD=$(3) MODE=$(mode) CORNERS="$(HANDOFF_CORNERS)" \
	  REFERENCE_OUT=$(abspath $(2))/final/reference_$(mode).tcl $(LAYOUT_RUN) flow/reference_pins.tcl > $(2)/final/reference_$(mode).log 2>&1 \
	  || { tail -20 $(2)/final/reference_$(mode).log; false; }; } &&) true
	@cat $(foreach mode,$(HANDOFF_MODES),$(2)/final/reference_$(mode).tcl) > $(2)/final/reference_pins.tcl
	@grep -h "^reference_pins:" $(foreach mode,$(HANDOFF_MODES),$(2)/final/reference_$(mode).log) | tee $(2)/final/reference_pins.log
	@touch $$@

reference-pins$(1): $(2)/reference.done

$(2)/handoff.hash: FORCE | $(2)/reference.done
	@scripts/stamp $$@ flow/handoff.tcl $(LAYOUT_COMMON) scripts/pin_order $(2)/final/$(TOP).odb $(2)/final/$(TOP).def \
	  $(2)/final/$(TOP).spef $(2)/final/$(TOP)_slow.spef $(2)/final/$(TOP)_fast.spef $(2)/final/$(TOP).gds \
	  $(2)/final/reference_pins.tcl -- PERIOD=$(3) handoff$(1)
$(2)/handoff.done: $(2)/handoff.hash
	@echo "handoff$(1): $(2)/handoff at $(3) ns"
	@rm -rf $(2)/handoff && mkdir -p $(2)/handoff
	@sed '/set_driving_cell/d' constraints/vetchling_func.sdc > $(2)/handoff/$(TOP)_view.sdc
	@cp $(2)/final/$(TOP).gds $(2)/final/$(TOP).spef $(2)/final/$(TOP)_slow.spef $(2)/final/$(TOP)_fast.spef $(2)/handoff/
	@$(call handoff_layout,$(2),$(3),$(1),HANDOFF=lef,lef)
	@$(call handoff_layout,$(2),$(3),$(1),HANDOFF=netlist,netlist)
	@$(foreach mode,$(HANDOFF_MODES),$(call handoff_layout,$(2),$(3),$(1),HANDOFF=sdc MODE=$(mode) CORNERS="$(HANDOFF_CORNERS)",sdc_$(mode)) &&) true
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_layout,$(2),$(3),$(1),HANDOFF=lib CORNERS=$(corner),lib_$(corner)) &&) true
	@$(PYTHON_EXE) scripts/pin_order $(2)/final/$(TOP).def handoff$(1) > $(2)/handoff/$(TOP)_pins.txt
	@cd $(2)/handoff && ls $(HANDOFF_VIEWS) $(TOP).gds $(TOP).v $(TOP)_pg.v $(TOP).spef $(TOP)_slow.spef $(TOP)_fast.spef
	@touch $$@

handoff$(1): $(2)/handoff.done

# the committed copies of the views that sign-off compares with the built ones
views$(1): $(2)/handoff.done
	@mkdir -p $(4)
	@cd $(2)/handoff && cp $(HANDOFF_VIEWS) $(CURDIR)/$(4)/
	@echo "views$(1): $(HANDOFF_VIEWS) copied to $(4)"

# the flow's own worst slacks and clock arrivals, one mode and corner a session, in sign-off's timer on the routed
# netlist and the flow's SPEF with the project's constraints
$(2)/mode_report.hash: FORCE | $(2)/handoff.done
	@scripts/stamp $$@ scripts/mode_report.tcl constraints/vetchling_func.sdc constraints/vetchling_shift.sdc $(2)/handoff/$(TOP).v \
	  $(2)/final/$(TOP).spef $(2)/final/$(TOP)_slow.spef $(2)/final/$(TOP)_fast.spef $(2)/final/reference_pins.tcl -- PERIOD=$(3)
$(2)/mode_report.done: $(2)/mode_report.hash
	@rm -rf $(2)/mode_report && mkdir -p $(2)/mode_report
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),{ REPORT_MODE=$(mode) REPORT_CORNER=$(corner) PERIOD=$(3) \
	  REPORT_NETLIST=$(2)/handoff/$(TOP).v REPORT_SPEF=$(2)/final/$(call corner_spef,$(corner)) REPORT_LIBERTY="$(call kit_liberty,$(corner))" \
	  REPORT_SDC=constraints/vetchling_$(mode).sdc REFERENCE_PINS=$(abspath $(2))/final/reference_pins.tcl \
	  sta -no_splash -exit scripts/mode_report.tcl > $(2)/mode_report/$(mode)_$(corner).log 2>&1 \
	  || { tail -20 $(2)/mode_report/$(mode)_$(corner).log; false; }; } &&)) true
	@cd $(2)/mode_report && grep -h "^mode_report:" $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner).log)) > figures.txt
	@touch $$@

mode-report$(1): $(2)/mode_report.done
	@cat $(2)/mode_report/figures.txt

# The handed netlist, SPEF and SDC with the kit's Liberty, in a timer of their own, against the flow's report.
integration-check$(1): $(2)/handoff.done $(2)/mode_report.done
	@rm -rf $(2)/integration && mkdir -p $(2)/integration
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call integration_sta,$(2)/handoff,$(2)/handoff/$(TOP)_$(mode).sdc,$(mode),$(corner),$(2)/integration) &&)) true
	@cd $(2)/integration && grep -h "^integration_check:" $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner).log)) > figures.txt
	@grep " clock " $(2)/mode_report/figures.txt $(2)/integration/figures.txt | sed 's/^[^:]*://'
	@scripts/compare_slack $(2)/mode_report/figures.txt $(2)/integration/figures.txt "$(HANDOFF_MODES)" "$(HANDOFF_CORNERS)" \
	  > $(2)/integration/compare.txt || { cat $(2)/integration/compare.txt; false; }
	@cat $(2)/integration/compare.txt

# the check must fail on a handed SDC whose clk setup uncertainty is 10 ps larger, on an SDC that sources a file, and
# on a handed SDC whose clk budgets count from another egress register
integration-check-bad$(1): $(2)/handoff.done $(2)/mode_report.done
	@rm -rf $(2)/integration_bad && mkdir -p $(2)/integration_bad
	@awk '/^set_clock_uncertainty -setup [0-9.]+ clk$$$$/ { $$$$3 = sprintf("%.6f", $$$$3 + 0.010) } { print }' \
	  $(2)/handoff/$(TOP)_func.sdc > $(2)/integration_bad/$(TOP)_func.sdc
	@! cmp -s $(2)/handoff/$(TOP)_func.sdc $(2)/integration_bad/$(TOP)_func.sdc
	@$(call integration_sta,$(2)/handoff,$(2)/integration_bad/$(TOP)_func.sdc,func,slow,$(2)/integration_bad)
	@grep -h "^integration_check:" $(2)/integration_bad/func_slow.log > $(2)/integration_bad/figures.txt
	@! scripts/compare_slack $(2)/mode_report/figures.txt $(2)/integration_bad/figures.txt func slow > $(2)/integration_bad/compare.txt
	@grep -q "^func   slow   setup .*FAIL" $(2)/integration_bad/compare.txt
	@grep "setup" $(2)/integration_bad/compare.txt
	@! CHECK_SDC=constraints/vetchling_func.sdc CHECK_MODE=func CHECK_CORNER=slow sta -no_splash -exit scripts/integration_check.tcl \
	  > $(2)/integration_bad/sourced.log 2>&1
	@grep -q "does not stand alone" $(2)/integration_bad/sourced.log
	@mkdir -p $(2)/integration_bad/pin
	@reference=$$$$(sed -n 's/.*-clock \[get_clocks {clk}\].* -reference_pin \[get_pins {\([^}]*\)}\].*/\1/p' $(2)/handoff/$(TOP)_func.sdc | sort -u); \
	  test $$$$(echo "$$$$reference" | wc -l) = 1 || { echo "integration-check-bad: not one clk reference pin in the handed SDC"; exit 1; }; \
	  other=$$$$(sed -n 's/^ *sg13g2_sdfrbpq*_[0-9] \\\($(INSTANCE_PATTERN)u_egress_packer\.[^ ]*\) .*/\1/p' $(2)/handoff/$(TOP).v | grep -vxF "$$$${reference%/CLK}" | head -1); \
	  test -n "$$$$other" || { echo "integration-check-bad: no other egress register in the handed netlist"; exit 1; }; \
	  OLD="{$$$$reference}" NEW="{$$$$other/CLK}" perl -pe 's/\Q$$$$ENV{OLD}\E/$$$$ENV{NEW}/g' \
	    $(2)/handoff/$(TOP)_func.sdc > $(2)/integration_bad/pin/$(TOP)_func.sdc; \
	  ! cmp -s $(2)/handoff/$(TOP)_func.sdc $(2)/integration_bad/pin/$(TOP)_func.sdc || { echo "integration-check-bad: the pin was not replaced"; exit 1; }; \
	  echo "integration-check-bad: clk budgets moved from $$$$reference to $$$$other/CLK"
	@$(call integration_sta,$(2)/handoff,$(2)/integration_bad/pin/$(TOP)_func.sdc,func,typ,$(2)/integration_bad/pin)
	@grep -h "^integration_check:" $(2)/integration_bad/pin/func_typ.log > $(2)/integration_bad/pin/figures.txt
	@! scripts/compare_slack $(2)/mode_report/figures.txt $(2)/integration_bad/pin/figures.txt func typ > $(2)/integration_bad/pin/compare.txt
	@grep -q "^integration_check: FAIL func typ clk reference pin" $(2)/integration_bad/pin/compare.txt
	@grep "reference pin" $(2)/integration_bad/pin/compare.txt
	@echo "integration_check: fails as it should with the clk setup uncertainty 10 ps larger, on the project's SDC, and with another clk reference pin"
endef

$(eval $(call handoff_revision,,$(BUILD),7.548,views/$(TOP),$(BUILD)/gds.done))
ifneq ($(ECO_CONFIG),)
$(eval $(call handoff_revision,-eco,$(BUILD)_eco,7.233,views/$(TOP)_eco,$(BUILD)_eco/gds.done))
endif
