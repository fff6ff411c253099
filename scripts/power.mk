# Power breakdown: SRAM enables by cause in Verilator, and the split of a sign-off power report

POWER := $(BUILD)/power
POWER_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
POWER_BENCH := $(POWER)/bench/Vchiusi_ldpc_tb
POWER_WORKLOAD := +case=workload +figure +period_ns=$(GRADE_PERIOD_NS)
POWER_SIGNOFF ?= $(BUILD)/signoff/chiusi_ldpc
POWER_NETLIST ?= $(FLOW)/final.v
POWER_OUT ?= $(POWER)/$(notdir $(POWER_SIGNOFF))

.PHONY: power-enables power-breakdown power-test

# The bench as sign-off builds it, with the monitor bound into the design
$(POWER_BENCH): $(RTL) $(wildcard rtl/models/*.sv) tb/chiusi_ldpc_tb.sv tests/power/sram_enable_monitor.sv
	rm -rf $(POWER)/bench
	mkdir -p $(POWER)/bench
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps --x-initial unique --x-assign unique \
		-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
		--Mdir $(POWER)/bench --top-module chiusi_ldpc_tb -o Vchiusi_ldpc_tb \
		$(POWER_CELLS) $(wildcard rtl/models/*.sv) $(RTL) tb/chiusi_ldpc_tb.sv \
		tests/power/sram_enable_monitor.sv > $(POWER)/bench.log 2>&1

$(POWER)/enables.txt: $(POWER_BENCH)
	$(POWER_BENCH) +verilator+seed+1 $(POWER_WORKLOAD) > $@.log 2>&1
	grep -q '^BENCH PASS' $@.log
	grep -q '^POWER MONITOR PASS' $@.log
	grep '^FIGURE\|^POWER' $@.log > $@

power-enables: $(POWER)/enables.txt
	cat $<

# The split reads sign-off's power report, activity and parasitics, and
# measures the flip-flops' clock-pin power in OpenSTA on the same inputs
power-breakdown:
	mkdir -p $(POWER_OUT)
	$(PYTHON_EXE) scripts/power_breakdown.py --signoff $(POWER_SIGNOFF) --netlist $(POWER_NETLIST) \
		--work $(POWER_OUT) | tee $(POWER_OUT)/breakdown.txt

# Each check seen to fail once: a window without a clock edge, one that the
# run never reaches, and a spoilt power report
power-test: $(POWER_BENCH)
	if $(POWER_BENCH) +verilator+seed+1 $(POWER_WORKLOAD) +power_from_ns=1000 +power_to_ns=1000 \
		> $(POWER)/empty_window.log 2>&1; then \
		echo "power-test: the monitor passed an empty window"; exit 1; fi
	grep -q 'POWER MONITOR FAIL: no clock edge inside the window' $(POWER)/empty_window.log
	$(POWER_BENCH) +verilator+seed+1 $(POWER_WORKLOAD) +power_from_ns=9000 +power_to_ns=9500 \
		> $(POWER)/late_window.log 2>&1 || true
	grep -q 'POWER MONITOR FAIL: the run ended' $(POWER)/late_window.log
	! grep -q 'POWER MONITOR PASS' $(POWER)/late_window.log
	$(PYTHON_EXE) scripts/test_power_breakdown.py
