# Parasitics of a filled layout for its hand-off views, the fill extracted as floating metal
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(STAGE_IN)
source flow/rc.tcl

# A DEF without fill would give the unfilled layout's parasitics under the
# filled layout's name, so it stops the stage.
set fills [llength [[ord::get_db_block] getFills]]
if {$fills == 0} {
  utl::error FLW 1301 "$::env(STAGE_IN) holds no fill"
}
utl::info FLW 1302 "$fills fill shapes of $::env(STAGE_IN) extracted as floating metal"

# One extraction with the kit's nominal rules, its capacitance read 12%
# higher at the slow corner and 12% lower at the fast one, as sign-off reads
# its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set folder [file dirname $::env(STAGE_OUT)]
write_spef $folder/nominal.spef
set nominal [open $folder/nominal.spef]
set text [read $nominal]
close $nominal
foreach {corner scale} {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88} {
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
    utl::error FLW 1303 "$folder/nominal.spef has no *C_UNIT 1 PF line"
  }
  set file [open $folder/$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
file delete $folder/nominal.spef

write_db $::env(STAGE_OUT).odb
