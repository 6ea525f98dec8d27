# Port slacks of the routed block

source $::env(ROOT)/flow/setup.tcl
set corner $::env(CORNER)
set work $::env(MODEL_CHECK_DIR)

# Time the routed block with the hand-off parasitics and its own constraints
# The constraints come last, because the port budgets pick their reference register by its clock arrival.
read_db $::env(FINAL_DB)
read_spef $::env(HANDOFF)/$::env(DESIGN)_$corner.spef
set ::clock_tree_built 1
read_constraints

# Find the register that the port budgets count from
foreach clock {clk_core pclk} {
    set reference($clock) [lindex [at_mean_arrival $clock] end]
}

# Write the worst slack of each port, with the derates and without them
# The reference register's clock arrival goes with them, for the tile to take.
set offsets [open $work/reference_$corner.txt w]
puts $offsets "clock\tderates\treference_register\tearly\tlate"
foreach derates {ocv nominal} {
    if {$derates eq "nominal"} {
        unset_timing_derate
    }
    foreach clock {clk_core pclk} {
        set pin $reference($clock)
        puts $offsets [format "%s\t%s\t%s\t%.2f\t%.2f" $clock $derates [get_full_name $pin] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
    set table [open $work/flat_${derates}_$corner.tsv w]
    puts $table "port\tsetup\thold"
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name ni {clk_core pclk VDD VSS}} {
            puts $table [format "%s\t%s\t%s" $name [get_property $port slack_max] [get_property $port slack_min]]
        }
    }
    close $table
    puts "flat: port slacks at $corner, $derates"
}
close $offsets
