#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <map>
#include <stdexcept>
#include <string>
#include <vector>

namespace packer {

// SIZES
constexpr int channel_count = 4;
constexpr int flow_count = 64;
constexpr int port_count = 2;
constexpr int iuc_count = 16;
constexpr int profile_count = 2;
constexpr int row_count = 16;         // table rows per bank
constexpr int pattern_count = 16;
constexpr int max_minislots = 256;
constexpr int block_count = 2048;
constexpr int block_bytes = 64;
constexpr int frame_header_bytes = 6;
constexpr int segment_header_bytes = 4;
constexpr int link_header_bytes = 12;
constexpr int training_words = 4096;
constexpr uint32_t training_word = 0x5A5A5A;
constexpr uint32_t idle_word = 0x000000;
constexpr uint8_t start_code = 0xFB;
constexpr uint32_t identity = 0x0FD3A001;

// CODES
enum Code : int { code_none = 0, code_short = 1, code_medium = 2, code_long = 3 };

struct CodeShape {
  int bits;     // n
  int bytes;    // k
  int parity;   // p = n - 8k
};

const CodeShape& code_shape(int code);
const char* code_name(int code);

// CHECKS
uint8_t crc8(const uint8_t* data, size_t size, uint8_t crc = 0);
uint8_t crc8(const std::vector<uint8_t>& data);
uint32_t crc32(const uint8_t* data, size_t size);
uint32_t crc32(const std::vector<uint8_t>& data);
void append_fcs(std::vector<uint8_t>& frame);
bool fcs_ok(const std::vector<uint8_t>& frame);

// FRAME HEADER
enum FrameType : uint8_t { type_pad = 0x00, type_port0 = 0x01, type_port1 = 0x02 };

struct FrameHeader {
  uint8_t type = type_port0;
  uint8_t flow = 0;
  uint16_t length = 0;   // DA to FCS
  uint8_t count = 0;     // port's committed count before this frame, low 8 bits
};

std::array<uint8_t, frame_header_bytes> encode_frame_header(const FrameHeader& header);

// False on a bad CRC-8 or a reserved type. Pad is not a header and is reported false.
bool decode_frame_header(const uint8_t* bytes, FrameHeader& header);

// Flow of a frame (DA to FCS) by the VLAN rule, else the default flow.
int lookup_flow(const std::vector<uint8_t>& frame, int default_flow);

// GRANT WORD
struct Grant {
  int channel = 0;
  int flow = 0;
  int iuc = 0;
  int start = 0;        // minislot
  int length = 1;       // minislots
  int64_t frame = 0;    // unwrapped frame number, low 16 bits on the wire
  uint16_t tag = 0;     // the whole tag field, profile in bit 15
  int profile() const { return tag >> 15; }
};

uint64_t encode_grant(const Grant& grant);
Grant decode_grant(uint64_t word);

// Unwrapped frame number with low 16 bits `frame` that lies nearest to `near`.
int64_t unwrap_frame(uint16_t frame, int64_t near);

// GEOMETRY AND TIMEBASE
struct Geometry {
  bool enable = false;
  bool q16 = false;       // 16 subcarriers per minislot, else 8
  int symbols = 6;        // K
  int minislots = 16;     // M
  int subcarriers() const { return q16 ? 16 : 8; }
};

uint32_t encode_geometry(const Geometry& geometry);
Geometry decode_geometry(uint32_t value);

struct Timebase {
  uint32_t period = 0;       // 1/256 core cycles, 24 bits
  uint64_t start_time = 0;   // 1/256 core cycles, 56 bits
  uint16_t start_frame = 0;
  uint32_t lead = 0;         // core cycles, 20 bits
  uint32_t window = 0;       // core cycles, 24 bits
};

// Period K * (Nfft + Ncp) * 125 of a numerology, in 1/256 core cycles.
uint32_t frame_period(const Geometry& geometry, int cyclic_prefix);

int64_t floor_divide(int64_t value, int64_t divisor);

// Frame numbers are unwrapped, start_frame being taken as is.
int64_t frame_start(const Timebase& timebase, int64_t frame);      // 1/256 core cycles
int64_t frame_deadline(const Timebase& timebase, int64_t frame);   // core cycles
int64_t frame_release(const Timebase& timebase, int64_t frame);    // core cycles

// Frame under way at core time `cycles`, start_frame - 1 before the start.
int64_t frame_at(const Timebase& timebase, int64_t cycles);

// TABLES
struct CodewordParameters {
  bool enable[4] = {false, false, false, false};   // by code value
  int shortening[4] = {0, 0, 0, 0};               // smax by code value
  int minimum_bytes(int code) const { return code_shape(code).bytes - shortening[code]; }
};

uint32_t encode_codeword_parameters(const CodewordParameters& parameters);
CodewordParameters decode_codeword_parameters(uint32_t value);

enum TableId : int { table_loading = 0, table_exclusion = 1, table_pilots = 2, table_codewords = 3, table_rows = 4 };

constexpr uint8_t row_mapped = 0x10;

// Row map at reset: IUC u with profile 0 on row u, profile 1 without a row.
std::array<uint8_t, profile_count * iuc_count> reset_row_map();

struct Bank {
  std::array<uint8_t, row_count * max_minislots> loading{};   // 3:0 load, 7:4 pattern
  std::array<uint16_t, max_minislots> exclusion{};
  std::array<uint8_t, pattern_count * 16> pilots{};           // pattern * 16 + s
  std::array<uint32_t, row_count> codewords{};
  std::array<uint8_t, profile_count * iuc_count> rows = reset_row_map();   // profile * 16 + IUC

  // Table refusal reason 2 or 3, or 0 for a legal write.
  static int check(int table, int index, uint32_t data);
  void write(int table, int index, uint32_t data);
  // Row of an IUC and profile, -1 without one.
  int row(int iuc, int profile) const;
  int load(int row, int minislot) const { return loading[row * max_minislots + minislot] & 0x0F; }
  int pattern(int row, int minislot) const { return loading[row * max_minislots + minislot] >> 4; }
  CodewordParameters parameters(int row) const { return decode_codeword_parameters(codewords[row]); }
};

// D[b][r][m], data cells of one minislot of a row.
int data_cells(const Bank& bank, const Geometry& geometry, int row, int minislot);

struct Activation {
  int64_t frame = 0;   // unwrapped
  int bank = 0;        // bank active from this frame on
};

struct ChannelTables {
  std::array<Bank, 2> banks{};
  int initial_bank = 0;
  std::vector<Activation> activations;   // in the order accepted

  int bank_for_frame(int64_t frame) const;
  const Bank& bank(int64_t frame) const { return banks[bank_for_frame(frame)]; }
};

// CAPACITY
struct FrameBits {
  int64_t frame = 0;
  int bank = 0;
  int row = -1;          // -1 when the grant's pair has no row in the bank
  uint64_t bits = 0;
};

// Grant refusal reason 7: the grant's pair lacks a row in the bank of its first or last frame.
bool rows_missing(const Grant& grant, int64_t last_frame, const ChannelTables& tables);

// Coded bits of every frame the grant touches, zero-bit frames included.
std::vector<FrameBits> frame_bits(const Grant& grant, const Geometry& geometry, const ChannelTables& tables);

// PLAN
struct Codeword {
  int index = 0;           // within the grant
  int code = code_none;
  int bytes = 0;           // j
  uint64_t offset = 0;     // O_i, bits
  uint64_t size = 0;       // p + 8j, bits
  int64_t frame = 0;       // frame of bit O_i
  bool first_of_part = false;
  bool last_of_part = false;
  bool last_of_grant = false;
};

struct Part {
  int64_t frame = 0;
  int capacity = 0;        // C_p
  int first_codeword = 0;
  int codewords = 0;       // 0 only for a grant with no codeword
  bool last_of_grant = false;
};

struct Plan {
  std::vector<FrameBits> frames;
  uint64_t bits = 0;        // N
  uint64_t leftover = 0;    // bits that carry no payload
  uint64_t capacity = 0;    // C
  int bank = 0;             // bank whose codeword parameters were used
  int row = -1;             // and their row
  std::vector<Codeword> codewords;
  std::vector<Part> parts;
};

// The greedy rule on N bits, before frames are assigned.
std::vector<Codeword> plan_codewords(uint64_t bits, const CodewordParameters& parameters);

// Frames, codewords and parts. The codeword parameters come from the row and bank of the grant's first frame.
Plan plan_grant(const Grant& grant, const Geometry& geometry, const ChannelTables& tables);
Plan plan_frames(const std::vector<FrameBits>& frames, const CodewordParameters& parameters, int64_t first_frame);

// MAC
enum Drop : int { drop_none = 0, drop_runt, drop_long, drop_fcs, drop_fifo, drop_limit, drop_no_block };
const char* drop_name(int drop);

struct PortSettings {
  int default_flow = 0;
  int max_length = 1522;
};

class Mac {
 public:
  explicit Mac(int port = 0) : port_(port) {}
  PortSettings settings;

  // Frame from DA to FCS. Fills the frame header of a frame that passes.
  int receive(const std::vector<uint8_t>& frame, bool error_symbol, FrameHeader& header);

  uint32_t committed() const { return committed_; }
  uint32_t dropped(int drop) const { return dropped_[drop]; }
  void reset();

 private:
  int port_;
  uint32_t committed_ = 0;
  uint32_t dropped_[7] = {};
};

// FLOW QUEUE
struct Reservation {
  int flow = 0;
  uint16_t sequence = 0;               // 12 bits
  std::vector<uint8_t> bytes;          // reserved flow bytes
  std::vector<bool> header_start;      // a frame header starts at this byte
};

class FlowQueue {
 public:
  FlowQueue();
  void set_limit(int flow, int blocks) { limit_[flow] = blocks; }
  int limit(int flow) const { return limit_[flow]; }

  // drop_none, drop_limit or drop_no_block. The frame is stored whole or not at all.
  int append(int flow, const FrameHeader& header, const std::vector<uint8_t>& frame);

  uint64_t queued(int flow) const;
  int free_blocks() const { return free_blocks_; }
  uint32_t dropped(int drop) const { return dropped_[drop]; }

  // Takes min(max_bytes, queued) bytes and the flow's next sequence number.
  Reservation reserve(int flow, uint64_t max_bytes);

  void reset();

 private:
  struct FlowState {
    std::vector<uint8_t> bytes;
    std::vector<bool> header_start;
    uint64_t head = 0;        // stream position of bytes[0]
    uint64_t tail = 0;
    uint16_t sequence = 0;
  };
  int blocks_held(const FlowState& state, uint64_t tail) const;
  std::array<FlowState, flow_count> flows_;
  std::array<int, flow_count> limit_;
  int free_blocks_ = block_count - flow_count;   // every flow holds its tail block
  uint32_t dropped_[7] = {};
};

// SEGMENT
struct SegmentHeader {
  uint16_t sequence = 0;   // 12 bits
  uint16_t pointer = 0;    // 11 bits
  bool pointer_valid = false;
};

uint32_t encode_segment_header(const SegmentHeader& header);
bool decode_segment_header(const uint8_t* bytes, SegmentHeader& header);   // false on a bad CRC-8

// C_p bytes: header, reserved bytes, zero pad. All zero when C_p < 4.
std::vector<uint8_t> build_segment(int capacity, const Reservation* reservation);

// Payload of each codeword of a part, in order.
std::vector<std::vector<uint8_t>> cut_segment(const std::vector<uint8_t>& segment, const Plan& plan, const Part& part);

// LINK
struct LinkPacket {
  int channel = 0;
  int code = code_none;
  bool first_of_part = false;
  bool last_of_part = false;
  bool last_of_grant = false;
  uint16_t tag = 0;
  uint16_t frame = 0;
  uint16_t index = 0;
  int flow = 0;
  std::vector<uint8_t> payload;
};

enum PacketError : int { packet_good = 0, packet_start_code, packet_header_crc, packet_truncated, packet_length, packet_payload_crc, packet_fill };
const char* packet_error_name(int error);

// Header, payload, CRC-32 least significant byte first, zero fill to a whole word.
std::vector<uint8_t> encode_link_packet(const LinkPacket& packet);
size_t link_packet_size(int payload_bytes);
int decode_link_packet(const uint8_t* bytes, size_t size, LinkPacket& packet, size_t& used);

// Byte 0 of a word in bits 23:16. The byte count must be a multiple of three.
std::vector<uint32_t> link_words(const std::vector<uint8_t>& bytes);
uint8_t lane_nibble(uint32_t word, int lane);   // lane 0 to 5, bits 4l+3 to 4l

// Training, then the packets back to back, then `idle` idle words.
std::vector<uint32_t> link_stream(const std::vector<LinkPacket>& packets, bool training = true, int idle = 0);

// Packets of one grant from its plan and the segment of each part (empty for C_p < 4).
std::vector<LinkPacket> grant_packets(const Grant& grant, const Plan& plan,
                                      const std::vector<std::vector<uint8_t>>& segments);

// REASSEMBLER
struct DeliveredFrame {
  int flow = 0;
  int port = 0;
  uint8_t count = 0;
  std::vector<uint8_t> bytes;   // DA to FCS
  bool fcs_good = true;
};

class Reassembler {
 public:
  // A decoded packet, or raw packet bytes, or a link word stream with training and idle.
  void packet(const LinkPacket& packet);
  void bytes(const uint8_t* data, size_t size);
  void words(const std::vector<uint32_t>& words);

  // Reports segments still held for a missing sequence number.
  void finish();

  // Sequence numbers compare in the 12-bit space, half of it ahead and half
  // behind. A segment at most `reorder_limit` ahead of a missing one is held,
  // and one further ahead ends the wait with an error. A caller with a case
  // sets the limit to the case's reorder_bound.
  int reorder_limit = max_reorder;
  static constexpr int max_reorder = 2047;

  const std::vector<DeliveredFrame>& frames() const { return frames_; }
  std::vector<DeliveredFrame> frames_of(int flow) const;
  const std::vector<std::string>& errors() const { return errors_; }
  uint64_t packets() const { return packets_; }
  uint64_t segments() const { return segments_; }
  uint64_t pad_bytes() const { return pad_bytes_; }
  // Most sequence numbers by which a held segment was ahead of a missing one.
  int most_ahead() const { return most_ahead_; }
  // Segments that read as behind the next expected one, because they came
  // twice or 2,048 or more ahead of it, and were dropped.
  uint64_t misordered() const { return misordered_; }

  // Accept any first sequence number of a flow instead of 0. It is taken from
  // the first segment to start, because segments start in sequence order.
  bool any_first_sequence = false;

 private:
  struct PartBuffer {
    bool open = false;
    uint16_t tag = 0;
    uint16_t frame = 0;
    int flow = 0;
    uint16_t next_index = 0;
    bool header_seen = false;
    std::vector<uint8_t> bytes;
  };
  struct FlowState {
    bool started = false;
    uint16_t expected = 0;
    bool synced = true;
    std::vector<uint8_t> header;       // partial frame header
    bool in_frame = false;
    FrameHeader current;
    std::vector<uint8_t> frame;
    std::map<uint16_t, std::vector<uint8_t>> held;   // by sequence number
  };
  void segment(int channel, int flow, const std::vector<uint8_t>& segment);
  void deliver(int flow, uint16_t sequence);
  void flow_bytes(int flow, const SegmentHeader& header, const std::vector<uint8_t>& body);
  void error(const std::string& text);

  std::array<PartBuffer, channel_count> parts_{};
  std::array<FlowState, flow_count> flows_{};
  std::vector<DeliveredFrame> frames_;
  std::vector<std::string> errors_;
  std::vector<uint8_t> word_bytes_;
  uint64_t packets_ = 0;
  uint64_t segments_ = 0;
  uint64_t pad_bytes_ = 0;
  int most_ahead_ = 0;
  uint64_t misordered_ = 0;
};

// CASE FILES
struct ParseError : std::runtime_error {
  ParseError(const std::string& file, int line, const std::string& text);
  int line;
};

struct ChannelSetup {
  bool present = false;
  Geometry geometry;
  Timebase timebase;
};

struct TableWrite {
  int channel = 0;
  int bank = 0;
  int table = 0;
  int index = 0;
  uint32_t data = 0;
  uint8_t select() const { return uint8_t(channel << 6 | bank << 5 | table); }
};

struct RegisterWrite {
  uint16_t address = 0;
  uint32_t data = 0;
};

struct Traffic {
  int port = 0;
  int length = 64;           // DA to FCS
  int vlan = -1;             // VLAN ID of the tag, -1 untagged
  int count = 1;
  int gap = 12;              // idle bytes after each frame, preamble not included
  bool bad_fcs = false;
  bool error_symbol = false;
  bool oversize = false;     // length is the port's maximum plus one when sent
  uint32_t seed = 1;
};

enum EventKind : int { event_reset, event_rxc_stop, event_rxc_start, event_host_stall };

struct Event {
  int kind = event_reset;
  std::string domain;        // rx0, rx1, eth, core, link, usb for a reset
  int port = 0;              // for RXC events
  double duration = 0;       // microseconds, resets and stalls
};

enum ItemKind : int { item_table, item_activate, item_register, item_traffic, item_grant, item_event, item_board,
                      item_readback };

// Host actions on the PHYs' management bus and the configuration flash, and
// register checks. They pass the packer by, so the model only keeps them for
// the testbench.
enum BoardKind : int { board_mdio_write, board_mdio_read, board_phy_link, board_check, board_flash };

struct BoardAction {
  int kind = board_check;
  int phy = 0;               // PHY address for MDIO, PHY index for a link change
  int reg = 0;
  uint32_t value = 0;        // data written, expected, or link up
  uint32_t mask = 0xFFFFFFFF;
  bool expect = false;       // a read with an expected value
  bool no_answer = false;    // a read that no PHY may answer
  std::string operation;     // flash: id, status, wren, wrdi, erase, program, read, raw
  uint32_t address = 0;      // flash address
  int count = 0;             // flash bytes programmed or read
  uint32_t seed = 1;         // program data seed
  std::vector<uint8_t> bytes;   // raw flash command
  bool wait = true;          // later flash actions wait for this one's answer
  double after = 0;          // microseconds after the previous flash action started
};

// Trace read-back by the host: TRACE_READ of `bytes` every `every`
// microseconds, or each as soon as the last one is answered when `every` is
// 0. Zero bytes stops reading.
struct Readback {
  int bytes = 0;
  double every = 0;
  int skip = 0;              // chunks the host moves its read pointer on, instead of a pace
  int ahead = 0;             // chunks past the write pointer the host asks its read pointer to move to
  bool pair = false;         // two TRACE_READs at once, then the pace before
};

// One timed line of a case. Items at one time keep their file order.
struct Item {
  int kind = item_table;
  double time = 0;           // microseconds from core time 0
  int line = 0;
  TableWrite table;
  int channel = 0;           // activation
  uint16_t frame = 0;        // activation frame
  RegisterWrite write;
  Traffic traffic;
  Grant grant;               // frame holds the 16-bit number as written
  Event event;
  BoardAction board;
  Readback readback;
};

struct Case {
  std::string name;
  std::array<ChannelSetup, channel_count> channels{};
  double settle = 10.0;      // microseconds a frame needs between its last byte and a release
  double end = 0;            // microseconds, 0 when the case leaves it to the testbench
  bool expect_loss = false;  // the trace must lose parts and say so in loss records
  bool expect_trailing_loss = false;  // parts must be lost, none of them before a captured part
  bool expect_laps = false;  // the trace writer must lap the host's read pointer
  int expect_fills = 0;      // zero-filled chunk ends inside each channel's stream
  bool expect_bridge_full = false;  // the bridge runs at its USB-side limit
  bool expect_misorder = false;   // a segment starts 2,048 or more ahead of an unfinished one of its flow
  std::vector<Item> items;   // sorted by time, stable
};

Case parse_case(const std::string& path);
Case parse_case_text(const std::string& text, const std::string& name = "case");

// Channel set-up as register writes (enable last), then items as host commands.
std::vector<RegisterWrite> setup_writes(const Case& spec);
uint16_t channel_register(int channel, int offset);

struct HostCommand {
  double time = 0;
  int kind = item_grant;     // item_table, item_activate (a register write), item_register, item_grant
  std::vector<uint8_t> bytes;   // opcode and fields as sent on the bridge
};
std::vector<HostCommand> host_commands(const Case& spec);

// Frames of one port as sent on the wire.
struct WireFrame {
  int port = 0;
  double time = 0;           // microseconds, first preamble byte
  double end = 0;            // microseconds, after the last FCS byte
  std::vector<uint8_t> bytes;   // DA to FCS
  bool error_symbol = false;
  int line = 0;
};
std::vector<WireFrame> wire_frames(const Case& spec, int port);
std::vector<uint8_t> make_frame(int length, int vlan, uint32_t seed, uint32_t number, bool bad_fcs);

// Table state of a channel after every table write and activation of the case up to `until` microseconds.
ChannelTables case_tables(const Case& spec, int channel, double until = 1e300);

// WHOLE-CASE MODEL
struct GrantResult {
  int line = 0;
  Grant grant;               // frame unwrapped
  int refused = 0;           // grant refusal reason, 0 accepted
  Plan plan;
};

struct PartResult {
  int grant = 0;             // index into CaseResult::grants
  int part = 0;
  int64_t release = 0;       // core cycles
  int64_t deadline = 0;
  int64_t handed = 0;        // earliest core cycle at which the planner can hand the part over
  bool late = false;         // reaches the release queue after its release instant even then
  bool ticketed = false;
  bool cleared = false;      // a core reset cleared its grant before the release
  int ticket = 0;
  Reservation reservation;
  std::vector<uint8_t> segment;
  std::vector<std::string> notes;
};

// A core reset as the model applies it.
struct CoreReset {
  int64_t from = 0;          // picoseconds of case time
  int64_t released = 0;      // core out of reset
  int64_t until = 0;         // free list rebuilt
};

struct CaseResult {
  std::vector<GrantResult> grants;
  std::vector<PartResult> parts;          // release order
  std::vector<LinkPacket> packets;        // deadline order, ties to the lower channel
  std::vector<DeliveredFrame> committed;  // every frame the queue took, in commit order
  std::vector<std::string> table_refusals;
  std::vector<std::string> register_refusals;
  std::vector<std::string> notes;
  std::array<Mac, port_count> macs{Mac(0), Mac(1)};
  FlowQueue queue;
  std::vector<CoreReset> core_resets;
  std::vector<int> packet_epochs;         // core resets before each packet's part was released
};

CaseResult run_case(const Case& spec);

// Most sequence numbers by which one flow's segment can complete on the link
// ahead of an earlier segment of its flow, over the case's ticketed parts. A
// later part can overtake only if it is released before the earlier one
// completes and completes after the earlier one starts, and neither is late.
int reorder_bound(const Case& spec, const CaseResult& result);

// Hex text of one packet, as printed by `packer_model run`.
std::string packet_line(const LinkPacket& packet);

// TRACE
constexpr int trace_chunk_bytes = 512;
constexpr int trace_chunk_header_bytes = 8;
constexpr int trace_record_bytes = 16;
constexpr int trace_word_bytes = 8;
constexpr uint8_t trace_chunk_mark = 0x7C;
constexpr uint16_t trace_no_record = 0xFFFF;
constexpr int trace_ring_chunks = 131072;

// Trace registers, target 0xB in the trace domain
constexpr uint16_t trace_control = 0xB000;
constexpr uint16_t trace_ring_size = 0xB001;
constexpr uint16_t trace_write_pointer = 0xB002;
constexpr uint16_t trace_read_pointer = 0xB003;
constexpr uint16_t trace_parts_captured = 0xB004;
constexpr uint16_t trace_parts_lost = 0xB005;
constexpr uint16_t trace_laps = 0xB006;
constexpr uint16_t trace_status = 0xB007;
constexpr uint16_t trace_restarts = 0xB008;
constexpr int trace_reset_bit = 6;          // in 0x0001 and 0x0002

// A channel's open chunk is closed after this many core cycles without a part.
constexpr int64_t trace_idle_cycles = 32768;
// The scheduler's trace buffer: a record waits at most one core cycle a word.
constexpr int trace_buffer_words = 1024;
constexpr int trace_admit_words = 1014;
enum TraceKind : int { trace_fill = 0x0, trace_plan = 0x1, trace_loss = 0x4 };

struct PlanRecord {
  bool first_of_grant = false;
  bool last_of_grant = false;
  bool segment = false;        // C_p >= 4
  uint16_t sequence = 0;       // 12 bits
  uint16_t tag = 0;
  uint16_t frame = 0;          // part frame, low 16 bits
  uint32_t reserved = 0;       // R, 17 bits
  int long_count = 0;          // full codewords of each code
  int medium_count = 0;
  int short_count = 0;
  int shortened_code = code_none;
  int shortened_bytes = 0;
  uint32_t deadline = 0;       // core cycles, low 23 bits
  int capacity() const;        // C_p
  int stored_bytes() const;    // record and segment bytes, zero-filled to a whole word
  bool operator==(const PlanRecord& other) const;
  bool operator!=(const PlanRecord& other) const { return !(*this == other); }
};

struct LossRecord {
  uint32_t parts = 0;          // 24 bits
  uint32_t bytes = 0;
  uint16_t tag = 0;            // first part lost
  uint16_t frame = 0;
  uint32_t time = 0;           // core time when capture resumed, low 32 bits
};

std::array<uint8_t, trace_record_bytes> encode_plan_record(const PlanRecord& record);
std::array<uint8_t, trace_record_bytes> encode_loss_record(const LossRecord& record);
int trace_record_kind(const uint8_t* bytes);
PlanRecord decode_plan_record(const uint8_t* bytes);
LossRecord decode_loss_record(const uint8_t* bytes);

struct ChunkHeader {
  int channel = 0;
  uint16_t first_record = trace_no_record;   // byte offset in the chunk, 8 to 504
  uint32_t count = 0;                        // chunks of the channel since capture was enabled
};

std::array<uint8_t, trace_chunk_header_bytes> encode_chunk_header(const ChunkHeader& header);
bool decode_chunk_header(const uint8_t* bytes, ChunkHeader& header);   // false without the 0x7C mark

// The record of one part of a case, its deadline moved by `core_offset`
// cycles, and the bytes the part puts in its channel's stream.
PlanRecord plan_record(const CaseResult& result, const PartResult& part, int64_t core_offset = 0);
std::vector<uint8_t> trace_part_bytes(const PlanRecord& record, const std::vector<uint8_t>& segment);

// Parts of one channel in the order the link scheduler starts them.
std::vector<const PartResult*> channel_parts(const CaseResult& result, int channel);

// One channel's stream items cut into chunks from chunk `first_count` on,
// the first item at byte `first_offset` of the first chunk. An item never
// starts in a chunk after `flush_after` items, which ends that chunk with
// fill, as a flush does.
std::vector<uint8_t> trace_chunks(int channel, const std::vector<std::vector<uint8_t>>& items,
                                  uint32_t first_count = 0, const std::vector<size_t>& flush_after = {},
                                  size_t first_offset = trace_chunk_header_bytes);

// Host side: rebuilds every channel's stream from chunks in ring order. After
// a gap in a channel's chunk counts it finds its place again at the first
// record that its next chunk header points to.
struct TraceEntry {
  int kind = trace_plan;
  PlanRecord plan;
  LossRecord loss;
  std::vector<uint8_t> segment;   // the 4 + R segment bytes of a plan record
  uint32_t chunk = 0;             // chunk count where the record starts
  bool after_gap = false;         // first record found again after lost chunks
  int epoch = 0;                  // capture enables seen by the host
};

class TraceDecoder {
 public:
  void chunk(const uint8_t* bytes);
  // Capture enabled again: every stream starts afresh at chunk count 0.
  void restart();
  // A record still open at the end is reported.
  void finish();
  // An eth reset ends every stream, so a record left open is dropped.
  void end_streams();

  const std::vector<TraceEntry>& entries(int channel) const { return channels_[channel].entries; }
  const std::vector<std::string>& errors() const { return errors_; }
  uint64_t chunks() const { return chunks_; }
  uint64_t gaps() const { return gaps_; }
  // Chunk counts passed over at gaps, over every channel and capture.
  uint64_t skipped() const { return skipped_; }
  // Fill seen in a channel's stream, as the number of its entries before it
  // and the capture enable it belongs to.
  const std::vector<std::pair<size_t, int>>& fills(int channel) const { return channels_[channel].fills; }

 private:
  struct Stream {
    bool seen = false;
    bool synced = false;
    bool gap = false;
    uint32_t next_count = 0;
    std::vector<uint8_t> record;    // bytes of a record in progress
    size_t segment_left = 0;        // segment bytes still to come, fill included
    TraceEntry open;
    std::vector<TraceEntry> entries;
    std::vector<std::pair<size_t, int>> fills;
  };
  void error(const std::string& text);
  void take(Stream& stream, int channel, const uint8_t* bytes, size_t size, uint32_t count, size_t& used,
            bool& filled);

  std::array<Stream, channel_count> channels_{};
  std::vector<std::string> errors_;
  uint64_t chunks_ = 0;
  uint64_t gaps_ = 0;
  uint64_t skipped_ = 0;
  int epoch_ = 0;
};

}  // namespace packer
