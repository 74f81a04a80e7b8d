# Placement of the single-port derivative: global, spare cells, scan chains, detailed
source flow/setup.tcl
source flow/hcm_sp/strips.tcl
source flow/checks.tcl
check_macros
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# Narrow gaps between macros
# The gaps between the banks of the column carry supply straps only. Logic placed there would be walled in by the macros'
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

# Read registers between the SRAM pins
# Bit i of a bank's read data leaves A_DOUT[i] of both macros at one x, on
# either side of the channel. Its parity multiplexer and read register are
# put at that x in the middle of the channel and held there through global
# placement. Neighbouring bits take alternate rows, since a register is
# wider than the pin pitch.
set read_cells {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bits [list]
dict for {register cone} [read_cones] {
  set pins [dict get $cone pins]
  set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
  set ys [lmap pin $pins {lindex [$pin getAvgXY] 2}]
  if {[llength $pins] != 2} {
    utl::error FLW 402 "read register $register takes [llength $pins] A_DOUT pins, expected one of each macro of its bank"
  }
  lappend bits [list $register [dict get $cone cells] \
    [expr {round(([lindex $xs 0] + [lindex $xs 1]) / 2.0)}] [expr {round(([lindex $ys 0] + [lindex $ys 1]) / 2.0)}]]
}
set bits [lsort -integer -index 2 $bits]
set index 0
foreach bit $bits {
  lassign $bit register cells x y
  set shift [expr {$index % 2 ? 2 : -3}]
  set inst [$block findInst $register]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y + $shift * $row_height}]
  $inst setPlacementStatus FIRM
  lappend read_cells $inst
  set level 1
  foreach name $cells {
    set cell [$block findInst $name]
    $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] \
      [expr {$y + ($shift + ($shift > 0 ? $level : -$level)) * $row_height}]
    $cell setPlacementStatus FIRM
    lappend read_cells $cell
    incr level
  }
  incr index
}
set read_registers [lmap bit $bits {$block findInst [lindex $bit 0]}]
utl::info FLW 401 "[llength $read_registers] read registers and [expr {[llength $read_cells] - [llength $read_registers]}] multiplexer cells held between the A_DOUT pins"
# Every A_DOUT pin with a load reaches a register. The record's spare bit
# (63) has none, so its pins are open.
set loaded 0
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      incr loaded
    }
  }
}
if {[llength $read_registers] == 0 || 2 * [llength $read_registers] != $loaded} {
  utl::error FLW 402 "[llength $read_registers] read registers found for $loaded loaded A_DOUT pins"
}

# Merge, compare and emit logic in the east strip
# As in the base, a fence over the strip holds this logic there through
# global placement only, so that it stays out of the channels and repair,
# clock and hold buffers are placed without it. The arrival lists stay
# outside it: fenced in with their readers, the writer's comparison of a
# new cell with every entry drew their bits back under the column, and the
# global route overflowed on 102 edges there. PLACE_EAST_FENCE=0 places
# without the fence.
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
    if {[regexp {^(merge_seq|compare|emit)\.} [$inst getName]] && $inst ni $read_cells} {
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

# Bank write port beside the column
# The write address, data and enables load both macros of every bank, from
# the four channels. The registers stand in a band along the west side of
# the column, between its top and bottom macros, so each bit reaches every
# channel through the west strip.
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
utl::info FLW 404 [format "%d write port registers west of the column, y %.1f to %.1f um" \
  [llength [$write_group getInsts]] [microns $middle_low] [microns $middle_high]]
if {[llength [$write_group getInsts]] == 0} {
  utl::error FLW 405 "no write port register found"
}

# Channels
# Every signal between the strips crosses the column in a channel or in a
# supply gap. Left free, global placement filled the east halves of the
# channels with the arrival lists, which the writer in the west and the
# merge sequencer and emitter in the east all read, and the channels' rows
# ran 10 to 12 tracks over the horizontal capacity there. The channels are
# therefore held to a density that leaves them to the read cells, the write
# port's repeaters and the hold and spare cells. With that, the first global
# route still overflowed by one to three tracks along the whole east mouth of
# the channel of bank 2, where the read addresses come in from the merge
# sequencer and the read data and the crossing nets leave. The strips in
# front of each channel are held to a lower density, as the three-lane
# derivative holds the mouths of its channels, so that the cells there leave
# their tracks to the nets that pass. Deeper and sparser mouths (60 um at
# 30%), or a band of 60 um at 30% along the whole column, packed the cells
# that they kept out just beyond their edges, and the overflow moved there,
# so the mouths stay at 40 um and 40%, and the routing stage's reserves
# take the rest.
set channel_density 30
set mouth_width [expr {round(40.0 * [$block getDbUnitsPerMicron])}]
set mouth_density 40
set channel_count 0
set channel_blockages {}
set spans [lsort -integer -index 0 [lmap macro $macros {list [[$macro getBBox] yMin] [[$macro getBBox] yMax]}]]
set column_west [tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] xMin}]]
set column_east [tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] xMax}]]
foreach lower [lrange $spans 0 end-1] upper [lrange $spans 1 end] {
  if {[microns [expr {[lindex $upper 0] - [lindex $lower 1]}]] < $narrow} {
    continue
  }
  set blockage [odb::dbBlockage_create $block $column_west [lindex $lower 1] $column_east [lindex $upper 0]]
  $blockage setMaxDensity $channel_density
  lappend channel_blockages $blockage
  foreach {mouth_west mouth_east} [list [expr {$column_west - $mouth_width}] $column_west $column_east [expr {$column_east + $mouth_width}]] {
    set blockage [odb::dbBlockage_create $block $mouth_west [lindex $lower 1] $mouth_east [lindex $upper 0]]
    $blockage setMaxDensity $mouth_density
    lappend channel_blockages $blockage
  }
  incr channel_count
}
utl::info FLW 407 "$channel_count channels held to $channel_density% of cells in global placement, their mouths to $mouth_density%"

# Global placement
# The channel blockages serve global placement alone: spare clusters, repair
# and hold cells may use the channels' free sites.
global_placement -timing_driven -density 0.6
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}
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
foreach inst $read_cells {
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
source flow/hcm_sp/spares.tcl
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
