# Equivalence of a routed revision with the RTL, by eqcheck in functional mode. EQUIVALENCE_BUILD is the revision's
# build folder, which holds final/$(TOP).odb, and EQUIVALENCE_RTL the sources that it is proved against.

EQUIVALENCE_BUILD ?= $(BUILD)
EQUIVALENCE_RTL ?= $(RTL_SOURCES)
EQUIVALENCE_HINTS ?= $(BUILD)/hints
EQUIVALENCE_DATABASE = $(abspath $(EQUIVALENCE_BUILD))/final/$(TOP).odb
EQUIVALENCE_FINAL_SCRIPT := tools/equivalence_final.tcl
EQUIVALENCE_FINAL_JOB := tools/equivalence_final.yaml
EQUIVALENCE_FINAL_WALL_S := 1800
EQUIVALENCE_FINAL_DIR = $(realpath $(EQUIVALENCE_BUILD))/equivalence_final
EQUIVALENCE_FINAL_BAD_DIR = $(realpath $(EQUIVALENCE_BUILD))/equivalence_final_bad

# the base build is brought up to date first, another revision is taken as it stands
EQUIVALENCE_FINAL_NEEDS = $(if $(filter $(BUILD),$(EQUIVALENCE_BUILD)),$(BUILD)/final.done)

.PHONY: equivalence-final equivalence-final-bad

# Inputs in folder $(1): libraries, hints, the reference without scan_out, and the routed netlist without scan_out
# and cells that have no function. eqcheck refuses paths through links and inputs in its working folder, so the
# folder is a real path and the inputs lie in in/.
define equivalence_final_inputs
@test -f $(EQUIVALENCE_DATABASE) || { echo "equivalence-final: $(EQUIVALENCE_DATABASE) is missing"; false; }
@test -d "$(EQUIVALENCE_HINTS)" || { echo "equivalence-final: hints $(EQUIVALENCE_HINTS) are missing"; false; }
@rm -rf $(1) && mkdir -p $(1)/in
@cp $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(1)/in/sg13g2_stdcell.lib
@$(foreach macro,$(MACROS),cp $(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib $(1)/in/$(macro).lib;)
@cp -r $(EQUIVALENCE_HINTS) $(1)/in/hints
@$(REFERENCE_RUN) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --remove-port scan_out --findings $(1)/findings.txt \
  -o $(1)/in/reference.v $(EQUIVALENCE_RTL) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; false; }
@EQUIVALENCE_DATABASE=$(EQUIVALENCE_DATABASE) EQUIVALENCE_NETLIST=$(1)/in/netlist.v $(LAYOUT_RUN) $(EQUIVALENCE_FINAL_SCRIPT) \
  > $(1)/netlist.log 2>&1 || { tail -20 $(1)/netlist.log; false; }
@sed -e 's/^budget_wall_s: .*/budget_wall_s: $(EQUIVALENCE_FINAL_WALL_S)/' -e 's/^threads: .*/threads: $(THREADS)/' \
  $(EQUIVALENCE_FINAL_JOB) > $(1)/job.yaml
endef

# Runs the job in folder $(1) and prints its verdict, with the time the checker took. Only exit 0 passes.
define equivalence_final_run
@cd $(1) && start=$$(date +%s); $(EQUIVALENCE_RUN) job.yaml > run.log 2>&1; status=$$?; \
  verdict=$$(grep -h "Verdict: " run.log | tail -1 | sed 's/.*Verdict: //'); \
  echo "$(2): $${verdict:-no verdict} [$(EQUIVALENCE_BUILD), $$(( $$(date +%s) - start )) s]"; \
  echo $$status > status
endef

equivalence-final: $(EQUIVALENCE_FINAL_NEEDS)
	@test -d "$(EQUIVALENCE_BUILD)" || { echo "equivalence-final: no folder $(EQUIVALENCE_BUILD)"; false; }
	$(call equivalence_final_inputs,$(EQUIVALENCE_FINAL_DIR))
	$(call equivalence_final_run,$(EQUIVALENCE_FINAL_DIR),equivalence-final)
	@test "$$(cat $(EQUIVALENCE_FINAL_DIR)/status)" = 0

# The proof must fail on a copy of the routed netlist in which one NAND2 has become a NOR2: the checker has to end
# with exit 1 (not equivalent) and say so, where a time-out or a refusal would end otherwise.
equivalence-final-bad: $(EQUIVALENCE_FINAL_NEEDS)
	@test -d "$(EQUIVALENCE_BUILD)" || { echo "equivalence-final-bad: no folder $(EQUIVALENCE_BUILD)"; false; }
	$(call equivalence_final_inputs,$(EQUIVALENCE_FINAL_BAD_DIR))
	@cd $(EQUIVALENCE_FINAL_BAD_DIR)/in && awk '!changed && $$1 == "sg13g2_nand2_1" { sub(/sg13g2_nand2_1/, "sg13g2_nor2_1"); \
	  changed = $$2 } { print } END { print changed > "../changed_gate" }' netlist.v > netlist_bad.v && mv netlist_bad.v netlist.v
	@test -s $(EQUIVALENCE_FINAL_BAD_DIR)/changed_gate || { echo "equivalence-final-bad: no NAND2 to change"; false; }
	$(call equivalence_final_run,$(EQUIVALENCE_FINAL_BAD_DIR),equivalence-final-bad)
	@test "$$(cat $(EQUIVALENCE_FINAL_BAD_DIR)/status)" = 1 || { echo "equivalence-final-bad: exit $$(cat $(EQUIVALENCE_FINAL_BAD_DIR)/status), where 1 was due"; false; }
	@grep -q "Verdict: NOT EQUIVALENT" $(EQUIVALENCE_FINAL_BAD_DIR)/run.log || { echo "equivalence-final-bad: no failing verdict"; false; }
	@echo "equivalence-final-bad: fails as it should with gate $$(cat $(EQUIVALENCE_FINAL_BAD_DIR)/changed_gate) changed from NAND2 to NOR2"
