# Nets held in place during the ECO's detailed route
#
# The router rips up and routes again any net near a violation from its
# fourth iteration on, whatever the type of its wire, so that a route of a
# few hundred nets moves about as many release nets beside them. A special
# net is fixed to the router: it reads the net's special wires as fixed
# shapes and leaves its ordinary wire alone. hold_nets therefore copies every
# ordinary wire into special wires of the same net, shape by shape, and marks
# the net special; release_nets removes those copies after the route, which
# leaves each held net with its own wire as it was.

# direction of a special box, whose width the router takes from the side
# across it; that side must be even, as the router halves it
proc held_box_direction {dx dy} {
    set horizontal 1
    set vertical 2
    if {$dx >= $dy} {
        if {$dy % 2 == 0} { return $horizontal }
        if {$dx % 2 == 0} { return $vertical }
    } else {
        if {$dx % 2 == 0} { return $vertical }
        if {$dy % 2 == 0} { return $horizontal }
    }
    return 0
}

proc hold_nets {block} {
    set held {}
    set shapes 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        set itr [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set pshape [odb::dbWirePathShape]
        $itr begin [$net getWire]
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $pshape]} {
                set shape [$pshape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set point [$pshape cget -point]
                    # COREWIRE, not NONE: the router extends the ends of a
                    # special box of type NONE by half its width.
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] COREWIRE
                } else {
                    set dx [expr {[$shape xMax] - [$shape xMin]}]
                    set dy [expr {[$shape yMax] - [$shape yMin]}]
                    set direction [held_box_direction $dx $dy]
                    if {$direction == 0} {
                        stop "eco: a wire shape of [$net getName] is odd on both sides ($dx by $dy)"
                    }
                    odb::dbSBox_create $swire [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE $direction
                }
                incr shapes
            }
        }
        # The router's last step destroys the ordinary wire of every net
        # whose wire is not of type FIXED, so the wire leaves the net for the
        # route. The net's pins leave it too: the router computes no access
        # point for a pin of a special net and then fails writing one.
        set wire [$net getWire]
        $wire detach
        set iterms [$net getITerms]
        foreach iterm $iterms {
            $iterm disconnect
        }
        # A held net needs no guides, and the router takes a port of a
        # special net with guides as a pin that no guide visits (DRT-0222).
        $net clearGuides
        $net setSpecial
        lappend held [list $net $wire $iterms]
    }
    puts "eco: [llength $held] nets that keep their wires held as special wires, $shapes shapes"
    return $held
}

proc free_held_nets {held} {
    foreach entry $held {
        lassign $entry net wire iterms
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        foreach iterm $iterms {
            $iterm connect $net
        }
        $wire attach $net
    }
    puts "eco: [llength $held] held nets released"
}
