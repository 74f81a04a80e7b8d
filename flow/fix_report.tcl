# Final views of the fix as for the base, and the timing of the nets that it changed
source flow/final.tcl
source flow/extracted.tcl
set reports [file dirname $::env(STAGE_OUT)]/reports
write_setup_endpoints $reports/setup_fix.tsv

# Nets of the fix at the slow corner
set channel [open $::env(FIX_NETS)]
set names [split [string trim [read $channel]] "\n"]
close $channel
set report [open $reports/fix_nets.rpt w]
puts $report "# net\tdriver\tloads\tlength_um\tslew_ns\tsetup_slack_ns\tscene"
foreach name $names {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver == "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads 0
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      set slew [expr {max($slew, [get_property [timer_pin $iterm] slew_max])}]
    }
  }
  set length [expr {[$net getWire] == "NULL" ? 0.0 : [microns [[$net getWire] getLength]]}]
  set slack ""
  set worst_scene ""
  foreach mode $modes {
    set path [lindex [find_timing_paths -through [get_nets [string map {[ \\[ ] \\]} $name]] \
      -path_delay max -scenes ${mode}_slow] 0]
    if {$path != "" && ($slack == "" || [get_property $path slack] < $slack)} {
      set slack [get_property $path slack]
      set worst_scene ${mode}_slow
    }
  }
  set line [format "%s\t%s/%s\t%d\t%.1f\t%.3f\t%s\t%s" $name [[$driver getInst] getName] \
    [[$driver getMTerm] getName] $loads $length $slew \
    [expr {$slack == "" ? "untimed" : [format %.3f $slack]}] $worst_scene]
  puts $report $line
  utl::info FLW 1031 $line
}
close $report
