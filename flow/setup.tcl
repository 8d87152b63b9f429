# Libraries and design for one layout stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
# A derivative's settings, read after the frozen design's and after a stage's own, overriding both
proc source_layout_settings {} {
  if {[info exists ::env(LAYOUT_SETTINGS)]} {
    foreach settings $::env(LAYOUT_SETTINGS) {
      uplevel #0 [list source $settings]
    }
  }
}
source_layout_settings
set_thread_count 4

# technology and cells
source $flow_dir/lefs.tcl

# slow corner
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeram_32x46.lib

# design
if {[info exists ::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN).odb
} else {
  read_verilog $::env(NETLIST)
  link_design eggshell_cpr
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

source $platform/setRC.tcl
if {[info exists ::env(STAGE_IN)]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Settings that only the layout tool has, from the tools folder
set clock_tree_options {}
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}

proc save_stage {} {
  write_db $::env(STAGE_OUT).odb
  write_def $::env(STAGE_OUT).def
}

# core outline in microns, for the stages that place by it
proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  foreach name {xMin yMin xMax yMax} {
    lappend box [ord::dbu_to_microns [$core $name]]
  }
  return $box
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}
