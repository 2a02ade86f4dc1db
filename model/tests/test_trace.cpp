#include "packer_model.h"
#include "runner.h"

#include <dirent.h>

using namespace packer;

namespace {

std::string case_path(const char* name)
{
  return std::string(CASES_DIR) + "/" + name;
}

PlanRecord record_with(uint16_t tag, uint32_t reserved, bool segment = true)
{
  PlanRecord record;
  record.tag = tag;
  record.segment = segment;
  record.reserved = segment ? reserved : 0;
  record.sequence = segment ? uint16_t(tag & 0xFFF) : 0;
  record.short_count = 1;
  record.shortened_code = code_short;
  record.shortened_bytes = 50;
  return record;
}

std::vector<uint8_t> segment_of(uint32_t reserved, uint8_t seed)
{
  std::vector<uint8_t> bytes(segment_header_bytes + reserved);
  for (size_t i = 0; i < bytes.size(); i++)
    bytes[i] = uint8_t(seed + i * 7);
  return bytes;
}

// A stream of parts with 0 to 1,200 reserved bytes, some without a segment.
struct Stream {
  std::vector<PlanRecord> records;
  std::vector<std::vector<uint8_t>> segments;
  std::vector<std::vector<uint8_t>> items;
  std::vector<size_t> starts;   // stream byte of each item
};

Stream make_stream(int parts)
{
  Stream stream;
  size_t position = 0;
  for (int i = 0; i < parts; i++) {
    uint32_t reserved = uint32_t((i * 379) % 1201);
    PlanRecord record = record_with(uint16_t(0x200 + i), reserved, i % 5 != 3);
    std::vector<uint8_t> segment = segment_of(record.reserved, uint8_t(i));
    stream.records.push_back(record);
    stream.segments.push_back(segment);
    stream.items.push_back(trace_part_bytes(record, segment));
    stream.starts.push_back(position);
    position += stream.items.back().size();
  }
  return stream;
}

void feed(TraceDecoder& decoder, const std::vector<uint8_t>& chunks, int skip = -1)
{
  for (size_t chunk = 0; chunk * trace_chunk_bytes < chunks.size(); chunk++)
    if (int(chunk) != skip)
      decoder.chunk(&chunks[chunk * trace_chunk_bytes]);
}

}  // namespace

// RECORD LAYOUT
// The frame-103 part of grant_across_frames: last part of its grant, sequence
// 2, tag 0x0100, frame 103, R = 56, one shortened short codeword of 60 bytes,
// deadline 29,750. Packed by hand from the interface's bit table:
// 1 << 124 | 1 << 122 | 1 << 121 | 2 << 109 | 0x100 << 93 | 103 << 77 |
// 56 << 60 | 1 << 34 | 60 << 23 | 29750.
TEST(plan_record_layout)
{
  PlanRecord record;
  record.last_of_grant = true;
  record.segment = true;
  record.sequence = 2;
  record.tag = 0x0100;
  record.frame = 103;
  record.reserved = 56;
  record.shortened_code = code_short;
  record.shortened_bytes = 60;
  record.deadline = 29750;
  const std::array<uint8_t, 16> expected = {0x16, 0x00, 0x40, 0x20, 0x00, 0x0C, 0xE0, 0x03,
                                            0x80, 0x00, 0x00, 0x04, 0x1E, 0x00, 0x74, 0x36};
  CHECK(encode_plan_record(record) == expected);
  CHECK(decode_plan_record(expected.data()) == record);
  CHECK_EQUAL(record.capacity(), 60);
  CHECK_EQUAL(record.stored_bytes(), 16 + 64);

  // Every field at its largest value, no segment.
  PlanRecord full;
  full.first_of_grant = full.last_of_grant = true;
  full.tag = 0xBEEF;
  full.frame = 0xFFFF;
  full.long_count = 63;
  full.medium_count = 255;
  full.short_count = 1023;
  full.shortened_code = 3;
  full.shortened_bytes = 2047;
  full.deadline = 0x7FFFFF;
  const std::array<uint8_t, 16> packed = {0x1C, 0x00, 0x17, 0xDD, 0xFF, 0xFF, 0xE0, 0x00,
                                          0x0F, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF};
  CHECK(encode_plan_record(full) == packed);
  CHECK(decode_plan_record(packed.data()) == full);
  CHECK_EQUAL(full.stored_bytes(), 16);
}

TEST(loss_record_and_chunk_header_layout)
{
  LossRecord loss;
  loss.parts = 3;
  loss.bytes = 0x1A2;
  loss.tag = 0x0203;
  loss.frame = 0x0405;
  loss.time = 0x06070809;
  const std::array<uint8_t, 16> expected = {0x40, 0x00, 0x00, 0x03, 0x00, 0x00, 0x01, 0xA2,
                                            0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0x08, 0x09};
  CHECK(encode_loss_record(loss) == expected);
  CHECK_EQUAL(trace_record_kind(expected.data()), int(trace_loss));
  LossRecord decoded = decode_loss_record(expected.data());
  CHECK_EQUAL(decoded.parts, 3u);
  CHECK_EQUAL(decoded.bytes, 0x1A2u);
  CHECK_EQUAL(decoded.tag, 0x0203);
  CHECK_EQUAL(decoded.frame, 0x0405);
  CHECK_EQUAL(decoded.time, 0x06070809u);

  ChunkHeader header;
  header.channel = 2;
  header.first_record = 0x0123;
  header.count = 0x01020304;
  const std::array<uint8_t, 8> bytes = {0x7C, 0x02, 0x01, 0x23, 0x01, 0x02, 0x03, 0x04};
  CHECK(encode_chunk_header(header) == bytes);
  ChunkHeader back;
  CHECK(decode_chunk_header(bytes.data(), back));
  CHECK_EQUAL(back.count, 0x01020304u);
  std::array<uint8_t, 8> broken = bytes;
  broken[0] = 0x7D;
  CHECK(!decode_chunk_header(broken.data(), back));
}

// CHUNKS
// Part A (R = 36) takes stream bytes 0 to 55, part B without a segment 56 to
// 71, part C (R = 1,000, 1,004 bytes filled to 1,008) 72 to 1,095 and a loss
// record D 1,096 to 1,111. Chunks hold 504 stream bytes, so chunk 0 points at
// 8, chunk 1 (504 to 1,007) has no record start, and chunk 2 (1,008 to 1,511)
// has D at 8 + 1,096 - 1,008 = 96 and fill from 112.
TEST(chunk_layout)
{
  PlanRecord a = record_with(1, 36), b = record_with(2, 0, false), c = record_with(3, 1000);
  LossRecord loss;
  loss.parts = 9;
  std::array<uint8_t, 16> d = encode_loss_record(loss);
  std::vector<std::vector<uint8_t>> items = {trace_part_bytes(a, segment_of(36, 1)),
                                             trace_part_bytes(b, {}),
                                             trace_part_bytes(c, segment_of(1000, 3)),
                                             std::vector<uint8_t>(d.begin(), d.end())};
  CHECK_EQUAL(items[0].size(), 56u);
  CHECK_EQUAL(items[1].size(), 16u);
  CHECK_EQUAL(items[2].size(), 1024u);
  std::vector<uint8_t> chunks = trace_chunks(3, items);
  CHECK_EQUAL(chunks.size(), 3u * 512);
  if (chunks.size() != 3u * 512)
    return;
  CHECK_EQUAL(chunks[0], 0x7C);
  CHECK_EQUAL(chunks[1], 3);
  CHECK_EQUAL(chunks[2] << 8 | chunks[3], 8);
  CHECK_EQUAL(chunks[8] >> 4, 1);
  CHECK_EQUAL(chunks[8 + 56] >> 4, 1);
  CHECK_EQUAL(chunks[512 + 2] << 8 | chunks[512 + 3], 0xFFFF);
  CHECK_EQUAL(chunks[512 + 7], 1);
  CHECK_EQUAL(chunks[1024 + 2] << 8 | chunks[1024 + 3], 96);
  CHECK_EQUAL(chunks[1024 + 7], 2);
  CHECK_EQUAL(chunks[1024 + 96], 0x40);
  CHECK_EQUAL(chunks[1024 + 112], 0);
  CHECK_EQUAL(chunks[1024 + 511], 0);

  TraceDecoder decoder;
  feed(decoder, chunks);
  decoder.finish();
  CHECK(decoder.errors().empty());
  const std::vector<TraceEntry>& entries = decoder.entries(3);
  CHECK_EQUAL(entries.size(), 4u);
  if (entries.size() != 4u)
    return;
  CHECK(entries[0].plan == a);
  CHECK(entries[0].segment == segment_of(36, 1));
  CHECK(entries[1].plan == b);
  CHECK(entries[1].segment.empty());
  CHECK(entries[2].segment == segment_of(1000, 3));
  CHECK_EQUAL(entries[3].kind, int(trace_loss));
  CHECK_EQUAL(entries[3].loss.parts, 9u);

  // A flush after A ends chunk 0 with fill, so B starts chunk 1 at byte 8.
  std::vector<uint8_t> flushed = trace_chunks(0, items, 0, {0});
  CHECK_EQUAL(flushed[512 + 2] << 8 | flushed[512 + 3], 8);
  CHECK_EQUAL(flushed[8 + 56], 0);
  TraceDecoder second;
  feed(second, flushed);
  second.finish();
  CHECK(second.errors().empty());
  CHECK_EQUAL(second.entries(0).size(), 4u);
}

// DECODER
TEST(decoder_round_trip)
{
  Stream stream = make_stream(60);
  std::vector<uint8_t> chunks = trace_chunks(1, stream.items, 0, {17, 40});
  TraceDecoder decoder;
  feed(decoder, chunks);
  decoder.finish();
  CHECK(decoder.errors().empty());
  CHECK_EQUAL(decoder.gaps(), 0u);
  const std::vector<TraceEntry>& entries = decoder.entries(1);
  CHECK_EQUAL(entries.size(), stream.records.size());
  for (size_t i = 0; i < std::min(entries.size(), stream.records.size()); i++) {
    CHECK(entries[i].plan == stream.records[i]);
    CHECK(entries[i].segment == (stream.records[i].segment ? stream.segments[i] : std::vector<uint8_t>()));
  }
}

// Chunk 5 lost to a lap: the records that ended before it stay, the one that
// ran into it is dropped, and decoding picks up at the first record that
// starts in chunk 6, which is flagged.
TEST(decoder_finds_its_place_after_a_gap)
{
  Stream stream = make_stream(40);
  std::vector<uint8_t> chunks = trace_chunks(2, stream.items);
  const size_t room = 504;
  size_t before = 0, after = 0;
  while (before < stream.items.size() && stream.starts[before] + stream.items[before].size() <= 5 * room)
    before++;
  after = before;
  while (after < stream.items.size() && stream.starts[after] < 6 * room)
    after++;
  CHECK(after > before);

  TraceDecoder decoder;
  feed(decoder, chunks, 5);
  decoder.finish();
  CHECK(decoder.errors().empty());
  CHECK_EQUAL(decoder.gaps(), 1u);
  CHECK_EQUAL(decoder.skipped(), 1u);
  const std::vector<TraceEntry>& entries = decoder.entries(2);
  CHECK_EQUAL(entries.size(), before + stream.items.size() - after);
  if (entries.size() != before + stream.items.size() - after)
    return;
  for (size_t i = 0; i < before; i++)
    CHECK(entries[i].plan == stream.records[i] && !entries[i].after_gap);
  CHECK(entries[before].after_gap);
  for (size_t i = before; i < entries.size(); i++)
    CHECK(entries[i].plan == stream.records[after + i - before]);
}

// The items from the first record that starts in chunk 6, cut again from
// chunk count 6 at that record's offset, give chunk 6 from that offset on and
// every chunk after it.
TEST(chunks_cut_again_after_a_gap)
{
  Stream stream = make_stream(40);
  std::vector<uint8_t> chunks = trace_chunks(2, stream.items);
  size_t after = 0;
  while (after < stream.items.size() && stream.starts[after] < 6 * 504)
    after++;
  CHECK(after < stream.items.size());
  size_t offset = 8 + stream.starts[after] - 6 * 504;
  CHECK_EQUAL(size_t(chunks[6 * 512 + 2] << 8 | chunks[6 * 512 + 3]), offset);

  std::vector<std::vector<uint8_t>> rest(stream.items.begin() + long(after), stream.items.end());
  std::vector<uint8_t> made = trace_chunks(2, rest, 6, {}, offset);
  CHECK_EQUAL(made.size() + 6 * 512, chunks.size());
  if (made.size() + 6 * 512 != chunks.size())
    return;
  CHECK(std::equal(made.begin(), made.begin() + 8, chunks.begin() + 6 * 512));
  CHECK(std::equal(made.begin() + long(offset), made.end(), chunks.begin() + 6 * 512 + long(offset)));
}

TEST(decoder_catches_damage)
{
  Stream stream = make_stream(20);
  std::vector<uint8_t> chunks = trace_chunks(0, stream.items, 0, {6});

  std::vector<uint8_t> pointer = chunks;
  pointer[512 + 3] ^= 0x08;
  TraceDecoder first;
  feed(first, pointer);
  CHECK(!first.errors().empty());

  // The chunk where item 6 ends is flushed, so its last byte is fill.
  size_t end = stream.starts[6] + stream.items[6].size();
  CHECK(end % 504 != 0);
  std::vector<uint8_t> fill = chunks;
  fill[(end / 504) * 512 + 511] = 1;
  TraceDecoder second;
  feed(second, fill);
  CHECK(!second.errors().empty());

  std::vector<uint8_t> order = chunks;
  std::swap_ranges(order.begin(), order.begin() + 512, order.begin() + 512);
  TraceDecoder third;
  feed(third, order);
  CHECK(!third.errors().empty());

  std::vector<uint8_t> cut(chunks.begin(), chunks.end() - 512);
  TraceDecoder fourth;
  feed(fourth, cut);
  fourth.finish();
  CHECK(!fourth.errors().empty() || fourth.entries(0).size() < stream.items.size());
}

// PARTS OF CASES
TEST(plan_records_of_a_case)
{
  Case spec = parse_case(case_path("grant_across_frames.case"));
  CaseResult result = run_case(spec);
  std::vector<const PartResult*> parts = channel_parts(result, 0);
  CHECK_EQUAL(parts.size(), 3u);
  if (parts.size() != 3u)
    return;
  const std::array<uint8_t, 16> expected = {0x16, 0x00, 0x40, 0x20, 0x00, 0x0C, 0xE0, 0x03,
                                            0x80, 0x00, 0x00, 0x04, 0x1E, 0x00, 0x74, 0x36};
  CHECK(encode_plan_record(plan_record(result, *parts[2])) == expected);
  PlanRecord first = plan_record(result, *parts[0]);
  CHECK(first.first_of_grant && !first.last_of_grant);
  CHECK_EQUAL(first.long_count, 1);
  CHECK_EQUAL(first.reserved, 1796u);
  PlanRecord middle = plan_record(result, *parts[1]);
  CHECK_EQUAL(middle.short_count, 2);
  CHECK_EQUAL(middle.shortened_code, 0);
  CHECK_EQUAL(middle.sequence, 1);
  CHECK_EQUAL(plan_record(result, *parts[0], 1 << 23).deadline, first.deadline);

  std::vector<uint8_t> bytes = trace_part_bytes(first, parts[0]->segment);
  CHECK_EQUAL(bytes.size(), size_t(16 + 1800));
  CHECK(std::equal(bytes.begin() + 16, bytes.end(), parts[0]->segment.begin()));

  Case empty = parse_case(case_path("grant_without_codeword.case"));
  CaseResult none = run_case(empty);
  bool found = false;
  for (int channel = 0; channel < channel_count; channel++)
    for (const PartResult* part : channel_parts(none, channel)) {
      PlanRecord record = plan_record(none, *part);
      if (record.capacity() == 0 && record.first_of_grant && record.last_of_grant && !record.segment &&
          record.long_count + record.medium_count + record.short_count + record.shortened_code == 0)
        found = true;
    }
  CHECK(found);
}

// Every part of every case: the record's composition adds up to C_p, R fits
// the segment, and its stored bytes are the first 4 + R bytes of the segment.
TEST(plan_records_of_every_case)
{
  DIR* directory = opendir(CASES_DIR);
  CHECK(directory != nullptr);
  if (!directory)
    return;
  int cases = 0;
  while (dirent* entry = readdir(directory)) {
    std::string name = entry->d_name;
    if (name.size() < 6 || name.substr(name.size() - 5) != ".case")
      continue;
    cases++;
    Case spec = parse_case(case_path(name.c_str()));
    CaseResult result = run_case(spec);
    for (int channel = 0; channel < channel_count; channel++)
      for (const PartResult* part : channel_parts(result, channel)) {
        const GrantResult& grant = result.grants[size_t(part->grant)];
        const Part& planned = grant.plan.parts[size_t(part->part)];
        PlanRecord record = plan_record(result, *part);
        CHECK_EQUAL(record.capacity(), planned.capacity);
        CHECK_EQUAL(record.segment, planned.capacity >= 4);
        if (record.segment)
          CHECK(record.reserved <= uint32_t(planned.capacity - 4));
        std::vector<uint8_t> bytes = trace_part_bytes(record, part->segment);
        CHECK_EQUAL(bytes.size(), size_t(record.stored_bytes()));
        if (record.segment)
          CHECK(std::equal(bytes.begin() + 16, bytes.begin() + 20 + record.reserved, part->segment.begin()));
      }
  }
  closedir(directory);
  CHECK(cases > 20);
}

// CASE LINES
TEST(trace_case_lines)
{
  Case spec = parse_case_text("trace ring 16 at 5\ntrace start overwrite\ntrace flush at 6\ntrace mode stop\n"
                              "trace off at 7\nreadback 512 every 20 at 8\nreadback off at 9\nexpect loss\n"
                              "expect laps\ntrace ahead 3 at 10\n");
  CHECK(spec.expect_loss && spec.expect_laps && !spec.expect_trailing_loss);
  CHECK(parse_case_text("expect loss trailing\n").expect_trailing_loss);
  CHECK_EQUAL(spec.items.size(), 8u);
  if (spec.items.size() != 8u)
    return;
  const uint32_t data[] = {16, 3, 7, 1, 0};
  for (int i = 0; i < 5; i++) {
    CHECK_EQUAL(spec.items[size_t(i)].kind, int(item_register));
    CHECK_EQUAL(spec.items[size_t(i)].write.address, i == 0 ? 0xB001 : 0xB000);
    CHECK_EQUAL(spec.items[size_t(i)].write.data, data[i]);
  }
  CHECK_EQUAL(spec.items[5].kind, int(item_readback));
  CHECK_EQUAL(spec.items[5].readback.bytes, 512);
  CHECK_EQUAL(spec.items[5].readback.every, 20.0);
  CHECK_EQUAL(spec.items[6].readback.bytes, 0);
  CHECK_EQUAL(spec.items[7].kind, int(item_readback));
  CHECK_EQUAL(spec.items[7].readback.ahead, 3);
  CHECK_EQUAL(spec.items[7].readback.bytes, 0);

  const char* broken[] = {"trace start fast\n", "trace rewind\n", "readback 12\n", "readback 1024\n",
                          "readback 64 each 3\n", "expect silence\n", "trace ahead 0\n", "readback 256 twice\n",
                          "readback pair\n", "expect misorders\n", "expect loss early\n",
                          "expect loss trailing now\n"};
  for (const char* text : broken) {
    bool refused = false;
    try {
      parse_case_text(text);
    } catch (const ParseError&) {
      refused = true;
    }
    CHECK(refused);
  }
}

// A trace reset returns the trace registers to their reset values, so a ring
// size write after it is taken. An eth reset leaves capture enabled, and the
// ring size write after it is refused.
TEST(trace_registers_through_resets)
{
  Case spec = parse_case_text("trace ring 16 at 5\ntrace start stop at 6\nreset trace for 10 at 20\n"
                              "trace ring 8 at 40\nregister 0xB003 4096 at 41\nregister 0xB003 8 at 42\n"
                              "trace start overwrite at 50\nreset eth for 10 at 60\ntrace ring 32 at 80\n");
  CaseResult result = run_case(spec);
  CHECK_EQUAL(result.register_refusals.size(), 2u);
  if (result.register_refusals.size() == 2u) {
    CHECK(result.register_refusals[0].find("0xb003 = 4096") != std::string::npos);
    CHECK(result.register_refusals[1].find("0xb001 = 32") != std::string::npos);
  }
  CHECK_EQUAL(spec.items[2].event.domain, std::string("trace"));
}
