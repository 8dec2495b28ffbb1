Release 1.2: the 1.1 GHz grade
==============================

Release 1.2 is the four-lane block of release 1.1 closed at a core clock of
0.909 ns (1.1 GHz), with the same outline, pins, SRAM places and cycle
behaviour, and signed off at 0.909 ns (configuration ``sdp_1g1``) and at
1.0 ns (configuration ``sdp``) on one layout.

Paths at 0.909 ns before
------------------------

Release 1.1's layout (route-17) was timed at 0.909 ns with the flow's
extraction at SS by ``scripts/path_classes.tcl``, which reports the worst
setup slack of each class of endpoints and the number of endpoints below
zero and below 100 ps.

.. code-block:: text

   class                worst  failing   <100ps  worst path
   lane adder s1        -24.6        8      105  g_lane[1].u_lane.partial[26] -> u_adder.s1_shift[0]
   lane adder s2        -51.1       21       56  u_adder.s1_shift[0] -> u_adder.s2_leading_zeros[3]
   lane adder sum        13.9        0       91  u_adder.s2_sum[27] -> u_adder.sum[20]
   multiplier           -53.0       58       95  u_multiplier.stage_b[4] -> u_multiplier.product[19]
   reducer adders       -59.0       27      235  g_chain[2].u_add.s1_shift[2] -> g_chain[2].u_add.s2_leading_zeros[3]
   input ports           22.3        0       59  sc_tready -> u_score_out.available[1]
   output ports          88.2        0        1  u_loader.ready -> ld_tready

The multiplier multiplied, normalised and packed in its last stage, and the
FP32 adder aligned, added and counted leading zeros in its second. In the
lane the adder's first stage also carried the partial's load of 22 FIFO
entries, the product FIFO's 4:1 read and a 31-bit magnitude compare ahead of
the swap.

Arithmetic rebalanced
---------------------

No unit's latency changed. The changes stay inside the present stages.

* Multiplier. Classification and the normalisation of subnormal operands
  move ahead of the operand registers, which the multiplier now holds in
  place of the lane (the SRAM read data had about 580 ps spare there). The
  first stage forms the 16-bit product of the significands, and the last
  normalises by one place and packs.
* FP32 adder. The first stage orders the operands by exponent only, with
  the exponent difference's borrow, and registers the mantissa order
  beside it. It finds the alignment shift and the sticky bit of either
  order. The second stage swaps, aligns and adds. The leading-zero count
  moves after the second registers, into the stage that normalises and
  rounds. Special results travel as two flags in place of 32-bit values.
* Lane. The adder reads its own copy of the partial (``addend``) with its
  zero flag, and the product FIFO stores each product's zero flag, found at
  the FIFO's write. ``partial`` stays an IEEE value for the partial FIFO.

Two steps of the plan were not taken, because the stages met without them.
The multiplier still packs its product in its last stage rather than at the
product FIFO's write, since that stage keeps +29.7 ps or more once the
multiply moved forward. Of the operand flags only the zero flag is found at
the writes. Infinity and NaN feed only the special-result registers, off the
critical path, and stay in the adder's first stage, and the exponent compare
is left there too, now as an 8-bit compare in place of the 31-bit magnitude
compare.

Both locked testbenches pass unchanged (``signoff run --only design,bench``,
16 of 16 items), with the isolated hit and miss latencies of 41 and 38
cycles and the credit holds of 32 and 35 cycles.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (1.0 ns)
     - release 1.2 (0.909 ns)
   * - cells
     - 36,559
     - 36,765
   * - registers
     - 12,461
     - 12,054
   * - standard cells, Liberty area
     - 5,565.6 um2
     - 5,474.5 um2
   * - standard cells, layout footprints
     - 5,651.1 um2
     - 5,560.1 um2
   * - starting utilization of the frozen core
     - 56.06%
     - 55.55%
   * - threshold shares (LVT, RVT, SLVT)
     - 39.5%, 56.6%, 3.8%
     - 41.2%, 52.6%, 6.2%
   * - estimate of the layout at the synthesized period
     - met
     - misses by 59 ps at ``ld_tvalid``, every arithmetic path met

The special results' flags removed 540 constant registers, which pays for
the adder's copy of the partial and the new flags. Synthesis at 0.909 ns
took 9 um2 more than at 1.0 ns on the first form of the change. The area
stays below release 1.1's and below the bound of 5,728 um2, and the start
of 55.55% is 0.05 points above the floorplan check's lower bound of 55.5%.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup at 909 ps
     - hold
     - hold cells
     - SLVT
     - outcome
   * - route-18
     - first layout of the rebalanced netlist
     - +14.0 ps
     - +5.0 ps
     - 201 in the ECO
     - 6.5%
     - sign-off's timing checks passed at 909 ps
   * - route-19
     - SLVT to LVT where a cell keeps more than 40 ps
     - +3.7 ps
     - +5.0 ps
     -
     - 1.5%
     - failed attempt, see below
   * - route-20
     - SLVT given back after the ECO too
     - +13.9 ps
     - +5.0 ps
     - 403
     - 1.5%
     - failed sign-off's placement check, see below
   * - route-21
     - query FIFO regions fixed at release 1.1's places
     - +17.7 ps
     - +4.9 ps
     - 280
     - 1.3%
     - pins moved, see below
   * - route-22
     - pins fixed at release 1.1's places
     - +19.8 ps
     - +5.0 ps
     - 360
     - 0.9%
     - signed off

Setup and hold are the flow's figures on its own extraction after the ECO.
Global routing ended with 2 tracks of overflow on 2 gcell edges in routes
18 to 21 and 3 tracks on 3 edges in route-22, none short of tracks, and
detailed routing left no marker in any of them.

Route-19. Synthesis and the repairs take SLVT wherever it helps, 6.5% of
the cells on route-18. The ECO now turns every SLVT cell whose output keeps
more than 40 ps of setup slack at SS into its LVT twin, of the same
footprint, and gives the cells of any path that falls below 10 ps their
SLVT back. On route-19 the swap was made ahead of the hold repair, which
then put two delay cells (140 ps) on the value SRAM's write-data path from
``u_loader.active`` to ``load_value_word[0]``, and that path ended at
+3.7 ps. The ECO now gives SLVT back a second time on the extracted result
(4 cells on route-20, none on route-22).

Route-20. The query FIFO regions were found again from the new netlist's
first placement, which put the accumulators of lanes 0 and 1 side by side.
Their regions overlapped, and sign-off's placement check found 31 of lane
1's FIFO cells in lane 0's region. The regions are now kept at release
1.1's places.

Route-21. The pin placer places pins from the netlist, and it moved 306 of
the 375 signal pins. The floorplan now places each pin from a table
(``flow/pin_places.tcl``) that ``scripts/pin_places.py`` generates from
route-17's final DEF.

Route-22 has the pin shapes of route-17 exactly, and the abstract that
``make views`` writes from it equals the one written from route-17 byte for
byte. The SRAMs stand at the same places and orientations. The probe-loop
regions stand at the same places, and their widths, sized from the loops'
cells, differ from route-17's by at most 12 nm (1.770 to 1.775 um against
1.775 to 1.782 um).

The port paths met without a change of their own. At sign-off's extraction
the worst input path keeps +23.0 ps (``qry_tlast`` to ``u_dispatch.ready``)
and every output more than 100 ps at 0.909 ns, so the first and
last registers of the ports were not moved or buffered beyond what the
flow already does.

Paths at 0.909 ns after
-----------------------

Route-22 with the flow's extraction at SS:

.. code-block:: text

   class                worst  failing   <100ps  worst path
   lane adder s1         23.4        0        6  g_lane[0].u_lane.product_read_pointer[1] -> u_adder.s1_sticky
   lane adder s2         22.1        0       48  u_adder.s1_exponent_equal -> u_adder.s2_sum[20]
   lane adder sum        30.9        0      124  u_adder.s2_sum[24] -> u_adder.sum[28]
   multiplier            29.7        0       28  u_value.u_macro/rd_out[1] -> u_multiplier.operand_exponent[8]
   reducer adders        25.0        0      130  g_chain[2].u_add.s1_exponent_equal -> g_chain[2].u_add.s2_sum[27]
   accumulator           22.5        0       67  query_read_pointer[2] -> partial_count[5]
   input ports           21.0        0      103  qry_tlast -> u_dispatch.ready
   other                 20.1        0      123  u_regs.list_len[1] -> u_loader.load_value_word[4]

With sign-off's extraction (run signoff-14) the same classes read:

.. code-block:: text

   class                worst  failing   <100ps
   lane adder s1         32.3        0        6
   lane adder s2         30.3        0       41
   lane adder sum        38.5        0      124
   multiplier            34.2        0       26
   reducer adders        30.3        0      129
   accumulator           33.5        0       53
   input ports           23.0        0      104
   other                 32.9        0      118

The worst arithmetic endpoint now keeps about 30 ps, and the worst path of
the block is an input port's (``qry_tlast`` to ``u_dispatch.ready``).

Sign-off
--------

The sign-off command ran on route-22 under each configuration with
``--record``, which wrote both names' figures to ``signoff.csv``.

.. code-block:: text

   signoff run signoff/sdp_1g1.toml --record   (run signoff-14)
   PASS  slack        36 of 36 items passed, 327 s
   PASS  power        4 of 4 items passed, 1136 s
   PASS  ir           2 of 2 items passed, 1261 s
   PASS  gatesim      24 of 24 items passed, 1320 s
   PASS  drc          3 of 3 items passed, 1352 s
   PASS  mutants      2 of 2 items passed, 1386 s
   figures: synth_cells=36757 cell_area_um2=6847.8 wire_length_um=2.5044e+05 power_mw=52.342
   period_ns=0.909 setup_slack_ns=0.02372 hold_slack_ns=0.003706 throughput_per_peak=1.0019
   SIGNOFF PASS sdp_1g1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/sdp.toml --record   (run signoff-15)
   figures: synth_cells=36757 cell_area_um2=6847.8 wire_length_um=2.5044e+05 power_mw=48.814
   period_ns=1 setup_slack_ns=0.11472 hold_slack_ns=0.003706 throughput_per_peak=1.0019
   SIGNOFF PASS sdp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The power check of ``sdp_1g1`` ran the workload at 0.909 ns (``test=workload
+period_ns=0.909``, clk at 0.91 ns against the mode's 0.909 ns), and that of
``sdp`` at 1.0 ns. The project's own checks (``make checks``) passed on the
same layout, and the probe-loop check with sign-off's extraction gave the
loops below.

Before and after
----------------

Release 1.1's figures are those of sign-off run 12 on route-17, release
1.2's those of runs signoff-14 (0.909 ns) and signoff-15 (1.0 ns) on
route-22. Power is at TT on the workload's activity, leakage at TT.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, 1.0 GHz
     - release 1.2, 1.1 GHz
     - release 1.2, 1.0 GHz
   * - synthesized cells
     - 36,551
     - 36,757
     - 36,757
   * - synthesized standard-cell area (footprints)
     - 5,651.1 um2
     - 5,560.1 um2
     - 5,560.1 um2
   * - placed cells
     - 40,825
     - 40,793
     - 40,793
   * - standard-cell area
     - 6,959 um2
     - 6,847.8 um2
     - 6,847.8 um2
   * - routed utilization
     - 63.9%
     - 63.3%
     - 63.3%
   * - LVT, RVT, SLVT
     - 9.3%, 86.5%, 4.2%
     - 15.5%, 83.6%, 0.9%
     - 15.5%, 83.6%, 0.9%
   * - standard-cell leakage
     - 19.1 uW
     - 12.5 uW
     - 12.5 uW
   * - total power
     - 49.03 mW
     - 52.34 mW
     - 48.81 mW
   * - setup slack, SS
     - +40.4 ps
     - +23.7 ps
     - +114.7 ps
   * - hold slack, FF (SS, TT)
     - +2.4 ps (+16.9, +11.5)
     - +3.7 ps (+16.8, +11.4)
     - +3.7 ps (+16.8, +11.4)
   * - probe loops by lane, SS
     - 336.1, 321.6, 310.0, 286.0 ps
     - 267.7, 247.5, 265.0, 305.1 ps
     - 358.7, 338.5, 356.0, 396.1 ps
   * - hold cells (scan, SRAM, port, functional)
     - 401 (87, 45, 106, 163)
     - 360 (78, 21, 97, 164)
     - 360 (78, 21, 97, 164)
   * - global-route overflow
     - 3 tracks on 3 edges
     - 3 tracks on 3 edges
     - 3 tracks on 3 edges
   * - static IR drop, VDD and VSS
     - 1.22%, 0.88%
     - 1.29%, 0.94%
     - 1.21%, 0.88%
   * - clock-pin slew, TT
     - 37.5 ps
     - 33.0 ps
     - 33.0 ps
   * - port register skew
     - 23.9 ps
     - 24.2 ps (limit 45.5)
     - 24.2 ps (limit 50)

The worst paths by class are in the sections above. Release 1.2 at 1.0 GHz
is the same layout, so only the figures that depend on the period differ.
The probe loops at 1.0 GHz come from the same check with sign-off run
signoff-15's extraction at 1.0 ns.

Hold
----

The final stage of the flow read +5.0 ps of hold at FF on route-22, and
sign-off +3.7 ps, a difference of 1.3 ps (3.5 ps on route-3 and 2.6 ps on
route-17). The ECO's 5 ps margin covers every difference measured and is
kept.

The views read back on route-22 (run views-11) with the top's registers at
the block's least register arrival, 14.5 ps ahead of the mean at FF (21.1 ps
on route-16, from which the ECO's 25 ps of input margin was set). The
inputs kept these hold slacks at FF: query stream +12.3 ps, ``sc_tready``
+7.0 ps, list load +12.8 ps, register port +4.7 ps and ``scan_in[14:0]``
+13.2 ps, against +9.6, +1.1, +5.7, +3.8 and +10.9 ps in release 1.1
(run views-7). The margin is kept at 25 ps (12 ps on ``sc_tready``), which
covers the larger of the two spreads measured.

Not checked
-----------

* The probe loops and every path to or from an SRAM rest on the SRAMs'
  typical-only views.
* Synthesis was not repeated at 1.0 ns on the final RTL, so the area that
  the faster period costs at synthesis is known only for the first form of
  the change (9 um2).
* The SLVT rule's thresholds (40 ps and 10 ps) were set once and not
  compared with others.
