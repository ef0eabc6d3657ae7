Trial top-strip-1: a wider east strip at the top
================================================

Clean-5's top did not get through its global route, at af3031e or at e90ec54
(``runs/clean-5.rst``). In both, the incremental route after the first hold round ran
for hours, and a fresh route of the same legalized database left all its overflows
vertical and in the east strip. That strip was 11.0 um wide, the least that the
floorplan gives a strip (``MIN_STRIP_LOGIC`` of 8 um and the halo), and it carries
every north-south route of the east side's logic and of its 586 pins.

The trial sizes the strips with ``STRIP_UTILIZATION`` 0.30 and ``WEST_SHARE`` 0.40
in place of 0.50 and 0.65, which gives a west strip of 26.9 um (26.6 before) and an
east strip of 17.2 um. The outline grows from 187.97 x 389.07 um (73,136 um2) to
194.45 x 389.07 um (75,656 um2), under the limit of 78,000 um2. The top's global route
also takes M2 and M3 at adjustments of 0.45 and 0.3 (0.6 and 0.45 before), since a
fresh route with those values ended with 9 overflows where the stage's values had not
ended after 35 minutes.

The trial ran in a scratch clone on a copy of clean-5's build, so the slice's stages
are clean-5's and the top ran from its floorplan, at the flow's pinned thread counts.
Its first global route stopped in the first round's legalization (DPL-0036): the
resizer's wire bound of 150 um had put ``wire12556`` at (107.8, 387.2) um, in the
middle of the north channel, on one of the plan's channel nets. Those nets run 155 um
between the mouth buffers, and a buffer in a channel has no row within the
legalizer's reach. With the bound at 160 um the stage ran through. The three settings
were committed as 7a241f8, and the scratch clone was brought to that commit, whose
content it already had, before its route started.

.. list-table:: Top stages, east strip of 11.0 um (e90ec54 on clean-5's build) against 17.2 um (top-strip-1, 7a241f8)
   :header-rows: 1

   * - Figure
     - 11.0 um
     - 17.2 um
   * - placement repair: setup SS, hold FF (ps), cells, utilization
     - +36.7, -31.4, 16,079, 81.5%
     - +47.3, -31.7, 16,052, 78.7%
   * - clock tree: crossing clock nets given mouth buffers
     - 8
     - 5
   * - clock tree: balance buffers, hold buffers
     - 3,714, 889 (RSZ-0064)
     - 2,272, 4,802
   * - clock tree: setup SS, hold FF (ps)
     - +5.9, -15.7
     - +18.1, -6.1
   * - clock tree: core_clk mean latency, skew, port skew at SS (ps)
     - 589.7, 107.6, 60.8
     - 518.9, 113.3, 55.4
   * - clock tree: cells, utilization
     - 27,703, 82.9%
     - 23,906, 79.7%
   * - global route: run time
     - stopped after 2 h 26 min in round 1's incremental route
     - 405 s (two rounds)
   * - global route: wire buffers, hold buffers
     - 416, 15 before the stop
     - 275 in 183 nets, 891 and 6
   * - global route: overflow, setup SS, hold FF (ps)
     - -
     - 0, +2.1, +8.0
   * - global route: core_clk port skew SS (ps), cells, utilization
     - -
     - 61.5, 26,500, 80.1%

Utilization here counts the slices and SRAMs, so the strips themselves stay far
below it. The core_clk port registers lie 61.5 ps apart at SS after the global route,
over the routed repair's limit of 48 ps, which that stage retaps and delays.

The top's detailed route started at 02:49 UTC on the trial's global route database,
at 12 threads. Its first four passes left 5,926, 1,451, 1,090 and 102 violations and
ended at 04:21 UTC (clean-2's route of the old floorplan: 7,864 after its first pass).
The run was stopped at 04:31 UTC in the fifth pass (81 violations at 90% of it), at the session's landing time.
The route stage writes its database only at its end, so it runs again from the global
route's database; the routed figures, the repairs and sign-off are not reached.

.. figure:: units-top-strip-1-gr.png

   The trial's global route database, drawn by ``flow/unit_picture.py``
   (``--stage "global route"``): standard cells by unit, SRAMs outlined. The egress
   lanes keep to the slices' side of the wider east strip, which leaves its tracks to
   the north-south routes.
