# Four-state check of the control outputs after reset, run by poppy.
# Included by the top-level Makefile, or run alone with make -f tools/xcheck.mk xcheck.

POPPY ?= poppy
BUILD ?= build
RTL ?= rtl/ldpc_pkg.sv $(sort $(filter-out rtl/ldpc_pkg.sv,$(wildcard rtl/*.sv)))
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# A copy of the design can stand in for rtl/ through XCHECK_RTL and XCHECK_MODELS
XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_RTL ?= $(RTL)
XCHECK_MODELS ?= $(wildcard rtl/models/*.sv)
XCHECK_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_BENCH := tests/xcheck/chiusi_ldpc_xcheck_tb.sv
XCHECK_SEED ?= 1
XCHECK_LIMIT ?= 300

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@test -f $(XCHECK_CELLS) || { echo "xcheck: $(XCHECK_CELLS) not found"; exit 1; }
	printf '%s\n' $(XCHECK_RTL) $(XCHECK_MODELS) $(XCHECK_CELLS) $(XCHECK_BENCH) > $(XCHECK_DIR)/files.f
	timeout $(XCHECK_LIMIT) $(POPPY) sim -f $(XCHECK_DIR)/files.f --top chiusi_ldpc_xcheck_tb \
		--seed $(XCHECK_SEED) --threads 4 --timescale 1ns/1ps -nospecify +dir=tests/cases > $(XCHECK_DIR)/xcheck.log 2>&1; \
		status=$$?; tail -n 4 $(XCHECK_DIR)/xcheck.log; \
		test $$status -eq 0 && grep -qx 'XCHECK PASS' $(XCHECK_DIR)/xcheck.log && ! grep -q 'XCHECK FAIL' $(XCHECK_DIR)/xcheck.log
