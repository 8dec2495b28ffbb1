ECO lists
=========

A metal-only ECO is made on a routed layout folder whose cells, pins and supplies stay as they are. Its list
names spare cells (instances named ``spare_*``) and the nets that they join, one edit a line. A ``#`` starts a
comment. ``make metal-eco`` applies a list with ``flow/metal_eco.tcl`` and routes only the nets that the list
touches.

Edits
-----

=========================== ======================================================================================
Line                        Effect
=========================== ======================================================================================
``take INSTANCE SPARE``     The spare takes over the gate. Each spare input joins the net on the gate's pin of the
                            same name, and the gate's output net moves to the spare's output. The gate stays in
                            place with its inputs connected and its output open.
``connect SPARE/PIN NET``   A free pin of a spare joins an existing signal net.
``disconnect INSTANCE/PIN`` A pin of a spare, or the output of any other cell, leaves its net.
``net NAME``                A new net, for wiring between spares.
=========================== ======================================================================================

A spare input is free when it is open or on its cluster's tie net, and a spare output when it is open. A tie net
left with its tie cell alone is removed, so that the tie output is open like the other spare outputs.

The stage refuses a list, and writes no layout, when an edit:

- connects or disconnects an input of a cell that is not a spare,
- takes a gate with a spare of another function (the outputs' Liberty functions are compared as truth tables
  over the input pins, so drive strength and Vt do not count) or takes a flop,
- uses a spare pin that is already in use, or names a supply or clock net,
- leaves a touched net without exactly one driver and a load, or a spare input open.

An ECO that changes the function also needs its RTL and testbench change, kept here as a patch that make applies
to a copy of the frozen sources. ``trial.txt`` keeps the function, so it has none.

Stage
-----

The stage reads ``final.def`` of the start folder (``ECO_START``, by default ``build/layout``), applies the list
(``ECO_LIST``, by default ``eco/trial.txt``), and writes the ECO's folder (``ECO_DIR``, by default
``build/eco``). Wires of the touched nets are removed, and every other net is held as special wiring with its
shapes unchanged while the touched nets are routed, because the router otherwise moves neighbouring wires and
clock trunks too. ``scripts/def_splice.py`` then splices the new wiring of the touched nets into the patched
layout and fails unless the nets whose wiring differs from the start are exactly the touched nets, and nothing
outside the nets, vias and groups differs. The spliced layout must have no design-rule violation.

============================= ====================================================================================
File in the ECO's folder      Contents
============================= ====================================================================================
``final.def``, ``final.odb``  the spliced layout
``final.v``                   netlist without filler and tap cells
``final.spef``, ``final.gds`` parasitics and stream, as the layout flow writes them
``metal_eco.rpt``             nets touched and nets with other wiring, violations, worst slack, run time
``metal_eco_touched.txt``     the touched nets
``metal_eco_patched.def``     the start with the new connections and the touched nets unrouted
``metal_eco_routed.def``      the routing session, with the held nets as special wiring
============================= ====================================================================================

Targets
-------

====================== =================================================================================
Target                 Does
====================== =================================================================================
``metal-eco``          the ECO's layout and stream
``metal-eco-selftest`` refused lists, damaged copies that the splice must fail, and a short that the
                       design-rule step must find
``metal-eco-views``    the hand-off views of the ECO's layout, in ``ECO_DIR/views``
``metal-eco-signoff``  sign-off under ``signoff/sdp_1g1_eco.toml`` against the start, and the clock-arrival
                       check on the ECO's layout
====================== =================================================================================
