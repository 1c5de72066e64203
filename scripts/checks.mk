# gate-level checks of scan and reset, included by Makefile after its own variables

# The base is the top that design.json describes, and a derivative's description is designs/$(TOP).json. The flow's
# settings of a derivative give the prefix of the canceller's instances in its flat netlist, empty for the base.
BASE_TOP := $(shell $(PYTHON_EXE) -c 'import json; print(json.load(open("design.json"))["top"])')
DESIGN_DESCRIPTION := $(if $(filter $(BASE_TOP),$(TOP)),design.json,designs/$(TOP).json)
INSTANCE_PREFIX := $(subst ",,$(shell sed -n 's/^set instance_prefix //p' flow/$(TOP).tcl 2>/dev/null))
INSTANCE_PATTERN := $(subst .,\.,$(INSTANCE_PREFIX))

DFT_DIR := $(BUILD)/dft
DFT_NETLIST := $(DFT_DIR)/scan_stitch.v
XCHECK_NETLIST ?= $(BUILD)/synth.v
CHECK_THREADS := 4
CHECK_RUN = SIMULATOR=$(SIMULATOR) SIMULATION_THREADS=$(CHECK_THREADS)

.PHONY: scan-shift reset-xcheck checks-selftest scan-shift-final reset-xcheck-final checks-selftest-final gate-enables gate-enables-bad

# the stitched netlist from the placed DEF
$(DFT_NETLIST): $(BUILD)/scan_stitch.done scripts/write_netlist.tcl
	@mkdir -p $(DFT_DIR)
	THREADS=$(CHECK_THREADS) NETLIST_DEF=$(BUILD)/scan_stitch.def NETLIST_VERILOG=$@ \
	  openroad -no_splash -exit scripts/write_netlist.tcl > $(DFT_DIR)/write_netlist.log 2>&1 || { tail -20 $(DFT_DIR)/write_netlist.log; false; }

scan-shift: $(DFT_NETLIST)
	$(CHECK_RUN) scripts/scan_shift --chain-report $(BUILD)/scan_stitch.log --work $(DFT_DIR)/scan_shift $(DFT_NETLIST)

reset-xcheck: $(BUILD)/synth.done
	$(CHECK_RUN) scripts/reset_xcheck --work $(DFT_DIR)/reset_xcheck $(XCHECK_NETLIST)

checks-selftest: $(DFT_NETLIST) $(BUILD)/synth.done
	$(CHECK_RUN) tests/checks_selftest.sh $(DFT_NETLIST) $(XCHECK_NETLIST) $(DFT_DIR)/selftest

# Where the enables of synthesis's clock gates come from in the stitched netlist. In capture (test_mode 1, scan_en 0)
# these gates follow their enables, so each enable must come from scan registers and ports alone; the check fails on
# an SRAM output, latch or register outside the chains, and is seen to fail with one gate moved onto an SRAM output.
GATE_ENABLES = ENABLE_LIBERTY="$(EQUIVALENCE_LIBS)" sta -no_splash -exit scripts/gate_enable_sources.tcl

gate-enables: $(DFT_NETLIST)
	@ENABLE_NETLIST=$(DFT_NETLIST) $(GATE_ENABLES) > $(DFT_DIR)/gate_enables.log 2>&1 || { tail -5 $(DFT_DIR)/gate_enables.log; false; }
	@grep "^gate_enable_sources:" $(DFT_DIR)/gate_enables.log

gate-enables-bad: $(DFT_NETLIST)
	@! ENABLE_BREAK=1 ENABLE_NETLIST=$(DFT_NETLIST) $(GATE_ENABLES) > $(DFT_DIR)/gate_enables_bad.log 2>&1
	@grep -q "FAIL 1 gates have an enable that the tester does not set" $(DFT_DIR)/gate_enables_bad.log \
	  || { tail -5 $(DFT_DIR)/gate_enables_bad.log; false; }
	@echo "gate_enable_sources: fails as it should with $$(grep -o 'clockgate[^ ]* enable moved onto SRAM output' $(DFT_DIR)/gate_enables_bad.log)"

# the same two checks on the routed netlist, without fill
FINAL_NETLIST := $(DFT_DIR)/final.v

$(FINAL_NETLIST): $(BUILD)/final.done scripts/write_netlist.tcl
	@mkdir -p $(DFT_DIR)
	THREADS=$(CHECK_THREADS) NETLIST_DEF=$(BUILD)/final/$(TOP).def NETLIST_VERILOG=$@ \
	  openroad -no_splash -exit scripts/write_netlist.tcl > $(DFT_DIR)/write_final_netlist.log 2>&1 || { tail -20 $(DFT_DIR)/write_final_netlist.log; false; }

scan-shift-final: $(FINAL_NETLIST)
	$(CHECK_RUN) scripts/scan_shift --chain-report $(BUILD)/scan_stitch.log --work $(DFT_DIR)/scan_shift_final $(FINAL_NETLIST)

reset-xcheck-final: $(FINAL_NETLIST)
	$(CHECK_RUN) scripts/reset_xcheck --work $(DFT_DIR)/reset_xcheck_final $(FINAL_NETLIST)

# both checks' bad inputs, cut from the routed netlist
checks-selftest-final: $(FINAL_NETLIST)
	$(CHECK_RUN) tests/checks_selftest.sh $(FINAL_NETLIST) $(FINAL_NETLIST) $(DFT_DIR)/selftest_final

# the bench's reset-rise check must fail on a copy of the RTL with a stuck synchronizer stage
bench-selftest:
	$(CHECK_RUN) tests/bench_selftest.sh $(BUILD)/bench_selftest

.PHONY: bench-selftest
