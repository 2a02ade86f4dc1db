#include "packer_model.h"

#include <algorithm>
#include <cmath>
#include <fstream>
#include <sstream>

namespace packer {

ParseError::ParseError(const std::string& file, int line, const std::string& text)
    : std::runtime_error(file + ":" + std::to_string(line) + ": " + text), line(line)
{
}

namespace {

// TOKENS
class Line {
 public:
  Line(const std::string& file, int number, const std::vector<std::string>& words)
      : file_(file), number_(number), words_(words)
  {
  }

  [[noreturn]] void fail(const std::string& text) const { throw ParseError(file_, number_, text); }

  bool done() const { return next_ >= words_.size(); }
  const std::string& peek() const { return words_[next_]; }

  std::string word(const char* what)
  {
    if (done())
      fail(std::string("missing ") + what);
    return words_[next_++];
  }

  int64_t integer(const char* what, int64_t low, int64_t high)
  {
    std::string text = word(what);
    size_t used = 0;
    int64_t value = 0;
    try {
      value = std::stoll(text, &used, 0);
    } catch (const std::exception&) {
      used = 0;
    }
    if (used == 0 || used != text.size())
      fail(std::string("bad ") + what + " '" + text + "'");
    if (value < low || value > high)
      fail(std::string(what) + " " + text + " out of range " + std::to_string(low) + " to " + std::to_string(high));
    return value;
  }

  double real(const char* what)
  {
    std::string text = word(what);
    size_t used = 0;
    double value = 0;
    try {
      value = std::stod(text, &used);
    } catch (const std::exception&) {
      used = 0;
    }
    if (used == 0 || used != text.size() || !std::isfinite(value) || value < 0)
      fail(std::string("bad ") + what + " '" + text + "'");
    return value;
  }

  // first or first-last
  std::pair<int, int> range(const char* what, int high)
  {
    std::string text = word(what);
    size_t dash = text.find('-');
    std::string first = text.substr(0, dash);
    std::string last = dash == std::string::npos ? first : text.substr(dash + 1);
    int low_value = 0, high_value = 0;
    try {
      size_t used_first = 0, used_last = 0;
      low_value = std::stoi(first, &used_first, 0);
      high_value = std::stoi(last, &used_last, 0);
      if (used_first != first.size() || used_last != last.size())
        fail(std::string("bad ") + what + " '" + text + "'");
    } catch (const std::logic_error&) {
      fail(std::string("bad ") + what + " '" + text + "'");
    }
    if (low_value < 0 || high_value > high || low_value > high_value)
      fail(std::string(what) + " '" + text + "' out of range 0 to " + std::to_string(high));
    return {low_value, high_value};
  }

  void expect_end() const
  {
    if (!done())
      fail("unexpected '" + words_[next_] + "'");
  }

  int number() const { return number_; }

 private:
  std::string file_;
  int number_;
  std::vector<std::string> words_;
  size_t next_ = 0;
};

uint64_t microseconds_to_units(double time)
{
  return uint64_t(std::llround(time * 50.0 * 256.0));
}

uint32_t microseconds_to_cycles(double time)
{
  return uint32_t(std::llround(time * 50.0));
}

void parse_channel(Line& line, Case& spec)
{
  int channel = int(line.integer("channel", 0, channel_count - 1));
  ChannelSetup& setup = spec.channels[channel];
  if (setup.present)
    line.fail("channel " + std::to_string(channel) + " given twice");
  setup.present = true;
  setup.geometry.enable = true;

  int cyclic_prefix = -1;
  bool have_period = false, have_start = false, have_lead = false, have_window = false;
  double window = 0;
  while (!line.done()) {
    std::string key = line.word("keyword");
    if (key == "q") {
      int q = int(line.integer("q", 8, 16));
      if (q != 8 && q != 16)
        line.fail("q must be 8 or 16");
      setup.geometry.q16 = q == 16;
    } else if (key == "symbols") {
      setup.geometry.symbols = int(line.integer("symbols", 6, 36));
    } else if (key == "minislots") {
      setup.geometry.minislots = int(line.integer("minislots", 16, 256));
    } else if (key == "period") {
      setup.timebase.period = uint32_t(line.integer("period", 1, 0xFFFFFF));
      have_period = true;
    } else if (key == "cp") {
      cyclic_prefix = int(line.integer("cp", 0, 1024));
      have_period = true;
    } else if (key == "start") {
      setup.timebase.start_time = microseconds_to_units(line.real("start"));
      have_start = true;
    } else if (key == "frame") {
      setup.timebase.start_frame = uint16_t(line.integer("frame", 0, 0xFFFF));
    } else if (key == "lead") {
      setup.timebase.lead = microseconds_to_cycles(line.real("lead"));
      have_lead = true;
    } else if (key == "window") {
      window = line.real("window");
      setup.timebase.window = microseconds_to_cycles(window);
      have_window = true;
    } else if (key == "disabled") {
      setup.geometry.enable = false;
    } else {
      line.fail("unknown channel keyword '" + key + "'");
    }
  }

  if (!have_period || !have_start || !have_lead || !have_window)
    line.fail("channel needs period or cp, start, lead and window");
  if (cyclic_prefix >= 0) {
    uint64_t period = uint64_t(setup.geometry.symbols) * uint64_t((setup.geometry.q16 ? 4096 : 2048) + cyclic_prefix) * 125;
    if (period > 0xFFFFFF)
      line.fail("frame period " + std::to_string(period) + " does not fit the 24-bit register");
    setup.timebase.period = uint32_t(period);
  }
  if (setup.timebase.lead > 0xFFFFF)
    line.fail("lead does not fit the 20-bit register");
  if (setup.timebase.window > 0xFFFFFF)
    line.fail("window does not fit the 24-bit register");
  if (uint64_t(setup.timebase.window) * 256 < setup.timebase.period)
    line.fail("window is shorter than one frame period");
}

void parse_traffic(Line& line, Item& item)
{
  Traffic& traffic = item.traffic;
  traffic.port = int(line.integer("port", 0, port_count - 1));
  bool have_length = false;
  while (!line.done() && line.peek() != "at") {
    std::string key = line.word("keyword");
    if (key == "length") {
      have_length = true;
      if (line.peek() == "runt") {
        line.word("length");
        traffic.length = 60;
      } else if (line.peek() == "oversize") {
        line.word("length");
        traffic.oversize = true;
      } else {
        traffic.length = int(line.integer("length", 18, 2100));
      }
    } else if (key == "vlan") {
      traffic.vlan = int(line.integer("vlan", 0, 4095));
    } else if (key == "count") {
      traffic.count = int(line.integer("count", 1, 1000000));
    } else if (key == "gap") {
      traffic.gap = int(line.integer("gap", 12, 1000000000));
    } else if (key == "seed") {
      traffic.seed = uint32_t(line.integer("seed", 0, 0xFFFFFFFF));
    } else if (key == "bad_fcs") {
      traffic.bad_fcs = true;
    } else if (key == "error") {
      traffic.error_symbol = true;
    } else {
      line.fail("unknown traffic keyword '" + key + "'");
    }
  }
  if (!have_length)
    line.fail("traffic needs a length");
}

void parse_grant(Line& line, Item& item)
{
  Grant& grant = item.grant;
  grant.channel = int(line.integer("channel", 0, channel_count - 1));
  bool seen[7] = {};
  static const char* keys[7] = {"flow", "iuc", "start", "length", "frame", "tag", "profile"};
  int profile = 0;
  while (!line.done() && line.peek() != "at") {
    std::string key = line.word("keyword");
    int which = int(std::find(keys, keys + 7, key) - keys);
    if (which == 7)
      line.fail("unknown grant keyword '" + key + "'");
    seen[which] = true;
    switch (which) {
    case 0: grant.flow = int(line.integer("flow", 0, flow_count - 1)); break;
    case 1: grant.iuc = int(line.integer("iuc", 0, iuc_count - 1)); break;
    case 2: grant.start = int(line.integer("start", 0, 255)); break;
    case 3: grant.length = int(line.integer("length", 0, 4095)); break;
    case 4: grant.frame = line.integer("frame", 0, 0xFFFF); break;
    case 5: grant.tag = uint16_t(line.integer("tag", 0, 0x7FFF)); break;
    case 6: profile = int(line.integer("profile", 0, profile_count - 1)); break;
    }
  }
  for (int i = 0; i < 6; i++)
    if (!seen[i])
      line.fail(std::string("grant needs ") + keys[i]);
  grant.tag = uint16_t(grant.tag | profile << 15);
}

void add_table(Case& spec, const Item& base, int channel, int bank, int table, int index, uint32_t data)
{
  Item item = base;
  item.kind = item_table;
  item.table.channel = channel;
  item.table.bank = bank;
  item.table.table = table;
  item.table.index = index;
  item.table.data = data;
  spec.items.push_back(item);
}

std::vector<std::string> split(const std::string& text)
{
  std::vector<std::string> words;
  std::istringstream stream(text.substr(0, text.find('#')));
  std::string word;
  while (stream >> word)
    words.push_back(word);
  return words;
}

// Takes "at <time>" off the end of a line. A line without one keeps the time of the line before.
double take_time(std::vector<std::string>& words, const std::string& file, int number, double previous)
{
  if (words.size() >= 2 && words[words.size() - 2] == "at") {
    Line time(file, number, {words.back()});
    double value = time.real("time");
    words.resize(words.size() - 2);
    return value;
  }
  return previous;
}

}  // namespace

// PARSER
Case parse_case_text(const std::string& text, const std::string& name)
{
  Case spec;
  spec.name = name;
  std::istringstream stream(text);
  std::string raw;
  int number = 0;
  double time = 0;
  bool trace_overwrite = false;

  while (std::getline(stream, raw)) {
    number++;
    std::vector<std::string> words = split(raw);
    if (words.empty())
      continue;

    Item item;
    item.line = number;
    item.time = time = take_time(words, name, number, time);
    Line line(name, number, words);
    std::string keyword = line.word("keyword");

    if (keyword == "case") {
      spec.name = line.word("name");
    } else if (keyword == "settle") {
      spec.settle = line.real("settle");
    } else if (keyword == "end") {
      spec.end = line.real("end");
    } else if (keyword == "channel") {
      parse_channel(line, spec);
    } else if (keyword == "loading") {
      int channel = int(line.integer("channel", 0, 3));
      int bank = int(line.integer("bank", 0, 1));
      std::pair<int, int> rows = line.range("row", row_count - 1);
      std::pair<int, int> minislots = line.range("minislots", max_minislots - 1);
      int load = int(line.integer("load", 0, 15));
      int pattern = int(line.integer("pattern", 0, pattern_count - 1));
      for (int row = rows.first; row <= rows.second; row++)
        for (int m = minislots.first; m <= minislots.second; m++)
          add_table(spec, item, channel, bank, table_loading, row * max_minislots + m, uint32_t(pattern << 4 | load));
    } else if (keyword == "exclusion") {
      int channel = int(line.integer("channel", 0, 3));
      int bank = int(line.integer("bank", 0, 1));
      std::pair<int, int> minislots = line.range("minislots", max_minislots - 1);
      uint32_t mask = uint32_t(line.integer("mask", 0, 0xFFFF));
      for (int m = minislots.first; m <= minislots.second; m++)
        add_table(spec, item, channel, bank, table_exclusion, m, mask);
    } else if (keyword == "pilots") {
      int channel = int(line.integer("channel", 0, 3));
      int bank = int(line.integer("bank", 0, 1));
      int pattern = int(line.integer("pattern", 0, pattern_count - 1));
      std::pair<int, int> subcarriers = line.range("subcarriers", 15);
      uint32_t cells = uint32_t(line.integer("cells", 0, 63));
      for (int s = subcarriers.first; s <= subcarriers.second; s++)
        add_table(spec, item, channel, bank, table_pilots, pattern * 16 + s, cells);
    } else if (keyword == "codes") {
      int channel = int(line.integer("channel", 0, 3));
      int bank = int(line.integer("bank", 0, 1));
      int row = int(line.integer("row", 0, row_count - 1));
      std::string set = line.word("codes");
      CodewordParameters parameters;
      if (set != "none") {
        for (char letter : set) {
          if (letter == 's')
            parameters.enable[code_short] = true;
          else if (letter == 'm')
            parameters.enable[code_medium] = true;
          else if (letter == 'l')
            parameters.enable[code_long] = true;
          else
            line.fail("codes must be letters of 'lms' or 'none'");
        }
      }
      parameters.shortening[code_short] = int(line.integer("short shortening", 0, 127));
      parameters.shortening[code_medium] = int(line.integer("medium shortening", 0, 1023));
      parameters.shortening[code_long] = int(line.integer("long shortening", 0, 2047));
      add_table(spec, item, channel, bank, table_codewords, row, encode_codeword_parameters(parameters));
    } else if (keyword == "rowmap") {
      int channel = int(line.integer("channel", 0, 3));
      int bank = int(line.integer("bank", 0, 1));
      std::pair<int, int> iucs = line.range("iuc", iuc_count - 1);
      int profile = int(line.integer("profile", 0, profile_count - 1));
      uint32_t entry = 0;
      if (!line.done() && line.peek() == "none")
        line.word("row");
      else
        entry = row_mapped | uint32_t(line.integer("row", 0, row_count - 1));
      for (int iuc = iucs.first; iuc <= iucs.second; iuc++)
        add_table(spec, item, channel, bank, table_rows, profile * iuc_count + iuc, entry);
    } else if (keyword == "table") {
      int channel = int(line.integer("channel", 0, 3));
      int bank = int(line.integer("bank", 0, 1));
      int table = int(line.integer("table", 0, 15));
      int index = int(line.integer("index", 0, 0xFFFF));
      uint32_t data = uint32_t(line.integer("data", 0, 0xFFFFFFFF));
      add_table(spec, item, channel, bank, table, index, data);
    } else if (keyword == "activate") {
      item.kind = item_activate;
      item.channel = int(line.integer("channel", 0, 3));
      item.frame = uint16_t(line.integer("frame", 0, 0xFFFF));
      spec.items.push_back(item);
    } else if (keyword == "register") {
      item.kind = item_register;
      item.write.address = uint16_t(line.integer("address", 0, 0xFFFF));
      item.write.data = uint32_t(line.integer("data", 0, 0xFFFFFFFF));
      spec.items.push_back(item);
    } else if (keyword == "default_flow" || keyword == "max_length") {
      item.kind = item_register;
      int port = int(line.integer("port", 0, port_count - 1));
      bool flow = keyword == "default_flow";
      item.write.address = uint16_t(0x6000 + 0x1000 * port + (flow ? 0 : 1));
      item.write.data = uint32_t(flow ? line.integer("flow", 0, flow_count - 1) : line.integer("length", 64, 2000));
      spec.items.push_back(item);
    } else if (keyword == "flow_limit") {
      item.kind = item_register;
      int flow = int(line.integer("flow", 0, flow_count - 1));
      item.write.address = uint16_t(0x1100 + flow);
      item.write.data = uint32_t(line.integer("blocks", 0, 0xFFF));
      spec.items.push_back(item);
    } else if (keyword == "traffic") {
      item.kind = item_traffic;
      parse_traffic(line, item);
      spec.items.push_back(item);
    } else if (keyword == "grant") {
      item.kind = item_grant;
      parse_grant(line, item);
      spec.items.push_back(item);
    } else if (keyword == "reset") {
      item.kind = item_event;
      item.event.kind = event_reset;
      item.event.domain = line.word("domain");
      static const char* domains[7] = {"rx0", "rx1", "eth", "core", "link", "usb", "trace"};
      if (std::find(domains, domains + 7, item.event.domain) == domains + 7)
        line.fail("unknown domain '" + item.event.domain + "'");
      if (!line.done()) {
        if (line.word("keyword") != "for")
          line.fail("expected 'for'");
        item.event.duration = line.real("duration");
      }
      spec.items.push_back(item);
    } else if (keyword == "rxc") {
      item.kind = item_event;
      item.event.port = int(line.integer("port", 0, port_count - 1));
      std::string action = line.word("stop or start");
      if (action != "stop" && action != "start")
        line.fail("rxc takes stop or start");
      item.event.kind = action == "stop" ? event_rxc_stop : event_rxc_start;
      spec.items.push_back(item);
    } else if (keyword == "mdio") {
      item.kind = item_board;
      std::string operation = line.word("read or write");
      if (operation != "read" && operation != "write")
        line.fail("mdio takes read or write");
      item.board.kind = operation == "read" ? board_mdio_read : board_mdio_write;
      item.board.phy = int(line.integer("PHY address", 0, 31));
      item.board.reg = int(line.integer("register", 0, 31));
      if (operation == "write") {
        item.board.value = uint32_t(line.integer("data", 0, 0xFFFF));
      } else if (!line.done()) {
        std::string what = line.word("expect or none");
        if (what == "expect") {
          item.board.expect = true;
          item.board.value = uint32_t(line.integer("value", 0, 0xFFFF));
          if (!line.done()) {
            if (line.word("mask") != "mask")
              line.fail("expected 'mask'");
            item.board.mask = uint32_t(line.integer("mask", 0, 0xFFFF));
          }
        } else if (what == "none") {
          item.board.no_answer = true;
        } else {
          line.fail("expected 'expect <value>' or 'none'");
        }
      }
      spec.items.push_back(item);
    } else if (keyword == "phy") {
      item.kind = item_board;
      item.board.kind = board_phy_link;
      item.board.phy = int(line.integer("PHY", 0, port_count - 1));
      if (line.word("link") != "link")
        line.fail("expected 'phy <n> link up|down'");
      std::string state = line.word("up or down");
      if (state != "up" && state != "down")
        line.fail("link is up or down");
      item.board.value = state == "up";
      spec.items.push_back(item);
    } else if (keyword == "check") {
      item.kind = item_board;
      item.board.kind = board_check;
      item.board.address = uint32_t(line.integer("address", 0, 0xFFFF));
      item.board.value = uint32_t(line.integer("value", 0, 0xFFFFFFFF));
      if (!line.done()) {
        if (line.word("mask") != "mask")
          line.fail("expected 'mask'");
        item.board.mask = uint32_t(line.integer("mask", 0, 0xFFFFFFFF));
      }
      spec.items.push_back(item);
    } else if (keyword == "flash") {
      item.kind = item_board;
      item.board.kind = board_flash;
      std::string operation = item.board.operation = line.word("flash operation");
      if (operation == "erase") {
        item.board.address = uint32_t(line.integer("address", 0, 0xFFFFFF));
      } else if (operation == "program" || operation == "read") {
        item.board.address = uint32_t(line.integer("address", 0, 0xFFFFFF));
        item.board.count = int(line.integer("count", 1, operation == "read" ? 512 : 256));
        if (operation == "program" && !line.done()) {
          if (line.word("seed") != "seed")
            line.fail("expected 'seed'");
          item.board.seed = uint32_t(line.integer("seed", 0, 0xFFFFFFFF));
        }
      } else if (operation == "raw") {
        while (!line.done() && line.peek() != "read")
          item.board.bytes.push_back(uint8_t(line.integer("byte", 0, 255)));
        if (item.board.bytes.empty() || line.word("read") != "read")
          line.fail("expected 'flash raw <bytes> read <count>'");
        item.board.count = int(line.integer("count", 0, 512));
      } else if (operation != "id" && operation != "status" && operation != "wren" && operation != "wrdi") {
        line.fail("unknown flash operation '" + operation + "'");
      }
      while (!line.done()) {
        std::string option = line.word("option");
        if (option == "nowait" && operation != "erase" && operation != "program")
          item.board.wait = false;
        else if (option == "after")
          item.board.after = line.real("delay");
        else
          line.fail("expected 'nowait' or 'after <time>'");
      }
      spec.items.push_back(item);
    } else if (keyword == "trace") {
      item.kind = item_register;
      std::string action = line.word("trace action");
      auto mode = [&]() {
        std::string name = line.word("stop or overwrite");
        if (name != "stop" && name != "overwrite")
          line.fail("trace mode must be stop or overwrite");
        trace_overwrite = name == "overwrite";
      };
      if (action == "ring") {
        item.write.address = trace_ring_size;
        item.write.data = uint32_t(line.integer("ring chunks", 0, 0xFFFFFFFF));
      } else if (action == "start" || action == "mode") {
        mode();
        item.write.address = trace_control;
        item.write.data = trace_overwrite ? 3u : 1u;
      } else if (action == "flush") {
        item.write.address = trace_control;
        item.write.data = (trace_overwrite ? 3u : 1u) | 4u;
      } else if (action == "off") {
        item.write.address = trace_control;
        item.write.data = 0;
      } else if (action == "skip") {
        item.kind = item_readback;
        item.readback.skip = int(line.integer("chunks", 1, 131071));
      } else if (action == "ahead") {
        item.kind = item_readback;
        item.readback.ahead = int(line.integer("chunks", 1, 131071));
      } else {
        line.fail("trace takes ring, start, mode, flush, off, skip or ahead");
      }
      spec.items.push_back(item);
    } else if (keyword == "readback") {
      item.kind = item_readback;
      if (line.peek() == "off") {
        line.word("off");
      } else {
        item.readback.bytes = int(line.integer("bytes", 8, 512));
        if (item.readback.bytes % 8)
          line.fail("read-back bytes must be a multiple of 8");
        if (!line.done()) {
          std::string key = line.word("keyword");
          if (key == "pair")
            item.readback.pair = true;
          else if (key == "every")
            item.readback.every = line.real("interval");
          else
            line.fail("expected 'every' or 'pair'");
        }
      }
      spec.items.push_back(item);
    } else if (keyword == "expect") {
      std::string what = line.word("expectation");
      if (what == "loss") {
        spec.expect_loss = true;
        if (!line.done()) {
          if (line.word("trailing") != "trailing")
            line.fail("expected 'expect loss' or 'expect loss trailing'");
          spec.expect_trailing_loss = true;
        }
      } else if (what == "laps")
        spec.expect_laps = true;
      else if (what == "fills")
        spec.expect_fills = int(line.integer("fills", 1, 1000));
      else if (what == "misorder")
        spec.expect_misorder = true;
      else if (what == "bridge_full")
        spec.expect_bridge_full = true;
      else
        line.fail("expect takes loss, loss trailing, laps, fills, misorder or bridge_full");
    } else if (keyword == "stall") {
      item.kind = item_event;
      item.event.kind = event_host_stall;
      if (line.word("host") != "host" || line.word("for") != "for")
        line.fail("expected 'stall host for <time>'");
      item.event.duration = line.real("duration");
      spec.items.push_back(item);
    } else {
      line.fail("unknown keyword '" + keyword + "'");
    }
    line.expect_end();
  }

  std::stable_sort(spec.items.begin(), spec.items.end(),
                   [](const Item& a, const Item& b) { return a.time < b.time; });
  return spec;
}

Case parse_case(const std::string& path)
{
  std::ifstream file(path);
  if (!file)
    throw ParseError(path, 0, "cannot open");
  std::stringstream text;
  text << file.rdbuf();
  return parse_case_text(text.str(), path);
}

// HOST COMMANDS
uint16_t channel_register(int channel, int offset)
{
  return uint16_t(0x2000 + 0x1000 * channel + offset);
}

std::vector<RegisterWrite> setup_writes(const Case& spec)
{
  std::vector<RegisterWrite> writes;
  for (int channel = 0; channel < channel_count; channel++) {
    const ChannelSetup& setup = spec.channels[channel];
    if (!setup.present)
      continue;
    Geometry idle = setup.geometry;
    idle.enable = false;
    writes.push_back({channel_register(channel, 0x000), encode_geometry(idle)});
    writes.push_back({channel_register(channel, 0x001), setup.timebase.period});
    writes.push_back({channel_register(channel, 0x004), setup.timebase.start_frame});
    writes.push_back({channel_register(channel, 0x005), setup.timebase.lead});
    writes.push_back({channel_register(channel, 0x006), setup.timebase.window});
    writes.push_back({channel_register(channel, 0x003), uint32_t(setup.timebase.start_time >> 32)});
    writes.push_back({channel_register(channel, 0x002), uint32_t(setup.timebase.start_time)});
    if (setup.geometry.enable)
      writes.push_back({channel_register(channel, 0x000), encode_geometry(setup.geometry)});
  }
  return writes;
}

namespace {

void put(std::vector<uint8_t>& bytes, uint64_t value, int count)
{
  for (int i = count - 1; i >= 0; i--)
    bytes.push_back(uint8_t(value >> (8 * i)));
}

std::vector<uint8_t> register_command(const RegisterWrite& write)
{
  std::vector<uint8_t> bytes = {0x20};
  put(bytes, write.address, 2);
  put(bytes, write.data, 4);
  return bytes;
}

}  // namespace

std::vector<HostCommand> host_commands(const Case& spec)
{
  std::vector<HostCommand> commands;
  for (const RegisterWrite& write : setup_writes(spec))
    commands.push_back({0, item_register, register_command(write)});

  for (const Item& item : spec.items) {
    HostCommand command;
    command.time = item.time;
    command.kind = item.kind;
    if (item.kind == item_table) {
      command.bytes = {0x30, item.table.select()};
      put(command.bytes, uint32_t(item.table.index), 2);
      put(command.bytes, item.table.data, 4);
    } else if (item.kind == item_activate) {
      command.bytes = register_command({channel_register(item.channel, 0x007), item.frame});
    } else if (item.kind == item_register) {
      command.bytes = register_command(item.write);
    } else if (item.kind == item_grant) {
      command.bytes = {0x10};
      put(command.bytes, encode_grant(item.grant), 8);
    } else {
      continue;
    }
    commands.push_back(command);
  }
  return commands;
}

// TRAFFIC
std::vector<uint8_t> make_frame(int length, int vlan, uint32_t seed, uint32_t number, bool bad_fcs)
{
  std::vector<uint8_t> frame = {0x02, 0x00, 0x00, 0x00, 0x00, 0x01, 0x02, 0x00, 0x00, 0x00, 0x00, 0x02};
  if (vlan >= 0) {
    frame.push_back(0x81);
    frame.push_back(0x00);
    frame.push_back(uint8_t(vlan >> 8 & 0x0F));
    frame.push_back(uint8_t(vlan));
  }
  frame.push_back(0x88);
  frame.push_back(0xB5);
  put(frame, number, 4);

  // xorshift32 payload
  uint32_t state = seed ^ (number * 0x9E3779B9u);
  if (state == 0)
    state = 1;
  while (frame.size() + 4 < size_t(length)) {
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    frame.push_back(uint8_t(state));
  }
  frame.resize(size_t(std::max(length, 4) - 4));
  append_fcs(frame);
  if (bad_fcs)
    frame.back() ^= 0xFF;
  return frame;
}

std::vector<WireFrame> wire_frames(const Case& spec, int port)
{
  const double byte_time = 0.008;
  std::vector<WireFrame> frames;
  int max_length = 1522;
  uint16_t length_register = uint16_t(0x6001 + 0x1000 * port);
  double free_at = 0;

  for (const Item& item : spec.items) {
    if (item.kind == item_register && item.write.address == length_register)
      max_length = int(item.write.data);
    if (item.kind != item_traffic || item.traffic.port != port)
      continue;

    const Traffic& traffic = item.traffic;
    int length = traffic.oversize ? max_length + 1 : traffic.length;
    double time = std::max(item.time, free_at);
    for (int number = 0; number < traffic.count; number++) {
      WireFrame frame;
      frame.port = port;
      frame.time = time;
      frame.end = time + (8 + length) * byte_time;
      frame.bytes = make_frame(length, traffic.vlan, traffic.seed, uint32_t(number), traffic.bad_fcs);
      frame.error_symbol = traffic.error_symbol;
      frame.line = item.line;
      frames.push_back(frame);
      time = frame.end + traffic.gap * byte_time;
    }
    free_at = time;
  }
  return frames;
}

// TABLES
ChannelTables case_tables(const Case& spec, int channel, double until)
{
  ChannelTables tables;
  const Timebase& timebase = spec.channels[channel].timebase;
  int64_t near = timebase.start_frame;
  for (const Item& item : spec.items) {
    if (item.time > until)
      break;
    if (item.kind == item_table && item.table.channel == channel &&
        Bank::check(item.table.table, item.table.index, item.table.data) == 0)
      tables.banks[item.table.bank].write(item.table.table, item.table.index, item.table.data);
    if (item.kind == item_activate && item.channel == channel) {
      Activation activation;
      activation.frame = unwrap_frame(item.frame, near);
      activation.bank = 1 - (tables.activations.empty() ? tables.initial_bank : tables.activations.back().bank);
      tables.activations.push_back(activation);
      near = activation.frame;
    }
  }
  return tables;
}

}  // namespace packer
