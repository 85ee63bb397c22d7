R12 Release 1.2.1 in the ECO form
=================================

Release 1.2.1 keeps the layout of release 1.2 and changes the repository's form. rtl/,
tb/, design.json and constraints/ are those of release 1.1 again, the row cap is
``eco/row_cap.patch`` and ``eco/row_cap_tb.patch`` applied to copies in build/eco, and
the change is signed off by a configuration of its own, ``signoff/vffn_row_cap.toml``
(``vffn-row_cap``), beside the frozen design's ``signoff/vffn.toml``. The capped spacing
is derived term by term in the specification and is a goal of the change's
configuration.

Record runs
-----------

Before the release, ``signoff run --record`` ran on each configuration of the same
build (commit f9cf96a), after the project's own checks on both. Both ended in SIGNOFF
PASS with 31 checks passed. The record check keys ``runs/signoff.csv`` by the
configuration's name, and a ``--record`` run rewrites only its own rows, so the two sets
stay apart. The frozen design's rows are those of release 1.1 again (32,713 synthesized
cells, 192,625 um of wire, hold +5.21 ps, 772 excepted endpoints), and the rows of 1.2's
capped spacing left them. The change's rows are those of release 1.2 with the capped
spacing now measured over whole pairs of requests.

The release run
---------------

``make release THREADS=8`` ran on a fresh clone of commit f2bd1b6, with an empty build
folder and the locked limits beside the checkout, and took 61 minutes 51 seconds on 8 threads. It built
the frozen design from synthesis to GDS, checked its hashes, built the change on it,
wrote and read back both sets of hand-off views, ran the own checks on each and then
sign-off on each under its release bars, the frozen design first.

The verdicts::

  frozen design (signoff/vffn.toml)
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      6 of 6 items passed, 1 s
  PASS  frozen       3 of 3 items passed, 74 s
  PASS  equiv        6 of 6 items passed, 133 s
  PASS  bench        15 of 15 items passed, 178 s
  PASS  rtl          7 of 7 items passed, 459 s
  PASS  gatesim      24 of 24 items passed, 793 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       13 of 13 items passed, 645 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS vffn: 32 passed; not applicable: antenna, levels

  row cap (signoff/vffn_row_cap.toml)
  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      7 of 7 items passed, 2 s
  PASS  frozen       12 of 12 items passed, 141 s
  PASS  bench        15 of 15 items passed, 142 s
  PASS  equiv        6 of 6 items passed, 174 s
  PASS  rtl          7 of 7 items passed, 478 s
  PASS  gatesim      24 of 24 items passed, 796 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       10 of 10 items passed, 593 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS vffn-row_cap: 32 passed; not applicable: antenna, levels

The other checks passed as in R11. The frozen design's ``rebuilt`` compared its abstract,
timing views and spare map with the 1.1 copies in views/ and its hashes with
``eco/base_release_1_1.sha256``. The change's compared the same hashes, the change list,
the frozen abstract and its own timing views and spare map in eco/views/. Its ``goals``::

  bench_cycles_per_group               1,036.3   at most 1,040 (locked)
  bench_capped_cycles_per_group_l0     1,120.0   at most 1,120
  bench_capped_cycles_per_group_l100   1,516.0   at most 1,516
  bench_capped_cycles_per_group_l200   1,916.0   at most 1,916
  die_area_um2                        19,043     at most 19,044 (locked)

Its ten faults all failed their check: a cap that admits a third request (bench), the
request gate's cap input back on its tie net (spare map), a free spare used, and the
base's layout faults planted in the change's layout (clock skew, SLVT share, ungated
flops, IR vias, scan chain, open sparse gates, idle gates). The frozen design's thirteen
are those of release 1.1.

The own checks, on both layouts::

  FROZEN DESIGN equals release 1.1                        make base-hashes
  ECO PLAN register and hold mux in spare_23, request gate in spare_23, ...   make eco-plan
  VIEWS PASS                                              both hand-offs
  PASS insertion delay at most 350.0 ps and skew at most 80.0 ps at every corner
  PASS SLVT share and clock-gated share
  PASS every rail within 3.0% of the supply
  SPARES 0 in use, 658 free and tied                      frozen design
  SPARES 8 in use, 650 free and tied                      ECO=row_cap
  PIN ACCESS PASS: 576 of 576 signal nets join port and pin, 0 router violations, ...
  SCAN PASS                                               both final netlists
  XPROP PASS                                              RTL, synthesized, final, each
  PASS test=workload ... PASS test=random,seed=2          engine checks, 12 runs each
  idle           3.0% of full-load standard-cell power, limit 15%  PASS  (totals 3.3%)
  10% density   74.1% of full-load standard-cell power, limit 80%  PASS  (totals 52.9%)

Layout
------

Hashes of the built files::

  3c56ff876fbebd827fb482ea2a82e7b3a8ba04cd93d7f5867d0b1b5d1e9f308c  build/final/vffn.def
  28c3fdb8bece5df9070e08ee20edbfbe081f3f39da5e0083b32d272af471fe77  build/final/vffn.gds
  17f58c70dcc5088be72be9c148636c4cfe07ed5a984a3cb866884ac0327429dd  build/eco/final/vffn.def
  7840e4e27fc29af89e2b9df5f2b5829a89c90fd45fbfe8b0c9071e46c8d750e5  build/eco/final/vffn.gds

The frozen design's DEF and GDS are those of the release 1.1 build (ef1d802), and the
change's are those of R11 (build/final of release 1.2), byte for byte. Every layout
figure of R10 and R11 therefore holds for release 1.2.1. The scripts of the frozen flow
that release 1.2 had touched (the flow's make include, the view and SDC writers, the
picture and the spare map) write the same database and views as 1.1, which the hashes
and the rebuilt views show. The new paths keep 526 ps of setup slack at SS and 29 ps of
hold slack at FF, and the masks that change are M1 to M5 and V1 to V4.

Capped spacing
--------------

The specification now derives a slot's life as L + 279 cycles (request 1, fetch L, row
127, status 4, up tail 14, handoff 2, down pass 128, free 2, raise 1), where release 1.2
took L + 260 and missed the status and up-tail pipeline and the credit's registers. Under
the cap the two slots' requests alternate 128 and L + 151 cycles apart. Release 1.2's
figure averaged the 39 intervals from the second group's first request to the token's
last, one more short interval than long ones, and read 1,117.5, 1,503.4 and 1,893.1. The
bench change now takes whole pairs, and the figures equal the derivation:

========== ========================= ========================== ==========================
L          derived, release 1.2      measured, release 1.2      derived and measured, 1.2.1
========== ========================= ========================== ==========================
1 (l0)     1,040                     1,117.5                    1,120.0
100        1,440                     1,503.4                    1,516.0
200        1,840                     1,893.1                    1,916.0
========== ========================= ========================== ==========================

The bench's fabric answers one edge after the handshake at the earliest, so the token
named ``l0`` runs at L = 1. No gap remains.

What failed or went unchecked
-----------------------------

- A first try on commit 7d9937c built, checked and signed off both configurations with
  the same results (both SIGNOFF PASS, 32 passed, 60 minutes 46 seconds), but make
  release failed: on the empty build folder the log of the frozen design's sign-off run
  could not be opened before sign-off made its folder, and the failed pipe set the
  status. Commit 9c93663 makes the folder first, and this run is the second try.
- On the first clean clone, CI failed the row cap mutants: the script named each file
  relative to its --rtl folder, which became build/eco/rtl. Fixed in 7d9937c.

Equivalence of the changed netlist
----------------------------------

``make equiv-final`` had ended without a verdict in five variants: the checker relates
registers through the names of the synthesis stages, and the cap register is a spare
flop under its spare's name. After the release run, the clone took commit 8e66bab, in
which the job runs on a copy of the netlist with ``spare_23_sdfh_0`` named as synthesis
names the cap register (``u_act_ingress.row_cap$_SDFFE_PP0P_``, from
``eco/registers.csv``). On the R12 build only that stage ran, in 12 s::

  REGISTER NAMES spare_23_sdfh_0 is u_act_ingress.row_cap$_SDFFE_PP0P_
  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
  with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

With the plain RTL name, and on a netlist with the cap input of the request gate tied
low, the job ends without a verdict (exit 2) and fails. The checker reports no relation
between the registers there rather than a counterexample, so a failure of this job alone
does not tell a real difference from a failed search. ``make equiv-final`` is part of
``make`` but not of ``make release``, like the other equivalence checks.
