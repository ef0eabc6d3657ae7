Mollendo-STQ design review
==========================

The plan was reviewed before design work began, by working concrete cases through it
from the requirements and the plan alone. Each row gives a case that failed, its
severity, the fix now in the specification or the reason for none, and the bench run or
check that covers it. Rows 1 to 8 come from the first review. Rows 9 to 14 come from a
second review of the same plan. Rows 15 and 16 were found by the protocol models, which
fail on the plan as written. A later change to the architecture is reviewed the same
way, and its findings are added from row 17 on.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Stream A expects 5, and 6 to 21 are parked. 22 finds the buffer full and is
       dropped. 5 then releases 6 to 21, but 23 onward park against the missing 22
       and never leave. After 16 of them the buffer is full for good, and every early
       doorbell of every stream is dropped. A duplicate early doorbell, or a setup
       over parked entries, leaves dead entries too.
     - serious
     - A full-buffer drop sets the stream's lost bit and purges its parked entries.
       Its doorbells are then dropped and counted until a setup, which clears the bit
       and purges again. A duplicate insert is dropped and counted. Lost streams are
       readable over the ring.
     - ``overflow``, and the message model of ``make model`` (every parked entry
       leaves)
   * - 2
     - One-descriptor chains are read from one bank every cycle, and a post to that
       bank keeps losing. A doorbell for the posted descriptor then reads the old one
       and sends it.
     - serious
     - The B of a post follows its pool write, and a doorbell taken after a post's W
       beat sends the posted descriptor. The arbitration rule is that of row 10.
     - ``post_race``
   * - 3
     - A core reset in mid-burst makes the slave forget the burst and pair the host's
       next AW with the old burst's remaining beats. The tracking FIFO is cleared while
       the transmit engine still holds events, which then pop the wrong entries.
     - serious
     - ``core_rst_n`` is the interface reset of ``s_axi``, ``m_axi``, the lanes and
       ``cevt``. The parties on these ports are reset with it, transfers in flight are
       lost, and every valid output is low in reset.
     - ``core_reset`` (reset in a four-beat burst with ``m_axi`` held off and
       completions open on every lane, then an access in the first cycle after the
       walk)
   * - 4
     - ``flag_base`` lives in the ring domain. A ring reset alone clears it while
       flags are still written, to ``16 s`` from address 0, and a 16-bit ring write of
       the 64-bit base is seen half old and half new.
     - serious
     - ``flag_base`` and every register that the core uses are core-domain registers,
       written through the handshake with all bits committed at once. Ring nodes hold
       staging words only.
     - ``ring`` (the base rewritten and a ring reset during full-rate completions,
       every address wholly old or new), and the crossing check of sign-off
   * - 5
     - A parking entry gated by its insert enable cannot be freed, because the write of
       valid = 0 finds its clock off. At power-up gated flops never see the
       synchronous reset.
     - serious
     - Payload registers are gated by their load enable, valid and state flops are not,
       and the synchronous reset is ORed into every gate enable.
     - ``parking`` (24 out-of-order pairs on one slice, no drops), and the four-state
       reset simulation
   * - 6
     - At about 1.3 to 1.6 W/mm\ :sup:`2`, with one source per bump and each rail's
       bumps 70.7 um apart, the top alone drops about 2% at 1.0 times the workload
       power, against 1.0% planned. A slice fed over its M6 straps drops about 0.2%.
     - serious
     - The split is 0.5% for the slice and 1.9% for the top at 1.0 times (2.4% in
       all, which is 3% at 1.25 times). Sources lie over each bump's pad footprint on
       M9, M8 and M9 straps are wide and dense, and the split is checked once against
       the first IR runs with the sum kept.
     - IR check of sign-off at both levels on the first placed databases, and the
       per-instance IR report at 1.25 times
   * - 7
     - The pool SRAM has no write mask. Two 8-byte writes to one descriptor each store
       all 128 bits, and the second stores an undefined first half.
     - moderate
     - A descriptor is written only when all 16 strobe bytes are set and skipped when
       none is. Any other pattern gives SLVERR and is counted.
     - ``post_race`` and ``errors`` (partial and sparse strobes, sent descriptors and
       B checked)
   * - 8
     - The aspect ratio was applied to the core. A core of 142 x 89 um with 1.7 um
       margins gives an outline of 145.4 x 92.4 um, a ratio of 1.57.
     - moderate
     - The outline is 1.6:1, with the margins rounded to the site grid. The first
       synthesis at 16 parking entries gave 141.696 x 88.560 um (core 138.240 x
       84.780 um), and the flow recomputes it from every synthesis.
     - floorplan check in CI on the placed slice (outline ratio and utilization)
   * - 9
     - Stream X has the ring 16 to 21 and chains of 4. The second doorbell should send
       20, 21, 16, 17, but the release queue carries no ring bounds, so the read sends
       20 to 23, of which 22 and 23 belong to another stream. A test whose ring size is
       a multiple of the chain length would not see it.
     - serious
     - Each release-queue entry carries the ring's first and last index, and the read
       index wraps from last to first.
     - ``parking`` (a chain that crosses the end of its ring), and the reference
       model's ring cases
   * - 10
     - Four posts to alternate banks back up behind a chain that reads every cycle.
       Each loses once and waits, so the last post is written one cycle after a
       doorbell written after it has read the old descriptor.
     - serious
     - A post takes its bank in the cycle it reaches the pool and a conflicting read
       stalls one cycle, so posts never queue. The post path is no longer than the
       doorbell path to the pool.
     - ``post_race`` (backed-up posts, then a doorbell for the last one), and the
       read unit's assertion that no read issues against a post to its bank
   * - 11
     - X expects 1 and has 2 parked. Doorbell 1 and a setup of X arrive back to back.
       The search takes 2 out for re-injection in the cycle of the setup, so the purge
       misses it. 2 is parked again, and when the new run rings 1, the old 2 sends
       chain 2 before the GPU rang it, and the real 2 is dropped as late.
     - serious
     - Nothing can come between a doorbell and its re-injected successor. A doorbell
       that may release a parked successor holds admission until the successor has
       entered, so the old 2 is released before the setup takes effect. The pipeline
       model includes setups and purges.
     - ``parking`` (doorbell 1 and a setup back to back while 2 is parked), the runs
       ``no_cancel`` and ``cancel_input`` of ``make model`` as expected
       counterexamples, and the reference model
   * - 12
     - The ring master sends a header in the first ring cycle after ring reset while the
       nodes are still in reset. The word is lost, and a later DATA word can be taken
       as a header, which writes the wrong register, or the master waits for a reply
       that never comes.
     - serious
     - Nodes send BUSY in reset and accept headers only after they have seen IDLE. The
       master waits for IDLE on ``ring_out`` before its first header, and the word
       after a header is always DATA.
     - ``ring`` (a ring reset alone under traffic, then the first access), and the
       reference model's ring cases
   * - 13
     - Three streams of a slice overflow the parking buffer in consecutive cycles. If
       the lost-stream register holds one stream number, the host repairs one and the
       other two stay dead, since no other port reveals them.
     - moderate
     - One sticky lost bit per stream, readable in ``LOST0`` to ``LOST15`` and cleared
       by that stream's setup.
     - ``overflow`` (three lost streams, all read back, each repaired)
   * - 14
     - The slice's IR run holds every M6 strap at its source voltage over its whole
       length, and the top's run stops at the slice's M6 pins, so the drop along M6
       between the top's M7 crossings is counted at neither level. Both runs can pass
       at exactly 2.4% while the real drop is higher.
     - moderate
     - The M7 straps over each slice are fixed at most 20 um apart for each rail, and
       the slice's IR run places its sources only at the M7-to-M6 crossings. The split
       is checked again with the sum kept at 2.4%.
     - IR check of sign-off on the slice with sources at the crossings, and the
       per-instance IR report at 1.25 times. The sources are generated from the top's
       grid (221 crossings a rail in ``signoff/stq_slice.sources.toml``). With them and
       M5 pairs 2.7 um apart the slice drops 0.308% (route-2, sign-off's IR check
       alone), against 0.554% in route-1 fed over whole M6 straps. The top drops
       1.80% (route-top-1), 2.11% in all against 2.4%. Per-instance IR: see the status
       on the clean run below.
   * - 15
     - The plan's forward registers hold the counter word as the compare stage
       computed it. Fill the parking buffer with early doorbells of other streams, set
       X up at 0 and park 1 of X as the last entry. Ring 2 and 0 of X back to back. 2 is
       a full drop and sets the lost bit of X at the result stage, but 0 is compared in
       the same cycle against a forward register that still holds lost = 0, so the
       chain of 0 is released on a lost stream.
     - serious
     - The forward registers carry the counter word as written at the result stage,
       including the lost bit of a full drop. Expect ``FULL_DROPS`` = 1,
       ``LOST_DROPS`` = 1, the lost bit of X set and no chain of X.
     - runs ``plan_as_written`` and ``no_lost_forward`` of ``make model`` as expected
       counterexamples, run ``pipeline`` passing, and ``overflow``
   * - 16
     - The plan's doorbell taken out for re-injection enters the input stage without
       a release-queue credit. With the lane stalled, set X up at 0 and ring 0, 2 and 1
       of X back to back, then in-sequence doorbells of other streams. The credit rule
       admitted every FIFO entry, but the re-injected 2 was not counted, so its release
       is pushed into a full release queue and a chain is lost.
     - serious
     - A re-injected doorbell keeps a release-queue credit. It waits in the
       re-injection register until the credit rule admits it, and no FIFO entry is
       admitted ahead of it. Expect every chain in release order, 2 of X directly
       after 1 of X, and none lost.
     - runs ``plan_as_written`` and ``no_credit`` of ``make model`` as expected
       counterexamples, run ``pipeline`` passing, ``parking`` and ``backpressure``

Cases that held
---------------

These cases were worked through the plan and held: a stream ringing on back-to-back
cycles with two forward registers, an out-of-order pair, a setup followed at once by a
doorbell, the 11-cycle latency count, flag writes of one stream in order under one
AXI ID, one completion event a cycle, 3,371 um\ :sup:`2` of SRAM per slice, the
counter loop at SS (about 240 ps of SRAM output and 450 ps of logic against about
1,040 ps), 50 ps of SRAM hold with about five buffers an input, port budgets that leave
520 to 630 ps at SS, an ingress fan-out of at most 190 um a lane, scan in 8 chains of
600 flops, and about 1,000 free M6 tracks over SRAM B against about 300 nets.

Status on the clean run
-----------------------

Clean run clean-2 signed off both levels (``runs/clean-2.rst``: SIGNOFF PASS at
``stq_slice`` in run signoff-slice-10 and at ``stq_top`` in run signoff-top-10, with
every check of ``make checks`` passing in the same ``make signoff``). The table gives,
for each row's tests, what ran on clean-2's RTL and netlists.

.. list-table:: Tests of the findings on clean-2
   :header-rows: 1
   :widths: 14 86

   * - Rows
     - Status
   * - 1, 2, 3, 4, 5, 7, 9, 10, 11, 12, 13, 16 (bench runs)
     - Every bench run named (``overflow``, ``post_race``, ``core_reset``, ``ring``,
       ``parking``, ``errors``, ``backpressure``) passed in both sign-off runs: on the
       RTL, and in gate simulation of each level's synthesized and final netlists. In
       the top's gate simulation the slices run as RTL; the top's final netlist with
       the slice's final netlist in all four places ran only the ``latency`` run
       (``make check-netlist-latency``, 11 cycles) and the ``workload`` run of the
       power check.
   * - 4 (crossing check)
     - Passed in both sign-off runs.
   * - 5 (four-state reset simulation)
     - Passed in clean-2's ``make checks`` (``make check-xstate``). It reads the RTL
       only.
   * - 6, 14 (IR)
     - Sign-off's IR check passed on the slice (0.319%, sources at the crossings) and
       on the top (1.59%). The per-instance report at 1.25 times passed: slice copies
       at most 10.84 mV and the top's own grid 14.01 mV against 21.0 mV.
   * - 8 (floorplan)
     - The floorplan check passed on clean-2's final databases of both levels
       (outline 1.6000, utilization 53.4%, channels of at most 6.024 um).
   * - 1, 11, 15, 16 (``make model``)
     - Every run gave its expected result in run model-2. The models read no RTL or
       netlist. Run ``plan_as_written`` first failed there, because its parallel
       search met another fault of the plan first, and it now searches on one thread.
