// Regenerator. For one path at a time it reads the residual a row a cycle and writes each row back five cycles
// after its read edge. The term of each group is the path gain times the group's phasor, which we take from a
// local copy of the NCO output. A row takes the term of its own group, and its first r = delay mod 8 samples take
// the previous group's. Each sample adds its term, subtracts it or is left alone, by its chip, its symbol's
// decision and whether it lies in the path.

module mud_regenerator (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               test_mode,
  input  logic               enable,
  input  logic               pass_start,
  input  logic [23:0]        path_gain,
  input  logic [2:0]         path_offset,
  input  logic signed [11:0] cosine,
  input  logic signed [11:0] sine,
  input  logic               row_valid,
  input  logic [9:0]         row,
  input  logic [9:0]         group,
  input  logic [3:0]         chips,
  input  logic [14:0]        decisions,
  input  logic [191:0]       read_even_q,
  input  logic [191:0]       read_odd_q,
  input  logic               read_even,
  input  logic               read_odd,
  input  logic [8:0]         read_even_address,
  input  logic [8:0]         read_odd_address,
  output logic               write_valid,
  output logic               write_odd,
  output logic [8:0]         write_address,
  output logic [191:0]       write_data
);

  localparam int PATH_GROUPS = 960;
  localparam int HAZARD_DEPTH = 5;

  logic               path_clock;
  logic               select_clock;
  logic               term_clock;
  logic               contribution_clock;
  logic               subtract_clock;

  // Path
  logic signed [11:0] gain_i;
  logic signed [11:0] gain_q;
  logic [2:0]         offset;
  logic               select_load;
  logic [7:0]         previous_select;
  logic [7:0][1:0]    chip_select;

  // Term pipeline
  logic signed [11:0] cosine_q;
  logic signed [11:0] sine_q;
  logic signed [17:0] i_cosine_high;
  logic signed [17:0] i_cosine_low;
  logic signed [17:0] q_sine_high;
  logic signed [17:0] q_sine_low;
  logic signed [17:0] i_sine_high;
  logic signed [17:0] i_sine_low;
  logic signed [17:0] q_cosine_high;
  logic signed [17:0] q_cosine_low;
  logic signed [24:0] wide_i;
  logic signed [24:0] wide_q;
  logic signed [11:0] term_i;
  logic signed [11:0] term_q;

  // Contribution register
  logic [15:0]        decision_of_group;
  logic               current_in_path;
  logic               previous_in_path;
  logic               current_decision;
  logic               previous_decision;
  logic [7:0]         active;
  logic [7:0]         add;
  logic               contribution_valid;
  logic [9:0]         contribution_row;
  logic [23:0]        term_current;
  logic [23:0]        term_previous;
  logic [3:0]         chips_current;
  logic [3:0]         chips_previous;
  logic [7:0]         contribution_active;
  logic [7:0]         contribution_add;

  // Subtract register
  logic [191:0]       samples;
  logic [191:0]       result;

  // Hazard checks
  logic [HAZARD_DEPTH-1:0]      hazard_valid;
  logic [HAZARD_DEPTH-1:0]      hazard_odd;
  logic [HAZARD_DEPTH-1:0][8:0] hazard_address;

  // Path gain and sample selects
  mud_clock_gate u_path_gate (
    .clk(clk),
    .enable(enable & pass_start),
    .test_enable(test_mode),
    .gated_clock(path_clock)
  );

  always_ff @(posedge path_clock) begin
    gain_i <= path_gain[11:0];
    gain_q <= path_gain[23:12];
    offset <= path_offset;
  end

  // The selects are decoded a cycle after the start, from the offset's own register, because the channel
  // estimate arrives late in its cycle. They are ready three cycles before the first row of the pass needs them.
  mud_clock_gate u_select_gate (
    .clk(clk),
    .enable(select_load),
    .test_enable(test_mode),
    .gated_clock(select_clock)
  );

  always_ff @(posedge select_clock) begin
    for (int k = 0; k < 8; k++) begin
      previous_select[k] <= 3'(k) < offset;
      chip_select[k] <= 2'((3'(k) - offset) >> 1);
    end
  end

  // Group term
  mud_clock_gate u_term_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_mode),
    .gated_clock(term_clock)
  );

  // The phasor is copied next to the multipliers, so that the wire from the NCO does not lie in front of them.
  // The copy costs no cycle, because the term is rounded and saturated straight into the contribution register.
  // Each product is split into half products by the upper phasor bits (signed) and the lower six (unsigned).
  always_ff @(posedge term_clock) begin
    cosine_q <= cosine;
    sine_q <= sine;
    i_cosine_high <= gain_i * signed'(cosine_q[11:6]);
    i_cosine_low <= gain_i * signed'({1'b0, cosine_q[5:0]});
    q_sine_high <= gain_q * signed'(sine_q[11:6]);
    q_sine_low <= gain_q * signed'({1'b0, sine_q[5:0]});
    i_sine_high <= gain_i * signed'(sine_q[11:6]);
    i_sine_low <= gain_i * signed'({1'b0, sine_q[5:0]});
    q_cosine_high <= gain_q * signed'(cosine_q[11:6]);
    q_cosine_low <= gain_q * signed'({1'b0, cosine_q[5:0]});
    chips_current <= chips;
  end

  // Rounded and saturated term
  assign wide_i = (25'(i_cosine_high) <<< 6) + 25'(i_cosine_low) - (25'(q_sine_high) <<< 6) - 25'(q_sine_low)
                + 25'sd1024;
  assign wide_q = (25'(i_sine_high) <<< 6) + 25'(i_sine_low) + (25'(q_cosine_high) <<< 6) + 25'(q_cosine_low)
                + 25'sd1024;
  assign term_i = saturate_12(16'(wide_i >>> 11));
  assign term_q = saturate_12(16'(wide_q >>> 11));

  // Sample operations
  assign decision_of_group = {1'b0, decisions};
  assign current_in_path = group < 10'(PATH_GROUPS);
  assign previous_in_path = group != 10'd0;
  assign current_decision = decision_of_group[group[9:6]];
  assign previous_decision = decision_of_group[4'((group - 10'd1) >> 6)];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (previous_select[k]) begin
        active[k] = previous_in_path;
        add[k] = chips_previous[chip_select[k]] ^ previous_decision;
      end else begin
        active[k] = current_in_path;
        add[k] = chips_current[chip_select[k]] ^ current_decision;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      select_load <= 1'b0;
      contribution_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      select_load <= enable & pass_start;
      contribution_valid <= enable & row_valid;
      write_valid <= contribution_valid;
    end
  end

  mud_clock_gate u_contribution_gate (
    .clk(clk),
    .enable(enable & row_valid),
    .test_enable(test_mode),
    .gated_clock(contribution_clock)
  );

  always_ff @(posedge contribution_clock) begin
    contribution_row <= row;
    term_current <= {term_i, term_q};
    term_previous <= term_current;
    chips_previous <= chips_current;
    contribution_active <= active;
    contribution_add <= add;
  end

  // Subtract and saturate into the write-back request. The row is taken from its read register a cycle after
  // the contribution, which holds it still, because its bank is read again only every other cycle. Each sample
  // has its own copy of the bank select, kept apart in synthesis, so that one flip-flop drives 24 mux inputs
  // and not 192.
  for (genvar k = 0; k < 8; k++) begin : gen_bank_select
    (* keep *) logic odd_q;

    always_ff @(posedge contribution_clock) begin
      odd_q <= row[0];
    end

    assign samples[24*k +: 24] = odd_q ? read_odd_q[24*k +: 24] : read_even_q[24*k +: 24];
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic signed [15:0] sample_i;
      logic signed [15:0] sample_q;
      logic signed [15:0] operand_i;
      logic signed [15:0] operand_q;
      logic signed [15:0] carry;
      sample_i = 16'(signed'(samples[24*k + 12 +: 12]));
      sample_q = 16'(signed'(samples[24*k +: 12]));
      operand_i = 16'(signed'(previous_select[k] ? term_previous[23:12] : term_current[23:12]));
      operand_q = 16'(signed'(previous_select[k] ? term_previous[11:0] : term_current[11:0]));
      carry = 16'(!contribution_add[k]);
      if (!contribution_add[k]) begin
        operand_i = ~operand_i;
        operand_q = ~operand_q;
      end
      if (contribution_active[k]) begin
        result[24*k + 12 +: 12] = saturate_12(sample_i + operand_i + carry);
        result[24*k +: 12] = saturate_12(sample_q + operand_q + carry);
      end else begin
        result[24*k +: 24] = samples[24*k +: 24];
      end
    end
  end

  mud_clock_gate u_subtract_gate (
    .clk(clk),
    .enable(contribution_valid),
    .test_enable(test_mode),
    .gated_clock(subtract_clock)
  );

  always_ff @(posedge subtract_clock) begin
    write_odd <= contribution_row[0];
    write_address <= contribution_row[9:1];
    write_data <= result;
  end

  // In-flight rows
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      hazard_valid <= '0;
      hazard_odd <= '0;
      hazard_address <= '0;
    end else begin
      hazard_valid <= {hazard_valid[HAZARD_DEPTH-2:0], enable & (read_even | read_odd)};
      hazard_odd <= {hazard_odd[HAZARD_DEPTH-2:0], read_odd};
      hazard_address <= {hazard_address[HAZARD_DEPTH-2:0], read_odd ? read_odd_address : read_even_address};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      for (int i = 0; i < HAZARD_DEPTH; i++) begin
        assert (!(hazard_valid[i] && !hazard_odd[i] && read_even && read_even_address == hazard_address[i]))
          else $error("even bank row %0d read while its write is in flight", hazard_address[i]);
        assert (!(hazard_valid[i] && hazard_odd[i] && read_odd && read_odd_address == hazard_address[i]))
          else $error("odd bank row %0d read while its write is in flight", hazard_address[i]);
      end
      assert (!(write_valid && (write_odd ? read_odd : read_even)))
        else $error("bank read and written in one cycle");
    end
  end

  function automatic logic signed [11:0] saturate_12(input logic signed [15:0] value);
    if (value > 16'sd2047) begin
      return 12'sd2047;
    end
    if (value < -16'sd2048) begin
      return -12'sd2048;
    end
    return 12'(value);
  endfunction

endmodule
