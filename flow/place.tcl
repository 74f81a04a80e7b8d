# Placement: global, spare cells, scan chains, detailed
source flow/setup.tcl
source flow/checks.tcl
check_macros
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# Narrow gaps between macros
# The 30 um gap inside a bank row and the gap between banks 1 and 2 carry
# supply straps only. Logic placed there would be walled in by the macros'
# Metal1-Metal4 blockages.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set narrow 60.0
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    set b [$second getBBox]
    set gap_x [microns [expr {[$b xMin] - [$a xMax]}]]
    set gap_y [microns [expr {[$b yMin] - [$a yMax]}]]
    if {$gap_x > 0 && $gap_x < $narrow && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      create_blockage -soft -region [list [microns [$a xMax]] [microns [expr {max([$a yMin], [$b yMin])}]] \
        [microns [$b xMin]] [microns [expr {min([$a yMax], [$b yMax])}]]]
    }
    if {$gap_y > 0 && $gap_y < $narrow && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
      create_blockage -soft -region [list [microns [expr {max([$a xMin], [$b xMin])}]] [microns [$a yMax]] \
        [microns [expr {min([$a xMax], [$b xMax])}]] [microns [$b yMin]]]
    }
  }
}

# Read registers at the SRAM pins
# The read path leaves under a nanosecond after the SRAM's clock-to-output,
# so each flip-flop that B_DOUT loads is put just outside its pin and held
# there through global placement.
set read_registers {}
foreach macro $macros {
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      set side -1
      set edge [$box yMin]
    } else {
      set side 1
      set edge [$box yMax]
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![[$inst getMaster] isSequential]} {
        continue
      }
      set height [[$inst getMaster] getHeight]
      set offset [expr {$side < 0 ? 3 * $height : 2 * $height}]
      $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] [expr {$edge + $side * $offset}]
      $inst setPlacementStatus FIRM
      lappend read_registers $inst
    }
  }
}
utl::info FLW 401 "[llength $read_registers] read registers held at the B_DOUT pins"
if {[llength $read_registers] == 0} {
  utl::error FLW 402 "no read register found at the B_DOUT pins"
}

# Merge, compare and emit logic in the east strip
# Left free, global placement spreads this logic into the south channel, and
# the north read data then crosses the 30 um gaps between the macros. A fence
# over the strip holds it there through global placement only, so that
# repair, clock and hold buffers are placed without it. PLACE_EAST_FENCE=0
# places without the fence.
set east_fence [expr {![info exists ::env(PLACE_EAST_FENCE)] || $::env(PLACE_EAST_FENCE)}]
if {$east_fence} {
  set core [$block getCoreArea]
  set strip_x [$core xMin]
  foreach macro $macros {
    set strip_x [expr {max($strip_x, [[$macro getBBox] xMax])}]
  }
  set east_region [odb::dbRegion_create $block east_strip]
  $east_region setRegionType EXCLUSIVE
  odb::dbBox_create $east_region $strip_x [$core yMin] [$core xMax] [$core yMax]
  set east_group [odb::dbGroup_create $east_region east_logic]
  set east_area 0.0
  foreach inst [$block getInsts] {
    if {[regexp {^(merge_seq|compare|emit)\.} [$inst getName]] && $inst ni $read_registers} {
      $east_group addInst $inst
      set master [$inst getMaster]
      set east_area [expr {$east_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  # Synthesis leaves the gates without a hierarchical name, so the gates whose
  # every load is already in the group join it, back from its registers.
  set frontier [$east_group getInsts]
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net == "NULL" || [llength [$net getBTerms]] > 0} {
          continue
        }
        foreach driver [$net getITerms] {
          set gate [$driver getInst]
          set master [$gate getMaster]
          if {![$driver isOutputSignal] || [$gate getGroup] != "NULL" || [$master isBlock] || [$master isSequential]
              || [string first . [$gate getName]] >= 0} {
            continue
          }
          set inside 1
          foreach output [$gate getITerms] {
            set output_net [$output getNet]
            if {![$output isOutputSignal] || $output_net == "NULL"} {
              continue
            }
            if {[llength [$output_net getBTerms]] > 0} {
              set inside 0
            }
            foreach load [$output_net getITerms] {
              if {[$load isInputSignal] && [[$load getInst] getGroup] != $east_group} {
                set inside 0
              }
            }
          }
          if {$inside} {
            $east_group addInst $gate
            set east_area [expr {$east_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            lappend next $gate
          }
        }
      }
    }
    set frontier $next
  }
  set strip_area [expr {[microns [expr {[$core xMax] - $strip_x}]] * [microns [$core dy]]}]
  utl::info FLW 403 [format "%d merge, compare and emit cells, %.0f um2 in an east strip of %.0f um2" \
    [llength [$east_group getInsts]] $east_area $strip_area]
}

# Bank write port at the west end of the bank rows
# The write address, data and enables load the macros of both channels.
# Placed in one channel, each bit crosses to the other through the 30 um
# gaps of a bank row, which hold only two vertical layers. Between the
# channels at the west end of the rows, each bit reaches both channels
# through the west strip.
set core [$block getCoreArea]
set middle_low [$core yMax]
set middle_high [$core yMin]
set rows_west [$core xMax]
foreach macro $macros {
  set box [$macro getBBox]
  set rows_west [expr {min($rows_west, [$box xMin])}]
  if {[$box yMin] > [$core yMin] && [$box yMax] < [$core yMax]} {
    set middle_low [expr {min($middle_low, [$box yMin])}]
    set middle_high [expr {max($middle_high, [$box yMax])}]
  }
}
set write_width [expr {round(60.0 * [$block getDbUnitsPerMicron])}]
set write_region [odb::dbRegion_create $block write_port]
$write_region setRegionType INCLUSIVE
odb::dbBox_create $write_region [expr {$rows_west - $write_width}] $middle_low $rows_west $middle_high
set write_group [odb::dbGroup_create $write_region write_port]
foreach inst [$block getInsts] {
  if {[regexp {^bank_writer\.bank_write_(data|addr|en)} [$inst getName]]} {
    $write_group addInst $inst
  }
}
utl::info FLW 404 [format "%d write port registers west of the bank rows, y %.1f to %.1f um" \
  [llength [$write_group getInsts]] [microns $middle_low] [microns $middle_high]]
if {[llength [$write_group getInsts]] == 0} {
  utl::error FLW 405 "no write port register found"
}

# Global placement
global_placement -timing_driven -density 0.6
foreach inst [$write_group getInsts] {
  $write_group removeInst $inst
}
odb::dbGroup_destroy $write_group
odb::dbRegion_destroy $write_region
if {$east_fence} {
  foreach inst [$east_group getInsts] {
    $east_group removeInst $inst
  }
  odb::dbGroup_destroy $east_group
  odb::dbRegion_destroy $east_region
}
foreach inst $read_registers {
  $inst setPlacementStatus PLACED
}
write_db [file dirname $::env(STAGE_OUT)]/3_1_global.odb
write_def [file dirname $::env(STAGE_OUT)]/3_1_global.def

# Clock gates at their registers
# Global placement leaves a gate where the pull of its enable logic and the
# clock net ends, often hundreds of microns from the registers it drives.
# Each gate goes to the centroid of its loads, so that the gated net is short
# and the tree below it stays local. Detailed placement legalizes it.
set gates 0
set moved 0.0
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output == "NULL" || [$output getNet] == "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal]} {
      set box [[$load getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr loads
    }
  }
  if {$loads == 0} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {round($sum_x / $loads - [$box dx] / 2.0)}]
  set y [expr {round($sum_y / $loads - [$box dy] / 2.0)}]
  set moved [expr {$moved + [microns [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]]}]
  $inst setLocation $x $y
  incr gates
}
utl::info FLW 406 [format "%d clock gates moved to the centroid of their registers, %.0f um on average" \
  $gates [expr {$gates ? $moved / $gates : 0}]]

# Spare cells
source flow/spares.tcl
write_db [file dirname $::env(STAGE_OUT)]/3_1_spares.odb
write_def [file dirname $::env(STAGE_OUT)]/3_1_spares.def

# Scan chains by location
# The scan data pins are open until here, so the constraints are checked now.
source flow/scan.tcl
read_constraints
check_constraints

# Buffers for slew, load and fan-out, the scan enable included, then sizing
# for setup: the scan flip-flops' longer setup time is new to these paths.
estimate_parasitics -placement
repair_design
repair_timing -setup

# Detailed placement
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
