#pragma once

#include <cstdint>
#include <functional>
#include <string>
#include <vector>

#include "link_receiver.h"
#include "packer_model.h"
#include "scoreboard.h"
#include "simulation.h"
#include "usb_chip.h"

// Figures of a full-load run: port rates seen at the RGMII pins, queue
// occupancy from the free-block register, deadline margins at the link
// receiver and the design's drop and late counters, printed as one block of
// "key value" lines between "RATE BEGIN" and "RATE END".
class RateProbe {
 public:
  RateProbe(Simulation& simulation, const packer::Case& spec, const packer::CaseResult& expected);

  // Reads the free-block register every `step` from `from` to `until`.
  void poll_queue(UsbChip& usb, uint64_t from, uint64_t until, uint64_t step);

  void arrival(const LinkReceiver::Arrival& arrival, uint64_t origin);

  // PAUSE frames that the stations took from the transmit pins, and how long
  // they held back.
  void pauses(uint64_t frames, uint64_t zero_frames, uint64_t held) {
    pause_frames_ = frames;
    zero_frames_ = zero_frames;
    paused_ = held;
  }

  // Bytes the host read back from the trace.
  void trace_read(uint64_t bytes) { trace_bytes_ = bytes; }
  // Chunks that the SDRAM controller wrote, those compared with the records
  // cut into chunks again, records checked and failures of that check.
  void trace_written(uint64_t chunks, uint64_t compared, uint64_t records, uint64_t failures) {
    written_ = {chunks, compared, records, failures};
  }

  // Every queue sample as "microseconds blocks" lines, written with the report.
  void write_samples(const std::string& path) { samples_path_ = path; }

  // A register read that gives true and the data when it ends with status 0.
  using Read = std::function<bool(uint16_t address, uint32_t& data)>;
  void report(const std::string& name, const Scoreboard& scoreboard, const Read& read);

 private:
  struct Port {
    bool clock = false;
    bool valid = false;
    uint64_t cycles = 0;       // receive clock cycles with RX_DV in the frame
    uint64_t frames = 0;
    uint64_t bytes = 0;        // DA to FCS
    uint64_t first = 0;        // first frame's first preamble byte, picoseconds
    uint64_t last = 0;         // last frame's end
  };

  struct Sample {
    uint64_t time = 0;
    uint32_t free = 0;
  };

  void observe();
  void edge(Port& port, bool valid);

  Simulation& simulation_;
  const packer::Case& spec_;
  const packer::CaseResult& expected_;
  Port ports_[2];
  std::vector<Sample> samples_;
  std::string samples_path_;
  uint64_t poll_errors_ = 0;
  uint64_t polls_asked_ = 0;
  uint64_t poll_from_ = 0;
  uint64_t poll_until_ = 0;
  uint64_t trace_bytes_ = 0;
  struct {
    uint64_t chunks = 0, compared = 0, records = 0, failures = 0;
  } written_;
  uint32_t buffer_peak_ = 0;             // words in the scheduler's trace buffer
  uint64_t buffer_peak_at_ = 0;
  uint64_t pause_frames_ = 0;
  uint64_t zero_frames_ = 0;
  uint64_t paused_ = 0;                  // picoseconds
  int64_t worst_margin_ = INT64_MAX;     // picoseconds, deadline less last word at the receiver
  std::string worst_packet_;
  uint64_t packets_ = 0;
  uint64_t payload_bytes_ = 0;
  uint64_t first_packet_ = 0;
  uint64_t last_packet_ = 0;
};
