# Functional revision in metal: the patch mapped onto the base's spare cells
set ::clock_tree_built 1
source flow/corners.tcl
source flow/checks.tcl
source flow/extracted.tcl
check_placement -verbose
check_supplies

set fix [file dirname $::env(STAGE_OUT)]
set reports $fix/reports
file mkdir $reports

# Timing of the base
set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
read_extraction $fix/base 0
report_scenes base
write_setup_endpoints $reports/setup_base.tsv

# The fix's nets are judged on placement estimates, so the base's slews
# that they are held against are too.
estimate_parasitics -placement

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# The register that synthesis made of an RTL register, by its name, whose
# brackets the database keeps escaped
proc register {name} {
  set found {}
  set key "[string map {[ \\[ ] \\]} $name]\$"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $key [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1001 "[llength $found] registers made of $name"
  }
  return [lindex $found 0]
}

proc tie_level {net} {
  if {$net == "NULL" || [set driver [$net getFirstOutput]] == "NULL"} {
    return ""
  }
  switch -glob [[[$driver getInst] getMaster] getName] {
    sg13g2_tiehi { return 1 }
    sg13g2_tielo { return 0 }
  }
  return ""
}

# Spare cells
# A spare is free while the fix has not taken it and every input but the
# clock, reset, scan and gate enable pins is still on a tie cell.
set spares [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}
foreach master [lsort [dict keys $spares]] {
  utl::info FLW 1002 "[llength [dict get $spares $master]] spare $master"
}
set used [dict create]
set cells_before [llength [$block getInsts]]

# Spares that an earlier attempt could not route into are passed over.
set avoid {}
if {[info exists ::env(FIX_AVOID)] && [file exists $::env(FIX_AVOID)]} {
  set channel [open $::env(FIX_AVOID)]
  set avoid [split [string trim [read $channel]] "\n"]
  close $channel
  utl::info FLW 1017 "spares passed over: [join $avoid]"
}

# Pin access of the spares
# The router reaches a spare's pin from a Metal2 track above it. Where the
# base's Metal2 wires cover every such track, it leaves the pin sideways in
# Metal1, and two pins of one cell can meet on the same via, which no freed
# neighbour cures (spare_03_nor2_0 of the base, run 034). With FIX_PIN_ACCESS
# set, a spare is passed over when two of the pins that the fix may connect
# (tied inputs and open outputs) have no free track. One such pin is left to
# the route stage, which frees the neighbour that the router names. hcm_fix
# is mapped without it, since its masks are released.
if {[info exists ::env(FIX_PIN_ACCESS)] && $::env(FIX_PIN_ACCESS) == 1} {
  set metal2 [[ord::get_db_tech] findLayer Metal2]
  set track_xs [[$block findTrackGrid $metal2] getGridX]
  set first_track [lindex $track_xs 0]
  set pitch [expr {[lindex $track_xs 1] - $first_track}]
  set grid 10000
  # A track counts as taken by another net's Metal2 within 0.2 um of it,
  # over the pin or just beyond its ends.
  set reach 200
  set windows [dict create]
  set pin_tracks [dict create]
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        if {$name in {CLK GATE RESET_B SCD SCE} || [tie_level [$iterm getNet]] == ""} {
          continue
        }
      } elseif {![$iterm isOutputSignal] || [$iterm getNet] != "NULL" || $name ni {X Y}} {
        continue
      }
      set pin "[$inst getName]/$name"
      dict set pin_tracks $pin {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] != "Metal1"} {
            continue
          }
          set box [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
          $transform apply $box
          set x [expr {$first_track + $pitch * int(ceil(double([$box xMin] - $first_track) / $pitch))}]
          for {} {$x <= [$box xMax]} {incr x $pitch} {
            dict set pin_tracks $pin $x ""
            set area [list [expr {$x - $reach}] [expr {[$box yMin] - $reach}] [expr {$x + $reach}] [expr {[$box yMax] + $reach}]]
            for {set column [expr {[lindex $area 0] / $grid}]} {$column <= [lindex $area 2] / $grid} {incr column} {
              for {set row [expr {[lindex $area 1] / $grid}]} {$row <= [lindex $area 3] / $grid} {incr row} {
                dict lappend windows $column,$row [list $inst $pin $x {*}$area]
              }
            }
          }
        }
      }
    }
  }

  # Metal2 wires and the vias that touch Metal2, of every net but the
  # spare's own
  proc take_tracks {net llx lly urx ury} {
    for {set column [expr {$llx / $::grid}]} {$column <= $urx / $::grid} {incr column} {
      for {set row [expr {$lly / $::grid}]} {$row <= $ury / $::grid} {incr row} {
        if {![dict exists $::windows $column,$row]} {
          continue
        }
        foreach window [dict get $::windows $column,$row] {
          lassign $window inst pin x left bottom right top
          if {$llx < $right && $left < $urx && $lly < $top && $bottom < $ury &&
              [lsearch -exact [lmap iterm [$inst getITerms] {$iterm getNet}] $net] < 0} {
            dict set ::pin_tracks $pin $x [$net getName]
          }
        }
      }
    }
  }
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[set wire [$net getWire]] != "NULL"} {
      set walker [odb::dbWireShapeItr]
      $walker begin $wire
      while {[$walker next $shape]} {
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] != "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set metal2_shape [expr {[[$via getBottomLayer] getName] in {Metal1 Metal2}}]
        } else {
          set metal2_shape [expr {[[$shape getTechLayer] getName] == "Metal2"}]
        }
        if {$metal2_shape} {
          set box [$shape getBox]
          take_tracks $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] != "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set metal2_shape [expr {[[$via getBottomLayer] getName] in {Metal1 Metal2}}]
        } else {
          set metal2_shape [expr {[[$box getTechLayer] getName] == "Metal2"}]
        }
        if {$metal2_shape} {
          take_tracks $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }

  set closed_pins [dict create]
  dict for {pin tracks} $pin_tracks {
    set taken [dict filter $tracks value ?*]
    if {[dict size $taken] == [dict size $tracks]} {
      dict lappend closed_pins [lindex [split $pin /] 0] "[lindex [split $pin /] 1] ([join [lsort -unique [dict values $taken]]])"
    }
  }
  set closed_spares {}
  dict for {name pins} $closed_pins {
    if {[llength $pins] >= 2} {
      lappend closed_spares $name
      utl::info FLW 1018 "$name: every Metal2 track is taken above [join $pins {, }]"
    }
  }
  utl::info FLW 1019 "[llength $closed_spares] spares passed over for pin access, [dict size $closed_pins] with a closed pin"
  lappend avoid {*}$closed_spares
}

proc cluster {inst} {
  regexp {^(spare_[0-9]+)_} [$inst getName] -> name
  return $name
}

# The nearest free spare of any of the given masters, with its distance
proc free_spare {masters point} {
  set candidates {}
  foreach master $masters {
    if {![dict exists $::spares $master]} {
      utl::error FLW 1003 "the base has no spare $master"
    }
    lappend candidates {*}[dict get $::spares $master]
  }
  set best ""
  foreach inst $candidates {
    if {[dict exists $::used $inst] || [$inst getName] in $::avoid} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK GATE RESET_B SCD SCE} &&
          [tie_level [$iterm getNet]] == ""} {
        set free 0
      }
    }
    set box [$inst getBBox]
    set away [distance $point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {$free && ($best == "" || $away < [lindex $best 0])} {
      set best [list $away $inst]
    }
  }
  if {$best == ""} {
    utl::error FLW 1004 "no free spare [join $masters " or "] left"
  }
  return $best
}

proc nearest_spare {masters point} {
  lassign [free_spare $masters $point] away inst
  dict set ::used $inst 1
  utl::info FLW 1005 [format "%s at (%.1f, %.1f) um, %.1f um from where it is wanted" \
    [$inst getName] {*}[lmap value [$inst getLocation] {microns $value}] [microns $away]]
  return $inst
}

# Connections
# Every pin that changes net is listed, and both nets lose their wires. The
# spares and their tie nets are dont_touch in the base, which odb enforces
# on a connection, so the flag is lifted around it.
set changes {}
set touched [dict create]
set added [dict create]
set created [dict create]
set base_slew [dict create]
set_scene func_slow

proc worst_slew {net} {
  set worst 0.0
  foreach iterm [load_pins $net] {
    set worst [expr {max($worst, [get_property [timer_pin $iterm] slew_max])}]
  }
  return $worst
}

proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set flags [list $inst [$inst isDoNotTouch]]
  foreach other [list $old $net] {
    if {$other != "NULL"} {
      lappend flags $other [$other isDoNotTouch]
      dict set ::touched $other 1
      if {![dict exists $::base_slew $other]} {
        dict set ::base_slew $other [worst_slew $other]
      }
    }
  }
  foreach {object flag} $flags {
    $object setDoNotTouch 0
  }
  if {$old != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach {object flag} $flags {
    $object setDoNotTouch $flag
  }
  if {[$iterm isInputSignal]} {
    dict lappend ::added $net $iterm
  }
  lappend ::changes [list [$inst getName] [[$iterm getMTerm] getName] \
    [expr {$old == "NULL" ? "-" : [$old getName]}] [$net getName]]
}

# The net on an output pin, made under the given name while the pin is open
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    dict set ::created $net 1
    reconnect $iterm $net
  }
  return $net
}

# Nets that carry the same value as the given one, through buffers and
# pairs of inverters
proc copies {net} {
  set found [list $net]
  set queue [list $net 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net inverted]
    foreach iterm [load_pins $net] {
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm [expr {[$inst findITerm X] != "NULL" ? "X" : "Y"}]] getNet]
      set flip [expr {$inverted ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}]
      if {$output != "NULL"} {
        if {!$flip} {
          lappend found $output
        }
        lappend queue $output $flip
      }
    }
  }
  return $found
}

# The kit's default fanout limit, which every net that gains a load keeps to
set max_fanout 8

proc room {net} {
  return [expr {[llength [load_pins $net]] < $::max_fanout}]
}

proc nearest_net {nets point} {
  set best ""
  foreach net $nets {
    if {![room $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set away [distance $point [pin_location $iterm]]
      if {$best == "" || $away < [lindex $best 0]} {
        set best [list $away $net]
      }
    }
  }
  if {$best == ""} {
    utl::error FLW 1006 "none of [llength $nets] nets has room for another load"
  }
  return [lindex $best 1]
}

# Address decodes of the base
# Each net whose cone starts at the request address registers alone gets its
# truth table over the 256 addresses, one bit an address. A decode that the
# register file already makes then costs no spare, and a NOR of two such
# nets one.
set every_address [expr {(1 << 256) - 1}]
set tables [dict create]
for {set bit 0} {$bit < 8} {incr bit} {
  set table 0
  for {set address 0} {$address < 256} {incr address} {
    if {($address >> $bit) & 1} {
      set table [expr {$table | (1 << $address)}]
    }
  }
  set flop [register reg_port.request_addr\[$bit\]]
  dict set tables [[$flop findITerm Q] getNet] $table
  if {[$flop findITerm Q_N] != "NULL" && [[$flop findITerm Q_N] getNet] != "NULL"} {
    dict set tables [[$flop findITerm Q_N] getNet] [expr {$every_address ^ $table}]
  }
}

proc cell_table {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return ""
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output == ""} {
    return ""
  }
  set function [get_property [lindex [get_lib_pins */[$master getName]/[[$output getMTerm] getName]] 0] function]
  if {$function == ""} {
    return ""
  }
  set values [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set level [tie_level $net]
    if {$level != ""} {
      dict set values [[$iterm getMTerm] getName] [expr {$level ? $::every_address : 0}]
    } elseif {$net != "NULL" && [dict exists $::tables $net]} {
      dict set values [[$iterm getMTerm] getName] [dict get $::tables $net]
    } else {
      return ""
    }
  }
  set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $values &]}]
  set expression [string map {! ~ * & + |} $expression]
  return [list [$output getNet] [expr "($expression) & \$::every_address"]]
}

set frontier [dict keys $tables]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [load_pins $net] {
      set found [cell_table [$iterm getInst]]
      if {$found != "" && [lindex $found 0] != "NULL" && ![dict exists $tables [lindex $found 0]]} {
        dict set tables {*}$found
        lappend next [lindex $found 0]
      }
    }
  }
  set frontier $next
}
utl::info FLW 1007 "[dict size $tables] nets decode the request address alone"

# The select of one address near a point: a decode net of the base, or a
# spare NOR of the pair of decode nets whose drivers lie nearest
proc address_select {address point} {
  set target [expr {1 << $address}]
  set rest [expr {$::every_address ^ $target}]
  set direct ""
  set inputs {}
  dict for {net table} $::tables {
    if {![room $net]} {
      continue
    }
    if {$table == $target} {
      set away [distance $point [pin_location [$net getFirstOutput]]]
      if {$direct == "" || $away < [lindex $direct 0]} {
        set direct [list $away $net]
      }
    } elseif {($table & $target) == 0 && $table != 0} {
      lappend inputs $net $table
    }
  }
  if {$direct != ""} {
    utl::info FLW 1008 "address [format 0x%02x $address]: [[lindex $direct 1] getName] of the base"
    return [lindex $direct 1]
  }
  # The wire that a pair gains to its NOR slows the base's paths through it,
  # so it weighs twice the new net from the NOR on, which a repeater can take.
  set best ""
  foreach {first first_table} $inputs {
    foreach {second second_table} $inputs {
      if {$first < $second && ($first_table | $second_table) == $rest} {
        set drivers [list [pin_location [$first getFirstOutput]] [pin_location [$second getFirstOutput]]]
        lassign [free_spare sg13g2_nor2_1 [centre $drivers]] away nor
        set box [$nor getBBox]
        set place [list [$box xMin] [$box yMin]]
        set cost [expr {2 * ([distance $place [lindex $drivers 0]] + [distance $place [lindex $drivers 1]]) +
                        [distance $place $point]}]
        if {$best == "" || $cost < [lindex $best 0]} {
          set best [list $cost $first $second $drivers]
        }
      }
    }
  }
  if {$best == ""} {
    utl::error FLW 1009 "no decode net of the base, nor a pair of them, selects address [format 0x%02x $address]"
  }
  lassign $best cost first second drivers
  set nor [nearest_spare sg13g2_nor2_1 [centre $drivers]]
  reconnect [$nor findITerm A] $first
  reconnect [$nor findITerm B] $second
  utl::info FLW 1008 "address [format 0x%02x $address]: NOR of [$first getName] and [$second getName] of the base"
  return [output_net [$nor findITerm Y] [format fix_address_%02x $address]]
}

# Routing settings of the base
set_global_routing_layer_adjustment Metal1 0.3
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4-Metal5 0.10
global_route -start_incremental

# Registers and pins of the patch
# The grade cycle's seed line register feeds two gates and the next scan
# flip-flop. The clock gate of the MERGE word opens on a write to it.

set grade_cycle [expr {2 * (6 / $::env(LANES)) + 5}]
set seed_line [register filter.seed_line\[$grade_cycle\]]
set seed_net [[$seed_line findITerm Q] getNet]
set seed_loads {}
foreach iterm [load_pins $seed_net] {
  if {[[$iterm getMTerm] getName] != "SCD"} {
    lappend seed_loads $iterm
  }
}
if {[llength $seed_loads] != 2} {
  utl::error FLW 1010 "[$seed_net getName] feeds [llength $seed_loads] gates, not two"
}

set merge_gate ""
foreach inst [$block getInsts] {
  if {[string match regfile.merge_gate.* [$inst getName]] && [$inst findITerm GCLK] != "NULL"} {
    set merge_gate $inst
  }
}
if {$merge_gate == ""} {
  utl::error FLW 1011 "no clock gate of the MERGE word"
}
set merge_enable [[$merge_gate findITerm GATE] getNet]
set write_data [[[register reg_port.request_wdata\[8\]] findITerm Q] getNet]
set read_data_8 [register reg_port.read_data_main\[8\]]
set read_data_24 [register reg_port.read_data_main\[24\]]

# SEED_KEEP
# A spare flip-flop behind its own spare gate, whose enable joins that of the
# MERGE word. It stays in its chain and keeps its clock. The other flip-flop
# of the cluster shares the gate and keeps its tied data.
set points [list [pin_location [$merge_gate findITerm GATE]] [pin_location [$read_data_8 findITerm D]]]
foreach iterm $seed_loads {
  lappend points [pin_location $iterm]
}
set keep [nearest_spare sg13g2_sdfrbp_1 [centre $points]]
set keep_gate [[[[$keep findITerm CLK] getNet] getFirstOutput] getInst]
if {[$keep_gate findITerm GCLK] == "NULL"} {
  utl::error FLW 1012 "[$keep getName] has no clock gate of its own"
}
dict set used $keep_gate 1
foreach flop [dict get $spares sg13g2_sdfrbp_1] {
  if {[cluster $flop] == [cluster $keep]} {
    dict set used $flop 1
  }
}
reconnect [$keep_gate findITerm GATE] $merge_enable
reconnect [$keep findITerm D] [nearest_net [copies $write_data] [pin_location [$keep findITerm D]]]

# Reset as the register file's flip-flops take it
# The base puts every spare flip-flop's reset pin on the clk reset tree, so
# SEED_KEEP keeps its place on it and no reset leaf takes a new load.
set keep_reset [[$keep findITerm RESET_B] getNet]
if {$keep_reset == "NULL" || [tie_level $keep_reset] != ""} {
  utl::error FLW 1040 "[$keep getName]/RESET_B is not on the clk reset tree in the base"
}
set seed_keep [output_net [$keep findITerm Q] seed_keep]

# Seed drop
# seed_line & ~SEED_KEEP is one multiplexer whose other input is tied low.
set points [list [pin_location [$seed_line findITerm Q]] [pin_location [$keep findITerm Q]]]
foreach iterm $seed_loads {
  lappend points [pin_location $iterm]
}
set drop [nearest_spare sg13g2_mux2_1 [centre $points]]
reconnect [$drop findITerm A0] $seed_net
reconnect [$drop findITerm S] $seed_keep
set seed_drop [output_net [$drop findITerm X] seed_drop]
foreach iterm $seed_loads {
  reconnect $iterm $seed_drop
}

# Read-back
# The base reads 0 in bit 8 at 0x02 and in bit 24 at 0x01, so a multiplexer
# on the address select passes the new bit there and the old read data
# elsewhere, which is the OR of both.
foreach {register address bit} [list $read_data_8 0x02 8 $read_data_24 0x01 24] {
  set data [$register findITerm D]
  set old [$data getNet]
  set points [list [pin_location $data] [pin_location [$old getFirstOutput]]]
  if {$bit == 8} {
    lappend points [pin_location [$keep findITerm Q]]
  }
  set mux [nearest_spare sg13g2_mux2_1 [centre $points]]
  reconnect [$mux findITerm A0] $old
  reconnect $data [output_net [$mux findITerm X] fix_read_data_$bit]
  if {$bit == 8} {
    reconnect [$mux findITerm A1] $seed_keep
  } else {
    foreach tie [dict get $spares sg13g2_tiehi] {
      if {[cluster $tie] == [cluster $mux]} {
        reconnect [$mux findITerm A1] [[$tie findITerm L_HI] getNet]
      }
    }
  }
  reconnect [$mux findITerm S] [address_select $address [pin_location [$mux findITerm S]]]
}

# Repeaters
# A net of the fix whose slew at the slow corner is over half the limit, and
# over what it was in the base, gets a spare buffer beside its driver. The
# buffer takes the loads that the fix gave the net, or all of them on a net
# that the fix made, so that no load of the base sees a new delay.
set slew_target [expr {0.5 * $::max_transition}]

proc fix_nets {} {
  set nets {}
  foreach net [dict keys $::touched] {
    if {[$net getSigType] ni {POWER GROUND} && [tie_level $net] == "" && [$net getFirstOutput] != "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

set repeaters 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set slow {}
  foreach net [fix_nets] {
    set slew [worst_slew $net]
    if {$slew > $slew_target && $slew > [dict get $base_slew $net] + 0.05} {
      lappend slow $net
    }
  }
  if {[llength $slow] == 0} {
    break
  }
  foreach net $slow {
    set slew [worst_slew $net]
    set loads [expr {[dict exists $created $net] ? [load_pins $net] : [dict get $added $net]}]
    set buffer [nearest_spare {sg13g2_buf_4 sg13g2_buf_8} [pin_location [$net getFirstOutput]]]
    set output [output_net [$buffer findITerm X] fix_repeater_[incr repeaters]]
    foreach iterm $loads {
      reconnect $iterm $output
    }
    reconnect [$buffer findITerm A] $net
    utl::info FLW 1013 [format "round %d: %s at %.3f ns, %d loads behind %s" $round [$net getName] \
      $slew [llength $loads] [$buffer getName]]
  }
}
estimate_parasitics -placement

if {[llength [$block getInsts]] != $cells_before} {
  utl::error FLW 1014 "the fix changed the cell count from $cells_before to [llength [$block getInsts]]"
}

# Routing of the changed nets, every other wire kept
set nets [lsort [lmap net [dict keys $touched] {$net getName}]]
foreach name $nets {
  set net [$block findNet $name]
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 1015 "[llength $nets] nets routed again"
check_global_route $reports/fix_congestion.rpt "fix" -end_incremental
write_guides $::env(STAGE_OUT).guide

# Changes
set report [open $reports/fix_changes.rpt w]
puts $report "# cell\tpin\told net\tnew net"
foreach change $changes {
  puts $report [join $change "\t"]
}
close $report
set channel [open $::env(STAGE_OUT).nets w]
puts $channel [join $nets "\n"]
close $channel
utl::info FLW 1016 "[llength $changes] pins connected anew on [dict size $used] spare cells"

set report [open $reports/fix_nets_placed.rpt w]
puts $report "# net\tdriver\tloads\tslew_ns at the slow corner on placement estimates"
foreach net [fix_nets] {
  set driver [$net getFirstOutput]
  puts $report [format "%s\t%s/%s\t%d\t%.3f" [$net getName] [[$driver getInst] getName] \
    [[$driver getMTerm] getName] [llength [load_pins $net]] [worst_slew $net]]
}
close $report

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
