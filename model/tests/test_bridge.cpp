#include "packer_model.h"
#include "runner.h"

#include <string>

using namespace packer;

namespace {

const GrantResult* find_grant(const CaseResult& result, uint16_t tag)
{
  for (const GrantResult& entry : result.grants)
    if (entry.grant.tag == tag)
      return &entry;
  return nullptr;
}

bool has_note(const CaseResult& result, const std::string& text)
{
  for (const std::string& note : result.notes)
    if (note.find(text) != std::string::npos)
      return true;
  return false;
}

// Frame 100 of channel 0 starts at 250 us and is released at 100 us, frame
// 101 at 235 us.
const char* small_channel =
    "channel 0 q 8 symbols 6 minislots 16 cp 256 start 250 frame 100 lead 10 window 140\n"
    "loading 0 1 13 0-15 12 0 at 0\n"
    "codes 0 1 13 lms 104 525 1170\n"
    "activate 0 100\n";

// 256 minislots of 36 symbols at 4096-QAM and short codewords only: 884,736
// bits, 789 full short codewords and one of 97 bytes.
const char* large_channel =
    "loading 0 1 13 0-255 12 0 at 0\n"
    "codes 0 1 13 s 104 0 0\n"
    "activate 0 100\n"
    "grant 0 flow 3 iuc 13 start 0 length 256 frame 100 tag 0x0100 at 100\n";

CaseResult large_grant(double release)
{
  char line[160];
  std::snprintf(line, sizeof line, "channel 0 q 8 symbols 36 minislots 256 cp 256 start %g frame 100 lead 10 "
                "window 815\n", release + 825);
  return run_case(parse_case_text(std::string(line) + large_channel));
}

}  // namespace

// FLASH HOLD
// The specification's hold is (16 (W + R) + 2 (R + 3) + 10) usb_clk cycles:
// 9,296 cycles (154.933 us) for a read of 512 bytes sent at 10 us. A grant
// sent before the read is taken at once. One sent during it for frame 100,
// whose release instant of 100 us falls inside the hold, is refused with
// reason 3, and one for frame 101 (235 us) is taken at 164.933 us in time.
TEST(grant_behind_flash_read)
{
  std::string text = std::string(small_channel) +
                     "grant 0 flow 3 iuc 13 start 0 length 4 frame 100 tag 0x0101 at 9\n"
                     "flash read 0x000000 512 at 10\n"
                     "grant 0 flow 3 iuc 13 start 8 length 4 frame 100 tag 0x0102 at 11\n"
                     "grant 0 flow 3 iuc 13 start 0 length 4 frame 101 tag 0x0103 at 11.5\n";
  CaseResult result = run_case(parse_case_text(text));
  const GrantResult* before = find_grant(result, 0x0101);
  const GrantResult* held = find_grant(result, 0x0102);
  const GrantResult* later = find_grant(result, 0x0103);
  CHECK(before && before->refused == 0);
  CHECK(held && held->refused == 3);
  CHECK(later && later->refused == 0);
  for (const PartResult& part : result.parts)
    CHECK(!part.late);

  // Without the read the same grant is in time.
  std::string plain = std::string(small_channel) +
                      "grant 0 flow 3 iuc 13 start 8 length 4 frame 100 tag 0x0102 at 11\n";
  CaseResult alone = run_case(parse_case_text(plain));
  CHECK(find_grant(alone, 0x0102) && find_grant(alone, 0x0102)->refused == 0);
}

// A page program is write enable (1 byte, 32 cycles, 0.533 us) and then 260
// bytes out (4,176 cycles, 69.6 us). Its status polls depend on the flash, so
// the flash action after it is not placed and holds nothing. Frame 100's
// release instant of 100 us passes during the hold.
TEST(grant_behind_page_program)
{
  std::string text = std::string(small_channel) +
                     "flash program 0x010000 256 at 30\n"
                     "flash read 0x010000 16 at 31\n"
                     "grant 0 flow 3 iuc 13 start 0 length 4 frame 101 tag 0x0101 at 31\n";
  CaseResult result = run_case(parse_case_text(text));
  const GrantResult* grant = find_grant(result, 0x0101);
  CHECK(grant && grant->refused == 0);
  CHECK_EQUAL(result.parts.size(), 1u);
  // Taken at 100.133 us, its 9 bytes in by cycle 5,015, then 12 + 4 / 4
  // cycles in the capacity engine and two codewords.
  if (!result.parts.empty())
    CHECK_EQUAL(result.parts[0].handed, 5015 + 13 + 2);
  CHECK(has_note(result, "line 6: flash action not placed"));

  std::string late = std::string(small_channel) +
                     "flash program 0x010000 256 at 30\n"
                     "grant 0 flow 3 iuc 13 start 0 length 4 frame 100 tag 0x0101 at 31\n"
                     "grant 0 flow 3 iuc 13 start 4 length 4 frame 100 tag 0x0102 at 99.9\n";
  CaseResult refused = run_case(parse_case_text(late));
  CHECK(find_grant(refused, 0x0101) && find_grant(refused, 0x0101)->refused == 3);
  CHECK(find_grant(refused, 0x0102) && find_grant(refused, 0x0102)->refused == 3);
}

// INTAKE PACE
// The grant is sent at 100 us and its 9 bytes take 0.15 us, so it reaches the
// intake in cycle 5,008. The capacity engine needs 12 + 256 / 4 cycles, so the
// planner starts in cycle 5,084 and hands the part over with its 790th
// codeword in cycle 5,874 (117.48 us).
TEST(part_planned_after_release)
{
  CaseResult late = large_grant(110);
  CHECK_EQUAL(late.parts.size(), 1u);
  CHECK(find_grant(late, 0x0100) && find_grant(late, 0x0100)->refused == 0);
  if (!late.parts.empty()) {
    CHECK_EQUAL(late.grants[0].plan.codewords.size(), 790u);
    CHECK_EQUAL(late.parts[0].handed, 5874);
    CHECK(late.parts[0].late);
    CHECK_EQUAL(late.parts[0].release, 5874);
  }

  // Released at 120 us, 126 cycles after the fastest hand-over, the part
  // keeps its release instant.
  CaseResult close = large_grant(120);
  CHECK(!close.parts.empty() && !close.parts[0].late && close.parts[0].release == 6000);
}

// PARSER
TEST(parse_host_rule_lines)
{
  Case spec = parse_case_text("expect misorder\nreadback 256 pair at 40\nreadback 512 every 20 at 41\n");
  CHECK(spec.expect_misorder);
  CHECK_EQUAL(spec.items.size(), 2u);
  if (spec.items.size() == 2) {
    CHECK(spec.items[0].readback.pair);
    CHECK_EQUAL(spec.items[0].readback.bytes, 256);
    CHECK(!spec.items[1].readback.pair);
  }
  CHECK(!parse_case_text("readback 512\n").expect_misorder);
}
