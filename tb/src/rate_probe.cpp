#include "rate_probe.h"

#include <algorithm>
#include <cstdio>

namespace {

constexpr int preamble_symbols = 8;               // seven 0x55 and the SFD
constexpr uint32_t empty_queue_free = 1984;       // every flow holds its tail block
constexpr int block_bytes = 64;

double gigabits(uint64_t bytes, uint64_t picoseconds) {
  return picoseconds ? double(bytes) * 8000.0 / double(picoseconds) : 0.0;
}

}  // namespace

RateProbe::RateProbe(Simulation& simulation, const packer::Case& spec, const packer::CaseResult& expected)
    : simulation_(simulation), spec_(spec), expected_(expected) {
  simulation_.after_eval([this] { observe(); });
}

// PORTS
void RateProbe::observe() {
  Vharness& pins = simulation_.pins();
  bool clocks[2] = {bool(pins.rgmii0_rxc), bool(pins.rgmii1_rxc)};
  bool valid[2] = {bool(pins.rgmii0_rx_ctl), bool(pins.rgmii1_rx_ctl)};
  for (int port = 0; port < 2; port++) {
    if (clocks[port] && !ports_[port].clock)
      edge(ports_[port], valid[port]);
    ports_[port].clock = clocks[port];
  }
  if (pins.trace_buffer_words > buffer_peak_) {
    buffer_peak_ = pins.trace_buffer_words;
    buffer_peak_at_ = simulation_.now();
  }
}

void RateProbe::edge(Port& port, bool valid) {
  if (valid && !port.valid) {
    port.frames++;
    if (port.frames == 1)
      port.first = simulation_.now();
  }
  if (valid)
    port.cycles++;
  if (!valid && port.valid) {
    port.bytes += port.cycles > preamble_symbols ? port.cycles - preamble_symbols : 0;
    port.cycles = 0;
    port.last = simulation_.now();
  }
  port.valid = valid;
}

// QUEUE
void RateProbe::poll_queue(UsbChip& usb, uint64_t from, uint64_t until, uint64_t step) {
  poll_from_ = from;
  poll_until_ = until;
  for (uint64_t time = from; time < until; time += step) {
    polls_asked_++;

    // A poll answered behind a TRACE_DATA was carried out at once, so it is
    // timed when it was asked rather than when its answer arrived.
    simulation_.at(time, [this, &usb, time] {
      size_t trace_answers = usb.trace_data().size();
      usb.register_read(time, 0x1002, [this, &usb, time, trace_answers](const UsbChip::Response& response) {
        if (response.status != 0) {
          poll_errors_++;
          return;
        }
        uint64_t sampled = usb.trace_data().size() != trace_answers ? time : simulation_.now();
        samples_.push_back(Sample{sampled, response.data});
      });
    });
  }
}

// DEADLINES
void RateProbe::arrival(const LinkReceiver::Arrival& arrival, uint64_t origin) {
  const packer::LinkPacket& packet = arrival.packet;
  const packer::Timebase& timebase = spec_.channels[packet.channel].timebase;
  int64_t cycles = (int64_t(arrival.last) - int64_t(origin)) / 20000;
  int64_t frame = packer::unwrap_frame(packet.frame, packer::frame_at(timebase, cycles));
  int64_t deadline = int64_t(origin) + packer::frame_deadline(timebase, frame) * 20000;
  int64_t margin = deadline - int64_t(arrival.last);
  if (margin < worst_margin_) {
    worst_margin_ = margin;
    char text[64];
    std::snprintf(text, sizeof text, "ch%d/0x%04X/%d", packet.channel, packet.tag, packet.index);
    worst_packet_ = text;
  }
  if (packets_++ == 0)
    first_packet_ = arrival.first;
  last_packet_ = arrival.last;
  payload_bytes_ += packet.payload.size();
}

// REPORT
void RateProbe::report(const std::string& name, const Scoreboard& scoreboard, const Read& read) {
  std::printf("RATE BEGIN %s\n", name.c_str());
  int read_errors = 0;
  auto value = [&](uint16_t address) {
    uint32_t data = 0;
    if (!read(address, data))
      read_errors++;
    return data;
  };

  uint64_t total_bytes = 0, total_frames = 0;
  uint64_t span_first = UINT64_MAX, span_last = 0;
  for (int index = 0; index < 2; index++) {
    const Port& port = ports_[index];
    uint64_t span = port.last > port.first ? port.last - port.first : 0;
    std::printf("port%d_frames %llu\n", index, (unsigned long long)port.frames);
    std::printf("port%d_bytes %llu\n", index, (unsigned long long)port.bytes);
    std::printf("port%d_span_us %.3f\n", index, double(span) / picoseconds_per_microsecond);
    std::printf("port%d_frame_gbps %.4f\n", index, gigabits(port.bytes, span));
    std::printf("port%d_queue_gbps %.4f\n", index,
                gigabits(port.bytes + port.frames * packer::frame_header_bytes, span));
    // Preamble and the minimum gap count as used, so 1 means back to back at 1 Gb/s.
    std::printf("port%d_line_use %.5f\n", index,
                gigabits(port.bytes + port.frames * 20, span + 96000));
    total_bytes += port.bytes;
    total_frames += port.frames;
    if (port.frames) {
      span_first = std::min(span_first, port.first);
      span_last = std::max(span_last, port.last);
    }
  }
  uint64_t span = span_last > span_first ? span_last - span_first : 0;
  std::printf("ports_frame_gbps %.4f\n", gigabits(total_bytes, span));
  std::printf("ports_queue_gbps %.4f\n", gigabits(total_bytes + total_frames * packer::frame_header_bytes, span));

  // Payload capacity of the accepted grants over the frames they cover.
  double coded_bits = 0, capacity_bits = 0, flow_bits = 0, grant_time = 0;
  for (int channel = 0; channel < packer::channel_count; channel++) {
    const auto& setup = spec_.channels[channel];
    if (!setup.present)
      continue;
    int64_t first = INT64_MAX, last = INT64_MIN;
    for (const auto& grant : expected_.grants) {
      if (grant.refused || grant.grant.channel != channel)
        continue;
      coded_bits += double(grant.plan.bits);
      capacity_bits += 8.0 * double(grant.plan.capacity);
      for (const auto& part : grant.plan.parts)
        flow_bits += 8.0 * std::max(0, part.capacity - int(packer::segment_header_bytes));
      first = std::min(first, grant.grant.frame);
      for (const auto& frame : grant.plan.frames)
        last = std::max(last, frame.frame);
    }
    if (last >= first)
      grant_time = std::max(grant_time, double(last - first + 1) * setup.timebase.period / 256.0 / 50.0);
  }
  std::printf("grant_coded_gbps %.4f\n", grant_time > 0 ? coded_bits / grant_time / 1000.0 : 0.0);
  std::printf("grant_capacity_gbps %.4f\n", grant_time > 0 ? capacity_bits / grant_time / 1000.0 : 0.0);
  std::printf("grant_flow_gbps %.4f\n", grant_time > 0 ? flow_bits / grant_time / 1000.0 : 0.0);
  std::printf("link_packets %llu\n", (unsigned long long)packets_);
  std::printf("link_payload_gbps %.4f\n",
              gigabits(payload_bytes_, last_packet_ > first_packet_ ? last_packet_ - first_packet_ : 0));

  // Occupancy in blocks beyond every flow's tail block. The first fifth of the
  // polls is the fill, and the rest is split in two halves to show no growth.
  uint32_t peak = 0, peak_early = 0, peak_late = 0;
  uint64_t peak_time = 0, sum = 0;
  uint64_t settled = poll_from_ + (poll_until_ - poll_from_) / 5;
  uint64_t middle = settled + (poll_until_ - settled) / 2;
  for (const auto& sample : samples_) {
    uint32_t used = sample.free <= empty_queue_free ? empty_queue_free - sample.free : 0;
    sum += used;
    if (used > peak) {
      peak = used;
      peak_time = sample.time;
    }
    if (sample.time >= settled && sample.time < middle)
      peak_early = std::max(peak_early, used);
    if (sample.time >= middle)
      peak_late = std::max(peak_late, used);
  }
  std::printf("queue_polls %llu\n", (unsigned long long)polls_asked_);
  std::printf("queue_samples %zu\n", samples_.size());
  std::printf("queue_poll_errors %llu\n", (unsigned long long)poll_errors_);
  std::printf("queue_peak_blocks %u\n", peak);
  std::printf("queue_peak_bytes %u\n", peak * block_bytes);
  std::printf("queue_peak_at_us %.3f\n", double(peak_time - std::min(peak_time, poll_from_)) / picoseconds_per_microsecond);
  std::printf("queue_mean_blocks %.1f\n", samples_.empty() ? 0.0 : double(sum) / double(samples_.size()));
  if (!samples_path_.empty()) {
    FILE* file = std::fopen(samples_path_.c_str(), "w");
    for (const auto& sample : samples_)
      if (file)
        std::fprintf(file, "%.3f %u\n", double(sample.time - std::min(sample.time, poll_from_)) / picoseconds_per_microsecond,
                     sample.free <= empty_queue_free ? empty_queue_free - sample.free : 0);
    if (file)
      std::fclose(file);
    else
      read_errors++;
  }
  std::printf("queue_peak_tenths");
  for (int tenth = 0; tenth < 10; tenth++) {
    uint64_t from = poll_from_ + (poll_until_ - poll_from_) * tenth / 10;
    uint64_t until = poll_from_ + (poll_until_ - poll_from_) * (tenth + 1) / 10;
    uint32_t most = 0;
    for (const auto& sample : samples_)
      if (sample.time >= from && sample.time < until)
        most = std::max(most, sample.free <= empty_queue_free ? empty_queue_free - sample.free : 0);
    std::printf(" %u", most);
  }
  std::printf("\n");
  std::printf("queue_peak_early_blocks %u\n", peak_early);
  std::printf("queue_peak_late_blocks %u\n", peak_late);

  // COUNTERS
  uint32_t mac_drops = 0, committed = 0;
  for (int port = 0; port < 2; port++) {
    uint16_t base = uint16_t(0x6000 + 0x1000 * port);
    uint32_t port_drops = 0;
    for (uint16_t offset = 3; offset <= 6; offset++)
      port_drops += value(uint16_t(base + offset));
    uint32_t port_committed = value(uint16_t(base + 2));
    std::printf("port%d_committed %u\n", port, port_committed);
    std::printf("port%d_dropped %u\n", port, port_drops);
    mac_drops += port_drops;
    committed += port_committed;
  }
  uint32_t queue_drops = value(0x1003) + value(0x1004);
  std::printf("frames_committed %u\n", committed);
  std::printf("mac_drops %u\n", mac_drops);
  std::printf("queue_drops %u\n", queue_drops);

  // Zero-quanta frames end a pause, and one follows every enable.
  uint32_t pause_sent = value(0x8013) + value(0x8023);
  std::printf("pause_frames %llu\n", (unsigned long long)pause_frames_);
  std::printf("pause_zero_frames %llu\n", (unsigned long long)zero_frames_);
  std::printf("pause_frames_counted %u\n", pause_sent);
  std::printf("paused_us %.3f\n", double(paused_) / picoseconds_per_microsecond);

  std::printf("trace_parts_captured %u\n", value(packer::trace_parts_captured));
  std::printf("trace_parts_lost %u\n", value(packer::trace_parts_lost));
  std::printf("trace_laps %u\n", value(packer::trace_laps));
  std::printf("trace_buffer_peak_words %u\n", buffer_peak_);
  std::printf("trace_buffer_peak_at_us %.3f\n", double(buffer_peak_at_) / picoseconds_per_microsecond);
  std::printf("trace_bytes_read %llu\n", (unsigned long long)trace_bytes_);
  std::printf("trace_chunks_written %llu\n", (unsigned long long)written_.chunks);
  std::printf("trace_chunks_compared %llu\n", (unsigned long long)written_.compared);
  std::printf("trace_records_checked %llu\n", (unsigned long long)written_.records);
  std::printf("trace_write_failures %llu\n", (unsigned long long)written_.failures);

  uint32_t late = 0, released = 0;
  for (int channel = 0; channel < packer::channel_count; channel++) {
    if (!spec_.channels[channel].present)
      continue;
    late += value(packer::channel_register(channel, 0x00C));
    released += value(packer::channel_register(channel, 0x00B));
  }
  std::printf("parts_released %u\n", released);
  std::printf("parts_model %zu\n", expected_.parts.size());
  std::printf("late_codewords %u\n", late);
  std::printf("deadline_margin_min_us %.3f\n",
              worst_margin_ == INT64_MAX ? 0.0 : double(worst_margin_) / picoseconds_per_microsecond);
  std::printf("deadline_margin_packet %s\n", worst_packet_.empty() ? "none" : worst_packet_.c_str());
  // Against the deadline plus the derived latency of the link path, the late check at the pins.
  std::printf("pin_bound_margin_min_us %.3f\n", scoreboard.pin_margin() == INT64_MAX
                                                     ? 0.0
                                                     : double(scoreboard.pin_margin()) / picoseconds_per_microsecond);
  std::printf("reorder_most_ahead %d\n", scoreboard.most_ahead());
  std::printf("reorder_limit %d\n", scoreboard.reorder_limit());

  // SCOREBOARD
  std::printf("parts_checked %llu\n", (unsigned long long)scoreboard.parts_checked());
  std::printf("parts_off_capacity %llu\n", (unsigned long long)scoreboard.parts_off_capacity());
  std::printf("codewords_late_at_pins %llu\n", (unsigned long long)scoreboard.late());
  std::printf("scoreboard_failures %zu\n", scoreboard.failure_count());
  std::printf("frames_rebuilt %llu\n", (unsigned long long)scoreboard.frames());
  std::printf("read_errors %d\n", read_errors);
  std::printf("RATE END %s\n", name.c_str());
}
