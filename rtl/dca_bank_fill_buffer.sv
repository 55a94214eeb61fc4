// Two fill slots in flops: line data from the host, grant state and the way they fill.
module dca_bank_fill_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // fill data, taken straight from the request port
  input  logic             data_load,
  input  logic             data_slot,
  input  logic [511:0]     data_in,

  // events decided in the compare stage
  input  logic             allocate,
  input  logic             allocate_slot,
  input  logic [5:0]       allocate_set,
  input  logic [1:0]       allocate_way,
  input  logic [31:0]      allocate_tag,
  input  logic             event_slot,     // slot named by the operation
  input  logic             mark_data,
  input  logic             mark_go,
  input  logic [1:0]       go_state,
  input  logic             retire,
  input  logic             snoop_hit,
  input  logic             snoop_slot,
  input  logic             snoop_invalidate,
  input  logic             snoop_share,

  // snoop match against granted, uninstalled fills
  input  logic [31:0]      lookup_tag,
  input  logic [5:0]       lookup_set,
  output logic [1:0]       match,

  output logic [1:0]       busy,
  output logic [1:0]       have_data,
  output logic [1:0]       granted,
  output logic [1:0]       go_invalid,
  output logic [1:0][1:0]  state,
  output logic [1:0][5:0]  set,
  output logic [1:0][1:0]  way,
  output logic [1:0][511:0] data
);

  import dca_pkg::*;

  logic [1:0][31:0] tag;
  logic [1:0]       data_clk;

  for (genvar s = 0; s < 2; s++) begin : g_slot

    // SLOT FLAGS
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[s]       <= 1'b0;
        have_data[s]  <= 1'b0;
        granted[s]    <= 1'b0;
        go_invalid[s] <= 1'b0;
      end else begin
        if (allocate && (allocate_slot == s)) begin
          busy[s]       <= 1'b1;
          have_data[s]  <= 1'b0;
          granted[s]    <= 1'b0;
          go_invalid[s] <= 1'b0;
        end
        if (mark_data && (event_slot == s)) begin
          have_data[s] <= 1'b1;
        end
        if (mark_go && (event_slot == s)) begin
          granted[s] <= 1'b1;
        end
        if (snoop_hit && snoop_invalidate && (snoop_slot == s)) begin
          go_invalid[s] <= 1'b1;
        end
        if (retire && (event_slot == s)) begin
          busy[s] <= 1'b0;
        end
      end
    end

    // SLOT ADDRESS AND GRANTED STATE
    always_ff @(posedge clk) begin
      if (allocate && (allocate_slot == s)) begin
        set[s] <= allocate_set;
        way[s] <= allocate_way;
        tag[s] <= allocate_tag;
      end
      if (mark_go && (event_slot == s)) begin
        state[s] <= go_state;
      end
      if (snoop_hit && snoop_share && (snoop_slot == s) && (state[s] == LINE_E)) begin
        state[s] <= LINE_S;
      end
    end

    assign match[s] = busy[s] && granted[s] && !go_invalid[s] && (tag[s] == lookup_tag) && (set[s] == lookup_set);

    // SLOT DATA
    dca_clock_gate u_gate (
      .clk         (clk),
      .enable      (data_load && (data_slot == s)),
      .test_enable (scan_en),
      .gated_clk   (data_clk[s])
    );

    logic [511:0] line;

    always_ff @(posedge data_clk[s]) begin
      line <= data_in;
    end

    assign data[s] = line;

  end

endmodule
