# ----------------------------------------------------------------------
# asap7.tcl
# ASAP7 kit files and cell names
# ----------------------------------------------------------------------

set kit_dir     $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_lef_dir $kit_dir/lef

# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

# Flavour tags as they end the cell names
set kit_vt_tag [dict create RVT R LVT L SLVT SL]

# Standard-cell Liberty of one corner (SS, TT, FF) for a list of flavours
proc kit_cell_liberty {corner flavours} {
    set files {}
    foreach vt $flavours {
        foreach group {AO INVBUF OA SIMPLE} {
            set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
            lappend files $::kit_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
        }
        lappend files $::kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# The fakeram views are typical only and serve every corner
proc kit_macro_liberty {masters} {
    set files {}
    foreach master $masters {
        lappend files $::kit_lib_dir/$master.lib
    }
    return $files
}

# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

set kit_tech_lef $kit_lef_dir/asap7_tech_1x_201209.lef

proc kit_cell_lef {flavours} {
    set files {}
    foreach vt $flavours {
        lappend files $::kit_lef_dir/asap7sc7p5t_28_[dict get $::kit_vt_tag $vt]_1x_220121a.lef
    }
    return $files
}

proc kit_macro_lef {masters} {
    set files {}
    foreach master $masters {
        lappend files $::kit_lef_dir/$master.lef
    }
    return $files
}

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

set kit_site         asap7sc7p5t
set kit_tap_cell     TAPCELL_ASAP7_75t_R
set kit_tie_high     {TIEHIx1_ASAP7_75t_R H}
set kit_tie_low      {TIELOx1_ASAP7_75t_R L}
set kit_buffer       {BUFx2_ASAP7_75t_R A Y}
set kit_scan_flop    SDFHx1_ASAP7_75t_R

# Fractional-drive cells crowd the pin access, so the kit keeps them out.
# DFFHQx4 has no scan twin and the latches and asynchronous flops have no
# place in this design, so mapping to them fails instead.
set kit_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*
}

# Extraction values for M8 and M9, which the kit leaves without
# resistance, in ohm per square
set kit_upper_layer_rc {M8 8.4e-3 M9 8.9e-3}

# ----------------------------------------------------------------------
# Router rules
# ----------------------------------------------------------------------

# The kit's design rules ask 23 nm corner to corner between two V1 cuts
# whose M2 ends 5 nm past them (V1.S.2), where its technology LEF gives
# the router only 18 nm between any two V1 cuts. Pin access points off the
# M1 track left V1 pairs 20.6 nm apart corner to corner on neighbouring M2
# tracks, at one to five places a run (rebuilds 16 and 17). The router is
# given 23 nm between every two V1 cuts: stricter than the rule, which
# allows 18 nm to cuts that face each other.
set kit_v1_cut_spacing 23

proc kit_router_rules {} {
    set layer [[ord::get_db_tech] findLayer V1]
    set rules [$layer getV54SpacingRules]
    if {[llength $rules] != 1} {
        utl::error FLW 107 "the kit's V1 layer has [llength $rules] cut spacing rules, not one"
    }
    set rule [lindex $rules 0]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set spacing [expr {round($::kit_v1_cut_spacing * $dbu / 1000.0)}]
    if {[$rule getSpacing] != $spacing} {
        utl::info FLW 108 [format "V1 cut spacing for the router: %.3f um, was %.3f um" \
            [expr {double($spacing) / $dbu}] [expr {double([$rule getSpacing]) / $dbu}]]
        $rule setSpacing $spacing
    }
}
