# Design load for the stages after placement: every mode at the slow and fast corners
source $::env(LAYOUT_HOOKS)

# Kit views, slow corner first
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set db [ord::get_db]

# Kit cells that the stages name
set tie_high_master sg13g2_tiehi
set tie_low_master sg13g2_tielo

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Constraints of each mode
# As at placement, a constraint that names nothing stops the stage. Once the
# tree is built the port budgets follow it, so the stages read them again.
#
# scan_en is held by case analysis in every mode, so no repair would see its
# buffer tree, while sign-off holds it to the slew, load and fanout limits.
# The stages that repair therefore time shift with scan_en free. test_mode
# is held as well, and reaches the gate of every spare cluster across the
# die, so it goes free in shift too.
set modes {func shift capture}
proc read_modes {} {
  foreach mode $::modes {
    set file [file join [file dirname $::env(SDC)] $::env(DESIGN)_$mode.sdc]
    utl::teeStringBegin
    read_sdc -mode $mode $file
    set messages [utl::teeStringEnd]
    foreach line [split $messages "\n"] {
      if {[regexp {not found|does nothing|matches nothing} $line]} {
        utl::error FLW 501 "$file names an object that does not exist: $line"
      }
    }
  }
  if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    set file [file dirname $::env(STAGE_OUT)]/scan_enable_free.sdc
    set channel [open $file w]
    puts $channel "unset_case_analysis \[get_ports scan_en\]"
    puts $channel "unset_case_analysis \[get_ports test_mode\]"
    close $channel
    read_sdc -mode shift $file
  }
}
read_modes

# One scene for each mode and corner, the slow one of func first
foreach mode $modes {
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS)
}
set_scene func_slow

source flow/rc.tcl
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# Buffers and inverters that no longer drive anything, taken out from the
# loads back to the root
proc remove_unloaded {cells} {
  set removed 1
  while {$removed} {
    set removed 0
    set left {}
    foreach cell $cells {
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net == "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $cell
        if {$net != "NULL"} {
          odb::dbNet_destroy $net
        }
        set removed 1
      } else {
        lappend left $cell
      }
    }
    set cells $left
  }
  if {[llength $cells] > 0} {
    utl::info FLW 611 "[llength $cells] cells stay, since they drive other loads too"
  }
}

# Worst slack and total negative slack of every scene, one line each
proc report_scenes {stage} {
  foreach scene [get_scenes] {
    set name [get_name $scene]
    utl::info FLW 502 [format "%s %-12s setup %7.3f ns TNS %9.3f ns, hold %7.3f ns TNS %9.3f ns" $stage $name \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

# Cell area without macros, fill and antenna diodes
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match *antenna* [$master getName]]} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# The timer's pin behind a database pin; brackets in names are literal.
proc timer_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# SRAM clock pins and their mean latency at the slow corner
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
          lappend pins $iterm
        }
      }
    }
  }
  return $pins
}

# Clock pins of the registers that launch into the SRAMs, through buffers,
# inverters or delay cells. The SRAM clock advance is set against these alone,
# because its lower bound pays their hold into the SRAM inputs. The read
# registers sit behind clock gates and would pull the mean later.
proc sram_launch_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        continue
      }
      while {$net != "NULL" && [set driver [$net getFirstOutput]] != "NULL"} {
        set cell [$driver getInst]
        if {[$cell findITerm CLK] != "NULL"} {
          lappend pins [$cell findITerm CLK]
          break
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$cell getMaster] getName]]} {
          break
        }
        foreach input [$cell getITerms] {
          if {[$input isInputSignal]} {
            set net [$input getNet]
            break
          }
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# Mean rising clock at pins of the slow corner of func, midway between early and late
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach iterm $pins {
    with_output_to_variable text {report_arrival -scene func_slow -digits 4 [timer_pin $iterm]}
    if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 504 "no clock arrival at [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

proc report_sram_clock {stage} {
  set registers [mean_arrival [sram_launch_pins]]
  set sram [mean_arrival [sram_clock_pins]]
  utl::info FLW 503 [format "%s SRAM clock %.3f ns, registers launching into the SRAMs %.3f ns, all registers %.3f ns at the slow corner: %.3f ns early" \
    $stage $sram $registers [mean_clock_arrival clk func_slow] [expr {$registers - $sram}]]
  return [expr {$registers - $sram}]
}

# Hold into the SRAMs
# Their inputs needed about 0.1 ns of hold slack beyond the kit's models, so
# repairs aim 0.05 ns past the general margin there. The margin lives in the
# flow alone, not in the constraints that sign-off reads.
proc sram_input_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net == "NULL" || [regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver != "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        lappend pins [timer_pin $iterm]
      }
    }
  }
  return $pins
}

proc set_sram_hold_margin {} {
  set pins [sram_input_pins]
  foreach mode $::modes {
    set_scene ${mode}_slow
    add_hold_margin $pins 0.05
  }
  set_scene func_slow
}

# Nets of the SRAM clock branch, from the clock pin to the SRAMs
proc sram_branch_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set cells {}
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[string match sram_clock_* [[$iterm getInst] getName]]} {
      lappend cells [$iterm getInst]
    }
  }
  while {[llength $cells] > 0} {
    set inst [lindex $cells 0]
    set cells [lrange $cells 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
        continue
      }
      lappend nets [$iterm getNet]
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend cells [$load getInst]
        }
      }
    }
  }
  return $nets
}

# The branch runs long wires from the clock pin to the middle of the bank
# rows and on into both channels. On Metal4 and Metal5 they are fast and
# their delay is what the estimates foretell; routed low they came out
# 0.2 ns late.
proc route_sram_branch_high {} {
  set nets [lmap net [sram_branch_nets] {$net getName}]
  keep_nets_on_layers [get_nets $nets] Metal4-Metal5
  utl::info FLW 505 "[llength $nets] nets of the SRAM clock branch kept on Metal4 and Metal5"
}

# The early SRAM clock again on global routes
# The chain of the SRAM branch starts at the clock pin. While the SRAMs are
# more than 50 ps too early a stage is added at its head, and while they are
# as much too late the stage behind the head is taken away (the head itself
# buffers the port). A stage is about 0.1 ns, so the tuning never turns back.
proc tune_sram_clock {stage advance} {
  set block [ord::get_db_block]
  set last ""
  for {set step 0} {$step < 8} {incr step} {
    set early [report_sram_clock $stage]
    set head ""
    foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
      if {[string match sram_clock_* [[$iterm getInst] getName]]} {
        set head [$iterm getInst]
      }
    }
    set second ""
    foreach load [[[$head findITerm X] getNet] getITerms] {
      if {[$load isInputSignal]} {
        set second [$load getInst]
      }
    }
    set removable [expr {[[$second getMaster] getName] == "sg13g2_buf_2"}]
    if {$early > $advance + 0.05 && $last != "remove"} {
      set last add
    } elseif {$early < $advance - 0.05 && $removable && $last != "add"} {
      set last remove
    } else {
      return $early
    }
    global_route -start_incremental
    if {$last == "add"} {
      set box [$head getBBox]
      $head setDoNotTouch 0
      set added [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [timer_pin [$head findITerm A]] \
        -buffer_name sram_clock_delay -net_name sram_clock_chain -location [list [microns [$box xMin]] [microns [$box yMin]]]]
      $head setDoNotTouch 1
      set_dont_touch $added
    } else {
      # The repair commands keep their hands off clock buffers, so the stage
      # is taken out in the database.
      set input [[$second findITerm A] getNet]
      set output [[$second findITerm X] getNet]
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          set inst [$load getInst]
          $inst setDoNotTouch 0
          $load disconnect
          $load connect $input
          $inst setDoNotTouch 1
        }
      }
      $second setDoNotTouch 0
      odb::dbInst_destroy $second
      odb::dbNet_destroy $output
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  return $early
}

# Ports that meet logic with no buffer between: an input with a load that is
# no buffer or delay cell, or an output whose driver is none. Antenna diodes
# do not count. Clock ports, which the
# trees buffer, and ports held constant in every mode are left out.
proc unbuffered_ports {} {
  set skip {scan_en test_mode}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skip [get_full_name $source]
    }
  }
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $skip} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {$master == "sg13g2_antennanp"} {
        continue
      }
      set buffer [regexp {^sg13g2_(buf|dlygate)} $master]
      if {!$buffer && (([$bterm getIoType] == "INPUT" && [$iterm isInputSignal]) ||
                       ([$bterm getIoType] == "OUTPUT" && [$iterm isOutputSignal]))} {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}
