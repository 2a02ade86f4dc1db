Case files
==========

A case file describes one run of the packer: the channel set-up, the host's
table writes, register writes and grants, the Ethernet traffic on both ports
and timed events such as resets. The reference model reads it with
``packer::parse_case`` into a ``packer::Case``, and the top-level testbench
drives the design from the same structure, so both sides see one stimulus.
Case files live in ``tests/cases/`` and end in ``.case``.

Lines and times
---------------

Each line holds one item. Words are separated by spaces, ``#`` starts a
comment, and numbers are decimal or ``0x`` hexadecimal. A range is written
``first-last``.

Times are microseconds of core time, and case time 0 is core time 0. Any item
line can end in ``at <time>``. A line without it takes the time of the line
before, so a run of lines shares one time. Items are sorted by time, and items
at one time keep their file order. The testbench sends each host item at or
after its time, in that order.

Channels
--------

One ``channel`` line per channel in use, with keywords in any order. Channels
without a line stay disabled. The set-up is written before any item, with the
enable bit last.

============== ==============================================================
Keyword        Value
============== ==============================================================
``q``          8 or 16 subcarriers per minislot (8 means Nfft 2048)
``symbols``    K, 6 to 36
``minislots``  M, 16 to 256
``period``     frame period in 1/256 core cycles
``cp``         instead of ``period``, Ncp samples, giving K (Nfft + Ncp) 125
``start``      start time in microseconds
``frame``      start frame number
``lead``       modulator lead in microseconds
``window``     release window in microseconds, at least one frame period
``disabled``   leave the channel disabled
============== ==============================================================

Every value but ``frame`` and ``disabled`` is required. The parser refuses a
period that does not fit the 24-bit register. At 25 kHz spacing this rules
out K above 32 with the shortest cyclic prefix (96 samples) and K above 28
with the longest (640 samples), which is a limit of the register map rather
than of the case format.

Tables and activation
---------------------

=============== ===============================================================
Line            Writes
=============== ===============================================================
``loading``     table 0 from ``<ch> <bank> <row> <minislots> <load> <pattern>``,
                one write per row and minislot, both of which may be ranges
``exclusion``   table 1 from ``<ch> <bank> <minislots> <mask>``
``pilots``      table 2 from ``<ch> <bank> <pattern> <subcarriers> <cells>``
``codes``       table 3 from ``<ch> <bank> <row> <set> <short> <medium> <long>``,
                where the set is made of the letters ``l``, ``m`` and ``s`` or
                is ``none``, followed by the smax of each code
``rowmap``      table 4 from ``<ch> <bank> <iuc> <profile> <row>``, one write
                per IUC, which may be a range, and ``none`` for the row clears
                the entry
``table``       one raw write from ``<ch> <bank> <table> <index> <data>``
``activate``    the ACTIVATE register from ``<ch> <frame>``
=============== ===============================================================

The parser checks only field widths, so a case can carry writes that the
design must refuse. At reset bank 0 is active and holds zeros, with the reset
row map (row ``u`` for IUC ``u`` with profile 0), so a case writes its first
tables to bank 1 and activates bank 1 at the start frame. A case that never
writes the row map gives its rows the numbers of the IUCs.

Registers
---------

================================ ============================================
Line                             Register
================================ ============================================
``register <address> <data>``    any register, by its 16-bit address
``default_flow <port> <flow>``   0x6000 or 0x7000
``max_length <port> <bytes>``    0x6001 or 0x7001
``flow_limit <flow> <blocks>``   0x1100 + flow
================================ ============================================

Traffic
-------

``traffic <port> length <n> [keywords]`` sends frames on one port. The length
runs from DA to FCS. ``length runt`` gives a 60-byte frame and ``length
oversize`` one byte more than the port's maximum length at the time.

============ ================================================================
Keyword      Value
============ ================================================================
``vlan``     VLAN ID of an 802.1Q tag, untagged if absent
``count``    number of frames, 1 if absent
``gap``      idle bytes after each frame, 12 or more, 12 if absent
``seed``     payload seed, 1 if absent
``bad_fcs``  invert the last FCS byte
``error``    assert the receive error during every frame of the line
============ ================================================================

A frame carries DA 02:00:00:00:00:01, SA 02:00:00:00:00:02, the tag if any,
EtherType 0x88B5, its number within the line as four bytes, then xorshift32
bytes seeded from ``seed`` and the number, then the FCS.
``packer::make_frame`` builds it. Frames of a port go back to back at 1 Gb/s,
each with 8 bytes of preamble before it and ``gap`` bytes after it. A line
starts at its time or when the port's previous line ends, whichever is later.

Grants
------

``grant <ch> flow <f> iuc <u> start <s> length <l> frame <n> tag <t> [profile
<p>]`` sends one GRANT. The six keywords before ``profile`` are required, and
the profile is 0 if absent. The tag is 15 bits (0 to 0x7FFF) and the profile
goes into bit 15 of the tag field, so the model, the link packets and the
refusals see the tag as ``p * 0x8000 + t``. The frame number is the 16-bit
value sent. The model unwraps it to the nearest frame of the channel's
current frame or last grant.

When the profile bit was added, the cases that set bit 15 of a grant tag
(``tag_reuse`` and ``trace_tag_wrap``, written by ``tb/cases.py``) were
changed in that bit only, so they still run on profile 0.

Events
------

=================================== =========================================
Line                                Event
=================================== =========================================
``reset <domain> [for <time>]``     hold the reset bit of a domain (rx0, rx1,
                                    eth, core, link or trace), or ask for the
                                    usb reset, which takes no time
``rxc <port> stop``                 stop the receive clock of a port
``rxc <port> start``                start it again
``stall host for <time>``           the host stops reading the bridge
=================================== =========================================

The model does not follow events. It notes each one and gives the output of
the same case without it, so a case with events is checked by the far-end
reassembler and by the design's counters rather than packet by packet. A trace
reset changes no packet, so it does not by itself take a case out of exact
mode, and the model returns the trace registers to their reset values at it
for its refusals.

A usb reset is asked for with the self-clearing bit of 0x0001 and runs in
turn with the flash actions below, so that the flash action after it goes out
as soon as the reset write is answered.

Board actions
-------------

These lines act on the PHYs' management bus, the configuration flash and the
registers. They pass the packer by, so the model keeps them only for the
testbench. MDIO actions run one at a time in file order, each starting at its
time or when the one before it has ended, and so do flash actions.

======================================== =====================================
Line                                     Action
======================================== =====================================
``mdio write <phy> <register> <data>``   one write frame through 0x8030
``mdio read <phy> <register>``           one read frame, the result compared
``[expect <value> [mask <m>] | none]``   with the case's value, or no answer
``phy <n> link up|down``                 the link of PHY model n (0 or 1)
``check <address> <value> [mask <m>]``   read a register and compare
``flash id``, ``flash status``           read ID, read status
``flash wren``, ``flash wrdi``           write enable, write disable
``flash erase <address>``                write enable, sector erase, status
                                         polls until the busy bit clears
``flash program <address> <count>``      write enable, page program of
``[seed <s>]``                           xorshift32 bytes, status polls
``flash read <address> <count>``         read, compared with what the case
                                         erased and programmed
``flash raw <bytes> read <count>``       any command bytes, then a read
======================================== =====================================

A ``check`` goes out at its own time, whatever else the host waits for, so a
run of them polls a register, behind a TRACE_READ as well.

A flash line other than erase and program can end in ``nowait``, so the next
flash action goes out before its answer comes, and any flash line can end in
``after <time>``, which holds it until that long after the previous flash
action started.

Trace
-----

The trace lines write the trace registers (0xB000 and 0xB001) through the
bridge, except ``readback`` and ``expect``, which only the testbench acts on.

===================================== ========================================
Line                                  Meaning
===================================== ========================================
``trace ring <chunks>``               ring size register
``trace start stop|overwrite``        capture enable with the mode
``trace mode stop|overwrite``         mode change while capture runs
``trace flush``                       flush bit, with the enable and mode kept
``trace off``                         capture disabled, which flushes
``trace skip <chunks>``               the host moves its read pointer to the
                                      start of a chunk that many chunks on,
                                      once no TRACE_READ is in flight
``trace ahead <chunks>``              the host reads the write pointer and
                                      asks for its read pointer at the start
                                      of the chunk that many chunks past it,
                                      round the ring's end, once no
                                      TRACE_READ is in flight. It expects
                                      status 4 before the writer has gone
                                      round the ring and status 0 after
``readback <bytes> [every <time>]``   the host sends a TRACE_READ of that many
                                      bytes (8 to 512, a multiple of 8) every
                                      so many microseconds, or each as soon as
                                      the last one is answered
``readback <bytes> pair``             the host sends two TRACE_READs of that
                                      many bytes at once, once no TRACE_READ
                                      is in flight, and then reads on at the
                                      pace before
``readback off``                      the host stops reading
``expect loss``                       the trace must lose parts and say so
``expect loss trailing``              the trace must lose parts, all of them
                                      after the channel's last captured
                                      part, so no loss record may be read
                                      back or written
``expect laps``                       the writer must lap the read pointer
``expect fills <n>``                  each channel's stream must hold n chunks
                                      closed early by a flush or an idle
                                      channel, not counting the flush at the
                                      end of a capture
===================================== ========================================

Without ``expect loss`` a loss record or a lost part fails the case, and
without ``expect laps`` so does a lap. Without ``expect fills`` a chunk closed
early inside a stream fails the case. The model does not follow the trace
registers beyond their refusals: a ring size write while capture is enabled
and a read pointer that is not a multiple of 8 or lies outside the ring count
as refused register writes. It gives every part's plan record and stored
bytes, and the testbench compares what it reads back with them.

Case settings
-------------

====================== =========================================================
Line                   Meaning
====================== =========================================================
``case <name>``        name printed by the model
``settle <time>``      time from the last byte of a frame to its place in the
                       queue, 10 us if absent
``end <time>``         end of the run, left to the testbench if absent
``expect misorder``    a segment starts 2,048 or more sequence numbers ahead of
                       an unfinished segment of its flow, which a case does only
                       to break the host's reorder bound
``expect bridge_full`` the bridge must run at its USB-side limit (97% of it
                       over the busiest 200 us, less one bulk packet)
====================== =========================================================

Without ``expect misorder`` such a segment fails the case. With it the case
fails unless one is seen, and the far end's drops of the segments that read
as behind the missing one are expected.

Model rules
-----------

The model runs a case in time order. A frame is in the queue ``settle``
microseconds after its last byte. Parts are released at their release instant
in deadline order, ties going to the lower channel. A part with ``C_p`` of 4 or
more reserves ``min(C_p - 4, queued bytes)`` at that instant.

Where the interface leaves room, the model takes the following rules.

* A grant uses the codeword parameters of the row and bank of its first
  frame.
* The frame header count is the port's committed count before the frame, so
  the first frame after reset carries 0. Sequence numbers also start at 0.
* An activation is pending until core time reaches the start of its frame.
  The design also keeps it pending until the new bank is derived, about
  143 us after the ACTIVATE, and the cases write every ACTIVATE earlier than
  that before its frame.
* An accepted grant holds each bank it touches until the deadline of its
  last part. Until then table writes to that bank are refused, and so is an
  ACTIVATE while that bank is the shadow bank. The design holds the bank
  until the grant's last codeword has been handed to the link, which the
  model cannot see, so it takes the latest time at which that codeword is on
  time.
* Grant check 4 accepts a grant that starts at the minislot after the end of
  the previous one. It and the ACTIVATE check compare unwrapped frames, so a
  grant or an activation on a channel armed again any number of frames past
  its last grant is taken.
* A channel that is disabled, or enabled again without a start time, releases
  no part. The enable that arms it again gives every part not yet released
  the deadline and release instant of the new timebase, and a part whose
  release instant has passed is released at once.
* While a channel is enabled, a write to its geometry register is accepted
  only when it changes the enable bit alone.
* A flow's blocks are counted over its unreserved bytes, from the block of
  the first unreserved byte to the tail block, and blocks return as soon as
  they are reserved.
* A FLASH command holds the bridge decoder for the specification's
  ``16 (W + R) + 2 (R + 3) + 10`` usb_clk cycles from the time it is sent, and
  a table write, register write or grant sent during the hold is taken when
  the hold ends. A flash action goes out at its own time, after the previous
  action's holds and after its ``after`` delay, and its commands hold the
  decoder back to back. Erase and program are write enable and the command
  alone. Their status polls depend on the flash, and so does everything after
  a usb reset, so the flash actions that follow them are noted and hold
  nothing.
* The bridge takes at most one host byte per usb_clk cycle. A grant reaches
  its channel no earlier than its bytes allow, and the channel pipeline takes
  at least 12 cycles and a quarter cycle per minislot in the capacity engine,
  then one cycle per codeword in the planner, grant after grant. A part is
  handed over with its last codeword. A part handed over at or after its
  release instant even at that pace is late and is released then. The design
  can hand over more parts late, because a grant also waits while its bank
  is derived and while the release queue is full, which the model does not
  time.

Cases should keep traffic clear of the releases of its flow by more than
``settle``, avoid frames of one flow ending on both ports within a few
microseconds of each other, and send grants well before their release. The
model prints a note for every frame that reaches the queue within ``settle``
of a release of its flow.

Model output
------------

``packer_model plan <case>`` prints each grant with its frames and bits, N, C,
the leftover bits, the bank and row whose codeword parameters applied, every codeword
(code, bytes, frame, bit offset) and every part. ``packer_model run <case>``
prints the same grants, every part with its release, deadline, ticket,
sequence and reserved bytes (and the hand-over cycle of a late part),
refusals, notes and drop counters as lines that begin with ``#``, then one
line per link packet.

::

    packet <channel> <tag> <codeword index> <packet bytes in hex, fill included>

Packets are listed in deadline order, ties going to the lower channel. Within
one channel this is the order on the link. Across channels the link also
keeps the ticket order of first codewords, so the testbench compares packets
per channel. Both commands exit with status 1 on a parse error and print the
file, line and reason.

Cases
-----

==================================== =========================================
File                                 Checks
==================================== =========================================
``grant_across_frames.case``         a grant over four frames, one of which
                                     carries bits but owns no part
``shortened_codewords.case``         a shortened long, medium and short
                                     codeword
``empty_grant.case``                 grants with nothing queued, header and
                                     pad only
``grant_below_four_bytes.case``      C = 1 with no reservation and no
                                     sequence number
``grant_without_codeword.case``      C = 0 and one packet with code 0
``bank_activation_mid_grant.case``   a grant whose frames lie in both banks
``flow_reassembly.case``             both ports, drops, one flow on two
                                     channels and far-end reassembly
``reorder_bound_breach.case``        a segment of 265 us of link time still
                                     sent while the flow reaches 2,304 more
                                     segments, 257 counted in 0x00E
``flash_grant_lead.case``            grants behind a page program, one
                                     refused with reason 3 and counted in
                                     0x300A, and one planned after its
                                     release instant and released at once
``trace_read_pair.case``             two TRACE_READs at once, the second
                                     counted in 0xA003
``trace_read_register_poll.case``    36 polls, 0x1002 below 2,048 and 0x2001
                                     at 0x1A5E00, no grant refused
``channel_reenable_no_start.case``   grants 0x0102 and 0x0103 refused with
                                     reason 1 while the timebase is disarmed,
                                     0x2009 and 0x200A at 2 each, then 5 and 2
                                     with 5 parts released once frame 110 is
                                     armed at 1,000 us
``check4_after_idle.case``           a grant on frame 32,870, the start frame
                                     of channel 0 armed again 32,768 frames
                                     after its grant on frame 102, accepted
                                     and sent, 0x2009 at 2 and 0x200A at 0
``activate_after_idle.case``         ACTIVATE 40,103 taken 40,001 frames
                                     after the last grant, 0x2007 reading
                                     it, bank 0 active from it and the grant
                                     on frame 40,104 summed there with C 25
``rearm_deadlines.case``             twelve parts of frame 12 held while
                                     channels 0 and 1 are enabled without a
                                     start time, then released at once by a
                                     timebase that starts frame 12 at 52,655
                                     core cycles, every plan record with
                                     deadline 51,755 and 0x200C and 0x300C
                                     at 0
``profile_two_grants.case``          per frame, C 1,152 on row 11 and 1,521
                                     (channel 0) or 807 (channel 1) on row 4
                                     of profile 1
``profile_activation_span.case``     9,216 bits on row 3 of bank 1 and 6,336
                                     on row 14 of bank 0, C 1,579 with row
                                     3's codes
``dr2_5_row_missing.case``           three grants of IUC 9 with profile 1
                                     refused with reason 7, one on frames 998
                                     and 999 accepted with N 23,040
``profile_bank_refusals.case``       14 table writes refused with reason 1,
                                     those after 965 us accepted
``bank_queued_activation.case``      ACTIVATE 106 and 107 refused with
                                     status 4 while grants on frames 105
                                     and 106 and on frame 108 wait in the
                                     grant FIFO, ACTIVATE 109 taken, the
                                     queued grants summed on bank 1 (N
                                     30,720 and 7,680), bank 1 rewritten
                                     as soon as 0x2008 reads 0 in bits 1:0,
                                     and the new row 3 read from frame 113
``bank_late_queue_activation.case``  grants still in the grant FIFO when
                                     their ACTIVATE frame starts, with the
                                     link held in training. It fails by
                                     construction and is in no list (see
                                     below)
``receive_clock_loss.case``          0x6000, 0x6001, 0x6007 and 0x6008 read 7,
                                     1600, 12288 and 2048 before the loss and
                                     after the rejoin, 0x6004 reads 1 after
                                     the rejoin and 2 at the end
``trace_stop_ring_full.case``        bit 1 of 0xB007 clear at 350 us (0xB002
                                     1, 0xB005 0), set at 620 us (0xB002 2,
                                     0xB005 13) and at 2,200 us (0xB002 3,
                                     0xB005 109), clear once a read of 512
                                     bytes has moved 0xB003 to 512, and no
                                     loss record (``expect loss trailing``)
==================================== =========================================

``trace_stop_chunks_in_flight.case`` and its ``_8`` twin send eight parts of
232 stream bytes per frame into rings of 4 and 8 chunks that the host does not
read. The rings must take 6 and 15 parts, and every later part is lost with no
loss record (``expect loss trailing``). 0xB002 must read 2 and 6 until the
idle flush and 3 and 7 after it, bit 1 of 0xB007 must be set from 350 us and
485 us on, and 0xB005 must read 58 and 49 at 1,295 us.

The expected figures of each case are worked by hand in its comments and in
the model's unit tests.

``bank_late_queue_activation`` holds the link in training for about 1 ms, so
the grants behind its backlog reach the capacity engine only after the frame
of an accepted ACTIVATE has started. Its codewords are all late at the pins,
and the design refuses a table write to the old bank that the model accepts,
because the model holds a bank only until the deadline of its grants' last
parts. The case therefore fails on every run and is kept out of the short and
long sets. What it checks is the bank each queued grant is summed on: every
link packet's code and size must equal the model's, which the scoreboard
reports only among its first 30 failures, so a run compares the ``packet``
lines of ``+verbose`` with ``packer_model plan``.
