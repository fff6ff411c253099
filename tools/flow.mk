# The team's tools for each step, included by the top-level Makefile.
# Synthesis is gatesyn, place and route laypnr, equivalence eqcheck.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# Their versions go into each stage's stamp, so a new tool redoes the stage
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1 | head -1; $(LAYPNR) -version 2>&1 | tail -1; $(EQCHECK) --version 2>&1 | head -1)

# Layout scripts take OpenROAD's command line
PNR = $(LAYPNR) -exit

# Synthesis: the script reads its inputs from the environment.
# run_synthesis OUT, RTL
define run_synthesis
env SYNTH_OUT=$(1) SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(SDC) SYNTH_RTL="$(2)" \
	$(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1
endef

# Equivalence of a netlist to the RTL. eqcheck refuses paths through links
# and inputs in its working folder, so each job runs in the real folder of
# build/eq/NAME with its inputs in in/ below it.
EQ := $(BUILD)/eq
LIB_SS := $(foreach flavour,LVT RVT SLVT,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
	$(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_211120.lib.gz) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
EQ_WALL ?= 3600

# eq_job NAME, NETLIST, extra job lines, reference options, netlist filter,
# and optionally the synthesis folder and RTL in place of the base's:
# reference, netlist copy and job file
define eq_job
rm -rf $(EQ)/$(1) && mkdir -p $(EQ)/$(1)/in
cp -r $(or $(6),$(SYNTH))/hints $(EQ)/$(1)/in/hints
$(GATESYN) ref --top chiusi_ldpc $(addprefix --lib ,$(LIB_SS) $(MACRO_LIBS)) $(4) \
	-o $(EQ)/$(1)/in/ref.v --findings $(EQ)/$(1)/findings.txt $(or $(7),$(RTL)) > $(EQ)/$(1)/ref.log 2>&1
$(5) $(2) > $(EQ)/$(1)/in/net.v
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: 'chiusi_ldpc'"; \
  echo "verilog_design2_top: 'chiusi_ldpc'"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(LIB_SS) $(MACRO_LIBS),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "hints: ['in/hints']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(EQ_WALL)"; \
  echo "report_json: 'report.json'"; \
  $(3) } > $(EQ)/$(1)/job.yaml
cd $$(realpath $(EQ)/$(1)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1
endef
comma := ,

# The synthesized netlist as it stands
$(EQ)/synth/pass: $(SYNTH)/chiusi_ldpc.v
	$(call eq_job,synth,$<,,,cat)
	touch $@

# The placed netlist: chains stitched, so scan_en is held low and the scan
# outputs leave both designs
$(EQ)/place/pass: $(FLOW)/2_3_place.v $(SYNTH)/chiusi_ldpc.v
	$(call eq_job,place,$<,echo "constants: {scan_en: 0}";,--remove-port scan_out,scripts/drop_port.py scan_out)
	touch $@
