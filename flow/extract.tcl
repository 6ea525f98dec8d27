# Brenta-SMI parasitic extraction

source $::env(PLATFORM_OUT)/platform.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(STAGE_DB)

# Give the cuts the platform's via resistance
# The technology LEF gives vias none, and extraction would otherwise count each one as a short.
set stream [open $platform(rc)]
set rules [read $stream]
close $stream
foreach {line layer kohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $rules] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000}]
}

# Extract with the kit's rules
# One rule set serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef $::env(SPEF)
