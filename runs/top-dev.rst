Top runs top-dev-1 to top-dev-3: the flow changes judged at global route
=========================================================================

The closure work after patch-top-1 moved the top's tree and grid work into their own
stages and added a plan for the nets that cross the slice column. These runs take the
top from synthesis to global route with route-3's slice views, in a build folder of
their own at four threads, so that each change is judged before the clean run. None of
them was routed.

Changes judged
--------------

* The tree stage picks the nets for far-register buffers among the timer's clock nets.
  Route-top-3's tree stage gave 56 such buffers, 48 of them on data and scan nets
  (``clkbuf_far4450`` among them). Top-dev-1 gave 12, and top-dev-2 13, all on clock
  nets.
* The tree stage balances the slices' branch against the abstract's insertion from the
  slice's pins (261.7 ps for ``core_clk`` at SS) rather than the slice's own report
  (283.3 ps, with the clock port's driving cell). Its last round left the slices'
  registers 8.4 ps after the top's on estimated wires (top-dev-2), where route-top-3's
  left them 9.8 ps before on the larger figure, 31 ps before in fact.
* The grid stage draws the M8 and M9 straps 2.0 um wide.
* The scan stage gives the top's core chains one bridge: six chains of 542 flops stay
  in one strip, and one of 536 (385 west, 151 east) crosses once. Every chain of
  route-top-3 crossed the column.
* The global route stage plans the nets across the slice column (specification,
  Floorplan, Top). Top-dev-1 found 167 nets into several slices, which took 668
  BUFx6f, and 25 nets with loads on both sides of the column, 8 of them clock nets.

.. list-table:: Global route figures (flow's own timer, estimated wires)
   :header-rows: 1

   * - Run
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - Slew pins over
     - Cells
     - M2 or M3 guides over 5 um in a channel
   * - route-top-3
     - -7.0
     - +1.9
     - 8
     - 28,734
     - 2 nets (147 um of M2 each)
   * - top-dev-1
     - +2.5
     - +2.6
     - not read
     - 27,540
     - 1 net (150 um of M2 beside a channel, in a slice's unblocked edge)
   * - top-dev-2
     - -1.6
     - +0.8
     - 17
     - 27,675
     - 1 net (155 um of M2 in a slice's unblocked edge, 0.3 um outside the blocked box)
   * - top-dev-3
     - +1.1
     - +5.2
     - 0
     - 26,346
     - none (1,473 um of crossing guides on M4)

Top-dev-1 kept M2 and M3 out of the channels themselves, and the router ran a crossing
on M2 along a slice's edge, where the slice's abstract leaves every layer open for 1.1
to 1.6 um. Top-dev-2 took in 1.7 um of each slice's edge, and a gcell that straddled
the box's edge still carried one M2 crossing. Its slew misses were of two kinds: a
crossing driven by a BUFx12f beside its driver, which detoured 90 um on M3 in a strip
to reach the channel and reached a BUFx24 repeater at 0.413 ns, and the slices'
per-slice buffers on trunks still driven by an INVx3 (up to 0.352 ns). Top-dev-3 takes
in 2.5 um, crosses each data net between buffers at the mouths of the channel nearest
its driver and far loads, and sizes up the trunk drivers.

Top-dev-3 found 17 nets across the column at that stage (10 data nets, each now between
two mouth buffers) and sized up 167 trunk drivers. It ended global route with no slew
pin over the limit, setup met and hold at +5.2 ps at FF, and 2,388 fewer cells than
route-top-3. The clean run takes this flow.
