Hold buffers by class
=====================

Layout route-3 carried 4,091 hold buffers, 8% of its placed cells. The
classes below are those of ``report_hold_buffers`` (``flow/reports.tcl``),
which follows each buffer to the pins it delays: an SRAM input, a scan input,
a register fed from an input port, a register on the other clock (a
crossing), or any other register (functional).

.. list-table::
   :header-rows: 1

   * - class
     - route-3
     - route-14
   * - scan shift
     - 2,980
     - 235
   * - SRAM input
     - 609
     - 347
   * - port input
     - 128
     - 62
   * - functional
     - 374
     - 177
   * - crossing
     - 0
     - 0
   * - total
     - 4,091
     - 821

Causes
------

The hold paths of route-3's netlist were read at the clock-tree stage before
any repair (placement parasitics, FF), once against zero and once against the
10 ps margin that the repair then used:

.. code-block:: text

   hold classes m0 (slack < 0): scan_shift 155 functional 204 sram_input 187
   hold classes m10 (slack < 10): scan_shift 1720 functional 273 sram_input 323

Scan shift. A shift path is the scan flop's own QN wired to its neighbour's
SI. Between neighbours on one clock leaf it meets hold by about 8 ps, so the
10 ps margin, not a violation, brought in most of the 1,720. The 155 real
violations captured a median 7.5 ps later than they launched, on a
neighbour's leaf. The chains had been stitched by location before the tree
existed.

SRAM inputs. Every SRAM pin needs 50 ps of hold in the SRAMs' view. The
write-data registers reach ``wd_in`` in about 57 ps at FF, so with the 8 ps
uncertainty ``wd_in`` failed by up to 14.9 ps on the index SRAMs and 16.8 ps
on the value SRAMs. The clock-tree stage's own count (27 buffers ahead of
SRAM inputs) followed only chains of new buffers and missed those placed
behind other cells.

Port inputs. The inputs have a minimum delay of 0 from the registers' mean
clock arrival, and the port registers sit on leaves later than the mean.
These paths are short by design and keep their buffers.

Functional. Register-to-register paths between leaves up to 10 ps apart,
mostly in the FP32 adder stages.

Margins. The flow's estimates were compared with sign-off's extraction of
route-3 (sign-off run 4) endpoint by endpoint, for the 5,800 endpoints within
20 ps of a hold miss:

.. list-table::
   :header-rows: 1

   * - estimate
     - mean change to sign-off
     - worst endpoint
   * - placement parasitics
     - -0.35 ps
     - -14.9 ps (SRAM input)
   * - global-route parasitics
     - -0.31 ps
     - -10.1 ps (SRAM input), -7.0 ps (scan), -5.6 ps (functional)
   * - the flow's extraction
     - -0.56 ps
     - -3.5 ps

Fixes
-----

* The chains are reordered on the built tree (``flow/scan_reorder.tcl``).
  Each chain keeps its flops, ports and last flop, and takes its leaves in
  bands of 5 ps of clock arrival from latest to earliest, each leaf's flops
  together. Strict leaf order (route-7) cut the scan class to 167 buffers but
  added 37 mm of scan wire. Bands of single flops (route-8) added only 6 mm
  but needed 880 buffers.
* The value SRAMs are clocked 20 ps early at FF (44 to 49 ps at SS), which
  the plan allows up to about 50 ps. Their input and read paths keep over
  400 ps of setup slack. The index SRAMs stay balanced, because an early
  clock there comes off the probe loop (see the probe loop record).
* Hold is repaired to zero after the tree and again at global route, and to
  5 ps on the extracted layout in a new ECO stage (``flow/eco.tcl``), which
  covers the flow's worst 3.5 ps against sign-off. The router pads narrowly
  met endpoints by itself whenever the margin is zero or more (595 buffers on
  route-5 with no violation left), so each repair runs just under zero and the
  ECO stage takes its 5 ps on the hold uncertainty.
* The delay cells ``HB1xp67`` to ``HB4xp67`` are freed for the hold repair
  alone. Freed for whole stages (route-12), they became port buffers and the
  scan reorder could not trace the chains.

Runs
----

All runs are of the frozen netlist in the frozen outline. Slacks are the
flow's own extraction. Scan wire is the sum of the distances from each SI pin
to its driver.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup (ps)
     - hold (ps)
     - hold buffers
     - scan wire (mm)
   * - route-3
     - before
     - +25.8
     - +9.4
     - 4,091
     - 22.4
   * - route-4
     - strict leaf order, value SRAMs 25 ps early, no margin after the tree
     - +16.3
     - +7.2
     - 1,651
     - not measured
   * - route-5
     - probe-loop regions, repairs just under zero, ECO stage at 5 ps
     - +53.6
     - +7.0
     - 1,662
     - not measured
   * - route-6
     - ECO margin on the uncertainty
     - +53.6
     - +6.3
     - 1,073
     - not measured
   * - route-7
     - value SRAMs 20 ps early
     - +24.0
     - +6.5
     - 1,049
     - 59.5
   * - route-8
     - bands of single flops
     - +31.7
     - +5.5
     - 1,711
     - 28.2
   * - route-9
     - bands of leaves
     - +18.3
     - +6.0
     - 1,090
     - 36.5
   * - route-11
     - probe-loop target, tie cells swept
     - +29.4
     - +7.5
     - 1,386
     - 36.6
   * - route-12
     - delay cells freed for whole stages
     - stopped at the tree
     -
     -
     -
   * - route-13
     - delay cells for hold repair alone
     - +27.7
     - +5.4
     - 813
     - not measured
   * - route-14
     - address nets of the index SRAMs untouched by hold repair
     - +27.1
     - +5.4
     - 821
     - 37.2

Route-10 is route-11 without the tie-cell sweep (+23.1 ps, +6.7 ps, 1,402
buffers). The layouts of route-4 to route-6, route-10 and route-13 were not kept, so
their scan wire was not measured.

Before and after at sign-off
----------------------------

Sign-off run 6 judged route-3 under the limits that carry the outline, and
sign-off run 8 judged route-14. Power is at TT with the workload's activity.

.. list-table::
   :header-rows: 1

   * - figure
     - route-3, sign-off run 6
     - route-14, sign-off run 8
   * - hold buffers (``report_hold_buffers``)
     - 4,091
     - 821
   * - their cell area
     - 318.6 um2
     - 57.8 um2
   * - their leakage at TT
     - 0.575 uW
     - 0.035 uW
   * - placed cells
     - 52,177
     - 48,685
   * - cell area
     - 9,063.2 um2
     - 8,784.2 um2
   * - leakage of the standard cells, at TT
     - 25.60 uW
     - 25.58 uW
   * - leakage with the SRAMs, at TT
     - 1.057 mW
     - 1.057 mW
   * - total power at TT
     - 50.90 mW
     - 50.70 mW
   * - setup slack, SS, mode func
     - +32.6 ps
     - +36.0 ps
   * - hold slack, FF, modes func and shift
     - +8.8 ps
     - +5.4 ps
   * - hold slack, SS and TT
     - +21.3 ps, +15.2 ps
     - +22.8 ps, +13.3 ps
   * - setup slack, SS, mode shift
     - +5.52 ns
     - +5.50 ns
   * - wire length
     - 275.3 mm
     - 291.5 mm
   * - port register skew
     - 5.7 ps
     - 16.7 ps
   * - clock skew
     - 25.2 ps
     - 35.3 ps

Both runs gave SIGNOFF PASS, with all 36 slack items met (setup, hold and the
other checks of both modes at SS, TT and FF). The standard cells' leakage hardly moved: the
hold cells lost 0.54 uW, and the probe loops' upsized gates and the larger
SLVT share (2.6% against 2.3%) took most of it back. The SRAMs' Liberty
leakage (1.031 mW) dominates the figure. The reordered chains added 16 mm of
wire (14.8 mm of it between scan neighbours). The port registers now spread
16.7 ps about the mean arrival, within the 30 ps limit, and the hold slack
at FF sits 0.4 ps above the ECO's 5 ps aim, as the measured difference
between the two extractions predicts.

Left open
---------

* The index SRAMs' ``wd_in`` pins still take most SRAM-input cells (347),
  because an early clock there would come off the probe loop.
* The 5 ps ECO margin rests on one layout's comparison of the two
  extractions (route-3). Route-14's hold at sign-off, 5.4 ps against the
  flow's 5.4 ps, agrees with it.
