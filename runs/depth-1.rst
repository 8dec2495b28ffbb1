Open-query depth testbench
==========================

Release 1.1 derives the open-query depth Q from the lane count (22 at four
lanes, in place of 32). The locked testbench passes on that RTL, but its
workload is half misses and none of its checks depends on the depth. A second
testbench of the same top, ``tests/sdp_depth_tb.sv``, covers what the depth
must carry, and is listed in ``signoff/sdp.toml`` as an extra bench, so it
counts for coverage and mutants. It drives the ports as the locked bench does,
reads the lane count from ID, scores every query with its own model (the
arithmetic of ``tb/sdp_tb_arith.sv``) and takes its figures from the
Beihai-SDP specification, section Flow control.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - checks
   * - ``+test=stream``
     - a burst of 2L one-element queries that all match into the idle engine,
       then 4,000 more offered at exactly L/8, with ``sc_tready`` low for 26
       cycles in every 201 over the second half
     - every score, at least 0.99 of L/8 from the first to the last accepted
       element, ``qry_tready`` never low while ``qry_tvalid`` is high, STALLS
       0, ELEMENTS and QUERIES, longest credit hold at most 35 cycles in the
       burst and 32 in the stream's first half
   * - ``+test=credits +seed=2``
     - one-element queries offered back to back with ``sc_tready`` low from
       reset, then ``sc_tready`` high
     - exactly Q + 3L + 2 accepted, ``qry_tready`` low for 400 cycles after
       that, the next query accepted four edges after the first score is
       taken, every score in order, ELEMENTS and QUERIES
   * - ``+test=wrap +seed=3``, ``+seed=4``
     - 3Q + 5 queries of 1 to 24 elements, a quarter of them with no match,
       random gaps, ``sc_tready`` 70% high and low for 400 cycles early on
     - every score in order, ELEMENTS and QUERIES

The credit hold is measured from the ports. While ``sc_tready`` stays high,
a query's credit is free 3L - 2 edges before its score is taken, so the hold
is that edge less the edge that accepted its first element. The reducer
pause of the stream run is 8Q/L - 32 cycles (12 at four lanes), the whole
margin that the credits leave over the steady hold, and ``sc_tready`` is
held low for that pause plus the 14 cycles in which the reducer fills the
score FIFO. The period of 201 cycles moves each pause by one cycle against
the stream.

Results
-------

At four lanes every run passes in the sign-off run below and in the
four-state simulator (one seed per run, exit status 0). In the sign-off
run's coverage build they print::

    stream: sc_tready low for 26 cycles in every 201, a reducer pause of 12 cycles
    stream: 4000 one-element queries accepted in 7999 cycles, 1.0001 of L/8
    longest credit hold: 35 cycles after a burst of 8 queries, 32 cycles in the stream
    credits: 36 one-element queries accepted with sc_tready low, the specification gives 36
    credits: first score taken at edge 1219, next query accepted at edge 1223
    wrap: 71 queries of 541 elements scored past a depth of 22
    wrap: 71 queries of 437 elements scored past a depth of 22

The four runs take about half a second together.

The same bench was also run against copies of the RTL built with three and
five lanes. At three lanes (Q = 16) every run passes, with holds of 35 and 32
cycles and 27 queries at the credit limit. At five lanes (Q = 28) the
credits and wrap runs pass (45 queries at the limit), and the stream run
fails as the specification says it must: 0.8915 of L/8, which is the
accumulators' 8/9, with ``qry_tready`` low in 3,119 cycles. Its burst hold
is 35 cycles there too.

These copies carried the depth rule's first form, CREDIT_HOLD = 31 + L. The
burst hold of 35 at every lane count measured here replaced it with
CREDIT_HOLD = 35, which gives Q = 17 at three lanes and 27 at five and leaves
four lanes at 22. The three- and five-lane copies were not run again.

A variant of the stream run that was not kept held the reducer after a burst
of 2L queries followed by a stream at L/8, from the edge at which it could
start the burst's first query. STALLS first rose at a pause of 14 cycles at
four lanes (Q = 22) and of 12 at three lanes (Q = 16).

Checks seen failing
-------------------

Each check was run once on a bad input, either a copy of the RTL damaged in
one place or a fault of the bench's own model selected by ``+inject``, which
only this test uses.

.. list-table::
   :header-rows: 1

   * - bad input
     - runs that failed
     - failing checks
   * - Q = 21
     - stream, credits
     - ``qry_tready`` low in 885 cycles of the stream, STALLS 0x375, 35
       queries at the credit limit
   * - Q = 15
     - stream, credits
     - 0.9294 of L/8, ``qry_tready`` low, STALLS, 29 queries at the limit
   * - lanes' query and partial pointers without the wrap at Q
     - all four
     - wrong scores from the 15th or 23rd query on, and a hang caught by the
       drain timeout in one wrap run
   * - reducer's descriptor pointers without the wrap at Q
     - all four
     - wrong tags, match counts and scores
   * - each close of a lane taking two cycles
     - stream
     - holds of 43 cycles in the burst and 68 in the stream, 0.6687 of L/8,
       ``qry_tready`` low, STALLS
   * - credit returned one edge later
     - stream, credits
     - STALLS in the paused stream, next query five edges after the first
       score instead of four
   * - score FIFO reserving one slot more than it has
     - all four
     - 37 queries at the credit limit, wrong scores
   * - one spurious credit 800 cycles after reset
     - credits
     - 37 queries accepted, ``qry_tready`` high 121 cycles into the 400 that
       hold the queries
   * - ELEMENTS and QUERIES losing events that meet
     - all four
     - ELEMENTS and QUERIES against the counts of the ports
   * - six lanes
     - all four
     - no open-query depth specified at six lanes
   * - ``+inject=score`` (first expected score off by one bit)
     - all four
     - the score check
   * - ``+inject=count`` (credit limit expected one higher)
     - credits
     - the count check

Sign-off
--------

With the extra bench listed, ``signoff run signoff/sdp.toml --only
design,bench,coverage,mutants -j 4`` passed::

    PASS  design       14 of 14 items passed, 24 s
    PASS  bench        16 of 16 items passed, 368 s
    PASS  coverage     3 of 3 items passed, 368 s
    PASS  mutants      2 of 2 items passed, 465 s

Coverage reached 604 of 604 lines and 293 of 295 branches. The two branches
left are the clamps of the reducer's descriptor read and of the score FIFO's
read, which no pointer value reaches. Mutants were caught 30 of 30, and 20 of
20 in control logic, with 2 proved equivalent and 1 set aside.

Finding on the depth rule
-------------------------

``sdp_top`` takes CREDIT_HOLD = 31 + L, which equals the burst hold of 35
cycles only at four lanes. The burst hold is 35 at every lane count (the
derivation in the specification, and the burst figures above). At three
lanes the rule with 35 gives 17 credits, and the RTL's 16 leave 7.7 cycles of
reducer pause after a burst instead of 8. At five lanes it gives 27 against
the RTL's 28. The four-lane depth of 22 is the same either way. The RTL was
not changed.

Not checked
-----------

- The hold measured from the ports rests on the fixed distance of 3L - 2
  edges from a credit's return to its score. A credit returned late would not
  change the measured hold. The credits run checks the same distance from the
  other side (first score to next acceptance), and it failed on the copy
  with the late credit.
- The three-lane depth of 16 is a power of two, so the wrap at a depth that
  is not one was run only at four and five lanes.
- The bench's figures are for three to five lanes, and it fails at any
  other lane count.
