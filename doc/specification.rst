Versaillesque-FFN specification
===============================

``vffn`` is the gated sparse feed-forward unit of an edge LLM accelerator, built as an
ASAP7 hard macro in two speed grades, 1.0 GHz and 1.25 GHz. The accelerator has four of
them, one for each FFN slice of its compute cluster. For every token the block computes
the gate projection densely, keeps the neurons whose gate sum exceeds a programmable
non-negative threshold, fetches the up and down rows of those survivors only, and
accumulates the down rows, scaled by the hidden value, into a 1,024-element INT32 result.
The behaviour at the ports is in the interface note, which this document does not repeat.

The block is implemented flat as one level, ``vffn``, with ten SRAM macros. It is planned
at about 33,000 cells, because the first synthesis corrected the statement of work's
estimate of 50,000. Release 1.1 synthesized to 32,713 cells, and its final layout holds
39,790, of which 658 are spare and tie cells. Release 1.2 is built from eight of those
spares and adds no cell, so its layout holds the same 39,790. Its RTL, synthesized on its
own for the equivalence checks, gives 32,923 cells. Release 1.2.1 is the same layout, kept
as an ECO: rtl/ and tb/ hold release 1.1, and the row cap is a patch of each in eco/.
Release 1.3 is the speed grade ``vffn_1250``, which runs at 1.25 GHz in the outline and
pins of release 1.1 with the function of release 1.2.1 and is laid out from its own
netlist (section Speed grade 1250). The 1.0 GHz releases are built and signed off beside
it. The rest of this document describes both grades, except where it names a period or a
release.

Units and data flow
-------------------

=================== ==================================================================
unit                function
=================== ==================================================================
``act_ingress``     parses the activation stream, holds the pending configuration and
                    ``row_cap``, frames packets, writes the gate copy
``token_ctrl``      token sequence on the gate side, gate-copy read and broadcast
                    root, up-copy refresh, region clock enables of the gate side
``gate_engine``     weight stream framing and the 32 ``gate_lane`` instances
``gate_lane``       INT8 x INT8 product and INT32 accumulator, snapshot at group end
``survivor_select`` threshold compare, priority encoder, gate requantization, queue of
                    32 survivors
``row_request``     issues queue heads on ``req_`` while one of four row slots is free
                    (three under ``row_cap``), passes survivor descriptors to the
                    sparse side
``row_buffer``      row stream framing, slot writes into the up and down buffers,
                    engine reads
``up_engine``       ``SPARSE_LANES`` MACs over the up row and the up copy, then the
                    hidden value
``down_engine``     ``SPARSE_LANES`` products of the hidden value and the down row,
                    read-modify-write into the output accumulators
``result_egress``   drains the output accumulators onto ``res_``
``requant``         shift, round half to even, saturate to INT8, in two stages
=================== ==================================================================

``SPARSE_LANES`` is 8. At 8 lanes a survivor takes 128 cycles in each sparse engine, so 8
survivors in each 1,024-cycle group (25%) are sustained. At 4 lanes the sustained density
would be 12.5%, and the 10% density run would do 80% of the full-load sparse work, so the
partial-load power target could not be met even with perfect gating. The parameter is
therefore fixed at 8 and not chosen by cell count.

Gate side
---------

The activation copy for the gate engine (``u_act_gate``) holds the current token. The
gate engine reads one word every 8 cycles and broadcasts one byte a cycle through a root
register and eight leaf registers, one per four lanes. The leaf registers are replicas and
carry a keep attribute so that synthesis does not merge them. The read runs ahead of the
weight stream by the depth of this pipeline.

Each lane has a weight input register, a product register and an accumulator. The
accumulator loads the first product of a group and adds every later one. In the cycle
after the last accumulation of a group the lane copies the accumulator into its snapshot,
so the accumulator is free for the next group at once.

``survivor_select`` compares the 32 snapshots with the token's threshold, registers the
32-bit mask and picks one survivor a cycle by a priority encoder, lowest index first. Each
survivor's snapshot goes through one shared ``requant`` into the queue. The first survivor
can pass an empty queue straight to ``row_request``. From the last gate accumulation to
``req_valid`` is at most six cycles while the queue is empty and a slot is free; the bench
sees this as at most 8 cycles from the handshake of the group's last weight beat, because
the weight and product registers come first.

Above the sustained density the queue fills. The gate engine then holds ``wgt_tready`` low
before the last accumulation of a group while the previous group's mask has not fully
entered the queue, so a snapshot is never overwritten before its survivors are queued.

Token sequence and configuration
--------------------------------

The ingress captures the pending configuration with the first beat of each activation
packet and passes it, with the token's framing flag, into a token FIFO. The gate side
loads threshold, gate shift and neuron count from that FIFO when the gate engine starts
the token. Every survivor and the token's end marker carry the up and hidden shifts, so
the sparse side always uses the token's own set, whatever configuration beats came later.

``row_cap`` stays out of the token FIFO and acts on requests alone. A configuration beat
accepted at edge H sits in the input register for one cycle (``config_beat``), and at
H+1 the ``row_cap`` register loads its bit 37, on the same edge as the pending set.
``row_request`` raises ``req_valid`` at an edge only if ``slot_short`` was false in the
cycle before, and ``slot_short`` reads ``row_cap`` directly. A request raised at H+1 was
therefore decided under the old value, and the first under the new value is raised at
H+2 at the earliest, which gives the edge rule of the interface note's Configuration
section. The register is clocked by ``clk`` ahead of every clock gate, because release
1.2 builds it from a spare flop, and spare flops sit on the root clock.

The next token's activation is written into the gate copy behind the gate engine's read
pointer during the last group, so the gate engine starts the next token without a gap. The
gate engine starts reading a token as soon as its first word is written and checks that
each word has arrived before reading it. ``act_tready`` rises one cycle after
``act_tvalid`` is seen, so the stream region can wake from idle, and the port takes at most
one beat every two cycles, which covers 128 beats in 1,024 cycles.

Configuration beats neither count toward nor break a run of discarded activation beats. A
zero packet made from such a run takes the configuration that was pending at the first
beat of the run. Because ``wgt_tready`` is registered, one weight beat can be accepted on
the edge where padding of a short group starts; it waits in the lane weight registers until
the stream resumes. The queue-full stall holds ``wgt_tready`` low from beat 1,022 of a group
while the previous mask is still being queued. A
gate-copy word is written only after both the gate engine's read and the up-copy refresh
have passed it; ``act_tready`` is held low otherwise.

The up copy (``u_act_up``) is refreshed from the gate copy in cycles that the gate engine
leaves free, once the up engine has finished the previous token. For long tokens this
costs nothing. For a token of one or two groups the refresh and the drain hold the gate
engine, and the rate falls below one group per 1,024 cycles.

Interface between the gate and sparse sides
-------------------------------------------

The two sides meet at three points, all registered on the sending side.

Survivor descriptors (``row_request`` to the sparse side, valid/ready):

=================== ===== ===========================================================
signal              width meaning
=================== ===== ===========================================================
``desc_valid``      1     a descriptor is offered
``desc_ready``      1     the sparse side can take it
``desc_end``        1     1 for a token's end marker, 0 for a survivor
``desc_gate``       8     requantized gate value g8 of a survivor
``desc_up_shift``   5     the token's up shift
``desc_hid_shift``  5     the token's hidden shift
``desc_flag``       1     on an end marker: the token was flagged on the gate side
=================== ===== ===========================================================

A survivor descriptor is offered by a register that rises in the cycle after its request
handshake on ``req_``, so the sparse side knows every request before its first row beat can
arrive (the fabric answers one cycle after the handshake at the earliest). ``req_valid`` is
raised only while ``desc_ready`` is high and no descriptor is pending. Only transfers lower
``desc_ready``, so it is still high when the descriptor follows the handshake. The pending
descriptor holds ``req_valid`` low on the edge after each handshake, so the next request
rises on the second edge at the earliest, which gives the request spacing rule of the
interface note's Row requests section. Each token sends its survivors in request order,
then exactly one end marker, also when it has no survivor. The end marker takes the
descriptor register for a cycle of its own, so the first request of the next token comes
later still.

Slot credits: ``row_request`` starts with four credits and spends one on each request. The
sparse side pulses ``slot_free`` for one cycle when a survivor's down pass has ended, and
the credit returns. A request waits while ``slot_short`` is true, that is while no credit
is left or, with ``row_cap`` set, fewer than three. Credits come back only with
``slot_free``, so under the cap a request waits until fewer than two are outstanding, and
outstanding requests keep their slots.

Up-copy refresh: the sparse side owns ``u_act_up``. It raises ``upcopy_free`` after reset
and whenever the up engine has passed the end marker of its token. ``token_ctrl`` starts a
refresh once the next token's activation is completely written into the gate copy, writes
its 128 words through ``upcopy_write``, ``upcopy_addr`` and ``upcopy_data`` (the gate copy's
own read register), and pulses ``upcopy_done`` in the cycle after the last write. The
sparse side lowers ``upcopy_free`` on that pulse and starts the token, and the next refresh
waits until ``upcopy_free`` has been seen low. The up engine never reads the up copy while
``upcopy_free`` is high.

Sparse side
-----------

A row slot holds one up row and one down row of 128 words each. Word i of a row goes to
buffer i mod 2 at address 64 x slot + i / 2, so each pair (``u_up_buf0`` and ``u_up_buf1``,
``u_dn_buf0`` and ``u_dn_buf1``) takes one write per beat and one engine read per cycle
with reads and writes in opposite phases. A one-word skid register settles the phase when
a write first meets a read. The up pass of a slot may start as soon as its first words are
written and follows the write pointer.

The up engine multiplies ``SPARSE_LANES`` up bytes by the matching activation bytes each
cycle, sums them in a registered adder tree and accumulates 128 words into the up sum.
Then u8 = rq(up sum, up shift) and h8 = rq(g8 x u8, hidden shift). The hidden value goes
to the down engine with the slot number.

The down engine reads one down word a cycle, forms ``SPARSE_LANES`` products h8 x d and
adds them into the output accumulators by read-modify-write. Word w of accumulator m
(``u_out_acc0`` to ``u_out_acc3``) holds y[8w+2m] in bits [31:0] and y[8w+2m+1] in bits
[63:32], so down word w touches word w of all four. A pass touches each word once and two
passes are 128 cycles apart, so the read-modify-write pipeline needs no forwarding while it
is shorter than 128 cycles. The first down pass of each token writes h8 x d without
reading, so the accumulators need no clearing after a drain, a reset or power-up, and a
token with no survivor drains zeros without reading.

The drain starts once the writes of the token's last down pass are done. It reads word w
of all four accumulators and sends them as four result beats. The next token's first down
pass, which only writes, trails the drain's read pointer, so it writes word w only after
the drain has read it. Later passes of that token wait until the drain has taken its last
word. Drain reads use the down engine's accumulator read port in cycles without a pass
read.

``slot_free`` pulses in the cycle after a pass's last down-buffer read, a few cycles before
that pass's last accumulator write, because only the buffer slot is freed.

Row framing in the row buffer follows the interface note with these details. A short row
is recorded as its length, and the engines read the words past it as zero instead of the
buffer writing zeros, so the up pass of a short row ends at its length. Beats that arrive
while no requested row is still awaited are dropped one by one and do not advance the
framing, except while it discards after a missing last flag, where they count as discarded
beats, and a run of 128 discarded beats becomes a zero row only while a requested row is
still awaited. After a packet that ends on an even beat, ``row_tready`` drops for one cycle
so that buffer writes and engine reads stay in opposite phases; full packets never need
this.

Memories
--------

================================ ===================== ============ ===================
instance                         macro                 size (um)    wrapper
================================ ===================== ============ ===================
``u_act_gate``                   fakeram7_128x64       16.72x21.60  ``sram_1rw_128x64``
``u_act_up``                     fakeram7_128x64       16.72x21.60  ``sram_1rw_128x64``
``u_up_buf0``, ``u_up_buf1``     fakeram_256x64        16.72x42.00  ``sram_1rw_256x64``
``u_dn_buf0``, ``u_dn_buf1``     fakeram_256x64        16.72x42.00  ``sram_1rw_256x64``
``u_out_acc0`` to ``u_out_acc3`` fakeregfile_128x64    8.36x33.60   ``rf_2p_128x64``
================================ ===================== ============ ===================

Each wrapper gates every macro  clock pin with its own clock gate, enabled only in a cycle
with an access, because the macro Liberty charges about 2.7 pJ for each clock edge. Each
wrapper registers the read data, so data is valid two cycles after the access. The
register file's read and write clock pins are on ``clk`` and the write mask is tied high.
The project writes its own simulation models of all three macros.

Clocks and clock gating
-----------------------

There is one clock, ``clk``, entering at the south-west corner. Region clock gates (gate
engine, select and request, sparse engines, streams and drain) stand near the root, with
enables registered beside them and computed one cycle ahead. Below them are lane and
register-group gates and one gate per macro clock pin. Every gate is a ``clock_gate``
wrapper around the kit's ICG with its test enable on ``scan_en``. At least 90% of the flops
sit behind a gate.

Reset
-----

``reset_sync`` samples ``rst_n`` in two stages, so both assertion and release happen on
clock edges. Its output ``port_clear`` clears every handshake output register on the next
edge, and ``rst``, registered one cycle later, is the synchronous internal reset. No
handshake output therefore changes between clock edges, and no port accepts a transfer once
the logic behind it is in reset.

Each handshake output register sits behind a clock gate of its own, whose enable is
``port_clear``, ``rst`` or the unit's region enable. The port clear reaches that gate
without a register in between, so the handshake register clears on the edge after the
clear even when the region gate's enable register powered up unknown or low. The
gate-level four-state run starts every flop and memory unknown and checks exactly this. Units may register ``rst`` again on the way to distant
flops. The internal reset is ORed into the enable of every clock gate in front of reset
flops, so they see clock edges during reset.

The minimum reset length is 16 cycles. It covers the two synchronizer stages, the port
clear, the internal reset register, up to two further reset stages in the units, the
enable registers of the clock gates and their latches, with margin. Only control state
is reset. Data registers, the activation copies, the row buffers and the output
accumulators are not, which the first-pass write rule makes safe. In ``test_mode`` the
synchronizer is bypassed and ``rst_n`` drives the internal reset directly.

Modes and test
--------------

=========== ======== ================================ ==========================
mode        period   case analysis                    use
=========== ======== ================================ ==========================
``func``    1.0 ns   ``scan_en`` 0, ``test_mode`` 0   normal operation
``shift``   5.0 ns   ``scan_en`` 1, ``test_mode`` 1   scan shift
=========== ======== ================================ ==========================

The speed grade runs ``func`` at 0.8 ns and ``shift`` at 5.0 ns as above.

The block has full scan in 16 chains, balanced by length and stitched by location after
global placement. The scan ports are in the RTL, with ``scan_out`` tied low until
stitching. No chain ends on the first stage of the reset synchronizer.

Floorplan
---------

The outline is a 1.6:1 rectangle with its long side north, sized for 54% starting
utilization. Utilization is counted as the floorplanned netlist's standard-cell area,
with every flop at the area of its scan flop and before taps, clock tree and repair,
plus the macro area, over the core area. For the frozen RTL:

- cells 5,503.1 um2 (7,995 flops at scan area), macros 4,654.8 um2
- core = (5,503.1 + 4,654.8) / 0.54 = 18,811 um2
- height = sqrt(18,811 / 1.6) = 108.4 um, width = 1.6 x 108.4 = 173.5 um
- snapped to 400 rows of 0.27 um and 3,213 sites of 0.054 um: a core of 173.50 x
  108.00 um (54.21%), in a die of 174.58 x 109.08 um (19,043 um2) with a margin of two
  rows

Rows are counted in steps of eight, so that a macro flush with the north edge keeps its
M4 pins on the M4 tracks.

The arrangement follows the data flow:

- The gate lanes lie in the north-west under their own weight pins, 16 columns of two
  lanes, column c under the pins of lanes 2c and 2c+1. ``wgt_*`` pins are on the north
  edge over the west half in lane order, ``req_*`` and ``row_*`` over the east half.
- The row buffer pairs stand flush with the north edge under the row pins, each pair
  facing a channel of 12 um (``u_up_buf0`` MY, channel, ``u_up_buf1`` R0, then
  ``u_dn_buf0`` MY, channel, ``u_dn_buf1`` R0), because the macros' pins are all on their
  west edge. The pair's write and read registers sit in the channel.
- The output accumulators stand as two facing pairs on the south edge under the down
  engine, 14 um from the east edge, so the read-modify-write signals stay local and the
  drain leaves east. ``act_*`` pins are on the upper east edge and ``res_*`` on the lower.
- The two activation copies stand back to back near the south centre, the gate copy
  facing the gate side and the up copy facing the up engine.
- Macros are flush with an edge or at least 14 um from it, since narrower rows get no
  tap. Channel rows keep 1.3 um from the macro edges, which is wider than an M9 strap and
  keeps the grid's M8 to M9 vias of macro and core apart. Each channel gets its own tap
  column, and the floorplan script fails on any row segment without a tap within 30 um.
  Soft blockages keep the placer out of the channel mouths.
- Signals route on M2 to M7 (pins on M1 inside the cells). North pins are on M5 and M7,
  east pins on M4 and M6, and ``clk``, ``rst_n`` and the scan ports are on the south edge
  at the west end.

The power grid has M1 and M2 followpin rails joined along every row, via stacks of three
columns from M2 to straps on M8 and M9, and M5 straps over each macro joining its M4
supply pins, tied up to M8 and M9. The block's supply pins are its M9 straps. Sign-off
judges static IR drop from those pins with 3 mW per 256x64 macro and 2 mW per 128x64
macro added to each macro's Liberty power, so the grid is sized for the sum, with the
output-accumulator cluster as the worst case (about 7.5 mW per register file).

Timing and power plan
---------------------

Setup is timed at SS (0.63 V, 100 C) and hold at FF, with 5% OCV, 30 ps of setup and
10 ps of hold uncertainty. The macros have only a typical timing view, so they carry a 10%
derate. Every port is registered at the boundary. The port budgets (450 ps north, 380 ps
east) count from the mean clock arrival at the port registers, so about 520 ps remain
inside the block for a north input after uncertainty, and 320 ps in the speed grade.

Each pipeline stage holds at most one 8x8 product, one 32-bit add or compare, or one
macro access. The paths that needed pipelining are the gate MAC (product and accumulate
in separate stages), the activation broadcast (root and eight leaf registers), the
compare into the priority encoder, the requantizer (two stages), the up engine's adder
tree, and the read-modify-write add after the register file's read register. The sparse
engines form each 8x8 product from two nibble partial products in separate stages.

Flops and the clock tree use LVT cells, logic uses RVT and LVT, and SLVT is used only where
a path needs it, at most 35% of cells. Standard-cell power is measured at full load (the
``workload`` run), at 10% density and at idle, and both ratios are taken on standard-cell
power (total less macro power). The gate engine runs at full rate at any density, so the
10% figure is won in the sparse path, whose lanes and operands hold still while they wait
for rows.

RTL freeze
----------

The RTL is frozen at the version that the figures of run R04 come from. A later RTL
change needs a reason from a report, a review or a failing test, and the outline above is
derived from the frozen netlist.

Throughput
----------

The gate engine takes one weight beat a cycle, so a group of 32 neurons takes 1,024 cycles
whatever the density. Each survivor takes 128 cycles in the up engine and 128 in the down
engine, and the engines overlap, so 8 survivors a group keep the sparse path busy in every
cycle. The derivation of the remaining costs:

- A row slot is taken when its request is raised and freed when its down pass ends. A
  slot lives for the fetch latency L plus 279 cycles when no engine holds it up, as derived
  below. At full rate a survivor starts every 128 cycles, so four slots cover a slot life
  of 512 cycles, and the full rate holds for a fetch latency of up to 233 cycles. The
  interface note guarantees 200 cycles.
- The output accumulators hold one token. The drain reads one word of all four
  accumulators every 4 cycles, because the 64-bit result port takes one beat a cycle, so
  128 words take 512 cycles. The next token's first down pass writes word w only after
  the drain has read it, and it writes one word a cycle, so it can start at the earliest
  384 cycles after the drain starts. When the drain starts behind the write pointer of the
  last pass, the down engine waits about 256 cycles at each token boundary, otherwise up
  to about 384.
- At 8 survivors in every group (25% density) the down engine is busy in every cycle of
  the token, so this wait is lost. A token of 1,024 neurons (32 groups) therefore takes
  32 x 1,024 + 256 to 384 cycles, or 1,032 to 1,036 cycles a group. The limit on the
  bench's figure is 1,040. Longer tokens lose less per group.
- The up-copy refresh of 128 words runs in the cycles that the gate engine leaves free
  (it reads the gate copy once every 8 cycles), so it takes about 150 cycles and falls
  inside the drain wait.

The bench's ``workload`` run prints ``FIGURE cycles_per_group N``: the cycles between the
last result beat of the second token and that of the last token, divided by the groups of
the tokens in between. This is the steady-state spacing of tokens, so start-up and the
final drain do not dilute it, and two lost cycles per survivor would show as 16 cycles a
group.

We count a slot's life from the rise of its request to the rise of the next request that
takes the same slot. L is the number of edges from the request handshake to the edge that
takes the first row beat, and it is at least 1, because the fabric answers one cycle after
the handshake at the earliest. Each term ends on the edge at which the next one starts:

=========== ====== ========================== =========================================
term        cycles starts at                  ends at
=========== ====== ========================== =========================================
request     1      ``req_valid`` rises        request handshake
fetch       L      request handshake          first row beat taken
row         127    first row beat taken       last row beat taken
status      4      last row beat taken        up pass end (read of word 127 issued)
up tail     14     up pass end                ``hid_valid`` rises
handoff     2      ``hid_valid`` rises        down pass start
down pass   128    down pass start            down pass end (read of word 127 issued)
free        2      down pass end              credit back in ``row_request``
raise       1      credit back                next ``req_valid`` rises
total       L+279
=========== ====== ========================== =========================================

The terms come from the pipeline as follows:

- Row: a row is 128 beats, one a cycle when the fabric does not stall it.
- Status: the row buffer takes a beat into its input register on the edge of the
  handshake. The slot status follows the beats by two cycles, the longest a beat can wait
  in the write skid register, and is registered once more. The up engine issues the read of
  the last word on the next edge.
- The up pass starts when its descriptor arrives, two edges after the handshake, or when
  the previous pass ends. It reads word i four edges after row beat i is taken, so the
  previous pass may end as late as the third edge after the first row beat without adding
  a term.
- Up tail: seven edges take the last word through the buffer read, the partial products,
  the adder tree and the accumulator, and seven more through the up requantizer (two),
  the gate product (two), the hidden requantizer (two) and the output register.
- Handoff: the down engine's hidden value queue takes the value on one edge, and the pass
  starts on the next.
- Free: ``slot_free`` is registered from the last down read, and the credit counter takes
  it on the next edge. ``req_valid`` is registered from the credits.

The fetch latency run (``make fetch-latency``, ``tests/fetch_latency_tb.sv``) holds the
release 1.1 RTL to this derivation outside the locked bench. Every neuron of a 128-neuron
token survives, so requests wait only for a slot credit, and the run averages the spacing
of 96 requests at a fixed fabric latency. It measured 128.00 cycles a survivor at L = 200
and at L = 233 with all four slots in use, and 129.75 and 132.25 at L = 240 and 250
(7.89 and 7.74 survivors a group), each equal to (L + 279) / 4. A figure more than 0.1
cycles from the derived one fails the run, so one added cycle of slot life fails it at
L = 233.

With ``row_cap`` set, only two slots are in use, and each turns every L + 279 cycles. When
both slots are free, two requests go out a few cycles apart and the second row waits for
the first on the row stream. From then on the two slots stay 128 cycles apart. The row,
the up pass and the down pass of the later slot each start on the edge on which those of
the earlier slot end, and the earlier slot's next request rises L + 151 cycles after the
later one. No term waits for an engine, and requests alternate 128 and L + 151 cycles
apart. Over a group of 1,024 cycles that gives 2,048 / (L + 279) survivors, against
4,096 / (L + 279) with four slots, where the sparse engines stop it at 8. Put the other
way, 8 survivors a group take 4 x (L + 279) cycles a group under the cap.

=========== =========== =============== =============== ===================
L (cycles)  slot life   four slots      two slots       two slots, cycles
                        (survivors a    (survivors a    a group at 8
                        group)          group)          survivors
=========== =========== =============== =============== ===================
1           280         8 (25%)         7.3 (22.9%)     1,120
50          329         8 (25%)         6.2 (19.5%)     1,316
100         379         8 (25%)         5.4 (16.9%)     1,516
150         429         8 (25%)         4.8 (14.9%)     1,716
200         479         8 (25%)         4.3 (13.4%)     1,916
250         529         7.7 (24.2%)     3.9 (12.1%)     2,116
=========== =========== =============== =============== ===================

Under the cap the slots alone give 1,120 cycles a group at L = 1, and the drain wait at
each token boundary comes on top, as at full rate. A capped block therefore misses the
limit of 1,040 even at the shortest fetch latency, and that limit holds with ``row_cap`` at
0 only. The cap still sustains 12.5% up to L = 233, and the 10% density load (3.2
survivors a group) up to L of about 360.

Verification
------------

The reference model (``vffn_model_pkg``) is written from the interface note and this
specification, and the self-checking testbench (``vffn_tb``) from the same documents,
independently of the RTL. The bench compares every result beat and flag with the model,
checks request order, the limit of four outstanding requests (two under ``row_cap``),
the AXI stability rules on the block's outputs and the request-latency rule, and ends with
``BENCH PASS``. The bench in tb/ is that of release 1.1. The bench change of the row cap
(``eco/row_cap_tb.patch``) adds the model's ``row_cap`` field, the cap phases below, the
fabric's count of outstanding requests and the capped spacing figures. The model holds
``row_cap`` at 0 in every run but the cap phases, also when it fills reserved bits with
junk, so the other runs behave exactly as on the release 1.1 RTL.

================= ==========================================================================
run               contents
================= ==========================================================================
``workload``      five tokens of 1,024 neurons, 8 survivors in every group, fabric latency
                  20 to 150 cycles, no backpressure; prints ``FIGURE cycles_per_group``
``density10``     three tokens of 1,024 neurons at 10% density
``idle``          one short token, then 20,000 cycles with nothing offered
``random``        random valid and ready on every port, random configurations, latency up
                  to 300 cycles (seeds 1 and 2)
``config_change`` every configuration field changes between back-to-back tokens, one
                  configuration beat inside an activation packet; then ``row_cap`` set
                  inside a packet and between tokens while four requests are
                  outstanding, and cleared inside a packet and between tokens, at a
                  fabric latency of 300 cycles; then five cases with a request held
                  at the port by ``req_ready`` while the cap is set or cleared, with
                  requests placed on the first and second edges after the beat
``short_tokens``  back-to-back tokens of 32 and 64 neurons, a long result stall
``all_survive``   groups in which every neuron survives; then three capped tokens at
                  fabric latencies of 0, 100 and 200 cycles, each printing
                  ``FIGURE capped_cycles_per_group_lN`` beside the derived
                  ``capped_derived_cycles_per_group_lN``
``malformed``     short, long and unterminated packets on all three input streams, stray
                  row beats, short rows of two lengths, each followed by a clean token
``arith``         rounding ties, saturation, shifts of 0, 16 to 31, threshold equal to the
                  gate sum, negative sums, weight -128
``reset``         resets of exactly 16 cycles in mid-traffic with every valid high, first
                  access after each reset, first tokens after reset, a test-mode epoch;
                  a reset with ``row_cap`` set, after which four requests are outstanding
                  again
``long_token``    one token of 4,096 neurons
================= ==========================================================================

In the cap phases the bench's fabric counts a request as outstanding from its handshake
to the last beat of its row, and fails the run when a request taken under the cap finds
more than one other outstanding, or when the peak under a configuration beat is not the
one that its cap allows (two or four). A beat taken at edge H caps the requests that rise
from edge H+2, and the bench holds requests rising on H+1 or earlier to the old value and
those rising from H+2 to the new one. Directed cases place a request on H+1 and on H+2, so
a cap that acts a cycle early or late fails the run, and a request held at the port while
the cap changes must stay valid, with its index, until it is taken. The cases rest on the
request spacing rule of the interface note's Row requests section, by which a request
taken on edge H is followed on edge H+2 when a survivor of its group waits and the limit
allows it, and never on H+1. A change of that spacing fails them rather than passing them. The bench's
fabric takes the first beat of a row L edges after the handshake, and one edge after it
at a latency of 0, so the capped tokens of ``all_survive`` run at L = 1, 100 and 200.
The intervals between requests alternate 128 and L + 151 cycles, so the bench averages
whole pairs of them, from the first request of the token's second group onwards (38
intervals). The measured 1,120.0, 1,516.0 and 1,916.0 cycles a group equal the derived
figures to the cycle, and the change's sign-off configuration holds each measured figure
to at most its derived one. An average over an odd number of intervals, as the bench took
before release 1.2.1, reads up to 1.2% low.
``make cap-mutants`` runs 43 mutants of the release 1.2 lines (each operator, condition
and constant of the request gate, the cap register's reset, enable and data, the cap input
stuck, the cap acting an edge early or late, and a request withdrawn under the cap)
through the three runs that carry the cap phases, and all 43 are caught.

The project's own checks cover what sign-off does not: a scan shift through all 16
chains of the routed netlist in shift mode, a four-state reset run of the RTL and of the
synthesized and final netlists, clock latency and skew at every corner, the utilization,
SLVT share and clock-gating share, a static IR estimate, standard-cell power at idle, 10%
density and full load, and the sparse engine checks. Each of them fails on a missing
input or an unparsed report, and each has a planted fault in the sign-off configuration
that it must catch.

The four-state reset run starts every flop and memory unknown, holds ``rst_n`` low for
the minimum length and requires every handshake output to be a known low from the third
edge after ``rst_n`` falls until two edges after it rises, and no control output to be
unknown after reset. The sparse engine checks run beside every bench run and watch what
the ports cannot show, because it changes only power: the up engine's control clock stops
when the engine holds no work and runs while a pass or stage is valid, the lane clocks of
both sparse engines stay still while their pipelines are empty, the accumulator read
address holds in every cycle without a read, and operand registers change only when their
stage loads.

Speed grade 1250
----------------

Release 1.3 is the block at 1.25 GHz (0.8 ns), signed off as ``vffn_1250``. A chip can
put it in the slot of release 1.1, because it keeps the outline, signal pins, pin order,
supply straps and abstract of release 1.1. Its function and its cycle behaviour at every
port are those of release 1.2.1, with ``row_cap`` in bit 37 (reset 0) built as ordinary
RTL instead of spare cells. It is synthesized and scanned, and laid out afresh from its
own netlist through floorplan, grid, placement, clock tree, routing, the ECO stage and
GDS, with spare cells placed by the rule of release 1.1.

The grade keeps to its own folder. Its RTL is a copy of rtl/ in build/g1250 with
``eco/row_cap.patch`` and then ``grade_1250/speed.patch`` applied, and its bench is the
bench of release 1.2.1 (tb/ with ``eco/row_cap_tb.patch``), unchanged. grade_1250/ also
holds the design file at 0.8 ns, the SDC of both modes and the make include, and
``make GRADE=1250 TARGET`` runs any stage or own check of the frozen design on the grade.
``signoff/vffn_1250.toml`` signs it off with its locked limits. Sign-off runs the bench
at the design file's period of 0.8 ns, and every wait and latency in the bench is counted
in cycles. rtl/, tb/, design.json and constraints/ stay those of release 1.1, and eco/
that of release 1.2.1.

Targets
~~~~~~~

The locked limits of the grade differ from those of release 1.1 in the period, the macro
power that the IR check adds and the cell ceiling:

=================================== ======================= ==========================
limit                               release 1.1 and 1.2.1   speed grade
=================================== ======================= ==========================
``func`` period                     1.0 ns                  0.8 ns
macro power added for IR, 256x64    3 mW                    3.75 mW
macro power added for IR, 128x64    2 mW                    2.5 mW
cells                               66,000                  70,000
=================================== ======================= ==========================

The macro figures are those of the statement of work scaled by the clock. Everything
else is as for release 1.1: setup at SS and hold at FF with 30 and 10 ps of uncertainty
and 5% OCV, scan shift at 5.0 ns, signals on M1 to M7 and the grid on M8 and M9, at most
3% static IR drop per rail, a die of at most 19,044 um2, and at most 1,040 cycles a group
in the ``workload`` run, which is 832 ns at 0.8 ns against 1,040 ns at 1.0 ns. The
project's own targets are also those of release 1.1, among them insertion delay at most
350 ps, skew at most 80 ps and 54% starting utilization.

The port delays stay 450 ps north and 380 ps east in absolute terms, because the memory
fabric and the vector unit do not get faster with the block. That leaves 320 ps and
390 ps inside after uncertainty, against 520 ps and 590 ps at 1.0 ns. The worst port path
of release 1.1 had 239.0 ps of setup slack at SS (R09), so about 39 ps at 0.8 ns, and the
port registers and their handshake logic are kept as they are.

Changes for the clock
~~~~~~~~~~~~~~~~~~~~~

Run R13 synthesized the grade's RTL at 0.8 ns before any change of the grade and laid it
out as a trial. It placed at -107.9 ps of setup WNS at SS before repair and routed at
+33.8 ps. Before repair the worst paths were the row request's descriptor enables from
``req_ready`` (-108 ps), which repair buffered, and the gate lanes' accumulate (-95 ps)
and product (-59 ps), which stayed the worst after the route. Run R14 fixed the lanes in
the RTL, in ``grade_1250/speed.patch``:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - unit
     - change
     - reason
   * - ``gate_lane``
     - A padding beat clears the product register's input after the multiply, instead of
       the weight operand ahead of it.
     - The padding bit of ``gate_engine`` drives all 32 lanes through a 63-load tree,
       which sat ahead of every lane's multiply.
   * - ``gate_lane``
     - The product adds into the low 16 bits of the accumulator. The high half takes its
       value plus one, minus one or as it is, selected by the low carry and the product's
       sign, and both neighbours are counted from the register while the low half adds.
     - Synthesis built the 32-bit add as a carry chain of majority cells. The longest
       carry is now 17 bits.

With the lanes' carry shorter, synthesis aims at 95% of the period instead of 85%, so it
upsizes less where repair has slack to spend. At 85% the two changes held 5,697 um2 at
the floorplan, over the area budget below, and at 95% 5,626.1 um2. The worst routed paths
are then the lanes' product from the activation broadcast leaves (+36.1 ps) and the up
engine's pair sums. Neither change adds a register, a pipeline stage or a cycle, and
every other unit is that of release 1.2.1.

Gate path
~~~~~~~~~

The statement of work allows six cycles from the last gate accumulation to the first row
request. The bench checks this from the handshake of a group's last weight beat. Counting
that handshake as edge 0, its ``request_latency`` assertion fails on edge 9 when
``req_valid`` has not risen, so edge 8 is the last that passes. With an empty queue and a
free slot the path is:

===== ============================================= =================== =================
edge  register loaded                               unit                in the grade
===== ============================================= =================== =================
0     lane weight register                          ``gate_lane``       unchanged
1     product register                              ``gate_lane``       padding zero here
2     accumulator, last accumulation of the group   ``gate_lane``       split add
3     snapshot, and the threshold compare into the  ``gate_lane``,      unchanged
      mask                                          ``survivor_select``
4     pick of the first survivor                    ``survivor_select`` unchanged
5     survivor requantizer, first stage             ``survivor_select`` unchanged
6     survivor requantizer, second stage            ``survivor_select`` unchanged
7     ``req_valid``, past the empty queue           ``row_request``     unchanged
8     none, the last edge that the bench allows                         spare
      (six cycles after edge 2)
===== ============================================= =================== =================

One edge is spare, and the grade adds no stage on this path. A later change may add at
most one stage among the lane, the compare and the survivor requantizer. A third
requantizer stage would need a requantizer of its own in ``survivor_select``, because
``requant`` is also instanced twice in the up tail, whose edges the slot life counts.

Slot life
~~~~~~~~~

The slot life derived in the Throughput section holds in the grade term by term, and the
grade adds no stage in any term. Only the length of a cycle changes:

=========== ====== ================ ==========================================
term        cycles ns at 0.8 ns     units
=========== ====== ================ ==========================================
request     1      0.8              ``row_request``
fetch       L      0.8 x L          memory fabric
row         127    101.6            ``row_buffer``
status      4      3.2              ``row_buffer``, ``up_engine``
up tail     14     11.2             ``up_engine``
handoff     2      1.6              ``down_engine``
down pass   128    102.4            ``down_engine``
free        2      1.6              ``down_engine``, ``row_request``
raise       1      0.8              ``row_request``
total       L+279  0.8 x L + 223.2
=========== ====== ================ ==========================================

The capped spacing of
release 1.2.1, four slot lives a group at 8 survivors, therefore stays 1,120, 1,516 and
1,916 cycles a group at L = 1, 100 and 200 (896, 1,212.8 and 1,532.8 ns), and the
sign-off configuration of the grade holds the bench's capped figures to these as goals.
One added cycle in any term would give 4 x 281 = 1,124 cycles a group at L = 1 and fail
that goal. A sparse-path stage that the grade may still need must go outside these
terms, for example a read register behind the output accumulators, which comes after the
slot's last down-buffer read and is free because two passes are 128 cycles apart.

With four slots the full rate holds up to L = 233 as before. In time that is 186.4 ns at
0.8 ns against 233 ns at 1.0 ns, and the guarantee of 200 cycles in the interface note is
160 ns against 200 ns. A fabric whose latency is fixed at 200 ns answers after 250 cycles
in the grade, where the table of the Throughput section gives 7.7 survivors a group. The
grade is therefore pin-, outline- and cycle-compatible with release 1.1, but not
unchanged in time.

Area budget
~~~~~~~~~~~

The outline of release 1.1 is fixed, so the 54% starting utilization becomes a budget on
cells. Utilization is counted as in the Floorplan section, and the floorplan check allows
1% around 54%:

- core 173.502 x 108.000 um = 18,738.2 um2, macros 4,654.8 um2
- cells at most 0.55 x 18,738.2 - 4,654.8 = 5,651 um2, flops at scan-flop area
- release 1.1's netlist holds 5,504.1 um2 (R06), so 147 um2 (2.7%) is left for
  everything that the faster clock costs

The derivation in the Floorplan section uses the 5,503.1 um2 of the RTL frozen at R04,
and both snap to the same core.

One more 32-bit register in each gate lane would alone be 1,024 scan flops, about 373 um2.
The speed must therefore come from better structures and from area recovered elsewhere,
not from added registers and upsizing. The grade's floorplan sizes the core from the cell
area of release 1.1, so rows, sites, macros and pins come out as in release 1.1, and the
floorplan check then measures the grade's own netlist in that core. If three different,
well-founded attempts miss the budget, the outline still binds, because the chip's slot
does, and the starting utilization is listed as a miss with its figure and cause.

R13 measured the grade's RTL before ``speed.patch`` and R14 the released grade:

================================ ============= ============= =============
figure                           release 1.1   grade, R13    grade, R14
================================ ============= ============= =============
period                           1.0 ns        0.8 ns        0.8 ns
synthesis aim                    85%           85%           95%
standard cells                   32,713        33,855        33,825
registers                        7,994         7,995         7,995
cell area, flops at scan area    5,504.1 um2   5,630.4 um2   5,626.1 um2
utilization in the core above    54.22%        54.89%        54.87%
left under the budget            147 um2       20.6 um2      24.9 um2
================================ ============= ============= =============

Synthesis reports each count with the ten memories. The one added register is
``row_cap``, and every netlist has 240 clock gates. The floorplan check of the grade
(``make GRADE=1250 check-floorplan``, also in CI) holds each changed netlist to the
budget.

Flops on the root clock
~~~~~~~~~~~~~~~~~~~~~~~

The final layout of the grade has 75 flops clocked by ``clk`` with no clock gate between:
the 51 spare flops and the 24 registers below. The other 7,971 flops sit behind a gate
(99.07%). Release 1.1 has the same registers on the root clock except ``row_cap``, 23 in
all, beside its 47 spare flops.

.. list-table::
   :header-rows: 1
   :widths: 22 34 8 36

   * - register
     - instances
     - flops
     - reason
   * - ``region_enable``
     - ``u_act_ingress``, ``u_token_ctrl``, ``u_gate_engine``, ``u_survivor_select``,
       ``u_row_request``, ``u_row_buffer``, ``u_up_engine``, ``u_down_engine``,
       ``u_result_egress``
     - 9
     - Enable of the unit's region gate, so it must see edges while that gate is closed.
   * - ``read_pending``
     - ``u_act_gate``, ``u_act_up``, ``u_up_buf0``, ``u_up_buf1``, ``u_dn_buf0``,
       ``u_dn_buf1``, ``u_out_acc0`` to ``u_out_acc3``
     - 10
     - Enable of the wrapper's read-register gate. Behind the macro gate, which opens
       only for an access, it would stay high after the last read.
   * - ``sync_first``, ``sync_last``, ``rst_reg``
     - ``u_reset_sync``
     - 3
     - They make ``port_clear`` and ``rst``, which open the gates in reset.
   * - ``valid_seen``
     - ``u_act_ingress``
     - 1
     - Registers ``act_tvalid``, which wakes the stopped ingress region.
   * - ``row_cap``
     - ``u_act_ingress``
     - 1
     - Clocked by ``clk`` in the RTL of release 1.2.1, where it is a spare flop.

The RTL clocks all 24 from ``clk``. Every clock gate of the block is an instantiated
``clock_gate`` and synthesis adds none, and neither ``speed.patch`` nor the 95% synthesis
aim touches these registers. Only ``row_cap`` has a load enable. The other 23 load on
every edge, so no synthesis setting can put them behind a gate.

The compact derivative (release 1.4) is built from rtl/ with ``eco/row_cap.patch`` only. Its
synthesized netlist has the same 24 registers on the root clock and 7,971 of its 7,995
flops behind gates. Its layout has 69 flops on the root clock, its 45 spare flops and the
same 24, with 7,971 of 8,040 behind gates (99.14%, R19). None of the 24 is gated there,
because the derivative's RTL is that of release 1.2.1 and only ``row_cap`` has an enable.

Compact derivative
------------------

Release 1.4 (``vffn_compact``) is the 1.0 GHz block with the function and cycle behaviour
of release 1.2.1 (``row_cap`` in bit 37, reset 0, as ordinary logic) in a smaller slot:
the same ports, pin edges, pin layers and pin order along each edge as release 1.0, in a
1.6:1 outline with its long side north and a die of at most 15,234 um2, 80% of release
1.1's. It is laid out afresh from its own netlist on a floorplan of its own. Releases
1.1, 1.2.1 and 1.3 stay as they are beside it.

Its RTL is a copy of rtl/ with ``eco/row_cap.patch`` in build/compact, and its bench the
bench of release 1.2.1 (tb/ with ``eco/row_cap_tb.patch``), unchanged. compact/ holds its
design file, make include, floorplan script and committed views, and its SDC is that of
constraints/. ``make DERIVATIVE=compact TARGET`` runs any stage or own check on it, and
``signoff/vffn_compact.toml`` signs it off. The speed grade's lane patch is not taken,
because no path at 1.0 GHz needs it (R18, R19).

Targets
~~~~~~~

The locked limits are those of release 1.1 but for the die area, at most 15,234 um2. The
project's own targets are also those of release 1.1 (insertion delay at most 350 ps, skew
at most 80 ps, SLVT at most 35%, at least 90% of flops gated, idle power at most 15% and
10% density at most 80% of full load), except the starting utilization, which the
outline sets. The capped-spacing goals of release 1.2.1 (1,120, 1,516 and 1,916 cycles a
group) carry over, because the slot life stays L + 279 cycles.

Outline
~~~~~~~

The statement of work's 54% start is the planning figure of the releases at 54%, and a
die under the limit cannot keep it. With the derivative's netlist (5,517.2 um2 of cells
with flops at scan-flop area) and the macros (4,654.8 um2), rows still in steps of eight:

=========== ================= =========== =========== =========== ==================
rows        core (um)         core area   start       die area    against release 1.1
=========== ================= =========== =========== =========== ==================
400 (1.1)   173.50 x 108.00   18,738 um2  54.3%       19,043 um2
360         155.52 x 97.20    15,117 um2  67.3%       15,391 um2  -19.2%, over the limit
352         152.06 x 95.04    14,452 um2  70.4%       14,720 um2  -22.7%
=========== ================= =========== =========== =========== ==================

Under 15,234 um2 the start is at least about 68% (360 rows in a core narrowed to
153.9 um), and 55% would need a die of about 18,800 um2. The derivative takes 352 rows by
2,816 sites, and its start is 70.38% by its own netlist, which the floorplan check holds
to 70.3% within 1%. The outline differs from the statement's 54% by design, and the
other configurations keep 54%. The floorplan script fixes the rows and reads the
netlist's area, and the floorplan check measures the same netlist on the floorplan's own
core.

The placer sees row area only. After the macros, the rows lost to macro halos net of
channel rows and the taps, 8,972 um2 of rows are free, so the cells fill 63.4% of them at
the start and 68.6% in the final layout (release 1.1: 43.7%). The lane region west of the
row buffers has 5,077 um2 of rows for 3,397 um2 of cells, 66.9% at the start and 72.0% at
the end. Placement density is set to 0.72, above the average fill, since the placer
ignores a target under it.

Floorplan
~~~~~~~~~

The arrangement of release 1.1 follows the data flow, and the smaller core keeps it. R18
judged three floorplans at placement and global route and kept the second:

- The north edge is 152.1 um. The four row buffers and their two 12 um channels take
  90.9 um of it at the east, which leaves 61.1 um for the 16 lane columns (3.82 um each,
  against 5.2 um), so the lanes run down the full height of the west side. The 256
  weight pins stand 0.239 um apart over the lanes in lane order.
- The output accumulators keep their place on the south edge, 14 um from the east edge,
  and the activation copies stand back to back west of them. The band between the row
  buffers and the accumulators is 19.4 um high (32.4 um in release 1.1) and holds the
  up and down engines with no overflow. Flushing ``u_out_acc3`` with the east edge
  widened the space beside the up copy but cost 8 ps of setup after repair (F3).
- Rows keep 1.3 um from every macro, not the 2.0 um halo of release 1.1, which gives the
  placer 240 um2 more rows. Every row still has a tap within 30 um.
- The global route keeps 20% of M6 in reserve, not 25%. With 25% one M6 edge over the
  output accumulators' macro grid went a track over with free tracks beside it (F1).
- North pins on M5 and M7 and east pins on M4 and M6 keep their order, with ``act_*`` on
  the upper half of the east edge and ``res_*`` on the lower, and pins beside the flush
  ``u_dn_buf1`` on M6 only. ``clk``, ``rst_n`` and the scan ports stay at the west end of
  the south edge.
- The grid keeps its structure and pitch, with 28 M9 straps of each rail in place of 32.
- Spares follow the rule of release 1.1 on the smaller die: 630 cells in 45 clusters
  (658 in 47), with a spare scan flop within 10.1 um of 95% of the registers and 15.8 um
  of the farthest (11.1 and 34.0 um in release 1.1).

Timing and area
~~~~~~~~~~~~~~~

The smaller core shortens the broadcast and the north-to-south paths, and the tree from
the south-west corner: insertion 218.4 to 271.8 ps and skew 53.4 ps at SS, against 240.3
to 301.2 ps and 60.9 ps in release 1.1. The worst paths stay inside the gate lanes (the
product from the broadcast leaves and the accumulate), and sign-off reads +64.1 ps of
setup at SS and +8.3 ps of hold at FF, with hold repaired to 7 ps on the routed database
(R19). The layout holds 6,217.6 um2 of cells, 12.7% more than the floorplan's 5,517.2,
against 10.8% in release 1.1.

=============================== ============== ==============
figure                          release 1.1    derivative
=============================== ============== ==============
die                             19,043 um2     14,720 um2
core                            18,738 um2     14,452 um2
cells at the floorplan          5,504.1 um2    5,517.2 um2
start, cells and macros         54.21%         70.38%
free rows at the start          13,020 um2     8,972 um2
fill of the free rows, start    43.7%          63.4%
cells in the final layout       6,096.3 um2    6,217.6 um2
=============================== ============== ==============

The die is 514 um2 (3.4%) under the limit of 15,234 um2.

Wide row-buffer derivative
--------------------------

Release 1.5 (``vffn_wide``) is the 1.0 GHz block of release 1.2.1 with its up and down
row buffers each on one 256x128 macro in place of a pair of 256x64s, so that every access
moves two row words and the row buffers take half the macro clock cycles. Function, cycle
behaviour, ports, pins, pin order and outline are those of release 1.2.1 in the slot of
release 1.1, so a chip can take it in place of release 1.2.1. It is laid out afresh from
its own netlist on a floorplan of its own, and releases 1.1 to 1.4 stay as they are beside
it.

Its RTL is a copy of rtl/ with ``eco/row_cap.patch`` and ``wide/memory.patch`` in
build/wide, and its bench the bench of release 1.2.1 (tb/ with ``eco/row_cap_tb.patch``),
unchanged. Its SDC is that of the 1.0 GHz releases with ``wide/constraints.patch``, which
names the 256x128 in place of the 256x64 in the macros' doubled derate. wide/ holds its
design file, make include, floorplan script and committed views. ``make DERIVATIVE=wide
TARGET`` runs any stage or own check on it, and ``signoff/vffn_wide.toml`` signs it off.

Targets
~~~~~~~

The locked limits are those of release 1.1, with 6 mW for each 256x128 in the IR figure
(the 3 mW of a 256x64 at the same power per bit) and sign-off's power at the workload at
most 76.0 mW, 3.75 mW under release 1.2.1's 79.75 mW. The project's own targets are those
of release 1.1: a 54% start within 1%, insertion delay at most 350 ps, skew at most 80 ps,
SLVT at most 35%, at least 90% of flops gated, idle power at most 15% and 10% density at
most 80% of full load. The capped-spacing goals of release 1.2.1 (1,120, 1,516 and 1,916
cycles a group) and the fetch-latency run at 200 and 233 cycles carry over, because the
slot life stays L + 279 cycles.

Memories
~~~~~~~~

============== ================= ============ ===================================
instance       macro             size (um)    wrapper
============== ================= ============ ===================================
``u_up_buf``   fakeram_256x128   16.72x84.00  ``sram_1rw_256x128``, read hold on
``u_dn_buf``   fakeram_256x128   16.72x84.00  ``sram_1rw_256x128``, read hold off
============== ================= ============ ===================================

The other six macros are those of release 1.1. The 256x128 has its 267 signal pins on M4
along one 84 um edge at the pitch of the 256x64, no write mask, 2.69 pJ a clock cycle and
the 256x64's timing. The project writes its simulation model (``models/fakeram_256x128.sv``).
Each wrapper has one macro clock gate and a 128-bit read register, which the up buffer's
wrapper clocks through two gates, one for each half, and the down buffer's through one.

The up buffer's read register is written as two clocked blocks, one for each 64-bit half,
each on a gated clock of its own whose enable is a read two cycles back or that half's
hold load. The halves load at different times: in a bypass the low half takes the merge
register while the high half still holds the engine's previous odd word, and the high
half takes the partner beat a cycle or more later. With one gate for each half, a half
that is not loaded keeps its value with its clock stopped, and needs no recirculating
multiplexer on its 64 flops. A gated clock drives one always block, so the two halves
stand in two blocks that write disjoint bits of one vector: each bit has one driver.
The bench's simulator still warns MULTIDRIVEN on the vector, since two blocks on two
clocks write it; the code is legal and was left so, with no RTL change. Synthesis builds
two 64-flop registers, each behind its own gate. The synthesized, placed and routed
netlists are proved equivalent to this RTL (R24, R25); sign-off's bench on the RTL, its
gate-level runs on the synthesized and final netlists and the row buffer's own test in the project's
simulator, which drives the bypass with gaps between the partner beats, all pass on it
(R24, R25). The down buffer's wrapper has one block on one gate and no warning.

Row buffer
~~~~~~~~~~

Word {slot, p} of a buffer holds row words 2p (bits 63:0) and 2p+1 (bits 127:64). The up
buffer takes bits 63:0 of each row beat and the down buffer bits 127:64, as before.

- Writes. An even beat waits in the merge register (64 bits per buffer) and is written
  with its partner, so a buffer takes one write per two beats. The merge register is the
  even half of the write skid: a partner that meets a macro read waits one cycle in the
  skid register (64 bits, address and a short-row flag) and is written the next cycle
  with the merge register as its low half.
- Reads. Each engine reads one word a cycle, and only even words reach the macro. The
  read register takes both halves two cycles after the access, and an odd word is served
  from its high half, which holds it until the next even read of that engine.
- Bypass. The up engine follows the write pointer, so it can ask for an even word whose
  partner has not arrived. That word is served from the merge register into the read
  register's low half. The high half is then loaded with the partner beat as it is taken,
  or, when the partner comes in the bypass cycle itself, from the skid register a cycle
  later, once the engine has its previous odd word. A gap of any length in ``row_tvalid``
  between beats 2p and 2p+1 therefore never serves a stale half. The down engine reads
  complete slots only and has no bypass; its wrapper is built with ``READ_HOLD = 0``.
- Phases. In steady state writes fall on the odd beats and the engines' even reads four
  cycles after the even beats, so they never want the same cycle. A collision puts the
  write in the skid register, and since two even reads of one engine are never adjacent
  the skid always empties the next cycle, as in release 1.2.1.
- Short rows. A row that ends on an even beat writes its last word through the skid
  register with both halves from it, because the next row's first beat can reach the
  merge register before that write goes (the edge before the one-cycle ``row_tready``
  drop still takes a beat). When that next beat ends a one-beat row too and a read still
  holds the skid register, its word waits in the merge register, which the two ready
  drops keep for three cycles, and is written with both halves from it at {slot, 0} once
  the skid is empty. The upper half is a copy, and the engines read every word past the
  length as zero. The ready drop after such a packet stays as the interface note
  specifies.
- Reset and port clear empty the merge register and the skid without a write.
- Status still follows the beats by two cycles. The last word to be written, a one-beat
  row's word held in the merge register, goes by the third cycle after its beat, the
  cycle before the engines' first read of it.

The engines and their timing are unchanged, and so is the slot life: the workload takes
1,036.3 cycles a group, the capped spacings are 1,120.0, 1,516.0 and 1,916.0, and the
fetch-latency run holds 128 cycles a survivor at L = 200 and 233. Over the workload run
the row buffers take 256 macro clock cycles per survivor against 512 in release 1.2.1
(128 and 256 per buffer, ``make macro-cycles``). The row buffer's own test
(``tests/row_buffer_tb.sv``, ``make row-buffer-test``) drives gaps of one to six cycles
between beats 2p and 2p+1 while the up engine waits, phase collisions, short rows, port
clear and reset against a reference of the rows written.

Floorplan
~~~~~~~~~

R23 judged three arrangements at placement and global route and kept B:

- The two tall buffers stand flush with the north edge under the row pins, the up buffer
  in MY at x 86.77 um and the down buffer in R0, their pin edges facing one shared channel
  of 25 um. The channel holds both buffers' merge, skid and read registers along its edges
  and the row buffer's input register under the up rows' pins. A channel of 13.5 um
  overflowed by 71 tracks (A).
- The output accumulators stand in two pairs flush with the east edge beside the result
  pins, each pair around its 12 um channel, 14 um above the south edge, and the down
  buffer backs onto them. Under the tall buffers only 24 um of core is left, too little
  for the accumulators (33.6 um).
- The activation copies stand back to back flush with the south edge, the up copy's east
  edge 10 um west of the up buffer, with the up engine in the rows beside it and under the
  buffers.
- The grid keeps its structure and pitch, with 14 M5 straps over each tall buffer. Its M9
  straps are vertical and the rails join them sideways, and with 84 um tall buffers only
  the rows under them can carry that. The gap beside the copies and the accumulators'
  edge margin keep one band of rows from the lanes to the east edge; without them the
  grid split into three parts (R23).
- The lanes keep their columns under the weight pins, the up buffer 2.4 um east of the
  last weight pin. Pins are placed from the start file of sign-off's frozen check.

Changes from release 1.1, and why: the four row buffers and their two 12 um channels
become two tall buffers around one 25 um channel (the macros' shape); the accumulators
move from the south edge to the east edge (the 24 um under the buffers); the activation
copies move 12 um west (the grid's band of rows). The macro rules of release 1.1 hold
(flush or at least 14 um from an edge, taps in every channel, channel rows 1.3 um from
macro edges, no memory rotated by 90 degrees), and the floorplan check holds them with the
arrangement ``wide``.

Area and power
~~~~~~~~~~~~~~

The frozen outline and the check's 55% allow 5,651.2 um2 of cells at the floorplan. The
derivative adds 135 flops over release 1.2.1 (the merge registers, flags and the one-beat
rows' slots) and has 5,606.8 um2 at scan-flop area, a start of 54.76%, 44.4 um2 under the
budget (R22).

Sign-off's power at the workload falls from 79.75 mW (release 1.2.1, R20) to 74.30 mW
(R24), against the limit of 76.0 mW:

================== =============== ============== ========
class (mW)         release 1.2.1   derivative     change
================== =============== ============== ========
clock              4.05            3.92           -0.14
sequential         8.27            8.47           +0.20
combinational      7.43            7.47           +0.04
macros, Liberty    36.00           30.45          -5.55
macros, stated     24.00           24.00          0
total              79.75           74.30          -5.44
================== =============== ============== ========

The macros' Liberty power falls by 5.5 mW with half the row buffer cycles, close to the
plan's 5.4 mW, and the clock by 0.14 mW with two macro clock gates in place of four. The
merge registers and flags add 0.2 mW of sequential power. The stated 24 mW are 6 mW for
each 256x128, 2 mW for each activation copy and 2 mW for each accumulator, as the four
256x64s at 3 mW gave in release 1.2.1. Timing closes at +66.3 ps of setup and +8.5 ps of
hold by sign-off, with insertion 231.3 to 289.0 ps and skew 57.6 ps at SS (R24).
