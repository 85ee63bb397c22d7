Release notes
=============

``vffn`` is built in five configurations, each with its own sign-off configuration in
signoff/ and its own build folder. Releases 1.1 to 1.3 keep the outline, pins and
abstract of release 1.1, and release 1.5 its outline and pins, so a chip can take any of
them in the same slot.

================= ======= ======== ============================== ===============
configuration     release clock    sign-off configuration         build folder
================= ======= ======== ============================== ===============
``vffn``          1.1     1.0 GHz  ``signoff/vffn.toml``          build/
``vffn-row_cap``  1.2.1   1.0 GHz  ``signoff/vffn_row_cap.toml``  build/eco/
``vffn_1250``     1.3     1.25 GHz ``signoff/vffn_1250.toml``     build/g1250/
``vffn_compact``  1.4     1.0 GHz  ``signoff/vffn_compact.toml``  build/compact/
``vffn_wide``     1.5     1.0 GHz  ``signoff/vffn_wide.toml``     build/wide/
================= ======= ======== ============================== ===============

The newest release comes first. The README keeps the targets against the measured
figures and the open items in a line each. These notes keep the history behind them.

Release 1.5
-----------

Release 1.5 adds the wide row-buffer derivative ``vffn_wide``: the 1.0 GHz block of
release 1.2.1 with its up and down row buffers each on one 256x128 macro, so that every
access moves two row words and the row buffers take half the macro clock cycles, for a
chip that wants the same slot at less power. Ports, pins, pin order and outline are those
of release 1.2.1. It is laid out afresh from its own netlist on a floorplan of its own in
build/wide.

- wide/ holds the design file, the make include ``wide.mk``, the floorplan script, the
  memory patch ``memory.patch`` (row buffer, wrapper, instances), the constraints patch
  (the 256x128 in the macros' doubled derate) and the committed views. The RTL is a copy
  of rtl/ with ``eco/row_cap.patch`` and ``wide/memory.patch``, the bench a copy of tb/
  with ``eco/row_cap_tb.patch``, unchanged. ``make DERIVATIVE=wide TARGET`` runs any stage
  or own check on it.
- The flow's memory list, strap counts and IR figures became settings with the released
  lists as defaults (J-2); the four released layouts still hash as in R20. The floorplan
  check takes a named macro arrangement. Sign-off's frozen check reads a start of
  ``vffn_wide``'s own, written from the release 1.0 start by ``make wide-start`` (J-3).
- The row buffer merges two beats into one 128-bit write, serves an even word whose
  partner has not arrived from the merge register, and keeps odd words in the read
  register's high half, loaded from the partner beat after a bypass (J-1). 135 flops are
  added, and the start is 54.76% of the frozen outline, 44.4 um2 under the area budget
  (J-4, R22).
- The row buffer's own test (``make row-buffer-test``) found two faults that the locked
  bench never reaches, a short row's last word and a one-beat row after it, both fixed
  (J-5, R24); its bad inputs and the mutants of the change (``make DERIVATIVE=wide
  wide-mutants``) run in CI.
- R23 judged three arrangements at placement and global route and kept B: the two tall
  buffers flush north around a shared 25 um channel, the accumulators in two pairs flush
  with the east edge 14 um above the south edge, the activation copies 10 um west of the
  up buffer so that one band of rows joins the grid (J-7).
- R24 took it to GDS: sign-off setup +66.3 ps at SS, hold +8.5 ps at FF, insertion 231.3
  to 289.0 ps, skew 57.6 ps, SLVT 3.88%, 99.17% of flops gated, idle 2.6% and 10% density
  73.5% of full load, no overflow and no router DRC, and sign-off's power 74.30 mW against
  79.75 mW for release 1.2.1 and the limit of 76.0 mW. The row buffers take 256 macro
  clock cycles per survivor against 512 (``make macro-cycles``).

Release 1.5 is commit 976d67e. ``make release`` on a fresh clone of it, with an empty
build folder beside the locked limits, ended in SIGNOFF PASS for ``vffn``,
``vffn-row_cap``, ``vffn_1250``, ``vffn_compact`` and ``vffn_wide`` under sign-off's
release bars, with every own check passing (run R25, 141 minutes on 8 threads). The final
DEF and GDS of the four released configurations are byte-identical to those of R20, and
the wide derivative's to those of R24, the run that recorded its figures. Six further drc
draws on its GDS were clean and reached 127 of its 198 windows (R26). Later commits add
run records, documents (the wide derivative's worst paths at sign-off in R24, checked
again from a fresh rebuild in R27, and the interface note's rule between streams) and a
reader of sign-off's per-endpoint slack table (``scripts/slack_by_unit.py``) with its CI
step, and change no built file.

Release 1.4
-----------

Release 1.4 adds the compact derivative ``vffn_compact``: the 1.0 GHz block with the
function of release 1.2.1 (``row_cap`` in bit 37 as ordinary logic), with the port list,
pin edges, pin layers and pin order of release 1.0, in a 1.6:1 outline of 352 rows, a die
of 153.144 x 96.120 um (14,720 um2, 22.7% under release 1.1's and 514 um2 under the
limit of 15,234 um2). It is laid out afresh from its own netlist on a floorplan of its
own in build/compact: synthesis, scan, floorplan, grid, placement, clock tree, spares,
routing, the ECO stage on the routed database, GDS and views.

- compact/ holds the design file, the make include ``compact.mk``, the floorplan script
  and the committed views. The RTL is a copy of rtl/ with ``eco/row_cap.patch`` and the
  bench a copy of tb/ with ``eco/row_cap_tb.patch``, unchanged. ``make DERIVATIVE=compact
  TARGET`` runs any stage or own check on it.
- The starting utilization is 70.38% by the compact derivative's own netlist, which its floorplan
  check holds to 70.3% within 1%. It differs from the statement of work's 54% by design,
  since the same cells and memories cannot start under 68% in a die under the limit, and
  the three released configurations keep 54%. The floorplan script became a make
  variable (``FLOORPLAN_SCRIPT``) and the check's target a setting
  (``FLOORPLAN_UTILIZATION``), with the released script and 54% as defaults.
- R18 tried three floorplans at placement and global route, each the data-flow
  arrangement of release 1.1 fitted to the core: F1 with the old row halo overflowed one
  M6 edge, F2 with rows 1.3 um from the macros and 20% of M6 in reserve routed with no
  overflow and the best setup after repair, and F3 with ``u_out_acc3`` flush east lost
  8 ps. F2 was kept, with placement density 0.72.
- R19 took it to GDS with hold repaired to 7 ps on the routed database: sign-off setup
  +64.1 ps at SS, hold +8.3 ps at FF, insertion 218.4 to 271.8 ps, skew 53.4 ps, SLVT
  3.46%, 99.14% of flops gated, idle 2.7% and 10% density 74.7% of full load, no
  overflow and no router DRC. The speed grade's lane patch was not needed.
- ``signoff/vffn_compact.toml`` holds the ports and pin order to release 1.0, its views,
  the capped-spacing goals and faults of its own, among them the 400-row floorplan of
  release 1.1 against its floorplan check.
- Also in this release: a short README with these notes beside it, the comment on the
  grade's hold margin, the 24 registers on the root clock named in the specification, a
  committed run of four slots at full rate to a fetch latency of 233 cycles
  (``make fetch-latency``), the RTL faults in the row cap's configuration, and the
  frozen design's equivalence jobs in ``make release``.

Release 1.4 is commit 6e247df. ``make release`` on a fresh clone of it, with an empty
build folder beside the locked limits, ended in SIGNOFF PASS for ``vffn``,
``vffn-row_cap``, ``vffn_1250`` and ``vffn_compact`` under sign-off's release bars, with
every own check passing (run R20, 108 minutes on 8 threads). The final DEF and GDS of the
three released configurations are byte-identical to those of R16, and the compact derivative's
to those of R19, the run that recorded its figures. Seven further drc draws on the
compact derivative's GDS were clean and reached 108 of its 160 windows (R21). Later commits add
run records and documents and change no built file.

Release 1.3
-----------

Release 1.3 adds the speed grade ``vffn_1250``: the block at 1.25 GHz (0.8 ns), with the
function of release 1.2.1 (``row_cap`` in bit 37) and the same behaviour in cycles of
``clk`` at every port, in the outline, signal pins, pin order, supply straps and abstract
of release 1.1, so that a chip can take either grade in the same slot. It is laid out
afresh from its own netlist: synthesis, scan, floorplan, grid, placement, clock tree,
routing, the ECO stage on the routed database, GDS and views. The 1.0 GHz releases are
built and signed off beside it, and their final DEF and GDS hash as in R12.

- rtl/, tb/, design.json and constraints/ are those of release 1.1, and eco/ that of
  release 1.2.1. The grade's RTL is a copy of rtl/ in build/g1250 with
  ``eco/row_cap.patch`` and then ``grade_1250/speed.patch`` applied, and its bench a copy
  of tb/ with ``eco/row_cap_tb.patch``, the locked bench of release 1.2.1, unchanged.
  ``grade_1250/`` also holds the design file at 0.8 ns, the SDC of both modes, the make
  include ``grade.mk`` with the grade's settings and the committed views.
- ``speed.patch`` changes the gate lane only: a padding beat clears the product after the
  multiply, and the accumulate adds the product into the low 16 bits and selects the high
  half's value plus one, minus one or as it is (R14). Neither adds a register or a cycle,
  so the gate path's edge table and the slot life are those of release 1.2.1. Synthesis
  aims at 95% of the period, the global route keeps 20% of M6 in reserve and the ECO
  stage repairs hold to 7 ps.
- ``make GRADE=1250 TARGET`` runs any stage or own check on the grade, in build/g1250.
  ``signoff/vffn_1250.toml`` (``vffn_1250``) signs it off with its locked limits: the
  frozen check holds its pins, pin order and outline to the start file of release 1.0,
  the rebuilt check its committed views, its goals the capped spacing of release 1.2.1,
  and it has faults of its own.
- ``make signoff`` and ``make release`` build all three releases, run the own checks on
  each and sign-off on each configuration, the frozen design first, and fail when any
  fails.

Release 1.3 is commit 2a1247d. ``make release`` on a fresh clone of it, with an empty
build folder beside the locked limits, ended in SIGNOFF PASS for ``vffn``,
``vffn-row_cap`` and ``vffn_1250`` under sign-off's release bars, with every own check
passing on all three (run R16, 80 minutes on 8 threads). The final DEF and GDS of the
frozen design and of the row cap are byte-identical to those of R12, and those of the
grade to those of R15, the run that recorded its sign-off figures. A later commit adds
the run record and changes no built file. The grade's figures in the README come from
R16, and its layout picture is ``make GRADE=1250 picture`` on that build.

Layout picture
~~~~~~~~~~~~~~

runs/layout_1250.png shows the routed block (174.6 x 109.1 um) of the speed grade of
release 1.3 (run R16) with its cells coloured by unit and its spare-cell clusters as
black dots: the gate lanes (blue) under their weight pins in the north-west, survivor
select (violet) and the activation ingress (yellow) to the south, the row buffer pairs
flush with the north edge to the east with their registers (green) in the channels, the
up engine (orange) and down engine (red) beside them, and the output accumulators and
activation copies (dark) along the south edge. The floorplan is that of release 1.1,
whose layout with the row cap of release 1.2.1 (run R12) is in runs/layout.png.

Closed in release 1.3
~~~~~~~~~~~~~~~~~~~~~

- The speed grade at 1.25 GHz in the slot of release 1.1, as a full implementation from
  its own netlist, signed off as ``vffn_1250`` under its locked limits and the locked
  bench of release 1.2.1, unchanged (run R16). Sign-off's frozen check holds its
  pins, pin order and outline to release 1.0, and ``make check-abstract`` its abstract to
  that of release 1.1, which it equals byte for byte.
- The area budget of 5,651 um2 at the floorplan: the first synthesis at 0.8 ns held
  5,630.4 um2 (R13), and the released netlist 5,626.1 um2 (54.87%, R14). The floorplan
  check of the grade holds it, in CI too.
- The cycle budgets: ``req_valid`` still rises on edge 7 of the 8 that the bench allows,
  and the slot life stays the fetch latency plus 279 cycles term by term, with the capped
  spacing of 1,120, 1,516 and 1,916 cycles a group measured by the locked bench and held
  as goals of ``vffn_1250``. The specification gives the grade's edge table and slot life,
  and the interface and integration notes give the full-rate guarantee in cycles and ns
  for each grade (200 cycles, 160 ns at 0.8 ns; bound 233 cycles, 186.4 ns).
- The lanes' arithmetic (R14): the padding zero after the multiply and the split
  accumulate, tried alone and together against the area budget, with the synthesis aim
  and the M6 reserve that each has its reason in the record. The first synthesis and
  trial layout at 0.8 ns are R13.
- Form: ``make check-patches``, the successor of ``check-eco-patches``, applies the row
  cap and then the grade's patch to fresh copies of rtl/ of release 1.1 and fails on an
  offset, fuzz, a rejected hunk or an empty grade patch, in CI, where it is also shown to
  fail on an altered grade patch. The frozen design and the row cap keep their final DEF
  and GDS hashes; every flow script that the grade needed changed (global route reserve,
  ECO hold margin, IR macro power, view period, place of the SDC) keeps its old output by
  default.
- Faults of the grade: the layout faults of the base on the grade's layout (clock skew,
  SLVT share, ungated flops, IR vias, scan chain, spare used, open sparse and idle clock
  gates), the RTL faults of the base on the grade's copies (the two engine-check mutants,
  the request register's reset and, in a one-line form that lets the row cap's patch
  apply, its clock gate), two on the grade's own patch (the high half ignoring the
  product's sign, the padding beat not cleared), and the abstract of release 1.0 against
  ``make check-abstract``.
- Mutants of the grade's change: ``make GRADE=1250 speed-mutants`` catches 24 of 24
  through the bench runs and the lane test of tests/ (``make lane-test``), in CI, and is
  shown to fail on the idle run alone. Two are caught only by the lane test (listed under
  Open items).
- Every own check on the grade's layout (clock report, metrics, IR estimate with the
  scaled memory power, spare map, pin access of its committed abstract, scan shift,
  four-state reset runs, sparse engine checks at 0.8 ns, power at 1.25 GHz), its
  equivalence proofs of the synthesized, placed and routed netlists, and its views with
  their read-back. CI runs the grade's bench checks, its flow through placement with the
  floorplan check, equivalence and early sign-off, its lane test and mutants and the pin
  access of its abstract.

Carried over from release 1.2.1 and still closed: the ECO form of the row cap with its
own configuration, the base hashes of the frozen design in both 1.0 GHz configurations,
the capped spacing derived term by term and measured equal to the derivation, the request
spacing rule in the interface note, ``make equiv-final`` on the changed netlist, the row
cap's faults and 43 mutants, and its metal-only stage. From earlier releases: the full
RTL, model and bench (coverage 99.8% of lines and 98.8% of branches; sign-off's mutants
29 of 30 over all modules and 19 of 20 in control logic), the sparse engine checks, a
planted fault for every own check, the reset behaviour of the handshake outputs, the flow
and hand-off views with their read-back, pin access of the abstract, and the spare cells
of release 1.1.

Release 1.2.1
-------------

Release 1.2.1 is the layout of release 1.2 (commit 03937ca, runs R10 and R11) byte for
byte, with the repository in the form that the statement of work asks of an ECO. Release
1.2 added the configuration field ``row_cap`` (bit 37), which caps the row requests that
the block keeps outstanding at two, for a memory fabric with fewer return buffers than
four rows per unit. At its reset value of 0 the block behaves exactly as release 1.1. It
is a metal-only change of release 1.1 (commit ef1d802, run R09): every cell stays where it
was, with its size, and only wires and vias changed, on M1 to M5 and V1 to V4. The new
logic is eight spare cells of one cluster (``spare_23``). The outline, the pins, the
abstract, the constraints and every locked limit are unchanged.

- The frozen design is release 1.1. rtl/, tb/, design.json and constraints/ equal those
  of ef1d802, and ``make gds`` builds its layout with the unchanged flow into build/synth
  to build/final. Its RTL, final DEF and GDS must hash as in the release build
  (``eco/base_release_1_1.sha256``). ``signoff/vffn.toml`` signs it off as 1.1 did.
- The change is eco/. ``eco/row_cap.patch`` (RTL) and ``eco/row_cap_tb.patch`` (bench)
  are applied to copies in build/eco/, which the change's bench checks, mutants,
  coverage and equivalence read, and ``eco/design.json`` names them. ``eco/eco.mk``
  synthesizes the patched RTL for the equivalence checks, applies the change list
  ``eco/changes.csv`` in metal to the frozen routed database into build/eco/final/, and
  writes its hand-off views into build/eco/handoff/.
- ``signoff/vffn_row_cap.toml`` (``vffn-row_cap``) signs off the change with the same
  locked limits and checks. Its frozen table holds the change to the release 1.1 layout
  (no cell added, removed, resized or moved, M6 to M9 and V5 to V8 unchanged), its
  ``equiv`` and ``rtl`` checks read the patched RTL, its goals hold the capped spacing at
  each fabric latency to the figure that the specification derives, and it has faults of
  its own.

Release 1.2.1 is commit f2bd1b6. ``make release`` on a fresh clone of it, with an empty
build folder, ended in SIGNOFF PASS for both configurations under sign-off's release bars
with every own check passing (run R12, 62 minutes on 8 threads). The final DEF and GDS of
both are byte-identical to those of R11, and to those of every later build. The 1.0 GHz
figures in the README come from R12, and runs/layout.png is ``make eco-picture`` on its
build.

Release 1.2
-----------

Release 1.2 added ``row_cap`` as a metal-only change of the routed layout of release 1.1
on eight spare cells of that release, all in ``spare_23``. In that release rtl/ held the
1.2 RTL, and the release 1.1 base was derived from rtl/ and ``eco/row_cap.patch`` and
rebuilt by the unchanged flow, with its hashes compared to those of the release build of
ef1d802.

- ``make release`` on a fresh clone of commit 676a6af ended in SIGNOFF PASS under the
  release bars (run R10, 34 minutes 43 seconds on 8 threads). Sign-off's frozen check
  found no cell added, removed, resized or moved, and 17 nets routed again. The masks
  that change are M1 to M5 and V1 to V4, and the new paths have over 500 ps of setup and
  29 ps of hold slack.
- Commit 03937ca added the held-request and edge cases of ``config_change`` to the bench
  and three mutants to ``make cap-mutants``, all 43 caught. ``make release`` on a fresh
  clone of it gave the same layout, byte for byte, and SIGNOFF PASS (run R11, 30 minutes
  44 seconds on 8 threads). Release 1.2 is that commit.

Release 1.1
-----------

Release 1.1 is commit ef1d802 (run R09, ``make release`` on a fresh clone, SIGNOFF PASS
under the release bars, 30 minutes 5 seconds on 8 threads). Since release 1.0 the RTL,
the outline, the pins, the constraints and the limits are unchanged, and two things were
added for chip integration:

- The abstract leaves every signal pin and M9 supply strap open on its own layer, and
  ``make check-pin-access`` routes a wrapper die to every pin and strap from the
  committed abstract. It fails on the abstract of release 1.0.
- 47 clusters of spare cells (611 spares and 47 tie cells) sit in the base layers for
  fixes in metal alone. The spare flops are on the clock tree and in the scan chains.
  With them the setup slack at SS is 11 ps lower, standard-cell power 0.22 mW higher at
  every load, and the cell area 102 um2 larger.

Sign-off's frozen check holds the outline, the signal pins and their order to those of
release 1.0.

Release 1.0
-----------

Release 1.0 is commit 4b43e9d. ``make release`` on a fresh clone of it ended in SIGNOFF
PASS under the release bars (run R08, 28 minutes 10 seconds on 8 threads), with +62.9 ps
of setup slack at SS, +5.6 ps of hold at FF and 32,713 synthesized cells. Runs R01 to R07
record the way there: the first synthesis (R01), the first pass to GDS and the clean
route (R02, R03), the first full sign-off (R04), ``make signoff`` from a clean checkout
(R05), the handshake clock gates (R06) and the planted faults with the recorded figures
(R07).

Power
-----

Power of the final netlist with its extracted parasitics, at TT (0.7 V, 25 C), with
activity from the testbench runs named below over the window that each run marks: the row
cap of release 1.2.1 at 1.0 GHz (``make power ECO=row_cap``, run R12) and the speed grade
at 1.25 GHz (``make power GRADE=1250``, run R16). The memories have typical-only
views and their power is what their Liberty gives, so the memory columns and the totals
are estimates.

.. list-table::
   :header-rows: 1

   * - load
     - testbench run
     - cells, 1.0 GHz
     - memories, 1.0 GHz
     - total, 1.0 GHz
     - cells, 1.25 GHz
     - memories, 1.25 GHz
     - total, 1.25 GHz
   * - full load (25% density)
     - ``workload``
     - 20.29 mW
     - 36.38 mW
     - 56.67 mW
     - 25.51 mW
     - 45.15 mW
     - 70.66 mW
   * - 10% density
     - ``density10``
     - 15.03 mW
     - 14.97 mW
     - 30.00 mW
     - 18.82 mW
     - 18.39 mW
     - 37.20 mW
   * - idle
     - ``idle``
     - 0.60 mW
     - 1.29 mW
     - 1.89 mW
     - 0.74 mW
     - 1.29 mW
     - 2.03 mW

Sign-off's own power check, which adds the statement of work's memory figures to their
Liberty power (3 and 2 mW at 1.0 GHz, scaled by the clock to 3.75 and 2.5 mW for the
grade), gives 79.7 mW at full load at 1.0 GHz and 99.5 mW for the grade.

Open items
----------

- The wide derivative's row buffer rests on its own test for the short-row, one-beat and
  bypass cases, which the locked bench does not reach; 24 mutants of the change are
  argued equivalent in tests/cases/wide_mutants.txt, not proved. Verilator warns
  (MULTIDRIVEN) on the 256x128 wrapper's read register, whose two halves load from two
  clocked blocks; the code is legal, and sign-off's bench in Verilator and the project's
  simulator agree on it.
- On the wide derivative's layout the default draw and seeds 2 to 7 checked 127 of the
  198 drc windows, all clean; the 71 that no draw reached, mostly over the tall buffers,
  the shared channel and the east accumulator column, hold 11.5% of the signal route
  points (R26).
- The bench's fabric counts outstanding requests from the handshake to the row's last
  beat, which never exceeds the block's own count, so each directed cap case starts its
  token with an empty group to let earlier slots free. The spacing rule's claim that the
  sparse side's descriptor queue never fills is argued from the up-copy interlock (at most
  5 of 8 entries were seen), not proved. The capped token named ``l0`` runs at a fetch
  latency of 1, because the bench's fabric answers one edge after the handshake at the
  earliest.
- The four-slot full rate up to 233 cycles of fetch latency rests on the derivation and
  on a sweep outside the bench. No committed run reaches that latency with four slots;
  the workload run uses 20 to 150 cycles.
- The speed grade's mutants ``select_sign_bit`` (the high half selected by product bit 14)
  and ``zero_value_one`` (a padding beat that adds 1) pass every bench run and are caught
  only by the lane test. The first differs only at the product 16,384, so a bench case
  with a weight of -128 against an activation of -128 in a group whose sum sits next to
  the threshold would catch it. The second moves a gate sum by the number of padding
  beats, which a ``malformed`` case whose padded sum lands on the threshold would catch.
  The bench is locked, so neither case was added.
- The RTL-level faults of the frozen configuration (the two engine-check mutants, the
  request register's clock gate and reset for the four-state runs) are planted in rtl/
  and judged on the frozen design and on the speed grade's copies. The row cap's
  configuration does not repeat them, although its copies are made from rtl/ and its own
  checks run on them, nor the whole-die abstract fault, because the change keeps the
  frozen abstract.
- On a netlist with the cap input tied low, ``make equiv-final`` fails because the
  checker finds no relation between the registers, not with a counterexample, so a
  failure of that job alone does not tell a real difference from a failed search. The
  1.0 GHz equivalence jobs run with ``make``, not with ``make release``. The grade's three
  run in both.
- The drc check runs the deck on a draw of 40 of the die's 198 windows and favours
  windows with many signal wires. On the release 1.2 layout, which 1.2.1 keeps, the
  default draw and seeds 2 to 10 checked 131 of the 198 windows, all clean, among them
  the three that the change touches (seed 4). The 67 windows that no draw reached lie
  mostly over the row-buffer memories and along the south and east edges, and hold 7.8%
  of the route points of the signal nets. Six free spare clusters have cells in them
  (``make drc-draws``, R10). On the speed grade's layout the default draw and seeds 2 to
  7 checked 126 of the 198 windows, all clean, and the 72 that no draw reached, mostly
  along the south and north edges and over the east memories, hold 10.4% of the signal
  route points (R17).
- The speed grade's placement ends at -87.3 ps of setup WNS at SS, outside the 40 ps of
  the period that its plan named before a route, because the flow's placement stage
  repairs only slew and load. Timing repair follows the clock tree (+25.4 ps), and the
  detailed route starts from +23.2 ps after the global route's repair (R14). The clock
  tree is built as for release 1.1 (skew 63.8 ps against 60.9); no region got a tree of
  its own, since the worst paths lie inside the gate lanes.
- The speed grade's setup slack comes from repair as much as from the RTL: the lanes'
  product from the activation broadcast leaves (+36 ps at the route) and the up engine's
  pair sums are its worst paths, and the ECO stage added 1,153 small hold buffers to
  reach 7 ps of hold margin by the route's own timing. Its memories' timing, like the
  1.0 GHz releases', rests on typical-only views with a doubled derate.
- Macro timing and power rest on typical-only views, so figures that include the memories
  are estimates. Power is measured at the typical corner without glitches.
- The design is about 35% under the statement of work's estimate of 50,000 cells with
  ``SPARSE_LANES`` at 8, the largest setting allowed. The plan was corrected to about
  33,000 cells after the first synthesis. Nothing was added to reach a figure (R01).
- The sparse engine checks reach the design's signals by hierarchical path and run on the
  RTL only. The operand checks compare values, so a reload with the same value is not
  seen, and the up engine counts as busy whenever a head waits, also while it waits for
  the up-copy refresh, so a clock left running then is not flagged.
- The four-state reset run of the netlists covers the power-up reset from one seed,
  without delays and with the project's clock gate model. Resets in mid-traffic are
  covered by the bench on the RTL and by sign-off's gate simulation from two-state starts.
- The fault that opens the sparse engines' clock gates lifts the 10% density ratio to
  82.3% (R10, and again on the change's layout in a trial of its fault before R12), only a
  little over its limit of 80%, because opening more gates made the bench itself fail
  first.
- The chip joins the M9 straps from Pad through V9 arrays. The kit's LEF via rule makes
  V9 cuts of 32 nm that its DRC deck does not accept, and the platform's layer map has no
  Pad entry, so the chip must bring its own V9 via and Pad mapping. The pin access check
  proves connection and clearance, not the DRC of those vias, and does not try straps
  continued on M9 across the die edge.
- The spare flops are on the root clock, ahead of every clock gate. The cap register
  needed no gate; a later fix that needs a gated register must build its enable as a hold
  mux from spare logic, as release 1.2 did.

Building
--------

The tools that the project needs are the sign-off command ``signoff`` and the four tools
named in tools/README.rst (synthesis, place and route, simulation and equivalence), with
the open tools KLayout, OpenROAD and Verilator and the ASAP7 platform of the
OpenROAD flow scripts. tools/README.rst gives their versions and which tool runs each
step. ``make release`` on a fresh clone rebuilds and signs off the released
configurations.

================================ ==========================================================
command                          what it does
================================ ==========================================================
``bash .ci/run``                 the test command: tool versions, bench checks with
                                 coverage and mutants of all four configurations, the
                                 sparse engine checks, the patch checks, the row cap's and
                                 the grade's mutants and lane test, equivalence of the
                                 patched RTL's synthesis, the flow of the frozen design, of
                                 the grade and of the compact derivative through placement
                                 with equivalence, early sign-off and the floorplan check,
                                 the four-state reset run of the synthesized netlist, the
                                 pin access checks, and the bad inputs that the patch,
                                 mutant, floorplan and pin access checks must reject
``make``                         all three releases to their hand-off views with the view
                                 checks, the layout pictures, the equivalence checks, the
                                 hashes of the frozen design, the change list and early
                                 sign-off
``make release``                 every stage of the three from a clean checkout, the view
                                 checks, the project's own checks on each and sign-off of
                                 each under its release bars, the frozen design first
``make signoff``                 the same with sign-off's ordinary bars
``make synth``, ``make gds``     the frozen design (release 1.1) to its netlist or GDS, in
                                 build/synth to build/final
``make handoff``                 the frozen design's views, in build/handoff/
``make base-hashes``             the frozen design's hashes, compared to those of release 1.1
``make eco-rtl``                 the patched copies of rtl/ and tb/ in build/eco/
``make check-eco-patches``       both patches on fresh copies, and rtl/ against release 1.1
``make check-patches``           the same, then the row cap and the grade's patch on fresh
                                 copies of rtl/
``make GRADE=1250 TARGET``       any stage or own check on the speed grade, in build/g1250
``make grade-all``               the grade to its views, with the abstract check, picture,
                                 equivalence of its three netlists and early sign-off
``make check-abstract``          with ``GRADE=1250``, the grade's abstract against
                                 views/vffn.lef
``make speed-mutants``           with ``GRADE=1250``, the 24 mutants of the grade's patch
                                 through the bench runs and the lane test
``make lane-test``               one gate lane against a plain reference at the corners of
                                 INT8 (with ``GRADE=1250`` on the grade's lane)
``make equiv-routed``            with ``GRADE=1250``, equivalence of the grade's routed
                                 netlist with its RTL
``make eco-synth``               synthesis of the patched RTL
``make eco-plan``                writes the change list from the frozen layout, for
                                 comparison with eco/changes.csv
``make eco-gds``                 the metal-only change on the frozen layout, into
                                 build/eco/final/
``make eco-handoff``             the views of release 1.2.1, in build/eco/handoff/
``make eco-bench``               the change's bench checks with coverage and mutants
``make cap-mutants``             the 43 mutants of the change's lines through the cap
                                 phases
``make equiv-final``             equivalence of the changed netlist with the patched RTL
``make check-views``,            reads every hand-off view into the tool that takes it
``make eco-check-views``
``make views-commit``,           copies the views into views/ (frozen design) or eco/views/
``make eco-views-commit``        (release 1.2.1)
``make check-pin-access``        routes a wrapper die to every pin of the committed abstract
``make spare-map``               checks that every free spare is where the base has it,
                                 tied and open, and with ``ECO=row_cap`` every used one on
                                 its new nets, and maps them
``make drc-draws``               further seeded draws of sign-off's drc check on the
                                 change's layout, the count of windows checked and whether
                                 the change's windows were
``make sim-verilator``           the twelve bench runs on the frozen RTL
``make engine-checks``           the bench runs with the sparse engine checks
``make scan-sim``                scan shift through every chain of the final netlist
``make xprop-sim``,              four-state reset run of the RTL and of the synthesized and
``make xprop-gates``             final netlists
``make clock-report metrics``    clock latency and skew per corner, utilization, SLVT and
                                 clock-gating shares
``make ir-estimate power``       static drop estimate, and power at idle, 10% density and
                                 full load
================================ ==========================================================

The project's own checks measure the frozen design. With ``ECO=row_cap`` they measure the
change: its final layout, patched copies, synthesized netlist and views. With
``GRADE=1250`` they measure the speed grade, and ``make GRADE=1250 views-commit`` copies
its views into grade_1250/views/.

``build/`` holds every output. It is never committed, so a fresh checkout starts empty.

Documents
---------

- doc/specification.rst: the specification, with units, memories, clocks, reset, modes,
  floorplan and the derived throughput.
- doc/interface.rst: ports, configuration, framing and reset as seen from outside.
- doc/integration.rst: the hand-off document for chip integration, with the views, pins,
  clock, reset, supplies, power and scan chains.
- doc/design_review.rst: the review of the plan and what covers each finding.
- runs/: the run table and a record of each run that decided something.
- eco/: the row cap of release 1.2.1, as the RTL and bench patches, the design file that
  names their copies, the make include of the change, the change list of the metal-only
  change (written by ``scripts/eco_plan.py``), the hashes of the release 1.1 layout
  (written by ``scripts/base_hashes.sh``) and the committed timing views and spare map of
  the change.
- grade_1250/: the speed grade of release 1.3, as its RTL patch (``speed.patch``), its
  design file, SDC and make include, and its committed abstract, timing views and spare
  map.
- compact/: the compact derivative of release 1.4, in progress.
- signoff/: the locked limits of both clocks, the frozen design's configuration
  (``vffn.toml``), the change's (``vffn_row_cap.toml``) and the grade's
  (``vffn_1250.toml``), and those of the compact derivative (``vffn_compact.toml``), in
  progress.
