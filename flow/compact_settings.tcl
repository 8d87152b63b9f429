# Layout settings of the compact derivative (release 2.0), read after flow/settings.tcl

# floorplan
# The die goal of 16,085 um2 sets the outline, so the derivative starts at 61% utilization. The plan
# derives it, section Compact derivative.
set core_width 98.496
set core_height 155.520

# placement
set place_density 0.72

# power grid
set m7_stitch_pitch 1.344
# The first whole sign-off found the VDD stitches' ends at the top M8 strap short of V7 enclosure.
set m7_stitches_to_core_edge 1

# power recovery, ps
# After the threshold swaps the worst path (6.9 ps) holds no swapped cell and no swapped load, so no
# swap can be given back to reach 15; 5 ps is kept in hand instead.
set power_vt_keep 5
