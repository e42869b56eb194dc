# ----------------------------------------------------------------------
# clock.tcl
# Clock trees of gauze_pdc
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# Trunk, H-tree, taps and SRAM branch heads
set tree_buffer   BUFx24_ASAP7_75t_SL
set trunk_segment 200.0

# Leaf drivers, sized later by the arrival at their outputs, with at
# most leaf_slew ps of slew at SS on this stage's estimate, which keeps
# the register clock pins under the 60 ps at TT once routed. At SS a
# register pin reads about 1.15 times its TT slew, and a routed leaf net
# about 1.33 times the estimate (the specification's clock section), so
# 60 ps at TT is 69 ps at SS extracted and 52 ps on the estimate. The
# taps drive only leaf driver inputs and keep tap_slew.
set leaf_gate     ICGx5_ASAP7_75t_SL
set leaf_buffer   BUFx12f_ASAP7_75t_SL
set leaf_slew     52.0
set tap_slew      80.0
set gate_sizes {
    ICGx1_ASAP7_75t_R   ICGx1_ASAP7_75t_SL      ICGx2_ASAP7_75t_SL      ICGx3_ASAP7_75t_SL
    ICGx4_ASAP7_75t_SL  ICGx4DC_ASAP7_75t_SL    ICGx5_ASAP7_75t_SL      ICGx5p33DC_ASAP7_75t_SL
    ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL
}
set buffer_sizes {
    BUFx2_ASAP7_75t_R   BUFx2_ASAP7_75t_SL      BUFx3_ASAP7_75t_SL      BUFx4_ASAP7_75t_SL
    BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL     BUFx8_ASAP7_75t_SL      BUFx10_ASAP7_75t_SL
    BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
}

# A tap beside the macro row with one or two light leaf drivers comes
# out early in every buffer size, and earliest in the smallest, whose
# small input pin speeds the long wire in front of it. The delay cells
# are offered to the taps for them.
set tap_sizes {
    HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R     HB2xp67_ASAP7_75t_R
    BUFx2_ASAP7_75t_SL  BUFx3_ASAP7_75t_SL      BUFx4_ASAP7_75t_SL      BUFx6f_ASAP7_75t_SL
    BUFx8_ASAP7_75t_SL  BUFx10_ASAP7_75t_SL     BUFx12f_ASAP7_75t_SL    BUFx16f_ASAP7_75t_SL
    BUFx24_ASAP7_75t_SL
}

# Clock nets are estimated on the layers of the trunk and the H-tree
set_clock_wire_rc
set derived_points {}

# ----------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------

proc place_cell {master_name name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    dict set ::derived_points $inst [list [expr {round($x)}] [expr {round($y)}]]
    return $inst
}

# A net named as an instance has its SPEF nodes (name:index) read back as
# pins of that instance, and loses its parasitics. A net that would take
# the name of the buffer driving it is named after its output instead.
proc clock_net {name} {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        set name ${name}_out
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc move_pins {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Input pins of a net as {iterm x y}
proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend sinks [list $iterm $x $y]
    }
    return $sinks
}

proc clock_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc clock_output {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------

# The tree builder would put the macros on a tree of their own, clocked
# well before the registers around them. Their clock pins are taken off
# here and get branches of their own once the register tree stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm
    $iterm disconnect
}

# ----------------------------------------------------------------------
# Leaf drivers
# ----------------------------------------------------------------------

# Each clock gate is cloned for each group of at most clone_size nearby
# registers, and each group of registers without a gate gets a leaf
# buffer, so that every register sits behind exactly one leaf driver
# that drives it directly. A clone has the gate's clock, enable and test
# enable nets, so each register keeps the same clock function.
set clone_size 24
set clone_span 30.0

# A group of a few registers may span twice as far before it is split,
# because a leaf driver of one or two registers runs ahead of the others
# even with the slowest cell offered
set group_floor 8

# A group's pin count times its half perimeter stands for its wire and
# pin load. Gain-grid entry groups of 22 registers over 22 x 25 um stayed
# within the count and span but reached 71 ps of clock slew at TT once
# routed on the lower layers, with the largest gate (rebuild 21).
set clone_load 800.0

# Splits a list of {iterm x y} at the median of the longer side of its
# bounding box until each group has at most SIZE pins, spans at most
# SPAN um on either side, or twice that with at most group_floor pins,
# and has at most LOAD pin um of count times half perimeter
proc split_sinks {sinks size span {load 1e9}} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set width  [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    set height [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set reach [expr {[llength $sinks] <= $::group_floor ? 2 * $span : $span}]
    if {[llength $sinks] <= $size && $width <= $reach && $height <= $reach &&
        [llength $sinks] * ($width + $height) <= $load} {
        return [list $sinks]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span $load] \
                   [split_sinks [lrange $sorted $half end] $size $span $load]]
}

proc sinks_centre {sinks} {
    set x 0
    set y 0
    foreach sink $sinks {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
    }
    set count [llength $sinks]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc build_leaves {clock} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $clock] getNet]
    set gates {}
    set ungated {}
    foreach sink [net_sinks $root] {
        set inst [[lindex $sink 0] getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        } else {
            lappend ungated $sink
        }
    }

    set leaves {}
    foreach gate $gates {
        $gate swapMaster [[ord::get_db] findMaster $::leaf_gate]
        set name [$gate getName]
        set index 0
        foreach group [split_sinks [net_sinks [[$gate findITerm GCLK] getNet]] $::clone_size $::clone_span $::clone_load] {
            lassign [sinks_centre $group] x y
            if {$index == 0} {
                $gate setLocation $x $y
                lappend leaves $gate
            } else {
                set clone [place_cell $::leaf_gate ${name}_clone_$index $x $y]
                foreach pin {CLK ENA SE} {
                    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [clock_net ${name}_clone_${index}_gclk]
                [$clone findITerm GCLK] connect $net
                move_pins [lmap sink $group {lindex $sink 0}] $net
                lappend leaves $clone
            }
            incr index
        }
    }

    set index 0
    foreach group [split_sinks $ungated $::clone_size $::clone_span $::clone_load] {
        lassign [sinks_centre $group] x y
        set buffer [place_cell $::leaf_buffer ${clock}_leaf_$index $x $y]
        [$buffer findITerm A] connect $root
        [$buffer findITerm Y] connect [clock_net ${clock}_leaf_$index]
        move_pins [lmap sink $group {lindex $sink 0}] [[$buffer findITerm Y] getNet]
        lappend leaves $buffer
        incr index
    }
    utl::info FLW 65 "$clock: [llength $gates] clock gates and [llength $ungated] ungated registers on [llength $leaves] leaf drivers"
    return $leaves
}

set pixel_leaves   [build_leaves clk_pix]
set control_leaves [build_leaves clk_ctl]
source flow/gauze_pdc/enable_tree.tcl
detailed_placement

# The enable nets now reach every clone
estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------

# A buffer beside the clock pin drives the trunk, and one more buffer
# stands every trunk_segment um along it, first along x and then along y.
# Returns the net at the end of the trunk.
proc build_trunk {clock x y} {
    set block [ord::get_db_block]
    set port [$block findBTerm $clock]
    set pin_box [$port getBBox]
    set core [$block getCoreArea]
    set start_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set start_y [expr {max([$pin_box yMin], [$core yMin])}]
    set run_x [expr {$x - $start_x}]
    set run_y [expr {$y - $start_y}]
    set length [ord::dbu_to_microns [expr {abs($run_x) + abs($run_y)}]]
    set segments [expr {max(1, int(ceil($length / $::trunk_segment)))}]

    set net [$port getNet]
    set loads [lmap sink [net_sinks $net] {lindex $sink 0}]
    for {set index 0} {$index < $segments} {incr index} {
        set along [expr {$index * (abs($run_x) + abs($run_y)) / double($segments)}]
        if {$along <= abs($run_x)} {
            set buffer_x [expr {$start_x + ($run_x < 0 ? -$along : $along)}]
            set buffer_y $start_y
        } else {
            set buffer_x $x
            set buffer_y [expr {$start_y + ($run_y < 0 ? -1 : 1) * ($along - abs($run_x))}]
        }
        set buffer [place_cell $::tree_buffer ${clock}_trunk_$index $buffer_x $buffer_y]
        [$buffer findITerm A] connect $net
        set net [clock_net ${clock}_trunk_$index]
        [$buffer findITerm Y] connect $net
    }
    move_pins $loads $net
    return $net
}

# ----------------------------------------------------------------------
# Pixel clock H-tree
# ----------------------------------------------------------------------

# The H-tree spans the leaf drivers in the cell band under the
# line-buffer row. Level 1 sits at its centre, level 2 a quarter of the
# width to either side, level 3 an eighth further out, and each level 3
# buffer drives an unbuffered H to four taps at the centres of cells of
# an eighth of the width by half the height. The few leaf drivers in the
# strips beside the row and in its pin channels hang on the nearest tap.
set core [$block getCoreArea]
set band_top [$core yMax]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMax] == [$core yMax]} {
        set band_top [expr {min($band_top, [$box yMin])}]
    }
}
set xs {}
set ys {}
foreach leaf $pixel_leaves {
    lassign [inst_centre $leaf] x y
    if {$y < $band_top} {
        lappend xs $x
        lappend ys $y
    }
}
set region_x0 [tcl::mathfunc::min {*}$xs]
set region_y0 [tcl::mathfunc::min {*}$ys]
set width     [expr {[tcl::mathfunc::max {*}$xs] - $region_x0}]
set height    [expr {[tcl::mathfunc::max {*}$ys] - $region_y0}]
set centre_x  [expr {$region_x0 + $width / 2}]
set centre_y  [expr {$region_y0 + $height / 2}]
utl::info FLW 66 [format "clk_pix register region %.1f x %.1f um centred at (%.1f, %.1f)" \
    [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] \
    [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]

set trunk_end [build_trunk clk_pix $centre_x $centre_y]

set level_1 [place_cell $tree_buffer clk_pix_h1 $centre_x $centre_y]
[$level_1 findITerm A] connect $trunk_end
[$level_1 findITerm Y] connect [clock_net clk_pix_h1]

set level_3 {}
set taps {}
foreach side_2 {-1 1} {
    set x2 [expr {$centre_x + $side_2 * $width / 4.0}]
    set name_2 clk_pix_h2_[expr {($side_2 + 1) / 2}]
    set buffer_2 [place_cell $tree_buffer $name_2 $x2 $centre_y]
    [$buffer_2 findITerm A] connect [[$level_1 findITerm Y] getNet]
    [$buffer_2 findITerm Y] connect [clock_net $name_2]
    foreach side_3 {-1 1} {
        set x3 [expr {$x2 + $side_3 * $width / 8.0}]
        set name_3 clk_pix_h3_[llength $level_3]
        set buffer_3 [place_cell $tree_buffer $name_3 $x3 $centre_y]
        [$buffer_3 findITerm A] connect [[$buffer_2 findITerm Y] getNet]
        [$buffer_3 findITerm Y] connect [clock_net $name_3]
        lappend level_3 $buffer_3
        foreach side_y {-1 1} {
            foreach side_x {-1 1} {
                set name_tap clk_pix_tap_[llength $taps]
                set tap [place_cell $tree_buffer $name_tap \
                    [expr {$x3 + $side_x * $width / 16.0}] [expr {$centre_y + $side_y * $height / 4.0}]]
                [$tap findITerm A] connect [[$buffer_3 findITerm Y] getNet]
                [$tap findITerm Y] connect [clock_net $name_tap]
                lappend taps $tap
            }
        }
    }
}

# Every leaf driver hangs on its nearest tap
proc nearest {insts x y} {
    set best ""
    set best_distance 1e18
    foreach inst $insts {
        lassign [inst_centre $inst] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# Tap buffer NAME at X Y, fed from SOURCE, driving the leaf drivers of
# GROUP, a list of {iterm x y} of their clock inputs
proc add_tap {name x y source group} {
    set tap [place_cell $::tree_buffer $name $x $y]
    [$tap findITerm A] connect $source
    [$tap findITerm Y] connect [clock_net $name]
    move_pins [lmap sink $group {lindex $sink 0}] [[$tap findITerm Y] getNet]
    return $tap
}

# Each H-tree point collects the leaf drivers nearest to it, and its
# share is split at the median into clusters of at most tap_leaves
# drivers and tap_span um on a side. Every cluster gets a tap of its own
# at its centre on the level 3 net of the point. Taps stacked on the
# point and each driving gates across a whole unit took 73 to 90 ps from
# input to latest load, against 35 to 49 ps for a local tap.
# The leaf drivers beside the macro row and in its pin channels get taps
# at the centre of each cluster too. The taps of the strips nearest one
# level 3 buffer hang on a level 3 buffer of their own at their centre,
# fed from the same level 2 net, so that every leaf driver sits the same
# number of levels below the root. On the level 3 output they came 35 ps
# late (the wire up the row), on its input 30 ps early.
set tap_leaves 16
set tap_span   40.0
set by_point {}
set outside {}
foreach leaf $pixel_leaves {
    lassign [inst_centre $leaf] x y
    set sink [list [clock_input $leaf] $x $y]
    if {$y >= $band_top} {
        lappend outside $sink
    } else {
        dict lappend by_point [nearest $taps $x $y] $sink
    }
}
set points $taps
foreach point $points {
    if {![dict exists $by_point $point]} {
        continue
    }
    set source [[$point findITerm A] getNet]
    set groups [split_sinks [dict get $by_point $point] $tap_leaves $tap_span]
    lassign [sinks_centre [lindex $groups 0]] x y
    $point setLocation $x $y
    dict set derived_points $point [list $x $y]
    move_pins [lmap sink [lindex $groups 0] {lindex $sink 0}] [[$point findITerm Y] getNet]
    foreach group [lrange $groups 1 end] {
        lassign [sinks_centre $group] x y
        lappend taps [add_tap clk_pix_tap_[llength $taps] $x $y $source $group]
    }
}
set band_level_3 $level_3
set strip_groups {}
foreach group [split_sinks $outside $tap_leaves $tap_span] {
    lassign [sinks_centre $group] x y
    dict lappend strip_groups [nearest $level_3 $x $y] $group
}
dict for {buffer_3 groups} $strip_groups {
    lassign [sinks_centre [concat {*}$groups]] x y
    set name_3 clk_pix_h3_[llength $level_3]
    set strip [place_cell $tree_buffer $name_3 $x $y]
    [$strip findITerm A] connect [[$buffer_3 findITerm A] getNet]
    [$strip findITerm Y] connect [clock_net $name_3]
    lappend level_3 $strip
    foreach group $groups {
        lassign [sinks_centre $group] x y
        lappend taps [add_tap clk_pix_tap_[llength $taps] $x $y [[$strip findITerm Y] getNet] $group]
    }
}

# A point without leaf drivers keeps no tap
foreach tap $taps {
    set net [[clock_output $tap] getNet]
    if {![llength [net_sinks $net]]} {
        set taps [lsearch -all -inline -not -exact $taps $tap]
        dict unset derived_points $tap
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $net
    }
}
utl::info FLW 71 "clk_pix: [llength $taps] taps, [llength $outside] leaf drivers beside the band"

# A band level 3 net whose point collects the dense gain grid carried 19
# taps and 76 fF, and its full-size buffer gave them 57 ps of slew where
# a net of 6 taps gave 33. The registers behind its taps came up to
# 34 ps after the register mean at SS and 38 ps at FF on routed wires
# with every tap at full size (rebuild 26's route), which held the
# register spread. A band level 3 net of more than level_3_load taps is
# split at the median of the longer side of its taps' box: the half
# nearer the buffer stays, and the other half hangs on a level 3 buffer
# of its own at its centre, fed from the same level 2 net, so that every
# leaf driver keeps the same number of levels below the root.
set level_3_load 10
foreach buffer $band_level_3 {
    set below {}
    foreach sink [net_sinks [[clock_output $buffer] getNet]] {
        if {[[lindex $sink 0] getInst] in $taps} {
            lappend below $sink
        }
    }
    if {[llength $below] <= $level_3_load} {
        continue
    }
    set xs [lmap sink $below {lindex $sink 1}]
    set ys [lmap sink $below {lindex $sink 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $below]
    set half [expr {[llength $sorted] / 2}]
    set halves [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    lassign [inst_centre $buffer] buffer_x buffer_y
    set far ""
    set far_distance -1
    foreach group $halves {
        lassign [sinks_centre $group] x y
        set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        if {$distance > $far_distance} {
            set far $group
            set far_distance $distance
        }
    }
    lassign [sinks_centre $far] x y
    set name_3 clk_pix_h3_[llength $level_3]
    set split [place_cell $tree_buffer $name_3 $x $y]
    [$split findITerm A] connect [[$buffer findITerm A] getNet]
    [$split findITerm Y] connect [clock_net $name_3]
    move_pins [lmap sink $far {lindex $sink 0}] [[$split findITerm Y] getNet]
    lappend level_3 $split
    utl::info FLW 147 [format "%s: %d taps, %d moved to %s at (%.1f, %.1f)" [$buffer getName] \
        [llength $below] [llength $far] $name_3 [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# ----------------------------------------------------------------------
# Control clock tree
# ----------------------------------------------------------------------

# One tap at the centre of the control registers' leaf drivers
set xs {}
set ys {}
foreach leaf $control_leaves {
    lassign [inst_centre $leaf] x y
    lappend xs $x
    lappend ys $y
}
set control_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set control_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set control_trunk [build_trunk clk_ctl $control_x $control_y]
set control_tap [place_cell $tree_buffer clk_ctl_tap $control_x $control_y]
[$control_tap findITerm A] connect $control_trunk
[$control_tap findITerm Y] connect [clock_net clk_ctl_tap]
foreach leaf $control_leaves {
    move_pins [list [clock_input $leaf]] [[$control_tap findITerm Y] getNet]
}

# ----------------------------------------------------------------------
# SRAM clock branches
# ----------------------------------------------------------------------

# Each SRAM clock pin is driven by a buffer beside it, fed from a head
# buffer beside the nearest level 3 H-tree buffer of the band and on the
# same input net. A head at a strip buffer beside the macros led by up
# to 39.5 ps even behind the smallest buffer. That net leads the register mean by level 3, the tap and the leaf,
# which the branch spends on up to 155 um of wire and its two buffers.
# A pin within sram_near um of the level 3 buffer, as those of the table
# macros are, has too short a branch to spend a level, so its head hangs
# on the output net of that buffer.
set sram_near 80.0
set sram_last {}
set sram_index 0
foreach iterm $sram_clock_pins {
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set source [nearest $band_level_3 $pin_x $pin_y]
    lassign [$source getLocation] x y
    set head [place_cell $tree_buffer sram_clock_${sram_index}_head $x $y]
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set source_pin [expr {$distance < $sram_near ? "Y" : "A"}]
    [$head findITerm A] connect [[$source findITerm $source_pin] getNet]
    [$head findITerm Y] connect [clock_net sram_clock_${sram_index}_head]
    set last [place_cell $tree_buffer sram_clock_${sram_index}_pin $pin_x $pin_y]
    [$last findITerm A] connect [[$head findITerm Y] getNet]
    [$last findITerm Y] connect [clock_net sram_clock_$sram_index]
    $iterm connect [[$last findITerm Y] getNet]
    lappend sram_last [list $last [[$iterm getInst] getName]/clk]
    incr sram_index
}

# The legalizer may move the tree's buffers off the macros by up to the
# macro height
detailed_placement -max_displacement {3000 400}

# A tap or H-tree buffer draws more current than any other cell, and the
# rails of its row carry that current to the nearest via stack of the
# power grid. At a row end beside a macro that stack can be 8 um away:
# two taps there (clk_pix_tap_22 and 23 at 173 um, stack at 181 um) gave
# a static drop of 3.71% on VDD against the 3% limit, where every other
# cell stayed under 1.8% (run signoff 6). Once legalized, each such buffer
# moves along its row to the nearest VDD stack of that row, if one lies
# within a stripe pitch (10.8 um), and is legalized again. Moving the
# points before legalization instead carried buffers whose points lay
# over a macro up to 32 um along a row (run snap 3).
proc rail_stacks {net_name} {
    set stacks {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2"} {
                continue
            }
            lappend stacks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $stacks
}
set stacks [rail_stacks VDD]
if {[llength $stacks] == 0} {
    utl::error FLW 75 "no VDD via stacks on the M2 rails to place the tree's buffers by"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set snap_limit [ord::microns_to_dbu 10.8]
set snapped 0
set snap_worst 0.0
set stacks_taken {}
dict for {inst point} $derived_points {
    if {![regexp {^clk_(pix_(h|tap)|ctl_tap)} [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set half_width [expr {[[$inst getMaster] getWidth] / 2}]
    set best ""
    foreach stack $stacks {
        lassign $stack stack_x stack_y
        if {$stack_y < $y - $row_height / 2 || $stack_y > $y + 3 * $row_height / 2 || $stack in $stacks_taken} {
            continue
        }
        set distance [expr {abs($stack_x - ($x + $half_width))}]
        if {$distance <= $snap_limit && ($best eq "" || $distance < [lindex $best 0])} {
            set best [list $distance $stack_x $stack]
        }
    }
    if {$best eq ""} {
        continue
    }
    lappend stacks_taken [lindex $best 2]
    if {[lindex $best 0] == 0} {
        continue
    }
    $inst setLocation [expr {[lindex $best 1] - $half_width}] $y
    set snap_worst [expr {max($snap_worst, [ord::dbu_to_microns [lindex $best 0]])}]
    incr snapped
}
utl::info FLW 76 [format "%d tree buffers moved along their rows to the nearest VDD via stack, up to %.1f um" \
    $snapped $snap_worst]
detailed_placement -max_displacement {3000 400}
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Changing a master drops the wire estimate of its nets, so sizes are
# tried in rounds: each round gives every instance the next master of
# its list (a dict instance -> masters), estimates the wires once and
# calls MEASURE on each instance. Neighbours start at different places
# in their lists, so that the load on a shared net stays near its
# average from round to round. Returns instance -> master -> figure.
proc measure_sizes {choices measure} {
    set rounds 0
    dict for {inst sizes} $choices {
        set rounds [expr {max($rounds, [llength $sizes])}]
    }
    set figures {}
    for {set round 0} {$round < $rounds} {incr round} {
        set index 0
        dict for {inst sizes} $choices {
            set master_name [lindex $sizes [expr {($index + $round) % [llength $sizes]}]]
            $inst swapMaster [[ord::get_db] findMaster $master_name]
            incr index
        }
        estimate_parasitics -placement
        set index 0
        dict for {inst sizes} $choices {
            set master_name [lindex $sizes [expr {($index + $round) % [llength $sizes]}]]
            dict set figures $inst $master_name [{*}$measure $inst]
            incr index
        }
    }
    return $figures
}

# Gives each instance the master whose figure has the smallest error, as
# {*}ERROR instance figure gives it, and returns the count of each master
# chosen
proc apply_sizes {figures error} {
    set counts {}
    dict for {inst by_master} $figures {
        set best ""
        set best_error 1e9
        dict for {master_name figure} $by_master {
            set value [{*}$error $inst $figure]
            if {$value < $best_error} {
                set best $master_name
                set best_error $value
            }
        }
        $inst swapMaster [[ord::get_db] findMaster $best]
        dict incr counts $best
    }
    return $counts
}

proc distance_from {target inst figure} {
    return [expr {abs($figure - $target)}]
}

proc output_arrival {inst} {
    return [clock_pin_arrival [pin_name [clock_output $inst]]]
}

# Arrival at each corner and the slew at SS (key slew) at the output of
# INST
proc output_timing {inst} {
    set pin [pin_name [clock_output $inst]]
    set timing [clock_pin_arrival $pin]
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    dict set timing slew [sta::time_sta_ui [$vertex slew rise max]]
    return $timing
}

# Arrival at each corner that nine in ten instances of a group can reach
# with a size whose slew stays within leaf_slew: the 90th percentile of
# their earliest such arrivals. The latest tenth then drive as fast as
# they can, and no single far instance slows the rest. Returns group ->
# corner -> arrival.
proc reach_targets {figures group_of} {
    set earliest {}
    dict for {inst by_master} $figures {
        set group [dict get $group_of $inst]
        set usable {}
        foreach figure [dict values $by_master] {
            if {[dict get $figure slew] <= $::leaf_slew} {
                lappend usable $figure
            }
        }
        if {![llength $usable]} {
            set usable [dict values $by_master]
        }
        foreach corner [dict keys [lindex $usable 0]] {
            if {$corner eq "slew"} {
                continue
            }
            dict lappend earliest $group $corner [tcl::mathfunc::min {*}[lmap figure $usable {dict get $figure $corner}]]
        }
    }
    return [dict map {group corners} $earliest {
        dict map {corner arrivals} $corners {
            lindex [lsort -real $arrivals] [expr {int(0.9 * ([llength $arrivals] - 1))}]
        }
    }]
}

proc arrival_error {targets group_of inst figure} {
    set error 0.0
    dict for {corner arrival} $figure {
        if {$corner eq "slew"} {
            continue
        }
        set target [dict get $targets [dict get $group_of $inst] $corner]
        set error [expr {max($error, abs($arrival - $target))}]
    }
    if {[dict exists $figure slew] && [dict get $figure slew] > $::leaf_slew} {
        set error [expr {$error + 1000.0 + [dict get $figure slew]}]
    }
    return $error
}

proc report_arrival_sizes {id kind figures targets group_of counts} {
    set errors {}
    dict for {inst by_master} $figures {
        lappend errors [arrival_error $targets $group_of $inst [dict get $by_master [[$inst getMaster] getName]]]
    }
    utl::info FLW $id [format "%s %s, within %.1f ps of %s" $kind $counts [tcl::mathfunc::max {*}$errors] \
        [dict map {group corners} $targets {dict map {corner target} $corners {format %.1f $target}}]]
}

# The leaf drivers are sized first, behind full-size taps, by the clock
# arrival at their outputs. The leaf drivers of a clock aim at one
# arrival, which nine in ten of them can reach.
set_propagated_clock [all_clocks]

set choices {}
set group_of {}
foreach leaf [concat $pixel_leaves $control_leaves] {
    dict set choices $leaf [expr {[string match ICG* [[$leaf getMaster] getName]] ? $gate_sizes : $buffer_sizes}]
    dict set group_of $leaf [expr {$leaf in $control_leaves ? "clk_ctl" : "clk_pix"}]
}
set leaf_figures [measure_sizes $choices output_timing]
set leaf_targets [reach_targets $leaf_figures $group_of]
set counts [apply_sizes $leaf_figures [list arrival_error $leaf_targets $group_of]]
report_arrival_sizes 67 "leaf drivers" $leaf_figures $leaf_targets $group_of $counts

# The taps are measured once the leaf drivers load them as they will
# stay, since a DC gate has almost three times the clock pin of the
# first gate size. A tap is measured by the mean arrival at the outputs
# of its leaf drivers, because a small tap also slows them through its
# slew. The taps go back to full size until the balancing below.
set tap_loads {}
foreach tap $taps {
    dict set tap_loads $tap [lmap sink [net_sinks [[clock_output $tap] getNet]] {[lindex $sink 0] getInst}]
}

# Mean arrival at the leaf outputs at each corner, and the slew at SS at
# the tap output (key slew)
proc load_arrival {tap} {
    set sums {}
    set loads [dict get $::tap_loads $tap]
    foreach leaf $loads {
        dict for {corner arrival} [output_arrival $leaf] {
            dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $arrival}]
        }
    }
    set figure [dict map {corner sum} $sums {expr {$sum / [llength $loads]}}]
    set vertex [lindex [[sta::find_pin [pin_name [clock_output $tap]]] vertices] 0]
    dict set figure slew [sta::time_sta_ui [$vertex slew rise max]]
    return $figure
}

set choices {}
foreach tap $taps {
    dict set choices $tap $tap_sizes
}
set tap_figures [measure_sizes $choices load_arrival]
foreach tap $taps {
    $tap swapMaster [[ord::get_db] findMaster $tree_buffer]
}

# The level 3 outputs differ by up to 20 ps, since the strip taps put
# 100 um of wire on one side of each level 2 net and the level 3 nets
# carry 6 to 17 taps. The level 3 buffers are measured by the mean
# arrival at their band taps, and sized with the taps below.
set level_3_sizes {BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set level_3_taps {}
foreach buffer $level_3 {
    set below {}
    foreach sink [net_sinks [[clock_output $buffer] getNet]] {
        set inst [[lindex $sink 0] getInst]
        if {$inst in $taps} {
            lappend below $inst
        }
    }
    dict set level_3_taps $buffer $below
}

proc taps_arrival {buffer} {
    set sums {}
    set below [dict get $::level_3_taps $buffer]
    foreach tap $below {
        dict for {corner arrival} [output_arrival $tap] {
            dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $arrival}]
        }
    }
    return [dict map {corner sum} $sums {expr {$sum / [llength $below]}}]
}

set choices {}
foreach buffer $level_3 {
    dict set choices $buffer $level_3_sizes
}
set level_3_figures [measure_sizes $choices taps_arrival]
foreach buffer $level_3 {
    $buffer swapMaster [[ord::get_db] findMaster $tree_buffer]
}

# ----------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------

# The sizes above rest on loads and positions that change afterwards,
# so the level 3 buffers, taps and leaf drivers are then chosen again on
# the register arrivals themselves. A size change is predicted from the
# measured sizes, offset so that the present size gives the present
# arrival and slew. Each tap takes the size that lets its leaf drivers
# bring their earliest and latest registers nearest the register mean,
# at the worse corner and for the worst leaf driver. A tap takes no size
# whose slew passed tap_slew when it was measured, since the sizes of
# its leaf drivers were measured behind a full-size tap. Each round is
# legalized and timed again, and the round with the smallest spread is
# kept.
set balance_rounds 4

set leaf_pins {}
foreach leaf $pixel_leaves {
    dict set leaf_pins $leaf [lmap sink [net_sinks [[clock_output $leaf] getNet]] {pin_name [lindex $sink 0]}]
}

# Sets ::windows (leaf -> corner -> {earliest latest}), ::register_mean
# (corner -> mean) and ::leaf_now, the present figures of each leaf
# driver. Returns the register spread from the mean at the worse corner.
proc measure_balance {} {
    set ::windows {}
    set sums {}
    set count 0
    dict for {leaf pins} $::leaf_pins {
        set window {}
        foreach pin $pins {
            dict for {corner arrival} [clock_pin_arrival $pin] {
                dict set sums $corner [expr {($count ? [dict get $sums $corner] : 0.0) + $arrival}]
                if {![dict exists $window $corner]} {
                    dict set window $corner [list $arrival $arrival]
                }
                lassign [dict get $window $corner] low high
                dict set window $corner [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
            }
            incr count
        }
        dict set ::windows $leaf $window
    }
    set ::register_mean [dict map {corner sum} $sums {expr {$sum / $count}}]
    set spread 0.0
    set ::worst_leaf ""
    dict for {leaf window} $::windows {
        dict for {corner bounds} $window {
            set mean [dict get $::register_mean $corner]
            set offset [expr {max($mean - [lindex $bounds 0], [lindex $bounds 1] - $mean)}]
            if {$offset > $spread} {
                set spread $offset
                set ::worst_leaf [format "%s %s %s %.1f to %.1f" [$leaf getName] [[$leaf getMaster] getName] \
                    $corner [expr {[lindex $bounds 0] - $mean}] [expr {[lindex $bounds 1] - $mean}]]
            }
        }
    }
    set ::leaf_now {}
    foreach leaf [dict keys $::leaf_pins] {
        dict set ::leaf_now $leaf [output_timing $leaf]
    }
    return $spread
}

# Size of LEAF and its error when its tap output moves by SHIFT (corner
# -> ps). Sizes whose slew would pass leaf_slew are left out, unless all
# would, and then the one of least slew is taken.
proc leaf_choice {leaf shift} {
    set figures [dict get $::leaf_figures $leaf]
    set now     [dict get $::leaf_now $leaf]
    set present [dict get $figures [[$leaf getMaster] getName]]
    set best ""
    set best_error 1e9
    set least ""
    set least_slew 1e9
    set frozen [dict exists $::frozen $leaf]
    dict for {master_name figure} $figures {
        if {$frozen && $master_name ne [[$leaf getMaster] getName]} {
            continue
        }
        set slew [expr {[dict get $figure slew] - [dict get $present slew] + [dict get $now slew]}]
        if {$slew < $least_slew} {
            set least $master_name
            set least_slew $slew
        }
        if {$slew > $::leaf_slew} {
            continue
        }
        set error 0.0
        dict for {corner bounds} [dict get $::windows $leaf] {
            set move [expr {[dict get $shift $corner] + [dict get $figure $corner] - [dict get $present $corner]}]
            set mean [dict get $::register_mean $corner]
            set error [expr {max($error, abs([lindex $bounds 0] + $move - $mean), abs([lindex $bounds 1] + $move - $mean))}]
        }
        if {$error < $best_error} {
            set best $master_name
            set best_error $error
        }
    }
    if {$best eq ""} {
        return [list $least 1e9]
    }
    return [list $best $best_error]
}

# Moves each level 3 buffer to the size that brings the mean of the
# register windows below it nearest the register mean, and sets
# ::upstream (tap -> corner -> ps), the shift that each tap then sees
proc balance_level_3 {} {
    set ::upstream {}
    dict for {buffer below} $::level_3_taps {
        set sums {}
        set count 0
        foreach tap $below {
            foreach leaf [dict get $::tap_loads $tap] {
                dict for {corner bounds} [dict get $::windows $leaf] {
                    set centre [expr {([lindex $bounds 0] + [lindex $bounds 1]) / 2.0 - [dict get $::register_mean $corner]}]
                    dict set sums $corner [expr {($count ? [dict get $sums $corner] : 0.0) + $centre}]
                }
                incr count
            }
        }
        set figures [dict get $::level_3_figures $buffer]
        set present [dict get $figures [[$buffer getMaster] getName]]
        set best ""
        set best_error 1e9
        dict for {master_name figure} $figures {
            set error 0.0
            dict for {corner sum} $sums {
                set move [expr {[dict get $figure $corner] - [dict get $present $corner]}]
                set error [expr {max($error, abs($sum / $count + $move))}]
            }
            if {$error < $best_error} {
                set best $master_name
                set best_error $error
            }
        }
        set move [dict map {corner arrival} [dict get $figures $best] {expr {$arrival - [dict get $present $corner]}}]
        $buffer swapMaster [[ord::get_db] findMaster $best]
        foreach tap $below {
            dict set ::upstream $tap $move
        }
    }
}

proc balance_taps {} {
    dict for {tap loads} $::tap_loads {
        set figures [dict get $::tap_figures $tap]
        set present [dict get $figures [[$tap getMaster] getName]]
        set best ""
        set best_cost {1e9 1e9}
        dict for {master_name figure} $figures {
            if {[dict get $figure slew] > $::tap_slew} {
                continue
            }
            set shift {}
            foreach corner [dict keys $::register_mean] {
                dict set shift $corner [expr {[dict get $figure $corner] - [dict get $present $corner] +
                    ([dict exists $::upstream $tap] ? [dict get $::upstream $tap $corner] : 0.0)}]
            }
            set worst 0.0
            set total 0.0
            set sizes {}
            foreach leaf $loads {
                lassign [leaf_choice $leaf $shift] leaf_master error
                set worst [expr {max($worst, $error)}]
                set total [expr {$total + $error}]
                lappend sizes $leaf $leaf_master
            }
            if {$worst < [lindex $best_cost 0] - 0.5 ||
                ($worst < [lindex $best_cost 0] + 0.5 && $total < [lindex $best_cost 1])} {
                set best [list $master_name $sizes]
                set best_cost [list $worst $total]
            }
        }
        if {$best eq ""} {
            utl::warn FLW 68 "[$tap getName]: no size within $::tap_slew ps of slew, size kept"
            continue
        }
        lassign $best master_name sizes
        $tap swapMaster [[ord::get_db] findMaster $master_name]
        foreach {leaf leaf_master} $sizes {
            $leaf swapMaster [[ord::get_db] findMaster $leaf_master]
        }
    }
}

# Offset of each leaf driver's registers from the register mean, the
# larger at either corner and either end of its window (leaf -> ps)
proc leaf_offsets {} {
    set offsets {}
    dict for {leaf window} $::windows {
        set offset 0.0
        dict for {corner bounds} $window {
            set mean [dict get $::register_mean $corner]
            set offset [expr {max($offset, $mean - [lindex $bounds 0], [lindex $bounds 1] - $mean)}]
        }
        dict set offsets $leaf $offset
    }
    return $offsets
}

# A leaf driver whose registers moved further from the mean in a round,
# by more than leaf_worse ps and to beyond leaf_hold ps, goes back to
# its master of the round before and keeps it from then on (::frozen).
# The sizes were measured behind full-size taps and one tap input slew,
# and a heavily loaded gate can then swing from one side of the mean to
# the other from round to round, which held rebuild 22's clock stage at
# its first round with every tap at full size. Returns the count put
# back.
set leaf_worse 2.0
set leaf_hold  12.0
set frozen {}
proc revert_worse_leaves {before offsets} {
    set count 0
    dict for {leaf offset} $offsets {
        if {![dict exists $before $leaf]} {
            continue
        }
        lassign [dict get $before $leaf] old_offset old_master
        if {$offset > $old_offset + $::leaf_worse && $offset > $::leaf_hold &&
            [[$leaf getMaster] getName] ne $old_master} {
            utl::info FLW 78 [format "%s back to %s: %.1f ps from the mean, %.1f ps the round before" \
                [$leaf getName] $old_master $offset $old_offset]
            $leaf swapMaster [[ord::get_db] findMaster $old_master]
            dict set ::frozen $leaf 1
            incr count
        }
    }
    return $count
}

proc tree_masters {} {
    set masters {}
    foreach inst [concat $::level_3 [dict keys $::tap_loads] [dict keys $::leaf_pins]] {
        dict set masters $inst [[$inst getMaster] getName]
    }
    return $masters
}

set best_spread 1e9
set before {}
for {set round 0} {1} {incr round} {
    detailed_placement -max_displacement {3000 400}
    estimate_parasitics -placement
    set spread [measure_balance]
    if {[revert_worse_leaves $before [leaf_offsets]] > 0} {
        detailed_placement -max_displacement {3000 400}
        estimate_parasitics -placement
        set spread [measure_balance]
    }
    set before [dict map {leaf offset} [leaf_offsets] {list $offset [[$leaf getMaster] getName]}]
    utl::info FLW 63 [format "balance round %d: register spread %.1f ps, mean %s, worst %s" $round $spread \
        [dict map {corner mean} $register_mean {format %.1f $mean}] $worst_leaf]
    if {$spread < $best_spread} {
        set best_spread $spread
        set best_round $round
        set best_masters [tree_masters]
    }
    if {$round == $balance_rounds} {
        break
    }
    balance_level_3
    balance_taps
}
if {$best_round != $balance_rounds} {
    dict for {inst master_name} $best_masters {
        $inst swapMaster [[ord::get_db] findMaster $master_name]
    }
    detailed_placement -max_displacement {3000 400}
    estimate_parasitics -placement
}
utl::info FLW 64 [format "balance keeps round %d, register spread %.1f ps" $best_round $best_spread]

# ----------------------------------------------------------------------
# SRAM lead
# ----------------------------------------------------------------------

# The last buffer of each branch is chosen so that the pin leads the
# register mean by sram_early_low to sram_early_high at every corner,
# and by as near the middle of that window as the sizes allow
set sram_early_low  5.0
set sram_early_high 25.0
set sram_sizes {
    BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
    BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
    BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
}
set pixel_stats [register_arrival_stats clk_pix]
set sram_centre [expr {($sram_early_low + $sram_early_high) / 2.0}]

proc early_offsets {arrivals} {
    set offsets {}
    dict for {corner arrival} $arrivals {
        dict set offsets $corner [expr {[lindex [dict get $::pixel_stats $corner] 0] - $arrival}]
    }
    return $offsets
}

# Worst distance of the lead from the middle of the window over the
# corners
proc sram_error {last} {
    set error 0.0
    foreach early [dict values [early_offsets [clock_pin_arrival [dict get $::sram_pins $last]]]] {
        set error [expr {max($error, abs($early - $::sram_centre))}]
    }
    return $error
}

proc trim_sram_branches {lasts} {
    set choices {}
    foreach last $lasts {
        dict set choices $last $::sram_sizes
    }
    apply_sizes [measure_sizes $choices sram_error] {distance_from 0.0}
    estimate_parasitics -placement
}

set sram_pins {}
foreach entry $sram_last {
    lassign $entry last pin
    dict set sram_pins $last $pin
}
trim_sram_branches [dict keys $sram_pins]

# A branch whose pin still leads by less than sram_early_low with its
# fastest last buffer moves its head one level up the tree and is
# trimmed again. The long west branches need it where the strip taps
# load their level 2 net.
set retry {}
dict for {last pin} $sram_pins {
    if {[tcl::mathfunc::min {*}[dict values [early_offsets [clock_pin_arrival $pin]]]] < $sram_early_low} {
        set head_input [[[[[$last findITerm A] getNet] getFirstOutput] getInst] findITerm A]
        set upper [[[[$head_input getNet] getFirstOutput] getInst] findITerm A]
        move_pins [list $head_input] [$upper getNet]
        lappend retry $last
    }
}
if {[llength $retry]} {
    estimate_parasitics -placement
    trim_sram_branches $retry
}
dict for {last pin} $sram_pins {
    utl::info FLW 61 [format "%s on %s, early by %s ps" $pin [[$last getMaster] getName] \
        [dict map {corner early} [early_offsets [clock_pin_arrival $pin]] {format %.1f $early}]]
}

# ----------------------------------------------------------------------
# clk_ctl root delay
# ----------------------------------------------------------------------

# The clk_ctl tree is much shorter than that of clk_pix, so SLVT delay
# stages at its root bring its mean arrival to that of clk_pix. Their
# delay scales from SS to FF while the wire of the clk_pix trunk does
# not, so the count is the one that leaves the smaller offset at the
# worse corner. The first stage also unloads the port's driving cell,
# so the delay of a stage is measured between the first and a later
# count, and the count is corrected once more from there.
set delay_cell   BUFx4_ASAP7_75t_SL
set ctl_pin_box  [[$block findBTerm clk_ctl] getBBox]
set ctl_location [list [$ctl_pin_box xMin] [expr {max([$ctl_pin_box yMin], [[$block getCoreArea] yMin])}]]
set ctl_stages   0

proc add_control_stage {} {
    set root_net [[[ord::get_db_block] findBTerm clk_ctl] getNet]
    set loads [lmap sink [net_sinks $root_net] {lindex $sink 0}]
    set stage [place_cell $::delay_cell clk_ctl_delay_$::ctl_stages {*}$::ctl_location]
    set net [clock_net clk_ctl_delay_$::ctl_stages]
    [$stage findITerm A] connect $root_net
    [$stage findITerm Y] connect $net
    move_pins $loads $net
    incr ::ctl_stages
}

proc remove_control_stage {} {
    incr ::ctl_stages -1
    set block [ord::get_db_block]
    set stage [$block findInst clk_ctl_delay_$::ctl_stages]
    set net [[$stage findITerm Y] getNet]
    set root_net [[$stage findITerm A] getNet]
    set loads [lmap sink [net_sinks $net] {lindex $sink 0}]
    odb::dbInst_destroy $stage
    move_pins $loads $root_net
    odb::dbNet_destroy $net
}

proc set_control_stages {count} {
    while {$::ctl_stages < $count} {
        add_control_stage
    }
    while {$::ctl_stages > $count} {
        remove_control_stage
    }
    estimate_parasitics -placement
}

proc control_lag {} {
    set control [register_arrival_stats clk_ctl]
    set lag {}
    dict for {corner stats} $::pixel_stats {
        dict set lag $corner [expr {[lindex $stats 0] - [lindex [dict get $control $corner] 0]}]
    }
    return $lag
}

# Count from COUNT that leaves the smallest worse-corner offset, with LAG
# measured at COUNT and STAGE the delay of one stage at each corner
proc best_stage_count {count lag stage} {
    set best $count
    set best_offset 1e9
    for {set candidate 1} {$candidate < 40} {incr candidate} {
        set offset 0.0
        dict for {corner value} $lag {
            set offset [expr {max($offset, abs($value - ($candidate - $count) * [dict get $stage $corner]))}]
        }
        if {$offset < $best_offset} {
            set best $candidate
            set best_offset $offset
        }
    }
    return $best
}

# The first guess takes 20 ps a stage at every corner
set_control_stages 1
set lag_first [control_lag]
set stage_guess [dict map {corner lag} $lag_first {expr {20.0}}]
set_control_stages [best_stage_count 1 $lag_first $stage_guess]
set later $ctl_stages
set lag_later [control_lag]
if {$later > 1} {
    set stage {}
    dict for {corner lag} $lag_first {
        dict set stage $corner [expr {($lag - [dict get $lag_later $corner]) / ($later - 1)}]
    }
    set_control_stages [best_stage_count $later $lag_later $stage]
}
utl::info FLW 62 [format "clk_ctl: %d root stages, lag on clk_pix %s ps" $ctl_stages \
    [dict map {corner lag} [control_lag] {format %.1f $lag}]]

# ----------------------------------------------------------------------
# Tree figures
# ----------------------------------------------------------------------

# How far the legalizer moved the H-tree buffers from their derived
# points, and the spread of the tap arrivals, which the H-tree must keep
# small
set moved 0.0
set moved_name ""
dict for {inst point} $derived_points {
    if {![regexp {^clk_pix_(h|tap)} [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]]
    if {$distance > $moved} {
        set moved $distance
        set moved_name [$inst getName]
    }
}
utl::info FLW 69 [format "H-tree buffers moved up to %.1f um (%s)" $moved $moved_name]
set tap_arrivals {}
foreach tap $taps {
    dict for {corner arrival} [clock_pin_arrival [pin_name [clock_output $tap]]] {
        dict lappend tap_arrivals $corner $arrival
    }
}
dict for {corner arrivals} $tap_arrivals {
    utl::info FLW 70 [format "%s tap outputs %.1f to %.1f ps" $corner \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
