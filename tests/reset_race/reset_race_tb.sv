// rst_n meeting a waiting APB write, with the request flop made to miss the reset edge
`timescale 1ns/1ps

module reset_race_tb;

  localparam real CLK_PERIOD = 8.695;
  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_PHASE = 3.3;
  localparam real TICK_DELAY = 1.0;
  localparam real RESET_LENGTH = 4.0 * PCLK_PERIOD;
  localparam int READY_LIMIT = 300;

  localparam logic [11:0] USER_MASK_ADDRESS = 12'h004;
  localparam logic [11:0] ID_ADDRESS = 12'h01C;
  localparam logic [11:0] DOPPLER_ADDRESS = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h4D55_0006;

  `include "orangite_mud_dut.svh"

  logic        pclk_tick = 1'b0;

  int errors = 0;
  int request_alone = 0;
  bit race_armed = 1'b0;
  bit race_forced = 1'b0;

  task automatic error(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  // Clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = 1'b1;
      #(TICK_DELAY);
      pclk_tick = 1'b1;
      #(PCLK_PERIOD / 2.0 - TICK_DELAY);
      pclk = 1'b0;
      pclk_tick = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // The request to the core may only be high while the APB side waits for the core
  always @(posedge pclk) begin
    if (presetn && dut.u_apb.request === 1'b1 && dut.u_apb.waiting !== 1'b1) begin
      request_alone++;
      if (request_alone <= 3) begin
        error("u_apb.request is high while u_apb.waiting is low");
      end
    end
  end

  // APB master, driving a tick after each pclk edge
  logic [31:0] read_data;
  bit          slave_error;
  bit          hung;
  int          hangs = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    string kind;
    int waits;
    kind = "read";
    if (write) begin
      kind = "write";
    end
    @(posedge pclk_tick);
    apb_addr = address;
    apb_write = write;
    apb_wdata = write ? data : 32'h0;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    @(posedge pclk_tick);
    apb_enable = 1'b1;
    waits = 0;
    hung = 1'b0;
    do begin
      @(posedge pclk_tick);
      waits++;
    end while (apb_ready !== 1'b1 && waits < READY_LIMIT);
    slave_error = apb_slverr;
    read_data = apb_rdata;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    if (apb_ready !== 1'b1) begin
      hung = 1'b1;
      hangs++;
      error($sformatf("APB %s of 0x%03h got no apb_ready in %0d pclk cycles (the core's USER_MASK holds 0x%04h)",
                      kind, address, READY_LIMIT, dut.u_apb.user_mask));
      if (hangs > 1) begin
        $display("RESET-RACE FAIL: %0d errors, the bus is hung", errors);
        $finish(0);
      end
    end
  endtask

  task automatic write_expect_ok(input logic [11:0] address, input logic [31:0] data);
    apb_access(1'b1, address, data);
    if (!hung && slave_error) begin
      error($sformatf("APB write of 0x%08h to 0x%03h completed with apb_slverr", data, address));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    apb_access(1'b0, address, 32'h0);
    if (!hung && (slave_error || read_data !== expected)) begin
      error($sformatf("APB read of 0x%03h gave 0x%08h (apb_slverr %0b), expected 0x%08h", address, read_data,
                      slave_error, expected));
    end
  endtask

  task automatic core_reset_pulse();
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
  endtask

  // At the edge where the reset clears waiting, request keeps its value for that edge, as a skewed sample of
  // rst_n in a separate request flop would. A request register then holds the forced 1 after the release.
  initial begin
    wait (presetn && rst_n);
    @(posedge race_armed);
    @(negedge dut.u_apb.waiting);
    force dut.u_apb.request = 1'b1;
    race_forced = 1'b1;
    #1.0;
    release dut.u_apb.request;
  end

  initial begin
    int waits;

    // both resets, then an ordinary write
    #(2.0 * RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge pclk_tick);
    write_expect_ok(USER_MASK_ADDRESS, 32'h0000_1234);
    read_expect(USER_MASK_ADDRESS, 32'h0000_1234);

    // the write that the reset meets: setup, access, then wait for the APB side to raise its request
    @(posedge pclk_tick);
    apb_addr = USER_MASK_ADDRESS;
    apb_write = 1'b1;
    apb_wdata = 32'h0000_BEEF;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    @(posedge pclk_tick);
    apb_enable = 1'b1;
    waits = 0;
    while (dut.u_apb.waiting !== 1'b1 && apb_ready !== 1'b1 && waits < 10) begin
      @(posedge pclk_tick);
      waits++;
    end
    if (dut.u_apb.waiting !== 1'b1 || dut.u_apb.request !== 1'b1 || apb_ready === 1'b1) begin
      error("the write to USER_MASK did not reach the waiting state");
    end

    // rst_n falls 0.1 ns ahead of the next pclk edge, before any acknowledge can return
    race_armed = 1'b1;
    #(PCLK_PERIOD - TICK_DELAY - 0.1);
    if (apb_ready === 1'b1 || dut.u_apb.waiting !== 1'b1) begin
      error("the write to USER_MASK ended before rst_n fell");
    end
    fork
      core_reset_pulse();
      begin
        waits = 0;
        do begin
          @(posedge pclk_tick);
          waits++;
        end while (apb_ready !== 1'b1 && waits < READY_LIMIT);
        if (apb_ready !== 1'b1) begin
          error($sformatf("the write that rst_n met got no apb_ready in %0d pclk cycles", READY_LIMIT));
        end else if (apb_slverr !== 1'b1) begin
          error("the write that rst_n met completed without apb_slverr");
        end
        apb_sel = 1'b0;
        apb_enable = 1'b0;
      end
    join
    if (!race_forced) begin
      error("u_apb.waiting never fell after rst_n, so the skewed request was not applied");
    end

    // the write is lost to the reset, and the bus keeps serving
    repeat (6) @(posedge pclk_tick);
    read_expect(USER_MASK_ADDRESS, 32'h0000_0000);
    read_expect(ID_ADDRESS, ID_VALUE);
    write_expect_ok(USER_MASK_ADDRESS, 32'h0000_5A5A);
    read_expect(USER_MASK_ADDRESS, 32'h0000_5A5A);
    write_expect_ok(DOPPLER_ADDRESS + 12'h00C, 32'h0000_0777);
    read_expect(DOPPLER_ADDRESS + 12'h00C, 32'h0000_0777);
    read_expect(ID_ADDRESS, ID_VALUE);

    // a second rst_n pulse in idle
    @(posedge pclk_tick);
    core_reset_pulse();
    repeat (6) @(posedge pclk_tick);
    read_expect(USER_MASK_ADDRESS, 32'h0000_0000);
    read_expect(DOPPLER_ADDRESS + 12'h00C, 32'h0000_0000);
    write_expect_ok(USER_MASK_ADDRESS, 32'h0000_00A5);
    read_expect(USER_MASK_ADDRESS, 32'h0000_00A5);
    read_expect(ID_ADDRESS, ID_VALUE);
    repeat (4) @(posedge pclk_tick);

    if (request_alone > 0) begin
      $display("u_apb.request was high without u_apb.waiting at %0d pclk edges", request_alone);
    end
    if (errors == 0) begin
      $display("RESET-RACE PASS");
    end else begin
      $display("RESET-RACE FAIL: %0d errors", errors);
    end
    $finish(0);
  end

  initial begin
    #200000.0;
    $display("RESET-RACE FAIL: watchdog at %0.1f ns", $realtime);
    $finish(0);
  end

endmodule
