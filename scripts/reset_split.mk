# timed gate-level sweep of each reset against a capture in the other domain, included by Makefile after its own variables

# SPLIT_BUILD and SPLIT_PERIOD name the routed database and its core period: the first revision's by default, the
# second revision's in reset-split-eco.
SPLIT_BUILD ?= $(BUILD)
SPLIT_PERIOD ?= $(PERIOD)
SPLIT_DIR ?= $(SPLIT_BUILD)/reset_split
SPLIT_CORNER := slow
SPLIT_THREADS := 4
SPLIT_NETLIST = $(SPLIT_DIR)/$(TOP).v
SPLIT_SDF = $(SPLIT_DIR)/$(TOP).sdf
SPLIT_CORE_PS = $(shell $(PYTHON_EXE) -c 'print(round($(SPLIT_PERIOD) * 1000))')
SPLIT_RUN = SIMULATOR=$(SIMULATOR) scripts/reset_split --threads $(SPLIT_THREADS) --core-ps $(SPLIT_CORE_PS)

.PHONY: reset-split reset-split-bad reset-split-eco reset-split-eco-bad

# netlist and delays from the same routed database, at one corner
$(SPLIT_SDF): private THREADS := $(SPLIT_THREADS)
$(SPLIT_SDF): $(SPLIT_BUILD)/final.done flow/write_sdf.tcl
	@mkdir -p $(SPLIT_DIR)
	@BUILD_DIR=$(abspath $(SPLIT_BUILD)) PERIOD=$(SPLIT_PERIOD) CORNERS=$(SPLIT_CORNER) SDF_NETLIST=$(abspath $(SPLIT_NETLIST)) \
	  SDF_FILE=$(abspath $@) $(LAYOUT_RUN) flow/write_sdf.tcl \
	  > $(SPLIT_DIR)/write_sdf.log 2>&1 || { tail -20 $(SPLIT_DIR)/write_sdf.log; false; }
	@test -s $(SPLIT_NETLIST) || { echo "reset_split: FAIL no netlist beside $@"; false; }

reset-split: $(SPLIT_SDF)
	$(SPLIT_RUN) --work $(SPLIT_DIR)/sweep $(SPLIT_NETLIST) $(SPLIT_SDF)

# The bad input moves input A0 of both aligned copies' bypass multiplexers from their third stage to their first,
# which the pin clears at once, so that each copy asserts at any point of its clock's cycle as in release 1.6. The
# check must find a split in both scenes.
SPLIT_COPIES = $(INSTANCE_PATTERN)u_(?:ingress_reset_core|core_reset_ingress)
SPLIT_BYPASS = s/^(\s*sg13g2_mux2_1 \\($(SPLIT_COPIES))\.(?:\w+\.)?u_bypass\s+\(\.A0\()(?:\\\S+ |[^\s)]+)\)/$$1\\$$2.first_stage )/

reset-split-bad: $(SPLIT_SDF)
	@perl -pe '$(SPLIT_BYPASS)' $(SPLIT_NETLIST) > $(SPLIT_DIR)/bypassed.v
	@test "$$(grep -cE 'sg13g2_mux2_1 .*\.u_bypass +\(\.A0\(\\.*\.first_stage \)' $(SPLIT_DIR)/bypassed.v)" = 2 \
	  && test "$$(grep -cE '\.Q\(\\$(INSTANCE_PATTERN)u_(ingress_reset_core|core_reset_ingress)\.first_stage \)' $(SPLIT_DIR)/bypassed.v)" = 2 \
	  || { echo "reset_split: FAIL the bypass of both aligned copies was not written"; false; }
	@! $(SPLIT_RUN) --work $(SPLIT_DIR)/bypassed $(SPLIT_DIR)/bypassed.v $(SPLIT_SDF) > $(SPLIT_DIR)/bypassed.log 2>&1
	@grep -q "^reset_split: FAIL [0-9]* steps split a capture" $(SPLIT_DIR)/bypassed.log \
	  && grep -qE "^reset_split: samples: [0-9]+ steps, [1-9][0-9]* split" $(SPLIT_DIR)/bypassed.log \
	  && grep -qE "^reset_split: discard: [0-9]+ steps, [1-9][0-9]* split" $(SPLIT_DIR)/bypassed.log \
	  || { tail -20 $(SPLIT_DIR)/bypassed.log; false; }
	@grep -E "^reset_split: (samples|discard): |SPLIT" $(SPLIT_DIR)/bypassed.log
	@echo "reset_split: fails as it should with both aligned copies bypassed to their first stage"

# the same sweep and bad input on the second revision's routed database, with clk at its period
reset-split-eco reset-split-eco-bad:
	@$(MAKE) --no-print-directory $(subst -eco,,$@) SPLIT_BUILD=$(ECO_BUILD) SPLIT_PERIOD=$(ECO_PERIOD)
