# ----------------------------------------------------------------------
# bus_wires.tcl
# Unit positions and bus wire lengths of a placement
# ----------------------------------------------------------------------

proc refuse {text} {
    puts "FAIL  $text"
    exit 1
}

foreach name {DATABASE OUT} {
    if {![info exists ::env($name)]} {
        refuse "$name is not set (DATABASE=x.odb OUT=file \[DEFINITIONS=file\] openroad -no_init -exit scripts/bus_wires.tcl)"
    }
}
set database $::env(DATABASE)
set out      $::env(OUT)
if {![file exists $database]} {
    refuse "missing database $database"
}
file delete $out

set_thread_count 1

# ----------------------------------------------------------------------
# Units and buses
# ----------------------------------------------------------------------

# A name without a slash is a top-level instance and takes its whole
# subtree, and one with a slash is a pattern of instance names. The
# macro pattern leaves out the channel buffers named after each macro.
set definitions {
    unit stream_in
    unit line_buffer
    unit window
    unit pd_locator
    unit gain_grid
    unit classifier
    unit corrector
    unit disparity
    unit beat_delay
    unit valid_delay
    unit corrected_delay
    unit blend
    unit stream_out
    unit control
    unit pipeline_control

    bus write_side           stream_in               line_buffer
    bus sram_read            line_buffer/bank*.macro line_buffer
    bus line_to_window       line_buffer             window
    bus window_to_classify   window                  classifier
    bus window_to_correct    window                  corrector
    bus window_to_disparity  window                  disparity
    bus window_to_locator    window                  pd_locator
    bus window_to_grid       window                  gain_grid
    bus window_to_main       window                  beat_delay
    bus grid_to_classify     gain_grid               classifier
    bus grid_to_correct      gain_grid               corrector
    bus locator_to_correct   pd_locator              corrector
    bus disparity_to_blend   disparity               blend
    bus corrected_to_blend   corrected_delay         blend
    bus main_to_blend        beat_delay              blend
    bus control_to_locator   control                 pd_locator
    bus control_to_grid      control                 gain_grid
    bus control_to_disparity control                 disparity
}
if {[info exists ::env(DEFINITIONS)]} {
    if {![file exists $::env(DEFINITIONS)]} {
        refuse "missing definitions $::env(DEFINITIONS)"
    }
    set definitions [read [open $::env(DEFINITIONS)]]
}

set units {}
set buses {}
foreach line [split $definitions \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] == 2 && [lindex $line 0] eq "unit"} {
        lappend units [lindex $line 1]
    } elseif {[llength $line] == 4 && [lindex $line 0] eq "bus"} {
        lappend buses [lrange $line 1 end]
    } else {
        refuse "unparsed definition line: $line"
    }
}
if {![llength $units] || ![llength $buses]} {
    refuse "the definitions name no unit or no bus"
}

proc matches {prefix name} {
    if {[string first / $prefix] >= 0} {
        return [string match $prefix $name]
    }
    return [expr {$name eq $prefix || [string first $prefix/ $name] == 0}]
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

read_db $database
set block [ord::get_db_block]
set core  [$block getCoreArea]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

set middle_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]

proc centre {box} {
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ----------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------

set failures {}
set unit_rows {}
set macro_rows {}
set matched 0
set cells {}
set sequential_cells 0
set sequential_west 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macro_rows $inst
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        lappend cells $inst
        if {[$master isSequential]} {
            incr sequential_cells
            if {[lindex [centre [$inst getBBox]] 0] < $middle_x} {
                incr sequential_west
            }
        }
    }
}

foreach unit $units {
    set count 0
    set sequential 0
    set sum_x 0.0
    set sum_y 0.0
    set west 0
    set box {}
    foreach inst $cells {
        if {![matches $unit [$inst getName]]} {
            continue
        }
        lassign [centre [$inst getBBox]] x y
        incr count
        incr sequential [[$inst getMaster] isSequential]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {$x < $middle_x} {
            incr west
        }
        if {![llength $box]} {
            set box [list $x $y $x $y]
        }
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
    if {!$count} {
        lappend failures "unit $unit matches no cell in $database"
        continue
    }
    incr matched $count
    lappend unit_rows [list $unit $count $sequential [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
        {*}$box [expr {100.0 * $west / $count}]]
}

# ----------------------------------------------------------------------
# Buses
# ----------------------------------------------------------------------

# Repair buffers sit at the top level, so a wire between two units can
# pass through them and is followed to the loads beyond.
proc repeater {inst} {
    if {[string first / [$inst getName]] >= 0} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach term [[$inst getMaster] getMTerms] {
        if {[$term getSigType] ne "SIGNAL"} {
            continue
        }
        switch [$term getIoType] {
            INPUT  { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc hpwl {net} {
    set box [$net getTermBBox]
    return [microns [expr {[$box dx] + [$box dy]}]]
}

# Scan stitching joins flops of different units by placement order, so
# scan pins are not bus loads.
proc reach {net} {
    set length [hpwl $net]
    set loads {}
    set repeaters 0
    foreach term [$net getITerms] {
        if {![$term isInputSignal] || [[$term getMTerm] getName] in {SI SE}} {
            continue
        }
        set inst [$term getInst]
        if {![repeater $inst]} {
            lappend loads [$inst getName]
            continue
        }
        incr repeaters
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lassign [reach [$output getNet]] more_length more_loads more_repeaters
                set length [expr {$length + $more_length}]
                lappend loads {*}$more_loads
                incr repeaters $more_repeaters
            }
        }
    }
    return [list $length $loads $repeaters]
}

set driven {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && ![repeater [$term getInst]]} {
            lappend driven [[$term getInst] getName] $net
        }
    }
}

set bus_rows {}
foreach bus $buses {
    lassign $bus name from to
    set count 0
    set total 0.0
    set longest 0.0
    set repeaters 0
    foreach {driver net} $driven {
        if {![matches $from $driver]} {
            continue
        }
        lassign [reach $net] length loads net_repeaters
        set joined 0
        foreach load $loads {
            if {$load ne $driver && [matches $to $load]} {
                set joined 1
                break
            }
        }
        if {!$joined} {
            continue
        }
        incr count
        incr repeaters $net_repeaters
        set total [expr {$total + $length}]
        set longest [expr {max($longest, $length)}]
    }
    if {!$count} {
        lappend failures "bus $name finds no net from $from to $to in $database"
        continue
    }
    lappend bus_rows [list $name $from $to $count $repeaters $total [expr {$total / $count}] $longest]
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL  $failure"
    }
    exit 1
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set file [open $out w]
puts $file "# $database"
puts $file [format "# core %.2f %.2f %.2f %.2f um, west of x = %.2f um is the west half" \
    [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]] $middle_x]
puts $file "# placement regions [llength [$block getRegions]], placement groups [llength [$block getGroups]]"

puts $file "\n# cells by unit, flops and clock gates as sequential, at cell centres (um)"
puts $file [format "%-18s %7s %10s %8s %8s %8s %8s %8s %8s %7s" \
    unit cells sequential x y x_min y_min x_max y_max west_%]
foreach row $unit_rows {
    puts $file [format "%-18s %7d %10d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %7.1f" {*}$row]
}
puts $file [format "%-18s %7d" "(no unit)" [expr {[llength $cells] - $matched}]]
puts $file [format "%-18s %7s %10d%54s %7.1f" "all sequential" "" $sequential_cells "" \
    [expr {100.0 * $sequential_west / max($sequential_cells, 1)}]]

puts $file "\n# macros, centre (um)"
puts $file [format "%-36s %-18s %-6s %8s %8s" macro master orient x y]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macro_rows] {
    lassign [centre [$inst getBBox]] x y
    puts $file [format "%-36s %-18s %-6s %8.1f %8.1f" \
        [$inst getName] [[$inst getMaster] getName] [$inst getOrient] $x $y]
}

puts $file "\n# nets from one unit to another, half-perimeter summed over the repair buffers on the way (um)"
puts $file [format "%-20s %-24s %-16s %6s %9s %10s %8s %8s" \
    bus from to nets repeaters total mean longest]
foreach row $bus_rows {
    puts $file [format "%-20s %-24s %-16s %6d %9d %10.1f %8.1f %8.1f" {*}$row]
}
close $file

puts [read [open $out]]
