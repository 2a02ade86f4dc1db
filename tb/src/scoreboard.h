#pragma once

#include <algorithm>
#include <array>
#include <cstdint>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "link_receiver.h"
#include "packer_model.h"

// Checks every packet from the link against the reference model's plan, and
// every frame that the far end rebuilds against the frames that were sent.
class Scoreboard {
 public:
  struct Window {
    uint64_t from = 0;         // picoseconds
    uint64_t until = 0;
  };

  Scoreboard(const packer::Case& spec, const packer::CaseResult& expected);

  // Simulated time of core cycle 0 of the case, and its uncertainty.
  void set_origin(uint64_t origin, uint64_t uncertainty) { origin_ = origin; uncertainty_ = uncertainty; }
  uint64_t origin() const { return origin_; }
  uint64_t uncertainty() const { return uncertainty_; }
  uint64_t cycle_time(int64_t cycles) const { return origin_ + uint64_t(cycles * 20000); }

  // Payload compared byte for byte with the model's packets.
  void set_exact(bool exact) { exact_ = exact; }
  bool exact() const { return exact_; }
  // Frames and packets inside a window may be lost, never duplicated or damaged.
  void add_loss_window(Window window) { windows_.push_back(window); }

  // The stations honour PAUSE, so frames leave later than the case says and
  // the model's queue, which drops instead, is no guide. Every good frame sent
  // must then be rebuilt, in the order sent per flow and port.
  void set_paced(const std::array<int, 2>& default_flows) { paced_ = true; default_flows_ = default_flows; }
  bool paced() const { return paced_; }

  // Frames of a port (-1 for both) on the wire inside a window may be lost.
  void add_frame_loss(int port, Window window) { frame_windows_.push_back({port, window}); }

  // Bytes of a flow still queued in the core at the end (0x1140 + f), frame
  // headers included.

  // A core reset: sequence numbers start again at 0. A link reset: segments
  // are lost, so each flow's next sequence number may be any.
  void restart(bool any_sequence);

  void arrival(const LinkReceiver::Arrival& arrival);
  void refusal(int channel, uint16_t tag, int reason, uint64_t time);

  // Grants accepted whose packets have not all arrived.
  size_t grants_open() const;
  uint64_t last_deadline() const;

  // Final checks, after the link has drained.
  struct SentFrame {
    int port = 0;
    uint64_t start = 0;        // picoseconds
    uint64_t end = 0;
    const std::vector<uint8_t>* bytes = nullptr;
    bool good = true;          // passes every check of the MAC
  };
  void finish(const std::vector<SentFrame>& sent);

  // Failures past the first 30 are only counted, except in the final checks.
  void fail(const std::string& text);
  void final_checks() { final_ = true; }
  const std::vector<std::string>& failures() const { return failures_; }
  size_t failure_count() const { return failures_.size() + suppressed_; }
  uint64_t packets() const { return packets_; }
  uint64_t frames() const { return frames_; }
  uint64_t late() const { return late_; }
  // Far end's reorder limit for the case, and the most it held ahead.
  int reorder_limit() const { return reorder_limit_; }
  int most_ahead() const { return std::max(most_ahead_, reassembler_.most_ahead()); }
  // Least time to spare at the pins over every packet, picoseconds.
  int64_t pin_margin() const { return pin_margin_; }
  uint64_t payload_bytes() const { return payload_bytes_; }
  uint64_t parts_checked() const { return parts_checked_; }
  uint64_t parts_off_capacity() const { return parts_off_capacity_; }

  // Frame header and frame bytes of a flow rebuilt by the far end, after finish.
  uint64_t flow_bytes(int flow) const;

  // Segments that started on a channel while another channel was still
  // sending a segment of their flow 2,048 to 4,095 sequence numbers behind,
  // the count of the channel's register 0x00E, and the first of them as text.
  uint32_t far_ahead(int channel) const { return far_ahead_[size_t(channel)]; }
  const std::string& first_far_ahead() const { return first_far_ahead_; }
  // The case breaks the reorder bound on purpose, so the far end's drops of
  // segments that read as behind the missing one are its expected outcome.
  void expect_misorder() { misorder_expected_ = true; }
  uint64_t misordered() const { return misordered_; }

 private:
  struct GrantState {
    const packer::GrantResult* result = nullptr;
    int next_index = 0;
    int packets = 0;
    bool lost = false;
    std::vector<uint8_t> part_bytes;
    int part = 0;
    bool header_checked = false;
  };

  bool in_window(uint64_t time) const;
  int64_t deadline(const packer::GrantResult& result, int64_t frame) const;
  GrantState* find(int channel, uint16_t tag);
  void check_start(GrantState& grant, uint64_t time);
  void check_part(GrantState& grant, const packer::Part& part);

  const packer::Case& spec_;
  const packer::CaseResult& expected_;
  std::map<std::pair<int, uint16_t>, std::vector<GrantState>> grants_;
  // By channel, tag, frame and index, so grants that share a tag stay apart.
  std::map<std::tuple<int, uint16_t, uint16_t, uint16_t>, const packer::LinkPacket*> model_packets_;
  std::map<std::pair<const packer::GrantResult*, int64_t>, int64_t> deadlines_;   // by grant and part frame
  std::vector<Window> windows_;
  std::vector<std::pair<int, Window>> frame_windows_;
  std::vector<packer::DeliveredFrame> delivered_;
  std::set<std::pair<int, uint16_t>> refused_seen_;
  packer::Reassembler reassembler_;
  struct Sending {
    bool valid = false;
    int flow = 0;
    uint16_t sequence = 0;
  };
  void track_segment(const packer::LinkPacket& packet, uint64_t time);
  std::array<Sending, packer::channel_count> sending_{};
  std::array<uint32_t, packer::channel_count> far_ahead_{};
  std::string first_far_ahead_;
  bool misorder_expected_ = false;
  uint64_t misordered_ = 0;
  std::array<int, packer::flow_count> sequence_{};     // last segment started
  std::array<bool, packer::flow_count> sequence_known_{};
  bool any_sequence_ = false;
  uint64_t origin_ = 0;
  uint64_t uncertainty_ = 0;
  bool exact_ = false;
  bool paced_ = false;
  std::array<int, 2> default_flows_{};
  uint64_t packets_ = 0;
  uint64_t frames_ = 0;
  uint64_t late_ = 0;
  int64_t pin_margin_ = INT64_MAX;
  int reorder_limit_ = 0;
  int most_ahead_ = 0;
  uint64_t payload_bytes_ = 0;
  uint64_t parts_checked_ = 0;
  uint64_t parts_off_capacity_ = 0;
  std::vector<std::string> failures_;
  size_t suppressed_ = 0;
  bool final_ = false;
};
