module pvm_bank (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [5:0][15:0] in_samples,
  output logic             event_valid,
  output logic             event_port,
  output logic [3:0]       event_band,
  output logic [15:0]      event_s1,
  output logic [15:0]      event_s2,
  output logic [15:0]      event_s3,
  output logic [31:0]      event_window,
  output logic             window_done
);

  // window index
  logic window_clock;

  pvm_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (in_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  // Starts at all ones so that the first window after reset is window 0.
  always_ff @(posedge window_clock) begin
    if (reset) begin
      event_window <= '1;
    end else begin
      event_window <= event_window + 32'd1;
    end
  end

  // slot sequencer
  logic       running;
  logic       undivided_b;
  logic       slot_port;
  logic [1:0] slot_component;
  logic [2:0] slot_stage;
  logic [2:0] slot_stream;
  logic       slot_last;

  assign slot_stream = slot_port ? 3'(slot_component) + 3'd3 : 3'(slot_component);
  assign slot_last = slot_stage == 3'd7 && slot_port && slot_component == 2'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      undivided_b <= 1'b0;
      slot_port <= 1'b0;
      slot_component <= '0;
      slot_stage <= '0;
    end else begin
      undivided_b <= in_valid;
      if (in_valid) begin
        running <= 1'b1;
        slot_port <= 1'b0;
        slot_component <= '0;
        slot_stage <= '0;
      end else if (running) begin
        if (slot_last) begin
          running <= 1'b0;
        end
        if (slot_component == 2'd2) begin
          slot_component <= '0;
          slot_port <= !slot_port;
          if (slot_port) begin
            slot_stage <= slot_stage + 3'd1;
          end
        end else begin
          slot_component <= slot_component + 2'd1;
        end
      end
    end
  end

  // operation of the slot
  // Stage k+1 (0-based k) takes an input when the window index is a multiple
  // of 2^k and runs the adaptor when it is a multiple of 2^(k+1). An input
  // that does not run the adaptor is the odd sample and is only stored. Slot
  // stage 7 passes the stage-7 low output through as band 7.
  logic [6:0] window_aligned;
  logic [7:0] stage_input;
  logic [7:0] stage_compute;
  logic       slot_compute;
  logic       slot_store;
  logic       slot_bypass;

  for (genvar k = 0; k < 7; k++) begin : g_aligned
    assign window_aligned[k] = event_window[k:0] == '0;
  end

  assign stage_input = {window_aligned, 1'b1};
  assign stage_compute = {1'b0, window_aligned};
  assign slot_compute = running && stage_compute[slot_stage];
  assign slot_store = running && slot_stage != 3'd7 && stage_input[slot_stage] && !stage_compute[slot_stage];
  assign slot_bypass = running && slot_stage == 3'd7 && stage_input[7];

  // operation tags
  // Index i describes the operation held in pipeline register i.
  logic [5:0] tag_active;
  logic [4:0] tag_compute;
  logic       tag_store;
  logic [4:0] tag_bypass;
  logic [5:0] tag_last;
  logic [2:0] tag_stream [5];
  logic [2:0] tag_stage [5];

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_active <= '0;
      tag_compute <= '0;
      tag_store <= '0;
      tag_bypass <= '0;
      tag_last <= '0;
    end else begin
      tag_active <= {tag_active[4:0], running};
      tag_compute <= {tag_compute[3:0], slot_compute};
      tag_store <= slot_store;
      tag_bypass <= {tag_bypass[3:0], slot_bypass};
      tag_last <= {tag_last[4:0], running && slot_last};
    end
  end

  always_ff @(posedge clk) begin
    tag_stream[0] <= slot_stream;
    tag_stage[0] <= slot_stage;
    for (int i = 1; i < 5; i++) begin
      tag_stream[i] <= tag_stream[i-1];
      tag_stage[i] <= tag_stage[i-1];
    end
  end

  // pipeline clock
  logic pipeline_clock;

  pvm_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (running || (|tag_active) || reset),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clock)
  );

  // adaptor state
  logic [41:0][21:0]     selected_allpass;
  logic [41:0][21:0]     selected_odd;
  logic signed [21:0]    update_state;
  logic signed [21:0]    read_x;

  for (genvar stream = 0; stream < 6; stream++) begin : g_stream
    for (genvar stage = 0; stage < 7; stage++) begin : g_stage
      logic        allpass_write;
      logic        odd_write;
      logic        word_read;
      logic        allpass_clock;
      logic        odd_clock;
      logic [21:0] allpass_word;
      logic [21:0] odd_word;

      assign allpass_write = tag_compute[3] && tag_stream[3] == 3'(stream) && tag_stage[3] == 3'(stage);
      assign odd_write = tag_store && tag_stream[0] == 3'(stream) && tag_stage[0] == 3'(stage);

      pvm_clock_gate u_allpass_gate (
        .clk         (clk),
        .enable      (allpass_write || reset),
        .test_enable (scan_en),
        .gated_clk   (allpass_clock)
      );

      pvm_clock_gate u_odd_gate (
        .clk         (clk),
        .enable      (odd_write || reset),
        .test_enable (scan_en),
        .gated_clk   (odd_clock)
      );

      always_ff @(posedge allpass_clock) begin
        if (reset) begin
          allpass_word <= '0;
        end else begin
          allpass_word <= update_state;
        end
      end

      always_ff @(posedge odd_clock) begin
        if (reset) begin
          odd_word <= '0;
        end else begin
          odd_word <= read_x;
        end
      end

      assign word_read = slot_stream == 3'(stream) && slot_stage == 3'(stage);
      assign selected_allpass[7*stream+stage] = word_read ? allpass_word : '0;
      assign selected_odd[7*stream+stage] = word_read ? odd_word : '0;
    end
  end

  // state read and stage input
  logic signed [21:0] slot_x;
  logic signed [21:0] low_delayed;
  logic        [21:0] slot_allpass;
  logic        [21:0] slot_odd;
  logic        [15:0] slot_sample;

  assign slot_sample = in_samples[slot_stream];
  assign slot_x = slot_stage == 3'd0 ? {{3{slot_sample[15]}}, slot_sample, 3'b000} : low_delayed;

  always_comb begin
    slot_allpass = '0;
    slot_odd = '0;
    for (int word = 0; word < 42; word++) begin
      slot_allpass = slot_allpass | selected_allpass[word];
      slot_odd = slot_odd | selected_odd[word];
    end
  end

  // adaptor pipeline
  logic signed [21:0] read_state;
  logic signed [21:0] read_odd;
  logic signed [21:0] difference;
  logic signed [21:0] difference_x;
  logic signed [21:0] difference_state;
  logic signed [21:0] difference_odd;
  logic signed [23:0] triple;
  logic signed [21:0] product;
  logic signed [21:0] product_x;
  logic signed [21:0] product_state;
  logic signed [21:0] product_odd;
  logic signed [21:0] allpass_output;
  logic signed [21:0] update_odd;
  logic signed [22:0] sum_low;
  logic signed [22:0] sum_high;
  logic signed [21:0] half_low;
  logic signed [21:0] half_output;

  assign triple = 24'(difference) + (24'(difference) <<< 1);
  assign sum_low = 23'(allpass_output) + 23'(update_odd);
  assign sum_high = 23'(allpass_output) - 23'(update_odd);

  always_ff @(posedge pipeline_clock) begin
    read_x <= slot_x;
    read_state <= slot_allpass;
    read_odd <= slot_odd;

    difference <= read_x - read_state;
    difference_x <= read_x;
    difference_state <= read_state;
    difference_odd <= read_odd;

    if (tag_bypass[1]) begin
      product <= '0;
    end else begin
      product <= 22'(triple >>> 3);
    end
    product_x <= difference_x;
    product_state <= difference_state;
    product_odd <= difference_odd;

    update_state <= product_x + product;
    allpass_output <= product_state + product;
    update_odd <= product_odd;

    half_low <= 22'(sum_low >>> 1);
    if (tag_bypass[3]) begin
      half_output <= update_state;
    end else begin
      half_output <= 22'(sum_high >>> 1);
    end

    low_delayed <= half_low;
  end

  // band rounding
  logic signed [22:0] rounded;
  logic signed [19:0] scaled;
  logic        [15:0] band_sample;

  assign rounded = 23'(half_output) + 23'sd4;
  assign scaled = 20'(rounded >>> 3);

  assign band_sample = scaled > 20'sd32767 ? 16'h7fff : scaled < -20'sd32768 ? 16'h8000 : scaled[15:0];

  // event assembly
  logic        band_ready;
  logic [1:0]  band_component;
  logic [15:0] held_s1;
  logic [15:0] held_s2;
  logic        band_event;

  assign band_ready = tag_compute[4] || tag_bypass[4];
  assign band_component = tag_stream[4] >= 3'd3 ? 2'(tag_stream[4] - 3'd3) : 2'(tag_stream[4]);
  assign band_event = band_ready && band_component == 2'd2;

  always_ff @(posedge pipeline_clock) begin
    if (band_ready && band_component == 2'd0) begin
      held_s1 <= band_sample;
    end
    if (band_ready && band_component == 2'd1) begin
      held_s2 <= band_sample;
    end
  end

  // event bus
  logic event_load;
  logic event_clock;

  assign event_load = in_valid || undivided_b || band_event;

  pvm_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_load || reset),
    .test_enable (scan_en),
    .gated_clk   (event_clock)
  );

  always_ff @(posedge event_clock) begin
    if (reset) begin
      event_port <= 1'b0;
      event_band <= '0;
      event_s1 <= '0;
      event_s2 <= '0;
      event_s3 <= '0;
    end else if (in_valid) begin
      event_port <= 1'b0;
      event_band <= 4'd8;
      event_s1 <= in_samples[0];
      event_s2 <= in_samples[1];
      event_s3 <= in_samples[2];
    end else if (undivided_b) begin
      event_port <= 1'b1;
      event_band <= 4'd8;
      event_s1 <= in_samples[3];
      event_s2 <= in_samples[4];
      event_s3 <= in_samples[5];
    end else begin
      event_port <= tag_stream[4] >= 3'd3;
      event_band <= {1'b0, tag_stage[4]};
      event_s1 <= held_s1;
      event_s2 <= held_s2;
      event_s3 <= band_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_valid <= 1'b0;
      window_done <= 1'b0;
    end else begin
      event_valid <= event_load;
      window_done <= tag_last[5];
    end
  end

endmodule
