  // chains are stitched in the layout flow
  assign scan_out = 8'd0;

  // resets
  logic reset;
  logic pclk_reset;

  pvm_reset_sync u_core_reset (
    .clk     (clk_core),
    .reset_n (rst_core_n),
    .reset   (reset)
  );

  pvm_reset_sync u_pclk_reset (
    .clk     (pclk),
    .reset_n (presetn),
    .reset   (pclk_reset)
  );

  // The first edge out of reset registers the first pair of window 0 at the
  // pins, so the phase leaves reset at 127 and reads 0 while that pair is held.

  logic [6:0] window_phase;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      window_phase <= 7'd127;
    end else begin
      window_phase <= window_phase + 7'd1;
    end
  end

  // front end
  logic        sample_valid;
  logic [15:0] sample_a_s1;
  logic [15:0] sample_a_s2;
  logic [15:0] sample_a_s3;
  logic [15:0] sample_b_s1;
  logic [15:0] sample_b_s2;
  logic [15:0] sample_b_s3;

  pvm_stokes u_stokes_a (
    .clk          (clk_core),
    .reset        (reset),
    .scan_en      (scan_en),
    .cr_valid     (cr_a_valid),
    .cr_data      (cr_a_data),
    .window_phase (window_phase),
    .sample_valid (sample_valid),
    .sample_s1    (sample_a_s1),
    .sample_s2    (sample_a_s2),
    .sample_s3    (sample_a_s3)
  );

  // both ports publish in the same cycle, so port A's pulse serves both
  pvm_stokes u_stokes_b (
    .clk          (clk_core),
    .reset        (reset),
    .scan_en      (scan_en),
    .cr_valid     (cr_b_valid),
    .cr_data      (cr_b_data),
    .window_phase (window_phase),
    .sample_valid (),
    .sample_s1    (sample_b_s1),
    .sample_s2    (sample_b_s2),
    .sample_s3    (sample_b_s3)
  );

  // band-split bank
  logic             event_valid;
  logic             event_port;
  logic [3:0]       event_band;
  logic [15:0]      event_s1;
  logic [15:0]      event_s2;
  logic [15:0]      event_s3;
  logic [31:0]      event_window;
  logic             window_done;
  logic [5:0][15:0] bank_samples;

  assign bank_samples = {sample_b_s3, sample_b_s2, sample_b_s1, sample_a_s3, sample_a_s2, sample_a_s1};

  pvm_bank u_bank (
    .clk          (clk_core),
    .reset        (reset),
    .scan_en      (scan_en),
    .in_valid     (sample_valid),
    .in_samples   (bank_samples),
    .event_valid  (event_valid),
    .event_port   (event_port),
    .event_band   (event_band),
    .event_s1     (event_s1),
    .event_s2     (event_s2),
    .event_s3     (event_s3),
    .event_window (event_window),
    .window_done  (window_done)
  );

  // band statistics
  logic        stats_enable;
  logic [15:0] stats_length;
  logic        fb_rd_req;
  logic [7:0]  fb_rd_addr;
  logic        fb_rd_valid;
  logic [63:0] fb_rd_data;
  logic        pclk_in_reset;
  logic [1:0]  slot_release;
  logic [1:0]  slot_filled;
  logic        frame_dropped;
  logic        event_dropped;
  logic [31:0] frames_closed;
  logic [31:0] frames_dropped;
  logic [31:0] events_dropped;

  pvm_stats u_stats (
    .clk            (clk_core),
    .reset          (reset),
    .scan_en        (scan_en),
    .event_valid    (event_valid),
    .event_port     (event_port),
    .event_band     (event_band),
    .event_s1       (event_s1),
    .event_s2       (event_s2),
    .event_s3       (event_s3),
    .event_window   (event_window),
    .window_done    (window_done),
    .stats_enable   (stats_enable),
    .stats_length   (stats_length),
    .fb_rd_req      (fb_rd_req),
    .fb_rd_addr     (fb_rd_addr),
    .fb_rd_valid    (fb_rd_valid),
    .fb_rd_data     (fb_rd_data),
    .pclk_in_reset  (pclk_in_reset),
    .slot_release   (slot_release),
    .slot_filled    (slot_filled),
    .frame_dropped  (frame_dropped),
    .event_dropped  (event_dropped),
    .frames_closed  (frames_closed),
    .frames_dropped (frames_dropped),
    .events_dropped (events_dropped)
  );

  // lag correlator
  logic        corr_start;
  logic        corr_stop;
  logic        corr_single;
  logic [1:0]  corr_component;
  logic [3:0]  corr_band;
  logic [7:0]  corr_length;
  logic        corr_idle;
  logic        acc_rd_req;
  logic [9:0]  acc_rd_lag;
  logic        acc_rd_valid;
  logic [39:0] acc_rd_data;
  logic        peak_valid;
  logic [9:0]  peak_lag;
  logic [38:0] peak_mag;
  logic [31:0] peak_window;
  logic        corr_dropped;
  logic [31:0] corr_updates;
  logic [31:0] corr_drops;

  pvm_corr #(
    .LANES (LANES)
  ) u_corr (
    .clk            (clk_core),
    .reset          (reset),
    .scan_en        (scan_en),
    .event_valid    (event_valid),
    .event_port     (event_port),
    .event_band     (event_band),
    .event_s1       (event_s1),
    .event_s2       (event_s2),
    .event_s3       (event_s3),
    .event_window   (event_window),
    .window_done    (window_done),
    .corr_start     (corr_start),
    .corr_stop      (corr_stop),
    .corr_single    (corr_single),
    .corr_component (corr_component),
    .corr_band      (corr_band),
    .corr_length    (corr_length),
    .corr_idle      (corr_idle),
    .acc_rd_req     (acc_rd_req),
    .acc_rd_lag     (acc_rd_lag),
    .acc_rd_valid   (acc_rd_valid),
    .acc_rd_data    (acc_rd_data),
    .peak_valid     (peak_valid),
    .peak_lag       (peak_lag),
    .peak_mag       (peak_mag),
    .peak_window    (peak_window),
    .corr_dropped   (corr_dropped),
    .corr_updates   (corr_updates),
    .corr_drops     (corr_drops)
  );

  // register file
  pvm_regs #(
    .LAGS (128 * LANES)
  ) u_regs (
    .clk            (clk_core),
    .reset          (reset),
    .rst_core_n     (rst_core_n),
    .pclk           (pclk),
    .pclk_reset     (pclk_reset),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .stats_enable   (stats_enable),
    .stats_length   (stats_length),
    .fb_rd_req      (fb_rd_req),
    .fb_rd_addr     (fb_rd_addr),
    .fb_rd_valid    (fb_rd_valid),
    .fb_rd_data     (fb_rd_data),
    .pclk_in_reset  (pclk_in_reset),
    .slot_release   (slot_release),
    .slot_filled    (slot_filled),
    .frame_dropped  (frame_dropped),
    .event_dropped  (event_dropped),
    .frames_closed  (frames_closed),
    .frames_dropped (frames_dropped),
    .events_dropped (events_dropped),
    .corr_start     (corr_start),
    .corr_stop      (corr_stop),
    .corr_single    (corr_single),
    .corr_component (corr_component),
    .corr_band      (corr_band),
    .corr_length    (corr_length),
    .corr_idle      (corr_idle),
    .acc_rd_req     (acc_rd_req),
    .acc_rd_lag     (acc_rd_lag),
    .acc_rd_valid   (acc_rd_valid),
    .acc_rd_data    (acc_rd_data),
    .peak_valid     (peak_valid),
    .peak_lag       (peak_lag),
    .peak_mag       (peak_mag),
    .peak_window    (peak_window),
    .corr_dropped   (corr_dropped),
    .corr_updates   (corr_updates),
    .corr_drops     (corr_drops)
  );

