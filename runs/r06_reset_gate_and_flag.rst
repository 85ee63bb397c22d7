R06 Handshake clock gates and the per-survivor flag
===================================================

Two RTL changes were made after RTL freeze, each for a finding of the closure review (C2
and C3 in the design review):

- The up engine's per-survivor flag register (``tail_flag``) was removed. Only the
  token-end entry of the down engine's queue is read for the flag, so the survivor
  entries' flags were carried and stored without effect. Synthesis had kept the register,
  since registers keep their names for the equivalence check.
- ``act_tready``, ``wgt_tready`` (with its lane copy) and ``req_valid`` moved behind a
  clock gate of their own, enabled by the port clear, the internal reset or the region
  enable. Before, they sat behind their unit's region gate, whose registered enable was
  unknown for the first cycles of a power-up reset. ``row_tready`` and ``res_tvalid``
  already had such a gate.

The block was then built from synthesis to GDS with unchanged scripts (commit e6325df)
and judged by ``make signoff``, which took 19 minutes on 8 threads.

Cause of the reset finding
--------------------------

The gate-level four-state reset run of the previous netlist showed::

  ERROR reset edge 3: wgt_tready is x, not low
  ERROR reset edge 3: act_tready is x, not low
  ERROR reset edge 3: req_valid is x, not low
  XPROP FAIL 6 unknown or raised outputs

The same run passes on the synthesized and the final netlist of this run. The RTL
four-state run cannot show the fault, because an edge from an unknown clock counts as a
rising edge there.

Figures
-------

====================================== ================ ================
figure                                 R05              R06
====================================== ================ ================
synthesized cells                      32,945           32,713
setup slack, func SS (ps)              +60.8            +62.9
hold slack, func FF (ps)               +8.2             +5.6
clock latency / skew at SS (ps)        298.9 / 66.8     291.7 / 61.9
SLVT share of cells                    4.1%             2.9%
flops behind a clock gate              99.71%           99.71%
static IR drop, sign-off (VDD)         0.51%            0.48%
idle / 10% of full-load cell power     2.1% / 74.0%     1.9% / 73.7%
cycles per group                       1,036.3          1,036.3
die                                    174.58 x 109.08  174.58 x 109.08
====================================== ================ ================

The outline did not move: the new netlist's cell area (5,504.1 um2 at scan area) snaps
to the same 400 rows and 3,213 sites as the frozen one (5,503.1 um2).

Sign-off passed every check but ``record``::

  FAIL  record       17 of 18 items passed, 0 s
          fail excepted_endpoints: 772, recorded as 766 (within 0.02)

Six more endpoints fall under the constraints' exceptions than in R05. Which ones was not
traced; the three new gates take the port clear, which the test-mode bypass joins to
``rst_n``, whose path has a bounded delay. The figures are recorded again in the next
whole run. Of the mutants, the
``tail_flag`` survivor is gone with its register, and the other two remain survivors of
the bench, which the sparse engine checks now catch.
