# Layout stages and checks of the functional ECO, which the Makefile includes with ECO=1

# Cone swap
# The estimate registers' logic cone is taken from both netlists, and the swap is written as a list of
# cells and nets for the layout script.
ECO_REGISTERS := u_bps_search.est[[]*
ECO_SWAP := $(RESULTS_DIR)/eco_swap.tcl
ECO_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_DFFHQNV2X.lef fakeram_32x46.lef fakeregfile_64x64.lef)

$(ECO_SWAP): $(call stamp,flow/eco_cone.py $(BASE_DIR)/6_final.v $(SYNTH_NETLIST))
	@mkdir -p $(RESULTS_DIR)/logs
	python3 flow/eco_cone.py --start $(BASE_DIR)/6_final.v --new $(SYNTH_NETLIST) --lef $(ECO_LEFS) \
	  --registers '$(ECO_REGISTERS)' --tcl $@ --report $(RESULTS_DIR)/eco_cone.json 2>&1 | tee $(RESULTS_DIR)/logs/eco_cone.log

$(RESULTS_DIR)/5_5_eco_swap.odb: $(call stamp,$(COMMON) flow/eco_swap.tcl $(TIMED) $(BASE_DIR)/6_final.odb $(ECO_SWAP))
	@mkdir -p $(RESULTS_DIR)/logs
	ECO_SWAP=$(ECO_SWAP) STAGE_IN=$(BASE_DIR)/6_final STAGE_OUT=$(RESULTS_DIR)/5_5_eco_swap \
	  $(PNR) -exit -no_init flow/eco_swap.tcl 2>&1 | tee $(RESULTS_DIR)/logs/5_5_eco_swap.log

# Synthesized netlist of the ECO
# A fresh synthesis of the whole patched RTL also builds the unchanged logic anew, differently enough
# that equivalence leaves its multipliers undecided against the layout. The netlist that the layout is
# proved equal to is therefore release 1.2's synthesized netlist with the same cone swap.
ECO_SYNTH := $(RESULTS_DIR)/1_synth_patched.v

$(ECO_SYNTH): $(call stamp,flow/eco_cone.py $(BASE_DIR)/1_synth.v $(SYNTH_NETLIST))
	@mkdir -p $(RESULTS_DIR)/logs
	python3 flow/eco_cone.py --start $(BASE_DIR)/1_synth.v --new $(SYNTH_NETLIST) --lef $(ECO_LEFS) \
	  --registers '$(ECO_REGISTERS)' --netlist $@ --report $(RESULTS_DIR)/eco_cone_synth.json 2>&1 \
	  | tee $(RESULTS_DIR)/logs/eco_cone_synth.log

$(RESULTS_DIR)/6_final.odb: | $(ECO_SYNTH)

# Routing, fill and the final database, with the frozen design's scripts
$(eval $(call stage,5_6_eco_route,5_5_eco_swap,flow/detail_route.tcl $(TIMED),detail_route))
$(eval $(call stage,5_7_eco_fill,5_6_eco_route,flow/fill.tcl,fill))
$(eval $(call stage,6_final,5_7_eco_fill,flow/final.tcl $(TIMED),final))

# Search unit testbench, its deliberately broken copies and its coverage
OWN_CHECKS += check-search-unit
.PHONY: check-search-unit

check-search-unit: | $(CHECKS_DIR)
	SIM_COMMAND="$(call sim_rtl,cpr_bps_search_tb)" python3 scripts/check_search_unit.py \
	  --files $(ECO_SOURCE)/tb/cpr_bps_search.f --unit $(ECO_SOURCE)/rtl/cpr_bps_search.sv \
	  --models $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v --vectors $(ECO_SOURCE)/tests/search \
	  --mutants eco/mutants --coverage --out $(CHECKS_DIR)/search_unit
