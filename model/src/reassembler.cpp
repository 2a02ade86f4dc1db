#include "packer_model.h"

#include <algorithm>
#include <array>
#include <cstdio>
#include <map>
#include <vector>

namespace packer {

namespace {

constexpr int sequence_space = 4096;

std::string format(const char* pattern, int a = 0, int b = 0, int c = 0, int d = 0)
{
  char text[160];
  std::snprintf(text, sizeof text, pattern, a, b, c, d);
  return text;
}

}  // namespace

void Reassembler::error(const std::string& text)
{
  errors_.push_back(text);
}

std::vector<DeliveredFrame> Reassembler::frames_of(int flow) const
{
  std::vector<DeliveredFrame> selected;
  for (const DeliveredFrame& frame : frames_)
    if (frame.flow == flow)
      selected.push_back(frame);
  return selected;
}

// PACKETS
void Reassembler::packet(const LinkPacket& packet)
{
  packets_++;
  PartBuffer& part = parts_[packet.channel];

  if (packet.code == code_none) {
    if (!packet.payload.empty() || packet.index != 0 || !packet.first_of_part || !packet.last_of_part ||
        !packet.last_of_grant)
      error(format("channel %d tag 0x%04x: bad packet for a grant with no codeword", packet.channel, packet.tag));
    if (part.open)
      error(format("channel %d tag 0x%04x: part of tag 0x%04x left open", packet.channel, packet.tag, part.tag));
    part.open = false;
    return;
  }

  if (packet.first_of_part) {
    if (part.open)
      error(format("channel %d tag 0x%04x: part of tag 0x%04x left open", packet.channel, packet.tag, part.tag));
    part.open = true;
    part.tag = packet.tag;
    part.frame = packet.frame;
    part.flow = packet.flow;
    part.next_index = packet.index;
    part.header_seen = false;
    part.bytes.clear();
  } else if (!part.open) {
    error(format("channel %d tag 0x%04x index %d: codeword outside a part", packet.channel, packet.tag, packet.index));
    return;
  } else if (packet.tag != part.tag || packet.flow != part.flow || packet.frame != part.frame ||
             packet.index != part.next_index) {
    error(format("channel %d tag 0x%04x index %d: codeword does not continue its part", packet.channel, packet.tag,
                 packet.index));
  }

  part.bytes.insert(part.bytes.end(), packet.payload.begin(), packet.payload.end());
  part.next_index = uint16_t(packet.index + 1);

  if (!part.header_seen && part.bytes.size() >= segment_header_bytes) {
    part.header_seen = true;
    FlowState& state = flows_[part.flow];
    SegmentHeader header;
    if (!state.started && decode_segment_header(part.bytes.data(), header)) {
      state.started = true;
      if (any_first_sequence)
        state.expected = header.sequence;
    }
  }

  if (packet.last_of_part) {
    part.open = false;
    segment(packet.channel, part.flow, part.bytes);
  }
}

void Reassembler::bytes(const uint8_t* data, size_t size)
{
  size_t position = 0;
  while (position < size) {
    LinkPacket decoded;
    size_t used = 0;
    int result = decode_link_packet(data + position, size - position, decoded, used);
    if (result != packet_good) {
      error(std::string("packet at byte ") + std::to_string(position) + ": " + packet_error_name(result));
      return;
    }
    packet(decoded);
    position += used;
  }
}

void Reassembler::words(const std::vector<uint32_t>& words)
{
  for (uint32_t word : words) {
    if (word_bytes_.empty()) {
      if (word == idle_word || word == training_word)
        continue;
      if ((word >> 16) != start_code) {
        error(format("stray link word 0x%06x", int(word)));
        continue;
      }
    }

    word_bytes_.push_back(uint8_t(word >> 16));
    word_bytes_.push_back(uint8_t(word >> 8));
    word_bytes_.push_back(uint8_t(word));
    if (word_bytes_.size() < link_header_bytes)
      continue;

    if (crc8(word_bytes_.data(), 11) != word_bytes_[11]) {
      error("link packet with a bad header CRC");
      word_bytes_.clear();
      continue;
    }
    int count = word_bytes_[8] << 8 | word_bytes_[9];
    if (count > code_shape(code_long).bytes) {
      error(format("link packet with byte count %d", count));
      word_bytes_.clear();
      continue;
    }
    if (word_bytes_.size() < link_packet_size(count))
      continue;

    bytes(word_bytes_.data(), word_bytes_.size());
    word_bytes_.clear();
  }
}

// SEGMENTS
void Reassembler::segment(int channel, int flow, const std::vector<uint8_t>& segment)
{
  segments_++;
  if (segment.size() < segment_header_bytes) {
    if (std::any_of(segment.begin(), segment.end(), [](uint8_t byte) { return byte != 0; }))
      error(format("channel %d flow %d: part below 4 bytes is not zero", channel, flow));
    return;
  }

  FlowState& state = flows_[flow];
  SegmentHeader header;
  if (!decode_segment_header(segment.data(), header)) {
    error(format("channel %d flow %d: segment header CRC", channel, flow));
    return;
  }

  // Segments of one flow start in sequence order but can finish out of order.
  int ahead = (header.sequence - state.expected) & (sequence_space - 1);
  if (state.held.count(header.sequence)) {
    error(format("flow %d: sequence %d arrived twice", flow, header.sequence));
    return;
  }
  if (ahead >= sequence_space / 2) {
    misordered_++;
    error(format("flow %d: sequence %d arrived twice or after its gap, expected %d", flow, header.sequence,
                 state.expected));
    return;
  }

  // A segment beyond the window gives up on the missing one. What is held
  // goes out in order, and the flow resumes at the next frame header.
  if (ahead > reorder_limit) {
    error(format("flow %d: sequence %d arrived %d ahead of missing sequence %d", flow, header.sequence, ahead,
                 state.expected));
    std::vector<uint16_t> order;
    for (const auto& entry : state.held)
      order.push_back(entry.first);
    uint16_t from = state.expected;
    std::sort(order.begin(), order.end(), [from](uint16_t a, uint16_t b) {
      return ((a - from) & (sequence_space - 1)) < ((b - from) & (sequence_space - 1));
    });
    for (uint16_t sequence : order) {
      if (sequence != state.expected)
        state.synced = false;
      deliver(flow, sequence);
    }
    if (header.sequence != state.expected) {
      state.synced = false;
      state.expected = header.sequence;
    }
  }

  most_ahead_ = std::max(most_ahead_, ahead);
  state.held[header.sequence] = segment;
  while (state.held.count(state.expected))
    deliver(flow, state.expected);
}

void Reassembler::deliver(int flow, uint16_t sequence)
{
  FlowState& state = flows_[flow];
  std::vector<uint8_t> segment = std::move(state.held[sequence]);
  state.held.erase(sequence);
  SegmentHeader header;
  decode_segment_header(segment.data(), header);
  flow_bytes(flow, header, std::vector<uint8_t>(segment.begin() + segment_header_bytes, segment.end()));
  state.expected = (sequence + 1) & (sequence_space - 1);
}

void Reassembler::flow_bytes(int flow, const SegmentHeader& header, const std::vector<uint8_t>& body)
{
  FlowState& state = flows_[flow];
  size_t position = 0;
  bool header_seen = false;

  if (!state.synced) {
    if (!header.pointer_valid)
      return;
    position = header.pointer;
    state.synced = true;
    state.in_frame = false;
    state.header.clear();
    state.frame.clear();
  }

  while (position < body.size()) {
    if (state.in_frame) {
      size_t take = std::min(body.size() - position, size_t(state.current.length) - state.frame.size());
      state.frame.insert(state.frame.end(), body.begin() + position, body.begin() + position + take);
      position += take;
      if (state.frame.size() == state.current.length) {
        DeliveredFrame frame;
        frame.flow = flow;
        frame.port = state.current.type - 1;
        frame.count = state.current.count;
        frame.bytes = state.frame;
        frame.fcs_good = fcs_ok(state.frame);
        if (!frame.fcs_good)
          error(format("flow %d: frame %d of port %d has a bad FCS", flow, frame.count, frame.port));
        frames_.push_back(frame);
        state.in_frame = false;
        state.frame.clear();
      }
      continue;
    }

    if (state.header.empty()) {
      if (body[position] == type_pad) {
        if (std::any_of(body.begin() + position, body.end(), [](uint8_t byte) { return byte != 0; }))
          error(format("flow %d sequence %d: pad is not zero", flow, header.sequence));
        pad_bytes_ += body.size() - position;
        break;
      }
      if (!header_seen) {
        header_seen = true;
        if (!header.pointer_valid || header.pointer != position)
          error(format("flow %d sequence %d: pointer %d, first frame header at %d", flow, header.sequence,
                       header.pointer_valid ? header.pointer : -1, int(position)));
      }
    }

    while (state.header.size() < frame_header_bytes && position < body.size())
      state.header.push_back(body[position++]);
    if (state.header.size() < frame_header_bytes)
      break;

    FrameHeader frame_header;
    bool good = decode_frame_header(state.header.data(), frame_header);
    state.header.clear();
    if (!good || frame_header.length < 64 || frame_header.length > 2000 || frame_header.flow != flow) {
      error(format("flow %d sequence %d: broken frame header", flow, header.sequence));
      state.synced = false;
      return;
    }
    state.current = frame_header;
    state.in_frame = true;
    state.frame.clear();
  }

  if (header.pointer_valid && !header_seen)
    error(format("flow %d sequence %d: pointer set but no frame header starts", flow, header.sequence));
}

void Reassembler::finish()
{
  for (int flow = 0; flow < flow_count; flow++) {
    FlowState& state = flows_[flow];
    if (!state.held.empty())
      error(format("flow %d: sequence %d missing, %d segments held", flow, state.expected, int(state.held.size())));
  }
  for (int channel = 0; channel < channel_count; channel++)
    if (parts_[channel].open)
      error(format("channel %d: part of tag 0x%04x not finished", channel, parts_[channel].tag));
}

// REORDER BOUND
// A part P of the flow that completes ahead of an earlier part S was released
// after S and before S completed, so before S's deadline, and P completes
// after S's first codeword starts, so after S's release. On S's own channel
// P follows S. On another channel c, P's deadline lies after S's release and
// before S's deadline plus c's window.
int reorder_bound(const Case& spec, const CaseResult& result)
{
  // Deadlines of each flow's ticketed parts by channel, in part order. A
  // channel's parts come in grant order, so their deadlines never fall.
  struct Entry {
    size_t part;
    int64_t deadline;
  };
  std::map<int, std::array<std::vector<Entry>, channel_count>> flows;
  for (size_t p = 0; p < result.parts.size(); p++) {
    const PartResult& part = result.parts[p];
    if (!part.ticketed)
      continue;
    const Grant& grant = result.grants[part.grant].grant;
    flows[grant.flow][grant.channel].push_back({p, int64_t(part.deadline)});
  }

  int bound = 0;
  for (const auto& flow : flows) {
    const auto& channels = flow.second;
    std::array<std::vector<int64_t>, channel_count> sorted;
    for (int c = 0; c < channel_count; c++) {
      for (const Entry& entry : channels[c])
        sorted[c].push_back(entry.deadline);
      std::sort(sorted[c].begin(), sorted[c].end());
    }
    for (int c = 0; c < channel_count; c++) {
      int64_t window = spec.channels[c].timebase.window;
      const auto& own = channels[c];
      for (size_t i = 0; i < own.size(); i++) {
        int64_t deadline = own[i].deadline;
        int count = 0;
        for (size_t j = i + 1; j < own.size() && own[j].deadline < deadline + window; j++)
          count++;
        for (int other = 0; other < channel_count; other++) {
          if (other == c)
            continue;
          int64_t other_window = spec.channels[other].timebase.window;
          auto low = std::upper_bound(sorted[other].begin(), sorted[other].end(), deadline - window);
          auto high = std::lower_bound(sorted[other].begin(), sorted[other].end(), deadline + other_window);
          if (high > low)
            count += int(high - low);
        }
        bound = std::max(bound, count);
      }
    }
  }
  return std::min(bound, int(Reassembler::max_reorder));
}

}  // namespace packer
