Placement 1: both levels at full size
=====================================

Both levels were synthesized, floorplanned and placed at full size on the real
clock (1.111 ns) with the project's flow. The slice placed at 48.4% utilization
on a 141.7 x 88.6 um outline, the top at 80.7% of its core counting the four
slices. Timing was read at SS in the functional mode with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - ``stq_slice``
     - 14,225
     - +12.1
     - 0
     - ``crec_ready`` pin to ``desc_valid_reg``
   * - ``stq_top``
     - 14,060
     - +28.2
     - 0
     - ``desc*_ready`` pin to ``u_sliceN/desc_ready``

The worst slice path ran from the ``crec_ready`` input (555 ps budget) through
the tracking FIFO's pop, a six-bit count and the full compare into the
descriptor lane's valid register::

    Startpoint: crec_ready (input port clocked by core_clk)
    Endpoint: desc_valid_reg (rising edge-triggered flip-flop clocked by core_clk)
                                1057.3   data arrival time
                                1069.4   data required time
                                  12.1   slack (MET)

The top's worst path passed the east pin's ready through one gate into the
slice, which reached the slice at about 630 ps against its 333 ps budget. Two
more faults showed in the netlist: synthesis had merged the per-slice reset
registers into one flop, whose slew (345 ps) broke the 320 ps limit, and the
top's scan ports carried zero delays in the functional mode.

Fixes, in the RTL and constraints (commits 67f07a7 and b8d9c39): the tracking
FIFO judges fullness without the cycle's pop, so ``crec_ready`` no longer
reaches ``desc_valid``; the egress lane is a two-register skid, so the slice's
``desc_ready`` comes from a flop; the per-slice reset registers carry a keep
attribute that synthesis honours; the scan ports take the west budget. After
the parking depth went to 24 entries, the slice placed again at +33.2 ps
(place-2).

Hold was not repaired in these runs, and neither level had a clock tree.
