# Checks of our own, for the targets that the sign-off command does not measure

include tools/sim.mk

CHECKS_DIR ?= build/checks
CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := rtl/macros/fakeram_32x46.sv rtl/macros/fakeregfile_64x64.sv

# What is checked
# The latest netlist and layout stage that the flow has written, which are the final ones once routing is done.
LATEST_NETLIST ?= $(firstword $(wildcard $(RESULTS_DIR)/6_final.v) $(RESULTS_DIR)/3_3_place.v)
SCAN_CHAINS ?= $(RESULTS_DIR)/3_2_scan_stitch.chains
FLOORPLAN_DEF ?= $(RESULTS_DIR)/2_2_scan_swap.def
RTL_FILES ?= rtl/files.f
LAYOUT_STAGE ?= $(basename $(lastword $(sort $(wildcard $(RESULTS_DIR)/[3456]_*.odb))))
ROUTED_STAGE ?= $(basename $(lastword $(sort $(wildcard $(RESULTS_DIR)/5_[2-9]_*.odb $(RESULTS_DIR)/6_*.odb))))

OWN_CHECKS := check-scan check-xprop check-slvt check-gray check-clocks check-outline check-reserved-fault

.PHONY: own-checks $(OWN_CHECKS) check-slvt-synth clock-tree-report cone-paths

SIGNOFF_CHECKS += own-checks

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

$(CHECKS_DIR):
	mkdir -p $@

# Scan shift and capture on the netlist with its chains
check-scan: | $(CHECKS_DIR)
	SIM_COMMAND="$(call sim_gates,eggshell_cpr_scan_tb)" python3 scripts/check_scan.py \
	  --netlist $(LATEST_NETLIST) --chains $(SCAN_CHAINS) \
	  --bench tb/eggshell_cpr_scan_tb.sv --macros $(MACRO_MODELS) --cells $(CELL_MODELS) --out $(CHECKS_DIR)/scan

# Four-state run of the RTL
# The RTL's clock gates and test multiplexers are kit cells, so the kit's models of those cells are read too.
RTL_CELL_MODELS := asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v
check-xprop: | $(CHECKS_DIR)
	SIM_COMMAND="$(call sim_rtl,eggshell_cpr_xprop_tb)" python3 scripts/check_xprop.py \
	  --files $(RTL_FILES) --bench tb/eggshell_cpr_xprop_tb.sv \
	  --models $(MACRO_MODELS) $(addprefix $(CELL_MODELS)/,$(RTL_CELL_MODELS)) --out $(CHECKS_DIR)/xprop

# SLVT share
check-slvt:
	python3 scripts/check_slvt.py $(SYNTH_NETLIST) $(LATEST_NETLIST)

check-slvt-synth:
	python3 scripts/check_slvt.py $(SYNTH_NETLIST)

# Timing checks of our own at the slow and the fast corner
# The routed layout has a SPEF file for each corner, and without one the parasitics are estimated
# from placement. Both corners run even when the first misses, and the noise of reading the views is
# left out. A second argument names a script other than flow/check_NAME.tcl.
# A third argument sets variables for the script, and a fourth names the logs where the first can't.
define corner_loop
	if [ -z "$(LAYOUT_STAGE)" ]; then echo "check-$(1) FAIL: no placed layout in $(RESULTS_DIR)"; exit 1; fi; \
	status=0; \
	for pair in SS,slow FF,fast; do \
	  corner=$${pair%,*}; \
	  spef=$(LAYOUT_STAGE)_$${pair#*,}.spef; \
	  if [ ! -f $$spef ]; then spef=""; fi; \
	  log=$(CHECKS_DIR)/$(or $(4),$(1))_$$corner.log; \
	  $(3) CORNER=$$corner STAGE_IN=$(LAYOUT_STAGE) SPEF=$$spef $(PNR) -exit -no_init flow/$(or $(2),check_$(1)).tcl \
	    > $$log 2>&1 || status=1; \
	  grep -v -e '^read ' -e '^\[INFO' -e '^generated-by' $$log; \
	done; \
	exit $$status
endef
corner_check = @$(call corner_loop,$(1),$(2),$(3),$(4))

check-gray: | $(CHECKS_DIR)
	$(call corner_check,gray)

# The functional clocks with the functional constraints, then scan_clk with the shift constraints
check-clocks: | $(CHECKS_DIR)
	@status=0; \
	( $(call corner_loop,clocks) ) || status=1; \
	( $(call corner_loop,clocks,,SDC=$(SHIFT_SDC) CLOCK_MODE=shift,clocks_shift) ) || status=1; \
	exit $$status

# Clock tree structure for the run records: cells by level, and the paths to the first and last
# registers and to every memory
clock-tree-report: | $(CHECKS_DIR)
	$(call corner_check,clock_tree,report_clock_tree)

# Worst paths into the search unit's estimate registers, which the ECO of release 1.3 changes
cone-paths: | $(CHECKS_DIR)
	$(call corner_check,cone_paths,report_cone)

# Outline, utilization and layers
# The floorplan check of the flow covers the outline, the starting utilization and signal wires on
# M8 and M9, here on the latest layout. The reserved M7 tracks need a routed one.
check-outline: | $(CHECKS_DIR)
	python3 flow/check_floorplan.py --def $(LAYOUT_STAGE).def --floorplan $(FLOORPLAN_DEF) \
	  --chains $(SCAN_CHAINS) --settings flow/settings.tcl \
	  $(addprefix --settings ,$(LAYOUT_SETTINGS)) --outline $(FLOORPLAN_TARGETS) --platform $(PLATFORM_DIR)
	@if [ -z "$(ROUTED_STAGE)" ]; then echo "check-reserved-tracks FAIL: no routed layout in $(RESULTS_DIR)"; exit 1; fi; \
	STAGE_IN=$(ROUTED_STAGE) $(PNR) -exit -no_init flow/check_reserved_tracks.tcl > $(CHECKS_DIR)/reserved_tracks.log 2>&1; \
	  status=$$?; grep -v -e '^read ' -e '^\[INFO' -e '^generated-by' $(CHECKS_DIR)/reserved_tracks.log; exit $$status

# The reserved-track check on the same layout with a VDD wire drawn on a reserved track: it must fail and
# name that wire.
check-reserved-fault: | $(CHECKS_DIR)
	@if [ -z "$(ROUTED_STAGE)" ]; then echo "check-reserved-fault FAIL: no routed layout in $(RESULTS_DIR)"; exit 1; fi; \
	RESERVED_FAULT=supply STAGE_IN=$(ROUTED_STAGE) $(PNR) -exit -no_init flow/check_reserved_tracks.tcl \
	  > $(CHECKS_DIR)/reserved_fault.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^  VDD supply at ' $(CHECKS_DIR)/reserved_fault.log \
	  && grep -q '^check-reserved-tracks FAIL' $(CHECKS_DIR)/reserved_fault.log; then \
	  echo "check-reserved-fault PASS: the check failed on the VDD wire drawn on a reserved track"; \
	else \
	  echo "check-reserved-fault FAIL: the check did not fail on a VDD wire on a reserved track (exit $$status)"; exit 1; \
	fi
