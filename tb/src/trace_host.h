#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <string>
#include <tuple>
#include <vector>

#include "packer_model.h"
#include "simulation.h"
#include "usb_chip.h"

// The host's side of the trace: TRACE_READ at the pace a case asks for,
// chunks put together from TRACE_DATA in ring order and decoded per channel,
// and every record and stored byte compared with the reference model's parts
// and with the segments that came over the link.
class TraceHost {
 public:
  // A codeword's payload from the link and the time its packet's last word
  // reached the pins, by channel, tag, frame of the codeword's first bit and
  // codeword index. The frame tells apart grants of one channel that share a
  // tag.
  struct LinkPayload {
    std::vector<uint8_t> bytes;
    uint64_t arrival = 0;
  };
  using Payloads = std::map<std::tuple<int, uint16_t, uint16_t, uint16_t>, LinkPayload>;

  TraceHost(Simulation& simulation, UsbChip& usb);

  // Read-back items of the case at their simulated times.
  void schedule(const packer::Readback& readback, uint64_t time);

  // A write of the trace control register has been answered with status 0.
  void control_written(uint32_t value);
  // A write of the ring size has been answered with status 0.
  void ring_written(uint32_t chunks) { ring_chunks_ = chunks; }
  // The eth domain's reset: capture stops and its registers clear.
  void eth_reset(uint64_t from, uint64_t until);
  // A core reset: parts not yet through the trace FIFO are dropped uncounted,
  // and core time starts again, so records of parts released after it carry
  // deadlines and times from the origin that `rebase` gives once the host
  // has read the new core time and set the core up again.
  void core_reset(uint64_t from, uint64_t until) { core_resets_.push_back({from, until, 0, 0, false}); }
  void rebase(int64_t core_cycles, uint64_t uncertainty);

  // Core cycles at case time 0, and the uncertainty of simulated time
  // against them, in picoseconds.
  void set_origin(int64_t core_cycles, uint64_t uncertainty) {
    origin_cycles_ = core_cycles;
    uncertainty_ = uncertainty;
  }
  // Every whole chunk read back is also written to this file.
  void dump_to(const std::string& path) { dump_path_ = path; }
  // The scoreboard's self-test: the model's record of this part of the first
  // channel with parts gets a wrong deadline, which the check must catch.
  void damage(int part) { damaged_part_ = part; }
  bool used() const { return used_; }
  bool enabled() const { return enabled_; }
  bool reading_done() const { return asked_.empty(); }

  // Reads one TRACE_READ now, whatever the pace.
  void read_now(int bytes, bool pair = false);
  uint64_t last_count() const { return last_count_; }
  uint64_t reads_answered() const { return answered_; }

  // TRACE_READs sent while an earlier one was unanswered, the most that the
  // bridge can count in 0xA003, and the second reads of pairs whose first
  // answer carried bytes, which it must count.
  uint64_t reads_overlapping() const { return overlapping_; }
  uint64_t pairs_counted() const { return pairs_counted_; }

  // Trace registers read at the end, -1 where unreadable.
  struct Counters {
    int64_t captured = -1;
    int64_t lost = -1;
    int64_t laps = -1;
    int64_t write_pointer = -1;
  };

  // Checks after the last TRACE_DATA. `link_whole` says that no reset could
  // drop a packet, so every traced part's codewords came.
  std::vector<std::string> check(const packer::Case& spec, const packer::CaseResult& expected, bool exact,
                                 const Payloads& payloads, bool link_whole, const Counters& counters,
                                 uint64_t case_origin);

  uint64_t bytes_read() const { return bytes_read_; }
  // TRACE_DATA answers dropped because an eth reset may have cut them.
  uint64_t discarded() const { return discarded_; }
  uint64_t records() const;
  // Chunks compared byte for byte with the decoded records cut into chunks again.
  uint64_t chunks_compared() const { return chunks_compared_; }

 private:
  struct Epoch {
    uint64_t start = 0;         // answer to the write that enabled capture
    bool cut = false;           // ended by an eth reset
    uint64_t chunks = 0;        // whole chunks read back
  };

  struct CoreReset {
    uint64_t from = 0;
    uint64_t until = 0;
    int64_t origin = 0;         // core cycles at case time 0 after the reset
    uint64_t recovered = 0;     // the host has set the core up again
    bool based = false;
  };

  void issue();
  void send_pair();
  void tick(uint64_t generation);
  void keep_chunk(const uint8_t* bytes);
  void compare_chunks(int epoch);
  void compare_run(int channel, int epoch, size_t from, size_t until, size_t first_chunk, size_t end_chunk,
                   bool closed);
  void skip();
  void move_ahead();
  void data(const UsbChip::Response& response);
  int64_t origin_at(uint64_t time) const;
  bool dropped_by_reset(uint64_t grant_sent, const LinkPayload* first) const;

  Simulation& simulation_;
  UsbChip& usb_;
  packer::TraceDecoder decoder_;
  std::vector<uint8_t> chunk_;
  std::vector<Epoch> epochs_;
  std::vector<std::pair<uint64_t, uint64_t>> resets_;
  struct Asked {
    uint64_t time = 0;
    bool pair = false;          // first read of a pair
  };
  std::deque<Asked> asked_;      // each TRACE_READ not yet answered
  int pairs_ = 0;                // pairs waiting for the reads in flight
  int pair_bytes_ = 0;
  uint64_t overlapping_ = 0;
  uint64_t pairs_counted_ = 0;
  uint64_t discarded_ = 0;
  uint64_t ring_chunks_ = 131072;
  uint64_t offset_ = 0;          // read pointer as the host keeps it, bytes since capture was enabled
  int skip_chunks_ = 0;          // a read pointer move waiting for the reads in flight
  int ahead_chunks_ = 0;         // a move past the write pointer waiting for the reads in flight
  bool moving_ = false;          // a read pointer write not yet answered
  int skips_ = 0;
  int aheads_refused_ = 0;
  int bytes_ = 0;
  double every_ = 0;
  uint64_t generation_ = 0;
  bool enabled_ = false;
  bool used_ = false;
  int64_t origin_cycles_ = 0;
  uint64_t uncertainty_ = 0;
  uint64_t bytes_read_ = 0;
  uint64_t last_count_ = 0;
  uint64_t answered_ = 0;
  std::vector<std::string> errors_;
  std::vector<CoreReset> core_resets_;
  // Each channel's chunks of the current capture with their counts, to be
  // compared with the chunks that the decoded records make again.
  std::array<std::vector<uint8_t>, packer::channel_count> stream_chunks_{};
  std::array<std::vector<uint32_t>, packer::channel_count> stream_counts_{};
  // Time at which each of a channel's decoded entries was read back.
  std::array<std::vector<uint64_t>, packer::channel_count> read_times_{};
  uint64_t chunks_compared_ = 0;
  std::string dump_path_;
  int damaged_part_ = -1;
};
