Beihai-SDP design review
========================

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Findings R1 to R9 come from that review,
and R10 and R11 from a second review of the fixed plan. Every fix is part of
Beihai-SDP specification and Beihai-SDP interface. Tests are runs of the
top-level testbench, named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a rotation kept across queries, the same query added its lane
       partials in a different order after a one-element query, and scored
       2^-23 instead of +0 for list {1: 1.0, 2: 2^-12, 3: 2^-12, 4: -1.0}
       and query (1, 1.0) (2, 2^-12) (3, 2^-12) (4, 1.0). Restarting the
       rotation at each query instead sends every one-element query to lane
       0, at 1/8 element a cycle.
     - medium
     - One rotation across queries, the first lane s in the query's
       descriptor, and the reducer adds from lane s, so element j belongs
       to logical lane j mod L.
     - ``test=rotation``, ``test=workload``
   * - R2
     - An SRAM clock 100 ps late (about 56 ps at FF) made hold at FF miss
       by about 79 ps on the 116 SRAM inputs of each lane, some 1,850 delay
       cells, and the buffers on ``addr_in`` cancelled the gain in the loop.
     - medium
     - The SRAM clock pins are balanced with the lane registers, or up to
       about 50 ps early if the first tree shows that it saves hold cells.
       A late SRAM clock is never used.
     - clock-tree run record in runs/ (SRAM clock arrival against the lane
       registers, hold cells added at the SRAM inputs)
   * - R3
     - Flushing subnormal BF16 inputs gave +0 for 0x0001 x 0x7180, whose
       exact product 2^-33 is a normal FP32 value.
     - low
     - The multiplier normalises subnormal operands, and only products
       below the normal range become zero.
     - ``test=float`` (subnormal operands whose products are normal and
       whose products underflow)
   * - R4
     - With both readies registered high on an idle engine, a one-element
       query and beat 0 of a list were accepted in one cycle, so lane 0
       probed its SRAM while the loader wrote word 0 and the active length
       had already switched. A combinational ``ld_tvalid`` to ``qry_tready``
       path has about 70 ps and cannot close.
     - high
     - The readies are never high together and the choice is made on
       registered state. An element accepted in the cycle in which
       ``ld_tvalid`` rose opens its query, which closes before the load.
     - ``test=arbitration`` (``ld_tvalid`` raised in each cycle around query
       boundaries), and the check in every run that both readies are never
       high together
   * - R5
     - With every clock gate closed on an idle engine, a 16 ns core reset
       reached neither the register file nor the loader, so ENABLE stayed 1
       and the active length stayed 512, and in four-state simulation the
       gated clocks stayed unknown.
     - medium
     - The synchronized reset is ORed into every clock gate enable.
     - ``test=idle_reset``, and the four-state reset simulation
   * - R6
     - LIST_LEN 0 flagged every empty load as an error, since a packet has at
       least one beat. LIST_LEN 512 sent without ``ld_tlast`` on beat 256
       left the loader waiting, which either blocked queries or swallowed
       the next list.
     - medium
     - A load ends at its count (one ignored beat at length 0), queries may
       resume once the 256 writes are done, further beats are dropped up to
       ``ld_tlast``, and STATUS.LOAD_ERROR records it.
     - ``test=edges`` (lengths 0, 1, 2, 511 and 512), ``test=framing``
       (early, late and missing ``ld_tlast``, each followed by queries and
       a second load)
   * - R7
     - A write of CTRL = 0 registered by the front end 0.1 ns before
       ``cfg_rst_n`` fell was performed in the core, but its acknowledge
       never reached the requester.
     - low
     - The specification states that such a request is performed but not
       acknowledged.
     - ``test=resets`` (configuration reset in each cycle of a register
       transfer, then the register read back)
   * - R8
     - In ASAP7 M6 and M8 are both horizontal, so a via stack between M6
       and M8 straps cannot exist, and M8 laid over M6 would need an M7 bar
       across the core under every M8 strap.
     - medium
     - Vertical M7 straps at a coarse pitch join M6 to M8, and their tracks
       are counted against the signals.
     - grid check and static IR drop at sign-off, and the congestion map at
       global route
   * - R9
     - At four lanes the SRAMs take 100.32 um, so four 14 um channels need
       156.32 um of a 156 um core, and halos left rows of about 10 um that
       the stock tap command skips.
     - low
     - The SRAMs sit flush with the west, north and east core edges, slices
       abut, and each channel takes what the row leaves (16.9 um at the
       first placement). Channel rows get their taps by script. A floorplan
       at another lane count is redrawn.
     - placement check (taps within 30 um) and the project's floorplan check
   * - R10
     - A configuration reset registered at the same ``cfg_clk`` edge as a
       write could clear part of the held write, so that the core performed
       a write with a reset address or data.
     - medium
     - The front end uses a synchronizer on both edges of the reset, the
       raw reset only gates ``cfg_ack``, and the write, address and data
       holding registers are not reset, so the write happens intact or not
       at all.
     - ``test=resets`` (a LIST_LEN write cut by a configuration reset at
       each cycle offset, then read back in the first cycle after the
       reset)
   * - R11
     - Dropping excess load beats "while queries run" contradicted the
       exclusive readies, and the first beat of the next packet could change
       the list while searches were open.
     - high
     - ``qry_tready`` stays low until ``ld_tlast`` is accepted and the 256
       writes are done, and excess beats are dropped in that time.
     - ``test=framing`` (late and missing ``ld_tlast``, with the next packet
       sent while the first is still open), and the check in every run that
       both readies are never high together
