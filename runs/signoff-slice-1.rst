First whole sign-off run of the slice
=====================================

The slice was taken through scan stitching, clock tree, global and detailed
routing to GDS (run route-1), and ``signoff run signoff/stq_slice.toml`` was run
in full on it. Twenty checks passed, among them DRC, LVS, equivalence with the
RTL and the synthesized netlist, the bench on both netlists from random starts
(so the latency bound of 12 cycles holds on the final netlist), coverage,
routing and the grid. Eight failed.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Check
     - Tool's line
     - Cause and fix
   * - structure
     - ``4 unread inputs not listed ... db_data[51] ... db_data[54]``
     - Reserved bits of the doorbell entry. Listed under ``[[allow]]``.
   * - crossings
     - ``48 crossings with no [[crossing]] entry``
     - All in the ring node's handshake. Listed with their schemes; the check
       passes on its own (``--only crossings,structure``).
   * - slack
     - ``hold/func/FF: -0.002372 ns ... track_seq[0]_reg/QN to
       u_track.entry_stream[22]_reg/SI; 5 of 9277 endpoints miss``
     - Scan shift paths at FF. The flow's hold margin is raised for the next run.
   * - electrical
     - ``u_read.g_pool[1].u_pool.u_clock_gate.u_icg/GCLK 0.395 ns (at most 0.32)``
     - The single-strength clock gate drives the pool SRAM's clock pin. The next
       run lets the tree buffer or size that net.
   * - clocks
     - ``slew/func/TT: 80.1 ps (at most 60), desc_data[21]_reg/CLK; 33 of 4381
       pins over``
     - The gated clock of the output registers is under-buffered. Tighter tree
       slew for the next run.
   * - ir
     - ``drop/VDD: 0.55371 % (at most 0.5)``, ``drop/VSS: 0.58829 %``
     - The worst points are clock buffers between the 5.4 um M5 straps. The
       grid is strengthened before timing closes further.
   * - mutants
     - ``nothing fails under the pending row``
     - The better tests had landed; the row was removed.
   * - record
     - ``runs/signoff.csv has no row for stq_slice``
     - Recorded once the level passes.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at SS
     - +18.1 ps
   * - hold slack
     - -2.4 ps (FF)
   * - cells (placed, without fill)
     - 19,181
   * - cell area
     - 3,175 um2
   * - utilization
     - 54.1%
   * - power at the workload
     - 15.3 mW
   * - wire length
     - 139,870 um
   * - router violations
     - 0

The run took 22 minutes with four cores. The IR figure is for sources on the
slice's whole M6 straps; the sources at the top's M7 crossings are not set up
yet.
