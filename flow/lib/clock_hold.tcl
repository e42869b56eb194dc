# ----------------------------------------------------------------------
# clock_hold.tcl
# Clock nets held through an incremental detailed route
# ----------------------------------------------------------------------

# The detailed router writes back every wire of the block after a route,
# and rips up and routes again any net in the way of a marker, except a
# net whose wire is encoded as FIXED: it reads such a net as fixed and
# leaves its wire in the database as it was. Marking the net (dbNet
# setWireType) does not reach the router, which reads the type from the
# wire's own encoding. So each clock net's wire is encoded again, path by
# path, as FIXED before the route, and as ROUTED after it.
#
# A special net with special wires of the wire's shapes was tried first:
# the router stops on the global guides of a special net (DRT-0218), and
# without them it crashed while writing the pin access points of the
# special nets' pins (runs hold 3 and 4 in runs/eco_clock_hold.rst).

# The wire's decoded entries: paths with their layer, type and rule,
# points with their junction ids, vias, rectangles and pins
proc wire_entries {wire} {
    # The decoder gives a rectangle's offsets only through pointers, which
    # Tcl has not; the encoding holds them as the rectangle entry's value
    # and the three operand entries after it, so they are read there, the
    # k-th rectangle of the decoder being the k-th rectangle entry
    set rects {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        if {([$wire getOpcode $i] & 0x1f) == 14} {
            lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
        }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set entries {}
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $::odb::dbWireDecoder_PATH} {
            lappend entries [list path [$decoder getLayer] [$decoder getWireType]]
        } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
            lappend entries [list junction [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
        } elseif {$op == $::odb::dbWireDecoder_SHORT} {
            lappend entries [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
        } elseif {$op == $::odb::dbWireDecoder_VWIRE} {
            lappend entries [list vwire [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
        } elseif {$op == $::odb::dbWireDecoder_RULE} {
            lappend entries [list rule [$decoder getRule]]
        } elseif {$op == $::odb::dbWireDecoder_POINT} {
            lappend entries [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
        } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
            lappend entries [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
        } elseif {$op == $::odb::dbWireDecoder_VIA} {
            lappend entries [list via [$decoder getJunctionId] [$decoder getVia]]
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
            lappend entries [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
        } elseif {$op == $::odb::dbWireDecoder_RECT} {
            if {![llength $rects]} {
                utl::error FLW 162 "wire of [[$wire getNet] getName]: more rectangles decoded than encoded"
            }
            lappend entries [list rect {*}[lindex $rects 0]]
            set rects [lrange $rects 1 end]
        } elseif {$op == $::odb::dbWireDecoder_ITERM} {
            lappend entries [list iterm [$decoder getITerm]]
        } elseif {$op == $::odb::dbWireDecoder_BTERM} {
            lappend entries [list bterm [$decoder getBTerm]]
        } else {
            utl::error FLW 160 "wire of [[$wire getNet] getName]: decoder entry $op not handled"
        }
    }
    # Mask colours are not encoded again: a wire that has one (a colour
    # entry, 16, with a mask other than 0, or a via colour entry, 17)
    # stops the hold. The router writes a colour entry of mask 0 ahead of
    # each path here, which the encoder leaves out.
    for {set i 0} {$i < $length} {incr i} {
        set code [expr {[$wire getOpcode $i] & 0x1f}]
        if {$code == 17 || ($code == 16 && [$wire getData $i] != 0)} {
            utl::error FLW 161 "wire of [[$wire getNet] getName]: a mask colour, which is not encoded again"
        }
    }
    return $entries
}

# The wire encoded again from its entries with every path of type TYPE;
# junction ids are mapped from the old encoding to the new one
proc encode_wire {wire entries type} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set junctions {}
    set count [llength $entries]
    for {set i 0} {$i < $count} {incr i} {
        set entry [lindex $entries $i]
        set next [lindex $entries [expr {$i + 1}]]
        set rule [expr {[lindex $next 0] eq "rule" ? [lindex $next 1] : ""}]
        switch [lindex $entry 0] {
            path {
                if {$rule ne ""} {
                    $encoder newPath [lindex $entry 1] $type $rule
                } else {
                    $encoder newPath [lindex $entry 1] $type
                }
            }
            junction {
                set junction [dict get $junctions [lindex $entry 1]]
                if {$rule ne ""} {
                    $encoder newPath $junction $type $rule
                } else {
                    $encoder newPath $junction $type
                }
            }
            short {
                set junction [dict get $junctions [lindex $entry 1]]
                if {$rule ne ""} {
                    $encoder newPathShort $junction [lindex $entry 2] $type $rule
                } else {
                    $encoder newPathShort $junction [lindex $entry 2] $type
                }
            }
            vwire {
                set junction [dict get $junctions [lindex $entry 1]]
                if {$rule ne ""} {
                    $encoder newPathVirtualWire $junction [lindex $entry 2] $type $rule
                } else {
                    $encoder newPathVirtualWire $junction [lindex $entry 2] $type
                }
            }
            rule {
            }
            point {
                lassign $entry - old x y
                dict set junctions $old [$encoder addPoint $x $y]
            }
            point_ext {
                lassign $entry - old x y ext
                dict set junctions $old [$encoder addPoint $x $y $ext]
            }
            via {
                dict set junctions [lindex $entry 1] [$encoder addVia [lindex $entry 2]]
            }
            tech_via {
                dict set junctions [lindex $entry 1] [$encoder addTechVia [lindex $entry 2]]
            }
            rect {
                lassign $entry - x1 y1 x2 y2
                $encoder addRect $x1 $y1 $x2 $y2
            }
            iterm {
                $encoder addITerm [lindex $entry 1]
            }
            bterm {
                $encoder addBTerm [lindex $entry 1]
            }
        }
    }
    $encoder end
}

proc hold_clock_nets {nets} {
    set held {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            utl::error FLW 163 "clock net [$net getName] has no wire to hold"
        }
        set entries [wire_entries $wire]
        foreach entry $entries {
            if {[lindex $entry 0] eq "path" && [lindex $entry 2] ne "ROUTED"} {
                utl::error FLW 164 "clock net [$net getName]: a path of type [lindex $entry 2], ROUTED expected"
            }
        }
        encode_wire $wire $entries FIXED
        lappend held $net
    }
    utl::info FLW 165 "[llength $held] clock nets held for the route (wires encoded as FIXED)"
    return $held
}

proc release_clock_nets {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            utl::error FLW 166 "clock net [$net getName] lost its wire in the route"
        }
        encode_wire $wire [wire_entries $wire] ROUTED
    }
    utl::info FLW 169 "[llength $nets] clock nets released after the route (wires encoded as ROUTED)"
}

# The clock nets of the loaded design, as the timer finds them
proc clock_nets {} {
    set nets [sta::find_all_clk_nets]
    if {![llength $nets]} {
        utl::error FLW 170 "the timer found no clock net"
    }
    return $nets
}
