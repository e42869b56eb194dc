==========================================
Placement of the units in release 1.1
==========================================

1 Mismatch
==========

The specification placed the units of the cell band from west to east in the
order of the data flow, with ``pdc_disparity``, the main-path delay and
``pdc_blend`` in the east half, and ``pdc_pd_locator``, ``pdc_gain_grid`` and
``pdc_classifier`` east of the window (section 8.3, and the register and
``clk_ctl`` sentences of sections 9.1 and 9.5). The flow holds no unit by a
region or group constraint, so the global placer sets every unit. The placed
picture of the release run, rebuild 22 (commit 8c30d0a), showed the disparity
unit in the west half and the gain grid in the south-east. The picture of
rebuild 1 had shown the same arrangement.

2 Decision
==========

For release 1.1 the specification describes the placement that the flow
builds, and the flow is left as it is. The release run starts from main, and
no placement input changes. Sections 8.3, 9.1 and 9.5 now give the measured
regions and the reason from the data flow, and three sentences of sections
8.1, 8.2 and 8.4 that put the locator east of the table macros and the control
pins at the middle were corrected. Region constraints were not tried. Whether
the planned placement, with the disparity unit in the east half, measures
better in bus wire length or in placed timing is therefore not known.

The placer draws each unit towards the macros, pins and units that it shares
the most nets with. The window takes the 140-net column from the read mux at
the centre pin channel, the classifier takes 161 nets of the window beside it,
the gain grid lies between its macro and the corrector, and the locator and
the control unit lie between the AXI4-Lite pins and the table macros. The
disparity unit, 8,698 cells, meets the rest of the design in 33 data and
configuration nets (22 from the window, 6 from the control unit, 5 of the
weight to the blend) besides its clock, enable and scan nets, so its
position costs little wire, and it fills the west half of the band.

3 Measurement
=============

scripts/bus_wires.tcl reads a placed database and reports the cells of each
unit with their centroid, bounding box and share in the west half, the
macros, and the nets between units. A net is followed through the top-level
repair buffers to its loads, and its length is the sum of the half-perimeters
of the nets on the way. Scan inputs are not counted as loads. It ran on
rebuild 22's placed database, read in place and not written, on one thread
in 16 s (``make bus-wires
BUS_DB=/var/cache/gauze-pdc/rebuild22build/flow/3_place.odb``). Run rebuild
23 had given an equal placed database from the same commit. The output
begins as follows.

::

    # core 2.16 2.16 305.59 155.52 um, west of x = 153.87 um is the west half
    # placement regions 0, placement groups 0
    unit                 cells sequential        x        y    x_min    y_min    x_max    y_max  west_%
    stream_in             1412        257     49.0     45.9      3.1     28.2     99.2    123.0   100.0
    window                2278        567    153.9     57.3     16.8     27.9    261.3     67.6    49.7
    gain_grid            16230       2801    216.4     33.8    103.1     11.7    290.8     61.7    14.1
    disparity             8698       1311     61.7     50.7      3.1     13.4    264.7     66.6    99.7
    blend                  922        109    283.9     64.8    155.3     46.6    303.1     69.8     0.0
    all sequential                   8946                                                          43.6

The planned and the built positions are compared below. Centroids are in um
from the lower-left corner of the die.

.. list-table::
   :header-rows: 1

   * - unit or group
     - planned (specification before this record)
     - built (rebuild 22, measured)
   * - ``pdc_disparity``
     - east half
     - west half, centroid 61.7, 50.7, 99.7% of cells west
   * - ``pdc_gain_grid``
     - east of the window
     - south-east, centroid 216.4, 33.8, 14.1% of cells west
   * - ``pdc_pd_locator``
     - east of the window and of the table macros
     - south, west of the table macros, centroid 102.7, 21.7
   * - ``pdc_classifier``
     - east of the window
     - beside the window, centroid 139.0, 55.9
   * - ``pdc_corrector``, ``pdc_blend``
     - east of the window, east half
     - as planned, centroids 225.9, 57.5 and 283.9, 64.8
   * - ``pdc_control``
     - south middle
     - south, west of the table macros, centroid 115.7, 19.9
   * - flops and clock gates
     - most east of the middle, in the window and the disparity trees
     - 56.4% east of the middle, 1,311 of the disparity unit in the west half

The bus lines of the same output are listed below.

::

    bus                  from                     to                 nets repeaters      total     mean  longest
    sram_read            line_buffer/bank*.macro  line_buffer        1440         0    89848.5     62.4    246.3
    line_to_window       line_buffer              window              140        74     8946.0     63.9    232.1
    window_to_classify   window                   classifier          161         1      880.0      5.5     25.0
    window_to_correct    window                   corrector            20        19     1783.0     89.1    128.0
    window_to_disparity  window                   disparity            22        22     2028.9     92.2    128.0
    window_to_main       window                   beat_delay           21        20     1908.7     90.9    128.0
    grid_to_correct      gain_grid                corrector            24         0      297.5     12.4     49.0
    disparity_to_blend   disparity                blend                 5         0      145.0     29.0     53.9

The three centre beat rows share one buffered tree for each bit, which runs
from the window west to the disparity unit and east to the corrector and the
main-path delay. The weight row is short because the output inverters of the
weight are placed beside the blend, while the weight registers stand just
east of the middle, so most of that wire is inside the disparity unit. The
placed timing of this placement at SS, from the stage summary of rebuild 22,
is given below.

::

    setup_wns              2.2 ps
    setup_tns              0.0 ps
    hold_wns               12.5 ps

The script's own stops were seen once. Definitions that name the disparity
unit by its module (tests/cases/bus_wires_bad) stop it with exit code 1,
which ``make bus-wires`` runs first.

::

    FAIL  unit pdc_disparity matches no cell in /var/cache/gauze-pdc/rebuild22build/flow/3_place.odb
    FAIL  bus window_to_disparity finds no net from window to pdc_disparity in /var/cache/gauze-pdc/rebuild22build/flow/3_place.odb
    FAIL  bus disparity_to_blend finds no net from pdc_disparity to blend in /var/cache/gauze-pdc/rebuild22build/flow/3_place.odb

A missing database and an unparsed definition line also stopped it with exit
code 1.

4 Not run
=========

No placement with region constraints was built, so neither the bus lengths
nor the placed timing of the planned arrangement were measured. The lengths
are half-perimeter estimates on the placed database, not routed lengths, and
the script was not run on a clock-stage or routed database. ``make
bus-wires`` is not part of CI. The comment in flow/gauze_pdc/floorplan.tcl
that has the table macro pins face the locator still reads so, because no
flow script was changed for this release.
