Mollendo-STQ specification
==========================

Mollendo-STQ is a stream-triggered communication queue for GPU traffic. GPU kernels
ring doorbells by writing 64-bit words into memory-mapped trigger pages. The block
checks each doorbell against the sequence counter of its stream and releases that
stream's precomputed chain of 128-bit descriptors, in order, to the transmit engine.
Transmit completions come back as events and leave as flag writes to GPU memory. The
block is built in ASAP7 at 900 MHz, and the DPU carries two copies of it, one for each
400G port.

Every port, encoding, register and observable rule is given in the interface document.
This document describes how the block is built and why its sizes are what they are.

Structure
---------

The block is implemented as two levels. The slice ``stq_slice`` is hardened once and
placed four times, and each copy owns 256 of the 1,024 streams. The top ``stq_top``
holds the host interface, the doorbell skid FIFOs, egress retiming, the completion
engine and the first node of the register ring.

.. list-table:: Levels
   :header-rows: 1
   :widths: 10 12 22 14 42

   * - Level
     - Module
     - Instances
     - Own cells (estimate)
     - SRAMs
   * - slice
     - ``stq_slice``
     - ``u_slice0`` (north) to ``u_slice3`` (south)
     - 24,000
     - 2 x ``fakeregfile_128x64`` (stream counters), 2 x ``fakeram_256x128``
       (descriptor pool)
   * - top
     - ``stq_top``
     - one
     - 14,000
     - 4 x ``fakeregfile_64x64`` (doorbell skid FIFOs), 1 x ``fakeregfile_128x64``
       (completion buffer)

As placed, the block holds about 110,000 cells and 21 SRAMs, of which about 38,000
cells are unique. The sign-off levels carry the same names as the modules.

Data flow
---------

The host writes into a 64 KiB window through a write-only AXI4 slave with 256-bit data.
The window holds the trigger pages, the stream table and the four descriptor pools.
Stream ``s`` belongs to slice ``s[1:0]`` as local stream ``s[9:2]``, so the four 64-bit
lanes of an aligned beat in the trigger pages reach four different slices, and lane
``i`` always goes to slice ``i``. Evenly spread streams in the throughput target means
exactly this pattern.

Stream setups travel the same path as doorbells. A setup and the doorbells of its
stream therefore stay in order, and the counter SRAM has a single writer. Descriptor
posts carry two descriptors a beat and are serialized into the post port of the slice
that owns the pool.

In each slice the matcher reads the stream's counter entry, compares the doorbell's
sequence number and either releases the chain, parks the doorbell or drops it. Released
chains wait in the release queue, and the descriptor read sends one descriptor a cycle
on the slice's own lane. Descriptors that request a completion are recorded in the
tracking FIFO. Each completion event pops one record, which the top turns into a
single-beat 128-bit flag write on ``m_axi``.

Slice units
~~~~~~~~~~~

.. list-table:: Slice units
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - input stage
     - Registers every west port (``db_*``, ``post_*``, ``crec_*`` handshake) at the
       edge.
   * - matcher
     - Reads the counter entry (bank = local stream bit 0, address = local stream
       bits 7 to 1), forwards the last two updates over the SRAM read data, compares
       the sequence number, updates the expected sequence and the ring pointer, and
       writes the entry back. Early doorbells go to the parking buffer, and late ones
       are dropped and counted. After each in-sequence update the parking buffer is
       searched for {stream, new expected}, and a hit is re-injected ahead of later
       FIFO entries of that stream.
   * - parking buffer
     - ``PARK_ENTRIES`` entries (16), associative on {local stream, sequence}. It never
       stalls the matcher, because a stalled early doorbell can block the in-sequence
       doorbell behind it. A full buffer drops the early doorbell, sets the stream's
       lost bit and purges the stream's parked entries. An insert whose key is already
       parked is dropped as a duplicate.
   * - lost bits
     - One sticky bit per local stream, held in the counter entry and mirrored in 256
       flops that the ring reads as ``LOST0`` to ``LOST15``. A setup clears the bit.
   * - release queue
     - 8 entries of {stream, sequence, pointer, length, first, last}. A full queue
       stalls the matcher.
   * - descriptor read
     - Reads one descriptor a cycle. The bank is bit 0 of the descriptor index, so a
       chain alternates banks. The next index after ``last`` is ``first``, so a chain
       that crosses the end of its ring wraps inside it.
   * - post arbiter
     - A post takes its pool bank in the cycle it arrives, and a descriptor read of the
       same bank in that cycle stalls for one cycle. Posts never queue.
   * - output
     - ``desc_*`` valid/ready lane with a skid register. A descriptor whose completion
       request bit is set is held while the tracking FIFO is full.
   * - completion tracking
     - 32-entry FIFO of {local stream, sequence}, pushed for every sent descriptor that
       requests a completion. Each event for the slice pops one entry and sends a
       completion record west on ``crec_*``.
   * - ring node
     - ``ring_clk`` stage of the register ring with a handshake to the slice's
       core-domain registers (drop counters, parking occupancy, lost bits, enable).

A setup purges every parked entry of its stream and cancels any parked doorbell of the
stream that a search has already taken out for re-injection. Without the cancel, a
doorbell taken out in the cycle of the setup would be compared after it, parked again
and later released before the GPU had rung it in the new run.

Top units
~~~~~~~~~

.. list-table:: Top units
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - AXI slave and ingress decode
     - Takes AW and W, decodes each beat by window, checks strobes and burst type,
       steers doorbell and setup lanes to the skid FIFOs and serializes posts. Returns
       one B per burst in burst order.
   * - skid FIFOs
     - Four 64-entry FIFOs on ``fakeregfile_64x64``, one beside each slice, bypassed
       when empty.
   * - egress retiming
     - One register stage for each 128-bit lane at the east edge.
   * - event steering
     - Sends each ``cevt`` to the slice named by its lane field.
   * - completion engine
     - Round-robin over the four ``crec_*`` inputs into the 128-entry buffer on
       ``fakeregfile_128x64``, then one single-beat write per record to
       ``flag_base + 16 x stream`` under one AXI ID, so that the flags of a stream are
       written in order.
   * - ring node
     - First node of the ring (hop 0), with ``flag_base`` and the top's error counters
       as core-domain registers.
   * - reset synchronizers
     - One two-flop synchronizer for each reset pin, and one register per slice and
       domain that drives the slice's reset.

The ring runs from ``ring_in`` to the top node, then through ``u_slice0`` to
``u_slice3``, and leaves on ``ring_out``.

Rates
~~~~~

One W beat of four doorbells is taken every cycle. Each slice matches one doorbell and
sends one descriptor a cycle, so with one-descriptor chains the block runs at four
doorbells and four descriptors a cycle. Longer chains back up through the release queue
and the skid FIFO to ``s_axi_wready``. One completion event a cycle gives one record
and one flag write a cycle. A stalled ``m_axi`` fills the completion buffer, which
stalls the records, the tracking FIFOs and then ``cevt_ready``.

Pipeline and latency
--------------------

The latency bound is 12 core cycles from the west pins to the east pins, for an
in-sequence doorbell without contention. Cycle 0 is the cycle in which the W beat is
valid and accepted at the west pins. Each row gives the register that holds the
doorbell at the end of that cycle.

.. list-table:: Doorbell pipeline
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Register or stage
   * - 1
     - top input (AW and W)
   * - 2
     - ingress decode
   * - 3
     - skid FIFO write stage beside slice ``i``
   * - 4
     - skid FIFO output (bypass when empty)
   * - 5
     - slice input, which drives the counter SRAM read address
   * - 6
     - counter SRAM output, compare, update and forward select
   * - 7
     - matcher result, which drives the pool SRAM address through the release-queue
       bypass
   * - 8
     - pool SRAM output and bank select
   * - 9
     - descriptor register
   * - 10
     - slice output register at the slice's east pins
   * - 11
     - top egress register at the top's east pins

The plan uses 11 cycles. The spare cycle under the bound is kept for timing closure and
is given up only by a change that passes review.

A post must reach its pool no later than a doorbell that the host writes after it. The
post path, from the acceptance of the W beat to the cycle in which the write is
presented to the pool SRAM, must therefore not be longer than the 7 cycles that the
doorbell path takes to present its pool read address. A beat with two descriptors
holds ``s_axi_wready`` low for one cycle after it, which covers the serializer's second
cycle. Because the post then wins the bank in that cycle, the doorbell reads the new
descriptor.

Counter loop
~~~~~~~~~~~~

A stream that rings on back-to-back cycles must see its updated counter in the next
cycle. The loop runs from the forward register through the bypass select, the sequence
compare and the update back to the forward register, and it must close in one cycle.
Two forward registers cover the two updates that are not yet readable from the SRAM,
because an update is written in the cycle after its compare and a read of the same
address in the write cycle returns the old data. The logic is placed beside the two
counter SRAMs, whose pins face west to the matcher.

Sequencing protocol check
~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencing protocol is model-checked in Murphi, and ``make model`` runs the two
models outside CI. The message model has two streams,
three sequence numbers and two parking entries, with setups, drops, duplicates and lost
streams, and an unexpected message in a state is an error. The pipeline model follows
the matcher cycle by cycle with the counter read latency, both forward registers, a
parking insert against a search of the same key in one cycle, re-injection, setups with
their purge and cancel, and the release-queue stall. Both check order, that no release
is lost or repeated, that every parked entry eventually leaves, and that the models
cannot deadlock. The state counts, run times and any counterexample are entered here
once the models have run, together with what each model leaves out.

Clocks, modes and resets
------------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 18 18 50

   * - Clock
     - Functional period
     - Scan shift period
     - Domain
   * - ``core_clk``
     - 1.111 ns (900 MHz)
     - 10.0 ns
     - everything but the ring nodes
   * - ``ring_clk``
     - 4.000 ns (250 MHz)
     - 10.0 ns
     - ring nodes, asynchronous to ``core_clk``

The block has two modes. In ``func`` both clocks run at their functional periods and
``scan_en`` is 0. In ``scan`` (shift) both clock ports run at 10.0 ns with ``scan_en``
held at 1. Setup uncertainty is 33 ps and hold uncertainty 8 ps in both modes, with 5%
OCV. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF.

The only crossings are the ring-to-core register handshake (a four-phase request and
acknowledge with two-flop synchronizers both ways, and a 64-bit data word that is
stable while the request is seen), the synchronized copy of the core-ready flag in the
ring domain, the synchronized copy of the ring reset in the core domain, and the two
reset synchronizers.

Resets
~~~~~~

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins. Each
passes through a two-flop synchronizer in its own domain. The synchronizer flops have
no reset pin, so the reset is asserted two clock edges after the pin falls and released
two edges after it rises, and the clock must run while the pin is low. The top
registers each synchronized reset once for each slice, so at the slice level both
resets are synchronous inputs that follow the top's by one cycle. Every flop has a
synchronous reset or none, because the ASAP7 scan flop has no asynchronous reset.

``core_rst_n`` is also the interface reset (ARESETn) of ``s_axi``, ``m_axi``, the
descriptor lanes and ``cevt``. The host interface, the flag slave and the transmit
engine are reset with it, and transfers in flight on those ports are lost.

Each domain can be reset alone.

A core reset alone clears every core-domain flop. After the release, each slice runs a
counter initialization walk of 128 cycles, with both counter banks in parallel, that
writes every stream as disabled. From the assertion of the reset to the end of the walk
in every slice, no core port accepts a transfer and every valid output is low. The
descriptor pools are SRAMs and keep their contents, and ``flag_base`` returns to 0, so
you must write it again before completions are expected. The ring keeps running. A ring
access to a core-domain register made during the reset or the walk completes at once
with the error bit set and has no effect, and an access already open in the handshake
when the reset arrives is abandoned and completes with the error bit set.

A ring reset alone sets every ring node to send BUSY and clears the ring-domain staging
registers. The core keeps running and every register that the core uses keeps its
value, because all of them (``flag_base`` included) are core-domain registers. A write
commits all bits of a register at once in the core domain. A handshake that is open
when the ring reset arrives is cleared on both sides by the synchronized copy of the
ring reset, and the access it carried has taken effect entirely or not at all. After
the release, a node accepts headers only once it has seen an IDLE word, so a header
sent too early is lost or comes back unserved, and is never misread.

The interface document lists what every port does while each domain is in reset.

Clock gating
------------

Clock gating is used throughout, through one wrapper ``stq_clock_gate`` over the kit's
``ICGx1_ASAP7_75t_L``, with ``scan_en`` as its test enable. The payload registers of
every pipeline stage and each parking entry are gated by their load enable, and each
SRAM clock by its access enable. Valid and state flops are not gated by their load
enable, because a gated valid bit would never be cleared. The domain's synchronous reset
is ORed into every gate enable so that the reset reaches every gated flop.

Test
----

The block has full scan. Flops are mapped to ``DFFHQN`` and swapped for ``SDFH`` by the
project's OpenDB script after placement, then stitched in placement order. A chain
holds flops of one domain only and at most 600 flops, and never ends on the first stage
of a synchronizer. Scan ports are present in the RTL on the west edge.

Each slice has 8 core chains and 1 ring chain, and the top has 7 core chains and 1
ring chain of its own, 44 chains in all. The integration notes give their port bits.

In the RTL the slices' ``scan_out`` and the top's own ``scan_out`` bits are tied to 0,
and the slice ``scan_in`` ports are unread, because the chains are inserted after
placement.

Memories
--------

Every SRAM is reached through a wrapper. The kit's 1R1W register files have a
simulation model with the wrong ports, so each of the three macro types has its own
model, written from its Liberty and LEF pins. SRAM timing is typical-only, so every
SRAM arc carries a 10% derate, and every figure that depends on it is an estimate.

.. list-table:: Memories
   :header-rows: 1
   :widths: 18 18 14 10 22 18

   * - Wrapper
     - Macro
     - Size (um)
     - Count
     - Use
     - Power, one access a cycle (estimate)
   * - ``stq_sram_128x64``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 2 per slice, 1 in top
     - stream counters, completion buffer
     - 1.8 mW
   * - ``stq_sram_256x128``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 2 per slice
     - descriptor pool
     - 2.5 mW
   * - ``stq_sram_64x64``
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 4 in top
     - doorbell skid FIFOs
     - 1.2 mW

All three have a read latency of one cycle. In a 1R1W wrapper a read and a write of
the same address in one cycle return the old data, and both macro clocks are the same
gated core clock. The single-port pool returns no defined read data in a write cycle.
The pool macro has no write mask, so a descriptor is written only as a whole.

Sizes
-----

The size parameter is ``PARK_ENTRIES``, the depth of the parking buffer in each slice.
It is planned at 16 and accepted from 8 to 24, and throughput does not depend on it.
After the first synthesis it is set to the value that brings the slice nearest 24,000
cells. The cell counts of the first synthesis and the value chosen are entered here
from that run.

Floorplan
---------

Slice
~~~~~

The slice outline is a rectangle whose width is 1.6 times its height, with a margin of
1.7 um from outline to core on each side for the block ring. Utilization is counted as
cells, taps and SRAMs over the core area. With about 3,300 um\ :sup:`2` of cells after
scan and repair (estimate) and 3,371 um\ :sup:`2` of SRAM, 53% utilization needs a core
of 12,590 um\ :sup:`2`. Solving (1.6 H - 3.4)(H - 3.4) = 12,590 for the outline height
H gives an outline of 146.3 x 91.5 um and a core of 142.9 x 88.1 um. The core height
stays above the 84.0 um height of ``fakeram_256x128``, which sets the least core
height. The outline is recomputed from the first synthesis.

The slice routes on M1 to M6. From west to east it contains:

#. input registers and the ring node
#. matcher and parking buffer
#. the two counter SRAMs stacked in one column, pins facing west to the matcher
#. release queue and pool control
#. descriptor SRAM A mirrored (pins east) and SRAM B unmirrored (pins west), facing
   each other across a pool channel that holds the bank select and the descriptor
   register
#. output registers and completion tracking in a strip at the east edge

The descriptor lane, the completion-record path and the tracking push cross SRAM B on
M6. The SRAMs block M1 to M4, so over the 84.0 um of SRAM B there are 1,312 M6 tracks,
of which about 1,000 remain after the power straps, against about 300 nets.

.. list-table:: Slice pins
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - west
     - ``db_*``, ``post_*``, ``crec_*``, ``ring_in``, ``ring_out``, ``core_rst_n``,
       ``ring_rst_n``, ``scan_*``, ``core_clk``, ``ring_clk``
   * - east
     - ``desc_*``, ``cevt_*``

Top
~~~

The four slices are stacked from north (``u_slice0``) to south (``u_slice3``), all in
R0 so that their pins keep their edges, with plain channels of at most 12 um between
them (6 um planned). The west strip holds skid FIFO ``i`` beside slice ``i``, the AXI
slave and ingress decode at the middle, the completion engine and its buffer near the
``m_axi`` pins, and the ring node. The east strip holds egress lane ``i`` beside slice
``i`` and the event steering at the middle. The top routes on M1 to M7, and M8 and M9
carry power only.

Four slices of 91.5 um with three 6 um channels take 384 um, so the die is about
200 x 390 um (estimate), with the strips sharing the width beside the 146.3 um slices.
The die is recomputed from the first placement of the top.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - west
     - ``s_axi_*``, ``m_axi_*``, ``ring_in``, ``ring_out``, ``core_clk``,
       ``ring_clk``, ``core_rst_n``, ``ring_rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``
   * - east
     - ``descN_*`` beside slice ``N``, ``cevt_*`` at the middle

Power
-----

VDD and VSS bumps alternate on a 50 um pitch over the whole top outline and are the
supply sources at the top, so each rail's bumps lie 70.7 um apart on the diagonal. On a
200 x 390 um die this gives 32 bumps, 16 for each rail (estimate). The top's power
sources are points over each bump's pad footprint on M9.

The top grid is M9 and M8 under the bumps, as wide and dense straps, and M7 over the
slices and strips. The slice grid is M1 and M2 rails with M5 and M6 straps, and its
supply pins are its M6 straps. The grid is sized for IR at the first full pass and then
kept while timing closes.

The requirement allows a static drop of 3% of 0.7 V per rail at 1.25 times the peak
workload's power. IR is signed off at the workload's own power, where the same limit
is 3% / 1.25 = 2.4%. The drops of the two levels add, so the 2.4% is split into 0.5% for
the slice and 1.9% for the top (3.5 mV and 13.3 mV). A slice fed over its M6 straps
drops little, and most of the drop lies in the M9 between bumps. The split is checked
once against the first IR runs at both levels, with the sum kept at 2.4%. Each SRAM
carries at least its power from the memories table in the IR run.

The slice's supply pins are whole M6 straps, but current enters them only where the
top's M7 straps cross them, and neither an IR run of the slice with ideal straps nor an
IR run of the top, which stops at the slice's pins, would count the drop along M6
between crossings. The M7 straps over each slice are therefore placed at fixed
positions, at most 20 um apart for each rail, written the same in the slice's and the
top's grid scripts. The slice's IR run places its sources only at these M7-to-M6
crossings, so that its 0.5% includes the M6 part. With uniform load the worst point
lies midway between two crossings, where the M6 part is i r p\ :sup:`2` / 8 for a
current i per unit length of strap, a strap resistance r per unit length and a
crossing pitch p. For 1.5 W/mm\ :sup:`2`, M6 straps 0.288 um wide on a 5.4 um pitch per
rail (about 1.3 ohm/um from the kit's M6 resistance) and p = 20 um, this is about
0.8 mV (0.11%) per rail (estimate). The IR figures of both levels with these sources
are entered here from their first runs.

Vt
--

LVT is the base for flops, clock trees and most logic. SLVT is allowed on at most 32%
of the cells in each slice and in the top, and RVT is allowed anywhere.

Budgets and margins
-------------------

Every figure below that depends on SRAM timing rests on the typical-only model and is
an estimate.

Latency. The pipeline uses 11 of the 12 cycles allowed.

Counter loop. The path from the counter SRAM output through the forward select, the
compare and the update to the forward register has about 1,040 ps at SS, which is the
1,111 ps period less 33 ps of uncertainty and the capture flop's setup. The SRAM
clock-to-output takes about 240 ps and the logic about 450 ps (estimate).

Ports. The interface delays leave 1,111 ps - 445 ps - 33 ps = 633 ps inside the top on
the west AXI ports and 1,111 ps - 555 ps - 33 ps = 523 ps on the descriptor lanes, so
every top port lands on or leaves from a register with 520 to 630 ps at SS. The ring
ports have 1.6 ns at a 4 ns period. Every slice port is registered inside the slice.
A slice input that a top register beside the slice drives is given 0.333 ns outside the
slice, for that register's clock-to-output and a route across the strip or channel. A
slice output, or an input that passes top logic first, is given 0.555 ns. The slice's
ring ports are given 2.2 ns of the ring period.

Ingress fan-out. The decode sits at the middle of the west strip and writes the skid
FIFO beside each slice in the next cycle. The farthest FIFO, beside ``u_slice0`` or
``u_slice3``, is at most about 190 um away, which a repeated route covers well inside
one period (estimate).

SRAM hold. The SRAM inputs need about 50 ps of hold at FF, which takes about five
buffers on each input beside the macro (estimate).

Scan. Eight core chains of at most 600 flops hold 4,800 core flops per slice. The flop
counts of the first synthesis are entered here from that run.

Routing over SRAM B. About 1,000 free M6 tracks carry about 300 nets.
