R22 Wide derivative, first synthesis and area budget
====================================================

The wide derivative's RTL (rtl/ with ``eco/row_cap.patch`` and ``wide/memory.patch``, in
``build/wide``) was synthesized at 1.0 ns with scan flops counted at their scan area and
the clock gates of the RTL, with the synthesis script of release 1.1 and the 256x128 row
buffer wrapper kept as a unit. It was synthesized on the first memory patch (commit
3e8bd4a) and again after each of the two faults that the row buffer's own test found
(R24): the short-row fix (9d6f6e6) and the one-beat fix (e93e7ec), which is the one laid
out and released.

================================ ============ ============ ============ ============
figure                           release      first patch  short-row    kept patch
                                 1.2.1        3e8bd4a      fix 9d6f6e6  e93e7ec
================================ ============ ============ ============ ============
cells (without the memories)     32,923       33,266       33,891       33,553
registers                        7,995        8,124        8,124        8,130
clock gates                      240          239          238          238
SLVT cells at synthesis          3,340        3,121        3,887        2,867
cell area, flops at scan area    5,517.2 um2  5,586.9 um2  5,614.9 um2  5,606.8 um2
start in the frozen outline      54.28%       54.66%       54.81%       54.76%
left under the area budget       134.0 um2    64.3 um2     36.3 um2     44.4 um2
synthesis timer, worst slack     +49.0 ps     +102.9 ps    +23.1 ps     +39.0 ps
================================ ============ ============ ============ ============

Release 1.2.1's column is the compact derivative's netlist (R18), whose RTL is that of
release 1.2.1. The budget is the floorplan check's 55% of the frozen core
(0.55 x 18,738.2 = 10,306.0 um2) less the macros' 4,654.8 um2, 5,651.2 um2 of cells.

Added flops
-----------

The row buffer has 709 flops against 572, and the two 256x128 wrappers 129 each against
65 for each of the four 256x64s, so the derivative has 135 flops more:

====================================== ======
register                               flops
====================================== ======
merge registers, up and down halves    128
merge valid                            1
skid short-row flags                   2
one-beat row pending flags and slots   6
up bypass wait and late                2
skid parity bits (gone)                -2
wrapper read registers and pending     -2
====================================== ======

The merge register is the even half of each write skid and holds a one-beat row's word
while the skid is taken, and the wrappers' read registers are the read-hold halves, so no
separate 128-bit skid or hold register is needed. The plan's estimate was about 260 flops
with the read-hold registers counted as new.

Worst paths
-----------

The worst path of the synthesis timer on the kept patch ends at a gate lane's product
register (``u_gate_engine/g_lane[12].u_lane.product[14]``, +39.0 ps); on the short-row fix it was the gate engine's discard counter
(``u_gate_engine/discard_run[2]``, +23.1 ps) and on the first patch +102.9 ps. A change
of the row buffer moves synthesis's mapping of unrelated logic, which is why the cell
count, the SLVT count and that slack move between the netlists. The row buffer's own
paths (the bypass compare into the macro enable, the read register's hold multiplexers
and the write data multiplexers) are not among the 20 worst. At placement the kept
netlist read -42.4 ps at SS, repaired to +31.2 ps after the clock tree (R24).

Synthesis keeps its 85% aim. The start of 54.76% is within the 1% of 54% that the
floorplan check holds, 44.4 um2 under the budget, so no area was recovered by a gentler
aim; the layout's timing after repair is the figure that counts (R24).
