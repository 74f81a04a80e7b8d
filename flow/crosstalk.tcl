# Nets ahead of set and reset pins that the router's crosstalk estimate flags, on a routed layout
set ::clock_tree_built 1
source flow/corners.tcl

set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules -for_timing -pairs

set flagged [noise_flagged_nets]
dict for {name share} $flagged {
  lassign [net_coupling $name] coupled total
  utl::info FLW 718 [format "crosstalk estimate: %s may move by %.2f of the supply, coupled %.1f of %.1f fF" $name $share $coupled $total]
}
utl::info FLW 720 "crosstalk estimate: [dict size $flagged] nets ahead of set or reset pins flagged"
