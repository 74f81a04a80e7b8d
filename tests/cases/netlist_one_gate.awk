# A routed netlist with its first NAND2 outside the spare clusters made a
# NOR2 on the same pins: the netlist proof must fail on it.
!changed && /^ *sg13g2_nand2_1 / && $2 !~ /^spare_/ {
  sub(/sg13g2_nand2_1/, "sg13g2_nor2_1")
  print "netlist_one_gate: " $2 " is now sg13g2_nor2_1" > "/dev/stderr"
  changed = 1
}

{ print }

END {
  if (!changed) {
    print "netlist_one_gate: no NAND2 found" > "/dev/stderr"
    exit 1
  }
}
