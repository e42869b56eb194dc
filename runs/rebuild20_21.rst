===================================================================
Rebuilds 20 and 21: the V1 rule in a full run, and one-netlist synthesis
===================================================================

1 Runs
======

Both runs are ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
main into an empty build folder under /var/cache, on 8 threads, side by side
on the 15 cores of a newly booted machine, each clone beside the project so
that the lock check compares the lock.

- Rebuild 20, commit 92b2b86: the flow of commit 61b8ca9 (rebuild 19, cut
  off), with 23 nm between V1 cuts given to the router before each detailed
  route, and no gauze_pdc row in signoff/pending. The later commits on its
  branch change records and the router-rule check only. 13:33:30 to 17:00:10
  (3 h 27 min).
- Rebuild 21, commit 55f6028 on branch synth-repeat-run: rebuild 20's commit
  with the synthesis of branch synth-repeat (the passes after ABC in a second
  Yosys process, runs/rebuild18_19.rst, section 3). 13:34:10 to 17:00:07
  (3 h 26 min).

Rebuild 20's synthesis gave, it seems, the netlist of rebuild 18: its clock
stage reported the same figures as rebuild 18's to 0.1 ps (section 3 and
runs/rebuild18_19.rst, section 2). The netlists themselves were not compared,
since rebuild 18's build folder was lost with the earlier machine. Rebuild 21's netlist has
the md5 sum that the four runs of synth repeat 1 gave on the earlier machine
(489acb1f...), so the two-process synthesis repeats across machines too.

2 Routing and the routed ECO
============================

.. list-table::
   :header-rows: 1

   * - step
     - rebuild 20
     - rebuild 21
   * - detailed route, 23 nm between V1 cuts (FLW-0108)
     - 28 min 31 s, 0 violations, 620,325 um
     - 29 min 7 s, 0 violations, 598,420 um
   * - extracted, SS setup / FF hold / slew misses
     - -24.7 ps / -6.8 ps / 3
     - -35.7 ps / -9.1 ps / 6
   * - ECO round 1: cells, nets routed again, time, markers
     - 212, 1,520, 1,845 s, 0
     - 266, 1,104, 1,892 s, 0
   * - after the round, SS setup / FF hold / slew misses
     - +5.7 ps / +2.6 ps / 0
     - +20.1 ps / +4.3 ps / 0
   * - recovery: SLVT, RVT share; TT leakage (Liberty)
     - 29.0% to 1.8%, 62.3% to 92.8%; 302.1 to 89.2 uW
     - 28.5% to 1.4%, 63.0% to 94.3%; 297.8 to 84.6 uW
   * - after the recovery, SS setup / FF hold (flow)
     - +5.0 ps / +2.6 ps
     - +5.0 ps / +4.9 ps

Each ECO ended after one round: it left no router marker, so the round loop
had nothing more to do.

3 The clock tree
================

The project's clock script (scripts/clock_report.tcl, ps), at the clock stage
(flow/lib/clocks.tcl, after the stage's repair) and on the extracted final
database:

.. list-table::
   :header-rows: 1

   * - run, database, corner
     - latest insertion (350)
     - skew (80)
     - spread from mean (25)
     - SRAM lead, most (30)
   * - rebuild 20, clock stage, SS
     - 307.1
     - 61.0
     - 32.8
     - not in the stage's report
   * - rebuild 20, final, SS
     - 345.7
     - 88.8
     - 46.0
     - 41.5
   * - rebuild 20, final, FF
     - 260.2
     - 78.3
     - 40.3
     - 36.6
   * - rebuild 21, clock stage, SS
     - 304.3
     - 48.0
     - 24.1
     - not in the stage's report
   * - rebuild 21, final, SS
     - 346.0
     - 84.8
     - 46.0
     - 32.2
   * - rebuild 21, final, FF
     - 266.5
     - 78.9
     - 44.7
     - 34.2

Rebuild 21's tree met the spread at its clock stage (rebuild 16's gave
25.4 ps and rebuild 20's 32.8 ps), but lost it in routing: 22 ps more spread, against
13 ps in rebuild 20. The late register pins of rebuild 21 hang on the gain
grid's leaf gate ``node_buffer[0].entry[14].entry_gate.gate``, an ICGx8DC
whose 22 registers lie over 22 x 25 um (x 185.6 to 207.3 um, y 18.1 to
43.2 um), read off its final database; rebuild 17's late group (run late 1)
was of the same kind. The flow's own figures (flow/lib/clocks.tcl, which the clock stage and the
final stage write) show where the SRAM lead comes from. At SS in rebuild 20
the register mean is 278.8 ps at the clock stage and 278.0 ps on the final
database, while the SRAM lead grows from 18.7 ps to 32.4 ps (the script, with
its 5% late derate on every pin, reads 41.5 ps): the SRAM branches arrive
about 14 ps earlier on routed wires than on the clock stage's estimate, and
nothing balances the tree again after routing. The spread grows from 32.8 ps
to 44.1 ps in the same figures.

Neither run changed the tree's design: these are
rebuild 16's tree with the buffers at the VDD via stacks, on two placements.

4 Sign-off
==========

Rebuild 20, ``signoff run --record``:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
            slew/func/TT 48.429 ps (at most 60); port_skew/func/SS/clk_pix
            0.044112 ns (at most 0.04545)
    PASS  ir           2 of 2 items passed
            drop/VDD 1.6324 % (at most 3), 11.4 mV at clk_pix_tap_41
            drop/VSS 2.8593 % (at most 3), 20 mV at clk_pix_tap_23
    PASS  drc          3 of 3 items passed
            note: the deck ran on 100 of the die's 496 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
            note: survivor 10 (all): rtl/pdc_corrector.sv:75:
            corrector.even_low[2] stuck at 1 (Yosys's $dff, pin Q, bit 2 of 16)
    SIGNOFF PASS gauze_pdc: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record

Setup +5.0 ps at SS and hold +2.6 ps at FF, both modes; power 62.76 mW at TT
on the workload; cell area 8,314.7 um2; 0 DRC markers outside the rules that
stock blocks break. runs/signoff.csv is this run's record.

Run drc seeds drew other windows on rebuild 20's final layout with
``signoff run --only drc --seed 11`` and ``--seed 12``, 4 cores each, side by
side (2,239 s and 2,211 s): both passed, with no marker outside the rules that
stock blocks break. The three draws together read 292 different windows of the
496 (300 window clips, 292 different by their md5 sums).

Rebuild 21 ended in SIGNOFF FAIL, 27 checks passed, on the clock slew at TT:

::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 71.16 ps (at most 60), gain_grid/_29979_/CLK; 7 of 8873 pins over
            fail slew/shift/TT: 71.16 ps (at most 60), gain_grid/_29979_/CLK; 7 of 8873 pins over

gain_grid/_29979_ is one of the 22 registers of the leaf gate of section 3,
at (203.5, 37.0) um, 10 um east and 7 um north of the gate; whether the
other six pins over the limit hang on the same gate was not read. Its setup (+5.0 ps), hold
(+4.9 ps), IR (VDD 1.52%, VSS 2.52%) and DRC passed. Branch synth-repeat
therefore stays off main: its synthesis repeats, but its one netlist gave a
placement whose tree fails sign-off, and the leaf gate's drive against its
group's spread is not yet sized by the flow.

5 The project's own checks
==========================

.. list-table::
   :header-rows: 1

   * - check
     - rebuild 20
     - rebuild 21
   * - scan flush, eight chains, final database
     - pass
     - pass
   * - four-state reset
     - pass
     - pass
   * - clock, SS: insertion, skew, spread, SRAM lead
     - pass 345.7; miss 88.8, 46.0, 41.5
     - pass 346.0; miss 84.8, 46.0, 32.2
   * - clock, FF: insertion, skew, spread, SRAM lead
     - pass 260.2, 78.3; miss 40.3, 36.6
     - pass 266.5, 78.9; miss 44.7, 34.2
   * - Vt mix, final (SLVT at most 35%, RVT at least 30%)
     - pass, 1.8% and 92.8%
     - pass, 1.4% and 94.3%
   * - utilization (54% at the floorplan, core unchanged)
     - pass
     - pass

``make signoff`` thus exits with an error in both runs, from the clock
script alone. The misses stand in signoff/pending under clock_skew and
clock_sram_early with rebuild 20's figures and the earlier attempts.

6 The surviving mutant
======================

The mutants check of rebuild 20 passed (29 of 30 caught, 96.7% against 85%)
and named mutant 10, ``corrector.even_low[2]`` stuck at 1, as a survivor:
the command's equivalence proof for it left an empty log in that run, under
the load of the whole sign-off. In run ci 6 the same mutant was proved
equivalent ("Networks are equivalent", 1.61 s). Run mutants again ran the
check once more on rebuild 20's build folder, with 4 cores and only two DRC
runs beside it: it passed as before, and mutant 10's proof again left an
empty log, while its spread proof (``pdr``) reported its miter asserted in
frame 8 (the register bit itself differs); the command again listed it as a
survivor. Why the
proof gives no output on the full run's build and a verdict in CI's was not
found; the two runs' proof models (proof.aig) differ.

The mutant is equivalent by reasoning too. ``even_low`` is
``pixels_8[3:0] * gain_left``; ``gain_value`` rounds
``even_low + (even_middle << 4) + (even_high << 7) + 512`` and shifts it right
by 10. Bits 0 to 3 of that sum are those of ``even_low`` alone, since the other
terms start at bit 4 and 512 at bit 9. Forcing bit 2 to 1 changes the sum only
where the bit was 0, and then adds 4 to a number whose bit 2 is 0, which sets
that bit and carries nowhere; bits 10 and up, and so the rounded and saturated
value, stay the same. No test can tell the mutant from the design, so none was
added, and the design and the draw are unchanged.
