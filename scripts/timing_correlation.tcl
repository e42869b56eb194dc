# ----------------------------------------------------------------------
# timing_correlation.tcl
# Setup paths of one stage's database at SS, each with its clock and
# data parts, for the correlation of placed, global-routed and
# extracted timing (scripts/timing_correlation.py joins the views)
# ----------------------------------------------------------------------

# VIEW picks how the database is timed, as its stage times it:
#   place  DATABASE is placed, ideal clocks, SRAM clock pins 25 ps early,
#          wires estimated from placement
#   cts    DATABASE has its clock tree, wires estimated from placement
#   grt    DATABASE is global-routed; the global route is run again with
#          the route stage's layers and adjustments, wires estimated
#          from it
#   spef   DATABASE is routed, with the extracted parasitics of SPEF
# OUT is the CSV written; PATHS the number of worst endpoints of each path group (3000).

source flow/gauze_pdc/setup.tcl
source flow/lib/views.tcl
source flow/lib/clocks.tcl

proc refuse {text} {
    puts "FAIL  $text"
    exit 1
}

foreach name {DATABASE VIEW OUT} {
    if {![info exists ::env($name)]} {
        refuse "$name is not set (DATABASE=x.odb VIEW=place|cts|grt|spef \[SPEF=x.spef\] OUT=x.csv openroad -no_init -exit scripts/timing_correlation.tcl)"
    }
}
set view $::env(VIEW)
if {$view ni {place cts grt spef}} {
    refuse "view $view, place, cts, grt or spef expected"
}
if {![file exists $::env(DATABASE)]} {
    refuse "missing database $::env(DATABASE)"
}
if {$view eq "spef" && (![info exists ::env(SPEF)] || ![file exists $::env(SPEF)])} {
    refuse "the spef view needs SPEF, an existing file"
}
set count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 3000}]

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
suppress_message STA 1212

read_kit_liberty SS
read_db $::env(DATABASE)
if {$view ne "place"} {
    set ::clock_tree_built 1
}
# The SDC's port budgets count from the register that the sign-off
# helper at_mean_arrival finds nearest the mean clock arrival when the SDC
# is read. The sign-off reads the extracted parasitics first; so does the
# spef view, which otherwise put the reference elsewhere and read
# scan_out[6] 10.2 ps worse than the sign-off on rebuild 31's final
# database (runs/timing_correlation.rst).
if {$view eq "spef"} {
    read_spef $::env(SPEF)
}
read_checked_sdc constraints/$design.func.sdc
set_kit_rc
switch $view {
    place {
        set_clock_latency -25 \
            [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
        estimate_parasitics -placement
    }
    cts {
        set_clock_wire_rc
        estimate_parasitics -placement
    }
    grt {
        set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
        foreach {layer adjustment} {M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.15 M7 0.15} {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -congestion_iterations 50
        estimate_parasitics -global_routing
    }
    spef {
    }
}

# Each path: its endpoint, startpoint (register or port), slack, the
# launch and capture clock arrivals (at the clock pins of the launching
# register and of the capturing one, from the clock source), the data
# path split into cell arcs (ending on a driver pin) and wire arcs
# (ending on a load pin), its depth in cells, its slowest wire arc with
# the load pin that ends it, and the wire and pin capacitance of the
# nets that its cells drive (fF)
# Every path is read before any other timing query, which may update the
# search and leave the paths dangling
set paths {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set steps {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        lappend steps [list [get_property $point arrival] [get_property $pin direction] [get_full_name $pin]]
    }
    lappend paths [list [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]] \
        [sta::time_sta_ui [$path_end slack]] [sta::time_sta_ui [$path_end data_arrival_time]] \
        [sta::time_sta_ui [$path_end data_required_time]] [sta::time_sta_ui [$path_end target_clk_delay]] $steps]
}

# A register's launch is the clock arrival at its clock pin (none with
# the ideal clocks of placement, or the SRAM clock pins' -25 ps); a
# port's arrival holds its input delay, and its launch is the edge
proc launch_of {startpoint} {
    if {[string first / $startpoint] < 0} {
        return [list port 0.0]
    }
    set cell [get_cells -of_objects [get_pins $startpoint]]
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
            if {$::view ne "place"} {
                return [list register [get_property $pin arrival_max_rise]]
            }
            return [list register [expr {[string match fakeram* [get_property $cell ref_name]] ? -25.0 : 0.0}]]
        }
    }
    return [list port 0.0]
}

set channel [open $::env(OUT) w]
puts $channel "endpoint,startpoint,start_kind,slack,arrival,required,launch_clock,capture_clock,data,cell,wire,depth,worst_wire,worst_wire_load,wire_cap,pin_cap"
set written 0
foreach path $paths {
    lassign $path endpoint startpoint slack data_arrival data_required capture steps

    # Point arrivals count from the launching edge; the required time is
    # brought to the same origin
    set arrival [lindex $steps end 0]
    set required [expr {$data_required - ($data_arrival - $arrival)}]
    lassign [launch_of $startpoint] kind launch
    set cell 0.0
    set wire 0.0
    set depth 0
    set worst_wire 0.0
    set worst_load ""
    set wire_cap 0.0
    set pin_cap 0.0
    set previous $launch
    foreach step $steps {
        lassign $step time direction name
        set increment [expr {$time - $previous}]
        set previous $time
        if {$direction eq "output"} {
            set cell [expr {$cell + $increment}]
            incr depth
            set net [[sta::get_port_pin_error pin $name] net]
            if {$net ne "" && $net ne "NULL"} {
                set wire_cap [expr {$wire_cap + 1e15 * [$net wire_capacitance [sta::cmd_scene] max]}]
                set pin_cap [expr {$pin_cap + 1e15 * [$net pin_capacitance [sta::cmd_scene] max]}]
            }
        } else {
            set wire [expr {$wire + $increment}]
            if {$increment > $worst_wire} {
                set worst_wire $increment
                set worst_load $name
            }
        }
    }
    puts $channel [format "%s,%s,%s,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f,%d,%.2f,%s,%.2f,%.2f" \
        $endpoint $startpoint $kind $slack $arrival $required $launch $capture [expr {$arrival - $launch}] \
        $cell $wire $depth $worst_wire $worst_load $wire_cap $pin_cap]
    incr written
}
close $channel
if {$written == 0} {
    refuse "no setup path found in $::env(DATABASE)"
}
puts [format "PASS  %d setup paths of %s (%s view) written to %s, worst slack %.1f ps" \
    $written $::env(DATABASE) $view $::env(OUT) [sta::time_sta_ui [sta::worst_slack_cmd max]]]
