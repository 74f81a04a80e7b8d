# Design load shared by every layout stage

# Kit views
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

if {[file extension $::env(STAGE_IN)] == ".odb"} {
  read_db $::env(STAGE_IN)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_verilog $::env(STAGE_IN)
  link_design $::env(DESIGN)
}

set block [ord::get_db_block]
set db [ord::get_db]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Kit cells that the flow names
set sram_master $::env(SRAM)
set site_name CoreSite

# Flip-flops and their scan twins, and the cells that scan adds
set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
set tie_low_master sg13g2_tielo
set scan_chains 8

# Constraints
# A constraint that names nothing is only a warning in the timer, so the
# output of read_sdc is kept and any such warning stops the stage. The file
# is read again once the scan chains exist, since it bounds their crossings.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC)
  set messages [utl::teeStringEnd]
  foreach line [split $messages "\n"] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
      utl::error FLW 101 "$::env(SDC) names an object that does not exist: $line"
    }
  }
}
read_constraints

source flow/rc.tcl
