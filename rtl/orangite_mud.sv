// Orangite-MUD multiuser detector with successive interference cancellation

module orangite_mud #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic [47:0] smp_data,
  output logic        smp_ready,
  output logic        sym_valid,
  output logic [7:0]  sym_data,
  output logic [3:0]  sym_user,
  output logic [3:0]  sym_index,
  input  logic        sym_ready,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        apb_irq
);

  // Resets
  logic                    core_reset_n;
  logic                    apb_reset_n;
  logic                    core_running;

  // Register file
  logic                    run;
  logic [15:0]             user_mask;
  logic                    memory_busy;
  logic [2:0]              phase;
  logic                    frame_done;
  logic [15:0]             frame_count;
  logic [23:0]             frame_cycles;
  logic [15:0]             search_cycles;
  logic [3:0]              doppler_user;
  logic [15:0]             doppler_step;

  // Sample writer
  logic                    load_start;
  logic                    first_transfer;
  logic                    last_transfer;
  logic                    load_restart;
  logic                    writer_write_valid;
  logic                    writer_write_odd;
  logic [8:0]              writer_write_address;
  logic [191:0]            writer_write_data;

  // Residual buffer and window network
  logic                    even_enable;
  logic                    even_write;
  logic [8:0]              even_address;
  logic [191:0]            even_write_data;
  logic                    odd_enable;
  logic                    odd_write;
  logic [8:0]              odd_address;
  logic [191:0]            odd_write_data;
  logic [191:0]            even_read_data;
  logic [191:0]            odd_read_data;
  logic                    capture;
  logic                    even_lower;
  logic [2:0]              rotation;
  logic [191:0]            read_even_q;
  logic [191:0]            read_odd_q;
  logic [383:0]            window;

  // Lanes
  logic [LANES-1:0]        lane_enable;
  logic                    lane_valid;
  logic [LANES-1:0]        lane_late_next;
  logic                    block_first;
  logic                    block_last;
  logic                    pass_first;
  logic                    pass_last;
  logic                    previous_block_first;
  logic                    previous_block_last;
  logic                    previous_pass_first;
  logic                    previous_pass_last;
  logic [3:0]              chips;
  logic [3:0]              lane_chips;
  logic [LANES-1:0][15:0]  tree_i;
  logic [LANES-1:0][15:0]  tree_q;
  logic [LANES-1:0]        tree_valid;
  logic [LANES*24-1:0]     energy;
  logic [LANES-1:0]        energy_valid;

  // Code store
  logic                    code_request;
  logic                    code_write;
  logic [7:0]              code_address;
  logic [15:0]             code_write_data;
  logic [15:0]             code_read_data;
  logic                    code_done;
  logic                    code_load_start;
  logic [3:0]              code_load_user;
  logic                    code_load_done;
  logic [5:0]              chip_group;
  logic [255:0]            code_bits;

  // Channel estimates
  logic                    apb_estimate_request;
  logic                    apb_estimate_write;
  logic [5:0]              apb_estimate_address;
  logic [63:0]             apb_estimate_write_data;
  logic [63:0]             apb_estimate_write_mask;
  logic                    estimates_enable;
  logic                    estimates_write;
  logic [5:0]              estimates_address;
  logic [63:0]             estimates_write_data;
  logic [63:0]             estimates_write_mask;
  logic [63:0]             estimates_read_data;

  // Path picker
  logic                    picker_enable;
  logic                    user_start;
  logic [3:0]              search_user;
  logic                    picker_done;
  logic                    rank_start;
  logic [15:0]             rank_users;
  logic                    rank_done;
  logic [63:0]             rank_order;
  logic [4:0]              rank_count;
  logic                    picker_write;
  logic [5:0]              picker_address;
  logic [63:0]             picker_data;

  // NCO, combiner and regenerator
  logic                    nco_enable;
  logic                    nco_start;
  logic [15:0]             nco_step;
  logic                    nco_advance;
  logic signed [11:0]      cosine;
  logic signed [11:0]      sine;
  logic                    combiner_enable;
  logic                    combiner_pass_start;
  logic                    combiner_first_path;
  logic                    combiner_pass_done;
  logic                    emit_start;
  logic [3:0]              emit_user;
  logic                    emit_done;
  logic                    gain_write;
  logic [23:0]             gain;
  logic [14:0]             decisions;
  logic                    regenerator_enable;
  logic                    regenerator_pass_start;
  logic [23:0]             path_gain;
  logic [2:0]              path_offset;
  logic                    row_valid;
  logic [9:0]              row;
  logic [9:0]              group;
  logic                    regenerator_write_valid;
  logic                    regenerator_write_odd;
  logic [8:0]              regenerator_write_address;
  logic [191:0]            regenerator_write_data;
  logic                    read_even;
  logic                    read_odd;
  logic [8:0]              read_even_address;
  logic [8:0]              read_odd_address;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Resets
  mud_reset_sync u_core_reset (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset_n_out(core_reset_n)
  );

  mud_reset_sync u_apb_reset (
    .clk(pclk),
    .reset_n_in(presetn),
    .test_mode(test_mode),
    .reset_n_out(apb_reset_n)
  );

  // Core reset as the APB side sees it: rst_n taken as data by a two-stage synchronizer on pclk, so that every
  // APB-side register reads one synchronous sample of it, in its fall as in its rise. It has no reset of its
  // own, so that it follows rst_n through an APB reset.
  mud_sync u_core_running (
    .clk(pclk),
    .reset_n(1'b1),
    .d(rst_n),
    .q(core_running)
  );

  // APB slave and registers
  mud_apb_regs #(
    .LANES(LANES)
  ) u_apb (
    .pclk(pclk),
    .apb_reset_n(apb_reset_n),
    .core_running(core_running),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .apb_irq(apb_irq),
    .clk(clk),
    .reset_n(core_reset_n),
    .test_mode(test_mode),
    .phase(phase),
    .frame_done(frame_done),
    .load_restart(load_restart),
    .frame_count(frame_count),
    .frame_cycles(frame_cycles),
    .search_cycles(search_cycles),
    .run(run),
    .user_mask(user_mask),
    .memory_busy(memory_busy),
    .doppler_user(doppler_user),
    .doppler_step(doppler_step),
    .code_request(code_request),
    .code_write(code_write),
    .code_address(code_address),
    .code_write_data(code_write_data),
    .code_read_data(code_read_data),
    .code_done(code_done),
    .estimate_request(apb_estimate_request),
    .estimate_write(apb_estimate_write),
    .estimate_address(apb_estimate_address),
    .estimate_write_data(apb_estimate_write_data),
    .estimate_write_mask(apb_estimate_write_mask),
    .estimate_read_data(estimates_read_data)
  );

  // Scheduler
  mud_scheduler #(
    .LANES(LANES)
  ) u_scheduler (
    .clk(clk),
    .reset_n(core_reset_n),
    .test_mode(test_mode),
    .run(run),
    .user_mask(user_mask),
    .memory_busy(memory_busy),
    .phase(phase),
    .frame_done(frame_done),
    .frame_count(frame_count),
    .frame_cycles(frame_cycles),
    .search_cycles(search_cycles),
    .load_start(load_start),
    .first_transfer(first_transfer),
    .last_transfer(last_transfer),
    .writer_write_valid(writer_write_valid),
    .writer_write_odd(writer_write_odd),
    .writer_write_address(writer_write_address),
    .writer_write_data(writer_write_data),
    .code_load_start(code_load_start),
    .code_load_user(code_load_user),
    .code_load_done(code_load_done),
    .chip_group(chip_group),
    .even_enable(even_enable),
    .even_write(even_write),
    .even_address(even_address),
    .even_write_data(even_write_data),
    .odd_enable(odd_enable),
    .odd_write(odd_write),
    .odd_address(odd_address),
    .odd_write_data(odd_write_data),
    .capture(capture),
    .even_lower(even_lower),
    .rotation(rotation),
    .lane_enable(lane_enable),
    .lane_valid(lane_valid),
    .lane_late_next(lane_late_next),
    .block_first(block_first),
    .block_last(block_last),
    .pass_first(pass_first),
    .pass_last(pass_last),
    .previous_block_first(previous_block_first),
    .previous_block_last(previous_block_last),
    .previous_pass_first(previous_pass_first),
    .previous_pass_last(previous_pass_last),
    .picker_enable(picker_enable),
    .user_start(user_start),
    .search_user(search_user),
    .picker_done(picker_done),
    .rank_start(rank_start),
    .rank_users(rank_users),
    .rank_done(rank_done),
    .rank_order(rank_order),
    .rank_count(rank_count),
    .picker_write(picker_write),
    .picker_address(picker_address),
    .picker_data(picker_data),
    .apb_estimate_request(apb_estimate_request),
    .apb_estimate_write(apb_estimate_write),
    .apb_estimate_address(apb_estimate_address),
    .apb_estimate_write_data(apb_estimate_write_data),
    .apb_estimate_write_mask(apb_estimate_write_mask),
    .estimates_enable(estimates_enable),
    .estimates_write(estimates_write),
    .estimates_address(estimates_address),
    .estimates_write_data(estimates_write_data),
    .estimates_write_mask(estimates_write_mask),
    .estimates_read_data(estimates_read_data),
    .nco_enable(nco_enable),
    .nco_start(nco_start),
    .nco_step(nco_step),
    .nco_advance(nco_advance),
    .combiner_enable(combiner_enable),
    .combiner_pass_start(combiner_pass_start),
    .combiner_first_path(combiner_first_path),
    .combiner_pass_done(combiner_pass_done),
    .emit_start(emit_start),
    .emit_user(emit_user),
    .emit_done(emit_done),
    .gain_write(gain_write),
    .gain(gain),
    .regenerator_enable(regenerator_enable),
    .regenerator_pass_start(regenerator_pass_start),
    .path_gain(path_gain),
    .path_offset(path_offset),
    .row_valid(row_valid),
    .row(row),
    .group(group),
    .regenerator_write_valid(regenerator_write_valid),
    .regenerator_write_odd(regenerator_write_odd),
    .regenerator_write_address(regenerator_write_address),
    .regenerator_write_data(regenerator_write_data),
    .read_even(read_even),
    .read_odd(read_odd),
    .read_even_address(read_even_address),
    .read_odd_address(read_odd_address)
  );

  // Sample writer
  mud_sample_writer u_writer (
    .clk(clk),
    .reset_n(core_reset_n),
    .test_mode(test_mode),
    .start(load_start),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .smp_data(smp_data),
    .smp_ready(smp_ready),
    .first_transfer(first_transfer),
    .last_transfer(last_transfer),
    .restart(load_restart),
    .write_valid(writer_write_valid),
    .write_odd(writer_write_odd),
    .write_address(writer_write_address),
    .write_data(writer_write_data)
  );

  // Residual buffer
  mud_residual_buffer u_residual (
    .clk(clk),
    .reset_n(core_reset_n),
    .test_mode(test_mode),
    .even_enable(even_enable),
    .even_write(even_write),
    .even_address(even_address),
    .even_write_data(even_write_data),
    .odd_enable(odd_enable),
    .odd_write(odd_write),
    .odd_address(odd_address),
    .odd_write_data(odd_write_data),
    .even_read_data(even_read_data),
    .odd_read_data(odd_read_data)
  );

  // Window network
  mud_window_network u_window (
    .clk(clk),
    .reset_n(core_reset_n),
    .test_mode(test_mode),
    .capture(capture),
    .even_lower(even_lower),
    .rotation(rotation),
    .even_read_data(even_read_data),
    .odd_read_data(odd_read_data),
    .read_even_q(read_even_q),
    .read_odd_q(read_odd_q),
    .window(window)
  );

  // Correlator lanes. Lane l takes window samples l to l + 7, or l + 8 to l + 15 (mod 16) when late.
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic [191:0] late_window;

    for (genvar k = 0; k < 8; k++) begin : gen_late_sample
      assign late_window[24*k +: 24] = window[24*((l + 8 + k) % 16) +: 24];
    end

    mud_lane u_lane (
      .clk(clk),
      .reset_n(core_reset_n),
      .test_mode(test_mode),
      .enable(lane_enable[l]),
      .window(window[24*l +: 192]),
      .late_window(late_window),
      .valid(lane_valid),
      .late_capture(capture),
      .late_next(lane_late_next[l]),
      .block_first(block_first),
      .block_last(block_last),
      .pass_first(pass_first),
      .pass_last(pass_last),
      .previous_block_first(previous_block_first),
      .previous_block_last(previous_block_last),
      .previous_pass_first(previous_pass_first),
      .previous_pass_last(previous_pass_last),
      .chips(lane_chips),
      .tree_i(tree_i[l]),
      .tree_q(tree_q[l]),
      .tree_valid(tree_valid[l]),
      .energy(energy[24*l +: 24]),
      .energy_valid(energy_valid[l])
    );
  end

  // Code store
  mud_code_store u_codes (
    .clk(clk),
    .reset_n(core_reset_n),
    .test_mode(test_mode),
    .access_request(code_request),
    .access_write(code_write),
    .access_address(code_address),
    .access_write_data(code_write_data),
    .access_read_data(code_read_data),
    .access_done(code_done),
    .load_start(code_load_start),
    .load_user(code_load_user),
    .load_done(code_load_done),
    .chip_group(chip_group),
    .chips(chips),
    .lane_chips(lane_chips),
    .code_bits(code_bits)
  );

  // Channel estimates
  mud_sram_64x64 u_estimates (
    .clk(clk),
    .enable(estimates_enable),
    .write(estimates_write),
    .address(estimates_address),
    .write_data(estimates_write_data),
    .write_mask(estimates_write_mask),
    .read_data(estimates_read_data)
  );

  // Path picker
  mud_path_picker #(
    .LANES(LANES)
  ) u_picker (
    .clk(clk),
    .reset_n(core_reset_n),
    .test_mode(test_mode),
    .enable(picker_enable),
    .user_start(user_start),
    .user(search_user),
    .search_user(doppler_user),
    .doppler_step(doppler_step),
    .energy_valid(energy_valid),
    .energy(energy),
    .estimate_write(picker_write),
    .estimate_address(picker_address),
    .estimate_data(picker_data),
    .user_done(picker_done),
    .rank_start(rank_start),
    .rank_users(rank_users),
    .rank_done(rank_done),
    .rank_order(rank_order),
    .rank_count(rank_count)
  );

  // Doppler NCO
  mud_nco u_nco (
    .clk(clk),
    .test_mode(test_mode),
    .enable(nco_enable),
    .start(nco_start),
    .step(nco_step),
    .advance(nco_advance),
    .cosine(cosine),
    .sine(sine)
  );

  // Combiner and soft-symbol port
  mud_combiner u_combiner (
    .clk(clk),
    .reset_n(core_reset_n),
    .test_mode(test_mode),
    .enable(combiner_enable),
    .pass_start(combiner_pass_start),
    .first_path(combiner_first_path),
    .tree_i(tree_i[0]),
    .tree_q(tree_q[0]),
    .tree_valid(tree_valid[0]),
    .cosine(cosine),
    .sine(sine),
    .gain_write(gain_write),
    .gain(gain),
    .pass_done(combiner_pass_done),
    .emit_start(emit_start),
    .emit_user(emit_user),
    .emit_done(emit_done),
    .decisions(decisions),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .sym_user(sym_user),
    .sym_index(sym_index),
    .sym_ready(sym_ready)
  );

  // Regenerator
  mud_regenerator u_regenerator (
    .clk(clk),
    .reset_n(core_reset_n),
    .test_mode(test_mode),
    .enable(regenerator_enable),
    .pass_start(regenerator_pass_start),
    .path_gain(path_gain),
    .path_offset(path_offset),
    .cosine(cosine),
    .sine(sine),
    .row_valid(row_valid),
    .row(row),
    .group(group),
    .chips(chips),
    .decisions(decisions),
    .read_even_q(read_even_q),
    .read_odd_q(read_odd_q),
    .read_even(read_even),
    .read_odd(read_odd),
    .read_even_address(read_even_address),
    .read_odd_address(read_odd_address),
    .write_valid(regenerator_write_valid),
    .write_odd(regenerator_write_odd),
    .write_address(regenerator_write_address),
    .write_data(regenerator_write_data)
  );

endmodule
