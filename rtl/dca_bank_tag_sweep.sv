// Clears the 64 tag words after reset, one set per cycle.
module dca_bank_tag_sweep (
  input  logic       clk,
  input  logic       rst_n,
  output logic       active,
  output logic [5:0] set,
  output logic       done
);

  logic [5:0] count;
  logic       finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count    <= 6'd0;
      finished <= 1'b0;
    end else if (!finished) begin
      count    <= count + 6'd1;
      finished <= (count == 6'd63);
    end
  end

  assign active = !finished;
  assign set    = count;
  assign done   = finished;

endmodule
