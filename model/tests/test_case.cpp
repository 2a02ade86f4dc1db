#include "packer_model.h"
#include "runner.h"

#include <map>

using namespace packer;

namespace {

std::string case_path(const char* name)
{
  return std::string(CASES_DIR) + "/" + name;
}

const GrantResult* find_grant(const CaseResult& result, uint16_t tag)
{
  for (const GrantResult& entry : result.grants)
    if (entry.grant.tag == tag)
      return &entry;
  return nullptr;
}

std::vector<int> refusal_reasons(const CaseResult& result)
{
  std::vector<int> reasons;
  for (const GrantResult& entry : result.grants)
    reasons.push_back(entry.refused);
  return reasons;
}

std::vector<int> part_capacities(const GrantResult* entry)
{
  std::vector<int> capacities;
  if (entry)
    for (const Part& part : entry->plan.parts)
      capacities.push_back(part.capacity);
  return capacities;
}

// Frames whose header and bytes all lie inside reserved bytes reach the far end.
std::vector<DeliveredFrame> expected_frames(const CaseResult& result)
{
  std::map<int, uint64_t> reserved;
  for (const PartResult& part : result.parts)
    reserved[part.reservation.flow] += part.ticketed ? part.reservation.bytes.size() : 0;

  std::map<int, uint64_t> used;
  std::vector<DeliveredFrame> frames;
  for (const DeliveredFrame& frame : result.committed) {
    used[frame.flow] += frame_header_bytes + frame.bytes.size();
    if (used[frame.flow] <= reserved[frame.flow])
      frames.push_back(frame);
  }
  return frames;
}

void check_round_trip(const CaseResult& result)
{
  Reassembler far_end;
  far_end.words(link_stream(result.packets, true, 8));
  far_end.finish();
  for (const std::string& text : far_end.errors())
    runner::fail(__FILE__, __LINE__, "far end: " + text);

  std::vector<DeliveredFrame> expected = expected_frames(result);
  CHECK_EQUAL(far_end.frames().size(), expected.size());
  for (int flow = 0; flow < flow_count; flow++) {
    std::vector<DeliveredFrame> seen = far_end.frames_of(flow);
    size_t index = 0;
    for (const DeliveredFrame& frame : expected) {
      if (frame.flow != flow)
        continue;
      CHECK(index < seen.size() && seen[index].bytes == frame.bytes && seen[index].port == frame.port &&
            seen[index].count == frame.count);
      index++;
    }
  }
}

}  // namespace

// PARSER
TEST(parse_error_names_its_line)
{
  bool thrown = false;
  try {
    parse_case_text("case bad\n\n# comment\ngrant 0 flow 1 iuc 2 start 3 length 4 frame 5\n", "bad.case");
  } catch (const ParseError& error) {
    thrown = true;
    CHECK_EQUAL(error.line, 4);
    CHECK_EQUAL(std::string(error.what()), std::string("bad.case:4: grant needs tag"));
  }
  CHECK(thrown);

  const char* bad[] = {
    "frobnicate 1\n",
    "channel 0 q 12 symbols 6 minislots 16 cp 256 start 1 lead 1 window 200\n",
    "channel 0 q 8 symbols 6 minislots 16 cp 256 start 1 lead 1 window 100\n",
    "channel 0 q 16 symbols 33 minislots 16 cp 0 start 1 lead 1 window 2000\n",
    "loading 0 1 5 0-256 10 0\n",
    "traffic 0 vlan 3\n",
    "grant 0 flow 64 iuc 1 start 0 length 1 frame 0 tag 0\n",
    "reset disk\n",
    "grant 0 flow 1 iuc 1 start 0 length 1 frame 0 tag 0 at soon\n",
  };
  for (const char* text : bad) {
    bool failed = false;
    try {
      parse_case_text(text);
    } catch (const ParseError&) {
      failed = true;
    }
    if (!failed)
      runner::fail(__FILE__, __LINE__, std::string("accepted: ") + text);
  }
}

TEST(parse_expands_tables_and_sorts_by_time)
{
  Case spec = parse_case_text(
      "channel 2 q 16 symbols 9 minislots 32 cp 192 start 100 frame 65535 lead 12.5 window 500\n"
      "grant 2 flow 1 iuc 2 start 3 length 4 frame 0 tag 0x99 at 30\n"
      "loading 2 0 3-4 0-1 12 15 at 0\n"
      "codes 2 1 7 ml 0 629 1799 at 1.5\n"
      "traffic 1 length runt count 2 gap 100 bad_fcs at 10\n"
      "traffic 1 length 64\n");
  const ChannelSetup& setup = spec.channels[2];
  CHECK(setup.present && setup.geometry.enable && setup.geometry.q16);
  CHECK_EQUAL(setup.timebase.period, 9u * (4096 + 192) * 125);
  CHECK_EQUAL(setup.timebase.start_time, 100u * 50 * 256);
  CHECK_EQUAL(setup.timebase.lead, 625u);
  CHECK_EQUAL(setup.timebase.window, 25000u);

  CHECK_EQUAL(spec.items.size(), 8u);
  CHECK_EQUAL(spec.items[0].kind, item_table);
  CHECK_EQUAL(spec.items[0].table.index, 3 * 256 + 0);
  CHECK_EQUAL(spec.items[0].table.data, 0xFCu);
  CHECK_EQUAL(spec.items[3].table.index, 4 * 256 + 1);
  CHECK_EQUAL(spec.items[4].table.table, table_codewords);
  CHECK_EQUAL(spec.items[4].table.select(), 0xA3);
  CHECK_EQUAL(spec.items[4].table.data, 6u | 629u << 11 | 1799u << 21);
  CHECK_EQUAL(spec.items[5].traffic.length, 60);
  CHECK_EQUAL(spec.items[6].time, 10.0);
  CHECK_EQUAL(spec.items[7].kind, item_grant);
  CHECK_EQUAL(spec.items[7].grant.tag, 0x99);
}

TEST(host_command_bytes)
{
  Case spec = parse_case_text(
      "channel 1 q 8 symbols 6 minislots 16 period 1728000 start 200 frame 100 lead 10 window 140\n"
      "table 1 1 0 0x0105 0x0000001A at 1\n"
      "activate 1 100 at 2\n"
      "grant 1 flow 2 iuc 5 start 10 length 40 frame 100 tag 0x0100 at 3\n");
  std::vector<HostCommand> commands = host_commands(spec);
  CHECK_EQUAL(commands.size(), 8u + 3u);

  // Geometry with enable low first, enable last: 16 << 8 | 6 << 2 = 0x1018
  std::vector<uint8_t> first = {0x20, 0x30, 0x00, 0x00, 0x00, 0x10, 0x18};
  CHECK(commands[0].bytes == first);
  std::vector<uint8_t> enable = {0x20, 0x30, 0x00, 0x00, 0x00, 0x10, 0x19};
  CHECK(commands[7].bytes == enable);

  std::vector<uint8_t> table = {0x30, 0x60, 0x01, 0x05, 0x00, 0x00, 0x00, 0x1A};
  CHECK(commands[8].bytes == table);
  std::vector<uint8_t> activate = {0x20, 0x30, 0x07, 0x00, 0x00, 0x00, 0x64};
  CHECK(commands[9].bytes == activate);
  // 01 000010 0101 00001010 000000101000 0000000001100100 0000000100000000
  std::vector<uint8_t> grant = {0x10, 0x42, 0x50, 0xA0, 0x28, 0x00, 0x64, 0x01, 0x00};
  CHECK(commands[10].bytes == grant);
  CHECK_EQUAL(commands[10].time, 3.0);
}

// 64-byte frames at 1 Gb/s take (8 + 64) * 8 ns = 0.576 us, then 12 idle bytes.
TEST(wire_frame_times)
{
  Case spec = parse_case_text("max_length 1 1600\ntraffic 1 length 64 count 2 at 2\ntraffic 1 length oversize\n");
  std::vector<WireFrame> frames = wire_frames(spec, 1);
  CHECK_EQUAL(frames.size(), 3u);
  CHECK_EQUAL(frames[0].time, 2.0);
  CHECK(frames[0].end > 2.575 && frames[0].end < 2.577);
  CHECK(frames[1].time > 2.671 && frames[1].time < 2.673);
  CHECK_EQUAL(frames[2].bytes.size(), 1601u);
  CHECK(wire_frames(spec, 0).empty());
}

// CASE FILES
// The numbers below are the ones worked by hand in test_capacity.cpp and in
// the comments of each case file.
TEST(case_grant_across_frames)
{
  CaseResult result = run_case(parse_case(case_path("grant_across_frames.case")));
  const GrantResult* entry = find_grant(result, 0x0100);
  CHECK(entry && entry->refused == 0);
  if (!entry)
    return;
  CHECK_EQUAL(entry->plan.bits, 19200u);
  CHECK_EQUAL(entry->plan.capacity, 2070u);
  CHECK(part_capacities(entry) == std::vector<int>({1800, 210, 60}));

  // Releases at 50, 320 and 455 us, in core cycles
  CHECK_EQUAL(result.parts.size(), 3u);
  CHECK_EQUAL(result.parts[0].release, 2500);
  CHECK_EQUAL(result.parts[0].deadline, 9500);
  CHECK_EQUAL(result.parts[1].release, 16000);
  CHECK_EQUAL(result.parts[2].release, 22750);

  // Twelve 200-byte frames make 2,472 queued bytes. Each part reserves C_p - 4.
  CHECK_EQUAL(result.parts[0].reservation.bytes.size(), 1796u);
  CHECK_EQUAL(result.parts[1].reservation.bytes.size(), 206u);
  CHECK_EQUAL(result.parts[2].reservation.sequence, 2);
  CHECK_EQUAL(result.packets.size(), 4u);
  check_round_trip(result);
  CHECK(result.notes.empty());
}

TEST(case_shortened_codewords)
{
  CaseResult result = run_case(parse_case(case_path("shortened_codewords.case")));
  CHECK(part_capacities(find_grant(result, 0x0201)) == std::vector<int>({1800, 150}));
  CHECK(part_capacities(find_grant(result, 0x0202)) == std::vector<int>({487}));
  CHECK(part_capacities(find_grant(result, 0x0203)) == std::vector<int>({85}));
  const GrantResult* medium = find_grant(result, 0x0202);
  CHECK(medium && medium->plan.leftover == 4);
  CHECK_EQUAL(result.packets.size(), 4u);
  CHECK_EQUAL(result.packets[1].code, code_long);
  CHECK_EQUAL(result.packets[1].payload.size(), 150u);
  check_round_trip(result);
}

// Sequence 0 with no pointer has bits 31:8 all zero and a CRC-8 of zero, so
// the first segment is 105 zero bytes. The second is 00 10 00 57 and pad.
TEST(case_empty_grant)
{
  CaseResult result = run_case(parse_case(case_path("empty_grant.case")));
  CHECK_EQUAL(result.packets.size(), 2u);
  if (result.packets.size() != 2)
    return;
  CHECK(result.packets[0].payload == std::vector<uint8_t>(105, 0));
  std::vector<uint8_t> second(105, 0);
  second[1] = 0x10;
  second[3] = 0x57;
  CHECK(result.packets[1].payload == second);
  check_round_trip(result);
}

TEST(case_grant_below_four_bytes)
{
  CaseResult result = run_case(parse_case(case_path("grant_below_four_bytes.case")));
  CHECK_EQUAL(result.parts.size(), 2u);
  if (result.parts.size() != 2)
    return;
  CHECK(!result.parts[0].ticketed);
  CHECK(result.parts[1].ticketed);
  CHECK_EQUAL(result.parts[1].reservation.sequence, 0);
  CHECK_EQUAL(result.parts[1].reservation.bytes.size(), 96u);
  CHECK(result.packets[0].payload == std::vector<uint8_t>(1, 0));
  check_round_trip(result);
}

TEST(case_grant_without_codeword)
{
  CaseResult result = run_case(parse_case(case_path("grant_without_codeword.case")));
  CHECK_EQUAL(result.packets.size(), 1u);
  if (result.packets.empty())
    return;
  const LinkPacket& packet = result.packets[0];
  CHECK_EQUAL(packet.code, code_none);
  CHECK(packet.payload.empty());
  CHECK_EQUAL(packet.frame, 101);
  CHECK(packet.first_of_part && packet.last_of_part && packet.last_of_grant);
  CHECK_EQUAL(result.queue.queued(30), 70u);
  check_round_trip(result);
}

TEST(case_bank_activation_mid_grant)
{
  Case spec = parse_case(case_path("bank_activation_mid_grant.case"));
  CaseResult result = run_case(spec);
  CHECK(result.table_refusals.empty());
  CHECK(result.register_refusals.empty());
  const GrantResult* entry = find_grant(result, 0x0600);
  CHECK(entry && entry->plan.bits == 5184 && entry->plan.bank == 1);
  CHECK(part_capacities(entry) == std::vector<int>({315, 105}));
  check_round_trip(result);

  // The same grant before the second activation sees bank 1 in both frames:
  // 12 * 480 = 5,760 bits, five shorts and 160 bits left.
  if (!entry)
    return;
  Plan plan = plan_grant(entry->grant, spec.channels[0].geometry, case_tables(spec, 0, 210));
  CHECK_EQUAL(plan.bits, 5760u);
  CHECK_EQUAL(plan.capacity, 525u);
}

// Port 0: two 1,518-byte frames of flow 3, three 700-byte frames of flow 9,
// a runt and a bad FCS. Port 1 from 60 us: four 300-byte frames to default
// flow 3, an oversize frame, an error symbol and a VLAN 100 frame to flow 3.
TEST(case_flow_reassembly)
{
  CaseResult result = run_case(parse_case(case_path("flow_reassembly.case")));
  CHECK_EQUAL(result.macs[0].committed(), 5u);
  CHECK_EQUAL(result.macs[0].dropped(drop_runt), 1u);
  CHECK_EQUAL(result.macs[0].dropped(drop_fcs), 1u);
  CHECK_EQUAL(result.macs[1].committed(), 5u);
  CHECK_EQUAL(result.macs[1].dropped(drop_long), 1u);
  CHECK_EQUAL(result.macs[1].dropped(drop_fcs), 1u);

  CHECK(part_capacities(find_grant(result, 0x0701)) == std::vector<int>({1800, 1642}));
  CHECK(part_capacities(find_grant(result, 0x0702)) == std::vector<int>({715}));
  CHECK(part_capacities(find_grant(result, 0x0703)) == std::vector<int>({735, 695}));

  // Flow 3 holds 2 * 1,524 + 4 * 306 + 134 = 4,406 bytes. Channel 1 releases
  // at 175 us before channel 0 at 185 us, so sequences run 0, 1, 2.
  CHECK_EQUAL(result.parts[0].release, 8750);
  CHECK_EQUAL(result.parts[0].reservation.sequence, 0);
  CHECK_EQUAL(result.queue.queued(3), 4406u - 1796 - 711 - 1638);
  CHECK(result.notes.empty());
  check_round_trip(result);
}

// FAR END
// Segments of one flow that finish out of order on the link are put back in
// sequence order, and a corrupt segment header is reported.
TEST(reassembler_orders_segments)
{
  CaseResult result = run_case(parse_case(case_path("flow_reassembly.case")));
  std::vector<LinkPacket> by_part;
  for (int channel = channel_count - 1; channel >= 0; channel--)
    for (const LinkPacket& packet : result.packets)
      if (packet.channel == channel)
        by_part.push_back(packet);

  Reassembler far_end;
  for (const LinkPacket& packet : by_part)
    far_end.packet(packet);
  far_end.finish();
  CHECK(far_end.errors().empty());
  CHECK_EQUAL(far_end.frames().size(), expected_frames(result).size());

  Reassembler broken;
  std::vector<LinkPacket> packets = result.packets;
  packets[0].payload[1] ^= 0x04;
  for (const LinkPacket& packet : packets)
    broken.packet(packet);
  broken.finish();
  CHECK(!broken.errors().empty());

  Reassembler missing;
  for (size_t i = 1; i < result.packets.size(); i++)
    missing.packet(result.packets[i]);
  missing.finish();
  CHECK(!missing.errors().empty());
}

TEST(reassembler_rejects_bad_link_words)
{
  CaseResult result = run_case(parse_case(case_path("grant_across_frames.case")));
  std::vector<uint32_t> words = link_stream(result.packets, true, 0);
  words[training_words + 20] ^= 0x000100;
  Reassembler far_end;
  far_end.words(words);
  CHECK(!far_end.errors().empty());
}

// REFUSALS
// Frame 100 + k is released at 50 + 135k us.
TEST(grant_and_table_refusals)
{
  Case spec = parse_case_text(
      "channel 0 q 8 symbols 6 minislots 16 cp 256 start 200 frame 100 lead 10 window 140\n"
      "loading 0 1 5 0-15 10 0\n"
      "codes 0 1 5 s 0 0 0\n"
      "activate 0 100\n"
      "table 0 1 0 5 12\n"
      "table 0 0 0 4096 1\n"
      "table 0 0 3 1 0x00000690\n"
      "grant 1 flow 1 iuc 5 start 0 length 1 frame 101 tag 1 at 20\n"
      "grant 0 flow 1 iuc 5 start 16 length 1 frame 101 tag 2\n"
      "grant 0 flow 1 iuc 5 start 0 length 1 frame 100 tag 3 at 60\n"
      "grant 0 flow 1 iuc 5 start 4 length 20 frame 101 tag 4\n"
      "grant 0 flow 1 iuc 5 start 5 length 1 frame 102 tag 5\n"
      "grant 0 flow 1 iuc 5 start 8 length 1 frame 102 tag 6\n"
      "activate 0 102 at 210\n"
      "activate 0 103\n"
      "activate 0 104\n"
      "table 0 0 0 0 1 at 250\n"
      "table 0 1 0 0 1 at 250\n");
  CaseResult result = run_case(spec);

  CHECK(refusal_reasons(result) == std::vector<int>({1, 2, 3, 0, 4, 0}));

  // Bank 1 is pending at time 0, index 4096 is out of table 0, and a short
  // smax of 105 is out of range.
  CHECK_EQUAL(result.table_refusals.size(), 5u);
  if (result.table_refusals.size() == 5) {
    CHECK(result.table_refusals[0].find("reason 1") != std::string::npos);
    CHECK(result.table_refusals[1].find("reason 2") != std::string::npos);
    CHECK(result.table_refusals[2].find("reason 3") != std::string::npos);
  }

  // At 210 us frame 100 has started, so the first activation is no longer
  // pending. Frame 102 is not later than grant 6's last frame, 103 is
  // accepted, and 104 finds 103 pending. At 250 us bank 1 is active and bank 0 is named by
  // the activation at 103, so both table writes are refused.
  CHECK_EQUAL(result.register_refusals.size(), 2u);
  CHECK_EQUAL(result.grants[3].plan.bank, 1);
  CHECK(result.notes.empty());
}

// Channel 0 runs from frame 100 at 200 us, 135 us a frame. At 300 us it is
// disabled (0x1018) and at 310 us enabled again with no start time, so its
// timebase stays disarmed and grant 2 is refused with reason 1. At 330 us it
// is disabled, given a start time of 2,000 us (25,600,000 in 1/256 core
// cycles) and enabled, and grant 3 is taken. A check 1 that reads the enable
// bit alone takes grant 2 and refuses grant 3 with reason 4 instead.
TEST(grant_refused_until_start_time_after_enable)
{
  Case spec = parse_case_text(
      "channel 0 q 8 symbols 6 minislots 16 cp 256 start 200 frame 100 lead 10 window 140\n"
      "loading 0 1 5 0-15 10 0\n"
      "codes 0 1 5 s 0 0 0\n"
      "activate 0 100\n"
      "grant 0 flow 1 iuc 5 start 0 length 1 frame 102 tag 1 at 20\n"
      "register 0x2000 0x1018 at 300\n"
      "register 0x2000 0x1019 at 310\n"
      "grant 0 flow 1 iuc 5 start 0 length 1 frame 110 tag 2 at 320\n"
      "register 0x2000 0x1018 at 330\n"
      "register 0x2003 0 at 331\n"
      "register 0x2002 25600000 at 332\n"
      "register 0x2000 0x1019 at 340\n"
      "grant 0 flow 1 iuc 5 start 0 length 1 frame 110 tag 3 at 350\n");
  CaseResult result = run_case(spec);

  CHECK(refusal_reasons(result) == std::vector<int>({0, 1, 0}));
  CHECK(result.register_refusals.empty());
}

// Channel 0 runs 6,375 cycles a frame (K 6, Ncp 128) with frame 10 at 30,174,
// so frame 12 would start at 42,924 and its parts be released at 35,649. The
// channel is disabled at 650 us and enabled at 660 us without a start time,
// so the parts wait. At 933.2 us (46,660) it is disabled, given frame 12 at
// 52,655 and enabled. The release instant, 52,655 - 900 - 6,375 = 45,380, has
// passed, so both parts leave at once with deadline 51,755. Deadlines taken
// when the grants were accepted would be 42,024.
TEST(parts_wait_for_the_new_timebase)
{
  Case spec = parse_case_text(
      "channel 0 q 8 symbols 6 minislots 32 cp 128 start 603.48 frame 10 lead 18 window 127.5\n"
      "loading 0 1 13 0-31 12 0\n"
      "codes 0 1 13 lms 104 525 1170\n"
      "activate 0 10\n"
      "grant 0 flow 5 iuc 13 start 0 length 2 frame 12 tag 1 at 100\n"
      "grant 0 flow 5 iuc 13 start 2 length 2 frame 12 tag 2 at 101\n"
      "register 0x2000 0x2018 at 650\n"
      "register 0x2000 0x2019 at 660\n"
      "register 0x2000 0x2018 at 933.2\n"
      "register 0x2004 12\n"
      "register 0x2002 13479680\n"
      "register 0x2000 0x2019\n");
  CaseResult result = run_case(spec);
  CHECK(refusal_reasons(result) == std::vector<int>({0, 0}));
  CHECK(result.register_refusals.empty());
  CHECK_EQUAL(result.parts.size(), 2u);
  for (const PartResult& part : result.parts) {
    CHECK_EQUAL(part.deadline, 51755);
    CHECK_EQUAL(part.release, 46660);
  }
  CHECK_EQUAL(result.packets.size(), 2u);
}

// The grant takes minislots 8 to 15 of frame 102 in bank 1 (3,840 bits) and
// frames 103 and 104 in bank 0 (6,144 and 3,072 bits). N is 13,056, which
// holds 11 short codewords (12,320 bits). Codewords 0 to 3 start in frame
// 102, 4 to 8 in frame 103 (bits 3,840 to 9,983) and 9 and 10 in frame 104.
// Frame 104 starts at 740 us, so the last part is due at 730 us and released
// at 590 us. Bank 1 is active until 605 us and the grant holds it to 730 us.
TEST(bank_held_until_last_deadline)
{
  Case spec = parse_case_text(
      "channel 0 q 8 symbols 6 minislots 16 cp 256 start 200 frame 100 lead 10 window 140\n"
      "loading 0 1 5 0-15 10 0\n"
      "codes 0 1 5 s 0 0 0\n"
      "activate 0 100\n"
      "loading 0 0 5 0-15 8 0 at 205\n"
      "codes 0 0 5 s 0 0 0\n"
      "activate 0 103 at 215\n"
      "grant 0 flow 1 iuc 5 start 8 length 32 frame 102 tag 1 at 220\n"
      "table 0 1 0 0 1 at 600\n"
      "table 0 1 0 1 1 at 650\n"
      "table 0 1 0 2 1 at 735\n");
  CaseResult result = run_case(spec);
  CHECK_EQUAL(result.grants.size(), 1u);
  if (result.grants.size() != 1)
    return;
  const Plan& plan = result.grants[0].plan;
  CHECK_EQUAL(plan.bits, 13056u);
  CHECK_EQUAL(plan.codewords.size(), 11u);
  CHECK_EQUAL(plan.parts.size(), 3u);
  if (plan.parts.size() == 3) {
    CHECK_EQUAL(plan.parts[0].codewords, 4);
    CHECK_EQUAL(plan.parts[1].codewords, 5);
    CHECK_EQUAL(plan.parts[2].codewords, 2);
    CHECK_EQUAL(plan.parts[2].frame, 104);
  }
  CHECK_EQUAL(result.parts.size(), 3u);
  if (result.parts.size() == 3) {
    CHECK_EQUAL(result.parts[2].deadline, 36500);
    CHECK_EQUAL(result.parts[2].release, 29500);
  }
  CHECK_EQUAL(result.table_refusals.size(), 2u);
  if (result.table_refusals.size() == 2) {
    CHECK(result.table_refusals[0].find("index 0 refused, reason 1") != std::string::npos);
    CHECK(result.table_refusals[1].find("index 1 refused, reason 1") != std::string::npos);
  }
  CHECK(result.register_refusals.empty());
}

// Same channel and tables as above, with frame 100 + k starting at
// 200 + 135k us. The grant of 220 us uses bank 1 in frame 102 and bank 0 in
// frames 103 and 104, and holds both until 730 us. At 700 us frame 103 has
// started, so nothing is pending and bank 1 is the shadow. ACTIVATE 106 is
// later than frame 104 but is refused because the grant still uses bank 1.
// ACTIVATE 107 at 735 us is taken. The grant for minislots 8 to 15 of frame
// 106 and 0 to 7 of frame 107 then sees bank 0 and bank 1,
// 8 * 384 + 8 * 480 = 6,912 bits, six shorts in two parts of 315 bytes.
// Had 106 been taken, both frames would be in bank 1 (7,680 bits).
TEST(activate_refused_while_shadow_in_use)
{
  Case spec = parse_case_text(
      "channel 0 q 8 symbols 6 minislots 16 cp 256 start 200 frame 100 lead 10 window 140\n"
      "loading 0 1 5 0-15 10 0\n"
      "codes 0 1 5 s 0 0 0\n"
      "activate 0 100\n"
      "loading 0 0 5 0-15 8 0 at 205\n"
      "codes 0 0 5 s 0 0 0\n"
      "activate 0 103 at 215\n"
      "grant 0 flow 1 iuc 5 start 8 length 32 frame 102 tag 1 at 220\n"
      "activate 0 106 at 700\n"
      "activate 0 107 at 735\n"
      "grant 0 flow 1 iuc 5 start 8 length 16 frame 106 tag 2 at 740\n");
  CaseResult result = run_case(spec);
  CHECK(result.table_refusals.empty());
  CHECK_EQUAL(result.register_refusals.size(), 1u);
  if (result.register_refusals.size() == 1)
    CHECK(result.register_refusals[0].find("ACTIVATE 106 ") != std::string::npos);

  const GrantResult* entry = find_grant(result, 2);
  CHECK(entry && entry->refused == 0);
  if (!entry)
    return;
  CHECK_EQUAL(entry->plan.bits, 6912u);
  CHECK_EQUAL(entry->plan.frames.size(), 2u);
  if (entry->plan.frames.size() == 2) {
    CHECK_EQUAL(entry->plan.frames[0].bank, 0);
    CHECK_EQUAL(entry->plan.frames[1].bank, 1);
  }
  CHECK(part_capacities(entry) == std::vector<int>({315, 315}));
}

TEST(near_release_arrival_is_noted)
{
  // Frame 101 is released at 185 us. A 1,000-byte frame sent at 170 us ends
  // at 178.06 us and reaches the queue at 188.06 us, after the release.
  Case spec = parse_case_text(
      "channel 0 q 8 symbols 6 minislots 16 cp 256 start 200 frame 100 lead 10 window 140\n"
      "loading 0 1 5 0-15 10 0\n"
      "codes 0 1 5 s 0 0 0\n"
      "activate 0 100\n"
      "traffic 0 length 1000 vlan 4 at 170\n"
      "grant 0 flow 4 iuc 5 start 0 length 3 frame 101 tag 1 at 20\n");
  CaseResult result = run_case(spec);
  CHECK_EQUAL(result.notes.size(), 1u);
  CHECK_EQUAL(result.parts.size(), 1u);
  CHECK(result.parts[0].reservation.bytes.empty());
}

// REORDER BOUND
// Both channels have 135 us frames and 140 us windows. Channel 0's part of
// frame 100 can be overtaken by its own part of frame 101 (deadline within
// one window after it) and by channel 1's parts of frames 100 and 101
// (deadlines within a window either side), three in all. The part of frame
// 102 lies beyond both limits.
TEST(reorder_bound_counts_parts_within_the_windows)
{
  Case spec = parse_case_text(
      "channel 0 q 8 symbols 6 minislots 16 cp 256 start 200 frame 100 lead 10 window 140\n"
      "channel 1 q 8 symbols 6 minislots 16 cp 256 start 200 frame 100 lead 10 window 140\n"
      "loading 0 1 13 0-15 12 0\n"
      "codes 0 1 13 lms 104 525 1170\n"
      "activate 0 100\n"
      "loading 1 1 13 0-15 12 0\n"
      "codes 1 1 13 lms 104 525 1170\n"
      "activate 1 100\n"
      "grant 0 flow 5 iuc 13 start 0 length 16 frame 100 tag 1 at 20\n"
      "grant 0 flow 5 iuc 13 start 0 length 16 frame 101 tag 2 at 20\n"
      "grant 0 flow 5 iuc 13 start 0 length 16 frame 102 tag 3 at 20\n"
      "grant 1 flow 5 iuc 13 start 0 length 16 frame 100 tag 4 at 20\n"
      "grant 1 flow 5 iuc 13 start 0 length 16 frame 101 tag 5 at 20\n"
      "grant 1 flow 6 iuc 13 start 0 length 16 frame 102 tag 6 at 20\n");
  CaseResult result = run_case(spec);
  CHECK_EQUAL(result.parts.size(), 6u);
  CHECK_EQUAL(reorder_bound(spec, result), 3);

  Reassembler far_end;
  CHECK_EQUAL(far_end.reorder_limit, Reassembler::max_reorder);
}

// SECOND PROFILE
TEST(parse_row_map_and_profile)
{
  Case spec = parse_case_text(
      "rowmap 2 1 5-6 1 12\n"
      "rowmap 2 0 9 0 none\n"
      "grant 2 flow 1 iuc 5 start 0 length 1 frame 7 tag 0x7FFF profile 1\n"
      "grant 2 flow 1 iuc 5 start 1 length 1 frame 7 tag 3\n");
  CHECK_EQUAL(spec.items.size(), 5u);
  if (spec.items.size() != 5)
    return;
  CHECK_EQUAL(spec.items[0].table.table, int(table_rows));
  CHECK_EQUAL(spec.items[0].table.index, 21);
  CHECK_EQUAL(spec.items[0].table.data, 0x1Cu);
  CHECK_EQUAL(spec.items[1].table.index, 22);
  CHECK_EQUAL(spec.items[2].table.bank, 0);
  CHECK_EQUAL(spec.items[2].table.index, 9);
  CHECK_EQUAL(spec.items[2].table.data, 0u);
  CHECK_EQUAL(spec.items[3].grant.tag, 0xFFFF);
  CHECK_EQUAL(spec.items[4].grant.tag, 0x0003);

  bool refused = false;
  try {
    parse_case_text("grant 0 flow 1 iuc 5 start 0 length 1 frame 7 tag 0x8000\n");
  } catch (const ParseError&) {
    refused = true;
  }
  CHECK(refused);

  // The row map goes out as table 4 in the select byte.
  std::vector<HostCommand> commands = host_commands(spec);
  CHECK(!commands.empty() && commands[0].bytes.size() == 8 && commands[0].bytes[1] == 0xA4);
}

// DR2-5. Frame 996 starts at 200 us and frame 996 + k at 200 + 135k us. Bank 1
// maps IUC 9 with profile 1 to row 2 and turns active at frame 996. Bank 0
// keeps the reset map, which gives the pair no row, and turns active again at
// frame 1,000. The grant on frames 998 to 1,001 is refused with reason 7 and
// the one on frames 998 and 999 is accepted with 2 * 16 * 480 bits. Row map
// writes to the active bank and to the bank of the pending activation are
// refused with reason 1, and index 32 with reason 2.
TEST(dr2_5_row_missing)
{
  Case spec = parse_case_text(
      "channel 0 q 8 symbols 6 minislots 16 cp 256 start 200 frame 996 lead 10 window 140\n"
      "loading 0 1 2 0-15 10 0\n"
      "codes 0 1 2 s 0 0 0\n"
      "rowmap 0 1 9 1 2\n"
      "activate 0 996\n"
      "loading 0 0 2 0-15 10 0 at 205\n"
      "codes 0 0 2 s 0 0 0\n"
      "activate 0 1000 at 210\n"
      "grant 0 flow 1 iuc 9 start 0 length 64 frame 998 tag 1 profile 1 at 215\n"
      "grant 0 flow 1 iuc 9 start 0 length 32 frame 998 tag 2 profile 1\n"
      "rowmap 0 1 9 1 3 at 230\n"
      "rowmap 0 0 9 1 3\n"
      "table 0 0 4 32 0x12\n");
  CaseResult result = run_case(spec);

  CHECK_EQUAL(result.grants.size(), 2u);
  if (result.grants.size() != 2)
    return;
  CHECK_EQUAL(result.grants[0].refused, 7);
  CHECK_EQUAL(result.grants[1].refused, 0);
  CHECK_EQUAL(result.grants[1].grant.tag, 0x8002);
  CHECK_EQUAL(result.grants[1].plan.row, 2);
  CHECK_EQUAL(result.grants[1].plan.bits, 2u * 16 * 480);

  // The far end sees the profile in every packet of the grant.
  CHECK(!result.packets.empty());
  for (const LinkPacket& packet : result.packets)
    CHECK_EQUAL(packet.tag, 0x8002);

  CHECK_EQUAL(result.table_refusals.size(), 3u);
  if (result.table_refusals.size() == 3) {
    CHECK(result.table_refusals[0].find("select 0x24 index 25 refused, reason 1") != std::string::npos);
    CHECK(result.table_refusals[1].find("select 0x04 index 25 refused, reason 1") != std::string::npos);
    CHECK(result.table_refusals[2].find("index 32 refused, reason 2") != std::string::npos);
  }
}
