# Port slacks of the block model in a tile

source $::env(PLATFORM_OUT)/platform.tcl
set corner $::env(CORNER)
set work $::env(MODEL_CHECK_DIR)
suppress_msg 1212

# Place the model in a tile with a stand-in for the neighbours' clock
foreach lib $platform(lib_$corner) {
    read_liberty $lib
}
read_liberty $platform(macro_lib)
read_liberty $::env(HANDOFF)/$::env(DESIGN)_func_$corner.lib
read_verilog $work/tile.v
link_design $::env(DESIGN)_tile

# Count the port budgets from the neighbours' clock
# At the tile no register is left to take the mean arrival from, so the budgets refer to a buffer that
# stands for the tile's tree and reaches the block's reference register arrival.
proc at_mean_arrival {clock} {
    return [list -clock $clock -reference_pin [get_pins u_${clock}_register/CLK]]
}

# Apply the port budgets of the functional constraints
# They end where the constraints start naming pins inside the block.
set sdc [open $::env(ROOT)/constraints/func.sdc]
set text [read $sdc]
close $sdc
set cut [string first "# Stop on a pattern that matches nothing" $text]
if {$cut < 0} {
    error "func.sdc: no end of the port budgets found"
}
set budgets [open $work/tile_func.sdc w]
foreach line [split [string range $text 0 [expr {$cut - 1}]] "\n"] {
    if {![string match "source */sdc.tcl" $line]} {
        puts $budgets $line
    }
}
close $budgets
set ::clock_tree_built 1
read_sdc $work/tile_func.sdc

# Read the reference register arrivals of the flat run
set offsets [open $work/reference_$corner.txt]
foreach line [split [read $offsets] "\n"] {
    if {[llength $line] == 5 && [lindex $line 0] ne "clock"} {
        lassign $line clock derates reference early late
        set arrival($clock,$derates) [list $early $late]
    }
}
close $offsets
foreach key {clk_core,ocv pclk,ocv clk_core,nominal pclk,nominal} {
    if {![info exists arrival($key)]} {
        error "reference_$corner.txt: no arrival for $key"
    }
}

# Write the worst slack of each port, with the derates and without them
# The buffers keep the arrivals as assigned, derated or not. Timing is brought up to date before the
# first arrival is read, which otherwise stopped this build of sta with a segmentation fault.
set_timing_derate -cell_delay -early 1.0 [get_cells u_*_neighbours]
set_timing_derate -cell_delay -late 1.0 [get_cells u_*_neighbours]
sta::worst_slack_cmd max
foreach derates {ocv nominal} {
    if {$derates eq "nominal"} {
        unset_timing_derate
    }
    foreach clock {clk_core pclk} {
        lassign $arrival($clock,$derates) early late
        set buffer u_${clock}_neighbours
        set early [expr {$early - [get_property [get_pins $buffer/A] arrival_min_rise]}]
        set late [expr {$late - [get_property [get_pins $buffer/A] arrival_max_rise]}]
        set_assigned_delay -cell -min -from [get_pins $buffer/A] -to [get_pins $buffer/Y] $early
        set_assigned_delay -cell -max -from [get_pins $buffer/A] -to [get_pins $buffer/Y] $late
        puts [format "tile: %s neighbours %.1f to %.1f ps after the tile's clock port, %s" $clock $early $late $derates]
    }
    set table [open $work/tile_${derates}_$corner.tsv w]
    puts $table "port\tsetup\thold"
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name ni {clk_core pclk}} {
            puts $table [format "%s\t%s\t%s" $name [get_property $port slack_max] [get_property $port slack_min]]
        }
    }
    close $table
    puts "tile: port slacks at $corner, $derates"
}
