// CXL.cache port registers for the H2D channels and the D2H request, response and data outputs.
module dca_cxl_port
  import dca_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_enable,

  // CXL.CACHE
  output logic         cxl_d2h_req_valid,
  input  logic         cxl_d2h_req_ready,
  output logic [4:0]   cxl_d2h_req_opcode,
  output logic [5:0]   cxl_d2h_req_cqid,
  output logic [39:0]  cxl_d2h_req_addr,
  output logic         cxl_d2h_rsp_valid,
  input  logic         cxl_d2h_rsp_ready,
  output logic [4:0]   cxl_d2h_rsp_opcode,
  output logic [11:0]  cxl_d2h_rsp_uqid,
  output logic         cxl_d2h_data_valid,
  input  logic         cxl_d2h_data_ready,
  output logic [11:0]  cxl_d2h_data_uqid,
  output logic         cxl_d2h_data_bogus,
  output logic [511:0] cxl_d2h_data_data,
  input  logic         cxl_h2d_req_valid,
  output logic         cxl_h2d_req_ready,
  input  logic [2:0]   cxl_h2d_req_opcode,
  input  logic [39:0]  cxl_h2d_req_addr,
  input  logic [11:0]  cxl_h2d_req_uqid,
  input  logic         cxl_h2d_rsp_valid,
  output logic         cxl_h2d_rsp_ready,
  input  logic [3:0]   cxl_h2d_rsp_opcode,
  input  logic [3:0]   cxl_h2d_rsp_state,
  input  logic [5:0]   cxl_h2d_rsp_cqid,
  input  logic [11:0]  cxl_h2d_rsp_uqid,
  input  logic         cxl_h2d_data_valid,
  output logic         cxl_h2d_data_ready,
  input  logic [5:0]   cxl_h2d_data_cqid,
  input  logic [511:0] cxl_h2d_data_data,

  // snoop register
  output logic         snp_valid,
  output logic [2:0]   snp_opcode,
  output logic [39:0]  snp_line,
  output logic [11:0]  snp_uqid,
  output logic         snp_after_rsp,   // arrived while the response register held an older message
  input  logic         snp_pop,

  // H2D response register
  output logic         hrsp_valid,
  output logic [3:0]   hrsp_opcode,
  output logic [3:0]   hrsp_state,
  output logic [5:0]   hrsp_cqid,
  output logic [11:0]  hrsp_uqid,
  input  logic         hrsp_pop,

  // H2D data register
  output logic         hdata_valid,
  output logic [5:0]   hdata_cqid,
  output logic [511:0] hdata_data,
  input  logic         hdata_pop,

  // D2H request
  output logic         dreq_free,
  input  logic         dreq_load,
  input  logic [4:0]   dreq_opcode,
  input  logic [5:0]   dreq_cqid,
  input  logic [39:0]  dreq_addr,

  // D2H response queue
  output logic [2:0]   drsp_space,
  output logic [2:0]   drsp_space_next,
  input  logic         drsp_push,
  input  logic [4:0]   drsp_opcode,
  input  logic [11:0]  drsp_uqid,
  input  logic         drsp_notify,
  input  logic [4:0]   drsp_entry,
  output logic         drsp_done,
  output logic [31:0]  drsp_done_select,  // one-hot entry

  // D2H data
  output logic         ddata_busy,
  input  logic         ddata_load,
  input  logic [11:0]  ddata_uqid,
  input  logic         ddata_bogus,
  input  logic [511:0] ddata_data,
  input  logic         ddata_notify,
  input  logic [4:0]   ddata_entry,
  output logic         ddata_done,
  output logic [31:0]  ddata_done_select
);

  // H2D REGISTERS
  // Each channel takes at most one message every two cycles, through a registered ready. The
  // response and data channels have one register each. Snoops have two places, so that a snoop held
  // for a cycle at the arbiter does not cost the channel its rate of one every other cycle.
  logic        hrsp_ready_q, hdata_ready_q;
  logic        hrsp_take, hdata_take;
  logic        hrsp_valid_next, hdata_valid_next;
  logic        hdata_clock;

  assign hrsp_take = cxl_h2d_rsp_valid && hrsp_ready_q;
  assign hdata_take = cxl_h2d_data_valid && hdata_ready_q;
  assign hrsp_valid_next = hrsp_take || (hrsp_valid && !hrsp_pop);
  assign hdata_valid_next = hdata_take || (hdata_valid && !hdata_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hrsp_valid <= 1'b0;
      hdata_valid <= 1'b0;
      hrsp_ready_q <= 1'b0;
      hdata_ready_q <= 1'b0;
    end else begin
      hrsp_valid <= hrsp_valid_next;
      hdata_valid <= hdata_valid_next;
      hrsp_ready_q <= port_enable && !hrsp_valid_next;
      hdata_ready_q <= port_enable && !hdata_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (hrsp_take) begin
      hrsp_opcode <= cxl_h2d_rsp_opcode;
      hrsp_state <= cxl_h2d_rsp_state;
      hrsp_cqid <= cxl_h2d_rsp_cqid;
      hrsp_uqid <= cxl_h2d_rsp_uqid;
    end
    if (hdata_take) begin
      hdata_cqid <= cxl_h2d_data_cqid;
    end
  end

  // SNOOP PLACES
  // A snoop that arrives while the response register holds a message is marked as younger than it.
  logic [1:0]  snp_count;
  logic        snp_ready_q;
  logic        snp_take;
  logic        snp_to_first;
  logic [1:0]  snp_count_next;
  logic        snp_older_rsp;
  logic        snp_second_after_rsp;
  logic [2:0]  snp_second_opcode;
  logic [39:0] snp_second_line;
  logic [11:0] snp_second_uqid;

  assign snp_take = cxl_h2d_req_valid && snp_ready_q;
  assign snp_count_next = snp_count + {1'b0, snp_take} - {1'b0, snp_pop};
  assign snp_to_first = snp_count == 2'd0 || (snp_count == 2'd1 && snp_pop);
  assign snp_older_rsp = hrsp_valid && !hrsp_pop;
  assign snp_valid = snp_count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_count <= 2'd0;
      snp_ready_q <= 1'b0;
      snp_after_rsp <= 1'b0;
      snp_second_after_rsp <= 1'b0;
    end else begin
      snp_count <= snp_count_next;
      snp_ready_q <= port_enable && snp_count_next != 2'd2 && !snp_take;
      if (snp_take && snp_to_first) begin
        snp_after_rsp <= snp_older_rsp;
      end else if (snp_pop) begin
        snp_after_rsp <= snp_second_after_rsp && !hrsp_pop;
      end else if (hrsp_pop) begin
        snp_after_rsp <= 1'b0;
      end
      if (snp_take && !snp_to_first) begin
        snp_second_after_rsp <= snp_older_rsp;
      end else if (hrsp_pop) begin
        snp_second_after_rsp <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snp_take && snp_to_first) begin
      snp_opcode <= cxl_h2d_req_opcode;
      snp_line <= cxl_h2d_req_addr;
      snp_uqid <= cxl_h2d_req_uqid;
    end else if (snp_pop) begin
      snp_opcode <= snp_second_opcode;
      snp_line <= snp_second_line;
      snp_uqid <= snp_second_uqid;
    end
    if (snp_take && !snp_to_first) begin
      snp_second_opcode <= cxl_h2d_req_opcode;
      snp_second_line <= cxl_h2d_req_addr;
      snp_second_uqid <= cxl_h2d_req_uqid;
    end
  end

  dca_clock_gate u_cg_hdata (
    .clk         (clk),
    .enable      (hdata_take),
    .test_enable (scan_en),
    .gated_clk   (hdata_clock)
  );

  always_ff @(posedge hdata_clock) begin
    hdata_data <= cxl_h2d_data_data;
  end

  assign cxl_h2d_req_ready = snp_ready_q;
  assign cxl_h2d_rsp_ready = hrsp_ready_q;
  assign cxl_h2d_data_ready = hdata_ready_q;

  // D2H REQUEST
  logic dreq_valid_q;

  assign dreq_free = !dreq_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dreq_valid_q <= 1'b0;
    end else if (dreq_load) begin
      dreq_valid_q <= 1'b1;
    end else if (cxl_d2h_req_ready) begin
      dreq_valid_q <= 1'b0;
    end
  end

  // The register follows the table's candidate while it is empty, so the table's load decision
  // drives only the valid flop. The fields change only while cxl_d2h_req_valid is low.
  always_ff @(posedge clk) begin
    if (!dreq_valid_q) begin
      cxl_d2h_req_opcode <= dreq_opcode;
      cxl_d2h_req_cqid <= dreq_cqid;
      cxl_d2h_req_addr <= dreq_addr;
    end
  end

  assign cxl_d2h_req_valid = dreq_valid_q;

  // D2H RESPONSE QUEUE
  // An output register and five places behind it. The arbiter issues a snoop only while a place is
  // kept for its response, so responses never wait on requests. Six places cover a snoop every other
  // cycle through the eight stages up to the push. cxl_d2h_rsp_ready reaches only the output register
  // and the read pointer.
  localparam int RSP_PLACES = 5;

  logic [4:0]  rq_opcode [RSP_PLACES];
  logic [11:0] rq_uqid [RSP_PLACES];
  logic        rq_notify [RSP_PLACES];
  logic [4:0]  rq_entry [RSP_PLACES];
  logic [2:0]  rq_read, rq_write, rq_count;
  logic        rq_out_valid;
  logic [4:0]  rq_out_opcode;
  logic [11:0] rq_out_uqid;
  logic        rq_out_notify;
  logic [4:0]  rq_out_entry;
  logic        rq_out_free;
  logic        rq_move;
  logic        rq_bypass;
  logic        rq_store;

  assign rq_out_free = !rq_out_valid || cxl_d2h_rsp_ready;
  assign rq_move = rq_out_free && rq_count != 3'd0;
  assign rq_bypass = rq_out_free && rq_count == 3'd0 && drsp_push;
  assign rq_store = drsp_push && !rq_bypass;
  assign drsp_space = 3'(RSP_PLACES) - rq_count + {2'd0, !rq_out_valid};

  logic [2:0] rq_count_next;
  logic       rq_out_valid_next;

  assign rq_count_next = rq_count + {2'd0, rq_store} - {2'd0, rq_move};
  assign rq_out_valid_next = rq_out_free ? rq_move || rq_bypass : rq_out_valid;
  assign drsp_space_next = 3'(RSP_PLACES) - rq_count_next + {2'd0, !rq_out_valid_next};

  function automatic logic [2:0] rq_next(input logic [2:0] index);
    return index == 3'(RSP_PLACES - 1) ? 3'd0 : index + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_read <= 3'd0;
      rq_write <= 3'd0;
      rq_count <= 3'd0;
      rq_out_valid <= 1'b0;
    end else begin
      if (rq_move) begin
        rq_read <= rq_next(rq_read);
      end
      if (rq_store) begin
        rq_write <= rq_next(rq_write);
      end
      rq_count <= rq_count_next;
      rq_out_valid <= rq_out_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rq_store) begin
      rq_opcode[rq_write] <= drsp_opcode;
      rq_uqid[rq_write] <= drsp_uqid;
      rq_notify[rq_write] <= drsp_notify;
      rq_entry[rq_write] <= drsp_entry;
    end
    if (rq_out_free && (rq_count != 3'd0 || drsp_push)) begin
      rq_out_opcode <= rq_count != 3'd0 ? rq_opcode[rq_read] : drsp_opcode;
      rq_out_uqid <= rq_count != 3'd0 ? rq_uqid[rq_read] : drsp_uqid;
      rq_out_notify <= rq_count != 3'd0 ? rq_notify[rq_read] : drsp_notify;
      rq_out_entry <= rq_count != 3'd0 ? rq_entry[rq_read] : drsp_entry;
    end
  end

  // Handshake events reach the table one cycle late, from a register. The entry is decoded before
  // that register, so that each of its bits can be placed beside its own entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drsp_done <= 1'b0;
    end else begin
      drsp_done <= rq_out_valid && cxl_d2h_rsp_ready && rq_out_notify;
    end
  end

  always_ff @(posedge clk) begin
    drsp_done_select <= 32'd1 << rq_out_entry;
  end

  assign cxl_d2h_rsp_valid = rq_out_valid;
  assign cxl_d2h_rsp_opcode = rq_out_opcode;
  assign cxl_d2h_rsp_uqid = rq_out_uqid;

  // D2H DATA
  logic ddata_valid_q;
  logic ddata_notify_q;
  logic [4:0] ddata_entry_q;
  logic ddata_clock;

  assign ddata_busy = ddata_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ddata_valid_q <= 1'b0;
    end else if (ddata_load) begin
      ddata_valid_q <= 1'b1;
    end else if (cxl_d2h_data_ready) begin
      ddata_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ddata_load) begin
      cxl_d2h_data_uqid <= ddata_uqid;
      cxl_d2h_data_bogus <= ddata_bogus;
      ddata_notify_q <= ddata_notify;
      ddata_entry_q <= ddata_entry;
    end
  end

  dca_clock_gate u_cg_ddata (
    .clk         (clk),
    .enable      (ddata_load),
    .test_enable (scan_en),
    .gated_clk   (ddata_clock)
  );

  always_ff @(posedge ddata_clock) begin
    cxl_d2h_data_data <= ddata_data;
  end

  assign cxl_d2h_data_valid = ddata_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ddata_done <= 1'b0;
    end else begin
      ddata_done <= ddata_valid_q && cxl_d2h_data_ready && ddata_notify_q;
    end
  end

  always_ff @(posedge clk) begin
    ddata_done_select <= 32'd1 << ddata_entry_q;
  end

endmodule
