#include "trace_host.h"

#include <algorithm>
#include <cstdio>
#include <fstream>

namespace {

constexpr double start_margin = 5.0;   // microseconds between enabling capture and a release that it must see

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

TraceHost::TraceHost(Simulation& simulation, UsbChip& usb) : simulation_(simulation), usb_(usb) {
  usb_.on_trace_data([this](const UsbChip::Response& response) { data(response); });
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
  if (!moving_)
    read_now(bytes_);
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
  usb_.register_write(simulation_.now(), 0x8003, uint32_t(pointer), [this, pointer](const UsbChip::Response& response) {
    moving_ = false;
    if (response.status != 0) {
      errors_.push_back("read pointer write of " + std::to_string(pointer) + " ended with status " +
                        std::to_string(response.status));
    } else {
      skips_++;
      offset_ = pointer;
      chunk_.clear();
    }
    if (bytes_ > 0 && asked_.empty())
      issue();
  });
}

void TraceHost::read_now(int bytes) {
  asked_.push_back(simulation_.now());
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
  if (!asked_.empty()) {
    asked = asked_.front();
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
    if (bytes_ > 0 && every_ == 0 && asked_.empty())
      issue();
    return;
  }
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
      keep_chunk(chunk_.data());
      decoder_.chunk(chunk_.data());
      chunk_.clear();
    }
  }
  if (skip_chunks_ > 0 && asked_.empty())
    skip();
  else if (bytes_ > 0 && every_ == 0 && asked_.empty())
    issue();
}

// CAPTURE STATE
void TraceHost::control_written(uint32_t value) {
  bool enable = value & 1;
  if (enable && !enabled_) {
    used_ = true;
    if (!epochs_.empty() && !epochs_.back().cut)
      compare_chunks(int(epochs_.size()));
    stream_chunks_ = {};
    stream_broken_ = {};
    decoder_.restart();
    offset_ = 0;
    if (!chunk_.empty())
      errors_.push_back("capture enabled again with " + std::to_string(chunk_.size()) + " bytes of a chunk unread");
    chunk_.clear();
    epochs_.push_back(Epoch{simulation_.now(), false});
  }
  enabled_ = enable;
}

void TraceHost::eth_reset(uint64_t from, uint64_t until) {
  resets_.emplace_back(from, until);
  simulation_.at(from, [this] {
    if (enabled_ && !epochs_.empty())
      epochs_.back().cut = true;
    enabled_ = false;
    chunk_.clear();
    decoder_.end_streams();
    stream_broken_.fill(true);
  });
}

// HEADERS AND FILL
// The records and segments that the decoder found are cut into chunks again
// by the model, which gives every chunk header's first-record offset and
// chunk count and every byte of fill as they must be. A channel is compared
// up to its first gap, and a capture ended by an eth reset is not compared.
void TraceHost::keep_chunk(const uint8_t* bytes) {
  packer::ChunkHeader header;
  if (!packer::decode_chunk_header(bytes, header) || header.channel < 0 || header.channel >= packer::channel_count)
    return;
  std::vector<uint8_t>& kept = stream_chunks_[size_t(header.channel)];
  if (stream_broken_[size_t(header.channel)] || header.count != kept.size() / packer::trace_chunk_bytes) {
    stream_broken_[size_t(header.channel)] = true;
    return;
  }
  kept.insert(kept.end(), bytes, bytes + packer::trace_chunk_bytes);
}

void TraceHost::compare_chunks(int epoch) {
  for (int channel = 0; channel < packer::channel_count; channel++) {
    const std::vector<packer::TraceEntry>& entries = decoder_.entries(channel);
    const std::vector<uint8_t>& kept = stream_chunks_[size_t(channel)];
    bool broken = stream_broken_[size_t(channel)];
    uint32_t kept_chunks = uint32_t(kept.size() / packer::trace_chunk_bytes);
    std::vector<std::vector<uint8_t>> items;
    size_t first = entries.size();
    for (size_t i = 0; i < entries.size(); i++) {
      if (entries[i].epoch != epoch || broken && entries[i].chunk >= kept_chunks)
        continue;
      first = std::min(first, i);
      if (entries[i].kind == packer::trace_loss) {
        auto bytes = packer::encode_loss_record(entries[i].loss);
        items.emplace_back(bytes.begin(), bytes.end());
      } else {
        items.push_back(packer::trace_part_bytes(entries[i].plan, entries[i].segment));
      }
    }
    std::vector<size_t> flush_after;
    for (const auto& fill : decoder_.fills(channel))
      if (fill.second == epoch && fill.first > first)
        flush_after.push_back(fill.first - first - 1);
    std::vector<uint8_t> made = packer::trace_chunks(channel, items, 0, flush_after);

    // Before a gap the record that the gap cut off is missing, so the last
    // chunk made, which closes early, is left out.
    std::string name = "channel " + std::to_string(channel) + " chunk ";
    size_t chunks = std::min(kept.size(), made.size()) / packer::trace_chunk_bytes;
    size_t made_chunks = made.size() / packer::trace_chunk_bytes;
    if (broken && made_chunks > 0)
      chunks = std::min(chunks, made_chunks - 1);
    for (size_t chunk = 0; chunk < chunks; chunk++) {
      const uint8_t* got = kept.data() + chunk * packer::trace_chunk_bytes;
      const uint8_t* want = made.data() + chunk * packer::trace_chunk_bytes;
      chunks_compared_++;
      packer::ChunkHeader got_header, want_header;
      packer::decode_chunk_header(got, got_header);
      packer::decode_chunk_header(want, want_header);
      if (got_header.first_record != want_header.first_record || got_header.count != want_header.count) {
        errors_.push_back(name + std::to_string(chunk) + ": header gives first record " +
                          std::to_string(got_header.first_record) + " and count " + std::to_string(got_header.count) +
                          ", the records read back put them at " + std::to_string(want_header.first_record) +
                          " and " + std::to_string(want_header.count));
        break;
      }
      size_t at = 0;
      while (at < size_t(packer::trace_chunk_bytes) && got[at] == want[at])
        at++;
      if (at < size_t(packer::trace_chunk_bytes)) {
        errors_.push_back(name + std::to_string(chunk) + ": byte " + std::to_string(at) + " is " +
                          hex(got[at]) + ", the records read back make it " + hex(want[at]));
        break;
      }
    }
    if (!broken && kept.size() != made.size())
      errors_.push_back(name.substr(0, name.size() - 7) + ": " + std::to_string(kept.size() / packer::trace_chunk_bytes) +
                        " chunks read back without a gap, the records read back fill " +
                        std::to_string(made.size() / packer::trace_chunk_bytes));
  }
}

uint64_t TraceHost::records() const {
  uint64_t count = 0;
  for (int channel = 0; channel < packer::channel_count; channel++)
    count += decoder_.entries(channel).size();
  return count;
}

// CHECKS
std::vector<std::string> TraceHost::check(const packer::Case& spec, const packer::CaseResult& expected, bool exact,
                                          const Payloads& payloads, bool link_whole, int64_t captured,
                                          int64_t lost, int64_t laps, uint64_t case_origin) {
  std::vector<std::string> failures;
  auto fail = [&](const std::string& text) {
    if (failures.size() < 40)
      failures.push_back("trace: " + text);
  };
  decoder_.finish();
  if (!epochs_.empty() && !epochs_.back().cut)
    compare_chunks(int(epochs_.size()));
  std::printf("trace: %llu chunks compared with the records read back cut into chunks again\n",
              (unsigned long long)chunks_compared_);
  for (const auto& text : errors_)
    fail(text);
  for (const auto& text : decoder_.errors())
    fail(text);
  if (epochs_.empty()) {
    fail("capture was never enabled");
    return failures;
  }

  // A part cut short by zero words counts as lost, not captured.
  uint64_t last_epoch_plans = 0, last_epoch_cut = 0, loss_records = 0, loss_parts = 0, trailing = 0, lapped = 0;
  for (int channel = 0; channel < packer::channel_count; channel++) {
    std::vector<const packer::PartResult*> parts = packer::channel_parts(expected, channel);
    std::vector<packer::PlanRecord> records;
    std::map<std::pair<uint16_t, uint16_t>, size_t> index;
    for (size_t i = 0; i < parts.size(); i++) {
      records.push_back(packer::plan_record(expected, *parts[i], origin_cycles_));
      index[{records.back().tag, records.back().frame}] = i;
    }
    if (damaged_part_ >= 0 && size_t(damaged_part_) < records.size()) {
      records[size_t(damaged_part_)].deadline ^= 1;
      damaged_part_ = -1;
    }
    std::string name = "channel " + std::to_string(channel) + ": ";
    const std::vector<packer::TraceEntry>& entries = decoder_.entries(channel);

    for (size_t epoch = 0; epoch < epochs_.size(); epoch++) {
      const Epoch& span = epochs_[epoch];
      bool last = epoch + 1 == epochs_.size();
      bool strict_start = !parts.empty() &&
                          span.start + microseconds(start_margin) <
                              case_origin + uint64_t(std::max<int64_t>(parts[0]->release, 0)) * 20000;
      bool strict_end = last && !span.cut;
      int64_t next = -1;                    // model part after the last one matched
      const packer::TraceEntry* loss = nullptr;
      int64_t damaged = -1;                 // part whose bytes ran out, named by the next loss record
      for (const packer::TraceEntry& entry : entries) {
        if (entry.epoch != int(epoch) + 1)
          continue;
        // The part behind a loss record, or the loss record behind a cut
        // part, can be overwritten before the host reads it.
        if (entry.after_gap) {
          loss = nullptr;
          damaged = -1;
        }
        if (entry.kind == packer::trace_loss) {
          loss_records++;
          if (loss)
            fail(name + "two loss records without a part between them");
          loss = &entry;
          continue;
        }
        if (last)
          last_epoch_plans++;
        auto found = index.find({entry.plan.tag, entry.plan.frame});
        if (found == index.end() || int64_t(found->second) < next) {
          fail(name + "record of tag " + hex(entry.plan.tag) + " frame " + std::to_string(entry.plan.frame) +
               (found == index.end() ? " is not among the model's parts" : " comes out of order"));
          continue;
        }
        int64_t at = int64_t(found->second);
        int64_t from = next >= 0 ? next : strict_start ? 0 : at;
        if (loss) {
          int64_t first = damaged >= 0 ? damaged : from;
          int64_t count = at - from + (damaged >= 0 ? 1 : 0);
          loss_parts += loss->loss.parts;
          if (int64_t(loss->loss.parts) != count)
            fail(name + "loss record counts " + std::to_string(loss->loss.parts) + " parts, " +
                 std::to_string(count) + " are missing before tag " + hex(entry.plan.tag));
          else if (count > 0 && (loss->loss.tag != records[size_t(first)].tag ||
                                 loss->loss.frame != records[size_t(first)].frame))
            fail(name + "loss record names tag " + hex(loss->loss.tag) + " frame " +
                 std::to_string(loss->loss.frame) + ", the first part lost is tag " +
                 hex(records[size_t(first)].tag) + " frame " + std::to_string(records[size_t(first)].frame));
          if (exact && int64_t(loss->loss.parts) == count) {
            uint64_t bytes = 0;
            for (int64_t i = first; i < first + count; i++)
              bytes += uint64_t(records[size_t(i)].stored_bytes());
            if (loss->loss.bytes != bytes)
              fail(name + "loss record counts " + std::to_string(loss->loss.bytes) + " bytes lost, the parts held " +
                   std::to_string(bytes));
          }
          loss = nullptr;
          damaged = -1;
        } else if (damaged >= 0) {
          fail(name + "part of tag " + hex(records[size_t(damaged)].tag) +
               " was cut short and no loss record names it");
          damaged = -1;
        } else if (at > from) {
          if (entry.after_gap)
            lapped += uint64_t(at - from);
          else
            fail(name + std::to_string(at - from) + " parts from tag " + hex(records[size_t(from)].tag) +
                 " frame " + std::to_string(records[size_t(from)].frame) + " missing without a loss record");
        }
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
        // timing, and the model's segment must match in exact mode.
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
          link.insert(link.end(), payload->second.begin(), payload->second.end());
        }
        if (!complete && link_whole)
          fail(name + "part of tag " + hex(want.tag) + " frame " + std::to_string(want.frame) +
               " has a codeword that never came over the link");
        size_t stored = want.segment ? 4 + want.reserved : 0;
        std::vector<uint8_t> reference;
        if (exact && want.segment)
          reference.assign(part.segment.begin(), part.segment.begin() + long(stored));
        else if (complete && link.size() >= stored)
          reference.assign(link.begin(), link.begin() + long(stored));
        else
          continue;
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
        if (entry.segment != reference) {
          size_t at_byte = 0;
          while (at_byte < std::min(entry.segment.size(), reference.size()) &&
                 entry.segment[at_byte] == reference[at_byte])
            at_byte++;
          bool zero_tail = std::all_of(entry.segment.begin() + long(at_byte), entry.segment.end(),
                                       [](uint8_t byte) { return byte == 0; });
          if (zero_tail && entry.segment.size() == reference.size()) {
            damaged = at;
            if (last)
              last_epoch_cut++;
          }
          else
            fail(name + "stored bytes of tag " + hex(want.tag) + " frame " + std::to_string(want.frame) +
                 " differ from the " + (exact ? "model" : "link") + " at byte " + std::to_string(at_byte));
        }
      }
      if (loss)
        fail(name + "loss record with no part after it");
      if (damaged >= 0)
        fail(name + "part of tag " + hex(records[size_t(damaged)].tag) + " was cut short and no loss record names it");
      if (strict_end && next < int64_t(parts.size())) {
        int64_t from = next >= 0 ? next : strict_start ? 0 : int64_t(parts.size());
        if (from < int64_t(parts.size())) {
          if (spec.expect_loss)
            trailing += uint64_t(int64_t(parts.size()) - from);
          else
            fail(name + std::to_string(int64_t(parts.size()) - from) + " parts from tag " +
                 hex(records[size_t(from)].tag) + " frame " + std::to_string(records[size_t(from)].frame) +
                 " never reached the trace");
        }
      }
    }
  }

  // COUNTERS AND EXPECTATIONS
  if (!spec.expect_loss && (loss_records > 0 || lost != 0))
    fail(std::to_string(loss_records) + " loss records and " + std::to_string(lost) +
         " parts counted lost where none may be");
  if (spec.expect_loss && loss_records == 0)
    fail("no loss record where the case expects loss");
  if (spec.expect_loss && lost >= 0 && uint64_t(lost) != loss_parts + trailing)
    fail("parts lost register " + std::to_string(lost) + ", loss records name " + std::to_string(loss_parts) +
         " and " + std::to_string(trailing) + " more never reached the trace");
  if (spec.expect_laps) {
    if (laps <= 0 || decoder_.gaps() == 0)
      fail("the writer was to lap the read pointer: laps register " + std::to_string(laps) + ", " +
           std::to_string(decoder_.gaps()) + " gaps in the chunk counts");
  } else if (skips_ > 0) {
    // Chunks the host skipped leave gaps, and parts missing at a gap are
    // not lost.
    if (laps != 0 || decoder_.gaps() == 0)
      fail("laps register " + std::to_string(laps) + ", " + std::to_string(decoder_.gaps()) +
           " gaps in the chunk counts after " + std::to_string(skips_) + " read pointer moves");
    if (captured >= 0 && uint64_t(captured) < last_epoch_plans - last_epoch_cut)
      fail("parts captured register " + std::to_string(captured) + ", " + std::to_string(last_epoch_plans) +
           " plan records read back");
  } else {
    if (laps != 0 || decoder_.gaps() != 0 || lapped != 0)
      fail("laps register " + std::to_string(laps) + ", " + std::to_string(decoder_.gaps()) +
           " gaps in the chunk counts where the ring may not lap");
    if (captured >= 0 && uint64_t(captured) != last_epoch_plans - last_epoch_cut)
      fail("parts captured register " + std::to_string(captured) + ", " + std::to_string(last_epoch_plans) +
           " plan records read back, " + std::to_string(last_epoch_cut) + " of them cut short");
  }
  if (captured < 0 || lost < 0 || laps < 0)
    fail("trace counters unreadable");

  // FILL
  // A chunk closed early by a flush or an idle channel is zero-filled, and the
  // channel's next record starts in its next chunk. Fill at the end of a
  // capture is the flush of disabling it.
  for (int channel = 0; channel < packer::channel_count; channel++) {
    const std::vector<packer::TraceEntry>& entries = decoder_.entries(channel);
    if (entries.empty())
      continue;
    int inside = 0;
    for (const auto& fill : decoder_.fills(channel))
      for (size_t i = fill.first; i < entries.size(); i++)
        if (entries[i].epoch == fill.second) {
          inside++;
          break;
        }
    if (inside != spec.expect_fills)
      fail("channel " + std::to_string(channel) + ": " + std::to_string(inside) +
           " chunks closed early inside the stream, the case expects " + std::to_string(spec.expect_fills));
  }
  return failures;
}
