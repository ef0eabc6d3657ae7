Trial top-strip-1: a wider east strip at the top
================================================

Clean-5's top did not get through its global route, at af3031e or at e90ec54
(``runs/clean-5.rst``). In both, the incremental route after the first hold round ran
for hours, and a fresh route of the same legalized database left all its overflows
vertical and in the east strip. That strip was 11.0 um wide, the least that the
floorplan gives a strip (``MIN_STRIP_LOGIC`` of 8 um and the halo), and it carries
every north-south route of the east side's logic and of its 586 pins.

The trial sizes the strips with ``STRIP_UTILIZATION`` 0.30 and ``WEST_SHARE`` 0.40
in place of 0.50 and 0.65, which gives a west strip of 26.9 um (26.6 before) and an
east strip of 17.2 um. The outline grows from 187.97 x 389.07 um (73,136 um2) to
194.45 x 389.07 um (75,656 um2), under the limit of 78,000 um2. The top's global route
also takes M2 and M3 at adjustments of 0.45 and 0.3 (0.6 and 0.45 before), since a
fresh route with those values ended with 9 overflows where the stage's values had not
ended after 35 minutes.

The trial ran in a scratch clone on a copy of clean-5's build, so the slice's stages
are clean-5's and the top ran from its floorplan, at the flow's pinned thread counts.
Its first global route stopped in the first round's legalization (DPL-0036): the
resizer's wire bound of 150 um had put ``wire12556`` at (107.8, 387.2) um, in the
middle of the north channel, on one of the plan's channel nets. Those nets run 155 um
between the mouth buffers, and a buffer in a channel has no row within the
legalizer's reach. With the bound at 160 um the stage ran through. The three settings
were committed as 7a241f8, and the scratch clone was brought to that commit, whose
content it already had, before its route started.

.. list-table:: Top stages, east strip of 11.0 um (e90ec54 on clean-5's build) against 17.2 um (top-strip-1, 7a241f8)
   :header-rows: 1

   * - Figure
     - 11.0 um
     - 17.2 um
   * - placement repair: setup SS, hold FF (ps), cells, utilization
     - +36.7, -31.4, 16,079, 81.5%
     - +47.3, -31.7, 16,052, 78.7%
   * - clock tree: crossing clock nets given mouth buffers
     - 8
     - 5
   * - clock tree: balance buffers, hold buffers
     - 3,714, 889 (RSZ-0064)
     - 2,272, 4,802
   * - clock tree: setup SS, hold FF (ps)
     - +5.9, -15.7
     - +18.1, -6.1
   * - clock tree: core_clk mean latency, skew, port skew at SS (ps)
     - 589.7, 107.6, 60.8
     - 518.9, 113.3, 55.4
   * - clock tree: cells, utilization
     - 27,703, 82.9%
     - 23,906, 79.7%
   * - global route: run time
     - stopped after 2 h 26 min in round 1's incremental route
     - 405 s (two rounds)
   * - global route: wire buffers, hold buffers
     - 416, 15 before the stop
     - 275 in 183 nets, 891 and 6
   * - global route: overflow, setup SS, hold FF (ps)
     - -
     - 0, +2.1, +8.0
   * - global route: core_clk port skew SS (ps), cells, utilization
     - -
     - 61.5, 26,500, 80.1%

Utilization here counts the slices and SRAMs, so the strips themselves stay far
below it. The core_clk port registers lie 61.5 ps apart at SS after the global route,
over the routed repair's limit of 48 ps, which that stage retaps and delays.

The top's detailed route first started at 02:49 UTC on the trial's global route
database, at 12 threads, and was stopped at 04:31 UTC in its fifth pass, at the
session's landing time. The route stage writes its database only at its end, so it ran
again from the same global route database at 05:19 UTC, with the scratch clone brought
to 86e9eb5 (records only since 7a241f8, so every stage input the same). It took the
same course (5,926, 1,451, 1,090 and 102 violations after the first four passes) and
ended with none after its eighth (8,226 s). The routed repair (7,725 s) and the local
repair followed in the same ``make top-final``.

.. list-table:: Top stages after the global route (top-strip-1)
   :header-rows: 1

   * - Figure
     - detailed route
     - routed repair
     - local repair
   * - setup SS, hold FF, hold SS (ps)
     - -20.9, -2.2, +5.4
     - -7.4, +4.5, +14.5
     - -18.4, +5.7, +13.5
   * - core_clk skew, port skew at SS (ps)
     - 117.8, 59.1
     - 89.2, 44.3
     - 87.6, 41.9
   * - ring_clk skew, port skew at SS (ps)
     - 86.7, 37.3
     - 87.1, 37.3
     - 88.5, 37.2
   * - cells, utilization
     - 26,500, 80.1%
     - 26,876, 80.1%
     - 26,928, 80.1%
   * - router violations after each pass
     - 5,926, 1,451, 1,090, 102, 64, 19, 19, 0
     - 4,119, 2,864, 2,808, 216, 103, 45, 48, 0, 0
     - 4,366, 1,997, 1,925, 97, 59, 52, 52, 0
   * - run time (s)
     - 8,226
     - 7,725
     - 14,195

Hold at FF fell from +8.0 ps at the global route to -2.2 ps on the routed parasitics,
on the host slave's burst register (``u_host_slave.burst_id[0]_reg``), the same size
of loss as study rc-estimate-1 gives for light nets. The worst setup path at both
routed stages ends on the enable of the write response's clock gate
(``u_write_response.u_b_gate.u_icg``).

The routed repair moved no register to an earlier tap, took 10 balance buffers out of
late leaves and delayed 72 early core_clk port registers, which brought the port skew
from 59.1 to 44.3 ps, under the limit of 48. Its setup repair resized one cell
(-20.9 to +4.2 ps before its route), its hold repair put in 283 buffers and 24 more at
endpoints that it left short, and it routed the whole level again (703 nets changed).
Setup then read -7.4 ps on the same clock gate's enable, so the local repair ran. A
first run of it, started at 09:47 UTC, was stopped in its route at the session's
landing; it ran again from the routed repair's saved database at 10:56 UTC in
``make top-final`` (scratch clone at 2344807, whose stage inputs are those of
7a241f8) and took the same course. It delayed 31 more port registers, took one
balance buffer out, resized one cell for setup (the enable path's ``_22554_``, AND5x1
to AND5x2: +15.6 ps before its route), put in 22 hold buffers, lifted 632 nets over
100 um to M4 and above, and routed the whole level again (82 nets changed). The route
ended with no violation after eight passes in 3 h 53 min; its fifth pass spent 79
minutes on one thread. On the routed parasitics setup read **-18.4 ps** at SS on the
same endpoint, worse than before the local repair, with hold at +5.7 ps at FF. The
final stage and GDS followed in the same ``make top-final``, which ended at 14:58 UTC.

The enable path after the local repair, from the final stage's setup report at SS:
the launching register ``u_write_response.check_pointer[2]_reg`` is clocked at
572.6 ps, behind eight balance buffers on its leaf, while the clock gate's clock
arrives at 349.2 ps. Its output goes through ``place2507`` (BUFx3, fanout 31) and
``place2506`` (BUFx5, fanout 60), whose wire reaches ``_22264_/A`` with a slew of
249.9 ps and 78.3 ps of wire delay. The larger AND5 loads its driver more (the
AOI21x1 before it: 33.0 ps against 13.3 ps); the estimate before the route gave
+15.6 ps, the routed parasitics -18.4 ps. Both routed repairs may buffer
(``sizeup,swap,buffer`` in the local repair), and each chose a resize. What the path
lacks is a driver near the far sink, which takes it off the fanout-60 net, or the
launching register on a leaf with fewer balance buffers.

Study icg-leaf-1 (``runs/icg-leaf-1.tcl``, run with the top's settings on the local
repair's final database and parasitics) read the margins around that path:

- The launching leaf (``clkbuf_leaf_43_core_clk_regs``) drives 8 registers, behind
  eight BUFx2 balance buffers of about 20 ps each at SS. Setup into them is at least
  +112.4 ps at SS and hold into them at least +11.2 ps at FF. From them, setup is at
  least +337.7 ps at SS except on the clock gate's enable (-18.4 ps), and hold at
  least +10.6 ps at FF (``check_pointer[3]_reg`` to ``write_pointer[1]_reg/SI``, a
  scan path), then +20.2 ps and more.
- ``place2506`` sits at (19, 224) um; of its 60 loads, 13 lie at y = 226 to 229 um
  and 47 at y = 239 to 251 um, among them ``_22264_``. The net carries 16.0 fF of wire
  and 29 to 39 fF of pins.

So taking one balance buffer out of that leaf would give the enable about 20 ps at SS
and take a BUFx2's delay at FF off the hold of the paths from the leaf, which could
put the 10.6 ps scan path below zero for the hold repair to mend; and a buffer of its
own for the 47 northern loads would take the far wire off the enable path. Neither has
been run.

.. figure:: units-top-strip-1-final.png

   The final database after the local repair, drawn by ``make -f flow/pictures.mk
   build/pictures/stq_top.png PICTURE_RUN=top-strip-1``: standard cells by unit, SRAMs
   outlined; 197 of 13,725 logic cells (1.4%) are other. The swap stage moves no
   cell, and the same command on the final database after it drew the same picture,
   byte for byte.

.. figure:: units-top-strip-1-eco.png

   The routed repair's database, drawn by ``flow/unit_picture.py`` (``--stage "routed
   repair"``): standard cells by unit, SRAMs outlined.

.. figure:: units-top-strip-1-gr.png

   The trial's global route database, drawn by ``flow/unit_picture.py``
   (``--stage "global route"``): standard cells by unit, SRAMs outlined. The egress
   lanes keep to the slices' side of the wider east strip, which leaves its tracks to
   the north-south routes.

Slice sign-off with the new floorplan's supply sources
------------------------------------------------------

The wider east strip moves the slice column 0.648 um east, so the top's M7 straps
cross the slice's M6 supply pins 0.270 um further west in the slice's frame.
``make sources`` regenerated the slice's supply sources from the trial's top grid
(78dafec), and the slice's sign-off ran again in the scratch clone on clean-5's slice
database (the same GDS byte for byte), with the lock beside it:
``signoff run signoff/stq_slice.toml --record -j 3``, 22 minutes.

Run signoff-slice-11: **SIGNOFF PASS at stq_slice**, 28 checks passed (lock among
them), setup +6.1 ps at SS, hold +7.5 ps at FF, IR drop 0.299% (2.09 mV), power
17.95 mW at the workload, 18,996 timed endpoints. Its figures are in
``runs/signoff.csv``. The top's sign-off run has not been made.

Sign-off of the routed repair's database
----------------------------------------

While the local repair routed, a second scratch folder took a copy of the trial's
build, put the routed repair's database in the local repair's place, and ran the
final stage and GDS from it (``make top-final``, 7 minutes), then the top's sign-off
without ``--record`` (``signoff run signoff/stq_top.toml -j 3``, 38 minutes), beside
the slice's sign-off run signoff-slice-11. This run, named signoff-top-eco-1 here,
judges the layout as it stands before the local repair.

Run signoff-top-eco-1: **SIGNOFF FAIL at stq_top**, 28 checks passed; two failed:

- slack: setup at SS -7.4 ps, on the one endpoint of the write response's clock gate
  (``u_write_response.check_pointer[2]_reg/QN`` to ``u_write_response.u_b_gate.u_icg/ENA``).
  The launching register sits behind eight balance buffers of its leaf (clock at
  572.5 ps), the gate's clock arrives at 349.3 ps, and the path crosses two buffers of
  fanout 31 and 60 and a long wire to the first gate of the enable's logic (144 ps);
- record: the run was not recorded, so five figures of the new floorplan (die and core
  area, synthesized cells, timed endpoints, wire length) differ from clean-2's in
  ``runs/signoff.csv``, as expected.

Every other check passed, among them drc (0 violations in the 156 of the die's 780
windows that the deck ran on), lvs, routing, grid, ir (1.61%, 11.24 mV), levels,
goals, equiv, gatesim, bench and mutants.
Hold +4.5 ps at FF and +13.3 ps at SS, setup +250.5 ps at FF; power 98.44 mW at the
workload, 81.70 mW of it in the slices and SRAMs; 26,876 cells, utilization 80.1%,
wire length 320,335 um.

Sign-off of the local repair's final database
---------------------------------------------

After the local repair's final stage and GDS, the top's sign-off ran in the scratch
clone beside signoff-slice-11, without ``--record``, since a failing run's figures do
not belong in ``runs/signoff.csv``: ``signoff run signoff/stq_top.toml -j 12``,
23 minutes. Its check lines are in ``runs/signoff-top-11.txt``.

Run signoff-top-11: **SIGNOFF FAIL at stq_top**, 28 checks passed; two failed:

- slack: setup at SS -18.4 ps on the clock gate's enable, the one endpoint of 9,768
  that misses (the path described above);
- record: six figures differ from clean-2's in ``runs/signoff.csv``: die and core
  area, synthesized cells, timed endpoints and wire length of the new floorplan and
  RTL, and the setup slack.

Every other check passed, among them drc (0 violations in the 156 of the die's 780
windows that the deck ran on), lvs, routing, grid, ir (1.61%, 11.24 mV), levels,
goals, equiv, gatesim, bench and mutants. Hold +5.7 ps at FF and +13.3 ps at SS,
setup +250.2 ps at FF; power 98.48 mW at the workload, 81.70 mW of it in the slices
and SRAMs; 26,928 cells, utilization 80.1%, wire length 320,641 um, 21,018 timed
endpoints.


Threshold-voltage swap and sign-off signoff-top-12
--------------------------------------------------

Each routed repair resized a cell on the clock gate's enable path and routed the whole
level again, and the new wires took the gain back. An LVT cell and its SLVT twin have
the same footprint and pins, so a swap between them leaves every cell in its place and
every wire as routed, and the extracted parasitics stay valid. The new stage
``flow/swap.tcl`` (``make top-swap``, d893270) runs on the local repair's database and
parasitics. For each endpoint under 10 ps at SS, it tries the path's LVT cells one at a
time, slowest first. It keeps a swap only if:

- the endpoint's slack improves;
- the level's worst setup does not fall;
- the worst hold at SS and FF stays at or above the lower of its value before and the
  floor of 6 ps;
- no slew or capacitance limit is newly broken.

The stage needs no placement and no route. It is now the top's last stage before the
final stage, and the slice keeps its touchup stage as its last.

The stage ran in the scratch clone on the local repair's database (43 s). It ran
again with d893270's script, whose comments differ, and wrote the same database,
DEF, netlist and GDS byte for byte:

.. code-block:: text

   swap: routed setup -18.4 ps, hold 5.7 ps, 0 slew violations
   swap: _22554_ AND5x2_ASAP7_75t_L to AND5x2_ASAP7_75t_SL (74.1 ps stage): u_write_response.u_b_gate.u_icg/ENA setup -18.4 to -2.4 ps, worst hold 5.7 to 5.7 ps
   swap: place2506 BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL (68.1 ps stage): u_write_response.u_b_gate.u_icg/ENA setup -2.4 to 12.3 ps, worst hold 5.7 to 5.7 ps
   swap: 2 cells swapped to SLVT

The final stage extracted the filled database again and read the same figures:
setup +12.3 ps at SS, hold +5.7 ps at FF, 26,928 cells with 2 of them SLVT, and 277
router-checker markers, 23 of them between two nets (the router's own checker;
sign-off's routing check judges the layout). The final stage and GDS took 3 minutes.

The top's sign-off then ran in the scratch clone with ``signoff/pending`` empty:
``signoff run signoff/stq_top.toml --record -j 12``, 697 s. Its check lines are in
``runs/signoff-top-12.txt``, and its figures are in ``runs/signoff.csv``.

Run signoff-top-12: **SIGNOFF PASS at stq_top**, 29 checks passed; frozen, antenna,
rebuilt, faults and record were not applicable.

.. list-table:: Top sign-off figures of signoff-top-12
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS
     - +12.3 ps (``u_write_response.check_pointer[2]_reg/QN`` to ``u_write_response.u_b_gate.u_icg/ENA``)
   * - setup slack, func TT and FF
     - +168.1 ps and +250.2 ps
   * - hold slack, func FF (worst of all corners and modes)
     - +5.7 ps (``g_egress[1].u_lane.skid_data[119]_reg/QN`` to ``desc0_data[6]_reg/SI``)
   * - hold slack, func SS
     - +13.3 ps
   * - core_clk insertion at SS, clock skew, port skew
     - 522.0 ps, 88.5 ps, 41.9 ps (at most 55.6)
   * - clock slew, TT
     - 48.9 ps (at most 60)
   * - die, core
     - 194.454 x 389.07 um (75,656 um2); core 73,590 um2
   * - cells, utilization
     - 26,928 placed, 80.1% of the core outside the slices
   * - wire length
     - 320,641 um
   * - power at the peak workload
     - 98.48 mW
   * - static IR drop
     - 1.61% (11.24 mV, VSS), 1.51% (10.6 mV, VDD)
   * - drc
     - 0 violations in the 156 of the die's 780 windows that the deck ran on

The top's hold at FF, +5.7 ps, lies under the flow's own floor of 6 ps for a routed
level (``ROUTED_HOLD_FLOOR``) and under release 1.1's aim of +6 ps. The local repair
left it there, and the swap does not repair hold.

Project checks on main's layout
-------------------------------

Run top-strip-1-checks is ``make -k -j4 checks pictures`` in the scratch clone at
d893270's stage inputs, on clean-5's slice and the top's final database after the
swap stage, with signoff-slice-11's and signoff-top-12's parasitics. Every check
passed except the slice's floorplan check:

- floorplan figures: **FAIL at the slice**, utilization 53.6% of the core after
  routing (53% wanted, 45% to 53.5% taken); outline 146.880 x 91.800 um (ratio
  1.6000) and die 13,484 um2 pass. PASS at the top: 194.454 x 389.070 um, 75,656 um2,
  channels 5.976, 6.024 and 6.024 um with no rows or cells, SRAMs in the west strip
  facing east, 8 chains traced, no wire above M7;
- reset X-state, SLVT share (slice 0 of 21,039 cells, top 2 of 26,928), scan shift
  through every chain of both final netlists (slice 9 chains of at most 541 flops, top
  8 of at most 578): PASS;
- flat timing of the top with four copies of the slice (sign-off's parasitics of
  both levels): PASS;

  .. list-table::
     :header-rows: 1

     * - Mode, corner
       - Setup WNS (ps)
       - Hold WNS (ps)
     * - func SS
       - +10.4
       - +13.5
     * - scan SS
       - +499.7
       - +25.5
     * - func FF
       - +241.5
       - +1.9
     * - scan FF
       - +742.4
       - +7.9

- IR per instance at 1.25 times the peak power, SRAMs topped up to the
  specification's figures: PASS, worst 11.05 mV in a slice copy (``u_slice3``, VSS)
  and 13.22 mV in the top's own grid (VSS), against 21.0 mV. The maps are in
  ``runs/top-strip-1-ir/`` (``make ir-maps IR_RUN=top-strip-1-checks``);
- the strap case of the IR model: 22.815 mV by hand, PASS;
- latency on the final netlists (zero-delay, Verilator): PASS, 11 cycles;
- power per instance (the bench's ``workload`` run on both final netlists, 4.000
  doorbells and 4.000 descriptors a cycle in the window, 99.0% of the slices' pins
  and 99.2% of the top's annotated, typical corner): PASS; slices 15.46, 15.56, 15.58
  and 15.75 mW, the top's own cells 16.83 mW, the completion buffer SRAM 4.97 mW,
  84.66 mW in all (105.83 mW at 1.25 times).

The floorplan check's miss is listed in ``signoff/pending``. ``make views`` then wrote
every view of both levels and read them back with no warning (the top's abstract
194.454 by 389.070 um with 1,245 signal pins). ``make pin-table SLICE_RUN=clean-5
TOP_RUN=top-strip-1`` wrote ``doc/pins.rst`` again, and the layout picture of the
top's merged GDS is ``runs/layout-top-strip-1.png`` (``flow/picture.py``, 480 pixels
wide).
