R09 Release 1.1
===============

Release 1.1 adds two things that chip integration needs, pin access in the abstract and
spare cells in the base layers, and changes nothing else. The RTL, the outline, the pins,
the constraints and every limit are those of release 1.0 (R08).

``make release THREADS=8`` ran on a fresh clone of commit ef1d802, with an empty build
folder and the locked limits beside the checkout. It rebuilt every stage from synthesis
to GDS and the hand-off views, read every view back, ran the project's own checks and
then sign-off under its release bars. It took 30 minutes 5 seconds on 8 threads. The final
DEF and GDS are the same files, byte for byte, as those of the ``--record`` run that
wrote runs/signoff.csv from the same sources.

The verdict::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      5 of 5 items passed, 2 s
  PASS  frozen       3 of 3 items passed, 82 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       13 of 13 items passed, 576 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS vffn: 32 passed; not applicable: antenna, levels

The own checks, one line each::

  VIEWS PASS                                              make check-views
  BUDGETS slow: worst setup slack 239.0 ps, worst hold slack 66.8 ps at the ports
  PASS insertion delay at most 350.0 ps and skew at most 80.0 ps at every corner
  PASS SLVT share and clock-gated share
  PASS every rail within 3.0% of the supply               make ir-estimate
  SPARES 658 cells in 47 clusters, mapped to build/final/reports/spares.csv
  PIN ACCESS PASS: 576 of 576 signal nets join port and pin, 0 router violations, ...
  SCAN PASS                                               make scan-sim
  XPROP PASS                                              RTL, synthesized, final netlist
  PASS test=workload ... PASS test=random,seed=2          make engine-checks, 12 runs
  idle           3.0% of full-load standard-cell power, limit 15%  PASS  (totals 3.3%)
  10% density   74.1% of full-load standard-cell power, limit 80%  PASS  (totals 52.9%)
  POWER PASS

The figures before and after
----------------------------

R08 is the release 1.0 run on commit 4b43e9d. Both columns come from sign-off's report
and the own checks of their release runs.

.. list-table::
   :header-rows: 1

   * - figure
     - R08
     - R09
   * - cells, synthesized
     - 32,713
     - 32,713
   * - cells, final layout
     - 38,799
     - 39,790
   * - standard-cell area
     - 5,993.9 um2
     - 6,096.3 um2
   * - standard-cell power, full load (TT)
     - 20.07 mW
     - 20.29 mW
   * - standard-cell power, 10% density
     - 14.79 mW (73.7%)
     - 15.03 mW (74.1%)
   * - standard-cell power, idle
     - 0.38 mW (1.9%)
     - 0.60 mW (3.0%)
   * - sign-off power, full load with memory allowance
     - 79.5 mW
     - 79.7 mW
   * - sign-off clock power, full load
     - 3.88 mW
     - 4.05 mW
   * - setup slack, func at SS
     - +62.9 ps
     - +51.7 ps
   * - hold slack, func at FF
     - +5.6 ps
     - +5.2 ps
   * - setup slack, shift at SS
     - +1,974 ps
     - +1,933 ps
   * - clock insertion at SS, latest pin (``make clock-report``)
     - 291.7 ps
     - 301.2 ps
   * - clock skew at SS, all sinks (``make clock-report``)
     - 61.9 ps
     - 60.9 ps
   * - clock sinks
     - 8,008
     - 8,055
   * - flops behind clock gates
     - 99.71%
     - 99.13%
   * - static IR drop, sign-off, VDD and VSS
     - 0.48% and 0.41%
     - 0.52% and 0.41%
   * - static IR drop, ``make ir-estimate``, VDD and VSS
     - 0.65% and 0.57%
     - 0.58% and 0.55%
   * - wire length
     - 190,892 um
     - 192,625 um

Spare cells
-----------

47 clusters were placed, 611 spares and 47 tie cells (1.7% of the cells of the final
layout). The core was cut into 8 by 5 bins after the scan stage's first global
placement. Bins with at least 100 cells got one cluster, and bins with at least 70% of
the densest bin's cells got two. Each cluster was dropped at the centre of its
cells in three rows, legalized with the rest of the design, then fixed, so that the
final placement built around it. The stage log::

  SPARES 47 clusters of 40 bins, 611 cells with 47 flops, and 47 tie cells (densest bin 1831 cells)
  SCAN 8041 flops in 16 chains of 502 to 503

``make spare-map`` on the final layout::

  SPARES 658 cells in 47 clusters, mapped to build/final/reports/spares.csv
  SPARES nearest spare SDFH: within 11.1 um of 95% of the registers, 34.0 um from the farthest (u_reset_sync.sync_first$_DFF_P_)
  SPARES nearest spare NAND2: within 10.8 um of 95% of the registers, 32.9 um from the farthest (u_reset_sync.sync_first$_DFF_P_)

The farthest register is the first reset synchronizer stage in the south-west corner,
where few cells stand. The map assigns 226 spares to the gate lanes, 97 to the down
engine, 56 to the up engine, 61 to the gate engine's control, 42 to the survivor select,
40 to the result egress, 47 to the row buffer and the rest to the token control, the
activation ingress and the memory wrappers.

What each check made of them:

- Cell count: sign-off's ``size`` judges the synthesized netlist, which has no spares
  (32,713 cells). ``placement`` found every one of the 39,790 cells legal, the spares
  among them.
- Equivalence: ``equiv`` and ``rtl`` passed with no entry for the spares. Their outputs
  are open, and the spare flops feed only the next flop's scan input, which is not read
  with ``scan_en`` at 0. The equivalence of the placed netlist in CI also passed.
- Structure: ``structure`` passed with no entry. Open outputs and tied inputs of cells
  are not among what it judges.
- Scan: ``make scan-sim`` shifted through all 16 chains of the final netlist, spare flops
  included (chains 0 to 8 of 503 flops, 9 to 15 of 502).
- Clocks: the 47 spare flops add 47 sinks to the root clock. Sign-off's ``clocks``
  passed, and the own clock report gave 9.5 ps more insertion at SS and 1 ps less skew.
- Power: the spare flops' clock costs 0.22 mW at every load, so standard-cell power at
  idle rose from 1.9% to 3.0% of full load (limit 15%). The clock-gated share fell from
  99.71% to 99.13% (floor 90%).
- Timing: the setup slack at SS fell by 11 ps. The worst path ends, as in R08, on a
  product register of a gate lane through its adders, now from the gate engine's mode
  register, whose flop is clocked 37 ps after the capture flop. No spare is on the path.
  The clusters take sites in the densest bins, so the placement around them differs from
  R08's.
- The spares passed ``make spare-map`` (every spare fixed, every functional input on its
  tie net and no output used). A planted fault that takes one NAND2 input off its tie
  net fails it.

Pin access and the frozen outline
---------------------------------

The abstract cuts each signal pin and each M9 strap out of the obstruction on its own
layer (integration notes, Hand-off views). ``make check-pin-access`` on the committed
abstract::

  PIN ACCESS PASS: 576 of 576 signal nets join port and pin, 0 router violations, no wire or via in the obstruction, 64 straps joined by 640 V9 arrays

On the abstract of release 1.0 the router also reports no violation, since it enters a
pin through its own block's obstruction, and the comparison with the obstruction fails
it::

  PIN ACCESS FAIL: wire or via shapes inside the block's obstruction, 1216 (act_tdata[0] on M4 at (180.288, 60.672), ...)

The planted fault ``whole_die_obstruction`` and a CI step both see that failure.

We used sign-off's ``[frozen]`` check with ``keep = ["pins", "pin_order", "outline"]``.
Its start, ``signoff/start_release_1_0.def``, was written by ``scripts/start_def.py``
from the final DEF of release 1.0 and holds the outline, the rows, the pins and the ten
memories, since the check also reads the start as a netlist and stops on one without a
cell. It passed with 0 changes in each of its three items. A scratch copy with one pin
moved by 0.096 um failed ``pins``, and one with a pin moved past its neighbours also
failed ``pin_order``. The check compares signal pins only. The supply straps are held by
the abstract itself, which, written from the release 1.1 layout, equals byte for byte the
one written from the release 1.0 layout, so straps and cut-outs are unchanged.

DRC windows
-----------

The drc check of the release run drew 40 of the die's 198 windows. Nine more draws
(``make drc-draws``, seeds 2 to 10) ran on the same GDS, each clean::

  build/signoff/vffn/drc: 40 windows, 40 new, 40 of 198 so far
  build/signoff/drc_seed2/drc: 40 windows, 29 new, 69 of 198 so far
  build/signoff/drc_seed3/drc: 40 windows, 19 new, 88 of 198 so far
  build/signoff/drc_seed4/drc: 40 windows, 13 new, 101 of 198 so far
  build/signoff/drc_seed5/drc: 40 windows, 6 new, 107 of 198 so far
  build/signoff/drc_seed6/drc: 40 windows, 8 new, 115 of 198 so far
  build/signoff/drc_seed7/drc: 40 windows, 5 new, 120 of 198 so far
  build/signoff/drc_seed8/drc: 40 windows, 7 new, 127 of 198 so far
  build/signoff/drc_seed9/drc: 40 windows, 3 new, 130 of 198 so far
  build/signoff/drc_seed10/drc: 40 windows, 1 new, 131 of 198 so far
  checked 131 of 198 windows of 9.70 x 9.92 um
  unchecked windows hold 7.8% of 697926 signal route points

The first line is the draw of the ``--record`` run on the same GDS. 41 of the 47 spare
clusters lie wholly in checked windows. Clusters 31, 33, 34, 36, 45 and 46 have cells in
windows that no draw reached.

Not judged here: the memories have typical-only timing and power views, so figures that
include them are estimates, and power is taken without glitches. The V9 arrays of the
pin access check are not run through the DRC deck (integration notes, Power).
