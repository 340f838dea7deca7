module pvm_corr #(
  parameter int LANES = 8
) (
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
  input  logic        corr_start,
  input  logic        corr_stop,
  input  logic        corr_single,
  input  logic [1:0]  corr_component,
  input  logic [3:0]  corr_band,
  input  logic [7:0]  corr_length,
  output logic        corr_idle,
  input  logic        acc_rd_req,
  input  logic [9:0]  acc_rd_lag,
  output logic        acc_rd_valid,
  output logic [39:0] acc_rd_data,
  output logic        peak_valid,
  output logic [9:0]  peak_lag,
  output logic [38:0] peak_mag,
  output logic [31:0] peak_window,
  output logic        corr_dropped,
  output logic [31:0] corr_updates,
  output logic [31:0] corr_drops
);

  localparam int BEATS = 128;
  localparam int LAST_BEAT = BEATS - 1;
  localparam int SLOT_BITS = $clog2(LANES);
  localparam int LANE_BITS = $clog2(LANES);
  localparam int LEVELS = $clog2(LANES);
  localparam int SUM_BITS = 40;
  localparam int MAG_BITS = 39;
  localparam int ACC_MACROS = (SUM_BITS * LANES + 63) / 64;

  // pipeline stages behind the history read
  localparam int ALIGN = 1;
  localparam int FUNNEL = 2;
  localparam int RELAY = 3;
  localparam int OPERAND = 4;
  localparam int PARTIAL = 5;
  localparam int PRODUCT = 6;
  localparam int SUM = 7;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_CLEAR,
    STATE_RUN,
    STATE_DRAIN
  } state_t;

  state_t state;

  // source selection
  logic [3:0]  source_band;
  logic [15:0] source_sample;
  logic        source_hit;
  logic        hit_a;
  logic        hit_b;

  assign source_band = (corr_band > 4'd8) ? 4'd8 : corr_band;

  always_comb begin
    case (corr_component)
      2'd1:    source_sample = event_s2;
      2'd2:    source_sample = event_s3;
      default: source_sample = event_s1;
    endcase
  end

  assign source_hit = event_valid && event_band == source_band;
  assign hit_a = source_hit && !event_port;
  assign hit_b = source_hit && event_port;

  // pair capture
  logic        held_clk;
  logic        pair_clk;
  logic        held_valid;
  logic [15:0] held_a;
  logic        pair_valid;
  logic [15:0] pair_a;
  logic [15:0] pair_b;
  logic [31:0] pair_window;

  pvm_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (hit_a || reset),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  pvm_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (hit_b || reset),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      if (window_done) begin
        held_valid <= 1'b0;
      end else if (hit_a) begin
        held_valid <= 1'b1;
      end
      pair_valid <= hit_b && held_valid;
    end
  end

  always_ff @(posedge held_clk) begin
    held_a <= source_sample;
  end

  always_ff @(posedge pair_clk) begin
    pair_a <= held_a;
    pair_b <= source_sample;
    pair_window <= event_window;
  end

  // control
  logic [7:0]           clear_count;
  logic                 stop_pending;
  logic [7:0]           frame_pairs;
  logic                 frame_first;
  logic                 frame_last;
  logic                 frame_open;
  logic                 history_free;
  logic                 pair_accept;
  logic                 pair_drop;
  logic                 clear_start;
  logic                 clearing;
  logic                 pipe_busy;
  logic [7:0]           history_word;
  logic [SLOT_BITS-1:0] history_slot;
  logic                 issue_valid;
  logic [6:0]           issue_beat;

  assign clear_start = state == STATE_IDLE && corr_start;
  assign clearing = state == STATE_CLEAR;
  assign frame_first = frame_pairs == 8'd0;
  assign frame_last = frame_pairs == corr_length;
  assign frame_open = state == STATE_RUN && !(stop_pending && frame_first);
  // a pair may enter in the last beat of the update before it, so updates follow every 128 cycles
  assign history_free = !issue_valid || issue_beat == 7'(LAST_BEAT);
  assign pair_accept = pair_valid && frame_open && history_free;
  assign pair_drop = pair_valid && frame_open && !history_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      clear_count <= 8'd0;
      stop_pending <= 1'b0;
      frame_pairs <= 8'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (corr_start) begin
            state <= STATE_CLEAR;
            clear_count <= 8'd0;
            stop_pending <= 1'b0;
            frame_pairs <= 8'd0;
          end
        end
        STATE_CLEAR: begin
          clear_count <= clear_count + 8'd1;
          if (clear_count == 8'd255) begin
            state <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (pair_accept) begin
            frame_pairs <= frame_last ? 8'd0 : frame_pairs + 8'd1;
          end
          if (pair_accept && frame_last && corr_single) begin
            state <= STATE_DRAIN;
          end else if (stop_pending && frame_first) begin
            state <= STATE_DRAIN;
          end
        end
        default: begin
          if (!pipe_busy) begin
            state <= STATE_IDLE;
          end
        end
      endcase
      if (corr_stop && state != STATE_IDLE) begin
        stop_pending <= 1'b1;
      end
    end
  end

  assign corr_idle = state == STATE_IDLE;

  // write position in the history
  always_ff @(posedge clk) begin
    if (reset || clear_start) begin
      history_word <= 8'd0;
      history_slot <= '0;
    end else if (pair_accept) begin
      if (history_slot == SLOT_BITS'(LANES - 1)) begin
        history_slot <= '0;
        history_word <= history_word + 8'd1;
      end else begin
        history_slot <= history_slot + 1'b1;
      end
    end
  end

  // staging word, one gated bank per slot
  logic [15:0] staging [LANES];

  for (genvar slot = 0; slot < LANES; slot++) begin : g_staging
    logic        slot_clk;
    logic [15:0] sample;

    pvm_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear_start || (pair_accept && history_slot == SLOT_BITS'(slot)) || reset),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      sample <= clear_start ? 16'd0 : pair_b;
    end

    assign staging[slot] = sample;
  end

  // control pipeline
  logic                 control_clk;
  logic                 stage_valid [ALIGN:SUM];
  logic [6:0]           stage_beat [ALIGN:SUM];
  logic                 stage_first [ALIGN:SUM];
  logic                 stage_last [ALIGN:SUM];
  logic                 issue_first;
  logic                 issue_last;
  logic [SLOT_BITS-1:0] issue_shift;
  logic [SLOT_BITS-1:0] align_shift;
  logic [7:0]           issue_word;
  logic [7:0]           issue_address;
  logic                 issue_write;
  logic [15:0]          issue_a;
  logic [LEVELS:0]      tree_valid;
  logic [6:0]           tree_beat [LEVELS+1];

  always_comb begin
    pipe_busy = issue_valid || (|tree_valid);
    for (int stage = ALIGN; stage <= SUM; stage++) begin
      pipe_busy = pipe_busy || stage_valid[stage];
    end
  end

  pvm_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (pair_accept || pipe_busy || reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      for (int stage = ALIGN; stage <= SUM; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
      tree_valid <= '0;
    end else begin
      if (pair_accept) begin
        issue_valid <= 1'b1;
      end else if (issue_beat == 7'(LAST_BEAT)) begin
        issue_valid <= 1'b0;
      end
      stage_valid[ALIGN] <= issue_valid;
      for (int stage = FUNNEL; stage <= SUM; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
      tree_valid <= {tree_valid[LEVELS-1:0], stage_valid[SUM] && stage_last[SUM]};
    end
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      issue_beat <= 7'd0;
      issue_write <= 1'b0;
    end else if (pair_accept) begin
      issue_beat <= 7'd0;
      issue_write <= 1'b0;
    end else if (issue_valid) begin
      issue_beat <= issue_beat + 7'd1;
      issue_write <= issue_beat == 7'(LAST_BEAT - 1) && issue_shift == SLOT_BITS'(LANES - 1);
    end
  end

  always_ff @(posedge control_clk) begin
    if (pair_accept) begin
      issue_shift <= history_slot;
      issue_word <= history_word;
      issue_address <= history_word - 8'd1;
      issue_a <= pair_a;
      issue_first <= frame_first;
      issue_last <= frame_last;
    end else if (issue_valid) begin
      issue_address <= issue_address - 8'd1;
    end
    align_shift <= issue_shift;
    stage_beat[ALIGN] <= issue_beat;
    stage_first[ALIGN] <= issue_first;
    stage_last[ALIGN] <= issue_last;
    for (int stage = FUNNEL; stage <= SUM; stage++) begin
      stage_beat[stage] <= stage_beat[stage-1];
      stage_first[stage] <= stage_first[stage-1];
      stage_last[stage] <= stage_last[stage-1];
    end
    tree_beat[0] <= stage_beat[SUM];
    for (int level = 1; level <= LEVELS; level++) begin
      tree_beat[level] <= tree_beat[level-1];
    end
  end

  // history memory
  logic         history_ce;
  logic         history_we;
  logic [7:0]   history_address;
  logic [127:0] history_wdata;
  logic [127:0] history_rdata;

  assign history_ce = clearing || issue_valid;
  assign history_we = clearing || issue_write;
  assign history_address = clearing ? clear_count : issue_write ? issue_word : issue_address;

  always_comb begin
    history_wdata = '0;
    if (!clearing) begin
      for (int slot = 0; slot < LANES; slot++) begin
        history_wdata[16*slot +: 16] = staging[slot];
      end
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_history
    pvm_sram_sp #(
      .WORDS (256),
      .BITS  (64)
    ) u_ram (
      .clk   (clk),
      .ce    (history_ce),
      .we    (history_we),
      .addr  (history_address),
      .wdata (history_wdata[64*half +: 64]),
      .rdata (history_rdata[64*half +: 64])
    );
  end

  // funnel from the previous word and the word just read
  logic         previous_clk;
  logic         funnel_clk;
  logic         relay_clk;
  logic [15:0]  previous_word [LANES];
  logic [15:0]  joined [2*LANES];
  logic [15:0]  funnel_next [LANES];
  logic [15:0]  funnel_b [LANES];
  logic [15:0]  relay_b [LANES];
  logic [15:0]  align_a;
  logic [15:0]  funnel_a;
  logic [15:0]  relay_a;
  logic         issue_start;

  assign issue_start = issue_valid && issue_beat == 7'd0;

  pvm_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (issue_start || stage_valid[ALIGN] || reset),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  // the staging word precedes the first word read
  always_ff @(posedge previous_clk) begin
    for (int slot = 0; slot < LANES; slot++) begin
      previous_word[slot] <= issue_start ? staging[slot] : history_rdata[16*slot +: 16];
    end
    align_a <= issue_a;
  end

  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      joined[slot] = history_rdata[16*slot +: 16];
      joined[LANES+slot] = previous_word[slot];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      funnel_next[lane] = '0;
      for (int shift = 0; shift < LANES; shift++) begin
        if (align_shift == SLOT_BITS'(shift)) begin
          funnel_next[lane] = joined[LANES+shift-lane];
        end
      end
    end
  end

  pvm_clock_gate u_funnel_gate (
    .clk         (clk),
    .enable      (stage_valid[ALIGN] || reset),
    .test_enable (scan_en),
    .gated_clk   (funnel_clk)
  );

  always_ff @(posedge funnel_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      funnel_b[lane] <= funnel_next[lane];
    end
    funnel_a <= align_a;
  end

  // relay halfway along the lanes
  pvm_clock_gate u_relay_gate (
    .clk         (clk),
    .enable      (stage_valid[FUNNEL] || reset),
    .test_enable (scan_en),
    .gated_clk   (relay_clk)
  );

  always_ff @(posedge relay_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      relay_b[lane] <= funnel_b[lane];
    end
    relay_a <= funnel_a;
  end

  // lag accumulator reads for updates and for the register file
  logic                 read_busy;
  logic                 read_accept;
  logic                 read_issue;
  logic                 read_capture;
  logic                 read_pass;
  logic                 read_done;
  logic [6:0]           read_word;
  logic [LANE_BITS-1:0] read_lane;
  logic                 acc_ren;
  logic [6:0]           acc_raddr;
  logic                 capture_keep;
  logic                 lane_enable;
  logic                 magnitude_enable;

  // Word k is read four cycles after its beat is issued and written three cycles later. The next
  // update reads it 128 cycles after this one, so no read meets a write still in flight.
  assign read_accept = acc_rd_req && !read_busy && state == STATE_IDLE;
  assign acc_ren = (stage_valid[OPERAND] && !stage_first[OPERAND]) || read_issue;
  assign acc_raddr = read_issue ? read_word : stage_beat[OPERAND];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_busy <= 1'b0;
      read_issue <= 1'b0;
      read_capture <= 1'b0;
      read_pass <= 1'b0;
      read_done <= 1'b0;
      read_word <= 7'd0;
      read_lane <= '0;
      capture_keep <= 1'b0;
      acc_rd_valid <= 1'b0;
    end else begin
      if (read_accept) begin
        read_busy <= 1'b1;
        read_word <= 7'(acc_rd_lag / 10'(LANES));
        read_lane <= LANE_BITS'(acc_rd_lag % 10'(LANES));
      end else if (!acc_rd_req) begin
        read_busy <= 1'b0;
      end
      read_issue <= read_accept;
      read_capture <= read_issue;
      read_pass <= read_capture;
      read_done <= read_pass;
      capture_keep <= acc_ren;
      acc_rd_valid <= read_done;
    end
  end

  assign lane_enable = stage_valid[RELAY] || stage_valid[OPERAND] || stage_valid[PARTIAL] || stage_valid[PRODUCT] || read_capture || read_pass;
  assign magnitude_enable = stage_valid[SUM] && stage_last[SUM];

  // lanes and lag accumulators
  logic [64*ACC_MACROS-1:0] acc_rdata;
  logic [64*ACC_MACROS-1:0] acc_wdata;
  logic [SUM_BITS-1:0]      lane_sum [LANES];
  logic [MAG_BITS-1:0]      lane_magnitude [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pvm_corr_lane u_lane (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .enable           (lane_enable),
      .magnitude_enable (magnitude_enable),
      .sample_a         (relay_a),
      .sample_b         (relay_b[lane]),
      .add_next         (stage_valid[PARTIAL]),
      .keep_next        (capture_keep),
      .sum_old          (acc_rdata[SUM_BITS*lane +: SUM_BITS]),
      .sum_new          (lane_sum[lane]),
      .magnitude        (lane_magnitude[lane])
    );
  end

  always_comb begin
    acc_wdata = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      acc_wdata[SUM_BITS*lane +: SUM_BITS] = lane_sum[lane];
    end
  end

  for (genvar bank = 0; bank < ACC_MACROS; bank++) begin : g_acc
    pvm_rf_1r1w u_rf (
      .clk   (clk),
      .ren   (acc_ren),
      .raddr (acc_raddr),
      .rdata (acc_rdata[64*bank +: 64]),
      .wen   (stage_valid[SUM]),
      .waddr (stage_beat[SUM]),
      .wdata (acc_wdata[64*bank +: 64])
    );
  end

  // register file read result
  logic read_clk;

  pvm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done || reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      acc_rd_data <= '0;
    end else begin
      acc_rd_data <= lane_sum[read_lane];
    end
  end

  // peak search: a pairwise tree over the lanes, lower lane kept on a tie
  for (genvar level = 0; level < LEVELS; level++) begin : g_tree
    localparam int INPUTS = (LANES + (1 << level) - 1) >> level;
    localparam int OUTPUTS = (INPUTS + 1) / 2;

    logic                 level_clk;
    logic [MAG_BITS-1:0]  in_magnitude [INPUTS];
    logic [LANE_BITS-1:0] in_lane [INPUTS];
    logic [MAG_BITS-1:0]  out_magnitude [OUTPUTS];
    logic [LANE_BITS-1:0] out_lane [OUTPUTS];

    if (level == 0) begin : g_leaves
      for (genvar lane = 0; lane < LANES; lane++) begin : g_input
        assign in_magnitude[lane] = lane_magnitude[lane];
        assign in_lane[lane] = LANE_BITS'(lane);
      end
    end else begin : g_inner
      for (genvar index = 0; index < INPUTS; index++) begin : g_input
        assign in_magnitude[index] = g_tree[level-1].out_magnitude[index];
        assign in_lane[index] = g_tree[level-1].out_lane[index];
      end
    end

    pvm_clock_gate u_gate (
      .clk         (clk),
      .enable      (tree_valid[level] || reset),
      .test_enable (scan_en),
      .gated_clk   (level_clk)
    );

    for (genvar index = 0; index < OUTPUTS; index++) begin : g_node
      if (2 * index + 1 < INPUTS) begin : g_compare
        logic right_wins;

        assign right_wins = in_magnitude[2*index+1] > in_magnitude[2*index];

        always_ff @(posedge level_clk) begin
          out_magnitude[index] <= right_wins ? in_magnitude[2*index+1] : in_magnitude[2*index];
          out_lane[index] <= right_wins ? in_lane[2*index+1] : in_lane[2*index];
        end
      end else begin : g_pass
        always_ff @(posedge level_clk) begin
          out_magnitude[index] <= in_magnitude[2*index];
          out_lane[index] <= in_lane[2*index];
        end
      end
    end
  end

  // running maximum over the beats of the last update
  logic                 best_clk;
  logic                 publish_clk;
  logic                 search_valid;
  logic                 search_start;
  logic                 search_end;
  logic [MAG_BITS-1:0]  candidate_magnitude;
  logic [9:0]           candidate_lag;
  logic                 candidate_wins;
  logic [MAG_BITS-1:0]  best_magnitude;
  logic [9:0]           best_lag;
  logic [31:0]          frame_window;
  logic [31:0]          pending_window;
  logic [31:0]          search_window;
  logic                 window_clk;

  assign search_valid = tree_valid[LEVELS];
  assign search_start = search_valid && tree_beat[LEVELS] == 7'd0;
  assign search_end = search_valid && tree_beat[LEVELS] == 7'(LAST_BEAT);
  assign candidate_magnitude = g_tree[LEVELS-1].out_magnitude[0];
  assign candidate_lag = 10'(tree_beat[LEVELS] * LANES) + 10'(g_tree[LEVELS-1].out_lane[0]);
  assign candidate_wins = search_start || candidate_magnitude > best_magnitude;

  pvm_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (search_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (candidate_wins) begin
      best_magnitude <= candidate_magnitude;
      best_lag <= candidate_lag;
    end
    if (search_start) begin
      search_window <= pending_window;
    end
  end

  // window of the first pair, kept until the frame's search starts
  pvm_clock_gate u_window_gate (
    .clk         (clk),
    .enable      ((pair_accept && (frame_first || frame_last)) || reset),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (frame_first) begin
      frame_window <= pair_window;
    end
    if (frame_last) begin
      pending_window <= frame_first ? pair_window : frame_window;
    end
  end

  // The published peak crosses to pclk as held data, so a core reset must not
  // change it while the pclk side may be loading its shadow: these registers
  // have no reset and load only at the end of a search.
  pvm_clock_gate u_publish_gate (
    .clk         (clk),
    .enable      (search_end),
    .test_enable (scan_en),
    .gated_clk   (publish_clk)
  );

  always_ff @(posedge publish_clk) begin
    peak_lag <= candidate_wins ? candidate_lag : best_lag;
    peak_mag <= candidate_wins ? candidate_magnitude : best_magnitude;
    peak_window <= search_window;
  end

  // events and counters
  logic updates_clk;
  logic drops_clk;
  logic update_done;

  assign update_done = stage_valid[SUM] && stage_beat[SUM] == 7'(LAST_BEAT);

  always_ff @(posedge clk) begin
    if (reset) begin
      peak_valid <= 1'b0;
      corr_dropped <= 1'b0;
    end else begin
      peak_valid <= search_end;
      corr_dropped <= pair_drop;
    end
  end

  pvm_clock_gate u_updates_gate (
    .clk         (clk),
    .enable      (update_done || reset),
    .test_enable (scan_en),
    .gated_clk   (updates_clk)
  );

  always_ff @(posedge updates_clk) begin
    if (reset) begin
      corr_updates <= 32'd0;
    end else begin
      corr_updates <= corr_updates + 32'd1;
    end
  end

  pvm_clock_gate u_drops_gate (
    .clk         (clk),
    .enable      (pair_drop || reset),
    .test_enable (scan_en),
    .gated_clk   (drops_clk)
  );

  always_ff @(posedge drops_clk) begin
    if (reset) begin
      corr_drops <= 32'd0;
    end else begin
      corr_drops <= corr_drops + 32'd1;
    end
  end

endmodule
