# Brenta-SMI abstract

read_db $::env(FINAL_DB)

# Drop the floorplan's routing obstructions
# They keep the block's own router off the keep-out and the reserved tracks. Left in, they would close in
# the abstract exactly what the chip needs open.
foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
}

# Write the shapes as merged obstructions
write_abstract_lef $::env(HANDOFF)/work/$::env(DESIGN)_shapes.lef
