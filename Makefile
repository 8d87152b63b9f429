# Eggshell-CPR build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all
DESIGN := eggshell_cpr
BASE_DIR := build/$(DESIGN)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Functional ECO
# With ECO=1 every target works on the ECO's copy: the patched sources in build/eco, its synthesis
# and layout in build/$(DESIGN)_eco, which starts from the routed database of the frozen design.
ECO ?=
ECO_SOURCE := build/eco
ifneq ($(ECO),)
RESULTS_DIR := build/$(DESIGN)_eco
TOP_BUILD := $(RESULTS_DIR)
SYNTH_FILE_LIST := $(ECO_SOURCE)/rtl/files.f
RTL_FILES := $(ECO_SOURCE)/rtl/files.f
SCAN_CHAINS := $(BASE_DIR)/3_2_scan_stitch.chains
FLOORPLAN_DEF := $(BASE_DIR)/2_2_scan_swap.def
SIGNOFF_CONFIG := signoff/$(DESIGN)_eco.toml
SIGNOFF_OUT := build/signoff/$(DESIGN)_eco
CHECKS_DIR := build/checks_eco
endif
# Power recovery
# With POWER=1 every target works on release 1.4's layout in build/$(DESIGN)_power, which starts from the
# ECO's routed database and keeps its logic: the synthesis, sources and scan chains are the ECO's.
POWER ?=
ifneq ($(POWER),)
RESULTS_DIR := build/$(DESIGN)_power
TOP_BUILD := build/$(DESIGN)_eco
SYNTH_FILE_LIST := $(ECO_SOURCE)/rtl/files.f
RTL_FILES := $(ECO_SOURCE)/rtl/files.f
SCAN_CHAINS := $(BASE_DIR)/3_2_scan_stitch.chains
FLOORPLAN_DEF := $(BASE_DIR)/2_2_scan_swap.def
SIGNOFF_CONFIG := signoff/$(DESIGN)_power.toml
SIGNOFF_OUT := build/signoff/$(DESIGN)_power
CHECKS_DIR := build/checks_power
endif
# Supply grid change
# With GRID=1 every target works on release 1.5's layout in build/$(DESIGN)_grid, which starts from
# release 1.4's routed database and keeps its cells and placement: the logic is the ECO's.
GRID ?=
ifneq ($(GRID),)
RESULTS_DIR := build/$(DESIGN)_grid
TOP_BUILD := build/$(DESIGN)_eco
SYNTH_FILE_LIST := $(ECO_SOURCE)/rtl/files.f
RTL_FILES := $(ECO_SOURCE)/rtl/files.f
SCAN_CHAINS := $(BASE_DIR)/3_2_scan_stitch.chains
FLOORPLAN_DEF := $(BASE_DIR)/2_2_scan_swap.def
SIGNOFF_CONFIG := signoff/$(DESIGN)_grid.toml
SIGNOFF_OUT := build/signoff/$(DESIGN)_grid
CHECKS_DIR := build/checks_grid
endif
# Compact derivative
# With COMPACT=1 every target works on release 2.2, the compact derivative with the lane front end's
# fixes: a synthesis of the fixed sources in build/fix in full, in build/$(DESIGN)_compact, and the frozen
# design's layout scripts with the derivative's settings (flow/compact_settings.tcl) read after the frozen ones.
FIX_SOURCE := build/fix
COMPACT ?=
ifneq ($(COMPACT),)
RESULTS_DIR := build/$(DESIGN)_compact
TOP_BUILD := $(RESULTS_DIR)
SYNTH_FILE_LIST := $(FIX_SOURCE)/rtl/files.f
RTL_FILES := $(FIX_SOURCE)/rtl/files.f
LAYOUT_SETTINGS := flow/compact_settings.tcl
# make signoff calls this make with the frozen design's netlist in the environment.
NETLIST := $(RESULTS_DIR)/1_synth.v
SIGNOFF_CONFIG := signoff/$(DESIGN)_compact.toml
SIGNOFF_OUT := build/signoff/$(DESIGN)_compact
CHECKS_DIR := build/checks_compact
FLOORPLAN_TARGETS := compact
endif
RESULTS_DIR ?= $(BASE_DIR)
LAYOUT_SETTINGS ?=
FLOORPLAN_TARGETS ?= frozen
export LAYOUT_SETTINGS

# The tools and the synthesis steps
include tools/tools.mk

NETLIST ?= $(SYNTH_NETLIST)
SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
export PLATFORM_DIR NETLIST SDC SHIFT_SDC

# The project's own checks of the targets that sign-off does not measure
include checks.mk

.PHONY: all synth floorplan place ci equiv-place ci-place check-place check-floorplan ir picture clean-layout FORCE
.PHONY: cts route final views views-check route-picture route-picture-small signoff signoff-run signoff-checks clean-route

all: place

synth: $(SYNTH_NETLIST)

# Content stamps
# A stamp is rewritten only when the content of its file changes, so a stage reruns only then.
STAMPS := $(RESULTS_DIR)/stamps
stamp = $(patsubst %,$(STAMPS)/%.md5,$(1))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum < $< | cmp -s - $@ || md5sum < $< > $@

FORCE:

# Layout stages
# Each stage reads the database of the one before and writes its own, with a DEF beside it.
COMMON := flow/setup.tcl flow/settings.tcl $(PNR_HOOK) $(LAYOUT_SETTINGS)

define stage
$(RESULTS_DIR)/$(1).odb: $(call stamp,$(COMMON) $(3)) $(if $(2),$(call stamp,$(RESULTS_DIR)/$(2).odb))
	@mkdir -p $(RESULTS_DIR)/logs
	$(if $(2),STAGE_IN=$(RESULTS_DIR)/$(2)) STAGE_OUT=$(RESULTS_DIR)/$(1) \
	  $(PNR) -exit -no_init flow/$(4).tcl 2>&1 | tee $(RESULTS_DIR)/logs/$(1).log
endef

$(eval $(call stage,2_1_floorplan,,flow/floorplan.tcl flow/scan_rules.tcl $(NETLIST),floorplan))
$(eval $(call stage,2_2_scan_swap,2_1_floorplan,flow/scan_swap.tcl flow/scan_rules.tcl,scan_swap))
$(eval $(call stage,2_3_macros,2_2_scan_swap,flow/macros.tcl,macros))
$(eval $(call stage,2_4_taps,2_3_macros,flow/taps.tcl,taps))
$(eval $(call stage,2_5_pdn,2_4_taps,flow/pdn.tcl,pdn))
$(eval $(call stage,2_6_pins,2_5_pdn,flow/pins.tcl,pins))
$(eval $(call stage,3_1_global_place,2_6_pins,flow/global_place.tcl flow/timing.tcl $(SDC),global_place))
$(eval $(call stage,3_2_scan_stitch,3_1_global_place,flow/scan_stitch.tcl flow/timing.tcl $(SDC),scan_stitch))
$(eval $(call stage,3_3_place,3_2_scan_stitch,flow/detail_place.tcl flow/timing.tcl $(SDC),detail_place))

# Stages behind the clock tree time both modes at both corners.
TIMED := flow/scenes.tcl flow/reports.tcl $(SDC) $(SHIFT_SDC)
$(eval $(call stage,4_1_cts,3_3_place,flow/clock_tree.tcl flow/timing.tcl $(TIMED),clock_tree))
$(eval $(call stage,4_2_repair,4_1_cts,flow/repair.tcl $(TIMED),repair))
$(eval $(call stage,5_1_global_route,4_2_repair,flow/global_route.tcl $(TIMED),global_route))
$(eval $(call stage,5_2_detail_route,5_1_global_route,flow/detail_route.tcl $(TIMED),detail_route))
$(eval $(call stage,5_3_eco,5_2_detail_route,flow/eco.tcl $(TIMED),eco))
$(eval $(call stage,5_4_fill,5_3_eco,flow/fill.tcl,fill))
ifneq ($(COMPACT),)
include flow/compact.mk
else ifneq ($(GRID),)
include flow/grid.mk
else ifneq ($(POWER),)
include flow/power.mk
else ifeq ($(ECO),)
$(eval $(call stage,6_final,5_4_fill,flow/final.tcl $(TIMED),final))
else
include eco/eco.mk
endif

floorplan: $(RESULTS_DIR)/2_6_pins.odb

place: $(RESULTS_DIR)/3_3_place.odb

# Checks of the placed design
check-place: $(RESULTS_DIR)/3_3_place.odb
	STAGE_IN=$(RESULTS_DIR)/3_3_place $(PNR) -exit -no_init flow/check_place.tcl 2>&1 \
	  | tee $(RESULTS_DIR)/logs/check_place.log

check-floorplan: $(RESULTS_DIR)/3_3_place.odb
	python3 flow/check_floorplan.py --def $(RESULTS_DIR)/3_3_place.def --floorplan $(RESULTS_DIR)/2_2_scan_swap.def \
	  --chains $(RESULTS_DIR)/3_2_scan_stitch.chains --settings flow/settings.tcl \
	  $(addprefix --settings ,$(LAYOUT_SETTINGS)) --outline $(FLOORPLAN_TARGETS) --platform $(PLATFORM_DIR) 2>&1 \
	  | tee $(RESULTS_DIR)/logs/check_floorplan.log

# Static drop at the planned power density
ir: $(RESULTS_DIR)/3_3_place.odb
	STAGE_IN=$(RESULTS_DIR)/3_3_place $(PNR) -exit -no_init flow/ir_drop.tcl 2>&1 | tee $(RESULTS_DIR)/logs/ir_drop.log

ci-place: check-place check-floorplan ir

# Checks of every landing
ci:
	bash scripts/ci.sh

# Equivalence of the placed, scan-stitched netlist with the RTL, in the functional mode
equiv-place: $(RESULTS_DIR)/3_3_place.odb
	$(MAKE) equiv EQUIV_NETLIST=$(RESULTS_DIR)/3_3_place.v EQUIV_CONSTANTS="scan_en: 0" EQUIV_REMOVED_PORTS=scan_out

# Picture of the placed layout
picture: $(RESULTS_DIR)/3_3_place.png

$(RESULTS_DIR)/3_3_place.png: $(RESULTS_DIR)/3_3_place.odb flow/picture.tcl
	DEF=$(RESULTS_DIR)/3_3_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/picture.tcl 2>&1 | tee $(RESULTS_DIR)/logs/picture.log

cts: $(RESULTS_DIR)/4_2_repair.odb

route: $(RESULTS_DIR)/5_4_fill.odb

final: $(RESULTS_DIR)/6_final.gds

# GDS
# The cells' layouts are merged into the routed DEF with the platform's layer map. KLayout reads a
# run-time copy of the platform's technology file, whose LEF paths are made absolute.
GDS_DIR := $(RESULTS_DIR)/gds
PYTHON_EXE ?= python3

$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.odb flow/stream_gds.py
	@mkdir -p $(GDS_DIR)
	$(PYTHON_EXE) flow/stream_gds.py --def $(RESULTS_DIR)/6_final.def --platform $(PLATFORM_DIR) \
	  --work $(GDS_DIR) --out $@ 2>&1 | tee $(RESULTS_DIR)/logs/6_final_gds.log

# Picture of the routed layout
route-picture: $(RESULTS_DIR)/6_final.png

$(RESULTS_DIR)/6_final.png: $(RESULTS_DIR)/6_final.odb flow/routed_picture.tcl
	DEF=$(RESULTS_DIR)/6_final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/routed_picture.tcl 2>&1 | tee $(RESULTS_DIR)/logs/route_picture.log

# A small copy of it for the README, in 128 colours
route-picture-small: $(RESULTS_DIR)/6_final_small.png

$(RESULTS_DIR)/6_final_small.png: $(RESULTS_DIR)/6_final.png
	convert $< -resize 480x -colors 128 -strip $@

# Hand-off views
# The timing models come from the functional constraints without their driving cells, one corner a
# session, because a model counts the clock port's driver into every arc and takes the last corner's
# clock-to-output where several are loaded. Each mode's SDC is written once a corner, because its port
# budgets count from the tree's mean arrival, which differs between the corners.
VIEWS := $(RESULTS_DIR)/views
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef \
    $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc))

views: $(VIEW_FILES)

$(VIEWS)/$(DESIGN).gds: $(RESULTS_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# The layout tool stamps some of its files with its own build, which a rebuild need not repeat.
$(VIEWS)/$(DESIGN).v: $(RESULTS_DIR)/6_final.odb
	@mkdir -p $(@D)
	{ echo "// Final netlist of $(DESIGN) without fill and tap cells, written by flow/final.tcl"; \
	  grep -v '^// generated-by:' $(RESULTS_DIR)/6_final.v; } > $@

# Parasitics
# The open extractor that sign-off runs finds about a tenth less wire capacitance than the layout
# tool's, so the hand-off parasitics, and the models and SDCs resolved on them, come from it. The kit
# has one set of extraction rules, which both corners take. The file's date is blanked, so that a
# rebuild gives the same file.
$(VIEWS)/parasitics.spef: $(RESULTS_DIR)/6_final.odb flow/handoff_spef.tcl
	@mkdir -p $(@D)
	STAGE_IN=$(RESULTS_DIR)/6_final SPEF_OUT=$@ \
	  openroad -exit -no_init -no_splash flow/handoff_spef.tcl 2>&1 | tee $(RESULTS_DIR)/logs/handoff_spef.log
	sed -i 's/^\*DATE .*/*DATE ""/' $@

$(VIEWS)/$(DESIGN)_%.spef: $(VIEWS)/parasitics.spef
	cp $< $@

$(VIEWS)/$(DESIGN).lef: $(RESULTS_DIR)/6_final.odb flow/abstract.tcl flow/abstract_lef.py
	@mkdir -p $(@D)
	STAGE_IN=$(RESULTS_DIR)/6_final LEF_OUT=$(VIEWS)/abstract.lef \
	  $(PNR) -exit -no_init flow/abstract.tcl 2>&1 | tee $(RESULTS_DIR)/logs/abstract.log
	python3 flow/abstract_lef.py --lef $(VIEWS)/abstract.lef --def $(RESULTS_DIR)/6_final.def \
	  --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --out $@ 2>&1 | tee -a $(RESULTS_DIR)/logs/abstract.log

$(VIEWS)/model_func.sdc: $(SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(VIEWS)/$(DESIGN)_%.lib: $(RESULTS_DIR)/6_final.odb $(VIEWS)/$(DESIGN)_%.spef $(VIEWS)/model_func.sdc flow/timing_model.tcl flow/liberty.tcl \
  $(MODEL_HOOK)
	STAGE_IN=$(RESULTS_DIR)/6_final SPEF=$(VIEWS)/$(DESIGN)_$*.spef CORNER=$* MODEL_SDC=$(VIEWS)/model_func.sdc MODEL_OUT=$@ \
	  $(PNR) -exit -no_init flow/timing_model.tcl 2>&1 | tee $(RESULTS_DIR)/logs/timing_model_$*.log

# Sequential cells for the timer
# An ICG whose enable case analysis holds at 1 passes no rising edge in OpenSTA, because the condition
# of its falling-edge arc then turns off its plain arc, and the registers behind it go untimed. The
# hand-off SDCs and their read-back use copies whose falling-edge arc has no condition.
MENDED := $(VIEWS)/liberty
MENDED_LIBS := $(addprefix $(MENDED)/,$(notdir $(foreach vt,RVT LVT SLVT,$(foreach process,SS FF,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(process)_nldm_*.lib)))))

$(MENDED)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	perl -0pe 's/(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\s*/$$1/g' $< > $@
	@if cmp -s $< $@; then echo "no clock gate arc mended in $<"; rm -f $@; exit 1; fi

# Hand-off SDC of one mode at one corner
define handoff_sdc
$(VIEWS)/$(DESIGN)_$(1)_$(2).sdc: $(RESULTS_DIR)/6_final.odb $(VIEWS)/$(DESIGN)_$(2).spef $(3) flow/handoff_sdc.tcl flow/liberty.tcl \
  $(MENDED_LIBS)
	STAGE_IN=$(RESULTS_DIR)/6_final SPEF=$(VIEWS)/$(DESIGN)_$(2).spef CORNER=$(2) MODE_SDC=$(3) MENDED_LIB_DIR=$(MENDED) \
	  SDC_OUT=$$@ openroad -exit -no_init -no_splash flow/handoff_sdc.tcl 2>&1 | tee $(RESULTS_DIR)/logs/handoff_sdc_$(1)_$(2).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_sdc,func,$(corner),$(SDC))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_sdc,shift,$(corner),$(SHIFT_SDC))))

# Read-back of the views
# The abstract and the models go into a top of their own, and the netlist, parasitics and hand-off SDCs
# into the timer, whose slack must equal that of the sign-off run on the same build: the whole run of
# make signoff, or one of the slack check alone given as SLACK_REPORT.
SLACK_REPORT ?= $(SIGNOFF_OUT)/report.json
SIGNOFF_CHECKS += views-check

views-check: $(VIEW_FILES) $(MENDED_LIBS)
	python3 scripts/check_views.py --views $(VIEWS) --design $(DESIGN) --mended $(MENDED) \
	  --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --signoff $(SLACK_REPORT) --out $(CHECKS_DIR)/views

# ECO sources and layout
# The patches under eco/ go onto a copy of the frozen sources, whose cases are generated again from the
# patched model. The ECO's layout starts from the frozen design's routed database.
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
.PHONY: eco-source eco

eco-source: $(ECO_SOURCE)/design.json

$(ECO_SOURCE)/design.json: scripts/eco_source.py $(ECO_PATCHES) design.json $(wildcard rtl/*.sv rtl/files.f model/*.py tb/*.sv)
	python3 scripts/eco_source.py --out $(ECO_SOURCE) --patches $(ECO_PATCHES)

eco:
	$(MAKE) final
	$(MAKE) eco-source
	$(MAKE) ECO=1 final

# Fixed sources of release 2.2
# The lane front end's fixes go onto a copy with the ECO's patches, whose cases are generated again from
# the fixed model. Release 2.1 took the first three fix patches alone.
FIX_PATCHES := $(ECO_PATCHES) eco/fix_rtl.patch eco/fix_model.patch eco/fix_bench.patch \
  eco/erased_rtl.patch eco/erased_model.patch eco/erased_bench.patch
.PHONY: fix-source

fix-source: $(FIX_SOURCE)/design.json

$(FIX_SOURCE)/design.json: scripts/eco_source.py $(FIX_PATCHES) design.json $(wildcard rtl/*.sv rtl/files.f model/*.py tb/*.sv)
	python3 scripts/eco_source.py --out $(FIX_SOURCE) --patches $(FIX_PATCHES)

# Sign-off
# A clean rebuild of release 2.2 to GDS and the views, then the sign-off command and the project's own
# checks, which join by adding their targets to SIGNOFF_CHECKS. SIGNOFF_FLAGS passes options to the
# command, such as --release. Release 2.2 is a new layout from synthesis, so the frozen design's layout
# and the ECO, power recovery and supply grid change on it (releases 1.2 to 1.5) are no longer part of
# it: their targets stay (make eco, make POWER=1 views, make GRID=1 views, each with its sign-off-run
# and own-checks).
SIGNOFF_CHECKS ?=
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
SIGNOFF_FLAGS ?=

signoff:
	rm -rf build/$(DESIGN)_compact $(FIX_SOURCE)
	$(MAKE) fix-source
	$(MAKE) COMPACT=1 views route-picture
	$(MAKE) COMPACT=1 -k signoff-run signoff-checks

signoff-run:
	@mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_OUT).log

# The list is read when the recipe runs, so a make include that adds to it may come before or after this.
signoff-checks:
	$(if $(strip $(SIGNOFF_CHECKS)),$(MAKE) $(SIGNOFF_CHECKS),@echo "no project checks in SIGNOFF_CHECKS"; exit 1)

# Where the power goes, from the files of the last sign-off run of this configuration
.PHONY: power-breakdown
power-breakdown:
	python3 scripts/power_breakdown.py --signoff $(SIGNOFF_OUT) --nets 5

# Static drop
# ir-breakdown: where the drop of the last sign-off run of this configuration builds up, along the path
# to the worst pin of each net, from the run's ir files and the resistances of the same grid, with a
# picture of the drop for the worse net. grid-ir: the drop of a layout stage at the powers, resistances
# and feeds of a sign-off run's ir check (IR_INPUTS), with its breakdown, to judge a change of the grid
# before routing.
IR_DIR := build/ir/$(notdir $(SIGNOFF_OUT))
IR_INPUTS ?= build/signoff/$(DESIGN)_power
IR_STAGE ?= 8_1_grid
.PHONY: ir-breakdown grid-ir

ir-breakdown:
	@mkdir -p $(IR_DIR)
	for net in VDD VSS; do \
	  SIGNOFF_OUT=$(SIGNOFF_OUT) NETS=$$net OUT=$(IR_DIR) DECK=1 \
	    openroad -exit -no_init -no_splash -threads 1 flow/ir_network.tcl 2>&1 | tee $(IR_DIR)/network_$$net.log \
	    || exit 1; \
	done
	python3 scripts/ir_breakdown.py --signoff $(SIGNOFF_OUT) --network $(IR_DIR) --picture $(IR_DIR)/drop.png \
	  --tsv $(IR_DIR)/path.tsv 2>&1 | tee $(IR_DIR)/breakdown.txt

grid-ir:
	@mkdir -p $(RESULTS_DIR)/ir_$(IR_STAGE)/ir $(RESULTS_DIR)/logs
	for net in VDD VSS; do \
	  SIGNOFF_OUT=$(IR_INPUTS) NETS=$$net OUT=$(RESULTS_DIR)/ir_$(IR_STAGE)/ir DEF=$(RESULTS_DIR)/$(IR_STAGE).def DECK=1 \
	    openroad -exit -no_init -no_splash -threads 1 flow/ir_network.tcl 2>&1 | tee $(RESULTS_DIR)/logs/ir_$(IR_STAGE)_$$net.log \
	    || exit 1; \
	done
	python3 scripts/ir_breakdown.py --signoff $(IR_INPUTS) --ir $(RESULTS_DIR)/ir_$(IR_STAGE)/ir \
	  --network $(RESULTS_DIR)/ir_$(IR_STAGE)/ir 2>&1 | tee $(RESULTS_DIR)/ir_$(IR_STAGE)/breakdown.txt

# Static drop of the placed stage at the powers of a sign-off run's workload and ir check (PLACE_IR_INPUTS),
# fed at the stage's own M9 pins: the estimate for a new layout's grid, which grid-ir can't give
PLACE_IR_INPUTS ?= build/signoff/$(DESIGN)_grid
.PHONY: place-ir

place-ir: $(RESULTS_DIR)/3_3_place.odb
	DEF=$(RESULTS_DIR)/3_3_place.def IR_INPUTS=$(PLACE_IR_INPUTS) OUT=$(RESULTS_DIR)/ir_place \
	  openroad -exit -no_init -no_splash -threads 4 flow/place_ir.tcl 2>&1 | tee $(RESULTS_DIR)/logs/place_ir.log

clean-layout:
	rm -rf $(RESULTS_DIR)/2_* $(RESULTS_DIR)/3_* $(STAMPS)

clean-route:
	rm -rf $(RESULTS_DIR)/4_* $(RESULTS_DIR)/5_* $(RESULTS_DIR)/6_* $(GDS_DIR) $(VIEWS)
