Clean run clean-1
=================

Clean-1 builds both levels from a fresh clone of the repository with an empty build
folder, stage by stage, as ``make signoff`` does. The slice was built at flow commit
8afd7c0. Every later commit up to e9a6d57 leaves the slice's stage inputs unchanged,
and ``make slice-final slice-abstract`` at e9a6d57 rebuilt nothing. The top was started
at e9a6d57.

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

The top's stages ran at e9a6d57 with clean-1's slice views. The tree stage gave 12
far-register buffers, all on clock nets, and balanced the slices' branch to 7.5 ps on
estimated wires against the abstract's 260.8 ps. The channel plan gave 668 per-slice
buffers, sized up 166 trunk drivers, and put 10 crossing data nets between mouth
buffers. Global route ended without overflow and without a slew pin over the limit,
with setup at -0.3 ps (one endpoint) and hold at +4.7 ps at FF on estimated wires.

.. list-table:: Top at global route, clean-1 against route-top-3
   :header-rows: 1

   * - Figure
     - route-top-3
     - clean-1
   * - Setup WNS SS (ps)
     - -7.0
     - -0.3
   * - Hold WNS FF (ps)
     - +1.9
     - +4.7
   * - Slew pins over the limit
     - 8
     - 0
   * - Cells
     - 28,734
     - 26,557
   * - Far-register buffers (on data nets)
     - 56 (48)
     - 12 (0)

Detailed routing of the top started at 23:55 and had not ended when this record was
written. The top's routed repair, final stage, views, sign-off and the project's
checks on the clean run are still to run.
