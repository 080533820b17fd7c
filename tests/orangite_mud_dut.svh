// orangite_mud with scan off, for the own benches

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_first = 1'b0;
  logic [47:0] smp_data = '0;
  logic        sym_ready = 1'b1;
  logic [11:0] apb_addr = '0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;

  wire [8:0]  scan_out;
  wire        smp_ready;
  wire        sym_valid;
  wire [7:0]  sym_data;
  wire [3:0]  sym_user;
  wire [3:0]  sym_index;
  wire [31:0] apb_rdata;
  wire        apb_ready;
  wire        apb_slverr;
  wire        apb_irq;

  orangite_mud dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .smp_data(smp_data),
    .smp_ready(smp_ready),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .sym_user(sym_user),
    .sym_index(sym_index),
    .sym_ready(sym_ready),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .apb_irq(apb_irq)
  );
