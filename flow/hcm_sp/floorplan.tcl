# Floorplan of the single-port derivative: one column of macros, a channel
# between the two macros of each bank, strips sized from their cell area
source flow/setup.tcl
source flow/hcm_sp/strips.tcl
source flow/checks.tcl
check_constraints

# Measured area, with every flip-flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_twin $name]} {
    set twin [$db findMaster [dict get $scan_twin $name]]
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site != "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set sram [$db findMaster $sram_master]
set macro_width [microns [$sram getWidth]]
set macro_height [microns [$sram getHeight]]

# Outline
# The area rule gives the core at 52% starting utilization and 1.4:1. The
# column of eight macros, three supply gaps and four channels of at least
# channel_floor must fit its height, so a smaller netlist takes the height
# that the column needs, at the same aspect.
set utilization 0.52
set aspect 1.4
set channel_floor 100.0
set supply_gap 10.0
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]
set column_height [expr {8 * $macro_height + 3 * $supply_gap + 4 * $channel_floor}]
set outline_rule area
if {$core_height < $column_height} {
  set core_height $column_height
  set outline_rule column
}
set core_width [expr {round($core_height * $aspect / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
if {$outline_rule == "column"} {
  set core_height [expr {ceil($column_height / $row_height) * $row_height}]
}

# A fixed core, for the check that the floor stops a squeezed column
if {[info exists ::env(FLOORPLAN_CORE)]} {
  lassign $::env(FLOORPLAN_CORE) core_width core_height
  set outline_rule fixed
}

# The margin leaves room for the pins and keeps the rows on the track grid.
set margin_x [expr {20 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
utl::info FLW 1 [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um (%s rule)" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height $outline_rule]

# Tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# Macros by bank and parity
# Each bank holds two macros, one for each event parity, found by master and
# by the bank and parity indices in their hierarchical names.
set column [dict create]
foreach inst $macros {
  set name [$inst getName]
  if {[[$inst getMaster] getName] != $sram_master} {
    utl::error FLW 2 "macro $name is not a bank SRAM"
  }
  if {![regexp {bank[^0-9/.]*\[?([0-3])\]?.*half[^0-9/.]*\[?([01])\]?} $name -> bank parity]} {
    utl::error FLW 3 "macro $name has no bank and parity index in its name"
  }
  if {[dict exists $column $bank,$parity]} {
    utl::error FLW 4 "bank $bank has two macros of parity $parity"
  }
  dict set column $bank,$parity $name
}
if {[dict size $column] != 8} {
  utl::error FLW 4 "expected eight macros, two in each of four banks, found [dict size $column]"
}

# Channels
# From north to south each bank's parity-0 macro stands in R0 with its pins
# on its south edge, its channel below it, and its parity-1 macro in MX with
# its pins on the north edge. Banks meet back to back across a supply gap.
# The channels take what the core height leaves. The global router counts
# its capacity in cells of 15 Metal2 tracks (7.2 um), and a cell that a
# macro's edge cuts keeps only a few tracks: the first routes of the column
# overflowed by one track in such cells at the channels' mouths. So the
# channels' edges and the column's east edge, where the most nets leave the
# channels, lie on that grid, and the supply gaps take the rest.
set gcell [expr {15 * 0.48}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]
proc stack_column {top channel} {
  global gcell macro_height supply_gap
  set pitch [expr {ceil((2 * $macro_height + $channel + $supply_gap) / $gcell) * $gcell}]
  set upper_y [expr {floor(($top - $macro_height) / $gcell) * $gcell}]
  set macro_y [dict create]
  foreach bank {0 1 2 3} {
    dict set macro_y $bank [list $upper_y [expr {$upper_y - $channel - $macro_height}]]
    set upper_y [expr {$upper_y - $pitch}]
  }
  return $macro_y
}
set channel [expr {floor(($core_height - 8 * $macro_height - 3 * $supply_gap) / 4 / $gcell) * $gcell}]
while {[lindex [dict get [stack_column $core_ury $channel] 3] 1] < $core_lly} {
  set channel [expr {$channel - $gcell}]
}
if {$channel < $channel_floor} {
  utl::error FLW 6 [format "core height %.2f um leaves channels of %.2f um, under the floor of %.0f um" \
    $core_height $channel $channel_floor]
}
set macro_y [stack_column $core_ury $channel]
set gap [expr {[lindex [dict get $macro_y 0] 1] - [lindex [dict get $macro_y 1] 0] - $macro_height}]
foreach bank {1 2} {
  set gap [expr {min($gap, [lindex [dict get $macro_y $bank] 1] - [lindex [dict get $macro_y [expr {$bank + 1}]] 0] - $macro_height)}]
}

# Strips
# The width beside the column is split between the strips by their cell
# area, each at the density at which the base's strips routed (release 1.3:
# 57.2% west, 41.1% east), as for the three-lane derivative.
set strips [expr {$core_width - $macro_width}]
set areas [strip_areas $scan_twin]
set west_density 0.572
set east_density 0.411
set west_need [expr {[dict get $areas west] / $west_density}]
set east_need [expr {[dict get $areas east] / $east_density}]
set east_strip [expr {round($strips * $east_need / ($west_need + $east_need) / $site_width) * $site_width}]
utl::info FLW 8 [format "strip cells: west %.0f um2, east %.0f um2, channels %.0f um2; east share %.3f" \
  [dict get $areas west] [dict get $areas east] [dict get $areas channels] [expr {$east_strip / $strips}]]
set column_x [expr {floor(($core_urx - $east_strip) / $gcell) * $gcell - $macro_width}]

foreach bank {0 1 2 3} {
  lassign [dict get $macro_y $bank] upper_y lower_y
  place_macro -macro_name [dict get $column $bank,0] -location [list $column_x $upper_y] -orientation R0 -exact
  place_macro -macro_name [dict get $column $bank,1] -location [list $column_x $lower_y] -orientation MX -exact
  [$block findInst [dict get $column $bank,0]] setPlacementStatus FIRM
  [$block findInst [dict get $column $bank,1]] setPlacementStatus FIRM
  utl::info FLW 10 [format "bank %d: parity 0 at y %.2f um, channel %.2f to %.2f um, parity 1 at y %.2f um" \
    $bank $upper_y [expr {$lower_y + $macro_height}] $upper_y $lower_y]
}
utl::info FLW 7 [format "column at x %.2f um, channels %.2f um, supply gaps of at least %.2f um, west strip %.2f um, east strip %.2f um" \
  $column_x $channel $gap [expr {$column_x - $core_llx}] [expr {$core_urx - $column_x - $macro_width}]]
check_macros

# Rows stay clear of the macros by a small halo.
cut_rows -halo_width_x 4 -halo_width_y 2

# Ends of the column
# The rows between the column's end macros and the core's edge are walled in
# by the macro and the edge, hold no spare cluster, and a cell placed there
# lay 235 um from the nearest one. They take no cells.
set unit [$block getDbUnitsPerMicron]
set column_left [expr {round($column_x * $unit)}]
set column_right [expr {round(($column_x + $macro_width) * $unit)}]
set ends [list [list $core_lly [lindex [dict get $macro_y 3] 1]] \
  [list [expr {[lindex [dict get $macro_y 0] 0] + $macro_height}] $core_ury]]
foreach end $ends {
  lassign $end low high
  if {$high - $low > 0.001} {
    odb::dbBlockage_create $block $column_left [expr {round($low * $unit)}] $column_right [expr {round($high * $unit)}]
  }
}
utl::info FLW 12 [format "rows at the column's ends closed to cells: %.2f um at the south end, %.2f um at the north end" \
  [expr {[lindex [dict get $macro_y 3] 1] - $core_lly}] [expr {$core_ury - [lindex [dict get $macro_y 0] 0] - $macro_height}]]

# Pins
# Candidates enter on the west edge and survivors leave on the east edge.
# Register port, clocks, resets, test and scan sit on the south edge below
# the strips, never below the column. Chains 0 to 3 start and end in the
# west, 4 to 7 in the east.
set west_side {}
set east_side {}
set south_west {}
set south_east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match cand_* $name]} {
    lappend west_side $name
  } elseif {[string match surv_* $name]} {
    lappend east_side $name
  } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain] && $chain >= $scan_chains / 2} {
    lappend south_east $name
  } else {
    lappend south_west $name
  }
}
set clearance 10.0
set_io_pin_constraint -pin_names $west_side -region left:*
set_io_pin_constraint -pin_names $east_side -region right:*
set_io_pin_constraint -pin_names $south_west -region [format "bottom:%.2f-%.2f" [expr {$core_llx + $clearance}] [expr {$column_x - $clearance}]]
set_io_pin_constraint -pin_names $south_east -region [format "bottom:%.2f-%.2f" [expr {$column_x + $macro_width + $clearance}] [expr {$core_urx - $clearance}]]
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 20 -min_distance 2

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
