# LEF abstract of the block for the chip

source [file join [file dirname [info script]] lefs.tcl]
read_db $::env(STAGE_IN).odb

# Every layer that the block uses is blocked over the whole die. The M7 obstruction is opened over the
# reserved tracks afterwards, from the track grids of the final DEF.
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
