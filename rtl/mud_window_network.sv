// Window network between the residual banks and the lanes. A capture loads one row of each bank into the read
// registers against the macro data pins, together with the bank order and the rotation of the request. In the
// next cycle the 16 samples are put in row order and rotated by the base delay, so that window sample j is
// ordered sample (j + r) mod 16. All 16 window samples go to the lane cluster, where each lane takes its own 8.
//
// The bank order and the rotation are registered in copies: one bank-order register for each pair of row
// positions k and k + 8 (48 mux selects), and one one-hot rotation register for each window sample (24 AND
// inputs a bit). A single pair drove about 360 mux inputs over the strip, and its buffer tree missed setup by
// 0.68 ns and the slew limit after routing (sign-off run r1). The copies carry the keep attribute, which
// synthesis holds on their flops, so that they are not merged back into one.

module mud_window_network (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         capture,
  input  logic         even_lower,
  input  logic [2:0]   rotation,
  input  logic [191:0] even_read_data,
  input  logic [191:0] odd_read_data,
  output logic [191:0] read_even_q,
  output logic [191:0] read_odd_q,
  output logic [383:0] window
);

  logic        select_clock;
  logic [23:0] ordered [16];

  // Read registers, gated per macro so that each gated clock stays within one macro's width
  for (genvar column = 0; column < 3; column++) begin : gen_column
    logic even_clock;
    logic odd_clock;

    mud_clock_gate u_even_gate (
      .clk(clk),
      .enable(capture),
      .test_enable(test_mode),
      .gated_clock(even_clock)
    );

    mud_clock_gate u_odd_gate (
      .clk(clk),
      .enable(capture),
      .test_enable(test_mode),
      .gated_clock(odd_clock)
    );

    always_ff @(posedge even_clock) begin
      read_even_q[64*column +: 64] <= even_read_data[64*column +: 64];
    end

    always_ff @(posedge odd_clock) begin
      read_odd_q[64*column +: 64] <= odd_read_data[64*column +: 64];
    end
  end

  // Bank order and rotation of the captured rows, in copies
  mud_clock_gate u_select_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(test_mode),
    .gated_clock(select_clock)
  );

  // Row order: copy k selects row positions k and k + 8
  for (genvar k = 0; k < 8; k++) begin : gen_order
    (* keep *) logic even_lower_q;

    always_ff @(posedge select_clock or negedge reset_n) begin
      if (!reset_n) begin
        even_lower_q <= 1'b1;
      end else begin
        even_lower_q <= even_lower;
      end
    end

    assign ordered[k] = even_lower_q ? read_even_q[24*k +: 24] : read_odd_q[24*k +: 24];
    assign ordered[k + 8] = even_lower_q ? read_odd_q[24*k +: 24] : read_even_q[24*k +: 24];
  end

  // Rotation: copy j selects window sample j
  for (genvar j = 0; j < 16; j++) begin : gen_sample
    (* keep *) logic [7:0] rotation_select_q;

    always_ff @(posedge select_clock or negedge reset_n) begin
      if (!reset_n) begin
        rotation_select_q <= 8'b0000_0001;
      end else begin
        rotation_select_q <= 8'b0000_0001 << rotation;
      end
    end

    always_comb begin
      window[24*j +: 24] = '0;
      for (int r = 0; r < 8; r++) begin
        window[24*j +: 24] = window[24*j +: 24] | (ordered[(j + r) % 16] & {24{rotation_select_q[r]}});
      end
    end
  end

endmodule
