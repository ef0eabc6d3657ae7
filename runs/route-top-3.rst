Top run route-top-3: the egress enable, the balanced tree and the routed repair
================================================================================

Route-top-3 is the first top built with the egress lane's RTL change after the freeze
(33db1a4: the skid register's clock gate no longer reads the lane's ready pin), the
balanced tree of ``runs/cts-top-2.rst`` and the routed repair stages (flow 6b8d90d).
It was built against route-2's slice views (before the slice's local repair); the
stages after the routed repair read route-3's views. All figures below are the flow's
own (``build/stq_top/reports``); rows name the stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - core_clk spread SS (ps)
     - Notes
   * - tree (``cts``)
     - +3.4
     - -33.9
     - 87.1
     - hold repair stopped on its buffer budget (RSZ-0060); 56 registers more than
       60 um from their leaf got a buffer of their own
   * - global route
     - -7.0
     - +1.9
     - 102.2
     - no overflow; worst path into the completion SRAM's read address; the egress
       skid gates are off the worst list (route-top-2: -21.8 ps there)
   * - detailed route
     - +11.1
     - -25.8
     - 144.2
     - 0 router violations; 59 slew violations; SS hold -56.7 ps

The routed repair stage (``eco``) read ``eco: routed setup 25.2 ps, hold -56.7 ps, 59
slew violations`` on the extracted route, moved the one ``core_clk`` register that
was more than 40 ps after the mean (``u_host_slave.w_in_data[69]_reg``, 68.9 ps after
it, to about -1.2 ps by the flow's estimate), repaired slew on 69 nets with a 5%
margin, resized 16 cells, added 196 hold buffers and routed the level again
(30,368 nets). 205 other ``core_clk`` registers lay 40 to 51 ps after the mean with no
buffer of their own, among them the event status and event queue registers.

The routed repair ended with 0 router violations (6,599 s with the slice's local repair
beside it for part of the time): setup +19.6 ps, hold -9.7 ps at FF and -2.9 ps at SS,
one slew violation (``clkbuf_far4449/A``, 0.51 ns), 28,941 cells, one SLVT cell. The
final stage then stopped on that SLVT cell (``[ERROR DPL-0050] No fillers found for
SLVTN``); the final stage now also fills with SLVT fillers (e4d2d1b).

Look at the repaired top with sign-off's timing checks
------------------------------------------------------

The flow's local repair stage of route-top-3 was started after the routed repair and
had not finished when this record was written. To read the repaired top with
sign-off's own timer meanwhile, with route-3's slice views, ``flow/final.tcl`` (with
the SLVT fillers) was run on
a copy of the routed repair's database outside the flow's stamps, and
``signoff run signoff/stq_top.toml --only slack,clocks,electrical --out
build/signoff-top-3eco -j 6`` was run on it (run ``signoff-top-3eco``, no GDS, no
sign-off). Its lines:

- ``setup_slack_ns=0.008804``: setup now passes at every corner; the egress skid gate
  is off the worst paths.
- ``hold/func/FF: -0.002927 ns (at least 0),
  u_event_steer.g_queue[0].entry_data[0]_reg/QN to u_event_steer.count[0]_reg/SI; 5
  of 9250 endpoints miss``; at SS one endpoint misses by 2.3 ps (a scan shift path,
  ``db_data[16]_reg/QN`` to ``g_fifo[0].u_fifo.tail[1]_reg/SI``), also in the
  functional mode, where the SI pins keep their checks.
- ``port_skew/func/SS/core_clk: 0.058082 ns (at most 0.05555),
  u_host_slave.w_in_data[69]_reg/CLK at 0.5503, mean 0.4922; 1 of 1044 port
  registers over`` (route-top-1: 127 over, 60.1 ps). The routed repair's move of
  that register's buffer chain was predicted to bring it to the mean, but the chain's
  first buffer (a BUFx2 from the leaf balancing) still drives the long wire to the
  register's own buffer, so it is 58 ps late after routing. The other clock items
  pass, among them clock-pin slew at TT (route-top-1: 143 ps on the ring reset copies).
- ``slew/func/SS: 35 pins over; worst clkbuf_far4449/A 0.5099 ns (at most 0.32),
  _13491_/Y 0.3775 ns``; at TT and FF only ``clkbuf_far4449/A``. That pin is the
  input of a buffer that the tree stage gave a register far from its leaf; its net is
  a clock net, which ``repair_design`` in the local repair stage does not repair.
  (This was wrong: see the correction below. The net is a scan net, and the buffer
  is one of the tree stage's far buffers that landed on a data net.)

What these call for next: size or place the far registers' buffer chains so that
their input wire is driven by a tree-sized buffer (both the port-skew miss and the
clock-net slew come from those chains), let the local repair stage finish, then run
the top's whole sign-off.

Local repair stage with sizing on routed parasitics (flow 6ef681e)
------------------------------------------------------------------

The routed repair database was read again with sign-off's parasitics
(``signoff-top-3eco``) to find the causes, outside the flow:

- ``clkbuf_far4449`` is not on a clock net. The tree stage gives a buffer of its own
  to every input pin more than 60 um from the driver of a net driven by ``clkbuf_*``
  or ``wire*`` cells, and ``wire*`` also names ``repair_design``'s buffers on data
  nets: 48 of the 56 far buffers of route-top-3 stand on data nets, most of them scan
  nets, and 8 on register clock pins. They are buffers on long nets and change no
  function, but the tree stage's record above ("56 registers ... got a buffer of their
  own") overstates the registers. This is a weakness of the tree stage, left as it is
  for this run.
- That net runs from an egress skid register in the east strip to the west strip:
  149 um of M2 along the channel under ``u_slice1``, 7.07 kohm and 37.5 fF.
  ``repair_design`` on the routed database times the nets that it changes without
  wires (EST-0027), and put a BUFx3 beside the driver.
- The host-slave data register's chain hangs, after the routed repair's move, on a
  BUFx2 of the leaf balancing that drives 83 um. Sizing that buffer to a BUFx12 on
  sign-off's parasitics took the register from 550.3 to 521.2 ps (mean 492.2) and its
  leaf's registers from 532.7 to 501.6 ps.
- The other 34 pins over the slew limit are inverters and buffers with four or more
  loads; sizing each driver to the next cell with 1.5 times the area, on the same
  parasitics, cleared all of them in three rounds.

The local repair stage of 6ef681e does this on the top: it sizes the long balance
buffer, sizes slew drivers on the routed parasitics with a 5% margin, puts a buffer
halfway on a long net whose driver is already the strongest (one scan net from a ring
reset copy, 105 um), and routes a net whose midpoint lies over a slice globally
again from M4. Its log: ``touchup: 67 drivers sized up for slew``, 132 hold buffers,
201 cells added or resized, 30,575 nets routed again, 0 router violations, 6,346 s
(12 threads). Flow figures: setup +22.5 ps, hold +1.5 ps at FF.

Whole sign-off run signoff-top-3
--------------------------------

``signoff run signoff/stq_top.toml --record -j 8`` on that result (final and GDS of
the flow, route-3's slice views): ``SIGNOFF FAIL stq_top (not signed off): 24 passed;
failed: ir, slack, clocks, levels, record; open: electrical``. Slack, clocks, levels
and record failed only because their pending rows had nothing left to cover
(``nothing fails under the pending row``): setup +19.9 ps, hold +1.5 ps, every port
register within its skew limit, DRC, LVS, gate simulation, bench, coverage and mutants
pass. Two real misses remain:

- ``drop/VSS: 2.0701 % (at most 1.9), 14.5 mV at u_completion_engine.u_sram.u_macro
  (8.932, 21.456)``. The top's own cells and SRAMs draw 22.4 mW at the peak workload,
  against 18.4 mW in route-top-1: by the instance power that sign-off wrote, 10,599
  hold buffers take 2.5 mW and 2,054 delay buffers of the leaf balancing 2.2 mW. With
  the slice's 0.308% (route-3) the two levels sum to 2.38%, inside the 2.4% that the
  requirements give both together, but the top's share of the plan is 1.9%.
- ``slew/func/SS: 5 pins over; worst clkbuf_far4449/A 0.4281 ns (at most 0.32),
  clkbuf_far4450/A 0.3459 ns``, and three inverters 0.5 to 2.9 ps over. The detailed
  router took M2 along the channel again under the M4 guide. The three inverters were
  met by the flow's extraction, whose cuts have no resistance, unlike sign-off's.

With those pending rows renewed, the same layout was run once more in whole
(``signoff run signoff/stq_top.toml -j 8``, run signoff-top-3b, no record): ``SIGNOFF
OPEN stq_top (not signed off): 28 passed; open: ir, electrical``.

Flat timing on signoff-top-3 (``make check-flat-timing`` with the top's final netlist
and sign-off's parasitics of this run, and route-3's slice): setup +22.5 ps (func SS),
hold -12.9 ps (func SS), -10.0 (scan SS), -7.8 (func FF), -4.4 (scan FF): ``flat_timing:
FAIL``. The check reports the three worst paths of each clock group; every failing
one among them starts at an input port (``s_axi_bready``, ``scan_in[39]``,
``s_axi_wdata[105]``, ``m_axi_wready``). The ports' delays count from the mean clock
arrival, which the flat session takes over the slices' registers too: the reference
register sits at 427.3 ps there, against a top-alone mean near 492 ps, so the latest
top registers (up to 534 ps) miss the input hold budget. Whether any path inside a
slice or between the top and a slice misses lies below those reported paths and was
not read. A scratch session with the check's own setup (func, SS) averaged the
``core_clk`` register arrivals: the top's 3,793 registers at 494.2 ps (424.4 to
546.0), the slices' 17,320 at 450.2 ps (404.2 to 470.6). The tree stage had balanced
the slices' branch to within 9.8 ps of the top's registers on estimated wires
(``cts: core_clk: registers 486.5 ps, block pins 193.3 ps, block insertion 283.3 ps,
offset 9.8 ps``); after routing the slices' registers lie 44 ps early, and the flat
mean moves with them.

A further stage after the local repair was tried on this result and is not in the flow:
it extracted the level again with the cuts' resistance (which then read the same five
slew misses as sign-off), sized the drivers of the three inverters and of
``clkbuf_far4450``'s net (13 cells, and a buffer halfway on one 169 um net), and was
to route their 28 nets in detail, then the long scan net alone with the router's
lowest layer at M3. A first try extracted in the same session, after which the router
found 574,062 violations (extraction takes the router's patches off the database in
memory); the second stopped seven minutes into the detailed router with ``[ERROR
DRT-1231] Pin u_registers.counters\[33\]_reg/SE does not have access point``, the
trap that the local repair stage avoids by routing the whole level again. A scratch
run that routed only the long net from M4 up stopped with ``[ERROR DRT-0255] Maze
Route cannot find path of net net16832`` in the west strip. Three attempts on that
net (a buffer from ``repair_design``, the strongest driver, a global route from M4)
have missed the slew limit; what limits it is the channel, which has no rows for a
repeater, and a detailed router that keeps the net on M2.

Own checks on this result
-------------------------

``make check-ir-instances`` ran for the first time (after a fix: the timer's instance
names leave brackets bare, the database escapes them, and the first run stopped on
``the power list names clkbuf_0_g_egress[0].u_lane.main_clock, which is not in
build/stq_top/final.odb``). At 1.25 times 84.6 mW (the top's 22.4 and four slices of
15.5, from the sign-off runs' instance power) and 21.0 mV (3% of 0.7 V):

.. list-table::
   :header-rows: 1

   * - Instance
     - Rail
     - From the top's grid (mV)
     - Own (mV)
     - Sum (mV)
   * - u_slice0 to u_slice3
     - VDD
     - 11.64 to 12.36
     - 3.06
     - at most 15.42
   * - u_slice0 to u_slice3
     - VSS
     - 10.87 to 12.15
     - 3.73
     - at most 15.88 (u_slice3)
   * - top
     - VDD
     - 29.64
     - 0
     - 29.64: FAIL
   * - top
     - VSS
     - 33.70
     - 0
     - 33.70: FAIL

The check gives M8 and M9 the sheet resistance of M7. Its fault case (one VDD bump)
was not run: on this design the check already fails on the real bumps.

The routed top from its GDS (``runs/layout-route-top-3.png``, ``flow/picture.py``):
the four slices with their SRAM columns, the channels between them, the west strip
with the skid FIFOs' and the completion engine's SRAMs, and the east strip.
