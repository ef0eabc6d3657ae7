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

Restart from the saved stages, and the slice's sign-off
-------------------------------------------------------

The run was restarted at 02:59 UTC on 2026-12-24 from its saved stages in the same
clone at the same commit (0783e60), as the release job allows: every slice stage
stood, and the slice's sign-off run started again beside the top's global route.
The top's global route was still in its repair after 49 minutes (37 minutes on trial
t2 on the faster machine) when it was stopped at 03:48, since the slice's sign-off had
ended and shown that the commit cannot be signed off:

**SIGNOFF FAIL at ``stq_slice``** (``signoff run signoff/stq_slice.toml --record -j 3``):
25 checks passed; **routing** and **drc** failed. The routing check found 669
violations between two nets on the final layout: corner spacing on M2 to M5 (568),
end-of-line keep-out (81) and end-of-line spacing (20), none of which the router had
reported in any stage.

Where they come from. The wires of each net were compared between the detailed route's,
the routed repair's and the local repair's databases (a short diagnostic script, not
committed): the routed repair routed 2,330 nets again and the local repair 1,607. Of
the 669 violations, 395 lie between a net of the route and one that the local repair
routed again, 164 between a route net and a routed-repair net, 81 between a
routed-repair net and a local-repair net, 25 between two local-repair nets (one of
each pair routed in the fresh session), and 4 between two nets that kept the route's
wires. **The held routes of the two repair stages made 665 of the 669.** The held
nets are given to the router as fixed special wiring (``hold_nets`` in
``flow/repair.tcl``), and the router does not report these spacing rules between its
new wires and those shapes, so each held route ended "clean" with violations against
the wires it held.

The router's own checker (``drt::check_drc``) run on the databases by the same
diagnostic finds them too: on the local repair's database 996 markers, 688 of them
between two nets; on the detailed route's database, which the router had reported
clean, 309 markers, 24 of them between two nets (the rest within one net, mostly
end-of-line keep-out on M2 and M3).

Two ways of routing the repaired nets without this fault were tried on that database:

- Marking every other net do-not-touch instead of holding its wires as special wiring
  (1,002 nets from the checker's markers taken off, 20,565 kept): the router worked
  every tile as in a whole route (6,372 violations at 80% of its first pass, 26
  minutes), so the marks do not keep nets out of its work. Stopped.
- A held route of the nets that the checker's markers between two nets name (804 of
  them, every other net held as before): its first pass ran like a whole route (6,745
  violations at 80%, 33 minutes) and met a pin without an access point (DRT-1231 on
  ``u_read.u_release.g_slot[3].last_value[0]_reg/SE``). Stopped.

A held route thus cannot give a layout that sign-off passes, and the flow's routed
repairs route the whole level again from 59db1c1 on, as release 1.0 did (clean-2's
layouts passed sign-off at both levels). The final stage now runs the router's checker
over the level and reports its markers beside sign-off's judgement; on the flow's
example block after a whole route it reads 5 markers, 1 of them between two nets,
where the router had reported none.

The same checker's reading depends on how the level is cut into windows: on the
detailed route's database it names 24 pairs of nets with the database's own grid,
none of which is among the 4 pairs that sign-off's routing check named on the final
layout between nets that kept the route's wires, and sign-off names none of the 24.
The check that counts is sign-off's.

Hold that the resizer leaves short on a routed database
-------------------------------------------------------

The routed repair and the local repair each reported hold +8.0 ps after their repair,
and each ended at +5.7 ps at FF on the same path, a scan shift from
``desc_data[49]_reg/QN`` to ``u_output.buffer_data[193]_reg/SI``, which neither
stage had buffered. Re-running the local repair's steps on the routed repair's
database, one step at a time at one thread (a short diagnostic script, not committed):

- on the extracted parasitics, the endpoint's slack is +5.67 ps, with 1.81 fF of wire
  on its net;
- after ``repair_timing -hold -hold_margin 8`` (19 hold buffers, none on that net) the
  same net carries 3.09 fF, an estimate that the resizer made when it examined the
  net, and the endpoint reads +9.24 ps, so the resizer counted it repaired;
- reading the extracted parasitics again brings the endpoint back to +5.67 ps, and a
  second ``repair_timing -hold`` again inserts nothing and again reads +8.0 ps;
- an ``estimate_parasitics -placement`` before reading the extracted parasitics does
  not change this.

The routed repairs now read the endpoints under the margin on the extracted
parasitics before they change anything, and after the resizer put hold buffers of
their own at each endpoint whose path it left as it was (27acb2e). On the same
database with the local repair's steps, three endpoints took one buffer each
(+5.7, +6.1 and +7.0 ps before). The local repair's weakness that the first part of
this record lists (hold under the floor after its route) has this as its cause.

The global route's hold, and how many whole-level routes a level needs
-----------------------------------------------------------------------

With whole-level routes in the repair stages, each routed repair costs about as much
as the level's own detailed route (200 minutes for the slice on this machine), and a
repair stage keeps the routed database as it is when setup, hold and slew are met. On
clean-4's slice the route met setup (+20.8 ps) and slew, and missed only hold (+0.5 ps
at FF against the floor of 6 ps): the global route stage had ended at +2.0 ps. Its
log shows why: its first hold repair read +8.0 ps, and legalizing the 262 buffers
left +1.8 ps; the second round read +8.0 ps again, and legalizing its 86 buffers left
+2.0 ps. The stage was run again from clean-4's tree database (trial g1, at the
flow's 8 threads):

- with the endpoints that the resizer left short buffered after its second round, as
  the routed repairs now do: none was found, so the loss comes from legalizing and
  routing the new buffers, not from the resizer's estimate; the stage ended at +2.0
  ps, as in clean-4. Not kept.
- with the hold round repeated while the level stays under the margin (7552167): a
  third round of 29 buffers ended the stage at +8.0 ps at FF, setup +10.3 ps as
  before, overflow 0.

The slice was then routed from trial g1's global route database (trial r1: the route
stage as at 7552167, at 14 threads instead of the flow's 12, with the project's CI
beside it for its first 22 minutes). The router's passes left 7,630, 990, 889, 38, 3,
3 and 0 violations in 127 minutes (the stubborn-tiles pass again took the last
three). On its extraction: setup +18.2 ps at SS, hold +4.0 ps at SS and **-0.0 ps at
FF**. The worst hold paths at FF are input ports to registers
(``post_index[6]`` to ``post_entry_index[6]_reg/D`` at -0.0 ps, ``cevt_status[27]``
to ``u_track.spare_status[27]_reg`` at +0.6 ps), as after clean-4's route (+0.5 ps),
not the scan paths that the extra hold round mended. So the route still misses the
floor and the routed repair would run. The port budgets count from the clock pin
nearest the mean register arrival, which the SDC finds when it is read; the global
route stage reads the SDC before its routed estimate and does not read it again, so
its port paths may count from another pin than the route's. That is the next cause
to work on; it is not yet checked.
