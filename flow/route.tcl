# Brenta-SMI detailed routing

source $::env(ROOT)/flow/setup.tcl
read_db $::env(BUILD)/5_1_grt.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-M7 -clock M6-M7

# Route in detail
# DROUTE_END_ITER can stop the router early, to see a first routed result of a run that converges slowly.
detailed_route -output_drc $::env(BUILD)/reports/5_2_route_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
write_db $::env(BUILD)/5_route.odb
