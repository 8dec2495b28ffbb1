Release 1.3
===========

Release 1.3 is commit 289c1e8. It was cloned into an empty folder, with
``build`` a link to an empty folder under /var/cache, and rebuilt and judged
there without any file from an earlier build.

``make signoff`` (run signoff-19) synthesized the frozen RTL, ran every
layout stage to GDS, ran the sign-off command under configuration
``sdp_1g1`` (0.909 ns) and then ``sdp`` (1.0 ns), and then the project's own
checks. It took 39 min 45 s. The synthesized netlist and the final DEF equal
those of route-27 byte for byte.

.. code-block:: text

   signoff run signoff/sdp_1g1.toml
   PASS  slack        36 of 36 items passed, 129 s
   PASS  bench        16 of 16 items passed, 681 s
   PASS  power        4 of 4 items passed, 698 s
   PASS  coverage     3 of 3 items passed, 821 s
   PASS  gatesim      24 of 24 items passed, 1035 s
   PASS  mutants      2 of 2 items passed, 1096 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sdp_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/sdp.toml
   PASS  slack        36 of 36 items passed, 128 s
   PASS  bench        16 of 16 items passed, 678 s
   PASS  coverage     3 of 3 items passed, 714 s
   PASS  power        4 of 4 items passed, 817 s
   PASS  gatesim      24 of 24 items passed, 1064 s
   PASS  mutants      2 of 2 items passed, 1086 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   check-xreset PASS: no control output unknown after reset, RTL and build/layout/final.v
   check-probe-loop PASS (build/checks/probe_loop.txt), worst: lane 3 208.3 ps
   check-vt PASS (build/layout/final.v)
   LIST start        synthesized netlist 9548.6 um2 is 54.27% of the core, target 56% within 0.5% (listed as pending)
   check-floorplan PASS (build/layout/final.def)
   check-scan PASS: every chain of build/layout/final.v shifts its length, inverted as traced
   check-wraps PASS: every counter carried past its upper half and matched the model
   CLOCK ARRIVALS PASS: port insertion within 5 ps of release 1.2's, SRAM clocks in its windows
   checks PASS

The goals check held both power goals of each configuration, and the record
checks compared 20 figures of each with ``signoff.csv``, which runs
signoff-17 and signoff-18 wrote, and found each within its bar. The figures
are those of signoff-17 and signoff-18:

.. code-block:: text

   sdp_1g1: synth_cells=33917 cell_area_um2=6571.1 wire_length_um=2.4624e+05 power_mw=33.667
   cell_power_mw=9.4378 period_ns=0.909 setup_slack_ns=0.02855 hold_slack_ns=0.003155 throughput_per_peak=1.0019
   sdp: synth_cells=33917 cell_area_um2=6571.1 wire_length_um=2.4624e+05 power_mw=31.903
   cell_power_mw=8.6327 period_ns=1 setup_slack_ns=0.11955 hold_slack_ns=0.003155 throughput_per_peak=1.0019

The floorplan check's start item is listed (``floorplan-start`` in
``signoff/pending``), so the check reports it and passes. It is the one
listed miss of the release.

``signoff run signoff/sdp_1g1.toml --release`` (run release-7) and
``signoff run signoff/sdp.toml --release`` (run release-8) on the same build
judged the release bars, under which nothing may be open. They ran side by
side with four threads each, in about 33 minutes, beside the own checks and
the views.

.. code-block:: text

   signoff run signoff/sdp_1g1.toml --release
   PASS  coverage     3 of 3 items passed, 1601 s
   PASS  mutants      2 of 2 items passed, 1980 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sdp_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/sdp.toml --release
   PASS  coverage     3 of 3 items passed, 1435 s
   PASS  mutants      2 of 2 items passed, 1974 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` and ``make views-check`` on the same build (run views-15)
read every view back clean, both timing models with the top's registers at
the new layout's arrivals and at release 1.2's, and the abstract equals
release 1.2's byte for byte (written again from route-22).

.. code-block:: text

   VIEWS TOP PASS
   VIEWS GDS PASS
   VIEWS ARRIVAL slow PASS
   ok   arrival      top's registers from the least block register arrival: clk 187.8 to 251.9 ps (mean 223.9), ...
   VIEWS TIMING slow PASS
   ok   arrival      top's registers from the least block register arrival: clk 197.0 to 251.0 ps (mean 224.4), ...
   VIEWS TIMING slow PASS
   VIEWS ARRIVAL fast PASS
   ok   arrival      top's registers from the least block register arrival: clk 113.2 to 147.7 ps (mean 131.5), ...
   VIEWS TIMING fast PASS
   ok   arrival      top's registers from the least block register arrival: clk 112.5 to 142.1 ps (mean 127.1), ...
   VIEWS TIMING fast PASS
   VIEWS CORNERS PASS
   VIEWS NETLIST func PASS
   VIEWS NETLIST func_1g1 PASS
   VIEWS NETLIST shift PASS
   views-check PASS (build/views)

The continuous integration (``.ci/run``) passed on a fresh clone of the
commit with HOME unset: 13 passed, 0 failed, in 14 min.

Not run
-------

* ``make views-check-selftest`` and ``make check-selftests`` were run on
  route-27 in the working tree, not in the clean checkout. Both passed.
* The equivalence job proved route-27's placed netlist in CI and its final
  netlist in the working tree, not in the clean checkout.
