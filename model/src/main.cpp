#include "packer_model.h"

#include <cstdio>
#include <cstring>

using namespace packer;

namespace {

void print_grant_line(const GrantResult& entry)
{
  const Grant& grant = entry.grant;
  std::printf("grant line %d channel %d tag 0x%04x flow %d iuc %d frame %lld start %d length %d", entry.line,
              grant.channel, grant.tag, grant.flow, grant.iuc, (long long)(grant.frame & 0xFFFF), grant.start,
              grant.length);
  if (entry.refused)
    std::printf(" refused %d\n", entry.refused);
  else
    std::printf("\n");
}

void print_plan(const GrantResult& entry)
{
  print_grant_line(entry);
  if (entry.refused)
    return;

  const Plan& plan = entry.plan;
  std::printf("  frames");
  for (const FrameBits& frame : plan.frames)
    std::printf(" %lld:%llu", (long long)(frame.frame & 0xFFFF), (unsigned long long)frame.bits);
  std::printf("\n  N %llu C %llu leftover %llu bank %d row %d\n", (unsigned long long)plan.bits,
              (unsigned long long)plan.capacity, (unsigned long long)plan.leftover, plan.bank, plan.row);

  for (const Codeword& codeword : plan.codewords)
    std::printf("  codeword %d %s %d bytes frame %lld offset %llu\n", codeword.index, code_name(codeword.code),
                codeword.bytes, (long long)(codeword.frame & 0xFFFF), (unsigned long long)codeword.offset);
  for (const Part& part : plan.parts)
    std::printf("  part frame %lld capacity %d codewords %d count %d\n", (long long)(part.frame & 0xFFFF),
                part.capacity, part.first_codeword, part.codewords);
}

int usage()
{
  std::fprintf(stderr, "usage: packer_model plan|run <case file>\n");
  return 2;
}

}  // namespace

int main(int argc, char** argv)
{
  if (argc != 3)
    return usage();
  bool plan = std::strcmp(argv[1], "plan") == 0;
  bool run = std::strcmp(argv[1], "run") == 0;
  if (!plan && !run)
    return usage();

  Case spec;
  try {
    spec = parse_case(argv[2]);
  } catch (const ParseError& error) {
    std::fprintf(stderr, "%s\n", error.what());
    return 1;
  }

  CaseResult result = run_case(spec);

  // PLAN
  if (plan) {
    for (const GrantResult& entry : result.grants)
      print_plan(entry);
    return 0;
  }

  // RUN
  std::printf("# case %s\n", spec.name.c_str());
  for (const GrantResult& entry : result.grants) {
    std::printf("# ");
    print_grant_line(entry);
  }
  for (const PartResult& record : result.parts) {
    const GrantResult& entry = result.grants[record.grant];
    const Part& part = entry.plan.parts[record.part];
    std::printf("# part tag 0x%04x frame %lld capacity %d release %lld deadline %lld", entry.grant.tag,
                (long long)(part.frame & 0xFFFF), part.capacity, (long long)record.release,
                (long long)record.deadline);
    if (record.ticketed)
      std::printf(" ticket %d sequence %u reserved %zu", record.ticket, record.reservation.sequence,
                  record.reservation.bytes.size());
    if (record.late)
      std::printf(" late, handed over at %lld", (long long)record.handed);
    std::printf("\n");
  }
  for (const std::string& text : result.table_refusals)
    std::printf("# refused %s\n", text.c_str());
  for (const std::string& text : result.register_refusals)
    std::printf("# refused %s\n", text.c_str());
  for (const std::string& text : result.notes)
    std::printf("# note %s\n", text.c_str());
  for (int port = 0; port < port_count; port++) {
    const Mac& mac = result.macs[port];
    std::printf("# port %d committed %u runt %u long %u fcs %u\n", port, mac.committed(), mac.dropped(drop_runt),
                mac.dropped(drop_long), mac.dropped(drop_fcs));
  }
  std::printf("# queue dropped limit %u no block %u\n", result.queue.dropped(drop_limit),
              result.queue.dropped(drop_no_block));

  for (const LinkPacket& packet : result.packets)
    std::printf("%s\n", packet_line(packet).c_str());
  return 0;
}
