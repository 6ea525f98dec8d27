# Brenta-SMI placement

source $::env(ROOT)/flow/setup.tcl
read_db $::env(BUILD)/3_2_stitch.odb
read_constraints
free_scan_enable
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design

# Legalize with the padding
apply_padding
detailed_placement -max_displacement {4000 1000}
estimate_parasitics -placement

# Repair setup at the slow corner
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning
apply_padding
detailed_placement -max_displacement {4000 1000}
optimize_mirroring
global_connect
estimate_parasitics -placement

write_db $::env(BUILD)/3_place.odb
write_def $::env(BUILD)/3_place.def

# Report timing, area and the worst paths
set reports $::env(BUILD)/reports
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $reports/3_place_paths.txt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $reports/3_place_ends.txt
report_design_area
report_worst_slack -max -digits 1 > $reports/3_place_timing.txt
report_tns -digits 1 >> $reports/3_place_timing.txt
