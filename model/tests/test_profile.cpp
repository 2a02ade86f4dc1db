#include "packer_model.h"
#include "runner.h"

using namespace packer;

namespace {

// Q = 8, K = 6, M = 16, no pilots and no exclusions: 48 data cells a minislot.
Geometry plain_geometry()
{
  Geometry geometry;
  geometry.enable = true;
  geometry.symbols = 6;
  geometry.minislots = 16;
  return geometry;
}

void fill_row(Bank& bank, int row, int load)
{
  for (int m = 0; m < max_minislots; m++)
    bank.write(table_loading, row * max_minislots + m, uint32_t(load));
}

void short_only(Bank& bank, int row)
{
  CodewordParameters parameters;
  parameters.enable[code_short] = true;
  bank.write(table_codewords, row, encode_codeword_parameters(parameters));
}

void long_only(Bank& bank, int row)
{
  CodewordParameters parameters;
  parameters.enable[code_long] = true;
  bank.write(table_codewords, row, encode_codeword_parameters(parameters));
}

}  // namespace

// ROW MAP
TEST(row_map_reset_value)
{
  Bank bank;
  for (int iuc = 0; iuc < iuc_count; iuc++) {
    CHECK_EQUAL(bank.row(iuc, 0), iuc);
    CHECK_EQUAL(bank.row(iuc, 1), -1);
  }

  // Bits above 4 are ignored, and bit 4 clear leaves the pair without a row.
  bank.write(table_rows, 16 + 9, 0xFFFFFFFE);
  CHECK_EQUAL(bank.row(9, 1), 14);
  bank.write(table_rows, 9, 0x0000000F);
  CHECK_EQUAL(bank.row(9, 0), -1);
}

// Bank 0 maps IUC 9 with profile 1 to row 14 (load 4, 192 bits a minislot,
// short codes only) and bank 1 to row 3 (load 10, 480 bits, long only). Row 9,
// which profile 0 uses, has load 2 in both banks. Bank 1 is active from frame
// 301. Start 10, length 12: frame 300 carries 6 * 192 = 1,152 bits on row 14
// and frame 301 6 * 480 = 2,880 on row 3, so N = 4,032. The codes come from
// row 14 of bank 0: three full shorts (3,360) and 672 bits left. Codewords at
// 0 and 1,120 lie in frame 300 and the one at 2,240 in frame 301.
TEST(row_per_frame_and_parameters_of_the_first)
{
  ChannelTables tables;
  for (Bank& bank : tables.banks) {
    fill_row(bank, 9, 2);
    long_only(bank, 9);
  }
  tables.banks[0].write(table_rows, 16 + 9, row_mapped | 14);
  fill_row(tables.banks[0], 14, 4);
  short_only(tables.banks[0], 14);
  tables.banks[1].write(table_rows, 16 + 9, row_mapped | 3);
  fill_row(tables.banks[1], 3, 10);
  long_only(tables.banks[1], 3);
  tables.activations.push_back({301, 1});

  Grant grant;
  grant.iuc = 9;
  grant.start = 10;
  grant.length = 12;
  grant.frame = 300;
  grant.tag = 0x8001;
  CHECK_EQUAL(grant.profile(), 1);
  CHECK(!rows_missing(grant, 301, tables));

  Plan plan = plan_grant(grant, plain_geometry(), tables);
  CHECK_EQUAL(plan.bank, 0);
  CHECK_EQUAL(plan.row, 14);
  CHECK_EQUAL(plan.frames.size(), 2u);
  if (plan.frames.size() == 2) {
    CHECK_EQUAL(plan.frames[0].row, 14);
    CHECK_EQUAL(plan.frames[0].bits, 1152u);
    CHECK_EQUAL(plan.frames[1].row, 3);
    CHECK_EQUAL(plan.frames[1].bits, 2880u);
  }
  CHECK_EQUAL(plan.codewords.size(), 3u);
  CHECK_EQUAL(plan.leftover, 672u);
  CHECK_EQUAL(plan.capacity, 315u);
  CHECK_EQUAL(plan.parts.size(), 2u);
  if (plan.parts.size() == 2) {
    CHECK_EQUAL(plan.parts[0].capacity, 210);
    CHECK_EQUAL(plan.parts[1].frame, 301);
  }

  // The same grant on profile 0 reads row 9 in both frames.
  grant.tag = 0x0001;
  Plan other = plan_grant(grant, plain_geometry(), tables);
  CHECK_EQUAL(other.row, 9);
  CHECK_EQUAL(other.bits, 12u * 48 * 2);
}

TEST(rows_missing_in_either_bank)
{
  ChannelTables tables;
  tables.banks[0].write(table_rows, 16 + 9, row_mapped | 2);
  tables.activations.push_back({1000, 1});
  Grant grant;
  grant.iuc = 9;
  grant.frame = 998;
  grant.tag = 0x8000;
  CHECK(rows_missing(grant, 1001, tables));
  CHECK(!rows_missing(grant, 999, tables));
  grant.frame = 1000;
  CHECK(rows_missing(grant, 1000, tables));
  grant.tag = 0;
  grant.frame = 998;
  CHECK(!rows_missing(grant, 1001, tables));
}

// CASES
TEST(parse_row_map_and_profile)
{
  Case spec = parse_case_text(
      "rowmap 2 1 5-6 1 12\n"
      "rowmap 2 0 9 0 none\n"
      "grant 2 flow 1 iuc 5 start 0 length 1 frame 7 tag 0x7FFF profile 1\n"
      "grant 2 flow 1 iuc 5 start 1 length 1 frame 7 tag 3\n");
  CHECK_EQUAL(spec.items.size(), 5u);
  if (spec.items.size() != 5)
    return;
  CHECK_EQUAL(spec.items[0].table.table, int(table_rows));
  CHECK_EQUAL(spec.items[0].table.index, 21);
  CHECK_EQUAL(spec.items[0].table.data, 0x1Cu);
  CHECK_EQUAL(spec.items[1].table.index, 22);
  CHECK_EQUAL(spec.items[2].table.bank, 0);
  CHECK_EQUAL(spec.items[2].table.index, 9);
  CHECK_EQUAL(spec.items[2].table.data, 0u);
  CHECK_EQUAL(spec.items[3].grant.tag, 0xFFFF);
  CHECK_EQUAL(spec.items[4].grant.tag, 0x0003);

  bool refused = false;
  try {
    parse_case_text("grant 0 flow 1 iuc 5 start 0 length 1 frame 7 tag 0x8000\n");
  } catch (const ParseError&) {
    refused = true;
  }
  CHECK(refused);

  // The row map goes out as table 4 in the select byte.
  std::vector<HostCommand> commands = host_commands(spec);
  CHECK(!commands.empty() && commands[0].bytes.size() == 8 && commands[0].bytes[1] == 0xA4);
}

// DR2-5. Frame 996 starts at 200 us and frame 996 + k at 200 + 135k us. Bank 1
// maps IUC 9 with profile 1 to row 2 and turns active at frame 996. Bank 0
// keeps the reset map, which gives the pair no row, and turns active again at
// frame 1,000. The grant on frames 998 to 1,001 is refused with reason 7 and
// the one on frames 998 and 999 is accepted with 2 * 16 * 480 bits. Row map
// writes to the active bank and to the bank of the pending activation are
// refused with reason 1, and index 32 with reason 2.
TEST(dr2_5_row_missing)
{
  Case spec = parse_case_text(
      "channel 0 q 8 symbols 6 minislots 16 cp 256 start 200 frame 996 lead 10 window 140\n"
      "loading 0 1 2 0-15 10 0\n"
      "codes 0 1 2 s 0 0 0\n"
      "rowmap 0 1 9 1 2\n"
      "activate 0 996\n"
      "loading 0 0 2 0-15 10 0 at 205\n"
      "codes 0 0 2 s 0 0 0\n"
      "activate 0 1000 at 210\n"
      "grant 0 flow 1 iuc 9 start 0 length 64 frame 998 tag 1 profile 1 at 215\n"
      "grant 0 flow 1 iuc 9 start 0 length 32 frame 998 tag 2 profile 1\n"
      "rowmap 0 1 9 1 3 at 230\n"
      "rowmap 0 0 9 1 3\n"
      "table 0 0 4 32 0x12\n");
  CaseResult result = run_case(spec);

  CHECK_EQUAL(result.grants.size(), 2u);
  if (result.grants.size() != 2)
    return;
  CHECK_EQUAL(result.grants[0].refused, 7);
  CHECK_EQUAL(result.grants[1].refused, 0);
  CHECK_EQUAL(result.grants[1].grant.tag, 0x8002);
  CHECK_EQUAL(result.grants[1].plan.row, 2);
  CHECK_EQUAL(result.grants[1].plan.bits, 2u * 16 * 480);

  // The far end sees the profile in every packet of the grant.
  CHECK(!result.packets.empty());
  for (const LinkPacket& packet : result.packets)
    CHECK_EQUAL(packet.tag, 0x8002);

  CHECK_EQUAL(result.table_refusals.size(), 3u);
  if (result.table_refusals.size() == 3) {
    CHECK(result.table_refusals[0].find("select 0x24 index 25 refused, reason 1") != std::string::npos);
    CHECK(result.table_refusals[1].find("select 0x04 index 25 refused, reason 1") != std::string::npos);
    CHECK(result.table_refusals[2].find("index 32 refused, reason 2") != std::string::npos);
  }
}
