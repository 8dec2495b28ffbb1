Views read-back, run views-1
============================

The hand-off views of layout route-3 (commit e21bfd9) were built by
``make views`` and read back by ``make views-check`` as the top level will
read them. The views now carry the constraints of both modes,
``sdp_top_func.sdc`` and ``sdp_top_shift.sdc``, each written by the router
from the block's own constraint files in a session of its mode. Every view
was read without an error or warning, and every check passed. The run took
under a minute.

What was read
-------------

.. list-table::
   :header-rows: 1

   * - view
     - tool
     - read as
     - result
   * - ``sdp_top.lef``
     - OpenROAD
     - kit LEFs and the abstract, a top of 259.2 x 216.0 um with every port
       of the block brought out (``checks/views_top.v``), the block placed
       as a macro at (43.2, 43.2) um, pins placed, ``check_placement`` and
       ``pin_access``
     - 375 of 375 signal pins linked by name and direction; 173.610 x
       125.280 um, equal to the layout's die; west 133 pins on M4, north 131
       and south 111 on M5, east none, as Beihai-SDP integration, section
       Pins, gives them;
       VDD and VSS 8 straps each on M9; one obstruction over the whole
       outline on each of M1 to M9; placement legal; every signal pin with
       an access point
   * - ``sdp_top.gds`` against ``sdp_top.lef``
     - KLayout (Python module)
     - top cell, bounding box, pin shapes (datatype 251) and labels
       (datatype 2) of the kit's layer map, against the LEF's macro, SIZE
       and pin rectangles, within 1 nm
     - top cell ``sdp_top``; bounding box (0, 0) to (173.61, 125.28) um, no
       difference; 391 rectangles of 377 pins matched one to one with 391
       pin shapes, no corner off; every pin labelled on its own layer inside
       its own shape
   * - ``sdp_top_slow.lib``, ``sdp_top_fast.lib``
     - OpenSTA
     - each model in its own session at the small top, with the
       specification's clocks, drivers, loads and port budgets
     - 375 of 375 pins, 572 pairs of pin and arc role; every required arc
       present (table below); every group within its budget at both
       corners; the fast model faster than the slow one in every group
   * - ``sdp_top.v``, ``sdp_top.spef``, ``sdp_top_func.sdc``,
       ``sdp_top_shift.sdc``
     - OpenSTA
     - the kit's SS libraries of all three threshold flavours and the SRAM
       views, the netlist linked, each mode's SDC, the SPEF
     - 52,185 instances, none unresolved; 71 of 53,010 drivers unannotated,
       none of them with a load; ``func``: ``check_setup`` clean, setup
       +27.72 ps, hold +17.50 ps, TNS 0; ``shift``: setup +5,563.05 ps, hold
       +26.96 ps

The Liberty models are timed at the top as follows. Clocks ``clk`` (1.0 ns)
and ``cfg_clk`` (4.0 ns) stand at the top's ports and are propagated, every
input is driven by BUFx4_ASAP7_75t_L and every output sees 10 fF, with 30 ps
of setup and 8 ps of hold uncertainty. The budgets of the Beihai-SDP
specification, section Port budgets, are set as input and output delays
against a clock that stands for the top's own registers. The budgets count
from the mean clock arrival at the block's registers, so that clock is
taken to arrive within the model's insertion delay, early at its least and
late at its most (clk 251.1 to 295.3 ps at SS, 134.4 to 160.3 ps at FF;
cfg_clk 65.8 to 71.3 and 36.5 to 40.6 ps). The resets start at 40% of
their clock's period and are bounded by two periods, as in the block's own
constraints. Arc times are the worst library setup and hold times of each
group at the block's clock pin, and clock-to-output times run from the
top's clock port, its driver included.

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
     - 112.6
     - 169.9 / 363.7
     - 114.1
     - 39.1 / 8.4
   * - score stream (``sc_tready``)
     - 1
     - 450
     - 148.1
     - 84.4 / 298.7
     - 105.9
     - 60.5 / 16.5
   * - list load
     - 98
     - 500
     - 16.6
     - 149.9 / 279.9
     - 108.7
     - 39.0 / 16.9
   * - register port
     - 40
     - 1600
     - 338.6
     - 1962.4 / 2170.5
     - 17.9
     - 30.9 / 8.7
   * - ``scan_in[14:0]``
     - 15
     - 400
     - -67.0
     - 349.5 / 463.5
     - 113.8
     - 40.3 / 8.5
   * - ``scan_in[15]``
     - 1
     - 1600
     - 33.6
     - 2267.3 / 2317.9
     - 16.2
     - 41.0 / 10.5
   * - ``rst_n``, release against ``clk``
     - 1
     - 2000 bound
     - 414.0
     - 889.5 / 1234.2
     - none
     - not checked
   * - ``cfg_rst_n``, release against ``cfg_clk``
     - 1
     - 8000 bound
     - -13.4
     - 6340.8 / 6370.1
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
     - 558.8 to 601.8
     - 290.1 to 304.2
     - 219.3
     - 121.8
   * - score stream
     - 65
     - 450
     - 430.4 to 547.6
     - 226.0 to 278.4
     - 223.5
     - 57.6
   * - list load (``ld_tready``)
     - 1
     - 500
     - 521.3 to 551.6
     - 280.8 to 298.1
     - 169.5
     - 112.5
   * - register port
     - 33
     - 1600
     - 220.6 to 314.6
     - 111.0 to 153.3
     - 2121.2
     - 62.5
   * - ``scan_out[14:0]``
     - 15
     - 400
     - 427.5 to 491.0
     - 220.3 to 251.2
     - 330.1
     - 52.0
   * - ``scan_out[15]``
     - 1
     - 1600
     - 211.3 to 222.7
     - 104.6 to 110.8
     - 2213.1
     - 56.0
   * - ``rst_n`` to ``qry_tready``, ``ld_tready``, ``sc_tvalid``
     - 3
     - 2000 bound
     - up to 511.3
     - up to 278.3
     - 588.7
     - not checked
   * - ``cfg_rst_n`` to ``cfg_ack``
     - 1
     - 8000 bound
     - up to 198.5
     - up to 101.0
     - 4601.5
     - not checked

The 34 inputs without arcs are the 32 unused bits of the list entries
(``ld_tdata[63:48]`` and ``[127:112]``) and ``scan_en`` and ``test_mode``,
which mode ``func`` holds by case analysis. The worst paths of the netlist
at SS in mode ``func`` were these:

::

  g_lane[0].u_lane.u_adder.s2_leading_zeros[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1219.63 1191.91   27.72 (MET)
  g_lane[0].u_lane.g_partial[23].entry[38]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  293.45  310.95   17.50 (MET)

What disagreed
--------------

* Worst setup at SS is +27.72 ps from the views, against +32.6 ps in
  sign-off run 4. The sign-off command extracts its own parasitics, and the
  views carry the flow's extraction, which is 4.9 ps more pessimistic on
  this path.
* 29 inverters and buffers in the netlist drive nothing: the 16 BUFx2 that
  drove ``scan_out`` in the synthesized netlist (``_73529_`` to
  ``_73544_``), left after scan stitching with no output and a TIELOx1 each
  at their inputs, 11 repair inverters (``rebuffer882`` to
  ``rebuffer943``) and 2 synthesized inverters (``_47354_``, ``_54097_``). Together with 42 unused full-adder carry
  outputs they are the 71 drivers that the SPEF leaves out. They cost area
  and leakage only, but they serve no function.
* The timing models are of mode ``func`` only, so ``scan_en`` and
  ``test_mode`` carry no arcs and the top cannot time the scan enable's
  fan-out from the models. The shift constraints are now a view, and the
  block's shift timing rests on its own sign-off.
* OpenSTA with the shift constraints leaves 15,540 endpoints unconstrained:
  8,437 scan inputs behind clock gates, because the timer passes no rising
  edge through a gate whose SE is held at 1, 7,097 D pins that SE held at 1
  turns off, and 6 outputs driven from gated registers. The check counts
  these in mode ``shift`` and judges the rest, so the shift view is checked
  for names, reading and annotation, and its timing only where OpenSTA
  reaches.
* With ideal clocks OpenSTA takes the model's insertion delay out of every
  clock-to-output and setup arc (137 ps of clock to output at
  ``sc_tdata[0]`` at SS, where the model holds 423 ps). The top must time
  the models with propagated clocks.

Input hold at FF is thin: 8.4 ps on the query stream, 8.5 ps on the scan
inputs and 8.7 ps on the register port, with the top's registers at the
model's least insertion delay. This agrees with the +8.8 ps hold of sign-off
run 4, and a top whose registers at these ports are clocked earlier than the
block's registers by more than about 8 ps misses hold there. Some inputs
load the top with more than a buffer's input: ``ld_tvalid`` 12.5 fF,
``test_mode`` 12.9 fF, ``scan_en`` 11.9 fF and ``ld_tlast`` 9.4 fF at SS.

Damaged views
-------------

``make views-check-selftest`` makes damaged copies in
``build/views-check/selftest`` (``checks/views_damage.py``) and passes only
when each step that reads a damaged view fails.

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
     - ``FAIL shapes ... 391 GDS pin shapes`` and ``FAIL labels``, GDS label
       ``qry_tlast`` of no LEF pin
   * - slow model without the hold arc of ``ld_tvalid``
     - OpenSTA, SS model
     - ``FAIL arcs``, missing ``ld_tvalid hold from clk``; ``FAIL timed``
   * - SPEF without net ``_00001_``
     - OpenSTA, netlist
     - ``FAIL annotation 72 of 53010 drivers unannotated``, driver
       ``u_cfg_port.read_data[0]$_DFFE_PP_/QN`` with loads
   * - netlist with one scan flop as ``SDFHx1_ASAP7_75t_X``
     - OpenSTA, netlist
     - ``FAIL cells 52185 instances, 1 without a library cell``

Each run ended with ``views-check FAIL`` and exit status 1, and the
self-test printed ``views-check-selftest PASS``.

Not checked
-----------

The top was not routed, so the abstract is checked for pin access and not
for a clean route to every pin. The LEF has no antenna data. The GDS is
compared with the abstract at its pins and outline only, since DRC and LVS
stand with the block's sign-off. The Liberty models' power and the SPEF at
the fast corner (the kit has one extraction) were not read back.
