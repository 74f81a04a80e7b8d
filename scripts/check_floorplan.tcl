# Floorplan and scan targets of a placed or routed layout

foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

set misses 0
proc result {target pass figure} {
  global misses
  if {!$pass} {
    incr misses
  }
  puts [format "%-4s  %-22s %s" [expr {$pass ? "ok" : "MISS"}] $target $figure]
}

proc um {value} {
  return [expr {double($value) / $::units}]
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Starting utilization
# The floorplan stage holds the synthesized cells with their scan flip-flops
# and the macros, before placement adds buffers.
set floorplan_db [odb::dbDatabase_create]
foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)] {
  odb::read_lef $floorplan_db $lef
}
set floorplan [[odb::read_def [$floorplan_db getTech] $::env(FLOORPLAN_DEF)] getBlock]
set cell_area 0.0
foreach inst [$floorplan getInsts] {
  if {![[$inst getMaster] isFiller]} {
    set cell_area [expr {$cell_area + [area $inst]}]
  }
}
set core [$floorplan getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
result utilization [expr {abs($utilization - 52.0) <= 1.0}] \
  [format "%.2f%% (%.0f um2 of %.0f um2 core), target 52 +- 1" $utilization $cell_area $core_area]

# Outline
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
result "aspect ratio" [expr {abs($aspect - 1.4) <= 0.014}] \
  [format "%.3f (core %.2f um east-west by %.2f um north-south), target 1.4 +- 1%%" $aspect $core_width $core_height]

# Bank rows
# Banks 0 and 1 face each other across the north channel, banks 2 and 3
# across the south one, each row two macros wide against the east strip.
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne $::env(SRAM) || ![regexp {bank[^0-9.]*([0-3])} $name -> bank]} {
    result macros 0 "$name is no bank SRAM"
    continue
  }
  dict lappend banks $bank $inst
}
set orientation {0 R0 1 MX 2 R0 3 MX}
set rows {}
foreach bank {0 1 2 3} {
  if {![dict exists $banks $bank] || [llength [dict get $banks $bank]] != 2} {
    result "bank $bank" 0 "needs two macros"
    continue
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [dict get $banks $bank]] west east
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set gap [um [expr {[$east_box xMin] - [$west_box xMax]}]]
  set orient [list [$west getOrient] [$east getOrient]]
  set pass [expr {abs($gap - 30.0) < 0.01 && [$west_box yMin] == [$east_box yMin]
                  && $orient eq [lrepeat 2 [dict get $orientation $bank]]}]
  result "bank $bank" $pass [format "%s, x %.2f-%.2f, y %.2f-%.2f, gap %.2f um" [join [lsort -unique $orient] /] \
    [um [$west_box xMin]] [um [$east_box xMax]] [um [$west_box yMin]] [um [$west_box yMax]] $gap]
  dict set rows $bank [list [$west_box xMin] [$west_box yMin] [$east_box xMax] [$west_box yMax]]
}
if {[dict size $rows] == 4} {
  lassign [dict get $rows 0] llx0 lly0 urx0 ury0
  lassign [dict get $rows 1] llx1 lly1 urx1 ury1
  lassign [dict get $rows 2] llx2 lly2 urx2 ury2
  lassign [dict get $rows 3] llx3 lly3 urx3 ury3
  set aligned [expr {$llx0 == $llx1 && $llx0 == $llx2 && $llx0 == $llx3 && $urx0 == $urx1 && $urx0 == $urx2 && $urx0 == $urx3}]
  set flush [expr {$ury0 == [$core yMax] && $lly3 == [$core yMin]}]
  set north [um [expr {$lly0 - $ury1}]]
  set middle [um [expr {$lly1 - $ury2}]]
  set south [um [expr {$lly2 - $ury3}]]
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set ordered [expr {$middle > 0 && $middle < $north && abs($north - $south) <= $row_height}]
  result "bank rows" [expr {$aligned && $flush && $ordered}] \
    [format "aligned %d, flush north and south %d, channels %.2f and %.2f um, gap between 1 and 2 %.2f um" \
      $aligned $flush $north $south $middle]
  set west_strip [um [expr {$llx0 - [$core xMin]}]]
  set east_strip [um [expr {[$core xMax] - $urx0}]]
  set share [expr {$east_strip / ($west_strip + $east_strip)}]
  # The derivative's floorplan gives its own share, from the strips' cell area.
  set target [expr {[info exists ::env(STRIP_SHARE)] ? $::env(STRIP_SHARE) : 370.0 / 920.0}]
  result "strips" [expr {abs($share - $target) <= 0.03}] \
    [format "west %.2f um, east %.2f um, east share %.2f, target %.2f +- 0.03" $west_strip $east_strip $share $target]
}

# Flow settings
# The keep-out around the macros and the routing layers are read from the
# layout scripts, so a changed setting shows here as well as in the layout.
set halo_x ""
set routing {}
foreach script $::env(FLOW_SCRIPTS) {
  set file [open $script]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  foreach line [split $text "\n"] {
    if {[regexp {^\s*cut_rows\s} $line]} {
      if {![regexp {\-halo_width_x\s+([0-9.]+)\s+-halo_width_y\s+([0-9.]+)} $line -> halo_x halo_y]} {
        error "$script: cannot read the halo from: $line"
      }
    }
    if {[regexp {^\s*(set_routing_layers|detailed_route|global_route)\s} $line -> command]} {
      set options [regexp -all -inline {\-(signal|clock|top_routing_layer|max_routing_layer)\s+(\S+)} $line]
      if {$command eq "set_routing_layers" && [llength $options] == 0} {
        error "$script: cannot read the layers from: $line"
      }
      foreach {match option range} $options {
        lappend routing "[file tail $script] $option" [lindex [split $range -] end]
      }
    }
  }
}
if {$halo_x eq "" || [llength $routing] == 0} {
  error "no cut_rows halo or no routing layers found in $::env(FLOW_SCRIPTS)"
}
set top_level [[$tech findLayer Metal5] getRoutingLevel]
foreach {where layer} $routing {
  set level [[$tech findLayer $layer] getRoutingLevel]
  result "routing layers" [expr {$level > 0 && $level <= $top_level}] "$where up to $layer, limit Metal5"
}

# Keep-outs
# No row and no cell within the halo of a macro, and every narrow gap between
# two macros under a placement blockage.
set macros [concat {*}[dict values $banks]]
set halo_dx [expr {round($halo_x * $units)}]
set halo_dy [expr {round($halo_y * $units)}]
proc overlaps {box llx lly urx ury} {
  expr {[$box xMin] < $urx && $llx < [$box xMax] && [$box yMin] < $ury && $lly < [$box yMax]}
}
set in_halo 0
foreach macro $macros {
  set box [$macro getBBox]
  set llx [expr {[$box xMin] - $halo_dx}]
  set lly [expr {[$box yMin] - $halo_dy}]
  set urx [expr {[$box xMax] + $halo_dx}]
  set ury [expr {[$box yMax] + $halo_dy}]
  foreach row [$block getRows] {
    incr in_halo [overlaps [$row getBBox] $llx $lly $urx $ury]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      incr in_halo [overlaps [$inst getBBox] $llx $lly $urx $ury]
    }
  }
}
result "macro halo" [expr {$in_halo == 0}] \
  [format "%d rows or cells within %.1f um (x) and %.1f um (y) of a macro" $in_halo $halo_x $halo_y]

set narrow [expr {100 * $units}]
set gaps 0
set covered 0
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$b xMin] > [$a xMax] && [$b xMin] - [$a xMax] < $narrow && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      set gap [list [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
    } elseif {[$b yMin] > [$a yMax] && [$b yMin] - [$a yMax] < $narrow && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
      set gap [list [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]]
    } else {
      continue
    }
    incr gaps
    lassign $gap llx lly urx ury
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] <= $llx && [$box yMin] <= $lly && [$box xMax] >= $urx && [$box yMax] >= $ury} {
        incr covered
        break
      }
    }
  }
}
result "gap blockages" [expr {$gaps > 0 && $covered == $gaps}] "$covered of $gaps gaps under 100 um between macros are blocked"

# Pin sides
set die [$block getDieArea]
set counts {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side "west edge"
  } elseif {[$box xMax] == [$die xMax]} {
    set side "east edge"
  } elseif {[$box yMin] == [$die yMin]} {
    set side "south edge"
  } elseif {[$box yMax] == [$die yMax]} {
    set side "north edge"
  } else {
    set side "inside the die"
  }
  if {[string match cand_* $name]} {
    set group cand_*
    set wanted "west edge"
  } elseif {[string match surv_* $name]} {
    set group surv_*
    set wanted "east edge"
  } elseif {[regexp {^(reg_|scan_in|scan_out|scan_en$|test_mode$|clk$|sc_clk$|rst_n$|sc_rst_n$)} $name]} {
    set group "south pins"
    set wanted "south edge"
    foreach macro $macros {
      set macro_box [$macro getBBox]
      if {[$box xMin] < [$macro_box xMax] && [$macro_box xMin] < [$box xMax]} {
        set side "south edge below a macro"
      }
    }
  } else {
    set group "unknown pins"
    set wanted "edge of their group"
  }
  dict incr counts [list $group $side $wanted]
}
foreach {key count} $counts {
  lassign $key group side wanted
  result "pins $group" [expr {$side eq $wanted}] "$count on the $side, wanted the $wanted"
}

# Scan chains
source [file join [file dirname [info script]] scan_walk.tcl]

set scan_flops 0
set spare_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[scan_flop $inst]} {
    incr scan_flops
    incr spare_flops [string match spare_* [$inst getName]]
  } elseif {![$master isBlock] && [has_pin $master CLK] && [has_pin $master Q]} {
    incr plain_flops
  }
}

set lengths {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [walk_chain $block $chain] elements end inverted

  # Domain changes and their lockup latches
  set flops {}
  set changes 0
  set locked 0
  set previous ""
  set between {}
  foreach element $elements {
    if {[latch $element]} {
      lappend between $element
      continue
    }
    lappend flops $element
    if {$previous ne "" && [domain $previous] ne [domain $element]} {
      incr changes
      foreach lockup $between {
        if {[domain $lockup] eq [domain $previous]} {
          incr locked
          break
        }
      }
    }
    set previous $element
    set between {}
  }
  set length [llength $flops]
  lappend lengths $length
  incr chained $length
  set last [expr {$length > 0 ? [[lindex $flops end] getName] : "no flip-flop"}]
  set last_first [expr {$length > 0 && [first_stage [lindex $flops end]]}]
  set pass [expr {$end eq "scan_out\[$chain\]" && $locked == $changes && !$last_first && $length > 0 && !$inverted}]
  result "chain $chain" $pass [format "%d flip-flops, %d clock changes, %d lockup latches, %d inverted links, %s to %s%s" \
    $length $changes $locked $inverted $last $end [expr {$last_first ? ", a synchronizer's first stage" : ""}]]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
result "chain balance" [expr {$spread <= 2.0}] [format "%d to %d, %.2f%%, limit 2%%" $shortest $longest $spread]
result "full scan" [expr {$chained == $scan_flops && $plain_flops == 0}] \
  "$chained of $scan_flops scan flip-flops in chains ($spare_flops spares), $plain_flops flip-flops without scan"

# Spare cells
source [file join [file dirname [info script]] check_spares.tcl]

if {$misses > 0} {
  puts "check_floorplan: $misses targets missed"
  exit 1
}
puts "check_floorplan: all targets met"
