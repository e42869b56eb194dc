=======================================================
Rebuilds 18 and 19: the ECO round loop and the V1 rule
=======================================================

1 Runs
======

Both runs are ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
main into an empty build folder, on 8 threads, side by side on the 15 cores,
each clone beside the project so that the lock check compares the lock.

- Rebuild 18, commit 6858cbb: the flow of rebuild 17 with the routed ECO's
  round loop (another round, in a session of its own, while the last left
  router markers; commit 71938c9), its first full run. Its pending rows are
  rebuild 17's misses, gauze_pdc:drc among them.
- Rebuild 19, commit 61b8ca9: rebuild 18 with the router given 23 nm between
  V1 cuts before each detailed route (runs/drc_v1_spacing.rst), and the
  gauze_pdc:drc row dropped.

Synthesis gave rebuild 19 the same netlist as rebuild 17, byte for byte, and
the same placed database, so rebuild 19 differs from rebuild 17 only from
detailed routing on. Rebuild 18 had a netlist of its own, the third in four
clean runs (16, 17, 18, 19).

2 The clock tree and the move to the via stacks
===============================================

Rebuild 17's tree was worse than rebuild 16's from its clock stage on
(runs/rebuild16_17.rst), and the runs differed both in the move of the taps
and H-tree buffers to the VDD via stacks and in their netlists. Run snap cmp
1 ran the clock stage of commit 6858cbb, with the move, on 4 threads on
rebuild 16's placed database, so that only the move differs from rebuild 16.
It moved 64 tree buffers, by up to 5.9 um (FLW-0076). The flow's clock
figures at SS (flow/lib/clocks.tcl, the clock stage's report before and after
its repair, in ps):

.. list-table::
   :header-rows: 1

   * - placement, tree
     - mean
     - latest
     - skew
     - spread
     - SRAM lead, most
   * - rebuild 16, without the move
     - 277.6 / 277.1
     - 303.1 / 303.1
     - 49.9 / 51.4
     - 25.4 / 26.1
     - 18.8 / 18.9
   * - rebuild 16, with the move (snap cmp 1)
     - 277.1 / 276.6
     - 303.2 / 302.9
     - 48.0 / 47.9
     - 26.1 / 26.3
     - 21.9 / 21.7
   * - rebuild 17, with the move
     - 284.6 / 284.0
     - 317.6 / 317.8
     - 68.6 / 68.6
     - 35.6 / 34.9
     - 19.7 / 20.1
   * - rebuild 18, with the move
     - 279.2 / 278.8
     - 308.6 / 307.1
     - 62.1 / 61.0
     - 32.7 / 32.8
     - 19.0 / 18.7

The move changed rebuild 16's tree by under 2 ps in mean, latest and spread,
and 3 ps in the SRAM lead. Rebuild 17's worse tree came with its placement,
that is with its netlist, and not with the move. The tree's figures thus
change by up to 15 ps in latest insertion and 10 ps in spread between clean
runs of the same flow, as synthesis hands the placer another netlist.

3 Synthesis that repeats
========================

Run synth repeat 1 ran flow/synth.tcl four times side by side on the same
inputs, in build folders of their own:

- as it stands, in one Yosys process: four netlists, two of them those of
  rebuilds 16 and 18. They differ in 34 lines, all on the buffers that
  ``insbuf`` puts between the aliases of the line buffer's ``copy_slot``
  registers (``(* keep *)`` wires of each bank, whose registers synthesis
  merged): which bank's alias drives which;
- with the design written to RTLIL after every step: the files after
  elaboration, generic synthesis, flop mapping and ABC were the same in all
  four runs, and those after ``hilomap`` differed;
- from ABC's file read back in a new process, the remaining steps
  (``setundef``, ``splitnets``, ``opt_clean``, ``hilomap``, ``insbuf``) four
  times: one netlist;
- read back with ``design -reset`` in the same process: four netlists again.

The passes after ABC thus follow something that the process carries and the
file does not, most likely the order in which Yosys first numbered the
names. Branch synth-repeat (commit be38a45) ends flow/synth.tcl with the
mapped design in a file and runs the remaining steps in a second process,
flow/synth_finish.tcl: four runs gave one netlist, with the same 51,658 cells
and 24,203.8 um2 as rebuild 19's. The branch has not been through a full run,
so main keeps the one-process synthesis that rebuilds 18 and 19 ran.

4 Rebuild 18
============

Commit 6858cbb, 09:00 to 12:31 (3 h 31 min), beside rebuild 19 from 09:54.
Extracted after routing: setup -26.1 ps at SS, hold -6.2 ps at FF, 3 slew
misses. One ECO round repaired 306 cells and routed 1,681 nets again in
1,943 s with 0 router markers, to +3.1 / +3.1 ps with no slew miss, so the
round loop had nothing more to do. The recovery raised the share of RVT cells
from 62.3% to 92.7% and SLVT fell from 29.0% to 1.8%.

``signoff run --record``:

::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 1.6339 % (at most 3), 11.4 mV at clk_pix_tap_41 (212.868, 54.27)
            drop/VSS 2.86 % (at most 3), 20 mV at clk_pix_tap_23 (105.084, 54)
    OPEN  drc          3 of 4 items passed
            fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances—both
            with a 5 nm M2 end-cap : 23nm' at (88.08, 49.31) in gauze_pdc, (89.21, 49.31) in gauze_pdc
            note: the deck ran on 100 of the die's 496 windows; --seed draws others
    SIGNOFF OPEN gauze_pdc (not signed off): 27 passed; open: drc; not applicable: frozen,
            antenna, rebuilt, levels, faults, record

It is the first recorded run whose only sign-off miss is a pending row, the
V1.S.2 row that the commit carried; setup +3.6 ps, hold +4.4 ps, power
62.77 mW (runs/signoff.csv of that run, not committed: the committed record
is that of the run that the README names). Run v1 scan 2 found four V1 pairs under 23 nm on the die,
two of them in the windows that the check drew (runs/drc_v1_spacing.rst).

The project's own checks: scan flush, four-state reset, Vt mix (SLVT 1.8%,
RVT 92.7%) and utilization pass; the clock script gives, at SS and FF:

::

    SS  insertion 345.4 ps (350) PASS, skew 88.2 ps (80) FAIL,
        spread 45.9 ps (25) FAIL, SRAM lead 41.2 ps (30) FAIL
    FF  insertion 260.6 ps PASS, skew 78.5 ps PASS, spread 40.5 ps FAIL,
        SRAM lead 36.4 ps FAIL

VSS drop is now 2.86%, 0.14 points under its limit, at a tap moved to a VDD
via stack.

5 Rebuild 19, cut off
=====================

Commit 61b8ca9, from 09:54, beside rebuild 18. The machine was shut down at
about 13:40, while the final stage and the views ran, so the run has no
sign-off result and no record, and its build folder and log were lost with the
machine. The figures below were read off its log while it ran:

- placement: setup +2.0 ps at SS;
- detailed route with 23 nm between V1 cuts: 35 min 19 s, 0 violations, the
  rule's message FLW-0108 in the log;
- extracted: setup -39.9 ps at SS, hold -12.9 ps at FF, 10 slew misses;
- ECO round 1: 601 cells, 1,785 nets routed again in 2,169 s, 0 markers, to
  +1.1 / -3.2 ps; round 2, in a session of its own: 103 cells, 217 nets in
  1,669 s, 0 markers, to +6.9 / +0.4 ps;
- recovery: SLVT 28.9% to 1.5%, RVT 62.5% to 93.7%, TT leakage 287.3 to
  72.6 uW; after it setup +5.1 ps at SS and hold +0.4 ps at FF, shift-mode hold
  met;
- run v1 scan 3 on its ECO database: 0 V1 pairs under 23 nm among 3,045,417
  cuts (runs/drc_v1_spacing.rst).

Rebuild 19 thus showed the rule at work through routing and two ECO rounds,
but it is not a sign-off run. Rebuilds 20 and 21 (runs/rebuild20_21.rst) run
the same flow again from clean checkouts.
