// Bank crossbar from both lanes into the four request ports, with the shared fill bus and the response data per side.
module dca_xbar
  import dca_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,

  // NIC LANE AT THE CROSSBAR STAGE
  input  logic         nic_valid,
  input  logic [3:0]   nic_op,
  input  logic [1:0]   nic_bank,
  input  logic [39:0]  nic_line,
  input  logic [7:0]   nic_ref,

  // HOST LANE AT THE CROSSBAR STAGE
  input  logic         host_valid,
  input  logic [3:0]   host_op,
  input  logic [1:0]   host_bank,
  input  logic [39:0]  host_line,
  input  logic [2:0]   host_snoop,
  input  logic [1:0]   host_state,
  input  logic         host_slot,
  input  logic [7:0]   host_ref,

  // FILL BUS
  input  logic         fill_load,
  input  logic [511:0] fill_data_in,
  output logic [511:0] fill_data,

  // BANK REQUEST PORTS
  output logic [3:0]   req_valid,
  output logic [3:0]   req_op [4],
  output logic [5:0]   req_set [4],
  output logic [31:0]  req_tag [4],
  output logic [2:0]   req_snoop [4],
  output logic [1:0]   req_state [4],
  output logic         req_slot [4],
  output logic [7:0]   req_ref [4],

  // RESPONSE DATA
  input  logic [511:0] rsp_data [4],
  input  logic [3:0]   data_return,    // banks whose response carries data this cycle
  output logic [511:0] side_data [2]
);

  // FILL BUS REGISTER
  // Loaded when a data operation issues. The H2D data port takes a message at most every other cycle,
  // so the register holds through the operation's crossbar stage.
  logic fill_clock;

  dca_clock_gate u_cg_fill (
    .clk         (clk),
    .enable      (fill_load),
    .test_enable (scan_en),
    .gated_clk   (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_data <= fill_data_in;
  end

  // REQUEST PORTS
  for (genvar b = 0; b < 4; b++) begin : g_port
    logic from_nic;
    assign from_nic = nic_valid && nic_bank == b[1:0];
    assign req_valid[b] = from_nic || (host_valid && host_bank == b[1:0]);
    assign req_op[b] = from_nic ? nic_op : host_op;
    assign req_set[b] = from_nic ? nic_line[7:2] : host_line[7:2];
    assign req_tag[b] = from_nic ? nic_line[39:8] : host_line[39:8];
    assign req_snoop[b] = host_snoop;
    assign req_state[b] = host_state;
    assign req_slot[b] = host_slot;
    assign req_ref[b] = from_nic ? nic_ref : host_ref;
  end

  // RESPONSE DATA PER SIDE
  // At most one bank of a side returns data in a cycle, because the arbiter reserved the slot at issue.
  for (genvar s = 0; s < 2; s++) begin : g_side
    assign side_data[s] = data_return[2 * s + 1] ? rsp_data[2 * s + 1] : rsp_data[2 * s];
  end

endmodule
