# Settings of laypnr that OpenROAD's commands do not have, sourced by flow/setup.tcl

# No buffering against crosstalk: no limit of the block asks for it, and at a large top it filled the
# rows with buffers.
set_signoff_parts -noise_cures 0

# Port buffers stay through every later repair, which would otherwise take out those that gain nothing.
set_opt_config -keep_port_buffers 1

# The tree builder trades skew for data-path slack unless a bound is given, and the specification
# allows 80 ps in each domain. Inverters stay out of the trees, and the clock switches' OR gates are not
# copied, so that each memory's clock pin can be hung on any leaf below its switch.
set clock_tree_options [list -max_skew $clock_skew_target -no_inverters -no_gate_clones]
