// Capacity, codeword plan and tables of one channel.
module channel_pipeline import packer_pkg::*; #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        q16,
  input  logic [5:0]  symbols,
  input  logic [8:0]  minislots,

  input  logic        grant_valid,
  input  grant_t      grant,
  output logic        grant_ready,

  input  logic        table_valid,
  input  table_write_t table_write,
  output logic        table_ready,
  output logic        table_refusal_valid,
  output refusal_t    table_refusal,
  input  logic        table_refusal_ready,

  // ROW CHECK
  output logic        split,
  output logic [15:0] split_frame,
  output logic        split_bank,
  input  logic [4:0]  pair,
  output logic [1:0]  pair_mapped,

  input  logic        activate_valid,
  input  logic [15:0] activate_frame,
  output logic        activate_done,
  output logic        activate_refused,
  input  logic [15:0] last_grant_frame,
  input  logic        grant_seen,
  input  logic [15:0] current_frame,
  output logic        active_bank,
  output logic        activation_pending,
  output logic        deriving,

  output logic        part_valid,
  output part_t       part,
  input  logic        part_ready,
  output logic        codeword_valid,
  output codeword_t   codeword,
  input  logic        codeword_ready,
  input  logic        grant_done
);

  // CLOCKS
  // The engine and planner stop while the channel is off and holds no work.
  logic engine_busy;
  logic planner_busy;
  logic run;
  logic pipeline_clk;
  logic update_clk;
  logic update_phase;

  assign run = enable || engine_busy || planner_busy || grant_valid;

  clock_gate gate (
    .clk,
    .enable      (run),
    .test_enable (1'b0),
    .gated_clk   (pipeline_clk)
  );

  clock_divider divider (
    .clk,
    .rst_n,
    .divided_clk (update_clk),
    .phase       (update_phase)
  );

  // TABLES
  logic             grant_start;
  logic             use_valid;
  logic             use_bank;
  logic [1:0]       claim;
  logic             clearing;
  logic [5:0]       row_address;
  logic [3:0]       row_entry;
  logic [3:0][10:0] lane_address;
  logic [3:0][17:0] lane_data;
  logic             spare_free;
  logic [10:0]      spare_address;
  logic [3:0][17:0] spare_data;
  logic [4:0]       param_address;
  logic [31:0]      param_data;

  logic             update_start;
  logic             update_bank;
  logic             update_busy;
  logic [9:0]       update_misc_address;
  logic [15:0]      update_misc_data;
  logic [10:0]      update_lane_address;
  logic             update_lane_write;
  logic [3:0][17:0] update_lane_wdata;
  logic [3:0][17:0] update_lane_rdata;

  channel_tables #(.CHANNEL(CHANNEL)) tables (
    .clk,
    .rst_n,
    .table_valid,
    .table_write,
    .table_ready,
    .table_refusal_valid,
    .table_refusal,
    .table_refusal_ready,
    .activate_valid,
    .activate_frame,
    .activate_done,
    .activate_refused,
    .last_grant_frame,
    .grant_seen,
    .current_frame,
    .active_bank,
    .activation_pending,
    .deriving,
    .split,
    .split_frame,
    .split_bank,
    .grant_start,
    .use_valid,
    .use_bank,
    .claim,
    .grant_done,
    .row_address,
    .row_entry,
    .pair,
    .pair_mapped,
    .clearing,
    .lane_address,
    .lane_data,
    .spare_free,
    .spare_address,
    .spare_data,
    .param_address,
    .param_data,
    .update_phase,
    .update_start,
    .update_bank,
    .update_busy,
    .update_misc_address,
    .update_misc_data,
    .update_lane_address,
    .update_lane_write,
    .update_lane_wdata,
    .update_lane_rdata
  );

  table_update update (
    .clk          (update_clk),
    .rst_n,
    .phase        (update_phase),
    .start        (update_start),
    .bank         (update_bank),
    .q16,
    .symbols,
    .busy         (update_busy),
    .misc_address (update_misc_address),
    .misc_data    (update_misc_data),
    .lane_address (update_lane_address),
    .lane_write   (update_lane_write),
    .lane_wdata   (update_lane_wdata),
    .lane_rdata   (update_lane_rdata)
  );

  // CAPACITY
  logic        frame_valid;
  frame_bits_t frame_bits;
  logic        frame_bank;
  logic        frame_ready;

  capacity_engine engine (
    .clk          (pipeline_clk),
    .rst_n,
    .run,
    .hold         (clearing),
    .minislots,
    .grant_valid,
    .grant,
    .grant_ready,
    .split,
    .split_frame,
    .split_bank,
    .active_bank,
    .deriving,
    .grant_start,
    .use_valid,
    .use_bank,
    .claim,
    .row_address,
    .row_entry,
    .lane_address,
    .lane_data,
    .spare_free,
    .spare_address,
    .spare_data,
    .frame_valid,
    .frame_bits,
    .frame_bank,
    .frame_ready,
    .busy         (engine_busy)
  );

  // PLAN
  codeword_planner #(.CHANNEL(CHANNEL)) planner (
    .clk          (pipeline_clk),
    .rst_n,
    .run,
    .frame_valid,
    .frame_bits,
    .frame_bank,
    .frame_ready,
    .param_address,
    .param_data,
    .part_valid,
    .part,
    .part_ready,
    .codeword_valid,
    .codeword,
    .codeword_ready,
    .busy         (planner_busy)
  );

endmodule
