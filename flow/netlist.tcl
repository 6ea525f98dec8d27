# Brenta-SMI hand-off netlists

read_db $::env(FINAL_DB)

# Write the logic alone, then every cell with its supplies
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
puts "netlist: [llength $physical] physical-only masters left out of the logic netlist"
write_verilog -remove_cells $physical $::env(HANDOFF)/$::env(DESIGN).v
write_verilog -include_pwr_gnd $::env(HANDOFF)/$::env(DESIGN)_physical.v
