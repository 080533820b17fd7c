// Sample writer. It packs four beats of the stream into one 8-sample row and requests the row's write to its bank
// in the next cycle, rows alternating between the even and odd banks. After a start it takes and drops beats
// until one carries smp_first, which becomes beat 0. A later smp_first restarts the load at its beat and is
// reported, and the 4,096th beat after the first ends the load.

module mud_sample_writer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         start,
  input  logic         smp_valid,
  input  logic         smp_first,
  input  logic [47:0]  smp_data,
  output logic         smp_ready,
  output logic         first_transfer,
  output logic         last_transfer,
  output logic         restart,
  output logic         write_valid,
  output logic         write_odd,
  output logic [8:0]   write_address,
  output wire  [191:0] write_data
);

  logic        row_clock;
  logic        beat_clock;
  logic        transfer;
  logic        hunting;
  logic [11:0] beat;
  logic        beat_last;
  logic [1:0]  slot;
  logic        store;
  logic        row_complete;

  assign transfer = smp_valid & smp_ready;
  assign first_transfer = transfer & smp_first;
  assign store = transfer & (smp_first | ~hunting);
  assign slot = smp_first ? 2'd0 : beat[1:0];
  assign row_complete = store & (slot == 2'd3);
  assign last_transfer = store & ~smp_first & beat_last;

  // Load control
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      smp_ready <= 1'b0;
      hunting <= 1'b1;
      restart <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      restart <= first_transfer & ~hunting;
      write_valid <= row_complete;

      if (start) begin
        smp_ready <= 1'b1;
        hunting <= 1'b1;
      end else if (last_transfer) begin
        smp_ready <= 1'b0;
      end

      if (first_transfer) begin
        hunting <= 1'b0;
      end
    end
  end

  // Beat count of the frame
  mud_clock_gate u_beat_gate (
    .clk(clk),
    .enable(store),
    .test_enable(test_mode),
    .gated_clock(beat_clock)
  );

  always_ff @(posedge beat_clock or negedge reset_n) begin
    if (!reset_n) begin
      beat <= '0;
      beat_last <= 1'b0;
    end else if (smp_first) begin
      beat <= 12'd1;
      beat_last <= 1'b0;
    end else begin
      beat <= beat + 12'd1;
      beat_last <= beat == 12'd4094;
    end
  end

  // Row address
  mud_clock_gate u_row_gate (
    .clk(clk),
    .enable(row_complete),
    .test_enable(test_mode),
    .gated_clock(row_clock)
  );

  always_ff @(posedge row_clock) begin
    write_odd <= beat[2];
    write_address <= beat[11:3];
  end

  // Row register, one slot a beat
  for (genvar i = 0; i < 4; i++) begin : gen_slot
    logic        slot_write;
    logic        slot_clock;
    logic [47:0] beat_data;

    assign slot_write = store & (slot == 2'(i));

    mud_clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_write),
      .test_enable(test_mode),
      .gated_clock(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      beat_data <= smp_data;
    end

    assign write_data[48*i +: 48] = beat_data;
  end

endmodule
