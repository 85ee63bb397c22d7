R03 Clean routing at the causes
===============================

R02 left 1,467 router violations, 78 shorts and global-route overflow. Each cause was found
in the violation reports and the layout, and the fixes were tried at global route before
the detailed route. Five runs decided the result.

Runs
----

- Grid with 0.5 um between channel rows and macro edges: M1 spacing was clean, but 405 V8
  violations remained at four channel edges. An M9 strap (1.2 um wide) crosses the macro
  edge, the macro grid extends its M8 strap under it, and its V8 array overlaps the V8 of
  the rail stacks under the same strap. A clearance of 1.3 um, wider than the strap,
  removed them.
- Full-width via stacks against stacks of three columns, side by side with all other fixes:
  full-width stacks overflowed by 55, because they block M3, M5 and M7 under every strap at
  every rail. With three columns the routing resources rose from 297k to 476k on M3, 269k
  to 398k on M5 and 226k to 313k on M7, and overflow was 0. The project's IR estimate rose
  from 1.11% to 1.43% on VDD, inside the 3% limit.
- Three-column stacks to GDS: router DRC was 0, but setup fell from +47.8 to +18.6 ps in the
  global-route repair, which resized 1,101 cells for area although nothing failed. Setup
  repair now runs only when WNS is under its margin, and setup after detailed route became
  +52.1 ps.
- First sign-off layout and decks run: all layout checks passed, but drc failed M6.W.2
  (140 markers), V7.M7.EN.1 (19) and V1.S.3 (83). The macro grid's M5 to M8 stacks spanned
  the full 1 um of M8, giving M6 pads 0.934 um tall, and the clock trunk's double-width
  rule is not a legal M5 to M7 width, so the router dropped it. Stacks of at most six rows
  and a trunk rule of double spacing only removed the first two rules and the router's
  warnings.
- The M4 shorts at the macros came from M5 tracks that ran inside the macros' pin edges, so
  the router dropped vias onto the pins and their M4 landing touched the macros' own supply
  pins. Each macro's x is now set so that an M5 track runs just outside its pin edge.

Before and after
----------------

=============================== ============== ==============
figure                          R02            R03
=============================== ============== ==============
router violations before route  642            0
global-route overflow           42 / 56        0 / 0
router violations after route   1,467          0
setup WNS after route (ps)      +27 (estimate) +46 (extracted)
hold WNS after route (ps)       +6             +5
KLayout drc rules failing       7              1 (V1.S.3)
=============================== ============== ==============

Sign-off's placement, macros, grid, routing and lvs checks passed on this layout. The drc
check still fails V1.S.3 (V1 corner spacing, 84 markers in the 44 of 216 windows that it
checks) at the ends of the grid's via stacks, where the platform's M2 to M1 via leaves 2 nm
of M2 end cap and the deck asks for 5 nm. Fixing the via in place broke the grid's
connectivity, so this item is open.
