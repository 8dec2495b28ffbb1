Metal-only ECO trial
====================

The trial takes the enable gate of lane 2's multiplier operand clock gate
(``_36760_``, NAND2xp5) and moves its function to the spare NAND2
``spare_19_nand2_1`` of the nearest cluster, 9.5 um away. The function does
not change, so the ECO has no RTL or testbench patch. The list is
``eco/trial.txt``. The start is layout route-41, whose final DEF was read
from a folder byte-equal to ``build/layout`` of the rebuild, and the ECO's
layout is ``build/eco``.

The stage connected the spare's inputs to the gate's input nets, moved the
enable net to the spare's output and left the gate in place with its output
open. Every other net was held as special wiring while the four touched
nets were routed, and the splice found the nets with other wiring equal to
the nets touched:

.. code-block:: text

   nets touched: 4: _12035_ _14822_ net2031 spare_19_tie
   nets with other wiring than the start: 4: _12035_ _14822_ net2031 spare_19_tie
   nets with the start's wiring: 38780 of 38784
   detailed route violations: 0
   violations in the spliced layout: 0
   routing: 3.8 s, stage: 16.5 s

``spare_19_tie`` is the cluster's tie net, which loses the spare's two
inputs and keeps its other loads. ``make metal-eco-selftest`` passed on the
same folders: five bad lists were refused, the splice failed a moved held
net and a moved cell, and the design-rule step found 6 violations where a
touched net's wire was copied onto a neighbour.

Sign-off
--------

``make metal-eco-signoff`` ran the whole sign-off under
``signoff/sdp_1g1_eco.toml`` in 36 min (``build/signoff-eco/sdp_1g1_eco``).
Every check passed but the record, which has no rows for the configuration
yet:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 146 s
   PASS  slack        36 of 36 items passed, 520 s
   PASS  routing      6 of 6 items passed, 833 s
   PASS  clocks       16 of 16 items passed, 1447 s
   PASS  drc          3 of 3 items passed, 2010 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sdp_1g1_eco: run once with --record, and commit it
   SIGNOFF FAIL sdp_1g1_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   CLOCK ARRIVALS PASS: port insertion on clk and cfg_clk within 5 ps of release 1.4's, SRAM clocks in their windows

The frozen check kept base layers, placement, pins, pin order, outline,
ports, clock tree and logic, and the supply layers V7 to M9, and counted
no cell added, removed, moved or resized and 4 nets rerouted.

.. list-table::
   :header-rows: 1

   * - figure
     - route-41, recorded
     - trial
   * - setup slack at SS, 909 ps
     - +33.2 ps
     - +33.1 ps
   * - hold slack at FF
     - +1.60 ps
     - +1.61 ps
   * - power
     - 33.84 mW
     - 33.84 mW
   * - wire length
     - 247,758 um
     - 247,765 um
   * - timed endpoints
     - 50,030
     - 50,032
   * - enable net at its driver, setup at SS
     - 343.4 ps
     - 336.2 ps
   * - enable net at its driver, hold at FF
     - 80.9 ps
     - 90.5 ps

The route-41 column is the configuration ``sdp_1g1``'s rows in
``runs/signoff.csv``. The enable net's slack is the layout flow's timing on
the start's and the trial's own extraction. The two new timed endpoints are
the spare's inputs.

M1 cannot be held, because each new pin access lands a VIA12 on it. On a
stand-in trial on route-34, with a spare NAND2 put in place of two filler
cells, a frozen run that listed M1 found four changes, all of them such vias
on the touched nets (``build/signoff-eco-dev/frozen1``).

Views
-----

``make metal-eco-views`` wrote the trial's views to ``build/eco/views``, and
``make views-check`` read them back clean with the ECO's folder in place of
``build/layout``. The abstract is byte-equal to release 1.4's and to the one
written from route-41 itself, so a top level keeps its LEF and takes the new
GDS, netlist, SPEF and timing models. That holds because the stage reads the
spliced DEF with the supply pins last, the order in which the layout flow
creates them. Read in the DEF's order, the abstract of an earlier trial
listed ``VDD`` and ``VSS`` first.

Second sign-off
---------------

The stage was run again from ``build/layout``, the rebuild of route-41, and
``make metal-eco-signoff ECO_SIGNOFF_OPTIONS=--record`` signed the result
off and wrote the configuration's rows in ``runs/signoff.csv`` (run eco-2,
42 min beside other runs). The stage took 16.5 s, 4.0 s of it routing, and
found the same four nets touched and rerouted.

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 142 s
   PASS  slack        36 of 36 items passed, 477 s
   PASS  clocks       16 of 16 items passed, 1188 s
   PASS  routing      6 of 6 items passed, 1686 s
   PASS  drc          3 of 3 items passed, 2533 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS sdp_1g1_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   CLOCK ARRIVALS PASS: port insertion on clk and cfg_clk within 5 ps of release 1.4's, SRAM clocks in their windows

   cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4
   setup_slack_ns=0.033096 hold_slack_ns=0.001611 power_mw=33.836

The record check is not applicable in a run that writes the record. The
trial's targets are met: SIGNOFF PASS, nets rerouted equal to the nets
touched, the clock-arrival check, and hold at FF of +1.61 ps on the trial's
layout.

Not checked
-----------

The trial was signed off at the 1.1 GHz grade only. No later run has read
the record rows that run eco-2 wrote.
