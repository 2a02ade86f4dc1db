#include "scoreboard.h"

#include <algorithm>
#include <cstdio>

namespace {

std::string grant_name(int channel, uint16_t tag) {
  char text[32];
  std::snprintf(text, sizeof text, "ch%d tag 0x%04X", channel, tag);
  return text;
}

int expected_packets(const packer::Plan& plan) {
  return plan.codewords.empty() ? 1 : int(plan.codewords.size());
}

}  // namespace

Scoreboard::Scoreboard(const packer::Case& spec, const packer::CaseResult& expected)
    : spec_(spec), expected_(expected) {
  for (const auto& result : expected_.grants) {
    if (result.refused != 0)
      continue;
    GrantState state;
    state.result = &result;
    grants_[{result.grant.channel, result.grant.tag}].push_back(state);
  }
  for (const auto& packet : expected_.packets)
    if (!model_packets_.emplace(std::make_tuple(packet.channel, packet.tag, packet.frame, packet.index), &packet)
             .second)
      fail(grant_name(packet.channel, packet.tag) + " is used by two grants in frame " +
           std::to_string(packet.frame) + ", which the checks cannot tell apart");
  for (const auto& part : expected_.parts) {
    const packer::GrantResult& result = expected_.grants[size_t(part.grant)];
    deadlines_[{&result, result.plan.parts[size_t(part.part)].frame}] = part.deadline;
  }
  reorder_limit_ = packer::reorder_bound(spec_, expected_);
  reassembler_.reorder_limit = reorder_limit_;
}

void Scoreboard::fail(const std::string& text) {
  if (failures_.size() < 30 || final_)
    failures_.push_back(text);
  else
    suppressed_++;
}

// A channel armed again takes a new timebase, and the model times the parts
// that it had not yet released by that one, so deadlines come from its parts.
int64_t Scoreboard::deadline(const packer::GrantResult& result, int64_t frame) const {
  auto found = deadlines_.find({&result, frame});
  if (found != deadlines_.end())
    return found->second;
  return packer::frame_deadline(spec_.channels[result.grant.channel].timebase, frame);
}

bool Scoreboard::in_window(uint64_t time) const {
  for (const auto& window : windows_)
    if (time >= window.from && time < window.until)
      return true;
  return false;
}

Scoreboard::GrantState* Scoreboard::find(int channel, uint16_t tag) {
  auto found = grants_.find({channel, tag});
  if (found == grants_.end())
    return nullptr;
  for (auto& state : found->second)
    if (state.packets < expected_packets(state.result->plan))
      return &state;
  return nullptr;
}

size_t Scoreboard::grants_open() const {
  size_t open = 0;
  for (const auto& entry : grants_)
    for (const auto& state : entry.second)
      if (!state.lost && state.packets < expected_packets(state.result->plan))
        open++;
  return open;
}

uint64_t Scoreboard::last_deadline() const {
  int64_t last = 0;
  for (const auto& entry : grants_)
    for (const auto& state : entry.second) {
      for (const auto& part : state.result->plan.parts)
        last = std::max(last, deadline(*state.result, part.frame));
      if (state.result->plan.parts.empty())
        last = std::max(last, deadline(*state.result, state.result->grant.frame));
    }
  return cycle_time(last);
}

uint64_t Scoreboard::flow_bytes(int flow) const {
  uint64_t bytes = 0;
  for (const auto& frame : delivered_)
    if (frame.flow == flow)
      bytes += frame.bytes.size() + packer::frame_header_bytes;
  return bytes;
}

void Scoreboard::restart(bool any_sequence) {
  reassembler_.finish();
  delivered_.insert(delivered_.end(), reassembler_.frames().begin(), reassembler_.frames().end());
  most_ahead_ = std::max(most_ahead_, reassembler_.most_ahead());
  reassembler_ = packer::Reassembler();
  reassembler_.reorder_limit = reorder_limit_;
  reassembler_.any_first_sequence = any_sequence;
  any_sequence_ = any_sequence;
  sequence_known_.fill(false);
  sending_ = {};
  for (auto& entry : grants_)
    for (auto& state : entry.second)
      if (state.packets < expected_packets(state.result->plan))
        state.lost = true;
}

void Scoreboard::refusal(int channel, uint16_t tag, int reason, uint64_t time) {
  if (in_window(time)) {
    refused_seen_.insert({channel, tag});
    for (auto& state : grants_[{channel, tag}])
      state.lost = true;
    return;
  }
  for (const auto& result : expected_.grants) {
    if (result.grant.channel != channel || result.grant.tag != tag || result.refused == 0)
      continue;
    if (refused_seen_.count({channel, tag}))
      continue;
    refused_seen_.insert({channel, tag});
    if (result.refused != reason) {
      char text[96];
      std::snprintf(text, sizeof text, "grant %s refused with reason %d, model says %d",
                    grant_name(channel, tag).c_str(), reason, result.refused);
      fail(text);
    }
    return;
  }
  fail("grant " + grant_name(channel, tag) + " refused with reason " + std::to_string(reason) +
       ", model accepts it");
}

void Scoreboard::arrival(const LinkReceiver::Arrival& arrival) {
  const packer::LinkPacket& packet = arrival.packet;
  packets_++;
  track_segment(packet, arrival.last);
  payload_bytes_ += packet.payload.size();
  std::string name = grant_name(packet.channel, packet.tag);
  char text[200];

  GrantState* grant = find(packet.channel, packet.tag);
  if (!grant) {
    std::snprintf(text, sizeof text, "packet for %s index %d matches no open grant", name.c_str(), packet.index);
    fail(text);
    return;
  }
  const packer::GrantResult& result = *grant->result;
  const packer::Plan& plan = result.plan;

  // PLAN
  int64_t frame = result.grant.frame;
  bool first = true, last_of_part = true, last_of_grant = true;
  int code = packer::code_none, bytes = 0;
  if (!plan.codewords.empty()) {
    if (packet.index != grant->next_index) {
      if (!in_window(arrival.last)) {
        std::snprintf(text, sizeof text, "%s codeword %d arrived, expected %d", name.c_str(), packet.index,
                      grant->next_index);
        fail(text);
      }
      if (packet.index >= int(plan.codewords.size()) || packet.index < grant->next_index)
        return;
      grant->lost = true;
      grant->part_bytes.clear();
      grant->header_checked = true;
      grant->next_index = packet.index;
    }
    if (packet.index >= int(plan.codewords.size())) {
      std::snprintf(text, sizeof text, "%s codeword %d beyond the plan's %zu", name.c_str(), packet.index,
                    plan.codewords.size());
      fail(text);
      return;
    }
    const packer::Codeword& codeword = plan.codewords[packet.index];
    frame = codeword.frame;
    first = codeword.first_of_part;
    last_of_part = codeword.last_of_part;
    last_of_grant = codeword.last_of_grant;
    code = codeword.code;
    bytes = codeword.bytes;
  } else if (packet.index != 0) {
    fail(name + " has no codeword but sent index " + std::to_string(packet.index));
  }

  if (packet.code != code || int(packet.payload.size()) != bytes || packet.frame != uint16_t(frame) ||
      packet.first_of_part != first || packet.last_of_part != last_of_part ||
      packet.last_of_grant != last_of_grant || packet.flow != result.grant.flow) {
    std::snprintf(text, sizeof text,
                  "%s codeword %d: code %d bytes %zu frame %u flags %d%d%d flow %d, model code %d bytes %d "
                  "frame %u flags %d%d%d flow %d",
                  name.c_str(), packet.index, packet.code, packet.payload.size(), packet.frame,
                  packet.first_of_part, packet.last_of_part, packet.last_of_grant, packet.flow, code, bytes,
                  uint16_t(frame), first, last_of_part, last_of_grant, result.grant.flow);
    fail(text);
  }

  // DEADLINE
  // The design counts a codeword late at the hand-over, so the pins may see
  // it up to the link path's latency after its deadline.
  uint64_t latest =
      cycle_time(deadline(result, frame)) + LinkReceiver::pin_latency(packet.payload.size()) + uncertainty_;
  pin_margin_ = std::min(pin_margin_, int64_t(latest) - int64_t(arrival.last));
  if (arrival.last > latest) {
    late_++;
    std::snprintf(text, sizeof text, "%s codeword %d late at the pins by %.3f us", name.c_str(), packet.index,
                  double(arrival.last - latest) / picoseconds_per_microsecond);
    fail(text);
  }

  // PAYLOAD
  if (exact_) {
    auto model = model_packets_.find(std::make_tuple(packet.channel, packet.tag, packet.frame, packet.index));
    if (model == model_packets_.end()) {
      fail(name + " codeword " + std::to_string(packet.index) + " missing from the model's packets");
    } else if (model->second->payload != packet.payload) {
      size_t at = 0;
      const auto& want = model->second->payload;
      while (at < want.size() && at < packet.payload.size() && want[at] == packet.payload[at])
        at++;
      std::snprintf(text, sizeof text, "%s codeword %d payload differs from the model at byte %zu",
                    name.c_str(), packet.index, at);
      fail(text);
    }
  }

  if (first) {
    grant->part_bytes.clear();
    grant->header_checked = false;
  }
  grant->part_bytes.insert(grant->part_bytes.end(), packet.payload.begin(), packet.payload.end());
  if (!grant->header_checked && grant->part_bytes.size() >= packer::segment_header_bytes) {
    grant->header_checked = true;
    check_start(*grant, arrival.last);
  }
  if (last_of_part && !plan.parts.empty()) {
    for (const auto& part : plan.parts)
      if (packet.index >= part.first_codeword && packet.index < part.first_codeword + std::max(part.codewords, 1))
        check_part(*grant, part);
  }

  // FAR END
  size_t errors_before = reassembler_.errors().size();
  size_t frames_before = reassembler_.frames().size();
  uint64_t misordered_before = reassembler_.misordered();
  reassembler_.packet(packet);
  bool misordered = reassembler_.misordered() > misordered_before;
  if (misordered)
    misordered_++;
  for (size_t i = errors_before; i < reassembler_.errors().size(); i++) {
    if (misordered && misorder_expected_ && i + 1 == reassembler_.errors().size())
      continue;
    if (!in_window(arrival.last))
      fail("far end: " + reassembler_.errors()[i]);
  }
  for (size_t i = frames_before; i < reassembler_.frames().size(); i++)
    if (!reassembler_.frames()[i].fcs_good)
      fail("far end rebuilt a frame of flow " + std::to_string(reassembler_.frames()[i].flow) + " with a bad FCS");

  grant->next_index++;
  grant->packets++;
}

// The link scheduler compares each segment's first codeword with the
// segments that the other channels are still sending. The link keeps the
// scheduler's order, so the same comparison on the packets as they arrive
// gives its count.
void Scoreboard::track_segment(const packer::LinkPacket& packet, uint64_t time) {
  size_t channel = size_t(packet.channel);
  packer::SegmentHeader header;
  if (packet.code != packer::code_none && packet.first_of_part &&
      packet.payload.size() >= packer::segment_header_bytes &&
      packer::decode_segment_header(packet.payload.data(), header)) {
    bool ahead = false;
    for (size_t other = 0; other < sending_.size(); other++) {
      const Sending& older = sending_[other];
      if (other == channel || !older.valid || older.flow != packet.flow ||
          ((header.sequence - older.sequence) & 0xFFF) < 0x800)
        continue;
      if (!ahead && first_far_ahead_.empty()) {
        char text[200];
        std::snprintf(text, sizeof text, "flow %d sequence %d started on channel %d at %.3f us while channel %zu "
                      "was still sending sequence %d", packet.flow, header.sequence, packet.channel,
                      double(time) / picoseconds_per_microsecond, other, older.sequence);
        first_far_ahead_ = text;
      }
      ahead = true;
    }
    if (ahead)
      far_ahead_[channel]++;
    sending_[channel] = Sending{true, packet.flow, header.sequence};
  }
  if (packet.last_of_part)
    sending_[channel].valid = false;
}

// A part's first codeword waits for every earlier ticket, so a flow's
// segments start in sequence order even though they may end in any order.
void Scoreboard::check_start(GrantState& grant, uint64_t time) {
  packer::SegmentHeader header;
  if (!packer::decode_segment_header(grant.part_bytes.data(), header))
    return;
  int flow = grant.result->grant.flow;
  int expected = sequence_known_[flow] ? (sequence_[flow] + 1) & 0xFFF : any_sequence_ ? header.sequence : 0;
  if (header.sequence != expected && !in_window(time)) {
    char text[160];
    std::snprintf(text, sizeof text, "%s flow %d started sequence %d, expected %d",
                  grant_name(grant.result->grant.channel, grant.result->grant.tag).c_str(), flow, header.sequence,
                  expected);
    fail(text);
  }

  // A late start leaves the last number alone, so one swap does not blame
  // every later segment.
  if (!sequence_known_[flow] || ((header.sequence - sequence_[flow]) & 0xFFF) < 0x800) {
    sequence_[flow] = header.sequence;
    sequence_known_[flow] = true;
  }
}

void Scoreboard::check_part(GrantState& grant, const packer::Part& part) {
  const auto& bytes = grant.part_bytes;
  std::string name = grant_name(grant.result->grant.channel, grant.result->grant.tag);
  char text[160];
  if (grant.lost && int(bytes.size()) != part.capacity)
    return;
  parts_checked_++;
  if (int(bytes.size()) != part.capacity) {
    parts_off_capacity_++;
    std::snprintf(text, sizeof text, "%s part of frame %lld placed %zu bytes, capacity %d", name.c_str(),
                  (long long)part.frame, bytes.size(), part.capacity);
    fail(text);
    return;
  }
  if (part.capacity < packer::segment_header_bytes) {
    if (std::any_of(bytes.begin(), bytes.end(), [](uint8_t b) { return b != 0; }))
      fail(name + " part below 4 bytes is not all zero");
    return;
  }
  packer::SegmentHeader header;
  if (!packer::decode_segment_header(bytes.data(), header))
    fail(name + " segment header CRC-8 is wrong");
}

void Scoreboard::finish(const std::vector<SentFrame>& sent) {
  char text[200];
  size_t errors_before = reassembler_.errors().size();
  reassembler_.finish();
  for (size_t i = errors_before; i < reassembler_.errors().size(); i++)
    if (windows_.empty())
      fail("far end: " + reassembler_.errors()[i]);
  delivered_.insert(delivered_.end(), reassembler_.frames().begin(), reassembler_.frames().end());

  // EVERY GRANT SENT
  for (const auto& entry : grants_)
    for (const auto& state : entry.second) {
      int want = expected_packets(state.result->plan);
      if (state.packets >= want)
        continue;
      if (state.lost || in_window(cycle_time(deadline(*state.result, state.result->grant.frame))))
        continue;
      std::snprintf(text, sizeof text, "grant %s sent %d of %d packets",
                    grant_name(entry.first.first, entry.first.second).c_str(), state.packets, want);
      fail(text);
    }

  for (const auto& result : expected_.grants)
    if (result.refused != 0 && !refused_seen_.count({result.grant.channel, result.grant.tag})) {
      std::snprintf(text, sizeof text, "grant %s not refused, model refuses it with reason %d",
                    grant_name(result.grant.channel, result.grant.tag).c_str(), result.refused);
      fail(text);
    }

  // FRAMES
  const auto& delivered = delivered_;
  frames_ = delivered.size();
  std::map<std::vector<uint8_t>, int> sent_count;
  std::map<std::vector<uint8_t>, const SentFrame*> sent_by_bytes;
  for (const auto& frame : sent) {
    sent_count[*frame.bytes]++;
    sent_by_bytes[*frame.bytes] = &frame;
  }
  std::map<std::vector<uint8_t>, int> seen;
  for (const auto& frame : delivered) {
    if (!sent_count.count(frame.bytes)) {
      std::snprintf(text, sizeof text, "flow %d frame of %zu bytes was never sent", frame.flow, frame.bytes.size());
      fail(text);
    } else if (++seen[frame.bytes] > sent_count[frame.bytes]) {
      std::snprintf(text, sizeof text, "flow %d frame of %zu bytes delivered twice", frame.flow, frame.bytes.size());
      fail(text);
    }
  }

  // Per flow and port, the frames delivered are the frames the model's queue
  // took, in order: a prefix without loss, a subsequence with it.
  std::map<std::pair<int, int>, std::vector<const std::vector<uint8_t>*>> model_order, dut_order;
  std::vector<std::pair<int, const SentFrame*>> paced_frames;
  if (paced_) {
    for (const auto& frame : sent) {
      if (!frame.good)
        continue;
      const std::vector<uint8_t>& bytes = *frame.bytes;
      int flow = default_flows_[frame.port];
      if (bytes.size() >= 16 && bytes[12] == 0x81 && bytes[13] == 0x00 && (bytes[14] << 8 | bytes[15]) % 4096 < 64)
        flow = bytes[15] & 0x3F;
      model_order[{flow, frame.port}].push_back(frame.bytes);
      paced_frames.emplace_back(flow, &frame);
    }
  } else {
    for (const auto& frame : expected_.committed)
      model_order[{frame.flow, frame.port}].push_back(&frame.bytes);
  }
  for (const auto& frame : delivered)
    dut_order[{frame.flow, frame.port}].push_back(&frame.bytes);

  // The model's far end starts again at each core reset, as the design's
  // does once the host has set the core up again.
  std::vector<packer::DeliveredFrame> model_frames;
  for (size_t epoch = 0; epoch <= expected_.core_resets.size(); epoch++) {
    packer::Reassembler model_far_end;
    model_far_end.reorder_limit = reorder_limit_;
    for (size_t i = 0; i < expected_.packets.size(); i++)
      if (size_t(expected_.packet_epochs[i]) == epoch)
        model_far_end.packet(expected_.packets[i]);
    model_far_end.finish();
    model_frames.insert(model_frames.end(), model_far_end.frames().begin(), model_far_end.frames().end());
  }
  std::map<std::pair<int, int>, size_t> model_delivered;
  for (const auto& frame : model_frames)
    model_delivered[{frame.flow, frame.port}]++;

  bool lossy = !windows_.empty() || !frame_windows_.empty();
  for (const auto& entry : dut_order) {
    const auto& want = model_order[entry.first];
    const auto& got = entry.second;
    size_t position = 0;
    for (size_t i = 0; i < got.size(); i++) {
      if (lossy) {
        while (position < want.size() && *want[position] != *got[i])
          position++;
        if (position == want.size()) {
          std::snprintf(text, sizeof text, "flow %d port %d frame %zu out of order or not committed by the model",
                        entry.first.first, entry.first.second, i);
          fail(text);
          break;
        }
        position++;
      } else if (i >= want.size() || *want[i] != *got[i]) {
        std::snprintf(text, sizeof text, "flow %d port %d frame %zu differs from the model's queue order",
                      entry.first.first, entry.first.second, i);
        fail(text);
        break;
      }
    }
  }
  if (!lossy && exact_ && !paced_)
    for (const auto& entry : model_delivered) {
      size_t got = dut_order.count(entry.first) ? dut_order[entry.first].size() : 0;
      if (got != entry.second) {
        std::snprintf(text, sizeof text, "flow %d port %d rebuilt %zu frames, the model %zu", entry.first.first,
                      entry.first.second, got, entry.second);
        fail(text);
      }
    }

  // With losses, every frame that the model delivers and that was on the wire
  // outside every loss window must still arrive.
  if (lossy) {
    std::set<std::vector<uint8_t>> arrived;
    for (const auto& frame : delivered)
      arrived.insert(frame.bytes);

    size_t missing = 0;
    for (const auto& frame : model_frames) {
      auto found = sent_by_bytes.find(frame.bytes);
      if (found == sent_by_bytes.end() || arrived.count(frame.bytes))
        continue;
      const SentFrame& wire = *found->second;
      bool excused = false;
      for (const auto& window : frame_windows_)
        if ((window.first < 0 || window.first == wire.port) && wire.end >= window.second.from &&
            wire.start < window.second.until)
          excused = true;
      if (excused)
        continue;
      if (missing++ == 0) {
        std::snprintf(text, sizeof text, "flow %d port %d frame sent at %.3f us never rebuilt", frame.flow,
                      frame.port, double(wire.start) / picoseconds_per_microsecond);
        fail(text);
      }
    }
    if (missing > 1)
      fail(std::to_string(missing) + " frames outside every loss window never rebuilt");
  }

  // Paced: every good frame sent outside the loss windows arrives.
  if (paced_) {
    std::set<std::vector<uint8_t>> arrived;
    for (const auto& frame : delivered)
      arrived.insert(frame.bytes);
    size_t missing = 0;
    for (const auto& entry : paced_frames) {
      const SentFrame& wire = *entry.second;
      if (arrived.count(*wire.bytes))
        continue;
      bool excused = false;
      for (const auto& window : frame_windows_)
        if ((window.first < 0 || window.first == wire.port) && wire.end >= window.second.from &&
            wire.start < window.second.until)
          excused = true;
      if (excused)
        continue;
      if (missing++ == 0) {
        std::snprintf(text, sizeof text, "flow %d port %d frame due at %.3f us was dropped or never rebuilt",
                      entry.first, wire.port, double(wire.start) / picoseconds_per_microsecond);
        fail(text);
      }
    }
    if (missing > 1)
      fail(std::to_string(missing) + " frames sent under PAUSE never rebuilt");
  }
}
