Own outline of the gated block
==============================

Release 1.3 kept release 1.2's outline as a drop-in, and its clock-gated
netlist filled that core to only 54.27%. Release 1.4 derives an outline of
its own from the same frozen RTL (commit fd76a83) by the specification's
rule. The synthesized netlist takes 5,335.1 um2 of standard cells and
4,213.4 um2 of SRAMs, so the core target at 56% is 17,051 um2. A 1.4 : 1
rectangle of that area rounds to 2,861 sites by 409 rows, a core of
154.494 x 110.430 um (17,060.8 um2, aspect 1.3990) at a start of 55.97%.
With release 1.3's margins of 2.16 um the die is 158.814 x 114.750 um,
18,223.9 um2, under the goal of 18,250 um2 and 552.6 um2 (2.9%) smaller
than release 1.3's. The plan's 2,863 sites came from a rounded core area.
The floorplan script derives the outline and freezes it with the RTL.

The SRAM row keeps its order, orientations and north edge, so the channels
narrow from 14.178 to 13.543 um. The stock tap command placed taps at both
ends of all 640 channel rows, so the floorplan's own pass for short rows
found none to fill. Pins keep their edges and order at the places of the
pin rule (``scripts/pin_rule.py``, Beihai-SDP specification, section
Pins), and the query FIFO regions are release 1.3's corners scaled to the
new core.

First layout
------------

The first layout of the outline (route-28) met timing in the flow with
+17.4 ps of setup and +5.1 ps of hold, global routing ended with 1 track of
overflow on 1 edge and the router left no marker. Every SRAM sat inside the
window that the specification gives (section SRAM clock windows), and the
value SRAMs, now aimed at 24 ps early at FF, took 18 hold cells at their
inputs against 77 on route-27. Sign-off on route-28 (runs r28-1g1 and
r28-sdp) passed every check but two. The record failed on the new areas, as
it must until it is written again. The port-register skew at 1.1 GHz failed
by 0.7 ps:

::

   fail port_skew/func/SS/clk: 0.046128 ns (at most 0.04545),
     g_lane[2].u_lane.load_index[10]$_DFF_P_/CLK at 0.3492, mean 0.3031

``load_index`` registers drive the index SRAMs' write data, and the tree
stage clocks them late by buffers on their leaf nets, sized from the hold
miss at ``wd_in``. They are also the load bus's port registers. On the new
tree the misses were larger (15 to 33 ps against 4 to 23 ps), and the
delays moved the latest of them 46.1 ps past the mean. The stage now bounds
each leaf's delay so that its latest register stays within 28 ps of the port
registers' mean at SS, the specification's 30 ps less 2 ps for sign-off's
extraction. A first version that let the strongest buffer past the bound
read 36.8 ps at sign-off (route-31). With the strict bound, route-32 read
26.0 ps, and the rest of the write-data hold went to hold cells at the
index SRAMs (154 against 38 on route-27).

Setup
-----

Sign-off read +17.4 ps of setup at 1.1 GHz on route-32, against +28.6 ps on
route-27. The worst paths were inputs to the loader, ``ld_tlast`` to
``u_loader.load_error`` at +17.4 ps and ``ld_tvalid`` to
``u_loader.beat_count[7]`` at +21.2 ps, then ``qry_tvalid`` to the
dispatcher. The second reads at SS (run r32-q):

::

   ld_tvalid (in)                      0.8283
   hold5212/Y (BUFx2_ASAP7_75t_R)      0.9598   0.0632
   u_loader.beat_count[7]/D            1.1186
   data required time                  1.1398
   slack (MET)                         0.0212

The loader's registers sit 42 ps before the port registers' mean, and the
hold repair had put a 63 ps buffer on ``ld_tvalid`` itself, which also
reaches the late write-data registers, and had resized ``qry_tvalid``'s
input buffer to a hold cell. The repair now keeps 25 ps of setup in hand
(its ``-setup_margin``), so that it mends hold on the branches instead (run
hx: ``ld_tvalid`` +41.5 ps, ``qry_tvalid`` +64.5 ps). The worst path then
was internal, a reducer adder at +18.5 ps. The new tree is 40 ps deeper
than route-27's (see Clock tree), and with the 5% derates on both clock
paths and no common-path credit that costs about 4 ps at SS. Setup repair
on the global routes now aims at 20 ps in place of the stock 1% of the
period. Both changes together (run hx2, rebuilt by make as route-33) read
+30.8 ps at 1.1 GHz.

The full sign-off of route-33 then failed the slew limit at 10 pins of the
scan enable's tree (``rebuffer183/A`` 355 ps at SS against 320 ps). The
tree stage's setup repair had left an INVx1 driving nine inverters of it,
and the flow's timer gives a tree that the mode holds constant no slew.
The ECO stage now lifts the case analysis of the test inputs for its slew
repair, which sized that inverter up (route-34).

Clock tree
----------

The tree builder made the tree of ``clk`` two levels deeper than on route-27
(6 to 8 against 4 to 6, 646 buffers against 604). It put a root buffer at the
middle of the die, which the port's BUFx4 drive reached on route-27 without
one, and balanced the gated branches with buffers of fanout one. Its report
says that the 50 ps that it keeps back for legalizing and routing take up
the whole 30 ps skew bound. The builder's latency came to 323 to 341 ps
against 266 to 294 ps, and the port registers' insertion at SS to 281.5 ps
against 223.0 ps on average. Three trials on route-29's placement were
dropped:

* cts-a, a BUFx24 root (``-root_buf``): 973 buffers, latency 310 to 336 ps.
* cts-b, ``-distance_between_buffers 150``: the same tree as route-28.
* cts-c, a skew bound of 45 ps: 554 buffers and 241 to 274 ps, but the
  layout read +7.3 ps of setup in the flow (route-28 +17.4 ps) and took
  393 hold cells (362).

The deeper tree is kept. Release 1.4 is a new abstract, so the top level
balances to its insertion (``checks/release_1.4_clock_arrivals.txt``).

Congestion
----------

The router's routability estimate on the tree's placement found the
tightest area at (54.7, 109.4) to (57.0, 111.7) um, over lane 1's index SRAM
by the north edge, where the load bus crosses, asking for 118% of what
detailed routing fills with ease, with 11 tracks over 115%. On route-27 the
tightest area lay at the same place for lane 1's SRAM of that outline
(42.2, 109.4 um) at 128%, with 108 tracks over 115%, since the load pins
stood one track apart there and now stand four apart. The channels held
51.2% to 56.0% of their rows after the tree (46.1% to 53.5% on route-27),
below the 60% that the plan expected. Global routing of route-34 began with
2,385 tracks over on 1,562 edges before rerouting and ended with 4 tracks on
4 edges (route-27: 2,112 on 1,392, then 1 on 1). Detailed routing left no
marker.

Before and after
----------------

Release 1.3 is layout route-27 with sign-off runs signoff-17 (0.909 ns) and
signoff-18 (1.0 ns). Release 1.4 is layout route-34 with sign-off runs
signoff-22 and signoff-23. Arrivals are those of ``make
check-clock-arrivals``, without OCV derates.

.. list-table::
   :header-rows: 1

   * - figure
     - route-27
     - route-34
   * - die
     - 161.352 x 116.370 um, 18,776.5 um2
     - 158.814 x 114.750 um, 18,223.9 um2
   * - core
     - 157.032 x 112.050 um, 2,908 x 415
     - 154.494 x 110.430 um, 2,861 x 409
   * - starting utilization
     - 54.27%
     - 55.97%
   * - routed utilization (cells, taps, macros)
     - 61.7%
     - 63.8%
   * - channel fill after the tree, west to east
     - 52.2, 53.5, 48.6, 46.1%
     - 54.8, 56.0, 52.4, 51.2%
   * - wire length
     - 246,245 um
     - 247,452 um
   * - global-route overflow, router markers
     - 1 track on 1 edge, 0
     - 4 tracks on 4 edges, 0
   * - setup at SS, 0.909 and 1.0 ns
     - +28.6, +119.6 ps
     - +30.8, +121.8 ps
   * - hold at FF
     - +3.2 ps
     - +3.1 ps
   * - probe loops at SS, 0.909 ns, lanes 0 to 3
     - 257.8, 220.8, 231.3, 223.8 ps
     - 226.2, 250.7, 223.3, 230.2 ps
   * - probe loops at SS, 1.0 ns
     - 348.8, 311.8, 322.3, 314.8 ps
     - 317.2, 341.7, 314.3, 321.2 ps
   * - standard-cell power, 1.1 and 1.0 GHz
     - 9.44, 8.63 mW
     - 9.42, 8.62 mW
   * - total power, 1.1 and 1.0 GHz
     - 33.67, 31.90 mW
     - 33.65, 31.89 mW
   * - registers, clock tree and gates, logic, 1.1 GHz
     - 4.85, 3.11, 1.48 mW
     - 4.85, 3.09, 1.48 mW
   * - IR drop VDD, VSS at 1.1 GHz
     - 0.78%, 0.59%
     - 0.76%, 0.59%
   * - IR drop VDD, VSS at 1.0 GHz
     - 0.74%, 0.57%
     - 0.73%, 0.56%
   * - hold cells: functional, port, scan, SRAM
     - 140, 52, 73, 77 (342)
     - 164, 82, 96, 164 (506)
   * - SLVT, LVT share of cells
     - 1.6%, 20.0%
     - 1.2%, 18.1%
   * - clock tree buffers in the final layout
     - 631
     - 665
   * - clock-pin slew, clock skew, port skew
     - 37.9, 60.9, 28.3 ps
     - 35.7, 59.5, 25.9 ps
   * - ``clk`` insertion at the port registers, SS
     - 212.4, 223.0, 243.0 ps
     - 258.8, 281.5, 300.9 ps
   * - ``clk`` insertion at the port registers, FF
     - 115.6, 121.1, 130.7 ps
     - 133.5, 151.8, 158.7 ps
   * - ``cfg_clk`` insertion at its 74 port registers, SS
     - 67.9, 68.6, 69.0 ps
     - 62.8, 63.3, 64.1 ps
   * - ``cfg_clk`` insertion at its 74 port registers, FF
     - 37.1, 37.7, 38.0 ps
     - 33.7, 34.2, 34.9 ps
   * - index SRAMs from their lane registers, SS and FF
     - -8.0 to +2.7, -3.2 to +1.3 ps
     - -7.1 to +3.7, -2.4 to +1.8 ps
   * - value SRAMs from their lane registers, SS and FF
     - -43.3 to -33.5, -19.0 to -14.0 ps
     - -53.1 to -45.2, -25.4 to -20.7 ps

The smaller outline gives back no power. The standard cells draw 9.42 mW
at 1.1 GHz against 9.44 mW, and the clock tree with its gates 3.09 mW
against 3.11 mW: the deeper tree has 276 buffers from the port (224 on
route-27) but draws less below the gates. The setup repair's margin costs
no SLVT cells (1.2% against 1.6%). The probe loops at SS keep 223.3 to
250.7 ps at 1.1 GHz (``make check-probe-loop`` on route-34 with the
extraction of signoff-22 and signoff-23). The load ports keep 35.5 ps at
``ld_tvalid``, 96.4 ps on ``ld_tdata`` and 89.7 ps at ``ld_tready`` at
0.909 ns (42.0, 124.3 and 89.0 ps on route-27, ``scripts/port_slack.py`` on
the sign-off timing table). The control pins moved 3.5 um west with the pin
rule, nearer the dispatcher, and the loader's registers sit 42 ps before the
port registers' mean on the new tree (route-32).

Each SRAM lies inside its window on the first layout (route-28) and on
route-34, and ``make check-clock-arrivals`` holds later layouts to these
insertions within 5 ps on both clocks.

Other runs
----------

The place stage stops when two query FIFO regions overlap. Run on
route-28's floorplan with lane 1's corners moved onto lane 0's, it stopped
with

::

   Error: place.tcl, 20 query FIFO regions of lanes 0 and 1 overlap
   (35.456 48.248 47.096 59.908 and 44.308 49.308 55.947 60.968)

and wrote no database (run d1-stop). ``make check-regions-selftest`` repeats
the case on the procedure alone. On the scaled corners lanes 1 and 3 are
closest, 3.300 um apart.

Route-30 bounded the write-data delay at 25 ps and added a stage only where
20 ps were left. That gave nearly every leaf no delay and took 194 hold cells
at the index SRAMs' write data, so the bound was set as above.

Not done
--------

The tree's depth was not brought back to route-27's. The trials above did
not find a setting that keeps both the skew and the setup, and the cost of
the depth was taken back by the setup repair's margin instead. The hold
cells at the index SRAMs' write data rose to 156, since the delay that
replaced them is now bounded by the port skew.
