Open-query depth at three and five lanes
========================================

The open-query depth is Q = ceil(L x (35 + 8) / 8), 17, 22 and 27 credits at
three, four and five lanes (Beihai-SDP specification, section Depth). In run
depth-1 the depth testbench ran at three and five lanes only with the
rule's first form, 31 + L, which gave 16 and 28 credits. The
specification's figure for a burst followed by a reducer pause came from a
variant of the stream run that was not kept. This run repeats both with the
present rule.

The RTL is that of commit c69d56e, whose last RTL change is commit c80312f
(the depth rule). It was exported with ``git archive`` into
``build/depth-lanes/head`` so that edits in progress under ``rtl/`` could
not reach the runs. Every run used the project's four-state simulator
through ``check_simulate_rtl``. The pause testbench gave the same figures
in Verilator at all three lane counts.

Checks
------

Two make targets in ``checks/checks.mk`` copy the RTL into
``build/depth-lanes`` with the default of ``LANES`` in ``sdp_top.sv`` set to
the lane count, because a testbench may not override parameters. Each
prints the copies it made, every simulator command and the lines of each
log that carry a figure or an error.

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - passes when
   * - ``check-depth-lanes``
     - the depth testbench's four sign-off runs at three and five lanes
     - every run gives the result below, recognised by its own symptom
   * - ``check-depth-pause``
     - the new pause testbench (``tests/sdp_pause_tb.sv``, described in the
       test folder's README) at three, four and five lanes
     - the testbench passes at every lane count

.. list-table:: Expected results of ``check-depth-lanes``
   :header-rows: 1

   * - run
     - three lanes
     - five lanes
   * - ``+test=stream``
     - pass
     - fail with 0.884 to 0.894 of L/8, a burst hold of 35, and no error
       other than the rate, ``qry_tready`` low, the stream's hold and STALLS
   * - ``+test=credits +seed=2``
     - fail with one error, 28 queries accepted against the bench's 27
     - fail with one error, 44 queries accepted against the bench's 45
   * - ``+test=wrap +seed=3``, ``+seed=4``
     - pass
     - pass

An expected failure also requires the lane count read from ID, the
simulator's exit status of 1 that a failed bench gives, and a BENCH FAIL
line whose count equals the error lines. A crash, a time-out, a compile
error or a failure of another kind therefore fails the target.

The command was::

    make check-depth-lanes check-depth-pause DEPTH_LANES_RTL=build/depth-lanes/head/rtl \
      CHECK_MODELS=build/depth-lanes/models/cells.v

``CHECK_MODELS`` puts the platform's cell models, which the clock gate
needs, in this run's folder. Without the two variables the targets copy
``rtl/`` and use the shared models. Both targets passed, in 2.6 s and 1.9 s.

The depth testbench's table
---------------------------

The locked depth testbench still keeps the depths of the first rule (16, 22
and 28 credits), since it was locked before the rule changed. Its credits run
therefore fails at three and five lanes, where the RTL accepts exactly
Q + 3L + 2 queries with ``sc_tready`` low, 28 and 44, as the specification,
section Flow control, states. The testbench expects 27 and 45. The resume
four edges after the first score, which the same run checks, passes at
both lane counts. ``check-depth-lanes`` takes this failure as expected only
with that single error and the specification's count, so a copy that
accepts the testbench's count fails the target (see below). The same table
sets the stream run's reducer pause at three lanes to 10 cycles instead of
the 13 that 17 credits carry, and the wrap runs print the old depth,
although their 53 and 89 queries take every pointer past 17 and 27 three
times.

Figures
-------

The four-lane column comes from the same four runs of the depth testbench,
started by hand with the same simulator command on the exported RTL. The
last two rows are the pause testbench's.

.. list-table::
   :header-rows: 1

   * - figure
     - three lanes
     - four lanes
     - five lanes
   * - Q
     - 17
     - 22
     - 27
   * - longest credit hold after a burst of 2L, cycles
     - 35
     - 35
     - 35
   * - longest credit hold in the stream's first half, cycles
     - 32
     - 32
     - 50
   * - stream of 4,000 one-element queries, fraction of L/8
     - 1.0002
     - 1.0001
     - 0.8912
   * - cycles with ``qry_tready`` low in the stream
     - 0
     - 0
     - 3,126
   * - queries accepted at the credit limit
     - 28
     - 36
     - 44
   * - first query after the first score, edges
     - 4
     - 4
     - 4
   * - queries in each wrap run
     - 53
     - 71
     - 89
   * - first stalling pause, burst in the stream's slots, cycles
     - 15
     - 14
     - 13
   * - first stalling pause, burst ahead of the stream, cycles
     - 5
     - 6
     - 7

At five lanes the stream run ends at 8/9 of L/8, the accumulators' limit,
with the burst hold still 35 cycles.

The burst with a reducer pause reproduces the specification's figure. With
the burst in the first 2L slots of a stream at L/8, STALLS first rises at a
pause of 14 cycles at four lanes. At three lanes it rises at 15 with 17
credits, and at 12 on a copy with 16 credits, the figure of the variant in
run depth-1. The depth thus carries a pause of 14, 13 and 12 cycles at
three, four and five lanes, against the 8 of the rule and the burst
margins of 10.3, 9 and 8.2 that the specification derives. At five lanes
every third query of the stream misses, the most matches at which the
specification lets five lanes reach L/8.

When the stream starts at L/8 only after the burst, the engine holds
2L(1 - L/8) queries more than the stream's rate, and STALLS first rises at
a pause of 5, 6 and 7 cycles. A burst at the full input rate on top of a
stream at L/8 therefore leaves 4 to 6 cycles of pause, less than the 8 of
the rule. The margin of the rule holds for a burst that keeps to L/8 on
average, as the specification's section Depth assumes.

Lines from the output::

    lanes 3 +test=credits +seed=2: expected failure by 28 queries at the credit limit against the bench's 27, seen (exit status 1, error lines 1)
      credits: 28 one-element queries accepted with sc_tready low, the specification gives 27
      credits: first score taken at edge 1210, next query accepted at edge 1214
    lanes 5 +test=stream: expected failure at the accumulators' limit, seen (exit status 1, error lines 4)
      stream: 4000 one-element queries accepted in 7181 cycles, 0.8912 of L/8
      longest credit hold: 35 cycles after a burst of 10 queries, 50 cycles in the stream
      8076.000 ns ERROR the stream reached 0.8912 of L/8
      8076.000 ns ERROR qry_tready low in 3126 cycles of the stream with qry_tvalid high
      8076.000 ns ERROR a query of the stream held its credit 50 cycles, over the specification's 32
      8114.110 ns ERROR STALLS after the stream reads 00000c36, expected 00000000
    check-depth-lanes PASS: every run of the depth bench at three and five lanes gave its expected result
      burst of 8 queries in the stream's first slots at L/8
      pause 14: STALLS +1, qry_tready low from 44 to 45 edges after the burst's first element
      burst of 8 queries ahead of the stream at L/8
      pause 6: STALLS +1, qry_tready low from 36 to 37 edges after the burst's first element
      pause: first stall at a reducer pause of 14 cycles with the burst in the stream's slots, 6 with it ahead, at 4 lanes
    check-depth-pause PASS: after a burst the depth carries more than the pause margin at 3, 4 and 5 lanes

Checks seen failing
-------------------

``make check-depth-lanes-selftest`` and ``make check-depth-pause-selftest``
run the targets on damaged copies and pass only when the target fails.
Both passed. The last three rows were run by setting ``DEPTH_LANES_DAMAGE``
or ``DEPTH_LANES_RTL`` by hand.

.. list-table::
   :header-rows: 1

   * - bad input
     - target
     - result
   * - Q one less in every copy (16 and 26)
     - ``check-depth-lanes`` (self-test)
     - FAIL. The three-lane credits run passed with 27 queries, the
       testbench's own count, and the five-lane one failed with 43 instead
       of 44. The five-lane stream still failed at 0.8911 of L/8 as
       expected.
   * - Q three less in every copy (14, 19 and 24)
     - ``check-depth-pause`` (self-test)
     - FAIL at every lane count. First stall at 7, 8 and 8 cycles with the
       burst in the stream's slots, and stalls without a pause with the
       burst ahead.
   * - ``sdp_reduce.sv`` cut short before ``endmodule``
     - ``check-depth-lanes``
     - FAIL. Every run NOT SEEN, exit status 1 with a compile error and no
       lane count.
   * - Q two less in every copy (15, 20 and 25)
     - ``check-depth-pause``
     - FAIL at three lanes only, which stalled without a pause with the
       burst ahead. First stall at 10 cycles in the stream's slots at every
       lane count.
   * - Q one less in every copy (16, 21 and 26)
     - ``check-depth-pause``
     - PASS. First stall at 12, 12 and 11 cycles in the stream's slots and
       at 2, 4 and 5 ahead. The check does not see this depth.

Not checked
-----------

- The locked depth testbench's credits run fails at three and five lanes
  because of its table of depths. It stays a miss of that testbench until
  the testbench may be changed. Its stream run at three lanes pauses the
  reducer 10 cycles, so the steady margin of 13 cycles that 17 credits
  carry is not checked to the cycle.
- The pause testbench holds the first stalling pause only above 8 cycles.
  One credit less passes at every lane count, and at four lanes only a
  depth of 19 or less fails. The measured 15, 14 and 13 are reported, not
  held.
- The pause testbench takes the 29th edge after acceptance as the first
  edge at which the reducer can start a query (Beihai-SDP specification,
  section Flow control). It checks the release against the ports (the
  first score is taken at the planned edge, and a stall ends four edges
  later) but does not measure that 29 is the earliest start.
- At five lanes the pause figure rests on a stream in which two thirds of
  the queries match. A stream that matches every query stalls without a
  pause there.
- Neither testbench was run on a netlist or at 0.909 ns. The pause
  testbench is not an extra bench of the sign-off configuration, so it
  counts for neither coverage nor mutants. ``make checks`` and
  ``make check-selftests`` do not run the new targets.
