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

.PHONY: all synth floorplan place cts route eco gds final views signoff eq equiv check pictures test FORCE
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

# ECO on the routed database: repair on extracted wires, incremental routes.
# It runs even when nothing is left to repair.
eco: $(FLOW)/5_eco.odb

$(FLOW)/eco.sha: $(FLOW)/4_route.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/eco.tcl flow/report.tcl FORCE
	$(stamp)

$(FLOW)/5_eco.odb: $(FLOW)/eco.sha
	env $(LAYOUT_ENV) $(PNR) flow/eco.tcl > $(FLOW)/logs/5_eco.log 2>&1

# Final database, netlist and GDS. The GDS is streamed by KLayout from the
# final DEF with the platform's layer map, each cell's layout placed as an
# instance. The fakeregfile macros have no layout and stay empty cells.
final: $(FLOW)/final.def
gds: $(FLOW)/final.gds

$(FLOW)/final.def $(FLOW)/final.odb $(FLOW)/final.v &: $(FLOW)/5_eco.odb
	cp $(FLOW)/5_eco.odb $(FLOW)/final.odb
	cp $(FLOW)/5_eco.def $(FLOW)/final.def
	cp $(FLOW)/5_eco.v $(FLOW)/final.v

PYTHON_EXE ?= python3
GDS_ALLOW_EMPTY := fakeregfile_.*
CELL_LEFS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CELL_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(FLOW)/final.gds: $(FLOW)/final.def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $< --top chiusi_ldpc --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) --gds $(CELL_GDS) \
		--allow-empty '$(GDS_ALLOW_EMPTY)' --out $@.new > $(FLOW)/logs/6_gds.log 2>&1
	mv $@.new $@

# Hand-off views: abstract, netlist, constraints, and timing models and SPEF
# at the slow and fast corners. Each corner's model comes from a session with
# that corner alone, and from constraints without the port driving cell,
# which the integrating level gives itself.
VIEWS := $(BUILD)/views
views: $(VIEWS)/chiusi_ldpc.lef $(VIEWS)/chiusi_ldpc_SS.lib $(VIEWS)/chiusi_ldpc_FF.lib $(VIEWS)/chiusi_ldpc.v

$(VIEWS)/sdc/func.sdc: $(CONSTRAINTS)
	mkdir -p $(@D)
	for file in $(CONSTRAINTS); do sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done

$(VIEWS)/chiusi_ldpc_%.lib: $(FLOW)/final.odb $(VIEWS)/sdc/func.sdc flow/views.tcl $(FLOW_COMMON)
	env $(LAYOUT_ENV) FLOW_SDC=$(VIEWS)/sdc/func.sdc VIEW_CORNER=$* VIEWS=$(VIEWS) $(PNR) flow/views.tcl \
		> $(VIEWS)/views_$*.log 2>&1
	test -s $@ && test -s $(VIEWS)/chiusi_ldpc_$*.spef

$(VIEWS)/chiusi_ldpc.lef: $(VIEWS)/chiusi_ldpc_SS.lib

$(VIEWS)/chiusi_ldpc.v: $(FLOW)/final.v
	mkdir -p $(@D)
	cp $< $@

# Sign-off: the whole layout from a clean checkout, the sign-off command and
# the project's own checks. Fragments from tools/ and scripts/ add their
# targets to PROJECT_CHECKS. Every check runs, and any failure fails the target.
SIGNOFF_OUT ?= $(BUILD)/signoff/full
SIGNOFF_JOBS ?= 8
PROJECT_CHECKS := check test xcheck

signoff: gds views
	status=0; \
	signoff run signoff/chiusi_ldpc.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) > $(BUILD)/signoff.log 2>&1 || status=1; \
	tail -n 1 $(BUILD)/signoff.log; \
	for target in $(PROJECT_CHECKS); do $(MAKE) --no-print-directory $$target || status=1; done; \
	exit $$status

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
pictures: $(FLOW)/pictures/floorplan.png $(FLOW)/pictures/place.png $(FLOW)/pictures/final.png

$(FLOW)/pictures/%.png: $(FLOW)/%.def flow/picture.tcl flow/settings.tcl
	mkdir -p $(@D)
	env QT_QPA_PLATFORM=offscreen FLOW_THREADS=$(THREADS) PICTURE_DEF=$< PICTURE_STEM=$(basename $@) PICTURE_HEAT=1 PICTURE_ROUTES=1 \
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

# Fragments with the project's own sign-off checks
include $(filter-out tools/flow.mk,$(wildcard tools/*.mk)) $(wildcard scripts/*.mk)
