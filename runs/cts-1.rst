Clock tree and SRAM clocks
==========================

The first clock tree was built on the placed four-lane netlist, one tree for
each clock from its port on the south edge, with clock wires estimated at the
resistance of M5. The SRAM clock pins were taken off the clock net before the
tree was built and joined to the register tree afterwards.

Clock-pin slew
--------------

With a slew aim of 55 ps alone, the tree builder reported 70.6 ps at a register,
and 22 clock pins were over 60 ps at the slow corner::

    Latency 242.4 - 277.1 ps, skew 34.7 ps, largest slew at a register 70.6 ps
    clock pin slew: worst 70.6 ps at g_lane[1].u_lane.g_partial[19].entry[1]$_DFF_P_/CLK, 22 pins over 60 ps

The pins over the limit were 20 registers of one partial FIFO entry behind its
clock gate, driven by one BUFx24 leaf with 48 loads spread along the lane, and
two clock gates on a root leaf. Leaves of at most 32 pins brought every clock
pin under the limit at the slow corner, for 17 ps more latency at the latest
register::

    Latency 281.4 - 293.9 ps, skew 12.5 ps, largest slew at a register 55.1 ps, wire 31198 um
    clock pin slew: worst 55.8 ps at u_reduce.g_chain[2].delay[65]$_DFF_P_/CLK, 0 pins over 60 ps

The limit of 60 ps holds at the typical corner. Only the slow and fast
corners were measured, and the slow one is the higher.

SRAM clock arrival
------------------

Each SRAM gets a buffer of its own beside the leaf buffer of the core tree,
within 25 um of its clock pin, whose registers arrive closest to the mean of
the SRAM's lane registers (those that drive its inputs and those that take its
read data). The buffer is fed from that leaf buffer's input, so the SRAM takes
the edge at the leaf level. With the leaf's own cell size the SRAMs came 10 to
16 ps late at the slow corner, because the SRAM's 25 fF clock pin loads its
buffer more than a cluster of registers. The flow now tries six sizes and keeps
the one closest to the lane at both corners.

.. list-table::
   :header-rows: 1

   * - SRAM
     - lane registers
     - offset, slow (ps)
     - offset, fast (ps)
   * - lane 0 index
     - 188
     - +4.9
     - +3.3
   * - lane 0 value
     - 66
     - -3.0
     - +0.6
   * - lane 1 index
     - 188
     - -5.3
     - +3.2
   * - lane 1 value
     - 66
     - +1.1
     - +3.9
   * - lane 2 index
     - 188
     - +0.4
     - +4.4
   * - lane 2 value
     - 66
     - -3.7
     - +0.7
   * - lane 3 index
     - 188
     - +3.4
     - +1.5
   * - lane 3 value
     - 66
     - +0.9
     - -0.8

An offset is the SRAM pin's arrival less the mean of its lane registers, late
arrivals at the slow corner and early ones at the fast corner.

Timing repair and hold buffers
------------------------------

Once the tree was built the constraints were read again, so that the port
budgets count from the tree's mean arrival, and setup and hold were repaired at
both corners with a hold margin of 10 ps. Before the repair the worst hold slack
was -72.7 ps, on a scan input. The repair added 3,929 hold buffers. Of them 51
lie ahead of SRAM inputs, against about 1,850 that an SRAM clock 100 ps late
would need, and 2,538 lie ahead of scan inputs, where neighbours in a chain are
clocked by different leaves.

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - after the tree and repair
   * - setup WNS, slow (ps)
     - +48.9
     - +38.0
   * - hold WNS (ps)
     - not run
     - +10.0
   * - cell area (um2)
     - 8,634
     - 9,095

Figures rest on estimated wires and on the SRAMs' typical view. Moving the
SRAM clocks up to 50 ps early, which could save hold buffers at their inputs,
was not tried, nor was reordering the scan chains by clock leaf.
