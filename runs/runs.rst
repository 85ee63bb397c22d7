Runs
====

Each row is one run of the flow. Setup is at SS and hold at FF, in the functional mode,
in ps. Area is the standard-cell area of the final or latest netlist, without fill and
taps. A record exists for each run that decided something. ``signoff.csv`` holds the
recorded sign-off figures and is written by ``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - router DRC
     - cell area (um2)
     - record
   * - R01
     - first full RTL
     - synthesis
     - +61.6 (synthesis timer)
     - 0
     - n/a
     - n/a
     - n/a
     - 4,744
     - r01_first_synthesis.rst
   * - R02
     - 32,850 cells
     - GDS
     - +27.2 (estimate)
     - 0
     - +6.2
     - 56
     - 1,467
     - n/a
     - r02_first_route.rst
   * - R03
     - 34,382 cells
     - GDS, layout sign-off
     - +46.2
     - 0
     - +4.8
     - 0
     - 0
     - n/a
     - r03_clean_route.rst
   * - R04
     - 32,945 cells
     - GDS, full sign-off
     - +45.7
     - 0
     - +5.2
     - 0
     - 0
     - 6,055.6
     - r04_first_signoff.rst
   * - R05
     - 32,945 cells
     - GDS, ``make signoff`` from a clean checkout: SIGNOFF PASS
     - +45.7
     - 0
     - +5.2
     - 0
     - 0
     - 6,055.6
     - r05_signoff_pass.rst
   * - R06
     - 32,713 cells
     - GDS, ``make signoff``: every check but ``record``
     - +62.9
     - 0
     - +5.6
     - 0
     - 0
     - 5,993.9
     - r06_reset_gate_and_flag.rst
   * - R07
     - 32,713 cells
     - sign-off with ``--record`` on the R06 layout: SIGNOFF PASS
     - +62.9
     - 0
     - +5.6
     - 0
     - 0
     - 5,993.9
     - r07_faults_and_record.rst
   * - R08
     - 32,713 cells
     - ``make release`` from a fresh clone of 4b43e9d: SIGNOFF PASS at the release bars
     - +62.9
     - 0
     - +5.6
     - 0
     - 0
     - 5,993.9
     - r08_release.rst
   * - R09
     - 32,713 cells, 658 spare and tie cells
     - ``make release`` from a fresh clone of ef1d802: SIGNOFF PASS at the release bars
     - +51.7
     - 0
     - +5.2
     - 0
     - 0
     - 6,096.3
     - r09_release_1_1.rst
   * - R10
     - release 1.1 base, 8 spares in use
     - ``make release`` from a fresh clone of 676a6af: metal-only change on the rebuilt
       1.1 base, SIGNOFF PASS at the release bars
     - +51.7
     - 0
     - +5.2
     - 0
     - 0
     - 6,096.3
     - r10_release_1_2.rst
   * - R11
     - as R10
     - ``make release`` from a fresh clone of 03937ca with the held-request cases in the
       bench: same layout as R10, SIGNOFF PASS at the release bars
     - +51.7
     - 0
     - +5.2
     - 0
     - 0
     - 6,096.3
     - r11_release_1_2_bench.rst
   * - R12
     - release 1.1 frozen design, row cap in eco/
     - ``make release`` from a fresh clone of f2bd1b6: both configurations, the frozen
       design and the row cap, SIGNOFF PASS at the release bars on the layout of R11
     - +51.7
     - 0
     - +5.2
     - 0
     - 0
     - 6,096.3
     - r12_release_1_2_1.rst
   * - R13
     - speed grade, 0.8 ns, row cap RTL with no grade change, 33,855 cells
     - first synthesis and trial layout to GDS in the 1.1 floorplan; sign-off timing only
     - +33.8 (route), +42.7 (sign-off)
     - 0
     - +5.8 (route), +5.4 (sign-off)
     - 0
     - 0
     - 5,630.4 at the floorplan
     - r13_grade_first_synthesis.rst
   * - R14
     - speed grade with speed.patch, synthesis at 95%, 33,825 cells
     - the lanes' arithmetic tried alone and together to the detailed route; the chosen
       netlist to GDS with 20% of M6 in reserve
     - +36.1
     - 0
     - +4.1
     - 0
     - 0
     - 6,227.0
     - r14_grade_speed_patch.rst
   * - R15
     - as R14, hold repaired to 7 ps in the ECO stage
     - GDS, views and own checks; sign-off of ``vffn_1250`` with ``--record``, SIGNOFF
       PASS
     - +41.4
     - 0
     - +9.9
     - 0
     - 0
     - 6,293.0
     - r15_grade_signoff.rst
   * - R16
     - as R15, with release 1.1 and the row cap beside it
     - ``make release`` from a fresh clone of 2a1247d: all three configurations SIGNOFF
       PASS at the release bars, 1.0 GHz layouts equal to R12, the grade equal to R15
     - +41.4
     - 0
     - +9.9
     - 0
     - 0
     - 6,293.0
     - r16_release_1_3.rst
   * - R17
     - as R16
     - six further seeded draws of sign-off's drc check on the grade's GDS, all clean,
       126 of 198 windows checked
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 6,293.0
     - r17_grade_drc_draws.rst
   * - R18
     - compact derivative, row cap RTL at 1.0 ns, 32,923 cells
     - first synthesis; three floorplans of the 352-row outline to global route (F2 kept)
     - +45.2 (global route, F2)
     - 0
     - +6.8
     - 0
     - n/a
     - 5,517.2 at the floorplan
     - r18_compact_floorplans.rst
   * - R19
     - as R18, F2, hold repaired to 7 ps in the ECO stage
     - GDS, views and own checks; sign-off of ``vffn_compact`` with ``--record``
     - +64.1
     - 0
     - +8.3
     - 0
     - 0
     - 6,217.6
     - r19_compact_signoff.rst
   * - R20
     - the four configurations, release 1.4
     - ``make release`` from a fresh clone of 6e247df: all four SIGNOFF PASS at the release
       bars, released layouts equal to R16, the derivative's equal to R19
     - +64.1 (derivative)
     - 0
     - +8.3
     - 0
     - 0
     - 6,217.6
     - r20_release_1_4.rst
   * - R21
     - as R20, the derivative
     - seven further seeded draws of sign-off's drc check on the derivative's GDS, all
       clean, 108 of 160 windows checked
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 6,217.6
     - r21_compact_drc_draws.rst
   * - R22
     - wide derivative, row cap RTL with the 256x128 row buffers at 1.0 ns, 33,553 cells
     - synthesis of the first patch and of each fix; area against the budget
     - +39.0 (synthesis timer)
     - 0
     - n/a
     - n/a
     - n/a
     - 5,606.8 at the floorplan
     - r22_wide_first_synthesis.rst
   * - R23
     - as R22, first patch
     - three arrangements of the frozen outline to global route (B kept), and the grid's
       band of rows
     - +50.3 (global route, B)
     - 0
     - +6.5
     - 0
     - n/a
     - 5,773.9 at placement
     - r23_wide_floorplans.rst
   * - R24
     - as R22, kept patch, arrangement B, hold repaired to 7 ps in the ECO stage
     - the row buffer test's two faults; GDS, views and own checks; sign-off of
       ``vffn_wide`` with ``--record``
     - +66.3
     - 0
     - +8.5
     - 0
     - 0
     - 6,233.1
     - r24_wide_signoff.rst
   * - R26
     - as R24
     - six further seeded draws of sign-off's drc check on the wide derivative's GDS, all
       clean, 127 of 198 windows checked
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 6,233.1
     - r26_wide_drc_draws.rst
   * - R25
     - the five configurations, release 1.5
     - ``make release`` from a fresh clone of 976d67e: all five SIGNOFF PASS at the release
       bars, released layouts equal to R20, the wide derivative's equal to R24, 141 minutes
     - +66.3 (wide derivative)
     - 0
     - +8.5
     - 0
     - 0
     - 6,233.1
     - r25_release_1_5.rst
   * - R27
     - as R24
     - fresh clone of ef8d85d, ``make DERIVATIVE=wide gds`` and ``signoff run
       signoff/vffn_wide.toml --only slack``: the released DEF and GDS again, and timing
       reports equal to R24's and R25's byte for byte
     - +66.3
     - 0
     - +8.5
     - 0
     - 0
     - 6,233.1
     - r27_wide_slack_rebuild.rst
