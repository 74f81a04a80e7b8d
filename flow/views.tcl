# Hand-off views: the abstract, or the timing model of one corner
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)

if {$::env(VIEW) == "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT).lef
  exit
}

# The timing model would count the SDC's driving cell into every arc, and the
# chip's own drivers stand in front of the block, so none is set here.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(SDC)] $::env(DESIGN)_func.sdc]
source flow/rc.tcl
read_spef $::env(SPEF)
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name [[ord::get_db_block] getName] $::env(STAGE_OUT).lib
