`timescale 1ns/1ps

module pvm_tb;

  import pvm_tb_pkg::*;

  localparam real PCLK_PERIOD    = 5.0;
  localparam real PCLK_PHASE     = 2.3;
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
  realtime last_core_rise = 0;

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

  pvm dut (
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
    #(1.0);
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

  always @(posedge clk_core) begin
    last_core_rise = $realtime;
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
        cr_a_data <= {a_hi, a_lo};
        cr_b_data <= {b_hi, b_lo};
        cr_a_valid <= stim_valid == 0 || v[1:0] != 0;
        cr_b_valid <= stim_valid == 0 || v[3:2] != 0;
      end
      1: begin
        b_lo = draw_b();
        b_hi = draw_b();
        v = draw_b();
        cr_b_data <= {b_hi, b_lo};
        cr_b_valid <= stim_valid == 0 || v[3:2] != 0;
        if (cycle >= WINDOW_CYCLES * stim_delay) begin
          a_lo = draw_a();
          a_hi = draw_a();
          v = draw_a();
          cr_a_data <= {a_hi, a_lo};
          cr_a_valid <= stim_valid == 0 || v[3:2] != 0;
        end else begin
          cr_a_data <= '0;
          cr_a_valid <= 0;
        end
      end
      default: begin
        word = square_word(cycle, stim_period);
        cr_a_data <= {word, word};
        cr_b_data <= {word, word};
        cr_a_valid <= 1;
        cr_b_valid <= 1;
      end
    endcase
  endtask

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_edges <= 0;
      generator_a = stim_seed;
      generator_b = stim_seed;
      cr_a_valid <= 0;
      cr_b_valid <= 0;
      cr_a_data <= '0;
      cr_b_data <= '0;
    end else begin
      core_edges <= core_edges + 1;
      if (core_edges >= 1) begin
        drive_cycle(core_edges - 1);
      end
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

  // resets
  int pclk_resets = 0;
  int core_resets = 0;

  function automatic bit near_core_edge();
    realtime since;
    since = $realtime - last_core_rise;
    return since < 0.02 || since > core_period - 0.02;
  endfunction

  function automatic bit near_pclk_edge();
    real phase;
    phase = $realtime - PCLK_PHASE;
    phase = phase - PCLK_PERIOD * $floor(phase / PCLK_PERIOD);
    return phase < 0.05 || phase > PCLK_PERIOD - 0.05;
  endfunction

  task automatic assert_core_reset();
    if (near_core_edge()) begin
      #(0.05);
    end
    rst_core_n = 0;
    core_resets++;
    stats_forget();
  endtask

  // the window count starts from the rising edges after the release, so it falls between edges
  task automatic release_core_reset();
    realtime since;
    since = $realtime - last_core_rise;
    if (since < 0.25 * core_period || since > 0.6 * core_period) begin
      @(posedge clk_core);
      #(0.4 * core_period);
    end
    rst_core_n = 1;
  endtask

  task automatic core_reset_pulse(real length);
    assert_core_reset();
    #(length);
    release_core_reset();
  endtask

  task automatic assert_pclk_reset();
    if (near_pclk_edge()) begin
      #(0.1);
    end
    presetn = 0;
    pclk_resets++;
    apb_psel <= 0;
    apb_penable <= 0;
    int_enable_shadow = '0;
  endtask

  task automatic release_pclk_reset();
    if (near_pclk_edge()) begin
      #(0.2);
    end
    presetn = 1;
  endtask

  task automatic pclk_reset_pulse(real length);
    assert_pclk_reset();
    #(length);
    release_pclk_reset();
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

  // APB master
  int prot_next = 0;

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
    int epoch;

    epoch = pclk_resets;
    data_out = '0;
    error = 0;
    aborted = 0;
    waits = 0;
    apb_paddr <= address;
    apb_pwrite <= write;
    apb_pwdata <= write ? data_in : ~{address, 18'h2A5A5};
    apb_pstrb <= write ? strobe : 4'h0;
    apb_pprot <= 3'(prot_next);
    prot_next++;
    apb_psel <= 1;
    apb_penable <= 0;
    @(posedge pclk);
    if (pclk_resets != epoch) begin
      aborted = 1;
      return;
    end
    apb_penable <= 1;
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
        fail($sformatf("%s of %s did not end in %0d pclk cycles", write ? "write" : "read", reg_name(address), waits));
        apb_psel <= 0;
        apb_penable <= 0;
        aborted = 1;
        return;
      end
    end
    data_out = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 0;
    apb_penable <= 0;
    if (!write && error && data_out != 0) begin
      fail($sformatf("read of %s ended with an error and data %h", reg_name(address), data_out));
    end
    if (write && !error && (address & 14'h3FFC) == INT_ENABLE) begin
      int_enable_shadow = data_in[4:0];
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

  int core_waits = 0;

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

  // statistics bookkeeping
  int next_slot            = 0;
  int stats_session        = 0;
  int stats_length_now     = 2;
  int stats_length_before  = 2;
  int stats_first_low      = 0;
  int stats_first_high     = 0;
  int frame_session        = -1;
  int frame_number         = -1;
  int frame_first          = 0;
  int frame_length         = 0;
  int frames_checked       = 0;
  int frames_at_burst      = 0;
  logic [63:0] slot_words [2][FRAME_WORDS];

  function automatic void stats_forget();
    next_slot = 0;
    frame_session = -1;
    frame_number = -1;
  endfunction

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

  // correlator bookkeeping
  int corr_length_now   = 256;
  int corr_band_now     = UNDIVIDED;
  int corr_part_now     = 0;
  int corr_issue_window = 0;
  int corr_done_window  = 0;
  int peaks_checked     = 0;

  task automatic corr_configure(int band, int component, int length);
    reg_write(CORR_CFG, {8'h00, 8'(length - 1), 8'h00, 4'(band), 2'b00, 2'(component)});
    corr_band_now = band;
    corr_part_now = component;
    corr_length_now = length;
  endtask

  task automatic corr_begin(bit single);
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
  task automatic corr_first_peak(input int old_window, input bit old_published, output int start);
    int     lag;
    longint magnitude;
    int     window;
    bit     published;
    int     deadline;
    int     step;
    string  complaint;

    step = band_step(corr_band_now > UNDIVIDED ? UNDIVIDED : corr_band_now);
    deadline = window_now() + 8 + step * (corr_length_now + 2);
    start = -1;
    forever begin
      read_peak(lag, magnitude, window, published);
      if (published && (!old_published || window != old_window)) begin
        break;
      end
      if (window_now() > deadline) begin
        fail("the correlator published no peak");
        return;
      end
    end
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

  // compare the lag sums with the frame last passed to check_peak
  task automatic check_lag_sums(bit all_lags);
    logic [31:0] low;
    logic [31:0] high;
    longint      expected;
    int          lag;
    int          wrong;
    wrong = 0;
    for (int k = 0; k < (all_lags ? LAGS : LAGS / 8); k++) begin
      lag = all_lags ? k : 8 * k + k % 8;
      reg_read(LAG_SUMS + 14'(8 * lag), low);
      reg_read(LAG_SUMS + 14'(8 * lag + 4), high);
      expected = lag_expected[lag];
      if (low != expected[31:0] || high != 32'(expected >>> 32)) begin
        if (wrong < 3) begin
          fail($sformatf("lag %0d reads %h_%h, expected %h_%h", lag, high, low, 32'(expected >>> 32), expected[31:0]));
        end
        wrong++;
      end
    end
    $display("%0d lag sums compared, %0d differ", all_lags ? LAGS : LAGS / 8, wrong);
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
    $display("test %s on case %s: %0d windows, %0d events", test_name, name, window_total, event_total);
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: the run took over %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none
    rst_core_n = 0;
    presetn = 0;
    #(30.0);
    release_pclk_reset();
    release_core_reset();
    wait_pclk(4);
    monitors_on = 1;
  endtask

  task automatic switch_case(string name);
    string complaint;
    assert_core_reset();
    complaint = load_case(name);
    if (complaint != "") begin
      fail(complaint);
      finish_run();
    end
    $display("case %s: %0d windows, %0d events", name, window_total, event_total);
    #(RESET_MINIMUM);
    release_core_reset();
    reg_write_retry(SLOT_RELEASE, 32'h3);
  endtask

  `include "pvm_tb_tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case (test_name)
      "regs":       test_regs();
      "stats_min":  test_stats_min();
      "stats_long": test_stats_long();
      "corr_delay": test_corr_delay();
      "corr_band":  test_corr_band();
      "corr_stop":  test_corr_stop();
      "reset_core": test_reset_core();
      "reset_pclk": test_reset_pclk();
      "reset_both": test_reset_both();
      "square":     test_square();
      "workload":   test_workload();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
