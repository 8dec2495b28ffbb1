Release 1.2
===========

Release 1.2 is commit 76f677e. It was cloned into an empty folder, with
``build`` a link to an empty folder under /var/cache, and rebuilt and judged
there without any file from an earlier build.

``make signoff`` (run signoff-16) synthesized the frozen RTL, ran every
layout stage to GDS, ran the sign-off command under configuration
``sdp_1g1`` (0.909 ns) and then ``sdp`` (1.0 ns), and then the project's own
checks. It took 45 min 14 s. The synthesized netlist and the final DEF equal
those of route-22 byte for byte.

.. code-block:: text

   signoff run signoff/sdp_1g1.toml
   PASS  slack        36 of 36 items passed, 170 s
   PASS  power        4 of 4 items passed, 902 s
   PASS  bench        16 of 16 items passed, 1022 s
   PASS  coverage     3 of 3 items passed, 1101 s
   PASS  gatesim      24 of 24 items passed, 1169 s
   PASS  mutants      2 of 2 items passed, 1226 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sdp_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/sdp.toml
   PASS  slack        36 of 36 items passed, 169 s
   PASS  bench        16 of 16 items passed, 666 s
   PASS  power        4 of 4 items passed, 921 s
   PASS  gatesim      24 of 24 items passed, 1149 s
   PASS  mutants      2 of 2 items passed, 1208 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   check-xreset PASS: no control output unknown after reset, RTL and build/layout/final.v
   check-probe-loop PASS (build/checks/probe_loop.txt), worst: lane 1 236.4 ps
   check-vt PASS (build/layout/final.v)
   check-floorplan PASS (build/layout/final.def)
   check-scan PASS: every chain of build/layout/final.v shifts its length, inverted as traced
   check-wraps PASS: every counter carried past its upper half and matched the model
   checks PASS

The record checks compared 19 figures of each configuration with
``signoff.csv``, which runs signoff-14 and signoff-15 wrote, and found each
within its bar. The figures of the two runs, the same as those of
signoff-14 and signoff-15:

.. code-block:: text

   sdp_1g1: synth_cells=36757 cell_area_um2=6847.8 wire_length_um=2.5044e+05 power_mw=52.342
   period_ns=0.909 setup_slack_ns=0.02372 hold_slack_ns=0.003706 throughput_per_peak=1.0019
   sdp: synth_cells=36757 cell_area_um2=6847.8 wire_length_um=2.5044e+05 power_mw=48.814
   period_ns=1 setup_slack_ns=0.11472 hold_slack_ns=0.003706 throughput_per_peak=1.0019

``signoff run signoff/sdp_1g1.toml --release`` (run release-5) and
``signoff run signoff/sdp.toml --release`` (run release-6) on the same build
judged the release bars, under which nothing may be open. They ran side by
side with four threads each, in about 37 minutes.

.. code-block:: text

   signoff 1.6d: sdp_1g1 (block, asap7)
   PASS  slack        36 of 36 items passed, 1166 s
   PASS  bench        16 of 16 items passed, 1268 s
   PASS  coverage     3 of 3 items passed, 1564 s
   PASS  gatesim      24 of 24 items passed, 2019 s
   PASS  drc          3 of 3 items passed, 2104 s
   PASS  mutants      2 of 2 items passed, 2197 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sdp_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: sdp (block, asap7)
   PASS  slack        36 of 36 items passed, 1080 s
   PASS  bench        16 of 16 items passed, 1728 s
   PASS  gatesim      24 of 24 items passed, 2129 s
   PASS  mutants      2 of 2 items passed, 2233 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` then wrote the hand-off views from the same layout, and
``make views-check`` read them back (run views-12). The abstract equals the
one of route-22, and so of route-17, byte for byte.

.. code-block:: text

   VIEWS TOP PASS
   VIEWS GDS PASS
   VIEWS TIMING slow PASS
   VIEWS TIMING fast PASS
   VIEWS CORNERS PASS
   ok   slack        SS, mode func: setup 113.11 ps (TNS 0.00), hold 16.11 ps
   ok   slack        SS, mode func_1g1: setup 22.11 ps (TNS 0.00), hold 16.11 ps
   ok   slack        SS, mode shift: setup 5640.94 ps (TNS 0.00), hold 23.15 ps
   views-check PASS (build/views)

The continuous integration (``.ci/run``) ran on another fresh clone of the
commit with ``HOME`` unset and passed: 11 passed, 0 failed, in about
16 minutes.

Not checked
-----------

* The equivalence check of the sign-off command passed with 24 of its 36,734
  compare points, bits of the multipliers' product registers, resting on
  20,000 random cycles rather than a proof. The project's own equivalence
  job proved the placed netlist equal to the RTL in the same continuous
  integration run.
* The SRAM views are typical-only, so every figure that involves them is an
  estimate.
