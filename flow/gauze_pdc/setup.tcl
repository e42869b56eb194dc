# ----------------------------------------------------------------------
# setup.tcl
# Block settings of the gauze_pdc flow
# ----------------------------------------------------------------------

set design       gauze_pdc
set build_dir    [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads      8

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

set candidates   [expr {[info exists ::env(DISPARITY_CANDIDATES)] ? $::env(DISPARITY_CANDIDATES) : 7}]

# The first flavour gives the flops and the clock buffers
set flavours     {RVT LVT SLVT}

set macros       {fakeram7_256x256 fakeram_256x64 fakeram7_128x64}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set utilization  0.54

# Standard-cell area of the synthesis at the RTL freeze (commit b67291c),
# which fixes the outline
set frozen_cell_area 7307.4
set aspect       2.0
set die_margin   2.16

# Pin channel of a line-buffer pair and pin strip of a table macro
set pin_channel  20.0
set pin_strip    5.0
set macro_halo   2.0

# Tap spacing inside the kit's 30 um reach
set tap_distance 25

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# The router gives the clock range only to clock nets that reach no
# register, so the trunks, H-tree, taps and SRAM branch heads keep to M6 and
# M7 while the leaf nets keep the signal range (run grt clock 12)
set signal_layers {M2 M7}
set clock_layers  {M6 M7}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density  0.62
set setup_margin   0
set scan_chains    8
