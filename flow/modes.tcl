# Brenta-SMI timing modes

# Add the shift checks that the functional constraints leave out
# With test_mode high both resets bypass their synchronizers and are timed as clocked inputs, so
# test_mode is left free and each reset gets shift's minimum input delay and its hold check back.
# No maximum delay is added, so the bypass takes no setup check at the functional period.
proc add_shift_checks {} {
    unset_case_analysis [get_ports test_mode]
    foreach {port stages clock} {
        rst_core_n u_core_reset/u_sync/sync_stage1*/D clk_core
        presetn u_apb/u_apb_reset/u_sync/sync_stage1*/D pclk
    } {
        restore_hold_check [get_ports $port] [get_pins $stages]
        set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $port]
    }
}

# Remove a hold exception
# OpenROAD has no reset_path command, so the exception is removed through the timer's own call.
proc restore_hold_check {from to} {
    array set keys [list -from $from -to $to]
    array set flags {}
    set words {}
    set failed 0
    sta::reset_path_cmd [sta::parse_from_arg keys failed] [sta::parse_thrus_arg words failed] \
        [sta::parse_to_arg keys flags failed] min
}

# Repair hold for both modes at every loaded corner
proc repair_hold_all_modes {{margin 10}} {
    repair_timing -hold -hold_margin $margin
}

# Report the implementation constraints at every loaded corner
proc report_all_modes {stage} {
    set reports $::env(BUILD)/reports
    puts "timing: $stage"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_paths.txt
    report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_hold.txt
    report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical.txt
    puts "timing: $stage [count_violators $reports/${stage}_electrical.txt] slew and capacitance violators"
}

# Count the violators in a check report
proc count_violators {file} {
    set stream [open $file]
    set count [regexp -all {VIOLATED} [read $stream]]
    close $stream
    return $count
}
