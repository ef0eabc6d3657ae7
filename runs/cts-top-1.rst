Top clock tree 1: hold repair runs out of buffers
=================================================

The top was taken from placement into the clock-tree stage with the routed
slice's views. The stage stopped in hold repair::

    [INFO RSZ-0032] Inserted 4433 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
        final |  0 |  4433 |  0 |  +0.8% | -113.931 | -6328.564 | g_egress[3].u_lane.skid_valid_reg/SI

The tree builder's own report showed why::

    Clock core_clk
      769.9 source latency g_egress[0].u_lane.skid_valid_reg/CLK ^
     -283.9 target latency u_slice0/core_clk ^
      519.0 setup skew

The tree builder puts the four slices and the 44 clock gates on one macro tree,
and balances the register tree against it by a chain of 18 delay buffers at the
register tree's root (about 430 ps). The top's registers then reach their clock
about 900 ps after the pin, while the slices' registers reach it at about 660 ps
(their pin at 350 ps plus the slice's own 311 ps insertion delay, run route-1).
Every path out of a slice into a top register, and every scan path between flops
on the two trees, then misses hold by up to 170 ps before repair.

Two further runs read the same cause from other sides:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold WNS after repair (ps)
     - Outcome
   * - cts-top-1a
     - none (as above)
     - -113.9
     - buffer limit reached
   * - cts-top-1b
     - the first 10 of the 19 root delay buffers bypassed after the tree, to bring
       the register tree to the slices' arrival
     - -273.9
     - worse: the clock gates, which sit on the macro tree, then drift from the
       plain registers behind them
   * - cts-top-1c
     - the slices' clock pins taken off the tree during the build and hung on it
       afterwards at the slices' insertion delay
     - -67.2
     - buffer limit reached

Run cts-top-1b was dropped. The fix that follows from these runs is to keep the
clock gates on the register tree and to hang the slices where the tree's arrival
plus the slice's insertion delay meets the top's registers. Until then the top is
not routed, and hold at the top is open.

Top clock tree 2: the slices off the tree, then global route
-------------------------------------------------------------

With the slices' clock pins taken off the tree during the build and hung on it
afterwards where the tree's arrival plus the slice's insertion delay (311 ps at SS,
run route-1) meets the top's registers, hold repair finished within its buffer
limit. The top then routed globally without overflow (run route-top-0):

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After global route
   * - setup WNS at SS (ps)
     - +16.5
     - +3.2
   * - hold WNS at SS (ps)
     - -46.9
     - +9.8
   * - hold WNS at FF (ps)
     - -50.4
     - -9.7
   * - core clock latency and skew at SS (ps)
     - 474.6, 105.9
     - 494.8, 128.4
   * - cells
     -
     - 24,408
   * - overflow
     -
     - 0

This run is not reproducible from a commit: its clock-tree stage was an
intermediate version of ``flow/cts.tcl`` between the commits that hold the first
block-aware tree and the leaf balancing that followed.

Route-top-1: routed top
-----------------------

With the committed clock-tree stage (slices on their own balanced branch, leaf
balancing to the 90th percentile of register arrivals), the top was routed in
detail and written to GDS with no global-route overflow and no router violation.
The flow's own timing, with extracted parasitics, still misses:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS / TNS at SS
     - -16.5 / -16.5 ps (``desc0_ready`` to ``g_egress[0].u_lane.u_skid_gate.u_icg/ENA``)
   * - hold WNS at SS
     - -11.7 ps
   * - hold WNS / TNS at FF
     - -27.5 / -1127 ps on 280 endpoints
   * - core clock latency and skew at SS
     - 477 ps, 106 ps
   * - cells, utilization
     - 24,408, 82.4% with the slices as macros
   * - detailed routing
     - 3,328 s with 8 threads

The setup miss is the egress lane's ready pin reaching its skid clock gate's
enable; the hold misses are ungated registers launching into gated branches
about 65 ps later. No sign-off run of the top has been made on this database.
