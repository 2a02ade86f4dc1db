// Command port of the packer core through core resets, with a command offered in every cycle.
`timescale 1ps / 1ps
module core_reset_tb;
  import packer_pkg::*;
  import link_pkg::*;

  localparam int ROUNDS     = 3;
  localparam int HOLD       = 12;   // core cycles with rst_n low
  localparam int TAKE_LIMIT = 8;    // cycles from the release to the first transfer
  localparam int SETTLE     = 200;
  localparam int STEPS      = 2 * ROUNDS + 2;

  logic clk = 1'b0, rst_n = 1'b0;

  always #10000 clk = !clk;

  logic        port_valid [2] = '{default: 1'b0};
  queue_word_t port_word [2] = '{default: '0};
  logic        port_ready [2];
  logic        port_flush [2] = '{default: 1'b0};
  logic        command_valid = 1'b0;
  command_t    command = '0;
  logic        command_ready;
  logic        refusal_valid;
  refusal_t    refusal;
  logic        refusal_ready = 1'b1;
  logic        reg_valid = 1'b0, reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic [2:0]  reg_status;
  logic        link_valid;
  link_word_t  link_word;
  logic        link_ready = 1'b1;
  logic        queue_pause;
  logic        trace_valid;
  trace_word_t trace_word;
  logic [47:0] now;

  packer_core dut (.*);

  int errors = 0, passed = 0;

  task automatic error(input string message);
    errors++;
    if (errors < 40)
      $display("ERROR %0t ns: %s", $time / 1000, message);
  endtask

  task automatic step(input string name, input int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("core_reset: %s passed", name);
    end else
      $display("core_reset: %s FAILED", name);
  endtask

  // COMMANDS
  // Each command carries its number in the grant tag or the table index, which
  // the refusal returns. Every channel is disabled, so a grant is refused with
  // reason 1, and the reserved select bit makes every table write malformed.
  bit       offer_table = 1'b0;
  bit [1:0] offer_channel = 2'd0;
  int       number = 0;

  function automatic command_t make_command(input int value);
    grant_t grant;
    if (offer_table)
      return '{kind: CMD_TABLE, select: {offer_channel, 1'b0, 1'b1, 4'd0}, index: 16'(value % 4096), data: '0};
    grant = '{channel: offer_channel, flow: 6'd1, iuc: 4'd13, start: 8'd0, length: 12'd1, frame: 16'd100,
              profile: 1'b0, tag: 15'(value)};
    return '{kind: CMD_GRANT, select: '0, index: '0, data: 64'(grant)};
  endfunction

  // TRANSFERS
  int taken [$];                 // numbers taken since the last reset and not yet refused
  int refused_total = 0;
  int held = -1;                 // number on offer when rst_n fell
  bit held_taken = 1'b0, held_refused = 1'b0;
  int cycles_since_release = 0;
  int taken_in_reset = 0;

  always @(posedge clk) begin
    cycles_since_release++;

    if (command_valid && command_ready) begin
      if (!rst_n)
        taken_in_reset++;
      else begin
        taken.push_back(number);
        if (number == held) begin
          held_taken = 1'b1;
          if (cycles_since_release > TAKE_LIMIT)
            error($sformatf("command %0d taken %0d cycles after the release, limit %0d", number,
                            cycles_since_release, TAKE_LIMIT));
        end
      end
      number++;
      command <= make_command(number);
    end

    if (refusal_valid && refusal_ready) begin
      if (!rst_n)
        error("refusal handed over with rst_n low");
      else
        check_refusal();
    end
  end

  task automatic check_refusal();
    int value = refusal.is_table ? int'(refusal.id[11:0]) : int'(refusal.id[14:0]);
    int found [$] = taken.find_first_index(item) with ((offer_table_of(item) ? item % 4096 : item % 32768) == value);
    if (found.size() == 0) begin
      error($sformatf("refusal of command %0d, which was not taken since the reset", value));
      return;
    end
    if (refusal.is_table != offer_table_of(taken[found[0]]))
      error($sformatf("command %0d refused as a %s", value, refusal.is_table ? "table write" : "grant"));
    else if (refusal.is_table && (refusal.reason != TABLE_BAD_INDEX || refusal.select[4] != 1'b1))
      error($sformatf("table write %0d refused with reason %0d, select %h", value, refusal.reason, refusal.select));
    else if (!refusal.is_table && refusal.reason != REFUSE_DISABLED)
      error($sformatf("grant %0d refused with reason %0d, expected %0d", value, refusal.reason, REFUSE_DISABLED));
    if (taken[found[0]] == held)
      held_refused = 1'b1;
    taken.delete(found[0]);
    refused_total++;
  endtask

  // Numbers from first_table on are table writes
  int first_table = -1;

  function automatic bit offer_table_of(input int value);
    return first_table >= 0 && value >= first_table;
  endfunction

  // PORTS IN RESET
  // Both edges of every cycle with rst_n low are looked at.
  int edges_in_reset = 0, ready_edges = 0, port_ready_edges = 0;

  always @(clk)
    if (!rst_n && command_valid) begin
      edges_in_reset++;
      if (command_ready)
        ready_edges++;
      if (port_ready[0] || port_ready[1])
        port_ready_edges++;
    end

  // RESET ROUND
  // rst_n falls 5 ns after a rising edge and rises 5 ns after the twelfth.
  task automatic reset_round(input string name);
    int errors_then = errors;

    repeat (SETTLE) @(posedge clk);
    #5000;
    rst_n = 1'b0;
    held = number;
    held_taken = 1'b0;
    held_refused = 1'b0;
    taken.delete();
    edges_in_reset = 0;
    ready_edges = 0;
    port_ready_edges = 0;
    taken_in_reset = 0;

    repeat (HOLD) @(posedge clk);
    #5000;
    rst_n = 1'b1;
    cycles_since_release = 0;

    repeat (SETTLE) @(posedge clk);
    if (ready_edges != 0)
      error($sformatf("%s: command_ready high at %0d of %0d clock edges with rst_n low", name, ready_edges,
                      edges_in_reset));
    if (taken_in_reset != 0)
      error($sformatf("%s: %0d commands taken with rst_n low", name, taken_in_reset));
    if (port_ready_edges != 0)
      error($sformatf("%s: port_ready high at %0d clock edges with rst_n low", name, port_ready_edges));
    if (!held_taken)
      error($sformatf("%s: command %0d, on offer when rst_n fell, not taken after the release", name, held));
    else if (!held_refused)
      error($sformatf("%s: command %0d, taken after the release, never refused", name, held));
    step(name, errors_then);
  endtask

  // STIMULUS
  initial begin
    int errors_then;
    int last;

    repeat (4) @(posedge clk);
    #5000;
    rst_n = 1'b1;

    // GRANTS BEFORE ANY RESET
    errors_then = errors;
    @(negedge clk);
    command = make_command(number);
    command_valid = 1'b1;
    repeat (SETTLE) @(posedge clk);
    if (refused_total < 5)
      error($sformatf("%0d grants refused in %0d cycles", refused_total, SETTLE));
    step("grants refused before any reset", errors_then);

    // GRANTS THROUGH RESETS
    for (int round = 0; round < ROUNDS; round++) begin
      @(negedge clk);
      offer_channel = 2'(round);
      reset_round($sformatf("grant reset %0d", round + 1));
    end

    // MALFORMED TABLE WRITES THROUGH RESETS
    // The kind changes with the next command, so the one on offer stays.
    @(negedge clk);
    offer_table = 1'b1;
    first_table = number + 1;
    for (int round = 0; round < ROUNDS; round++) begin
      @(negedge clk);
      offer_channel = 2'(round + 1);
      reset_round($sformatf("table write reset %0d", round + 1));
    end

    // EVERY COMMAND DECIDED
    errors_then = errors;
    last = number;
    while (number == last)
      @(negedge clk);
    command_valid = 1'b0;
    repeat (SETTLE) @(posedge clk);
    if (taken.size() != 0)
      error($sformatf("%0d commands taken after the last reset never refused, first %0d", taken.size(), taken[0]));
    step("every command taken after the last reset refused", errors_then);

    $display("core_reset: %0d commands refused", refused_total);
    $display("%0d passed, %0d failed", passed, STEPS - passed);
    if (passed != STEPS)
      $fatal(1, "core_reset: %0d steps failed", STEPS - passed);
    $finish;
  end

  initial begin
    #200000000;
    $display("core_reset: timeout");
    $display("0 passed, %0d failed", STEPS);
    $fatal(1, "core_reset: timeout");
  end

endmodule
