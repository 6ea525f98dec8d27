# Self-test of the footprint check of the threshold-voltage swap
# A swap between the LVT and SLVT views of one cell must pass, and a swap to another drive strength,
# which has another size and other pin shapes, must be caught. STAGE_DB names the database.
source [file dirname [info script]]/../flow/footprint.tcl
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
proc snapshot {block} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getMaster]
    }
    return $before
}
set failed 0
foreach {from good bad} {OR3x1_ASAP7_75t_L OR3x1_ASAP7_75t_SL OR3x2_ASAP7_75t_L} {
    set inst {}
    foreach candidate [$block getInsts] {
        if {[[$candidate getMaster] getName] eq $from} {
            set inst $candidate
            break
        }
    }
    if {$inst eq {}} {
        puts "footprint self-test: no $from cell in the database"
        exit 1
    }
    set before [snapshot $block]
    $inst swapMaster [$db findMaster $good]
    set faults [footprint_faults $block $before]
    puts "footprint self-test: $from to $good: [llength $faults] faults"
    if {[llength $faults]} {
        set failed 1
    }
    $inst swapMaster [$db findMaster $from]
    set before [snapshot $block]
    $inst swapMaster [$db findMaster $bad]
    set faults [footprint_faults $block $before]
    puts "footprint self-test: $from to $bad: [join $faults {; }]"
    if {![llength $faults]} {
        set failed 1
    }
}
if {$failed} {
    puts "FOOTPRINT SELF-TEST FAIL"
    exit 1
}
puts "FOOTPRINT SELF-TEST PASS"
