Small cell sizes admitted
=========================

Release 1.0 barred every ASAP7 cell whose name holds ``xp`` or ``x1p``, as the
platform's stock list does. These are the small sizes of INV, NAND, NOR, AOI
and OAI, a few complex gates (OAI322, AOI333, NAND5, MAJI and others) that
exist only in those sizes, and the HB delay cells. The platform bars them to
ease congestion. On this design they were measured in synthesis and in the
layout on the outline that each netlist gets, and all but seven are now
admitted in ``flow/cells.tcl``. The HB delay cells keep their own entry and
serve hold repair alone.

Synthesis
---------

The release 1.1 RTL was synthesized with ``make synth`` and a candidate list
in ``CELL_LIST``, each list being the committed one with the xp entry changed,
into ``build/synth-NAME``. The slack is synthesis's estimate of the layout.

.. list-table::
   :header-rows: 1

   * - list
     - xp sizes barred
     - cells
     - area (um2, SRAMs 4,213.4 included)
     - slack estimate (ps)
   * - base
     - all
     - 38,998
     - 10,386.3
     - +3
   * - A
     - none (HB kept in its own entry)
     - 36,752
     - 9,772.6
     - -11
   * - B
     - xp33, xp25 and xp2 sizes
     - 37,824
     - 9,883.5
     - +5
   * - C
     - INVxp33, NAND2xp33, AOI21xp33, AOI22xp33, OAI21xp33, OAI22xp33
     - 36,357
     - 9,763.2
     - +4
   * - D, committed
     - those of C and OAI31xp67
     - 36,559
     - 9,779.0
     - +6

Most of the gain is in the multiplexers in front of the FIFO and memory
registers. In the base netlist 5,442 AO32x1 and 2,057 OA332x1 (965 um2) form
them, and 3,685 register D pins are driven by an AO32x1. With list D the
multiplexers become inverting gates that fit the QN flops: 7,338 OAI22xp5,
702 OAI32xp33 and 688 OAI322xp33, and 3,758 D pins are driven by an
OAI22xp5. The score FIFO, the query, element and product FIFOs and the
reducer's memories take most of them.

List A also gave the weakest size of six gates whose next size up has the
same footprint (for example INVxp33 and INVxp67, OAI22xp33 and OAI22xp5).
Synthesis took 14,223 of them, which saved nothing, and its estimate missed
the clock by 11 ps (by 253 ps on a timing of the whole netlist with ideal
clocks, from ``qry_tvalid`` to the dispatcher's ready register). List C bars
those six and meets the clock by 4 ps at 9.4 um2 less.

List B bars the sizes that A gains from (OAI322xp33, OAI32xp33, NOR2xp33,
NAND3xp33 and others) and keeps 82% of A's gain. List C keeps all of it.
The netlist of list D was proved equal to the RTL (``make equivalence``,
EQUIVALENT).

Layout
------

Each netlist ran through the ECO stage with ``make eco`` in its own layout
folder (``build/layout-NAME``). To tell a real difference from placement
noise, the base and D netlists were also placed with three other seeds
(3, 5 and 7) and A, B and C with one or two. A seeded run used a copy of the
flow whose only change was ``-random_seed N`` on the three global placements.
Runs are named by list and seed (D-s7).

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - D
     - base, four seeds
     - D, four seeds
   * - die (um2)
     - 19,913
     - 18,777
     -
     -
   * - SRAM channel width (um)
     - 15.37
     - 14.18
     -
     -
   * - routed cells, tap and fill aside
     - 42,944
     - 40,903
     -
     -
   * - cell area after ECO (um2)
     - 7,636
     - 7,037
     - 7,635 to 7,648
     - 7,037 to 7,059
   * - placement, global route: first overflow (tracks)
     - 2,819
     - 3,990
     - 1,798 to 2,859
     - 1,070 to 6,101
   * - placement, tightest area
     - 105%
     - 117%
     - 86 to 106%
     - 107 to 119%
   * - placement, share of the die over 100%
     - 0.1%
     - 0.5%
     - 0.0 to 0.2%
     - 0.1 to 0.8%
   * - route stage, global route overflow at the end (tracks)
     - 0
     - 0
     - 0, 0, 1, 1
     - 0, 5, 7, 17
   * - route stage, overflow after repair (tracks)
     - 0
     - 0
     - 0, 0, 0, 2
     - 0, 3, 5, 16
   * - channel gcells over 90% (second router's map)
     - 0.46%
     - 1.32%
     - 0.35 to 0.46%
     - 1.12 to 2.08%
   * - pins without access
     - 0
     - 0
     - 0 in 4
     - 0 in 4
   * - router markers by iteration
     - 3,503, 662, 182, 69, 35, 0
     - 3,706, 707, 170, 45, 18, 0
     -
     -
   * - router markers at the end
     - 0
     - 0
     - 0 in 4
     - 0 in 4
   * - wire length (mm)
     - 253.6
     - 249.1
     - 253.6 to 256.1
     - 247.3 to 257.1
   * - setup WNS at route (ps)
     - +25.4
     - +37.7
     - +16.2 to +29.0
     - +23.2 to +58.1
   * - hold WNS at route, FF (ps)
     - +1.5
     - +1.7
     - +1.5 to +5.5
     - +1.7 to +3.8
   * - hold WNS after ECO, FF (ps)
     - +7.0
     - +6.6
     - +5.5 to +7.4
     - +6.2 to +7.1
   * - hold buffers after ECO
     - 637
     - 458
     - 447 to 637
     - 458 to 625
   * - worst probe loop at route (ps)
     - +275.2
     - +291.6
     - not run
     - not run

Slacks are the flow's own extraction on the SRAMs' typical view, so they are
estimates. TNS was 0 in every run. Cell area is the design area less the
eight SRAMs.

Pin access and the router's markers
-----------------------------------

The router has no separate access step, so pin access was counted with
``pin_access`` on the clock-tree and routed databases. It found an access
point for every pin of every cell in every run. Detailed routing closed in
every D run at the same iteration as the base runs.

With lists A and C the router did not close three of eight layouts (C, C-s3
and A-s3). It left 4, 3 and 2 markers after its last round, as in this part of
layout C's ``route_drc.rpt``::

    violation type: Lef58EolKeepOut
        srcs: net:_14679_ inst:g_lane\[2\].u_lane.g_partial\[4\].entry\[18\]$_DFF_P_
        bbox = (134.2850, 43.0380) - (134.3140, 43.0380) on Layer M2

Every one of the nine markers lay on M2 where an OAI31xp67 abuts an SDFHx1,
on the net of the OAI31xp67's A1 pin. That pin is a 72 nm stub 18 nm inside
the cell edge, and the flop's SI pin lies 21 nm inside its own edge. No netlist
held an OAI31xp67. The repairs brought them in by upsizing OAI31xp33 (16 in
layout C, 35 in A-s3, one in C-s3). Every layout that had none closed, and
list D bars the cell. AOI31xp67 has the same pin at the edge but 130 nm tall,
and its three instances (A, A-s7) caused no marker, so it stays admitted.

Global route and congestion
---------------------------

Global routing after placement ended without overflow in every run, but
list D's placements are more crowded (tightest area 107 to 119% against 86
to 106%). In the route stage the router's own rounds left overflow on a few
gcell edges in three of four D placements, up to 17 tracks in D-s7, where
the base left at most 1. D-s3 ended its first global route with this line::

    7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.

The overflow lies against the derated capacity, and every such edge still
had free tracks, so detailed routing closed. In each D run it sat in one
column of gcells in the logic south of the SRAM row (x = 77.5, 83.2 and
99.2 um), and each of these columns lies on an M5 power strap.

For a map, the clock-tree DEF of each run was routed again by a second global
router (OpenROAD's, with the flow's layer adjustments) and its per-gcell
routing congestion was read. Below the SRAM row list D has 0.31 to 0.68% of
gcells over 90%, against 0.23 to 0.35% for the base. In the SRAM channels it
has three to five times the base's share, as in the table.

Most of this comes from the smaller outline. Placed on the base outline
(2,996 sites by 428 rows), the D netlist ended global route with 0 and 2
tracks of overflow (default seed and seed 7, against 0 and 17 on its own
outline), and 0.41 and 0.78% of channel gcells over 90%. One of those two
placements was still as crowded as list D's own (tightest area 118%).

Decision
--------

List D is committed. It saves 607 um2 (5.8%) at synthesis and 599 um2 of cell
area after the ECO stage, and the die shrinks by 5.7%. Timing is no worse,
pin access and detailed routing are clean in every placement, and 179 fewer
hold buffers are needed on the default placement. Global-route overflow is
worse than with the xp sizes barred, 0 to 17 tracks against 0 to 1, though
only against the derated capacity. It comes mostly with the smaller outline,
and it must be read again on the frozen outline. If the frozen layout leaves overflow that detailed routing cannot
clear, the xp entry is restored as it was.

Not checked
-----------

* No run went past the ECO stage: no final stage, GDS, views or sign-off. The
  figures rest on the flow's extraction and the SRAMs' typical view.
* The probe-loop check ran on base, A, B and D at the default seed only.
* Equivalence was proved for list D's synthesized netlist, not for a
  scan-stitched or routed one.
* Placement seeds were the only noise source varied. Four draws a list show
  the spread but do not bound it.
* The congestion map comes from a second global router, not from the flow's,
  whose own figures are the overflow lines above.
* Of the admitted cells, AOI31xp67 shares OAI31xp67's edge pin and was seen
  only three times. NAND5xp2 has a pin 9 nm from its edge, and no marker lay
  at one of its 50 to 63 instances.
* The continuous-integration checks (``make ci``) were not run.
