# ----------------------------------------------------------------------
# clock_wires.tcl
# The clock tree of one routed database as text: every clock net with its
# wire, and every cell on a clock net with its master and place, for
# scripts/clock_wires.py to compare two databases
# ----------------------------------------------------------------------

# DATABASE is the routed database; OUT the text written. NETS, if set,
# is a file of clock net names (one a line, as an earlier OUT lists them
# after "net"), used in place of the timer's clock nets, so that the
# output database of a step is read with the nets of its input.
#
# Lines of OUT:
#   net NAME SHAPES TYPES SHAPE ... the net's wire as its shapes (see
#                                  wire_text; no wire: 0 and none)
#   cell NAME MASTER X Y ORIENT STATUS   each cell with a pin on such a net
#   missing NAME                   a net of NETS that the database lacks

source flow/gauze_pdc/setup.tcl
source flow/lib/views.tcl

proc refuse {text} {
    puts "FAIL  $text"
    exit 1
}

foreach name {DATABASE OUT} {
    if {![info exists ::env($name)]} {
        refuse "$name is not set (DATABASE=x.odb OUT=x.txt \[NETS=names.txt\] openroad -no_init -exit scripts/clock_wires.tcl)"
    }
}
if {![file exists $::env(DATABASE)]} {
    refuse "missing database $::env(DATABASE)"
}
set_thread_count 1
suppress_message STA 1212

read_db $::env(DATABASE)
set block [ord::get_db_block]

set names {}
if {[info exists ::env(NETS)]} {
    if {![file exists $::env(NETS)]} {
        refuse "missing net list $::env(NETS)"
    }
    set file [open $::env(NETS)]
    foreach line [split [read $file] "\n"] {
        if {[string trim $line] ne ""} {
            lappend names [string trim $line]
        }
    }
    close $file
    if {![llength $names]} {
        refuse "net list $::env(NETS) is empty"
    }
} else {
    # The timer's clock nets need the clocks of the SDC
    read_kit_liberty SS
    set ::clock_tree_built 1
    read_checked_sdc constraints/$design.func.sdc
    foreach net [sta::find_all_clk_nets] {
        lappend names [$net getName]
    }
    if {![llength $names]} {
        refuse "the timer found no clock net in $::env(DATABASE)"
    }
}

# A wire as its shapes, sorted: each segment as layer:x1:y1:x2:y2 and each
# via as via:x:y, with the type of each path (ROUTED:N, FIXED:N). The same
# metal gives the same text however the wire is encoded.
proc wire_text {wire} {
    set shapes {}
    set path_itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set point [$path_shape cget -point]
                set via [$shape getTechVia]
                set via_name [expr {$via ne "NULL" ? [$via getName] : [[$shape getVia] getName]}]
                lappend shapes "$via_name:[$point getX]:[$point getY]"
            } else {
                lappend shapes "[[$shape getTechLayer] getName]:[$shape xMin]:[$shape yMin]:[$shape xMax]:[$shape yMax]"
            }
        }
    }
    set types {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            dict incr types [$decoder getWireType]
        }
    }
    set type_text [lmap {type count} [dict get $types] {string cat $type : $count}]
    set shapes [lsort $shapes]
    return "[llength $shapes] [join $type_text ,] [join $shapes { }]"
}

set out [open $::env(OUT) w]
puts $out "# clock_wires.tcl of $::env(DATABASE): [llength $names] clock nets"
set cells {}
foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts $out "missing $name"
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts $out "net $name 0 none"
    } else {
        puts $out "net $name [wire_text $wire]"
    }
    foreach iterm [$net getITerms] {
        dict set cells [[$iterm getInst] getName] [$iterm getInst]
    }
}
foreach name [lsort [dict keys $cells]] {
    set inst [dict get $cells $name]
    lassign [$inst getLocation] x y
    puts $out "cell $name [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
}
close $out
puts "clock_wires: [llength [lsort -unique $names]] nets and [dict size $cells] cells of $::env(DATABASE) in $::env(OUT)"
