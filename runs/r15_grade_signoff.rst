R15 Speed grade 1250, sign-off and record
=========================================

The grade of R14 was built into build/g1250 with ``make GRADE=1250``, from synthesis to
GDS and the hand-off views, and every own check ran on it. Sign-off then ran on
``signoff/vffn_1250.toml`` twice, at 6 threads.

First run
---------

The first run passed every check but ``record``, which had no rows of ``vffn_1250`` in
runs/signoff.csv yet (31 passed). The figures that decided the next step::

  setup/func/SS   0.041407 ns  u_gate_engine.leaf[16] to g_lane[11].u_lane.product[14]/D
  hold/func/FF    0.002851 ns  scan_in[4] to u_act_gate.rdata[1]/SI

The route's own timing had read 4.1 ps of hold at FF, and sign-off 2.9 ps. A chip's flat
timing reads hold inside a block a few ps worse than the block alone, and release 1.1
kept 5.2 ps. The ECO stage on the routed database therefore repairs hold to a margin that
the build names (``ECO_HOLD_MARGIN``, unset for the 1.0 GHz releases), and the grade asks
for 7 ps, which is the 5 ps of release 1.1 plus the difference between the two timers.
At 10 ps the stage found 530 endpoints under the margin, and at 7 ps 29. It inserted 1,153
small hold buffers (HB1xp67, +0.6% of cell area, mostly ahead of scan inputs), routed
2,509 nets again without a violation and left setup unchanged:

============================ ========= =========
figure                       before    after
============================ ========= =========
route, setup at SS           +36.1 ps  +36.2 ps
route, hold at FF            +4.1 ps   +10.5 ps
sign-off, setup at SS        +41.4 ps  +41.4 ps
sign-off, hold at FF         +2.9 ps   +9.9 ps
cells in the final layout    41,025    42,178
============================ ========= =========

Record run
----------

``signoff run signoff/vffn_1250.toml --record`` on the layout with the hold margin::

  PASS  lock         3 of 3       PASS  slack        36 of 36
  PASS  rebuilt      5 of 5       PASS  clocks       10 of 10
  PASS  frozen       3 of 3       PASS  ir           2 of 2
  PASS  goals        5 of 5       PASS  gatesim      24 of 24
  PASS  faults       8 of 8       PASS  mutants      2 of 2
  SIGNOFF PASS vffn_1250: 31 passed; not applicable: antenna, levels, record

Figures: setup slack 41.4 ps at SS, hold slack 9.9 ps at FF, scan shift setup 2,000 ps,
port register skew 15.3 ps at SS, static drop 0.59% on VDD and 0.52% on VSS, 99.5 mW at
full load with the memories at 3.75 and 2.5 mW over Liberty, 33,825 synthesized cells,
1,036.3 cycles a group and capped spacing of 1,120, 1,516 and 1,916 cycles a group. The
eight faults of ordinary runs were each shown failing: the two engine-check mutants, the
request register's reset and clock gate, the high half ignoring the product's sign, the
padding beat not cleared, the whole-die abstract against the pin access check and the
abstract of release 1.0 against ``make check-abstract``.

The eight layout faults (clock skew, SLVT share, ungated flops, IR vias, scan chain, spare
used, open sparse and idle clock gates) run only under the release bars. Each was planted
by hand on a copy of the R13 trial layout with its build and command as configured and
failed as meant (skew 104.8 ps, SLVT share, gated share, VDD drop, 304 scan mismatches,
spare pins in use, 10% density at 82.5%, idle at 77.1%). They run for real in R16.

Own checks on the same layout, one line each::

  VIEWS PASS                                             make GRADE=1250 check-views
  BUDGETS slow: worst setup slack 116.9 ps, worst hold slack 67.4 ps at the ports
  ABSTRACT PASS                                          equal to views/vffn.lef
  PASS insertion delay at most 350.0 ps and skew at most 80.0 ps at every corner
       (SS 231.8 to 295.7 ps, skew 63.8 ps)
  SLVT cells 3467 of 42178, 8.22%; flops behind a clock gate 7971 of 8046, 99.07%
  VDD worst drop 0.77%, VSS 0.64%                        make GRADE=1250 ir-estimate
  SPARES 714 cells in 51 clusters, 0 in use, 714 free and tied
  PIN ACCESS PASS: 576 of 576 signal nets, 64 straps joined by 640 V9 arrays
  SCAN PASS, XPROP PASS (RTL, synthesized and final netlists)
  PASS on all 12 bench runs with the sparse engine checks, at 0.8 ns
  idle 2.9% and 10% density 73.8% of full-load standard-cell power (25.51 mW)
  lane test: 23995 cycles checked; CAP MUTANTS PASS: 24 of 24 caught
  floorplan check passed at 54.87%; synthesized, placed and routed netlists EQUIVALENT

Not checked here: the drc check drew its default 40 windows only, and the layout faults
were shown on the trial layout, not on this one.
