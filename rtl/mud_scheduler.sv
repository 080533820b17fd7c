// Scheduler. It steps the frame through load, search, rank and detect, issues the read passes over the residual
// banks and carries each request's tags, rotation and late lanes down the pipeline to the cycle in which the
// window network, the lanes, the code store, the NCO and the regenerator need them. A search runs passes of LANES
// delays back to back, each 64 cycles long, or 65 when a lane is late at the pass's rotation. It multiplexes the
// bank and channel-estimate requests of the units, lets the pipeline drain between phases, and times the frame
// and each user's search.

module mud_scheduler #(
  parameter int LANES = 6
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_mode,

  input  logic             run,
  input  logic [15:0]      user_mask,
  input  logic             memory_busy,
  output logic [2:0]       phase,
  output logic             frame_done,
  output logic [15:0]      frame_count,
  output logic [23:0]      frame_cycles,
  output logic [15:0]      search_cycles,

  output logic             load_start,
  input  logic             first_transfer,
  input  logic             last_transfer,
  input  logic             writer_write_valid,
  input  logic             writer_write_odd,
  input  logic [8:0]       writer_write_address,
  input  logic [191:0]     writer_write_data,

  output logic             code_load_start,
  output logic [3:0]       code_load_user,
  input  logic             code_load_done,
  output logic [5:0]       chip_group,

  output logic             even_enable,
  output logic             even_write,
  output logic [8:0]       even_address,
  output logic [191:0]     even_write_data,
  output logic             odd_enable,
  output logic             odd_write,
  output logic [8:0]       odd_address,
  output logic [191:0]     odd_write_data,

  output logic             capture,
  output logic             even_lower,
  output logic [2:0]       rotation,

  output logic [LANES-1:0] lane_enable,
  output logic             lane_valid,
  output logic [LANES-1:0] lane_late_next,
  output logic             block_first,
  output logic             block_last,
  output logic             pass_first,
  output logic             pass_last,
  output logic             previous_block_first,
  output logic             previous_block_last,
  output logic             previous_pass_first,
  output logic             previous_pass_last,

  output logic             picker_enable,
  output logic             user_start,
  output logic [3:0]       search_user,
  input  logic             picker_done,
  output logic             rank_start,
  output logic [15:0]      rank_users,
  input  logic             rank_done,
  input  logic [63:0]      rank_order,
  input  logic [4:0]       rank_count,
  input  logic             picker_write,
  input  logic [5:0]       picker_address,
  input  logic [63:0]      picker_data,

  input  logic             apb_estimate_request,
  input  logic             apb_estimate_write,
  input  logic [5:0]       apb_estimate_address,
  input  logic [63:0]      apb_estimate_write_data,
  input  logic [63:0]      apb_estimate_write_mask,
  output logic             estimates_enable,
  output logic             estimates_write,
  output logic [5:0]       estimates_address,
  output logic [63:0]      estimates_write_data,
  output logic [63:0]      estimates_write_mask,
  input  logic [63:0]      estimates_read_data,

  output logic             nco_enable,
  output logic             nco_start,
  output logic [15:0]      nco_step,
  output logic             nco_advance,

  output logic             combiner_enable,
  output logic             combiner_pass_start,
  output logic             combiner_first_path,
  input  logic             combiner_pass_done,
  output logic             emit_start,
  output logic [3:0]       emit_user,
  input  logic             emit_done,
  input  logic             gain_write,
  input  logic [23:0]      gain,

  output logic             regenerator_enable,
  output logic             regenerator_pass_start,
  output logic [23:0]      path_gain,
  output logic [2:0]       path_offset,
  output logic             row_valid,
  output logic [9:0]       row,
  output logic [9:0]       group,
  input  logic             regenerator_write_valid,
  input  logic             regenerator_write_odd,
  input  logic [8:0]       regenerator_write_address,
  input  logic [191:0]     regenerator_write_data,
  output logic             read_even,
  output logic             read_odd,
  output logic [8:0]       read_even_address,
  output logic [8:0]       read_odd_address
);

  typedef enum logic [4:0] {
    STEP_IDLE,
    STEP_LOAD,
    STEP_SEARCH_NEXT,
    STEP_SEARCH_CODE_START,
    STEP_SEARCH_CODE,
    STEP_SEARCH_START,
    STEP_SEARCH_READ,
    STEP_SEARCH_DRAIN,
    STEP_SEARCH_FINISH,
    STEP_RANK_START,
    STEP_RANK,
    STEP_DETECT_NEXT,
    STEP_DETECT_CODE_START,
    STEP_DETECT_CODE,
    STEP_COMBINE_SETUP,
    STEP_COMBINE_LATCH,
    STEP_COMBINE_READ,
    STEP_COMBINE_WAIT,
    STEP_EMIT_START,
    STEP_EMIT,
    STEP_REGEN_SETUP,
    STEP_REGEN_LATCH,
    STEP_REGEN_READ,
    STEP_REGEN_DRAIN,
    STEP_DONE
  } step_t;

  localparam int PASSES = (256 + LANES - 1) / LANES;
  localparam int LAST_BASE = (PASSES - 1) * LANES;
  localparam int COMBINE_READS = 960;
  localparam int REGEN_READS = 961;
  localparam int SEARCH_DRAIN_CYCLES = 4;
  localparam int REGEN_DRAIN_CYCLES = 4;
  localparam logic [63:0] GAIN_MASK = 64'h0000_0000_FFFF_FF00;

  logic         mask_clock;
  logic         remaining_clock;
  logic         frame_timer_clock;
  logic         search_timer_clock;
  logic         search_record_clock;
  logic         user_clock;
  logic         delay_clock;
  logic         base_clock;
  logic         result_clock;
  logic         issue_clock;
  logic         stage1_clock;
  logic         stage2_clock;
  logic         stage3_clock;

  step_t        step;
  logic [3:0]   user;
  logic [1:0]   path;
  logic [4:0]   position;
  logic [10:0]  counter;
  logic [2:0]   drain;
  logic [7:0]   delay;
  logic [7:0]   pass_base;
  logic [LANES-1:0] pass_late;
  logic         pass_end;
  logic         pass_step;
  logic         search_first_read;
  logic [15:0]  remaining;
  logic         code_loaded;
  logic         picker_pending;
  logic         entering_load;
  logic         entering_search;
  logic         searching;
  logic         combining;
  logic         regenerating;
  logic         reading;
  logic         read_last;
  logic         read_search;
  logic         read_combine;
  logic [9:0]   read_base;
  logic [9:0]   read_offset;
  logic [3:0]   next_user;

  // Request pipeline, stage n in cycle q + n
  logic         issue_valid;
  logic         issue_search;
  logic         issue_combine;
  logic         issue_regen;
  logic [9:0]   issue_count;
  logic [9:0]   issue_row;
  logic [2:0]   issue_rotation;
  logic [LANES-1:0] issue_late;
  logic         stage1_valid;
  logic         stage1_search;
  logic         stage1_combine;
  logic         stage1_regen;
  logic [9:0]   stage1_count;
  logic [9:0]   stage1_row;
  logic [2:0]   stage1_rotation;
  logic [LANES-1:0] stage1_late;
  logic         stage2_valid;
  logic         stage2_search;
  logic         stage2_combine;
  logic         stage2_regen;
  logic [9:0]   stage2_count;
  logic [9:0]   stage2_row;
  logic [2:0]   stage2_rotation;
  logic [LANES-1:0] stage2_late;
  logic         stage3_valid;
  logic         stage3_search;
  logic         stage3_combine;
  logic         stage3_regen;
  logic [9:0]   stage3_count;
  logic [9:0]   stage3_row;
  logic         stage4_combine;

  // Timers
  logic [23:0]  frame_timer;
  logic [15:0]  search_timer;
  logic [15:0]  search_longest;
  logic         frame_timing;
  logic         search_timing;
  logic         search_record;
  logic         search_finished;

  // Bank and estimate requests
  logic         writer_even;
  logic         writer_odd;
  logic         regen_even;
  logic         regen_odd;
  logic         setup_read;

  // Phase of each step
  always_comb begin
    case (step)
      STEP_IDLE: phase = 3'd0;
      STEP_LOAD: phase = 3'd1;
      STEP_SEARCH_NEXT, STEP_SEARCH_CODE_START, STEP_SEARCH_CODE, STEP_SEARCH_START, STEP_SEARCH_READ,
      STEP_SEARCH_DRAIN, STEP_SEARCH_FINISH: phase = 3'd2;
      STEP_RANK_START, STEP_RANK: phase = 3'd3;
      STEP_DONE: phase = 3'd5;
      default: phase = 3'd4;
    endcase
  end

  assign searching = phase == 3'd2;
  assign combining = step == STEP_COMBINE_SETUP || step == STEP_COMBINE_LATCH || step == STEP_COMBINE_READ
                   || step == STEP_COMBINE_WAIT;
  assign regenerating = step == STEP_REGEN_SETUP || step == STEP_REGEN_LATCH || step == STEP_REGEN_READ
                      || step == STEP_REGEN_DRAIN;
  assign entering_load = (step == STEP_IDLE && run && !memory_busy) || (step == STEP_DONE && run);
  assign entering_search = step == STEP_LOAD && last_transfer;

  // Pulses and enables of the units
  assign load_start = entering_load;
  assign code_load_start = step == STEP_SEARCH_CODE_START || step == STEP_DETECT_CODE_START;
  assign code_load_user = user;
  assign user_start = step == STEP_SEARCH_START;
  assign search_user = user;
  assign rank_start = step == STEP_RANK_START;
  assign picker_enable = searching || phase == 3'd3;
  assign emit_start = step == STEP_EMIT_START;
  assign emit_user = user;
  assign frame_done = step == STEP_DONE;
  assign combiner_enable = combining || step == STEP_EMIT_START || step == STEP_EMIT;
  assign combiner_pass_start = step == STEP_COMBINE_LATCH;
  assign combiner_first_path = path == 2'd0;
  assign regenerator_enable = regenerating;
  assign regenerator_pass_start = step == STEP_REGEN_LATCH;
  assign path_gain = estimates_read_data[31:8];
  assign path_offset = estimates_read_data[2:0];
  assign nco_enable = combining || regenerating;
  assign nco_start = step == STEP_COMBINE_LATCH || step == STEP_REGEN_LATCH;
  assign nco_step = estimates_read_data[47:32];

  // Lane enables
  always_comb begin
    lane_enable = {LANES{searching}};
    lane_enable[0] = searching || combining;
  end

  // Lowest user left
  always_comb begin
    next_user = '0;
    for (int u = 15; u >= 0; u--) begin
      if (remaining[u]) begin
        next_user = 4'(u);
      end
    end
  end

  // Late lanes of the search pass. Lane l tests delay b + l, which needs samples r + l to r + l + 7 of the row
  // pair, so it is late when r + l > 8 and reads one row pair behind. A lane that no pass base makes late is tied
  // on time, so that its late selects are not built.
  function automatic logic [LANES-1:0] lanes_ever_late();
    logic [LANES-1:0] result;
    result = '0;
    for (int p = 0; p < PASSES; p++) begin
      for (int l = 0; l < LANES; l++) begin
        if ((LANES * p) % 8 + l > 8) begin
          result[l] = 1'b1;
        end
      end
    end
    return result;
  endfunction

  localparam logic [LANES-1:0] EVER_LATE = lanes_ever_late();

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pass_late[l] = EVER_LATE[l] && int'(pass_base[2:0]) + l > 8;
    end
  end

  // Read passes
  assign read_search = step == STEP_SEARCH_READ;
  assign read_combine = step == STEP_COMBINE_READ;
  assign reading = read_search || read_combine || step == STEP_REGEN_READ;
  assign pass_end = counter == (|pass_late ? 11'd64 : 11'd63);
  assign pass_step = read_search && pass_end;
  assign read_last = read_search ? pass_end && pass_base == 8'(LAST_BASE)
                   : read_combine ? counter == 11'(COMBINE_READS - 1)
                   : counter == 11'(REGEN_READS - 1);
  assign read_base = read_search ? 10'(pass_base[7:3]) : 10'(delay[7:3]);
  assign read_offset = counter[9:0];

  // Frame sequence
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step <= STEP_IDLE;
      path <= '0;
      position <= '0;
      counter <= '0;
      drain <= '0;
      code_loaded <= 1'b0;
      picker_pending <= 1'b0;
    end else begin
      if (code_load_start) begin
        code_loaded <= 1'b0;
      end else if (code_load_done) begin
        code_loaded <= 1'b1;
      end

      if (user_start) begin
        picker_pending <= 1'b1;
      end else if (picker_done) begin
        picker_pending <= 1'b0;
      end

      if (reading && !pass_step) begin
        counter <= counter + 11'd1;
      end else begin
        counter <= '0;
      end

      if (step == STEP_SEARCH_DRAIN || step == STEP_REGEN_DRAIN) begin
        drain <= drain + 3'd1;
      end else begin
        drain <= '0;
      end

      case (step)
        STEP_IDLE: begin
          if (entering_load) begin
            step <= STEP_LOAD;
          end
        end
        STEP_LOAD: begin
          if (entering_search) begin
            step <= STEP_SEARCH_NEXT;
          end
        end
        STEP_SEARCH_NEXT: begin
          if (remaining == '0) begin
            step <= STEP_SEARCH_FINISH;
          end else begin
            step <= STEP_SEARCH_CODE_START;
          end
        end
        STEP_SEARCH_CODE_START: begin
          step <= STEP_SEARCH_CODE;
        end
        STEP_SEARCH_CODE: begin
          if (code_loaded && !picker_pending) begin
            step <= STEP_SEARCH_START;
          end
        end
        STEP_SEARCH_START: begin
          step <= STEP_SEARCH_READ;
        end
        STEP_SEARCH_READ: begin
          if (read_last) begin
            step <= STEP_SEARCH_DRAIN;
          end
        end
        STEP_SEARCH_DRAIN: begin
          if (drain == 3'(SEARCH_DRAIN_CYCLES - 1)) begin
            step <= STEP_SEARCH_NEXT;
          end
        end
        STEP_SEARCH_FINISH: begin
          if (!picker_pending) begin
            step <= STEP_RANK_START;
          end
        end
        STEP_RANK_START: begin
          step <= STEP_RANK;
        end
        STEP_RANK: begin
          if (rank_done) begin
            step <= STEP_DETECT_NEXT;
            position <= '0;
          end
        end
        STEP_DETECT_NEXT: begin
          if (position == rank_count) begin
            step <= STEP_DONE;
          end else begin
            step <= STEP_DETECT_CODE_START;
          end
        end
        STEP_DETECT_CODE_START: begin
          step <= STEP_DETECT_CODE;
        end
        STEP_DETECT_CODE: begin
          if (code_loaded) begin
            step <= STEP_COMBINE_SETUP;
            path <= '0;
          end
        end
        STEP_COMBINE_SETUP: begin
          step <= STEP_COMBINE_LATCH;
        end
        STEP_COMBINE_LATCH: begin
          step <= STEP_COMBINE_READ;
        end
        STEP_COMBINE_READ: begin
          if (read_last) begin
            step <= STEP_COMBINE_WAIT;
          end
        end
        STEP_COMBINE_WAIT: begin
          if (combiner_pass_done) begin
            path <= path + 2'd1;
            if (path == 2'd3) begin
              step <= STEP_EMIT_START;
            end else begin
              step <= STEP_COMBINE_SETUP;
            end
          end
        end
        STEP_EMIT_START: begin
          step <= STEP_EMIT;
        end
        STEP_EMIT: begin
          if (emit_done) begin
            step <= STEP_REGEN_SETUP;
          end
        end
        STEP_REGEN_SETUP: begin
          step <= STEP_REGEN_LATCH;
        end
        STEP_REGEN_LATCH: begin
          step <= STEP_REGEN_READ;
        end
        STEP_REGEN_READ: begin
          if (read_last) begin
            step <= STEP_REGEN_DRAIN;
          end
        end
        STEP_REGEN_DRAIN: begin
          if (drain == 3'(REGEN_DRAIN_CYCLES - 1)) begin
            path <= path + 2'd1;
            if (path == 2'd3) begin
              step <= STEP_DETECT_NEXT;
              position <= position + 5'd1;
            end else begin
              step <= STEP_REGEN_SETUP;
            end
          end
        end
        STEP_DONE: begin
          if (run) begin
            step <= STEP_LOAD;
          end else begin
            step <= STEP_IDLE;
          end
        end
      endcase
    end
  end

  // Current user
  mud_clock_gate u_user_gate (
    .clk(clk),
    .enable(step == STEP_SEARCH_NEXT || step == STEP_DETECT_NEXT),
    .test_enable(test_mode),
    .gated_clock(user_clock)
  );

  always_ff @(posedge user_clock) begin
    user <= step == STEP_SEARCH_NEXT ? next_user : rank_order[4*position[3:0] +: 4];
  end

  // Users of the frame
  mud_clock_gate u_mask_gate (
    .clk(clk),
    .enable(entering_search),
    .test_enable(test_mode),
    .gated_clock(mask_clock)
  );

  always_ff @(posedge mask_clock) begin
    rank_users <= user_mask;
  end

  assign search_finished = read_search && read_last;

  mud_clock_gate u_remaining_gate (
    .clk(clk),
    .enable(entering_search || search_finished),
    .test_enable(test_mode),
    .gated_clock(remaining_clock)
  );

  always_ff @(posedge remaining_clock or negedge reset_n) begin
    if (!reset_n) begin
      remaining <= '0;
    end else if (entering_search) begin
      remaining <= user_mask;
    end else begin
      remaining[user] <= 1'b0;
    end
  end

  // Path delay of a combining or regeneration pass
  mud_clock_gate u_delay_gate (
    .clk(clk),
    .enable(nco_start),
    .test_enable(test_mode),
    .gated_clock(delay_clock)
  );

  always_ff @(posedge delay_clock) begin
    delay <= estimates_read_data[7:0];
  end

  // Base delay of the search pass
  mud_clock_gate u_base_gate (
    .clk(clk),
    .enable(user_start || pass_step),
    .test_enable(test_mode),
    .gated_clock(base_clock)
  );

  always_ff @(posedge base_clock) begin
    pass_base <= user_start ? 8'd0 : pass_base + 8'(LANES);
  end

  // Issue registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_combine <= 1'b0;
    end else begin
      issue_valid <= reading;
      stage1_valid <= issue_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_combine <= stage3_valid & stage3_combine;
    end
  end

  mud_clock_gate u_issue_gate (
    .clk(clk),
    .enable(reading),
    .test_enable(test_mode),
    .gated_clock(issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_search <= read_search;
    issue_combine <= read_combine;
    issue_regen <= step == STEP_REGEN_READ;
    issue_count <= counter[9:0];
    issue_row <= read_base + read_offset;
    issue_rotation <= read_search ? pass_base[2:0] : delay[2:0];
    issue_late <= read_search ? pass_late : '0;
  end

  mud_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(issue_valid),
    .test_enable(test_mode),
    .gated_clock(stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_search <= issue_search;
    stage1_combine <= issue_combine;
    stage1_regen <= issue_regen;
    stage1_count <= issue_count;
    stage1_row <= issue_row;
    stage1_rotation <= issue_rotation;
    stage1_late <= issue_late;
  end

  mud_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_valid),
    .test_enable(test_mode),
    .gated_clock(stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_search <= stage1_search;
    stage2_combine <= stage1_combine;
    stage2_regen <= stage1_regen;
    stage2_count <= stage1_count;
    stage2_row <= stage1_row;
    stage2_rotation <= stage1_rotation;
    stage2_late <= stage1_late;
  end

  mud_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(stage2_valid),
    .test_enable(test_mode),
    .gated_clock(stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_search <= stage2_search;
    stage3_combine <= stage2_combine;
    stage3_regen <= stage2_regen;
    stage3_count <= stage2_count;
    stage3_row <= stage2_row;
  end

  // Bank reads in q
  assign read_even = issue_valid & (~issue_regen | ~issue_row[0]);
  assign read_odd = issue_valid & (~issue_regen | issue_row[0]);
  assign read_even_address = issue_row[9:1] + 9'(issue_row[0]);
  assign read_odd_address = issue_row[9:1];

  // Window network in q+2. Its select copies hold the rotation in q+3, and the lanes' copies the late flags.
  assign capture = stage2_valid;
  assign even_lower = ~stage2_row[0];
  assign rotation = stage2_rotation;

  // Lane tags in q+3, for group c of an on-time lane and group c - 1 of a late one. The regenerator takes its
  // chips a cycle ahead of the lanes, because it needs them in q+3.
  assign lane_valid = stage3_valid & ~stage3_regen;
  assign lane_late_next = stage2_late;
  assign block_first = stage3_count[2:0] == 3'd0;
  assign block_last = stage3_count[2:0] == 3'd7;
  assign pass_first = stage3_search & (stage3_count[6:0] == 7'd0);
  assign pass_last = stage3_search & (stage3_count[6:0] == 7'd63);
  assign previous_block_first = stage3_count[2:0] == 3'd1;
  assign previous_block_last = stage3_count[2:0] == 3'd0;
  assign previous_pass_first = stage3_search & (stage3_count[6:0] == 7'd1);
  assign previous_pass_last = stage3_search & (stage3_count[6:0] == 7'd64);
  assign chip_group = stage1_regen ? stage1_count[5:0] : stage3_count[5:0];
  assign row_valid = stage3_valid & stage3_regen;
  assign row = stage3_row;
  assign group = stage3_count;

  // NCO advance. The regenerator's phasor follows the read by a cycle, and the combiner's meets the tree sum
  // in q+5.
  assign nco_advance = (issue_valid & issue_regen) | stage4_combine;

  // Bank request multiplexer
  assign writer_even = writer_write_valid & ~writer_write_odd;
  assign writer_odd = writer_write_valid & writer_write_odd;
  assign regen_even = regenerator_write_valid & ~regenerator_write_odd;
  assign regen_odd = regenerator_write_valid & regenerator_write_odd;

  assign even_enable = writer_even | regen_even | read_even;
  assign even_write = writer_even | regen_even;
  assign even_address = writer_even ? writer_write_address
                      : regen_even ? regenerator_write_address
                      : read_even_address;
  assign even_write_data = writer_even ? writer_write_data : regenerator_write_data;

  assign odd_enable = writer_odd | regen_odd | read_odd;
  assign odd_write = writer_odd | regen_odd;
  assign odd_address = writer_odd ? writer_write_address
                     : regen_odd ? regenerator_write_address
                     : read_odd_address;
  assign odd_write_data = writer_odd ? writer_write_data : regenerator_write_data;

  // Channel-estimate requests
  assign setup_read = step == STEP_COMBINE_SETUP || step == STEP_REGEN_SETUP;
  assign estimates_enable = apb_estimate_request | picker_write | gain_write | setup_read;
  assign estimates_write = apb_estimate_request ? apb_estimate_write : picker_write | gain_write;
  assign estimates_address = apb_estimate_request ? apb_estimate_address
                           : picker_write ? picker_address
                           : {user, path};
  assign estimates_write_data = apb_estimate_request ? apb_estimate_write_data
                              : picker_write ? picker_data
                              : {32'd0, gain, 8'd0};
  assign estimates_write_mask = apb_estimate_request ? apb_estimate_write_mask
                              : gain_write ? GAIN_MASK
                              : {64{1'b1}};

  // Frame and search timers. Both count their first and last cycle and hold at their largest value.
  assign frame_timing = first_transfer || (phase != 3'd0 && frame_timer != '1);
  assign search_first_read = read_search && counter == '0 && pass_base == '0;
  assign search_timing = search_first_read || (picker_pending && search_timer != '1);
  assign search_record = entering_search || (picker_done && search_timer > search_longest);

  mud_clock_gate u_frame_timer_gate (
    .clk(clk),
    .enable(frame_timing),
    .test_enable(test_mode),
    .gated_clock(frame_timer_clock)
  );

  always_ff @(posedge frame_timer_clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_timer <= '0;
    end else if (first_transfer) begin
      frame_timer <= 24'd2;
    end else begin
      frame_timer <= frame_timer + 24'd1;
    end
  end

  mud_clock_gate u_search_timer_gate (
    .clk(clk),
    .enable(search_timing),
    .test_enable(test_mode),
    .gated_clock(search_timer_clock)
  );

  always_ff @(posedge search_timer_clock or negedge reset_n) begin
    if (!reset_n) begin
      search_timer <= '0;
    end else if (search_first_read) begin
      search_timer <= 16'd1;
    end else begin
      search_timer <= search_timer + 16'd1;
    end
  end

  mud_clock_gate u_search_record_gate (
    .clk(clk),
    .enable(search_record),
    .test_enable(test_mode),
    .gated_clock(search_record_clock)
  );

  always_ff @(posedge search_record_clock or negedge reset_n) begin
    if (!reset_n) begin
      search_longest <= '0;
    end else if (entering_search) begin
      search_longest <= '0;
    end else begin
      search_longest <= search_timer;
    end
  end

  mud_clock_gate u_result_gate (
    .clk(clk),
    .enable(frame_done),
    .test_enable(test_mode),
    .gated_clock(result_clock)
  );

  always_ff @(posedge result_clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_count <= '0;
      frame_cycles <= '0;
      search_cycles <= '0;
    end else begin
      frame_count <= frame_count + 16'd1;
      frame_cycles <= frame_timer;
      search_cycles <= search_longest;
    end
  end

endmodule
