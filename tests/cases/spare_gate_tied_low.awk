# A netlist whose spare clock gates have their enable on the cluster's own
# tie-low net, so that the spare flip-flops never capture: the scan capture
# cases that pulse clk must fail on it.
/^ *sg13g2_slgcp_1 spare_[0-9]+_gate / {
  gate = 1
  match($0, /spare_[0-9]+_/)
  low = substr($0, RSTART, RLENGTH) "low_0"
}
gate {
  sub(/\.GATE\([^)]*\)/, ".GATE(" low ")")
}
gate && /\);/ {
  gate = 0
}
{ print }
