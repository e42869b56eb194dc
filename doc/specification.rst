=================================
gauze_pdc block specification
=================================

1 Overview
==========

gauze_pdc corrects the phase-detection (PD) pixels of a RAW10 Bayer stream and
remosaics the sparse 2x1 on-chip-lens (OCL) pairs back into the Bayer pattern.
It sits in the camera ISP of the application processor, which places it twice
(main and ultra-wide cameras). It is one flat hard macro in ASAP7, closed at
1.1 GHz at SS, 0.63 V, 100 C.

The sensor is 8,192 x 6,144 pixels. Two horizontally adjacent pixels share one
lens and both carry a green filter. The even column of such a pair is its left
pixel (L) and the odd column its right pixel (R). Pairs repeat on a 128-row by
64-column pattern, with one pair every 8 columns on a pair row. Both pixels of a
pair arrive in the same stream beat.

The stream enters at two pixels per clock on ``clk_pix`` (909 ps) and leaves with
a fixed latency of two line periods plus a few tens of clocks. Software
configures the block and loads its two tables over AXI4-Lite on ``clk_ctl``
(1,818 ps), a phase-aligned half-rate clock.

2 Function
==========

2.1 Coordinates and notation
----------------------------

A frame has ``W`` columns and ``H`` rows, both taken from the configuration at
the start of frame (section 5). Pixel ``P(y, x)`` is the input value at row
``y`` and column ``x``. Beat ``k`` of a row carries columns ``2k`` and
``2k + 1``, so a row has ``B = W / 2`` beats.

Rows and columns outside the frame are mirrored about the edge pixel, which
keeps the Bayer colour of every position.

.. code-block:: text

   mirror(i, n) = -i            for i < 0
                = 2(n - 1) - i  for i > n - 1
                = i             otherwise

``V(y, x)`` is ``P(mirror(y, H), mirror(x, W))``.

A position is a green site when ``(x + y) mod 2`` differs from
``CTRL.green_even``. The bit is 0 for RGGB and BGGR, where green sits at odd
``x + y``, and 1 for GRBG and GBRG.

The PD mask bit ``M(y, x)`` is bit ``x mod 64`` of mask word ``y mod 128``,
taken at the mirrored coordinates. Beat ``k`` of row ``y`` is a pair beat when
``M(y, 2k)`` and ``M(y, 2k + 1)`` are both set. A pixel whose mask bit is set is
a PD pixel, whether or not its beat is a pair beat. Because the mask is read at
mirrored coordinates, an end point that mirrors onto a PD pixel (in row 1 or
column 1, for example) makes its direction unusable.

All arithmetic below is on unsigned integers, and ``>>`` truncates. Results
round half up where a constant is added before the shift, and ``sat10(v)`` is
``min(v, 1023)``.

2.2 Gain and threshold grid
---------------------------

The grid table holds 16 x 16 nodes. Node ``(ix, iy)`` is table word
``iy * 16 + ix``. Each node has four fields: the left gain and the right gain
(unsigned 2.10, so 1024 is unity), the flat threshold and the edge threshold
(10 bits each).

The grid is sampled once per beat, at the beat's even column ``x = 2k`` and row
``y``. The step registers are unsigned 0.16 increments per column and per row.

.. code-block:: text

   px  = x * STEP_X                  py  = y * STEP_Y
   ix  = px >> 16                    iy  = py >> 16
   fx  = (px >> 12) & 15             fy  = (py >> 12) & 15
   if ix >= 15: ix = 15, fx = 0      if iy >= 15: iy = 15, fy = 0
   ix1 = min(ix + 1, 15)             iy1 = min(iy + 1, 15)

   top = F(ix, iy ) * (16 - fx) + F(ix1, iy ) * fx
   bot = F(ix, iy1) * (16 - fx) + F(ix1, iy1) * fx
   f   = (top * (16 - fy) + bot * fy + 128) >> 8

The same interpolation gives ``gain_left``, ``gain_right``, ``flat_threshold``
and ``edge_threshold`` for the beat. The default steps (120 and 160) span the
grid across an 8,192 x 6,144 frame, so the last column and row sit at node 14
with weight 15/16 towards node 15.

2.3 Texture classifier and corrector
------------------------------------

Both pixels of a pair beat are classified, each at its own position ``(y, x)``.
Four directions are tried, each with two same-colour end points at distance 2.

.. list-table::
   :header-rows: 1

   * - direction
     - end point a
     - end point b
   * - H
     - (y, x - 2)
     - (y, x + 2)
   * - V
     - (y - 2, x)
     - (y + 2, x)
   * - D1
     - (y - 2, x - 2)
     - (y + 2, x + 2)
   * - D2
     - (y - 2, x + 2)
     - (y + 2, x - 2)

A direction is usable when neither end point is a PD pixel. For a usable
direction ``d``, ``grad_d = |V(a) - V(b)|`` and ``I_d = (V(a) + V(b) + 1) >> 1``.
The interpolation direction ``dmin`` is the usable direction with the smallest
gradient, the first in the order H, V, D1, D2 on a tie. ``gmax`` is the largest
gradient over the usable directions.

The class of the pixel follows from the interpolated thresholds.

.. list-table::
   :header-rows: 1

   * - class
     - condition (first that holds)
   * - flat
     - no usable direction, or ``gmax < flat_threshold``
   * - edge
     - ``gmax >= edge_threshold``
   * - texture
     - otherwise

The gain value of the pixel is ``G = sat10((V(y, x) * gain + 512) >> 10)``,
with ``gain_left`` for an even column and ``gain_right`` for an odd column. The
interpolated value is ``I = I_dmin``. The corrected value ``C`` is ``G`` for a
flat pixel, ``I`` for an edge pixel and ``(G + I + 1) >> 1`` for a texture pixel.

2.4 Disparity search
--------------------

The disparity search runs on every beat of the centre row. ``L_k`` and ``R_k``
are the raw even and odd pixels of beat ``k``. Pairs lie four beats apart, so
five pairs span beats ``k - 8`` to ``k + 8``. With ``N = DISPARITY_CANDIDATES``
and ``h = (N - 1) / 2``, the sum of absolute differences for shift ``s`` in
``-h .. h`` is

.. code-block:: text

   SAD(s) = sum over j = -2 .. 2 of t(k + 4j, k + 4j + 4s)
   t(a, b) = 0             when a < 0 or a >= B
           = 1023          when 0 <= a < B and (b < 0 or b >= B)
           = |L_a - R_b|   otherwise

A left sample outside the row adds nothing, and it does so for every shift, so
the padding favours no shift. A right sample outside the row costs the largest
difference, so a shift that reaches past the row end never wins on padding
alone. The minimum select takes the first smallest SAD in the order
``s = 0, -1, +1, -2, +2`` and so on, giving ``min_sad`` and the best shift
``s_best``. A tie therefore goes to the shift nearest zero, so a flat, matched
row keeps its full weight at every ``DISPARITY_CANDIDATES``. The confidence
weight is

.. code-block:: text

   penalty = (min_sad >> CONF.sad_shift) + |s_best| * CONF.shift_penalty
   w       = 16 - min(penalty, 16)

2.5 Blend and output
--------------------

With ``CTRL.enable`` set, each pixel of a pair beat is replaced.

.. list-table::
   :header-rows: 1

   * - pixel of the pair beat
     - output
   * - green site
     - ``sat10((w * S + (16 - w) * C + 8) >> 4)`` with ``S = L_k + R_k`` (11 bits)
   * - other site, some direction usable
     - ``I`` of that pixel
   * - other site, no direction usable
     - ``G`` of that pixel

Every other pixel, and every pixel while ``CTRL.enable`` is clear, leaves the
block unchanged. The latency does not depend on ``CTRL.enable``.

3 Stream framing
================

The input carries one frame as ``H`` lines of ``B`` beats. ``s_axis_tuser``
marks the first beat of a frame and ``s_axis_tlast`` the last beat of each line.
The output carries the same framing: ``m_axis_tuser`` on beat 0 of row 0 and
``m_axis_tlast`` on the last beat of every row.

Framing faults are repaired as below, and each sets a sticky bit of ``STATUS``.

.. list-table::
   :header-rows: 1

   * - input
     - action
     - status bit
   * - ``tlast`` before beat ``B - 1``
     - the line is padded to ``B`` beats with copies of its last beat
     - ``short_line``
   * - no ``tlast`` by beat ``B - 1``
     - the line ends at beat ``B - 1``, later beats up to ``tlast`` are dropped
     - ``long_line``
   * - ``tuser`` inside a frame
     - the old frame ends at its current line (padded with copies of its last beat if begun), then the new frame starts
     - ``early_sof``
   * - beats outside a frame without ``tuser``
     - dropped
     - ``missing_sof``

An early start of frame that pads a begun line sets ``early_sof`` only, not
``short_line``. The beats dropped after a long line, up to its ``tlast``,
belong to that line and set no ``missing_sof``. A beat with ``tuser`` among
them is not dropped. It starts a frame, with ``early_sof`` if the old frame is
not complete.

A frame cut by an early start of frame has as many rows as it received, a
padded line included, for its mirroring and its flush lines. A frame cut to
fewer than 4 lines produces the right number of beats with the right framing,
but its pixel values are not specified.

After the last line of a frame the block generates two flush lines, which
produce output rows ``H - 2`` and ``H - 1`` from mirrored rows. The line period
is measured between the input transfers of the first beats of the last two
input lines. Each flush line starts one line period after the nominal start of
the line before it, which for an input line is the input transfer of its first
beat, even when that beat waited in the skid buffer.

``s_axis_tready`` is low from the third ``clk_pix`` edge after the transfer of
the frame's last beat until the flush ends. That edge comes up to three clocks
later while beats wait in the skid buffer, and later still while back-pressure
stops the pipeline. A start of frame taken before then, or offered during the
flush, waits. The source must therefore leave a vertical blanking of at least
two line periods plus 64 clocks.

The grid holds one node row ahead, and a new node row takes 16 macro reads
that must finish before ``iy`` advances again. With ``STEP_Y`` above 0x1000
(1/16), every line must therefore take at least 20 clocks, from a width of 40
columns or more or from horizontal blanking. The default steps need no such
margin.

4 Pipeline and latency
======================

4.1 Units
---------

The units run on ``clk_pix`` at one beat per clock. Every pipeline stage is
clocked through a clock gate enabled by one registered signal, ``advance``, so
the whole pipeline moves or stops together. The table lists the units in stream
order with their depth in clocks.

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - depth (clocks)
   * - input
     - ``pdc_stream_in``
     - 2
   * - line buffer and window
     - ``pdc_line_buffer``, ``pdc_window``
     - 5
   * - PD locator, grid, classifier and corrector
     - ``pdc_pd_locator``, ``pdc_gain_grid``, ``pdc_classifier``, ``pdc_corrector``
     - 6, in parallel with the disparity search
   * - disparity search
     - ``pdc_disparity``
     - ``D = (2 + h) * 4 + d``
   * - blend
     - ``pdc_blend``
     - 2
   * - output
     - ``pdc_stream_out``
     - 2
   * - control
     - ``pdc_control``
     - on ``clk_ctl``

Here ``d = 3 + ceil(log2 N)`` covers two SAD stages, a registered pairwise
minimum tree of ``ceil(log2 N)`` levels and one stage for the weight. The main
path waits ``D - 6`` clocks after the corrector, so the weight of a pair and its
corrected pixels meet at the blend.

4.2 Latency
-----------

The latency of a pixel is the clock of its output transfer less the clock of
its input transfer. It is exactly two line periods plus ``L = 11 + D`` clocks
while the input has no gap inside its lines, ``m_axis_tready`` stays high and
the block refuses no beat inside a line. A start of frame that waits in the
skid buffer for a flush is such a refusal. A start of frame transferred at
least two line periods plus 64 clocks after the last beat of the frame before,
or after that frame's last output beat, does not wait. The line period is
measured between the input transfers of the first beats of consecutive lines.
For output rows ``H - 2`` and ``H - 1`` the flush lines take the place of the
input lines, each timed as in section 3.

.. list-table::
   :header-rows: 1

   * - ``DISPARITY_CANDIDATES``
     - h
     - d
     - D
     - L (clocks)
   * - 7
     - 3
     - 6
     - 26
     - 37
   * - 11
     - 5
     - 7
     - 35
     - 46
   * - 15
     - 7
     - 7
     - 43
     - 54

The block is built with ``DISPARITY_CANDIDATES`` = 7 (section 13), so ``L`` is
37 clocks against a limit of 64. An input gap or an output stall adds its own
length to the latency of the beats behind it, plus up to 3 clocks. The excess is
recovered during horizontal blanking, so the latency is exact again once the
blanking since the gap or stall adds up to its length plus 3 clocks.

4.3 Flow control
----------------

``advance`` is registered. It is high when the output buffer has room for the
beats already in flight and one of these holds: the skid buffer holds a beat
that may enter, a flush beat is due, or the pipeline is draining.

A drain starts at the last beat of every line and of every flush line, and lasts
the pipeline depth, with bubbles entering at the front. It ends early when the
first beat of the next line enters, after which only that line's beats (and
later its own drain) raise ``advance``, so a gap inside a line never lets a
bubble in. A start of frame enters only after the drain. The window forms the
columns past a line end by mirroring, and the disparity search pads past it, so
a line never takes data from the next one. Every clock gate is enabled while
the pixel reset lasts, so every resettable stage takes the reset even when the
pipeline was stalled.

4.4 Line buffer
---------------

Four prior lines are held in six 256 x 256 macros. A word holds six columns of
four lines (240 of 256 bits), so a line of 8,192 columns takes 1,366 words. Word
``w`` is stored in macro ``w mod 6`` at address ``w div 6``. Each word is read,
merged with the current line and written back in a three-clock
read-modify-write, and each macro sees one read and one write every 18 clocks.
Reads are issued at least two clocks before their data is used. Where a line
ends in a partial word (widths of ``36k + 4`` columns), its write-back can meet
the next line's first read on the same macro. The pending write then goes first
and the read slips one clock, which the early issue absorbs.

The macro output is valid only in the cycle after a read, so every read is
captured in that cycle, whatever the flow control does. The captures rotate
over three registers, and each holds its word until three reads later. A single
capture register loses data under stalls where a line ends in a one-beat word,
at widths of ``6j + 2`` columns (8,192 among them). A word whose read slipped
is written back one step later.

5 Registers and tables
======================

5.1 Address map and transactions
--------------------------------

The control port has 16-bit byte addresses and 32-bit data. Address bits [1:0]
are ignored, so every access is a whole word. ``s_axil_wstrb`` selects the
bytes of a register write, the write-one-to-clear of ``STATUS`` included, and
table halves are written whole. The map is listed below.

.. list-table::
   :header-rows: 1

   * - range
     - contents
     - unmapped offsets
   * - 0x0000 to 0x00FF
     - registers
     - read 0, writes ignored, OKAY
   * - 0x1000 to 0x13FF
     - PD mask table, 128 words of 64 bits
     - none
   * - 0x2000 to 0x27FF
     - grid table, 256 words of 64 bits
     - none
   * - elsewhere
     - nothing
     - SLVERR, reads return 0

The port carries out one transaction at a time. The AW, W and AR channels each
have a one-entry holding register, whose ready is low while it is full.
Responses leave in order on each channel. ``s_axil_bready`` and
``s_axil_rready`` act through a two-entry register slice. A write whose address
and data are both held goes before any read, also while it waits for room in
the write response slice. A read held behind such a write therefore waits for
that room, and so for ``s_axil_bready``.

5.2 Registers
-------------

Registers other than ``STATUS`` and ``CTRL.commit`` are shadowed. The pixel
domain copies them at a start of frame only if ``CTRL.commit`` is set, and then
clears ``CTRL.commit``, so a frame never runs with half of a change. The
registers are listed below.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - reset
     - access
     - function
   * - 0x00
     - CTRL
     - [0] enable
     - 0
     - RW
     - correction on, clear gives a pass-through with the same latency
   * -
     -
     - [1] green_even
     - 0
     - RW
     - green where ``x + y`` is odd (0, RGGB and BGGR) or even (1)
   * -
     -
     - [8] commit
     - 1
     - RW, cleared by the block
     - load the shadowed registers at the next start of frame
   * - 0x04
     - WIDTH
     - [13:0]
     - 8192
     - RW
     - columns, used as ``min(max(WIDTH, 16), 8192)``
   * - 0x08
     - HEIGHT
     - [12:0]
     - 6144
     - RW
     - rows, used as ``min(max(HEIGHT, 4), 6144)``
   * - 0x0C
     - STEP_X
     - [15:0]
     - 120
     - RW
     - grid increment per column, 0.16
   * - 0x10
     - STEP_Y
     - [15:0]
     - 160
     - RW
     - grid increment per row, 0.16
   * - 0x14
     - CONF
     - [3:0] sad_shift, [5:4] shift_penalty
     - 4, 1
     - RW
     - confidence weight
   * - 0x18
     - STATUS
     - [0] short_line, [1] long_line, [2] early_sof, [3] missing_sof
     - 0
     - W1C
     - sticky framing faults
   * - 0x1C
     - INFO
     - [3:0] candidates
     - N
     - RO
     - ``DISPARITY_CANDIDATES``

Undefined bits read 0. A register reads back the value written, not the clamped
or loaded one, except that ``WIDTH`` bit 0 always reads 0. A write to ``INFO``
or to an undefined offset of the register range is ignored and answered OKAY.

A start of frame taken at pixel edge ``E`` (the second ``clk_pix`` edge after
the transfer of its beat, later if it waits in the skid buffer) loads the
shadowed registers at ``E`` if ``CTRL.commit``, as it stood after the last
``clk_ctl`` edge before ``E``, is set. ``CTRL.commit`` is then cleared at the
first ``clk_ctl`` edge at or after ``E``. A ``CTRL`` write at that same edge
wins over the clear, whether it writes 1 or 0.

A framing event at pixel edge ``E`` (the third ``clk_pix`` edge after the
transfer of the beat that causes it, later if that beat waits in the skid
buffer) sets its ``STATUS`` bit at the first ``clk_ctl`` edge after ``E``, and
at that edge only. An event and a write-one-to-clear of its bit at the same
edge leave the bit set. A pixel reset keeps ``STATUS``, and a control reset
clears it.

5.3 Tables
----------

A table word is 64 bits, at two 32-bit halves, with the low half at offset 0
and the high half at offset 4. Mask word ``r`` (pattern row ``r``) sits at
``0x1000 + 8r``, and grid word ``n`` at ``0x2000 + 8n``. The grid word holds
the fields below.

.. list-table::
   :header-rows: 1

   * - grid word bits
     - field
   * - [11:0]
     - left gain, unsigned 2.10
   * - [23:12]
     - right gain, unsigned 2.10
   * - [33:24]
     - flat threshold
   * - [43:34]
     - edge threshold
   * - [63:44]
     - reserved, stored and read back

A write of the low half is held in the control domain and answered OKAY at the
response edge of the gauze_pdc interface, section 4.1. A write of the high half
writes the whole word, with the held low half, into the macro. A read of the
low half reads the macro, returns the low half and holds the high half. A read
of the high half returns the held high half with OKAY and no macro access.
There is one held low half for writes and one held high half for reads. Both
are shared by the two tables, tied to no address and kept through both resets,
and their value after power-up is undefined until first written.

A high-half write or a low-half read uses a free cycle of the macro, and the
pipeline's loaders always win. They hold the macro for at most 8 pixel clocks,
even under back-pressure, so such an access takes 5 to 9 ``clk_ctl`` cycles
from the later of the AW and W handshakes (AR for a read), when the port is
idle, to ``s_axil_bvalid`` (``s_axil_rvalid``). The longer figures apply when
the loaders hold the macro. After a control reset, the first high-half write or
low-half read may also wait for a dropped access that is still in the table
unit, which has taken up to 11 cycles. A table written during a frame may give
old or new values to that frame.

6 Clocks, resets and modes
==========================

``clk_ctl`` is a phase-aligned half-rate copy of ``clk_pix`` on its own pin, so
every path between the domains is timed and no synchronizer is used. Requests
and completions between the domains are level toggles held for at least one
``clk_ctl`` period. A request copies its address and data into pixel-domain
flops.

Each domain has its own synchronous, active-low reset. Both resets must be
asserted together at power-up, because the stretch of the pixel reset uses the
``clk_ctl`` phase flop. Either may then be asserted alone. The block stretches
a pixel reset to at least two pixel clocks, so a ``clk_ctl`` edge always
samples it. The effect of each reset alone is listed below.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_pix_n`` alone
     - ``s_axis_tready`` and ``m_axis_tvalid`` fall in the clock after
       ``rst_pix_n`` is first sampled low, and a beat transferred at that
       first edge is discarded. Every clock gate is enabled while the reset
       lasts, so the pipeline is emptied even when it was stalled. The
       configuration, ``STATUS``, the held halves and the table contents are
       kept. After the release the block waits for a start of frame.
   * - ``rst_ctl_n`` alone
     - Every control ready is low from the first ``clk_ctl`` edge that samples
       the reset until the first edge that samples its release, and an access
       in the next cycle is taken. ``s_axil_bvalid`` and ``s_axil_rvalid`` are
       low during the reset. The registers return to their defaults and
       ``STATUS`` is cleared. ``CTRL.commit`` is set and held set while the
       reset lasts, so the pixel domain loads the defaults at its next start
       of frame, and a start of frame during the reset loads them and leaves
       the bit set. The held halves and the table contents are kept.

A table access meets a reset as follows. During a pixel reset a low-half write
is still held and answered OKAY at once, and a high-half read still returns the
held high half with OKAY. A high-half write or a low-half read answers when its
macro cycle is done. The pixel domain takes such an access one ``clk_pix``
clock after the ``clk_ctl`` edge that starts it, the first after its handshake
when the port is idle. If it is taken after the stretched pixel reset has
ended, it is carried out normally. If its macro cycle is done before the pixel
reset is sampled, it completes OKAY, and a write has then taken effect. Any
other such access, taken before the reset or arriving during it, completes with
SLVERR and ``s_axil_rdata`` 0 and leaves the table and the held high half
unchanged.

A control reset drops a pending access at both ends, with no response, unless
the access has already passed to the table unit. Such an access completes
there, so a write still takes effect, and its completion is discarded. Whether
such a low-half read updates the held high half is not defined. No stray word
(zeros into grid word 0, for example) is ever written.

In ``shift`` mode both clocks run at 100 MHz from the tester and ``scan_en`` is
high. Every clock gate passes the clock. Every SRAM wrapper holds its chip
enable low while ``scan_en`` is high and while the pixel reset is asserted, so
shifting never writes a memory. With the pixel reset asserted as ``scan_en``
falls, the first ``clk_pix`` edge after the shift clears the scan data from
the flops and writes no memory either.

7 Module interfaces
===================

7.1 Pipeline steps
------------------

A step is one clock in which the gated pipeline clock ticks. Every pipeline
stage is a plain register on that clock, so a unit of depth ``n`` delivers its
result ``n`` steps after its input. Each unit instantiates its own
``pdc_clock_gate`` on ``clk_pix`` with the enable ``pipe_enable``, which is
``advance`` or the pixel reset. Memory read captures and the table loaders run
on the free ``clk_pix``. Step 0 is the beat leaving the skid buffer. All
signals below are on ``clk_pix`` unless stated.

7.2 Common signals
------------------

The top distributes these to every pixel-domain unit.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - source
     - meaning
   * - ``pix_reset``
     - 1
     - ``pdc_control``
     - synchronous pixel reset, active high, ``rst_pix_n`` low or its stretch
   * - ``pipe_enable``
     - 1
     - ``pdc_pipeline_control``
     - clock-gate enable of every pipeline stage
   * - ``scan_en``
     - 1
     - port
     - clock gates pass, SRAM chip enables low
   * - ``cfg_*``
     - various
     - ``pdc_control``
     - shadowed configuration (section 5.2), valid from the clock after ``frame_load``

``pix_reset`` is combinational from ``rst_pix_n`` and its stretch flop, and it
reaches every clock-gate enable through ``pipe_enable``. The path from the
``rst_pix_n`` pin to those enables is therefore timed, with an input delay on
``rst_pix_n`` in the functional constraints.

7.3 Beat bus at step 0 (``pdc_stream_in`` to ``pdc_line_buffer``)
------------------------------------------------------------------

The beat bus names one slot per step. A slot is a beat, a flush beat or a
bubble.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``beat_valid``
     - 1
     - the slot holds a beat of an input or flush line
   * - ``beat_data``
     - 20
     - two pixels, even column in [9:0]
   * - ``beat_row``
     - 13
     - input row, ``H`` and ``H + 1`` for the flush lines
   * - ``beat_index``
     - 12
     - ``k``
   * - ``beat_last``
     - 1
     - ``k = B - 1``
   * - ``frame_height``
     - 13
     - rows of this frame, lowered by an early start of frame before its flush

7.4 Window bus at step 5 (``pdc_window`` to the datapath units)
---------------------------------------------------------------

The window presents the 5 x 6 neighbourhood of beat ``k`` of centre row ``y``.
It is valid only for output rows (``0 <= y < H``).

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``win_valid``
     - 1
     - the slot holds a beat of an output row
   * - ``win_row``
     - 13
     - ``y``
   * - ``win_index``
     - 12
     - ``k``
   * - ``win_last``
     - 1
     - last beat of the row
   * - ``win_pixels``
     - 300
     - ``V(y - 2 + r, 2k - 2 + c)`` at bits ``[(6r + c) * 10 +: 10]``, ``r`` 0 to 4, ``c`` 0 to 5
   * - ``win_height``
     - 13
     - ``H`` of the frame

The centre beat's raw pixels ``L_k`` and ``R_k`` are ``r = 2``, ``c = 2`` and
``c = 3``.

7.5 Corrector result at step 11
-------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``cor_pair``
     - 1
     - pair beat
   * - ``cor_green_odd``
     - 1
     - the green site of the beat is column ``2k + 1``
   * - ``cor_green``
     - 10
     - ``C`` of the green-site pixel
   * - ``cor_other``
     - 10
     - output of the other pixel (``I``, or ``G`` without a usable direction)

7.6 Disparity result at step ``5 + D``
--------------------------------------

``disp_weight`` (5 bits, 0 to 16) is ``w`` of the beat that entered at step 5.
It is meaningful for valid beats only.

7.7 Blend and output
--------------------

The main path carries ``win_valid``, ``win_last``, the start-of-frame flag
(``y = 0``, ``k = 0``) and the raw beat from step 5, and the corrector result
from step 11, to step ``5 + D``, where ``pdc_blend`` meets them with
``disp_weight``. Its registered result at step ``7 + D`` (``out_valid``,
``out_data``, ``out_first``, ``out_last``) enters the output buffer of
``pdc_stream_out``, and reaches ``m_axis`` two clocks later. ``out_first`` and
``out_last`` are qualified by ``out_valid``.

7.8 Table port (``pdc_control`` to ``pdc_pd_locator`` and ``pdc_gain_grid``)
----------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``table_request``
     - 1
     - one-clock request
   * - ``table_grid``
     - 1
     - 1 for the grid table, 0 for the mask table
   * - ``table_write``
     - 1
     - write (1) or read (0)
   * - ``table_address``
     - 8
     - word address
   * - ``table_wdata``
     - 64
     - held from the request to the completion
   * - ``table_done``
     - 1
     - one-clock completion, from the unit that owns the macro
   * - ``table_rdata``
     - 64
     - read word, valid with ``table_done``

For a write, ``table_done`` comes in the clock of the macro write, and for a
read two clocks after the read. ``pdc_pd_locator`` and ``pdc_gain_grid`` each
return their own ``table_done`` and ``table_rdata``, and the top merges them.

7.9 Status events
-----------------

``pdc_stream_in`` gives ``event_short_line``, ``event_long_line``,
``event_early_sof`` and ``event_missing_sof`` as one-clock pulses, and
``frame_load`` as a one-clock pulse when a start of frame is taken.
``pdc_control`` also gives ``cfg_next_*``, the values that a ``frame_load`` in
the same clock would load, for the framing of the first line.

8 Floorplan
===========

8.1 Outline
-----------

The core is a 2:1 rectangle at 54% starting utilization, where utilization is
the standard-cell area plus the macro area over the core area. The eight macros
fix the macro area ``A_m``. The standard-cell area ``A_c`` is measured at the
first synthesis with each flop counted as ``SDFHx1`` (0.365 um2), because the
flops are swapped for scan flops before placement.

.. code-block:: text

   A_m    = 6 x 33.25 x 84.0 + 16.72 x 42.0 + 16.72 x 21.6
          = 16,758.0 + 702.2 + 361.2 = 17,821.4 um2
   A_core = (A_m + A_c) / 0.54
   width  = sqrt(2 A_core)
   height = width / 2

The height is then rounded to a step of eight rows (2.16 um), so the core is
303.426 x 153.360 um (1.979:1). With a margin of 2.16 um on every side the
die would take 48,525 um2. The die is the 2:1 rectangle of that area with its
height in whole rows, 311.580 x 155.790 um (48,541 um2). The core keeps the
2.16 um margin on the west and south edges, so rows and tracks lie on the
same grid from the die origin. The east margin is 5.994 um. The north margin
is 0.270 um, one row, because no pin lies on the north edge and nothing is
routed beyond the line-buffer row.

The RTL is frozen at commit b67291c, and the outline is fixed from the
frozen synthesis with the figures below. The measured column comes from the
floorplan of that netlist (placement run place 6, runs/), at 7 candidates.
From the freeze on, an RTL change needs a reason from a report, a review or a
failing test. The last column gives the plan's estimate of 3,500 um2 of cells for
comparison only.

.. list-table::
   :header-rows: 1

   * - figure
     - rule
     - measured
     - plan estimate
   * - ``A_c``
     - first synthesis at the chosen ``DISPARITY_CANDIDATES``
     - 7,307 um2
     - 3,500 um2
   * - ``A_core``
     - ``(A_m + A_c) / 0.54``
     - 46,534 um2
     - 39,484 um2
   * - core width x height
     - ``sqrt(2 A_core)`` x ``sqrt(A_core / 2)``
     - 303.4 x 153.4 um (die 311.6 x 155.8 um)
     - 281.0 x 140.5 um
   * - cell band under the macro row
     - ``height - 84.0``
     - 69.4 um
     - 56.5 um
   * - gap between the grid macro and the macro row
     - ``height - 126.0``
     - 27.4 um
     - 14.5 um

The macro row of section 8.2 is 259.5 um long, which fits any core whose
``A_c`` exceeds 361 um2. The gap above the grid macro is the narrowest part of
the band, so its congestion is checked at the first placement.

8.2 Macros
----------

The six line-buffer macros form one row along the north edge, flush with it,
with macro 0 at the west end and macro 5 at the east end. They are placed as
three facing pairs. The first macro of a pair is mirrored (MY), so its pins
face east, and the second is unrotated (R0), with its pins facing west. Both
face a shared pin channel of 20 um, and the pairs abut at their pinless edges.
The row is 6 x 33.25 + 3 x 20 = 259.5 um long and is centred on the core. The
channel of the middle pair then sits over the window, and the outer channels lie
86.5 um to either side. On each macro edge the read data pins take the southern
37 um, the write data pins the next 37 um, and the address, enables and clock
the northern end. The read bus was planned at most about 130 um long to the
window, and section 8.3 gives its lengths as placed.

The channel width is set by routing, not by cell area. A pair brings 1,046
signal pins into its channel on M4, and nearly all of them turn south. A 20 um
channel holds about 555 vertical tracks on M3, 416 on M5 and 312 on M7, and M5
to M7 also pass over the macros, which block only M1 to M4. The drivers,
receivers and hold delay cells of the pair take a small part of the 1,680 um2
of the channel, about 155 um2 even at five ``HB1xp67`` cells on each of the 532
input pins. Each channel carries a soft placement blockage, so that only those
cells are placed there.

The grid and mask macros abut the south edge at the middle, east of the
control pins, with the mask macro to the west of the grid macro. Both are
mirrored (MY), so their pins face east, those of the mask macro into the gap
between the two macros and those of the grid macro towards the gain grid. A
5 um strip on each pin side carries the same soft blockage for their delay
cells. Each macro keeps a placement halo of 2 um on its sides that face
standard cells.

8.3 Units
---------

The units are placed by the global placer from the netlist. No region or group
constraint holds a unit, so each unit settles near the macros, pins and units
that it exchanges the most nets with, and the placement below is the placer's
result. It was measured on the placed database of run rebuild 22 (commit
8c30d0a) with ``make bus-wires``. Run rebuild 23 placed the same commit from
another checkout and gave an equal database, so the placer repeats it. A
unit is a top-level instance and its cells are the standard cells below it.
Positions are measured from the lower-left corner of the die, so the middle
of the core lies at x = 153.9 um and the macro row starts at y = 71.5 um.

The measured regions of the units, from west to east along the band and then
along the south edge, are listed below. The centroid is the mean of the cell
centres.

.. list-table::
   :header-rows: 1

   * - region
     - module
     - instance
     - cells
     - centroid x, y (um)
     - cells in the west half
   * - west end, beside the stream-in pins
     - ``pdc_stream_in``
     - ``stream_in``
     - 1,412
     - 49.0, 45.9
     - 100%
   * - west end
     - ``pdc_pipeline_control``
     - ``pipeline_control``
     - 693
     - 34.1, 59.9
     - 99.6%
   * - west half of the band
     - ``pdc_disparity``
     - ``disparity``
     - 8,698
     - 61.7, 50.7
     - 99.7%
   * - middle, under the centre pin channel
     - ``pdc_window``
     - ``window``
     - 2,278
     - 153.9, 57.3
     - 49.7%
   * - middle, beside the window
     - ``pdc_classifier``
     - ``classifier``
     - 3,703
     - 139.0, 55.9
     - 73.1%
   * - east of the window, top of the band
     - ``pdc_corrector``
     - ``corrector``
     - 2,870
     - 225.9, 57.5
     - 0%
   * - east of the corrector
     - ``pdc_delay_line``
     - ``corrected_delay``
     - 881
     - 243.9, 55.0
     - 0%
   * - east end, top of the band
     - ``pdc_delay_line``
     - ``beat_delay``
     - 1,145
     - 263.0, 68.0
     - 0%
   * - east end
     - ``pdc_delay_line``
     - ``valid_delay``
     - 56
     - 269.7, 55.5
     - 0%
   * - east end, beside the stream-out pins
     - ``pdc_blend``
     - ``blend``
     - 922
     - 283.9, 64.8
     - 0%
   * - east end, beside the stream-out pins
     - ``pdc_stream_out``
     - ``stream_out``
     - 778
     - 293.3, 57.5
     - 0%
   * - south-east, from the grid macro to the east end
     - ``pdc_gain_grid``
     - ``gain_grid``
     - 16,230
     - 216.4, 33.8
     - 14.1%
   * - south, between the AXI4-Lite pins and the table macros
     - ``pdc_pd_locator``
     - ``pd_locator``
     - 3,418
     - 102.7, 21.7
     - 99.9%
   * - south, between the AXI4-Lite pins and the table macros
     - ``pdc_control``
     - ``control``
     - 2,209
     - 115.7, 19.9
     - 100%
   * - pin channels, end strips and the top of the band
     - ``pdc_line_buffer``
     - ``line_buffer``
     - 6,280
     - 164.2, 94.0
     - 43.6%

The other 936 cells are the port buffers, the repair buffers and the table read
mux at the top level.

The placement follows the data flow. The window sits under the centre pin
channel, where it takes the column from the read mux of the line buffer, and
the classifier, which takes 161 nets of the window, sits beside it. The gain
grid is the largest unit. It reads its macro at the south middle and sends the
gains to the corrector and the thresholds to the classifier, so it fills the
south of the band from its macro to the east end. The locator and the control
unit share the table port, and the control unit writes both table macros, so
the two sit between the AXI4-Lite pins and the table macros. The corrector,
the delay lines, the blend and the output stage follow the pixel stream east
to the stream-out pins, and the input stage and the pipeline control stay
beside the stream-in pins at the west end.

The disparity unit holds 8,698 cells but meets the rest of the design in few
nets besides its clock, enable and scan nets: 22 from the window (the centre
beat with its valid and last bits), 6 configuration nets from the control unit
and the 5 nets of the weight to the blend. Its position costs little wire anywhere in the band, and the placer puts
it in the west half, which the units bound to macros and pins leave free. The
centre beat leaves the window on one buffered tree for each bit, which runs
west to the disparity unit and east to the corrector and the main-path delay.
The weight registers of the disparity unit are placed just east of the middle
and their output inverters beside the blend, so most of the weight's wire lies
inside the unit and the weight row below counts only its last stretch.

The nets between units in the placed database of run rebuild 22 (commit
8c30d0a, 3_place.odb) are listed below. A net is followed through the repair
buffers at the top level to its loads, and its length is the sum of the
half-perimeters of the nets on the way. Scan connections are not counted, and
a net that reaches several units counts in the row of each.

.. list-table::
   :header-rows: 1

   * - bus
     - from
     - to
     - nets
     - repair buffers
     - total (um)
     - mean (um)
     - longest (um)
   * - write side
     - ``stream_in``
     - ``line_buffer``
     - 60
     - 21
     - 1,642.8
     - 27.4
     - 82.4
   * - macro read data
     - line-buffer macros
     - ``line_buffer`` (read mux)
     - 1,440
     - 0
     - 89,848.5
     - 62.4
     - 246.3
   * - column
     - ``line_buffer``
     - ``window``
     - 140
     - 74
     - 8,946.0
     - 63.9
     - 232.1
   * - window to classifier
     - ``window``
     - ``classifier``
     - 161
     - 1
     - 880.0
     - 5.5
     - 25.0
   * - centre beat
     - ``window``
     - ``corrector``
     - 20
     - 19
     - 1,783.0
     - 89.1
     - 128.0
   * - centre beat
     - ``window``
     - ``disparity``
     - 22
     - 22
     - 2,028.9
     - 92.2
     - 128.0
   * - centre beat
     - ``window``
     - ``beat_delay``
     - 21
     - 20
     - 1,908.7
     - 90.9
     - 128.0
   * - window to locator
     - ``window``
     - ``pd_locator``
     - 40
     - 10
     - 646.0
     - 16.1
     - 125.7
   * - window to grid
     - ``window``
     - ``gain_grid``
     - 28
     - 6
     - 476.6
     - 17.0
     - 125.7
   * - thresholds
     - ``gain_grid``
     - ``classifier``
     - 20
     - 0
     - 36.6
     - 1.8
     - 8.4
   * - gains
     - ``gain_grid``
     - ``corrector``
     - 24
     - 0
     - 297.5
     - 12.4
     - 49.0
   * - weight
     - ``disparity``
     - ``blend``
     - 5
     - 0
     - 145.0
     - 29.0
     - 53.9
   * - corrected pixels
     - ``corrected_delay``
     - ``blend``
     - 22
     - 0
     - 90.5
     - 4.1
     - 13.2
   * - main path
     - ``beat_delay``
     - ``blend``
     - 22
     - 0
     - 152.9
     - 7.0
     - 12.8

The macro read data runs to the first stage of the read mux, whose cells the
placer spreads over the pin channels and the top of the band. The three
centre beat rows share their nets and repair buffers. Whether the planned
placement, with the disparity unit in the east half, would give shorter buses
or better placed timing has not been measured.

The scripts find objects by query and type no coordinate that can be
derived from the macro sizes and the outline.

8.4 Pins
--------

The pins are placed by interface, as listed below. The supply pins are part of
the grid of section 10.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - position
     - layer
   * - ``s_axis_*``
     - west
     - within the cell band
     - M4
   * - ``m_axis_*``
     - east
     - within the cell band
     - M4
   * - ``s_axil_*``
     - south
     - west of the table macros, beside ``pdc_control``
     - M5
   * - ``clk_pix``, ``clk_ctl``, ``rst_pix_n``, ``rst_ctl_n``
     - south
     - west end, at the southwest corner
     - M5
   * - ``scan_*``
     - south
     - west end, east of the clock pins
     - M5
   * - ``VDD``, ``VSS``
     - none
     - M9 straps of the mesh, over the whole core
     - M9

9 Clocks
========

9.1 Pixel clock tree
--------------------

The ``clk_pix`` pin sits at the southwest corner, next to the clock generator
of the sensor receiver, while the registers fill the cell band under the macro
row from end to end. In the placement of rebuild 22, 56% of the 8,946 flops and
clock gates lie east of the middle, where the gain grid, the corrector and the
delay lines are placed, and the 1,311 of the disparity unit lie in the west
half (section 8.3). The tree is built by the flow's own script, not by the tree
builder, in four parts:

- a trunk from the pin to the centre of the register region,
- a buffered H-tree from the end of the trunk to 16 tap points spread over the
  register region,
- tap buffers at the tap points, each driving the leaf drivers nearest to it,
- the leaf drivers, which are the clock gate clones of section 9.4 and, for
  registers without a gate, leaf buffers, each driving its registers directly.

The register region is the bounding box of the leaf drivers in the cell band
under the macro row, W = 300.6 um by H = 58.9 um in the placement of the
runs. The trunk and the three H-tree levels use ``BUFx24_ASAP7_75t_SL``, and
every buffer is placed at a point derived from the region. The levels are
listed below with their delay at SS before derates, first as planned from the
platform's wire values and the Liberty tables (derivation in section 9.2) and
then as measured in run cts 10 with placement parasitics.

.. list-table::
   :header-rows: 1

   * - level
     - driver
     - placed at
     - wire
     - load
     - planned (ps)
     - measured (ps)
   * - port
     - driving cell of the SDC
     - pin
     - a few um
     - trunk buffer
     - 15
     - 9.2
   * - trunk
     - ``BUFx24_ASAP7_75t_SL``
     - beside the pin
     - about 186 um, trunk rule
     - level 1 buffer
     - 74
     - 60.7
   * - H-tree level 1
     - ``BUFx24_ASAP7_75t_SL``
     - centre of the region
     - 2 x W/4, trunk rule
     - 2 buffers
     - 40
     - 50.2
   * - H-tree level 2
     - ``BUFx24_ASAP7_75t_SL``
     - W/4 either side of the centre
     - 2 x W/8, trunk rule
     - 2 buffers
     - 32
     - 48.4
   * - H-tree level 3
     - ``BUFx10`` to ``BUFx24`` SLVT, sized with the taps below
     - W/8, 3W/8, 5W/8, 7W/8, mid-height
     - net to the taps of its 4 tap points
     - taps
     - 35
     - 35.5
   * - tap
     - ``HB2xp67`` to ``HB4xp67`` RVT or ``BUFx2`` to ``BUFx24`` SLVT, sized
       with its leaf drivers
     - centre of its cluster
     - net to at most 16 leaf drivers within 40 um
     - leaf drivers
     - 55
     - 56.3
   * - leaf
     - clock gate clone or leaf buffer, sized by arrival
     - centre of its register group
     - up to 30 um
     - at most 24 registers
     - 43
     - 29.2
   * - total, register mean
     -
     -
     -
     -
     - 294
     - 289.5

Each tap point collects the leaf drivers nearest to it, and its share is split
at the median into clusters of at most 16 leaf drivers and 40 um on a side.
Every cluster gets a tap buffer of its own at its centre, on the level 3 net
of the point, and the tap is then moved along its row to the nearest free VDD
via stack, so that no two taps share one stack. Taps stacked on their point,
each driving leaf drivers across a whole unit, took 73 to 90 ps from input to
latest load in the gain grid against 35 to 49 ps for a local tap, and two taps
sharing one rail point gave the worst VSS drop of rebuild 20. The strips beside
the macro row, west of the first macro and east of the last, hold about 500
registers up to 150 um from the band, and a few more sit in the pin channels.
Their leaf drivers are clustered the same way, and the taps of the strips
nearest one level 3 buffer hang on a further level 3 buffer at their centre,
fed from the same level 2 net. Every leaf driver thus sits the same number of
levels below the pin. On the level 3 output the strip taps came about 35 ps
late, because of the wire up the row, and on its input about 30 ps early. The
SRAM branches of section 9.3 start from the four level 3 buffers of the band.

The leaf drivers are sized first, behind full-size taps, by the clock arrival
at their outputs. The leaf drivers of a clock aim at the arrival that nine in
ten of them can reach with at most 52 ps of slew at SS on the clock stage's
estimate, and the last tenth drive as fast as they can. The limit keeps the
register clock pins under 60 ps at TT once routed: on the extracted design of
rebuild 13 a register pin read about 1.15 times its TT slew at SS, and a
routed leaf net about 1.33 times the clock stage's estimate, so 60 ps at TT is
about 69 ps at SS extracted and 52 ps on the estimate. On that design, with
80 ps on the estimate and groups of 32 registers within 40 um, five leaf
drivers passed 60 ps at TT (up to 86.0 ps), all of them clock gates of 22 or
32 registers with 52 to 76 um of half-perimeter. A common arrival that every leaf driver must reach would let one far
group slow all the others onto their weakest cells. The taps are then
measured in every size with the leaf drivers in place, by the mean arrival at
the outputs of their leaf drivers, so that the slew of a small tap counts,
and the level 3 buffers by the mean arrival at their taps.

These first sizes rest on loads and positions that change afterwards, so the
tree is then balanced on the register arrivals themselves, in four rounds.
Each round legalizes the tree, times it and reads every register clock pin.
Each level 3 buffer takes the size that brings the mean of the registers below
it nearest the register mean. Each tap then takes the size, together with the
sizes of its leaf drivers, that brings the earliest and latest register of
every leaf driver nearest the register mean, at the worse of SS and FF and
for the worst leaf driver of the tap. A size change is predicted from the
measured sizes, offset so that the present size gives the present arrival.
A tap takes no size whose slew passed 80 ps when it was measured (the taps
drive only leaf driver inputs, so they keep the 80 ps), because the
leaf driver sizes were measured behind full-size taps and do not hold behind a
slow edge. The round with the least register spread is kept. A leaf driver
whose registers end a round more than 2 ps further from the mean than in the
round before, and beyond 12 ps, goes back to its earlier size and keeps it.
Without that rule one gate clone in rebuild 22 swung from 38 ps late to 29 ps
early and back, every later round measured worse, and the stage kept its first
round with all taps at full size. A strip tap with
one or two light leaf drivers needs more delay than any buffer gives at so
light a load, so the taps are also offered the RVT delay cells ``HB2xp67`` to
``HB4xp67``.

The routed tree is trimmed once more before the timing ECO, on the extracted
routed database, at SS and FF. The aims lie inside the budgets below by the 5
to 7 ps that a routed result departed from its prediction. A tap whose
registers reach more than 18 ps from the register mean takes the size that
brings them nearest it, in two passes. A tap still early beyond 18 ps in its
slowest usable size gets a delay cell at its input, and a leaf driver whose own
registers reach beyond 18 ps is sized too. A change is kept only if it gains
at least 3 ps at the worse corner. Each level 2 buffer then takes the size
that brings the registers of the whole tree nearest their mean at the worse
corner, if that gains at least 1 ps, with the slew at the level 3 inputs held
to 120 ps at SS (the north level 3 buffers sit about 100 um from their level 2
buffer and read about 110 ps behind the largest size). A level 2 swap moves
one half of the H-tree as a whole, and with it the register mean, so the taps
then have one more pass. An SRAM branch whose lead lies outside 5 to 25 ps
takes the last-buffer size nearest 15 ps. Only the changed drivers
are legalized, and only their nets are routed again. A route that stops on a
pin without an access point is retried as in the timing ECO, and markers that
the retry leaves are repaired by a second route in a session of its own.

The tree is held to the targets below at every corner. They are measured by the
project's clock script over all register and macro clock pins.

.. list-table::
   :header-rows: 1

   * - quantity
     - target
   * - insertion delay from the pin
     - at most 350 ps
   * - skew over registers and macro clock pins
     - at most 80 ps
   * - register arrival
     - within 25 ps of the mean register arrival
   * - SRAM clock pin arrival
     - 0 to 30 ps before the mean register arrival
   * - ``clk_ctl`` mean arrival
     - within 30 ps of the ``clk_pix`` mean arrival
   * - slew at register clock pins, TT
     - at most 60 ps

The leaf row includes the leaf wire, about 3 ps. The measured column gives the
midpoint of the early and late arrival, as sign-off measures it. The clock
script takes the late arrival with the 5% derate, and read 315.7 ps for the
mean and 346.0 ps for the latest register at SS in the same run. The level 1
and level 2 rows are slower than planned, because the trunk and level 1 end in
slews of about 90 ps (section 9.2).

The register spread is shared out over the parts of the tree that differ from
one register to the next. The legalizer moved the H-tree buffers by up to
9.4 um in run cts 17. The level 3 outputs differ by up to 20 ps before the
level 3 buffers are sized (run cts 14), because the strip taps put about
100 um of wire on one side of each level 2 net and the level 3 nets carry 6
to 17 taps. Below them the spread comes from the nearest size of a leaf
driver and its tap to the register mean (up to 5 ps), the leaf wire, which
spreads the registers of one leaf driver by up to 10 ps, and the strip taps,
which hang a level earlier. A strip tap whose leaf drivers want different
delays cannot serve them all, and in run cts 17 three such taps left about
100 registers up to 29 ps before the mean at SS. A register 25 ps late and an
SRAM clock pin 30 ps early use 55 ps of the 80 ps skew budget.

The FF delay of the cells is 0.65 of their SS delay for ``BUFx24_ASAP7_75t_SL``
and 0.52 to 0.63 for the smaller buffers and the SLVT gates, while the wire
terms stay, so a tap and a leaf that are matched at SS differ by a few ps at FF.

9.2 Trunk and H-tree wires
--------------------------

The trunk and the first two H-tree levels are routed on M6 and M7, whose
platform values are listed below with those of the buffer. The buffer figures
are read from the SS Liberty at an input slew of 30 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - symbol
     - value
   * - M6 resistance and capacitance
     - r, c
     - 11.86 ohm/um, 0.176 fF/um
   * - M7 resistance and capacitance
     - r, c
     - 12.53 ohm/um, 0.147 fF/um
   * - ``BUFx24_ASAP7_75t_SL`` delay at light load, SS
     - t_b
     - 25 ps
   * - ``BUFx24_ASAP7_75t_SL`` drive resistance, SS
     - R_d
     - 237 ohm
   * - ``BUFx24_ASAP7_75t_SL`` input capacitance, SS
     - C_in
     - 2.35 fF

A repeated wire has its least delay per um at the segment length L_opt, and
one segment of length L has the Elmore delay t_seg.

.. code-block:: text

   t_seg(L) = t_b + R_d c L + r L C_in + r c L^2 / 2
   L_opt    = sqrt(2 t_b / (r c)) = sqrt(2 x 25 / (11.86 x 0.176e-3)) = 155 um
   t_seg / L at L_opt = 0.39 ps/um

The trunk runs about 186 um from the pin to the centre of the region, 1.2 times
L_opt, where one segment is within 2% of the best delay, so it has one buffer
beside the pin and none on the way. A trunk longer than 200 um gets one more
buffer for each 200 um. The buffer beside the pin keeps the net of the SDC's
driving cell a few um long. With L = 186 um, t_seg = 25 + 7.8 + 5.2 + 36.1 =
74 ps. The same expression gives the H-tree levels of section 9.1, with the
load of two buffers at the ends of each branch. The far end of the trunk has a
slew of about 96 ps at SS, which makes the level 1 buffer about 10 ps slower
than the 30 ps input slew of the table assumes.

The router gives the clock layer range only to clock nets that reach no
register clock pin, which are the trunks, the H-tree, the taps and the heads
of the SRAM branches, so the flow sets that range to M6 and M7 and the nets
from the leaf drivers to the registers keep the signal layers. Left free on
M4 to M7, the router put the trunk and the second H-tree level on M4 and M5
(run route 7), whose resistance is 1.6 times that of M6 and M7, and the tree
lost 41 ps of hold between the clock stage and global routing. Clock nets are
estimated at placement and in the clock stage with the values of M6 and M7
(``set_wire_rc -clock -layers``), in place of the kit's mean clock value of
51 ohm/um. The tree nets carry no non-default rule. A rule of 0.16 um on M6
and M7 made the routes 42 ps faster than the clock stage's estimate, which
cannot see the rule, and left the ``clk_ctl`` tree 37.8 ps behind (run grt
clock 11). On the clock stage of route 7 with the M6 and M7 range and no
rule, global routing gave 330.7 ps of latest insertion and 62.2 ps of skew at
SS, and hold at FF of -13.6 ps before repair (run grt clock 12). The register
spread, 32.6 ps, still misses its budget.

9.3 SRAM clock branches and input hold
--------------------------------------

The SRAM clock pins are taken off the clock net before the tree is built, and
each is driven by a branch of its own, so that it follows the registers around
it. The last buffer of a branch is placed beside the macro clock pin and drives
its 25 fF, and a head buffer (``BUFx24_ASAP7_75t_SL``) beside the nearest
level 3 buffer drives the wire to it. A line-buffer clock pin sits at the north
end of its pin channel, 115 to 155 um of wire from that buffer, and its head
hangs on the input net of the level 3 buffer, which leads the register mean by
level 3, the tap and the leaf. The grid and mask macro pins lie within 80 um of
a level 3 buffer, whose output net already leads by enough for their shorter
branches.

The last buffer of each branch is chosen from ``BUFx2`` to ``BUFx24`` SLVT so
that the pin leads the register mean by as near 15 ps as the sizes allow, at
the worse of SS and FF, and so within 5 to 25 ps at both. The branch wire does
not scale from SS to FF while the cells do, so the lead of a long branch falls
from SS to FF, and the choice is made on both corners at once. A pin that still
leads by less than 5 ps with the fastest last buffer has its head moved to the
input net of the buffer that drove it, one level up the tree, and its last
buffer is chosen again. The west line-buffer branches need it, because the
strip taps load the level 2 net that feeds them.

Each macro input needs 50 ps of hold after the macro clock in the typical-only
view, 55 ps with its 10% derate. The early macro clock gives part of it, and
delay cells (``HB1xp67`` to ``HB4xp67``) placed at the macro pins in the pin
channels give the rest. The cells are sized at FF, where the early offset and
the flop delays are smallest, to meet

.. code-block:: text

   t_added >= 55 + 10 - e_FF - 0.95 (t_cq_FF + t_path_FF)

Here 10 ps is the hold uncertainty, ``e_FF`` the early offset of the macro
clock pin against the launching register with the derates of the hold check,
``t_cq_FF`` the clock to output of the launching flop (33 to 35 ps for
``SDFHx1`` RVT unloaded) and ``t_path_FF`` the delay of the path as placed,
all at FF. The clock script reports the offset at both corners.

9.4 Clock gates
---------------

Each unit has a ``pdc_clock_gate`` on ``clk_pix``, enabled by
``pipe_enable``. Synthesis gives one gate to each enable, and the largest gates
clock over a thousand registers spread across half the core. Before the tree is
built, the flow therefore clones each gate once for each group of at most 24 of
its registers within 30 um (a median split of the registers by location), and
places each clone at the centre of its group. A clone is the same function on
the same clock, enable and test-enable nets, so every register keeps its clock
function. The registers on ``clk_pix`` without a gate are grouped the same way,
and each group gets a leaf buffer. A group of eight or fewer registers may
span 60 um before it is split, because a leaf driver of one or two registers
runs ahead of the others even on the slowest cell offered. A group is also
split while its register count times its half perimeter exceeds 800 um, which
bounds the wire and pin load of a leaf net. Gain-grid entry groups of 22
registers over 22 x 25 um met the count and span, but one of them reached
71.16 ps of clock slew at TT on routed lower-layer wire behind the largest gate
(rebuild 21). In the placement of
rebuild 13, the 73 gates and 770 ungated registers give 694 leaf drivers on
``clk_pix`` (run cts leaf 2), against 512 with groups of 32 within 40 um.

A leaf driver drives its registers directly, with no buffer below it, so that
every register sits behind exactly one leaf driver. The SS delay of some of
the gates offered, at an input slew of 30 ps, is listed below for two loads.

.. list-table::
   :header-rows: 1

   * - cell
     - CLK capacitance (fF)
     - delay at 20 fF (ps)
     - delay at 40 fF (ps)
     - slew at 40 fF (ps)
   * - ``ICGx1_ASAP7_75t_R`` (synthesis)
     - 2.06
     - 150
     - 277
     - 568
   * - ``ICGx3_ASAP7_75t_SL``
     - 2.20
     - 46
     - 75
     - 137
   * - ``ICGx4_ASAP7_75t_SL``
     - 2.20
     - 41
     - 63
     - 105
   * - ``ICGx5_ASAP7_75t_SL``
     - 2.20
     - 39
     - 57
     - 87
   * - ``ICGx6p67DC_ASAP7_75t_SL``
     - 5.94
     - 27
     - 40
     - 64
   * - ``ICGx8DC_ASAP7_75t_SL``
     - 5.94
     - 25
     - 36
     - 54

The synthesized ``ICGx1`` RVT cannot drive a group: it takes 150 ps at 20 fF.
Each gate is offered ``ICGx1`` to ``ICGx8DC`` SLVT, ``ICGx4DC`` and
``ICGx5p33DC`` included, and ``ICGx1_ASAP7_75t_R`` for a group of one or two
registers, and each leaf buffer ``BUFx2`` to ``BUFx16f``. The choice is by
arrival (section 9.1). The leaf drivers and the tree add about 550 SLVT cells,
1% of the placed cells, to the Vt mix of section 11.6.

The clones add to the load of ``pipe_enable``. The buffers that placement put
on it served one gate per unit and, strung along the band by repair, took up
to 250 ps at SS to reach the farthest clone. Once the clones stand, the flow
therefore removes the repeaters between each enable driver with 16 or more
gate enables and its gates, and builds a tree by location in their place:
``BUFx6f`` SLVT for each group of at most eight enables within 30 um,
``BUFx12f`` SLVT for each group of at most eight of those within 80 um, and
one ``BUFx16f`` SLVT at the centre of that top level, so that no branch of
the top net runs the width of the band from the driver. The clock pin of a clone sees the
clock one gate delay before its registers, which the enable budget of
section 11.5 counts.

9.5 Control clock tree
----------------------

The ``clk_ctl`` pin sits beside ``clk_pix`` at the southwest corner, and its
282 registers sit with the control unit in the south, west of the table
macros (section 8.3). Its tree has the same parts as that of ``clk_pix``: 16
leaf buffers sized as in section 9.4, one tap buffer at the
centre of its leaf drivers, and a trunk from the pin with one
``BUFx24_ASAP7_75t_SL`` for each 200 um. Without further delay its mean
arrival is about 150 ps before that of ``clk_pix``, and delay stages of
``BUFx4_ASAP7_75t_SL`` at the root close the gap. The number of stages is the
one that brings the offset nearest zero at the worse of SS and FF, since the
cell delay of the stages scales from SS to FF while part of the ``clk_pix``
insertion is wire that does not. The first stage also unloads the driving cell
of the port, so the delay of one stage is measured between the first and a
later count. The offset is then within 30 ps at both corners. The clock
generator must drive both pins in phase (section 11.4).

10 Power
========

10.1 Grid
---------

Signals route on M2 to M7, and M8 and M9 carry only power. The grid levels are
listed below. The pitch of a strap level is the distance between two straps of
the same net.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - direction
     - width (um)
     - pitch (um)
     - fed from
   * - rails
     - M1, M2
     - horizontal, on the row edges
     - 0.018
     - 0.54
     - M5 straps, through V2 to V4
   * - straps
     - M5
     - vertical
     - 0.12
     - 10.8 (estimate)
     - M6 straps
   * - straps
     - M6
     - horizontal
     - 0.288
     - 10.8 (estimate)
     - M7 straps, through V6
   * - straps
     - M7
     - vertical, under the M9 straps
     - 0.544
     - 21.6
     - M8 mesh, through V7
   * - mesh
     - M8, M9
     - horizontal, vertical
     - 1.6
     - 21.6 (estimate)
     - block pins on M9
   * - table macro straps
     - M5, M6
     - vertical, horizontal
     - 0.12, 0.288
     - 5.4
     - M7 straps, through V6

The narrow M7 straps join M6 to the mesh, because the grid generator connects
each strap layer only to the next layer above it and M8 runs parallel to M6
(run record floorplan_grid.rst). They take 5% of the M7 tracks.

Each macro carries VDD and VSS stripes on M4 across its full width, and is
reached by M5 straps that cross them. The core straps cross each line-buffer
macro three or four times a net. The grid and mask macros are 16.72 um wide, so
the core pitch lands only one or two straps of a net on them. They have their
own M5 and M6 straps instead, three of each net across the width, which replace
the core straps over the macro and its halo and join the M7 straps that cross
it (section 10.3).

10.2 Drop budget
----------------

The static drop on each supply net is held to 3% of the supply. Sign-off
analyses it at the typical corner (0.7 V), where the limit is 21 mV, with the
standard-cell power of the sustained workload and the SRAM powers below. Each
SRAM power for IR analysis is added to the power that the macro's Liberty gives
on the workload. That is mostly clock-pin energy, 1.345 pJ an edge or 3.0 mW
when the macro is clocked every cycle at 1.1 GHz, the same for every macro
size, with about 0.1 mW of leakage. The small table macros therefore draw
nearly as much as a line-buffer macro.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - IR power (mW)
     - Liberty power, clocked every cycle (mW)
     - total each (mW)
     - current each (mA)
   * - ``fakeram7_256x256``
     - 6
     - 3.0
     - 3.1
     - 6.1
     - 8.7
   * - ``fakeram_256x64``
     - 1
     - 1.2
     - 3.1
     - 4.3
     - 6.1
   * - ``fakeram7_128x64``
     - 1
     - 0.8
     - 3.1
     - 3.9
     - 5.6

The 3% applies to the block alone. The drop in the chip grid up to the
block's M9 pins is counted at the level above, because the drops of the two
levels add.

10.3 Strap pitch
----------------

The pitches follow from the current density ``J`` in the densest part of the
cell band. Each level is a line fed from both ends by the level above, so its
worst drop lies midway between feeds.

.. code-block:: text

   J   = k P_c / (V A_band)        A_band = A_core - A_m
   dV1 = J s r12 p5^2 / 8          rails between M5 straps
   dV2 = J s p5 R_stack            via stack at each rail and M5 crossing
   dV3 = J p5 r5 p6^2 / 8          M5 straps between M6 straps
   dV4 = J p6 r6 p9^2 / 8          M6 straps between M9 straps

``P_c`` is the standard-cell power, ``k`` the ratio of the densest unit's cell
density to the average, ``s`` the rail pitch of 0.54 um, and ``p5``, ``p6`` and
``p9`` the strap pitches. The resistances come from the platform's wire values:
``r12`` = 27.9 ohm/um for the M1 and M2 rails in parallel, ``r5`` = 3.86 ohm/um
and ``r6`` = 1.32 ohm/um for the strap widths above, and ``R_stack`` = 46.2 ohm
for one cut each of V2, V3 and V4. The mesh is fed along its M9 pins, and its
drop is left out. The widest pitches whose sum stays within two thirds of the
limit (14 mV) are chosen, and the rest is kept for the error in the power and
resistance figures.

Until the workload has run on the placed netlist, the figures are estimates:
``P_c`` = 50 mW, ``k`` = 2 and the plan's ``A_band`` of 21,663 um2, which give
``J`` = 6.6 uA/um2. The cell band sets the pitch of the core straps. The
macros are treated apart below, because their current enters the grid only
through the straps that cross them. The estimated drops of the cell band are
listed below.

.. list-table::
   :header-rows: 1

   * - p5, p6, p9 (um)
     - dV1
     - dV2
     - dV3
     - dV4
     - sum (mV)
   * - 5.4, 5.4, 21.6
     - 0.4
     - 0.9
     - 0.5
     - 2.7
     - 4.5
   * - 10.8, 10.8, 21.6
     - 1.4
     - 1.8
     - 4.0
     - 5.5
     - 12.7
   * - 21.6, 21.6, 21.6
     - 5.8
     - 3.6
     - 32.1
     - 11.0
     - 52.4

The second row is chosen. It halves the tracks that the platform's 5.4 um
pitches take from M5 and M6 while keeping the estimate within 14 mV. The pitches
are derived again from the measured ``P_c`` and ``k``, and the sign-off analysis
checks the result.

A macro's current ``I`` leaves through the ``n`` M5 straps of each net that
cross it, and each strap feeds the M6 straps of that net at pitch ``p6`` over
the macro height ``h``. With the current spread evenly along the straps, the
strap and its V5 vias (two cuts, 5.9 ohm) add

.. code-block:: text

   dV5 = I r5 p6^2 / (8 n h)       M5 straps between M6 straps
   dVv = I R_V5 p6 / (n h)         V5 vias at the M6 crossings

The mask macro has the highest current density in the block, 15.4 uA/um2
(5.6 mA over 16.72 x 21.6 um), against 8.7 uA/um2 for the grid macro and
3.1 uA/um2 for a line-buffer macro. Its estimated drops are listed below.

.. list-table::
   :header-rows: 1

   * - straps of a net over the macro
     - n
     - p6 (um)
     - dV5
     - dVv
     - sum (mV)
   * - core straps, VSS
     - 1
     - 10.8
     - 14.5
     - 16.4
     - 30.9
   * - core straps, VDD
     - 2
     - 10.8
     - 7.3
     - 8.2
     - 15.5
   * - macro straps, each net
     - 3
     - 5.4
     - 1.2
     - 2.7
     - 3.9

At the core pitch, one VSS strap and two VDD straps cross each table macro,
which made VSS the worse net in run signoff 2. The macro straps of the third
row are used. They keep this part under 4 mV, and the rest
of the path, through M6, M7 and the mesh, is shared with the cell band. The
estimate leaves out the M6 straps just beyond the macro edge and the M4
stripes between the straps, so it is high. The measured drops before and after
are in run record floorplan_ir.rst.

11 Timing budget
================

11.1 Stage
----------

A pipeline stage is budgeted at SS (0.63 V, 100 C) from the period, the setup
uncertainty and the scan flop, as below.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period of ``clk_pix``
     - 909
   * - setup uncertainty
     - -27
   * - ``SDFHx1`` clock to QN, about
     - -99
   * - ``SDFHx1`` setup, about
     - -40
   * - left for logic and wire
     - 743
   * - after the 5% late derate
     - about 705
   * - planned stage budget
     - 680

The last 25 ps covers the derate of the clock branches that launch and capture
do not share. Multiplies, the SAD trees and the minimum select are split over
two or three stages from the start, and a long path is fixed in the RTL until
the placed slack at SS is within 5% of the period.

11.2 Ports
----------

Port budgets count from the mean clock arrival at the port registers. Inputs
are driven by ``BUFx2_ASAP7_75t_R``, and outputs drive the loads below. The
inside budget is what remains at SS before derate, after the external delay,
the setup uncertainty and the setup or clock to output of the port register.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay, in and out (ps)
     - load (fF)
     - inside, inputs (ps)
     - inside, outputs (ps)
   * - ``s_axis_*``
     - ``clk_pix``
     - 360
     - 4
     - 482
     - 423
   * - ``m_axis_*``
     - ``clk_pix``
     - 450
     - 10
     - 392
     - 333
   * - ``s_axil_*``
     - ``clk_ctl``
     - 820
     - 6
     - 931
     - 872

The ready inputs pass one mux level before their register, which leaves about
380 ps of wire and buffering for ``m_axis_tready``. Port registers lie within
25 ps of the mean, and the budgets above absorb that spread. The scan ports are
constrained in the shift mode only.

11.3 Macros
-----------

Each macro has 218 ps of clock to output and 50 ps of setup and hold in its
platform Liberty, which is typical only and is derated by 10%. A read leaves
909 - 27 - 240 - 40 = 602 ps for the wire to the window, the six-way mux and
the buffers, plus the early offset of the macro clock. A write, address or
enable path leaves 909 - 27 - 99 - 55 = 728 ps, with the 10% derate on the
macro setup, less the early offset of up to 30 ps.

11.4 Crossings
--------------

Paths between ``clk_pix`` and ``clk_ctl`` are timed over one pixel period in
both directions. No synchronizer is used and no path between the domains is
excepted. The two clocks enter on separate pins, so a crossing shares no clock
buffer, and the 5% derates act on both whole insertion delays, about 32 ps at
SS against the 25 ps of section 11.1. The ``clk_ctl`` mean may also be up to
30 ps off that of ``clk_pix`` (section 9.5). A crossing therefore has about
643 ps for logic and wire at SS. At FF, hold on a crossing needs up to about
68 ps (23 ps of derate, 30 ps of offset, 10 ps of uncertainty and 5 ps of flop
hold) against 33 to 35 ps of clock to output, so hold repair adds up to 35 ps
on such paths. The clock generator must drive both pins in phase, and any phase
error between the pins adds to the offset.

11.5 Clock-gate enable
----------------------

``pipe_enable`` is the OR of ``advance``, launched from one register, and
``pix_reset``, and it reaches every clock gate clone of section 9.4. The clock
pin of a clone sees the clock one gate delay (``t_gate``, about 40 ps) before
its registers, and the largest SLVT gates need about 73 ps of enable setup at
SS. The budget from ``advance`` is therefore 909 - 27 - 99 - 73 - 43 = 667 ps
for the enable tree of section 9.4 to the 220 clone enables. Without the
tree, the clock stage of run route 10 ended 42.1 ps short on these enables.
With it, the same placement ended the clock stage at -9.6 ps on a reset path
into the line buffer and met every enable (run cts enable 1). The path from the
``rst_pix_n`` pin through ``pix_reset`` ends at the same enables and is timed
from the input delay of the pin (section 7.2).

11.6 Hold and threshold voltage
-------------------------------

Hold is closed at FF (0.77 V, 0 C) with 10 ps of uncertainty, in both modes.
The macro inputs need 55 ps, as derived in section 9.3.

The library order puts RVT first for flops and clock buffers, and synthesis may
use LVT and SLVT. After closure, cells with slack move back towards RVT until
SLVT is at most 35% and RVT at least 30% of the placed standard cells, with
timing held at both corners. The TT leakage of the sustained workload is
recorded before and after, in the gauze_pdc leakage record.

11.7 Threshold-voltage recovery
-------------------------------

The recovery runs on the routed database after the timing ECO and writes the
final database. It raises cells one flavour at a time, SLVT to LVT and LVT to
RVT, by swapping the master for the one with the next suffix. The three
flavours of a cell share footprint, pins and routing obstructions and differ
only in their implant shapes, on which the technology has no rule, so a swap
changes no wire. The stage checks this for every pair of masters that it uses
and compares the routed wires of every net before and after.

The design is timed on the extraction of the ECO stage, which stays exact
because no wire moves. The extraction is read before the constraints, as the
sign-off reads its own: the port budgets count from the register that
``at_mean_arrival`` finds nearest the mean clock arrival when the constraints
are read, and read before any parasitics that register moved the input budget
of ``m_axis_tready`` by 6 ps against the sign-off's (run sdc order 1). Both corners (SS and FF) are loaded with the functional
constraints, their derates and uncertainty, and ``scan_en`` is left free, so
that the scan inputs of the flops are checked for hold together with the
functional inputs. A second session applies the same swaps to the ECO
database and times them for hold in the shift mode. Shift setup, at 10 ns, is
not at risk.

Cells of the clock network keep their flavour. They are found from the timing
graph as every cell in the fan-in of a register or macro clock pin, walking
back from each such pin through the arcs that end at a driver's output, so a
clock gate's clock input is followed and its enable is not. The drivers of
every net that the timer marks as a clock net are added, and so are its loads
other than registers and macros (the dummy loads of the tree), whose pin
capacitance is part of the tree's balance. A slower cell in the
network delays the clock at every register below it, which gains setup and
loses the same amount of hold there. The insertion delay, the skew, the SRAM
clock lead and the hold repair at FF were all balanced against those
arrivals.

Candidates are ranked by TT leakage saved per ps of setup slack used. The
slack used is estimated as the cell's delay at SS times the growth of one
step, taken as 25% from SLVT to LVT and 30% from LVT to RVT, the upper end of
what the SS tables of ``INVx1``, ``BUFx2``, ``BUFx12f``, ``NAND2xp5`` and
``AO22x1`` give at a middle load and slew (17 to 23% and 23 to 31%). A
candidate must have the setup margin plus this estimate at its own pins, and
its output slew times the step growth must stay within the Liberty limit. The
estimate only orders and screens the candidates. It is far too low for weak
cells on large loads, where one step can double the delay.

The swaps are made in chunks of 2,000 in rank order, in two passes, so that a
cell can go from SLVT to RVT. Each chunk is timed in full and every endpoint
is compared with its floor, which is the lower of its slack before the
recovery and the margin below. The chunk's swaps in the fan-in of the
endpoints below their floor are collected, for setup those on a path below
the margin and for hold together with the other loads of the nets in that
fan-in, and the latest-ranked half of them goes back. The rounds repeat until
no endpoint is below its floor, and the eighth undoes every swap collected.
The whole chunk goes back when an endpoint has no swap of the chunk behind
it, when the slew or capacitance violations grow, or when the full timing of
what the rounds kept still finds an endpoint below its floor. An endpoint that
already fails is therefore never made worse, and the run time is bounded by
the number of chunks. The stage stops with an error if the design is not clean
after a chunk or after the last pass.

The margins that a swap must leave are derived below.

.. list-table::
   :header-rows: 1

   * - margin
     - value
     - reason
   * - hold, at FF
     - 5 ps
     - Flat timing at the parent has read hold inside an ASAP7 block 4 to
       6 ps worse than the block alone, because the parent's clock pin slew
       is not that of the driving cell in the constraints. A raised cell
       also has 2 to 5% less input capacitance, which speeds up its driver
       and takes hold slack from the driver's other loads, and the endpoint
       check sees that loss in full.
   * - setup, at SS
     - 5 ps
     - The hold margin is kept for setup as well. The extraction and the
       timer of the stage are those of sign-off, which agreed exactly on the
       routed design (-62.1 ps in runs eco 1 and signoff 2), so no margin is
       kept for them. With the constraints read before the extraction, the
       stage read +5.0 ps where the sign-off read -0.9 ps on rebuild 14
       (signoff 6); the order is now the sign-off's, and no full run has
       been made with it.
   * - slew, at SS
     - the Liberty limit
     - A raised driver's output slew grows with its delay, so a candidate's
       output slew times the step growth must stay within the limit.

11.8 Repair margins
-------------------

Each repair before routing works on estimated wires and ideal or estimated
clocks, so it aims past the limits by the margins below. The routed ECO then
takes only what the extracted design still misses, and it aims past the limits
by a smaller margin to cover the difference between the flow's extraction and
the sign-off's.

.. list-table::
   :header-rows: 1

   * - stage
     - slew and capacitance
     - setup (ps)
     - hold (ps)
     - SRAM clock lead (ps)
   * - placement
     - 20%
     - 0
     - none
     - 25
   * - global route
     - 15%
     - 10
     - 10
     - as built
   * - routed ECO
     - 10%
     - 5
     - 5
     - as built

At placement the clock is ideal, so the SRAM clock pins are given the lead of
section 9 that the tree will give them, near the top of its 0 to 30 ps range.
Without it the line-buffer address paths met placement with 6.6 ps and missed
routed setup by 62 ps. In run signoff 2 hold repair at global route aimed at
5 ps, and a scan input path then missed by 13.6 ps on the extracted design, so
the estimate read at least 18.6 ps optimistic there. The hold margin at global
route is nevertheless kept at 10 ps, because each delay cell added there is
routed again at once, and the routed ECO takes the rest. The slew margins cover the
longer routed wires of the nets that detour round the macros, which left 48
pins over the limit at SS in the same run.

12 Test
=======

The block has full scan. Synthesis maps flops without scan, and each flop is
then swapped for ``SDFHx1``, whose only output is inverted, so the chains are
inverting. After placement the flops are stitched in placement order into eight
chains, listed below with their lengths in the placed netlist of place 6
(runs/), as the scan flush script traced them.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - ports
     - flops
   * - 0 to 6
     - ``clk_pix``
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - 1,227 or 1,228 each (8,591 in all)
   * - 7
     - ``clk_ctl``
     - ``scan_in[7]``, ``scan_out[7]``
     - 282

``scan_en`` drives SE of the scan flops and of each ``ICGx1_ASAP7_75t_R``
inside ``pdc_clock_gate``, so the gates pass their clocks while shifting. Each
SRAM wrapper holds its chip enable low while ``scan_en`` is high and while the
pixel reset is asserted, so a shift writes no memory (section 6). The scan
ports stand in the RTL with ``scan_out`` tied low, and are listed as inserted
in the sign-off configuration.

Shift runs at 100 MHz on both clocks, and its hold is closed at FF. Note that
OpenSTA passes no rising edge through an ICG whose SE is held at 1, so a flow
report in the shift mode leaves the gated registers untimed, while the sign-off
times them. A shift simulation through each chain checks the stitched
netlist.

13 Size
=======

The candidate count sets most of the area. The first synthesis (``make synth``
at each count, ASAP7 SS Liberty, RVT first) gave the cells of each unit below,
counted in the synthesized netlist with buffers and ties left out. The run
record ``runs/first_synthesis.rst`` holds the reports.

.. list-table::
   :header-rows: 1

   * - unit
     - N = 7
     - N = 11
     - N = 15
   * - input, output and control
     - 5,162
     - 5,112
     - 5,167
   * - line buffer and window
     - 6,472
     - 6,472
     - 6,468
   * - PD locator and grid interpolation
     - 19,068
     - 19,068
     - 19,070
   * - classifier and corrector
     - 6,527
     - 6,531
     - 6,522
   * - disparity search
     - 8,710
     - 13,342
     - 18,075
   * - blend and main-path delay
     - 2,994
     - 3,804
     - 4,524
   * - total
     - 48,933
     - 54,329
     - 59,826
   * - total with buffers and ties
     - 51,852
     - 57,408
     - 63,032

``DISPARITY_CANDIDATES`` is the odd value from 7 to 15 whose total is nearest
48,000 cells, so it is 7. The search range is then plus or minus 3 pair
positions and the latency two line periods plus 37 clocks. The design comes
within 2% of the planned 48,000 cells, so the planned size stands. No logic was
added or removed to reach a count.

The grid interpolation is larger than the plan's estimate of 3,000 cells. It
holds three node rows of 16 words (2,112 flops) so that a row of the grid can
be fetched while two others are in use, and four 16-to-1 node selects feed the
interpolation of each beat.
