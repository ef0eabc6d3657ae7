Verification
============

The design is verified by one self-checking testbench of the top (``tb/``), which
drives only the top's ports and predicts every output from the interface document.
The same bench tests the slice where it stands, through all four instances. It runs
under Verilator from ``signoff``, which also repeats it on the synthesized and the
final netlists, measures its coverage and runs it against drawn mutants.

Testbench
---------

The bench holds an AXI4 host, a flag slave on ``m_axi`` with random stalls and
responses, four transmit-engine models on the descriptor lanes, a completion-event
source and a ring master. Its scoreboard predicts every descriptor on every lane,
every B response, every flag write and every register read over the ring. Orders
that the interface document leaves free are not checked as fixed.

.. list-table:: Runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it covers
   * - ``workload``
     - The peak workload: four doorbells a cycle on evenly spread streams with
       one-descriptor chains, completion requests and events at one a cycle, random
       payloads. Prints ``doorbells_per_cycle`` and ``descriptors_per_cycle`` over a
       2,048-cycle window and gives the activity for power.
   * - ``latency``
     - Isolated in-sequence doorbells on one lane and on all four, W before and
       after AW. Prints the worst ``latency_cycles`` and fails above 12.
   * - ``overflow``
     - Parking overflow and lost streams on every slice, several streams lost at
       once, every LOST bit, every drop counter cleared and counting again, the
       sequence wrap at 2^24.
   * - ``post_race``
     - Posts against chain reads of the same descriptor, queued posts behind a long
       chain with the doorbell in the next beat, partial and sparse strobes.
   * - ``parking``
     - Out-of-order pairs beyond the parking depth, chains that cross the end of
       their ring on rings of 3 to 52 entries, setups against doorbells and
       re-injections, one stream rung every cycle, chains longer than their ring.
   * - ``errors``
     - DECERR, non-INCR bursts, disabled streams, slice ENABLE, unexpected events,
       error responses on ``m_axi``, unknown and read-only registers, hops that
       name no node.
   * - ``core_reset``
     - A core reset alone in a four-beat burst with ``m_axi`` held off and
       completions outstanding, ring accesses during the reset, and an access in
       the first cycle after the counter walk.
   * - ``ring``
     - ``flag_base`` rewritten during full-rate completions, a ring reset alone
       under traffic, an access in the first ring cycle after IDLE, and a header
       sent before any IDLE.
   * - ``random`` (seeds 1 and 2)
     - Mixed traffic with stalls everywhere, narrow bursts, duplicates and late
       doorbells; seed 2 adds W before AW and error responses.
   * - ``backpressure``
     - Low ready on every lane, on ``m_axi`` and on ``cevt``, and long holds on
       each.
   * - ``completion_runs``
     - Events one a cycle in runs of four for lane 0 and then lane 1, with
       ``m_axi`` always ready and each lane's tracking FIFO full beforehand. Fails
       if ``cevt_ready`` falls or a cycle passes without a flag write between the
       first and the last, and prints ``completion_ready_low_cycles`` and
       ``completion_flags_per_cycle``. It checks this one lane pattern and seed,
       without ``m_axi`` stalls.

All runs together take about 5 s of simulation. The figures of the first whole
sign-off run of the slice are 4.000 doorbells and 4.000 descriptors per cycle and a
worst latency of 11 cycles, on the RTL and on both netlists (``gatesim`` repeats the
latency run there and fails above 12).

Coverage and mutants
--------------------

Line and branch coverage of the RTL is above the 90% bar at both levels. The
mutation check draws 30 mutants over all modules and 20 more in control logic.

.. list-table:: Mutants caught
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - ``stq_slice``
     - 26 of 30 (86.7%)
     - 19 of 20
   * - ``stq_top``
     - 29 of 30 (96.7%)
     - 20 of 20

These survivors remain, and each was worked through by hand. None of them changes
an output that the interface document specifies.

.. list-table:: Survivors
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no test sees it
   * - counter SRAM clock gate always on
     - Power only: the reads and writes are still enabled by their own pins.
   * - counter bank also read for a setup
     - Power only: a setup uses none of the read data.
   * - descriptor read register's clock gate open when not issuing
     - The reloaded registers are used only in cycles in which a read issues.
   * - setups treated as doorbells in the re-injection prediction
     - Costs up to three bubbles before the next entry. Order, outcomes and counts
       are unchanged, and no cycle-exact rate is specified for setups.
   * - ring node read-result capture condition inverted
     - The result is taken again a cycle later from the same held address, long
       before the ring side reads it.
   * - post serializer ``pushes == 2`` stuck at 1
     - The wrongly reloaded entry always receives the same data, because no beat
       is taken in the cycle that would change it. This rests on reasoning about
       host timings, not on an exhaustive check.

Known weaknesses
----------------

* The 16-bit saturation of the drop counters is never reached.
* The abandoned ring commit after a core reset occurs only on some seeds, not in
  the listed runs.
* In the workload's window the skid FIFO SRAMs, parking and pool writes are idle,
  because the FIFOs are bypassed at four doorbells a cycle and every beat is a
  doorbell. Their power is therefore not in the peak figure.
* A core reset during an open ring handshake is accepted with either outcome.
* Scan is not exercised by the bench. ``make check-scan`` shifts every chain on
  the stitched netlist.
* The slice's assertions (release queue, tracking FIFO and output overflow, post
  and read bank collision) check from the first reset on. A flag with a declaration
  initializer records that reset, because the reset guard is itself a flop and
  starts at a random value in the top's gate simulation, where the slice runs as
  RTL. The netlists carry no assertions.
