Release 1.5
===========

Release 1.5 is commit f1d4b5a. It was cloned into an empty folder beside
the project's own, with ``build`` a link to an empty folder under
/var/cache, and rebuilt and judged there without any file from an earlier
build. The commits after it change only documents and records.

``make signoff`` (run signoff-29) synthesized the frozen RTL, ran every
layout stage to GDS, ran the sign-off command under configuration
``sdp_1g1`` (0.909 ns) and then ``sdp`` (1.0 ns), and then the project's own
checks, the new clock-network slew measurement among them. It took
56 min 14 s beside other runs. The synthesized netlist and the final DEF and
netlist equal those of route-41 byte for byte.

.. code-block:: text

   signoff run signoff/sdp_1g1.toml
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 211 s
   PASS  coverage     3 of 3 items passed, 1013 s
   PASS  bench        16 of 16 items passed, 1310 s
   PASS  power        4 of 4 items passed, 1422 s
   PASS  gatesim      24 of 24 items passed, 1437 s
   PASS  mutants      2 of 2 items passed, 1507 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sdp_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/sdp.toml
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 171 s
   PASS  power        4 of 4 items passed, 795 s
   PASS  bench        16 of 16 items passed, 814 s
   PASS  coverage     3 of 3 items passed, 854 s
   PASS  gatesim      24 of 24 items passed, 1279 s
   PASS  mutants      2 of 2 items passed, 1357 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   check-xreset PASS: no control output unknown after reset, RTL and build/layout/final.v
   check-probe-loop PASS (build/checks/probe_loop.txt), worst: lane 2 218.0 ps
   check-vt PASS (build/layout/final.v)
   ok   start        synthesized netlist 9548.6 um2 is 55.97% of the core, target 56% within 0.5%
   ok   spares       34 clusters, 442 cells (1.17% of 37648, at least 0.9%), 49.6 um2; farthest row site 24.1 um from a cluster at 2.160 2.295, reach 25 um
   ok   start_spares synthesized netlist and spares 9598.2 um2 are 56.26% of the core, target 56% within 0.5%
   check-floorplan PASS (build/layout/final.def)
   check-scan PASS: every chain of build/layout/final.v shifts its length, inverted as traced
   check-wraps PASS: every counter carried past its upper half and matched the model
   CLOCK ARRIVALS PASS: port insertion on clk and cfg_clk within 5 ps of release 1.4's, SRAM clocks in their windows
   check-pins PASS: flow/pin_places.tcl is the pin rule's
   CLOCK SLEW SS func PASS: 14078 pins, worst 57.4 ps at clkbuf_leaf_0__12440_/A
   CLOCK SLEW SS shift PASS: 14078 pins, worst 57.4 ps at clkbuf_leaf_0__12440_/A
   CLOCK SLEW TT func PASS: 14078 pins, worst 47.4 ps at clkbuf_leaf_0__12440_/A
   CLOCK SLEW TT shift PASS: 14078 pins, worst 47.4 ps at clkbuf_leaf_0__12440_/A
   CLOCK SLEW FF func PASS: 14078 pins, worst 44.4 ps at clkbuf_leaf_0_clk/A
   CLOCK SLEW FF shift PASS: 14078 pins, worst 44.4 ps at clkbuf_leaf_0_clk/A
   checks PASS

The goals check held the die-area goal, both power goals and the
throughput goal of each configuration, and ``signoff/pending`` lists
nothing. The record checks compared 20 figures of each configuration with
``runs/signoff.csv``, which runs signoff-27 and signoff-28 wrote, and found
each within its bar. A first clone elsewhere gave the same verdicts and the
same DEF, with the lock item not applicable because no lock stood beside
it, and is not counted.

``signoff run signoff/sdp_1g1.toml --release`` (run release-11) and
``signoff run signoff/sdp.toml --release`` (run release-12) on the same build
judged the release bars, under which nothing may be open. They ran side by
side with four threads each, in about 36 minutes, beside the views and the
self-tests.

.. code-block:: text

   signoff run signoff/sdp_1g1.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 1628 s
   PASS  mutants      2 of 2 items passed, 2137 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sdp_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/sdp.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 1320 s
   PASS  mutants      2 of 2 items passed, 2110 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

On the same build, ``make views`` and ``make views-check`` passed (run
views-22). The views equal those of route-41 (run views-21), and the LEF
abstract equals release 1.4's clean build (run views-20) byte for byte.

.. code-block:: text

   ok   slack        SS, mode func: setup 112.62 ps (TNS 0.00), hold 19.61 ps
   ok   slack        SS, mode func_1g1: setup 21.62 ps (TNS 0.00), hold 19.61 ps
   ok   slack        SS, mode shift: setup 5644.18 ps (TNS 0.00), hold 31.30 ps
   views-check PASS
   views-check-selftest PASS

``make check-selftests`` passed all eleven self-tests, the new ones among
them:

.. code-block:: text

   check-spares-selftest PASS: a missing cluster fails the spares item
   check-clock-arrivals-selftest PASS: the measured table passes and each damaged one fails
   check-clock-slew-selftest PASS

The equivalence job proved the final netlist, spare flops included, equal
to the RTL (run eq-41b):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0)

The continuous integration passed on a fresh clone of commit 6204002, whose
build inputs are the release's, with ``HOME`` unset: 13 passed, 0 failed,
in 19 min 41 s beside the sign-off runs. The metal-only ECO trial was made
on route-41, whose final DEF equals this build's (run record Metal-only ECO
trial, runs eco-1 and eco-2).
