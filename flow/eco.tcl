# ----------------------------------------------------------------------
# eco.tcl
# One step of the routed timing ECO
# ----------------------------------------------------------------------

# ECO_STEP picks the step: extract (ECO_IN to ECO_SPEF and the figures in
# ECO_FIGURES), repair (ECO_IN with ECO_SPEF to ECO_OUT) or write (ECO_IN
# to 6_eco.odb, .def and .v). Extraction rewrites the wires it reads,
# and an incremental detailed route after it in the same session found
# thousands of markers on nets it had not touched, so every extraction
# runs in a session of its own and no database is written after one.

source flow/gauze_pdc/setup.tcl
source flow/lib/views.tcl
source flow/lib/corners.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/fill.tcl
source flow/lib/route_retry.tcl
source flow/lib/eco_slew.tcl
source flow/lib/clock_hold.tcl

set_thread_count $threads
suppress_message STA 1212

set step $::env(ECO_STEP)
set corners {SS FF}
read_corner_liberty $corners
read_db $::env(ECO_IN)
set ::clock_tree_built 1
set_kit_rc
set_dont_use $kit_dont_use
set block [ord::get_db_block]

# The SDC times the port budgets from the register that the sign-off
# helper at_mean_arrival finds nearest the mean clock arrival when the SDC
# is read, so it is read after the extracted parasitics, as the sign-off
# reads it. Read before them, the reference moved by 6 ps against the
# sign-off's on rebuild 14's final database (runs/rebuild14_15.rst).
proc read_sdc_after_parasitics {} {
    read_checked_sdc constraints/$::design.func.sdc
}

# ----------------------------------------------------------------------
# Extraction and figures
# ----------------------------------------------------------------------

if {$step eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)

    # Fix the SPEF's date line, which holds the time of writing, so that
    # the same database gives the same file
    exec sed -i {1,10s/^\*DATE .*$/*DATE "00:00:00 Thursday January 1, 1970"/} $::env(ECO_SPEF)

    read_corner_spef $corners $::env(ECO_SPEF)
    read_sdc_after_parasitics

    # The fanout count is left out: it crashed the timer in this version
    # (sta::CheckFanouts), and repair_design covers fanout with the rest
    set setup [sta::worst_slack -scene SS -max]
    set hold  [sta::worst_slack -scene FF -min]
    set slew  [sta::max_slew_violation_count]
    set cap   [sta::max_capacitance_violation_count]
    set figures [open $::env(ECO_FIGURES) w]
    puts $figures [format "%.1f %.1f %d %d" $setup $hold $slew $cap]
    close $figures
    utl::info FLW 80 [format "extracted: setup %.1f ps at SS, hold %.1f ps at FF, %d slew and %d capacitance violations" \
        $setup $hold $slew $cap]
    report_stage $::env(ECO_REPORT)
    report_check_types -max_slew -max_capacitance -violators -digits 1 > $::env(ECO_REPORT).electrical.txt
    exit
}

# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------

if {$step eq "write"} {
    check_placement -verbose
    check_macros
    check_supplies
    write_db  $build_dir/6_eco.odb
    write_def $build_dir/6_eco.def
    write_verilog $build_dir/6_eco.v
    exit
}

# ----------------------------------------------------------------------
# Repair on the extracted parasitics
# ----------------------------------------------------------------------

read_corner_spef $corners $::env(ECO_SPEF)
read_sdc_after_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} {M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.15 M7 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Each cell with its master, location and the nets on its pins, to find
# what repair changed
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# The clock tree stays as the balance stage left it. The kit's dont_use
# list (SDF*, ICG*) already keeps repair from resizing or swapping a flop
# or clock gate. The clock nets, and the buffers whose every signal pin is
# on one, are marked dont_touch for the repair, so that no repair buffers
# a clock net or resizes a clock buffer; a flop, clock gate or macro is not
# marked, since a dont_touch load takes no buffer on its data pins
# (RSZ-3017). The route then holds the clock wires (flow/lib/clock_hold.tcl).
# Marks that were already set stay after the repair.
set tree_nets [clock_nets]
set tree_net_names {}
foreach net $tree_nets {
    dict set tree_net_names [$net getName] 1
}
set tree_marks {}
foreach net $tree_nets {
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend tree_marks $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            continue
        }
        set clock_only 1
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set pin_net [$pin getNet]
            if {$pin_net eq "NULL" || ![dict exists $tree_net_names [$pin_net getName]]} {
                set clock_only 0
                break
            }
        }
        if {$clock_only} {
            $inst setDoNotTouch 1
            lappend tree_marks $inst
        }
    }
}
utl::info FLW 167 "[llength $tree_nets] clock nets: [llength $tree_marks] nets and buffers of the tree marked dont_touch for the repair"

remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

global_route -start_incremental

# Loads still over the slew limit on the extracted parasitics get a
# buffer half way from their driver (flow/lib/eco_slew.tcl)
split_slew_nets $::env(ECO_OUT).slew.txt

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5
set_dont_use $kit_dont_use
set_case_analysis 0 [get_ports scan_en]
foreach object $tree_marks {
    $object setDoNotTouch 0
}

# Cells that repair left alone are locked while the new and resized ones
# are legalized, so that no routed cell moves
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {3000 400}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------

# Every net on a new, resized or moved cell is routed again, and so is
# every net that such a cell was on before repair, since a pin that repair
# moves off a net would otherwise keep that net's wire. A cell that keeps
# its master and place but has a pin on another net (a flop or clock gate
# behind a new hold buffer) has only the nets of those pins routed again:
# all its nets were, up to release 1.3, and with them the clock net of
# every flop that took a hold buffer (runs/eco_clock_hold.rst). Every
# surviving net of a removed buffer, which now has the buffer's loads, is
# routed again too. A clock net in that set stops the ECO, since the tree
# must keep the balance stage's wires.
set nets {}
set net_causes {}
set changed_cells 0
set reconnected_cells 0
proc add_net {net_name cause} {
    upvar nets nets net_causes net_causes block block
    if {$net_name eq ""} {
        return
    }
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $net_name $net
        dict lappend net_causes $net_name $cause
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [cell_state $inst]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        continue
    }
    incr changed_cells
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [lrange $state 0 1]} {
        incr reconnected_cells
        foreach old [lindex [dict get $before $name] 2] new [lindex $state 2] {
            if {$old ne $new} {
                add_net $old "$name reconnected"
                add_net $new "$name reconnected"
            }
        }
        continue
    }
    set cause [expr {[dict exists $before $name] ? "$name resized or moved" : "$name new"}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            add_net [$net getName] $cause
        }
    }
    if {[dict exists $before $name]} {
        foreach net_name [lindex [dict get $before $name] 2] {
            add_net $net_name $cause
        }
    }
}
set removed_cells 0
dict for {name state} $before {
    if {[$block findInst $name] ne "NULL"} {
        continue
    }
    incr removed_cells
    foreach net_name [lindex $state 2] {
        add_net $net_name "$name removed"
    }
}
set clock_hits {}
foreach net $tree_nets {
    if {[dict exists $net_causes [$net getName]]} {
        lappend clock_hits "[$net getName] ([join [lsort -unique [dict get $net_causes [$net getName]]] {, }])"
    }
}
if {[llength $clock_hits]} {
    set hits_file [open $::env(ECO_OUT).clock_nets.txt w]
    puts $hits_file [join $clock_hits "\n"]
    close $hits_file
    utl::error FLW 168 "[llength $clock_hits] clock nets would be routed again: [join [lrange $clock_hits 0 9] {; }]"
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 81 [format "ECO repair: %d cells new, resized or moved, %d reconnected, %d removed, %d nets to route again" \
    [expr {$changed_cells - $reconnected_cells}] $reconnected_cells $removed_cells [dict size $nets]]

set start [clock seconds]
global_route -end_incremental
kit_router_rules
set held [hold_clock_nets $tree_nets]
route_with_retry $::env(ECO_OUT).drc.rpt
release_clock_nets $held
utl::info FLW 82 [format "ECO route of %d nets took %d s" [dict size $nets] [expr {[clock seconds] - $start}]]

filler_placement $fill_cells
global_connect
check_placement -verbose

set drc_file [open $::env(ECO_OUT).drc.rpt]
set drc_markers [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
utl::info FLW 83 "ECO route left $drc_markers DRC markers"
check_macros
check_supplies
write_db $::env(ECO_OUT)
