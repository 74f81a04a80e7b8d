# Routing of the three-lane derivative: the base's stage, which stays as the
# released layouts were routed, with the SRAM clock chain able to grow in front
# of its driver
set ::clock_tree_built 1
set scan_enable_free 1
source flow/corners.tcl
source flow/checks.tcl
estimate_parasitics -placement
report_sram_clock placed

# Signals stay on Metal1 to Metal5. TopMetal1 carries the supply straps alone
# and TopMetal2 belongs to the chip.
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
route_sram_branch_high

# Signal routing over the macros
# The macros block Metal1 to Metal4 only. Left open above them, Metal5 draws
# nets up the 30 um gaps of a bank row, the only upright passage between
# the channels, to cross the rows there, and the mouths of the gaps
# overflow. Signals therefore stay in the channels and strips, and Metal5
# over a macro carries its supply stripes alone.
set metal5 [[$db getTech] findLayer Metal5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Global routing
# Metal2 keeps 30% of its tracks back for pin access. Metal3 carries most of
# the horizontal wire and keeps 43% back, Metal4 5%, because it is the only
# other vertical layer in the 30 um gaps of a bank row and beside the macros,
# and Metal5, which reaches no pin, 5%. Earlier layouts routed clean in
# detail with more than 100 edges over a reserve of 50% and 15% on these
# layers, so the detailed router needs less than that.
#
# The tightest gcells lie where the channels meet the strips at the corners
# of the bank rows, which the macros half cover. With 45% on Metal3 the spare
# cells left one to three edges one track over there, all with free tracks,
# and with 10% on Metal5 the reset trees built region by region left one at
# the north-east corner of bank 1. With 10% on Metal4 the repair buffers of
# the layout with the register port mend left one vertical edge a track over
# beside the east strip (17 of 16), so Metal4 keeps 5%.
set_global_routing_layer_adjustment Metal1 0.3
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.43
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
set reports [file dirname $::env(STAGE_OUT)]/reports
file mkdir $reports

# Detailed routing starts only from a global route with no edge over the
# adjusted capacity, so the route is checked here and again once repair and
# antenna diodes have changed it.
check_global_route $reports/route_congestion_placed.rpt placed

# Repair on global routes
estimate_parasitics -global_routing
report_scenes global_route
set_sram_hold_margin

# The SRAM clock is tuned 0.5 ns ahead of the registers that launch into the
# SRAMs. On global routes the register tree reads about 0.13 ns later than on
# the extracted layout, while the SRAM branch, routed high, reads the same, so
# this comes to about 0.37 ns. The advance is set after detailed routing, on
# extracted wires.
tune_sram_clock global_route 0.5
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.85
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes repaired

# Antennas
# Diodes go in on the global routes, and the detailed router cures the rest
# by bridging on upper layers.
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
check_global_route $reports/route_congestion_repaired.rpt repaired

# Detailed routing
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $reports/route_drc.rpt -verbose 1
utl::info FLW 703 "detailed route: [detailed_route_num_drvs] violations"
# The router can leave a ring of wire on a net, which the wiring check counts.
open_wire_rings

# Repair on extracted parasitics
# The kit's rules are nominal, and sign-off reads 12% more capacitance at the
# slow corner and 12% less at the fast one, which the margins cover. With the
# clock-tree stage's 0.85 ns here, the base with its spare cells came out at
# +0.866 ns on nominal wires and +0.803 ns in sign-off, so setup keeps 0.1 ns
# more for the 12%.
set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
repair_on_extraction 0.95 0.05 $rules [list -bottom_routing_layer Metal1 -top_routing_layer Metal5]
report_scenes routed
set left [open_wire_rings]
utl::info FLW 706 "after repair on extracted parasitics: $left violations or rings of wire"

# Early SRAM clock on extracted wires
# The tuning on global routes moves in whole stages of about 0.1 ns and lands
# anywhere within half a stage of its aim, on estimates that are about 0.13 ns
# off. Here the advance is set again on extracted parasitics, read 12% higher
# at the slow corner and 12% lower at the fast one as sign-off reads them.
#
# A stage of the chain slows down about 2.3 times from the fast to the slow
# corner, as the register tree does, and the branch's long wires less, so the
# advance is about 2.8 times larger at the slow corner, while the middles of
# the two bands (0.45 and 0.2 ns) are 2.25 times apart. The drivers of the
# trunk and of the tree root slow down 3 to 4 times on their long wires, so a
# smaller driver and a shorter chain bring the corners closer. Each round
# times the two drivers at sizes 4, 8 and 16 and the chain's stage kinds in
# place, takes the mix whose worse corner lies nearest the middle of its band
# (in half bands), changes at most four stages, routes them and extracts
# again. The delay cells take about 2.1 and 2.9 buffer stages, which gives
# steps finer than a stage.
set advance_band {slow {0.3 0.6} fast {0.1 0.3}}
set stage_masters {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set driver_masters {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The slew that sign-off allows at a clock pin at the typical corner (150 ps)
# is about 0.25 ns at the slow one, and the branch keeps to it.
set branch_slew 0.25

proc read_extracted {prefix} {
  extract_parasitics -ext_model_file $::rules
  write_spef $prefix.spef
  set nominal [open $prefix.spef]
  set text [read $nominal]
  close $nominal
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set file [open ${prefix}_$corner.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
    foreach mode $::modes {
      read_spef -corner ${mode}_$corner ${prefix}_$corner.spef
    }
  }
  file delete $prefix.spef ${prefix}_slow.spef ${prefix}_fast.spef
}

# Mean rising clock at the given pins, at the slow and the fast corner
proc corner_arrivals {pins} {
  set arrivals [dict create]
  foreach corner {slow fast} {
    set total 0.0
    foreach iterm $pins {
      with_output_to_variable text {report_arrival -scene func_$corner -digits 4 [timer_pin $iterm]}
      if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        utl::error FLW 711 "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at the $corner corner"
      }
      set total [expr {$total + ($early + $late) / 2}]
    }
    dict set arrivals $corner [expr {$total / [llength $pins]}]
  }
  return $arrivals
}

proc sram_advance {} {
  set launch [corner_arrivals [sram_launch_pins]]
  set ::sram [corner_arrivals [sram_clock_pins]]
  dict map {corner value} $launch {expr {$value - [dict get $::sram $corner]}}
}

proc band_distance {advance} {
  set worst 0.0
  dict for {corner band} $::advance_band {
    lassign $band low high
    set worst [expr {max($worst, abs([dict get $advance $corner] - ($low + $high) / 2) / (($high - $low) / 2))}]
  }
  return $worst
}

# Stages from the port buffer to the trunk's driver, port side first
proc sram_chain {} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[string match sram_clock_* [[$iterm getInst] getName]]} {
      set cell [$iterm getInst]
    }
  }
  set chain {}
  while {1} {
    set next ""
    foreach load [[[$cell findITerm X] getNet] getITerms] {
      if {[$load isInputSignal]} {
        set next [$load getInst]
      }
    }
    if {$next == "" || [$next getName] == "sram_clock_drive"} {
      return $chain
    }
    lappend chain $next
    set cell $next
  }
}

proc swap_stage {inst master} {
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch 1
}

proc output_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [timer_pin $iterm] slew_max])}]
    }
  }
  return $worst
}

proc chain_text {count} {
  join [lmap {master number} $count {expr {"$number $master"}}] ", "
}

# How far the SRAM pins moved since they were last timed
proc shifted {} {
  set moved [corner_arrivals [sram_clock_pins]]
  dict map {corner value} $moved {expr {$value - [dict get $::sram $corner]}}
}

read_extracted $reports/sram_clock
set advance [sram_advance]
utl::info FLW 712 [format "extracted: SRAM clock %.3f ns ahead of the launching registers at the slow corner, %.3f ns at the fast one" \
  [dict get $advance slow] [dict get $advance fast]]

set drivers [list [$block findInst sram_clock_drive] [$block findInst sram_clock_root]]
for {set round 1} {$round <= 4} {incr round} {
  # What each choice moves the SRAM pins: a driver's size by timing it, a
  # stage of the chain by its own delay and what a change of kind in the
  # middle of the chain moves the pins
  set options {}
  foreach driver $drivers {
    set present [[$driver getMaster] getName]
    set choices {}
    foreach master $driver_masters {
      swap_stage $driver $master
      if {$master == $present || [output_slew $driver] <= $branch_slew} {
        lappend choices [list $master [expr {$master != $present}] [shifted]]
      }
    }
    swap_stage $driver $present
    lappend options $choices
  }
  set chain [sram_chain]
  set probe [lindex $chain [expr {[llength $chain] / 2}]]
  set probe_master [[$probe getMaster] getName]
  set input [corner_arrivals [list [$probe findITerm A]]]
  set output [corner_arrivals [list [$probe findITerm X]]]
  set stage_delay [dict create]
  foreach master $stage_masters {
    swap_stage $probe $master
    set moved [shifted]
    foreach corner {slow fast} {
      dict set stage_delay $master $corner [expr {[dict get $output $corner] - [dict get $input $corner] + [dict get $moved $corner]}]
    }
  }
  swap_stage $probe $probe_master
  utl::info FLW 713 "round $round, stage delays slow and fast: [lmap master $stage_masters {format {%s %.3f %.3f} $master [dict get $stage_delay $master slow] [dict get $stage_delay $master fast]}]"

  # The mix of the least band distance, then of the fewest changes
  set count [dict create]
  foreach master $stage_masters {
    dict set count $master 0
  }
  foreach inst $chain {
    dict incr count [[$inst getMaster] getName]
  }
  set now [band_distance $advance]
  set best [list $now 0 $count [lmap driver $drivers {[$driver getMaster] getName}] $advance]
  foreach drive [lindex $options 0] {
    foreach root [lindex $options 1] {
      foreach buffers {-4 -3 -2 -1 0 1 2 3} {
        foreach short {-2 -1 0 1 2} {
          foreach long {-2 -1 0 1 2} {
            set stages [expr {abs($buffers) + abs($short) + abs($long)}]
            set trial [dict create sg13g2_buf_2 [expr {[dict get $count sg13g2_buf_2] + $buffers}] \
              sg13g2_dlygate4sd1_1 [expr {[dict get $count sg13g2_dlygate4sd1_1] + $short}] \
              sg13g2_dlygate4sd2_1 [expr {[dict get $count sg13g2_dlygate4sd2_1] + $long}]]
            if {$stages > 4 || [tcl::mathfunc::min {*}[dict values $trial]] < 0 || [tcl::mathop::+ {*}[dict values $trial]] < 1} {
              continue
            }
            set predicted [dict create]
            foreach corner {slow fast} {
              set later [expr {[dict get [lindex $drive 2] $corner] + [dict get [lindex $root 2] $corner]}]
              foreach master $stage_masters more [list $buffers $short $long] {
                set later [expr {$later + $more * [dict get $stage_delay $master $corner]}]
              }
              dict set predicted $corner [expr {[dict get $advance $corner] - $later}]
            }
            set distance [band_distance $predicted]
            set changes [expr {$stages + [lindex $drive 1] + [lindex $root 1]}]
            lassign $best best_distance best_changes
            if {$distance < $best_distance - 0.01 || ($distance < $best_distance + 0.01 && $changes < $best_changes)} {
              set best [list $distance $changes $trial [list [lindex $drive 0] [lindex $root 0]] $predicted]
            }
          }
        }
      }
    }
  }
  lassign $best distance changes wanted sizes predicted
  if {$changes == 0 || $distance > $now - 0.03} {
    break
  }
  utl::info FLW 714 [format "round %d: chain of %s and drivers %s set to %s and %s, for %.3f and %.3f ns" \
    $round [chain_text $count] [lmap driver $drivers {[$driver getMaster] getName}] [chain_text $wanted] $sizes \
    [dict get $predicted slow] [dict get $predicted fast]]

  # Stages that keep their kind stay. The others take a kind that is still
  # wanted, and the rest are taken out or added in front of the driver.
  global_route -start_incremental
  set changed {}
  foreach driver $drivers master $sizes {
    if {[[$driver getMaster] getName] != $master} {
      swap_stage $driver $master
      lappend changed $driver
    }
  }
  set spare {}
  foreach inst $chain {
    set master [[$inst getMaster] getName]
    if {[dict get $wanted $master] > 0} {
      dict incr wanted $master -1
    } else {
      lappend spare $inst
    }
  }
  set drive [lindex $drivers 0]
  foreach master $stage_masters {
    while {[dict get $wanted $master] > 0} {
      dict incr wanted $master -1
      if {[llength $spare] > 0} {
        set spare [lassign $spare inst]
        swap_stage $inst $master
      } else {
        # The driver is kept as built, so the buffer in front of it needs that
        # mark lifted while it goes in.
        set box [[[[[$drive findITerm A] getNet] getFirstOutput] getInst] getBBox]
        $drive setDoNotTouch 0
        set added [insert_buffer -buffer_cell $master -load_pins [timer_pin [$drive findITerm A]] \
          -buffer_name sram_clock_delay -net_name sram_clock_chain \
          -location [list [microns [$box xMin]] [expr {[microns [$box yMax]] + 4}]]]
        $drive setDoNotTouch 1
        set inst [$block findInst [get_full_name $added]]
        $inst setDoNotTouch 1
      }
      lappend changed $inst
    }
  }
  foreach inst $spare {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        set cell [$load getInst]
        $cell setDoNotTouch 0
        $load disconnect
        $load connect $input
        $cell setDoNotTouch 1
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }

  # Only the changed cells move while the placement is legalized, and only
  # the nets of the chain and of resized drivers are routed again.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets [lmap inst [concat [sram_chain] [list $drive]] {[$inst findITerm A] getNet}]
  foreach driver $drivers {
    if {[lsearch -exact $changed $driver] >= 0} {
      lappend nets [[$driver findITerm A] getNet] [[$driver findITerm X] getNet]
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_sram_branch_high
  check_global_route $reports/route_congestion_sram_clock.rpt "SRAM clock chain, round $round" -end_incremental
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $reports/route_drc_sram_clock.rpt -verbose 1
  utl::info FLW 715 "round $round: [llength $nets] nets of the SRAM clock branch routed again, [detailed_route_num_drvs] violations"
  open_wire_rings

  read_extracted $reports/sram_clock
  set advance [sram_advance]
}
set count [dict create]
foreach inst [sram_chain] {
  dict incr count [[$inst getMaster] getName]
}
utl::info FLW 716 [format "extracted, set: SRAM clock %.3f ns ahead of the launching registers at the slow corner, %.3f ns at the fast one, chain of %s, drivers %s" \
  [dict get $advance slow] [dict get $advance fast] [chain_text $count] [lmap driver $drivers {[$driver getMaster] getName}]]
dict for {corner band} $advance_band {
  lassign $band low high
  if {[dict get $advance $corner] < $low || [dict get $advance $corner] > $high} {
    utl::error FLW 717 "the SRAM clock advance at the $corner corner is outside $low to $high ns"
  }
}
report_scenes sram_clock

# Crosstalk ahead of set and reset pins
# The router's estimate names only the worst net that switching neighbours
# could flip. Every such net is listed here with its coupling, for the
# crosstalk table of make reset-crosstalk.
extract_parasitics -ext_model_file $rules -for_timing -pairs
set flagged [noise_flagged_nets]
dict for {name share} $flagged {
  lassign [net_coupling $name] coupled total
  utl::info FLW 718 [format "crosstalk estimate: %s may move by %.2f of the supply, coupled %.1f of %.1f fF" $name $share $coupled $total]
}
utl::info FLW 720 "crosstalk estimate: [dict size $flagged] nets ahead of set or reset pins flagged"

set antennas [check_antennas -report_file $reports/route_antenna.rpt]
utl::info FLW 704 "antenna check: $antennas violations"

# Fill
# Plain fill cells only: the kit's decap cells break M1.b next to routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies

set opens [wiring_faults]
utl::info FLW 705 "wiring check: $opens faults"
report_wire_length -summary -detailed_route

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
