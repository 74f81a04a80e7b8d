# Final views of the single-port derivative: timing on extracted parasitics in
# every mode and corner, DEF, netlist, constraints
set ::clock_tree_built 1
source flow/corners.tcl
source flow/checks.tcl
source flow/hcm_sp/strips.tcl
check_placement -verbose
check_supplies

# Parasitics
# Sign-off extracts with the kit's rules and reads the capacitance 12% higher
# at the slow corner and 12% lower at the fast one, since the rules are
# nominal. The same files are read here, one for each corner.
set final $::env(FINAL)
set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $final/$::env(DESIGN).spef
set nominal [open $final/$::env(DESIGN).spef]
set text [read $nominal]
close $nominal
foreach {corner scale} {slow 1.12 fast 0.88} {
  set file [open $final/$::env(DESIGN)_$corner.spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $file
  foreach mode $modes {
    read_spef -corner ${mode}_$corner $final/$::env(DESIGN)_$corner.spef
  }
}
unset text

# Timing
report_scenes final
report_sram_clock final
set report $final/timing.rpt
utl::teeFileBegin $report
foreach scene [get_scenes] {
  report_checks -path_delay max -scenes $scene -group_path_count 2 -fields {slew capacitance fanout} -digits 3
  report_checks -path_delay min -scenes $scene -group_path_count 2 -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
foreach scene {func_slow func_fast} {
  with_output_to_variable text {report_check_types -max_slew -max_count 1 -scenes $scene -digits 3}
  lassign {none 0 0} pin limit slew
  regexp {\n(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $text -> pin limit slew
  utl::info FLW 806 [format "%s worst slew %.3f ns (limit %.3f) at %s" $scene $slew $limit $pin]
}
foreach scene {func_slow func_fast} {
  set worst [get_property [lindex [find_timing_paths -path_delay min -to [sram_input_pins] -scenes $scene] 0] slack]
  utl::info FLW 803 [format "%s worst hold slack into the SRAMs %.3f ns" $scene $worst]
}

# Distance from each A_DOUT pin to the read register that takes it, through
# its parity multiplexer
set farthest 0.0
set far_pin none
dict for {register cone} [read_cones] {
  lassign [[[$block findInst $register] findITerm CLK] getAvgXY] found load_x load_y
  foreach iterm [dict get $cone pins] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [microns [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]]
    if {$distance > $farthest} {
      set farthest $distance
      set far_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
utl::info FLW 807 [format "read registers at most %.1f um from their A_DOUT pins (%s)" $farthest $far_pin]

# Recovery and removal, and the reset trees
set async_pins [all_registers -async_pins]
foreach scene {func_slow func_fast} {
  set recovery [lindex [find_timing_paths -path_delay max -to $async_pins -scenes $scene] 0]
  set removal [lindex [find_timing_paths -path_delay min -to $async_pins -scenes $scene] 0]
  utl::info FLW 804 [format "%s recovery %.3f ns at %s, removal %.3f ns at %s" $scene \
    [get_property $recovery slack] [get_full_name [get_property $recovery endpoint]] \
    [get_property $removal slack] [get_full_name [get_property $removal endpoint]]]
}
set reset_cells [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {^reset_(tree|repeater)_}]
set worst 0.0
set depth 0
foreach name $reset_cells {
  set inst [$block findInst $name]
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    set worst [expr {max($worst, [get_property [timer_pin $iterm] slew_max])}]
  }
  set stages 1
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  while {$driver != "NULL" && [regexp {^reset_(tree|repeater)_} [[$driver getInst] getName]]} {
    incr stages
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  set depth [expr {max($depth, $stages)}]
}
utl::info FLW 805 [format "reset trees: %d buffers, at most %d deep, worst slew %.3f ns" [llength $reset_cells] $depth $worst]

report_clock_skew
report_design_area
utl::info FLW 801 [format "cell area %.0f um2" [cell_area]]
utl::info FLW 802 "[llength [unbuffered_ports]] ports meet logic with no buffer"
utl::teeFileEnd

# Views
write_db $::env(STAGE_OUT).odb
write_def $final/$::env(DESIGN).def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $final/$::env(DESIGN).v
foreach mode $modes {
  write_sdc -mode $mode $final/$::env(DESIGN)_$mode.sdc
}
