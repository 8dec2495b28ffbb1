Release 1.6
===========

Release 1.6 is commit c68613c. It was cloned into an empty folder beside
the project's own, with ``build`` a link to an empty folder under
/var/cache, and rebuilt and judged there without any file from an earlier
build. The commits after it change only documents and records.

``make signoff`` (run signoff-32) synthesized the frozen RTL, ran every
layout stage to GDS, ran the sign-off command under configuration
``sdp_1g1`` (0.909 ns) and then ``sdp`` (1.0 ns), and then the project's own
checks, the new clock-structure check among them. It took 55 min 38 s
beside the continuous integration. The synthesized netlist and the final
DEF and netlist equal those of route-50 byte for byte, so the clean build
after the clock-arrival table was written gives the same tree, and the
check passed against the table (design review F4).

.. code-block:: text

   signoff run signoff/sdp_1g1.toml
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 164 s
   PASS  bench        16 of 16 items passed, 798 s
   PASS  coverage     3 of 3 items passed, 1279 s
   PASS  gatesim      24 of 24 items passed, 1345 s
   PASS  power        4 of 4 items passed, 1368 s
   PASS  mutants      2 of 2 items passed, 1433 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sdp_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/sdp.toml
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 156 s
   PASS  coverage     3 of 3 items passed, 1076 s
   PASS  power        4 of 4 items passed, 1107 s
   PASS  bench        16 of 16 items passed, 1153 s
   PASS  gatesim      24 of 24 items passed, 1332 s
   PASS  mutants      2 of 2 items passed, 1386 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   check-xreset PASS: no control output unknown after reset, RTL and build/layout/final.v
   check-probe-loop PASS (build/checks/probe_loop.txt), worst: lane 0 221.0 ps
   check-vt PASS (build/layout/final.v)
   ok   spares       34 clusters, 442 cells (1.19% of 37243, at least 0.9%), 49.6 um2; farthest row site 23.9 um from a cluster at 2.160 2.295, reach 25 um
   check-floorplan PASS (build/layout/final.def)
   check-scan PASS: every chain of build/layout/final.v shifts its length, inverted as traced
   check-wraps PASS: every counter carried past its upper half and matched the model
   CLOCK ARRIVALS PASS: port insertion on clk and cfg_clk within 5 ps of the reference, SRAM clocks in their windows
   check-pins PASS: flow/pin_places.tcl is the pin rule's
   CLOCK SLEW SS func PASS: 13748 pins, worst 51.8 ps at clock_leaf_4559/A
   CLOCK SLEW TT func PASS: 13748 pins, worst 39.5 ps at clock_leaf_4670/A
   CLOCK SLEW FF func PASS: 13748 pins, worst 36.4 ps at clock_leaf_4670/A
   CLOCK STRUCTURE PASS: network, sinks, depth at most 6 and no fanout-one buffer (build/layout/final.def)
   checks PASS

The goals check held the die-area goal, both power goals and the
throughput goal of each configuration, and ``signoff/pending`` lists
nothing. The record checks compared 20 figures of each configuration with
``runs/signoff.csv``, which runs signoff-30 and signoff-31 wrote, and found
each within its bar. The shift mode's slews equal those of func, as the
clock-slew lines of mode shift show.

``signoff run signoff/sdp_1g1.toml --release`` (run release-13) and
``signoff run signoff/sdp.toml --release`` (run release-14) on the same
build judged the release bars, under which nothing may be open. They ran
side by side with four threads each, in about 42 minutes, beside the views,
the self-tests, the equivalence job and the ECO trial.

.. code-block:: text

   signoff run signoff/sdp_1g1.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 1929 s
   PASS  mutants      2 of 2 items passed, 2503 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sdp_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/sdp.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 1445 s
   PASS  mutants      2 of 2 items passed, 2484 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

On the same build, ``make views`` and ``make views-check`` passed (run
views-24), with the top clocked from the block's own arrivals and from
release 1.6's tables. The views equal those of route-50 (run views-23), and
the LEF abstract equals release 1.5's (run views-21) byte for byte.

.. code-block:: text

   ok   slack        SS, mode func: setup 123.10 ps (TNS 0.00), hold 29.74 ps
   ok   slack        SS, mode func_1g1: setup 32.10 ps (TNS 0.00), hold 29.74 ps
   ok   slack        SS, mode shift: setup 5638.44 ps (TNS 0.00), hold 29.74 ps
   views-check PASS
   views-check-selftest PASS

``make check-selftests`` passed all twelve self-tests, the new one among
them:

.. code-block:: text

   build/layout/final.def: passes, as it must
   fanout damage fails: FAIL fanout_one   1 of 498 buffers have one clock cell as their only load
   depth damage fails: FAIL depth        6 of 12052 clock pins over 6 cells from clk, 4 to 7 (load_clock_delay* not counted)
   check-clock-structure-selftest PASS
   check-clock-arrivals-selftest PASS: the measured table passes and each damaged one fails
   check-clock-slew-selftest PASS

The equivalence job proved the final netlist, spare flops included, equal
to the RTL (run eq-50b):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0)

The metal-only ECO trial ran again on this build (run eco-4): ``make
metal-eco`` took the enable NAND2 of lane 2's multiplier operand gate
(``_36760_``) with the spare NAND2 of cluster 19, touched and rerouted the
same 4 nets, held the other 38,378 nets' wiring and left no violation, and
its final DEF equals that of eco-3 on route-50 byte for byte. ``make
metal-eco-signoff`` with ``--record`` then signed it off under
``sdp_1g1_eco`` with its ``[frozen]`` table against this build, with setup
+39.1 ps at SS and hold +5.5 ps at FF, and the clock-arrival check passed
on the trial's layout. The release commit held release 1.5's rows of that
configuration, so the run records its figures rather than comparing them;
eco-3 wrote the same figures into ``runs/signoff.csv``.

.. code-block:: text

   metal eco eco/trial.txt on build/layout/final.def
   nets touched: 4: _12035_ _14822_ net2032 spare_19_tie
   nets with other wiring than the start: 4: _12035_ _14822_ net2032 spare_19_tie
   nets with the start's wiring: 38378 of 38382
   violations in the spliced layout: 0
   routing: 4.3 s, stage: 20.6 s
   PASS  frozen       12 of 12 items passed, 192 s
   PASS  slack        36 of 36 items passed, 516 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS sdp_1g1_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   CLOCK ARRIVALS PASS: port insertion on clk and cfg_clk within 5 ps of the reference, SRAM clocks in their windows

The continuous integration passed on a fresh clone of c68613c with ``HOME``
unset: 13 passed, 0 failed, in 19 min 10 s beside the sign-off runs.
