Mollendo-STQ interface
======================

This document gives everything that can be seen at the ports and registers of
``stq_top`` and ``stq_slice``. It is written so that you can verify the block from it.
Where two requests can meet on one address or resource, it gives the outcome, or says
that the order is free.

Top ports
---------

All ports except ``ring_in`` and ``ring_out`` are in the ``core_clk`` domain.
Every valid/ready pair follows the AXI rule: valid stays high and the payload stays
stable until ready is seen high at a rising edge.

.. list-table:: West edge
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - core clock, 900 MHz
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 250 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 44
     - scan chains (see the integration notes)
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - host write address handshake
   * - ``s_axi_awid``
     - in
     - 4
     - write ID, returned on ``s_axi_bid``
   * - ``s_axi_awaddr``
     - in
     - 16
     - byte address in the 64 KiB window
   * - ``s_axi_awlen``
     - in
     - 8
     - beats minus one
   * - ``s_axi_awsize``
     - in
     - 3
     - bytes per beat as a power of two, at most 5
   * - ``s_axi_awburst``
     - in
     - 2
     - burst type, only INCR (01) is served
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - host write data handshake
   * - ``s_axi_wdata``
     - in
     - 256
     - write data
   * - ``s_axi_wstrb``
     - in
     - 32
     - byte strobes
   * - ``s_axi_wlast``
     - in
     - 1
     - last beat of the burst, not read (the burst length comes from ``s_axi_awlen``)
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - write response handshake
   * - ``s_axi_bid``
     - out
     - 4
     - ``s_axi_awid`` of the burst
   * - ``s_axi_bresp``
     - out
     - 2
     - OKAY (00), SLVERR (10) or DECERR (11)
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1
     - flag write address handshake
   * - ``m_axi_awaddr``
     - out
     - 64
     - flag address
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - 1
     - flag write data handshake
   * - ``m_axi_wdata``
     - out
     - 128
     - flag data
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1
     - flag write response handshake
   * - ``m_axi_bresp``
     - in
     - 2
     - flag write response
   * - ``ring_in``
     - in
     - 16
     - register ring input, ``ring_clk`` domain
   * - ``ring_out``
     - out
     - 16
     - register ring output, ``ring_clk`` domain

.. list-table:: East edge
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Function
   * - ``desc0_valid`` to ``desc3_valid``
     - out
     - 1
     - descriptor lane valid, lane ``N`` from slice ``N``
   * - ``desc0_ready`` to ``desc3_ready``
     - in
     - 1
     - descriptor lane ready
   * - ``desc0_data`` to ``desc3_data``
     - out
     - 128
     - descriptor, bit 127 is the completion request
   * - ``cevt_valid``, ``cevt_ready``
     - in, out
     - 1
     - completion event handshake
   * - ``cevt_data``
     - in
     - 64
     - completion event

The ``m_axi`` port carries no AWID, AWLEN, AWSIZE, AWBURST, WSTRB or WLAST. Every flag
write is a single 16-byte INCR beat with all strobes set and WLAST high, under one ID,
and the interconnect ties these signals as the integration notes give.

.. list-table:: Port budgets (functional mode, both directions)
   :header-rows: 1
   :widths: 40 30 30

   * - Interface
     - Ports
     - External delay
   * - host AXI4 write slave
     - ``s_axi_*``
     - 0.445 ns
   * - flag AXI4 write master
     - ``m_axi_*``
     - 0.445 ns
   * - register ring
     - ``ring_in``, ``ring_out``
     - 1.6 ns of ``ring_clk``
   * - descriptor lanes
     - ``descN_*``
     - 0.555 ns
   * - completion events
     - ``cevt_*``
     - 0.500 ns
   * - scan ports in functional mode
     - ``scan_in``, ``scan_out``
     - 0.445 ns
   * - every port in scan mode
     - all
     - 2.0 ns at 10 ns

Slice ports
-----------

Every slice port is registered inside the slice. Both resets are synchronous inputs at
this level, and each is registered once more inside the slice, so a reset and the
``db_ready`` that follows it act one cycle after the slice pin.

.. list-table:: Slice ports
   :header-rows: 1
   :widths: 8 26 8 8 50

   * - Edge
     - Port
     - Dir
     - Width
     - Function
   * - west
     - ``core_clk``, ``ring_clk``
     - in
     - 1
     - clocks
   * - west
     - ``core_rst_n``, ``ring_rst_n``
     - in
     - 1
     - synchronous resets, active low
   * - west
     - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - west
     - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - chains 0 to 7 core, chain 8 ring
   * - west
     - ``db_valid``, ``db_ready``
     - in, out
     - 1
     - doorbell FIFO entry handshake
   * - west
     - ``db_data``
     - in
     - 64
     - doorbell FIFO entry
   * - west
     - ``post_valid``, ``post_ready``
     - in, out
     - 1
     - descriptor post handshake
   * - west
     - ``post_index``
     - in
     - 9
     - descriptor index in the slice's pool
   * - west
     - ``post_data``
     - in
     - 128
     - descriptor
   * - west
     - ``post_done``
     - out
     - 1
     - one pulse per descriptor, two cycles after its ``post_valid`` is taken (the
       pool is written in the cycle between)
   * - west
     - ``crec_valid``, ``crec_ready``
     - out, in
     - 1
     - completion record handshake
   * - west
     - ``crec_data``
     - out
     - 62
     - {status[29:0], local stream[7:0], sequence[23:0]}
   * - west
     - ``ring_in``, ``ring_out``
     - in, out
     - 16
     - register ring
   * - east
     - ``desc_valid``, ``desc_ready``
     - out, in
     - 1
     - descriptor lane handshake
   * - east
     - ``desc_data``
     - out
     - 128
     - descriptor
   * - east
     - ``cevt_valid``, ``cevt_ready``
     - in, out
     - 1
     - completion event handshake, one event held and one spare
   * - east
     - ``cevt_status``
     - in
     - 30
     - completion status

``post_ready`` is 1 except during a core reset and the counter walk. ``cevt_ready`` is
low while the spare event register is occupied.

.. list-table:: Doorbell FIFO entry (``db_data``)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 63
     - kind, 0 doorbell, 1 setup
   * - 62:55
     - local stream
   * - 54:51
     - zero
   * - 50:0
     - bits 50:0 of the host word (for a doorbell only 23:0 are used, and 50:24 are
       zero)

Host window
-----------

``s_axi`` is a write-only slave. Bits 15:0 of the address select a place in the window.

.. list-table:: Host window
   :header-rows: 1
   :widths: 24 76

   * - Range
     - Content
   * - 0x0000 to 0x1FFF
     - trigger pages: the doorbell of stream ``s`` (0 to 1023) is the 64-bit word at
       ``8 s``
   * - 0x2000 to 0x3FFF
     - stream table: the setup entry of stream ``s`` is the 64-bit word at
       ``0x2000 + 8 s``
   * - 0x4000 to 0x7FFF
     - unmapped (DECERR)
   * - 0x8000 to 0xFFFF
     - descriptor pools: descriptor ``d`` (0 to 511) of slice ``p`` is the 16-byte word
       at ``0x8000 + 0x2000 p + 16 d``

Stream ``s`` belongs to slice ``s[1:0]`` as local stream ``s[9:2]``.

.. list-table:: Doorbell word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 23:0
     - sequence number
   * - 63:24
     - ignored

.. list-table:: Setup word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 23:0
     - initial expected sequence
   * - 32:24
     - ring first (descriptor index)
   * - 41:33
     - ring last (descriptor index)
   * - 49:42
     - chain length minus one (lengths 1 to 256)
   * - 50
     - enable
   * - 63:51
     - ignored

Beats and lanes
~~~~~~~~~~~~~~~

Beat ``n`` of a burst with start address ``S`` and size ``z`` has the address
``A = (S aligned down to 2^z) + n 2^z``, taken modulo 64 KiB, and every beat is decoded
on its own address. Only ``A[15:5]`` and the strobes matter, so a narrow or unaligned
write reaches the same 64-bit or 128-bit word as a full beat with the same strobes.

In the trigger pages and the stream table, 64-bit lane ``i`` of a beat (bytes ``8i`` to
``8i+7``) addresses stream ``4 A[12:5] + i``, so lane ``i`` always reaches slice ``i``.

.. list-table:: Lane strobes (trigger pages and stream table)
   :header-rows: 1
   :widths: 30 70

   * - Strobes of the lane
     - Outcome
   * - all 8 set
     - the lane is used as a doorbell or a setup
   * - none set
     - the lane is skipped
   * - any other pattern
     - the lane is skipped, ``STRB_ERRORS`` counts it and the burst gets SLVERR

In the descriptor pools, 16-byte half ``h`` of a beat (bytes ``16h`` to ``16h+15``) is
the word at ``B = (A aligned down to 32) + 16 h``. It writes descriptor ``B[12:4]`` of
slice ``B[14:13]``.

.. list-table:: Half strobes (descriptor pools)
   :header-rows: 1
   :widths: 30 70

   * - Strobes of the half
     - Outcome
   * - all 16 set
     - the descriptor is written
   * - none set
     - the half is skipped
   * - any other pattern
     - the half is skipped, ``STRB_ERRORS`` counts it and the burst gets SLVERR

The pool has no write mask, so a descriptor is only ever written whole.

Bursts and responses
~~~~~~~~~~~~~~~~~~~~

The burst length is taken from ``s_axi_awlen``. ``s_axi_wlast`` is not read, so a
burst whose WLAST does not match its length is not detected.

Only INCR bursts with ``s_axi_awsize`` up to 5 are served. Any other burst (FIXED,
WRAP, the reserved type 11, or INCR with a size above 5, which exceeds the 256-bit bus)
is refused. Every beat of a refused burst is taken and decoded at the start address,
nothing is written, no strobes are checked and ``BURST_ERRORS`` counts the burst once.

Any beat whose address lies in the unmapped range gives DECERR, and ``DECODE_ERRORS``
counts it, whatever its strobes and whatever the burst type. A refused burst that
starts in the unmapped range therefore counts every one of its beats. The slave returns
one B per burst with ``s_axi_bid`` equal to the burst's ``s_axi_awid``, and
``s_axi_bresp`` is:

#. DECERR if any beat lay in the unmapped range
#. otherwise SLVERR if the burst was refused or any lane or half had a bad strobe
   pattern
#. otherwise OKAY

B responses are returned in burst order for all IDs together. The B of a burst waits
until the descriptors of its own posts and of every earlier burst are in their pools
(``post_done`` of each). For a burst without posts, with nothing ahead of it,
``s_axi_bvalid`` rises at the third ``core_clk`` edge after the edge that takes its last
W beat. The B says nothing about whether its doorbells or setups have been matched.
``s_axi_bid`` and ``s_axi_bresp`` keep their last values while ``s_axi_bvalid`` is low.
At most 9 bursts can lie between the acceptance of their AW and the acceptance of their
B, and ``s_axi_awready`` is low while 9 are open.

The slave holds up to 5 AW requests whose first W beat has not been taken. A W beat is
taken only if the AW of its burst was taken at least 2 cycles earlier, so beats reach
full rate only when you issue AW ahead of W. A host that waits for both handshakes of
one burst before it starts the next gets about one burst every 3 cycles. A W beat
presented before its AW holds ``s_axi_wready`` low until the AW has been taken, and
this never deadlocks.

Doorbell and setup beats are taken one a cycle when nothing backs up.
``s_axi_wready`` is also low while any skid FIFO lacks room. Posts enter a slice one a
cycle, so a beat that carries two descriptors and is taken in cycle ``t`` keeps any beat
from being taken in cycle ``t+2``. A post reaches the post port of its slice at least
one cycle before the FIFO entry of any beat taken after it reaches the slice.

Stream state
------------

Every stream has a 64-bit counter entry in its slice. The entry is not readable from
outside, except for its lost bit.

.. list-table:: Counter entry
   :header-rows: 1
   :widths: 20 30 50

   * - Bits
     - Field
     - Set by
   * - 23:0
     - expected sequence
     - setup, then +1 per release (modulo 2^24)
   * - 32:24
     - first
     - setup
   * - 41:33
     - last
     - setup
   * - 49:42
     - length minus one
     - setup
   * - 50
     - enable
     - setup
   * - 51
     - lost
     - set by a full-buffer drop, cleared by a setup
   * - 60:52
     - ring pointer
     - setup (to first), then advanced by each release
   * - 63:61
     - zero
     -

After a core reset every entry is zero, so every stream is disabled until its setup.

Matching
--------

Each slice takes its FIFO entries in order, one at a time, and applies the first rule
that fits. For a doorbell with sequence number ``q`` on a stream that expects ``e``,
let ``d = (q - e) mod 2^24``.

#. Setup. The entry becomes {expected, first, last, length minus one, enable} from the
   setup word, the pointer becomes first and the lost bit is cleared. Every parked
   entry of the stream is purged. A setup is applied whatever the slice's ``ENABLE``.
#. Doorbell on a stream that is not enabled, or in a slice whose ``ENABLE`` is 0. It is
   dropped and ``DISABLED_DROPS`` counts it.
#. Doorbell on a lost stream. It is dropped and ``LOST_DROPS`` counts it.
#. ``d = 0`` (in sequence). The chain of ``length`` descriptors that starts at the
   pointer is released, the pointer moves to the index after the chain's last, and
   the expected sequence becomes ``e + 1``. If a parked entry holds the stream and the
   new expected number, it is taken out and judged as the next doorbell
   (re-injection), immediately after the doorbell that released it and ahead of every
   later FIFO entry of any stream. The parking buffer is searched only here.
#. ``0 < d < 2^23`` (early). The doorbell is parked. If the same {stream, sequence}
   is parked already, it is dropped instead and ``DUP_DROPS`` counts it. If all
   ``PARK_ENTRIES`` (24) entries are in use, it is dropped, ``FULL_DROPS`` counts it,
   the stream's lost bit is set and every parked entry of the stream is purged.
#. ``d >= 2^23`` (late, which includes a second doorbell with a number already used).
   It is dropped and ``LATE_DROPS`` counts it.

A purged entry is counted nowhere. ``FULL_DROPS`` counts only the arriving doorbell,
and the lost bit is the report of the purge. The slice's ``ENABLE`` is sampled when
the doorbell is compared with its counter entry, and clearing it purges nothing.

Within a chain, the index after ``i`` is ``first`` when ``i`` equals ``last``, and
``(i + 1) mod 512`` otherwise. The host must write ``first <= last`` and a length no
larger than the ring. A setup whose length is larger than its ring (``last - first + 1``
modulo 512, where 0 stands for 512) is stored with the ring size as its length, so a
chain never passes ``last`` twice. A ring with ``first > last`` follows the same rules
modulo 512.

.. list-table:: Example: ring 16 to 21, length 4
   :header-rows: 1
   :widths: 20 50 30

   * - Doorbell
     - Descriptors sent
     - Pointer after
   * - first
     - 16, 17, 18, 19
     - 20
   * - second
     - 20, 21, 16, 17
     - 18
   * - third
     - 18, 19, 20, 21
     - 16

Descriptor lanes
----------------

A slice sends the chains of its released doorbells in release order on its own lane,
and the descriptors of one chain back to back. Chains leave in the order of their
doorbells in the skid FIFO, and the chain of a re-injected doorbell follows directly
after the chain of the doorbell that released it. The chains of one stream therefore
leave in sequence order.

Bit 127 of a descriptor is its completion request. When such a descriptor leaves the
slice, the slice pushes {local stream, sequence of the doorbell that released it} into
its 32-entry tracking FIFO. The top's egress lane can still hold up to 2 descriptors
after that, and longer while ``descN_ready`` is low. While the tracking FIFO is full, a
descriptor with bit 127 set is not offered, and the lane waits. Fullness is judged
before the pop of the same cycle, so an event that frees a place lets the descriptor go
one cycle later.

Completions
-----------

.. list-table:: Completion event (``cevt_data``)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 1:0
     - lane, which is the slice
   * - 31:2
     - completion status
   * - 63:32
     - reserved, ignored

Events are taken in order, at most one a cycle, into one 4-entry event queue that all
slices share. Each event pops the oldest tracking entry of its slice, which sends the
record {status, local stream, sequence} to the completion engine. An event for a slice
whose tracking FIFO is empty is dropped and counted in that slice's
``UNEXPECTED_EVENTS``. Because the FIFO is pushed when a descriptor leaves the slice,
an extra event, sent when every bit-127 descriptor taken at the east pins has had its
event, is not always dropped. It can pop the record of a descriptor that is still in
the egress lane, and that descriptor's flag is then written early. The queue is served
in order, so an event for a slice that cannot take it holds every event behind it,
including events for other slices, and ``cevt_ready`` falls when the queue is full.

The completion engine takes the records of the four slices round-robin, one a cycle,
starting from the slice after the one granted last, into a 128-entry buffer and writes
one flag per record in buffer order.

.. list-table:: Flag write
   :header-rows: 1
   :widths: 24 76

   * - Signal
     - Value
   * - ``m_axi_awaddr``
     - ``flag_base + 16 stream`` modulo 2^64, with the global stream number
       ``stream = 4 local + slice``
   * - ``m_axi_wdata[23:0]``
     - sequence number
   * - ``m_axi_wdata[63:24]``
     - zero
   * - ``m_axi_wdata[87:64]``
     - sequence number
   * - ``m_axi_wdata[97:88]``
     - global stream number
   * - ``m_axi_wdata[127:98]``
     - completion status

The high 64 bits are the record {status[29:0], stream[9:0], sequence[23:0]}. AW and W
of one write are raised in the same cycle, each holds until it is taken, and the next
write is raised only once both have been taken. With nothing queued, ``m_axi_awvalid``
and ``m_axi_wvalid`` rise at the seventh ``core_clk`` edge after the edge that takes
the event. ``m_axi_bready`` is 1 outside reset, and a response other than OKAY is
counted in ``FLAG_ERRORS`` and not retried. With ``m_axi`` always ready, one flag write
a cycle is sustained. ``flag_base`` must be a multiple of 16, because its low four bits
are sent as written.

Register ring
-------------

The ring carries 16-bit words on ``ring_clk``. It runs from ``ring_in`` through the top
node (hop 0) and slices 0 to 3 (hops 1 to 4) to ``ring_out``, and every node registers
the word it passes on, one ``ring_clk`` cycle each.

.. list-table:: Ring words
   :header-rows: 1
   :widths: 24 76

   * - Word
     - Meaning
   * - 0x0000
     - IDLE
   * - 0x0001
     - BUSY, sent by a node in reset
   * - bit 15 set
     - HEADER
   * - the word after a HEADER
     - its DATA word, whatever its value

.. list-table:: HEADER fields
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 15
     - 1
   * - 14
     - write
   * - 13
     - done
   * - 12
     - error
   * - 11:9
     - hop
   * - 8:0
     - register address

A node forwards every word unchanged, with three exceptions. A node in reset sends
BUSY. Until it has seen a word of 0x0000 after its reset, a node forwards every word,
headers included, without acting on it and without changing the hop. Any 0x0000 word
counts, even a DATA word. A node that has seen one acts on every HEADER with done = 0.
If the hop is not 0 it forwards the header with the hop less one, and the DATA word
unchanged. If the hop is 0 it takes the HEADER and its DATA, sends IDLE while it
performs the access, and then sends the answer HEADER {1, write, done = 1, error,
hop = 0, address} followed by a DATA word. The answer's DATA is the written data for a
write, even when the write failed, and the register's value for a read, or 0 when the
read failed. A HEADER with done = 1 is forwarded unchanged, and so is its DATA word.

The latency of a node is counted in ``ring_clk`` cycles from the cycle in which a word
is on the node's ``ring_in`` to the cycle in which the node's answer is on its
``ring_out``.

.. list-table:: Node latency
   :header-rows: 1
   :widths: 50 50

   * - Word
     - Latency (cycles)
   * - forwarded word
     - 1
   * - staged ``FLAG_BASE`` write, or any other access refused because the core is not
       ready
     - 2 to the answer HEADER
   * - access to a core-domain register, including an access to an unknown address
       and a write to a read-only register, which the core decodes
     - 6 or 7 to the answer HEADER

The answer's DATA word follows its HEADER in the next cycle. Words that reach a node
while it holds an access, from the cycle after the taken DATA word until the answer's
DATA word is sent, are dropped. A node has no time-out. If ``core_clk`` stops during a
core access, the node sends IDLE while ``core_clk`` is stopped and completes the access
when it runs again.

The ring master must follow these rules:

#. Send IDLE whenever no access is being sent.
#. Keep at most one access outstanding, sending its HEADER and DATA in consecutive
   cycles.
#. After a ring reset, send IDLE and wait until ``ring_out`` shows IDLE before the
   first HEADER.
#. Treat a HEADER that comes back with done = 0 as an access that reached no node.

The top node leaves a ring reset on the second ``ring_clk`` edge after the pin is
sampled high, and each slice node two cycles after the top node, because the top and
the slice each register the reset once more. ``ring_out`` changes to BUSY at the fourth
``ring_clk`` edge after the first edge that samples ``ring_rst_n`` low. With IDLE sent
from the release, ``ring_out`` shows BUSY for 7 cycles after the first edge that
samples ``ring_rst_n`` high, and IDLE after that.

An access to a core-domain register crosses to the core through a handshake. The top
node serves it once the readiness sequence of the section Resets has raised the top's
core-ready flag, and a slice node once its own counter walk has ended. Before that, and
during a core reset, the access completes at once with error = 1 and no effect. An
access that is open in the handshake when the core reset arrives is served or
abandoned, as the section Where requests meet gives. An unknown register address, and
a write to a read-only register, give done = 1 and error = 1 without effect.

Every counter register below holds 16 bits, saturates at 0xFFFF and is cleared by a
write of any value. A clearing write wins over an event in the same cycle, and that
event is lost from the counter. Every register is a core-domain register except the
``FLAG_BASE`` staging words.

.. list-table:: Top node registers (hop 0)
   :header-rows: 1
   :widths: 14 18 10 58

   * - Address
     - Name
     - Access
     - Content
   * - 0x000 to 0x002
     - ``FLAG_BASE0`` to ``FLAG_BASE2``
     - RW
     - A write stores bits ``16k+15:16k`` of the new base in a ring-domain staging
       word, without a core access, so it succeeds with error = 0 even while the core
       is in reset. A read returns those bits of the committed ``flag_base``.
   * - 0x003
     - ``FLAG_BASE3``
     - RW
     - A write commits {data, staging 2, staging 1, staging 0} to the core-domain
       ``flag_base`` in one handshake. A read returns bits 63:48 of the committed
       ``flag_base``.
   * - 0x004
     - ``STRB_ERRORS``
     - RW
     - lanes and halves with a bad strobe pattern
   * - 0x005
     - ``DECODE_ERRORS``
     - RW
     - beats in the unmapped range
   * - 0x006
     - ``FLAG_ERRORS``
     - RW
     - ``m_axi`` responses other than OKAY
   * - 0x007
     - ``BURST_ERRORS``
     - RW
     - refused bursts (not INCR, or a size above 5)

Addresses 0x008 to 0x1FF of the top node give error = 1. ``flag_base`` is 0 after a
core reset. The staging words are 0 after a ring reset, so after a ring reset you must
write all four words again before a commit.

.. list-table:: Slice node registers (hops 1 to 4)
   :header-rows: 1
   :widths: 14 22 10 54

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``CONTROL``
     - RW
     - bit 0 ``ENABLE``, 1 after reset. Other bits read 0 and ignore writes.
   * - 0x001
     - ``LATE_DROPS``
     - RW
     - late doorbells
   * - 0x002
     - ``FULL_DROPS``
     - RW
     - early doorbells dropped on a full parking buffer
   * - 0x003
     - ``DUP_DROPS``
     - RW
     - duplicate early doorbells
   * - 0x004
     - ``LOST_DROPS``
     - RW
     - doorbells on lost streams
   * - 0x005
     - ``DISABLED_DROPS``
     - RW
     - doorbells on disabled streams or with ``ENABLE`` at 0
   * - 0x006
     - ``UNEXPECTED_EVENTS``
     - RW
     - completion events with an empty tracking FIFO
   * - 0x007
     - ``PARK_OCCUPANCY``
     - RO
     - parked entries, 0 to ``PARK_ENTRIES``, counted when read
   * - 0x010 to 0x01F
     - ``LOST0`` to ``LOST15``
     - RO
     - bit ``b`` of ``LOSTw`` is the lost bit of local stream ``16w + b``, cleared by
       a core reset and by that stream's setup

Resets
------

A reset of one domain leaves the other domain running. Transfers in flight on the
core ports are lost in a core reset, and the parties on those ports are reset with it.

.. list-table:: Ports while a domain is in reset
   :header-rows: 1
   :widths: 24 40 36

   * - Ports
     - Core reset and counter walk
     - Ring reset
   * - ``s_axi`` AW and W
     - ``s_axi_awready`` and ``s_axi_wready`` low
     - not affected
   * - ``s_axi`` B
     - ``s_axi_bvalid`` low
     - not affected
   * - ``m_axi``
     - ``m_axi_awvalid`` and ``m_axi_wvalid`` low, ``m_axi_bready`` low in reset and
       rising at the second ``core_clk`` edge after the edge that first samples
       ``core_rst_n`` high
     - not affected
   * - ``desc0`` to ``desc3``
     - ``descN_valid`` low
     - not affected
   * - ``cevt``
     - ``cevt_ready`` low
     - not affected
   * - ``ring_in``, ``ring_out``
     - words pass, core-register accesses complete with error
     - ``ring_out`` sends BUSY, ``ring_in`` is ignored

The counter walk takes 128 core cycles after the reset is released in the slices.
Each slice raises ``db_ready`` when its walk has ended, and the top keeps a sticky bit
per slice that records it. The top's core-ready flag rises in the cycle after the last
of these bits is set, and the readies ``s_axi_awready`` and ``cevt_ready`` rise one
cycle after that, at the 135th ``core_clk`` edge after the edge that first samples
``core_rst_n`` high. The second synchronizer flop and the reset registers in the top
and in the slice take one cycle each, the walk 128, and ``db_ready``, the sticky bit,
the core-ready flag and the readies one each. ``s_axi_wready`` then follows the W rule
of the section Bursts and responses, so it stays low until an AW has been taken.

.. list-table:: State after each reset
   :header-rows: 1
   :widths: 30 35 35

   * - State
     - After a core reset
     - After a ring reset
   * - counter entries, lost bits
     - zero (every stream disabled)
     - kept
   * - parked, queued and buffered entries
     - empty
     - kept
   * - descriptor pools
     - kept (not initialized)
     - kept
   * - slice and top counters
     - 0
     - kept
   * - ``ENABLE``
     - 1
     - kept
   * - ``flag_base``
     - 0
     - kept
   * - ``FLAG_BASE`` staging words
     - kept
     - 0
   * - an open ring access
     - served, or abandoned with error = 1, as the section Where requests meet gives
     - no reply, its write applied entirely or not at all

Where requests meet
-------------------

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - post against the chain read of the same descriptor
     - A doorbell whose W beat is taken after the post's W beat sends the posted
       descriptor. For a doorbell taken before the post, the old or the new descriptor
       may be sent (order free).
   * - two posts to one descriptor
     - The later W beat wins. The two halves of one beat are written half 0 first.
   * - setup against a doorbell of the same stream
     - They take effect in the order of their W beats, because both pass through the
       slice's one FIFO. A doorbell before the setup is judged against the old entry
       (and, if early, parked and then purged), and one after it against the new
       entry.
   * - setup against a re-injection of the same stream
     - When a setup follows close behind a doorbell that releases a chain, the
       parked doorbell for the next number is re-injected and judged before the setup
       takes effect, because nothing can come between a doorbell and its re-injected
       successor. It is never judged after the setup.
   * - back-to-back doorbells of one stream
     - Each sees the counter as updated by the one before, as if they were spaced.
   * - two doorbells with one sequence number
     - The first is judged by the matching rules. The second is late if the first
       was released, a duplicate if the first is parked, lost if the first set the lost
       bit, and disabled if the stream or slice is disabled.
   * - duplicate early doorbell
     - Dropped, ``DUP_DROPS`` + 1, and the parked copy stays.
   * - late doorbell
     - Dropped, ``LATE_DROPS`` + 1, with no other effect.
   * - parking overflow
     - The early doorbell that finds the buffer full is dropped, ``FULL_DROPS`` + 1,
       the stream's lost bit is set and its parked entries are purged without a
       count, which lowers ``PARK_OCCUPANCY``. Other streams keep their entries. Every
       later doorbell of the stream is dropped with ``LOST_DROPS`` + 1 until its
       setup.
   * - several lost streams
     - Each stream that overflows gets its own lost bit, and all of them can be read
       in ``LOST0`` to ``LOST15`` at once. Each bit stays set until that stream's
       setup.
   * - narrow and partial-strobe writes
     - A narrow write that covers whole lanes or halves acts like a full beat with
       those strobes. A write that covers part of a lane or half is skipped and gives
       SLVERR with ``STRB_ERRORS`` + 1 for each such lane or half. The rest of the
       beat is used.
   * - unmapped addresses
     - The beat writes nothing, ``DECODE_ERRORS`` + 1 per beat whatever its strobes,
       and the burst gets DECERR. Other beats of the burst are used.
   * - FIXED, WRAP, reserved and oversized bursts
     - Every beat is taken and decoded at the start address, nothing is written,
       ``BURST_ERRORS`` + 1. The response is DECERR (with ``DECODE_ERRORS`` + 1 per
       beat) when the burst starts in the unmapped range, and SLVERR otherwise.
   * - WLAST that does not match ``s_axi_awlen``
     - Not detected. The burst ends after ``s_axi_awlen`` + 1 beats.
   * - W beat before its AW
     - ``s_axi_wready`` stays low until the AW has been taken, without deadlock.
   * - ``ENABLE`` written while doorbells are in flight
     - Each doorbell already in the block may be judged with the old or the new value
       (order free). Doorbells that reach the slice after the write completed see the
       new value.
   * - ``ENABLE`` cleared over parked entries
     - The parked entries stay. A doorbell dropped while ``ENABLE`` is 0 must be rung
       again, or its stream set up again, before its parked successors can leave.
   * - flag_base written during flag writes
     - Every ``m_axi_awaddr`` is formed from the wholly old or the wholly new base,
       never a mixture.
   * - a counter register read during traffic
     - The value is one that the counter held while the access was open.
   * - a counter register cleared during traffic
     - The clear wins over an event in the same cycle, and that event is not counted.
   * - event for a slice with an empty tracking FIFO
     - Dropped, ``UNEXPECTED_EVENTS`` + 1 in that slice, no flag write.
   * - event for a slice that cannot take it
     - The event waits at the head of the shared event queue, and every event behind
       it waits too, whatever its slice.
   * - records of different slices
     - Taken round-robin, so their flag writes are interleaved in a free order. The
       flags of one slice, and so of one stream, are written in event order.
   * - ring access to a core register during a core reset
     - Completes at once with error = 1 and no effect, and a read returns 0. Each node
       sees the core's readiness through a ``ring_clk`` synchronizer, so the outcome
       is free for a few cycles at the start of the reset and at the end of the walk.
       An access whose HEADER its node samples from 4 ``ring_clk`` cycles before to 3
       cycles after the ``core_clk`` edge that first samples ``core_rst_n`` low can be
       served, refused or abandoned (order free). One whose HEADER its node samples
       less than one ``ring_clk`` cycle before or after the readies rise (see Resets)
       can be served or refused. Before the first window an access is served, between
       the windows it is refused, and after the second it is served. The node of hop
       ``h`` samples a HEADER ``h`` cycles after the top samples it at ``ring_in``.
   * - ring write open when a core reset arrives
     - Served, or abandoned with error = 1, as the row above gives for when its node
       sampled the HEADER. If the core is ready again within about 3 ``ring_clk``
       cycles, the abandoned write can still be performed. A core reset always keeps
       the core not ready for longer, through the 128-cycle walk.
   * - a second access sent while a node holds one
     - Words that reach the node holding the first access are dropped. The second
       access is then lost, or performed by a node ahead of it with its answer lost.
   * - ``core_clk`` stopped during a core access
     - The node sends IDLE while ``core_clk`` is stopped and completes the access when
       it runs again.
   * - ring access right after a ring reset
     - ``ring_out`` shows BUSY until every node has left reset and the master's IDLE
       has passed through. A HEADER sent before the master's first IDLE is lost in a
       node that is still in reset, or else returns with done = 0. One sent after that
       IDLE, but before ``ring_out`` shows IDLE, can be performed by a node that has
       already seen the IDLE, and its answer can be lost. The DATA word of such a
       HEADER is never acted on as a header. A master that breaks the rule can
       therefore wait for a reply that never comes.
   * - core reset alone in mid-traffic
     - Bursts, doorbells, chains, completions and flag writes in flight are lost. The
       ports behave as the reset table gives, and the ring keeps running. A host access
       in the first cycle after the walk ends is served normally. A ring access follows
       the windows given for a ring access to a core register during a core reset.
   * - ring reset alone in mid-traffic
     - Doorbells, chains and flag writes carry on. Core registers keep their values.
       An access in flight gets no reply, and the master starts again after IDLE.
