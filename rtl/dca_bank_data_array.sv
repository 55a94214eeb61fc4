// Eight data macros, each feeding its own 64-bit lane of the output register.
module dca_bank_data_array (
  input  logic              clk,
  input  logic              scan_en,

  // macro access in the data read stage
  input  logic              macro_enable,
  input  logic              macro_write,
  input  logic [7:0]        macro_address,   // {set, way}
  input  logic              write_slot,
  input  logic [1:0][511:0] fill_data,

  // output register load in the data out stage
  input  logic              load,
  input  logic [1:0]        source,
  input  logic              source_slot,
  input  logic [1:0][511:0] victim_data,
  output logic [511:0]      out_data
);

  localparam logic [1:0] SOURCE_VICTIM = 2'd1;   // 0 selects the macro
  localparam logic [1:0] SOURCE_FILL   = 2'd2;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [63:0] read_data;
    logic [63:0] lane_next;
    logic        lane_clk;
    logic [63:0] lane_data;

    dca_sram_data u_sram (
      .clk          (clk),
      .chip_enable  (macro_enable),
      .write_enable (macro_write),
      .address      (macro_address),
      .write_data   (fill_data[write_slot][64*lane +: 64]),
      .read_data    (read_data)
    );

    always_comb begin
      case (source)
        SOURCE_VICTIM: lane_next = victim_data[source_slot][64*lane +: 64];
        SOURCE_FILL:   lane_next = fill_data[source_slot][64*lane +: 64];
        default:       lane_next = read_data;
      endcase
    end

    dca_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data <= lane_next;
    end

    assign out_data[64*lane +: 64] = lane_data;
  end

endmodule
