`timescale 1ns/100fs

module pvm_xcheck_tb;

  localparam real CORE_HALF = 0.4445;
  localparam real PCLK_HALF = 2.5;
  localparam real RESET_HOLD = 24.0;
  localparam int  SETTLE_CYCLES = 4;
  localparam int  APB_TIMEOUT = 400;
  localparam real RESULT_TIMEOUT = 10000.0;

`ifdef PVM_L8
  localparam int          LAGS     = 1024;
  localparam logic [31:0] ID_VALUE = 32'h50560400;
`else
  localparam int          LAGS     = 768;
  localparam logic [31:0] ID_VALUE = 32'h50564D01;
`endif

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        cr_a_valid = 1'b0;
  logic [63:0] cr_a_data = '0;
  logic        cr_b_valid = 1'b0;
  logic [63:0] cr_b_data = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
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

  // clocks, pclk offset from clk_core
  always #(CORE_HALF) clk_core = !clk_core;

  initial begin
    #0.3;
    forever #(PCLK_HALF) pclk = !pclk;
  end

  // symbol stream, known but not constant
  logic [31:0] lfsr = 32'h1;

  always @(negedge clk_core) begin
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    cr_a_valid = lfsr[3];
    cr_b_valid = lfsr[7];
    cr_a_data = {lfsr, ~lfsr};
    cr_b_data = {lfsr[15:0], lfsr[31:16], lfsr ^ 32'h5a5a_a5a5};
  end

  // every output, sampled mid-cycle of pclk
  int errors = 0;
  int output_samples = 0;
  int transfers = 0;
  bit watching = 1'b0;

  localparam int SHOWN_ERRORS = 20;

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("xcheck error: %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void check_outputs(string when);
    if ($isunknown(apb_pready)) fail({"apb_pready unknown ", when});
    if ($isunknown(apb_pslverr)) fail({"apb_pslverr unknown ", when});
    if ($isunknown(apb_prdata)) fail($sformatf("apb_prdata unknown %s (%b)", when, apb_prdata));
    if ($isunknown(irq)) fail({"irq unknown ", when});
    if ($isunknown(scan_out)) fail($sformatf("scan_out unknown %s (%b)", when, scan_out));
    output_samples++;
  endfunction

  always @(negedge pclk) begin
    if (watching) begin
      check_outputs("at a pclk sample");
    end
  end

  always @(negedge clk_core) begin
    if (watching) begin
      check_outputs("at a clk_core sample");
    end
  end

  // apb master, driving 1 ns after the rising edge
  task automatic apb(input bit write, input logic [13:0] address, input logic [31:0] data_in,
                     output logic [31:0] data_out, output logic error);
    int waits;

    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data_in;
    apb_pstrb = 4'hF;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (apb_pready === 1'b0 && waits < APB_TIMEOUT) begin
      waits++;
      @(posedge pclk);
    end
    data_out = apb_prdata;
    error = apb_pslverr;
    if (waits == APB_TIMEOUT) begin
      fail($sformatf("no apb_pready for 0x%04h in %0d cycles", address, waits));
    end
    if (apb_pready === 1'bx) begin
      fail($sformatf("apb_pready unknown in the transfer to 0x%04h", address));
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    transfers++;
  endtask

  task automatic read_known(input logic [13:0] address, output logic [31:0] data);
    logic error;

    apb(1'b0, address, '0, data, error);
    if ($isunknown(data) || error !== 1'b0) begin
      fail($sformatf("read of 0x%04h gave %h, error %b", address, data, error));
    end
  endtask

  task automatic expect_read(input logic [13:0] address, input logic [31:0] expected);
    logic [31:0] data;

    read_known(address, data);
    if (data !== expected) begin
      fail($sformatf("read of 0x%04h gave %h, expected %h", address, data, expected));
    end
  endtask

  task automatic write_known(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;

    apb(1'b1, address, data, unused, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of %h to 0x%04h gave error %b", data, address, error));
    end
  endtask

  task automatic expect_error(input logic [13:0] address);
    logic [31:0] data;
    logic        error;

    apb(1'b0, address, '0, data, error);
    if (error !== 1'b1 || data !== 32'd0) begin
      fail($sformatf("read of unmapped 0x%04h gave %h, error %b", address, data, error));
    end
  endtask

  // register map
  localparam logic [13:0] ID = 14'h000;
  localparam logic [13:0] INT_STATUS = 14'h004;
  localparam logic [13:0] INT_ENABLE = 14'h008;
  localparam logic [13:0] SLOT_STATUS = 14'h00C;
  localparam logic [13:0] SLOT_RELEASE = 14'h010;
  localparam logic [13:0] PEAK_LAG = 14'h014;
  localparam logic [13:0] PEAK_MAG_LO = 14'h018;
  localparam logic [13:0] PEAK_MAG_HI = 14'h01C;
  localparam logic [13:0] PEAK_WINDOW = 14'h020;
  localparam logic [13:0] STATS_CTRL = 14'h040;
  localparam logic [13:0] CORR_CTRL = 14'h044;
  localparam logic [13:0] CORR_CFG = 14'h048;
  localparam logic [13:0] CORR_STATUS = 14'h04C;
  localparam logic [13:0] FRAMES_CLOSED = 14'h050;
  localparam logic [13:0] FRAMES_DROPPED = 14'h054;
  localparam logic [13:0] EVENTS_DROPPED = 14'h058;
  localparam logic [13:0] CORR_UPDATES = 14'h05C;
  localparam logic [13:0] CORR_DROPPED = 14'h060;
  localparam logic [13:0] FRAME_BUFFER = 14'h1000;
  localparam logic [13:0] ACCUMULATORS = 14'h2000;

  logic [31:0] data;
  logic [31:0] status;
  real         deadline;
  int          slot;

  initial begin
    // reset for the specification's minimum, both clocks running
    #(RESET_HOLD);
    check_outputs("at the end of reset");
    rst_core_n = 1'b1;
    presetn = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge pclk);
    watching = 1'b1;
    $display("xcheck: resets released at %0.3f ns, outputs watched from %0.3f ns", RESET_HOLD, $realtime);

    // reset values of every register
    expect_read(ID, ID_VALUE);
    expect_read(INT_STATUS, 32'd0);
    expect_read(INT_ENABLE, 32'd0);
    expect_read(SLOT_STATUS, 32'd0);
    expect_read(SLOT_RELEASE, 32'd0);
    expect_read(PEAK_LAG, 32'd0);
    expect_read(PEAK_MAG_LO, 32'd0);
    expect_read(PEAK_MAG_HI, 32'd0);
    expect_read(PEAK_WINDOW, 32'd0);
    expect_read(STATS_CTRL, 32'h00020000);
    expect_read(CORR_CTRL, 32'd0);
    expect_read(CORR_CFG, 32'h00FF0080);
    expect_read(CORR_STATUS, 32'd1);
    expect_read(FRAMES_CLOSED, 32'd0);
    expect_read(FRAMES_DROPPED, 32'd0);
    expect_read(EVENTS_DROPPED, 32'd0);
    expect_read(CORR_UPDATES, 32'd0);
    expect_read(CORR_DROPPED, 32'd0);
    expect_error(14'h064);
    expect_error(14'h1800);
    if (LAGS < 1024) begin
      expect_error(ACCUMULATORS + 14'(8 * LAGS));
    end

    // one statistics frame and one single correlation frame of the undivided S1 stream
    write_known(INT_ENABLE, 32'h1F);
    expect_read(INT_ENABLE, 32'h1F);
    write_known(CORR_CFG, 32'h00000080);
    write_known(CORR_CTRL, 32'h3);
    write_known(STATS_CTRL, 32'h00020001);

    deadline = $realtime + RESULT_TIMEOUT;
    status = '0;
    while ((status & 32'h3) != 32'h3 && $realtime < deadline) begin
      repeat (20) @(posedge pclk);
      read_known(INT_STATUS, status);
    end
    if ((status & 32'h3) != 32'h3) begin
      fail($sformatf("no frame and peak within %0.0f ns, INT_STATUS %h", RESULT_TIMEOUT, status));
    end
    $display("xcheck: INT_STATUS %h at %0.3f ns", status, $realtime);
    if (irq !== 1'b1) begin
      fail($sformatf("irq is %b with INT_STATUS %h enabled", irq, status));
    end

    // results read back known
    write_known(STATS_CTRL, 32'h00020000);
    read_known(SLOT_STATUS, data);
    slot = data[0] ? 0 : 1;
    for (int word = 0; word < 102; word += 7) begin
      read_known(FRAME_BUFFER + 14'(8 * (128 * slot + word)), data);
      read_known(FRAME_BUFFER + 14'(8 * (128 * slot + word) + 4), data);
    end
    for (int word = 96; word < 102; word++) begin
      read_known(FRAME_BUFFER + 14'(8 * (128 * slot + word)), data);
    end
    read_known(PEAK_LAG, data);
    if (data[31] !== 1'b1) begin
      fail($sformatf("PEAK_LAG %h shows no published peak", data));
    end
    read_known(PEAK_MAG_LO, data);
    read_known(PEAK_MAG_HI, data);
    read_known(PEAK_WINDOW, data);
    expect_read(CORR_STATUS, 32'd1);
    for (int lag = 0; lag < LAGS; lag += 97) begin
      read_known(ACCUMULATORS + 14'(8 * lag), data);
      read_known(ACCUMULATORS + 14'(8 * lag + 4), data);
    end
    read_known(ACCUMULATORS + 14'(8 * (LAGS - 1)), data);
    read_known(ACCUMULATORS + 14'(8 * (LAGS - 1) + 4), data);
    read_known(FRAMES_CLOSED, data);
    read_known(FRAMES_DROPPED, data);
    read_known(EVENTS_DROPPED, data);
    expect_read(CORR_UPDATES, 32'd1);
    read_known(CORR_DROPPED, data);

    // release the slots and clear the interrupts
    read_known(SLOT_STATUS, data);
    write_known(SLOT_RELEASE, data);
    write_known(INT_ENABLE, 32'd0);
    write_known(INT_STATUS, 32'h1F);
    repeat (SETTLE_CYCLES) @(posedge pclk);
    if (irq !== 1'b0) begin
      fail($sformatf("irq is %b with every source disabled", irq));
    end

    $display("xcheck: %0d apb transfers, %0d output samples, %0d errors", transfers, output_samples, errors);
    if (errors == 0) begin
      $display("xcheck: pass");
    end else begin
      $display("xcheck: fail");
    end
    $finish;
  end

endmodule
