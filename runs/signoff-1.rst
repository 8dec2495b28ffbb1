First full sign-off
===================

The first routed layout (run route-1, netlist of 43,815 cells at four lanes)
went through the whole sign-off command in about 22 minutes at eight cores.
Setup, hold, clocks, routing, DRC, LVS, IR drop, power, the testbench on RTL
and netlists, coverage and mutants passed. Four checks failed::

    FAIL  structure    fail unread_input: 32 unread inputs not listed under [[allow]] what = "unread_input": ld_tdata[112], ...
    FAIL  electrical   fail port_buffers: 148 ports meet logic with no buffer or pad between: cfg_ack, cfg_addr[0], ...
    FAIL  crossings    fail unlisted/func: 1140 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous) to
                       u_cfg_reset.stages[0] (cfg_clk), rst_n (asynchronous) to u_score_out.taken (clk), ...
    ERROR record       runs/signoff.csv has no row for sdp

Diagnosis and fixes:

* The 32 unread inputs are bits 63:48 of each of the two list entries in a
  load beat, which the list format leaves unused. They are listed under
  ``[[allow]]`` with that reason.
* The placement stage left the ports on logic cells. It now runs
  ``buffer_ports`` on inputs and outputs before electrical repair, which
  added 220 input and 116 output buffers.
* The crossings were not yet listed. The request and acknowledge levels are
  synchronizers, the held request and read data are qualified by them, the
  reset ports enter their own synchronizers, and the raw core reset, which
  forces the stream handshakes low at once, is listed as ``other`` with its
  reason.
* The record needs a committed ``runs/signoff.csv`` from a passing run.

Figures of the run that later runs are compared with:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +49.6 ps
   * - hold slack, func, FF
     - +8.2 ps
   * - clock-pin slew at TT
     - 36.0 ps
   * - clock skew
     - 17.1 ps
   * - static IR drop
     - 1.17%
   * - power on the workload
     - 50.6 mW
   * - lines and branches covered
     - 100%, 100%
   * - mutants caught, all and control
     - 96.7%, 100%
   * - throughput against L/8
     - 1.0026
   * - DRC markers outside the stock rules
     - 0
