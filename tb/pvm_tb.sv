`timescale 1ns/1ps

module pvm_tb;

  import pvm_tb_pkg::*;

  localparam real PCLK_PERIOD    = 5.0;
  localparam real PCLK_PHASE     = 2.3;
  localparam real CORE_START     = 1.0;
  localparam int  EDGE_MARGIN_PS = 30;
  localparam real RESET_MINIMUM  = 24.0;
  localparam int  APB_WAIT_LIMIT = 400;

  // clocks and resets
  logic clk_core   = 0;
  logic pclk       = 0;
  logic rst_core_n = 0;
  logic presetn    = 0;

  real     core_period = 0.889;
  real     core_high   = 0.445;
  real     core_low    = 0.444;

  // ports of the design
  logic        cr_a_valid  = 0;
  logic [63:0] cr_a_data   = '0;
  logic        cr_b_valid  = 0;
  logic [63:0] cr_b_data   = '0;
  logic        apb_psel    = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite  = 0;
  logic [13:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [3:0]  apb_pstrb   = '0;
  logic [2:0]  apb_pprot   = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        scan_en     = 0;
  logic [7:0]  scan_in     = '0;
  logic [7:0]  scan_out;

`ifdef PVM_L8
  pvm_l8 dut (
`else
  pvm dut (
`endif
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .cr_a_valid  (cr_a_valid),
    .cr_a_data   (cr_a_data),
    .cr_b_valid  (cr_b_valid),
    .cr_b_data   (cr_b_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // verdict
  string test_name = "";
  int    errors    = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns in %s: %s", $realtime, test_name, message);
    if (errors >= 10) begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    end
    $finish;
  endtask

  // clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.889;
    end
    core_high = real'($rtoi(core_period * 500.0)) / 1000.0;
    core_low = core_period - core_high;
    #(CORE_START);
    forever begin
      clk_core = 1;
      #(core_high);
      clk_core = 0;
      #(core_low);
    end
  end

  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = 1;
      #(PCLK_PERIOD / 2.0);
      pclk = 0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // stimulus, cycle 0 registered at the third rising edge after rst_core_n rises
  int          core_edges  = 0;
  logic [31:0] generator_a = 32'd1;
  logic [31:0] generator_b = 32'd1;

  function automatic logic [31:0] draw_a();
    generator_a = xorshift(generator_a);
    return generator_a;
  endfunction

  function automatic logic [31:0] draw_b();
    generator_b = xorshift(generator_b);
    return generator_b;
  endfunction

  task automatic drive_cycle(int cycle);
    logic [31:0] a_lo;
    logic [31:0] a_hi;
    logic [31:0] b_lo;
    logic [31:0] b_hi;
    logic [31:0] v;
    logic [31:0] word;

    case (stim_mode)
      0: begin
        a_lo = draw_b();
        a_hi = draw_b();
        b_lo = draw_b();
        b_hi = draw_b();
        v = draw_b();
        cr_a_data = {a_hi, a_lo};
        cr_b_data = {b_hi, b_lo};
        cr_a_valid = stim_valid == 0 || v[1:0] != 0;
        cr_b_valid = stim_valid == 0 || v[3:2] != 0;
      end
      1: begin
        b_lo = draw_b();
        b_hi = draw_b();
        v = draw_b();
        cr_b_data = {b_hi, b_lo};
        cr_b_valid = stim_valid == 0 || v[3:2] != 0;
        if (cycle >= WINDOW_CYCLES * stim_delay) begin
          a_lo = draw_a();
          a_hi = draw_a();
          v = draw_a();
          cr_a_data = {a_hi, a_lo};
          cr_a_valid = stim_valid == 0 || v[3:2] != 0;
        end else begin
          cr_a_data = '0;
          cr_a_valid = 0;
        end
      end
      default: begin
        word = square_word(cycle, stim_period);
        cr_a_data = {word, word};
        cr_b_data = {word, word};
        cr_a_valid = 1;
        cr_b_valid = 1;
      end
    endcase
  endtask

  // Every input of the design is written by a module-level process, the data inputs on the
  // falling edge of their clock and the resets on an event away from all edges. Verilator 5.046
  // did not reevaluate the design's logic after inputs written from class methods.
  always @(posedge clk_core) begin
    core_edges = rst_core_n ? core_edges + 1 : 0;
  end

  // the values of cycle c are set up after edge c+2 and registered at edge c+3
  always @(negedge clk_core) begin
    if (!rst_core_n || core_edges < 2) begin
      if (!rst_core_n) begin
        generator_a = stim_seed;
        generator_b = stim_seed;
      end
      cr_a_valid = 0;
      cr_b_valid = 0;
      cr_a_data = '0;
      cr_b_data = '0;
    end else begin
      drive_cycle(core_edges - 2);
    end
  end

  function automatic int window_now();
    return core_edges >= 3 ? (core_edges - 3) / WINDOW_CYCLES : -1;
  endfunction

  task automatic wait_window(int window);
    while (window_now() < window) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) begin
      @(posedge pclk);
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) begin
      @(posedge clk_core);
    end
  endtask

  // port monitors
  bit         monitors_on       = 0;
  int         pclk_in_reset     = 0;
  int         pclk_out_of_reset = 0;
  logic [4:0] int_enable_shadow = '0;
  int         enable_zero_edges = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      pclk_in_reset = pclk_in_reset + 1;
      pclk_out_of_reset = 0;
    end else begin
      pclk_in_reset = 0;
      pclk_out_of_reset = pclk_out_of_reset + 1;
    end
    enable_zero_edges = int_enable_shadow == 0 ? enable_zero_edges + 1 : 0;
    if (monitors_on) begin
      if (!presetn && pclk_in_reset >= 3 && apb_pready) begin
        fail("apb_pready is high while presetn is low");
      end
      if (!presetn && pclk_in_reset >= 4 && irq) begin
        fail("irq is high while presetn is low");
      end
      if (pclk_in_reset >= 3 || pclk_out_of_reset >= 3) begin
        if (apb_prdata != 0 && !(apb_psel && apb_penable && !apb_pwrite && apb_pready)) begin
          fail($sformatf("apb_prdata is %h outside the completion of a read", apb_prdata));
        end
      end
      if (presetn && pclk_out_of_reset >= 4 && enable_zero_edges >= 2 && irq) begin
        fail("irq is high while INT_ENABLE is zero");
      end
    end
  end

  // interrupt rises, which time the shadow loads while only PEAK_READY is enabled
  int  irq_rises     = 0;
  real irq_rise_time = 0.0;

  always @(posedge irq) begin
    irq_rises = irq_rises + 1;
    irq_rise_time = $realtime;
  end

  // APB master outputs, put on the ports at the falling edge of pclk
  logic        psel_next    = 0;
  logic        penable_next = 0;
  logic        pwrite_next  = 0;
  logic [13:0] paddr_next   = '0;
  logic [31:0] pwdata_next  = '0;
  logic [3:0]  pstrb_next   = '0;
  logic [2:0]  pprot_next   = '0;

  always @(negedge pclk) begin
    apb_psel = psel_next;
    apb_penable = penable_next;
    apb_pwrite = pwrite_next;
    apb_paddr = paddr_next;
    apb_pwdata = pwdata_next;
    apb_pstrb = pstrb_next;
    apb_pprot = pprot_next;
  end

  // resets
  int pclk_resets = 0;
  int core_resets = 0;

  // clock phases in whole picoseconds
  function automatic longint phase_ps(real start, real period);
    longint now;
    longint cycle;
    now = longint'($realtime * 1000.0) - longint'(start * 1000.0);
    cycle = longint'(period * 1000.0);
    return ((now % cycle) + cycle) % cycle;
  endfunction

  function automatic bit near_edge();
    longint core;
    longint core_rise;
    longint pclk_half;
    core = phase_ps(CORE_START, core_period);
    core_rise = longint'(core_high * 1000.0);
    pclk_half = phase_ps(PCLK_PHASE, PCLK_PERIOD / 2.0);
    return core < EDGE_MARGIN_PS || core > longint'(core_period * 1000.0) - EDGE_MARGIN_PS
           || (core > core_rise - EDGE_MARGIN_PS && core < core_rise + EDGE_MARGIN_PS)
           || pclk_half < EDGE_MARGIN_PS || pclk_half > longint'(PCLK_PERIOD * 500.0) - EDGE_MARGIN_PS;
  endfunction

  task automatic avoid_edges();
    while (near_edge()) begin
      #(0.01);
    end
  endtask

  logic rst_core_next = 0;
  logic presetn_next  = 0;
  event reset_change;

  always @(reset_change) begin
    rst_core_n = rst_core_next;
    presetn = presetn_next;
    if (!presetn) begin
      apb_psel = 0;
      apb_penable = 0;
    end
  end

  task automatic assert_core_reset();
    avoid_edges();
    rst_core_next = 0;
    -> reset_change;
    core_resets++;
    stats_forget();
  endtask

  // released in the high phase of clk_core, so the edge count is never in doubt
  task automatic release_core_reset();
    longint core;
    forever begin
      core = phase_ps(CORE_START, core_period);
      if (core > longint'(core_period * 250.0) && core < longint'(core_period * 450.0) && !near_edge()) begin
        break;
      end
      #(0.01);
    end
    rst_core_next = 1;
    -> reset_change;
  endtask

  task automatic core_reset_pulse(real length);
    assert_core_reset();
    #(length);
    release_core_reset();
  endtask

  task automatic assert_pclk_reset();
    avoid_edges();
    presetn_next = 0;
    -> reset_change;
    pclk_resets++;
    psel_next = 0;
    penable_next = 0;
    int_enable_shadow = '0;
  endtask

  task automatic release_pclk_reset();
    avoid_edges();
    presetn_next = 1;
    -> reset_change;
  endtask

  // a setup that is not in time for this falling edge waits for the next cycle
  task automatic apb_setup_point();
    if (phase_ps(PCLK_PHASE, PCLK_PERIOD) > longint'(PCLK_PERIOD * 500.0) - 100) begin
      @(posedge pclk);
    end
  endtask

  task automatic pclk_reset_pulse(real length);
    assert_pclk_reset();
    #(length);
    release_pclk_reset();
  endtask

  // APB master state
  int          prot_step           = 0;
  int          core_waits          = 0;

  // statistics bookkeeping
  int          next_slot           = 0;
  int          stats_session       = 0;
  int          stats_length_now    = 2;
  int          stats_length_before = 2;
  int          stats_first_low     = 0;
  int          stats_first_high    = 0;
  int          frame_session       = -1;
  int          frame_number        = -1;
  int          frame_first         = 0;
  int          frame_length        = 0;
  int          frames_checked      = 0;
  int          frames_at_burst     = 0;
  logic [63:0] slot_words [2][FRAME_WORDS];

  // correlator bookkeeping
  int          corr_length_now     = 256;
  int          corr_band_now       = UNDIVIDED;
  int          corr_part_now       = 0;
  int          corr_issue_window   = 0;
  int          corr_done_window    = 0;
  int          peaks_checked       = 0;

  // bench decisions use their own generator, since gate-level runs reseed $urandom
  logic [31:0] bench_state         = 32'h1F2E3D4C;

  function automatic void stats_forget();
    next_slot = 0;
    frame_session = -1;
    frame_number = -1;
  endfunction

  // The procedures are class methods. Verilator copies a module task into every caller, and
  // as module tasks they compiled to a 50 MB C++ file.
  class procedures;

    // APB master

    function automatic string reg_name(logic [13:0] address);
      case (address & 14'h3FFC)
        ID:             return "ID";
        INT_STATUS:     return "INT_STATUS";
        INT_ENABLE:     return "INT_ENABLE";
        SLOT_STATUS:    return "SLOT_STATUS";
        SLOT_RELEASE:   return "SLOT_RELEASE";
        PEAK_LAG:       return "PEAK_LAG";
        PEAK_MAG_LO:    return "PEAK_MAG_LO";
        PEAK_MAG_HI:    return "PEAK_MAG_HI";
        PEAK_WINDOW:    return "PEAK_WINDOW";
        STATS_CTRL:     return "STATS_CTRL";
        CORR_CTRL:      return "CORR_CTRL";
        CORR_CFG:       return "CORR_CFG";
        CORR_STATUS:    return "CORR_STATUS";
        FRAMES_CLOSED:  return "FRAMES_CLOSED";
        FRAMES_DROPPED: return "FRAMES_DROPPED";
        EVENTS_DROPPED: return "EVENTS_DROPPED";
        CORR_UPDATES:   return "CORR_UPDATES";
        CORR_DROPPED:   return "CORR_DROPPED";
        default:        return $sformatf("address 0x%04h", address);
      endcase
    endfunction

    // one transfer from the current time: setup now, access from the next rising edge
    task automatic apb_transfer(input bit write, input logic [13:0] address, input logic [31:0] data_in,
                                input logic [3:0] strobe, output logic [31:0] data_out, output bit error,
                                output bit aborted, output int waits);
      int         epoch;
      logic [4:0] enable_before;
      string      kind;

      epoch = pclk_resets;
      kind = "read";
      if (write) begin
        kind = "write";
      end
      data_out = '0;
      error = 0;
      aborted = 0;
      waits = 0;
      apb_setup_point();
      if (pclk_resets != epoch) begin
        aborted = 1;
        return;
      end
      paddr_next = address;
      pwrite_next = write;
      pwdata_next = write ? data_in : ~{address, 18'h2A5A5};
      pstrb_next = write ? strobe : 4'h0;
      pprot_next = 3'(prot_step);
      prot_step++;
      psel_next = 1;
      penable_next = 0;
      enable_before = int_enable_shadow;
      if (write && (address & 14'h3FFC) == INT_ENABLE) begin
        int_enable_shadow |= data_in[4:0];
      end
      @(negedge pclk);
      @(posedge pclk);
      if (pclk_resets != epoch) begin
        aborted = 1;
        return;
      end
      penable_next = 1;

      // outputs are sampled at the rising edge, before the design's own updates
      forever begin
        @(posedge pclk);
        if (pclk_resets != epoch) begin
          aborted = 1;
          return;
        end
        if (apb_pready) begin
          break;
        end
        waits++;
        if (waits >= APB_WAIT_LIMIT) begin
          fail($sformatf("%s of %s did not end in %0d pclk cycles", kind, reg_name(address), waits));
          psel_next = 0;
          penable_next = 0;
          aborted = 1;
          return;
        end
      end
      if (address < 14'h040 && waits != 0 && pclk_out_of_reset > 6) begin
        fail($sformatf("%s of %s took %0d wait cycles", kind, reg_name(address), waits));
      end
      data_out = apb_prdata;
      error = apb_pslverr;
      psel_next = 0;
      penable_next = 0;
      if (!write && error && data_out != 0) begin
        fail($sformatf("read of %s ended with an error and data %h", reg_name(address), data_out));
      end
      if (write && (address & 14'h3FFC) == INT_ENABLE) begin
        int_enable_shadow = error ? enable_before : data_in[4:0];
      end
    endtask

    task automatic reg_read(input logic [13:0] address, output logic [31:0] data);
      bit error;
      bit aborted;
      int waits;
      apb_transfer(0, address, '0, 4'h0, data, error, aborted, waits);
      if (aborted) begin
        fail($sformatf("read of %s was cut short", reg_name(address)));
      end else if (error) begin
        fail($sformatf("read of %s ended with apb_pslverr", reg_name(address)));
      end
    endtask

    task automatic reg_write(input logic [13:0] address, input logic [31:0] data);
      logic [31:0] ignored;
      bit error;
      bit aborted;
      int waits;
      apb_transfer(1, address, data, 4'hF, ignored, error, aborted, waits);
      if (aborted) begin
        fail($sformatf("write of %s was cut short", reg_name(address)));
      end else if (error) begin
        fail($sformatf("write of %h to %s ended with apb_pslverr", data, reg_name(address)));
      end
    endtask

    task automatic expect_reg(input logic [13:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) != (expected & mask)) begin
        fail($sformatf("%s reads %h, expected %h (mask %h)", reg_name(address), data, expected, mask));
      end
    endtask

    task automatic expect_read_error(input logic [13:0] address);
      logic [31:0] data;
      bit error;
      bit aborted;
      int waits;
      apb_transfer(0, address, '0, 4'h0, data, error, aborted, waits);
      if (!error || aborted) begin
        fail($sformatf("read of %s ended without apb_pslverr", reg_name(address)));
      end
    endtask

    task automatic expect_write_error(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
      logic [31:0] ignored;
      bit error;
      bit aborted;
      int waits;
      apb_transfer(1, address, data, strobe, ignored, error, aborted, waits);
      if (!error || aborted) begin
        fail($sformatf("write of %h to %s with strobes %b ended without apb_pslverr", data, reg_name(address), strobe));
      end
    endtask

    // a core access right after a core reset may still find the core in reset
    task automatic reg_write_retry(input logic [13:0] address, input logic [31:0] data);
      logic [31:0] ignored;
      bit error;
      bit aborted;
      int waits;
      for (int attempt = 0; attempt < 8; attempt++) begin
        apb_transfer(1, address, data, 4'hF, ignored, error, aborted, waits);
        if (!error && !aborted) begin
          return;
        end
      end
      fail($sformatf("write of %s still ends with apb_pslverr after eight attempts", reg_name(address)));
    endtask

    task automatic reg_read_retry(input logic [13:0] address, output logic [31:0] data);
      bit error;
      bit aborted;
      int waits;
      for (int attempt = 0; attempt < 8; attempt++) begin
        apb_transfer(0, address, '0, 4'h0, data, error, aborted, waits);
        if (!error && !aborted) begin
          return;
        end
      end
      fail($sformatf("read of %s still ends with apb_pslverr after eight attempts", reg_name(address)));
    endtask

    task automatic read_word(input logic [13:0] address, output logic [63:0] word);
      logic [31:0] low;
      logic [31:0] high;
      reg_read(address, low);
      reg_read(address + 14'd4, high);
      word = {high, low};
    endtask

    task automatic measure_core_latency();
      logic [31:0] data;
      bit error;
      bit aborted;
      int waits;
      core_waits = 0;
      for (int i = 0; i < 6; i++) begin
        apb_transfer(0, CORR_CFG, '0, 4'h0, data, error, aborted, waits);
        if (error || aborted) begin
          fail("CORR_CFG read failed while measuring the core latency");
        end
        core_waits = waits > core_waits ? waits : core_waits;
      end
      $display("core register read: %0d pclk wait cycles", core_waits);
    endtask

    function automatic int clamp_length(int length);
      return length < 2 ? 2 : length;
    endfunction

    task automatic stats_enable(int length);
      int issued;
      issued = window_now();
      reg_write(STATS_CTRL, {length[15:0], 16'h0001});
      stats_session++;
      stats_length_now = clamp_length(length);
      stats_length_before = stats_length_now;
      stats_first_low = issued - 2;
      stats_first_high = window_now() + 2;
    endtask

    task automatic stats_change_length(int length);
      reg_write(STATS_CTRL, {length[15:0], 16'h0001});
      stats_length_before = stats_length_now;
      stats_length_now = clamp_length(length);
    endtask

    task automatic stats_disable();
      reg_write(STATS_CTRL, {stats_length_now[15:0], 16'h0000});
    endtask

    function automatic logic [13:0] frame_address(int slot, int word);
      return FRAME_BUFFER + 14'(8 * (128 * slot + word));
    endfunction

    // read a slot and compare it with the frame that its header names
    task automatic check_slot(input int slot, input bit session_start, input int expected_number);
      logic [63:0] word;
      int          number;
      int          first;
      int          length;
      int          wrong;
      string       complaint;

      read_word(frame_address(slot, 100), word);
      slot_words[slot][100] = word;
      number = int'(word[31:0]);
      first = int'(word[63:32]);
      read_word(frame_address(slot, 101), word);
      slot_words[slot][101] = word;
      length = int'(word[15:0]);
      if (word[63:16] != 0) begin
        fail($sformatf("slot %0d word 101 is %h, with bits above the window count", slot, word));
      end
      if (length != stats_length_now && length != stats_length_before) begin
        fail($sformatf("slot %0d holds a frame of %0d windows, expected %0d", slot, length, stats_length_now));
        return;
      end
      if (expected_number >= 0 && number != expected_number) begin
        fail($sformatf("slot %0d holds frame number %0d, expected %0d", slot, number, expected_number));
      end
      if (frame_number >= 0 && number <= frame_number) begin
        fail($sformatf("slot %0d holds frame %0d after frame %0d was read", slot, number, frame_number));
      end
      if (frame_number >= 0 && frame_session == stats_session) begin
        if (number == frame_number + 1 && first != frame_first + frame_length) begin
          fail($sformatf("frame %0d starts at window %0d, frame %0d ended at window %0d",
                         number, first, frame_number, frame_first + frame_length - 1));
        end
        if (length == frame_length && stats_length_now == stats_length_before
            && first != frame_first + (number - frame_number) * length) begin
          fail($sformatf("frame %0d starts at window %0d, frame %0d at %0d, with %0d windows a frame",
                         number, first, frame_number, frame_first, length));
        end
        if (first < frame_first + frame_length) begin
          fail($sformatf("frame %0d starts at window %0d inside frame %0d", number, first, frame_number));
        end
      end
      if (session_start && (first < stats_first_low || first > stats_first_high)) begin
        fail($sformatf("first frame after the enable starts at window %0d, expected %0d to %0d",
                       first, stats_first_low, stats_first_high));
      end

      complaint = expect_frame(number, first, length);
      if (complaint != "") begin
        fail(complaint);
        return;
      end
      wrong = 0;
      for (int i = 0; i < 100; i++) begin
        read_word(frame_address(slot, i), word);
        slot_words[slot][i] = word;
        if (word != frame_expected[i]) begin
          if (wrong < 3) begin
            fail($sformatf("frame %0d (windows %0d to %0d) word %0d, %s: %h, expected %h",
                           number, first, first + length - 1, i, frame_word_name(i), word, frame_expected[i]));
          end
          wrong++;
        end
      end
      if (wrong == 0) begin
        $display("frame %0d of windows %0d to %0d from slot %0d matches", number, first, first + length - 1, slot);
      end
      if (first % 128 == 0 || (first + length - 1) % 128 == 0 || (first / 128) != ((first + length - 1) / 128)) begin
        frames_at_burst++;
      end
      frames_checked++;
      frame_session = stats_session;
      frame_number = number;
      frame_first = first;
      frame_length = length;
    endtask

    // the release clears the flag at once, so the status read in the next cycle must show it clear
    task automatic release_slot(int slot);
      logic [31:0] status;
      reg_write(SLOT_RELEASE, 32'(1 << slot));
      reg_read(SLOT_STATUS, status);
      if (status[slot]) begin
        fail($sformatf("SLOT_STATUS is %h in the first cycle after slot %0d was released", status, slot));
      end
    endtask

    task automatic wait_frame(input int timeout_windows, output int slot);
      logic [31:0] status;
      int deadline;
      deadline = window_now() + timeout_windows;
      slot = -1;
      forever begin
        reg_read(SLOT_STATUS, status);
        if (status[next_slot]) begin
          slot = next_slot;
          return;
        end
        if (status[1 - next_slot]) begin
          fail($sformatf("slot %0d was filled ahead of slot %0d", 1 - next_slot, next_slot));
          slot = 1 - next_slot;
          next_slot = slot;
          return;
        end
        if (window_now() > deadline) begin
          fail($sformatf("no frame reached slot %0d within %0d windows", next_slot, timeout_windows));
          return;
        end
        wait_pclk(4);
      end
    endtask

    task automatic read_next_frame(input int timeout_windows, input bit session_start = 0, input int expected_number = -1);
      int slot;
      wait_frame(timeout_windows, slot);
      if (slot < 0) begin
        return;
      end
      check_slot(slot, session_start, expected_number);
      release_slot(slot);
      next_slot = 1 - slot;
    endtask

    // free the slots that hold frames, oldest first, without reading them
    task automatic discard_frames();
      logic [31:0] status;
      for (int i = 0; i < 2; i++) begin
        reg_read(SLOT_STATUS, status);
        if (!status[next_slot]) begin
          return;
        end
        release_slot(next_slot);
        next_slot = 1 - next_slot;
      end
    endtask

    task automatic corr_configure(int band, int component, int length);
      reg_write(CORR_CFG, {8'h00, 8'(length - 1), 8'h00, 4'(band), 2'b00, 2'(component)});
      corr_band_now = band;
      corr_part_now = component;
      corr_length_now = length;
    endtask

    task automatic corr_begin(bit single);
      reg_write(INT_STATUS, 32'h02);
      corr_issue_window = window_now();
      reg_write(CORR_CTRL, {30'd0, single, 1'b1});
      corr_done_window = window_now();
    endtask

    task automatic read_peak(output int lag, output longint magnitude, output int window, output bit published);
      logic [31:0] data;
      logic [31:0] low;
      logic [31:0] high;
      reg_read(PEAK_LAG, data);
      published = data[31];
      lag = int'(data[9:0]);
      if (data[30:10] != 0) begin
        fail($sformatf("PEAK_LAG reads %h, with bits set between 30 and 10", data));
      end
      reg_read(PEAK_MAG_LO, low);
      reg_read(PEAK_MAG_HI, high);
      if (high[31:7] != 0) begin
        fail($sformatf("PEAK_MAG_HI reads %h, with bits set above 6", high));
      end
      reg_read(PEAK_WINDOW, data);
      window = int'(data);
      magnitude = longint'({high[6:0], low});
    endtask

    task automatic check_peak(int lag, longint magnitude, int window);
      string complaint;
      complaint = expect_correlation(window, corr_length_now);
      if (complaint != "") begin
        fail(complaint);
        return;
      end
      if (lag != peak_lag_expected || magnitude != peak_magnitude_expected) begin
        fail($sformatf("peak of the frame at window %0d is lag %0d magnitude %0d, expected lag %0d magnitude %0d",
                       window, lag, magnitude, peak_lag_expected, peak_magnitude_expected));
        return;
      end
      peaks_checked++;
    endtask

    // wait for the first peak of a correlation, which gives its first pair
    task automatic corr_first_peak(output int start);
      logic [31:0] status;
      int          lag;
      longint      magnitude;
      int          window;
      bit          published;
      int          deadline;
      int          step;
      string       complaint;

      step = band_step(corr_band_now > UNDIVIDED ? UNDIVIDED : corr_band_now);
      deadline = window_now() + 8 + step * (corr_length_now + 2);
      start = -1;
      do begin
        reg_read(INT_STATUS, status);
        if (window_now() > deadline) begin
          fail("the correlator published no peak");
          return;
        end
      end while (!status[1]);
      read_peak(lag, magnitude, window, published);
      if (window < corr_issue_window || window > corr_done_window + 4 + step) begin
        fail($sformatf("first pair in window %0d, but the enable was written in windows %0d to %0d",
                       window, corr_issue_window, corr_done_window));
      end
      complaint = set_correlation(corr_band_now, corr_part_now, window);
      if (complaint != "") begin
        fail(complaint);
        return;
      end
      start = window;
      check_peak(lag, magnitude, window);
    endtask

    task automatic corr_wait_idle(int timeout_windows);
      logic [31:0] status;
      int deadline;
      deadline = window_now() + timeout_windows;
      forever begin
        reg_read(CORR_STATUS, status);
        if (status[0]) begin
          return;
        end
        if (window_now() > deadline) begin
          fail($sformatf("CORR_STATUS.IDLE not set within %0d windows", timeout_windows));
          return;
        end
        wait_pclk(20);
      end
    endtask

    task automatic corr_stop_and_wait();
      reg_write(CORR_CTRL, 32'd0);
      corr_wait_idle(8 + band_step(corr_band_now > UNDIVIDED ? UNDIVIDED : corr_band_now) * (corr_length_now + 2));
    endtask

    // compare the lag sums with the frame last passed to check_peak, and with a frame of the model's
    task automatic check_lag_sums(bit all_lags, int model_frame = -1);
      logic [31:0] low;
      logic [31:0] high;
      longint      expected;
      longint      modelled;
      int          lag;
      int          wrong;
      int          model_wrong;
      int          lanes;
      int          count;

      // otherwise one lag of each accumulator word, the lane stepping with the word
      lanes = LAGS / WINDOW_CYCLES;
      count = all_lags ? LAGS : WINDOW_CYCLES;
      wrong = 0;
      model_wrong = 0;
      for (int k = 0; k < count; k++) begin
        lag = all_lags ? k : lanes * k + k % lanes;
        reg_read(LAG_SUMS + 14'(8 * lag), low);
        reg_read(LAG_SUMS + 14'(8 * lag + 4), high);
        expected = lag_expected[lag];
        if (low != expected[31:0] || high != 32'(expected >>> 32)) begin
          if (wrong < 3) begin
            fail($sformatf("lag %0d reads %h_%h, expected %h_%h", lag, high, low, 32'(expected >>> 32), expected[31:0]));
          end
          wrong++;
        end
        if (model_frame >= 0) begin
          modelled = model_lag_sum(model_frame, lag);
          if (modelled != expected || low != modelled[31:0] || high != 32'(modelled >>> 32)) begin
            if (model_wrong < 3) begin
              fail($sformatf("lag %0d reads %h_%h, the model's frame %0d has %h_%h", lag, high, low, model_frame,
                             32'(modelled >>> 32), modelled[31:0]));
            end
            model_wrong++;
          end
        end
      end
      if (model_frame >= 0) begin
        $display("%0d lag sums compared, %0d differ, %0d differ from the model", count, wrong, model_wrong);
      end else begin
        $display("%0d lag sums compared, %0d differ", count, wrong);
      end
    endtask

    task automatic expect_quiet_counters();
      expect_reg(EVENTS_DROPPED, 32'd0);
      expect_reg(CORR_DROPPED, 32'd0);
      expect_reg(INT_STATUS, 32'd0, 32'h18);
    endtask

    // start of every run: both resets from time zero
    task automatic start_test(string name, real watchdog_ns);
      string complaint;
      complaint = load_case(name);
      if (complaint != "") begin
        fail(complaint);
        finish_run();
      end
      $display("test %s of %s (%0d lags) on case %s: %0d windows, %0d events", test_name, BLOCK, LAGS, name,
               window_total, event_total);
      fork
        begin
          #(watchdog_ns);
          fail($sformatf("watchdog: the run took over %0.0f ns", watchdog_ns));
          finish_run();
        end
      join_none
      rst_core_next = 0;
      presetn_next = 0;
      -> reset_change;
      #(30.0);
      release_pclk_reset();
      release_core_reset();
      wait_pclk(4);
      monitors_on = 1;
    endtask

    task automatic switch_case(string name);
      logic [31:0] data;
      string       complaint;
      assert_core_reset();
      complaint = load_case(name);
      if (complaint != "") begin
        fail(complaint);
        finish_run();
      end
      $display("case %s: %0d windows, %0d events", name, window_total, event_total);
      #(RESET_MINIMUM);
      release_core_reset();
      reg_write(SLOT_RELEASE, 32'h3);
      reg_read_retry(STATS_CTRL, data);
    endtask

    function automatic int bench_random(int range);
      bench_state = xorshift(bench_state);
      return int'(bench_state % 32'(range));
    endfunction

    task automatic expect_reset_values(bit pclk_side, bit core_side);
      if (pclk_side) begin
        expect_reg(ID, ID_VALUE);
        expect_reg(INT_STATUS, 32'd0);
        expect_reg(INT_ENABLE, 32'd0);
        expect_reg(SLOT_STATUS, 32'd0);
        expect_reg(SLOT_RELEASE, 32'd0);
        expect_reg(PEAK_LAG, 32'd0);
        expect_reg(PEAK_MAG_LO, 32'd0);
        expect_reg(PEAK_MAG_HI, 32'd0);
        expect_reg(PEAK_WINDOW, 32'd0);
      end
      if (core_side) begin
        expect_reg(STATS_CTRL, STATS_CTRL_RESET);
        expect_reg(CORR_CTRL, 32'd0);
        expect_reg(CORR_CFG, CORR_CFG_RESET);
        expect_reg(CORR_STATUS, 32'd1);
        expect_reg(FRAMES_CLOSED, 32'd0);
        expect_reg(FRAMES_DROPPED, 32'd0);
        expect_reg(EVENTS_DROPPED, 32'd0);
        expect_reg(CORR_UPDATES, 32'd0);
        expect_reg(CORR_DROPPED, 32'd0);
      end
    endtask

    // the bookkeeping of stats_enable, for an enable written by other means
    function automatic void stats_enabled(int length, int issued);
      stats_session++;
      stats_length_now = clamp_length(length);
      stats_length_before = stats_length_now;
      stats_first_low = issued - 2;
      stats_first_high = window_now() + 2;
    endfunction

    task automatic expect_irq(bit level);
      wait_pclk(2);
      if (irq !== level) begin
        fail($sformatf("irq is %b, expected %b", irq, level));
      end
    endtask

    task automatic expect_lag_read_error(int lag);
      logic [31:0] data;
      bit error;
      bit aborted;
      int waits;
      apb_transfer(0, LAG_SUMS + 14'(8 * lag), '0, 4'h0, data, error, aborted, waits);
      if (!error || aborted) begin
        fail($sformatf("lag %0d read while the correlator is busy ended without apb_pslverr", lag));
      end else if (waits > core_waits + 2) begin
        fail($sformatf("lag read while busy took %0d wait cycles, a core read takes %0d", waits, core_waits));
      end
    endtask

    // single frame: the only peak gives the first pair
    task automatic corr_single_result(int timeout_windows, bit all_lags, int model_frame = -1);
      int     lag;
      longint magnitude;
      int     window;
      bit     published;
      string  complaint;
      corr_wait_idle(timeout_windows);
      read_peak(lag, magnitude, window, published);
      if (!published) begin
        fail("no peak was published by the single frame");
        return;
      end
      if (window < corr_issue_window || window > corr_done_window + 4 + band_step(corr_band_now)) begin
        fail($sformatf("first pair in window %0d, but the enable was written in windows %0d to %0d",
                       window, corr_issue_window, corr_done_window));
      end
      complaint = set_correlation(corr_band_now, corr_part_now, window);
      if (complaint != "") begin
        fail(complaint);
        return;
      end
      check_peak(lag, magnitude, window);
      if (model_frame >= 0 && (window != model_first_window(model_frame) || lag != model_peak_lag(model_frame)
                               || magnitude != model_peak_magnitude(model_frame))) begin
        fail($sformatf("peak at window %0d is lag %0d magnitude %0d, the model's frame %0d has window %0d lag %0d magnitude %0d",
                       window, lag, magnitude, model_frame, model_first_window(model_frame),
                       model_peak_lag(model_frame), model_peak_magnitude(model_frame)));
      end
      check_lag_sums(all_lags, model_frame);
    endtask

    // register map, errors, write-one-to-clear and the interrupt
    task automatic test_regs();
      logic [13:0] unmapped [11] = '{14'h024, 14'h030, 14'h03C, 14'h064, 14'h080, 14'h0FC, 14'h100, 14'h800, 14'hFFC, 14'h1800, 14'h1FFC};
      logic [13:0] window_end [2] = '{14'h3800, 14'h3FFC};
      logic [31:0] data;
      logic [13:0] read_only [16] = '{ID, SLOT_STATUS, PEAK_LAG, PEAK_MAG_LO, PEAK_MAG_HI, PEAK_WINDOW, CORR_STATUS,
                                     FRAMES_CLOSED, FRAMES_DROPPED, EVENTS_DROPPED, CORR_UPDATES, CORR_DROPPED,
                                     14'h1000, 14'h17FC, 14'h2000, 14'h37FC};
      logic [31:0] closed;
      logic [31:0] dropped;
      int          slot;

      start_test("random_short", 60000.0);
      measure_core_latency();

      // reset values, byte lanes of the address ignored
      expect_reset_values(1, 1);
      expect_reg(ID + 14'd1, ID_VALUE);
      expect_reg(ID + 14'd2, ID_VALUE);
      expect_reg(ID + 14'd3, ID_VALUE);
      expect_reg(CORR_CFG + 14'd3, CORR_CFG_RESET);

      // errors change nothing
      foreach (unmapped[i]) begin
        expect_read_error(unmapped[i]);
        expect_write_error(unmapped[i], 32'hFFFF_FFFF);
      end

      // lags 768 and 1023, unmapped at six lanes
      foreach (window_end[i]) begin
        if (LAGS == 768) begin
          expect_read_error(window_end[i]);
        end else begin
          reg_read(window_end[i], data);
        end
        expect_write_error(window_end[i], 32'hFFFF_FFFF);
      end
      foreach (read_only[i]) begin
        expect_write_error(read_only[i], 32'h5A5A_5A5A);
      end
      expect_write_error(INT_ENABLE, 32'h1F, 4'b1110);
      expect_write_error(INT_ENABLE, 32'h1F, 4'b0111);
      expect_write_error(INT_ENABLE, 32'h1F, 4'b0000);
      expect_write_error(STATS_CTRL, 32'h0005_0001, 4'b1011);
      expect_write_error(STATS_CTRL, 32'h0005_0001, 4'b1110);
      expect_write_error(CORR_CTRL, 32'h1, 4'b0001);
      expect_write_error(CORR_CFG, 32'h0007_0021, 4'b0111);
      expect_write_error(SLOT_RELEASE, 32'h3, 4'b1110);
      expect_write_error(INT_STATUS, 32'h1F, 4'b1101);
      expect_reset_values(1, 1);

      // read-write fields, reserved bits read zero
      reg_write(INT_ENABLE, 32'hFFFF_FFFF);
      expect_reg(INT_ENABLE, 32'h1F);
      reg_write(INT_ENABLE, 32'h0A);
      expect_reg(INT_ENABLE, 32'h0A);
      reg_write(INT_ENABLE, 32'h0);
      reg_write(STATS_CTRL, 32'hFFFF_FFFE);
      expect_reg(STATS_CTRL, 32'hFFFF_0000);
      reg_write(STATS_CTRL, 32'h1234_0000);
      expect_reg(STATS_CTRL, 32'h1234_0000);
      reg_write(STATS_CTRL, STATS_CTRL_RESET);
      reg_write(CORR_CTRL, 32'h2);
      expect_reg(CORR_CTRL, 32'h2);
      expect_reg(CORR_STATUS, 32'h1);
      reg_write(CORR_CTRL, 32'h0);
      reg_write(CORR_CFG, 32'hFF07_FF2D);
      expect_reg(CORR_CFG, 32'h0007_0021);
      reg_write(CORR_CFG, 32'h0031_0062);
      expect_reg(CORR_CFG, 32'h0031_0062);
      reg_write(CORR_CFG, CORR_CFG_RESET);
      expect_reg(FRAMES_CLOSED, 32'd0);
      expect_reg(CORR_UPDATES, 32'd0);

      // frames fill both slots, then drop
      stats_enable(0);
      wait_frame(8, slot);
      expect_reg(INT_STATUS, 32'h01, 32'h01);
      if (irq) begin
        fail("irq is high with INT_ENABLE zero");
      end
      check_slot(0, 1, 0);
      stats_disable();
      wait_window(window_now() + 4);
      reg_read(FRAMES_CLOSED, closed);
      reg_read(FRAMES_DROPPED, dropped);
      if (closed < 3 || closed - dropped != 2) begin
        fail($sformatf("FRAMES_CLOSED %0d and FRAMES_DROPPED %0d, expected two frames kept", closed, dropped));
      end
      wait_window(window_now() + 4);
      expect_reg(FRAMES_CLOSED, closed);
      expect_reg(SLOT_STATUS, 32'h3);
      expect_reg(INT_STATUS, 32'h05);

      // write one to clear, and the interrupt level
      reg_write(INT_ENABLE, 32'h01);
      expect_irq(1);
      reg_write(INT_STATUS, 32'h04);
      expect_reg(INT_STATUS, 32'h01);
      expect_irq(1);
      reg_write(INT_ENABLE, 32'h04);
      expect_irq(0);
      reg_write(INT_ENABLE, 32'h01);
      expect_irq(1);
      reg_write(INT_STATUS, 32'h01);
      expect_reg(INT_STATUS, 32'h00);
      expect_irq(0);
      reg_write(INT_STATUS, 32'h1F);
      expect_reg(INT_STATUS, 32'h00);

      // slot release, also of a slot that holds no frame
      release_slot(0);
      expect_reg(SLOT_STATUS, 32'h2);
      reg_write(SLOT_RELEASE, 32'h1);
      expect_reg(SLOT_STATUS, 32'h2);
      release_slot(1);
      expect_reg(SLOT_STATUS, 32'h0);
      expect_reg(INT_STATUS, 32'h00);

      // a peak is captured only by the PEAK_LAG read
      reg_write(INT_ENABLE, 32'h1A);
      expect_irq(0);
      corr_configure(UNDIVIDED, 0, 8);
      corr_begin(1);
      corr_wait_idle(20);
      expect_reg(INT_STATUS, 32'h02);
      expect_irq(1);
      expect_reg(PEAK_MAG_LO, 32'd0);
      expect_reg(PEAK_MAG_HI, 32'd0);
      expect_reg(PEAK_WINDOW, 32'd0);
      corr_single_result(4, 0);
      expect_reg(CORR_UPDATES, 32'd8);
      reg_write(INT_STATUS, 32'h02);
      expect_irq(0);
      wait_window(window_now() + 4);
      expect_reg(CORR_UPDATES, 32'd8);
      expect_reg(CORR_STATUS, 32'h1);
      reg_write(INT_ENABLE, 32'h0);
      expect_quiet_counters();
    endtask

    // two-window frames, the close on the worst window in both alignments
    task automatic read_frames_at(int burst);
      int first_of_two;
      int last_of_two;
      int release_window;

      if (window_now() > burst - 3) begin
        fail($sformatf("the run reached window %0d before the burst at %0d", window_now(), burst));
        return;
      end

      // free both slots in a window in which no frame closes
      release_window = (burst - 1 - frame_first) % 2 == 0 ? burst : burst - 1;
      wait_window(release_window);
      discard_frames();
      read_next_frame(8);
      first_of_two = frame_first;
      read_next_frame(8);
      last_of_two = frame_first + frame_length - 1;
      if (burst < first_of_two || burst > last_of_two) begin
        fail($sformatf("frames of windows %0d to %0d were kept, not the burst at window %0d", first_of_two, last_of_two, burst));
      end
    endtask

    task automatic stats_realign(int parity);
      logic [63:0] word;
      int          slot;
      for (int attempt = 0; attempt < 4; attempt++) begin
        stats_disable();
        wait_window(window_now() + 1 + attempt % 2);
        discard_frames();
        stats_enable(1);
        wait_frame(8, slot);
        read_word(frame_address(slot, 100), word);
        if (word[32] == parity[0]) begin
          check_slot(slot, 1, -1);
          release_slot(slot);
          next_slot = 1 - slot;
          return;
        end
      end
      fail($sformatf("no enable gave frames starting on windows of parity %0d", parity));
    endtask

    task automatic test_stats_min();
      start_test("stats_min", 150000.0);
      stats_enable(1);
      read_next_frame(8, 1, 0);
      read_frames_at(128);
      stats_realign(1 - frame_first % 2);
      read_frames_at(512);
      expect_quiet_counters();
      $display("%0d frames compared, %0d around a worst window", frames_checked, frames_at_burst);
    endtask

    // frames of 3, 128 and 1000 windows
    task automatic test_stats_long();
      int offset;
      int target;
      int issued;
      int changed;

      start_test("stats_long", 400000.0);
      stats_enable(3);
      issued = stats_first_high - 2;
      read_next_frame(8, 1, 0);
      offset = frame_first - issued;
      read_next_frame(100);
      stats_disable();

      // frames of 128 windows that close behind each worst window
      for (int attempt = 0; attempt < 3; attempt++) begin
        target = 128 * ((window_now() + offset + 8) / 128 + 1) + 1 - offset;
        discard_frames();
        wait_window(target);
        stats_enable(128);
        read_next_frame(140, 1);
        if (frame_first % 128 == 1) begin
          break;
        end
        $display("frames start at window %0d, realigning", frame_first);
        offset = offset + 1 - frame_first % 128;
        stats_disable();
      end
      if (frame_first % 128 != 1) begin
        fail("frames could not be aligned to end on the worst windows");
      end
      read_next_frame(140);
      wait_window(frame_first + 128 + 40);

      // a length written during a frame applies from the next one
      issued = window_now();
      stats_change_length(1000);
      changed = window_now();
      for (int i = 0; i < 3 && frame_length != 1000; i++) begin
        read_next_frame(1040);
        if (frame_first + 2 <= issued && frame_length != 128) begin
          fail($sformatf("frame of window %0d, begun before the length change, has %0d windows", frame_first, frame_length));
        end
        if (frame_first >= changed + 2 && frame_length != 1000) begin
          fail($sformatf("frame of window %0d, begun after the length change, has %0d windows", frame_first, frame_length));
        end
      end
      if (frame_length != 1000) begin
        fail("no frame of 1000 windows followed the length change");
      end
      stats_disable();
      expect_quiet_counters();
      $display("%0d frames compared, %0d around a worst window", frames_checked, frames_at_burst);
    endtask

    // delayed copy on port A, single frames whose pair counts take every residue of the lane count,
    // since the funnel rotates by the slot of the newest sample. every lag is compared.
    task automatic corr_model_frame(int frame);
      logic [31:0] data;
      int          pairs;
      int          issue_window;

      pairs = model_pairs(frame);
      if (frame > 0) begin
        core_reset_pulse(RESET_MINIMUM);
        reg_read_retry(CORR_CFG, data);
      end
      corr_configure(model_band(frame), model_component(frame), pairs);

      // an enable written halfway through window w takes its first pair from window w + 2
      issue_window = model_first_window(frame) - 2;
      if (window_now() >= issue_window) begin
        fail($sformatf("window %0d was reached before the enable for the model's frame %0d", window_now(), frame));
        return;
      end
      wait_window(issue_window);
      while ((core_edges - 3) % WINDOW_CYCLES < WINDOW_CYCLES / 2) begin
        @(posedge clk_core);
      end
      corr_begin(1);
      corr_single_result(pairs + 10, 1, frame);
      if (peak_lag_expected != stim_delay) begin
        fail($sformatf("case %s peaks at lag %0d, not at its delay %0d", case_name, peak_lag_expected, stim_delay));
      end
      expect_reg(CORR_UPDATES, 32'(pairs));
      expect_reg(INT_STATUS, 32'h02, 32'h02);
      wait_window(window_now() + 4);
      expect_reg(CORR_UPDATES, 32'(pairs));
      $display("frame of %0d pairs, %0d modulo %0d, compared", pairs, pairs % LANES, LANES);
    endtask

    task automatic test_corr_delay();
      string complaint;
      bit    residues [LANES] = '{default: 1'b0};

      start_test("delay37", 180000.0 * LANES);
      complaint = load_model_frames(case_name);
      if (complaint != "") begin
        fail(complaint);
        return;
      end
      for (int frame = 0; frame < model_frames; frame++) begin
        corr_model_frame(frame);
        residues[model_pairs(frame) % LANES] = 1;
      end
      foreach (residues[r]) begin
        if (!residues[r]) begin
          fail($sformatf("no frame of the model has a pair count of %0d modulo %0d", r, LANES));
        end
      end
      expect_quiet_counters();
    endtask

    // peak registers read back to back, in several orders, while frames complete
    task automatic read_peak_ordered(input int order, output int lag, output longint magnitude, output int window);
      logic [31:0] data;
      logic [31:0] low;
      logic [31:0] high;
      reg_read(PEAK_LAG, data);
      lag = int'(data[9:0]);
      case (order % 4)
        0: begin
          reg_read(PEAK_MAG_LO, low);
          reg_read(PEAK_MAG_HI, high);
          reg_read(PEAK_WINDOW, data);
        end
        1: begin
          reg_read(PEAK_WINDOW, data);
          reg_read(PEAK_MAG_HI, high);
          reg_read(PEAK_MAG_LO, low);
        end
        2: begin
          reg_read(PEAK_WINDOW, data);
          wait_pclk(3);
          reg_read(PEAK_MAG_LO, low);
          wait_pclk(5);
          reg_read(PEAK_MAG_HI, high);
        end
        default: begin
          reg_read(PEAK_MAG_HI, high);
          wait_pclk(9);
          reg_read(PEAK_MAG_LO, low);
          reg_read(PEAK_WINDOW, data);
        end
      endcase
      window = int'(data);
      magnitude = longint'({high[6:0], low});
    endtask

    task automatic peak_session(int band, int component, int length, int windows);
      int          lag;
      longint      magnitude;
      int          window;
      bit          published;
      int          start;
      int          last;
      int          stop_window;
      int          distinct;
      logic [31:0] updates;

      reg_read(CORR_UPDATES, updates);
      corr_configure(band, component, length);
      corr_begin(0);
      corr_first_peak(start);
      last = start;
      distinct = 1;
      stop_window = window_now() + windows;
      for (int i = 0; window_now() < stop_window; i++) begin
        read_peak_ordered(i, lag, magnitude, window);
        if (window != last) begin
          if (window < last) begin
            fail($sformatf("peak of window %0d read after that of window %0d", window, last));
          end
          check_peak(lag, magnitude, window);
          last = window;
          distinct++;
        end
        wait_pclk(i % 5);
      end
      corr_stop_and_wait();
      read_peak(lag, magnitude, window, published);
      check_peak(lag, magnitude, window);
      expect_reg(CORR_UPDATES, updates + 32'((window - start) / band_step(band) + length));
      $display("band %0d component %0d, %0d pairs a frame: %0d peaks compared", band, component, length, distinct);
    endtask

    task automatic test_corr_band();
      start_test("resets", 300000.0);
      wait_window(2);
      peak_session(0, 1, 1, 200);
      peak_session(UNDIVIDED, 0, 1, 150);

      // port A starts in window 300, after which the band-1 peak sits at lag 75
      switch_case("delay_band");
      peak_session(1, 2, 32, 560);
      if (peak_lag_expected != 75) begin
        fail($sformatf("case %s peaks at lag %0d in band 1, not at 75", case_name, peak_lag_expected));
      end
      expect_quiet_counters();
    endtask

    // stop in every part of a two-update frame, then compare the completed frame
    task automatic stop_sweep(int offset, bit all_lags);
      int          lag;
      longint      magnitude;
      int          window;
      bit          published;
      int          start;
      int          issued;
      int          taken;
      logic [31:0] updates;
      logic [31:0] data;
      bit          error;
      bit          aborted;
      int          waits;

      reg_read(CORR_UPDATES, updates);
      corr_begin(0);
      corr_first_peak(start);
      wait_pclk(offset);
      issued = window_now();
      reg_write(CORR_CTRL, 32'd0);
      taken = window_now();

      // a lag read ends at once, with an error unless the frame has just ended
      apb_transfer(0, LAG_SUMS + 14'(8 * offset), '0, 4'h0, data, error, aborted, waits);
      if (waits > core_waits + 2) begin
        fail($sformatf("lag read during a pending stop took %0d wait cycles", waits));
      end
      corr_wait_idle(8);
      read_peak(lag, magnitude, window, published);
      if (window + corr_length_now < issued - 1 || window > taken + 1) begin
        fail($sformatf("the stop written in windows %0d to %0d ended the frame of window %0d", issued, taken, window));
      end
      check_peak(lag, magnitude, window);
      expect_reg(CORR_UPDATES, updates + 32'(window - start + corr_length_now));
      if (!error && !aborted && data != lag_expected[offset][31:0]) begin
        fail($sformatf("lag %0d read as the stop took effect is %h, expected %h", offset, data, lag_expected[offset][31:0]));
      end
      check_lag_sums(all_lags);
    endtask

    task automatic test_corr_stop();
      int          lag;
      longint      magnitude;
      int          window;
      bit          published;
      int          start;
      logic [31:0] updates;

      start_test("stats_long", 350000.0);
      measure_core_latency();
      wait_window(3);

      // lag reads while running
      corr_configure(UNDIVIDED, 1, 2);
      corr_begin(0);
      for (int i = 0; i < 4; i++) begin
        expect_lag_read_error(100 * i + 7);
        wait_pclk(7);
      end
      corr_stop_and_wait();

      // writes while a stop is pending end with an error and change nothing
      corr_configure(UNDIVIDED, 2, 64);
      reg_read(CORR_UPDATES, updates);
      corr_begin(0);
      corr_first_peak(start);
      wait_window(window_now() + 8);
      reg_write(CORR_CTRL, 32'd0);
      expect_lag_read_error(513);
      expect_lag_read_error(LAGS - 1);
      expect_write_error(CORR_CFG, 32'h0004_0031);
      expect_write_error(CORR_CTRL, 32'h1);
      expect_write_error(CORR_CTRL, 32'h3);
      expect_reg(CORR_CFG, 32'h003F_0082);
      expect_reg(CORR_STATUS, 32'h0);
      reg_write(CORR_CTRL, 32'd0);
      corr_wait_idle(72);
      read_peak(lag, magnitude, window, published);
      if (window != start + 64) begin
        fail($sformatf("the stop ended the frame of window %0d, expected %0d", window, start + 64));
      end
      check_peak(lag, magnitude, window);
      expect_reg(CORR_UPDATES, updates + 32'd128);
      check_lag_sums(0);
      reg_write(CORR_CFG, 32'h0004_0031);
      expect_reg(CORR_CFG, 32'h0004_0031);

      // a disable during the history clear ends the correlation without a frame
      reg_write(INT_STATUS, 32'h1F);
      read_peak(lag, magnitude, window, published);
      reg_read(CORR_UPDATES, updates);
      corr_begin(0);
      reg_write(CORR_CTRL, 32'd0);
      corr_wait_idle(8);
      wait_window(window_now() + 6);
      expect_reg(CORR_UPDATES, updates);
      read_peak(lag, magnitude, start, published);
      if (start != window) begin
        fail($sformatf("a peak of window %0d was published by a correlation stopped during its clear", start));
      end
      expect_reg(INT_STATUS, 32'h0, 32'h02);

      // two-update frames stopped at every offset
      corr_configure(UNDIVIDED, 1, 2);
      for (int i = 0; i < 8; i++) begin
        stop_sweep(6 * i, i == 3);
      end
      expect_quiet_counters();
    endtask

    // core reset in each cycle of a pending transfer
    task automatic reset_core_round(int phase, real length, int next_length);
      logic [63:0] known;
      logic [31:0] data;
      logic [31:0] status;
      logic [13:0] address;
      bit          error;
      bit          aborted;
      int          waits;
      bit          done;
      int          slot;
      int          issued;
      int          start;

      // traffic: peaks every four windows, frames until both slots are full
      corr_configure(UNDIVIDED, phase % 3, 4);
      corr_begin(0);
      corr_first_peak(start);
      wait_frame(8, slot);
      check_slot(slot, 1, 0);
      do begin
        reg_read(SLOT_STATUS, status);
      end while (status != 3 && window_now() < 200);

      if (phase % 2 == 0) begin
        address = frame_address(0, (7 * phase) % 100);
        known = slot_words[0][(7 * phase) % 100];
      end else begin
        address = STATS_CTRL;
        known = {32'h0, 32'h0002_0001};
      end
      done = 0;
      fork
        begin
          apb_transfer(0, address, '0, 4'h0, data, error, aborted, waits);
          done = 1;
        end
        begin
          wait_pclk(phase);
          #(0.37 * (phase % 13));
          assert_core_reset();
          #(length);
          if (!done) begin
            fail($sformatf("the %s read was still pending when the core reset ended", reg_name(address)));
            wait (done);
          end
          release_core_reset();
          issued = window_now();
          reg_write_retry(STATS_CTRL, {16'(next_length), 16'h0001});
          stats_enabled(next_length, issued);
        end
      join
      if (aborted) begin
        fail("the pending read was cut short");
      end else if (!error && data != known[31:0]) begin
        fail($sformatf("the %s read pending at the core reset returned %h, expected %h or an error",
                       reg_name(address), data, known[31:0]));
      end

      // state after the reset, slot flags cleared with the core's record
      expect_reg(SLOT_STATUS, 32'h0);
      expect_reg(STATS_CTRL, {16'(next_length), 16'h0001});
      expect_reg(CORR_CFG, CORR_CFG_RESET);
      expect_reg(CORR_CTRL, 32'd0);
      expect_reg(CORR_STATUS, 32'd1);
      expect_reg(CORR_UPDATES, 32'd0);
      expect_reg(FRAMES_DROPPED, 32'd0);
      expect_reg(PEAK_LAG, 32'h8000_0000, 32'h8000_0000);
      reg_write(INT_STATUS, 32'h1F);
    endtask

    task automatic test_reset_core();
      int rounds;
      int at_zero;
      int slot;
      start_test("resets", 250000.0);
      measure_core_latency();
      stats_enable(2);
      rounds = core_waits + 4 > 14 ? 14 : core_waits + 4;
      at_zero = 0;
      for (int phase = 0; phase < rounds; phase++) begin
        reset_core_round(phase, phase == 2 ? 1000.0 : RESET_MINIMUM, phase == rounds - 1 ? 130 : 2);
        if (frame_first == 0) begin
          at_zero++;
        end
      end

      // the first frame after the last reset spans every band's second output
      corr_configure(UNDIVIDED, 0, 16);
      corr_begin(1);
      wait_frame(150, slot);
      check_slot(slot, 1, 0);
      release_slot(slot);
      corr_single_result(20, 0);
      expect_quiet_counters();
      $display("%0d core resets, %0d first frames began at window 0", rounds, at_zero);
      if (at_zero == 0) begin
        fail("no first frame after a core reset began at window 0");
      end
    endtask

    // both slots were full when presetn fell, and neither is released after it. the core must
    // still take the next two frames into the slots, since the reset cleared both slot flags.
    task automatic refill_check(logic [31:0] closed, logic [31:0] dropped);
      logic [31:0] status;
      logic [31:0] first_status;
      logic [31:0] pending;
      logic [31:0] closed_after;
      logic [31:0] dropped_after;
      int          deadline;

      stats_enable(2);
      first_status = 0;
      deadline = window_now() + 12;
      do begin
        reg_read(SLOT_STATUS, status);
        if (first_status == 0) begin
          first_status = status;
        end
      end while (status != 3 && window_now() < deadline);
      stats_disable();
      wait_window(window_now() + 4);

      // the frames taken are not counted as dropped
      reg_read(FRAMES_CLOSED, closed_after);
      reg_read(FRAMES_DROPPED, dropped_after);
      $display("after the pclk reset: %0d frames closed, %0d dropped, SLOT_STATUS %h",
               closed_after - closed, dropped_after - dropped, status);
      if (closed_after - dropped_after != closed - dropped + 2) begin
        fail($sformatf("%0d frames closed and %0d dropped after the pclk reset, expected two kept",
                       closed_after - closed, dropped_after - dropped));
      end
      if (status != 3) begin
        fail($sformatf("SLOT_STATUS reads %h 12 windows after the enable that followed the pclk reset, expected 3", status));
        return;
      end
      if (first_status != 1) begin
        fail($sformatf("SLOT_STATUS first read %h after the pclk reset, expected slot 0 to fill first", first_status));
      end
      reg_read(INT_STATUS, pending);
      if (pending != (dropped_after != dropped ? 32'h05 : 32'h01)) begin
        fail($sformatf("INT_STATUS is %h after two frames and %0d drops", pending, dropped_after - dropped));
      end
      expect_irq(1);

      check_slot(0, 1, int'(closed));
      check_slot(1, 0, int'(closed) + 1);
      release_slot(0);
      release_slot(1);
      reg_write(INT_STATUS, 32'h1F);
    endtask

    // presetn after an odd number of every event: nothing is replayed
    task automatic replay_check();
      logic [31:0] closed;
      logic [31:0] dropped;
      logic [31:0] data;
      int          deadline;

      stats_enable(4);
      do begin
        reg_read(FRAMES_CLOSED, closed);
      end while (closed < 3 && window_now() < 100);
      stats_disable();
      wait_window(window_now() + 6);
      reg_read(FRAMES_DROPPED, dropped);
      if (dropped % 2 == 0) begin
        reg_write(STATS_CTRL, {16'd4, 16'h0001});
        reg_read(FRAMES_DROPPED, data);
        while (data == dropped && window_now() < 200) begin
          reg_read(FRAMES_DROPPED, data);
        end
        stats_disable();
        wait_window(window_now() + 6);
        reg_read(FRAMES_DROPPED, dropped);
      end
      reg_read(FRAMES_CLOSED, closed);
      if (closed - dropped != 2 || dropped % 2 == 0) begin
        fail($sformatf("%0d frames closed and %0d dropped before the pclk reset, expected two kept and an odd drop count",
                       closed, dropped));
      end
      corr_configure(UNDIVIDED, 0, 1);
      corr_begin(1);
      corr_wait_idle(8);
      expect_reg(SLOT_STATUS, 32'h3);
      expect_reg(INT_STATUS, 32'h07);
      reg_write(INT_ENABLE, 32'h1F);
      expect_irq(1);

      wait_pclk(3);
      #(1.3);
      pclk_reset_pulse(RESET_MINIMUM);
      expect_reg(INT_STATUS, 32'h0);
      expect_reset_values(1, 0);
      expect_reg(STATS_CTRL, {16'd4, 16'h0000});
      expect_reg(FRAMES_CLOSED, closed);
      reg_write(INT_ENABLE, 32'h1F);
      deadline = window_now() + 20;
      while (window_now() < deadline) begin
        reg_read(INT_STATUS, data);
        if (data != 0) begin
          fail($sformatf("INT_STATUS is %h after the pclk reset with no new event", data));
          break;
        end
        reg_read(SLOT_STATUS, data);
        if (data != 0) begin
          fail($sformatf("SLOT_STATUS is %h after the pclk reset with no new frame", data));
          break;
        end
        if (irq) begin
          fail("irq is high after the pclk reset with no new event");
          break;
        end
        wait_pclk(6);
      end

      refill_check(closed, dropped);

      // after a core reset the frames start again from number 0
      core_reset_pulse(RESET_MINIMUM);
      reg_read_retry(STATS_CTRL, data);
      if (data != STATS_CTRL_RESET) begin
        fail($sformatf("STATS_CTRL reads %h after the core reset", data));
      end
      stats_enable(2);
      read_next_frame(8, 1, 0);
      expect_reg(INT_STATUS, 32'h01, 32'h01);
      expect_irq(1);
      stats_disable();
      reg_write(INT_ENABLE, 32'h0);
    endtask

    // a close near the pclk reset can move its frame into slot 0 and lose it, which passes the
    // turn to slot 1. either slot can fill first, but the two frames must follow without a gap.
    task automatic refill_in_traffic();
      logic [31:0] status;
      logic [31:0] first_status;
      int          deadline;
      int          first;

      first_status = 0;
      deadline = window_now() + 12;
      do begin
        reg_read(SLOT_STATUS, status);
        if (first_status == 0) begin
          first_status = status;
        end
      end while (status != 3 && window_now() < deadline);
      stats_disable();
      if (status != 3) begin
        fail($sformatf("SLOT_STATUS reads %h 12 windows after a pclk reset in mid-traffic, expected 3", status));
        return;
      end
      if (first_status == 3) begin
        fail("both slot flags were set in the first SLOT_STATUS read after the pclk reset");
      end
      first = first_status == 2 ? 1 : 0;
      check_slot(first, 0, -1);
      check_slot(1 - first, 0, frame_number + 1);
    endtask

    // presetn while a frame-buffer read waits behind a frame move, then a read of another word
    task automatic move_read_round(int round);
      logic [31:0] data;
      logic [31:0] status;
      logic [31:0] after;
      logic [13:0] address;
      bit          error;
      bit          aborted;
      int          waits;
      bit          done;
      bit          pulled;
      int          slot;
      int          word;
      int          start;

      core_reset_pulse(RESET_MINIMUM);
      reg_write(SLOT_RELEASE, 32'h3);
      reg_write_retry(STATS_CTRL, {16'd2, 16'h0001});
      stats_enabled(2, 0);
      corr_configure(UNDIVIDED, round % 3, 1);
      corr_begin(0);
      corr_first_peak(start);
      wait_frame(8, slot);
      check_slot(slot, 1, 0);
      do begin
        reg_read(SLOT_STATUS, status);
      end while (!status[1] && window_now() < 200);
      release_slot(1);

      pulled = 0;
      for (int j = 0; j < 200 && !pulled; j++) begin
        word = (13 * j + round) % 100;
        address = frame_address(0, word);
        done = 0;
        fork
          begin
            apb_transfer(0, address, '0, 4'h0, data, error, aborted, waits);
            done = 1;
          end
          begin
            wait_pclk(core_waits + 4);
            if (!done) begin
              #(0.9 * round + 0.3);
              pclk_reset_pulse(RESET_MINIMUM);
              pulled = 1;
              apb_transfer(0, frame_address(0, (word + 1) % 100), '0, 4'h0, after, error, aborted, waits);
            end
          end
        join
        if (pulled) begin
          if (error || aborted || after != slot_words[0][(word + 1) % 100][31:0]) begin
            fail($sformatf("the first read after the pclk reset returned %h (error %b), expected word %0d = %h",
                           after, error, (word + 1) % 100, slot_words[0][(word + 1) % 100][31:0]));
          end
          expect_reg(STATS_CTRL, {16'd2, 16'h0001});
          expect_reg(frame_address(0, word), slot_words[0][word][31:0]);
          $display("pclk reset during read %0d, held behind a frame move", j);
          refill_in_traffic();
        end else begin
          if (error || aborted || data != slot_words[0][word][31:0]) begin
            fail($sformatf("frame buffer word %0d reads %h, expected %h", word, data, slot_words[0][word][31:0]));
          end
          reg_read(SLOT_STATUS, status);
          if (status[1]) begin
            release_slot(1);
          end
        end
      end
      if (!pulled) begin
        fail("no frame-buffer read was held behind a frame move");
      end
      reg_write(CORR_CTRL, 32'd0);
    endtask

    // two-window frames after a core reset, slot 1 kept and slot 0 released for frame 2
    task automatic sweep_setup(output int first_window, output int seen_edge);
      logic [63:0] word;
      logic [31:0] status;
      int          issued;
      int          slot;

      core_reset_pulse(RESET_MINIMUM);
      reg_write(SLOT_RELEASE, 32'h3);
      issued = window_now();
      reg_write_retry(STATS_CTRL, {16'd2, 16'h0001});
      stats_enabled(2, issued);
      first_window = -1;
      seen_edge = 0;
      wait_frame(8, slot);
      if (slot != 0) begin
        return;
      end
      read_word(frame_address(0, 100), word);
      first_window = int'(word[63:32]);
      if (word[31:0] != 0) begin
        fail($sformatf("slot 0 holds frame %0d after a core reset, expected 0", word[31:0]));
      end
      do begin
        reg_read(SLOT_STATUS, status);
      end while (!status[1] && window_now() < first_window + 12);
      if (!status[1]) begin
        fail("frame 1 did not reach slot 1 after a core reset");
        first_window = -1;
        return;
      end
      seen_edge = core_edges;
      release_slot(0);
    endtask

    task automatic expect_header(int slot, int number, int first_window);
      logic [63:0] word;
      read_word(frame_address(slot, 100), word);
      if (word != {32'(first_window + 2 * number), 32'(number)}) begin
        fail($sformatf("slot %0d word 100 is %h, expected frame %0d of window %0d",
                       slot, word, number, first_window + 2 * number));
      end
      read_word(frame_address(slot, 101), word);
      if (word != 64'd2) begin
        fail($sformatf("slot %0d word 101 is %h, expected 2 windows", slot, word));
      end
    endtask

    // presetn swept across the end of frame 2's move into slot 0, in steps of 3 clk_core cycles
    task automatic move_sweep();
      logic [63:0] word;
      logic [31:0] status;
      logic [31:0] first_status;
      logic [31:0] closed;
      logic [31:0] dropped;
      int          outcomes [3] = '{0, 0, 0};
      int          first_window;
      int          seen_edge;
      int          target;
      int          deadline;
      int          number;
      int          kept;
      int          slot;

      for (int point = 0; point < 27; point++) begin
        sweep_setup(first_window, seen_edge);
        if (first_window < 0) begin
          return;
        end
        target = seen_edge + 2 * WINDOW_CYCLES - 95 + 3 * point;
        if (core_edges >= target) begin
          fail($sformatf("sweep point %0d was already passed when slot 0 was released", point));
        end
        while (core_edges < target) begin
          @(posedge clk_core);
        end
        #(0.37 * (point % 7));
        pclk_reset_pulse(RESET_MINIMUM);

        first_status = 0;
        deadline = window_now() + 12;
        do begin
          reg_read(SLOT_STATUS, status);
          if (first_status == 0) begin
            first_status = status;
          end
        end while (status != 3 && window_now() < deadline);
        stats_disable();
        if (status != 3) begin
          fail($sformatf("SLOT_STATUS reads %h 12 windows after a pclk reset %0d cycles from a move's end",
                         status, target - seen_edge - 2 * WINDOW_CYCLES));
          continue;
        end

        // frame 2 in slot 0, or frame 2 lost and frame 3 in slot 1, since the turn is kept
        slot = first_status == 2 ? 1 : 0;
        read_word(frame_address(slot, 100), word);
        number = int'(word[31:0]);
        if (first_status == 3 || number < 2 || number > 3 || slot != number - 2) begin
          fail($sformatf("after the pclk reset frame %0d filled slot %0d first, with SLOT_STATUS %h",
                         number, slot, first_status));
          continue;
        end
        expect_header(slot, number, first_window);
        expect_header(1 - slot, number + 1, first_window);

        // frames lost to the reset are counted as dropped, unless they landed before it
        wait_window(window_now() + 4);
        reg_read(FRAMES_CLOSED, closed);
        reg_read(FRAMES_DROPPED, dropped);
        kept = int'(closed - dropped);
        if (kept != 4 && !(kept == 5 && number == 3)) begin
          fail($sformatf("%0d frames closed and %0d dropped, with frames %0d and %0d in the slots after the pclk reset",
                         closed, dropped, number, number + 1));
          continue;
        end
        outcomes[number == 2 ? 0 : kept - 3]++;
      end
      $display("pclk reset at 27 points of a frame move: %0d moves reported after it, %0d dropped, %0d cleared by it",
               outcomes[0], outcomes[1], outcomes[2]);
      if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0) begin
        fail("the sweep did not give every outcome of a pclk reset near a move's end");
      end
    endtask

    task automatic test_reset_pclk();
      start_test("resets", 300000.0);
      measure_core_latency();
      replay_check();
      for (int round = 0; round < 3; round++) begin
        move_read_round(round);
      end
      move_sweep();
      corr_wait_idle(8);
      expect_quiet_counters();
    endtask

    // both resets, together and overlapping, from a random state
    task automatic random_state();
      int          band;

      reg_write_retry(STATS_CTRL, {16'(bench_random(10)), 16'h0001});
      band = bench_random(10);
      reg_write(CORR_CFG, {8'h00, 8'(bench_random(16)), 8'h00, 4'(band), 2'b00, 2'(bench_random(4))});
      reg_write(CORR_CTRL, 32'(1 + 2 * bench_random(2)));
      reg_write(INT_ENABLE, 32'(bench_random(32)));
      wait_window(window_now() + 4 + bench_random(30));
      if (bench_random(2) == 1) begin
        reg_write(SLOT_RELEASE, 32'(bench_random(4)));
      end
    endtask

    task automatic test_reset_both();
      logic [31:0] data;
      bit          error;
      bit          aborted;
      int          waits;
      bit          done;

      start_test("resets", 200000.0);
      for (int round = 0; round < 4; round++) begin
        random_state();
        done = 0;
        fork
          begin
            apb_transfer(0, bench_random(2) == 0 ? FRAMES_CLOSED : frame_address(bench_random(2), bench_random(102)),
                         '0, 4'h0, data, error, aborted, waits);
            done = 1;
          end
          begin
            wait_pclk(bench_random(10));
            #(0.41 * bench_random(12));
            case (round % 3)
              0: begin
                assert_core_reset();
                assert_pclk_reset();
                #(RESET_MINIMUM);
                release_pclk_reset();
                release_core_reset();
              end
              1: begin
                assert_core_reset();
                #(8.0);
                assert_pclk_reset();
                #(RESET_MINIMUM - 8.0);
                release_core_reset();
                #(8.0);
                release_pclk_reset();
              end
              default: begin
                assert_pclk_reset();
                #(8.0);
                assert_core_reset();
                #(RESET_MINIMUM - 8.0);
                release_pclk_reset();
                #(8.0);
                release_core_reset();
              end
            endcase
            expect_reg(ID, ID_VALUE);
          end
        join
        reg_read_retry(STATS_CTRL, data);
        if (data != STATS_CTRL_RESET) begin
          fail($sformatf("STATS_CTRL reads %h after both resets", data));
        end
        expect_reset_values(1, 1);

        // the model from zero
        stats_enable(2);
        corr_configure(UNDIVIDED, round % 3, 8);
        corr_begin(1);
        read_next_frame(8, 1, 0);
        corr_single_result(4, 0);
        expect_quiet_counters();
      end
    endtask

    // the next shadow load after PEAK_READY is cleared, seen as a rise of irq
    task automatic peak_rise(input int timeout_windows, output real rise);
      int rises;
      int deadline;

      // a peak that lands with the clearing write keeps the bit set, so the write is repeated
      do begin
        rises = irq_rises;
        reg_write(INT_STATUS, 32'h02);
        @(negedge pclk);
      end while (irq && irq_rises == rises);

      deadline = window_now() + timeout_windows;
      while (irq_rises == rises && window_now() <= deadline) begin
        @(posedge pclk);
      end
      rise = irq_rise_time;
      if (irq_rises == rises) begin
        fail($sformatf("no peak reached the pclk side within %0d windows", timeout_windows));
        rise = -1.0;
      end
    endtask

    // core reset swept across the publish of a one-pair frame, one point a correlation
    task automatic publish_sweep();
      logic [31:0] data;
      logic [31:0] pending;
      int          lag;
      longint      magnitude;
      int          window;
      bit          published;
      int          start;
      int          previous_lag;
      longint      previous_magnitude;
      int          previous_window;
      real         previous_rise;
      real         offset;
      real         settle;
      real         asserted;
      real         loaded;
      int          points;
      int          outcomes [5] = '{0, 0, 0, 0, 0};

      // The reset steps by 0.65 ns over 28 ns, which covers the publish and the pclk edges that
      // synchronize and load it at any pclk phase. The step is no multiple of the clk_core
      // period, so the reset meets every phase of that clock.
      points = 44;
      reg_write(INT_ENABLE, 32'h02);
      for (int point = 0; point < points; point++) begin
        reg_read_retry(CORR_CFG, data);
        corr_configure(UNDIVIDED, 0, 1);
        corr_begin(0);
        corr_first_peak(start);
        if (start < 0) begin
          return;
        end

        // the previous publish, whose interrupt places the reset
        peak_rise(3, previous_rise);
        if (previous_rise < 0.0) begin
          return;
        end
        reg_write(INT_STATUS, 32'h02);
        read_peak(previous_lag, previous_magnitude, previous_window, published);
        check_peak(previous_lag, previous_magnitude, previous_window);

        // the next peak reaches the pclk side one window later, give or take a pclk cycle
        offset = -22.0 + 0.65 * point;
        settle = previous_rise + WINDOW_CYCLES * core_period + offset - $realtime;
        if (settle <= 0.0) begin
          fail($sformatf("sweep point %0d was passed while the previous peak was read", point));
          continue;
        end
        #(settle);
        assert_core_reset();
        asserted = $realtime;
        #(RESET_MINIMUM);
        release_core_reset();
        wait_pclk(4);

        // the peak shown is the next frame's with PEAK_READY, else the previous one
        reg_read(INT_STATUS, pending);
        read_peak(lag, magnitude, window, published);
        if (!published) begin
          fail("PEAK_LAG bit 31 is clear after a core reset");
        end
        if (!pending[1]) begin
          if (lag != previous_lag || magnitude != previous_magnitude || window != previous_window) begin
            fail($sformatf("without PEAK_READY the peak changed from lag %0d magnitude %0d window %0d to lag %0d magnitude %0d window %0d",
                           previous_lag, previous_magnitude, previous_window, lag, magnitude, window));
          end
          outcomes[3]++;
          continue;
        end
        if (lag == 0 && magnitude == 0 && window == 0) begin
          if (outcomes[4] < 3) begin
            fail($sformatf("a core reset %0.3f ns before the shadow load gave lag 0, magnitude 0 and window 0 as a new peak",
                           irq_rise_time - asserted));
          end
          outcomes[4]++;
          continue;
        end
        if (window != previous_window + 1) begin
          fail($sformatf("the peak of window %0d followed that of window %0d across a core reset", window, previous_window));
        end
        check_peak(lag, magnitude, window);

        // four clk_core cycles after the fall the core has cleared its gated banks
        loaded = irq_rise_time - asserted;
        if (loaded < 0.0) begin
          outcomes[0]++;
        end else if (loaded < 4.0 * core_period) begin
          outcomes[1]++;
        end else begin
          outcomes[2]++;
        end
      end
      reg_write(INT_ENABLE, 32'h0);
      reg_write(INT_STATUS, 32'h1F);
      $display("core reset at %0d points across a peak publish: %0d peaks loaded before it, %0d in its first four clk_core cycles, %0d after the core had cleared, %0d previous peaks kept, %0d cleared results shown as new",
               points, outcomes[0], outcomes[1], outcomes[2], outcomes[3], outcomes[4]);
      if (outcomes[2] == 0) begin
        fail("no core reset fell after a peak had left the core and before the pclk side loaded it");
      end
    endtask

    // both slots held across a core reset, then the next frames with no release
    task automatic held_slots();
      logic [31:0] status;
      logic [31:0] previous;
      logic [31:0] closed;
      logic [31:0] dropped;
      logic [31:0] data;
      logic [63:0] word;
      logic [63:0] held [2][2];
      bit          taken [2][2] = '{'{0, 0}, '{0, 0}};
      int          indices [2] = '{0, 100};
      int          deadline;
      int          full_window;
      int          step;
      int          slot;
      int          which;
      int          changed;

      reg_read_retry(STATS_CTRL, data);
      stats_enable(2);
      deadline = window_now() + 12;
      do begin
        reg_read(SLOT_STATUS, status);
      end while (status != 3 && window_now() < deadline);
      stats_disable();
      if (status != 3) begin
        fail($sformatf("SLOT_STATUS reads %h 12 windows after the enable, expected 3", status));
        return;
      end

      // status read on the fourth pclk edge of the reset, the release on the sixth
      fork
        core_reset_pulse(RESET_MINIMUM);
        begin
          wait (!rst_core_n);
          wait_pclk(3);
          reg_read(SLOT_STATUS, status);
          reg_write(SLOT_RELEASE, 32'h3);
          reg_read(SLOT_STATUS, data);
        end
      join
      if (status != 0) begin
        fail($sformatf("SLOT_STATUS reads %h while the pclk side sees the core in reset, expected 0", status));
      end
      if (data != 0) begin
        fail($sformatf("SLOT_STATUS reads %h after a release written during the core reset, expected 0", data));
      end
      reg_read_retry(STATS_CTRL, data);
      expect_reg(FRAMES_CLOSED, 32'd0);
      expect_reg(FRAMES_DROPPED, 32'd0);
      reg_write(INT_STATUS, 32'h1F);

      // slot 0 then slot 1 fill, later closes drop, and a held slot never changes
      stats_enable(2);
      previous = 0;
      full_window = -1;
      step = 0;
      changed = 0;
      deadline = window_now() + 12;
      forever begin
        reg_read(SLOT_STATUS, status);
        if ((previous & ~status) != 0) begin
          fail($sformatf("SLOT_STATUS fell from %h to %h with no release", previous, status));
        end
        if (status != previous && !(previous == 0 && status == 1) && !(previous == 1 && status == 3)) begin
          fail($sformatf("SLOT_STATUS went from %h to %h, expected 0, 1 and then 3", previous, status));
        end
        previous = status;
        if (status == 3 && full_window < 0) begin
          full_window = window_now();
        end
        if (full_window >= 0 && window_now() >= full_window + 8) begin
          break;
        end
        if (full_window < 0 && window_now() > deadline) begin
          fail($sformatf("SLOT_STATUS reads %h 12 windows after the enable that followed the core reset, expected 3", status));
          break;
        end
        if (status == 0) begin
          continue;
        end
        slot = status == 3 ? step % 2 : (status[0] ? 0 : 1);
        which = (step / 2) % 2;
        read_word(frame_address(slot, indices[which]), word);
        if (!taken[slot][which]) begin
          held[slot][which] = word;
          taken[slot][which] = 1;
        end else if (word != held[slot][which]) begin
          if (changed < 3) begin
            fail($sformatf("slot %0d word %0d changed from %h to %h while its flag was set",
                           slot, indices[which], held[slot][which], word));
          end
          changed++;
        end
        step++;
      end
      stats_disable();

      // the frames kept are 0 and 1, and every later close was dropped and counted
      reg_read(FRAMES_CLOSED, closed);
      reg_read(FRAMES_DROPPED, dropped);
      $display("after the core reset: %0d frames closed, %0d dropped, %0d slot words read while held", closed, dropped, step);
      if (closed - dropped != 2 || dropped == 0) begin
        fail($sformatf("%0d frames closed and %0d dropped with both slots held, expected two kept and the rest dropped",
                       closed, dropped));
      end
      expect_reg(INT_STATUS, 32'h05, 32'h05);
      check_slot(0, 1, 0);
      check_slot(1, 0, 1);
      for (int s = 0; s < 2; s++) begin
        for (int i = 0; i < 2; i++) begin
          if (taken[s][i] && slot_words[s][indices[i]] != held[s][i]) begin
            fail($sformatf("slot %0d word %0d reads %h after it was held with %h", s, indices[i], slot_words[s][indices[i]], held[s][i]));
          end
        end
      end
      release_slot(0);
      release_slot(1);
      reg_write(INT_STATUS, 32'h1F);
    endtask

    task automatic test_reset_crossing();
      start_test("resets", 150000.0);
      wait_window(2);
      publish_sweep();
      held_slots();
      expect_quiet_counters();
    endtask

    // square waves: every band bit-exact through the statistics
    task automatic square_case(int band, int length, int last_window);
      stats_enable(64);
      corr_configure(band, 1, length);
      corr_begin(1);
      read_next_frame(72, 1, 0);
      while (frame_first + 3 * 64 <= last_window) begin
        read_next_frame(80);
      end
      stats_disable();
      corr_single_result(band_step(band) * (length + 2) + 4, 0);
    endtask

    task automatic test_square();
      start_test("square2", 300000.0);
      square_case(0, 256, 600);
      switch_case("square16");
      stats_forget();
      square_case(2, 64, 620);
      expect_quiet_counters();
      $display("%0d frames compared", frames_checked);
    endtask

    // sustained traffic on every unit, and the update rate
    task automatic test_workload();
      int          lag;
      longint      magnitude;
      int          window;
      bit          published;
      int          start;
      int          last;
      int          stop_window;
      int          first_edges;
      int          cycles_per_sample;
      logic [31:0] status;
      logic [31:0] first_updates;
      logic [31:0] updates;
      logic [31:0] pending;

      start_test("workload", 400000.0);
      reg_write(INT_ENABLE, 32'h1F);
      stats_enable(100);
      corr_configure(UNDIVIDED, 0, 16);
      corr_begin(0);
      corr_first_peak(start);
      last = start;

      reg_read(CORR_UPDATES, first_updates);
      first_edges = core_edges;
      stop_window = window_now() + 1200;
      while (window_now() < stop_window) begin
        reg_read(SLOT_STATUS, status);
        if (status[next_slot]) begin
          check_slot(next_slot, frames_checked == 0, frames_checked == 0 ? 0 : -1);
          release_slot(next_slot);
          next_slot = 1 - next_slot;
        end
        read_peak(lag, magnitude, window, published);
        if (window != last) begin
          check_peak(lag, magnitude, window);
          last = window;
        end
        reg_read(INT_STATUS, pending);
        if (pending != 0) begin
          reg_write(INT_STATUS, pending);
        end
        wait_pclk(40);
      end
      reg_read(CORR_UPDATES, updates);
      cycles_per_sample = (core_edges - first_edges + int'(updates - first_updates) / 2) / int'(updates - first_updates);
      $display("%0d updates in %0d clk_core cycles", updates - first_updates, core_edges - first_edges);
      $display("FIGURE cycles_per_sample %0d", cycles_per_sample);
      if (cycles_per_sample > 128) begin
        fail($sformatf("%0d clk_core cycles a sample, the limit is 128", cycles_per_sample));
      end
      corr_stop_and_wait();
      stats_disable();
      expect_reg(FRAMES_DROPPED, 32'd0);

      // the last frame's pairs reach past the last lag, so every lag sum is live
      read_peak(lag, magnitude, window, published);
      if (window - start < LAGS) begin
        fail($sformatf("the last frame starts at pair %0d, so the high lags hold no products", window - start));
      end
      check_peak(lag, magnitude, window);
      check_lag_sums(1);
      $display("last frame from pair %0d", window - start);

      expect_quiet_counters();
      $display("%0d frames and %0d peaks compared", frames_checked, peaks_checked);
    endtask

  endclass

  initial begin
    procedures bench;
    bench = new;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case (test_name)
      "regs":           bench.test_regs();
      "stats_min":      bench.test_stats_min();
      "stats_long":     bench.test_stats_long();
      "corr_delay":     bench.test_corr_delay();
      "corr_band":      bench.test_corr_band();
      "corr_stop":      bench.test_corr_stop();
      "reset_core":     bench.test_reset_core();
      "reset_pclk":     bench.test_reset_pclk();
      "reset_both":     bench.test_reset_both();
      "reset_crossing": bench.test_reset_crossing();
      "square":         bench.test_square();
      "workload":       bench.test_workload();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
