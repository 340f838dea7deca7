// The body is included rather than instantiated, so that every instance and
// register keeps the name that it has in pvm and one set of constraints
// serves both blocks.
module pvm_l8 (
`include "pvm_ports.svh"
);

  localparam int LANES = 8;

`include "pvm_body.svh"

endmodule
