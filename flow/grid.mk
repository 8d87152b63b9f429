# Layout stages of the supply grid change (release 1.5), which the Makefile includes with GRID=1
#
# They start from release 1.4's routed database and change the supply grid in metal alone: new supply
# shapes, then the signal nets in their way routed again, and the final database. Cells, placement,
# fill and the M9 pins stay as they are.
GRID_START := build/$(DESIGN)_power/6_final

$(RESULTS_DIR)/8_1_grid.odb: $(call stamp,$(COMMON) flow/grid.tcl flow/grid_settings.tcl $(GRID_START).odb)
	@mkdir -p $(RESULTS_DIR)/logs
	STAGE_IN=$(GRID_START) STAGE_OUT=$(RESULTS_DIR)/8_1_grid \
	  $(PNR) -exit -no_init flow/grid.tcl 2>&1 | tee $(RESULTS_DIR)/logs/8_1_grid.log

$(eval $(call stage,8_2_grid_route,8_1_grid,flow/grid_route.tcl flow/m7_shapes.tcl $(TIMED),grid_route))
$(eval $(call stage,6_final,8_2_grid_route,flow/final.tcl $(TIMED),final))

# The abstract's pins and size equal release 1.4's committed abstract, so that the chip can take it in
# place of the old one.
OWN_CHECKS += check-abstract-pins
.PHONY: check-abstract-pins

check-abstract-pins: $(RESULTS_DIR)/views/$(DESIGN).lef
	python3 scripts/check_abstract_pins.py --lef $(RESULTS_DIR)/views/$(DESIGN).lef --reference views/power/$(DESIGN).lef
