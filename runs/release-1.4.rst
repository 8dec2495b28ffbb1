Release 1.4
===========

Release 1.4 is commit 830ca36. It was cloned into an empty folder, with
``build`` a link to an empty folder under /var/cache, and rebuilt and judged
there without any file from an earlier build. The commits after it change
only documents and records.

``make signoff`` (run signoff-24) synthesized the frozen RTL, ran every
layout stage to GDS, ran the sign-off command under configuration
``sdp_1g1`` (0.909 ns) and then ``sdp`` (1.0 ns), and then the project's own
checks. It took 38 min 25 s. The synthesized netlist and the final DEF equal
those of route-34 byte for byte.

.. code-block:: text

   signoff run signoff/sdp_1g1.toml
   PASS  slack        36 of 36 items passed, 134 s
   PASS  bench        16 of 16 items passed, 543 s
   PASS  coverage     3 of 3 items passed, 860 s
   PASS  power        4 of 4 items passed, 940 s
   PASS  gatesim      24 of 24 items passed, 1018 s
   PASS  mutants      2 of 2 items passed, 1052 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sdp_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/sdp.toml
   PASS  slack        36 of 36 items passed, 121 s
   PASS  power        4 of 4 items passed, 672 s
   PASS  bench        16 of 16 items passed, 827 s
   PASS  coverage     3 of 3 items passed, 864 s
   PASS  gatesim      24 of 24 items passed, 1015 s
   PASS  mutants      2 of 2 items passed, 1049 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   check-xreset PASS: no control output unknown after reset, RTL and build/layout/final.v
   check-probe-loop PASS (build/checks/probe_loop.txt), worst: lane 2 211.9 ps
   check-vt PASS (build/layout/final.v)
   ok   start        synthesized netlist 9548.6 um2 is 55.97% of the core, target 56% within 0.5%
   check-floorplan PASS (build/layout/final.def)
   check-scan PASS: every chain of build/layout/final.v shifts its length, inverted as traced
   check-wraps PASS: every counter carried past its upper half and matched the model
   CLOCK ARRIVALS PASS: port insertion on clk and cfg_clk within 5 ps of release 1.4's, SRAM clocks in their windows
   check-pins PASS: flow/pin_places.tcl is the pin rule's
   checks PASS

The goals check held the die-area goal, both power goals and the throughput
goal of each configuration, and ``signoff/pending`` lists nothing. The
record checks compared 20 figures of each configuration with
``signoff.csv``, which runs signoff-22 and signoff-23 wrote, and found each
within its bar:

.. code-block:: text

   sdp_1g1: synth_cells=33917 die_area_um2=18224 core_area_um2=17061 cell_area_um2=6593.8 wire_length_um=2.4745e+05
   power_mw=33.649 cell_power_mw=9.4241 period_ns=0.909 setup_slack_ns=0.030825 hold_slack_ns=0.003056 throughput_per_peak=1.0019
   sdp: power_mw=31.886 cell_power_mw=8.619 period_ns=1 setup_slack_ns=0.12183 hold_slack_ns=0.003056

The floorplan check passed with no listed item (the starting utilization
of release 1.3 was its one listed miss).

``signoff run signoff/sdp_1g1.toml --release`` (run release-9) and
``signoff run signoff/sdp.toml --release`` (run release-10) on the same build
judged the release bars, under which nothing may be open. They ran side by
side with four threads each, in about 31 minutes, beside the views.

.. code-block:: text

   signoff run signoff/sdp_1g1.toml --release
   PASS  coverage     3 of 3 items passed, 1446 s
   PASS  mutants      2 of 2 items passed, 1761 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sdp_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/sdp.toml --release
   PASS  coverage     3 of 3 items passed, 1529 s
   PASS  mutants      2 of 2 items passed, 1859 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sdp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` and ``make views-check`` on the same build (run views-20)
read every view back clean, both timing models with the top's registers at
the layout's own arrivals and at release 1.4's tables
(``checks/release_1.4_arrival_*.tsv``, taken from the read-back of
route-34), which agree. The abstract, both Liberty models and the netlist
equal those of run views-19 byte for byte.

.. code-block:: text

   VIEWS TOP PASS
   VIEWS GDS PASS
   VIEWS ARRIVAL slow PASS
   ok   arrival      top's registers from the least block register arrival: clk 233.5 to 307.2 ps (mean 283.2), cfg_clk 59.4 to 64.1 ps (mean 63.3)
   VIEWS TIMING slow PASS
   VIEWS TIMING slow PASS
   VIEWS ARRIVAL fast PASS
   ok   arrival      top's registers from the least block register arrival: clk 131.8 to 174.3 ps (mean 160.4), cfg_clk 33.7 to 36.9 ps (mean 36.1)
   VIEWS TIMING fast PASS
   VIEWS TIMING fast PASS
   VIEWS CORNERS PASS
   VIEWS NETLIST func PASS
   VIEWS NETLIST func_1g1 PASS
   VIEWS NETLIST shift PASS
   views-check PASS (build/views)

On the same build ``make views-check-selftest`` passed, each damaged view
failing its own step, and ``make check-selftests`` passed, each of the nine
checks failing its damaged input (the clock-arrival check on tables with
the ``clk`` or the ``cfg_clk`` mean at FF 6 ps late and with a value SRAM
just outside its window, the pin check on a table with ``ld_tvalid`` one
track east, the region stop on overlapping corners). The equivalence job
proved the final netlist of the build equal to the RTL (run eq-34b):

.. code-block:: text

   damaged: VIEWS TOP FAIL: pins, as it must
   damaged: VIEWS ARRIVAL fast FAIL: clk, as it must
   views-check-selftest PASS
   check-clock-arrivals-selftest PASS: the measured table passes and each damaged one fails
   check-pins PIN_TABLE=build/checks/pins/damaged.tcl on a damaged copy: FAILED as it must, self-test PASS
   check-regions-selftest PASS: overlapping query FIFO regions stop the place stage
   Verdict: EQUIVALENT (exit 0)

The continuous integration (``.ci/run``) passed on a fresh clone of the
records commit a1b0c67, whose build inputs are those of the release, with
HOME unset: 13 passed, 0 failed, in 13 min 34 s.

Not run
-------

* A ``make signoff`` of an earlier release's commit under the current lock,
  which the README states (design review D5).
