Spare cells and clock edges
===========================

Release 1.5 adds a tied-off reserve of spare cells for metal-only repair and
holds every pin of the clock network to the specification's 60 ps, on
release 1.4's frozen RTL (commit fd76a83), outline, pins and insertion. On
release 1.4's layout (route-34) the project's new clock-network slew
measurement (``make check-clock-slew``) failed at every corner. At SS, 16
pins were over 60 ps: the eight SRAM gates' outputs, up to 158.5 ps at
lane 1's index gate, and the SRAM clock pins behind them, up to 119.0 ps.
Sign-off's clock-slew figure counts register pins only, and the SDC set no
limit on clock paths, so nothing held them.

Changes
-------

* Both modes' constraints set ``set_max_transition 60 -clock_path`` on every
  clock once the tree is built, so sign-off's electrical check reads the
  limit at every pin of the network.
* Each SRAM's gate is chosen for the edge as well as the arrival. ICGx5
  drives the 25 fF pin in about 65 ps at SS, and the larger gates no longer
  trim the arrival, so a BUFx12f beside the pin takes the edge and the gate's
  size and feed trim. A feed other than release 1.4's costs 4 ps in the
  search, since a gate loads its feed and moves the registers below it.
* The tree stage's slew round covers every driver traced from the clock
  ports, tree buffers, clock gates and the write-data delay buffers, and
  reads the driver's output as well as its loads, aiming at 50 ps at SS. A
  gate at its largest size would get a buffer below it. None did.
* The write-data registers' latest arrival is held to release 1.4's latest
  plus 3 ps, 22.4 ps after the port registers' mean (design review E3).
* 34 spare clusters go into the gaps of the placement once the tree is
  built, each of 2 INVxp67, BUFx3, 2 NAND2xp5, 2 NOR2xp33, AOI21xp5,
  OAI21xp5, XOR2xp5 and 2 SDFHx1 (RVT), the most used master of each class
  in the control logic of release 1.4's netlist, with one TIELOx1. Gates and
  ties are fixed and dont_touch. Each spare flop takes the nearest leaf of
  the core tree and joins the chain of its nearest flop.

Steps tried and dropped
-----------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - route-35
     - spares placed after the first global placement, tree built under the
       SDC's new clock-path limit
     - port-register mean at SS 262.6 ps against release 1.4's 281.5, latest
       271.7 against 300.9; lane 2's index SRAM 19.8 ps early at SS, outside
       its window; 585 hold cells
   * - cts-d
     - as route-35, spare flops kept off the tree build and hooked to the
       nearest leaf after it
     - the tree's estimate moved by 1.7 ps only, so the spare sinks were not
       the cause
   * - route-36
     - spares placed after the last global placement, with delay buffers at
       the root of ``clk`` to restore the mean
     - mean 12.1 ps late at SS, latest 21.7 ps late, and the ``cfg_clk`` tree
       34.4 ps early
   * - route-37
     - spares placed into the gaps after the tree, on release 1.4's placement
     - 1,007 tree buffers against 646, port mean 24.9 ps early at SS, value
       SRAMs out of their window: the builder follows the SDC's clock-path
       limit and builds another tree
   * - route-38
     - the clock-path limit lifted for the build only
     - release 1.4's tree again (646 buffers); index SRAMs up to 22.2 ps early
       at SS, since the larger gates cannot trim, and the latest port register
       8.2 ps early
   * - route-39
     - a buffer beside each SRAM pin
     - every SRAM in its window; the latest port register still 6.5 ps early,
       because lane 0's index gate left release 1.4's feed, which had loaded
       the dispatcher's branch
   * - route-40
     - release 1.4's feeds preferred
     - clock-arrival check passed; sign-off (runs signoff-25 and signoff-26)
       passed every item but the record; one spare cluster straddled an SRAM
       where its cells found gaps on both sides of it
   * - route-41
     - each cluster gathers round its first cell
     - the release layout

The tree builder takes ``set_max_transition -clock_path`` from the SDC in
place of its own slew bound. With it, the same placement gave a tree of
smaller fanouts, one level shallower and 25 ps earlier at the port
registers. The tree stage lifted that limit for the build (route-38 to
route-41). A rebuild by ``make`` then showed that the limit on the ideal
clock nets also moved the timing-driven placement, which route-37 to
route-41 had taken from release 1.4's database. The constraints therefore
set the limit only once the tree is built, and ``make`` rebuilds release
1.4's placement and route-41's tree, DEF and netlist byte for byte. The
slew round and the own check hold the network to the limit. Placing the
spares before the tree moved the tree as well, by 19 ps or more, so they go
in afterwards.

Results
-------

Layout route-41 against release 1.4's route-34, sign-off at 0.909 ns
(signoff-22 and signoff-27) and 1.0 ns (signoff-23 and signoff-28), the
project's checks and the flow's final stage:

.. list-table::
   :header-rows: 1

   * - figure
     - route-34
     - route-41
   * - setup at SS, 1.1 GHz and 1.0 GHz
     - +30.8, +121.8 ps
     - +33.2, +124.2 ps
   * - hold at FF, sign-off and flow
     - +3.1 ps, +5.0 ps
     - +1.6 ps, +4.2 ps
   * - hold cells, functional, port, scan, SRAM
     - 506: 164, 82, 96, 164
     - 627: 238, 103, 92, 194
   * - clock-network slew, worst pin at SS, TT, FF
     - 158.5, 103.5, 74.1 ps (16, 7 and 2 pins over 60 ps)
     - 57.4, 47.4, 44.4 ps (none over 60 ps)
   * - SRAM clock pins, worst at SS
     - 119.0 ps
     - 32.3 ps
   * - clock gates, worst output at SS
     - 158.5 ps (lane 1's index SRAM gate)
     - 49.9 ps (lane 1's multiplier stage gate)
   * - port-register insertion on ``clk``, SS least, mean, latest
     - 258.8, 281.5, 300.9 ps
     - 258.0, 281.0, 301.4 ps
   * - the same at FF
     - 133.5, 151.8, 158.7 ps
     - 133.0, 151.3, 158.2 ps
   * - ``cfg_clk`` mean at SS, FF
     - 63.3, 34.2 ps
     - 63.2, 34.1 ps
   * - index SRAMs against their lane registers, SS and FF
     - -7.1 to +3.7 ps, -2.4 to +1.8 ps
     - -7.1 to +4.1 ps, -2.2 to +3.6 ps
   * - value SRAMs early, SS and FF
     - 45.2 to 53.1 ps, 20.7 to 25.4 ps
     - 39.7 to 52.3 ps, 15.5 to 22.4 ps
   * - standard-cell power at 1.1 GHz, 1.0 GHz
     - 9.42, 8.62 mW
     - 9.61, 8.79 mW
   * - spares, tree and gates at 1.1 GHz
     - none; 3.09 mW
     - 0.090 mW; 3.18 mW
   * - total power at 1.1 GHz, 1.0 GHz
     - 33.65, 31.89 mW
     - 33.84, 32.06 mW
   * - placed cells, spares apart
     - 37,470
     - 38,090 with the spares, 37,648 without
   * - SLVT share
     - 1.2%
     - 0.9%

Sign-off passed every item under both configurations on route-41 (runs
signoff-27 and signoff-28, with ``--record``). Its hold at FF, +1.6 ps, is
2.6 ps under the flow's, within the ECO stage's 5 ps margin, and 1.5 ps
thinner than on route-34. The clock tree and gates take 0.09 mW more than on
route-34, 0.077 mW of it in the eight buffers beside the SRAM pins, and the
spares 0.090 mW, nearly all in their clocked flops. Standard-cell power stays
under its goals of 12.5 and 11.4 mW. The views of route-41 (run views-21)
have a LEF abstract equal byte for byte to release 1.4's and read back clean
with release 1.4's top clocking, and the equivalence job proved route-40's
final netlist, spare flops included, equal to the RTL (run eq-40).

The worst clock-network pin at SS is the input of a leaf buffer below a
reducer gate, driven by a BUFx24 at its largest size over 23 um. The tree
stage's estimate read it at 65.0 ps and could not size the driver up, and
the routed layout reads 57.4 ps, under the limit and over the 50 ps aim.
The hold cells rose by 121, most of them functional (74) and at the index
SRAMs' write data (30). The SRAM gates with a buffer beside the pin place
the index SRAMs within 4.1 ps of their lane registers, but the write data's
delay buffers now number 9 against 13, since the bound on the latest port
register is 5.6 ps tighter than before.
