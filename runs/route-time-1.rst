Route time and routed repairs (route-time-1)
============================================

Clean-2's ``make signoff`` took more than ten hours, and four of its six detailed
routes were whole-level routes inside the routed repair and local repair stages. The
slice's detailed route took 101 minutes at 12 threads (15.9 processor hours), with
9,733 violations after the router's first pass, 1,688 after the second, 1,510, 119, 3
and 0. The second and third passes took 27 and 22 minutes, longer than the first.

Where the violations sit
------------------------

The slice's global-route database of clean-2 was routed again for two passes at 7
threads, with the report of the violations left (run d2; the counts after each pass
equal clean-2's, so the router repeats at another thread count). The 1,688 violations
after the second pass were read against the database by a short diagnostic script,
not committed:

- 75% of them lie in 5 um bins whose standard cells fill more than 62% of the bin; the
  densest tenth of the bins (82 to 107% filled) holds 520 of them, the sparsest half 179.
- Under the M1 and M2 violations, AO221x1 (0.6% of the cells) sits 42 times as often
  as its share, AO222x2 18 times, AO32x1 11, OA222x2 7, OA211x2 4, AND5x1 4 and ICGx1
  3.5. SDFHx1, a fifth of the cells, sits at its share.
- 47% lie within 0.2 um of an M5 strap's span, which covers 38% of the width; the
  straps are not the cause.
- 1% lie within 3 um of an SRAM.

The violations are pin-access conflicts (end-of-line keep-out, recheck and shorts on
M2, spacing on M3) in the densest logic and at the cells with five or six inputs.

Fixes, judged at global route and at the router's first pass
-------------------------------------------------------------

Each change was routed from clean-2's tree database; the figures are the violations
reported as the first pass completes 30, 60 and 100% of the slice.

.. list-table:: Slice, router's first pass
   :header-rows: 1

   * - Run
     - Change
     - 30%
     - 60%
     - 100%
     - First pass (processor time)
   * - clean-2
     - none
     - 1,998
     - 3,971
     - 9,733
     - 2 h 45 min
   * - d1
     - M5 straps at 4.05 um instead of 2.7 (IR check of the slice: 3.76 mV at 1.25 times, 0.43% at the workload, against 0.5%)
     - 1,790
     - stopped
     - stopped
     - stopped
   * - d3
     - global-route adjustments of 0.6, 0.45, 0.3, 0.2 and 0.2 on M2 to M6 instead of 0.25
     - 1,523
     - 2,799
     - stopped
     - stopped
   * - s3
     - the adjustments and one free site each side of the pin-heavy cells (placement from global placement on)
     - 1,608
     - 2,913
     - 7,616
     - 1 h 55 min

The grid change brought 10% fewer violations for a third fewer M2 to M5 via stacks and
would use most of the slice's IR share, so it was not taken. The global-route
adjustments move demand from M2 (68,678 to 43,956) and M3 (86,141 to 74,923) to M4 to
M6, with total demand unchanged and no overflow. The padding keeps one free site on
either side of AO221, AO222, AO32, OA222, OA211, OA33, AND5, AOI22 and ICG cells in
every stage that places cells.

Whole detailed routes
---------------------

Both levels were then routed through with the adjustments and the padding, each from
global placement on (s3 for the slice; t2 for the top, on clean-2's slice views). The
two routes ran side by side with other trials, at up to 24 threads on 15 cores, so
their wall-clock times are long by an unknown share; processor time is the fairer
figure.

.. list-table:: Detailed route, clean-2 against the trials
   :header-rows: 1

   * - Figure
     - Slice clean-2
     - Slice s3
     - Top clean-2
     - Top t2
   * - Violations after each pass
     - 9,733, 1,688, 1,510, 119, 3, 1, 1, 0
     - 7,616, 1,249, 858, 41, 9, 8, 8, 0
     - 10,819, 1,539, 1,127, 97, 9, 4, 4, 0
     - 7,898, 913, 510, 21, 7, 7, 0
   * - Processor time
     - 15 h 54 min
     - 11 h 44 min
     - 13 h 02 min
     - 8 h 36 min
   * - Wall-clock time (12 threads)
     - 101 min
     - 97 min, shared
     - 103 min
     - 83 min, shared
   * - Setup WNS SS after the route (ps)
     - +15.0
     - +16.1
     - -29.9
     - +18.4
   * - Hold WNS FF after the route (ps)
     - -0.2
     - -0.7
     - -24.8
     - -33.6

Processor time fell by 26% in the slice and 34% in the top, and the passes after the
first carry about a third fewer violations. That is far from the factor of five that
the run time needs: the router still takes five to seven passes, and the remaining
violations sit in the densest logic. Placement density and the synthesized cell mix
are the next causes to work on; neither was changed here.

Routed repairs
--------------

The routed repair of clean-2's slice (69 new or resized cells, hold -0.2 ps and 12
slew pins before it) was run three ways at 4 threads, without finishing the stage:

- Wires of the 138 changed nets taken off, all others kept: the router's first pass
  still worked every net and reached 30% of the tiles after 14 min 22 s, 3.4 times the
  processor time of a full route's first pass to the same point, with 1,079 violations.
  Stopped.
- The 2,989 nets of the changed cells and of every cell within 1 um of them routed,
  every other net held as fixed special wiring with its guides kept aside
  (``hold_nets`` in ``flow/repair.tcl``): 4,846 violations after the first pass, then
  839, 669, 40, 6 and 6 in 2 h 15 min of processor time (a full route: 15 h 54 min),
  then a stubborn-tiles pass that ran on with 4 to 6 violations. Stopped at that
  pass; the violations lie against held wires, which the router cannot move.
- The same, with the router's passes bounded at 8: 4,718, 914, 649, 48, 10, 7 and 7
  violations, 3 h 30 min of processor time in all, the last stubborn-tiles pass 1 h
  30 min of it. Stopped before its retry, which routes the nets around the violations
  left with the new wires held too.

The routed repair stage as landed at 69061e5 was then run on trial s3's routed slice,
at 8 threads beside nothing else heavy: 69 cells added or resized (45 of them hold
buffers; the repair's own estimate then read hold +8.0 ps), 2,791 nets routed with
18,779 held, violations after each pass 3510, 447, 335, 19, 2, 2, 0 with no retry and
1 h 46 min of router processor time. **The stage did not end**: after the router's
last pass, its write-back to the database crashed (signal 11 in
``drt::io::Writer::updateDbAccessPoints``) at 1,023 s, so it wrote no database, no
extraction and no figures. An earlier record of this trial (69061e5, e9931f5) said that
it ran through, with setup +17.7 ps and hold +6.8 ps after it; no log of the trial
holds those figures, and that statement was wrong.

The cause: a held pin keeps the access point that the level's route stored, which the
router's write-back does not find among those it computed. A three-net held route on
s3's routed slice (2 threads, 36 s) reproduced it as ``[ERROR DRT-0300] Preferred
access point is not found``, the error that the first held trial on clean-2's slice
had also stopped with, and the same route ran clean with the stored access points
taken off first (9,973 of them). The stages now clear them before each held route
(91d7ef5). The whole stage has not yet run again in this form on the slice.

The stages then routed with the other nets held, retried around what was left up to
four times, and routed the whole level again with a log line saying why only after
that. Later trials (``runs/clean-3.rst``) found that the held route destroyed the held
nets' wires (fixed in 91ad8f9) and that a retry, as a second detailed route in one
session, stops with DRT-0218; the levels now allow no retry.

The SDC is now read once the routed parasitics are in, in every routed stage. The
routed repair of clean-2's slice then saw setup +15.0 ps and hold -0.2 ps, the same as
the detailed route stage's own report, where it saw +17.5 and -3.1 ps before.

Clock balance before the route
------------------------------

The global route stage of the top was given the local repair's removal of balance
buffers from late leaves, on global-route parasitics (run t1, 105 buffers out of
leaves with registers 40 to 56 ps after the mean). Rerouting incrementally afterwards
stopped repair_design with ``[ERROR EST-0104] inconsistent parasitics state``, and so
did a whole global route after it; going back to placement parasitics before the
whole route passed a standalone test, but the stage then stopped in repair with
``[ERROR GRT-0183] Net clknet_0_g_fifo\[1\].u_fifo.out_clock: heap underflow during
3D maze routing``. The change was taken out. Every stage from the tree on now reports,
for each clock, the latest and earliest register against the mean at SS and the
farthest port register: clean-2's top read 46.3 ps at global route and 57.8 ps after
the detailed route for its core port registers, and t2 reads 58.3 and 70.9 ps, which
the local repair must bring under 55.6 ps.

Hold at the top
---------------

The top now repairs hold to 8 ps before and after routing and counts a routed stage as
met from 6 ps, as the slice does, and hold repair before routing keeps 30 ps of setup
slack on the paths it delays. In t2 the tree stage's hold repair ran out of buffers
(``[ERROR RSZ-0060] Max buffer count reached.`` after 4,834, against 4,353 in clean-2),
and the global route stage left hold at -30.5 ps at SS and -12.3 ps at FF on the host
slave's data registers (scan input and ``s_axi_wdata`` paths into registers that hang
58 ps after the mean clock). The detailed route left -33.6 ps at FF. The routed repair
and local repair of t2 did not run in this session, so the hold target is not shown.

What did not run
----------------

No trial ran the local repair, final stage or sign-off at either level, nor the routed
repair of the top,
and no clean ``make signoff`` ran at the changed flow. The slice's grid was not
changed. The figures above come from the flow's own stage reports.
