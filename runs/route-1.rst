First routed layout
===================

The clock-tree database of the four-lane netlist was routed, filled and
streamed to GDS. Signals route on M2 to M7 and clocks on M4 to M7, and nothing
is routed above M7.

Global route
------------

M2 gives up half of its capacity to global routing, because pin access crowds
it most, and M3 to M7 a quarter. The first routes overflowed 4,266 tracks on
2,038 gcell edges, and the router's own rounds ended without overflow::

    Total          2526215        485615           19.22%             0 /  0 /  0
    Tightest area (78.7, 92.3) (80.9, 94.6) um: 85% of what detailed routing can fill; 0.0% of the die is above 100%.
    Total wirelength: 385830 um

M4 is the fullest layer at 28.9% of its tracks. On the global routes the worst
setup slack was +31.9 ps and the worst hold slack +6.4 ps, so hold repair to
the 10 ps margin added 881 buffers at 138 endpoints before detailed routing.

Detailed route
--------------

The router reached zero violations in its sixth iteration (3,949, 774, 184,
23, 8, then 0) and took 9 seconds. The technology LEF has no antenna rules, so
the antenna check found nothing before or after. Every row was then filled
with 232,626 filler cells, and the taps were kept.

Extracted timing
----------------

On the extracted parasitics, with the same rules file at both corners::

    worst slack max 40.7
    worst slack min 8.9
    clock pin slew: worst 56.7 ps at u_reduce.g_chain[2].delay[5]$_DFF_P_/CLK, 0 pins over 60 ps
    probe loop g_lane[0].u_lane.u_index.u_macro: setup slack 192.5 ps
    probe loop g_lane[1].u_lane.u_index.u_macro: setup slack 201.0 ps
    probe loop g_lane[2].u_lane.u_index.u_macro: setup slack 61.7 ps
    probe loop g_lane[3].u_lane.u_index.u_macro: setup slack 211.6 ps

The worst hold path is a scan input at the fast corner (+8.9 ps); at the slow
corner hold is +16.9 ps. The worst setup path is inside an FP32 adder.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - routed
   * - setup WNS, slow (ps)
     - +38.0
     - +40.7
   * - hold WNS, fast (ps)
     - +10.0
     - +8.9
   * - hold buffers
     - 3,929
     - 4,810
   * - cell area (um2)
     - 9,095
     - 9,183
   * - router violations
     - not run
     - 0

The GDS holds 857 cells as instances of the kit's cell layouts. The SRAMs have
no layout in the kit, so their cells are empty in the stream. Slacks rest on
the flow's own extraction and the SRAMs' typical view, so they are estimates
until the sign-off run. The whole flow from the floorplan to the GDS took about
two and a half minutes on four threads, of which streaming took 48 seconds.
