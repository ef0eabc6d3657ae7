Clean run clean-1
=================

Clean-1 builds both levels from a fresh clone of the repository with an empty build
folder, stage by stage, as ``make signoff`` does. The slice was built at flow commit
8afd7c0. The later commits up to a70af6f change only the slice's tree stage script,
whose runs at 5aec63b and a70af6f wrote a byte-identical database, so no later slice
stage ran again. The top was built to global route at a70af6f.

Slice
-----

.. list-table:: Slice stages of clean-1 (flow's own timer; routed stages on extracted parasitics)
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - core_clk skew SS (ps)
     - Cells
     - Utilization
     - Run time
   * - placement repair
     - +108.0
     - -0.2 (ideal clocks)
     - 
     - 15,678
     - 49.7%
     - 68 s
   * - clock tree
     - +15.0
     - +5.2
     - 27.6
     - 20,438
     - 53.2%
     - 178 s
   * - global route
     - +0.1
     - +6.5
     - 32.5
     - 20,741
     - 53.4%
     - 373 s
   * - detailed route
     - +15.0 (+17.5 in a fresh session)
     - -0.2 (-3.1 in a fresh session)
     - 35.3
     - 20,741
     - 53.4%
     - 89 min
   * - routed repair
     - +17.7
     - +6.8
     - 35.4
     - 20,817
     - 53.4%
     - 87 min
   * - local repair
     - nothing to repair
     -
     -
     -
     -
     - 
   * - final
     - +16.0
     - +7.4
     - 35.4
     - 20,817
     - 53.4%
     - 45 s

Detailed routing left 12 pins up to 5.8 ps over the slew limit, all on one net of about
100 loads, as in route-2, although global route had repaired slew with a 10% margin.
The routed repair stage judged the routed database in a fresh session (setup +17.5 ps,
hold -3.1 ps, 12 slew pins), repaired slew with a 5% margin and hold with 8 ps, added
76 cells and routed the level again with no router violation. The local repair stage
then found hold at +6.8 ps, above the slice's 6 ps floor, and kept the database. The
abstract gives a ``core_clk`` insertion of 260.8 ps and a ``ring_clk`` insertion of
52.0 ps at SS from the pins (route-3: 261.7 and 52.1).

The slice's whole sign-off run, ``signoff run signoff/stq_slice.toml --record -j 3`` in
the clean clone (output ``build/signoff/stq_slice``, 21 minutes), ended with
``SIGNOFF PASS stq_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults, record``. Its figures are the slice's rows in ``runs/signoff.csv``.

.. list-table:: Slice sign-off figures, clean-1 against route-3
   :header-rows: 1

   * - Figure
     - route-3
     - clean-1
   * - Setup slack, SS (ps)
     - +27.8
     - +15.4
   * - Hold slack, FF (ps)
     - +4.4
     - +7.4
   * - Power at the peak workload (mW)
     - 15.54
     - 17.96, with 1.2 mW added to each pool SRAM
   * - IR drop, worst rail
     - 0.308%
     - 0.319% (2.23 mV), against the slice's 0.5%
   * - Cell area (um2)
     - 3,261
     - 3,293
   * - Die area (um2)
     - 13,484
     - 13,484, against at most 13,500

The slice's hold slack now clears the 6 ps that its registers lose inside the top. The
project's checks that need only the slice passed on its final database: the
floorplan figures (outline 1.6000, die 13,484 um2, utilization 53.4%, pins, layers up
to M6, nine chains of at most 541 flops traced in the database), scan shift through
all nine chains, and the SLVT share (0 of 20,817 cells).
Its picture from the GDS is ``runs/layout-clean-1-slice.png``.

Top
---

The top's stages first ran at e9a6d57 with clean-1's slice views. At global route one
egress register (``g_egress[3].u_lane.skid_valid_reg``, a port register's neighbour on
the same leaf as ``desc3_valid_reg``) got the clock 290 ps after the mean at SS. Its
leaf hung below a tree driver that the leaf balancing had delayed nine times for its
own registers, behind a chain of far-register buffers that the tree stage had given
to the long-wire repair's buffers on the trunk. Two fixes to the tree stage followed,
each leaving the slice's tree byte-identical, so that only the slice's tree stage ran
again:

* 5aec63b: far-register buffers judge clock sinks only (6 far buffers, against 12).
  The register came to 127 ps after the mean.
* a70af6f: the leaf balancing judges a driver by the latest register of its whole
  subtree, and leaves a driver to an ancestor delayed in the same round. The latest
  ``core_clk`` register is now 57 ps after the mean (a skid data register of egress
  lane 2), and the latest ``ring_clk`` register 119 ps (its port skew limit is 200).

The channel plan gave 668 per-slice buffers, sized up 166 trunk drivers, and put 10
crossing data nets between mouth buffers. The tree stage balanced the slices' branch
to 2.4 ps on estimated wires against the abstract's 260.8 ps.

.. list-table:: Top at global route, clean-1 (a70af6f) against route-top-3
   :header-rows: 1

   * - Figure
     - route-top-3
     - clean-1
   * - Setup WNS SS (ps)
     - -7.0
     - +2.6
   * - Hold WNS SS / FF (ps)
     - -1.2 / +1.9
     - -0.9 / +1.4
   * - Slew pins over the limit
     - 8
     - 0
   * - Overflow
     - 0
     - 0
   * - Cells
     - 28,734
     - 27,476
   * - Far-register buffers (on data nets)
     - 56 (48)
     - 6 (0)

One ``core_clk`` register, ``g_fifo[3].u_fifo.tail[4]_reg``, gets the clock 180 ps
before the mean at global route. It is not a port register, and the routed repair
stage judges its hold. It is not yet explained.

Top, detailed route and routed repair
-------------------------------------

``make signoff`` continued in the clean clone at 5971c44, whose commits after a70af6f
change only records, so that no stage ran again before the top's detailed route. The
detailed route stage took 142 minutes at 12 threads (9,759 violations after the first
pass, 11 after the sixth, none after a seventh pass over the stubborn tiles).

.. list-table:: Top after detailed route, clean-1 (flow's own timer on the extracted SPEF)
   :header-rows: 1

   * - Figure
     - Routing session
     - Fresh session (routed repair stage)
   * - Setup WNS SS (ps)
     - -4.3
     - +19.2
   * - Hold WNS FF (ps)
     - -24.3
     - -24.3
   * - Slew pins over the limit
     - 28 (worst 411.9 ps against 320)
     - 28
   * - Router violations
     - 0
     -

**Setup, the two sessions.** The routing session's worst path runs from the input
``desc0_ready`` to egress lane 0's clock gate. Its input delay counts from the clock
pin that the SDC chose as the one nearest the mean arrival (``at_mean_arrival``), and
the routing session chose it on the global route's estimated parasitics: on the
extracted SPEF that pin gets the clock at 535.3 ps against a mean of 501.6 ps, which
takes 33.7 ps from every input path. The fresh session reads the SDC before the SPEF,
with no parasitics at all, and so chooses yet another pin. Sign-off reads the SDC
with its own extracted parasitics in force. Every stage that judges a routed database
should therefore read the SPEF, then the SDC, then the SPEF again, as the abstract
stage already does; this is not yet so in the route, routed repair, local repair and
final stages, and it is one cause of the routing session's figures differing from a
fresh session's (README, known weaknesses).

**Hold.** The worst hold paths at FF are scan shift paths from egress lane 0's
descriptor port registers (``desc0_data``) to lane 1's (``desc1_data``), whose clocks
arrive 88 ps apart at FF (278.9 against 366.8 ps). At global route the worst hold at
FF was +1.4 ps.

**Slew.** All 28 pins over the limit are on long nets that global route had passed
with its 10% margin:

* the trunks of the channel plan's per-slice buffers (``post_data`` and
  ``post_index``): an INVx8 in the west strip at the middle of the column drives four
  BUFx6f, one beside each slice, over a span of about 295 um, with 56 to 65 fF of
  wire (worst 409 ps at the far buffer's input);
* the ring's inputs to ``u_slice0`` (``ring[*]``): an INVx2 beside the ring node drives
  about 220 um north to the slice's pin, with 48 to 58 fF of wire;
* input buffers of host-slave registers that stand 177 to 230 um from their port
  (``net3074`` into ``u_host_slave.w_in_data[250]_reg``: 411.9 ps).

Global route's estimate (``estimate_parasitics -global_routing``) has no coupling
capacitance, and on nets of 180 to 300 um its slew fell short of the extracted one by
more than the 10% margin. Buffering such nets by length at global route (a maximum
wire length for the top's ``repair_design``) is the fix that follows from this; it is
not yet in the flow.

The routed repair stage judged the routed database in a fresh session, repaired slew
with a 5% margin (36 buffers in 40 nets, 2 resized), found no setup violation, and
inserted 118 hold buffers (its own figure for hold went from -30.2 to +4.1 ps), then
routed all 29,110 nets again on their guides, since rerouting only the changed nets
had left pins of untouched cells without an access point on the slice.

**Incremental routing, tried.** To judge whether routing only the changed nets would
save time at the top, 200 three-pin nets of the routed top had their wires taken off
and ``detailed_route`` ran on the rest, at 3 threads beside the routed repair. After
14 minutes its first pass had not reached 10% of the tiles, which the full route
passed in one minute at 12 threads. That suggests that the router's first pass works
every tile whether or not its nets are routed, so the test was stopped and the stages
keep the full reroute.

.. list-table:: Top after the routed repair (eco stage), clean-1, in the stage's session on the SPEF of its own route
   :header-rows: 1

   * - Figure
     - After detailed route (fresh session)
     - After the routed repair
   * - Setup WNS SS (ps)
     - +19.2
     - +21.4
   * - Hold WNS SS / FF (ps)
     - +5.6 / -24.3
     - +12.7 / +0.5
   * - Slew pins over the limit
     - 28
     - 8 (worst 418.4 ps against 320)
   * - Cells
     - 27,476
     - 27,630
   * - Router violations
     - 0
     - 0
   * - Run time
     - 142 min (stage)
     - 107 min (stage)

The routed repair stage took 107 minutes at 12 threads, 104 of them in its full route,
which ended with no router violation. Hold at FF came to +0.5 ps, under the top's 2 ps floor, on
``decode_post_data`` and host-slave data registers. Of the 28 slew pins, 8 remain
over the limit, and one trunk (``plan_slice11488/A``, 418.4 ps) is worse than before:
the repair judged the nets that it buffered without wires (EST-0027), by their pins
alone, and the new route made them as long as before. ``_14412_`` and ``_14413_``
(ring inputs to ``u_slice0``) remain at 346.9 and 334.6 ps.

The local repair stage (touchup) then started at 05:33: it sized 16 drivers up, put
4 buffers halfway along the trunks over 90 um, inserted 75 hold buffers, and began a
third full route of 29,264 nets. That route takes 1.7 to 2.3 hours (the first two took 140 and 104 minutes), which
would end past the point where the session's work had to be landed, so clean-1's top stops
there: the routed repair's database (``eco.odb``) is saved, and ``make signoff`` at the
same commit continues from the local repair stage.

**What this run shows.** Both of the top's remaining faults come from estimates that
miss long wires: global route's estimated parasitics on nets of 180 to 300 um, and
the routed repair's wire-less judgement of the nets that it buffers. Buffering long
nets by length at global route (gr-wire-1, ``runs/gr-wire-1.rst``) removes such nets
before any route, at the cost of about 1,200 cells; the clean run keeps the flow as it
is, so that its slice, signed off at the same flow, stays valid.


Top: local repair, final views and sign-off (session of 2026-12-22)
-------------------------------------------------------------------

``make signoff`` in the clean clone (5971c44) continued from the saved routed repair
database. The local repair stage took about 80 minutes: it sized 16 drivers, put 4
buffers halfway along trunks, added 75 hold buffers and routed the whole top again with
0 router violations. Its own timer, with the SDC read before the parasitics, reported
setup +18.7 ps and hold +0.7 ps at FF. The final stage, which reads the SDC on the
routed parasitics, reported setup -3.7 ps.

Sign-off of the top (``signoff run signoff/stq_top.toml --record``, run signoff-top-7
on clean-1): **SIGNOFF FAIL**, 18 checks passed.

- rtl, structure, crossings, equiv, gatesim, power and ir could not run: Yosys stopped
  on the final netlist (``Failed to detect width for identifier \plan_slice10902``).
  Verilog gives nets and instances one name space, and the channel plan named each of
  its buffers and the buffer's output net alike (``-buffer_name plan_slice -net_name
  plan_slice``): 668 nets bore an instance's name. parasitics failed on the same 668
  nets (no parasitics matched to them).
- slack: setup -2.35 ps at SS, ``desc0_ready`` to
  ``g_egress[0].u_lane.u_main_gate.u_icg/ENA``, 1 of 9,252 endpoints. Hold +1.24 ps.
- electrical (open): 3 slew pins over 0.32 ns at SS: ``_14414_/Y`` 0.3311 ns (ring[8]
  into ``u_slice0``), ``plan_slice11428/A`` 0.3247 ns and ``plan_slice11299/A``
  0.3207 ns.

Read of the cause, on the final DEF: the nets of these pins ran 56 to 218 um on M3
(net15548: 149 um of M3; ring[6]: 218 um; ring[8]: 56 um of M3 and 181 um above), and
their slew had moved by 57 to 115 ps from the local repair's own figure before its
route (``_14414_/Y`` 274 ps, ``plan_slice11299/A`` 206 ps in its last sizing round).

Fix of the netlist names, judged on this run: the final stage now renames a net that
bears an instance's name before any view is written. Run on clean-1's local repair
database in a scratch folder, it renamed 668 nets, and ``signoff run --only
parasitics,electrical,slack,rtl,structure`` on that final database passed rtl,
structure and parasitics, with slack and electrical as above (setup -2.35 ps; the same
3 slew pins). The same final stage on the slice renamed 0 nets and wrote the same
``final.odb`` and ``final.def`` byte for byte.

The local repair stage now also reads the SDC again on the routed parasitics before it
judges the level, and, where a level raises a layer (the top), routes every net whose
pins span more than 100 um (571 nets on clean-1's top) from M4 up. On the slice it
still finds nothing to repair and writes the same ``touchup.odb`` and ``touchup.spef``
byte for byte. It has not been run on the top: the session's time ran out first.
