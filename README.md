# Mollendo-STQ

Mollendo-STQ is a stream-triggered GPU communication queue. GPU kernels ring
doorbells through memory-mapped trigger pages, which the host interface delivers as
AXI4 writes of 256 bits. Each doorbell is checked against its stream's sequence
counter, early ones are parked, and the stream's precomputed chain of 128-bit
descriptors goes out in order on one of four valid/ready lanes to the transmit
engine. Transmit completions come back as events and leave as GPU flag writes on an
AXI4 write master. The block is built in ASAP7 at 900 MHz as a hardened slice
(`stq_slice`, placed four times, 256 streams each) and a top (`stq_top`).

![layout](runs/layout.png)

The picture shows the top after placement (run place-1 in `runs/runs.rst`): the four
slices stacked north to south as hardened blocks, with the skid FIFOs, the host
slave and the completion engine in the west strip and the egress lanes in the east
strip.
`runs/layout-patch-top-1.png` shows the routed top of run patch-top-1 (flow
51a4436, RTL 33db1a4) from its GDS, `runs/layout-route-top-3.png` that of route-top-3
(flow 6ef681e) and `runs/layout-route-top-1.png` that of route-top-1 (commit d62ea3f),
all written by `flow/picture.py`. `runs/layout-clean-1-slice.png` shows the routed
slice of clean run clean-1 from its GDS.

The specification is in `doc/specification.rst`, every port and register in
`doc/interface.rst`, and the notes for chip integration in `doc/integration.rst`.

## Targets

| target | required | measured | run, commit |
|---|---|---|---|
| core clock | 900 MHz (1.111 ns), setup at SS 0.63 V 100 C with 5% OCV | slice: +15.4 ps (sign-off, clean-1, and again in clean-2); top: +17.0 ps (sign-off, signoff-top-6 on patch-top-1; clean-1's top +21.4 ps by the flow's timer after its routed repair, not signed off; clean-2's top +13.4 ps in sign-off run signoff-top-8, whose slack check passes every item); flat timing across both levels: +14.8 ps (patch-top-1 with signoff-top-4's parasitics) | clean-1, 8afd7c0; patch-top-1, 51a4436 with RTL 33db1a4 |
| hold | at SS and FF | slice: +7.4 ps at FF (sign-off, clean-1, and again in clean-2); top: +2.9 ps at FF (sign-off, signoff-top-8 on clean-2 at a17a90c); earlier +0.4 ps at FF (sign-off, signoff-top-6; clean-1's top +0.5 ps by the flow's timer after its routed repair, under its 2 ps floor); flat timing (patch-top-1, signoff-top-4's parasitics): +0.4 ps (func FF), +4.6 ps (scan FF), +6.2 ps (func SS) | clean-1, 8afd7c0; patch-top-1, 51a4436 |
| doorbells per cycle | 4.0 | 4.000 | bench `workload`, 290dae8 |
| descriptors per cycle | 4.0 | 4.000 | bench `workload`, 290dae8 |
| doorbell-to-descriptor latency | at most 12 core cycles, on the final netlist | 11 on the RTL and in sign-off's gate simulation (clean-1's slice); 11 on the top's final netlist with the slice's final netlist in all four places, zero-delay (latency-netlist-1: patch-top-1 with route-3) | bench `latency`; clean-1; latency-netlist-1 |
| slice utilization | 53% | 53.4% (clean-1 and clean-2, final database) | clean-1, 8afd7c0; clean-2, 7b3ba03 |
| slice outline | width 1.6 times height, die at most 13,500 um2 | 146.88 x 91.80 um (1.600), 13,484 um2 (clean-1 and clean-2) | clean-1, 8afd7c0; clean-2, 7b3ba03 |
| plain channels between slices | at most 12 um | 6.024, 5.976 and 6.024 um, no rows or cells (floorplan-final-1 on patch-top-1) | floorplan-final-1 |
| SLVT share | at most 32% per level | 0% in the slice (clean-1) and the top (patch-top-1) | clean-1; patch-top-1 |
| static IR drop | at most 3% of 0.7 V per rail at 1.25 times the peak power | sign-off: clean-2's top 1.53% (10.7 mV, signoff-top-8 with the SRAMs topped up); top 1.60% (VSS) and 1.52% (VDD) against its 1.9% share (signoff-top-6 on patch-top-1; route-top-3: 2.07%); slice 0.308% (VSS) and 0.236% (VDD) against its 0.5% share, fed at the top's M7 crossings (route-3), 0.310% with the pool SRAMs topped up to the specification's power; the two levels sum to 1.91%. The project's check at 1.25 times the power, with the SRAMs topped up: every slice copy within 11.2 mV and the top's grid 13.5 mV (VDD) and 14.5 mV (VSS), against 21.0 (`runs/ir-trace-1.rst`) | patch-top-1, 51a4436; route-3, 6b8d90d |
| power at the peak workload | (for IR) | slice 17.96 mW with the pool SRAMs topped up to the specification's figure (clean-1; 15.54 mW without, route-3); per instance, from both final netlists: slices 15.45 to 15.74 mW, top's own cells 16.97 mW, 84.74 mW in all (power-1 on patch-top-1 and route-3) | clean-1, 8afd7c0; power-1 |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS, 27 checks passed, built from an empty folder in clean run clean-1 (`runs/clean-1.rst`) and again, with the same figures, on a new machine in clean-2 (`runs/clean-2.rst`), figures in `runs/signoff.csv`; top: not signed off. Clean-1's top (signoff-top-7) is SIGNOFF FAIL: setup -2.35 ps, 3 slew pins, and netlist checks that could not read its final netlist, whose naming fault is mended in the final stage (`runs/clean-1.rst`); clean-2's top (signoff-top-8, a17a90c) is SIGNOFF FAIL with 25 checks passed: slack passes every item, electrical is open on one port without a buffer (desc0_ready, made by the local repair's copy, now mended in the flow but not yet routed), and levels found no slice run on the slice GDS, whose run folder a stopped run had emptied (`runs/clean-2.rst`) | clean-1, 8afd7c0; patch-top-1, 51a4436; clean-2, 7b3ba03 and a17a90c; `signoff/pending` |

The slice is signed off on the clean runs clean-1 (8afd7c0) and clean-2 (7b3ba03),
which gave the same figures at every stage. The top is not. Clean-2's top
(`runs/clean-2.rst`) ran through global route, detailed route (105 min) and the routed
repair (118 min) at 7b3ba03:
- The 150 um wire bound at global route removed clean-1's long-net slew pins: the
  detailed route left 11 pins of one net at most 323.5 ps against 320 (clean-1: 28
  pins, up to 411.9 ps), and the routed repair left none by the flow's own timer.
- Setup missed again on `desc0_ready` into egress lane 0's clock gate: -29.9 ps after
  detailed route, -24.5 ps after the routed repair (SDC read on the routed
  parasitics). The input passes six hold buffers that serve the other branch of the
  OR gate that feeds the gate's enable.
- The routed repair's retap found the host slave's data registers 57 to 61 ps after the
  mean `core_clk` arrival, over the 55.6 ps that sign-off gives port registers.

The local repair stage now copies such a gate ahead of the hold buffers (fe1a3e0) and
takes balance buffers out of leaves left more than 40 ps late (a17a90c). On clean-2 it
did both and routed the top again (103 min). Sign-off of that top (run signoff-top-8)
is SIGNOFF FAIL with 25 checks passed, among them slack (setup +13.4 ps at SS, hold
+2.9 ps at FF), clocks, ir (1.53%), gatesim, equiv, drc and lvs. Two checks fail:
- electrical: the copy of the OR gate hangs on the `desc0_ready` port's net with no
  buffer between (port_buffers), the one row left in `signoff/pending`. The local
  repair now buffers such a feed; the top has not been routed again with it.
- levels: no slice run had judged the slice GDS, because the slice's run folder was
  emptied by a run that was stopped; the slice's own sign-off passed on the same
  database at 7b3ba03.

The project's checks on clean-2's final databases: latency on the final netlists 11
cycles (zero-delay), SLVT, scan shift and floorplan figures PASS; flat timing and IR
and power per instance not yet run.

Known weaknesses, not yet mended:
- Global route's estimated parasitics have no coupling, and on clean-1's top they
  missed the slew of nets of 180 to 300 um by more than the 10% margin. The 150 um
  wire bound at global route (since 7b3ba03) buffers such nets before any route; on
  clean-2 the detailed route left 11 pins of one net up to 3.5 ps over the limit,
  which the routed repair mended. The routed repair still buffers a net that it
  changes by its pins alone (EST-0027).
- Hold repair puts its buffers where they serve every hold-critical sink, which can be
  ahead of a fork whose other branch is setup-critical (clean-2: six hold buffers on
  `desc0_ready` ahead of the OR gate that feeds egress lane 0's clock gate). The local
  repair copies the cells after the last hold buffer up to the fork for each endpoint
  that misses setup, judged before its reroute with no wire on the new net; it has
  not yet been judged by sign-off.
- The tree stage balances leaves on estimated parasitics, and the route can leave a
  leaf more than 55.6 ps late (clean-2: the host slave's data registers, 57 to 61 ps).
  The local repair takes balance buffers out of such a leaf by their predicted delay;
  not yet judged by sign-off. It runs only when the level misses setup, hold or slew,
  since the stage keeps a database that meets those as it is.
- The stages that judge a routed database read the SDC before the SPEF, so that the
  port budgets count from the clock pin that is nearest the mean arrival on other
  parasitics: on clean-1's routed top the routing session's reference pin sat 33.7 ps
  after the mean, which took that much from every input path (setup -4.3 ps against
  +19.2 ps in a fresh session). Sign-off reads the SDC with its parasitics in force.
  Reading the SPEF, the SDC and the SPEF again, as the abstract stage does, is the fix.
  The route and final stages report that way, and the local repair stage (dcf0ea8)
  judges and repairs that way; the routed repair stage still repairs with the SDC read
  before the SPEF, and the local repair after it judges its result: on clean-2's top
  the routed repair saw setup -1.8 ps where the local repair, reading the SDC on the
  routed parasitics, saw -24.5 ps.
- Each routed repair routes the whole level again (about 1.7 to 2.3 hours at the
  top; clean-2: 118 min for the routed repair), because rerouting only the changed nets left pins without an access point
  on the slice, and a test at the top found no saving (`runs/clean-1.rst`).
- Sign-off's IR runs take the SRAM power from the kit's models, and the specification
  asks that each SRAM carry at least its figure from the memories table. The sign-off
  configurations now add the difference to the pool and skid FIFO SRAMs, but the top's
  sign-off has not yet run with it.
- The IR check's model gives M8 and M9 the sheet resistance of M7, 0.401 ohm a square
  against the extraction rules' 0.338 and 0.356, which overstates their drop.

Mended in the flow since patch-top-1 (flow 1dc91dc), and judged on clean-1's routed
top without a sign-off run, unless said otherwise:
- The channel plan named its buffers and their output nets alike, which gave clean-1's
  final netlist 668 nets that bore an instance's name. Since 7b3ba03 its nets take a
  `_net` suffix: clean-2's top at global route has 687 plan nets and no net that
  bears an instance's name. The final stage still renames any such net as a guard.
- The tree stage chose the nets for far-register buffers by driver name (`clkbuf_*`
  and `wire*`), which also matched repair's buffers on data nets: 48 of route-top-3's
  56 far buffers stood on data and scan nets. It now takes the timer's clock nets and
  only clock sinks; clean-1's top has 6 far buffers, all on clock nets, and none of its
  routed slew pins is on one.
- The channels between slices carry no rows. The top now plans the nets that cross
  the slice column before global routing (specification, Floorplan, Top). The plan's
  per-slice buffers hang on trunks of about 295 um, which are the long nets of the
  first weakness above.
- Every stage after detailed routing and the final report set the cut layers'
  resistance from the kit's RC table before extracting. This changes no figure: the
  kit's RC script already stores the same values, so the cause that
  `runs/patch-top.rst` gave for the local repair's missed slew pins (cuts extracted as
  shorts) is wrong. The SDC read before the SPEF (second weakness above) explains the
  routing session's port figures differing from a fresh session's; the slew
  difference that patch-top's local repair showed is not traced.
- The tree stage balances the slices' clock branch against the abstract's insertion
  from the pins (clean-1: within 2.4 ps of 260.8 ps), the grid stage draws the M8 and
  M9 straps 2.0 um wide, and the last repair stage is gone. After clean-1's detailed
  route of the top the latest `core_clk` register is 47.0 ps after the mean at SS and
  43.0 ps at FF (egress lane 2's skid data), within the 55.6 ps that sign-off gives
  port registers.

## RTL freeze

The RTL is frozen at commit 67f07a7, after the first whole sign-off run of the
slice called for no RTL change. From here on an RTL change needs a reason from a
report, a review or a failing test, and is recorded in `runs/`. Coverage runs in CI
from the freeze on.

| Change after the freeze | Reason |
|---|---|
| The slice's invariant assertions wait for the first reset | The top's gate simulation from random starts failed in every run, because the slice is simulated as RTL there and its assertions fired on the arbitrary state before reset (`signoff-top-1` in `runs/signoff-top-1.rst`) |
| The egress lane's skid register loads with every beat taken in, and its clock gate's enable no longer reads the lane's ready pin | Setup at SS missed by 20.1 ps from `desc0_ready` into that gate's enable in route-top-1's sign-off, and by 21.8 ps at route-top-2's global route (`runs/signoff-top-1.rst`, `runs/cts-top-2.rst`) |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's tests, `signoff` on the sources, the testbench,
coverage and mutants at both levels, the slice's flow with the floorplan and scan
check, and `signoff --early` on the placed slice and on a netlist of the top
synthesized with the slices as black boxes. It takes about 20 minutes.

| target | what it does |
|---|---|
| `make slice-place`, `make top-place` | the flow through placement |
| `make slice-final`, `make top-final` | the flow to GDS |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC), in `build/views` |
| `make signoff` | every level to GDS and its views, the sign-off command at both levels with the figures recorded, and the project's checks |
| `make checks` | the project's own checks on the final databases: reset X-state, SLVT share, scan shift, flat timing, IR per instance, floorplan figures, latency on the final netlists, power per instance |
| `make checks-fault` | each of those checks on a bad input, which it must catch |
| `make check-floorplan` | floorplan and scan targets of the placed slice |
| `make pin-table` | the pin tables of both levels (`doc/pins.rst`) from the final DEFs |
| `make ir-maps` | pictures of the IR drop per rail for the top and each slice copy |
| `make model` | the Murphi models of the sequencing protocol (outside CI) |

## Tools

The project needs these tools on the path: `signoff` (the sign-off command, which
is the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`,
and `rumur` for `make model`. CI installs `python3-pytest` and `make` from Debian.
