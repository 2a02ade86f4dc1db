#!/usr/bin/env python3
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# Reference tables of the specification: bit loading and codes per IUC.
LOADING = {5: 2, 6: 4, 9: 6, 10: 8, 11: 10, 12: 11, 13: 12}
CODES = {5: "s 104 0 0", 6: "ms 104 525 0"}
for iuc in (9, 10, 11, 12, 13):
    CODES[iuc] = "lms 104 525 1170"

SHAPES = {"long": (16200, 1800), "medium": (5940, 630), "short": (1120, 105)}


# GEOMETRY
class Channel:
    def __init__(self, number, q=8, symbols=6, minislots=64, cp=256, start=300.0, frame=100,
                 lead=10.0, extra_window=5.0):
        self.number = number
        self.q = q
        self.symbols = symbols
        self.minislots = minislots
        self.cp = cp
        self.start = start
        self.frame = frame
        self.lead = lead
        nfft = 4096 if q == 16 else 2048
        self.period = symbols * (nfft + cp) * 125 / 256 / 50.0
        self.window = round(self.period + extra_window, 3)

    def line(self):
        return (f"channel {self.number} q {self.q} symbols {self.symbols} minislots {self.minislots} "
                f"cp {self.cp} start {self.start:g} frame {self.frame} lead {self.lead:g} window {self.window:g}")

    def frame_start(self, frame):
        return self.start + (frame - self.frame) * self.period

    def release(self, frame):
        return self.frame_start(frame) - self.lead - self.window

    def minislot_bits(self, iuc, load=None):
        return self.q * self.symbols * (LOADING[iuc] if load is None else load)


# Payload bytes of each codeword by the greedy rule, for sizing frames in a case.
def plan(bits, codes="lms", smax=(104, 525, 1170)):
    enabled = [name for name, letter in (("long", "l"), ("medium", "m"), ("short", "s")) if letter in codes]
    limit = {"short": smax[0], "medium": smax[1], "long": smax[2]}
    sizes = []
    while True:
        full = [name for name in enabled if bits >= SHAPES[name][0]]
        if full:
            sizes.append(SHAPES[full[0]][1])
            bits -= SHAPES[full[0]][0]
            continue
        for name in enabled:
            n, k = SHAPES[name]
            parity = n - 8 * k
            if bits >= parity + 8 * (k - limit[name]):
                sizes.append((bits - parity) // 8)
                break
        return sizes


def reference_tables(channel, iucs, bank=1, at=None, minislots=None):
    minislots = channel.minislots if minislots is None else minislots
    when = f" at {at:g}" if at is not None else ""
    lines = []
    for iuc in iucs:
        lines.append(f"loading {channel.number} {bank} {iuc} 0-{minislots - 1} {LOADING[iuc]} 0{when}")
        lines.append(f"codes {channel.number} {bank} {iuc} {CODES[iuc]}{when}")
    return lines


# Second profile rows, (IUC, row, load, pattern, codes) each, with their row map entries.
def profile_rows(channel, rows, bank=1, at=None, minislots=None):
    minislots = channel.minislots if minislots is None else minislots
    when = f" at {at:g}" if at is not None else ""
    lines = []
    for iuc, row, load, pattern, codes in rows:
        lines.append(f"loading {channel.number} {bank} {row} 0-{minislots - 1} {load} {pattern}{when}")
        lines.append(f"codes {channel.number} {bank} {row} {codes}{when}")
        lines.append(f"rowmap {channel.number} {bank} {iuc} 1 {row}{when}")
    return lines


# Grants of one channel in minislot order, each sent well before its release.
class Grants:
    def __init__(self, channel, lines, lead_time=40.0, tags=None):
        self.channel = channel
        self.lines = lines
        self.lead_time = lead_time
        self.next_frame = channel.frame
        self.next_minislot = 0
        self.first_tag, self.tag_count = (0x100 * (channel.number + 1), 0x8000) if tags is None else tags
        self.tag = self.first_tag

    def add(self, flow, iuc, length, frame=None, start=None, at=None, gap=0, profile=0):
        channel = self.channel
        if frame is not None:
            self.next_frame, self.next_minislot = frame, 0 if start is None else start
        self.next_minislot += gap
        while self.next_minislot >= channel.minislots:
            self.next_minislot -= channel.minislots
            self.next_frame += 1
        frame, start = self.next_frame, self.next_minislot
        when = channel.release(frame) - self.lead_time if at is None else at
        self.lines.append(f"grant {channel.number} flow {flow} iuc {iuc} start {start} length {length} "
                          f"frame {frame & 0xFFFF} tag 0x{self.tag & 0x7FFF:04X}"
                          f"{f' profile {profile}' if profile else ''} at {max(when, 1.0):.3f}")
        self.tag = self.first_tag + (self.tag - self.first_tag + 1) % self.tag_count
        self.next_minislot = start + length
        while self.next_minislot >= channel.minislots:
            self.next_minislot -= channel.minislots
            self.next_frame += 1
        return frame


def write(name, lines):
    text = "\n".join([f"case {name}", ""] + lines) + "\n"
    with open(os.path.join(CASES, name + ".case"), "w") as file:
        file.write(text)


def setup(channels, iucs, extra=()):
    lines = [channel.line() for channel in channels]
    lines += ["", "# TABLES"]
    for channel in channels:
        lines += reference_tables(channel, iucs[channel.number] if isinstance(iucs, dict) else iucs)
        lines += [line for line in extra if line.split()[1] == str(channel.number)]
        lines.append(f"activate {channel.number} {channel.frame}")
    return lines


# CASES
def short_frames():
    channels = [Channel(0), Channel(1, start=330)]
    lines = setup(channels, [13])
    lines += ["default_flow 1 5", "", "# TRAFFIC",
              "# The setup writes land about 21 us in, and a frame that arrives",
              "# before the default flow write goes to the old default flow.",
              "traffic 0 length 64 vlan 3 count 150 seed 11 at 30",
              "traffic 1 length 64 count 150 seed 12 at 30",
              "", "# GRANTS"]
    for channel, flow in zip(channels, (3, 5)):
        grants = Grants(channel, lines)
        for frame in range(channel.frame, channel.frame + 3):
            grants.add(flow, 13, 32, frame=frame)
            grants.add(flow, 13, 32)
    write("short_frames", lines)


def host_stalls():
    channel = Channel(0)
    lines = setup([channel], [10, 13])
    lines += ["flow_limit 4 512", "", "# TRAFFIC",
              "traffic 0 length 512 vlan 4 count 20 seed 21 at 20",
              "traffic 1 length 300 vlan 4 count 30 seed 22 at 165", "", "# GRANTS AND STALLS"]
    grants = Grants(channel, lines, lead_time=35.0)
    for frame in range(channel.frame, channel.frame + 5):
        send = channel.release(frame) - 60.0
        lines.append(f"stall host for 20 at {send - 10:.3f}")
        for index in range(4):
            grants.add(4, 13 if index % 2 else 10, 16, frame=frame if index == 0 else None, at=send + index * 0.2)
    lines.append(f"stall host for 15 at {channel.release(channel.frame + 5):.3f}")
    write("host_stalls", lines)


def bad_frames():
    channel = Channel(0)
    lines = setup([channel], [13])
    lines += ["default_flow 1 6", "", "# PORT 0",
              "traffic 0 length 100 vlan 4 count 5 seed 31 at 20",
              "traffic 0 length 100 vlan 4 count 3 bad_fcs seed 32",
              "traffic 0 length 120 vlan 4 count 2 seed 33",
              "traffic 0 length runt vlan 4 count 2 seed 34",
              "traffic 0 length 64 vlan 4 count 1 seed 35",
              "traffic 0 length oversize vlan 4 count 2 seed 36",
              "traffic 0 length 300 vlan 4 count 2 error seed 37",
              "traffic 0 length 1522 vlan 4 count 1 seed 38",
              "traffic 0 length 200 vlan 4 count 3 seed 39",
              "", "# PORT 1",
              "max_length 1 1600 at 10",
              "traffic 1 length 1600 count 1 seed 41 at 20",
              "traffic 1 length oversize count 1 seed 42",
              "traffic 1 length 200 vlan 100 count 2 seed 43",
              "traffic 1 length 63 count 1 seed 44",
              "traffic 1 length 400 count 2 bad_fcs seed 45",
              "traffic 1 length 80 vlan 6 count 4 seed 46",
              "", "# GRANTS"]
    grants = Grants(channel, lines)
    for frame in range(channel.frame, channel.frame + 2):
        grants.add(4, 13, 16, frame=frame)
        grants.add(6, 13, 24)
    write("bad_frames", lines)


def numerologies(name, frames):
    channels = [Channel(0, cp=96, start=300), Channel(1, symbols=9, cp=128, start=350, frame=65532),
                Channel(2, q=16, symbols=6, cp=640, start=500, frame=7),
                Channel(3, symbols=7, cp=192, start=380, frame=40000)]
    lines = ["# Periods 125.625, 191.25, 277.5 and 153.125 us. Channel 1 wraps its frame number."]
    lines += setup(channels, [11])
    lines += ["", "# TRAFFIC"]
    end = max(channel.frame_start(channel.frame + frames) for channel in channels)
    lines.append(f"traffic 0 length 700 vlan 8 count {int(end / 60)} gap 6800 seed 51 at 20")
    lines += ["", "# GRANTS"]
    for channel in channels:
        grants = Grants(channel, lines)
        for frame in range(channel.frame, channel.frame + frames):
            grants.add(8, 11, 10, frame=frame, start=channel.minislots - 6)
    write(name, lines)


def flow_on_four_channels():
    channels = [Channel(number, start=300) for number in range(4)]
    lines = ["# Every channel has the same frame grid, so deadlines tie and go to the lower channel."]
    lines += setup(channels, [13])
    lines += ["", "# TRAFFIC",
              "traffic 0 length 300 vlan 7 count 40 seed 61 at 20",
              "traffic 1 length 700 vlan 7 count 10 seed 62 at 170",
              "", "# GRANTS"]
    for channel in channels:
        grants = Grants(channel, lines)
        for frame in range(channel.frame, channel.frame + 3):
            grants.add(7, 13, 12, frame=frame, start=4 * channel.number)
    write("flow_on_four_channels", lines)


def small_grants():
    iucs = {0: [5, 13], 1: [6, 13], 2: [9, 13], 3: [10, 13]}
    channels = [Channel(number, start=300 + 20 * number) for number in range(4)]
    lines = ["# One to four minislots of QPSK to 256-QAM give C of 0, 1, 13, 37 and more."]
    lines += setup(channels, iucs)
    lines += ["", "# TRAFFIC",
              "traffic 0 length 1518 vlan 12 count 10 seed 71 at 20",
              "traffic 1 length 1518 vlan 13 count 10 seed 72 at 20",
              "", "# GRANTS"]
    for channel in channels:
        small = iucs[channel.number][0]
        grants = Grants(channel, lines)
        for frame in range(channel.frame, channel.frame + 4):
            grants.add(12 + channel.number % 2, small, 1 + frame % 4, frame=frame)
            for length in (1, 2, 3, 4):
                grants.add(12 + channel.number % 2, small, length, gap=1)
            grants.add(12 + channel.number % 2, 13, 24, gap=1)
            grants.add(20 + channel.number, small, 2, gap=1)
    write("small_grants", lines)


def bank_change_pending():
    channel = Channel(0)
    lines = ["# Bank 1 runs IUC 11 at 1024-QAM from frame 100. Bank 0 takes 256-QAM and is",
             "# activated at frame 104, before the grants for frames 103 to 105 arrive."]
    lines += setup([channel], [11])
    after = channel.frame_start(channel.frame) + 5
    lines += ["", "# SHADOW BANK",
              f"loading 0 0 11 0-63 8 0 at {after:g}",
              f"codes 0 0 11 lms 104 525 1170 at {after:g}",
              f"activate 0 104 at {after + 10:g}",
              f"loading 0 0 11 5 6 0 at {after + 12:g}",
              "", "# TRAFFIC",
              "traffic 0 length 900 vlan 2 count 12 seed 81 at 20",
              "", "# GRANTS"]
    grants = Grants(channel, lines, lead_time=20.0)
    grants.add(2, 11, 20, frame=100)
    grants.add(2, 11, 20, frame=103, start=0, at=after + 20)
    grants.add(2, 11, 40, frame=103, start=44, at=after + 20.2)
    grants.add(2, 11, 30, frame=104, start=30, at=after + 20.4)
    grants.add(2, 11, 30, frame=105, start=0, at=after + 20.6)
    write("bank_change_pending", lines)


def activation_refused():
    channel = Channel(0)
    lines = setup([channel], [13])
    lines += ["", "# GRANTS AND ACTIVATIONS",
              "loading 0 0 13 0-63 11 0 at 310",
              "codes 0 0 13 lms 104 525 1170 at 310"]
    grants = Grants(channel, lines)
    grants.add(1, 13, 80, frame=102, start=20, at=100)
    lines += ["# The grant ends in frame 103, so 103 is refused, then 104 is taken and a",
              "# second activation while it is pending is refused too.",
              "activate 0 102 at 320", "activate 0 103 at 321", "activate 0 104 at 322",
              "activate 0 106 at 323"]
    grants.add(1, 13, 10, frame=104, start=0, at=330)
    write("activation_refused", lines)


def long_grant(name, length):
    channels = [Channel(0, minislots=256, start=400)] + [Channel(number, minislots=64, start=400 + 10 * number)
                                                        for number in (1, 2, 3)]
    lines = ["# A grant over several frames on channel 0 with every codeword on its own deadline."]
    lines += setup(channels, {0: [13], 1: [10], 2: [10], 3: [10]})
    frames = (length + 255) // 256
    end = channels[0].frame_start(channels[0].frame + frames)
    lines += ["", "# TRAFFIC",
              f"traffic 0 length 1518 vlan 1 count {int(end / 24)} gap 1600 seed 91 at 20",
              f"traffic 1 length 1000 vlan 2 count {int(end / 16)} gap 1000 seed 92 at 20",
              "", "# GRANTS"]
    Grants(channels[0], lines).add(1, 13, length, frame=100, start=0, at=100)
    for channel in channels[1:]:
        grants = Grants(channel, lines)
        for frame in range(channel.frame, channel.frame + frames):
            grants.add(2, 10, 48, frame=frame)
    write(name, lines)


def line_rate(name, frames):
    channels = [Channel(number, minislots=256, start=400 + TABLE_DELAY + 7 * number) for number in range(4)]
    lines = ["# Both ports at line rate into four flows, drained by 105-byte grants at 2.1 Gb/s."]
    lines += setup(channels, [13])
    end = channels[0].frame_start(channels[0].frame + frames - 1)
    lines += ["", "# TRAFFIC"]
    begin = 20 + TABLE_DELAY
    frames_per_port = int((end - begin) / 12.304)
    for port in (0, 1):
        for round_ in range(frames_per_port // 4):
            at = f" at {begin:g}" if round_ == 0 else ""
            for flow in (10 + 2 * port, 11 + 2 * port):
                lines.append(f"traffic {port} length 1518 vlan {flow} count 2 seed {1000 * port + 2 * round_ + flow}{at}")
                at = ""
    lines += ["", "# GRANTS"]
    for channel in channels:
        grants = Grants(channel, lines, lead_time=60.0)
        for frame in range(channel.frame, channel.frame + frames):
            grants.add(10 + channel.number, 13, 2, frame=frame, start=0)
            for index in range(84):
                grants.add(10 + channel.number, 13, 2, gap=1 if index % 2 else 0)
    write(name, lines)


def receive_clock_loss():
    channels = [Channel(0, minislots=256, start=300), Channel(1, minislots=256, start=320)]
    lines = ["# Port 0 loses RXC in the middle of a frame for 400 us. It must rejoin 1 ms after",
             "# RXC returns, and its frames from then on must arrive.",
             "# Before the loss the host gives port 0 settings other than the reset values. They",
             "# must read back after the rejoin, and untagged frames must still go to flow 7 and",
             "# 1,560-byte frames still pass, as they did before the loss. The too-long count",
             "# must go on from the oversize frame before the loss. The FIFO marks are only read",
             "# back, because PAUSE is off."]
    lines += setup(channels, [13])
    settings = [("0x6000", 7), ("0x6001", 1600), ("0x6007", 12288), ("0x6008", 2048)]
    lines += ["", "# PORT 0 SETTINGS",
              "default_flow 0 7 at 120", "max_length 0 1600", "register 0x6007 12288", "register 0x6008 2048"]
    lines += [f"check {address} {value}" + (" at 140" if index == 0 else "") for index, (address, value) in enumerate(settings)]

    # Port 0 sends back to back from 20 us. Each entry is the line, its frame
    # length on the wire and its count.
    port0 = [("length 512 vlan 3 count 20 gap 400 seed 101 at 20", 512, 20),
             ("length oversize vlan 3 count 1 gap 400 seed 103 at 170", 1601, 1),
             ("length 1560 vlan 3 count 1 gap 400 seed 104", 1560, 1),
             ("length 512 count 4 gap 400 seed 105", 512, 4),
             ("length 512 vlan 3 count 208 gap 400 seed 106", 512, 208),
             ("length 512 count 30 gap 400 seed 107", 512, 30),
             ("length 1560 vlan 3 count 3 gap 400 seed 108", 1560, 3),
             ("length oversize vlan 3 count 1 gap 400 seed 109", 1601, 1),
             ("length 512 vlan 3 count 5 gap 400 seed 110", 512, 5)]
    stop, restart = 300.3, 700
    time, starts = 20.0, []
    for line, length, count in port0:
        if " at " in line:
            time = max(time, float(line.split(" at ")[1]))
        for _ in range(count):
            starts.append((time, time + (length + 8) * 0.008))
            time += (length + 8 + 400) * 0.008
    assert any(begin < stop < end for begin, end in starts), "the clock must stop inside a frame"
    lines += ["", "# TRAFFIC"] + [f"traffic 0 {line}" for line, _, _ in port0]
    lines += ["traffic 1 length 700 vlan 4 count 200 gap 600 seed 102 at 20",
              "", "# EVENTS",
              f"rxc 0 stop at {stop:g}",
              f"rxc 0 start at {restart:g}",
              "", "# AFTER THE REJOIN"]
    rejoin = restart + 1060
    lines += [f"check {address} {value}" + (f" at {rejoin:g}" if index == 0 else "") for index, (address, value) in enumerate(settings)]
    lines += ["check 0x6004 1", f"check 0x6004 2 at {time + 20:.0f}", "", "# GRANTS"]

    # Flow 7 takes the last 56 minislots of every frame on both channels.
    end = 2250
    for channel, flow in zip(channels, (3, 4)):
        grants = Grants(channel, lines)
        frame = channel.frame
        while channel.frame_start(frame) < end + 150:
            grants.add(flow, 13, 200, frame=frame, start=0)
            grants.add(7, 13, 56)
            frame += 1
    write("receive_clock_loss", lines)


def domain_resets():
    channels = [Channel(0, minislots=256, start=300), Channel(1, minislots=256, start=320)]
    lines = ["# Each domain is reset alone while both ports and both channels are busy."]
    lines += setup(channels, [13])
    lines += ["", "# TRAFFIC",
              "traffic 0 length 512 vlan 3 count 240 gap 300 seed 111 at 20",
              "traffic 1 length 700 vlan 4 count 180 gap 400 seed 112 at 20",
              "", "# RESETS",
              "reset rx0 for 20 at 300.1",
              "reset rx1 for 20 at 500.1",
              "reset link for 10 at 700.1",
              "reset eth for 10 at 900.1",
              "", "# GRANTS"]
    for channel, flow in zip(channels, (3, 4)):
        grants = Grants(channel, lines)
        frame = channel.frame
        while channel.frame_start(frame) < 1400:
            grants.add(flow, 13, 200, frame=frame, start=0)
            frame += 1
    write("domain_resets", lines)


def core_reset(name, silent_port, trace=False, reset_length=10, comment=(), during=()):
    channels = [Channel(0, minislots=256, start=300), Channel(1, minislots=256, start=320)]
    lines = ["# The core is reset in mid-traffic. The host sets the channels up again and later"
             " grants must be served."]
    if silent_port is not None:
        lines.append(f"# Port {silent_port} has lost RXC when the reset comes.")
    if trace:
        lines += ["# The trace captures in stop mode and is read back throughout. The reset comes while",
                  "# each channel's part of frame 102 is on the link, so that part is finished with zero",
                  "# words and named by the loss record in front of the channel's next part. Each",
                  "# channel's grant for frame 104 is sent before the reset, which clears it, so its",
                  "# part is missing from the trace uncounted. The records after the reset carry the",
                  "# new core time. Traffic is shorter than in core_reset, so that the ring is read",
                  "# back in a few milliseconds."]
    lines += [f"# {line}" for line in comment]
    lines += setup(channels, [13])
    if trace:
        lines += ["# Read-back is paced, so that the host's set-up after the reset is not held behind it.",
                  "expect loss", "", "# TRACE", "trace start stop at 10", "readback 512 every 40 at 12"]
    counts, end = ((120, 100), 1300) if trace else ((300, 260), 1900)
    lines += ["", "# TRAFFIC",
              f"traffic 0 length 512 vlan 3 count {counts[0]} gap 300 seed 121 at 20",
              f"traffic 1 length 700 vlan 4 count {counts[1]} gap 400 seed 122 at 20",
              "", "# EVENTS"]
    if silent_port is not None:
        lines.append(f"rxc {silent_port} stop at 350.2")
        lines.append(f"rxc {silent_port} start at 700")
    lines += [f"reset core for {reset_length:g} at 450.1"] + list(during) + ["", "# GRANTS"]
    for channel, flow in zip(channels, (3, 4)):
        grants = Grants(channel, lines)
        frame = channel.frame
        while channel.frame_start(frame) < end:
            if not 440 < channel.release(frame) - 40 < 800:
                grants.add(flow, 13, 200, frame=frame, start=0)
            elif trace and frame == 104:
                grants.add(flow, 13, 200, frame=frame, start=0, at=400)
            frame += 1
    write(name, lines)


def spanning_grant_rate():
    channel = Channel(0)
    lines = ["# A grant over three whole frames. Each part reserves what has arrived by its",
             "# own release, so the later parts carry the later bursts instead of pad."]
    lines += setup([channel], [13])
    lines += ["", "# TRAFFIC"]
    for index, frame in enumerate(range(100, 103)):
        lines.append(f"traffic 0 length 1400 vlan 20 count 3 seed {131 + index} at {channel.release(frame) - 100:g}")
    lines += ["", "# GRANTS"]
    Grants(channel, lines).add(20, 13, 192, frame=100, start=0, at=40)
    write("spanning_grant_rate", lines)


def flow_limit():
    channels = [Channel(0), Channel(1, start=330)]
    lines = ["# Flow 9 has no grants and a limit of 16 blocks. Flow 1 keeps flowing."]
    lines += setup(channels, [13])
    lines += ["flow_limit 9 16", "", "# TRAFFIC",
              "traffic 1 length 200 vlan 9 count 40 seed 141 at 20",
              "traffic 0 length 400 vlan 1 count 20 seed 142 at 20",
              "", "# GRANTS"]
    for channel in channels:
        grants = Grants(channel, lines)
        for frame in range(channel.frame, channel.frame + 2):
            grants.add(1, 13, 16, frame=frame)
    write("flow_limit", lines)


def tag_reuse():
    channels = [Channel(0), Channel(1, start=330)]
    lines = ["# Four tags per channel from 0x7FFE through 0x0001 for three grants a frame, so each",
             "# tag comes back in the next frame. Every packet must be checked against its own grant."]
    lines += setup(channels, [13])
    lines += ["", "# TRAFFIC",
              "traffic 0 length 300 vlan 3 count 20 seed 171 at 20",
              "traffic 1 length 500 vlan 5 count 12 seed 172 at 20",
              "", "# GRANTS"]
    for channel, flow in zip(channels, (3, 5)):
        grants = Grants(channel, lines, tags=(0x7FFE, 4))
        for frame in range(channel.frame, channel.frame + 4):
            grants.add(flow, 13, 12, frame=frame)
            grants.add(flow, 13, 12, gap=4)
            grants.add(flow, 13, 12, gap=4)
    write("tag_reuse", lines)


def pad_tail():
    channel = Channel(0)
    lines = ["# Segments left with 0 to 5 bytes after their last whole frame, and grants of an",
             "# empty flow with 1, 7 and 13 bytes."]
    lines += setup([channel], [10], extra=["loading 0 1 4 0-63 1 0", "codes 0 1 4 s 104 0 0"])
    capacity = plan(3 * channel.minislot_bits(10), "s", (104, 0, 0))
    assert capacity == [105], capacity
    lines += ["", "# TRAFFIC"]
    for pad in range(6):
        length = 105 - 4 - 6 - pad
        lines.append(f"traffic 0 length {length} vlan {30 + pad} count 1 seed {150 + pad} at {20 + 2 * pad}")
    lines += ["", "# GRANTS"]
    grants = Grants(channel, lines)
    for pad in range(6):
        grants.add(30 + pad, 10, 3, frame=100 if pad == 0 else None, gap=1)
    for minislots in (6, 7, 8):
        grants.add(40, 4, minislots, gap=1)
    write("pad_tail", lines)


def grant_refusals():
    channel = Channel(0)
    lines = ["# One grant for each refusal reason that the host can provoke, and table writes",
             "# that must be refused, among grants that must be served."]
    lines += setup([channel], [13])
    lines += ["", "# TRAFFIC", "traffic 0 length 300 vlan 5 count 10 seed 161 at 20", "", "# GRANTS"]
    lines += [
        "grant 3 flow 5 iuc 13 start 0 length 4 frame 100 tag 0x0701 at 60",
        "grant 0 flow 5 iuc 13 start 64 length 4 frame 100 tag 0x0702 at 61",
        "grant 0 flow 5 iuc 13 start 0 length 0 frame 100 tag 0x0703 at 62",
        "grant 0 flow 5 iuc 13 start 0 length 16 frame 101 tag 0x0704 at 63",
        "grant 0 flow 5 iuc 13 start 10 length 4 frame 101 tag 0x0705 at 64",
        "grant 0 flow 5 iuc 13 start 0 length 4 frame 100 tag 0x0706 at 65",
        "grant 0 flow 5 iuc 13 start 20 length 16 frame 101 tag 0x0707 at 66",
        "grant 0 flow 5 iuc 13 start 0 length 16 frame 102 tag 0x0708 at 300",
        f"grant 0 flow 5 iuc 13 start 0 length 16 frame 103 tag 0x0709 at {channel.release(103) + 5:g}",
        "", "# TABLE WRITES",
        "loading 0 0 13 3 13 0 at 70",
        "table 0 0 5 0 0 at 71",
        "table 0 0 1 300 0 at 72",
        "loading 0 1 13 3 11 0 at 320"]
    write("grant_refusals", lines)


def channel_reenable_no_start():
    channel = Channel(0)
    restart_frame, restart = 110, 1000.0
    geometry = 6 << 2 | channel.minislots << 8
    ticks = int(restart * 50 * 256)
    lines = ["# Channel 0 serves frames 100 and 101, is disabled and enabled again without a start",
             "# time, and must refuse grants with reason 1 while its timebase is disarmed. It is then",
             f"# disabled, given frame {restart_frame} at {restart:g} us and enabled, and serves frames {restart_frame} to {restart_frame + 2}."]
    lines += setup([channel], [13])
    lines += ["", "# TRAFFIC",
              "traffic 0 length 600 vlan 5 count 5 seed 401 at 20",
              f"traffic 0 length 600 vlan 5 count 5 seed 402 at {restart - 350:g}",
              "", "# ARMED", "check 0x2008 0x8 mask 0x8 at 100"]
    grants = Grants(channel, lines)
    for frame in (100, 101):
        grants.add(5, 13, 24, frame=frame, start=0)

    # Frames 106 and 107 lie ahead of the old grid, so an intake that ignores the
    # armed flag takes them and never releases them.
    lines += ["", "# ENABLED WITHOUT A START TIME",
              f"register 0x2000 0x{geometry:04X} at 600",
              "check 0x2008 0 mask 0x8 at 602",
              f"register 0x2000 0x{geometry | 1:04X} at 610",
              "check 0x2008 0 mask 0x8 at 612"]
    grants.add(5, 13, 24, frame=106, start=0, at=620)
    grants.add(5, 13, 24, frame=107, start=0, at=625)
    lines += ["check 0x2009 2 at 640", "check 0x200A 2"]

    lines += ["", "# NEW START TIME",
              f"register 0x2000 0x{geometry:04X} at 650",
              f"register 0x2004 {restart_frame}",
              "register 0x2003 0",
              f"register 0x2002 {ticks}",
              "check 0x2008 0x8 mask 0x8 at 655",
              f"register 0x2000 0x{geometry | 1:04X} at 660",
              "check 0x2008 0x8 mask 0x8 at 662"]
    channel.start, channel.frame = restart, restart_frame
    for frame in range(restart_frame, restart_frame + 3):
        grants.add(5, 13, 24, frame=frame, start=0)
    lines += ["", "# COUNTS", f"check 0x2009 5 at {channel.frame_start(restart_frame + 3):g}", "check 0x200A 2",
              "check 0x200B 5", "check 0x200C 0"]
    write("channel_reenable_no_start", lines)


# IDLE CHANNEL AND RE-ARM
# A start frame far past the channel's last grant leaves the intake as that
# many idle frames would. Channel 0 serves one minislot of frame 102 and is
# armed again at frame 102 + gap, with the start time 20,000 core cycles
# (400 us) ahead.
def idle_rearm(gap, comment):
    channel = Channel(0, minislots=16)
    geometry = channel.symbols << 2 | channel.minislots << 8
    lines = comment + setup([channel], [13])
    lines += ["", "# FIRST GRANT"]
    grants = Grants(channel, lines)
    grants.add(5, 13, 1, frame=102, start=0)
    frame, write_at, enable_at = 102 + gap, 605, 610
    restart = write_at + 400.0
    lines += ["", f"# RE-ARMED {gap:,} FRAMES ON",
              f"register 0x2000 0x{geometry:04X} at {write_at - 5:g}",
              f"register 0x2004 {frame & 0xFFFF} at {write_at:g}",
              "register 0x2003 0",
              f"register 0x2002 {int(restart * 50 * 256)}",
              f"register 0x2000 0x{geometry | 1:04X} at {enable_at:g}",
              f"check 0x2008 0x8 mask 0x8 at {enable_at + 2:g}"]
    channel.start, channel.frame = restart, frame
    return channel, lines, grants


def check4_after_idle():
    channel, lines, grants = idle_rearm(32768, [
        "# Channel 0 serves one minislot of frame 102 and is re-armed at frame 102 + 32,768,",
        "# half the frame number space on. The first grant was sent long before, so a grant",
        "# on the new start frame must be accepted and sent, not refused with reason 4 as a",
        "# signed 16-bit comparison with the old grant would have it."])
    grants.add(5, 13, 1, frame=channel.frame, start=0)
    lines += ["", "# COUNTS", f"check 0x2009 2 at {channel.frame_start(channel.frame) + 5:g}", "check 0x200A 0",
              "check 0x200B 2", "check 0x200C 0"]
    write("check4_after_idle", lines)


def activate_after_idle():
    channel, lines, grants = idle_rearm(40000, [
        "# Channel 0 serves one minislot of frame 102 and is re-armed at frame 102 + 40,000",
        "# with no grant in between. ACTIVATE of the frame after the new start frame must be",
        "# taken, since every frame of the old grant was sent long before. Bank 0 loads 10",
        "# bits a cell, so the grant after the activation carries C 25 instead of bank 1's 37."])
    activation = channel.frame + 1
    lines += ["", "# ACTIVATION",
              f"loading 0 0 13 0-{channel.minislots - 1} 10 0 at 615",
              f"codes 0 0 13 {CODES[13]}",
              f"activate 0 {activation & 0xFFFF} at 620",
              f"check 0x2007 {activation & 0xFFFF} at 625"]
    grants.add(5, 13, 1, frame=activation + 1, start=0)
    lines += [f"check 0x2008 0 mask 0x3 at {channel.frame_start(activation) + 5:g}",
              "", "# COUNTS", f"check 0x2009 2 at {channel.frame_start(activation + 1) + 5:g}",
              "check 0x200A 0", "check 0x200B 2", "check 0x200C 0"]
    write("activate_after_idle", lines)


# Frame 12 of the old timebase started at 42,924 core cycles and of the new
# one at 52,655, so every part must carry 52,655 - 900 = 51,755. Channel 1 is
# armed at frame 13, which puts its waiting parts before the new start frame.
# A timebase that took its registers before the enable would make them due as
# soon as the start frame lands, between the writes of the new timebase.
def rearm_deadlines():
    channels = [Channel(number, minislots=32, cp=128, start=603.48, frame=10, lead=18, extra_window=0)
                for number in (0, 1)]
    geometry = channels[0].symbols << 2 | channels[0].minislots << 8
    new_start = 52655
    lines = ["# Six parts of frame 12 wait on each channel while it is enabled without a start time,",
             "# past their release instants. Channel 0 is then armed with frame 12 at 1,053.1 us",
             "# (52,655 core cycles) and channel 1 with frame 13 one period later, and each is",
             "# enabled with its start frame and start time written just before. The twelve parts",
             "# leave at once, and each must carry the deadline of frame 12 by the new timebase,",
             "# 1,035.1 us (51,755), in its plan record and on the link, and none may be late."]
    lines += setup(channels, [13])
    lines += ["", "# TRACE", "trace start stop at 10", "readback 512 at 12",
              "", "# TRAFFIC", "traffic 0 length 150 vlan 5 count 4 seed 501 at 20",
              "traffic 0 length 150 vlan 6 count 4 seed 502", "", "# GRANTS"]
    for channel, flow in zip(channels, (5, 6)):
        grants = Grants(channel, lines)
        for index in range(6):
            at = 100 + 10 * channel.number + index
            grants.add(flow, 13, 2, frame=12 if index == 0 else None, start=0 if index == 0 else None, at=at)

    for channel, frame, at in zip(channels, (12, 13), (933.0, 940.0)):
        base = 0x2000 + 0x1000 * channel.number
        start = new_start + (frame - 12) * 6375
        lines += ["", f"# CHANNEL {channel.number} ENABLED WITHOUT A START TIME",
                  f"register 0x{base:04X} 0x{geometry:04X} at {650 + channel.number:g}",
                  f"register 0x{base:04X} 0x{geometry | 1:04X} at {660 + channel.number:g}",
                  f"check 0x{base + 8:04X} 0 mask 0x8 at {662 + channel.number:g}",
                  f"check 0x{base + 11:04X} 0 at 850",
                  "", f"# CHANNEL {channel.number} RE-ARMED AT FRAME {frame}",
                  f"register 0x{base:04X} 0x{geometry:04X} at {at:g}",
                  f"register 0x{base + 4:04X} {frame} at {at + 0.2:g}",
                  f"register 0x{base + 2:04X} {start * 256}",
                  f"register 0x{base:04X} 0x{geometry | 1:04X}",
                  f"check 0x{base + 8:04X} 0x8 mask 0x8 at {at + 2:g}"]

    lines += ["", "# COUNTS"]
    for channel in channels:
        base = 0x2000 + 0x1000 * channel.number
        lines += [f"check 0x{base + 9:04X} 6 at 1040", f"check 0x{base + 10:04X} 0",
                  f"check 0x{base + 11:04X} 6", f"check 0x{base + 12:04X} 0"]
    write("rearm_deadlines", lines)


# SECOND PROFILE
# Profile 1 takes rows 0 to 4, 7 and 8 of every data IUC, with other loads,
# pattern 1 (two pilot cells on subcarriers 0 and 4) and other codes.
SECOND_PROFILE = {5: (0, 4, "s 60 0 0"), 6: (1, 2, "ms 104 300 0"), 9: (2, 8, "lms 50 300 900"),
                  10: (3, 6, "ms 104 525 0"), 11: (4, 12, "lms 104 525 1170"), 12: (7, 9, "s 104 0 0"),
                  13: (8, 10, "lm 0 200 600")}
PATTERN_ONE = ["0 2", "4 2"]


def second_profile(channel, iucs, bank=1, at=None):
    rows = [(iuc, SECOND_PROFILE[iuc][0], SECOND_PROFILE[iuc][1], 1, SECOND_PROFILE[iuc][2]) for iuc in iucs]
    when = f" at {at:g}" if at is not None else ""
    lines = [f"pilots {channel.number} {bank} 1 {cells}{when}" for cells in PATTERN_ONE]
    return lines + profile_rows(channel, rows, bank, at)


def profile_two_grants():
    channels = [Channel(0), Channel(1, start=330)]
    lines = ["# IUC 11 on both profiles in every frame of two channels. Profile 0 reads row 11",
             "# (1024-QAM, pattern 0, long, medium and short codes), profile 1 row 4: on channel 0",
             "# 4096-QAM, pattern 1 (44 data cells a minislot) and short codes of smax 60, on",
             "# channel 1 64-QAM, pattern 1, medium and short codes of smax 300 and 104. Each",
             "# frame's two grants share their 15-bit tag and differ in the profile bit only.",
             "# Profile 0: 24 minislots of 480 bits, N 11,520, one medium and five shorts, the",
             "# last shortened to 102 bytes, C 1,152.",
             "# Channel 0 profile 1: 31 minislots of 528 bits, N 16,368, fourteen shorts and one",
             "# shortened to 51 bytes (688 bits left, 640 needed at smax 60), C 1,521.",
             "# Channel 1 profile 1: 30 minislots of 264 bits, N 7,920, one medium, one short and",
             "# one shortened to 72 bytes, C 807."]
    rows = {0: [(11, 4, 12, 1, "s 60 0 0")], 1: [(11, 4, 6, 1, "ms 104 300 0")]}
    lengths = {0: 31, 1: 30}
    extra = []
    for channel in channels:
        extra += [f"pilots {channel.number} 1 1 {cells}" for cells in PATTERN_ONE]
        extra += profile_rows(channel, rows[channel.number])
    lines += setup(channels, [11], extra=extra)
    lines += ["", "# TRAFFIC",
              "traffic 0 length 700 vlan 5 count 12 seed 501 at 20",
              "traffic 1 length 400 vlan 6 count 12 seed 502 at 20",
              "", "# GRANTS"]
    for channel, flows in zip(channels, ((5, 6), (6, 5))):
        grants = Grants(channel, lines, tags=(0x100 * (channel.number + 1), 0x8000))
        for frame in range(channel.frame, channel.frame + 3):
            grants.add(flows[0], 11, 24, frame=frame, start=0)
            grants.tag -= 1
            grants.add(flows[1], 11, lengths[channel.number], profile=1)
    write("profile_two_grants", lines)


def profile_all_channels():
    iucs = [5, 6, 9, 10, 11, 12, 13]
    channels = [Channel(number, minislots=256, start=600 + 7 * number) for number in range(4)]
    lines = ["# Both profiles of every data IUC on all four channels in the same frames, fourteen",
             "# grants of 16 minislots a frame on each channel. Profile 1 reads rows 0 to 4, 7 and",
             "# 8 with other loads, pattern 1 and other codes. The traffic is queued before the",
             "# first release, so every payload is compared byte for byte.",
             "# Each row's bit loading is written only on the 16 minislots of its grant, which",
             "# keeps the table writes to 896 (7 KB through the bridge) instead of 14,336."]
    extra = []
    for channel in channels:
        number = channel.number
        extra += [f"pilots {number} 1 1 {cells}" for cells in PATTERN_ONE]
        for index, iuc in enumerate(iucs):
            row, load, codes = SECOND_PROFILE[iuc]
            first = 32 * index
            extra += [f"loading {number} 1 {iuc} {first}-{first + 15} {LOADING[iuc]} 0",
                      f"codes {number} 1 {iuc} {CODES[iuc]}",
                      f"loading {number} 1 {row} {first + 16}-{first + 31} {load} 1",
                      f"codes {number} 1 {row} {codes}",
                      f"rowmap {number} 1 {iuc} 1 {row}"]
    lines += setup(channels, [], extra=extra)
    lines += ["", "# TRAFFIC"]
    for port in (0, 1):
        for index, flow in enumerate(range(20 + 4 * port, 24 + 4 * port)):
            at = " at 20" if index == 0 else ""
            lines.append(f"traffic {port} length 500 vlan {flow} count 17 seed {600 + flow}{at}")
    lines += ["", "# GRANTS"]
    for channel in channels:
        grants = Grants(channel, lines)
        flows = (20 + 2 * channel.number, 21 + 2 * channel.number)
        for frame in range(channel.frame, channel.frame + 3):
            for index, iuc in enumerate(iucs):
                for profile in (0, 1):
                    first = index == 0 and profile == 0
                    grants.add(flows[profile], iuc, 16, frame=frame if first else None, start=0 if first else None,
                               profile=profile)
    write("profile_all_channels", lines)


def profile_activation_span():
    channel = Channel(0)
    lines = ["# Bank 1 maps IUC 10 with profile 1 to row 3 (256-QAM, pattern 0, long, medium and",
             "# short codes). Bank 0 maps it to row 14 (64-QAM, pattern 1, medium and short codes)",
             "# and is activated at frame 103. The grant on frames 102 and 103 is sent after the",
             "# ACTIVATE, so its first 24 minislots are summed on row 3 of bank 1 (24 x 48 x 8 =",
             "# 9,216 bits) and its last 24 on row 14 of bank 0 (24 x 44 x 6 = 6,336 bits), N",
             "# 15,552 with the codes of row 3: two mediums in frame 102, three shorts and one of",
             "# 4 bytes in frame 103, C 1,579. Grants of profile 1 wholly in frame 101 and wholly",
             "# in frame 104 read one row each, and profile 0 keeps row 10."]
    rows = [(10, 3, 8, 0, "lms 104 525 1170")]
    lines += setup([channel], [10], extra=profile_rows(channel, rows))
    after = channel.frame_start(channel.frame) + 5
    lines += ["", "# SHADOW BANK", f"loading 0 0 10 0-63 8 0 at {after:g}", "codes 0 0 10 lms 104 525 1170"]
    lines += [f"pilots 0 0 1 {cells}" for cells in PATTERN_ONE]
    lines += profile_rows(channel, [(10, 14, 6, 1, "ms 104 525 0")], bank=0)
    lines += [f"activate 0 103 at {after + 10:g}",
              "", "# TRAFFIC", "traffic 0 length 800 vlan 2 count 10 seed 611 at 20",
              "traffic 1 length 600 vlan 3 count 8 seed 612 at 20", "", "# GRANTS"]
    grants = Grants(channel, lines)
    grants.add(2, 10, 20, frame=100, start=0)
    grants.add(3, 10, 30, frame=101, start=0, profile=1)
    grants.add(2, 10, 20, frame=102, start=0, at=after + 20)
    grants.add(3, 10, 48, frame=102, start=40, at=after + 20.2, profile=1)
    grants.add(2, 10, 20, frame=104, start=0, at=after + 20.4)
    grants.add(3, 10, 30, frame=104, start=30, at=after + 20.6, profile=1)
    write("profile_activation_span", lines)


def dr2_5_row_missing():
    channel = Channel(0, minislots=32, frame=996)
    lines = ["# DR2-5. Bank 1 maps IUC 9 with profile 1 to row 2 and is active from frame 996.",
             "# Bank 0 gives the pair no row and is activated at frame 1,000. After that ACTIVATE",
             "# a grant of the pair on frames 998 to 1,001 must be refused with reason 7, one",
             "# ending at frame 999 accepted, one starting at frame 1,000 refused with reason 7,",
             "# and a profile 0 grant across frames 999 and 1,000 accepted."]
    rows = [(9, 2, 10, 0, "lms 104 525 1170")]
    lines += setup([channel], [9], extra=profile_rows(channel, rows))
    after = channel.frame_start(channel.frame) + 5
    lines += ["", "# SHADOW BANK", f"loading 0 0 9 0-31 6 0 at {after:g}", "codes 0 0 9 lms 104 525 1170",
              "loading 0 0 2 0-31 10 0", "codes 0 0 2 lms 104 525 1170", "rowmap 0 0 9 1 none",
              f"activate 0 1000 at {after + 10:g}",
              "", "# TRAFFIC", "traffic 0 length 900 vlan 4 count 8 seed 621 at 20",
              "traffic 1 length 500 vlan 7 count 8 seed 622 at 20", "", "# GRANTS"]
    grants = Grants(channel, lines)
    at = after + 20
    grants.add(4, 9, 128, frame=998, start=0, at=at, profile=1)
    grants.add(4, 9, 48, frame=998, start=0, at=at + 0.2, profile=1)
    grants.add(7, 9, 32, frame=999, start=16, at=at + 0.4)
    grants.add(4, 9, 8, frame=1000, start=16, at=at + 0.6, profile=1)
    grants.add(4, 9, 16, frame=1001, start=0, at=at + 0.8, profile=1)
    write("dr2_5_row_missing", lines)


def profile_bank_refusals():
    channel = Channel(0)
    lines = ["# Table and row map writes refused with reason 1: to the active bank 1 after frame",
             "# 100 has started, to bank 0 while its activation at frame 103 is pending, and to",
             "# bank 1 after frame 103 while the profile 1 grant on frames 102 to 105 still uses",
             "# it. Frame 105 holds a codeword's first bit, so the grant's last part is released",
             "# only at 825 us, and its deadline is 965 us. Bank 1 is written again after that.",
             "# Row map index 32 and table 5 are refused with reason 2 on the free bank."]
    rows = [(11, 4, 8, 0, "lms 104 525 1170")]
    lines += setup([channel], [11], extra=profile_rows(channel, rows))
    lines += ["", "# ACTIVE BANK",
              "rowmap 0 1 11 1 5 at 310", "loading 0 1 4 7 6 0", "codes 0 1 4 ms 104 525 0",
              "", "# SHADOW BANK AND ACTIVATION", "loading 0 0 11 0-63 8 0 at 312",
              "codes 0 0 11 lms 104 525 1170"]
    lines += profile_rows(channel, [(11, 6, 6, 0, "ms 104 525 0")], bank=0)
    lines += ["activate 0 103 at 320",
              "", "# PENDING ACTIVATION",
              "rowmap 0 0 11 1 7 at 330", "table 0 0 3 6 0x1", "loading 0 0 6 0-3 4 0",
              "rowmap 0 1 11 1 5",
              "", "# BANK 1 STILL USED",
              "rowmap 0 1 11 1 5 at 760", "loading 0 1 4 0-1 6 0", "codes 0 1 4 s 104 0 0",
              "", "# BANK 1 FREE AGAIN",
              "rowmap 0 1 11 1 5 at 1000", "loading 0 1 5 0-63 6 0", "codes 0 1 5 s 104 0 0",
              "", "# ROW MAP INDEX PAST THE TABLE AND A TABLE PAST THE ROW MAP, REASON 2",
              "table 0 1 4 32 0x12 at 1005", "table 0 1 5 0 0",
              "", "# TRAFFIC", "traffic 0 length 1000 vlan 2 count 12 seed 631 at 20",
              "", "# GRANTS"]
    grants = Grants(channel, lines)
    grants.add(2, 11, 30, frame=101, start=0, profile=1)
    grants.add(2, 11, 190, frame=102, start=40, at=340, profile=1)
    write("profile_bank_refusals", lines)


def bank_backlog(channel, lines, backlog, first_frame, traffic_frames, heading):
    """Shadow bank 0 at 256-QAM, traffic on flow 2 and a backlog of two-minislot grants."""
    lines += setup([channel], [11])
    after = channel.frame_start(channel.frame) + 5
    lines += ["", "# SHADOW BANK",
              f"loading 0 0 11 0-63 8 0 at {after:g}",
              "codes 0 0 11 lms 104 525 1170",
              "", "# TRAFFIC",
              f"traffic 0 length 900 vlan 2 count {traffic_frames} seed 641 at 20",
              "", heading]
    grants = Grants(channel, lines)
    at = after + 15
    for index in range(backlog):
        grants.add(2, 11, 2, frame=first_frame if index == 0 else None, start=0 if index == 0 else None,
                   at=at + 0.2 * index)
    return grants, at


def bank_queued_activation():
    channel = Channel(0)
    lines = ["# Channel 0 holds a backlog of 32 two-minislot grants for frame 104. Their parts",
             "# wait for their release at 690 us, so the pipeline stops after 28 of them and the",
             "# rest wait in the grant FIFO with grant 0x0120 (frames 105 and 106) and grant",
             "# 0x0121 (frame 108) behind them. While these are queued, ACTIVATE 106 (inside",
             "# 0x0120) and ACTIVATE 107 (before 0x0121) are refused and ACTIVATE 109 is taken.",
             "# Bank 1 loads IUC 11 at 1024-QAM and bank 0 at 256-QAM, so the queued grants",
             "# show their bank: on bank 1 0x0120 has N 30,720 and C 3,285 (24,576 bits on bank",
             "# 0) and 0x0121 N 7,680 and C 777 (6,144 bits). Once 0x2008 shows bank 0 active",
             "# at frame 109, the host rewrites bank 1 at once: IUC 11 moves to row 3 at",
             "# 4096-QAM with short codes and row 11 drops to 64-QAM. Bank 1 is activated again",
             "# at frame 113. Grant 0x0123 sums 9,216 bits in frame 112 on bank 0 and 13,824 in",
             "# frame 113 on the new row 3, C 2,507 with bank 0's codes, and 0x0124 in frame",
             "# 114 N 4,608 and C 420 in four shorts."]
    grants, at = bank_backlog(channel, lines, 32, 104, 12, "# BACKLOG AND QUEUED GRANTS")
    grants.add(2, 11, 64, frame=105, start=32, at=at + 6.4)
    grants.add(2, 11, 16, frame=108, start=0, at=at + 6.6)
    lines += ["", "# ACTIVATIONS AGAINST THE QUEUED GRANTS",
              f"activate 0 106 at {at + 10:g}",
              f"activate 0 107 at {at + 11:g}",
              f"activate 0 109 at {at + 12:g}",
              f"check 0x2007 109 at {at + 13:g}",
              "check 0x2008 0x3 mask 0x3",
              f"rowmap 0 1 11 0 3 at {at + 14:g}",
              "loading 0 0 11 0 6 0"]
    switch = channel.frame_start(109)
    lines += ["", "# OLD BANK REWRITTEN AS SOON AS IT IS FREE",
              f"check 0x2008 0x3 mask 0x3 at {switch - 5:g}",
              f"check 0x2008 0x0 mask 0x3 at {switch + 1:g}",
              f"loading 0 1 11 0-63 6 0 at {switch + 2:g}",
              "loading 0 1 3 0-63 12 0",
              "codes 0 1 3 s 104 0 0",
              "rowmap 0 1 11 0 3",
              "", "# BANK 0, THEN THE REWRITTEN BANK 1 FROM FRAME 113"]
    grants.add(2, 11, 20, frame=111, start=0, at=switch + 10)
    lines.append(f"activate 0 113 at {switch + 15:g}")
    grants.add(2, 11, 48, frame=112, start=40, at=switch + 16)
    grants.add(2, 11, 8, frame=114, start=0, at=switch + 16.2)
    write("bank_queued_activation", lines)


def bank_late_queue_activation():
    channel = Channel(0)
    lines = ["# Channel 0 holds a backlog of 128 two-minislot grants for frames 103 to 106,",
             "# with grant 0x0180 on frames 107 and 108 behind it, and ACTIVATE 109 is taken",
             "# while 0x0180 is queued. The host keeps the link training from 540 us to 1,600 us",
             "# by writing the retrain bit every 20 us, so the backlog backs up into the grant",
             "# FIFO and 0x0170 to 0x0180 are still there when frame 109 starts at 1,515 us. The",
             "# host writes bank 1 at 1,520 us, once 0x2008 shows bank 0 active, and again",
             "# later. Bank 1 must stay locked until 0x0180 has left the link, and the queued",
             "# grants must still be summed on bank 1 (1024-QAM): C 85 for each two-minislot",
             "# grant (61 on bank 0) and N 30,720 and C 3,285 for 0x0180 (24,576 bits on bank 0).",
             "# The case fails by construction, because every codeword is late and the model",
             "# holds a bank only until the deadline of its grants' last parts, so it accepts",
             "# the write at 1,520 us that the design refuses."]
    grants, at = bank_backlog(channel, lines, 128, 103, 30, "# BACKLOG AND QUEUED GRANT")
    grants.add(2, 11, 64, frame=107, start=32, at=at + 25.6)
    switch = channel.frame_start(109)
    lines += ["", "# ACTIVATION WHILE 0x0180 IS QUEUED",
              f"activate 0 109 at {at + 30:g}",
              "", "# LINK HELD IN TRAINING"]
    lines += [f"register 0x9000 1 at {time}" for time in range(540, 1600, 20)]
    lines += ["", "# OLD BANK WRITTEN AS SOON AS BANK 0 IS ACTIVE",
              f"check 0x2008 0x0 mask 0x3 at {switch + 1:g}"]
    for time in (switch + 5, 1700, 1900, 2100):
        lines += [f"loading 0 1 11 0 6 0 at {time:g}"]
    write("bank_late_queue_activation", lines)

def profile_seen():
    channels = [Channel(0, minislots=64, start=300), Channel(1, minislots=64, start=310)]
    lines = ["# The profile bit must reach the far end in every link packet, the host in every",
             "# GRANT_REFUSED and the trace in every plan record. Both channels send grants of",
             "# both profiles with tags up to 0x7FFF, so the tag field runs to 0xFFFF. Two",
             "# profile 1 grants are refused, one with reason 7 (IUC 12 has no row for it) and",
             "# one with reason 2."]
    extra = []
    for channel in channels:
        extra += second_profile(channel, [13])
    lines += setup(channels, [12, 13], extra=extra)
    lines += ["", "# TRACE", "trace start stop at 10", "readback 512 every 20 at 12",
              "", "# TRAFFIC", "traffic 0 length 600 vlan 8 count 12 seed 641 at 20",
              "traffic 1 length 300 vlan 9 count 20 seed 642 at 20", "", "# GRANTS"]
    for channel, flows in zip(channels, ((8, 9), (9, 8))):
        grants = Grants(channel, lines, tags=(0x7FFC, 0x8000))
        for frame in range(channel.frame, channel.frame + 3):
            grants.add(flows[0], 13, 12, frame=frame, start=0)
            grants.add(flows[1], 13, 20, profile=1)
            grants.add(flows[0], 12, 12, profile=0)
            grants.add(flows[1], 13, 16, profile=1)
    lines += [f"grant 0 flow 8 iuc 12 start 0 length 4 frame 103 tag 0x7FF0 profile 1 at {channels[0].release(103) - 40:.3f}",
              f"grant 1 flow 9 iuc 13 start 64 length 4 frame 103 tag 0x7FF1 profile 1 at {channels[1].release(103) - 40:.3f}"]
    write("profile_seen", lines)


# FLOW CONTROL, MDIO AND FLASH
# The queue's low-free and resume marks are set well above their reset values
# and the flow's block limit just above the low-free mark, so a station that
# ignores PAUSE runs into the limit within a few frames, while one that
# honours it loses nothing.
QUEUE_EMPTY_FREE = 1984


def pause_marks(used, resume_used, limits):
    lines = [f"register 0x1005 {QUEUE_EMPTY_FREE - used}", f"register 0x1006 {QUEUE_EMPTY_FREE - resume_used}"]
    lines += [f"flow_limit {flow} {blocks}" for flow, blocks in limits]
    return lines


def draining_grants(channel, lines, flow, slow_frames, fast_frames, slow=96):
    grants = Grants(channel, lines)
    for index in range(slow_frames + fast_frames):
        grants.add(flow, 13, slow if index < slow_frames else 256, frame=channel.frame + index, start=0)


def pause_overload(name, quanta, clock_loss):
    channel = Channel(0, minislots=256, start=300)
    lines = ["# Port 0 runs at line rate into flow 3, which the grants drain at 0.4 Gb/s for five",
             "# frames and then at 1.1 Gb/s. PAUSE must hold the station before the flow reaches its",
             "# limit and release it once the queue has drained, and no frame may be lost."]
    if clock_loss:
        lines.append("# Port 1 loses RXC first, so it must send no PAUSE while its receive domain is in reset.")
    lines += setup([channel], [13])
    lines += ["", "# FLOW CONTROL"]
    lines += pause_marks(240, 120, [(3, 400)])
    lines += [f"register 0x8010 0x{quanta:04X}0001", f"register 0x8020 0x{quanta:04X}0001"]
    lines += ["", "# TRAFFIC", "traffic 0 length 1518 vlan 3 count 70 seed 201 at 20",
              "traffic 1 length 300 vlan 5 count 10 gap 2000 seed 202 at 20"]
    if clock_loss:
        lines += ["", "# EVENTS", "rxc 1 stop at 100.3"]
    lines += ["", "# GRANTS"]
    draining_grants(channel, lines, 3, 5, 9)
    Grants(channel, lines).add(5, 13, 80, frame=channel.frame + 14, start=0)
    write(name, lines)


def pause_both_ports():
    channels = [Channel(0, minislots=256, start=300), Channel(1, minislots=256, start=310)]
    lines = ["# Both ports at line rate into flows 3 and 4, drained slowly and then fast. The",
             "# pause time is 131 us, so the ports must refresh PAUSE every 65.5 us while the queue",
             "# stays below its resume mark, and neither station may lose a frame."]
    lines += setup(channels, [13])
    lines += ["", "# FLOW CONTROL"]
    lines += pause_marks(400, 200, [(3, 400), (4, 400)])
    lines += ["register 0x8010 0x01000001", "register 0x8020 0x01000001"]
    lines += ["", "# TRAFFIC", "traffic 0 length 1518 vlan 3 count 50 seed 211 at 20",
              "traffic 1 length 1518 vlan 4 count 50 seed 212 at 20", "", "# GRANTS"]
    for channel, flow in zip(channels, (3, 4)):
        draining_grants(channel, lines, flow, 5, 8)
    write("pause_both_ports", lines)


def pause_reset_marks():
    channels = [Channel(0, minislots=256, start=300), Channel(1, minislots=256, start=310)]
    lines = ["# Both ports at line rate with the marks and flow limits at their reset values, so",
             "# the queue fills to its low-free mark of 224 blocks and no frame may be lost."]
    lines += setup(channels, [13])
    lines += ["", "# FLOW CONTROL", "register 0x8010 0xFFFF0001", "register 0x8020 0xFFFF0001"]
    lines += ["", "# TRAFFIC", "traffic 0 length 1518 vlan 3 count 120 seed 231 at 20",
              "traffic 1 length 1518 vlan 4 count 120 seed 232 at 20", "", "# GRANTS"]
    for channel, flow in zip(channels, (3, 4)):
        draining_grants(channel, lines, flow, 8, 14)
    write("pause_reset_marks", lines)


def mdio_registers():
    lines = ["# Both PHYs on the shared bus: identifiers, a write read back, a missing address,",
             "# a PHY held in reset, and the link poll following PHY 1's link down and up.",
             "# The model's PHYs sit at addresses 1 and 2."]
    lines += ["", "# REGISTERS",
              "mdio read 1 2 expect 0x0A0B at 10",
              "mdio read 1 3 expect 0x5C01",
              "mdio read 2 3 expect 0x5C02",
              "mdio read 1 1 expect 0x796D",
              "mdio write 1 4 0x01E1",
              "mdio read 1 4 expect 0x01E1",
              "mdio write 2 0 0x0140",
              "mdio read 2 0 expect 0x0140",
              "mdio read 5 1 none",
              "", "# PHY RESET",
              "register 0x8032 2 at 400",
              "mdio read 2 0 none at 410",
              "register 0x8032 0 at 440",
              "mdio read 2 0 expect 0x1140 at 450",
              "mdio read 1 4 expect 0x01E1",
              "", "# LINK POLL",
              "register 0x8033 0x00020101 at 500",
              "check 0x8034 0x80000003 mask 0x80000003 at 700",
              "phy 1 link down at 800",
              "check 0x8034 0x80000001 mask 0x80000003 at 2000",
              "phy 1 link up at 2100",
              "check 0x8034 0x80000003 mask 0x80000003 at 4300",
              "mdio read 2 1 expect 0x796D at 4310",
              "end 4400"]
    write("mdio_registers", lines)


def flash_page():
    lines = ["# Read ID, erase two sectors, program a page and a wrapping part page, read back",
             "# with status polling. Run with a short busy time in the short set."]
    lines += ["", "# FLASH",
              "flash id at 10",
              "flash status",
              "flash erase 0x010000",
              "flash read 0x010000 16",
              "flash program 0x010000 256 seed 301",
              "flash read 0x010000 512",
              "flash erase 0x011000",
              "flash program 0x0110F0 32 seed 302",
              "flash read 0x011000 256",
              "flash wren",
              "flash wrdi",
              "flash status",
              "end 1500"]
    write("flash_page", lines)


def flash_busy_full():
    lines = ["# One sector erase and one page program at the full busy times of the flash class."]
    lines += ["", "# FLASH",
              "flash id at 10",
              "flash erase 0x030000",
              "flash program 0x030000 256 seed 321",
              "flash read 0x030000 256",
              "end 47500"]
    write("flash_busy_full", lines)


def usb_reset_flash():
    lines = ["# A usb reset lands inside a 512-byte flash read. It starts 1024 usb_clk cycles",
             "# (17.07 us) after the bridge reads the read command and lasts about 1 us, so a",
             "# read ID sent 17.6 us after the read waits in the chip and is taken in the first",
             "# cycles after the reset."]
    lines += ["", "# FLASH",
              "flash program 0x020000 64 seed 311 at 10",
              "reset usb at 60",
              "flash read 0x020000 512 nowait",
              "flash id after 17.6",
              "flash read 0x020000 64",
              "check 0x0002 0 mask 0x20 at 250",
              "end 300"]
    write("usb_reset_flash", lines)


def eth_reset_traffic():
    channel = Channel(0, minislots=256, start=300)
    lines = ["# The eth domain is reset while port 0 is paused and an MDIO read is under way.",
             "# Transmit and MDIO registers are read through the reset, the host sets PAUSE and",
             "# the link poll up again, and the next MDIO read must be answered."]
    lines += setup([channel], [13])
    lines += ["", "# FLOW CONTROL"]
    lines += pause_marks(240, 120, [(3, 400)])
    lines += ["register 0x8010 0x04000001", "register 0x8033 0x00020101 at 30",
              "", "# TRAFFIC", "traffic 0 length 1518 vlan 3 count 80 seed 221 at 20",
              "", "# RESET",
              "mdio read 1 2 expect 0x0A0B at 392",
              "reset eth for 10 at 400",
              "register 0x8010 0x04000001 at 411",
              "register 0x8033 0x00020101",
              "check 0x8011 0x0200 at 412",
              "check 0x8012 0x00000001",
              "mdio read 1 3 expect 0x5C01 at 413",
              "", "# GRANTS"]
    draining_grants(channel, lines, 3, 5, 9)
    write("eth_reset_traffic", lines)


# TRACE
def trace_load(name, frames, comment, trace, readback="readback 512", pattern=((2, 85),), channels=4,
               flows_per_port=2, events=(), expect=(), idle_frames=(), traffic_frames=None, tags=None, symbols=6,
               offset=7.0, delay=0.0, pace=False):
    """Four channels at full grant load with the trace running. `pattern` gives
    (minislots, grants) pairs that repeat across each frame. Frames in
    `idle_frames` get no grants."""
    channels = [Channel(number, symbols=symbols, minislots=256, start=400 + delay + offset * number)
                for number in range(channels)]
    lines = [f"# {line}" for line in comment]
    lines += setup(channels, [13])
    lines += list(expect)
    end = channels[0].frame_start(channels[0].frame + (frames if traffic_frames is None else traffic_frames) - 1)
    lines += ["", "# TRACE"] + [f"{line} at 10" for line in trace]
    paced = paced_readback(pattern, len(channels), channels[0].period)
    if pace and (readback == "readback 512" or (readback.startswith("readback 512 every ") and
                                                float(readback.split()[3]) < float(paced.split()[3]))):
        readback = paced
    lines += [later(readback, delay) if " at " in readback else f"{readback} at 12"]
    lines += ["", "# TRAFFIC"]
    begin = 20 + delay
    frames_per_port = int((end - begin) / 12.304)
    for port in (0, 1):
        for round_ in range(frames_per_port // 4):
            at = f" at {begin:g}" if round_ == 0 else ""
            for flow in (10 + 2 * port, 11 + 2 * port):
                lines.append(f"traffic {port} length 1518 vlan {flow} count 2 seed {1000 * port + 2 * round_ + flow}{at}")
                at = ""
    if events:
        lines += ["", "# EVENTS"] + [later(event, delay) for event in events]
    lines += ["", "# GRANTS"]
    # A frame's grants are spread evenly over the frame period before their
    # release, so the four channels together ask the bridge for no more than
    # the grant rate itself (31.4 MB/s at the smallest parts).
    per_frame = sum(count for _, count in pattern)
    for channel in channels:
        grants = Grants(channel, lines, tags=tags)
        for frame in range(channel.frame, channel.frame + frames):
            if frame - channel.frame in idle_frames:
                continue
            first = True
            sent = 0
            for minislots, count in pattern:
                for index in range(count):
                    at = channel.release(frame) - 20.0 - channel.period * (1 - sent / per_frame)
                    sent += 1
                    if first:
                        grants.add(10 + channel.number, 13, minislots, frame=frame, start=0, at=at)
                        first = False
                    else:
                        grants.add(10 + channel.number, 13, minislots, gap=1 if index % 2 else 0, at=at)
    write(name, lines)


# Parts of 105 bytes (2 minislots) and 37 bytes (1 minislot) at 4096-QAM, 9 to
# 7, give a mean part of 75.25 bytes. Seven rounds and a half fill 185 of a
# frame's 256 minislots, 8,879 bytes per channel and frame, 2.10 Gb/s on four
# channels of 135 us frames.
SMALLEST = ((2, 5), (1, 4), (2, 4), (1, 3)) * 7 + ((2, 5), (1, 3))

# The tables of four channels (8.3 KB) take 236 us at the bridge's 35 MB/s.
# A case whose grants run near the bridge's rate starts its first frame 150 us
# later than the FIFO's own rate allowed, so that its grants follow the tables
# instead of queueing behind them, and reads back only what the bridge has
# left. Event times move with the start.
TABLE_DELAY = 150.0


def later(line, delay):
    return re.sub(r" at (\d+(\.\d+)?)", lambda found: f" at {float(found.group(1)) + delay:g}", line)


# The specification budgets the bridge at 35 MB/s for both directions. A
# TRACE_DATA burst holds the grants behind it, and they catch up only at what
# the bridge has spare, so the host reads 512 bytes no more often than 90% of
# the bytes left by the grants (9 each) and polls (11 each) allow.
BRIDGE_BYTES_PER_US = 35.0


def paced_readback(pattern, channels=4, period=135.0, poll_every=0.0):
    grants = channels * sum(count for _, count in pattern) * 9 / period
    polls = 11 / poll_every if poll_every else 0.0
    return f"readback 512 every {(512 + 6) / (0.9 * (BRIDGE_BYTES_PER_US - grants - polls)):.0f}"


def trace_cases():
    trace_load("trace_full_load", 2,
               ["DR-5: four channels at 2.1 Gb/s of grant capacity in 105-byte parts, the trace in",
                "stop mode over the whole ring and read back continuously. No part may be lost."],
               ["trace start stop"], delay=TABLE_DELAY, pace=True)
    trace_load("trace_stop_loss", 3,
               ["DR-5: a ring of 16 chunks in stop mode. The host stops reading for 150 us while",
                "the parts of frame 101 arrive, the ring and the chunk buffer fill and parts are",
                "lost; once reading resumes the parts of frame 102 carry loss records that say how",
                "many were lost and where they began, and nothing unread may be overwritten."],
               ["trace ring 16", "trace start stop"], pattern=((4, 20),), channels=2,
               events=("readback off at 300", "readback 512 at 450"), expect=("expect loss",))
    trace_load("trace_interleaved", 2,
               ["R-6: parts of 37 to 1,800 bytes on four channels whose frames start 7 us apart,",
                "so earliest deadline first interleaves them. Each channel's stream is decoded",
                "on its own."],
               ["trace start stop"], pattern=((1, 6), (3, 6), (14, 2), (2, 10)))
    trace_load("trace_overwrite_lap", 2,
               ["R-6: overwrite mode on a ring of 8 chunks read slowly. The writer laps the read",
                "pointer, and the host finds its place again from the next chunk header."],
               ["trace ring 8", "trace start overwrite"], readback="readback 512 every 30",
               pattern=((4, 20),), channels=2, expect=("expect laps",))
    trace_load("trace_smallest_parts", 2,
               ["S-1: parts of 75.25 bytes on average at 2.1 Gb/s, the smallest that the bridge",
                "can carry at full load, with the trace read back every 50 us. No part may be lost."],
               ["trace start stop"], readback="readback 512 every 50", pattern=SMALLEST, delay=TABLE_DELAY, pace=True)
    trace_load("trace_readback_grant_rate", 2,
               ["DR-8: grants at the bridge's highest rate (75-byte parts at 2.1 Gb/s) while the",
                "host reads the trace back with what the bridge has left, so the bridge runs at",
                "its 35 MB/s. No grant may be refused or late."],
               ["trace start stop"], pattern=SMALLEST, expect=("expect bridge_full",), delay=TABLE_DELAY, pace=True)
    trace_load("trace_eth_reset", 5,
               ["The eth domain is reset alone while the trace and the SDRAM are busy. Register",
                "reads and TRACE_READs run through the reset, the first ones after it must be",
                "served, and capture is enabled again once the SDRAM is back."],
               ["trace start stop"], pattern=((4, 20),), channels=2,
               events=("reset eth for 10 at 520.1", "trace start stop at 700"), expect=("expect loss",))
    trace_load("trace_flush_bit", 2,
               ["The flush bit while capture runs, between the parts of frames 100 and 101. Each",
                "channel's open chunk is written zero-filled, and frame 101's first record starts",
                "the channel's next chunk. The gap between frames is far below the idle flush."],
               ["trace start stop"], pattern=((4, 20),), channels=2,
               events=("trace flush at 330",), expect=("expect fills 1",))
    trace_load("trace_idle_flush", 13,
               ["Frames of 157.5 us. Frames 100 and 101, 105 and 106, and 111 and 112 carry grants.",
                "The channels idle for about 600 us after frame 101, less than the 32,768 core_clk",
                "cycles (655 us) after which an open chunk is written zero-filled, and for about",
                "750 us after frame 106, which closes each channel's chunk once. The 130 us gaps",
                "between two frames with grants close nothing."],
               ["trace start stop"], pattern=((4, 20),), channels=2, idle_frames=(2, 3, 4, 7, 8, 9, 10),
               expect=("expect fills 1",), traffic_frames=2, symbols=7)
    trace_load("trace_registers", 3,
               ["Trace registers while capture runs: a ring size write and two bad read pointers",
                "are refused (status 4), and the host moves its read pointer two chunks on, which",
                "the decoder crosses at the next chunk header."],
               ["trace start stop"], pattern=((4, 20),), channels=2,
               events=("register 0xB001 64 at 100", "register 0xB003 12", "register 0xB003 67108864",
                       "readback off at 300", "trace skip 2 at 340", "readback 512 at 341"))
    trace_load("trace_zero_fill", 5,
               ["Parts of about 11,600 bytes (23 chunks) into a 4-chunk ring in stop mode with",
                "the host not reading until 340 us. The part of frame 100 is admitted into an",
                "empty ring, fills it and the 16-chunk buffer, and its rest is written as zero",
                "words. Later parts are dropped until the host has read enough, and the loss record",
                "before the first part admitted again names the cut part and counts the dropped ones."],
               ["trace ring 4", "trace start stop"], readback="readback 512 at 340", pattern=((180, 1),),
               channels=1, expect=("expect loss",), traffic_frames=1)
    trace_load("trace_loss_records", 3,
               ["DR-5: an 8-chunk ring in stop mode read slowly while four channels send parts of",
                "one to four minislots, so nearly every captured part follows a loss record. Loss records",
                "and the parts behind them land at every position in a chunk, chunk ends included,",
                "where the header must point at the part's record."],
               ["trace ring 8", "trace start stop"], readback="readback 512 every 20",
               pattern=((4, 10), (1, 10), (3, 10)), expect=("expect loss",), delay=TABLE_DELAY, pace=True)
    trace_load("trace_large_parts", 3,
               ["DR-5: four channels at full grant load in parts of 90 minislots (up to 5.7 KB,",
                "11.4 chunks), interleaved by earliest deadline first, the trace in stop mode",
                "over the whole ring and read back continuously. No part may be lost."],
               ["trace start stop"], pattern=((90, 2),), delay=TABLE_DELAY, pace=True)
    trace_load("trace_tag_wrap", 3,
               ["Grant tags run from 0x7FC0 through 0x7FFF to 0x003F and start again, so every",
                "channel reuses each tag a frame later, as a long run does once its 15-bit tags",
                "wrap. Each part must be matched to its own grant's codewords."],
               ["trace start stop"], tags=(0x7FC0, 128), delay=TABLE_DELAY, pace=True)
    trace_load("trace_overwrite_interleaved", 3,
               ["A ring of 16 chunks read slowly while four channels send parts of 37 to 1,800",
                "bytes. Frame 100 fills the ring in stop mode, so parts are lost behind loss",
                "records. Capture then turns to overwrite mode, and the writer laps the read pointer",
                "again and again. Every stretch read back between two laps is compared chunk for",
                "chunk from the record at which the host found its place."],
               ["trace ring 16", "trace start stop"], readback="readback 512 every 25",
               pattern=((1, 6), (3, 6), (14, 2), (2, 10)), events=("trace mode overwrite at 330",),
               expect=("expect loss", "expect laps"))
    for mode in ("stop", "overwrite"):
        trace_pointer_ahead(mode)
        trace_eth_reset_ring(mode)
        trace_ring_order(mode)
        trace_lap_read(mode)
        trace_pointer_lapped(mode)
    trace_load("trace_core_reset_buffer", 7,
               ["A core reset for 10 us in the middle of frame 101's burst of 340 parts of 105 bytes,",
                "while the link scheduler's trace buffer holds about one word for each part it has",
                "sent, some 150 words. Parts whose records the chunk builder has begun are finished",
                "with zero words and named by the next loss record of their channel. Parts that have",
                "left codewords on the link but whose records the reset caught in the trace buffer",
                "leave no trace and no count, and neither do the parts not yet started. Capture goes",
                "on, and the grants start again with frame 105 once the host has set the core up.",
                "The host stops its read-back from just before the reset until 70 us before frame",
                "105's first grants, because the tables take 236 us of the bridge after the reset",
                "and a paced read-back would hold them past those grants."],
               ["trace start stop"], readback="readback 512 every 40", idle_frames=(2, 3, 4),
               events=("readback off at 430", "reset core for 10 at 435.1",
                       paced_readback(((2, 85),)) + " at 700"),
               expect=("expect loss",), delay=TABLE_DELAY, pace=True)
    trace_load("trace_reset", 3,
               ["The trace domain is reset alone for 10 us while frame 101's parts are on the link.",
                "The packer goes on, so every frame must be rebuilt and every packet counted. The",
                "trace registers return to their reset values (the ring of 64 chunks to 131,072),",
                "reads queued behind the release reach them in its first cycles, and capture",
                "enabled again captures frame 102 whole. The host stops its read-back from 385 us",
                "to 421 us, so that no TRACE_DATA holds the bridge while the release is sent."],
               ["trace ring 64", "trace start stop"], pattern=((4, 20),), channels=2,
               events=("readback off at 385", "reset trace for 10 at 395.1", "check 0xB004 0 at 407",
                       "check 0xB005 0", "check 0xB000 0", "check 0xB007 0x1 mask 0x7", "check 0xB002 0",
                       "check 0xB008 0", "trace start stop at 420", "readback 512 at 421"))


def trace_pointer_ahead(mode):
    name = f"trace_pointer_ahead_{mode}"
    trace_load(name, 6,
               [f"A read pointer past the write pointer in {mode} mode. A first capture writes",
                "frames 100 and 101 into a ring of 16 chunks and is read back whole, and frames 102",
                "and 103 pass while capture is off. Capture is enabled again, and while frame 104's",
                "parts are written the host, which has stopped reading, writes its read pointer",
                "four chunks past the write pointer, into chunks that still hold the first capture.",
                "The write must be refused, and no word older than the second enable may be read",
                "back."],
               ["trace ring 16", "trace start stop"], pattern=((4, 8),), channels=2, traffic_frames=2,
               events=("trace off at 450", f"trace start {mode} at 700", "readback off at 700",
                       "trace ahead 4 at 797", "readback 512 at 800"))


def trace_eth_reset_ring(mode):
    name = f"trace_eth_reset_{mode}"
    overwrite = mode == "overwrite"
    check = 3 if overwrite else 1
    trace_load(name, 5,
               [f"The eth domain is reset for 10 us in {mode} mode while frame 101's parts are on the",
                f"link and the ring of {8 if overwrite else 16} chunks holds chunks that the host has not read. The reset",
                "ends the ring: both pointers return to 0, capture stays enabled and every stream",
                "starts afresh, and each channel's next part follows a loss record that names the",
                "part cut off by the reset and the parts lost while the SDRAM starts again. The",
                "host reads without pause from just before the reset, so its TRACE_READs meet it,",
                "and nothing written before the reset may be read after it."],
               [f"trace ring {8 if overwrite else 16}", f"trace start {mode}"], readback="readback 512 every 30",
               pattern=((4, 20),), channels=2,
               events=("readback 512 at 380", "reset eth for 10 at 395.1",
                       f"check 0xB000 {check} mask 3 at 410", "check 0xB002 0", "check 0xB003 0",
                       "check 0xB007 0x4 mask 0x7", "check 0xB008 1", f"check 0xB000 {check} mask 3 at 700"),
               expect=("expect loss",) + (("expect laps",) if overwrite else ()))


def trace_ring_order(mode):
    name = f"trace_ring_order_{mode}"
    if mode == "overwrite":
        comment = ["A ring of 4 chunks in overwrite mode while four channels send 105-byte parts at",
                   "full grant load, so a chunk closes on one channel or another every 2 us or so. The",
                   "host reads whole chunks as often as the bridge leaves room, so the writer laps it",
                   "and the chunk that a read asks for is the next one handed over. The read must",
                   "return the old chunk whole, the chunks read back must follow the ring's order and",
                   "the laps must be counted."]
        trace_load(name, 2, comment, ["trace ring 4", "trace start overwrite"], expect=("expect laps",),
                   delay=TABLE_DELAY, pace=True)
        return
    comment = ["A ring of 4 chunks in stop mode. Two channels whose frames of 270 us start 135 us",
               "apart send one part of 20 minislots (about 2.9 KB, 6 chunks) a frame each, so each",
               "part fills the ring and its last chunks wait in the chunk buffer, and the chunks",
               "close on the two channels in turn. The host reads whole chunks without pause, and",
               "each read frees the ring chunk that the ring hands over next. The read must be",
               "served before that chunk's write, no word may be written again before it has been",
               "read, and no part may be lost, because the host drains the ring between parts."]
    trace_load(name, 4, comment, ["trace ring 4", "trace start stop"], readback="readback 512",
               pattern=((20, 1),), channels=2, traffic_frames=1, symbols=12, offset=135.0)


def trace_lap_read(mode):
    name = f"trace_lap_read_{mode}"
    overwrite = mode == "overwrite"
    comment = [f"An 8-chunk ring in {mode} mode. Four channels send parts of 37 to 825 bytes in",
               "frames 100, 102 and 104, about 35 chunks a frame, and the frames between carry no",
               "grants. The host reads whole chunks, 18 us each."]
    if overwrite:
        comment += ["It stops from just before each frame's release until its chunks are written, so",
                    "the writer laps the read pointer about 27 times a frame. Then it reads the eight",
                    "chunks that the ring holds, whole, before the next frame. The first of them",
                    "follows a gap in its channel's counts, and its first record offset, like that",
                    "of every chunk read back, must equal the one of the chunk written with that",
                    "count, from which the host finds its place."]
        events = ("readback off at 240", "readback 512 at 320", "readback off at 510", "readback 512 at 590",
                  "readback off at 780", "readback 512 at 860")
    else:
        comment += ["It reads without pause, slower than a frame's chunks arrive, so the writer",
                    "fills the ring, parts are lost behind loss records, and the writer goes round",
                    "the ring again as the host frees chunks. Every chunk written is read back whole",
                    "and nothing unread may be overwritten."]
        events = ()
    trace_load(name, 5, comment, ["trace ring 8", f"trace start {mode}"],
               pattern=((1, 6), (3, 6), (14, 2), (2, 10)), idle_frames=(1, 3), traffic_frames=2, events=events,
               expect=("expect laps",) if overwrite else ("expect loss",))


def trace_pointer_lapped(mode):
    name = f"trace_pointer_lapped_{mode}"
    overwrite = mode == "overwrite"
    # The write pointer is at ring chunk 4 in stop mode and 6 in overwrite
    # mode when the host moves, so both moves land on ring chunk 7, past the
    # write pointer's index, where only the writer's first pass makes the
    # write legal.
    ahead = 1 if overwrite else 3
    unread = 8 - ahead
    comment = [f"A read pointer past the write pointer after the writer's first pass, in {mode} mode.",
               f"Frames 100 and 101 write {14 if overwrite else 12} chunks into a ring of 8, which the host reads",
               "without pause, and frame 102 carries no grants. At 590 us, with nothing left to read",
               f"and the writer idle, the host writes its read pointer {ahead} chunk{'s' if ahead > 1 else ''} past the write",
               "pointer, to ring chunk 7. That chunk holds older records of the same capture, so the",
               f"write is taken and the {unread} chunks from it round to the write pointer count as unread.",
               "The host reads them again until 640 us, about three of them, which must equal the",
               "chunks written with their counts, and then stops until 760 us while frame 103's",
               "parts arrive."]
    if overwrite:
        comment += ["The writer goes on past the read pointer and laps it at each chunk it overwrites",
                    "before the host reads."]
    else:
        comment += ["The first chunk read after the move must come from ring chunk 7. The writer",
                    "stops before the read pointer's chunk, so frame 103's parts are lost behind loss",
                    "records, and no word of the chunks still unread may be written again before a",
                    "READ has taken it."]
    trace_load(name, 5, comment, ["trace ring 8", f"trace start {mode}"], pattern=((4, 8),), channels=2,
               traffic_frames=2, idle_frames=(2,),
               events=("readback off at 585", f"trace ahead {ahead} at 590", "readback 512 at 592",
                       "readback off at 640", "readback 512 at 760"),
               expect=("expect laps",) if overwrite else ("expect loss",))


# HOST RULES
def reorder_bound_breach():
    channels = [Channel(0, symbols=36, minislots=256, start=1460, extra_window=340)]
    channels += [Channel(number, minislots=256, start=410 + 45 * number) for number in (1, 2, 3)]
    lines = ["# The host breaks the reorder bound. Channel 0's whole frame of flow 9, 59 codewords of",
             "# pad and 265 us on the link, is released at 300 us with a window of 1,150 us. Channels 1",
             "# to 3 release 128 parts of the flow every 135 us from 305 us on, 45 us apart, which keep",
             "# the link busy with earlier deadlines, so the long segment (sequence 0) is still being",
             "# sent when the small ones reach sequence 2,304. Sequence 2,048 is the last part of",
             "# channel 1's frame 105, then come channel 2's and channel 3's parts of frame 105. Each",
             "# is counted on its own channel, and the far end drops sequences 2,048 on as behind the",
             "# missing 0."]
    lines += setup(channels, [13])
    lines += ["expect misorder", "", "# GRANTS"]
    Grants(channels[0], lines).add(9, 13, 256, frame=100, start=0, at=250)
    for channel in channels[1:]:
        grants = Grants(channel, lines)
        for frame in range(channel.frame, channel.frame + 6):
            for index in range(128):
                at = channel.release(frame) - 20.0 - channel.period * (1 - index / 128)
                grants.add(9, 13, 2, frame=frame if index == 0 else None, start=0 if index == 0 else None, at=at)
    lines += ["", "# COUNTS", "check 0x200E 0 at 1400", "check 0x300E 1", "check 0x400E 128", "check 0x500E 128"]
    write("reorder_bound_breach", lines)


def flash_grant_lead():
    large = Channel(0, symbols=36, minislots=256, start=1004, extra_window=5)
    small = Channel(1, start=290)
    lines = ["# Grants sent while a page program holds the bridge decoder, with less than the 250 us",
             "# lead that the host keeps around FLASH. Write enable and the program hold it from 100 to",
             "# 170.1 us (32 and 4,176 usb_clk cycles). Channel 1's grant for frame 100, released at",
             "# 140 us, then arrives late and is refused with reason 3, which the scoreboard compares",
             "# with the model and 0x300A counts. A design that took it would fail on the missing",
             "# GRANT_REFUSED, on both grant counters and on packets that the model does not send.",
             "# Channel 0's grant for the whole of frame 100, released at 179 us, passes check 3 at",
             "# about 170.3 us, but its part of 790 short codewords is planned until 187.6 us at the",
             "# earliest. It is released at once and counted nowhere, and its codewords still leave",
             "# in time. Channel 1's grant for frame 102 keeps the lead and one for frame 103 is sent",
             "# 35 us ahead with the decoder free, and both are served."]
    lines += [large.line(), small.line(), "", "# TABLES",
              "loading 0 1 13 0-255 12 0", "codes 0 1 13 s 104 0 0", "activate 0 100"]
    lines += reference_tables(small, [13]) + ["activate 1 100"]
    lines += ["", "# TRAFFIC",
              "traffic 0 length 1000 vlan 3 count 10 seed 341 at 20",
              "traffic 1 length 300 vlan 5 count 6 seed 342 at 20",
              "", "# FLASH AND GRANTS",
              "flash program 0x040000 256 seed 343 at 100",
              "grant 0 flow 3 iuc 13 start 0 length 256 frame 100 tag 0x0100 at 101",
              "grant 1 flow 5 iuc 13 start 0 length 8 frame 100 tag 0x0200",
              "grant 1 flow 5 iuc 13 start 0 length 8 frame 102 tag 0x0201",
              "flash read 0x040000 256 at 300",
              f"grant 1 flow 5 iuc 13 start 0 length 8 frame 103 tag 0x0202 at {small.release(103) - 35:g}",
              "", "# COUNTS", "check 0x2009 1 at 900", "check 0x200A 0", "check 0x200C 0",
              "check 0x3009 2", "check 0x300A 1", "check 0x300C 0", "end 1000"]
    write("flash_grant_lead", lines)


def trace_read_pair():
    trace_load("trace_read_pair", 2,
               ["The host sends two TRACE_READs at once while the ring holds unread chunks, so the",
                "bridge takes the second while it sends the first answer. It counts it in 0xA003 and",
                "answers it after the first, and the grants sent behind it are served."],
               ["trace start stop"], pattern=((4, 20),), channels=2,
               events=("readback off at 300", "readback 512 pair at 340", "readback 512 at 341",
                       "check 0xA003 1 at 500"))


def trace_stop_ring_full():
    channel = Channel(0, minislots=32, start=400)
    last_frame = 114
    lines = ["# A ring of 4 chunks in stop mode that the host does not read. Sixteen 1,400-byte",
             "# frames of one flow go out in parts of 4 minislots (C 210, R 206), 232 stream bytes",
             "# each. Frame 100 carries three parts, so chunk 0 is written and bit 1 of 0xB007 reads",
             "# 0. Frame 101's first three parts close chunk 1 and leave chunk 2 open with 384 bytes.",
             "# With 2 chunks unread and 1 open, the ring has no room for a part that needs another",
             "# chunk, so frame 101's last five parts and every later part are lost (13 by frame",
             "# 103's release, 109 of 115 in all), and bit 1 must read 1. The idle flush writes",
             "# chunk 2 near 1,045 us, which leaves the ring still full. Bit 1 must read 0 again",
             "# once the host has read chunk 0."]
    lines += setup([channel], [13])
    lines += ["expect loss trailing", "", "# TRACE", "trace ring 4 at 10", "trace start stop",
              "", "# TRAFFIC", "traffic 0 length 1400 vlan 10 count 16 at 20"]
    first_check = channel.release(101) - 35
    lost_check = channel.release(103) - 35
    last_check = channel.release(last_frame) + 60
    lines += ["", "# ONE CHUNK WRITTEN", f"check 0xB002 1 at {first_check:g}", "check 0xB005 0",
              "check 0xB007 0x5 mask 0x7",
              "", "# RING FULL", f"check 0xB002 2 at {lost_check:g}", "check 0xB005 13",
              "check 0xB007 0x7 mask 0x7",
              f"check 0xB002 3 at {last_check:g}", "check 0xB005 109", "check 0xB007 0x7 mask 0x7",
              "", "# ONE CHUNK READ", f"readback 512 every 1000 at {last_check + 10:g}",
              f"readback off at {last_check + 20:g}",
              f"check 0xB003 512 at {last_check + 40:g}", "check 0xB007 0x5 mask 0x7"]
    lines += ["", "# GRANTS"]
    grants = Grants(channel, lines)
    for frame in range(channel.frame, last_frame + 1):
        for index in range(3 if frame == channel.frame else 8):
            grants.add(10, 13, 4, frame=frame if index == 0 else None, start=0 if index == 0 else None)
    write("trace_stop_ring_full", lines)


def trace_stop_chunks_in_flight(name, ring):
    channel = Channel(0, minislots=32, start=400)
    last_frame = 107
    part_bytes, chunk_bytes = 232, 504
    admitted = (ring - 1) * chunk_bytes // part_bytes
    open_bytes = admitted * part_bytes - (ring - 2) * chunk_bytes
    total = 8 * (last_frame - channel.frame + 1)
    first_lost = channel.frame + admitted // 8
    flush = channel.release(channel.frame + (admitted - 1) // 8) + 655.36
    closed = f"chunks 0 {'and' if ring == 4 else 'to'} {ring - 3}"
    lines = [f"# A ring of {ring} chunks in stop mode that the host does not read. Frames of 1,400 bytes",
             "# reach one flow on both ports, and eight parts of 4 minislots (C 210, R 206, 232 stream",
             f"# bytes each) fill each of frames 100 to {last_frame}. A frame's parts reach the trace back",
             "# to back, so a part often arrives while the chunk closed by the part before it is",
             "# still being written.",
             f"# The first {admitted} parts fill {closed} and leave chunk {ring - 2} open with {open_bytes} bytes,",
             f"# and part {admitted + 1}, in frame {first_lost}, is the first that needs chunk {ring - 1}. "
             "No part may be lost",
             "# before it, and none admitted after it, so the chunks hold no loss record while",
             f"# 0xB005 reaches {total - admitted}. The write pointer rises to {admitted * part_bytes // chunk_bytes} "
             f"and, after the idle flush near {flush:,.0f} us,",
             f"# to {ring - 1}, where it stays. Bit 1 of 0xB007 reads 0 until chunk {ring - 2} is open and 1 after."]
    lines += setup([channel], [13])
    lines += ["expect loss trailing", "", "# TRACE", f"trace ring {ring} at 10", "trace start stop",
              "", "# TRAFFIC", "traffic 0 length 1400 vlan 10 count 6 at 20",
              "traffic 1 length 1400 vlan 10 count 6 at 20"]

    # A check within 60 us of the idle flush could see either write pointer.
    lines += ["", "# RING STATUS", f"check 0xB002 0 at {channel.release(channel.frame) - 10:g}",
              "check 0xB005 0", "check 0xB007 0x5 mask 0x7"]
    times = [channel.release(frame) - 35 for frame in range(channel.frame + 1, last_frame + 2)]
    for at in times:
        if abs(at - flush) < 60:
            continue
        decided = min(8 * round((at + 35 - channel.release(channel.frame)) / channel.period), total)
        written = ring - 1 if at > flush else min(decided, admitted) * part_bytes // chunk_bytes
        full = written >= ring - 2
        lines += [f"check 0xB002 {written} at {at:g}", f"check 0xB004 {min(decided, admitted)}",
                  f"check 0xB005 {max(decided - admitted, 0)}", f"check 0xB007 {0x7 if full else 0x5:#x} mask 0x7"]

    lines += ["", "# GRANTS"]
    grants = Grants(channel, lines)
    for frame in range(channel.frame, last_frame + 1):
        for index in range(8):
            grants.add(10, 13, 4, frame=frame if index == 0 else None, start=0 if index == 0 else None)
    write(name, lines)


def trace_read_register_poll():
    # A TRACE_READ sent during a frame's release waits up to about 98 us for
    # its TRACE_DATA here, so polls 15 us apart put at most seven answers in
    # the answer queue (8 P above T). The two registers differ in value class:
    # 0x1002 counts free blocks (below 2,048), 0x2001 holds channel 0's period.
    polls = []
    for index, at in enumerate(range(100, 640, 15)):
        poll = "check 0x1002 0 mask 0xFFFFF800" if index % 2 == 0 else "check 0x2001 0x1A5E00"
        polls.append(f"{poll} at {at}")
    trace_load("trace_read_register_poll", 3,
               ["The host reads the trace back with what the bridge has left while four channels",
                "send 75-byte parts at full grant load, so a TRACE_READ sent during a frame's release",
                "waits behind the chunk writes of that release. It polls 0x1002 and 0x2001 in turn",
                "every 15 us.",
                "Each frame's last grants go out 20 us before their release, which covers one",
                "read-back burst, so no grant may be refused or late, and every answer must come",
                "after the TRACE_DATA of the read sent before it, in the order sent."],
               ["trace start stop"], readback=paced_readback(SMALLEST, poll_every=15.0), pattern=SMALLEST,
               events=polls, delay=TABLE_DELAY, pace=True)


def main():
    os.makedirs(CASES, exist_ok=True)
    short_frames()
    host_stalls()
    bad_frames()
    numerologies("numerologies", 5)
    numerologies("numerologies_long", 60)
    flow_on_four_channels()
    small_grants()
    bank_change_pending()
    activation_refused()
    long_grant("long_grant_deadlines", 1024)
    long_grant("long_grant_deadlines_full", 4095)
    line_rate("line_rate_short_grants", 3)
    line_rate("line_rate_short_grants_long", 20)
    receive_clock_loss()
    domain_resets()
    core_reset("core_reset", None)
    core_reset("core_reset_port_silent", 1)
    core_reset("trace_core_reset", None, trace=True)
    core_reset("trace_core_reset_capture", None, trace=True, reset_length=30,
               comment=["The core reset lasts 30 us. The trace domain is not reset with the core, so capture",
                        "goes on, its registers answer during the reset and the host reads back without",
                        "pause while the core is held."],
               during=["check 0xB000 1 mask 3 at 455", "check 0xB007 0x5 mask 0x7", "check 0xB001 131072",
                       "readback 512 at 456", "check 0xB007 0x5 mask 0x7 at 470",
                       "readback 512 every 40 at 476"])
    spanning_grant_rate()
    flow_limit()
    tag_reuse()
    pad_tail()
    grant_refusals()
    channel_reenable_no_start()
    check4_after_idle()
    activate_after_idle()
    rearm_deadlines()
    profile_two_grants()
    profile_all_channels()
    profile_activation_span()
    dr2_5_row_missing()
    profile_bank_refusals()
    bank_queued_activation()
    bank_late_queue_activation()
    profile_seen()
    pause_overload("pause_overload", 0xFFFF, False)
    pause_overload("pause_receive_clock_lost", 0xFFFF, True)
    pause_both_ports()
    pause_reset_marks()
    mdio_registers()
    flash_page()
    flash_busy_full()
    usb_reset_flash()
    eth_reset_traffic()
    trace_cases()
    reorder_bound_breach()
    flash_grant_lead()
    trace_read_pair()
    trace_read_register_poll()
    trace_stop_ring_full()
    trace_stop_chunks_in_flight("trace_stop_chunks_in_flight", 4)
    trace_stop_chunks_in_flight("trace_stop_chunks_in_flight_8", 8)


if __name__ == "__main__":
    sys.exit(main())
