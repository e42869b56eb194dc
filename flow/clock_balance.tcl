# ----------------------------------------------------------------------
# clock_balance.tcl
# Clock tap and SRAM branch trims on routed wires
# ----------------------------------------------------------------------

# BALANCE_STEP picks the step: measure (BALANCE_IN extracted to
# BALANCE_SPEF, figures to BALANCE_FIGURES, and with BALANCE_BEFORE and
# BALANCE_TRIMS the report BALANCE_REPORT), trim (BALANCE_IN with
# BALANCE_SPEF to BALANCE_OUT, the trims to BALANCE_TRIMS, the nets to
# route to BALANCE_NETS, then their route) or route (the nets of
# BALANCE_NETS on BALANCE_IN routed again to BALANCE_OUT). As in the
# timing ECO, extraction runs in a session of its own and no database
# is written after one.

source flow/gauze_pdc/setup.tcl
source flow/lib/views.tcl
source flow/lib/corners.tcl
source flow/lib/checks.tcl
source flow/lib/clocks.tcl
source flow/lib/fill.tcl
source flow/lib/balance_checks.tcl

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : $threads}]
suppress_message STA 1212

set step $::env(BALANCE_STEP)
set corners {SS FF}
read_corner_liberty $corners
read_db $::env(BALANCE_IN)
set ::clock_tree_built 1
set_kit_rc
set block [ord::get_db_block]

# Aims inside the specification's clock budgets (registers within 25 ps
# of their mean, SRAM clock pins 0 to 30 ps ahead of it, at SS and FF).
# A routed result came within 6 ps of the prediction for 38 of 40 trims
# in run balance 1, so the aims keep 5 to 7 ps from each budget. Only a
# driver whose own figure lies outside its aim is tried, and a size is
# kept only if it gains least_gain ps at the worse corner, so that few
# nets are routed again.
set register_aim    18.0
set sram_early_low  5.0
set sram_early_high 25.0
set sram_centre     15.0
set tap_slew        80.0
set sram_pin_slew   60.0
set least_gain      3.0
# Register clock pins keep 60 ps at TT, about 69 ps at SS
set register_slew   69.0

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

proc clock_output {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

# ::tap_pins (tap -> register clock pins behind its leaf drivers) and
# ::branch_pins (last buffer of an SRAM branch -> macro clock pin)
proc find_tree {} {
    set ::registers [register_clock_pins clk_pix]
    set is_register {}
    foreach pin $::registers {
        dict set is_register $pin 1
    }
    set ::tap_pins {}
    set ::leaf_pins {}
    set ::branch_pins {}
    set placed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp {^clk_pix_tap_[0-9]+$} $name]} {
            set pins {}
            foreach leaf_input [net_loads [[clock_output $inst] getNet]] {
                set leaf [$leaf_input getInst]
                if {[dict exists $is_register [pin_name $leaf_input]]} {
                    lappend pins [pin_name $leaf_input]
                    continue
                }
                set output [clock_output $leaf]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                    continue
                }
                foreach iterm [net_loads [$output getNet]] {
                    if {[dict exists $is_register [pin_name $iterm]]} {
                        lappend pins [pin_name $iterm]
                        dict lappend ::leaf_pins $leaf [pin_name $iterm]
                    }
                }
            }
            dict set ::tap_pins $inst $pins
            incr placed [llength $pins]
        } elseif {[regexp {^sram_clock_[0-9]+_pin$} $name]} {
            foreach iterm [net_loads [[$inst findITerm Y] getNet]] {
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    dict set ::branch_pins $inst [pin_name $iterm]
                }
            }
        }
    }

    # Each level 3 buffer of the H-tree with the register clock pins
    # behind its taps; a tap with a delay cell at its input hangs on the
    # level 3 net through it
    set ::level_3_pins {}
    dict for {tap pins} $::tap_pins {
        set driver NULL
        set net [[$tap findITerm A] getNet]
        while {$net ne "NULL"} {
            set source NULL
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} {
                    set source [$iterm getInst]
                }
            }
            if {$source eq "NULL"} {
                break
            }
            if {[regexp {^clk_pix_h3_[0-9]+$} [$source getName]]} {
                set driver $source
                break
            }
            if {![regexp {^clk_pix_tap_[0-9]+_delay[0-9]*$} [$source getName]]} {
                break
            }
            set net [[$source findITerm A] getNet]
        }
        if {$driver eq "NULL"} {
            utl::error FLW 148 "tap [$tap getName] hangs on no level 3 buffer"
        }
        dict set ::level_3_pins $driver [concat [expr {[dict exists $::level_3_pins $driver] ? [dict get $::level_3_pins $driver] : {}}] $pins]
    }

    # Each level 2 buffer with the register clock pins behind its level 3
    # buffers
    set ::level_2_pins {}
    dict for {buffer pins} $::level_3_pins {
        set source NULL
        foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set source [$iterm getInst]
            }
        }
        if {$source eq "NULL" || ![regexp {^clk_pix_h2_[0-9]+$} [$source getName]]} {
            utl::error FLW 174 "level 3 buffer [$buffer getName] hangs on no level 2 buffer"
        }
        dict set ::level_2_pins $source [concat [expr {[dict exists $::level_2_pins $source] ? [dict get $::level_2_pins $source] : {}}] $pins]
    }
    utl::info FLW 120 [format "clk_pix: %d level 2 buffers, %d level 3 buffers, %d taps over %d of %d registers, %d SRAM branches" \
        [dict size $::level_2_pins] [dict size $::level_3_pins] [dict size $::tap_pins] $placed [llength $::registers] [dict size $::branch_pins]]
    set branches 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^sram_clock_[0-9]+_pin$} [$inst getName]]} {
            incr branches
        }
    }
    if {$placed != [llength $::registers] || [dict size $::branch_pins] == 0 || [dict size $::branch_pins] != $branches} {
        utl::error FLW 121 "the tree does not have the taps and SRAM branches of the clock stage"
    }
}

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

# Late arrival of the rising edge at each corner in ps, with the SDC's
# derates, as the project's clock report reads it
proc late_arrival {pin_name} {
    set pin [sta::get_port_pin_error pin $pin_name]

    # Brings the arrivals up to the level of the pin after a swap, which
    # takes far less than a full timing update
    get_property $pin arrival_max_rise
    set vertex [lindex [$pin vertices] 0]
    set found {}
    dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
        lassign $key clock corner edge
        if {$edge ne "rise"} {
            continue
        }
        set time [sta::time_sta_ui $seconds]
        if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
            dict set found $corner $time
        }
    }
    if {[dict size $found] != [llength $::corners]} {
        utl::error FLW 122 "no clock arrival at $pin_name at every corner"
    }
    return $found
}

proc slew_at {pin_name} {
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    return [sta::time_sta_ui [$vertex slew rise max]]
}

# Sum, count, earliest and latest of the arrivals of PINS, corner -> list
proc window {pins} {
    set result {}
    foreach pin $pins {
        dict for {corner time} [late_arrival $pin] {
            if {![dict exists $result $corner]} {
                dict set result $corner [list 0.0 0 1e9 -1e9]
            }
            lassign [dict get $result $corner] sum count low high
            dict set result $corner [list [expr {$sum + $time}] [expr {$count + 1}] \
                [expr {min($low, $time)}] [expr {max($high, $time)}]]
        }
    }
    return $result
}

# Figures of the whole tree as a dict: mean, spread, skew, lead_most,
# lead_least (corner -> ps), taps and leaves (tap or leaf driver ->
# corner -> {mean low high}) and branches (last buffer -> corner -> lead)
proc measure_tree {} {
    sta::worst_slack_cmd max
    set figures {}
    set sums {}
    set total 0
    set low {}
    set high {}
    dict for {tap pins} $::tap_pins {
        set windows [window $pins]
        dict for {corner values} $windows {
            lassign $values sum count earliest latest
            dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $sum}]
            dict set low $corner [expr {[dict exists $low $corner] ? min([dict get $low $corner], $earliest) : $earliest}]
            dict set high $corner [expr {[dict exists $high $corner] ? max([dict get $high $corner], $latest) : $latest}]
            dict set figures taps $tap $corner [list [expr {$sum / $count}] $earliest $latest]
        }
        incr total [llength $pins]
    }
    dict for {leaf pins} $::leaf_pins {
        dict for {corner values} [window $pins] {
            lassign $values sum count earliest latest
            dict set figures leaves $leaf $corner [list [expr {$sum / $count}] $earliest $latest]
        }
    }
    foreach {key pins_of} [list level2 $::level_2_pins level3 $::level_3_pins] {
        dict for {buffer pins} $pins_of {
            dict for {corner values} [window $pins] {
                lassign $values sum count earliest latest
                dict set figures $key $buffer $corner [list [expr {$sum / $count}] $earliest $latest]
            }
        }
    }
    foreach corner $::corners {
        set mean [expr {[dict get $sums $corner] / $total}]
        dict set figures mean $corner $mean
        dict set figures spread $corner [expr {max($mean - [dict get $low $corner], [dict get $high $corner] - $mean)}]
        set first [dict get $low $corner]
        set last [dict get $high $corner]
        set most -1e9
        set least 1e9
        dict for {last_buffer pin} $::branch_pins {
            set arrival [dict get [late_arrival $pin] $corner]
            set lead [expr {$mean - $arrival}]
            dict set figures branches $last_buffer $corner $lead
            set most [expr {max($most, $lead)}]
            set least [expr {min($least, $lead)}]
            set first [expr {min($first, $arrival)}]
            set last [expr {max($last, $arrival)}]
        }
        dict set figures skew $corner [expr {$last - $first}]
        dict set figures lead_most $corner $most
        dict set figures lead_least $corner $least
    }
    return $figures
}

proc corner_values {values} {
    return [join [lmap corner $::corners {format "%s %.1f" $corner [dict get $values $corner]}] ", "]
}

proc log_tree {id label figures} {
    utl::info FLW $id [format "%s: register mean %s, spread %s, skew %s, SRAM lead %s to %s ps" $label \
        [corner_values [dict get $figures mean]] [corner_values [dict get $figures spread]] \
        [corner_values [dict get $figures skew]] [corner_values [dict get $figures lead_least]] \
        [corner_values [dict get $figures lead_most]]]
}

# Worst distance of a window {mean low high} from MEAN, positive where
# the late end is the further
proc signed_distance {values mean} {
    lassign $values tap_mean low high
    if {$high - $mean >= $mean - $low} {
        return [expr {$high - $mean}]
    }
    return [expr {$low - $mean}]
}

proc read_sdc_after_parasitics {} {
    read_checked_sdc constraints/$::design.func.sdc
}

# ----------------------------------------------------------------------
# Extraction and figures
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Route of the trimmed nets
# ----------------------------------------------------------------------

# The nets that the trims unrouted are routed by the detailed router,
# which leaves every routed net alone in its first iterations. A route
# that stops with DRT-1231, or that leaves markers, ends the session: the
# database is written as it stands, with the wires of every net on the
# named pins' cells destroyed after DRT-1231, and a session of its own
# routes again (clock_balance.sh, at most three sessions). A second
# route in the session that saw DRT-1231 kept 239 and 185 markers
# through all of its iterations (rebuild 17, run eco drt 2), where a
# fresh session removed every one. BALANCE_OUT.status then reads clean,
# retry or markers N.
proc write_net_list {file names} {
    set channel [open $file w]
    puts $channel [join [lsort $names] \n]
    close $channel
}

proc read_net_list {file} {
    set channel [open $file]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return [lsearch -all -inline -not -exact $names ""]
}

proc write_status {status} {
    set channel [open $::env(BALANCE_OUT).status w]
    puts $channel $status
    close $channel
}

proc route_attempt {names} {
    set block [ord::get_db_block]
    set drc_report $::env(BALANCE_OUT).drc.rpt
    file delete $drc_report $::env(BALANCE_OUT).status
    if {![llength $names]} {
        close [open $drc_report w]
        filler_placement $::fill_cells
        global_connect
        check_placement -verbose
        write_db $::env(BALANCE_OUT)
        write_status clean
        return
    }
    kit_router_rules
    set start [clock seconds]
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set output [utl::teeStringEnd]
    set seconds [expr {[clock seconds] - $start}]
    if {$failed} {
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {$message ne "DRT-1231" || [llength $pins] == 0} {
            error $message
        }
        foreach {match pin} $pins {
            set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
            if {$inst eq "NULL"} {
                utl::error FLW 103 "DRT-1231 names pin $pin, whose cell is not in the block"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    if {[$net getWire] ne "NULL"} {
                        odb::dbWire_destroy [$net getWire]
                    }
                    lappend names [$net getName]
                }
            }
        }
        utl::warn FLW 151 [format "route of %d nets stopped with DRT-1231 after %d s on %s; their cells' nets are unrouted and a session of its own routes again" \
            [llength $names] $seconds [join [lmap {match pin} $pins {set pin}] ", "]]
        write_net_list $::env(BALANCE_NETS) [lsort -unique $names]
        write_db $::env(BALANCE_OUT)
        write_status retry
        return
    }
    set markers [route_markers $drc_report]
    utl::info FLW 133 [format "route of %d nets took %d s and left %d markers" [llength $names] $seconds $markers]
    set nets {}
    foreach name $names {
        dict set nets $name [$block findNet $name]
    }
    check_net_wires $nets
    if {$markers > 0} {
        utl::warn FLW 144 "$markers DRC markers left after the route, routed once more in a session of its own"
        write_db $::env(BALANCE_OUT)
        write_status "markers $markers"
        return
    }
    filler_placement $::fill_cells
    global_connect
    check_placement -verbose
    check_macros
    check_supplies
    write_db $::env(BALANCE_OUT)
    write_status clean
}

if {$step eq "route"} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    global_route -start_incremental
    global_route -end_incremental
    route_attempt [read_net_list $::env(BALANCE_NETS)]
    exit
}

if {$step eq "measure"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $::env(BALANCE_SPEF)
    read_corner_spef $corners $::env(BALANCE_SPEF)
    read_sdc_after_parasitics
    find_tree

    set figures [measure_tree]
    dict set figures masters {}
    foreach inst [concat [dict keys $level_2_pins] [dict keys $level_3_pins] [dict keys $tap_pins] [dict keys $branch_pins]] {
        dict set figures masters [$inst getName] [[$inst getMaster] getName]
    }
    dict set figures setup [sta::worst_slack -scene SS -max]
    dict set figures hold [sta::worst_slack -scene FF -min]
    set taps_by_name {}
    dict for {tap values} [dict get $figures taps] {
        dict set taps_by_name [$tap getName] $values
    }
    dict set figures taps $taps_by_name
    set leaves_by_name {}
    dict for {leaf values} [dict get $figures leaves] {
        dict set leaves_by_name [$leaf getName] $values
    }
    dict set figures leaves $leaves_by_name
    foreach key {level2 level3} {
        set by_name {}
        dict for {buffer values} [dict get $figures $key] {
            dict set by_name [$buffer getName] $values
        }
        dict set figures $key $by_name
    }
    set branches_by_name {}
    dict for {last values} [dict get $figures branches] {
        dict set branches_by_name [$last getName] $values
    }
    dict set figures branches $branches_by_name
    set channel [open $::env(BALANCE_FIGURES) w]
    puts $channel $figures
    close $channel
    log_tree 123 "extracted" $figures

    if {![info exists ::env(BALANCE_BEFORE)]} {
        exit
    }

    # Report of the trims against the figures before them
    set channel [open $::env(BALANCE_BEFORE)]
    set before [read $channel]
    close $channel
    set channel [open $::env(BALANCE_TRIMS)]
    set trims [split [string trim [read $channel]] \n]
    close $channel
    set report [open $::env(BALANCE_REPORT) w]
    puts $report "Clock balance of $::env(BALANCE_IN) on routed and extracted wires"
    puts $report "Late arrivals of the rising edge with the SDC's derates (ps). Tap and"
    puts $report "leaf figures are the worst distance of the registers behind the tap or"
    puts $report "leaf driver from the register mean, signed by its side (late positive);"
    puts $report "a level 2 or level 3 trim shows the registers behind that buffer;"
    puts $report "a delay trim is a delay cell put at the input of a tap and shows"
    puts $report "that tap's figure. Branch figures are the lead of the macro clock"
    puts $report "pin on the register mean; a head trim sizes the first buffer of a"
    puts $report "branch and shows that branch's lead."
    puts $report ""
    puts $report [format "%-36s %-12s %-22s %-22s %9s %9s %9s %9s %9s %9s" trim kind "size before" "size after" \
        "SS before" "SS pred" "SS after" "FF before" "FF pred" "FF after"]
    foreach trim $trims {
        lassign $trim name kind master_before master_after predicted subject
        set key [dict get {level2 level2 level3 level3 tap taps delay taps leaf leaves branch branches head branches} $kind]
        set values {}
        foreach corner $corners {
            foreach figure [list $before $figures] {
                set value [dict get $figure $key $subject $corner]
                if {$key ne "branches"} {
                    set value [signed_distance $value [dict get $figure mean $corner]]
                }
                lappend values $value
            }
        }
        lassign $values ss_before ss_after ff_before ff_after
        set line [format "%-36s %-12s %-22s %-22s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $name $kind $master_before $master_after \
            $ss_before [dict get $predicted SS] $ss_after $ff_before [dict get $predicted FF] $ff_after]
        puts $report $line
        utl::info FLW 124 "trim $line"
    }
    puts $report ""
    puts $report [format "%-6s %-36s %9s %9s %9s" corner figure before after limit]
    foreach corner $corners {
        foreach {figure key limit} {
            "clk_pix register mean"              mean       "<= 350"
            "registers from their mean, most"    spread     "<= 25"
            "skew, registers and macros"         skew       "<= 80"
            "SRAM lead on register mean, most"   lead_most  "<= 30"
            "SRAM lead on register mean, least"  lead_least ">= 0"
        } {
            puts $report [format "%-6s %-36s %9.1f %9.1f %9s" $corner $figure \
                [dict get $before $key $corner] [dict get $figures $key $corner] $limit]
        }
    }
    puts $report [format "%-6s %-36s %9.1f %9.1f" SS "setup worst slack" [dict get $before setup] [dict get $figures setup]]
    puts $report [format "%-6s %-36s %9.1f %9.1f" FF "hold worst slack" [dict get $before hold] [dict get $figures hold]]
    close $report
    exit
}

# ----------------------------------------------------------------------
# Trims on the extracted parasitics
# ----------------------------------------------------------------------

# A swap keeps every net and its extracted parasitics, and the timer
# takes the new driver and the new input pin capacitance on them. The
# wires of the trimmed drivers are routed again afterwards, which the
# measurement after the route shows.
read_corner_spef $corners $::env(BALANCE_SPEF)
read_sdc_after_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} {M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.15 M7 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}
find_tree
set figures [measure_tree]
log_tree 125 "before trims" $figures

set tap_sizes {
    HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R     HB2xp67_ASAP7_75t_R
    BUFx2_ASAP7_75t_SL  BUFx3_ASAP7_75t_SL      BUFx4_ASAP7_75t_SL      BUFx6f_ASAP7_75t_SL
    BUFx8_ASAP7_75t_SL  BUFx10_ASAP7_75t_SL     BUFx12f_ASAP7_75t_SL    BUFx16f_ASAP7_75t_SL
    BUFx24_ASAP7_75t_SL
}
# The slowest branches need less than the smallest SLVT buffer, so the
# RVT buffers and delay cells are offered too, held by the pin slew
set sram_sizes {
    HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R     BUFx2_ASAP7_75t_R       BUFx3_ASAP7_75t_R
    BUFx4f_ASAP7_75t_R
    BUFx2_ASAP7_75t_SL  BUFx3_ASAP7_75t_SL      BUFx4_ASAP7_75t_SL      BUFx4f_ASAP7_75t_SL
    BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL      BUFx10_ASAP7_75t_SL     BUFx12f_ASAP7_75t_SL
    BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
}

proc swap {inst master_name} {
    $inst swapMaster [[ord::get_db] findMaster $master_name]
}

# Worst distance at any corner of the registers behind TAP (or any
# driver that PINS_OF gives pins for) from the register mean, once the
# driver's mean moves the common mean by its share. Returns {cost slew
# signed-distances}, the slew at the driver's output.
proc window_cost {pins mean old_means} {
    set share [expr {[llength $pins] / double([llength $::registers])}]
    set cost 0.0
    set distances {}
    dict for {corner values} [window $pins] {
        lassign $values sum count low high
        set driver_mean [expr {$sum / $count}]
        set common [expr {[dict get $mean $corner] + $share * ($driver_mean - [dict get $old_means $corner])}]
        set cost [expr {max($cost, $common - $low, $high - $common)}]
        dict set distances $corner [signed_distance [list $driver_mean $low $high] $common]
    }
    return [list $cost $distances]
}

proc old_means {key inst} {
    return [dict map {corner values} [dict get $::figures $key $inst] {lindex $values 0}]
}

proc tap_cost {tap mean} {
    lassign [window_cost [dict get $::tap_pins $tap] $mean [old_means taps $tap]] cost distances
    return [list $cost [slew_at [pin_name [$tap findITerm Y]]] $distances]
}

# A leaf driver is held by the slowest slew at its register clock pins
proc leaf_cost {leaf mean} {
    set pins [dict get $::leaf_pins $leaf]
    lassign [window_cost $pins $mean [old_means leaves $leaf]] cost distances
    set slew 0.0
    foreach pin $pins {
        set slew [expr {max($slew, [slew_at $pin])}]
    }
    return [list $cost $slew $distances]
}

# Worst distance of the lead from the middle of the window at any corner
proc branch_cost {last mean} {
    set arrival [late_arrival [dict get $::branch_pins $last]]
    set cost 0.0
    set leads {}
    dict for {corner time} $arrival {
        set lead [expr {[dict get $mean $corner] - $time}]
        set cost [expr {max($cost, abs($lead - $::sram_centre))}]
        dict set leads $corner $lead
    }
    return [list $cost [slew_at [dict get $::branch_pins $last]] $leads]
}

# Tries every size of SIZES on INST with the swap in place, and keeps the
# one of least cost within the slew limit, if it gains at least
# least_gain ps at the worse corner. With BASE_COST, the present size is
# not a choice (a cell just put in) and the cost to beat is BASE_COST.
# Returns the trim or nothing.
proc trim {inst kind sizes cost_proc slew_limit mean {base_cost ""}} {
    set present [[$inst getMaster] getName]
    lassign [$cost_proc $inst $mean] present_cost present_slew present_values
    set limit [expr {max($slew_limit, $present_slew)}]
    if {$base_cost ne ""} {
        set limit $slew_limit
        set present_cost $base_cost
    }
    set best $present
    set best_cost $present_cost
    set best_values $present_values
    set found 0
    foreach master_name $sizes {
        if {$master_name eq $present && $base_cost eq ""} {
            continue
        }
        swap $inst $master_name
        lassign [$cost_proc $inst $mean] cost slew values
        if {$slew <= $limit && $cost < $best_cost - ($found ? 0.0 : $::least_gain)} {
            set best $master_name
            set best_cost $cost
            set best_values $values
            set found 1
        }
    }
    swap $inst $best
    if {!$found} {
        return {}
    }
    utl::info FLW 126 [format "%s %s: %s to %s, worst distance %.1f to %.1f ps, predicted %s" $kind [$inst getName] \
        $present $best $present_cost $best_cost [corner_values $best_values]]
    return [list [$inst getName] $kind $present $best $best_values]
}

# Present cost of each driver under KEY (taps or leaves) from CENTRE
# (corner -> ps), furthest first, of those outside the aim
proc outside_aim {key centre} {
    set order {}
    dict for {inst by_corner} [dict get $::figures $key] {
        set cost 0.0
        dict for {corner values} $by_corner {
            lassign $values driver_mean low high
            set mean [dict get $centre $corner]
            set cost [expr {max($cost, $mean - $low, $high - $mean)}]
        }
        if {$cost > $::register_aim} {
            lappend order [list $inst $cost]
        }
    }
    return [lsort -real -decreasing -index 1 $order]
}

# Moves MEAN by the share of the registers behind PINS, from their mean
# in the figures (OLD) to their present mean
proc shift_mean {mean pins old} {
    set share [expr {[llength $pins] / double([llength $::registers])}]
    dict for {corner values} [window $pins] {
        lassign $values sum count
        dict set mean $corner [expr {[dict get $mean $corner] + $share * ($sum / $count - [dict get $old $corner])}]
    }
    return $mean
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# Taps furthest off the mean first. Slowing the early taps moves the
# mean toward the late ones, so a second pass starts from the measured
# mean of the first.
set present_masters {}
dict for {tap pins} $tap_pins {
    dict set present_masters $tap [[$tap getMaster] getName]
}
dict for {leaf pins} $leaf_pins {
    dict set present_masters $leaf [[$leaf getMaster] getName]
}
foreach buffer [concat [dict keys $level_2_pins] [dict keys $level_3_pins]] {
    dict set present_masters $buffer [[$buffer getMaster] getName]
}
set tap_trims {}

# Level 3 buffers first. The clock stage sized them on estimated wires,
# and a level 3 net that carries many taps on long routed wires leaves
# all of them late together (clk_pix_h3_2 of rebuild 26, 18 taps), which
# a tap can not make up, since a tap at full size can only slow. A
# buffer is judged as a tap is, by the registers behind all of its taps
# against the register mean that its share moves, and the size is kept
# only if the whole tree then keeps its spread and its SRAM leads.
set level_3_sizes {
    BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
    BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
}
set sram_lead_budget 30.0

proc level_3_cost {buffer mean} {
    lassign [window_cost [dict get $::level_3_pins $buffer] $mean [old_means level3 $buffer]] cost distances
    set slew 0.0
    foreach iterm [net_loads [[$buffer findITerm Y] getNet]] {
        set slew [expr {max($slew, [slew_at [pin_name $iterm]])}]
    }
    return [list $cost $slew $distances]
}

# Register spread and SRAM lead beyond its budget, worst of the corners
proc tree_marks {figures} {
    set spread 0.0
    set lead -1e9
    foreach corner $::corners {
        set spread [expr {max($spread, [dict get $figures spread $corner])}]
        set lead [expr {max($lead, [dict get $figures lead_most $corner] - $::sram_lead_budget,
                                   -[dict get $figures lead_least $corner])}]
    }
    return [list $spread $lead]
}

for {set pass 1} {$pass <= 2} {incr pass} {
    set mean [dict get $figures mean]
    set kept 0
    foreach entry [outside_aim level3 $mean] {
        set buffer [lindex $entry 0]
        set present [[$buffer getMaster] getName]
        lassign [tree_marks [measure_tree]] spread_before lead_before
        set result [trim $buffer level3 $level_3_sizes level_3_cost $tap_slew $mean]
        if {![llength $result]} {
            continue
        }

        # The trim gains least_gain on the buffer's own registers; it is
        # taken back if the whole tree's spread grows, through the other
        # level 3 buffers on its level 2 net, or an SRAM lead moves further
        # beyond its budget, by more than half a picosecond
        set trial [measure_tree]
        lassign [tree_marks $trial] spread_after lead_after
        if {$spread_after > $spread_before + 0.5 || ($lead_after > 0.0 && $lead_after > $lead_before + 0.5)} {
            utl::info FLW 149 [format "level 3 %s: %s taken back, tree spread %.1f to %.1f ps, SRAM lead beyond budget %.1f to %.1f ps" \
                [$buffer getName] [lindex $result 3] $spread_before $spread_after $lead_before $lead_after]
            swap $buffer $present
            continue
        }
        dict set tap_trims $buffer [concat $result [list [$buffer getName]]]
        set mean [dict get $trial mean]
        incr kept
    }
    set figures [measure_tree]
    log_tree 150 "after level 3 pass $pass ($kept kept), predicted" $figures
}

for {set pass 1} {$pass <= 2} {incr pass} {
    set mean [dict get $figures mean]
    foreach entry [outside_aim taps $mean] {
        set tap [lindex $entry 0]
        set result [trim $tap tap $tap_sizes tap_cost $tap_slew $mean]
        if {[llength $result]} {
            dict set tap_trims $tap [concat $result [list [$tap getName]]]
            set mean [shift_mean $mean [dict get $tap_pins $tap] [old_means taps $tap]]
        }
    }
    set figures [measure_tree]
    log_tree 137 "after tap pass $pass, predicted" $figures
}

# A tap whose registers still arrive early beyond the aim in its
# slowest usable size gets a delay cell at its input, placed on the tap
# and legalized beside it. The net in front of the delay cell loses its
# extracted parasitics, so the prediction reads it as no wire. Behind a
# tap that net is a short level 3 net, and the routed result came 2 to
# 7 ps later than predicted (run balance 3). The long net in front of an
# SRAM branch's last buffer made a delay cell there 23 ps later than
# predicted, so the branches take no delay cell.
set delay_sizes {
    HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
    BUFx2_ASAP7_75t_R   BUFx3_ASAP7_75t_R   BUFx4_ASAP7_75t_R
}
set delay_targets {}
set inserted {}
set reroute {}

proc delay_cost {delay mean} {
    lassign [dict get $::delay_targets $delay] driver cost_proc
    lassign [$cost_proc $driver $mean] cost slew values
    return [list $cost [slew_at [pin_name [$delay findITerm Y]]] $values]
}

# Puts a delay cell at the input of DRIVER and keeps the size that gains
# most on BASE_COST, or takes it out again. Returns the trim or nothing.
proc add_delay {driver kind cost_proc mean base_cost} {
    set block [ord::get_db_block]
    set name "[$driver getName]_delay"
    set box [$driver getBBox]
    set load_pin [pin_name [$driver findITerm A]]
    insert_buffer -buffer_cell [lindex $::delay_sizes 0] -load_pins [list [sta::get_port_pin_error pin $load_pin]] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name $name -net_name "${name}_net"

    # insert_buffer appends a number to the names given, and puts the
    # hierarchy of the load in front, if it has one
    set delay NULL
    foreach inst [$block getInsts] {
        if {[regexp "(^|/)${name}\[0-9\]*\$" [$inst getName]]} {
            set delay $inst
        }
    }
    if {$delay eq "NULL"} {
        utl::error FLW 138 "no delay cell $name after insert_buffer"
    }
    set name [$delay getName]
    dict set ::delay_targets $delay [list $driver $cost_proc]
    set result [trim $delay $kind $::delay_sizes delay_cost $::tap_slew $mean $base_cost]
    if {[llength $result]} {
        lappend ::inserted $delay
        return [concat [lreplace $result 2 2 none] [list [$driver getName]]]
    }
    remove_buffers [list $name]
    if {[$block findInst $name] ne "NULL"} {
        utl::error FLW 139 "delay cell $name could not be taken out again"
    }
    dict unset ::delay_targets $delay

    # The net joined again keeps no trustworthy wire, so it is routed again
    # with the trimmed nets, and its prediction has lost its parasitics
    set net [[$driver findITerm A] getNet]
    dict set ::reroute [$net getName] $net
    return {}
}

set mean [dict get $figures mean]
foreach entry [outside_aim taps $mean] {
    lassign $entry tap cost
    set early 1
    dict for {corner values} [dict get $figures taps $tap] {
        if {[signed_distance $values [dict get $mean $corner]] > 0.0} {
            set early 0
        }
    }
    if {$early} {
        set result [add_delay $tap delay tap_cost $mean $cost]
        if {[llength $result]} {
            dict set tap_trims [lindex $result 0] $result
        }
    }
}
if {[llength $inserted]} {
    set figures [measure_tree]
    log_tree 140 "after [llength $inserted] delay cells, predicted" $figures
}

# Leaf drivers whose own registers lie outside the aim, as behind a tap
# whose leaf drivers differ by more than the budget
set gate_sizes {
    ICGx1_ASAP7_75t_R   ICGx1_ASAP7_75t_SL      ICGx2_ASAP7_75t_SL      ICGx3_ASAP7_75t_SL
    ICGx4_ASAP7_75t_SL  ICGx4DC_ASAP7_75t_SL    ICGx5_ASAP7_75t_SL      ICGx5p33DC_ASAP7_75t_SL
    ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL
}
set buffer_sizes {
    BUFx2_ASAP7_75t_R   BUFx2_ASAP7_75t_SL      BUFx3_ASAP7_75t_SL      BUFx4_ASAP7_75t_SL
    BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL     BUFx8_ASAP7_75t_SL      BUFx10_ASAP7_75t_SL
    BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
}
set mean [dict get $figures mean]
set leaf_count 0
set outside [outside_aim leaves $mean]
foreach entry $outside {
    set leaf [lindex $entry 0]
    set sizes [expr {[string match ICG* [[$leaf getMaster] getName]] ? $gate_sizes : $buffer_sizes}]
    set result [trim $leaf leaf $sizes leaf_cost $register_slew $mean]
    if {[llength $result]} {
        dict set tap_trims $leaf [concat $result [list [$leaf getName]]]
        incr leaf_count
    }
}
utl::info FLW 143 "[llength $outside] leaf drivers outside the aim, $leaf_count trimmed"
if {$leaf_count} {
    set figures [measure_tree]
    log_tree 141 "after $leaf_count leaf driver trims, predicted" $figures
}

# Level 2 buffers last but for the SRAM branches. The two halves of the
# H-tree hang on the level 2 buffers. On the balanced tree of rebuild 41
# the registers behind clk_pix_h2_0 arrived 5.8 ps (SS) and 10.4 ps (FF)
# later on average than those behind clk_pix_h2_1, and held the late end
# at FF (25.7 ps from the mean). There a smaller level 2 buffer was the
# faster: clk_pix_h2_0 in BUFx16f in place of BUFx24 brought its half
# 3.0 ps (SS) and 3.4 ps (FF) earlier, left the other half where it was,
# and left the registers 24.6 ps (SS) and 23.9 ps (FF) from their mean.
# A level 2 swap moves the registers of a half together, so it comes
# after the trims of the taps and leaf drivers and leaves their order
# within the half. Each level 2 buffer is tried in each size, judged by
# the register spread of the whole tree at the worse corner, and kept if
# it gains level_2_least_gain ps. The level 2 nets run about 100 um to
# the level 3 buffers of the north corners, which read 110.8 ps of slew
# at SS behind BUFx24 on that tree, so the slew at the level 3 inputs is
# held to level_2_slew: BUFx16f gave 115.6 ps there and BUFx12f 123.5
# ps. In a balance stage with the level 2 trim first and a tree pass,
# run on rebuild 41's routed database, level 2 came within 0.4 ps of its
# prediction of its half mean, while the level 3 and tap trims that
# followed it did not.
set level_2_sizes {
    BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
}
set level_2_slew       120.0
set level_2_least_gain 1.0

proc load_slew {inst} {
    set slew 0.0
    foreach iterm [net_loads [[$inst findITerm Y] getNet]] {
        set slew [expr {max($slew, [slew_at [pin_name $iterm]])}]
    }
    return $slew
}

# Register spread of the whole tree, worst of the corners
proc level_2_cost {buffer mean} {
    set cost 0.0
    set spreads {}
    dict for {corner values} [window $::registers] {
        lassign $values sum count low high
        set tree_mean [expr {$sum / $count}]
        set spread [expr {max($tree_mean - $low, $high - $tree_mean)}]
        set cost [expr {max($cost, $spread)}]
        dict set spreads $corner $spread
    }
    return [list $cost [load_slew $buffer] $spreads]
}

# Corner -> mean arrival behind each level 2 buffer, for the log
proc log_halves {label} {
    set text {}
    foreach corner $::corners {
        set means {}
        dict for {buffer pins} $::level_2_pins {
            lassign [dict get [window $pins] $corner] sum count
            lappend means [format %.1f [expr {$sum / $count}]]
        }
        lappend text "$corner [join $means " / "]"
    }
    utl::info FLW 176 "$label: mean arrival behind [join [lmap buffer [dict keys $::level_2_pins] {$buffer getName}] " / "] [join $text ", "] ps"
}

if {[dict size $level_2_pins] > 1} {
    log_halves "level 2 buffers before their trim"
    set tap_least_gain $least_gain
    set least_gain $level_2_least_gain
    foreach buffer [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $level_2_pins]] {
        set result [trim $buffer level2 $level_2_sizes level_2_cost $level_2_slew [dict get $figures mean]]
        if {[llength $result]} {
            dict set tap_trims $buffer [concat $result [list [$buffer getName]]]
        }
    }
    set least_gain $tap_least_gain
    log_halves "level 2 buffers after their trim"
    set figures [measure_tree]
    log_tree 175 "after the level 2 buffers, predicted" $figures

    # A level 2 swap moves the register mean, and with it the other half
    # against the mean: on rebuild 41's balanced tree clk_pix_h2_0 in
    # BUFx16f left clk_pix_tap_36, behind clk_pix_h2_1, 24.6 ps late at
    # SS with its earliest register 13 ps late, where a tap pass can bring
    # it in. So the taps have one more pass, on the same rules, if a level
    # 2 buffer was trimmed.
    if {[llength [lsearch -all -index 1 [dict values $tap_trims] level2]]} {
        set mean [dict get $figures mean]
        foreach entry [outside_aim taps $mean] {
            set tap [lindex $entry 0]
            set result [trim $tap tap $tap_sizes tap_cost $tap_slew $mean]
            if {[llength $result]} {
                dict set tap_trims $tap [concat $result [list [$tap getName]]]
                set mean [shift_mean $mean [dict get $tap_pins $tap] [old_means taps $tap]]
            }
        }
        set figures [measure_tree]
        log_tree 178 "after the tap pass behind the level 2 buffers, predicted" $figures
    }
}

# A driver trimmed twice is reported once, from its size before the stage
set trims {}
dict for {inst result} $tap_trims {
    if {[dict exists $present_masters $inst]} {
        if {[[$inst getMaster] getName] eq [dict get $present_masters $inst]} {
            continue
        }
        set result [lreplace $result 2 2 [dict get $present_masters $inst]]
    }
    lappend trims $result
}

# The branches are trimmed on the register mean after the other trims
dict for {last by_corner} [dict get $figures branches] {
    set outside 0
    dict for {corner lead} $by_corner {
        if {$lead < $sram_early_low || $lead > $sram_early_high} {
            set outside 1
        }
    }
    if {!$outside} {
        continue
    }
    set result [trim $last branch $sram_sizes branch_cost $sram_pin_slew [dict get $figures mean]]
    if {[llength $result]} {
        lappend trims [concat $result [list [$last getName]]]
    }
}

# A branch that still leads by more than sram_early_high after its last
# buffer is trimmed has its head buffer sized, which drives the long
# net to the last buffer. A delay cell in front of the macro clock pin
# can not drive it: the pin's load gave 400 ps of slew behind the
# smallest delay cell and 97 ps behind BUFx4 in RVT (run A, branch 7,
# at SS), against 71 ps behind the last buffer. A head swap keeps the
# extracted parasitics of both nets, as a tap swap does. The head is
# held by the slew at the last buffer's input.
proc head_cost {head mean} {
    set last [dict get $::head_last $head]
    lassign [branch_cost $last $mean] cost slew leads
    return [list $cost [slew_at [pin_name [$last findITerm A]]] $leads]
}

set head_last {}
dict for {last pin} $branch_pins {
    set head_name [regsub {_pin$} [$last getName] _head]
    set head [$block findInst $head_name]
    if {$head eq "NULL" || [[[$head findITerm Y] getNet] getName] ne [[[$last findITerm A] getNet] getName]} {
        utl::error FLW 152 "SRAM branch [$last getName] has no head buffer $head_name on its input net"
    }
    dict set head_last $head $last
    dict set present_masters $head [[$head getMaster] getName]
}
set figures [measure_tree]
set mean [dict get $figures mean]
dict for {head last} $head_last {
    set outside 0
    dict for {corner lead} [dict get $figures branches $last] {
        if {$lead < $sram_early_low || $lead > $sram_early_high} {
            set outside 1
        }
    }
    if {!$outside} {
        continue
    }
    set result [trim $head head $sram_sizes head_cost $tap_slew $mean]
    if {[llength $result]} {
        lappend trims [concat $result [list [$last getName]]]
    }
}
set figures [measure_tree]
log_tree 128 "after all trims, predicted" $figures
utl::info FLW 129 "[llength $trims] trims"

# Each trim with the figure that the final sizes predict for it
set channel [open $::env(BALANCE_TRIMS) w]
foreach trim $trims {
    lassign $trim name kind present best values subject
    set inst [$block findInst $subject]
    set predicted {}
    foreach corner $corners {
        switch $kind {
            level2 - level3 {
                dict set predicted $corner [signed_distance [dict get $figures $kind $inst $corner] [dict get $figures mean $corner]]
            }
            tap - delay {
                dict set predicted $corner [signed_distance [dict get $figures taps $inst $corner] [dict get $figures mean $corner]]
            }
            leaf {
                dict set predicted $corner [signed_distance [dict get $figures leaves $inst $corner] [dict get $figures mean $corner]]
            }
            branch - head {
                dict set predicted $corner [dict get $figures branches $inst $corner]
            }
        }
    }
    puts $channel [list $name $kind $present $best $predicted $subject]
}
close $channel
if {[info exists ::env(BALANCE_DRY)]} {
    utl::info FLW 142 "trims chosen, BALANCE_DRY set: no legalization, route or database"
    exit
}

# ----------------------------------------------------------------------
# Legalization of the trimmed drivers
# ----------------------------------------------------------------------

# Only the resized drivers may move, and each keeps one site free on
# either side. A resized driver legalized against an unchanged cell can
# take that cell's only pin access point, and the router then stops with
# DRT-1231 on a net that the stage did not touch (rebuild 24's balance
# stage, gain_grid/_31632_/D).
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        if {$inst ni $inserted} {
            utl::error FLW 130 "cell $name appeared during the trims"
        }
        lappend changed $inst
        dict set before $name [list none [$inst getLocation]]
        continue
    }
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# By database instance, because a name with escaped brackets is not found
# by the timer's lookup (rebuild 37, STA-0127)
foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
}
detailed_placement -max_displacement {20 4}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set nets {}
foreach inst $changed {
    lassign [dict get $before [$inst getName]] master location
    set moved [expr {$location ne [$inst getLocation]}]
    utl::info FLW 131 [format "%s %s to %s%s" [$inst getName] $master [[$inst getMaster] getName] \
        [expr {$moved ? ", moved" : ""}]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
set nets [dict merge $nets $reroute]
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 132 "[llength $changed] cells resized, [dict size $nets] nets to route again"

global_route -end_incremental
write_net_list $::env(BALANCE_NETS) [dict keys $nets]
route_attempt [dict keys $nets]
