// Two-flop synchronizer for a signal that comes from another clock domain.
module dca_sync #(
  parameter int WIDTH = 1  // only for independent static bits
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  // Neither stage has a reset. The logic behind every chain waits for the
  // idle value after its own reset, and the sources are reset flops.
  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
