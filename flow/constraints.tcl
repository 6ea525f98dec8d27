# Brenta-SMI hand-off constraints

source $::env(ROOT)/flow/setup.tcl
set mode $::env(MODE)
read_db $::env(FINAL_DB)
read_spef $::env(HANDOFF)/$::env(DESIGN)_SS.spef

# Resolve the mode's constraints on the routed block
# Written out, each port budget names the register nearest the mean clock arrival, and no Tcl of the project is needed.
set ::clock_tree_built 1
read_constraints
write_sdc -no_timestamp -digits 3 $::env(HANDOFF)/$::env(DESIGN)_$mode.sdc
