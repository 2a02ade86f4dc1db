Design review
=============

The plan was read against the requirements by readers who had no part in it,
working concrete cases through it and recomputing its budgets. Every fault
below was shown with a failing case. A second round after the interfaces were
fixed added the R rows, and writing the specification and the RTL added the S
rows. The test column names the case file in ``tests/cases/``, the unit
testbench in ``tests/unit/``, the make target or the run record in ``runs/``
that covers the row. Rate runs are those of ``make rate``, each with its
record ``runs/rate-<name>.md``. The status of every test is in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - Port 0's RXC stops with committed frames in its FIFO. The write side
       restarts from zero while the core side keeps its read pointer, and after
       rejoin the core reads stale words as frames. A core reset is the mirror
       case, and a commit just after it could take a block from an uncleared
       free list.
     - high
     - A reset of either side flushes both sides of a crossing FIFO, the reset
       side waiting for the far side's report. Rebuilding the free list counts
       as reset.
     - ``receive_clock_loss``, ``domain_resets``, ``core_reset``
   * - DR-2
     - A one-minislot QPSK grant has fewer bits than the short code's parity,
       so C is 0, and other small grants give C of 1 to 7. ``C - 8`` wraps and
       reserves the whole flow, and a grant with no codeword holds a ticket
       that never starts, which stalls the link for every channel.
     - high
     - 4-byte header. A part below 4 bytes takes no ticket, reservation or
       sequence number and is all zero. A grant with no codeword sends a code-0
       packet.
     - ``small_grants``, ``grant_below_four_bytes``,
       ``grant_without_codeword``, Murphi message model
   * - DR-3
     - Capacity is computed a window ahead, so a profile change at frame N
       overfills a grant already planned for N+1, and a swap during a long sum
       mixes both banks.
     - high
     - Active and shadow banks swapped at a frame. The engine chooses the bank
       per frame summed, and writes to a bank in use are refused.
     - ``bank_change_pending``, ``bank_activation_mid_grant``,
       ``tests/unit/channel_pipeline``
   * - DR-4
     - A 4,095-minislot grant at K = 9 spans 17 frames and about 371 KB. With
       one deadline at its first frame it is late by construction.
     - medium
     - Each codeword's deadline is the start of the frame of its first bit, and
       the link serves codewords earliest deadline first.
     - ``long_grant_deadlines``, ``long_grant_deadlines_full``, rate run
       ``dr4``
   * - DR-5
     - A 64-bit trace record holds at most 48 bits of output, so tracing 2.4
       Gb/s of link words needs 3.2 Gb/s, and capture laps a slow read-back
       without a marker.
     - high
     - Payload as raw words, one record per part, pad runs as counts, a ring
       with a host read pointer, stop and overwrite modes and a loss record.
     - ``trace_full_load`` (no loss record at 2.1 Gb/s), ``trace_stop_loss``
       (loss record when the host stops reading in stop mode),
       ``trace_zero_fill`` (an admitted part cut short with zero words and
       named by the next loss record)
   * - DR-6
     - At 25 kHz, K = 6 and the longest cyclic prefix a frame is 277.5 us, and
       its arrivals, 68.7 KB, overflow a 64 KiB queue.
     - high
     - 128 KiB of queue data in 64 EBRs, full load specified up to 450 us
       frames, the conflict with the requirements' 40 RAMs recorded.
     - ``numerologies_long`` (277.5 us frames), rate runs ``dr6-50k`` and
       ``dr6-25k``
   * - DR-7
     - Read as coded bits, 2.1 Gb/s of grants carries 1.867 Gb/s of payload,
       below the 1.982 Gb/s that the ports deliver.
     - medium
     - Capacity is payload bytes, and the specification records both readings.
     - every rate run reports the port rate, the grants' coded bits and their
       payload capacity side by side. ``line_rate_short_grants_long`` carries
       both ports at line rate but reports no rates.
   * - DR-8
     - A 64 KB read-back burst blocks grants on the bridge for 1.9 ms.
     - medium
     - Host-to-device traffic first, read-back bursts of at most 512 bytes.
     - ``host_stalls``, ``trace_readback_grant_rate`` (continuous read-back at
       the highest grant rate, no grant refused or late),
       ``tests/unit/host_bridge`` (host bytes wait at most 16 ``usb_clk``
       cycles while a TRACE_DATA goes out)
   * - DR-9
     - At 50 kHz, K = 9 and Ncp = 128 a frame is 9,562.5 core cycles, so a
       period in whole cycles drifts a frame in 3.7 s.
     - high
     - Timebase in 1/256 core cycles, exact for the 102.4 MHz sample clock.
       Link packets carry frame numbers.
     - ``numerologies``, ``numerologies_long``, drift run ``make
       rate-drift`` (``runs/rate-dr9.md``)
   * - DR-10
     - With an 8-byte header, 100-byte mean grants at 2.1 Gb/s leave less than
       the ports deliver.
     - medium
     - 4-byte header. Break-even is a 71-byte mean part.
     - ``line_rate_short_grants``, ``line_rate_short_grants_long``, rate run
       ``dr10``
   * - R-1
     - Grants of three 400 us frames back to back reserve their whole capacity
       before the first frame, which needs 297 KB queued. With 128 KiB the
       grants carry 0.87 Gb/s and pad the rest.
     - high
     - Each frame's part of a grant is released, reserved and headed on its
       own.
     - ``spanning_grant_rate``, ``grant_across_frames``, rate run ``r1``
   * - R-2
     - A core reset while port 1's RXC is stopped waits for port 1's FIFO to
       acknowledge on a clock that never runs, and the loss detector that
       could excuse it is itself in reset.
     - high
     - The reset controller and loss detectors run in a control domain reset
       only at power-on. A side whose clock is lost is held in asynchronous
       reset and its report waived.
     - ``core_reset_port_silent``
   * - R-3
     - One to five bytes left after the last frame cannot hold a 6-byte pad
       header, and the receiver joins them to the next segment's header.
     - medium
     - The type is the first byte of the frame header, and type 0x00 means pad
       to the end of the segment.
     - ``pad_tail``
   * - R-4
     - A flow with traffic but no grants takes every block of the shared queue
       and stops the other 63 flows.
     - high
     - A block limit per flow. A frame past it is dropped whole and counted.
     - ``flow_limit``, ``tests/unit/flow_queue``
   * - R-5
     - An activation written after a grant was accepted for a later frame
       leaves that grant computed on the old bank.
     - high
     - ACTIVATE is refused unless its frame is later than the last frame of
       every accepted grant of the channel.
     - ``activation_refused``
   * - R-6
     - Earliest deadline first interleaves channels, so a trace of records and
       untagged raw words cannot be split by grant, and after the ring wraps the
       host cannot find a record boundary.
     - medium
     - One trace stream per channel in aligned 512-byte chunks with the
       channel, a chunk count and the first record's offset.
     - ``trace_interleaved`` (four channels decoded each on its own),
       ``trace_overwrite_lap`` (lapped read pointer, found again from a chunk
       header), ``trace_registers`` (read pointer moved by the host, found
       again the same way)
   * - S-1
     - With 8-byte chunk headers the trace's 2.2 Gb/s holds only for mean parts
       of 512 bytes or more, not 336.
     - low
     - None needed. The SDRAM takes 2.59 Gb/s at the bridge's smallest grants,
       and the arithmetic is in the specification.
     - arithmetic in the specification, ``trace_smallest_parts`` (75.25-byte
       mean parts at 2.1 Gb/s without loss, grants at 31.4 MB/s)
   * - S-2
     - A 9-byte grant command at 35 MB/s carries 2.1 Gb/s only for mean grants
       of 67.5 bytes or more, a different floor from the plan's 75.
     - low
     - None needed. We budget 75 bytes, which leaves room for tables and
       registers.
     - arithmetic in the specification
   * - S-3
     - A frame of 4096-QAM short codewords holds 790 codewords in one part.
       The planner releases a part only once all its codewords are queued,
       and its 512-entry FIFO stalls the channel for good.
     - high
     - A plan FIFO of 1,024 entries, and 25 kHz geometries with K above 18
       refused, so no part can exceed it.
     - ``full_frame_short_codewords``
   * - S-4
     - Table writes travel in the command FIFO and ACTIVATE on the register
       path, so an activation can reach the core first and its table writes
       are refused as locked.
     - medium
     - A core register access waits until the core has taken every earlier
       command, except while the core is in reset.
     - ``tests/unit/host_bridge``
   * - S-5
     - The bridge chip may change its outputs at its clock edge, which reaches
       the FPGA's input registers about 3 ns later, so input hold fails by
       2.3 ns.
     - high
     - A fixed input delay on every bridge input, with the budget in the pin
       plan (assumed figures marked).
     - budget in the pin plan, bounded after every place and route by
       ``scripts/routed_margins.py`` (``make pnr``) on the assumed chip
       timing and clock insertion, not measured on a board
   * - S-6
     - A port flush while a frame's last word waits in the queue's input
       buffer aborts a frame that the MAC FIFO already handed over, and the
       frame is lost without a count.
     - high
     - A frame whose last word the queue has taken is committed as if no flush
       had come.
     - ``tests/unit/flow_queue``
   * - S-7
     - Two segments of one flow on two channels start in sequence order, but
       earliest deadline first lets the later one finish first. A far end that
       parses in arrival order loses frames.
     - medium
     - The far end puts a flow's segments back in sequence order, and the
       testbench checks that segment starts keep sequence order.
     - ``ticket_before_deadline``
   * - S-8
     - A long part of one flow is read at the link's pace for 124 us while
       three channels reserve small parts of the same flow. Records retire only
       in flow order, so 15 small parts that were read long ago hold the other
       15 of the 16 reservation records, and every release of every channel
       waits about 110 us. Channels 1 to 3 count 27 to 38 late codewords at
       light load.
     - high
     - A read record that is not its flow's oldest hands its last block to the
       record before it and frees its record. The pipeline model runs with
       the merge, but faults planted in it went uncaught there, and only the
       ``flow_queue`` unit testbench catches them.
     - ``reorder_long_frames``, ``tests/unit/flow_queue``
   * - S-9
     - Rate run r1 grants three whole 400 us frames on every channel with both
       ports at full load. Each channel's part of a frame is one reservation of
       about 26 KB, and its blocks came back only when its record retired,
       after the segmenter had read all of it at the link's pace. The four
       parts of a frame take about 290 us on the link, so a flow's bytes stayed
       about 690 us, 169 KB against the 127 KB queue. The queue sat at its
       PAUSE mark and the ports carried 78% of the line.
     - high
     - A reader frees every block after its reservation's first as it leaves
       it. A retirement frees only the first block and a block held by a
       merge, and follows no link. The pipeline model checks the early free,
       with planted faults 7 and 8.
     - ``early_free_whole_frames``, ``tests/unit/flow_queue``, rate run r1
   * - S-10
     - A grant is taken by its intake eight core cycles before its checks end.
       An ACTIVATE sent right behind it waits only for the take, and on the
       shortest register path it can reach the channel's tables while the
       grant is still being checked, so it is compared with the previous
       grant's last frame and may be accepted against the rule. Found by
       counting cycles along the register path.
     - medium
     - The bridge counts a command as taken ten core cycles after the core
       accepts it, so a core register access waits until every earlier grant
       has been decided.
     - No case reaches the window, which is a few nanoseconds wide.
       ``activation_refused`` and the short set run with the delay.
   * - S-11
     - Each MAC frame FIFO published its write pointer as the Gray code of
       the committed count, which moves by a whole frame at a commit. Several
       bits then change on one edge, the read side's synchronizer can take
       some of them old and some new, and the reader can see a pointer that
       is neither and take words that are not written yet. Found by reading
       the crossing.
     - high
     - The published count follows the committed count one word per receive
       edge, faster than the reader takes words. ``cdc_pointers`` asserts in
       simulation that each Gray pointer changes at most one bit per edge of
       its own clock.
     - The assertion, which stops ``short_frames`` on the earlier RTL with
       "write pointer moved from 000 to 00d in one edge"; every simulation of
       the top level and the ``rgmii_mac`` and ``cdc_fifo`` unit testbenches
       run with it. A zero-delay simulation takes all bits of a register on
       one edge, so no test shows a torn pointer; the assertion checks the
       rule instead.
   * - S-12
     - The host disables a running channel and enables it again without
       writing a start time. The timebase stays disarmed and starts no frame,
       but grant check 1 read only the enable bit, so the channel accepted
       grants whose parts were never released.
     - high
     - Check 1 also reads the timebase's armed flag, which channel register
       0x008 shows in bit 3. Such a channel refuses grants with reason 1
       until it is disabled, given a start time and enabled.
     - ``channel_reenable_no_start``, and the model unit test
       ``grant_refused_until_start_time_after_enable``, which fails on the
       old rule.
   * - S-13
     - Port 0's RXC stops for 400 us. The loss detector holds the receive
       domain in reset, which held the MAC registers too, so the port rejoined
       with the default flow, maximum length and PAUSE marks at their reset
       values, so its untagged frames went to flow 0 until the host wrote
       its settings again.
     - medium
     - The MAC registers are a reset domain of their own on the receive
       clock, held only by the control reset and the port's bit of 0x0001.
       The register crossing reports the port in reset while its clock is
       lost.
     - ``receive_clock_loss``, which reads the settings back after the
       rejoin, ``tests/unit/clock_reset`` (a loss leaves the register domain running,
       the reset bit holds it) and ``tests/unit/rgmii_mac`` (the default flow
       and the committed count survive a receive reset), each seen to fail
       on the old wiring.
   * - S-14
     - Both ports at line rate, 2.1 Gb/s of grants in 105-byte parts, trace
       read-back running and register 0x1002 read every 10 us. A REG_READ
       behind a TRACE_READ waited in the decoder until the TRACE_DATA had
       left, and the TRACE_DATA took 40 to 60 us behind the grants and the
       chunk writes queued ahead of the read. The grants behind the REG_READ
       waited as long, and 109 to 137 of them (the last of a frame, every
       41 frames) were refused with reason 3. The first release's RTL
       refused 133 in the same run.
     - high
     - The decoder carries out register accesses behind a pending TRACE_DATA
       at once and keeps their answers in an answer queue of eight, which
       the encoder sends after the TRACE_DATA in command order. Only a full
       queue, a TRACE_READ or a FLASH makes a command wait.
     - Rate run ``trace-105``, the case ``trace_read_register_poll`` and
       ``tests/unit/host_bridge``, which fails on the old decoder.

Release 2
---------

The second release moves every decision of the trace from ``eth_clk`` into
``core_clk`` and adds a second profile per IUC. Both changes were read in the
same way before the work, and the rows below are what that read showed. The
cases and rate runs named here are in the short set and ``make rate``.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR2-1
     - 400 us frames, 2.1 Gb/s in 105-byte parts, 1,000 parts released at
       once. A chunk builder that spends one cycle more than a part's words
       takes 17 cycles for a 16-word part while the link sends a part every
       15 to 16.4 cycles, so the trace buffer reaches its admission limit of
       1,014 words near part 866 and about 13% of the frame's parts are lost,
       about 37% if chunk headers take a write cycle too. The earlier
       figure was a whole-frame average.
     - high
     - The builder decides a part while its record streams in and writes up
       to two words a cycle into a two-bank chunk buffer, so a part of ``w``
       words takes ``w`` cycles and the port never waits. Chunk headers
       travel with the hand-over command. The specification derives the
       trace buffer's peak, 400 words at 105-byte parts and 412 at 75-byte
       parts.
     - rate runs ``trace-105`` and ``trace-75``, each with no lost part,
       every chunk checked against the model and the trace buffer's peak
       reported
   * - DR2-2
     - Stop mode, write pointer at chunk 50,000, read pointer at 40,000, the
       host holds the eth reset for 1 ms. The SDRAM loses its content, but a
       ring kept in the core clock still counts 10,000 chunks as unread and
       TRACE_READ returns bytes that this capture never wrote. Hand-overs
       flushed by the reset leave holes in the streams.
     - high
     - The flush of the trace's crossings by the eth reset ends the ring.
       The trace domain restarts the ring and every stream as an enable of
       capture does, with loss records for the parts that were open, and it
       counts a chunk as written only when its slot has come back.
     - ``trace_eth_reset_stop``, ``trace_eth_reset_overwrite``
   * - DR2-3
     - Capture runs and the host sets the core reset. With the trace
       registers in the core domain, capture would stop, the pointers and
       counts would clear, the trace from before the reset could no longer
       be read, and register target 0x8 would span two domains. The first
       release's interface keeps capture running through a core reset.
     - high
     - The trace's logic on ``core_clk`` is a reset domain of its own,
       released by power-on and its own reset bit, with its own register
       target 0xB.
     - ``trace_core_reset_capture``, ``trace_reset``
   * - DR2-4
     - Ring of four chunks, the eth side writing chunk 0, the read pointer at
       chunk 2. A read of chunk 2 and the writes of chunks 1 and 2 cross on
       two separate FIFOs and the eth side serves the writes first, so the
       read returns the next lap's chunk. In overwrite mode no lap is
       counted, and in stop mode an unread chunk is overwritten.
     - high
     - One command FIFO carries chunk writes and reads, and the eth side
       serves them in the order in which the ring issued them.
     - ``trace_ring_order_stop``, ``trace_ring_order_overwrite``
   * - DR2-5
     - The new bank gives IUC 9 with profile 1 no row, and its activation is
       at frame 1,000. A grant of that pair on frames 998 to 1,001, sent after
       the ACTIVATE, finds a row in the old bank and is accepted, but frames
       1,000 and 1,001 have no bit loading for it, so its bytes cannot equal
       the profile's capacity.
     - medium
     - Grant check 7 refuses a grant unless its pair has a row in every bank
       that its frames use.
     - ``dr2_5_row_missing`` (that grant refused with reason 7, one of the
       same pair ending at frame 999 accepted), ``profile_activation_span``,
       ``profile_bank_refusals``, model unit tests

The second profile's other cases are ``profile_two_grants`` (one IUC with
both profiles on different rows), ``profile_all_channels``,
``profile_seen`` (the profile bit in link packets, GRANT_REFUSED and the trace
records) and the rate run ``profile-mix``.

After release 2.0
-----------------

A reading of release 2.0 against the requirements found rows S-15 to S-20 in
the design and in its checks, and its place and route runs found rows S-21
and S-22. Each row names the case or run that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S-15
     - The host activates frame F while a grant that it sent earlier still
       waits in the channel's grant FIFO behind a backlog. The reading was
       that the activation check and the bank lock see only grants that the
       capacity engine has taken, so the old bank could unlock at F and be
       rewritten while the queued grant still needed it.
     - none
     - No change. The check reads the last frame of every grant from the
       moment the intake accepts it, before its FIFO, and an ACTIVATE waits
       until every grant sent before it is accepted or refused. A grant
       waits in the FIFO only while the engine sums an earlier grant, which
       locks the old bank until its last codeword has gone to the link, and
       the grant at the FIFO's head locks it too. A grant before F that is
       still queued when frame F starts is already late.
     - ``bank_queued_activation`` (ACTIVATE 106 and 107 refused, 109 taken,
       the queued grants summed on the old bank, which is rewritten as soon
       as it reads unlocked). ``bank_late_queue_activation`` holds the link
       in training so that queued grants reach the engine after F; it is
       late by construction and run by hand (see the case notes).
   * - S-16
     - The testbench's bridge chip moved about 54 MB/s, while the
       specification budgets the bridge at an assumed 35 MB/s. At 35 MB/s
       the tables of four channels take 236 us, not 138 us, and a host that
       reads the trace back without pause at full grant load makes the
       grants behind each TRACE_DATA late: 820 of 960 grants of
       ``trace_readback_grant_rate`` were refused with reason 3.
     - medium
     - The bridge chip model shares one USB-side budget between both
       directions, 35 MB/s by default. The specification's bridge budget
       now gives the spare rate that a read-back may use and the table
       time, and the cases and rate runs send grants after the tables and
       read back at 90% of the spare rate. The design was not changed.
     - short and long sets, the host-rule cases and every rate run with the
       limit; the testbench fails a stretch above the limit, and
       ``trace_readback_grant_rate`` must reach it
   * - S-17
     - The codeword parameters, the pattern file, the frame slots and nine
       more memories of the core were plain arrays, so the ASIC build had
       no macro or register file for them, against the requirement that the
       packer's SRAMs appear only through wrappers.
     - medium
     - Every memory of the core goes through ``ram_sdp``, ``ram_tdp``,
       ``ram_async`` or the new ``ram_regfile``, each mapped in the FPGA
       build as before. The specification's ASIC build section lists them.
     - ``make lint`` (both builds), ``tests/unit/wrap``, ``make
       asic-synth``, the short set
   * - S-18
     - The reference model kept its queues through a core reset, and the
       scoreboard allowed for it by counting the frames still queued at the
       end, so a design that kept or lost frames at a reset against the
       specification could pass.
     - medium
     - The model clears every flow, the accepted grants and the MAC FIFOs
       when the reset write has crossed the bridge, drops frames until the
       core is out of reset, and the scoreboard's allowance is gone.
     - ``core_reset``, ``core_reset_port_silent``, ``trace_core_reset``,
       ``trace_core_reset_capture``, the other reset cases, and the model
       unit test of the flush
   * - S-19
     - After a lap the testbench's read-back took each chunk's first record
       offset as read, so a wrong offset would move the record boundaries
       unseen. No case read whole chunks after a lap, moved the read pointer
       past the writer after its first pass, or caught a part's record in
       the trace buffer with a core reset.
     - medium
     - The testbench checks the offset of every chunk read back against the
       chunk written with the same count. The interface already gave the
       outcomes, and the design needed no change.
     - ``trace_lap_read_overwrite``, ``trace_lap_read_stop``,
       ``trace_pointer_lapped_stop``, ``trace_pointer_lapped_overwrite``,
       ``trace_core_reset_buffer``, and the damaged entry with
       ``+trace_offset_flip``
   * - S-20
     - Planted fault row 20 (``plan_empty`` compared the wrong way) was
       caught by the channel pipeline bench with its seed 1 and missed with
       seeds 2 to 4, because only a watchdog that table traffic resets saw
       the codeword it strands.
     - low
     - A disabled-drain session, independent of the seed, hands each grant
       to a channel that is enabled only for its handshake and checks that
       it leaves in full and the pipeline's clock gate then closes.
     - ``tests/unit/channel_pipeline``, row 20 caught on seeds 1 to 4, every
       seeded row caught with seed 2 (``runs/fault-seeds.md``)
   * - S-21
     - The SDRAM sequencer's 176 reset pins and the trace's eth port reset
       each hung on one reset stage, which the placer left at x 31 while
       their flip-flops sat at x 104 to 122, so recovery failed by 0.580 ns
       and 0.035 ns on two seeds of release 2.0. ``reset_global`` repeated
       the kept register of ``reset_stage`` instead of using it.
     - medium
     - Two stages for each group, each in a region beside its flip-flops,
       and ``reset_global`` built on ``reset_stage``.
     - routed reset recovery and removal of every seed
   * - S-22
     - On run 10 A, the trace writer's decision to load its word registers
       was made beside the SDRAM sequencer at x 100 and reached the pair
       register beside the chunk buffer at x 36 through 3.59 ns of wire and
       four LUTs, and the buffer's read address left the writer
       unregistered, so eth_clk missed at 107 to 112 MHz.
     - medium
     - The buffer registers its read address beside each bank, and the
       writer decides a cycle ahead, in registers of their own, whether its
       word registers load the header, take the next pair or shift. The
       writer's four-cycle lead covers the third read register.
     - Two assertions in the writer: the pair taken comes from a read of
       the current address through three registers (seen to fail with the
       address moved a word late), and each registered load matches the
       state, move and index it stands for (seen to fail on planted fault
       row 23). The short set, and routed eth_clk on run 15 of
       ``runs/pnr-full-17.md``.

After release 2.1
-----------------

A reading of release 2.1's RTL found rows S-23 to S-27. Each failing case
failed on that RTL and passes on the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S-23
     - A channel without a grant for 32,768 frames or more refused every
       grant with reason 4, and every ACTIVATE, for the next 32,768 frames
       (4.1 to 31 s), because check 4 compared with the last grant since the
       core's reset as a signed 16-bit difference.
     - high
     - The last grant stops counting for check 4 and ACTIVATE once the
       running timebase has released its last frame, when check 3 refuses
       every frame that check 4 would.
     - ``check4_after_idle``, ``activate_after_idle``
   * - S-24
     - The core's ``command_ready`` was high while ``rst_n`` was low, so a
       core used on its own took and lost every command offered during a
       reset.
     - medium
     - ``command_ready`` and the demux's valids are gated by a flag that the
       reset clears and the first edge after it sets.
     - ``tests/unit/core_reset``
   * - S-25
     - In stop mode the ring stops taking parts once N - 1 chunks wait for the host,
       but bit 1 of 0xB007 rose only with all N handed over, so it never
       showed while parts were lost for lack of ring room.
     - medium
     - Bit 1 also reads 1 while a part that needs a new chunk would be lost
       for lack of ring room.
     - ``trace_stop_ring_full``
   * - S-26
     - The frame header's count lived in the receive domain, so a lost
       ``RXC`` restarted it at 0 while register 0x002 kept its count.
     - low
     - The header takes the low 8 bits of the committed counter, which lives
       in the port's register domain.
     - ``tests/unit/rgmii_mac``
   * - S-27
     - Parts due while their channel was disabled, or in the cycles after a
       re-arm, were taken with a deadline from the old or a half-written
       timebase, and counted late against it.
     - medium
     - The timebase marks a deadline answer fresh only when its product
       began and ended while the timebase ran, and the release arbiter takes
       a part only on a fresh answer. The model holds a disabled channel's
       parts and times them by the new timebase.
     - ``rearm_deadlines``

After release 2.2
-----------------

A reading of release 2.2's RTL found row S-28. Its failing cases failed on
that RTL and pass on the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S-28
     - Stop-mode admission counted a chunk handed over and not yet written
       both against the ring's room and as a busy capture buffer slot. A
       small ring lost parts while its first chunks were in flight and then
       admitted later parts behind loss records, before it had taken N - 1
       chunks.
     - medium
     - The ring's room leaves out the chunks in flight, which count as busy
       slots until their writes return, and falls at the edge at which a
       slot comes back.
     - ``trace_stop_chunks_in_flight``, ``trace_stop_chunks_in_flight_8``,
       ``trace_stop_ring_full``, ``tests/unit/trace_ring``
