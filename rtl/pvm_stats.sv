module pvm_stats (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        event_valid,
  input  logic        event_port,
  input  logic [3:0]  event_band,
  input  logic [15:0] event_s1,
  input  logic [15:0] event_s2,
  input  logic [15:0] event_s3,
  input  logic [31:0] event_window,
  input  logic        window_done,

  input  logic        stats_enable,
  input  logic [15:0] stats_length,

  input  logic        fb_rd_req,
  input  logic [7:0]  fb_rd_addr,
  output logic        fb_rd_valid,
  output logic [63:0] fb_rd_data,

  input  logic        pclk_in_reset,
  input  logic [1:0]  slot_release,
  output logic [1:0]  slot_filled,
  output logic        frame_dropped,
  output logic        event_dropped,
  output logic [31:0] frames_closed,
  output logic [31:0] frames_dropped,
  output logic [31:0] events_dropped
);

  // queue entry: close flag, frame reset flag, then an event or a close
  //   event: port, band[2:0], s1, s2, s3
  //   close: 4'b0, first window, window count
  localparam int ENTRY_BITS = 54;
  localparam int EVENT_LIMIT = 16;

  // closes take entries of their own and are never refused. A close is served within about
  // 400 cycles and closes come at least 256 cycles apart, so no more than two are ever queued
  localparam int CLOSE_LIMIT = 2;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CLEAR,
    STATE_EVENT,
    STATE_MOVE,
    STATE_DROP
  } engine_state_t;

  localparam logic [6:0] EVENT_LAST_STEP = 7'd11;
  localparam logic [6:0] CLEAR_LAST_STEP = 7'd2;
  localparam logic [6:0] MOVE_FIRST_READ = 7'd6;
  localparam logic [6:0] MOVE_LAST_STEP = 7'd101;
  localparam logic [6:0] LAST_WORD = 7'd95;

  // window and frame tracking on the event bus
  logic        window_open;
  logic        frame_active;
  logic [15:0] frame_windows;
  logic [15:0] frame_length;
  logic [31:0] frame_first_window;
  logic        abort_pending;
  logic [4:0]  events_waiting;

  logic        frame_start;
  logic        band_event;
  logic        event_push;
  logic        close_push;
  logic        queue_push;
  logic [ENTRY_BITS-1:0] queue_push_data;
  logic        queue_pop;
  logic        queue_empty;
  logic [ENTRY_BITS-1:0] queue_head;
  logic        head_close;
  logic        head_abort;

  assign frame_start = stats_enable && event_valid && !window_open && !frame_active;
  assign band_event = stats_enable && event_valid && !event_band[3] && (frame_active || frame_start);
  assign event_push = band_event && events_waiting != 5'(EVENT_LIMIT);
  assign close_push = stats_enable && window_done && frame_active && frame_windows == frame_length;
  assign queue_push = event_push || close_push;

  always_comb begin
    if (close_push) begin
      queue_push_data = {1'b1, abort_pending, 4'b0, frame_first_window, frame_length};
    end else begin
      queue_push_data = {1'b0, abort_pending, event_port, event_band[2:0], event_s1, event_s2, event_s3};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_open <= 1'b0;
    end else if (window_done) begin
      window_open <= 1'b0;
    end else if (event_valid) begin
      window_open <= 1'b1;
    end
  end

  // a disable leaves a frame reset pending for the next entry, so queued events of the
  // discarded frame still drain into words that are reset before the next frame reads them
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_active <= 1'b0;
      frame_windows <= '0;
      abort_pending <= 1'b0;
    end else if (!stats_enable) begin
      frame_active <= 1'b0;
      if (frame_active) begin
        abort_pending <= 1'b1;
      end
    end else begin
      if (frame_start) begin
        frame_active <= 1'b1;
        frame_windows <= 16'd1;
      end else if (close_push) begin
        frame_active <= 1'b0;
      end else if (window_done && frame_active) begin
        frame_windows <= frame_windows + 1'b1;
      end
      if (queue_push) begin
        abort_pending <= 1'b0;
      end
    end
  end

  // first window and length of the open frame
  logic frame_clk;

  pvm_clock_gate u_frame_gate (
    .clk        (clk),
    .enable     (reset || frame_start),
    .test_enable(scan_en),
    .gated_clk  (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_first_window <= event_window;
    frame_length <= (stats_length[15:1] == '0) ? 16'd2 : stats_length;
  end

  // event and close queue
  pvm_stats_queue #(
    .DEPTH(EVENT_LIMIT + CLOSE_LIMIT),
    .WIDTH(ENTRY_BITS)
  ) u_queue (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .push     (queue_push),
    .push_data(queue_push_data),
    .pop      (queue_pop),
    .empty    (queue_empty),
    .head     (queue_head)
  );

  assign head_close = queue_head[53];
  assign head_abort = queue_head[52];

  always_ff @(posedge clk) begin
    if (reset) begin
      events_waiting <= '0;
    end else begin
      events_waiting <= events_waiting + 5'(event_push) - 5'(queue_pop && !head_close);
    end
  end

  // engine sequence
  engine_state_t state;
  logic [6:0]    step;
  logic          item_close;
  logic [51:0]   item;
  logic          slot_turn;
  logic          fill_slot;
  logic [1:0]    slot_busy;
  logic          slot_hold;

  logic          engine_ready;
  logic          clear_done;
  logic          dispatch_close;
  engine_state_t dispatch_state;
  logic          frame_reset;
  logic          frame_closed;

  assign engine_ready = state == STATE_IDLE
                     || (state == STATE_EVENT && step == EVENT_LAST_STEP)
                     || (state == STATE_MOVE && step == MOVE_LAST_STEP)
                     || (state == STATE_DROP && step == CLEAR_LAST_STEP);
  assign queue_pop = engine_ready && !queue_empty;
  assign clear_done = state == STATE_CLEAR && step == CLEAR_LAST_STEP;
  assign dispatch_close = (state == STATE_CLEAR) ? item_close : head_close;

  always_comb begin
    if (!dispatch_close) begin
      dispatch_state = STATE_EVENT;
    end else if (slot_busy[slot_turn] && !slot_hold) begin
      dispatch_state = STATE_DROP;
    end else begin
      dispatch_state = STATE_MOVE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      step <= '0;
      slot_turn <= 1'b0;
      fill_slot <= 1'b0;
    end else begin
      if (queue_pop && head_abort) begin
        state <= STATE_CLEAR;
        step <= '0;
      end else if (queue_pop) begin
        state <= dispatch_state;
        step <= '0;
      end else if (clear_done) begin
        state <= dispatch_state;
        step <= '0;
      end else if (engine_ready) begin
        state <= STATE_IDLE;
      end else begin
        step <= step + 1'b1;
      end
      if (((queue_pop && !head_abort) || clear_done) && dispatch_state == STATE_MOVE) begin
        fill_slot <= slot_turn;
        slot_turn <= !slot_turn;
      end
    end
  end

  // a flag clear of the previous event can land in step 2, so the reset waits for it
  assign frame_reset = clear_done
                    || (state == STATE_DROP && step == CLEAR_LAST_STEP)
                    || (state == STATE_MOVE && step == MOVE_LAST_STEP);
  assign frame_closed = (state == STATE_DROP || state == STATE_MOVE) && frame_reset;

  // item being served
  logic item_clk;

  pvm_clock_gate u_item_gate (
    .clk        (clk),
    .enable     (reset || queue_pop),
    .test_enable(scan_en),
    .gated_clk  (item_clk)
  );

  always_ff @(posedge item_clk) begin
    item_close <= head_close;
    item <= queue_head[51:0];
  end

  // term schedule: operands in even steps, reads in odd steps, writes three cycles after the read.
  // a word is written 9 cycles before the next event can read it again, so there is no bypass
  logic        event_port_item;
  logic [2:0]  event_band_item;
  logic [15:0] sample [3];
  logic [2:0]  term;
  logic        operand_load;
  logic        event_read;
  logic        copy_read;
  logic        stats_read;
  logic [6:0]  read_address;
  logic [6:0]  term_base;

  assign event_port_item = item[51];
  assign event_band_item = item[50:48];
  assign sample[0] = item[47:32];
  assign sample[1] = item[31:16];
  assign sample[2] = item[15:0];
  assign term = step[3:1];
  assign operand_load = state == STATE_EVENT && !step[0];
  assign event_read = state == STATE_EVENT && step[0];
  assign copy_read = state == STATE_MOVE && step >= MOVE_FIRST_READ;
  assign stats_read = event_read || copy_read;
  assign term_base = (event_port_item ? 7'd48 : 7'd0) + {2'b0, event_band_item, 2'b0} + {3'b0, event_band_item, 1'b0};

  always_ff @(posedge clk) begin
    if (state == STATE_EVENT && step == '0) begin
      read_address <= term_base;
    end else if (state == STATE_MOVE && step == '0) begin
      read_address <= '0;
    end else if (stats_read) begin
      read_address <= read_address + 1'b1;
    end
  end

  // first-term flags
  logic [95:0] first_term;
  logic        write_valid;
  logic [6:0]  write_address;
  logic        flags_clk;

  pvm_clock_gate u_flags_gate (
    .clk        (clk),
    .enable     (reset || frame_reset || write_valid),
    .test_enable(scan_en),
    .gated_clk  (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    if (reset || frame_reset) begin
      first_term <= '1;
    end else begin
      first_term[write_address] <= 1'b0;
    end
  end

  // multiplier: radix-4 Booth rows reduced to carry-save form, then one carry-propagate add
  logic [15:0] operand_x;
  logic [15:0] operand_y;
  logic [31:0] multiplicand;
  logic [16:0] multiplier_bits;
  logic [7:0]  booth_negative;
  logic [31:0] booth_row [9];
  logic [31:0] level1_sum [3];
  logic [31:0] level1_carry [3];
  logic [31:0] level2_sum [2];
  logic [31:0] level2_carry [2];
  logic [31:0] level3_sum;
  logic [31:0] level3_carry;
  logic [31:0] partial_sum;
  logic [31:0] partial_carry;
  logic [31:0] product;
  logic        operand_clk;
  logic        partial_clk;
  logic        product_clk;
  logic        read_event;

  function automatic logic [31:0] compress_sum(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [31:0] compress_carry(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  pvm_clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (reset || operand_load),
    .test_enable(scan_en),
    .gated_clk  (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    case (term)
      3'd0: operand_x <= sample[0];
      3'd1: operand_x <= sample[1];
      3'd2: operand_x <= sample[2];
      3'd3: operand_x <= sample[0];
      3'd4: operand_x <= sample[0];
      default: operand_x <= sample[1];
    endcase
    case (term)
      3'd0: operand_y <= sample[0];
      3'd1: operand_y <= sample[1];
      3'd3: operand_y <= sample[1];
      default: operand_y <= sample[2];
    endcase
  end

  assign multiplicand = {{16{operand_x[15]}}, operand_x};
  assign multiplier_bits = {operand_y, 1'b0};

  // a negative digit inverts its row, and the missing +1 goes into the last row
  for (genvar i = 0; i < 8; i++) begin : g_booth
    logic [2:0]  digit;
    logic        single;
    logic        double;
    logic [31:0] magnitude;

    assign digit = multiplier_bits[2*i+2:2*i];
    assign single = digit[1] ^ digit[0];
    assign double = digit == 3'b100 || digit == 3'b011;
    assign magnitude = ({32{single}} & multiplicand) | ({32{double}} & {multiplicand[30:0], 1'b0});
    assign booth_negative[i] = digit[2];
    assign booth_row[i] = (magnitude ^ {32{digit[2]}}) << (2 * i);
  end

  assign booth_row[8] = {16'b0,
                         1'b0, booth_negative[7], 1'b0, booth_negative[6], 1'b0, booth_negative[5], 1'b0, booth_negative[4],
                         1'b0, booth_negative[3], 1'b0, booth_negative[2], 1'b0, booth_negative[1], 1'b0, booth_negative[0]};

  // nine rows to two in four levels of 3:2 compressors
  for (genvar i = 0; i < 3; i++) begin : g_level1
    assign level1_sum[i] = compress_sum(booth_row[3*i], booth_row[3*i+1], booth_row[3*i+2]);
    assign level1_carry[i] = compress_carry(booth_row[3*i], booth_row[3*i+1], booth_row[3*i+2]);
  end

  assign level2_sum[0] = compress_sum(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_carry[0] = compress_carry(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_sum[1] = compress_sum(level1_carry[1], level1_sum[2], level1_carry[2]);
  assign level2_carry[1] = compress_carry(level1_carry[1], level1_sum[2], level1_carry[2]);
  assign level3_sum = compress_sum(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign level3_carry = compress_carry(level2_sum[0], level2_carry[0], level2_sum[1]);

  pvm_clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (reset || event_read),
    .test_enable(scan_en),
    .gated_clk  (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_sum <= compress_sum(level3_sum, level3_carry, level2_carry[1]);
    partial_carry <= compress_carry(level3_sum, level3_carry, level2_carry[1]);
  end

  pvm_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (reset || read_event),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= partial_sum + partial_carry;
  end

  // read stage
  logic       read_copy;
  logic       read_first;
  logic [6:0] read_word;
  logic       read_slot;
  logic       read_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_event <= 1'b0;
      read_copy <= 1'b0;
    end else begin
      read_event <= event_read;
      read_copy <= copy_read;
    end
  end

  always_ff @(posedge clk) begin
    read_first <= first_term[read_address];
    read_word <= read_address;
    read_slot <= fill_slot;
    read_last <= read_address == LAST_WORD;
  end

  // capture stage: accumulator word, or a word on its way to the frame buffer
  logic [63:0] stats_rdata;
  logic [63:0] accumulator;
  logic [63:0] header_word;
  logic [2:0]  header_index;
  logic        header_load;
  logic        accumulator_load;
  logic        accumulator_clk;
  logic [15:0] band_count [16];
  logic        add_valid;
  logic [6:0]  add_address;
  logic        fb_write_valid;
  logic [7:0]  fb_write_address;
  logic        fb_write_last;

  assign header_load = state == STATE_MOVE && step >= 7'd1 && step <= 7'd6;
  assign header_index = 3'(step - 7'd1);
  assign accumulator_load = read_event || read_copy || header_load;

  always_comb begin
    case (header_index)
      3'd0: header_word = {band_count[3], band_count[2], band_count[1], band_count[0]};
      3'd1: header_word = {band_count[7], band_count[6], band_count[5], band_count[4]};
      3'd2: header_word = {band_count[11], band_count[10], band_count[9], band_count[8]};
      3'd3: header_word = {band_count[15], band_count[14], band_count[13], band_count[12]};
      3'd4: header_word = {item[47:16], frames_closed};
      default: header_word = {48'b0, item[15:0]};
    endcase
  end

  pvm_clock_gate u_accumulator_gate (
    .clk        (clk),
    .enable     (reset || accumulator_load),
    .test_enable(scan_en),
    .gated_clk  (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (header_load) begin
      accumulator <= header_word;
    end else if (read_first) begin
      accumulator <= '0;
    end else begin
      accumulator <= stats_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      add_valid <= 1'b0;
      fb_write_valid <= 1'b0;
    end else begin
      add_valid <= read_event;
      fb_write_valid <= read_copy || header_load;
    end
  end

  always_ff @(posedge clk) begin
    add_address <= read_word;
    fb_write_last <= read_copy && read_last;
    if (read_copy) begin
      fb_write_address <= {read_slot, read_word};
    end else begin
      fb_write_address <= {fill_slot, 7'd96 + {4'b0, header_index}};
    end
  end

  // add stage
  logic [63:0] sum;
  logic        sum_clk;

  pvm_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (reset || add_valid),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= accumulator + {{32{product[31]}}, product};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= add_address;
  end

  // statistics SRAM: reads and writes fall in alternate cycles, so they never meet
  pvm_sram_sp #(
    .WORDS(128),
    .BITS (64)
  ) u_stats_sram (
    .clk  (clk),
    .ce   (stats_read || write_valid),
    .we   (write_valid),
    .addr (write_valid ? write_address : read_address),
    .wdata(sum),
    .rdata(stats_rdata)
  );

  // event counts
  logic count_increment;

  assign count_increment = state == STATE_EVENT && step == '0;

  for (genvar i = 0; i < 16; i++) begin : g_count
    logic        count_clk;
    logic        count_hit;
    logic [15:0] count;

    assign count_hit = count_increment && {event_port_item, event_band_item} == 4'(i);

    pvm_clock_gate u_gate (
      .clk        (clk),
      .enable     (reset || frame_reset || count_hit),
      .test_enable(scan_en),
      .gated_clk  (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (reset || frame_reset) begin
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end
    end

    assign band_count[i] = count;
  end

  // slots
  logic       fill_done;
  logic [1:0] fill_mask;
  logic [3:0] hold_count;

  assign fill_done = fb_write_valid && fb_write_last;
  assign fill_mask = fill_done ? (fb_write_address[7] ? 2'b10 : 2'b01) : 2'b00;

  // the record is held free while the pclk side is seen in reset and for 15 cycles after,
  // since the pclk side drops slot events until two pclk cycles after presetn rises.
  // a fill that ends in that time is counted as a dropped frame instead of being reported
  localparam logic [3:0] SLOT_HOLD_CYCLES = 4'd15;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count <= '0;
    end else if (pclk_in_reset) begin
      hold_count <= SLOT_HOLD_CYCLES;
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  assign slot_hold = pclk_in_reset || hold_count != '0;

  always_ff @(posedge clk) begin
    if (reset || slot_hold) begin
      slot_busy <= '0;
      slot_filled <= '0;
    end else begin
      slot_busy <= (slot_busy & ~slot_release) | fill_mask;
      slot_filled <= fill_mask;
    end
  end

  // frame buffer: the move has priority, and a read waits for the whole move
  logic        move_active;
  logic        fb_read_issue;
  logic        fb_read_pending;
  logic [63:0] fb_rdata;
  logic        fb_data_clk;

  assign move_active = state == STATE_MOVE || read_copy || fb_write_valid;
  assign fb_read_issue = fb_rd_req && !fb_read_pending && !fb_rd_valid && !move_active;

  pvm_sram_sp #(
    .WORDS(256),
    .BITS (64)
  ) u_frame_buffer (
    .clk  (clk),
    .ce   (fb_write_valid || fb_read_issue),
    .we   (fb_write_valid),
    .addr (fb_write_valid ? fb_write_address : fb_rd_addr),
    .wdata(accumulator),
    .rdata(fb_rdata)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      fb_read_pending <= 1'b0;
      fb_rd_valid <= 1'b0;
    end else begin
      fb_read_pending <= fb_read_issue;
      fb_rd_valid <= fb_read_pending;
    end
  end

  pvm_clock_gate u_fb_data_gate (
    .clk        (clk),
    .enable     (reset || fb_read_pending),
    .test_enable(scan_en),
    .gated_clk  (fb_data_clk)
  );

  always_ff @(posedge fb_data_clk) begin
    fb_rd_data <= fb_rdata;
  end

  // counters and pulses
  logic event_drop;
  logic frame_closed_pulse;

  assign event_drop = band_event && !event_push;

  // counters count the registered pulses, to keep the event bus and the engine decode off their carry chains
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_closed_pulse <= 1'b0;
      frame_dropped <= 1'b0;
      event_dropped <= 1'b0;
    end else begin
      frame_closed_pulse <= frame_closed;
      frame_dropped <= (frame_closed && state == STATE_DROP) || (fill_done && slot_hold);
      event_dropped <= event_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frames_closed <= '0;
      frames_dropped <= '0;
      events_dropped <= '0;
    end else begin
      if (frame_closed_pulse) begin
        frames_closed <= frames_closed + 1'b1;
      end
      if (frame_dropped) begin
        frames_dropped <= frames_dropped + 1'b1;
      end
      if (event_dropped) begin
        events_dropped <= events_dropped + 1'b1;
      end
    end
  end

endmodule
