First synthesis and the parking depth
=====================================

The slice was synthesized flat with the project's Yosys script (LVT at SS,
ABC mapped for delay at 1,111 ps, no adder map) at the planned 16 parking
entries, and again at 24 after the count came in well under the plan's
estimate of 24,000 cells.

.. list-table::
   :header-rows: 1

   * - Level
     - ``PARK_ENTRIES``
     - Cells
     - Flops
     - Cell area (um2, SRAMs excluded)
   * - ``stq_slice``
     - 16
     - 14,106
     - 4,093
     - 2,215
   * - ``stq_slice``
     - 24
     - 15,486
     - 4,381
     - 2,377
   * - ``stq_top`` (slices as hardened blocks)
     - (none)
     - 12,454
     - 3,374
     - 1,790

The accepted range is 8 to 24 entries, and 24 comes nearest the estimate, so
``PARK_ENTRIES`` is 24. Each parking entry costs about 170 cells. The slice
stays near 15,500 cells, which is 65% of the estimate. Nothing was added to
reach the estimate: the parking depth is the only parameter that moves size,
and it is at the top of its accepted range. The sign-off size limit (1.5 times
48,000 cells) is far from binding.
