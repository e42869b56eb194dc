=============================
gauze_pdc integration notes
=============================

1 Block
=======

gauze_pdc is delivered as one flat hard macro in ASAP7, closed for 1.1 GHz at
SS (0.63 V, 100 C). The application processor places it twice, once for the
main camera and once for the ultra-wide camera, and both copies use the same
views. Each copy sits with its southwest corner beside the clock generator of
its own sensor receiver. The function and the ports are defined in the
gauze_pdc block specification and in the gauze_pdc interface document.

These notes describe release 1.6 of the block (commit 648e4d4), which is
signed off. The release record holds its runs. The figures below name the
run that measured them, and the table of flow runs lists every run.

2 Outline and placement
=======================

2.1 Outline
-----------

The outline is fixed and 2:1 (gauze_pdc block specification, section 8.1).
The core is inset from the die edge by 2.16 um on the west and south edges,
5.994 um on the east edge and 0.27 um on the north edge. The pins lie on the
die edge.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 311.580 x 155.790 um (48,541 um2)
   * - core
     - 303.426 x 153.360 um, lower left corner at (2.160, 2.160) um
   * - standard-cell rows
     - 568 rows of 0.27 um on the site ``asap7sc7p5t``
   * - macros inside
     - six ``fakeram7_256x256`` in a row on the north edge, ``fakeram7_128x64``
       and ``fakeram_256x64`` on the south edge near the middle

2.2 Orientation and grid
------------------------

Both copies are placed unrotated (R0). A flip would move the clock pins away
from the southwest corner or the stream input away from the receiver, and a
rotation would put the M4 pins on edges whose routing direction is vertical.

The block's pins lie on the M4 and M5 tracks (pitch 0.048 um, offset
0.012 um), and its rows on the 0.054 um site and 0.27 um row pitch. The origin
of each copy must therefore lie on a multiple of 0.432 um in x and 2.16 um in
y of the parent's grid, so that the pins stay on the parent's tracks. The
parent's own rows beside the block need their own end caps and taps, because
the block's taps lie inside its core.

2.3 Keep-outs
-------------

The LEF abstract blocks every layer that the block uses, from M1 to M9, over
the whole outline, so the parent routes nothing across the block. The parent
keeps a placement halo of at least 2 um around each copy, as the block keeps
around its own macros, so that the pin wires on M4 and M5 can leave the edge
without meeting standard cells of the parent.

3 Pins
======

3.1 Signal pins
---------------

Every signal pin is a 0.024 um wide rectangle on the die edge. The pins are
placed by interface as listed below, with coordinates from the die origin.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - span (um)
   * - ``s_axis_*`` (24 pins)
     - west
     - M4
     - y from 50.40 to 52.63
   * - ``m_axis_*`` (24 pins)
     - east
     - M4
     - y from 50.40 to 52.63
   * - ``s_axil_*`` (114 pins)
     - south
     - M5
     - x from 62.88 to 122.14
   * - ``clk_ctl``, ``rst_pix_n``, ``rst_ctl_n``, ``clk_pix``
     - south
     - M5
     - x at 5.868, 5.964, 6.060 and 6.156, at the southwest corner
   * - ``scan_in[7:0]``
     - south
     - M5
     - x from 7.21 to 7.88
   * - ``scan_en``, ``scan_out[7:0]``
     - south
     - M5
     - x from 21.32 to 22.09

``clk_pix`` and ``clk_ctl`` enter at the southwest corner, beside the
receiver's clock generator, and the reset pins lie between them. The block
has no clock or reset synchronizer of its own (section 6).

3.2 Supply pins
---------------

``VDD`` and ``VSS`` are the M9 straps of the block's grid, 14 of each net,
1.6 um wide at a pitch of 21.6 um for each net, running north to south over
the whole core (y from 2.151 to 155.529 um). The first ``VSS`` strap lies at
x = 6.76 um and the first ``VDD`` strap at x = 9.96 um. The parent feeds these
straps from its grid above M9 or from their ends.

4 Power
=======

4.1 Supply and power
--------------------

The block has one supply, ``VDD``, at the kit's nominal voltages (0.63 V at
SS, 0.7 V at TT, 0.77 V at FF), and no power domain or switch. The power on
the sustained workload at TT is listed below. The SRAM figures are estimates,
because the fakeram Liberty is typical only and the macros have no layout.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - total, sustained workload, TT
     - 61.42 mW (about 88 mA on each rail)
     - rebuild 43 (release 1.6)
   * - of which SRAM macros (estimate)
     - 44.9 mW
     - rebuild 43 (release 1.6)
   * - of which clock network
     - 7.1 mW
     - rebuild 43 (release 1.6)
   * - SRAM powers counted for IR drop
     - 3.0 mW for each ``fakeram7_256x256``, 1.2 mW for ``fakeram_256x64``,
       0.8 mW for ``fakeram7_128x64``
     - specification, section 10.2

The standard-cell leakage before and after the threshold-voltage recovery is
recorded in the gauze_pdc leakage record.

4.2 Static drop budget
----------------------

The static drop limit of the specification is 3% of the supply on each rail
for the block alone, analysed at TT with the block's M9 straps as ideal
sources. The drop of the chip grid up to those straps adds to it, so the
parent's grid gets the chip's total static budget less the block's share.
The block's measured drop is listed below.

.. list-table::
   :header-rows: 1

   * - rail
     - block limit
     - measured
     - run
   * - ``VDD``
     - 3% (21 mV at 0.7 V)
     - 1.34%, at ``pd_locator/mask_memory.macro``
     - rebuild 43 (release 1.6)
   * - ``VSS``
     - 3% (21 mV at 0.7 V)
     - 2.00%, at ``sram_clock_5_pin``
     - rebuild 43 (release 1.6)

Both rails of release 1.6 stay within the block's 3%, so the parent's grid
takes the chip's static budget less 3% on each rail.

5 Clocks
========

5.1 Clock pins
--------------

``clk_pix`` (909 ps) and ``clk_ctl`` (1,818 ps) are separate pins. ``clk_ctl``
must be a phase-aligned half-rate copy of ``clk_pix``, with each of its rising
edges on a rising edge of ``clk_pix``, because every path between the two
domains is timed over one pixel period and no synchronizer is used. Both pins
are driven in the constraints by ``BUFx2_ASAP7_75t_R``.

Inside the block, the ``clk_ctl`` tree is delayed at its root so that its mean
register arrival matches that of ``clk_pix`` within 30 ps. The parent must
therefore bring both clocks to the pins from one generator with their rising
edges aligned. The offset between the two pins adds directly to the paths
between the domains. The clock figures that bear on the alignment are listed
below.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - ``clk_ctl`` mean against ``clk_pix`` mean
     - 10.2 ps at SS, 2.9 ps at FF
     - rebuild 43 (release 1.6)
   * - mean clock arrival at the ``clk_pix`` port registers, as the sign-off
       clocks check measures it
     - 254.9 ps at SS, 179.2 ps at FF
     - rebuild 43 (release 1.6)

A ``clk_ctl`` pin edge later than the ``clk_pix`` edge by ``t`` takes ``t``
from the hold slack of the paths from ``clk_pix`` to ``clk_ctl`` and from the
setup slack of the paths from ``clk_ctl`` to ``clk_pix``, and an earlier edge
does the reverse. The pin offset must stay within the smaller of the two
slacks in each direction, at each corner. The worst slacks of the register
paths between the domains are listed below, from the final database and its
SPEF with the functional constraints, which hold the setup and hold
uncertainty (scripts/crossing_slack.tcl, run rebuild 43, release 1.6).

.. list-table::
   :header-rows: 1

   * - paths
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - ``clk_pix`` to ``clk_ctl``
     - 261.0 ps
     - 39.3 ps
     - 560.3 ps
     - 8.8 ps
   * - ``clk_ctl`` to ``clk_pix``
     - 13.4 ps
     - 61.3 ps
     - 451.0 ps
     - 10.4 ps

The block therefore allows a ``clk_ctl`` pin edge up to 8.8 ps later than
the ``clk_pix`` edge (hold of the paths from ``clk_pix`` to ``clk_ctl`` at
FF) and up to 10.4 ps earlier (hold of the paths from ``clk_ctl`` to
``clk_pix`` at FF). The parent's own clock uncertainty at the pins counts
within these figures.

5.2 Insertion delay
-------------------

The Liberty views carry the block's insertion delay in their arcs, so the
parent's clock tree balances each copy at its clock pins against the arcs of
the views. The insertion delay target of the specification is at most 350 ps
with 80 ps of skew. In release 1.6 the latest clock arrival was 295.7 ps at
SS and 214.1 ps at FF, with 41.0 ps and 38.5 ps of skew over registers and
SRAM clock pins (run rebuild 43, project clock script). A top balanced to the
views of an earlier stage would be off by the difference, so the views of the
final database are used.

6 Resets and modes
==================

6.1 Reset sequencing
--------------------

``rst_pix_n`` and ``rst_ctl_n`` are synchronous and active low, and each is
sampled by the clock of its domain. The block has no reset synchronizer, so
the parent drives each reset from a synchronizer on its own clock, beside the
clock generator at the southwest corner. The reset ports are timed as
synchronous inputs (section 7). The sequence is as follows:

#. Both clocks run, and both resets are asserted together at power-up,
   because the stretch of the pixel reset uses the phase flop of ``clk_ctl``.
#. Each reset is released by a synchronizer on its own clock.
#. Either reset may later be asserted alone, in mid-traffic. A pixel reset of
   one ``clk_pix`` cycle is enough, because the block stretches it to at
   least two pixel clocks.
#. Both resets are asserted before ``scan_en`` falls at the end of a scan
   shift and released after it, because the flops hold scan data.

The effect of each reset alone at the ports is given in the gauze_pdc
interface document, section 5.

6.2 Scan chains
---------------

Every flop is a scan flop on one of eight chains, stitched by placement
order. The chain lengths below are those of the final netlist of run
rebuild 43 (release 1.6), as the project's scan flush traced them.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - ports
     - flops
   * - 0 to 6
     - ``clk_pix``
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - 1,227 or 1,228 each
   * - 7
     - ``clk_ctl``
     - ``scan_in[7]``, ``scan_out[7]``
     - 282

The scan flop ``SDFHx1`` has only an inverted output, so chain ``i`` of ``n``
flops delivers ``scan_in[i]`` at ``scan_out[i]`` after ``n`` clocks, inverted
when ``n`` is odd. The parent connects the chains to its test controller,
keeping chain 7 on the ``clk_ctl`` domain of the tester, and holds ``scan_en``
low in functional operation.

6.3 Shift mode
--------------

In the shift mode ``scan_en`` is high and both clocks run at 100 MHz from the
tester, rising together. Every clock gate passes its clock. Every SRAM chip
enable is held low while ``scan_en`` is high and while the pixel reset is
asserted, so a shift writes no memory. With the pixel reset asserted as
``scan_en`` falls, the first ``clk_pix`` edge after the shift clears the scan
data from the flops and writes no memory either. Every port then has
3,000 ps of input and output delay against its clock (section 7), and hold is
closed at FF in this mode too.

7 Port budgets
==============

7.1 Functional mode
-------------------

The block was closed to the budgets below. Each counts from the mean clock
arrival at the block's port registers, not from the clock pin, and the minimum
delay of every port is 0 ps. Inputs are driven by ``BUFx2_ASAP7_75t_R``. The
parent must launch and capture within these budgets at SS.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ps)
     - output delay (ps)
     - output load (fF)
   * - ``s_axis_*``
     - ``clk_pix``
     - 360
     - 360 (``s_axis_tready``)
     - 4
   * - ``m_axis_*``
     - ``clk_pix``
     - 450 (``m_axis_tready``)
     - 450
     - 10
   * - ``s_axil_*``
     - ``clk_ctl``
     - 820
     - 820
     - 6
   * - ``rst_pix_n``
     - ``clk_pix``
     - 270
     - none
     - none
   * - ``rst_ctl_n``
     - ``clk_ctl``
     - 545
     - none
     - none
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk_pix``
     - 450
     - 450
     - 6
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_ctl``
     - 900
     - 900
     - 6

The ready inputs pass one mux level before their register, and their input
delay is that of their interface. Port registers lie within 25 ps of the mean
register arrival as specified, and the sign-off clocks check measured a port
skew of 14.4 ps at SS in run rebuild 43 (release 1.6).

7.2 Shift mode
--------------

Every port has an input and output delay of 3,000 ps against its clock at
100 MHz, a minimum delay of 0 ps, and the drivers and loads of section 7.1.

8 Views
=======

8.1 Deliverables
----------------

``make views`` writes the timing and abstract views from the final database,
and ``make gds`` streams the layout. The views and the way each was made are
listed below. The paths are those of the build folder.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - layout
     - ``6_final.gds``
     - KLayout, from ``6_final.def`` with the kit's cell layouts. The SRAM
       macros are empty cells, because the kit has no layout for them, and
       the parent merges the memory layouts.
   * - abstract
     - ``views/gauze_pdc.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` in the final stage
   * - netlist
     - ``views/gauze_pdc.v``
     - ``write_verilog`` in the final stage, with scan chains and the
       threshold-voltage recovery in
   * - parasitics
     - ``views/gauze_pdc.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - ``extract_parasitics`` with the kit's rules. The kit has one rule set,
       so the three files are the same extraction under each corner's name.
   * - timing models
     - ``views/gauze_pdc_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``write_timing_model``, one session for each corner with that corner
       alone loaded, from the functional constraints without their driving
       cell
   * - constraints
     - ``views/gauze_pdc.func.sdc``, ``views/gauze_pdc.shift.sdc``
     - copies of the block's constraints by mode

8.2 Corners
-----------

Each Liberty view is written from the kit's cell Liberty of its corner, listed
below. The fakeram Liberty is typical only and serves every corner, with the
10% derate of the constraints on its cells, so the macro arcs of every view
are estimates.

.. list-table::
   :header-rows: 1

   * - corner
     - process
     - voltage
     - temperature
     - use
   * - SS
     - slow
     - 0.63 V
     - 100 C
     - setup
   * - TT
     - typical
     - 0.70 V
     - 25 C
     - power and IR drop
   * - FF
     - fast
     - 0.77 V
     - 0 C
     - hold

Each view is written with one corner loaded, because with several loaded the
fast view takes the slow clock to output and hides hold misses at the level
above. The views leave out the input driving cell, which belongs to the
parent and would otherwise be counted into every arc.

9 Timing at the parent
======================

The parent times these paths across the boundary of each copy, with the
Liberty views at SS for setup and at FF for hold:

- the stream input from the receiver to ``s_axis_*`` and ``s_axis_tready``
  back, on ``clk_pix``
- the stream output from ``m_axis_*`` to the demosaic block and
  ``m_axis_tready`` back, on ``clk_pix``
- the control port ``s_axil_*`` on ``clk_ctl``
- the reset paths from the parent's reset synchronizers to ``rst_pix_n`` and
  ``rst_ctl_n``
- the alignment of ``clk_ctl`` to ``clk_pix`` at the pins (section 5.1)

The views model only the paths that reach the ports, so the block's own
register-to-register paths are not seen at the parent. A flat run with the
final netlist and the SPEF of each copy (read with ``read_spef -path``) covers
them. Flat timing can read hold inside a block a few ps worse than the block
alone, because the parent's clock pin slew differs from that of the driving
cell in the block's constraints, and the block's hold closure keeps a margin
for it (gauze_pdc block specification, section 11.6).

Every Liberty view is written from the functional constraints, which hold
``scan_en`` at 0, so no view models the shift mode. The shift mode, with the
scan paths to ``scan_in`` and from ``scan_out`` and the ``scan_en`` path, is
timed in the flat run, with the final netlist, the SPEF and the shift-mode
constraints.
