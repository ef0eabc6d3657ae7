Clean run clean-2
=================

Clean-2 builds both levels again from a fresh clone with an empty build folder, on a
machine on which no earlier build folder was left. ``make signoff`` started at flow
commit dcf0ea8 and was stopped during the slice's tree stage, the first stage whose
inputs the next commit could touch; it was started again at 7b3ba03, which bounds the
top's global-route wires at 150 um and gives the channel plan's nets names of their own.
The stages that had run (synthesis to placement repair) read no file that 7b3ba03
changes, so ``make signoff`` at 7b3ba03 takes their databases as they are. Every later
stage of both levels ran at 7b3ba03, at the flow's pinned thread counts (8, and 12 for
the detailed routes).

Slice
-----

Every slice stage wrote the same figures as clean-1's, stage by stage, and the
sign-off run recorded the same 19 figures: ``runs/signoff.csv`` is unchanged byte for
byte. The flow's slice is therefore repeatable on a new machine at its pinned thread
counts.

.. list-table:: Slice stages of clean-2 (flow's own timer; routed stages on extracted parasitics)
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
     - 40 s
   * - clock tree
     - +15.0
     - +5.2
     - 27.6
     - 20,438
     - 53.2%
     - 111 s
   * - global route
     - +0.1
     - +6.5
     - 32.5
     - 20,741
     - 53.4%
     - 234 s
   * - detailed route
     - +15.0
     - -0.2
     - 35.3
     - 20,741
     - 53.4%
     - 101 min
   * - routed repair (76 cells, whole level routed again, 0 router violations)
     - +17.7
     - +6.8
     - 35.4
     - 20,817
     - 53.4%
     - 99 min
   * - local repair
     - nothing to repair (+16.0 setup, +7.4 hold on the routed parasitics)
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
     - 47 s

The abstract gives a ``core_clk`` insertion of 260.8 ps over 4,330 registers and a
``ring_clk`` insertion of 52.0 ps over 55 registers at SS from the pins, as clean-1.

The slice's sign-off run, ``signoff run signoff/stq_slice.toml --record -j 3`` in the
clean clone, ended with ``SIGNOFF PASS stq_slice: 27 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record``: setup +15.4 ps at SS, hold +7.4 ps
at FF, 17.96 mW at the peak workload, die 13,484 um2, 18,996 timed endpoints.

The project's checks that need only the slice, run by hand in the clean clone on the
final database and netlist (the same commands as ``make checks`` gives the slice):

- floorplan figures: PASS (outline 146.880 x 91.800 um, ratio 1.6000; die 13,484 um2;
  utilization 53.4%; pool and counter SRAMs facing their logic; pins on their edges;
  0 of 21,457 routed nets above M6; 9 chains of at most 541 flops traced in the
  database, none mixing clocks or ending on a synchronizer's first stage);
- scan shift through all nine chains: PASS;
- SLVT share: 0 of 20,817 cells, PASS;
- four-state reset run of the top's RTL: PASS, 0 unknown bits in 836 watched signals
  at 3 snapshots.

The checks that need the top's final database (flat timing, IR per instance, power per
instance, the top's floorplan, the latency run on the final netlists) did not run.

Top
---

.. list-table:: Top stages of clean-2 (flow's own timer, estimated parasitics)
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS SS / FF (ps)
     - Cells
     - Utilization
     - Run time
   * - placement repair
     - +23.3 (ideal clocks)
     - +29.9 / -22.5
     - 15,599
     - 81.5%
     - 61 s
   * - clock tree
     - -4.9
     - -5.2 / -0.3
     - 22,797
     - 82.4%
     - 196 s
   * - global route
     - +4.7
     - -2.0 / -1.2
     - 28,650
     - 83.2%
     - 1,447 s

The global route stage gave the same figures as gr-wire-1 (``runs/gr-wire-1.rst``),
which ran the same wire bound on clean-1's tree database in a scratch copy: 21 slew
violations and 220 long wires found, 402 buffers in 221 nets, no overflow, setup
+4.7 ps. The channel plan gave 668 per-slice drivers on 167 nets, sized up 166 trunk
drivers and put 10 of the 16 crossing nets between mouth buffers, as in clean-1.

Worst paths at global route (stage reports, SS for setup): ``m_axi_awready`` into the
completion engine's SRAM, +4.7 ps; ``reg_write_data[18]_reg`` to
``flag_base_high_plus_one[63]_reg``, +6.5 ps; egress lane 3's skid data to
``scan_out[42]``, +12.0 ps. Hold: -1.2 ps at FF between two post serializer entry
registers, -2.0 ps at SS from ``scan_in[37]`` into the host slave, both left to the
routed repair stages as in clean-1. ``report_check_types -max_slew -max_capacitance
-max_fanout -violators`` printed no violator after the repair.

Net names: the global-route database holds 687 nets named by the plan, all with the
``_net`` suffix, and no net that bears an instance's name (30,320 nets, 34,367
instances, read with a short odb script). Clean-1's final database had 668 such nets.

The top's detailed route started at 19:51 UTC. It takes about 140 minutes at 12
threads (clean-1: 142), so it had not ended when this record was written, and the
session's stop ends it. The top's routed stages, its final views and its sign-off are
therefore not part of clean-2 yet; ``make signoff`` at 7b3ba03 continues from the saved
global-route database wherever the build folder survives, and rebuilds both levels
(about 3.5 hours for the slice) where it does not.
