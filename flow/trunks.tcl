# Clock trunk nets

# Tell a clock net's load apart: a buffer or inverter, a clock gate, a sink or a dummy load
# The tree builder balances leaf nets with inverters whose outputs are left open. Such a dummy
# load drives nothing, so it does not make its net a trunk.
proc clock_load_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match DFF* $name] || [string match SDF* $name]} {
        return sink
    }
    if {[string match ICG* $name]} {
        return gate
    }
    foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[$load getIoType] eq "INPUT"} {
                return buffer
            }
        }
    }
    return dummy
}

# List the clock nets above the last buffer level
# A net is trunk when one of its loads is a buffer, or a gate whose output net is trunk.
proc trunk_nets {block} {
    array set trunk {}
    set changed 1
    while {$changed} {
        set changed 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || [info exists trunk([$net getName])]} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set kind [clock_load_kind $iterm]
                set above 0
                if {$kind eq "buffer"} {
                    set above 1
                } elseif {$kind eq "gate" && [[$iterm getMTerm] getName] eq "CLK"} {
                    set output [[$iterm getInst] findITerm GCLK]
                    set below [$output getNet]
                    if {$below ne "NULL" && [info exists trunk([$below getName])]} {
                        set above 1
                    }
                }
                if {$above} {
                    set trunk([$net getName]) $net
                    set changed 1
                    break
                }
            }
        }
    }
    set nets {}
    foreach name [lsort [array names trunk]] {
        lappend nets $trunk($name)
    }
    return $nets
}

# Count a trunk net's guides below M6 that are not the via stack at one of its pins
proc trunk_guides_off_layer {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
    }
    set count 0
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] in {M6 M7}} {
            continue
        }
        set box [$guide getBox]
        set stack 0
        foreach pin $pins {
            if {[$box xMin] <= [$pin xMax] && [$pin xMin] <= [$box xMax]
                && [$box yMin] <= [$pin yMax] && [$pin yMin] <= [$box yMax]} {
                set stack 1
                break
            }
        }
        # A pin's stack takes one routing cell; a longer guide carries wire
        set cell [ord::microns_to_dbu 0.6]
        if {!$stack || [$box dx] > $cell || [$box dy] > $cell} {
            incr count
        }
    }
    return $count
}
