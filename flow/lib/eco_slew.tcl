# ----------------------------------------------------------------------
# eco_slew.tcl
# Buffers for loads that stay over the slew limit in the routed ECO
# ----------------------------------------------------------------------

# repair_design times the nets it changes on the estimate, which reads a
# long routed net faster than extraction does, and a net it had buffered
# stayed over the limit through two more ECO rounds (rebuild 13:
# line_buffer/place6222/A, 337.3 ps at SS behind 158 um of wire). The
# loads over the limit on the extracted parasitics therefore get a
# buffer half way from their driver to their centre, which halves the
# wire behind each end, before repair_design runs.

# Pins over the slew limit on the present parasitics, from the timer's
# slew report written to FILE. Every line is parsed; any other line
# stops the stage. Returns pin name -> slew (ps).
proc slew_violators {file} {
    report_check_types -max_slew -violators -digits 1 > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    return [parse_slew_report $text $file]
}

proc parse_slew_report {text file} {
    set violators {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] ||
            [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
            utl::error FLW 84 "unparsed line of the slew report $file: $line"
        }
        dict set violators $pin $slew
    }
    return $violators
}

# Instance of a pin named inst/pin as the timer names it. The timer
# gives bus brackets bare (gain_grid/node_buffer[0].entry[12]...) where
# the database keeps them escaped, so the name is looked up through the
# timer: the database's own lookup found no instance for such a pin and
# stopped rebuilds 26 and 27 in the ECO.
proc pin_inst {block pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
        utl::error FLW 85 "no instance for pin $pin_name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        utl::error FLW 85 "no instance for pin $pin_name"
    }
    return [$iterm getInst]
}

# Database net of a net named as the timer names it
proc timer_net {net_name} {
    set net [get_nets -quiet $net_name]
    if {[llength $net] != 1} {
        utl::error FLW 146 "no net $net_name in the database"
    }
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || $db_net eq ""} {
        utl::error FLW 146 "no net $net_name in the database"
    }
    return $db_net
}

# Splits every net with loads over the slew limit; REPORT keeps the
# timer's report. Returns the number of buffers inserted.
proc split_slew_nets {report} {
    set block [ord::get_db_block]
    set by_net {}
    dict for {pin_name slew} [slew_violators $report] {
        # A driver pin over the limit is left to repair_design's sizing
        set pin [get_pins $pin_name]
        if {[get_property $pin direction] ne "input"} {
            utl::info FLW 89 "$pin_name: a [get_property $pin direction] pin over the slew limit, left to repair_design"
            continue
        }
        dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin_name
    }
    set count 0
    dict for {net_name pin_names} $by_net {
        set driver ""
        foreach iterm [[timer_net $net_name] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            utl::warn FLW 86 "$net_name is over the slew limit with no cell driver; left to repair_design"
            continue
        }
        lassign [$driver getLocation] x y
        set sx 0
        set sy 0
        foreach pin_name $pin_names {
            lassign [[pin_inst $block $pin_name] getLocation] lx ly
            incr sx $lx
            incr sy $ly
        }
        set loads [llength $pin_names]
        set mx [ord::dbu_to_microns [expr {($x + $sx / $loads) / 2}]]
        set my [ord::dbu_to_microns [expr {($y + $sy / $loads) / 2}]]
        # insert_buffer adds a number to the names given, which keeps
        # them apart from those of earlier rounds
        set net_option [expr {[llength $pin_names] > 1 ? [list -net [get_nets $net_name]] : {}}]
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL {*}$net_option -load_pins [get_pins $pin_names] \
            -location [list $mx $my] -buffer_name eco_slew_buffer -net_name eco_slew_net
        set new_net [get_nets -of_objects [get_pins [lindex $pin_names 0]]]
        utl::info FLW 87 [format "%s: buffer at (%.1f, %.1f) um, new net %s drives %s" $net_name $mx $my \
            [get_full_name $new_net] $pin_names]
        incr count
    }
    utl::info FLW 88 "$count nets over the slew limit split by a buffer"
    return $count
}
