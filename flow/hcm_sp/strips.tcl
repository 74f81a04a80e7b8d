# Cell area of the west strip, the east strip and the channels

# Read registers and the cells between them and the macros
# Each register of a bank's read data takes bit i of both macros' A_DOUT
# through the parity multiplexer, which synthesis builds from a few gates.
# Walking forward from each A_DOUT pin through at most three such gates
# finds the register, the gates and the pins that feed them.
proc read_cones {} {
  set block [ord::get_db_block]
  set cones [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL"} {
        continue
      }
      set frontier [list [list [$iterm getNet] {}]]
      for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach entry $frontier {
          lassign $entry net path
          foreach load [$net getITerms] {
            set cell [$load getInst]
            if {![$load isInputSignal] || [[$cell getMaster] isBlock]} {
              continue
            }
            if {[[$cell getMaster] isSequential]} {
              set name [$cell getName]
              if {![dict exists $cones $name]} {
                dict set cones $name [dict create cells {} pins {}]
              }
              dict set cones $name cells [lsort -unique [concat [dict get $cones $name cells] $path]]
              dict set cones $name pins [lsort -unique [concat [dict get $cones $name pins] [list $iterm]]]
              continue
            }
            foreach output [$cell getITerms] {
              if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
                lappend next [list [$output getNet] [concat $path [list [$cell getName]]]]
              }
            }
          }
        }
        set frontier $next
      }
    }
  }
  return $cones
}

# The east strip takes the merge sequencer, the comparator and the emitter,
# and the channels take the bank read registers with their parity
# multiplexers, which placement holds between the A_DOUT pins. The west
# strip takes the rest. Synthesis leaves the gates without a hierarchical
# name, so a gate joins the east strip when every
# load is already there, back from its registers, as the placement fence
# gathers them. Flip-flops count as their scan twins.
proc strip_areas {scan_twin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set unit [$block getDbUnitsPerMicron]
  set side [dict create]
  set area [dict create west 0.0 east 0.0 channels 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[regexp {^(merge_seq|compare|emit)\.} $name]} {
      dict set side $name east
    }
  }
  dict for {register cone} [read_cones] {
    foreach cell [concat [list $register] [dict get $cone cells]] {
      dict set side $cell channels
    }
  }

  set frontier [dict keys $side]
  while {[llength $frontier] > 0} {
    set next {}
    foreach name $frontier {
      if {[dict get $side $name] != "east"} {
        continue
      }
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net == "NULL" || [llength [$net getBTerms]] > 0} {
          continue
        }
        foreach driver [$net getITerms] {
          set gate [$driver getInst]
          set gate_name [$gate getName]
          set master [$gate getMaster]
          if {![$driver isOutputSignal] || [dict exists $side $gate_name] || [$master isBlock]
              || [$master isSequential] || [string first . $gate_name] >= 0} {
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
              set load_name [[$load getInst] getName]
              if {[$load isInputSignal] && (![dict exists $side $load_name] || [dict get $side $load_name] != "east")} {
                set inside 0
              }
            }
          }
          if {$inside} {
            dict set side $gate_name east
            lappend next $gate_name
          }
        }
      }
    }
    set frontier $next
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set master_name [$master getName]
    if {[dict exists $scan_twin $master_name]} {
      set master [$db findMaster [dict get $scan_twin $master_name]]
    }
    set cell [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    set name [$inst getName]
    set where [expr {[dict exists $side $name] ? [dict get $side $name] : "west"}]
    dict set area $where [expr {[dict get $area $where] + $cell}]
  }
  return $area
}
