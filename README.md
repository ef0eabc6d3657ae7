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
`runs/layout-route-top-3.png` shows the routed top of run route-top-3 (flow
6ef681e, RTL 33db1a4) from its GDS, and `runs/layout-route-top-1.png` that of
route-top-1 (commit d62ea3f), both written by `flow/picture.py`.

The specification is in `doc/specification.rst`, every port and register in
`doc/interface.rst`, and the notes for chip integration in `doc/integration.rst`.

## Targets

| target | required | measured | run, commit |
|---|---|---|---|
| core clock | 900 MHz (1.111 ns), setup at SS 0.63 V 100 C with 5% OCV | slice: +27.8 ps (sign-off, route-3); top: +19.9 ps (sign-off, whole run signoff-top-3); flat timing across both levels: +22.5 ps | route-3, 6b8d90d; route-top-3, 6ef681e with RTL 33db1a4 |
| hold | at SS and FF | slice: +4.4 ps at FF (sign-off, route-3); top: +1.5 ps (sign-off, signoff-top-3); flat timing: -12.9 ps at SS on input-port paths, a listed miss | route-3, 6b8d90d; route-top-3, 6ef681e |
| doorbells per cycle | 4.0 | 4.000 | bench `workload`, 290dae8 |
| descriptors per cycle | 4.0 | 4.000 | bench `workload`, 290dae8 |
| doorbell-to-descriptor latency | at most 12 core cycles, on the final netlist | 11 on the RTL; the bench's bound of 12 holds in gate simulation on both netlists of the slice (route-1) and of the top (route-top-1) | bench `latency`; route-1; route-top-1 |
| slice utilization | 53% | 53.2% (route-3); 54.1% in route-1 | route-3, 6b8d90d; route-1 |
| slice outline | width 1.6 times height | 146.88 x 91.80 um (1.600) | route-2, 7411a06 |
| plain channels between slices | at most 12 um | 6.0 um | place-1, f01816c |
| SLVT share | at most 32% per level | 0% in the slice and the top | route-1; route-top-1 |
| static IR drop | at most 3% of 0.7 V per rail at 1.25 times the peak power | sign-off: top 2.07% (VSS) against its 1.9% share, a miss (signoff-top-3); slice 0.308% (VSS) and 0.236% (VDD) against its 0.5% share, fed at the top's M7 crossings (route-3); the project's check at 1.25 times the power: every slice instance within 15.9 mV of 21.0, the top's grid 33.7 mV (VSS), a miss | route-top-3, 6ef681e; route-3, 6b8d90d |
| power at the peak workload | (for IR) | slice 15.5 mW (route-3); top's own cells and SRAMs 22.4 mW, 84.6 mW with the four slices (signoff-top-3; route-top-1: 18.4 mW) | route-3, 6b8d90d; route-top-3, 6ef681e |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS, 27 checks passed, figures recorded in `runs/signoff.csv` (route-3, `runs/route-3.rst`); top: not signed off, SIGNOFF OPEN with 28 checks passed (run signoff-top-3b). Its whole run signoff-top-3 passes timing, clocks, DRC, LVS, equivalence, gate simulation, bench, coverage and mutants and records its figures; IR (2.07% against 1.9%) and slew on 5 pins (worst 0.428 ns against 0.32, a 149 um scan net along a channel) miss (`runs/route-top-3.rst`) | route-3, 6b8d90d; route-top-3, 6ef681e; `signoff/pending` |

The slice is signed off (route-3). The top is not: every open item stands in
`signoff/pending` with its figure.

Known weaknesses, found by reading route-top-3 and not yet mended:
- The tree stage gives a buffer of its own to every input pin far from the driver of a
  net driven by a `clkbuf_*` or `wire*` cell, and `wire*` also names `repair_design`'s
  buffers on data nets: 48 of route-top-3's 56 far buffers stand on data nets, most
  of them scan nets.
- The top's channels between slices carry no rows, so a net from the east strip to
  the west strip cannot get a repeater; one such scan net misses the slew limit.
- The flow's extraction gives the cuts no resistance, where sign-off's does: the flow
  read three inverters as met that sign-off found up to 2.9 ps over the slew limit.
- The top's tree balances the slices' clock branch against the top's registers on
  estimated wires (within 9.8 ps); after routing, flat timing puts the slices'
  registers 44 ps before the top's at SS. The top's port budgets count from the mean
  clock arrival of the level being timed, which in flat timing includes the slices'
  registers, and input-port hold paths into late top registers miss by up to 12.9 ps.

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
| `make views` | the hand-off views of both levels |
| `make signoff` | every level to GDS, the sign-off command at both levels, and the project's checks |
| `make checks` | the project's own checks (reset X-state, SLVT share, scan shift, flat timing, per-instance IR) |
| `make check-floorplan` | floorplan and scan targets of the placed slice |
| `make model` | the Murphi models of the sequencing protocol (outside CI) |

## Tools

The project needs these tools on the path: `signoff` (the sign-off command, which
is the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`,
and `rumur` for `make model`. CI installs `python3-pytest` and `make` from Debian.
