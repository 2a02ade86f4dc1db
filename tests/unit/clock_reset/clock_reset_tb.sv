// Power-on, domain resets, clock loss and the two-sided flush rule.
`timescale 1ps / 1ps

module clock_reset_tb;

  localparam int LOSS_CYCLES   = 250;
  localparam int RETURN_CYCLES = 2000;

  logic osc_clk = 1'b0;
  logic rx0_clk = 1'b0;
  logic rx1_clk = 1'b0;
  logic usb_clk = 1'b0;
  logic reset_button_n = 1'b0;
  bit   rx0_running = 1'b1;

  always #20000 osc_clk = ~osc_clk;
  always #4001 if (rx0_running) rx0_clk = ~rx0_clk;
  always #3999 rx1_clk = ~rx1_clk;
  always #8333 usb_clk = ~usb_clk;

  logic        eth_clk, core_clk, link_clk, link_eclk;
  logic        control_rst_n, rx0_rst_n, rx1_rst_n, eth_rst_n, core_rst_n, link_rst_n, usb_rst_n, trace_rst_n;
  logic        rx0_registers_rst_n, rx1_registers_rst_n;
  logic [6:0]  in_reset, in_reset_mirror;
  logic        mac0_fifo_wr_rst_n, mac0_fifo_rd_rst_n, mac1_fifo_wr_rst_n, mac1_fifo_rd_rst_n;
  logic        bridge_usb_fifo_rst_n, bridge_core_fifo_rst_n, link_core_fifo_rst_n, link_fifo_rst_n;
  logic        trace_fifo_rst_n, trace_eth_fifo_rst_n, readback_eth_rst_n, readback_usb_rst_n, readback_trace_rst_n;
  logic        port_flush [2];
  logic        usb_reset_ready;
  logic        reg_valid = 1'b0, reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic [2:0]  reg_status;

  clock_reset #(.LOSS_CYCLES(LOSS_CYCLES), .RETURN_CYCLES(RETURN_CYCLES)) dut (.*);

  int errors = 0;

  // USB SIDE
  // Stands in for the bridge, which reports once a usb reset write has been
  // answered and sent. The report clears with the usb domain's own reset.
  bit usb_answer_sent = 1'b0;

  always @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n)
      usb_reset_ready <= 1'b0;
    else if (usb_answer_sent)
      usb_reset_ready <= 1'b1;

  task automatic fail(input string message);
    errors++;
    $display("error at %0t ns: %s", $time / 1000, message);
  endtask

  // FLUSH RULE
  // A crossing port that enters reset may leave it only after its partner
  // ports have been in reset too. The read-back path has three ports.
  logic [12:0] ports, previous = '0;
  bit   [12:0] waiting [13];

  assign ports = {readback_trace_rst_n, readback_usb_rst_n, readback_eth_rst_n, trace_eth_fifo_rst_n,
                  trace_fifo_rst_n, link_fifo_rst_n, link_core_fifo_rst_n, bridge_core_fifo_rst_n,
                  bridge_usb_fifo_rst_n, mac1_fifo_rd_rst_n, mac1_fifo_wr_rst_n, mac0_fifo_rd_rst_n,
                  mac0_fifo_wr_rst_n};

  function automatic int crossing(input int port);
    return port >= 10 ? 5 : port / 2;
  endfunction

  initial
    for (int p = 0; p < 13; p++)
      waiting[p] = '0;

  always @(ports) begin
    for (int p = 0; p < 13; p++) begin
      for (int q = 0; q < 13; q++)
        if (q != p && crossing(q) == crossing(p)) begin
          if (previous[p] && !ports[p])
            waiting[p][q] = 1'b1;
          if (!ports[q])
            waiting[p][q] = 1'b0;
        end
      if (!previous[p] && ports[p] && waiting[p] != '0)
        fail($sformatf("port %0d left reset before its partners were flushed", p));
    end
    previous = ports;
  end

  // Each port also stays in reset while its own domain is.
  always @(posedge core_clk)
    if (!core_rst_n && (mac0_fifo_rd_rst_n || mac1_fifo_rd_rst_n || bridge_core_fifo_rst_n || link_core_fifo_rst_n))
      fail("core port out of reset with the core in reset");

  always @(posedge core_clk)
    if (!trace_rst_n && (trace_fifo_rst_n || readback_trace_rst_n))
      fail("trace port out of reset with the trace in reset");

  always @(posedge eth_clk)
    if (!eth_rst_n && (trace_eth_fifo_rst_n || readback_eth_rst_n))
      fail("eth port out of reset with eth in reset");

  always @(posedge usb_clk)
    if (!usb_rst_n && (bridge_usb_fifo_rst_n || readback_usb_rst_n))
      fail("usb port out of reset with usb in reset");

  // Each crossing must be seen flushed on both sides by the domain resets
  // after power-on.
  bit [12:0] partner_flushed = '0;

  always @(ports)
    for (int p = 0; p < 13; p++)
      for (int q = 0; q < 13; q++)
        if (q != p && crossing(q) == crossing(p) && !ports[p] && !ports[q])
          partner_flushed[p] = 1'b1;

  // A lost receive clock must leave the port's registers out of reset.
  bit rx0_losing = 1'b0;

  always @(negedge rx0_registers_rst_n)
    if (rx0_losing)
      fail("lost rx0 clock reset the port's registers");

  // The edge clock must be stopped when the divider leaves reset.
  always @(negedge dut.divider_reset)
    if (!dut.eclk_stop)
      fail("divider left reset with the edge clock running");

  // REGISTERS
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output logic [2:0] status);
    @(negedge eth_clk);
    reg_valid = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = data;
    @(negedge eth_clk);
    reg_valid = 1'b0;
    while (!reg_done)
      @(negedge eth_clk);
    rdata  = reg_rdata;
    status = reg_status;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic [2:0] status);
    logic [31:0] rdata;
    logic [2:0]  got;
    access(1'b0, addr, '0, rdata, got);
    if (rdata !== value || got !== status)
      fail($sformatf("read %h gave %h status %0d, expected %h status %0d", addr, rdata, got, value, status));
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] value, input logic [2:0] status);
    logic [31:0] rdata;
    logic [2:0]  got;
    access(1'b1, addr, value, rdata, got);
    if (got !== status)
      fail($sformatf("write %h gave status %0d, expected %0d", addr, got, status));
  endtask

  task automatic wait_out_of_reset(input int limit_us);
    int waited = 0;
    while (in_reset !== 7'b0 && waited < limit_us * 125) begin
      @(posedge eth_clk);
      waited++;
    end
    if (in_reset !== 7'b0)
      fail($sformatf("domains still in reset: %b", in_reset));
  endtask

  // A domain reset alone leaves every other domain running.
  logic [6:0] domains;
  assign domains = {trace_rst_n, usb_rst_n, link_rst_n, core_rst_n, eth_rst_n, rx1_rst_n, rx0_rst_n};

  task automatic reset_alone(input int domain);
    logic [6:0] others;
    others = ~(7'b1 << domain);
    write(12'h001, 32'(1 << domain), 3'd0);
    repeat (20) @(posedge eth_clk);
    if (domains[domain] !== 1'b0)
      fail($sformatf("domain %0d not in reset", domain));
    if (domain < 2 && (domain == 0 ? rx0_registers_rst_n : rx1_registers_rst_n) !== 1'b0)
      fail($sformatf("rx%0d reset bit left the port's registers running", domain));
    expect_read(12'h002, 32'(1 << domain), 3'd0);
    repeat (200) @(posedge eth_clk);
    write(12'h001, 32'h0, 3'd0);
    fork
      begin
        repeat (400) begin
          @(posedge eth_clk);
          if ((domains & others) !== others)
            fail($sformatf("domain %0d reset took others with it: %b", domain, domains));
        end
      end
    join
    wait_out_of_reset(10);
    expect_read(12'h002, 32'h0, 3'd0);
  endtask

  initial begin
    #100000;
    reset_button_n = 1'b1;

    // POWER ON
    wait (control_rst_n === 1'b1);
    wait_out_of_reset(100);
    expect_read(12'h000, 32'h0FD3_A001, 3'd0);
    expect_read(12'h003, 32'h7, 3'd0);
    expect_read(12'h006, 32'h0, 3'd3);
    write(12'h000, 32'h1, 3'd4);
    write(12'h002, 32'h1, 3'd4);

    // EACH DOMAIN ALONE
    partner_flushed = '0;
    for (int d = 0; d < 5; d++)
      reset_alone(d);
    reset_alone(6);

    // USB RESET PULSE
    // The usb bit arms a pulse that waits for the bridge's report, resets
    // the usb domain alone for a fixed time and clears itself.
    write(12'h001, 32'h20, 3'd0);
    expect_read(12'h001, 32'h20, 3'd0);
    begin
      bit early;
      early = 1'b0;
      repeat (300) begin
        @(posedge eth_clk);
        early |= usb_rst_n !== 1'b1;
      end
      if (early)
        fail("usb domain reset before the bridge reported its answer sent");
    end

    usb_answer_sent = 1'b1;
    fork
      wait (usb_rst_n === 1'b0);
      repeat (20) @(posedge eth_clk);
    join_any
    disable fork;
    usb_answer_sent = 1'b0;
    if (usb_rst_n !== 1'b0)
      fail("usb domain not in reset after the bridge reported its answer sent");
    else begin
      realtime started;
      started = $realtime;
      fork
        begin
          while (usb_rst_n !== 1'b1) begin
            @(posedge eth_clk);
            if ((domains & 7'b1011111) !== 7'b1011111)
              fail($sformatf("usb reset took others with it: %b", domains));
          end
        end
        begin
          #4000000;
          fail("usb domain still in reset 4 us after its pulse started");
        end
      join_any
      disable fork;
      if ($realtime - started < 1000000.0)
        fail($sformatf("usb reset lasted %0.0f ns, less than its 1 us pulse", ($realtime - started) / 1000.0));
      else
        $display("clock_reset: usb reset held for %0.0f ns", ($realtime - started) / 1000.0);
    end
    wait_out_of_reset(10);
    expect_read(12'h001, 32'h0, 3'd0);
    expect_read(12'h002, 32'h0, 3'd0);
    repeat (300) @(posedge eth_clk);
    if (usb_rst_n !== 1'b1)
      fail("usb pulse repeated without a new write");

    // RECEIVE CLOCK LOSS
    rx0_losing = 1'b1;
    rx0_running = 1'b0;
    #3000000;
    if (rx0_rst_n !== 1'b0 || port_flush[0] !== 1'b1 || core_rst_n !== 1'b1)
      fail("lost rx0 clock did not hold rx0 alone in reset");
    expect_read(12'h003, 32'h5, 3'd0);
    expect_read(12'h004, 32'h1, 3'd0);

    // A core reset while rx0 is lost does not wait for rx0.
    write(12'h001, 32'h8, 3'd0);
    repeat (100) @(posedge eth_clk);
    write(12'h001, 32'h0, 3'd0);
    repeat (200) @(posedge eth_clk);
    if (core_rst_n !== 1'b1 || in_reset[3] !== 1'b0)
      fail("core stayed in reset behind a lost rx0 clock");
    if (port_flush[0] !== 1'b1)
      fail("rx0 port flush ended while rx0 is lost");

    rx0_running = 1'b1;
    #(RETURN_CYCLES * 8000 / 2);
    if (rx0_rst_n !== 1'b0)
      fail("rx0 left reset before its clock was back for the full time");
    wait_out_of_reset(30);
    repeat (20) @(posedge eth_clk);
    if (port_flush[0] !== 1'b0)
      fail("rx0 port flush stuck");
    expect_read(12'h003, 32'h7, 3'd0);
    expect_read(12'h004, 32'h1, 3'd0);
    rx0_losing = 1'b0;

    // BUTTON
    reset_button_n = 1'b0;
    #1000000;
    if (domains !== 7'b0 || control_rst_n !== 1'b0)
      fail("button did not reset every domain");
    reset_button_n = 1'b1;
    wait (control_rst_n === 1'b1);
    wait_out_of_reset(100);
    expect_read(12'h004, 32'h0, 3'd0);

    if (partner_flushed !== '1)
      fail($sformatf("crossing ports never in reset with their partner: %b", ~partner_flushed));

    if (errors == 0)
      $display("clock_reset: 1 passed, 0 failed");
    else
      $display("clock_reset: %0d errors, 0 passed, 1 failed", errors);
    $finish;
  end

  initial begin
    #20000000000;
    $display("clock_reset: timeout, 0 passed, 1 failed");
    $finish;
  end

endmodule
