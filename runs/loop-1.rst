Probe loops of the four lanes
=============================

On layout route-3 lane 3's probe loop kept 151.0 ps at SS against 202.2 to
226.9 ps in the other lanes, and between route-2 and route-3 the loops had
moved by up to 90 ps with the same netlist. Route-3 was rebuilt from its
commit (f9d9998) with the same figures, and the worst loop path of each lane
was read with the position of every cell.

.. code-block:: text

   LOOP g_lane[3].u_lane.u_index.u_macro sram box 129.127 81.096 145.847 123.096 orient R180
   LOOP slack 150.996704 start g_lane[3].u_lane.u_search.current_key[7]$_DFF_P_/QN
      405.4 SDFHx1_ASAP7_75t_R           112.2 119.6
      474.5 INVx1_ASAP7_75t_L            119.4 121.0
      545.2 OA22x2_ASAP7_75t_R           151.1 121.5
      ...
      856.3 OA211x2_ASAP7_75t_R          149.6 120.2
      892.2 INVx1_ASAP7_75t_R            143.8 77.5

Cause
-----

The index SRAMs face their pins east, into their lane's channel. In lanes 0
to 2 the key register that starts the worst path sat 8 to 9 um from its
SRAM's pin edge. Lane 3's sat at x = 112.2 um, in lane 2's channel, 34 um
west of its own pin edge at 145.8 um, and its first two stages took 140 ps
to bring the key across lane 3's SRAM to the compare at x = 151 um. Nothing
held a lane's loop logic in its own channel, so the placement of each run
decided where its registers went.

Fixes
-----

* The floorplan script finds each lane's loop by query: the lane's registers
  in the fan-in of its index SRAM's ``addr_in`` pins, and the logic that
  their outputs and those pins share (256 to 271 cells a lane). These go into
  an inclusive region beside that SRAM's pin edge, as tall as the SRAM and
  sized for half density. Logic that two lanes' loops share stays free.
  Route-5 to route-9 then placed every loop cell within 2 um of its pin edge,
  yet the loops still read 130 to 240 ps.
* With 130 ps or more of slack the loop is free to the repairs, which
  downsize and re-map its gates for area (12 to 17 stages on one netlist).
  The layout stages therefore hold each loop to 180 ps of margin, by a
  maximum delay of 820 ps from any register to the index SRAMs' address
  pins. The exception is the flow's alone (``hold_probe_loops`` in
  ``flow/setup.tcl``). Sign-off, the views and the probe-loop check time the
  loop against the clock.
* Route-13 freed delay cells for hold repair, and three lanes then carried a
  73 to 95 ps delay cell on ``addr_in``. The load address reaches the
  address pins through the same mux as the search, and its short path needs
  hold at the SRAM. The repair had delayed it after the mux, in the loop.
  The address nets of the index SRAMs are now untouched by hold repair, so
  the delay goes on the load address's own branch (route-14). No hold cell
  drives an index ``addr_in`` pin in route-14.

Results
-------

Setup slack of each lane's loop at SS, from the final stage of the flow on
its own extraction, and for route-14 also from ``make check-probe-loop``,
which times the netlist with the functional constraints against the clock
alone, once with the flow's extraction and once with that of sign-off run 8.

.. list-table::
   :header-rows: 1

   * - run
     - lane 0
     - lane 1
     - lane 2
     - lane 3
     - spread
   * - route-2
     - 183.2
     - 164.3
     - 135.4
     - 117.4
     - 65.8
   * - route-3
     - 211.1
     - 202.2
     - 226.9
     - 151.0
     - 75.9
   * - route-5, regions
     - 185.3
     - 239.7
     - 179.0
     - 186.7
     - 60.7
   * - route-7
     - 186.4
     - 173.2
     - 223.0
     - 179.3
     - 49.8
   * - route-8
     - 198.7
     - 184.5
     - 130.4
     - 183.3
     - 68.3
   * - route-9
     - 153.6
     - 135.8
     - 142.2
     - 187.4
     - 51.6
   * - route-11, 180 ps target
     - 255.4
     - 252.1
     - 295.6
     - 289.5
     - 43.5
   * - route-13, delay cells
     - 251.2
     - 216.1
     - 287.8
     - 257.1
     - 71.7
   * - route-14
     - 268.7
     - 259.2
     - 289.7
     - 273.0
     - 30.5
   * - route-14, probe-loop check, flow extraction
     - 269.0
     - 271.6
     - 290.3
     - 275.9
     - 21.3
   * - route-14, probe-loop check, sign-off extraction
     - 280.7
     - 280.7
     - 299.6
     - 281.8
     - 18.9

In route-14 every lane's worst loop path starts at a key register
(``current_key``) and runs through the at-most compare. The slacks rest on
the SRAMs' typical view and are estimates. The remaining spread comes from
the gate structure the repairs chose in each lane, not from placement.
