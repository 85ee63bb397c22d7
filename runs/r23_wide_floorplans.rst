R23 Wide derivative, floorplans at placement and global route
=============================================================

The netlist of the first memory patch (R22, 5,586.9 um2) was laid out in the frozen
outline of release 1.1 (400 rows by 3,213 sites, core 173.50 x 108.00 um) on four
floorplans, each taken to global route at 4 threads with the overflow limit lifted, so
that every stage gave its figures. All keep the pins of the release 1.0 start, which
``wide/floorplan.tcl`` places from ``signoff/start_wide.def`` (576 pins, equal in place,
layer and shape), the two 256x128 row buffers flush with the north edge under the row pins,
and the four output accumulators in two pairs flush with the east edge beside the result
pins, each pair around its own 12 um channel.

A first arrangement and the grid
--------------------------------

The plan's first arrangement put the up copy under the up buffer and the accumulator
pairs flush with the south-east corner, the down buffer backing onto them. The grid stage
stopped on it::

  [WARNING PSM-9098] Cut off from the main part of net VDD: 3 part(s) ...
  (145.292, 0.531) - (174.042, 108.549) um ... (104.814, 0.531) - (145.240, 108.549) um
  ... (86.772, 0.531) - (103.492, 108.549) um
  [ERROR PSM-0069] Check connectivity failed on VDD.

The M9 straps are vertical and the rails join them sideways. Release 1.1 has a band of
rows across the whole die between its row buffers and accumulators; with 84 um tall
buffers no such band is left, and the rails of the lane region, the shared channel and
the accumulator column each met only their own straps. Two rules follow, and every
arrangement below keeps them:

- The activation copies stand back to back flush with the south edge, the up copy's east
  edge 10 um west of the up buffer, so rows run from the lanes down past the copies into
  the rows under the buffers.
- The rows under the buffers must reach the accumulator column: either the accumulators
  stand the 14 um edge margin above the south edge, with rows under them, or a strip of
  rows wide enough for a strap of each net runs between the down buffer and the
  accumulators. A 6 um strip failed the grid (``PDN-0179``, a channel on M2 with no strap).

The first runs of B and C also stopped after global placement on the SDC of the 1.0 GHz
releases, whose doubled macro derate names the 256x64::

  ERROR: constraint matches nothing: [WARNING STA-0354] cell '*/fakeram_256x64' not found.

``wide/constraints.patch`` names the 256x128 there in the derivative's copy of the SDC,
and the figures below come from runs with it.

Arrangements
------------

- A: up buffer MY and down buffer R0 facing a 13.5 um shared channel, a 12.5 um strip of
  rows between the down buffer and the accumulators, which are flush with the south edge.
- B: up buffer MY and down buffer R0 facing a 25 um shared channel, the down buffer
  backing onto the accumulators, which stand 14 um above the south edge.
- C: both buffers MY, each facing a 12.5 um channel to its east (the up buffer the down
  buffer's back, the down buffer the accumulators' back), accumulators flush south.

Figures in ps at SS (setup) and FF (hold), from the stage logs; fill is cell area over
free row area (``scripts/region_density.py``), the lane region being the rows west of the
up buffer, and the route map's figures are guide use of the M2 to M7 tracks per 0.57 um
gcell (``scripts/route_map.py``).

================================ ============ ============ ============
figure                           A            B            C
================================ ============ ============ ============
up buffer west edge              85.81 um     86.77 um     86.82 um
placement, setup                 +5.1         +8.9         -3.7
after the tree's repair, setup   +31.3        +35.1        +35.8
after the tree's repair, hold    +4.9         +2.3         +4.2
global route overflow            71 tracks    0            11 tracks
global route, setup after repair +36.4        +50.3        +38.8
fill of the rows, lane region    48.0%        47.9%        48.6%
gcells over 50%, lane / east     4,040/2,808  4,084/2,514  4,475/2,365
hottest gcell, east              125.6%       114.5%       113.3%
================================ ============ ============ ============

A overflowed in its 13.5 um shared channel, whose two pin edges of 267 pins each carry
the buffers' write data, addresses and read registers: the congestion report's edges sit
at x 116 um between y 92 and 108 um, where the row data comes down from the pins
(``row_tdata[49]`` among the nets). C overflowed at the mouths of its two narrow channels
and missed timing at placement. B kept the channel of 25 um that the plan derived, routed
with no overflow anywhere, the lane region and channels included, and gave the best slack
after the tree's repair and at global route. B was kept; ``wide/floorplan.tcl`` is B with
the settings written out.

The lanes keep their columns under the weight pins: the up buffer's west edge is 2.4 um
east of the last weight pin (84.40 um), and the lane region has 8,246 um2 of rows against
8,115 um2 in release 1.1 (west of ``u_up_buf0`` at 83.12 um), filled to 47.9% against
45.4%. The shared channel holds both buffers' merge, skid and
read registers along its pin edges, and the row buffer's input register at its north end
under the up rows' pins.

runs/route_map_wide.png is B's route map (grey: macros, white: under 20%, yellow to red: rising use).
