`timescale 1ns/1ps

// Self-checking testbench of orangite_mud, one run per +test=NAME
module orangite_mud_tb;

  // register map
  localparam logic [11:0] CTRL_ADDRESS = 12'h000;
  localparam logic [11:0] USER_MASK_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] EVENTS_ADDRESS = 12'h00C;
  localparam logic [11:0] FRAME_COUNT_ADDRESS = 12'h010;
  localparam logic [11:0] FRAME_CYCLES_ADDRESS = 12'h014;
  localparam logic [11:0] SEARCH_CYCLES_ADDRESS = 12'h018;
  localparam logic [11:0] ID_ADDRESS = 12'h01C;
  localparam logic [11:0] DOPPLER_ADDRESS = 12'h040;
  localparam logic [11:0] CODE_ADDRESS = 12'h400;
  localparam logic [11:0] ESTIMATE_ADDRESS = 12'h800;

  // register fields
  localparam logic [31:0] ID_VALUE = 32'h4D55_0006;
  localparam logic [31:0] RUN = 32'h1;
  localparam logic [31:0] IRQ_ENABLE = 32'h2;
  localparam logic [31:0] FRAME_DONE = 32'h1;
  localparam logic [31:0] LOAD_RESTART = 32'h2;
  localparam logic [31:0] STATUS_FIELDS = 32'h71;

  // frame sizes and limits
  localparam int BEATS = 4096;
  localparam int SYMBOLS = 15;
  localparam int SYMBOL_LINES = 257;
  localparam int SEARCH_READS = 2774;
  localparam int SEARCH_LIMIT = 2806;
  localparam int SEARCH_EXACT = 2798;
  localparam int LOAD_LIMIT = 4100;

  // The specification puts a four-user frame at about 47,000 cycles. We allow 5% over that figure.
  localparam int FRAME_LIMIT = 49350;

  // clocks
  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_PHASE = 3.3;
  localparam real TICK_DELAY = 1.0;
  localparam real RESET_OFFSET = 0.3;

  real clk_period;
  real reset_length;
  real last_pclk_rise;
  logic clk;
  logic pclk;
  logic clk_tick;
  logic pclk_tick;

  // ports
  logic rst_n;
  logic presetn;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  wire [8:0] scan_out;
  logic smp_valid;
  logic smp_first;
  logic [47:0] smp_data;
  wire smp_ready;
  wire sym_valid;
  wire [7:0] sym_data;
  wire [3:0] sym_user;
  wire [3:0] sym_index;
  logic sym_ready;
  logic [11:0] apb_addr;
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [31:0] apb_wdata;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  wire apb_irq;

  orangite_mud dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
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

  // run state
  string test_name;
  string case_name;
  string activity;
  bit failed;
  bit checks_on;
  bit expect_idle;
  bit random_inputs;
  int unsigned core_cycle;
  int unsigned core_reset_count;
  int unsigned apb_reset_count;
  real core_reset_time;

  // case data
  logic [15:0] case_codes [0:255];
  logic [15:0] case_setup [0:16];
  logic [47:0] case_beats [0:2*BEATS-1];
  logic [15:0] case_symbols [0:2*SYMBOL_LINES-1];
  logic [63:0] case_estimates [0:127];
  logic [15:0] case_mask;
  int case_users;
  int spare_user;

  task automatic fail(string reason);
    if (!failed) begin
      $display("BENCH FAIL %s (%0.3f ns, %s)", reason, $realtime, activity);
    end
    failed = 1;
    $finish;
  endtask

  function automatic logic [47:0] random_beat();
    return 48'({$urandom, $urandom});
  endfunction

  // Clock generators
  //
  // Every bench process acts TICK_DELAY after a rising edge: it reads the outputs that the edge set and
  // drives the inputs for the next edge, which keeps the bench free of races with zero-delay netlists.

  task automatic run_clocks();
    fork
      forever begin
        #(clk_period / 2.0);
        clk = 1;
        #(TICK_DELAY);
        clk_tick = 1;
        #(clk_period / 2.0 - TICK_DELAY);
        clk = 0;
        clk_tick = 0;
      end
      begin
        #(PCLK_PHASE);
        forever begin
          pclk = 1;
          #(TICK_DELAY);
          pclk_tick = 1;
          #(PCLK_PERIOD / 2.0 - TICK_DELAY);
          pclk = 0;
          pclk_tick = 0;
          #(PCLK_PERIOD / 2.0);
        end
      end
    join_none
  endtask

  always @(posedge clk) begin
    core_cycle++;
  end

  always @(posedge pclk) begin
    last_pclk_rise = $realtime;
  end

  // core cycle at the latest rise of apb_irq
  bit irq_seen;
  int unsigned irq_rise_cycle;

  always @(posedge pclk_tick) begin
    if (apb_irq && !irq_seen) begin
      irq_rise_cycle = core_cycle;
    end
    irq_seen = apb_irq;
  end

  // Resets

  task automatic pulse_core_reset(real length);
    rst_n = 0;
    core_reset_count++;
    core_reset_time = $realtime;
    expect_idle = 1;
    #(length);
    rst_n = 1;
  endtask

  // The APB master is reset with the slave, so it drops the bus at once.
  task automatic pulse_apb_reset(real length);
    presetn = 0;
    apb_reset_count++;
    apb_sel = 0;
    apb_enable = 0;
    #(length);
    presetn = 1;
  endtask

  task automatic pulse_both_resets(real length);
    fork
      pulse_core_reset(length);
      pulse_apb_reset(length);
    join
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(posedge pclk_tick);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk_tick);
  endtask

  // Sample stream driver

  typedef struct {
    int frame;
    int first;
    int last;
  } segment_t;

  // frame -1 offers random beats with smp_first low
  segment_t segment_queue[$];
  segment_t segment;
  bit segment_active;
  int beat;
  int gap_percent;
  bit idle_junk;
  bit offered_valid;
  bit offered_first;
  bit offered_segment;
  bit ready_seen;
  int unsigned stream_reset_mark;
  int unsigned beats_taken;
  int unsigned first_cycles[$];
  int unsigned last_beat_cycles[$];

  always @(posedge clk_tick) begin
    bit taken;

    // beat offered in the cycle just ended
    taken = offered_valid && ready_seen && rst_n && core_reset_count == stream_reset_mark;
    stream_reset_mark = core_reset_count;
    if (taken && offered_segment) begin
      beats_taken++;
      if (offered_first) begin
        first_cycles.push_back(core_cycle);
      end
      if (segment.frame >= 0 && beat == BEATS - 1) begin
        last_beat_cycles.push_back(core_cycle);
        if (smp_ready) begin
          fail("smp_ready is high in the cycle after the 4,096th beat");
        end
      end
      beat++;
      if (beat > segment.last) begin
        segment_active = 0;
      end
    end

    // next segment
    if (!segment_active && segment_queue.size() != 0) begin
      segment = segment_queue.pop_front();
      beat = segment.first;
      segment_active = 1;
    end

    // offer for the next edge
    offered_segment = 0;
    if (random_inputs) begin
      smp_valid = 1'($urandom);
      smp_first = 1'($urandom);
      smp_data = random_beat();
    end else if (segment_active && $urandom_range(99) >= gap_percent) begin
      offered_segment = 1;
      smp_valid = 1;
      if (segment.frame < 0) begin
        smp_first = 0;
        smp_data = random_beat();
      end else begin
        smp_first = beat == 0;
        smp_data = case_beats[segment.frame * BEATS + beat];
      end
    end else if (!segment_active && idle_junk && $urandom_range(1) == 1) begin
      smp_valid = 1;
      smp_first = 0;
      smp_data = random_beat();
    end else begin
      smp_valid = 0;
      smp_first = 1'($urandom);
      smp_data = random_beat();
    end
    offered_valid = smp_valid;
    offered_first = smp_first;
    ready_seen = smp_ready;
  end

  task automatic flush_stream();
    segment_queue.delete();
    segment_active = 0;
  endtask

  // Soft-symbol receiver and scoreboard

  typedef struct {
    int frame;
    int number;
    logic [15:0] word;
  } expected_symbol_t;

  expected_symbol_t expected_symbols[$];
  int stall_percent;
  int symbols_to_take;
  int symbols_taken;
  bit symbol_offered;
  bit symbol_accepted;
  logic [15:0] symbol_word;
  int unsigned symbol_reset_mark;

  function automatic string symbol_text(logic [15:0] word);
    return $sformatf("user %0d index %0d data %0d", word[15:12], word[11:8], $signed(word[7:0]));
  endfunction

  task automatic take_symbol(logic [15:0] word);
    expected_symbol_t expected;
    if (expected_symbols.size() == 0) begin
      fail($sformatf("soft symbol %s arrived when none was expected", symbol_text(word)));
    end else begin
      expected = expected_symbols.pop_front();
      if (word !== expected.word) begin
        fail($sformatf("frame %0d soft symbol %0d: expected %s, seen %s", expected.frame, expected.number,
                       symbol_text(expected.word), symbol_text(word)));
      end
    end
    symbols_taken++;
    if (symbols_to_take > 0) begin
      symbols_to_take--;
    end
  endtask

  always @(posedge clk_tick) begin
    bit reset_hit;

    // transfer or hold in the cycle just ended
    reset_hit = !rst_n || core_reset_count != symbol_reset_mark;
    symbol_reset_mark = core_reset_count;
    if (checks_on && !reset_hit && symbol_offered) begin
      if (symbol_accepted) begin
        take_symbol(symbol_word);
      end else if (!sym_valid || {sym_user, sym_index, sym_data} !== symbol_word) begin
        fail($sformatf("soft symbol %s changed while sym_ready was low", symbol_text(symbol_word)));
      end
    end

    // ready for the next edge
    if (random_inputs) begin
      sym_ready = 1'($urandom);
    end else if (symbols_to_take == 0) begin
      sym_ready = 0;
    end else begin
      sym_ready = $urandom_range(99) >= stall_percent;
    end
    symbol_offered = sym_valid;
    symbol_accepted = sym_ready;
    symbol_word = {sym_user, sym_index, sym_data};
  end

  // Output checks

  always @(negedge clk) begin
    if (checks_on) begin
      if (!rst_n && (smp_ready || sym_valid)) begin
        fail("smp_ready or sym_valid is high while rst_n is asserted");
      end
      if (expect_idle && smp_ready) begin
        fail("smp_ready is high in idle");
      end
      if (expect_idle && sym_valid) begin
        fail("sym_valid is high in idle");
      end
    end
  end

  always @(negedge pclk) begin
    if (checks_on) begin
      if (apb_rdata != 0 && !(apb_sel && apb_enable && !apb_write && apb_ready && !apb_slverr)) begin
        fail($sformatf("apb_rdata is 0x%08h outside the last cycle of a successful read", apb_rdata));
      end
      if (!presetn && (apb_ready || apb_slverr || apb_irq)) begin
        fail("apb_ready, apb_slverr or apb_irq is high while presetn is asserted");
      end
    end
  end

  // Random stimulus on every other input

  always @(posedge clk_tick) begin
    if (random_inputs) begin
      scan_en = 1'($urandom);
      test_mode = 1'($urandom);
      scan_in = 9'($urandom);
    end
  end

  always @(posedge pclk_tick) begin
    if (random_inputs) begin
      apb_sel = 1'($urandom);
      apb_enable = 1'($urandom);
      apb_write = 1'($urandom);
      apb_addr = 12'($urandom);
      apb_wdata = $urandom;
    end
  end

  // APB master
  //
  // An access drives the setup phase at a pclk tick (or at once with start_now), then the access phase,
  // and completes at the edge after the tick that sees apb_ready. It is abandoned when presetn falls.

  logic [31:0] apb_read_data;
  bit apb_error;
  bit apb_abandoned;
  int apb_cycles;
  real apb_ready_edge;

  function automatic bit apb_reset_hit(int unsigned mark);
    if (apb_reset_count == mark && presetn) begin
      return 0;
    end
    apb_sel = 0;
    apb_enable = 0;
    apb_abandoned = 1;
    return 1;
  endfunction

  // One process serves every access, so the bus protocol is built once.
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  bit request_start_now;
  int unsigned requests_issued;
  int unsigned requests_done;

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, bit start_now = 0);
    request_write = write;
    request_address = address;
    request_data = data;
    request_start_now = start_now;
    requests_issued++;
    wait (requests_done == requests_issued);
  endtask

  always begin
    wait (requests_done != requests_issued);
    apb_transfer(request_write, request_address, request_data, request_start_now);
    requests_done++;
  end

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, bit start_now);
    int unsigned mark;
    int waits;
    logic [31:0] read_data;
    bit error;

    // setup phase, never in the tick window after an edge
    if (!start_now || $realtime - last_pclk_rise < TICK_DELAY / 2.0) begin
      @(posedge pclk_tick);
    end
    mark = apb_reset_count;
    apb_abandoned = 0;
    apb_error = 0;
    apb_read_data = 0;
    apb_ready_edge = 0;
    apb_sel = 1;
    apb_enable = 0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : $urandom;
    apb_cycles = 1;

    // access phase
    @(posedge pclk_tick);
    if (apb_reset_hit(mark)) begin
      return;
    end
    apb_enable = 1;
    apb_cycles++;
    if (apb_ready) begin
      fail($sformatf("APB access to 0x%03h completed with no wait state", address));
    end
    waits = 0;
    while (!apb_ready) begin
      @(posedge pclk_tick);
      if (apb_reset_hit(mark)) begin
        return;
      end
      apb_cycles++;
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB access to 0x%03h did not complete in 400 pclk cycles", address));
        return;
      end
    end
    apb_ready_edge = $realtime - TICK_DELAY;
    error = apb_slverr;
    read_data = apb_rdata;

    // completion edge
    @(posedge pclk_tick);
    if (apb_reset_hit(mark)) begin
      return;
    end
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 1'($urandom);
    apb_addr = 12'($urandom);
    apb_wdata = $urandom;
    apb_error = error;
    apb_read_data = read_data;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, bit start_now = 0);
    apb_access(1, address, data, start_now);
    if (apb_abandoned || apb_error) begin
      fail($sformatf("APB write of 0x%08h to 0x%03h failed (slverr %0d, abandoned %0d)", data, address,
                     apb_error, apb_abandoned));
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, input bit start_now = 0);
    apb_access(0, address, 0, start_now);
    if (apb_abandoned || apb_error) begin
      fail($sformatf("APB read of 0x%03h failed (slverr %0d, abandoned %0d)", address, apb_error,
                     apb_abandoned));
    end
    data = apb_read_data;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  task automatic expect_error(bit write, logic [11:0] address, logic [31:0] data, string what,
                              bit start_now = 0);
    apb_access(write, address, data, start_now);
    if (apb_abandoned || !apb_error || apb_read_data != 0) begin
      fail($sformatf("%s: APB %s of 0x%03h gave slverr %0d, rdata 0x%08h (abandoned %0d), expected slverr",
                     what, write ? "write" : "read", address, apb_error, apb_read_data, apb_abandoned));
    end
  endtask

  task automatic expect_irq(bit level, string what);
    int cycles;
    cycles = 0;
    while (apb_irq !== level) begin
      if (cycles == 4) begin
        fail($sformatf("apb_irq is not %0d within 4 pclk cycles %s", level, what));
        return;
      end
      @(posedge pclk_tick);
      cycles++;
    end
  endtask

  task automatic expect_irq_stays(bit level, int cycles, string what);
    repeat (cycles) begin
      @(posedge pclk_tick);
      if (apb_irq !== level) begin
        fail($sformatf("apb_irq is not %0d %s", level, what));
      end
    end
  endtask

  // Case files

  task automatic load_case(string name, int frames);
    string folder;
    string path;
    int count;
    logic [15:0] mask;

    case_name = name;
    folder = {"tests/cases/", name, "/"};

    // A missing or short file leaves the marker in its last line, so each file is read with two markers.
    for (int pass = 0; pass < 2; pass++) begin
      logic [63:0] marker;
      marker = pass == 0 ? 64'hA5A5_A5A5_A5A5_A5A5 : 64'h5A5A_5A5A_5A5A_5A5A;
      for (int i = 0; i < 256; i++) begin
        case_codes[i] = marker[15:0];
      end
      for (int i = 0; i < 17; i++) begin
        case_setup[i] = marker[15:0];
      end
      for (int i = 0; i < 2 * BEATS; i++) begin
        case_beats[i] = marker[47:0];
      end
      for (int i = 0; i < 2 * SYMBOL_LINES; i++) begin
        case_symbols[i] = marker[15:0];
      end
      for (int i = 0; i < 128; i++) begin
        case_estimates[i] = marker;
      end

      $readmemh({folder, "codes.hex"}, case_codes);
      $readmemh({folder, "setup.hex"}, case_setup);
      for (int f = 0; f < frames; f++) begin
        $readmemh($sformatf("%sframe%0d.hex", folder, f), case_beats, f * BEATS, f * BEATS + BEATS - 1);
        $readmemh($sformatf("%ssymbols%0d.hex", folder, f), case_symbols, f * SYMBOL_LINES);
        $readmemh($sformatf("%sestimates%0d.hex", folder, f), case_estimates, f * 64, f * 64 + 63);
      end

      path = "";
      if (case_codes[255] === marker[15:0]) begin
        path = "codes.hex";
      end
      if (case_setup[16] === marker[15:0]) begin
        path = "setup.hex";
      end
      for (int f = 0; f < frames; f++) begin
        count = int'(case_symbols[f * SYMBOL_LINES]);
        if (case_beats[f * BEATS + BEATS - 1] === marker[47:0]) begin
          path = $sformatf("frame%0d.hex", f);
        end
        if (case_estimates[f * 64 + 63] === marker) begin
          path = $sformatf("estimates%0d.hex", f);
        end
        if (count === int'(marker[15:0]) || count > 240
            || case_symbols[f * SYMBOL_LINES + count] === marker[15:0]) begin
          path = $sformatf("symbols%0d.hex", f);
        end
      end
      if (path == "") begin
        break;
      end
      if (pass == 1) begin
        fail($sformatf("case file %s%s is missing or short", folder, path));
      end
    end

    mask = case_setup[0];
    case_mask = mask;
    case_users = $countones(mask);
    spare_user = -1;
    for (int u = 15; u >= 0; u--) begin
      if (!mask[u] && spare_user < 0) begin
        spare_user = u;
      end
    end
    for (int f = 0; f < frames; f++) begin
      if (int'(case_symbols[f * SYMBOL_LINES]) != SYMBOLS * case_users) begin
        fail($sformatf("case %s frame %0d lists %0d soft symbols for %0d users", name, f,
                       case_symbols[f * SYMBOL_LINES], case_users));
      end
    end
    $display("case %s: user mask 0x%04h, %0d frames", name, mask, frames);
  endtask

  // Case programming and frames

  task automatic program_codes();
    activity = $sformatf("writing the codes of case %s", case_name);
    for (int u = 0; u < 16; u++) begin
      if (case_mask[u]) begin
        for (int w = 16 * u; w < 16 * u + 16; w++) begin
          write_register(CODE_ADDRESS + 12'(4 * w), {16'h0, case_codes[w]});
        end
      end
    end
  endtask

  task automatic program_registers();
    activity = $sformatf("writing the registers of case %s", case_name);
    write_register(USER_MASK_ADDRESS, {16'h0, case_mask});
    for (int u = 0; u < 16; u++) begin
      write_register(DOPPLER_ADDRESS + 12'(4 * u), {16'h0, case_setup[1 + u]});
    end
    write_register(CTRL_ADDRESS, IRQ_ENABLE);
  endtask

  task automatic expect_symbols(int frame);
    for (int i = 0; i < case_symbols[frame * SYMBOL_LINES]; i++) begin
      expected_symbols.push_back(expected_symbol_t'{frame, i, case_symbols[frame * SYMBOL_LINES + 1 + i]});
    end
  endtask

  task automatic queue_frame(int frame);
    expect_symbols(frame);
    segment_queue.push_back(segment_t'{frame, 0, BEATS - 1});
  endtask

  task automatic start_run(bit single);
    expect_idle = 0;
    write_register(CTRL_ADDRESS, RUN | IRQ_ENABLE);
    if (single) begin
      write_register(CTRL_ADDRESS, IRQ_ENABLE);
    end
  endtask

  function automatic int frame_timeout(int users);
    int load;
    int symbols;
    load = BEATS * 100 / (100 - gap_percent);
    symbols = SYMBOLS * 100 / (100 - stall_percent);
    return (load + users * (SEARCH_LIMIT + 8 * 1000 + symbols) + 2000) * 3 / 2;
  endfunction

  task automatic check_status(logic [31:0] status, inout int last_phase);
    int phase;
    phase = int'(status[6:4]);
    if ((status & ~STATUS_FIELDS) != 0 || phase > 5 || status[0] != (phase != 0)) begin
      fail($sformatf("STATUS reads 0x%08h", status));
    end
    if (phase < last_phase && phase > 1) begin
      fail($sformatf("STATUS phase went from %0d back to %0d", last_phase, phase));
    end
    last_phase = phase;
  endtask

  logic [31:0] events_seen;
  int unsigned search_cycles_seen;

  // Waits for apb_irq, clears the event and checks the frame's counters. first_index selects the
  // smp_first transfer that began the frame, or is -1 where the frame was restarted.
  task automatic wait_frame_done(int frame, int first_index, int frame_count, bit poll_status,
                                 output int unsigned frame_cycles, output int unsigned search_cycles);
    int unsigned start;
    int unsigned limit;
    int unsigned done_cycle;
    int unsigned measured;
    int unsigned lag;
    int last_phase;
    logic [31:0] data;

    activity = $sformatf("waiting for frame %0d of case %s", frame, case_name);
    start = core_cycle;
    limit = frame_timeout(case_users);
    last_phase = 0;
    while (!(apb_irq && presetn)) begin
      if (core_cycle - start > limit) begin
        fail($sformatf("frame %0d did not end in %0d cycles", frame, limit));
        return;
      end
      if (poll_status) begin
        read_register(STATUS_ADDRESS, data);
        check_status(data, last_phase);
      end else begin
        @(posedge pclk_tick);
      end
    end
    @(negedge pclk);
    done_cycle = irq_rise_cycle;

    // event and interrupt
    read_register(EVENTS_ADDRESS, events_seen);
    if (!events_seen[0]) begin
      fail($sformatf("apb_irq is high while EVENTS reads 0x%08h", events_seen));
    end
    write_register(EVENTS_ADDRESS, FRAME_DONE);
    expect_irq(0, "after EVENTS.frame_done is cleared");

    // every soft symbol of the frame has arrived
    if (expected_symbols.size() != 0 && expected_symbols[0].frame == frame) begin
      fail($sformatf("frame %0d ended with soft symbol %0d (%s) still expected", frame,
                     expected_symbols[0].number, symbol_text(expected_symbols[0].word)));
    end

    // counters
    expect_register(FRAME_COUNT_ADDRESS, frame_count, "FRAME_COUNT after a frame");
    read_register(FRAME_CYCLES_ADDRESS, data);
    frame_cycles = data;
    if (data[31:24] != 0) begin
      fail($sformatf("FRAME_CYCLES reads 0x%08h", data));
    end
    read_register(SEARCH_CYCLES_ADDRESS, data);
    search_cycles = data;
    if (data[31:16] != 0) begin
      fail($sformatf("SEARCH_CYCLES reads 0x%08h", data));
    end
    if (case_users != 0 && (search_cycles < SEARCH_READS || search_cycles > SEARCH_LIMIT)) begin
      fail($sformatf("SEARCH_CYCLES is %0d, expected %0d to %0d", search_cycles, SEARCH_READS, SEARCH_LIMIT));
    end

    // The specification gives the search time exactly, so that a picker that ends its writes early or a
    // scheduler that adds a read cycle shows here.
    if (case_users != 0 && search_cycles != SEARCH_EXACT) begin
      fail($sformatf("SEARCH_CYCLES is %0d, the specification gives %0d", search_cycles, SEARCH_EXACT));
    end

    // The pass lengths show at the ports only in this sum. It depends on the lane count alone, so every frame
    // of a run must give the same figure.
    if (case_users != 0) begin
      if (search_cycles_seen != 0 && search_cycles != search_cycles_seen) begin
        fail($sformatf("SEARCH_CYCLES is %0d, but %0d in an earlier frame", search_cycles, search_cycles_seen));
      end
      search_cycles_seen = search_cycles;
    end

    // FRAME_CYCLES against the bench's count from the smp_first transfer to the rise of apb_irq
    if (first_index >= 0) begin
      if (first_index >= first_cycles.size()) begin
        fail($sformatf("frame %0d ended before its smp_first beat was taken", frame));
        return;
      end
      measured = done_cycle - first_cycles[first_index];
      lag = $rtoi(4.0 * PCLK_PERIOD / clk_period) + 4;
      if (measured + 2 < frame_cycles || measured > frame_cycles + lag) begin
        fail($sformatf("FRAME_CYCLES is %0d, but apb_irq rose %0d cycles after the smp_first beat",
                       frame_cycles, measured));
      end
    end
    $display("frame %0d of case %s: frame_cycles %0d, search_cycles %0d", frame, case_name, frame_cycles,
             search_cycles);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int polls;
    activity = $sformatf("waiting for idle after case %s", case_name);
    polls = 0;
    forever begin
      read_register(STATUS_ADDRESS, status);
      if (!status[0]) begin
        break;
      end
      polls++;
      if (polls > 2000) begin
        fail($sformatf("STATUS still reads 0x%08h", status));
        return;
      end
    end
    if (status != 0) begin
      fail($sformatf("STATUS reads 0x%08h when not busy", status));
    end
    expect_idle = 1;
  endtask

  task automatic check_estimates(int frame);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] expected;
    int w;
    activity = $sformatf("reading the channel estimates of case %s", case_name);
    for (int u = 0; u < 16; u++) begin
      if (case_mask[u]) begin
        for (int p = 0; p < 4; p++) begin
          w = 4 * u + p;
          read_register(ESTIMATE_ADDRESS + 12'(8 * w), low);
          read_register(ESTIMATE_ADDRESS + 12'(8 * w + 4), high);
          expected = case_estimates[frame * 64 + w];
          if ({high, low} !== expected) begin
            fail($sformatf("frame %0d estimate word %0d (user %0d path %0d): expected 0x%016h, seen 0x%016h",
                           frame, w, u, p, expected, {high, low}));
          end
        end
      end
    end
  endtask

  // One frame from idle to idle, with soft symbols, counters and estimates checked.
  task automatic run_one_frame(int frame_count, int junk_beats, bit poll_status);
    int unsigned frame_cycles;
    int unsigned search_cycles;
    int first_index;
    if (junk_beats > 0) begin
      segment_queue.push_back(segment_t'{-1, 0, junk_beats - 1});
    end
    first_index = first_cycles.size();
    queue_frame(0);
    start_run(1);
    wait_frame_done(0, first_index, frame_count, poll_status, frame_cycles, search_cycles);
    if (events_seen != FRAME_DONE) begin
      fail($sformatf("EVENTS reads 0x%08h after a frame without restart", events_seen));
    end
    wait_idle();
    check_estimates(0);
  endtask

  // Runs

  task automatic test_workload();
    int unsigned frame_cycles [2];
    int unsigned search_cycles [2];
    int unsigned load_cycles;
    int gap;
    int first_index;
    int last_index;

    load_case("workload", 2);
    program_codes();
    program_registers();

    // two frames back to back with run held
    first_index = first_cycles.size();
    last_index = last_beat_cycles.size();
    queue_frame(0);
    queue_frame(1);
    start_run(0);
    wait_frame_done(0, first_index, 1, 0, frame_cycles[0], search_cycles[0]);
    write_register(CTRL_ADDRESS, IRQ_ENABLE);
    wait_frame_done(1, first_index + 1, 2, 0, frame_cycles[1], search_cycles[1]);
    wait_idle();
    check_estimates(1);

    // throughput
    load_cycles = last_beat_cycles[last_index] - first_cycles[first_index];
    if (load_cycles >= LOAD_LIMIT) begin
      fail($sformatf("the load of frame 0 took %0d cycles, expected under %0d", load_cycles, LOAD_LIMIT));
    end
    gap = int'(first_cycles[first_index + 1] - first_cycles[first_index]) - int'(frame_cycles[0]);
    if (gap > 8) begin
      fail($sformatf("frame 1 began %0d cycles after frame 0 ended, with its first beat waiting", gap));
    end
    for (int f = 0; f < 2; f++) begin
      if (frame_cycles[f] > FRAME_LIMIT) begin
        fail($sformatf("frame %0d took %0d cycles, expected at most %0d", f, frame_cycles[f], FRAME_LIMIT));
      end
    end
    $display("FIGURE search_cycles %0d", search_cycles[0] > search_cycles[1] ? search_cycles[0] : search_cycles[1]);
    $display("FIGURE frame_cycles %0d", frame_cycles[0] > frame_cycles[1] ? frame_cycles[0] : frame_cycles[1]);
  endtask

  function automatic logic [15:0] code_pattern(int w);
    return 16'(w * 32'h0101 ^ 32'hC35A ^ (w << 7));
  endfunction

  function automatic logic [31:0] estimate_pattern(int w, bit half);
    return 32'(w * 32'h0404_0405 ^ (half ? 32'h9E37_79B9 : 32'h7F4A_7C15) ^ (w << 21));
  endfunction

  // every register, with USER_MASK and DOPPLER as given
  task automatic expect_register_values(string what, logic [31:0] user_mask, bit doppler_written);
    logic [11:0] addresses [8] = '{CTRL_ADDRESS, USER_MASK_ADDRESS, STATUS_ADDRESS, EVENTS_ADDRESS,
                                   FRAME_COUNT_ADDRESS, FRAME_CYCLES_ADDRESS, SEARCH_CYCLES_ADDRESS, ID_ADDRESS};
    logic [31:0] values [8] = '{0, user_mask, 0, 0, 0, 0, 0, ID_VALUE};
    for (int i = 0; i < 24; i++) begin
      if (i < 8) begin
        expect_register(addresses[i], values[i], what);
      end else begin
        expect_register(DOPPLER_ADDRESS + 12'(4 * (i - 8)), doppler_written ? {16'h0, code_pattern(i + 292)} : 0,
                        what);
      end
    end
  endtask

  task automatic expect_reset_values(string what);
    expect_register_values(what, 0, 0);
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [14] = '{12'h020, 12'h024, 12'h038, 12'h03C, 12'h080, 12'h0FC, 12'h100, 12'h200,
                                   12'h3FC, 12'hA00, 12'hA04, 12'hBFC, 12'hC00, 12'hFFC};
    logic [11:0] read_only [5] = '{STATUS_ADDRESS, FRAME_COUNT_ADDRESS, FRAME_CYCLES_ADDRESS,
                                   SEARCH_CYCLES_ADDRESS, ID_ADDRESS};
    logic [31:0] data;
    int last_phase;
    int polls;

    case_name = "registers";
    case_mask = 0;
    case_users = 0;

    // reset values
    activity = "reset values";
    expect_reset_values("reset value");
    expect_register(ID_ADDRESS | 12'h1, ID_VALUE, "address bits 1:0 ignored");
    expect_register(ID_ADDRESS | 12'h2, ID_VALUE, "address bits 1:0 ignored");
    expect_register(ID_ADDRESS | 12'h3, ID_VALUE, "address bits 1:0 ignored");

    // read and write, reserved bits
    activity = "register read and write";
    write_register(USER_MASK_ADDRESS, 32'hFFFF_FFFF);
    expect_register(USER_MASK_ADDRESS, 32'h0000_FFFF, "USER_MASK reserved bits");
    write_register(USER_MASK_ADDRESS | 12'h3, 32'h5A5A_A5A5);
    expect_register(USER_MASK_ADDRESS, 32'h0000_A5A5, "USER_MASK written with address bits 1:0 set");
    for (int u = 0; u < 16; u++) begin
      write_register(DOPPLER_ADDRESS + 12'(4 * u), {16'hFFFF, code_pattern(u + 300)});
    end
    for (int u = 0; u < 16; u++) begin
      expect_register(DOPPLER_ADDRESS + 12'(4 * u), {16'h0, code_pattern(u + 300)}, "DOPPLER read back");
    end
    write_register(CTRL_ADDRESS, 32'hFFFF_FFFE);
    expect_register(CTRL_ADDRESS, IRQ_ENABLE, "CTRL reserved bits");
    write_register(CTRL_ADDRESS, 0);
    expect_register(CTRL_ADDRESS, 0, "CTRL cleared");

    // read-only registers and EVENTS ignore these writes, with or without slverr
    foreach (read_only[i]) begin
      apb_access(1, read_only[i], 32'hFFFF_FFFF);
      if (apb_abandoned) begin
        fail($sformatf("write to read-only 0x%03h was abandoned", read_only[i]));
      end
    end
    write_register(EVENTS_ADDRESS, 32'hFFFF_FFFF);
    expect_reset_values_after_writes();

    // unmapped addresses
    activity = "unmapped addresses";
    foreach (unmapped[i]) begin
      expect_error(1, unmapped[i], 32'hFFFF_FFFF, "unmapped address");
      expect_error(0, unmapped[i], 0, "unmapped address");
    end
    expect_reset_values_after_writes();

    // memory windows in idle
    activity = "CODE window in idle";
    for (int w = 0; w < 256; w++) begin
      write_register(CODE_ADDRESS + 12'(4 * w), {16'hFFFF, code_pattern(w)});
    end
    for (int w = 0; w < 256; w++) begin
      expect_register(CODE_ADDRESS + 12'(4 * w), {16'h0, code_pattern(w)}, "CODE read back");
    end
    activity = "ESTIMATE window in idle";
    for (int w = 0; w < 64; w++) begin
      write_register(ESTIMATE_ADDRESS + 12'(8 * w), estimate_pattern(w, 0));
    end
    for (int w = 0; w < 64; w++) begin
      write_register(ESTIMATE_ADDRESS + 12'(8 * w + 4), estimate_pattern(w, 1));
    end
    for (int w = 0; w < 64; w++) begin
      expect_register(ESTIMATE_ADDRESS + 12'(8 * w), estimate_pattern(w, 0), "ESTIMATE low half");
      expect_register(ESTIMATE_ADDRESS + 12'(8 * w + 4), estimate_pattern(w, 1), "ESTIMATE high half");
    end

    // a write to one half leaves the other
    for (int w = 0; w < 64; w++) begin
      write_register(ESTIMATE_ADDRESS + 12'(8 * w + 4 * (w % 2)), ~estimate_pattern(w, bit'(w % 2)));
    end
    for (int w = 0; w < 64; w++) begin
      expect_register(ESTIMATE_ADDRESS + 12'(8 * w), w % 2 == 0 ? ~estimate_pattern(w, 0) : estimate_pattern(w, 0),
                      "ESTIMATE low half after a half write");
      expect_register(ESTIMATE_ADDRESS + 12'(8 * w + 4), w % 2 == 1 ? ~estimate_pattern(w, 1) : estimate_pattern(w, 1),
                      "ESTIMATE high half after a half write");
    end

    // memory windows are closed from the access right after the write that sets run
    activity = "memory windows while busy";
    write_register(USER_MASK_ADDRESS, 0);
    expect_idle = 0;
    write_register(CTRL_ADDRESS, RUN);
    expect_error(1, CODE_ADDRESS + 12'(4 * 17), 32'h0000_1234, "CODE write right after run is set", 1);
    expect_error(0, CODE_ADDRESS + 12'(4 * 17), 0, "CODE read while busy", 1);
    expect_error(1, ESTIMATE_ADDRESS + 12'(8 * 5), 32'h1234_5678, "ESTIMATE write while busy");
    expect_error(1, ESTIMATE_ADDRESS + 12'(8 * 5 + 4), 32'h8765_4321, "ESTIMATE write while busy");
    expect_error(0, ESTIMATE_ADDRESS + 12'(8 * 5 + 4), 0, "ESTIMATE read while busy");
    expect_error(1, CODE_ADDRESS | 12'h3, 32'h0000_4321, "CODE write while busy");
    expect_register(STATUS_ADDRESS, 32'h11, "STATUS in the load phase");
    expect_register(USER_MASK_ADDRESS, 0, "USER_MASK while busy");

    // run cleared while busy, then a load restarted by smp_first
    write_register(CTRL_ADDRESS, 0);
    for (int i = 0; i < BEATS; i++) begin
      case_beats[i] = random_beat();
    end
    segment_queue.push_back(segment_t'{0, 0, 63});
    segment_queue.push_back(segment_t'{0, 0, BEATS - 1});
    activity = "frame with no user";
    last_phase = 1;
    polls = 0;
    forever begin
      read_register(EVENTS_ADDRESS, data);
      if (data[0]) begin
        break;
      end
      read_register(STATUS_ADDRESS, data);
      check_status(data, last_phase);
      polls++;
      if (polls > 2000) begin
        fail("a frame with no user did not end");
        return;
      end
    end
    wait_idle();
    expect_register(EVENTS_ADDRESS, FRAME_DONE | LOAD_RESTART, "EVENTS after a restarted load");
    expect_register(FRAME_COUNT_ADDRESS, 1, "FRAME_COUNT after a frame");
    read_register(FRAME_CYCLES_ADDRESS, data);
    if (data < BEATS || data > 2 * BEATS) begin
      fail($sformatf("FRAME_CYCLES reads %0d after a frame with no user", data));
    end
    expect_register(CODE_ADDRESS + 12'(4 * 17), {16'h0, code_pattern(17)}, "CODE word after a write while busy");
    expect_register(CODE_ADDRESS, {16'h0, code_pattern(0)}, "CODE word after a write while busy");
    expect_register(ESTIMATE_ADDRESS + 12'(8 * 5), estimate_pattern(5, 0), "ESTIMATE after a write while busy");
    expect_register(ESTIMATE_ADDRESS + 12'(8 * 5 + 4), ~estimate_pattern(5, 1), "ESTIMATE after a write while busy");

    // interrupt follows frame_done and irq_enable
    activity = "interrupt";
    expect_irq_stays(0, 8, "while CTRL.irq_enable is clear");
    write_register(CTRL_ADDRESS, IRQ_ENABLE);
    expect_irq(1, "after CTRL.irq_enable is set with EVENTS.frame_done set");
    write_register(CTRL_ADDRESS, 0);
    expect_irq(0, "after CTRL.irq_enable is cleared");
    write_register(CTRL_ADDRESS, IRQ_ENABLE);
    expect_irq(1, "after CTRL.irq_enable is set again");

    // EVENTS write one to clear
    activity = "EVENTS";
    write_register(EVENTS_ADDRESS, 0);
    expect_register(EVENTS_ADDRESS, FRAME_DONE | LOAD_RESTART, "EVENTS after writing 0");
    write_register(EVENTS_ADDRESS, 32'hFFFF_FFFC);
    expect_register(EVENTS_ADDRESS, FRAME_DONE | LOAD_RESTART, "EVENTS after writing reserved bits");
    write_register(EVENTS_ADDRESS, LOAD_RESTART);
    expect_register(EVENTS_ADDRESS, FRAME_DONE, "EVENTS after clearing load_restart");
    expect_irq_stays(1, 4, "while EVENTS.frame_done is set");
    write_register(EVENTS_ADDRESS, FRAME_DONE);
    expect_irq(0, "after EVENTS.frame_done is cleared");
    expect_register(EVENTS_ADDRESS, 0, "EVENTS after clearing frame_done");

    // a second frame, ended by the interrupt
    case_name = "registers";
    run_empty_frame(2);
  endtask

  task automatic run_empty_frame(int frame_count);
    int unsigned frame_cycles;
    int unsigned search_cycles;
    int first_index;
    first_index = first_cycles.size();
    segment_queue.push_back(segment_t'{0, 0, BEATS - 1});
    start_run(1);
    wait_frame_done(0, first_index, frame_count, 1, frame_cycles, search_cycles);
    wait_idle();
  endtask

  task automatic expect_reset_values_after_writes();
    expect_register_values("registers after other writes", 32'h0000_A5A5, 1);
  endtask

  task automatic test_case(string name, int gap, int stall, int junk_beats, int frame_count = 1);
    load_case(name, 1);
    program_codes();
    program_registers();
    gap_percent = gap;
    stall_percent = stall;
    run_one_frame(frame_count, junk_beats, 1);
  endtask

  // After rst_n alone: idle, run clear, registers at reset, memories kept.
  task automatic check_after_core_reset(string what, logic [15:0] spare_code, logic [63:0] spare_estimate);
    logic [31:0] low;
    logic [31:0] high;
    expected_symbols.delete();
    flush_stream();
    wait (rst_n);
    wait_pclk(6);
    activity = what;
    expect_reset_values(what);
    for (int u = 0; u < 16; u++) begin
      if (case_mask[u]) begin
        for (int w = 16 * u; w < 16 * u + 16; w++) begin
          expect_register(CODE_ADDRESS + 12'(4 * w), {16'h0, case_codes[w]}, {what, ": CODE kept"});
        end
      end
    end
    expect_register(CODE_ADDRESS + 12'(64 * spare_user), {16'h0, spare_code}, {what, ": CODE kept"});
    read_register(ESTIMATE_ADDRESS + 12'(32 * spare_user), low);
    read_register(ESTIMATE_ADDRESS + 12'(32 * spare_user + 4), high);
    if ({high, low} !== spare_estimate) begin
      fail($sformatf("%s: ESTIMATE word %0d reads 0x%016h, expected 0x%016h kept", what, 4 * spare_user,
                     {high, low}, spare_estimate));
    end
  endtask

  task automatic wait_phase(int phase, string what);
    logic [31:0] status;
    int last_phase;
    int polls;
    last_phase = 0;
    polls = 0;
    activity = what;
    forever begin
      read_register(STATUS_ADDRESS, status);
      check_status(status, last_phase);
      if (int'(status[6:4]) == phase) begin
        break;
      end
      polls++;
      if (polls > 5000) begin
        fail($sformatf("STATUS did not reach phase %0d", phase));
        return;
      end
    end
  endtask

  task automatic test_reset_core();
    logic [15:0] spare_code;
    logic [63:0] spare_estimate;
    logic [15:0] code_word;
    logic [31:0] data;
    int unsigned frame_cycles;
    int unsigned search_cycles;
    int resume;
    int cycles;
    int completed;
    bit error;
    bit required;

    load_case("single", 1);
    program_codes();
    program_registers();
    spare_code = code_pattern(spare_user);
    spare_estimate = {estimate_pattern(spare_user, 1), estimate_pattern(spare_user, 0)};
    write_register(CODE_ADDRESS + 12'(64 * spare_user), {16'h0, spare_code});
    write_register(ESTIMATE_ADDRESS + 12'(32 * spare_user), spare_estimate[31:0]);
    write_register(ESTIMATE_ADDRESS + 12'(32 * spare_user + 4), spare_estimate[63:32]);

    // rst_n in mid-search
    queue_frame(0);
    start_run(0);
    wait_phase(2, "waiting for the search phase");
    wait_clk($urandom_range(100, 1500));
    pulse_core_reset(reset_length);
    check_after_core_reset("after rst_n in mid-search", spare_code, spare_estimate);

    // rst_n in mid-emission, with sym_ready held low after five symbols
    program_registers();
    queue_frame(0);
    symbols_to_take = 5;
    start_run(0);
    activity = "waiting for five soft symbols";
    cycles = 0;
    while (symbols_to_take != 0 || !sym_valid) begin
      @(posedge clk_tick);
      cycles++;
      if (cycles > frame_timeout(case_users)) begin
        fail("five soft symbols did not arrive");
        return;
      end
    end
    wait_clk(20);
    pulse_core_reset(reset_length);
    symbols_to_take = -1;
    check_after_core_reset("after rst_n in mid-emission", spare_code, spare_estimate);

    // accesses while rst_n is held low
    activity = "APB access while rst_n is low";
    fork
      pulse_core_reset(40.0 * PCLK_PERIOD);
      begin
        wait_pclk(1);
        expect_error(1, USER_MASK_ADDRESS, 32'h0000_00FF, "write while rst_n is low");
        expect_error(0, ID_ADDRESS, 0, "read while rst_n is low");
        if (rst_n) begin
          fail("the accesses outlasted the reset");
        end
      end
    join
    wait_pclk(6);
    expect_register(USER_MASK_ADDRESS, 0, "USER_MASK written while rst_n was low");

    // accesses starting 0 to 4 pclk cycles after rst_n rises
    activity = "APB access right after rst_n rises";
    for (int j = 0; j <= 4; j++) begin
      logic [15:0] value;
      value = 16'($urandom) | 16'h1;
      @(posedge pclk_tick);
      pulse_core_reset(reset_length);
      wait_pclk(j);
      apb_access(1, USER_MASK_ADDRESS, {16'h0, value}, 1);
      error = apb_error;
      if (apb_abandoned || (j == 0 && !error)) begin
        fail($sformatf("APB write in pclk cycle %0d after rst_n rises: slverr %0d", j + 1, error));
      end
      wait_pclk(6);
      expect_register(USER_MASK_ADDRESS, error ? 0 : {16'h0, value}, "USER_MASK written right after rst_n rises");
    end

    // rst_n in mid-load; the rest of the old frame must be dropped
    program_registers();
    queue_frame(0);
    start_run(0);
    activity = "waiting for 1,000 beats";
    cycles = 0;
    while (beat < 1000 || !segment_active) begin
      @(posedge clk_tick);
      cycles++;
      if (cycles > 4 * BEATS) begin
        fail("the load did not take 1,000 beats");
        return;
      end
    end
    wait_clk($urandom_range(0, 7));
    pulse_core_reset(reset_length);
    resume = beat;
    check_after_core_reset("after rst_n in mid-load", spare_code, spare_estimate);
    segment_queue.push_back(segment_t'{0, resume, resume + 300});
    program_registers();
    run_one_frame(1, 0, 0);

    // smp_first in mid-load restarts the load
    segment_queue.push_back(segment_t'{0, 0, 499});
    queue_frame(0);
    start_run(1);
    wait_frame_done(0, -1, 2, 0, frame_cycles, search_cycles);
    if (events_seen != (FRAME_DONE | LOAD_RESTART)) begin
      fail($sformatf("EVENTS reads 0x%08h after a restarted load", events_seen));
    end
    expect_register(EVENTS_ADDRESS, LOAD_RESTART, "EVENTS after clearing frame_done");
    wait_idle();
    check_estimates(0);

    // rst_n falling in each pclk cycle of a register write and of a memory write
    activity = "rst_n during an APB access";
    write_register(DOPPLER_ADDRESS + 12'(4 * spare_user), 32'h0000_0123);
    cycles = apb_cycles;
    code_word = spare_code;
    completed = 0;
    for (int k = 0; k <= cycles + 2; k++) begin
      for (int memory = 0; memory < 2; memory++) begin
        logic [15:0] value;
        logic [11:0] address;
        value = 16'($urandom);
        address = memory != 0 ? CODE_ADDRESS + 12'(64 * spare_user) : USER_MASK_ADDRESS;
        fork
          apb_access(1, address, {16'h0, value});
          begin
            wait_pclk(k + 1);
            #(RESET_OFFSET);
            pulse_core_reset(reset_length);
          end
        join

        // The APB side learns of rst_n through two pclk stages, so a fall in the last three pclk cycles of the
        // access (the last one with apb_ready high) may let it complete normally. An earlier fall must give slverr.
        required = apb_ready_edge == 0 || core_reset_time < apb_ready_edge - 2.0 * PCLK_PERIOD;
        if (apb_abandoned || (required && !apb_error)) begin
          fail($sformatf("APB write of 0x%03h, rst_n fell %0.1f ns before apb_ready rose: slverr %0d, abandoned %0d",
                         address, apb_ready_edge - core_reset_time, apb_error, apb_abandoned));
        end
        completed += !apb_error;
        wait_pclk(6);
        expect_register(USER_MASK_ADDRESS, 0, "USER_MASK written while rst_n fell");
        if (memory != 0) begin
          read_register(address, data);
          if (data !== {16'h0, code_word} && data !== {16'h0, value}) begin
            fail($sformatf("CODE word written while rst_n fell reads 0x%08h, expected 0x%04h or 0x%04h", data,
                           code_word, value));
          end
          code_word = data[15:0];
        end
      end
    end
    expect_reset_values("after rst_n during APB writes");
    $display("%0d of %0d APB writes met by rst_n completed without slverr", completed, 2 * (cycles + 3));

    code_access_after_search_reset();
  endtask

  // rst_n early in the search phase, then a CODE write or read starting 1 to 4 pclk cycles after rst_n rises.
  // The whole code memory is read back at the end, because an access served at another word shows only there.
  task automatic code_access_after_search_reset();
    logic [15:0] code_image [256];
    logic [15:0] value;
    int loads;
    int target;
    int cycles;
    int served;
    bit write;

    activity = "writing every CODE word";
    for (int w = 0; w < 256; w++) begin
      code_image[w] = case_mask[w / 16] ? case_codes[w] : code_pattern(w);
      write_register(CODE_ADDRESS + 12'(4 * w), {16'h0, code_image[w]});
    end

    served = 0;
    for (int trial = 0; trial < 8; trial++) begin
      program_registers();
      loads = last_beat_cycles.size();
      segment_queue.push_back(segment_t'{0, 0, BEATS - 1});
      start_run(1);
      activity = $sformatf("waiting for the end of load %0d", trial);
      cycles = 0;
      while (last_beat_cycles.size() == loads) begin
        @(posedge clk_tick);
        cycles++;
        if (cycles > 2 * BEATS) begin
          fail("the load did not end");
          return;
        end
      end

      // rst_n 4 to 18 cycles into the search
      wait_clk(4 + 2 * trial);
      pulse_core_reset(reset_length);
      wait_pclk(1 + trial / 2);
      activity = $sformatf("CODE access %0d pclk cycles after rst_n rises in the search phase", 1 + trial / 2);
      write = trial % 2 == 0;
      target = 16 * spare_user + trial;
      value = ~code_image[target];
      apb_access(write, CODE_ADDRESS + 12'(4 * target), {16'h0, value}, 1);
      if (apb_abandoned) begin
        fail($sformatf("CODE %s of word %0d was abandoned", write ? "write" : "read", target));
      end
      if (!apb_error) begin
        served++;
        if (write) begin
          code_image[target] = value;
        end else if (apb_read_data !== {16'h0, code_image[target]}) begin
          fail($sformatf("CODE word %0d reads 0x%08h, expected 0x%04h", target, apb_read_data, code_image[target]));
        end
      end
    end

    activity = "reading every CODE word after accesses right after rst_n";
    for (int w = 0; w < 256; w++) begin
      expect_register(CODE_ADDRESS + 12'(4 * w), {16'h0, code_image[w]}, "CODE word after accesses right after rst_n");
    end
    $display("%0d of 8 CODE accesses right after rst_n in the search phase were served", served);
  endtask

  // DOPPLER write moved across the picker's writes of one user
  //
  // The write's setup edge is measured in clk cycles from the 4,096th transfer. The last beat is held back for
  // up to 22 cycles, which picks the phase of that transfer against pclk, so that a pclk edge falls within 0.05
  // cycles of the target. A write needs about 13 cycles to reach the core, and the picker's last write comes
  // SEARCH_EXACT cycles after the first read, so the range covers the picker's four writes with some to spare.
  localparam real SWEEP_FIRST = real'(SEARCH_EXACT + 11);
  localparam real SWEEP_LAST = real'(SEARCH_EXACT + 19);
  localparam real SWEEP_STEP = 0.9;

  task automatic doppler_sweep_frame(int user, logic [15:0] step_old, logic [15:0] step_new, real target,
                                     output real offset, output bit took_new);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] status;
    logic [15:0] steps [4];
    logic [63:0] expected;
    real edge_time;
    real period;
    real setup_edge;
    real miss;
    real best;
    int loads;
    int hold;
    int cycles;
    int polls;
    int unsigned edge_cycle;

    activity = $sformatf("DOPPLER sweep, frame for a write %0.2f cycles after the load", target);
    write_register(USER_MASK_ADDRESS, 32'(1) << user);
    write_register(DOPPLER_ADDRESS + 12'(4 * user), {16'h0, step_old});
    loads = last_beat_cycles.size();
    segment_queue.push_back(segment_t'{0, 0, BEATS - 2});
    start_run(1);
    cycles = 0;
    while (segment_active || segment_queue.size() != 0 || beat != BEATS - 1) begin
      @(posedge clk_tick);
      cycles++;
      if (cycles > 2 * BEATS) begin
        fail("the load did not take 4,095 beats");
        return;
      end
    end

    // hold that puts a pclk edge nearest the target
    period = $realtime;
    wait_clk(1);
    period = $realtime - period;
    edge_cycle = core_cycle;
    edge_time = $realtime - TICK_DELAY;
    best = PCLK_PERIOD;
    hold = 0;
    for (int h = 0; h < 23; h++) begin
      setup_edge = edge_time + (h + 2 + target) * period - last_pclk_rise;
      miss = setup_edge - PCLK_PERIOD * $floor(setup_edge / PCLK_PERIOD + 0.5);
      if (miss < 0) begin
        miss = -miss;
      end
      if (miss < best) begin
        best = miss;
        hold = h;
      end
    end

    // last beat, offered at the tick after the push and taken at the edge after that
    wait_clk(hold);
    #(2.0);
    segment_queue.push_back(segment_t'{0, BEATS - 1, BEATS - 1});
    cycles = 0;
    while (last_beat_cycles.size() == loads) begin
      @(posedge clk_tick);
      cycles++;
      if (cycles > 100) begin
        fail("the 4,096th beat was not taken");
        return;
      end
    end
    edge_time += (last_beat_cycles[loads] - edge_cycle) * period;
    setup_edge = edge_time + target * period - last_pclk_rise;
    setup_edge = last_pclk_rise + PCLK_PERIOD * $floor(setup_edge / PCLK_PERIOD + 0.5);
    offset = (setup_edge - edge_time) / period;

    // setup phase driven in the pclk cycle before its edge
    #(setup_edge - PCLK_PERIOD + 2.0 - $realtime);
    write_register(DOPPLER_ADDRESS + 12'(4 * user), {16'h0, step_new}, 1);

    // frame abandoned once the search is over
    polls = 0;
    do begin
      read_register(STATUS_ADDRESS, status);
      polls++;
      if (polls > 500) begin
        fail($sformatf("the search did not end, STATUS reads 0x%08h", status));
        return;
      end
    end while (status[6:4] <= 2);
    pulse_core_reset(reset_length);
    wait (rst_n);
    wait_pclk(6);

    // four paths with one step, and the picker's delay and energy
    for (int p = 0; p < 4; p++) begin
      read_register(ESTIMATE_ADDRESS + 12'(8 * (4 * user + p)), low);
      read_register(ESTIMATE_ADDRESS + 12'(8 * (4 * user + p) + 4), high);
      expected = case_estimates[4 * user + p];
      steps[p] = high[15:0];
      if (low[7:0] !== expected[7:0] || high[31:16] !== expected[63:48]) begin
        fail($sformatf("user %0d path %0d after a DOPPLER write in the search: delay %0d, energy 0x%04h, expected %0d, 0x%04h",
                       user, p, low[7:0], high[31:16], expected[7:0], expected[63:48]));
      end
    end
    if (steps[0] !== steps[1] || steps[0] !== steps[2] || steps[0] !== steps[3]
        || (steps[0] !== step_old && steps[0] !== step_new)) begin
      fail($sformatf("DOPPLER[%0d] written %0.2f cycles after the load: the four paths hold steps 0x%04h 0x%04h 0x%04h 0x%04h, expected all 0x%04h or all 0x%04h",
                     user, offset, steps[0], steps[1], steps[2], steps[3], step_old, step_new));
    end
    took_new = steps[0] === step_new;
  endtask

  task automatic doppler_sweep();
    real last_offset;
    real offset;
    int user;
    int frames;
    int took_new_count;
    logic [15:0] step_old;
    logic [15:0] step_new;
    bit took_new;

    load_case("doppler", 1);
    program_codes();
    user = 0;
    while (!case_mask[user]) begin
      user++;
    end
    step_old = case_setup[1 + user];
    step_new = step_old ^ 16'h5A3C;
    frames = 0;
    took_new_count = 0;
    last_offset = SWEEP_FIRST - SWEEP_STEP;
    for (real target = SWEEP_FIRST; target < SWEEP_LAST + SWEEP_STEP; target += SWEEP_STEP) begin
      doppler_sweep_frame(user, step_old, step_new, target, offset, took_new);
      $display("DOPPLER sweep: setup edge %0.2f cycles after the load, %s step", offset, took_new ? "new" : "old");

      // Steps under a cycle apart put the write into the core in every cycle of the range.
      if (offset - last_offset >= 1.0) begin
        fail($sformatf("the DOPPLER sweep went from %0.2f to %0.2f cycles", last_offset, offset));
      end
      last_offset = offset;
      frames++;
      took_new_count += took_new;
    end
    if (took_new_count == 0 || took_new_count == frames) begin
      fail($sformatf("every DOPPLER write of the sweep gave the %s step, so it missed the picker's writes",
                     took_new_count == 0 ? "old" : "new"));
    end
    $display("DOPPLER sweep: %0d frames from %0.0f to %0.0f cycles after the load, %0d with the new step", frames,
             SWEEP_FIRST, SWEEP_LAST, took_new_count);
  endtask

  task automatic test_reset_apb();
    logic [15:0] possible [2];
    logic [15:0] value;
    int unsigned frame_cycles;
    int unsigned search_cycles;
    int abandoned;
    int cycles;
    bit pulses_done;
    bit restart;

    load_case("single", 1);
    program_codes();
    program_registers();
    write_register(DOPPLER_ADDRESS + 12'(4 * spare_user), 32'h0000_0BAD);
    possible = '{16'h0BAD, 16'h0BAD};

    // presetn pulses during APB traffic while a frame runs
    queue_frame(0);
    start_run(1);
    pulses_done = 0;
    fork
      begin
        for (int i = 0; i < 5; i++) begin
          #($urandom_range(5000, 20000) * 1.0);
          pulse_apb_reset(reset_length);
        end
        pulses_done = 1;
      end
    join_none
    activity = "APB traffic and presetn pulses while a frame runs";
    abandoned = 0;
    restart = 0;
    cycles = 0;
    while (!(pulses_done && apb_irq && presetn)) begin
      if (restart) begin
        wait (presetn);
      end
      case (restart ? 1 : $urandom_range(3))
        0: begin
          value = 16'($urandom);
          apb_access(1, DOPPLER_ADDRESS + 12'(4 * spare_user), {16'h0, value}, restart);
          if (apb_abandoned) begin
            possible[1] = value;
          end else if (!apb_error) begin
            possible = '{value, value};
          end
        end
        1: begin
          apb_access(0, DOPPLER_ADDRESS + 12'(4 * spare_user), 0, restart);
          if (!apb_abandoned && !apb_error) begin
            if (apb_read_data !== {16'h0, possible[0]} && apb_read_data !== {16'h0, possible[1]}) begin
              fail($sformatf("DOPPLER[%0d] reads 0x%08h, expected 0x%04h or 0x%04h", spare_user, apb_read_data,
                             possible[0], possible[1]));
            end
            possible = '{apb_read_data[15:0], apb_read_data[15:0]};
          end
        end
        2: begin
          apb_access(0, USER_MASK_ADDRESS, 0, restart);
          if (!apb_abandoned && !apb_error && apb_read_data !== {16'h0, case_mask}) begin
            fail($sformatf("USER_MASK reads 0x%08h during APB resets", apb_read_data));
          end
        end
        default: begin
          apb_access(0, STATUS_ADDRESS, 0, restart);
          if (!apb_abandoned && !apb_error && (apb_read_data & ~STATUS_FIELDS) != 0) begin
            fail($sformatf("STATUS reads 0x%08h", apb_read_data));
          end
        end
      endcase
      if (!apb_abandoned && apb_error) begin
        fail("APB access while presetn pulses gave slverr");
      end
      if (restart && apb_abandoned) begin
        fail("the APB access in the first cycle after presetn rises was abandoned");
      end
      restart = apb_abandoned;
      abandoned += apb_abandoned;
      cycles++;
      if (cycles > 100000) begin
        fail("the frame did not end during APB traffic");
        return;
      end
    end
    if (abandoned == 0) begin
      fail("no presetn pulse met an APB access");
    end
    $display("presetn met %0d of %0d APB accesses during the frame", abandoned, cycles);
    wait_frame_done(0, -1, 1, 0, frame_cycles, search_cycles);
    wait_idle();
    check_estimates(0);
    expect_register(USER_MASK_ADDRESS, {16'h0, case_mask}, "USER_MASK after presetn pulses");

    // presetn in each pclk cycle of one transfer, then an access in the first cycle after it rises
    activity = "presetn during an APB write";
    write_register(DOPPLER_ADDRESS + 12'(4 * spare_user), 32'h0000_0ACE);
    cycles = apb_cycles;
    possible[0] = 16'h0ACE;
    for (int k = 0; k <= cycles; k++) begin
      value = 16'($urandom);
      fork
        apb_access(1, DOPPLER_ADDRESS + 12'(4 * spare_user), {16'h0, value});
        begin
          wait_pclk(k + 1);
          #(RESET_OFFSET);
          pulse_apb_reset(reset_length);
        end
      join
      if (!apb_abandoned && apb_error) begin
        fail($sformatf("APB write with presetn falling in cycle %0d gave slverr", k));
      end
      if (apb_abandoned) begin
        possible[1] = value;
      end else begin
        possible = '{value, value};
      end
      apb_access(0, DOPPLER_ADDRESS + 12'(4 * spare_user), 0, 1);
      if (apb_abandoned || apb_error) begin
        fail($sformatf("APB read in the first cycle after presetn rises: slverr %0d, abandoned %0d", apb_error,
                       apb_abandoned));
      end
      if (apb_read_data !== {16'h0, possible[0]} && apb_read_data !== {16'h0, possible[1]}) begin
        fail($sformatf("DOPPLER[%0d] written while presetn fell in cycle %0d reads 0x%08h, expected 0x%04h or 0x%04h",
                       spare_user, k, apb_read_data, possible[0], possible[1]));
      end
      possible[0] = apb_read_data[15:0];
    end
    expect_register(STATUS_ADDRESS, 0, "STATUS after presetn pulses");
    expect_register(USER_MASK_ADDRESS, {16'h0, case_mask}, "USER_MASK after presetn pulses");
    expect_register(FRAME_COUNT_ADDRESS, 1, "FRAME_COUNT after presetn pulses");
  endtask

  task automatic test_reset_both();
    logic [15:0] code_word;
    logic [31:0] data;
    int steps;
    int cycles;

    // random stimulus on every input from a random start
    activity = "random stimulus before the first reset";
    random_inputs = 1;
    wait_clk(200 + $urandom_range(200));
    random_inputs = 0;
    quiet_inputs();
    wait_clk(2);

    // both resets at the minimum length
    activity = "both resets from a random state";
    pulse_both_resets(reset_length);
    checks_on = 1;
    expect_idle = 1;
    first_access_after_both_resets();
    expect_reset_values("after both resets from a random state");
    expect_irq_stays(0, 4, "after both resets");

    load_case("single", 1);
    program_codes();
    code_word = code_pattern(spare_user);
    write_register(CODE_ADDRESS + 12'(64 * spare_user), {16'h0, code_word});

    // both resets in each clk cycle of a register write and of a memory write
    activity = "both resets during an APB write";
    write_register(DOPPLER_ADDRESS + 12'(4 * spare_user), 32'h0000_0123);
    cycles = apb_cycles;
    steps = $rtoi(cycles * PCLK_PERIOD / clk_period) + 2;
    for (int step = 0; step < steps; step++) begin
      for (int memory = 0; memory < 2; memory++) begin
        logic [15:0] value;
        logic [11:0] address;
        value = 16'($urandom);
        address = memory != 0 ? CODE_ADDRESS + 12'(64 * spare_user) : DOPPLER_ADDRESS + 12'(4 * spare_user);
        fork
          apb_access(1, address, {16'h0, value});
          begin
            wait_pclk(1);
            #(RESET_OFFSET + step * clk_period);
            pulse_both_resets(reset_length);
          end
        join
        first_access_after_both_resets();
        expect_register(STATUS_ADDRESS, 0, "STATUS after both resets");
        expect_register(DOPPLER_ADDRESS + 12'(4 * spare_user), 0, "DOPPLER written while both resets fell");
        if (memory != 0) begin
          read_register(address, data);
          if (data !== {16'h0, code_word} && data !== {16'h0, value}) begin
            fail($sformatf("CODE word written while both resets fell reads 0x%08h, expected 0x%04h or 0x%04h",
                           data, code_word, value));
          end
          code_word = data[15:0];
        end
      end
    end
    expect_reset_values("after both resets during APB writes");

    // a frame on the codes kept through the resets
    program_registers();
    run_one_frame(1, 0, 0);
  endtask

  // The interface tables leave open whether the first access after both resets gets slverr, so
  // either outcome is taken, with its effect checked.
  task automatic first_access_after_both_resets();
    logic [15:0] value;
    bit error;
    value = 16'($urandom) | 16'h1;
    apb_access(1, USER_MASK_ADDRESS, {16'h0, value}, 1);
    error = apb_error;
    if (apb_abandoned) begin
      fail("the APB write in the first pclk cycle after both resets was abandoned");
    end
    wait_pclk(6);
    expect_register(USER_MASK_ADDRESS, error ? 0 : {16'h0, value}, "USER_MASK written right after both resets");
    write_register(USER_MASK_ADDRESS, 0);
  endtask

  task automatic quiet_inputs();
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    smp_valid = 0;
    smp_first = 0;
    smp_data = 0;
    sym_ready = 0;
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 0;
    apb_addr = 0;
    apb_wdata = 0;
  endtask

  // Main sequence

  initial begin
    real watchdog;

    // bench state
    failed = 0;
    checks_on = 0;
    expect_idle = 0;
    random_inputs = 0;
    core_cycle = 0;
    core_reset_count = 0;
    apb_reset_count = 0;
    core_reset_time = 0;
    last_pclk_rise = 0;
    segment_active = 0;
    beat = 0;
    gap_percent = 0;
    idle_junk = 0;
    offered_valid = 0;
    offered_first = 0;
    offered_segment = 0;
    ready_seen = 0;
    stream_reset_mark = 0;
    beats_taken = 0;
    stall_percent = 0;
    symbols_to_take = -1;
    symbols_taken = 0;
    symbol_offered = 0;
    symbol_accepted = 0;
    symbol_word = 0;
    symbol_reset_mark = 0;
    apb_read_data = 0;
    apb_error = 0;
    apb_abandoned = 0;
    apb_cycles = 0;
    requests_issued = 0;
    requests_done = 0;
    apb_ready_edge = 0;
    events_seen = 0;
    search_cycles_seen = 0;
    irq_seen = 0;
    irq_rise_cycle = 0;
    case_mask = 0;
    case_users = 0;
    spare_user = 15;
    activity = "reset";
    clk = 0;
    pclk = 0;
    clk_tick = 0;
    pclk_tick = 0;
    rst_n = 1;
    presetn = 1;
    quiet_inputs();

    // plusargs
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 8.695;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    reset_length = 4.0 * (clk_period > PCLK_PERIOD ? clk_period : PCLK_PERIOD);
    case (test_name)
      "workload": watchdog = 1.6e6;
      "sixteen": watchdog = 3.0e6;
      "edges": watchdog = 1.6e6;
      "neighbours": watchdog = 1.6e6;
      "doppler": watchdog = 2.4e6;
      "reset_core": watchdog = 2.0e6;
      default: watchdog = 1.0e6;
    endcase
    $display("run %s: clk period %0.3f ns, pclk period %0.3f ns, minimum reset %0.3f ns", test_name, clk_period,
             PCLK_PERIOD, reset_length);

    // watchdog
    fork
      begin
        #(watchdog);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog));
      end
    join_none

    run_clocks();

    // both resets at the start, except where the run starts from random stimulus
    if (test_name != "reset_both") begin
      #(2.0);
      pulse_both_resets(reset_length);
      checks_on = 1;
      expect_idle = 1;
      wait_pclk(6);
    end

    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "backpressure": begin
        idle_junk = 1;
        test_case("edges", 30, 50, 20);
      end
      "single": test_case("single", 0, 0, 0);
      "sixteen": test_case("sixteen", 0, 0, 0);
      "edges": begin
        test_case("edges", 0, 0, 0);
        test_case("top_delays", 0, 0, 0, 2);
      end
      "neighbours": begin
        test_case("neighbours", 0, 0, 0);
        test_case("pass_edges", 0, 0, 0, 2);
      end
      "doppler": begin
        test_case("doppler", 0, 0, 0);
        test_case("residues", 0, 0, 0, 2);
        test_case("late_lanes", 0, 0, 0, 3);
        doppler_sweep();
      end
      "corner": test_case("corner", 0, 0, 0);
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    if (!failed) begin
      if (expected_symbols.size() != 0) begin
        fail($sformatf("%0d soft symbols never arrived", expected_symbols.size()));
      end
    end
    if (!failed) begin
      $display("run %s: %0d soft symbols checked, %0d beats sent, %0d cycles", test_name, symbols_taken,
               beats_taken, core_cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
