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

The specification is in `doc/specification.rst`, every port and register in
`doc/interface.rst`, and the notes for chip integration in `doc/integration.rst`.

## Targets

| target | required | measured | run, commit |
|---|---|---|---|
| core clock | 900 MHz (1.111 ns), setup at SS 0.63 V 100 C with 5% OCV | slice +33.2 ps, top +28.2 ps after placement, ideal clocks | place-2 and place-1, f01816c |
| hold | at SS and FF | not yet judged after a clock tree | |
| doorbells per cycle | 4.0 | 4.000 | bench `workload`, RTL, 290dae8 |
| descriptors per cycle | 4.0 | 4.000 | bench `workload`, RTL, 290dae8 |
| doorbell-to-descriptor latency | at most 12 core cycles | 11 (RTL); the final netlist is not simulated yet | bench `latency`, RTL, 290dae8 |
| slice utilization | 53% | 48.2% placed, before scan and repair | place-2, f01816c |
| slice outline | width 1.6 times height | 144.72 x 90.45 um (1.600) | place-2, f01816c |
| plain channels between slices | at most 12 um | 6.0 um | place-1, f01816c |
| SLVT share | at most 32% per level | 0% in the slice and the top | place-2 and place-1, `make check-slvt` |
| static IR drop | at most 3% of 0.7 V per rail at 1.25 times the peak power | not yet run | |
| sign-off | SIGNOFF PASS at both levels | not signed off: only the function and early checks have run | `make ci` |

The design is not signed off. Every open item stands in `signoff/pending` with its
figure.

## RTL freeze

The RTL is frozen at commit 67f07a7, after the first whole sign-off run of the
slice called for no RTL change. From here on an RTL change needs a reason from a
report, a review or a failing test, and is recorded in `runs/`. Coverage runs in CI
from the freeze on.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's tests, `signoff` on the sources, the testbench and
mutants at both levels, the slice's flow through global placement with the
floorplan check, and `signoff --early` on the placed slice and the synthesized top.

| target | what it does |
|---|---|
| `make slice-place`, `make top-place` | the flow through placement |
| `make model` | the Murphi models of the sequencing protocol (outside CI) |
| `make check-floorplan` | floorplan and scan targets of the placed slice |

## Tools

The project needs these tools on the path: `signoff` (the sign-off command, which
is the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`,
and `rumur` for `make model`. CI installs `python3-pytest` and `make` from Debian.
