Upstream packer specification
=============================

The packer takes Ethernet frames from two RGMII ports, queues them in 64
service flows and fills every grant that the host writes with exactly the
grant's capacity, as segments of one flow cut into LDPC codeword payloads. The
codewords of four OFDMA channels leave on a seven-pair LVDS link to the
modulator test board. The device is an LFE5U-85F-8BG381. The formats, pins and
registers are in the interface note, and this note gives the function of each
unit, the sizes and rates behind it, and the rules for the cases that are not
ordinary operation.

Normal operation
----------------

A frame enters a MAC, is checked, mapped to a flow and written into the port's
store-and-forward frame FIFO with a 6-byte frame header. ``flow_queue`` moves
whole frames from the two FIFOs into the flow's byte stream in 64-byte blocks.

A grant from the host enters its channel's ``grant_intake``, is checked and
goes straight through ``capacity_engine`` and ``codeword_planner``. The planner
cuts the grant into parts, one per frame in which a codeword starts, and
returns them to the intake's release queue. One release window before a part's
deadline, ``release_arbiter`` gives it a ticket and reserves the flow's bytes
for it. The channel's ``segmenter`` reads the reservation, writes the segment
header, the flow bytes and the padding, and hands the codewords to the link
scheduler, which sends them in ticket order and then earliest deadline first.

Units
-----

==================== ========= =============================================================================================
Unit                 Instances Function
==================== ========= =============================================================================================
``rgmii_mac``        2         RGMII receive, FCS, drops, flow lookup, frame header, 16 KiB frame FIFO into ``core_clk``
``rgmii_tx``         2         PAUSE frames on RGMII transmit, refresh at half the pause time, zero quanta at the end
``mdio_master``      1         clause 22 frames at 2.5 MHz, link poll of both PHYs every 1 ms, PHY resets
``flow_queue``       1         64 flows in 2,048 blocks, commit, flow limits, reservation, four readers, in-order block free
``grant_intake``     4         grant FIFO of 512, checks, release queue of parts
``timebase``         4         frame, release and deadline instants in 1/256 cycles
``capacity_engine``  4         coded bits per frame, four minislots per cycle
``table_update``     4         derived data-cell counts of a bank, divided clock
``codeword_planner`` 4         codeword plan, parts, capacity
``release_arbiter``  1         deadline order across channels, tickets, reservations
``segmenter``        4         segment header, flow bytes, pad, codeword payloads
``link_scheduler``   1         ticket order, earliest deadline first, packet build
``lvds_link``        1         framer, CRC-32, training, 4:1 gearing, seven pairs
``host_bridge``      1         245 FIFO, commands, responses, register bus
``flash_access``     1         SPI master of the configuration flash at 30 MHz, 512-byte read buffer
``clock_reset``      1         PLL, edge clock, resets, flush handshakes, loss detectors
``sdram_ctrl``       1         SDRAM power-up, refresh, one request at a time, I/O registers
``trace_capture``    1         trace words into per-channel chunks, part admission, loss records, SDRAM ring, read-back
==================== ========= =============================================================================================

Rates and sizes
---------------

Ports
~~~~~

Each port runs at 1 Gb/s line rate. A 1518-byte frame takes 1538 bytes of line
time with preamble and gap, and 1524 bytes in the queue with its header, so two
ports at line rate put 2 x 1524 / 1538 x 1 Gb/s = 1.982 Gb/s into the queue.
Short frames put in less (64-byte frames give 2 x 70 / 84 = 1.667 Gb/s). The
core path is 64 bits at 50 MHz, 3.2 Gb/s into the queue and 3.2 Gb/s out of
it. Each MAC's frame FIFO holds 16 KiB, ten maximum-length frames, so a port
rides out 130 us of queue stall at line rate.

PAUSE marks
~~~~~~~~~~~

A port asks its partner to stop with a PAUSE frame, and the marks must leave
room for everything that still arrives after the request, so that a partner
that honours PAUSE never loses a frame. The time from a mark being crossed to
the last byte that the partner sends:

===================================================================== =======
Step                                                                  us
===================================================================== =======
request reaches the transmitter (compare, two-flop synchronizer)      0.10
PAUSE frame already on the wire, with its 13-byte gap                 0.68
our PAUSE frame, preamble to FCS (72 bytes)                           0.58
our PHY's transmit latency (a)                                        0.20
100 m of cable (a)                                                    0.57
partner PHY's receive latency (a)                                     0.40
partner's reaction, 1,024 bit times (a)                               1.02
partner's largest frame in flight, 1,522 bytes with preamble and gap  12.34
bytes already on the way back: partner PHY, cable, our PHY (a)        1.17
our capture and receiver                                              0.04
total                                                                 17.10
===================================================================== =======

IEEE 802.3 Annex 31B (timing considerations for PAUSE operation) bounds how
long a partner may go on starting frames after a PAUSE frame. We allow twice
the 512-bit pause quantum and mark it assumed. At 125 bytes per us the port
receives at most 2,138 bytes in 17.10 us. A frame puts its 6-byte header and at
most 7 bytes of word fill into the FIFO, less than its 20 bytes of preamble and
gap on the wire, so a byte on the wire is at most a byte in the FIFO.

* The FIFO refuses a word at 16,368 bytes (two words are kept free), so the
  high mark can be at most 16,368 - 2,138 = 14,230 bytes. We take 13,312
  (13 KiB), which leaves 918 bytes over.
* After a zero-quanta frame the partner's first bytes arrive 3.74 us later
  (the first seven steps without the reaction and the partner's frame, plus
  the way back). The core takes at most 400 bytes per us, 1,496 bytes in that
  time. We take a low mark of 4,096 bytes, so the FIFO does not run dry before
  the partner sends again.

The queue marks serve both ports at once. When the free count falls below the
low-free mark, each port can still bring its 2,138 bytes in flight and what
its FIFO holds. While the core runs, ``flow_queue`` moves at least 200 MB/s
per port against 125 MB/s of arrivals, so a FIFO holds at most one maximum
frame with its header (1,528 bytes) and the 478 bytes that arrive while the
other port moves a frame of the same flow ahead of it, 2,006 bytes in all.

* Both ports bring at most 2 x (2,138 + 2,006) = 8,288 bytes, 130 blocks.
  Each flow can start one more block than its bytes fill, 64 blocks for 64
  flows, so the queue needs 194 free blocks. We take a low-free mark of 224
  blocks, 30 over.
* The resume mark is 288 blocks, 64 above, so the queue takes at least 4 KiB
  (two maximum frames from each port) between a zero-quanta frame and the next
  PAUSE.

A FIFO or queue mark left at its reset value therefore loses no frame of a
partner that honours PAUSE with at most the assumed latencies. A core reset
flushes the FIFOs and drops what arrives while the free list is rebuilt,
PAUSE or not. Frames beyond a flow's block limit are dropped whole and
counted as before, because PAUSE stops a whole port and not one flow.

Queue depth and the frame envelope
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A part reserves only the bytes queued at its release, so a byte can wait up to
one frame period between the reservations of consecutive parts of its flow.
After its reservation a byte's block waits only until the segmenter reading
the part has read past it, because a reader frees every block after the
part's first as it issues the block's last word. The segmenters read at the
link's pace. At full grant load the parts of one frame carry one period of
arrivals, 2.1 Gb/s of payload, on the 3.0 Gb/s link, so they are read within
about 70% of a period, and the blocks reserved at one release are back before
the next. The queue is therefore fullest at a release instant, with one frame
period of arrivals in it. In rate run r1, whole 400 us frames on every
channel with both ports at line rate, it peaked at 1,577 blocks (the
``flow_queue`` of commit ef5bacd, ``runs/early-free.md``).

The queue holds 131,072 bytes. Less 4,096 bytes of partly filled tail blocks
(one per flow) and the 14,336 bytes (224 blocks) that the PAUSE low-free mark
keeps free, 112,640 bytes hold 454 us of arrivals at 1.982 Gb/s. Full load is
therefore specified for frame periods up to 450 us.

A frame lasts ``K (Nfft + Ncp) / 102.4 MHz``. The table gives the largest K
inside the envelope for each cyclic prefix, and the sustained load at the
largest K of the range, ``112,640 x 8 / T``.

======== ============ ===================== =================== =================
Ncp      50 kHz K max 50 kHz load at K 36   25 kHz K max        25 kHz load at K 18
======== ============ ===================== =================== =================
96       21           1.196 Gb/s            10                  1.223 Gb/s
128      21           1.178 Gb/s            10                  1.214 Gb/s
192      20           1.144 Gb/s            10                  1.196 Gb/s
256      20           1.112 Gb/s            10                  1.178 Gb/s
384      18           1.054 Gb/s            10                  1.144 Gb/s
512      18           1.001 Gb/s            10                  1.112 Gb/s
640      17           0.954 Gb/s            9                   1.082 Gb/s
======== ============ ===================== =================== =================

Between K max and the end of the range the load falls in proportion to 1/T.
These settings run at the load that the queue allows, and the ports send PAUSE
when that is reached.

We keep no margin beyond the PAUSE headroom. The 4.6 us between 454 and 450
us (about 17 blocks) is all that is left for blocks that have been read but
not yet freed at a release instant. Those are the first block of each
reservation whose retirement waits for an earlier one of its flow and the
block a record holds, at most two per record, so a full-load run at the top
of the envelope can pause its ports briefly, and no frame is lost when it
does. An 8 KiB margin on top of the headroom would end the envelope at 421 us.

Segment overhead
~~~~~~~~~~~~~~~~

Every part with ``C_p`` of 4 or more carries a 4-byte header, so a mean part of
``G`` bytes carries ``2.1 (G - 4) / G`` Gb/s of flow bytes at full grant load.
That drains 1.982 Gb/s for ``G >= 4 / (1 - 1.982 / 2.1) = 71.2`` bytes. A grant
that spans several frames carries one header per frame, which is counted in
``G`` as parts, not grants.

Link
~~~~

Six pairs at 500 Mb/s carry 3.0 Gb/s. A packet adds 16 bytes (a 12-byte start
and a 4-byte CRC) and up to 2 bytes of fill to the word. A short codeword of
105 bytes takes 123 bytes, so 2.1 Gb/s of payload in short codewords needs
2.46 Gb/s, and in long codewords 2.12 Gb/s. The link scheduler moves 8 bytes
per core cycle (400 MB/s) toward the 375 MB/s framer, so the link, not the
core, sets the pace.

The scheduler holds one descriptor per channel and picks among them in one
core cycle. The six deadline comparisons between the four held descriptors,
and each one's ticket test, are made a cycle ahead from the values the
holding registers and the ticket counter take at the edge, and kept in
flip-flops. The pick is then a few LUTs from registers, followed by the
multiplexer that loads the picked descriptor. A descriptor that refills a
holding register arrives with its comparisons, so the pick is the same in
every cycle as a comparison made in the pick cycle would give. The order
check in the RTL (simulation only) compares each pick with the held
descriptors themselves, not with the stored comparisons.

Modulator lead budget
~~~~~~~~~~~~~~~~~~~~~

The design counts a codeword late when the link scheduler hands its last word
to the packet FIFO after its deadline. The modulator lead must therefore
cover the modulator's own need plus the latency from that hand-over to the
last bit of the packet on the LVDS pins. We derived the latency from the RTL
for a packet of ``j`` payload bytes, which takes ``w = ceil((12 + j) / 8)``
FIFO words and ``n = ceil((16 + j) / 3)`` link words with its CRC-32.

=============================================================== ========= =========
Stage                                                           Clock     Cycles
=============================================================== ========= =========
hand-over cycle, the word is written at its end                 core      1
count of whole packets: counter, three delay registers, Gray    core      4
first ``link_clk`` edge after the count changes                 link      1
first synchronizer flop resolving late                          link      1
second flop, Gray decode, packet credit                         link      3
gearbox load, first piece, CRC term, CRC, output word           link      5
the packet's other link words                                   link      n - 1
ODDRX2F capture, then four bits of the last word                link      3
words ahead of the packet, at most ``514 - w``                  link      4 each
a packet already inside the framer                              link      15
=============================================================== ========= =========

The framer starts a packet only when the count of whole packets says that its
last word is in the FIFO, so the packet's own serialization is part of the
latency. Up to 512 FIFO entries, the FIFO's output register and the framer's
input register can hold words ahead of it. A packet of 3 or 4 payload bytes
fills two FIFO words and seven link words, the most link time per word, and
we allow one idle cycle after every packet on top. The bound is

``5 core cycles + (12 + n + 4 (514 - w) + 15) link cycles``

which is 16.756 us for ``j`` of 3 or 4, 16.612 us for a full short codeword
and 14.348 us for a full long codeword. Nearly all of it is the packet FIFO
filled with the smallest packets. The scheduler moves 400 MB/s toward a
375 MB/s framer, so a burst of released parts can fill the FIFO, and we count
it.

We checked the stages in a Verilator run of ``lvds_link`` alone
(``tests/unit/link_latency``, part of ``make unit``), with the ``link_clk``
phase swept over eight steps against ``core_clk``. For lone packets of eleven
sizes from 0 to 1800 payload bytes the last bit leaves at least one link cycle
before the derived figure, the late synchronizer cycle that simulation does
not produce, and for some payloads and phases exactly one, so the stages have
no slack. Back-to-back packets leave every ``n`` link cycles, and every
``n + 1`` for some packets of 5 payload bytes. The bench fails when the bound
is cut by one link cycle. The testbench checks every packet against its deadline plus
the whole bound.

A lead of ``m`` for the modulator itself therefore needs a register value of
``m + 838`` core cycles at least. A retrain of the link holds packets for
4096 words (32.8 us) and a link reset drops them, so neither is covered.

Trace
~~~~~

Each part stores a 16-byte plan record and its ``4 + R`` segment bytes,
zero-filled to a whole 8-byte word. The pad run that ends a part is not
stored. At full grant load the queue fills every segment, so a mean part of
``G`` bytes stores about ``G + 19.5`` bytes (the record and 3.5 bytes of
rounding on average), and every 512-byte chunk carries 504 of them. The trace
rate is ``2.1 (1 + 19.5 / G) 512 / 504`` Gb/s.

============================== ==========
Mean part                      Trace
============================== ==========
512 bytes                      2.21 Gb/s
105 bytes, one short codeword  2.53 Gb/s
75 bytes, the bridge's floor   2.69 Gb/s
============================== ==========

The earlier figure of 2.59 Gb/s at 75 bytes left out the rounding to whole
words. The requirements' 2.2 Gb/s holds for mean parts of 624 bytes or more.
The SDRAM section gives the trace 3.57 Gb/s with the bridge's whole rate spent
on read-back, above both the requirements' 2.8 Gb/s and the 2.69 Gb/s that the
smallest parts need. The trace port moves at most one word per core cycle,
3.25 Gb/s with chunk headers, which is still below the 3.85 Gb/s of chunk
writes, so the SDRAM keeps up with the core even in a burst and the chunk
buffer only has to cover the SDRAM's gaps.

Capture buffers
~~~~~~~~~~~~~~~

Every decision of the trace is made on ``core_clk``, in the trace domain. The
chunk builder, the ring, the loss records and the trace registers sit there,
and the eth side only moves words between the chunk buffer, the SDRAM and the
read-back FIFO.

================ ================ ========================================= ==========================================
Buffer           Clock            Size                                      Covers
================ ================ ========================================= ==========================================
trace buffer     ``core_clk``     1,024 words, two RAM banks of 512 x 69    link bursts of parts longer in the trace
chunk buffer     core to eth      16 chunks of 63 words, two banks of       open chunks, hand-over, refresh and
                                  512 x 64, 4 EBRs                          read-back gaps
command FIFO     core to eth      32 entries, distributed RAM               every chunk write and read the ring issues
return FIFO      eth to core      32 entries, distributed RAM               slots of chunks written to SDRAM
read-back FIFO   eth to usb       256 words of 33 bits, 1 EBR               one read of 512 bytes and its count
================ ================ ========================================= ==========================================

The trace buffer sits in ``link_scheduler``. Its gather works one core cycle
behind the packet state, from registered copies of every signal it reads, so
the trace adds a cycle of latency and changes nothing else. The trace port
moves one word a cycle, and the chunk builder takes a word in every cycle in
which the port offers one, so a part of ``w`` words takes ``w`` cycles and the
port never waits.

The buffer fills only while the scheduler sends parts whose trace is longer
than their link words. A part of one codeword with ``j`` payload bytes and a
segment takes ``ceil((12 + j) / 8)`` scheduler words, one a core cycle, and
``2 + ceil(j / 8)`` trace words, and the framer sends its ``ceil((16 + j) / 3)``
link words at 2.5 a core cycle. While the 512-word link FIFO has room, the
scheduler sends a part in as many cycles as it has words, the trace buffer
gains one word a part and the link FIFO gains the rest of the framer's lag.
Once the link FIFO is full, the framer paces the parts and the trace buffer
drains.

========================== ========= ========== ============= ============= ========== =========
Part                       Scheduler Trace      Framer        Link FIFO     Peak       Drain
                           words     words      core cycles   gain a part   words      a part
========================== ========= ========== ============= ============= ========== =========
105 bytes, one short code  15        16         16.4          1.28          400        0.4
75 bytes, the bridge floor 11        12         12.4          1.24          412        0.4
========================== ========= ========== ============= ============= ========== =========

The peak is the number of parts that fill the link FIFO, one trace word each.
A channel carries at most 256 parts a frame, one per minislot, so 2.1 Gb/s
of 75-byte parts needs frames of at most 1,024 x 75 x 8 / 2.1 Gb/s =
292.6 us, shorter than the longest full-load frame of 450 us, which carries
at most 1.37 Gb/s of them. The longest such frame in the table set (50 kHz,
K = 11, Ncp 640, 288.75 us) releases 1,008 parts of 75 bytes at once, and a
400 us frame 1,000 parts of 105 bytes, so a frame reaches the peak, and the
peak does not grow with the frame. The four channel pipelines
together add a part at most every 3 core cycles, and the core holds about 150
parts ahead of the scheduler in its release queues and segmenter outputs (an
estimate from their depths), so the scheduler is never starved while it
builds the peak. Both peaks stay well below the admission limit of 1,014
words. A builder that spent one cycle more per part would instead gain a
word a part on top, and the 105-byte frame would reach the limit near part
866. The rate runs report the buffer's peak.

The trace buffer cannot overflow. A part is admitted only while the buffer
holds fewer than 1,014 words. In any span of cycles an admitted part pushes at
most one word more than the link words it sends in that span, and at most four
parts, one per channel, are open at once. Its RAMs are written from registers,
so a word can be popped two cycles after its push. From the last cycle with
fewer than 1,014 words the buffer therefore gains at most four words and four
for the two cycles in which no word was ready to pop, 1,022 in all. A part
that finds the buffer fuller is replaced by one lost word.

The chunk builder never holds the port, so it must write faster than the
port whenever it has more to write than the words that arrive:

* Record word 0 of a part waits in a register of its channel until word 1
  brings the part's length. The builder decides the part in that cycle and
  writes both words in the next one.
* A loss record goes into the stream ahead of the part that it precedes, two
  words that did not come through the port.
* Each bank of the chunk buffer takes one word a cycle. A word's bank is its
  position in the chunk plus the chunk's count in its stream, modulo 2, so
  the consecutive words of one stream lie in alternate banks, across chunk
  boundaries as well.

The builder therefore writes up to two words a cycle, one into each bank. A
channel with words waiting writes two of them a cycle, so it gains a word on
the port every cycle and its wait of two record words and a loss record is
gone after four cycles. Words of different channels that meet on one bank in
one cycle write one after the other, and the port's one word a cycle keeps the
total waiting from growing. Each channel holds at most four waiting words.

A chunk's header travels with its hand-over command, not through the chunk
buffer, so a chunk boundary costs the builder no cycle. Each slot keeps a
chunk's 63 stream words. A chunk closed before it is full (a flush or an idle
channel) is handed over with its count of words, and the eth side writes zero
words after them.

The chunk buffer holds each channel's open chunk and the full chunks that wait
for the SDRAM. It is sized by rates, not by the longest part, because a part
can hold about 97 KB (193 chunks) and moves to SDRAM while it arrives.

* At the trace port's peak of one word every core cycle the eth side gets 0.4
  words of 8 bytes an ``eth_clk`` cycle, 0.406 with chunk headers. The writer
  takes 64 words in 131 cycles, 0.489 a cycle.
* The writer's gaps are refresh (11 cycles at most once per 802) and read-back.
  A 512-byte read takes 132 cycles, and with one TRACE_READ outstanding the
  next one comes 14.8 us later at the earliest (518 bytes of command and answer
  at 35 MB/s, 1,850 cycles). The writer keeps 91% of the cycles, 0.447 words a
  cycle, above the 0.406 that can arrive.
* Smaller reads cost the writer more. Reads of 16 bytes leave it 0.43 words a
  cycle, and reads of 8 bytes at the bridge's full rate 0.404, just below the
  core's peak. The core holds that peak only in bursts, since the grants carry
  at most 2.69 Gb/s of trace, 0.336 words a cycle.
* A read and a refresh back to back stop the writer for 143 cycles, in which at
  most 58 words arrive, less than a chunk. Between gaps the writer gains 0.083
  words a cycle, so it makes up those 58 words in 700 cycles, before the next
  refresh.
* A hand-over crosses the command FIFO in at most 6 ``eth_clk`` cycles and a
  returned slot crosses back in at most 4 core cycles, about 130 ns together,
  against 1.05 us for a chunk's write. It holds at most one slot more than a
  write in the SDRAM alone would.
* The four open chunks can fill in the same few cycles. While the SDRAM takes
  chunks, at most five full chunks therefore wait or are being written (the
  four and one held through a gap), one more waits for its return, and with
  the four open ones at most ten slots are busy.

A part is admitted while at least three of the sixteen slots are free and not
reserved. It reserves one slot when its record words, with a loss record if
one is due, do not fit in its channel's open chunk, and takes the rest of its
slots as it goes. The builder compares with the open chunk's room of the
cycle before, less the two words that a cycle can write and the two of a
loss record whether one is due or not, so a part near the end of a chunk can
reserve a slot that it does not use, and the slot comes back a cycle after
the part ends. The other channels' parts hold at most three reservations,
so while the SDRAM takes chunks at least 16 - 10 - 3 = 3 slots are free and
unreserved, and no part is refused. A part that runs past its reservation
finds a free slot, because at most 10 + 4 = 14 slots are busy or reserved.
The buffer therefore cannot run out while the SDRAM takes chunks, whatever
the length of the parts.

Every chunk write holds a slot until its return, and the ring issues a read
only for the one TRACE_READ that the bridge lets through at a time, so at most
17 commands are ever in the command FIFO and at most 16 slots in the return
FIFO. Both FIFOs have 32 entries, and neither can fill.

In stop mode the SDRAM takes nothing once the ring is full. The ring's room
is the ring size less the chunks written and not yet read, and a part is
admitted only while it exceeds the slots that are busy or reserved by more
than the slot that the part reserves. A chunk handed over keeps its slot
until its write returns, so it counts as a busy slot and not against the
room, and the room falls at the edge at which the slot comes back. A part
longer than the ring's room and the free slots together still runs into a
full buffer, and is cut short with zero words as the interface describes. In
overwrite mode the ring never runs out.

The eth side takes the commands in order. A chunk write sends the command's
header, the slot's words and zero words up to 64, in one burst into its row,
and then returns the slot. A read sends its count and then the words read
into the read-back FIFO. The eth side decides nothing about records,
channels or the ring, so its paths end at the command FIFO's output register,
the SDRAM sequencer and the chunk buffer's read port. The read port
registers its address beside each bank and its data after the block's own
register, so a word reaches the writer three cycles after its address. The
writer moves its buffer address on the SDRAM word that takes a pair, at
least four cycles before it takes the next pair, so the two extra cycles
cost the write burst nothing. The writer decides a cycle ahead which of its
word registers loads, so the decision crosses from the SDRAM side to the
word registers beside the buffer in a register of its own.

The read-back path is the read request, which crosses from ``usb_clk`` to the
trace domain as a toggle with its count held, and the read-back FIFO from
``eth_clk`` to ``usb_clk``. A reset of the usb, trace or eth domain flushes
both together, so a request never meets the answer to an earlier one, and
the bridge answers a request that the reset cut with count 0.

Loss of parts
~~~~~~~~~~~~~

Capture drops whole parts and never stalls the packer.

* The scheduler replaces a part by one lost word when its trace buffer is too
  full, as derived above.
* The chunk builder decides each part when the second word of its record
  arrives. The part is admitted on the buffer's free slots and, in stop mode,
  the ring's room, as derived above, and never on its own length. Parts that
  start while a channel still owes zero words are dropped.
* A part is also dropped when words of its channel's previous part still
  wait for a bank at its decision, so that each channel has at most one
  admitted part in the builder. The previous part's last word reaches the
  port two cycles before the decision and is written in the next cycle unless
  another channel's loss record or record words hold both banks, so this
  needs two parts of one channel back to back behind another channel's
  decision.
* An admitted part that finds no free chunk later, which takes a part longer
  than the ring's room and the free slots in stop mode, is finished with zero
  words up to its record's length and counted as lost. A core reset ends the
  parts in flight the same way, and so does a restart of the ring after an
  eth reset.
* In stop mode a full ring stops the hand-overs, and parts are dropped at
  admission until the host reads.

Every lost part adds one to register 0xB005 and to its channel's loss record,
with 16 bytes and its ``4 + R`` bytes zero-filled to a word. The loss record
goes into the channel's stream just before its next admitted part, with the
grant tag and frame of the first part lost and the core time of the cycle in
which that part is admitted.

The core's reset is asserted without regard to ``core_clk``, so the trace
port's word can change in the cycle in which the trace domain samples it. The
builder registers the port once and takes the core's reset state through a
two-flop synchronizer. A word taken in that cycle belongs to a part that the
reset ends, so it can only reach a part that is counted as lost.

Trace resources
~~~~~~~~~~~~~~~

Synthesis with the project's settings (``synth_ecp5 -nowidelut``) gives the
following for the whole of ``trace_capture`` and for ``sdram_ctrl``, of
commit aed0dba (decisions on ``eth_clk``) and of commit 19bc284 (decisions
on ``core_clk``), and for the blocks of 19bc284 each synthesized alone. LUT4
counts include two for every carry cell, and distributed RAM is counted in
``TRELLIS_DPR16X4`` cells.

======================================= ======== ============ ===== ===============
Block                                   LUT4s    Flip-flops   EBRs  Distributed RAM
======================================= ======== ============ ===== ===============
``trace_capture``, aed0dba              5,120    3,598        7     20
``trace_capture``, 19bc284              10,382   4,933        5     57
of which ``trace_capture_chunks``       8,372    3,710        0     0
of which ``trace_capture_ring``         1,157    350          0     15
of which ``trace_capture_writer``       442      277          0     0
``sdram_ctrl``, both commits            187      298          0     0
======================================= ======== ============ ===== ===============

The chunk buffer's two banks take 4 EBRs and the read-back FIFO 1, and the
512-word trace FIFO's 2 EBRs are gone. The command FIFO takes 40 of the
distributed RAM cells, the return FIFO 2 and the ring's queue of closed
chunks 15. With the scheduler's growth (2,587 LUT4s and 4 EBRs, of commit
294d698) the trace comes to about 13,200 LUT4s and 9 EBRs, against the
requirements' estimate of 3,500 LUTs and 8 RAMs for the SDRAM controller and
trace capture. The estimate did not foresee three things:

* The trace is four streams, each with its own open chunk, part admission,
  loss record and counters. The chunk builder keeps that state in registers:
  per channel a queue of four port words, the held record word, the loss
  accumulators and a copy of the loss record taken at admission. To write up
  to two words a cycle it picks each bank's word from eight candidates of 64
  bits, and to close at ``core_clk`` with decisions from registers it keeps
  the counts after a write beside the choice and a full chunk's record a
  cycle later. That makes it twice the size of the first release's builder
  on ``eth_clk``.
* The scheduler gathers each part's segment bytes into whole words across
  codewords that start at any byte, for four interleaved channels, which takes
  a byte shifter and four carried partial words.
* A part's trace can be longer than its link packets, so the scheduler needs
  a burst buffer of 1,024 words.

The whole design of commit 294d698 packed into 61,221 of the device's 83,640
LUTs and 180 of its 208 EBRs, and the trace grows by about 5,300 LUT4s and
gives back 2 EBRs, so the device keeps room for it. Keeping the per-channel
queues and loss record copies in distributed RAM would save LUTs and is not
done.

Host bridge
~~~~~~~~~~~

The synchronous 245 FIFO moves about 35 MB/s (an assumed figure for the
bridge chip at 60 MHz with USB high-speed bulk transfers). A grant costs 9
bytes, so 2.1 Gb/s of grants needs mean grants of 2.1e9 / 8 x 9 / 35e6 = 67.5
bytes or more. We budget 75 bytes, which leaves 3.5 MB/s for tables,
registers and read-back. Host-to-device traffic has priority and a read-back
burst stops at 512 bytes (15 us), so a grant waits at most one burst behind a
read. A FLASH command holds the decoder for up to 223 us, and the flash
section below gives the lead that grants need around it.

The 35 MB/s is the chip's USB side, one high-speed link that both directions
share, while its FIFO side takes a host byte every ``usb_clk`` cycle and the
encoder writes one every two cycles (30 MB/s). A byte either way therefore
counts against the same 35 MB/s, and the read-back gets only what the grants,
registers and tables leave of it, which the host must respect:

* The encoder goes on with a burst while RXF# is high, and at the link's
  limit the chip shows RXF# high whenever it has no byte from the USB side.
  A TRACE_DATA therefore leaves in one piece, 518 bytes in 14.8 us, and a
  grant waits behind it at most that long, which is the one burst above.
* The grants sent during the burst (14.8 us x G bytes) drain only at the
  spare rate s = 35 MB/s - G - P, where P is the host's register traffic. The
  next TRACE_READ must come at least 518 bytes / s later, or each burst adds
  to the lag. With 75-byte grants (G = 31.5 MB/s) and the rate runs' queue
  polls every 10 us (P = 1.1 MB/s), s is 2.4 MB/s and the reads must be 216 us
  apart. The rate runs read 512 bytes every 242 us, 90% of that share, and
  with 105-byte grants (s = 11.4 MB/s) every 51 us.
* The tables of four channels of 256 minislots are 1,032 writes of 8 bytes,
  236 us at 35 MB/s. Grants sent meanwhile wait behind them, so a host sends
  its first grants once the tables are in. At 60 MB/s they took 138 us.

A host that reads the trace back without pause at full grant load breaks the
second rule. ``trace_readback_grant_rate`` did so on commit a572b65, with
the bridge chip model limited to 35 MB/s, and 820 of its 960 grants reached
the intake after their release and were refused with reason 3.

Register accesses behind a TRACE_READ do not hold grants while their answers
fit in the decoder's answer queue of eight. A grant therefore waits behind a
TRACE_READ only if the host sends nine commands with a response before the
TRACE_DATA has been written, and then only from the ninth until the
TRACE_DATA and the first queued answer have left. The TRACE_DATA takes its
518 bytes at what the grants leave of the bridge.

* With 105-byte grants at 2.1 Gb/s, grants take 2.1e9 / 8 / 105 x 9 = 22.5
  MB/s. A poll of register 0x1002 every 10 us (3 bytes of command, 8 of answer) takes 1.1
  MB/s, so the TRACE_DATA needs 518 / 11.4 MB/s = 45 us of bridge time and
  more while the eth side serves the chunk writes queued ahead of the read.
  Eight answers cover 80 us of polls, so the queue fills only if the
  TRACE_DATA takes longer than that.
* With 75-byte grants the bridge leaves 3.5 MB/s. A poll every 25 us takes
  0.44 MB/s of it, and the TRACE_DATA then takes 518 / 3.06 MB/s = 169 us,
  less than the 200 us of eight polls.

A host that polls registers every ``P`` while a TRACE_DATA takes ``T``
therefore holds no grant behind the read as long as ``8 P`` exceeds ``T``.
Past that a grant waits up to ``T - 8 P`` and one answer longer, on top of
the one burst above.

The one-burst limit holds only while the host keeps one TRACE_READ
outstanding, since a second read makes the decoder wait in its response state
until the first TRACE_DATA has been sent. The decoder checks this when it
takes a TRACE_READ opcode. If the encoder is still sending an earlier
TRACE_DATA, the read is counted in register 0xA003. The test is registered
before it reaches the counter, which keeps it off the decoder's usb_clk
paths. A second read that the decoder reaches only after the first answer has
been written to the chip is served as a lone read and holds nothing up, so
it is not counted.

Channel pipeline
~~~~~~~~~~~~~~~~

At 75-byte grants the bridge delivers at most 35e6 / 9 = 3.9 million grants a
second, one per 12.9 core cycles if every grant goes to one channel. A channel
pipeline therefore sustains one grant per 12 core cycles plus a quarter cycle
per minislot, since the capacity engine reads four minislots per cycle and
larger grants come less often. The planner emits one codeword per cycle, so a
grant of many codewords takes one cycle per codeword when that is longer. The
link needs at least 16 core cycles for a short codeword's packet, so the
planner stays ahead of it.

Channel and queue resources
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Register files that are read at one or a few addresses at a time are kept in
distributed RAM, with an asynchronous read as before:

* The pattern file of ``table_update`` (16 patterns of 16 six-bit cell
  counts) and each lane's counts per pattern. Every derivation writes both in
  full before it reads them, so they need no reset.
* The 32 codeword parameter words of ``channel_tables``. The sweep that clears
  the table RAMs after a reset also writes them with zeros, and no grant or
  table write is taken before it ends.
* The row maps of ``channel_tables``, through ``ram_async``. The same sweep
  writes their reset value.
* The four frame record slots of ``capacity_engine``.
* The held blocks, the last blocks and a copy of the record flows in
  ``flow_queue_reserve``, the copy for the lookups by reservation id. A walk
  can finish in the cycle of a merge, so the last blocks have one memory for
  DECIDE and merges, one for walks and a flag per record naming the newer one.

The eight banks of each queue data lane are ORed rather than selected, since
``ram_sdp`` with ``ZERO_UNREAD`` clears the read register of every bank that
was not read, which the EBR's output reset does at no cost.

Synthesis of each unit alone (``synth_ecp5 -nowidelut``) gives the following
for commit 22ae756 and commit 1cad492. LUT4 counts include two for every
carry cell. A distributed RAM cell holds 16 words of 4 bits and packs into
four LUTs and a write-port slice.

==================================== =============== =============== ========== ====
Unit                                 LUT4s           Flip-flops      RAM cells  EBRs
==================================== =============== =============== ========== ====
``channel_pipeline``                 5,751 to 4,066  5,632 to 2,105  0 to 70    13
of which ``table_update``            1,689 to 1,072  2,431 to 255    0 to 36    0
of which ``channel_tables``          1,235 to 427    1,224 to 232    0 to 16    9
of which ``capacity_engine``         1,154 to 934    684 to 404      0 to 18    0
of which ``codeword_planner``        1,711 to 1,657  1,292 to 1,213  0          4
``flow_queue``                       6,662 to 5,230  2,861 to 2,519  93 to 118  72
of which ``flow_queue_reserve``      2,702 to 1,742  918 to 582      17 to 42   2
of which ``flow_queue_data``         850 to 642      362 to 356      0          64
==================================== =============== =============== ========== ====

The whole design of commit 1cad492 packs into 60,441 of the device's 83,640
LUTs, 36,379 flip-flops, 697 distributed RAM cells and 181 EBRs, against
67,032 LUTs, 50,829 flip-flops and 392 cells on commit 22ae756.

The second profile (commit 9f890d9) adds the row maps to ``channel_tables``,
the row registers to the engine and the planner, and check 7 to
``grant_intake``. Commit 64ba937 gives the figures of 1cad492 above for the
channel units, and the same synthesis of each unit alone gives, per channel:

==================================== =============== =============== ========== ====
Unit                                 LUT4s           Flip-flops      RAM cells  EBRs
==================================== =============== =============== ========== ====
``capacity_engine``                  934 to 959      404 to 408      18         0
``channel_tables``                   427 to 468      232             16 to 24   9
``table_update``                     1,072           255             36         0
engine and its tables, the three     2,433 to 2,499  891 to 895      70 to 78   9
``codeword_planner``                 1,657 to 1,656  1,213 to 1,217  0          4
``channel_pipeline``                 4,066 to 4,126  2,105 to 2,113  70 to 78   13
``grant_intake``                     403 to 440      396             32         2
==================================== =============== =============== ========== ====

The engine and its tables grow by 2.7% in LUTs, 0.4% in flip-flops and by no
EBR, inside the tenth that the requirements allow. The map's eight RAM cells
(four for the engine's rows and two for each bank's mapped bits) are 11% more
RAM cells. Counted at four LUTs each, as they pack, the engine and its tables
grow by 98 of 2,713 LUTs, 3.6%.
The whole design of commit 9f890d9 packs into 60,905 LUTs, 36,490
flip-flops, 733 distributed RAM cells and 181 EBRs, against 60,205, 36,458,
701 and 181 on commit 64ba937.

SDRAM
-----

The trace goes to one 512-Mbit SDR SDRAM of 16M x 32 (4 banks, 8,192 rows,
512 columns) on the pins of banks 0 and 1. ``sdram_ctrl`` runs it from
``eth_clk`` at 125 MHz, so a cycle is 8 ns and the bus peaks at 4 Gb/s. The
part is not chosen yet. We assume the usual figures of a 143 or 166 MHz part
of this size, marked (a), and round each one up to whole cycles.

======================= ================ ====== ===========================================
Figure                  Part (a)         Cycles Use
======================= ================ ====== ===========================================
CAS latency             3                3      CL 2 is not rated at 125 MHz in this class
tRCD                    15 ns            2      ACTIVE to READ or WRITE
tRP                     15 ns            2      precharge to ACTIVE
tRAS                    42 ns            6      ACTIVE to precharge, at least
tRC                     60 ns            8      ACTIVE to ACTIVE in one bank
tRRD                    12 ns            2      ACTIVE to ACTIVE in two banks
tRFC                    66 ns            9      AUTO REFRESH to the next command
tWR                     2 clocks         2      last write word to precharge
tMRD                    2 clocks         2      LOAD MODE REGISTER to the next command
refresh                 8,192 in 64 ms   976    one AUTO REFRESH per 7.8 us
tAC, tOH at CL 3        5.4 ns, 2.5 ns          read word valid from one edge to the next
tLZ, tHZ                1.0 ns, 5.4 ns          read data bus driven and released
tIS, tIH and tDS, tDH   1.5 ns, 0.8 ns          commands and write data at the part
======================= ================ ====== ===========================================

Commands
~~~~~~~~

The mode register holds 0x030: burst length 1, sequential, CAS latency 3.
Every request of the interface note names its own length of 1 to 128 words
inside one 512-byte chunk, which lies in one row of one bank. With bursts of
one word the controller issues a READ or WRITE with its own column in every
cycle, so the bus moves a word per cycle with no mask, wrap or burst stop. The
command bus is then full while data moves, which costs each request two
cycles for its ACTIVE, counted below.

A request runs in four steps.

1. The controller takes it in an idle cycle (``request_ready``), unless a
   refresh is due.
2. It issues ACTIVE with the row once the bank has recovered from its last
   access and, for a write, once the bus has turned around after a read.
3. tRCD later it issues one READ or WRITE per cycle on consecutive columns.
   The last one sets A10, so the bank precharges itself behind the next
   request. A request of fewer than 4 words starts its columns ``4 - N``
   cycles later, so that its precharge cannot start before tRAS.
4. It is idle again. ``write_next`` runs one cycle ahead of each WRITE, and
   each read word reaches ``read_data`` with ``read_valid`` 7 cycles after its
   READ, while the next request may already run.

The controller keeps these spacings, counted between its decisions, which all
reach the pins through the same two registers:

* ACTIVE in a bank at least 4 cycles after its last WRITE (tWR and tRP) and
  3 cycles after its last READ, since the auto precharge of a one-word READ
  starts one cycle after it. The last column comes at least 5 cycles after
  ACTIVE, which keeps tRAS and tRC.
* A WRITE at least 5 cycles after the last READ, for the bus turnaround
  derived under pin timing below.
* AUTO REFRESH only when every bank has finished its precharge, and nothing
  for tRFC after it.

Address mapping
~~~~~~~~~~~~~~~

==================== ================== ======================================
Word address bits    SDRAM              Note
==================== ================== ======================================
23:11                row                13 bits
10:9                 column bits 8:7    chunk index bits 3:2
8:7                  bank               chunk index bits 1:0
6:0                  column bits 6:0    word in the chunk
==================== ================== ======================================

Chunk ``c`` lies at word address ``128 c``, so consecutive chunks of the ring
fall in banks 0, 1, 2, 3, 0 and so on. While chunk ``c + 1`` is written, the
bank of chunk ``c`` precharges behind its data, and the trace's sequential
writes never wait for a precharge. A bank comes back only every fourth chunk.
Where a ring of a size that is not a multiple of 4 wraps, two chunks meet in
one bank, which costs 2 cycles once per lap.

Power-up and reset
~~~~~~~~~~~~~~~~~~

The controller takes ``eth_rst_n`` through a local reset stage, which
releases it a cycle later. It then raises CKE, and at the pins PRECHARGE ALL
follows 12,799 cycles of COMMAND INHIBIT with CKE high (102.39 us, above the
part's 100 us of 12,500 cycles). The sequencer's count of 12,800 starts one
cycle before CKE rises. The controller then waits tRP, issues 8 AUTO
REFRESH commands tRFC apart and sets the mode register. ``ready`` rises with
the mode register set, 12,875 cycles (103.0 us) after ``eth_rst_n`` is
released, and the first ACTIVE comes at least tMRD later. DQM stays high
until the LOAD MODE REGISTER command, with which it falls.

An eth reset stops the controller at once. CKE falls, the command pins show
COMMAND INHIBIT, DQ is released and ``ready`` falls, while the SDRAM clock
keeps running. After the release the whole power-up sequence runs again. A
request in progress is dropped, and the SDRAM's content counts as lost, so
from the fall of CKE to the next LOAD MODE REGISTER no refresh is owed and no
earlier write is kept. A bank that the reset leaves open stays open through
the power-up wait, beyond the part's tRAS maximum of 100 us (a), until
PRECHARGE ALL, and its row is lost with the rest. The trace restarts its
ring after the reset.

Refresh
~~~~~~~

A refresh is due 800 cycles (6.4 us) after the previous AUTO REFRESH. The
controller then takes no new request, waits until every bank has finished its
precharge and issues AUTO REFRESH. The longest delay comes from a 128-word
write taken in the cycle before the refresh is due. It waits up to 3 cycles
for its bank, its last WRITE comes 132 cycles after it was taken and its
bank's precharge takes 4 more, so consecutive refreshes lie at most 937
cycles (7.50 us) apart, inside the 976 cycles (7.81 us) that 8,192 rows in
64 ms allow. Every row is therefore
refreshed within 61.4 ms.

Efficiency
~~~~~~~~~~

A chunk of 128 words is written in 131 cycles: one to take the request, one
for ACTIVE, one more for tRCD and 128 WRITEs. Bank interleaving makes that the
normal case, 97.7% of the cycles. A refresh in a stream of writes costs 11
cycles (the precharge of the last bank, AUTO REFRESH and tRFC) at most once
per 802 cycles, 1.4%. Chunk writes therefore reach 96.4% of the bus, 3.85
Gb/s.

A read of 512 bytes, the largest that the bridge asks for, takes 131 cycles
the same way and one more for the turnaround before the next write. The table
puts the trace's heaviest load, 2.59 Gb/s at 75-byte parts, together with the
bridge's whole 35 MB/s as read-back, which cannot both happen at once because
grants then take the bridge.

=============================== ================= ===================== =======
Load                            Rate              SDRAM cycles a second Share
=============================== ================= ===================== =======
trace chunk writes              2.59 Gb/s         82.8 million          66.3%
read-back in 512-byte reads     35 MB/s           9.0 million           7.2%
refresh, 11 cycles each         156,250 a second  1.7 million           1.4%
total                                             93.6 million          74.9%
=============================== ================= ===================== =======

The requirements' 2.8 Gb/s is 70% of the 4 Gb/s bus. The command sequence
gives the trace 96.4%, and with refresh and the bridge's whole rate spent on
read-back it still leaves the trace 3.57 Gb/s, above both the 2.8 Gb/s and
the 2.59 Gb/s that the trace needs. Reads of 8 bytes, the smallest, cost 8
cycles each (taking the request, ACTIVE, tRCD, 2 cycles of tRAS padding,
two READs and the turnaround). The bridge carries at most 2.5 million of them a second (14 bytes
of command and answer each), 20 million cycles, and the total is then 84% of
the bus.

Pin timing
~~~~~~~~~~

The SDRAM clock is ``eth_clk`` inverted, forwarded by an ``ODDRX1F``.
Commands, addresses, masks and write data leave registers in the I/O cells at
the rising edge of ``eth_clk``, and the part samples them half a cycle later.
Read data is captured by input registers in the I/O cells on ``eth_clk``
itself. A READ launched at one edge has its word inside the capture window at
the fourth edge after it, so the read data needs neither a shifted clock nor
a clock crossing, and the PLL's fourth output stays spare.

Figures in ns, counted from the edge ``R0`` at which a command leaves its
output register:

================================================= ===== ===== ================
Path                                              Early Late  Source
================================================= ===== ===== ================
output register, clock to output                  1.02  1.02  timing database
``ODDRX1F``, clock to output                      0.74  0.74  timing database
LVCMOS33 output buffer                            1.82  2.19  timing database
LVCMOS33 input buffer                             0.92  0.97  timing database
board trace, each way                             0.50  0.50  (a)
``eth_clk`` skew between I/O cells                0.30  0.30  (a)
input register setup, hold                        0.32  0.26  timing database
part's clock edge for the command (falls at 4.0)  7.06  7.43
command at the part, changes at                   3.34  3.71
read window at our input register, opens by             30.30
read window at our input register, closes after   34.98
================================================= ===== ===== ================

The read window follows from the part's edge: a word is valid from tAC after
the edge before its CAS latency edge (``7.43 + 16 + 5.4``) to tOH after that
edge (``7.06 + 24 + 2.5``), then crosses the board and our input buffer.

============================== ====================================== ========= =========
Check                          Figures                                Need      Margin
============================== ====================================== ========= =========
command setup at the part      ``7.06 - 3.71 - 0.30 = 3.05``          1.5 (a)   1.55
command hold at the part       ``8 + 3.34 - 7.43 - 0.30 = 3.61``      0.8 (a)   2.81
read setup at edge ``R0 + 32`` ``32 - 0.30 - 30.30 = 1.40``           0.32      1.08
read hold at edge ``R0 + 32``  ``34.98 - 32 - 0.30 = 2.68``           0.26      2.42
read to write turnaround       WRITE drives at ``40 + 0.76 + 2.11``,  0         5.54
                               the part lets go by
                               ``7.43 + 24 + 5.4 + 0.5``
============================== ====================================== ========= =========

The read setup margin falls one for one with a longer round trip on the
board, so the clock and data traces must together stay within 2.0 ns (a)
there and back. A READ after a WRITE needs no turnaround. It comes at least
4 cycles after the last WRITE, and the part drives DQ from tLZ after the
second edge after the READ, while our drivers let go 11.3 ns after the last
WRITE leaves.

The primitive models of the testbench have no delay, so in simulation the
SDRAM clock rises exactly at the falling edge of ``eth_clk`` and commands
change at its rising edge. The testbench's SDRAM model therefore puts the
whole round trip on its read data: the clock's output path (2.56 to 2.93 ns),
both board traces (1.0 ns) and our input buffer (0.92 to 0.97 ns), 4.48 to
4.90 ns in all. With 4.7 ns the capture sees 1.9 ns of setup and 3.2 ns of
hold in simulation, and with no delay every read fails.

The SDRAM adds no clock crossing. Synthesis of commit 20a2196 gives
``sdram_ctrl`` 188 LUT4s (142 logic LUTs and 23 carry cells), 296
flip-flops, 120 of them in the I/O cells, and no block RAM
(``runs/ooc-sdram.md``).

Table set
---------

Codes and shortening
~~~~~~~~~~~~~~~~~~~~

We use the three upstream codes of the DOCSIS 3.1 Physical Layer
Specification, section on forward error correction for the upstream: long
(16200, 14400), medium (5940, 5040) and short (1120, 840). Their lengths are
fixed. Per table row, the codeword parameter table enables codes and sets
the largest shortening ``smax`` of each in bytes. The selection and shortening
rule, in whole bytes, is the one given in the interface note under "Codeword
plan". It fills the grant with full codewords, largest enabled code first,
and then places at most one shortened codeword of the first code that still
fits with at least ``k - smax`` bytes.

Reference tables
~~~~~~~~~~~~~~~~

Tests and the default host set-up use the following tables, in the rows that
the reset row map gives the IUCs with profile 0 (row ``u`` for IUC ``u``).
Other values are legal within the ranges of the interface note.

========== ======================== ==========================================
IUC        Bit loading (bits/cell)  Codes, smax long / medium / short (bytes)
========== ======================== ==========================================
5          2 (QPSK)                 short, - / - / 104
6          4 (16-QAM)               medium and short, - / 525 / 104
9          6 (64-QAM)               all, 1170 / 525 / 104
10         8 (256-QAM)              all, 1170 / 525 / 104
11         10 (1024-QAM)            all, 1170 / 525 / 104
12         11 (2048-QAM)            all, 1170 / 525 / 104
13         12 (4096-QAM)            all, 1170 / 525 / 104
========== ======================== ==========================================

A long codeword shortened to its limit still carries 630 bytes, a full medium
codeword's payload. Pilot pattern 0 has no pilots. Pattern 1 puts two pilot
cells on the first and the last subcarrier of the minislot. Pattern 2 puts one
pilot cell on every second subcarrier. The reference exclusion table
excludes no subcarrier except the two centre minislots of the channel, which
lose two subcarriers each.

Counting a minislot's bits
~~~~~~~~~~~~~~~~~~~~~~~~~~

A minislot is Q subcarriers by K symbols. Excluded subcarriers carry nothing
in any symbol. A pilot cell carries nothing. Every other cell carries the
row's bit loading. So a 50 kHz minislot of pattern 1 at K = 9 and 1024-QAM has
``8 x 9 - 4 = 68`` data cells and 680 coded bits. The interface note gives the
formula, and ``table_update`` evaluates it for every row and minislot of a bank
when the bank is activated.

Second profile
~~~~~~~~~~~~~~

Every grant names its profile in bit 15 of its tag field, and each bank of
each channel has a row map (table 4) from IUC and profile to one of the
bank's sixteen table rows. The data IUCs are seven (5, 6 and 9 to 13), so two
profiles of each take 14 rows, and the bit loading, derived and codeword
parameter tables keep their size. They are indexed by row where they were
indexed by IUC. The map is banked with the other tables and obeys the same
locks, and its reset value (row ``u`` for IUC ``u`` with profile 0, no row for
profile 1) keeps a host that ignores the profile on release 1.0's behaviour.

* ``channel_tables`` holds the map's 32 entries of 5 bits per bank in two
  parts, written together. The engine's part holds the 4-bit rows of both
  banks, 64 words addressed by bank, profile and IUC. The checks' part holds
  the mapped bit as two 32-word RAMs, one per bank, read at one address, so
  that check 7 sees both banks at once. Both are in distributed RAM through
  the ``ram_async`` wrapper, which the ASIC build maps to a register-file
  macro. The clearing sweep after a core reset writes the reset map into
  both, the mapped bits of both banks together in its first 32 cycles, and a
  grant's decision waits for them. A grant that meets the wait is refused
  with reason 1 in any case, since a channel leaves a core reset disabled and
  needs three register writes before it is enabled, but the wait keeps check
  7 off whatever the RAM held before the reset.
* ``grant_intake`` makes check 7 in its decide cycle, from the banks of the
  first and last frames (with the same bank choice as the engine) and the
  two mapped bits of the grant's pair. The pair's entries are read from the
  candidate register, so the check adds no cycle.
* ``capacity_engine`` reads the map once for every frame that it sums: at
  the grant's acceptance for the bank of the first frame, and while it walks a
  frame for the bank of the next one. The row goes into the lane addresses
  (bank, row, minislot row) and into the frame record. A window that runs on
  into the next frame reads that frame's minislots with the next frame's row.
* ``codeword_planner`` addresses the codeword parameters with the bank and
  row of the grant's first frame record.
* ``table_update`` derives all sixteen rows of a bank at activation, whether
  a pair maps to them or not, as before.

The cost per channel is in the table under "Channel and queue resources".

A grant whose pair has no row in a bank that its frames use is refused with
reason 7, so the engine never meets an unmapped entry. A grant accepted after
an ACTIVATE of frame F can span F, and then both banks must map its pair.
Without that check a grant on frames 998 to 1,001 with activation at frame
1,000 would be summed on the new bank's rows for frames 1,000 and 1,001
whether or not its pair had one there.

Capacity
--------

A grant's capacity ``C`` is its payload bytes: the coded bits of its minislots
across frames, cut into codewords, less parity and shortening. The first
invariant equates the bytes placed with ``C``, so the 2.1 Gb/s grant ceiling
is read as payload too.

Read as coded bits, 2.1 Gb/s would carry at most 2.1 x 14400 / 16200 = 1.867
Gb/s of payload in long codewords (1.782 in medium, 1.575 in short), less than
the 1.982 Gb/s that the ports deliver, and the queue would fill in 131,072 x 8
/ (1.982 - 1.867) Gb/s = 9.1 ms. The 2 Gb/s port rate is the customer's
external figure, so we keep it and read 2.1 Gb/s as payload capacity.

Queue RAMs
~~~~~~~~~~

The requirements give the queue manager 40 RAMs. With 32 of them for data
(64 KiB), 53,248 bytes after tail blocks and margin hold 215 us at 1.982
Gb/s, less than a 25 kHz frame at K = 6 with the longest cyclic prefix (277.5
us). We keep the 2 Gb/s port rate and give the queue 64 data EBRs and 8 for
its tables, 72 in all.

Special cases
-------------

Codewords per part
~~~~~~~~~~~~~~~~~~

A frame carries at most 256 x 288 x 12 = 884,736 coded bits, and every
codeword but a grant's last takes at least 1,120 of them, so a part holds at
most 790 codewords. The planner's plan FIFO of 1,024 entries therefore holds a
whole part before the part's record leaves for the release queue. Enabling a
25 kHz channel with K above 18 is refused, because it would break this bound.

Small grants and grants without a codeword
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A minislot of QPSK holds fewer bits than the short code's 280 parity bits, so
small grants can have ``C`` of 0 and other small grants between 1 and 7. A part
with ``C_p`` below 4 takes no ticket, no reservation and no sequence number,
and its payload bytes are zero. A grant with no codeword sends one packet of
code 0, so the far end sees every grant.

Grants across frames
~~~~~~~~~~~~~~~~~~~~

A grant is cut into parts by the frame of each codeword's first bit. Each
part is released one window before its own deadline, reserves separately and
carries its own segment header. A grant of three full frames therefore takes
each frame's bytes as they arrive. Reserving the whole grant before its first
frame would need three frames of arrivals queued at once, 297 KB at 400 us
frames, and would pad the rest.

Bank changes
~~~~~~~~~~~~

Capacity is computed as soon as a grant arrives, a release window or more
ahead. The capacity engine therefore chooses the bank for each frame it sums.
An activation is refused unless its frame is later than the last frame of
every grant already accepted on the channel whose frames are not all
released, because those grants were computed on the old bank. A grant on a
released frame is refused by check 3, so once the channel's last grant is
released nothing more can be computed for its frames. A bank stays locked
until no accepted grant that has not left the link uses it.

Deadlines
~~~~~~~~~

Each codeword's deadline is the start of the frame that holds its first bit,
less the modulator lead. A 4,095-minislot grant at K = 9 spans 17 frames and
about 371 KB, which cannot leave in one release window, so the link serves
codewords by their own deadlines.

Reorder depth
~~~~~~~~~~~~~

A flow's segments start on the link in ticket order, which is their
sequence order, but a later segment on another channel can complete first
when its codewords have earlier deadlines or are ready while the earlier
segment's next codeword is not. Let S be a ticketed part of the flow on
channel ``b`` with deadline ``d`` and release window ``W_b``, and let a later
part P of the flow on channel ``c`` complete ahead of it. When no codeword is
late:

* P was released after S and before S completed, so before ``d``.
* P completed after the first codeword of S started, so after the release of
  S, which is no earlier than ``d - W_b``. P is not late, so its deadline is
  after ``d - W_b``.
* P was released no earlier than its deadline less ``W_c``, so its deadline
  is before ``d + W_c``.
* On channel ``b`` itself P follows S, so its deadline is at least ``d``
  and, being released before ``d``, before ``d + W_b``.

The same limits hold for every part of the flow released between S and P,
and the far end counts all of them in the sequence distance. With ``G_c`` the
most parts of one flow with ``C_p`` of 4 or more in one frame of channel
``c`` and ``T_c`` its frame period, the far end sees a segment at most

``N = G_b ceil(W_b / T_b) - 1 + sum over c != b of G_c ceil((W_b + W_c) / T_c)``

sequence numbers ahead of a missing one. For four channels of one numerology
with windows of one period that is ``7 G - 1``, 1,791 at the most (256
one-minislot parts per frame). The 12-bit sequence number tells at most 2,047
ahead from behind, and windows of one and a half periods give ``11 G - 1``,
which passes it from ``G = 187`` on. The host keeps ``N`` within the far
end's buffer by its windows and grants, as the interface note says. The
reference model counts, for every part of a case, the parts of its flow within
the limits above, and the testbench's far end holds exactly the largest
count.

The bound needs no codeword to be late. A part released late (for example
behind a full release queue) is not bounded by it.

The design cannot check ``N`` itself, because ``G_c`` depends on grants the
host has not yet sent. It checks the outcome instead, in the link scheduler,
where every segment's start and end pass. For each channel the scheduler keeps
the flow and sequence number of the segment it is sending, with a valid bit
that is set by the segment's first codeword and cleared by its last. When it
picks the first codeword of a segment, it compares the new sequence number
with that of every other channel's unfinished segment of the same flow, and
counts the new segment in its channel's register 0x00E if the difference
modulo 4,096 is 2,048 or more. The comparison runs in the cycle after the
pick, from the packet registers, and a packet lasts at least two cycles, so
the next pick always sees the updated state.

* Every unfinished segment is older than the one that starts, because first
  codewords start in ticket order, and a flow's tickets and sequence numbers
  are given out together.
* While a segment is unfinished, the later segments of its flow start one
  sequence number at a time, so the distance reaches exactly 2,048 before it
  can exceed it, and the modular difference cannot miss the first breach. A
  segment 4,096 or more ahead would read as close, but the count has risen
  by then.
* The far end can misorder only a segment that ends 2,048 or more ahead of a
  missing one. The missing one started first and had not ended, so the later
  segment was counted at its start. The count can also rise for a segment
  that ends after the older one, which the far end orders correctly. It then
  shows a host that broke the bound without a misorder following.

This costs 20 flip-flops per channel, a comparison of the flow and the
sequence number for each channel and a 32-bit counter in each channel's
registers, next to the late codewords.

Timebase
~~~~~~~~

A sample of the 102.4 MHz clock lasts 125/256 core cycles, so every frame
period is a whole number of 1/256 core cycles. At 50 kHz, K = 9 and Ncp = 128
a frame is 9,562.5 cycles. A period in whole cycles would drift 52 us a
second. The modulator takes its sample clock from the link clock, and every
link packet carries its frame number, so the two cannot drift apart.

Padding
~~~~~~~

A reservation that takes less than the segment can hold takes whole frames,
so padding follows a frame boundary. The first pad byte stands where a frame
header would start and its type 0x00 ends the segment. One to five bytes
left after the last frame, or a segment of 5 to 9 bytes of an empty flow, are
thus unambiguous.

Queue rules from the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Murphi models of the queue protocol and of the ``flow_queue`` pipeline
settled these rules, which the design follows.

* A flow's tail block always has room. A frame that fills it exactly takes
  the next block at once.
* A reader frees each block of its reservation after the first as it issues
  the block's last word, including the last block when the reservation ends
  at its end. No other reservation has bytes in such a block.
* A reservation's first block may hold bytes of the reservations before it,
  and the block that holds the flow's next unreserved byte is shared with the
  next reservation or the tail. When a reservation retires in flow order it
  frees its first block, unless the next unreserved byte still lies in it,
  and the block its record holds, if any. A retirement follows no link, so
  no link of a freed and reused block is ever read.
* ``flow_queue`` holds 16 reservation records for all flows. A reservation
  that has been read while an earlier one of its flow has not hands its last
  block to the record before it and gives up its own record, so read records
  never pile up behind a long reservation of their flow. When the later
  reservation ran past the block where the two meet, that block is freed at
  once if the earlier reservation has been read or its record already holds
  a block, and is otherwise held by the earlier record until it retires. A
  record that holds a block does not join the one before it.
* Each reader and the records count the blocks they free for one flow until
  the sequencer takes the count off the flow's block count. Register 0x1002
  counts a block as free from the cycle after it is pushed, and the flow's
  count follows a few cycles later.
* A reservation of 0 bytes still takes a record, a sequence number and one
  read word, whose payload is undefined and never used.
* A frame's blocks are counted against the free list and its flow's limit
  when the frame is admitted at its start word.

The models leave out reset, clearing, registers and sequence numbers past
4096. The protocol models note gives their sizes and the rest of what they
leave out.

Flow limits
~~~~~~~~~~~

All flows share 2,048 blocks. A flow without grants would otherwise take them
all and stop every other flow. Each flow has a block limit, and a frame that
would take its flow past the limit is dropped whole and counted. The host
sets the limits so that the flows it grants keep the blocks that full load
needs.

Trace streams
~~~~~~~~~~~~~

Earliest deadline first interleaves the parts of different channels on the
link. The trace is therefore written as one stream per channel in aligned
512-byte chunks, whose header names the channel, counts the chunks and points
at the first record that begins in the chunk. After the ring wraps, the host
can find the next record from any chunk.

Flash and fallback image
------------------------

Flash access
~~~~~~~~~~~~

``flash_access`` runs on ``usb_clk`` beside the command decoder. When the
decoder has taken a FLASH command's two counts and found them in range, it
starts a transfer. The flash is selected, and each bit takes one ``usb_clk``
cycle with the clock low and one with it high, which gives 30 MHz in mode 0,
most significant bit first. The ``write count`` bytes come straight from the
bridge chip as they are needed, so the host's page data never waits in the
FPGA. While the next write byte has not come from the chip, select stays low
and the flash clock waits low. The ``read count`` bytes follow with MOSI low
and are stored in a 512-byte buffer (one EBR). Select rises one cycle after
the last falling clock edge. Only then does the decoder send FLASH_DATA, as
one burst from the buffer, and the encoder holds core refusals back until its
last byte is on its way. Select stays high for at least 9 cycles (150 ns)
between transfers. The buffer is read ahead into a four-byte queue that the
decoder empties, so the decoder's ready reaches neither the buffer's read
enable nor its counters, and the queue still delivers one byte a cycle.

The decoder holds later commands from the FLASH opcode until FLASH_DATA has
left it. That takes 16 cycles per byte shifted, two cycles per FLASH_DATA
byte (the chip's FIFO rate when it has room) and about ten cycles to decode
and select, so ``(16 (W + R) + 2 (R + 3) + 10) / 60 MHz`` for W bytes written
and R read.

=================== ===== ===== ==========
Command             W     R     Hold (us)
=================== ===== ===== ==========
write enable        1     0     0.5
read status         1     1     0.8
read ID             1     3     1.4
sector erase        4     0     1.3
program a page      260   0     69.6
read a page         4     256   78.1
largest             260   512   223.2
=================== ===== ===== ==========

A grant that the host sends behind a FLASH command therefore waits at most
223 us for the decoder and one read-back burst of 15 us after it. The window
of one frame period does not cover that by itself, since the shortest frame
is 125.6 us (50 kHz, K of 6, Ncp of 96). While it uses FLASH, the host sends
every grant at least 250 us before the release instant of its first part, so
no grant is refused with reason 3 on account of the flash. At full grant
load the bridge budget above leaves a tenth of the bridge's time, and a FLASH
command takes all of it while it runs. The host then issues at most one page
program or page read per 0.8 ms, which the flash's own page program time of
about 0.7 ms (a) nearly imposes anyway. Status polls and the other short
commands hold the decoder for under 2 us each.

The 250 us lead cannot be checked where it is broken. The decoder sees a grant
only when it takes it from the chip, and neither the time at which the host
sent it nor how long it waited in the chip's buffer reaches the FPGA. The
lead is also a margin rather than a rule of the core, since a grant sent
closer to its release is served normally while no FLASH command holds the
decoder. What a short lead leads to is reported instead:

* A grant that reaches its channel after the release instant of its first
  frame is refused with reason 3. The host receives GRANT_REFUSED, and the
  channel counts the grant in its refused count (0x00A).
* A codeword that still leaves after its deadline is counted in the
  channel's late-codeword register (0x00C).

A grant that passes check 3 can still be planned too late. It waits in the
grant FIFO behind up to 511 others, each of which takes at least 12 core
cycles in the capacity engine and planner (about 123 us for a full FIFO),
and in the capacity engine while its bank is derived. Its parts that reach
the release queue after their release instant are released at once and are
not counted by themselves. Such a part has had less than its window to be
released and sent, and it is outside the reorder bound above.

We do not count these parts, because the count would not single out a short
lead. The release queue holds 16 parts, so only about 17 parts of a
channel's frame can be planned ahead of their release instant, and the later
parts of a busy frame are handed over after it however early the host sends
their grants. The testbench note gives the counts that showed this.

Flash interface timing
~~~~~~~~~~~~~~~~~~~~~~

The flash pins and ``USRMCLK`` lie at the lower left corner of the die and the
flash access sits with the bridge at the right edge, so select, MOSI, the
flash clock and its enable each pass one register stage on the way out and
MISO two on the way in. The outputs move together, and the pins see the
waveform the state machine makes two ``usb_clk`` cycles later. A bit is
shifted in five cycles after the high phase that clocks it, and the state
machine stays in its finish state four cycles longer, until the last bit is
stored. Select and MOSI leave output registers in their I/O cells. The flash
clock leaves a fabric register through ``USRMCLK``, whose path to the pin is
not in the timing database, so we assume 2 to 9 ns (a). MISO is captured by an input
register in its I/O cell on every edge, and the edge that ends a bit's high
phase holds that bit. It is a whole clock period after the falling edge that
launched the bit, and it launches the next falling edge itself. Figures are
in ns after the launching ``usb_clk`` edge. Flash figures are assumed from
the usual data sheets of 3.3 V SPI NOR flash, and the timing database is the
Project Trellis ECP5 database for speed grade 8.

========================================================= ======= =======
MISO capture                                              Hold    Setup
========================================================= ======= =======
Falling clock edge at the flash, through ``USRMCLK`` (a)  2.00    9.00
Flash clock low to output changing or valid (a)           0.00    7.00
Board trace (a)                                           0.00    0.50
Input buffer, LVCMOS33, timing database                   0.92    0.97
Data at the register                                      2.92    17.47
Capture edge                                              0.00    33.33
Register hold and setup, timing database                  0.26    0.32
Margin                                                    2.66    15.54
========================================================= ======= =======

The outputs leave their registers 2.84 to 3.21 ns after the edge (output
register 1.02 ns, LVCMOS33 buffer 1.82 to 2.19 ns) and reach the flash up to
0.5 ns later (a).

=================================== ========= ========== =======
Flash input                         Available Needed (a) Margin
=================================== ========= ========== =======
MOSI setup before the rising clock  14.96     2.0        12.96
MOSI hold after the rising clock    10.00     5.0        5.00
select setup before the first rise  48.3      5.0        43.3
select hold after the last rise     26.7      5.0        21.7
select high between transfers       216.7     100        116.7
=================================== ========= ========== =======

The hold of the captured MISO rests on the shortest ``USRMCLK`` path, and the
hold of MOSI on the longest. Both are assumptions to be measured on the
board. The tables leave out the flash clock's own register and its route to
``USRMCLK``, which took 5.0 to 6.6 ns in the runs of commit 80e1b96. With
them, MOSI misses its hold by up to 2.22 ns (Pins and banks, section Routed
margins). nextpnr treats the global clock as ideal, so the clock tree's skew
between the fabric register and the I/O cells is not in these figures.

Flash layout
~~~~~~~~~~~~

We assume a 128 Mbit flash (a), the largest that three address bytes reach,
with 256-byte pages and 4 KiB sectors. ``make flash-image`` packs both images
uncompressed with ``ecppack`` and combines them with ``ecpmulti``, which
writes every image uncompressed anyway. An uncompressed LFE5U-85F bitstream
has 1,930,043 bytes of configuration frames and about 2,305 bytes more for
every EBR in use. The fallback image (one EBR) is 1,930,043 bytes and the
main image (170 EBRs) 2,321,785 bytes in the run of ``runs/flash-image.md``.
With all 208 EBRs an image would take about 2.41 MB, so each image gets a
3 MiB slot.

=================== ============ ===============================================
Address             Size         Content
=================== ============ ===============================================
0x000000            3 MiB        main image, the primary one
0x300000            3 MiB        fallback image, the golden one
0x600000            3 MiB        fallback image again
0x900000            7 MiB less   blank
                    256 bytes
0xFFFF00            256 bytes    jump command to the golden image at 0x300000
=================== ============ ===============================================

Each slot starts with 256 bytes of 0xFF, which ``ecpmulti`` writes before
every image, and its bitstream follows at the slot address plus 0x100.
``ecpmulti`` needs at least one image after the golden one, so the fallback
is written a second time. The main image is the only one that the host
rewrites, and it lives in one place.

Boot rule
~~~~~~~~~

At power-up the device reads the main image from address 0 in master SPI
mode. When that image fails its check, the device loads the golden image
instead (the dual boot feature of the technical note "LatticeECP3,
LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple Boot Feature",
introduction). It finds the golden image through the jump command that
``ecpmulti`` writes at the end of the flash. A failed check is a frame CRC error or no valid bitstream at
address 0, which is what an interrupted rewrite of the main image leaves.
The host then sees the fallback's identity, 0x0FD3AFB0, and rewrites the main
image with FLASH commands.

``ecpmulti`` also writes each image's next address, which the device uses on
a PROGRAMN pulse or a REFRESH command: main to 0x300000, fallback to
0x600000, and the copy back to 0. A PROGRAMN pulse while the main image runs
therefore starts the fallback, and two more start the main image again.

Fallback image
~~~~~~~~~~~~~~

``rtl/fallback/top_fallback.sv`` holds the bridge's pin cells, ``host_bridge``,
``config_flash`` (``flash_access`` with its ``USRMCLK`` cell, as in the main
image) and a small register target, all on ``usb_clk``, on the same
sites as the main image (``constraints/fallback.lpf``, written by
``scripts/pins.py`` from the same pin table). It needs no PLL. A power-on
reset counts 16 oscillator cycles after configuration or after the button is
released, because the bridge chip starts ``CLKOUT`` only once the host has put
it into FIFO mode, and holds the usb domain in reset through
``clock_reset_domain`` until then. The bridge sees the core in reset, so it
refuses grants and table writes with reason 1 itself and the core side of its
crossings stays in reset. The register target answers REG_READ of 0x0000 with
the identity and everything else with status 3, and the bridge's own
registers answer as in the main image. Pins that the fallback does not use
are left at the device's default for unused I/O.

=========================================== ========== ======= ===== =====
Unit                                        LUT4       FF      CCU2C EBR
=========================================== ========== ======= ===== =====
``flash_access`` out of context             204        168     25    1
``host_bridge`` with the FLASH arm          738        676     111   3
``host_bridge`` before the FLASH arm        673        644     88    3
fallback image                              761        620     121   1
=========================================== ========== ======= ===== =====

All four rows are ``synth_ecp5`` counts, the unit rows from the runs of
``runs/ooc-flash.md`` (``flash_access`` with its answer queue on commit
d59010c, the bridge with the FLASH arm on c6d3053 and the bridge before it on
ccd5685) and the last from ``make fallback`` on commit d59010c. The bridge's
three EBRs are its command FIFO, which the fallback does not keep.

Checked here and left for the board
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make fallback``, which CI runs, lints, synthesizes and packs the fallback
image. ``make flash-image``, outside CI, places and routes the fallback and
requires its clocks met, packs both images, combines them and runs
``scripts/flash_layout.py`` on the result. The script checks the layout
above: the blank start of every slot, each image's header, sync word and
device ID (0x41113043), its length against the bitstream that went in, at
most 16 bytes rewritten by ``ecpmulti`` (the multiboot flag, the next address
and their CRCs), the next address of each image as ``ecpunpack`` reads it
(which also checks every CRC), the blank space up to the jump command, and
the jump command's SPI read of address 0x300000. The target then copies the
image, zeroes 64 bytes at the golden image's start (its header and sync word)
and requires the script to fail on the copy, so every run shows the check
failing on a bad image.

These need a board and are not checked:

* that the device boots the fallback when the main image fails its check,
  and what PROGRAMN and REFRESH do,
* the flash's size, type and timing, the ``USRMCLK`` path delay and the
  other figures marked (a),
* that a page program cut by a usb reset is ignored by the flash,
* the fallback image with a real bridge chip, and the level of its unused
  pins,
* the boot time at ``ecppack``'s default configuration clock, and write
  protection of the fallback slots, which nothing sets.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released on
its own clock. The reset controller, the receive-clock loss detectors and the
control registers run on ``eth_clk`` in a control domain that only power-on
and PLL lock reset, so a stopped clock elsewhere can never hold them.

=================== ===============================================================
Domain              A reset of this domain alone
=================== ===============================================================
rx0, rx1            drops the frame being received, flushes the port's frame FIFO on
                    both sides and aborts a frame that ``flow_queue`` had begun to
                    append. Queued frames of the port stay queued. The port's MAC
                    registers keep their values.
rx0, rx1 registers  returns the port's MAC settings to their reset values and clears
                    its counters. Only the port's bit of 0x0001 and the control reset
                    reach this domain, and both reset the receive domain with it.
eth                 resets Ethernet transmit, MDIO and the SDRAM controller. A PAUSE frame on the
                    wire is cut short and the partner drops it for its FCS. The
                    transmit registers return to their reset values, so PAUSE is off
                    until the host enables it again, and the first frame after that is
                    a zero-quanta frame unless a request is present. A partner paused
                    before the reset stays paused for at most its quanta (33.6 ms at
                    0xFFFF). An MDIO frame is cut, MDC stops low and MDIO is released.
                    The link poll and 0x8034 clear, and the PHY reset holds keep their
                    values, which belong to the control domain. TXC keeps running.
                    The SDRAM controller runs the power-up sequence again (103 us)
                    and treats the SDRAM's content as lost. The command and return
                    FIFOs and the read-back path are flushed on both sides, and the
                    flush restarts the ring in the trace domain as the interface
                    describes, with loss records for the parts that were open. A
                    TRACE_READ meanwhile gets count 0, and one being answered is
                    finished with zero bytes. No loss record can name a part left
                    unfinished at the end of what the host read before the reset, so
                    the host drops it.
core                clears every flow, reservation, grant, table, timebase and
                    counter of the core, flushes the core side of every crossing FIFO
                    and rebuilds the free list. The MAC FIFOs are flushed on both sides.
                    The scheduler's trace buffer is cleared. The trace domain is not
                    reset, so capture goes on and its registers stay readable, and
                    the parts that the chunk builder had begun are finished with zero
                    words and named in the next loss record of their channel.
                    The link ends the packet in flight where it stands and goes on
                    with idle words, so the far end sees that packet fail its
                    CRC-32, or its header CRC-8 when the cut falls inside the
                    header.
trace               stops capture and clears the chunk builder, the ring, every
                    stream and the trace registers and counters. The command and
                    return FIFOs and the read-back path are flushed on both sides. A
                    chunk write that the eth side has begun is finished into the
                    SDRAM but returns no slot, and a TRACE_READ gets count 0 or is
                    finished with zero bytes. The trace port's words are dropped
                    while the domain is in reset, and the packer never waits for it.
link                restarts the framer with training, drops the packet in flight and
                    flushes the core-to-link FIFO on both sides.
usb                 restarts the command decoder, drops a command in progress and
                    flushes the command and refusal FIFOs and the read-back path
                    on both sides. The host
                    asks for it with a self-clearing bit that holds the domain for
                    1 us, and only after the write's acknowledge has left. A FLASH
                    transfer is cut: the reset sets the flash select high at once,
                    the flash clock stops low and ``USRMCLK`` releases its pin, and
                    the bytes read so far are dropped with their FLASH_DATA. A page
                    program or erase cut inside a byte is ignored by the flash (a).
                    The flash access needs no clearing, so the first FLASH command
                    after the reset is served once select has been high for 150 ns.
=================== ===============================================================

A reset of either side of a crossing FIFO flushes both sides. The controller
holds the far side's FIFO port in reset until that side reports on its own
clock that it is in reset, and only then lets the near side go. A pointer
therefore never survives on one side while the other restarts from zero.

When a port's RXC stops for more than 2 us, its domain is held in reset. The
FIFO's write side is then held in asynchronous reset, which clears its
pointers without a clock, and its report is waived. A core reset while a port
is silent therefore ends, and the other port, the link and the registers keep
running. When RXC has toggled for 1 ms, the port leaves reset and joins at the
next preamble.

The MAC registers (default flow, maximum length, PAUSE marks and the five
frame counters) are a reset domain of their own on the port's receive clock,
so a lost RXC leaves the host's settings in place. We keep them on the receive
clock rather than move them to ``eth_clk``, because the receiver reads the
settings and bumps the counters every cycle. On another clock the settings
would need a handshake into the receiver and the counters five Gray-coded
crossings out of it, or the target would split across two clocks. On the
receive clock no signal changes clock, and the target lives in one clock and
one reset domain, as every register target does.

* The register domain's hold is a register of the control domain that copies
  the port's bit of 0x0001 and is set by the control reset. It asserts the
  domain's reset at once and is released through two registers on the
  receive clock, like any domain's hold.
* While RXC is stopped the registers simply keep their state. The register
  crossing takes the receive domain's in-reset flag as its target's, so an
  access ends with status 1 until the port has rejoined, and the host never
  waits on a stopped clock.
* A write whose target side had begun when RXC stopped completes when the
  clock returns, about 1 ms before the port rejoins, and the crossing's
  handshake returns to idle by then.
* Two reset domains share the clock. The settings feed the receiver and the
  PAUSE level, and the receiver's pulses feed the counters. A loss asserts the
  receive domain's reset while the clock is stopped, so no edge samples a
  half-reset source. The host's bit asserts both domains on the same
  ``eth_clk`` edge. The register domain is released first, two receive edges
  after the bit clears, and the receive domain only after its hold count and
  acknowledges,
  or 1 ms of clock after a loss, so 0x0002 shows the port out of reset only
  once both domains run.

Every signal that changes clock domain passes one of the crossings listed in
the clock and reset plan, which gives each one's synchronizer and its bound
in the routed delays.

No port accepts a transfer while the logic behind it is in reset. A FIFO
whose far side is in reset reads as full or empty once the reset has crossed
its synchronizer, a register access to a
domain in reset ends with status 1, and ``flow_queue`` counts as in reset while
it rebuilds its free list.

Timing
------

Hold
~~~~

nextpnr-ecp5 (version 0.11.1) runs a min-delay analysis after routing. It
prints ``N Hold/min time violations`` only when N is above zero and then ends
with an error unless timing failures are allowed, so a log without the line
shows nothing by itself. We probed the analysis with a register pair whose
capture or launch clock passes eight LUTs (``tests/hold``, ``make
hold-probe``).

==================== ========================= ================ ==================
Variant              Hold slack from the       nextpnr clock    nextpnr verdict
                     routed delays             term
==================== ========================= ================ ==================
capture clock late   -4.47 ns                  +7.78 ns         no violation
launch clock late    +2.95 ns                  -7.72 ns         one violation,
                                                                slack -8.69 ns
==================== ========================= ================ ==================

The routed slack takes the launch clock, clock-to-out and data route at their
least and the capture clock and hold time at their greatest, from the SDF
file that nextpnr writes for each variant.

The analysis is active but tells us little about this design:

* Between two clocks that it relates through a common driver in the fabric,
  the clock offset enters the slack with the wrong sign. The safe variant is
  flagged and the real race is passed.
* Inside one clock it adds no clock arrival time, so a path can fail hold
  only if a register's hold time exceeded its clock-to-out time plus its
  routing. A slice flip-flop has a hold time of 0.23 ns at most and a
  clock-to-out time of 0.33 ns at least, so such a path never fails.
* Clocks from separate PLL outputs or pins have no common driver, so the
  crossings get no clock relation, and paths from input pins start in the
  asynchronous domain.

Every clock of the design runs on a global network inside its own domain, and
all crossings join unrelated clocks, so a clean hold count does not show that
hold is met. ``scripts/timing.py`` still reports the count for every run and
refuses a log that lacks its routing, timing and end lines. The experiment is
recorded in ``runs/hold-method.md``. Hold is bounded from the routed delays
instead, as the following sections describe.

After every place and route they bound the crossings and resets, as the
clock and reset plan describes (sections Routed recovery and removal and
Routed bounds), and the input captures, as the pin plan does (section Routed
margins).

Hold inside each clock
~~~~~~~~~~~~~~~~~~~~~~

``scripts/routed_margins.py`` also bounds the hold side of every path that
starts and ends in one clock. It carries the least arrival time from every
launching point through the routed netlist. A path starts at the clock to
output of a slice flip-flop, a block RAM output, an I/O cell register or a
LUT RAM write (which reaches the RAM's read output), and it adds each route
and the least delay of every LUT, carry and multiplier on the way. At every
pin that a clock samples, the margin is the least arrival less the pin's
hold time and 0.30 ns (a) of skew between two cells on one global clock.
Asynchronous sets and resets are left to the removal bound above.

Two figures differ from the SDF as written:

* nextpnr gives every I/O cell register a fixed 500 ps clock to output, so
  the timing database's 281 ps (``IDDRX1F``) or 364 ps (``IREG``) is used
  where it is shorter. An I/O cell's hold is the larger of the SDF's and the
  database's.
* The SDF gives each slice pin a setup or a hold time and zero for the
  other. The check takes the hold time as given and prints beside it the
  margin with the larger of the two as hold.

The check fails on a cell type that it does not know, on a pin that a
launched path reaches without a delay onward or a timing check, and on an
output that drives a pin without being launched or reached. Its output
lists where paths leave it: pins and I/O cell outputs (the pin plan's
budgets), pins into I/O cells and the flash clock (the input captures), the
clock network, and the static reset of the link clock divider and stop of
its edge clock. Every register of the design is clocked on the rising edge.
A falling-edge launch or capture would add half a period to a margin, which
the check leaves out.

On the routed SDF of seed 3 of the final RTL (the design of commit 92f14cc,
built at commit f218350):

========== ======= ======= ==============================================
Clock      Pins    Worst   Path
========== ======= ======= ==============================================
core_clk   69,611  0.017   read address register into the block RAM of
                           channel 1's grant FIFO, 0.074 ns of route
eth_clk    8,362   0.059   flip-flop to a neighbouring flip-flop, 0.261 ns
usb_clk    3,076   0.059   flip-flop to a neighbouring flip-flop, 0.261 ns
link_clk   1,519   0.059   flip-flop to a neighbouring flip-flop, 0.261 ns
rx0_clk    1,787   0.059   flip-flop to a neighbouring flip-flop, 0.261 ns
rx1_clk    1,787   0.059   flip-flop to a neighbouring flip-flop, 0.261 ns
========== ======= ======= ==============================================

Margins are in ns. With the larger of setup and hold taken as a slice pin's
hold, no slice margin falls below 0.059 ns. Every margin rests on the
assumed skew. 787 pins keep less than 0.1 ns, and a skew above 0.317 ns on
core_clk or 0.359 ns on the other clocks would fail hold.

Block RAM ports
~~~~~~~~~~~~~~~

A block RAM's two ports meet only in its array, so no routed path joins them,
and neither the SDF nor the timing database gives the time from a write on
one port to a read of the same word on the other. We bound how far apart the
two edges can come from the routed delays, and take a write as complete one
least EBR cycle after its edge (3.684 ns, twice the database's least pulse
width) (a) and a read as complete once its output is valid (the SDF's clock
to output, 4.263 ns at most) (a).

* On one clock, the design never takes a word read at the edge that writes
  it. The ``ram_sdp`` callers that clear ``OLD_ON_COLLISION`` and the
  ``ram_tdp`` callers must never read such a word, and the wrappers give X in
  simulation if they do. For every other memory, synthesis delays the write
  by a cycle and bypasses a read of the word being written. This is a rule of
  the RTL and not a routed figure. The closest write and read of one word
  are therefore a period apart, less the skew, which must cover the larger
  of the two times.
* Between clocks, the blocks are those of ``cdc_fifo``, the MAC frame FIFO
  and the trace's chunk buffer. The Gray write pointer that publishes a word
  leaves its register no earlier than the edge that writes the word, and the
  reader reads the word on the edge after its second synchronizer stage. The
  read follows the write by at least the pointer's least path to the first
  stage, less that stage's hold and the skew on either side, plus two read
  periods. A word is written again only three or more write edges after the
  first stage on the write side takes the read pointer, which moves on the
  edge that reads the word. The chunk buffer has no pointers of its own. A
  slot is published by the command FIFO's write pointer, which moves three
  ``core_clk`` edges after the slot's last write, and freed by the return
  FIFO's write pointer, which moves two or more ``eth_clk`` edges after the
  last read of the slot whose data the writer uses, so the same bound holds
  with those two pointers. The writer's read port keeps reading the last
  slot's addresses until the next command, and those words are not used.

The check fails on a block with ports on two clocks that is not one of these
FIFOs or whose pointer synchronizers it does not find. On the routed SDF of
seed 3 of the final RTL:

===================== ======================= ====== ============ ============
Blocks                Clocks                  Count  Write, read  Read, write
===================== ======================= ====== ============ ============
one clock             eth_clk                 4      3.437        3.437
one clock             usb_clk                 1      12.104       12.104
one clock             core_clk                152    15.437       15.437
trace FIFO            core_clk to eth_clk     2      12.120       55.669
packet FIFO           core_clk to link_clk    2      12.125       55.541
MAC frame FIFO 0      rx0_clk to core_clk     8      36.249       19.541
MAC frame FIFO 1      rx1_clk to core_clk     8      36.248       19.543
read-back FIFO        eth_clk to usb_clk      1      29.587       19.693
command FIFO          usb_clk to core_clk     3      36.248       45.675
===================== ======================= ====== ============ ============

Margins are in ns, and a block on one clock has one margin for both orders.
The bound rests on the two assumed array times, which a data sheet figure
for the block's cross-port timing would replace.

ASIC build
----------

The core is ASIC RTL in one 50 MHz clock. SRAMs, clock gates and the divided
clock appear only through wrappers.

================= ============================================ ==========================================
Wrapper           ASIC build                                   FPGA build
================= ============================================ ==========================================
``ram_sdp``       simple dual-port SRAM macro, black box       inferred EBR or distributed RAM
``ram_tdp``       true dual-port SRAM macro, black box         inferred EBR
``ram_async``     register-file macro, black box               inferred distributed RAM
``ram_regfile``   flip-flop register file, read multiplexers   the bare array, see below
``clock_gate``    latch-based clock gate                       clock passed through, logic's clock enable
``clock_divider`` divide-by-two flop                           ``core_clk`` with a phase enable
================= ============================================ ==========================================

Every memory of the core, that is every array written at one address and
read at another, goes through one of the four RAM wrappers. The FPGA body of
each wrapper is the array that the unit held before, so the FPGA build maps
each memory to the same resource as a plain array would. A memory with
asynchronous reads that has a reset, several read ports or fewer than 16
words goes through ``ram_regfile``. A register-file macro of that shape would
need extra read ports or a reset that compiled macros seldom offer, so the
ASIC build keeps it in flip-flops. Without ``RESET`` the FPGA build puts a
``ram_regfile`` in distributed RAM with one copy per read port, and with it
in flip-flops. ``ram_async`` and ``ram_regfile`` return the old word when the
word being written is read, until the clock edge, in both builds.

======================= ====================== ======================== ============ =============== =======================
Memory                  Unit                   Wrapper                  Words x bits FPGA build      ASIC build
======================= ====================== ======================== ============ =============== =======================
grant FIFO (4)          ``grant_intake``       ``ram_sdp``              512 x 64     EBR             ``sram_sdp_macro``
part FIFO (4)           ``grant_intake``       ``ram_sdp``              16 x 128     distributed RAM ``sram_sdp_macro``
table lanes (16)        ``channel_tables``     ``ram_tdp``              2048 x 18    EBR             ``sram_tdp_macro``
pilot and exclusion (4) ``channel_tables``     ``ram_sdp``              1024 x 16    EBR             ``sram_sdp_macro``
codeword parameters (4) ``channel_tables``     ``ram_async``            32 x 32      distributed RAM ``regfile_async_macro``
row map rows (4)        ``channel_tables``     ``ram_async``            64 x 4       distributed RAM ``regfile_async_macro``
row map mapped bits (8) ``channel_tables``     ``ram_async``            32 x 1       distributed RAM ``regfile_async_macro``
pattern file (4)        ``table_update``       ``ram_async``            16 x 96      distributed RAM ``regfile_async_macro``
counts per pattern (16) ``table_update``       ``ram_async``            16 x 10      distributed RAM ``regfile_async_macro``
frame slots (4)         ``capacity_engine``    ``ram_regfile``          4 x 70       distributed RAM flip-flops
plan words (4)          ``codeword_planner``   ``ram_sdp``              1024 x 54    EBR             ``sram_sdp_macro``
frame entries (4)       ``codeword_planner``   ``ram_sdp``              512 x 34     EBR             ``sram_sdp_macro``
pending parts           ``release_arbiter``    ``ram_regfile``, reset   2 x 177      flip-flops      flip-flops
pending reservations    ``release_arbiter``    ``ram_regfile``, reset   2 x 51       flip-flops      flip-flops
segment queue (4)       ``segmenter``          ``ram_regfile``, reset   2 x 165      flip-flops      flip-flops
realignment buffer (4)  ``segmenter``          ``ram_sdp``              512 x 64     EBR             ``sram_sdp_macro``
payload FIFO (4)        ``segmenter``          ``ram_sdp``              512 x 64     EBR             ``sram_sdp_macro``
descriptor FIFO (4)     ``segmenter``          ``ram_sdp``              16 x 189     distributed RAM ``sram_sdp_macro``
flow states             ``flow_queue``         ``ram_sdp``              64 x 53      EBR             ``sram_sdp_macro``
free list               ``flow_queue_blocks``  ``ram_sdp``              2048 x 11    EBR             ``sram_sdp_macro``
block links             ``flow_queue_blocks``  ``ram_sdp``              2048 x 11    EBR             ``sram_sdp_macro``
queue data lanes (64)   ``flow_queue_data``    ``ram_sdp``              2048 x 9     EBR             ``sram_sdp_macro``
read buffers (4)        ``flow_queue_reader``  ``ram_sdp``              8 x 73       distributed RAM ``sram_sdp_macro``
committed table         ``flow_queue_reserve`` ``ram_sdp``              64 x 29      EBR             ``sram_sdp_macro``
reserved table          ``flow_queue_reserve`` ``ram_sdp``              64 x 29      EBR             ``sram_sdp_macro``
sequence numbers        ``flow_queue_reserve`` ``ram_sdp``              64 x 12      distributed RAM ``sram_sdp_macro``
extents                 ``flow_queue_reserve`` ``ram_sdp``              16 x 17      distributed RAM ``sram_sdp_macro``
held blocks             ``flow_queue_reserve`` ``ram_async``            16 x 11      distributed RAM ``regfile_async_macro``
last blocks at decide   ``flow_queue_reserve`` ``ram_regfile``, 2 reads 16 x 11      distributed RAM flip-flops
last blocks by walks    ``flow_queue_reserve`` ``ram_regfile``, 2 reads 16 x 11      distributed RAM flip-flops
record flows by id      ``flow_queue_reserve`` ``ram_regfile``, 5 reads 16 x 6       distributed RAM flip-flops
gather state            ``link_scheduler``     ``ram_regfile``, reset   4 x 77       flip-flops      flip-flops
trace buffer banks (2)  ``link_scheduler``     ``ram_sdp``              512 x 69     EBR             ``sram_sdp_macro``
======================= ====================== ======================== ============ =============== =======================

A count in parentheses is the number of instances. Per-channel registers that
are all written or all read in one cycle, such as the descriptor slots and
reorder fields of ``link_scheduler``, the deadlines of ``release_arbiter``
and the multiples of ``timebase``, are registers and not memories. A
``ram_sdp`` with ``ZERO_UNREAD`` gates the macro output with the registered
read enable in the ASIC build.

The generic ASIC synthesis (``make asic-synth`` with the flow of commit
610a683) of commit fe12614 gives 24,936 flip-flops, 125,662 cells, 37
register-file macros, 109 simple dual-port and 16 true dual-port macros,
against 37,784 flip-flops, 165,772 cells and 12 register-file macros on
commit 1633c47, where the register files above were flip-flops. Each macro
instance keeps the port widths of its own parameters, and the flow stops on
a resized macro port or when the macros in the netlist differ in number
from the wrapper instances. Figures from before that flow (87,292 and
132,377 cells, 32 simple dual-port macros) understate the core, because
every instance of a parameterised black box was resized to the ports of one
instance and some logic behind the cut ports was removed.

``table_update`` runs on the divided clock. Every signal between it and the
rest of the core changes only in the ``core_clk`` cycle that ends on a
divided-clock edge, so its ports carry that clock's phase in both builds. The
channel pipelines sit behind clock gates that stop while the channel is
disabled. The ASIC build is a generic synthesis of the core with the macros as
black boxes. No process kit is named, so IR drop and the power grid are
outside this project.

The trace buffer of ``link_scheduler`` adds two 512 x 69-bit simple dual-port
macros to the core. Each takes at most one write a cycle, because the two
words that the scheduler can push in one cycle go to consecutive entries,
which lie in different banks.
