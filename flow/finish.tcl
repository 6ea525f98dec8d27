# Brenta-SMI finishing

source $::env(ROOT)/flow/setup.tcl
read_db $::env(BUILD)/5_route.odb
set ::clock_tree_built 1
read_constraints

# Fill every row gap around the taps
# Repair swaps some cells to SLVT, and the placer fills beside them only with fillers of the same
# implant, so both flavours are offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Write the final views
write_db $::env(BUILD)/6_final.odb
write_def $::env(BUILD)/6_final.def
write_verilog $::env(BUILD)/6_final.v
write_verilog -include_pwr_gnd $::env(BUILD)/6_final_pg.v

# Report timing on extracted parasitics
# Extraction drops the router's patches, so it runs only after the views are written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
set reports $::env(BUILD)/reports
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $reports/6_final_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $reports/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
