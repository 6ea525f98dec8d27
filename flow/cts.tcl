# Brenta-SMI clock tree

source $::env(ROOT)/flow/setup.tcl
read_db $::env(BUILD)/3_place.odb
read_constraints
global_connect
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
set block [ord::get_db_block]

# Take the SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, clocked well before their flops.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        lappend sram_clocks [list $inst [$iterm getNet]]
        $iterm disconnect
    }
}

# Build the trees with the trunk layers as wire model
# Leaf nets route on M2 to M5, which the trunk model underestimates, so the leaf clusters are
# kept to 12 sinks within 20 um. At 16 sinks and 25 um a routed ROB leaf reached 76 ps of slew at TT.
set_wire_rc -clock -layers {M6 M7}
clock_tree_synthesis -sink_clustering_enable -balance_levels \
    -sink_clustering_size 12 -sink_clustering_max_diameter 20 \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Collect the ungated nets of each SRAM clock's tree
# Only buffers are followed, so nets behind a clock gate are left out.
proc ungated_nets {root} {
    set found [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || ![string match BUF* [$master getName]]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $found} {
                    lappend found [$output getNet]
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

# Give each SRAM clock pin a buffer of its own beside the nearest ungated leaf buffer
# The new buffer copies the leaf buffer and shares its input, so the macro is clocked at the
# latency of the registers around it without loading their leaf net.
foreach item $sram_clocks {
    lassign $item inst root
    set box [$inst getBBox]
    set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set pin_y [$box yMax]
    set best ""
    set best_distance 0
    foreach net [ungated_nets $root] {
        foreach iterm [$net getITerms] {
            if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    set driver [$best getFirstOutput]
    if {$driver eq "NULL"} {
        [$inst findITerm clk] connect $best
        puts "cts: [$inst getName] clocked from [$best getName]"
        continue
    }
    set leaf_buffer [$driver getInst]
    set name [string map {"\\" "" "/" "_" "[" "_" "]" ""} [$inst getName]]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    $buffer setLocation [expr {$pin_x + ([$inst getOrient] eq "MY" ? 1000 : -2000)}] [expr {$pin_y - 1000}]
    $buffer setPlacementStatus PLACED
    puts "cts: [$inst getName] clocked by [$buffer getName] beside [$leaf_buffer getName]"
}

# Move registers off trunk nets
# The tree builder now and then hangs a register on a net above the leaf buffers, which would
# then have to leave M6 and M7. Each such register moves to the nearest leaf net below.
source $::env(ROOT)/flow/trunks.tcl
set trunks [trunk_nets $block]
foreach net $trunks {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [clock_load_kind $iterm] eq "buffer"} {
            set below [[[$iterm getInst] findITerm Y] getNet]
            if {$below ne "NULL" && $below ni $trunks} {
                lappend leaves [list $below {*}[[$iterm getInst] getLocation]]
            }
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [clock_load_kind $iterm] ne "sink"} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        foreach leaf $leaves {
            lassign $leaf below leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $below
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            continue
        }
        $iterm disconnect
        $iterm connect $best
        puts "cts: [[$iterm getInst] getName] moved from [$net getName] to [$best getName]"
    }
}

# Legalize the clock buffers
join_fences
apply_padding
detailed_placement
global_connect

write_db $::env(BUILD)/4_1_cts.odb
