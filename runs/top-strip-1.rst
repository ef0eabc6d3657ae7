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

The top's detailed route first started at 02:49 UTC on the trial's global route
database, at 12 threads, and was stopped at 04:31 UTC in its fifth pass, at the
session's landing time. The route stage writes its database only at its end, so it ran
again from the same global route database at 05:19 UTC, with the scratch clone brought
to 86e9eb5 (records only since 7a241f8, so every stage input the same). It took the
same course (5,926, 1,451, 1,090 and 102 violations after the first four passes) and
ended with none after its eighth (8,226 s). The routed repair (7,725 s) and the local
repair followed in the same ``make top-final``.

.. list-table:: Top stages after the global route (top-strip-1)
   :header-rows: 1

   * - Figure
     - detailed route
     - routed repair
   * - setup SS, hold FF, hold SS (ps)
     - -20.9, -2.2, +5.4
     - -7.4, +4.5, +14.5
   * - core_clk skew, port skew at SS (ps)
     - 117.8, 59.1
     - 89.2, 44.3
   * - ring_clk skew, port skew at SS (ps)
     - 86.7, 37.3
     - 87.1, 37.3
   * - cells, utilization
     - 26,500, 80.1%
     - 26,876, 80.1%
   * - router violations after each pass
     - 5,926, 1,451, 1,090, 102, 64, 19, 19, 0
     - 4,119, 2,864, 2,808, 216, 103, 45, 48, 0, 0

Hold at FF fell from +8.0 ps at the global route to -2.2 ps on the routed parasitics,
on the host slave's burst register (``u_host_slave.burst_id[0]_reg``), the same size
of loss as study rc-estimate-1 gives for light nets. The worst setup path at both
routed stages ends on the enable of the write response's clock gate
(``u_write_response.u_b_gate.u_icg``).

The routed repair moved no register to an earlier tap, took 10 balance buffers out of
late leaves and delayed 72 early core_clk port registers, which brought the port skew
from 59.1 to 44.3 ps, under the limit of 48. Its setup repair resized one cell
(-20.9 to +4.2 ps before its route), its hold repair put in 283 buffers and 24 more at
endpoints that it left short, and it routed the whole level again (703 nets changed).
Setup then read -7.4 ps on the same clock gate's enable, so the local repair ran: it
delayed 31 more port registers, took one balance buffer out, resized one cell for
setup (+15.6 ps before its route, worst on ``flag_base_high_plus_one[63]_reg``), put in
22 hold buffers, lifted 632 nets over 100 um to M4 and above, and began to route the
whole level again at 09:47 UTC. That route's first pass left 4,143 violations (the
routed repair's route: 4,119), and it was in its second pass at 10:35 UTC, when the
session landed; the stop ends it. The local repair runs again from the routed
repair's database, which is saved, and the final stage, GDS and the top's sign-off
follow it.

.. figure:: units-top-strip-1-eco.png

   The routed repair's database, drawn by ``flow/unit_picture.py`` (``--stage "routed
   repair"``): standard cells by unit, SRAMs outlined.

.. figure:: units-top-strip-1-gr.png

   The trial's global route database, drawn by ``flow/unit_picture.py``
   (``--stage "global route"``): standard cells by unit, SRAMs outlined. The egress
   lanes keep to the slices' side of the wider east strip, which leaves its tracks to
   the north-south routes.

Slice sign-off with the new floorplan's supply sources
------------------------------------------------------

The wider east strip moves the slice column 0.648 um east, so the top's M7 straps
cross the slice's M6 supply pins 0.270 um further west in the slice's frame.
``make sources`` regenerated the slice's supply sources from the trial's top grid
(78dafec), and the slice's sign-off ran again in the scratch clone on clean-5's slice
database (the same GDS byte for byte), with the lock beside it:
``signoff run signoff/stq_slice.toml --record -j 3``, 22 minutes.

Run signoff-slice-11: **SIGNOFF PASS at stq_slice**, 28 checks passed (lock among
them), setup +6.1 ps at SS, hold +7.5 ps at FF, IR drop 0.299% (2.09 mV), power
17.95 mW at the workload, 18,996 timed endpoints. Its figures are in
``runs/signoff.csv``. The top's sign-off run has not been made.
