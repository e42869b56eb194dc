# ----------------------------------------------------------------------
# balance_stops_test.tcl
# Stops of the clock balance stage on bad inputs
# ----------------------------------------------------------------------

# Cases, on the placed database DATABASE:
#  tree:      no clock tree yet, so find_tree must stop with FLW-0121
#  level 2:   one register put behind a tap and a level 3 buffer on its
#             own clock net, no level 2 buffer, where find_tree must stop
#             with FLW-0174
#  arrival:   a register clock pin has an arrival at SS and FF, and its
#             data pin none, where late_arrival must stop with FLW-0122
#  no-file:   no marker file, route_markers must stop with FLW-0134
#  markers:   tests/cases/balance_stops_bad/route_markers.rpt, three
#             markers, must count 3 (the stage then routes again in a
#             session of its own, scripts/balance_route_test.sh)
#  clean:     an empty marker file must count 0
#  wires:     nets without a wire must stop with FLW-0136, and pass once
#             one segment is drawn on each
source flow/gauze_pdc/setup.tcl
source flow/lib/views.tcl
source flow/lib/corners.tcl
source flow/lib/clocks.tcl
source flow/lib/balance_checks.tcl

# Tree and arrival procedures are taken from flow/clock_balance.tcl as
# they stand, because sourcing it runs the stage
set channel [open flow/clock_balance.tcl]
set text [read $channel]
close $channel
foreach name {clock_output pin_name net_loads find_tree late_arrival read_sdc_after_parasitics} {
    set start [string first "proc $name " $text]
    set end [string first "\n\}\n" $text $start]
    while {$start >= 0 && $end >= 0 && ![info complete [string range $text $start [expr {$end + 2}]]]} {
        set end [string first "\n\}\n" $text [expr {$end + 1}]]
    }
    if {$start < 0 || $end < 0} {
        puts "FAIL flow/clock_balance.tcl has no whole proc $name"
        exit 1
    }
    eval [string range $text $start [expr {$end + 2}]]
}

# Views and constraints as the stage reads them
suppress_message STA 1212
set corners {SS FF}
read_corner_liberty $corners
read_db $::env(DATABASE)
set ::clock_tree_built 1
set_kit_rc
read_sdc_after_parasitics
set block [ord::get_db_block]
set misses 0

proc expect_stop {label id script} {
    set failed [catch {uplevel 1 $script} result]
    if {!$failed || ![string match "*FLW-0$id*" $result]} {
        puts "FAIL $label: failed $failed: $result"
        incr ::misses
        return 0
    }
    puts "PASS $label stopped: $result"
    return 1
}

proc expect_pass {label script} {
    if {[catch {uplevel 1 $script} result]} {
        puts "FAIL $label: $result"
        incr ::misses
        return 0
    }
    puts "PASS $label"
    return 1
}

# Tree without its taps
if {[expect_stop "tree case" 121 find_tree]} {
    if {![llength $registers] || [dict size $tap_pins]} {
        puts "FAIL tree case: [llength $registers] registers and [dict size $tap_pins] taps, not a tree without taps"
        incr misses
    }
}

# A register put behind a tap and a level 3 buffer on its own clock net,
# with no level 2 buffer, where find_tree must stop with FLW-0174
set register_pin [lindex $registers end]
set register_iterm [[$block findInst [file dirname $register_pin]] findITerm [file tail $register_pin]]
set clock_net [$register_iterm getNet]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set tap [odb::dbInst_create $block $buffer_master clk_pix_tap_0]
set level_3 [odb::dbInst_create $block $buffer_master clk_pix_h3_0]
set tap_net [odb::dbNet_create $block clk_pix_tap_0_net]
set level_3_net [odb::dbNet_create $block clk_pix_h3_0_net]
$register_iterm disconnect
$register_iterm connect $tap_net
[$tap findITerm Y] connect $tap_net
[$tap findITerm A] connect $level_3_net
[$level_3 findITerm Y] connect $level_3_net
[$level_3 findITerm A] connect $clock_net
expect_stop "level 2 case, [$clock_net getName] to clk_pix_h3_0 to clk_pix_tap_0 to $register_pin" 174 find_tree

# Clock arrival at both corners
set clock_pin [lindex $registers 0]
set data_pin [regsub {/CLK$} $clock_pin /D]
expect_pass "arrival case, $clock_pin" {late_arrival $clock_pin}
expect_stop "arrival case, $data_pin" 122 {late_arrival $data_pin}

# Router markers
set work [file join [pwd] build balance_stops_test]
file mkdir $work
set drc_report [file join $work route.drc.rpt]
file delete $drc_report
expect_stop "no-file case" 134 {route_markers $drc_report}
expect_pass "markers case, three markers" {
    if {[set count [route_markers tests/cases/balance_stops_bad/route_markers.rpt]] != 3} {
        error "counted $count markers, not 3"
    }
}
close [open $drc_report w]
expect_pass "clean case, empty marker file" {
    if {[set count [route_markers $drc_report]] != 0} {
        error "counted $count markers, not 0"
    }
}

# Nets without a wire, then with one M2 segment each
set nets {}
foreach name {s_axis_tvalid m_axis_tready s_axil_awvalid} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "FAIL wires case: no net $name"
        exit 1
    }
    dict set nets $name $net
}
expect_stop "wires case" 136 {check_net_wires $nets}
set layer [[ord::get_db_tech] findLayer M2]
set box [$block getCoreArea]
set encoder [odb::dbWireEncoder]
dict for {name net} $nets {
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint [$box xMin] [$box yMin]
    $encoder addPoint [expr {[$box xMin] + 1000}] [$box yMin]
    $encoder end
}
expect_pass "wires case, one segment each" {check_net_wires $nets}

if {$misses} {
    puts "balance stops test: $misses cases failed"
    exit 1
}
puts "balance stops test: all cases pass"
exit 0
