# Brenta-SMI port timing model

source $::env(ROOT)/flow/setup.tcl
set corner $::env(CORNER)
set out $::env(HANDOFF)
read_db $::env(FINAL_DB)

# Extract the routed wires
# The timer sees the extracted parasitics only once the SPEF is read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef $out/$::env(DESIGN)_$corner.spef
read_spef $out/$::env(DESIGN)_$corner.spef

# Read the functional constraints from the run-time copy without set_driving_cell
# They come after the parasitics, because the port budgets pick their reference register by its clock arrival.
# write_timing_model would add the clock port's driving cell to every arc, about 25 ps.
set ::clock_tree_built 1
read_constraints

# Write the model
write_timing_model -library_name $::env(DESIGN)_func_$corner -cell_name $::env(DESIGN) $out/$::env(DESIGN)_func_$corner.lib

# Report the clock arrival that the port budgets count from
# The model carries no derates, so the reference register is given with and without them.
set report [open $out/clock_arrival_$corner.txt w]
puts $report "# clock arrival at the registers, corner $corner, ps after the clock pin"
puts $report "clock\tmean\treference_register\tearly\tlate\tnominal"
foreach clock {clk_core pclk} {
    set mean [mean_clock_arrival $clock]
    set reference [lindex [at_mean_arrival $clock] end]
    set early [get_property $reference arrival_min_rise]
    set late [get_property $reference arrival_max_rise]
    set arrival($clock) [list $mean [get_full_name $reference] $early $late]
}
unset_timing_derate
foreach clock {clk_core pclk} {
    lassign $arrival($clock) mean name early late
    set nominal [get_property [get_pins $name] arrival_max_rise]
    puts $report [format "%s\t%.1f\t%s\t%.1f\t%.1f\t%.1f" $clock $mean $name $early $late $nominal]
}
close $report
report_clock_latency -include_internal_latency -digits 1
