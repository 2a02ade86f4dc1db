Top-level testbench
===================

The testbench runs the FPGA top level ``top`` in Verilator and drives every
board-level interface from C++ models of the parts around it. The reference
model in ``model/`` reads the same case file and serves as the scoreboard, so
the design and the model always see one stimulus.

Board models
------------

``tb/harness.sv`` holds the top level and resolves the bidirectional pins.
The C++ models in ``tb/src/`` drive and sample the harness pins at exact
picosecond instants between evaluations.

================== ===========================================================
Model              Behaviour
================== ===========================================================
oscillator         25 MHz, the frequency reference of the whole board
PHY 0, PHY 1       RGMII-ID receive at 125 MHz, +100 ppm and -100 ppm by
                   default, preamble, SFD, FCS, 12-byte gap, RX_CTL as DV on
                   the rising edge and DV xor ER on the falling edge, data
                   changing midway between clock edges, RXC stop and restart
bridge chip        synchronous 245 FIFO with a 60 MHz CLKOUT at +30 ppm,
                   RXF#, TXE#, RD#, WR# and OE#, outputs 5 ns after the rising
                   edge (an assumed figure), host stalls (TXE# held high
                   while the host does not read) and RXF# gaps, and a USB
                   side of 35 MB/s for both directions together
link receiver      samples the seven pairs, with its own clock 100 ppm off
PHY transmit       takes TXD and TX_CTL 2 ns after each TXC edge, checks every
                   PAUSE frame and holds the station's frames while paused
MDIO PHYs          two clause 22 register files at addresses 1 and 2 on the
                   shared bus with its pull-up, answering reads after 300 ns
configuration      128-Mbit SPI NOR flash in SPI mode 0 behind ``USRMCLK``
flash
SDRAM              16M x 32 SDR SDRAM at its pins, with the specification's
                   figures, described below
================== ===========================================================

The link receiver starts a word at each rising edge of the clock pair and
samples every lane in the middle of its four bit times, placed from the clock
pair's period as its own clock measures it. It checks the 1100 pattern of the
clock pair, the training runs (4096 words of 0x5A5A5A), idle words and every
packet's CRC-8 and CRC-32, and hands each good packet to the scoreboard with
its arrival time.

PAUSE, MDIO and flash models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each PHY model also stands for the station behind it. On the transmit side
it samples TXD and TX_CTL 2 ns after every TXC edge, as a PHY in RGMII-ID
mode does, and requires them to hold still from 1 ns before to 1 ns after
that instant. TXC must run at 125 MHz within 1% with a duty cycle of 45 to
55%. Every frame must be a PAUSE frame of IEEE 802.3 Annex 31B, byte for
byte: seven preamble bytes, the start delimiter, destination
01-80-C2-00-00-01, the port's source address as last written, type 0x8808,
opcode 0x0001, the quanta, 42 zero bytes and a good FCS, with at least 12
bytes of idle between frames and no TX_ER.

The station honours PAUSE. A frame that has started is finished. After the
end of a PAUSE frame with quanta q at our pins, the station starts no frame
from 3.36 us on until q x 512 ns have passed since that end, and a
zero-quanta frame ends the pause at once. The 3.36 us are the specification's
assumed latencies under "PAUSE marks" from the end of our PAUSE frame to the
partner's last frame start (our PHY, the cable, the partner's PHY and its
reaction of 1,024 bit times) plus the way back to our pins, so the cases run
at the latencies from which the marks are derived.

The MDIO model holds both PHYs' registers. Registers 0 to 3 reset to 0x1140
(BMCR), 0x7949 with bits 2 (link, latched low until read) and 5 (negotiation
complete) while the case's link is up (BMSR), 0x0A0B and 0x5C00 plus the
PHY's address (the model's identifier). Registers 1 to 3 are read only, a
write of BMCR bit 15 resets the registers, and a PHY whose reset pin is low
answers nothing and comes back at its reset values. The model checks, after
IEEE 802.3 clause 22 (22.2.4.5 and 22.3.4):

* MDC at most 2.5 MHz (400 ns period) with at least 160 ns high and low,
* MDIO from the master stable 10 ns before and after each MDC rising edge,
* a 32-bit preamble, start 01, opcode 10 or 01, write turnaround 10,
* a read's first turnaround bit left high by the master, and no contention
  from the second turnaround bit to the last data bit.

The bus resolves two drivers of opposite value to 1 in Verilator, so
contention shows where the PHY drives a 0 and the master a 1, and a master
that drives low in the first turnaround bit shows directly. A master that
drives high there would look like the pull-up, so the model pulls the bus low
for 20 ns, 150 ns after the rising edge of that bit, and fails the case if
the bus stays high. No PHY does this, and it is clear of both sampling edges.
A run of 32 ones inside a frame ends it, which is how the model resynchronizes
after a reset of the master in mid-frame.

The flash model samples MOSI on the rising clock edge from ``USRMCLK`` and
drives MISO 7 ns after the falling edge. The ``USRMCLK`` model shows the
configuration clock pin in a package that the harness reads, because the
pin has no port. The model answers read ID (0x9F) with 0xEF 0x40 0x18, read
(0x03), write enable and disable (0x06, 0x04), page program (0x02, wrapping
inside the 256-byte page, the last 256 bytes counting) and 4 KiB sector
erase (0x20), and read status (0x05) with WIP in bit 0 and WEL in bit 1. The
figures are those of the common 128-Mbit SPI NOR class:

============================== ================================================
Figure                         Value
============================== ================================================
page program busy time         0.7 ms (typical)
sector erase busy time         45 ms (typical)
read clock                     at most 50 MHz
MOSI setup and hold            2 ns and 3 ns around the rising edge
CS# setup and hold             5 ns to the first and from the last edge
CS# high between commands      50 ns
============================== ================================================

A case fails on any command but read status while busy, a program or erase
without write enable, a program that turns a 0 bit into 1, an unsupported
opcode, and CS# moving while the clock is high. Write commands act only when
CS# rises on a byte boundary, so a transfer cut by a reset changes nothing.
``+flash_busy_scale`` multiplies both busy times. The short set runs the flash
cases at 0.01 (7 us and 450 us), and the long set runs one erase and one page
program at the full times.

Simulation models of the ECP5 primitives are in ``tb/primitives/``. They
were written from the FPGA Libraries Reference Guide (the EHXPLLL, ECLKSYNCB,
CLKDIVF, DELAYG, IDDRX1F, ODDRX1F, ODDRX2F, USRMCLK and I/O buffer entries), the ECP5
and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide (PLL divider equations)
and the ECP5 and ECP5-5G High-Speed I/O Interface note (generic DDR
interfaces). The PLL measures its reference and derives every output from the
divider settings, so a wrong divider shows up as a wrong frequency in
simulation. No vendor simulation model is used.

Bridge chip rate
~~~~~~~~~~~~~~~~

The FIFO side of the bridge chip moves a byte at any CLKOUT edge at which the
handshake allows it, so alone it would carry about 54 MB/s from the host. The
chip's USB side is one high-speed link for both directions, and the
specification's bridge budget assumes 35 MB/s for it (host bridge section).
The model therefore keeps one credit in simulated time for both directions.
It grows at the limit (``+usb_bytes_per_second``, 35 MB/s by default) up to
one 512-byte bulk packet, and every byte across the pins, either way, takes
one. While the credit is below one byte the chip shows RXF# and TXE# high, as
its FIFOs would be empty and full. Credit only grows between edges, so a byte
allowed at one edge still has its credit at the next, and the FIFO handshake
keeps its own cycle timing. Over any stretch the bytes can exceed the limit
times its length by at most one bulk packet.

The testbench checks this from the byte times alone, apart from the credit,
and fails a case in which any stretch of bytes exceeds the limit's share of
its time by more than 512 bytes. It prints the bytes each way and the
busiest 200 us and 1 ms. ``expect bridge_full`` in a case fails it unless
the busiest 200 us, less the one packet of credit that can come on top,
reach 97% of the limit. ``trace_readback_grant_rate`` asks for it and
reaches 37.54 MB/s over 200 us, 34.98 MB/s without the packet. A copy of the
model whose credit grew 10% too fast failed that case with "bridge rate: 1216
bytes above the limit over one stretch", and one whose credit grew 10% too
slowly reached 34.05 MB/s, 31.48 MB/s without the packet, and failed it on
``expect bridge_full``. A read-back alone reaches 28.8 MB/s over 1 ms, since
the encoder writes a byte every second ``usb_clk`` cycle.

SDRAM model
~~~~~~~~~~~

``tb/src/sdram_model.cpp`` is written from the usual datasheet figures of a
143 or 166 MHz part of this size, the ones that the specification's SDRAM
section assumes. It decodes a command at every rising edge of ``sdram_clk``
from the pin levels just before the edge, keeps the mode register (CAS
latency, burst length and order, single writes), the state of each bank and
the bursts in flight, and stores every byte written with its DQM. Any of the
following fails the case:

* a command other than NOP within 100 us of CKE rising, or an ACTIVE before
  LOAD MODE and 8 refreshes,
* tRCD, tRP, tRAS (and its 100 us maximum), tRC, tRRD, tRFC, tWR or tMRD not
  kept, a clock faster than the CAS latency allows,
* more than 7.81 us without AUTO REFRESH once the mode register is set, or a
  row left unrefreshed for 64 ms,
* a command, address or write data pin changing less than 1.5 ns before or
  0.8 ns after the edge that takes it,
* a WRITE while read data is on the bus, or the FPGA driving DQ while the
  part does,
* a read of a byte never written, or of a word written before the testbench
  last enabled trace capture, whose ring then starts afresh.

Read data appears tLZ after the edge before its slot as random bits, turns
into the word tAC (5.4 ns) after that edge and back into random bits tOH (2.5
ns) after the slot's edge, and the bus is let go tHZ after the last word. The
primitive models have no delay, so the model adds the specification's 4.7 ns
round trip to all of it. A capture at the wrong edge therefore reads random
bits. CKE falling is the eth reset of the specification: the content counts
as lost, no refresh is owed, and the power-up sequence must run again. A burst
in flight ends there. The part would only suspend it, but the controller is in
reset and its PRECHARGE ALL ends the burst before any command that could
collide with it, so the model does not follow the suspended burst.

``tests/unit/sdram_ctrl`` runs the model on scripted pin sequences first, one
legal and one broken sequence for each check above, and then drives
``sdram_ctrl`` against it.

Trace read-back
~~~~~~~~~~~~~~~

The host in ``tb/src/trace_host.cpp`` sends TRACE_READ at the pace of the
case's ``readback`` lines, puts the bytes of each TRACE_DATA together into
512-byte chunks in ring order and hands them to the model's decoder. The
decoder follows every channel's chunk counts, checks each chunk header's
pointer to its first record, reads plan records, stored segment bytes, loss
records and fill, and after a gap in the counts finds its place again at the
first record that the next chunk begins. Capture restarts the streams
whenever the host enables it, and so does an eth reset.

After a gap the decoder cannot check the header's first record offset
against the records before it, so the host does not trust it there. The
write side reads every chunk of a capture without a gap and checks each
header against the record boundaries it found, so the host compares the
first record offset of every chunk read back with that of the chunk written
with the same capture, channel and count. A difference fails the case, and
the decoder is given the written chunk's offset, so that a wrong offset read
back cannot move the records that the later checks see.

The host keeps at most one TRACE_READ of its own pace outstanding. A
``trace skip`` line moves the read pointer to the start of a chunk further on
once no read is in flight, and the decoder finds its place again at the next
chunk header. A ``trace ahead`` line reads the write pointer and asks for the
read pointer at a chunk that many chunks past it, modulo the ring size. Before
the writer has gone round the ring that chunk is not written since capture
was enabled, so the write must end with status 4. After the writer's first
pass it holds older records of the capture, so the write must be taken. The
host reads the read pointer register just before, and the write side's count
of chunks written in the capture decides which outcome is due. A hand-over
between the request and the answer that changes it allows either. Once a
move is taken:

* the first chunk read back must come from the read pointer's ring chunk,
  unless the writer has lapped it in overwrite mode meanwhile,
* a chunk read back whose count its channel's decoder has already passed is
  read again. It is compared with the chunk written with its count, byte for
  byte, and is not decoded a second time,
* in stop mode every word of the ring chunks from the read pointer round to
  the write pointer counts as unread again for the stop mode check below, so
  the writer must not write any of them before a READ has taken it again.

If a move is refused, nothing changes. A ``readback <bytes> pair`` line breaks
the rule of one read on purpose. Two reads go out at once when none is in
flight, both answers are read in order, and the pace goes on after them.

At the end of a case the host disables capture and reads while it waits for
bits 2 and 3 of 0xB007 to clear, because in stop mode with a full ring the
flushed chunks wait for room. It gives up 500 us after the last TRACE_DATA
that carried bytes. Then it reads until two TRACE_READs come back empty, and
each channel's records are matched with the model's parts of that channel in
the order that the link scheduler starts them:

* every plan record equals the model's, field for field, with the deadline
  moved to the design's core time; in a case that is not exact, the sequence
  number and ``R`` are taken from the record and checked against the segment
  header and the pad that came over the link,
* the stored bytes equal the first ``4 + R`` bytes of the part's segment, from
  the model in exact mode and from the link otherwise, and in a case without a
  core or link reset every codeword of a part read back must have come over
  the link,
* a part is missing only behind a loss record that counts it, names the first
  part lost and, in exact mode, the bytes that the lost parts held, behind a
  lap where the case expects one, or where a core reset dropped it as below,
* a loss record has a part behind it, and in a case that expects loss the
  parts missing after a channel's last record make up the rest of the parts
  lost register, or at most that where the case also laps, since a lap can
  overwrite loss records,
* in a case that expects trailing loss, the parts lost register is above 0
  and no loss record is read back or found in the chunks written, because a
  loss record only goes out with a captured part and no part may be captured
  after the first one lost,
* a loss record's core time lies between the release of the part behind it
  and 20.48 us (1,024 core cycles, the trace buffer at a word a cycle) after
  that part's first codeword reached the pins, and not after the host read
  the record. The uncertainty of the core time anchor and 1 us are added on
  both sides,
* a part whose stored bytes end in zero words where the link carried data was
  cut short, counts as lost and must be named by the next loss record,
* capture that was enabled before the first release holds the channel's first
  part, a capture enabled later holds every part released more than 5 us
  after the enable was answered, and the last capture holds every part to the
  channel's last,
* the parts captured and parts lost registers agree with what was read in the
  captures since the last trace reset, which alone clears them, and after a
  ``trace skip`` the laps register stays 0,
* in a case that laps, the laps register is at least the number of chunk
  counts missing from the channels' streams. In one capture the chunks read
  and the laps add up to the write pointer, modulo the ring size, since every
  chunk written is either read whole or lapped once. A read pointer taken
  past the write pointer adds the chunks by which it moved the pointer on from
  the register's value, and the chunks read again count as read. After such a
  move a lap need not leave a gap, because the chunks it overwrites may have
  been read before,
* the first record offset of every chunk read back equals the one of the
  chunk written with its count, as above,
* a zero-filled chunk end followed by more records of the same capture (a
  flush or an idle channel) appears in each channel exactly as often as the
  case's ``expect fills`` says, 0 by default,
* the records and segments decoded from a channel, cut into chunks again by
  the model with fill where the decoder found it, equal the chunks read back
  byte for byte, header offset and chunk count included. Each run of records
  that the decoder read without losing its place is compared on its own, from
  the record at which it found its place after a gap, and a run that a gap
  cuts off is compared up to the end of its last whole record. So is the last
  run when the write side saw a later chunk of the channel, which a lap took,
* every chunk read back equals, byte for byte, the chunk that the write side
  saw written with the same capture, channel and chunk count. A read that the
  eth side served after a later hand-over to the same ring chunk returns
  another lap's bytes, whole or in part, and fails here.

A core reset ends the parts that the chunk builder has begun with zero words
and a loss record, and drops uncounted the parts whose trace words were still
in the scheduler's trace buffer, as the interface note says. A part may therefore be missing without a
loss record when none of its codewords came over the link and its grant was
sent before the host had set the core up again, or when its first codeword
reached the pins during the reset or less than the trace latency before it.
The harness probe of the trace port decides each such part. If its record
word 0 crossed the port before the reset, the builder had begun it, and it
must be read back, whole or cut short, or be counted by the next loss
record. If not, the reset found its record in the trace buffer or the part
was never started, and it must be neither counted nor named. The netlist
build has no probe, and there the loss record may count any number of these
parts between the two. The testbench also watches the trace buffer's fill at
every ``core_clk`` edge. Only a reset empties it by more than one word in a
cycle, so the fill before such a drop is the number of words that the reset
found there, which each case with a core reset prints.
A part read back whose stored bytes agree with the codewords that did come and
then end in zero words was cut short when the next loss record names it. That
loss record counts at least the parts that had to be counted and at most
those and the parts that the reset may have dropped, and names one of them.
Records of parts released after the reset carry deadlines in the core time
that the host reads once the core is back, and so do the times of loss
records behind them.

An eth reset ends the ring. Capture stays enabled, both pointers return to 0,
and the host reads the new ring from offset 0 as a new capture, whose streams
start at chunk count 0. The answer to a TRACE_READ sent before the reset and
finished after it may have been cut into zero bytes, so the host drops it, and
the decoder drops a record left open. TRACE_READs sent while the eth domain is
held in reset must carry no bytes, and the SDRAM model fails a read of
anything written before the reset. Each channel's records go on from the
parts of the capture before:

* the parts after the last one seen before the reset and before the one that
  the new stream's first loss record names were in chunks that the reset
  discarded, or were lost behind a loss record discarded with them, and
  nothing names them,
* from the named part on the usual rules hold, so the loss record counts
  exactly the parts from it to the part behind it, and its time is checked as
  any other,
* every part that nothing names is either captured or lost, so the parts
  captured and parts lost registers each lie between the parts that the
  records account for and that plus those unnamed parts, and their sum is
  exact,
* the ring restarts register 0xB008 equals the eth resets since the last
  trace reset, and it reads 0 at power-up.

A trace reset stops capture and clears the trace registers. The host treats
it as an eth reset for its TRACE_READs, except that the streams do not go on,
and the write side ends its streams only when capture is enabled again,
because the chunk write that the reset finds begun is still finished into the
SDRAM. The bytes read back can be written to a file with ``+trace_dump``.

Trace as written
~~~~~~~~~~~~~~~~

The host reads only what the ring still holds, so in a case that laps, most
chunks are never read. We therefore also check every chunk that the SDRAM
controller writes. The SDRAM model hands each word that a WRITE stores to the
trace host with its bank, row and column, and the specification's address
mapping gives the word address back. A chunk is complete when all 128 of its
words have come, in any order. Its bytes are in address order with byte 0 on
DQ 7:0, as TRACE_DATA returns them.

Each chunk goes to a second decoder of the model's kind and through the same
match against the model and the link as the read-back: plan records field by
field, stored bytes, loss records, parts cut short, the core reset rules,
fill, and the records cut into chunks again against every chunk byte for
byte. The writer's order leaves no gap, so the write side asks for more:

* every channel's chunk counts run from 0 without a gap in each capture, so a
  chunk missing, written twice or out of order fails,
* the n-th chunk of a capture is written to ring chunk n modulo the ring size,
  and at the end the write pointer register equals the last capture's chunks
  modulo the ring,
* the parts captured register equals the plan records written less those cut
  short, and the parts lost register equals the parts that the loss records
  name plus those missing after each channel's last record, whether or not
  the ring lapped, and across an eth reset the registers follow the rules of
  the read-back above,
* every word of a chunk is written once with no byte masked, a chunk is left
  unfinished only by an eth reset, and no chunk is written before capture is
  first enabled,
* in stop mode no word of the capture is written again before a READ has
  taken it from the SDRAM, from the enable on until the host moves its read
  pointer or the mode turns to overwrite. The SDRAM model hands every word
  that a READ puts on the bus to the trace host for this.

A wrong, missing, duplicated or extra record anywhere in the run therefore
fails the case, lapped or not. A capture starts on the write side when the
write that enables it is answered, as for the host. Chunks that finish while
such a write is in flight are held back, and those before the first one at
ring chunk 0 go to the capture before, as its flush. The write side takes an
eth reset at the fall of CKE, where a chunk still being written is dropped,
and starts the restarted ring's capture there.

The check runs in every case that enables capture, so in all trace cases of
the short set and in every rate run, and a case that never enables capture
fails if a chunk is written. Each case prints the chunks written, those
compared again, the plan and loss records checked, the chunks cut off by an
eth reset, the parts that went with a restarted ring, the words followed in
stop mode and the failures on one line, which starts with "trace as written"
as the failures do.

Rules changed by the trace in the core clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second release moved every trace decision into ``core_clk``, and these
checks changed with it on purpose:

* The trace registers are at 0xB000 to 0xB008, and the host probes 0x8000 to
  0x8007 and 0xB009 for status 3 at power-up and 0xB008 for status 4 on a
  write. Bit 6 of 0x0001 resets the trace domain.
* An eth reset restarts the ring instead of ending capture: capture stays
  enabled, both pointers return to 0, every stream starts afresh, the parts
  that were open end in loss records, the counters keep their values and
  0xB008 counts the restart. Nothing written before it may be read after it.
* The counters 0xB004 to 0xB006 and 0xB008 are cleared by the trace reset
  alone. A core reset clears none of them, and the trace registers answer
  during it.
* A loss record's time is the core time of the cycle in which the part behind
  it is admitted, at most 20.48 us after the scheduler starts the part,
  against 27 us before.
* A channel's open chunk is closed after 32,768 ``core_clk`` cycles (655 us)
  without a part, against 65,536 ``eth_clk`` cycles (524 us) before.
* A read pointer write is answered at once. The testbench allows 5 us.
* Chunk writes and TRACE_READs are served in the order in which the ring
  issued them, which the comparison of each chunk read back with the chunk
  written and the stop mode check of every word show.

Case time
---------

A case's times count from core time 0, but the design's core time starts when
the core leaves reset, and the receive clocks need 1 ms to count as present.
The testbench therefore powers up, waits until register 0x0003 reports the
PLL locked and both receive clocks present, and reads core time. Case time 0
is placed 150 us after that read, and every start time written to a timebase
moves by the same amount, in the set-up and in a case's ``register`` lines of
offsets 0x002 and 0x003 alike. Frame numbers and every instant relative to a
frame start are unchanged. The two halves of a start time go out as separate
writes, so a case whose moved low half would carry into the high half already
written fails at its start.

The read of 0x1000 is taken as sampled halfway between its request and its
answer, and half that span is added to the allowance of every deadline check.
This holds only for a read that meets no TRACE_DATA. A register read behind a
TRACE_DATA being sent is carried out at once but answered after the TRACE_DATA,
so its answer can come tens of microseconds after the sample. The host
therefore reads the core time only while no TRACE_READ is outstanding, and it
reads again if a TRACE_DATA still arrived between its request and the answer.
After eight such reads it takes the request time as the sample, with the whole
span as the allowance. The core recovery after a core reset uses the same
read. The rate probe's polls of 0x1002 are dated by their answer, or by their
request when a TRACE_DATA arrived in between.

Checks
------

================================ ==============================================
Check                            How
================================ ==============================================
bytes placed equal C             every part's codeword payloads add up to the
                                 model's ``C_p``
codewords follow the plan        code, byte count, frame, index and the three
                                 flags of every packet equal the model's plan
payload bit for bit              in exact mode, every payload equals the
                                 model's packet of the same channel, tag,
                                 frame and codeword index
segments in order                header CRC-8, each flow's segments start on
                                 the link in sequence order without a gap,
                                 parts below 4 bytes all zero
frames rebuilt exactly once      the model's far end puts each flow's
                                 segments back in sequence order and rebuilds
                                 every flow from the packets; each frame must
                                 have been sent, have a good FCS, arrive at
                                 most once and in the order of the model's
                                 queue
empty grant padded               every accepted grant sends all its packets,
                                 one packet of code 0 when it has no codeword
no codeword late                 each packet's last word arrives no later than
                                 its deadline plus the link path bound of the
                                 modulator lead budget for its payload, and
                                 every channel's late codeword register reads 0
link order                       a simulation-only check in ``link_scheduler``
                                 stops the run when a codeword is taken out of
                                 ticket order or while another that may start
                                 has an earlier deadline, or the same deadline
                                 on a lower channel
refusals                         every GRANT_REFUSED matches the model's reason,
                                 every grant that the model refuses is
                                 refused, and the counts of refused table
                                 writes and register writes match
counters                         MAC, queue drop and grant counters equal the
                                 model's, and a flow's committed bytes are
                                 rebuilt, queued or split by one reservation
link                             training runs of 4096 words, nothing but idle
                                 words between packets, the packet counter
                                 equals the packets received
profile bit                      in a case without resets or clock loss, the
                                 receiver sees exactly as many packets with
                                 bit 15 of the tag field set as the model sends
bridge                           no RD# without OE#, no WR# while OE# is low,
                                 every register access answered in order,
                                 after the TRACE_DATA of every TRACE_READ
                                 sent before it and ahead of the TRACE_DATA
                                 of every one sent after it
host protocol                    at power-up a NOP gives nothing, an unknown
                                 opcode gives BAD_COMMAND with that opcode,
                                 TRACE_READ gives TRACE_DATA of count 0, and
                                 reads and writes of missing registers give
                                 status 3
idle pins                        the bridge's SIWU# at its idle level, and the
                                 four LEDs lit while the PLL is locked, both
                                 receive clocks are present and the core runs
PAUSE frames                     every frame well formed (above), non-zero
                                 quanta only while PAUSE is enabled and equal
                                 to the port's quanta, none while the port's
                                 receive clock is lost or eth is in reset, a
                                 refresh within half the pause time plus 2 us,
                                 the last frame of a port zero quanta, and the
                                 PAUSE counters equal the frames received
no drop under PAUSE              in a case that enables PAUSE, every good frame
                                 sent is rebuilt in the order sent, and the
                                 FIFO-full, flow-limit and free-block drop
                                 counters read 0
MDIO                             each MDIO action is one frame as the PHYs saw
                                 it (link poll frames may come between), a
                                 second command while busy ends with status 4,
                                 and the result and the no-answer bit equal
                                 what the PHY drove and the case expects
flash                            each FLASH command selects the flash exactly
                                 once for its bytes and then zeros, FLASH_DATA
                                 equals what the flash drove, read ID gives
                                 the identity, status polls see WIP and WEL
                                 set after a program or erase and clear at the
                                 end, and reads equal what the case wrote
register checks                  a ``check`` line's register reads its value
                                 under its mask with status 0
segments far ahead               register 0x00E of each channel equals the
                                 segments that the link showed starting 2,048
                                 or more ahead of a segment of their flow still
                                 under way on another channel, and there are
                                 none unless the case expects misorder
TRACE_READs counted              bridge register 0xA003 is at least the pairs
                                 whose first answer carried bytes and at most
                                 the reads sent while another was unanswered
================================ ==============================================

The link keeps the order in which the scheduler picks codewords, so the
testbench follows each channel's segment from its first packet to its last
and compares every segment that starts with those still under way, as the
scheduler does. A core reset clears the count and a link reset drops
packets, so 0x00E is not compared in a case with either.

Table refusals are compared one by one, select, index and reason, in the
order they come back.

A flow's segments start in sequence order because of the ticket rule, but a
later one can end first, so the far end holds each segment until every
earlier one of its flow has arrived. It holds at most the reorder depth that
the reference model derives for the case (``reorder_bound``, the count of the
specification's reorder depth), and a number still missing at the end, a
segment that arrives twice or one further ahead fails the case.

The specification counts a codeword late when the link scheduler hands it
over, so the pins may see it later by the crossing into the link clock, the
framer, the serializer and the packets queued ahead of it. The late check adds
exactly the bound that the specification derives for the packet's payload
(14.348 to 16.756 us) and the anchor read's uncertainty, nothing more. The
deadline is the one that the model gives the codeword's part, so a channel
armed again with a new start time or start frame is held to its new timebase
at the pins and in the plan records.

A passing case also prints the least time any packet had to spare at the pins
and the most segments the far end held ahead of a missing one, against the
case's reorder depth.

Grant tags are 15 bits, since bit 15 of the tag field is the profile, so a
long run uses each tag again on the same channel, about 32,000 grants later in
the rate runs, which keep every grant on profile 0. The scoreboard keys on the
whole 16-bit field. The model's packet that
a payload is compared with, and the link packets of a traced part, are
therefore found by channel, tag, the frame of the codeword's first bit and
codeword index, and plan records by channel, tag and part frame. A case may
use a tag again in a later frame, even while the earlier grant is still
waiting, but two grants of one channel must not have codewords with the same
tag in one frame. The scoreboard fails such a case at its start, because its
packets cannot be told apart.

A case runs in exact mode unless timing decides which frames a reservation
takes: a case with events, or one in which the model notes a frame reaching
the queue within its settle time of a release of that flow. In that mode the
payloads are checked through the far end instead of byte for byte, and the
frames of a flow rebuilt so far must be the first frames of the model's queue.

With loss windows, every frame that the model's far end rebuilds and that
was on the wire outside every window must arrive. The model applies a core
reset as the specification describes it, at the instant the host's write of
0x0001 has crossed the bridge (7 bytes). It clears every flow's bytes,
sequence number, block limit and drop counts, every accepted grant (parts not
yet released are never sent) and the intake's order, and drops every frame
that would reach the queue until the core is out of reset, 7 bridge bytes
after the write that releases it. Frames that reach the queue while the free
list is rebuilt (2,048 core cycles) wait in the MAC FIFO and are appended
when it is done, as ``flow_queue`` holds its port ready low meanwhile. Tables
and timebases are kept, since the testbench writes them again on the same
frame grid. The model's far end starts again at each core reset, so no frame
still in the core's queue at the end needs an allowance.

Resets and clock loss
~~~~~~~~~~~~~~~~~~~~~

A domain reset is driven through the reset register 0x0001, and a receive
clock loss by stopping the PHY model's RXC. A register of the domain is read
every 2 us from the reset until 60 us after it ends. The reads must end with
status 1 while the domain is held and with status 0 once it is back, without
going back to 1, so the first access that the bridge can make after the
release is checked. A clock loss with a restart is polled in the same way on
the port's maximum length register (0x6001 or 0x7001), from 10 us after RXC
stops, which leaves room for the 2 us loss detection, until 60 us after the
1 ms in which the clock counts as coming back. Frames on the wire from 50 us
before an rx reset or clock stop until 20 us after the reset ends, or 1.05 ms
after the clock restarts, may be lost. Frames outside those windows must be
rebuilt, none twice or damaged. The ports and the grants keep running through
every reset, so the first cycle after a domain leaves reset already carries a
transfer.

The trace reset leaves the packer alone, so a case with it stays exact and
keeps every counter comparison. Behind the write that releases the trace
domain the host queues 32 reads of 0xB001, which the bridge makes back to
back. Every read must end with status 1 until the domain is back and with
status 0 after it, and the first with status 0 must find the ring size at its
reset value, 131,072. Harness probes of the trace domain's reset, its
in-reset state and the trace target's request count the ``core_clk`` edges
from the end of the reset to the first access that the target takes, and the
case fails if none comes within 256 edges. The bridge turns one read round in
about 15 ``usb_clk`` cycles, so the first access lands up to about 30 core
cycles after the release, never in a chosen cycle. The netlist build ties
these probes to 0.

Two unit testbenches check resets at a unit's own boundary, where the top
level cannot place them:

* ``tests/unit/core_reset`` holds ``packer_core`` in reset for 12 cycles,
  from between two clock edges, while ``command_valid`` is high in every
  cycle. It does so three times with grants and three times with table writes
  that set the reserved select bit. ``command_ready`` and both ``port_ready``
  must be low at every clock edge with ``rst_n`` low, and no refusal may be
  handed over. The command on offer when the reset began must be taken within
  8 cycles of the release and then refused, with reason 1 for a grant on a
  disabled channel and reason 2 for the table write. Every command taken after
  a reset must be refused.
* ``tests/unit/rgmii_mac`` stops RXC for 5 us after three 100-byte frames and
  holds the receive domain and the FIFO in reset as the loss detector does,
  from 2 us after the last edge until the clock has run for 1 ms. Register
  0x002 must still read 3, and the next frame's header must carry count 3.
  After the mid-frame flush the header count must also go on from 0x002.

After a core reset the testbench waits until register 0x0002 shows the core
out of reset and a core register answers, reads core time, sets the channels
up again with each timebase armed at a frame start of the case's grid, writes
the tables again and activates them at that frame. Grants whose deadlines fall
before that are not expected, and sequence numbers start again at 0. The
activations queue behind the tables, 8.3 KB for four channels or 236 us at the
bridge's 35 MB/s, so their answers are awaited for 200 us plus the tables' time
at the bridge's limit. A case must leave the host that long and its read-back
after the reset before its next grants, because a grant that reaches a channel
ahead of its activation has the activation refused (status 4).

Running
-------

========================================= =====================================
Command                                   Runs
========================================= =====================================
``make sim-short``                        the short set, which CI runs
``make sim-long``                         the long set, outside CI
``tb/run.sh --case <file> [arguments]``   one case
``tb/run.sh --list <file>``               the cases of a list
``make netlist-smoke``                    ``short_frames`` on the synthesized
                                          netlist, outside CI
``tb/run.sh --netlist --case <file>``     one case on the netlist that
                                          ``NETLIST_FILE`` names
``make four-state``                       the four-state run in Icarus,
                                          outside CI
========================================= =====================================

Each case prints one line, and the set ends with ``N passed, M failed``. A
case that cannot run (a parse error, a crash, a timeout of 900 s) fails. The
logs are in ``build/tb/logs/``. ``JOBS`` sets how many cases run at once (4 by
default).

============================= ===================================================
Argument                      Effect
============================= ===================================================
``+phy0_ppm=<n>``             PHY 0 clock offset, 100 by default
``+phy1_ppm=<n>``             PHY 1 clock offset, -100 by default
``+receiver_ppm=<n>``         link receiver clock offset, 100 by default
``+usb_ppm=<n>``              bridge chip clock offset, 30 by default
``+usb_gaps=<bytes>:<n>``     RXF# high for n cycles after every so many bytes
``+usb_bytes_per_second=<n>`` the bridge chip's USB-side rate in bytes a second,
                              both directions together, 35,000,000 by default,
                              0 for none
``+exact``, ``+loose``        force exact mode on or off
``+limit_us=<n>``             simulated time limit after case time 0
``+corrupt=<packet>``         flip a payload bit of that packet after its CRC
``+pin_delay_us=<n>``         make every packet arrive n us later at the receiver
``+verbose``                  print every packet, PAUSE frame and flash
                              selection
``+pause_reaction_us=<n>``    station's reaction to PAUSE, 3.36 by default
``+ignore_pause``             the stations ignore PAUSE
``+mdio_delay_ns=<n>``        PHY read data after MDC rises, 300 by default
``+mdio_addresses=<a>:<b>``   the two PHYs' addresses, 1 and 2 by default
``+flash_busy_scale=<f>``     factor on the flash busy times, 1 by default
``+trace_damage=<part>``      give that part of the first traced channel a wrong
                              deadline in the model's record
``+trace_write_flip=<n>``     invert bit 0 of the deadline of the first plan
                              record that begins in chunk n written or a later
                              one, as the write side's check receives it
``+trace_dump=<file>``        write every chunk read back to a file
``+trace_read_flip=<n>``      invert byte 100 of the n-th chunk read back, as
                              its comparison with the chunk written receives it
``+trace_unread=<n>``         hide the READs of the ring chunk that the n-th
                              chunk written went to from the stop mode check
``+trace_target=<address>``   drive the trace registers at 0x8000 instead of
                              0xB000, for a run on the first release's RTL
``+trace_offset_flip=<n>``    move the first record offset of the n-th chunk
                              read back by 16 bytes before its check
``+trace_buffered=<words>``   fail unless a core reset finds at least that
                              many words in the trace buffer
============================= ===================================================

The short set has eight damaged cases, marked ``expect-fail`` in
``tb/short.list``, which the runner counts as passed only if the testbench
fails them. With ``expect-fail=<text>`` the first failure must also contain
the text, which names the check that has to catch it. ``short_frames`` with ``+corrupt=3`` shows that the scoreboard sees
a damaged payload. ``pause_overload`` with ``+ignore_pause`` shows that a
station that goes on sending under PAUSE loses frames at the flow limit.
``trace_interleaved`` with ``+trace_damage=3`` shows that the trace checker
sees a wrong record. ``trace_overwrite_lap`` with ``+trace_write_flip=20``
must fail with "written:", and does with "trace as written: channel 0: record
of tag 0x118 frame 101: deadline 84081, model 84080". The bit is flipped only
at the write side's input, so the read-back cannot see it.
``trace_ring_order_overwrite`` with ``+trace_read_flip=3`` must fail with
"differs", the comparison of a chunk read back with the chunk written, and
``trace_ring_order_stop`` with ``+trace_unread=5`` with "again", the stop
mode check of every word. ``trace_lap_read_overwrite`` with
``+trace_offset_flip=0`` must fail with "offset", the check of the first
record offset read back, and does with "channel 3 chunk 0 read back gives its
first record offset as 24, the chunk written with that count as 8". Its
first chunk read back is the first after a run of laps, where the decoder
finds its place from the offset. ``line_rate_short_grants`` with ``+pin_delay_us=68``
shows that the late check at the pins sees a slow link path. That case passes
with 62.608 us to spare, so 63 us already fails it (late by 0.048 us at its
first packet), and the listed 68 us leaves room for small changes of the
design's timing.

The other trace checks of the read pointer moves and of the core reset were
each seen to fail on a copy of the RTL of commit 1633c47 with one fault
planted, run with the checks of commit eea8850 and not kept:

* the read pointer refused in any chunk past the write pointer's index, as
  if the writer never finished its first pass (``trace_capture_ring``).
  ``trace_pointer_lapped_stop`` and ``trace_pointer_lapped_overwrite`` fail
  with "read pointer at chunk 7, past the write pointer at chunk 4 (6) after
  the writer's first pass round the ring, ended with status 4 instead of 0",
* a taken read pointer that leaves only the chunks in flight unread
  (``trace_capture_ring``). ``trace_pointer_lapped_stop`` fails, among nine
  other failures, with "stop mode: word 0 of ring chunk 7 written again
  before it was read",
* every channel counting one part more at a core reset
  (``trace_capture_chunks``). ``trace_core_reset_buffer`` fails with "loss
  record counts 2 parts, 1 are missing" on channel 2, where the record names
  the part that the reset cut short. The testbench of commit 1633c47 allows
  that count, because it let the loss record count any part that the reset
  may have dropped, and fails the run only on the wrong names of channels
  0, 1 and 3.

``tb/cases.py`` writes the testbench's case files. The cases and what they
cover:

================================== ===============================================
Case                               Covers
================================== ===============================================
``short_frames``                   64-byte frames at line rate on both ports
``bad_frames``                     bad FCS, runts, oversize frames, error symbols,
                                   a raised maximum length
``flow_limit``                     a flow without grants at its block limit while
                                   another flow keeps flowing
``flow_on_four_channels``          one flow granted on all four channels in the
                                   same frames, deadlines tied
``host_stalls``                    the host stops reading, RXF# gaps
``small_grants``                   1- to 4-minislot grants of QPSK to 256-QAM in
                                   traffic, C of 0, 1, 13 and more (DR-2)
``bank_change_pending``            activation at frame N with grants for N-1 to
                                   N+1 and one spanning N-1 and N (DR-3)
``activation_refused``             activation not later than an accepted grant's
                                   last frame, and while one is pending
``long_grant_deadlines``           a grant over four frames on channel 0 with load
                                   on channels 1 to 3 (DR-4, short form)
``numerologies``                   four numerologies, fractional periods, frame
                                   number wrap, receiver 100 ppm off (DR-9, short)
``line_rate_short_grants``         both ports at line rate, 105-byte grants at
                                   2.1 Gb/s (DR-10, short form)
``spanning_grant_rate``            each frame's part of a long grant reserves what
                                   has arrived by its own release
``tag_reuse``                      four tags from 0x7FFE through 0x0001 for three
                                   grants a frame on two channels, each tag used
                                   again in the next frame, exact mode
``pad_tail``                       0 to 5 bytes left after the last frame, empty
                                   flow segments of 7 and 13 bytes, C of 1
``grant_refusals``                 grant refusal reasons 1 to 4, table refusal
                                   reasons 1 to 3
``channel_reenable_no_start``      channel 0 disabled and enabled again without a
                                   start time, two grants refused with reason 1
                                   and bit 3 of 0x2008 clear, then given a new
                                   start time and frame, and three grants served
``check4_after_idle``              channel 0 armed again 32,768 frames after its
                                   last grant, a grant on the new start frame
                                   accepted and sent
``activate_after_idle``            the same 40,000 frames on, ACTIVATE of the
                                   next frame taken and a grant summed on the
                                   new bank
``rearm_deadlines``                parts held on two channels enabled without a
                                   start time and released at once by a new
                                   timebase, armed at the parts' frame and one
                                   frame after it, deadlines of the new timebase
``profile_two_grants``             IUC 11 on both profiles in every frame of two
                                   channels, each pair of grants sharing its
                                   15-bit tag, profile 1 on other rows with other
                                   loads, pattern 1 and other codes, exact mode
``profile_all_channels``           both profiles of IUCs 5, 6 and 9 to 13 on all
                                   four channels in the same three frames, 56
                                   grants a frame, exact mode
``profile_activation_span``        a profile 1 grant sent after the ACTIVATE of
                                   frame 103 spans it and is summed on row 3 of
                                   bank 1 and row 14 of bank 0
``dr2_5_row_missing``              bank 0 gives IUC 9 with profile 1 no row and is
                                   activated at frame 1,000, grants of the pair on
                                   frames 998 to 1,001 and from 1,000 refused with
                                   reason 7, on 998 and 999 accepted (DR2-5)
``profile_bank_refusals``          table and row map writes refused with reason 1
                                   to the active bank, to the bank of a pending
                                   activation and to a bank that a profile 1
                                   grant still uses, accepted once it is free
``bank_queued_activation``         ACTIVATE of a frame inside or before grants
                                   that still wait in the grant FIFO behind a
                                   backlog refused and a later one taken, the
                                   queued grants summed on the old bank, which
                                   is rewritten as soon as the new bank is active
``bank_late_queue_activation``     the same with the link held in training, so
                                   that queued grants reach the capacity engine
                                   after the ACTIVATE frame has started. Late by
                                   construction, in no list
``profile_seen``                   tag fields up to 0xFFFF on two channels with the
                                   trace on, profile 1 grants refused with reasons
                                   7 and 2
``receive_clock_loss``             RXC of port 0 stops mid-frame for 400 us and the
                                   port rejoins 1 ms after it returns (DR-1). The
                                   default flow, maximum length and FIFO marks
                                   written before the loss read back after it,
                                   untagged and 1,560-byte frames still go to
                                   flow 7 and pass, and the too-long count goes
                                   on from 1
``domain_resets``                  rx0, rx1, link and eth each reset alone in
                                   mid-traffic (DR-1)
``core_reset``                     core reset in mid-traffic and recovery
``core_reset_port_silent``         core reset while port 1 has no RXC
``reorder_depth``                  one flow overtaken 90 segments deep: channel
                                   0's long parts on frames twice as long as
                                   those of channels 1 to 3, which each carry 30
                                   small parts of the flow per frame
``reorder_long_frames``            the same with channel 0's frames three times
                                   as long, so that dozens of small parts of the
                                   flow are reserved while one long part is read
``early_free_whole_frames``        one flow fills three quarters of the queue,
                                   then each channel's part takes a whole frame
                                   of it, read for about 270 us at the link's
                                   pace. Register 0x1002 is past 1,024 halfway
                                   through the reads and 1,943 after them
``pause_overload``                 port 0 at line rate into a flow drained at
                                   0.4 Gb/s, paused and released with the reset
                                   quanta, no frame lost
``pause_both_ports``               both ports at line rate, both paused at once,
                                   quanta 0x0100 refreshed every 65.5 us
``pause_receive_clock_lost``       ``pause_overload`` while port 1 has lost RXC
                                   and must send no PAUSE
``eth_reset_traffic``              eth reset alone while port 0 is paused and an
                                   MDIO read runs, registers read through it, the
                                   next MDIO read answered
``mdio_registers``                 identifiers, a write read back, a missing PHY,
                                   a PHY held in reset, the link poll through
                                   PHY 1's link going down and up
``flash_page``                     read ID, two sector erases, a page program and
                                   a part page that wraps, read back, status polls
``usb_reset_flash``                usb reset inside a 512-byte flash read, a read
                                   ID taken in the first cycles after it

``trace_full_load``                four channels at 2.1 Gb/s in 105-byte parts,
                                   stop mode, continuous read-back, no loss (DR-5)
``trace_stop_loss``                16-chunk ring in stop mode, the host stops
                                   reading for 150 us, loss records (DR-5)
``trace_interleaved``              parts of 37 to 1,800 bytes interleaved across
                                   four channels, decoded per channel (R-6)
``trace_overwrite_lap``            8-chunk ring in overwrite mode read slowly,
                                   laps and resynchronization (R-6)
``trace_smallest_parts``           75.25-byte mean parts at 2.1 Gb/s, no loss (S-1)
``trace_readback_grant_rate``      the same grants with read-back at what the
                                   bridge has left, the bridge at its 35 MB/s,
                                   no grant refused or late (DR-8)
``trace_eth_reset``                eth reset alone with capture and SDRAM busy,
                                   register reads and TRACE_READs through it,
                                   loss records for the parts it cut, and the
                                   enable written again afterwards changes
                                   nothing
``trace_flush_bit``                flush bit between two frames, one early chunk
                                   end per channel
``trace_idle_flush``               157.5 us frames, the channels idle for about
                                   606 us (no close) and 764 us (one early
                                   chunk end per channel), none from the 130 us
                                   gaps between frames
``trace_registers``                ring size write and two bad read pointers
                                   refused while capture runs, a read pointer
                                   moved two chunks on
``trace_zero_fill``                an admitted part of 23 chunks outgrows a
                                   4-chunk ring and the buffer in stop mode, zero
                                   words, a loss record naming it
``trace_large_parts``              parts of 90 minislots (up to 11.4 chunks) on
                                   four channels at full grant load, stop mode,
                                   no loss (DR-5)
``trace_loss_records``             8-chunk ring in stop mode read slowly, parts of
                                   one to four minislots on four channels, loss
                                   records at every position in a chunk (DR-5)
``trace_tag_wrap``                 tags from 0x7FC0 through 0x7FFF to 0x003F and
                                   again on four channels at full grant load, each
                                   part matched to its own grant's link packets
                                   (DR-10 after the tag wrap)
``trace_core_reset``               ``core_reset`` with capture on in stop mode:
                                   each channel's part of frame 102 cut short by
                                   the reset and named by a loss record with the
                                   new core time, each channel's grant for frame
                                   104 cleared before its part started
``trace_overwrite_interleaved``    a 16-chunk ring read slowly, parts of 37 to
                                   1,800 bytes on four channels, loss in stop mode
                                   and then 54 laps in overwrite mode, every run
                                   between laps compared chunk for chunk
``trace_pointer_ahead_stop``       a first capture round a 16-chunk ring, then a
                                   second in stop mode in which the host asks for
                                   its read pointer four chunks past the write
                                   pointer, which must be refused
``trace_pointer_ahead_overwrite``  the same in overwrite mode
``reorder_bound_breach``           the host breaks the reorder bound. Channel
                                   0's whole frame of pad (59 codewords, 265 us
                                   on the link) is released first with a window
                                   of 1,150 us, and channels 1 to 3 send 2,304
                                   parts of the same flow with earlier
                                   deadlines meanwhile. 257 segments start 2,048
                                   or more ahead of it, 1, 128 and 128 on
                                   channels 1 to 3, and the far end drops them
``flash_grant_lead``               grants sent behind a page program with less
                                   than the 250 us lead, one refused with reason
                                   3 and counted in 0x300A, and a whole frame of
                                   790 short codewords planned after its release
                                   instant and released at once
``trace_read_pair``                two TRACE_READs at once with unread chunks in
                                   the ring, the second counted in 0xA003 and
                                   answered after the first
``trace_read_register_poll``       register polls every 15 us while the host
                                   reads back without pause at full grant load
                                   with 75-byte parts, each frame's last grants
                                   20 us before their release, no grant refused
                                   or late, every answer after its TRACE_DATA
``trace_eth_reset_stop``           eth reset for 10 us while frame 101's parts
                                   are on the link and a 16-chunk ring in stop
                                   mode holds unread chunks, TRACE_READs without
                                   pause through it, pointers 0 and capture on
                                   after it, 0xB008 1, loss records checked
                                   (DR2-2)
``trace_eth_reset_overwrite``      the same on an 8-chunk ring in overwrite mode
                                   that the writer laps (DR2-2)
``trace_core_reset_capture``       ``trace_core_reset`` with a 30 us core reset,
                                   the trace registers read and the ring read
                                   without pause during it (DR2-3)
``trace_reset``                    trace reset alone for 10 us in mid-traffic,
                                   every frame rebuilt, registers at their reset
                                   values, 32 reads queued behind the release,
                                   capture enabled again and frame 102 captured
                                   whole (DR2-3)
``trace_ring_order_stop``          4-chunk ring in stop mode, two channels 135 us
                                   apart with 6-chunk parts that fill it, each
                                   read racing the next hand-over, no part lost,
                                   no word written again before it is read
                                   (DR2-4)
``trace_ring_order_overwrite``     4-chunk ring in overwrite mode, four channels
                                   of one- to four-minislot parts read every
                                   10 us, laps, every chunk read back equal to
                                   the one written with its count (DR2-4)
``trace_lap_read_overwrite``       8-chunk ring in overwrite mode, four channels
                                   of 37- to 825-byte parts, about 27 laps a
                                   frame while the host waits, then the eight
                                   chunks of the ring read whole, the first
                                   after a gap, every first record offset
                                   checked against the chunk written
``trace_lap_read_stop``            the same in stop mode, read without pause,
                                   the writer round the ring three times, loss
                                   records, every chunk written read back whole
``trace_pointer_lapped_stop``      8-chunk ring in stop mode, the read pointer
                                   written three chunks past the write pointer
                                   after the writer's first pass, taken, five
                                   chunks read again, the writer held before
                                   the read pointer's chunk, loss records
``trace_pointer_lapped_overwrite`` the same in overwrite mode, the writer laps
                                   the moved read pointer
``trace_core_reset_buffer``        core reset in the middle of a burst of 340
                                   parts of 105 bytes, the trace buffer holding
                                   121 words, the part that the chunk builder
                                   had begun cut short and counted, the parts
                                   whose records were in the buffer neither
                                   counted nor named (with
                                   ``+trace_buffered=32``), read-back stopped
                                   while the host sets the core up again
``trace_stop_ring_full``           4-chunk ring in stop mode that the host does
                                   not read, one channel of 4-minislot parts.
                                   Bit 1 of 0xB007 clear with one chunk written,
                                   set while parts are lost for lack of ring
                                   room, clear again once one chunk is read
================================== ===============================================

``reorder_long_frames`` failed before commit 80b7405 with 27, 29 and 38 late
codewords on channels 1 to 3 while the link was lightly loaded. Channel 0's
part of frame 102 reserved 49,042 bytes of flow 9, which its segmenter read at
the link's pace for 124 us. A reservation record was freed only when it
retired, in flow order, so the 15 small parts reserved after the long one held
the other 15 of the 16 records although each was read within a microsecond.
Every later release of every channel then waited for a record, and once the
long part was read its retirement swept 766 blocks at two cycles each (30.6
us) before the next record could retire. The small parts of frame 104 left
about 110 us after their release. Since then a read record joins the record
before it, as the specification's queue rules say, and the case passes with
85.396 us to spare at the pins.

The trace cases send each frame's grants spread evenly over the frame period
before their release. Sent all at once 60 us before the release, the grants of
four channels of 75-byte parts asked the bridge for 4,320 bytes in 81 us
(53 MB/s), above the specification's 35 MB/s, and channel 3's last 31 grants
of each frame were refused after their release instant. Spread out they need
31.4 MB/s.

The long set runs the full DR-4 grant (4,095 minislots), 60 frames of every
numerology and 20 frames at line rate, and repeats several short cases with
the clocks drifting the other way.

Results
-------

On the first complete top level the short set passes, 26 of 26 including the
damaged-payload case, in 1 min 55 s with four cases at a time after an 80 s
build. Every case simulates 1.5 to 3.5 ms, mostly the 1 ms that the receive
clocks need before they count as present. ``make -C tb coverage`` gives 96.5%
of the RTL's lines (3,135 of 3,248) over the short set. The least covered
files are the host bridge's command decoder (82%), the reset controller (87%)
and the register crossing (90%). The long set passes, 10 of 10, and its
longest case (60 frames of every numerology, 18 ms simulated) takes 87 s.

With the testbench of commit cb709b7 the short set passed 39 of 39 with
eight cases at a time, the new cases taking 18 to 41 s each. The flash access
RTL was then in the working tree and not yet committed. In the long set
``pause_reset_marks`` passed (4.3 ms simulated in 48 s, nine PAUSE frames per
port, no drop) and ``flash_busy_full`` passed (48.7 ms simulated in 295 s),
both on the testbench of commit 6bdf3b9.

To see the new checks fail, we ran a copy of the RTL with three faults: the
transmitter's CRC polynomial changed in its last bit, the MDIO master keeping
MDIO one bit longer into a read's turnaround, and the flash MOSI repeating a
byte's top bit. ``pause_overload`` failed on "malformed transmit frame: bad
FCS" and then on 33 flow-limit drops, ``mdio_registers`` on "the master drives
MDIO high in the first turnaround bit of a read" (once the probe above was
added, before which the case passed), and ``flash_page`` on "no transfer on
the flash pins matches FLASH command 0x9F". The three unit testbenches failed
on the same copy.

On commit d319c24 (trace RTL of 909ea93) the short set passes, 43 of 43
with both damaged cases, run with ``tb/run.sh --list short.list`` ten cases at
a time. The trace cases simulate 1.8 to 5.0 ms and take 9 to 25 s each.
``trace_smallest_parts`` and ``trace_readback_grant_rate`` read back 96,256
bytes with all 960 parts captured, ``trace_stop_loss`` loses 32 of 120 parts
behind loss records, and ``trace_zero_fill`` cuts one part short and drops two.
On commit 8862705 the short set passes, 56 of 56 with the four damaged cases,
run with ``make sim-short`` six cases at a time. ``trace_large_parts``
captures all 24 of its parts of up to 11.4 chunks, ``trace_stop_loss`` loses
69 of 120 parts, since a full ring now refuses parts at admission instead of
letting them wait in the buffer, and ``trace_zero_fill`` cuts its 23-chunk
part short.

We planted faults in copies of the RTL to see the checks fail. Each was
caught, and the table names the first failure of one case that caught it.

=============================================== ======== ==================================================
Fault                                           Caught   First failure
=============================================== ======== ==================================================
planner places one byte fewer in a shortened    20 of 24 ``activation_refused``: codeword 5 has 49 bytes,
codeword                                                 the model 50
segment header CRC-8 starts from 1              23 of 24 ``bad_frames``: payload differs from the model at
                                                         byte 3
link scheduler serves the latest deadline first 1 of 24  ``long_grant_deadlines``: flow 2 sequence 5,
                                                         expected 4
table refusal reason 2 reported as 3            1 of 25  ``grant_refusals``: index 300 refused with reason
                                                         3, model 2
link takes a word every fourth core cycle only  6 of 25  ``line_rate_short_grants``: codeword late by 3.8 us
64-byte frames dropped without a count          4 of 25  ``short_frames``: payload differs from the model at
                                                         byte 2
=============================================== ======== ==================================================

Two faults in the chunk headers were planted on commit ea935f2 with the
checker of commit 1496490, each in a copy of ``trace_capture_chunks``, and the
trace cases named below were run on each copy.

=============================================== ================================= ==================================================
Fault                                           Cases run, result                 First failure
=============================================== ================================= ==================================================
a record that opens a chunk is given offset 16  ``trace_interleaved`` and         ``trace_interleaved``: channel 0 chunk 0, header
instead of 8                                    ``trace_full_load`` fail,         gives first record 16, the records read back put
                                                ``trace_overwrite_lap`` passes    it at 8
a part record after a loss record is not marked ``trace_loss_records`` fails,     ``trace_loss_records``: channel 0 chunk 7, header
as a record start                               ``trace_stop_loss`` passes        gives first record 248, the records read back put
                                                                                  it at 16
=============================================== ================================= ==================================================

The decoder's own comparison of each header with the first record it finds
also reports both faults, wherever a chunk is read without a gap before it.
The first fault hits every channel's chunk 0, so it is missed only by a case
that laps before the host reads, as ``trace_overwrite_lap`` does. The second
needs a loss record that ends a chunk, which no case reached before
``trace_loss_records``. With that checker a case that lapped compared nothing
from its first gap on. The runs after each gap are compared since commit
003ba9d, as described below.

The latest-deadline-first fault is now caught directly by the order check in
``link_scheduler``. ``make order-fault`` (``scripts/order_fault.sh``) plants
it in a copy of the RTL, turning the pick between the two channel pairs
round, and requires the check's message in two runs. On commit efa77f6 the
unit bench stops with ``link order: channel 0 taken while channel 3 may start
with an earlier deadline``, and the bench's own pick check reports the same
pick at the same edge. ``long_grant_deadlines`` stops with ``link order:
channel 2 taken while channel 1 may start with an earlier deadline``, at 1.439
ms of simulated time. The unmodified RTL passes the short set with the check
in.

The unit bench of ``link_scheduler`` checks the handshake with the segmenters
from the ports alone. A descriptor is held from the edge that takes it, and a
held channel's ``desc_ready`` rising again marks a pick in the cycle before.
That pick is checked for ticket order and earliest deadline first against the
descriptors held in its cycle. Every picked codeword must be asked for exactly
``ceil(j / 8)`` payload words on its own channel before another channel is
asked. In the stalled run the segmenter models offer 30% of the payload words
only 1 to 4 cycles after ``payload_ready`` asks, as a FIFO head still being
read would, and in every run a quarter of the parts share another channel's
deadline. On commit efa77f6 the bench passes 17,946 packets, with 17,383
startable descriptors passed over at a pick, 612 of them on a tied deadline.
We planted the faults below in copies of ``link_scheduler.sv`` of commit
f2a9c26. The RTL's own order check was compiled out for the first four, so the
bench alone had to report them.

=============================================== ==================================================
Fault                                           First failure
=============================================== ==================================================
the later deadline wins between the pairs       channel 0 picked while channel 3 held an earlier
                                                deadline
tickets ignored                                 channel 1 picked out of ticket order, ticket 0 due
equal deadlines go to the higher channel        channel 3 picked while lower channel 2 held the
                                                same deadline
a pick also empties its pair partner's register desc_ready 1100 shows two picks in one cycle
``desc_ready`` stays high a cycle after a take  desc_ready 0 high in the first cycle its descriptor
                                                is held
``desc_ready`` drops after a cycle with no      desc_ready 0 low with its holding register empty
offer
one payload word too many                       payload_ready 3 high with no word owed
``payload_ready`` raised in the pick cycle      payload_ready 3 high with no word owed
a codeword's last word asked on the pair's      payload_ready 2 high with words of channel 3 still
other channel                                   due (1)
the previous channel asked along with a new one payload_ready 0011 on two channels
``payload_ready`` leaves reset at 0001          payload_ready 0001 high in reset
``payload_ready`` waits for ``payload_valid``   no progress, 1 codeword owes words
one payload word too few                        no progress, 1 codeword owes words
=============================================== ==================================================

The last two stall the run, because a slow word is never offered or a packet
never gets its last bytes, so the bench's time-out reports them. The checks at
the end of the run for words still owed, descriptors still held and the count
of picks were not seen to fail alone.

The first three faults were planted before the shell's top level existed, on
an equivalent wiring of the same units, and before ``grant_refusals`` was
written. A training run of 4095 words and an SDRAM clock enable left high
were caught by ``grant_without_codeword``, and a payload bit flipped with
``+corrupt`` is also caught in cases that are not exact, by the far end's FCS
check (``line_rate_short_grants``, ``receive_clock_loss``).

Before the frame was added to their keys, the testbench kept the link payloads for the trace
check and the model's packets for the exact payload check by channel, tag and
codeword index only. Once a tag came back, a traced part was compared with the
payloads of the later grant that shared its tag, and an exact payload with the
packets of the earlier one. ``trace_tag_wrap`` with that testbench fails with
"channel 0: record of tag 0xFFC0 has sequence 0, its segment 128" and
"stored bytes of tag 0xFFC0 frame 100 differ from the link at byte 0", and
``tag_reuse`` with "ch0 tag 0xFFFE codeword 0 payload differs from the model
at byte 1". Both pass once the frame is part of the key. With the key's frame
changed on purpose (bit 15 flipped), ``trace_tag_wrap`` fails with "part of
tag 0xFFC0 frame 100 has a codeword that never came over the link". Without
that check, a part whose packets are not found is passed over. ``tag_reuse`` with its third tag
of every frame set to the first fails at its start with "ch0 tag 0xFFFE is
used by two grants in frame 100". These messages come from the cases as
they were before the profile bit took bit 15 of the tag field, when their
tags started at 0xFFFE and 0xFFC0.

On commit c092e1f, with the checks for core resets, loss record times, laps
and read pointers past the write pointer, the short set passes 61 of 63 with
``make sim-short`` six cases at a time. ``trace_core_reset`` takes 19 to 22 s
and the other new cases 6 to 8 s. The two misses are
``trace_pointer_ahead_stop`` and ``trace_pointer_ahead_overwrite``. The RTL
takes a read pointer four chunks past the write pointer (status 0), TRACE_READ
then returns the first capture's chunks, and the SDRAM model reports "read of
bank 3 row 0 column 128, a word written at 1547.3320 us, before the restart at
1858.5000 us", for 1,152 words, the 9 chunks from the read pointer to the
ring's end. The second capture's first chunks then come back a second time.
The writer counts all these chunks as unread, so in stop mode it stops after
four chunks and 4 parts are lost, and in overwrite mode it goes on. A copy of
``trace_capture_ring`` that refuses such a pointer, as the interface note asks,
passes both cases and six other trace cases, ``trace_core_reset`` among them.
The unit testbenches pass, 15 of 15, on the same commit. The refusal was
then added to ``trace_capture_ring``, and with it the short set passes 63 of
63.

=============================== ============= ============== ============
Case                            Chunks        Loss record    Laps
                                compared      times checked
=============================== ============= ============== ============
``trace_overwrite_lap``         15 (0 before) 0              23
``trace_overwrite_interleaved`` 31            2              54
``trace_loss_records``          16            17             0
``trace_core_reset``            246           2              0
=============================== ============= ============== ============

We planted the faults below in copies of the RTL of commit ffcb720, which
commit c092e1f does not change, and ran the named cases with the testbench of
c092e1f.

=============================================== ================================= ==================================================
Fault                                           Cases run, result                 First failure
=============================================== ================================= ==================================================
the flush of a core reset counts no part as     ``trace_core_reset`` fails        no loss record where the case expects loss, then
lost                                                                              "parts captured register 9, 11 plan records read
                                                                                  back, 0 of them cut short"
the synchronized core time is used as a Gray    ``trace_loss_records``,           ``trace_loss_records``: "loss record before tag
count without decoding                          ``trace_stop_loss``,              0x11E gives core time 113648, the part was decided
                                                ``trace_core_reset`` and          between 77080 and 78521"
                                                ``trace_overwrite_interleaved``
                                                fail
the loss record keeps the core time of the last ``trace_loss_records``,           ``trace_loss_records``: "loss record before tag
part decided with no loss pending               ``trace_stop_loss``,              0x11E gives core time 73570, the part was decided
                                                ``trace_core_reset`` and          between 77080 and 78521"
                                                ``trace_zero_fill`` fail,
                                                ``trace_overwrite_interleaved``
                                                passes
a lap is counted only at an odd write pointer   ``trace_overwrite_lap`` and       ``trace_overwrite_lap``: "laps register 11, 23
                                                ``trace_overwrite_interleaved``   chunks missing from the channels' counts" and
                                                fail                              "write pointer 6, 15 chunks read back and 11 laps
                                                                                  in a ring of 8"
a loss record's reserved bits set to 0x1        ``trace_loss_records`` and        ``trace_overwrite_interleaved``: "channel 3 chunk
                                                ``trace_overwrite_interleaved``   0: byte 8 is 0x41, the records read back make it
                                                fail                              0x40"
a record that opens a chunk is given offset 16  ``trace_overwrite_interleaved``   ``trace_overwrite_interleaved``: "channel 0 chunk
instead of 8                                    fails, ``trace_overwrite_lap``    0: header gives first record 16 and count 0, the
                                                passes                            records read back put them at 8 and 0"
=============================================== ================================= ==================================================

The lap count and the loss record times had no check before, and the first
fault was caught only because the case expects loss. The last two faults are
caught by the chunk comparison, but in chunks read before the first lap, and
the decoder reports the last one as well. ``trace_overwrite_lap`` reads no
chunk that a record opens, so the last fault passes it. No fault was found
that only a run after a lap shows.

On commit f24d829 the short set passes, 64 of 64 with the five damaged cases,
run with ``make sim-short`` four cases at a time. Every trace case checks all
of its chunks as written, and the read-back's lines in every log are the same
as before the write side was added.

=============================== ======= ========== ======= =============
Case                            Chunks  Plan       Loss    Chunks read
                                written records    records back, laps
=============================== ======= ========== ======= =============
``trace_overwrite_lap``         38      80         0       15, 23
``trace_overwrite_interleaved`` 87      239        5       33, 54
``trace_stop_loss``             24      51         7       24, 0
``trace_loss_records``          16      47         18      16, 0
``trace_core_reset``            246     11         2       246, 0
``trace_eth_reset``             56      118        0       34, 0
=============================== ======= ========== ======= =============

In ``trace_eth_reset`` the 36 chunks of the capture that the reset ends are
decoded and matched, but not compared again, as on the host side. To see the
check fail on more than the planted bit, we changed the testbench of commit
f24d829 for the purpose so that one chunk written was dropped or handed over
twice before the check, and ran ``trace_overwrite_lap``. Each run failed.

=================================== ===============================================================
Change                              Failures
=================================== ===============================================================
chunk 20 dropped                    "chunk 20 of capture 1 written at ring chunk 5, the write
                                    pointer was at 4", "1 gaps in the chunk counts", "parts
                                    captured register 80, 76 plan records written"
chunk 20 twice                      "channel 0 chunk 11 follows chunk 11", "12 chunks written
                                    without a gap from chunk 0, the records written fill 19"
last chunk (37) dropped             "channel 1: the last record is cut off at chunk 17",
                                    "channel 1: 1 parts from tag 0x227 frame 101 never reached
                                    the trace"
=================================== ===============================================================

Dropping chunk 10 of ``trace_stop_loss`` failed in the same way ("parts
captured register 51, 48 plan records written"). The change was not kept.

The host rule cases were written from the interface note before the
detections existed. On the RTL of commit 3d4fc9c, which has none, the short
set with the testbench of commit 1624a75 passed only its four damaged cases.
Every other case failed on the new channel and bridge counters reading status
3 and on nothing else, so no existing case shows a segment far ahead or a
second TRACE_READ. The link already showed the breaches of
``reorder_bound_breach``, 1, 128 and 128 segments on channels 1 to 3, as the
case works them out. With the detections of commit ef93288 merged, the short
set passes 66 of 66 with the testbench of commit 611ee22, four cases at a
time in 2 min 52 s, and the three cases take 7 to 9 s each. The long set
passes 12 of 12 with the same testbench and RTL, so its cases show no
segment far ahead and no second TRACE_READ either.

================================ ==============================================
Case                             Counters at the end
================================ ==============================================
``reorder_bound_breach``         0x300E 1, 0x400E 128, 0x500E 128, 257 segments
                                 dropped by the far end
``flash_grant_lead``             channel 1's grant for frame 100 refused with
                                 reason 3
``trace_read_pair``              0xA003 1
================================ ==============================================

We planted one fault per counter, all three in one copy of the RTL of commit
ef93288, and ran the three cases and ``short_frames`` with the same
testbench. Each case failed on its own counter alone, twice, on its
``check`` line and on the testbench's comparison, and ``short_frames``
passed.

============================================= ==============================================
Fault                                         First failure of the case's own comparison
============================================= ==============================================
a segment counts from 2,049 ahead             ``reorder_bound_breach``: "channel 1 counted 0
                                              segments 2,048 or more ahead of an unfinished
                                              one, the link showed 1"
0xA003 never counts                           ``trace_read_pair``: "bridge counted 0
                                              TRACE_READs taken while an answer was being
                                              sent, expected 1 to 1"
============================================= ==============================================

Without ``expect misorder``, ``reorder_bound_breach`` fails on the far end's
drops and on "flow 9 sequence 2048 started on channel 1 at 2197.860 us while
channel 0 was still sending sequence 0". With ``expect misorder`` added,
``short_frames`` fails because the link shows no such segment.

The third fault was in a count of parts planned after their release instant
(channel register 0x00D), which ``flash_grant_lead`` caught in the same way.
That register was taken out in commit cd406eb, because it did not single out
a short grant lead. Parts are planned after their release instant under load
however early their grants come, since only about 17 parts of a channel's
frame fit the release queue ahead of it. In ``reorder_bound_breach`` it read
666 on each of channels 1 to 3 with grants 20 us or more ahead, and one frame
of 24, 64 or 128 two-minislot grants, sent every 0.5 us from 200 us before
its release instant, read 7, 47 and 111.

With the testbench of commit 9f45bdc on the RTL of commit cd406eb, the short
set passes 66 of 67 with ``make sim-short`` four cases at a time in 3 min
5 s, and every damaged case is caught. ``flash_grant_lead`` passes in exact
mode with 798 packets. On a copy of the same RTL whose intake never refuses
with reason 3, the case fails on "grant ch1 tag 0x0200 not refused, model
refuses it with reason 3", on the grant's packets matching no open grant, on
its ``check`` lines of 0x3009 and 0x300A and on the testbench's grant
counters.

``short_frames`` failed on every commit from 6f37e7b on, in which the bridge
counts a command as taken ten core cycles after the core accepts it, and
passed on the commit before. Flow 5 rebuilt 149 of port 1's 150 frames. The
case's setup writes now land about 21 us in, and its traffic started at
20 us, so port 1's first frame arrived before the default flow write and went
to the old default flow, as the interface says it must. On the RTL of commit
cd406eb the case fails with its traffic at 20 us and passes at 22, 25 and
30 us. Its traffic now starts at 30 us.

Corrections and the second profile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cases for the two corrections were written from the interface note before
their RTL was read. We ran them on the RTL of commit 64ba937 with the model and
testbench of commit 7e39510, and both failed:

* ``channel_reenable_no_start`` failed on 34 checks. Bit 3 of 0x2008 read 0
  after the first start time, and grants 0x0102 and 0x0103 were accepted
  (0x2009 read 4, 0x200A 0). Once frame 110 was armed at 1,000 us, their
  frames 106 and 107 lay in the past, so their parts were released at once,
  4 codewords were late and flow 5's sequence ran 2 ahead of the model.
* ``receive_clock_loss`` failed on 8 checks. After the rejoin 0x6000, 0x6001,
  0x6007 and 0x6008 read their reset values (0, 1522, 13312 and 4096), and
  0x6004 read 0 instead of 1. 33 frames outside every loss window were never
  rebuilt, because the 30 untagged frames went to flow 0 and the three
  1,560-byte frames were dropped as too long (0x6004 read 4 at the end, not 2).

With the corrections merged (commit b08429b) both cases pass. The poll of the
port's registers through a clock loss was seen to fail in a copy of the
testbench that started it 10 us before RXC stops. The first reads then return
status 0, and the case failed with "register reads through the port 0 clock
loss gave status 1 after status 0".

The six cases of the second profile were written from the interface note and
reference model of the profile branch (commits cec24d2 and 04a3da6) before
its RTL existed. On the RTL without the profile each of them failed on
codewords or tags that differ from the model. On commit cb6f2a9, with the
profile RTL of ac9b790 merged, all six pass in exact mode in 8 to 12 s each,
and the short set passes 74 of 74 with ``tb/run.sh --short`` three cases at a
time. It passes 74 of 74 again on commit 451536e, with the later commits of
both branches and of main merged, four cases at a time in about 7 minutes.

================================ ======== ================ =================
Case                             Packets  Profile 1        Least margin at
                                          packets          the pins
================================ ======== ================ =================
``profile_two_grants``           90       54               130.5 us
``profile_all_channels``         516      276              84.8 us
``profile_activation_span``      24       15               99.4 us
``dr2_5_row_missing``            7        3                140.6 us
``profile_bank_refusals``        12       12               81.1 us
``profile_seen``                 36       12               99.7 us
================================ ======== ================ =================

We planted the faults below, one at a time, in copies of the RTL of commit
cb6f2a9 and ran the six cases on each copy with its testbench. Every fault was
caught. ``profile_bank_refusals`` ran in its first form, before its two
writes refused with reason 2 were added.

================================== ============================ ================================================
Fault                              Cases that fail              First failure
================================== ============================ ================================================
the capacity engine drops the      all six                      ``profile_seen``: "packet for ch0 tag 0x7FFD
profile bit from the part's tag                                 index 0 matches no open grant", then "receiver
                                                                saw 0 packets of profile 1, model 12"
GRANT_REFUSED carries bit 15 as 0  ``dr2_5_row_missing``,       ``profile_seen``: "grant ch0 tag 0x7FF0 refused
                                   ``profile_seen``             with reason 7, model accepts it"
check 7 reads only the first       ``dr2_5_row_missing``        "packet for ch0 tag 0x8100 index 0 matches no
frame's bank                                                    open grant"
the next frame's row is read from  ``profile_activation_span``, "ch0 tag 0x8103 codeword 1: code 1 bytes 105
the current frame's bank           ``profile_bank_refusals``    frame 102 flags 000 flow 3, model code 2 bytes
                                                                630"
row map writes never locked        ``profile_bank_refusals``    packets of code 0 where the model has a long
                                                                codeword, "7 table writes refused, model 14"
the link packet header sends bit   all six                      "packet for ch0 tag 0x7FFD index 0 matches no
15 as 0                                                         open grant" in ``profile_seen``
the trace plan record sends bit 15 ``profile_seen``             "trace: channel 0: record of tag 0x7FFD frame
as 0                                                            100 is not among the model's parts"
================================== ============================ ================================================

Only ``profile_seen`` runs the trace, so only it catches the last fault, and
only ``dr2_5_row_missing`` has a grant whose last frame alone lacks a row.

Trace in the core clock
~~~~~~~~~~~~~~~~~~~~~~~

With the testbench of commit ba00916 on the merged trace RTL of commit
7a49693, the short set passes 72 of 75 with ``tb/run.sh --short`` five cases
at a time in about 4 minutes, the seven damaged cases caught. The three misses
are one fault of the RTL: the ring restarts register 0xB008 reads 1 at
power-up and after a trace reset, where the interface counts only eth resets,
so ``trace_eth_reset_stop`` and ``trace_eth_reset_overwrite`` read 2 after
their one eth reset and ``trace_reset`` reads 1 after its trace reset. The
ring itself restarts as it must in both eth reset cases, which pass every other
check. The long set passes 12 of 12 on the same commits and ``make
model-test`` passes. The trace RTL of commit ae839df counts only the flushes
that start after a trace reset. With it merged (commit b3f8ac6) and the
power-up check of 0xB008 held to 0 again (commit 296326a), the short set
passes 75 of 75 six cases at a time in 3 min 40 s. The chunk builder of
commit 19bc284 (merged in faf6a82) puts a loss record at the end of a chunk
that ``trace_eth_reset_stop``'s reset writes, while the part behind it goes
with a chunk that the reset discards. The write side took that for a loss
record without its part. A capture that a reset ends may now close on such a
record, whose parts the restart accounts for, and with that (commit 5299d4f)
the short set passes 75 of 75 again, and so it does on commit a0f097c,
which merges the read-back epoch module of the trace RTL. Fault row 25 of
``tests/faults/table.csv`` (0xB008 counting every cycle that is not a
restart's first), which the trace cases of the RTL's branch missed, fails
every case of this testbench at power-up ("ring restarts register read at
power-up gave status 0 data 51555").

================================= ======= ========= ========= ================
Case                              Chunks  Loss      Parts     Ring order
                                  written records   with the  checks at the
                                          written   restart   SDRAM
================================= ======= ========= ========= ================
``trace_eth_reset_stop``          47      12        8         35
``trace_eth_reset_overwrite``     78      2         4         30
``trace_reset``                   43      0         0         27
``trace_ring_order_stop``         42      0         0         42
``trace_ring_order_overwrite``    176     0         0         17
``trace_core_reset_capture``      243     2         0         243
================================= ======= ========= ========= ================

The parts with the restart are those between the last part written before an
eth reset and the part that the new stream's first loss record names, on the
write side.

Every loss record time in the short set follows its part's first record word
at the scheduler by at most 2 core cycles. The reads queued behind the trace
reset's release reach the trace target 27 ``core_clk`` edges after the domain
leaves reset.

We ran the cases on the first release's RTL (commit aed0dba) with
``+trace_target=0x8000``, and planted faults in copies of the merged RTL,
once on the trace RTL of 7a49693 and again on that of ae839df with the
testbench of 296326a. Both copies of each fault failed with the same first
failure.

========================================== =================================== ===============================================
RTL                                        Cases run, result                   First failure
========================================== =================================== ===============================================
first release                              ``trace_eth_reset_stop`` and        "check of 0xB000 read 0x00000000", capture
                                           ``_overwrite`` fail                 stopped by the eth reset
first release                              ``trace_reset`` fails               "first read of 0xB001 after the trace reset gave
                                                                               0x40", no trace domain to reset
first release                              ``trace_eth_reset`` fails           "no loss record where the case expects loss"
first release                              ``trace_idle_flush`` fails          "channel 0: 2 chunks closed early inside the
                                                                               stream", the 606 us idle closes at 524 us
first release                              ``trace_core_reset_capture`` and    (the trace lived in the eth domain there)
                                           both ring order cases pass
eth reset keeps the read pointer and its   all three eth reset cases fail      "check of 0xB002 read 0x00000002", then reads
unread count                                                                   of words the SDRAM lost
trace domain also reset by the core reset  ``trace_core_reset_capture`` fails  "check of 0xB000 read 0x00000000 status 2"
a read waits behind the next hand-over     both ring order cases fail          "ring chunk 0 read at 1497.900 us holds chunk
(the eth side serving writes first)                                            40 of the capture, while ring chunk 1 holds the
                                                                               older chunk 37"
loss record time taken 1,100 cycles late   ``trace_loss_records`` and          "loss record before tag 0x11D gives core time
                                           ``trace_stop_loss`` fail            73890, the part's record left the scheduler
                                                                               at 72788"
read pointer write answered 400 cycles     ``trace_registers`` fails           "read pointer write answered 8.740 us after it
late (ae839df only)                                                            was sent, more than 5 us"
========================================== =================================== ===============================================

Before the ring order check at the SDRAM, the read-behind-hand-over fault
passed ``trace_ring_order_overwrite``. Every read returned a whole chunk that
the writer had written, and the ring counted the overwritten chunk as read
rather than lapped, so the laps and the write pointer still added up. The
late loss time passes the window check at the pins, whose upper end allows
for the link path, and only the admission cycle check catches it. The first
runs of the core reset and late loss time faults passed, because
``tb/run.sh`` of the worktree rebuilt their copies' testbench from the
worktree's RTL, whose testbench sources were newer. Built and run from their
own copies they failed as the table says. On the first release's RTL without
``+trace_target`` every case fails at power-up on the probe of the old trace
addresses ("read of missing register 0x8000 gave status 0").

Register polls behind a TRACE_READ
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``trace_read_register_poll`` drives the bridge's answer queue. The host reads
the trace back without pause under the grant load of
``trace_readback_grant_rate`` (75-byte parts on four channels) for three
frames, 1,440 grants, and polls 0x1002 and 0x2001 in turn every 15 us from
100 us to 625 us, 36 polls in all. A TRACE_READ sent during a frame's release
waits behind the chunk writes of that release, 74 to 98 us in a run with polls
13 us apart on the merged RTL and 80 to 87 us on ``int`` without polls, while
each frame's last grants go out 20 us before their release. That lead covers
the specification's one read-back burst, and 8 P (120 us) is above T, so the
queue never fills. A grant that waits until the TRACE_DATA has left is
refused with reason 3, however.

Each poll is a ``check`` line, which the host sends at its own time whatever
else it waits for. 0x1002 must read below 2,048 and 0x2001 must read channel
0's period (0x1A5E00), so an answer taken for the wrong register fails its
check even where the addresses would agree. The bridge chip model now checks
the order of the decoder's answers. Each register access notes the TRACE_READs
sent ahead of it, its answer must come after their TRACE_DATA, and a
TRACE_DATA must come after the answers to every access sent before its read.
An access left unanswered at the end fails the case. The host rules line
gives the most register accesses sent while one TRACE_DATA was awaited and
the longest wait, from the read reaching the chip to the TRACE_DATA's last
byte.

With the testbench of commit 8cbea4b, one case at a time:

=============================== ======= ============ ========== ================
RTL                             Result  Grants       Accesses   Trace read back
                                        refused      behind one
                                        (reason 3)   read
=============================== ======= ============ ========== ================
``int`` (546df06)               fail    238          7          parts of the
                                                                refused grants
                                                                missing
``int`` with ``bridge``         pass    0            6          1,440 parts, 280
(659e931) merged                                                chunks compared
=============================== ======= ============ ========== ================

On ``int`` the refusals are 58, 59, 54 and 67 on channels 0 to 3, 40 of them
for frame 101 and 198 for frame 102, whose grants are sent during the
previous frame's release. The first failure is "channel 0: 10 parts from tag
0x1E6 frame 101 missing without a loss record", behind "grant ch0 tag 0x01E6
refused with reason 3, model accepts it". With the bridge merged no codeword
is late (49.420 us to spare at the pins) and the longest wait, 146.5 us,
is that of the first read at 12 us, which waits for the SDRAM's power-up and
returns no bytes.

To see the order checks fail, we damaged a copy of the chip model for one run
each on the ``int`` RTL. An answer held back until after the next TRACE_DATA
failed with "TRACE_DATA 14 ahead of the answer to 0x1002 sent before its
TRACE_READ", a TRACE_DATA held back until after the next answer with "answer
to 0x200C ahead of TRACE_DATA 30, whose TRACE_READ went before it", and a
dropped answer with "28 register accesses never answered", since the later
reads of the testbench then stalled as well.

The poll period was chosen from the waits. Polls every 5 us put up to 31
accesses behind one read on ``int``, and every 13 us put 8 behind one read on
the merged RTL, which fills the queue. At 15 us at most 7 fit the longest wait
of 98 us. A ninth access behind a TRACE_READ, which waits for a free entry,
is driven only by the bridge's unit testbench.

Commit b3cc2ac merged with ``bridge`` (659e931) passes the short set 82 of
83 with ``tb/run.sh --short`` four cases at a time in 5 min 4 s, the damaged
cases caught. ``trace_core_reset`` fails with "flow 3 port 0 frame sent at
1972.520 us never rebuilt" and "3 frames outside every loss window never
rebuilt". It passes on ``int`` with the same testbench, so the miss comes
with the bridge RTL. The cause is in the testbench and is recorded in
``runs/trace-105-refusals.md``. Its host puts up to 13
register accesses behind one TRACE_READ during the core reset (18 on
``int``), the reads every 2 us of the reset poll, so there the answer queue
fills.

Full-load rate runs
-------------------

``make rate`` runs the design review's full-load cases in the same testbench,
outside CI. ``tests/rate/rate_cases.py`` writes each run's case file into
``build/rate/`` when the run starts, so only the generator and its parameters
are kept. ``tests/rate/run.sh`` builds the testbench, runs the cases side by
side (``JOBS``, 6 by default), judges each log with ``tests/rate/record.py``
and writes the record ``runs/rate-<name>.md``. ``SCALE`` stretches every run.

Every run has the same load:

* Both ports send back to back with the 12-byte gap. Twelve frame lengths from
  64 to 1,522 bytes, the VLAN tag included, follow in a fixed order, and every
  flow sees each length equally often. That puts 2 x 799 / 813 x 1 Gb/s =
  1.9656 Gb/s into the queue.
* PHY 0 runs at +100 ppm, PHY 1 at -100 ppm and the link receiver at +100 ppm.
* PAUSE is enabled on both ports with quanta 0xFFFF and the stations honour
  it, so the scoreboard runs paced and a full queue shows as PAUSE, not drops.
* The trace captures in overwrite mode into a 1,024-chunk ring, and the host
  reads it back with a TRACE_READ of 512 bytes at a fixed pace, so the writer
  laps the host and most chunks are never read. The testbench compares what
  it reads with the model and the link, and every chunk written as well
  (Trace as written above).
* Each flow takes frames from one port only, so commit order never depends on
  which port wins.
* All four channels share one frame grid, so the parts of every channel for a
  frame are released at one instant. This is the worst case for the queue.
* The generator sizes the grants with the specification's rules (the greedy
  codeword plan, parts by the frame of each codeword's first bit) to total as
  near 2.1 Gb/s of payload capacity as the minislot grain allows without
  passing it. Every flow is granted more flow bytes than it receives.
* Traffic starts one frame period before the first release and stops two
  periods before the last, so the last grants take every frame sent. The
  first frame waits until the table writes have crossed the bridge, because
  grants queued behind 16 KB of table writes reach the core after their
  release and are refused.
* Each frame's grants leave the host spread over the frame period before its
  release.

=========== ====== ============================================== =========================================================
Run         Review Frames                                         Grants and flows
=========== ====== ============================================== =========================================================
dr6-50k     DR-6   224 of 446.25 us (50 kHz, K = 17, Ncp 640)     one grant per flow and frame at 256-QAM, parts of about
                                                                  7.3 KB, 16 flows, four per channel
dr6-25k     DR-6   360 of 277.5 us (25 kHz, K = 6, Ncp 640)       the same, parts of about 4.5 KB
dr10        DR-10  444 of 225 us (50 kHz, K = 10, Ncp 256)        one-minislot grants at 1024-QAM and 4096-QAM in turn, parts
                                                                  of 65 and 85 bytes, 74.8 on average, 16 flows
dr4         DR-4   513 of 191.25 us (50 kHz, K = 9, Ncp 128)      4,095-minislot grants back to back on channel 0 from
                                                                  minislot 128, each over 17 frames, carrying port 0's one
                                                                  flow, and eight grants a frame on channels 1 to 3 for
                                                                  port 1's eight flows
r1          R-1    249 of 400 us (50 kHz, K = 16, Ncp 512)        grants of three whole frames back to back, one flow per
                                                                  channel, M of 230 to 232 minislots to meet 2.1 Gb/s
profile-mix none   444 of 225 us (as ``dr10``)                    the ``dr10`` grants with IUCs 11 and 13 on profile 0 and
                                                                  profile 1 in turn on every channel, profile 1 on rows 2
                                                                  and 3 with pattern 1, parts of 65, 85, 79 and 69 bytes
overload    none   40 of 135 us                                   grants at 90% of the arrivals, which must fail
trace-105   DR2-1  250 of 400 us (50 kHz, K = 16, Ncp 512)        250 one-minislot grants a channel and frame at 1024-QAM,
                                                                  one short codeword of 105 bytes each, 1,000 parts released
                                                                  at once, 16 flows
trace-75    DR2-1  346 of 288.75 us (50 kHz, K = 11, Ncp 640)     252 one-minislot grants a channel and frame at 1024-QAM,
                                                                  one shortened codeword of 75 bytes each, 1,008 parts
                                                                  released at once, 16 flows
=========== ====== ============================================== =========================================================

The DR2-1 row of the design review asks for 75-byte parts in the longest
full-load frame, 450 us. A channel carries at most 256 parts a frame (one a
minislot), so 2.1 Gb/s of 75-byte parts needs frames of at most 4 x 256 x 75
x 8 / 2.1 Gb/s = 292.6 us, and a 450 us frame can carry only 1.37 Gb/s of them.
``trace-75`` therefore takes the longest numerology below that bound, 288.75
us, which still releases 1,008 parts at once, more than the 412 that build
the trace buffer's peak. ``trace-105`` releases the review's 1,000 parts a
400 us frame.

A run lasts about 100 ms of traffic, 191 to 513 frames. The queue fills
within the first period, and its pattern repeats every frame (every 16 frames
in ``dr4``, every 3 in ``r1``). We count the first fifth of the run as the
fill and compare the largest occupancy of the two halves after it, so each
half holds at least 89 frames and a dozen repeats of the longest pattern.
Occupancy that grows by even 1% of the arrivals then shows as a rise of
hundreds of blocks between the halves.

The testbench takes ``+rate_poll_us=<n>`` for a rate run. It reads the
free-block register 0x1002 every n microseconds (10 in ``make rate``) and,
after the final checks, prints one block of ``key value`` lines between
``RATE BEGIN`` and ``RATE END``. ``+rate_samples=<file>`` also writes every
queue sample.

================================= ===============================================================
Figure                            Source
================================= ===============================================================
port rate and line use            frames counted at the RGMII pins (RX_DV at each rising RXC),
                                  bytes from DA to FCS over the time from the first preamble to
                                  the last frame's end, line use counting preamble and 12-byte gap
grant capacity                    the model's ``N`` (coded bits) and ``C`` of every accepted grant
                                  over the frames the grants cover, and the flow bytes after the
                                  4-byte headers
queue occupancy                   1,984 less the free blocks, largest overall, in each tenth and
                                  in each half after the fill
frames dropped                    MAC counters 0x003 to 0x006 of both ports, queue counters
                                  0x1003 and 0x1004
trace                             parts captured and lost and laps (0xB004 to 0xB006), bytes the
                                  host read back
trace as written                  chunks written, chunks compared with the records cut into chunks
                                  again, plan and loss records checked, failures of that check
PAUSE                             frames with non-zero quanta taken by the stations and the
                                  design's counters 0x8013 and 0x8023, and the time the stations
                                  held back (the zero-quanta frame after each enable not counted)
late codewords                    every channel's register 0x00C, and packets the scoreboard
                                  finds later than the derived bound at the pins
deadline margin                   smallest deadline less last word received, and smallest margin
                                  to the derived bound, over every packet
parts off capacity                parts whose bytes on the link differ from the model's ``C_p``
scoreboard failures               every failure of the scoreboard and the final checks
================================= ===============================================================

``record.py`` passes a run only when all of these hold, and a key missing
from the block, a register read or queue poll that failed, or a testbench that
stopped without the block fails the run.

* The testbench passed the case against the model.
* Both ports used at least 99.9% of their line.
* The grants total 2.08 to 2.1 Gb/s of payload capacity.
* No frame was dropped or paused, no codeword was late, no part was off its
  capacity, the trace lost no part, and the scoreboard found nothing.
* The trace check as written failed nowhere, compared every chunk written
  again and checked at least as many records as the parts captured register
  counts.
* The link scheduler's trace buffer peaked above 0 and below its admission
  limit of 1,014 words. A harness probe reads its count at every evaluation,
  and the netlist build, which has no such signal, ties it to 0.
* The largest occupancy of the second half is at most 128 blocks (8 KiB, the
  specification's margin) above that of the first.

The ``overload`` run must fail these checks, and ``run.sh`` counts it as
passed only when it does. On commit 7cf9a7f it failed as it must: the peak
rose from 476 to 1,797 blocks over the tenths (1,584 then 1,797 in the two
halves), 16 PAUSE frames held the stations for 405 us and the grants measured
1.77 Gb/s. On commit 5964a58, before PAUSE transmit was built, it dropped 44
frames instead.

Rate results
~~~~~~~~~~~~

The runs below are of commit 7cf9a7f, five at once in 10 minutes of wall
time, each at most 410 MB. ``dr10`` ran at ``SCALE=0.25`` (111 frames, 6
minutes), because the scoreboard's reorder bound compares every part with
every other and at full length had not finished after 33 minutes. The records
are in ``runs/rate-*.md``.

========== ====== ======= ========= ============ ====== ====== ====== ============ ========
Run        Ports  Grants  Link      Queue peak   Drops  PAUSE  Late   Least        Result
           Gb/s   Gb/s    payload   after fill                        margin
                          Gb/s      (blocks)
========== ====== ======= ========= ============ ====== ====== ====== ============ ========
dr6-50k    1.9654 2.0941  2.0969    1,726        0      2      0      94.3 us      miss
dr6-25k    1.9654 2.0971  2.0988    1,121        0      0      0      50.2 us      pass
dr10       1.9653 2.0971  2.0998    618          0      0      0      21.7 us      pass
dr4        1.9655 2.0959  2.0980    797          0      0      0      3.5 us       pass
r1         1.5341 2.0998  2.1026    1,822        0      250    0      91.3 us      miss
========== ====== ======= ========= ============ ====== ====== ====== ============ ========

Ports are the bytes into the queue (frames and their 6-byte headers), grants
the model's payload capacity, link payload includes the pad, and the margin is
the deadline less the last word at the pins. No part was off its capacity in
any run. The margins to the derived bound at the pins are 15 to 17 us larger.

* ``dr6-50k`` misses on PAUSE only. Its first tenth peaks at 1,778 blocks,
  above the 1,760 at which the low-free mark asks for PAUSE, and each port
  sends one PAUSE frame (0.7 us held in all). In steady state its peaks are
  1,657 to 1,726 blocks, 34 blocks below the mark.
* ``r1`` misses. A reservation's blocks return only once the segmenter has
  read all of it, and with one 26 KB part per channel the four parts of a
  frame take about 290 us of link time, so bytes stay for a period plus that
  time. The queue sits at the PAUSE mark, the stations are held 44% of the
  time and the ports carry 78% of their line. Without PAUSE (commit 5964a58)
  it dropped 4,327 frames.

With the trace on (commit a35ebe0, ``SCALE=0.25``, records not kept), every
run fails on the trace and the queue, ports and deadlines behave as above.

* ``dr6-25k`` and ``dr6-50k`` lose 1,418 of 1,440 and 874 of 896 parts, and
  the host decodes a record of kind 10 and a chunk fill that is not zero. Only
  the ``overload`` run, with parts of 1.9 KB at 1.77 Gb/s, captures every
  part (640).
* ``r1`` loses 120 of 240 parts of 26 KB.
* ``dr10`` collapses on the bridge. Grants at 3.5 million a second and the
  read-back share it, register reads time out (25 failed, 860 queue polls
  unanswered), the trace enable and disable go unanswered and the scoreboard
  counts 137,750 failures.

At quarter length on commit 8862705, where a part is admitted on the
buffer's and the ring's room rather than its length, ``dr6-50k``, ``dr6-25k``
and ``r1`` capture every part (896, 1,440 and 240) with no loss record,
through 7,312 to 10,129 laps of the 1,024-chunk ring. ``dr6-50k`` and
``dr6-25k`` pass in the testbench, and ``r1`` fails on its queue as at full
length. ``dr10`` was not run again. The record script still counts a lap as
a trace miss, although these runs lap the ring on purpose.

On commit 177e4d1 ``dr10`` at full length met every rate figure but failed
on 40 trace failures once its tags had wrapped, a fault of the testbench's
payload key described above. On commit 41c4eac it passes every check of its
record with the same figures, reading back 9,797 of its 349,872 parts
(``runs/trace-tag-wrap.md``).

On commit f24d829, the final RTL with the trace checked as written,
``dr6-50k`` and ``dr10`` pass every check of their records at full length,
two at a time in 11.7 minutes. The host reads a few percent of the chunks, and
the write side checks all of them.

========== ======= ========= ====== ========= ======== ==================
Run        Chunks  Chunks    Laps   Plan      Failures Wall time, memory
           written read back        records
========== ======= ========= ====== ========= ======== ==================
dr6-50k    48,460  4,325     44,135 3,584     0        10.7 min, 477 MB
dr10       65,845  1,707     64,138 349,872   0        11.6 min, 978 MB
========== ======= ========= ====== ========= ======== ==================

Every chunk written was also compared with the records cut into chunks again,
and the parts captured register equals the plan records in both. ``dr10``
decodes 9,792 records from what the host reads. Against the records of
commit 6447ff3 the check adds about 0.4 to 0.7 minutes and 50 to 110 MB. The
other four runs were run with it on commit 3786e7b, below.

On commit 3786e7b, the merged trace RTL of 7a49693, all eight runs ran at full
length four at a time in about 28 minutes, and every one of them checked
every chunk written. Seven pass (the overload run failing as it must), and
``trace-105`` fails on 109 grants refused with reason 3 behind the 10 us
queue polls, a fault of the bridge that the first release's RTL shares
(``runs/trace-105-refusals.md``). Its trace checks all hold. On commit
296326a (trace RTL of ae839df, ring order check at the SDRAM) every figure
came out the same. On commit 5299d4f (chunk builder of 19bc284) the seven
pass again with the same trace figures, and ``trace-105`` refuses 137
grants. The records and the table are of 5299d4f.

========== ======= ========= ====== ========= ======== ============ ==================
Run        Chunks  Bytes     Laps   Plan      Failures Trace buffer Wall time, memory
           written read back        records   written  peak, words
========== ======= ========= ====== ========= ======== ============ ==================
trace-105  61,679  1,324,032 59,093 249,863   32       391          13.3 min, 856 MB
trace-75   65,712  884,224   63,985 348,768   0        406          13.0 min, 1003 MB
dr10       65,845  873,984   64,138 349,872   0        337          12.8 min, 985 MB
dr6-50k    48,460  2,215,936 44,132 3,584     0        4            12.1 min, 478 MB
dr6-25k    48,708  2,223,616 44,365 5,760     0        4            10.8 min, 487 MB
dr4        48,212  2,144,768 44,023 12,856    0        4            10.6 min, 475 MB
r1         48,209  2,213,888 43,885 996       0        4            10.6 min, 442 MB
overload   2,396   616,448   1,192  640       0        4            2.1 min, 35 MB
========== ======= ========= ====== ========= ======== ============ ==================

The specification derives trace buffer peaks of 400 words at 105-byte parts
and 412 at 75-byte parts. The runs measure 391 and 406, and no run loses a
trace part. The write-side failures of ``trace-105`` are the parts of its
refused grants, which the link never carried. Every chunk read back equals
the chunk written with its count and passes the ring order check, 1,204 to
4,343 chunks a run. The rate runs lose no part, so the admission cycle check
of loss record times has nothing to check in them.

On commit cb6f2a9, with the second profile's RTL, ``profile-mix`` passes
every check of its record at full length, alone in 13.9 minutes and 973 MB.
Its grants carry 2.0955 Gb/s in parts of 74.4 bytes on average, 170,496 of
its 351,648 link packets are of profile 1, both ports run at line rate with no
drop and no PAUSE, the least margin at the pins is 20.2 us to the deadline and
37.3 us to the derived bound, the queue peaks at 486 and 484 blocks in the two
halves, no part is off its capacity and all 64,922 chunks written are checked.
The trace captures every part through 63,248 laps.

On commit 5964a58, without PAUSE transmit and before the late check used the
derived bound, ``make rate`` took 13 minutes with six runs at once. ``dr6-50k``,
``dr6-25k``, ``dr10`` (full length) and ``dr4`` passed and ``r1`` dropped
4,327 frames.

Netlist smoke test
------------------

``make netlist-smoke`` runs one case of the testbench on the synthesized
netlist of the whole design in place of the RTL. The netlist is the flat
``build/synth/top.json`` that ``make synth`` writes and ``make pack`` packs,
written out as Verilog by yosys without a further pass. Verilator builds it
with the harness, the board models and the scoreboard of the RTL build, and
``tb/run.sh --netlist`` runs it with the same checks and the same 3,600 s
limit as any case.

The cells are simulated by these models:

===================================== =========================================
Cells                                 Model
===================================== =========================================
LUT4, CCU2C, TRELLIS_FF,              ``cells_sim.v`` of the installed yosys
TRELLIS_DPR16X4                       (``yosys-config --datdir``), read in
                                      place and not copied
EHXPLLL, ECLKSYNCB, CLKDIVF, DELAYG,  ``tb/primitives``, as in the RTL build
IDDRX1F, ODDRX1F, ODDRX2F, USRMCLK
DP16KD, MULT18X18D, TRELLIS_IO        ``tb/netlist``
===================================== =========================================

The cell library of yosys declares DP16KD as an empty black box and has no
MULT18X18D, and its TRELLIS_IO tests T against Z, which Verilator cannot do on
a top-level pin. Our models are read first, and Verilator keeps the first of
two declarations of a module. The DP16KD model was written from the FPGA
Libraries Reference Guide and the ECP5 Memory Usage Guide for the modes that
synthesis of this design uses: widths of 4, 9, 18 and 36 bits with both ports
alike, byte enables on the low address bits at 18 and 36 bits, the 36-bit
mode writing on port A and reading on port B, NOREG, and no initial content.
It stops the simulation on any other setting. A write lands in the array at
once and the output latch changes 1 ps after the edge. With nonblocking array
writes, Verilator lost a write when another clock's edge fell at the same
instant, because it clears the pending write's flag in a second pass of its
active region. A read on one port of the word that the other port writes at
the same instant returns the new word, where the block leaves it undefined.
The design never makes that read. The MULT18X18D model covers
only the combinational product that the netlist uses.

The case is ``short_frames``: both ports at line rate with 64-byte frames into
two flows, twelve grants of 32 minislots on two channels and 36 packets over
the link. Some of its frames reach the queue close to a release, so the
payloads are checked through the far end rather than byte for byte (section
Checks). It is the shortest case of the short set with grants, both ports and
the link, and simulates 1.812 ms, of which the first millisecond waits for
the receive clocks.

=============================== ===============================================
Figure                          Value
=============================== ===============================================
netlist                         38,759 LUT4, 6,907 CCU2C, 36,591 TRELLIS_FF,
                                701 TRELLIS_DPR16X4, 181 DP16KD, 28 MULT18X18D
                                (commit d1963a1)
Verilator build                 21 to 32 min, 5.2 GB
case on the netlist             74 to 244 s, the longest on a shared machine
case on the RTL                 5 to 7 s
=============================== ===============================================

The netlist is written again only when it changes, so a second run keeps the
build. The case's log is in ``build/tb/netlist-logs/``.

The target fails when it cannot run. A missing tool or netlist stops the
build, and a crash, a case without a result line or a time-out fails the case.
To see the check fail, we inverted the INIT of one LUT4 of the link framer's
CRC term (``link.framer.term_LUT4_Z``, 16'hfffc to 16'h0003) in a copy of the
netlist and ran the case on that copy with ``NETLIST_FILE``. The receiver
rejected the packets on their payload CRC, and the case failed with "link
counted 36 packets, receiver 0".

The run is a functional simulation with zero delays. It leaves out:

* timing, for which the place and route runs stand,
* X, since Verilator has two states and every cell model starts at its
  initial value (flip-flops at their set or reset value, RAM at zero),
* the simulation-only link order check of ``link_scheduler``, which synthesis
  drops,
* everything that ``short_frames`` does not drive: resets after power-up,
  receive clock loss, the trace and SDRAM read-back, PAUSE, MDIO and the flash.

Four-state run
--------------

``make four-state`` runs the RTL of the whole top level in Icarus Verilog with
X kept and requires that no control output is unknown once reset has ended.
Icarus 13 stops on the RTL itself, in ten files, on statements it cannot parse
and on packed array parameters. Yosys therefore elaborates the RTL with
``read_slang`` as synthesis does (``scripts/four_state.tcl``), keeps the
processes, maps no technology, turns its bitwise multiplexer cells into gates
and writes Verilog for Icarus. The vendor cells stay instances and come from
``tb/primitives``, except USRMCLK, whose model shows its pin through a package
that Icarus cannot assign. A bare cell in ``tests/four_state`` stands in for
it, and its two inputs are checked in place of the pin.

The testbench (``tests/four_state/four_state.sv``) drives the 25 MHz
oscillator, holds the reset button for 2 us, runs both receive clocks from time
0 (port 1 125 ppm fast) and the bridge's 60 MHz clock. MDIO has its pull-up,
and the SDRAM and the flash never drive. Reset has ended when every domain is
out of reset, the state in which register 0x0002 reads 0, which the receive
and bridge clocks' 1 ms of presence reach at 1,002.076 us. From then on every
change of a checked output is checked 1 ps later for 60 us, and from 5 us
after reset each port receives four good frames (64 to 364 bytes on port 0,
1,518 to 618 bytes on port 1). The run fails unless both MACs commit all four.

The bridge chip is a small model in the testbench, in synchronous 245 FIFO
mode as in the top-level testbench. It takes RD#, OE#, WR# and the data bus
as they stand at each CLKOUT rise, changes RXF# and its data 5 ns later,
drives the bus only while OE# is low and always has room for a byte. At the
same instant as the frames, the host sends four commands, and the bytes that
come back must be exactly these, with no bit unknown and none more:

================================================ ================================
Command                                          Response
================================================ ================================
REG_READ 0x0000 (identity, control domain)       REG_READ_DATA, status 0,
                                                 0x0FD3A001
REG_WRITE 0x1100 (flow 0 block limit, core) 1000 REG_WRITE_ACK, status 0
REG_READ 0x1100                                  REG_READ_DATA, status 0, 1000
GRANT on channel 0, tag 0x1234                   GRANT_REFUSED, reason 1
================================================ ================================

Channel 0 is not enabled, so the grant passes the bridge and the core's
grant intake and is refused there. No other register is written, so the
trace stays off and the SDRAM controller only initializes and refreshes.

=========================================== ===================================
Outputs                                     Checked
=========================================== ===================================
``rgmii0_txc``, ``rgmii0_tx_ctl``           X or Z, always
``rgmii1_txc``, ``rgmii1_tx_ctl``           X or Z, always
``rgmii0_txd``, ``rgmii1_txd``              X or Z while that port's TX_CTL is
                                            high
``phy_mdc``, ``phy_mdio`` with its pull-up  X or Z, always
``phy0_reset_n``, ``phy1_reset_n``          X or Z, always
``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``    X or Z, always
``usb_siwu_n``                              X or Z, always
``usb_data``                                X only, Z being a released bus
``lvds_clk``, ``lvds_data``                 X or Z, always, because the lanes
                                            have no enable and carry idle words
SDRAM clock, CKE and command pins           X or Z, always
``sdram_dqm``, ``sdram_ba``, ``sdram_a``    X or Z, always
``sdram_dq``                                X only
``flash_cs_n``                              X or Z, always
``flash_mosi``                              X or Z while CS# is low
flash clock at USRMCLK                      X or Z on USRMCLKTS, and on
                                            USRMCLKI while USRMCLKTS is low
``led``                                     X or Z, always
=========================================== ===================================

No output port is left out. The data lines are checked only while their
enables are on, and the two bidirectional buses for X alone.

To see the check fail, we removed the reset of ``reset_hold`` in a copy of
``mdio_master``, a register that sets the PHY reset pins. The run failed with
``unknown: phy0_reset_n, phy1_reset_n at 1002.076 us`` and every one of its
15,001 checks finding an unknown output. The host's checks failed on two
planted inputs. With the low nibble of the block limit's last data byte
unknown on the bus, the X went through the register and came back in the
read-back (``host: response byte 19 is ex, expected e8``), and the bridge
drove it onto ``usb_data``. With RXF# left floating, which passed before
the host traffic was added, the bridge read nothing and the run failed on
``host: 0 response bytes, expected 25``. A missing tool, a failed
elaboration or compile, a run without a result line or one past 3,600 s
fails as well. The results are in the run record of the four-state run.

The run leaves out:

* outputs before reset has ended,
* X on the other inputs. The processes that yosys writes, like the RTL, take
  the else branch of an ``if`` on X, so an unknown control input shows only
  where it changes what the run checks, as the floating RXF# does through
  the missing responses,
* the trace, SDRAM reads, PAUSE, MDIO transfers, the flash, accepted grants
  and their codewords and every reset after power-up, none of which the run
  drives,
* the simulation-only assertions, which the elaboration drops.

Icarus's ``$isunknown`` reports a concatenation of known bits as unknown, so
the checks use a reduction instead.

Planted faults and seeds
------------------------

``make faults`` plants each active row of ``tests/faults/table.csv`` in its
own copy of the tree and runs the row's check there
(``python3 scripts/faults.py run --build <folder> <id>`` runs one row). The
check sees the caller's environment without make's variables and ``BUILD``, so
a ``SEED`` in the environment reaches the unit testbenches that take one. CI
sets none, and every check runs on its default.

======================================== =========================================
Check                                    Seed
======================================== =========================================
``channel_pipeline`` and ``flow_queue``  ``SEED`` (1 by default), given to the
unit testbenches                         bench as ``+seed`` and ``+verilator+seed``
``sdram_ctrl`` unit testbench            fixed, generator seed 7 and
                                         ``+verilator+seed+1``
``flash_access`` unit testbench          ``$urandom`` on Verilator's default seed,
                                         no option
``rgmii_tx``, ``mdio_master`` and        none, directed stimulus
``trace_ring`` unit testbenches
trace cases of the top level             none, the case files fix the stimulus
``scripts/pins.py --check``              none
======================================== =========================================

We ran every active row whose check takes a seed with ``SEED=2`` as well,
once on the benches of commit 1633c47 and once with the disabled-drain
session below. Only row 20 changed its verdict, and only on the earlier
bench. The other seeded rows (2, 4, 9, 11, 12, 18 and 19) first fail in
phases that do not draw from the seed: the clearing phase of ``flow_queue``,
the reset tables session and the hand-worked cases of ``channel_pipeline``.
The table of results is in ``runs/fault-seeds.md``.

Disabled channel in the channel pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline's clock gate is open while the channel is enabled, while a grant
waits at its port and while the capacity engine or the planner holds work,
and it stops on a disabled channel with nothing left to do. The stalls
session enables the channel only while a grant waits, so each grant must be
finished on the work it leaves behind.

Row 20 inverts the planner's plan FIFO empty flag in its work term. A grant's
last codeword then sits in the plan FIFO with the gate stopped until the next
grant opens it, and an idle planner holds the gate open. The random sessions
meet a stuck codeword on every seed, but they notice it only through the
stalls session's watchdog, which fires after 2,500 cycles without a transfer
on a disabled channel. A table write or refusal counts as a transfer, and only a pause
of 3,000 cycles before the next grant (one grant in ten) lasts that long, so
the watchdog fired on seed 1 and not on seeds 2 to 4, whose stuck codewords
waited up to 2,999 cycles and came out with the next grant.

The disabled-drain session runs before the random sessions. It programs the
reference tables at K = 9 and M = 64 and sends five grants one at a time:
IUC 5 over 1 minislot (no codeword) and over 4 (one shortened codeword), IUC
13 over 8, IUC 11 over 80 across a frame end and IUC 9 over 300 minislots.
They go once with every ready high and once with ``part_ready`` at 40% and
``codeword_ready`` at 60%, drawn from a generator of the session's own, so
the session is the same on every seed. ``+only=disabled`` runs it alone.

=============================================== ===============================
Check, channel enabled only while the grant     Limit
waits
=============================================== ===============================
every frame record, part and codeword of the    2,000 cycles after the grant is
grant is handed on                              taken
the pipeline's clock enable is low (the bench   16 cycles, after 8 cycles of
probes it beside the frame bits stream)         settling once the grant is done
=============================================== ===============================

On commit dc4aff5 the unmodified bench passes on seeds 1 to 4, with at most
113 cycles from a grant's acceptance to its last record, and row 20 fails 4
drains and 10 gate checks on each seed. The grants without a codeword or with
one are the ones whose codeword is stuck, because it is written to the plan
FIFO after the output register has emptied.

The stalls session's watchdog still counts table writes and refusals as progress, so it
can miss a codeword held for a whole pause while the host writes tables. We
left it unchanged, and the disabled-drain session covers that case for the
planner.

Not covered
-----------

* ``receive_clock_loss`` checks the FIFO marks after the rejoin by register
  reads only, because PAUSE is off in the case, and the MAC counters' values
  across the loss only on the too-long count. A MAC register write under way
  when RXC stops, which the interface lets land when the clock returns, is
  not driven.
* Register writes to one channel reached the core 16 to 20 core cycles
  apart when we moved the writes of ``rearm_deadlines`` over 24 instants
  20 ns apart, so a start time written closer to the enable, which a core
  driven without the bridge allows, is not driven. ``rearm_deadlines`` reaches a timebase taken between its writes
  through parts that lie before the new start frame instead.
* A start time written by a case line is moved with case time 0 in two
  separate writes, so a case whose low half carries into the high half cannot
  be run. No case comes near it (2^32 / 256 core cycles is 335 ms).
* ``profile_bank_refusals`` writes to the bank that a grant still uses well
  before the grant's last part is released, because the design frees the bank
  when the last codeword is handed over and the model at its deadline. The
  instant at which the design frees the bank is not checked.
* The select byte's reserved bit 4 cannot be set from a case line, so its
  refusal with reason 2 is driven only at the core's boundary, by the
  ``core_reset`` unit testbench.

* The segmenter models of the ``link_scheduler`` unit bench offer nothing
  during reset. The bench checks instead that both readies stay low in
  reset, which commit f2a9c26 broke (``desc_ready 1111 high in reset``) and
  the scheduler's registered ready mends.
* The usb reset is driven only in ``usb_reset_flash``. It starts 1024
  ``usb_clk`` cycles after the bridge's last chip access and lasts about 1 us,
  so the case sends its read ID 17.6 us after the interrupted read and relies
  on those figures of the interface note. The case fails if no FLASH transfer
  is cut short.
* The short PAUSE cases set the queue marks close to the empty queue so that
  they run in about 3 ms. Only ``pause_reset_marks`` in the long set fills the
  queue to the reset marks (224 and 288 blocks). The FIFO marks are not
  reached in either set, and PAUSE from a FIFO mark is checked only by the
  unit testbench.
* An MDIO master that drives read data bits along with the PHY is seen only
  where the PHY drives 0 and the master 1.
* The bridge chip model shares one budget between both directions and lets
  either side take each byte's credit as the FIFO handshake reaches it. A USB
  host that schedules its IN and OUT transfers in another order is not
  modelled, and the reference model still places host commands at the FIFO's
  60 MB/s when it works out intake times.
* A register read behind a pending TRACE_DATA may take its value before or
  after the TRACE_DATA's bytes, so ``trace_read_register_poll`` checks only
  the value class of each poll, not the value at a given instant.
* ``trace_core_reset`` and ``trace_core_reset_capture`` drop uncounted only
  parts whose grants the reset cleared. No case catches a part whose record is
  still in the scheduler's trace buffer at a core reset, so that half of the
  rule for dropped parts is not exercised.
* The access after a reset ends is the first that the bridge makes once the
  register crossing reports the domain back (reads every 2 us), not one timed
  to the first ``eth_clk`` cycle. After a trace reset the reads queued behind
  the release reach the target 27 ``core_clk`` edges after the domain leaves
  reset in ``trace_reset``, which the probes measure, but the bridge cannot
  place an access in a chosen cycle.
* A read pointer past the write pointer is driven only before the writer's
  first pass round the ring, where it must be refused. A move ahead of the
  writer after that pass, which the interface allows, is not driven.
* A case that laps the read pointer reads whole chunks. With smaller reads
  the host cannot tell where a lap moved its pointer inside a chunk.
* After a lap the read-back's checker takes the first record offset of the
  chunk where the decoder finds its place on trust, and compares nothing
  before it. A header that pointed past the first record starting in that
  chunk would hide that record as lapped there. The write side compares every
  header, so such a header fails the case on that side.
* The laps register must cover the chunk counts missing from the streams but
  may exceed them, because a channel's last chunks can be lapped with no
  later chunk of that channel to show the gap. The write side does not check
  the laps register. The read-back's write pointer check holds only for a
  case with one capture, the write side's for the last capture of any case
  unless an eth reset ends it.
* A chunk read back is compared with the chunk written with the same
  capture, channel and count, not with what the ring chunk held when the
  read was issued. The ring order check at the SDRAM covers that, but only
  for READs that start at a chunk's first word and only until the host moves
  its read pointer, and the stop mode check likewise ends at a pointer move.
* A read pointer write must be answered within 5 us. The first release's RTL,
  which held the answer while chunk writes ran, answered within 0.53 us in
  every short case, so the bound shows a held answer only when the writer
  runs chunk after chunk or, as a planted fault shows, when the answer is
  held for 400 cycles.
* The write side tells a new capture's chunks from the flush of the capture
  before by the enable write in flight and ring chunk 0. A flush still being
  written when the next enable is sent, which no case does, would be counted
  to the new capture and fail it.
* A loss record's core time is checked against a window from its part's
  release to the trace latency after the part's first codeword reached the
  pins, and, from the harness probes, to at most 8 cycles after the part's
  first record word left the scheduler. The netlist smoke test has only the
  window, which a time 1,100 cycles late still passes.
* A core reset recovery re-creates one activation per channel. A case with
  several activations before a core reset is not supported.
* The full-length rate runs are ``make rate`` and the 100,000-frame timebase
  runs are ``make rate-drift``, both outside CI. The long set is their nearest
  form in a set.
* The late check at the pins adds the derived link path bound, which is
  dominated by a full packet FIFO. The short set's packets arrive 43 to 557 us
  ahead of that limit, so the check shows a slow link path only when it costs
  tens of microseconds, and the exact hand-over instant is still checked
  only through the design's own late counter.
* The reorder depth of ``reorder_depth`` is 361 and the case reaches 90. The
  rest of the depth needs parts held back by the release arbiter's credits,
  which no case drives on purpose.
* The order check reads the scheduler's ports, so it cannot see a codeword
  that its segmenter holds back. Its own ticket count restarts with the
  scheduler's reset only.
* A part planned after its release instant is counted nowhere, and the
  model knows only the channel pipeline's fastest pace, not how long the
  derivation of a bank lasts or how long a full release queue holds the
  planner. Such a part is therefore checked only through its packets and the
  late codeword register. A short grant lead is checked only where it ends
  in a refusal with reason 3 or in a late codeword.
* A segment 4,096 or more sequence numbers ahead of an unfinished one, which
  the count reads as close and must not count again, is not driven.
* Register 0xA003 is compared with a range wherever the host sends reads
  with another outstanding other than in a pair, as the reads every 2 us
  through an eth reset do.
