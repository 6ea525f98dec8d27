# Brenta-SMI timing of one mode

source $::env(ROOT)/flow/setup.tcl
source $::env(ROOT)/flow/modes.tcl
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_constraints

# Annotate the extracted wires, or estimate them from the placement
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# Report the mode as sign-off reads it
set name $::env(STAGE)_$::env(MODE)_$corners
set reports $::env(BUILD)/reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $reports/${name}_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $reports/${name}_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/${name}_electrical.txt
set setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set violators [count_violators $reports/${name}_electrical.txt]
set summary [format "%-24s setup %8s ps  hold %8s ps  slew and capacitance violators %d" $name $setup $hold $violators]
puts $summary
set stream [open $reports/$::env(STAGE)_modes.txt a]
puts $stream $summary
close $stream
