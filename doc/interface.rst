Versaillesque-FFN interface
===========================

``vffn`` is one FFN slice of the accelerator's compute cluster. For each token it takes a
1,024-element INT8 activation vector, streams the gate weights of every neuron, keeps the
neurons whose gate sum exceeds a threshold, fetches the up and down rows of those survivors
from the memory fabric, and returns a 1,024-element INT32 result vector. This note gives
what is visible at the ports, fully enough to build a checking model from. Internal
structure is in the specification.

The note holds for release 1.2.1 at 1.0 GHz and for the speed grade of release 1.3
(``vffn_1250``) at 1.25 GHz. The two have the same ports and the same behaviour in cycles
of ``clk``, and differ only in the clock period and in what that makes of a cycle count
in time (see Row requests).

All ports are synchronous to the rising edge of ``clk`` except ``rst_n``. Every stream is
AXI4-Stream: a beat transfers on a rising edge at which ``tvalid`` and ``tready`` are both
high, and a sender keeps ``tvalid`` and its data stable until then. ``req_valid`` and
``req_ready`` follow the same rule. The block may lower a ``tready`` at any time. It holds
``wgt_tready`` low at the end of a group while the previous group's survivors wait for room
in its 32-entry survivor queue, and ``act_tready`` low in the next token's activation packet
until the current token reaches its last group. The memory fabric must therefore take
requests and return rows, and the vector unit must take results, whether or not one of its
own weight or activation beats is waiting.

Ports
-----

North edge, memory fabric (450 ps outside the block, of a cycle of 1,000 ps, or 800 ps in
the speed grade):

============== === ===== ==========================================================
port           dir width meaning
============== === ===== ==========================================================
``wgt_tdata``  in  256   gate weights, byte j of beat k is W_gate[32g+j][k] in group g
``wgt_tvalid`` in  1
``wgt_tlast``  in  1     high on beat 1,023 of each group
``wgt_tready`` out 1
``req_index``  out 12    neuron index of a survivor, within its token
``req_valid``  out 1
``req_ready``  in  1
``row_tdata``  in  128   beat i: [63:0] up bytes 8i to 8i+7, [127:64] down bytes 8i to 8i+7
``row_tvalid`` in  1
``row_tlast``  in  1     high on beat 127 of each row packet
``row_tready`` out 1
============== === ===== ==========================================================

East edge, vector unit (380 ps outside the block):

============== === ===== ==========================================================
port           dir width meaning
============== === ===== ==========================================================
``act_tdata``  in  64    activation bytes 8w to 8w+7, or a configuration beat
``act_tuser``  in  1     high marks a configuration beat
``act_tvalid`` in  1
``act_tlast``  in  1     high on beat 127 of each activation packet
``act_tready`` out 1
``res_tdata``  out 64    [31:0] result 2i, [63:32] result 2i+1, on beat i
``res_tuser``  out 1     high on every beat of a flagged token
``res_tvalid`` out 1
``res_tlast``  out 1     high on beat 511 of each token
``res_tready`` in  1
============== === ===== ==========================================================

South edge, west end:

================= === ===== =======================================================
port              dir width meaning
================= === ===== =======================================================
``clk``           in  1     compute clock in functional mode, 1.0 GHz or 1.25 GHz
``rst_n``         in  1     reset, active low, asynchronous to ``clk``
``scan_en``       in  1     scan shift enable, 0 in functional mode
``test_mode``     in  1     1 in scan test, 0 in functional mode
``scan_in``       in  16    scan chain inputs
``scan_out``      out 16    scan chain outputs, 0 in the RTL
================= === ===== =======================================================

Byte b of a data word is bits [8b+7:8b]. All activations, weights and row elements are
two's complement INT8, results are two's complement INT32.

Configuration
-------------

A beat with ``act_tuser`` high is a configuration beat. It is never part of an activation
packet, whatever the framing state, and its ``act_tlast`` is ignored. It replaces the
pending configuration:

=========== ========== ================================================================
bits        field      meaning
=========== ========== ================================================================
[30:0]      threshold  survivor threshold, non-negative; bit 31 is reserved and ignored
[36:32]     gate_shift requantization shift of the gate sum, 0 to 31
[37]        row_cap    1 allows two row requests outstanding, 0 allows four
[44:40]     up_shift   requantization shift of the up sum, 0 to 31
[52:48]     hid_shift  requantization shift of the gate and up product, 0 to 31
[62:56]     groups     neuron count divided by 32, minus one (32 to 4,096 neurons)
=========== ========== ================================================================

All other bits are reserved and ignored. After reset the pending configuration is a
threshold of 0, all shifts 0 and 1,024 neurons, and ``row_cap`` is 0.

Bit 37 was reserved in release 1.1. A sender that filled the reserved bits with junk
under release 1.1 now caps its own block whenever bit 37 is 1. Results stay correct, so
only the lower rate shows it, and such a sender must clear bit 37.

A token takes the pending configuration as it stands when the first beat of its activation
packet is accepted, and keeps that set for all of its work. A configuration beat accepted
after that first beat applies to later tokens only, including one that arrives in the
middle of an activation packet.

``row_cap`` is the exception, because it does not travel with a token. Each
configuration beat sets it from its bit 37, and the value holds until the next
configuration beat or a reset. It applies to every request raised after the beat, those
of earlier tokens included. Number the rising edges after the handshake of the
configuration beat from 1. Every request whose ``req_valid`` rises on edge 2 or later
obeys the new value. A request whose ``req_valid`` rose on edge 1 or earlier was raised
under the old value and completes as usual.

Token computation
-----------------

A token is one activation packet of 128 beats, x[0] to x[1023]. With the token's
configuration, N = 32 x (groups + 1) neurons, and n from 0 to N-1:

- gate[n] = sum over k of W_gate[n][k] x x[k], in 32 bits. W_gate comes from the weight
  stream: group g is one packet of 1,024 beats for neurons 32g to 32g+31.
- Neuron n survives when gate[n] > threshold (signed, strictly greater).
- For each survivor, g8 = rq(gate[n], gate_shift).
- The block requests row n. The returned packet gives up[k] and down[k] for k from 0 to
  1,023. u8 = rq(sum over k of up[k] x x[k], up_shift), and h8 = rq(g8 x u8, hid_shift).
- y[i] = sum over survivors of h8 x down[i], for i from 0 to 1,023, in 32 bits. A token
  without survivors gives y = 0.

rq(v, s) is an arithmetic right shift of v by s bits, rounded to the nearest integer with
ties to even, then saturated to the range -128 to 127. With s = 0 it only saturates. Sums
wrap at 32 bits, but no legal input reaches the wrap: gate and up sums stay within 2^24 and
results within 2^26.

Tokens are processed and their results returned in the order of their activation packets.
The weight stream carries the groups of each token in order, token after token, with no
gap or marker between tokens. The result of a token is 512 beats, beat i carrying y[2i]
and y[2i+1], with ``res_tlast`` on beat 511.

Row requests
------------

Survivors are requested in ascending neuron index within a token, and tokens in order.
``req_index`` is the neuron index within its token. The fabric returns one row packet of 128
beats for each request, in request order, with ``row_tlast`` on beat 127. A request is
outstanding from its handshake until the block has consumed its row. The block never has
more than four requests outstanding. With ``row_cap`` at 0 it reaches full rate with a
fabric latency, from the request handshake to the first row beat, of up to 200 cycles when
the fabric does not stall the row stream. The derivation in the specification's Throughput
section puts the bound at 233 cycles, so the guarantee keeps 33 cycles in hand. Both are
counted in cycles of ``clk`` and are the same in both grades. In time they are:

=================== ======== ========================== ====================
grade               period   guarantee, 200 cycles      bound, 233 cycles
=================== ======== ========================== ====================
releases 1.1, 1.2.1 1.0 ns   200 ns                     233 ns
``vffn_1250``       0.8 ns   160 ns                     186.4 ns
=================== ======== ========================== ====================

A fabric whose latency is fixed in nanoseconds therefore gets less cover from the speed
grade. A fabric that answers after 200 ns answers after 250 cycles at 0.8 ns, and the
block then sustains about 7.7 survivors a group instead of 8.

With ``row_cap`` at 1, ``req_valid`` rises only while at most one request is outstanding,
so at most two are outstanding once the requests raised before the cap are consumed. A
request already outstanding is never withdrawn. If four are outstanding when the cap is
set, the next request waits until three of them have been consumed. The cap changes only
when requests are raised, never a result or the order of requests.

With fewer requests outstanding than the limit (four, or two under ``row_cap``) and an
empty survivor queue, ``req_valid`` rises at most 8 cycles after the handshake of the last
weight beat of a group of 1,024 beats that has a survivor.

A request is raised no sooner than the second edge after the previous one is taken.
Number the rising edges after a request handshake from 1:

- ``req_valid`` falls on the handshake edge and does not rise on edge 1.
- The next request rises on edge 2 when the survivor queue already holds the token's next
  survivor and fewer requests than the limit are outstanding, counting the one just taken
  and every earlier one whose row the block has not consumed by edge 1. The limit is the
  one that the Configuration section gives for a request rising on edge 2. Within a group
  the next survivor is always in the queue by then, because the block finds the survivors
  of a group one a cycle.
- Otherwise the request rises on a later edge, once both hold. The first request of a
  later token rises on edge 4 at the earliest, because the block passes the end of the
  current token to its sparse side first.

This is the same two-edge step as that of a ``row_cap`` change. With a configuration beat
taken on edge C, a request taken on edge C-1 can be followed on edge C+1, still under the
old value, and a request taken on edge C is followed on edge C+2 at the earliest, under the
new value. A request that is already valid at the port when the beat is taken stays valid,
with its index, until it is taken.

Framing
-------

Every input stream is framed by its last flag against a fixed packet length L (128 for
activations, 1,024 for a weight group, 128 for a row). The outcomes are the same on all
three streams:

=================================================== =====================================
input                                               outcome
=================================================== =====================================
last flag on beat L-1                               normal packet
last flag on beat i < L-1                           beats i+1 to L-1 are taken as zero,
                                                    the token is flagged
beat L-1 without the last flag                      the packet is complete and its token
                                                    is flagged, later beats are discarded
                                                    up to and including the next last flag
L beats discarded in a row                          those L beats stand for the next
                                                    packet, all zero, and its token is
                                                    flagged; discarding goes on after it
                                                    unless its last beat had the flag
=================================================== =====================================

A flagged token is computed with the zero data stated above and returned with
``res_tuser`` high on all 512 beats. A token is flagged when its activation packet, any of
its weight groups or any of its survivors' rows is malformed. Row beats that arrive while no
requested row is still awaited are discarded and flag nothing. The block keeps
``row_tready`` high while it discards, so stray beats never stall the fabric. These rules
keep a single framing error from shifting any later packet.

Two errors close together are not recovered. A missing last flag followed by a short
packet discards the short packet whole: on the activation stream that token is lost, and
on the weight and row streams every later packet belongs one position later, so the block
waits for a group or a row that the sender will not send.

Reset
-----

``rst_n`` is synchronized to ``clk`` in two stages, so its assertion and release are seen
on clock edges. Number the rising edges after ``rst_n`` falls from 1.

- Transfers may complete on edges 1 to 3. The reset discards them with all other work.
- From edge 3 on, every ``tready``, ``req_valid`` and ``res_tvalid`` is low, so no transfer
  completes from edge 4 until the reset ends. This holds from any power-up state, one in
  which every register of the block is unknown included.
- The minimum length of a reset is 16 cycles of ``clk`` with the clock running.
- After ``rst_n`` rises, ready and valid outputs stay low for at least 2 cycles. A sender
  may present data from the first cycle; it is accepted once the matching ready is high.

A reset discards every token in flight and every queued survivor, and returns the pending
configuration and ``row_cap`` to their reset values. Results of a token cut by the reset
are not completed: the result stream may end without ``res_tlast``, and the vector unit
must take the reset too. The fabric's return path is reset with the block, so no row is
delivered after a reset for a request made before it. The first token after a reset
computes from zero, without any earlier result.

With ``test_mode`` high the synchronizer is bypassed and ``rst_n`` acts directly as the
internal reset.

Throughput
----------

The gate side takes one weight beat per cycle, so a group of 32 neurons takes 1,024 cycles.
Each survivor takes 128 cycles in the up engine and 128 in the down engine, so up to 8
survivors in every group are sustained. Draining a token's result takes 512 beats, one
accumulator word every 4 cycles. Measured over tokens of 1,024 neurons at the sustained
density, with no backpressure and ``row_cap`` at 0, the spacing of results is at most
1,040 cycles per group, which is 1,040 ns at 1.0 GHz and 832 ns in the speed grade. With
``row_cap`` at 1 the two rows in flight bound the rate at every fabric latency, and 8
survivors a group are never sustained. The specification's Throughput section gives the
rate against fabric latency.
