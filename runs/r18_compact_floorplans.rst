R18 Compact derivative, first synthesis and three floorplans
============================================================

The compact derivative's RTL (rtl/ with ``eco/row_cap.patch``, in ``build/compact``) was
synthesized at 1.0 ns with the synthesis script of release 1.1 and laid out on three
floorplans of the 352-row outline, each judged at placement and global route at 4
threads. The third column of the synthesis table is the derivative.

Synthesis
---------

================================ ===================== =====================
figure                           release 1.1           compact derivative
================================ ===================== =====================
cells (without the memories)     32,713                32,923
registers                        7,994                 7,995
clock gates                      240                   240
SLVT cells                       3,464 (10.6%)         3,340 (10.1%)
cell area, flops at scan area    5,504.1 um2           5,517.2 um2
synthesis timer, worst slack     +53.2 ps              +49.0 ps
================================ ===================== =====================

The one added register is ``row_cap``. The worst path of the synthesis timer is the
``req_ready`` input into the row request's descriptor enables, as in release 1.1.
Synthesis keeps its 85% aim: the block has no area budget inside the outline beyond the
start it gives, and a gentler aim moves cells into repair after placement.

Outline
-------

352 rows by 2,816 sites give a core of 152.064 x 95.040 um (14,452.2 um2) and a die of
153.144 x 96.120 um (14,720 um2, 77.3% of release 1.1's 19,043 um2, under the limit of
15,234 um2). From the floorplan log::

  OUTLINE netlist cell area 5517.2 um2 (7995 flops at scan area)
  OUTLINE 352 rows x 2816 sites: core 152.064 x 95.040 um, 14452.2 um2
  OUTLINE starting utilization (5517.2 + 4654.8) / 14452.2 = 70.38%

Floorplans
----------

All three keep the data-flow arrangement of release 1.1, fitted to the smaller core: the
row buffer pairs flush with the north edge under the row pins (the north edge leaves
61.7 um for the 16 lane columns, 3.85 um each), the output accumulator pairs flush with
the south edge next to the down engine, the activation copies back to back west of them,
the gate lanes under their weight pins down the full height of the west side. The east
band between the row buffers and the accumulators is 19.4 um high.

- F1 is that arrangement with the row halo of release 1.1 (2.0 um) and the global
  route's 25% reserve on every layer.
- F2 recovers halo rows: the rows keep 1.3 um from every macro, the clearance that the
  channels of release 1.1 routed clean with, and wider than an M9 strap. The tap check
  still finds every row within 30 um of a tap. M6 keeps a 20% reserve.
- F3 is F2 with ``u_out_acc3`` flush with the east edge in place of 14 um from it, to
  widen the space west of the accumulators where the up engine wraps round its copy.

Figures in ps at SS and FF, from the stage logs. Fill is cell area over free row area
(``scripts/region_density.py`` on the placed DEF), the lane region being the rows west
of ``u_up_buf0``.

=============================== ========== ========== ==========
figure                          F1         F2         F3
=============================== ========== ========== ==========
free rows, core                 8,731 um2  8,972 um2  9,017 um2
fill after placement, core      65.2%      63.4%      63.1%
fill after placement, lanes     68.5%      66.9%      66.5%
placement, setup before repair  -53.2      -57.4      -38.3
clock tree and repair, setup    +40.3      +37.0      +30.5
global route and repair, setup  +44.3      +45.2      +37.2
global route and repair, hold   +6.7       +6.8       +6.7
overflow before and after       4, 1       0, 0       0, 0
=============================== ========== ========== ==========

Placement density is 0.72, above the rows' average fill, since the placer ignores a
target under it. Release 1.1 placed at 43.7% fill of its rows (45.4% in its lane region).

F1's overflow was one M6 edge over ``u_out_acc3`` (136.8, 9.7 um), capacity 2 and usage
3, horizontal wires of the result drain crossing the macro where the macro grid's M5 to
M8 via stacks take M6 tracks. The grade met the same edge in release 1.3. F2's reserve
of 20% on M6 clears it; M6 use is 22.4% after repair, and no layer is above 31%.

``scripts/route_map.py`` maps the global route's guides over the 0.57 um gcells as a
share of the M2 to M7 tracks (M5 to M7 over a macro). It counts every guide through a
gcell as one track, so gcells at pins, where guides stack on M2 and M3, read over 100%
while the router's own count has no overflow; the map shows where demand gathers, not
overflow. runs/route_map_compact.png is F2's (grey: macros, white: under 20%, yellow to
red: 20% to 100% and over)::

  F1 lane region   18252 gcells  mean  39.8%  99th  88.8%  max 120.2%  over 50% 6161
  F1 east          27209 gcells  mean  20.4%  99th  76.5%  max 138.1%  over 50% 3034
  F2 lane region   18252 gcells  mean  39.6%  99th  88.8%  max 127.0%  over 50% 6138
  F2 east          27209 gcells  mean  20.5%  99th  76.5%  max 148.2%  over 50% 3043
  F3 lane region   18252 gcells  mean  38.5%  99th  84.7%  max 114.7%  over 50% 5286
  F3 east          27209 gcells  mean  18.1%  99th  76.5%  max 121.3%  over 50% 2656

The lane region carries twice the east's demand in every floorplan, spread evenly under
the weight pins, with its densest gcells in the middle of the lane region. In the east
the demand gathers in the band under the row buffers and in the accumulators' channels,
which the router holds without overflow.

Before repair the worst paths of F2 are inside the lanes: the accumulate from the
product register (-57.4 ps, lane 14) and the product from the broadcast leaves. After
global route the worst are the lane product from ``leaf[56]`` (+45.2 ps), the lane
accumulate (+45.4 ps) and the survivor mask from ``group_threshold`` (+55.3 ps), the
same classes as in release 1.1. Nothing in the east band or the channels is among them.

What it decided
---------------

F2 is kept. It has no overflow anywhere, the lane region included, and the best setup
after repair. F1 is dropped for its overflow and its smaller rows; F3 for 8 ps less
setup after repair with a longer egress path, and because a flush ``u_out_acc3`` would
push the result pins beside it onto M6 alone. The band between the row buffers and the
accumulators holds the up and down engines without a change of the macro plan, so the
plan's alternatives (accumulators beside the down engine's other side, copies moved)
were not needed. F2 went on to the detailed route (R19).
