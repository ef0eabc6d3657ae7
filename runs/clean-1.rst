Clean run clean-1
=================

Clean-1 builds both levels from a fresh clone of the repository with an empty build
folder, stage by stage, as ``make signoff`` does. The slice was built at flow commit
8afd7c0. The later commits up to a70af6f change only the slice's tree stage script,
whose runs at 5aec63b and a70af6f wrote a byte-identical database, so no later slice
stage ran again. The top was built to global route at a70af6f.

Slice
-----

.. list-table:: Slice stages of clean-1 (flow's own timer; routed stages on extracted parasitics)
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
     - 68 s
   * - clock tree
     - +15.0
     - +5.2
     - 27.6
     - 20,438
     - 53.2%
     - 178 s
   * - global route
     - +0.1
     - +6.5
     - 32.5
     - 20,741
     - 53.4%
     - 373 s
   * - detailed route
     - +15.0 (+17.5 in a fresh session)
     - -0.2 (-3.1 in a fresh session)
     - 35.3
     - 20,741
     - 53.4%
     - 89 min
   * - routed repair
     - +17.7
     - +6.8
     - 35.4
     - 20,817
     - 53.4%
     - 87 min
   * - local repair
     - nothing to repair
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
     - 45 s

Detailed routing left 12 pins up to 5.8 ps over the slew limit, all on one net of about
100 loads, as in route-2, although global route had repaired slew with a 10% margin.
The routed repair stage judged the routed database in a fresh session (setup +17.5 ps,
hold -3.1 ps, 12 slew pins), repaired slew with a 5% margin and hold with 8 ps, added
76 cells and routed the level again with no router violation. The local repair stage
then found hold at +6.8 ps, above the slice's 6 ps floor, and kept the database. The
abstract gives a ``core_clk`` insertion of 260.8 ps and a ``ring_clk`` insertion of
52.0 ps at SS from the pins (route-3: 261.7 and 52.1).

The slice's whole sign-off run, ``signoff run signoff/stq_slice.toml --record -j 3`` in
the clean clone (output ``build/signoff/stq_slice``, 21 minutes), ended with
``SIGNOFF PASS stq_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults, record``. Its figures are the slice's rows in ``runs/signoff.csv``.

.. list-table:: Slice sign-off figures, clean-1 against route-3
   :header-rows: 1

   * - Figure
     - route-3
     - clean-1
   * - Setup slack, SS (ps)
     - +27.8
     - +15.4
   * - Hold slack, FF (ps)
     - +4.4
     - +7.4
   * - Power at the peak workload (mW)
     - 15.54
     - 17.96, with 1.2 mW added to each pool SRAM
   * - IR drop, worst rail
     - 0.308%
     - 0.319% (2.23 mV), against the slice's 0.5%
   * - Cell area (um2)
     - 3,261
     - 3,293
   * - Die area (um2)
     - 13,484
     - 13,484, against at most 13,500

The slice's hold slack now clears the 6 ps that its registers lose inside the top. The
project's checks that need only the slice passed on its final database: the
floorplan figures (outline 1.6000, die 13,484 um2, utilization 53.4%, pins, layers up
to M6, nine chains of at most 541 flops traced in the database), scan shift through
all nine chains, and the SLVT share (0 of 20,817 cells).
Its picture from the GDS is ``runs/layout-clean-1-slice.png``.

Top
---

The top's stages first ran at e9a6d57 with clean-1's slice views. At global route one
egress register (``g_egress[3].u_lane.skid_valid_reg``, a port register's neighbour on
the same leaf as ``desc3_valid_reg``) got the clock 290 ps after the mean at SS. Its
leaf hung below a tree driver that the leaf balancing had delayed nine times for its
own registers, behind a chain of far-register buffers that the tree stage had given
to the long-wire repair's buffers on the trunk. Two fixes to the tree stage followed,
each leaving the slice's tree byte-identical, so that only the slice's tree stage ran
again:

* 5aec63b: far-register buffers judge clock sinks only (6 far buffers, against 12).
  The register came to 127 ps after the mean.
* a70af6f: the leaf balancing judges a driver by the latest register of its whole
  subtree, and leaves a driver to an ancestor delayed in the same round. The latest
  ``core_clk`` register is now 57 ps after the mean (a skid data register of egress
  lane 2), and the latest ``ring_clk`` register 119 ps (its port skew limit is 200).

The channel plan gave 668 per-slice buffers, sized up 166 trunk drivers, and put 10
crossing data nets between mouth buffers. The tree stage balanced the slices' branch
to 2.4 ps on estimated wires against the abstract's 260.8 ps.

.. list-table:: Top at global route, clean-1 (a70af6f) against route-top-3
   :header-rows: 1

   * - Figure
     - route-top-3
     - clean-1
   * - Setup WNS SS (ps)
     - -7.0
     - +2.6
   * - Hold WNS SS / FF (ps)
     - -1.2 / +1.9
     - -0.9 / +1.4
   * - Slew pins over the limit
     - 8
     - 0
   * - Overflow
     - 0
     - 0
   * - Cells
     - 28,734
     - 27,476
   * - Far-register buffers (on data nets)
     - 56 (48)
     - 6 (0)

One ``core_clk`` register, ``g_fifo[3].u_fifo.tail[4]_reg``, gets the clock 180 ps
before the mean at global route. It is not a port register, and the routed repair
stage judges its hold. It is not yet explained.

Detailed routing of the top started again at 01:00 at a70af6f and had not ended when
the session's work was landed, so it was stopped. The top's detailed route, routed
repair, final stage, views, sign-off and the project's checks on clean-1 are still to
run. The next run continues from the saved global route with ``make signoff`` in the
clean clone at the landed commit, once that commit leaves the stages' inputs as
they are.
