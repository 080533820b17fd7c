// Residual buffer: even and odd banks of three 512x64 macros behind pin registers

module mud_residual_buffer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         even_enable,
  input  logic         even_write,
  input  logic [8:0]   even_address,
  input  logic [191:0] even_write_data,
  input  logic         odd_enable,
  input  logic         odd_write,
  input  logic [8:0]   odd_address,
  input  logic [191:0] odd_write_data,
  output logic [191:0] even_read_data,
  output logic [191:0] odd_read_data
);

  // Pin registers and clock gates of each macro
  for (genvar i = 0; i < 3; i++) begin : gen_even
    logic        control_clock;
    logic        address_clock;
    logic        data_clock;
    logic        enable_q;
    logic        write_q;
    logic [8:0]  address_q;
    logic [63:0] write_data_q;

    // Each macro has its own enable and write registers at its pins, because one pair for the bank drove pins
    // 2.4 mm apart past their slew limit. The gate keeps the three copies apart in synthesis.
    mud_clock_gate u_control_gate (
      .clk(clk),
      .enable(even_enable | enable_q),
      .test_enable(test_mode),
      .gated_clock(control_clock)
    );

    always_ff @(posedge control_clock or negedge reset_n) begin
      if (!reset_n) begin
        enable_q <= 1'b0;
        write_q <= 1'b0;
      end else begin
        enable_q <= even_enable;
        write_q <= even_write;
      end
    end

    mud_clock_gate u_address_gate (
      .clk(clk),
      .enable(even_enable),
      .test_enable(test_mode),
      .gated_clock(address_clock)
    );

    always_ff @(posedge address_clock) begin
      address_q <= even_address;
    end

    mud_clock_gate u_data_gate (
      .clk(clk),
      .enable(even_write),
      .test_enable(test_mode),
      .gated_clock(data_clock)
    );

    always_ff @(posedge data_clock) begin
      write_data_q <= even_write_data[64*i +: 64];
    end

    mud_sram_512x64 u_sram (
      .clk(clk),
      .enable(enable_q),
      .write(write_q),
      .address(address_q),
      .write_data(write_data_q),
      .read_data(even_read_data[64*i +: 64])
    );
  end

  for (genvar i = 0; i < 3; i++) begin : gen_odd
    logic        control_clock;
    logic        address_clock;
    logic        data_clock;
    logic        enable_q;
    logic        write_q;
    logic [8:0]  address_q;
    logic [63:0] write_data_q;

    // Each macro has its own enable and write registers at its pins, because one pair for the bank drove pins
    // 2.4 mm apart past their slew limit. The gate keeps the three copies apart in synthesis.
    mud_clock_gate u_control_gate (
      .clk(clk),
      .enable(odd_enable | enable_q),
      .test_enable(test_mode),
      .gated_clock(control_clock)
    );

    always_ff @(posedge control_clock or negedge reset_n) begin
      if (!reset_n) begin
        enable_q <= 1'b0;
        write_q <= 1'b0;
      end else begin
        enable_q <= odd_enable;
        write_q <= odd_write;
      end
    end

    mud_clock_gate u_address_gate (
      .clk(clk),
      .enable(odd_enable),
      .test_enable(test_mode),
      .gated_clock(address_clock)
    );

    always_ff @(posedge address_clock) begin
      address_q <= odd_address;
    end

    mud_clock_gate u_data_gate (
      .clk(clk),
      .enable(odd_write),
      .test_enable(test_mode),
      .gated_clock(data_clock)
    );

    always_ff @(posedge data_clock) begin
      write_data_q <= odd_write_data[64*i +: 64];
    end

    mud_sram_512x64 u_sram (
      .clk(clk),
      .enable(enable_q),
      .write(write_q),
      .address(address_q),
      .write_data(write_data_q),
      .read_data(odd_read_data[64*i +: 64])
    );
  end

endmodule
