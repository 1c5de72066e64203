# power of each revision's routed database with the workload's activity, included by Makefile after its own variables

POWER_THREADS := 4
POWER_RELEASE := release-1.1
POWER_BUILD_COMMAND := $(if $(filter $(BASE_TOP),$(TOP)),make route eco handoff handoff-eco,make TOP=$(TOP) route handoff$(if $(ECO_CONFIG), eco handoff-eco))
# the bench, its files and its defines from the top's design description
POWER_BENCH_TOP := $(shell $(PYTHON_EXE) -c 'import json; print(json.load(open("$(DESIGN_DESCRIPTION)"))["bench"]["top"])')
POWER_BENCH := $(shell $(PYTHON_EXE) -c 'import json; print(*json.load(open("$(DESIGN_DESCRIPTION)"))["bench"]["files"])')
POWER_DEFINES := $(shell $(PYTHON_EXE) -c 'import json; print(*(f"-D {name}={value}" for name, value in \
  json.load(open("$(DESIGN_DESCRIPTION)"))["bench"].get("defines", {}).items()))')
# the base's revisions are base and eco, a derivative's are named by its top, and its second by the top and _eco
POWER_REVISION := $(if $(filter $(BASE_TOP),$(TOP)),base,$(TOP))
POWER_ECO_REVISION := $(if $(filter $(BASE_TOP),$(TOP)),eco,$(TOP)_eco)
POWER_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The workload in four states and zero delay, FUNCTIONAL for the SRAM models' view without timing checks.
POWER_SIMULATION = $(SIMULATOR) sim -f sources.f --top $(POWER_BENCH_TOP) -D FUNCTIONAL $(POWER_DEFINES) -nospecify \
  --timescale 1ns/1ps --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) \
  --activity activity.saif --activity-scope $(POWER_BENCH_TOP).dut +test=workload +seed=1 +period_ns=$(1)

# power in OpenSTA, which sign-off's power check runs too
POWER_ANALYSIS = PERIOD=$(2) POWER_NETLIST=$(5) POWER_SPEF=$(1)/final/$(TOP).spef POWER_SAIF=$(3) POWER_TSV=$(4) \
  sta -no_splash -exit flow/power_report.tcl

power_report = scripts/power_report --netlist $(3) --saif $(1)/power/activity.saif --power $(1)/power/power.tsv \
  --simulation-log $(1)/power/simulation/simulation.log --period $(2) --revision $(4) \
  --time $(1)/power/simulation.time --time $(1)/power/analysis.time --release runs/power/$(POWER_RELEASE)-$(4).json

# rules of one revision: target suffix, build folder, core period, routed netlist, name
define power_revision
.PHONY: power-report$(1) power-record$(1) power-corners$(1)

$(2)/power/activity.saif: $(4) $(POWER_BENCH) $(DESIGN_DESCRIPTION) tools/power.mk
	@echo "power-report$(1): workload on $(4) at $(3) ns"
	@rm -rf $(2)/power/simulation $$@ && mkdir -p $(2)/power/simulation
	@printf '%s\n' $(abspath $(POWER_MODELS) $(4) $(POWER_BENCH)) > $(2)/power/simulation/sources.f
	@cd $(2)/power/simulation && start=$$$$(date +%s) \
	  && { $(call POWER_SIMULATION,$(3)) > simulation.log 2>&1; status=$$$$?; } \
	  && echo "simulation $$$$(( $$$$(date +%s) - start ))" > ../simulation.time \
	  && grep -qx "BENCH PASS" simulation.log && [ $$$$status -eq 0 ] && [ -s activity.saif ] \
	  || { tail -20 simulation.log; echo "power_report: FAIL no BENCH PASS or no activity from $(4)"; false; }
	@mv $(2)/power/simulation/activity.saif $$@

$(2)/power/power.tsv: $(2)/power/activity.saif $(4) flow/power_report.tcl constraints/vetchling_func.sdc
	@echo "power-report$(1): power of $(2)/final/$(TOP).odb at the typical corner"
	@start=$$$$(date +%s) && { $(call POWER_ANALYSIS,$(2),$(3),$$<,$$@,$(4)) > $(2)/power/analysis.log 2>&1 \
	  || { tail -20 $(2)/power/analysis.log; false; }; } \
	  && echo "power analysis $$$$(( $$$$(date +%s) - start ))" > $(2)/power/analysis.time

power-report$(1): $(2)/power/power.tsv
	@$(call power_report,$(2),$(3),$(4),$(5)) --out $(2)/power

# the same activity at the slow and fast corners, on the extraction scaled as the timing corners read it
power-corners$(1): $(2)/power/activity.saif $(4)
	@for corner in slow fast; do \
	  POWER_CORNER=$$$$corner PERIOD=$(3) POWER_NETLIST=$(4) POWER_SPEF=$(2)/final/$(TOP)_$$$$corner.spef POWER_SAIF=$$< \
	    POWER_TSV=$(2)/power/power_$$$$corner.tsv sta -no_splash -exit flow/power_report.tcl > $(2)/power/analysis_$$$$corner.log 2>&1 \
	    || { tail -20 $(2)/power/analysis_$$$$corner.log; exit 1; }; \
	  total=$$$$(awk -F'\t' '$$$$1 == "end" { ended = 1 } NF == 8 && $$$$3 ~ /^[0-9]/ { sum += $$$$3 + $$$$4 + $$$$5 } \
	    END { if (ended) printf "%.2f", sum * 1e3 }' $(2)/power/power_$$$$corner.tsv); \
	  test -n "$$$$total" || { echo "power-corners$(1): no complete table $(2)/power/power_$$$$corner.tsv"; exit 1; }; \
	  echo "power-corners$(1): $(5) at $$$$corner, $$$$total mW, workload activity at $(3) ns"; \
	done

# the figures of this build as the release's, in the committed file that the report's first column reads
power-record$(1): $(2)/power/power.tsv
	@mkdir -p runs/power
	@$(call power_report,$(2),$(3),$(4),$(5)) --out $(2)/power --record runs/power/$(POWER_RELEASE)-$(5).json \
	  --made-by "make power-record$(1); $(2) at commit $$$$(git rev-parse --short HEAD), made by $(POWER_BUILD_COMMAND)"
endef

$(eval $(call power_revision,,$(BUILD),$(PERIOD),$(FINAL_NETLIST),$(POWER_REVISION)))
ifneq ($(ECO_CONFIG),)
$(eval $(call power_revision,-eco,$(ECO_BUILD),$(ECO_PERIOD),$(ECO_NETLIST),$(POWER_ECO_REVISION)))
endif

# the report must fail on a missing activity file, in the power analysis and in the grouping, and on a truncated table
POWER_BAD := $(BUILD)/power_bad

power-report-bad: $(BUILD)/power/power.tsv
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)
	@! $(call POWER_ANALYSIS,$(BUILD),$(PERIOD),$(POWER_BAD)/missing.saif,$(POWER_BAD)/missing.tsv,$(FINAL_NETLIST)) \
	  > $(POWER_BAD)/missing_analysis.log 2>&1
	@grep -q "power_report: no activity file $(POWER_BAD)/missing.saif" $(POWER_BAD)/missing_analysis.log
	@! $(call power_report,$(BUILD),$(PERIOD),$(FINAL_NETLIST),$(POWER_REVISION)) --saif $(POWER_BAD)/missing.saif \
	  --out $(POWER_BAD)/missing > $(POWER_BAD)/missing.log
	@grep -q "power_report: FAIL no activity file $(POWER_BAD)/missing.saif" $(POWER_BAD)/missing.log
	@head -c 2000000 $(BUILD)/power/power.tsv > $(POWER_BAD)/truncated.tsv
	@! $(call power_report,$(BUILD),$(PERIOD),$(FINAL_NETLIST),$(POWER_REVISION)) --power $(POWER_BAD)/truncated.tsv \
	  --out $(POWER_BAD)/truncated > $(POWER_BAD)/truncated.log
	@grep -q "power_report: FAIL .*truncated.tsv .*truncated" $(POWER_BAD)/truncated.log
	@echo "power_report: fails as it should on a missing activity file and on a truncated power table"

.PHONY: power-report-bad
