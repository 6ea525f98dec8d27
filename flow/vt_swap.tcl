# Brenta-SMI setup repair by threshold voltage on the routed block
#
# The ECO repairs setup on the extracted routes and then routes the whole block again, and the new
# routes move each path by several picoseconds: r2 read +0.3 ps before that route and -2.8 ps after
# it, and r3 read +10.2 ps before and -4.7 ps after. The last misses are therefore repaired here, on
# the extraction of the final routes, by swapping cells on the failing paths for their SLVT twins
# only. The kit's L and SL views of a cell have the same size and pins and differ only in their
# threshold implant, so the routes stay as they are and the extraction stays valid.
#
# The resizer's swaps, made in this session, also removed the wires of every net on the swapped
# cells (24 nets, which sign-off found open in run r3b). This session therefore only chooses the
# swaps and writes them to a list; flow/apply_swaps.py then makes them in a database that no tool
# watches, and checks that every wire is still there.

source $::env(ROOT)/flow/setup.tcl
source $::env(ROOT)/flow/modes.tcl
read_db $::env(BUILD)/5_eco.odb
set ::clock_tree_built 1
read_constraints
free_scan_enable
add_shift_checks
set block [ord::get_db_block]
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
}
report_all_modes 5_8_vt_before

# Record every cell's master
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
}

# Choose threshold-voltage swaps on the failing paths, to the ECO's setup margin
# A swap tells the global router that the cell's nets changed; without its incremental mode open,
# that call crashes the session.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 10
report_all_modes 5_8_vt_after

# Allow only footprint-equal swaps
source $::env(ROOT)/flow/footprint.tcl
set faults [footprint_faults $block $before]
if {[llength $faults]} {
    error "vt: [join $faults {; }]"
}
set swapped 0
set stream [open $::env(BUILD)/objects/5_8_vt_swaps.txt w]
foreach inst [$block getInsts] {
    set old [dict get $before [$inst getName]]
    if {$old ne [$inst getMaster]} {
        puts "vt: [$inst getName] [$old getName] to [[$inst getMaster] getName]"
        puts $stream "[$inst getName] [$old getName] [[$inst getMaster] getName]"
        incr swapped
    }
}
close $stream
puts "vt: $swapped cells to swap"
