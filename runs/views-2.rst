Views read-back, run views-2
============================

The hand-off views of layout route-14 (commit c300025) were built by
``make views`` and read back by ``make views-check``. Route-14 clocks the
value SRAMs 20 ps early at FF, reorders the scan chains on the built tree and
repairs hold in a new ECO stage, so every view was made afresh. Every view was
read without an error, and the abstract, the stream, the slow model and the
netlist in both modes passed. The check failed on the fast model: four input
groups miss hold at the top by up to 6.8 ps, because the model's least clock
insertion is now that of the early value SRAMs (see What disagreed). The
final DEF is the one that sign-off run 8 judged. The GDS differs from that
run's only in the time stamps of its library and cell records.

What was read
-------------

.. list-table::
   :header-rows: 1

   * - view
     - read as
     - result
   * - ``sdp_top.lef``
     - the block as a macro in the small top (``checks/views_top.v``), in
       OpenROAD
     - 375 of 375 signal pins; 173.610 x 125.280 um, equal to the die; west
       133, north 131, south 111 pins; VDD and VSS 8 straps each on M9;
       placement legal; every signal pin with an access point
   * - ``sdp_top.gds`` against ``sdp_top.lef``
     - KLayout (Python module)
     - top cell ``sdp_top``, bounding box equal to the LEF's SIZE; 391 pin
       shapes of 377 pins matched within 1 nm; every pin labelled on its
       own layer
   * - ``sdp_top_slow.lib``, ``sdp_top_fast.lib``
     - OpenSTA, each model at the small top with the specification's clocks,
       drivers, loads and port budgets
     - 375 pins, 572 pairs of pin and arc role, every required arc; slow
       model within every budget; fast model over budget on input hold in
       four groups; fast faster than slow in every group
   * - ``sdp_top.v``, ``sdp_top.spef``, ``sdp_top_func.sdc``,
       ``sdp_top_shift.sdc``
     - OpenSTA with the kit's SS libraries and the SRAM views
     - 48,693 instances, none unresolved; 36 of 49,518 drivers unannotated,
       none with a load; ``func``: ``check_setup`` clean, setup +28.98 ps,
       hold +22.58 ps, TNS 0; ``shift``: setup +5,507.90 ps, hold +22.58 ps

The top is timed as in run views-1: propagated clocks, BUFx4_ASAP7_75t_L at
every input, 10 fF on every output, and the top's registers at the block's
ports clocked within the model's insertion delay, early at its least and late
at its most. The models give ``clk`` 204.4 to 284.0 ps at SS and 113.9 to
159.7 ps at FF, and ``cfg_clk`` 65.0 to 70.2 ps and 36.0 to 39.5 ps.

Inputs, by group (ps):

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - budget
     - setup time SS
     - setup slack SS / FF
     - hold time FF
     - hold slack SS / FF
   * - query stream
     - 66
     - 400
     - 144.4
     - 150.7 / 334.9
     - 107.2
     - 15.3 / -6.5
   * - score stream (``sc_tready``)
     - 1
     - 450
     - 189.7
     - 55.3 / 280.0
     - 104.2
     - 18.0 / -3.4
   * - list load
     - 98
     - 500
     - 45.0
     - 148.9 / 281.8
     - 101.5
     - 18.3 / -0.7
   * - register port
     - 40
     - 1600
     - 336.2
     - 1966.0 / 2171.0
     - 18.5
     - 27.7 / 7.5
   * - ``scan_in[14:0]``
     - 15
     - 400
     - 12.9
     - 282.6 / 442.0
     - 107.6
     - 4.3 / -6.8
   * - ``scan_in[15]``
     - 1
     - 1600
     - 24.8
     - 2277.4 / 2324.7
     - 20.9
     - 27.9 / 5.1
   * - ``rst_n``, release against ``clk``
     - 1
     - 2000 bound
     - 516.5
     - 798.4 / 1191.9
     - none
     - not checked
   * - ``cfg_rst_n``, release against ``cfg_clk``
     - 1
     - 8000 bound
     - -14.0
     - 6342.5 / 6371.6
     - none
     - not checked

Outputs, by group (ps):

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - budget
     - clock to output SS, early to late
     - clock to output FF, early to late
     - setup slack SS
     - hold slack FF
   * - query stream (``qry_tready``)
     - 1
     - 400
     - 549.9 to 591.8
     - 288.5 to 304.1
     - 182.7
     - 120.8
   * - score stream
     - 65
     - 450
     - 417.4 to 501.3
     - 221.6 to 258.4
     - 223.2
     - 53.9
   * - list load (``ld_tready``)
     - 1
     - 500
     - 522.9 to 546.0
     - 287.4 to 304.8
     - 128.5
     - 119.7
   * - register port
     - 33
     - 1600
     - 204.7 to 333.8
     - 107.1 to 160.9
     - 2101.2
     - 59.6
   * - ``scan_out[14:0]``
     - 15
     - 400
     - 410.5 to 493.3
     - 211.8 to 251.7
     - 281.1
     - 44.1
   * - ``scan_out[15]``
     - 1
     - 1600
     - 210.4 to 221.6
     - 103.8 to 110.0
     - 2213.4
     - 56.3
   * - ``rst_n`` to ``qry_tready``, ``ld_tready``, ``sc_tvalid``
     - 3
     - 2000 bound
     - up to 537.8
     - up to 287.9
     - 562.2
     - not checked
   * - ``cfg_rst_n`` to ``cfg_ack``
     - 1
     - 8000 bound
     - up to 199.0
     - up to 100.7
     - 4601.0
     - not checked

The check's own lines for the fast model:

::

  FAIL budgets      every group within its budget at the top
       over budget: query hold_slack -6.493652863616473 ps
       over budget: score hold_slack -3.430769571041914 ps
       over budget: load hold_slack -0.7322198432417125 ps
       over budget: scan hold_slack -6.847696048690219 ps
  VIEWS TIMING fast FAIL: budgets
  views-check FAIL (build/views, logs in build/views-check)

The worst paths of the netlist at SS in mode ``func`` were these:

::

  u_reduce.g_chain[2].u_add.s2_leading_zeros[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 1220.86 1191.87   28.98 (MET)
  g_lane[0].u_lane.query_entry[25][0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  245.65  268.23   22.58 (MET)

What disagreed
--------------

* Input hold at the top fails at FF, where run views-1 had 8.4 to 8.7 ps.
  The model's ``min_clock_tree_path`` of ``clk`` is 109.73 ps at zero slew,
  which is the clock pin of lane 2's value SRAM (109.7 ps in the clock
  insertion table of the integration notes). The earliest register is at
  124.8 ps. The check clocks the top's registers at the least insertion, so
  the value SRAMs' 20 ps lead is charged to every input's hold. With the
  top's registers at the earliest register's insertion instead (a copy of
  the timing step outside the project, with the early latency raised by
  15.1 ps at FF and 26.5 ps at SS), both models pass, and input hold at FF
  reads +8.6 ps on the query stream, +11.7 ps on ``sc_tready``, +14.4 ps on
  the list load and +8.3 ps on ``scan_in[14:0]``. The same shift lowers the
  SS input hold (4.3 ps on ``scan_in[14:0]``, 40.3 ps in views-1) and the
  output setup slack at SS (``ld_tready`` 128.5 ps, 169.5 ps in views-1).
  The check was not changed. Which insertion the top's registers are held
  to is left open.
* Worst setup at SS is +28.98 ps from the views, against +36.0 ps in
  sign-off run 8. The views carry the flow's extraction, 7.0 ps more
  pessimistic on this path than the sign-off's own. Hold at SS, +22.58 ps,
  agrees with the sign-off's +22.8 ps.
* The inverters and buffers that drove nothing in route-3 are gone. The 36
  unannotated drivers are all unused carry outputs (``CON``) of full adders,
  which the SPEF leaves out.
* With the shift constraints OpenSTA leaves 15,427 endpoints unconstrained
  (8,422 scan inputs behind clock gates, 7,000 D pins and 5 outputs), for
  the reasons given in run views-1. The sign-off times them.
* The largest input loads at SS are ``test_mode`` 13.8 fF, ``scan_en``
  6.7 fF and ``ld_tlast`` 5.5 fF. ``ld_tvalid`` fell from 12.5 fF to 1.5 fF.

Damaged views
-------------

``make views-check-selftest`` passed on damaged copies of these views. The
undamaged views fail one step already, so the self-test was judged by the
step that reads each damaged view, not by the overall result.

.. list-table::
   :header-rows: 1

   * - damaged view
     - step
     - result
   * - abstract without pin ``qry_tlast``
     - OpenROAD top
     - ``FAIL pins 375 ports of the top, 374 signal pins in the abstract``
   * - the same abstract
     - KLayout
     - ``FAIL shapes 390 LEF pin rectangles of 376 pins, 391 GDS pin
       shapes`` and ``FAIL labels``, GDS label ``qry_tlast`` of no LEF pin
   * - slow model without the hold arc of ``ld_tvalid``
     - OpenSTA, SS model
     - ``FAIL arcs``, missing ``ld_tvalid hold from clk``; ``FAIL timed``
   * - SPEF without net ``_00001_``
     - OpenSTA, netlist
     - ``FAIL annotation 37 of 49518 drivers unannotated``, driver
       ``u_cfg_port.read_data[0]$_DFFE_PP_/QN`` with loads
   * - netlist with one scan flop as ``SDFHx1_ASAP7_75t_X``
     - OpenSTA, netlist
     - ``FAIL cells 48693 instances, 1 without a library cell``

The self-test printed ``views-check-selftest PASS``.

Not checked
-----------

As in run views-1, the top was not routed, the LEF has no antenna data, the
GDS is compared with the abstract at its pins and outline only, and the
models' power and the SPEF at the fast corner were not read back.

Rerun after the fix, run views-3
--------------------------------

The read-back now clocks the small top's registers at the block's ports
early at the least arrival at a block register, no longer at the model's
least insertion. A step of its own (``checks/views_arrival.tcl``) reads the
hand-off netlist, the constraints of mode ``func`` and the SPEF in OpenSTA
with the kit's libraries of each corner, removes the OCV derates, and takes
the rising arrival for an ideal edge at the clock ports at every register
clock pin. The SRAM clock pins are left out, because the SRAMs hold no port
data and the value SRAMs are clocked early on purpose. The least arrival is
used rather than the mean, because it is the conservative end for input hold
and output setup, and the late edge stays at the model's most insertion
delay. The step fails when a register has no clock, when the clock is not
propagated or when an arrival is not a finite figure above zero, and the
timing step fails without its table.

Run views-3 read the same views of layout route-14 with the check of commit
e092d85, and ``make views-check`` passed. The fast corner's lines:

::

  ok   clk          14804 register clock pins, least 124.8 ps at g_lane[0].u_lane.u_search.data[9]$_DFF_P_/CLK, mean 141.8 ps, SRAM clock pins from 109.7 ps not counted
  ok   cfg_clk      78 register clock pins, least 33.3 ps at u_cfg_port.hold_wdata[18]$_DFFE_PP_/CLK, mean 36.0 ps
  VIEWS ARRIVAL fast PASS
  ok   arrival      top's registers from the least block register arrival: clk 124.8 ps (mean 141.8), cfg_clk 33.3 ps (mean 36.0)
  ok   budgets      every group within its budget at the top
  VIEWS TIMING fast PASS
  views-check PASS (build/views)

Clock arrival at the block's register clock pins, and the models' least
insertion at the small top (ps):

.. list-table::
   :header-rows: 1

   * - clock
     - register clock pins
     - least SS / FF
     - mean SS / FF
     - model's least at the top SS / FF
   * - ``clk``
     - 14,804
     - 221.1 / 124.8
     - 255.6 / 141.8
     - 204.4 / 113.9
   * - ``cfg_clk``
     - 78
     - 59.1 / 33.3
     - 63.1 / 36.0
     - 65.0 / 36.0

The figures agree within 0.1 ps with the clock insertion table of the
integration notes, and the SRAM clock pins' least arrival (194.6 ps at SS,
109.7 ps at FF) with the models' ``min_clock_tree_path`` at zero slew.

Inputs, by group (ps). Setup slack does not depend on the early edge and is
as in run views-2.

.. list-table::
   :header-rows: 1

   * - group
     - setup slack SS / FF
     - hold slack SS / FF, views-3
     - hold slack SS / FF, views-2
   * - query stream
     - 150.7 / 334.9
     - 31.9 / 4.4
     - 15.3 / -6.5
   * - score stream (``sc_tready``)
     - 55.3 / 280.0
     - 34.7 / 7.5
     - 18.0 / -3.4
   * - list load
     - 148.9 / 281.8
     - 34.9 / 10.2
     - 18.3 / -0.7
   * - register port
     - 1966.0 / 2171.0
     - 21.7 / 4.8
     - 27.7 / 7.5
   * - ``scan_in[14:0]``
     - 282.6 / 442.0
     - 20.9 / 4.1
     - 4.3 / -6.8
   * - ``scan_in[15]``
     - 2277.4 / 2324.7
     - 21.9 / 2.4
     - 27.9 / 5.1
   * - ``rst_n``, release against ``clk``
     - 798.4 / 1191.9
     - not checked
     - not checked
   * - ``cfg_rst_n``, release against ``cfg_clk``
     - 6342.5 / 6371.6
     - not checked
     - not checked

Outputs, by group (ps). Hold slack does not depend on the early edge and is
as in run views-2 at FF.

.. list-table::
   :header-rows: 1

   * - group
     - setup slack SS / FF, views-3
     - hold slack SS / FF
     - setup slack SS, views-2
   * - query stream (``qry_tready``)
     - 199.3 / 390.7
     - 257.8 / 120.8
     - 182.7
   * - score stream
     - 239.8 / 386.4
     - 125.4 / 53.9
     - 223.2
   * - list load (``ld_tready``)
     - 145.1 / 290.0
     - 230.8 / 119.7
     - 128.5
   * - register port
     - 2095.3 / 2242.4
     - 126.5 / 59.6
     - 2101.2
   * - ``scan_out[14:0]``
     - 297.8 / 443.1
     - 118.5 / 44.1
     - 281.1
   * - ``scan_out[15]``
     - 2207.5 / 2293.4
     - 132.2 / 56.3
     - 2213.4
   * - ``rst_n`` to ``qry_tready``, ``ld_tready``, ``sc_tvalid``
     - 562.2 / 812.1
     - not checked
     - 562.2
   * - ``cfg_rst_n`` to ``cfg_ack``
     - 4601.0 / 4699.3
     - not checked
     - 4601.0

Both models pass, the corners compare as before and the netlist steps give
the figures of run views-2. On ``cfg_clk``, which drives no SRAM, the model's
least insertion is already a register's, but at the slew of the top's
BUFx4_ASAP7_75t_L, while the netlist step takes an ideal edge. The register
port and ``scan_in[15]`` are therefore held 2.7 ps (FF) and 5.9 ps (SS)
tighter than in run views-2, and their hold at FF falls to 4.8 and 2.4 ps.
For the same reason the FF figures on ``clk`` are about 4 ps below those of
the estimate in run views-2 (+8.6 ps on the query stream there, +4.4 ps
here). Input hold at FF stays thin in every group: a top-level register
that feeds these ports and is clocked more than 2.4 to 10.2 ps before the
block's earliest register misses hold.

``make views-check-selftest`` passed with the damaged views above and one
more set, constraints of mode ``func`` without the propagation of ``clk``.

.. list-table::
   :header-rows: 1

   * - damaged view
     - step
     - result
   * - ``sdp_top_func.sdc`` with ``clk`` ideal
     - OpenSTA, register arrival at FF
     - ``FAIL clk 14804 register clock pins, 0 without a finite arrival
       above zero, clock not propagated``; no table written

The other five damaged views failed at the same steps with the same lines
as above. The late edge of the top's registers was not changed. It rests on
the model's most insertion delay, which is a register's (273.5 ps at SS and
155.4 ps at FF at zero slew, where the latest SRAM clock pin is at 254.0 and
143.7 ps). The top was not routed, and the models' power and the SPEF at the
fast corner were not read back, as in run views-2.
