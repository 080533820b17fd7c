// Four-state check: no control output of orangite_mud is unknown once both resets have acted
`timescale 1ns/1ps

module reset_x_tb;

  `include "orangite_mud_dut.svh"

  integer unknown = 0;
  integer checked = 0;

  always #4.3475 clk = ~clk;
  always #10.0 pclk = ~pclk;

  // Control outputs after reset
  task automatic check_outputs(input string where);
    checked = checked + 1;
    if ((^{smp_ready, sym_valid, apb_ready, apb_slverr, apb_irq, scan_out}) === 1'bx) begin
      unknown = unknown + 1;
      $display("UNKNOWN %s at %0t: smp_ready %b sym_valid %b apb_ready %b apb_slverr %b apb_irq %b scan_out %b",
               where, $time, smp_ready, sym_valid, apb_ready, apb_slverr, apb_irq, scan_out);
    end
  endtask

  // One APB read of CTRL, so that the handshake runs once from its reset state
  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    apb_addr <= address;
    apb_sel <= 1'b1;
    apb_write <= 1'b0;
    @(posedge pclk);
    apb_enable <= 1'b1;
    do begin
      @(posedge pclk);
      check_outputs("during an APB read");
    end while (apb_ready !== 1'b1);
    if ((^{apb_rdata, apb_slverr}) === 1'bx) begin
      unknown = unknown + 1;
      $display("UNKNOWN read data %h error %b at %0t", apb_rdata, apb_slverr, $time);
    end
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
  endtask

  initial begin
    #100.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);
    repeat (200) begin
      @(posedge clk);
      check_outputs("after reset");
    end
    apb_read(12'h000);
    apb_read(12'h01C);
    repeat (50) begin
      @(posedge clk);
      check_outputs("after the reads");
    end
    if (unknown == 0 && checked > 250) begin
      $display("FOUR-STATE PASS: %0d checks, no unknown control output", checked);
    end else begin
      $display("FOUR-STATE FAIL: %0d of %0d checks saw an unknown control output", unknown, checked);
    end
    $finish;
  end

  initial begin
    #50000.0;
    $display("FOUR-STATE FAIL: watchdog");
    $finish;
  end

endmodule
