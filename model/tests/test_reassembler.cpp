#include "packer_model.h"
#include "runner.h"

using namespace packer;

namespace {

constexpr int flow = 5;

// Frame n of flow 5 is 64 bytes, 70 with its header, so the flow's stream
// holds frame headers at bytes 0, 70 and 140 and ends at byte 210.
std::vector<uint8_t> frame_of(int number)
{
  return make_frame(64, flow, 7, uint32_t(number), false);
}

std::vector<uint8_t> stream()
{
  std::vector<uint8_t> bytes;
  for (int number = 0; number < 3; number++) {
    FrameHeader header;
    header.flow = flow;
    header.length = 64;
    header.count = uint8_t(number);
    auto encoded = encode_frame_header(header);
    auto frame = frame_of(number);
    bytes.insert(bytes.end(), encoded.begin(), encoded.end());
    bytes.insert(bytes.end(), frame.begin(), frame.end());
  }
  return bytes;
}

// One part in a single long codeword carrying stream bytes [from, to). The
// pointer is 0 when a frame header starts the segment's flow bytes.
LinkPacket segment_packet(int channel, uint16_t sequence, int from, int to, bool pointer)
{
  SegmentHeader header;
  header.sequence = sequence;
  header.pointer_valid = pointer;
  uint32_t value = encode_segment_header(header);
  std::vector<uint8_t> bytes = stream();

  LinkPacket packet;
  packet.channel = channel;
  packet.code = code_long;
  packet.first_of_part = true;
  packet.last_of_part = true;
  packet.last_of_grant = true;
  packet.tag = sequence;
  packet.frame = 100;
  packet.flow = flow;
  for (int i = 0; i < 4; i++)
    packet.payload.push_back(uint8_t(value >> (24 - 8 * i)));
  packet.payload.insert(packet.payload.end(), bytes.begin() + from, bytes.begin() + to);
  return packet;
}

// The same part cut into two codewords after `first` payload bytes.
std::vector<LinkPacket> split(const LinkPacket& whole, size_t first)
{
  LinkPacket head = whole, rest = whole;
  head.last_of_part = false;
  head.last_of_grant = false;
  head.payload.assign(whole.payload.begin(), whole.payload.begin() + long(first));
  rest.first_of_part = false;
  rest.index = 1;
  rest.payload.assign(whole.payload.begin() + long(first), whole.payload.end());
  return {head, rest};
}

// Segments 0 to 3 of the flow: frame 0, frame 1, then frame 2 cut after 30 bytes.
LinkPacket numbered(int segment, uint16_t sequence, int channel = 0)
{
  static const int bounds[] = {0, 70, 140, 170, 210};
  return segment_packet(channel, sequence, bounds[segment], bounds[segment + 1], segment != 3);
}

bool frames_in_order(const Reassembler& far_end)
{
  for (size_t i = 0; i < far_end.frames().size(); i++)
    if (far_end.frames()[i].bytes != frame_of(int(i)) || !far_end.frames()[i].fcs_good)
      return false;
  return true;
}

}  // namespace

// REORDERING
// Arrival order 0, 2, 3, 1. Segment 0 gives frame 0 at once. Segments 2 and 3
// hold all of frame 2 but wait for 1, which then gives frames 1 and 2.
TEST(reassembler_holds_later_segments)
{
  Reassembler far_end;
  far_end.packet(numbered(0, 0));
  CHECK_EQUAL(far_end.frames().size(), 1u);
  far_end.packet(numbered(2, 2, 1));
  far_end.packet(numbered(3, 3, 2));
  CHECK_EQUAL(far_end.frames().size(), 1u);
  far_end.packet(numbered(1, 1, 3));
  CHECK_EQUAL(far_end.frames().size(), 3u);
  CHECK(frames_in_order(far_end));
  far_end.finish();
  CHECK(far_end.errors().empty());
}

// The segments are numbered 4094, 4095, 0 and 1, and the far end accepts any
// first number. Segment 4094 starts on channel 0, segment 4095 starts and ends
// on channel 1, then 4094 ends. The first number is taken from the first
// start, 4094, so 4095 is held one ahead and both give frames 0 and 1 when
// 4094 ends. Taking it from the first end would make 4094 look repeated.
// Segment 1 then arrives before 0. It is 1 ahead of 0 across the wrap and is
// held until 0 gives frame 2.
TEST(reassembler_wraps_sequence_numbers)
{
  Reassembler far_end;
  far_end.any_first_sequence = true;
  std::vector<LinkPacket> first = split(numbered(0, 4094), 40);
  far_end.packet(first[0]);
  far_end.packet(numbered(1, 4095, 1));
  CHECK_EQUAL(far_end.frames().size(), 0u);
  far_end.packet(first[1]);
  CHECK_EQUAL(far_end.frames().size(), 2u);

  far_end.packet(numbered(3, 1, 2));
  CHECK_EQUAL(far_end.frames().size(), 2u);
  far_end.packet(numbered(2, 0, 3));
  CHECK_EQUAL(far_end.frames().size(), 3u);
  CHECK(frames_in_order(far_end));
  far_end.finish();
  CHECK(far_end.errors().empty());
}

// GAPS AND REPEATS
// Segment 1 never comes, so 2 and 3 are still held at the end. A second copy
// of 1 after 1 has been delivered lies 4095 ahead of the expected 2, which is
// in the half of the space behind. A second copy of 2 while 2 is held is
// found in the held set.
TEST(reassembler_reports_gaps_and_repeats)
{
  Reassembler missing;
  missing.packet(numbered(0, 0));
  missing.packet(numbered(2, 2, 1));
  missing.packet(numbered(3, 3, 2));
  CHECK(missing.errors().empty());
  missing.finish();
  CHECK_EQUAL(missing.frames().size(), 1u);
  CHECK_EQUAL(missing.errors().size(), 1u);
  CHECK(!missing.errors().empty() && missing.errors()[0] == "flow 5: sequence 1 missing, 2 segments held");

  Reassembler delivered_twice;
  delivered_twice.packet(numbered(0, 0));
  delivered_twice.packet(numbered(1, 1, 1));
  delivered_twice.packet(numbered(1, 1, 2));
  CHECK_EQUAL(delivered_twice.frames().size(), 2u);
  CHECK_EQUAL(delivered_twice.errors().size(), 1u);
  CHECK(!delivered_twice.errors().empty() &&
        delivered_twice.errors()[0] == "flow 5: sequence 1 arrived twice or after its gap, expected 2");

  Reassembler held_twice;
  held_twice.packet(numbered(0, 0));
  held_twice.packet(numbered(2, 2, 1));
  held_twice.packet(numbered(2, 2, 2));
  CHECK_EQUAL(held_twice.errors().size(), 1u);
  CHECK(!held_twice.errors().empty() && held_twice.errors()[0] == "flow 5: sequence 2 arrived twice");
}

// Segment 0 gives frame 0 and 1 is missing. Segment 64 is 63 ahead of 1,
// inside a limit of 63, and is held. Segment 65 is 64 ahead, so the far
// end gives up on 1: segment 64 goes out and the flow resumes at its frame
// header (frame 1), then 65 gives frame 2. A late 1 is then 4031 ahead of
// the expected 66, which counts as behind.
TEST(reassembler_window)
{
  Reassembler far_end;
  far_end.reorder_limit = 63;
  far_end.packet(numbered(0, 0));
  far_end.packet(segment_packet(1, 64, 70, 140, true));
  CHECK(far_end.errors().empty());
  CHECK_EQUAL(far_end.frames().size(), 1u);

  far_end.packet(segment_packet(2, 65, 140, 210, true));
  CHECK_EQUAL(far_end.errors().size(), 1u);
  CHECK(!far_end.errors().empty() &&
        far_end.errors()[0] == "flow 5: sequence 65 arrived 64 ahead of missing sequence 1");
  CHECK_EQUAL(far_end.frames().size(), 3u);
  CHECK(frames_in_order(far_end));

  far_end.packet(numbered(1, 1, 3));
  CHECK_EQUAL(far_end.errors().size(), 2u);
  CHECK(far_end.errors().size() == 2 &&
        far_end.errors()[1] == "flow 5: sequence 1 arrived twice or after its gap, expected 66");
  CHECK_EQUAL(far_end.frames().size(), 3u);
  far_end.finish();
  CHECK_EQUAL(far_end.errors().size(), 2u);
}

// Segment 0 starts and never ends while 1 to 2,048 end. Segments 1 to 2,047
// are held, but 2,048 lies half the sequence space ahead of the missing 0 and
// reads as behind it, so it is dropped as misordered. Segment 0 then gives
// everything held, and nothing is missing at the end.
TEST(reassembler_half_space_ahead_is_misordered)
{
  Reassembler far_end;
  for (int sequence = 1; sequence <= 2048; sequence++)
    far_end.packet(segment_packet(1 + sequence % 3, uint16_t(sequence), 0, 70, true));
  CHECK_EQUAL(far_end.misordered(), 1u);
  CHECK_EQUAL(far_end.most_ahead(), 2047);
  CHECK(far_end.errors().size() == 1 &&
        far_end.errors()[0] == "flow 5: sequence 2048 arrived twice or after its gap, expected 0");
  far_end.packet(segment_packet(0, 0, 0, 70, true));
  far_end.finish();
  CHECK_EQUAL(far_end.errors().size(), 1u);
  CHECK_EQUAL(far_end.misordered(), 1u);
}
