#include "sdram_model.h"

#include <cstdio>

namespace {

const char* command_names[] = {"NOP", "ACTIVE", "READ", "WRITE", "BURST TERMINATE", "PRECHARGE", "REFRESH",
                               "LOAD MODE"};

std::string microseconds_text(uint64_t time) {
  char text[32];
  std::snprintf(text, sizeof text, "%.4f us", double(time) / 1e6);
  return text;
}

std::string nanoseconds_text(uint64_t time) {
  char text[32];
  std::snprintf(text, sizeof text, "%.2f ns", double(time) / 1e3);
  return text;
}

}  // namespace

SdramModel::SdramModel(SdramPins pins, Scheduler at, SdramTiming timing, uint32_t seed)
    : pins_(pins), at_(std::move(at)), timing_(timing), random_(seed), row_refreshed_(rows, 0) {
  *pins_.dq_enable = 0;
  *pins_.dq_drive = 0;
}

void SdramModel::error(uint64_t now, const std::string& text) {
  error_count_++;
  std::string full = text + " at " + microseconds_text(now);
  if (listener_)
    listener_(full);
  if (errors_.size() < 20)
    errors_.push_back(full);
}

SdramModel::Row& SdramModel::row(int bank, int row_index) {
  auto& slot = memory_[uint32_t(bank) << 13 | uint32_t(row_index)];
  if (!slot)
    slot.reset(new Row);
  return *slot;
}

bool SdramModel::peek(int bank, int row_index, int column, uint32_t& value) const {
  auto found = memory_.find(uint32_t(bank) << 13 | uint32_t(row_index));
  if (found == memory_.end() || found->second->written[column] != 0xF)
    return false;
  value = found->second->data[column];
  return true;
}

// PIN SAMPLING
void SdramModel::evaluate(uint64_t now) {
  Levels levels;
  levels.clock = *pins_.clock;
  levels.cke = *pins_.cke;
  levels.command = *pins_.command & 0xF;
  levels.ba = *pins_.ba & 3;
  levels.address = *pins_.address & 0x1FFF;
  levels.dqm = *pins_.dqm & 0xF;
  levels.dq = *pins_.dq;

  if (levels.clock && !previous_.clock)
    edge(now);
  if (*pins_.dq_enable && levels.dq != *pins_.dq_drive && !contention_) {
    error(now, "the FPGA drives the data bus while the SDRAM does");
    contention_ = true;
  }

  // A change at the instant of an edge, or less than tIH after it, breaks
  // hold. Setup is checked at the edge from these times.
  // CKE falls only when the controller is reset, asynchronously, and the
  // content then counts as lost, so that change is not timed.
  bool control = levels.cke != previous_.cke || levels.command != previous_.command;
  bool reset = previous_.cke && !levels.cke;
  bool address = levels.address != previous_.address || levels.ba != previous_.ba;
  bool data = !driving_ && (levels.dq != previous_.dq || levels.dqm != previous_.dqm);
  if (clock_seen_ && !reset && (control || address || data) && now - last_edge_ < timing_.input_hold) {
    bool command_edge = previous_.cke && previous_.command != 0x7 && !(previous_.command & 0x8);
    bool data_edge = write_.open && edge_index_ >= write_.first_edge && edge_index_ < write_.end_edge;
    if (control || (address && command_edge) || (data && data_edge))
      error(now, std::string(control ? "command" : address ? "address" : "write data") + " pins changed " +
                     nanoseconds_text(now - last_edge_) + " after the clock edge, hold is " +
                     nanoseconds_text(timing_.input_hold));
  }
  if (control)
    control_changed_ = now;
  if (address)
    address_changed_ = now;
  if (data)
    data_changed_ = now;
  previous_ = levels;
}

// CLOCK EDGE
void SdramModel::edge(uint64_t now) {
  if (clock_seen_) {
    uint64_t period = now - last_edge_;
    if (cas_latency_ && !clock_error_) {
      uint64_t minimum = cas_latency_ == 2 ? timing_.clock_cl2 : timing_.clock_cl3;
      if (period + 10 < minimum) {
        error(now, "clock period " + nanoseconds_text(period) + " below the part's " + nanoseconds_text(minimum) +
                       " at CAS latency " + std::to_string(cas_latency_));
        clock_error_ = true;
      }
    }
    period_ = period;
  } else {
    clock_seen_ = true;
  }
  last_edge_ = now;
  edge_index_++;
  counts_.edges++;

  const Levels& in = previous_;
  dqm_history_[edge_index_ & 3] = in.dqm;

  // CLOCK ENABLE
  if (in.cke && !cke_seen_) {
    powered_ = now;
    power_up_ = true;
  } else if (!in.cke && cke_seen_) {
    clock_enable_fell(now);
  }
  cke_seen_ = in.cke;

  // SETUP
  uint8_t bits = in.command;
  Command kind = command_none;
  if (in.cke && !(bits & 0x8)) {
    switch (bits & 7) {
      case 0x3: kind = command_activate; break;
      case 0x5: kind = command_read; break;
      case 0x4: kind = command_write; break;
      case 0x6: kind = command_terminate; break;
      case 0x2: kind = command_precharge; break;
      case 0x1: kind = command_refresh; break;
      case 0x0: kind = command_mode; break;
      default: break;
    }
  }
  if (edge_index_ > 0 && in.cke && now - control_changed_ < timing_.input_setup && control_changed_ != now)
    error(now, "command pins changed " + nanoseconds_text(now - control_changed_) + " before the clock edge, setup is " +
                   nanoseconds_text(timing_.input_setup));
  if (kind != command_none && kind != command_terminate && now - address_changed_ < timing_.input_setup &&
      address_changed_ != now)
    error(now, std::string("address pins changed ") + nanoseconds_text(now - address_changed_) + " before " +
                   command_names[kind]);

  // AUTO PRECHARGE
  for (int bank = 0; bank < banks; bank++) {
    Bank& state = banks_[bank];
    if (state.auto_precharge_edge >= 0 && edge_index_ >= state.auto_precharge_edge)
      end_auto_precharge(bank, now);
  }

  if (kind != command_none)
    command(kind, now);
  write_slot(now);
  refresh_checks(now);

  schedule_read(now);
}

void SdramModel::end_auto_precharge(int bank, uint64_t time) {
  Bank& state = banks_[bank];
  state.auto_precharge_edge = -1;
  state.active = false;
  state.precharged = std::max(time, state.activated + timing_.ras);
  counts_.precharges++;
}

// A burst whose columns are still being read or written. Read words already
// on their way out through the CAS latency do not count.
bool SdramModel::bursting() const {
  for (const Burst& burst : reads_)
    if (edge_index_ + cas_latency_ < burst.end_edge)
      return true;
  return write_.open && edge_index_ < write_.end_edge;
}

// Read words from `edge` on are dropped, of one bank or of all.
void SdramModel::cut_reads(int64_t edge, int bank) {
  for (Burst& burst : reads_)
    if (bank < 0 || burst.bank == bank)
      burst.end_edge = std::max(std::min(burst.end_edge, edge), burst.first_edge);
}

int SdramModel::burst_column(const Burst& burst, int64_t edge) const {
  int offset = int(edge - burst.first_edge);
  if (burst_length_ >= columns)
    return (burst.column + offset) % columns;
  int base = burst.column & ~(burst_length_ - 1);
  int start = burst.column & (burst_length_ - 1);
  int within = interleaved_ ? (start ^ offset) : (start + offset) & (burst_length_ - 1);
  return base | within;
}

// Every bank that an ACTIVE, REFRESH or LOAD MODE needs idle.
void SdramModel::open_bank_checks(int bank, uint64_t now, const char* name) {
  const Bank& state = banks_[bank];
  if (state.active)
    error(now, std::string(name) + " with bank " + std::to_string(bank) + " open");
  else if (state.auto_precharge_edge >= 0)
    error(now, std::string(name) + " while bank " + std::to_string(bank) + " waits to auto precharge");
  else if (now - state.precharged < timing_.rp && state.precharged != 0)
    error(now, std::string(name) + " " + nanoseconds_text(now - state.precharged) + " after bank " +
                   std::to_string(bank) + " precharged, tRP is " + nanoseconds_text(timing_.rp));
}

void SdramModel::close_bank(int bank, uint64_t now, const char* name) {
  Bank& state = banks_[bank];
  if (!state.active)
    return;
  if (now - state.activated < timing_.ras)
    error(now, std::string(name) + " of bank " + std::to_string(bank) + " " +
                   nanoseconds_text(now - state.activated) + " after ACTIVE, tRAS is " + nanoseconds_text(timing_.ras));
  if (now - state.activated > timing_.ras_max && !state.left_open)
    error(now, "bank " + std::to_string(bank) + " open longer than tRAS maximum");
  if (state.wrote && edge_index_ - state.last_write < timing_.wr_clocks)
    error(now, std::string(name) + " of bank " + std::to_string(bank) + " " +
                   std::to_string(edge_index_ - state.last_write) + " clock after write data, tWR is " +
                   std::to_string(timing_.wr_clocks));
  state.active = false;
  state.left_open = false;
  state.wrote = false;
  state.precharged = now;
  counts_.precharges++;

  // A precharge ends a burst of the bank: reads after CL - 1 more words,
  // writes at once.
  cut_reads(edge_index_ + cas_latency_, bank);
  if (write_.open && write_.bank == bank)
    write_.end_edge = std::min(write_.end_edge, edge_index_);
}

// COMMANDS
void SdramModel::command(Command kind, uint64_t now) {
  const Levels& in = previous_;
  int bank = in.ba;
  if (!power_up_ || now < powered_ + timing_.power_up)
    error(now, std::string(command_names[kind]) + " " + microseconds_text(now - powered_) +
                   " after CKE rose, before the power-up wait of " + microseconds_text(timing_.power_up));
  if (mode_set_ && edge_index_ - mode_edge_ < timing_.mrd_clocks)
    error(now, std::string(command_names[kind]) + " " + std::to_string(edge_index_ - mode_edge_) +
                   " clock after LOAD MODE, tMRD is " + std::to_string(timing_.mrd_clocks));
  if (refreshed_ && now - last_refresh_ < timing_.rfc)
    error(now, std::string(command_names[kind]) + " " + nanoseconds_text(now - last_refresh_) +
                   " after REFRESH, tRFC is " + nanoseconds_text(timing_.rfc));

  switch (kind) {
    case command_activate: {
      counts_.activates++;
      if (!initialized())
        error(now, "ACTIVE before the mode register and " + std::to_string(timing_.init_refreshes) +
                       " refreshes of the power-up sequence");
      Bank& state = banks_[bank];
      open_bank_checks(bank, now, "ACTIVE");
      if (state.activated != 0 && now - state.activated < timing_.rc)
        error(now, "ACTIVE of bank " + std::to_string(bank) + " " + nanoseconds_text(now - state.activated) +
                       " after its last ACTIVE, tRC is " + nanoseconds_text(timing_.rc));
      if (activated_ && now - last_activate_ < timing_.rrd)
        error(now, "ACTIVE " + nanoseconds_text(now - last_activate_) + " after another bank's, tRRD is " +
                       nanoseconds_text(timing_.rrd));
      state.active = true;
      state.left_open = false;
      state.row = in.address;
      state.activated = now;
      state.wrote = false;
      last_activate_ = now;
      activated_ = true;
      break;
    }

    case command_read:
    case command_write: {
      bool read = kind == command_read;
      Bank& state = banks_[bank];
      int column = in.address & 0x1FF;
      bool auto_precharge = in.address & 0x400;
      (read ? counts_.reads : counts_.writes)++;
      if (!mode_set_) {
        error(now, std::string(command_names[kind]) + " before LOAD MODE");
        break;
      }
      if (!state.active) {
        error(now, std::string(command_names[kind]) + " to bank " + std::to_string(bank) + ", which is not open");
        break;
      }
      if (now - state.activated < timing_.rcd)
        error(now, std::string(command_names[kind]) + " " + nanoseconds_text(now - state.activated) +
                       " after ACTIVE of bank " + std::to_string(bank) + ", tRCD is " + nanoseconds_text(timing_.rcd));
      if (auto_precharge && burst_length_ >= columns)
        error(now, "auto precharge with a full-page burst");

      // A new burst cuts off the one before it. A read's first word comes CL
      // edges later, so an earlier read keeps its words until then. A write
      // takes the bus at once, so read words from this edge on must have been
      // masked two clocks ahead.
      if (state.auto_precharge_edge >= 0)
        error(now, std::string(command_names[kind]) + " to bank " + std::to_string(bank) +
                       " during its auto precharge");
      if (!read) {
        for (const Burst& earlier : reads_)
          if (edge_index_ >= earlier.first_edge && edge_index_ < earlier.end_edge &&
              dqm_history_[(edge_index_ - 2) & 3] != 0xF)
            error(now, "WRITE while read data is on the bus");
      }
      cut_reads(read ? edge_index_ + cas_latency_ : edge_index_);
      if (write_.open)
        write_.end_edge = std::min(write_.end_edge, edge_index_);

      Burst started;
      Burst& burst = read ? started : write_;
      burst.open = true;
      burst.bank = bank;
      burst.row = state.row;
      burst.column = column;
      burst.first_edge = read ? edge_index_ + cas_latency_ : edge_index_;
      int length = single_writes_ && !read ? 1 : burst_length_;
      burst.end_edge = burst.first_edge + length;
      if (read)
        reads_.push_back(burst);
      if (auto_precharge) {
        state.auto_precharge_edge = read ? edge_index_ + length : edge_index_ + length - 1 + timing_.wr_clocks;
        state.auto_precharge_write = !read;
      }
      break;
    }

    case command_terminate:
      cut_reads(edge_index_ + cas_latency_);
      if (write_.open)
        write_.end_edge = std::min(write_.end_edge, edge_index_);
      break;

    case command_precharge:
      if (in.address & 0x400) {
        for (int other = 0; other < banks; other++)
          close_bank(other, now, "PRECHARGE ALL");
      } else {
        close_bank(bank, now, "PRECHARGE");
      }
      break;

    case command_refresh: {
      counts_.refreshes++;
      for (int other = 0; other < banks; other++)
        open_bank_checks(other, now, "REFRESH");
      if (bursting())
        error(now, "REFRESH during a burst");
      uint64_t age = now - row_refreshed_[refresh_row_];
      if (age > timing_.refresh_period)
        error(now, "row " + std::to_string(refresh_row_) + " went " + microseconds_text(age) + " without refresh");
      row_refreshed_[refresh_row_] = now;
      refresh_row_ = (refresh_row_ + 1) % rows;
      refreshes_since_power_up_++;
      refresh_reference_ = now;
      last_refresh_ = now;
      refreshed_ = true;
      break;
    }

    case command_mode: {
      counts_.mode_sets++;
      for (int other = 0; other < banks; other++)
        open_bank_checks(other, now, "LOAD MODE");
      if (bursting())
        error(now, "LOAD MODE during a burst");
      int length_code = in.address & 7;
      int latency = in.address >> 4 & 7;
      if (in.ba != 0 || (in.address & 0x1D80) != 0) {
        char text[64];
        std::snprintf(text, sizeof text, "LOAD MODE with reserved bits set, bank %d address 0x%04X", in.ba,
                      in.address);
        error(now, text);
      }
      if (latency != 2 && latency != 3)
        error(now, "LOAD MODE with CAS latency " + std::to_string(latency));
      if (length_code > 3 && length_code != 7)
        error(now, "LOAD MODE with reserved burst length code " + std::to_string(length_code));
      interleaved_ = in.address & 0x8;
      if (length_code == 7 && interleaved_)
        error(now, "full-page burst with interleaved order");
      single_writes_ = in.address & 0x200;
      cas_latency_ = latency == 2 ? 2 : 3;
      burst_length_ = length_code == 7 ? columns : 1 << std::min(length_code, 3);
      mode_set_ = true;
      mode_edge_ = edge_index_;
      clock_error_ = false;
      if (!refresh_owed_) {
        refresh_owed_ = true;
        refresh_reference_ = now;
        for (auto& time : row_refreshed_)
          time = now;
      }
      break;
    }

    case command_none:
      break;
  }
}

// WRITE DATA
void SdramModel::write_slot(uint64_t now) {
  if (!write_.open || edge_index_ < write_.first_edge)
    return;
  if (edge_index_ >= write_.end_edge) {
    write_.open = false;
    return;
  }
  if (now - data_changed_ < timing_.input_setup && data_changed_ != now)
    error(now, "write data changed " + nanoseconds_text(now - data_changed_) + " before the clock edge, setup is " +
                   nanoseconds_text(timing_.input_setup));
  if (driving_)
    error(now, "write data edge while the SDRAM drives the bus");
  const Levels& in = previous_;
  Row& target = row(write_.bank, write_.row);
  int column = burst_column(write_, edge_index_);
  uint32_t mask = 0;
  for (int byte = 0; byte < 4; byte++)
    if (!(in.dqm >> byte & 1)) {
      mask |= 0xFFu << (8 * byte);
      target.written[column] |= uint8_t(1 << byte);
    }
  target.data[column] = (target.data[column] & ~mask) | (in.dq & mask);
  target.written_at[column] = now;
  Bank& state = banks_[write_.bank];
  state.last_write = edge_index_;
  state.wrote = true;
  counts_.write_words++;
  counts_.busy_edges++;
  if (write_listener_)
    write_listener_(write_.bank, write_.row, column, in.dq, mask, now);
}

// READ DATA
// The word for the slot at the next edge is driven tAC after this edge, the
// word now on the bus turns to random bits tOH after it, and the bus is let
// go tHZ after the last word.
void SdramModel::schedule_read(uint64_t now) {
  while (!reads_.empty() && reads_.front().end_edge <= edge_index_ + 1)
    reads_.pop_front();

  int64_t slot = edge_index_ + 1;
  const Burst* source_burst = nullptr;
  for (const Burst& burst : reads_)
    if (slot >= burst.first_edge && slot < burst.end_edge)
      source_burst = &burst;
  bool next = source_burst != nullptr;
  uint8_t mask_bits = next ? dqm_history_[(slot - 2) & 3] : 0xF;
  next = next && mask_bits != 0xF;
  uint64_t access = cas_latency_ == 2 ? timing_.access_cl2 : timing_.access_cl3;

  if (driving_) {
    at_(now + timing_.output_hold + timing_.round_trip, [this] {
      if (driving_)
        *pins_.dq_drive = uint32_t(random_());
    });
    if (!next)
      at_(now + timing_.output_off + timing_.round_trip, [this] {
        *pins_.dq_enable = 0;
        driving_ = false;
      });
  }
  if (!next)
    return;

  const Burst& read_burst = *source_burst;
  Row& source = row(read_burst.bank, read_burst.row);
  int column = burst_column(read_burst, slot);
  uint32_t value = uint32_t(random_());
  bool complete = true;
  for (int byte = 0; byte < 4; byte++) {
    if (mask_bits >> byte & 1)
      continue;
    if (!(source.written[column] >> byte & 1))
      complete = false;
    else
      value = (value & ~(0xFFu << (8 * byte))) | (source.data[column] & (0xFFu << (8 * byte)));
  }
  if (!complete)
    error(now, "read of bank " + std::to_string(read_burst.bank) + " row " + std::to_string(read_burst.row) + " column " +
                   std::to_string(column) + ", never written");
  else if (source.written_at[column] < written_after_)
    error(now, "read of bank " + std::to_string(read_burst.bank) + " row " + std::to_string(read_burst.row) + " column " +
                   std::to_string(column) + ", a word written at " + microseconds_text(source.written_at[column]) +
                   ", before the restart at " + microseconds_text(written_after_));
  if (read_listener_)
    read_listener_(read_burst.bank, read_burst.row, column, now);
  counts_.read_words++;
  counts_.busy_edges++;
  if (!driving_)
    at_(now + timing_.output_on + timing_.round_trip, [this] {
      *pins_.dq_drive = uint32_t(random_());
      *pins_.dq_enable = 1;
    });
  driving_ = true;
  at_(now + access + timing_.round_trip, [this, value] {
    *pins_.dq_drive = value;
    *pins_.dq_enable = 1;
  });
}

// REFRESH
void SdramModel::refresh_checks(uint64_t now) {
  if (!refresh_owed_)
    return;
  uint64_t age = now - row_refreshed_[refresh_row_];
  if (age > timing_.refresh_period) {
    error(now, "row " + std::to_string(refresh_row_) + " unrefreshed for " + microseconds_text(age));
    row_refreshed_[refresh_row_] = now;
  }
  if (now - refresh_reference_ > timing_.refresh_interval) {
    error(now, "refresh missed: no AUTO REFRESH for " + microseconds_text(now - refresh_reference_) +
                   ", the part needs one every " + nanoseconds_text(timing_.refresh_interval));
    refresh_reference_ = now;
  }
}

// The eth reset of the specification: the content counts as lost, a bank
// left open is forgiven its tRAS maximum, and the power-up sequence must run
// again before the next ACTIVE. A burst in flight ends here. The part would
// only suspend it, but the controller is in reset and takes no more words,
// and its PRECHARGE ALL ends the burst before any command that could collide.
void SdramModel::clock_enable_fell(uint64_t now) {
  cut_reads(edge_index_);
  write_.open = false;
  memory_.clear();
  mode_set_ = false;
  refreshes_since_power_up_ = 0;
  refresh_owed_ = false;
  for (Bank& state : banks_)
    if (state.active)
      state.left_open = true;
  if (lost_listener_)
    lost_listener_(now);
}

void SdramModel::finish(uint64_t now) {
  if (!clock_seen_)
    return;
  refresh_checks(now);
  for (int bank = 0; bank < banks; bank++)
    if (banks_[bank].active && !banks_[bank].left_open && now - banks_[bank].activated > timing_.ras_max)
      error(now, "bank " + std::to_string(bank) + " open longer than tRAS maximum at the end");
}
