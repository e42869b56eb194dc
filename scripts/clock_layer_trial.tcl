# ----------------------------------------------------------------------
# clock_layer_trial.tcl
# Global route of a clock-stage database, clock layers and timing
# ----------------------------------------------------------------------

source flow/gauze_pdc/setup.tcl
source flow/lib/views.tcl
source flow/lib/corners.tcl
source flow/lib/clocks.tcl

proc refuse {text} {
    puts "FAIL  $text"
    exit 1
}

foreach name {DATABASE OUT} {
    if {![info exists ::env($name)]} {
        refuse "$name is not set (DATABASE=4_cts.odb OUT=prefix \[CLOCK_LAYERS=M6-M7\] openroad -no_init -exit scripts/clock_layer_trial.tcl)"
    }
}
set database $::env(DATABASE)
set out      $::env(OUT)
if {![file exists $database]} {
    refuse "missing database $database"
}

# Trial settings, the route stage's own by default
proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set clock_range    [setting CLOCK_LAYERS [join $clock_layers -]]
set trunk_rule     [setting TRUNK_RULE keep]
set critical_share [setting CRITICAL_NETS 0]
set resistance     [setting RESISTANCE_AWARE 0]

set_thread_count 4
suppress_message STA 1212

read_corner_liberty {SS FF}
read_db $database
set ::clock_tree_built 1
read_checked_sdc constraints/$design.func.sdc
set_kit_rc

# ----------------------------------------------------------------------
# Tree nets
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set tree_groups {
    trunk      {^clk_pix_trunk_[0-9]+(_out)?$}
    h1         {^clk_pix_h1(_out)?$}
    h2         {^clk_pix_h2_[0-9]+(_out)?$}
    h3         {^clk_pix_h3_[0-9]+(_out)?$}
    tap        {^clk_pix_tap_[0-9]+(_out)?$}
    sram_head  {^sram_clock_[0-9]+_head(_out)?$}
    sram_pin   {^sram_clock_[0-9]+$}
    ctl_trunk  {^clk_ctl_(trunk|delay)_[0-9]+$}
    ctl_tap    {^clk_ctl_tap(_out)?$}
}
set group_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    dict for {group pattern} $tree_groups {
        if {[regexp $pattern $name]} {
            dict lappend group_nets $group $net
        }
    }
}

# The nets that the clock stage gave its trunk rule
set trunk_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend trunk_nets $net
    }
}
utl::info FLW 95 "[llength $trunk_nets] nets carry a non-default rule: [lmap net $trunk_nets {$net getName}]"

# ----------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------

# keep: the clock stage's rule. none: no rule. upper: the width of the
# stage's rule with the double spacing on M6 and M7 alone.
switch $trunk_rule {
    keep {}
    none {
        foreach net $trunk_nets {
            $net setNonDefaultRule NULL
        }
    }
    upper {
        create_ndr -name clock_trunk_upper -width {M6:M7 0.16} -spacing {M6:M7 *2}
        set rule [$block findNonDefaultRule clock_trunk_upper]
        foreach net $trunk_nets {
            $net setNonDefaultRule $rule
        }
    }
    default {
        refuse "TRUNK_RULE $trunk_rule, keep, none or upper expected"
    }
}

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# Layer adjustments of the route stage
set_routing_layers -signal [join $signal_layers -] -clock $clock_range
foreach {layer adjustment} {M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.15 M7 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}

set route_options [list -congestion_iterations 50 -verbose \
    -congestion_report_file $out.congestion.rpt]
if {$critical_share > 0} {
    lappend route_options -critical_nets_percentage $critical_share
}
if {$resistance} {
    lappend route_options -resistance_aware
}

# A route that ends in overflow is repeated with -allow_congestion, so
# that its layers can still be read, and is marked in the summary
set route_start [clock seconds]
set routed "clean"
utl::teeStringBegin
set failed [catch {global_route {*}$route_options} message]
set route_log [utl::teeStringEnd]
if {$failed} {
    puts "global_route failed: $message"
    set routed "overflow"
    utl::teeStringBegin
    global_route {*}$route_options -allow_congestion
    set route_log [utl::teeStringEnd]
}
set route_seconds [expr {[clock seconds] - $route_start}]

# Congestion table of the final report, one row a layer and the total
set congestion [regexp -all -inline -line {^(?:M[0-9]|Total)\s+[0-9]+\s+[0-9]+\s+[0-9.]+%.*$} $route_log]
if {![llength $congestion]} {
    refuse "no congestion report in the global route log"
}

# ----------------------------------------------------------------------
# Layers of the tree nets
# ----------------------------------------------------------------------

set tree_names [lmap net [concat {*}[dict values $group_nets]] {$net getName}]
report_wire_length -net [get_nets $tree_names] -global_route -verbose -file $out.layers.txt

# Wire length by layer of each net in a report_wire_length file, as a
# dict net -> {M2 M3 M4 M5 M6 M7} in um
proc layer_lengths {file} {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    set header [lindex $lines 0]
    set columns [lmap layer {M2 M3 M4 M5 M6 M7} {lsearch -exact $header ${layer}_wl}]
    if {-1 in $columns} {
        refuse "no layer columns in $file"
    }
    set lengths {}
    foreach line [lrange $lines 1 end] {
        if {[lindex $line 0] ne "grt:"} {
            continue
        }
        dict set lengths [lindex $line 1] [lmap column $columns {lindex $line $column}]
    }
    return $lengths
}

set tree_lengths [layer_lengths $out.layers.txt]
set summary [open $out.summary.txt w]
foreach {name value} [list database $database clock_layers $clock_range trunk_rule $trunk_rule \
                           critical_nets $critical_share resistance_aware $resistance \
                           route $routed route_seconds $route_seconds] {
    puts $summary [format "%-16s %s" $name $value]
}
puts $summary ""
puts $summary [join $congestion "\n"]
puts $summary ""
puts $summary [format "%-12s %6s %9s %8s %8s %8s %8s %8s %8s" group nets um M2 M3 M4 M5 M6 M7]
dict for {group nets} $group_nets {
    set sums {0 0 0 0 0 0}
    foreach net $nets {
        set sums [lmap sum $sums length [dict get $tree_lengths [$net getName]] {expr {$sum + $length}}]
    }
    puts $summary [format "%-12s %6d %9.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
        $group [llength $nets] [tcl::mathop::+ {*}$sums] {*}$sums]
}

# Clock nets with wire below the clock range. The router gives the range
# only to clock nets that reach no register clock pin.
report_wire_length -net * -global_route -verbose -file $out.nets.txt
set net_lengths [layer_lengths $out.nets.txt]
set lowest [lsearch -exact {M2 M3 M4 M5 M6 M7} [lindex [split $clock_range -] 0]]
set bound 0
set free 0
set free_wire 0.0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![dict exists $net_lengths [$net getName]]} {
        continue
    }
    set lengths [dict get $net_lengths [$net getName]]
    set below [tcl::mathop::+ 0 {*}[lrange $lengths 0 [expr {$lowest - 1}]]]
    if {$below > 0} {
        incr free
        set free_wire [expr {$free_wire + $below}]
    } else {
        incr bound
    }
}
puts $summary ""
puts $summary [format "%-44s %d" "clock nets with wire below the clock range" $free]
puts $summary [format "%-44s %.1f um" "their wire below the range" $free_wire]
puts $summary [format "%-44s %d" "clock nets within the range" $bound]

# ----------------------------------------------------------------------
# Timing on the global routes
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
report_clock_figures $out.clock.txt

# Arrival at the outputs of the level 3 buffers and of the taps, which
# the clock stage sized on its wire estimate
proc output_spread {pattern} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $pattern [$inst getName]]} {
            continue
        }
        dict for {corner arrival} [clock_pin_arrival "[$inst getName]/Y"] {
            dict lappend arrivals $corner $arrival
        }
    }
    return $arrivals
}
puts $summary ""
foreach {label pattern} [list "tap outputs" {^clk_pix_tap_[0-9]+(_out)?$} "clk_pix_h3 outputs" {^clk_pix_h3_[0-9]+(_out)?$}] {
    dict for {corner arrivals} [output_spread $pattern] {
        puts $summary [format "%-6s %-22s %4d  %7.1f to %7.1f ps" $corner $label [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
}

# Earliest and latest registers at SS, each with its leaf driver
set register_arrivals {}
foreach pin [register_clock_pins clk_pix] {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    lappend register_arrivals [list [dict get [clock_pin_arrival $pin] SS] $pin [get_full_name $driver]]
}
set register_arrivals [lsort -real -index 0 $register_arrivals]
foreach entry [concat [lrange $register_arrivals 0 4] [lrange $register_arrivals end-4 end]] {
    puts $summary [format "SS     register %7.1f ps  %-44s %s" {*}$entry]
}

proc worst_slack {delay corner file} {
    report_checks -path_delay $delay -scenes $corner -digits 1 > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    set slacks [regexp -all -inline -line {^\s*-?[0-9.]+(?=\s+slack)} $text]
    if {![llength $slacks]} {
        refuse "no slack in $file"
    }
    return [tcl::mathfunc::min {*}$slacks]
}
set setup_ss [worst_slack max SS $out.SS.setup.txt]
set hold_ff  [worst_slack min FF $out.FF.hold.txt]
set hold_ss  [worst_slack min SS $out.SS.hold.txt]
puts $summary ""
puts $summary [format "%-40s %8.1f ps" "worst setup slack, SS" $setup_ss]
puts $summary [format "%-40s %8.1f ps" "worst hold slack, FF" $hold_ff]
puts $summary [format "%-40s %8.1f ps" "worst hold slack, SS" $hold_ss]
puts $summary [format "%-40s %8.1f ps" "setup TNS, both corners" \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-40s %8.1f ps" "hold TNS, both corners" \
    [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $summary [format "%-40s %8d" "hold violations, both corners" [sta::endpoint_violation_count min]]
close $summary
puts [read [open $out.summary.txt]]
