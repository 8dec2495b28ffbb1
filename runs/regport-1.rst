Register port testbench at 0.909 ns
===================================

The 1.1 GHz grade runs ``clk`` at 0.909 ns against the 4.0 ns ``cfg_clk``, a
ratio of 4.4. The locked testbench plans its register accesses with the ratio
rounded to a whole number, so its register and reset runs pass only at
1.0 ns and stay there. A second testbench of the same top,
``tests/sdp_regport_tb.sv``, covers the register port at the grade's period.
It is listed as an extra bench with the runs ``+seed=1`` to ``+seed=4`` in
both sign-off configurations, so it counts for coverage and mutants.

The bench sets its own core period (0.909 ns, 0.455 ns high and 0.454 ns
low, so that the period is exact at the 1 ps resolution) and reads
``+core_ns`` only, so the ``+period_ns=1`` that the sign-off command appends
changes nothing. ``cfg_clk`` starts at a phase drawn from the seed.

How an access is timed
----------------------

Nothing in the bench assumes a whole-number ratio. It records the time of
every ``clk`` edge and models both reset synchronizers from the ports, as
Beihai-SDP interface, sections Registers and Resets, gives them. A request
is raised at a falling ``cfg_clk`` edge, and the bench notes the rising edge
that registers it (the first one at which the front end is out of reset).
Its usual edge is the fourth ``clk`` edge after that one. When the
registering edge comes less than 0.1 ns before a ``clk`` edge, the next edge
is accepted too, since the synchronizer may take such a level one edge
later. A request whose usual edge falls after the synchronized core reset
takes effect is performed at the third edge after the release, or at its
usual edge if that is later.

Two port signals show the performed edge p exactly. After a write of ENABLE
= 1, ``qry_tready`` must rise at edge p + 1, and a held element is taken at
p + 2. While ENABLE is 0 and an element is offered, STALLS counts at every
edge, so a read returns the count of the edges after the last CLEAR and
before p. Every other read is compared with the register model, whose
LIST_LEN clamp, list load and LOAD_ERROR rule follow the reference model.
Every acknowledge must come after the edge that performs its access.

What a run does
---------------

.. list-table::
   :header-rows: 1

   * - step
     - stimulus
     - checks
   * - power-up
     - both resets from time zero for 16 to 22 ns, released in either
       order, then an ENABLE write raised in the first ``cfg_clk`` cycle
       after the release
     - its edge through ``qry_tready``, ID, every register
   * - writes
     - CTRL with unused bits, ENABLE, CLEAR and all ones; LIST_LEN of 0, 1,
       511, 512, 513, 1024, 1025, 0xFFFFFFFF and two random values; writes
       to ID, the counters, STATUS without bit 0 and registers 9, 63 and
       one between
     - each value read back, every ENABLE change to the edge, no effect of
       the ignored writes, 0 from unlisted registers
   * - stall and CLEAR
     - ENABLE 0 with one element offered, five rounds of a STALLS read and
       a CLEAR at random ``cfg_clk`` cycles, then ENABLE 1
     - every STALLS read to the edge, the element taken at p + 2
   * - traffic
     - a list of 9 to 48 entries, 10 queries of 1 to 6 elements, a packet of
       6 entries that ends on its second beat, 6 queries on that list,
       writes of 0 to the counters, STATUS writes with and without bit 0
     - every score, every register after each step, LOAD_ERROR kept and
       cleared
   * - CLEAR in quiet
     - CLEAR with all five counters above 0
     - every register
   * - core resets
     - 16 trials against a request in flight: ``rst_n`` falls 0 to 9
       ``clk`` cycles after the request is raised, or the request is raised
       1 to 6 ``cfg_clk`` cycles after ``rst_n`` falls; the request writes
       ENABLE, writes LIST_LEN or reads LIST_LEN; queries in flight in four
       trials
     - the request acknowledged, performed at its usual edge and cleared
       when that edge is at or before the third edge after the fall, else
       performed once at the edge given above; every register
   * - configuration resets
     - 16 trials: ``cfg_rst_n`` falls from 4 cycles before to 11 cycles
       after the cycle in which the request is raised, the requester drops
       ``cfg_req`` during the reset, and the next request is raised in the
       first cycle after the release
     - ``cfg_ack`` low from the fall and never high for the cut request, the
       request performed exactly when it was registered at or before the
       third edge after the fall, the next request registered at the fourth
       edge after the release and its edge through ``qry_tready``; every
       register
   * - both resets
     - two trials with the falls up to 10 ns apart in either order
     - the first access to the edge, every register
   * - end
     - a list of 20 entries and 6 queries
     - every score, every register

Each reset is at least 16 ns long, and each reset pin changes away from its
own clock's edges, at a random offset against the other clock.

Runs
----

Built with Verilator (``--binary --timing``) as the sign-off command builds
a bench, on the RTL of commit 637da8c, in which the arithmetic is rebalanced
for 1.1 GHz. Each run makes 544 accesses in about 28 us of simulated time
and takes 0.3 to 0.45 s.

.. list-table::
   :header-rows: 1

   * - run
     - ``cfg_clk`` phase
     - accesses checked to the edge
     - registered close before a ``clk`` edge
     - result
   * - ``+seed=1``
     - 1.529 ns
     - 74
     - 59
     - BENCH PASS
   * - ``+seed=2``
     - 3.073 ns
     - 74
     - 64
     - BENCH PASS
   * - ``+seed=3``
     - 3.597 ns
     - 74
     - 62
     - BENCH PASS
   * - ``+seed=4``
     - 3.609 ns
     - 74
     - 67
     - BENCH PASS

Lines from ``+seed=2``::

    seed 2 clk 0.909 ns cfg_clk 4.000 ns, cfg_clk phase 3.073 ns
    power-up: core released at edge 23, first access performed at edge 39
    CLEAR 2 registered 0.022 ns into a clk cycle, performed at edge 3437
    core reset 2: kind 2, rst_n fell 0.723 ns after a cfg_clk edge, usual edge 8959, reset 8959 to 8980, performed at edge 8959 and cleared
    core reset 12: kind 0, rst_n fell 1.422 ns after a cfg_clk edge, usual edge 15133, reset 15120 to 15141, performed at edge 15144
    core reset 14: kind 2, rst_n fell 0.815 ns after a cfg_clk edge, usual edge 16462, reset 16440 to 16460, performed at edge 16463
    configuration reset 1: kind 1, shift -3, cfg_rst_n fell 0.464 ns into a clk cycle, request not registered
    configuration reset 2: kind 2, shift -2, cfg_rst_n fell 0.185 ns into a clk cycle, request registered, usual edge 18935
    accesses 544 (74 checked to the edge, 64 registered close before a clk edge), CLEARs 9
    resets: core 16, configuration 16, both 3
    BENCH PASS

The kinds are 0 for an ENABLE write, 1 for a LIST_LEN write and 2 for a
LIST_LEN read, and the reset edges are those at which the synchronized reset
takes effect and releases. In every seed the core reset trials reach all three outcomes: the request
performed and then cleared by the reset (7 or 8 trials), performed at the
third edge after the release (7 or 8), and performed at its usual edge after
the release (1). The
configuration reset trials cut the request at shifts of -4 and -3 and let it
through from -2 on, as the interface states.

Seeds 5 to 60 pass as well, and so do seeds 1 to 8 with ``+core_ns=1.0``,
where the ratio is 4. The same four runs pass in the four-state simulator (the simulator of
``tools/checks.mk``, RTL with the kit's cell models, one seed per run, exit
status 0), at the phases 1.462, 3.094, 2.063 and 0.954 ns that its own
random numbers draw.

Checks seen failing
-------------------

Each copy of the RTL, under ``build/``, differs from the RTL in one place and
was run with all four seeds.

.. list-table::
   :header-rows: 1

   * - damaged copy
     - runs that failed
     - first failing checks
   * - each register port synchronizer cut to one flop (``sdp_sync``)
     - all four
     - ``qry_tready`` one edge early after the power-up ENABLE write (edge 46
       for 47 in seed 1), STALLS reads one count low, the held element
       taken one edge early, core reset outcomes
   * - each synchronizer grown to three flops
     - all four
     - ``qry_tready`` one edge late after ENABLE writes, STALLS reads one
       count high, the held element taken three edges after ENABLE
   * - CLEAR missing MATCHES (``sdp_regs``)
     - all four
     - MATCHES reads 0x1C to 0x25 after the CLEAR in quiet
   * - core reset dropping an acknowledge that is already high
       (``sdp_cfg_port``)
     - all four
     - core reset trials with the access performed before the reset: the
       access repeated after the release (ENABLE rose again, or LIST_LEN
       read 512 instead of 0, or a read returned 0 instead of the old
       value)
   * - the core side taking a request at its first edge after the reset
       (``sdp_cfg_port``)
     - all four
     - core reset trials with the request waiting for the release:
       ``qry_tready`` rose one edge early (edge 7804 for 7805 in seed 1)

The synchronizer cut to one flop also failed in the four-state simulator
with seed 1, at the same first check.

Sign-off
--------

With the bench listed, ``signoff run signoff/sdp_1g1.toml --only
design,bench -j 4`` passed on the same RTL::

    PASS  design       14 of 14 items passed, 24 s
    PASS  bench        16 of 16 items passed, 166 s

The bench check runs only the design's own bench, at design.json's 1.0 ns,
so this bench does not run in it. It runs in coverage and mutants, and
``signoff run signoff/sdp_1g1.toml --only coverage,mutants -j 4`` passed
with all four of its runs printing BENCH PASS in the coverage build and in
the mutants' runs with no mutant::

    PASS  coverage     3 of 3 items passed, 412 s
    PASS  mutants      2 of 2 items passed, 565 s

Coverage reached 611 of 611 lines and 298 of 300 branches, and the mutants
were caught 30 of 30 and 20 of 20 in control logic. The locked bench caught
each of them first, so these figures do not measure this bench.

Not checked
-----------

- The latency of the acknowledge is not given by the interface, so it is
  checked only to come after the access and within 60 ``cfg_clk`` cycles.
- The interface gives the edge at which ``qry_tready`` rises after ENABLE = 1
  but not the edge at which it falls after ENABLE = 0. The bench accepts the
  edge of the write or the one after it.
- The window in which a request may be taken one edge later is the bench's
  choice of 0.1 ns, since the interface does not give one. Inside it both
  edges pass, about one access in nine.
- Counters other than STALLS are read only when the engine is quiet, so a
  CLEAR or a read meeting their events, and a LOAD_ERROR clear meeting a new
  error, are left to the locked testbench at 1.0 ns. So are counter carries
  and wraps.
- The reads across a core reset read LIST_LEN only, not a counter that the
  three edges before the reset can still move.
- No request is in flight in the trials with both resets, and no reset meets
  a list load.
- Reset pins change only away from their own clock's edges, so the reset
  synchronizers are not exercised close to an edge.
- The bench was run at four lanes and on the RTL only, not on a netlist.
