Clean run clean-4 (second attempt at release 1.1)
=================================================

Clean-4 is the second attempt at the one-pass clean run of release 1.1: ``make
signoff`` in a fresh clone at 0783e60, with an empty build folder under
``/var/cache``, at the flow's pinned thread counts and with nothing else running
beside it but short reads of its logs. It started at 21:09:28 UTC on 2026-12-23. The
slice ran through its final stage and views; the run was stopped at the session's
landing time, with the slice's sign-off run and the top's placement repair under way;
**it did not reach sign-off, and no stage of clean-4 gives a figure of release 1.1**.
The five-hour target is missed a second time (first attempt: ``runs/clean-3.rst``).

The machine was new to this run: the same stages on the same inputs took 1.7 to 2.3
times as long as in clean-3 (global placement 124 s against 63 s, clock tree 270 s
against 116 s), and every figure of the slice up to its routed repair equals clean-3's,
so the flow repeats exactly at its thread counts on either machine.

Slice stages at 0783e60
-----------------------

.. list-table:: Slice stages of clean-4 (0783e60, flow's own timer; routed stages on extracted parasitics)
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
     - 24 s
     - 0:00
   * - global placement
     - -
     - -
     - -
     - -
     - -
     - 124 s
     - 0:03
   * - placement repair
     - +107.3
     - -0.2
     - -
     - 15,679
     - 49.7
     - 85 s
     - 0:05
   * - clock tree
     - +13.4
     - +3.4
     - 20.4
     - 20,451
     - 53.2
     - 270 s
     - 0:09
   * - global route
     - +10.3
     - +2.0
     - 19.9
     - 20,799
     - 53.4
     - 414 s
     - 0:16
   * - detailed route
     - +20.8
     - +0.5
     - 19.2
     - 20,799
     - 53.4
     - 200 min
     - 3:36
   * - routed repair
     - +18.3
     - +5.7
     - 20.7
     - 20,896
     - 53.5
     - 30 min
     - 4:05
   * - local repair
     - +12.9
     - +5.7
     - 20.1
     - 20,927
     - 53.5
     - 60 min
     - 5:06
   * - final
     - +12.9
     - +5.7
     - 20.1
     - 20,927
     - 53.5
     - 84 s
     - 5:07

The table is printed by ``flow/stage_table.py`` from the run's build folder. The slice
ended (final stage) 5 h 07 min after the start, past the five-hour target before the
top had begun.

Where the slice's time goes
---------------------------

The detailed route took 200 minutes of the run (3 h 16 min in the router, 31 h of
processor time at 12 threads). The router's own figures for each pass:

.. list-table:: Slice detailed route of clean-4, per pass (router log)
   :header-rows: 1

   * - Pass
     - Kind
     - Violations after it
     - Wall-clock
     - Processor time
   * - 0
     - first route
     - 7,743
     - 24.7 min
     - 4 h 17 min
   * - 1
     - optimization
     - 1,084
     - 41.4 min
     - 7 h 15 min
   * - 2
     - optimization
     - 891
     - 35.5 min
     - 6 h 2 min
   * - 3
     - optimization
     - 40
     - 21.8 min
     - 3 h 33 min
   * - 4
     - guides tiles
     - 6
     - 12.8 min
     - 19 min
   * - 5
     - guides tiles
     - 6
     - 7.5 min
     - 9 min
   * - 6
     - stubborn tiles
     - 0
     - 52.5 min
     - 9 h 24 min

Two things stand out. The second and third passes take longer than the first, though
they start from far fewer violations; and the last six violations cost 73
minutes (passes 4 to 6), more than a third of the route, the stubborn-tile pass alone
52 minutes and 9 h 24 min of processor time. The held route of the routed repair, on
the same level, cleared its leftovers far faster (below): 3,449 nets routed with the
rest held, 3,411 violations after its first pass, 18 after the fourth and 0 after the
eighth, in 25 minutes. Ending the level's route after the fourth pass and routing the
nets around its leftover violations with the rest held, as the repair stages' fresh
session now does, would take most of those 73 minutes off; it is not yet tried.

Routed repair and local repair
------------------------------

The routed repair (1,771 s) read setup +20.8 ps and hold +0.5 ps at FF on the route's
parasitics, added or resized 97 cells, and routed 3,449 nets with 18,084 held. The
router's passes left 3,411, 532, 426, 18, 3, 2, 2 and 0 violations (25 minutes, 3 h 43
min of processor time), every net kept its wire, and no fresh session was needed. On
its extraction: setup +18.3 ps at SS, hold +5.7 ps at FF, core_clk port skew 20.7 ps.
Hold stood under the level's floor of 6 ps, so the local repair ran.

The local repair (3,606 s) resized or added 31 cells (hold to +8.0 ps before its route)
and routed 1,789 nets with 19,775 held. The router's passes left 3,066, 492, 372, 17,
12, 12 and then 2 violations from the seventh to the twenty-fourth pass, against held
wires. **The fresh session ran for the first time on this design:** the stage wrote
its database and routed the 354 nets around the two violations (those within 2 um of
one) with 21,213 held, in a new OpenROAD session at 12 threads: 880, 142, 55, 1, 1 and
0 violations, 14.7 minutes, and that session finished the stage (every net wired).
On its extraction: setup +12.9 ps at SS, hold +5.7 ps at FF, core_clk port skew
20.1 ps, 0 router violations.

**A weakness the local repair shows:** its hold repair reached +8.0 ps before the
route, and the route and extraction took it back to +5.7 ps, under the level's floor
of 6 ps (``ROUTED_HOLD_FLOOR``). The stage does not judge its own result against the
floor after the route, so the final stage carried +5.7 ps on. The slice's sign-off run
(``signoff run signoff/stq_slice.toml --record -j 3``, started by ``make signoff`` once
the slice's views were built) was stopped with the run after 21 minutes, so it gave
**no SIGNOFF verdict**. The checks that had ended by then all passed: size, structure,
design, equiv, lvs, placement, grid, rtl, crossings, parasitics, electrical (13 of 13),
slack (36 of 36) and corners (11 of 11). The rest (among them drc, ir, clocks,
mutants, gatesim and the record) had not ended. Its hold figure at FF was not read
before the stop.

What this attempt shows
-----------------------

- The held routes of the repair stages now run through on the full slice: the routed
  repair kept all 18,084 held wires and ended clean in its first session, and the
  local repair's two leftover violations were cleared by one fresh session in 15
  minutes (0783e60).
- On this machine the slice alone takes 5 h 07 min to its final stage (the local
  repair's held route alone 60 minutes with its stuck passes), against 2 h 29 min to
  the routed repair in clean-3; the top's global and detailed route come on top. The
  five-hour target cannot be met at these route times on either machine, and stays
  open after two attempts.
- The largest single saving that the logs show is the route's last three passes (73
  minutes for six violations); the next is passes 1 and 2 (77 minutes).
