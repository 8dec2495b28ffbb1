Grid pitch and first placement
==============================

The first complete RTL (41,801 cells, 14,517 registers after synthesis, 7,071
um2 of cells and 4,213 um2 of SRAMs) was taken through floorplan and placement.
The outline derived from it is a core of 167.94 x 119.88 um in a die of
172.26 x 124.20 um, at 56.0% utilization before scan. The channels between a
lane's SRAMs came out 16.9 um wide.

Static drop
-----------

With M7 and M8 straps at a pitch of 21.6 um, the drop on VDD at the slow corner
was 2.84%, against the specification's limit of 3%. The worst cells sat in the
top rows of the channels, far from an M8 strap. At a pitch of 10.8 um for M7 and
M8 the drop fell to 1.22%. M5 at 2.7 um instead gave 1.97% and cost twice the
M5 tracks, and M9 at 10.8 um gained under 0.1 point. The grid keeps M7 and M8
at 10.8 um, which takes about 11% of the M7 tracks.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - M7, M8 and M9 at 21.6 um
     - 2.84%
     - 1.93%
   * - M5 at 2.7 um
     - 1.97%
     - 1.37%
   * - M7 and M8 at 10.8 um
     - 1.24%
     - 1.42%
   * - M7, M8 and M9 at 10.8 um
     - 1.16%
     - 1.38%

The drop uses the activity defaults of the timer and 1.8 mW and 1.1 mW for
the index and value SRAMs, fed over every M9 strap.

Placement
---------

The 14,511 flops outside the reset synchronizers became scan flops and were
stitched into 15 chains of 963 or 964 flops on ``clk`` and one of 53 on
``cfg_clk``. Placement then reached these figures::

    worst slack max 46.4
    tns max 0.0
    Design area 12642 um^2 63% utilization.
    channel 18.9 to 35.8 um: 2194 cells, 54.5% of its rows
    channel 60.9 to 77.8 um: 2430 cells, 62.7% of its rows
    scan enable tree: 828 buffers, largest fanout 47
    Tightest area (44.5, 118.6) (46.7, 120.8) um: 118% of what detailed routing can fill

Global routing ended without overflow. The worst path is inside a lane's FP32
adder (shift to leading-zero count). The probe loops into the index SRAMs'
address pins had 110 to 141 ps of slack. Of the cells, 86% are RVT, 11% LVT
and 3% SLVT, as synthesis chose them. Hold and the clock tree were not run.
