R04 First full sign-off run
===========================

The block was built from synthesis to GDS with the committed flow (commit e1a1ad6: M2
followpin rails, three-column via stacks, channel clearance, repair at placement) and
judged by the whole sign-off command in both modes, followed by the project's own
measurements.

Flow
----

=============================== ============== ============== ============
stage                           setup WNS/TNS  hold WNS/TNS   other
=============================== ============== ============== ============
placement                       -36.7 / -59    -14.5 / -2,906 54.2% start
clock tree, after repair        +30.3 / 0      +5.9 / 0
global route, after repair      +38.0 / 0      +6.6 / 0       overflow 0
detailed route                  +45.7 / 0      +5.2 / 0       router DRC 0
=============================== ============== ============== ============

Placed slack (-36.7 ps) lies within the 50 ps (5% of the period) that the trial netlist
was held to.

Sign-off
--------

The first run passed every check but one::

  PASS  slack        36 of 36 items passed, 186 s
  PASS  clocks       10 of 10 items passed, 536 s
  PASS  ir           2 of 2 items passed, 877 s
  PASS  drc          3 of 3 items passed, 969 s
          note: the deck ran on 40 of the die's 198 windows; --seed draws others
          note: 35526 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  gatesim      24 of 24 items passed, 1056 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for vffn: run once with --record, and commit it
  SIGNOFF FAIL vffn (not signed off): 28 passed; failed: record

The figures were then recorded with ``--record``. That second run failed ``exceptions``
because the shared constraints file was edited during the run (a guarded clock driver for
the hand-off views), which moved the exceptions' line numbers between the timer's read and
the check's read::

  FAIL  exceptions   2 of 3 items passed, 794 s
          fail reasons: 2 of 4 exceptions have no reason (...): set_max_delay at
          constraints/vffn.sdc:85, set_false_path at constraints/vffn.sdc:87

A run of ``exceptions`` alone on the unchanged file passed (3 of 3). The verdict of record
is the ``make signoff`` run from a clean checkout (R05).

Figures
-------

====================================== ====================
figure                                 value
====================================== ====================
setup slack, func SS / TT / FF (ps)    +60.8 / +209.8 / +219.4
hold slack, func SS / TT / FF (ps)     +27.4 / +14.5 / +8.2
setup slack, shift SS (ps)             +1,943
clock arrival (SS), skew, port skew    262 ps, 34 ps, 16 ps
clock-pin slew at TT                   24.2 ps
static IR drop                         0.51%
power at the workload (TT)             79.6 mW, of which macros 60.0 mW
coverage                               99.8% of lines, 98.8% of branches
mutants                                28 of 30, 19 of 20 in control logic
cells (synthesized, placed)            32,945, 40,008
====================================== ====================

The project's own measurements on the same layout:

- Clock latency from the port to all 8,009 register and macro clock pins: 232 to 299 ps at
  SS (spread 66.8 ps), 173 to 223 ps at TT, 140 to 180 ps at FF. Sign-off counts registers
  only and reports 34 ps of skew.
- Utilization 57.2% at the end (54.2% at the floorplan), SLVT 4.1% of cells, 99.7% of
  flops behind a clock gate.
- Standard-cell power at TT: 20.19 mW at full load, 14.94 mW at 10% density (74.0%), 0.43 mW
  at idle (2.1%). The sparse path takes 43% of full-load standard-cell power.
- Scan shift through all 16 chains and the four-state reset run both pass.

Unchecked: the drc check samples 40 of 198 windows in each draw; two draws were run.
Macro power and timing rest on typical-only views and are estimates.
