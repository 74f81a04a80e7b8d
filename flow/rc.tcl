# Wire and via parasitics for estimates and extraction
source $::env(PLATFORM_DIR)/setRC.tcl

# Via resistance
# setRC.tcl gives every via from Metal1 up 2 ohm (set_layer_rc -via), a tenth
# of the 20 ohm of the technology LEF, and estimates and extraction both take
# the value from there. Slews and delays then read low against sign-off, by
# up to 0.4 ns on nets with many vias, so every cut layer gets the LEF's
# value back.
set lef [open $::env(TECH_LEF)]
set layer ""
foreach line [split [read $lef] "\n"] {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    continue
  }
  if {[regexp {^END\s} $line]} {
    set layer ""
  }
  set tech_layer [expr {$layer == "" ? "NULL" : [[ord::get_db_tech] findLayer $layer]}]
  if {$tech_layer != "NULL" && [$tech_layer getType] == "CUT" &&
      [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    $tech_layer setResistance $ohms
    utl::info FLW 51 "$layer: $ohms ohm a cut"
  }
}
close $lef
