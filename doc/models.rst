Protocol models
===============

The queue protocol is checked by two Murphi models, run with Rumur. The
message model follows the messages between ``release_arbiter``,
``flow_queue``, the segmenters, ``link_scheduler`` and the MAC ports, one
message at a time. The pipeline model follows the RTL of ``flow_queue`` cycle
by cycle, with its tables, its stalls and its memories' read and write
timing. Both run at the smallest size at which requests collide, and both
check ownership of blocks, the data delivered, order and deadlock.

Message model
-------------

``model/murphi/messages.m`` has two channels, two flows and two MAC ports.
Channel 0 has two parts and channel 1 one part. Each part picks its flow and
a capacity ``C_p`` of 0 to 9 bytes when it is released. A codeword carries up
to 6 bytes, so parts above 6 bytes have two codewords. Each port sends one
frame of 1 or 3 bytes (header included) to either flow, and one append may
be aborted by a flush. The queue has five blocks of two bytes, a flow limit of
three blocks and two reservation records, and the link holds one codeword of
each channel.

================= ==================== ==================== ===========================
Message           From                 To                   Content
================= ==================== ==================== ===========================
frame             MAC port             ``flow_queue``       flow, length, abort
reserve           ``release_arbiter``  ``flow_queue``       flow, ``C_p - 4``
reservation       ``flow_queue``       ``release_arbiter``  id, block, offset, bytes,
                                                            sequence
release           ``release_arbiter``  segmenter            part, ticket, reservation
read              segmenter            reader               id, block, offset, bytes
read word         reader               segmenter            the bytes of one block
codeword          segmenter            ``link_scheduler``   part, first of a ticketed
                                                            part, ticket, sequence
================= ==================== ==================== ===========================

A message that its receiver does not expect in its state is an error, for
example a reservation answer when no request is open, a read word at an idle
segmenter, or a read of a reservation that is not in flight or already read.

The flow queue keeps the layout of the RTL. Every flow starts with one empty
block as its tail, and a new block is taken as soon as the tail fills, so a
position never points at the end of a block. A reservation of
``min(C_p - 4, queued)`` bytes ends at the committed tail when it takes every
queued byte, and otherwise at the block reached by following the links. A
reader frees every block after the reservation's first once it has read to
the block's end. The oldest read reservation of a flow then frees its first
block, unless that block holds the next unreserved byte.

=========================== =====================================================
Property                    Check
=========================== =====================================================
ownership                   the free list and the block owners agree, no block
                            is freed twice, every read, link and write touches a
                            block of its own flow, block counts per flow agree
data                        every byte a segmenter receives is the next byte of
                            its reservation in its flow's stream
order                       segments reach the far end in sequence order per
                            flow with no gap, parts below 4 bytes carry no
                            sequence number, each channel's parts leave in order
reservation                 no uncommitted byte is reserved, and a reservation
                            shorter than its maximum ends at a commit, so pad
                            follows a whole frame
deadlock                    every state with work left has a transition
=========================== =====================================================

The model releases the parts of the two channels in any order that keeps each
channel's own order, and the link scheduler may send any head codeword that
the ticket rule allows. Deadline order and earliest deadline first are two of
those orders, so the results hold for every release window, lead and
deadline. Every rule makes progress except the one that marks the end, so the
state graph has no cycle and a state without a transition is the only way to
deadlock. Rumur's stuck detection finds it.

Pipeline model
--------------

``model/murphi/flow_queue.m`` fires one rule per ``core_clk`` cycle and
computes every register of the next cycle from the current one, as the RTL in
``rtl/core/flow_queue*.sv`` does.

================= ==============================================================
Unit              Modelled
================= ==============================================================
ports             skid buffer, IDLE, DECIDE, OPEN, COMMIT, DROP and ABORT, block
                  supply by pop and spare, link register, the flush rule that
                  lets a frame whose last word is held finish
write arbiter     round robin, data lands one cycle after the grant
sequencer         flow state table, one operation at a time, commit before
                  free before admission, admission in two cycles after the read
free list         first in first out, popped block delivered a cycle later, one
                  push a cycle, a reader's block before the sweep's and the
                  sweep's before a record's
links             one memory, look-ahead of the readers taking turns with the
                  walk or the sweep, walk before sweep
reservations      committed and reserved views, sequence numbers, IDLE, LOAD,
                  DECIDE and WALK, records with oldest, newest, next and known
merge             a read record that is not its flow's oldest joins the record
                  before it, taking over its last block, next and newest, the
                  pair chosen a cycle ahead with its flags, the joint block
                  freed at once or held by the earlier record
retirement        extent read one cycle ahead, then the first block freed
                  unless the record never left it, then the held block
sweep             aborted appends only, one block per two cycles, each block
                  pushed in the cycle its link is read
readers           look-ahead at acceptance, issue arbiter, credits, output
                  buffer, data returned three cycles after issue, each block
                  after the first freed a cycle after its last word's issue
free counts       one per reader and one for the records, taken off the flow's
                  block count by the sequencer
================= ==============================================================

The RTL has these stalls and no bypass, and the model has exactly these.

============================================ ===============================================
Collision                                    Stall
============================================ ===============================================
two ports open one flow                      the second admission gets no answer and asks
                                             again until the first port has committed
retirement and a reservation of one flow     retirement waits out the DECIDE cycle in which
                                             the new record is linked to its flow
reservation read and a commit                no table read in a cycle in which a commit
                                             writes the committed view
walk, sweep and reader look-ahead            one link read a cycle, look-ahead and the
                                             other two take turns, the walk goes first
reader's, sweep's and record's freed blocks  one push a cycle: a reader's block goes first,
                                             the sweep reads no link in that cycle, and a
                                             record's block waits for both
merge and a reservation                      the merge waits out DECIDE, which may link the
                                             new record to either record
merge and retirement                         no pair is chosen for a record being retired,
                                             and a chosen pair is dropped when the earlier
                                             record's retirement begins
reader at the end of a block                 the word is issued once the next block is known
reader's free count of another flow          a word that would free a block waits until the
                                             count of the reader's earlier flow is taken
============================================ ===============================================

Every memory of ``flow_queue`` leaves out the collision bypass, so a read of a
word that is written in the same cycle returns X. The model checks each read
against the writes of its cycle: the flow state, the committed view, the
links, the extents and the data. An empty reservation reads one word with
every lane masked, and that word may be written in the same cycle by an
append to the flow's tail. This is legal because no reserved byte lies in it,
and the model allows it.

The model has two flows, five blocks of two bytes and one byte per word. Port
0 sends one 3-byte frame to flow 0 and port 1 one frame of 1 or 3 bytes to
either flow, each starting at any cycle. Three reservations with a maximum of
1 or 3 bytes are requested at any cycle, all on flow 0, and go to the two
readers in turn. There are two records and a flow limit of three blocks. Port
1 may be flushed once for one cycle at any time, and one segmenter may stall
once for two cycles in a row, taking no word. These frames give flow 0 every
layout case in 2-byte blocks. Port 1's 1-byte frame fits the empty tail, port
0's frame after it takes two new blocks, port 0's frame alone crosses into a
new block, and port 1's 1-byte frame after that ends exactly at a block end.

Deadlock is found by a watchdog. It counts the cycles in which the
environment offers everything it has and nothing moves, and 12 such cycles
end the run with an error. A move is any transfer, pop, commit, admission
answer, reservation step, issue, fill, retirement or freed block. The same
ownership, data and reservation checks as in the message model apply. At the
end the flow table's block counts must equal the blocks each flow holds, and
each flow must hold only the blocks from the one with its next unreserved
byte to its tail, so a block that is never freed is an error.

Size of the pipeline model
--------------------------

At first the pipeline model also let port 0 send a 1-byte frame and be
flushed, requested maxima of 0 bytes and let either segmenter stall for two
single cycles at any time. It reached 3,774,951 states (commit f218350) and
came close to the limit of ``make model`` on a loaded machine. We took those
four choices out of the environment, which leaves 953,277 states. No
invariant, assertion or cover was removed, and every planted fault is still
caught. The cut leaves out:

* a 1-byte frame on port 0, so two 1-byte frames of flow 0 and a lone 1-byte
  frame of port 0 are not modelled. Port 1's 1-byte frame before or after
  port 0's frame still gives every layout case, and two 1-byte frames would
  end at a block end just as port 0's and port 1's frames do.
* a flush of port 0. Both ports have the same append logic, and a flush of
  port 1 aborts a frame of either flow in every phase of its append while
  port 0 appends, waits for the flow or is done. An abort on the port that
  the round-robin arbiters serve first after clearing, and runs in which
  port 0 sends nothing, are not modelled.
* reservations with a maximum of 0 bytes. A request made while flow 0 has no
  queued byte still gives an empty reservation, and only such a reservation
  can meet a write, because its masked word is the flow's tail. An empty
  reservation of a flow with queued bytes reads a committed word, which is
  never written.
* stalls in two single cycles or on both segmenters. The one stall holds a
  segmenter for two cycles in a row, which delays its reader as much as two
  single cycles do. Planted fault 1 needs that delay for the retirement to
  free the first block while the reader is still in it.

The remaining size still makes requests collide. Every stall of the table
above that the model reached before the cut it reaches after it, and each has
a cover that the run must hit.

===================================== =============================================
Collision                             Cover
===================================== =============================================
two ports open one flow               second port waits for the flow
retirement and a reservation          retirement waits out a reservation of its flow
reservation read and a commit         reservation read waits out a commit
walk, sweep and reader look-ahead     walk and sweep want the links together,
                                      reader look-ahead meets the walk,
                                      reader look-ahead meets the sweep
sweep's and record's freed blocks     sweep and record free blocks together
merge and retirement                  merge meets a retirement
reader at the end of a block          reader waits for the next block
empty read and a write to the tail    empty read meets a tail write
===================================== =============================================

Five stalls are reached at neither size. Copies of the model with a cover
for each failed on all five before and after the cut, so the model does not
check them:

* a reader's and a record's freed block in one cycle
* a reader's freed block while the sweep pushes
* a merge that waits out DECIDE
* both ports asking the free list for a block in one cycle
* a reader's count of another flow holding back a word, since every
  reservation is of flow 0

Running
-------

``make model`` at the top level runs ``make -C model/murphi model``. It
generates each verifier with Rumur, compiles it with ``cc -O2 -mcx16`` and
runs it with a limit of 300 s. A run passes when it finds no error and
reaches every ``cover`` statement, and a run that cannot finish in time
fails. Then every planted fault is switched on in a copy of its model, and
each of those runs must end in an error. The two design runs go one after
the other, and ``make -j`` builds and runs the fault copies in parallel.
``THREADS`` sets the threads of every verifier, and the default of 0 uses
every hardware thread. ``TIMEOUT`` sets the limit.

================ ============ ============== ======== ======================
Model            States       Rules fired    Time     Result
================ ============ ============== ======== ======================
``messages``     19,996,990   89,691,363     270 s    no error, 4 covers hit
``flow_queue``   953,277      2,043,837      69 s     no error, 22 covers hit
================ ============ ============== ======== ======================

Both rows come from ``make model THREADS=3 TIMEOUT=900`` on commit 4f4d0a5,
on 3 threads of a shared machine at a load of about 7. The message model
needs more than 300 s on 3 threads, hence the raised limit. Its 15-thread
runs took 85 to 195 s. On 3 threads the pipeline model took 265 to 266 s
before the cut and 66 to 71 s after it, at loads of 7 to 16. Before the cut it
took 157 to 293 s on 15 threads at loads of 25 to 50. The cut model was not
run on 15 threads. ``runs/murphi.md`` records the runs.

Decisions
---------

* A flow's tail block always has room, because the next block is taken as
  soon as the tail fills. A reservation that ends exactly at a block end
  therefore ends at offset 0 of the next block, and the block before it lies
  wholly before the reserve head and can be freed.
* A reader frees every block after its reservation's first once it has read
  to the block's end, the last block too when the reservation ends there.
  Only a reservation's first block and the block of the next unreserved byte
  can hold bytes of another reservation, so no other block needs to wait.
* A retirement frees the reservation's first block, unless the next
  unreserved byte lies in it, and the block its record holds. It follows no
  link, because the link of a block that a reader has freed may already
  belong to another flow. The block of the next unreserved byte and the tail
  are never freed by it.
* A merge whose later reservation ran past the block where the two meet frees
  that block at once when the earlier reservation has been read or its record
  already holds a block, since only reservations of the joined record touch
  it then. Otherwise the earlier record holds it. A record that holds a block
  does not join the one before it, so no record holds more than one.
* A reader's freed blocks are counted for its flow in a count of its own, and
  a reader whose count is still of its earlier flow holds back the word that
  would free a block. The hold is registered, which is safe because a reader
  issues at least eight words after taking a reservation before it can free
  a block.
* An empty reservation takes a record, a sequence number and one read word
  with ``last`` set, so the segmenter's handshake is the same for every part.
* The blocks a frame needs are counted against the free blocks and the other
  port's admitted blocks when the frame is admitted, so an admitted frame
  never runs out of blocks.
* Release order and the link's choice among startable codewords are left
  free, as described above, instead of modelling time.
* The message model allocates the lowest free block. A block is then reused
  at once, which shows a use after free sooner than a first in first out list.

Counterexamples and tests
-------------------------

The first counterexample came from an earlier version of the message model.
It took the next block only when a byte needed it, so a flow whose frames
ended at a block end kept its tail and reserve head at the end of a full
block. Freeing every block wholly before the reserve head freed that block,
and an aborted append on the other port then restored the flow's tail to the
freed block (390,099 states, "block on the free list is used"). We decided
that the tail always has room and that the sweep stops at the block of the
next unreserved byte, which is what the RTL does. Planted fault 4 of the
message model is the same hazard in this layout. The test is
``block_end_abort.case``: a reservation that takes every queued byte and ends
at a block end, then an append of the same flow aborted by a receive clock
loss. Later frames of the flow must be rebuilt and register 0x1002 must read
1984 at the end.

The second came from the first pipeline run, which stopped after 1,613
states. An empty reservation's read and the first write of a frame into the
flow's tail hit the same word in one cycle, and that memory has no collision
bypass. We decided this is legal, because the word holds no reserved byte
and its lanes are masked. A four-state simulation may therefore show X in
the payload of an empty read, and the segmenter must not use it. The test
releases an empty grant of a flow while a frame of that flow is being
appended and checks that the segment is header and pad only. It needs a
sweep of the frame's arrival across the release, so it is left to the
testbench rather than written as a case file.

The early free gave no counterexample of the design. Its first RTL had two
faults, both found by the unit testbench of ``flow_queue`` before the
pipeline model was changed: a record's block was pushed again while the free
count of another flow held it back, and a held block was pushed twice while
its retirement waited out DECIDE. The testbench's audits of the free count
cover both. The model's own first run stopped at 15,661 states on a leak of
its own making (``runs/murphi.md``).

Planted faults
--------------

Each fault below is switched on by the ``FAULT`` constant of its model, and
``make model`` fails unless the checker reports it. The states at which a
fault is caught change from run to run, because the threads race to the
first error. Each trace is a situation that the testbench covers with the
case named.

========== ===== ==================================== ================================== ======================================
Model      Fault Change                               Caught by                          Test
========== ===== ==================================== ================================== ======================================
messages   1     a reader also frees its              block on the free list is used     ``tests/unit/flow_queue``
                 reservation's first block            (228,717 states)
messages   2     a part below 4 bytes takes a ticket  segment out of sequence            ``small_grants.case``
                 and a sequence number                (495,633 states)
messages   3     two ports append to one flow at      flow block counts agree            ``flow_reassembly.case``
                 once                                 (292 states)
messages   4     the retirement also frees the block  block on the free list is used     ``block_end_abort.case``
                 of the next unreserved byte          (3,737 states)
messages   5     the link ignores ticket order        segment out of sequence            ``ticket_before_deadline.case``
                                                      (223,121 states)
flow_queue 1     a reservation counts as read after   read of a block not held by the    ``flow_on_four_channels.case``
                 its first word                       flow (594,818 states)
flow_queue 2     retirement during DECIDE             watchdog, a record is never        ``reservation_retire_collision.case``
                                                      oldest again (10,672 states)
flow_queue 3     admission ignores the other port     frame committed out of stream      ``flow_reassembly.case``
                                                      order (137,490 states)
flow_queue 4     a popped block is linked after the   reader follows a link never        ``line_rate_short_grants.case``
                 other port's block                   written (177,570 states)
flow_queue 5     the reservation reads the tables in  committed view read meets its      ``line_rate_short_grants.case``
                 a commit cycle                       write (16,135 states)
flow_queue 6     a retirement leaves out the block    every read block is freed          ``tests/unit/flow_queue``
                 its record holds                     (56,011 states)
flow_queue 7     a reader also frees its              record frees a block of another    ``tests/unit/flow_queue``
                 reservation's first block            owner (122,000 states)
flow_queue 8     a retirement frees the first block   record frees a block of another    ``tests/unit/flow_queue``
                 also when the record never left it   owner (2,546 states)
========== ===== ==================================== ================================== ======================================

The states and messages are those of the run of commit 4f4d0a5 on 3 threads.
Another run may stop on another assertion of the same fault, as fault 4 of
the message model did on a read of a freed tail's undefined link, and fault 8
of the pipeline model on a write into a block it does not hold.

``ticket_before_deadline.case`` gives channel 0 a longer release window, so
its part of flow 5 takes ticket 0 although channel 1's part, released 0.2 us
later, has the earlier deadline. The link must hold channel 1's first
codeword until channel 0's has started. ``reservation_retire_collision.case``
grants an empty flow on four channels whose frame grids are 2, 4 and 6
cycles apart, so empty reservations retire close to the next reservation's
DECIDE cycle. Every grant must still send its packets and later data must
arrive.

What the models leave out
-------------------------

The message model leaves out:

* time, deadlines and late codewords, release windows and leads
* more than two channels and two flows, more than one frame per port
* the RTL's word and byte layout, the segment header's pointer and CRC
* reset and clearing, register accesses, sequence numbers wrapping at 4096
* more than two reservations in flight and link FIFOs deeper than one
* the merge of a read record into the record before it, which only frees a
  record sooner and is in the pipeline model
* the free counts and the arbitration of the free list's one push a cycle

The pipeline model leaves out:

* clearing after reset, limit writes and the queued-bytes register read
* more than one frame per port, reservations of flow 1, and reads of a
  flow by more than two readers
* eight-byte words, byte shifts and lane masks (one byte per word)
* frames whose last flag disagrees with their length
* a 1-byte frame on port 0, flushes of port 0, and flushes longer than one
  cycle, which only hold a port idle
* more than one segmenter stall, and stalls other than two cycles in a row
* reservation maxima other than 1 and 3 bytes
* credits beyond two per reader and sixteen records
* reservations of more than three bytes, so a reader frees a block only at
  the end of a reservation that ends at a block end, never one that it leaves
  in the middle of a reservation (the same condition in the reader frees
  both)
* reads of more than one flow by one reader, so a reader's count never meets
  another flow and its hold never acts
