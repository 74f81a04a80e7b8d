# Spare-cell clusters on a grid over the standard-cell area of the single-port
# derivative (sourced by its place.tcl)

# Cluster contents
# Each cell of a cluster by kind: its master and the level of each input.
# Every input is tied, outputs are left open. The scan data pins of the
# flip-flops stay open for the chains, and their reset pins go on the clk
# reset, so that a fix that takes a spare flip-flop as a register of the
# register file needs no reset wire and no free load on a full reset leaf.
set spare_cells {
  dff_0   {sg13g2_sdfrbp_1 {D low}}
  dff_1   {sg13g2_sdfrbp_1 {D low}}
  gate    {sg13g2_slgcp_1  {}}
  nand2_0 {sg13g2_nand2_1  {A high B high}}
  nand2_1 {sg13g2_nand2_1  {A high B high}}
  nor2_0  {sg13g2_nor2_1   {A low B low}}
  nor2_1  {sg13g2_nor2_1   {A low B low}}
  inv_0   {sg13g2_inv_1    {A low}}
  inv_1   {sg13g2_inv_1    {A low}}
  mux2    {sg13g2_mux2_1   {A0 low A1 low S low}}
  a21oi   {sg13g2_a21oi_1  {A1 low A2 low B1 low}}
  o21ai   {sg13g2_o21ai_1  {A1 high A2 high B1 high}}
  xor2    {sg13g2_xor2_1   {A low B low}}
  buf_4   {sg13g2_buf_4    {A low}}
  buf_8   {sg13g2_buf_8    {A low}}
}
set spare_flops {dff_0 dff_1}

# Tie cells
# The kit's Liberty gives every output a fanout limit of 8, tie cells too, so
# each level gets as many tie cells as its pins need at eight pins a tie:
# tiehi_0 holds the 7 high inputs, tielo_0 to tielo_2 the 18 low ones.
set spare_tie_fanout 8
set spare_tie_pins [dict create high {} low {}]
foreach {kind cell} $spare_cells {
  foreach {pin level} [lindex $cell 1] {
    dict lappend spare_tie_pins $level [list $kind $pin]
  }
}
set spare_ties {}
foreach {level master output} {high sg13g2_tiehi L_HI low sg13g2_tielo L_LO} {
  set pins [dict get $spare_tie_pins $level]
  set count [expr {([llength $pins] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  for {set tie 0} {$tie < $count} {incr tie} {
    set kind [string map {sg13g2_ {}} $master]_$tie
    lappend spare_cells $kind [list $master {}]
    lappend spare_ties $kind $level $output \
      [lrange $pins [expr {$tie * $spare_tie_fanout}] [expr {($tie + 1) * $spare_tie_fanout - 1}]]
  }
}

# Every standard cell must have a cluster within this distance.
set spare_reach 200.0

proc cell_area_um2 {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Standard cells before the spares
set cells_before 0
set area_before 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells_before
    set area_before [expr {$area_before + [cell_area_um2 $inst]}]
  }
}

# Standard-cell regions
# The column leaves a west and an east strip over the full core height and a
# channel between the two macros of each bank. A gap between banks narrower
# than 60 um carries supply straps only and gets no cluster.
set core [$block getCoreArea]
set spare_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend spare_macros [$inst getBBox]
  }
}
set rows_west [tcl::mathfunc::min {*}[lmap box $spare_macros {$box xMin}]]
set rows_east [tcl::mathfunc::max {*}[lmap box $spare_macros {$box xMax}]]
set spans {}
foreach box $spare_macros {
  lappend spans [list [$box yMin] [$box yMax]]
}
set spans [lsort -unique -integer -index 0 $spans]

set regions [list [list west [$core xMin] [$core yMin] $rows_west [$core yMax]] \
                  [list east $rows_east [$core yMin] [$core xMax] [$core yMax]]]
set floor [$core yMin]
set channel 0
foreach span [concat $spans [list [list [$core yMax] [$core yMax]]]] {
  lassign $span bottom top
  if {[microns [expr {$bottom - $floor}]] >= 60.0} {
    lappend regions [list channel_$channel $rows_west $floor $rows_east $bottom]
    incr channel
  }
  set floor [expr {max($floor, $top)}]
}

# Each region is trimmed to the rows inside it, which stop short of the
# macros by their halo.
set trimmed {}
foreach region $regions {
  lassign $region name llx lly urx ury
  set box_llx $urx
  set box_lly $ury
  set box_urx $llx
  set box_ury $lly
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $llx || [$box xMin] >= $urx || [$box yMax] <= $lly || [$box yMin] >= $ury} {
      continue
    }
    set box_llx [expr {min($box_llx, max($llx, [$box xMin]))}]
    set box_lly [expr {min($box_lly, max($lly, [$box yMin]))}]
    set box_urx [expr {max($box_urx, min($urx, [$box xMax]))}]
    set box_ury [expr {max($box_ury, min($ury, [$box yMax]))}]
  }
  if {$box_urx > $box_llx && $box_ury > $box_lly} {
    lappend trimmed [list $name $box_llx $box_lly $box_urx $box_ury]
  }
}
set regions $trimmed
set channel_count [expr {[llength $spare_macros] / 2}]
if {[llength $regions] != 2 + $channel_count} {
  utl::error FLW 431 "expected the west and east strips and $channel_count channels, found [lmap region $regions {lindex $region 0}]"
}

# Grid
# A region of w by h split into nx by ny boxes has each cell within half a
# box diagonal of the box centre. For each region the smallest nx * ny is
# taken whose half diagonal stays within the reach, less half the side of a
# cluster, since a cluster's cells spread around its grid point.
set cluster_area 0.0
foreach {kind cell} $spare_cells {
  set master [$db findMaster [lindex $cell 0]]
  set cluster_area [expr {$cluster_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set grid_reach [expr {$spare_reach - sqrt($cluster_area) / 2}]
set points {}
foreach region $regions {
  lassign $region name llx lly urx ury
  set width [microns [expr {$urx - $llx}]]
  set height [microns [expr {$ury - $lly}]]
  set best {}
  for {set nx 1} {$nx <= 40} {incr nx} {
    set half_x [expr {$width / (2.0 * $nx)}]
    if {$half_x >= $grid_reach} {
      continue
    }
    set ny [expr {int(ceil($height / (2.0 * sqrt($grid_reach ** 2 - $half_x ** 2))))}]
    set half_y [expr {$height / (2.0 * $ny)}]
    set diagonal [expr {hypot($half_x, $half_y)}]
    if {$best eq "" || $nx * $ny < [lindex $best 0] || ($nx * $ny == [lindex $best 0] && $diagonal < [lindex $best 3])} {
      set best [list [expr {$nx * $ny}] $nx $ny $diagonal]
    }
  }
  lassign $best count nx ny diagonal
  utl::info FLW 432 [format "spare grid, %s: %.1f x %.1f um, %d x %d points, pitch %.1f x %.1f um, half diagonal %.1f um" \
    $name $width $height $nx $ny [expr {$width / $nx}] [expr {$height / $ny}] $diagonal]
  for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
      lappend points [list [expr {round($llx + ($i + 0.5) * ($urx - $llx) / $nx)}] \
                           [expr {round($lly + ($j + 0.5) * ($ury - $lly) / $ny)}]]
    }
  }
}

# Free sites
# Global placement leaves the cells off the rows, so each cell takes the
# sites under it in the row that holds its centre. Placement blockages
# count as taken.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
proc row_of {y} {
  global core row_height
  return [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [row_of [expr {([$box yMin] + [$box yMax]) / 2}]] [list [$box xMin] [$box xMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  for {set y [row_of [$box yMin]]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# The free run nearest to x in the row at y that holds a cell of width w,
# on the row's sites: returns its x, or "" when the row has none.
proc nearest_free {y x width} {
  global rows taken site_width
  if {![dict exists $rows $y]} {
    return ""
  }
  set intervals [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  set best ""
  foreach segment [dict get $rows $y] {
    lassign $segment row_llx row_urx
    set start $row_llx
    foreach interval [concat $intervals [list [list $row_urx $row_urx]]] {
      lassign $interval from to
      set end [expr {min($from, $row_urx)}]
      set low [expr {$row_llx + (($start - $row_llx + $site_width - 1) / $site_width) * $site_width}]
      set high [expr {$row_llx + (($end - $width - $row_llx) / $site_width) * $site_width}]
      if {$high >= $low} {
        set fit [expr {min(max($x - $width / 2, $low), $high)}]
        set fit [expr {$row_llx + (($fit - $row_llx) / $site_width) * $site_width}]
        if {$fit < $low} {
          set fit $low
        }
        if {$best eq "" || abs($fit + $width / 2 - $x) < abs($best + $width / 2 - $x)} {
          set best $fit
        }
      }
      set start [expr {max($start, $to)}]
      if {$start >= $row_urx} {
        break
      }
    }
  }
  return $best
}

proc row_orient {y x} {
  global rows
  foreach segment [dict get $rows $y] {
    lassign $segment llx urx orient
    if {$x >= $llx && $x < $urx} {
      return $orient
    }
  }
  return R0
}

# Clusters
set clock_net [[$block findBTerm clk] getNet]
set test_net [[$block findBTerm test_mode] getNet]
set scan_net [[$block findBTerm scan_en] getNet]
if {$clock_net == "NULL" || $test_net == "NULL" || $scan_net == "NULL"} {
  utl::error FLW 433 "clk, test_mode or scan_en has no net"
}

# The clk reset: the net that the MERGE register's reset pin is on, traced
# back through buffers to the reset synchronizer of the clk domain. The
# reset stage then builds it into the reset tree with every other pin.
# The layout database keeps the netlist's brackets escaped.
set merge_net [$block findNet {regfile.merge_reg\[0\]}]
if {$merge_net == "NULL"} {
  set merge_net [$block findNet {regfile.merge_reg[0]}]
}
if {$merge_net == "NULL" || [$merge_net getFirstOutput] == "NULL"} {
  utl::error FLW 440 "no driver of regfile.merge_reg\[0\] for the clk reset"
}
set spare_reset [[[[$merge_net getFirstOutput] getInst] findITerm RESET_B] getNet]
while {[set driver [$spare_reset getFirstOutput]] != "NULL"
       && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
  set spare_reset [[[$driver getInst] findITerm A] getNet]
}
if {$driver == "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
  utl::error FLW 441 "the clk reset [$spare_reset getName] has no logic driver"
}
utl::info FLW 442 "spare flip-flops reset by [$spare_reset getName], driven by [[$driver getInst] getName]"

set search_rows 12
set spare_insts {}
set centres {}
set cluster 0
foreach point $points {
  lassign $point point_x point_y
  set prefix [format "spare_%02d" $cluster]
  set gated [odb::dbNet_create $block ${prefix}_gclk]
  set sum_x 0.0
  set sum_y 0.0
  foreach {kind cell} $spare_cells {
    lassign $cell master_name ties
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    set width [$master getWidth]

    # Nearest free run in the rows around the grid point
    set home [row_of $point_y]
    set best ""
    for {set step 0} {$step <= $search_rows} {incr step} {
      foreach y [lsort -unique [list [expr {$home - $step * $row_height}] [expr {$home + $step * $row_height}]]] {
        set x [nearest_free $y $point_x $width]
        if {$x eq ""} {
          continue
        }
        set distance [expr {hypot($x + $width / 2 - $point_x, $y + $row_height / 2 - $point_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $y]
        }
      }
      if {$best ne "" && [lindex $best 0] < ($step + 1) * $row_height} {
        break
      }
    }
    if {$best eq ""} {
      utl::error FLW 434 "no free sites for ${prefix}_$kind near ([microns $point_x], [microns $point_y]) um"
    }
    lassign $best distance x y
    $inst setOrient [row_orient $y $x]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    set sum_x [expr {$sum_x + $x + $width / 2.0}]
    set sum_y [expr {$sum_y + $y + $row_height / 2.0}]

    lappend spare_insts $inst
  }

  # Ties, gate and flip-flops
  # The gate's enable is test_mode, so the spares hold their clock in
  # function and capture in every capture pulse. The tree is built through
  # the gate.
  # Each tie cell drives its own net of at most eight pins:
  # spare_<cluster>_high_<n> and spare_<cluster>_low_<n>.
  set tie_nets {}
  foreach {kind level output pins} $spare_ties {
    set net [odb::dbNet_create $block ${prefix}_${level}_[lindex [split $kind _] end]]
    [[$block findInst ${prefix}_$kind] findITerm $output] connect $net
    foreach pin $pins {
      lassign $pin load_kind load_pin
      [[$block findInst ${prefix}_$load_kind] findITerm $load_pin] connect $net
    }
    lappend tie_nets $net
  }
  set gate [$block findInst ${prefix}_gate]
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm GATE] connect $test_net
  [$gate findITerm SCE] connect $scan_net
  [$gate findITerm GCLK] connect $gated
  foreach kind $spare_flops {
    set flop [$block findInst ${prefix}_$kind]
    [$flop findITerm CLK] connect $gated
    [$flop findITerm SCE] connect $scan_net
    [$flop findITerm RESET_B] connect $spare_reset
  }

  # The repairs leave the logic spares and the ties as they are, and buffer
  # no tie net. The flip-flops and the gate stay free, because the tree
  # builder stops at a dont_touch sink (ODB-0370).
  foreach {kind cell} $spare_cells {
    if {$kind ni $spare_flops && $kind ne "gate"} {
      [$block findInst ${prefix}_$kind] setDoNotTouch 1
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }

  set cells [expr {[llength $spare_cells] / 2}]
  lappend centres [list [expr {$sum_x / $cells}] [expr {$sum_y / $cells}]]
  incr cluster
}

# Reach
# Distance from the centre of every other standard cell to the centre of
# the nearest cluster. A cell that global placement left in a gap between
# macros is taken at the nearest point of a region, where legalization will
# put it once the gaps are closed to cells.
set spare_names [dict create]
foreach inst $spare_insts {
  dict set spare_names [$inst getName] 1
}
set farthest 0.0
set far_cell none
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $spare_names [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set cell_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set cell_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set moved Inf
  foreach region $regions {
    lassign $region name llx lly urx ury
    set region_x [expr {min(max($cell_x, $llx), $urx)}]
    set region_y [expr {min(max($cell_y, $lly), $ury)}]
    if {hypot($region_x - $cell_x, $region_y - $cell_y) < $moved} {
      set moved [expr {hypot($region_x - $cell_x, $region_y - $cell_y)}]
      set x $region_x
      set y $region_y
    }
  }
  set nearest Inf
  foreach centre $centres {
    lassign $centre centre_x centre_y
    set nearest [expr {min($nearest, hypot($x - $centre_x, $y - $centre_y))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set far_cell [$inst getName]
  }
}
set farthest [microns $farthest]

# Report
set spare_area 0.0
foreach inst $spare_insts {
  set spare_area [expr {$spare_area + [cell_area_um2 $inst]}]
}
utl::info FLW 435 [format "%d spare clusters of %d cells, %.2f um2 each" $cluster [expr {[llength $spare_cells] / 2}] $cluster_area]
utl::info FLW 436 [format "%d spare cells, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
  [llength $spare_insts] $spare_area [expr {100.0 * $spare_area / $area_before}] $area_before]
utl::info FLW 437 [format "farthest standard cell from its nearest cluster: %.1f um (%s), limit %.1f um" \
  $farthest $far_cell $spare_reach]
utl::info FLW 438 "placed cells: $cells_before without spares, [expr {$cells_before + [llength $spare_insts]}] with them"
if {$farthest > $spare_reach} {
  utl::error FLW 439 [format "a standard cell lies %.1f um from the nearest spare cluster, over %.1f um" $farthest $spare_reach]
}
