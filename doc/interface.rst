=====================
gauze_pdc interface
=====================

1 Overview
==========

gauze_pdc receives a RAW10 Bayer stream on AXI4-Stream at two pixels per
clock, corrects its phase-detection pairs and sends the stream on with the same
framing and a fixed latency. Software sets the configuration and loads the mask
and grid tables over AXI4-Lite. The pixel values are defined bit-exactly in the
gauze_pdc block specification, section 2. This document defines what is seen at
the ports and registers.

The stream ports run on ``clk_pix`` (909 ps) and the control port on ``clk_ctl``
(1,818 ps). ``clk_ctl`` must be a phase-aligned half-rate copy of ``clk_pix``,
so that each rising edge of ``clk_ctl`` falls on a rising edge of ``clk_pix``.
It is supplied on its own pin and is not divided inside the block.

One parameter sets the size of the disparity search. The block is delivered
with its default of 7, for the reasons given in the gauze_pdc block
specification, section 13.

.. list-table::
   :header-rows: 1

   * - parameter
     - values
     - default
     - effect
   * - ``DISPARITY_CANDIDATES`` (N)
     - odd, 7 to 15
     - 7
     - number of candidate shifts, covering h = (N - 1) / 2 pair positions
       each way. It sets the latency (section 3.3) and ``INFO.candidates``.

2 Ports
=======

Each stream and control output is driven from a register, and each stream and
control input reaches a register through buffers only. The ready inputs
(``m_axis_tready``, ``s_axil_bready``, ``s_axil_rready``) are the exception,
because a handshake must act on ready in the same clock. Each of them selects
the entry of a two-entry register slice through one mux level. The ports are
listed below.

==================  ===  =====  =======  ==========================================================
port                dir  width  clock    description
==================  ===  =====  =======  ==========================================================
``clk_pix``         in   1      none     pixel clock, 909 ps
``clk_ctl``         in   1      none     control clock, 1,818 ps, phase-aligned with ``clk_pix``
``rst_pix_n``       in   1      clk_pix  pixel-domain reset, synchronous, active low
``rst_ctl_n``       in   1      clk_ctl  control-domain reset, synchronous, active low
``s_axis_tdata``    in   20     clk_pix  input pixels, even column in [9:0], odd column in [19:10]
``s_axis_tvalid``   in   1      clk_pix  input beat valid
``s_axis_tready``   out  1      clk_pix  input beat accepted
``s_axis_tuser``    in   1      clk_pix  first beat of a frame
``s_axis_tlast``    in   1      clk_pix  last beat of a line
``m_axis_tdata``    out  20     clk_pix  output pixels, in the input format
``m_axis_tvalid``   out  1      clk_pix  output beat valid
``m_axis_tready``   in   1      clk_pix  output beat accepted
``m_axis_tuser``    out  1      clk_pix  first beat of a frame
``m_axis_tlast``    out  1      clk_pix  last beat of a line
``s_axil_awaddr``   in   16     clk_ctl  write byte address
``s_axil_awvalid``  in   1      clk_ctl  write address valid
``s_axil_awready``  out  1      clk_ctl  write address accepted
``s_axil_wdata``    in   32     clk_ctl  write data
``s_axil_wstrb``    in   4      clk_ctl  byte enables of a register write
``s_axil_wvalid``   in   1      clk_ctl  write data valid
``s_axil_wready``   out  1      clk_ctl  write data accepted
``s_axil_bresp``    out  2      clk_ctl  write response, OKAY or SLVERR
``s_axil_bvalid``   out  1      clk_ctl  write response valid
``s_axil_bready``   in   1      clk_ctl  write response accepted
``s_axil_araddr``   in   16     clk_ctl  read byte address
``s_axil_arvalid``  in   1      clk_ctl  read address valid
``s_axil_arready``  out  1      clk_ctl  read address accepted
``s_axil_rdata``    out  32     clk_ctl  read data
``s_axil_rresp``    out  2      clk_ctl  read response, OKAY or SLVERR
``s_axil_rvalid``   out  1      clk_ctl  read data valid
``s_axil_rready``   in   1      clk_ctl  read data accepted
``scan_en``         in   1      both     scan shift enable, held low in functional operation
``scan_in``         in   8      both     chain inputs, [6:0] for the ``clk_pix`` chains, [7] for the ``clk_ctl`` chain
``scan_out``        out  8      both     chain outputs, tied low in the RTL
==================  ===  =====  =======  ==========================================================

The port budgets, drivers and loads are given in the gauze_pdc block
specification, section 11.

3 Stream ports
==============

3.1 Beats and framing
---------------------

A beat is transferred at a rising edge of ``clk_pix`` at which ``tvalid`` and
``tready`` are both high. Beat ``k`` of a line carries columns ``2k`` and
``2k + 1``. Once the block raises ``m_axis_tvalid``, it holds the beat unchanged
until the beat is transferred, and the source must do the same on ``s_axis``.

A frame is ``H`` lines of ``B = W / 2`` beats, where ``W`` and ``H`` are the
width and height that the frame loaded at its start (section 4.4).
``s_axis_tuser`` marks the first beat of a frame and ``s_axis_tlast`` the last
beat of each line. The output carries the same framing, with ``m_axis_tuser``
on beat 0 of row 0 and ``m_axis_tlast`` on beat ``B - 1`` of each row.

An input that breaks this framing is repaired as below, so that each output
row has ``B`` beats. Each repair sets a sticky bit of ``STATUS``.

.. list-table::
   :header-rows: 1

   * - input
     - repair
     - status bit
   * - ``tlast`` before beat ``B - 1``
     - the line is padded to ``B`` beats with copies of its last beat
     - ``short_line``
   * - no ``tlast`` by beat ``B - 1``
     - the line ends at beat ``B - 1``, and later beats up to ``tlast`` are
       dropped
     - ``long_line``
   * - ``tuser`` inside a frame
     - the old frame ends at its current line, which is padded with copies of
       its last beat if begun, and is flushed, then the new frame starts
     - ``early_sof``
   * - a beat outside a frame without ``tuser``
     - dropped
     - ``missing_sof``

An early start of frame that pads a begun line sets ``early_sof`` only. The
beats dropped after a long line, up to its ``tlast``, belong to that line and
set no ``missing_sof``. A beat with ``tuser`` among them is not dropped. It
starts a frame, with ``early_sof`` if the old frame is not complete.

A frame cut by an early start of frame has as many rows as it received, a
padded line included, for its mirroring and its flush lines. A frame cut to
fewer than four lines leaves the block with the right number of beats and the
right framing, but its pixel values are not defined.

3.2 Throughput and blanking
---------------------------

The block takes and gives one beat per clock, so a line of 8,192 pixels passes
in 4,096 clocks. Lines may follow each other with no horizontal blanking.

The line period is the time between the input transfers of the first beats of
two consecutive lines. After the last line of a frame, the block generates two
flush lines with mirrored rows, which produce output rows ``H - 2`` and
``H - 1``. Each flush line starts one line period, as measured over the last
two input lines, after the nominal start of the line before it. For an input
line that is the input transfer of its first beat, even when the beat then
waited in the skid buffer.

``s_axis_tready`` is low from the third ``clk_pix`` edge after the transfer of
the frame's last beat until the flush ends. That edge comes up to three clocks
later while beats wait in the skid buffer, and later still while back-pressure
stops the pipeline. A start of frame taken before then, or offered during the
flush, waits. A source that cannot be stalled must therefore leave a vertical
blanking of at least two line periods plus 64 clocks.

The block holds the grid one node row ahead. A new node row takes 16 macro
reads, which must finish before ``iy`` advances again. With ``STEP_Y`` above
0x1000 (1/16), every line must therefore take at least 20 clocks, from a width
of 40 columns or more or from horizontal blanking. The default steps need no
such margin.

3.3 Latency
-----------

The latency of a pixel is the clock of its output transfer less the clock of
its input transfer. It is exactly two line periods plus ``L`` while the input
has no gap inside its lines, ``m_axis_tready`` stays high and the block refuses
no beat inside a line. A start of frame that waits in the skid buffer for a
flush is such a refusal. A start of frame transferred at least two line periods
plus 64 clocks after the last beat of the frame before, or after that frame's
last output beat, does not wait. Output beat ``k`` of row ``y`` is then
transferred ``L`` clocks after input beat ``k`` of row ``y + 2``. For rows
``H - 2`` and ``H - 1`` the two flush lines take the place of the input rows,
each timed as in section 3.2.

``L`` follows from the parameter as ``L = 11 + D``, with
``D = 4 (2 + h) + d`` and ``d = 3 + ceil(log2 N)``. Its values are listed
below, against a limit of 64 clocks. At the delivered size of 7 candidates
``L`` is 37 clocks.

====  ===  ===  ===  ===========
N     h    d    D    L (clocks)
====  ===  ===  ===  ===========
7     3    6    26   37
9     4    7    31   42
11    5    7    35   46
13    6    7    39   50
15    7    7    43   54
====  ===  ===  ===  ===========

Horizontal blanking does not change the latency. A gap inside an input line,
or a clock in which ``m_axis_tready`` holds back the output, adds its own length
to the latency of the beats behind it, plus up to 3 clocks. The excess is
recovered during horizontal blanking, so the latency is exact again once the
blanking since the gap or stall adds up to its length plus 3 clocks. A gap or
stall changes no value or framing. The latency does not depend on
``CTRL.enable``.

3.4 Back-pressure
-----------------

``m_axis_tready`` may be low in any clock. When the output buffer has no room
for the beats in flight, the whole pipeline stops, and once the input skid
buffer is full ``s_axis_tready`` falls. Each beat still leaves the block once,
in order, with the value it would have had without back-pressure.

3.5 Pass-through
----------------

With ``CTRL.enable`` clear, each output pixel equals its input pixel. Framing
repairs, flush lines and latency are the same as with correction on.

4 Control port
==============

4.1 Transfers
-------------

The control port is an AXI4-Lite slave with 16-bit byte addresses and 32-bit
data. Address bits [1:0] are ignored, so every access is a whole word.
``s_axil_wstrb`` selects the bytes written to a register, the
write-one-to-clear of ``STATUS`` included, and is ignored for table halves,
which are written whole.

The AW, W and AR channels each have a one-entry holding register, and the
ready of a channel is low while its register is full. A write is ready to
start once its address and data are both held, in either order, and a read
once its address is held. The port carries out one transaction at a time.
Responses leave in order on each channel. ``s_axil_bready`` and
``s_axil_rready`` act through a two-entry register slice.

A write ready to start goes before any read, also while it waits for room in
the write response slice, so a read of the written address returns the new
value. A read held behind such a write therefore waits for that room, and so
for ``s_axil_bready``. A master that raises ``s_axil_bready`` only after it has
its read data would wait forever.

A register write takes effect at the first ``clk_ctl`` edge after the later of
its AW and W handshakes when the port is idle. A register access, a low-half
table write and a high-half table read raise ``s_axil_bvalid``
(``s_axil_rvalid``) at that edge.

Responses are OKAY, except SLVERR for an address outside the map (section 4.2)
and for a table access that meets a pixel reset (section 5).

4.2 Address map
---------------

The map has three ranges, and the rest of the address space is unmapped.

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

4.3 Registers
-------------

The registers and their fields are listed below. Reset values are those after
``rst_ctl_n``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - field
     - reset
     - access
     - function
   * - 0x00
     - ``CTRL``
     - [0] ``enable``
     - 0
     - RW
     - correction on. Clear gives the pass-through of section 3.5.
   * -
     -
     - [1] ``green_even``
     - 0
     - RW
     - 0 puts green where ``x + y`` is odd (RGGB, BGGR), 1 where it is even
   * -
     -
     - [8] ``commit``
     - 1
     - RW, cleared by the block
     - load the shadowed registers at the next start of frame
   * - 0x04
     - ``WIDTH``
     - [13:0]
     - 8192
     - RW
     - frame width ``W`` in columns. Bit 0 reads 0, and the value is used
       as ``min(max(WIDTH, 16), 8192)``.
   * - 0x08
     - ``HEIGHT``
     - [12:0]
     - 6144
     - RW
     - frame height ``H`` in rows, used as ``min(max(HEIGHT, 4), 6144)``
   * - 0x0C
     - ``STEP_X``
     - [15:0]
     - 120
     - RW
     - grid increment per column, unsigned 0.16
   * - 0x10
     - ``STEP_Y``
     - [15:0]
     - 160
     - RW
     - grid increment per row, unsigned 0.16
   * - 0x14
     - ``CONF``
     - [3:0] ``sad_shift``, [5:4] ``shift_penalty``
     - 4, 1
     - RW
     - confidence weight
   * - 0x18
     - ``STATUS``
     - [0] ``short_line``, [1] ``long_line``, [2] ``early_sof``,
       [3] ``missing_sof``
     - 0
     - W1C
     - sticky framing repairs (section 3.1)
   * - 0x1C
     - ``INFO``
     - [3:0] ``candidates``
     - N
     - RO
     - ``DISPARITY_CANDIDATES``

After ``rst_ctl_n`` the words read 0x0000_0100 (``CTRL``), 0x0000_2000
(``WIDTH``), 0x0000_1800 (``HEIGHT``), 0x0000_0078 (``STEP_X``), 0x0000_00A0
(``STEP_Y``), 0x0000_0014 (``CONF``) and 0x0000_0000 (``STATUS``), until the
first start of frame clears ``CTRL.commit``. ``INFO`` reads N.

Undefined bits read 0. A register reads back the value written, not the
clamped or loaded one, except that ``WIDTH`` bit 0 always reads 0. A write to
``INFO`` or to an undefined offset of the register range is ignored and
answered OKAY.

A framing repair at pixel edge ``E`` (the third ``clk_pix`` edge after the
transfer of the beat that causes it, later if that beat waits in the skid
buffer) sets its ``STATUS`` bit at the first ``clk_ctl`` edge after ``E``, and
at that edge only. A repair and a write-one-to-clear of its bit at the same
edge leave the bit set. A pixel reset keeps ``STATUS``, and a control reset
clears it.

4.4 Configuration load
----------------------

All registers other than ``STATUS`` and ``CTRL.commit`` are shadowed. At each
start of frame with ``CTRL.commit`` set, the pixel domain copies all of them
and clears ``CTRL.commit``. With ``CTRL.commit`` clear, the frame runs with the
configuration that the pixel domain already holds. A frame therefore runs with
all of a change or none of it, as long as the change is written before
``CTRL.commit`` is set.

The exact timing is as follows. A start of frame taken at pixel edge ``E`` (the
second ``clk_pix`` edge after the transfer of its beat, later if it waits in
the skid buffer) loads the configuration at ``E`` if ``CTRL.commit``, as it
stood after the last ``clk_ctl`` edge before ``E``, is set. ``CTRL.commit`` is
then cleared at the first ``clk_ctl`` edge at or after ``E``. A ``CTRL`` write
at that same edge wins over the clear, whether it writes 1 or 0.

A change is made by writing the registers and then setting ``CTRL.commit``.
Because ``CTRL.commit`` is set after a control reset, the first frame loads
whatever the registers hold at its start. Software that changes registers while
a frame may start and ``CTRL.commit`` may still be set clears ``CTRL.commit``
first. Note that ``CTRL.enable`` and ``CTRL.green_even`` share the word with the
commit bit, and a write of ``CTRL`` with ``s_axil_wstrb[1]`` high writes the
commit bit too.

4.5 Tables
----------

A table word is 64 bits, accessed as two 32-bit halves, with the low half at
offset 0 and the high half at offset 4. Mask word ``r`` sits at
``0x1000 + 8r`` and holds pattern row ``r``, with bit ``c`` set when pattern
column ``c`` is a PD pixel. Grid word ``n`` sits at ``0x2000 + 8n`` and holds
node ``(ix, iy)`` for ``n = 16 iy + ix``. The grid word fields are listed below.

=======  ================================
bits     field
=======  ================================
[11:0]   left gain, unsigned 2.10
[23:12]  right gain, unsigned 2.10
[33:24]  flat threshold
[43:34]  edge threshold
[63:44]  reserved, stored and read back
=======  ================================

Only a high-half write and a low-half read use the macro. The four kinds of
table access behave as below.

.. list-table::
   :header-rows: 1

   * - access
     - offset
     - macro
     - effect
   * - write, low half
     - 0
     - none
     - the half is held in the control domain and answered OKAY at the
       response edge of section 4.1
   * - write, high half
     - 4
     - one write
     - the whole word is written, with the held low half
   * - read, low half
     - 0
     - one read
     - returns the low half and holds the high half
   * - read, high half
     - 4
     - none
     - returns the held high half with OKAY at the response edge of
       section 4.1

The block has one held low half for writes and one held high half for reads.
Both are shared by the two tables and tied to no address, and both are kept
through either reset. Their value after power-up is undefined until first
written. A word is therefore written as its low half followed by its high half,
with no other table write in between, and read the same way, with no other
table read in between.

An access that uses the macro takes a free cycle of the macro port. The
loaders that read the tables for the pixel pipeline always go first and hold
the macro for at most 8 pixel clocks, under back-pressure too, because a
stalled cycle counts as free once the pipeline's last read has been captured.
Such an access takes 5 to 9 ``clk_ctl`` cycles from the later of the AW and W
handshakes (AR for a read), when the port is idle, to ``s_axil_bvalid``
(``s_axil_rvalid``), the longer figures when the loaders hold the macro. The
first high-half write or low-half read after a control reset may wait for a
dropped access that is still in the table unit, which has taken up to 11
cycles.

A word written during a frame may give its old or its new value to any pixel of
that frame. The word changes as a whole, in one macro write. A frame that must
see one consistent table needs the table written while no frame is in progress.
The tables are not cleared by either reset, and their contents after power-up
are undefined until written.

5 Resets
========

Each domain has a separate synchronous, active-low reset. Both must be asserted
together at power-up, because the stretch of the pixel reset uses the phase
flop of ``clk_ctl``. After that either may be asserted alone in mid-traffic.
A pixel reset of one ``clk_pix`` cycle is enough, because the block stretches
it to at least two pixel clocks, so a ``clk_ctl`` edge always samples it. The
effect of each reset alone is listed below.

.. list-table::
   :header-rows: 1

   * - port or state
     - ``rst_pix_n`` alone
     - ``rst_ctl_n`` alone
   * - ``s_axis_tready``
     - low from the clock after ``rst_pix_n`` is first sampled low, and a
       beat transferred at that first edge is discarded
     - unaffected
   * - ``m_axis_tvalid``
     - low from the clock after ``rst_pix_n`` is first sampled low, and beats
       in flight are lost
     - unaffected
   * - pixel pipeline
     - emptied, even when stalled, then waits for a start of frame
     - runs on with the configuration it holds
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``
     - unaffected
     - low from the first ``clk_ctl`` edge that samples the reset until the
       first edge that samples its release
   * - ``s_axil_bvalid``, ``s_axil_rvalid``
     - unaffected
     - low
   * - register access
     - carried out normally
     - not accepted
   * - low-half table write, high-half table read
     - carried out normally, OKAY at once
     - not accepted
   * - high-half table write, low-half table read
     - carried out normally if the pixel domain takes it (one ``clk_pix``
       clock after its ``clk_ctl`` edge, the first after its handshake when
       the port is idle) after the stretched reset has ended,
       OKAY if its macro cycle is done before the reset is sampled (a write
       has then taken effect), otherwise SLVERR with ``s_axil_rdata`` 0 and
       no effect
     - dropped at both ends with no response, unless already passed to the
       table unit, where it completes (a write takes effect) and its response
       is discarded. Whether such a low-half read updates the held high half
       is not defined.
   * - registers
     - kept
     - defaults, with ``CTRL.commit`` set and held set while the reset
       lasts, so a start of frame during the reset loads the defaults and
       leaves the bit set
   * - ``STATUS``
     - kept
     - cleared
   * - configuration held by the pixel domain
     - kept
     - kept until the next start of frame, which loads the defaults
   * - held table halves
     - kept
     - kept
   * - table contents
     - kept
     - kept

No stray word is written into a table by a control reset (zeros into grid
word 0, for example).

A beat offered in the first clock after the pixel reset ends is taken once
``s_axis_tready`` rises, which it does within two ``clk_pix`` clocks of the
first edge that samples the release. It starts a frame if ``s_axis_tuser`` is
set, and is otherwise dropped with ``STATUS.missing_sof``. A table access that
arrives after the control domain has sampled the end of the pixel reset is
carried out normally.

An access offered in the cycle after the first ``clk_ctl`` edge that samples
the release of the control reset is taken, and it is carried out on the
default registers.

6 Requests that meet
====================

Wherever two requests can meet on one address or resource, the outcome is
fixed as listed below.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - write ready to start and a read held
     - the write goes first, also while it waits for room in the write
       response slice (and so for ``s_axil_bready``), so a read of the written
       address returns the new value
   * - accesses on one channel
     - carried out and answered in the order of arrival
   * - pipeline loaders and a table access on the mask or grid macro
     - loaders first, and the table access waits at most 8 pixel clocks
   * - ``m_axis`` back-pressure and a table access
     - the table access still waits at most 8 pixel clocks
   * - table write and the frame in progress
     - each pixel of the frame may see the old or the new word
   * - low-half writes followed by a high-half write, to any table or word
     - the high-half write uses the last low half held
   * - low-half reads followed by a high-half read, of any table or word
     - the high-half read returns the half held by the last low-half read
   * - register writes and a start of frame
     - the frame loads all registers only when ``CTRL.commit`` is set, so a
       change written before the commit bit is loaded whole
   * - ``CTRL`` write and the clear of ``CTRL.commit`` at one ``clk_ctl`` edge
     - the write wins, whether it writes 1 or 0
   * - framing repair and a write-one-to-clear of its ``STATUS`` bit at one
       ``clk_ctl`` edge
     - the bit stays set
   * - first beat of a line and the drain of the line before
     - the drain ends and the line enters with no bubble, at unchanged
       latency
   * - start of frame and the drain of the last line
     - the start of frame waits for the drain
   * - start of frame and the flush
     - the start of frame waits until the flush ends, and the wait counts as
       a refused beat (section 3.3)
   * - ``tuser`` inside a frame
     - the early-start repair of section 3.1
   * - pixel reset and a pending table access
     - as in section 5, by whether its macro cycle is done before the reset is
       sampled
   * - control reset and a pending table access
     - as in section 5, by whether it has passed to the table unit
   * - line-buffer write-back and the next line's first read on one macro
       (widths of ``36k + 4`` columns)
     - write first, and the read slips one clock, which is not seen at the
       ports

7 Scan shift
============

In the shift mode ``scan_en`` is high and both clocks run at 100 MHz from the
tester. Chains 0 to 6 hold the ``clk_pix`` flops and chain 7 the ``clk_ctl``
flops. Each scan flop passes on the inverse of its scan input, so chain ``i``
of ``n`` flops delivers ``scan_in[i]`` at ``scan_out[i]`` after ``n`` clocks,
inverted when ``n`` is odd. The chain lengths are set at placement and are
listed in the gauze_pdc block specification, section 12.

While ``scan_en`` is high the clock gates pass their clocks. Every SRAM chip
enable is held low while ``scan_en`` is high and while the pixel reset is
asserted, so a shift leaves both tables unchanged. Since the flops hold scan
data afterwards, both resets are asserted as ``scan_en`` falls, and the first
``clk_pix`` edge after the shift clears the flops and writes no table. In the
RTL ``scan_in`` is unread and ``scan_out`` is tied low, because the chains
exist only in the netlist after placement.
