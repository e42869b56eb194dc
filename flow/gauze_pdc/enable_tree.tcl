# ----------------------------------------------------------------------
# enable_tree.tcl
# Enable buffer trees of the clock gate clones
# ----------------------------------------------------------------------

# Placement buffered each gate's enable for one gate. Once the gates are
# cloned next to their registers, the same enable reaches hundreds of
# clones over the whole register band, and repair strings the old
# buffers into a chain along it that cost up to 250 ps at SS. The
# enables of a driver with many clones are therefore collected again
# behind the first gate that is not a buffer and given a tree built by
# location, as the clock is.
set enable_fanout      16
set enable_group       8
set enable_spans       {30.0 80.0 200.0}
set enable_leaf_buffer BUFx6f_ASAP7_75t_SL
set enable_tree_buffer BUFx12f_ASAP7_75t_SL
set enable_root_buffer BUFx16f_ASAP7_75t_SL

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_repeater {inst} {
    set master [$inst getMaster]
    return [expr {[string match BUF* [$master getName]] && [[$inst findITerm Y] getNet] ne "NULL"
                  && [[[$inst findITerm Y] getNet] getSigType] ne "CLOCK"}]
}

proc net_has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return 1
        }
    }
    return 0
}

proc enable_inst {master_name x y} {
    set name enable_buffer_$::enable_count
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create [ord::get_db_block] enable_net_$::enable_count]
    $net setSigType SIGNAL
    [$inst findITerm Y] connect $net
    incr ::enable_count
    return $inst
}

# Enable pins of every clock gate, by the net above their repeaters
set block [ord::get_db_block]
set enable_count 0
set roots {}
set passed {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set iterm [$inst findITerm ENA]
    set net [$iterm getNet]
    set driver [net_driver $net]
    while {$driver ne "" && [is_repeater [$driver getInst]]} {
        dict set passed [$driver getInst] 1
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [net_driver $net]
    }
    dict lappend roots $net $iterm
}

set built 0
set removed 0
dict for {root iterms} $roots {
    if {[llength $iterms] < $enable_fanout} {
        continue
    }
    set sinks {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        $iterm disconnect
        lappend sinks [list $iterm $x $y]
    }

    # Repeaters left with no load go, up to the root
    set again 1
    while {$again} {
        set again 0
        foreach inst [dict keys $passed] {
            set output [[$inst findITerm Y] getNet]
            if {[net_has_loads $output]} {
                continue
            }
            set input [[$inst findITerm A] getNet]
            dict unset passed $inst
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            if {$input ne $root && ![net_has_loads $input] && [net_driver $input] eq ""} {
                odb::dbNet_destroy $input
            }
            incr removed
            set again 1
        }
    }

    # Levels of buffers on groups of nearby pins
    set level 0
    while {[llength $sinks] > $enable_group || $level == 0} {
        set span [lindex $enable_spans [expr {min($level, [llength $enable_spans] - 1)}]]
        set master [expr {$level == 0 ? $enable_leaf_buffer : $enable_tree_buffer}]
        set next {}
        foreach group [split_sinks $sinks $enable_group $span] {
            lassign [sinks_centre $group] x y
            set buffer [enable_inst $master $x $y]
            foreach sink $group {
                [lindex $sink 0] connect [[$buffer findITerm Y] getNet]
            }
            lappend next [list [$buffer findITerm A] $x $y]
            incr built
        }
        set sinks $next
        incr level
    }

    # A strong buffer at the centre of the top level drives it, so that no
    # branch of the top net runs the width of the band from the driver
    lassign [sinks_centre $sinks] x y
    set buffer [enable_inst $enable_root_buffer $x $y]
    foreach sink $sinks {
        [lindex $sink 0] connect [[$buffer findITerm Y] getNet]
    }
    [$buffer findITerm A] connect $root
    incr built
    utl::info FLW 73 "enable [$root getName]: [llength $iterms] gate enables on $level levels"
}
utl::info FLW 74 "enable trees: $built buffers built, $removed repeaters removed"
