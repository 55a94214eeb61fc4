// Two victim slots in flops: line address, snooped flag and data for the write pull.
module dca_bank_victim_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // events decided in the compare stage
  input  logic              allocate,
  input  logic              allocate_slot,
  input  logic [31:0]       allocate_tag,
  input  logic [5:0]        allocate_set,
  input  logic              snoop_hit,
  input  logic              snoop_slot,
  input  logic              retire,
  input  logic              retire_slot,

  // victim data, taken from the output register one cycle after it is read
  input  logic              capture,
  input  logic              capture_slot,
  input  logic [511:0]      capture_data,

  input  logic [31:0]       lookup_tag,
  input  logic [5:0]        lookup_set,
  output logic [1:0]        match,

  output logic [1:0]        valid,
  output logic [1:0]        snooped,
  output logic [1:0][39:0]  line_address,
  output logic [1:0][511:0] data
);

  logic [1:0][31:0] tag;
  logic [1:0][5:0]  set;
  logic [1:0]       data_clk;

  for (genvar s = 0; s < 2; s++) begin : g_slot

    // SLOT FLAGS
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[s]   <= 1'b0;
        snooped[s] <= 1'b0;
      end else begin
        if (allocate && (allocate_slot == s)) begin
          valid[s]   <= 1'b1;
          snooped[s] <= 1'b0;
        end
        if (snoop_hit && (snoop_slot == s)) begin
          snooped[s] <= 1'b1;
        end
        if (retire && (retire_slot == s)) begin
          valid[s] <= 1'b0;
        end
      end
    end

    // SLOT ADDRESS
    always_ff @(posedge clk) begin
      if (allocate && (allocate_slot == s)) begin
        tag[s] <= allocate_tag;
        set[s] <= allocate_set;
      end
    end

    assign match[s] = valid[s] && (tag[s] == lookup_tag) && (set[s] == lookup_set);

    // The bank number is not known inside the partition, so the two low
    // line-address bits are given for bank 0 and the top adds its bank index.
    assign line_address[s] = {tag[s], set[s], set[s][1:0] ^ set[s][3:2] ^ set[s][5:4]};

    // SLOT DATA
    dca_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture && (capture_slot == s)),
      .test_enable (scan_en),
      .gated_clk   (data_clk[s])
    );

    logic [511:0] line;

    always_ff @(posedge data_clk[s]) begin
      line <= capture_data;
    end

    assign data[s] = line;

  end

endmodule
