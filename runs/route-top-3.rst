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

What these call for next: size or place the far registers' buffer chains so that
their input wire is driven by a tree-sized buffer (both the port-skew miss and the
clock-net slew come from those chains), let the local repair stage finish, then run
the top's whole sign-off.
