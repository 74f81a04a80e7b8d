# Scan chains of a netlist and what a capture must leave in each place,
# written as plusargs for the shift bench

foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_walk.tcl]

proc clock_gate {inst} {
  has_pin [$inst getMaster] GCLK
}
proc combinational {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![has_pin $master CLK] && ![has_pin $master GATE_N]}
}

# Where a net comes from, through buffers, delay cells and inverters: an
# input port, a tie cell's value or the instance that drives it, each with
# the count of inversions on the way
proc source_of {net} {
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list open "" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_tiehi"} {
      return [list tie [expr {($inversions + 1) % 2}] $inversions]
    } elseif {$master eq "sg13g2_tielo"} {
      return [list tie [expr {$inversions % 2}] $inversions]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_inv} $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return [list cell $inst $inversions]
    }
  }
}

proc describe {kind object} {
  expr {$kind eq "cell" ? [$object getName] : "$kind $object"}
}

# The flip-flops and input ports whose state sets a net through
# combinational logic, and any other sequential cell met on the way
proc cone_of {net} {
  set start [$net getName]
  set flops {}
  set ports {}
  set others {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[dict size $seen] > 5000} {
      error "the cone of $start passes 5000 nets"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend ports [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[scan_flop $inst]} {
      lappend flops $inst
    } elseif {[combinational $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    } else {
      lappend others [$inst getName]
    }
  }
  list [lsort -unique $flops] [lsort -unique $ports] [lsort -unique $others]
}

# Chains and places
set places [dict create]
set lengths {}
set latches {}
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [walk_chain $block $chain] elements end inverted
  set length 0
  foreach element $elements {
    if {[latch $element]} {
      lappend latches "[$element getName] on [domain $element]"
    } else {
      dict set places $element [list $chain $length]
      incr length
    }
  }
  if {$end ne "scan_out\[$chain\]" || $inverted % 2} {
    error "chain $chain ends at $end after $length flip-flops, with $inverted inverted links"
  }
  lappend lengths $length
}
# One letter a place for the bench. Kinds: c and s by clock, C and S the
# same fed by an SRAM macro, 0 and 1 free spares by their tied value, h used
# spares that must hold. Loads: 0, 1, or x for a random bit.
set kinds {}
set loads {}
foreach length $lengths {
  lappend kinds [string repeat c $length]
  lappend loads [string repeat x $length]
}

proc place_of {inst} {
  global places
  if {![dict exists $places $inst]} {
    error "[$inst getName] is in no chain"
  }
  dict get $places $inst
}
proc set_kind {inst kind} {
  global kinds
  lassign [place_of $inst] chain place
  lset kinds $chain [string replace [lindex $kinds $chain] $place $place $kind]
}
proc set_load {inst value} {
  global loads
  lassign [place_of $inst] chain place
  set old [string index [lindex $loads $chain] $place]
  if {$old ne "x" && $old ne $value} {
    error "[$inst getName] must be loaded with both $old and $value"
  }
  lset loads $chain [string replace [lindex $loads $chain] $place $place $value]
}

# Clock domain of every place
set counts [dict create clk 0 sc_clk 0]
dict for {inst place} $places {
  set clock [domain $inst]
  if {$clock eq "sc_clk"} {
    set_kind $inst s
  } elseif {$clock ne "clk"} {
    error "[$inst getName] is clocked from '$clock'"
  }
  dict incr counts $clock
}

# The SRAM macros are no scan elements, and their outputs at a capture depend
# on every access made during the shift before it. Flip-flops that they feed
# are left unjudged where their clock pulses, and so are those behind a clock
# gate whose enable they set.
set fed 0
set nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
}
set seen [dict create]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[scan_flop $inst]} {
      if {[[$iterm getMTerm] getName] ni {SCD SCE}} {
        lassign [place_of $inst] chain place
        set kind [string index [lindex $kinds $chain] $place]
        if {$kind in {c s}} {
          set_kind $inst [string toupper $kind]
          incr fed
        }
      }
    } elseif {[combinational $inst] || [clock_gate $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

# Enables of the design's own clock gates, to name the one that a used
# spare shares
set enables [dict create]
foreach inst [$block getInsts] {
  if {[clock_gate $inst] && ![string match spare_* [$inst getName]]} {
    lassign [source_of [[$inst findITerm GATE] getNet]] kind driver inversions
    if {$kind eq "cell"} {
      dict lappend enables [list $driver [expr {$inversions % 2}]] [$inst getName]
    }
  }
}

# Spare flip-flops
# A spare is free while its D is tied and no net of the design reaches its
# gate's enable. A fix that uses it moves the enable or D onto such a net.
set free 0
set used 0
set notes {}
set cone {}
set spares [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [scan_flop $inst]} {
    dict set spares [$inst getName] $inst
  }
}
foreach name [lsort [dict keys $spares]] {
  set inst [dict get $spares $name]
  lassign [source_of [[$inst findITerm CLK] getNet]] gate_kind gate
  if {$gate_kind ne "cell" || ![clock_gate $gate]} {
    error "spare flip-flop $name has no clock gate"
  }
  lassign [source_of [[$gate findITerm GATE] getNet]] enable_kind enable enable_inversions
  lassign [source_of [[$inst findITerm D] getNet]] data_kind data data_inversions

  if {$data_kind eq "tie" && $enable_kind ne "cell"} {
    # Free: shifted in as the complement of the tied value
    incr free
    set_kind $inst $data
    set_load $inst [expr {1 - $data}]
    if {$enable_kind ne "port" || $enable ne "test_mode" || $enable_inversions % 2} {
      lappend notes "$name: free, but [$gate getName] has its enable on [describe $enable_kind $enable]"
    }
    if {[domain $inst] ne "clk"} {
      lappend notes "$name: free, but clocked from [domain $inst]"
    }
    continue
  }

  incr used
  if {$enable_kind ne "cell"} {
    lappend notes "$name: used, D from [describe $data_kind $data], [$gate getName] enabled by [describe $enable_kind $enable]"
    continue
  }

  # Used behind a gate whose enable comes from the design, such as a
  # register word's write enable. The flip-flops that set the enable are
  # loaded with 0, so no request is pending, as after reset, and the capture
  # makes no register write. The spare must then hold its bit, which is the
  # complement of what it would load.
  lassign [cone_of [[$gate findITerm GATE] getNet]] flops ports others
  if {[llength $others] > 0} {
    error "the enable of [$gate getName] comes through $others"
  }
  foreach flop $flops {
    set_load $flop 0
  }
  set_kind $inst h
  if {$data_kind eq "tie"} {
    set_load $inst [expr {1 - $data}]
    set from "tied $data"
  } elseif {$data_kind eq "cell" && [scan_flop $data]} {
    set_load $data 0
    set_load $inst [expr {1 - $data_inversions % 2}]
    set from "from [$data getName]"
  } else {
    set_load $inst 1
    set from "from [describe $data_kind $data], so a load may read as a hold"
  }
  set shared [list $enable [expr {$enable_inversions % 2}]]
  set shared [expr {[dict exists $enables $shared] ? [join [dict get $enables $shared] ", "] : "no gate of the design"}]
  lappend notes "$name: used, held by [$gate getName] whose enable it shares with $shared, D $from"
  foreach flop $flops {
    lappend cone "[$gate getName] enable: [$flop getName] loaded 0"
  }
  foreach port $ports {
    lappend cone "[$gate getName] enable: port $port"
  }
}

# Report and plusargs
puts "scan chains: [llength $lengths] chains of $lengths flip-flops, [dict size $places] in all, [llength $latches] lockup latches"
foreach latch $latches {
  puts "lockup latch $latch"
}
puts "scan places: [dict get $counts clk] on clk, [dict get $counts sc_clk] on sc_clk, $fed fed by an SRAM macro"
puts "spare flip-flops: [expr {$free + $used}], $free free, $used used"
foreach note $notes {
  puts $note
}
foreach line [lsort -unique $cone] {
  puts $line
}

set plusargs [open $::env(PLUSARGS) w]
for {set chain 0} {$chain < 8} {incr chain} {
  puts $plusargs "+length$chain=[lindex $lengths $chain]"
  puts $plusargs "+kind$chain=[lindex $kinds $chain]"
  puts $plusargs "+load$chain=[lindex $loads $chain]"
}
close $plusargs
