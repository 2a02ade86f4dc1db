#include "trace_host.h"

#include <algorithm>
#include <cstdio>
#include <fstream>

namespace {

constexpr double start_margin = 5.0;   // microseconds between enabling capture and a release that it must see

// Longest time from the scheduler's start of a part to its decision in the
// chunk builder: the trace buffer's words at one a core cycle.
constexpr double trace_latency = packer::trace_buffer_words * 0.02;

// The chunk builder takes a record's first word a cycle after the scheduler
// sends it and decides the part in the cycle after its second word, so the
// loss record's time follows the first word's by 2 cycles. A few more allow
// for the port register.
constexpr int64_t admission_cycles_max = 8;

// A read pointer write is answered at once, as a plain register write is.
constexpr double pointer_answer_limit = 5.0;

uint16_t trace_base = 0xB000;

std::string hex(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%X", value);
  return text;
}

// The first field in which two plan records differ, as text.
std::string difference(const packer::PlanRecord& got, const packer::PlanRecord& want) {
  struct Field {
    const char* name;
    uint32_t got;
    uint32_t want;
  };
  const Field fields[] = {
      {"first-part flag", got.first_of_grant, want.first_of_grant},
      {"last-part flag", got.last_of_grant, want.last_of_grant},
      {"segment flag", got.segment, want.segment},
      {"sequence", got.sequence, want.sequence},
      {"tag", got.tag, want.tag},
      {"frame", got.frame, want.frame},
      {"reserved bytes", got.reserved, want.reserved},
      {"long codewords", uint32_t(got.long_count), uint32_t(want.long_count)},
      {"medium codewords", uint32_t(got.medium_count), uint32_t(want.medium_count)},
      {"short codewords", uint32_t(got.short_count), uint32_t(want.short_count)},
      {"shortened code", uint32_t(got.shortened_code), uint32_t(want.shortened_code)},
      {"shortened bytes", uint32_t(got.shortened_bytes), uint32_t(want.shortened_bytes)},
      {"deadline", got.deadline, want.deadline},
  };
  for (const Field& field : fields)
    if (field.got != field.want)
      return std::string(field.name) + " " + std::to_string(field.got) + ", model " + std::to_string(field.want);
  return "no difference";
}

}  // namespace

void set_trace_target(uint16_t base) { trace_base = base; }

uint16_t trace_register(uint16_t address) {
  return (address & 0xF000) == 0xB000 ? uint16_t(trace_base | (address & 0x0FFF)) : address;
}

bool first_release_trace() { return trace_base != 0xB000; }

TraceHost::TraceHost(Simulation& simulation, UsbChip& usb) : simulation_(simulation), usb_(usb) {
  usb_.on_trace_data([this](const UsbChip::Response& response) { data(response); });
  read_.follow([this](size_t capture, int channel, uint32_t count) {
    auto found = last_count_written_.find({capture, channel});
    return found != last_count_written_.end() && found->second > count;
  });
}

// READ-BACK PACE
void TraceHost::schedule(const packer::Readback& readback, uint64_t time) {
  simulation_.at(time, [this, readback] {
    if (readback.skip > 0) {
      skip_chunks_ = readback.skip;
      if (asked_.empty())
        skip();
      return;
    }
    if (readback.ahead > 0) {
      ahead_chunks_ = readback.ahead;
      if (asked_.empty())
        move_ahead();
      return;
    }
    if (readback.pair) {
      pairs_++;
      pair_bytes_ = readback.bytes;
      if (asked_.empty())
        issue();
      return;
    }
    bytes_ = readback.bytes;
    every_ = readback.every;
    uint64_t generation = ++generation_;
    if (bytes_ > 0)
      tick(generation);
  });
}

void TraceHost::tick(uint64_t generation) {
  if (generation != generation_ || bytes_ == 0)
    return;
  if (asked_.empty())
    issue();
  if (every_ > 0)
    simulation_.at(simulation_.now() + microseconds(every_), [this, generation] { tick(generation); });
}

void TraceHost::issue() {
  if (moving_)
    return;
  if (pairs_ > 0)
    send_pair();
  else if (bytes_ > 0)
    read_now(bytes_);
}

// Two TRACE_READs at once, so the bridge takes the second while it sends the
// first answer. Both are answered in order.
void TraceHost::send_pair() {
  pairs_--;
  read_now(pair_bytes_, true);
  read_now(pair_bytes_);
}

// The host moves its read pointer to the start of a chunk further on, which
// must already be written, once no read is in flight. The rest of the chunk
// being read is dropped, and the decoder finds its place at the next header.
void TraceHost::skip() {
  uint64_t ring = ring_chunks_ * packer::trace_chunk_bytes;
  uint64_t chunk = offset_ / packer::trace_chunk_bytes + uint64_t(skip_chunks_);
  uint64_t pointer = (chunk * packer::trace_chunk_bytes) % ring;
  skip_chunks_ = 0;
  moving_ = true;
  uint64_t sent = simulation_.now();
  usb_.register_write(sent, trace_register(packer::trace_read_pointer), uint32_t(pointer),
                      [this, pointer, sent](const UsbChip::Response& response) {
    moving_ = false;
    pointer_answered(sent);
    if (response.status != 0) {
      errors_.push_back("read pointer write of " + std::to_string(pointer) + " ended with status " +
                        std::to_string(response.status));
    } else {
      skips_++;
      stop_checked_ = false;
      order_checked_capture_ = false;
      offset_ = pointer;
      chunk_.clear();
    }
    if (asked_.empty())
      issue();
  });
}

// A read pointer write applies between two hand-overs of the ring and is
// answered at once, never held behind chunk writes.
void TraceHost::pointer_answered(uint64_t sent) {
  uint64_t took = simulation_.now() - sent;
  pointer_answer_ = std::max(pointer_answer_, took);
  if (took > microseconds(pointer_answer_limit)) {
    char text[128];
    std::snprintf(text, sizeof text, "read pointer write answered %.3f us after it was sent, more than %.0f us",
                  double(took) / picoseconds_per_microsecond, pointer_answer_limit);
    errors_.push_back(text);
  }
}

// The host asks for its read pointer at the start of a chunk past the write
// pointer, which it reads first. Before the writer has gone round the ring
// that chunk is not written since capture was enabled, and the write must be
// refused. After the first pass it holds older records of the capture, and
// the write must be taken: the chunks from it round to the write pointer
// count as unread and are read again. The write side's chunk count tells
// the two apart, and a move that it sees on both sides of a hand-over may
// end either way. If the write is taken, the host reads on from there, so
// that whatever the ring returns is checked.
void TraceHost::move_ahead() {
  int chunks = ahead_chunks_;
  ahead_chunks_ = 0;
  moving_ = true;
  usb_.register_read(simulation_.now(), trace_register(packer::trace_read_pointer),
                     [this, chunks](const UsbChip::Response& before) {
    uint64_t from = before.status == 0 ? before.data : UINT64_MAX;
    usb_.register_read(simulation_.now(), trace_register(packer::trace_write_pointer),
                       [this, chunks, from](const UsbChip::Response& read) { ask_ahead(chunks, from, read); });
  });
}

void TraceHost::ask_ahead(int chunks, uint64_t from, const UsbChip::Response& read) {
  uint64_t write = read.data;
  uint64_t chunk = (write + uint64_t(chunks)) % ring_chunks_;
  if (read.status != 0 || uint64_t(chunks) >= ring_chunks_) {
    moving_ = false;
    errors_.push_back(read.status != 0 ? "write pointer unreadable, status " + std::to_string(read.status)
                                       : "a read pointer " + std::to_string(chunks) + " chunks past the write "
                                         "pointer is not inside a ring of " + std::to_string(ring_chunks_));
    if (asked_.empty())
      issue();
    return;
  }
  auto written_since_enable = [this, chunk] {
    if (written_.captures().size() != read_.captures().size())
      return false;
    uint64_t done = written_.captures().back().chunks;
    return done >= ring_chunks_ || chunk < done;
  };
  bool taken_before = written_since_enable();
  uint64_t pointer = chunk * packer::trace_chunk_bytes;
  uint64_t sent = simulation_.now();
  auto answered = [this, write, chunk, pointer, sent, taken_before, from,
                   written_since_enable](const UsbChip::Response& response) {
    moving_ = false;
    pointer_answered(sent);
    bool taken_after = written_since_enable();
    int want = taken_before && taken_after ? 0 : !taken_before && !taken_after ? 4 : -1;
    if (response.status == 4 && want != 0) {
      aheads_refused_++;
    } else if (response.status != 0 || want == 4) {
      errors_.push_back("read pointer at chunk " + std::to_string(chunk) + ", past the write pointer at chunk " +
                        std::to_string(write) +
                        (taken_before ? " after the writer's first pass round the ring"
                                      : " and not written since capture was enabled") +
                        ", ended with status " + std::to_string(response.status) + " instead of " +
                        (want == 0 ? "0" : "4"));
    }
    if (response.status == 0) {
      aheads_taken_++;
      pointer_taken(pointer, chunk, from);
    }
    if (asked_.empty())
      issue();
  };
  usb_.register_write(sent, trace_register(packer::trace_read_pointer), uint32_t(pointer), answered);
}

// A read pointer past the write pointer has been taken. The next chunk read
// back must come from its ring chunk. In stop mode every chunk from it round
// to the write pointer counts as unread again, so the stop mode check holds
// the writer back from each of their words until a READ takes it again.
// The move puts the read pointer that many chunks on from where the
// register had it, which the accounting of reads and laps adds in.
void TraceHost::pointer_taken(uint64_t pointer, uint64_t chunk, uint64_t from) {
  if (from == UINT64_MAX || from % packer::trace_chunk_bytes != 0 || !chunk_.empty())
    jumps_known_ = false;
  else
    ahead_jumps_ += int64_t((chunk + ring_chunks_ - from / packer::trace_chunk_bytes % ring_chunks_) % ring_chunks_);
  order_checked_capture_ = false;
  offset_ = pointer;
  chunk_.clear();
  moved_to_ = int64_t(chunk);
  if (!stop_checked_ || written_.captures().size() != read_.captures().size())
    return;
  size_t capture = written_.captures().size();
  uint64_t end = written_.captures().back().chunks % ring_chunks_;
  const uint32_t words = packer::trace_chunk_bytes / 4;
  uint64_t index = chunk;
  do {
    for (uint32_t word = 0; word < words; word++) {
      auto found = words_.find(uint32_t(index) * words + word);
      if (found != words_.end() && found->second.capture == capture)
        found->second.read = false;
    }
    index = (index + 1) % ring_chunks_;
  } while (index != end);
}

void TraceHost::read_now(int bytes, bool pair) {
  if (!asked_.empty())
    overlapping_++;
  asked_.push_back(Asked{simulation_.now(), pair});
  usb_.write(simulation_.now(), {0x40, uint8_t(bytes >> 8), uint8_t(bytes)});
}

// Bytes come in ring order from the read pointer. A read never crosses a
// chunk boundary, so whole chunks are put together from the answers.
// Reads at the case's pace and the testbench's own reads share one order of
// answers. A read at full pace follows only once no read is outstanding.
void TraceHost::data(const UsbChip::Response& response) {
  answered_++;
  last_count_ = response.bytes.size();
  uint64_t asked = 0;
  bool pair = false;
  if (!asked_.empty()) {
    asked = asked_.front().time;
    pair = asked_.front().pair;
    asked_.pop_front();
  }

  // An eth reset finishes the answer in progress with zero bytes, so an
  // answer to a read sent before the reset and ending after it is dropped.
  // A read sent during the reset must get count 0.
  bool in_reset = false, cut = false;
  for (const auto& reset : resets_) {
    in_reset = in_reset || (asked >= reset.first && response.time < reset.second);
    cut = cut || (asked < reset.first && response.time >= reset.first);
  }
  if (in_reset && !response.bytes.empty())
    errors_.push_back("TRACE_DATA of " + std::to_string(response.bytes.size()) + " bytes while eth is in reset");
  if (cut) {
    discarded_++;
    if ((pairs_ > 0 || (bytes_ > 0 && every_ == 0)) && asked_.empty())
      issue();
    return;
  }
  if (pair && !response.bytes.empty())
    pairs_counted_++;
  if (response.bytes.size() % 8)
    errors_.push_back("TRACE_DATA count " + std::to_string(response.bytes.size()) + " is not a multiple of 8");
  if (response.bytes.size() > 512)
    errors_.push_back("TRACE_DATA count " + std::to_string(response.bytes.size()) + " above 512");
  if (chunk_.size() % packer::trace_chunk_bytes + response.bytes.size() > size_t(packer::trace_chunk_bytes))
    errors_.push_back("TRACE_DATA of " + std::to_string(response.bytes.size()) + " bytes crosses a chunk boundary");
  bytes_read_ += response.bytes.size();
  offset_ += response.bytes.size();
  for (uint8_t byte : response.bytes) {
    chunk_.push_back(byte);
    if (chunk_.size() == size_t(packer::trace_chunk_bytes)) {
      if (!dump_path_.empty())
        std::ofstream(dump_path_, std::ios::app | std::ios::binary)
            .write(reinterpret_cast<const char*>(chunk_.data()), long(chunk_.size()));
      compare_with_written(chunk_.data());
      // A chunk whose count the decoder has passed is read again after a
      // read pointer move past the write pointer, and the comparison with
      // the chunk written is its whole check.
      packer::ChunkHeader header;
      bool again = packer::decode_chunk_header(chunk_.data(), header) && header.channel < packer::channel_count &&
                   int64_t(header.count) <= decoded_count_[size_t(header.channel)];
      if (again && aheads_taken_ > 0) {
        rereads_++;
      } else {
        if (packer::decode_chunk_header(chunk_.data(), header) && header.channel < packer::channel_count)
          decoded_count_[size_t(header.channel)] =
              std::max(decoded_count_[size_t(header.channel)], int64_t(header.count));
        read_.chunk(chunk_.data(), simulation_.now());
      }
      chunk_.clear();
    }
  }
  if (skip_chunks_ > 0 && asked_.empty())
    skip();
  else if (ahead_chunks_ > 0 && asked_.empty())
    move_ahead();
  else if ((pairs_ > 0 || (bytes_ > 0 && every_ == 0)) && asked_.empty())
    issue();
}

// CAPTURE STATE
void TraceHost::control_sent(uint32_t value) {
  if (value & 1)
    enables_in_flight_++;
}

void TraceHost::control_written(uint32_t value) {
  bool enable = value & 1;
  bool fresh = enable && !enabled_;
  if (fresh) {
    used_ = true;
    read_.start(simulation_.now());
    decoded_count_.fill(-1);
    moved_to_ = -1;
    offset_ = 0;
    if (!chunk_.empty())
      errors_.push_back("capture enabled again with " + std::to_string(chunk_.size()) + " bytes of a chunk unread");
    chunk_.clear();
  }
  // The stop mode check holds from a fresh capture in stop mode until the
  // mode turns to overwrite or the host moves its read pointer.
  overwrite_ = value & 2;
  if (fresh)
    order_checked_capture_ = true;
  if (fresh)
    stop_checked_ = !overwrite_;
  else if (overwrite_)
    stop_checked_ = false;
  enabled_ = enable;
  if (enable)
    enables_in_flight_ = std::max(enables_in_flight_ - 1, 0);
  release_held(fresh);
}

void TraceHost::control_refused(uint32_t value) {
  if (value & 1)
    enables_in_flight_ = std::max(enables_in_flight_ - 1, 0);
  release_held(false);
}

// The eth reset loses the SDRAM's content, and its flush ends the ring. The
// trace domain restarts the ring with both pointers at 0 and every stream
// afresh, and capture stays enabled, so from the reset on the host reads a
// new ring from offset 0.
void TraceHost::eth_reset(uint64_t from, uint64_t until) {
  resets_.emplace_back(from, until);
  simulation_.at(from, [this] {
    read_.eth_reset(enabled_);
    cut_pending_ = cut_pending_ || enabled_;
    restarts_++;
    if (enabled_)
      read_.start(simulation_.now(), true);
    decoded_count_.fill(-1);
    moved_to_ = -1;
    order_checked_capture_ = enabled_;
    offset_ = 0;
    chunk_.clear();
  });
}

// The trace reset stops capture and clears the ring and the trace registers,
// counters included. The SDRAM keeps its content, and a chunk write already
// begun is finished into it.
void TraceHost::trace_reset(uint64_t from, uint64_t until) {
  resets_.emplace_back(from, until);
  simulation_.at(from, [this] {
    read_.eth_reset(enabled_);
    read_.clear_counts();
    written_.eth_reset(enabled_, false);
    written_.clear_counts();
    restarts_ = 0;
    enabled_ = false;
    overwrite_ = false;
    stop_checked_ = false;
    order_checked_capture_ = false;
    ring_chunks_ = packer::trace_ring_chunks;
    written_ring_ = packer::trace_ring_chunks;
    decoded_count_.fill(-1);
    moved_to_ = -1;
    offset_ = 0;
    chunk_.clear();
  });
}

void TraceHost::rebase(int64_t core_cycles, uint64_t uncertainty) {
  uncertainty_ = std::max(uncertainty_, uncertainty);
  for (auto reset = core_resets_.rbegin(); reset != core_resets_.rend(); ++reset)
    if (reset->until <= simulation_.now()) {
      reset->origin = core_cycles;
      reset->recovered = simulation_.now();
      reset->based = true;
      return;
    }
}

// Core cycles at case time 0 for a part released at `time`.
int64_t TraceHost::origin_at(uint64_t time) const {
  int64_t origin = origin_cycles_;
  for (const CoreReset& reset : core_resets_)
    if (reset.based && time >= reset.until)
      origin = reset.origin;
  return origin;
}

// A core reset clears the parts that the core has not started and drops the
// trace words still in the scheduler's trace buffer, none of them counted. A part may be missing for that reason when it never
// started on the link and its grant was sent before the host had set the core
// up again, or when it started later than the trace latency before the reset.
bool TraceHost::dropped_by_reset(uint64_t grant_sent, const LinkPayload* first) const {
  for (const CoreReset& reset : core_resets_) {
    if (!first && grant_sent < (reset.based ? reset.recovered : reset.until))
      return true;
    if (first && first->arrival + microseconds(trace_latency) >= reset.from && first->arrival < reset.until)
      return true;
  }
  return false;
}

int TraceHost::crossed_before_reset(int channel, uint16_t tag, uint16_t frame) const {
  if (record_crossed_.empty())
    return -1;
  auto found = record_crossed_.find(std::make_tuple(channel, tag, frame));
  if (found == record_crossed_.end())
    return 0;
  for (const CoreReset& reset : core_resets_)
    if (found->second < reset.until && found->second + microseconds(1000.0) > reset.from)
      return 1;
  return 0;
}

void TraceHost::buffer_words(uint32_t words) {
  for (CoreReset& reset : core_resets_)
    if (reset.buffered < 0 && simulation_.now() >= reset.from && simulation_.now() < reset.until &&
        words + 1 < buffer_last_) {
      reset.buffered = buffer_last_;
      reset.cleared_at = simulation_.now();
    }
  buffer_last_ = words;
}

// HEADERS AND FILL
// The records and segments that the decoder found are cut into chunks again
// by the model, which gives every chunk header's first-record offset and
// chunk count and every byte of fill as they must be. Each run of records
// that the decoder read without losing its place is compared on its own,
// from the record it found its place at, and a capture ended by an eth reset
// is not compared.
void TraceStreams::keep_chunk(const uint8_t* bytes) {
  packer::ChunkHeader header;
  if (!packer::decode_chunk_header(bytes, header) || header.channel < 0 || header.channel >= packer::channel_count)
    return;
  stream_chunks_[size_t(header.channel)].insert(stream_chunks_[size_t(header.channel)].end(), bytes,
                                                bytes + packer::trace_chunk_bytes);
  stream_counts_[size_t(header.channel)].push_back(header.count);
}

void TraceStreams::compare_chunks(int epoch) {
  for (int channel = 0; channel < packer::channel_count; channel++) {
    const std::vector<packer::TraceEntry>& entries = decoder_.entries(channel);
    std::vector<size_t> starts;
    size_t end = 0;
    for (size_t i = 0; i < entries.size(); i++) {
      if (entries[i].epoch != epoch)
        continue;
      if (starts.empty() || entries[i].after_gap)
        starts.push_back(i);
      end = i + 1;
    }
    const std::vector<uint32_t>& counts = stream_counts_[size_t(channel)];
    bool lapped_after = later_ && !counts.empty() && later_(size_t(epoch), channel, counts.back());
    for (size_t run = 0; run < starts.size(); run++) {
      bool last = run + 1 == starts.size();
      size_t until = last ? end : starts[run + 1];
      size_t first_chunk = 0, end_chunk = counts.size();
      while (first_chunk < counts.size() && counts[first_chunk] != entries[starts[run]].chunk)
        first_chunk++;
      for (size_t chunk = first_chunk + 1; chunk < counts.size(); chunk++)
        if (counts[chunk] != counts[chunk - 1] + 1) {
          end_chunk = chunk;
          break;
        }
      // The last run is whole only if no gap and no lapped chunk follows it.
      bool closed = last && end_chunk == counts.size() && !lapped_after;
      if (first_chunk < counts.size())
        compare_run(channel, epoch, starts[run], until, first_chunk, end_chunk, closed);
    }
  }
}

// Entries `from` to `until` of a channel against the chunks read back from
// `first_chunk` to `end_chunk`. A run cut off by a gap misses the record that
// ran into the gap, so its last chunk made again is compared only up to the
// end of the records before it.
void TraceStreams::compare_run(int channel, int epoch, size_t from, size_t until, size_t first_chunk, size_t end_chunk,
                            bool closed) {
  const std::vector<packer::TraceEntry>& entries = decoder_.entries(channel);
  const uint8_t* kept = stream_chunks_[size_t(channel)].data();
  packer::ChunkHeader sync;
  packer::decode_chunk_header(kept + first_chunk * packer::trace_chunk_bytes, sync);
  size_t offset = entries[from].after_gap ? sync.first_record : packer::trace_chunk_header_bytes;
  if (offset < size_t(packer::trace_chunk_header_bytes) || offset >= size_t(packer::trace_chunk_bytes))
    return;

  std::vector<std::vector<uint8_t>> items;
  for (size_t i = from; i < until; i++) {
    if (entries[i].kind == packer::trace_loss) {
      auto bytes = packer::encode_loss_record(entries[i].loss);
      items.emplace_back(bytes.begin(), bytes.end());
    } else {
      items.push_back(packer::trace_part_bytes(entries[i].plan, entries[i].segment));
    }
  }
  std::vector<size_t> flush_after;
  for (const auto& fill : decoder_.fills(channel))
    if (fill.second == epoch && fill.first > from && fill.first <= until)
      flush_after.push_back(fill.first - from - 1);
  std::vector<uint8_t> made = packer::trace_chunks(channel, items, entries[from].chunk, flush_after, offset);
  const size_t room = packer::trace_chunk_bytes - packer::trace_chunk_header_bytes;
  size_t end = offset - packer::trace_chunk_header_bytes;
  for (size_t item = 0; item < items.size(); item++) {
    end += items[item].size();
    if (std::find(flush_after.begin(), flush_after.end(), item) != flush_after.end())
      end = (end + room - 1) / room * room;
  }

  std::string name = "channel " + std::to_string(channel) + " chunk ";
  size_t made_chunks = made.size() / packer::trace_chunk_bytes;
  size_t chunks = std::min(end_chunk - first_chunk, made_chunks);
  for (size_t chunk = 0; chunk < chunks; chunk++) {
    const uint8_t* got = kept + (first_chunk + chunk) * packer::trace_chunk_bytes;
    const uint8_t* want = made.data() + chunk * packer::trace_chunk_bytes;
    bool open = !closed && chunk + 1 == made_chunks;
    size_t limit = open && end % room ? packer::trace_chunk_header_bytes + end % room : packer::trace_chunk_bytes;
    chunks_compared_++;
    packer::ChunkHeader got_header, want_header;
    packer::decode_chunk_header(got, got_header);
    packer::decode_chunk_header(want, want_header);
    if (open && want_header.first_record == packer::trace_no_record)
      want_header.first_record = got_header.first_record;
    std::string where = name + std::to_string(want_header.count);
    if (got_header.first_record != want_header.first_record || got_header.count != want_header.count) {
      errors_.push_back(where + ": header gives first record " + std::to_string(got_header.first_record) +
                        " and count " + std::to_string(got_header.count) + ", the records " + side_ + " put them at " +
                        std::to_string(want_header.first_record) + " and " + std::to_string(want_header.count));
      return;
    }
    size_t at = chunk == 0 ? offset : size_t(packer::trace_chunk_header_bytes);
    while (at < limit && got[at] == want[at])
      at++;
    if (at < limit) {
      errors_.push_back(where + ": byte " + std::to_string(at) + " is " + hex(got[at]) +
                        ", the records " + side_ + " make it " + hex(want[at]));
      return;
    }
  }
  if (closed && end_chunk - first_chunk != made_chunks)
    errors_.push_back("channel " + std::to_string(channel) + ": " + std::to_string(end_chunk - first_chunk) +
                      " chunks " + side_ + " without a gap from chunk " + std::to_string(entries[from].chunk) +
                      ", the records " + side_ + " fill " + std::to_string(made_chunks));
}

uint64_t TraceStreams::records() const {
  uint64_t count = 0;
  for (int channel = 0; channel < packer::channel_count; channel++)
    count += decoder_.entries(channel).size();
  return count;
}

// STREAMS
void TraceStreams::start(uint64_t time, bool restart) {
  if (!captures_.empty() && !captures_.back().cut)
    compare_chunks(int(captures_.size()));
  stream_chunks_ = {};
  stream_counts_ = {};
  decoder_.restart();
  captures_.push_back(Capture{time, false, restart, 0});
}

void TraceStreams::eth_reset(bool capturing, bool end_streams) {
  if (capturing && !captures_.empty())
    captures_.back().cut = true;
  if (end_streams)
    decoder_.end_streams();
}

void TraceStreams::chunk(const uint8_t* bytes, uint64_t time) {
  keep_chunk(bytes);
  decoder_.chunk(bytes);
  if (!captures_.empty())
    captures_.back().chunks++;
  for (int channel = 0; channel < packer::channel_count; channel++)
    seen_[size_t(channel)].resize(decoder_.entries(channel).size(), time);
}

void TraceStreams::report(const std::function<void(const std::string&)>& fail) const {
  for (const auto& text : errors_)
    fail(text);
  for (const auto& text : decoder_.errors())
    fail(text);
}

void TraceStreams::finish() {
  decoder_.finish();
  if (!captures_.empty() && !captures_.back().cut)
    compare_chunks(int(captures_.size()));
}

// MATCH WITH THE MODEL
// Each channel's records of each capture against the model's parts of that
// channel in the order that the link scheduler starts them.
TraceHost::Tally TraceHost::match(const TraceStreams& streams, const packer::Case& spec,
                                  const packer::CaseResult& expected, bool exact, const Payloads& payloads,
                                  bool link_whole, uint64_t case_origin, bool read_side,
                                  const std::function<void(const std::string&)>& fail) {
  std::map<int, double> grant_times;
  for (const auto& item : spec.items)
    if (item.kind == packer::item_grant)
      grant_times[item.line] = item.time;
  // Simulated time to the design's core cycles, for parts released at `release`.
  auto cycles_at = [&](uint64_t time, uint64_t release) {
    return (int64_t(time) - int64_t(case_origin)) / 20000 + origin_at(release);
  };
  int64_t slack = int64_t(uncertainty_ / 20000) + 50;   // anchor and synchronizer, core cycles

  // The counters clear only at a trace reset, so they cover the captures
  // since the last one. A part cut short by zero words counts as lost, not
  // captured.
  size_t counted = streams.counted_from();
  const std::vector<TraceStreams::Capture>& captures = streams.captures();
  uint64_t plans = 0, examined = 0, cut_parts = 0, loss_records = 0, loss_parts = 0, trailing = 0, lapped = 0;
  uint64_t times_checked = 0, reset_dropped = 0, restart_excused = 0, times_exact = 0;
  for (int channel = 0; channel < packer::channel_count; channel++) {
    std::vector<const packer::PartResult*> parts = packer::channel_parts(expected, channel);
    std::vector<packer::PlanRecord> records;
    std::vector<uint64_t> releases;
    std::vector<const LinkPayload*> firsts;   // the part's first codeword from the link
    std::vector<bool> excused;                // may be missing, dropped uncounted by a core reset
    std::vector<bool> buffered;               // record left in the trace buffer by a core reset, never counted
    std::map<std::pair<uint16_t, uint16_t>, size_t> index;
    for (size_t i = 0; i < parts.size(); i++) {
      const packer::GrantResult& grant = expected.grants[size_t(parts[i]->grant)];
      const packer::Part& planned = grant.plan.parts[size_t(parts[i]->part)];
      releases.push_back(case_origin + uint64_t(std::max<int64_t>(parts[i]->release, 0)) * 20000);
      records.push_back(packer::plan_record(expected, *parts[i], origin_at(releases.back())));
      index[{records.back().tag, records.back().frame}] = i;
      const LinkPayload* first = nullptr;
      if (planned.codewords > 0) {
        const packer::Codeword& codeword = grant.plan.codewords[size_t(planned.first_codeword)];
        auto found = payloads.find({channel, grant.grant.tag, uint16_t(codeword.frame), uint16_t(planned.first_codeword)});
        if (found != payloads.end())
          first = &found->second;
      }
      firsts.push_back(first);
      // With the trace port probe a part that a core reset may have dropped
      // is decided: its record either crossed the port before the reset and
      // the part is written or counted, or the reset caught it in the trace
      // buffer and it leaves no trace and no count.
      bool dropped = dropped_by_reset(case_origin + microseconds(grant_times[grant.line]), first);
      int crossed = dropped ? crossed_before_reset(channel, records.back().tag, records.back().frame) : -1;
      excused.push_back(dropped && crossed < 0);
      buffered.push_back(dropped && crossed == 0);
    }
    if (read_side && damaged_part_ >= 0 && size_t(damaged_part_) < records.size()) {
      records[size_t(damaged_part_)].deadline ^= 1;
      damaged_part_ = -1;
    }
    std::string name = "channel " + std::to_string(channel) + ": ";
    const std::vector<packer::TraceEntry>& entries = streams.decoder().entries(channel);
    auto part_name = [&](int64_t i) {
      return "tag " + hex(records[size_t(i)].tag) + " frame " + std::to_string(records[size_t(i)].frame);
    };

    int64_t carried = -1;                   // next part at the end of the capture before
    for (size_t epoch = 0; epoch < captures.size(); epoch++) {
      const TraceStreams::Capture& span = captures[epoch];
      bool last = epoch + 1 == captures.size();
      bool counts = epoch >= counted;
      bool strict_start = !parts.empty() && span.start + microseconds(start_margin) < releases[0];
      bool strict_end = last && !span.cut;
      // Every part released once capture has run for a while must be there.
      int64_t first_after = 0;
      while (first_after < int64_t(parts.size()) &&
             releases[size_t(first_after)] <= span.start + microseconds(start_margin))
        first_after++;
      // A ring restarted by an eth reset goes on from the parts of the
      // capture before. The parts between the last one seen there and the
      // first one named by the new stream's loss record were in chunks that
      // the reset discarded, or lost behind a loss record discarded with
      // them, and nothing names them. From the named part on every part
      // counts.
      bool restart_window = span.restart;
      int64_t next = span.restart ? carried : -1;   // model part after the last one matched
      const packer::TraceEntry* loss = nullptr;
      int64_t damaged = -1;                 // part whose bytes ran out, named by the next loss record
      int64_t maybe_cut = -1;               // part ending in zero words past what the link carried
      for (const packer::TraceEntry& entry : entries) {
        if (entry.epoch != int(epoch) + 1)
          continue;
        // The part behind a loss record, or the loss record behind a cut
        // part, can be overwritten before the host reads it.
        if (entry.after_gap) {
          loss = nullptr;
          damaged = -1;
          maybe_cut = -1;
        }
        if (entry.kind == packer::trace_loss) {
          loss_records++;
          if (loss)
            fail(name + "two loss records without a part between them");
          loss = &entry;
          continue;
        }
        if (counts)
          plans++;
        examined++;
        auto found = index.find({entry.plan.tag, entry.plan.frame});
        if (found == index.end() || int64_t(found->second) < next) {
          fail(name + "record of tag " + hex(entry.plan.tag) + " frame " + std::to_string(entry.plan.frame) +
               (found == index.end() ? " is not among the model's parts" : " comes out of order"));
          continue;
        }
        int64_t at = int64_t(found->second);
        int64_t from = next >= 0 ? next : strict_start ? 0 : std::min(at, first_after);
        if (restart_window) {
          int64_t named = at;
          for (int64_t i = from; loss && i < at; i++)
            if (loss->loss.tag == records[size_t(i)].tag && loss->loss.frame == records[size_t(i)].frame) {
              named = i;
              break;
            }
          if (counts)
            restart_excused += uint64_t(named - from);
          from = named;
          restart_window = false;
        }
        int64_t must = 0, may = 0, first_must = at;
        for (int64_t i = from; i < at; i++) {
          if (buffered[size_t(i)]) {
            reset_dropped++;
          } else if (excused[size_t(i)]) {
            may++;
          } else {
            must++;
            first_must = std::min(first_must, i);
          }
        }
        if (loss) {
          // LOSS RECORD
          // A part whose bytes end in zeros past what the link carried was
          // cut short if the loss record names it.
          if (damaged < 0 && maybe_cut >= 0 && loss->loss.tag == records[size_t(maybe_cut)].tag &&
              loss->loss.frame == records[size_t(maybe_cut)].frame) {
            damaged = maybe_cut;
            if (counts)
              cut_parts++;
          }
          int64_t low = must + (damaged >= 0 ? 1 : 0), high = low + may;
          if (counts)
            loss_parts += loss->loss.parts;
          int64_t named = -1;
          if (damaged >= 0)
            named = loss->loss.tag == records[size_t(damaged)].tag && loss->loss.frame == records[size_t(damaged)].frame
                        ? damaged : -1;
          else
            for (int64_t i = from; i < at && named < 0; i++) {
              if (!buffered[size_t(i)] && loss->loss.tag == records[size_t(i)].tag &&
                  loss->loss.frame == records[size_t(i)].frame)
                named = i;
              else if (!excused[size_t(i)] && !buffered[size_t(i)])
                break;
            }
          bool counted_right = int64_t(loss->loss.parts) >= low && int64_t(loss->loss.parts) <= high;
          if (!counted_right)
            fail(name + "loss record counts " + std::to_string(loss->loss.parts) + " parts, " +
                 (low == high ? std::to_string(low) : std::to_string(low) + " to " + std::to_string(high)) +
                 " are missing before tag " + hex(entry.plan.tag));
          else if (loss->loss.parts > 0 && named < 0)
            fail(name + "loss record names tag " + hex(loss->loss.tag) + " frame " +
                 std::to_string(loss->loss.frame) + ", the first part lost is " +
                 part_name(damaged >= 0 ? damaged : from));
          if (counted_right)
            reset_dropped += uint64_t(high - int64_t(loss->loss.parts));
          if (exact && may == 0 && int64_t(loss->loss.parts) == low) {
            int64_t first = damaged >= 0 ? damaged : from;
            uint64_t bytes = 0;
            for (int64_t i = first; i < first + low; i++)
              bytes += uint64_t(records[size_t(i)].stored_bytes());
            if (loss->loss.bytes != bytes)
              fail(name + "loss record counts " + std::to_string(loss->loss.bytes) + " bytes lost, the parts held " +
                   std::to_string(bytes));
          }

          // LOSS TIME
          // The chunk builder takes the core time in the cycle in which it
          // admits the part behind the record, which is after the part's
          // release and at most the trace latency after its first codeword
          // reached the pins, and before the host read the record.
          uint64_t latest_time = streams.seen_at(channel, size_t(loss - entries.data()));
          if (firsts[size_t(at)])
            latest_time = std::min(latest_time, firsts[size_t(at)]->arrival + microseconds(trace_latency));
          int64_t earliest = parts[size_t(at)]->release + origin_at(releases[size_t(at)]) - slack;
          int64_t latest = cycles_at(latest_time, releases[size_t(at)]) + slack;
          times_checked++;
          if (latest < earliest || uint32_t(loss->loss.time - uint32_t(earliest)) > uint64_t(latest - earliest))
            fail(name + "loss record before tag " + hex(entry.plan.tag) + " gives core time " +
                 std::to_string(loss->loss.time) + ", the part was decided between " +
                 std::to_string(earliest + slack) + " and " + std::to_string(latest - slack));

          // ADMISSION CYCLE
          auto start = record_starts_.find({channel, entry.plan.tag, entry.plan.frame});
          if (start != record_starts_.end()) {
            times_exact++;
            uint32_t after = loss->loss.time - start->second;
            admission_most_ = std::max(admission_most_, int64_t(after));
            if (after > uint32_t(admission_cycles_max))
              fail(name + "loss record before tag " + hex(entry.plan.tag) + " gives core time " +
                   std::to_string(loss->loss.time) + ", the part's record left the scheduler at " +
                   std::to_string(start->second));
          }
          loss = nullptr;
          damaged = -1;
        } else if (damaged >= 0) {
          fail(name + "part of " + part_name(damaged) + " was cut short and no loss record names it");
          damaged = -1;
        } else if (must > 0) {
          if (entry.after_gap)
            lapped += uint64_t(at - from);
          else
            fail(name + std::to_string(must) + " parts from " + part_name(first_must) +
                 " missing without a loss record");
        } else if (at > from && entry.after_gap) {
          lapped += uint64_t(at - from);
        } else {
          reset_dropped += uint64_t(may);
        }
        maybe_cut = -1;
        next = at + 1;

        // RECORD
        packer::PlanRecord want = records[size_t(at)];
        const packer::PartResult& part = *parts[size_t(at)];
        if (!exact) {
          want.sequence = entry.plan.sequence;
          want.reserved = entry.plan.reserved;
          if (want.segment && entry.plan.reserved + 4 > uint32_t(want.capacity()))
            fail(name + "record of tag " + hex(want.tag) + " reserves " + std::to_string(entry.plan.reserved) +
                 " bytes of a " + std::to_string(want.capacity()) + "-byte part");
        }
        if (entry.plan != want) {
          fail(name + "record of tag " + hex(want.tag) + " frame " + std::to_string(want.frame) + ": " +
               difference(entry.plan, want));
          continue;
        }

        // STORED BYTES
        // The link's payloads of the part give its segment whatever the
        // timing, and the model's segment must match in exact mode. After a
        // reset only the codewords that came before it are there to compare.
        const packer::GrantResult& grant = expected.grants[size_t(part.grant)];
        const packer::Part& planned = grant.plan.parts[size_t(part.part)];
        std::vector<uint8_t> link;
        bool complete = true;
        for (int i = planned.first_codeword; i < planned.first_codeword + planned.codewords; i++) {
          const packer::Codeword& codeword = grant.plan.codewords[size_t(i)];
          auto payload = payloads.find({channel, grant.grant.tag, uint16_t(codeword.frame), uint16_t(i)});
          if (payload == payloads.end()) {
            complete = false;
            break;
          }
          link.insert(link.end(), payload->second.bytes.begin(), payload->second.bytes.end());
        }
        if (!complete && link_whole)
          fail(name + "part of tag " + hex(want.tag) + " frame " + std::to_string(want.frame) +
               " has a codeword that never came over the link");
        size_t stored = want.segment ? 4 + want.reserved : 0;
        bool partial = false;
        std::vector<uint8_t> reference;
        if (exact && want.segment) {
          reference.assign(part.segment.begin(), part.segment.begin() + long(stored));
        } else if (complete && link.size() >= stored) {
          reference.assign(link.begin(), link.begin() + long(stored));
        } else if (!complete && !link_whole && want.segment) {
          reference.assign(link.begin(), link.begin() + long(std::min(stored, link.size())));
          partial = true;
        } else {
          continue;
        }
        if (!exact && complete) {
          bool pad = std::all_of(link.begin() + long(std::min(stored, link.size())), link.end(),
                                 [](uint8_t byte) { return byte == 0; });
          packer::SegmentHeader header;
          if (!pad)
            fail(name + "part of tag " + hex(want.tag) + " frame " + std::to_string(want.frame) +
                 " carries flow bytes past the record's " + std::to_string(want.reserved));
          else if (want.segment && packer::decode_segment_header(link.data(), header) &&
                   header.sequence != entry.plan.sequence)
            fail(name + "record of tag " + hex(want.tag) + " has sequence " + std::to_string(entry.plan.sequence) +
                 ", its segment " + std::to_string(header.sequence));
        }
        size_t compared = std::min(entry.segment.size(), reference.size());
        size_t at_byte = 0;
        while (at_byte < compared && entry.segment[at_byte] == reference[at_byte])
          at_byte++;
        auto zero_from = [&](size_t byte) {
          return std::all_of(entry.segment.begin() + long(std::min(byte, entry.segment.size())), entry.segment.end(),
                             [](uint8_t value) { return value == 0; });
        };
        bool differs = at_byte < compared || (!partial && entry.segment.size() != reference.size());
        if (differs) {
          if (zero_from(at_byte) && (partial || entry.segment.size() == reference.size())) {
            damaged = at;
            if (counts)
              cut_parts++;
          } else {
            fail(name + "stored bytes of tag " + hex(want.tag) + " frame " + std::to_string(want.frame) +
                 " differ from the " + (exact ? "model" : "link") + " at byte " + std::to_string(at_byte));
          }
        } else if (partial && entry.segment.size() > reference.size() && !entry.segment.empty() &&
                   zero_from((entry.segment.size() - 1) / 8 * 8)) {
          maybe_cut = at;
        }
      }
      // A reset that ends the capture can discard the chunk that holds the
      // part behind the last loss record, and the restart accounts for them.
      if (loss && !span.cut)
        fail(name + "loss record with no part after it");
      if (damaged >= 0)
        fail(name + "part of " + part_name(damaged) + " was cut short and no loss record names it");
      if (strict_end && next < int64_t(parts.size())) {
        int64_t from = next >= 0 ? next : strict_start ? 0 : first_after;
        if (restart_window && from < int64_t(parts.size())) {
          if (counts)
            restart_excused += uint64_t(int64_t(parts.size()) - from);
        } else if (from < int64_t(parts.size()) && read_side && spec.expect_laps) {
          lapped += uint64_t(int64_t(parts.size()) - from);
        } else if (from < int64_t(parts.size())) {
          if (spec.expect_loss)
            trailing += uint64_t(int64_t(parts.size()) - from);
          else
            fail(name + std::to_string(int64_t(parts.size()) - from) + " parts from " + part_name(from) +
                 " never reached the trace");
        }
      }
      carried = next >= 0 ? next : strict_start ? 0 : -1;
    }
  }
  return Tally{plans,         examined,      cut_parts,     loss_records, loss_parts, trailing,
               lapped,        times_checked, reset_dropped, restart_excused, times_exact};
}

// CHECKS
std::vector<std::string> TraceHost::check(const packer::Case& spec, const packer::CaseResult& expected, bool exact,
                                          const Payloads& payloads, bool link_whole, const Counters& counters,
                                          uint64_t case_origin) {
  std::vector<std::string> failures;
  auto fail = [&](const std::string& text) {
    if (failures.size() < 40)
      failures.push_back("trace: " + text);
  };
  read_.finish();
  std::printf("trace: %llu chunks compared with the records read back cut into chunks again\n",
              (unsigned long long)read_.chunks_compared());
  for (const auto& text : errors_)
    fail(text);
  read_.report(fail);
  if (read_.captures().empty()) {
    fail("capture was never enabled");
    return failures;
  }

  Tally tally = match(read_, spec, expected, exact, payloads, link_whole, case_origin, true, fail);
  std::printf("trace: %llu loss record times checked, %llu of them against the admission cycle (at most %lld "
              "cycles after the record left the scheduler), %llu parts cut short, %llu dropped uncounted by a core reset, %llu chunks missing from the counts\n",
              (unsigned long long)tally.times_checked, (unsigned long long)tally.times_exact,
              (long long)admission_most_, (unsigned long long)tally.cut_parts,
              (unsigned long long)tally.reset_dropped, (unsigned long long)read_.decoder().skipped());

  // COUNTERS AND EXPECTATIONS
  int64_t captured = counters.captured, lost = counters.lost, laps = counters.laps;
  if (!spec.expect_loss && (tally.loss_records > 0 || lost != 0))
    fail(std::to_string(tally.loss_records) + " loss records and " + std::to_string(lost) +
         " parts counted lost where none may be");
  // A lap can overwrite every loss record before the host reads it, and the
  // write side then has to show the loss.
  if (spec.expect_loss && !spec.expect_trailing_loss && tally.loss_records == 0 && !(spec.expect_laps && laps > 0))
    fail("no loss record where the case expects loss");
  // A loss record only goes out with a captured part, so with every loss
  // behind the last captured part none may be read back.
  if (spec.expect_trailing_loss && tally.loss_records > 0)
    fail(std::to_string(tally.loss_records) + " loss records read back, where parts may only be lost after the "
         "last part captured");
  if (spec.expect_trailing_loss && lost == 0)
    fail("parts lost register 0 where the case expects loss");
  // A lap can overwrite loss records before the host reads them. A part
  // that an eth reset's restart took without a record can be lost or
  // captured, and the two registers together count every one of them.
  uint64_t named = tally.loss_parts + tally.trailing, spread = tally.restart_excused;
  if (spec.expect_loss && lost >= 0 &&
      (spec.expect_laps ? uint64_t(lost) < named : uint64_t(lost) < named || uint64_t(lost) > named + spread))
    fail("parts lost register " + std::to_string(lost) + ", loss records name " + std::to_string(tally.loss_parts) +
         " and " + std::to_string(tally.trailing) + " more never reached the trace" +
         (spread ? ", " + std::to_string(spread) + " more went with a restarted ring" : ""));
  // Chunks read again after a read pointer move past the write pointer are
  // not decoded again, so the laps of such chunks leave no gap.
  if (spec.expect_laps) {
    if (laps <= 0 || (read_.decoder().gaps() == 0 && aheads_taken_ == 0))
      fail("the writer was to lap the read pointer: laps register " + std::to_string(laps) + ", " +
           std::to_string(read_.decoder().gaps()) + " gaps in the chunk counts");
    else if (skips_ == 0 && read_.decoder().skipped() > uint64_t(laps))
      fail("laps register " + std::to_string(laps) + ", " + std::to_string(read_.decoder().skipped()) +
           " chunks missing from the channels' counts");
  } else if (skips_ > 0) {
    // Chunks the host skipped leave gaps, and parts missing at a gap are
    // not lost.
    if (laps != 0 || read_.decoder().gaps() == 0)
      fail("laps register " + std::to_string(laps) + ", " + std::to_string(read_.decoder().gaps()) +
           " gaps in the chunk counts after " + std::to_string(skips_) + " read pointer moves");
    if (captured >= 0 && uint64_t(captured) < tally.plans - tally.cut_parts)
      fail("parts captured register " + std::to_string(captured) + ", " + std::to_string(tally.plans) +
           " plan records read back");
  } else {
    if (laps != 0 || read_.decoder().gaps() != 0 || tally.lapped != 0)
      fail("laps register " + std::to_string(laps) + ", " + std::to_string(read_.decoder().gaps()) +
           " gaps in the chunk counts where the ring may not lap");
    uint64_t whole = tally.plans - tally.cut_parts;
    if (captured >= 0 && (uint64_t(captured) < whole || uint64_t(captured) > whole + spread))
      fail("parts captured register " + std::to_string(captured) + ", " + std::to_string(tally.plans) +
           " plan records read back, " + std::to_string(tally.cut_parts) + " of them cut short" +
           (spread ? ", " + std::to_string(spread) + " more went with a restarted ring" : ""));
    else if (captured >= 0 && lost >= 0 && spread && uint64_t(captured + lost) != whole + named + spread)
      fail("parts captured and lost registers " + std::to_string(captured) + " and " + std::to_string(lost) +
           ", the read-back accounts for " + std::to_string(whole + named + spread) + " parts");
  }
  if (!first_release_trace() && counters.restarts != restarts_)
    fail("ring restarts register " + std::to_string(counters.restarts) + ", " + std::to_string(restarts_) +
         " eth resets since the last trace reset");
  // Every chunk written is read back or lapped once, so in one capture the
  // chunks read and the laps add up to the write pointer, modulo the ring.
  // A read pointer taken past the write pointer adds the chunks it moved on.
  const std::vector<TraceStreams::Capture>& captures = read_.captures();
  uint64_t moved = uint64_t(ahead_jumps_);
  if (captures.size() == 1 && !captures[0].cut && skips_ == 0 && jumps_known_ && laps >= 0 &&
      counters.write_pointer >= 0 &&
      (captures[0].chunks + rereads_ + uint64_t(laps) + moved) % ring_chunks_ != uint64_t(counters.write_pointer))
    fail("write pointer " + std::to_string(counters.write_pointer) + ", " +
         std::to_string(captures[0].chunks + rereads_) + " chunks read back, " + std::to_string(laps) + " laps" +
         (aheads_taken_ ? " and read pointer moves of " + std::to_string(moved) + " chunks" : "") +
         " in a ring of " + std::to_string(ring_chunks_));
  if (captured < 0 || lost < 0 || laps < 0 || counters.write_pointer < 0)
    fail("trace counters unreadable");
  if (aheads_refused_ > 0 || aheads_taken_ > 0)
    std::printf("trace: %d read pointer writes past the write pointer refused and %d taken after the writer's "
                "first pass, %llu chunks read again after them\n",
                aheads_refused_, aheads_taken_, (unsigned long long)rereads_);
  std::printf("trace: %llu first record offsets read back checked against the chunks written\n",
              (unsigned long long)offsets_checked_);
  int64_t cleared = -1;
  for (const CoreReset& reset : core_resets_)
    if (reset.buffered >= 0) {
      cleared = std::max(cleared, reset.buffered);
      std::printf("trace: the core reset cleared %lld words from the trace buffer at %.3f us\n",
                  (long long)reset.buffered, double(reset.cleared_at) / picoseconds_per_microsecond);
    }
  if (buffer_wanted_ >= 0 && cleared < buffer_wanted_)
    fail("a core reset was to find at least " + std::to_string(buffer_wanted_) + " words in the trace buffer, " +
         (cleared < 0 ? std::string("none was seen to clear it") : "the most it cleared was " +
                                                                    std::to_string(cleared)));
  if (pointer_answer_ > 0)
    std::printf("trace: read pointer writes answered within %.3f us\n",
                double(pointer_answer_) / picoseconds_per_microsecond);
  std::printf("trace: %llu chunks read back equal the chunks written with their counts, %llu READs of a chunk's "
              "first word checked for ring order, %llu parts went with a restarted ring\n",
              (unsigned long long)chunks_matched_, (unsigned long long)order_checked_, (unsigned long long)spread);

  check_fills(read_, spec, fail);

  check_written(spec, expected, exact, payloads, link_whole, counters, case_origin, failures);
  return failures;
}

// FILL
// A chunk closed early by a flush or an idle channel is zero-filled, and the
// channel's next record starts in its next chunk. Fill at the end of a
// capture is the flush of disabling it.
void TraceHost::check_fills(const TraceStreams& streams, const packer::Case& spec,
                            const std::function<void(const std::string&)>& fail) const {
  for (int channel = 0; channel < packer::channel_count; channel++) {
    const std::vector<packer::TraceEntry>& entries = streams.decoder().entries(channel);
    if (entries.empty())
      continue;
    int inside = 0;
    for (const auto& fill : streams.decoder().fills(channel))
      for (size_t i = fill.first; i < entries.size(); i++)
        if (entries[i].epoch == fill.second) {
          inside++;
          break;
        }
    if (inside != spec.expect_fills)
      fail("channel " + std::to_string(channel) + ": " + std::to_string(inside) +
           " chunks closed early inside the stream, the case expects " + std::to_string(spec.expect_fills));
  }
}


// WRITE SIDE
// The SDRAM model hands over every word that a WRITE stores. A chunk's 128
// words are put together in any order and go to the checks when the last
// one arrives, with the chunk's bytes in address order, byte 0 on DQ 7:0.
void TraceHost::word_written(uint32_t address, uint32_t data, uint32_t mask, uint64_t time) {
  auto error = [this](const std::string& text) {
    if (write_errors_.size() < 20)
      write_errors_.push_back(text);
  };
  const uint32_t words = packer::trace_chunk_bytes / 4;
  uint32_t index = address / words, word = address % words;
  if (mask != 0xFFFFFFFFu)
    error("word " + std::to_string(word) + " of ring chunk " + std::to_string(index) + " written with mask " +
          hex(~mask));
  if (assembly_.index >= 0 && assembly_.index != int64_t(index)) {
    error("ring chunk " + std::to_string(assembly_.index) + " left with " + std::to_string(assembly_.written.count()) +
          " of 128 words written when ring chunk " + std::to_string(index) + " began");
    assembly_ = Assembly();
  }
  assembly_.index = index;
  if (assembly_.written[word])
    error("word " + std::to_string(word) + " of ring chunk " + std::to_string(index) + " written twice");
  assembly_.written.set(word);

  // RING ORDER
  // The chunk being written takes the next number of the capture, and the
  // chunk that it replaces leaves the SDRAM.
  if (word == 0 && !written_.captures().empty()) {
    if (written_.captures().size() != order_capture_ || enables_in_flight_ > 0)
      order_reset(enables_in_flight_ > 0 ? 0 : written_.captures().size());
    auto old = number_at_.find(index);
    if (old != number_at_.end()) {
      present_.erase(old->second);
      number_at_.erase(old);
    }
    if (order_capture_ != 0) {
      int64_t number = int64_t(written_.captures().back().chunks);
      present_[number] = index;
      number_at_[index] = number;
    }
  }

  // STOP MODE
  if (stop_checked_ && enables_in_flight_ == 0) {
    size_t capture = written_.captures().size();
    auto found = words_.find(address);
    if (found != words_.end() && found->second.capture == capture && !found->second.read && overwritten_++ == 0)
      error("stop mode: word " + std::to_string(word) + " of ring chunk " + std::to_string(index) +
            " written again before it was read");
    words_[address] = WordState{capture, false};
  }
  assembly_.words[word] = data;
  if (!assembly_.written.all())
    return;

  std::vector<uint8_t> bytes(packer::trace_chunk_bytes);
  for (size_t i = 0; i < bytes.size(); i++)
    bytes[i] = uint8_t(assembly_.words[i / 4] >> (8 * (i % 4)));
  assembly_ = Assembly();
  uint64_t number = chunks_written_++;
  if (int64_t(number) == hidden_chunk_) {
    hidden_index_ = index;
    std::printf("trace: READs of ring chunk %u hidden from the stop mode check from chunk %llu written on\n", index,
                (unsigned long long)number);
  }

  std::vector<uint8_t> clean = bytes;

  // PLANTED FAULT
  packer::ChunkHeader header;
  if (flip_chunk_ >= 0 && number >= uint64_t(flip_chunk_) && packer::decode_chunk_header(bytes.data(), header) &&
      header.first_record + packer::trace_record_bytes <= packer::trace_chunk_bytes &&
      header.first_record >= packer::trace_chunk_header_bytes &&
      packer::trace_record_kind(bytes.data() + header.first_record) == packer::trace_plan) {
    bytes[header.first_record + packer::trace_record_bytes - 1] ^= 1;
    std::printf("trace: deadline bit 0 of the first record in chunk %llu written (ring chunk %u, channel %d) "
                "inverted for the check\n", (unsigned long long)number, index, header.channel);
    flip_chunk_ = -1;
  }

  if (enables_in_flight_ > 0)
    held_.push_back(Held{index, std::move(bytes), std::move(clean), time});
  else
    chunk_written(index, bytes.data(), clean, time);
}

// The eth reset as the SDRAM sees it: CKE falls, a chunk being written is
// cut off and the streams end.
void TraceHost::content_lost() {
  release_held(false);
  if (assembly_.index >= 0)
    partial_chunks_++;
  assembly_ = Assembly();
  written_.eth_reset(cut_pending_);
  cut_pending_ = false;
  words_.clear();
  if (enabled_)
    written_.start(simulation_.now(), true);
  order_reset(0);
}

// A word that a READ takes counts as read for the stop mode check.
void TraceHost::order_reset(size_t capture) {
  present_.clear();
  number_at_.clear();
  order_capture_ = capture;
  last_taken_ = -1;
}

void TraceHost::word_read(uint32_t address, uint64_t time) {
  const uint32_t words = packer::trace_chunk_bytes / 4;
  uint32_t index = address / words;
  if (address % words == 0 && order_capture_ != 0 && order_checked_capture_ &&
      order_capture_ == read_.captures().size()) {
    auto at = number_at_.find(index);
    if (at != number_at_.end()) {
      auto oldest = present_.upper_bound(last_taken_);
      order_checked_++;
      if (oldest != present_.end() && oldest->first < at->second && order_failures_++ < 3 && errors_.size() < 20) {
        char text[200];
        std::snprintf(text, sizeof text, "ring chunk %u read at %.3f us holds chunk %lld of the capture, while ring "
                      "chunk %u holds the older chunk %lld that no read has taken",
                      index, double(time) / picoseconds_per_microsecond, (long long)at->second, oldest->second,
                      (long long)oldest->first);
        errors_.push_back(text);
      }
      last_taken_ = std::max(last_taken_, at->second);
    }
  }
  if (int64_t(index) == hidden_index_)
    return;
  auto found = words_.find(address);
  if (found != words_.end())
    found->second.read = true;
}

// A chunk read back must be, byte for byte, the chunk written with its
// capture, channel and chunk count. A read that the eth side served out of
// the ring's order returns another lap's bytes, whole or in part.
void TraceHost::compare_with_written(uint8_t* read) {
  packer::ChunkHeader header;
  if (!packer::decode_chunk_header(read, header))
    return;
  int64_t number_read = int64_t(chunks_read_++);

  // PLANTED FAULTS
  if (number_read == offset_flip_) {
    uint16_t moved = header.first_record == packer::trace_no_record ? uint16_t(packer::trace_chunk_header_bytes)
                     : header.first_record + 16 < packer::trace_chunk_bytes ? uint16_t(header.first_record + 16)
                                                                            : uint16_t(header.first_record - 16);
    std::printf("trace: first record offset of chunk %lld read back moved from %u to %u for the check\n",
                (long long)number_read, header.first_record, moved);
    read[2] = uint8_t(moved >> 8);
    read[3] = uint8_t(moved);
    header.first_record = moved;
  }
  std::vector<uint8_t> bytes(read, read + packer::trace_chunk_bytes);
  if (number_read == read_flip_) {
    bytes[100] ^= 0xFF;
    std::printf("trace: byte 100 of chunk %lld read back inverted for the comparison with the chunk written\n",
                (long long)number_read);
  }

  auto found = chunks_by_count_.find({read_.captures().size(), header.channel, header.count});
  if (found == chunks_by_count_.end()) {
    if (errors_.size() < 20)
      errors_.push_back("channel " + std::to_string(header.channel) + " chunk " + std::to_string(header.count) +
                        " read back, no chunk with that count was written in this capture");
    return;
  }
  std::string name = "channel " + std::to_string(header.channel) + " chunk " + std::to_string(header.count);

  // RING ORDER
  // Reads follow the ring, so within a capture every chunk read back was
  // written after the one read before it. A read pointer taken past the
  // write pointer starts again at the chunk last written to its ring chunk,
  // or in overwrite mode at a later one once the writer has lapped it.
  size_t capture = read_.captures().size();
  int64_t number = int64_t(found->second.number);
  if (moved_to_ >= 0) {
    if (!overwrite_ && number % int64_t(written_ring_) != moved_to_ && errors_.size() < 20)
      errors_.push_back(name + " read back first after the read pointer moved to ring chunk " +
                        std::to_string(moved_to_) + ", it was chunk " + std::to_string(number) +
                        " written in the capture, at ring chunk " + std::to_string(number % int64_t(written_ring_)));
    moved_to_ = -1;
  } else if (last_read_number_.first == capture && number <= last_read_number_.second && errors_.size() < 20) {
    errors_.push_back(name + " read back out of ring order: it was chunk " + std::to_string(number) +
                      " written in the capture, after chunk " + std::to_string(last_read_number_.second));
  }
  last_read_number_ = {capture, number};

  // FIRST RECORD OFFSET
  // The write side found the chunk's record boundaries from the capture's
  // start, without a gap, and checked its header against them. The decoder
  // finds its place after a gap from that offset, never from the one read.
  const std::vector<uint8_t>& written = found->second.bytes;
  packer::ChunkHeader written_header;
  packer::decode_chunk_header(written.data(), written_header);
  offsets_checked_++;
  if (header.first_record != written_header.first_record) {
    if (errors_.size() < 20)
      errors_.push_back(name + " read back gives its first record offset as " +
                        std::to_string(header.first_record) + ", the chunk written with that count as " +
                        std::to_string(written_header.first_record));
    read[2] = bytes[2] = written[2];
    read[3] = bytes[3] = written[3];
  }

  size_t at = 0;
  while (at < written.size() && written[at] == bytes[at])
    at++;
  if (at < written.size()) {
    if (errors_.size() < 20)
      errors_.push_back(name + " read back differs from the chunk written at byte " + std::to_string(at) + ": " +
                        hex(bytes[at]) + ", written " + hex(written[at]));
    return;
  }
  chunks_matched_++;
}

// The writer takes the ring's chunks in turn from chunk 0 of each capture.
void TraceHost::chunk_written(uint32_t index, const uint8_t* bytes, const std::vector<uint8_t>& clean,
                              uint64_t time) {
  if (written_.captures().empty()) {
    if (write_errors_.size() < 20)
      write_errors_.push_back("ring chunk " + std::to_string(index) + " written before capture was enabled");
    return;
  }

  // CHUNKS BY COUNT
  // Kept as written, before any planted fault, for the read-back's comparison.
  packer::ChunkHeader header;
  if (packer::decode_chunk_header(clean.data(), header)) {
    auto key = std::make_tuple(written_.captures().size(), int(header.channel), header.count);
    chunks_by_count_[key] = Kept{written_.captures().back().chunks, clean};
    uint32_t& last = last_count_written_[{written_.captures().size(), int(header.channel)}];
    last = std::max(last, header.count);
    chunk_order_.push_back(key);
    while (chunk_order_.size() > 2 * written_ring_ + 64) {
      chunks_by_count_.erase(chunk_order_.front());
      chunk_order_.pop_front();
    }
  }

  uint64_t pointer = written_.captures().back().chunks % written_ring_;
  if (index != pointer && misplaced_capture_ != written_.captures().size() && write_errors_.size() < 20) {
    misplaced_capture_ = written_.captures().size();
    write_errors_.push_back("chunk " + std::to_string(written_.captures().back().chunks) + " of capture " +
                            std::to_string(written_.captures().size()) + " written at ring chunk " +
                            std::to_string(index) + ", the write pointer was at " + std::to_string(pointer));
  }
  written_.chunk(bytes, time);
}

// A new capture's first chunk goes to ring chunk 0. Chunks held before it
// are the flush of the capture before.
void TraceHost::release_held(bool restart) {
  std::vector<Held> held = std::move(held_);
  held_.clear();
  size_t first_new = held.size();
  for (size_t i = 0; restart && i < held.size() && first_new == held.size(); i++)
    if (held[i].index == 0)
      first_new = i;
  for (size_t i = 0; i < first_new; i++)
    chunk_written(held[i].index, held[i].bytes.data(), held[i].clean, held[i].time);
  if (restart)
    written_.start(simulation_.now());
  for (size_t i = first_new; i < held.size(); i++)
    chunk_written(held[i].index, held[i].bytes.data(), held[i].clean, held[i].time);
}

// Every chunk written is in the streams, so no chunk count may be missing,
// every part must be there or be counted lost, and the registers must agree
// with the records exactly.
void TraceHost::check_written(const packer::Case& spec, const packer::CaseResult& expected, bool exact,
                              const Payloads& payloads, bool link_whole, const Counters& counters,
                              uint64_t case_origin, std::vector<std::string>& failures) {
  uint64_t count = 0;
  auto fail = [&](const std::string& text) {
    count++;
    if (failures.size() < 40)
      failures.push_back("trace as written: " + text);
  };
  release_held(false);
  written_.finish();
  if (assembly_.index >= 0)
    fail("ring chunk " + std::to_string(assembly_.index) + " left with " + std::to_string(assembly_.written.count()) +
         " of 128 words written");
  for (const auto& text : write_errors_)
    fail(text);
  written_.report(fail);
  if (written_.decoder().gaps() != 0)
    fail(std::to_string(written_.decoder().gaps()) + " gaps in the chunk counts, " +
         std::to_string(written_.decoder().skipped()) + " counts never written");

  Tally tally = match(written_, spec, expected, exact, payloads, link_whole, case_origin, false, fail);

  int64_t captured = counters.captured, lost = counters.lost;
  if (tally.loss_records > 0 && !spec.expect_loss)
    fail(std::to_string(tally.loss_records) + " loss records written where none may be");
  if (spec.expect_loss && !spec.expect_trailing_loss && tally.loss_records == 0)
    fail("no loss record written where the case expects loss");
  if (spec.expect_trailing_loss && tally.loss_records > 0)
    fail(std::to_string(tally.loss_records) + " loss records written, where parts may only be lost after the "
         "last part captured");
  if (spec.expect_trailing_loss && lost == 0)
    fail("parts lost register 0 where the case expects loss");
  // Across a restarted ring the parts that nothing names are either
  // captured or lost, so only the sum of the two registers is exact.
  uint64_t whole = tally.plans - tally.cut_parts, named = tally.loss_parts + tally.trailing;
  uint64_t spread = tally.restart_excused;
  if (captured >= 0 && (uint64_t(captured) < whole || uint64_t(captured) > whole + spread))
    fail("parts captured register " + std::to_string(captured) + ", " + std::to_string(tally.plans) +
         " plan records written, " + std::to_string(tally.cut_parts) + " of them cut short" +
         (spread ? ", " + std::to_string(spread) + " more went with a restarted ring" : ""));
  if (lost >= 0 && (uint64_t(lost) < named || uint64_t(lost) > named + spread))
    fail("parts lost register " + std::to_string(lost) + ", loss records written name " +
         std::to_string(tally.loss_parts) + " and " + std::to_string(tally.trailing) +
         " more never reached the trace" +
         (spread ? ", " + std::to_string(spread) + " more went with a restarted ring" : ""));
  if (captured >= 0 && lost >= 0 && spread && uint64_t(captured + lost) != whole + named + spread)
    fail("parts captured and lost registers " + std::to_string(captured) + " and " + std::to_string(lost) +
         ", the chunks written account for " + std::to_string(whole + named + spread) + " parts");
  if (overwritten_ > 0)
    fail(std::to_string(overwritten_) + " words written again in stop mode before they were read");
  const std::vector<TraceStreams::Capture>& captures = written_.captures();
  if (!captures.empty() && !captures.back().cut && counters.write_pointer >= 0 &&
      captures.back().chunks % written_ring_ != uint64_t(counters.write_pointer))
    fail("write pointer " + std::to_string(counters.write_pointer) + ", " +
         std::to_string(captures.back().chunks) + " chunks written in the last capture, ring of " +
         std::to_string(written_ring_));
  check_fills(written_, spec, fail);

  written_figures_ = Written{chunks_written_, written_.chunks_compared(), tally.plans_compared, tally.loss_records,
                             count};
  std::printf("trace as written: %llu chunks, %llu compared with the records cut into chunks again, %llu plan "
              "records and %llu loss records checked, %llu cut off by an eth reset, %llu parts went with a restarted "
              "ring, %zu words checked in stop mode, %llu failures\n",
              (unsigned long long)chunks_written_, (unsigned long long)written_.chunks_compared(),
              (unsigned long long)tally.plans_compared, (unsigned long long)tally.loss_records,
              (unsigned long long)partial_chunks_, (unsigned long long)spread, words_.size(), (unsigned long long)count);
}
