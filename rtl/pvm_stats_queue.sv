module pvm_stats_queue #(
  parameter int DEPTH = 18,
  parameter int WIDTH = 54
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   fill;
  logic                    full;
  logic                    write;
  logic                    read;
  logic [WIDTH-1:0]        entry [DEPTH];

  assign empty = fill == '0;
  assign full = fill == (POINTER_BITS + 1)'(DEPTH);
  assign write = push && !full;
  assign read = pop && !empty;
  assign head = entry[read_pointer];

  // pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fill <= fill + (POINTER_BITS + 1)'(write) - (POINTER_BITS + 1)'(read);
    end
  end

  // entries, one gated bank each
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    pvm_clock_gate u_gate (
      .clk        (clk),
      .enable     (reset || (write && write_pointer == POINTER_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

endmodule
