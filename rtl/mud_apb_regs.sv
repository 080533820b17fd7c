// APB3 slave and register file. The pclk side holds the address and write data of an access and raises a
// request, which reaches the core side through a synchronizer. The core side serves it from its registers or the
// memories, holds the read data and error, and raises an acknowledge that crosses back. The four-phase handshake
// returns to idle on both sides before the next access, and an access that finds the core in reset completes
// with an error.

module mud_apb_regs #(
  parameter int LANES = 6
) (
  input  logic         pclk,
  input  logic         apb_reset_n,
  input  logic         core_running,
  input  logic [11:0]  apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,
  output logic         apb_irq,
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic [2:0]   phase,
  input  logic         frame_done,
  input  logic         load_restart,
  input  logic [15:0]  frame_count,
  input  logic [23:0]  frame_cycles,
  input  logic [15:0]  search_cycles,
  output logic         run,
  output logic [15:0]  user_mask,
  output logic         memory_busy,
  input  logic [3:0]   doppler_user,
  output logic [15:0]  doppler_step,
  output logic         code_request,
  output logic         code_write,
  output logic [7:0]   code_address,
  output logic [15:0]  code_write_data,
  input  logic [15:0]  code_read_data,
  input  logic         code_done,
  output logic         estimate_request,
  output logic         estimate_write,
  output logic [5:0]   estimate_address,
  output logic [63:0]  estimate_write_data,
  output logic [63:0]  estimate_write_mask,
  input  logic [63:0]  estimate_read_data
);

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_CODE,
    CORE_ESTIMATE_REQUEST,
    CORE_ESTIMATE_READ,
    CORE_ACKNOWLEDGE
  } core_state_t;

  localparam logic [31:0] IDENTITY = 32'h4D55_0000 | 32'(LANES);

  // APB side
  logic        hold_clock;
  logic        waiting;
  logic        request;
  logic        access;
  logic        accept;
  logic [9:0]  hold_word;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        acknowledge_sync;

  // Core side
  logic        capture_clock;
  logic        response_clock;
  logic        control_clock;
  logic        mask_clock;
  core_state_t core_state;
  logic        request_sync;
  logic        acknowledge;
  logic        irq_level;
  logic [9:0]  word;
  logic        write;
  logic [31:0] wdata;
  logic        is_register;
  logic        is_doppler;
  logic        is_code;
  logic        is_estimate;
  logic        is_memory;
  logic        idle;
  logic        register_write;
  logic [31:0] register_data;
  logic        respond;
  logic [31:0] response_data;
  logic        response_error;
  logic [31:0] core_rdata;
  logic        core_error;
  logic        irq_enable;
  logic        frame_done_event;
  logic        load_restart_event;
  wire  [255:0] doppler;
  logic [31:0] estimate_half;

  // APB side. core_running is rst_n through a two-stage synchronizer on pclk. Once it has fallen, an access that
  // the core reset meets completes with an error, even when its acknowledge is already on its way. An access
  // waits until the last handshake has returned to idle. The request that crosses to the core is the waiting
  // flag itself, one register, so that it is never left set when the access ends.
  assign access = apb_sel & apb_enable & ~apb_ready;
  assign accept = access & ~waiting & ~acknowledge_sync & core_running;
  assign request = waiting;

  always_ff @(posedge pclk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      waiting <= 1'b0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
      if (!waiting) begin
        if (access && !acknowledge_sync && !core_running) begin
          apb_ready <= 1'b1;
          apb_slverr <= 1'b1;
        end else if (accept) begin
          waiting <= 1'b1;
        end
      end else if (!core_running) begin
        waiting <= 1'b0;
        apb_ready <= 1'b1;
        apb_slverr <= 1'b1;
      end else if (acknowledge_sync) begin
        waiting <= 1'b0;
        apb_ready <= 1'b1;
        apb_slverr <= core_error;
        apb_rdata <= core_rdata;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset_n) begin
      assert (!request || waiting) else $error("APB request raised while no access waits");
    end
  end

  mud_clock_gate u_hold_gate (
    .clk(pclk),
    .enable(accept),
    .test_enable(test_mode),
    .gated_clock(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_word <= apb_addr[11:2];
    hold_write <= apb_write;
    hold_wdata <= apb_wdata;
  end

  mud_sync u_acknowledge_sync (
    .clk(pclk),
    .reset_n(apb_reset_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  mud_sync u_irq_sync (
    .clk(pclk),
    .reset_n(apb_reset_n),
    .d(irq_level),
    .q(apb_irq)
  );

  // Core side. The held address and data are stable while the request is high, so they cross without a
  // synchronizer.
  mud_sync u_request_sync (
    .clk(clk),
    .reset_n(reset_n),
    .d(request),
    .q(request_sync)
  );

  mud_clock_gate u_capture_gate (
    .clk(clk),
    .enable(core_state == CORE_IDLE && request_sync),
    .test_enable(test_mode),
    .gated_clock(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    word <= hold_word;
    write <= hold_write;
    wdata <= hold_wdata;
  end

  // Address decode
  assign is_register = word[9:3] == 7'd0;
  assign is_doppler = word[9:4] == 6'd1;
  assign is_code = word[9:8] == 2'b01;
  assign is_estimate = word[9:7] == 3'b100;
  assign is_memory = is_code | is_estimate;
  assign idle = phase == 3'd0;
  assign memory_busy = (core_state == CORE_DECODE && is_memory && idle)
                     || core_state == CORE_CODE
                     || core_state == CORE_ESTIMATE_REQUEST
                     || core_state == CORE_ESTIMATE_READ;

  // Register reads
  always_comb begin
    register_data = '0;
    if (is_doppler) begin
      register_data = 32'(doppler[16*word[3:0] +: 16]);
    end else begin
      case (word[2:0])
        3'd0: register_data = {30'd0, irq_enable, run};
        3'd1: register_data = 32'(user_mask);
        3'd2: register_data = {25'd0, phase, 3'd0, ~idle};
        3'd3: register_data = {30'd0, load_restart_event, frame_done_event};
        3'd4: register_data = 32'(frame_count);
        3'd5: register_data = 32'(frame_cycles);
        3'd6: register_data = 32'(search_cycles);
        default: register_data = IDENTITY;
      endcase
    end
  end

  // Handshake and memory access
  assign register_write = core_state == CORE_DECODE && write && (is_register || is_doppler);
  assign estimate_half = word[0] ? estimate_read_data[63:32] : estimate_read_data[31:0];

  always_comb begin
    respond = 1'b0;
    response_data = '0;
    response_error = 1'b0;
    case (core_state)
      CORE_DECODE: begin
        if (is_register || is_doppler) begin
          respond = 1'b1;
          response_data = write ? 32'd0 : register_data;
        end else if (!is_memory || !idle) begin
          respond = 1'b1;
          response_error = 1'b1;
        end
      end
      CORE_CODE: begin
        respond = code_done;
        response_data = write ? 32'd0 : 32'(code_read_data);
      end
      CORE_ESTIMATE_READ: begin
        respond = 1'b1;
        response_data = write ? 32'd0 : estimate_half;
      end
      default: begin
        respond = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
      code_request <= 1'b0;
      estimate_request <= 1'b0;
    end else begin
      code_request <= 1'b0;
      estimate_request <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_sync) begin
            core_state <= CORE_DECODE;
          end
        end
        CORE_DECODE: begin
          if (respond) begin
            core_state <= CORE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end else if (is_code) begin
            core_state <= CORE_CODE;
            code_request <= 1'b1;
          end else begin
            core_state <= CORE_ESTIMATE_REQUEST;
            estimate_request <= 1'b1;
          end
        end
        CORE_CODE: begin
          if (respond) begin
            core_state <= CORE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        CORE_ESTIMATE_REQUEST: begin
          core_state <= CORE_ESTIMATE_READ;
        end
        CORE_ESTIMATE_READ: begin
          core_state <= CORE_ACKNOWLEDGE;
          acknowledge <= 1'b1;
        end
        default: begin
          if (!request_sync) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  mud_clock_gate u_response_gate (
    .clk(clk),
    .enable(respond),
    .test_enable(test_mode),
    .gated_clock(response_clock)
  );

  always_ff @(posedge response_clock) begin
    core_rdata <= response_data;
    core_error <= response_error;
  end

  // Memory requests
  assign code_write = write;
  assign code_address = word[7:0];
  assign code_write_data = wdata[15:0];
  assign estimate_write = write;
  assign estimate_address = word[6:1];
  assign estimate_write_data = {wdata, wdata};
  assign estimate_write_mask = word[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // Control register
  mud_clock_gate u_control_gate (
    .clk(clk),
    .enable(register_write && is_register && word[2:0] == 3'd0),
    .test_enable(test_mode),
    .gated_clock(control_clock)
  );

  always_ff @(posedge control_clock or negedge reset_n) begin
    if (!reset_n) begin
      run <= 1'b0;
      irq_enable <= 1'b0;
    end else begin
      run <= wdata[0];
      irq_enable <= wdata[1];
    end
  end

  // User mask
  mud_clock_gate u_mask_gate (
    .clk(clk),
    .enable(register_write && is_register && word[2:0] == 3'd1),
    .test_enable(test_mode),
    .gated_clock(mask_clock)
  );

  always_ff @(posedge mask_clock or negedge reset_n) begin
    if (!reset_n) begin
      user_mask <= '0;
    end else begin
      user_mask <= wdata[15:0];
    end
  end

  // Events, set by the scheduler and cleared by writing ones. A set wins over a clear in the same cycle.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_done_event <= 1'b0;
      load_restart_event <= 1'b0;
      irq_level <= 1'b0;
    end else begin
      if (frame_done) begin
        frame_done_event <= 1'b1;
      end else if (register_write && is_register && word[2:0] == 3'd3 && wdata[0]) begin
        frame_done_event <= 1'b0;
      end
      if (load_restart) begin
        load_restart_event <= 1'b1;
      end else if (register_write && is_register && word[2:0] == 3'd3 && wdata[1]) begin
        load_restart_event <= 1'b0;
      end
      irq_level <= frame_done_event & irq_enable;
    end
  end

  // Doppler steps
  for (genvar u = 0; u < 16; u++) begin : gen_doppler
    logic        doppler_write;
    logic        doppler_clock;
    logic [15:0] step;

    assign doppler_write = register_write && is_doppler && word[3:0] == 4'(u);

    mud_clock_gate u_doppler_gate (
      .clk(clk),
      .enable(doppler_write),
      .test_enable(test_mode),
      .gated_clock(doppler_clock)
    );

    always_ff @(posedge doppler_clock or negedge reset_n) begin
      if (!reset_n) begin
        step <= '0;
      end else begin
        step <= wdata[15:0];
      end
    end

    assign doppler[16*u +: 16] = step;
  end

  assign doppler_step = doppler[16*doppler_user +: 16];

endmodule
