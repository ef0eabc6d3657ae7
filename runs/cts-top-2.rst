Top clock tree 2: balancing the leaves
======================================

The first whole run of the top (``runs/signoff-top-1.rst``) failed port skew and
missed hold by 27.5 ps at FF on 280 endpoints. The register arrivals of the routed
top spread over 100 ps at SS (p10 451 ps, median 508 ps, p90 532 ps, maximum
554 ps, read on route-top-1's final database with its SPEF). The leaf balancing had
stopped after four rounds at the 90th percentile, with 111 leaf drivers still
early. Gated branches that it had delayed at the tree stage came out late after
routing (``u_event_steer.g_queue[0]`` at 540 ps against its launching counter at
484 ps), and the wire-dominated ones lost more at FF than at SS.

Each variant below was run from route-top-1's placed database through the tree
stage with four threads, and judged on the stage's own report (SS skew, hold after
the stage's repair).

.. list-table::
   :header-rows: 1

   * - Variant
     - core_clk skew SS / FF (ps)
     - ring_clk skew SS (ps)
     - Hold repair at the tree stage
   * - route-top-1 (90th percentile, 4 rounds)
     - 105.9 / 99.4
     - 70.5
     - 1,175 buffers, -52.6 ps left
   * - 98th percentile, 8 rounds
     - 32.1 / 49.5
     - 79.8
     - 4,762 buffers, budget reached at -11.0 ps
   * - and clock wires buffered at 60 um
     - 77.0 / 56.5
     - 108.0
     - 2,559 buffers, met
   * - 12 rounds, leaves judged by their latest register, wires at 100 um
     - 39.7 / 41.0
     - 92.5
     - budget reached at -14.5 ps
   * - and a buffer for each register over 60 um from its leaf
     - 35.1 / 42.5
     - 120.6
     - 3,794 buffers, -0.6 ps left
   * - and the ring clock left out of the balancing (chosen)
     - 42.0 / 42.6
     - 120.5
     - -0.6 ps left

Buffering clock wires at 60 um added 34 buffers on 21 trunk nets and spread the
leaves further than eight rounds could even out. Judging a leaf by its mean let
the ring clock's rounds delay the register that set the target, so the target
rose by 17 ps a round. The ring clock has a 4 ns period and its port registers
may spread by 200 ps, so it is left as the tree builder makes it. Most of the hold
buffers sit on the inputs of the top's five SRAMs, which need 50 ps of hold; the
first variant's worst endpoint was ``g_fifo[1].u_fifo.u_sram.u_macro/raddr_in[5]``.

A top run with the chosen tree (route-top-2) was built against route-2's slice
views taken before the slice's routed repair. At global route it had no overflow,
hold +4.1 ps at FF after repair, 83.8 ps of core_clk skew at SS (54.5 ps after the
tree stage), and setup -21.8 ps, again on ``desc2_ready`` into the egress skid
gate's enable (``g_egress[2].u_lane.u_skid_gate.u_icg/ENA``). It was stopped in
detailed routing so that the slice's repair stage had the machine. The enable
path wants an RTL change: the skid register can load whenever it is empty, so its
gate need not see the lane's ``ready`` pin.
