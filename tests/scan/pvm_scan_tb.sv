`timescale 1ns/1ps

`ifndef SCAN_DUT
`define SCAN_DUT pvm
`endif

module pvm_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 32768;
  localparam int EXTRA_BITS = 64;
  localparam int SHOWN_ERRORS = 8;

  logic        clk_core = 1'b0;
  logic        pclk = 1'b0;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  `SCAN_DUT dut (
    .clk_core    (clk_core),
    .rst_core_n  (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .cr_a_valid  (1'b0),
    .cr_a_data   (64'd0),
    .cr_b_valid  (1'b0),
    .cr_b_data   (64'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (14'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // both clocks at 10 ns, in phase
  always #5 clk_core = !clk_core;
  always #5 pclk = !pclk;

  // chain map from the database
  int length [CHAINS];
  int parity [CHAINS];
  int cycles;

  // sent[k][e] is scan_in[k] ahead of rising edge e, seen[k][e] is scan_out[k] after it
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS * CHAINS) begin
      $display("scan error: %s", message);
    end
  endfunction

  // delay, in edges, at which the first bits of the pattern come out, -1 if none
  function automatic int find_delay(int chain, bit invert);
    int hits;

    for (int delay = 0; delay + EXTRA_BITS < cycles; delay++) begin
      hits = 0;
      for (int edge_index = 0; edge_index < EXTRA_BITS; edge_index++) begin
        if (seen[chain][edge_index + delay] === (sent[chain][edge_index] ^ invert)) begin
          hits++;
        end
      end
      if (hits == EXTRA_BITS) begin
        return delay;
      end
    end
    return -1;
  endfunction

  logic [31:0] lfsr [CHAINS];
  int          longest;
  int          value;
  int          compared;
  int          mismatches;
  int          unknown;
  int          last;
  int          delay;
  int          found;
  int          found_inverted;
  logic        expected;
  logic        observed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan error: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("parity%0d=%%d", chain), value)) begin
        $display("scan error: no parity for chain %0d", chain);
        $finish;
      end
      parity[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      lfsr[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
    end
    cycles = 2 * longest + EXTRA_BITS + 4;
    if (cycles > MAX_CYCLES) begin
      $display("scan error: %0d cycles exceed the bench's limit of %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $display("scan: longest chain %0d flops, %0d shift cycles", longest, cycles);

    // shift, driving and sampling at the falling edge
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain][edge_index] = lfsr[chain][0];
      end
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][edge_index] = scan_out[chain];
      end
    end

    // each bit sent ahead of edge e is out after edge e + length - 1
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared = 0;
      mismatches = 0;
      unknown = 0;
      last = length[chain] + EXTRA_BITS;
      delay = length[chain] - 1;
      for (int edge_index = 0; edge_index < last; edge_index++) begin
        expected = sent[chain][edge_index] ^ parity[chain][0];
        observed = seen[chain][edge_index + delay];
        compared++;
        if ($isunknown(observed)) begin
          unknown++;
        end else if (observed !== expected) begin
          mismatches++;
        end
        if ((observed !== expected) && mismatches + unknown <= SHOWN_ERRORS) begin
          fail($sformatf("chain %0d: bit %0d sent, %b expected after edge %0d, %b seen",
                         chain, edge_index, expected, edge_index + delay, observed));
        end
      end

      if (mismatches + unknown == 0) begin
        $display("scan: chain %0d: %0d flops, %0s, %0d bits shifted through, no mismatch",
                 chain, length[chain], parity[chain] ? "inverting" : "not inverting", compared);
      end else begin
        found = find_delay(chain, 1'b0);
        found_inverted = find_delay(chain, 1'b1);
        fail($sformatf("chain %0d: %0d of %0d bits wrong and %0d unknown at %0d flops", chain, mismatches, compared, unknown, length[chain]));
        if (found >= 0) begin
          $display("scan error: chain %0d shifts as %0d flops, not inverting", chain, found + 1);
        end else if (found_inverted >= 0) begin
          $display("scan error: chain %0d shifts as %0d flops, inverting", chain, found_inverted + 1);
        end else begin
          $display("scan error: chain %0d passes no part of the pattern", chain);
        end
      end
    end

    if (errors == 0) begin
      $display("scan: pass");
    end else begin
      $display("scan: fail, %0d errors", errors);
    end
    $finish;
  end

endmodule
