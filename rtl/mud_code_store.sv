// Code store: the code memory with its access port, and the code register of the user being processed. A load
// reads the user's 16 words in ascending order and shifts each into the top of the code register, so that
// word w ends in bits 16w+15:16w after the sixteenth. The four chips that the lanes use in a cycle are
// selected from the code register, and each lane registers them with its window.

module mud_code_store (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         access_request,
  input  logic         access_write,
  input  logic [7:0]   access_address,
  input  logic [15:0]  access_write_data,
  output logic [15:0]  access_read_data,
  output logic         access_done,
  input  logic         load_start,
  input  logic [3:0]   load_user,
  output logic         load_done,
  input  logic [5:0]   chip_group,
  output logic [3:0]   chips,
  output logic [3:0]   lane_chips,
  output logic [255:0] code_bits
);

  logic        sequence_clock;
  logic        address_clock;
  logic        data_clock;
  logic        read_data_clock;
  logic        code_clock;

  logic        sequence_step;
  logic        load_active;
  logic [3:0]  load_word;
  logic [3:0]  load_user_q;

  logic        request_enable;
  logic        request_write;
  logic [7:0]  request_address;
  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [15:0] write_data_q;
  logic [15:0] read_data;

  logic        access_pin;
  logic        access_read_pin;
  logic        load_pin;
  logic        load_last_pin;
  logic        access_return;
  logic        access_read_return;
  logic        load_return;
  logic        load_last_return;

  // Load sequence
  assign sequence_step = load_start | load_active;

  mud_clock_gate u_sequence_gate (
    .clk(clk),
    .enable(sequence_step),
    .test_enable(test_mode),
    .gated_clock(sequence_clock)
  );

  always_ff @(posedge sequence_clock or negedge reset_n) begin
    if (!reset_n) begin
      load_active <= 1'b0;
      load_word <= 4'd0;
      load_user_q <= 4'd0;
    end else if (load_start) begin
      load_active <= 1'b1;
      load_word <= 4'd0;
      load_user_q <= load_user;
    end else begin
      load_active <= load_word != 4'd15;
      load_word <= load_word + 4'd1;
    end
  end

  // Access and load share the macro port
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(access_request && (load_start || load_active))) else $error("code store access during a load");
    end
  end

  // Macro pin registers
  assign request_enable = access_request | load_active;
  assign request_write = access_request & access_write;
  assign request_address = load_active ? {load_user_q, load_word} : access_address;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= request_enable;
      write_q <= request_write;
    end
  end

  mud_clock_gate u_address_gate (
    .clk(clk),
    .enable(request_enable),
    .test_enable(test_mode),
    .gated_clock(address_clock)
  );

  always_ff @(posedge address_clock) begin
    address_q <= request_address;
  end

  mud_clock_gate u_data_gate (
    .clk(clk),
    .enable(request_write),
    .test_enable(test_mode),
    .gated_clock(data_clock)
  );

  always_ff @(posedge data_clock) begin
    write_data_q <= access_write_data;
  end

  mud_sram_256x16 u_sram (
    .clk(clk),
    .enable(enable_q),
    .write(write_q),
    .address(address_q),
    .write_data(write_data_q),
    .read_data(read_data)
  );

  // Return pipeline, one stage for the macro edge and one for its output
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      access_pin <= 1'b0;
      access_read_pin <= 1'b0;
      load_pin <= 1'b0;
      load_last_pin <= 1'b0;
      access_return <= 1'b0;
      access_read_return <= 1'b0;
      load_return <= 1'b0;
      load_last_return <= 1'b0;
      access_done <= 1'b0;
      load_done <= 1'b0;
    end else begin
      access_pin <= access_request;
      access_read_pin <= access_request & ~access_write;
      load_pin <= load_active;
      load_last_pin <= load_active & (load_word == 4'd15);
      access_return <= access_pin;
      access_read_return <= access_read_pin;
      load_return <= load_pin;
      load_last_return <= load_last_pin;
      access_done <= access_return;
      load_done <= load_last_return;
    end
  end

  // Access read data
  mud_clock_gate u_read_data_gate (
    .clk(clk),
    .enable(access_read_return),
    .test_enable(test_mode),
    .gated_clock(read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    access_read_data <= read_data;
  end

  // Code register
  mud_clock_gate u_code_gate (
    .clk(clk),
    .enable(load_return),
    .test_enable(test_mode),
    .gated_clock(code_clock)
  );

  always_ff @(posedge code_clock) begin
    code_bits <= {read_data, code_bits[255:16]};
  end

  // Chip broadcast. The lanes take the select unregistered and load it into a register of their own, so that
  // no single flip-flop drives the sign select of all eight lanes across the channel.
  assign lane_chips = code_bits[4*chip_group +: 4];

  always_ff @(posedge clk) begin
    chips <= lane_chips;
  end

endmodule
