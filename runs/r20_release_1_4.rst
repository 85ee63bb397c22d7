R20 Release 1.4
===============

``make release THREADS=8`` ran on a fresh clone of commit 6e247df beside the locked
limits, with an empty build folder: synthesis to GDS and views of all four
configurations, the own checks of each, then sign-off of each under its release bars.
It took 108 minutes and ended with exit 0::

  SIGNOFF PASS vffn: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS vffn-row_cap: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS vffn_1250: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS vffn_compact: 32 passed; not applicable: antenna, levels

================= ======= ======= ======= ======= ======= =========================
configuration     rebuilt frozen  goals   faults  record  setup, hold (ps)
================= ======= ======= ======= ======= ======= =========================
``vffn``          6/6     3/3     2/2     13/13   18/18   +51.7, +5.2
``vffn-row_cap``  7/7     12/12   5/5     14/14   24/24   +51.7, +5.2
``vffn_1250``     5/5     3/3     5/5     16/16   24/24   +41.4, +9.9
``vffn_compact``  5/5     2/2     5/5     15/15   24/24   +64.1, +8.3
================= ======= ======= ======= ======= ======= =========================

The row cap's faults rose from 10 to 14 with the RTL faults on its copies. The
derivative's 15 are the five RTL faults, its 400-row floorplan check, the eight layout
faults at the release bars and its abstract against pin access.

Own checks, from the run's log: clock report, metrics, IR estimate, spare map, pin
access, scan shift, four-state reset runs (RTL, synthesized, final), engine checks and
power passed on each of the four; the floorplan check on the grade and the derivative;
the grade's lane test and its mutants (24 of 24); ``make fetch-latency`` (FETCH LATENCY
PASS) and its two bad inputs, each failing as it must; ten equivalence jobs, all
equivalent (the frozen design's synthesized, placed and routed netlists, the row cap's
synthesized netlist, and the three of the grade and of the derivative).

Final DEF and GDS, first eight hex digits of their SHA-256:

================= ========== ========== =================================
configuration     DEF        GDS        equal to
================= ========== ========== =================================
``vffn``          3c56ff87   28c3fdb8   R16 (and R12)
``vffn-row_cap``  17f58c70   7840e4e2   R16 (and R12)
``vffn_1250``     f553b317   886ea7e4   R16
``vffn_compact``  a66ac8d9   919e0888   R19
================= ========== ========== =================================

The three released layouts are byte-identical to R16's after the floorplan script and
the floorplan check's target became settings, so the defaults leave them as they were.
The derivative's layout is that of its record run, so the figures of R19 stand for the
release. The commits after 6e247df add run records, the route map and its script, and a
sentence of the specification, and change no built file.
