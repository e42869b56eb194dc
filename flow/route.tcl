# ----------------------------------------------------------------------
# route.tcl
# Routing stage: 4_cts.odb to 5_route.odb
# ----------------------------------------------------------------------

source flow/gauze_pdc/setup.tcl
source flow/lib/views.tcl
source flow/lib/corners.tcl
source flow/lib/clocks.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/fill.tcl

set_thread_count $threads
suppress_message STA 1212

set corners {SS FF}
read_corner_liberty $corners
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_checked_sdc constraints/$design.func.sdc
set_kit_rc
set_dont_use $kit_dont_use

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# M8 and M9 carry the supply mesh only
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The first detailed route, with 0.25 on every layer, left M2 at 34% of
# its global capacity while M5 and M7 stayed under 6%, and still had
# 1,507 markers after three passes of 20 minutes, most of them at the
# pins. Less capacity on M2 and M3 moves the long wires up and leaves
# room for pin access below.
set route_layer_adjustments {M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Without -allow_congestion the router stops on overflow, which ends the
# stage before detailed routing
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build_dir/5_1_grt.congestion.rpt

estimate_parasitics -global_routing
report_clock_figures $build_dir/5_1_grt.clock.txt
report_stage $build_dir/5_1_grt

# Layers of the clock trunks and the first H-tree levels, planned on M6 and M7
report_wire_length -net [get_nets {clk_pix_trunk_* clk_ctl_trunk_* clk_pix_h1_out clk_pix_h2_*}] \
    -global_route -verbose -file $build_dir/5_1_grt.clock_layers.txt

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------

# Incremental global routing during repair stopped with GRT-0229 (an edge
# usage of 65535, a counter run below zero) once repair removed buffers.
# Repair therefore works on the parasitics of the last routes, and the
# design is routed again from scratch after it. The new routes move the
# slack again, so this is repeated while setup at SS is more than 5% of
# the clk_pix period short, up to three rounds.
proc repair_on_routes {round} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $::route_electrical_margin -cap_margin $::route_electrical_margin
    repair_timing -setup -setup_margin $::route_setup_margin
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
    repair_timing -hold -hold_margin $::route_hold_margin
    set_dont_use $::kit_dont_use

    # Repeaters on long nets over the macro row are inserted on top of
    # the macros, up to 42 um from a free row, so they may move further
    # than the default 27 um
    detailed_placement -max_displacement {3000 400}
    check_placement -verbose

    global_route -congestion_iterations 50 -verbose \
        -congestion_report_file $::build_dir/5_1_grt.round$round.congestion.rpt
    set_case_analysis 0 [get_ports scan_en]
    estimate_parasitics -global_routing
    report_stage $::build_dir/5_1_grt.round$round
    return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

# Margins over the routed figures, so that the routed ECO takes only the
# residue. Every delay cell that hold repair adds here is routed again at
# once, which did not end in 30 minutes with thousands of scan paths to pad
# (run route 8), so the hold margin is small and the ECO takes the rest. On
# placement estimates with a wider margin the delay cells cost 80 ps of setup
# (run route 9).
set route_electrical_margin 15
set route_setup_margin      10
set route_hold_margin       10

set route_wns_limit -45.45
set round 1
set wns [repair_on_routes $round]
while {$wns < $route_wns_limit && $round < 3} {
    incr round
    set wns [repair_on_routes $round]
}
report_clock_figures $build_dir/5_1_grt.repaired.clock.txt

# ----------------------------------------------------------------------
# Gate to detailed routing
# ----------------------------------------------------------------------

# Detailed routing takes most of the stage, so it starts only when setup
# at SS is within 5% of the clk_pix period on the global routes
write_db $build_dir/5_1_grt.odb
if {$wns < $route_wns_limit} {
    utl::error FLW 72 [format "setup WNS %.1f ps at global route is below %.1f ps" $wns $route_wns_limit]
}

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

# The kit's LEF has neither antenna rules nor a diode cell, so there is
# nothing to repair and the check is expected to be empty
check_antennas -report_file $build_dir/5_2_antenna.rpt

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# The layers are those given to set_routing_layers above, and the V1 cut
# spacing is the kit's corner rule (flow/lib/asap7.tcl)
kit_router_rules
detailed_route \
    -output_drc $build_dir/5_2_route.drc.rpt \
    -verbose 1

# A checkpoint of the routed wires ahead of fill, which a failed fill
# would otherwise lose with 40 minutes of routing
write_db $build_dir/5_2_route.odb

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# The router's own markers are counted in its report, which lists one
# line per violation header. They are left for sign-off's routing check
# to list, so that the rest of the flow still runs on a dirty route.
set drc_file [open $build_dir/5_2_route.drc.rpt]
set drc_markers [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
if {$drc_markers} {
    utl::warn FLW 71 "$drc_markers DRC markers after detailed routing"
} else {
    utl::info FLW 70 "detailed route left no DRC markers"
}

check_antennas -report_file $build_dir/5_route.antenna.rpt
check_macros
check_supplies

# The database is written ahead of any extraction, which would drop the
# router's patches
write_db $build_dir/5_route.odb
