Second full sign-off and the slew margin
========================================

The layout of the frozen RTL (commit 0e2a2e7, 43,932 synthesized cells, run
route-2) went through the whole sign-off command. The fixes of the first run
held: structure, crossings and the port buffers passed. Two checks failed::

    FAIL  electrical   fail slew/func/SS: 12 pins over; worst rebuffer751/A 0.355 ns (at most 0.32),
                       rebuffer752/A 0.355 ns (at most 0.32)
    ERROR record       runs/signoff.csv has no row for sdp

The twelve pins are inverters that setup repair had strung on one net during
the routed repair. The flow's own extraction put them under the library's
320 ps limit at the slow corner, and sign-off's extraction put them 35 ps over
it. The flow now keeps 20% of each slew and capacitance limit in hand, in the
placement repair and again before the routed setup and hold repair
(``repair_design -slew_margin 20 -cap_margin 20``). The same netlist was laid
out again (route-3) and judged by the electrical and slack checks alone, which
passed.

.. list-table::
   :header-rows: 1

   * - figure
     - route-2, run 2
     - route-3
   * - pins over the slew limit (sign-off)
     - 12
     - 0
   * - setup slack, SS (sign-off)
     - +48.0 ps
     - +48.0 ps
   * - hold slack, FF (sign-off)
     - +6.6 ps
     - +6.6 ps
   * - setup slack, SS (flow extraction)
     - +38.9 ps
     - +25.8 ps
   * - probe loop slack by lane (flow extraction)
     - 183.2, 164.3, 135.4, 117.4 ps
     - 211.1, 202.2, 226.9, 151.0 ps

The route-3 layout was then rebuilt in the main build folder from the
committed scripts and came out with the same DEF, byte for byte.
