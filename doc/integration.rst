Beihai-SDP integration
======================

Beihai-SDP is delivered as one hard block, ``sdp_top``, placed flat in ASAP7
with its SRAMs inside it. The top level instantiates it as a macro,
connects its streams, register port, clocks, resets and scan ports, and joins
its power pins to the die's grid. The die carries sixteen of these blocks.
Port behaviour is defined in Beihai-SDP interface, and the structure,
clocking and margins in Beihai-SDP specification.

The block is not signed off yet. This note describes what will be handed
over and the assumptions that the top level must meet. The views listed below
are not delivered until the block has been routed and signed off, or until a
release is made from the best routed database with its open items listed.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the routed block with its SRAM macros merged
   * - LEF
     - abstract with the outline, the pins, the routing obstructions on M1
       to M7 and the power pins on M9
   * - netlist
     - the final Verilog netlist with scan chains, clock gates and the SRAM
       instances
   * - Liberty
     - timing models of the block at SS (0.63 V, 100 C) and at FF
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - the block's constraints for the modes ``func`` and ``shift``

Every view is built by the repository's Makefile from a clean checkout. The
Liberty models rest on the SRAMs' typical-only view, derated by 10%, so the
timing that they give at the SRAM pins is an estimate.

Pins and edges
--------------

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
   * - west
     - M4
     - query stream (``qry_*``) and score stream (``sc_*``), below the SRAM
       row
   * - north
     - M5
     - list load (``ld_*``), in four equal groups, one over each channel
       between a lane's SRAMs
   * - south
     - M5
     - register port with ``cfg_clk`` and ``cfg_rst_n`` in the east quarter,
       ``clk`` at the middle, ``scan_in`` and ``scan_out`` in pairs spread
       along the edge (the ``cfg_clk`` chain among the register port pins),
       ``rst_n``, ``scan_en`` and ``test_mode`` anywhere on the edge
   * - east
     -
     - none

The query stream is expected to come from a dispatcher that abuts the west
edge, and the list load from a shared buffer farther off to the north. The
number of pins on each edge is given in Beihai-SDP specification, section
Pin edges, and the outline in section Outline. The pin positions are set by
the floorplan script and fixed with the outline.

Clocks and port budgets
-----------------------

The block takes ``clk`` and ``cfg_clk`` at its south pins and builds one
clock tree for each inside its outline. The two clocks are asynchronous, and
the block generates no clock. Their periods in each mode, and the setup and
hold uncertainty assumed, are given in Beihai-SDP specification, section
Clocks and modes. The insertion delay of each tree is part of the Liberty
model.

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
but must hold each low for at least the minimum length given in Beihai-SDP
interface, section Resets, with both clocks running. A shorter pulse is not
guaranteed to clear the block. ``test_mode`` must be 0 in functional use,
because at 1 it bypasses the synchronizers.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
with ``scan_en`` and ``test_mode`` held at 1 during shift. Fifteen chains
shift on ``clk`` and one on ``cfg_clk``. Every scan flop has only an
inverting output, so the value at ``scan_out`` is the inverse of the value
shifted in when a chain has an odd number of flops. The length and parity of
each chain come with the netlist.

Power
-----

The supply pins ``VDD`` and ``VSS`` are vertical straps on M9. M8 and M9 over
the block carry only its power grid, and its signals stay on M1 to M7, so
the top level can route no signal over the block. The top's grid joins the
block at its M9 pins.

The block's static IR drop is held within the specification's limit of 3% of
the supply, measured from its M9 pins to every cell and SRAM. The drop of
the top's grid up to those pins adds to it, so the die's supply budget must
give the top its own share on top of the block's 3%. The block's analysis
assumes 1.8 mW for each index SRAM and 1.1 mW for each value SRAM, and the
activity of the sustained workload for the standard cells.

Not yet delivered
-----------------

* None of the hand-off views has been built. The block has been taken through
  placement once, and the clock tree, routing and sign-off have not run.
* The lane count is planned at four and is settled by the first synthesis.
  The outline, pin positions and power pins follow from it and are frozen at
  RTL freeze.
* The Liberty insertion delays, the scan chain lengths and the measured IR
  drop are not available until the routed block exists.
