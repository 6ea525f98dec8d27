# Brenta-SMI global routing

source $::env(ROOT)/flow/setup.tcl
source $::env(ROOT)/flow/modes.tcl
read_db $::env(BUILD)/4_cts.odb
set ::clock_tree_built 1
read_constraints
free_scan_enable
add_shift_checks
global_connect
set block [ord::get_db_block]

# Route signals on M2 to M7 and non-leaf clock nets on M6 and M7
set_routing_layers -signal M2-M7 -clock M6-M7

# Derate M2 to M5 by a quarter
# Derating M2 by 0.5, M3 by 0.4 and M4 by 0.3 against the markers of the first detailed routing
# made global routing take 47 congestion rounds for 27, added 10% of wire, and stalled the repair
# on the global routes for over 50 minutes, so the lower layers are back at 0.25.
set_global_routing_layer_adjustment M2-M5 0.25

# Leave M6 and M7 without derating
# Their reserved tracks are already out of the grid and blocked, so the usual derating would
# count that loss twice and starve the clock trunks.
set_global_routing_layer_adjustment M6-M7 0.0

# Route the clock nets without spacing rules
# Double spacing on the trunks made global routing drop the rule net by net over 67 congestion
# rounds, and in detailed routing it flagged trunk wires at the layer's own spacing from the
# reserved-track blockages. M6 and M7 are lightly used, so the tree's rules are taken off too.
source $::env(ROOT)/flow/trunks.tcl
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
set trunks [llength [trunk_nets $block]]
puts "route: $trunks trunk nets on M6 and M7"

# Route globally
# Ten rounds are allowed, and any last overflowing gcells are left to the detailed router.
apply_padding
global_route -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $::env(BUILD)/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
set reports $::env(BUILD)/reports
report_all_modes 5_1_grt

# Legalize repaired cells in their fences and route the changed nets again
proc legalize_and_route {report} {
    join_fences
    apply_padding
    detailed_placement
    global_connect
    global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/$report
    estimate_parasitics -global_routing
}

# Repair timing with the global routes
# Slew and capacitance are repaired to 90% of their limits, because the extracted routes of r1
# read up to 6% more slew than the global routes on high-fanout nets of the ROBs and APB registers.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -skip_gate_cloning
repair_hold_all_modes 10
legalize_and_route 5_1_congestion_repaired.rpt

# Repair hold again after legalization
# Legalization moved some hold buffers at the SRAM pins by up to 38 um and left -13.8 ps of hold
# at the fast corner, so a second, smaller round follows on the new routes.
global_route -start_incremental
repair_hold_all_modes 10
legalize_and_route 5_1_congestion_rehold.rpt
report_all_modes 5_1_grt_repaired

# List trunk nets with guides below M6
# The clock range of set_routing_layers is not a hard limit for the global router, so a trunk
# net can still come out with M4 or M5 wire away from its pins. Such nets are listed here.
set listing [open $reports/5_1_trunk_guides.txt w]
set offenders 0
foreach net [trunk_nets $block] {
    set count [trunk_guides_off_layer $net]
    if {$count} {
        puts $listing "[$net getName] $count"
        incr offenders
    }
}
close $listing
puts "route: $offenders trunk nets with guides below M6 away from their pins"
write_db $::env(BUILD)/5_1_grt.odb
