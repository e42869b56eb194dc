# ----------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, pins, taps and power grid of gauze_pdc
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc instances_of {master_name} {
    set names {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Core area from the frozen cell area and the macro sizes. The outline is
# fixed at the RTL freeze, so a later netlist only reports its own area
# (rebuild 39 took 7,337.5 um2 and left the die area above its limit).
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($frozen_cell_area + $macro_area) / $utilization}]

set site        [[lindex [[ord::get_db] getLibs] 0] findSite $kit_site]
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]

# Height in steps of eight rows (2.16 um), which keeps the north macro
# row on the M4 track pitch when it is flush with the core edge
set core_height [expr {8 * $row_height * round(sqrt($core_area / $aspect) / (8 * $row_height))}]
set core_width  [expr {$site_width * round($core_area / $core_height / $site_width)}]

# The die is the 2:1 rectangle, in whole rows, of the area that the core
# and a margin on every side would take. The core keeps its southwest
# margin, so tracks and rows fall as before. The east margin takes the
# extra width and the north margin shrinks, since no pin lies on the north
# edge and nothing is routed beyond the line-buffer row.
set margin_area [expr {($core_width + 2 * $die_margin) * ($core_height + 2 * $die_margin)}]
set die_height  [expr {$row_height * round(sqrt($margin_area / $aspect) / $row_height)}]
set die_width   [expr {$aspect * $die_height}]
if {$die_height < $core_height + $die_margin || $die_width < $core_width + 2 * $die_margin} {
    utl::error FLW 14 [format "die %.3f x %.3f um does not hold the core %.3f x %.3f um" \
        $die_width $die_height $core_width $core_height]
}

utl::info FLW 10 [format "cell area %.1f um2 (%.1f um2 at the freeze), macro area %.1f um2" $cell_area $frozen_cell_area $macro_area]
utl::info FLW 11 [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $kit_site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]

source $kit_dir/openRoad/make_tracks.tcl

set core      [$block getCoreArea]
set core_llx  [microns [$core xMin]]
set core_lly  [microns [$core yMin]]
set core_urx  [microns [$core xMax]]
set core_ury  [microns [$core yMax]]
set core_mid  [expr {($core_llx + $core_urx) / 2}]

# ----------------------------------------------------------------------
# Line-buffer macros
# ----------------------------------------------------------------------

# Six macros in one row on the north edge, as three pairs. The first of
# each pair is mirrored, so both face a shared pin channel, and the pairs
# abut at their pinless edges.
set line_macros [instances_of fakeram7_256x256]
if {[llength $line_macros] != 6} {
    utl::error FLW 12 "expected 6 fakeram7_256x256, found [llength $line_macros]"
}
lassign [master_size fakeram7_256x256] line_width line_height

set pair_width  [expr {2 * $line_width + $pin_channel}]
set row_length  [expr {3 * $pair_width}]
set row_west    [expr {$core_mid - $row_length / 2}]
set row_south   [expr {$core_ury - $line_height}]

set channels {}
foreach {first second} $line_macros pair {0 1 2} {
    set pair_west [expr {$row_west + $pair * $pair_width}]
    place_macro -macro_name $first  -location [list $pair_west $row_south] -orientation MY
    place_macro -macro_name $second -location [list [expr {$pair_west + $line_width + $pin_channel}] $row_south] -orientation R0
    lappend channels [list [expr {$pair_west + $line_width}] $row_south [expr {$pair_west + $line_width + $pin_channel}] $core_ury]
}

# ----------------------------------------------------------------------
# Grid and mask macros
# ----------------------------------------------------------------------

# Both abut the south edge at the middle, mask to the west, and both are
# mirrored so that their pins face east, the grid macro's towards the gain
# grid. A strip on each pin side is left for their delay cells.
set grid_macro [instances_of fakeram_256x64]
set mask_macro [instances_of fakeram7_128x64]
if {[llength $grid_macro] != 1 || [llength $mask_macro] != 1} {
    utl::error FLW 13 "expected one fakeram_256x64 and one fakeram7_128x64"
}
lassign [master_size fakeram_256x64]  grid_width grid_height
lassign [master_size fakeram7_128x64] mask_width mask_height

set table_length [expr {$mask_width + $pin_strip + $grid_width + $pin_strip}]
set mask_west    [expr {$core_mid - $table_length / 2}]
set grid_west    [expr {$mask_west + $mask_width + $pin_strip}]
place_macro -macro_name $mask_macro -location [list $mask_west $core_lly] -orientation MY
place_macro -macro_name $grid_macro -location [list $grid_west $core_lly] -orientation MY
lappend channels [list [expr {$mask_west + $mask_width}] $core_lly $grid_west [expr {$core_lly + $mask_height}]]
lappend channels [list [expr {$grid_west + $grid_width}] $core_lly [expr {$grid_west + $grid_width + $pin_strip}] [expr {$core_lly + $grid_height}]]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

# Soft blockages keep the placer out of the pin channels and strips but
# let the repair and hold buffers of the macro pins in
foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# The standard-cell band lies below the macro row
set band_low     $core_lly
set band_high    [expr {$row_south - $macro_halo}]
set band_quarter [expr {($band_high - $band_low) / 4}]
set side_low     [expr {$band_low + $band_quarter}]
set side_high    [expr {$band_high - $band_quarter}]

set_io_pin_constraint -region [format "left:%.3f-%.3f" $side_low $side_high] \
    -pin_names [get_ports s_axis_*]
set_io_pin_constraint -region [format "right:%.3f-%.3f" $side_low $side_high] \
    -pin_names [get_ports m_axis_*]

# Clocks and resets at the southwest corner, the scan ports next to
# them, the control port west of the grid and mask macros
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $core_llx [expr {$core_llx + 4}]] \
    -pin_names [get_ports {clk_pix clk_ctl rst_pix_n rst_ctl_n}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$core_llx + 5}] [expr {$core_llx + 20}]] \
    -pin_names [get_ports scan_*]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$core_llx + 0.2 * $core_width}] [expr {$mask_west - 10}]] \
    -pin_names [get_ports s_axil_*]

place_pins -hor_layers M4 -ver_layers M5

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell -distance $tap_distance \
    -tapcell_master $kit_tap_cell \
    -endcap_master $kit_tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5/M6 straps at twice the kit's pitch, and an M8/M9 mesh
# that carries the block pins. The grid generator joins only adjacent
# strap layers, so narrow M7 straps under the M9 ones join M6 to M8.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 5.28  -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.656 -pitch 21.6 -offset 5.928
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M5 break the cut spacing of the kit's rules,
# so the cut pitch is set by hand
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros are reached from M5 straps over their M4 supply bars. The core
# straps cross each line-buffer macro three or four times a net.
define_pdn_grid -name line_macros -voltage_domains CORE -macro -cells fakeram7_256x256 \
    -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid line_macros -layers {M4 M5}

# The table macros are only 16.72 um wide, so the core pitch lands only
# one VSS strap on each, and their clock pins draw nearly as much as a
# line-buffer macro's. They get their own M5 and M6 straps at half the
# core pitch, three or more of each net, joined to the M7 straps above.
define_pdn_grid -name table_macros -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_128x64} \
    -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe  -grid table_macros -layer M5 -width 0.12  -spacing 2.58  -pitch 5.4 -offset 1.6
add_pdn_stripe  -grid table_macros -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.35
add_pdn_connect -grid table_macros -layers {M4 M5}
add_pdn_connect -grid table_macros -layers {M5 M6}
add_pdn_connect -grid table_macros -layers {M6 M7} -cut_pitch 0.078

pdngen
