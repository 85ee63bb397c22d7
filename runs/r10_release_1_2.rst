R10 Release 1.2
===============

Release 1.2 adds ``row_cap``, configuration bit 37, which caps outstanding row requests
at two. It is built as a metal-only change of the routed layout of release 1.1 (R09) on
eight spare cells of that release. The outline, the pins, the constraints and every limit
are unchanged.

``make release THREADS=8`` ran on a fresh clone of commit 676a6af, with an empty build
folder and the locked limits beside the checkout. It derived the 1.1 RTL from rtl/ and
``eco/row_cap.patch``, rebuilt the base from synthesis to GDS with the unchanged flow,
applied the change list on the routed base, wrote and read back the hand-off views, ran
the project's own checks and then sign-off under its release bars. It took 34 minutes 43 seconds on 8
threads. The base's RTL, DEF and GDS hashes equal those of the release 1.1 build, and the
final DEF and GDS are the same files, byte for byte, as those of the ``--record`` run that
wrote runs/signoff.csv.

The verdict::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      7 of 7 items passed, 2 s
  PASS  frozen       12 of 12 items passed, 104 s
  PASS  equiv        6 of 6 items passed, 216 s
  PASS  rtl          7 of 7 items passed, 618 s
  PASS  gatesim      24 of 24 items passed, 795 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       13 of 13 items passed, 672 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS vffn: 32 passed; not applicable: antenna, levels

The other 23 checks passed as in R09. ``rebuilt`` compared the abstract, the three timing
views, the spare map, the base hashes and the change list.

The own checks, one line each::

  BASE equals release 1.1                                 make base-hashes
  ECO PLAN register and hold mux in spare_23, request gate in spare_23, ...   make eco-plan
  VIEWS PASS                                              make check-views
  BUDGETS slow: worst setup slack 238.4 ps, worst hold slack 66.8 ps at the ports
  PASS insertion delay at most 350.0 ps and skew at most 80.0 ps at every corner
  PASS SLVT share and clock-gated share
  PASS every rail within 3.0% of the supply               make ir-estimate
  SPARES 8 in use, 650 free and tied                      make spare-map
  PIN ACCESS PASS: 576 of 576 signal nets join port and pin, 0 router violations, ...
  SCAN PASS                                               make scan-sim
  XPROP PASS                                              RTL, synthesized, final netlist
  PASS test=workload ... PASS test=random,seed=2          make engine-checks, 12 runs
  idle           3.0% of full-load standard-cell power, limit 15%  PASS  (totals 3.3%)
  10% density   74.1% of full-load standard-cell power, limit 80%  PASS  (totals 52.9%)
  POWER PASS

The planted fault that opens the sparse engines' clock gates lifted the 10% density ratio
to 82.3% (82.0% in R07).

The change
----------

``scripts/eco_plan.py`` reads the base's final DEF, finds the nets that the change taps
(the input register's ``in_user``, ``in_valid`` and ``in_data[37]`` outputs, the three
credit bits, the request gate's empty-slot term and the copies of the internal reset)
and checks that the request gate has the structure that the change assumes. It then tries
every spare cluster for the register with its load, hold mux and clear, and every cluster
for the request gate, and keeps the pair with the least half-perimeter over all nets that
the change touches, since each of them is routed again in full::

  ECO PLAN register and hold mux in spare_23, request gate in spare_23, reset from net883, 25 pin changes, 125.5 um of half-perimeter on the touched nets

``spare_23`` sits between the activation input register (2 and 7 um away) and the request
gate (9 um). The reset copy ``net883`` is the buffered reset that serves the row-request
registers. The stage log::

  ECO APPLY 25 pins moved, 17 nets to route, 10 of them routed in the base
  ECO ROUTE 42829 nets held as special wiring with 697693 shapes, 17 nets to route
  DRC 0 violations after routing the changed nets
  ECO SPLICE 17 nets spliced, 0 vias added
  ECO FINAL wires of 17 nets encoded

The routing session starts from the patched DEF, turns every other net into special
wiring with its shapes, and routes the 17 nets on M2 to M5 in 6 seconds. The wires are
then encoded into the base database, and the stage checks that the DEF written from it
equals the spliced DEF.

Spares used (``make spare-map``)::

  SPARES in use: spare_23_ao21_0 (request gate under the cap)
  SPARES in use: spare_23_ao22_0 (inverted cap hold mux)
  SPARES in use: spare_23_inv_0 (cap hold select)
  SPARES in use: spare_23_inv_1 (cap output)
  SPARES in use: spare_23_nor2_0 (configuration beat in the input register)
  SPARES in use: spare_23_nor2_1 (cap clear on reset)
  SPARES in use: spare_23_oa21_0 (fewer than three free slots)
  SPARES in use: spare_23_sdfh_0 (cap register)
  SPARES 8 in use, 650 free and tied

Sign-off's frozen check against the base (``keep = ["base_layers", "pins", "pin_order",
"outline"]``, layers M6 to M9 and V5 to V8) passed all 12 items with 0 changes, and gave
cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 17.

The DEF diff of base and change (``scripts/def_layer_diff.py``), in shapes of the wiring
statements, so the masks that a respin of the 1.1 base would remake are M1 to M5 and V1
to V4. M1 changes only by the landing pads of the new V1 vias on the spare pins::

  LAYER DIFF M1      25 shapes removed    31 added
  LAYER DIFF V1      25 shapes removed    31 added
  LAYER DIFF M2     110 shapes removed   144 added
  LAYER DIFF V2      35 shapes removed    56 added
  LAYER DIFF M3      69 shapes removed   145 added
  LAYER DIFF V3       5 shapes removed    30 added
  LAYER DIFF M4      13 shapes removed    63 added
  LAYER DIFF V4       2 shapes removed     8 added
  LAYER DIFF M5       3 shapes removed    12 added

Slack of the new paths, from the stage's extracted timing (worst path through each new
net)::

  NEW PATH through row_cap_load             setup SS   739.4 ps, hold FF    34.3 ps
  NEW PATH through row_cap_keep             setup SS   740.5 ps, hold FF    39.1 ps
  NEW PATH through row_cap_hold_n           setup SS   739.4 ps, hold FF    29.0 ps
  NEW PATH through row_cap_next             setup SS   618.3 ps, hold FF    29.0 ps
  NEW PATH through row_cap                  setup SS   587.0 ps, hold FF    69.4 ps
  NEW PATH through row_cap_short            setup SS   543.0 ps, hold FF    78.1 ps
  NEW PATH through row_request_slot_short   setup SS   526.1 ps, hold FF    69.4 ps

No hold fix was needed. Sign-off's ``slack`` times every corner in both modes with
extracted parasitics and 5% OCV, and its worst paths are those of R09.

Equivalence: sign-off's ``equiv`` (the changed netlist against the synthesized 1.2 RTL)
and ``rtl`` (against the 1.2 RTL) pass. The project's own run of the equivalence checker
on the same pair (``make equiv-final``) ends without a verdict in five variants and is
listed as a miss (tools/README.rst).

The figures before and after
----------------------------

R09 is the release 1.1 run on commit ef1d802. Both columns come from sign-off's report and
the own checks of their release runs.

.. list-table::
   :header-rows: 1

   * - figure
     - R09
     - R10
   * - cells, synthesized
     - 32,713
     - 32,923 (the 1.2 RTL; the base is 32,713)
   * - cells, final layout
     - 39,790
     - 39,790, 8 spares in use
   * - standard-cell area
     - 6,096.3 um2
     - 6,096.3 um2
   * - standard-cell power, full load (TT)
     - 20.29 mW
     - 20.29 mW
   * - standard-cell power, 10% density
     - 15.03 mW (74.1%)
     - 15.03 mW (74.1%)
   * - standard-cell power, idle
     - 0.60 mW (3.0%)
     - 0.60 mW (3.0%)
   * - sign-off power, full load with memory allowance
     - 79.7 mW
     - 79.7 mW
   * - setup slack, func at SS
     - +51.7 ps
     - +51.7 ps
   * - hold slack, func at FF
     - +5.2 ps
     - +5.2 ps
   * - setup slack, shift at SS
     - +1,933 ps
     - +1,933 ps
   * - hold slack, shift at FF
     - +5.2 ps
     - +5.2 ps
   * - clock insertion at SS, latest pin (``make clock-report``)
     - 301.2 ps
     - 301.2 ps
   * - clock skew at SS, all sinks (``make clock-report``)
     - 60.9 ps
     - 60.9 ps
   * - static IR drop, sign-off, VDD and VSS
     - 0.52% and 0.41%
     - 0.52% and 0.41%
   * - static IR drop, ``make ir-estimate``, VDD and VSS
     - 0.58% and 0.55%
     - 0.58% and 0.55%
   * - wire length
     - 192,625 um
     - 192,701 um

The change moves no figure but the wire length (+76 um) and the synthesized count, which
sign-off takes from the 1.2 RTL's own synthesis and which the layout does not use. The
worst setup and hold paths are those of R09, away from the changed nets, and the new
paths have over 500 ps of setup and 29 ps of hold slack. The timing view's setup arc of
``req_ready`` moved by under 1 ps, so the timing views were committed again; the abstract
is byte for byte that of R09.

DRC windows
-----------

The changed nets cross three of the drc check's 198 windows, which also hold the eight
spares: column 6 line 3, column 7 line 3 and column 7 line 4, each about 9.7 x 9.9 um
(x from 58 to 78 um, y from 30 to 50 um). The release run's own draw did not reach them.
``make drc-draws`` with seeds 2 to 4 on the same GDS, then with seeds 5 to 10, and the
count over all ten draws::

  build/signoff/release/drc: 40 windows, 40 new, 40 of 198 so far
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
  unchecked windows hold 7.8% of 698043 signal route points
  change windows: 3, checked 3, not checked 0
  change window column 6, line 3: checked, 1 nets and spares
  change window column 7, line 3: checked, 25 nets and spares
  change window column 7, line 4: checked, 6 nets and spares

Seed 4 drew all three windows of the change, and every draw was clean. The ten draws
reached the same 131 windows as on the 1.1 layout (R09). The 67 others hold 7.8% of the
signal route points, and spare clusters 31, 33, 34, 36, 45 and 46, all free, have cells
in them.

Not judged here: the memories have typical-only timing and power views, so figures that
include them are estimates, and power is taken without glitches.
