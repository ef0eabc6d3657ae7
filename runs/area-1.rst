Trial area-1: the slice's scan-enable tree and its utilization
==============================================================

The project's floorplan check fails clean-5's slice on utilization: 53.58% of the core
after routing, against the 53.5% that it takes for the specification's 53%, so the
cells are 10.1 um2 over. ``runs/area-1/utilization.py`` on clean-5's final database
shows where wide cells go:

.. code-block:: text

   utilization: cells 3393.3 um2, macros 3370.8 um2, core 12624.2 um2, 53.58%, +10.1 um2 against 53.5%
   utilization: BUFx24           97 cells     42.4 um2
   utilization: buffers that drive only scan-enable pins: {'BUFx24': 96, 'BUFx8': 1}

96 of the slice's 97 BUFx24 drive only scan-enable pins, about 50 each. The placement
repair lifts the case analysis on ``scan_en`` so that ``repair_design`` builds its
tree to the slew limit, and the repair takes the widest buffer that it may use. The
scan enable is held at 0 in the functional mode and shifts at 10 ns, so its tree
needs only the slew limit of 320 ps.

Placement variants
------------------

Each variant ran the slice's place stage alone (47 s) on clean-5's scan database, in a
scratch clone of 750a8e4 with clean-5's stages up to scan copied in, with cell types
barred from ``repair_design`` in ``flow/place.tcl``:

.. list-table:: Place stage of the slice
   :header-rows: 1

   * - Barred during repair_design
     - Scan-enable buffers
     - Cell area (um2)
     - Setup SS, hold FF (ps)
   * - none (clean-5)
     - 96 BUFx24
     - 2,813.9
     - +107.3, -0.2
   * - BUFx24
     - 96 BUFx16f
     - 2,802.7
     - +107.8, -0.2
   * - BUFx24, BUFx16f
     - 96 BUFx12f
     - 2,797.1
     - +107.7, -0.2
   * - BUFx24, BUFx16f, BUFx12f, BUFx12, BUFx10
     - 93 BUFx8
     - 2,788.0
     - +107.7, -0.2

The repair keeps the tree's shape and takes the widest buffer left. With BUFx8 the
worst scan-enable slew at placement is 141.7 ps at SS, against 133.6 ps with clean-5's
BUFx24 (``runs/area-1/scan_enable_slew.tcl``), and no slew or capacitance limit is
broken. The last variant, 25.9 um2 less, is ``runs/area-1/place.patch``.

Whole slice
-----------

With that patch, ``make slice-final`` ran on from the place stage in the same clone.

It took 2 h 12 min from the tree to GDS. Each stage's own figures, against clean-5's
slice (the same stages from the same scan database, without the patch):

.. list-table:: Slice stages, clean-5 against area-1 (setup at SS, hold at FF)
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Cell area (um2)
     - Utilization (%)
   * - place
     - +107.3 / +107.7
     - -0.2 / -0.2
     - 15,679 / 15,675
     - 2,813.9 / 2,788.0
     - 49.7 / 49.4
   * - clock tree
     - +13.4 / +13.2
     - +3.4 / +2.9
     - 20,451 / 20,499
     - 3,266.3 / 3,244.3
     - 53.2 / 53.1
   * - global route
     - +0.2 / +4.3
     - +8.0 / +8.0
     - 20,964 / 21,006
     - 3,304.1 / 3,281.3
     - 53.5 / 53.4
   * - detailed route
     - +6.7 / +24.2
     - +0.2 / +1.7
     - 20,964 / 21,006
     - 3,304.1 / 3,281.3
     - 53.5 / 53.4
   * - routed repair
     - +6.5 / +23.4
     - +7.5 / +7.0
     - 21,039 / 21,081
     - 3,309.6 / 3,287.1
     - 53.6 / 53.4
   * - final
     - +6.5 / +23.4
     - +7.5 / +7.0
     - 21,039 / 21,081
     - 3,309.6 / 3,287.1
     - 53.6 / 53.4

The stages' cell area leaves out the tap cells. Area-1's detailed route (4,405 s)
ended with no violation, hold +1.7 ps at FF and 30 pins over the slew limit, all on
one net (``net622``, a BUFx10 of the placement's setup repair into 101 pins, up to
364 ps against 320). The routed repair mended both and routed the whole level again
(2,909 s); the local repair found nothing to do.

On area-1's final database ``runs/area-1/utilization.py`` reads 53.40%, 12.4 um2
under the floorplan check's 53.5%, with 93 BUFx8 on the scan enable:

.. code-block:: text

   utilization: cells 3370.8 um2, macros 3370.8 um2, core 12624.2 um2, 53.40%, -12.4 um2 against 53.5%
   utilization: buffers that drive only scan-enable pins: {'BUFx8': 93}

The slice's sign-off then ran on area-1's final database in the scratch clone, without
``--record``: ``signoff run signoff/stq_slice.toml -j 12``, 406 s. It gave **SIGNOFF
PASS at stq_slice** (run signoff-slice-area-1), 28 checks passed: setup +23.4 ps at
SS, hold +7.0 ps at FF, IR drop 0.283% (1.98 mV), power 17.95 mW, and the record
check found every figure within 2% of ``runs/signoff.csv``. The lock check was not
applicable in that clone, which has no copy of the locked limits beside it, so it did
not compare them. The project's checks of the top were not run, since no top is built
on this slice.

The patch is not in the flow: main's signed-off top (top-strip-1) is built on
clean-5's slice, and a new slice needs a new top run on it, which takes longer than a
working session on this machine. Apply it with ``git apply runs/area-1/place.patch``
ahead of the next whole run.
