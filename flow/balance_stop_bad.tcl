# Bad input for the sub-tree balance's stop (FLW-0121).
# The global route stage stops when the balance's edit misses routes
# (EST-0026), so that the leaves are never balanced on such figures. The bad
# input runs the stage's sequence (one global route and an estimate from it)
# and then the balance with a bar of -1 ps, which puts a root buffer on every
# sub-tree in its one round, with ::balance_plain_route set: the edit is then
# routed by a second plain global_route, which on a rebuilt tree stage left
# 1,001 pins without a route. The session exits with 0 only if the balance
# stops with FLW-0121; the make target reads the log. With PLAIN_ROUTE=0 the
# balance routes its edit incrementally, as the stage does, and must not stop.
# An earlier version of this input made the second global route before the
# balance, so the session had printed EST-0026 up to the logger's limit of
# 1,000 before the balance's own estimate, and the stop, which then read only
# that estimate, did not fire (run record "ECO stage on the balance fix").
source $::env(PROJECT_DIR)/flow/load.tcl
set_thread_count $::env(FLOW_THREADS)
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $::flow(MIN_ROUTING_LAYER)-$::flow(MAX_ROUTING_LAYER) -clock M4-$::flow(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-$::flow(MAX_ROUTING_LAYER) 0.1
source $::env(PROJECT_DIR)/flow/clock_procs.tcl
global_route -allow_congestion
estimate_parasitics -global_routing
detailed_placement
set ::balance_plain_route [expr { [info exists ::env(PLAIN_ROUTE)] ? $::env(PLAIN_ROUTE) : 1 }]
if { [catch { balance_sub_trees bad_tree_delay global_routing -1.0 1 } message] } {
  puts "balance stopped: $message"
  if { [regexp {FLW-0121|misses routes} $message] } {
    exit 0
  }
  exit 1
}
puts "balance_sub_trees ended without a stop"
exit 1
