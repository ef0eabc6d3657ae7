Clean run clean-3 (attempt at release 1.1)
==========================================

Clean-3 is the first attempt at the one-pass clean run of release 1.1: ``make signoff``
in a fresh clone at one commit, with an empty build folder under ``/var/cache``, at
the flow's pinned thread counts. It did not reach the top: the slice's routed repair
left most nets without wires, the run was stopped in the slice's local repair, and the
two faults that it and a check beside it showed are fixed on main (91ad8f9, f12cdde).
No stage of clean-3 gives a figure of release 1.1.

Attempts
--------

- **At e9931f5**, started 14:56 UTC. Stopped after 24 minutes, in the slice's detailed
  route, once the log of trial s3's routed repair (``runs/route-time-1.rst``) was read
  again: that stage had crashed in the router's write-back (signal 11) after a clean
  route, which the record had missed. The cause was the access points that the level's
  route stores on held pins; 91d7ef5 clears them before a held route.
- **At 91d7ef5**, started 15:22:50 UTC. The slice ran through its routed repair; the
  run was stopped at 17:53 in the slice's local repair, for the fault below.

During both, trial t2's routed repair ran beside the run at 3 threads, so that the
machine's 15 cores carried 15 to 18 threads through the slice's route; the route's
time below is therefore longer than the same route alone would take.

Slice stages at 91d7ef5
-----------------------

The table is printed by ``flow/stage_table.py`` from the run's build folder (each
stage's own report and the flow's timer).

.. list-table:: Slice stages of clean-3 (91d7ef5, flow's own timer; routed stages on extracted parasitics); the run stopped in the local repair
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
     - 63 s
     - 0:02
   * - placement repair
     - +107.3
     - -0.2
     - -
     - 15,679
     - 49.7
     - 36 s
     - 0:02
   * - clock tree
     - +13.4
     - +3.4
     - 20.4
     - 20,451
     - 53.2
     - 116 s
     - 0:04
   * - global route
     - +10.3
     - +2.0
     - 19.9
     - 20,799
     - 53.4
     - 230 s
     - 0:08
   * - detailed route
     - +20.8
     - +0.5
     - 19.2
     - 20,799
     - 53.4
     - 119 min
     - 2:07
   * - routed repair
     - +179.0
     - -16.3
     - 28.8
     - 20,896
     - 53.5
     - 22 min
     - 2:29

The detailed route's passes left 7,743, 1,084, 891, 40, 6, 6 and 0 violations; the
last pass took 33 minutes for the last six, and the route 18 h 9 min of processor time
(trial s3's route, on the same flow with nothing beside it: 11 h 44 min, 95 minutes).

**The routed repair's fault.** The stage added 97 cells (hold repair), routed 3,449
nets with 18,084 held as special wiring, and the router's passes ended at 0 violations
(2,219, 398, 299, 13, 3, 2, 2, 0) in 20 minutes. But the router's write-back destroys
the wire of every net that it reads, the held special nets too, so the stage wrote a
database in which 18,084 nets had no wire. Its own report on that database read setup
+179.0 ps and hold -16.3 ps at FF, with no router violation, and the stage did not
stop. The local repair then found 12,098 nets to route with only 1,026 held, and the
run was stopped there.

A three-net held route on trial s3's routed slice showed it: 21,504 nets with wires
before, 3 after. 91ad8f9 detaches each held net's wire during the route and attaches it
again after (the same test: 21,504 before and after), and the stages now stop when a
net with two pins or more has no wire after the route (seen to fail on a database with
five wires taken off).

Port-register skew at the top
-----------------------------

Trial t2's routed top (``runs/route-time-1.rst``) had its ``core_clk`` port registers
up to 70.9 ps from the mean arrival at SS, against the 55.6 ps (5% of the period) that
sign-off gives them. Listed from the routed database at the route's extraction:

- early: ``desc3_valid_reg`` -70.9, egress lane 3's ``skid_valid_reg`` -70.8,
  ``cevt_ready_reg`` and the event steer's ``in_valid_reg`` -60.1, ``desc1_valid_reg``
  -56.2 and lane 1's ``skid_valid_reg`` -55.7 ps: free-running registers, whose leaves
  the route did not lengthen as it did the gated branches (the mean moved from 477.3 ps
  after the tree stage to 507.7 ps after the route);
- late: the event steer's ``in_data`` registers at up to +61.8 ps, behind leaves with
  balance buffers.

At 91d7ef5 the routed repair only retaps late registers that have a buffer of their
own (none here), and the local repair runs only when timing is missed, so clean-3's top
would have kept that skew. f12cdde makes the routed repair take balance buffers out of
late leaves (as the local repair already could) and give each early port register leaf
buffers of its own, timed after each one, before its repair; the local repair now also
runs when a balanced clock's port registers lie more than 48 ps from the mean. On t2's
routed database those edits took out 105 balance buffers and delayed the 6 early
registers by one or two buffers (about 18 ps each), and the port-register skew read
44.3 ps before routing.

Trials of the fixed routed repairs
----------------------------------

After the two fixes, the routed repair stage ran again on trial s3's routed slice
(8 threads, beside trial t2 at 7) and on trial t2's routed top (7 threads), each
straight from its stage script on the trial's build folder, outside ``make``:

- **s3, routed repair** (91ad8f9): 69 cells added or resized (45 hold buffers), 2,791
  nets routed with 18,779 held; the router's passes left 3,510, 447, 335, 19, 2, 2 and
  0 violations, with no retry, in 21 minutes; 1,454 s for the stage. Every net with
  pins to join has its wire. On the stage's own extraction: setup +15.6 ps at SS, hold
  +11.7 ps at SS and +5.5 ps at FF (under the slice's 6 ps floor, so the local repair
  runs), core_clk port registers within 20.4 ps of the mean.
- **t2, routed repair** (f12cdde and 91ad8f9): 0 registers retapped, 105 balance
  buffers taken out of late leaves and the 6 early port registers delayed, then
  510 cells added or resized and 10,760 nets routed with 21,441 held. The router's
  passes left 5,232, 804, 606, 51, 18, 9, 9, 1 and 1 violations in the stage's 8
  passes; the retry then routed the 127 nets around the last one with the new wires
  held too, and the router stopped at once with ``[ERROR DRT-0218] Guide is not
  connected to design`` on ``net4098``.
- **s3, local repair**: the slice's FF hold of +5.5 ps brought 32 cells; 1,585 nets
  routed with 20,017 held left 2,456, 349, 291, 19, 5, 5, 3, 3 and 3 violations in 8
  passes, and the retry around them (156 nets) stopped the same way (DRT-0218 on
  ``net1175``, ``net973``, ``net976`` and ``net1186``).

**Why the retry stops.** Routing those four nets alone from s3's routed-repair database,
with every other net held, ran clean in a fresh session. The same route as the second
of two held routes in one session (the first routing three other nets) stopped with
DRT-0218 on all four. The retry, and the whole-level route that follows the last retry,
are therefore second routes in one session and cannot work as written. Until the retry
runs in a session of its own, both levels set ``ECO_ROUTE_RETRIES`` to 0 and give the
held route the router's full 64 passes (``ECO_ROUTE_ITERATIONS``), and a held route that
still leaves a violation or stops stops the stage with an error.

With those settings the local repair of s3 ran again (12 threads, beside trial t2's
routed repair at 3): the same 1,585 nets routed with 20,017 held left 2,456, 349, 291,
19 and 5 violations, and then 3 to 5 in every pass from the seventh to the 33rd (two
metal spacings on M3 and a short on M2, against held wires), 35 minutes in; it was
left to run out its 64 passes, after which the stage stops, and its end is not part of
this record. The held route therefore cannot mend every case alone: a violation that
only moving a held wire can clear needs a route in which the neighbouring wires may
move, in a session of its own. That is the next change to the stages; until it is in,
a held route that leaves a violation stops ``make signoff``.

Trial t2's routed repair was started again with the same settings at 3 threads and
had not finished its first pass when this record was written.

Where the time goes
-------------------

Clean-3's slice took 2 h 29 min from the start to the end of its routed repair, of
which 119 minutes were the detailed route (beside a trial at 3 threads; trial s3's
route alone took 95 minutes). The top's stages on trial t2 took 37 minutes for the
global route (two rounds of hold repair, 1,028 and 834 buffers) and 80 minutes for the
detailed route. Together with the routed repairs, the top's sign-off run and the
project's checks, one pass cannot fit in five hours at these route times; the target
stays open after this first attempt.

Leftover violations: the stop, and a route with the neighbours free
-------------------------------------------------------------------

The local repair of s3 was run once more with 10 passes and a scratch copy of the
stage's script that writes the database before it stops: it left 3 violations after
the tenth pass (2,456, 349, 291, 19, 5, 5, 3, 3, 3, 3) and stopped with ``touchup: 3
violations left beside the held wires, and the level allows no retry in this
session``, as a44dfc5 intends.

On that database, in a fresh session at 12 threads, the 156 nets around the three
violations had their wires taken off and the router ran on the level with every other
wire kept as ordinary routing, free to move. Its first pass took 16 minutes and left
4,572 violations: the router reworks every tile whose wires it may move, as the
incremental trial of clean-1 found. The run was left going when this record was
written, so whether and when it ends clean is not known. A route with the neighbours
free is therefore not a quick fallback either; a fallback that frees only the wires
within a small window around each violation is the next thing to try.
