Beihai-SDP specification
========================

Beihai-SDP scores a short sorted query list against a long sorted list held on
chip. Every lane keeps its own copy of the long list in two SRAMs and
binary-searches it for the query elements that the dispatcher gives it. On a
match the lane multiplies the query's BF16 value by the list's BF16 value and
adds the product to its FP32 partial. At the query's last element the partials
of the lanes are added in a fixed order into the score.

The block is one flat level, ``sdp``, with top module ``sdp_top`` and the
parameter ``LANES``. It is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C)
with 5% OCV, and hold also closes at FF. Release 1.2 is a 1.1 GHz grade of
the same block (a 0.909 ns core clock), with the same outline, pins, SRAM
places and cycle behaviour. One layout is signed off at either grade. What is seen at the ports and in the
registers is defined in Beihai-SDP interface. This document gives the
structure behind it, the rules of its implementation and the derivation of
its main sizes and margins.

Size and throughput
-------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - lanes L
     - 4, of the 3 to 5 allowed (see Lane count and size)
   * - index SRAM, one a lane
     - fakeram_256x64, 16.72 x 42.0 um, two ascending 32-bit indices a word
   * - value SRAM, one a lane
     - fakeram7_256x32, 8.36 x 42.0 um, the matching pair of BF16 values
   * - list capacity
     - 512 entries in 256 words
   * - throughput
     - L/8 query elements a cycle, 0.5 at four lanes
   * - list load
     - 256 write cycles, whatever the length
   * - element accepted to match decision
     - 18 cycles alone, at most 19 without contention
   * - element accepted to score, one-element query alone
     - 41 cycles for a match, 38 for a miss

A search takes eight probes of two cycles each. A lane runs two searches
interleaved, so it finishes two elements every 16 cycles, and L lanes finish
L/8 elements a cycle. The dispatcher spreads elements over the lanes in
rotation, so queries of every length reach that rate. The one exception is
a stream of one-element queries that nearly all match at five lanes, which
the accumulators cannot keep up with (see Flow control).

Both latencies are those of the RTL, counted in ``clk`` edges from the edge
that accepts the element. An element accepted at edge a reaches its lane's
element FIFO at edge a+1, and its search starts at once if the search slot of
the current phase is free. The eight reads then take place at edges a+2 to
a+16, and the decision is written at edge a+18. If that slot is busy and the
other one free, the search starts one cycle later, so the decision is written
by edge a+19 whenever a slot is free.

The score latency counts to the first edge at which the score can be
transferred, with ``sc_tready`` high. For a match the value read, the
multiplier, the product FIFO and the adder follow the decision, and the lane
shows its partial at edge a+28. The reducer's chain and the score output add
the rest. A miss passes the adder by, so it is three cycles shorter. The
testbench's ``edges`` run measures three isolated hits and three isolated
misses. In sign-off run 12, on the frozen RTL of release 1.1, it
printed 41 cycles for each hit and 38 for each miss, on the RTL and in every
run on the synthesized and routed netlists. It fails unless every isolated
hit takes exactly 41 cycles and every isolated miss exactly 38. The
testbench does not measure the decision latency itself.

The SRAM views of the kit are typical only (clock to output 218 ps, setup
and hold 50 ps). Timing derates them by 10% at every corner, and every figure
in this document that rests on them is marked as an estimate.

Lane count and size
~~~~~~~~~~~~~~~~~~~

The requirements planned the block at about 48,000 cells and allowed three
to five lanes, the count to be set once synthesis gave the area. Four lanes
were set at the first synthesis, where their 43,823 cells were the nearest of
the three counts to 48,000 (run record Synthesis and the lane count). The
area recovery of release 1.1 and the power recovery of release 1.3 have
since taken the block to 33,925 synthesized cells by the synthesis report
(33,917 by sign-off's ``synth_cells`` figure) and 37,197 placed cells
(layout route-27). This measured size takes the place of the planned one.
The design is neither padded nor cut to come nearer 48,000.

Five lanes synthesized at 49,273 cells on release 1.1's RTL (the same run
record, section Release 1.1), nearer 48,000 than four lanes. Their
accumulators, however, reach only 8/9 of L/8 on a stream of one-element
queries that all match (0.8912 of L/8 in run depth-2, see Credit hold). Four
lanes therefore stand on throughput.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - function
   * - ``sdp_top``
     - both
     - instances, reset synchronizers and the ``LANES`` parameter
   * - ``sdp_cfg_port``
     - cfg_clk
     - register port front end, carries each access to the core as a
       four-phase handshake
   * - ``sdp_regs``
     - clk
     - register file and counters
   * - ``sdp_loader``
     - clk
     - list stream, writes word k of every lane's two SRAMs in one cycle,
       pads, keeps the copy of word 0 and the active length
   * - ``sdp_dispatch``
     - clk
     - skid buffer, stream arbitration, element rotation, query descriptors
       and credits
   * - ``sdp_lane`` (one a lane)
     - clk
     - element FIFO, ``sdp_search``, value read, ``sdp_bf16_mul``,
       accumulator, query FIFO and partial FIFO
   * - ``sdp_reduce``
     - clk
     - lane rotation and a chain of L-1 ``sdp_fp32_add``
   * - ``sdp_score_out``
     - clk
     - score FIFO and score stream
   * - ``sdp_sram_index``, ``sdp_sram_value``
     - clk
     - SRAM wrappers, hold ``ce_in`` and ``we_in`` low while ``scan_en`` is 1
   * - ``sdp_clock_gate``
     - either
     - clock gate wrapper around ICGx1_ASAP7_75t_L
   * - ``sdp_sync``, ``sdp_reset_sync``
     - either
     - two-flop level synchronizer and three-stage reset synchronizer

Pipeline
--------

Dispatcher
~~~~~~~~~~

The query stream enters a skid buffer of two entries with write and read
pointers, because ``qry_tready`` is registered and an element can be
accepted in the cycle in which the dispatcher decides to stop. The head is offered to the
lane that the rotation points at, in the cycle after the element is
accepted. The dispatcher keeps one rotation pointer r
across all queries, held both as a binary count for the descriptor and as a
one-hot lane select, so the path from the buffer to the lanes starts at a
register. Element j of a query goes to physical lane r, and r then
advances by one modulo L. The value of r at a query's first element is the
query's first lane s, so element j of the query goes to physical lane
(s + j) mod L, which is logical lane j mod L.

An element is sent to a lane only when that lane's element FIFO has room. A
query opens at its first element and takes one credit (see Flow control).
At the query's last element the dispatcher pushes into every lane's query
FIFO that lane's running count of elements sent to it, modulo 256, including
an element sent in the same cycle. It pushes the query's descriptor (first
lane s and the tag of the last element) into the descriptor FIFO of the
reducer.

Search lane
~~~~~~~~~~~

A lane takes elements from its two-entry element FIFO in order and gives each to one
of its two search slots. A search finds the largest word w whose first index
is at most the key, in eight probes from address bit 7 down. A probe reads
word base + bit, and base takes the bit if that word's first index is at most
the key. Every probe also compares the key with both indices of the word it
reads and records a hit, so the word that ends the search has already been
checked when the last probe is done.

Word 0 is never read by a search, because every probe reads base + bit with
a bit of at least 1. The loader keeps a register copy of
word 0, and the lane compares the key with it to cover a search that sets no
bit. A hit at entry position p = 2w + h (h selecting the half of the word)
counts only if p is below the active length. A key of 0xFFFFFFFF never
matches, because a packet that ends early leaves padding below the active
length.

A match also needs a nonzero active length. The decision takes the terms
known from reset (the last probe, the reserved key and the nonzero length)
ahead of the terms of the read data. Words that no load has written hold
unknown values, and a search reads them only while the active length is 0,
so they never turn a miss into a match, in four-state simulation as well.

The two searches share the index SRAM, the read-data register and the
compare logic on alternate cycles. In cycle n the SRAM takes one search's
address, at edge n+1 the data lands in the read-data register, and in cycle
n+1 the at-most compare and the choice of the next address reach the SRAM
address pins for edge n+2. The second of these cycles is the probe loop. The
equality compares write hit registers and stay out of the loop. The key,
step and probe address that the loop needs for the search served next are
registered from that search's state one cycle ahead, so the mux between the
two searches stays out of the loop. The at-most compare is built as a
five-level prefix tree, and the load address mux is static during a search.

Value read, multiplier and accumulator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a match the lane reads word w of its value SRAM, which no search uses,
and selects the half of the hit. The multiplier normalises subnormal BF16
operands on their way into its operand registers, forms the exact product of
the significands in the next stage, and normalises and packs the FP32
product in the last. A miss passes the same stages without a product.

Every element, product or miss, enters a four-entry product FIFO, which
stores with each product whether its exponent field is zero. The accumulator
adds them into the partial one at a time with ``sdp_fp32_add``, whose
latency is exactly three cycles, so the next product waits until the
previous sum returns. The adder reads a copy of the partial kept beside it,
with the same flag, because the partial itself also drives the entries of the
partial FIFO. At most
two products reach a lane in any 16 cycles, and four entries are enough. The
partial of a query starts at +0.

Query close
~~~~~~~~~~~

The lane counts the elements that it has finished, modulo 256. An element is
finished when it leaves the product FIFO as a miss, or when its product has
been added. Since every element passes that FIFO, elements finish in the
order in which the lane took them. The lane closes the query at the head of
its query FIFO when that count equals the head's count. It then pushes the partial and its match count (modulo 65536) into
the partial FIFO and pops the query FIFO. A query that gave the lane no
element is closed at once with +0 and 0 matches. Partials therefore leave
every lane in query order. An 8-bit count is unambiguous because a lane
holds fewer than 16 unfinished elements (two in the element FIFO, two
searches, the value read, the multiplier, the product FIFO and the adder).

Reducer
~~~~~~~

The reducer starts a query when its descriptor is present, every partial
FIFO holds its partial and the score FIFO has room (see Flow control). It
maps logical lane k to physical lane (s + k) mod L and adds
((P0 + P1) + P2) + P3 at four lanes, logical lane 0 first, through a chain of
L-1 adders of three cycles each, and can start one query every cycle. The match
counts of the lanes are summed beside the chain, and the tag travels with the
query. Because of the rotation the score depends only on the query and the
list, whatever queries came before it.

Score output
~~~~~~~~~~~~

The reducer writes the tag and the match count into the score FIFO in the
cycle after a query starts, and the score when it leaves the adder chain.
The head of the FIFO is copied into an output register that drives the
score stream. The FIFO holds 3L + 1 entries, 13 at four lanes. A slot is
reserved when the reducer starts a query and released in the cycle after it
is read, so it is held for 3(L - 1) + 4 cycles when ``sc_tready`` stays high.
That depth lets the reducer start one query every cycle.

The read pointer never passes the last entry. The read of the FIFO is still
clamped to the last entry, so that the pointer codes above it select an
entry and the read never gives an unknown value, which equivalence checking
would otherwise have to treat as open.

Flow control
------------

Nothing after the dispatcher stalls, because a search, a value read and an
accumulation take a fixed time once started. Room is reserved before work
enters.

* An element enters a lane only when the lane's element FIFO has room.
* A query opens only when a credit is free. There are Q credits (22 at four
  lanes, see Depth), one for each open query, and every lane's query FIFO and partial FIFO and the
  reducer's descriptor FIFO hold Q entries, so none of them can overflow. A
  credit is taken at the edge that accepts the query's first element and
  returned when the reducer starts the query and pops its partials.
* The reducer starts a query only when the score FIFO has room for it and
  for every query already in the adder chain.

A low ``sc_tready`` therefore fills the score FIFO, then the partial FIFOs,
and then holds new queries at the dispatcher through the credits. With
``sc_tready`` low from reset the block accepts exactly Q + 3L + 2 one-element
queries: Q that hold the credits, 3L + 1 that have started and hold the
slots of the score FIFO, and one whose score waits in the output register.
That is 28, 36 and 44 queries at three, four and five lanes. Run depth-2
measured 28 and 44 at three and five lanes, and run depth-1 measured 36 at
four. ``qry_tready`` then stays low. The first query after that is accepted four edges after the
first score is taken, because the freed slot lets the reducer start a query
two edges after the transfer, and its credit is free two edges later.

Credit hold
~~~~~~~~~~~

The depth Q is set by the time T for which a one-element query holds its
credit, counted from the edge that accepts its element to the first edge at
which the dispatcher can accept another query on the same credit. A stream
of one-element queries at L/8 elements a cycle opens one query every 8/L
cycles, so it needs T x L/8 credits.

The path of a matching element alone, in edges after the edge a that accepts
it, is given below.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - a+1
     - element in the lane's element FIFO, and the query's count in every
       lane's query FIFO
   * - a+2
     - first probe read, or a+3 if only the search slot of the other phase
       is free
   * - a+18
     - match decision (a+19 after a late start)
   * - a+23
     - product in the product FIFO
   * - a+24
     - product popped into the adder, if the accumulator is free
   * - a+27
     - sum written, element finished
   * - a+28
     - query closed, partial in the lane's partial FIFO
   * - a+29
     - reducer starts the query and pops the partials of every lane
   * - a+31
     - a new query can be accepted on the credit
   * - a+29+3L
     - score first offered (a+41 at four lanes)

An isolated query therefore holds its credit 31 cycles. While ``sc_tready``
stays high, the credit of every query is free 3L - 2 edges before its score
is taken, which lets a testbench measure T from the ports.

Each lane closes the queries at the head of its query FIFO one a cycle,
including every query that gave it no element, for which it pushes +0. A
close and a product pop exclude each other, and neither can take place
while an add is in the adder. A matching element takes the accumulator for
four cycles (the pop and three adder cycles) and every query takes one
close cycle. In a stream of one-element queries that all match, each lane
receives one element and closes L queries in every 8 cycles, so its
accumulator is busy 4 + L cycles in 8.

In a steady stream at L/8 the elements of a lane arrive 8 cycles apart. The
search slot of the arriving phase still holds the element before, so every
search starts one cycle late and decides at a+19. At three and four lanes
the accumulator is free by the time the product arrives, and T is 32
cycles.

The start of a burst is longer. When 2L queries arrive back to back at an
idle engine, lane k takes queries k and k+L, L cycles apart. It closes
query k at the 28th edge after its acceptance, then closes the L - 1
queries that follow, which gave it no element, one a cycle, and only then
pops the product of query k+L, which has been waiting since about the 24th
edge after that query's acceptance. Query k+L closes at the 32nd edge after
its acceptance, and T is 35 cycles at every lane count. Later elements of a
longer burst wait in the element FIFO for a search, and they hold their
credits longer only while both searches of the lane are busy.

.. list-table::
   :header-rows: 1

   * - lanes
     - accumulator cycles in 8
     - T alone
     - T in a steady stream
     - T at a burst
     - credits at L/8, steady
     - credits at L/8, burst
   * - 3
     - 7
     - 31
     - 32
     - 35
     - 12
     - 14
   * - 4
     - 8
     - 31
     - 32
     - 35
     - 16
     - 18
   * - 5
     - 9
     - 31
     - none
     - 35
     - none
     - 22

At five lanes a stream of one-element queries that all match needs nine
accumulator cycles in every eight, so no depth lets it reach L/8. The lanes
fall one cycle behind in every eight until the credits hold the stream,
which then runs at 8/9 of L/8. This is a limit of the lane count. A miss
takes the accumulator for one cycle instead of four, so at five lanes such
a stream reaches L/8 only while at most two thirds of its elements match.
Queries of two or more elements need fewer closes and are not limited.

The second testbench (``tests/sdp_depth_tb.sv``) measures T from the ports
in its ``stream`` run. In run depth-1, at four lanes, the longest hold was 35
cycles after a burst of eight queries and 32 cycles over the first 2,000
queries of a stream at L/8, equal to the derived values. In run depth-2, on
copies of the RTL built with three and five lanes and the depths of 17 and
27, the same run measured 35 and 32 cycles at three lanes, and 35 cycles
after the burst at five lanes, where the stream reached 0.8912 of L/8, the
accumulators' limit of 8/9.

Depth
~~~~~

The depth covers T at a burst, at L/8, and 8 more cycles in which the
reducer may pause with the score FIFO full. ``sdp_top`` derives it from
``LANES`` as

   Q = ceil(L x (CREDIT_HOLD + PAUSE_MARGIN) / 8), with CREDIT_HOLD = 35,
   the credit hold T at a burst, and PAUSE_MARGIN = 8.

.. list-table::
   :header-rows: 1

   * - lanes
     - CREDIT_HOLD
     - Q
     - hold carried, 8Q/L
     - pause margin at a burst
     - pause margin, steady
   * - 3
     - 35
     - 17
     - 45.3
     - 10.3
     - 13.3
   * - 4
     - 35
     - 22
     - 44
     - 9
     - 12
   * - 5
     - 35
     - 27
     - 43.2
     - 8.2
     - none

The burst margin is a bound. Only the second element of each lane holds 35
cycles, and a burst is followed by queries at L/8 at most, so that the burst
takes the first 2L slots of the stream. The pause testbench
(``tests/sdp_pause_tb.sv``) measures this case. With the score FIFO full, it
holds the reducer from the edge at which the reducer could start the burst's
first query, and it lengthens the pause one cycle at a time. In run depth-2
STALLS first rose at a pause of 15, 14 and 13 cycles at three, four and five
lanes, so the depth carries 14, 13 and 12 cycles. At five lanes every third
query of that stream misses, because a stream in which every query matches
cannot reach L/8 there. When the stream starts at L/8 only after the burst,
the engine holds 2L(1 - L/8) queries more than that rate. STALLS then first
rose at 5, 6 and 7 cycles, so after such a burst the depth carries less than
the full pause margin.

The steady margin holds to the cycle. The ``stream`` run pauses the reducer
for 8Q/L - 32 cycles (12 at four lanes) in every 201 cycles of the stream's
second half and requires STALLS to stay 0. A copy of the RTL with 21 credits
stalls there.

Q need not be a power of two. Every pointer that Q sizes (the lanes' query
and partial FIFOs and the reducer's descriptor FIFO) wraps from Q - 1 to 0,
as the score FIFO's pointers do, and every count of open entries, the
credit count among them, runs from 0 to Q. The pointer codes from Q up are
never reached, but reads are still clamped to entry Q - 1 so that every code
selects an entry. At four lanes the depth of 22 removes 10 of the 32 entries
of release 1.0.

The score FIFO keeps 3L + 1 entries, one for each cycle that a slot is held
when ``sc_tready`` stays high. The reducer can start a query in every cycle,
and its starts come in runs, for example one a cycle after a pause of the
score stream. A depth sized by the average rate of L/8 would hold such runs
back and return their credits late.

Arithmetic
----------

The arithmetic rules (exact products, subnormal operands, round to nearest
even, flushing of sums, zeros of unlike sign, the quiet NaN 0x7FC00000) are
stated in Beihai-SDP interface, section Function, and are not repeated here.
The multiplier and every adder of the lanes and the reducer follow them. The
adder has no reset, no valid and no enable, and its three-cycle latency is
fixed, so the accumulator and the reducer time their operands by counting.

The adder's three stages are split for the 1.1 GHz grade as follows.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - into the first registers
     - special operands, the exponent difference and its order, the
       alignment shift and the sticky bit of either order, and the order of
       the mantissas
   * - into the second registers
     - the swap by exponent, or by mantissa where the exponents are equal,
       the alignment, and the add or subtract
   * - into the sum register
     - leading zeros, normalisation, rounding to nearest even, flushing and
       packing

Special results travel as two flags (quiet NaN, and the sign of an
infinity) and are packed at the end.

List load and mode changes
--------------------------

The rules that are seen at the ports are in Beihai-SDP interface, section
Load and query. The implementation follows them as described below.

* ``qry_tready`` and ``ld_tready`` are both registers, and the choice between
  them is made on registered state, so they are never high in the same
  cycle. A combinational path from ``ld_tvalid`` to ``qry_tready`` would have
  about 70 ps after both port budgets (see Port budgets) and is not used.
* ``ld_tready`` rises once the skid buffer is empty, no query is open,
  every lane is idle and a cycle has passed since the last element went to
  a lane, because a lane's idle flag shows a push one cycle late.
* At the first beat the loader copies LIST_LEN into the active length.
* Beat k is written into word k of every lane's index and value SRAM in one
  cycle. The load bus is registered once in the loader and once more in each
  lane before ``wd_in``. Word 0 is also kept in the loader's copy.
* After the data beats the loader writes padding (index 0xFFFFFFFF, value 0)
  into every remaining word, so a load always takes 256 write cycles. Beats
  past the count are accepted and dropped until ``ld_tlast``.
* ``qry_tready`` stays low until ``ld_tlast`` has been accepted and the 256
  writes are done, so an excess beat, or the first beat of the next packet,
  can never change the list while a search runs.
* Clearing CTRL.ENABLE drops both readies from the edge after the write's.
  Elements already accepted finish, and an open query stays open until
  ENABLE is set again.

Register port
-------------

``sdp_cfg_port`` registers each request at a rising edge of ``cfg_clk`` into
its request, write, address and data holding registers, and raises a request
level to the core. The core side takes the access from the holding registers
when the synchronized request is high, ``sdp_regs`` performs it, and the core
side raises an acknowledge level, with the read data held, until the request
level falls. The front end raises ``cfg_ack`` when it sees the acknowledge and
drops it after the acknowledge falls. All register state is in the core
domain.

The core side takes no request at its first edge after a reset, so the
request level that it takes was sampled no earlier than the release (see
Power-up). A core reset drops an access that has been taken but not yet
performed, and the access is taken again after the reset, since the request
level is still high. An acknowledge that is already high stays high through
a core reset until the request falls, so a performed access is never
repeated.

A LIST_LEN write is clamped on the whole 32-bit written value, so any value
above 512 stores 512 (a write of 1024 stores 512, not the 0 of its ten low
bits).

The holding registers for write, address and data are not reset. A
configuration reset therefore cannot change an access that the core is
performing, so a write reaches the core intact or not at all.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - use
   * - ``clk``
     - 1.0 ns (1.0 GHz), or 0.909 ns (1.1 GHz) at the faster grade
     - 10 ns (100 MHz)
     - core, three streams, 15 scan chains
   * - ``cfg_clk``
     - 4.0 ns (250 MHz)
     - 10 ns (100 MHz)
     - register port front end, one scan chain

The clocks are asynchronous to each other in both modes, and there are no
generated clocks. The setup uncertainty is 30 ps and the hold uncertainty
8 ps on every clock. Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0,
and mode ``shift`` holds both at 1.

Each clock has one tree from its pin on the south edge. The tree of ``clk``
is the clock structure below, and that of ``cfg_clk`` the tree builder's.

Clock structure
~~~~~~~~~~~~~~~

The tree of ``clk`` is built by the tree stage's own script
(``flow/clock_structure.tcl``) on the placement, and every place in it is
computed from the sinks. About 12,000 registers and 304 clock gates hang on
``clk``. A register passes five cells from the pin, whether it is gated or
free-running, and no cell of the tree drives only one other cell of the
tree.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - place and load
   * - root
     - one BUFx24
     - at the mean place of all the registers, fed over the pin's own wire
   * - taps
     - four BUFx24
     - on an H about the root, at the registers' mean distance from it on
       each axis, one for each quarter, so that the four paths from the root
       have equal length
   * - drivers
     - 21 BUFx16f to BUFx24 on route-50
     - below each tap, at the centre of their loads, each loaded to at most
       50 fF at SS in the estimate
   * - gates and fanout buffers
     - the gates with leaves, and BUFx12f fanout buffers
     - a fanout buffer stands where a gate stands, for free-running leaves
       and for the gates that drive their registers directly, each loaded to
       at most 35 fF
   * - leaves and small gates
     - BUFx8 to BUFx24 leaves, and the gates of at most 24 registers
     - a leaf at the centre of its registers, loaded to at most 34 fF
   * - registers
     -
     -

A group of loads is split into as few parts of equal size as keep each
part's estimated load (pin capacitance and 0.17 fF per um over a Steiner
estimate) under its limit. Each cut is taken across either axis near the
equal share, where the two boxes are smallest. A gate drives far less than a
buffer of its size, so a gate whose leaves would load it over 20 fF, such as
the loader's gate whose registers run along the channels, stands a level
higher on its tap and drives fanout buffers beside it. Every register then
still passes five cells. The buffers are LVT. At SS a BUFx24 takes 35 to
50 ps a stage, and LVT took 54 ps off the registers' mean arrival in the
stage's estimate (record Clock structure, in runs/), for about 2 uW more
leakage at TT.

The cells' sizes then trim the arrival. The drivers and the gates on the
taps, then the gates with leaves and the fanout buffers, then the leaves
and the small gates each take the size whose registers' mean arrival at SS
and FF comes nearest the mean of all the registers of ``clk``, with every
pin of their input and output nets under the 50 ps slew aim. A gate is
trimmed up to ICGx5 only, because the larger ones load their driver nearly
three times as much. The slew round of Clock-network slew runs after the
SRAM clocks, the write-data delays and the spare cells.

The structure's limits hold at sign-off: at most six cells from the pin to
any register or SRAM clock pin, gates included and the write data's delay
buffers aside, and no buffer whose only load is one other cell of the clock
network, apart from the buffers beside the SRAM pins and the write data's
delay buffers, with the leaf whose registers a delay buffer takes over
whole. ``make check-clock-structure`` holds both on the final layout.

The router puts the trunk (the pin's net, the root's net and the taps'
nets) on M6 and M7, with stubs on M2 to M5 at the pins. The router has no
layer range for one net, so the clock layers of every clock net stay M4 to
M7. The taps' arrivals are measured on the final layout's extraction
(record Clock structure).

``cfg_clk`` keeps release 1.5's tree: a root and five leaves from the tree
builder, over 78 registers beside its pin.

SRAM clocks
~~~~~~~~~~~

Each SRAM is clocked through a clock gate of its own, placed beside the
SRAM's clock pin and driving a buffer beside the pin, which takes the edge
(an SRAM clock pin loads about 25 fF, which ICGx5 drives in about 65 ps at
SS). Each gate is fed from its own lane's branch, so that the SRAM clock
shares its path with the probe-loop registers. The index SRAM's gate hangs
on the driver that feeds most of its loop and read registers, beside their
gates and fanout buffers, so that the SRAM clock passes as many cells as
those registers. The value SRAM's gate hangs a level higher, on that
driver's tap, for its early window; this is the one exception to equal
paths. Gate and buffer then take the sizes that bring the SRAM nearest its
target at SS and FF with every pin of the feed's net, the gate's and the
buffer's under the 50 ps aim.

Each SRAM's clock is aimed at the mean arrival of its probe-loop and read
registers alone, the registers of the lane that drive its address and
control pins or take its read data. The load's write registers
(``load_index``, ``load_address``, ``load_active`` and ``load_value``) are
left out of that mean, so that their own clocking does not move the SRAM
clock. Each SRAM is aimed at the middle of its window at SS and at FF (see
SRAM clock windows), each corner's offset counted against the window's half
width, and the gate may take an RVT size where every LVT size is early. The
value SRAMs are aimed 46.0 ps early at SS and 23.2 ps early at FF: every
SRAM input needs 50 ps of hold, and the value SRAMs' input and read paths
have over 400 ps of setup slack to give. The index SRAMs are aimed 1.2 ps
early at SS and 3.2 ps late at FF, since an early clock there comes off the
probe loop. The gates and buffers are sized twice, once beside the
structure's first trim and again after the slew round, because the
write-data delays, the spares and the slew round move the lane registers.
Sized once, lane 0's index SRAM came 4.5 and 4.6 ps early at FF at
sign-off, just outside its window (layouts route-47 and route-48b).

Write-data clock
~~~~~~~~~~~~~~~~

The index SRAMs' write data cannot take an early clock, so the registers
that drive it (``load_index``) are clocked late instead. They are not in the
probe loop, and they keep over 400 ps of setup slack. After the SRAM clocks
are joined to the tree, every leaf net that clocks ``load_index`` registers
gets a buffer in front of their clock pins, or two or three where one is not
enough. The delay aims at the worst hold miss of the leaf's registers at
``wd_in`` plus 10 ps. It is bounded by the hold slack of the load bus into
the same registers less 10 ps, so that no miss moves upstream, and each
buffer is sized to keep the registers' clock slew under the 50 ps aim.

The ``load_index`` registers are also port registers of the list load, so
their delay is bounded as well by the port-register skew of 30 ps from the
mean. The bound is set once for the clock structure as a number in the tree
stage: the latest of them stays within 28 ps of the port registers' mean at
SS in the stage's estimate. On layout route-45, with a bound of 22 ps, the
stage's estimate put the latest 21.9 ps after the mean and sign-off's
extraction without derates 16.2 ps, so the estimate reads about a quarter
wider than sign-off. A bound of 28 ps therefore lands about 21 ps after the
mean at sign-off, and a later layout that drifts by the clock-arrival
check's 5 ps stays under 30 ps. The bound no longer reads the clock-arrival
reference table, which is a check input only, so that writing the table
cannot change the next build's tree. On layout route-50 the delay took
9 buffers, and the write data 128 hold cells.

The clock-pin slew limit is 60 ps at TT, and the port registers sit within
30 ps of the mean clock arrival. The port registers' insertion of release
1.6 is the reference that the project's clock-arrival check holds later
layouts to, within 5 ps at SS and FF on ``clk`` and on ``cfg_clk``, since a
top level balances to it (``checks/release_1.6_clock_arrivals.txt``,
written by ``make clock-arrivals-reference`` from layout route-50). On layout
route-50 sign-off run signoff-30 measured 35.1 ps at TT, a clock skew of
38.1 ps and a port register skew of at most 27.9 ps at 0.909 ns.

Clock-network slew
~~~~~~~~~~~~~~~~~~

Every pin of the clock network is held to 60 ps at SS, TT and FF in both
modes: the clock ports, tree buffers, clock gates, the buffers beside the
SRAM pins, the write-data delay buffers, and the register and SRAM clock
pins. The SRAMs' Liberty allows 227 ps at their clock pins, so the limit is
the specification's own. Both modes' constraints set it with
``set_max_transition 60 -clock_path`` on every clock, so that sign-off's
electrical check reads it, and the project's clock-slew check
(``make check-clock-slew``) measures it on the final layout's extraction at
each corner and mode. In mode ``shift`` the check lifts the case analysis on
``scan_en`` and ``test_mode``, since the cells and loads are those of
``func``, and it fails a pin that has no slew.

The constraints set the clock-path limit only once the tree is built,
because before it the limit on the ideal clock nets moved the
timing-driven placement, and the tree builder took it for its own bound
(run record Spare cells and clock edges). After the tree every driver of the
network, traced from the clock ports, takes the next size up while its
output or a pin that it drives is over 50 ps at SS in the stage's estimate,
and a gate at its largest size would take a buffer below it. The clock
structure's limits and the trim keep every net under the aim before that
round, so on layout route-50 the round upsized three buffers and put no buffer below a gate.

On release 1.6's layout (run route-50) the check read a worst pin of
51.8 ps at SS, 39.5 ps at TT and 36.4 ps at FF, in both
modes, with no pin over 60 ps.
On release 1.5's layout (run route-41) the check read a worst pin of
57.4 ps at SS, 47.4 ps at TT and 44.4 ps at FF, in both modes, with no pin
over 60 ps. The worst is the input of a leaf buffer below a reducer gate,
driven over 23 um by a BUFx24 at its largest size. The SRAM clock pins read
at most 32.3 ps at SS and the clock gates' outputs 49.9 ps. On release 1.4's
layout (run route-34) the same check read 158.5 ps at the lane 1 index
SRAM's gate and 119.0 ps at its pin, with 16 pins over 60 ps at SS.

Clock gates
~~~~~~~~~~~

Every register group that holds its value in most cycles of the sustained
workload has a clock gate, enabled by the condition that already loads it,
and each SRAM has a clock gate enabled by the condition that drives its
``ce_in``. A gate is an ICG cell instantiated through ``sdp_clock_gate``.
Every caller ORs its synchronized reset into the enable and connects
``scan_en`` to ``test_enable``, so that scan shift clocks every register and
SRAM, while ``ce_in`` and ``we_in`` stay low in shift. The RTL instantiates
each gate at the smallest size. The tree stage sizes a gate that drives its
registers directly by their count (up to 4, 10 and 16 registers for ICGx1 to
ICGx3, ICGx4 above) and a gate with leaves by their number, and the clock
structure's trim then sizes both to the arrival (see Clock structure). The SRAMs'
gates are sized to their targets, as above. A gate changes no cycle of any
unit, and the query depth Q stays 22.

The table lists the gates at four lanes, the registers behind them and
their enable duty, the share of cycles after reset in which the enable is
high, on the locked testbench's sustained workload at 0.909 ns (``make
check-gates``, 9,252 cycles). Rows marked with a lane count are repeated in
every lane. ``make check-gates`` holds each class to a bound a little above
these figures.

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - registers behind them
     - enable
     - duty
   * - lane, list load registers
     - 1 a lane
     - 104 a lane
     - ``load_write``
     - 2.8%
   * - lane, element FIFO entries
     - 2 a lane
     - 48 each
     - write of the entry
     - 5.4% for each entry
   * - lane, search state
     - 2 a lane
     - 76 each
     - start or continue of that search
     - 43.2%
   * - lane, search read data
     - 1 a lane
     - 64
     - read issued
     - 86.5%
   * - lane, index SRAM clock
     - 1 a lane
     - the SRAM
     - ``ce_in``
     - 89.2%
   * - lane, value SRAM clock
     - 1 a lane
     - the SRAM
     - ``ce_in``
     - 8.2%
   * - lane, read registers
     - 1 a lane
     - 17
     - ``decide_match``
     - 5.4%
   * - lane, multiplier operand, product and result stages
     - 3 a lane
     - 30, 30 and 32
     - ``read_match``, ``operand_match``, ``product_match[0]``
     - 5.4%
   * - lane, product FIFO entries
     - 4 a lane
     - 34 each
     - write of the entry
     - 2.7% for each entry
   * - lane, adder
     - 1 a lane
     - 143
     - a product issued or in the adder
     - 16.2%
   * - lane, accumulator
     - 1 a lane
     - 89
     - close, issue, skip or sum
     - 59.4%
   * - lane, query FIFO entries
     - Q a lane
     - 8 each
     - write of the entry
     - 2.0% for each entry
   * - lane, partial FIFO entries
     - Q a lane
     - 48 each
     - write of the entry
     - 2.0% for each entry
   * - loader
     - 1
     - 202
     - load grant, load active or write
     - 2.8%
   * - register file and counters
     - 6
     - 177
     - each register's or counter's update
     - 0.0% to 43.2%
   * - reducer, descriptor FIFO entries
     - Q
     - 18 each
     - write of the entry
     - 2.0% for each entry
   * - reducer, operands, tag and match counts
     - 1
     - 208
     - start of a query
     - 43.2%
   * - score output, tag and match count of each entry
     - 3L + 1
     - 32 each
     - write of the entry's tag
     - 3.3% for each entry
   * - score output, score of each entry
     - 3L + 1
     - 32 each
     - write of the entry's score
     - 3.3% for each entry

At four lanes this makes 304 gates (115 before release 1.3): 18 + 2Q in
each lane, and Q + 2(3L + 1) + 8 outside them. Registers that load in most
cycles stay on the free-running clock: the searches' compare registers, the
dispatcher, the reducer's adder chain and the score output register, whose
enable is high whenever ``sc_tready`` is.

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - crossing
   * - request level
     - cfg_clk
     - clk
     - two-flop synchronizer
   * - acknowledge level
     - clk
     - cfg_clk
     - two-flop synchronizer
   * - write, address, write data
     - cfg_clk
     - clk
     - held, sampled after the synchronized request (mux-hold)
   * - read data
     - clk
     - cfg_clk
     - held, sampled after the synchronized acknowledge (mux-hold)
   * - ``rst_n``, ``cfg_rst_n``
     - port
     - own clock
     - three-stage reset synchronizer

The write, address and data registers are stable from before the request
level rises until the acknowledge is seen low, and the read data is stable
from before the acknowledge rises until the request falls. The
synchronized level follows a held bus by at least two edges of the
receiving clock, so the paths between the clocks are bounded in both directions to one period
of the faster clock (1.0 ns) instead of being timed as synchronous paths,
which keeps each held bus well ahead of the level that qualifies it. They
have no hold check, because the first synchronizer stage takes any phase.
Each reset port is bounded to two periods of its own clock, and the path of
``cfg_rst_n`` into the first stage of its synchronizer to half a core period
after its input delay (section Power-up).

Resets
------

``rst_n`` clears the core and ``cfg_rst_n`` the register port front end.
What each clears, and what a reset of one domain alone does to a register
access, is given in Beihai-SDP interface, section Resets.

Each reset port is sampled by its own synchronizer of three plain flops on
its own clock. The port's level is shifted through the three stages on both
edges of the reset, so assertion and release both take three clock edges,
and no flop is asynchronously reset. The synchronized reset is active high
and used as a synchronous reset by the logic behind it, so every other flop
is a plain flop that can become a scan flop. It is also ORed into every
clock gate enable of its domain, so a reset reaches flops behind a closed
gate. The raw port forces its handshake outputs low at once (``qry_tready``,
``ld_tready`` and ``sc_tvalid`` by ``rst_n``, ``cfg_ack`` by ``cfg_rst_n``),
so no port accepts a transfer while the logic behind it is in reset. With
``test_mode`` at 1 each synchronized reset is the inverted port directly, and
the synchronizers, which are not scan flops, are bypassed.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset that falls just after a clock edge is sampled by the first stage at
the next edge, up to one period later. It reaches the third stage two edges
after that, and the synchronous reset clears the logic at the fourth edge.
The port must stay low until then, because its gating of the handshake
outputs must not be released before the registers behind them are cleared.
A reset therefore lasts at least four periods of the clock it must clear.

For ``cfg_rst_n`` that is 4 x 4.0 ns = 16 ns. For ``rst_n`` its own clock
needs 4 ns. The core side of the register handshake does not lengthen it,
because a core reset never loses a request and never repeats a performed
access (see Register port). The specification still sets 16 ns for
``rst_n``, the same figure as for ``cfg_rst_n``, so that one minimum serves
both resets and a reset of both domains together. Both clocks must run
during a reset.

Power-up
~~~~~~~~

At power-up every flop holds an unknown value, among them the request level
of the front end, its holding registers and both stages of the request
synchronizer in the core. The resets come in the order that Beihai-SDP
interface, section Resets, gives: each is low for at least 16 ns, and
``rst_n`` is released only after ``cfg_rst_n`` has been low for at least
16 ns. Both asserted together for 16 ns is the shortest case of that order.

The core takes no request at its first edge after a reset. The first level
that it can take is the one that the request synchronizer samples at the
edge at which the core's synchronizer releases, the third ``clk`` edge
after ``rst_n`` rises, and the core takes it two edges later. So an earlier,
unknown sample never starts an access with holding registers that were
never written, nor clears or steps the counters.

That first sample must find the level that the configuration reset has
cleared. Let ``cfg_rst_n`` fall at 0 ns and ``rst_n`` rise at t of 16 ns or
later, at the ports, and let T be the ``clk`` period. D_cfg is the delay of
``cfg_rst_n`` to the first stage of its synchronizer, R that of the request
level from its ``cfg_clk`` edge to the first stage of the request
synchronizer, each with the flop's setup, and D_core the delay of ``rst_n``
to the first stage of the core's synchronizer.

* The first stage takes the fall at the first ``cfg_clk`` edge after D_cfg,
  at most D_cfg + 4 ns, and the configuration reset clears the request level
  at the fourth edge, at most D_cfg + 16 ns. The cleared level is at the
  request synchronizer by D_cfg + 16 ns + R.
* The core's first stage takes the rise no earlier than t + D_core, and the
  core is released at the third edge, no earlier than t + D_core + 2T. The
  request synchronizer samples at that edge.
* The cleared level is therefore sampled if D_cfg + R < t - 16 ns + D_core +
  2T, and in the shortest case, t = 16 ns, if D_cfg - D_core < 2T - R.

The constraints bound R to one core period (section Clock domain crossings)
and D_cfg to half a core period after the port's input delay, which counts
from the registers' mean ``cfg_clk`` arrival. D_core needs no lower bound,
since a later release only adds margin, and counts as 0. That leaves half a
core period, 454.5 ps at 1.1 GHz and 500 ps at 1.0 GHz, less the skew of the
edges involved: the ``cfg_clk`` arrival at the request flop after that at
the first stage, and the ``clk`` arrival at the core's first stage after
that at the request synchronizer, each with the corner's derates.
``make reset-paths`` measures them on the final layout. On route-52 (run
rst-1) the skew is 55.8 ps at SS and 31.9 ps at FF, which leaves at least
398.7 ps at 1.1 GHz and 444.2 ps at 1.0 GHz on the bounds alone. The
layout's own paths, D_cfg of 44.8 ps and R of 170.8 ps at SS, leave
1,546.6 ps at 1.1 GHz.

The project's four-state reset check (``make check-xreset``) applies both
resets at 16 ns from an unknown start. On the frozen RTL and on the netlist
of the signed-off layout (run route-17, and run route-22 of release 1.2) it
found no unknown control output in 257 core and 64 configuration samples.

Scan
----

Every flop except the reset synchronizers' becomes an SDFHx1 scan flop. The
SDFHx1 has only a QN output, so each chain inverts once a flop. There are 16
chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. Fifteen are on ``clk``,
balanced within 10% of their mean length, and one is on ``cfg_clk``. Chains
are stitched by location after the first placement, each over a strip of the
core. Once the clock tree is built, each chain is reordered within its own
flops: its clock leaves go in bands of 5 ps of arrival from latest to
earliest, each leaf's flops together and by nearest neighbour, so that a
shift path rarely captures on a later leaf than it launches. A chain keeps
its ports and its last flop, which is never a synchronizer's first stage.
``scan_en`` at 1 turns every clock gate on and holds the SRAMs' ``ce_in``
and ``we_in`` low, so a shift never reads or writes the lists.

A chain's first flop is a port register, and it must sit near the mean
clock arrival (see Clocks and modes). The index SRAMs' write-data registers
are clocked late on purpose, and a plain late-to-early order would start the
chains that hold them on one of them. Each chain therefore starts on the
latest leaf within 15 ps of the mean arrival, and the later leaves follow
it.

The spare flops (see Spare cells) join the chain of their nearest flop
before the chains are reordered. Release 1.5's layout (run route-41) has
12,122 flops, of which 12,116 are scan flops on 16 chains: 15 of 798 to 809
flops on ``clk`` and one of 75 on ``cfg_clk``. A full shift takes 809 cycles
of 10 ns.

The signed-off layout of release 1.2 (run route-22) has 12,054 flops, of
which 12,048 are scan flops on 16 chains: 15 of 798 or 799 flops on ``clk``
and one of 75 on ``cfg_clk``. The six others are the reset synchronizers. A
full shift therefore takes 799 cycles of 10 ns. Release 1.1 (run route-17)
had 12,461 flops and chains of 825 or 826. These figures come from the project's
floorplan and scan shift checks (``make checks``) on that layout, and the
scan shift simulation delivered every chain's pattern after exactly its
length.

Cell list
---------

Synthesis and the layout's repairs may use every cell of the kit that the
flow's cell list does not bar, and each entry of that list gives its reason.
The small sizes of the inverting gates (the xp sizes of INV, NAND, NOR, AOI
and OAI) and the complex gates that exist only in those sizes are admitted,
although the platform's stock list bars them to ease congestion. Seven of
them stay barred: the weakest size of six gates whose next size up has the same
footprint (INVxp33, NAND2xp33, AOI21xp33, AOI22xp33, OAI21xp33 and
OAI22xp33), which saves no area and only drives less, and OAI31xp67, whose
edge pin left the only markers of detailed routing in the trial layouts.
The delay cells (HB) serve hold repair alone. The measurements behind the
list are in the run record Small cell sizes admitted (run cells-1, in
runs/).

Spare cells
-----------

The block carries a tied-off reserve of spare cells for metal-only repair.
A logic fault found after the masks are made can then be mended by new
metal layers alone, where it would otherwise need new base layers under all
sixteen engines. The spares serve no function until such a change connects
them, and the project counts them apart from the cells of the function.

The spares stand in clusters of one mix, about 1% of the placed cells, so
that every row site lies within 25 um (Manhattan distance) of a cluster's
centre, the SRAM channels and the probe-loop and query FIFO regions
included. The mix is the most used master of each class in the fan-in cones
of the control registers of release 1.4's final netlist (layout route-34),
generated by ``make spare-mix``:

.. list-table::
   :header-rows: 1

   * - cell
     - in a cluster
   * - INVxp67_ASAP7_75t_R
     - 2
   * - BUFx3_ASAP7_75t_R
     - 1
   * - NAND2xp5_ASAP7_75t_R
     - 2
   * - NOR2xp33_ASAP7_75t_R
     - 2
   * - AOI21xp5_ASAP7_75t_R
     - 1
   * - OAI21xp5_ASAP7_75t_R
     - 1
   * - XOR2xp5_ASAP7_75t_R
     - 1
   * - SDFHx1_ASAP7_75t_R, the chains' flop
     - 2
   * - TIELOx1_ASAP7_75t_R, the tie
     - 1

Every gate input and each flop's data input is tied low through the
cluster's tie cell, and the gate outputs are left open. The cells are named
``spare_N_KIND_M`` and placed at fixed sites in the gaps of the placement
once the clock tree is built, the rest of each cluster round its first cell.
The gates and ties are dont_touch. A dont_touch flop would stop the tree
builder, so the flops stay free: each takes the nearest leaf of the core
tree and shifts after the chain flop nearest to it, since a flop without a
clock fails sign-off's constrained check and one off the chains breaks full
scan. Spares placed before the tree moved its insertion by 19 ps and more,
which a drop-in cannot take (run record Spare cells and clock edges).

The synthesized netlist and the spares must stay within the starting
utilization of 56% within half a point. On release 1.5's layout (run
route-41) 34 clusters of 13 cells take 442 cells and 49.6 um2, 1.17% of the
37,648 other placed cells, and every row site lies within 24.1 um of a
cluster. The start is 55.97% without them and 56.26% with them. The
project's floorplan check holds the mix, the ties, the open outputs, the
fixed places, the share and the reach on the final layout. The spares take
0.090 mW at 1.1 GHz and 0.082 mW at 1.0 GHz, nearly all in their clocked
flops (runs signoff-27 and signoff-28). How a metal-only change uses them is
in Beihai-SDP integration, section Metal-only ECO.

Vt
--

The specification's rule is that LVT is unrestricted, SLVT is allowed on
the paths that need it up to 35% of the cells, a limit set by the die's
leakage budget, and RVT is used where it recovers leakage. The design was
planned as LVT throughout, with the other two flavours used on those terms.

As built, most cells are RVT. Synthesis and the timing repair of the layout
flow choose the flavour of each cell by slack and leakage, and they chose
RVT wherever the slack allowed, which is most of the design and nearly all
flops. LVT remains on the clock gates (the wrapper instantiates
ICGx1_ASAP7_75t_L) and on cells of the tighter paths, and SLVT on a few
percent of cells. This departs from the planned LVT mapping but stays
within the rule. LVT is not limited, the SLVT share is far below 35%, and
RVT stands only where the slack allowed it, which is the use that the rule
gives it.

Synthesis and the repairs still take SLVT wherever it helps a little. The
ECO stage therefore applies the rule's first clause itself: every SLVT cell
whose output keeps more than 40 ps of setup slack at SS becomes its LVT
twin, which has the same footprint and pins, so no wire moves. Where a path
then falls below 10 ps, or below its slack before the swap if that was
less, its swapped cells get SLVT back, once after the swap and again after
the hold repair on the extracted result. On the layout of release 1.2 this
took SLVT from 6.5% of the cells to 0.9% and the standard-cell leakage at TT
from 19.1 uW (release 1.1) to 12.5 uW (run signoff-14).

.. list-table::
   :header-rows: 1

   * - source
     - RVT
     - LVT
     - SLVT
   * - synthesis of release 1.1 at four lanes (run synthesis)
     - 56.6%
     - 39.5%
     - 3.8%
   * - signed-off layout (run route-17, ``check-vt``)
     - 86.5%
     - 9.3%
     - 4.2%
   * - synthesis of release 1.2 at four lanes (run record Release 1.2)
     - 52.6%
     - 41.2%
     - 6.2%
   * - signed-off layout of release 1.2 (run route-22, ``check-vt``)
     - 83.6%
     - 15.5%
     - 0.9%

Floorplan
---------

Outline
~~~~~~~

The core area is the standard-cell area of the synthesized netlist plus the
macro area, divided by the starting utilization of 0.56, in a rectangle 1.4
wide to 1 tall, rounded to whole sites (0.054 um) and rows (0.270 um). The
die adds a margin of 40 sites and 8 rows (2.16 um) on every side for the pin
wires. The macro area at four lanes is 4 x (16.72 + 8.36) x 42.0 =
4,213.4 um2, and the die-area goal is at most 18,250 um2.

The outline of release 1.4 is derived from the netlist of the frozen RTL
(commit fd76a83) and frozen with it. The standard cells of that netlist take
5,335.1 um2 by their footprints in the layout views, and with the macros the
netlist takes 9,548.6 um2 (the areas added before rounding). The core target
is therefore 9,548.6 / 0.56 = 17,051 um2. A 1.4 : 1 rectangle of that area
is 154.50 um wide, which rounds to 2,861 sites, and the target over that
width rounds to 409 rows.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 154.494 x 110.430 um, 2,861 sites by 409 rows, 17,060.8 um2
   * - aspect
     - 1.3990
   * - die
     - 158.814 x 114.750 um, 18,223.9 um2
   * - starting utilization
     - 55.97%

The floorplan script derives the outline from the netlist that it reads and
prints it beside the frozen one. It keeps the frozen sites and rows for every
later netlist and prints the utilization that the netlist gives in them. The
project's floorplan check holds the outline to an aspect of 1.4 within 1% and
the starting utilization to 56% within half a point. On the first layout of
the outline (run route-28) it found an aspect of 1.3990, a start of 55.97%
and 63.7% of the core used by cells, taps and macros after routing, with no
item listed.

Release 1.1's outline of 2,908 sites by 415 rows (core 157.032 x 112.050 um,
die 161.352 x 116.370 um, 18,776.5 um2) was frozen with its RTL and kept by
releases 1.2 and 1.3 as drop-ins. The gated netlist of release 1.3 filled
that core to only 54.27%. Release 1.4's die is 552.6 um2 (2.9%) smaller,
which is 8,842 um2 on the sixteen engines.

SRAM row and channels
~~~~~~~~~~~~~~~~~~~~~

The SRAMs stand in one row along the north edge, one slice a lane,
lane 0 at the west. In each slice the index SRAM's pins face east (R180) and
the value SRAM's pins face west (MX) across one channel, so both have
``addr_in``, ``ce_in``, ``we_in`` and ``clk`` at the channel's south mouth.
The SRAMs sit flush with the west, north and east core edges, and slices
abut pinless edge to pinless edge.

At four lanes the SRAMs take 4 x (16.72 + 8.36) = 100.32 um of the
154.494 um core width. The remaining 54.174 um makes four channels of
13.543 um (14.178 um on release 1.3's outline). The channel is what the row
leaves, and a floorplan at another lane count is redrawn. The SRAMs keep a
halo of 1.08 um for their pin wires, so the rows in a channel are 11.29 to
11.34 um long.

The channel carries the SRAM pin wires, the read-data and address registers
of the probe loop, the load bus registers of the lane and the hold buffers of
the SRAM inputs. Its utilization is watched on its own, as the share of its
rows that cells fill after the clock tree.

.. list-table::
   :header-rows: 1

   * - channel
     - route-34, release 1.4
     - route-28, release 1.4's first layout
     - route-27, release 1.3
     - route-17, release 1.1
   * - lane 0
     - 54.8%
     - 54.8%
     - 52.2%
     - 54.8%
   * - lane 1
     - 56.0%
     - 55.5%
     - 53.5%
     - 57.1%
   * - lane 2
     - 52.4%
     - 51.8%
     - 48.6%
     - 54.2%
   * - lane 3
     - 51.2%
     - 51.1%
     - 46.1%
     - 46.9%

The narrower channels hold 2.6 to 5.1 points more than release 1.3's, and
less than the 60% that was expected for them.

The floorplan uses the tap cell as the stock tap command's end cap, so the
command puts a tap at both ends of every row, and further taps every 25 um.
On release 1.4's outline every one of the 640 channel rows (160 in each
channel) took its taps that way. The floorplan script's own pass, which
places one tap in the middle of any row that the command left without one,
therefore found no row to fill (floorplan of run route-28). It stays as a
safeguard.

Each lane's probe loop is held in an inclusive region along its index SRAM's
pin edge, as tall as the SRAM and sized for half density. The floorplan
script finds the loop by query: the lane's registers in the fan-in of the
SRAM's ``addr_in`` pins, and the logic that their outputs and those pins
share. On route-28 that is 243 to 245 cells a lane, in regions about 1.78 um
wide (244 to 246 cells on route-17). Logic that the loops of two lanes share
stays free. Other cells may still sit in the region.

Each lane's search control, multiplier and accumulator sit directly
south of its slice. The dispatcher and the score FIFO sit at the west edge
between their pins, the reducer south-west between the lanes' partials and
the score FIFO, and the register block at the south edge.

Each lane's query FIFO is held in an inclusive region two thirds of the way
from the dispatcher to that lane's accumulator. The FIFO has few nets, so
without the region the placer puts it wherever room is left, which in
release 1.0 (run route-14) put two of the four at the east edge, across the
die from both the dispatcher that writes them and the accumulators that read
them. The regions were found on the first global placement of release 1.1
(run route-17) as squares of 11.8 um sized for half density, and releases
1.1 to 1.3 kept them with the outline. On release 1.4's outline the place
stage scales release 1.3's corners about the core's lower-left corner
(2.160, 2.160 um) by 2,861/2,908 in x and 409/415 in y, which gives squares
of about 11.6 um. Each held 214 cells on route-28.

.. list-table::
   :header-rows: 1

   * - lane
     - region, release 1.4 (um)
     - region, release 1.3 (um)
   * - 0
     - 35.456, 48.248 to 47.096, 59.908
     - 36.003, 48.924 to 47.834, 60.755
   * - 1
     - 79.178, 28.442 to 90.818, 40.102
     - 80.443, 28.828 to 92.274, 40.659
   * - 2
     - 72.637, 53.554 to 84.277, 65.214
     - 73.795, 54.308 to 85.626, 66.139
   * - 3
     - 94.110, 43.402 to 105.750, 55.062
     - 95.621, 44.007 to 107.452, 55.838

The closest pair, lanes 1 and 3, lie 3.300 um apart. The place stage stops
with an error when two regions overlap, because regions found again on a
first placement have overlapped once. On the first placement of the 1.1 GHz
grade's netlist the regions of lanes 0 and 1 overlapped, and 31 of lane 1's
FIFO cells were left in lane 0's region (run route-20).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west
     - query stream and score stream
     - 133
   * - north
     - list load, placed above the channels
     - 131
   * - south
     - register port, clocks, resets and test ports
     - 111
   * - east
     - none
     - 0

Every pin keeps the edge, layer, size and order along the edge that it had
in releases 1.1 to 1.3, and stays on the die's edge. The pin rule below
gives its place on release 1.4's edges.

On the west and south edges a pin's distance from the core's lower-left
corner along the edge is scaled by the new core's side over the old one's
(110.430 / 112.050 on the west edge, 154.494 / 157.032 on the south). The
pin then goes to the nearest routing track of its layer, at least two tracks
(0.096 um) after the pin before it. The tracks are the horizontal M4 tracks
at 0.012 + k x 0.048 um for the west edge and the vertical M5 tracks at
0.012 + k x 0.048 um for the south edge.

The list load has no lane, since every lane writes every word. Its pins keep
release 1.3's four groups, one over each channel, in release 1.3's order
within each group. Each group is spread at a pitch of four M5 tracks
(0.192 um), centred on its channel's middle. The control pins stay in lane
0's group, over the west end of the bus and nearest the dispatcher.

.. list-table::
   :header-rows: 1

   * - channel
     - pins
     - count
     - span on release 1.4's outline (um)
   * - lane 0
     - ``ld_tdata`` bits 98 to 127, then ``ld_tvalid``, ``ld_tready`` and
       ``ld_tlast`` at the group's east end
     - 33
     - 22.572 to 28.716
   * - lane 1
     - ``ld_tdata`` bits 65 to 97
     - 33
     - 61.212 to 67.356
   * - lane 2
     - ``ld_tdata`` bits 32 to 64
     - 33
     - 99.804 to 105.948
   * - lane 3
     - ``ld_tdata`` bits 0 to 31
     - 32
     - 138.540 to 144.492

The pins of the tighter interfaces and the clocks move as below, along
their edges.

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - release 1.3 (um)
     - release 1.4 (um)
   * - ``ld_tvalid``
     - north
     - 31.788
     - 28.332
   * - ``sc_tready``
     - west
     - 23.532
     - 23.244
   * - ``clk``
     - south
     - 80.700
     - 79.452
   * - ``cfg_clk``
     - south
     - 132.780
     - 130.716
   * - ``scan_in[15]``
     - south
     - 139.068
     - 136.860

``clk`` lies 0.045 um east of the die's middle (79.407 um). ``make pins``
generates the floorplan's pin table from release 1.3's table and the frozen
outline, and ``make check-pins`` fails when the committed table differs from
the rule's output. The floorplan check on route-28 found every pin on its
edge.

The load bus crosses the SRAMs on M5 to M7, above their obstructions, which
end at M4.

Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1

   * - layers
     - direction
     - use
   * - M1, M2
     - rows
     - standard-cell rails
   * - M5, M6
     - vertical, horizontal
     - straps at a pitch of 5.4 um over the core and the SRAMs, whose supply
       pins are M4 stripes
   * - M7
     - vertical
     - straps at a pitch of 10.8 um, joining M6 to M8
   * - M8
     - horizontal
     - top grid, pitch 10.8 um
   * - M9
     - vertical
     - top grid and supply pins, pitch 21.6 um

In the ASAP7 technology M6 and M8 are both horizontal, so they never cross
and no via stack can join them directly. The vertical M7 straps make that
connection, and their tracks are counted against the load bus and the
channels. At 10.8 um they take about 11% of the M7 tracks. Signals route on M2 to M7, and M8 and M9 carry only power.

Static IR drop is at most 3% on each rail. The analysis takes 1.8 mW for
each index SRAM and 1.1 mW for each value SRAM, 11.6 mW for the eight at
four lanes, and the standard-cell power from the activity of the sustained
workload.

At the first placement the worst static drop was 1.24% on VDD and 1.42% on
VSS with the timer's default activity. A pitch of 21.6 um for M7 and M8 gave
2.84% on VDD, with the worst cells in the top rows of the channels, far from
an M8 strap, so both were halved.

Sign-off run 12, on the signed-off layout of run route-17, found every
supply pin and shape of both rails connected to the M9 pins, and a worst
static drop of 1.22% (8.5 mV) on VDD and 0.88% (6.2 mV) on VSS, both at a
value SRAM. These figures rest on the SRAMs' power and are estimates.
Sign-off takes the SRAMs' power from their Liberty views with the
workload's activity and adds the specification's figures above, 34.2 mW
for the eight in run 12. On the layout of release 1.2 (run route-22) the drop was 1.29% (9.1 mV)
on VDD and 0.94% (6.6 mV) on VSS with the workload at 1.1 GHz (run
signoff-14), and 1.21% and 0.88% at 1.0 GHz (run signoff-15). On the
layout of release 1.3 (run route-27), with the SRAMs' clocks gated, it was
0.78% (5.5 mV) on VDD and 0.59% (4.2 mV) on VSS at 1.1 GHz (run signoff-17),
and 0.74% and 0.57% at 1.0 GHz (run signoff-18).

Power
~~~~~

Power is measured by sign-off at TT on the sustained workload of the
locked testbench. The standard cells' own power, the total less the SRAMs',
is at most 12.5 mW at 1.1 GHz and 11.4 mW at 1.0 GHz, and the total with the
SRAMs' Liberty power and the 11.6 mW assumed above at most 40.0 mW and
37.5 mW. The SRAMs' Liberty view charges every clock edge, so their
Liberty power follows the duty of their clock gates, which is a property
of the kit's model.

.. list-table:: Power in mW on layout route-27 (runs signoff-17 and signoff-18)
   :header-rows: 1

   * - part
     - 1.1 GHz
     - 1.0 GHz
   * - registers
     - 4.85
     - 4.43
   * - clock tree and clock gates
     - 3.11
     - 2.84
   * - combinational logic
     - 1.48
     - 1.36
   * - standard cells
     - 9.44
     - 8.63
   * - SRAMs, Liberty view
     - 12.63
     - 11.67
   * - SRAMs, assumed
     - 11.60
     - 11.60
   * - total
     - 33.67
     - 31.90

Release 1.2 drew 16.00 mW in its standard cells and 52.34 mW in all at
1.1 GHz (run record Power recovery, in runs/).

Timing margins
--------------

Probe loop
~~~~~~~~~~

The loop starts at the read-data register, and at the key register that is
loaded a cycle ahead, and ends at the SRAM address pins, within one cycle at
SS. The budget below was the planning estimate.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - read-data register, clock to QN
     - 90
   * - 32-bit at-most compare
     - 200
   * - key and next-address muxes
     - 100
   * - wire to the channel's south mouth
     - 40
   * - SRAM setup, 50 ps with 10% derate
     - 55
   * - OCV on data and clock paths
     - 40
   * - setup uncertainty
     - 30
   * - total
     - 555
   * - margin against 1000 ps
     - 445

The clock to QN is that of SDFHx1 in the SS LVT library at a 20 ps clock
slew and about 6 fF of load (the compare, one equality compare and the wire).
The SRAM setup rests on the typical-only view and is an estimate.

The signed-off layout (run route-17) gives the post-route setup slack of each
lane's loop at the slow corner in the table below. The first column is
reported by the final stage of the layout flow on its own extraction. The
others come from the project's probe-loop check (``make
check-probe-loop``), which times the final netlist with its SPEF and the
functional constraints, with propagated clocks, from all of the lane's
registers, once with the flow's SPEF and once with that of sign-off run 12,
and from its 64 read-data registers alone with the latter.

.. list-table::
   :header-rows: 1

   * - lane
     - final stage (ps)
     - probe-loop check (ps)
     - with sign-off's extraction (ps)
     - from the read-data registers (ps)
   * - 0
     - 319.3
     - 320.2
     - 336.1
     - 358.8
   * - 1
     - 310.2
     - 310.3
     - 321.6
     - 381.4
   * - 2
     - 297.4
     - 297.5
     - 310.0
     - 321.9
   * - 3
     - 272.0
     - 272.1
     - 286.0
     - 358.4

In lanes 0 and 2 the worst path starts at a key register and runs through
the at-most compare to ``addr_in``. In lanes 1 and 3 it starts at a control
register (``element_count[0]`` of lane 1, ``current_searching`` of lane 3's
search) and reaches ``addr_in`` through the choice of the next address. The
slacks rest on the SRAMs' typical view and are estimates. The probe-loop
check also takes the SRAM setup time without the 10% derate, which the
constraints apply to the SRAM delays only.

At the 1.1 GHz grade the same measures on the layout of release 1.2 (run
route-22, sign-off run signoff-14) give the slacks below at 0.909 ns. In
every lane the worst path now starts at ``current_key[29]`` of the search.

.. list-table::
   :header-rows: 1

   * - lane
     - final stage (ps)
     - probe-loop check (ps)
     - with sign-off's extraction (ps)
     - from the read-data registers (ps)
   * - 0
     - 253.6
     - 253.5
     - 267.7
     - 289.6
   * - 1
     - 236.3
     - 236.4
     - 247.5
     - 275.9
   * - 2
     - 256.0
     - 256.0
     - 265.0
     - 279.9
   * - 3
     - 295.7
     - 297.9
     - 305.1
     - 312.1

The loops are held alike by the layout, not left to the placement of each
run. Each lane's loop lies in a region at its index SRAM's pin edge (see SRAM
row and channels). The layout stages hold each loop to 180 ps of margin by
a maximum delay of 820 ps from any register to the index SRAMs' address
pins (729 ps at the 1.1 GHz grade, since the bound follows the period), so
that the timing repairs do not trade the loop's slack for area.
The exception is the flow's own, and sign-off and this check time the loop
against the clock. Hold repair leaves the index SRAMs' address nets
untouched, so the short path from the load address takes its delay on its
own branch rather than in the loop. Before these measures the four loops
of one netlist read from 117 to 227 ps and moved by up to 90 ps from run to
run (Probe loops of the four lanes, in runs/).

The budget is optimistic. It leaves 445 ps, and the routed loops keep 272 to
319 ps. The budget assumed LVT registers, while the built loop registers are
RVT (see Vt), and the measured slack has not been broken down into the
budget's items. The phase mux was moved out of the loop into registers and
the at-most compare written as a prefix tree after the first placement,
which had left only 110 to 141 ps with ideal clocks (run place-1).

The probe loop is not the block's worst path. On the same layout the worst
setup slack at SS is +31.7 ps in the final stage of the flow and +40.4 ps in
sign-off run 12. The worst hold slack at FF is +5.0 ps in the final stage
and +2.4 ps in sign-off run 12, at an index SRAM's ``wd_in``. On the layout of release
1.2 at 0.909 ns the worst setup slack at SS is +19.8 ps in the final stage
and +23.7 ps in sign-off run signoff-14, and the worst hold slack at FF is
+5.0 ps and +3.7 ps.

SRAM read half
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - SRAM clock to output, 218 ps with 10% derate
     - 240
   * - wire to the read-data register
     - 40
   * - register setup
     - 30
   * - OCV on data and clock paths
     - 40
   * - setup uncertainty
     - 30
   * - total
     - 380
   * - margin against 1000 ps
     - 620

The SRAM clock to output is an estimate from the typical-only view. The
register setup is that of SDFHx1 in the SS LVT library at the slews of the
read path.

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

With the SRAM clock balanced, an SRAM input needs 50 ps x 1.1 + 8 ps = 63 ps
of hold at FF, and a register output changes about 40 ps after the edge. Each
of the 116 SRAM inputs of a lane (74 on the index SRAM, 42 on the value SRAM)
therefore needs about 23 ps of added delay, placed in the channel. This is an
estimate, because the SRAM hold rests on the typical-only view. A late SRAM
clock would add its lateness to every one of these inputs.

Measured before any repair on the tree of route-3's netlist, the write data
reached ``wd_in`` in about 57 ps at FF and missed by up to 14.9 ps at the
index SRAMs and 16.8 ps at the value SRAMs. The value SRAMs are therefore
clocked early at FF (see SRAM clock windows), and their inputs need few
cells. The index SRAMs
stay balanced for the probe loop, and their write-data registers are
clocked late instead (see Clocks and modes). Release 1.0, whose index write
data took delay cells, had 347 of its 821 hold cells on SRAM inputs (run
route-14).

Hold repair
~~~~~~~~~~~

Hold is repaired to zero after the tree and at global route, and to 7 ps on
the extracted layout. The aim is the sign-off target of +3.1 ps at FF plus
the largest difference between the flow's extraction and sign-off's that
was measured at an endpoint, 3.5 ps (Hold buffers by class, in runs/),
rounded up. Release 1.5's repair aimed at 5 ps and signed off at +1.6 ps.
The repair pads only the ends that miss that margin, and ends that meet it
are left alone. The ECO and final stages read the constraints again after
extraction, so that the port budgets count from the register that sign-off
takes for the mean arrival. The ECO stage also repairs the core clock's
inputs (the query and list streams, ``sc_tready`` and ``scan_in[14:0]``)
with 14 ps more hold margin, so that a top level that clocks their drivers
as early as the block's earliest register still meets hold (see Beihai-SDP
integration, section Hand-off views). That is the clock structure's spread
from the earliest port register to the mean, 8.5 ps at SS and 5.9 ps at FF
on layout route-45 (6.7 and 2.9 ps on route-50), plus the 5 ps that the
clock-arrival check lets a later layout drift, rounded up. On release 1.5's
tree the spread was 18.3 ps at FF and 36.1 ps at SS, and those inputs took
25 and 20 ps. The inputs on ``cfg_clk`` (the register port and
``scan_in[15]``) take 6 ps, that clock's spread at its port registers
(0.5 ps at FF) and the 5 ps. The hold repair keeps 25 ps of setup in hand,
so that it puts its delay on the branch that needs it and not on an input
that also reaches early registers.

The ECO stage's swap of SLVT cells to LVT stops where the worst setup path
would fall below 32 ps in the flow's extraction: sign-off has read the worst
setup 4.7 to 13.0 ps above the flow's (route-41 and route-43 to route-49), so
the floor keeps the target of +33.2 ps at SS at 1.1 GHz with 3.5 ps to spare.

The signed-off layouts of releases 1.1 to 1.6 (runs route-17, route-22,
route-27, route-34, route-41 and route-50) have these hold buffers, counted by
the pins that each one delays, in the final stage of the flow. Route-41b is
release 1.5's tree rebuilt on the same placement with release 1.6's hold aim
and its own input margins, the reference for release 1.6's hold cells.

.. list-table::
   :header-rows: 1

   * - class
     - route-17
     - route-22
     - route-27
     - route-34
     - route-41
     - route-41b
     - route-50
   * - scan shift
     - 87
     - 78
     - 73
     - 96
     - 92
     - 125
     - 95
   * - SRAM inputs
     - 45 (index ``wd_in`` 29, value ``wd_in`` 10, value ``addr_in`` 6)
     - 21 (index ``wd_in`` 19, value ``wd_in`` 2)
     - 77 (index ``wd_in`` 38, value ``wd_in`` 26, value ``addr_in`` 13)
     - 164 (index ``wd_in`` 156, value ``wd_in`` 5, value ``addr_in`` 3)
     - 194 (index ``wd_in`` 186, value ``wd_in`` 5, value ``addr_in`` 3)
     - 203 (index ``wd_in`` 195, value ``wd_in`` 5, value ``addr_in`` 3)
     - 133 (index ``wd_in`` 128, value ``wd_in`` 5)
   * - port inputs
     - 106
     - 97
     - 52
     - 82
     - 103
     - 98
     - 62
   * - functional
     - 163
     - 164
     - 140
     - 164
     - 238
     - 263
     - 143
   * - total
     - 401
     - 360
     - 342
     - 506
     - 627
     - 689
     - 433

On route-34 the value SRAMs, aimed at the middle of their window, take 8
cells against 39 on route-27. The index SRAMs' write data takes 156, since
the delay of its registers' clock is now bounded by the port-register skew
(see Clocks and modes).

SRAM clock windows
~~~~~~~~~~~~~~~~~~

Each SRAM's clock arrival is held, against the mean of its lane registers
(those that drive its inputs and those that take its read data, the load's
write registers left out), to the window that release 1.3 was held to:
release 1.2's arrivals on layout route-22 widened by 5 ps on each side. The
clock-tree stage aims at the window and the project's clock-arrival check
fails a layout with an SRAM outside it, on the first layout of an outline as
on the last.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - at SS, against the lane registers
     - at FF, against the lane registers
   * - index
     - -14.4 to +11.9 ps
     - -4.4 to +10.8 ps
   * - value
     - -61.5 to -30.4 ps (30.4 to 61.5 ps early)
     - -32.4 to -13.9 ps (13.9 to 32.4 ps early)

The index SRAMs take the edge with their lane registers, since an early
clock there comes off the probe loop. The value SRAMs' place in the window
is chosen for hold. Since release 1.6 the tree stage aims every SRAM at the
middle of its window at SS and at FF (the index SRAMs 1.2 ps early at SS and
3.2 ps late at FF, the value SRAMs 46.0 and 23.2 ps early), weighing each
corner's offset by the window's half width. At 20 ps (release 1.3, layout route-27) they came 14.0 to
19.0 ps early, at the window's edge, and their inputs took 77 hold cells
against 21 in release 1.2. On release 1.4's first layout (run route-28) and
on its signed-off layout (run route-34) every SRAM lay inside its window.
On route-34 the index SRAMs sat -7.1 to +3.7 ps from their lane registers
at SS and -2.4 to +1.8 ps at FF, and the value SRAMs 45.2 to 53.1 ps early
at SS and 20.7 to 25.4 ps early at FF, with 8 hold cells at their inputs.
On release 1.5's layout (run route-41), with a buffer beside each SRAM pin,
the index SRAMs sat -7.1 to +4.1 ps from their lane registers at SS and
-2.2 to +3.6 ps at FF, and the value SRAMs 39.7 to 52.3 ps early at SS and
15.5 to 22.4 ps early at FF, with 8 hold cells at their inputs. On release
1.6's layout (run route-50), on the clock structure, the index SRAMs sat
-1.9 to +3.8 ps from their lane registers at SS and -0.0 to +3.6 ps at FF,
and the value SRAMs 40.1 to 46.1 ps early at SS and 21.4 to 26.6 ps early at
FF, with 5 hold cells at their inputs.

Port budgets
~~~~~~~~~~~~

Each external delay is taken from the clock period, and the rest, less the
setup uncertainty, is left for the path inside the block. The external
delays are the same in nanoseconds at either grade, so the faster grade
leaves 91 ps less inside the block on every core clock interface.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - external delay
     - inside the block, 1.0 GHz
     - inside the block, 1.1 GHz
   * - query stream, inputs and ``qry_tready``
     - clk
     - 400 ps
     - 570 ps
     - 479 ps
   * - list load, inputs and ``ld_tready``
     - clk
     - 500 ps
     - 470 ps
     - 379 ps
   * - score stream, outputs and ``sc_tready``
     - clk
     - 450 ps
     - 520 ps
     - 429 ps
   * - register port, each way
     - cfg_clk
     - 1.6 ns
     - 2.37 ns
     - 2.37 ns
   * - test ports in ``func``, each way
     - clk
     - 40% of the period
     - 570 ps
     - 515 ps
   * - every port in ``shift``, each way
     - 10 ns
     - 40% of the period
     - 5.97 ns
     - 5.97 ns

Every input is driven by BUFx4_ASAP7_75t_L and every output is loaded with
10 fF. Every output is driven from a register (see Beihai-SDP interface,
section Ports), so each output budget covers one register, the reset gating
of the handshake outputs and the wire to the pin. A path from ``ld_tvalid`` to
``qry_tready`` through logic alone would have 1000 - 500 - 400 - 30 = 70 ps,
which is why both readies are registers.
