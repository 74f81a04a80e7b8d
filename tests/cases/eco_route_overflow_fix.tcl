# The fix's routed database with the base's guides, then 3,000 signal nets
# taken up again and 97% of every layer's tracks held back, so that the
# incremental global route of a stepping round ends over the capacity, for
# the overflow check
source $::env(LAYOUT_HOOKS)
source flow/checks.tcl
source flow/eco_guides.tcl
read_db $::env(STAGE_IN)
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
complete_guides [file dirname $::env(REPORT)]

set_global_routing_layer_adjustment Metal1 0.3
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental
check_global_route $::env(REPORT).start "every net, before the overload" -end_incremental

set_global_routing_layer_adjustment Metal1-Metal5 0.97
global_route -start_incremental
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] != "NULL" && [incr count] <= 3000} {
    odb::dbWire_destroy [$net getWire]
  }
}
check_global_route $::env(REPORT) "overloaded ECO round" -end_incremental
