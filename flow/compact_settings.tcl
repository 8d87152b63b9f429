# Layout settings of the compact derivative (release 2.0), read after flow/settings.tcl

# floorplan
# The die goal of 16,085 um2 sets the outline, so the derivative starts at 61% utilization. The plan
# derives it, section Compact derivative.
set core_width 98.496
set core_height 155.520

# placement
set place_density 0.72

# clock trees, um
# Placement estimates had release 2.2's lane 0 scan_clk feed, one buffer at the end of a 181 um wire,
# 77 ps later than the routed wire, against 13 to 40 ps for the chains with shorter wires, so the chain
# that the estimates chose left that lane 120 ps ahead of the core in shift. Shorter wires keep the
# error small and alike on every lane.
set scan_feed_span 50

# power grid
set m7_stitch_pitch 1.344
# The first whole sign-off found the VDD stitches' ends at the top M8 strap short of V7 enclosure.
set m7_stitches_to_core_edge 1

# power recovery, ps
# After the threshold swaps the worst path (6.9 ps) holds no swapped cell and no swapped load, so no
# swap can be given back to reach 15; 5 ps is kept in hand instead.
set power_vt_keep 5
