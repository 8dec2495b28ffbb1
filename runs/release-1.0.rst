Release 1.0
===========

Release 1.0 is commit 56d7475. It was cloned into an empty folder, with
``build`` a link to an empty folder under /var/cache, and rebuilt and judged
there without any file from an earlier build.

``make signoff`` (run signoff-10) synthesized the frozen RTL, ran every
layout stage to GDS and the sign-off command, then the project's own checks.
It took 25 min 1 s. The final DEF equals that of route-14 byte for byte.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 201 s
   PASS  bench        16 of 16 items passed, 854 s
   PASS  gatesim      24 of 24 items passed, 1119 s
   PASS  mutants      2 of 2 items passed, 1240 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check-xreset PASS: no control output unknown after reset, RTL and build/layout/final.v
   check-probe-loop PASS (build/checks/probe_loop.txt), worst: lane 0 269.0 ps
   check-vt PASS (build/layout/final.v)
   check-floorplan PASS (build/layout/final.def)
   check-scan PASS: every chain of build/layout/final.v shifts its length, inverted as traced
   check-wraps PASS: every counter carried past its upper half and matched the model
   checks PASS

The record check compared 19 figures with ``signoff.csv``, which sign-off
run 8 wrote, and found each within its bar. The figures of the run, the same
as sign-off run 8's:

.. code-block:: text

   figures: bench_lanes=4 bench_elements=4000 bench_cycles=7979 synth_cells=43932 die_area_um2=21750
   core_area_um2=20477 cell_area_um2=8784.2 wire_length_um=2.9152e+05 power_mw=50.704 period_ns=1
   setup_slack_ns=0.035965 hold_slack_ns=0.005355 timed_endpoints=60376 exceptions=9
   excepted_endpoints=4730 max_delays_ns=41 throughput_per_peak=1.0026

``signoff run signoff/sdp.toml --release`` on the same build (run release-3)
judged the release bars, under which nothing may be open.

.. code-block:: text

   signoff 1.6d: sdp (block, asap7); logs in build/signoff/release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 349 s
   PASS  bench        16 of 16 items passed, 476 s
   PASS  coverage     3 of 3 items passed, 599 s
   PASS  drc          3 of 3 items passed, 841 s
   PASS  gatesim      24 of 24 items passed, 887 s
   PASS  mutants      2 of 2 items passed, 930 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` then wrote the hand-off views from the same layout, and
``make views-check`` read them back (run views-5) with the same results as
run views-3:

.. code-block:: text

   VIEWS TOP PASS
   VIEWS GDS PASS
   ok   arrival      top's registers from the least block register arrival: clk 221.1 ps (mean 255.6), cfg_clk 59.1 ps (mean 63.1)
   VIEWS TIMING slow PASS
   ok   arrival      top's registers from the least block register arrival: clk 124.8 ps (mean 141.8), cfg_clk 33.3 ps (mean 36.0)
   VIEWS TIMING fast PASS
   VIEWS CORNERS PASS
   ok   slack        SS, mode func: setup 28.98 ps (TNS 0.00), hold 22.58 ps
   VIEWS NETLIST func PASS
   ok   slack        SS, mode shift: setup 5507.90 ps (TNS 0.00), hold 22.58 ps
   VIEWS NETLIST shift PASS
   views-check PASS

The continuous integration (``.ci/run``) passed on a fresh clone of the same
commit with HOME unset: 9 passed, 0 failed, in about 14 minutes.

A first candidate, commit b29b744, passed the same steps: ``make signoff``
(run signoff-9, 24 min 45 s, the same figures and the five checks of that
commit), the release bars (run release-2) and the views read-back (run
views-4). The counters' wrap check (``make check-wraps``) was added after
it, so the release was rebuilt and judged again at 56d7475.

What is open at the release is the list of limits in the README. None of it
is a failing check.
