Beihai-SDP design review
========================

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Findings R1 to R9 come from that review,
R10 and R11 from a second review of the fixed plan, A1 to A4 from the
review of the plan for release 1.1, which recovers area at four lanes, and
B1 to B4 from the review of the plan for release 1.2, the 1.1 GHz grade,
C1 to C4 from the review of the plan for release 1.3, the power recovery,
D1 to D5 from the review of the plan for release 1.4 (see Release 1.4
review), E1 to E5 from the review of the plan for release 1.5, spare cells
and clock edges (see Release 1.5 review), and F1 to F6 from the review of the
plan for release 1.6, a clock structure designed from the data flow (see
Release 1.6 review).
Every fix is part of
Beihai-SDP specification and Beihai-SDP interface. Tests are runs of the
top-level testbench, named by the plusargs with which the sign-off command
runs them, and layout runs are named by their record in runs/. Unless a row
says otherwise, a result of R1 to R11 is that of sign-off run 8, which passed
on the signed-off layout of release 1.0 (run route-14), a result of A1 to
A4 that of sign-off run 12 on the layout of release 1.1 (run route-17), and
a result of B1 to B4 that of sign-off runs signoff-14 (configuration
``sdp_1g1``, 0.909 ns) and signoff-15 (configuration ``sdp``, 1.0 ns) on the
layout of release 1.2 (run route-22), and a result of C1 to C4 that of
sign-off runs signoff-17 (``sdp_1g1``) and signoff-18 (``sdp``) on the
layout of release 1.3 (run route-27).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 25 18 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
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
     - ``+test=rotation +seed=7`` (a probe query after prefixes of every
       length up to 3L gives the same bits), ``+test=workload``
     - Pass. The workload took 7,979 cycles for 4,000 elements at four
       lanes, 1.0026 times L/8.
   * - R2
     - An SRAM clock 100 ps late (about 56 ps at FF) made hold at FF miss
       by about 79 ps on the 116 SRAM inputs of each lane, some 1,850 delay
       cells, and the buffers on ``addr_in`` cancelled the gain in the loop.
     - medium
     - The SRAM clock pins are balanced with the lane registers, or up to
       about 50 ps early if the first tree shows that it saves hold cells.
       A late SRAM clock is never used.
     - run cts-1 (SRAM clock arrival against the mean of the lane
       registers, hold buffers ahead of SRAM inputs), the clock-tree stage
       of run route-14, and the hold buffers by class of runs route-3 and
       route-14
     - Pass. The first trees balanced every SRAM, but their count of hold
       buffers at SRAM inputs missed those behind other cells: counted by
       the pins they delay, route-3 had 609 of 4,091. The value SRAMs are
       now 19 to 21 ps early at FF (42 to 49 ps at SS), the index SRAMs
       within -2.2 to +4.2 ps at FF, for the probe loop, and route-14 has
       347 of 821 hold cells at SRAM inputs, none on an index SRAM's
       ``addr_in``. Release 1.4 aims the value SRAMs at 24 ps early at FF
       and holds each SRAM to a window in numbers (D3).
   * - R3
     - Flushing subnormal BF16 inputs gave +0 for 0x0001 x 0x7180, whose
       exact product 2^-33 is a normal FP32 value.
     - low
     - The multiplier normalises subnormal operands, and only products
       below the normal range become zero.
     - ``+test=float +seed=6`` (subnormal operands whose products are
       normal and whose products underflow)
     - Pass.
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
     - ``+test=arbitration +seed=4`` (``ld_tvalid`` raised at each of 20
       cycle offsets into a run of eight queries of one to three
       elements), and
       the check in every run that both readies are never high together
     - Pass.
   * - R5
     - With every clock gate closed on an idle engine, a 16 ns core reset
       reached neither the register file nor the loader, so ENABLE stayed 1
       and the active length stayed 512, and in four-state simulation the
       gated clocks stayed unknown.
     - medium
     - The synchronized reset is ORed into every clock gate enable.
     - ``+test=idle_reset +seed=10``, and the project's four-state reset
       check (``make check-xreset``)
     - Pass. The four-state check found no unknown control output in 257
       core and 64 configuration samples, on the frozen RTL and on the
       netlist of run route-14.
   * - R6
     - LIST_LEN 0 flagged every empty load as an error, since a packet has at
       least one beat. LIST_LEN 512 sent without ``ld_tlast`` on beat 256
       left the loader waiting, which either blocked queries or swallowed
       the next list.
     - medium
     - A load ends at its count (one ignored beat at length 0), queries may
       resume once the 256 writes are done, further beats are dropped up to
       ``ld_tlast``, and STATUS.LOAD_ERROR records it.
     - ``+test=edges +seed=3`` (lengths 0, 1, 2, 511 and 512),
       ``+test=framing +seed=5`` (early, late and missing ``ld_tlast``, each
       followed by queries and a second load)
     - Pass.
   * - R7
     - A write of CTRL = 0 registered by the front end 0.1 ns before
       ``cfg_rst_n`` fell was performed in the core, but its acknowledge
       never reached the requester.
     - low
     - The specification states that such a request is performed but not
       acknowledged.
     - ``+test=resets +seed=9`` (configuration reset at each of 56 core
       cycle offsets in a register transfer, then the register read back)
     - Pass.
   * - R8
     - In ASAP7 M6 and M8 are both horizontal, so a via stack between M6
       and M8 straps cannot exist, and M8 laid over M6 would need an M7 bar
       across the core under every M8 strap.
     - medium
     - Vertical M7 straps at a coarse pitch join M6 to M8, and their tracks
       are counted against the signals.
     - the sign-off's grid and ir checks, and global route in run route-1
     - Pass. The grid check found no supply pin or shape cut off on
       either rail, and the static drop was 1.17% on VDD and 0.97% on VSS
       against 3%. Global route in route-1 ended without overflow and with
       no area over 100%.
   * - R9
     - At four lanes the SRAMs take 100.32 um, so four 14 um channels need
       156.32 um of a 156 um core, and halos left rows of about 10 um that
       the stock tap command skips.
     - low
     - The SRAMs sit flush with the west, north and east core edges, slices
       abut, and each channel takes what the row leaves. Rows that the stock
       tap command skips get their taps by script. A floorplan at another
       lane count is redrawn.
     - run place-1, run early-1 (the placement check, taps within 30 um),
       and the project's floorplan check (``make check-floorplan``)
     - Pass. The channels were 16.9 um wide in place-1 and are 17.24 um in
       the frozen outline. The stock command tapped every channel row, and
       the floorplan check passed on the layout of run route-14. Release
       1.4's outline leaves channels of 13.543 um, and the stock command
       tapped every one of their rows (runs route-28 and route-34).
   * - R10
     - A configuration reset registered at the same ``cfg_clk`` edge as a
       write could clear part of the held write, so that the core performed
       a write with a reset address or data.
     - medium
     - The front end uses a synchronizer on both edges of the reset, the
       raw reset only gates ``cfg_ack``, and the write, address and data
       holding registers are not reset, so the write happens intact or not
       at all.
     - ``+test=resets +seed=9`` (a LIST_LEN write cut by a configuration
       reset at each cycle offset, then read back in the first cycle after
       the reset)
     - Pass.
   * - R11
     - Dropping excess load beats "while queries run" contradicted the
       exclusive readies, and the first beat of the next packet could change
       the list while searches were open.
     - high
     - ``qry_tready`` stays low until ``ld_tlast`` is accepted and the 256
       writes are done, and excess beats are dropped in that time.
     - ``+test=framing +seed=5`` (late and missing ``ld_tlast``, with the
       next packet sent while the first is still open), and the check in
       every run that both readies are never high together
     - Pass.
   * - A1
     - The credit depth rested on a bound of 31 cycles for the credit hold
       of a one-element query, which leaves out the lane's closes of the
       queries that gave it no element. At four lanes and 16 credits, an
       all-match stream of one-element queries holds a credit 35 cycles
       after a burst and idles each lane's search.
     - high
     - The credit hold is derived again from the RTL (32 cycles in a stream
       at L/8, 35 after a burst, at every lane count), and the depth covers
       the burst value and 8 cycles of reducer pause: 22 credits at four
       lanes (Beihai-SDP specification, section Flow control).
     - second testbench ``+test=stream`` (burst, then 4,000 all-match
       one-element queries at L/8 with the reducer paused 12 cycles in every
       201), run depth-1
     - Pass. 1.0001 of L/8, STALLS 0, longest hold measured from the ports
       35 cycles after the burst and 32 in the stream.
   * - A2
     - A score FIFO sized by rate, ceil(13 x 4 / 8) = 7 slots, fills under
       the reducer's bursts of four starts in eight cycles and delays the
       credits.
     - high, as first planned
     - The score FIFO keeps 3L + 1 entries.
     - second testbench ``+test=stream`` and ``+test=credits +seed=2`` (the
       credit limit of Q + 3L + 2 = 36 queries with ``sc_tready`` low, and
       the next query four edges after the first score is taken), run
       depth-1
     - Pass.
   * - A3
     - A depth that is not a power of two left pointer codes past the last
       entry, so that at three lanes the 13th query wrote an entry that
       does not exist. At five lanes an all-match stream of one-element
       queries needs nine accumulator cycles in eight, so L/8 cannot be
       reached at any depth.
     - medium
     - Every pointer and count that the depth sizes wraps at the depth, and
       reads are clamped to the last entry. The specification states the
       five-lane limit.
     - second testbench ``+test=wrap +seed=3`` and ``+seed=4`` (3Q + 5
       queries scored against the model); synthesis at three, four and five
       lanes (the synthesis record's section Release 1.1)
     - Pass. Every FIFO's flops equal the depth times its width at 17, 22
       and 27 entries. The five-lane stream ran at 0.8915 of L/8 in run
       depth-1, as the limit says.
   * - A4
     - The clock tree aimed each index SRAM's clock at the mean of its 73
       load registers and about 115 loop registers, so delaying the load
       registers 20 ps at FF would also move the SRAM clock about 8 ps
       later, and the loop's paths to ``addr_in`` and ``ce_in`` would lose
       that much hold.
     - low
     - Each SRAM's clock is aimed at its probe-loop and read registers
       alone. The write-data registers are delayed by clock buffers sized
       from their ``wd_in`` miss and bounded by the load bus's own slack.
     - the clock-tree stage's SRAM clock report and the hold cells by class
       of runs route-16n (no delay), route-16 and route-17 (run record Hold
       at its cause)
     - Pass. The index SRAMs' clocks lie within 10 ps of their loop and
       read registers. Hold cells ahead of index ``wd_in`` fell from 196 to
       29 with 38 delay buffers on the clock, and every hold cell from 821
       on release 1.0 to 401.
   * - B1
     - One more pipeline stage anywhere, allowed by the plan as a fallback,
       makes an isolated hit take 42 cycles against the locked 41, the
       credit holds 33 and 36 against 32 and 35, and a reducer stage adds
       three cycles to its 3L - 2 and 3L terms.
     - high
     - No unit's latency changes. The multiplier, the FP32 adder and the
       lane are rebalanced inside their present stages (run record
       Release 1.2: the 1.1 GHz grade).
     - both locked testbenches unchanged: every run of the top-level
       testbench, including ``+test=edges +seed=3`` (hit and miss latency),
       and the second testbench's ``+test=stream`` and ``+test=credits
       +seed=2``
     - Pass. The bench check passed 16 of 16 items in both runs.
   * - B2
     - The floorplan check holds the synthesized netlist to 56% of the
       frozen core within half a point, which leaves 77 um2 for it to grow.
       Synthesis at 0.909 ns with leading-zero anticipators in seven adders
       would exceed that.
     - high
     - The RTL changes are area-neutral and no anticipator is added, and the
       layout's repairs do the sizing for the faster clock.
     - the floorplan check (``make check-floorplan``) on the netlist of
       release 1.2, and its synthesized area against 5,728 um2
     - Pass. 5,560.1 um2 of standard cells by their footprints (5,651.1 in
       release 1.1), a start of 55.55%, within the check's half point.
   * - B3
     - The locked testbench plans register accesses with a whole-number
       clock ratio, 4 at 0.909 ns where the ratio is 4.4, so its register and
       reset runs fail at the grade's period.
     - medium
     - The testbench runs at design.json's 1.0 ns. Configuration
       ``sdp_1g1`` runs the power workload at 0.909 ns through its power
       settings, and a third testbench runs register accesses and resets at
       0.909 ns against the 4.0 ns ``cfg_clk``.
     - register port testbench (``tests/sdp_regport_tb.sv``, seeds 1 to 4,
       run regport-1), and the power check of ``sdp_1g1``
     - Pass. Every access of four seeds matched the register model at
       0.909 ns, and the testbench failed on a one-flop and a three-flop
       synchronizer. The power check of ``sdp_1g1`` ran the
       workload at 0.909 ns and passed, 52.34 mW at TT (run signoff-14).
   * - B4
     - Both the first and the second stage of the lane adder fail at 1.1 GHz,
       and the plan moved only work of the second, which can only go
       forward. The partial also drives the 22 partial FIFO entries, and the
       product FIFO's head passes a 4:1 read multiplexer.
     - medium
     - The adder reads its own copy of the partial, and the operands' zero
       flags are found at the partial's and the product FIFO's writes. The
       first stage orders by exponent only and the second by mantissa.
     - the lane adder's first and second stage endpoints at SS at 0.909 ns
       on route-17 and route-22 (``scripts/path_classes.tcl``, run record
       Release 1.2: the 1.1 GHz grade)
     - Pass. First stage -24.6 ps (8 endpoints failing) to +23.4 ps, second
       stage -51.1 ps (21 failing) to +22.1 ps on the flow's extraction.
       With sign-off's extraction they read +32.3 and +30.3 ps (run
       signoff-14).
   * - C1
     - The clock-tree stage takes every SRAM clock pin off the tree and
       joins it to a tree net through a buffer of its own, so an SRAM clock
       gate in the RTL loses its load, or stays in series and delays the
       value SRAMs, whose read data starts the multiplier's worst path.
     - high
     - The stage takes the gate's clock input off the tree in place of the
       SRAM pin, places the gate beside the pin, and feeds it from the tree
       net and at the size that bring the SRAM to its target at both
       corners. A gate that cannot keep its window would be left out.
     - ``make check-clock-arrivals`` (each SRAM's offset from its lane
       registers at SS and FF against release 1.2's window, and the SRAMs'
       worst read-data path), and sign-off's equivalence and power checks
     - Pass. All eight gates kept. Index SRAMs -8.0 to +2.7 ps from their
       registers at SS and -3.2 to +1.3 ps at FF (-9.4 to +6.9 and +0.6 to
       +5.8 ps on route-22), value SRAMs 33.5 to 43.3 ps early at SS and
       14.0 to 19.0 ps at FF (35.4 to 56.5 and 18.9 to 27.4 ps). The worst
       value SRAM read path keeps 96.6 ps at SS without derates (86.9 ps).
   * - C2
     - Gates on the eight SRAM clocks alone remove about 12 mW at 1.1 GHz,
       nearly the whole cut to 40.0 mW, and all of it is clock-pin energy of
       the kit's SRAM model that a compiled SRAM does not spend with CE low.
     - high
     - A second goal on the standard cells' own power, and a record that
       keeps the SRAM saving apart as a figure of the kit's model.
     - the locked goals ``cell_power_mw`` and ``power_mw`` of both
       configurations, and the run record Power recovery
     - Pass. Standard cells 16.00 to 9.44 mW at 1.1 GHz and 14.61 to
       8.63 mW at 1.0 GHz (goals 12.5 and 11.4), the SRAMs' Liberty power
       24.74 to 12.63 mW (model figure), totals 33.67 and 31.90 mW (goals
       40.0 and 37.5) on route-27 (run record Power recovery).
   * - C3
     - Release 1.2 starts 8 um2 above the floorplan check's floor, and
       gates in place of hold multiplexers take the start below it.
     - high
     - The check stays as it is. Its start item is a listed miss in the
       pending list with the frozen outline as its cause. The netlist is
       not padded and the outline does not change.
     - ``make check-floorplan`` on the gated netlist (item start, listed as
       ``floorplan-start``)
     - Listed miss. 9,548.6 um2 with the SRAMs, 54.27% of the core against
       56% within half a point. A core of 17,051 um2 in place of 17,595 um2
       would bring it to 56%. Release 1.4 gives the same netlist an outline
       of its own, which starts at 55.97%. The floorplan check passes on
       route-34 with no listed item, and the item left the pending list.
   * - C4
     - Gates near group roots and in the SRAM branches rebuild the tree and
       move the insertion at the port registers, to which a top level built
       for release 1.2 balances with only about 7 to 12 ps of input hold.
     - medium
     - The port registers' insertion (least, mean, latest at SS and FF)
       stays within 5 ps of route-22's, and the views read back with release
       1.2's top clocking as well as their own.
     - ``make check-clock-arrivals``, and ``make views-check`` (run
       views-14)
     - Pass. Port insertion +0.5, +0.5 and +4.5 ps at SS and +1.3, +2.3 and
       +2.3 ps at FF from route-22's. With release 1.2's top clocking the
       inputs keep 7.1 to 8.9 ps of hold at FF (register port 5.4 ps), and
       the scan input of ``cfg_clk`` 0.0 ps. Release 1.4 is not a drop-in,
       so both checks now hold it to release 1.4's own insertion and top
       clocking in place of release 1.2's (D3 and D4).

Release 1.4 review
------------------

Release 1.4 puts the gated netlist of release 1.3 in an outline of its own,
with new pins and a new clock tree, and is not a drop-in. Its plan was
reviewed in one reading of the requirements and the plan, with the released
project's scripts, checks and records for the facts, and the review found
D1 to D5. Unless a row says otherwise, a result is that of sign-off runs
signoff-22 (``sdp_1g1``) and signoff-23 (``sdp``) on the layout of release
1.4 (run route-34), both of which gave SIGNOFF PASS.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 25 18 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - D1
     - Query FIFO regions found again on a first placement can overlap. On
       route-20 the first placement put the accumulators of lanes 0 and 1
       side by side, their regions of 11.8 um overlapped, and sign-off found
       31 of lane 1's FIFO cells in lane 0's region.
     - medium
     - Release 1.3's region corners are scaled about the core's lower-left
       corner to the new core, which leaves the closest pair, lanes 1 and
       3, 3.300 um apart, and the place stage stops with an error when two
       regions overlap (Beihai-SDP specification, section SRAM row and
       channels).
     - run d1-stop (the place stage on route-28's floorplan with lane 1's
       region moved onto lane 0's), ``make check-regions-selftest`` (the
       same on the stage's procedure), and the first placement of run
       route-28
     - Pass. The place stage of d1-stop stopped on the overlap of lanes 0
       and 1 and wrote no database. The self-test stops on the moved region
       and passes the scaled corners. On route-28 each region held 214
       cells, and the place stage of route-34 found no overlap, with lanes
       1 and 3 closest at 3.300 um.
   * - D2
     - Every ``ld_tdata`` bit reaches all four lanes, so a pin rule that
       gives each pin a lane has no answer for any load pin, and one that
       invents a lane can move ``ld_tvalid`` and ``ld_tready``, the load
       interface's tightest ports, up to three channels east of the
       dispatcher.
     - medium
     - Release 1.3's four groups of load pins keep their channels and
       order, each at an even pitch about its channel's middle, with
       ``ld_tvalid``, ``ld_tready`` and ``ld_tlast`` in lane 0's group at
       the west end (Beihai-SDP specification, section Pins).
       ``scripts/pin_rule.py`` writes the pin table by that rule.
     - ``make check-pins`` (the committed table against the rule's
       output), ``make check-pins-selftest`` (``ld_tvalid`` moved one
       track), and the load ports' worst setup slack at SS at 0.909 ns by
       ``scripts/port_slack.py`` on sign-off's timing table, route-27
       (signoff-17) against route-34 (signoff-22)
     - Pass. ``make check-pins`` passes on the committed table and fails
       on the one with ``ld_tvalid`` moved. At 0.909 ns the load ports keep 35.5 ps at
       ``ld_tvalid``, 96.4 ps on ``ld_tdata`` and 89.7 ps at ``ld_tready``
       (42.0, 124.3 and 89.0 ps on route-27). The pin rule moved
       ``ld_tvalid`` 3.5 um west, nearer the dispatcher, so its loss of
       6.5 ps is not the pins'. The new clock tree clocks the loader's
       registers 42 ps before the port registers' mean (run record Own
       outline of the gated block, section Before and after).
   * - D3
     - The value SRAMs' clock target was 20 ps early at FF in the
       specification, 20 to 62 ps in the plan of release 1.3 and release
       1.2's window widened by 5 ps (13.9 to 32.4 ps early) in the check.
       Route-27 sat 14.0 to 19.0 ps early and passed only the last, one
       lane by 0.1 ps, and a check re-based on release 1.4's own arrivals
       could not fail on its first layout. SRAM input hold cells rose from
       21 to 77 as the value SRAMs moved later.
     - medium
     - The specification gives both SRAM windows in numbers at SS and FF
       (section SRAM clock windows) in commit fd27ae0, before the tree of
       the first layout, route-28. The clock-tree stage aims the value
       SRAMs at 24 ps early at FF, the window's middle. Only the
       port-register insertion is re-based on release 1.4.
     - ``make check-clock-arrivals`` on the first layout (route-28) and
       the final one (route-34), and the hold cells at the SRAM inputs in
       the flow's final stage
     - Pass. On route-28 the index SRAMs lay -4.6 to +3.7 ps from their
       lane registers at SS and -0.9 to +1.9 ps at FF, and the value SRAMs
       46.7 to 53.3 ps and 20.8 to 25.4 ps early. On route-34 the index
       SRAMs lay -7.1 to +3.7 ps and -2.4 to +1.8 ps, and the value SRAMs
       45.2 to 53.1 ps and 20.7 to 25.4 ps early. SRAM input hold cells
       went from 77 on route-27 (39 at the value SRAMs) to 18 on route-28
       (5 at the value SRAMs), and to 164 on route-34 (8 at the value
       SRAMs, 156 at the index SRAMs' ``wd_in``). The value SRAMs' share
       stays low in the window's middle, and the rise is at the index
       SRAMs' write data. Its registers' clock delay is now bounded by the
       port-register skew, because unbounded on route-28 it put
       ``load_index[10]`` 46.1 ps after the port registers' mean and failed
       sign-off's port skew at 1.1 GHz (at most 45.45 ps). The write data
       takes hold cells in place of the delay (run record Own outline of
       the gated block, section First layout).
   * - D4
     - From release 1.2 to 1.3 the earliest ``cfg_clk`` register came
       2.8 ps later at FF and no check failed. Only the read-back with
       release 1.2's clocking showed ``scan_in[15]`` at 0.0 ps of hold,
       since the clock-arrival check counted the port registers of ``clk``
       alone.
     - medium
     - A ``cfg_clk`` row in the clock-arrival check (least, mean and latest
       at SS and FF of the register port's 74 port registers, chain 15's
       first flop among them, within 5 ps of release 1.4's), and an ECO
       hold margin for the register port's inputs and ``scan_in[15]`` of
       that clock's spread at those registers plus the check's 5 ps.
     - ``make check-clock-arrivals``, ``make
       check-clock-arrivals-selftest`` (a table with the ``cfg_clk`` mean
       at FF 6 ps late), and the input hold of ``scan_in[15]`` in the
       read-back with release 1.4's top clocking (run views-19)
     - Pass. ``cfg_clk`` arrives at 62.8, 63.3 and 64.1 ps at SS and 33.7,
       34.2 and 34.9 ps at FF (least, mean, latest), a spread of 0.5 ps at
       FF, so the ECO margin is 6 ps. The self-test's table fails on its
       ``cfg_clk`` mean line alone. In views-19 ``scan_in[15]`` keeps
       +17.9 ps of hold at FF and the register port +8.0 ps.
   * - D5
     - Both locked limits files take a die of at most 18,250 um2, release
       1.3's die is 18,776.5 um2, and the lock item requires the project's
       copies of the limits to equal the lock, so any later sign-off or ECO
       of release 1.3 fails.
     - medium
     - Release 1.4 supersedes release 1.3 for new top levels, and no later
       release is a drop-in for release 1.2. Release 1.3 stays the drop-in
       for a top level built for release 1.2 and its sign-off records
       stand, a later job on its outline would get limits of its own in the
       lock, and the README states under which limits each release was
       signed off.
     - the README, section Releases (the releases table and what ``make
       signoff`` of an earlier commit gives under the current lock)
     - Stated, not run. A ``make signoff`` of an earlier release's commit
       rebuilds its layout and fails the lock item under the current lock.
       Each commit's own limits carry that release's die goal (at most
       21,750 um2 for releases 1.0 and 1.1, 18,777 um2 for 1.2 and 1.3),
       so the die-area miss appears only when the release is held to the
       current limits.

Release 1.5 review
------------------

Release 1.5 adds spare cells and holds every clock-network pin to 60 ps on
release 1.4's frozen RTL, outline, pins and insertion, as a drop-in for
release 1.4. Its plan was reviewed in one reading of the requirements and
the plan, with the released project's scripts, checks and records, the
kit's views and the sign-off command's notes for the facts, and the review
found E1 to E5. Unless a row says otherwise, a result is that of sign-off
runs signoff-27 (``sdp_1g1``) and signoff-28 (``sdp``) on the layout of
release 1.5 (run route-41), both of which gave SIGNOFF PASS.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 25 18 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - E1
     - Route-27 had 11 clock pins over 60 ps at SS with 8 SRAMs, so at least
       3 were register-side pins. The tree stage's slew round upsized tree
       buffers only, the clock gates were sized by their registers alone,
       and ICGx1 to ICGx4 at the top of their steps reach 60 ps at SS with a
       few femtofarads of wire.
     - high
     - The slew round covers every driver of the network traced from the
       clock ports (tree buffers, clock gates, the write-data delay buffers
       and the buffers beside the SRAM pins) and reads the driver's output
       as well as its loads, aiming at 50 ps at SS. A gate at its largest
       size gets a buffer below it.
     - ``make check-clock-slew`` on the final layout at SS, TT and FF in
       both modes, with the worst gate and buffer named
     - Pass. The round upsized 150 buffers and 8 gates and put no buffer
       below a gate. The worst pin reads 57.4 ps at SS (a leaf buffer's
       input below a reducer gate, driven by a BUFx24 at its largest size),
       47.4 ps at TT and 44.4 ps at FF. The worst gate output reads 49.9 ps
       at SS, 34.6 ps at TT and 29.2 ps at FF, and no pin is over 60 ps.
       The 57.4 ps pin is over the 50 ps aim (run record Spare cells and
       clock edges).
   * - E2
     - Mode ``shift`` holds ``scan_en`` at 1 and the timer passes no rising
       edge through an ICG, so a reading that skips empty slews would pass
       shift with every gated branch left out.
     - medium
     - The check traces the network through the netlist from each clock
       port, lifts the case analysis on ``scan_en`` and ``test_mode`` in
       shift, and fails a pin that has no slew.
     - ``make check-clock-slew-selftest``: the driver of lane 0's value
       SRAM pin sized down, in both modes, and that driver's arcs disabled
       in func
     - Pass. The damaged pin reads 145.8 ps in func and in shift and both
       fail, and the disabled driver leaves the pin without slew, which
       fails. With the timer used here the slews in shift equal those of
       func even before the case analysis is lifted, because it computes
       slews past a gate that passes no arrival, so the failing case was
       not seen. The lift and the no-slew failure stay.
   * - E3
     - The ``load_index`` registers are port registers whose late clock
       follows the index SRAMs. Re-fed SRAMs can land later within their
       window, the write data's delay follows, and the latest port register
       can pass release 1.4's latest plus the check's 5 ps.
     - medium
     - The tree stage holds the latest write-data register to release 1.4's
       latest port register plus 5 ps less 2 ps, 22.4 ps after the mean in
       its estimate, and each SRAM gate keeps release 1.4's feed unless
       another comes more than 4 ps nearer its target.
     - ``make check-clock-arrivals`` on every layout of release 1.5
       (route-35 to route-41)
     - Pass on route-40 and route-41. On route-41 the port registers of
       ``clk`` arrive at 258.0, 281.0 and 301.4 ps at SS (least, mean,
       latest; release 1.4 258.8, 281.5 and 300.9) and 133.0, 151.3 and
       158.2 ps at FF, and every SRAM is in its window. Route-35 to
       route-39 failed the check for other causes: the tree moved with the
       spares and with the constraints' clock-path limit, and an SRAM gate
       off release 1.4's feed unloaded the dispatcher's branch (run record
       Spare cells and clock edges).
   * - E4
     - On a routed database the router also moves neighbouring nets and
       clock trunks, and FIXED wiring and dont_touch do not stop it. A moved
       trunk can take hold below its margin and the insertion past the
       check, and a metal-only change cannot add a hold cell.
     - medium
     - The metal-only ECO stage routes the touched nets with every other
       net held as special wiring, and splices their wiring back into the
       patched layout.
     - the ECO trial (run record Metal-only ECO trial): nets rerouted
       against nets touched, the clock-arrival check and hold at FF on the
       trial's layout, and its sign-off under its own configuration
     - Pass in the stage and in sign-off's frozen check (run eco-1): the
       list took the enable NAND2 of lane 2's multiplier operand gate with
       the spare NAND2 of the nearest cluster, 4 nets were touched and the
       same 4 rerouted, 38,780 of 38,784 nets kept their wiring, no cell
       was added, moved or resized, and the router left no violation. The
       clock-arrival check passed on the trial's layout and hold at FF
       read +1.61 ps against route-41's +1.60 ps. Every other sign-off item
       passed, and the record, which a configuration's first run cannot
       pass, is written by a second run (run record Metal-only ECO trial).
   * - E5
     - The requirements ask that every cell serve the function, and about
       400 spare cells serve none until an ECO uses them.
     - low
     - The specification gives their reason, a tied-off reserve for
       metal-only repair, and the README counts them apart from the cells
       of the function.
     - Beihai-SDP specification, section Spare cells, and the README's cell
       counts
     - Stated. Route-41 places 38,090 cells, of which 442 are spares and
       37,648 serve the function. The synthesized netlist has no spares.


Release 1.6 review
------------------

Release 1.6 replaces the tree builder's tree of ``clk`` with a clock
structure designed from the data flow, on release 1.5's frozen RTL,
outline, pins, SRAM places and placement, as a footprint drop-in for
release 1.5. Its plan was reviewed in three readings of the requirements
and the plan, with the released project's scripts, checks and records, the
kit's views and the sign-off command's notes for the facts, and the review
found F1 to F6. Unless a row says otherwise, a result is that of sign-off
runs signoff-30 (``sdp_1g1``) and signoff-31 (``sdp``) on the layout of release 1.6
(run route-50), and the comparison before repair is that of the run record
Clock structure, against release 1.5's tree rebuilt on the same placement.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 25 18 16

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - F1
     - Under an own trunk the builder, given its nets, does not balance gated
       against free branches, and 136 small gates drive their registers
       directly, a stage early, so the port spread, hold and setup fail.
     - high
     - Equal stages by design: a fanout buffer stands where a gate stands
       on the free side, small gates hang below fanout buffers, wide gates
       stand a level higher with fanout buffers beside them, every register
       passes five cells, and the sizes are trimmed to the registers' mean
       before and after the slew round. The builder builds no part of
       ``clk``.
     - ``scripts/tree_report.tcl`` on the tree stage's database and at
       global route: gated against free under each tap and the port spread
       (run record Clock structure)
     - Pass. Gated less free under a tap at most -4.4 ps at SS and -2.2 ps
       at FF at the tree stage (release 1.5's tree +19.7 and +11.8 ps); port
       registers 223.6 to 242.6 ps at SS about a mean of 230.4 ps in the
       estimate, and 183.2 to 202.1 ps about 189.9 ps on the final layout.
   * - F2
     - A few taps cannot drive some 60 gate clock pins each within 60 ps.
     - high
     - A level of drivers below each tap, each loaded to at most 50 fF in
       the estimate, 21 of them on route-50, counted within the six cells.
     - the tree stage's load and edge of every tap and driver net before the
       trim, and ``make check-clock-slew`` on the final layout
     - Pass. Before the trim the tree stage's log gives tap nets of 24.7 to
       33.9 fF and driver and fanout nets of at most 47.6 fF, with edges of
       at most 45.2 ps at SS; the slew check read at most 51.8 ps at SS on the
       final layout, with no pin over 60 ps.
   * - F3
     - SRAM gates fed from taps of their own miss the value SRAMs' early
       window and lose common path with the probe-loop registers.
     - high
     - Each SRAM gate on its own lane's branch: the index gate on the driver
       that feeds most of its loop registers, the value gate on that
       driver's tap, as the one exception to equal paths.
     - the clock-arrival check and SRAM-input hold with derates on the tree
       stage's database, against release 1.5's tree
     - Pass. Every SRAM in its window at the tree stage and on the final
       layout; index SRAM inputs -3.6 ps worst at FF with 21 pins below 0,
       against -18.2 ps and 131, and value SRAM inputs +12.1 ps against
       -3.0 ps.
   * - F4
     - The write data's delay bound read the clock-arrival reference table,
       which the release also writes, so a clean build after writing the
       table could give another tree.
     - medium
     - The bound is a number in the tree stage, 28 ps after the port
       registers' mean in its estimate, derived in the specification
       (section Write-data clock), and the table
       ``checks/release_1.6_clock_arrivals.txt`` is a check input only.
     - a clean rebuild after the table was written, and the check against it
     - Pass. From a clean checkout of c68613c, with the table committed,
       ``make signoff`` rebuilt route-50's DEF byte for byte and the check
       passed against the table (run signoff-32).
   * - F5
     - Hold and setup after repair follow the repair aims, so a better tree
       meets or misses +3.1 ps by chance, and a raised margin hides the
       tree's gain in hold cells.
     - medium
     - The trees are judged before repair, the hold aim is the target plus
       the largest measured gap, 7 ps, and release 1.5's tree is rebuilt on
       the same placement at that aim (route-41b) as the reference.
     - the run record Clock structure: before repair at the tree stage and
       global route, and the hold cells by class
     - Pass. Hold at FF +5.5 ps at sign-off. Hold cells 433 against
       route-41b's 689: functional 143 against 263, port 62 against 98, scan
       95 against 125, SRAM 133 against 203.
   * - F6
     - Taps balanced on an M5 estimate drift apart when the router uses M4
       to M7.
     - low
     - The taps stand on an H of equal paths about the root, and the router
       puts the trunk on M6 and M7. No trim of the taps on the global
       route's parasitics was made, since the router offers no layer range
       for one net and the taps are BUFx24 already.
     - the taps' arrivals on the final layout (``make tap-arrivals``)
     - Pass with a note. The four taps arrive 92.3 to 95.2 ps at SS and
       54.1 to 55.5 ps at FF, 2.9 and 1.4 ps apart. The trunk is not held to
       its layers by a rule.
