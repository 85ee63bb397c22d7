R25 Release 1.5
===============

``make release THREADS=8`` ran on a fresh clone of commit 976d67e beside the locked
limits, with an empty build folder: synthesis to GDS and views of all five
configurations, the own checks of each, then sign-off of each under its release bars.
It took 141 minutes and ended with exit 0::

  SIGNOFF PASS vffn: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS vffn-row_cap: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS vffn_1250: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS vffn_compact: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS vffn_wide: 32 passed; not applicable: antenna, levels

================= ======= ======= ======= ======= ======= =========================
configuration     rebuilt frozen  goals   faults  record  setup, hold (ps)
================= ======= ======= ======= ======= ======= =========================
``vffn``          6/6     3/3     2/2     13/13   18/18   +51.7, +5.2
``vffn-row_cap``  7/7     12/12   5/5     14/14   24/24   +51.7, +5.2
``vffn_1250``     5/5     3/3     5/5     16/16   24/24   +41.4, +9.9
``vffn_compact``  5/5     2/2     5/5     15/15   24/24   +64.1, +8.3
``vffn_wide``     5/5     3/3     6/6     16/16   24/24   +66.3, +8.5
================= ======= ======= ======= ======= ======= =========================

The derivative's 16 faults are the five RTL faults on its copies, the read hold left
unloaded after a bypass (caught by the bench's random runs), a row pin moved by one track
against the frozen check, the eight layout faults at the release bars and its abstract
against pin access. Its goals add sign-off's power, 74.30 mW against 76.0.

Own checks, from the run's log: clock report, metrics, IR estimate, spare map, pin
access, scan shift, four-state reset runs (RTL, synthesized, final), engine checks and
power passed on each of the five; the floorplan check on the grade and both derivatives;
the grade's lane test and its mutants (24 of 24); ``make fetch-latency`` and its two bad
inputs, each failing as it must; the wide derivative's start check, row buffer test, its
four bad inputs (each failing as it must), its mutants (164 of 164 caught) and macro
cycles (256 per survivor); thirteen equivalence jobs, all equivalent (the frozen
design's three, the row cap's synthesized netlist, and the three of the grade and of each
derivative).

Final DEF and GDS, first eight hex digits of their SHA-256:

================= ========== ========== =================================
configuration     DEF        GDS        equal to
================= ========== ========== =================================
``vffn``          3c56ff87   28c3fdb8   R20 (and R16, R12)
``vffn-row_cap``  17f58c70   7840e4e2   R20 (and R16, R12)
``vffn_1250``     f553b317   886ea7e4   R20 (and R16)
``vffn_compact``  a66ac8d9   919e0888   R20 (and R19)
``vffn_wide``     9333df2e   958bd37a   R24
================= ========== ========== =================================

The four released layouts are byte-identical to R20's after the memory list, straps and
IR figures became flow settings and the floorplan check took named arrangements, so the
defaults leave them as they were (J-2). The derivative's layout is that of its record
run, so the figures of R24 stand for the release. The commits after 976d67e add run
records and documents and change no built file.
