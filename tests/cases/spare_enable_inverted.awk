# A netlist in which each gate named in gates takes the inverse of its
# enable. A used spare behind such a gate opens in a capture without a
# register write, and the scan capture check must find its flip-flops loaded.
BEGIN {
  count = split(gates, list, " ")
  for (i = 1; i <= count; i++) {
    wanted[list[i]] = 1
  }
}
/^ *sg13g2_slgcp_1 / && ($2 in wanted) {
  gate = $2
}
gate != "" && match($0, /\.GATE\([^)]*\)/) {
  net = substr($0, RSTART + 6, RLENGTH - 7)
  sub(/\.GATE\([^)]*\)/, ".GATE(" gate "_enable_inverted)")
  added = added " wire " gate "_enable_inverted;\n"
  added = added " sg13g2_inv_1 " gate "_inverter (.A(" net "),\n    .Y(" gate "_enable_inverted));\n"
  done++
}
gate != "" && /\);/ {
  gate = ""
}
/^endmodule/ {
  printf "%s", added
}
{ print }
END {
  if (done != count) {
    print "spare_enable_inverted.awk: " done " of " count " gates found" > "/dev/stderr"
    exit 1
  }
}
