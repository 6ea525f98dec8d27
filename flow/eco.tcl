# Brenta-SMI post-route ECO

source $::env(ROOT)/flow/setup.tcl
source $::env(ROOT)/flow/modes.tcl
read_db $::env(BUILD)/5_route.odb
set ::clock_tree_built 1
read_constraints
free_scan_enable
add_shift_checks
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]

# Annotate the extracted routes at every corner
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
}
report_all_modes 5_5_eco_before

# Record masters, places and connections
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc connections {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set connected {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set connected [$net getName] [connections $net]
    }
}

# Repair slew, capacitance and hold on the extracted routes
# Nets that repair makes or changes have no extracted wires, and are timed from their pins until the next extraction.
global_route -start_incremental
repair_design
repair_hold_all_modes 10

# Legalize only the new and resized cells
# Every other cell is locked, so that legalization moves none of the routed neighbours.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
            && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
join_fences
apply_padding
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
report_all_modes 5_5_eco_repaired

# Find the nets whose pins changed or moved
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]
            || [dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        dict set changed $name 1
    }
}
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set pins [connections $net]
    if {![dict exists $connected $name] || [dict get $connected $name] ne $pins} {
        lappend touched $net
        continue
    }
    foreach pin $pins {
        if {[dict exists $changed [lindex $pin 0]]} {
            lappend touched $net
            break
        }
    }
}
puts "eco: [dict size $changed] cells new, resized or moved, [llength $touched] nets to route again"

# Remove the wires of those nets
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Route the changed nets
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/5_5_eco_congestion.rpt
set end_iter [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
detailed_route -output_drc $::env(BUILD)/reports/5_5_eco_drc.rpt -droute_end_iter $end_iter -verbose 1
write_db $::env(BUILD)/5_eco.odb
