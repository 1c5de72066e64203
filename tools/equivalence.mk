# Equivalence of a routed revision with the RTL, by eqcheck with scan_en at 0 and test_mode free, as a chain of two
# proofs: make equivalence proves the stitched netlist equal to the RTL (registers free to pair), and
# equivalence-final proves the routed netlist equal to that stitched netlist register by register, with the copies
# of each clock gate that the clock tree stage makes taken as copies. EQUIVALENCE_BUILD is the revision's build
# folder, which holds final/$(TOP).odb; both revisions come from the base's stitched netlist.

EQUIVALENCE_BUILD ?= $(BUILD)
EQUIVALENCE_TOP_EDIT = -e "s/^\(verilog_design[12]_top:\) .*/\1 '$(TOP)'/"
EQUIVALENCE_DATABASE = $(abspath $(EQUIVALENCE_BUILD))/final/$(TOP).odb
EQUIVALENCE_STITCHED = $(EQUIVALENCE_DIR)/in/netlist.v
EQUIVALENCE_FINAL_SCRIPT := tools/equivalence_final.tcl
EQUIVALENCE_FINAL_JOB := tools/equivalence_final.yaml
EQUIVALENCE_FINAL_WALL_S := 1200
EQUIVALENCE_FINAL_DIR = $(realpath $(EQUIVALENCE_BUILD))/equivalence_final
EQUIVALENCE_FINAL_BAD_DIR = $(realpath $(EQUIVALENCE_BUILD))/equivalence_final_bad

# the base build is brought up to date first, another revision is taken as it stands
EQUIVALENCE_FINAL_NEEDS = equivalence $(if $(filter $(BUILD),$(EQUIVALENCE_BUILD)),$(BUILD)/final.done)

.PHONY: equivalence-final equivalence-final-bad

# Both jobs name the top. The RTL proof in the Makefile reads the job that EQUIVALENCE_JOB names, so that name goes
# to a copy with the top filled in, in the build folder.
EQUIVALENCE_RTL_JOB := $(EQUIVALENCE_JOB)
EQUIVALENCE_JOB := $(BUILD)/equivalence_job.yaml

$(EQUIVALENCE_JOB): $(EQUIVALENCE_RTL_JOB)
	@mkdir -p $(BUILD)
	@sed $(EQUIVALENCE_TOP_EDIT) $< > $@

equivalence: $(EQUIVALENCE_JOB)

# Inputs in folder $(1): libraries, the stitched netlist that make equivalence proved, and the routed netlist without
# scan_out and cells that have no function. eqcheck refuses paths through links and inputs in its working folder, so
# the folder is a real path and the inputs lie in in/.
define equivalence_final_inputs
@test -f $(EQUIVALENCE_DATABASE) || { echo "equivalence-final: $(EQUIVALENCE_DATABASE) is missing"; false; }
@test -f $(EQUIVALENCE_STITCHED) || { echo "equivalence-final: $(EQUIVALENCE_STITCHED) is missing"; false; }
@grep -q "Verdict: EQUIVALENT" $(EQUIVALENCE_DIR)/run.log || { echo "equivalence-final: the stitched netlist is not proved equal to the RTL"; false; }
@rm -rf $(1) && mkdir -p $(1)/in
@cp $(EQUIVALENCE_DIR)/in/*.lib $(1)/in/
@cp $(EQUIVALENCE_STITCHED) $(1)/in/stitched.v
@EQUIVALENCE_DATABASE=$(EQUIVALENCE_DATABASE) EQUIVALENCE_NETLIST=$(1)/in/final.v $(LAYOUT_RUN) $(EQUIVALENCE_FINAL_SCRIPT) \
  > $(1)/netlist.log 2>&1 || { tail -20 $(1)/netlist.log; false; }
@sed -e 's/^budget_wall_s: .*/budget_wall_s: $(EQUIVALENCE_FINAL_WALL_S)/' -e 's/^threads: .*/threads: $(THREADS)/' \
  $(EQUIVALENCE_TOP_EDIT) $(EQUIVALENCE_FINAL_JOB) > $(1)/job.yaml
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

# The proof must fail on a copy of the routed netlist in which one NAND2 has become a NOR2, and fail because of it:
# the checker ends with a not-equivalent verdict, or with no verdict but a diagnosis that names the changed gate as
# the place where the two netlists part (with the clock gates' copies in the design, eqcheck ends so, exit 2), or
# with no verdict and a list of differing points that all lie in the changed gate's fan-out (scripts/fanout_registers;
# with the spare flip-flops unpaired, the second revision's run ends so). A time-out, a refusal or a failure elsewhere
# does not pass.
equivalence-final-bad: $(EQUIVALENCE_FINAL_NEEDS)
	@test -d "$(EQUIVALENCE_BUILD)" || { echo "equivalence-final-bad: no folder $(EQUIVALENCE_BUILD)"; false; }
	$(call equivalence_final_inputs,$(EQUIVALENCE_FINAL_BAD_DIR))
	@cd $(EQUIVALENCE_FINAL_BAD_DIR)/in && awk '!changed && $$1 == "sg13g2_nand2_1" { sub(/sg13g2_nand2_1/, "sg13g2_nor2_1"); \
	  changed = $$2 } { print } END { print changed > "../changed_gate" }' final.v > final_bad.v && mv final_bad.v final.v
	@test -s $(EQUIVALENCE_FINAL_BAD_DIR)/changed_gate || { echo "equivalence-final-bad: no NAND2 to change"; false; }
	$(call equivalence_final_run,$(EQUIVALENCE_FINAL_BAD_DIR),equivalence-final-bad)
	@test "$$(cat $(EQUIVALENCE_FINAL_BAD_DIR)/status)" != 0 || { echo "equivalence-final-bad: the proof passed on the changed netlist"; false; }
	@gate=$$(cat $(EQUIVALENCE_FINAL_BAD_DIR)/changed_gate); \
	  grep -q "Verdict: NOT.EQUIVALENT" $(EQUIVALENCE_FINAL_BAD_DIR)/run.log \
	  || grep -q "diagnosis: suspect: $$gate (sg13g2_nor2_1)" $(EQUIVALENCE_FINAL_BAD_DIR)/run.log \
	  || { scripts/fanout_registers $(EQUIVALENCE_FINAL_BAD_DIR)/in/final.v $$gate > $(EQUIVALENCE_FINAL_BAD_DIR)/fanout.txt \
	    && sed -n 's/.*diagnosis: points that differ[^:]*: //p' $(EQUIVALENCE_FINAL_BAD_DIR)/run.log | head -1 \
	      | sed 's/ and [0-9]* more$$//' | tr ',' '\n' | sed 's/^ *//; s/:[a-z_]*$$//' | grep . > $(EQUIVALENCE_FINAL_BAD_DIR)/differ.txt \
	    && ! grep -vxF -f $(EQUIVALENCE_FINAL_BAD_DIR)/fanout.txt $(EQUIVALENCE_FINAL_BAD_DIR)/differ.txt; } \
	  || { echo "equivalence-final-bad: the proof failed, but not on gate $$gate"; false; }
	@echo "equivalence-final-bad: fails as it should with gate $$(cat $(EQUIVALENCE_FINAL_BAD_DIR)/changed_gate) changed from NAND2 to NOR2, which the checker names or in whose fan-out lies every point that it names as differing"

# The RTL proof leaves test_mode free. It must fail on a netlist whose synthesized clock gates take test_mode on
# their test enable, as release 1.1's did: such a gate opens in capture while the RTL register holds. The bad input
# is a copy of the stitched netlist with those gates' test enable on scan_en OR test_mode (scripts/gates_on_test_mode),
# proved with the same job. Only a not-equivalent verdict whose diagnosis names such a gate passes.
EQUIVALENCE_TEST_MODE_DIR = $(realpath $(BUILD))/equivalence_test_mode

.PHONY: equivalence-test-mode-bad

equivalence-test-mode-bad: equivalence
	@rm -rf $(EQUIVALENCE_TEST_MODE_DIR) && mkdir -p $(EQUIVALENCE_TEST_MODE_DIR)
	@cp -r $(EQUIVALENCE_DIR)/in $(EQUIVALENCE_TEST_MODE_DIR)/in
	@scripts/gates_on_test_mode $(EQUIVALENCE_DIR)/in/netlist.v $(EQUIVALENCE_TEST_MODE_DIR)/in/netlist.v
	@cp $(EQUIVALENCE_DIR)/job.yaml $(EQUIVALENCE_TEST_MODE_DIR)/job.yaml
	@grep -q "^constants: {scan_en: 0}$$" $(EQUIVALENCE_TEST_MODE_DIR)/job.yaml || { echo "equivalence-test-mode-bad: the job does not leave test_mode free"; false; }
	@cd $(EQUIVALENCE_TEST_MODE_DIR) && { $(EQUIVALENCE_RUN) job.yaml > run.log 2>&1; echo $$? > status; }
	@grep -h "Verdict: " $(EQUIVALENCE_TEST_MODE_DIR)/run.log | tail -1 | sed 's/.*Verdict: /equivalence-test-mode-bad: /'
	@test "$$(cat $(EQUIVALENCE_TEST_MODE_DIR)/status)" = 1 || { echo "equivalence-test-mode-bad: the checker did not find the netlists unequal"; false; }
	@grep -q "diagnosis: suspect: clockgate\$$_[0-9]* (sg13g2_slgcp_1)\|diagnosis: registers without partner (clock gates): candidate clockgate\$$_[0-9]*" $(EQUIVALENCE_TEST_MODE_DIR)/run.log \
	  || { echo "equivalence-test-mode-bad: the proof failed, but names no gate of synthesis"; false; }
	@echo "equivalence-test-mode-bad: fails as it should with the gates of synthesis on test_mode, at $$(grep -o 'clockgate\$$_[0-9]*' $(EQUIVALENCE_TEST_MODE_DIR)/run.log | head -1)"

ifneq ($(ECO_CONFIG),)
# The second revision's routed netlist against the first revision's, register by register: the rounds resize and
# buffer cells and keep every register, so each pairs with its namesake. Same job as equivalence-final, with the
# first revision's routed netlist in place of the stitched one; the bad run changes one NAND2 of the second's.
EQUIVALENCE_REVISIONS_DIR = $(realpath $(ECO_BUILD))/equivalence_revisions
EQUIVALENCE_REVISIONS_BAD_DIR = $(realpath $(ECO_BUILD))/equivalence_revisions_bad

.PHONY: equivalence-revisions equivalence-revisions-bad

define equivalence_revisions_inputs
@test -f $(BUILD)/final/$(TOP).odb || { echo "equivalence-revisions: $(BUILD)/final/$(TOP).odb is missing"; false; }
@test -f $(ECO_BUILD)/final/$(TOP).odb || { echo "equivalence-revisions: $(ECO_BUILD)/final/$(TOP).odb is missing"; false; }
@rm -rf $(1) && mkdir -p $(1)/in
@cp $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(1)/in/sg13g2_stdcell.lib
@$(foreach macro,$(MACROS),cp $(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib $(1)/in/$(macro).lib;)
@EQUIVALENCE_DATABASE=$(abspath $(BUILD))/final/$(TOP).odb EQUIVALENCE_NETLIST=$(1)/in/stitched.v $(LAYOUT_RUN) $(EQUIVALENCE_FINAL_SCRIPT) \
  > $(1)/first.log 2>&1 || { tail -20 $(1)/first.log; false; }
@EQUIVALENCE_DATABASE=$(abspath $(ECO_BUILD))/final/$(TOP).odb EQUIVALENCE_NETLIST=$(1)/in/final.v $(LAYOUT_RUN) $(EQUIVALENCE_FINAL_SCRIPT) \
  > $(1)/second.log 2>&1 || { tail -20 $(1)/second.log; false; }
@sed -e 's/^budget_wall_s: .*/budget_wall_s: $(EQUIVALENCE_FINAL_WALL_S)/' -e 's/^threads: .*/threads: $(THREADS)/' \
  $(EQUIVALENCE_TOP_EDIT) $(EQUIVALENCE_FINAL_JOB) > $(1)/job.yaml
endef

equivalence-revisions: $(ECO_BUILD)/final.done
	$(call equivalence_revisions_inputs,$(EQUIVALENCE_REVISIONS_DIR))
	$(call equivalence_final_run,$(EQUIVALENCE_REVISIONS_DIR),equivalence-revisions)
	@test "$$(cat $(EQUIVALENCE_REVISIONS_DIR)/status)" = 0

equivalence-revisions-bad: $(ECO_BUILD)/final.done
	$(call equivalence_revisions_inputs,$(EQUIVALENCE_REVISIONS_BAD_DIR))
	@cd $(EQUIVALENCE_REVISIONS_BAD_DIR)/in && awk '!changed && $$1 == "sg13g2_nand2_1" { sub(/sg13g2_nand2_1/, "sg13g2_nor2_1"); \
	  changed = $$2 } { print } END { print changed > "../changed_gate" }' final.v > final_bad.v && mv final_bad.v final.v
	@test -s $(EQUIVALENCE_REVISIONS_BAD_DIR)/changed_gate || { echo "equivalence-revisions-bad: no NAND2 to change"; false; }
	$(call equivalence_final_run,$(EQUIVALENCE_REVISIONS_BAD_DIR),equivalence-revisions-bad)
	@test "$$(cat $(EQUIVALENCE_REVISIONS_BAD_DIR)/status)" != 0 || { echo "equivalence-revisions-bad: the proof passed on the changed netlist"; false; }
	@gate=$$(cat $(EQUIVALENCE_REVISIONS_BAD_DIR)/changed_gate); \
	  grep -q "Verdict: NOT.EQUIVALENT" $(EQUIVALENCE_REVISIONS_BAD_DIR)/run.log \
	  || grep -q "diagnosis: suspect: $$gate (sg13g2_nor2_1)" $(EQUIVALENCE_REVISIONS_BAD_DIR)/run.log \
	  || { echo "equivalence-revisions-bad: the proof failed, but not on gate $$gate"; false; }
	@echo "equivalence-revisions-bad: fails as it should with gate $$(cat $(EQUIVALENCE_REVISIONS_BAD_DIR)/changed_gate) changed from NAND2 to NOR2, which the checker names"
endif
