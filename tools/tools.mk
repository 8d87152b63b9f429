# Tool commands and the synthesis and equivalence targets

SYNTH := gatesyn
EQUIV := eqcheck
SIM := poppy
PNR := laypnr

TOP ?= eggshell_cpr
TOP_BUILD ?= build/$(TOP)
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACROS ?= fakeram_32x46 fakeregfile_64x64
CLOCK_PORTS ?= core_clk lane0_rclk lane1_rclk lane2_rclk lane3_rclk scan_clk
RESET_PORTS ?= core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n

# Synthesis
SYNTH_NETLIST ?= $(TOP_BUILD)/1_synth.v
SYNTH_SDC ?= constraints/func.sdc
SYNTH_FILE_LIST ?= rtl/files.f
SYNTH_THREADS ?= 4
SYNTH_PARAMETERS ?=
SYNTH_SOURCES = $(shell sed -e 's://.*::' -e '/^ *+/d' $(SYNTH_FILE_LIST) 2>/dev/null)
SYNTH_LOG = $(TOP_BUILD)/synth.log

.PHONY: synth equiv

synth: $(SYNTH_NETLIST)

# A constraint that synthesis cannot apply is only a warning in its log. The
# run record turns it into a failing exit code, and the log is searched too.
$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_SDC) $(SYNTH_FILE_LIST) $(SYNTH_SOURCES)
	mkdir -p $(TOP_BUILD)
	rm -rf $(TOP_BUILD)/stages
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(TOP_BUILD) SYNTH_LIB_DIR=$(ASAP7_LIB_DIR) \
	SYNTH_MACROS="$(MACROS)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_FILE_LIST=$(SYNTH_FILE_LIST) \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_SDC=$(SYNTH_SDC) \
	$(SYNTH) --run-record $(TOP_BUILD)/synth_run.json tools/synth.tcl > $(SYNTH_LOG) 2>&1 \
	  || { tail -n 40 $(SYNTH_LOG); rm -f $@; exit 1; }
	@if grep -E '(Warning|ERROR): \[SDC-' $(SYNTH_LOG); then echo "constraints not applied in synthesis"; rm -f $@; exit 1; fi
	grep -E 'FLOW-04[0-2]' $(SYNTH_LOG)
	cp $(SYNTH_SDC) $(TOP_BUILD)/1_synth.sdc

# Equivalence
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved build folder with its inputs in out/.
# Where the reference holds x (listed in ref.findings, such as the default
# arm of a case), the job lets the netlist take any value there.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_STAGES ?= $(TOP_BUILD)/stages
EQUIV_CONSTANTS ?=
EQUIV_REMOVED_PORTS ?=
EQUIV_RESET_CYCLES ?= 8
EQUIV_WALL_S ?= 3600
EQUIV_THREADS ?= 4
EQUIV_LIBS = $(foreach flavor,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*))) \
  $(foreach macro,$(MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)
# Outputs named in EQUIV_REMOVED_PORTS become plain wires in the netlist copy,
# as they are taken off the reference.
define drop_outputs
awk -v ports="$(EQUIV_REMOVED_PORTS)" '\
  BEGIN { split(ports, list, " "); for (i in list) drop[list[i]] = 1 } \
  !done && /^ *module / { header = 1 } \
  header { text = text $$0 "\n"; \
    if (index($$0, ";")) { header = 0; done = 1; \
      first = index(text, "("); last = index(text, ")"); \
      count = split(substr(text, first + 1, last - first - 1), names, ","); kept = ""; \
      for (i = 1; i <= count; i++) { name = names[i]; gsub(/[ \t\n]/, "", name); \
        if (!(name in drop)) kept = kept (kept == "" ? "" : ", ") name } \
      printf "%s%s%s", substr(text, 1, first), kept, substr(text, last) } \
    next } \
  $$1 == "output" && (substr($$NF, 1, length($$NF) - 1) in drop) { sub(/output/, "wire") } \
  { print }'
endef

comma := ,
empty :=
space := $(empty) $(empty)
quote_list = $(subst $(space),$(comma)$(space),$(strip $(foreach word,$(1),'$(word)')))

equiv: $(EQUIV_NETLIST)
	set -e; \
	dir=$$(cd $(TOP_BUILD) && pwd -P)/equiv; \
	rm -rf $$dir; mkdir -p $$dir/out; \
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) $(foreach macro,$(MACROS),--blackbox $(macro)) \
	  $(foreach parameter,$(SYNTH_PARAMETERS),-G $(parameter)) $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) \
	  --threads $(EQUIV_THREADS) --findings $$dir/out/ref.findings -o $$dir/out/ref.v -f $(SYNTH_FILE_LIST) \
	  > $$dir/ref.log 2>&1 || { tail -n 40 $$dir/ref.log; exit 1; }; \
	$(drop_outputs) $(EQUIV_NETLIST) > $$dir/out/net.v; \
	if [ -d $(EQUIV_STAGES) ]; then cp -r $(EQUIV_STAGES) $$dir/out/stages; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['out/ref.v', 'out/ref.v.boxes']"; \
	  echo "  - ['out/net.v', 'out/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(call quote_list,$(EQUIV_LIBS))]"; \
	  echo "mode: replace"; \
	  if [ -n "$(strip $(RESET_PORTS))" ]; then \
	    echo "reset: {$(subst @,$(space),$(subst $(space),$(comma)$(space),$(foreach port,$(RESET_PORTS),$(port):@0)))}"; \
	    echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
	  fi; \
	  if grep -q '^x ' $$dir/out/ref.findings; then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "control_rule: off"; \
	  echo "clock: [$(call quote_list,$(CLOCK_PORTS))]"; \
	  if [ -n "$(EQUIV_CONSTANTS)" ]; then echo "constants: {$(EQUIV_CONSTANTS)}"; fi; \
	  if [ -d $$dir/out/stages ]; then echo "hints: ['out/stages']"; fi; \
	  echo "report_json: 'report.json'"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	} > $$dir/job.yaml; \
	cd $$dir; status=0; $(EQUIV) --config job.yaml > equiv.log 2>&1 || status=$$?; \
	grep -E 'Verdict' equiv.log || tail -n 20 equiv.log; \
	exit $$status

# Layout
# Settings that only laypnr has, which flow/setup.tcl sources in every stage
PNR_HOOK := tools/pnr_hook.tcl
export PNR_HOOK
# Settings of laypnr that flow/timing_model.tcl sources in the session that writes a timing model
MODEL_HOOK := tools/model_hook.tcl
export MODEL_HOOK
