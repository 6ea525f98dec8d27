# Brenta-SMI finishing

source $::env(ROOT)/flow/setup.tcl
read_db $::env(BUILD)/5_vt.odb
set ::clock_tree_built 1
read_constraints

# Fill every row gap around the taps
# Repair swaps some cells to SLVT, and the placer fills beside them only with fillers of the same
# implant, so both flavours are offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Write the final views
write_db $::env(BUILD)/6_final.odb
write_def $::env(BUILD)/6_final.def
write_verilog $::env(BUILD)/6_final.v
write_verilog -include_pwr_gnd $::env(BUILD)/6_final_pg.v
