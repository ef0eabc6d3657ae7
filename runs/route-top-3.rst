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

The detailed router of that stage was still in its last passes (2 violations left)
when this record was written, so route-top-3 has no final database, GDS or sign-off
run yet; the stages after it (local repair, final, GDS) and the whole sign-off run of
the top are the next steps.
