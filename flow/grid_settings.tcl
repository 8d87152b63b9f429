# Settings of the supply grid change (release 1.5), which starts from release 1.4's routed database

# M7 stitches
# Pitch of the stitches of each net after the change, um: a whole number of three-track periods, so
# that every new stitch stands on the same track of its period as the net's first stitch and none
# touches a reserved track. The grid of release 1.4 has them every 5.376 um (28 periods).
set grid_stitch_pitch 1.344
