Clean run clean-2
=================

Clean-2 builds both levels again from a fresh clone with an empty build folder, on a
machine on which no earlier build folder was left. ``make signoff`` started at flow
commit dcf0ea8 and was stopped during the slice's tree stage, the first stage whose
inputs the next commit could touch; it was started again at 7b3ba03, which bounds the
top's global-route wires at 150 um and gives the channel plan's nets names of their own.
The stages that had run (synthesis to placement repair) read no file that 7b3ba03
changes, so ``make signoff`` at 7b3ba03 takes their databases as they are. Every later
stage of both levels up to the top's routed repair ran at 7b3ba03, at the flow's pinned
thread counts (8, and 12 for the detailed routes and routed repairs); the top's local
repair runs at a17a90c, which changes only that stage's script.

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

The top's detailed route started at 19:51 UTC and was ended by the session's stop. In
the next session ``make signoff`` at 7b3ba03 continued from the saved global-route
database and ran the detailed route again from its start (20:43 UTC): 105 minutes at
12 threads, 7,864 violations after the first pass, 4 after the sixth and none after
the stubborn-tile pass.

.. list-table:: Top after detailed route, clean-2 (routing session, SDC read on the extracted SPEF)
   :header-rows: 1

   * - Figure
     - Global route (estimate)
     - Detailed route
   * - Setup WNS SS (ps)
     - +4.7
     - -29.9 (1 endpoint)
   * - Hold WNS SS / FF (ps)
     - -2.0 / -1.2
     - +2.1 / -24.8
   * - Slew pins over the limit
     - 0
     - 11 (one net, worst 323.5 ps against 320)
   * - Router violations
     -
     - 0

**Slew.** The wire bound at global route did what it was put in for: clean-1's
detailed route left 28 slew pins, up to 411.9 ps, on the channel plan's trunks, the
ring's inputs to ``u_slice0`` and host-slave input buffers; clean-2's leaves 11 pins
of one net (``_177xx_/C``, 320.2 to 323.5 ps), all about 50 um from their driver.

**Setup.** The one failing endpoint is again the input ``desc0_ready`` into egress lane
0's clock gate (``g_egress[0].u_lane.u_main_gate.u_icg/ENA``). The input passes seven
single-load buffers, six of them hold buffers (about 125 ps at SS), before the OR gate
that feeds both the lane's output-valid register, which needs them for hold, and the
clock gate's enable, which does not. The gate's clock arrives early, at the root of
its own branch: 250.7 ps against the 526 ps of the pin that the input budget counts
from, so the path has about 200 ps. At global route the same path had +34.7 ps; the
gate's clock arrival fell from 316.8 to 250.7 ps on the routed parasitics.

**Late leaves.** The routed repair stage's retap found three leaves whose registers
have no buffer of their own more than 40 ps after the mean ``core_clk`` arrival at SS
(492.1 ps): the host slave's data registers ``w_in_data[55]`` to ``[70]`` at 57.1 to
57.8 ps, over the 55.6 ps that sign-off gives port registers (route-top-3 missed that
check on the same registers at 58.1 ps), the skid FIFO 1 pointers at 60.9 ps and egress
lane 2's skid data at 43.6 ps.

**Fixes in the local repair stage** (fe1a3e0 and a17a90c), which runs after the routed
repair and routes the level again:

- for each endpoint that misses setup, the cells after the last hold buffer up to the
  last fork are copied onto a feed from ahead of the hold buffers, and the endpoint's
  branch moves onto the copy; the copy is kept only if the endpoint gains setup and the
  level's worst hold does not fall below the lower of its value before and the floor;
- for each leaf with a register more than 40 ps after the mean, balance buffers whose
  input net has no other load are taken out of the leaf's chain until its latest
  register is predicted within 40 ps, and none that would bring its earliest register
  more than 40 ps before the mean.

A scratch run of the local repair stage, up to its reroute, on the detailed route's
database (2 threads, outside the flow's stamps) copied one OR2 (the gate's endpoint
from -29.9 to +124.4 ps, before any wire on the new net), took one balance buffer out
of each of the three leaves (host-slave data registers predicted about 36 ps after
the mean), and ended at setup +17.1 ps, hold +4.0 ps and no slew pin. A second run
with the keep condition forced false took the copy out again and gave back the
database's instance and net counts (34,367 and 30,320). The slice's local repair at
a17a90c still finds nothing to repair and writes the same ``touchup.odb``,
``touchup.spef`` and stage report byte for byte (checked by checksum in the clean
clone).

The routed repair stage (7b3ba03's flow, SDC read before the SPEF) judged the routed
top at setup -1.8 ps, hold -24.8 ps and 11 slew pins; it buffered the one slew net,
sized one driver for setup, put in 83 hold buffers and routed all 30,284 signal nets
again: 118 minutes at 12 threads, no router violation. Its own report after the route:
setup +3.9 ps, hold +6.1 ps at SS and +1.6 ps at FF (under the top's 2 ps floor), no
slew pin, 28,734 cells.

The local repair stage (a17a90c; the clean clone was brought to that commit during the
routed repair, whose inputs it does not change) read the SDC on the routed parasitics:
setup -24.5 ps (again ``desc0_ready`` into egress lane 0's clock gate), hold +1.6 ps,
no slew pin. It took one balance buffer out of each of the same three late leaves
(host-slave data registers 60.4 to 61.0 ps after the mean of 492.4 ps), copied the
same OR2 ahead of the hold buffers (that endpoint -24.5 to +131.3 ps before the
reroute), and routed the level again.

The local repair took 103 minutes at 12 threads (6,183 s), put in 13 hold buffers
before its route, routed 30,365 nets again (688 of them, over 100 um, from M4 up) and
ended with no router violation. Its figures on its own extracted SPEF:

.. list-table:: Top after the local repair, clean-2 (flow's timer on the extracted SPEF)
   :header-rows: 1

   * - Figure
     - Stage report
     - SDC read again on the routed parasitics
   * - Setup WNS SS (ps)
     - +13.4
     - +12.4
   * - Hold WNS SS / FF (ps)
     - +12.4 / +2.9
     - +2.9 (worse corner)
   * - Slew pins over the limit
     - 0
     - 0
   * - Cells
     - 28,745
     -
   * - Router violations
     - 0
     -

The final stage, at 02:09 UTC, reported setup +12.4 ps and hold +2.9 ps at FF on the
routed parasitics. ``make signoff`` wrote the GDS and the views of both levels and was
then stopped as it began the slice's sign-off run again (that run had passed on the
same slice database at 7b3ba03); the top's sign-off was run by hand with the same
command, ``signoff run signoff/stq_top.toml --record``, in the clean clone at a17a90c.

Run signoff-top-8 (clean-2's top): **SIGNOFF FAIL**, 25 checks passed, among them
clocks (port-register skew), ir (1.53%, 10.7 mV), power (27.23 mW), gatesim, equiv,
structure, crossings, drc and lvs; the latency figure is 11 cycles.

- slack: every item passes: setup +13.4 ps at SS (func), hold +2.9 ps at FF, 19,986
  timed endpoints. The check fails only because the pending row ``stq_top:slack`` has
  nothing left to fail under it, and the row is now removed.
- electrical (open): the slew, capacitance and fanout items pass; port_buffers fails on
  ``desc0_ready``, which meets logic with no buffer between. That is the local repair's
  own copy of the OR gate, which it fed from the port's net. The local repair now puts
  a copy of the run's first buffer between the port and such a copy (a scratch run on
  the detailed route's database: the port drives two BUFx2, the gate's endpoint at
  +105.1 ps before the reroute, level setup +17.1 ps; with the keep condition forced false
  both copies came out again, leaving 34,367 instances and 30,320 nets as before); the
  top has not been routed again with it.
- levels: no run of the slice had judged this slice GDS, because the stopped slice
  run had emptied its folder; the slice's sign-off was started again after this.

The project's checks on the final databases, run by hand beside the sign-off run:
latency on the final netlists (zero-delay) PASS, 11 cycles; SLVT share PASS; scan shift
through every chain of both levels PASS; floorplan figures of both final databases
PASS. Flat timing, IR per instance and power per instance did not run.

Local repair again at a7b954d, and sign-off of both levels
----------------------------------------------------------

The clean clone was brought to a7b954d, whose local repair feeds the gate copy through
a copy of the run's first buffer, and ``make signoff`` was run again. The stamps
rebuilt only what that change reaches: the slice's local repair (54 s, nothing to
repair, setup +16.0 ps and hold +7.4 ps as before) and the top's local repair, final,
GDS and views. The top's routed repair database was taken as it was, since none of
its inputs changed.

The top's local repair (a7b954d, 7,368 s at 12 threads) read the SDC on the routed
parasitics: setup -24.5 ps on the same clock gate, hold +1.6 ps, no slew pin. It took
one balance buffer out of each of the same three late leaves, copied the OR gate and a
buffer ahead of the run of seven buffers (that endpoint -24.5 to +110.3 ps before the
reroute, worst hold unchanged at 1.6 ps), put in 13 hold buffers and routed 30,365
nets again. The router took nine passes (10,473 violations after the first, 0 after
the last). The stage and the final stage on the extracted SPEF: setup +11.9 ps, hold
+12.3 ps at SS and +3.0 ps at FF, no slew pin, 28,746 cells, 83.2% of the core, 2 SLVT
cells.

The sign-off runs of that ``make signoff``, both with ``--record``:

- slice: **SIGNOFF PASS**, 27 passed (not applicable: lock, frozen, antenna, rebuilt,
  levels, faults, record); setup +15.4 ps, hold +7.4 ps, 17.96 mW; ``runs/signoff.csv``
  rows of the slice unchanged.
- top, first run (signoff-top-9, a7b954d): SIGNOFF FAIL, 27 passed. Electrical passed
  every item of the design; it failed only because the pending row
  ``stq_top:electrical`` had nothing left to fail under it. The row was removed
  (f5b9970), leaving ``signoff/pending`` empty.
- top, second run (signoff-top-10, f5b9970, same build): **SIGNOFF PASS**, 28 passed
  (not applicable: lock, frozen, antenna, rebuilt, faults, record). Its levels check
  read the slice run of the same ``make signoff`` (its report says PASS).

.. list-table:: Sign-off figures of clean-2 (signoff-slice-10 and signoff-top-10, f5b9970)
   :header-rows: 1

   * - Figure
     - ``stq_slice``
     - ``stq_top``
   * - Setup slack, func SS (ps)
     - +15.4
     - +14.5
   * - Hold slack, worst corner (ps)
     - +7.4 (FF)
     - +3.0 (FF)
   * - Setup slack, scan SS (ps)
     -
     - +541.5
   * - Timed endpoints
     - 18,996
     - 19,986
   * - Port-register skew (ps)
     - 18.6
     - 51.1
   * - Power at the peak workload (mW)
     - 17.96
     - 99.07 (the four slices and the top's SRAMs 81.75 of it)
   * - Static IR drop
     - 0.319% (2.23 mV)
     - 1.59% (11.16 mV)
   * - Placed cells
     - 20,817
     - 28,746 (70,510 over both levels)
   * - Die (um2)
     - 13,484
     - 72,988
   * - Router and DRC violations
     - 0
     - 0
   * - Latency (bench, cycles)
     - 11
     - 11

The project's checks, ``make checks`` as the last step of the same ``make signoff``
(log read in full):

- four-state reset run: PASS, 0 unknown bits in 836 watched signals at 3 snapshots;
- SLVT share: slice 0 of 20,817 cells, top 2 of 28,746 (0.01%), PASS;
- scan shift: PASS through the slice's 9 chains on its final netlist and the top's 8
  chains (up to 542 flops) on its own;
- flat timing, the top's final netlist with four copies of the slice's, sign-off's SPEF
  of both levels: PASS

  .. list-table::
     :header-rows: 1

     * - Mode, corner
       - Setup WNS (ps)
       - Hold WNS (ps)
     * - func SS
       - +20.3
       - +12.3
     * - scan SS
       - +565.1
       - +11.4
     * - func FF
       - +268.3
       - +3.0
     * - scan FF
       - +784.4
       - +3.9

- IR per instance at 1.25 times the peak power (the top 123.8 mW and the slice
  22.5 mW after scaling, SRAMs topped up to the specification's figures): PASS, worst
  10.84 mV in a slice copy (``u_slice3``, VSS: 8.05 mV of top grid and 2.79 mV of slice
  grid) and 14.01 mV in the top's own grid (VSS), against 21.0 mV;
- the strap case of the IR model: model 22.692 mV against 22.815 mV by hand, PASS;
- floorplan figures of both final databases: PASS (top: channels 5.976, 6.024 and
  6.024 um with no rows or cells, slices north to south in order, 5 SRAMs in the west
  strip facing east, 8 chains traced, no wire above M7);
- latency on the final netlists (the top's with the slice's in all four places,
  zero-delay, built with Verilator): PASS, 11 cycles.
- power per instance on both final netlists together (the bench's ``workload`` run in
  a gate simulation, 4.000 doorbells and 4.000 descriptors a cycle in the window,
  99.0% of the slices' pins and 99.2% of the top's annotated, typical corner): PASS;
  slices 15.47, 15.56, 15.59 and 15.76 mW, the top's own cells 17.37 mW, the
  completion buffer SRAM 4.97 mW, 85.22 mW in all (106.53 mW at 1.25 times). The
  table is in the integration notes, section Power per instance.

The IR maps of this run are in ``runs/clean-2-ir/`` (``make ir-maps IR_RUN=clean-2
IR_MAPS=runs/clean-2-ir``), and the layout picture of the routed top, from its merged
GDS, is ``runs/layout-clean-2.png`` (``flow/picture.py``, 480 pixels wide). The pin
tables (``doc/pins.rst``) were written again from clean-2's final DEFs with ``make
pin-table SLICE_RUN=clean-2 TOP_RUN=clean-2``.

Worst paths in sign-off (signoff-top-10): setup at SS +14.5 ps in the functional mode,
from ``m_axi_awready`` into the completion engine's SRAM read address;
hold at FF +3.0 ps from ``u_host_slave.g_queue[1].entry_address[8]_reg/QN`` to
``decode_post_data[30]_reg/SI``; output hold at FF +21.6 ps at ``m_axi_wdata[112]``.
Clock tree: ``core_clk`` arrives 492.5 ps at SS on the mean register, port-register
skew 51.1 ps against 55.6; ``ring_clk`` 215.7 ps, 43.7 ps against 200; clock slew at
most 49.2 ps at TT against 60.

Release runs
------------

At b2ea6ee, which adds only these records and documents to f5b9970, the release runs
``signoff run signoff/stq_slice.toml --release`` and then ``signoff run
signoff/stq_top.toml --release`` were run from the project's root on the same build
folder, with nothing pending:

- release-slice-1: **SIGNOFF PASS stq_slice**, 29 passed (lock and record among them;
  not applicable: frozen, antenna, rebuilt, levels, faults);
- release-top-1: **SIGNOFF PASS stq_top**, 30 passed (lock, levels, goals and record
  among them; not applicable: frozen, antenna, rebuilt, faults).

Both gave the figures of signoff-slice-10 and signoff-top-10 (setup +15.4 and
+14.5 ps, hold +7.4 and +3.0 ps, IR 0.319% and 1.59%), and the record check found
every recorded figure within 2% of ``runs/signoff.csv``. CI (``.ci/run`` on a clean
clone with an empty HOME) passed on b2ea6ee.
