// Combiner. During a combining pass it derotates lane 0's tree sum of each group by the NCO phasor and sums the
// 64 groups of each symbol. The pilot's sum gives the path gain, and each symbol sum is weighted by the gain and
// added into the user's Z sums, which circulate in a ring of 15 registers so that the sum of a symbol is at the
// head when the symbol ends. After the fourth path the emitter scales, rounds and saturates each Z sum to a soft
// symbol and offers it on the symbol port, and the signs of the Z sums are kept as the decisions.

module mud_combiner (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               test_mode,
  input  logic               enable,
  input  logic               pass_start,
  input  logic               first_path,
  input  logic signed [15:0] tree_i,
  input  logic signed [15:0] tree_q,
  input  logic               tree_valid,
  input  logic signed [11:0] cosine,
  input  logic signed [11:0] sine,
  output logic               gain_write,
  output logic [23:0]        gain,
  output logic               pass_done,
  input  logic               emit_start,
  input  logic [3:0]         emit_user,
  output logic               emit_done,
  output logic [14:0]        decisions,
  output logic               sym_valid,
  output logic [7:0]         sym_data,
  output logic [3:0]         sym_user,
  output logic [3:0]         sym_index,
  input  logic               sym_ready
);

  typedef enum logic [2:0] {
    EMIT_IDLE,
    EMIT_SCALE,
    EMIT_SHIFT,
    EMIT_ROUND,
    EMIT_WAIT,
    EMIT_ROTATE
  } emit_state_t;

  logic               control_clock;
  logic               input_clock;
  logic               product_clock;
  logic               partial_clock;
  logic               derotate_clock;
  logic               symbol_clock;
  logic               hold_clock;
  logic               gain_clock;
  logic               factor_clock;
  logic               weighted_clock;
  logic               weighted_sum_clock;
  logic               accumulate_clock;
  logic               ring_clock;
  logic               scale_clock;
  logic               shift_clock;
  logic               output_clock;
  logic               decision_clock;

  // Derotation pipeline
  logic               accept;
  logic               input_valid;
  logic               product_valid;
  logic               partial_valid;
  logic               derotate_valid;
  logic signed [21:0] i_cosine_high;
  logic signed [21:0] i_cosine_low;
  logic signed [21:0] q_sine_high;
  logic signed [21:0] q_sine_low;
  logic signed [21:0] q_cosine_high;
  logic signed [21:0] q_cosine_low;
  logic signed [21:0] i_sine_high;
  logic signed [21:0] i_sine_low;
  logic signed [28:0] i_cosine_sum;
  logic signed [28:0] q_sine_sum;
  logic signed [28:0] q_cosine_sum;
  logic signed [28:0] i_sine_sum;
  logic signed [28:0] wide_i;
  logic signed [28:0] wide_q;
  logic signed [11:0] derotated_i;
  logic signed [11:0] derotated_q;

  // Symbol sums
  logic [9:0]         group;
  logic               symbol_last;
  logic signed [17:0] symbol_i;
  logic signed [17:0] symbol_q;
  logic signed [17:0] symbol_next_i;
  logic signed [17:0] symbol_next_q;
  logic signed [17:0] hold_i;
  logic signed [17:0] hold_q;
  logic [3:0]         hold_symbol;

  // Z update
  logic               first_path_q;
  logic               update_gain;
  logic               update_factor;
  logic               update_i;
  logic               update_q;
  logic               update_add;
  logic               update_last;
  logic               update_rotate;
  logic signed [17:0] rounded_i;
  logic signed [17:0] rounded_q;
  logic signed [11:0] gain_i;
  logic signed [11:0] gain_q;
  logic signed [17:0] factor_y;
  logic signed [11:0] factor_gain;
  logic signed [23:0] weighted_high;
  logic signed [23:0] weighted_low;
  logic signed [33:0] weighted_sum;
  logic signed [33:0] accumulator;
  logic [14:0][33:0]  ring;
  logic signed [33:0] ring_head;
  logic signed [33:0] ring_tail;
  logic               ring_rotate;

  // Emitter
  emit_state_t        emit_state;
  logic [3:0]         emit_index;
  logic [3:0]         emit_user_q;
  logic [5:0]         pilot_bits;
  logic [14:0]        signs;
  logic [4:0]         shift;
  logic [4:0]         shift_next;
  logic signed [33:0] scaled;
  logic signed [33:0] rounded;
  logic [7:0]         soft_value;

  // Control registers
  mud_clock_gate u_control_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_mode),
    .gated_clock(control_clock)
  );

  assign accept = enable & tree_valid;

  always_ff @(posedge control_clock or negedge reset_n) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      product_valid <= 1'b0;
      partial_valid <= 1'b0;
      derotate_valid <= 1'b0;
      group <= '0;
      first_path_q <= 1'b0;
      update_gain <= 1'b0;
      update_factor <= 1'b0;
      update_i <= 1'b0;
      update_q <= 1'b0;
      update_add <= 1'b0;
      update_last <= 1'b0;
      update_rotate <= 1'b0;
      gain_write <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      input_valid <= accept;
      product_valid <= input_valid;
      partial_valid <= product_valid;
      derotate_valid <= partial_valid;
      update_gain <= derotate_valid & symbol_last;
      update_factor <= update_gain;
      update_i <= update_factor;
      update_q <= update_i;
      update_add <= update_q;
      update_last <= update_add;
      update_rotate <= update_last;
      gain_write <= update_gain & (hold_symbol == 4'd0);
      pass_done <= update_rotate & (hold_symbol == 4'd14);

      if (pass_start) begin
        group <= '0;
        first_path_q <= first_path;
      end else if (derotate_valid) begin
        group <= group + 10'd1;
      end
    end
  end

  // Input registers
  mud_clock_gate u_input_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(test_mode),
    .gated_clock(input_clock)
  );

  // Each operand is registered once for each product pair that it feeds, so that a flip-flop drives about 12
  // partial products. The copies carry the keep attribute so that synthesis does not merge them, because a
  // single phasor bit drove 32 partial products through a chain of four buffers in the placed block.
  (* keep *) logic signed [15:0] input_i_cosine;
  (* keep *) logic signed [15:0] input_i_sine;
  (* keep *) logic signed [15:0] input_q_cosine;
  (* keep *) logic signed [15:0] input_q_sine;
  (* keep *) logic signed [11:0] input_cosine_i;
  (* keep *) logic signed [11:0] input_cosine_q;
  (* keep *) logic signed [11:0] input_sine_i;
  (* keep *) logic signed [11:0] input_sine_q;

  always_ff @(posedge input_clock) begin
    input_i_cosine <= tree_i;
    input_i_sine <= tree_i;
    input_q_cosine <= tree_q;
    input_q_sine <= tree_q;
    input_cosine_i <= cosine;
    input_cosine_q <= cosine;
    input_sine_i <= sine;
    input_sine_q <= sine;
  end

  // Derotation products, each split into half products by the upper phasor bits (signed) and the lower six
  // (unsigned). The rounding stage adds them.
  mud_clock_gate u_product_gate (
    .clk(clk),
    .enable(input_valid),
    .test_enable(test_mode),
    .gated_clock(product_clock)
  );

  always_ff @(posedge product_clock) begin
    i_cosine_high <= input_i_cosine * signed'(input_cosine_i[11:6]);
    i_cosine_low <= input_i_cosine * signed'({1'b0, input_cosine_i[5:0]});
    q_sine_high <= input_q_sine * signed'(input_sine_q[11:6]);
    q_sine_low <= input_q_sine * signed'({1'b0, input_sine_q[5:0]});
    q_cosine_high <= input_q_cosine * signed'(input_cosine_q[11:6]);
    q_cosine_low <= input_q_cosine * signed'({1'b0, input_cosine_q[5:0]});
    i_sine_high <= input_i_sine * signed'(input_sine_i[11:6]);
    i_sine_low <= input_i_sine * signed'({1'b0, input_sine_i[5:0]});
  end

  // Whole products
  mud_clock_gate u_partial_gate (
    .clk(clk),
    .enable(product_valid),
    .test_enable(test_mode),
    .gated_clock(partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    i_cosine_sum <= (29'(i_cosine_high) <<< 6) + 29'(i_cosine_low);
    q_sine_sum <= (29'(q_sine_high) <<< 6) + 29'(q_sine_low);
    q_cosine_sum <= (29'(q_cosine_high) <<< 6) + 29'(q_cosine_low);
    i_sine_sum <= (29'(i_sine_high) <<< 6) + 29'(i_sine_low);
  end

  // Rounding and saturation
  assign wide_i = i_cosine_sum + q_sine_sum + 29'sd8192;
  assign wide_q = q_cosine_sum - i_sine_sum + 29'sd8192;

  mud_clock_gate u_derotate_gate (
    .clk(clk),
    .enable(partial_valid),
    .test_enable(test_mode),
    .gated_clock(derotate_clock)
  );

  always_ff @(posedge derotate_clock) begin
    derotated_i <= saturate_12(18'(wide_i >>> 14));
    derotated_q <= saturate_12(18'(wide_q >>> 14));
  end

  // Symbol sums over 64 groups
  assign symbol_last = group[5:0] == 6'd63;
  assign symbol_next_i = (group[5:0] == 6'd0 ? 18'sd0 : symbol_i) + 18'(derotated_i);
  assign symbol_next_q = (group[5:0] == 6'd0 ? 18'sd0 : symbol_q) + 18'(derotated_q);

  mud_clock_gate u_symbol_gate (
    .clk(clk),
    .enable(derotate_valid),
    .test_enable(test_mode),
    .gated_clock(symbol_clock)
  );

  always_ff @(posedge symbol_clock) begin
    symbol_i <= symbol_next_i;
    symbol_q <= symbol_next_q;
  end

  mud_clock_gate u_hold_gate (
    .clk(clk),
    .enable(derotate_valid & symbol_last),
    .test_enable(test_mode),
    .gated_clock(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_i <= symbol_next_i;
    hold_q <= symbol_next_q;
    hold_symbol <= group[9:6];
  end

  // Path gain from the pilot
  assign rounded_i = (hold_i + 18'sd32) >>> 6;
  assign rounded_q = (hold_q + 18'sd32) >>> 6;

  mud_clock_gate u_gain_gate (
    .clk(clk),
    .enable(update_gain & (hold_symbol == 4'd0)),
    .test_enable(test_mode),
    .gated_clock(gain_clock)
  );

  // A symbol sum is at most 64 x 2,048 in size, so its rounded value always fits 12 bits.
  always_ff @(posedge gain_clock) begin
    gain_i <= 12'(rounded_i);
    gain_q <= 12'(rounded_q);
  end

  assign gain = {gain_q, gain_i};

  // Weighted symbol sums, I and then Q
  mud_clock_gate u_factor_gate (
    .clk(clk),
    .enable(update_factor | update_i),
    .test_enable(test_mode),
    .gated_clock(factor_clock)
  );

  always_ff @(posedge factor_clock) begin
    factor_y <= update_factor ? hold_i : hold_q;
    factor_gain <= update_factor ? gain_i : gain_q;
  end

  // Each weighted sum is split into half products by the upper gain bits (signed) and the lower six (unsigned),
  // which are added in the next cycle. The accumulator is loaded with the head of the ring, or zero on the first
  // path, and then adds the I and the Q products, so that the ring takes a finished sum.
  mud_clock_gate u_weighted_gate (
    .clk(clk),
    .enable(update_i | update_q),
    .test_enable(test_mode),
    .gated_clock(weighted_clock)
  );

  always_ff @(posedge weighted_clock) begin
    weighted_high <= factor_y * signed'(factor_gain[11:6]);
    weighted_low <= factor_y * signed'({1'b0, factor_gain[5:0]});
  end

  mud_clock_gate u_weighted_sum_gate (
    .clk(clk),
    .enable(update_q | update_add),
    .test_enable(test_mode),
    .gated_clock(weighted_sum_clock)
  );

  always_ff @(posedge weighted_sum_clock) begin
    weighted_sum <= (34'(weighted_high) <<< 6) + 34'(weighted_low);
  end

  mud_clock_gate u_accumulate_gate (
    .clk(clk),
    .enable(update_i | update_add | update_last),
    .test_enable(test_mode),
    .gated_clock(accumulate_clock)
  );

  always_ff @(posedge accumulate_clock) begin
    if (update_i) begin
      accumulator <= first_path_q ? 34'sd0 : ring_head;
    end else begin
      accumulator <= accumulator + weighted_sum;
    end
  end

  // Z ring
  assign ring_head = ring[0];
  assign ring_rotate = update_rotate | (emit_state == EMIT_ROTATE);
  assign ring_tail = update_rotate ? accumulator : ring_head;

  mud_clock_gate u_ring_gate (
    .clk(clk),
    .enable(enable & ring_rotate),
    .test_enable(test_mode),
    .gated_clock(ring_clock)
  );

  always_ff @(posedge ring_clock) begin
    for (int s = 0; s < 14; s++) begin
      ring[s] <= ring[s+1];
    end
    ring[14] <= ring_tail;
  end

  // Emitter control
  always_ff @(posedge control_clock or negedge reset_n) begin
    if (!reset_n) begin
      emit_state <= EMIT_IDLE;
      emit_index <= '0;
      emit_done <= 1'b0;
      sym_valid <= 1'b0;
    end else begin
      emit_done <= 1'b0;
      case (emit_state)
        EMIT_IDLE: begin
          if (emit_start) begin
            emit_state <= EMIT_SCALE;
            emit_index <= '0;
          end
        end
        EMIT_SCALE: begin
          emit_state <= EMIT_SHIFT;
        end
        EMIT_SHIFT: begin
          emit_state <= EMIT_ROUND;
        end
        EMIT_ROUND: begin
          emit_state <= EMIT_WAIT;
          sym_valid <= 1'b1;
        end
        EMIT_WAIT: begin
          if (sym_ready) begin
            emit_state <= EMIT_ROTATE;
            sym_valid <= 1'b0;
          end
        end
        default: begin
          if (emit_index == 4'd14) begin
            emit_state <= EMIT_IDLE;
            emit_done <= 1'b1;
          end else begin
            emit_state <= EMIT_SHIFT;
            emit_index <= emit_index + 4'd1;
          end
        end
      endcase
    end
  end

  // Decisions and shift
  mud_clock_gate u_decision_gate (
    .clk(clk),
    .enable(enable & emit_start),
    .test_enable(test_mode),
    .gated_clock(decision_clock)
  );

  always_comb begin
    for (int s = 0; s < 15; s++) begin
      logic [33:0] entry;
      entry = ring[s];
      signs[s] = entry[33];
    end
  end

  always_ff @(posedge decision_clock) begin
    emit_user_q <= emit_user;
    decisions <= signs;
  end

  always_comb begin
    pilot_bits = '0;
    for (int i = 0; i < 33; i++) begin
      if (ring_head[i]) begin
        pilot_bits = 6'(i + 1);
      end
    end
    shift_next = pilot_bits > 6'd7 ? 5'(pilot_bits - 6'd7) : 5'd0;
  end

  mud_clock_gate u_scale_gate (
    .clk(clk),
    .enable(emit_state == EMIT_SCALE),
    .test_enable(test_mode),
    .gated_clock(scale_clock)
  );

  always_ff @(posedge scale_clock) begin
    shift <= shift_next;
  end

  // Soft symbol. The sum is shifted by k - 1 first, and the rounding bit is added before the last shift.
  mud_clock_gate u_shift_gate (
    .clk(clk),
    .enable(emit_state == EMIT_SHIFT),
    .test_enable(test_mode),
    .gated_clock(shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    scaled <= shift == 5'd0 ? ring_head : ring_head >>> (shift - 5'd1);
  end

  assign rounded = shift == 5'd0 ? scaled : (scaled + 34'sd1) >>> 1;
  assign soft_value = 8'(saturate_8(rounded));

  mud_clock_gate u_output_gate (
    .clk(clk),
    .enable(emit_state == EMIT_ROUND),
    .test_enable(test_mode),
    .gated_clock(output_clock)
  );

  always_ff @(posedge output_clock or negedge reset_n) begin
    if (!reset_n) begin
      sym_data <= '0;
      sym_index <= '0;
      sym_user <= '0;
    end else begin
      sym_data <= soft_value;
      sym_index <= emit_index;
      sym_user <= emit_user_q;
    end
  end

  function automatic logic signed [11:0] saturate_12(input logic signed [17:0] value);
    if (value > 18'sd2047) begin
      return 12'sd2047;
    end
    if (value < -18'sd2048) begin
      return -12'sd2048;
    end
    return 12'(value);
  endfunction

  function automatic logic signed [7:0] saturate_8(input logic signed [33:0] value);
    if (value > 34'sd127) begin
      return 8'sd127;
    end
    if (value < -34'sd128) begin
      return -8'sd128;
    end
    return 8'(value);
  endfunction

endmodule
