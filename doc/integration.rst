Integration notes
=================

``vffn`` is delivered as a hard macro of 174.582 x 109.080 um in the ASAP7 kit, one for
each FFN slice of the compute cluster. It runs on one clock at 1.0 GHz, or at 1.25 GHz in
the speed grade of release 1.3, takes its supplies on M9 straps and has its signal pins
on the north, east and south edges. These notes give what the cluster needs to place,
time, power and test it. What is seen at the ports is in the interface note. The figures
here are those of release 1.2.1 (run R12), the layout of release 1.2 (commit 03937ca,
runs R10 and R11), a metal-only change of release 1.1 (commit ef1d802, run R09). Release
1.2.1 keeps that layout byte for byte and holds the repository in the form of an ECO:
the frozen design of release 1.1 in place, and the change in eco/. The speed grade takes
the same slot, and the last section gives what differs and its own figures.

Hand-off views
--------------

The views of release 1.2.1, which a chip takes, come from the change's final layout:
``make eco-handoff`` writes them into ``build/eco/handoff/`` and ``make eco-check-views``
reads every one of them back. ``make handoff`` and ``make check-views`` do the same for
the frozen design of release 1.1 in ``build/handoff/``. The two sets differ only in the
netlist, the parasitics, the GDS, the timing models (the ``req_ready`` arc, under 1 ps)
and the spare map. The abstract is one file for both.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - file
     - corner or mode
     - how it is built
   * - ``vffn.gds``
     -
     - final DEF merged with the kit's cell layouts by ``flow/gds.py``
   * - ``vffn.lef``
     -
     - abstract of the final layout, by ``flow/views.tcl`` and ``flow/pin_cutouts.tcl``
   * - ``vffn.v``
     -
     - final netlist, taps and fillers left out
   * - ``vffn_ss.lib``
     - SS, 0.63 V, 100 C
     - timing model of the final layout, by ``flow/views.tcl``
   * - ``vffn_tt.lib``
     - TT, 0.70 V, 25 C
     - timing model, as for SS
   * - ``vffn_ff.lib``
     - FF, 0.77 V, 0 C
     - timing model, as for SS
   * - ``vffn_ss.spef``, ``vffn_tt.spef``, ``vffn_ff.spef``
     - SS, TT, FF
     - one extraction of the final layout, copied for each corner
   * - ``vffn_func.sdc``
     - func, 1.0 ns
     - ``constraints/func.sdc`` as read on the final layout, by ``flow/mode_sdc.tcl``
   * - ``vffn_shift.sdc``
     - shift, 5.0 ns
     - ``constraints/shift.sdc``, as for func
   * - ``vffn_spares.csv``
     -
     - spare-cell map of the final layout, by ``scripts/spare_map.py``

We made the views as follows:

- The abstract blocks the implant layers, M1 to M3 and M8 over the whole die, and M4 to
  M7 and M9 everywhere but around the pins. Each signal pin lies in a cut-out of its own
  layer that runs from the pin to the die edge, and each M9 strap in one that runs over
  its full length to the north and south edges. The chip routes nothing across the
  block, reaches each signal pin on its layer from outside the edge, and meets the
  straps from above (see Power). The router writes the abstract with the whole die
  blocked, and ``flow/pin_cutouts.tcl`` then cuts the pins out of it.
- A cut-out keeps 0.072 um of clearance around a pin on M4 to M7 and 0.04 um on M9.
  These are the spacings that the technology LEF's tables ask beside a wide shape,
  because the LEF sets ``USEMINSPACING OBS OFF`` and a router measures an obstruction
  at its drawn width. With the minimum spacing of M4 to M7 (0.024 and 0.032 um) the
  router left a spacing violation on both sides of every pin.
- Each timing model is written in a router session that loads the libraries of its own
  corner alone, because with several corners loaded the fast model took the slow
  corner's clock-to-output. The session reads the final database, its parasitics and
  the functional SDC without the driving cell of ``clk``, which the model would otherwise
  count into every arc.
- The kit has one set of RC rules, so the three SPEF files hold the same extraction,
  made with those rules at the end of the flow. They carry the corner in their name only
  so that each corner's setup reads a file of its own.
- The SDC of each mode is written by the router after reading the mode's constraints on
  the final database. The port delays stand against the clock pin of the register whose
  arrival is nearest the mean (``-reference_pin``), and the drivers name their cell
  without a library, so the files need nothing beyond the netlist and serve every
  corner. They time the block flat with ``vffn.v`` and its SPEF.
- The GDS contains the kit's standard cells. The ten memories are empty cells named
  ``fakeram7_128x64``, ``fakeram_256x64`` and ``fakeregfile_128x64``, because the kit's
  memories have no layout, and the chip's merge must take them as black boxes too.
- The first line of the abstract, the timing models and the SDC files names the scripts
  and make target that wrote them. ``views/`` holds copies of the frozen design's
  abstract, timing models and spare map, which ``make views-commit`` refreshes from
  ``build/handoff/``, and ``eco/views/`` those of the timing models and spare map of
  release 1.2.1 (``make eco-views-commit``). The change writes its own abstract, checks
  that it equals the frozen one but for its first line, and keeps the frozen file.
  Sign-off's rebuilt check compares the committed copies with every new build.

``make check-views`` reads each corner in a router session of its own. The abstract and
the timing model are read beside the platform's files, the netlist is linked against
them, the corner's SPEF and the SDC of both modes are read on it, and the abstract, the
Liberty cell and the netlist must agree on all 576 signal pins. KLayout then reads the
GDS, which must hold the top cell ``vffn`` on the abstract's outline. A missing or empty
file, an error, a warning other than the one that linking a second time gives, or a
view that names one of the flow's tools fails the target.

``make check-pin-access`` uses the committed abstract as the chip will. It reads only
``views/vffn.lef``, ``views/vffn_ss.lib`` and the platform, so it needs no layout build,
and CI runs it on every landing. The block is placed as a macro 5.76 um inside a wrapper
die on every side, and each of the 576 signal pins gets a wrapper port on the wrapper's
edge, level with the pin, on its layer and of its size. The wrapper's supply grid is
joined to the straps as described under Power, and the router then routes the wrapper
globally and in detail. The target fails, with a line that starts with
``PIN ACCESS FAIL``, on any violation that the router leaves, on a net that does not join
its port to the block pin, on a wire or via that lies inside the abstract's obstruction
on its own layer, on a supply net that is not in one piece and on a strap without a V9
array. On the committed abstract it takes under a second and prints::

   PIN ACCESS PASS: 576 of 576 signal nets join port and pin, 0 router violations, no
   wire or via in the obstruction, 64 straps joined by 640 V9 arrays

The abstract of release 1.0, blocked over the whole die, routes with no router violation
too, because the router enters a pin through its own block's obstruction without a
complaint. The comparison with the obstruction fails it instead, on the end of every
signal wire and on the M9 plate of every V9 array (1,216 shapes).

Timing views
------------

Each Liberty file holds one cell, ``vffn``, in functional mode. ``scan_en`` and
``test_mode`` are held at 0 there and have no arcs. The cell has:

- setup and hold checks of every input against the rising edge of ``clk``,
- two clock-to-output arcs for every output, of which the one with an ``sdf_cond`` holds
  the early times,
- the minimum period and pulse widths of ``clk``,
- the delay from the ``clk`` pin to the registers, as ``min_clock_tree_path`` and
  ``max_clock_tree_path``,
- pin capacitances and the limits on transition and load.

It has no power data, for which the figures under Power stand in. Its area (10,534 um2)
is that of the cells and memories, and the outline comes from the abstract.

Every arc is timed from the ``clk`` pin, so it includes the block's own clock insertion
delay. An output arc is about that much longer than the path from the register, and an
input's setup about that much shorter. The block was closed with the north budget of
450 ps and the east budget of 380 ps counted from the mean clock arrival at its
registers, not from the pin. A timer that reads the clock tree tables, as OpenSTA does,
places the block's registers on the ideal clock edge, and the budgets then apply as the
block was closed to them. ``make check-views`` times each model so, as one cell of a
wrapper with the block's functional SDC and an ideal clock, and fails on any negative
slack at the ports.

.. list-table::
   :header-rows: 1

   * - corner
     - minimum period
     - clock tree delay, min and max
     - mean arrival at the registers
     - worst port slack, setup and hold
   * - SS
     - 956.9 ps
     - 222.3 and 286.4 ps
     - 258.9 ps
     - 239.0 and 66.8 ps
   * - TT
     - 683.2 ps
     - 165.3 and 214.8 ps
     - 193.2 ps
     - 328.5 and 43.6 ps
   * - FF
     - 539.7 ps
     - 132.3 and 174.5 ps
     - 155.8 ps
     - 357.8 and 33.6 ps

The clock tree delays are read at a 20 ps edge on ``clk``. The mean arrival is that of
the view's own session, with the final parasitics, and is printed when the view is
written.

With a propagated clock, the chip's tree must take ``clk`` as a sink with the model's
clock tree delay inside it, so that the block's registers are balanced with those of the
memory fabric and the vector unit. A tree that balances the ``clk`` pin itself with those
registers makes the block's registers about 250 ps late at SS, which the budgets do not
cover.

Clock
-----

- ``clk`` enters on M5 at x = 1.79 um on the south edge, at the south-west corner where
  the cluster spine lands.
- The block's own tree takes at most 350 ps of insertion delay from that pin, with at most
  80 ps of skew, at every corner. The routed layout has 240.3 to 301.2 ps at SS.
- In scan shift, ``clk`` runs at 200 MHz with ``scan_en`` and ``test_mode`` high.

Pins
----

Pins sit on the die edge, at y = 109.08 um on the north edge, x = 174.58 um on the east
edge and y = 0 on the south edge. The table gives the span of each group along its edge.
Buses alternate between their two layers bit by bit. The outline, the signal pins and
their order along each edge are those of release 1.0. Release 1.1 kept them, and
sign-off's frozen check holds release 1.2.1 to the layout of release 1.1, so they are
unchanged. The abstract of release 1.2.1, supply straps included, equals that of release
1.1 byte for byte.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layers
     - span (um)
     - delay outside the block
   * - ``wgt_tdata[255:0]``, ``wgt_tvalid``, ``wgt_tlast``, ``wgt_tready``
     - north
     - M5, M7
     - x = 0.68 to 84.40
     - 450 ps
   * - ``req_index[11:0]``, ``req_valid``, ``req_ready``
     - north
     - M5, M7
     - x = 84.88 to 91.36
     - 450 ps
   * - ``row_tvalid``, ``row_tlast``, ``row_tready``, ``row_tdata[127:0]``
     - north
     - M5, M7
     - x = 91.86 to 170.70
     - 450 ps
   * - ``act_tdata[63:0]``, ``act_tuser``, ``act_tvalid``, ``act_tlast``, ``act_tready``
     - east
     - M4, M6
     - y = 54.92 to 105.17
     - 380 ps
   * - ``res_tdata[63:0]``, ``res_tuser``, ``res_tvalid``, ``res_tlast``, ``res_tready``
     - east
     - M4, M6
     - y = 3.90 to 54.16
     - 380 ps
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - south
     - M5, M7
     - x = 1.79 to 3.28
     -
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - M5 (in), M7 (out)
     - x = 3.80 to 19.28
     - shift mode only

Inputs are timed with a BUFx4 driver of the flop Vt, outputs with 10 fF of load on the
north edge and 5 fF on the east edge. Every port is registered inside the block. The
port budgets count from the mean clock arrival at the port registers, so the cluster must
deliver ``clk`` to the block pin earlier than to the fabric and the vector unit by that
mean arrival.

Reset
-----

The reset sequence is that of the interface note's Reset section:

1. ``rst_n`` falls at any time, with ``clk`` running. It is synchronized inside the
   block in assertion and release.
2. Transfers may complete on the first three rising edges after the fall and are then
   discarded. From the third edge on, every ``tready``, ``req_valid`` and ``res_tvalid``
   is low.
3. ``rst_n`` stays low for at least 16 cycles of ``clk``.
4. After ``rst_n`` rises, the ready and valid outputs stay low for at least 2 cycles. A
   sender may present data from the first cycle.

The memory fabric's return path must be reset with the block, so that no row arrives
after a reset for a request made before it. A row beat that arrives with no request
outstanding is discarded. The vector unit must take the same reset, because a result
stream cut by the reset ends without ``res_tlast``. In ``test_mode`` the synchronizer is
bypassed and ``rst_n`` drives the internal reset directly.

Row request cap
---------------

Release 1.2, and 1.2.1 with it, makes configuration bit 37 the field ``row_cap``. At 0,
its reset value, the block keeps up to four row requests outstanding, as release 1.1 did. At 1 it keeps at
most two. The cap is meant for a memory fabric with return buffers for fewer than four
rows per unit, and such a fabric must still serve two requests of each unit at once.

- The bit does not travel with a token. Every configuration beat writes it, so the vector
  unit must set it in every configuration beat that it sends to a capped block, not only
  in the first.
- A reset clears it. The first configuration beat after each reset must therefore come
  before the first activation packet, so that no request is raised under the limit of four.
- A change applies to the requests raised after the beat, those of tokens already in
  flight included, from the edge that the interface note's Configuration section gives.
  Requests already outstanding are never withdrawn, so setting the cap in mid-traffic
  leaves up to four in the fabric until they are consumed.
- Results are the same with either value. Only the rate changes.

The cap costs rate at every fabric latency, because each row holds its slot for the
fetch latency plus 279 cycles and only two slots are in use. At 100 cycles of latency
the block sustains about 5.4 survivors a group (16.9%) instead of 8 (25%), and even at
the shortest latency it does not meet the 1,040 cycles a group at 25% density. The
specification's Throughput section derives the slot life and gives the rate for
latencies of 1 to 250 cycles. A fabric that can return four rows per unit should leave
the bit at 0. With four slots the full rate holds up to 233 cycles of latency.

A vector unit built for release 1.1 may fill the reserved bits of its configuration beats
with junk, which that release ignored. Under release 1.2 it caps the block whenever bit 37
is 1, and since the results stay correct only the lower rate shows it. Such a sender must
clear bit 37.

Power
-----

The block's supply pins are its M9 straps, where the chip grid joins it. Signals use M1
to M7 and the block's own grid uses M8 and M9. The straps run upright over the full
height of the die (y = 0.5 to 108.6 um), and the two rails alternate.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - straps
     - width
     - pitch
     - first strap, left edge
   * - ``VDD``
     - M9
     - 32
     - 1.2 um
     - 5.4 um
     - x = 3.64 um
   * - ``VSS``
     - M9
     - 32
     - 1.2 um
     - 5.4 um
     - x = 0.94 um

The chip joins the straps from above, on Pad, which is the kit's one routing layer over
M9 and which the abstract leaves open. Pad stripes run east to west across the block,
and a V9 array joins each stripe to every strap of its rail that it crosses. The kit's
grid generator builds such a grid from the LEF alone, with Pad stripes in the chip's
grid and a macro grid for the block that connects M9 to Pad. ``make check-pin-access``
builds one with stripes 1.6 um wide at a pitch of 10.8 um for each rail, checks that each
rail is in one piece and counts the arrays on each strap. Every one of the 64 straps
carries ten. Three points need care:

- The stripes should stay under 1.8 um wide. From that run length on, M9's spacing table
  asks 1.0 um between the M9 plate of a V9 array and the obstruction beside the strap,
  which the abstract keeps at 0.04 um.
- The via rule of the kit's LEF makes V9 arrays of 32 nm cuts, but the kit's DRC deck
  takes V9 cuts with sides of 40 or 120 nm only (rule V9.W.1), and the platform's
  KLayout layer map has no entry for Pad, which the deck reads as layer 96/0. The chip
  must therefore bring its own V9 via and map Pad in its GDS merge. The check covers the
  connection and the obstruction, not the DRC of the chip's vias.
- The chip may also continue a strap on M9 across the north or south edge, where its
  cut-out reaches the die edge. The check does not try this.

At full load the block draws 79.7 mW at TT and 0.7 V by sign-off's power check in the
release run (R10), which
adds 3 mW for each 256x64 memory and 2 mW for each 128x64 memory to their Liberty power.
That is 114 mA on each rail, into ``VDD`` and out of ``VSS``.

The static IR drop limit of 3% per rail covers the chip's grid and the block's together,
since their drops add. The block's own drop was measured with every strap held at the
supply, and the chip grid must therefore join all 32 straps of each rail.

.. list-table::
   :header-rows: 1

   * - static drop inside the block
     - ``VDD``
     - ``VSS``
   * - sign-off ir, at the workload's power
     - 0.52%
     - 0.41%
   * - ``make ir-estimate``, activity 0.2, memories clocked every cycle
     - 0.58%
     - 0.55%

We allot the block 0.7% per rail, above both figures. The chip's grid must hold its own
drop from the bumps to the block's straps within the remaining 2.3% (16 mV at 0.7 V).

The power figures come from ``make power`` in the release run (R10 in runs/), on the
routed netlist with its extracted parasitics, at TT (0.7 V, 25 C) and 1.0 GHz. Activity comes from the testbench runs named
below, in the window that each run marks, without glitches.

.. list-table::
   :header-rows: 1

   * - load
     - testbench run
     - cycles
     - standard cells
     - memories
     - total
   * - full load (25% density)
     - ``workload``
     - 99,483
     - 20.29 mW
     - 36.38 mW
     - 56.67 mW
   * - 10% density
     - ``density10``
     - 32,800
     - 15.03 mW
     - 14.97 mW
     - 30.00 mW
   * - idle
     - ``idle``
     - 20,000
     - 0.60 mW
     - 1.29 mW
     - 1.89 mW

Standard-cell power at idle is 3.0% of that at full load, and at 10% density 74.1%. The
memories have typical-only views with power from their Liberty alone, so the memory
column and the totals are estimates. The standard-cell column is not.

Test
----

The block has full scan in 16 chains of 8,041 flops, the 47 spare flops among them,
shifted with ``scan_en`` and ``test_mode`` high. Every clock gate passes the clock while ``scan_en`` is high, and the
reset synchronizer is bypassed in ``test_mode``. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``.

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - ``scan_out`` against ``scan_in``
   * - 0 to 8
     - 503
     - inverted
   * - 9 to 15
     - 502
     - true

ASAP7's scan flop (``SDFHx1``) has only an inverted output, so every flop inverts the
chain. A bit shifted in reaches the flop at position p (counted from ``scan_in``, first
flop 0) inverted p times, and the state of that flop leaves at ``scan_out`` inverted
n - p times in a chain of n flops. A chain of even length therefore returns its input
true, and one of odd length inverted. The stitch report of the flow lists every chain's
flops in order with their positions.

Spare cells
-----------

The base layers hold 47 clusters of spare cells for a fix in metal alone, 611 spares and
47 tie cells in all (1.7% of the cells of the final layout). Each cluster has the same
mix, chosen for the logic of the block: the datapath is adders, XORs and AND-OR muxes
around flops, and control fixes mostly need simple gates and inverters.

.. list-table::
   :header-rows: 1

   * - cell (LVT)
     - per cluster
     - typical use
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - qualifying a valid, ready or enable term
   * - ``INVx2``
     - 2
     - polarity, a constant 1 from the tie
   * - ``BUFx4``
     - 1
     - a repeater on a rerouted net
   * - ``AO21x1``, ``OA21x2``, ``AO22x1``
     - 1 each
     - a mux or a set and clear term
   * - ``XOR2x1``, ``FAx1``
     - 1 each
     - a sum, a compare or a parity bit
   * - ``SDFHx1``
     - 1
     - a pipeline stage or a state bit
   * - ``TIELOx1``
     - 1
     - ties every functional input of the cluster low

The core is cut into 8 by 5 bins after the first global placement. A bin that holds at
least 100 cells gets a cluster at the centre of its cells, and a bin with at least 70% of
the densest bin's cells gets two, at the centres of its halves. So the gate lanes, the
survivor select, the up and down engines, the result egress and the token control each
have clusters over their own logic. Every register has a spare NAND2 within 33 um and a
spare flop within 34 um, and 95% of them have both within 11 um (``make spare-map``). The
farthest is the first reset synchronizer stage in the south-west corner.

Every spare is placed ``FIXED`` and marked dont_touch, so repair, resizing, filler
insertion and the ECO stage leave them in place. Their outputs are open. A spare flop's
clock pin is on the block's root clock, ahead of every clock gate, so using it needs no
change to the clock tree. It is in a scan chain like every other flop, with ``SE`` on
``scan_en`` and ``SI`` and ``QN`` in the chain, so full scan holds and a used flop needs
only ``D`` and its loads rewired. The 47 spare flops add 0.22 mW of standard-cell power at
every load, most of it clock power (0.38 to 0.60 mW at idle), 9.5 ps of insertion delay at
SS (291.7 to 301.2 ps), and no added skew (61.9 to 60.9 ps at SS), against release 1.0.

``views/vffn_spares.csv`` lists every spare with its cell, its lower-left corner and
orientation, the unit of the nearest register and the distance to it. A metal-only change
uses them as follows:

1. The fix is written in RTL and synthesized, and its new cells are matched with spares
   of the same function near the logic that they join (the map's ``nearest_unit``).
2. Each used spare's inputs are taken off the cluster's tie net (``spare_NN_low``) and
   joined to their new drivers, and its output to its loads. A spare flop keeps its
   clock, ``SE`` and ``SI``, and its ``QN`` still drives the next flop's ``SI``. ASAP7's
   scan flop has only an inverted output, so a spare inverter restores the polarity
   where the fix needs it.
3. Only the changed nets are rerouted on the final database, and the change is signed off
   with a configuration of its own whose ``[frozen]`` table keeps the base layers, as
   release 1.2.1 does.

Metal-only change of release 1.2.1
----------------------------------

Release 1.2 built ``row_cap`` from spare cells of release 1.1 and changed only wires and
vias, and release 1.2.1 is that layout byte for byte. Every cell of release 1.1 stays
where it was, with its size, and no filler, tap or supply shape moved. A chip that has
built release 1.1 can respin the masks below and keep the rest.

- Frozen design: rtl/, tb/, design.json, constraints/ and the flow are those of release
  1.1, and ``make gds`` rebuilds its routed layout into ``build/final/``. Its hashes (RTL,
  final DEF and GDS) must equal those of the release build (``eco/base_release_1_1.sha256``),
  and both sign-off configurations check them. ``signoff/vffn.toml`` signs it off as
  release 1.1.
- Change: ``eco/row_cap.patch`` and ``eco/row_cap_tb.patch`` are applied to copies of rtl/
  and tb/ in ``build/eco/``, which the change's bench checks, mutants, coverage and
  equivalence read. The layout change is the scripted stage of ``eco/eco.mk`` on the
  frozen database, into ``build/eco/final/``, and ``signoff/vffn_row_cap.toml`` signs it
  off with the same limits and a frozen table against the release 1.1 layout.
- Change list: ``eco/changes.csv`` gives each moved pin with its old and new net and the
  function it serves. All eight spares come from one cluster, ``spare_23``, which sits
  between the activation input register and the request gate, within 10 um of both.
  ``scripts/eco_plan.py`` tries every cluster for the register and for the gate, and this
  one gives the least wire (126 um of half-perimeter over the 17 nets that the change
  touches, each of them routed again in full).
- Cells: the cap register is the cluster's scan flop, still on the root clock and in its
  scan chain. Its load and clear are a NOR2 (configuration beat in the input register),
  an inverter, an AO22 (hold mux, inverted) and a NOR2 with the internal reset. The
  request gate is an OA21 (fewer than three free slots) and an AO21 into the existing
  request-gate term, with an inverter for the cap.
- Routing: the 17 changed nets were routed on M2 to M5 in a session of their own, with
  every other net held as special wiring, and spliced into the base. So M6 to M9 and the
  vias V5 to V8 cannot change, and sign-off's frozen check holds them and the base layers
  to release 1.1.
- Masks that change, from a DEF diff of base and change: M1, V1, M2, V2, M3, V3, M4, V4 and
  M5. M1 changes only by the landing pads of new V1 vias on the spare pins.

The spare map of release 1.2.1 (``eco/views/vffn_spares.csv``) marks the eight spares in
use with their function. A later change
takes its spares from the other 46 clusters, or from the five cells of ``spare_23`` left
free (two NAND2, the buffer, the XOR2 and the full adder).

Speed grade 1250
----------------

Release 1.3 (``vffn_1250``) is the block at 1.25 GHz, with the function of release 1.2.1
(``row_cap`` included) and the same behaviour in cycles of ``clk`` at every port. A chip
can take it in the slot of release 1.1 without a change to its floorplan, its routing to
the pins or its grid, because these are kept:

- the outline of 174.582 x 109.080 um,
- every signal pin, its layer, its place and the order of the pins along each edge,
  which sign-off's frozen check of ``vffn_1250`` holds to the start file of release 1.0,
- the 32 M9 straps of each rail, with their places, widths and pitch,
- the abstract, which equals that of release 1.1 but for its first line,
- the port delays outside the block, 450 ps north and 380 ps east in absolute terms.

The grade is laid out afresh from its own netlist, not by a metal change, so every mask
of the block differs from release 1.1, and its netlist, parasitics, GDS, timing models
and spare map are its own. The sections above hold for it except for the figures below.
The figures of the grade come from the release run of release 1.3 (R16).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 1.2.1 (R12)
     - speed grade
   * - functional clock, and the period of ``vffn_func.sdc`` and the timing models
     - 1.0 ns
     - 0.8 ns
   * - room inside the block after uncertainty, north and east
     - 520 and 590 ps
     - 320 and 390 ps
   * - minimum period in the SS model
     - 956.9 ps
     - 763.8 ps
   * - clock tree delay in the SS model, min and max
     - 222.3 and 286.4 ps
     - 211.9 and 281.2 ps
   * - mean clock arrival at the registers, SS
     - 258.9 ps
     - 255.9 ps
   * - worst port slack at SS, setup and hold
     - 239.0 and 66.8 ps
     - 116.9 and 67.4 ps
   * - setup slack at SS and hold slack at FF, functional mode
     - +51.7 and +5.2 ps
     - +41.4 and +9.9 ps
   * - clock insertion delay and skew at SS
     - 240.3 to 301.2 ps, 60.9 ps
     - 231.8 to 295.7 ps, 63.8 ps
   * - cells of the final layout, spare and tie cells among them
     - 39,790, 658
     - 42,178, 714
   * - scan flops in the 16 chains
     - 8,041
     - 8,046
   * - full rate guaranteed up to a fetch latency of 200 cycles
     - 200 ns
     - 160 ns
   * - full rate by derivation up to 233 cycles
     - 233 ns
     - 186.4 ns
   * - ``workload`` spacing limit, 1,040 cycles a group
     - 1,040 ns
     - 832 ns

Timing
~~~~~~

The timing models keep the form given under Timing views, with every arc timed from the
``clk`` pin, so they include the grade's own clock tree delay. A chip that changes
between the grades must balance its tree again with the model of the grade it takes, and
deliver ``clk`` to the block pin earlier than to the fabric and the vector unit by the
grade's mean arrival. The port delays are the same in picoseconds, so the neighbours see
no tighter budget, and the block closes its side in the shorter cycle.

Fetch latency
~~~~~~~~~~~~~

The guarantee of the interface note is counted in cycles, so in time it shrinks with the
period. A memory fabric whose latency is fixed at 200 ns answers after
250 cycles in the grade, and the block then sustains about 7.7 survivors a group instead
of 8 (the specification's Throughput section). A fabric for the grade should answer
within 160 ns. Under ``row_cap`` the rate in cycles is that of release 1.2.1, and a vector
unit built for release 1.1 must clear bit 37 of its configuration beats, as under Row
request cap.

Power
~~~~~

Dynamic power scales with the clock, so the grade draws about 25% more than release
1.2.1 at each load, and sign-off's IR check adds 3.75 mW for each 256x64 memory
and 2.5 mW for each 128x64 memory to their Liberty power, the statement of work's
figures scaled by the clock. ``make GRADE=1250 power`` gives, at TT (0.7 V, 25 C) and
1.25 GHz, with the activity of the same testbench runs:

.. list-table::
   :header-rows: 1

   * - load
     - standard cells
     - memories (estimate)
     - total (estimate)
   * - full load (25% density)
     - 25.51 mW
     - 45.15 mW
     - 70.66 mW
   * - 10% density
     - 18.82 mW
     - 18.39 mW
     - 37.20 mW
   * - idle
     - 0.74 mW
     - 1.29 mW
     - 2.03 mW

Sign-off's power check gives 99.5 mW at full load, which is
142 mA on each rail. The block's own static drop, with every strap held at
the supply, is 0.59% on ``VDD`` and 0.52% on ``VSS`` by sign-off's ir check, and 0.77% and
0.64% by ``make GRADE=1250 ir-estimate``. We allot the grade 0.8% per rail, above all
four, and the chip's grid must hold its own drop within the remaining 2.2% (15 mV).

Test and spare cells
~~~~~~~~~~~~~~~~~~~~

The grade has its own 16 chains, stitched by location on its own layout (chain lengths
502 to 503 flops). The polarity rule under Test holds, and the stitch report of
the grade lists each chain's flops. Its spare cells are placed by the rule of release 1.1
on its own layout and are all free, because ``row_cap`` is ordinary logic here.

Views
~~~~~

The views are built like those of release 1.1. ``make GRADE=1250 handoff`` writes them
into ``build/g1250/handoff/`` under the same file names, with ``vffn_func.sdc`` taken
from ``grade_1250/func.sdc`` at 0.8 ns, and ``make GRADE=1250 check-views`` reads every
one of them back, as ``make check-views`` does. ``make GRADE=1250 check-abstract`` fails
unless the grade's abstract equals ``views/vffn.lef`` of release 1.1 from the second line
on. ``grade_1250/views/`` holds the committed copies of the grade's abstract, timing
models and spare map, which ``make GRADE=1250 views-commit`` refreshes and sign-off's
rebuilt check of ``vffn_1250`` compares with every build. ``make GRADE=1250
check-pin-access`` routes the wrapper die to that committed abstract.

Compact derivative
------------------

Release 1.4 (``vffn_compact``) is the 1.0 GHz block with the function of release 1.2.1
in a smaller slot: a die of 153.144 x 96.120 um (14,720 um2, 22.7% less than release
1.1). It keeps the port list, the edge and layer of every signal pin and the order of the
pins along each edge, which sign-off's frozen check of ``vffn_compact`` holds to the
start file of release 1.0. The pin places, the outline, the supply straps and the
abstract are its own, so a chip that changes from release 1.1 to the compact derivative must
move the slot and route to the new pin places, but not reorder a bus. It is laid out
afresh from its own netlist, so every mask differs from release 1.1, and its netlist,
parasitics, GDS, timing models and spare map are its own. The figures come from the
compact derivative's record run (R19) and its release run (R20), which built the same layout.

Pins
~~~~

Pins sit on the die edge, at y = 96.12 um on the north edge, x = 153.14 um on the east
edge and y = 0 on the south edge, on the layers of release 1.1. Buses alternate between
their two layers bit by bit, and east pins beside the flush ``u_dn_buf1`` are on M6.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - span (um), release 1.1
     - span (um), derivative
   * - ``wgt_tdata[255:0]``, ``wgt_tvalid``, ``wgt_tlast``, ``wgt_tready``
     - north
     - x = 0.68 to 84.40
     - x = 0.64 to 62.94
   * - ``req_index[11:0]``, ``req_valid``, ``req_ready``
     - north
     - x = 84.88 to 91.36
     - x = 63.44 to 69.90
   * - ``row_tvalid``, ``row_tlast``, ``row_tready``, ``row_tdata[127:0]``
     - north
     - x = 91.86 to 170.70
     - x = 70.42 to 149.26
   * - ``act_tdata[63:0]``, ``act_tuser``, ``act_tvalid``, ``act_tlast``, ``act_tready``
     - east
     - y = 54.92 to 105.17
     - y = 48.40 to 92.24
   * - ``res_tdata[63:0]``, ``res_tuser``, ``res_tvalid``, ``res_tlast``, ``res_tready``
     - east
     - y = 3.90 to 54.16
     - y = 3.85 to 47.76
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - south
     - x = 1.79 to 19.28
     - x = 1.79 to 19.28

The weight pins stand 0.239 um apart (0.478 um on each layer), against 0.323 um in
release 1.1, and the east pins 0.655 um apart.

Supplies
~~~~~~~~

The grid has the structure and pitch of release 1.1, so the compact derivative's supply pins are
28 M9 straps of each rail (32 in release 1.1) at the same 5.4 um pitch, each over the
full height of the die.

Power
~~~~~

``make DERIVATIVE=compact power`` gives, at TT (0.7 V, 25 C) and 1.0 GHz, with the
activity of the same testbench runs:

.. list-table::
   :header-rows: 1

   * - load
     - standard cells
     - memories (estimate)
     - total (estimate)
   * - full load (25% density)
     - 20.77 mW
     - 36.36 mW
     - 57.13 mW
   * - 10% density
     - 15.51 mW
     - 14.96 mW
     - 30.47 mW
   * - idle
     - 0.56 mW
     - 1.29 mW
     - 1.84 mW

Idle is 2.7% and 10% density 74.7% of the full-load standard-cell power. Sign-off's
power check gives 80.1 mW at full load, as for release 1.1, in 77% of the area. The
block's own static drop, with every strap held at the supply, is 0.51% on ``VDD`` and 0.57% on ``VSS`` by
sign-off's ir check and 0.67% on ``VDD`` and 0.72% on ``VSS`` by ``make DERIVATIVE=compact
ir-estimate``. We allot the compact derivative 0.8% per rail, as for the other releases.

Test and spare cells
~~~~~~~~~~~~~~~~~~~~

The compact derivative has its own 16 chains, stitched by location on its layout (502 to 503
flops, 8,040 in all), and its own spare cells by the rule of release 1.1: 630 cells in 45
clusters, all free. Of its 8,040 flops, 7,971 sit behind a clock gate (99.14%), and the
45 spare flops and the 24 registers named in the specification (Flops on the root
clock) are on the root clock.

Timing views
~~~~~~~~~~~~

The models keep the form given under Timing views, with the compact derivative's own clock tree.
The tree is shorter, so a chip that balances its tree with the model of release 1.1 and
takes the compact derivative must balance again.

.. list-table::
   :header-rows: 1

   * - corner
     - minimum period
     - clock tree delay, min and max
     - mean arrival at the registers
     - worst port slack, setup and hold
   * - SS
     - 950.3 ps
     - 183.1 and 241.7 ps
     - 219.1 ps
     - 229.8 and 89.1 ps
   * - TT
     - 671.7 ps
     - 137.0 and 180.4 ps
     - 162.7 ps
     - 321.7 and 60.8 ps
   * - FF
     - 536.3 ps
     - 109.9 and 145.6 ps
     - 130.5 ps
     - 339.0 and 41.8 ps

Views
~~~~~

``make DERIVATIVE=compact handoff`` writes the views into ``build/compact/handoff/`` under
the file names of release 1.1, and ``make DERIVATIVE=compact check-views`` reads every one
back. ``compact/views/`` holds the committed abstract, timing models and spare map, which
``make DERIVATIVE=compact views-commit`` refreshes and sign-off's rebuilt check of
``vffn_compact`` compares with every build. ``make DERIVATIVE=compact check-pin-access``
routes a wrapper die to the committed abstract.

Wide row-buffer derivative
--------------------------

Release 1.5 (``vffn_wide``) is the 1.0 GHz block of release 1.2.1 with its up and down
row buffers on two 256x128 macros. Ports, pins, pin layers, pin shapes, pin order and
outline are those of release 1.2.1, which sign-off's frozen check of ``vffn_wide`` holds
to the start of release 1.0, so a chip takes it in the slot of release 1.2.1 with no
change of its routing to the block. It is laid out afresh from its own netlist, so every
mask differs from release 1.2.1, and its netlist, parasitics, GDS, abstract, timing
models and spare map are its own. The figures come from the wide derivative's record run
(R24) and its release run (R25), which built the same layout.

Pins and abstract
~~~~~~~~~~~~~~~~~

Every signal pin stands where release 1.2.1 has it, on the same layer, with the same
shape, so the pin spans under Pins hold unchanged. The abstract is written by the flow of
release 1.1 from the wide derivative's own layout, and ``make DERIVATIVE=wide check-pin-access``
routes a wrapper die to the committed abstract: 576 of 576 signal nets join, with no
router violation and no wire or via inside the obstruction.

Supplies
~~~~~~~~

The grid has the structure and pitch of release 1.1, and the supply pins are the same 32
M9 straps of each rail at 5.4 um. Each 256x128 has a macro grid of 14 M5 straps, as the
256x64s had, and M8 straps over its full 84 um. The block's own static drop, with every
strap held at the supply, is 0.82% on ``VDD`` and 0.68% on ``VSS`` by sign-off's ir check, with 6 mW for each 256x128,
and 0.91% on ``VDD`` and 0.90% on ``VSS`` by ``make DERIVATIVE=wide ir-estimate``, which
clocks the macros every cycle. We allot the wide derivative 1.0% per rail.

Power
~~~~~

``make DERIVATIVE=wide power`` gives, at TT (0.7 V, 25 C) and 1.0 GHz, with the activity
of the same testbench runs:

.. list-table::
   :header-rows: 1

   * - load
     - standard cells
     - memories (estimate)
     - total (estimate)
   * - full load (25% density)
     - 20.41 mW
     - 30.78 mW
     - 51.19 mW
   * - 10% density
     - 15.00 mW
     - 12.66 mW
     - 27.66 mW
   * - idle
     - 0.52 mW
     - 1.03 mW
     - 1.56 mW

Idle is 2.6% and 10% density 73.5% of the full-load standard-cell power. Sign-off's power
at the workload is 74.30 mW against 79.75 mW for release 1.2.1, by class in the
specification (Wide row-buffer derivative). The row buffers take 256 macro clock cycles
per survivor against 512, so a chip that budgets the block's supply by release 1.2.1 has
about 5.4 mW in hand.

Test and spare cells
~~~~~~~~~~~~~~~~~~~~

The wide derivative has its own 16 chains, stitched by location on its layout (511 flops each,
8,176 in all), and its own spare cells by the rule of release 1.1: 644 cells in 46
clusters, all free. Of its 8,176 flops, 8,108 sit behind a clock gate (99.17%). The 46
spare flops and 22 registers are on the root clock: the 24 of release 1.2.1 (see Flops on
the root clock) less two of the four row buffer wrappers' ``read_pending``.

Timing views
~~~~~~~~~~~~

The models keep the form given under Timing views, with the wide derivative's own clock tree,
which is shorter than release 1.2.1's. A chip that balances its tree with the models of
release 1.2.1 and takes the wide derivative must balance again.

.. list-table::
   :header-rows: 1

   * - corner
     - clock tree delay, min and max (release 1.2.1)
     - mean arrival at the registers (release 1.2.1)
   * - SS
     - 205.9 and 269.1 ps (216.5 and 280.6 ps)
     - 244.4 ps (259.0 ps)
   * - TT
     - 152.5 and 198.8 ps (159.9 and 209.3 ps)
     - 181.1 ps (193.2 ps)
   * - FF
     - 122.0 and 159.6 ps (127.6 and 169.8 ps)
     - 145.3 ps (155.8 ps)

The clock tree delays are the models' ``min_clock_tree_path`` and ``max_clock_tree_path``
at their smallest input slew. The models' port timing follows the wide derivative's own
paths, so the chip's timing against the block is run again with them.

Views
~~~~~

``make DERIVATIVE=wide handoff`` writes the views into ``build/wide/handoff/`` under the
file names of release 1.1, and ``make DERIVATIVE=wide check-views`` reads every one back.
``wide/views/`` holds the committed abstract, timing models and spare map, which ``make
DERIVATIVE=wide views-commit`` refreshes and sign-off's rebuilt check of ``vffn_wide``
compares with every build.
