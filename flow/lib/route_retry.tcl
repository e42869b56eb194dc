# ----------------------------------------------------------------------
# route_retry.tcl
# Detailed route that retries after DRT-1231
# ----------------------------------------------------------------------

# The router can stop with DRT-1231 on a pin that has no access point, on
# a net that the change did not touch (rebuild 15, gain_grid/_31213_/SE;
# rebuild 17, gain_grid/_30423_/SE; rebuild 24's balance stage,
# gain_grid/_31632_/D). Each pin so named has the wires of every net on
# its cell destroyed, and the route runs again in the same session; the
# global guides of those nets stay in the database. That second route ran
# to its end in rebuild 17 and in run eco drt 2, but kept 239 and 185
# markers through every later iteration. The router of a session of its
# own removed all 239 (rebuild 17), so eco.sh runs another round while
# markers are left, and the clock balance stage routes once more in a
# session of its own. A second stop is followed by a last route with
# every signal and clock wire destroyed (but the held ones) and every
# global guide kept, and a third stop ends the route.
proc drc_markers {drc_file} {
    if {![file exists $drc_file]} {
        utl::error FLW 105 "the router wrote no marker file $drc_file"
    }
    set channel [open $drc_file]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $markers
}

# A wire that the ECO holds (encoded as FIXED, flow/lib/clock_hold.tcl)
# is never destroyed here: the clock tree keeps its wires through the ECO
proc wire_held {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    $decoder next
    return [expr {[$decoder getWireType] eq "FIXED"}]
}

proc route_with_retry {drc_file} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        file delete $drc_file
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_file -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            drc_markers $drc_file
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {$message ne "DRT-1231" || [llength $pins] == 0 || $attempt == 3} {
            error $message
        }
        set destroyed 0
        if {$attempt == 1} {
            foreach {match pin} $pins {
                set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
                if {$inst eq "NULL"} {
                    utl::error FLW 103 "DRT-1231 names pin $pin, whose cell is not in the block"
                }
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" &&
                        ![wire_held [$net getWire]]} {
                        odb::dbWire_destroy [$net getWire]
                        incr destroyed
                    }
                }
            }
            utl::warn FLW 104 [format "route attempt %d stopped with DRT-1231 on %s: %d nets of their cells routed again" \
                $attempt [join [lmap {match pin} $pins {set pin}] ", "] $destroyed]
        } else {
            foreach net [$block getNets] {
                if {![$net isSpecial] && [$net getWire] ne "NULL" && ![wire_held [$net getWire]]} {
                    odb::dbWire_destroy [$net getWire]
                    incr destroyed
                }
            }
            utl::warn FLW 106 [format "route attempt %d stopped with DRT-1231 on %s: every wire destroyed (%d nets), routed again from the global guides" \
                $attempt [join [lmap {match pin} $pins {set pin}] ", "] $destroyed]
        }
    }
}
