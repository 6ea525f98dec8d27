# Brenta-SMI timing repair after the clock tree

source $::env(ROOT)/flow/setup.tcl
source $::env(ROOT)/flow/modes.tcl
read_db $::env(BUILD)/4_2_reorder.odb

# Time against the built tree, so that port budgets follow it
set ::clock_tree_built 1
read_constraints
free_scan_enable
add_shift_checks
set_routing_layers -signal M2-M7 -clock M2-M7
estimate_parasitics -placement
source $::env(ROOT)/flow/balance.tcl
source $::env(ROOT)/flow/latency.tcl

# Repair setup at the slow corner, then hold of both modes at both corners
repair_timing -setup -repair_tns 100 -skip_gate_cloning
repair_hold_all_modes 10
join_fences
apply_padding
detailed_placement
global_connect
estimate_parasitics -placement

write_db $::env(BUILD)/4_cts.odb

# Report timing
report_all_modes 4_cts
