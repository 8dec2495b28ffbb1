Beihai-SDP interface
====================

Beihai-SDP is one flat block, ``sdp_top``, with two clocks. Everything on the
three streams and on the scan ports belongs to the core clock ``clk``, and the
register port belongs to the configuration clock ``cfg_clk``. The two clocks
are asynchronous. This document gives what is seen at the ports and in the
registers, fully enough to build a testbench from it. The edge column below
gives the die edge of each port's pins. Their places along the edge follow
the pin rule of Beihai-SDP specification, section Pins, and Beihai-SDP
integration, section Pins, lists them.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.0 GHz, or 1.1 GHz at the faster grade
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - south
     - configuration clock, 250 MHz
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - south
     - configuration reset, active low
   * - ``qry_tvalid``
     - in
     - 1
     - clk
     - west
     - query element valid
   * - ``qry_tready``
     - out
     - 1
     - clk
     - west
     - query element accepted when both are high
   * - ``qry_tdata``
     - in
     - 64
     - clk
     - west
     - query element
   * - ``qry_tlast``
     - in
     - 1
     - clk
     - west
     - last element of a query
   * - ``sc_tvalid``
     - out
     - 1
     - clk
     - west
     - score valid
   * - ``sc_tready``
     - in
     - 1
     - clk
     - west
     - score taken when both are high
   * - ``sc_tdata``
     - out
     - 64
     - clk
     - west
     - score
   * - ``ld_tvalid``
     - in
     - 1
     - clk
     - north
     - list beat valid
   * - ``ld_tready``
     - out
     - 1
     - clk
     - north
     - list beat accepted when both are high
   * - ``ld_tdata``
     - in
     - 128
     - clk
     - north
     - two list entries
   * - ``ld_tlast``
     - in
     - 1
     - clk
     - north
     - last beat of a list
   * - ``cfg_req``
     - in
     - 1
     - cfg_clk
     - south
     - register request
   * - ``cfg_ack``
     - out
     - 1
     - cfg_clk
     - south
     - register acknowledge
   * - ``cfg_write``
     - in
     - 1
     - cfg_clk
     - south
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 6
     - cfg_clk
     - south
     - register number
   * - ``cfg_wdata``
     - in
     - 32
     - cfg_clk
     - south
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - cfg_clk
     - south
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - clk, cfg_clk
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     - clk, cfg_clk
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk, cfg_clk
     - south
     - scan chain outputs

In functional use ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.
Every output is driven from a register, except that ``qry_tready``,
``ld_tready``, ``sc_tvalid`` and ``cfg_ack`` are also forced low by their
reset port (see Resets).

Streams
-------

The three streams follow AXI4-Stream. A transfer takes place at a rising edge
of ``clk`` at which ``tvalid`` and ``tready`` are both high. A source must
hold ``tdata`` and ``tlast`` stable while ``tvalid`` is high and the transfer
has not taken place. The block holds ``sc_tdata`` stable in the same way, and
never drops ``sc_tvalid`` before the transfer.

Query element, ``qry_tdata``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - index, unsigned
   * - 47:32
     - value, BF16
   * - 63:48
     - tag
   * - ``qry_tlast``
     - 1 on the last element of the query

A query is the sequence of elements up to and including the one with
``qry_tlast``. A query can have any number of elements, one or more. The
score carries the tag of the query's last element, and the tags of its other
elements are not used. An element whose index is 0xFFFFFFFF never matches.

List beat, ``ld_tdata``: beat k carries entries 2k (bits 63:0) and 2k+1 (bits
127:64), each laid out as follows.

.. list-table::
   :header-rows: 1

   * - bits of the entry
     - field
   * - 31:0
     - index, unsigned
   * - 47:32
     - value, BF16
   * - 63:48
     - not used

A list holds up to 512 entries with strictly ascending indices below
0xFFFFFFFF. The result of a list that is not strictly ascending is not
defined. A list is one packet, up to and including the beat with
``ld_tlast``.

Score, ``sc_tdata``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - score, FP32
   * - 47:32
     - tag of the query's last element
   * - 63:48
     - number of elements of the query that matched, modulo 65536

Scores leave in the order of the queries.

Function
--------

For each query element (index q, value v) the engine looks for an entry of
the list in use whose index equals q and whose position p is below the
active length. If there is one, the element matches, and its product is v
times the entry's value. Element j of a query belongs to logical lane
j mod L, where L is the lane count in ``ID``. Each logical lane adds the
products of its matching elements in element order into a partial that
starts at +0. The score is the sum of the partials, logical lane 0 first:
((P0 + P1) + P2) + P3 at four lanes. The score therefore depends only on the
query and the list, and not on the queries before it.

Arithmetic rules:

* A product of two BF16 values is exact in FP32. Subnormal BF16 operands are
  taken at their value. A product of magnitude 2^128 or more is an infinity
  of its sign, and one below 2^-126 is a zero of its sign.
* A sum is FP32 with round to nearest even. A subnormal input counts as a
  zero of its sign, and a result below 2^-126 in magnitude is a zero of its
  sign. The sum of two zeros of unlike sign, and an exact zero from operands
  of unlike sign, is +0.
* A NaN operand, infinity times zero, and the sum of infinities of unlike
  sign give 0x7FC00000. Infinities otherwise follow IEEE 754.

Registers
---------

The register port is a four-phase handshake on ``cfg_clk``. The requester
raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, and
holds them until ``cfg_ack`` is high. The block performs the access in the
core, raises ``cfg_ack`` (with ``cfg_rdata`` for a read) and holds it while
``cfg_req`` is high. The requester then drops ``cfg_req``, and the block drops
``cfg_ack``. The next request may be raised once ``cfg_ack`` has been seen
low. Inputs are sampled at rising edges of ``cfg_clk``.

The block registers a request at the first rising edge of ``cfg_clk`` at
which ``cfg_req`` is high, and performs it at the fourth rising edge of
``clk`` after that edge. A write takes effect at that ``clk`` edge, and a read
returns the value that the register holds just before it, which ``cfg_rdata``
then holds. The request level reaches ``clk`` through a synchronizer, so a
level that changes close to a ``clk`` edge can be taken one edge later, and
the access is then performed one edge later. ``cfg_ack`` rises at the third
rising edge of ``cfg_clk`` after the ``clk`` edge that performs the access,
and falls at the third ``cfg_clk`` edge after the one at which ``cfg_req``
is first seen low, each one edge later where a level changes close to an
edge.

Registers are 32 bits wide and addressed by register number on ``cfg_addr``.
A read of an unlisted number returns 0, and a write to it has no effect.
Fields not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - number
     - name
     - access
     - reset
     - fields
   * - 0
     - ``ID``
     - read
     - 0x5D50_0104 at four lanes
     - 31:16 0x5D50; 15:8 version 1; 7:0 lane count L
   * - 1
     - ``CTRL``
     - read, write
     - 0
     - 0 ENABLE; 1 CLEAR, which clears every counter when written with 1
       and reads 0
   * - 2
     - ``LIST_LEN``
     - read, write
     - 0
     - 9:0 length of the next list; a write stores the smaller of
       ``cfg_wdata`` (all 32 bits, unsigned) and 512
   * - 3
     - ``STATUS``
     - read, write 1 to clear bit 0
     - 0
     - 0 LOAD_ERROR; 1 LOADING; 2 BUSY; 25:16 ACTIVE_LEN
   * - 4
     - ``ELEMENTS``
     - read
     - 0
     - query elements accepted
   * - 5
     - ``MATCHES``
     - read
     - 0
     - query elements that matched
   * - 6
     - ``QUERIES``
     - read
     - 0
     - scores sent
   * - 7
     - ``LOADS``
     - read
     - 0
     - list loads completed
   * - 8
     - ``STALLS``
     - read
     - 0
     - ``clk`` cycles with ``qry_tvalid`` high and ``qry_tready`` low

LOADING is 1 from the first beat of a load until its last write. BUSY is 1
while a query is open, a lane is searching or a score has not yet been sent.
LOADING rises at the edge that accepts a load's first beat and falls at the
edge of its last write. BUSY rises at the edge that accepts a query's first
element and falls at the edge that transfers the last score, once no query
is open and no lane is searching.
ACTIVE_LEN is the length of the list in use. Counters wrap at 2^32.

Each counter counts an event at one edge of ``clk``, given below. LOAD_ERROR
is set at the edge after the one that accepts the beat that shows the error,
which is a beat with ``ld_tlast`` before beat N-1, or beat N-1 without it (see
Load and query).

.. list-table::
   :header-rows: 1

   * - counter
     - an event is counted at
   * - ``ELEMENTS``
     - the edge after the one that accepts the element
   * - ``MATCHES``
     - the 19th edge after the one that accepts the element when its lane is
       otherwise idle, and later while the lane is busy, but before the
       query's score is first offered
   * - ``QUERIES``
     - the edge after the one that transfers the score
   * - ``LOADS``
     - the edge after the load ends, which is the later of the edge that
       accepts ``ld_tlast`` and the load's last write; that write comes
       256 - n edges after the last of the n beats that the load writes
       (at LIST_LEN 0 the one beat counts, n = 1)
   * - ``STALLS``
     - the edge after the one at which ``qry_tvalid`` is high and
       ``qry_tready`` low

Load and query
--------------

Queries and loads share the lane memories, so the block accepts from only
one stream at a time. ``qry_tready`` and ``ld_tready`` are never high in the
same cycle. Both are low from the edge after the one at which a write of
ENABLE = 0 takes effect, so a transfer can still take place at that edge.

* While no load is waiting, ``qry_tready`` is high whenever there is room,
  from the edge after the one at which a write of ENABLE = 1 takes effect.
* When ``ld_tvalid`` is high at an edge after which no query is open,
  ``qry_tready`` is low from that edge until the load ends.
* A query that is open, or that the element accepted at that edge opens,
  keeps ``qry_tready`` as it is until the edge that accepts its last
  element.
* ``ld_tready`` rises once no query is open and every lane has finished its
  searches. Scores of earlier queries can still be in the block.
* At an idle engine ``ld_tready`` rises at the second edge after the first
  one at which ``ld_tvalid`` is high, and ``qry_tready`` rises at the edge
  after the load ends, each one edge later where a level changes close to
  an edge.
* At the first beat, LIST_LEN is copied into ACTIVE_LEN. Writes to LIST_LEN
  during a load do not change the list in use. A LIST_LEN write in the cycle
  of the first beat leaves the old value in ACTIVE_LEN.
* Beats are numbered from 0. The expected packet has N = ceil(LIST_LEN/2)
  beats, or one beat at LIST_LEN 0, whose data is ignored. The load writes
  beats 0 to N-1 as data, and index 0xFFFFFFFF with value 0 into every other
  slot, in 256 write cycles. The slot after the last entry of an odd length
  is padded too.
* A packet whose ``ld_tlast`` comes on a beat before beat N-1 is written up to
  and including that beat, and padded after it. A packet that has more than N
  beats is written up to beat N-1, and the beats after it are accepted and
  dropped up to ``ld_tlast``. Both set STATUS.LOAD_ERROR.
* ``ld_tready`` is low from the cycle after ``ld_tlast`` is accepted.
  ``qry_tready`` can rise once ``ld_tlast`` has been accepted and all 256
  writes are done.
* Clearing ENABLE stops both input streams from the edge after the write's.
  Elements already accepted are processed, and an open query stays open
  until ENABLE is set again. Scores still leave while ENABLE is 0. A load
  stopped this way goes on from where it stopped. The padding writes of a
  load whose data beats have all been taken go on while ENABLE is 0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - query element and list beat in one cycle
     - cannot happen, since the two readies are exclusive
   * - CTRL.CLEAR taking effect at the edge at which a counter counts an
       event
     - the event is lost, and the counter reads 0 after that edge
   * - STATUS write clearing LOAD_ERROR at the edge at which a new load error
       sets it
     - LOAD_ERROR stays 1
   * - LIST_LEN write during a load
     - the next load uses it, the running one does not
   * - CTRL write of ENABLE = 0 during a query
     - the query stays open and finishes once ENABLE is 1 again
   * - register read performed at the edge at which a counter counts an
       event
     - the value before the event

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Both clocks must
run during a reset. Either clock can stop outside a reset, and the block
goes on where it stopped when the clock runs again. Pull ``rst_n`` and
``cfg_rst_n`` low in any order, hold each low for at least 16 ns, and
release ``rst_n`` only after ``cfg_rst_n`` has been low for at least 16 ns.
Each reset is brought into its own clock through a
synchronizer on both edges, and its assertion forces its port's handshake
outputs low at once.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - forced low
     - minimum length
   * - ``rst_n``
     - lanes, FIFOs, dispatcher, loader, reducer, score FIFO, registers,
       counters; ACTIVE_LEN becomes 0
     - ``qry_tready``, ``ld_tready``, ``sc_tvalid``
     - 16 ns
   * - ``cfg_rst_n``
     - the register port front end
     - ``cfg_ack``
     - 16 ns

The outputs stay low until the synchronizer releases the reset, at the third
rising edge of its clock after the port rises. A transfer can take place at
the first edge after that, and the counters count the events of that edge
and later ones. After the core reset every element misses until a list is
loaded, since ACTIVE_LEN is 0.

The synchronized core reset takes effect three ``clk`` edges after ``rst_n``
falls, and clears the logic at the fourth. At those three edges the logic
runs on behind the forced-low outputs, and acts on every transfer that would
take place if they were not forced low. It takes the element or beat, or
sends the score, and counts it, although the port transfers nothing. A
register read performed at one of those edges sees that state, and the reset
then clears it. A core reset drops a query or list packet that it cuts, and
the elements or beats that follow the reset start a new one.

A core reset alone does not lose a register request. A request that the
core has not performed by the third edge after ``rst_n`` falls is performed
after the reset ends and is acknowledged as usual, at its usual edge or at
the third edge after the release, whichever is later. A request that the
core has already performed is not repeated. Its acknowledge stays high until
``cfg_req`` falls, and the reset clears whatever it wrote.

A configuration reset alone clears the front end. The synchronized reset
takes effect three ``cfg_clk`` edges after ``cfg_rst_n`` falls, so a request
registered at any of those edges, or earlier, is passed to the core and
performed intact, but never acknowledged. A request raised later is not
performed. The requester must drop ``cfg_req`` during the reset.

With ``test_mode`` high the reset ports drive the logic directly, and the
synchronizers are bypassed.
