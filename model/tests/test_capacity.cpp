#include "packer_model.h"
#include "runner.h"

using namespace packer;

namespace {

// Q = 8, K = 6, M = 16, no pilots and no exclusions, so every minislot has
// 8 * 6 = 48 data cells.
Geometry plain_geometry()
{
  Geometry geometry;
  geometry.enable = true;
  geometry.q16 = false;
  geometry.symbols = 6;
  geometry.minislots = 16;
  return geometry;
}

void fill_loading(Bank& bank, int row, int load)
{
  for (int m = 0; m < max_minislots; m++)
    bank.write(table_loading, row * max_minislots + m, uint32_t(load));
}

void set_codes(Bank& bank, int row, bool use_short, bool use_medium, bool use_long, int short_smax, int medium_smax,
               int long_smax)
{
  CodewordParameters parameters;
  parameters.enable[code_short] = use_short;
  parameters.enable[code_medium] = use_medium;
  parameters.enable[code_long] = use_long;
  parameters.shortening[code_short] = short_smax;
  parameters.shortening[code_medium] = medium_smax;
  parameters.shortening[code_long] = long_smax;
  bank.write(table_codewords, row, encode_codeword_parameters(parameters));
}

Grant make_grant(int iuc, int start, int length, int64_t frame)
{
  Grant grant;
  grant.iuc = iuc;
  grant.start = start;
  grant.length = length;
  grant.frame = frame;
  grant.tag = 0x0100;
  return grant;
}

}  // namespace

// DATA CELLS
// Pattern 1 puts 2 pilots on subcarrier 0, 6 on subcarrier 3 (all of K) and
// 40 on subcarrier 5 (more than K, so 0 data cells). Subcarrier 7 is excluded.
// Per subcarrier 4 + 6 + 6 + 0 + 6 + 0 + 6 = 28.
TEST(data_cells_with_pilots_and_exclusion)
{
  Bank bank;
  Geometry geometry = plain_geometry();
  bank.write(table_loading, 3 * 256 + 9, 0x1A);   // pattern 1, load 10
  bank.write(table_pilots, 1 * 16 + 0, 2);
  bank.write(table_pilots, 1 * 16 + 3, 6);
  bank.write(table_pilots, 1 * 16 + 5, 40);
  bank.write(table_exclusion, 9, 0x0080);
  CHECK_EQUAL(data_cells(bank, geometry, 3, 9), 28);

  // Pattern 0 on the next minislot: 8 * 6
  CHECK_EQUAL(data_cells(bank, geometry, 3, 10), 48);

  // Q = 16 adds subcarriers 8 to 15 at 6 cells each, and mask bit 12 removes one.
  geometry.q16 = true;
  bank.write(table_exclusion, 9, 0x1080);
  CHECK_EQUAL(data_cells(bank, geometry, 3, 9), 28 + 7 * 6);
}

TEST(table_write_checks)
{
  CHECK_EQUAL(Bank::check(table_loading, 4095, 12), 0);
  CHECK_EQUAL(Bank::check(table_loading, 4096, 12), 2);
  CHECK_EQUAL(Bank::check(table_loading, 0, 13), 3);
  CHECK_EQUAL(Bank::check(table_exclusion, 256, 0), 2);
  CHECK_EQUAL(Bank::check(table_pilots, 255, 63), 0);
  CHECK_EQUAL(Bank::check(table_codewords, 16, 0), 2);
  CHECK_EQUAL(Bank::check(table_rows, 31, 0xFFFFFFFF), 0);
  CHECK_EQUAL(Bank::check(table_rows, 32, 0), 2);
  CHECK_EQUAL(Bank::check(5, 0, 0), 2);

  // smax at their limits 104, 629 and 1799, then one past each
  CHECK_EQUAL(Bank::check(table_codewords, 0, 7u | 104u << 4 | 629u << 11 | 1799u << 21), 0);
  CHECK_EQUAL(Bank::check(table_codewords, 0, 105u << 4), 3);
  CHECK_EQUAL(Bank::check(table_codewords, 0, 630u << 11), 3);
  CHECK_EQUAL(Bank::check(table_codewords, 0, 1800u << 21), 3);
}

TEST(codeword_parameter_fields)
{
  CodewordParameters parameters = decode_codeword_parameters(0x5u | 50u << 4 | 629u << 11 | 1u << 21);
  CHECK(parameters.enable[code_short]);
  CHECK(!parameters.enable[code_medium]);
  CHECK(parameters.enable[code_long]);
  CHECK_EQUAL(parameters.shortening[code_short], 50);
  CHECK_EQUAL(parameters.shortening[code_medium], 629);
  CHECK_EQUAL(parameters.shortening[code_long], 1);
  CHECK_EQUAL(parameters.minimum_bytes(code_short), 55);
}

// GRANT ACROSS FRAMES
// IUC 5 at load 10 gives 480 bits per minislot. Start 10, length 40 covers
// minislots 10 to 49: frame 100 has 6 (2,880 bits), frames 101 and 102 have
// 16 (7,680 each) and frame 103 has 2 (960). N = 19,200.
// Long and short are enabled, smax long 0 and smax short 50 (kmin 55).
//   R = 19,200: long full at offset 0, R = 3,000
//   R = 3,000: long no, short full at 16,200, R = 1,880
//   R = 1,880: short full at 17,320, R = 760
//   R = 760: long shortest 16,200 no, short shortest 280 + 440 = 720 fits,
//   j = (760 - 280) / 8 = 60 at 18,440, R = 0
// Frames end at bits 2,880, 10,560, 18,240 and 19,200, so the codewords fall
// in frames 100, 102, 102 and 103. Frame 101 carries bits but owns no part.
// Parts 1,800 + 210 + 60, C = 2,070.
TEST(grant_across_frames)
{
  ChannelTables tables;
  fill_loading(tables.banks[0], 5, 10);
  set_codes(tables.banks[0], 5, true, false, true, 50, 0, 0);
  Plan plan = plan_grant(make_grant(5, 10, 40, 100), plain_geometry(), tables);

  CHECK_EQUAL(plan.frames.size(), 4u);
  CHECK_EQUAL(plan.frames[0].bits, 2880u);
  CHECK_EQUAL(plan.frames[1].bits, 7680u);
  CHECK_EQUAL(plan.frames[2].bits, 7680u);
  CHECK_EQUAL(plan.frames[3].bits, 960u);
  CHECK_EQUAL(plan.bits, 19200u);

  CHECK_EQUAL(plan.codewords.size(), 4u);
  if (plan.codewords.size() != 4)
    return;
  const int codes[4] = {code_long, code_short, code_short, code_short};
  const int bytes[4] = {1800, 105, 105, 60};
  const uint64_t offsets[4] = {0, 16200, 17320, 18440};
  const int64_t frames[4] = {100, 102, 102, 103};
  for (int i = 0; i < 4; i++) {
    CHECK_EQUAL(plan.codewords[i].code, codes[i]);
    CHECK_EQUAL(plan.codewords[i].bytes, bytes[i]);
    CHECK_EQUAL(plan.codewords[i].offset, offsets[i]);
    CHECK_EQUAL(plan.codewords[i].frame, frames[i]);
  }

  CHECK_EQUAL(plan.parts.size(), 3u);
  if (plan.parts.size() != 3)
    return;
  CHECK_EQUAL(plan.parts[0].frame, 100);
  CHECK_EQUAL(plan.parts[0].capacity, 1800);
  CHECK_EQUAL(plan.parts[1].frame, 102);
  CHECK_EQUAL(plan.parts[1].capacity, 210);
  CHECK_EQUAL(plan.parts[1].first_codeword, 1);
  CHECK_EQUAL(plan.parts[1].codewords, 2);
  CHECK_EQUAL(plan.parts[2].frame, 103);
  CHECK_EQUAL(plan.parts[2].capacity, 60);
  CHECK(plan.parts[2].last_of_grant);
  CHECK_EQUAL(plan.capacity, 2070u);
  CHECK_EQUAL(plan.leftover, 0u);

  CHECK(plan.codewords[1].first_of_part && !plan.codewords[1].last_of_part);
  CHECK(!plan.codewords[2].first_of_part && plan.codewords[2].last_of_part);
  CHECK(plan.codewords[3].last_of_grant && !plan.codewords[2].last_of_grant);
}

// SHORTENED CODEWORDS
// Long only, smax 1799 (kmin 1). Start 0, length 40 at 480 bits: frames 200
// and 201 have 7,680 each and frame 202 has 3,840, N = 19,200. A full long
// takes 16,200 and leaves 3,000. The shortest long is 1,800 + 8 = 1,808, so
// j = (3,000 - 1,800) / 8 = 150 and nothing is left. Offset 16,200 lies past
// 15,360, in frame 202. Parts 1,800 and 150, C = 1,950.
TEST(shortened_long_codeword)
{
  ChannelTables tables;
  fill_loading(tables.banks[0], 1, 10);
  set_codes(tables.banks[0], 1, false, false, true, 0, 0, 1799);
  Plan plan = plan_grant(make_grant(1, 0, 40, 200), plain_geometry(), tables);
  CHECK_EQUAL(plan.bits, 19200u);
  CHECK_EQUAL(plan.codewords.size(), 2u);
  if (plan.codewords.size() != 2)
    return;
  CHECK_EQUAL(plan.codewords[1].code, code_long);
  CHECK_EQUAL(plan.codewords[1].bytes, 150);
  CHECK_EQUAL(plan.codewords[1].size, 3000u);
  CHECK_EQUAL(plan.codewords[1].frame, 202);
  CHECK_EQUAL(plan.parts.size(), 2u);
  CHECK_EQUAL(plan.capacity, 1950u);
  CHECK_EQUAL(plan.leftover, 0u);
}

// Medium only, smax 629. Ten minislots give 4,800 bits, below 5,940.
// j = (4,800 - 900) / 8 = 487 (3,900 / 8 = 487.5), size 900 + 3,896 = 4,796,
// and 4 bits are left over.
TEST(shortened_medium_codeword)
{
  ChannelTables tables;
  fill_loading(tables.banks[0], 2, 10);
  set_codes(tables.banks[0], 2, false, true, false, 0, 629, 0);
  Plan plan = plan_grant(make_grant(2, 3, 10, 7), plain_geometry(), tables);
  CHECK_EQUAL(plan.bits, 4800u);
  CHECK_EQUAL(plan.codewords.size(), 1u);
  CHECK_EQUAL(plan.codewords[0].code, code_medium);
  CHECK_EQUAL(plan.codewords[0].bytes, 487);
  CHECK_EQUAL(plan.capacity, 487u);
  CHECK_EQUAL(plan.leftover, 4u);
}

// Short only, smax 104. Two minislots give 960 bits, below 1,120.
// j = (960 - 280) / 8 = 85 and nothing is left.
TEST(shortened_short_codeword)
{
  ChannelTables tables;
  fill_loading(tables.banks[0], 3, 10);
  set_codes(tables.banks[0], 3, true, false, false, 104, 0, 0);
  Plan plan = plan_grant(make_grant(3, 0, 2, 7), plain_geometry(), tables);
  CHECK_EQUAL(plan.codewords.size(), 1u);
  CHECK_EQUAL(plan.codewords[0].code, code_short);
  CHECK_EQUAL(plan.codewords[0].bytes, 85);
  CHECK_EQUAL(plan.capacity, 85u);
  CHECK_EQUAL(plan.leftover, 0u);
}

// The order rule prefers a full short over a shortened long. With long and
// short enabled and R = 16,000, step 1 takes 14 full shorts (15,680), leaving
// 320. That is below the shortest long (1,808) but not the shortest short
// (288), so a short with j = (320 - 280) / 8 = 5 ends the grant.
TEST(full_short_before_shortened_long)
{
  CodewordParameters parameters;
  parameters.enable[code_short] = true;
  parameters.enable[code_long] = true;
  parameters.shortening[code_short] = 104;
  parameters.shortening[code_long] = 1799;
  std::vector<Codeword> codewords = plan_codewords(16000, parameters);
  CHECK_EQUAL(codewords.size(), 15u);
  for (const Codeword& codeword : codewords)
    CHECK_EQUAL(codeword.code, code_short);
  CHECK_EQUAL(codewords[13].bytes, 105);
  CHECK_EQUAL(codewords[14].bytes, 5);
  CHECK_EQUAL(codewords[14].offset + codewords[14].size, 16000u);
}

// Exactly one full codeword leaves R = 0, and step 2 then places nothing.
TEST(exact_full_codeword)
{
  CodewordParameters parameters;
  parameters.enable[code_medium] = true;
  parameters.shortening[code_medium] = 629;
  std::vector<Codeword> codewords = plan_codewords(5940, parameters);
  CHECK_EQUAL(codewords.size(), 1u);
  CHECK_EQUAL(codewords[0].bytes, 630);
}

// GRANT BELOW FOUR BYTES
// Short only, smax 104. One minislot at load 6 is 48 * 6 = 288 bits, exactly
// the shortest short, so j = (288 - 280) / 8 = 1 and C = 1.
TEST(grant_below_four_bytes)
{
  ChannelTables tables;
  fill_loading(tables.banks[0], 4, 6);
  set_codes(tables.banks[0], 4, true, false, false, 104, 0, 0);
  Plan plan = plan_grant(make_grant(4, 15, 1, 9), plain_geometry(), tables);
  CHECK_EQUAL(plan.bits, 288u);
  CHECK_EQUAL(plan.capacity, 1u);
  CHECK_EQUAL(plan.parts.size(), 1u);
  CHECK_EQUAL(plan.parts[0].capacity, 1);
  CHECK_EQUAL(plan.parts[0].frame, 9);
}

// GRANT WITH NO CODEWORD
// One minislot at load 2 is 96 bits, below the shortest short of 288.
// The single part has no codeword and lies in the grant's first frame.
TEST(grant_without_codeword)
{
  ChannelTables tables;
  fill_loading(tables.banks[0], 6, 2);
  set_codes(tables.banks[0], 6, true, false, false, 104, 0, 0);
  Plan plan = plan_grant(make_grant(6, 4, 1, 11), plain_geometry(), tables);
  CHECK_EQUAL(plan.bits, 96u);
  CHECK_EQUAL(plan.capacity, 0u);
  CHECK_EQUAL(plan.leftover, 96u);
  CHECK(plan.codewords.empty());
  CHECK_EQUAL(plan.parts.size(), 1u);
  CHECK_EQUAL(plan.parts[0].codewords, 0);
  CHECK_EQUAL(plan.parts[0].frame, 11);
  CHECK(plan.parts[0].last_of_grant);
}

// No code enabled at all, as after reset
TEST(grant_with_no_code_enabled)
{
  ChannelTables tables;
  fill_loading(tables.banks[0], 0, 12);
  Plan plan = plan_grant(make_grant(0, 0, 16, 1), plain_geometry(), tables);
  CHECK_EQUAL(plan.bits, 16u * 48 * 12);
  CHECK(plan.codewords.empty());
}

// BANK ACTIVATION MID-GRANT
// Bank 1 is active from frame 300 with load 10 and short only, smax 0. Bank 0
// has load 8 and long only, and becomes active at frame 301. Start 10, length
// 12: frame 300 has 6 minislots of bank 1 (6 * 480 = 2,880) and frame 301 has
// 6 of bank 0 (6 * 48 * 8 = 2,304). N = 5,184. The codeword parameters come
// from bank 1, the bank of the first frame: four full shorts (4,480) leave
// 704, below 1,120. Offsets 0, 1,120 and 2,240 lie in frame 300 and 3,360 in
// frame 301. Parts 315 and 105, C = 420.
TEST(bank_activation_mid_grant)
{
  ChannelTables tables;
  fill_loading(tables.banks[1], 5, 10);
  set_codes(tables.banks[1], 5, true, false, false, 0, 0, 0);
  fill_loading(tables.banks[0], 5, 8);
  set_codes(tables.banks[0], 5, false, false, true, 0, 0, 0);
  tables.activations.push_back({300, 1});
  tables.activations.push_back({301, 0});
  CHECK_EQUAL(tables.bank_for_frame(299), 0);
  CHECK_EQUAL(tables.bank_for_frame(300), 1);
  CHECK_EQUAL(tables.bank_for_frame(301), 0);

  Plan plan = plan_grant(make_grant(5, 10, 12, 300), plain_geometry(), tables);
  CHECK_EQUAL(plan.bank, 1);
  CHECK_EQUAL(plan.frames.size(), 2u);
  CHECK_EQUAL(plan.frames[0].bits, 2880u);
  CHECK_EQUAL(plan.frames[0].bank, 1);
  CHECK_EQUAL(plan.frames[1].bits, 2304u);
  CHECK_EQUAL(plan.frames[1].bank, 0);
  CHECK_EQUAL(plan.codewords.size(), 4u);
  CHECK_EQUAL(plan.leftover, 704u);
  CHECK_EQUAL(plan.parts.size(), 2u);
  if (plan.parts.size() != 2)
    return;
  CHECK_EQUAL(plan.parts[0].capacity, 315);
  CHECK_EQUAL(plan.parts[1].frame, 301);
  CHECK_EQUAL(plan.parts[1].capacity, 105);
  CHECK_EQUAL(plan.capacity, 420u);
}

// A frame whose minislots carry no bits owns no codeword. Minislots 0 to 15 of
// frame 50 are at load 0 and the grant starts there, so codeword 0 lies in 51.
TEST(zero_bit_frame_owns_no_bits)
{
  ChannelTables tables;
  for (int m = 0; m < 16; m++)
    tables.banks[0].write(table_loading, 7 * 256 + m, 0);
  fill_loading(tables.banks[1], 7, 10);
  set_codes(tables.banks[0], 7, true, false, false, 0, 0, 0);
  set_codes(tables.banks[1], 7, true, false, false, 0, 0, 0);
  tables.activations.push_back({51, 1});
  Plan plan = plan_grant(make_grant(7, 0, 19, 50), plain_geometry(), tables);
  CHECK_EQUAL(plan.frames[0].bits, 0u);
  CHECK_EQUAL(plan.frames[1].bits, 1440u);
  CHECK_EQUAL(plan.codewords.size(), 1u);
  CHECK_EQUAL(plan.codewords[0].frame, 51);
  CHECK_EQUAL(plan.parts[0].frame, 51);
}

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
    fill_loading(bank, 9, 2);
    set_codes(bank, 9, false, false, true, 0, 0, 0);
  }
  tables.banks[0].write(table_rows, 16 + 9, row_mapped | 14);
  fill_loading(tables.banks[0], 14, 4);
  set_codes(tables.banks[0], 14, true, false, false, 0, 0, 0);
  tables.banks[1].write(table_rows, 16 + 9, row_mapped | 3);
  fill_loading(tables.banks[1], 3, 10);
  set_codes(tables.banks[1], 3, false, false, true, 0, 0, 0);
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
