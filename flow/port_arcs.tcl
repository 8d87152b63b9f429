# Port arcs of the block as the timer sees them, in ps, one line a port and arc
# Inputs need a zero delay against their clock. A setup arc is then the data's arrival less the
# capture clock's latency, plus the setup time, and a hold arc the latency and hold time less the
# arrival. An output's clock-to-output arc is the data's arrival at the port, launched at time zero.

proc port_arc {end kind} {
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  if {$kind eq "output"} {
    return $arrival
  }
  set latency [sta::time_sta_ui [$end target_clk_delay]]
  set margin [sta::time_sta_ui [$end margin]]
  return [expr {$kind eq "setup" ? $arrival - $latency + $margin : $latency + $margin - $arrival}]
}

proc report_port_arcs {ports} {
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach edge {rise fall} {
      foreach side {max min} {
        if {$direction eq "input"} {
          set kind [expr {$side eq "max" ? "setup" : "hold"}]
          set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1]
        } else {
          set kind [expr {$side eq "max" ? "output" : "output_min"}]
          set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1]
        }
        foreach end $ends {
          if {[$end is_unconstrained]} {
            continue
          }
          puts [format "arc %s %s %s %s %.2f" $name $kind $edge [get_name [$end target_clk]] \
            [port_arc $end [expr {$kind eq "output_min" ? "output" : $kind}]]]
        }
      }
    }
  }
}
