# A netlist whose spare clock gates have their enable tied low, so that the
# spare flip-flops never capture: the scan capture check must fail on it.
/^ *sg13g2_slgcp_1 spare_[0-9]+_gate / {
  match($0, /spare_[0-9]+_/)
  cluster = substr($0, RSTART, RLENGTH)
  sub(/\.GATE\([^)]*\)/, ".GATE(" cluster "low)")
}
{ print }
