Clean run clean-5 (the design with the completion engine's hold registers)
==========================================================================

Clean-5 is ``make signoff`` in a fresh clone with an empty build folder under
``/var/cache``, at the flow's pinned thread counts. It started at 18:09:06 UTC on
2026-12-24 at fc3ccd8 and was brought forward at 18:40 to af3031e, during the slice's
detailed route. The commits between them change only the bench, its list of runs and
the documents, which no stage of the flow reads, so every stage of the run has the
inputs of af3031e. It is the first run with the completion engine's hold registers
(2795d47) and the global route's tightened port budgets (fc3ccd8). The project's CI ran
beside it for 15 minutes during the slice's route.

The machine is faster than clean-4's: the same slice stages took about half as long
(detailed route 84 min against 200 min), and placement repair and the clock tree gave
clean-4's figures exactly.

Slice stages
------------

.. list-table:: Slice stages of clean-5 (af3031e, flow's own timer; routed stages on extracted parasitics)
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - core_clk port skew SS (ps)
     - Cells
     - Utilization (%)
     - Run time
     - Ended (h:mm from start)
   * - synthesis
     - -
     - -
     - -
     - -
     - -
     - 14 s
     - 0:00
   * - global placement
     - -
     - -
     - -
     - -
     - -
     - 84 s
     - 0:02
   * - placement repair
     - +107.3
     - -0.2
     - -
     - 15,679
     - 49.7
     - 47 s
     - 0:03
   * - clock tree
     - +13.4
     - +3.4
     - 20.4
     - 20,451
     - 53.2
     - 131 s
     - 0:05
   * - global route
     - +0.2
     - +8.0 (port budgets 8 ps tighter)
     - 20.0
     - 20,964
     - 53.5
     - 232 s
     - 0:09
   * - detailed route
     - +6.7
     - +0.2
     - 19.3
     - 20,964
     - 53.5
     - 84 min
     - 1:32
   * - routed repair
     - +6.5
     - +7.5
     - 19.0
     - 21,039
     - 53.6
     - 52 min
     - 2:25
   * - local repair
     - +6.5
     - +7.5
     - 19.0
     - 21,039
     - 53.6
     - 43 s
     - 2:26
   * - final
     - +6.5
     - +7.5
     - 19.0
     - 21,039
     - 53.6
     - 120 s
     - 2:28

The global route's hold repair added 445, 62 and 5 buffers in its three rounds; its
second round first repaired setup (+3.4 to +1.6 ps). The detailed route took 13, 21,
18, 11, 4, 1 and 13 minutes for its seven passes (7,606, 1,078, 930, 56, 11, 11 and 0
violations).

The routed repair read setup +6.7 ps and hold +0.2 ps at FF, and the resizer added 46
hold buffers (it read +8.1 ps after them). Three endpoints that it left under the
margin on the extracted parasitics, all scan inputs (5.8 to 6.8 ps), took one buffer
each. With 75 cells added or resized and legalized (at most 10.5 um of movement), its
whole-level route took five passes: 2,676, 2,622 and 2,617 violations after the first
three (13 to 14 minutes each, nearly all metal spacing on M1 and M2, 1,815 and 794),
then 5 and 0 (11 minutes and 48 s). On its extraction: setup +6.5 ps at SS, hold +7.5
ps at FF and +16.5 ps at SS. The local repair found nothing to repair and kept that
database, and the final stage left the figures as they were. The slice's abstract
gives a core_clk insertion of 264.4 ps over 4,330 registers.

The input ports' hold after the route
-------------------------------------

On clean-4's slice and in trial r1 the detailed route read hold -0.0 to +0.5 ps at FF
on input-port paths that the global route had left at +8.0 ps. The global route now
repairs those paths against budgets 8 ps tighter (fc3ccd8). Trials on the slice at this
flow, from synthesis:

.. list-table:: Global route trials of the slice (hold at FF on the stage's own budgets)
   :header-rows: 1

   * - Trial
     - Change
     - Hold buffers per round
     - Setup SS (ps)
     - Hold FF (ps)
   * - g2
     - port budgets 8 ps tighter during repair, the SDC read again at the end
     - 442, 72, 20
     - -8.9
     - +8.0
   * - g2, read-back only
     - the SDC read again after the stage's estimate, on the unchanged database
     - -
     - +4.7 (from +10.3)
     - +8.0
   * - g2, without the read-back
     - as g2, reported on the tightened budgets
     - 442, 72, 20
     - -5.5
     - +8.0
   * - g3
     - a round repairs setup first when it is missed
     - 442, 72, 20 and a setup round
     - +9.7
     - +8.0

In g2 the hold buffers that crowded the west edge lengthened the crec_ready port path to
the track's record gate (+10.5 to -5.5 ps); g3's setup round mended it. Reading the SDC
again after the stage's estimate chooses another reference pin and moves every port
budget, so it was dropped.

On clean-5's route the worst input-port path at FF ends at
``u_read.post_bank_reg/D`` at +10.1 ps, against -0.0 ps in trial r1, so the port paths
are mended. The route still reads +0.2 ps at FF, now on scan shift paths between
neighbouring registers (``u_output.buffer_data[46]_reg/SI`` +0.2 ps,
``fetch_seq[4]_reg/SI`` +1.2 ps, nine more under the floor of 6 ps), which the global
route had left at +8.0 ps or more. So these short nets also lose about 8 ps from the
global route's estimate to the extraction, and the paths between registers did not
keep their slack, as the comment in ``flow/global_route.tcl`` says they did. The
routed repair therefore ran, with a whole-level route.

The worst of these paths, read at the end of the global route (its database, routed
again incrementally, on the stage's estimate) and on the route's extraction, both with
the SDC read after the parasitics:

.. list-table:: u_track.entry_seq[476]_reg to u_output.buffer_data[46]_reg/SI at FF
   :header-rows: 1

   * - Term
     - Global route (ps)
     - Route (ps)
   * - launch clock at CLK
     - 161.3
     - 151.9
   * - QN load (fF)
     - 11.7
     - 7.2
   * - clock to QN
     - 52.4
     - 43.3
   * - data arrival
     - 218.6
     - 198.1
   * - capture clock at CLK
     - 200.1
     - 187.0
   * - data required
     - 209.6
     - 197.9
   * - slack
     - +9.0
     - +0.2

The clock paths move together (launch 9.4 ps and capture 13.1 ps earlier, CRPR and
hold time included in the required time), and most of the loss is the data net: the
stage's estimate gives the scan net 11.7 fF where the extraction finds 7.2 fF, so the
register's clock-to-output is 9.1 ps slower at the global route than after it. Hold
repaired on the estimate is therefore short by about that much on light nets between
registers, which no margin of the flow now covers. The placement estimate gives the
same net 11.4 fF, so the excess comes from the wire resistance and capacitance per
micron that the estimates use (the kit's ``setRC.tcl``), not from the global route's
guides; correlating them with the extraction is the next cause to work on. Nothing
was changed for it in clean-5.

.. figure:: units-clean-5-slice.png

   The slice's final database of clean-5, drawn by ``make pictures``
   (``flow/unit_picture.py``): standard cells by unit, SRAMs outlined.

Slice sign-off
--------------

The slice's sign-off run (``signoff run signoff/stq_slice.toml --record``, inside
``make signoff``, beside the top's flow) gave **SIGNOFF PASS at stq_slice**: 27 checks
passed, with lock, frozen, antenna, rebuilt, levels, faults and record not applicable.

.. list-table:: Slice sign-off figures of clean-5
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS
     - +6.1 ps
   * - hold slack, func FF (worst of all corners and modes)
     - +7.5 ps
   * - hold slack, func SS
     - +16.2 ps
   * - clock skew, port skew
     - 36.0 ps, 19.0 ps
   * - utilization
     - 53.6%
   * - power at the peak workload
     - 17.95 mW
   * - static IR drop
     - 0.295% (2.06 mV)

Top stages
----------

The top started 2 h 29 min after the run's start, once the slice's abstract was
written, with the slice's sign-off run beside it.

.. list-table:: Top stages of clean-5 (af3031e, flow's own timer)
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - core_clk port skew SS (ps)
     - Cells
     - Utilization (%)
     - Run time
     - Ended (h:mm from start)
   * - synthesis
     - -
     - -
     - -
     - -
     - -
     - 8 s
     - 2:29
   * - global placement
     - -
     - -
     - -
     - -
     - -
     - 75 s
     - 2:30
   * - placement repair
     - +36.7
     - -31.4
     - -
     - 16,079
     - 81.5
     - 61 s
     - 2:31
   * - clock tree
     - +8.5
     - -0.9
     - 62.4
     - 24,907
     - 82.6
     - 204 s
     - 2:35

The top's outline is 187.97 x 389.07 um (73,136 um2, against the limit of 78,000),
0.37 um wider than clean-2's, since the completion engine's hold registers widen the
west strip. The slice's supply sources were written again for the top's grid, and the
slice's IR check passed on them.

The global route stage had not ended when the run was stopped at the session's
landing time, at 22:44 UTC (4 h 35 min from the start, 121 minutes into the stage,
in round 4's hold repair of 1,780 endpoints; the slice's stage took 4 minutes). Its log shows the hold rounds going
wrong at the top:

.. list-table:: Top global route rounds of clean-5 (stage log)
   :header-rows: 1

   * - Round
     - Setup SS before (ps)
     - Hold before (ps)
     - What the round did
   * - 1
     - -
     - -
     - setup repair (11 endpoints), 1,249 hold buffers, legalized (at most 78 um)
   * - 2
     - -5.2
     - -20.4
     - setup mended on ``u_completion_engine.u_sram.u_macro/raddr_in[6]``, 2 hold
       buffers (RSZ-0064), legalized
   * - 3
     - -1.0
     - -5.0
     - setup mended, 151 hold buffers to +8.0 ps, legalized (at most 8.5 um)
   * - 4
     - -63.3
     - -56.8
     - setup repair left -48.2 ps (RSZ-0062), hold repair of 1,780 endpoints under way

Between rounds 3 and 4 the incremental global route routed clock nets again and
dropped their non-default rule to relieve congestion (GRT-0273 on
``core_clk_block_half4464``, ``ring_clk_blocks4465`` and five nets of skid FIFO 1's
clock trees). Setup and hold then fell by about 60 ps, which fits a change of those
trees' latency; the paths were not read, since the stage writes its database only at
its end. The slice's stage gave no such warning. Why the clock nets were routed again
was not found (legalizing the hold buffers may have moved clock buffers); keeping the
tree's cells and the clock nets' routes fixed through the rounds is the next change to
try for the top, and it is not in clean-5.

Not run in this session: the top's detailed route and repairs, its sign-off run, the
views and the project's checks. The run stops with the session; it can be restarted
from its saved stages at af3031e, or started again once the global route is mended.

The top at e90ec54
------------------

Clean-5's first global route at the top began with hold at -68.2 ps at FF, against
-0.9 ps at the end of the tree stage, and put in 1,249 hold buffers. Its worst path
ends on ``g_egress[1].u_lane.skid_data[78]_reg/SI``, whose capture clock crosses the
slice column on ``clknet_1_1_1_core_clk``. That net's driver stands at (24, 243) in
the west strip and its load buffer at (178, 243) in the east strip. The tree stage's
estimate takes the straight line between them, over a slice, while the global route
takes the net up to the channel at y = 289 and back (92 um more, 49.3 fF), and the
load buffer then took 127.2 ps at FF. Eight clock nets cross the column in this way.

Since e90ec54 the tree stage gives each crossing clock net the plan's pair of mouth
buffers (a BUFx12 at each end of the nearest channel) once the tree is legal and
before it is balanced, and the top's plan holds the clock tree's 4,554 cells in place
through the global route stage. At 23:33 UTC the clean clone was brought forward to
e90ec54 and ``make top-final`` was started on clean-5's build. The slice's tree stage
ran again, because its script had changed, and wrote the same database byte for byte,
so none of the slice's later stages ran. The top ran from its tree stage.

.. list-table:: Top, tree stage and start of the global route (flow's own reports)
   :header-rows: 1

   * - Figure
     - Clean-5 (af3031e)
     - e90ec54
   * - tree stage: balance buffers, hold buffers
     - 2,615, 3,402
     - 3,714, 889
   * - tree stage: setup SS, hold FF (ps)
     - +8.5, -0.9
     - +5.9, -15.7 (RSZ-0064)
   * - tree stage: core_clk mean latency SS, skew SS, port skew SS (ps)
     - 527.0, 93.9, 62.4
     - 589.7, 107.6, 60.8
   * - tree stage: cells
     - 24,907
     - 27,703
   * - global route, first estimate: setup SS, hold FF (ps)
     - -105.3, -68.2
     - -22.2, -39.8
   * - global route, first round: hold buffers
     - 1,249
     - 15 (hold +1.4 ps, RSZ-0064)

The crossings now come out about 60 ps late on the tree stage's own estimate, so the
balancing delays the rest of the tree to meet them: 1,099 more balance buffers and a
mean latency 63 ps longer. Its hold repair left -15.7 ps at FF where the setup margin
of 30 ps stopped it, and the global route's first round met setup (+9.6 ps) and left
hold at +1.4 ps for the same reason.

The stage then legalized the round's buffers and routed the changed nets again, and
that incremental route did not end: after 1 h 45 min it was still maze routing (a
debugger's stack showed ``GlobalRouter::endIncremental``), and late in that time it
dropped the non-default rule of two clock nets for congestion (GRT-0273 on
``clknet_0_u_event_steer.g_queue[1].entry_clock`` and a balance net), although their
cells were held. The run was stopped at 02:07 UTC, 2 h 26 min into the top's global
route stage. The first trial of the held tree, with the cells free only during the
stage's own legalizations, had stopped earlier with GRT-0183 (heap underflow during 3D
maze routing) on a clock net below a balance buffer.

Scratch runs on the same tree database, outside the flow's stamps (4 threads each),
looked for the cause. The first global route takes 12 s with 13 extra iterations
and ends with no overflow. Hold repair alone then puts in 2,274 hold buffers to reach
+8.0 ps at FF, and after their legalization:

.. list-table:: Routing the legalized database again (scratch runs)
   :header-rows: 1

   * - Route
     - Result
   * - incremental, as the stage does
     - not ended after 38 minutes; stopped
   * - fresh, the stage's layer adjustments
     - not ended after 35 minutes (three passes of 50 extra iterations); stopped
   * - fresh, non-default rules taken off the 1,288 clock nets that had one
     - ended after 268 s with 135 overflows (M3 45, M5 50, M7 37)
   * - fresh, M2 and M3 adjustments lowered to 0.45 and 0.3
     - ended with 9 overflows

All the overflows of the run without non-default rules are vertical, in the east strip
(x from 170 to 186 um, y from 160 to 200 um). The east strip is 11.0 um wide, the
least that the floorplan gives a strip, and every north-south run of the east side's
logic and its 586 pins shares it, so the repair's buffers there leave the router no
room. The next trial (top-strip-1) widens the east strip and lowers the top's M2 and
M3 adjustments.
