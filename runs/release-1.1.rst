Release 1.1
===========

Release 1.1 is commit f425a47. It was cloned into an empty folder, with
``build`` a link to an empty folder under /var/cache, and rebuilt and judged
there without any file from an earlier build.

``make signoff`` (run signoff-13) synthesized the frozen RTL, ran every
layout stage to GDS and the sign-off command, then the project's own checks.
It took 18 min 40 s. The final DEF equals that of route-17 byte for byte.
The GDS differs only where the stream writes its dates.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 135 s
   PASS  bench        16 of 16 items passed, 591 s
   PASS  gatesim      24 of 24 items passed, 879 s
   PASS  mutants      2 of 2 items passed, 924 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check-xreset PASS: no control output unknown after reset, RTL and build/layout/final.v
   check-probe-loop PASS (build/checks/probe_loop.txt), worst: lane 3 272.1 ps
   check-vt PASS (build/layout/final.v)
   check-floorplan PASS (build/layout/final.def)
   check-scan PASS: every chain of build/layout/final.v shifts its length, inverted as traced
   check-wraps PASS: every counter carried past its upper half and matched the model
   checks PASS

The record check compared 19 figures with ``signoff.csv``, which sign-off
run 12 wrote, and found each within its bar. The figures of the run, the
same as sign-off run 12's:

.. code-block:: text

   figures: bench_lanes=4 bench_elements=4000 bench_cycles=7985 synth_cells=36551 die_area_um2=18777
   core_area_um2=17595 cell_area_um2=6959 wire_length_um=2.5201e+05 power_mw=49.033 period_ns=1
   setup_slack_ns=0.040373 hold_slack_ns=0.002447 timed_endpoints=50612 exceptions=9
   excepted_endpoints=4566 max_delays_ns=41 throughput_per_peak=1.0019

``signoff run signoff/sdp.toml --release`` on the same build (run release-4)
judged the release bars, under which nothing may be open. It took
16 min 27 s.

.. code-block:: text

   signoff 1.6d: sdp (block, asap7); logs in build/signoff/release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 141 s
   PASS  coverage     3 of 3 items passed, 848 s
   PASS  bench        16 of 16 items passed, 879 s
   PASS  gatesim      24 of 24 items passed, 903 s
   PASS  drc          3 of 3 items passed, 909 s
   PASS  clocks       16 of 16 items passed, 920 s
   PASS  mutants      2 of 2 items passed, 952 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` then wrote the hand-off views from the same layout, and
``make views-check`` read them back (run views-8) with the same results as
run views-7:

.. code-block:: text

   VIEWS TOP PASS
   VIEWS GDS PASS
   ok   arrival      top's registers from the least block register arrival: clk 176.9 ps (mean 210.0), cfg_clk 64.7 ps (mean 68.2)
   VIEWS TIMING slow PASS
   ok   arrival      top's registers from the least block register arrival: clk 95.8 ps (mean 117.0), cfg_clk 37.0 ps (mean 39.3)
   score     clk         450    1      74.6     76.5       292.7        1.1   65       247.5        201.6        368.4        31.3
   VIEWS TIMING fast PASS
   VIEWS CORNERS PASS
   ok   slack        SS, mode func: setup 31.98 ps (TNS 0.00), hold 15.48 ps
   VIEWS NETLIST func PASS
   ok   slack        SS, mode shift: setup 5642.63 ps (TNS 0.00), hold 17.23 ps
   VIEWS NETLIST shift PASS
   views-check PASS (build/views)

The continuous integration (``.ci/run``) passed on a fresh clone of the same
commit with HOME unset: 9 passed, 0 failed, in 11 min 5 s.

.. code-block:: text

   PASS signoff-function (520 s)
   PASS placement (33 s)
   PASS equivalence (13 s)
   PASS signoff-early (79 s)
   9 passed, 0 failed

Self-tests
----------

The self-tests of the project's checks were run again on route-17 in the
working build, each check against a damaged copy. ``make check-selftests``:

.. code-block:: text

   check-xreset ... on a damaged copy: FAILED as it must, self-test PASS
   check-probe-loop ... on a damaged copy: FAILED as it must, self-test PASS
   check-vt ... on a damaged copy: FAILED as it must, self-test PASS
   check-floorplan ... on a damaged copy: FAILED as it must, self-test PASS
   check-scan ... on a damaged copy: FAILED as it must, self-test PASS
   check-wraps ... on a damaged copy: FAILED as it must, self-test PASS

``make views-check-selftest``:

.. code-block:: text

   damaged: VIEWS TOP FAIL: pins, as it must
   damaged: VIEWS GDS FAIL: shapes labels, as it must
   damaged: VIEWS TIMING slow FAIL: arcs, as it must
   damaged: VIEWS NETLIST func FAIL: annotation, as it must
   damaged: VIEWS NETLIST func FAIL: cells, as it must
   damaged: VIEWS ARRIVAL fast FAIL: clk, as it must
   views-check-selftest PASS
