# Brenta-SMI global placement

source $::env(ROOT)/flow/setup.tcl
read_db $::env(BUILD)/3_0_regions.odb
read_constraints

# Connect the supplies of the rebuilt scan flops
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Set the routing model used for congestion
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Lift the keep-out blockage while placing
# The placer adds the area of every placement blockage to each fence, wherever the blockage lies,
# and then finds the ROB fences over 100% full (GPL-0301). The keep-out has no rows, so no cell
# can be placed there without it.
set block [ord::get_db_block]
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}

# Place timing and routability driven
apply_padding
global_placement -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY)

# Put the keep-out back
foreach box $keepouts {
    odb::dbBlockage_create $block {*}$box
}

# Connect the supplies of buffers that timing-driven placement kept
global_connect

write_db $::env(BUILD)/3_1_gpl.odb
