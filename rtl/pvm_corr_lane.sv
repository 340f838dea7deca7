module pvm_corr_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        magnitude_enable,
  input  logic [15:0] sample_a,
  input  logic [15:0] sample_b,
  input  logic        add_next,
  input  logic        keep_next,
  input  logic [39:0] sum_old,
  output logic [39:0] sum_new,
  output logic [38:0] magnitude
);

  logic               pipe_clk;
  logic               magnitude_clk;
  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;
  logic signed [21:0] partial_low;
  logic signed [21:0] partial_middle;
  logic signed [21:0] partial_high;
  logic signed [31:0] product;
  logic        [39:0] sum_stored;
  logic        [39:0] product_term;
  logic        [39:0] sum_term;
  logic        [38:0] sum_negated;
  (* keep *) logic    add_product;
  (* keep *) logic    keep_sum;

  pvm_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (enable || reset),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  pvm_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (magnitude_enable || reset),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  // operands at the lane
  always_ff @(posedge pipe_clk) begin
    operand_a <= sample_a;
    operand_b <= sample_b;
  end

  // Multiply by three slices of b, then join them. Two byte slices would need five Booth rows
  // and a 25-bit carry chain in one cycle, which does not fit the stage.
  always_ff @(posedge pipe_clk) begin
    partial_low <= operand_a * $signed({1'b0, operand_b[4:0]});
    partial_middle <= operand_a * $signed({1'b0, operand_b[9:5]});
    partial_high <= operand_a * $signed(operand_b[15:10]);
  end

  always_ff @(posedge pipe_clk) begin
    product <= (32'(partial_high) <<< 10) + (32'(partial_middle) <<< 5) + 32'(partial_low);
  end

  // the stored sum is registered at the lane, so the add starts from a flop
  always_ff @(posedge pipe_clk) begin
    sum_stored <= sum_old;
  end

  // accumulate
  // Each lane holds its own copy of the two selects, kept apart through
  // synthesis. One shared keep_sum fed all 240 gating inputs ahead of the
  // 40-bit add, and that path missed setup after routing.
  always_ff @(posedge clk) begin
    if (reset) begin
      add_product <= 1'b0;
      keep_sum <= 1'b0;
    end else begin
      add_product <= add_next;
      keep_sum <= keep_next;
    end
  end

  assign product_term = add_product ? 40'(product) : 40'd0;
  assign sum_term = keep_sum ? sum_stored : 40'd0;

  always_ff @(posedge pipe_clk) begin
    sum_new <= sum_term + product_term;
  end

  // magnitude for the peak search
  assign sum_negated = 39'd0 - sum_new[38:0];

  always_ff @(posedge magnitude_clk) begin
    magnitude <= sum_new[39] ? sum_negated : sum_new[38:0];
  end

endmodule
