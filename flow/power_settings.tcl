# Settings of the power recovery stages, which start from the routed database of the functional ECO

# Threshold-voltage swaps, ps: bands of setup slack, from the top, through which LVT and SLVT cells
# become RVT, and the setup slack that every path keeps in hand afterwards
set power_vt_bands {200 120 80 50 30}
set power_vt_keep 15

# Clock leaf buffers, smallest first, and the slew at SS, ps, that a smaller leaf may reach
set power_leaf_buffers {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set power_leaf_slew 45
# clock switches whose leaves keep their size
set power_leaf_keep_switches {g_lane*.u_clock_mux*}

# Hold margin at both corners after the leaves change, ps
set power_hold_margin 8

# Hold cells: slack beyond the hold margin, ps, above which one is taken out
set power_hold_spare 15

# Downsizing, ps: setup slack above which a logic cell or repair buffer takes a smaller size (empty for
# none), the output slew at SS that it may reach, and the setup slack that it must keep
set power_downsize_slack {}
set power_downsize_slew 80
set power_downsize_keep 40
