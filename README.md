# Mollendo-STQ

Mollendo-STQ is a stream-triggered GPU communication queue. GPU kernels ring
doorbells through memory-mapped trigger pages, which the host interface delivers as
AXI4 writes of 256 bits. Each doorbell is checked against its stream's sequence
counter, early ones are parked, and the stream's precomputed chain of 128-bit
descriptors goes out in order on one of four valid/ready lanes to the transmit
engine. Transmit completions come back as events and leave as GPU flag writes on an
AXI4 write master. The block is built in ASAP7 at 900 MHz as a hardened slice
(`stq_slice`, placed four times, 256 streams each) and a top (`stq_top`).

![top by unit](runs/units-top-strip-1-final.png)

The picture shows main's routed top (trial top-strip-1), drawn by `make pictures` from
its final database: the standard cells coloured by unit, the four slices stacked north
to south, the SRAMs outlined, and the channels between the slices left blank. The
slice is drawn the same way in `runs/units-clean-5-slice.png`, and the top's merged
GDS in `runs/layout-top-strip-1.png`. Pictures of earlier runs are listed in
`runs/runs.rst`.

The specification is in `doc/specification.rst`, every port and register in
`doc/interface.rst`, and the notes for chip integration in `doc/integration.rst`.

## Status

Main's completion engine holds each slice's record in a register of its own and grants
the record slot over the records held, so one completion event a cycle gives one flag
write a cycle in runs of four events for one lane and then another (bench run
`completion_runs`). Release 1.0's engine lost a cycle at each change of slice. The
slice's RTL is release 1.0's.

Main's layout comes from the committed flow: the slice of clean run clean-5
(`runs/clean-5.rst`) and, on that slice, the top of trial top-strip-1
(`runs/top-strip-1.rst`), whose last stage swapped two cells of the write response's
clock-gate enable path to SLVT. Sign-off gives **SIGNOFF PASS at `stq_slice`**
(signoff-slice-11, 28 checks passed) and **SIGNOFF PASS at `stq_top`**
(signoff-top-12, 29 checks passed, the levels check among them). The figures are in
the targets table and in `runs/signoff.csv`.

**Main is not signed off as a whole**, for two reasons:

- The project's checks on those databases (`make checks`, run top-strip-1-checks)
  fail the floorplan check on the slice's utilization: 53.6% of the core after
  routing, against the specification's 53% (the check takes 45% to 53.5%). Every
  other check passes. `signoff/pending` lists the miss. Trial area-1 shows a fix
  that is not yet in the flow (Known weaknesses).
- The two levels were not built by one `make signoff` from an empty build folder.
  The top's stages ran in a scratch clone whose stage inputs equal main's (each stage
  reruns when the content of its inputs changes), over several sessions. A clean run
  takes longer than one working session on this machine, so the five-hour target for
  a whole build is missed.

Release 1.0 (commit fd29228) stays the signed-off release. Clean run clean-2
(`runs/clean-2.rst`) built both its levels with `make signoff`, and its sign-off runs
and the project's checks all passed.

## Targets

Figures of main's layout: the slice of clean-5 (sign-off run signoff-slice-11) and
the top of top-strip-1 (sign-off run signoff-top-12), with the project's checks on
both final databases (run top-strip-1-checks, `make checks`), unless the row says
otherwise.

| target | required | measured | run |
|---|---|---|---|
| core clock | 900 MHz (1.111 ns), setup at SS 0.63 V 100 C with 5% OCV | slice +6.1 ps, top +12.3 ps (sign-off, func SS); flat timing of the top with four copies of the slice: +10.4 ps (func SS), +499.7 ps (scan SS) | signoff-slice-11, signoff-top-12, top-strip-1-checks |
| hold | at SS and FF | slice +7.5 ps, top +5.7 ps (sign-off, FF); flat timing: +1.9 ps (func FF), +7.9 ps (scan FF), +13.5 ps (func SS) | signoff-slice-11, signoff-top-12, top-strip-1-checks |
| doorbells per cycle | 4.0 | 4.000 (sign-off's bench run at both levels) | signoff-slice-11, signoff-top-12 |
| descriptors per cycle | 4.0 | 4.000 (sign-off's bench run at both levels) | signoff-slice-11, signoff-top-12 |
| completion events per cycle | 1.0, with `m_axi` always ready | 1.000 flag writes a cycle, `cevt_ready` always high over 192 events (bench run `completion_runs` on the RTL and in sign-off's gate simulation of the final netlist) | signoff-top-12 |
| doorbell-to-descriptor latency | at most 12 core cycles, on the final netlist | 11 on the RTL and in sign-off's gate simulation; 11 on the top's final netlist with the slice's final netlist in all four places, zero-delay, not back-annotated (`make check-netlist-latency`) | signoff-top-12, top-strip-1-checks |
| slice utilization | 53% | **53.6%** (final database), over the floorplan check's 53.5%: a miss | clean-5, top-strip-1-checks |
| slice outline | width 1.6 times height, die at most 13,500 um2 | 146.88 x 91.80 um (1.600), 13,484 um2 | top-strip-1-checks |
| top outline | die at most 78,000 um2 | 194.45 x 389.07 um, 75,656 um2 | top-strip-1-checks |
| plain channels between slices | at most 12 um, no rows or logic | 5.976, 6.024 and 6.024 um; no rows, no cells, each under a placement blockage (final database) | top-strip-1-checks |
| SLVT share | at most 32% per level | slice 0 of 21,039 cells; top 2 of 26,928 (0.01%) | top-strip-1-checks |
| static IR drop | at most 3% of 0.7 V (21.0 mV) per rail at 1.25 times the peak power | sign-off: slice 0.299% (2.09 mV), top 1.61% (11.24 mV); project's check per instance with the SRAMs topped up to the specification's figures: slice copies 7.66 to 7.99 mV (VDD) and 10.51 to 11.05 mV (VSS), top's own grid 12.78 mV (VDD) and 13.22 mV (VSS) | signoff-slice-11, signoff-top-12, top-strip-1-checks |
| power at the peak workload | (for IR) | sign-off: slice 17.95 mW, whole top 98.48 mW; per instance (typical corner, `make check-power-instances`): slices 15.46 to 15.75 mW, top's own cells 16.83 mW, 84.66 mW in all, 105.83 mW at 1.25 times | signoff-slice-11, signoff-top-12, top-strip-1-checks |
| scan | chains of at most 600 flops, no chain across clocks | slice 9 chains of at most 541 flops, top 8 chains of at most 578; shift through every chain passes on both final netlists | top-strip-1-checks |
| sign-off | SIGNOFF PASS at both levels, and the project's checks pass | SIGNOFF PASS at `stq_slice` (28 passed) and at `stq_top` (29 passed); the project's floorplan check fails on the slice's utilization, which `signoff/pending` lists | signoff-slice-11, signoff-top-12, top-strip-1-checks |

## Releases

Releases are named by their commit on main. Tags are not part of what lands, so none
is named here.

| release | commit | design and flow | sign-off |
|---|---|---|---|
| 1.0 | fd29228 | RTL, constraints and flow of b2ea6ee, built as clean-2 | `signoff run --release` at b2ea6ee: SIGNOFF PASS at `stq_slice` (29 passed, run release-slice-1) and at `stq_top` (30 passed, run release-top-1), with the figures of the targets table (`runs/clean-2.rst`, section Release runs) |

Release 1.0 rebuilds from its commit. The hand-off files are built by `make views`
(after `make signoff`) into `build/views/stq_slice` and `build/views/stq_top`:

- GDS (the top with the four slices' GDS merged; the kit's SRAMs stay black boxes);
- LEF abstract with pins, obstructions and supply pins;
- Liberty at SS, TT and FF, each corner written in a session of its own;
- final Verilog netlist, with and without supply pins;
- SPEF of the extraction corner;
- the SDC of each mode (func, scan, and their common part), as signed off.

`doc/integration.rst` lists the views, what each leaves out, the clock insertion, the
IR and power per instance and the pin order (`doc/pins.rst`).

Open items of the release, none of which fails a check: the known weaknesses below, and
the lost flag-write cycle at each change of lane in its completion engine, which main
repairs (Status).

## Known weaknesses

- The slice's utilization is 53.6% after routing, over the floorplan check's 53.5%
  for the specification's 53% (clean-5; clean-2's slice had 53.4%). Its placement
  repair builds the scan-enable tree from 96 BUFx24 (42.4 um2), the widest buffer it
  may use. Trial area-1 (`runs/area-1.rst`) bars buffers wider than BUFx8 in that
  repair (`runs/area-1/place.patch`): the slice then ends at 53.40% with setup +23.4
  ps and hold +7.0 ps, and its sign-off passes. The patch is not in the flow, because
  the signed-off top is built on clean-5's slice and a new top run takes longer than a
  working session on this machine.
- The resizer's hold repair on a routed database counts an endpoint repaired when
  its own estimate of a net that it examined exceeds the extracted wire: on clean-4's
  slice both routed repairs reported +8.0 ps and ended at +5.7 ps at FF, under the
  floor of 6 ps, on a scan path they had not buffered (`runs/clean-4.rst`). Since
  27acb2e the routed repairs read the endpoints under the margin on the extracted
  parasitics first and buffer those that the resizer left as they were; in clean-5's
  routed repair three such endpoints (5.8 to 6.8 ps) took one buffer each and read
  23.0 to 25.1 ps before the route.
  Neither repair stage judges its own result against the floor after its route; the
  local repair runs when the routed repair misses it, and the final stage carries on
  what the local repair leaves.
- The global route's estimate gives light nets between registers more capacitance
  than the extraction finds (clean-5's slice: a scan net of 11.7 fF against 7.2 fF),
  so hold repaired there reads about 9 ps better than after the route. Clean-5's slice
  route therefore read +0.2 ps at FF on scan shift paths, under the floor of 6 ps, and
  the routed repair ran with a whole-level route (`runs/clean-5.rst`). Study
  rc-estimate-1 (`runs/rc-estimate-1.rst`) found the estimate 23% high in sum, mostly
  on nets under 5 um, and per-layer values fitted to the extraction that remove the
  median error but leave the worst hold endpoints 7 to 9 ps optimistic: the worst is a
  61 um M6 net with almost no neighbours. The global route's hold margin does not yet
  cover that error. The comment above the port budgets in `flow/global_route.tcl` says
  that the paths between registers kept their slack, which clean-5 shows to be wrong;
  it stays as it is until the slice's global route runs again, because the stage's
  database differs in its bytes from run to run (the log does not), so any change to
  the script reruns the slice's route and both routed repairs.
- The top's global route reached its end only on the east strip of 7a241f8 (17.2 um
  wide), in trial top-strip-1, which reused clean-5's slice stages; no run from an
  empty build folder has reached it. Holding the tree's cells does not keep the
  router from routing clock nets again for congestion: GRT-0273 was seen on clock
  nets whose cells were held. The top's detailed route lost 10.2 ps of hold at FF
  against the global route (+8.0 to -2.2 ps, on `u_host_slave.burst_id[0]_reg`), the
  same estimate error as the slice's, so the routed repair put in 307 hold buffers and
  routed the whole top again (`runs/top-strip-1.rst`).
- The top's worst setup path ends on the enable of the write response's clock gate
  (`u_write_response.u_b_gate.u_icg`), which is clocked about 220 ps before the
  registers and is fed through a buffer of fanout 60 with a 250 ps slew at its far
  pin. The routed repairs' resizes on it were lost on the routed parasitics (-18.4 ps
  after the local repair), and it meets setup (+12.3 ps) only through the swap stage's
  two SLVT cells (`flow/swap.tcl`, `runs/top-strip-1.rst`). The far sink `_22264_`
  still hangs on that net with 78 ps of wire delay.
- The bench run `completion_runs` checks one lane pattern (runs of four on lanes 0 and
  1), one seed and no `m_axi` stalls.
- Hold at the top is thin: +5.7 ps at FF in sign-off, on a scan input inside the top
  (`g_egress[1].u_lane.skid_data[119]_reg` to `desc0_data[6]_reg/SI`), under the
  flow's floor of 6 ps for a routed level, and +1.9 ps in flat timing (func FF). A
  rebuild may move it by a few picoseconds.
- No single pass of `make signoff` from an empty folder at one commit has run through.
  Release 1.0's clean run is a chain over four flow commits (`runs/clean-2.rst`), and
  main's layout comes from clean-5's slice and a trial's top (Status). Clean-3's
  slice alone took 2 h 29 min to its routed repair (`runs/clean-3.rst`), and
  top-strip-1's top took 8,226 s for its detailed route and 14,195 s for its local
  repair, so the five-hour target for both levels and the checks is missed.
- Global route's estimated parasitics have no coupling. The 150 um wire bound at
  global route (7b3ba03) buffers long nets before routing; clean-2's detailed route
  still left 11 slew pins of one net up to 3.5 ps over the limit, which the routed
  repair mended.
- Hold repair puts its buffers where they serve every hold-critical sink, which can be
  ahead of a fork whose other branch is setup-critical (clean-2: a run of seven buffers,
  six of them hold buffers, on `desc0_ready` ahead of the OR gate that feeds egress lane 0's clock gate). The local
  repair copies the cells after the last hold buffer up to the fork, fed through a
  copy of the run's first buffer, for each endpoint that misses setup. It judges the
  copy before its reroute, with estimated wires on the new nets; sign-off judged the
  result on clean-2.
- The tree stage balances leaves on estimated parasitics, and the route can leave a
  leaf more than 55.6 ps late (clean-2: the host slave's data registers, 57 to 61 ps).
  The local repair takes balance buffers out of such a leaf by their predicted delay.
  It runs only when the level misses setup, hold or slew, or (at the top, since
  f12cdde) has port registers more than 48 ps from the mean, since the stage keeps a
  database that meets those as it is.
- The routed repair and the local repair route the whole level again (59db1c1), at
  about 200 minutes each for the slice on this machine. From 91ad8f9 to 27acb2e they
  routed only the nets that they changed, with the rest held as fixed wiring; the
  router does not judge corner spacing and end-of-line rules against such wiring, and
  clean-4's slice failed sign-off's routing and drc checks with 669 violations, 665 of
  them beside a net of a held route (`runs/clean-4.rst`). Marking the other nets
  do-not-touch made the router work every tile, and a held route of the nets that the
  router's checker names met a pin without an access point; no incremental route that
  sign-off passes is known to the flow.
- The router's own checker, run by the final stage over the whole level, reads
  markers where the router reported none (the flow's example block after a whole
  route: 5, one between two nets), and its reading depends on how the level is cut
  into windows; sign-off's routing check is the one that counts.
- The detailed routes still take five to seven passes, and the processor time fell by
  a quarter to a third, not by the factor that a five-hour build needs. The remaining
  violations sit in the densest logic (`runs/route-time-1.rst`). On clean-4's slice
  the route's passes 1 and 2 took longer than its first (41 and 36 minutes against
  25), and its last three passes took 73 minutes for six violations, the
  stubborn-tile pass 52 of them (`runs/clean-4.rst`). Ending the route after its fifth
  pass and routing the nets around its leftovers with the rest held (35c6656) was
  taken out again with the held routes, before any run on the design.
- Removing balance buffers from late leaves at global route stopped the stage
  (EST-0104, then GRT-0183) and was taken out. The top's trial t2 had its core port
  registers 70.9 ps from the mean after the detailed route (early free-running valid
  registers, late event-steer data registers), over sign-off's 55.6 ps. The routed
  repair now shortens late leaves and delays early port registers before its repair
  (44.3 ps on t2's database before routing), and the local repair runs when they lie
  more than 48 ps off (f12cdde); no trial has reached sign-off with it.
- The top's hold margins were raised to the slice's (8, 8 and 6 ps). In trial t2 the
  tree stage's hold repair ran out of buffers and the detailed route left -33.6 ps at
  FF; t2's routed repair put in 510 cells for it (hold buffers mostly, estimated +8 ps
  after), but its route has not yet run through (`runs/clean-3.rst`).
- The slice's completion tracking is placed in the west of the slice, while the
  specification's floorplan list puts it in the east strip with the output
  registers (seen in `runs/units-clean-2-slice.png`).
- SRAM timing and power come from the kit's typical-only models; sign-off notes that
  figures resting on them are estimates.
- Mutants that survive are listed with their reasoning in `doc/verification.rst`;
  the post serializer's survivor rests on reasoning about host timings, not on an
  exhaustive check.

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
| `make signoff` | every level to GDS and its views, the sign-off command at both levels with the figures recorded (the slice's run beside the top's flow), and the project's checks side by side; it fails at the end if any part failed |
| `make checks` | the project's own checks on the final databases: reset X-state, SLVT share, scan shift, flat timing, IR per instance, floorplan figures, latency on the final netlists, power per instance |
| `make checks-fault` | each of those checks on a bad input, which it must catch |
| `make check-floorplan` | floorplan and scan targets of the placed slice |
| `make pin-table` | the pin tables of both levels (`doc/pins.rst`) from the final DEFs |
| `make ir-maps` | pictures of the IR drop per rail for the top and each slice copy, with a scale in mV |
| `make pictures` | pictures of both final databases with the standard cells coloured by unit |
| `make model` | the Murphi models of the sequencing protocol (outside CI) |

## Tools

The project needs these tools on the path: `signoff` (the sign-off command, which
is the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`,
and `rumur` for `make model`. CI installs `python3-pytest` and `make` from Debian.
