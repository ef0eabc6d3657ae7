Slice run route-3: the local repair stage after route-2
========================================================

Route-2's whole sign-off run (``signoff run signoff/stq_slice.toml -j 8``, output
``signoff-slice-2``, flow 7411a06) passed 26 checks, among them DRC, LVS,
equivalence, gatesim, bench, coverage, mutants, slack, clocks, power and IR, and left
two open:

- ``electrical``: ``slew/func/FF: 41 pins over; worst _22069_/A1 0.3283 ns (at most
  0.32)``, the same in the scan mode. All 41 pins hang on one net, ``net622``, which a
  BUFx10 (``place622``) drives into 101 pins. The flow's route stage read no slew
  violation there; the routed repair stage's full reroute lengthened the net.
  Swapping the driver for its SLVT twin (same footprint, no new routing) took the
  worst pin only to 0.3256 ns, so the net has to be split.
- ``record``: no row yet in ``runs/signoff.csv``.

Route-3 takes route-2's routed repair database (``eco.odb``) through the new local
repair stage (``touchup``, flow 6b8d90d): slew is repaired with a 5% margin, which
splits ``net622`` with one buffer, and hold with the 6 ps repair margin adds 19 hold
buffers. The first attempt rerouted only the 4,825 nets of the changed cells and of
every cell within 3 um of them; the detailed router stopped in its third pass with
``[ERROR DRT-1231] Pin u_park.entry_seq\[53\]_reg/SE does not have access point``,
after 47 minutes. The stage now routes the level again on its guides, as the eco
stage does: 21,001 nets, 0 router violations, 2 hours with the top's router running
beside it.

.. list-table:: Flow figures of route-3 (extracted parasitics, flow's own timer)
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - core_clk skew SS (ps)
     - Slew violations
     - Cells
     - Utilization
   * - route-2, routed repair (``eco``)
     - +33.2
     - +4.2
     - 34.3
     - 41 pins (FF)
     - 20,361
     - 53.2%
   * - route-3, local repair (``touchup``)
     - +27.8
     - +1.6
     - 34.6
     - 0
     - 20,381
     - 53.2%

Whole sign-off run
------------------

``signoff run signoff/stq_slice.toml --record -j 4`` on route-3 (output
``build/signoff/stq_slice``) ended with ``SIGNOFF PASS stq_slice: 27 passed; not
applicable: frozen, antenna, rebuilt, levels, goals, faults, record``. It took 18
minutes beside the top's routed repair. Its figures are the slice's row in
``runs/signoff.csv``. Tool lines:

- ``slack setup/func/SS | 0.027772 ns (at least 0), u_park.entry_valid[4]_reg/QN to
  u_matcher.g_bank[0].u_counter.u_clock_gate.u_icg/ENA``
- ``slack hold/func/FF | 0.004424 ns (at least 0), cevt_status[0] to
  u_track.spare_status[0]_reg/D``
- ``electrical slew/func/FF | 0 pins over; worst _20516_/B1 0.229 ns (at most 0.32)``
- ``clocks slew/func/TT | 25.107 ps (at most 60)``; ``port_skew/func/SS/core_clk |
  0.018449 ns (at most 0.05555) ... 0 of 544 port registers over``
- ``ir drop/VDD | 0.23557 % (at most 0.5)``; ``ir drop/VSS | 0.30843 % (at most 0.5)``,
  fed at the top's M7 crossings
- ``power_mw=15.536``, ``cell_area_um2=3261.3``, ``bench_latency_cycles=11``

Hold at FF clears by 4.4 ps. Flat timing of the top with route-1's slice read hold
inside the slice up to 6 ps worse than the slice alone (check_flat_timing in
``signoff/pending``), so this margin may not hold in the flat run; the top's own
whole run on route-3's views has not been made yet.
