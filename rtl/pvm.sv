module pvm #(
  // six lanes brought the first cell count nearest the planned size
  parameter int LANES = 6
) (
`include "pvm_ports.svh"
);

`include "pvm_body.svh"

endmodule
