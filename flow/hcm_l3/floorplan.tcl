# Floorplan of the three-lane derivative: the base's, with strips sized from their cell area
source flow/setup.tcl
source flow/hcm_l3/strips.tcl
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

# Outline at the starting utilization, long side east-west
set utilization 0.52
set aspect 1.4
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site != "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]

# The margin leaves room for the pins and keeps the rows on the track grid.
set margin_x [expr {20 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
utl::info FLW 1 [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

# Tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# Bank rows
# Each bank is a pair of macros on one address, found by master and by the
# bank index in its hierarchical name. Within a pair the lower name goes west.
set banks {}
foreach inst $macros {
  set name [$inst getName]
  if {[[$inst getMaster] getName] != $sram_master} {
    utl::error FLW 2 "macro $name is not a bank SRAM"
  }
  if {![regexp {bank[^0-9/.]*\[?([0-3])\]?} $name -> bank]} {
    utl::error FLW 3 "macro $name has no bank index in its name"
  }
  dict lappend banks $bank $name
}
foreach bank {0 1 2 3} {
  if {![dict exists $banks $bank] || [llength [dict get $banks $bank]] != 2} {
    utl::error FLW 4 "bank $bank does not have two macros"
  }
}

set sram [$db findMaster $sram_master]
set macro_width [microns [$sram getWidth]]
set macro_height [microns [$sram getHeight]]
set macro_gap 30.0
set row_width [expr {2 * $macro_width + $macro_gap}]

# The space beside the rows is split between the strips by their cell area.
# Each strip is sized for the density at which the base's strip routed
# (release 1.3: 57.2% west, 41.1% east), and both are then scaled by one
# factor to fill the width. The east strip stays the sparser because the read
# data of both channels and the kill vectors converge on it.
set strips [expr {$core_width - $row_width}]
if {$strips < 600} {
  utl::error FLW 5 "core width $core_width um leaves $strips um beside the bank rows"
}
set areas [strip_areas $scan_twin]
set west_density 0.572
set east_density 0.411
set west_need [expr {[dict get $areas west] / $west_density}]
set east_need [expr {[dict get $areas east] / $east_density}]
set east_strip [expr {round($strips * $east_need / ($west_need + $east_need) / $site_width) * $site_width}]
utl::info FLW 8 [format "strip cells: west %.0f um2, east %.0f um2, channels %.0f um2; east share %.3f" \
  [dict get $areas west] [dict get $areas east] [dict get $areas channels] [expr {$east_strip / $strips}]]
set core_llx [expr {$margin_x}]
set core_lly [expr {$margin_y}]
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]
set row_x [expr {$core_urx - $east_strip - $row_width}]
set row_x [expr {floor($row_x / $site_width) * $site_width}]

# Two channels of equal height take the pin edges; what is left between banks
# 1 and 2 is a narrow gap for the supply straps.
set gap_min 15.0
set channel [expr {floor(($core_height - 4 * $macro_height - $gap_min) / 2 / $row_height) * $row_height}]
if {$channel < 150} {
  utl::error FLW 6 "core height $core_height um leaves channels of $channel um"
}
set bank_y [dict create \
  0 [expr {$core_ury - $macro_height}] \
  1 [expr {$core_ury - 2 * $macro_height - $channel}] \
  2 [expr {$core_lly + $macro_height + $channel}] \
  3 $core_lly]
set bank_orient {0 R0 1 MX 2 R0 3 MX}

foreach bank {0 1 2 3} {
  set x $row_x
  foreach name [lsort -dictionary [dict get $banks $bank]] {
    place_macro -macro_name $name -location [list $x [dict get $bank_y $bank]] \
      -orientation [dict get $bank_orient $bank] -exact
    [$block findInst $name] setPlacementStatus FIRM
    set x [expr {$x + $macro_width + $macro_gap}]
  }
}
utl::info FLW 7 [format "bank rows from x %.2f um, channels %.2f um, west strip %.2f um, east strip %.2f um" \
  $row_x $channel [expr {$row_x - $core_llx}] $east_strip]
check_macros

# Rows stay clear of the macros by a small halo.
cut_rows -halo_width_x 4 -halo_width_y 2

# Channel mouths at the west end of the rows
# The write port sits between the rows at their west end, and its buses and
# their repeaters turn north past bank 1 and south past bank 2 into the
# channels. At three lanes the west strip is denser than in the base, and the
# first derivative layouts overflowed the upright tracks at those two
# corners by one to three tracks. The cells there are held to 40% so that
# their own wiring leaves the tracks to the buses.
set mouth_width 40.0
set mouth_reach 40.0
set north_mouth [expr {[dict get $bank_y 1] + $macro_height}]
set south_mouth [dict get $bank_y 2]
foreach mouth [list $north_mouth $south_mouth] {
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($row_x - $mouth_width) * [$block getDbUnitsPerMicron])}] \
    [expr {round(($mouth - $mouth_reach) * [$block getDbUnitsPerMicron])}] \
    [expr {round($row_x * [$block getDbUnitsPerMicron])}] \
    [expr {round(($mouth + $mouth_reach) * [$block getDbUnitsPerMicron])}]]
  $blockage setMaxDensity 40
}
utl::info FLW 9 [format "channel mouths at y %.2f and %.2f um held to 40%% of cells" $north_mouth $south_mouth]

# Pins
# Candidates enter on the west edge and survivors leave on the east edge.
# Register port, clocks, resets, test and scan sit on the south edge below
# the strips, never below a macro. Chains 0 to 3 start and end in the west,
# 4 to 7 in the east.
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
set west_end [expr {$row_x - $clearance}]
set east_start [expr {$row_x + $row_width + $clearance}]
set_io_pin_constraint -pin_names $west_side -region left:*
set_io_pin_constraint -pin_names $east_side -region right:*
set_io_pin_constraint -pin_names $south_west -region [format "bottom:%.2f-%.2f" [expr {$core_llx + $clearance}] $west_end]
set_io_pin_constraint -pin_names $south_east -region [format "bottom:%.2f-%.2f" $east_start [expr {$core_urx - $clearance}]]
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 20 -min_distance 2

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
