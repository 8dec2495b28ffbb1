Release 1.7
===========

Release 1.7 is commit 823ba7b. It was cloned into an empty folder beside
the project's own, with ``build`` a link to an empty folder under
/var/cache, and rebuilt and judged there without any file from an earlier
build. The commits after it change only documents and records.

``make signoff`` (run signoff-36) synthesized the frozen RTL, ran every
layout stage to GDS, ran the sign-off command under configuration
``sdp_1g1`` (0.909 ns) and then ``sdp`` (1.0 ns), and then the project's own
checks. It took 76 min beside the continuous integration, the views and the
sign-offs with the release bars. The synthesized netlist equals release 1.6's, and
the final DEF and netlist equal those of route-52, byte for byte. The record
checks compared 20 figures of each configuration with ``runs/signoff.csv``,
which runs signoff-33 and signoff-34 wrote, and found each within its bar,
and ``signoff/pending`` lists nothing.

.. code-block:: text

   signoff run signoff/sdp_1g1.toml
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 244 s
   PASS  crossings    7 of 7 items passed, 307 s
   PASS  bench        16 of 16 items passed, 1072 s
   PASS  coverage     3 of 3 items passed, 1372 s
   PASS  gatesim      24 of 24 items passed, 1800 s
   PASS  mutants      2 of 2 items passed, 1895 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sdp_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/sdp.toml
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 278 s
   PASS  crossings    7 of 7 items passed, 293 s
   PASS  coverage     3 of 3 items passed, 1294 s
   PASS  gatesim      24 of 24 items passed, 1752 s
   PASS  mutants      2 of 2 items passed, 1918 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   check-xreset PASS: no control output unknown after reset, RTL and build/layout/final.v
   check-probe-loop PASS (build/checks/probe_loop.txt), worst: lane 1 217.6 ps
   check-vt PASS (build/layout/final.v)
   check-floorplan PASS (build/layout/final.def)
   check-scan PASS: every chain of build/layout/final.v shifts its length, inverted as traced
   check-wraps PASS: every counter carried past its upper half and matched the model
   CLOCK ARRIVALS PASS: port insertion on clk and cfg_clk within 5 ps of the reference, SRAM clocks in their windows
   check-pins PASS: flow/pin_places.tcl is the pin rule's
   check-clock-slew PASS: every clock-network pin at most 60 ps at SS, TT and FF in func and shift
   CLOCK STRUCTURE PASS: network, sinks, depth at most 6 and no fanout-one buffer (build/layout/final.def)
   checks PASS

``signoff run signoff/sdp_1g1.toml --release`` (run release-15) and
``signoff run signoff/sdp.toml --release`` (run release-16) on the same
build judged the release bars, under which nothing may be open. They ran
side by side with four threads each, beside the end of ``make signoff``.

.. code-block:: text

   signoff run signoff/sdp_1g1.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  crossings    7 of 7 items passed, 696 s
   PASS  slack        36 of 36 items passed, 734 s
   PASS  coverage     3 of 3 items passed, 2153 s
   PASS  mutants      2 of 2 items passed, 3281 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sdp_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/sdp.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1131 s
   PASS  crossings    7 of 7 items passed, 1255 s
   PASS  coverage     3 of 3 items passed, 2620 s
   PASS  mutants      2 of 2 items passed, 3272 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

On the same build, ``make views``, ``make views-check`` and ``make
views-check-selftest`` passed (run views-26). Every view equals the one of
run views-25 byte for byte, so the LEF abstract equals release 1.6's.

.. code-block:: text

   ok   slack        SS, mode func: setup 123.07 ps (TNS 0.00), hold 31.85 ps
   ok   slack        SS, mode func_1g1: setup 32.07 ps (TNS 0.00), hold 31.85 ps
   ok   slack        SS, mode shift: setup 4894.92 ps (TNS 0.00), hold 31.85 ps
   views-check PASS
   views-check-selftest PASS

The equivalence job proved the final netlist, spare flops included, equal
to the RTL (run eq-52b):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0)

``make check-selftests`` passed all twelve self-tests:

.. code-block:: text

   check-xreset on a damaged copy: FAILED as it must, self-test PASS
   check-probe-loop on a damaged copy: FAILED as it must, self-test PASS
   check-vt on a damaged copy: FAILED as it must, self-test PASS
   check-floorplan on a damaged copy: FAILED as it must, self-test PASS
   check-spares-selftest PASS: a missing cluster fails the spares item
   check-scan on a damaged copy: FAILED as it must, self-test PASS
   check-wraps on a damaged copy: FAILED as it must, self-test PASS
   check-clock-arrivals-selftest PASS: the measured table passes and each damaged one fails
   check-pins on a damaged copy: FAILED as it must, self-test PASS
   check-regions-selftest PASS: overlapping query FIFO regions stop the place stage
   check-clock-slew-selftest PASS
   check-clock-structure-selftest PASS

The metal-only ECO trial ran again on this build (run eco-6): ``make
metal-eco`` took the enable NAND2 of lane 2's multiplier operand gate
(``_36760_``) with the spare NAND2 of cluster 19, touched and rerouted the
same 4 nets and left no violation, and its final DEF equals that of
signoff-35's ECO layout byte for byte. ``make metal-eco-signoff`` then
signed it off under ``sdp_1g1_eco``, the record compared with the rows
that signoff-35 wrote:

.. code-block:: text

   nets touched: 4: _12035_ _14822_ net2032 spare_19_tie
   detailed route violations: 0
   violations in the spliced layout: 0
   routing: 7.6 s, stage: 28.1 s
   PASS  frozen       12 of 12 items passed, 213 s
   PASS  crossings    7 of 7 items passed, 284 s
   PASS  slack        36 of 36 items passed, 756 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sdp_1g1_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   CLOCK ARRIVALS PASS: port insertion on clk and cfg_clk within 5 ps of the reference, SRAM clocks in their windows

The continuous integration passed on a fresh clone of 823ba7b with
``HOME`` unset: 13 passed, 0 failed, in 24 min 27 s beside the sign-off
runs.
