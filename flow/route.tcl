# Routing: global, repair on global routes, antennas, detailed, fill
set ::clock_tree_built 1
set scan_enable_free 1
source flow/corners.tcl
source flow/checks.tcl
estimate_parasitics -placement
report_sram_clock placed

# Signals stay on Metal1 to Metal5. TopMetal1 carries the supply straps alone
# and TopMetal2 belongs to the chip.
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
route_sram_branch_high

# Signal routing over the macros
# The macros block Metal1 to Metal4 only. Left open above them, Metal5 draws
# nets up the 30 um gaps of a bank row, the only upright passage between
# the channels, to cross the rows there, and the mouths of the gaps
# overflow. Signals therefore stay in the channels and strips, and Metal5
# over a macro carries its supply stripes alone.
set metal5 [[$db getTech] findLayer Metal5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Global routing
# Metal2 keeps 30% of its tracks back for pin access. Metal3 carries most of
# the horizontal wire and keeps 43% back, Metal4 and Metal5 10%, because
# Metal4 is the only other vertical layer in the 30 um gaps of a bank row
# and beside the macros. Earlier layouts routed clean in detail with more
# than 100 edges over a reserve of 50% and 15% on these layers, so the
# detailed router needs less than that. With 45% on Metal3 the spare cells
# left one to three edges one track over, in the gcells that straddle a
# macro's pin edge where a channel meets a strip, all with free tracks.
set_global_routing_layer_adjustment Metal1 0.3
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.43
set_global_routing_layer_adjustment Metal4-Metal5 0.10
set reports [file dirname $::env(STAGE_OUT)]/reports
file mkdir $reports

# Detailed routing starts only from a global route with no edge over the
# adjusted capacity, so the route is checked here and again once repair and
# antenna diodes have changed it.
check_global_route $reports/route_congestion_placed.rpt placed

# Repair on global routes
estimate_parasitics -global_routing
report_scenes global_route
set_sram_hold_margin

# The SRAM clock is tuned 0.5 ns ahead of the registers that launch into the
# SRAMs, for 0.4 ns once extracted. On global routes the register tree reads
# about 0.1 ns later than on the extracted layout (2.13 against 2.00 ns),
# while the SRAM branch, routed high, reads the same.
tune_sram_clock global_route 0.5
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.85
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes repaired

# Antennas
# Diodes go in on the global routes, and the detailed router cures the rest
# by bridging on upper layers.
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
check_global_route $reports/route_congestion_repaired.rpt repaired

# Detailed routing
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $reports/route_drc.rpt -verbose 1
utl::info FLW 703 "detailed route: [detailed_route_num_drvs] violations"
# The router can leave a ring of wire on a net, which the wiring check counts.
open_wire_rings

# Repair on extracted parasitics
# The kit's rules are nominal, and sign-off reads 12% more capacitance at the
# slow corner and 12% less at the fast one, which the margins cover. Setup
# keeps the margin of the clock-tree stage.
set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
repair_on_extraction 0.85 0.05 $rules [list -bottom_routing_layer Metal1 -top_routing_layer Metal5]
report_scenes routed
set left [open_wire_rings]
utl::info FLW 706 "after repair on extracted parasitics: $left violations or rings of wire"

set antennas [check_antennas -report_file $reports/route_antenna.rpt]
utl::info FLW 704 "antenna check: $antennas violations"

# Fill
# Plain fill cells only: the kit's decap cells break M1.b next to routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies

set opens [wiring_faults]
utl::info FLW 705 "wiring check: $opens faults"
report_wire_length -summary -detailed_route

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
