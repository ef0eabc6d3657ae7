Top runs patch-top-1 and patch-top-2: the last repair stage
===========================================================

Route-top-3 ended its whole sign-off run open on two items, and the project's flat
timing check failed. The last repair stage (``flow/patch.tcl``) works on the routed
top after the local repair stage and routes the level once more. Patch-top-1 was built
with flow 51a4436 and is the top's result. Patch-top-2 tried a variant of the stage,
which missed hold and was not kept (below). Both start from route-top-3's local repair
database, with route-3's slice views.

Causes
------

- IR (VSS 2.07% at the completion SRAM, against the top's 1.9% share). A scratch
  run of the grid solver on signoff-top-3's layout, with the top's own cells only, put
  12.8 mV on VSS; with M8 and M9 given almost no resistance it fell to 5.0 mV, so most
  of the drop lies in the thin M8 and M9 straps between bumps. The straps were 1.6 um
  wide, and the deck allows 2.0 um at the 1.0 um spacing that long straps need. The
  feed points were one 1.6 um square on each own-rail strap at the bump's centre,
  although the 16 um pad joins each such strap along 16 um.
- Slew. Sign-off found five pins over the limit that the flow had met. This record
  first put that down to the flow's extraction giving the cuts no resistance. That is
  wrong: the kit's RC script already stores the cut resistance, and views-1 found the
  local repair's SPEF identical to the one this stage extracts with ``flow/cuts.tcl``.
  The local repair stage timed its result in its routing session and found no slew
  violation, and this stage's fresh session on the same SPEF found the five pins. Why
  the two sessions differ is not traced. The worst was a scan net from
  the east strip to the west strip that runs 150 um of M2 along the channel under
  ``u_slice1``. The incremental global router keeps the lowest layer of its first
  pass, so routing that net again from M4 left it on M2.
- Flat timing (input hold -12.9 ps). The tree stage balanced the slices' clock branch
  against the slice's insertion from its own final report, 283.0 ps at SS, which
  counts the clock port's driving cell. From the slice's pin on, the insertion is
  261.7 ps. After routing, the slices' registers arrived 44 ps before the top's in
  flat timing. A scratch run of the flat check that delayed the four slices' core
  clock pins by 44 ps passed every session: hold +9.0 ps (func SS), +1.5 ps (func FF),
  +9.0 ps (scan SS) and +4.4 ps (scan FF), with setup unchanged. The same delay in the
  top's own timing left its worst slacks unchanged.

Fix
---

The stage reads parasitics extracted with the kit's via resistance (``flow/cuts.tcl``,
in a session of its own, because extraction drops the router's patches from the
database in memory). It then:

- delays the slices' clock branch, one root buffer at a time at the branch head, until
  the slices' registers lie within 12 ps of the top's at SS, counting the insertion
  that the abstract stage now writes from the slice's pins on
  (``build/stq_slice/insertion.txt``),
- sizes slew drivers,
- moves long guides outside the rows to the next layer that runs the same way,
- widens the M8 and M9 straps to 2.0 um,
- and routes the level again on its guides.

The IR feed points now cover each own-rail strap along the pad. ``flow/ir_sources.py``
writes eight points a strap, one strap width apart. The project's IR check feeds the
bumps the same way.

Patch-top-1 (flow 51a4436) sizes with the local repair's 5% margin and lifts only the
long scan net, whose driver is already the strongest. Patch-top-2 sized with a 10%
margin, repaired hold with a 4 ps margin before routing, and lifted the long wires
outside the rows of every net that it sized (24 nets).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-top-3 (signoff-top-3)
     - patch-top-1 (signoff-top-4)
     - patch-top-2 (signoff-top-5)
   * - setup WNS, SS (ps)
     - +19.9
     - +17.0
     - +18.9 (flow)
   * - hold WNS (ps)
     - +1.5
     - +0.4
     - -4.4 at FF, 14 endpoints
   * - IR drop, VSS and VDD (%)
     - 2.07 and under 1.9
     - 1.60 and 1.52
     - not run
   * - slew misses at SS
     - 5 pins, worst 0.428 ns
     - 2 pins: ``clkbuf_far4450/A`` 0.377 ns, ``_13548_/Y`` 0.325 ns
     - 2 pins: ``clkbuf_far4450/A`` 0.346 ns, ``_13574_/Y`` 0.320 ns
   * - verdict
     - OPEN: ir, electrical
     - OPEN: electrical (signoff-top-6, recorded)
     - stopped after slack failed

Patch-top-1's first whole sign-off run (signoff-top-4, with route-top-3's pending rows)
ended ``SIGNOFF FAIL stq_top (not signed off): 28 passed; failed: ir; open:
electrical``, where IR failed only because its pending row had nothing left to cover.
With the pending rows renewed, the recorded run (signoff-top-6, ``signoff run
signoff/stq_top.toml -j 12 --record``) on the same layout ended ``SIGNOFF OPEN stq_top
(not signed off): 28 passed; open: electrical``, with ``drop`` 1.60% on VSS and 1.52%
on VDD.

Patch-top-1's own log: ``patch: routed setup 22.5 ps, hold -0.0 ps, 5 slew
violations`` on route-top-3 with the cuts' resistance (the same five pins as
sign-off), ``core_clk: blocks 48.6 ps early`` (two delay buffers, then 9.7 ps),
``ring_clk: blocks 12.4 ps early`` (one buffer, then 5.5 ps late), 13 drivers sized,
``lift_guides: net16832: 149.9 um on M2 moved to M4``, 179 straps widened, 0 router
violations, 4,782 s at 12 threads. Its figures with the cuts' resistance (setup
+24.3 ps, hold -1.2 ps at FF, the same two slew pins at 0.3766 and 0.3247 ns) matched
sign-off's slew figures to the picosecond; sign-off passed hold.
The long scan net met the limit from M4. ``clkbuf_far4450``'s net, 156 um from the east
strip to the west strip, had been sized from 8% over to within 5%, and routed again it
came back 18% over.

Patch-top-2's sign-off run (signoff-top-5) was stopped once its timing had failed:
``fail hold/func/FF: -0.004431 ns (at least 0), g_fifo[2].u_fifo.stage_data[5]_reg/QN
to decode_post_data[240]_reg/SI; 14 of 9250 endpoints miss``, the same in the scan
mode, and slew on ``clkbuf_far4450/A`` at 0.3462 ns. The hold repair ran before the
level was routed again, and routing moved the clock arrivals of the scan paths' late
registers by more than its margin. Patch-top-1 was restored as the top's result, and
the stage kept its 51a4436 form.

Own checks on patch-top-1
-------------------------

``make check-flat-timing`` with the top's final netlist and signoff-top-4's parasitics,
and route-3's slice, passed every session:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func SS
     - +14.8
     - +6.2
   * - scan SS
     - +542.1
     - +20.6
   * - func FF
     - +236.2
     - +0.4
   * - scan FF
     - +769.3
     - +4.6

``make check-scan`` shifted every chain of the top's final netlist (29,087 instances)
and of the slice's, and passed (``scan_shift: PASS``).

``make check-ir-instances`` with signoff-top-4's instance power, at 1.25 times
84.6 mW: every slice instance passes (worst ``u_slice3`` VSS 11.34 mV of 21.0), and
the top's grid fails, VDD 24.57 mV and VSS 26.39 mV (route-top-3: 29.64 and 33.70).
Sign-off reads VSS on the same layout at 11.2 mV at 1.0 times, so the check reads
about 1.9 times sign-off's drop. A scratch run that gave the check's cuts sign-off's
resistance per cut read the same 26.4 mV, so the cuts are not the cause. The feed
points are modelled differently (the check passes them to the solver as sources,
sign-off as pins), and that was not traced further. The check's fault case (``make
check-ir-instances-fault``, VDD fed from one bump) ran for the first time on
route-top-3's final database with the new feed points and was caught: ``top VDD
314.81`` mV, ``check_ir_instances: the single VDD bump was caught``.

What failed or went unchecked
-----------------------------

- The first version of the stage routed only the changed nets. The router stopped in
  its first pass with ``[ERROR DRT-1231] Pin u_registers.counters\[33\]_reg/SE does
  not have access point``. A second pass in the same session, with that pin's net
  unrouted too, began with 1,078 violations and ended its first iteration with 3,657.
  The stage was stopped and now routes the whole level again, as the local repair
  stage does.
- The tree stage still takes the slice's insertion from the slice's report, with the
  driving cell counted. The last repair stage corrects the branch after routing.
