// The SDRAM model on scripted pin sequences: one legal sequence that must
// pass, and one broken sequence per check that must be caught.
#include "sdram_model.h"

#include <cstdio>
#include <functional>
#include <map>
#include <string>
#include <vector>

namespace {

constexpr uint64_t period = 8000;   // 125 MHz

enum Opcode { nop, activate, read, write, terminate, precharge, refresh, mode };

// The script samples data at the part's own pins, so no round trip.
SdramTiming at_the_part() {
  SdramTiming timing;
  timing.round_trip = 0;
  return timing;
}

// Pins driven by the script, changed half a period before each rising edge.
struct Bench {
  uint8_t clock = 0, cke = 0, command = 0xF, ba = 0, dqm = 0, enable = 0;
  uint16_t address = 0;
  uint32_t fpga_dq = 0, bus = 0, drive = 0;
  bool fpga_drives = false;
  uint64_t now = 0;
  std::multimap<uint64_t, std::function<void()>> actions;
  std::unique_ptr<SdramModel> model;
  std::map<uint64_t, uint32_t> sampled;   // bus at each rising edge, by edge number
  uint64_t edges = 0;

  explicit Bench(SdramTiming timing = at_the_part()) {
    SdramPins pins{&clock, &cke, &command, &ba, &address, &dqm, &bus, &drive, &enable};
    model.reset(new SdramModel(pins, [this](uint64_t time, std::function<void()> action) {
      actions.emplace(time, std::move(action));
    }, timing));
  }

  void settle(uint64_t time) {
    while (!actions.empty() && actions.begin()->first <= time) {
      now = actions.begin()->first;
      auto action = actions.begin()->second;
      actions.erase(actions.begin());
      action();
      bus = enable ? drive : fpga_drives ? fpga_dq : 0;
      model->evaluate(now);
    }
    now = time;
    bus = enable ? drive : fpga_drives ? fpga_dq : 0;
  }

  // One clock with a command on the pins.
  void cycle(Opcode opcode = nop, int bank = 0, int address_value = 0, bool drive_data = false, uint32_t data = 0,
             uint8_t mask = 0, bool clock_enable = true) {
    static const uint8_t codes[] = {0x7, 0x3, 0x5, 0x4, 0x6, 0x2, 0x1, 0x0};
    settle(now + period / 2);
    clock = 0;
    cke = clock_enable;
    command = codes[opcode];
    ba = uint8_t(bank);
    address = uint16_t(address_value);
    dqm = mask;
    fpga_drives = drive_data;
    fpga_dq = data;
    bus = enable ? drive : fpga_drives ? fpga_dq : 0;
    model->evaluate(now);
    settle(now + period / 2);
    clock = 1;
    sampled[edges++] = bus;
    model->evaluate(now);
  }

  void idle(int cycles) {
    for (int i = 0; i < cycles; i++)
      cycle();
  }

  // CKE low, as in a reset of the controller.
  void suspend(int cycles) {
    for (int i = 0; i < cycles; i++)
      cycle(nop, 0, 0, false, 0, 0xF, false);
  }

  // Power-up wait, precharge all, eight refreshes and the mode register.
  void initialize(int mode_bits = 0x033) {
    idle(int(SdramTiming().power_up / period) + 1);
    cycle(precharge, 0, 0x400);
    idle(2);
    for (int i = 0; i < 8; i++) {
      cycle(refresh);
      idle(8);
    }
    cycle(mode, 0, mode_bits);
    idle(2);
  }
};

int passed = 0;
int failed = 0;

void expect(bool good, const std::string& text) {
  if (good) {
    passed++;
  } else {
    failed++;
    std::printf("FAIL %s\n", text.c_str());
  }
}

// A broken sequence must give an error that names the check.
void expect_error(Bench& bench, const std::string& name, const std::string& words) {
  bench.model->finish(bench.now);
  bool found = false;
  for (const auto& text : bench.model->errors())
    found = found || text.find(words) != std::string::npos;
  expect(found, name + ": no error naming \"" + words + "\"" +
                    (bench.model->errors().empty() ? std::string(", none at all")
                                                   : ", first: " + bench.model->errors().front()));
  if (found)
    std::printf("caught %s: %s\n", name.c_str(), bench.model->errors().front().c_str());
}

void expect_clean(Bench& bench, const std::string& name) {
  bench.model->finish(bench.now);
  expect(bench.model->errors().empty(),
         name + ": " + (bench.model->errors().empty() ? "" : bench.model->errors().front()));
}

// LEGAL SEQUENCE
// Writes of two bursts in two banks, reads back at CAS latency 3, a masked
// byte and refreshes at the average interval.
void legal() {
  Bench bench;
  bench.initialize();
  bench.cycle(activate, 0, 100);
  bench.idle(2);
  bench.cycle(activate, 1, 200);
  bench.idle(1);
  for (int i = 0; i < 8; i++)
    bench.cycle(i == 0 ? write : nop, 0, 16, true, 0x1000 + i);
  for (int i = 0; i < 8; i++)
    bench.cycle(i == 0 ? write : nop, 1, 0x408, true, 0x2000 + i, i == 3 ? 0x2 : 0);
  bench.idle(1);
  bench.cycle(precharge, 0, 0);
  bench.idle(2);
  bench.cycle(activate, 0, 100);
  bench.idle(2);
  uint64_t first = bench.edges + 3;
  bench.cycle(read, 0, 16);
  bench.idle(12);
  for (int i = 0; i < 8; i++)
    expect(bench.sampled[first + i] == uint32_t(0x1000 + i),
           "read word " + std::to_string(i) + " gave " + std::to_string(bench.sampled[first + i]));
  uint32_t value = 0;
  expect(bench.model->peek(1, 200, 8, value) && value == 0x2000, "bank 1 column 8 holds the first word");
  expect(!bench.model->peek(1, 200, 11, value), "the masked byte is not written");
  bench.cycle(precharge, 0, 0x400);
  bench.idle(3);
  for (int i = 0; i < 40; i++) {
    bench.cycle(refresh);
    bench.idle(int(7812 / 8) - 1);
  }
  expect_clean(bench, "legal sequence");
  expect(bench.model->counts().refreshes == 48 && bench.model->counts().read_words == 8 &&
             bench.model->counts().write_words == 16,
         "command counts");
}

// BROKEN SEQUENCES
void broken() {
  {
    Bench bench;
    bench.idle(100);
    bench.cycle(precharge, 0, 0x400);
    expect_error(bench, "command before power-up", "power-up wait");
  }
  {
    Bench bench;
    bench.initialize();
    bench.cycle(activate, 0, 1);
    bench.cycle(write, 0, 0, true, 1);
    expect_error(bench, "tRCD", "tRCD");
  }
  {
    Bench bench;
    bench.initialize();
    bench.cycle(activate, 0, 1);
    bench.idle(6);
    bench.cycle(precharge, 0, 0);
    bench.cycle(activate, 0, 2);
    expect_error(bench, "tRP", "tRP");
  }
  {
    Bench bench;
    bench.initialize();
    bench.cycle(activate, 0, 1);
    bench.idle(3);
    bench.cycle(precharge, 0, 0);
    expect_error(bench, "tRAS", "tRAS");
  }
  {
    // At 8 ns a sequence that meets tRAS and tRP also meets tRC, so this one
    // runs with a longer tRC.
    SdramTiming timing;
    timing.rc = 100000;
    Bench bench(timing);
    bench.initialize();
    bench.cycle(activate, 2, 1);
    bench.idle(5);
    bench.cycle(precharge, 2, 0);
    bench.idle(2);
    bench.cycle(activate, 2, 1);
    expect_error(bench, "tRC", "tRC");
  }
  {
    Bench bench;
    bench.initialize();
    bench.cycle(refresh);
    bench.idle(4);
    bench.cycle(activate, 0, 1);
    expect_error(bench, "tRFC", "tRFC");
  }
  {
    Bench bench;
    bench.initialize();
    bench.cycle(activate, 0, 1);
    bench.idle(5);
    bench.cycle(write, 0, 0, true, 5);
    bench.idle(7);
    bench.cycle(precharge, 0, 0);
    expect_error(bench, "tWR", "tWR");
  }
  {
    Bench bench;
    bench.initialize();
    bench.cycle(mode, 0, 0x033);
    bench.cycle(activate, 0, 1);
    expect_error(bench, "tMRD", "tMRD");
  }
  {
    Bench bench;
    bench.initialize();
    bench.cycle(activate, 0, 1);
    bench.cycle(activate, 1, 1);
    expect_error(bench, "tRRD", "tRRD");
  }
  {
    Bench bench;
    bench.initialize();
    bench.idle(int(7812 * 12 / 8));
    expect_error(bench, "missed refresh", "refresh missed");
  }
  {
    SdramTiming timing;
    timing.refresh_period = 2000000000;   // 2 ms, so a row ages out within the run
    timing.refresh_interval = 4000000000;
    Bench bench(timing);
    bench.initialize();
    bench.idle(2000000000 / 8000 + 10);
    expect_error(bench, "row unrefreshed", "unrefreshed");
  }
  {
    Bench bench;
    bench.initialize();
    bench.cycle(activate, 3, 7);
    bench.idle(3);
    bench.cycle(write, 3, 0, true, 1);
    bench.idle(10);
    bench.cycle(read, 3, 8);
    bench.idle(10);
    expect_error(bench, "read never written", "never written");
  }
  {
    // A word written before the restart is stale, one written after it is not.
    Bench bench;
    bench.initialize();
    bench.cycle(activate, 3, 7);
    bench.idle(3);
    bench.cycle(write, 3, 0, true, 1);
    bench.idle(10);
    bench.model->require_written_after(bench.now);
    bench.cycle(write, 3, 16, true, 2);
    bench.idle(10);
    bench.cycle(read, 3, 16);
    bench.idle(10);
    expect_clean(bench, "read of a word written after the restart");
    bench.cycle(read, 3, 0);
    bench.idle(10);
    expect_error(bench, "read of a word written before the restart", "before the restart");
  }
  {
    Bench bench;
    bench.initialize();
    bench.cycle(activate, 0, 1);
    bench.idle(3);
    bench.cycle(write, 0, 0, true, 1);
    bench.idle(7);
    bench.cycle(read, 0, 0);
    bench.idle(2);
    bench.cycle(write, 0, 0, true, 1);
    expect_error(bench, "bus contention", "read data is on the bus");
  }
  {
    // CKE falls as in a reset: what was written counts as lost, and the
    // power-up sequence must run again.
    Bench bench;
    bench.initialize();
    bench.cycle(activate, 1, 9);
    bench.idle(3);
    bench.cycle(write, 1, 0, true, 77);
    bench.idle(8);
    bench.cycle(precharge, 0, 0x400);
    bench.suspend(10);
    bench.initialize();
    bench.cycle(activate, 1, 9);
    bench.idle(3);
    bench.cycle(read, 1, 0);
    bench.idle(8);
    expect_error(bench, "content lost at CKE low", "never written");
    bool other = false;
    for (const auto& text : bench.model->errors())
      other = other || text.find("never written") == std::string::npos;
    expect(!other, "only the lost word is reported after CKE low");
  }
  {
    // The command pins change at the instant of the edge.
    Bench bench;
    bench.initialize();
    bench.settle(bench.now + period);
    bench.clock = 0;
    bench.model->evaluate(bench.now);
    bench.settle(bench.now + period / 2);
    bench.clock = 1;
    bench.command = 0x3;
    bench.model->evaluate(bench.now);
    expect_error(bench, "hold", "hold");
  }
  {
    Bench bench;
    bench.idle(int(SdramTiming().power_up / period) + 1);
    bench.cycle(precharge, 0, 0x400);
    bench.idle(3);
    bench.cycle(mode, 0, 0x033);
    bench.idle(3);
    bench.cycle(activate, 0, 1);
    expect_error(bench, "ACTIVE before the refreshes", "power-up sequence");
  }
}

}  // namespace

int main() {
  legal();
  broken();
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
