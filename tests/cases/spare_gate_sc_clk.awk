# A netlist whose spare clock gates take sc_clk in place of clk, so that the
# spare flip-flops capture on the wrong clock: the scan capture cases that
# pulse one clock alone must fail on it.
/^ *sg13g2_slgcp_1 spare_[0-9]+_gate / {
  gate = 1
}
gate {
  sub(/\.CLK\([^)]*\)/, ".CLK(sc_clk)")
}
gate && /\);/ {
  gate = 0
}
{ print }
