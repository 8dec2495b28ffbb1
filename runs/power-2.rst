Power recovery
==============

Release 1.3 cuts the block's power on the sustained workload with clock
gates, as a drop-in for release 1.2. Release 1.2's power is split in the run
record Power of release 1.2. Most of its standard-cell power sat in about
3,900 registers that hold their value in most cycles but were clocked in
every one: the FIFO entries of the lanes, the score output and the reducer,
the multipliers, the read and load registers and the reducer's start
registers. Each such group now has a clock gate on the condition that
already loaded it, and each SRAM a gate on the condition that drives its
``ce_in`` (RTL at commit fd76a83, Beihai-SDP specification, section Clock
gates). No latency changes, and the locked testbenches pass unchanged.

The figures are those of the sign-off command's power check at TT on the
locked testbench's workload: release 1.2 from runs signoff-14 (0.909 ns)
and signoff-15 (1.0 ns) on layout route-22, release 1.3 from runs signoff-17
and signoff-18 on layout route-27. The groups come from
``scripts/power_groups.py`` on each run's folder, which fails unless they add
up to the report's figures.

Before and after
----------------

.. list-table:: Power in mW by group
   :header-rows: 1

   * - group
     - 1.1 GHz, release 1.2
     - 1.1 GHz, release 1.3
     - 1.0 GHz, release 1.2
     - 1.0 GHz, release 1.3
   * - registers
     - 9.684
     - 4.845
     - 8.836
     - 4.433
   * - clock tree and clock gates
     - 4.463
     - 3.112
     - 4.068
     - 2.839
   * - combinational logic
     - 1.857
     - 1.481
     - 1.706
     - 1.361
   * - standard cells (goal)
     - 16.004
     - 9.438 (12.5)
     - 14.610
     - 8.633 (11.4)
   * - SRAMs, Liberty power (the kit's model)
     - 24.738
     - 12.629
     - 22.605
     - 11.671
   * - SRAMs, the specification's assumed power
     - 11.600
     - 11.600
     - 11.600
     - 11.600
   * - total (goal)
     - 52.342
     - 33.667 (40.0)
     - 48.814
     - 31.903 (37.5)

The standard cells' own power fell by 6.57 mW at 1.1 GHz (41%) and 5.98 mW
at 1.0 GHz. That saving holds whatever the SRAM model says. The SRAMs'
Liberty power fell by another 12.11 and 10.93 mW, but it is a figure of the
kit's model, which charges 1.345 pJ on every clock edge whether or not
``ce_in`` is high. A compiled SRAM gates its own clock with its enable and
would not show that saving, so it is kept apart here. Without it, release
1.3 would draw 45.8 mW at 1.1 GHz by the sign-off command's count, over the
40.0 mW goal. Standard-cell leakage rose from 12.5 to 15.1 uW, with more
LVT and SLVT cells after the new layout's repairs (SLVT 0.9% to 1.6% of
cells, LVT 15.5% to 20.0%).

.. list-table:: Registers and their clock gates by unit at 1.1 GHz, mW
   :header-rows: 1

   * - unit
     - registers
     - release 1.2
     - release 1.3
   * - four lanes
     - 9,044
     - 6.151
     - 3.136
   * - reducer
     - 1,348
     - 1.880
     - 1.262
   * - score output
     - 920
     - 1.212
     - 0.233
   * - dispatcher
     - 206
     - 0.301
     - 0.301
   * - loader, register file and port, other
     - 536
     - 0.221
     - 0.225

Inside the lanes, the query, product and element FIFOs, the multipliers and
the load registers went from about 2.6 mW to 0.4 mW. What is left is mostly
the searches (1.57 mW in 1,176 registers), which load in most cycles, and
the partial FIFO, whose entries were gated already in release 1.2.

Registers behind a gate rose from 6,395 of 12,054 (53%) to 10,315 (86%),
under 304 gates in place of 115. Those left on the free-running clock load
in most cycles of the workload: the searches' compare registers, the
dispatcher's skid buffer (its load enable is high in 92% of cycles), the
reducer's adder chain (86.6%) and the score output register, whose enable
is high whenever ``sc_tready`` is (100% on the workload).

Clock tree
----------

.. list-table:: Clock tree of ``clk`` (the tree builder's counts) and its power at 1.1 GHz
   :header-rows: 1

   * - 
     - release 1.2 (route-22)
     - release 1.3 (route-27)
   * - buffers built, leaf buffers
     - 969, 822
     - 604, 565
   * - buffers from the port, their power
     - 260, 3.374 mW
     - 224, 2.169 mW
   * - buffers below clock gates, their power
     - 709 and the SRAM clock buffers, 0.659 mW
     - 380 and 21 delay buffers, 0.607 mW
   * - clock gates, their power
     - 115, 0.080 mW
     - 304, 0.315 mW

A gate placed low in the tree stops only its own cluster. The tree stage
now sizes every gate by the registers behind it before the tree is built
(up to ICGx5), so that most gates drive their cluster directly and take
their tap near the leaves. The builder's latency came to 266 to 294 ps
against 273 to 285 ps on route-22, and the port registers' insertion stayed
within 5 ps of release 1.2's (see below).

SRAM clock gates
----------------

The tree stage used to take every SRAM clock pin off the tree and drive it
through a sized buffer of its own. It now takes the SRAM's gate off the tree
instead, places the gate beside the pin, and feeds it from the tree net and
at the size that bring the SRAM to its target at both corners. All eight
gates were kept. ``make check-clock-arrivals`` on route-27, without OCV
derates, against route-22:

.. list-table:: SRAM clock offset from the lane registers, ps
   :header-rows: 1

   * - SRAMs
     - SS, route-22
     - SS, route-27
     - FF, route-22
     - FF, route-27
   * - index, lanes 0 to 3
     - -9.4, +6.9, -1.6, +1.2
     - -1.7, +2.7, -8.0, -0.3
     - +0.6, +5.8, +2.8, +2.4
     - +0.3, +1.3, -3.2, +1.1
   * - value, lanes 0 to 3
     - -44.7, -51.6, -35.4, -56.5
     - -37.3, -36.7, -33.5, -43.3
     - -23.5, -27.4, -18.9, -26.4
     - -18.7, -17.5, -14.0, -19.0

The value SRAMs' worst read-data path at SS keeps 96.6 to 102.9 ps by the
same measurement (86.9 to 110.0 ps on route-22). Hold at the SRAM inputs
took 77 hold cells against 21 on route-22, since the value SRAMs now sit
less early.

Drop-in
-------

.. list-table:: ``clk`` insertion at the 349 port registers, ps, without OCV derates
   :header-rows: 1

   * - corner
     - route-22: least, mean, latest
     - route-27: least, mean, latest
   * - SS
     - 211.9, 222.5, 238.5
     - 212.4, 223.0, 243.0
   * - FF
     - 114.3, 118.8, 128.4
     - 115.6, 121.1, 130.7

The outline, pins, SRAM places and orientations and the query FIFO and
probe-loop regions are release 1.2's, and the abstract written from
route-27 equals the one written again from route-22 byte for byte. The
starting utilization fell from 55.55% to 54.27% (9,548.6 um2 with the
SRAMs, 5,335.1 um2 of standard cells), under the floorplan check's floor of
55.5%, because gates took the place of the hold multiplexers. It is a listed
miss (``floorplan-start``). A core of 17,051 um2 in place of 17,595 um2
would start at 56%.

Hold
----

The final stage of the flow read +5.1 ps of hold at FF on route-27 and
sign-off +3.2 ps (signoff-17), a difference of 1.9 ps (1.3 ps on route-22),
so the ECO's 5 ps margin is kept. The gated tree put the block's earliest
register 18.3 ps ahead of the mean at FF and 36.1 ps at SS (14.5 and
27.5 ps on route-22). With 12 ps of input margin on ``sc_tready`` the views
of route-26 missed hold at the top by 2.2 ps at FF and 8.2 ps at SS, so the
ECO now gives it 20 ps, and the register port's inputs 5 ps, which a top
level built for release 1.2 needs on this ``cfg_clk`` tree (2.8 ps later at
its earliest register). The views of route-27 then read back clean with
their own top clocking and with release 1.2's (run views-14).

.. list-table:: Hold cells by class
   :header-rows: 1

   * - class
     - route-22
     - route-27
   * - functional
     - 164
     - 140
   * - port inputs
     - 97
     - 52
   * - scan shift
     - 78
     - 73
   * - SRAM inputs
     - 21
     - 77
   * - total
     - 360
     - 342

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup at SS, 0.909 ns and 1.0 ns
     - +23.7, +114.7 ps
     - +28.6, +119.6 ps
   * - hold at FF
     - +3.7 ps
     - +3.2 ps
   * - probe loops by lane at SS, sign-off's extraction, 0.909 ns
     - 267.7, 247.5, 265.0, 305.1 ps
     - 257.8, 220.8, 231.3, 223.8 ps
   * - probe loops by lane at SS, 1.0 ns
     - 358.7, 338.5, 356.0, 396.1 ps
     - 348.8, 311.8, 322.3, 314.8 ps
   * - IR drop VDD, VSS at 1.1 GHz
     - 1.29%, 0.94%
     - 0.78%, 0.59%
   * - IR drop VDD, VSS at 1.0 GHz
     - 1.21%, 0.88%
     - 0.74%, 0.57%
   * - clock-pin slew at TT, clock skew, port skew
     - 33.0, 94.3, 24.2 ps
     - 37.9, 60.9, 28.3 ps
   * - synthesized cells, placed cells
     - 36,757, 40,793
     - 33,925, 37,197
   * - global-route overflow, router markers
     - 3 tracks on 3 edges, 0
     - 1 track on 1 edge, 0

Tried and dropped
-----------------

* Gates at the RTL's ICGx1 size (layout route-23): each gate drove its
  cluster through a buffer of its own and took its tap a level higher, and
  the upper tree levels carried up to 19 gates a net. The tree came 13 ps
  later at the port registers at both corners (mean 132.0 ps at FF against
  118.8 ps) and used 884 buffers. Sizing the gates by their registers before
  the tree fixed both (604 buffers, cts-a and route-24).
* SRAM gates fed from the input nets of nearby tree buffers, ranked with a
  20 ps guess of the gate's delay (route-24 and route-25): every gate came out
  at the largest size, and three index SRAMs sat 12.4 to 17.2 ps late at SS,
  outside release 1.2's window. The measured delay is 25 to 28 ps at FF, and
  the nets one level up are candidates as well now (route-26 and route-27).
* 12 ps of input hold margin on ``sc_tready`` (route-26): views hold misses
  at the top, as above.
* The reducer's adder chain, the dispatcher's skid buffer and the score
  output register were not gated, since their enables are high in 86.6%,
  92% and 100% of the workload's cycles (``make duty``).

Not checked
-----------

* Every SRAM figure rests on the typical-only Liberty view, and the SRAM
  saving is the kit's model's.
* The power check's activity comes from a simulation without cell delays,
  so glitch power is left out, as for release 1.2.
* The duty figures are of one workload. A workload with other match rates
  moves the gated groups' share.
