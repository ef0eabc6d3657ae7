First whole sign-off run of the top
===================================

``signoff run signoff/stq_top.toml`` was run in full on the routed top of run
route-top-1 (flow of d62ea3f, slice views of route-1). It took 22 minutes with
six jobs. Twenty-three checks passed, among them DRC, LVS, equivalence, the RTL
bench, coverage, mutants, routing, the grid, power (18.4 mW for the top's own
cells and SRAMs) and IR (1.80% against the top's 1.9% share, fed at the 32 bumps
of each rail). Six failed and one stayed open.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Check
     - Tool's line
     - Cause and fix
   * - gatesim
     - ``synth/test=workload: fails from seed1, seed2, seed3: %Error:
       stq_slice_track.sv:168: Assertion failed in stq_tb.dut.u_u_slice2.u_track``
     - At the top the slice is simulated as its RTL, and its invariant
       assertions fired at the first clock edge on the random start, before any
       reset. The assertions now wait for a reset (an RTL change after the
       freeze, listed in the README). ``--only gatesim`` then passed 22 of 22.
   * - crossings
     - ``705 crossings with no [[crossing]] entry: core_ready_reg (core_clk) to
       u_ring_node.u_core_ready_sync.stage1_reg (ring_clk), core_rst_n
       (asynchronous) to u_core_reset.stage1_reg``
     - The top's ring node and its two reset pins had no entries. They are
       listed with their schemes, as in the slice.
   * - clocks
     - ``port_skew/func/SS/core_clk: 0.060106 ns (at most 0.05555),
       desc0_data[47]_reg/CLK at 0.4166, mean 0.4767; 127 of 1043 port
       registers over`` and ``slew/func/TT: 143.46 ps (at most 60),
       g_slice_reset[0].ring_copy_reg/CLK``
     - The leaf balancing stopped after four rounds at the 90th percentile, so
       the register arrivals spread over 100 ps. The tree now balances to the
       98th percentile in up to eight rounds: 32 ps of skew at SS after the tree
       stage, against 106 ps. The ring clock's reset copies sit beside their
       slices, 300 um apart, on one leaf.
   * - electrical
     - ``slew/func/SS: 31 pins over; worst place2320/Y 0.3631 ns (at most 0.32)``
     - Long data nets that the router lengthened. A repair stage on the routed
       database (``eco``) now repairs slew, setup and hold with the extracted
       parasitics before fill.
   * - slack (open)
     - ``setup/func/SS: -0.020098 ns, desc0_ready to
       g_egress[0].u_lane.u_skid_gate.u_icg/ENA`` and ``hold/func/FF: -0.02753
       ns ... 280 of 9250 endpoints miss``
     - Hold repair had put four buffers on the ``desc0_ready`` input, because
       the egress registers that it reaches were clocked 70 ps after the mean.
       The balanced tree and the routed repair stage address both.
   * - levels
     - ``stq_slice: no run of its own has judged this GDS``
     - The slice must pass its own whole run first.
   * - record
     - ``runs/signoff.csv has no row for stq_top``
     - Recorded once the level passes.

The mutant check passed with one survivor, a stuck condition in the post
serializer's second-load select, listed in the verification notes. DRC ran on
149 of the die's 741 windows, as the command draws them.

The project's own checks were run on the same databases (route-top-1 with the
slice of route-1):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``make check-scan``)
     - pass: the slice's nine chains, and the top's eight chains (36 to 43, 541 or
       542 flops on core_clk, 108 on ring_clk), each shifted through on the final
       netlist. The top's ports into the slices' chains are not shifted at the top.
   * - SLVT share (``make check-slvt`` on the final databases)
     - pass: 0 of 19,304 slice cells and 0 of 24,408 top cells
   * - flat timing (``make check-flat-timing``, four slice copies)
     - fail: setup +3.6 ps at SS, hold -11.7 ps at SS and -27.5 ps at FF in the
       functional mode; the scan mode meets both
   * - per-instance IR (``make check-ir-instances``)
     - not run: it needs the slice's power per instance from a whole slice run on
       the same slice database, which route-1's run did not keep
