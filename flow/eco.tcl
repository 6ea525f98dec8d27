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

# Repair slew, capacitance, setup and hold on the extracted routes
# Nets that repair makes or changes have no extracted wires, and are timed from their pins until the next extraction.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -skip_gate_cloning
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

# Keep new and resized cells one site from their neighbours
# A locked cell keeps no padding around its own footprint, so without this a hold buffer can
# abut a padded flop and break the padding rule.
set moving {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
        lappend moving [[$inst getMaster] getName]
    }
}
join_fences
apply_padding
set_placement_padding -masters [lsort -unique $moving] -left 1 -right 1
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
puts "eco: [dict size $changed] cells new, resized or moved, [llength $touched] nets changed"

# Remove every signal wire
# Routing only the touched nets left 364 markers on r2 that the router could not clear, where new
# cells stand under the wires of untouched nets, and it stopped on a pin without access point
# (DRT-1231) on r1 and r2. The whole block is therefore routed again on the global routes.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Route the block
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/5_5_eco_congestion.rpt
set end_iter [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
set near [ord::microns_to_dbu 1.0]
for {set attempt 1} {1} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $::env(BUILD)/reports/5_5_eco_drc.rpt -droute_end_iter $end_iter -verbose 1} message]
    set text [utl::redirectStringEnd]
    puts -nonewline $text
    if {!$failed} {
        break
    }
    if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name] || $attempt > 3} {
        error "eco: detailed routing failed: $message"
    }

    # Route the nets at a pin without access point again
    # The router can stop on a pin of an untouched net (DRT-1231). Taking the wires of that net
    # and of every net on the cells within 1 um of it lets the router find the pin's access again.
    set box [[$block findInst $inst_name] getBBox]
    set again 0
    foreach inst [$block getInsts] {
        set other [$inst getBBox]
        if {[$other xMin] < [$box xMax] + $near && [$box xMin] < [$other xMax] + $near
                && [$other yMin] < [$box yMax] + $near && [$box yMin] < [$other yMax] + $near} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr again
                }
            }
        }
    }
    puts "eco: no access point at $inst_name/$pin_name, $again more nets to route"
}
write_db $::env(BUILD)/5_eco.odb
