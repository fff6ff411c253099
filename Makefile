# chiusi_ldpc: synthesis, layout, equivalence and the project's own checks.
# The tools that run each step are named in tools/flow.mk.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
export PLATFORM_DIR

BUILD := build
SYNTH := $(BUILD)/synth
FLOW := $(BUILD)/flow

RTL := rtl/ldpc_pkg.sv $(sort $(filter-out rtl/ldpc_pkg.sv,$(wildcard rtl/*.sv)))
SDC := constraints/func.sdc
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl

include tools/flow.mk

.PHONY: all synth floorplan place cts route eq equiv check pictures test FORCE
all: place eq pictures check

# A stage is redone when the content of one of its inputs changes. Each stamp
# holds the checksums of the inputs and the tools' versions, and is rewritten
# only when they differ.
define stamp
@mkdir -p $(@D)
@{ echo "$(TOOL_VERSIONS)"; sha256sum $(filter-out FORCE,$^); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
synth: $(SYNTH)/chiusi_ldpc.v

$(SYNTH)/inputs.sha: $(RTL) $(CONSTRAINTS) tools/synth.tcl FORCE
	$(stamp)

$(SYNTH)/chiusi_ldpc.v: $(SYNTH)/inputs.sha
	rm -rf $(SYNTH)/stages $(SYNTH)/hints
	$(run_synthesis)

# Floorplan: outline, macros, fence, taps, power grid, pins and scan flip-flops
floorplan: $(FLOW)/1_floorplan.odb

LAYOUT_ENV = FLOW_RESULTS=$(FLOW) FLOW_SDC=$(SDC) FLOW_NETLIST=$(SYNTH)/chiusi_ldpc.v FLOW_THREADS=$(THREADS)

$(FLOW)/floorplan.sha: $(SYNTH)/chiusi_ldpc.v $(CONSTRAINTS) $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl \
		flow/pins.tcl flow/scan_swap.tcl FORCE
	$(stamp)

$(FLOW)/1_floorplan.odb: $(FLOW)/floorplan.sha
	mkdir -p $(FLOW)/logs
	env $(LAYOUT_ENV) $(PNR) flow/floorplan.tcl > $(FLOW)/logs/1_floorplan.log 2>&1

# Placement: a first global placement, scan stitching, timing-driven global
# placement, repair and legal places
place: $(FLOW)/2_3_place.odb

$(FLOW)/place.sha: $(FLOW)/1_floorplan.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl \
		flow/pins.tcl flow/report.tcl FORCE
	$(stamp)

$(FLOW)/2_3_place.odb $(FLOW)/2_2_global.def $(FLOW)/2_3_place.def $(FLOW)/2_3_place.v &: $(FLOW)/place.sha
	env $(LAYOUT_ENV) $(PNR) flow/place.tcl > $(FLOW)/logs/2_place.log 2>&1

# Clock tree and repair at both corners
cts: $(FLOW)/3_cts.odb

$(FLOW)/cts.sha: $(FLOW)/2_3_place.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/cts.tcl flow/report.tcl FORCE
	$(stamp)

$(FLOW)/3_cts.odb: $(FLOW)/cts.sha
	env $(LAYOUT_ENV) $(PNR) flow/cts.tcl > $(FLOW)/logs/3_cts.log 2>&1

# Global and detailed routing
route: $(FLOW)/4_route.odb

$(FLOW)/route.sha: $(FLOW)/3_cts.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/route.tcl flow/report.tcl FORCE
	$(stamp)

$(FLOW)/4_route.odb: $(FLOW)/route.sha
	env $(LAYOUT_ENV) $(PNR) flow/route.tcl > $(FLOW)/logs/4_route.log 2>&1

# Equivalence of the synthesized and the placed netlist to the RTL
eq equiv: $(EQ)/synth/pass $(EQ)/place/pass

# Floorplan, scan and target checks on the placed design
check: $(FLOW)/checks.txt

$(FLOW)/checks.txt: $(FLOW)/1_floorplan.def $(FLOW)/2_2_global.def $(FLOW)/2_3_place.def flow/settings.tcl \
		scripts/check_targets.py scripts/check_layout.tcl
	python3 scripts/check_targets.py --floorplan $(FLOW)/1_floorplan.def --global $(FLOW)/2_2_global.def \
		--placed $(FLOW)/2_3_place.def --report $@.new
	mv $@.new $@

$(FLOW)/1_floorplan.def: $(FLOW)/1_floorplan.odb

# Pictures, drawn by OpenROAD's viewer off screen
pictures: $(FLOW)/pictures/floorplan.png $(FLOW)/pictures/place.png

$(FLOW)/pictures/%.png: $(FLOW)/%.def flow/picture.tcl flow/settings.tcl
	mkdir -p $(@D)
	env QT_QPA_PLATFORM=offscreen FLOW_THREADS=$(THREADS) PICTURE_DEF=$< PICTURE_STEM=$(basename $@) PICTURE_HEAT=1 \
		timeout 600 openroad -gui -no_init flow/picture.tcl < /dev/null > $(FLOW)/logs/picture_$*.log 2>&1
	test -s $@

$(FLOW)/floorplan.def: $(FLOW)/1_floorplan.def
	cp $< $@
$(FLOW)/place.def: $(FLOW)/2_3_place.def
	cp $< $@

# Each project check must fail on a bad input
test:
	python3 scripts/test_checks.py

FORCE:
