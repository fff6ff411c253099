# The first metal-only change: the base's digests with the tools that made
# them, synthesis of the patched RTL by gatesyn, and eqcheck of the changed
# netlist. Included by the top-level Makefile.

ECO1 ?= $(BUILD)/eco1
ECO1_RTL = $(addprefix $(ECO1)/src/,$(RTL))
ECO1_SYNTH := $(ECO1)/synth

# Release 1.1's routed base as run 34 made it (commit f7567e5, make signoff
# THREADS=4 from a clean checkout), with these tool versions
BASE_TOOLS := gatesyn 0.19.0 source=058d8684d804 build=rules 0.25.0 laypnr source=a6fef608b6be eqcheck 0.14.0 source=38f893b5e77d checker=44eafcd0906e
BASE_THREADS := 4
BASE_DEF_SHA256 ?= 3b676454f9ecce8fe1865effd5bd88fa82fe4eaed0eebfb0a4178dad76aa0e5f
BASE_NETLIST_SHA256 ?= 7651387092bec2dc859824c51c86affeb63297e5d61e6b004f40f3b4422f6792

# The change starts only from a base equal to run 34's. The check runs on
# every call, and its stamp changes only with the digests.
.PHONY: base-check
base-check: $(ECO1)/base.sha

$(ECO1)/base.sha: $(FLOW)/final.def $(FLOW)/final.v FORCE
	@mkdir -p $(@D)
	@echo "base tools now:    $(TOOL_VERSIONS), THREADS=$(THREADS)"
	@echo "base tools run 34: $(BASE_TOOLS), THREADS=$(BASE_THREADS)"
	@status=0; \
	for pair in "$(FLOW)/final.def $(BASE_DEF_SHA256)" "$(FLOW)/final.v $(BASE_NETLIST_SHA256)"; do \
		set -- $$pair; \
		digest=$$(sha256sum $$1 | cut -d ' ' -f 1); \
		if [ "$$digest" = "$$2" ]; then \
			echo "base $$1 sha256 $$digest: equal to run 34's"; \
		else \
			echo "base $$1 sha256 $$digest: differs from run 34's $$2"; status=1; \
		fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "base-check: the rebuilt base is not release 1.1's; the change stops"; exit 1; fi
	@echo "$(BASE_DEF_SHA256) $(BASE_NETLIST_SHA256)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The patched RTL synthesized as the base was
$(ECO1_SYNTH)/inputs.sha: $(ECO1)/src/patch.sha $(CONSTRAINTS) tools/synth.tcl FORCE
	$(stamp)

$(ECO1_SYNTH)/chiusi_ldpc.v: $(ECO1_SYNTH)/inputs.sha
	rm -rf $(ECO1_SYNTH)/stages $(ECO1_SYNTH)/hints
	$(call run_synthesis,$(ECO1_SYNTH),$(ECO1_RTL))

# The changed netlist against the patched RTL, scan held off as for the base.
# eqcheck pairs registers through the synthesis hints, so the spare flop that
# became a register takes that register's synthesized name in its copy.
.PHONY: eq-eco1
eq-eco1: $(EQ)/eco1/pass

ECO1_NAMES = --registers $(ECO1)/flow/reports/registers.tsv $(ECO1_SYNTH)/registers.tsv
$(EQ)/eco1/pass: $(ECO1)/flow/final.v $(ECO1_SYNTH)/chiusi_ldpc.v
	$(call eq_job,eco1,$<,echo "constants: {scan_en: 0}";,--remove-port scan_out,\
		scripts/drop_port.py $(ECO1_NAMES) scan_out,$(ECO1_SYNTH),$(ECO1_RTL))
	touch $@
