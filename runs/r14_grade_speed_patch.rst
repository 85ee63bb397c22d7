R14 Speed grade 1250, the lanes' arithmetic
===========================================

R13 left the gate lanes' accumulate and product as the worst paths before and after
repair, with 20.6 um2 of the area budget to spare. This run tried the timing plan's fixes
for both in the RTL, one at a time and together, and measured each from synthesis to the
detailed route with the flow of R13 at 8 threads. The figure that decides is the routed
setup slack at an area inside the budget of 5,651 um2 at the floorplan.

Changes tried
-------------

- Padding zero after the multiply. ``product_zero`` cleared the weight operand ahead of
  the 8x8 multiply, so the 63-load tree of the gate engine's ``mode[0]`` sat on every
  product path. The product register now takes ``product_zero ? 0 : weight *
  activation``, and the tree runs beside the multiply.
- Split accumulate. The 16-bit product adds into the low half of the accumulator, and
  the high half takes its value plus one, minus one or as it is, by the low carry and the
  product's sign. Both neighbours of the high half are counted from the register while
  the low half adds, so the longest carry is 17 bits where it was 32. An explicit
  parallel-prefix adder over all 32 bits was not tried, because the plain split already
  cost the area that the budget holds.
- Synthesis aim. The script aims at 85% of the period, which release 1.0 needed at
  1.0 GHz. With the split accumulate the lanes need less reserve, and the aim was raised
  to 95%, so that synthesis upsizes less where the layout's repair has slack to spend.

Results
-------

============================ ===== ========== ================ ======== ======== ========= =========
RTL                          aim   area (um2) placed WNS / TNS after    overflow routed    routed
                                                               tree              setup     hold
============================ ===== ========== ================ ======== ======== ========= =========
R13, no change               0.85  5,630.4    -107.9 / -6,672  +10.9    0        +33.8     +5.8
padding zero                 0.85  5,659.5    -110.1 / -3,744  +26.9    0        +33.4     +1.8
padding zero and split add   0.85  5,697.0    -95.3 / -2,331   +5.2     0        +14.7     0.0
no change                    0.95  5,555.9    -136.4 / -23,983 +19.6    0        -14.9     +3.6
padding zero and split add   0.95  5,626.1    -87.3 / -4,802   +25.4    1        +36.1 (1) +4.2
the same, M6 reserve 20%     0.95  5,626.1    -87.3 / -4,802   +25.4    0        +36.1     +4.1
============================ ===== ========== ================ ======== ======== ========= =========

(1) A scratch run that let the detailed route start over one track of overflow. The
detailed route left no violation.

Area is the floorplan's cell area with flops at scan-flop area, against the budget of
5,651 um2. At 85% the two changes cost 67 um2 and miss the budget, and the padding zero
alone misses it by 8.5 um2. With both changes, the routed paths from the lanes' accumulate
moved from the top of the list, and the worst were the north input ports (+14.7 ps from
``row_tdata`` into the row buffer's input register), which depend on where placement put
those registers. Without the changes, the 95% aim leaves the carry chain too slow for
repair (-14.9 ps routed).

With both changes at 95% the netlist holds 4.3 um2 less than R13 and routes with 2.3 ps
more setup slack. The lanes' accumulate is no longer the worst path (+42.1 ps, against
+33.8 ps in R13). The worst routed paths are now the lanes' product from the activation
broadcast leaves (+36.1 ps) and the up engine's pair sums (+38.0 ps).

Global route overflow
---------------------

The first layout of that netlist stopped at global route with one track of overflow, on
one M6 edge at the west edge of ``u_out_acc3``, where its pins lie and the macro's own
straps take M6 tracks. The router reported the edge with free tracks left
(``1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks``); only
the reserve of 25% that the flow keeps on every layer was exceeded. M6 carries 19.6% of
its capacity in that route. Placement with timing and routability aims (the pins held
fixed) was tried once and gave 54 tracks of overflow, since it packed the lanes tighter,
and was dropped. The grade keeps 20% on M6 and 25% elsewhere (``GROUTE_ADJUSTMENTS`` in
``grade_1250/grade.mk``): the route then has no overflow, and the detailed route gives
the same setup slack.

What it decided
---------------

``grade_1250/speed.patch`` holds both changes, and the grade synthesizes at 95% of the
period with 20% of M6 kept in reserve. Its netlist has 33,825 cells, 3,239 of them SLVT,
and 5,626.1 um2 at the floorplan (54.87%, 24.9 um2 under the budget). The flow of release
1.1 is otherwise unchanged, and the frozen design's netlists and layout hash as before.

Neither change adds a register or a cycle: the product and accumulator load on the
edges that they did, so the gate path's edge table and the slot life are those of
release 1.2.1. The locked bench passes on the changed RTL at 0.8 ns, and all 24 mutants
of the changed lines (``make GRADE=1250 speed-mutants``) are caught. Two of them only by
the lane test of tests/ (``make lane-test``), which the bench cannot reach:

- ``select_sign_bit``, the high half selected by product bit 14 instead of 15, differs
  only at the product 16,384 (-128 x -128). A bench case with a weight of -128 against an
  activation of -128 in a group whose sum sits next to the threshold would catch it.
- ``zero_value_one``, a padding beat that adds 1 instead of 0, moves a gate sum by the
  number of padding beats. A ``malformed`` case with a short weight packet whose padded
  sum lands on the threshold would catch it.
