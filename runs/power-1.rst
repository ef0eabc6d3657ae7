Power per instance
==================

The top's power splits into the four slice instances, the top's own standard cells
and the five SRAMs of the top. Sign-off reports one power figure for each level and
counts every slice instance at the slice's own figure. The project's check
``make check-power-instances`` gives each slice instance its own figure from a
simulation of both final netlists, so that you can see how far the instances differ
and what each SRAM draws beside the specification's figure (Memories section of the
specification).

Running the check
-----------------

The check runs the bench's ``workload`` run (seed 1, core clock at 1.111 ns, ring
clock at 4.0 ns) under Verilator on the top's final netlist with the slice's final
netlist in all four instances. The cells are modelled from the kit's typical Liberty,
the clock gates by the project's latch model and the SRAMs by the project's macro
models. The run must pass the bench and reach 4.0 doorbells and 4.0 descriptors per
cycle. A second run dumps a SAIF over the bench's steady-state window of 2,048 core
cycles and stops at its end, and the check turns the window's toggles and high times
into an activity table with one row for each net of the top and of each slice
instance.

sta then links the top with the slice netlist, reads the top's parasitics and the
slice's parasitics for each instance, reads the functional constraints for their
loads and drivers, and sets the activity on every pin of each net. It reports every
cell's power at the typical corner (TT, 0.7 V, 25 C) with the kit's LVT and SLVT
Liberty and the kit's SRAM Liberty. Each slice instance is reported with its whole
hierarchy, its SRAMs included. Every figure at 1.25 times the peak is the figure at
the peak times 1.25.

The check fails on a missing input, a bench run that does not pass, an activity row or
report line that it cannot read, a net of the activity table that is not in the
netlists, a zero or absent total, a slice instance or the top with less than 95% of its
pins annotated, or a sum of the parts more than 1% from sta's total.

.. code-block:: none

   make check-power-instances          # simulation, activity and power
   make check-power-instances-fault    # the same check on an activity table without u_slice2

Results
-------

Run power-1 read ``build/stq_top/final.v`` with ``build/stq_top/final.spef`` (the top
of patch-top-1) and ``build/stq_slice/final.v`` with ``build/stq_slice/final.spef``
(the slice of route-3). The window ran from 1,289.6 ns to 3,567.0 ns (cycles 1,160 to
3,208) at 4.000 doorbells and 4.000 descriptors per cycle, and the bench passed on the
netlists. 114,870 nets carry activity, which covers 99.0% of the pins of each slice
instance and 99.2% of the top's.

.. list-table:: Power at the peak workload, power-1 (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - 1.0 times
     - 1.25 times
     - Specification
   * - ``u_slice0``, whole hierarchy
     - 15.450
     - 19.312
     -
   * - ``u_slice1``, whole hierarchy
     - 15.544
     - 19.430
     -
   * - ``u_slice2``, whole hierarchy
     - 15.562
     - 19.452
     -
   * - ``u_slice3``, whole hierarchy
     - 15.738
     - 19.673
     -
   * - top's own standard cells
     - 16.968
     - 21.210
     -
   * - ``g_fifo[0].u_fifo.u_sram.u_macro`` (``fakeregfile_64x64``)
     - 0.129
     - 0.161
     - 1.2
   * - ``g_fifo[1].u_fifo.u_sram.u_macro`` (``fakeregfile_64x64``)
     - 0.129
     - 0.161
     - 1.2
   * - ``g_fifo[2].u_fifo.u_sram.u_macro`` (``fakeregfile_64x64``)
     - 0.129
     - 0.161
     - 1.2
   * - ``g_fifo[3].u_fifo.u_sram.u_macro`` (``fakeregfile_64x64``)
     - 0.129
     - 0.161
     - 1.2
   * - ``u_completion_engine.u_sram.u_macro`` (``fakeregfile_128x64``)
     - 4.968
     - 6.210
     - 1.8
   * - Total (sta)
     - 84.740
     - 105.925
     -

The parts sum to 84.745 mW, 0.006% from sta's total. The slice instances lie within
1.9% of each other, and ``u_slice3`` draws the most.

The SRAMs inside the slices draw the same in every instance to within 0.001 mW.

.. list-table:: SRAMs of each slice instance, power-1 (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - SRAM
     - 1.0 times
     - 1.25 times
     - Specification
   * - ``u_matcher.g_bank[0].u_counter.u_macro`` (``fakeregfile_128x64``)
     - 2.741
     - 3.426
     - 1.8
   * - ``u_matcher.g_bank[1].u_counter.u_macro`` (``fakeregfile_128x64``)
     - 2.742
     - 3.427
     - 1.8
   * - ``u_read.g_pool[0].u_pool.u_macro`` (``fakeram_256x128``)
     - 1.340
     - 1.676
     - 2.5
   * - ``u_read.g_pool[1].u_pool.u_macro`` (``fakeram_256x128``)
     - 1.348
     - 1.685
     - 2.5

The counter SRAMs and the completion buffer draw more than the specification's figure,
and the pools and the skid FIFOs draw less. The skid FIFOs draw only their leakage,
because they are bypassed at four doorbells a cycle. Since each SRAM carries at least
its specification figure in the IR run (Power section of the specification), an IR
run takes the larger of the two figures for each SRAM.

Comparison with sign-off
------------------------

Sign-off's power figure for the top is 84.58 mW (signoff-top-6 on patch-top-1), and
power-1 reads 84.74 mW, 0.16 mW (0.19%) more. Sign-off's figure is the top's own
cells at 16.92 mW, the top's SRAMs at 5.51 mW and four times the slice's own figure of
15.54 mW (route-3). Power-1 has the top's cells at 16.97 mW, the top's SRAMs at
5.48 mW and the four slice instances at 62.29 mW together, against 62.14 mW.

The two figures differ for these reasons:

- Sign-off gives every slice instance the one figure of the slice's own run. Power-1
  gives each instance the activity of its own streams and lanes, from 15.45 mW to
  15.74 mW.
- Sign-off's activity for the top comes from a run with the slices as RTL, and the
  slice's from a run with the top as RTL. Power-1 simulates both netlists together.
- Sign-off extracts its own typical parasitics, and power-1 reads the flow's extracted
  parasitics of the final databases.
- Sign-off annotates every pin. In power-1 the read data nets of the SRAMs (378 pins in
  each slice instance, 670 pins at the top) have no activity and count at zero.

What is estimated or left out
-----------------------------

- The SRAM power is the kit's typical-only model of its fake macros, an energy per
  clock edge and per data-pin toggle and 0.129 mW of leakage. It is an estimate, and
  the figures of the other corners are not given.
- Only the typical corner is reported.
- The simulation has zero delay, so glitches are not counted.
- The constraints' clocks are removed before power is computed, because sta would
  otherwise give every pin of a clock network the clock's own rate and ignore the clock
  gates. The loads and drivers of the ports are kept (5 fF and ``BUFx4_ASAP7_75t_L``).
- Verilator's SAIF leaves out the nets driven by the SRAM models' read data, so those
  pins count at zero activity. The cause is not traced.
- Verilator counts each net that is high when the dump starts as toggled once. This
  adds at most one toggle to a net over the 2,048 cycles.
- The skid FIFO SRAMs, parking and pool writes are idle in the window, as the
  verification document's Known weaknesses section says, so their power at a mixed
  workload is not in these figures.
- The activity comes from one seed of one bench run.

Fault case
----------

``make check-power-instances-fault`` removes the 21,031 nets of ``u_slice2`` from
power-1's activity table and runs the check on it without a simulation. The check
fails with ``u_slice2: only 0.0% of its pins have activity``. Without that bar the
instance would have read 4.85 mW from sta's propagated default activity and the total
74.03 mW, with the parts still within 1% of the total.
