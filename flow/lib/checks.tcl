# ----------------------------------------------------------------------
# checks.tcl
# Stage checks that stop the flow
# ----------------------------------------------------------------------

# Every macro lies inside the core, fixed, on the manufacturing grid and
# clear of every other macro
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db] getTech]
    set step  [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box  [$inst getBBox]
        set status [$inst getPlacementStatus]
        if {$status ni {FIRM LOCKED COVER}} {
            utl::warn FLW 20 "$name is $status, not fixed"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::warn FLW 21 "$name lies outside the core"
            incr faults
        }
        if {[$box xMin] % $step || [$box yMin] % $step} {
            utl::warn FLW 22 "$name is off the manufacturing grid"
            incr faults
        }
        foreach other $boxes {
            lassign $other other_name x1 y1 x2 y2
            if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
                utl::warn FLW 23 "$name overlaps $other_name"
                incr faults
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$faults} {
        utl::error FLW 24 "$faults macro placement faults"
    }
}

# Every supply pin of every instance is on a supply net, and each supply
# net reaches the grid
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                utl::warn FLW 25 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
                incr open
            }
        }
    }
    if {$open} {
        utl::error FLW 26 "$open supply pins unconnected"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            utl::error FLW 27 "$net: $message"
        }
    }
}

# SPEF names an internal node net:index, and a reader that finds an
# instance of that name takes the node for one of its pins, so such a net
# is read without its parasitics
proc check_net_names {} {
    set block [ord::get_db_block]
    set clashes 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            utl::warn FLW 130 "net [$net getName] has the name of an instance"
            incr clashes
        }
    }
    if {$clashes} {
        utl::error FLW 131 "$clashes nets named as instances"
    }
}
