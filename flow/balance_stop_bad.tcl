# Bad input for the sub-tree balance's stop (FLW-0121).
# The global route stage stops when the estimate after a root buffer misses a
# route (EST-0026), so that the leaves are never balanced on such figures.
# The bad input is the state that the stop was written for: the saved global
# route stage is routed again in the session (the estimate reads only a route
# made in the session), a root buffer goes on sub-tree 2 as the balance puts
# it, and a second plain global_route follows, which on the rebuilt tree stage
# left 1,001 pins without a route. The balance then runs with a bar of -1 ps,
# which puts a root buffer on every sub-tree in its one round. The session
# exits with 0 only if the balance stops with FLW-0121; the make target reads
# the log.
# This target fails: in its run the session printed EST-0026 up to the
# logger's limit of 1,000 messages of one kind before the balance's own
# estimate, which then printed none, so the stop, which reads that estimate's
# messages, did not fire. A probe printed the same 1,000 on the first estimate
# after one global route of the saved stage, so the bad input is not known to
# be the state of the rebuilt tree stage (run record "ECO stage on the
# balance fix").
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
set mux [$block findInst u_clock_root.u_tree_mux_2]
set root [[$mux findITerm Y] getNet]
lassign [$mux getLocation] x y
insert_buffer -net [$root getName] -buffer_cell BUFx12_ASAP7_75t_L \
  -location [list [um $x] [um $y]] -buffer_name u_clock_root.bad_root_2 -net_name clk_bad_root_2
detailed_placement
global_route -allow_congestion
if { [catch { balance_sub_trees bad_tree_delay global_routing -1.0 1 } message] } {
  puts "balance stopped: $message"
  if { [regexp {FLW-0121|misses routes} $message] } {
    exit 0
  }
  exit 1
}
puts "balance_sub_trees ended without a stop"
exit 1
