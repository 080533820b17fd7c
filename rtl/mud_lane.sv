// Correlator lane for one delay hypothesis. The lane input register takes the lane's 8 samples with their tags,
// the chips that come with them set each sample's sign, and the adder tree sum is registered. The coherent
// accumulator adds the 8 tree sums of a block in a single-cycle loop. At the end of each block its |I| + |Q|
// is added to the pass energy, which is presented with a one-cycle pulse after the pass's last block.

module mud_lane (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               test_mode,
  input  logic               enable,
  input  logic [191:0]       window,
  input  logic               valid,
  input  logic               block_first,
  input  logic               block_last,
  input  logic               pass_first,
  input  logic               pass_last,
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
  logic               energy_sum_clock;
  logic               energy_clock;

  logic               running;
  logic               window_load;
  logic               tree_load;
  logic               coherent_load;
  logic               energy_sum_load;
  logic               energy_load;

  logic               window_valid_q;
  logic [191:0]       window_q;
  logic [3:0]         chips_q;
  logic               window_block_first_q;
  logic               window_block_last_q;
  logic               window_pass_first_q;
  logic               window_pass_last_q;

  logic [7:0]         negate;
  logic signed [11:0] term_i [8];
  logic signed [11:0] term_q [8];
  logic signed [12:0] pair_i [4];
  logic signed [12:0] pair_q [4];
  logic signed [13:0] quad_i [2];
  logic signed [13:0] quad_q [2];
  logic [3:0]         negate_count;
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
  logic [23:0]        energy_sum;
  logic [23:0]        energy_next;

  // A lane finishes the work in its pipeline after enable falls, then its clocks stop
  assign running = enable | window_valid_q | tree_valid | block_done_q | energy_valid;
  assign window_load = enable & valid;
  assign tree_load = window_valid_q;
  assign coherent_load = tree_valid;
  assign energy_sum_load = block_done_q;
  assign energy_load = block_done_q & block_pass_last_q;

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
      energy_valid <= 1'b0;
    end else begin
      window_valid_q <= window_load;
      tree_valid <= window_valid_q;
      block_done_q <= tree_valid & tree_block_last_q;
      energy_valid <= block_done_q & block_pass_last_q;
    end
  end

  // Lane input register
  mud_clock_gate u_window_gate (
    .clk(clk),
    .enable(window_load),
    .test_enable(test_mode),
    .gated_clock(window_clock)
  );

  always_ff @(posedge window_clock) begin
    window_q <= window;
    chips_q <= chips;
    window_block_first_q <= block_first;
    window_block_last_q <= block_last;
    window_pass_first_q <= pass_first;
    window_pass_last_q <= pass_last;
  end

  // Code sign select
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      negate[k] = chips_q[k / 2];
      term_i[k] = window_q[24*k + 12 +: 12] ^ {12{negate[k]}};
      term_q[k] = window_q[24*k +: 12] ^ {12{negate[k]}};
    end
  end

  // Adder tree. A negated sample is its inversion plus one. The eight ones are counted and added at the last
  // level, and the tree is written out level by level so that synthesis keeps it balanced.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pair_i[k] = 13'(term_i[2*k]) + 13'(term_i[2*k + 1]);
      pair_q[k] = 13'(term_q[2*k]) + 13'(term_q[2*k + 1]);
    end
    for (int k = 0; k < 2; k++) begin
      quad_i[k] = 14'(pair_i[2*k]) + 14'(pair_i[2*k + 1]);
      quad_q[k] = 14'(pair_q[2*k]) + 14'(pair_q[2*k + 1]);
    end
    negate_count = '0;
    for (int k = 0; k < 8; k++) begin
      negate_count = negate_count + 4'(negate[k]);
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
  assign energy_next = (block_pass_first_q ? 24'd0 : energy_sum) + 24'(magnitude);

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
