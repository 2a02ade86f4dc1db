# Five design faults of release 2.1

The RTL of release 2.1 (commit 8a69854) had five faults, design review rows
S-23 to S-27. Commit f90fa9d mends them and adds a test for each. Every new
test was run twice from the testbench of f90fa9d: once with the RTL of
8a69854 put back (`git checkout 8a69854 -- rtl`), where each failed, and
once on f90fa9d's own RTL, where each passed. `make test` then passed on
f90fa9d's content with the short set at 94 cases, 17 unit testbenches and
the 18 planted faults.

| Row | Test | RTL of 8a69854 | RTL of f90fa9d |
|---|---|---|---|
| S-23 | `check4_after_idle` | FAIL, 6 failures | PASS |
| S-23 | `activate_after_idle` | FAIL, 9 failures | PASS |
| S-24 | `tests/unit/core_reset` | FAIL, 2 passed, 6 failed | PASS, 8 passed |
| S-25 | `trace_stop_ring_full` | FAIL, 2 failures | PASS |
| S-26 | `tests/unit/rgmii_mac` | FAIL, 2 errors | PASS |
| S-27 | `rearm_deadlines` | FAIL, 8 failures | PASS |

## What failed on the old RTL

Check 4 after an idle channel. After a grant on frame 102, the channel was
re-armed 32,768 frames on (40,000 for the ACTIVATE case), which leaves it as
32,768 idle frames would:

```
grant ch0 tag 0x0101 refused with reason 4, model accepts it
grant ch0 tag 0x0101 sent 0 of 1 packets
check of 0x2008 read 0x9CA70009 status 0, expected 0x00000000 under mask 0x00000003
1 register writes refused, model 0
```

The command port in reset, at the `packer_core` boundary with `rst_n` held
low for 12 cycles and a command offered in every cycle:

```
ERROR 12310 ns: grant reset 1: command_ready high at 24 of 24 clock edges with rst_n low
ERROR 12310 ns: grant reset 1: 12 commands taken with rst_n low
ERROR 12310 ns: grant reset 1: command 22, on offer when rst_n fell, not taken after the release
```

The stop-mode ring of 4 chunks that the host does not read until 2,210 us.
Bit 1 of 0xB007 stayed 0 at 620 us (two chunks written, 13 parts lost) and
at 2,200 us (three written, 109 lost):

```
check of 0xB007 read 0x00000005 status 0, expected 0x00000007 under mask 0x00000007
```

The frame count after a flush of the receive domain, and after RXC stopped
for 5 us, in the MAC unit testbench:

```
error at 12623230 ns: frame count 0 expected 9
error at 14086710 ns: frame count 0 expected 3
```

Deadlines after a re-arm. Channel 0 follows the fault's own sequence and
passed on the old RTL too: the testbench's host writes reach the core 16 to
20 core cycles apart, and the first part was taken at least 19 cycles after
the last timebase write, so the answer had settled. Channel 1 is armed at
frame 13, so its parts on frame 12 were due while it was still disabled and
were taken with the old timebase's deadline:

```
trace: channel 1: record of tag 0x200 frame 12: deadline 101178, model 110909
channel 1 counted 3 late codewords
```

## Not done

The audit of the same causes on other paths found no other port that takes
a transfer in reset where a transfer can be offered, and no other state that
a lost clock wrongly resets. It found three places where 16-bit frame numbers
meet a re-arm far away (parts still waiting, a pending ACTIVATE, the bank of
a grant while the old bank is held) and two where the geometry changes under
work already done (D derived with the old K and Q, M of queued grants). These
are rules for the host in the interface now, and listed in the README's
known issues, but no RTL refuses a breach of them and no test drives one.
