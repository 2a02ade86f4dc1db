Upstream packer interfaces
==========================

This note fixes everything that can be seen at the pins, on the host bridge,
on the LVDS link and at the boundaries between units. Every unit is built and
checked against it. Multi-byte fields are sent most significant byte first.
Inside the design a 64-bit data word carries byte 0 of the stream in bits
7:0, byte 1 in bits 15:8, and so on.

Flows and frames
----------------

Both ports feed one set of 64 service flows. A frame's flow is the low six bits
of its 802.1Q VLAN ID when the frame carries a tag (TPID 0x8100) whose VLAN ID
is below 64. Every other frame goes to the port's default flow register. The
tag stays in the frame.

A frame is queued from its destination address to its FCS, both included.
The MAC drops frames shorter than 64 bytes, longer than the port's maximum
length register (1522 at reset, at most 2000), with a bad FCS, with an error
symbol, or that would overflow the port's frame FIFO. Each drop reason is
counted. A frame with several reasons is counted once, under the first of
runt, too long, bad FCS or error symbol, and frame FIFO full.

Frame header
~~~~~~~~~~~~

The MAC puts a 6-byte frame header in front of every frame it commits. The
type is always the first byte, so a receiver that reads a zero where a frame
header should start knows that the rest of the segment is padding.

====== ========= =================================================
Byte   Bits      Field
====== ========= =================================================
0      7:0       type: 0x01 port 0, 0x02 port 1, 0x00 pad to end
1      7:6       reserved, 0
1      5:0       flow
2, 3   15:0      frame length in bytes, DA to FCS
4      7:0       frame count: low 8 bits of the frames that the port
                 committed before this one (MAC register 0x002), which
                 a lost ``RXC`` leaves as they are
5      7:0       CRC-8 of bytes 0 to 4
====== ========= =================================================

Every CRC-8 in this note uses the polynomial x^8 + x^2 + x + 1 (0x07) with a
zero initial value, no reflection and no final XOR, over bytes most
significant bit first. Types 0x03 to 0xFF are reserved and a receiver
treats them as a broken header.

Pad byte
~~~~~~~~

Padding is a run of 0x00 bytes. Its first byte stands where a frame header
would start and reads as type 0x00, which means "pad to the end of this
segment". No length or check follows, so a pad run of one byte is legal. Pad
only ever follows a whole frame, because a reservation takes whole committed
frames whenever it takes less than the segment can hold.

Grants
------

Grant word
~~~~~~~~~~

======= ======= ============================================================
Bits    Width   Field
======= ======= ============================================================
63:62   2       channel
61:56   6       flow
55:52   4       interval usage code (IUC)
51:44   8       start minislot, below the channel's minislots per frame M
43:32   12      length in minislots, 1 to 4095
31:16   16      frame number of the start minislot
15      1       profile, 0 or 1
14:0    15      grant tag
======= ======= ============================================================

Bits 15:0 together are the grant's tag field. Link packets, GRANT_REFUSED
responses, trace plan and loss records and lost trace words carry the whole
field, profile bit included, so the far end and the host see the profile.

Minislot ``start + i`` of a grant lies in frame ``frame + (start + i) / M`` at
minislot ``(start + i) mod M``. Frame numbers wrap at 2^16 and are compared as
signed 16-bit differences.

Grant checks
~~~~~~~~~~~~

``grant_intake`` accepts a grant only when every check below passes. A refused
grant produces a GRANT_REFUSED response with the reason code and is counted.

====== ==================================================================
Reason Check
====== ==================================================================
1      channel enabled and out of reset, and its timebase has a start time
2      start minislot below M and length at least 1
3      release instant of the grant's first frame still in the future
4      starts after the end of the channel's previous accepted grant
5      room in the channel's grant FIFO (512 grants)
6      ends at most 4096 frames after its first frame
7      the grant's IUC and profile map to a row in every bank that its
       frames use
====== ==================================================================

When several checks fail, the lowest reason is given. Frames before the
start frame count as released, so a grant for one is refused with reason 3.
Check 1 reads the timebase's armed flag (bit 3 of channel register 0x008). A
channel disabled and enabled again without a start time write in between
starts no frame, so it refuses every grant with reason 1 until the host
disables it, writes a start time and enables it again. Check 7 reads the row
map (table 4) of the banks of the grant's first and last frames, chosen as
the capacity engine chooses them. These are one bank, or both banks for a
grant accepted after an ACTIVATE of frame F whose frames span F, and the
pair must have a row in each. Check 4 compares with the last grant
accepted on the channel until the channel's timebase, while enabled and
armed, has released that grant's last frame. From then on check 3 refuses
every frame that check 4 would, so the last grant no longer counts,
however long the channel then stays idle or whatever start frame a re-arm
gives it. A grant whose frames have not all been released when the channel
is disabled keeps counting after a re-arm until the new timebase releases
its last frame. The checks of a grant
end 9 core cycles after the core takes it from the command FIFO, and only then
do the channel's counters (0x009 and 0x00A) and the ACTIVATE check see it. A
grant whose checks would end in the first 32 core cycles after a core reset
waits until then, when the row map holds its reset value.

A grant whose minislots lie in a bank that ``table_update`` is still deriving
waits in the capacity engine until the derivation ends.

Capacity
~~~~~~~~

Each channel has Q subcarriers per minislot (8 at 50 kHz, 16 at 25 kHz), K
symbols per frame (6 to 36 at 50 kHz, 6 to 18 at 25 kHz) and M minislots per
frame (16 to 256). For a grant of IUC ``u`` and profile ``p`` and a minislot
``m`` of a frame whose tables are in bank ``b``:

* ``r = row[b][p][u]`` is the row that the row map gives,
* ``pattern = P[b][r][m]`` and ``load = L[b][r][m]`` (bits per data cell, 0 to
  12) come from the bit loading table,
* ``D[b][r][m] = sum over s < Q, excluded[b][m][s] == 0, of (K - min(K, pilots[b][pattern][s]))``,
* the minislot carries ``D[b][r][m] * load`` coded bits.

``table_update`` derives ``D`` for every row of a bank when its activation is
written, with the channel's K and Q of that moment. A later change of K or Q
therefore reaches ``D`` only with the next activation, and a change of M
applies to grants already in the grant FIFO, so the host changes the
geometry only while the channel has no grant waiting and then activates a
bank. The capacity engine sums coded bits per frame and takes the row
afresh for every frame, so a grant that spans an activation can change rows.
``N`` is the grant's total.

Codeword plan
~~~~~~~~~~~~~

The table set has three codes. The lengths are fixed, and table 3 holds
which codes a row may use and how far each may be shortened. A grant takes
the codeword parameters of the row and bank of its first frame.

====== ================ ============= ============ ==========================
Code   Value in packets n (bits)      k (bytes)    parity p = n - 8k (bits)
====== ================ ============= ============ ==========================
long   3                16200         1800         1800
medium 2                5940          630          900
short  1                1120          105          280
====== ================ ============= ============ ==========================

A codeword of code X that carries ``j`` payload bytes (``kmin_X <= j <= k_X``,
``kmin_X = k_X - smax_X``) occupies ``p_X + 8j`` bits of the grant. The
planner works on the remaining bits ``R``, starting at ``R = N``, and repeats:

1. Take the first enabled code X in the order long, medium, short with
   ``R >= n_X``. Place a full codeword of X, subtract ``n_X`` from R and repeat.
2. Otherwise take the first enabled code X in the same order with
   ``R >= p_X + 8 kmin_X``. Place a codeword of X with
   ``j = floor((R - p_X) / 8)`` bytes, subtract ``p_X + 8j`` and stop.
3. Otherwise stop. The leftover bits (fewer than every enabled code's
   shortest form) carry no payload.

The grant's capacity ``C`` is the sum of ``j`` over its codewords. Codeword
``i`` starts at bit offset ``O_i``, the sum of the sizes of codewords before it.
Its frame is the frame that holds grant bit ``O_i``, counting bits frame by
frame in minislot order. Frames whose minislots carry no bits own no bits.

Parts and deadlines
~~~~~~~~~~~~~~~~~~~

The codewords of a grant that share one frame form a part. A part is the unit
of release, reservation and segmenting. Its capacity ``C_p`` is the sum of its
codewords' payload bytes, so the parts' capacities add up to ``C``.

* The deadline of a codeword is the start of its frame less the channel's
  modulator lead. Every codeword of a part has the part's deadline, taken
  from the timebase that releases the part, so a part that waits through a
  re-arm has the new timebase's deadline.
* A part is released at its deadline less the channel's release window. The
  window is at least one frame period.
* A part that reaches the channel's release queue after its release instant
  has passed is released as soon as it is at the head of the queue. Check 3
  compares only the grant's first frame with the release instant when the
  grant is checked. A grant that passes it can still reach the queue late
  when it passed shortly before that instant, waited behind other grants in
  the grant FIFO, or waited in the capacity engine for the derivation of its
  bank. Such a part is not counted by itself. Only a codeword of it that
  leaves after its deadline is counted, as a late codeword.
* A codeword is late when the link scheduler hands its last word to the link
  after its deadline. The link counts late codewords per channel.
* The last bit of a codeword's packet leaves the LVDS pins at most
  ``5 core cycles + (12 + n + 4 (514 - w) + 15) link_clk cycles`` after that
  hand-over, where a payload of ``j`` bytes takes ``w = ceil((12 + j) / 8)``
  words and ``n = ceil((16 + j) / 3)`` link words. That is at most 16.756 us,
  and the host sets the modulator lead to the modulator's own need plus 838
  core cycles or more. A retrain or a link reset is not covered.

Release and reservation
~~~~~~~~~~~~~~~~~~~~~~~

The ``release_arbiter`` takes, in deadline order, the due parts of the
channels that can take another part, ties going to the lower channel. A
channel can take one while fewer than two of its parts wait between the
arbiter and its segmenter. A part competes only once its deadline has come
back from the timebase, at most 10 core cycles after it reaches the head of
its channel's queue, and only with an answer that the timebase began after
it was last enabled and armed, at most 20 core cycles after that. While a channel cannot take a part, the due parts of the
other channels go on, so a later deadline can take a ticket before an earlier
one. For a part with ``C_p >= 4`` the arbiter issues the next ticket and asks
``flow_queue`` to reserve ``min(C_p - 4, queued bytes)`` of the flow, where
queued bytes count whole committed frames not yet reserved. The reservation
returns the next sequence number of the flow. A part with ``C_p < 4`` takes
no ticket, no reservation and no sequence number, and its payload is all
zero.

Two reservations of one flow may be read at the same time. A block returns to
the free list, and to the count of register 0x1002, once every reservation
with bytes in it has read past it. A block that lies wholly inside one
reservation returns as that reservation's read passes its end, so a long part
gives its blocks back while the link carries it. A block that two
reservations of the flow share returns after both have read it, and the block
that holds the flow's next unreserved byte stays until a later reservation
has taken the bytes after it.

The link scheduler starts the first codeword of a ticketed part only after the
first codewords of every earlier ticket have started. Among the codewords
that may start, it sends the one with the earliest deadline, ties going to the
lower channel. A flow's segments therefore start on the link in sequence
order, but a later segment on another channel can finish first when its
codewords have earlier deadlines. The far end puts each flow's segments back
in sequence order before it parses frames.

The far end must hold, per flow, up to ``N`` segments ahead of a missing one.
With ``G_c`` the most parts of one flow with ``C_p`` of 4 or more in one frame
of channel ``c``, ``T_c`` its frame period and ``W_c`` its release window,
a segment on channel ``b`` can be overtaken by at most

``N = G_b ceil(W_b / T_b) - 1 + sum over c != b of G_c ceil((W_b + W_c) / T_c)``

later segments of its flow, as long as no codeword is late. For four channels
of one numerology and windows of one period that is ``7 G - 1``, 1,791 at
most. The host keeps ``N`` below 2,048, which the 12-bit sequence number can
still order, and within the far end's buffer. A segment further ahead than
the far end holds ends its wait for the missing one.

The link scheduler counts the breaches of the 2,048 limit that actually
happen. A segment is counted, in register 0x00E of its own channel, when its
first packet is sent while another channel is still sending a segment of the
same flow whose sequence number lies 2,048 to 4,095 below it, modulo 4,096.
A segment is being sent from its first packet until its last packet has been
sent. Because a flow's segments start in sequence order, the first segment
that is 2,048 ahead of an unfinished one is always counted, whatever the
cause (windows, grants or late codewords). Segments further ahead than 4,095
are not counted again. The count does not depend on ``N`` or on the far
end's buffer, and a host that keeps ``N`` below 2,048 with no late codeword
never raises it.

Segment
~~~~~~~

Each part with ``C_p >= 4`` carries one segment of exactly ``C_p`` bytes:

========== ================================================================
Bytes      Content
========== ================================================================
0 to 3     segment header
4 to 3+R   the ``R`` reserved flow bytes
4+R to end pad, if ``R < C_p - 4``
========== ================================================================

The segment is cut into the part's codewords in order. Segment header, as a
32-bit value sent most significant byte first:

======= ======= ==============================================================
Bits    Width   Field
======= ======= ==============================================================
31:20   12      sequence number of the flow, incremented per segment
19:9    11      pointer: offset in the flow bytes of the first frame header
8       1       pointer valid: a frame header starts in the flow bytes
7:0     8       CRC-8 of bits 31:8
======= ======= ==============================================================

The pointer counts from byte 4 of the segment. A frame is at most 2006
bytes with its header, so a segment whose flow bytes are longer than that
always has a valid pointer. The far end knows a segment's flow from the link
packet.

Link
----

Link word and lanes
~~~~~~~~~~~~~~~~~~~

The link has six data pairs and one clock pair, each at 500 Mb/s. Every
``link_clk`` cycle moves one 24-bit link word. Lane ``l`` carries bits
``4l+3`` to ``4l`` of the word, bit ``4l+3`` first. The clock pair sends 1100
in every word, so its rising edge marks the first bit of a word. Byte 0 of a
word is bits 23:16, byte 1 bits 15:8 and byte 2 bits 7:0.

After ``link_clk`` leaves reset, and whenever the host sets the retrain bit,
the link sends 4096 training words of 0x5A5A5A (lane nibbles 0x5, 0xA
alternating across lanes). Between packets it sends idle words of 0x000000.

Link packet
~~~~~~~~~~~

One packet carries one codeword's payload. It starts on a word boundary and
is zero-filled to the next one.

======== ===================================================================
Bytes    Field
======== ===================================================================
0        start code 0xFB
1        7:6 channel, 5:4 code (0 none, 1 short, 2 medium, 3 long),
         3 first codeword of its part, 2 last codeword of its part,
         1 last codeword of the grant, 0 reserved
2, 3     grant tag field, profile in bit 15
4, 5     frame number of the codeword's first bit
6, 7     codeword index within the grant
8, 9     payload byte count ``j`` (0 to 1800)
10       7:6 reserved, 5:0 flow
11       CRC-8 of bytes 0 to 10
12 ...   ``j`` payload bytes
+4       CRC-32 of bytes 0 to 11+j
======== ===================================================================

The CRC-32 is the Ethernet CRC (polynomial 0x04C11DB7, reflected, initial
value and final XOR 0xFFFFFFFF), sent least significant byte first as in an
Ethernet FCS. A grant with no codeword sends one packet with code 0, byte
count 0, codeword index 0, frame number of the grant's first frame and the
first, last-of-part and last-of-grant flags set.

Host bridge
-----------

The bridge chip runs in synchronous 245 FIFO mode with a 60 MHz ``CLKOUT``.
Host commands and device responses are byte streams, an opcode followed by
fixed-length fields.

Commands
~~~~~~~~

====== =============== ======================================= ===============
Opcode Name            Fields after the opcode                 Response
====== =============== ======================================= ===============
0x00   NOP             none                                    none
0x10   GRANT           grant word (8)                          only if refused
0x20   REG_WRITE       address (2), data (4)                   REG_WRITE_ACK
0x21   REG_READ        address (2)                             REG_READ_DATA
0x30   TABLE_WRITE     select (1), index (2), data (4)         only if refused
0x40   TRACE_READ      byte count (2)                          TRACE_DATA
0x50   FLASH           write count (2), read count (2), bytes  FLASH_DATA
====== =============== ======================================= ===============

Grants and table writes of one channel reach the core in the order sent.
A REG_WRITE or REG_READ of a core target (0x1 to 0x5) goes to its target
only after the core has taken every grant and table write sent before it
and has accepted or refused every such grant, unless the core is in reset. Accesses to other targets never wait, so a host
that sends no core access ahead of it can reach the reset register while the
core is stuck.
Unknown opcodes produce BAD_COMMAND and the decoder goes on with the next
byte.

Responses
~~~~~~~~~

====== =============== ===============================================
Opcode Name            Fields after the opcode
====== =============== ===============================================
0xA0   REG_WRITE_ACK   address (2), status (1)
0xA1   REG_READ_DATA   address (2), status (1), data (4)
0xB1   GRANT_REFUSED   channel (1), grant tag field (2), reason (1)
0xB3   TABLE_REFUSED   select (1), index (2), reason (1)
0xC0   TRACE_DATA      byte count (2), then the bytes
0xC1   FLASH_DATA      byte count (2), then the bytes
0xE0   BAD_COMMAND     opcode (1)
====== =============== ===============================================

Register status: 0 done, 1 domain in reset, 2 no answer within 1024
``usb_clk`` cycles, 3 no such register, 4 write refused. Table refusal
reasons: 1 bank locked, 2 bad select or index, 3 value out of range.
TRACE_READ and FLASH are described with the trace and the flash below.

The decoder's own responses (acknowledges, read data, TRACE_DATA, FLASH_DATA,
BAD_COMMAND and the refusals it makes while the core is in reset) leave in
the order their commands were decoded. A refusal from the core leaves as soon
as it reaches the bridge, ahead of a decoder response that waits at the same
time but never inside one, so it can follow the responses to later commands.
The decoder holds one response at a time and, while a TRACE_DATA is being
sent, an answer queue of eight short responses behind it, as described under
TRACE_READ. Outside that case a command with a response waits until the
response before it has left, and the commands behind it wait too. Grants and
table writes have no decoder response while the core runs, so they go on
while a TRACE_DATA leaves.

Host-to-device traffic has priority at the pins. The bridge writes responses
in bursts of at most 512 bytes and ends a burst after the byte in progress
once ``RXF#`` shows bytes from the host, reads them, and then goes on.
The bridge decides each write from ``TXE#`` as registered a cycle earlier, so
``WR#`` can be low in a cycle in which ``TXE#`` is high. The chip then takes
no byte, and the bridge writes the same byte again.

Tables
~~~~~~

Each bank holds sixteen rows of bit loading, patterns and codeword
parameters. The row map (table 4) gives each pair of IUC and profile a row
or none, and every grant reads its rows through it. Several pairs may share
a row, and a row that no pair names is unused.

TABLE_WRITE select byte: bits 7:6 channel, bit 5 bank, bit 4 reserved, bits
3:0 table. Bit 4 was kept for a profile bit. The profile is now chosen by
the grant and mapped to a row by table 4, so the bit stays reserved and must
be 0.

===== ======================== ================ ==============================
Table Content                  Index            Data
===== ======================== ================ ==============================
0     bit loading and pattern  row * 256 + m    3:0 load (0 to 12), 7:4 pattern
1     exclusion mask           m                15:0 excluded subcarriers
2     pilot pattern            pattern * 16 + s 5:0 pilot cells on subcarrier s
3     codeword parameters      row              see below
4     row map                  profile * 16     4 mapped, 3:0 row
                               + IUC
===== ======================== ================ ==============================

Codeword parameters: bits 2:0 enable short, medium and long, bits 10:4
``smax`` short (0 to 104), bits 20:11 ``smax`` medium (0 to 629), bits 31:21
``smax`` long (0 to 1799). At reset every row has no code enabled.

A row map entry with bit 4 set maps its pair to the row in bits 3:0. With bit
4 clear the pair has no row, and its grants are refused with reason 7. At
reset the row map of both banks of every channel maps IUC ``u`` with profile
0 to row ``u`` and gives profile 1 no row.

A write with bit 4 of the select byte set, a table above 4 or an index past
its table (4,095 for table 0, 255 for tables 1 and 2, 15 for table 3, 31 for
table 4) is refused with reason 2. A load above 12 or an ``smax`` past its
range gives reason 3. Both are given ahead of reason 1, whatever the bank's
state. Data bits outside a table's fields, bit 3 of the codeword parameters
and bits 31:5 of a row map entry among them, are ignored. For 2,048 core
cycles after a core reset the tables are set to their reset values, and a
table write waits in the command FIFO with the commands behind it.

A host that never writes table 4 and sends every grant with the profile bit
at 0 sees exactly the behaviour of release 1.0, because its grants then read
row ``u`` for IUC ``u``, which is where release 1.0 kept that IUC's tables.

Banks and activation
~~~~~~~~~~~~~~~~~~~~

Each channel has two banks of all five tables. The host writes the shadow
bank and then writes the channel's ACTIVATE register with a frame number F.
From frame F on, the shadow bank is active. The capacity engine picks the
bank for every frame it sums, so a grant that spans F uses both.

* ACTIVATE is refused (status 4) unless F is later than the last frame of
  the channel's last grant that check 4 still counts, no activation is pending and
  no accepted grant still uses the shadow bank. An accepted ACTIVATE starts
  the derivation of the new bank at once, which takes about 7,170 core cycles
  (143 us). The activation is pending until frame F has started and the
  derivation has ended, whichever comes later, and bit 0 of the channel's
  status register shows the new bank from then on.
* A table write, a row map write included, is refused (reason 1) to the
  active bank, to a bank named by a pending activation, and to a bank that an
  accepted grant still uses.
* A grant accepted after ACTIVATE uses the new bank, its row map included,
  for frames from F on. A frame numbered before F (after a re-arm with lower
  frame numbers, or 32,768 frames after F) uses the old bank while an
  accepted grant still uses it, and the active bank after that.

Registers
---------

Addresses are 16-bit word addresses. Bits 15:12 select the target and each
target lives in one clock domain. Every register is 32 bits wide.

====== ========== ============================================================
Target Domain     Content
====== ========== ============================================================
0x0    control    identity, resets, clock status, loss counters
0x1    core       queue settings and counters, flow limits
0x2-5  core       channel 0 to 3: geometry, timebase, banks, counters
0x6-7  rx0, rx1   MAC settings and counters, kept through a lost ``RXC``
0x8    eth        Ethernet transmit, MDIO and PHY resets
0x9    link       link control and counters
0xA    usb        bridge counters
0xB    trace      trace capture, ring and read pointer
0xC-F  none       no registers, every access answered at once with status 3
====== ========== ============================================================

The rules below hold for every target unless its table says otherwise.

* An access to a register not listed ends with status 3 and changes nothing.
  A write to a read-only register ends with status 4 and changes nothing.
* Read data is 0 whenever the status is not 0. Bits that a table leaves out
  read 0 and are ignored when written.
* Counters are 32 bits wide, wrap, and are not cleared by reading.
* Every register returns to its reset value, and every counter to 0, when its
  domain is reset. The PHY reset holds of 0x8032 belong to the control domain
  and are the one exception.
* An access to a domain in reset ends at once with status 1 and changes
  nothing.
* An access that gets no answer ends with status 2, but the target may still
  complete it afterwards. The bridge starts the next access to that target
  only once it has.

Control (0x0xxx)
~~~~~~~~~~~~~~~~

======= ========= ===========================================================
Address Access    Content
======= ========= ===========================================================
0x0000  R         identity 0x0FD3A001
0x0001  RW        domain reset bits, set to hold: 0 rx0 with the port's
                  registers, 1 rx1 with the port's registers, 2 eth, 3 core,
                  4 link, 6 trace. Bit 5 usb is self-clearing and reads 1
                  while its reset is pending. 0 at reset.
0x0002  R         domains in reset, same bit order, 5 usb, 6 trace
0x0003  R         0 PLL locked, 1 rx0 clock present, 2 rx1 clock present
0x0004  R         rx0 clock losses
0x0005  R         rx1 clock losses
======= ========= ===========================================================

The usb domain carries the host's own register accesses, so its reset bit
cannot be held and written back like the others. Writing 1 to bit 5 of 0x0001
asks for one usb reset of fixed length instead.

* The write is answered first. The reset starts once the bridge has answered
  the write and then neither read from nor written to the chip for 1024
  ``usb_clk`` cycles (17 us), by which time the REG_WRITE_ACK has gone to the
  chip.
* The usb domain is held in reset for 1 us (125 ``eth_clk`` cycles). It leaves
  reset once the core side of the command and refusal FIFOs has also been
  flushed, a few cycles later.
* The host sends nothing after the write until the acknowledge has arrived.
  Bytes that reach the chip during the reset wait there and are read
  afterwards. Refusals that the bridge has not yet sent are lost.
* If the chip has no room for the acknowledge throughout the 1024 cycles, the
  reset starts all the same and the write gets no answer.
* Every write to 0x0001 sets bits 4:0 and 6 from its data, the one that asks
  for a usb reset included. A write with bit 5 clear does not cancel a usb reset
  that is pending.

Core (0x1xxx)
~~~~~~~~~~~~~

============= ====== ===========================================================
Address       Access Content
============= ====== ===========================================================
0x1000        R      core time, core cycles since the core's reset, bits 31:0.
                     Reading it latches bits 47:32 for 0x1001.
0x1001        R      core time, bits 47:32, as latched by the last read of
                     0x1000 (0 until the first)
0x1002        R      free blocks
0x1003        R      frames dropped for a flow limit
0x1004        R      frames dropped for no free block
0x1005        RW     queue low-free mark in blocks, both ports PAUSE below it,
                     224 at reset
0x1006        RW     queue resume mark in blocks, PAUSE ends at or above it,
                     288 at reset
0x1100-0x113F RW     block limit of flow f at 0x1100 + f, bits 11:0, 2048 at
                     reset
0x1140-0x117F R      queued bytes of flow f at 0x1140 + f: committed bytes not
                     yet reserved, frame headers included
============= ====== ===========================================================

A frame whose blocks would take its flow past the flow's limit, or that finds
too few free blocks, is dropped whole and counted. The specification derives
the marks' reset values. A mark above 2,048 is refused (status 4), and a
resume mark below the low-free mark acts as the low-free mark. A flow limit
write is never refused. A limit below the blocks that the flow already holds
drops every new frame of the flow until the flow holds no more than the
limit, and queued frames stay. Every flow holds its tail block from reset on, so an empty queue
has 1,984 free blocks and a flow's limit counts its tail block.

The free list is rebuilt for 2,048 core cycles after a core reset. Meanwhile
the core asks for no PAUSE, and every access from 0x1002 to 0x1FFF answers
with status 1.

Channel (0x2xxx to 0x5xxx, channel c at 0x2000 + 0x1000 c)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======= ========= ===========================================================
Offset  Access    Content
======= ========= ===========================================================
0x000   RW        0 enable, 1 Q is 16, 7:2 K, 16:8 M
0x001   RW        frame period in 1/256 core cycles, 24 bits
0x002   RW        start time, 1/256 core cycles, bits 31:0
0x003   RW        start time, bits 55:32
0x004   RW        start frame number, 16 bits
0x005   RW        modulator lead, core cycles, 20 bits
0x006   RW        release window, core cycles, 24 bits, at least one period
0x007   RW        ACTIVATE: write the frame at which the shadow bank starts.
                  Reads the frame of the last accepted activation.
0x008   R         0 active bank, 1 activation pending, 2 derivation running,
                  3 timebase armed, 31:16 current frame (start frame less 1
                  until the first frame starts)
0x009   R         grants accepted
0x00A   R         grants refused
0x00B   R         parts released
0x00C   R         late codewords
0x00E   R         segments started 2,048 or more ahead of an unfinished
                  segment of their flow
======= ========= ===========================================================

The frame period must be ``K * (Nfft + Ncp) * 125``, with Nfft 2048 at 50 kHz
and 4096 at 25 kHz, which is exact in 1/256 core cycles because a sample of the
102.4 MHz clock lasts 125/256 core cycles. The host writes the period and
the timebase while the channel is disabled and then enables it.

* Writing either half of the start time arms the timebase. The start time
  and start frame are taken when the channel is enabled, so the halves can
  be written in either order. The enabled timebase starts frame ``start
  frame`` in the core cycle whose time holds the start time, and each later
  frame one period on.
* Disabling the channel disarms the timebase. A channel enabled again
  without a start time write in between starts no frame, releases no part
  and refuses every grant with reason 1. Bit 3 of 0x008 reads 1 from the
  first start time write after reset or after a disable, and 0 otherwise.
* Frame numbers are compared as signed 16-bit differences. A re-arm must
  give a start frame within 32,767 frames of the parts, grants and pending
  ACTIVATE that still wait on the channel, or these wait until the frame
  numbers come round again.
* A start time already past when the channel is enabled makes the missed
  frames start, and their parts release, one after another within a core
  cycle or two each, until the timebase has caught up.
* Writes of 0x001 to 0x006 are refused while the channel is enabled. While
  it is enabled, a write of 0x000 is refused unless bits 16:1 equal the
  current ones, so the channel is disabled by writing its geometry back with
  bit 0 clear.
* Enabling is refused unless K is 6 to 36 (6 to 18 with Q of 16), M is 16 to
  256, the period is not 0 and the window is at least one period. A window
  write below the current period is refused too.

Registers 0x000 to 0x007 are 0 after a core reset, so the channel starts
disabled and unarmed. The counters 0x009 to 0x00C and 0x00E are 0 after a core
reset and wrap at 2^32. Register 0x00E is described with the reorder bound
above. Offset 0x00D holds no register and answers status 3.

MAC (0x6xxx, 0x7xxx)
~~~~~~~~~~~~~~~~~~~~

======= ========= ===========================================================
Offset  Access    Content
======= ========= ===========================================================
0x000   RW        5:0 default flow, 0 at reset
0x001   RW        maximum frame length in bytes, bits 10:0, 1522 at reset,
                  above 2,000 refused (status 4)
0x002   R         frames committed
0x003   R         frames dropped: runt
0x004   R         frames dropped: too long
0x005   R         frames dropped: bad FCS or error symbol
0x006   R         frames dropped: frame FIFO full
0x007   RW        frame FIFO high mark in bytes, PAUSE at or above it,
                  13,312 at reset
0x008   RW        frame FIFO low mark in bytes, zero-quanta PAUSE below it,
                  4,096 at reset
======= ========= ===========================================================

The specification derives the marks' reset values. A mark above 16,384 is
refused (status 4). A port asks its transmitter for PAUSE while its frame
FIFO holds at least the high mark and until it holds less than the low mark,
and a low mark above the high mark acts as the high mark. The FIFO's fill
counts every word written and not yet read, the frame still arriving
included, at 8 bytes a word.

These registers run on the port's receive clock in a reset domain of their
own (rx0 registers, rx1 registers), which only the control reset and the
port's bit of 0x0001 reset. A lost ``RXC`` resets the receiver and the frame
FIFO but not these registers.

* While ``RXC`` is lost and until the port has rejoined, every access to the
  port's registers ends at once with status 1 and changes nothing, as for a
  domain in reset, and bit 0 or 1 of 0x0002 reads 1.
* Once the port has rejoined, the settings (0x000, 0x001, 0x007, 0x008) read
  back as they were last written and apply from the first frame after the
  rejoin. The counters keep their values across the loss and count on from
  them, so a frame committed before the loss and flushed from the frame FIFO
  with it stays counted in 0x002, and the frame cut by the loss is counted
  nowhere. The host writes nothing again.
* A write that is under way when ``RXC`` stops ends with status 1 and may
  still take effect when the clock returns.
* Setting the port's bit of 0x0001 resets the receive domain and these
  registers together. The settings return to their reset values and the
  counters clear, so the host writes its settings again once 0x0002 shows the
  domain out of reset.

A default flow or maximum length written while a frame arrives may or may
not apply to that frame.

Link (0x9xxx)
~~~~~~~~~~~~~

======= ========= ===========================================================
Offset  Access    Content
======= ========= ===========================================================
0x000   RW        0 retrain: writing 1 starts training, which reads 1 while
                  training words are sent, after a link reset included
0x001   R         packets sent
0x002   R         idle words sent
======= ========= ===========================================================

A retrain written while a packet is sent takes effect after the packet's last
word, and one written during training starts the 4096 words again. Late
codewords are counted in each channel's register 0x00C.

Ethernet (0x8xxx)
~~~~~~~~~~~~~~~~~

======= ========= ===========================================================
Address Access    Content
======= ========= ===========================================================
0x8010  RW        port 0 transmit: 0 PAUSE enable (0 at reset), 31:16 pause
                  quanta (0xFFFF at reset)
0x8011  RW        port 0 source address, bits 47:32
0x8012  RW        port 0 source address, bits 31:0
0x8013  R         port 0 PAUSE frames sent with non-zero quanta
0x8014  R         port 0 PAUSE frames sent with zero quanta
0x8015  R         port 0 status: 0 pausing, 1 FIFO mark set, 2 queue mark set
0x8020  RW        port 1 transmit, as 0x8010
0x8021  RW        port 1 source address, bits 47:32
0x8022  RW        port 1 source address, bits 31:0
0x8023  R         port 1 PAUSE frames sent with non-zero quanta
0x8024  R         port 1 PAUSE frames sent with zero quanta
0x8025  R         port 1 status, as 0x8015
0x8030  RW        MDIO command, written to start: 31 read (0 write),
                  25:21 PHY address, 20:16 register, 15:0 write data.
                  Reads back the whole word last accepted, 0 at reset.
0x8031  R         MDIO result: 31 busy, 16 no answer, 15:0 read data (0
                  after a write frame, not defined when bit 16 is set). A
                  write to 0x8030 clears 16 and 15:0.
0x8032  RW        PHY resets: 0 hold PHY 0 in reset, 1 hold PHY 1 in reset,
                  0 after a control domain reset
0x8033  RW        link poll: 0 enable, 12:8 PHY 0 address, 20:16 PHY 1
                  address, 0 at reset
0x8034  R         link status: 0 PHY 0 link up, 1 PHY 1 link up, 31 polled
======= ========= ===========================================================

Addresses 0x8000 to 0x8007 held the trace registers in the first release and
now answer with status 3 like every other unlisted address. A write to
0x8030 while the MDIO
master is busy is refused (status 4). The source addresses reset to
02:00:00:00:00:01 and 02:00:00:00:00:02. A PAUSE frame takes its quanta and
source address when it starts, so a frame already under way is sent with
the values it started with.

Bridge (0xAxxx)
~~~~~~~~~~~~~~~

======= ========= ===========================================================
Offset  Access    Content
======= ========= ===========================================================
0x000   R         commands decoded: every known opcode, NOP included, and
                  a FLASH command once its transfer starts
0x001   R         bad commands: unknown opcodes and FLASH commands with
                  counts out of range
0x002   R         refusals sent: GRANT_REFUSED and TABLE_REFUSED, the
                  bridge's own included
0x003   R         TRACE_READ commands taken while an earlier TRACE_DATA was
                  being sent
======= ========= ===========================================================

The bridge counters are 0 after a usb reset and wrap at 2^32. While the core
is in reset, the bridge itself refuses grants and table writes with reason 1,
so a grant that waits in the decoder never holds up the register write that
releases the core.

Trace (0xBxxx)
~~~~~~~~~~~~~~

The trace registers live in the trace domain, on ``core_clk`` with a reset of
their own, so they stay readable and capture goes on through a core reset.

======= ========= ===========================================================
Address Access    Content
======= ========= ===========================================================
0xB000  RW        trace control: 0 capture enable, 1 overwrite mode (0 stop
                  mode), 2 flush (self-clearing, reads 1 while the flush is
                  pending). Every write sets all three bits. 0 at reset.
0xB001  RW        ring size in chunks, 4 to 131,072, 131,072 at reset
0xB002  R         write pointer: index of the next chunk to be written
0xB003  RW        read pointer: byte offset in the ring, a multiple of 8,
                  read as chunk times 512 plus offset in the chunk, 0 at
                  reset
0xB004  R         parts captured
0xB005  R         parts lost
0xB006  R         laps: times the writer passed the read pointer
0xB007  R         0 SDRAM ready, 1 ring full (stop mode, no ring room
                  for a new chunk), 2 capture running, 3 flush pending
0xB008  R         ring restarts: times an eth reset ended the ring
======= ========= ===========================================================

Ring size, capture enable, mode and the read pointer are described with the
trace. The counters 0xB004 to 0xB006 and 0xB008 are not cleared when capture
is enabled or the ring restarts, so they count from the last trace reset.
Bit 0 of 0xB007 is the SDRAM controller's ready as the trace domain sees it
through a synchronizer, and it is 0 while the eth domain is in reset.

Trace
-----

The trace records every part that the link scheduler sends: one 16-byte plan
record, then the bytes of the part's segment up to its last flow byte. The pad
run that ends a part is not stored, because its length follows from the
record. The trace is written to SDRAM as four streams, one per channel, in
aligned 512-byte chunks that share one ring. A chunk header names the channel
and points at the first record that begins in the chunk, so the host can find
records again after the ring has lapped its read pointer.

Chunks
~~~~~~

A chunk is 512 bytes: an 8-byte header and 504 bytes of its channel's stream.
Records and payload continue from one chunk of a channel into the channel's
next chunk, wherever that lies in the ring.

====== ====================================================================
Bytes  Chunk header
====== ====================================================================
0      0x7C
1      channel, 0 to 3
2, 3   byte offset in the chunk of the first record that begins in it,
       8 to 504, or 0xFFFF if none begins
4-7    chunk count of the channel since capture was enabled, from 0
====== ====================================================================

Everything in a stream is a whole number of 8-byte words, so records start on
8-byte boundaries. A chunk that is written out before it is full (a flush, or
the channel idle for 32,768 ``core_clk`` cycles) is zero-filled after its last
record, and a record kind of 0x0 means that the rest of the chunk is fill. The
channel's next record then starts in its next chunk.

Records
~~~~~~~

A record is a 128-bit value stored most significant byte first, so bits
127:120 are byte 0.

========= ======= ==============================================================
Bits      Width   Part plan record (kind 0x1)
========= ======= ==============================================================
127:124   4       kind, 0x1
123       1       first part of its grant
122       1       last part of its grant
121       1       segment: ``C_p >= 4``, so the part has a sequence number
120:109   12      sequence number of the segment, 0 without one
108:93    16      grant tag field, profile in bit 15
92:77     16      part frame number
76:60     17      reserved flow bytes ``R``, 0 without a segment
59:54     6       full long codewords in the part
53:46     8       full medium codewords in the part
45:36     10      full short codewords in the part
35:34     2       code of the part's shortened codeword, 0 if it has none
33:23     11      payload bytes ``j`` of the shortened codeword, 0 if none
22:0      23      deadline, core cycles, bits 22:0
========= ======= ==============================================================

The part's codewords are its full codewords in the order long, medium, short,
then the shortened one, as the planning rule produces them. Its capacity is
``C_p = 1800 L + 630 M + 105 S + j``. A part with a segment is followed by its
``4 + R`` segment bytes (header and flow bytes), zero-filled to a whole word,
and its pad run is ``C_p - 4 - R`` bytes. A part without a segment is
followed by nothing, and all ``C_p`` of its bytes are pad. A grant with no
codeword has one part record with every count zero.

========= ======= ==============================================================
Bits      Width   Loss record (kind 0x4)
========= ======= ==============================================================
127:124   4       kind, 0x4
123:120   4       reserved, 0
119:96    24      parts lost on this channel since the last record
95:64     32      stream bytes lost (records and segment bytes)
63:48     16      grant tag field of the first part lost
47:32     16      part frame number of the first part lost
31:0      32      core time when capture resumed, bits 31:0
========= ======= ==============================================================

Capture never stalls the packer. A part that finds no room in the capture
buffer is dropped whole, from its record to its last byte, and counted. Before
the channel's next captured part, one loss record tells how much was lost and
where it began. Its core time is the core's own time in the cycle in which
that part is admitted. It therefore lies between the part's release and
20.5 us after the scheduler starts the part, which is the longest a record
waits in the scheduler's trace buffer (1,024 words at one a core cycle). A
lost part counts 16 bytes and, if it has a segment, its ``4 + R``
bytes zero-filled to a whole word. A loss record is written only
together with the part behind it, so parts lost after a channel's last
captured part get no loss record and are counted only in register 0xB005.

A part is decided when its record arrives, whatever its length. It is
admitted while the capture buffer has room to take more and, in stop mode,
while the ring has chunks that are neither unread nor already spoken for by
the buffer. It is then written whole. If the buffer still runs out inside an
admitted part, which takes a part that outgrows the ring's room in stop mode,
the rest of the part is written as zero words up to the length that its
record gives, so the stream stays in step, and the part counts as lost.

A core reset ends the parts in flight in the same way. The trace domain is
not reset with the core. A part whose record the chunk builder has begun is
finished with zero words, or only counted if just its first record word had
arrived, and the channel's next loss record names it. The reset clears the
scheduler's trace buffer, so a part whose record was still there, and every
part that the core had not started, leaves no trace and no count. A record
can only still be there if the scheduler started its part less than the
20.5 us above before the reset. Capture, the streams, the ring and the trace
registers go on through a core reset, and the deadlines and loss record
times after it follow the core's new time, which starts again at 0.

An eth reset loses the SDRAM's content, so it ends the ring. Once the reset
has flushed the trace's crossings, the trace domain restarts the ring as an
enable of capture does: both pointers and every channel's chunk count return
to 0, the chunks not yet written are discarded, and a part in flight on a
channel ends and counts as lost, so the channel's next captured part comes
after a loss record in a fresh stream. Register 0xB008 counts the restart.
Capture stays enabled and its mode, the ring size and the counters keep
their values. No chunk written before the restart is ever reported as
written after it, and a TRACE_READ that meets the reset gets count 0, or is
finished with zero bytes if its TRACE_DATA has begun. Chunks are written
again once the SDRAM controller has run its power-up sequence (103 us), and
until then the buffer fills and parts are lost with loss records as in a
full ring.

Ring and read pointer
~~~~~~~~~~~~~~~~~~~~~

The ring holds the ring size register's number of chunks from SDRAM address
0, chunk ``c`` at 32-bit word address ``128 c``. The trace domain keeps the
ring. It hands each full chunk to the eth side to be written, and the eth
side writes chunks and serves TRACE_READs in exactly the order in which the
ring issued them. A chunk counts as written once the eth side has reported
it in SDRAM, and the write pointer is the index of the next chunk to be
written in that sense. The read pointer is a byte offset in the ring. The
host reads with TRACE_READ, which returns bytes from the read pointer and
moves it on by the count returned.

* A TRACE_READ returns at most 512 bytes, never crosses a chunk boundary and
  never reaches into a chunk that is not yet written. Its count is rounded
  down to a multiple of 8. When nothing is readable, TRACE_DATA has count 0.
* In stop mode nothing unread is overwritten. A part is admitted only while
  the ring's chunks that hold nothing unread outnumber the capture buffer's
  chunks in use or reserved, by two when the part needs a new chunk. A chunk
  being written counts once, in the capture buffer, until the eth side
  reports it written. A ring of N chunks so takes at most N - 1 chunks while
  capture runs, and after that every part is lost, with a loss record, until
  the host reads. Bit 1 of 0xB007 reads 1 while a part that needs a new
  chunk would be lost for lack of ring room, which includes every moment at
  which N - 1 or N chunks wait for the host. A flush or the end of capture
  hands over the open chunks too and can fill the ring to N, and the ring
  holds a closed chunk back while the next chunk to be handed over is the
  one that holds the read pointer and the ring holds unread chunks.
* In overwrite mode the ring goes on. When it hands over the chunk that
  holds the read pointer, the read pointer moves to the start of the next
  chunk and the lap count rises. A TRACE_READ issued before that hand-over
  returns the chunk's old bytes, because the eth side serves it first. The host finds its place again from that
  chunk's header. Each lap stands for one chunk that was overwritten before
  the host had read all of it, so in one capture read in whole chunks, the
  chunks read and the laps counted during it add up to the write pointer,
  modulo the ring size.
* Enabling capture clears both pointers and the chunk counts and starts every
  stream afresh. Disabling capture ends at a part boundary and flushes each
  channel's open chunk. Capture counts as running (bit 2 of 0xB007) until the
  last of these chunks is written, which in stop mode with a full ring waits
  until the host reads. Capture enabled again before then starts afresh once
  they are written. Ring size writes are refused (status 4) while capture is
  enabled or still running.
* Writing 1 to the flush bit of 0xB000 makes every channel close its open
  chunk at its next part boundary, zero-filled, so the host can read records
  that would otherwise wait in a part-filled chunk. A channel without an open
  chunk has nothing to close. The bit (and bit 3 of 0xB007) reads 1 until
  every channel has closed its chunk, and each closed chunk is then written
  like any other. A write with the bit clear does not cancel a pending flush.
* The read pointer can be written while capture runs. A value that is not a
  multiple of 8, not inside the ring, or in a chunk that has not been written
  since capture was enabled is refused (status 4). Those chunks lie past the
  write pointer until the writer first reaches the end of the ring, so
  TRACE_READ never returns bytes that the current capture did not write. The
  write pointer's own chunk is accepted.
* A read pointer write applies in the trace domain between two hand-overs or
  reads of the ring and is answered at once, so it never meets a lap or a
  read. A TRACE_READ that the ring issued before it returns the bytes it was
  issued for.
* A read pointer that is taken makes the chunks from its chunk round to the
  write pointer count as unread, and reads go on from it. Past the write
  pointer, after the writer's first pass round the ring, these chunks hold
  older records of the same capture, which are returned again. In stop mode
  the writer then stops before the read pointer's chunk, and in overwrite mode
  it goes on and laps the read pointer when it reaches that chunk. A read
  pointer in the write pointer's chunk leaves nothing to read until that chunk
  is written, unless the ring is full, which it then stays. The ring counts as
  full while every chunk has been handed over and none has been read, which
  in overwrite mode holds from a lap until the host reads to the end of a
  chunk. A read pointer written into the write pointer's chunk of a full ring
  then leaves the whole ring to read again, from that chunk's old bytes on.

The SDRAM holds 131,072 chunks (64 MiB). The ring starts on every enable, so
data left from an earlier capture is never read as new.

TRACE_READ
~~~~~~~~~~

The bridge answers a TRACE_READ with one TRACE_DATA. The count field gives
the bytes that follow, which are the ring's bytes in address order. Host to
device traffic goes first: a TRACE_DATA waits while the chip has commands for
the bridge, and the host asks for at most 512 bytes at a time.

The host keeps at most one TRACE_READ outstanding. While its TRACE_DATA is
being sent, the decoder carries out every later command at once except a
TRACE_READ or FLASH. The short responses of those commands (REG_WRITE_ACK,
REG_READ_DATA, BAD_COMMAND and the bridge's own refusals) go into an answer
queue of eight entries, and the encoder sends them after the TRACE_DATA in
command order. A REG_READ answered this way returns the register's value at
the time it was carried out, so its order against the TRACE_DATA's bytes is
free. Grants and table writes behind these commands go on to the core.

On account of the read-back, a command with a response waits in the decoder,
with the commands behind it, only in two cases:

* its answer finds the queue full, and then it waits until the first queued
  answer has left (the access itself has been carried out),
* it is a TRACE_READ or FLASH, whose response waits until the TRACE_DATA and
  the queued answers have left, as any response waits for the one before it
  (a FLASH command's SPI transfer starts at once).

Core refusals keep their rule and can go out between queued answers, never
inside one. A usb reset drops the queued answers with the other unsent
responses. A command with a response that meets no TRACE_DATA being sent and
an empty queue is answered exactly as described above for the decoder's
responses.

The bridge counts a second TRACE_READ in register 0xA003. A TRACE_DATA is
being sent from the moment the decoder hands it to the encoder until its last
byte has been written to the chip. A TRACE_READ whose opcode the decoder takes
in that time is counted once, and it is still answered, after the earlier
TRACE_DATA and in order. A second TRACE_READ that the decoder only reaches
after the earlier TRACE_DATA has been written holds nothing up, and it is
neither counted nor told apart from a read that the host sent after the
answer had arrived.

Ethernet transmit
-----------------

Each port's transmitter sends only MAC control PAUSE frames (IEEE 802.3,
Annex 31B), on ``eth_clk`` with ``TXC`` forwarded edge-aligned, since the
PHYs add the transmit clock delay in RGMII-ID mode. Between frames it sends
idle (``TX_CTL`` low).

====== ====================================================================
Bytes  PAUSE frame, after preamble and start delimiter
====== ====================================================================
0-5    destination 01-80-C2-00-00-01
6-11   the port's source address
12, 13 type 0x8808
14, 15 opcode 0x0001
16, 17 pause quanta, 512 bit times each
18-59  zero
60-63  FCS
====== ====================================================================

A port asks for PAUSE while its frame FIFO is at or above its high mark, or
while the queue's free blocks are below the core's low-free mark. The
transmitter then sends a PAUSE frame with the port's quanta at once and again
every half of that pause time while the request lasts, and one frame with
zero quanta when the request ends. With PAUSE disabled, or while the port's
receive domain is in reset, the port sends nothing and a request that had
paused the link ends with one zero-quanta frame. Frames that arrive all the
same are dropped and counted as before.

A quanta of 0 counts as PAUSE disabled. An eth reset clears the transmit
registers, so PAUSE is off until the host enables it again. The partner may
still be paused from before the reset, so the first frame after PAUSE is
enabled again is a zero-quanta frame unless a request is already present.

MDIO
~~~~

One clause 22 MDIO master serves both PHYs on ``phy_mdc`` and ``phy_mdio``,
with ``MDC`` at 2.5 MHz. A write to 0x8030 starts one read or write frame with
a 32-bit preamble. A read whose PHY leaves the turnaround's second bit high
sets the "no answer" bit. With the link poll enabled, the master reads each
PHY's basic status register (register 1) every 1 ms between host frames and
shows its link status bit (bit 2) in 0x8034, as 0 when the PHY did not answer.

The busy bit of 0x8031 is set from the write to 0x8030 until its frame ends,
and a further write meanwhile is refused. A poll frame already running delays
the host's frame by at most one frame (25.6 us). Disabling the poll clears
0x8034, whose bit 31 is set once both PHYs have been read since the enable.

The PHY reset outputs are low while the control domain is in reset and while
the host holds them through 0x8032. The hold bits belong to the control
domain, so an eth reset leaves them as they were.

Configuration flash
-------------------

The host reaches the configuration SPI flash through the FLASH command. The
bridge selects the flash, shifts out the command's ``write count`` bytes,
shifts in ``read count`` bytes while holding ``MOSI`` low, deselects the
flash and answers with FLASH_DATA carrying the bytes read. Counts run to 260
bytes written and 512 bytes read, so one command can read a whole page or
program one (opcode, three address bytes and 256 data bytes). Larger counts
give BAD_COMMAND with opcode 0x50. The flash is then not selected, and the
decoder discards the command's ``write count`` bytes, so page data is never
decoded as commands. Such a command counts as a bad command, not as a decoded
one. The SPI runs in mode 0 with a 30 MHz clock from ``usb_clk``,
driven onto the clock pin through ``USRMCLK``. The flash's own commands
(read ID, read, write enable, page program, sector erase, read status) are
sent by the host, which polls the status register until the busy bit clears.

A FLASH command is decoded in order with the others and its FLASH_DATA takes
its place among the responses, whole, with no refusal between its bytes.
While the SPI transfer runs and until its FLASH_DATA has left the decoder, the
decoder holds later commands, which wait in the chip's buffer. At the largest
counts that takes about 223 us, as the specification derives.

The flash holds two images, assembled by ``ecpmulti``. The layout and the
boot rule are in the specification. The fallback image answers REG_READ of
the identity register with 0x0FD3AFB0 and the bridge's own registers
(0xAxxx) like the main image, answers every other register access with status
3, carries FLASH and NOP, refuses grants and table writes with reason 1 and
answers TRACE_READ with count 0.

Where requests meet
-------------------

============================================ ==================================================
Case                                         Outcome
============================================ ==================================================
two parts of one flow due in one cycle       reserved in deadline order, ties to the lower
                                             channel, and given consecutive sequence numbers
two reservations of one flow being read      both read at once, a block they share freed after
                                             both have read it
commits of one flow from both ports          serialized whole frames, order between the ports
                                             free
reservation and commit on one flow           the reservation sees only frames whose last word
                                             was committed before it
reservation and block free on one flow       independent, the free never passes the reserve
                                             head
queued bytes read against queue updates      the read falls between two queue operations, so it
                                             counts a commit or a reservation of the flow whole
                                             or not at all
flow limit write against admissions          frames decided after the write see the new limit,
                                             queued frames stay
PAUSE mark write while PAUSE is asked        the request follows the new marks from the next
                                             comparison
MAC setting written while a frame arrives    the frame may see the old or the new value
MAC register write as ``RXC`` stops          status 1, the write may land when the clock
                                             returns
grant on a channel enabled without a new     refused (reason 1) until the channel is
start time                                   disabled, given a start time and enabled
table write against a grant in flight        refused (reason 1) while the grant uses the bank
ACTIVATE against grants already accepted     refused unless F is later than the last frame
                                             of the last grant that check 4 counts
row map write against check 7                never meet: a grant that can pass checks 1 to 6
                                             uses only the active bank and a bank named by a
                                             pending activation, which refuse writes
grant FIFO full                              grant refused (reason 5), later grants go on
core register access behind queued commands  waits until the core has taken them
counter read behind grants just taken        a grant still in its checks (9 core cycles) may
                                             not be counted yet
core register write during a grant's checks  the grant may see the value before or after the
                                             write, the order is free
counter read as the counter moves            the read returns the value before or after the
                                             count, the order is free
core refusal against a decoder response      the refusal goes first unless the response has
                                             begun, and never splits one
command with a response after TRACE_READ     carried out at once and its answer queued
                                             behind the TRACE_DATA, the commands behind it go
                                             on; it waits only for a full queue of eight
register read behind a pending TRACE_DATA    the value at the time it was carried out, its
                                             order against the TRACE_DATA's bytes is free
TRACE_READ while a TRACE_DATA is being sent  answered after it and counted in 0xA003, the
                                             commands behind it wait for the earlier answer
host bytes while a response is written       the bridge ends its burst after the byte in
                                             progress, reads the host bytes, then goes on
register access to a domain in reset         status 1 at once, nothing changes
domain enters reset during an access         status 1, the write may or may not have landed
access in the first cycle after reset        served normally
access that gets no answer                   status 2, the target may still complete it, and
                                             the next access to that target waits for it
reset bit cleared while the clock is lost    the domain stays in reset until the clock has run
                                             for 1 ms
core reset with commands in the FIFO         they are dropped without a refusal, and refusals
                                             not yet sent are dropped
usb reset during a register access           no answer, the target may still complete the
                                             access
usb reset during a response                  the response is cut off where it stands, and
                                             queued answers are dropped
usb reset asked while one is pending         one reset, a write of bit 5 as 0 cancels nothing
retrain written while a packet is sent       the packet ends first, then 4096 training words
trace capture against host read-back         chunk writes and reads are served in the order
                                             the ring issued them
writer reaches the read pointer, stop mode   the writer holds the chunk back, parts are lost
                                             and a loss record follows
writer reaches the read pointer, overwrite   read pointer moves to the next chunk start, laps
                                             rise, host resynchronizes there
read of the chunk being written              never: reads end at the write pointer
read burst and a lap of its chunk            the burst returns the old chunk whole, then the
                                             read pointer moves on
read issued while chunks close on channels   served before every chunk that the ring hands
                                             over after it, in both modes
capture disabled, stop mode, ring full       capture runs until the host has read enough for
                                             the flushed chunks
capture enabled while last chunks drain      the new capture starts once they are written
mode change while capture runs               takes effect at the writer's next chunk
flush written while a flush is pending       every channel closes the chunk it then has open,
                                             as for a first flush, and the bit reads 1 until
                                             all have
ring size write while capture runs           refused (status 4), also until the last chunks are
                                             written
read pointer write while a read is pending   applies at once, the pending TRACE_DATA returns
                                             the bytes it was issued for
read pointer write against the writer        applies between two hand-overs, never during a
                                             lap
read pointer write into an unwritten chunk   refused (status 4), nothing changes
read pointer ahead of writer, stop mode      the chunks from it to the write pointer count as
                                             unread, the writer stops before its chunk
read pointer ahead of writer, overwrite      the same, and the writer laps it when it reaches
                                             its chunk
core reset while capture runs                parts begun in the chunk builder end in zero
                                             words and a loss record, the core's other parts
                                             are dropped uncounted, capture goes on and the
                                             trace registers stay readable
eth reset while capture runs                 the ring restarts with both pointers at 0, open
                                             parts end as lost with loss records, 0xB008
                                             rises, capture stays enabled
eth or trace reset during a TRACE_READ       count 0, or the TRACE_DATA already begun is
                                             finished with zero bytes
usb reset during a TRACE_READ                count 0 as above. A read that the ring had issued
                                             has moved the read pointer on by its count, so the
                                             host reads the read pointer again after the reset
trace reset while capture runs               capture, ring, streams and trace registers
                                             return to reset, chunks not yet written are
                                             dropped, the packer is not held
MDIO command while the master is busy        refused (status 4)
MDIO command against the link poll           the host frame goes first, after a poll frame
                                             already running
link poll write while a poll frame runs      the frame ends with the PHY address it started
                                             with, and its result is kept only if the poll is
                                             enabled when it ends
eth reset during an MDIO frame               the frame stops where it stands, with MDC low and
                                             MDIO released
PAUSE request while a PAUSE frame is sent    the frame ends, the next one follows the request's
                                             state
transmit register write during PAUSE frame   the frame keeps the quanta and address it started
                                             with
FLASH command against grants behind it       the grants wait in the chip until the SPI transfer
                                             ends and its FLASH_DATA has left, and one whose
                                             first frame's release instant has passed by then
                                             is refused (reason 3)
usb reset during a FLASH transfer            select rises at once, no FLASH_DATA, the next
                                             command after the reset is served normally
two parts due on the link in one cycle       ticket order for first codewords, then earliest
                                             deadline, ties to the lower channel
============================================ ==================================================

Clocks and resets
-----------------

========= ===== ============================ =====================================
Clock     MHz   Source                       Logic
========= ===== ============================ =====================================
rx0_clk   125   ``rgmii0_rxc``               port 0 receive, FIFO write side,
                                             port 0 registers
rx1_clk   125   ``rgmii1_rxc``               port 1 receive, FIFO write side,
                                             port 1 registers
eth_clk   125   PLL                          control domain, Ethernet transmit,
                                             MDIO, SDRAM, chunk writes and reads
core_clk  50    PLL                          packer core, trace domain
link_eclk 250   PLL, ECLKSYNCB               ODDRX2F gearing
link_clk  125   CLKDIVF of ``link_eclk``     link framer
usb_clk   60    ``usb_clkout``               host bridge, flash access
========= ===== ============================ =====================================

The control domain (``clock_reset``'s reset controller, the receive-clock loss
detectors and the control registers) runs on ``eth_clk`` and is reset only while
the reset button is pressed or the PLL is unlocked. Every other domain has a reset from it, asserted
asynchronously and released on its own clock. The trace domain shares
``core_clk`` with the core but has a reset of its own, which only power-on
and its bit in 0x0001 assert.

A reset of one side of a crossing FIFO flushes the other side. The controller
holds the far side's FIFO port in reset until that side reports, on its own
clock, that its pointers are clear. Only then does it release the near side.
A far side whose receive clock is lost is held in asynchronous reset and its
report is waived. A FIFO port whose far side is in reset reads as empty or
full from at most three cycles of its own clock after that reset begins,
through a synchronizer, and a word written in between is flushed with the
near side.

A receive clock counts as lost after 2 us without an edge and as back after
1 ms of edges. While lost, the port's receive domain is held in reset, and its
register domain keeps its state with the clock stopped. The bridge's
``CLKOUT`` is watched in the same way, and while it is lost the usb domain is
held in reset, so the bridge answers nothing until ``CLKOUT`` has run for
1 ms. After power-on every receive clock and ``CLKOUT`` counts as lost until
it has run for 1 ms.

Internal interfaces
-------------------

Unit boundaries use valid and ready handshakes, a transfer taking place in a
cycle where both are high. The record types are in ``rtl/core/packer_pkg.sv``.
At the core's boundary ``command_ready`` and ``port_ready`` are low while
``rst_n`` is low, so nothing offered during a core reset is taken, and
``command_ready`` rises at the earliest in the first cycle after the reset.

==================== ================== ================== ===================
Stream               From               To                 Record
==================== ================== ================== ===================
commands             ``host_bridge``    core, by channel   ``command_t``
refusals             core               ``host_bridge``    ``refusal_t``
grants               ``grant_intake``   capacity engine    ``grant_t``
frame bits           capacity engine    planner            ``frame_bits_t``
parts                planner            ``grant_intake``   ``part_t``
codeword plan        planner            segmenter          ``codeword_t``
due parts            ``grant_intake``   release arbiter    ``part_t``
released parts       release arbiter    segmenter          ``release_t``
reservations         release arbiter    ``flow_queue``     ``reserve_req_t``
queue reads          segmenter          ``flow_queue``     ``read_req_t``
frame words          MAC FIFO           ``flow_queue``     ``queue_word_t``
codeword packets     segmenter          link scheduler     ``link_desc_t``
trace words          link scheduler     ``trace_capture``  ``trace_word_t``
==================== ================== ================== ===================

The register port of ``packer_core`` has no ready. ``reg_valid`` is high for
one cycle per access, with ``reg_write``, ``reg_addr`` and ``reg_wdata`` held
until ``reg_done``, which is high for one cycle with ``reg_rdata`` and
``reg_status``. One access is outstanding at a time.

Between the segmenters and the link scheduler both readies come from
registers, so neither depends on a valid in the same cycle:

* The scheduler holds one codeword descriptor per channel. A channel's
  ``desc_ready`` is high exactly while its holding register is empty. A
  descriptor taken at an edge is held from the next cycle, and the scheduler
  chooses among the held descriptors only. The descriptor it picks in a cycle
  leaves its register at the end of that cycle, so ``desc_ready`` rises in the
  next cycle. Ticket order and earliest deadline first apply to the held
  descriptors in the pick cycle.
* The scheduler asks for the picked codeword's payload words with
  ``payload_ready``, one channel at a time, starting the cycle after the pick.
  It asks for exactly ``ceil(j / 8)`` words of a codeword of ``j`` bytes and
  no word of any other channel until they have all arrived. A word arrives
  in a cycle where the channel's ``payload_valid`` and ``payload_ready`` are
  both high.

A port flush aborts a frame only if ``flow_queue`` has not yet taken its last
word from the port. A frame whose last word it has taken is committed, or
dropped and counted as decided at its start word, as if no flush had come.

The MAC's frame FIFO carries each committed frame as 64-bit words of its
frame header followed by the frame, byte-contiguous, with a start flag on the
first word. Only frames that passed every check reach the core side.

The core's trace port has a valid but no ready, so the packer never waits for
the trace. For each part that the scheduler starts, it carries the part's plan
record as two words (record bytes 0 to 7, then 8 to 15) and then the part's
``4 + R`` segment bytes as whole words, byte 0 in bits 7:0, with a start flag
on the record's first word and a last flag on the part's last word. Words of
different channels interleave, each word naming its channel. At most one word
moves per core cycle. When the scheduler has no room for a part's trace, it
sends one word flagged lost in its place, with the grant tag field in bits 15:0, the
part frame number in bits 31:16 and the part's stream bytes in bits 63:32, and
``trace_capture`` counts it as a lost part. ``trace_capture`` drops whole parts
when it has no room.

``sdram_ctrl`` serves ``trace_capture`` on ``eth_clk`` through one request
port and two data ports.

===================== ====== ==================================================
Signal                Width  Meaning
===================== ====== ==================================================
``request_valid``     1      request offered
``request_ready``     1      request taken
``request_write``     1      1 write, 0 read
``request_address``   24     first 32-bit word, SDRAM word address
``request_length``    8      words, 1 to 128, inside one aligned 128-word chunk
``write_next``        1      the controller takes ``write_data`` next cycle
``write_data``        32     write word, held by the source
``read_valid``        1      ``read_data`` holds the next word read
``read_data``         32     words in address order, no back-pressure
``ready``             1      power-up sequence done
===================== ====== ==================================================

A request runs whole, with no other request in between, so a write and a read
of one chunk never interleave. Refresh takes its turn between requests.
``write_next`` is high once for each word of a write request and
``read_valid`` once for each word of a read request. A reset of the eth
domain drops the request in progress, and ``ready`` stays low until the
power-up sequence has run again.

.. The pin plan is generated with the LPF, so it is kept in its own file and
   included here.

.. include:: pins.rst
