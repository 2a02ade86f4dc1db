#include "packer_model.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <queue>
#include <set>
#include <tuple>

namespace packer {

namespace {

// Times are whole picoseconds so that core cycles, wire bytes and case times compare exactly.
constexpr int64_t cycle_time = 20000;

// The bridge takes at most one host byte per usb_clk cycle.
constexpr double usb_cycle = 1e6 / 60.0;

int64_t picoseconds(double microseconds)
{
  return std::llround(microseconds * 1e6);
}

enum Stage : int { stage_receive = 0, stage_append = 1, stage_host = 2, stage_release = 3, stage_core_reset = 4 };

// The free list is rebuilt for this many core cycles after a core reset.
constexpr int64_t free_list_rebuild = 2048;

struct Step {
  int64_t time = 0;
  int stage = 0;
  int64_t key = 0;       // deadline of a release
  int64_t order = 0;     // channel, then creation order
  int index = 0;

  bool operator>(const Step& other) const
  {
    return std::tie(time, stage, key, order) > std::tie(other.time, other.stage, other.key, other.order);
  }
};

struct AcceptedGrant {
  int number = 0;           // index into CaseResult::grants
  int64_t last_frame = 0;
  int64_t end_minislot = 0;
  std::set<int> banks;
  int64_t held_until = 0;   // deadline of its last part
};

struct ChannelState {
  Geometry geometry;
  Timebase timebase;
  ChannelTables tables;
  std::vector<AcceptedGrant> grants;
  bool armed = false;         // start time written since the last disable
  int64_t near_frame = 0;
  int64_t engine_free = 0;    // quarter core cycles
  int64_t planner_free = 0;   // core cycles
};

// Bridge decoder held by a FLASH command, picoseconds.
struct Hold {
  int64_t from = 0;
  int64_t until = 0;
};

// The specification's hold of a FLASH command that shifts `written` bytes
// out and `read` bytes in, from its opcode until FLASH_DATA has left.
int64_t flash_hold(int written, int read)
{
  return std::llround((16.0 * (written + read) + 2.0 * (read + 3) + 10.0) * usb_cycle);
}

struct Model {
  const Case& spec;
  CaseResult& result;
  std::array<ChannelState, channel_count> channels;
  std::vector<WireFrame> frames;
  std::vector<FrameHeader> headers;
  std::priority_queue<Step, std::vector<Step>, std::greater<Step>> steps;
  int64_t serial = 0;
  int ticket = 0;
  struct PacketOrder {
    int64_t deadline;
    int channel;
    int64_t serial;
    LinkPacket packet;
    int epoch;
  };
  std::vector<PacketOrder> packets;
  std::vector<std::vector<int64_t>> appended{flow_count};
  std::vector<std::pair<int, int64_t>> releases;   // flow, time
  std::vector<Hold> holds;
  int64_t bridge_free = 0;                         // picoseconds
  std::vector<int64_t> taken;                      // earliest time the bridge can hand each item on

  Model(const Case& spec, CaseResult& result) : spec(spec), result(result) {}

  void schedule(int64_t time, int stage, int64_t key, int64_t order, int index)
  {
    Step step;
    step.time = time;
    step.stage = stage;
    step.key = key;
    step.order = order;
    step.index = index;
    steps.push(step);
  }

  // REGISTERS
  bool trace_enabled = false;
  uint64_t trace_ring = 131072;      // chunks

  void write_register(const Item& item, int64_t now)
  {
    uint16_t address = item.write.address;
    uint32_t data = item.write.data;
    int target = address >> 12;
    char text[96];

    if (address >= 0x1100 && address < 0x1100 + flow_count) {
      result.queue.set_limit(address - 0x1100, int(data & 0xFFF));
    } else if (address == trace_control || address == trace_ring_size || address == trace_read_pointer) {
      // The trace registers leave the packer's output alone. The ring size is
      // refused while capture is enabled, and a read pointer that is not a
      // multiple of 8 or lies outside the ring is refused.
      bool refused = (address == trace_ring_size && trace_enabled) ||
                     (address == trace_read_pointer && (data % 8 != 0 || uint64_t(data) >= trace_ring * 512));
      if (refused) {
        std::snprintf(text, sizeof text, "line %d: register 0x%04x = %u refused", item.line, address, data);
        result.register_refusals.push_back(text);
      } else if (address == trace_control) {
        trace_enabled = data & 1;
      } else if (address == trace_ring_size) {
        trace_ring = data;
      }
    } else if (target == 6 || target == 7) {
      PortSettings& settings = result.macs[target - 6].settings;
      if ((address & 0xFFF) == 0)
        settings.default_flow = int(data & 0x3F);
      else if ((address & 0xFFF) == 1)
        settings.max_length = int(data & 0xFFF);
    } else if (target >= 2 && target <= 5) {
      ChannelState& channel = channels[target - 2];
      int offset = address & 0xFFF;
      if (offset == 7) {
        activate(target - 2, uint16_t(data), now, item.line);
        return;
      }
      bool enabled = channel.geometry.enable;
      bool geometry_only_enable = offset == 0 && (encode_geometry(channel.geometry) >> 1) == (data >> 1 & 0xFFFF);
      if (offset <= 6 && enabled && !geometry_only_enable) {
        std::snprintf(text, sizeof text, "line %d: register 0x%04x refused while the channel is enabled", item.line,
                      address);
        result.register_refusals.push_back(text);
        return;
      }
      Timebase& timebase = channel.timebase;
      switch (offset) {
      case 0:
        if (enabled && !(data & 1))
          channel.armed = false;
        channel.geometry = decode_geometry(data);
        if (!enabled && channel.geometry.enable && channel.armed)
          retime(target - 2, now);
        break;
      case 1: timebase.period = data & 0xFFFFFF; break;
      case 2:
        timebase.start_time = (timebase.start_time & ~uint64_t(0xFFFFFFFF)) | data;
        channel.armed = true;
        break;
      case 3:
        timebase.start_time = (timebase.start_time & 0xFFFFFFFF) | uint64_t(data & 0xFFFFFF) << 32;
        channel.armed = true;
        break;
      case 4: timebase.start_frame = uint16_t(data); break;
      case 5: timebase.lead = data & 0xFFFFF; break;
      case 6: timebase.window = data & 0xFFFFFF; break;
      default:
        std::snprintf(text, sizeof text, "line %d: register 0x%04x is not modelled", item.line, address);
        result.notes.push_back(text);
      }
    } else {
      std::snprintf(text, sizeof text, "line %d: register 0x%04x is not modelled", item.line, address);
      result.notes.push_back(text);
    }
  }

  // TABLES
  bool activation_pending(const ChannelState& channel, int64_t now) const
  {
    for (const Activation& activation : channel.tables.activations)
      if (floor_divide(frame_start(channel.timebase, activation.frame), 256) * cycle_time > now)
        return true;
    return false;
  }

  int64_t current_frame(const ChannelState& channel, int64_t now) const
  {
    return frame_at(channel.timebase, floor_divide(now, cycle_time));
  }

  void activate(int number, uint16_t frame, int64_t now, int line)
  {
    ChannelState& channel = channels[number];
    int64_t unwrapped = unwrap_frame(frame, std::max(current_frame(channel, now), channel.near_frame));
    bool later = std::all_of(channel.grants.begin(), channel.grants.end(),
                             [&](const AcceptedGrant& grant) { return unwrapped > grant.last_frame; });

    // The newest bank is the active one unless an activation is pending, which is refused anyway.
    int shadow = 1 - channel.tables.bank_for_frame(INT64_MAX);
    bool shadow_used = std::any_of(channel.grants.begin(), channel.grants.end(), [&](const AcceptedGrant& grant) {
      return grant.held_until > now && grant.banks.count(shadow);
    });

    if (!later || activation_pending(channel, now) || shadow_used) {
      char text[96];
      std::snprintf(text, sizeof text, "line %d: ACTIVATE %u on channel %d refused", line, frame, number);
      result.register_refusals.push_back(text);
      return;
    }
    Activation activation;
    activation.frame = unwrapped;
    activation.bank = shadow;
    channel.tables.activations.push_back(activation);
    channel.near_frame = unwrapped;
  }

  void write_table(const TableWrite& write, int64_t now, int line)
  {
    ChannelState& channel = channels[write.channel];
    int reason = Bank::check(write.table, write.index, write.data);

    if (reason == 0) {
      bool active = channel.tables.bank_for_frame(current_frame(channel, now)) == write.bank;
      bool pending = false;
      for (const Activation& activation : channel.tables.activations)
        if (activation.bank == write.bank &&
            floor_divide(frame_start(channel.timebase, activation.frame), 256) * cycle_time > now)
          pending = true;
      bool used = std::any_of(channel.grants.begin(), channel.grants.end(), [&](const AcceptedGrant& grant) {
        return grant.held_until > now && grant.banks.count(write.bank);
      });
      if (active || pending || used)
        reason = 1;
    }

    if (reason != 0) {
      char text[128];
      std::snprintf(text, sizeof text, "line %d: table write select 0x%02x index %d refused, reason %d", line,
                    write.select(), write.index, reason);
      result.table_refusals.push_back(text);
      return;
    }
    channel.tables.banks[write.bank].write(write.table, write.index, write.data);
  }

  // GRANTS
  void accept(const Item& item, int64_t now, int64_t taken_at)
  {
    ChannelState& channel = channels[item.grant.channel];
    GrantResult entry;
    entry.line = item.line;
    entry.grant = item.grant;
    entry.grant.frame = unwrap_frame(uint16_t(item.grant.frame),
                                     std::max(current_frame(channel, now), channel.near_frame));

    const Grant& grant = entry.grant;
    int minislots = channel.geometry.minislots;
    int64_t first_minislot = grant.frame * minislots + grant.start;
    int64_t last_frame = grant.frame + (grant.start + grant.length - 1) / std::max(minislots, 1);

    if (!spec.channels[grant.channel].present || !channel.geometry.enable || !channel.armed || core_in_reset(now))
      entry.refused = 1;
    else if (grant.start >= minislots || grant.length < 1)
      entry.refused = 2;
    else if (frame_release(channel.timebase, grant.frame) * cycle_time <= now)
      entry.refused = 3;
    else if (!channel.grants.empty() && first_minislot < channel.grants.back().end_minislot)
      entry.refused = 4;
    else if (last_frame - grant.frame > 4096)
      entry.refused = 6;
    else if (rows_missing(grant, last_frame, channel.tables))
      entry.refused = 7;

    if (entry.refused) {
      result.grants.push_back(entry);
      return;
    }

    entry.plan = plan_grant(grant, channel.geometry, channel.tables);
    int number = int(result.grants.size());
    result.grants.push_back(entry);

    AcceptedGrant accepted;
    accepted.number = number;
    accepted.last_frame = last_frame;
    accepted.end_minislot = first_minislot + grant.length;
    for (const FrameBits& frame : entry.plan.frames)
      accepted.banks.insert(frame.bank);
    accepted.banks.insert(entry.plan.bank);

    // INTAKE PACE
    // The fastest the pipeline can go: 12 cycles and a quarter cycle per
    // minislot in the capacity engine, then one cycle per codeword in the
    // planner, which hands a part over once its last codeword is planned.
    const Plan& plan = result.grants[number].plan;
    int64_t arrival = (taken_at + cycle_time - 1) / cycle_time;
    int64_t engine_start = std::max(arrival * 4, channel.engine_free);
    channel.engine_free = engine_start + 48 + grant.length;
    int64_t plan_start = std::max((channel.engine_free + 3) / 4, channel.planner_free);
    channel.planner_free = plan_start + std::max<int64_t>(1, int64_t(plan.codewords.size()));

    for (size_t part = 0; part < plan.parts.size(); part++) {
      PartResult record;
      record.grant = number;
      record.part = int(part);
      record.deadline = frame_deadline(channel.timebase, plan.parts[part].frame);
      record.release = record.deadline - int64_t(channel.timebase.window);
      record.handed = plan_start + plan.parts[part].first_codeword + std::max(plan.parts[part].codewords, 1);
      if (record.handed >= record.release) {
        record.late = true;
        record.release = record.handed;
      }
      accepted.held_until = record.deadline * cycle_time;
      result.parts.push_back(record);
      due.push_back(record.release * cycle_time);
      schedule(record.release * cycle_time, stage_release, record.deadline, int64_t(grant.channel) << 40 | serial++,
               int(result.parts.size() - 1));
    }
    channel.grants.push_back(accepted);
    channel.near_frame = grant.frame;
  }

  // RELEASE
  // A channel that is disabled, or enabled again without a start time, starts
  // no frame, so its parts wait. The enable that arms it again times every
  // part not yet released by the new timebase, and a part whose release
  // instant has passed then leaves at once.
  std::vector<int64_t> due;   // picoseconds of each part's release step, -1 once released

  void retime(int number, int64_t now)
  {
    ChannelState& channel = channels[number];
    int64_t earliest = (now + cycle_time - 1) / cycle_time;
    for (size_t index = 0; index < result.parts.size(); index++) {
      PartResult& record = result.parts[index];
      const GrantResult& entry = result.grants[record.grant];
      if (due[index] < 0 || entry.grant.channel != number || record.grant < cleared_grants)
        continue;
      record.deadline = frame_deadline(channel.timebase, entry.plan.parts[record.part].frame);
      record.release = std::max(record.deadline - int64_t(channel.timebase.window), earliest);
      record.late = record.handed >= record.release;
      if (record.late)
        record.release = record.handed;
      due[index] = record.release * cycle_time;
      schedule(due[index], stage_release, record.deadline, int64_t(number) << 40 | serial++, int(index));
    }
    for (AcceptedGrant& accepted : channel.grants)
      for (const PartResult& record : result.parts)
        if (record.grant == accepted.number)
          accepted.held_until = record.deadline * cycle_time;
  }

  void release(int index, int64_t now)
  {
    PartResult& record = result.parts[index];
    const GrantResult& entry = result.grants[record.grant];
    const Part& part = entry.plan.parts[record.part];
    const Grant& grant = entry.grant;
    if (record.grant < cleared_grants) {
      record.cleared = true;
      return;
    }
    if (due[index] != now)
      return;
    const ChannelState& channel = channels[grant.channel];
    if (!channel.geometry.enable || !channel.armed) {
      due[index] = INT64_MAX;
      return;
    }
    due[index] = -1;

    if (part.capacity >= segment_header_bytes) {
      record.ticketed = true;
      record.ticket = ticket++;
      record.reservation = result.queue.reserve(grant.flow, uint64_t(part.capacity - segment_header_bytes));
      record.segment = build_segment(part.capacity, &record.reservation);
      releases.push_back({grant.flow, now});
    } else {
      record.segment.assign(size_t(part.capacity), 0);
    }

    Plan single = entry.plan;
    single.parts = {part};
    std::vector<LinkPacket> made = grant_packets(grant, single, {record.segment});
    for (const LinkPacket& packet : made)
      packets.push_back({record.deadline, grant.channel, serial++, packet, int(result.core_resets.size())});
  }

  // TRAFFIC
  void receive(int index)
  {
    WireFrame& frame = frames[index];
    int drop = result.macs[frame.port].receive(frame.bytes, frame.error_symbol, headers[index]);
    if (drop == drop_none)
      schedule(picoseconds(frame.end + spec.settle), stage_append, 0, serial++, index);
  }

  void append(int index, int64_t now)
  {
    const FrameHeader& header = headers[index];
    if (const CoreReset* reset = last_reset(now)) {
      if (now < reset->released)
        return;
      if (now < reset->until) {
        schedule(reset->until, stage_append, 0, serial++, index);
        return;
      }
    }
    if (result.queue.append(header.flow, header, frames[index].bytes) != drop_none)
      return;
    DeliveredFrame delivered;
    delivered.flow = header.flow;
    delivered.port = header.type - 1;
    delivered.count = header.count;
    delivered.bytes = frames[index].bytes;
    delivered.fcs_good = true;
    result.committed.push_back(delivered);
    appended[header.flow].push_back(now);
  }

  // CORE RESET
  // The reset clears every flow (bytes, sequence number, block limit and drop
  // counts), every accepted grant and the intake's order, and the MAC FIFOs,
  // whose core side refuses frames until the core is out of reset. While the
  // free list is rebuilt the queue takes nothing, so frames wait in the MAC
  // FIFOs and are appended once it is done. Tables and timebases are kept,
  // because the host writes them again after the reset on the same frame grid.
  int cleared_grants = 0;                          // grants below this index were cleared

  const CoreReset* last_reset(int64_t now) const
  {
    if (result.core_resets.empty() || now < result.core_resets.back().from)
      return nullptr;
    return &result.core_resets.back();
  }

  bool core_in_reset(int64_t now) const
  {
    const CoreReset* reset = last_reset(now);
    return reset && now < reset->until;
  }

  void core_reset(const Item& item, int64_t now)
  {
    CoreReset reset;
    reset.from = now;
    reset.released = INT64_MAX;
    reset.until = INT64_MAX;
    if (item.event.duration > 0) {
      int64_t write = std::llround(7 * usb_cycle);
      reset.released = std::max(picoseconds(item.time + item.event.duration) + write, now);
      reset.until = reset.released + free_list_rebuild * cycle_time;
    }
    result.core_resets.push_back(reset);

    result.queue.reset();
    cleared_grants = int(result.grants.size());
    for (ChannelState& channel : channels)
      channel.grants.clear();
    for (size_t index = 0; index < result.parts.size(); index++)
      if (due[index] == INT64_MAX)
        result.parts[index].cleared = true;

    char text[160];
    std::snprintf(text, sizeof text, "line %d: core reset from %.3f us, queue and grants cleared, frames dropped "
                  "until %.3f us and held until %.3f us", item.line, double(now) / 1e6,
                  reset.released == INT64_MAX ? -1.0 : double(reset.released) / 1e6,
                  reset.until == INT64_MAX ? -1.0 : double(reset.until) / 1e6);
    result.notes.push_back(text);
  }

  void run()
  {
    for (int number = 0; number < channel_count; number++) {
      const ChannelSetup& setup = spec.channels[number];
      channels[number].geometry = setup.geometry;
      channels[number].timebase = setup.timebase;
      channels[number].armed = setup.present;
      channels[number].near_frame = setup.timebase.start_frame;
    }

    for (int port = 0; port < port_count; port++) {
      std::vector<WireFrame> port_frames = wire_frames(spec, port);
      frames.insert(frames.end(), port_frames.begin(), port_frames.end());
    }
    headers.resize(frames.size());
    for (size_t index = 0; index < frames.size(); index++)
      schedule(picoseconds(frames[index].end), stage_receive, 0, serial++, int(index));

    place_flash();
    taken.assign(spec.items.size(), 0);
    for (size_t index = 0; index < spec.items.size(); index++) {
      const Item& item = spec.items[index];
      if (item.kind == item_traffic)
        continue;
      int64_t time = behind_flash(picoseconds(item.time));
      int bytes = command_bytes(item);
      if (bytes > 0) {
        bridge_free = std::max(bridge_free, time) + std::llround(bytes * usb_cycle);
        taken[index] = bridge_free;
      }
      if (core_reset_event(item))
        schedule(taken[index], stage_core_reset, 0, serial++, int(index));
      else
        schedule(time, stage_host, 0, serial++, int(index));
    }

    int64_t end = spec.end > 0 ? picoseconds(spec.end) : INT64_MAX;
    while (!steps.empty()) {
      Step step = steps.top();
      steps.pop();
      if (step.time > end)
        break;
      switch (step.stage) {
      case stage_receive: receive(step.index); break;
      case stage_append: append(step.index, step.time); break;
      case stage_release: release(step.index, step.time); break;
      case stage_host: host(spec.items[step.index], step.time, taken[step.index]); break;
      case stage_core_reset: core_reset(spec.items[step.index], step.time); break;
      }
    }

    std::stable_sort(packets.begin(), packets.end(), [](const PacketOrder& a, const PacketOrder& b) {
      return std::tie(a.deadline, a.channel, a.serial) < std::tie(b.deadline, b.channel, b.serial);
    });
    for (const PacketOrder& entry : packets)
      result.packets.push_back(entry.packet);
    for (const PacketOrder& entry : packets)
      result.packet_epochs.push_back(entry.epoch);

    std::stable_sort(result.parts.begin(), result.parts.end(), [this](const PartResult& a, const PartResult& b) {
      int first = result.grants[a.grant].grant.channel, second = result.grants[b.grant].grant.channel;
      return std::tie(a.release, a.deadline, first) < std::tie(b.release, b.deadline, second);
    });

    check_margins();
  }

  // HOST BRIDGE
  // Each flash action is placed at its own time, or when the one before has
  // answered, and its FLASH commands hold the decoder back to back. Status
  // polls after a program or erase, and a usb reset, depend on the flash, so
  // the actions after them are not placed.
  void place_flash()
  {
    int64_t free = 0, last_start = 0;
    bool placed = true;
    for (const Item& item : spec.items) {
      if (item.kind == item_event && item.event.kind == event_reset && item.event.domain == "usb")
        placed = false;
      if (item.kind != item_board || item.board.kind != board_flash)
        continue;
      const BoardAction& action = item.board;
      if (!placed) {
        char text[128];
        std::snprintf(text, sizeof text, "line %d: flash action not placed, its start depends on the flash",
                      item.line);
        result.notes.push_back(text);
        continue;
      }
      std::vector<std::pair<int, int>> commands;   // bytes written, bytes read
      const std::string& operation = action.operation;
      if (operation == "id")
        commands = {{1, 3}};
      else if (operation == "status")
        commands = {{1, 1}};
      else if (operation == "wren" || operation == "wrdi")
        commands = {{1, 0}};
      else if (operation == "read")
        commands = {{4, action.count}};
      else if (operation == "raw")
        commands = {{int(action.bytes.size()), action.count}};
      else if (operation == "erase")
        commands = {{1, 0}, {4, 0}};
      else if (operation == "program")
        commands = {{1, 0}, {4 + action.count, 0}};
      int64_t start = std::max({picoseconds(item.time), free, last_start + picoseconds(action.after)});
      int64_t time = start;
      for (const auto& command : commands) {
        int64_t hold = flash_hold(command.first, command.second);
        holds.push_back({time, time + hold});
        time += hold;
      }
      last_start = start;
      free = action.wait ? time : start;
      if (operation == "erase" || operation == "program")
        placed = false;
    }
  }

  // A host command sent while a FLASH command holds the decoder is taken
  // when the hold ends.
  int64_t behind_flash(int64_t time) const
  {
    for (const Hold& hold : holds)
      if (time > hold.from && time < hold.until)
        time = hold.until;
    return time;
  }

  static bool core_reset_event(const Item& item)
  {
    return item.kind == item_event && item.event.kind == event_reset && item.event.domain == "core";
  }

  // A reset is the host's write of 0x0001.
  static int command_bytes(const Item& item)
  {
    if (core_reset_event(item))
      return 7;
    switch (item.kind) {
    case item_table: return 8;
    case item_activate:
    case item_register: return 7;
    case item_grant: return 9;
    default: return 0;
    }
  }

  void host(const Item& item, int64_t now, int64_t taken_at)
  {
    char text[128];
    switch (item.kind) {
    case item_table: write_table(item.table, now, item.line); break;
    case item_activate: activate(item.channel, item.frame, now, item.line); break;
    case item_register: write_register(item, now); break;
    case item_grant: accept(item, now, taken_at); break;
    case item_readback:
      break;
    case item_event:
      // A trace reset changes no packet, and it returns the trace registers
      // to their reset values. An eth reset leaves them, capture included.
      if (item.event.kind == event_reset && item.event.domain == "trace") {
        trace_enabled = false;
        trace_ring = trace_ring_chunks;
      }
      std::snprintf(text, sizeof text, "line %d: event not modelled, packets assume it changes nothing", item.line);
      result.notes.push_back(text);
      break;
    case item_board:
      break;
    }
  }

  // A frame that reaches the queue within one settle time of a release of its flow may go either way.
  void check_margins()
  {
    int64_t settle = picoseconds(spec.settle);
    for (const std::pair<int, int64_t>& entry : releases) {
      const std::vector<int64_t>& times = appended[entry.first];
      auto near = std::lower_bound(times.begin(), times.end(), entry.second - settle);
      if (near != times.end() && *near < entry.second + settle) {
        char text[128];
        std::snprintf(text, sizeof text, "flow %d: a frame reaches the queue within %.3f us of a release at %.3f us",
                      entry.first, spec.settle, double(entry.second) / 1e6);
        result.notes.push_back(text);
      }
    }
  }
};

}  // namespace

CaseResult run_case(const Case& spec)
{
  CaseResult result;
  Model model(spec, result);
  model.run();
  return result;
}

std::string packet_line(const LinkPacket& packet)
{
  std::vector<uint8_t> bytes = encode_link_packet(packet);
  std::string text;
  char head[64];
  std::snprintf(head, sizeof head, "packet %d %04x %u ", packet.channel, packet.tag, packet.index);
  text = head;
  static const char digits[] = "0123456789abcdef";
  for (uint8_t byte : bytes) {
    text.push_back(digits[byte >> 4]);
    text.push_back(digits[byte & 15]);
  }
  return text;
}

}  // namespace packer
