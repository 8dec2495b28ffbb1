Synthesis and the lane count
============================

The RTL at commit 588756a was synthesized with ``make synth`` at three, four and
five lanes, in mode ``func`` at the slow corner, with LVT, RVT and SLVT cells and
registers kept one to one with the RTL. The counts below decide the lane count,
which the requirements set to the one nearest 48,000 cells in the finished
layout.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - lanes
     - cells
     - registers
     - cell area (um2, SRAMs aside)
     - SLVT share
   * - 3
     - 33,190
     - 11,356
     - 5,535
     - 3.6%
   * - 4
     - 43,823
     - 14,881
     - 7,239
     - 3.7%
   * - 5
     - 54,269
     - 18,539
     - 8,994
     - 3.3%

Each lane adds about 10,500 cells. The counts include the six, eight or ten SRAM
macros. The rest of the cells are RVT (56%) and LVT (40%).

The first routed run of the layout flow took a four-lane netlist of 43,213
cells to 51,227 cells, tap and fill cells aside, after the clock tree, timing
repair and 4,746 hold buffers. That is a growth of 8,014 cells, or 18.5%. At
that rate the lane counts give these totals:

.. list-table::
   :header-rows: 1

   * - lanes
     - after layout, measured growth
     - after layout, planned growth of 10,000
   * - 3
     - about 39,300
     - 43,190
   * - 4
     - about 52,000
     - 53,823
   * - 5
     - about 64,300
     - 64,269

By the measured growth four lanes are nearest 48,000 (4,000 above it against
8,700 below it at three lanes), and four lanes are kept. By the planned growth
of 10,000 cells, three lanes would be slightly nearer (4,810 below against 5,823
above). The measured figure rests on a routed layout and is taken instead.

Four lanes by unit
------------------

A second run with the units kept apart (``make synth-units``) gives the count
of each unit. Its total, 43,793, is within 0.1% of the flat netlist's.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - planned
   * - lanes, 4 x 7,518 (SRAMs included)
     - 30,072
     - 22,000
   * - reduction
     - 7,345
     - 7,500
   * - score output
     - 3,331
     - 1,500
   * - query input and dispatch
     - 867
     - 1,500
   * - loader
     - 767
     - 2,500
   * - registers and register port
     - 1,380
     - 2,500
   * - top level
     - 31
     -

The lanes exceed the plan because of their FIFOs. The partial FIFO holds 32
entries of 48 bits, so its flops alone are 1,536 a lane, 41% of all registers
at four lanes. The query FIFO adds 256 flops a lane.

Timing after synthesis
----------------------

The synthesis estimate, which counts wires, the clock tree and port buffers,
met the 1,000 ps clock with 4 ps to spare. Static timing of the netlist with
the functional constraints (ideal clocks, no wire load, 5% derates, 30 ps of
uncertainty) gives a worst setup slack of +94.8 ps and no failing endpoint.
The worst path of each unit:

.. list-table::
   :header-rows: 1

   * - unit
     - slack (ps)
     - path
   * - reduction adder
     - +94.8
     - alignment shift to leading-zero count, ``u_reduce.g_chain[1].u_add``
   * - lane adder
     - +102.4
     - product FIFO read pointer to alignment shift, lane 1
   * - lane multiplier
     - +103.3
     - first stage to product, lane 1
   * - score output
     - +115.5
     - ``sc_tready`` to ``sc_tdata``
   * - loader
     - +130.4
     - ``ld_tvalid`` to the write count
   * - search
     - +142.7
     - search key to match decision, lane 0
   * - probe loop
     - +322.0 to +370.7
     - into the index SRAMs' ``addr_in``

A timing of the same netlist with wires estimated from fan-out and without the
buffers that layout adds gives -122.7 ps. The 194 nets that drive many register
pins, such as the adder stage's special value, are left for layout to buffer.

Constraints
-----------

``check_setup`` is clean on the four-lane netlist in mode ``func``, and the
constraints read again with ``clock_tree_built`` set, as sign-off reads them.
In mode ``shift`` OpenSTA reports 7,000 unconstrained endpoints: a clock gate
whose test enable is held at 1 passes no rising edge in OpenSTA, so the
registers behind the gates are unclocked there. Sign-off times them: its early
run on the same netlist (``signoff run signoff/sdp.toml --early
build/synth/sdp.v``) passed the checks sdc, constrained and exceptions in both
modes at all three corners, with no unconstrained endpoint in either mode. It
notes that the two resets are timed by their bound alone, as intended.

Equivalence
-----------

``make equivalence`` proved the four-lane netlist equal to the RTL in about 25
seconds. The reference then had open values where ``sdp_score_out`` read its
13-entry memories with a pointer that could pass the last entry, and these
were compared as don't-care. Before that setting the check ran 13 minutes and
ended without a verdict. The frozen RTL clamps that pointer, so the read has
no open value left.

The routed netlist that the layout flow made from this synthesis, with its scan
chains stitched, clock tree and hold buffers, also proved equal to the RTL, in
18 seconds (``make equivalence EQUIV_NETLIST=build/layout/final.v
EQUIV_SCAN=1``). That job holds ``scan_en`` at 0 and leaves the scan outputs
out of both designs.

Release 1.1
-----------

Release 1.1 sizes the credits, each lane's query and partial FIFOs and the
reducer's descriptor FIFO by the open-query depth Q that ``sdp_top``
derives from the lane count (Beihai-SDP specification, section Flow
control), and admits the small cell sizes that the run record Small cell
sizes admitted supports. The frozen RTL of release 1.1 was synthesized with
``make synth`` at three, four and five lanes with that cell list.

.. list-table::
   :header-rows: 1

   * - lanes
     - Q
     - cells
     - registers
     - cell area (um2, SRAMs aside)
     - SLVT share
   * - 3
     - 17
     - 26,006
     - 8,566
     - 3,886
     - 4.1%
   * - 4
     - 22
     - 36,559
     - 12,461
     - 5,566
     - 3.8%
   * - 5
     - 27
     - 49,273
     - 17,044
     - 7,529
     - 4.2%

At four lanes this is 7,264 cells, 2,420 registers and 1,673 um2 (23%) less
than release 1.0's netlist. The flops of every FIFO that Q sizes were
counted in each netlist and equal the depth times the entry width, with
pointers of ceil(log2 Q) bits, so the depth is carried through at each
allowed lane count:

.. list-table::
   :header-rows: 1

   * - FIFO (entry bits)
     - 3 lanes, Q = 17
     - 4 lanes, Q = 22
     - 5 lanes, Q = 27
   * - query FIFOs, L x Q x 8
     - 408
     - 704
     - 1,080
   * - partial FIFOs, L x Q x 48
     - 2,448
     - 4,224
     - 6,480
   * - descriptor first lane, Q x log2 L
     - 34
     - 44
     - 81
   * - descriptor tag, Q x 16
     - 272
     - 352
     - 432
   * - score FIFO, (3L + 1) x 32
     - 320
     - 416
     - 512
   * - credit count bits
     - 5
     - 5
     - 5

The estimate met the 1,000 ps clock with 2, 6 and 2 ps to spare. The
four-lane netlist is the one that the layout of release 1.1 was built from.

Not run
-------

Synthesis at the fast corner, and timing with the mode ``shift`` constraints
on a netlist with scan, were not run.
