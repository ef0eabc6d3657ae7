Mollendo-STQ design review
==========================

The plan was reviewed before design work began, by working concrete cases through it
from the requirements and the plan alone. Each row gives a case that failed, its
severity, the fix now in the specification or the reason for none, and the bench run or
check that covers it. Rows 1 to 8 come from the first review. Rows 9 to 14 come from a
second review of the same plan. A later change to the architecture is reviewed the same
way, and its findings are added from row 15 on.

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
     - ``posts``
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
     - ``ring_reset`` and ``ring`` (writes and a reset during full-rate completions,
       every address wholly old or new), and the crossing check of sign-off
   * - 5
     - A parking entry gated by its insert enable cannot be freed, because the write of
       valid = 0 finds its clock off. At power-up gated flops never see the
       synchronous reset.
     - serious
     - Payload registers are gated by their load enable, valid and state flops are not,
       and the synchronous reset is ORed into every gate enable.
     - ``ordering`` (24 out-of-order pairs on one slice, no drops), and the four-state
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
     - ``posts`` and ``errors`` (partial and sparse strobes, sent descriptors and B
       checked)
   * - 8
     - The aspect ratio was applied to the core. A core of 142 x 89 um with 1.7 um
       margins gives an outline of 145.4 x 92.4 um, a ratio of 1.57.
     - moderate
     - The outline is 1.6:1 (about 146.3 x 91.5 um, core 142.9 x 88.1 um), recomputed
       from the first synthesis.
     - floorplan check in CI on the placed slice (outline ratio and utilization)
   * - 9
     - Stream X has the ring 16 to 21 and chains of 4. The second doorbell should send
       20, 21, 16, 17, but the release queue carries no ring bounds, so the read sends
       20 to 23, of which 22 and 23 belong to another stream. A test whose ring size is
       a multiple of the chain length would not see it.
     - serious
     - Each release-queue entry carries the ring's first and last index, and the read
       index wraps from last to first.
     - ``ordering`` (a chain that crosses the end of its ring)
   * - 10
     - Four posts to alternate banks back up behind a chain that reads every cycle.
       Each loses once and waits, so the last post is written one cycle after a
       doorbell written after it has read the old descriptor.
     - serious
     - A post takes its bank in the cycle it reaches the pool and a conflicting read
       stalls one cycle, so posts never queue. The post path is no longer than the
       doorbell path to the pool.
     - ``posts`` (backed-up posts, then a doorbell for the last one), and an assertion
       that no post waits
   * - 11
     - X expects 1 and has 2 parked. Doorbell 1 and a setup of X arrive back to back.
       The search takes 2 out for re-injection in the cycle of the setup, so the purge
       misses it. 2 is parked again, and when the new run rings 1, the old 2 sends
       chain 2 before the GPU rang it, and the real 2 is dropped as late.
     - serious
     - A setup also cancels its stream's doorbells taken out for re-injection. The
       pipeline model includes setups, purges and cancels.
     - ``races``, and the pipeline model of ``make model``
   * - 12
     - The ring master sends a header in the first ring cycle after ring reset while the
       nodes are still in reset. The word is lost, and a later DATA word can be taken
       as a header, which writes the wrong register, or the master waits for a reply
       that never comes.
     - serious
     - Nodes send BUSY in reset and accept headers only after they have seen IDLE. The
       master waits for IDLE on ``ring_out`` before its first header, and the word
       after a header is always DATA.
     - ``ring_reset`` (a header in the first ring cycle after the reset)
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
       per-instance IR report at 1.25 times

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
