IR drop per instance
--------------------

The project's own IR check gives the static drop of each slice copy and of the top's
own grid at 1.25 times the peak workload power, against 3% of 0.7 V (21.0 mV) per
rail. Run it with ``make check-ir-instances``. It solves two grids per rail with
OpenROAD's ``analyze_power_grid``:

* the routed top, in which each slice copy is one block instance that draws the
  slice's whole power through its M6 supply pins, and
* the routed slice with its own cells.

A slice copy's drop is the top grid's drop at that copy's supply terminal plus the
slice grid's worst drop, scaled to the copy's power. The slice copies share one
layout, and the slice grid is linear, so one slice run serves all four. The top's own
drop is the worst over the top's own cells and macros.

Grid and loads
~~~~~~~~~~~~~~

.. list-table:: Model of the IR check
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Model
   * - Instance power
     - Total power of every instance from the sign-off power lists of both levels
       (peak workload), times 1.25. Every instance of a level must be on its list.
   * - Slice copy
     - 15.536 mW per copy at the peak, set on the block instance as one value
   * - M1 to M7, V1 to V8
     - The kit's layer and via resistance from its RC file, each cut of a via
       counted in parallel
   * - M8, M9
     - The sheet resistance of M7 (0.401 ohm per square), which overstates their
       drop. The kit's extraction rules give 0.338 (M8) and 0.356 (M9)
   * - Top feed
     - Each bump feeds its own M9 strap at 8 squares of 2.0 um, 2.0 um apart along
       the strap under its 16 um pad, 256 points per rail
   * - Slice feed
     - A square of 0.288 um at each of the 221 crossings per rail of the top's M7
       straps with the slice's M6 supply pins, from the slice's sign-off source table
   * - Liberty, SDC
     - Not read

The level script reads no Liberty and no SDC on purpose. With the timer's libraries
loaded, ``analyze_power_grid`` adds the timer's own estimate of every cell's power, at
its default switching activity and unscaled, to the power that the check sets from
the list. The report's total power line shows only the list's sum, so the extra load
does not show there.

Each run writes its solved voltages, a summary table and the feed points under
``build/checks/ir_instances``. ``make ir-maps`` then draws a picture per rail for the
top and for each slice copy from those voltages, with a table of each one's worst drop
against 21.0 mV. Each picture is coloured from its least to its worst drop, with the
scale as a bar at its foot, and magenta marks any place over 21.0 mV. The top's
pictures show the top's own cells with the slice outlines in grey.

Strap case
~~~~~~~~~~

``make check-ir-strap`` runs the check's level script on a case whose drop is known by
hand. Forty ``INVx1_ASAP7_75t_L`` cells sit in one row on a pair of M1 rails 6.48 um
long and 0.018 um wide, each rail fed at both ends, and each inverter draws 7 uW.

.. list-table:: Strap case by hand
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Rail resistance R
     - 70.4175 ohm/um x 6.48 um = 456.31 ohm
   * - Total current I
     - 40 x 7 uW / 0.7 V = 400 uA
   * - Worst drop, fed at both ends
     - I R / 8 = 22.815 mV
   * - Worst drop, fed at the west end
     - I R / 2 = 91.261 mV

The check's model reads 22.692 mV on each rail (-0.54%), and the test passes within
2%. The solver puts each cell's load on the nearest node of its rail, two cells apart
here, which accounts for the small shortfall. Fed at the west end only, the model
reads 88.682 mV (-2.8%). ``make check-ir-strap-fault`` feeds the rails at one end and
checks that the test reports the drop as differing from the both-ends figure.

Cause of the earlier reading
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before run ir-trace-1 the check read the top's grid at 24.57 mV (VDD) and 26.39 mV
(VSS), about 1.9 times the sign-off drop on the same layout. The level script loaded
the TT Liberty files of the cells, the SRAMs and the slice, and the functional SDC.
The grid solver then added the timer's own power of each instance to the power from
the list. On the strap case this doubled the drop (49.93 mV against 22.815 mV by
hand), and the timer's 8.40 uW per inverter accounts for it. On the top, the timer
gives 44.5 mW at its default activity. Of that, 4.98 mW falls on each of the five
SRAMs in the west strip, against 0.129 mW listed for each skid FIFO's SRAM and 4.99 mW
for the completion engine's, and nothing on the slice copies. The slice copies'
terminals therefore read close to sign-off even before the fix, while the cells of
the west strip read up to 7.8 times sign-off's drop. The worst VDD point was the
completion engine's SRAM in both readings.

The other candidates were measured on the routed top and ruled out. The check's
resistance of every layer and cut matches that of sign-off, M8 and M9 included, and
the resistor networks written for the slice with either set of figures agree to
rounding.
Feeding the top through pin shapes in place of the source file gave the same 24.6 mV.
With no Liberty read, the VDD drop fell from 24.57 to 13.29 mV with either set of
layer figures.

The fix removes the Liberty and SDC from the level script. It sets the command units
itself and takes only the layer and via figures from the kit's RC file. A second
change feeds the slice grid at the top's M7 crossings instead of along the whole of
its M6 supply pins. The pins fed in full read the slice grid at 1.65 mV (VDD) and
2.50 mV (VSS), about 20% and 7% under the drop at the crossings.

Results
~~~~~~~

Run ir-trace-1 read the routed top ``build/stq_top/final.odb`` (patch-top-1), the
routed slice ``build/stq_slice/final.odb`` (route-3), the power lists of signoff-top-6
and of the slice's sign-off on route-3, the bump list ``build/stq_top/bumps.tsv`` and
the slice's source table. Every figure is at 1.25 times the peak power.

.. list-table:: IR drop per instance, run ir-trace-1
   :header-rows: 1
   :widths: 14 10 16 16 14 14 16

   * - Region
     - Rail
     - Top grid (mV)
     - Slice grid (mV)
     - Total (mV)
     - Share of 0.7 V
     - Against 21.0 mV
   * - ``u_slice0``
     - VDD
     - 6.82
     - 2.08
     - 8.90
     - 1.27%
     - pass
   * - ``u_slice1``
     - VDD
     - 6.85
     - 2.08
     - 8.93
     - 1.28%
     - pass
   * - ``u_slice2``
     - VDD
     - 6.97
     - 2.08
     - 9.05
     - 1.29%
     - pass
   * - ``u_slice3``
     - VDD
     - 7.19
     - 2.08
     - 9.27
     - 1.32%
     - pass
   * - top
     - VDD
     - 13.29
     - 0
     - 13.29
     - 1.90%
     - pass
   * - ``u_slice0``
     - VSS
     - 6.98
     - 2.70
     - 9.68
     - 1.38%
     - pass
   * - ``u_slice1``
     - VSS
     - 7.02
     - 2.70
     - 9.72
     - 1.39%
     - pass
   * - ``u_slice2``
     - VSS
     - 6.76
     - 2.70
     - 9.46
     - 1.35%
     - pass
   * - ``u_slice3``
     - VSS
     - 7.33
     - 2.70
     - 10.03
     - 1.43%
     - pass
   * - top
     - VSS
     - 13.95
     - 0
     - 13.95
     - 1.99%
     - pass

At the peak power these are 10.63 mV (VDD) and 11.16 mV (VSS) for the top's grid,
which agrees with sign-off's 1.52% and 1.60% on signoff-top-6. The voltage of every
terminal of the top agrees with sign-off's voltage file times 1.25 within 1.6%, and
the median ratio is 0.997. The slice grid's 2.08 and 2.70 mV agree with the slice's
sign-off (0.236% and 0.308% at the peak) scaled by 1.25.

.. list-table:: Before and after, at 1.25 times the peak power
   :header-rows: 1
   :widths: 20 10 35 35

   * - Region
     - Rail
     - Before ir-trace-1 (mV)
     - ir-trace-1 (mV)
   * - ``u_slice0``
     - VDD
     - 10.01
     - 8.90
   * - ``u_slice1``
     - VDD
     - 10.10
     - 8.93
   * - ``u_slice2``
     - VDD
     - 10.22
     - 9.05
   * - ``u_slice3``
     - VDD
     - 10.42
     - 9.27
   * - top
     - VDD
     - 24.57
     - 13.29
   * - ``u_slice0``
     - VSS
     - 10.91
     - 9.68
   * - ``u_slice1``
     - VSS
     - 11.02
     - 9.72
   * - ``u_slice2``
     - VSS
     - 10.75
     - 9.46
   * - ``u_slice3``
     - VSS
     - 11.34
     - 10.03
   * - top
     - VSS
     - 26.39
     - 13.95

The maps of run ir-trace-1 put the top's worst drop on both rails in the west strip
at the completion engine's SRAM, near the south-west VDD bump.

The fault case (``make check-ir-instances-fault``) feeds VDD from one bump only. In
run ir-trace-1 the check read the top's VDD grid at 189.54 mV and failed, as it
must. The strap case and its fault case ran in the same run, with the figures given
above.

Not checked
~~~~~~~~~~~

* The solver does not spread a slice copy's power over the copy's whole supply pins.
  In an extra VDD solve of the top with currents written out, the copy ``u_slice3``
  drew its 27.7 mA almost wholly through the 17 crossings of its M6 pins with the one
  M7 strap at x = 102.02 um, next to the copy's centre, at up to 1.68 mA each. The
  top's M7 straps nearest the middle of each copy therefore carry more than their
  share, and the check adds that terminal's drop to the slice grid's worst drop
  elsewhere. Both make the slice figures high rather than low, by an amount not
  worked out. Sign-off sets the copy's power the same way.
* The slice grid is solved alone, with its crossings held at the ideal supply. The
  top grid's drop along a copy's crossings enters only as the one terminal figure.
* Dynamic drop, electromigration and the package and bumps are outside the check.
* The power lists are taken as given. The check does not recompute power.
* The strap case tests the M1 rail and the feed at pins. The cuts and the upper
  layers are not tested against a figure by hand.
