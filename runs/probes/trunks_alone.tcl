# Probe: route the clock trunk nets alone on a routed block
#
# Removes every signal wire, takes the global routes off every net that is not a trunk net, and runs
# two passes of the detailed router, so that the trunk nets meet no other net. The rule script then
# counts their wires below M6 (runs/trunks.rst, second attempt). Not part of the flow.
#
#   ROOT=<checkout> BUILD=<scratch folder> PLATFORM_OUT=<build>/platform NUM_THREADS=3 \
#   SDC_FILES=<checkout>/constraints/func.sdc PROBE_DB=<build>/flow/5_route.odb \
#   openroad -no_init -no_splash -exit -threads 3 runs/probes/trunks_alone.tcl

source $::env(ROOT)/flow/setup.tcl
read_db $::env(PROBE_DB)
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]
source $::env(ROOT)/flow/trunks.tcl
set trunk {}
foreach net [trunk_nets $block] {
    dict set trunk [$net getName] 1
}
puts "probe: [dict size $trunk] trunk nets"
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {![dict exists $trunk [$net getName]]} {
        incr cleared [llength [$net getGuides]]
        $net clearGuides
    }
}
puts "probe: $cleared guides of other nets taken off"
detailed_route -output_drc $::env(BUILD)/trunks_alone_drc.rpt -droute_end_iter 1 -verbose 1
write_db $::env(BUILD)/trunks_alone.odb
