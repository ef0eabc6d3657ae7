Runs
====

Each row is one run of the flow on the commit named. Setup slack is at SS
(0.63 V, 100 C) in the functional mode with 5% OCV and the 33 ps uncertainty,
hold at FF. Runs before the clock tree use ideal clocks and estimated wires, so
their hold figures are not repaired and say little. Area is the outline.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um)
   * - place-1
     - ``stq_slice``
     - f01816c (``PARK_ENTRIES`` 16)
     - placement
     - +12.1
     - 0
     - -5.2
     - not routed
     - not routed
     - 141.7 x 88.6
   * - place-1
     - ``stq_top``
     - f01816c
     - placement
     - +28.2
     - 0
     - -15.8
     - not routed
     - not routed
     - 181.5 x 376.1
   * - place-2
     - ``stq_slice``
     - f01816c (``PARK_ENTRIES`` 24)
     - placement
     - +33.2
     - 0
     - -5.2
     - not routed
     - not routed
     - 144.7 x 90.5
   * - route-1
     - ``stq_slice``
     - 630207a
     - GDS, whole sign-off run
     - +18.1
     - 0
     - -2.4
     - 0
     - 0 (router), DRC deck clean
     - 144.7 x 90.5
   * - route-top-1
     - ``stq_top``
     - d62ea3f (slice views of route-1)
     - GDS, whole sign-off run (``runs/signoff-top-1.rst``)
     - -20.1
     - -20.1
     - -27.5
     - 0
     - 0 (router), DRC deck clean
     - 185.5 x 383.7
   * - route-2
     - ``stq_slice``
     - 7411a06
     - GDS, whole sign-off run signoff-slice-2: 26 passed, electrical and record open (``runs/route-3.rst``)
     - +33.2
     - 0
     - +4.2
     - 0
     - 0 (router)
     - 146.9 x 91.8
   * - route-3
     - ``stq_slice``
     - 6b8d90d (route-2's ``eco.odb`` through the local repair stage)
     - GDS, whole sign-off run: SIGNOFF PASS (``runs/route-3.rst``)
     - +27.8
     - 0
     - +4.4
     - 0
     - 0 (router), DRC deck clean
     - 146.88 x 91.80
   * - route-top-3
     - ``stq_top``
     - 6b8d90d to the routed repair (route-2's slice views), 6ef681e's local repair on it (route-3's slice views), RTL 33db1a4
     - GDS, whole sign-off run signoff-top-3: 24 passed, IR and slew on 5 pins missed (``runs/route-top-3.rst``)
     - +19.9 (sign-off)
     - 0
     - +1.5 (sign-off)
     - 0
     - 0 (router), DRC deck clean
     - as route-top-1
   * - patch-top-1
     - ``stq_top``
     - 51a4436 (route-top-3's local repair database through the last repair stage)
     - GDS, whole sign-off run signoff-top-6: OPEN on slew at 2 pins, IR met (``runs/patch-top.rst``)
     - +17.0 (sign-off)
     - 0
     - +0.4 (sign-off)
     - 0
     - 0 (router), DRC deck clean
     - as route-top-1
   * - patch-top-2
     - ``stq_top``
     - variant of 51a4436's last repair stage (10% slew margin, hold repair, 24 nets lifted), not kept
     - GDS, sign-off run signoff-top-5 stopped after hold failed
     - +18.9 (flow)
     - 0
     - -4.4 (sign-off)
     - 0
     - 0 (router)
     - as route-top-1
   * - top-dev-1 to top-dev-3
     - ``stq_top``
     - ace445e to 2545e8e with route-3's slice views (``runs/top-dev.rst``)
     - global route
     - +2.5, -1.6, +1.1
     - 0
     - +2.6, +0.8, +5.2
     - 0
     - not routed
     - 187.6 x 389.1
   * - clean-1
     - ``stq_slice``
     - 8afd7c0, from an empty build folder (``runs/clean-1.rst``)
     - GDS, whole sign-off run: SIGNOFF PASS, 27 passed
     - +15.4 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0 (router)
     - 146.9 x 91.8
   * - clean-1
     - ``stq_top``
     - a70af6f with clean-1's slice views, continued at 5971c44
     - GDS, whole sign-off run signoff-top-7: SIGNOFF FAIL, 18 passed (3 slew pins,
       netlist checks unable to read the final netlist)
     - -2.35 (sign-off)
     - -2.35
     - +1.24 (sign-off)
     - 0
     - 0 (router)
     - 187.6 x 389.1
   * - gr-wire-1
     - ``stq_top``
     - a70af6f's tree database, global-route repair with a 150 um maximum wire length
       (``runs/gr-wire-1.rst``)
     - global route
     - +4.7
     - 0
     - -1.2
     - 0
     - not routed
     - 187.6 x 389.1
   * - clean-2
     - ``stq_slice``
     - 7b3ba03, from an empty build folder on a new machine (``runs/clean-2.rst``)
     - GDS, whole sign-off run: SIGNOFF PASS, 27 passed, every figure as clean-1's
     - +15.4 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0 (router)
     - 146.9 x 91.8
   * - clean-2
     - ``stq_top``
     - 7b3ba03 with clean-2's slice views to the routed repair, a17a90c from the local repair on (``runs/clean-2.rst``)
     - GDS, whole sign-off run signoff-top-8: SIGNOFF FAIL, 25 passed; electrical (one port without a buffer) and levels fail
     - +13.4 (sign-off)
     - 0
     - +2.9 (sign-off)
     - 0
     - 0 (router)
     - 187.6 x 389.1
   * - clean-2
     - ``stq_top``
     - a7b954d from the local repair on, on the same routed repair database; sign-off at f5b9970 (``runs/clean-2.rst``)
     - GDS, whole sign-off run signoff-top-10: SIGNOFF PASS, 28 passed; every project check passes
     - +14.5 (sign-off)
     - 0
     - +3.0 (sign-off)
     - 0
     - 0 (router)
     - 187.6 x 389.1
   * - s3
     - ``stq_slice``
     - flow as landed with route-time-1, from global placement on clean-2's netlist (``runs/route-time-1.rst``)
     - routed repair: at 69061e5 it crashed in the router's write-back and wrote nothing; at 91ad8f9 it ran clean (``runs/clean-3.rst``); the local repair's retry stopped with DRT-0218
     - +16.1 (route stage)
     - 0
     - -0.7 (route stage)
     - 0
     - 0 (router)
     - 146.9 x 91.8
   * - t2
     - ``stq_top``
     - same flow, on clean-2's slice views (``runs/route-time-1.rst``)
     - detailed route; the routed repair at f12cdde and 91ad8f9 stopped in its retry with DRT-0218 (``runs/clean-3.rst``)
     - +18.4 (route stage)
     - 0
     - -33.6 (route stage)
     - 0
     - 0 (router)
     - 187.6 x 389.1
   * - clean-3
     - ``stq_slice``
     - 91d7ef5, ``make signoff`` in a fresh clone from an empty build folder (``runs/clean-3.rst``)
     - routed repair, which left 18,084 nets without wires; stopped in the local repair
     - +20.8 (route stage)
     - 0
     - +0.5 (route stage)
     - 0
     - 0 (router)
     - 146.9 x 91.8
   * - clean-4
     - ``stq_slice``
     - 0783e60, ``make signoff`` in a fresh clone from an empty build folder (``runs/clean-4.rst``)
     - final (local repair cleared by one fresh session); restarted from its saved stages at the same commit: **SIGNOFF FAIL** at ``stq_slice`` (routing and drc); the top stopped in its global route
     - +12.9 (final stage)
     - 0
     - +5.7 (final stage)
     - 0
     - 0 (router); sign-off's routing check: 669 violations between two nets, 665 of them beside a net of a held route
     - 146.9 x 91.8
   * - clean-5
     - ``stq_slice``
     - af3031e (started at fc3ccd8, brought forward during the slice's route), ``make signoff`` in a fresh clone from an empty build folder (``runs/clean-5.rst``)
     - detailed route (the row below gives the run's end)
     - +6.7 (route stage)
     - 0
     - +0.2 (route stage)
     - 0
     - 0 (router)
     - 146.9 x 91.8
   * - clean-5
     - ``stq_slice``, ``stq_top``
     - af3031e, as the row above
     - slice: final, **SIGNOFF PASS** at ``stq_slice``; top: stopped in its global route (round 4 of 5, after GRT-0273 on clock nets took setup to -63.3 ps and hold to -56.8 ps)
     - slice +6.1 (sign-off); top -63.3 (global route, round 4)
     - 0
     - slice +7.5 (sign-off, FF)
     - 0
     - slice: sign-off's routing and drc checks pass
     - 146.9 x 91.8; 188.0 x 389.1
   * - clean-5, top at e90ec54
     - ``stq_top``
     - e90ec54, ``make top-final`` on clean-5's build (``runs/clean-5.rst``)
     - global route, stopped after 2 h 26 min in round 1's incremental route (east strip without room)
     - +9.6 (global route, before its legalization)
     - 0
     - +1.4 (global route, before its legalization, RSZ-0064)
     - not finished
     - not routed
     - 188.0 x 389.1
   * - top-strip-1
     - ``stq_top``
     - 7a241f8, from the floorplan on a copy of clean-5's build; detailed route again from the global route at 86e9eb5; local repair again from the routed repair at 2344807; threshold-voltage swap stage added after the local repair (``runs/top-strip-1.rst``)
     - final and GDS after the swap stage (the first detailed route was stopped in its fifth pass; the second ended clean in 8,226 s). Sign-off of the final database (signoff-top-12): SIGNOFF PASS, 29 passed. Before the swap stage: signoff-top-11 SIGNOFF FAIL, slack (-18.4) and record failed; routed repair's database (signoff-top-eco-1): the same two failed, slack -7.4
     - +12.3 (swap; local repair -18.4, routed repair -7.4)
     - 0
     - +5.7 (swap and local repair; routed repair +4.5)
     - 0
     - 0 (router)
     - 194.5 x 389.1
   * - top-strip-1
     - ``stq_slice``
     - clean-5's slice database, supply sources of 78dafec (``runs/top-strip-1.rst``)
     - whole sign-off run signoff-slice-11: SIGNOFF PASS, 28 passed
     - +6.1 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 0
     - 0 (router)
     - 146.9 x 91.8
   * - area-1
     - ``stq_slice``
     - 750a8e4 with ``runs/area-1/place.patch``, from the place stage on clean-5's scan database (``runs/area-1.rst``)
     - final and GDS; sign-off run signoff-slice-area-1: SIGNOFF PASS, 28 passed (not recorded); utilization 53.40%
     - +23.4 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 0
     - 0 (router)
     - 146.9 x 91.8
