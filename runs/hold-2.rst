Hold at its cause
=================

Release 1.0 carried 821 hold cells, 347 of them on the index SRAMs' write
data. The clock tree aimed each SRAM's clock at the mean arrival of every
lane register on its pins, and the load's write registers reach ``wd_in``
over a few microns, so the 50 ps hold of the SRAM pins could only be met by
delay cells. The write registers are not in the probe loop and keep over
400 ps of setup slack, so release 1.1 clocks them late instead.

Changes
-------

SRAM clocks. Each SRAM's clock is now aimed at the mean arrival of its
probe-loop and read registers alone (``lane_register_clocks`` in
``flow/cts.tcl`` leaves out the registers ``load_index``, ``load_address``,
``load_active`` and ``load_value``), so a later load clock does not pull the
SRAM clock with it.

Write-data clock. After the SRAM clocks are joined to the tree, each leaf
net that clocks ``load_index`` registers gets a buffer in front of those
registers' clock pins. Its delay aims at the worst hold miss of the leaf's
registers at ``wd_in`` plus 10 ps, and is bounded by the hold slack of the
load bus into the same registers less 10 ps, so that no miss moves upstream.
The size is the fastest of a list of buffers that reaches the aim while the
registers' clock slew stays under the tree's 50 ps aim, with a second stage
where one is not enough. A first version delayed every load register by a
fixed step of BUFx2 stages and overshot by up to 15 ps. It moved 179 cells
from the SRAM class to the load bus's own paths, and its smallest buffers
left 67 clock pins above 60 ps at SS. Both were corrected before the runs
below.

Repair options. On the first trial layout the tree stage's hold repair added
465 buffers for 236 failing ends, and 107 of them stood ahead of index SRAM
``wd_in`` pins that met hold by up to 14 ps. The router's repair pads ends
that meet narrowly, even at a margin just under zero. With the option that
restricts it to missed ends (see the tools' notes) the same repair added 162.

Port budgets. The flow chose the register at the mean clock arrival, from
which port budgets count, when the constraints were read before extraction.
On the extracted wires that register sat 7.6 ps later at FF than the one
sign-off takes, and sign-off read ``sc_tready`` to ``score_sent`` 1.8 ps
short of hold at FF on a layout that the flow had at +6.6 ps. The ECO and
final stages now read the constraints again after extraction.

Views. The views of the first layout with these changes (route-16) failed
``make views-check`` (run views-6). With the top's registers clocked at the
block's earliest register arrival, 21.1 ps ahead of the mean at FF, the
query, score, load and scan inputs missed hold at the top by up to 17.7 ps.
Release 1.0 had met it by 2.4 ps and more, because the repair's padding had
given the input paths margin. The ECO stage now repairs the core clock's data
inputs with 25 ps more hold margin. ``sc_tready`` takes 12 ps, because 25 ps
put its delay on the shared path to the score stream's enables and left the
score group 6.8 ps short of its setup budget at SS in the read-back. The
views of route-17 read back clean (run views-7).

Scan chains. The chains are reordered from late leaves to early ones, so a
chain that held delayed write registers started on them, and its first flop
is a port register. Sign-off read a port skew of 62.8 ps at SS (limit 50)
on ``g_lane[2].u_lane.load_index[55]``. Each chain now starts on the latest
leaf within 15 ps of the mean arrival.

Results
-------

Route-17 is the signed-off layout of release 1.1. Route-16 is the same
layout before the input margin of the ECO stage, and route-16n is route-16's
placement taken through the clock tree, routing and ECO stages with the
write-data delay switched off in a scratch copy of the flow, and otherwise
unchanged. Counts are those of ``report_hold_buffers`` in the final stage.

.. list-table::
   :header-rows: 1

   * - class
     - route-14 (release 1.0)
     - route-16n (no delay)
     - route-16
     - route-17
   * - scan shift
     - 235
     - 84
     - 84
     - 87
   * - SRAM input
     - 347
     - 205
     - 45
     - 45
   * - of them, index SRAM ``wd_in``
     - not counted apart
     - 196
     - 29
     - 29
   * - port input
     - 62
     - 53
     - 50
     - 106
   * - functional
     - 177
     - 114
     - 103
     - 163
   * - crossing
     - 0
     - 0
     - 0
     - 0
   * - total
     - 821
     - 456
     - 282
     - 401
   * - clock buffers delaying write registers
     - 0
     - 0
     - 38
     - 38

The write-data delay used 38 buffers on 28 of the 31 leaf nets that hold
``load_index`` registers and took 167 hold cells off the index SRAMs' write
data. The input margin for the views added 119 cells: 56 port input, 60
functional and 3 scan shift. The functional paths that took the 60 were not
read one by one. Their worst hold at the SRAM before repair went from -23.7 ps to
-10.3 ps against the 10 ps aim. Where the load bus had less slack than the
miss, the rest was left to hold repair.

SRAM clock arrival against the mean of the probe-loop and read registers,
after the tree (placement parasitics):

.. code-block:: text

   sram clock g_lane[0] index  slow: offset +7.1 ps  fast: offset +6.0 ps
   sram clock g_lane[1] index  slow: offset +8.9 ps  fast: offset +4.1 ps
   sram clock g_lane[2] index  slow: offset -9.6 ps  fast: offset -7.7 ps
   sram clock g_lane[3] index  slow: offset +7.7 ps  fast: offset +5.3 ps
   sram clock g_lane[0] value  slow: offset -62.4 ps  fast: offset -25.9 ps
   sram clock g_lane[1] value  slow: offset -37.9 ps  fast: offset -15.9 ps
   sram clock g_lane[2] value  slow: offset -55.3 ps  fast: offset -25.8 ps
   sram clock g_lane[3] value  slow: offset -50.0 ps  fast: offset -21.2 ps

The index SRAMs stay within 10 ps of their loop registers, a step of the
buffer sizes that feed them, and the value SRAMs are clocked early as in
release 1.0 (aim 20 ps at FF).

Left open
---------

* The delayed write registers raise the clock skew figure, which counts
  them, from 35.3 ps to the value in the sign-off record. They are
  intentional, and the port registers stay within the port skew limit.
* 29 cells remain on index ``wd_in`` where the load bus into the same
  registers had less slack than the miss.
* The 5 ps margin of the ECO stage still rests on the comparison of one
  layout's extractions (the run record Hold buffers by class).
