# Murphi runs

Both models are generated with Rumur v2025.02.02, compiled with `cc -O2 -mcx16 ... -lpthread` and run on 15 threads. The machine was shared with synthesis, place and route and simulation jobs, with a load between 3 and 45, so the times below vary by a factor of two or three between runs of the same model. The state counts do not.

```
make -j6 model
```

## Final runs

```
	19996990 states, 89691363 rules fired in 85s.
messages: exit 0 after 85 s
	3768038 states, 9725307 rules fired in 78s.
flow_queue: exit 0 after 78 s
```

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| messages | 19,996,990 | 89,691,363 | 85 s | no error, all 4 covers hit |
| flow_queue | 3,768,038 | 9,725,307 | 78 s | no error, all 11 covers hit |

The whole target took 4 min 46 s at a load of about 10, most of it in the twelve compilations of about 25 s each. Earlier runs of the same target:

| Run | Load | messages | flow_queue | Whole target |
|---|---|---|---|---|
| `make model`, all in sequence | about 3 | 122 s | 81 s | 7 min 49 s |
| design runs alone | about 25 | 149 s | 198 s | |
| `make -j6 model`, designs beside the faults | rising to 40 | 248 s | 236 s | 4 min 30 s |
| `make -j6 model`, designs one after the other, fault copies already built | about 35 | 89 s | 79 s | 3 min 32 s |

With the design runs beside each other and beside the fault copies they came close to the 300 s limit, so the `model` target now runs the two designs one after the other and only then the faults in parallel.

## Planted faults

```
messages_fault1: caught after 289104 states, 935292 rules fired in 0s. Assertion failed: ... block on the free list is used
messages_fault2: caught after 2875693 states, 10720521 rules fired in 9s. Assertion failed: ... segment out of sequence
messages_fault3: caught after 558 states, 1069 rules fired in 0s. invariant "flow block counts agree" failed
messages_fault4: caught after 21391 states, 47293 rules fired in 0s. Assertion failed: ... block on the free list is used
messages_fault5: caught after 199164 states, 621869 rules fired in 1s. Assertion failed: ... segment out of sequence
flow_queue_fault1: caught after 348293 states, 729083 rules fired in 6s. Assertion failed: ... read of a block not held by the flow
flow_queue_fault2: caught after 8152 states, 13635 rules fired in 0s. Assertion failed: ... no progress: deadlock
flow_queue_fault3: caught after 67137 states, 119798 rules fired in 1s. Assertion failed: ... frame committed out of stream order
flow_queue_fault4: caught after 945973 states, 2163609 rules fired in 15s. Assertion failed: ... reader follows a link never written
flow_queue_fault5: caught after 3588 states, 5120 rules fired in 0s. Assertion failed: ... committed view read meets its write
```

Fault 1 of the message model is a reservation that counts as read after its first word. Its trace is one reservation of four bytes over two blocks: the first word is read, the reservation retires and frees the first block, and the next word is read from it.

Fault 2 of the pipeline model lets a retirement through in the DECIDE cycle. The retiring record is still the newest of its flow, so the new record is marked as not oldest and linked to nothing, and the flow's later records wait behind it for good. The watchdog stops the run after 12 idle cycles.

## Message model: cutting it down

The runs in this and the next section were copies of the models with other constants or rules, generated, compiled and run by the same three commands as the `Makefile` uses.

The first message model had time, release windows and deadlines, two parts per channel, two frames per port, four blocks as a symmetric type and a liveness property. It passed 58 million states after 900 s without an end. Rumur's liveness pass was also too slow to use: on a smaller run of 11.5 million states it proved about a hundred states a second. We dropped the liveness property and use stuck detection instead, which is enough because the model's state graph has no cycle (see `doc/models.rst`).

| Step | Change | States | Time |
|---|---|---|---|
| 1 | no time, release order and link choice left free, one part per channel, one frame per port, blocks symmetric | 4,153,677 | 78 s |
| 2 | blocks as a plain range, lowest free block taken | 5,414,068 | 43 s |
| 3 | flow queue layout of the RTL | 1,603,368 | 8 s |
| 4 | back to two parts per channel | over 57 million | stopped at 400 s |
| 5 | two parts on channel 0 and one on channel 1 | about 34.5 million | stopped at 396 s |
| 6 | frames of 1 and 3 bytes only | 19,996,990 | 122 to 249 s |

Symmetry over the blocks cut the states by a third but cost more per state than it saved, so the blocks became a plain range. Dropping the 2-byte frame in step 6 loses no layout case, because a 1-byte frame at offset 1 also ends a block exactly.

## Pipeline model: following the RTL

The first pipeline model followed the flow queue as first written, with one flow and a reservation that read its tables and decided in one cycle. It passed at 4,272,369 states. A second flow raised it past 5.8 million states in 404 s, so port 0 was kept on flow 0 and the flush made one cycle long, which gave 3,982,833 states with no error.

The RTL then changed for timing. Reservations and admissions take an extra cycle, no table is read in a cycle in which a commit writes it, one copy of the links is shared by the readers, the walk and the sweep, the retiring record's extent is read a cycle ahead, and the memories lost their collision bypass. The model was rewritten to match, with a check on every read against the writes of its cycle.

| Run | Change | States | Result |
|---|---|---|---|
| r1 | rewritten for the changed RTL | 1,613 | error: data read meets its write |
| r2 | empty reads exempt from the collision check | 4,583,137 | no error |
| rf1 | planted fault 1 in r2 | 4,462,097 | not caught |
| rf1b | segmenter stalls, three cycles in all | 335,949 | caught |
| r3 | design with three stall cycles | over 12.8 million | stopped at 413 s |
| rf1s1 | one stall cycle, fault 1 | over 5 million | not caught when stopped |
| rf1s2 | two stall cycles, fault 1 | 2,117,559 | caught |
| r4 | two stall cycles, frames of 1 and 3 bytes, maxima 0, 1 and 3 | 3,768,038 | no error |

The collision in r1 is an empty reservation's read meeting the first write of a frame into the flow's tail. That word holds no reserved byte and its lanes are masked, so it is legal, and `doc/models.rst` records what it means for a four-state simulation.

Planted fault 1 was not caught while the segmenters always took their words. The retirement sweep needs about four cycles to free the first block, and by then an unstalled reader has issued every word of a three-byte reservation. With two stall cycles the reader is still in the first block when it is freed. Three stall cycles made the design run too large, and one was not enough.

## Counterexample in an earlier layout

```
Assertion failed: ... block on the free list is used
390099 states, 1252845 rules fired in 6s.
```

An earlier message model took a flow's next block only when a byte needed it, and freed every block that lay wholly before the reserve head. Port 0 committed a 2-byte frame that filled a block, port 1 began a 3-byte frame of the same flow, channel 1 reserved and read the two bytes, and the retirement freed the full block because the reserve head stood at its end. Port 1's frame was then aborted and its tail restored to the freed block. The model now takes the next block as soon as the tail fills, as the RTL does, and this hazard is planted fault 4.

## Not checked

Neither model covers reset and clearing, register accesses, more than one frame per port, or more than two channels. The pipeline model reserves on flow 0 only. The lists in `doc/models.rst` give the rest.

## Early free

Both models were changed with the RTL that frees a block as its reader passes it (commits 014c333 to ef5bacd). The pipeline model follows each version of the RTL. Runs on 15 threads at a load of 25 to 55, with the limit raised to 1,500 s because of the load.

| Run | Model | States | Time | Result |
|---|---|---|---|---|
| e1 | pipeline, merge in one cycle | 15,661 | 0 s | error: every read block is freed |
| e2 | e1 with the model's retirement step fixed | 3,753,390 | 132 s | no error, 15 covers hit |
| e3 | pipeline, pair chosen a cycle ahead | 3,749,847 | 185 s | no error, 15 covers hit |
| e4 | pipeline, merge in three cycles, as ef5bacd | 3,774,951 | 261 s | no error, 15 covers hit |
| e5 | messages, reader frees what it leaves | 19,996,990 | 180 s | no error, 4 covers hit |
| e6 | `make -j4 model`, both designs as committed | 19,996,990 and 3,774,951 | 195 s and 157 s | no error, all 13 planted faults caught |

```
	19996990 states, 89691363 rules fired in 195s.
messages: exit 0 after 195 s
	3774951 states, 9793144 rules fired in 157s.
flow_queue: exit 0 after 157 s
flow_queue_fault6: caught after 76584 states, 137214 rules fired in 3s. invariant "every read block is freed" failed
flow_queue_fault7: caught after 8061 states, 13486 rules fired in 0s. Assertion failed: ... record frees a block of another owner
flow_queue_fault8: caught after 6044 states, 9893 rules fired in 0s. Assertion failed: ... record frees a block of another owner
```

Run e6 used `TIMEOUT=900` because of the load. Its times are inside the 300 s limit.

The error of e1 was the model's own. Its retirement moved to the second step in the cycle in which it loaded the extent, so it never freed a first block, and the new invariant that a flow holds only the blocks from its next unreserved byte to its tail once every read is done caught the leak. The step is now taken from the signals of the cycle, as in the RTL. The RTL faults of the same kind were found by the unit testbench before the model was run: a record's block pushed again while the free count of another flow held it back, and a held block pushed twice while the retirement waited out DECIDE.

Run e5 reached exactly the state and rule counts of the message model before the change. Its early free is reached: a copy that stops with an error in the reader's free of a block after the first stops after 101,150 states.

The e4 run took 261 s at a load of about 50, inside the 300 s limit, but a loaded machine can push it past. Its covers include three new ones: a reader frees a block it has read (1,652 times), a merge holds the joint block for the earlier read (80) and a retirement frees a held block (340).

Planted faults 6 to 8 of the pipeline model were drawn for the early free. Four earlier candidates went uncaught and were replaced:

| Candidate | Run | Result |
|---|---|---|
| a merge goes ahead into a record whose retirement has begun | pair chosen a cycle ahead | no error after 3.35 million states, stopped at the 300 s limit |
| a merge frees the joint block at once while the earlier reservation is still read | pair chosen a cycle ahead | no error after 2.1 million states, stopped at the 300 s limit |
| a record's freed block is lost when a reader's block is pushed in the same cycle | merge in three cycles | no error, 3,774,951 states, the design's count |
| the joint block is freed or held also when it is the earlier record's first block | merge in three cycles | no error, 3,774,951 states, the design's count |

The last two never differ from the design at this size: no reader frees a block in the cycle in which a record does, and no record that never left its first block is joined by a later one that ran past it. The first two need a long read of the earlier reservation while the later one is read and retired, which three-byte reservations with two stall cycles hardly give. The unit testbench of `flow_queue` catches the RTL form of all four: the second by the first flow's data in its early-free phase, the others by the free count at its audits (a merge into a retiring record leaves 29 blocks unfreed by the first audit). The replacements, a retirement that leaves out its held block and one that frees its first block also when the record never left it, are caught.

## Pipeline model cut

The pipeline model of commit f218350 reached 3,774,951 states and took 157 to 293 s on 15 threads under load, against the 300 s limit. We cut it to 953,277 states by taking four choices out of its environment: port 0 sends only a 3-byte frame and is never flushed, reservations ask for 1 or 3 bytes (no longer 0), and the one segmenter stall lasts two cycles in a row instead of two single cycles on either segmenter. No invariant, assertion or cover went, and seven covers were added, one for each collision of the stall table that the model reaches. The reasons for each cut are in `doc/models.rst`.

The runs below were copies of the model, generated and compiled as the `Makefile` does, with the thread count given. Only 3 cores were available to these runs, so none ran on 15 threads.

| Run | Change from commit f218350 | States | Threads | Time | Kept |
|---|---|---|---|---|---|
| c0 | none | 3,774,951 | 3 | 266 s | |
| c1 | no maximum of 0 bytes | 2,666,293 | 1 | 576 s | yes |
| c2 | port 0 never flushed | 2,818,488 | 1 | 612 s | yes |
| c3 | one stall of two cycles | 2,847,297 | 1 | 624 s | yes |
| c4 | stalls of segmenter 0 only | 3,521,001 | 1 | 771 s | no |
| c5 | no flush that changes nothing | 3,773,121 | 1 | 783 s | no |
| c6 | a request only when it is read in the next cycle or must wait | 3,456,340 | 1 | 735 s | no |
| c7 | c1, c2 and c3 | 1,467,996 | 3 | 97 s | |
| c8 | c7 and port 0 sends only a 3-byte frame | 953,277 | 3 | 69 s | yes |
| c9 | c1, c3 and port 0 sends only a 3-byte frame | 1,384,960 | 2 | 144 s | no |
| c10 | c8 and port 1's frame of flow 1 only 3 bytes | 791,779 | 1 | 165 s | no |

Run c5 shows that a flush that changes nothing adds hardly any state (1,830), only fired rules. Runs c4 and c6 saved too little for what they leave out, and c10 would have lost the short frame of flow 1 for another 17%. Every planted fault of the pipeline model was caught in c7 (1 thread) and in c8 (3 threads) before the cut was committed.

### Collisions at both sizes

Copies of both sizes carried the committed covers and five more for stalls that the model might miss. The run of each copy explores every state, so these counts do not depend on the threads.

| Cover | Before the cut | After the cut |
|---|---|---|
| reservation walks the links | 29,972 | 12,443 |
| retirement waits out a reservation of its flow | 249,906 | 49,178 |
| second port waits for the flow | 78,738 | 26,050 |
| two ports append at once | 10,340 | 3,979 |
| aborted frame returns blocks | 376,685 | 65,489 |
| flush during admission | 155,091 | 34,409 |
| both readers in flight | 9,935 | 4,723 |
| reader crosses into the next block | 37,966 | 15,112 |
| walk and sweep want the links together | 532 | 332 |
| reader frees a block it has read | 1,652 | 516 |
| merge holds the joint block for the earlier read | 80 | 24 |
| retirement frees a held block | 340 | 70 |
| reservation waits for a free record | 335,226 | 92,146 |
| read record merges into the one before it | 35,080 | 12,753 |
| reservation of an empty flow | 1,657,850 | 384,361 |
| reservation read waits out a commit | 54,756 | 11,524 |
| reader look-ahead meets the walk | 1,324 | 96 |
| reader look-ahead meets the sweep | 667 | 378 |
| sweep and record free blocks together | 755 | 375 |
| merge meets a retirement | 5,502 | 1,872 |
| reader waits for the next block | 17,220 | 7,089 |
| empty read meets a tail write | 20,406 | 4,790 |
| a reader's and a record's freed block in one cycle | not hit | not hit |
| a reader's freed block while the sweep pushes | not hit | not hit |
| a merge waits out DECIDE | not hit | not hit |
| both ports ask the free list for a block | not hit | not hit |
| a reader's count holds back a word | not hit | not hit |

The last five stalls are not checked by the model at either size. The copy of the cut model with those five covers was also run through the `Makefile`'s design target, which failed as it must:

```
	953277 states, 2043837 rules fired in 66s.
flow_queue: exit 1 after 66 s
	cover "probe reader and record free blocks together" not hit
	...
flow_queue: FAILED, see .../flow_queue.log
```

Rumur counts an unreached cover as an error and exits with 1. The target's second check, a search for `hit 0 times`, could never fire because Rumur prints `not hit`. The failure branch now lists the unreached covers instead.

### Fault runs on few threads

Fault 2 of the pipeline model ends on the watchdog, which needs twelve idle cycles after every request is made, so its trace is among the longest. On commit f218350 it was caught after 8,152 and 11,007 states on 15 threads, but after 1,266,145 states (82 s) on 3 threads, and not within 600 s on 1 thread. In the cut model it was caught after 1,881,544 states on 1 thread (c7, 381 s, more than the design's own state count because of the watchdog's counts) and after 10,672 states on 3 threads in the final run. A fault run's time therefore depends on the threads much more than a design run's does.

### Final run

```
make model THREADS=3 TIMEOUT=900
```

on commit 4f4d0a5, 3 threads, load about 7. The message model needs more than 300 s on 3 threads, hence the raised limit. The whole target took 10 min 20 s, most of it in the fifteen compilations.

```
	19996990 states, 89691363 rules fired in 270s.
messages: exit 0 after 271 s
	953277 states, 2043837 rules fired in 69s.
flow_queue: exit 0 after 69 s
```

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| messages | 19,996,990 | 89,691,363 | 270 s | no error, all 4 covers hit |
| flow_queue | 953,277 | 2,043,837 | 69 s | no error, all 22 covers hit |

```
messages_fault1: caught after 228717 states, 857395 rules fired in 2s. Assertion failed: ... block on the free list is used
messages_fault2: caught after 495633 states, 1834018 rules fired in 5s. Assertion failed: ... segment out of sequence
messages_fault3: caught after 292 states, 439 rules fired in 0s. invariant "flow block counts agree" failed
messages_fault4: caught after 3737 states, 9400 rules fired in 1s. Assertion failed: ... block on the free list is used
messages_fault5: caught after 223121 states, 828805 rules fired in 2s. Assertion failed: ... segment out of sequence
flow_queue_fault1: caught after 594818 states, 1287138 rules fired in 42s. Assertion failed: ... read of a block not held by the flow
flow_queue_fault2: caught after 10672 states, 19148 rules fired in 0s. Assertion failed: ... no progress: deadlock
flow_queue_fault3: caught after 137490 states, 251990 rules fired in 8s. Assertion failed: ... frame committed out of stream order
flow_queue_fault4: caught after 177570 states, 349902 rules fired in 11s. Assertion failed: ... reader follows a link never written
flow_queue_fault5: caught after 16135 states, 29008 rules fired in 1s. Assertion failed: ... committed view read meets its write
flow_queue_fault6: caught after 56011 states, 100525 rules fired in 4s. invariant "every read block is freed" failed
flow_queue_fault7: caught after 122000 states, 227297 rules fired in 7s. Assertion failed: ... record frees a block of another owner
flow_queue_fault8: caught after 2546 states, 4529 rules fired in 0s. Assertion failed: ... record frees a block of another owner
```

All 13 planted faults are caught, the 8 of the pipeline model within 42 s each.

| Pipeline model | States | Time on 3 threads | Load |
|---|---|---|---|
| before the cut (f218350) | 3,774,951 | 265 to 266 s | 7 to 15 |
| after the cut (4f4d0a5) | 953,277 | 66 to 71 s | 7 to 16 |

On 3 threads the time hardly changed with the load, because 15 cores carried it. The cut takes 75% of the states and about 74% of the time. If the 15-thread time shrinks in the same proportion, the 293 s of the worst loaded run would become about 76 s. That is an estimate: the cut model was not run on 15 threads or under a heavy load.

Not checked: the cut model on 15 threads, a run at a load above 16, and the five stalls listed above at either size.
