Reset crossings and the power-up bound
======================================

Two checks of the signed-off block were weaker than the design claimed: the
crossing entry of the raw core reset took every crossing from ``rst_n``,
and the bound on the configuration reset's path let ``cfg_rst_n`` reach its
synchronizer up to 6 ns after ``rst_n`` reached its own, which breaks the
power-up derivation. This record holds the runs that mended both, on the
frozen RTL (commit fd76a83) and release 1.6's synthesized netlist.

Crossing entries
----------------

Run cx-0 searched route-50 with release 1.6's entries. The crossing table
held 1,422 crossings, 1,347 of them from ``rst_n``: one into
``u_core_reset.stages[0]`` under the reset entry, and 1,346 under the
``other`` entry, which had no ``to``. They run through the test bypass of
the core's synchronizer, ``rst = test_mode ? !rst_n : !stages[2]``. The
synthesized multiplexer is one AOI222 of ``test_mode`` with the inverted
port, of the inverted ``test_mode`` with the last stage, and of the
inverted port with the last stage. The case analysis of mode ``func`` holds
``test_mode`` at 0, which cuts the first term but not the third, so the
timer and the search both see a path. The third term is covered by the
second, so no edge of ``rst_n`` passes while ``test_mode`` is 0. The
configuration reset's multiplexer was mapped without such a term, and the
search found only its first stage.

The 1,346 crossings end at 96 registers, counted by name with the lanes
taken together, every bit of each, and at the enables of all 304 clock
gates. They are the registers that the synchronized reset clears or loads:
the same names stand in each ``if (rst)`` of the RTL, and the register
port's ``access_*`` registers load only when ``take``, which holds
``!rst``. The new entry names them and nothing else.

.. list-table::
   :header-rows: 1

   * - run
     - entries
     - crossings check
   * - cx-0
     - release 1.6's: ``reset`` for each port, ``other`` from ``rst_n`` with
       no ``to``
     - PASS, 1,346 crossings under ``other/rst_n``
   * - cx-1
     - an ``other`` entry naming ``qry_tready``, ``ld_tready`` and
       ``sc_tvalid``, and one naming the bypass's registers
     - FAIL: ``other/rst_n: rst_n, qry_tready, ld_tready, sc_tvalid:
       matches no crossing that an earlier entry has not taken``
   * - cx-2
     - ``reset`` into each first stage, and ``other`` naming the bypass's
       registers and clock gates
     - PASS
   * - cx-3
     - cx-2's with ``u_score_out.taken`` left out of the list
     - FAIL: ``unlisted/func: 1 crossings with no [[crossing]] entry:
       rst_n (asynchronous) to u_score_out.taken (clk)``

The raw gating of the three stream outputs and of ``cfg_ack`` is a path
from a port to a port, which reaches no register, so it is not a crossing
to the check and can have no entry of its own (cx-1). The testbench asserts
it in every run.

The bound
---------

The specification's section Power-up derives the bound: with ``rst_n``
released 16 ns or more after ``cfg_rst_n`` falls, the request level is
cleared in time if the configuration reset's path into its first stage,
less the core reset's, stays under two core periods less the request
level's path. The request level's crossing is bounded to one core period,
so the configuration reset's path is bounded to half a core period after
its port's input delay, which leaves half a core period less the clock
skew of the four flops involved.

Synthesis and layout runs
-------------------------

The bound is one ``set_max_delay`` from ``cfg_rst_n`` to the first stage.
Given to synthesis, it changed the whole netlist:

.. list-table::
   :header-rows: 1

   * - run
     - constraints given to synthesis
     - netlist
   * - sx-0
     - release 1.6's, three syntheses side by side beside a layout and
       three sign-off runs
     - another than release 1.6's; alone, and beside one other synthesis,
       the same inputs gave release 1.6's netlist
   * - sx-1
     - the bound to the first stage's cell, or to its ``D`` pin
     - 33,867 cells for 33,925, another netlist
   * - sx-2
     - the same exception at two ``cfg_clk`` periods, the old bound
     - another netlist
   * - sx-3
     - the bound on every path from ``cfg_rst_n``, and a port-to-port
       exception for ``cfg_ack`` at the old bound
     - another netlist

Layout route-51 took release 1.6's netlist with the bound in every stage.
The floorplan equalled route-50's, but the timing-driven placement moved
from the first placement on, and with it the clock structure. Sign-off's
timing passed at 1.1 GHz (setup +20.5 ps at SS, hold +5.8 ps at FF), but
the clock-arrival check failed against release 1.6's table:

.. code-block:: text

   slow   cfg_clk mean         63.2      68.4    +5.2 FAIL
   slow   cfg_clk latest       63.6      68.9    +5.3 FAIL
   fast   g_lane[2].u_lane.u_value.u_macro     value   -32.4 to -13.9     -9.8 FAIL
   fast   g_lane[3].u_lane.u_value.u_macro     value   -32.4 to -13.9    -12.1 FAIL
   slow   g_lane[2].u_lane.u_value.u_macro     value   -61.5 to -30.4     -3.3 FAIL
   slow   g_lane[3].u_lane.u_value.u_macro     value   -61.5 to -30.4    -15.0 FAIL
   CLOCK ARRIVALS FAIL: 6 figures outside the reference insertion or the SRAM windows

The path is the port's buffer and one flop in any netlist and placement, so
the bound stands once the tree is built, as the clock-path slew limit has
since release 1.5. Layout route-52 is that flow. Its floorplan and
placement equal route-50's byte for byte, and its tree stage's log equals
route-50's up to the timing repair. That repair, the first step that sees
the bound, sized
``cfg_rst_n``'s input buffer from BUFx2 to BUFx3 and then resized 6,767
cells in its first pass for 6,766, which moved the later repairs a little:
129 hold cells at the tree stage as before, and 250 at the ECO stage for
251. Two builds of route-52 in separate folders gave the same final DEF
byte for byte.

Figures of the power-up order
-----------------------------

``make reset-paths`` on route-52 (run rst-1). D_cfg is the configuration
reset's path with the first stage's setup, R the request level's path from
its launching edge with the setup, and the margin the one that the layout's
paths leave with the core reset's path counted as 0; the margin of the
bounds alone is half a core period less the skew.

.. code-block:: text

   reset_paths slow period 909.0 D_cfg 44.8 R 170.8 skew 55.8 margin 1546.6 bound_margin 398.7 D_core_latest 174.1
   reset_paths fast period 909.0 D_cfg 21.5 R 80.2 skew 31.9 margin 1684.4 bound_margin 422.6 D_core_latest 82.4
   reset_paths slow period 1000.0 D_cfg 44.8 R 170.8 skew 55.8 margin 1728.6 bound_margin 444.2 D_core_latest 174.1
   reset_paths fast period 1000.0 D_cfg 21.5 R 80.2 skew 31.9 margin 1866.4 bound_margin 468.1 D_core_latest 82.4

Sign-off of route-52
--------------------

The sign-off command ran in full on route-52 under each configuration with
``--record``, side by side, with the narrowed crossing entries and the new
bound (runs signoff-33, signoff-34 and signoff-35). The ECO trial first
rebuilt its layout from route-52 with ``make metal-eco``: the same gate and
spare, 4 nets touched and 4 rerouted, no router violation.

.. code-block:: text

   signoff run signoff/sdp_1g1.toml --record
   PASS  crossings    7 of 7 items passed, 457 s
           note: listed with a reason, and not verified: other/rst_n
   PASS  slack        36 of 36 items passed, 2352 s
   PASS  exceptions   3 of 3 items passed, 3084 s
   PASS  constrained  19 of 19 items passed, 3084 s
           note: timed by set_max_delay alone, with no port budget: cfg_rst_n, rst_n
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sdp_1g1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/sdp.toml --record
   SIGNOFF PASS sdp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   make metal-eco-signoff (signoff/sdp_1g1_eco.toml --record)
   PASS  frozen       12 of 12 items passed, 313 s
   PASS  crossings    7 of 7 items passed, 647 s
   SIGNOFF PASS sdp_1g1_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   CLOCK ARRIVALS PASS: port insertion on clk and cfg_clk within 5 ps of the reference, SRAM clocks in their windows

Each crossing table holds the 1,346 crossings of cx-0 under the narrowed
``other`` entry, 1,042 register bits and 304 clock gates, and nothing
unlisted. The new bound's path has 333.1 ps of slack at SS at 0.909 ns
(signoff-33). In mode ``shift`` it is now the worst path, at +4.88 ns, since
at the 10 ns shift clocks it is bounded to 9 ns from a 4 ns input delay; the
next is at +5.56 ns. The project's own checks passed on route-52 (``make
checks``), the views read back clean with route-52's and release 1.6's
arrivals and their abstract equals route-50's byte for byte (run views-25),
and the equivalence job proved route-52's final netlist equal to the RTL
(run eq-52):

.. code-block:: text

   CLOCK ARRIVALS PASS: port insertion on clk and cfg_clk within 5 ps of the reference, SRAM clocks in their windows
   CLOCK STRUCTURE PASS: network, sinks, depth at most 6 and no fanout-one buffer (build/layout/final.def)
   checks PASS
   views-check PASS (/work/main/build/views)
   Verdict: EQUIVALENT (exit 0)

.. list-table:: route-52 against route-50
   :header-rows: 1

   * - figure
     - route-50 (signoff-30, signoff-31)
     - route-52 (signoff-33, signoff-34)
   * - setup at SS, 1.1 GHz and 1.0 GHz
     - +39.1, +130.1 ps
     - +40.8, +131.8 ps
   * - hold at FF, SS, TT
     - +5.5, +29.5, +17.8 ps
     - +5.0, +30.8, +17.8 ps
   * - worst setup in mode ``shift``
     - +5.57 ns
     - +4.88 ns, the new bound's path
   * - port skew, clock skew
     - 27.9, 38.1 ps
     - 28.4, 38.7 ps
   * - mean port-register insertion of ``clk`` at SS and FF
     - 189.9, 111.8 ps
     - 190.2, 112.0 ps
   * - standard-cell and total power at TT, 1.1 GHz
     - 9.49, 33.72 mW
     - 9.49, 33.72 mW
   * - placed cells, hold cells, SLVT
     - 37,685, 433, 1.7%
     - 37,639, 430, 1.9%
   * - probe loops at 1.1 GHz, lanes 0 to 3
     - 236.4, 260.1, 286.6, 279.4 ps
     - 278.4, 229.7, 299.8, 270.9 ps
