R24 Wide derivative, row buffer faults, full layout and sign-off
================================================================

Arrangement B of R23 went on from placement through the clock tree, spares, global and
detailed route, the ECO stage on the routed database, GDS and views
(``make DERIVATIVE=wide gds handoff check-views``, 8 threads, about five minutes from
synthesis to GDS). The own checks and ``signoff run signoff/vffn_wide.toml`` ran on the
result. The layout was built three times, once for each state of the memory patch.

Row buffer faults
-----------------

The row buffer's own test (``tests/row_buffer_tb.sv``) was written from the plan's rules
against the first patch, and found two faults that the locked bench's twelve runs never
reach (design review J-5):

- Short row (first patch, 3e8bd4a): the last word of a row that ends on an even beat was
  written through the skid register with the merge register as its low half. When an
  even read delayed that write a cycle, the next row's first beat, taken on the edge
  before the ready drop, had already replaced the merge register. Seed 1 read word 20 of
  a 21-word row as ``68f35fff...`` (the next row's beat 0) for ``795b444c...``. Fixed in
  9d6f6e6: such a word takes both halves from the skid register.
- One-beat row (9d6f6e6): a one-beat row right after such a row put a second last word
  into the skid register while a read still held it; the row buffer's own assertion on
  the skid load fired and the first word was never written. Fixed in e93e7ec: the second
  word waits in the merge register, which the two ready drops keep for three cycles.

The same change took out the down side's bypass, wait and late logic, which could never
act because the down engine reads complete slots only (every mutant of it survived every
run), and built the down wrapper with a plain read register. The test now passes 48 of 48
seeds on e93e7ec and fails every seed tried on each earlier patch (24 on the first, 48
on the second); its four bad inputs (no partner
load, merge register ignored, and each fault put back) fail it; and its mutant list
(164 kept, 24 shown equivalent with reasons) is killed, 47 of them by the test alone.

Layout
------

Figures in ps at SS (setup) and FF (hold), from the stage logs of the released build
(e93e7ec).

======================== ============ ============ ================= =================
stage                    setup WNS    hold WNS     overflow          router DRC
======================== ============ ============ ================= =================
placement, before repair -42.4        -14.4
clock tree and repair    +31.2        +5.5
global route and repair  +36.3        +6.5         0
detailed route           +43.4        -2.3                           0
ECO stage, hold to 7 ps  +43.4        +9.0                           0
sign-off                 +66.3        +8.5
======================== ============ ============ ================= =================

The ECO stage added 1,160 hold buffers. Scan shift at 5.0 ns: setup +1,894.8 ps at SS,
hold +8.5 ps at FF. The global route's map (``scripts/route_map.py``) reads a mean use of
27.7% in the lane region and 16.9% east of it, 4,023 and 1,981 gcells over 50%.

Own checks
----------

From ``make DERIVATIVE=wide`` with each target:

- clock-report: insertion 231.3 to 289.0 ps and skew 57.6 ps at SS (42.7 ps at TT,
  35.0 ps at FF), against 240.3 to 301.2 ps and 60.9 ps in release 1.1.
- metrics: 41,283 cells, 6,233.1 um2 of cells with 71.1 um2 of taps, 58.11% of the core
  with the macros; SLVT 3.88%; 8,108 of 8,176 flops behind a gate (99.17%), the 68 others
  being 46 spare flops and 22 registers (the 24 of release 1.2.1 less two of the four
  row buffer wrappers' ``read_pending``).
- ir-estimate: 0.91% on VDD and 0.90% on VSS, with 6, 2 and 2 mW over Liberty.
- power at TT and 1.0 GHz: full load 20.41 mW of cells and 30.78 mW of memories, idle
  2.6% and 10% density 73.5% of the cells' full load.
- macro-cycles: 256 row buffer macro clock cycles per survivor over the workload run,
  against 512 for release 1.2.1 (``make macro-cycles ECO=row_cap``).
- spare-map: 644 spare and tie cells in 46 clusters, none used.
- scan-sim, xprop-sim, xprop-gates, engine-checks: pass.
- check-pin-access: 576 of 576 signal nets join port and pin on the committed
  abstract, no router violation.
- check-floorplan: (5,606.8 + 4,654.8) / 18,738.2 = 54.76% start, arrangement ``wide``.
- check-wide-start: the committed start is what the script writes.
- equivalence of the synthesized, placed and routed netlists with the RTL: equivalent.
- row-buffer-test, row-buffer-test-bad, wide-mutants: pass.

Sign-off
--------

A first full run on the first patch's layout passed every check but the record (no row
for ``vffn_wide`` yet), with 74.04 mW of power. The record run on the released build
(``signoff run signoff/vffn_wide.toml --record``)::

  PASS  frozen       3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  goals        6 of 6 items passed
  PASS  faults       7 of 7 items passed
  figures: synth_cells=33545 die_area_um2=19043 core_area_um2=18738
    cell_area_um2=6233.1 wire_length_um=2.0905e+05 power_mw=74.304 period_ns=1
    setup_slack_ns=0.066261 hold_slack_ns=0.008529
  SIGNOFF PASS vffn_wide: 31 passed; not applicable: antenna, levels, record

Sign-off's ir check reads 0.82% on VDD and 0.68% on VSS. Its drc check drew 40 of the
die's 198 windows, all clean. The nine faults planted only at a release ran in the
release run (R25).

Power by class
--------------

``scripts/power_classes.py`` on sign-off's per-instance power at the workload (TT), for
release 1.2.1 from its release run (R20) and for the derivative from this run, in mW:

==================== =============== ============== ========
class                release 1.2.1   derivative     change
==================== =============== ============== ========
clock                4.053           3.915          -0.138
sequential           8.269           8.470          +0.201
combinational        7.428           7.467          +0.039
macros, Liberty      35.997          30.452         -5.545
macros, stated       24.000          24.000         0
total                79.748          74.304         -5.444
==================== =============== ============== ========

Split into internal, switching and leakage power, in mW (release 1.2.1 / derivative):

=============== ================= ================= =============
class           internal          switching         leakage
=============== ================= ================= =============
clock           1.843 / 1.756     2.207 / 2.156     0.003 / 0.003
sequential      7.242 / 7.256     1.005 / 1.191     0.022 / 0.023
combinational   2.880 / 2.960     4.535 / 4.491     0.013 / 0.017
macros, Liberty 34.600 / 29.315   0.108 / 0.106     1.289 / 1.031
=============== ================= ================= =============

The macros' internal power is their clocked energy, and their leakage falls with two
256x128s in place of four 256x64s. The memories' Liberty power falls by 5.5 mW with
half the row buffer cycles, close to the plan's 5.4 mW. The merge registers and flags
add 0.2 mW of sequential power, and the clock saves 0.14 mW with two macro clock gates in
place of four. The total is 1.7 mW under the limit of 76.0 mW, and 0.3 mW under the
plan's estimate of 74.6 mW.

Worst paths at sign-off
-----------------------

The worst paths of sign-off's slack check on the released layout (DEF 9333df2e, GDS
958bd37a), from the record run's report (build/wide/so_rec2/timing, commit dcaa1b3).
The release run (R25, commit 976d67e) printed the same four reports byte for byte, and
so did a slack-only run on the layout rebuilt from a fresh clone of ef8d85d (R27). Slack
in ps; ``func`` at 1.0 ns, ``shift`` at 5.0 ns:

======== ========== ======================================== ========================================== =========
mode     check      start                                    end                                        slack
======== ========== ======================================== ========================================== =========
func     setup, SS  ``u_gate_engine.group_threshold[0]``     ``u_survivor_select.mask[16]``             +66.3
func     hold, FF   ``u_down_engine.write_data[180]`` (QN)   ``u_down_engine.write_data[178]`` (SI)     +8.5
shift    setup, SS  ``rst_n`` (2.5 ns max delay)             ``u_gate_engine.group_count[5]``           +1,894.8
shift    hold, FF   ``u_down_engine.write_data[180]`` (QN)   ``u_down_engine.write_data[178]`` (SI)     +8.5
======== ========== ======================================== ========================================== =========

The worst setup path at SS, shortened (timing/func/SS/setup.rpt, times in ns)::

  Startpoint: u_gate_engine.group_threshold[0]$_DFFE_PP_
  Endpoint: u_survivor_select.mask[16]$_SDFFE_PP0P_
    0.2534 ^ u_gate_engine.group_threshold[0]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
    0.3580 v u_gate_engine.group_threshold[0]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
    0.4747 ^ rebuffer1426/Y (BUFx3_ASAP7_75t_L)
    ...      15 OA/AO cells of lane 16's compare, 0.0248 to 0.0515 each
    1.0720 v u_gate_engine._17441_/Y (NOR2x1_ASAP7_75t_L)
    1.1000 v u_survivor_select._3061_/Y (AO32x1_ASAP7_75t_SL)
    1.1322 v hold6489/Y (HB1xp67_ASAP7_75t_R)
    1.1323   data arrival time
    1.2386 ^ u_survivor_select.mask[16]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    1.1985   data required time
    0.0663   slack (MET)

What bounds each, with the worst endpoint of each unit from sign-off's per-endpoint
table (``python3 scripts/slack_by_unit.py build/wide/so_rec2/timing/MODE/CORNER/sta.tsv
max|min``):

- Setup, ``func``: the gate lanes' threshold compare. The group threshold register drives
  the compares of all 32 lanes through an inverter and two buffers (117 ps from its output
  to the last), lane 16's 32-bit ``accumulator > threshold`` takes 584 ps in a ripple of
  15 OA/AO cells, and
  survivor select loads the result into its mask behind a 32 ps hold buffer. The launch
  flop is clocked 14.8 ps after the capture flop. It is not the lane product path that
  bounds releases 1.1 and 1.2.1 (R09: a gate lane's product register from the gate
  engine's mode register, +51.7 ps in both their reports of R25): that path reads
  +77.4 ps here (``g_lane[31].u_lane.product[14]``), behind the up engine's pair sum
  (+71.0 ps) and the down engine's partial sum (+71.5 ps). Release 1.2.1 had the same
  compare second at +55.1 ps. No path of the new row buffer comes near: its worst are
  +144.9 ps at the up buffer's write data pin (``u_up_buf.u_macro/wd_in[119]``, from the
  up engine's read word register ``up_rd_word[2]``) and +150.2 ps on its own registers
  (``u_row_buffer.queue_count[2]``, from the up engine's ``pass_slot[0]``), against
  +234.6 ps at the up buffers' write data pins and +182.1 ps on the row buffer's
  registers in release 1.2.1. The up buffer's write data path loses about 90 ps with the
  new write scheme and keeps over twice the block's worst margin.
- Setup, ``shift``: the reset's 2.5 ns max delay in test mode, where the synchronizer is
  bypassed and the tester drives the reset: ``rst_n`` through the synchronizer's bypass,
  three slew buffers and the counter's reset logic to the gate engine's group counter,
  581 ps long. The worst clocked shift path is a chain's last flop to its port, ``u_up_engine.up_rd_word[2]`` to ``scan_out[13]``,
  +2,662.2 ps against the 2.0 ns output delay.
- Hold, both modes: sign-off times the flops' scan inputs in ``func`` as well, so the
  worst hold paths at FF are the same in both. The worst is a scan stitch, QN straight
  to SI with no cell between, of two bits of the down engine's write data register, on
  two leaves of the down engine's sum clock gate; the capture clock arrives 22.8 ps after
  the launch clock (166.5 against 143.7 ps). The worst hold of every unit is such a
  stitch, at +8.5 to +11.0 ps over the 18 units, held by the ECO stage's 7 ps target.
  Away from the scan inputs the worst are +10.4 ps on a functional D pin (``u_token_ctrl.word[51]`` from
  ``next_word[51]``), +15.0 ps in the row buffer (``dn_skid_data[42]`` from
  ``in_data[106]``) and +17.0 ps on a macro pin (``u_out_acc2.u_macro/waddr_in[0]``
  from the down engine's write address). The macros' input pins are not among the
  worst: their worst is 8.5 ps above the block's.

What it decided
---------------

The derivative closes at 1.0 GHz in the slot of release 1.1 with the same pins, more
setup slack than release 1.2.1 (+66.3 against +51.7 ps) and 5.4 mW less power, with its
RTL fixed for the two faults its own test found. The release run (R25) builds it beside
the four released configurations.
