# Detailed routing of the nets that the fix changed, every other wire kept
# The router moves neighbours and clock trunks to make way, whatever their
# wire type or dont_touch, so each kept net becomes a special net for the
# route, with its wires as special wires. That works from the DEF only. The
# kept wires are taken off their nets meanwhile and put back afterwards.
source $::env(LAYOUT_HOOKS)
source flow/checks.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(STAGE_IN).def
set block [ord::get_db_block]
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set reports [file dirname $::env(STAGE_OUT)]/reports
set cells [llength [$block getInsts]]

set channel [open $::env(STAGE_IN).nets]
set routed [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set routed $name 1
}
close $channel

# Pins of the spare cells that the fix puts to use
# These pins were open or tied while the base was routed, so wires and vias
# of other nets may sit on them in Metal1. Those nets are routed again,
# unless they belong to a clock network.
set grid 10000
set pins [dict create]
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver != "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![string match spare_* [[$iterm getInst] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set margin 400
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                   [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    for {set x [expr {[lindex $area 0] / $grid}]} {$x <= [lindex $area 2] / $grid} {incr x} {
      for {set y [expr {[lindex $area 1] / $grid}]} {$y <= [lindex $area 3] / $grid} {incr y} {
        dict lappend pins $x,$y $area
      }
    }
  }
}

# A shape on Metal1, or a via from it, within reach of such a pin
proc over_a_pin {layer box} {
  if {$layer != "Metal1"} {
    return 0
  }
  lassign [concat $box [lrange $box end-1 end]] llx lly urx ury
  for {set x [expr {$llx / $::grid}]} {$x <= $urx / $::grid} {incr x} {
    for {set y [expr {$lly / $::grid}]} {$y <= $ury / $::grid} {incr y} {
      if {![dict exists $::pins $x,$y]} {
        continue
      }
      foreach area [dict get $::pins $x,$y] {
        if {$llx < [lindex $area 2] && [lindex $area 0] < $urx && $lly < [lindex $area 3] && [lindex $area 1] < $ury} {
          return 1
        }
      }
    }
  }
  return 0
}

# Kept nets as special nets
set kept {}
set shapes 0
set freed {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    $net setSpecial
    lappend kept $net $wire
    continue
  }
  set boxes {}
  set crowding 0
  set walker [odb::dbWireShapeItr]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] != "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      lassign [$shape getViaXY] x y
      lappend boxes [list $via $x $y]
      set layer [[$via getBottomLayer] getName]
    } else {
      set box [$shape getBox]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x y urx ury
      lappend boxes [list [$shape getTechLayer] $x $y $urx $ury]
      set layer [[$shape getTechLayer] getName]
    }
    if {!$crowding && [over_a_pin $layer [lrange [lindex $boxes end] 1 end]]} {
      set crowding 1
    }
  }
  if {$crowding && [$net getSigType] != "CLOCK"} {
    odb::dbWire_destroy $wire
    dict set routed [$net getName] 1
    lappend freed [$net getName]
    continue
  }
  $net setSpecial
  lappend kept $net $wire
  set special [odb::dbSWire_create $net ROUTED]
  foreach item $boxes {
    odb::dbSBox_create $special {*}$item NONE
    incr shapes
  }
  $wire detach
}
utl::info FLW 1021 "[expr {[llength $kept] / 2}] nets kept with $shapes shapes, [dict size $routed] nets to route, \
[llength $freed] of them over the pins of a spare cell"

# Guides of the nets to route, from the incremental global route
proc read_own_guides {} {
  set guides [open $::env(STAGE_IN).guide]
  set own [open $::env(STAGE_OUT).guide w]
  set copy 0
  while {[gets $guides line] >= 0} {
    if {$line ni {( )} && [llength $line] == 1} {
      set copy [dict exists $::routed $line]
    }
    if {$copy} {
      puts $own $line
    }
  }
  close $guides
  close $own
  read_guides $::env(STAGE_OUT).guide
}
read_own_guides

# Detailed route
# A kept neighbour can still leave too little room to reach a pin. Such a
# neighbour, named in a violation, is freed and routed with the changed nets.
# Antennas are cured by metal bridges alone, since the fix adds no diode.
for {set pass 1} {$pass <= 3} {incr pass} {
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -bridge_antennas \
    -droute_end_iter [expr {$pass < 3 ? 16 : 64}] -output_drc $reports/fix_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  utl::info FLW 1022 "pass $pass, detailed route of [dict size $routed] nets: $violations violations"
  if {$violations == 0} {
    break
  }
  set channel [open $reports/fix_drc.rpt]
  set names [regexp -all -inline {net:(\S+)} [read $channel]]
  close $channel
  set neighbours 0
  foreach {match name} $names {
    set index [lsearch -exact $kept [$block findNet $name]]
    if {$index < 0 || [dict exists $routed $name] || [[$block findNet $name] getSigType] == "CLOCK"} {
      continue
    }
    set net [lindex $kept $index]
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    set wire [lindex $kept $index+1]
    if {$wire != "NULL"} {
      $wire attach $net
      odb::dbWire_destroy $wire
    }
    set kept [lreplace $kept $index $index+1]
    dict set routed $name 1
    lappend freed $name
    incr neighbours
  }
  utl::info FLW 1028 "pass $pass: $neighbours kept neighbours freed to make way"
  read_own_guides
}
set rings [open_wire_rings]

# Spares beside a violation that is left are passed over by the next attempt
# of the mapping.
if {$violations > 0 || $rings > 0} {
  set channel [open $reports/fix_drc.rpt]
  set text [read $channel]
  close $channel
  set avoid [open $::env(FIX_AVOID) a]
  foreach {match llx lly urx ury} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[string match spare_* [$inst getName]] &&
          [microns [$box xMin]] < $urx + 1 && $llx - 1 < [microns [$box xMax]] &&
          [microns [$box yMin]] < $ury + 1 && $lly - 1 < [microns [$box yMax]]} {
        puts $avoid [$inst getName]
        utl::warn FLW 1030 "[$inst getName] lies beside a violation left at ($llx, $lly) um"
      }
    }
  }
  close $avoid
  utl::error FLW 1023 "the changed nets leave $violations violations and $rings markers or rings, see $reports/fix_drc.rpt"
}
set channel [open $::env(STAGE_OUT).nets w]
puts $channel [join [lsort [dict keys $routed]] "\n"]
close $channel
utl::info FLW 1029 "[dict size $routed] nets routed again, [llength $freed] of them neighbours: [join $freed]"

# Kept wires back on their nets
foreach {net wire} $kept {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  if {$wire != "NULL"} {
    $wire attach $net
  }
}

if {[llength [$block getInsts]] != $cells} {
  utl::error FLW 1024 "routing changed the cell count from $cells to [llength [$block getInsts]]"
}
set opens [wiring_faults]
utl::info FLW 1025 "wiring check: $opens faults"
set antennas [check_antennas -report_file $reports/fix_antenna.rpt]
utl::info FLW 1026 "antenna check: $antennas violations"
if {$antennas > 0} {
  utl::error FLW 1027 "$antennas antenna violations, see $reports/fix_antenna.rpt"
}
report_wire_length -summary -detailed_route

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
