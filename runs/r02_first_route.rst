R02 First pass to GDS on the real netlist
=========================================

The first netlist of the full RTL (32,850 cells) was taken through every stage to GDS
with the first versions of the stage scripts. Placement used a scratch copy of the
placement script with the unconstrained-endpoint check off, because the reset
synchronizer's first stage is timed by a ``set_max_delay`` alone and the check counted it
as unconstrained. Global routing was allowed up to 100 overflows so that the later stages
could be tried.

Results
-------

Setup at SS, hold at FF, functional mode, propagated clocks, in ps.

=============================== ============== ============== =========================
stage                           setup WNS/TNS  hold WNS/TNS   other
=============================== ============== ============== =========================
placement                       -385 / -96,562 -15 / -4,967
clock tree, after repair        +35.6 / 0      +5.1 / 0       2,321 hold buffers
global route, after repair      +17.5 / 0      +6.9 / 0       overflow 56
detailed route (estimate)       +27.2 / 0      +6.2 / 0       1,467 DRC violations
=============================== ============== ============== =========================

The clock tree met its targets at every corner (insertion 277 ps and skew 60 ps at SS,
201 and 45 at TT, 159 and 37 at FF). Utilization was 56.7%, SLVT 6.7% of cells, and
99.7% of flops sat behind a clock gate. The static IR estimate with assumed activity gave
1.1% on VDD.

Failures and causes
-------------------

- 372 M1 spacing violations were already in the placed database, where the channel rows
  run into the pin sides of the register-file macros (x = 110.3, 122.3, 139.0 um).
- 270 V8 violations sat at the M8 to M9 vias of the macro grid beside ``u_dn_buf0``.
- About 830 M4 violations after detailed routing, 78 of them shorts, lay at the macros' pin
  edges. Extraction refused the shorted wires, so every figure after detailed routing is
  a global-route estimate.
- Cells touching a macro in a channel had blocked pins, which the clock-tree stage worked
  around with hard strips beside the macros.
- Placement had no port buffering or design repair, so its slack was far below what the
  tree stage reached.

These went to the floorplan, the power grid and the placement script (R03). Sign-off's
layout, drc and lvs checks were not run on this layout.
