# Clock tree structure of one saved stage at one corner

source [file join [file dirname [info script]] corner.tcl]

set domains {core_clk lane0_rclk lane1_rclk lane2_rclk lane3_rclk}

if {!$tree_built} {
  puts "report-clock-tree FAIL: $stage has no built clock tree"
  exit 1
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Length of a net: the routed wire, else the half perimeter of its pins
proc net_length {net} {
  set db_net [sta::sta_to_db_net $net]
  set wire [$db_net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    return [microns [$wire getLength]]
  }
  set xs {}
  set ys {}
  foreach term [$db_net getITerms] {
    lassign [$term getAvgXY] placed x y
    lappend xs $x
    lappend ys $y
  }
  foreach term [$db_net getBTerms] {
    lassign [$term getFirstPinLocation] placed x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    error "No arrival at [get_full_name $pin]"
  }
  return $arrival
}

# Stages from the clock port to a net
# A stage is the cell that drives a clock net, kept as {cell master x y arrival fanout length}. Paths are
# cached by net, because every sink below a leaf shares its leaf's path.
set paths [dict create]
proc path_to {net clock} {
  global paths
  set name [get_full_name $net]
  if {[dict exists $paths $name]} {
    return [dict get $paths $name]
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 0} {
    if {[llength [get_ports -quiet -of_objects $net]] == 0} {
      error "Clock net $name has no driver"
    }
    dict set paths $name {}
    return {}
  }
  if {[llength $driver] > 1} {
    error "Clock net $name has [llength $driver] drivers"
  }
  set cell [get_cells -of_objects $driver]
  set input ""
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] [get_name $clock]] >= 0} {
      set input $pin
      break
    }
  }
  if {$input eq ""} {
    error "[get_full_name $cell] drives $name, and no input of it carries [get_name $clock]"
  }
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  set stage [list [get_full_name $cell] [get_property $cell ref_name] [microns $x] [microns $y] \
    [late_arrival $driver] [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
    [net_length $net]]
  set path [concat [path_to [get_nets -of_objects $input] $clock] [list $stage]]
  dict set paths $name $path
  return $path
}

proc print_path {title pin path} {
  puts "  $title [get_full_name $pin], [format %.1f [late_arrival $pin]] ps"
  puts [format "    %5s %-22s %15s %9s %6s %8s  %s" level cell "x, y (um)" "out (ps)" fanout "net (um)" instance]
  set level 0
  foreach stage $path {
    lassign $stage cell master x y arrival fanout length
    puts [format "    %5d %-22s %7.1f %7.1f %9.1f %6d %8.1f  %s" $level $master $x $y $arrival $fanout $length $cell]
    incr level
  }
}

puts "Clock trees at $corner, $stage, $parasitics"
puts "Arrivals are late, derates included. Level 0 is the first cell behind the clock port."

set failures 0
foreach name $domains {
  set clock [get_clocks -quiet $name]
  if {[llength $clock] != 1} {
    puts "FAIL $name: no such clock"
    incr failures
    continue
  }
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    puts "FAIL $name: reaches no register"
    incr failures
    continue
  }

  # Every sink's path, registers and memories apart
  set levels [dict create]
  set extremes [dict create]
  foreach pin $pins {
    set path [path_to [get_nets -of_objects $pin] $clock]
    set arrival [late_arrival $pin]
    set kind [expr {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] ? "memory" : "register"}]
    dict lappend extremes $kind [list $arrival $pin $path]
    set level 0
    foreach stage $path {
      dict set levels $level [lindex $stage 0] $stage
      incr level
    }
  }

  puts "\n$name: [llength $pins] sinks, [dict size $levels] levels at most"
  foreach kind {register memory} {
    if {![dict exists $extremes $kind]} {
      continue
    }
    set sorted [lsort -real -index 0 [dict get $extremes $kind]]
    set depths [lsort -integer -unique [lmap item $sorted {llength [lindex $item 2]}]]
    puts [format "  %-8s %5d sinks, %d to %d cells deep, arrival %.1f to %.1f ps" $kind [llength $sorted] \
      [lindex $depths 0] [lindex $depths end] [lindex $sorted 0 0] [lindex $sorted end 0]]
  }

  # Cells by level
  puts [format "  %5s %5s %9s %9s %8s  %s" level cells "out (ps)" fanout "net (um)" masters]
  dict for {level cells} $levels {
    set masters [dict create]
    set arrivals {}
    set fanouts {}
    set lengths {}
    dict for {cell stage} $cells {
      lassign $stage cell master x y arrival fanout length
      dict incr masters $master
      lappend arrivals $arrival
      lappend fanouts $fanout
      lappend lengths $length
    }
    set arrivals [lsort -real $arrivals]
    set fanouts [lsort -integer $fanouts]
    puts [format "  %5d %5d %4.0f-%-4.0f %4d-%-4d %8.1f  %s" $level [dict size $cells] [lindex $arrivals 0] \
      [lindex $arrivals end] [lindex $fanouts 0] [lindex $fanouts end] [tcl::mathfunc::max {*}$lengths] \
      [join [lmap {master count} [lsort -stride 2 $masters] {format "%s %d" $master $count}] ", "]]
  }

  # Every memory, and the paths to the first and last register and memory
  set registers [lsort -real -index 0 [dict get $extremes register]]
  print_path "first register" [lindex $registers 0 1] [lindex $registers 0 2]
  print_path "last register" [lindex $registers end 1] [lindex $registers end 2]
  if {[dict exists $extremes memory]} {
    set memories [lsort -real -index 0 [dict get $extremes memory]]
    foreach item $memories {
      lassign $item arrival pin path
      lassign [lindex $path end-1] above_cell above_master above_x above_y above_arrival
      lassign [lindex $path end] cell master x y out fanout length
      puts [format "  memory %-58s %6.1f ps, level %2d %-20s net %5.1f um, fed from %s at %.1f ps" \
        [get_full_name $pin] $arrival [expr {[llength $path] - 1}] $master $length $above_master $above_arrival]
    }
    print_path "first memory" [lindex $memories 0 1] [lindex $memories 0 2]
    print_path "last memory" [lindex $memories end 1] [lindex $memories end 2]
  }
}

if {$failures > 0} {
  puts "report-clock-tree FAIL: $failures clocks not reported"
  exit 1
}
