// SPI master of the FLASH command checked against a mode 0 flash at its pins.
`timescale 1ps / 1ps
module flash_access_tb;

  localparam time CYCLE = 16667;        // usb_clk, 60 MHz

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       start_valid = 1'b0;
  logic [8:0] write_count = '0;
  logic [9:0] read_count = '0;
  logic       start_ready;
  logic       write_valid = 1'b0;
  logic [7:0] write_data = '0;
  logic       write_ready;
  logic       done, read_valid;
  logic [7:0] read_data;
  logic       read_ready = 1'b0;
  logic       flash_clock, flash_clock_off, flash_cs_n, flash_mosi;
  logic       flash_miso = 1'b1;

  always #(CYCLE / 2) clk = !clk;

  flash_access dut (.*);

  int errors = 0;

  task automatic error(input string text);
    $display("error at %0t ps: %s", $time, text);
    errors++;
  endtask

  // FLASH
  // Mode 0: MOSI taken on the rising clock edge, MISO changed 7 ns after the
  // falling edge, the clock low whenever select moves. MISO bytes count up
  // from the transfer's seed, one per byte slot.
  logic [7:0] mosi_bytes [$];
  logic [7:0] miso_bytes [$];
  int         bits = 0;
  logic [7:0] shift_in = '0, shift_out = '0, seed = '0;
  time        last_rise = 0, fastest = 1ms;
  time        deselected = 0;

  wire spi_clock = flash_clock && !flash_clock_off;

  always @(flash_cs_n) begin
    if (spi_clock)
      error("select moved with the clock high");
    if (!flash_cs_n) begin
      if (deselected != 0 && $time - deselected < 50000)
        error("select high for less than 50 ns");
      bits = 0;
      mosi_bytes.delete();
      miso_bytes.delete();
      shift_out = seed;
    end else begin
      deselected = $time;
    end
  end

  always @(posedge spi_clock) begin
    if (flash_cs_n)
      error("clock while the flash is deselected");
    if (last_rise != 0 && $time - last_rise < fastest && bits % 8 != 0)
      fastest = $time - last_rise;
    last_rise = $time;
    shift_in = {shift_in[6:0], flash_mosi};
    bits++;
    if (bits % 8 == 0)
      mosi_bytes.push_back(shift_in);
  end

  always @(negedge spi_clock)
    if (!flash_cs_n) begin
      automatic int bit_number = bits % 8;
      if (bit_number == 0) begin
        shift_out = shift_out + 8'd1;
        miso_bytes.push_back(shift_out);
      end
      fork
        begin
          automatic logic value = shift_out[7 - bit_number];
          #(7000);
          flash_miso = value;
        end
      join_none
    end

  // HOST SIDE
  logic [7:0] answer [$];
  time        answer_time [$];
  logic       answered;

  always @(posedge clk) begin
    if (read_valid && read_ready) begin
      answer.push_back(read_data);
      answer_time.push_back($time);
    end
    if (done)
      answered <= 1'b1;
  end

  // One FLASH transfer with the host feeding bytes and taking the answer
  // with random stalls, or with none when steady, in which case the answer
  // must leave one byte a cycle.
  task automatic transfer(input int writes, input int reads, input logic [7:0] first_seed,
                          input bit steady = 1'b0);
    logic [7:0] sent [$];
    int fed = 0;
    time started;
    for (int i = 0; i < writes; i++)
      sent.push_back(8'($urandom));
    seed = first_seed;
    answer.delete();
    answer_time.delete();
    answered = 1'b0;

    @(negedge clk);
    start_valid = 1'b1;
    write_count = 9'(writes);
    read_count  = 10'(reads);
    // Ready is looked at mid-cycle, so the rising edge after it takes the start.
    while (!start_ready)
      @(negedge clk);
    @(negedge clk);
    start_valid = 1'b0;
    started = $time;
    while (fed < writes || answer.size() < reads || !answered) begin
      write_valid = fed < writes && $urandom_range(0, 3) != 0;
      write_data  = fed < writes ? sent[fed] : 8'h00;
      read_ready  = steady || $urandom_range(0, 3) != 0;
      @(posedge clk);
      if (write_valid && write_ready)
        fed++;
      @(negedge clk);
      if ($time - started > 1ms) begin
        error($sformatf("transfer of %0d and %0d bytes not finished", writes, reads));
        break;
      end
    end
    write_valid = 1'b0;
    read_ready  = 1'b0;
    #(200000);

    // What the flash saw, and what came back.
    if (bits != 8 * (writes + reads))
      error($sformatf("%0d clocks for %0d bytes out and %0d in", bits, writes, reads));
    for (int i = 0; i < writes + reads && i < mosi_bytes.size(); i++) begin
      logic [7:0] want = i < writes ? sent[i] : 8'h00;
      if (mosi_bytes[i] != want) begin
        error($sformatf("MOSI byte %0d is 0x%02X, expected 0x%02X", i, mosi_bytes[i], want));
        break;
      end
    end
    if (answer.size() != reads)
      error($sformatf("%0d bytes answered for a read of %0d", answer.size(), reads));
    for (int i = 0; i < reads && i < answer.size(); i++)
      if (answer[i] != miso_bytes[writes + i - 1]) begin
        error($sformatf("answer byte %0d is 0x%02X, the flash sent 0x%02X", i, answer[i],
                        miso_bytes[writes + i - 1]));
        break;
      end
    if (!flash_cs_n)
      error("flash still selected after the transfer");
    // The clock toggles every CYCLE / 2, which rounds the period down.
    if (steady && reads > 1 && answer_time.size() == reads &&
        answer_time[reads - 1] - answer_time[0] != (reads - 1) * 2 * (CYCLE / 2))
      error($sformatf("%0d answer bytes took %0d cycles with the host always ready", reads,
                      (answer_time[reads - 1] - answer_time[0]) / (2 * (CYCLE / 2)) + 1));
  endtask

  // TEST
  initial begin
    #(5 * CYCLE);
    @(negedge clk);
    rst_n = 1'b1;
    if (!flash_cs_n)
      error("flash selected after reset");

    transfer(1, 3, 8'h10);          // read ID
    transfer(1, 0, 8'h20);          // write enable
    transfer(4, 16, 8'h30);         // read
    transfer(1, 1, 8'h40);          // read status
    transfer(260, 0, 8'h50);        // page program, the largest write
    transfer(4, 512, 8'h60);        // the largest read
    transfer(4, 256, 8'h68, 1'b1);  // a page read at full rate
    if (fastest < 33000)
      error($sformatf("SPI clock period %0t ps, faster than 30 MHz", fastest));

    // Reset in mid-transfer: deselected at once, and the first start after
    // the reset is served.
    fork
      transfer(4, 64, 8'h70);
      begin
        #(3000000);
        rst_n = 1'b0;
        #(CYCLE);
        if (!flash_cs_n)
          error("flash still selected in reset");
        @(negedge clk);
        rst_n = 1'b1;
      end
    join_any
    disable fork;
    start_valid = 1'b0;
    write_valid = 1'b0;
    read_ready  = 1'b0;
    @(negedge clk);
    transfer(1, 3, 8'h80);

    if (errors == 0)
      $display("flash_access: 1 passed, 0 failed");
    else
      $display("flash_access: 0 passed, 1 failed, %0d errors", errors);
    $finish;
  end

  initial begin
    #(20ms);
    error("time-out");
    $display("flash_access: 0 passed, 1 failed");
    $finish;
  end

endmodule
