R01 First synthesis of the full RTL
===================================

The first complete RTL was synthesized at the slow corner with the functional
constraints, scan flops not yet swapped in. The count decided the sparse-lane setting
and showed two paths that were fixed in the RTL rather than by settings.

Cell count
----------

``make synth``, 4 threads, about 20 s.

========================= ======= ========= ====== ===========
unit                      cells   area um2  flops  clock gates
========================= ======= ========= ====== ===========
``u_gate_engine``         16,066  2,215.0   3,033  137
``u_down_engine``          4,268    589.1     842    6
``u_up_engine``            3,551    495.5     591    8
``u_survivor_select``      2,961    581.5   1,234   35
``u_row_buffer``           1,975    289.3     572    8
``u_act_ingress``            951    149.3     320    6
``u_result_egress``          932    169.1     423    5
``u_token_ctrl``             682    108.9     255    5
``u_row_request``            205     32.2      71    3
ten memory wrappers        1,345  4,766.0     650   23
total                     32,967  9,398.6   7,994  237
========================= ======= ========= ====== ===========

The total is about 34% under the planned 50,000 cells with ``SPARSE_LANES`` at 8. The gate
engine is half of the design, and the planned figure appears to have assumed wider sparse
engines or more pipeline registers than the design needs at 1.0 GHz. Nothing was added to
reach the planned size.

At 4 lanes the up and down engines lose half of their multipliers and adder trees. The
RTL of the sparse engines is written for 8 lanes, so this count was not synthesized; we
estimate about 3,000 fewer cells (about 30,000), which is further from the plan. Both the
count and the partial-load power target (the 10% run would do 80% of the full-load sparse
work at 4 lanes) favour 8 lanes, and the parameter stays at 8.

Paths fixed in the RTL
----------------------

- ``wgt_tvalid`` fanned out to the load enables of all 256 lane weight registers inside the
  450 ps input budget and missed by 74 ps. The weight registers now load in every cycle
  that ``wgt_tready`` is high, and the captured valid marks a real beat.
- Whole 8x8 products in one stage missed by about 69 ps in the sparse engines. Each
  product is now formed from two nibble partial products in separate stages.

After both changes the synthesis timer reports +61.6 ps of worst setup slack and no
negative slack (32,955 cells, 8.5% SLVT).
