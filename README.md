# Mollendo-STQ

Mollendo-STQ is a stream-triggered GPU communication queue. GPU kernels ring
doorbells through memory-mapped trigger pages, which the host interface delivers as
AXI4 writes of 256 bits. Each doorbell is checked against its stream's sequence
counter, early ones are parked, and the stream's precomputed chain of 128-bit
descriptors goes out in order on one of four valid/ready lanes to the transmit
engine. Transmit completions come back as events and leave as GPU flag writes on an
AXI4 write master. The block is built in ASAP7 at 900 MHz as a hardened slice
(`stq_slice`, placed four times, 256 streams each) and a top (`stq_top`).

![top by unit](runs/units-clean-2-top.png)

The picture shows the routed top of clean run clean-2, drawn by `make pictures` from its
final database: the standard cells coloured by unit, the four slices stacked north to
south, the SRAMs outlined, and the channels between the slices left blank. The slice
is drawn the same way in `runs/units-clean-2-slice.png`. Pictures of earlier runs
are listed in `runs/runs.rst`.

The specification is in `doc/specification.rst`, every port and register in
`doc/interface.rst`, and the notes for chip integration in `doc/integration.rst`.

## Status

**Main's RTL differs from release 1.0's, and main is not signed off.** Release 1.0's
completion engine gave a slice's record slot to that slice for one more cycle after it
took a record, so with events one a cycle for one lane and then another, a cycle was
lost at each change of lane: 0.80 flag writes a cycle and `cevt_ready` low in about a
fifth of the cycles, against one flag write a cycle in the specification (bench run
`completion_runs`, which fails on release 1.0's engine). Since 2795d47 each slice's
record waits in a hold register of its own and the grant is taken over the records
held in the next cycle, so the run gives 1.000 flag writes a cycle with `cevt_ready`
always high. The change is inside the top, and the slice's RTL is unchanged. Clean run
clean-5 (`runs/clean-5.rst`, `make signoff` from an empty build folder at af3031e) is
the first layout of it. Its slice gave **SIGNOFF PASS at `stq_slice`** (27 checks
passed; setup +6.1 ps at SS, hold +7.5 ps at FF, IR drop 0.295%). Its top did not get
through its global route. The tree stage had balanced the clock nets that cross the
slice column on their straight line, while the router takes them through a channel, so
the global route began with hold at -68.2 ps at FF; since e90ec54 those nets run
between mouth buffers and the tree's cells are held through the global route, and the
route began at -39.8 ps. Its incremental route after the first hold round still did
not end, because the east strip (11.0 um wide) has no room for the repair's wires
(`runs/clean-5.rst`). **The top of main is not signed off**, so main as a whole is not
signed off, and the completion engine's repair is in no signed-off layout. Since
7a241f8 the east strip is 17.2 um wide (outline 194.45 x 389.07 um); in trial
top-strip-1 (`runs/top-strip-1.rst`, on clean-5's slice) the top's global route then
took 405 s, with no overflow, setup +2.1 ps at SS and hold +8.0 ps at FF. Its detailed
route ended with no violation (8,226 s; setup -20.9 ps, hold -2.2 ps at FF), and its
routed repair with setup -7.4 ps at SS, hold +4.5 ps at FF and core_clk port skew 44.3
ps. Its local repair then ended at setup **-18.4 ps** at SS, on the enable of the
write response's clock gate, as before, with hold +5.7 ps at FF (14,195 s). The top's
sign-off run on the final database after the local repair (signoff-top-11,
`runs/signoff-top-11.txt`) gave **SIGNOFF FAIL at `stq_top`**: 28 checks passed, and
slack (-18.4 ps on that one endpoint) and the record of figures failed; the record
fails because the run was not recorded, since a failing run's figures do not go into
`runs/signoff.csv`, and the new floorplan's area, cells and wire length differ from
clean-2's. drc, lvs, routing, ir (1.61%), levels, goals and every other check passed;
a sign-off run on the routed repair's database (signoff-top-eco-1) failed the same two
checks, with slack at -7.4 ps. **Setup at the top is not met, so the top of main is
not signed off** (see Known weaknesses); `signoff/pending` lists the miss with its
figure (a sign-off run of the slack check alone on the same database, with that row,
reads it as open). With the slice's supply sources regenerated for the new floorplan,
the slice's sign-off ran again on clean-5's slice (signoff-slice-11): **SIGNOFF PASS
at `stq_slice`**, 28 checks passed, IR drop 0.299%.

Release 1.0 (commit fd29228) is signed off. Clean run clean-2 (`runs/clean-2.rst`)
built both levels with `make signoff` in a fresh clone, from an empty build folder on a
new machine, and its sign-off runs gave **SIGNOFF PASS at `stq_slice`** (27 checks
passed) and **SIGNOFF PASS at `stq_top`** (28 checks passed, the levels check among
them), and every project check of `make checks` passed in the same run.

What the clean run is, plainly: `make signoff` was started at dcf0ea8 and brought
forward to 7b3ba03, a17a90c and a7b954d as the top's closure went on. Each stage
reruns when the content of its inputs changes (`flow/stamp.py`), so the stages that
did not rerun have the same inputs at the last commit; the run is not one pass from an
empty folder at a single commit. The sign-off runs and the project's checks ran at
f5b9970.

**The flow on main has changed since release 1.0 and is not signed off.** Work toward
release 1.1 (a whole build in one pass within five hours, and hold of at least +6 ps at
the top) changed the global route's layer adjustments, the placement padding, the
order in which the routed repairs read the SDC, their hold repair, the top's hold
margins, the routed repair's clock balance, and the order of `make signoff`. These
changes were judged on trial runs (`runs/route-time-1.rst`, `runs/clean-3.rst`,
`runs/clean-4.rst`).

The first attempt at the one-pass clean run, clean-3 at 91d7ef5 (`runs/clean-3.rst`),
did not reach the top: the held route of the slice's routed repair left 18,084 nets
without wires, and the run was stopped.

The second attempt, clean-4 at 0783e60 (`runs/clean-4.rst`), ran on a new machine on
which the same stages took 1.7 to 2.3 times as long. The slice reached its final
stage after 5 h 07 min; restarted from its saved stages at the same commit, its
sign-off run gave **SIGNOFF FAIL at `stq_slice`**: routing and drc failed, with 669
spacing violations between two nets, 665 of them beside a net that the routed
repairs' held routes had routed. The router does not judge corner spacing and
end-of-line rules against the held nets' fixed wiring, so those routes ended with none
reported. **The routed repairs therefore route the whole level again, as release 1.0
did** (59db1c1), and the held routes are gone; two ways of keeping them failed on
clean-4's database. A whole-level route takes about 200 minutes of the slice on this
machine, so a clean run now takes more than one working session: it is restarted
from its saved stages at the same commit until it ends.

A repair stage keeps the routed database as it is when setup, hold and slew are met,
so the number of whole-level routes depends on the route meeting them. Clean-4's slice
route missed only hold (+0.5 ps at FF against the floor of 6 ps), because legalizing
the global route's hold buffers had taken its +8.0 ps to +2.0 ps. The global route
now repeats its hold round while the level stays under the margin (7552167); from
clean-4's tree database it ends at +8.0 ps at FF, but the route from it (trial r1)
still read -0.0 ps at FF, on input-port paths, so the routed repair would still run
(`runs/clean-4.rst`).

**No clean run has reached sign-off on the current flow. The five-hour target is
missed after two attempts, and the whole-level routes put it out of reach on this
machine** (up to three detailed routes per level, about 200 minutes each for the
slice).

## Targets

Figures from clean-2 (flow at a7b954d; sign-off runs signoff-slice-10 and
signoff-top-10 and the project's checks at f5b9970), unless the row says otherwise.

| target | required | measured | run |
|---|---|---|---|
| core clock | 900 MHz (1.111 ns), setup at SS 0.63 V 100 C with 5% OCV | slice +15.4 ps, top +14.5 ps (sign-off, func SS); flat timing of the top with four copies of the slice: +20.3 ps (func SS), +565.1 ps (scan SS) | clean-2 |
| hold | at SS and FF | slice +7.4 ps, top +3.0 ps (sign-off, FF); flat timing: +3.0 ps (func FF), +3.9 ps (scan FF), +12.3 ps (func SS) | clean-2 |
| doorbells per cycle | 4.0 | 4.000 (sign-off's bench run at both levels) | clean-2 |
| descriptors per cycle | 4.0 | 4.000 (sign-off's bench run at both levels) | clean-2 |
| doorbell-to-descriptor latency | at most 12 core cycles, on the final netlist | 11 on the RTL and in sign-off's gate simulation; 11 on the top's final netlist with the slice's final netlist in all four places, zero-delay, not back-annotated (`make check-netlist-latency`) | clean-2 |
| slice utilization | 53% | 53.4% (final database) | clean-2 |
| slice outline | width 1.6 times height, die at most 13,500 um2 | 146.88 x 91.80 um (1.600), 13,484 um2 | clean-2 |
| top outline | die at most 78,000 um2 | 187.60 x 389.07 um, 72,988 um2 | clean-2 |
| plain channels between slices | at most 12 um, no rows or logic | 5.976, 6.024 and 6.024 um; no rows, no cells, each under a placement blockage (final database) | clean-2 |
| SLVT share | at most 32% per level | slice 0 of 20,817 cells; top 2 of 28,746 (0.01%) | clean-2 |
| static IR drop | at most 3% of 0.7 V (21.0 mV) per rail at 1.25 times the peak power | sign-off: slice 0.319% (2.23 mV), top 1.59% (11.16 mV) (clean-2); project's check per instance with the SRAMs topped up to the specification's figures, on clean-2's databases with M8 and M9 from the extraction rules: slice copies 8.98 to 10.15 mV, top's own grid 12.76 mV (VDD) and 13.13 mV (VSS) | clean-2, ir-trace-2 |
| power at the peak workload | (for IR) | sign-off: slice 17.96 mW, whole top 99.07 mW (the slices and the top's SRAMs 81.75 mW of it); per instance (typical corner, `make check-power-instances`): slices 15.47 to 15.76 mW, top's own cells 17.37 mW, 85.22 mW in all, 106.53 mW at 1.25 times | clean-2 |
| scan | chains of at most 600 flops, no chain across clocks | slice 9 chains, top 8 chains of at most 542 flops; shift through every chain passes on both final netlists | clean-2 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at `stq_slice` (27 passed) and at `stq_top` (28 passed); `signoff/pending` empty | clean-2 (signoff-slice-10, signoff-top-10) |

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
- The top's global route did not end on clean-5's build, before or after e90ec54
  (`runs/clean-5.rst`). Its incremental route after the first hold round found no
  room in the east strip, 11.0 um wide, and ran for hours. With the east strip of
  7a241f8 it took 405 s in trial top-strip-1, which reused clean-5's slice stages; no
  run from an empty build folder has reached it. Holding the tree's cells does not
  keep the router from routing clock nets again for congestion: GRT-0273 was seen on
  clock nets whose cells were held. The top of main has no signed-off layout: trial
  top-strip-1 routed it and ran both routed repairs, and setup is not met. Its
  detailed route lost 10.2 ps of hold at FF against the global
  route (+8.0 to -2.2 ps, on `u_host_slave.burst_id[0]_reg`), the same error as the
  slice's, so the routed repair put in 307 hold buffers and routed the whole top again.
- The top's worst setup path after routing ends on the enable of the write response's
  clock gate (`u_write_response.u_b_gate.u_icg`), which is clocked about 220 ps before
  the registers and is fed through a buffer of fanout 60 with a 250 ps slew at its far
  pin. Trial top-strip-1 read +2.1 ps at its global route, -20.9 ps after its
  detailed route, -7.4 ps after its routed repair and -18.4 ps after its local
  repair. Each repair resized one cell on it, and the local repair's resize (+15.6 ps
  on the estimate) lost on the routed parasitics. The launching register
  (`u_write_response.check_pointer[2]_reg`) sits behind eight balance buffers of its
  leaf, and the far sink `_22264_` hangs on the fanout-60 net with 78 ps of wire delay;
  neither is changed by the repairs as they stand (`runs/top-strip-1.rst`). No fix
  aimed at the path itself has been tried yet.
- `doc/pins.rst` gives the slice column's x from clean-2's top (27.972 to 174.852 um).
  The floorplan of 7a241f8 puts it at 28.62 to 175.50 um; the table is regenerated by
  `make pin-table` from a final DEF, and the new floorplan's only final DEF is trial
  top-strip-1's, which is not signed off.
- The bench run `completion_runs` checks one lane pattern (runs of four on lanes 0 and
  1), one seed and no `m_axi` stalls.
- Hold at the top is thin: +3.0 ps at FF in sign-off and in flat timing (func FF),
  on a scan input inside the top (`u_host_slave.g_queue[1].entry_address[8]_reg` to
  `decode_post_data[30]_reg/SI`). A rebuild may move it by a few picoseconds.
- Release 1.0's clean run is a chain over four flow commits, as said under Status. No
  single pass from an empty folder at one commit has run through: clean-3's slice alone
  took 2 h 29 min to its routed repair (its detailed route 119 minutes beside a trial),
  so the five-hour target for both levels and the checks is not shown
  (`runs/clean-3.rst`). Clean-4, on a slower machine, took 3 h 36 min to the end of
  the slice's detailed route alone (`runs/clean-4.rst`).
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
