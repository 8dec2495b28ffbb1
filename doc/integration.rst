Beihai-SDP integration
======================

Beihai-SDP is delivered as one hard block, ``sdp_top``, placed flat in ASAP7
with its SRAMs inside it. The top level instantiates it as a macro,
connects its streams, register port, clocks, resets and scan ports, and joins
its power pins to the die's grid. The die carries sixteen of these blocks.
Port behaviour is defined in Beihai-SDP interface, and the structure,
clocking and margins in Beihai-SDP specification.

Status
------

The block is signed off. The fourth full run of the sign-off command (run
signoff-4) passed every check that applies, on the routed layout of the
frozen RTL with the slew margin (layout run route-3). It repeats the third
run (run signoff-3, at commit 02200dc), which had passed on the same layout,
after cases were added in which an infinite partial meets a finite product
in every lane. Those cases catch the one mutant that the third run left
alive, the sign of an infinite partial dropped in lane 3's adder, so all 30
mutants of the draw were caught. The project's own checks passed on the same
layout. The main figures of the fourth run are as follows.

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - limit
   * - worst setup slack, SS
     - +32.6 ps
     - at least 0
   * - worst hold slack, FF
     - +8.8 ps
     - at least 0
   * - clock-pin slew, TT
     - 32.8 ps
     - at most 60 ps
   * - clock skew
     - 25.2 ps
     -
   * - port registers from the mean clock arrival
     - at most 5.7 ps
     - 30 ps
   * - static IR drop
     - 1.17% (8.2 mV) on VDD, 0.97% (6.8 mV) on VSS
     - at most 3% a rail
   * - power, sustained workload at TT
     - 50.9 mW
     -

The first full run (run signoff-1, on the earlier layout of run route-1)
failed the structure, port buffer and crossing checks. The second (run
signoff-2, on layout run route-2) failed the electrical check, with 12 pins
at up to 355 ps of slew at SS against 320 ps, which the slew margin of the
layout flow removed, and the record check, since no passing run had been
recorded.

The views below are built by ``make views`` from the signed-off layout.

Hand-off views
--------------

``make views`` builds the views into ``build/views`` from the final layout.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``sdp_top.gds``
     - the routed block, streamed with the layouts of the kit's cells
   * - ``sdp_top.lef``
     - abstract of 173.610 x 125.280 um with the signal pins, the supply
       pins on M9 and obstructions over the whole block on M1 to M9
   * - ``sdp_top_slow.lib``
     - timing model at SS (0.63 V, 100 C)
   * - ``sdp_top_fast.lib``
     - timing model at FF (0.77 V, 0 C)
   * - ``sdp_top.v``
     - the final netlist with scan chains, clock gates and the SRAM
       instances, without filler and tap cells
   * - ``sdp_top.spef``
     - parasitics of the routed block, from the flow's extraction
   * - ``sdp_top.sdc``
     - the block's constraints in mode ``func``, as the timer holds them

Each Liberty model is written in its own session with only that corner
loaded, so that each keeps its own clock-to-output delays. The models are
written without the drive of the input ports. The block's constraints
assume BUFx4_ASAP7_75t_L at every input, but a timing model would count that
driver into every arc, clock port included, and the top level's own cells
drive the block. The model writer leaves out path exceptions given with
``-through`` or ``-to``, so the models can be tighter than the block's own
timing. The models rest on the SRAMs' typical-only view, derated by 10%, so
the timing at the SRAM pins is an estimate.

The kit has no layout for its SRAM models, so the SRAM cells in the GDS are
empty, and the SRAMs are represented only by the kit's abstract and timing
views. The SPEF comes from one set of extraction rules for both corners.

Pins and edges
--------------

The pins sit on the die boundary. Pins on the west edge are on M4, and pins
on the north and south edges on M5.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
   * - west
     - M4
     - 133
     - query stream (``qry_*``) and score stream (``sc_*``), below the SRAM
       row
   * - north
     - M5
     - 131
     - list load (``ld_*``), in four groups of up to 33, one over each
       channel between a lane's index and value SRAMs
   * - south
     - M5
     - 111
     - ``clk`` at the middle of the edge. The register port, with
       ``cfg_clk`` and ``cfg_rst_n``, in the east quarter. ``scan_in`` and
       ``scan_out`` in pairs 1 um apart, the 15 ``clk`` chains spread evenly
       along the edge and the ``cfg_clk`` chain among the register port
       pins. ``rst_n``, ``scan_en`` and ``test_mode`` anywhere on the
       edge.
   * - east
     -
     - 0
     - none

The query stream is expected to come from a dispatcher that abuts the west
edge, and the list load from a shared buffer farther off to the north. The
outline and the pin positions are set by the floorplan script and are
frozen with the RTL (see Beihai-SDP specification, section Outline).

Clocks and port budgets
-----------------------

The block takes ``clk`` and ``cfg_clk`` at its south pins and builds one
clock tree for each inside its outline. The two clocks are asynchronous, and
the block generates no clock. Their periods in each mode, and the setup and
hold uncertainty assumed, are given in Beihai-SDP specification, section
Clocks and modes. The insertion delay of each tree is part of the Liberty
models. In the fourth full sign-off the mean clock arrival at the
registers was as follows.

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 284.1
     - 200.8
     - 153.3
   * - ``cfg_clk``
     - 71.7
     - 51.7
     - 40.3

The block's constraints take an external delay for every interface, and the
top level must deliver each input and take each output within it. Those
delays, and the share of the period that they leave inside the block, are
given in Beihai-SDP specification, section Port budgets. Every input is
assumed to be driven by BUFx4_ASAP7_75t_L and every output to see 10 fF.
The register port crosses into the core inside the block, so the top treats
``cfg_*`` as ordinary ``cfg_clk`` ports.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and synchronized
inside the block. The top level may assert and release either at any time,
alone or together, but must hold each low for at least the minimum length
given in Beihai-SDP interface, section Resets (16 ns), with both clocks
running. A shorter pulse is not guaranteed to clear the block. At power-up
both resets can be asserted together for that minimum. The ordering that
makes this safe is derived in Beihai-SDP specification, section Resets.
``test_mode`` must be 0 in functional use, because at 1 it bypasses the
synchronizers.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
with ``scan_en`` and ``test_mode`` held at 1 during shift. Fifteen chains
shift on ``clk`` and one, chain 15, on ``cfg_clk``. Every scan flop has only
an inverting output, so a chain with an odd number of flops delivers the
inverse of the value shifted in. On the signed-off layout (run route-3) the
chains are as follows (project scan shift check, ``make check-scan``).

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - output
   * - 0, 3, 7, 11
     - 986
     - not inverted
   * - 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14
     - 987
     - inverted
   * - 15
     - 75
     - inverted

A full shift takes 987 cycles at 10 ns. The chains are stitched in
placement order, so the lengths and parities can change with a new layout.

Power
-----

The supply pins ``VDD`` and ``VSS`` are vertical straps on M9, eight shapes
each. M8 and M9 over the block carry only its power grid, and its signals
stay on M1 to M7, so the top level can route no signal over the block. The
top's grid joins the block at its M9 pins.

The block's static IR drop is held within the specification's limit of 3% of
the supply on each rail, measured with ideal supplies at its M9 pins. The
drop of the top's grid up to those pins adds to the block's own, so the two
levels share the die's budget. The die's supply plan must give the top level
its own share and assign the block a share of at least its measured drop.
If the die's budget were 3% in all, the block's limit would leave the top
level nothing, and the block's share would have to be set below 3%.
The fourth full sign-off measured 1.17% (8.2 mV) on VDD and 0.97% (6.8 mV)
on VSS, so the block needs a share of at least 1.2% as built.

The block's analysis assumes 1.8 mW for each index SRAM and 1.1 mW for each
value SRAM, 11.6 mW for the eight. The fourth full sign-off reported
50.9 mW for the sustained workload at TT, of which it counts 34.2 mW in the
SRAMs, well above the 11.6 mW that the IR analysis assumes for them. Both
figures rest on the kit's SRAM views and are estimates, and the two SRAM
figures have not been reconciled.
