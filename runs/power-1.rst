Power of release 1.2
====================

Release 1.2 (commit 76f677e, layout route-22) was measured by the sign-off
command's power check at TT on the locked testbench's sustained workload: a
load of the 512-entry list, then 4,000 one-element queries of which about
half match. Run signoff-14 (configuration ``sdp_1g1``) ran the workload at
0.909 ns (1.1 GHz) and run signoff-15 (configuration ``sdp``) at 1.0 ns on
the same layout. The power is the average over the whole simulated run, the
list load included, 8,432 ns at 0.909 ns and 9,188 ns at 1.0 ns. The SRAMs'
figures rest on the kit's SRAM model and its typical Liberty view, so they
and every total that includes them are estimates.

This record is the starting point of release 1.3, which cuts the power on
the same workload. It splits the sign-off figures by group, by unit and by
register group, and gives the share of cycles in which each register
group's load enable is high.

Method
------

``scripts/power_groups.py`` reads one sign-off run's instance power
(``power/instances.tsv``), its figures (``report.json``) and its final DEF
(``layout/final.def``). It prints the tables below and fails when a file is
missing, a line cannot be parsed, or a group differs from the report's
figure by more than 0.01 mW. Its groups are these.

* Registers are the ``SDF*`` and ``DFF*`` cells.
* The clock tree and clock gates are every ``ICG*`` cell and every other
  cell whose output drives a net that the DEF marks ``USE CLOCK``.
* Combinational logic is the rest of the standard cells. Fillers and tap
  cells draw nothing and are listed apart.
* The SRAMs' Liberty power is that of the eight ``fakeram*`` instances.
* The SRAMs' assumed power is the specification's 1.8 mW for each 256x64
  macro and 1.1 mW for each 256x32 macro, which the sign-off command adds to
  the Liberty power in ``macro_power_mw``.

On route-22 the clock rule finds the 115 gates and the 1,011 buffers named
``clkbuf_*``, ``sram_clock_buffer*`` and ``load_clock_delay*``, and no other
cell. Every net with a register, gate or SRAM clock pin is a ``USE CLOCK``
net driven by one of those buffers. The script traces each buffer back to
its clock port or to the gate above it. The register, clock and
combinational groups equal the report's ``sequential_power_mw``,
``clock_power_mw`` and ``combinational_power_mw`` exactly at both grades.

The folders ``build/signoff/s14-1g1`` and ``build/signoff/s15-sdp`` hold
runs signoff-14 and signoff-15. The tables were made by:

.. code-block:: text

   python3 scripts/power_groups.py build/signoff/s14-1g1 --period-ns 0.909 --top 25
   python3 scripts/power_groups.py build/signoff/s15-sdp --period-ns 1.0 --top 25

Power by group
--------------

.. table:: Power by group at 0.909 ns (1.10 GHz), run folder build/signoff/s14-1g1

   ============================  =========  ======  =================================
   group                         instances  mW      report's figure
   ============================  =========  ======  =================================
   registers (SDF*, DFF* cells)      12054   9.684  sequential_power_mw 9.684
   clock tree and clock gates         1126   4.463  clock_power_mw 4.463
   combinational logic               27613   1.857  combinational_power_mw 1.857
   fillers and tap cells            213006   0.000
   standard cells                   253799  16.004  power_mw - macro_power_mw
   SRAMs, Liberty power                  8  24.738
   SRAMs, assumed power                     11.600  macro_power_mw less Liberty power
   total                                    52.342  power_mw 52.342
   ============================  =========  ======  =================================

.. table:: Power by group at 1.000 ns (1.00 GHz), run folder build/signoff/s15-sdp

   ============================  =========  ======  =================================
   group                         instances  mW      report's figure
   ============================  =========  ======  =================================
   registers (SDF*, DFF* cells)      12054   8.836  sequential_power_mw 8.836
   clock tree and clock gates         1126   4.068  clock_power_mw 4.068
   combinational logic               27613   1.706  combinational_power_mw 1.706
   fillers and tap cells            213006   0.000
   standard cells                   253799  14.610  power_mw - macro_power_mw
   SRAMs, Liberty power                  8  22.605
   SRAMs, assumed power                     11.600  macro_power_mw less Liberty power
   total                                    48.814  power_mw 48.814
   ============================  =========  ======  =================================

The standard cells are 31% of the total at 1.1 GHz and 30% at 1.0 GHz,
and the SRAMs' Liberty power is 47% and 46%.

Clock tree
----------

.. table:: Clock tree and clock gates by cell family at 0.909 ns (1.10 GHz), run folder build/signoff/s14-1g1

   =======================  =====================  =========  =====
   family                   place in the tree      instances  mW
   =======================  =====================  =========  =====
   clkbuf_*                 from the clk port            260  3.374
   clkbuf_*                 below a clock gate           709  0.659
   load_clock_delay*        from the clk port             27  0.175
   sram_clock_buffer*       from the clk port              8  0.155
   clock gates (ICG cells)                               115  0.080
   clkbuf_*                 from the cfg_clk port          7  0.021
   =======================  =====================  =========  =====

.. table:: Clock tree and clock gates by cell family at 1.000 ns (1.00 GHz), run folder build/signoff/s15-sdp

   =======================  =====================  =========  =====
   family                   place in the tree      instances  mW
   =======================  =====================  =========  =====
   clkbuf_*                 from the clk port            260  3.071
   clkbuf_*                 below a clock gate           709  0.604
   load_clock_delay*        from the clk port             27  0.159
   sram_clock_buffer*       from the clk port              8  0.141
   clock gates (ICG cells)                               115  0.073
   clkbuf_*                 from the cfg_clk port          7  0.021
   =======================  =====================  =========  =====

Registers by unit
-----------------

The unit tables count registers and clock gates by instance name. A lane's
FIFO takes its entries, pointers and count, the load registers are the
lane's copies of the load bus, and the lane's other registers are its
accumulator, read registers and valid bits. The 1.0 GHz tables of
signoff-15 have the same counts, with each figure 0.91 to 0.93 times the
1.1 GHz one.

.. table:: Registers and clock gates by unit at 0.909 ns (1.10 GHz), run folder build/signoff/s14-1g1

   ===========  =========  =====  =============  ===========  =====
   unit         registers  mW     uW a register  clock gates  mW
   ===========  =========  =====  =============  ===========  =====
   u_dispatch         206  0.301           1.46            0  0.000
   u_reduce          1348  1.880           1.39            0  0.000
   u_score_out        920  1.212           1.32            0  0.000
   u_loader           202  0.013           0.06            1  0.000
   u_regs             177  0.073           0.41            6  0.006
   u_cfg_port         151  0.124           0.82            0  0.000
   lane 0            2261  1.509           0.67           27  0.018
   lane 1            2261  1.517           0.67           27  0.018
   lane 2            2261  1.520           0.67           27  0.019
   lane 3            2261  1.531           0.68           27  0.019
   other                6  0.005           0.80            0  0.000
   total            12054  9.684           0.80          115  0.080
   ===========  =========  =====  =============  ===========  =====

.. table:: Registers and clock gates by lane sub-unit, all lanes together, at 0.909 ns (1.10 GHz), run folder build/signoff/s14-1g1

   ================  =========  =====  =============  ===========  =====
   sub-unit          registers  mW     uW a register  clock gates  mW
   ================  =========  =====  =============  ===========  =====
   u_search               1176  1.549           1.32           12  0.021
   u_multiplier            368  0.713           1.94            0  0.000
   u_adder                 572  0.165           0.29            4  0.003
   query FIFO              768  0.980           1.28            0  0.000
   product FIFO            572  0.732           1.28            0  0.000
   element FIFO            400  0.514           1.29            0  0.000
   partial FIFO           4292  0.305           0.07           88  0.043
   load registers          420  0.570           1.36            0  0.000
   SRAM clock gates          0  0.000                           0  0.000
   other                   476  0.550           1.16            4  0.007
   lanes                  9044  6.076           0.67          108  0.074
   ================  =========  =====  =============  ===========  =====

Register groups
---------------

Register names are folded over lanes, entries and bits. At 1.0 GHz the same
command lists the same 25 groups in the same order, each at 0.89 to 0.94
times its 1.1 GHz power.

.. table:: Register groups by power at 0.909 ns (1.10 GHz), run folder build/signoff/s14-1g1, lane, entry and bit indices folded

   ======================================================  =========  =====  =============
   register group                                          registers  mW     uW a register
   ======================================================  =========  =====  =============
   ``g_lane[*].u_lane.query_entry[*][*]``                        704  0.862           1.22
   ``g_lane[*].u_lane.product_entry[*][*]``                      544  0.689           1.27
   ``u_score_out.score_memory[*][*]``                            416  0.537           1.29
   ``u_score_out.meta_memory[*][*]``                             416  0.537           1.29
   ``g_lane[*].u_lane.u_search.data[*]``                         256  0.503           1.96
   ``g_lane[*].u_lane.element_entry[*][*]``                      384  0.487           1.27
   ``u_reduce.tag_memory[*][*]``                                 352  0.442           1.25
   ``u_reduce.g_chain[*].delay[*]``                              288  0.383           1.33
   ``g_lane[*].u_lane.load_index[*]``                            256  0.348           1.36
   ``g_lane[*].u_lane.u_search.current_key[*]``                  128  0.291           2.28
   ``g_lane[*].u_lane.u_multiplier.product[*]``                  128  0.260           2.03
   ``g_lane[*].u_lane.g_partial[*].entry[*]``                   4224  0.192           0.05
   ``u_dispatch.entry[*]``                                       130  0.184           1.41
   ``u_reduce.operand[*]``                                       128  0.178           1.39
   ``g_lane[*].u_lane.load_value[*]``                            128  0.173           1.35
   ``g_lane[*].u_lane.u_search.g_slot[*].slot_key[*]``           256  0.157           0.61
   ``g_lane[*].u_lane.read_element[*]``                           64  0.150           2.34
   ``g_lane[*].u_lane.u_multiplier.stage_significand[*]``         64  0.132           2.06
   ``g_lane[*].u_lane.u_search.decide_value[*]``                  64  0.131           2.04
   ``g_lane[*].u_lane.addend[*]``                                128  0.114           0.89
   ``g_lane[*].u_lane.partial[*]``                               128  0.113           0.88
   ``u_reduce.g_chain[*].u_add.sum[*]``                           64  0.108           1.69
   ``u_score_out.sc_tdata[*]``                                    64  0.095           1.48
   ``u_reduce.lane_matches[*]``                                   64  0.090           1.40
   ``u_reduce.g_chain[*].u_add.s2_sum[*]``                        56  0.089           1.58
   195 other groups                                             2620  2.440
   all registers                                               12054  9.684           0.80
   ======================================================  =========  =====  =============

Enable duty on the workload
---------------------------

``checks/duty_monitor.sv`` is bound into ``sdp_top`` from outside the RTL.
At each edge of ``clk`` after the core's synchronized reset is released it
counts the groups whose load enable is high, and for each FIFO the writes of
every entry. ``make duty`` builds the locked testbench with it in Verilator,
runs ``+test=workload +period_ns=0.909`` and writes the counts to
``duty.txt``. On release 1.2's RTL, extracted from its commit without a
checkout:

.. code-block:: text

   mkdir -p build/duty/rel12
   git archive 76f677e rtl | tar -x -C build/duty/rel12
   make duty RTL_DIR=build/duty/rel12/rtl DUTY_OUT=build/duty/rel12

.. code-block:: text

   BENCH PASS
   MONITOR lanes 4 cycles 9241
   DUTY lanes.multiplier_operand 1960 36964 5.30
   DUTY lanes.index_sram_enable 33024 36964 89.34
   DUTY lanes.value_sram_enable 2984 36964 8.07
   ENTRY lanes.query_fifo 88 entries 16000 writes 9241 cycles, one entry written once in 50.8 cycles, 181 to 182 writes an entry
   ENTRY score_out.score 13 entries 4000 writes 9241 cycles, one entry written once in 30.0 cycles, 307 to 308 writes an entry
   duty PASS: build/duty/rel12/duty.txt

The 9,241 cycles are the whole run after the reset, against the 9,276
cycles (8,432 ns) over which the power check averages. A lane group's duty is its high cycles over the
four lanes' 36,964 lane cycles. The query stream itself lasts 7,982 cycles,
so over the stream alone each stream group's duty is 1.16 times higher
(6.1% for the multiplier). In the table, the registers and their power at
1.1 GHz are the sums of the named register groups in the full listing
(``python3 scripts/power_groups.py build/signoff/s14-1g1``, without
``--top``). The last column is the mean interval between two writes of one
FIFO entry. Groups marked gated have a clock gate in release 1.2.

.. list-table:: Load-enable duty of the register groups on the workload at 0.909 ns, release 1.2
   :header-rows: 1

   * - register group
     - enable
     - registers
     - mW at 1.1 GHz
     - enable high
     - one entry written once in
   * - lane query FIFO entries (``query_entry``)
     - ``qend_valid``
     - 704
     - 0.862
     - 43.3%
     - 51 cycles
   * - lane product FIFO entries (``product_entry``)
     - ``product_valid[1]``
     - 544
     - 0.689
     - 10.8%
     - 37 cycles
   * - lane element FIFO entries (``element_entry``)
     - ``elem_valid``
     - 384
     - 0.487
     - 10.8%
     - 18.5 cycles
   * - multiplier operand stage (``operand_*``)
     - ``read_match``
     - 120
     - 0.223
     - 5.3%
     -
   * - multiplier product stage (``stage_*``)
     - ``operand_match``
     - 120
     - 0.229
     - 5.3%
     -
   * - multiplier result (``u_multiplier.product``)
     - ``product_match[0]``
     - 128
     - 0.260
     - 5.3%
     -
   * - read registers (``read_element``, ``read_half``)
     - ``decide_match``
     - 68
     - 0.158
     - 5.3%
     -
   * - load registers (``load_index``, ``load_value``, ``load_address``)
     - ``load_write``
     - 416
     - 0.564
     - 2.8%
     -
   * - partial FIFO entries (``g_partial[*].entry``), gated
     - ``closing``
     - 4,224
     - 0.192
     - 43.3%
     - 51 cycles
   * - lane adder (``u_adder``), gated
     - ``add_issue`` or ``adding[1:0]``
     - 572
     - 0.162
     - 15.9%
     -
   * - accumulator (``partial``, ``addend``, ``match_count``, ``finished``), gated
     - ``closing``, ``add_issue``, ``skip`` or ``adding[2]``
     - 356
     - 0.309
     - 59.4%
     -
   * - index SRAMs
     - ``u_index.ce_in``
     - 4 macros
     - 12.389 (Liberty)
     - 89.3%
     -
   * - value SRAMs
     - ``u_value.ce_in``
     - 4 macros
     - 12.349 (Liberty)
     - 8.1%
     -
   * - score FIFO tag entries (``meta_memory``)
     - ``meta_valid``
     - 416
     - 0.537
     - 43.3%
     - 30 cycles
   * - score FIFO score entries (``score_memory``)
     - ``score_valid``
     - 416
     - 0.537
     - 43.3%
     - 30 cycles
   * - score output data (``sc_tdata``)
     - ``load_out``
     - 64
     - 0.095
     - 100%
     -
   * - reducer descriptor entries (``tag_memory``, ``first_lane_memory``)
     - ``desc_valid``
     - 396
     - 0.498
     - 43.3%
     - 51 cycles
   * - reducer start registers (``operand``, ``lane_matches``, ``meta_tag``)
     - ``start``
     - 208
     - 0.292
     - 43.3%
     -
   * - reducer adder chain (``u_add_first``, ``g_chain``, ``chain_valid``)
     - ``chain_valid`` not zero
     - 726
     - 1.060
     - 86.6%
     -
   * - dispatcher skid buffer entries (``entry``)
     - ``count != 2``
     - 130
     - 0.184
     - 91.7%
     - 2.2 cycles
   * - dispatcher descriptor (``desc_tag``, ``desc_first_lane``)
     - ``qend_valid``
     - 18
     - 0.026
     - 43.3%
     -

The dispatcher accepts and pops an element in 43.3% of cycles. Every lane
writes its query FIFO at the end of every query, so that group's duty is
that of the queries, while each lane takes a quarter of the elements. The
multiplier worked on 1,960 matches of the 4,000 elements. The bench run
directly at 1.0 ns (``+period_ns=1.0``) counted 9,165 cycles, and every
duty moved by less than 0.8 points.

Where the power goes
--------------------

At 1.1 GHz the standard cells draw 16.00 mW: 9.68 mW in the 12,054
registers, 4.46 mW in the clock tree and its gates and 1.86 mW in the
combinational logic. Their leakage is 12.5 uW, so nearly all of it is
dynamic and scales with the clock (14.61 mW at 1.0 GHz). In the tree, the
260 buffers fed from the ``clk`` port without a gate above them draw 3.37 mW,
the 709 buffers below the 115 existing gates 0.66 mW, and the gates
themselves 0.08 mW. The lanes hold 9,044 registers and 6.08 mW of the
register power, the reducer 1.88 mW, the score output 1.21 mW and the
dispatcher 0.30 mW. The loader and the register file, which have gates,
draw less than 0.1 mW together. A register that takes every edge draws 1.2
to 1.4 uW at 1.1 GHz while its value holds, and 1.6 to 2.5 uW where its
input changes in most cycles (the multiplier's stages, the search's key and
read data). The gated partial FIFO entries draw 0.05 uW a register.

Most of the register power sits in groups that hold their value in most
cycles but take every edge. A query FIFO or reducer descriptor entry is
written once in 51 cycles, a product FIFO entry once in 37, a score FIFO
entry once in 30 and an element FIFO entry once in 18.5, and these entries
hold 2,860 registers and 3.61 mW. The load registers load in 2.8% of cycles
(416 registers, 0.56 mW), the multiplier's three stages and the read
registers in 5.3%, one cycle for each match (436 registers, 0.87 mW), and the
reducer's start registers in 43% (208 registers, 0.29 mW). Together they are
3,920 registers and 5.34 mW at 1.1 GHz (4.86 mW at 1.0 GHz), a third of the
standard cells' power. Each already has a load condition that a clock gate
can take as its enable: an entry's write, a stage's match, a load write or
the reducer's start. The ungated buffers that clock them are part of the
3.37 mW above, and a gate near a group's root also stops the buffers below
it.

Other groups are busy, and a gate would gain little on them. The index
SRAMs are enabled in 89% of cycles, and the search registers behind them
(1,176 registers, 1.55 mW) work in most cycles. The reducer's adder chain
holds a query in 87% of cycles (726 registers, 1.06 mW), the dispatcher's
skid buffer loads in 92%, and the score output's data register in every
cycle, since the workload holds ``sc_tready`` high. The accumulator (59%),
the lane adder (16%) and the partial FIFO are gated already, at 0.87, 0.28
and 0.05 uW a register.

The SRAMs' Liberty power is 24.74 mW at 1.1 GHz and 22.61 mW at 1.0 GHz. Of
it, 23.65 mW (21.53 mW) is internal power on the clock pins, 1.03 mW is
leakage and 0.05 mW the read data's switching. The kit's model charges
1.345 pJ on every rising and every falling edge of ``clk``, with no
condition on ``ce_in``, so each macro draws 2.96 mW at 1.1 GHz whatever it
does. With the enable duties above, a clock gate enabled as ``ce_in`` would
take the model's figure down by about 12.1 mW at 1.1 GHz and 11.0 mW at
1.0 GHz, nearly all of it in the value SRAMs, which are enabled in 8% of
cycles. A compiled SRAM gates its own clock with its chip enable, so this
saving is a property of the kit's model and not of the silicon. It does not
count toward the standard cells' power, and the records give it apart.

The work therefore takes the standard cells first. Their goals for release
1.3 (``cell_power_mw``, the total less ``macro_power_mw``) are at most
12.5 mW at 1.1 GHz and 11.4 mW at 1.0 GHz, 3.5 mW and 3.2 mW below the
figures above, and the groups that hold their value draw 5.34 mW and
4.86 mW. The SRAM gates come second. They need the clock-tree stage to place
each gate where it now places the SRAM's own clock buffer and to keep every
SRAM's clock arrival in release 1.2's window, and their saving is a figure
of the kit's model.

Not checked
-----------

The power is the sign-off command's at TT on one workload. The monitor ran
at 0.909 ns through ``make duty``, and at 1.0 ns only by running the same
bench binary by hand. The SRAMs' figures rest on the kit's model and its
typical view. The tables do not split the tree's buffers by the register
groups that they clock, so the part of the 3.37 mW that gates would stop is
not estimated here. Verilator keeps the exit status at 0 when the monitor's
final check calls ``$error``, so ``make duty`` also reads the log and fails
without the monitor's closing line or with an error in the log. On a damaged
copy of the monitor that counts no cycle it printed ``DUTY FAIL: no cycle of
clk counted after reset`` and ``make duty`` failed, and on an RTL copy
without ``skip`` in the lane the build stopped at elaboration on the missing
name.
