# ----------------------------------------------------------------------
# final.tcl
# Extraction, final timing and layout views of 6_final.odb
# ----------------------------------------------------------------------

source flow/gauze_pdc/setup.tcl
source flow/lib/views.tcl
source flow/lib/corners.tcl
source flow/lib/clocks.tcl
source flow/lib/reports.tcl

set_thread_count $threads
suppress_message STA 1212

set corners   {SS TT FF}
set views_dir $build_dir/views
file mkdir $views_dir

read_corner_liberty $corners
read_db $build_dir/6_final.odb

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner gets the same
# extraction under its own name
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $views_dir/$design.SS.spef

# Fix the SPEF's date line, which holds the time of writing, so that the
# same database gives the same views
exec sed -i {1,10s/^\*DATE .*$/*DATE "00:00:00 Thursday January 1, 1970"/} $views_dir/$design.SS.spef

foreach corner {TT FF} {
    file copy -force $views_dir/$design.SS.spef $views_dir/$design.$corner.spef
}

foreach corner $corners {
    read_spef -corner $corner $views_dir/$design.$corner.spef
}

# ----------------------------------------------------------------------
# Final timing
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_checked_sdc constraints/$design.func.sdc
report_clock_figures $build_dir/6_final.clock.txt
report_stage $build_dir/6_final
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -digits 1 > $build_dir/6_final.$corner.setup.txt
    report_checks -path_delay min -scenes $corner -digits 1 > $build_dir/6_final.$corner.hold.txt
}

# ----------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
write_verilog $views_dir/$design.v
