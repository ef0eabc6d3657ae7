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
     - Own cells (first synthesis)
     - SRAMs
   * - slice
     - ``stq_slice``
     - ``u_slice0`` (north) to ``u_slice3`` (south)
     - 15,486
     - 2 x ``fakeregfile_128x64`` (stream counters), 2 x ``fakeram_256x128``
       (descriptor pool)
   * - top
     - ``stq_top``
     - one
     - 12,454
     - 4 x ``fakeregfile_64x64`` (doorbell skid FIFOs), 1 x ``fakeregfile_128x64``
       (completion buffer)

The cell counts come from the first synthesis (runs/synthesis.rst), the slice at
``PARK_ENTRIES`` = 24. The plan estimated 24,000 cells for the slice and 14,000 for
the top. The top count was taken before the egress lanes gained their skid registers,
which add about 2,300 cells. The block holds about 75,000 cells and 21 SRAMs, of which
about 28,000 cells are unique. The sign-off levels carry the same names as the modules.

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
       edge and registers both resets once more. ``db_ready`` is a flop, and one
       skid entry catches the doorbell that arrives behind it. The re-injection
       register sits here too. A FIFO entry is admitted to the input register
       (stage 5) only under the credit rule below.
   * - matcher
     - Reads the counter entry (bank = local stream bit 0, address = local stream
       bits 7 to 1), forwards the last two results over the SRAM read data, compares
       the sequence number at stage 6, and resolves the decision at stage 7. The
       entry is written back only on a setup, a release or a full drop. The slice's
       ``ENABLE`` is sampled at stage 6.
   * - parking buffer
     - ``PARK_ENTRIES`` entries (24), associative on {local stream, sequence}. It never
       stalls the matcher, because a stalled early doorbell can block the in-sequence
       doorbell behind it. A full buffer drops the early doorbell, sets the stream's
       lost bit and purges the stream's parked entries. An insert whose key is already
       parked is dropped as a duplicate. ``PARK_OCCUPANCY`` is a count of the valid
       entries made when it is read.
   * - lost bits
     - One sticky bit per local stream, held in the counter entry and mirrored in 256
       flops that the ring reads as ``LOST0`` to ``LOST15``. A core reset and the
       stream's setup clear the bit.
   * - release queue
     - 8 entries of {stream, sequence, pointer, length, first, last}. The credit rule
       keeps it from filling, so the matcher never stalls between stages.
   * - descriptor read
     - Reads one descriptor a cycle, taking the current chain first, then the queue
       head, then the stage-7 result through the bypass while the queue is empty. A
       read issues only while fewer than 4 descriptors are outstanding in the output
       registers and no post uses its bank in that cycle. The bank is bit 0 of the
       descriptor index, so a chain alternates banks. The next index after ``last``
       is ``first``, so a chain that crosses the end of its ring wraps inside it.
   * - post arbiter
     - A post writes its bank one cycle after ``post_valid`` is taken and always has
       priority over a read of that bank, so posts never queue. ``post_done`` pulses
       one cycle after the write.
   * - output
     - Three descriptor registers (stage 9) and the output register (stage 10) on the
       ``desc_*`` lane. ``desc_valid`` is held low for a descriptor whose completion
       request bit is set while the tracking FIFO is full, judged without the pop of
       the same cycle, which keeps ``crec_ready`` off the path to ``desc_valid``.
   * - completion tracking
     - 32-entry FIFO of {local stream, sequence}, pushed for every sent descriptor that
       requests a completion. Events are held in a head register and one spare, and
       ``cevt_ready`` is low while the spare is occupied. Each event pops one entry
       and sends a completion record west on ``crec_*``.
   * - ring node
     - ``ring_clk`` stage of the register ring with a handshake to the slice's
       core-domain registers (drop counters, parking occupancy, lost bits, enable).
       A register write wins over a counter event in the same cycle.

Credit rule. An entry is admitted to the input stage only while the release-queue
count plus the valid entries in stages 5, 6 and 7 is less than 8. Every entry that
can release a chain therefore owns a place in the release queue before it is
compared, and a re-injected doorbell is admitted under the same rule.

Re-injection by prediction. A doorbell in the input stage predicts a possible hit by
comparing its stream and the low 4 bits of its sequence number plus one against the
parked entries and the two doorbells ahead of it that may still park. A predicted
doorbell holds admission of new entries while it is in stages 5, 6 and 7, and the
re-injection register holds the taken-out doorbell after that until the credit rule
admits it. Nothing can therefore come between a doorbell and its re-injected
successor, and a setup of the stream takes effect either before the doorbell or after
the successor. The cost is 3 bubbles for each predicted doorbell, false predictions
included, and 4 cycles for each re-injection.

Top units
~~~~~~~~~

.. list-table:: Top units
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - AXI slave and ingress decode
     - Takes AW into a 4-entry queue and W behind it, decodes each beat by window,
       checks strobes and burst type, steers doorbell and setup lanes to the skid
       FIFOs and serializes posts. Counts the beats that accepted AW requests cover
       and raises ``s_axi_wready`` only for a beat whose AW is at least 2 cycles old.
   * - write response
     - Queues one B per burst, in burst order, in 8 entries ahead of the B register.
       Each B is marked with the post counts of every slice at its end and leaves once
       the ``post_done`` counts have reached them.
   * - skid FIFOs
     - Four 64-entry FIFOs on ``fakeregfile_64x64``, one beside each slice, bypassed
       when empty.
   * - egress retiming
     - A two-register skid for each 128-bit lane at the east edge. The output
       register drives the pins, and the slice's ``desc_ready`` comes from the skid
       register's state, not from the east pin. The skid register loads every beat
       taken in and counts only while it is marked full, so its clock gate's enable
       does not depend on the east pin's ready either.
   * - event steering
     - Registers ``cevt`` and sends each event to the slice named by its lane field
       through one 4-entry queue that all slices share.
   * - completion engine
     - Takes each slice's record into a one-record hold register, and pops one hold
       register a cycle round-robin, starting after the slice popped last, into the
       128-entry buffer on ``fakeregfile_128x64``. The grant is computed over the
       hold registers of the next cycle and registered as that cycle's pop, and
       ``crec_ready`` is high while the slice's hold register will be empty or
       popped, so no cycle is granted to a slice without a record while another
       slice has one. Then one single-beat write per record goes to
       ``flag_base + 16 x stream`` under one AXI ID, so that the flags of a stream are
       written in order. AW and W of a record are loaded together, and the next
       record is loaded only when both were taken.
   * - ring node
     - First node of the ring (hop 0), with ``flag_base`` and the top's error counters
       as core-domain registers.
   * - reset synchronizers
     - One two-flop synchronizer for each reset pin, and one register per slice and
       domain that drives the slice's reset. The per-slice registers are kept apart
       in synthesis, because each is placed beside its own slice.
   * - readiness
     - One sticky bit per slice records its first ``db_ready``. The core-ready flag
       rises in the cycle after the last bit is set, and the host, event and top ring
       accesses open one cycle later.

The ring runs from ``ring_in`` to the top node, then through ``u_slice0`` to
``u_slice3``, and leaves on ``ring_out``.

Rates
~~~~~

One W beat of four doorbells is taken every cycle, provided the host issues AW ahead
of W. Each slice matches one doorbell and sends one descriptor a cycle, so with
one-descriptor chains the block runs at four doorbells and four descriptors a cycle.
A doorbell whose successor may be parked costs 3 bubbles, and each re-injection 4
cycles. Longer chains back up through the release queue and the skid FIFO to
``s_axi_wready``. One completion event a cycle gives one record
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
serializer hands a post to the slice's post port at least one cycle before the FIFO
entry of any beat taken after it reaches ``db_*``, and the post writes its bank one
cycle after the slice takes it, with priority over any read of that bank. The doorbell
path to the pool read is longer, so the doorbell reads the new descriptor. A beat with
two descriptors keeps any beat from being taken two cycles after it, which gives the
serializer the cycle for its second post.

Counter loop
~~~~~~~~~~~~

A stream that rings on back-to-back cycles must see its updated counter in the next
cycle. The loop runs from the forward register through the bypass select, the sequence
compare and the update back to the forward register, and it must close in one cycle.
Two forward registers cover the two updates that are not yet readable from the SRAM,
because an update is written in the cycle after its compare and a read of the same
address in the write cycle returns the old data. The forward registers carry the
counter word as it is written at the result stage, including the lost bit that a full
drop sets there, because the early-doorbell check against the parking buffer is made
at the result stage. The logic is placed beside the two counter SRAMs, whose pins face
west to the matcher.

Sequencing protocol rules
~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencing protocol is model-checked in Murphi, and ``make model`` runs the models
outside CI. The protocol models document gives the models, their sizes and the
results. The pipeline model passes with the rules below in its ``pipeline`` run. The
plan as first written fails in the runs ``plan_as_written``, ``no_credit`` and
``no_lost_forward``, which are kept as expected counterexamples. The slice follows
these rules:

#. The forward registers carry the counter word as written at the result stage,
   including the lost bit of a full drop.
#. An entry is admitted to the input stage only while the release-queue count plus the
   valid entries in stages 5, 6 and 7 is less than 8, so a release never waits at the
   result stage.
#. A doorbell taken out for re-injection keeps its release-queue credit. It waits in
   the re-injection register until the credit rule admits it, and no FIFO entry is
   admitted ahead of it.
#. A setup precedes or purges every parked doorbell of its stream. A parked doorbell
   is either released before the setup takes effect or purged by it, and is never
   judged after the setup. The slice achieves this by letting nothing come between
   a doorbell and its re-injected successor.
#. Purged entries are counted nowhere. ``FULL_DROPS`` counts only the arriving
   doorbell, and the lost bit is the report of the purge.
#. A full drop purges only parked entries.
#. Clearing the slice's ``ENABLE`` purges nothing. A doorbell dropped while the slice
   is disabled must be rung again, or its stream set up again, before its parked
   successors can leave.
#. The parking buffer is searched only after an in-sequence release, for {stream,
   new expected}.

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
registers each synchronized reset once for each slice, and the slice registers it once
more, so the slice's logic follows the top's by two cycles. The per-slice registers
in the top are kept apart in synthesis, because one merged flop driving four slices
breaks its slew limit. Every flop has a synchronous reset or none, because the ASAP7
scan flop has no asynchronous reset.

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
with the error bit set and has no effect. The top keeps its core-ready flag low until
every slice has raised ``db_ready``, and each slice serves ring accesses only after its
own walk. An access already open in the handshake when the reset arrives is served or
abandoned, and the outcome is free in a few ``ring_clk`` cycles around the reset and
around the end of the walk, as the section Where requests meet of the Mollendo-STQ
interface gives.

A ring reset alone sets every ring node to send BUSY and clears the ring-domain staging
registers. The core keeps running and every register that the core uses keeps its
value, because all of them (``flag_base`` included) are core-domain registers. A write
commits all bits of a register at once in the core domain. A handshake that is open
when the ring reset arrives is cleared on both sides by the synchronized copy of the
ring reset, and the access it carried has taken effect entirely or not at all. After
the release, a node acts on headers only once it has seen an IDLE word on its own
``ring_in``, so a DATA word is never misread as a header. The outcome of a header sent
too early is given in the section Where requests meet of the Mollendo-STQ interface.

The interface document lists what every port does while each domain is in reset.

Clock gating
------------

Clock gating is used throughout, through one wrapper ``stq_clock_gate`` over the kit's
``ICGx1_ASAP7_75t_L``, with ``scan_en`` as its test enable. The flow sizes the gates of
SRAM clocks up to ``ICGx4_ASAP7_75t_L``. The payload registers of
every pipeline stage and each parking entry are gated by their load enable, and each
SRAM clock by its access enable. Valid and state flops are not gated by their load
enable, because a gated valid bit would never be cleared. The domain's synchronous reset
is ORed into every gate enable so that the reset reaches every gated flop.

Clock trees
~~~~~~~~~~~

Each level builds its trees in LVT with the tree builder, estimating clock wires as
M5. Gates that clock an SRAM are sized up to ``ICGx4_ASAP7_75t_L`` and placed beside
the SRAM's clock pin, because a single-strength gate across an SRAM column drove
0.4 ns of slew into the pin. After the tree is built, a leaf buffer that lies more
than 15 um from the middle of its registers is moved there. The leaves are then
balanced at SS: every leaf driver whose registers reach the clock more than 15 ps
before the 98th percentile of all register arrivals gets one BUFx2 at its input, for
up to eight rounds in the slice and twelve in the top.

The slice's insertion delay, from its ``core_clk`` pin to the mean of its
registers, is about 260 ps at SS and its ``ring_clk`` insertion about 52 ps (route-3).
The abstract stage writes both figures with the slice's Liberty views, timed from the
pins without a driving cell. The top's tree keeps the slices' clock pins off its own
tree and feeds them from a branch of their own on the clock root, with one buffer
beside each pin, and delays that branch or the rest of the root until the slices'
registers, at the pin arrival plus the abstract's insertion, meet the top's registers
within about 12 ps. The slice's own final report times the clock ports through a
driving cell (21 ps more at SS), whose delay the top's buffer beside the pin takes
over, so the tree never reads that report.

In the top only ``core_clk`` is balanced leaf by leaf. Each leaf driver is judged by
the latest register of its whole subtree, and a driver whose ancestor is delayed in
the same round is left alone, because a driver can also feed later branches through
wire buffers. A register more than 60 um from its leaf buffer gets a buffer of its
own, as do clock wires over 100 um. Both are chosen among the timer's clock nets, and
only clock sinks (registers, clock gates and macros) count as far registers.
Since the leaf balancing delays a leaf driver as a whole, a register that hangs on a
delayed leaf through such a buffer comes out late. The repair stage on the routed top
moves that buffer's input to the net upstream on the same branch, below the same
clock gate, whose arrival brings the register nearest the mean, for every
``core_clk`` register more than 40 ps after the mean at SS.

Every stage from the tree on reports, for each clock, the latest and earliest register
against the mean arrival at SS, and the farthest register on a port path, which
sign-off holds to 5% of the period (55.6 ps).

Every stage after detailed routing extracts with the kit's via resistance, as
sign-off does, and reads the SDC once the parasitics are in, because the port budgets
count from the clock pin nearest the mean arrival. The repair stage on the routed
database keeps it unchanged when setup, hold and slew are met, and otherwise repairs
and routes the whole level again from the global route's guides, updated for the nets
that it changed. A local repair stage then mends what that pass left (slew with a 5%
margin, setup and hold) in the same way. Either stage stops if the router leaves a
violation or a net without a wire. At the top, a last stage swaps LVT cells on the
paths still under 10 ps of setup at SS to their SLVT twins, one at a time, and keeps a
swap only if the path gains and hold stays at or above the lower of its value before
and the floor. The twins share footprint and pins, so the stage moves nothing and
needs no route.

From 91ad8f9 to 27acb2e the two repair stages routed only the nets that they changed,
with every other net held as fixed special wiring. The router does not judge corner
spacing and end-of-line rules between its new wires and fixed shapes, so each held
route ended with no violation reported, and sign-off's routing check of clean-4's
slice found 669 violations between two nets, 665 of them between a net that a held
route had routed and another. The whole-level route, which release 1.0 used and whose
layouts sign-off passed, therefore came back, at the cost of a detailed route per
repair stage. The final stage runs the router's own checker over the level and reports
its markers, between two nets and within one, beside sign-off's judgement.

The global route takes 0.6 of M2's capacity, 0.45 of M3's, 0.3 of M4's and 0.2 of the
layers above, so that it leaves M2 and M3 room for pin access, and every stage that
places cells keeps one free site on either side of the cells whose pins the router
reaches worst (AO221, AO222, AO32, OA222, OA211, OA33, AND5, AOI22 and ICG). Both come
from the violations that clean-2's detailed routes left (route-time-1).

Hold margins
~~~~~~~~~~~~

Each level repairs hold with a margin, and counts a routed stage as met only above a
floor. The margins come from the offsets between the flow's figures and the final
judgement of the same paths.

.. list-table:: Hold margins
   :header-rows: 1

   * - Level
     - Offset seen
     - Repair margin
     - Routed floor
   * - ``stq_slice``
     - 4 to 6 ps worse inside the top (flat timing) than alone, and up to 2 ps between
       the flow's extraction and sign-off's
     - 8 ps
     - 6 ps
   * - ``stq_top``
     - no level above it, up to 2 ps between the flow's extraction and sign-off's, and
       a rebuild that moves the last picosecond paths by a few ps
     - 8 ps
     - 6 ps

The slice's floor is its offset inside the top, so that a slice that meets it alone
still meets hold in flat timing. Its margin adds the 2 ps between the two
extractions. The top takes the same figures, because clean-2's top, built to a floor
of 2 ps, ended at +3.0 ps in sign-off, which leaves a rebuild no room.

The global route stage repairs hold on its estimated parasitics, legalizes the new
buffers and routes the changed nets again, and repeats this while the level's worst
hold is under the margin, up to five rounds in all. Legalizing moves each buffer's
neighbours, and the short scan shift paths lose several ps: on clean-4's slice the
first round's +8.0 ps became +1.8 ps and the second round's +8.0 ps became +2.0 ps at
FF, the route then read +0.5 ps, and both routed repairs ran, each a whole-level route.
From the same tree database a third round (29 buffers) ends the stage at +8.0 ps, with
setup unchanged at +10.3 ps.

Hold repair before routing leaves 30 ps of setup slack on the paths that it delays in
the top. The route took up to 30 ps from paths into the top's clock gates (clean-2:
six hold buffers on ``desc0_ready`` ahead of the OR gate whose other branch feeds
egress lane 0's clock gate, which then missed setup by 29.9 ps), so a hold buffer must
go on the branch of the hold-critical register, not ahead of such a fork.

On a routed database the resizer's hold repair estimates again the parasitics of each
net that it examines, even where it then changes nothing, and its estimate can exceed
the extracted wire. On clean-4's slice it estimated the scan net into
``u_output.buffer_data[193]_reg/SI`` at 3.09 fF, which the extraction gives 1.81 fF,
counted the endpoint at +9.2 ps, and left it; the routed repair and the local repair
each reported +8.0 ps, and each left +5.7 ps at FF after its route, on that path. Both
routed repairs therefore read the endpoints under the repair margin on the extracted
parasitics before they change anything, with the nets and cells of each one's worst
path and the nets of its cell. After the resizer's repair, an endpoint whose path it
left as it was still has that slack, and gets BUFx2 hold buffers of its own at its
pin, one at a time, up to four, while setup at the endpoint stays met. Tried on
clean-4's routed repair database with the local repair's steps: the resizer inserted
19 hold buffers, and three endpoints (``u_output.buffer_data[193]_reg/SI`` at 5.7 ps,
``u_output.buffer_data[73]_reg/SI`` at 6.1 ps and ``desc_data[114]_reg/SI`` at 7.0 ps)
took one buffer each.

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
It is accepted from 8 to 24, and throughput does not depend on it. It was planned at 16
and set after the first synthesis to the value that brings the slice nearest the
estimate of 24,000 cells. The first synthesis (runs/synthesis.rst) gave 14,106 cells
at 16 entries and 15,486 at 24, so ``PARK_ENTRIES`` is 24, the top of its range. Each
entry costs about 170 cells.

Floorplan
---------

Slice
~~~~~

The slice outline is a rectangle whose width is 1.6 times its height. The core
margins are the 1.7 um block ring rounded up to the site grid, 1.728 um in x and
1.89 um in y. Utilization is counted as cells, taps and SRAMs over the core area. The
flow recomputes the outline from each synthesis: the synthesized cell area, plus the
exact area that the ``DFFHQN`` to ``SDFH`` swap adds, times 1.10 as a repair allowance,
plus the taps and the four SRAMs, is set to 53% of the core. The core height is kept at
no less than the 84.0 um height of ``fakeram_256x128``. The first synthesis at
``PARK_ENTRIES`` = 16 gave an outline of 141.696 x 88.560 um (core 138.240 x 84.780 um).
The outline at 24 entries comes from the same step on that synthesis.

The slice routes signals on M2 to M6. From west to east it contains:

#. input registers and the ring node
#. matcher and parking buffer
#. the two counter SRAMs stacked in one column at 38% of the core width, bank 0 north,
   pins facing west to the matcher
#. release queue and pool control
#. the pool pair at 59% of the core width, bank 0 (SRAM A) mirrored with its pins east
   and bank 1 (SRAM B) unmirrored with its pins west, facing each other across a 9 um
   pool channel that holds the bank select and the descriptor registers
#. output registers and completion tracking in a strip at the east edge

Rows are cut 2 um around each SRAM. The descriptor lane, the completion-record path
and the tracking push cross SRAM B on M6. The SRAMs block M1 to M4, so over the 84.0 um
of SRAM B there are 1,312 M6 tracks, of which about 1,000 remain after the power
straps, against about 300 nets.

Pins are placed on M4, on tracks, and spread along the core span of their edge with a
gap of 8 tracks between interfaces.

.. list-table:: Slice pins
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins, north to south
   * - west
     - ``ring_in``, ``post_*``, clocks, resets and ``scan_*``, ``db_*``, ``crec_*``,
       ``ring_out``
   * - east
     - ``cevt_*``, ``desc_*``

Top
~~~

The four slices are stacked from north (``u_slice0``) to south (``u_slice3``), all in
R0 so that their pins keep their edges, with 6 um channels between them that are
blocked for placement. The west strip holds skid FIFO ``i`` beside slice ``i``,
mirrored with its pins east and centred on its slice, the AXI slave and ingress decode
at the middle, and the completion engine with its buffer SRAM at the south end beside
the ``m_axi`` pins. Skid FIFO 3 would reach into the buffer SRAM's halo when centred,
so it stands just north of that halo (10.6 um north of centre). The east strip holds egress lane ``i`` beside slice ``i`` and the
event steering at the middle. The top routes signals on M2 to M7, and M8 and M9 carry
power only.

The channels hold no rows, so a net that crosses the slice column can get no repeater
on the way. Before global routing the flow plans these nets by query:

* A net into the same input of two slices or more gets one BUFx6f for each slice,
  placed in the strip 4 um from the slice's pins.
* A net with loads on both sides of the column (completion events, scan, resets and
  enables) gets a BUFx12f beside its driver for its far side. Clock nets are left to
  the tree. The list, with each net's span, is written to
  ``reports/channel_nets.rpt``.
* The global router gets no M2 or M3 capacity in the channels, so a crossing takes M4
  or M6 (a 156 um M2 run through a channel missed the slew limit at 0.377 ns).
* A scan chain stays in one strip. The top's 2,553 west and 1,235 east core flops do
  not split into seven chains of at most 600, so one chain takes the rest of both
  strips and crosses once.

Four slices of about 90 um with three 6 um channels take about 380 um, so the die is
about 200 x 390 um (estimate), with the strips beside the slices. The die is
recomputed from the first placement of the top.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins, north to south
   * - west
     - ``ring_in``, ``scan_*``, ``s_axi`` AW, ``s_axi_wstrb`` and ``s_axi_wdata[127:0]``,
       clocks and resets, ``s_axi_wdata[255:128]``, ``s_axi`` B, ``m_axi`` AW, W and B,
       ``ring_out``
   * - east
     - ``desc0_*``, ``desc1_*``, ``cevt_*``, ``desc2_*``, ``desc3_*``

Power
-----

VDD and VSS bumps alternate on a 50 um pitch over the whole top outline and are the
supply sources at the top, so each rail's bumps lie 70.7 um apart on the diagonal. On a
200 x 390 um die this gives 32 bumps, 16 for each rail (estimate). The top's power
sources are points over each bump's pad footprint on M9.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 14 20 22 44

   * - Layer
     - Width (um)
     - Pitch of a VDD/VSS pair (um)
     - Where
   * - M1, M2
     - 0.018
     - 0.54
     - rails in the slice and in the top's strips
   * - M5
     - 0.12
     - 2.7 in the slice, 5.4 in the strips
     - straps in the slice and in the strips
   * - M6
     - 0.288
     - 5.4
     - straps in the slice and in the strips, the slice's supply pins
   * - M7
     - 0.544
     - 10.8
     - top, over the strips and the slices
   * - M8, M9
     - 2.0
     - 6.25
     - top, under the bumps

The M8 and M9 straps are laid in VDD/VSS pairs, eight pairs to a bump pitch, so that
each 16 um bump pad lies over two straps of its own rail. The grid stage lays them
2.0 um wide, the kit's widest at the 1 um spacing that long straps need, since no
signal uses M8 or M9. At 1.6 um the top's share of the drop was 2.07% against its 1.9%
(route-top-3), and at 2.0 um 1.60% (patch-top-1). The M6 to M7 cuts are spaced
at 0.078 um and the M8 to M9 cuts at 0.114 um, to meet the via spacing rules of the
kit. The grid is sized for IR at the first full pass and then kept while timing
closes.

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
between crossings. The M7 straps over each slice therefore lie at fixed positions,
10.8 um apart for each rail, and the slice's IR run must place its sources only at
these M7-to-M6 crossings, so that its 0.5% includes the M6 part. With uniform load the
worst point lies midway between two crossings, where the M6 part is i r p\ :sup:`2` / 8
for a current i per unit length of strap, a strap resistance r per unit length and a
crossing pitch p. For 1.5 W/mm\ :sup:`2`, M6 straps 0.288 um wide on a 5.4 um pitch per
rail (about 1.3 ohm/um from the kit's M6 resistance) and p = 10.8 um, this is about
0.2 mV (0.03%) per rail (estimate). The IR figures of both levels with these sources
come from their first runs.

Vt
--

LVT is the base for flops, clock trees and most logic. Each level is synthesized flat
with LVT cells at SS, with ABC mapping for delay at 1,111 ps and without the adder map.
SLVT is used only by timing repair and is allowed on at most 32% of the cells in each
slice and in the top, and a stage that exceeds this fails. RVT is allowed anywhere.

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
A slice port whose far side is a top register beside the slice is given 0.333 ns
(30%) outside the slice, for that register's clock-to-output and a route across the
strip or channel. A port whose far side is top logic (``db_ready``, ``post_ready``,
``post_done``, ``crec_*`` and ``cevt_ready``) is given 0.555 ns (50%). The slice's
ring ports are given 2.2 ns each of the ring period, and ``ring_rst_n`` 1.2 ns. In scan
mode every slice port is given 2.5 ns, the top's 2.0 ns and 0.5 ns of top wiring. In
functional mode the top's scan ports take the west budget of 0.445 ns.

Ingress fan-out. The decode sits at the middle of the west strip and writes the skid
FIFO beside each slice in the next cycle. The farthest FIFO, beside ``u_slice0`` or
``u_slice3``, is at most about 190 um away, which a repeated route covers well inside
one period (estimate).

SRAM hold. The SRAM inputs need about 50 ps of hold at FF, which takes about five
buffers on each input beside the macro (estimate).

Scan. Eight core chains of at most 600 flops hold 4,800 core flops per slice, against
4,381 flops in the first synthesis at 24 entries. The top's seven core chains hold
4,200, against 3,374 flops in the first synthesis before the egress skid registers
added 512.

Routing over SRAM B. About 1,000 free M6 tracks carry about 300 nets.

Known limitations
-----------------

These weaknesses are known from reasoning about the design and are not corrected.

* ``s_axi_wlast`` is not checked. A burst whose WLAST does not match ``s_axi_awlen``
  goes undetected, and the beats are paired with bursts by the AW lengths alone.
* Event steering has one shared queue, so an event for a slice that cannot take it
  blocks the events behind it for every other slice (head-of-line blocking).
* Posts have priority over descriptor reads of their bank. Posts to one bank in every
  cycle stall the reads of that bank for as long as they last.
* A ring node has no time-out. If ``core_clk`` stops during a core access, the node
  sends IDLE while ``core_clk`` is stopped and completes the access when it runs again,
  so the ring master gets no answer until then.
* A ring node abandons an access when the core stops being ready. If the core is ready
  again within about 3 ``ring_clk`` cycles, an abandoned write can still be performed
  while the ring has reported an error. A core reset always keeps ``core_ready`` low for
  much longer, because the top holds it low through the 128-cycle walk.
* A doorbell whose successor may be parked costs 3 bubbles even when the prediction is
  false, because the prediction compares only the low 4 bits of the next sequence
  number. Streams with many parked entries lose matcher throughput this way.
* A clearing write to a counter register wins over an event in the same cycle, so that
  event is not counted.
