Integration notes
=================

``vffn`` is delivered as a hard macro with GDS, LEF, Liberty, the final netlist, SPEF and
the SDC of each mode. These notes cover what the cluster must provide around it.

Clock
-----

- ``clk`` enters at the south-west corner of the block, where the cluster spine lands.
  The block's own tree takes at most 350 ps of insertion delay from that pin, with at most
  80 ps of skew, at every corner.
- The port budgets count from the mean clock arrival at the port registers. The cluster
  must deliver ``clk`` to the block pin with the same latency that it uses for the fabric
  and the vector unit, less that mean arrival.
- In scan shift, ``clk`` runs at 200 MHz with ``scan_en`` and ``test_mode`` high.

Ports and budgets
-----------------

================================= ====== ====================================
ports                             edge   delay outside the block (in and out)
================================= ====== ====================================
``wgt_*``, ``row_*``, ``req_*``   north  450 ps
``act_*``, ``res_*``              east   380 ps
``clk``, ``rst_n``, scan ports    south  (scan ports in shift mode only)
================================= ====== ====================================

Inputs are timed with a BUFx4 driver of the flop Vt, outputs with 10 fF of load on the
north edge and 5 fF on the east edge. Every port is registered inside the block.

Reset
-----

- ``rst_n`` is asynchronous to ``clk`` and is synchronized inside the block, in assertion
  and release. It must stay low for at least 16 cycles with ``clk`` running.
- No handshake output of the block changes between clock edges. Transfers may complete
  on the first three edges after ``rst_n`` falls and are then discarded.
- The memory fabric's return path must be reset with the block, so that no row arrives
  after a reset for a request made before it. A row beat that arrives with no request
  outstanding is discarded.
- The vector unit must take the same reset, because a result stream cut by the reset ends
  without ``res_tlast``.

Power
-----

- The block's supply pins are its M9 straps (``VDD`` and ``VSS``), where the chip grid
  joins it. Signals use M1 to M7 and the block's grid uses M8 and M9.
- Static IR drop inside the block is held to 3% per rail, with 3 mW added for each
  256x64 macro and 2 mW for each 128x64 macro on top of their Liberty power. The chip grid
  must keep its own drop at the block's straps within the part of the budget that the
  chip leaves for that level, since the two drops add.

Test
----

- Full scan in 16 chains, ``scan_in[i]`` to ``scan_out[i]``, shifted with ``scan_en`` and
  ``test_mode`` high. ASAP7's scan flop has only an inverted output, so the data of a chain
  is inverted at some flops; the chain order and polarity are in the scan report of the
  flow.
- In ``test_mode`` the reset synchronizer is bypassed and ``rst_n`` drives the internal
  reset.
