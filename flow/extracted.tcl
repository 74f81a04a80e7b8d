# Extracted timing at both corners and the setup slack of every endpoint

# Parasitics from one extraction with the kit's rules (::rules), read 12%
# higher at the slow corner and 12% lower at the fast one, as sign-off reads
# them
proc read_extraction {prefix {keep 1}} {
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
  set ::extracted $prefix
  if {!$keep} {
    file delete $prefix.spef ${prefix}_slow.spef ${prefix}_fast.spef
  }
}

# Worst setup slack of every endpoint at the slow corner, one line each
proc write_setup_endpoints {file} {
  set channel [open $file w]
  puts $channel "# mode\tendpoint\tslack_ns"
  foreach mode $::modes {
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay max -scenes ${mode}_slow -group_path_count 10000000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
        dict set slacks $name $slack
      }
    }
    foreach name [lsort [dict keys $slacks]] {
      puts $channel [format "%s\t%s\t%.4f" $mode $name [dict get $slacks $name]]
    }
    utl::info FLW 903 "$mode: [dict size $slacks] setup endpoints at the slow corner written to $file"
  }
  close $channel
}
