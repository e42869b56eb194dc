# ----------------------------------------------------------------------
# cts.tcl
# Clock tree stage: 3_place.odb to 4_cts.odb
# ----------------------------------------------------------------------

source flow/gauze_pdc/setup.tcl
source flow/lib/views.tcl
source flow/lib/corners.tcl
source flow/lib/clocks.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl

if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}
set_thread_count $threads
suppress_message STA 1212

# Setup is repaired at SS and hold at FF in one session. The design has
# no generated clock, so the two corners do not mix latencies.
set corners {SS FF}
read_corner_liberty $corners
read_db $build_dir/3_place.odb
read_checked_sdc constraints/$design.func.sdc
set_kit_rc
set_dont_use $kit_dont_use

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

source flow/gauze_pdc/clock.tcl

# Tree buffers are placed at points derived from the register region,
# and some fall on the table macros or under the line-buffer row, up to
# 42 um from a free row, so they may move further than the default 27 um
set legal_displacement {3000 400}
detailed_placement -max_displacement $legal_displacement

# Port budgets count from the mean register arrival, which exists only
# now, so the constraints are read again
set ::clock_tree_built 1
read_checked_sdc constraints/$design.func.sdc
estimate_parasitics -placement
report_clock_figures $build_dir/4_cts.clock_before_repair.txt

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# scan_en is freed as in placement, so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]

repair_timing -setup -setup_margin $setup_margin
detailed_placement -max_displacement $legal_displacement

# The delay cells are barred with the rest of the fractional-drive cells.
# They are freed for hold alone, where they reach the 50 ps of the macro
# inputs with a fifth of the buffers.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
estimate_parasitics -placement
set hold_margin 8
repair_timing -hold -hold_margin $hold_margin
set_dont_use $kit_dont_use
detailed_placement -max_displacement $legal_displacement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------

check_macros
global_connect
check_supplies
check_net_names

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_clock_figures $build_dir/4_cts.clock.txt
report_stage $build_dir/4_cts
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -digits 1 > $build_dir/4_cts.$corner.setup.txt
    report_checks -path_delay min -scenes $corner -digits 1 > $build_dir/4_cts.$corner.hold.txt
}

write_db $build_dir/4_cts.odb
