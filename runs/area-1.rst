Release 1.1: area recovery
==========================

Release 1.1 keeps the function, the ports, the four lanes, the clocks, the
port budgets and the floorplan's topology of release 1.0, and shrinks the
engine. Sixteen engines share the die, so the saving is counted sixteen
times.

Causes and changes
------------------

Open-query depth. The credits, each lane's query and partial FIFOs and the
reducer's descriptor FIFO held 32 entries, 7,744 flops at four lanes. The
credit hold of a one-element query was derived again with the lanes' closes
of queries that gave them no element (Beihai-SDP specification, section Flow
control), and the depth now covers the hold after a burst and 8 cycles of
reducer pause: 22 at four lanes. The FIFOs wrap at 22 and take 5,324 flops,
2,420 fewer, which is exactly the fall in registers. The second testbench
(run depth-1) holds a stream of one-element queries that all match at 1.0001
of L/8 with STALLS 0.

Small cells. The cell list admits the xp sizes but seven (run record Small
cell sizes admitted). At synthesis the depth took the standard cells from
7,239 to 6,173 um2 and the cell list to 5,566 um2.

Hold. The index SRAMs' write-data registers are clocked late in place of
delay cells on ``wd_in``, and hold repair no longer pads ends that meet, at
the cost of 25 ps of extra margin on the core clock's inputs so that the
views meet hold at a top level (run record Hold at its cause).

Placement. Each lane's query FIFO is held in a region two thirds of the way
from the dispatcher to its lane's accumulator. In release 1.0 two of them
sat at the east edge, across the die from both ends of their nets.

Outline. The floorplan counts 5,651.1 um2 of standard cells in the
synthesized netlist, and with the SRAMs' 4,213.4 um2 at 56% that gives a core of 2,908 sites by
415 rows (157.032 x 112.050 um, aspect 1.4014) and a die of 161.352 x
116.370 um. The SRAM row leaves four channels of 14.18 um.

Before and after
----------------

Release 1.0 is layout route-14 with sign-off run 8, release 1.1 layout
route-17 with sign-off run 12. Power is at TT with the workload's activity.
Placed cells are the standard cells of the final netlist, tap and fill cells
aside (``make checks``, check-vt).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - change
   * - synthesized cells
     - 43,932
     - 36,551
     - -16.8%
   * - registers
     - 14,881
     - 12,461
     - -2,420
   * - placed cells
     - 48,685
     - 40,825
     - -16.1%
   * - standard-cell area
     - 8,784.2 um2
     - 6,959.0 um2
     - -20.8%
   * - die
     - 173.610 x 125.280 um, 21,750 um2
     - 161.352 x 116.370 um, 18,777 um2
     - -13.7%
   * - wire length
     - 291.5 mm
     - 252.0 mm
     - -13.5%
   * - leakage, standard cells
     - 25.58 uW
     - 19.10 uW
     - -25.3%
   * - leakage with the SRAMs
     - 1.057 mW
     - 1.050 mW
     - -0.7%
   * - total power
     - 50.70 mW
     - 49.03 mW
     - -3.3%
   * - setup slack, SS
     - +36.0 ps
     - +40.4 ps
     -
   * - hold slack, FF (SS, TT)
     - +5.4 ps (+22.8, +13.3)
     - +2.4 ps (+16.9, +11.5)
     -
   * - probe loop slack at SS, lanes 0 to 3
     - 280.7, 280.7, 299.6, 281.8 ps (sign-off's extraction)
     - 336.1, 321.6, 310.0, 286.0 ps (sign-off's extraction)
     -
   * - hold cells: scan, SRAM, port, functional, crossing
     - 235, 347, 62, 177, 0 (821)
     - 87, 45, 106, 163, 0 (401)
     - -51%
   * - clock skew, port skew
     - 35.3 ps, 16.7 ps
     - 90.8 ps, 23.9 ps
     -
   * - clock-pin slew at TT
     - 32.9 ps
     - 37.5 ps
     -
   * - static IR drop, VDD and VSS
     - 1.18%, 0.97%
     - 1.22%, 0.88%
     -
   * - throughput on the workload
     - 1.0026 of L/8
     - 1.0019 of L/8
     -

The clock skew figure counts the write-data registers clocked late on
purpose. The SRAMs' power, 34.2 mW of the total in both releases, does not
change.

For sixteen engines the die saves 47,574 um2 (2,973 um2 each), the standard
cells 29,203 um2 and the power 26.7 mW at the workload's activity.

Sign-off run 12 gave SIGNOFF PASS with every check:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 145 s
   PASS  clocks       16 of 16 items passed, 473 s
   PASS  drc          3 of 3 items passed, 872 s
           note: 31003 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 977 s
   figures: synth_cells=36551 die_area_um2=18777 core_area_um2=17595 cell_area_um2=6959
     wire_length_um=2.5201e+05 power_mw=49.033 setup_slack_ns=0.040373 hold_slack_ns=0.002447
   SIGNOFF PASS sdp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Failed attempts
---------------

* Trial layouts of the depth-22 netlist before the cell list (route-15)
  failed sign-off's slack and electrical checks on their first pass: hold
  at FF 1.8 ps short on ``sc_tready`` and five pins 0.8 ps over the slew
  limit at SS. The ECO stage then took the constraints again on the
  extracted wires and repaired slew there. A later trial failed port skew
  (62.8 ps at SS, limit 50) where a delayed write register led a scan chain.
  The run record Hold at its cause describes both fixes.
* Route-16, the first layout of the frozen RTL, passed sign-off (run
  signoff-11) but its views failed the read-back (run views-6), which the
  input margin of route-17 fixed.
* An extra aim for the ECO's hold repair changed nothing and is not used
  (tools notes).

Left open
---------

* Hold at FF is +2.4 ps at sign-off, where the flow's extraction reads
  +5.0 ps. The 5 ps ECO margin covered the difference again, with 2.6 ps
  measured against the 3.5 ps of the earlier comparison.
