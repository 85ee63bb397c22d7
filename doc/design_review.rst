Design review
=============

The plan was reviewed against the statement of work by working concrete cases through it:
ordinary operation, limits, errors and mode changes, and the area, timing and power
budgets. Each finding below has a failing case that could be shown on paper. The fix is in
the specification, and the last column names the bench run (``+test=NAME``) or flow run
that covers it. A second reading of the plan later found five more cases (R2-1 to R2-5).
A reading of the signed-off design at RTL freeze found four more (C1 to C4), of which two
needed RTL changes: the up engine's per-survivor flag register was removed, and the
handshake registers of three units got a clock gate of their own. The plan of release 1.2,
a row-request cap built as a metal-only change on the spare cells of release 1.1, was read
against the 1.1 RTL, bench, flow and sign-off configuration, and five more cases were
found (E-1 to E-5). Release 1.2.1 puts the same layout into the form that the statement
of work asks of an ECO (E-6). The plan of the speed grade of release 1.3, the block at
1.25 GHz in the outline and pins of release 1.1 with the function of release 1.2.1, laid
out afresh under a locked testbench, was read against the released RTL, bench,
specification, interface note, constraints and sign-off configurations, and four more
cases were found (F-1 to F-4). Each changed the plan, and the specification's section
Speed grade 1250 carries the fixes. A reading of release 1.3 as landed found four minor cases
(G-1 to G-4), fixed in release 1.4. The plan of the compact derivative of release 1.4,
the 1.0 GHz block with the function of release 1.2.1 in at most 15,234 um2 of die, was
read against the statement of work, the released specification, flow scripts, abstract
and run records, and three more cases were found (H-1 to H-3). Each changed the plan, and
the specification's section Compact derivative carries the fixes. The plan of the wide
row-buffer derivative of release 1.5, the 1.0 GHz block with its row buffers on two
256x128 macros in the slot of release 1.1, was read against the statement of work, the
released RTL, flow scripts, start file, run records and the memories' views, and four more
cases were found (J-1 to J-4). Building it found three more (J-5 to J-7), and the
specification's section Wide row-buffer derivative carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - After reset, a token with one survivor reads power-up contents R of the output
       accumulators and returns R + h8 x d; a token without survivors returns R.
     - serious
     - The first down pass of each token writes without reading, and a token without
       survivors drains zeros without reading.
     - ``reset`` (first tokens after reset, one with one survivor and one with none),
       gate-level runs from random starts
   * - DR-2
     - With valid and ready high as reset acts, the edge that resets the logic also
       completes a handshake, and the beat is lost without trace.
     - serious
     - Reset assertion is synchronized too. Handshake outputs are cleared on the edge
       after the synchronizer, one cycle before the internal reset (see R2-3).
     - ``reset`` (no handshake from the fourth edge after ``rst_n`` falls)
   * - DR-3
     - A clock gate whose enable register resets to 0 passes no edge during reset, so the
       flops behind it keep random state.
     - serious
     - The internal reset is ORed into the enable of every gate in front of reset flops,
       and the minimum reset length counts the enable register and the gate latch.
     - ``reset`` at the minimum length from a random start, four-state run after reset
   * - DR-4
     - A configuration beat between tokens A and B took effect when the gate engine
       started B, while A's last survivors were still in the sparse engines, which then
       used B's shifts.
     - serious
     - Each token carries its own configuration through the pipeline (see R2-1).
     - ``config_change``
   * - DR-5
     - With tokens of 32 or 64 neurons, the next activation overwrote the gate copy before
       the up copy had taken it, so up sums mixed two tokens.
     - serious
     - A gate-copy word is written only after both the gate read and the up-copy refresh
       have passed it.
     - ``short_tokens``
   * - DR-6
     - The drain wait at each token boundary costs the down engine about 380 cycles, and
       the first throughput figure could not see a design with two idle cycles per
       survivor.
     - serious
     - The drain cost is derived in the specification and the figure is the steady-state
       token spacing over at least four tokens, at most 1,040 cycles per group.
     - ``workload`` (``FIGURE cycles_per_group``)
   * - DR-7
     - Sign-off adds the stated macro power to each macro's own Liberty power, so a grid
       sized for the stated figures alone meets about 7.5 mW at each output accumulator.
     - serious
     - The grid is sized for the sum, with the output-accumulator cluster as the worst
       case.
     - sign-off ``ir`` on the routed layout
   * - DR-8
     - Above the sustained density the queue fills, and the next group's snapshot
       overwrote survivors not yet queued.
     - serious
     - The gate engine stalls before a group's last accumulation while the previous mask
       has not fully entered the queue.
     - ``all_survive``
   * - DR-9
     - A row packet one beat short, framed by position, shifts every later row by one
       beat.
     - serious
     - Every input stream is framed by its last flag, short packets are padded with
       zeros, and the token is flagged (see R2-2).
     - ``malformed``
   * - DR-10
     - Counting macro power in the idle ratio lets about 4 mW more through.
     - minor
     - Both power ratios are taken on standard-cell power, with totals beside them.
     - power script on the routed layout
   * - DR-11
     - Lanes 0 to 15 drawn across the full width put lane 16 about 40 um from its weight
       pins.
     - minor
     - Sixteen columns of two lanes, column c under the pins of lanes 2c and 2c+1.
     - placement picture, floorplan check
   * - DR-12
     - An 8 um channel with 2 um row halos on both sides leaves about 168 um2 for about
       150 um2 of channel flops and hold buffers.
     - minor
     - Channels of about 12 um without halos on the channel side.
     - placement density and global-route congestion at the channels
   * - DR-13
     - Gate and up sums stay within 2^24 and results within 2^26, so no legal input
       reaches the 32-bit wrap.
     - minor
     - Stated in the interface note. No test claims to cover the wrap.
     - none
   * - R2-1
     - Configuration A, token T0, configuration B, token T1: B replaced the pending set
       during T0's first group, and T0's survivors later loaded B's up shift in the sparse
       engines. With late weights B also replaced T0's threshold.
     - serious
     - The whole configuration is captured with the first beat of each activation packet
       and travels with the token. A configuration beat inside a packet applies to later
       tokens only.
     - ``config_change``
   * - R2-2
     - A row packet with its last flag missing, followed by a good packet: dropping beats
       up to the next last flag discarded the whole second packet, so its slot never
       filled and the unit hung.
     - serious
     - Discarded beats are counted, and a full packet length of them stands for the next
       packet, zero-filled and flagged. The same rule holds on all three input streams.
     - ``malformed``
   * - R2-3
     - The asynchronous AND on the handshake outputs dropped ``act_tready`` at any time,
       possibly inside the setup window of a running neighbour, and ``res_tvalid`` was not
       in the gated list.
     - serious
     - Reset assertion is synchronized in two stages. Every handshake output, including
       ``res_tvalid``, is cleared on a clock edge, and the internal reset follows one cycle
       later. There is no asynchronous path from ``rst_n`` to an output.
     - ``reset``
   * - R2-4
     - At 4 sparse lanes the full load is 12.5% density, so the 10% run does 80% of the
       full-load sparse work and the partial-load ratio exceeds 80% for any gate-side
       power.
     - serious
     - ``SPARSE_LANES`` is fixed at 8, where the ratio can meet 80% if the sparse path
       takes at least a third of full-load standard-cell power.
     - power script (10% density against full load), synthesis breakdown by unit
   * - R2-5
     - The row-buffer channels are about 12 um wide and bounded by macros for 42 um, so by
       the platform's tap rule none of their rows gets a well tap.
     - serious
     - The floorplan places a tap column in each channel before placement and fails on
       any usable row segment without a tap in reach.
     - floorplan script's tap check, sign-off ``placement``
   * - C1
     - Of the project's own checks only the floorplan check had been seen to reject a bad
       input. The clock report, the SLVT and clock-gated shares, the IR estimate, the power
       ratios, the scan shift and the four-state reset run could each have passed a broken
       design unnoticed.
     - serious
     - Each own check has a planted fault in the sign-off configuration (a patch, or a
       damaged copy of a built file) that it must catch with its own failure message.
     - sign-off ``faults``
   * - C2
     - Three mutants survived the bench. Two change only power (the up engine's control
       clock held on, and the accumulator read address moving in cycles without a read),
       so no port shows them. The third sat in the up engine's per-survivor flag, which the
       down engine never reads, and synthesis kept that register.
     - serious
     - The sparse engine checks watch the engines' gated clocks and held operands beside
       every bench run. The per-survivor flag served no function and was removed, so only
       the token-end entry carries the flag.
     - ``make engine-checks``, sign-off ``faults`` (both mutants as patches), ``mutants``
   * - C3
     - From an all-unknown start the gate-level reset run saw unknown ``wgt_tready``,
       ``act_tready`` and ``req_valid`` on edges 3 and 4 after ``rst_n`` fell. Each sat
       behind its unit's region gate, whose registered enable was unknown until the
       internal reset reached it, so the stated reset outcome rested on reasoning.
     - serious
     - Each handshake register has a clock gate of its own that the port clear opens
       without a register in between.
     - ``make xprop-gates`` (synthesized and final netlists), sign-off ``faults`` (the
       gate reverted in one unit)
   * - C4
     - The drc check runs on a draw of 40 of the die's 198 windows and favours windows
       with many signal wires, so a fault in a sparsely wired window could pass every
       draw.
     - minor
     - None in the design. Further seeded draws run on the release layout, and the windows
       that they checked are counted.
     - ``make drc-draws`` (the count is in the release run record)
   * - E-1
     - The model takes the reserved bits of a configuration beat from filler, and
       ``arith`` sends an all-ones beat, so under 1.2 about half the configuration beats
       of ``workload``, ``density10`` and ``random`` would set ``row_cap``. A capped
       token at 8 survivors a group takes 1,196 to 1,716 cycles a group, over the limit
       of 1,040.
     - serious
     - ``row_cap`` is a field of the model, held at 0 in all existing traffic and in the
       reset junk. The interface and integration notes say that a sender which wrote junk
       into bit 37 under 1.1 now caps itself.
     - every run: the phases that 1.1 had give the same cycles on the 1.2 RTL as on the
       1.1 RTL,
       ``bench_cycles_per_group`` stays at 1,036.3
   * - E-2
     - The bench already has twelve runs, the most that sign-off's bench check accepts,
       so the cap cases cannot be runs of their own.
     - serious
     - The cap cases are phases of existing runs, and the capped spacing prints under
       figure names of its own beside the derived figure.
     - ``all_survive`` (cap at latencies 0, 100, 200), ``config_change`` (set and
       cleared with four outstanding), ``reset`` (reset with the cap set), on the RTL and
       in sign-off's gate simulation; ``make cap-mutants``
   * - E-3
     - With the 1.2 RTL in rtl/, ``make release`` would lay out the new RTL from
       scratch, sign-off would judge that layout rather than the metal change, and the
       1.1 base could come only from history. No hash of the 1.1 layout was kept.
     - serious
     - The base is rebuilt by the unchanged flow from the 1.1 RTL, which is rtl/ with
       eco/row_cap.patch taken back. The hashes of its RTL, final DEF and GDS, taken once
       from the release build of ef1d802, are committed and compared with every build.
       Sign-off's files name the output of the metal-only change.
     - sign-off ``rebuilt``, run R10; since release 1.2.1 the frozen design is built
       from rtl/ as it stands (E-6)
   * - E-4
     - The grid uses M1 and M2 rails and V1 to V8 stacks, so a frozen list of every layer
       that the change should leave alone cannot be named in advance, and the router
       moves neighbouring wires and clock trunks.
     - serious
     - The changed nets are routed in a session of their own with every other net held
       as special wiring, on M2 to M5 only, and spliced in. ``[frozen]`` names M6 to M9
       and V5 to V8, which the change cannot reach, and the changed masks come from a DEF
       diff.
     - sign-off ``frozen`` in run R10, ``scripts/def_layer_diff.py``
   * - E-5
     - Sign-off's drc check draws 40 of the 198 windows, so the new metal may go
       unchecked.
     - serious
     - The windows that the changed nets and the spares in use touch are listed, and
       draws are added until each is checked.
     - ``make drc-draws``, run R10
   * - E-6
     - The statement of work asks that an ECO leave the frozen design's RTL and scripts in
       place, bring its RTL and test changes as patches that make applies to copies, and
       have a sign-off configuration of its own. Release 1.2 held the changed RTL and
       bench in rtl/ and tb/, derived 1.1 by reversing the patch, and signed off the
       change with the frozen design's configuration, so the frozen design could not be
       signed off on its own and a stale patch went unnoticed until the layout.
     - serious
     - rtl/, tb/, design.json and constraints/ hold release 1.1. The RTL and bench
       changes are eco/row_cap.patch and eco/row_cap_tb.patch, applied to copies in
       build/eco. signoff/vffn.toml signs off the frozen design as in 1.1, and
       signoff/vffn_row_cap.toml signs off the change with the same limits, the frozen
       table against the 1.1 layout, the patched RTL for equivalence, the capped spacing
       as goals and faults of its own.
     - ``make check-eco-patches`` (CI, also on an altered patch), ``make eco-bench``
       (CI), both configurations in ``make release``, run R12
   * - F-1
     - Full rate needs a fetch latency of at most 233 cycles, since a slot lives L + 279
       cycles and four slots cover 512. The guarantee of 200 cycles was 200 ns at
       1.0 GHz and is 160 ns at 0.8 ns. A fabric fixed at 200 ns is 250 cycles in the
       grade and gets 7.7 survivors a group, and 8 would take 1,058 cycles a group, over
       the limit of 1,040. The ``workload`` run stays within 150 cycles, so no run shows
       it.
     - serious
     - The interface and integration notes give the guarantee and the bound of each grade
       in cycles and in ns (for the grade 160 and 186.4 ns), and call the grade pin-,
       outline- and cycle-compatible with release 1.1, not unchanged.
     - the stated figures, derived from the slot-life terms in the specification's section
       Speed grade 1250
   * - F-2
     - The outline of release 1.1 is fixed, and the floorplan check allows 54% plus 1%,
       so the grade may hold at most 5,651 um2 of cells at scan-flop area, 147 um2 (2.7%)
       more than release 1.1. One more 32-bit register in each gate lane alone is 1,024
       scan flops, about 373 um2.
     - serious
     - The cell-area budget is derived in the specification from the core and macro areas
       and measured at the first synthesis at 0.8 ns, so the speed comes from structure
       and recovered area. If three well-founded attempts miss it, the outline binds and
       the miss is listed with its figure and cause.
     - run R13 (5,630.4 um2 at scan-flop area, 54.89%, 20.6 um2 under the budget),
       ``make GRADE=1250 check-floorplan`` on the grade's placed netlist
   * - F-3
     - The gate path reaches ``req_valid`` on edge 7 after the handshake of a group's last
       weight beat, and the bench's ``request_latency`` check fails on edge 9, so one edge
       is spare, not none. A registered compare together with a third requantizer stage
       would fail the locked bench.
     - serious
     - The specification gives the grade's edge table. At most one stage may be added on
       the path, and the grade adds none. A deeper survivor requantizer would be a module
       of its own, because ``requant`` also serves the up tail.
     - the locked bench's ``request_latency`` check at 0.8 ns on the grade's RTL
       (``make GRADE=1250 bench``) and in sign-off's gate simulation of ``vffn_1250``
   * - F-4
     - The capped spacing of release 1.2.1 equals its derivation with no margin (1,120,
       1,516 and 1,916 cycles a group at L = 1, 100 and 200), and the locked bench derives
       its figure from fixed terms. One added up-tail cycle gives 4 x 281 = 1,124 against
       1,120.
     - serious
     - The slot life stays L + 279 term by term, with no stage added in any term, and
       sparse-path stages go only outside it. The capped-spacing goals of release 1.2.1
       are carried unchanged into the configuration of ``vffn_1250``.
     - the capped figures of ``all_survive``, measured by the locked bench on the grade,
       as goals of ``vffn_1250``
   * - G-1
     - The README was about 30,000 characters, with every release's history and the
       full open list, where the statement of work asks for a short README.
     - minor
     - The README keeps what the design is, the picture, targets against results for
       each configuration with their runs, how to build and sign off, and the open
       items in a line or two. Histories and the open items in full are in
       doc/release_notes.rst.
     - README.rst and doc/release_notes.rst
   * - G-2
     - ``grade_1250/grade.mk`` said that the ECO stage repairs hold to 10 ps, and set
       ``ECO_HOLD_MARGIN`` to 7.
     - minor
     - The comment says what the setting does: hold is repaired on the routed database
       to 7 ps by the route's own timing.
     - ``grade_1250/grade.mk``
   * - G-3
     - The grade has 75 flops on the root clock, 51 spares and 24 others.
     - minor
     - The 24 are named with their reason in the specification (Flops on the root
       clock): 23 load on every edge and have no enable to gate (region and read
       enables, the reset synchronizer, ``valid_seen``), as in release 1.1, and
       ``row_cap`` is clocked by ``clk`` in the RTL of release 1.2.1. The derivative has
       the same 24, since its RTL is that of release 1.2.1, and none can be gated
       without a change of RTL.
     - ``make metrics`` on each layout (the derivative 99.14%, R19)
   * - G-4
     - Full rate up to a fetch latency of 233 cycles and the 200-cycle guarantee rested
       on the derivation and a sweep outside the committed runs.
     - minor
     - ``tests/fetch_latency_tb.sv`` drives an all-survive token through the RTL at
       L = 200, 233, 240 and 250 and holds the request spacing to (L + 279) / 4 within
       0.1 cycles. Three slots or a credit one cycle late fail it at 233.
     - ``make fetch-latency fetch-latency-bad`` (CI and ``make release``)
   * - H-1
     - Under 15,234 um2 of die the starting utilization is at least about 68%, and the
       floorplan check held 54% within 1%.
     - serious
     - The derivative's specification states its own start from its outline (70.3% at
       352 rows). The floorplan check takes the target as a setting (54% by default)
       and measures the start on the floorplan's own core. The README says that the
       derivative's outline differs from the statement's 54% by design.
     - ``make DERIVATIVE=compact check-floorplan`` (CI), shown failing on the released
       400-row floorplan (CI and the fault ``released_floorplan`` of ``vffn_compact``)
   * - H-2
     - The released floorplan script fixes 54%, the macro arrangement and the pin spans,
       and the flow names it in its recipe, so a 352-row core through it would need a
       false cell area, which the check would then read as 54%.
     - serious
     - ``FLOORPLAN_SCRIPT`` names the floorplan script, with the released script as
       default, in a commit of its own. ``compact/floorplan.tcl`` fixes the 352-row
       outline and reads its own netlist's area, as the check does.
     - the release run of release 1.4 (R20): the three released layouts hash as in R16;
       the derivative's floorplan log and check read the same netlist area (5,517.2 um2)
   * - H-3
     - The placer sees row area only, so the cells fill about 64% of the rows at the
       start, not 56%, and a placement density under that is ignored.
     - serious
     - Placement density 0.72, set above the rows' fill with its reason. Halo rows are
       recovered to a clearance of 1.3 um. An outline is accepted only with no
       global-route overflow, the lane region included.
     - run R18 (three floorplans: fill 63.4% of the rows, 66.9% in the lane region, no
       overflow in F2, which was kept)
   * - J-1
     - After an even word is served from the write-merge register, the odd word of the
       same pair would be served from a read-hold register never loaded for that pair:
       with three idle cycles between beats 2p and 2p+1 while the up pass waits, eight
       wrong bytes enter the up sum.
     - serious
     - The read register's high half is loaded from the partner beat as it is taken, or
       from the skid register a cycle later when the partner comes in the bypass cycle.
     - the row buffer's own test (gaps of one to six cycles at twelve places in each
       row, ``make row-buffer-test``, CI), its bad input without the load
       (``make row-buffer-test-bad``), the fault ``wide_no_partner_load`` of
       ``vffn_wide`` (the bench's random runs fail), the bench and gate-level runs
   * - J-2
     - The released flow names its three memory masters in setup, corners, grid,
       floorplan check, GDS and IR estimate, so the 256x128 could not be linked or fed.
     - serious
     - ``MACRO_MASTERS``, ``MACRO_STRAPS`` and ``MACRO_EXTRA_MW`` are flow settings with
       the released lists as default, in a commit of their own; the derivative sets its
       list, 14 straps over the 256x128 (as wide as the 256x64) and 6, 2 and 2 mW.
     - the four released layouts hash as in R20 after the change; the derivative's
       floorplan log lists fakeram_256x128, its grid passes the grid check and CI's flow
       through placement (R24, R25)
   * - J-3
     - Sign-off's frozen check reads its start with the configuration's memories only,
       and the release 1.0 start names the four 256x64s, so the check could not run.
     - serious
     - ``signoff/start_wide.def`` is the release 1.0 start with only the two memory
       masters both designs share, written by ``scripts/start_def.py``
       (``make wide-start``); ``make check-wide-start`` holds the committed file to it.
     - ``--only frozen`` passes on the derivative's layout; the fault ``pin_moved`` (one
       row pin moved by one track) fails it; CI runs ``check-wide-start``
   * - J-4
     - In the frozen outline the 54% start with its 1% tolerance caps cells at about
       5,651 um2, and the plan's added registers would take 95 to 190 um2 over release
       1.2.1's 5,517.2 um2.
     - serious
     - The merge register is the even half of the write skid and the wrappers' read
       registers are the read-hold halves, so 135 flops are added. Area is recorded
       against the budget at the first synthesis.
     - R22: 5,606.8 um2, start 54.76%, 44.4 um2 under the budget; the floorplan check
       (CI and ``make release``)
   * - J-5
     - A row that ends on an even beat wrote its last word with the merge register as
       its low half; when an even read delayed that write, the next row's first beat,
       taken on the edge before the ready drop, had replaced the merge register. With
       that fixed, a one-beat row right after such a row put a second last word into the
       held skid register, and the first was never written.
     - serious
     - The last word of such a row takes both halves from the skid register, with a
       short-row flag per buffer, and a one-beat row's word that finds the skid held
       waits in the merge register. Both were found by the row buffer's own test; the
       locked bench never reaches either case.
     - the row buffer's own test (short rows followed at once by the next row and by
       one-beat rows while an engine reads) and its bad inputs with each fault put back
   * - J-6
     - The 1.0 GHz SDC names the 256x64 in the macros' doubled derate, so with the
       256x128 the pattern matched nothing and the row buffers would get the 5% derate.
     - serious
     - ``wide/constraints.patch`` names the 256x128 in the derivative's copy of the SDC;
       constraints/ stays as it is.
     - the placement stage's check that every constraint matches (it failed on the
       unpatched copy, R23); sign-off's ``sdc`` check
   * - J-7
     - With 84 um tall buffers flush north no band of rows crosses the die, and with the
       up copy under the up buffer the grid split into three parts.
     - serious
     - The activation copies stand 10 um west of the up buffer and the accumulators 14 um
       above the south edge, so one band of rows joins every strap.
     - the grid stage's connectivity check and sign-off's ``grid`` check (R23, R24)

