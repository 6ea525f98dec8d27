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

# Record masters and places
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair slew, capacitance, setup and hold on the extracted routes
# Nets that repair makes or changes have no extracted wires, and are timed from their pins until the next extraction.
# Setup is repaired to 10 ps above zero: in r2 the repair read +0.3 ps on the estimated new nets and
# the routed block read -2.8 ps at the slow corner, on the core reset's fan-out into the scheduler.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_gate_cloning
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

# Count the cells that repair added, resized or moved
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]
            || [dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr changed
    }
}
puts "eco: $changed cells new, resized or moved"

# Remove every signal wire
# Routing only the touched nets left 364 markers on r2 that the router could not clear, where new
# cells stand under the wires of untouched nets, and it stopped on a pin without access point
# (DRT-1231) on r1 and r2. The whole block is therefore routed again on the global routes.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Keep routing off the top edge of the keep-out
# In r2 the router left two M3 spacing markers against the keep-out's obstruction, where M2-M3 vias
# on the lowest M2 tracks above the keep-out put their M3 landing 13 nm from its top edge. M2 to M4
# are blocked from that edge up to the rail of the first row above it, which holds no cell, while the
# block is routed; the blockages are removed again before the database is written.
source $::env(BUILD)/objects/die.tcl
set tech [ord::get_db_tech]
set side [ord::microns_to_dbu $keepout_side]
set first_row {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $side && [$box yMin] >= $side && ($first_row eq {} || [$box yMin] < $first_row)} {
        set first_row [$box yMin]
    }
}
set rail [[$tech findLayer M2] getWidth]
set band_top [expr {$first_row - $rail / 2 - [[$tech findLayer M2] getSpacing]}]
set band {}
foreach layer {M2 M3 M4} {
    lappend band [odb::dbObstruction_create $block [$tech findLayer $layer] 0 $side $side $band_top]
}
puts "eco: M2 to M4 blocked from [ord::dbu_to_microns $side] to [ord::dbu_to_microns $band_top] um over the keep-out"

# Route the block
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/5_5_eco_congestion.rpt
detailed_route -output_drc $::env(BUILD)/reports/5_5_eco_drc.rpt \
    -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
foreach obstruction $band {
    odb::dbObstruction_destroy $obstruction
}
write_db $::env(BUILD)/5_eco.odb
