# Layout stages of the power recovery (release 1.4), which the Makefile includes with POWER=1
#
# They start from the routed database of the functional ECO (release 1.3.1) and keep its netlist's logic,
# outline, pins and supply grid: threshold swaps by slack, which change no wire, then smaller clock leaf
# buffers with hold repair and the router, fill and the final database.
POWER_START := build/$(DESIGN)_eco/6_final

$(RESULTS_DIR)/7_1_power_vt.odb: $(call stamp,$(COMMON) flow/power_vt.tcl flow/power_settings.tcl $(TIMED) $(POWER_START).odb)
	@mkdir -p $(RESULTS_DIR)/logs
	STAGE_IN=$(POWER_START) STAGE_OUT=$(RESULTS_DIR)/7_1_power_vt \
	  $(PNR) -exit -no_init flow/power_vt.tcl 2>&1 | tee $(RESULTS_DIR)/logs/7_1_power_vt.log

$(eval $(call stage,7_2_power_eco,7_1_power_vt,flow/power_eco.tcl flow/power_settings.tcl $(TIMED),power_eco))
$(eval $(call stage,7_3_power_fill,7_2_power_eco,flow/fill.tcl,fill))
$(eval $(call stage,6_final,7_3_power_fill,flow/final.tcl $(TIMED),final))

# The abstract's pins and size equal release 1.3.1's committed abstract, so that the chip can take it
# in place of the old one.
OWN_CHECKS += check-abstract-pins
.PHONY: check-abstract-pins

check-abstract-pins: $(RESULTS_DIR)/views/$(DESIGN).lef
	python3 scripts/check_abstract_pins.py --lef $(RESULTS_DIR)/views/$(DESIGN).lef --reference views/eco/$(DESIGN).lef

# Power estimate of a stage with the workload's activity from the ECO's last sign-off run
# (flow/power_estimate.tcl), for comparing layouts: make POWER=1 power-estimate STAGE=7_2_power_eco
STAGE ?= 6_final
POWER_ACTIVITY ?= build/signoff/$(DESIGN)_eco/activity/activity.tcl
.PHONY: power-estimate

power-estimate:
	DEF=$(RESULTS_DIR)/$(STAGE).def ACTIVITY=$(POWER_ACTIVITY) \
	  MACRO_LIBS="$(wildcard build/signoff/$(DESIGN)_eco/power/macro*.lib)" \
	  openroad -threads 4 -exit -no_init -no_splash flow/power_estimate.tcl 2>&1 | tee $(RESULTS_DIR)/logs/power_estimate_$(STAGE).log
