# Layout stages of the compact derivative (release 2.0), which the Makefile includes with COMPACT=1
#
# The derivative runs the frozen design's stages from the floorplan to the routed repair with its own
# settings. Release 1.4's power recovery follows on the routed database, before fill: threshold swaps by
# slack, then smaller clock leaf buffers and fewer hold cells with hold repair and the router.
$(eval $(call stage,7_1_power_vt,5_3_eco,flow/power_vt.tcl flow/power_settings.tcl $(TIMED),power_vt))
$(eval $(call stage,7_2_power_eco,7_1_power_vt,flow/power_eco.tcl flow/power_settings.tcl $(TIMED),power_eco))
$(eval $(call stage,7_3_power_fill,7_2_power_eco,flow/fill.tcl,fill))
$(eval $(call stage,6_final,7_3_power_fill,flow/final.tcl $(TIMED),final))
