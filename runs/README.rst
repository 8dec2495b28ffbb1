Runs
====

Each row is a run of the layout flow that decided something. Timing is at the
slow corner in mode ``func``, before the clock tree with ideal clocks, and rests
on the SRAMs' typical view, so every slack is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - place-1
     - placement
     - +46.4
     - 0
     - not run
     - 0
     - not run
     - 8,350
     - `Grid pitch and first placement <place-1.rst>`_
