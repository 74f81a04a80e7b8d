# Global-route guides for every routed net of an ECO's start
# A database whose last routing stage worked from DEF, as the metal fix's
# does, keeps guides only for the nets that it routed, and an incremental
# route would then count the rest of the die as free. Such a stage is given
# the guides of the database that it started from (ECO_GUIDES), which its
# other nets still follow wire for wire, and each net without a guide takes
# them from there. A fresh global route of every net would not do: it
# ignores the wires, and on the fix's database it left one Metal2 edge a
# track over the capacity where the wires themselves are clean.

proc unguided_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] != "NULL" && [llength [$net getGuides]] == 0} {
      lappend nets $net
    }
  }
  return $nets
}

proc complete_guides {work} {
  set unguided [unguided_nets]
  utl::info FLW 916 "[llength $unguided] routed nets have no global route"
  if {[llength $unguided] == 0} {
    return
  }
  if {![info exists ::env(ECO_GUIDES)]} {
    utl::error FLW 919 "[llength $unguided] routed nets have no global route and no guides are given"
  }
  set wanted [dict create]
  foreach net $unguided {
    dict set wanted [$net getName] 1
  }

  # Reading guides replaces those of every net, so the nets that have their
  # own are written out first and read back with the rest.
  write_guides $work/own.guide
  set merged [open $work/start.guide w]
  set channel [open $work/own.guide]
  puts -nonewline $merged [read $channel]
  close $channel
  set guides [open $::env(ECO_GUIDES)]
  set copy 0
  set taken 0
  while {[gets $guides line] >= 0} {
    if {$line ni {( )} && [llength $line] == 1} {
      set copy [dict exists $wanted $line]
      incr taken $copy
    }
    if {$copy} {
      puts $merged $line
    }
  }
  close $guides
  close $merged
  read_guides $work/start.guide

  set left [unguided_nets]
  utl::info FLW 918 "$taken nets take their guides from $::env(ECO_GUIDES), [llength $left] are left without"
  if {[llength $left] > 0} {
    utl::error FLW 919 "[llength $left] routed nets have no global route, such as [[lindex $left 0] getName]"
  }
}
