Slice run route-2: clock gates, leaves, M5 straps and the routed repair
=======================================================================

Route-1's whole run left four slice misses (``runs/signoff-slice-1.rst``). Each
has a change in route-2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Miss in route-1
     - Change
   * - pool clock gates' slew, 0.395 ns at the SRAM clock pin
     - The ICGx1 sat west of both pool SRAMs and drove 20 to 29 um of wire over
       them. Gates of SRAM clock pins are now ICGx4, placed beside the pin.
   * - clock-pin slew at TT, 80 ps at 33 output registers
     - The tree builder had dropped their leaf buffers over the pool SRAM column,
       and legalization put them on its west side, 25 to 56 um from their
       registers at the east edge. Leaf buffers more than 15 um from the middle of
       their registers now move there (80 moved).
   * - hold at FF, -2.4 ps on five scan shift endpoints
     - The leaves are balanced to the 98th percentile (core_clk skew at the tree
       stage 26 ps, against 77 ps), and a repair stage on the routed database
       finishes hold and setup with extracted parasitics.
   * - IR, 0.554% on VDD and 0.588% on VSS
     - The worst points were clock buffers on the thin M1 and M2 rails midway
       between M5 pairs 5.4 um apart. The M5 pairs now stand 2.7 um apart.

The outline also grew, because route-1 ended at 54.1% against the 53% target: the
repair allowance is 16% (12.5% gave 54.1% after the tree stage).

.. list-table:: Stage figures of route-2
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - core_clk skew SS (ps)
     - Utilization
   * - tree
     - +13.9
     - +3.4
     - 25.6
     - 52.9%
   * - detailed route
     - -5.2
     - -6.2
     - 34.4
     - 53.1%
   * - routed repair (``eco``), extracted
     - +33.2
     - +4.2
     - 34.3
     - 53.2%

The denser M5 straps cost the router: the first pass left 9,707 violations against
route-1's 7,783, and the route took nine passes. The routed repair then sized one
cell for setup and added 91 hold buffers. Rerouting only their nets left 2,893
violations after the first pass and stopped in the third with ``[ERROR DRT-1231]
Pin u_track.head_status\[27\]_reg/SI does not have access point`` on an untouched
flop beside a new buffer. The stage now routes every signal net again on the
global router's guides.
That rerun took 115 minutes on twelve threads and ended with no router violation.
These are the flow's own figures. Sign-off's slack, clocks, electrical, power
and IR checks were then run alone on route-2 (``--only``, run signoff-slice-2q):

.. list-table::
   :header-rows: 1

   * - Check
     - route-1 (whole run)
     - route-2 (``--only``)
   * - setup / hold
     - +18.1 / -2.4 ps
     - +31.5 / +4.2 ps
   * - clock-pin slew at TT
     - 80 ps
     - 25.3 ps
   * - IR drop
     - 0.554% (whole M6 straps)
     - 0.308% (at the M7 crossings)
   * - power
     - 15.3 mW
     - 15.5 mW
   * - electrical
     - pool gate 0.395 ns
     - 41 data pins at FF, worst ``_22069_/A1`` 0.3283 ns (at most 0.32)

The whole run of route-2 has not been made, so DRC, LVS, equivalence and the rest
are not judged on it yet.
