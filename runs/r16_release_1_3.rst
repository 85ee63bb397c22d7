R16 Release 1.3
===============

``make release THREADS=8`` ran on a fresh clone of commit 2a1247d, with an empty build
folder and the locked limits beside the checkout. It built all three releases from
synthesis to GDS and their hand-off views, read every view back, ran the project's own
checks on each, the speed grade's floorplan check, equivalence of its three netlists, lane
test and mutants, and then sign-off on each configuration under its release bars, the
frozen design first. It took 80 minutes 8 seconds on 8 threads.

The verdicts::

  SIGNOFF PASS vffn: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS vffn-row_cap: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS vffn_1250: 32 passed; not applicable: antenna, levels

The project-level checks of each::

  vffn         rebuilt 6/6, frozen 3/3, goals 2/2, faults 13/13, record 18/18
  vffn-row_cap rebuilt 7/7, frozen 12/12, goals 5/5, faults 10/10, record 24/24
  vffn_1250    rebuilt 5/5, frozen 3/3, goals 5/5, faults 16/16, record 24/24

The final layouts hash as follows. The frozen design and the row cap equal R12 byte for
byte, and the speed grade equals the build of R15::

  3c56ff876fbe...  build/final/vffn.def        release 1.1
  28c3fdb8bece...  build/final/vffn.gds        release 1.1
  17f58c70dcc5...  build/eco/final/vffn.def    release 1.2.1
  7840e4e27fc2...  build/eco/final/vffn.gds    release 1.2.1
  f553b317c051...  build/g1250/final/vffn.def  release 1.3
  886ea7e43490...  build/g1250/final/vffn.gds  release 1.3

Figures of the speed grade, equal to R15: setup slack 41.4 ps at SS, hold slack 9.9 ps at
FF, scan shift setup 2,000 ps, port register skew 15.3 ps, static drop 0.59% (VDD) and
0.52% (VSS), 99.5 mW at full load by sign-off, 33,825 synthesized cells and 6,293 um2 of
cells in the final layout, 1,036.3 cycles a group and capped spacing of 1,120, 1,516 and
1,916 cycles a group. All 16 faults of the grade were shown failing, the eight layout
faults among them on the grade's own layout for the first time.

The own checks, one line each for the speed grade (the 1.0 GHz lines equal R12)::

  VIEWS PASS, ABSTRACT PASS                 make GRADE=1250 check-views check-abstract
  BUDGETS slow: worst setup slack 116.9 ps, worst hold slack 67.4 ps at the ports
  PASS insertion delay at most 350.0 ps and skew at most 80.0 ps at every corner
  PASS SLVT share and clock-gated share
  PASS every rail within 3.0% of the supply
  SPARES 0 in use, 714 free and tied
  PIN ACCESS PASS: 576 of 576 signal nets join port and pin, 0 router violations
  SCAN PASS, XPROP PASS (RTL, synthesized and final netlists)
  PASS on the 12 bench runs with the sparse engine checks
  idle 2.9% and 10% density 73.8% of full-load standard-cell power, POWER PASS
  floorplan check passed (54.87%)
  EQUIVALENT (synthesized, placed and routed netlists)
  lane test BENCH PASS, CAP MUTANTS PASS: 24 of 24 caught

Not run here: the equivalence jobs of the 1.0 GHz releases, which run with ``make`` and
not with ``make release``, and further drc draws beyond the default one.
