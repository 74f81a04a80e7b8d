# Constraints of one mode written flat from the final database
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)

set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(MODE_SDC)
set messages [utl::teeStringEnd]

# A constraint that names nothing would leave the view short of it unseen
foreach line [split $messages "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    utl::error FLW 901 "$::env(MODE_SDC) names an object that does not exist: $line"
  }
}

write_sdc $::env(STAGE_OUT).sdc
