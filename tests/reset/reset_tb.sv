// Four-state bench that holds both resets for their minimum length and checks the control outputs after release.
`timescale 1ns/1ps
module reset_tb;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;   // tag sweep, port enable and a quiet stretch after it

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  always #0.625 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  // IDLE INPUTS
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  wire  [11:0]  scan_out;

  wire          axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, axi_rlast;
  wire  [5:0]   axi_bid, axi_rid;
  wire  [1:0]   axi_bresp, axi_rresp;
  wire  [511:0] axi_rdata;

  wire          cxl_d2h_req_valid, cxl_d2h_rsp_valid, cxl_d2h_data_valid, cxl_d2h_data_bogus;
  wire  [4:0]   cxl_d2h_req_opcode, cxl_d2h_rsp_opcode;
  wire  [5:0]   cxl_d2h_req_cqid;
  wire  [39:0]  cxl_d2h_req_addr;
  wire  [11:0]  cxl_d2h_rsp_uqid, cxl_d2h_data_uqid;
  wire  [511:0] cxl_d2h_data_data;
  wire          cxl_h2d_req_ready, cxl_h2d_rsp_ready, cxl_h2d_data_ready;

  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;

  dca_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .axi_awvalid        (1'b0),
    .axi_awready        (axi_awready),
    .axi_awid           (6'd0),
    .axi_awaddr         (46'd0),
    .axi_awlen          (8'd0),
    .axi_awsize         (3'd6),
    .axi_awburst        (2'b01),
    .axi_wvalid         (1'b0),
    .axi_wready         (axi_wready),
    .axi_wdata          (512'd0),
    .axi_wstrb          (64'd0),
    .axi_wlast          (1'b0),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (1'b1),
    .axi_bid            (axi_bid),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (1'b0),
    .axi_arready        (axi_arready),
    .axi_arid           (6'd0),
    .axi_araddr         (46'd0),
    .axi_arlen          (8'd0),
    .axi_arsize         (3'd6),
    .axi_arburst        (2'b01),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (1'b1),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .cxl_d2h_req_valid  (cxl_d2h_req_valid),
    .cxl_d2h_req_ready  (1'b1),
    .cxl_d2h_req_opcode (cxl_d2h_req_opcode),
    .cxl_d2h_req_cqid   (cxl_d2h_req_cqid),
    .cxl_d2h_req_addr   (cxl_d2h_req_addr),
    .cxl_d2h_rsp_valid  (cxl_d2h_rsp_valid),
    .cxl_d2h_rsp_ready  (1'b1),
    .cxl_d2h_rsp_opcode (cxl_d2h_rsp_opcode),
    .cxl_d2h_rsp_uqid   (cxl_d2h_rsp_uqid),
    .cxl_d2h_data_valid (cxl_d2h_data_valid),
    .cxl_d2h_data_ready (1'b1),
    .cxl_d2h_data_uqid  (cxl_d2h_data_uqid),
    .cxl_d2h_data_bogus (cxl_d2h_data_bogus),
    .cxl_d2h_data_data  (cxl_d2h_data_data),
    .cxl_h2d_req_valid  (1'b0),
    .cxl_h2d_req_ready  (cxl_h2d_req_ready),
    .cxl_h2d_req_opcode (3'd0),
    .cxl_h2d_req_addr   (40'd0),
    .cxl_h2d_req_uqid   (12'd0),
    .cxl_h2d_rsp_valid  (1'b0),
    .cxl_h2d_rsp_ready  (cxl_h2d_rsp_ready),
    .cxl_h2d_rsp_opcode (4'd0),
    .cxl_h2d_rsp_state  (4'd0),
    .cxl_h2d_rsp_cqid   (6'd0),
    .cxl_h2d_rsp_uqid   (12'd0),
    .cxl_h2d_data_valid (1'b0),
    .cxl_h2d_data_ready (cxl_h2d_data_ready),
    .cxl_h2d_data_cqid  (6'd0),
    .cxl_h2d_data_data  (512'd0),
    .ring_in_valid      (1'b0),
    .ring_in_data       (32'd0),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data)
  );

  // CONTROL OUTPUTS
  // Valids, readies and the ring outputs are read by their receivers in every cycle. The response
  // codes, IDs, opcodes and tags of a channel are read only with its valid, so they are checked
  // only then.
  logic [10:0] core_control;
  logic [4:0]  core_qualified;
  assign core_control = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid,
                         cxl_d2h_req_valid, cxl_d2h_rsp_valid, cxl_d2h_data_valid,
                         cxl_h2d_req_ready, cxl_h2d_rsp_ready, cxl_h2d_data_ready};
  assign core_qualified = {
    axi_bvalid && $isunknown({axi_bid, axi_bresp}),
    axi_rvalid && $isunknown({axi_rid, axi_rresp, axi_rlast}),
    cxl_d2h_req_valid && $isunknown({cxl_d2h_req_opcode, cxl_d2h_req_cqid, cxl_d2h_req_addr}),
    cxl_d2h_rsp_valid && $isunknown({cxl_d2h_rsp_opcode, cxl_d2h_rsp_uqid}),
    cxl_d2h_data_valid && $isunknown({cxl_d2h_data_uqid, cxl_d2h_data_bogus})
  };

  // CHECKS AFTER RELEASE
  logic core_released = 1'b0;
  logic ring_released = 1'b0;
  int core_checks = 0;
  int ring_checks = 0;
  int faults = 0;

  always @(posedge clk) begin
    if (core_released) begin
      core_checks++;
      if ($isunknown(core_control) || core_qualified !== '0) begin
        faults++;
        if (faults <= 10) begin
          $error("core control output unknown at %0t ps: ready/valid %b, qualified %b", $time, core_control,
                 core_qualified);
        end
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_released) begin
      ring_checks++;
      if ($isunknown({ring_out_valid, ring_out_data})) begin
        faults++;
        if (faults <= 10) begin
          $error("ring output unknown at %0t ps: valid %b, data %h", $time, ring_out_valid, ring_out_data);
        end
      end
    end
  end

  // RESET SEQUENCE
  // Each reset is released just after the edge that ends its minimum length, and the checks start
  // at the next edge of its clock.
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #0.1 rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #0.1 ring_rst_n = 1'b1;
        ring_released = 1'b1;
      end
    join
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);

    if (core_checks < IDLE_CYCLES || ring_checks < IDLE_CYCLES / 8) begin
      $error("only %0d core and %0d ring cycles were checked", core_checks, ring_checks);
      faults++;
    end
    $display("core control outputs checked in %0d clk cycles, ring outputs in %0d ring_clk cycles",
             core_checks, ring_checks);
    $display("%0d faults: cycles with an unknown control output, or too few cycles checked", faults);
    $display("%s: four-state reset check", faults == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
