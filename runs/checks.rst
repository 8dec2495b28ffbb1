Project checks
==============

Six short checks cover the targets that the sign-off command does not
measure. ``make checks`` runs all of them, on the final layout where they
read one, and fails if any one fails. Each check also has a self-test,
``make check-NAME-selftest``, which damages a copy of its input in
``build/checks/selftest`` and passes only when the check fails on that copy.
``make check-selftests`` runs all six.

.. list-table::
   :header-rows: 1

   * - target
     - what it measures
     - damaged copy
   * - ``check-xreset``
     - four-state simulation from an unknown start, both resets at 16 ns with
       both clocks running; ``qry_tready``, ``ld_tready``, ``sc_tvalid`` and
       ``cfg_ack`` known in every cycle, idle after reset, and ``qry_tready``
       high after a write of ENABLE; on the RTL and on ``NETLIST`` when given
     - RTL with the reset of the score output's valid register removed
   * - ``check-probe-loop``
     - OpenSTA at the slow corner with the final netlist and SPEF and
       ``constraints/func.sdc``, clocks propagated: worst setup slack from
       each lane's registers to its index SRAM's ``addr_in`` pins, and from
       its 64 read-data registers alone; writes ``build/checks/probe_loop.txt``
     - constraints with the core period cut to 600 ps (700 ps until release
       1.1; on route-22 at 700 ps the loops kept +27.4 ps, so the self-test
       failed and the cut was deepened)
   * - ``check-vt``
     - share of each threshold flavour among the standard cells of the final
       netlist, fill, tap and decap cells left out; SLVT at most 35%
     - netlist with every RVT and LVT cell renamed to SLVT
   * - ``check-floorplan``
     - aspect, utilization now and at the start, pin edges, SRAM order,
       orientation, row and halo, reset synchronizers, scan chains traced
       through the SI pins, and signal layers of ``LAYOUT`` (the placed DEF
       by default) and of the flow's settings
     - DEF with ``cfg_ack`` moved to the north edge, lane 1's index SRAM
       turned to N and one scan flop's SI pin cut
   * - ``check-scan``
     - scan shift at 10 ns on both clocks through all 16 chains at once, each
       chain's length and inversion traced from the netlist
     - netlist with one scan flop's SI pin left open
   * - ``check-wraps``
     - the testbench's ``wrap`` test on the RTL, with the five counters of the
       register block and the bench's model preset together to FFFFFFFD and
       to 0000FFFD after a load (``checks/counter_preset.sv``, bound into the
       bench from outside, since the sign-off testbench may not reach inside
       the design); every register read equals the model, and every counter
       carries past its upper half
     - preset with the model's LOADS one above the register's

The targets of ``check-floorplan`` and ``check-vt`` are in
``checks/targets.tcl``.

Results on the final layout
---------------------------

The first final layout, from an early netlist, passes every check.

.. list-table::
   :header-rows: 1

   * - check
     - final layout
     - damaged copy
   * - ``check-xreset``
     - pass, RTL and ``final.v``: 0 unknown in 257 core and 64
       configuration samples
     - fail: ``sc_tvalid`` unknown from 16 ns on, 244 errors
   * - ``check-probe-loop``
     - pass: lane 0 193.2 ps, lane 1 205.4 ps, lane 2 71.8 ps, lane 3
       214.8 ps
     - fail: all four lanes negative, lane 3 at -85.2 ps
   * - ``check-vt``
     - pass: SLVT 2.3%, LVT 8.1%, RVT 89.7% of 52,435 cells
     - fail: SLVT 100.0%
   * - ``check-floorplan``
     - pass on ``place.def`` and ``final.def``: aspect 1.3987, start
       55.96%, now 65.5% (final), 14,875 of 14,881 flops on 16 chains of 986
       to 987 flops on ``clk`` and 75 on ``cfg_clk``, 6 synchronizer flops
       off the chains, signal wires on M1 to M7
     - fail on a copy of ``place.def``: pins, SRAM orientation and scan
       (chain 15 open after 54 flops, 21 flops on no chain)
   * - ``check-scan``
     - pass on ``final.v`` and ``place.v``: every chain delivers its pattern
       after exactly its length
     - fail: chain 4 stops after 530 flops and delivers 0 of 585 bits

The lane 2 probe loop has the least margin, 71.8 ps, with its worst path
from a key register through the compare to ``addr_in[0]``.

On the layout of the frozen RTL with the slew margin (route-3), ``make
checks`` passed again:

.. list-table::
   :header-rows: 1

   * - check
     - route-3
   * - ``check-xreset``
     - pass, RTL and ``final.v``
   * - ``check-probe-loop``
     - pass, worst lane 3 at 152.1 ps
   * - ``check-vt``
     - pass: SLVT 2.3%, LVT 9.1%, RVT 88.6% of 52,177 cells
   * - ``check-floorplan``
     - pass on ``final.def``
   * - ``check-scan``
     - pass, every chain shifts its length

On layout route-14 ``make checks`` passed in the build of a clean checkout
of release 1.0 (run signoff-10): ``check-probe-loop`` worst lane 0 at
269.0 ps, ``check-vt`` SLVT 2.6%, LVT 9.1% and RVT 88.3% of 48,685 cells, and
``check-wraps`` on the RTL:

.. code-block:: text

   from fffffffd: ELEMENTS 00000024 MATCHES 00000024 QUERIES 00000024 LOADS 00000000 STALLS 00000372
   from 0000fffd: ELEMENTS 00010024 MATCHES 00010024 QUERIES 00010024 LOADS 00010000 STALLS 00010372
   check-wraps PASS: every counter carried past its upper half and matched the model

On the damaged preset it failed as it must:

.. code-block:: text

   1639.360 ns ERROR round 0 after the preset, LOADS: register 7 reads 0000fffe, expected 0000ffff
   check-wraps FAIL: a counter off the model, a count that did not carry, or a run that did not finish

Release 1.2
-----------

On the layout of release 1.2 (route-22), with ``CORE_PERIOD_PS`` at 909,
``make checks`` passed, and ``make check-selftests`` passed once two damages
were mended. The probe-loop self-test first passed its damaged copy, because
the loops kept +27.4 ps at 700 ps, so the cut is now 600 ps. The floorplan
damage looked for a ``PLACED`` pin, and the pins are now ``FIXED`` by the
floorplan's table, so it moved no pin and stopped; it now takes either.

.. code-block:: text

   check-xreset PASS: no control output unknown after reset, RTL and build/layout/final.v
   check-probe-loop PASS (build/checks/probe_loop.txt), worst: lane 1 236.4 ps
   VT PASS: SLVT 0.9% of 40793 standard cells, limit 35%; LVT 15.5% (6316), RVT 83.6% (34097), SLVT 0.9% (380)
   check-floorplan PASS (build/layout/final.def)
   check-scan PASS: every chain of build/layout/final.v shifts its length, inverted as traced
   check-wraps PASS: every counter carried past its upper half and matched the model
   FAIL pins         sides north 132 south 110 west 133; 1 misplaced: cfg_ack on north, wants south
   FAIL sram_orient  fakeram_256x64 R180, fakeram7_256x32 MX; 1 wrong: g_lane[1].u_lane.u_index.u_macro R0
   check-probe-loop ... on a damaged copy: FAILED as it must, self-test PASS

Limits of the checks
--------------------

* The simulations run without cell timing. The platform models only its RVT
  cells, so the LVT and SLVT cells take the RVT models under their own
  names. The SRAMs are the behavioural models of ``tb/``.
* The probe loop rests on the SRAMs' typical view and is an estimate. The
  SRAM's setup time is taken from its view as it is, without the 10% derate,
  which the constraints apply to its delays only.
* Utilization now is reported and bounded only by the core. The halo of
  1.08 um is the floorplan's own choice, which the specification does not
  give.
* On a placed DEF the layer check reads the flow's router settings and the
  pins, since there are no wires yet.
* A synchronizer's first stage is recognized only where its D pin is driven,
  through buffers or inverters alone, by a flop of the other clock.
* The counter wraps are checked on the RTL only, since the flat netlist has
  no counter to preset, and only through the one bound preset. The counts
  from zero to the preset are not simulated.
