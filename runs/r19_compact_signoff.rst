R19 Compact derivative, full layout and sign-off
================================================

Floorplan F2 of R18 went on from placement through the clock tree, spares, global and
detailed route, the ECO stage on the routed database, GDS and views
(``make DERIVATIVE=compact gds handoff check-views``, 8 threads, 74 s from floorplan to
GDS). The own checks and ``signoff run signoff/vffn_compact.toml`` ran on the result.

Hold margin
-----------

The first pass repaired hold only to zero, and sign-off's timing checks read setup
+64.1 ps and hold +1.4 ps at FF. A chip's flat timing reads hold inside a block a few ps
worse than the block alone, so the ECO stage now repairs hold on the routed database to
7 ps by the route's own timing, as the speed grade does (1,147 hold buffers). Setup did
not move.

======================== ============ ============ ================= =================
stage                    setup WNS    hold WNS     overflow          router DRC
======================== ============ ============ ================= =================
placement, before repair -57.4        -14.8
clock tree and repair    +37.0        +5.0
global route and repair  +45.2        +6.8         0
detailed route           +49.6        +0.1                           0
ECO stage, hold to 7 ps  +49.7        +8.7                           0
sign-off, before margin  +64.1        +1.4
sign-off                 +64.1        +8.3
======================== ============ ============ ================= =================

Scan shift at 5.0 ns: setup +1,827 ps at SS, hold +8.3 ps at FF.

Own checks
----------

From ``make DERIVATIVE=compact`` with each target:

- clock-report: insertion 218.4 to 271.8 ps and skew 53.4 ps at SS (40.3 ps at TT,
  33.7 ps at FF), against 240.3 to 301.2 ps and 60.9 ps in release 1.1.
- metrics: 41,701 cells, 6,217.6 um2 of cells with 64.4 um2 of taps and 2,689.6 um2 of
  fill, 75.23% of the core with the macros; SLVT 3.46%; 7,971 of 8,040 flops behind a
  gate (99.14%), the 69 others being 45 spare flops and the 24 registers of the
  specification's section Flops on the root clock.
- ir-estimate: 0.67% on VDD and 0.72% on VSS.
- power at TT and 1.0 GHz: full load 20.77 mW of cells, idle 2.7%, 10% density 74.7%.
- spare-map: 630 spare and tie cells in 45 clusters, none used.
- scan-sim, xprop-sim, xprop-gates, engine-checks: pass.
- check-pin-access: 576 of 576 signal nets join port and pin on the committed
  abstract, no router violation.
- check-floorplan: 70.38% start on the floorplan's own core, target 70.3%.
- equivalence of the synthesized, placed and routed netlists with the RTL: equivalent.

Sign-off
--------

The first full run passed 30 checks and failed two. The fault ``released_floorplan``
was not caught: in the fault's copy of the project the floorplan check had started the
flow, rebuilt the derivative's floorplan over the planted 400-row one and passed. The
check now reads the files as they stand and fails on a missing one, and the fault fails
it. The record had no row for ``vffn_compact`` yet. The run with ``--record`` then wrote
the rows of runs/signoff.csv.

From the record run (``signoff run signoff/vffn_compact.toml --record``)::

  PASS  frozen       2 of 2 items passed
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        5 of 5 items passed
  PASS  faults       7 of 7 items passed
  figures: synth_cells=32923 die_area_um2=14720 core_area_um2=14452
    cell_area_um2=6217.6 wire_length_um=1.9764e+05 power_mw=80.167 period_ns=1
    setup_slack_ns=0.06413 hold_slack_ns=0.008337
  SIGNOFF PASS vffn_compact: 31 passed; not applicable: antenna, levels, record

Sign-off's ir check reads 0.51% on VDD and 0.57% on VSS. Its drc check drew 36 of the
die's 160 windows, all clean; the other windows were not drawn in this run. The faults
planted only at a release (eight layout faults) ran in the release run (R20).

What it decided
---------------

The derivative closes at 1.0 GHz in 14,720 um2 with more setup slack than release 1.1
(+64.1 against +51.7 ps), a shorter tree and no change of RTL, so the speed grade's lane
patch is not taken. The release run (R20) builds it beside the three released
configurations.
