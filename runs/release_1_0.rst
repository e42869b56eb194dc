=====================
Release 1.0 record
=====================

1 Release
=========

Release 1.0 of gauze_pdc is commit 42e0ef1. **The block is not signed off.**

The release run is rebuild 16: a clean clone of commit 42e0ef1 beside the
project, an empty build folder, and one uninterrupted ``make signoff
SIGNOFF_ARGS=--record`` on 8 threads, from synthesis to the project's own
checks (03:21 to 06:28, 3 h 7 min). runs/signoff.csv is the figure record
that this run wrote. ``signoff run --release`` was not run, since not every
item passed. The run, its stages and its figures are written up in
rebuild16_17.rst, section 2.

2 Verdict
=========

::

    SIGNOFF FAIL gauze_pdc (not signed off): 25 passed; failed: slack, record; open: ir, drc;
    not applicable: frozen, antenna, rebuilt, levels, faults

- slack: every one of the 36 timing items passed (setup +4.8 ps at SS, hold
  +3.9 ps at FF, func and shift modes); the check failed on the pending row
  gauze_pdc:slack, which commit 42e0ef1 carried from an earlier run and under
  which nothing failed.
- record: failed on its stale pending row gauze_pdc:record in the same way;
  the run wrote its figure record.
- ir (open): static drop on VDD 3.44% against 3%, at ``clk_pix_tap_24``, a
  clock tap at the row end beside the gain-grid SRAM; VSS passed.
- drc (open): five V1.S.2 markers, each on a V1 via of a clock tap output
  net in the gain-grid area.

The project's own checks on the release run:

- pass: scan flush of all eight chains, four-state reset check, Vt mix
  (SLVT 1.6%, RVT 93.5%), utilization (54.0%), clock insertion (331.6 ps
  at SS, 255.4 ps at FF)
- miss: clock skew 81.7 ps at SS (80), register spread 41.1 ps at SS and
  43.0 ps at FF (25), SRAM clock lead 33.6 ps at SS and 32.3 ps at FF (30)

3 Deliverables
==============

The release run built every hand-off view with ``make views`` on its final
database: GDS (6_final.gds), the block LEF, Liberty timing models at SS, TT
and FF (one corner per OpenROAD session), the scan-inserted final netlist,
SPEF at SS, TT and FF, and the SDC of the func and shift modes. None of them
is committed; each is rebuilt by ``make signoff`` or ``make views`` from a
checkout of commit 42e0ef1. doc/integration.rst says how each view is made
and at which corner.

4 After the release
===================

Commits after 42e0ef1 change the flow: the tree's taps and H-tree buffers
stand at the power grid's via stacks (c045a88), and the routed ECO runs
another round while its route leaves markers (71938c9). Rebuild 17, the full
run of c045a88, passed the static drop on both rails (VDD 1.42%, VSS 2.76%)
and left one V1.S.2 marker, but its clock tree missed the insertion target
(361.5 ps at SS) and more of the skew and spread (rebuild16_17.rst,
section 3). signoff/pending on main holds the misses of that flow.
