R08 Release 1.0
===============

``make release THREADS=8`` ran on a fresh clone of commit 4b43e9d, with an empty build
folder and the locked limits beside the checkout. It rebuilt every stage from synthesis
to GDS and the hand-off views, read every view back, ran the project's own checks and
then sign-off under its release bars. It took 28 minutes 10 seconds on 8 threads.

The verdict::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       11 of 11 items passed, 480 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS vffn: 31 passed; not applicable: frozen, antenna, levels

The own checks, one line each::

  VIEWS PASS                                              make check-views
  BUDGETS slow: worst setup slack 240.3 ps, worst hold slack 84.3 ps at the ports
  PASS insertion delay at most 350.0 ps and skew at most 80.0 ps at every corner
  PASS SLVT share and clock-gated share
  PASS every rail within 3.0% of the supply               make ir-estimate
  SCAN PASS                                               make scan-sim
  XPROP PASS                                              RTL, synthesized, final netlist
  PASS test=workload ... PASS test=random,seed=2          make engine-checks, 12 runs
  idle           1.9% of full-load standard-cell power, limit 15%  PASS  (totals 2.9%)
  10% density   73.7% of full-load standard-cell power, limit 80%  PASS  (totals 52.7%)
  POWER PASS

Every figure equals R07's, and the final DEF and GDS are the same files, byte for byte,
as those of R06, since every stage repeats exactly with the same inputs and thread count.
The committed views matched the rebuilt ones. An earlier ``make release`` of the same
commit in a folder without the locked limits beside it gave the same figures and SIGNOFF
PASS with ``lock`` not applicable (29 minutes 50 seconds), and is not the run of record.

``make signoff THREADS=8`` on a fresh clone of commit d8fd17f, which differs from the release
only in documents and the drc window count, also passed from an empty build folder in 19
minutes, with every own check passing::

  PASS  faults       4 of 4 items passed, 34 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS vffn: 31 passed; not applicable: frozen, antenna, levels

DRC windows
-----------

The drc check ran the deck on 40 of the die's 198 windows of about 10 um in each draw.
Nine more draws (``make drc-draws``, seeds 2 to 10) ran on the same GDS, each clean. The
windows of each draw were read from the cut GDS files that the check leaves
(``scripts/drc_windows.py``), since its report does not name them::

  build/signoff/vffn/drc: 40 windows, 40 new, 40 of 198 so far
  build/signoff/drc_seed2/drc: 40 windows, 28 new, 68 of 198 so far
  build/signoff/drc_seed3/drc: 40 windows, 19 new, 87 of 198 so far
  build/signoff/drc_seed4/drc: 40 windows, 12 new, 99 of 198 so far
  build/signoff/drc_seed5/drc: 40 windows, 6 new, 105 of 198 so far
  build/signoff/drc_seed6/drc: 40 windows, 9 new, 114 of 198 so far
  build/signoff/drc_seed7/drc: 40 windows, 6 new, 120 of 198 so far
  build/signoff/drc_seed8/drc: 40 windows, 7 new, 127 of 198 so far
  build/signoff/drc_seed9/drc: 40 windows, 3 new, 130 of 198 so far
  build/signoff/drc_seed10/drc: 40 windows, 0 new, 130 of 198 so far
  checked 130 of 198 windows of 9.70 x 9.92 um
  unchecked windows hold 8.0% of 689933 signal route points

The first line is the default draw of the whole sign-off run R07 on the same GDS. The draw
favours windows with many signal wires. The 68 windows that no draw reached lie mostly over the
row-buffer memories and along the south and east edges, and hold 8% of the route points
of the final DEF's signal nets. Not every window has been checked, and at the
rate of the last draws the rest would take many more.

Not judged here: the memories have typical-only timing and power views, so figures that
include them are estimates, and power is taken without glitches.
