R13 Speed grade 1250, first synthesis and trial layout
======================================================

The first synthesis of the speed grade at 0.8 ns measures the area budget of the
specification (section Speed grade 1250) before any change of the grade. The RTL is rtl/
of release 1.1 with the row cap of eco/ and an empty grade patch, synthesized with the
grade's SDC and the synthesis script of release 1.1, which aims at 85% of the period. The
netlist was then laid out as a trial with the flow and floorplan of release 1.1 at 8
threads, from floorplan to GDS, in ``build/g1250``.

Synthesis
---------

================================ ===================== =====================
figure                           release 1.1, 1.0 ns   grade trial, 0.8 ns
================================ ===================== =====================
cells (without the memories)     32,713                33,855
registers                        7,994                 7,995
clock gates                      240                   240
SLVT cells                       3,464                 4,152
cell area, flops at scan area    5,504.1 um2           5,630.4 um2
utilization in the 1.1 core      54.22%                54.89%
left under the 5,651 um2 budget  147 um2               20.6 um2
synthesis timer, worst slack     +53.2 ps              -17.7 ps
================================ ===================== =====================

The one added register is ``row_cap``. The gate engine grew by 80 um2 and took 307 more
SLVT cells. The worst path of the synthesis timer runs from the ``req_ready`` input into
the enables of the row request's descriptor registers (-17.7 ps). The estimate's worst
internal paths were the survivor mask and the lane product from the padding-mode bit.

Trial layout
------------

The outline, macros and pins came out as in release 1.1 (die 174.582 x 109.080 um, core
173.502 x 108.000 um), and the floorplan check passed at 54.89%.

========================== ========= ========= ======== =========
stage                      setup WNS setup TNS hold WNS overflow
========================== ========= ========= ======== =========
placement, before repair   -107.9    -6,671.9  -14.5
clock tree and repair      +10.9     0         +5.1
global route and repair    +23.8     0         +7.4     0
detailed route, final      +33.8     0         +5.8     0
========================== ========= ========= ======== =========

Before repair, 239 endpoints failed at SS. By class, worst first::

  -107.9    11  u_row_request.desc_flag, desc_gate[], desc_end  (from req_ready)
  -101.2     1  u_row_request.head_valid
   -94.7    22  u_gate_engine.g_lane[].u_lane.accumulator[]
   -78.1    10  u_row_request.desc_hid_shift[], desc_up_shift[]
   -59.0   164  u_gate_engine.g_lane[].u_lane.product[]
   -28.6     2  u_gate_engine.token_active, token_flag
   -22.7     2  u_row_request.credits[]

The row request's paths start at the ``req_ready`` input, 450 ps into the cycle, and fan
out to 21 descriptor enables through a weak OR2 and INVx1. Repair buffered them, and
after the route the worst port path at SS had 118.9 ps of setup slack. The accumulator
paths run from the product register through the 32-bit add, which synthesis built as a
chain of majority cells (about 480 ps of the add alone). The product paths start at
``mode[0]`` of the gate engine, the padding bit, whose 63-load tree of buffers took
250 ps before the operand mux in front of each lane's multiply.

After the route the worst paths were the lanes' accumulate (+33.8 ps), the survivor
mask from ``group_threshold`` (+37.3 ps) and the lane product (+41.9 ps). The routed
trial passed sign-off's timing checks (``--only timing``): setup slack 42.7 ps, hold slack
5.4 ps, with parasitics, electrical, slack, corners, clocks, sdc, constrained and
exceptions passing.

What it decided
---------------

The grade closes at 0.8 ns in the floorplan of release 1.1 with the flow of release 1.1,
and its netlist fits the area budget, but with 20.6 um2 left. The lane's accumulate and
product are the worst paths before and after repair, as the timing plan expected, and the
next run (R14) tries the plan's fixes for them in the RTL, measured against that budget.
