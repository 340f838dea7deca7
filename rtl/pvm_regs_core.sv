module pvm_regs_core (
  input  logic        clk,
  input  logic        reset,
  input  logic        presetn,
  input  logic        request,
  input  logic [13:2] request_address,
  input  logic [31:0] request_wdata,
  input  logic        request_write,
  output logic        acknowledge,
  output logic [63:0] answer_data,
  output logic        answer_error,
  input  logic [1:0]  release_toggle,
  output logic [5:0]  event_toggle,
  output logic        pclk_in_reset,
  output logic        stats_enable,
  output logic [15:0] stats_length,
  output logic        fb_rd_req,
  output logic [7:0]  fb_rd_addr,
  input  logic        fb_rd_valid,
  input  logic [63:0] fb_rd_data,
  output logic [1:0]  slot_release,
  input  logic [1:0]  slot_filled,
  input  logic        frame_dropped,
  input  logic        event_dropped,
  input  logic [31:0] frames_closed,
  input  logic [31:0] frames_dropped,
  input  logic [31:0] events_dropped,
  output logic        corr_start,
  output logic        corr_stop,
  output logic        corr_single,
  output logic [1:0]  corr_component,
  output logic [3:0]  corr_band,
  output logic [7:0]  corr_length,
  input  logic        corr_idle,
  output logic        acc_rd_req,
  output logic [9:0]  acc_rd_lag,
  input  logic        acc_rd_valid,
  input  logic [39:0] acc_rd_data,
  input  logic        peak_valid,
  input  logic        corr_dropped,
  input  logic [31:0] corr_updates,
  input  logic [31:0] corr_drops
);

  // crossings from pclk
  logic       pclk_running;
  logic       request_sync;
  logic [1:0] release_sync;

  pvm_sync #(.WIDTH(1)) u_pclk_reset_sync (
    .clk (clk),
    .d   (presetn),
    .q   (pclk_running)
  );

  pvm_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  pvm_sync #(.WIDTH(2)) u_release_sync (
    .clk (clk),
    .d   (release_toggle),
    .q   (release_sync)
  );

  // quiet while either side is in reset and for two cycles after
  logic [1:0] quiet_count;
  logic       quiet;

  assign pclk_in_reset = !pclk_running;

  always_ff @(posedge clk) begin
    if (reset || pclk_in_reset) begin
      quiet_count <= 2'd2;
    end else if (quiet_count != 2'd0) begin
      quiet_count <= quiet_count - 2'd1;
    end
  end

  assign quiet = reset || pclk_in_reset || quiet_count != 2'd0;

  // slot release
  logic [1:0] release_seen;

  always_ff @(posedge clk) begin
    release_seen <= release_sync;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_release <= '0;
    end else begin
      slot_release <= quiet ? 2'd0 : release_sync ^ release_seen;
    end
  end

  // request sequencer
  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    FRAME_READ,
    ACCUMULATOR_READ,
    ANSWER
  } state_t;

  state_t      state;
  logic        live;
  logic        armed;
  logic        start;
  logic        abandoned;
  logic [13:2] command_address;
  logic [31:0] command_wdata;
  logic        command_write;
  logic        frame_area;
  logic        accumulator_area;
  logic [3:0]  index;

  assign live = request_sync && !pclk_in_reset;
  assign start = state == IDLE && request_sync && armed && !quiet;

  // A level that is already high during the quiet window is stale, so a
  // request is served only after its level has been seen low.
  always_ff @(posedge clk) begin
    if (quiet) begin
      armed <= !request_sync;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end else if (start) begin
      armed <= 1'b0;
    end
  end

  // held by the pclk side until this side answers
  always_ff @(posedge clk) begin
    if (start) begin
      command_address <= request_address;
      command_wdata <= request_wdata;
      command_write <= request_write;
    end
  end

  assign frame_area = command_address[13:12] == 2'b01;
  assign accumulator_area = command_address[13];
  assign index = command_address[5:2];
  assign fb_rd_addr = command_address[10:3];
  assign acc_rd_lag = command_address[12:3];

  // register reads
  logic        corr_enable;
  logic [31:0] register_data;

  always_comb begin
    case (index)
      4'd0: register_data = {stats_length, 15'd0, stats_enable};
      4'd1: register_data = {30'd0, corr_single, corr_enable};
      4'd2: register_data = {8'd0, corr_length, 8'd0, corr_band, 2'd0, corr_component};
      4'd3: register_data = {31'd0, corr_idle};
      4'd4: register_data = frames_closed;
      4'd5: register_data = frames_dropped;
      4'd6: register_data = events_dropped;
      4'd7: register_data = corr_updates;
      4'd8: register_data = corr_drops;
      default: register_data = 32'd0;
    endcase
  end

  // register writes
  logic stats_write;
  logic corr_control_write;
  logic corr_config_write;
  logic busy_refusal;

  assign stats_write = state == EXECUTE && live && command_write && !frame_area && !accumulator_area && index == 4'd0;
  assign corr_control_write = state == EXECUTE && live && command_write && !frame_area && !accumulator_area && index == 4'd1;
  assign corr_config_write = state == EXECUTE && live && command_write && !frame_area && !accumulator_area && index == 4'd2;
  assign busy_refusal = !corr_idle && (corr_config_write || (corr_control_write && command_wdata[0]));

  always_ff @(posedge clk) begin
    if (reset) begin
      stats_enable <= 1'b0;
      stats_length <= 16'd2;
    end else if (stats_write) begin
      stats_enable <= command_wdata[0];
      stats_length <= command_wdata[31:16];
    end
  end

  // SINGLE is held while a correlation runs, so a stop write leaves it as it is.
  always_ff @(posedge clk) begin
    if (reset) begin
      corr_enable <= 1'b0;
      corr_single <= 1'b0;
      corr_start <= 1'b0;
      corr_stop <= 1'b0;
    end else begin
      corr_start <= 1'b0;
      corr_stop <= 1'b0;
      if (corr_control_write && !busy_refusal) begin
        corr_enable <= command_wdata[0];
        if (corr_idle) begin
          corr_single <= command_wdata[1];
          corr_start <= command_wdata[0];
        end else begin
          corr_stop <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      corr_component <= 2'd0;
      corr_band <= 4'd8;
      corr_length <= 8'hFF;
    end else if (corr_config_write && !busy_refusal) begin
      corr_component <= command_wdata[1:0];
      corr_band <= command_wdata[7:4];
      corr_length <= command_wdata[23:16];
    end
  end

  // access steps
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      abandoned <= 1'b0;
      fb_rd_req <= 1'b0;
      acc_rd_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (start) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (!live) begin
            state <= IDLE;
          end else if (frame_area) begin
            state <= FRAME_READ;
            fb_rd_req <= 1'b1;
          end else if (accumulator_area && corr_idle) begin
            state <= ACCUMULATOR_READ;
            acc_rd_req <= 1'b1;
          end else begin
            state <= ANSWER;
            acknowledge <= 1'b1;
          end
        end
        FRAME_READ: begin
          if (!live) begin
            abandoned <= 1'b1;
          end
          if (fb_rd_valid) begin
            fb_rd_req <= 1'b0;
            if (live && !abandoned) begin
              state <= ANSWER;
              acknowledge <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end
        ACCUMULATOR_READ: begin
          if (!live) begin
            abandoned <= 1'b1;
          end
          if (acc_rd_valid) begin
            acc_rd_req <= 1'b0;
            if (live && !abandoned) begin
              state <= ANSWER;
              acknowledge <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end
        ANSWER: begin
          if (!live) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // A core reset must not change the answer while the pclk side may be
  // capturing it, so the answer registers have no reset.
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      answer_data <= {register_data, register_data};
      answer_error <= accumulator_area || busy_refusal;
    end else if (state == FRAME_READ && fb_rd_valid) begin
      answer_data <= fb_rd_data;
      answer_error <= 1'b0;
    end else if (state == ACCUMULATOR_READ && acc_rd_valid) begin
      answer_data <= {{24{acc_rd_data[39]}}, acc_rd_data};
      answer_error <= 1'b0;
    end
  end

  // Events toggle at most once every eight cycles, so that every toggle level
  // lasts longer than a pclk period and a burst of pulses is never cancelled.
  logic [5:0] event_pulse;
  logic [5:0] event_pending;
  logic [5:0] event_due;
  logic [2:0] event_holdoff;

  assign event_pulse = {corr_dropped, event_dropped, frame_dropped, peak_valid, slot_filled};
  assign event_due = event_pending | event_pulse;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_toggle <= '0;
      event_pending <= '0;
      event_holdoff <= '0;
    end else if (event_holdoff == 3'd0) begin
      event_toggle <= event_toggle ^ event_due;
      event_pending <= '0;
      if (event_due != 6'd0) begin
        event_holdoff <= 3'd7;
      end
    end else begin
      event_pending <= event_due;
      event_holdoff <= event_holdoff - 3'd1;
    end
  end

endmodule
