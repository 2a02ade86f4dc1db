#include "packer_model.h"

#include <algorithm>

namespace packer {

// CODEWORD PARAMETERS
uint32_t encode_codeword_parameters(const CodewordParameters& parameters)
{
  uint32_t value = 0;
  if (parameters.enable[code_short])
    value |= 1;
  if (parameters.enable[code_medium])
    value |= 2;
  if (parameters.enable[code_long])
    value |= 4;
  value |= uint32_t(parameters.shortening[code_short] & 0x7F) << 4;
  value |= uint32_t(parameters.shortening[code_medium] & 0x3FF) << 11;
  value |= uint32_t(parameters.shortening[code_long] & 0x7FF) << 21;
  return value;
}

CodewordParameters decode_codeword_parameters(uint32_t value)
{
  CodewordParameters parameters;
  parameters.enable[code_short] = value & 1;
  parameters.enable[code_medium] = value >> 1 & 1;
  parameters.enable[code_long] = value >> 2 & 1;
  parameters.shortening[code_short] = value >> 4 & 0x7F;
  parameters.shortening[code_medium] = value >> 11 & 0x3FF;
  parameters.shortening[code_long] = value >> 21 & 0x7FF;
  return parameters;
}

// TABLES
std::array<uint8_t, profile_count * iuc_count> reset_row_map()
{
  std::array<uint8_t, profile_count * iuc_count> rows{};
  for (int iuc = 0; iuc < iuc_count; iuc++)
    rows[iuc] = uint8_t(row_mapped | iuc);
  return rows;
}

int Bank::check(int table, int index, uint32_t data)
{
  switch (table) {
  case table_loading:
    if (index < 0 || index >= row_count * max_minislots)
      return 2;
    return (data & 0x0F) > 12 ? 3 : 0;
  case table_exclusion:
    return (index < 0 || index >= max_minislots) ? 2 : 0;
  case table_pilots:
    return (index < 0 || index >= pattern_count * 16) ? 2 : 0;
  case table_rows:
    return (index < 0 || index >= profile_count * iuc_count) ? 2 : 0;
  case table_codewords: {
    if (index < 0 || index >= row_count)
      return 2;
    CodewordParameters parameters = decode_codeword_parameters(data);
    for (int code = code_short; code <= code_long; code++)
      if (parameters.shortening[code] > code_shape(code).bytes - 1)
        return 3;
    return 0;
  }
  default:
    return 2;
  }
}

void Bank::write(int table, int index, uint32_t data)
{
  switch (table) {
  case table_loading:
    loading[index] = uint8_t(data);
    break;
  case table_exclusion:
    exclusion[index] = uint16_t(data);
    break;
  case table_pilots:
    pilots[index] = uint8_t(data & 0x3F);
    break;
  case table_codewords:
    codewords[index] = data;
    break;
  case table_rows:
    rows[index] = uint8_t(data & 0x1F);
    break;
  }
}

int Bank::row(int iuc, int profile) const
{
  uint8_t entry = rows[profile * iuc_count + iuc];
  return (entry & row_mapped) ? entry & 0x0F : -1;
}

int data_cells(const Bank& bank, const Geometry& geometry, int row, int minislot)
{
  int pattern = bank.pattern(row, minislot);
  int cells = 0;
  for (int s = 0; s < geometry.subcarriers(); s++) {
    if (bank.exclusion[minislot] >> s & 1)
      continue;
    int pilots = bank.pilots[pattern * 16 + s];
    cells += geometry.symbols - std::min(geometry.symbols, pilots);
  }
  return cells;
}

int ChannelTables::bank_for_frame(int64_t frame) const
{
  int bank = initial_bank;
  for (const Activation& activation : activations)
    if (frame >= activation.frame)
      bank = activation.bank;
  return bank;
}

// CAPACITY
std::vector<FrameBits> frame_bits(const Grant& grant, const Geometry& geometry, const ChannelTables& tables)
{
  std::vector<FrameBits> frames;
  int minislots = geometry.minislots;
  if (minislots <= 0 || grant.length <= 0)
    return frames;

  // Each frame takes its row from its own bank's map.
  int last = grant.start + grant.length - 1;
  for (int offset = 0; offset <= last / minislots; offset++) {
    FrameBits entry;
    entry.frame = grant.frame + offset;
    entry.bank = tables.bank_for_frame(entry.frame);
    entry.row = tables.banks[entry.bank].row(grant.iuc, grant.profile());
    frames.push_back(entry);
  }

  for (int slot = grant.start; slot <= last; slot++) {
    FrameBits& entry = frames[slot / minislots];
    if (entry.row < 0)
      continue;
    const Bank& bank = tables.banks[entry.bank];
    int minislot = slot % minislots;
    entry.bits += uint64_t(data_cells(bank, geometry, entry.row, minislot)) * uint64_t(bank.load(entry.row, minislot));
  }
  return frames;
}

bool rows_missing(const Grant& grant, int64_t last_frame, const ChannelTables& tables)
{
  for (int64_t frame : {grant.frame, last_frame})
    if (tables.bank(frame).row(grant.iuc, grant.profile()) < 0)
      return true;
  return false;
}

// PLAN
std::vector<Codeword> plan_codewords(uint64_t bits, const CodewordParameters& parameters)
{
  static const int order[3] = {code_long, code_medium, code_short};
  std::vector<Codeword> codewords;
  uint64_t remaining = bits;
  uint64_t offset = 0;

  auto place = [&](int code, int bytes) {
    Codeword codeword;
    codeword.index = int(codewords.size());
    codeword.code = code;
    codeword.bytes = bytes;
    codeword.offset = offset;
    codeword.size = uint64_t(code_shape(code).parity) + 8 * uint64_t(bytes);
    codewords.push_back(codeword);
    offset += codeword.size;
    remaining -= codeword.size;
  };

  for (;;) {
    bool full = false;
    for (int code : order) {
      if (parameters.enable[code] && remaining >= uint64_t(code_shape(code).bits)) {
        place(code, code_shape(code).bytes);
        full = true;
        break;
      }
    }
    if (full)
      continue;

    for (int code : order) {
      const CodeShape& shape = code_shape(code);
      uint64_t shortest = uint64_t(shape.parity) + 8 * uint64_t(parameters.minimum_bytes(code));
      if (parameters.enable[code] && remaining >= shortest) {
        place(code, int((remaining - shape.parity) / 8));
        break;
      }
    }
    return codewords;
  }
}

Plan plan_frames(const std::vector<FrameBits>& frames, const CodewordParameters& parameters, int64_t first_frame)
{
  Plan plan;
  plan.frames = frames;
  for (const FrameBits& entry : frames)
    plan.bits += entry.bits;

  plan.codewords = plan_codewords(plan.bits, parameters);

  // Frame of each codeword's first bit
  size_t frame = 0;
  uint64_t frame_end = frames.empty() ? 0 : frames[0].bits;
  uint64_t used = 0;
  for (Codeword& codeword : plan.codewords) {
    while (frame + 1 < frames.size() && codeword.offset >= frame_end) {
      frame++;
      frame_end += frames[frame].bits;
    }
    codeword.frame = frames[frame].frame;
    plan.capacity += uint64_t(codeword.bytes);
    used += codeword.size;
  }
  plan.leftover = plan.bits - used;

  // PARTS
  if (plan.codewords.empty()) {
    Part part;
    part.frame = first_frame;
    part.last_of_grant = true;
    plan.parts.push_back(part);
    return plan;
  }

  for (Codeword& codeword : plan.codewords) {
    if (plan.parts.empty() || plan.parts.back().frame != codeword.frame) {
      Part part;
      part.frame = codeword.frame;
      part.first_codeword = codeword.index;
      plan.parts.push_back(part);
      codeword.first_of_part = true;
    }
    Part& part = plan.parts.back();
    part.capacity += codeword.bytes;
    part.codewords++;
  }

  for (const Part& part : plan.parts)
    plan.codewords[part.first_codeword + part.codewords - 1].last_of_part = true;
  plan.codewords.back().last_of_grant = true;
  plan.parts.back().last_of_grant = true;
  return plan;
}

Plan plan_grant(const Grant& grant, const Geometry& geometry, const ChannelTables& tables)
{
  int bank = tables.bank_for_frame(grant.frame);
  int row = tables.banks[bank].row(grant.iuc, grant.profile());
  CodewordParameters parameters = row < 0 ? CodewordParameters() : tables.banks[bank].parameters(row);
  Plan plan = plan_frames(frame_bits(grant, geometry, tables), parameters, grant.frame);
  plan.bank = bank;
  plan.row = row;
  return plan;
}

}  // namespace packer
