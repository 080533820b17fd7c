// Path picker. The on-time lanes of a pass deliver their energies together and the late lanes one cycle later,
// and the picker takes them one delay a cycle in lane order, which is ascending delay, deciding each delay seven
// steps later from its left flag L and the rising run to its right. Delays past 255 are not taken. Kept delays
// enter a list of four sorted by strength, and after delay 255 the list is written to the channel estimates
// strongest first. At the rank phase a selection over the searched users orders them by the sum of their four
// stored energies.

module mud_path_picker #(
  parameter int LANES = 6
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               test_mode,
  input  logic               enable,
  input  logic               user_start,
  input  logic [3:0]         user,
  output logic [3:0]         search_user,
  input  logic [15:0]        doppler_step,
  input  logic [LANES-1:0]   energy_valid,
  input  logic [LANES*24-1:0] energy,
  output logic               estimate_write,
  output logic [5:0]         estimate_address,
  output logic [63:0]        estimate_data,
  output logic               user_done,
  input  logic               rank_start,
  input  logic [15:0]        rank_users,
  output logic               rank_done,
  output logic [63:0]        rank_order,
  output logic [4:0]         rank_count
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int LOOKAHEAD = 7;
  localparam int LAST_DELAY = 255;
  localparam int LAST_STEP = LAST_DELAY + LOOKAHEAD;

  logic        user_clock;
  logic        input_clock;
  logic        history_clock;
  logic        list_clock;
  logic        output_clock;
  logic        best_clock;
  logic        taken_clock;
  logic        order_clock;

  // Energy input
  logic        loading;
  logic [LANE_BITS-1:0] load_lane;
  logic [8:0]  load_delay;
  logic [LANES-1:0] late_lanes;
  logic [LANES-1:0] load_late_lanes;
  logic        input_valid;
  logic [23:0] input_energy;
  logic        burst;

  // Decision steps
  logic        flushing;
  logic        step;
  logic [8:0]  delay;
  logic        up;
  logic        left;
  logic [LOOKAHEAD-1:0][23:0] energy_history;
  logic [LOOKAHEAD-1:0] left_history;
  logic [LOOKAHEAD-2:0] up_history;
  logic        odd_run;
  logic        kept;
  logic [23:0] candidate_energy;
  logic [7:0]  candidate_delay;

  // Path list
  logic        insert_clock;
  logic        insert_valid;
  logic [23:0] insert_energy;
  logic [7:0]  insert_delay;
  logic [3:0]  insert_stronger;
  logic [3:0]  list_valid;
  logic [3:0][23:0] list_energy;
  logic [3:0][7:0]  list_delay;
  logic [3:0]  stronger_entry;

  // Estimate writes
  logic        last_step;
  logic        writing;
  logic [23:0] write_energy;
  logic [1:0]  write_path;
  logic [17:0] energy_sum;
  logic        sum_store;

  // Ranking
  wire  [287:0] user_sum;
  logic        ranking;
  logic        committing;
  logic [3:0]  scan;
  logic        found;
  logic [3:0]  best_user;
  logic [17:0] best_sum;
  logic [15:0] taken;
  logic        better;

  // Searched user
  mud_clock_gate u_user_gate (
    .clk(clk),
    .enable(user_start),
    .test_enable(test_mode),
    .gated_clock(user_clock)
  );

  always_ff @(posedge user_clock) begin
    search_user <= user;
  end

  // Lane 0 is never late, so its energy starts the burst of a pass. The base delay b of the pass is the step
  // count when the burst starts, and lane l is late when (b mod 8) + l > 8.
  assign burst = enable & energy_valid[0];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      late_lanes[l] = int'(delay[2:0]) + l > 8;
      load_late_lanes[l] = int'(3'(load_delay[2:0] - 3'd1)) + l > 8;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!enable || (burst ? energy_valid == ~late_lanes
                          : loading && load_lane == 1 ? energy_valid == load_late_lanes
                          : energy_valid == '0))
        else $error("lane energies arrived outside their cycles, on-time lanes first and late lanes one later");
      assert (!(kept && insert_valid))
        else $error("adjacent delays kept");
    end
  end

  // Energy input, a lane a cycle. A late lane is read at least one cycle after the burst, when its energy has
  // arrived, and lanes past delay 255 in the last pass are not read.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      loading <= 1'b0;
      load_lane <= '0;
      load_delay <= '0;
      input_valid <= 1'b0;
    end else begin
      input_valid <= burst | loading;
      if (burst) begin
        loading <= delay != 9'(LAST_DELAY);
        load_lane <= LANE_BITS'(1);
        load_delay <= delay + 9'd1;
      end else if (loading) begin
        loading <= load_lane != LANE_BITS'(LANES - 1) && load_delay != 9'(LAST_DELAY);
        load_lane <= load_lane + LANE_BITS'(1);
        load_delay <= load_delay + 9'd1;
      end
    end
  end

  mud_clock_gate u_input_gate (
    .clk(clk),
    .enable(burst | loading),
    .test_enable(test_mode),
    .gated_clock(input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_energy <= burst ? energy[23:0] : energy[24*load_lane +: 24];
  end

  // Step of delay d, deciding delay d - 7
  assign step = input_valid | flushing;
  assign up = ~flushing & (delay != '0) & (input_energy > energy_history[0]);
  assign left = (delay == '0) | up | ~left_history[0];

  // A run of k - 1 rising steps after the candidate must be even, and longer runs are dropped.
  assign odd_run = ~up_history[5]
                 | (&up_history[5:4] & ~up_history[3])
                 | (&up_history[5:2] & ~up_history[1])
                 | (&up_history[5:0] & ~up);

  assign candidate_energy = energy_history[LOOKAHEAD-1];
  assign candidate_delay = 8'(delay - 9'(LOOKAHEAD));
  assign kept = step & (delay >= 9'(LOOKAHEAD)) & left_history[LOOKAHEAD-1] & odd_run;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      flushing <= 1'b0;
      delay <= '0;
      last_step <= 1'b0;
      writing <= 1'b0;
      write_path <= '0;
      estimate_write <= 1'b0;
      user_done <= 1'b0;
      sum_store <= 1'b0;
    end else begin
      estimate_write <= writing;
      user_done <= writing & (write_path == 2'd3);
      sum_store <= user_done;

      if (user_start) begin
        delay <= '0;
      end else if (step) begin
        delay <= delay + 9'd1;
      end

      if (step & (delay == 9'(LAST_DELAY))) begin
        flushing <= 1'b1;
      end else if (step & (delay == 9'(LAST_STEP))) begin
        flushing <= 1'b0;
      end

      last_step <= step & (delay == 9'(LAST_STEP));
      if (last_step) begin
        writing <= 1'b1;
        write_path <= '0;
      end else if (writing) begin
        writing <= write_path != 2'd3;
        write_path <= write_path + 2'd1;
      end
    end
  end

  mud_clock_gate u_history_gate (
    .clk(clk),
    .enable(step),
    .test_enable(test_mode),
    .gated_clock(history_clock)
  );

  always_ff @(posedge history_clock) begin
    energy_history[0] <= input_energy;
    left_history[0] <= left;
    up_history <= {up_history[LOOKAHEAD-3:0], up};
    for (int i = 1; i < LOOKAHEAD; i++) begin
      energy_history[i] <= energy_history[i-1];
      left_history[i] <= left_history[i-1];
    end
  end

  // Sorted list of four, in which an entry of equal energy has the lower delay and stays ahead. A kept delay is
  // inserted a cycle after its decision. That is safe because two kept delays are never adjacent, so the next
  // decision that can keep one compares against a list that holds it.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      stronger_entry[i] = list_valid[i] & (list_energy[i] >= candidate_energy);
    end
  end

  mud_clock_gate u_insert_gate (
    .clk(clk),
    .enable(kept),
    .test_enable(test_mode),
    .gated_clock(insert_clock)
  );

  always_ff @(posedge insert_clock) begin
    insert_energy <= candidate_energy;
    insert_delay <= candidate_delay;
    insert_stronger <= stronger_entry;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      insert_valid <= 1'b0;
      list_valid <= '0;
    end else if (user_start) begin
      insert_valid <= 1'b0;
      list_valid <= '0;
    end else begin
      insert_valid <= kept;
      if (insert_valid) begin
        list_valid <= {list_valid[2:0], 1'b1} | list_valid;
      end
    end
  end

  mud_clock_gate u_list_gate (
    .clk(clk),
    .enable(insert_valid),
    .test_enable(test_mode),
    .gated_clock(list_clock)
  );

  always_ff @(posedge list_clock) begin
    for (int i = 0; i < 4; i++) begin
      if (!insert_stronger[i]) begin
        if (i == 0 || insert_stronger[i-1]) begin
          list_energy[i] <= insert_energy;
          list_delay[i] <= insert_delay;
        end else begin
          list_energy[i] <= list_energy[i-1];
          list_delay[i] <= list_delay[i-1];
        end
      end
    end
  end

  // Channel-estimate writes. The user's Doppler step is taken once, with its first path, and kept for the other
  // three, so that a DOPPLER write during the search gives all four paths the old step or all four the new one.
  mud_clock_gate u_output_gate (
    .clk(clk),
    .enable(writing),
    .test_enable(test_mode),
    .gated_clock(output_clock)
  );

  assign write_energy = list_energy[write_path];

  always_ff @(posedge output_clock) begin
    estimate_address <= {search_user, write_path};
    estimate_data[63:48] <= write_energy[23:8];
    if (write_path == 2'd0) begin
      estimate_data[47:32] <= doppler_step;
    end
    estimate_data[31:0] <= {24'd0, list_delay[write_path]};
    energy_sum <= (write_path == 2'd0 ? 18'd0 : energy_sum) + 18'(write_energy[23:8]);
  end

  // Stored energy sums
  for (genvar u = 0; u < 16; u++) begin : gen_user_sum
    logic        sum_write;
    logic        user_sum_clock;
    logic [17:0] sum;

    assign sum_write = sum_store & (search_user == 4'(u));

    mud_clock_gate u_user_sum_gate (
      .clk(clk),
      .enable(sum_write),
      .test_enable(test_mode),
      .gated_clock(user_sum_clock)
    );

    always_ff @(posedge user_sum_clock) begin
      sum <= energy_sum;
    end

    assign user_sum[18*u +: 18] = sum;
  end

  // Ranking by selection
  assign better = rank_users[scan] & ~taken[scan] & (~found | (user_sum[18*scan +: 18] > best_sum));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ranking <= 1'b0;
      committing <= 1'b0;
      scan <= '0;
      found <= 1'b0;
      rank_count <= '0;
      rank_done <= 1'b0;
    end else begin
      rank_done <= 1'b0;
      if (rank_start) begin
        ranking <= 1'b1;
        committing <= 1'b0;
        scan <= '0;
        found <= 1'b0;
        rank_count <= '0;
      end else if (ranking && committing) begin
        committing <= 1'b0;
        found <= 1'b0;
        if (found) begin
          rank_count <= rank_count + 5'd1;
        end else begin
          ranking <= 1'b0;
          rank_done <= 1'b1;
        end
      end else if (ranking) begin
        scan <= scan + 4'd1;
        committing <= scan == 4'd15;
        if (better) begin
          found <= 1'b1;
        end
      end
    end
  end

  mud_clock_gate u_best_gate (
    .clk(clk),
    .enable(ranking & ~committing & better),
    .test_enable(test_mode),
    .gated_clock(best_clock)
  );

  always_ff @(posedge best_clock) begin
    best_user <= scan;
    best_sum <= user_sum[18*scan +: 18];
  end

  mud_clock_gate u_taken_gate (
    .clk(clk),
    .enable(rank_start | (ranking & committing & found)),
    .test_enable(test_mode),
    .gated_clock(taken_clock)
  );

  always_ff @(posedge taken_clock or negedge reset_n) begin
    if (!reset_n) begin
      taken <= '0;
    end else if (rank_start) begin
      taken <= '0;
    end else begin
      taken[best_user] <= 1'b1;
    end
  end

  mud_clock_gate u_order_gate (
    .clk(clk),
    .enable(ranking & committing & found),
    .test_enable(test_mode),
    .gated_clock(order_clock)
  );

  // Each entry is written by its own compare, because a variable part-select on the left lost every write
  // but the first in one Yosys front end.
  always_ff @(posedge order_clock) begin
    for (int position = 0; position < 16; position++) begin
      if (rank_count[3:0] == 4'(position)) begin
        rank_order[4*position +: 4] <= best_user;
      end
    end
  end

endmodule
