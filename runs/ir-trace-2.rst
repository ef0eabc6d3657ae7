M8 and M9 in the IR check
-------------------------

The project's IR check takes the resistance of M1 to M7 and of the cuts V1 to V8 from
the kit's RC file, which names no M8 or M9. Up to run ir-trace-2 it gave both layers
the sheet resistance of M7. The level script now reads them from the kit's extraction
rules ("Extraction Rules for OpenRCX"), and it stops with an error when that file, a
layer's table or a row of the table is missing or cannot be read, or when the rows of
a table give different figures.

Kit figures
~~~~~~~~~~~

Each layer's ``RESOVER 0`` table in the extraction rules holds one row per pair of
neighbour spacings, all at the layer's minimum width. Every row of a layer gives the
same resistance, per micron at that width and in the unit of the RC file. A sheet
resistance is that figure times the width. The tech LEF holds no resistance, and no
file of the kit gives M8 or M9 a second figure.

.. list-table:: Sheet resistance per layer (ohm per square)
   :header-rows: 1

   * - Layer
     - Width (um)
     - Extraction rules
     - IR check before ir-trace-2
     - IR check from ir-trace-2
   * - M1
     - 0.018
     - 0.563
     - 1.268
     - 1.268
   * - M2
     - 0.018
     - 0.535
     - 0.832
     - 0.832
   * - M3
     - 0.018
     - 0.563
     - 0.654
     - 0.654
   * - M4
     - 0.024
     - 0.433
     - 0.487
     - 0.487
   * - M5
     - 0.024
     - 0.456
     - 0.463
     - 0.463
   * - M6
     - 0.032
     - 0.380
     - 0.380
     - 0.380
   * - M7
     - 0.032
     - 0.400
     - 0.401
     - 0.401
   * - M8
     - 0.040
     - 0.338
     - 0.401
     - 0.338
   * - M9
     - 0.040
     - 0.356
     - 0.401
     - 0.356

M6 and M7 agree between the two kit files within 0.2%. The RC file is a correlation
result and gives M1 to M5 more than the rules do, from 1.02 times on M5 to 2.25 times
on M1. The check keeps the RC file's figures for those layers, which overstates their
drop.

The cuts keep the RC file's figures, 8.2 ohm for each V7 cut and 6.3 ohm for each V8
cut, each cut counted in parallel. The extraction rules hold no cut resistance, so
they give nothing to compare with.

M8 and M9 by hand
~~~~~~~~~~~~~~~~~

The straps of M8 and M9 are 2.0 um wide, and a VDD/VSS pair repeats every 6.25 um,
so that each rail's straps on one layer lie 6.25 um apart. The specification's power
grid section gives these figures and the bumps' 50 um pitch, on which each rail's bumps
lie 70.7 um apart.

.. list-table:: Strap resistance with the rules' figures
   :header-rows: 1

   * - Quantity
     - M8
     - M9
     - Both, before ir-trace-2
   * - Sheet resistance (ohm per square)
     - 0.3379
     - 0.3558
     - 0.4010
   * - One 2.0 um strap (ohm per um)
     - 0.1689
     - 0.1779
     - 0.2005
   * - One rail's straps as a sheet, 0.3379 x 6.25 / 2.0 (ohm per square)
     - 1.056
     - 1.112
     - 1.253
   * - Ratio to before
     - 0.843
     - 0.887
     - 1

With the rules' figures the rail's M8 and M9 act as a sheet of about 1.084 ohm per
square, the geometric mean of the two layers (1.253 before). The run's power at 1.25
times the peak is 123.836 mW, or 176.9 mA per rail, and each of the 16 bumps of a rail
feeds 11.06 mA on average. Each bump serves 5000 um\ :sup:`2`, a disc of radius
R = 39.9 um, through a 16 um pad, a disc of radius r = 9.03 um. With uniform load the
drop from the pad to the disc's rim is

    I Rs / (2 pi) x (ln(R / r) - (1 - r\ :sup:`2` / R\ :sup:`2`) / 2)
    = 11.06 mA x 1.084 ohm / 6.283 x 1.012 = 1.93 mV,

against 2.23 mV with M7's figure. On uniform load the M8 and M9 part of the drop
therefore falls by 0.30 mV, or 13.5%.

The worst point on both rails is the completion engine's SRAM in the south of the west
strip, at x = 8.9 um. Its current comes from the VDD bump at (26.6, 25.0) um, whose
straps lie 14.5 um east of the SRAM's terminal, and runs west on M8. Two extra solves of
the top in run ir-trace-2 split the drop at that terminal. A copy of the level script,
kept outside the repository, set M8 alone, and then M8 and M9 together, to 0.0004 ohm
per square.

.. list-table:: Drop at the completion engine's SRAM, run ir-trace-2 (mV)
   :header-rows: 1

   * - Solve
     - VDD
     - VSS
   * - M8 and M9 from the rules (the check)
     - 12.757
     - 13.133
   * - M8 nearly ideal, M9 from the rules
     - 9.850
     - 6.346
   * - M8 and M9 nearly ideal
     - 9.717
     - 6.147
   * - M8 and M9 at M7's figure (the check before ir-trace-2)
     - 13.193
     - 14.006

M8 carries almost all of the M8 and M9 part on this path (2.91 of 3.04 mV on VDD and
6.79 of 6.99 mV on VSS). At M7's figure that part was 3.48 mV (VDD) and 7.86 mV (VSS).
Scaled by the ratio of the figures, 0.845 on VDD and 0.844 on VSS when weighted by
layer, it becomes 2.94 and 6.63 mV. The worst drop then comes to 12.65 mV (VDD) and
12.78 mV (VSS) by hand, against 12.76 and 13.13 mV from the check. The check falls
by 0.44 and 0.87 mV where the scaling gives 0.54 and 1.23 mV. The scaling assumes that
the current keeps its path. In the west strip the M6 straps also run east to west
beside M8, and the current shares between the layers by their resistance, so a smaller
fall than the scaling's is to be expected. The check's fall lies between no change and
the scaling.

Results
~~~~~~~

Run ir-trace-2 read clean-2's final databases (``stq_top/final.odb`` and
``stq_slice/final.odb``), the power lists of its sign-off runs, its bump list and the
slice's source table, with outputs outside clean-2's folder. The check with the old
script, run first on the same inputs, gave clean-2's figures to the last digit. Every
figure is at 1.25 times the peak power, against 21.0 mV.

.. list-table:: IR drop per instance, clean-2's layout (mV)
   :header-rows: 1

   * - Region
     - Rail
     - M7's figure
     - Rules' figures (ir-trace-2)
     - Change
   * - ``u_slice0``
     - VDD
     - 9.61
     - 8.98
     - -0.62
   * - ``u_slice1``
     - VDD
     - 9.66
     - 9.04
     - -0.62
   * - ``u_slice2``
     - VDD
     - 9.79
     - 9.17
     - -0.63
   * - ``u_slice3``
     - VDD
     - 10.02
     - 9.37
     - -0.65
   * - top
     - VDD
     - 13.19
     - 12.76
     - -0.44
   * - ``u_slice0``
     - VSS
     - 10.45
     - 9.79
     - -0.66
   * - ``u_slice1``
     - VSS
     - 10.38
     - 9.73
     - -0.65
   * - ``u_slice2``
     - VSS
     - 10.24
     - 9.59
     - -0.65
   * - ``u_slice3``
     - VSS
     - 10.84
     - 10.15
     - -0.69
   * - top
     - VSS
     - 14.01
     - 13.13
     - -0.87

The slice grid's share (2.08 mV VDD, 2.79 mV VSS) does not change, since the slice has
no M8 or M9. Every change comes from the top's grid. The slice copies' terminals fall
by 0.62 to 0.69 mV, about twice the 0.30 mV of the uniform-load estimate, because each
copy draws its 32.1 mA at one terminal rather than spread over its outline.

The fault cases ran in the same run. Fed from one VDD bump, the check read the top's
VDD grid at 187.77 mV and failed, as it must. The strap case read 22.692 mV on each rail
and passed, and fed at the west end it read 88.682 mV and failed, as before. The level
script stopped with its error, and the strap case failed, on four spoilt copies of the
extraction rules: the file missing, a row of the M8 table unreadable, the M9 table
missing and one M8 row at 0.009 in place of 0.00844656.

Not checked
~~~~~~~~~~~

* Sign-off's IR check was not run, and its figures for M8 and M9 were not compared
  again. Run ir-trace-1 found that the check's layers matched sign-off's, so the two may
  now differ on M8 and M9.
* The fault case with one VDD bump was not run with M7's figure on clean-2's layout.
* The hand figures are estimates on uniform load and on a fixed current path. They
  bound the change rather than reproduce it.
