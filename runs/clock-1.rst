Clock structure
===============

Release 1.6 replaces the tree builder's tree of ``clk`` with a clock
structure that the tree stage builds by its own script
(``flow/clock_structure.tcl``), on release 1.5's frozen RTL (commit fd76a83),
outline, pins, SRAM places and placement. The builder's tree of release 1.5
had 646 buffers, 6 to 8 cells from the pin to a register before the
write-data delays, about 120 buffers whose only load was one other buffer,
and a mean port-register insertion of 281.0 ps at SS. The structure has a
root, four taps, a level of drivers, the gates and fanout buffers, and the
leaves, so that every register passes five cells from the pin (Beihai-SDP
specification, section Clock structure).

Map of the sinks
----------------

``make clock-map LAYOUT_RUN=route-41`` writes the table below from
release 1.5's placement, which release 1.6 keeps up to the tree. Loads are
those of each group taken as one net, a guide to how many drivers a group
needs: the reducer's 744 free-running registers alone would load 457 fF, and
a lane's 62 gates some 130 fF.

.. include:: clock_map.rst

The map set the structure's shape. The registers spread over the whole core
with their mean at (78.1, 43.3) um and the lanes' columns overlap, lane 2's
large gates wrapping round lane 3's, so the taps follow the quarters of the
register cloud rather than the lanes. The loader's 130 port registers sit
along the channels from x = 26 to 142 um behind one gate, and the reducer's
start gate spans 108 um, which a gate cannot drive as one net: such gates
stand a level higher, on their tap, and drive fanout buffers. The SRAM gates
hang on their lane's branch.

Structures tried and dropped
----------------------------

Runs named tree-N stopped at the tree stage, and route-N ran to the final
layout. Arrivals in the tree stage's estimate carry the OCV derates and read
about a fifth later than the final extraction without them, which the
clock-arrival check reads (route-41's builder tree: 350.3 ps against
281.0 ps for the port registers' mean at SS).

.. list-table::
   :header-rows: 1

   * - run
     - structure
     - result, and why it was dropped or kept
   * - tree-1
     - RVT buffers; a root at the pin, two arms and four taps in a row on
       equal paths, so six cells to a register
     - port-register mean 388.6 ps at SS in the estimate, later than the
       builder's 350.3 ps: the root drove 112 um of trunk (55 ps of wire),
       and the slew round put a buffer below the loader's gate
   * - tree-2
     - the root moved to the middle of the tap row and fed by the pin's wire
     - 360.7 ps: each BUFx24 stage took 40 to 55 ps at SS
   * - tree-3
     - four taps on an H about a root at the registers' mean, no arms, five
       cells to a register
     - 348.9 ps, no better than the builder's
   * - tree-4
     - the same in LVT buffers
     - 282.4 ps, 54 ps earlier for about 2 uW more leakage; but the builder,
       given ``-clk_nets`` with ``cfg_clk`` alone, made another tree of
       ``cfg_clk`` (three leaves on one level, 20 ps earlier)
   * - route-42
     - the builder runs on both clocks as in release 1.5 and its tree of
       ``clk`` is taken out, so ``cfg_clk`` keeps release 1.5's tree
     - mean 195.1 ps at SS on the final layout, every SRAM in its window,
       ``cfg_clk`` within 0.1 ps of release 1.5; sign-off setup at 1.1 GHz
       +32.7 ps, under release 1.5's +33.2 ps. Kept as the base
   * - tree-5
     - a trim of the gates' and leaves' sizes to the registers' mean
     - the trim took gates to ICGx8DC, whose 5.7 fF inputs loaded one driver
       to 120.8 fF and 99.9 ps of edge, and the free registers under tap 0
       came 35 ps late. The trim now checks its input net and stops at ICGx5
   * - tree-6
     - leaves of 26 to 34 fF and a cut rule that takes the smallest two
       boxes in place of the median
     - more leaves cost gate wire: 506 leaves at 26 fF took 31.8 mm of wire
       against 30.9 mm. The cut rule took the leaf nets from 22.4 to
       20.9 mm, and 34 fF gave 391 leaves and 29.1 mm
   * - route-43
     - 34 fF leaves, 50 fF drivers, the hold aim of 7 ps
     - 367 hold cells; sign-off setup +30.8 ps at a reducer adder
   * - route-43b
     - clock layers M5 to M7 in place of M4 to M7
     - the builder made no tree of ``clk`` under that layer setting, and with
       the builder at M4 to M7 and the router at M5 to M7 the routed
       clock wire kept the same layers. Dropped
   * - tree-7
     - fanout buffers at 35 fF in place of 45 fF
     - tap 0's free registers came 6.5 ps after its gated ones, not 16.6 ps
   * - route-44
     - drivers trimmed too
     - lane 2's value SRAM 28.0 ps early at SS, outside its window (30.4 to
       61.5 ps): its gate could not get earlier at the sizes tried
   * - route-45
     - LVT pin buffers and the DC gates in the SRAM search, the SLVT floor
       at 24 ps
     - every SRAM in its window; setup +32.8 ps, at a loader input whose
       registers sat 18 ps early behind a buffer that the slew round had put
       below the loader's gate at ICGx8DC
   * - route-45b
     - the write-data bound at 28 ps and the ECO's input hold margins at
       14 ps
     - 355 hold cells
   * - route-46
     - the wide gates' fanout buffers beside the gate, and the SRAM search
       holding its feed's net under the slew aim
     - no buffer below a gate; setup +31.3 ps at lane 3's adder, launched by
       a leaf of 57 registers 13 ps after the capturing leaf of 26 below the
       same gate
   * - route-47
     - equal parts: each group split into as few parts of equal size as
       keep each under its limit
     - register spread under the taps 43.6 ps at SS in the estimate against
       54.3; setup +32.5 ps; lane 0's index SRAM 4.5 ps early at FF,
       outside its window by 0.1 ps
   * - tree-9
     - a nearest-centre refinement of the parts, and leaves of 30 fF
     - both took more wire (21.5 and 21.0 mm of leaf nets, 30.1 and 30.2 mm
       in all, against 29.5). Dropped
   * - route-48
     - index SRAMs aimed 2 ps late, the SLVT floor at 30 ps
     - setup +37.5 ps; every sign-off item that ran before it was stopped
       passed, but lane 0's index SRAM came 4.3 ps early at FF, 0.1 ps
       inside its window
   * - route-48b
     - index SRAMs aimed 4 ps late by the same rule
     - lane 0's index SRAM 4.6 ps early at FF: the SRAM search ran before
       the write-data delays, the spares and the slew round, which moved it
   * - route-49
     - a last trim after the slew round, the SRAM gates in RVT too, and
       each SRAM aimed at the middle of its window at both corners
     - every SRAM 1.9 ps or more inside its window; setup +34.8 ps
   * - route-50
     - the SLVT floor at 32 ps, from the smallest measured gap between the
       flow's setup and sign-off's (4.7 ps on route-49)
     - released: setup +39.1 ps, see below

Judged before repair
--------------------

Release 1.5's tree was rebuilt on the same placement by release 1.5's tree
stage (run tree-0), and both trees' databases, written by the tree stage
just before its repair, were read by ``scripts/tree_report.tcl`` on the
stage's estimate and again after a global route, before any repair. The
constraints carry the 5% OCV derates, and arrivals are at SS (late) and FF
(early). A tap of the builder's tree is its cell three levels below the pin,
of which there are 14.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5's tree, tree stage
     - structure, tree stage
     - release 1.5's tree, global route
     - structure, global route
   * - setup at SS: WNS, TNS, failing ends
     - -12.3 ps, -12.3 ps, 1
     - -33.5 ps, -63.2 ps, 3
     - +2.5 ps, 0, 0
     - +1.5 ps, 0, 0
   * - hold at FF: WNS, TNS, failing ends
     - -38.4 ps, -3,631.6 ps, 381
     - -39.3 ps, -2,076.4 ps, 241
     - -39.6 ps, -3,501.1 ps, 364
     - -38.1 ps, -2,043.6 ps, 202
   * - hold at the index SRAMs' inputs at FF: worst, pins below 0
     - -18.2 ps, 131
     - -3.6 ps, 21
     - -15.8 ps, 112
     - -4.8 ps, 21
   * - hold at the value SRAMs' inputs at FF: worst
     - -3.0 ps (3 pins)
     - +12.1 ps
     - -6.9 ps (7 pins)
     - +13.5 ps
   * - register spread under a tap, worst, at SS and FF
     - 45.9 ps, 23.5 ps
     - 42.7 ps, 24.9 ps
     - 45.6 ps, 22.5 ps
     - 42.8 ps, 23.8 ps
   * - gated mean less free mean under a tap, largest, at SS and FF
     - +19.7 ps, +11.8 ps
     - -4.4 ps, -2.2 ps
     - +20.3 ps, +12.1 ps
     - -2.4 ps, -2.0 ps
   * - port registers of ``clk`` at SS: least, mean, latest
     - 319.2, 341.7, 361.9 ps
     - 223.6, 230.4, 242.6 ps
     - 318.3, 343.4, 360.9 ps
     - 224.7, 232.9, 246.7 ps
   * - cells from the pin to a register, write-data delays counted
     - 6 to 9
     - 5 to 6
     - 6 to 9
     - 5 to 6
   * - clock buffers and gates of ``clk``
     - 663 and 304
     - 498 and 304
     - 663 and 304
     - 498 and 304
   * - clock wire of ``clk``
     - 30.3 mm (Steiner estimate)
     - 29.1 mm
     - 40.4 mm (global route)
     - 39.1 mm

The spreads under a tap count the write-data registers, which are late on
purpose. Hold improves everywhere but in the worst end by 0.9 ps at the tree
stage. Setup at the tree stage is worse on three ends. They are the
reducer's adder chains, whose launching register drives a scan input across
the die after the tree stage's scan reorder, for example
``u_reduce.g_chain[2].u_add.s1_a_mantissa[11]`` into a lane 0 load register
120 um away (22.5 fF, 223 ps at SS). The reorder is release 1.5's and chains
by clock arrival, and on both trees it leaves about 110 links over 20 um and
32.5 mm of scan wire, where the placement's stitch had 23 and 17.7 mm. At
global route, where the router sees those wires, setup is as good as on
release 1.5's tree. The clock-arrival check read on the tree stage's
database without derates (``make check-clock-arrivals
CLOCK_ARRIVALS_STAGE=tree``) found every SRAM in its window on both trees.
Its port-register mean at SS was 198.7 ps on the structure and 296.9 ps on
release 1.5's tree, against 189.9 ps and 281.0 ps on the final layouts.

After routing
-------------

Route-41 is release 1.5. Route-41b is release 1.5's tree rebuilt on the
same placement by release 1.5's tree stage, then routed and repaired by
release 1.6's stages with their hold aim of 7 ps, as the reference for hold
cells. Insertion is ``make check-clock-arrivals``, without derates; timing
and power are those of the sign-off runs; clock wire at the tree stage and
global route is that of ``scripts/tree_report.tcl``, and routed clock wire
the sum of the clock nets' routed segments in the final DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - route-41
     - route-41b
     - route-50
   * - port registers of ``clk`` at SS: least, mean, latest
     - 258.0, 281.0, 301.4 ps
     - 258.0, 281.0, 301.4 ps
     - 183.2, 189.9, 202.1 ps
   * - port registers of ``clk`` at FF: least, mean, latest
     - 133.0, 151.3, 158.2 ps
     - 133.0, 151.3, 158.2 ps
     - 108.9, 111.8, 117.1 ps
   * - port registers of ``cfg_clk``, mean at SS and FF
     - 63.2, 34.1 ps
     - 63.2, 34.1 ps
     - 63.2, 34.1 ps
   * - clock buffers of ``clk``, final layout
     - 663
     - 663
     - 498
   * - routed clock wire of ``clk``: M2 to M7
     - 29.5 mm
     - 29.5 mm
     - 29.2 mm
   * - taps' arrival at SS and FF, final layout
     - no taps
     - no taps
     - 92.3 to 95.2 ps, 54.1 to 55.5 ps
   * - setup at SS, 1.1 GHz and 1.0 GHz
     - +33.2, +124.2 ps
     - not signed off
     - +39.1, +130.1 ps
   * - hold at FF
     - +1.6 ps
     - not signed off
     - +5.5 ps
   * - power of the clock tree and gates at 1.1 GHz
     - 3.18 mW
     - not signed off
     - 3.03 mW
   * - standard-cell power at 1.1 GHz, total
     - 9.61 mW, 33.84 mW
     - not signed off
     - 9.49 mW, 33.72 mW
   * - hold cells: functional, port, scan, SRAM
     - 238, 103, 92, 194 (627)
     - 263, 98, 125, 203 (689)
     - 143, 62, 95, 133 (433)
   * - worst clock-network pin at SS, TT, FF
     - 57.4, 47.4, 44.4 ps
     - not run
     - 51.8, 39.5, 36.4 ps

The router put the trunk on M6 and M7 without a rule: on route-50 the pin's
net has 43.1 um on M7, the root's net 73.2 um on M6 and 85.9 um on M7 against
1.2 um below, and the four taps' nets 84 to 143 um on M6 and M7, up to 8.9 um
on M5 and up to 6.4 um on M2 to M4 at their pins.

Hold, write data and margins
----------------------------

The ECO stage's hold aim went from 5 to 7 ps, the sign-off target of
+3.1 ps at FF plus the largest measured gap between the flow's extraction
and sign-off's, 3.5 ps on route-3, so that a tree's hold at sign-off no
longer meets the target by chance (design review F5). Release 1.5's tree at
that aim (route-41b) took 689 hold cells, 62 more than route-41. The
structure takes 433, fewer in every class. The SRAM class falls most,
from 203 to 133, because the index SRAMs' inputs miss hold by at most 3.6 ps
at the tree stage against 18.2 ps.

The write data's delay bound is a number in the tree stage, 28 ps after the
port registers' mean at SS in its estimate (Beihai-SDP specification,
section Write-data clock), and no longer reads the clock-arrival table. On
route-45, at 22 ps, the latest write-data register sat 21.9 ps after the
mean in the estimate and 16.2 ps on the final layout, so 28 ps lands under
the 30 ps port skew with room for the clock-arrival check's 5 ps of drift.
On route-50 the latest port register of ``clk`` sits 12.2 ps after the mean.
The table ``checks/release_1.6_clock_arrivals.txt`` was written from
route-50 by ``make clock-arrivals-reference`` and is a check input only.

The ECO stage's input hold margins went from 25 ps on the core clock's data
inputs and 20 ps on ``sc_tready`` to 14 ps on both: the structure's earliest
port register sits 8.5 ps ahead of the mean at SS and 5.9 ps at FF (route-45;
6.7 and 2.9 ps on route-50), plus the check's 5 ps. The views read back with
every input's hold met at FF, the least being ``score`` at 11.6 ps (run
views-23).

The ECO stage's SLVT swap stops where the worst setup would fall below
32 ps in the flow's extraction. Sign-off read the worst setup 4.7 to
13.0 ps above the flow (route-41, route-43 to route-49), and route-50
signed off at +39.1 ps at 1.1 GHz against the flow's +32.1 ps.

Unchecked and open
------------------

* The trunk is not held to M5 to M7 by a rule: the router has no layer range
  for one net, and a clock range of M5 to M7 for every clock net stopped the
  tree builder from building ``clk`` in the same run (route-43b). The
  routed trunk lies on M6 and M7.
* The taps were not trimmed on the global route's parasitics. They stand on
  equal paths and arrive within 2.9 ps at SS on the final layout.
* Setup before repair at the tree stage is worse than release 1.5's tree's
  on three ends, for the scan reorder's cause above. At global route the two
  are within 1 ps.
* The tree stage still runs the tree builder on both clocks and takes out
  its tree of ``clk``, so that ``cfg_clk`` keeps release 1.5's tree.
* Lane 0's index SRAM lands about 6 ps earlier at sign-off than in the tree
  stage's estimate; on route-50 it sits 1.9 ps late at FF, 6.3 ps inside its
  window.
* The estimates of load that split the groups use 0.17 fF per um over a
  Steiner estimate and the pins' Liberty capacitance; they were not compared
  net by net with the extraction.
