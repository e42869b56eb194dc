# ----------------------------------------------------------------------
# vt_recovery.tcl
# Threshold-voltage recovery: 6_eco.odb to 6_final.odb
# ----------------------------------------------------------------------

# VT_STEP picks the step: recover (the swaps, written to 6_final.odb,
# .def and .v and the list 6_vt.swaps.txt) or shift (the same swaps on
# 6_eco.odb, timed for hold in the shift mode).

source flow/gauze_pdc/setup.tcl
source flow/lib/views.tcl
source flow/lib/corners.tcl
source flow/lib/reports.tcl

if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}
set_thread_count $threads
suppress_message STA 1212
suppress_message STA 1111

set step [expr {[info exists ::env(VT_STEP)] ? $::env(VT_STEP) : "recover"}]
if {$step ni {recover shift}} {
    utl::error FLW 110 "VT_STEP $step is neither recover nor shift"
}

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

# Slack that a swap must leave, in ps (specification, section 11.7)
set setup_margin_vt 5.0
set hold_margin_vt  5.0

# Delay growth of one step up in threshold at SS. It only ranks and
# screens the candidates, and every chunk of swaps is then timed.
set step_slowdown [dict create SL 0.25 L 0.30]
set next_flavour  [dict create SL L L R]

# Two passes take a cell from SLVT to RVT. A chunk that is not clean
# after its last round of undoing is undone whole, which bounds the run.
set chunk_size    2000
set passes        2
set chunk_rounds  8

# ----------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------

# The wires are not touched, so the extraction of the ECO stage stays
# exact and is read back. Extracting here would rewrite the router's
# patches in the database that the stage writes.
set corners {SS FF}
read_corner_liberty $corners
read_db $build_dir/6_eco.odb
set ::clock_tree_built 1
# The parasitics come before the SDC, whose port budgets count from the
# register nearest the mean clock arrival when it is read, as in the
# sign-off (runs/rebuild14_15.rst)
read_corner_spef $corners $build_dir/6_eco.spef
read_checked_sdc constraints/$design.[expr {$step eq "shift" ? "shift" : "func"}].sdc
set block [ord::get_db_block]
utl::info FLW 111 "$step step on $threads threads"

# ----------------------------------------------------------------------
# Timing queries
# ----------------------------------------------------------------------

proc pin_value {pin property} {
    set value [get_property $pin $property]
    return [expr {[string is double -strict $value] ? $value : ($value eq "-INF" ? -1e30 : 1e30)}]
}

# The timer's incremental update after many swaps at once gave slacks
# that a later query contradicted (run vt 1), so each chunk of swaps and
# each result that is kept is timed on a full update
proc retime {} {
    sta::delays_invalid
    sta::worst_slack_cmd max
}

# Endpoints with setup or hold slack below a floor, as a dict
# name -> {object slack}, over both corners
proc endpoints_below {delay floor} {
    set found {}
    foreach path [find_timing_paths -path_delay $delay -slack_max $floor -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        set slack [get_property $path slack]
        if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 1]} {
            dict set found $name [list $pin $slack]
        }
    }
    return $found
}

# Endpoints that fell below the lower of their slack before the swaps
# and the margin. An endpoint that is missing from the list before had
# at least the margin.
proc broken_endpoints {before delay margin} {
    set broken {}
    dict for {name entry} [endpoints_below $delay $margin] {
        lassign $entry pin slack
        set floor $margin
        if {[dict exists $before $name]} {
            set floor [expr {min($floor, [lindex [dict get $before $name] 1])}]
        }
        if {$slack < $floor - 0.01} {
            lappend broken [list $name $pin $slack $floor]
        }
    }
    return $broken
}

proc electrical_counts {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Endpoints below their floor at setup and at hold, the electrical
# violation counts, and whether those grew since the start
proc faults {} {
    global setup_before hold_before electrical_before setup_margin_vt hold_margin_vt
    set electrical [electrical_counts]
    set worse [expr {[lindex $electrical 0] > [lindex $electrical_before 0]
        || [lindex $electrical 1] > [lindex $electrical_before 1]}]
    return [list [broken_endpoints $setup_before max $setup_margin_vt] \
        [broken_endpoints $hold_before min $hold_margin_vt] $electrical $worse]
}

proc clean {faults} {
    lassign $faults broken_setup broken_hold electrical worse
    return [expr {![llength $broken_setup] && ![llength $broken_hold] && !$worse}]
}

proc timing_summary {label} {
    set text {}
    foreach corner $::corners {
        set setup [sta::worst_slack -scene $corner -max]
        set hold  [sta::worst_slack -scene $corner -min]
        lappend text [format "%s setup %.1f hold %.1f" $corner $setup $hold]
    }
    lassign [electrical_counts] slew cap
    utl::info FLW 91 "$label: [join $text {, }] ps, $slew slew and $cap capacitance violations"
}

# ----------------------------------------------------------------------
# Shift-mode hold of the swaps
# ----------------------------------------------------------------------

# The swap list of the recover step is applied to the ECO database, and
# every endpoint must keep its shift hold slack, or 0 ps where it had more
if {$step eq "shift"} {
    retime
    timing_summary "shift mode before recovery"
    set hold_before [endpoints_below min 0.0]

    set swap_file [open $build_dir/6_vt.swaps.txt]
    set count 0
    foreach line [split [string trim [read $swap_file]] \n] {
        lassign $line name from to
        set cell [sta::find_instance $name]
        if {$cell eq "NULL" || $cell eq "" || [get_property $cell ref_name] ne $from} {
            utl::error FLW 112 "swap list names $name as $from, which the ECO database does not hold"
        }
        replace_cell $cell [lindex [get_lib_cells */$to] 0]
        incr count
    }
    close $swap_file

    retime
    timing_summary "shift mode after recovery"
    set broken [broken_endpoints $hold_before min 0.0]
    foreach item [lrange $broken 0 9] {
        lassign $item name pin slack floor
        utl::warn FLW 113 [format "%s: shift hold %.1f ps, below %.1f ps" $name $slack $floor]
    }
    if {[llength $broken]} {
        utl::error FLW 114 "[llength $broken] endpoints lost shift hold slack through the swaps"
    }
    utl::info FLW 115 "shift hold kept at every endpoint with $count swaps"
    exit
}

# ----------------------------------------------------------------------
# Leakage of the masters at TT
# ----------------------------------------------------------------------

# Mean of the VDD leakage states of each cell, in pW. A state without a
# condition, where the Liberty gives one, is taken alone.
proc read_leakage {files} {
    set leakage {}
    foreach file $files {
        set channel [open $file]
        if {[string match *.gz $file]} {
            zlib push gunzip $channel
        }
        set cell ""
        set in_group 0
        foreach line [split [read $channel] \n] {
            if {[regexp {^\s*cell\s*\(\s*"?([^)"]+)"?\s*\)} $line -> name]} {
                set cell $name
                set states {}
                set plain {}
            } elseif {[regexp {^\s*leakage_power\s*\(\s*\)} $line]} {
                set in_group 1
                set value ""
                set when ""
                set ground 0
            } elseif {$in_group} {
                regexp {^\s*value\s*:\s*([-0-9.eE+]+)} $line -> value
                regexp {^\s*when\s*:} $line when
                if {[regexp {related_pg_pin\s*:\s*VSS} $line]} {
                    set ground 1
                }
                if {[string match "*\}*" $line]} {
                    set in_group 0
                    if {!$ground && $value ne ""} {
                        if {$when eq ""} {
                            lappend plain $value
                        } else {
                            lappend states $value
                        }
                        set values [expr {[llength $plain] ? $plain : $states}]
                        dict set leakage $cell [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
                    }
                }
            }
        }
        close $channel
    }
    return $leakage
}

set leakage [read_leakage [kit_cell_liberty TT $flavours]]

# ----------------------------------------------------------------------
# Masters
# ----------------------------------------------------------------------

proc flavour_of {master_name} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> tag]} {
        return $tag
    }
    return ""
}

proc raised_master {master_name} {
    set tag [flavour_of $master_name]
    if {![dict exists $::next_flavour $tag]} {
        return ""
    }
    return [regsub {_(SL|L)$} $master_name _[dict get $::next_flavour $tag]]
}

# Two masters are swapped only when their footprints, pins and routing
# obstructions are equal, so that no routed wire can see the change. The
# implant shapes differ by flavour and are left out: the technology has
# no rule on them, and the cells never overlap.
proc same_geometry {first second} {
    set shapes {}
    foreach master [list $first $second] {
        set boxes [list [$master getWidth] [$master getHeight]]
        foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
            foreach pin [$term getMPins] {
                foreach box [$pin getGeometry] {
                    lappend boxes [list [$term getName] [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        foreach box [$master getObstructions] {
            if {[$box isVia]} {
                lappend boxes [list OBS via [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {[[$box getTechLayer] getType] ne "IMPLANT"} {
                lappend boxes [list OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shapes [lsort $boxes]
    }
    return [expr {[lindex $shapes 0] eq [lindex $shapes 1]}]
}

# ----------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------

# Every cell in the fan-in of a register or macro clock pin keeps its
# flavour. The walk goes back from each clock pin to the driver of its
# net, and on through the inputs that have a timing arc to that driver's
# output, so a clock gate's clock input is followed and its enable is not.
# The drivers of every net that the timer marks as a clock net are added,
# and so are its loads other than registers and macros (the tree's dummy
# loads), whose pin capacitance is part of the tree's balance.
proc clock_network {} {
    set cells {}
    set seen {}
    set pending [all_registers -clock_pins]
    set sinks [llength $pending]
    while {[llength $pending]} {
        set next {}
        foreach pin $pending {
            set net [get_nets -quiet -of_objects $pin]
            if {$net in {"" NULL}} {
                continue
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set driver_name [get_full_name $driver]
                if {[dict exists $seen $driver_name]} {
                    continue
                }
                dict set seen $driver_name 1
                set cell [get_cells -of_objects $driver]
                dict set cells [get_full_name $cell] $cell
                foreach input [get_pins -of_objects $cell -filter "direction == input"] {
                    if {[llength [get_timing_edges -from $input -to $driver]]} {
                        lappend next $input
                    }
                }
            }
        }
        set pending $next
    }
    set walked [dict size $cells]

    # The database escapes some names differently from the timer, so the
    # two sets are compared by database name
    set walked_db {}
    dict for {name cell} $cells {
        dict set walked_db [[sta::sta_to_db_inst $cell] getName] 1
    }
    set drivers {}
    set loads {}
    foreach net [sta::find_all_clk_nets] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $walked_db [$inst getName]]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                dict set drivers [$inst getName] 1
            } elseif {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
                dict set loads [$inst getName] 1
            }
        }
    }
    set more [dict merge $drivers $loads]
    if {[dict size $more]} {
        foreach cell [get_cells -hierarchical *] {
            if {[dict exists $more [[sta::sta_to_db_inst $cell] getName]]} {
                dict set cells [get_full_name $cell] $cell
            }
        }
    }
    utl::info FLW 92 "clock network: $walked cells in the fan-in of $sinks register and macro clock pins,\
        [dict size $drivers] more drivers and [dict size $loads] other loads of clock nets,\
        [dict size $cells] cells keep their flavour"
    return $cells
}

# ----------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------

# Worst setup slack over the pins of a cell
proc setup_slack {cell} {
    set slack 1e30
    foreach pin [get_pins -of_objects $cell] {
        set slack [expr {min($slack, [pin_value $pin slack_max])}]
    }
    return $slack
}

# Delay through a cell: latest output arrival less latest input arrival
# at SS
proc cell_delay {cell} {
    set latest_in -1e30
    set latest_out -1e30
    foreach pin [get_pins -of_objects $cell] {
        set arrival [expr {max([pin_value $pin arrival_max_rise], [pin_value $pin arrival_max_fall])}]
        if {[get_property $pin direction] eq "output"} {
            set latest_out [expr {max($latest_out, $arrival)}]
        } else {
            set latest_in [expr {max($latest_in, $arrival)}]
        }
    }
    if {$latest_out < -1e29 || $latest_in < -1e29} {
        return 0.0
    }
    return [expr {max(0.0, $latest_out - $latest_in)}]
}

# Worst slew on the nets that a cell drives, at its loads too
proc output_slew {cell} {
    set slew 0.0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set pins $pin
        set net [get_nets -quiet -of_objects $pin]
        if {$net ni {"" NULL}} {
            set pins [get_pins -quiet -of_objects $net]
        }
        foreach load $pins {
            set slew [expr {max($slew, [pin_value $load slew_max])}]
        }
    }
    return $slew
}

# Cells that can go one step up, in order of TT leakage saved per ps of
# estimated setup slack used, each as {name object from to used}
proc ranked_candidates {clock_cells} {
    set slew_limit [sta::max_slew_check_limit]
    set ranked {}
    foreach cell [get_cells -hierarchical *] {
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        set raised [raised_master $master]
        if {$raised eq "" || [dict exists $clock_cells $name] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        if {![dict exists $::geometry_checked "$master $raised"]} {
            set raised_object [[ord::get_db] findMaster $raised]
            set usable [expr {$raised_object ne "NULL" && [dict exists $::leakage $raised]
                && [dict exists $::leakage $master] && [llength [get_lib_cells -quiet */$raised]]
                && [same_geometry [[ord::get_db] findMaster $master] $raised_object]}]
            dict set ::geometry_checked "$master $raised" $usable
        }
        if {![dict get $::geometry_checked "$master $raised"]} {
            continue
        }
        set growth [dict get $::step_slowdown [flavour_of $master]]
        set used [expr {max(1.0, [cell_delay $cell] * $growth)}]
        if {[setup_slack $cell] < $::setup_margin_vt + $used} {
            continue
        }
        if {[output_slew $cell] * (1 + $growth) > $slew_limit} {
            continue
        }
        set saved [expr {[dict get $::leakage $master] - [dict get $::leakage $raised]}]
        if {$saved <= 0} {
            continue
        }
        lappend ranked [list $name $cell $master $raised [expr {$saved / $used}] $used]
    }
    # Names first, so that equal priorities keep a fixed order
    set ranked [lsort -index 0 $ranked]
    return [lmap entry [lsort -real -decreasing -index 4 $ranked] {
        lassign $entry name cell master raised priority used
        list $name $cell $master $raised $used
    }]
}

# ----------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------

proc swap_master {cell master_name} {
    if {![replace_cell $cell [lindex [get_lib_cells */$master_name] 0]]} {
        utl::error FLW 116 "[get_full_name $cell] could not take $master_name"
    }
}

# Puts a swap of the current chunk back and keeps the cell out of later
# chunks
proc undo_swap {name} {
    global entries rank rejected
    lassign [dict get $entries $name] name cell master
    swap_master $cell $master
    dict set rejected $name 1
    dict unset rank $name
}

# Swapped cells of the chunk that can move an endpoint, in rank order.
# For setup these are the swaps in the fan-in of the endpoint that lie on
# a path below the margin, or every swap in the fan-in where none does.
# For hold the other loads of the nets in the fan-in count too, since
# their smaller pin capacitance speeds up the drivers.
proc cells_behind {broken_setup broken_hold rank} {
    set found {}
    if {[llength $broken_setup]} {
        set on_paths {}
        set in_cone {}
        foreach cell [get_fanin -to [lmap item $broken_setup {lindex $item 1}] -only_cells -flat] {
            set name [get_full_name $cell]
            if {[dict exists $rank $name]} {
                dict set in_cone $name [dict get $rank $name]
                if {[setup_slack $cell] < $::setup_margin_vt} {
                    dict set on_paths $name [dict get $rank $name]
                }
            }
        }
        set found [dict merge $found [expr {[dict size $on_paths] ? $on_paths : $in_cone}]]
    }
    if {[llength $broken_hold]} {
        foreach cell [get_fanin -to [lmap item $broken_hold {lindex $item 1}] -only_cells -flat] {
            set loads [list $cell]
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set net [get_nets -quiet -of_objects $output]
                if {$net ni {"" NULL}} {
                    lappend loads {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == input"]]
                }
            }
            foreach load $loads {
                set name [get_full_name $load]
                if {[dict exists $rank $name]} {
                    dict set found $name [dict get $rank $name]
                }
            }
        }
    }
    return [lmap {name position} [lsort -integer -index 1 -stride 2 $found] {set name}]
}

# ----------------------------------------------------------------------
# Mix, leakage and wires
# ----------------------------------------------------------------------

# Counts of cells by flavour and their Liberty leakage at TT
proc vt_mix {label} {
    set counts {SL 0 L 0 R 0}
    set total 0
    set leak 0.0
    foreach inst [$::block getInsts] {
        set name [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            continue
        }
        dict incr counts [flavour_of $name]
        incr total
        if {[dict exists $::leakage $name]} {
            set leak [expr {$leak + [dict get $::leakage $name]}]
        }
    }
    set shares {}
    foreach tag {SL L R} {
        set count [dict get $counts $tag]
        lappend shares [format "%sVT %d (%.1f%%)" $tag $count [expr {100.0 * $count / $total}]]
    }
    utl::info FLW 90 [format "%s: %d cells, %s, Liberty leakage at TT %.1f uW" \
        $label $total [join $shares ", "] [expr {$leak * 1e-6}]]
}

# Every routed net with the size of its wire encoding, and the router's
# markers in the database
proc wire_state {} {
    set nets {}
    set length 0
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            lappend nets [$net getName] [$wire count] [$wire length]
            incr length [$wire length]
        }
    }
    set markers 0
    foreach category [$::block getMarkerCategories] {
        incr markers [$category getMarkerCount]
    }
    return [list [expr {[llength $nets] / 3}] $length $markers $nets]
}

# ----------------------------------------------------------------------
# Starting point
# ----------------------------------------------------------------------

# Shift paths are timed with the functional ones: with scan_en free both
# the scan and the functional inputs of every flop are checked for hold,
# and the clock gates pass their clocks as they do while shifting
unset_case_analysis [get_ports scan_en]
retime

set wires_before [wire_state]
vt_mix "before recovery"
timing_summary "before recovery"
set electrical_before [electrical_counts]
set setup_before [endpoints_below max $setup_margin_vt]
set hold_before  [endpoints_below min $hold_margin_vt]
utl::info FLW 117 "[dict size $setup_before] endpoints below the setup margin and\
    [dict size $hold_before] below the hold margin before recovery"

set clock_cells [clock_network]
set geometry_checked {}
set rejected {}
set swaps {}

# ----------------------------------------------------------------------
# Recovery passes
# ----------------------------------------------------------------------

# Each pass raises the cells that can afford it by one step, a chunk at a
# time. After each chunk the design is timed in full, and the latest-
# ranked half of the chunk's swaps behind every endpoint below its floor
# goes back, until no endpoint is below it.
set start [clock seconds]
for {set pass 1} {$pass <= $passes} {incr pass} {
    set ranked [lmap entry [ranked_candidates $clock_cells] {
        expr {[dict exists $rejected [lindex $entry 0]] ? [continue] : $entry}
    }]
    utl::info FLW 93 "pass $pass: [llength $ranked] candidates"
    if {![llength $ranked]} {
        break
    }

    set kept_in_pass 0
    for {set first 0} {$first < [llength $ranked]} {incr first $chunk_size} {
        # Earlier chunks may have used the slack since the ranking
        set chunk {}
        foreach entry [lrange $ranked $first [expr {$first + $chunk_size - 1}]] {
            lassign $entry name cell master raised used
            if {[setup_slack $cell] >= $setup_margin_vt + $used} {
                lappend chunk $entry
            }
        }
        set rank {}
        set entries {}
        foreach entry $chunk {
            lassign $entry name cell master raised
            swap_master $cell $raised
            dict set rank $name [dict size $rank]
            dict set entries $name $entry
        }
        set swapped [dict size $rank]

        # Rounds after the first only undo swaps and are timed
        # incrementally
        retime
        for {set round 1} {$round <= $chunk_rounds} {incr round} {
            set found [faults]
            if {[clean $found]} {
                break
            }
            lassign $found broken_setup broken_hold electrical worse
            set behind {}
            if {!$worse} {
                set behind [cells_behind $broken_setup $broken_hold $rank]
            }

            # The last round undoes every swap behind the endpoints, and a
            # slew or capacitance violation or an endpoint with no swap
            # behind it undoes the whole chunk
            if {![llength $behind]} {
                set undone [dict keys $rank]
            } elseif {$round == $chunk_rounds} {
                set undone $behind
            } else {
                set undone [lrange $behind [expr {[llength $behind] / 2}] end]
            }
            utl::info FLW 120 "pass $pass, chunk from rank $first, round $round: [llength $broken_setup] setup and\
                [llength $broken_hold] hold endpoints below their floor, electrical [join $electrical { and }],\
                [llength $behind] swaps behind them, [llength $undone] undone, [expr {[clock seconds] - $start}] s"
            foreach name $undone {
                undo_swap $name
            }
        }

        # What the rounds kept is timed again in full, and the chunk goes
        # back whole if anything is still below its floor
        if {$round > 1} {
            retime
            if {![clean [faults]]} {
                utl::info FLW 118 "pass $pass, chunk from rank $first: below the floor after $round rounds, chunk undone"
                foreach name [dict keys $rank] {
                    undo_swap $name
                }
                retime
            }
        }
        if {![clean [faults]]} {
            utl::error FLW 119 "pass $pass, chunk from rank $first: endpoints below their floor or more electrical\
                violations with the chunk undone"
        }

        dict for {name position} $rank {
            lassign [dict get $entries $name] name cell master raised
            if {[dict exists $swaps $name]} {
                dict set swaps $name [list [lindex [dict get $swaps $name] 0] $raised]
            } else {
                dict set swaps $name [list $master $raised]
            }
        }
        incr kept_in_pass [dict size $rank]
        utl::info FLW 100 "pass $pass, chunk from rank $first: $swapped swapped, [dict size $rank] kept\
            after $round rounds, [expr {[clock seconds] - $start}] s"
    }
    utl::info FLW 94 "pass $pass: $kept_in_pass cells raised one step"
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

retime
set broken [concat [broken_endpoints $setup_before max $setup_margin_vt] [broken_endpoints $hold_before min $hold_margin_vt]]
if {[llength $broken]} {
    utl::error FLW 96 "[llength $broken] endpoints below their floor after the last pass"
}
set electrical_after [electrical_counts]
utl::info FLW 101 "slew and capacitance violations: [join $electrical_before { and }] before,\
    [join $electrical_after { and }] after, slew limit [format %.0f [sta::max_slew_check_limit]] ps"
if {[lindex $electrical_after 0] > [lindex $electrical_before 0] || [lindex $electrical_after 1] > [lindex $electrical_before 1]} {
    utl::error FLW 102 "swaps added slew or capacitance violations"
}

# The placement is unchanged, and the placer's checks see the new
# flavours beside the fillers that were chosen for the old ones
check_placement -verbose

vt_mix "after recovery"
timing_summary "after recovery, scan_en free"
set_case_analysis 0 [get_ports scan_en]
timing_summary "after recovery, functional mode"

set wires_after [wire_state]
utl::info FLW 97 [format "wires before: %d routed nets, length %d, %d router markers;\
    after: %d routed nets, length %d, %d router markers" \
    {*}[lrange $wires_before 0 2] {*}[lrange $wires_after 0 2]]
if {$wires_before ne $wires_after} {
    utl::error FLW 98 "a swap changed the routed wires"
}
utl::info FLW 99 "[dict size $swaps] cells raised, no net routed again, master geometry equal for every swapped pair,\
    [expr {[clock seconds] - $start}] s of passes"

# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------

set swap_file [open $build_dir/6_vt.swaps.txt w]
dict for {name masters} $swaps {
    puts $swap_file "$name [join $masters { }]"
}
close $swap_file

report_stage $build_dir/6_vt
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
