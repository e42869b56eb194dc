# ----------------------------------------------------------------------
# crossing_slack.tcl
# Worst slacks between clk_pix and clk_ctl registers
# ----------------------------------------------------------------------

source flow/gauze_pdc/setup.tcl
source flow/lib/views.tcl

proc refuse {text} {
    puts "FAIL  $text"
    exit 1
}

foreach name {DATABASE SPEF CORNER} {
    if {![info exists ::env($name)]} {
        refuse "$name is not set (DATABASE=x.odb SPEF=x.spef CORNER=SS|FF openroad -no_init -exit scripts/crossing_slack.tcl)"
    }
}
foreach name {DATABASE SPEF} {
    if {![file exists $::env($name)]} {
        refuse "missing $name $::env($name)"
    }
}
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
    refuse "corner $corner, SS or FF expected"
}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
suppress_message STA 1212

# One corner a session, and the SPEF before the SDC, as the sign-off reads
# them, so the port budgets keep the sign-off's reference register
read_kit_liberty $corner
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_checked_sdc constraints/$design.func.sdc
set_kit_rc

# Paths from a port carry the parent's own budget and move with neither
# pin, so only paths that start and end on a cell pin are kept
proc on_cell {pin} {
    return [expr {[string first / $pin] >= 0}]
}

set found 0
foreach {launch capture} {clk_pix clk_ctl clk_ctl clk_pix} {
    foreach {check delay} {setup max hold min} {
        set worst ""
        foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                              -path_delay $delay -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
            set start [get_full_name [get_property $path_end startpoint]]
            set end   [get_full_name [get_property $path_end endpoint]]
            if {[on_cell $start] && [on_cell $end]} {
                set worst [list [sta::time_sta_ui [$path_end slack]] $start $end]
                break
            }
        }
        if {$worst eq ""} {
            puts "FAIL  $corner $check $launch to $capture: no path between registers"
            continue
        }
        lassign $worst slack start end
        puts [format "CROSSING  %-2s  %-5s  %-7s -> %-7s  %8.1f ps  %s -> %s" $corner $check $launch $capture $slack $start $end]
        incr found
    }
}
if {$found != 4} {
    refuse "$found of 4 crossing slacks found at $corner"
}
puts "PASS  4 crossing slacks at $corner from $::env(DATABASE)"
