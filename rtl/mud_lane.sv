// Correlator lane for one delay hypothesis. Each of the lane's 8 samples is signed by its chip as it enters the
// lane input register, with the tags of its group, and the adder tree sum is registered. A lane that is late in
// the pass takes the other half of the window, which holds its previous group, and signs it with the previous
// cycle's chips, kept in a copy of its own, so every choice is made ahead of the input register. The coherent
// accumulator adds the 8 tree sums of a block in a single-cycle loop, and the |I| + |Q| of each block is summed
// into the pass energy, which is presented with a one-cycle pulse.

module mud_lane (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               test_mode,
  input  logic               enable,
  input  logic [191:0]       window,
  input  logic [191:0]       late_window,
  input  logic               valid,
  input  logic               late_capture,
  input  logic               late_next,
  input  logic               block_first,
  input  logic               block_last,
  input  logic               pass_first,
  input  logic               pass_last,
  input  logic               previous_block_first,
  input  logic               previous_block_last,
  input  logic               previous_pass_first,
  input  logic               previous_pass_last,
  input  logic [3:0]         chips,
  output logic signed [15:0] tree_i,
  output logic signed [15:0] tree_q,
  output logic               tree_valid,
  output logic [23:0]        energy,
  output logic               energy_valid
);

  logic               control_clock;
  logic               window_clock;
  logic               tree_clock;
  logic               coherent_clock;
  logic               late_clock;
  logic               magnitude_clock;
  logic               energy_sum_clock;
  logic               energy_clock;

  logic               late;
  logic [7:0]         late_sample;
  logic               running;
  logic               taken;
  logic               window_load;
  logic               tree_load;
  logic               coherent_load;
  logic               magnitude_load;
  logic               energy_sum_load;
  logic               energy_load;

  logic [3:0]         previous_chips;
  logic [3:0]         lane_chips;
  logic [3:0]         lane_negate_count;
  logic               window_valid_q;
  logic [191:0]       window_q;
  logic [3:0]         negate_count;
  logic               window_block_first_q;
  logic               window_block_last_q;
  logic               window_pass_first_q;
  logic               window_pass_last_q;

  logic signed [11:0] term_i [8];
  logic signed [11:0] term_q [8];
  logic signed [12:0] pair_i [4];
  logic signed [12:0] pair_q [4];
  logic signed [13:0] quad_i [2];
  logic signed [13:0] quad_q [2];
  logic signed [15:0] tree_sum_i;
  logic signed [15:0] tree_sum_q;
  logic               tree_block_first_q;
  logic               tree_block_last_q;
  logic               tree_pass_first_q;
  logic               tree_pass_last_q;

  logic signed [19:0] coherent_i;
  logic signed [19:0] coherent_q;
  logic               block_done_q;
  logic               block_pass_first_q;
  logic               block_pass_last_q;

  logic [19:0]        inverted_i;
  logic [19:0]        inverted_q;
  logic [20:0]        magnitude;
  logic               magnitude_valid;
  logic [20:0]        magnitude_q;
  logic               magnitude_pass_first_q;
  logic               magnitude_pass_last_q;
  logic [23:0]        energy_sum;
  logic [23:0]        energy_next;

  // A lane finishes the work in its pipeline after enable falls, then its clocks stop. A late lane skips the
  // first cycle of a pass, and an on-time lane the extra last cycle.
  assign running = enable | window_valid_q | tree_valid | block_done_q | magnitude_valid | energy_valid;
  assign taken = late ? ~pass_first : ~previous_pass_last;
  assign window_load = enable & valid & taken;
  assign tree_load = window_valid_q;
  assign coherent_load = tree_valid;
  assign magnitude_load = block_done_q;
  assign energy_sum_load = magnitude_valid;
  assign energy_load = magnitude_valid & magnitude_pass_last_q;

  // Valid pipeline
  mud_clock_gate u_control_gate (
    .clk(clk),
    .enable(running),
    .test_enable(test_mode),
    .gated_clock(control_clock)
  );

  always_ff @(posedge control_clock or negedge reset_n) begin
    if (!reset_n) begin
      window_valid_q <= 1'b0;
      tree_valid <= 1'b0;
      block_done_q <= 1'b0;
      magnitude_valid <= 1'b0;
      energy_valid <= 1'b0;
    end else begin
      window_valid_q <= window_load;
      tree_valid <= window_valid_q;
      block_done_q <= tree_valid & tree_block_last_q;
      magnitude_valid <= block_done_q;
      energy_valid <= magnitude_valid & magnitude_pass_last_q;
    end
  end

  // Late flag of the row pair, in copies. The flag of the pair in the window network is taken when the pair is
  // captured, and one copy for each sample and one for the control keep each flip-flop to about 24 selects.
  // A single flag drove about 300 selects from the scheduler, across the strip.
  mud_clock_gate u_late_gate (
    .clk(clk),
    .enable(late_capture),
    .test_enable(test_mode),
    .gated_clock(late_clock)
  );

  for (genvar k = 0; k < 8; k++) begin : gen_late
    (* keep *) logic late_q;

    always_ff @(posedge late_clock) begin
      late_q <= late_next;
    end

    assign late_sample[k] = late_q;
  end

  (* keep *) logic late_control_q;

  always_ff @(posedge late_clock) begin
    late_control_q <= late_next;
  end

  assign late = late_control_q;

  // Previous cycle's chips. Search reads run back to back, so in every cycle that a late lane takes a window,
  // the cycle before it carried a read of the same search.
  always_ff @(posedge control_clock) begin
    previous_chips <= chips;
  end

  // Chips of the group taken
  assign lane_chips = late ? previous_chips : chips;

  always_comb begin
    lane_negate_count = '0;
    for (int k = 0; k < 8; k++) begin
      lane_negate_count = lane_negate_count + 4'(lane_chips[k / 2]);
    end
  end

  // Lane input register. A sample is inverted for a negative chip on its way in, which keeps the sign select
  // and its fan-out out of the adder tree's path, the slowest lane path once placed.
  mud_clock_gate u_window_gate (
    .clk(clk),
    .enable(window_load),
    .test_enable(test_mode),
    .gated_clock(window_clock)
  );

  always_ff @(posedge window_clock) begin
    for (int k = 0; k < 8; k++) begin
      window_q[24*k +: 24] <= (late_sample[k] ? late_window[24*k +: 24] : window[24*k +: 24])
                              ^ {24{lane_chips[k / 2]}};
    end
    negate_count <= lane_negate_count;
    window_block_first_q <= late ? previous_block_first : block_first;
    window_block_last_q <= late ? previous_block_last : block_last;
    window_pass_first_q <= late ? previous_pass_first : pass_first;
    window_pass_last_q <= late ? previous_pass_last : pass_last;
  end

  for (genvar k = 0; k < 8; k++) begin : gen_term
    assign term_i[k] = window_q[24*k + 12 +: 12];
    assign term_q[k] = window_q[24*k +: 12];
  end

  // Adder tree. A negated sample is its inversion plus one. The ones are counted ahead of the input register and
  // added at the last level, and the tree is written out level by level so that synthesis keeps it balanced.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pair_i[k] = 13'(term_i[2*k]) + 13'(term_i[2*k + 1]);
      pair_q[k] = 13'(term_q[2*k]) + 13'(term_q[2*k + 1]);
    end
    for (int k = 0; k < 2; k++) begin
      quad_i[k] = 14'(pair_i[2*k]) + 14'(pair_i[2*k + 1]);
      quad_q[k] = 14'(pair_q[2*k]) + 14'(pair_q[2*k + 1]);
    end
    tree_sum_i = 16'(quad_i[0]) + 16'(quad_i[1]) + 16'(negate_count);
    tree_sum_q = 16'(quad_q[0]) + 16'(quad_q[1]) + 16'(negate_count);
  end

  mud_clock_gate u_tree_gate (
    .clk(clk),
    .enable(tree_load),
    .test_enable(test_mode),
    .gated_clock(tree_clock)
  );

  always_ff @(posedge tree_clock) begin
    tree_i <= tree_sum_i;
    tree_q <= tree_sum_q;
    tree_block_first_q <= window_block_first_q;
    tree_block_last_q <= window_block_last_q;
    tree_pass_first_q <= window_pass_first_q;
    tree_pass_last_q <= window_pass_last_q;
  end

  // Coherent accumulate
  mud_clock_gate u_coherent_gate (
    .clk(clk),
    .enable(coherent_load),
    .test_enable(test_mode),
    .gated_clock(coherent_clock)
  );

  always_ff @(posedge coherent_clock) begin
    coherent_i <= (tree_block_first_q ? 20'sd0 : coherent_i) + 20'(tree_i);
    coherent_q <= (tree_block_first_q ? 20'sd0 : coherent_q) + 20'(tree_q);
    block_pass_first_q <= tree_block_first_q ? tree_pass_first_q : block_pass_first_q;
    block_pass_last_q <= tree_pass_last_q;
  end

  // Non-coherent sum. |a| is taken as the inversion of a negative a plus one, as in the adder tree.
  assign inverted_i = coherent_i ^ {20{coherent_i[19]}};
  assign inverted_q = coherent_q ^ {20{coherent_q[19]}};
  assign magnitude = 21'(inverted_i) + 21'(inverted_q) + 21'(coherent_i[19]) + 21'(coherent_q[19]);

  mud_clock_gate u_magnitude_gate (
    .clk(clk),
    .enable(magnitude_load),
    .test_enable(test_mode),
    .gated_clock(magnitude_clock)
  );

  always_ff @(posedge magnitude_clock) begin
    magnitude_q <= magnitude;
    magnitude_pass_first_q <= block_pass_first_q;
    magnitude_pass_last_q <= block_pass_last_q;
  end

  assign energy_next = (magnitude_pass_first_q ? 24'd0 : energy_sum) + 24'(magnitude_q);

  mud_clock_gate u_energy_sum_gate (
    .clk(clk),
    .enable(energy_sum_load),
    .test_enable(test_mode),
    .gated_clock(energy_sum_clock)
  );

  always_ff @(posedge energy_sum_clock) begin
    energy_sum <= energy_next;
  end

  mud_clock_gate u_energy_gate (
    .clk(clk),
    .enable(energy_load),
    .test_enable(test_mode),
    .gated_clock(energy_clock)
  );

  always_ff @(posedge energy_clock) begin
    energy <= energy_next;
  end

endmodule
