module pvm_regs_apb #(
  parameter int LAGS = 1024
) (
  input  logic        pclk,
  input  logic        reset,
  input  logic        presetn,
  input  logic        rst_core_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [13:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  output logic        request,
  output logic [13:2] request_address,
  output logic [31:0] request_wdata,
  output logic        request_write,
  input  logic        acknowledge,
  input  logic [63:0] answer_data,
  input  logic        answer_error,
  output logic [1:0]  release_toggle,
  input  logic [5:0]  event_toggle,
  input  logic [9:0]  peak_lag,
  input  logic [38:0] peak_mag,
  input  logic [31:0] peak_window
);

  // the six-lane block keeps its released value, others read their lag count
  localparam logic [31:0] IDENTIFICATION = LAGS == 768 ? 32'h50564D01 : {16'h5056, 16'(LAGS)};

  // crossings from the core
  logic       core_running;
  logic       acknowledge_sync;
  logic [5:0] event_sync;

  pvm_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk (pclk),
    .d   (rst_core_n),
    .q   (core_running)
  );

  pvm_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  pvm_sync #(.WIDTH(6)) u_event_sync (
    .clk (pclk),
    .d   (event_toggle),
    .q   (event_sync)
  );

  // quiet while either side is in reset and for two cycles after
  logic       core_in_reset;
  logic [1:0] quiet_count;
  logic       quiet;

  assign core_in_reset = !core_running;

  always_ff @(posedge pclk) begin
    if (reset || core_in_reset) begin
      quiet_count <= 2'd2;
    end else if (quiet_count != 2'd0) begin
      quiet_count <= quiet_count - 2'd1;
    end
  end

  assign quiet = reset || core_in_reset || quiet_count != 2'd0;

  // event edges
  logic [5:0] event_seen;
  logic [5:0] event_edge;
  logic [1:0] slot_event;
  logic       peak_event;

  always_ff @(posedge pclk) begin
    event_seen <= event_sync;
  end

  assign event_edge = quiet ? 6'd0 : event_sync ^ event_seen;
  assign slot_event = event_edge[1:0];
  assign peak_event = event_edge[2];

  // address decode
  logic [3:0] index;
  logic       local_area;
  logic       core_register_area;
  logic       frame_area;
  logic       accumulator_area;
  logic       mapped;
  logic       writable;
  logic       access_error;

  assign index = apb_paddr[5:2];
  assign local_area = apb_paddr[13:6] == 8'h00;
  assign core_register_area = apb_paddr[13:6] == 8'h01;
  assign frame_area = apb_paddr[13:11] == 3'b010;
  assign accumulator_area = apb_paddr[13] && int'(apb_paddr[12:3]) < LAGS;

  assign mapped = ((local_area || core_register_area) && index <= 4'd8) || frame_area || accumulator_area;
  assign writable = (local_area && (index == 4'd1 || index == 4'd2 || index == 4'd4)) || (core_register_area && index <= 4'd2);
  assign access_error = !mapped || (apb_pwrite && (!writable || apb_pstrb != 4'hF));

  // transfer control
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    REQUEST,
    DONE
  } state_t;

  state_t      state;
  logic        start;
  logic        local_start;
  logic        core_start;
  logic        local_read;
  logic        local_write;
  logic        channel_free;
  logic [31:0] local_data;
  logic [31:0] answer_word;
  logic        ready_q;
  logic        error_q;
  logic [31:0] rdata_q;

  assign start = state == IDLE && apb_psel;
  assign local_start = start && (access_error || local_area);
  assign core_start = start && !access_error && !local_area;
  assign local_read = local_start && !access_error && !apb_pwrite;
  assign local_write = local_start && !access_error && apb_pwrite;
  assign channel_free = !acknowledge_sync && !quiet;
  assign answer_word = request_address[2] ? answer_data[63:32] : answer_data[31:0];

  always_ff @(posedge pclk) begin
    if (reset) begin
      state <= IDLE;
      request <= 1'b0;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (local_start) begin
            state <= DONE;
            ready_q <= 1'b1;
            error_q <= access_error;
            rdata_q <= local_read ? local_data : 32'd0;
          end else if (core_start && core_in_reset) begin
            state <= DONE;
            ready_q <= 1'b1;
            error_q <= 1'b1;
          end else if (core_start && channel_free) begin
            state <= REQUEST;
            request <= 1'b1;
          end else if (core_start) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (core_in_reset) begin
            state <= DONE;
            ready_q <= 1'b1;
            error_q <= 1'b1;
          end else if (channel_free) begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (core_in_reset) begin
            state <= DONE;
            request <= 1'b0;
            ready_q <= 1'b1;
            error_q <= 1'b1;
          end else if (acknowledge_sync) begin
            state <= DONE;
            request <= 1'b0;
            ready_q <= 1'b1;
            error_q <= answer_error;
            rdata_q <= (request_write || answer_error) ? 32'd0 : answer_word;
          end
        end
        DONE: begin
          state <= IDLE;
          ready_q <= 1'b0;
          error_q <= 1'b0;
          rdata_q <= '0;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // held for the core, loaded only while no request is raised
  always_ff @(posedge pclk) begin
    if (core_start) begin
      request_address <= apb_paddr[13:2];
      request_wdata <= apb_pwdata;
      request_write <= apb_pwrite;
    end
  end

  // The outputs are forced idle by the pin itself, because the synchronized
  // reset would leave a completing transfer visible for two cycles of presetn.
  assign apb_pready = ready_q && presetn;
  assign apb_pslverr = error_q && presetn;
  assign apb_prdata = presetn ? rdata_q : 32'd0;

  // slot flags and release: the core's record of both slots restarts free on
  // a reset of either side, so the flags clear while the core is seen in reset
  logic [1:0] slot_flags;
  logic [1:0] slot_release;

  assign slot_release = (local_write && index == 4'd4) ? apb_pwdata[1:0] & slot_flags & ~slot_event : 2'd0;

  always_ff @(posedge pclk) begin
    if (reset) begin
      slot_flags <= '0;
      release_toggle <= '0;
    end else if (core_in_reset) begin
      slot_flags <= '0;
    end else begin
      slot_flags <= (slot_flags & ~slot_release) | slot_event;
      release_toggle <= release_toggle ^ slot_release;
    end
  end

  // interrupt status and enable
  logic [4:0] interrupt_status;
  logic [4:0] interrupt_enable;
  logic [4:0] status_set;
  logic [4:0] status_clear;

  assign status_set = {event_edge[5:3], peak_event, |slot_event};
  assign status_clear = (local_write && index == 4'd1) ? apb_pwdata[4:0] : 5'd0;

  always_ff @(posedge pclk) begin
    if (reset) begin
      interrupt_status <= '0;
      interrupt_enable <= '0;
    end else begin
      interrupt_status <= (interrupt_status & ~status_clear) | status_set;
      if (local_write && index == 4'd2) begin
        interrupt_enable <= apb_pwdata[4:0];
      end
    end
  end

  assign irq = |(interrupt_status & interrupt_enable);

  // peak shadow and capture
  logic        peak_published;
  logic [9:0]  shadow_lag;
  logic [38:0] shadow_mag;
  logic [31:0] shadow_window;
  logic [38:0] captured_mag;
  logic [31:0] captured_window;

  always_ff @(posedge pclk) begin
    if (reset) begin
      peak_published <= 1'b0;
      shadow_lag <= '0;
      shadow_mag <= '0;
      shadow_window <= '0;
    end else if (peak_event) begin
      peak_published <= 1'b1;
      shadow_lag <= peak_lag;
      shadow_mag <= peak_mag;
      shadow_window <= peak_window;
    end
  end

  always_ff @(posedge pclk) begin
    if (reset) begin
      captured_mag <= '0;
      captured_window <= '0;
    end else if (local_read && index == 4'd5) begin
      captured_mag <= shadow_mag;
      captured_window <= shadow_window;
    end
  end

  // local read data
  always_comb begin
    case (index)
      4'd0: local_data = IDENTIFICATION;
      4'd1: local_data = {27'd0, interrupt_status};
      4'd2: local_data = {27'd0, interrupt_enable};
      4'd3: local_data = {30'd0, slot_flags};
      4'd5: local_data = {peak_published, 21'd0, shadow_lag};
      4'd6: local_data = captured_mag[31:0];
      4'd7: local_data = {25'd0, captured_mag[38:32]};
      4'd8: local_data = captured_window;
      default: local_data = 32'd0;
    endcase
  end

endmodule
