Early sign-off of the placement
===============================

The early sign-off run read the placed layout of the four-lane netlist (46,535
cells, core 169.18 x 120.96 um) with ideal clocks and no parasitics, in both
modes and at both corners::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 7 s
            note: only taps were judged, by the rows and by the 46535 of 46535 cells that lie on one
    PASS  constrained  19 of 19 items passed, 140 s
            note: timed by set_max_delay alone, with no port budget: cfg_rst_n, rst_n
    PASS  exceptions   3 of 3 items passed, 140 s
    PASS  sdc          21 of 21 items passed, 140 s
    SIGNOFF PARTIAL sdp (not signed off): 5 passed

The tap rule passes in the channels. At 17.2 um the channel rows are longer
than the 14 um below which the stock tap command skips a row, so each of them
got its end caps and taps from that command, and the floorplan's own pass for
short rows found none to fill. No tap was added by script.

The run took 2 minutes 21 seconds. Slack, clocks, routing and the decks were
not judged, since an early run leaves them out.
