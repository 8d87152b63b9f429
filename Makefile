# Eggshell-CPR build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all
DESIGN := eggshell_cpr
RESULTS_DIR ?= build/$(DESIGN)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# The tools and the synthesis steps
include tools/tools.mk

NETLIST ?= $(SYNTH_NETLIST)
SDC ?= constraints/func.sdc
export PLATFORM_DIR NETLIST SDC

.PHONY: all synth floorplan place ci equiv-place ci-place check-place check-floorplan ir picture clean-layout FORCE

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
COMMON := flow/setup.tcl flow/settings.tcl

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

floorplan: $(RESULTS_DIR)/2_6_pins.odb

place: $(RESULTS_DIR)/3_3_place.odb

# Checks of the placed design
check-place: $(RESULTS_DIR)/3_3_place.odb
	STAGE_IN=$(RESULTS_DIR)/3_3_place $(PNR) -exit -no_init flow/check_place.tcl 2>&1 \
	  | tee $(RESULTS_DIR)/logs/check_place.log

check-floorplan: $(RESULTS_DIR)/3_3_place.odb
	python3 flow/check_floorplan.py --def $(RESULTS_DIR)/3_3_place.def --floorplan $(RESULTS_DIR)/2_2_scan_swap.def \
	  --chains $(RESULTS_DIR)/3_2_scan_stitch.chains --settings flow/settings.tcl --platform $(PLATFORM_DIR) 2>&1 \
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

clean-layout:
	rm -rf $(RESULTS_DIR)/2_* $(RESULTS_DIR)/3_* $(STAMPS)
