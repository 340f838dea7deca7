module pvm_regs #(
  parameter int LAGS = 1024
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        rst_core_n,
  input  logic        pclk,
  input  logic        pclk_reset,
  input  logic        presetn,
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
  output logic        stats_enable,
  output logic [15:0] stats_length,
  output logic        fb_rd_req,
  output logic [7:0]  fb_rd_addr,
  input  logic        fb_rd_valid,
  input  logic [63:0] fb_rd_data,
  output logic        pclk_in_reset,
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
  input  logic [9:0]  peak_lag,
  input  logic [38:0] peak_mag,
  input  logic [31:0] peak_window,
  input  logic        corr_dropped,
  input  logic [31:0] corr_updates,
  input  logic [31:0] corr_drops
);

  // request channel
  logic        request;
  logic [13:2] request_address;
  logic [31:0] request_wdata;
  logic        request_write;
  logic        acknowledge;
  logic [63:0] answer_data;
  logic        answer_error;

  // toggles
  logic [1:0]  release_toggle;
  logic [5:0]  event_toggle;

  pvm_regs_apb #(
    .LAGS (LAGS)
  ) u_apb (
    .pclk            (pclk),
    .reset           (pclk_reset),
    .presetn         (presetn),
    .rst_core_n      (rst_core_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .irq             (irq),
    .request         (request),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_write   (request_write),
    .acknowledge     (acknowledge),
    .answer_data     (answer_data),
    .answer_error    (answer_error),
    .release_toggle  (release_toggle),
    .event_toggle    (event_toggle),
    .peak_lag        (peak_lag),
    .peak_mag        (peak_mag),
    .peak_window     (peak_window)
  );

  pvm_regs_core u_core (
    .clk             (clk),
    .reset           (reset),
    .presetn         (presetn),
    .request         (request),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_write   (request_write),
    .acknowledge     (acknowledge),
    .answer_data     (answer_data),
    .answer_error    (answer_error),
    .release_toggle  (release_toggle),
    .event_toggle    (event_toggle),
    .pclk_in_reset   (pclk_in_reset),
    .stats_enable    (stats_enable),
    .stats_length    (stats_length),
    .fb_rd_req       (fb_rd_req),
    .fb_rd_addr      (fb_rd_addr),
    .fb_rd_valid     (fb_rd_valid),
    .fb_rd_data      (fb_rd_data),
    .slot_release    (slot_release),
    .slot_filled     (slot_filled),
    .frame_dropped   (frame_dropped),
    .event_dropped   (event_dropped),
    .frames_closed   (frames_closed),
    .frames_dropped  (frames_dropped),
    .events_dropped  (events_dropped),
    .corr_start      (corr_start),
    .corr_stop       (corr_stop),
    .corr_single     (corr_single),
    .corr_component  (corr_component),
    .corr_band       (corr_band),
    .corr_length     (corr_length),
    .corr_idle       (corr_idle),
    .acc_rd_req      (acc_rd_req),
    .acc_rd_lag      (acc_rd_lag),
    .acc_rd_valid    (acc_rd_valid),
    .acc_rd_data     (acc_rd_data),
    .peak_valid      (peak_valid),
    .corr_dropped    (corr_dropped),
    .corr_updates    (corr_updates),
    .corr_drops      (corr_drops)
  );

endmodule
