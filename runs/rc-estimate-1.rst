Study rc-estimate-1: the global route's parasitic estimate against extraction
============================================================================

On clean-5's slice, scan shift paths that the global route stage left at +8.0 ps of
hold at FF read +0.2 ps after the detailed route. This study compares, net by net, the
global route's estimate (``estimate_parasitics -global_routing`` with the kit's
per-layer R and C) with the route's extraction (``route.spef``), and fits per-layer
values to the extraction. It reads clean-5's ``global_route.odb``, ``route.odb`` and
``route.spef`` of ``stq_slice`` and writes only into its output folder. The scripts are
in ``runs/rc-estimate-1/`` and run with ``runs/rc-estimate-1/run.sh BUILD OUT`` from
the repository (about 5 minutes at 2 threads). Every figure below is from that run on
clean-5's build.

Two readings tie the study to the flow: on ``route.spef``, with the SDC read after the
parasitics, it gives the route stage's own figures (setup +6.7 ps at SS, hold +0.2 ps
at FF and +5.6 ps at SS), and on the kit's estimate it gives the global route stage's
+8.0 ps of hold at FF.

Net capacitance
---------------

Over 19,981 signal nets the estimate sums to 26.03 pF of wire against 21.08 pF
extracted (the placement estimate gives 21.42 pF). The excess is on short nets:

.. list-table:: Estimated over extracted wire capacitance, signal nets, by the estimate's length
   :header-rows: 1

   * - Length (um)
     - Nets
     - Median ratio
     - Median ratio of the load at FF (pins included)
   * - under 2
     - 7,842
     - 1.97
     - 1.16
   * - 2 to 5
     - 7,181
     - 1.55
     - 1.15
   * - 5 to 10
     - 2,247
     - 1.18
     - 1.07
   * - 10 to 20
     - 1,038
     - 1.09
     - 1.05
   * - over 20
     - 1,673
     - 1.09 to 1.13
     - 1.05 to 1.06

On nets under 2 um the estimate's length is a median 1.81 times the routed length,
while its capacitance per micron is close to the extraction's (0.175 against 0.168
fF/um). Summed over signal nets, the estimate puts 43.3 mm on M2 where the route has
21.6 mm. The cause of the doubled M2 length was inferred from these lengths; the
estimator's code was not read.

Fitted per-layer values
-----------------------

A least-squares fit of the extracted capacitance on the estimate's own length per
layer (R² 0.956, RMS residual 0.53 fF; the even and odd halves of the net list agree
within 0.008 fF/um) and of the extracted resistance on the routed length (R² 1.000):

.. list-table:: Per-layer values, kit against fit on clean-5's slice
   :header-rows: 1

   * - Layer
     - Kit C (fF/um)
     - Fitted C (fF/um)
     - Kit R (ohm/um)
     - Extracted R (ohm/um)
   * - M2
     - 0.185
     - 0.101
     - 46.2
     - 29.9
   * - M3
     - 0.154
     - 0.153
     - 36.3
     - 31.7
   * - M4
     - 0.189
     - 0.180
     - 20.3
     - 17.5
   * - M5
     - 0.172
     - 0.163
     - 19.3
     - 17.8
   * - M6
     - 0.176
     - 0.163
     - 11.9
     - 11.5

The low M2 value stands in for the estimate's excess M2 length. Even so, nets under
2 um keep a median excess of 31%, since no per-layer value corrects a length.

Effect on hold
--------------

.. list-table:: Global route timing of clean-5's slice on three sets of parasitics
   :header-rows: 1

   * - Parasitics
     - Worst hold FF (ps)
     - Hold FF optimism, median / 95th percentile (ps)
     - Worst setup SS (ps)
   * - kit estimate
     - +8.0
     - +1.1 / +10.7
     - -6.4
   * - estimate with the fitted C
     - +7.1
     - 0.0 / +7.2
     - +9.3
   * - extraction
     - +0.2
     - -
     - +6.7

The worst endpoint is set by a net of another kind. ``_01496_`` (from
``u_track.entry_seq[476]_reg/QN`` to ``u_output.buffer_data[46]_reg/SI``) runs 61 um,
56 um of it on M6 with almost no neighbours, and extracts at 0.10 fF/um (6.19 fF, of
which 0.12 fF is coupling) against the kit's 0.176. Its load is 11.75 fF on the
estimate and 7.16 fF extracted, which alone accounts for about 11 ps of the 8.8 ps
error in its slack; the estimated clock tree makes the path 3.6 ps more pessimistic.
With the fitted C the endpoint still reads 8.0 ps optimistic. The next worst endpoints,
also scan inputs, read 6.6 to 10.1 ps optimistic on the kit's values and 6.4 to 8.6 ps
with the fitted C.

Conclusion and what was not measured
------------------------------------

A per-layer correction removes the median error but not the 7 to 9 ps on the worst
hold endpoints, whose extracted capacitance depends on their neighbours. The global
route's hold margin has to cover that error, so the flow's settings are not changed by
this study. It measured one run of one level: the fit was not tried on the top or on
another run, the extraction is one SPEF read at both corners, coupling is counted
grounded as the flow reads it, the placement estimate has no clock nets, and ten
nets with one pin were left out.
