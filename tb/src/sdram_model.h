#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <unordered_map>
#include <vector>

// Figures of a 143 or 166 MHz-class 512-Mbit SDR SDRAM of 16M x 32 (4 banks
// of 8,192 rows by 512 columns), as the specification assumes them, in
// picoseconds unless named in clocks.
struct SdramTiming {
  uint64_t power_up = 100000000;     // CKE high with COMMAND INHIBIT before the first command
  uint64_t clock_cl3 = 7000;         // tCK minimum at CAS latency 3
  uint64_t clock_cl2 = 10000;        // tCK minimum at CAS latency 2
  uint64_t access_cl3 = 5400;        // tAC
  uint64_t access_cl2 = 6000;
  uint64_t output_hold = 2500;       // tOH
  uint64_t output_on = 1000;         // tLZ
  uint64_t output_off = 5400;        // tHZ
  uint64_t input_setup = 1500;       // tIS and tDS
  uint64_t input_hold = 800;         // tIH and tDH
  uint64_t rcd = 15000;              // ACTIVE to READ or WRITE
  uint64_t rp = 15000;               // PRECHARGE to ACTIVE or REFRESH
  uint64_t ras = 42000;              // ACTIVE to PRECHARGE
  uint64_t ras_max = 100000000;
  uint64_t rc = 60000;               // ACTIVE to ACTIVE, one bank
  uint64_t rrd = 12000;              // ACTIVE to ACTIVE, two banks
  uint64_t rfc = 66000;              // REFRESH to any command but NOP
  int wr_clocks = 2;                 // last write word to PRECHARGE
  int mrd_clocks = 2;                // LOAD MODE to any command
  uint64_t refresh_period = 64000000000ull;   // every row, 8,192 refreshes
  uint64_t refresh_interval = 7812500;        // longest gap between refreshes, 64 ms / 8,192
  int init_refreshes = 8;            // before the first ACTIVE; 8 covers parts that ask for 8
  // The specification puts the whole round trip on the read data, because the
  // primitive models have no delay: clock output path, both board traces and
  // the input buffer.
  uint64_t round_trip = 4700;
};

// Pins as the FPGA drives them (the bus as it resolves for dq), and the
// model's own drive of the data bus.
struct SdramPins {
  const uint8_t* clock;
  const uint8_t* cke;
  const uint8_t* command;         // CS#, RAS#, CAS#, WE# in bits 3 to 0
  const uint8_t* ba;
  const uint16_t* address;
  const uint8_t* dqm;
  const uint32_t* dq;
  uint32_t* dq_drive;
  uint8_t* dq_enable;
};

// Behavioural SDR SDRAM driven from the pins. Every command is decoded at a
// rising clock edge from the levels just before it, and each check that the
// device would need records an error: timing between commands, setup and
// hold at the pins, refresh, the power-up wait, and a read of a byte never
// written. Read data is driven tAC after the edge before its slot and held
// until tOH after it, with random bits in between. CKE falling after the
// power-up sequence counts as the eth reset of the specification: the content
// is lost, no refresh is owed and the whole power-up sequence must run again.
class SdramModel {
 public:
  static constexpr int banks = 4;
  static constexpr int rows = 8192;
  static constexpr int columns = 512;

  using Scheduler = std::function<void(uint64_t time, std::function<void()> action)>;

  SdramModel(SdramPins pins, Scheduler at, SdramTiming timing = SdramTiming(), uint32_t seed = 1);

  // After every evaluation of the design.
  void evaluate(uint64_t now);
  // Row ages and open bursts at the end of a run.
  void finish(uint64_t now);

  // The first errors are kept, and a listener, if set, hears every one.
  const std::vector<std::string>& errors() const { return errors_; }
  void on_error(std::function<void(const std::string&)> listener) { listener_ = std::move(listener); }
  uint64_t error_count() const { return error_count_; }

  // Every word that a WRITE stores, with the bytes that DQM let through, and
  // the fall of CKE, at which the content counts as lost.
  using WriteListener = std::function<void(int bank, int row, int column, uint32_t data, uint32_t mask, uint64_t time)>;
  void on_write(WriteListener listener) { write_listener_ = std::move(listener); }
  void on_content_lost(std::function<void(uint64_t time)> listener) { lost_listener_ = std::move(listener); }
  // Every word that a READ puts on the bus, whole or in part.
  using ReadListener = std::function<void(int bank, int row, int column, uint64_t time)>;
  void on_read(ReadListener listener) { read_listener_ = std::move(listener); }

  // Contents, for a testbench that looks behind the host's reads. False for
  // a word with a byte never written.
  bool peek(int bank, int row, int column, uint32_t& value) const;

  // From now on a read of a word last written before `time`, the restart of
  // what the reads are for, is an error like a read of a byte never written.
  void require_written_after(uint64_t time) { written_after_ = time; }

  struct Counts {
    uint64_t activates = 0;
    uint64_t reads = 0;            // READ commands
    uint64_t writes = 0;
    uint64_t read_words = 0;
    uint64_t write_words = 0;
    uint64_t refreshes = 0;
    uint64_t precharges = 0;
    uint64_t mode_sets = 0;
    uint64_t edges = 0;
    uint64_t busy_edges = 0;       // edges with a data word on the bus
  };
  const Counts& counts() const { return counts_; }
  bool initialized() const { return mode_set_ && refreshes_since_power_up_ >= timing_.init_refreshes; }
  int cas_latency() const { return cas_latency_; }
  int burst_length() const { return burst_length_; }

 private:
  enum Command { command_none, command_activate, command_read, command_write, command_terminate,
                 command_precharge, command_refresh, command_mode };

  struct Levels {
    uint8_t clock = 0, cke = 0, command = 0xF, ba = 0, dqm = 0;
    uint16_t address = 0;
    uint32_t dq = 0;
  };

  struct Bank {
    bool active = false;
    int row = 0;
    uint64_t activated = 0;
    uint64_t precharged = 0;
    int64_t last_write = 0;        // edge of the last write word of this activation
    bool wrote = false;
    bool left_open = false;        // open when CKE fell, its rows count as lost
    int64_t auto_precharge_edge = -1;
    bool auto_precharge_write = false;
  };

  struct Burst {
    bool open = false;
    int bank = 0;
    int row = 0;
    int column = 0;
    int64_t first_edge = 0;        // edge of the first data word
    int64_t end_edge = 0;          // first edge past the burst
  };

  struct Row {
    std::array<uint32_t, columns> data{};
    std::array<uint8_t, columns> written{};   // a bit per byte
    std::array<uint64_t, columns> written_at{};
  };

  void edge(uint64_t now);
  void command(Command kind, uint64_t now);
  void write_slot(uint64_t now);
  void schedule_read(uint64_t now);
  void refresh_checks(uint64_t now);
  int burst_column(const Burst& burst, int64_t edge) const;
  uint64_t since(uint64_t now, uint64_t then) const { return now >= then ? now - then : 0; }
  void error(uint64_t now, const std::string& text);
  Row& row(int bank, int row_index);
  void open_bank_checks(int bank, uint64_t now, const char* name);
  void close_bank(int bank, uint64_t now, const char* name);
  void end_auto_precharge(int bank, uint64_t time);
  void clock_enable_fell(uint64_t now);
  bool bursting() const;
  void cut_reads(int64_t edge, int bank = -1);

  SdramPins pins_;
  Scheduler at_;
  SdramTiming timing_;
  std::mt19937 random_;

  Levels previous_;
  uint64_t control_changed_ = 0;   // CS, RAS, CAS, WE, CKE
  uint64_t address_changed_ = 0;   // address and bank
  uint64_t data_changed_ = 0;      // DQ and DQM while the model does not drive
  uint64_t last_edge_ = 0;
  bool clock_seen_ = false;
  bool cke_seen_ = false;          // CKE high at the last edge
  uint64_t powered_ = 0;           // time CKE rose
  bool power_up_ = false;          // CKE has risen since the clock started
  int64_t edge_index_ = -1;
  uint64_t period_ = 0;
  bool clock_error_ = false;
  std::array<uint8_t, 4> dqm_history_{};       // DQM by edge index modulo 4

  int cas_latency_ = 0;
  int burst_length_ = 0;           // 512 for a full page
  bool interleaved_ = false;
  bool single_writes_ = false;
  bool mode_set_ = false;
  int64_t mode_edge_ = -100;
  int refreshes_since_power_up_ = 0;
  uint64_t last_refresh_ = 0;
  bool refreshed_ = false;
  bool refresh_owed_ = false;      // from LOAD MODE until CKE falls
  uint64_t refresh_reference_ = 0; // last refresh, or LOAD MODE
  int refresh_row_ = 0;
  std::vector<uint64_t> row_refreshed_;
  uint64_t last_activate_ = 0;
  bool activated_ = false;

  std::array<Bank, banks> banks_{};
  std::deque<Burst> reads_;        // a read's words come CL edges late, so several can be in flight
  Burst write_;
  bool driving_ = false;
  bool contention_ = false;

  std::unordered_map<uint32_t, std::unique_ptr<Row>> memory_;
  uint64_t written_after_ = 0;
  Counts counts_;
  std::vector<std::string> errors_;
  uint64_t error_count_ = 0;
  std::function<void(const std::string&)> listener_;
  WriteListener write_listener_;
  ReadListener read_listener_;
  std::function<void(uint64_t time)> lost_listener_;
};
