// AXI4 slave port with the address and write buffers, the write response order and the read skid buffer.
module dca_axi_slave
  import dca_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_enable,

  // AXI4 SLAVE
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [5:0]   axi_awid,
  input  logic [45:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [511:0] axi_wdata,
  input  logic [63:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [5:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [5:0]   axi_arid,
  input  logic [45:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [5:0]   axi_rid,
  output logic [511:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,

  // read address head, seen by the arbiter
  output logic         ar_valid,
  output logic [5:0]   ar_id,
  output logic [39:0]  ar_line,
  output logic [8:0]   ar_beats,        // beats left, current one included
  output logic         ar_bad,
  output logic         ar_delayed,      // current beat has already waited
  input  logic         ar_issue,
  input  logic         ar_park,
  input  logic         ar_yield,
  input  logic         ar_queued,       // the head's ID has reads in the replay queue
  input  logic         ar_room_one,     // replay-queue room next cycle for one more fresh read
  input  logic         ar_room_two,     // and for two more
  output logic         ar_next_waiting,

  // write beat to issue, and the head beat at the crossbar stage
  output logic         wi_valid,
  output logic [39:0]  wi_line,
  input  logic         w_issue,
  input  logic         w_pop,
  input  logic         w_squash,
  output logic [511:0] wh_data,
  output logic [63:0]  wh_strb,
  output logic [4:0]   wh_seq,
  output logic         w_beat_taken,    // a beat of a well-formed burst entered the buffer (event counter)
  output logic         w_beat_strobed,  // the beat taken in the cycle before carried strobes

  // write response order
  output logic [4:0]   b_head_seq,
  input  logic         b_head_held,     // an entry still holds a beat of the head burst
  input  logic [15:0]  b_err_bursts,    // bursts answered SLVERR, by sequence number

  // read data into the R register
  output logic         r_room,
  input  logic         r_push,
  input  logic [5:0]   r_push_id,
  input  logic [511:0] r_push_data,
  input  logic [1:0]   r_push_resp,
  input  logic         r_push_last
);

  // BURST CHECK
  function automatic logic burst_bad(input logic [45:0] address, input logic [7:0] length,
                                     input logic [2:0] size, input logic [1:0] burst);
    logic [6:0] end_line;
    end_line = {1'b0, address[11:6]} + {1'b0, length[5:0]};
    return (burst != 2'b01) || (size != 3'd6) || (address[5:0] != 6'd0) || (length[7:6] != 2'd0) || end_line[6];
  endfunction

  // READ ADDRESS BUFFER
  // Two places hold the head, split into beats, and the next burst. A new burst is taken only when it can
  // issue in the following cycle, so its first beat waits at most for one yield. It also needs replay-queue
  // room for itself and for a head in front of it, and is not taken behind a head that waits to park.
  logic        arh_valid, arn_valid;
  logic [5:0]  arh_id, arn_id;
  logic [39:0] arh_line, arn_line;
  logic [8:0]  arh_beats, arn_beats;
  logic        arh_bad, arn_bad;
  logic        arh_delayed;
  logic        ar_ready_q;
  logic        ar_accept;
  logic        arh_leaves;
  logic        arh_valid_next, arn_valid_next;
  logic [8:0]  arh_beats_next;
  logic        ar_room_next;
  logic        arh_stuck;

  assign ar_accept = axi_arvalid && ar_ready_q;
  assign arh_leaves = ar_park || (ar_issue && arh_beats == 9'd1);
  assign ar_room_next = arh_valid_next ? ar_room_two : ar_room_one;
  assign arh_stuck = arh_valid && ar_queued && !arh_leaves;

  always_comb begin
    arh_valid_next = arh_valid;
    arn_valid_next = arn_valid;
    arh_beats_next = arh_beats;
    if (ar_issue) begin
      arh_beats_next = arh_beats - 9'd1;
    end
    if (!arh_valid || arh_leaves) begin
      arh_valid_next = arn_valid || ar_accept;
      arn_valid_next = arn_valid && ar_accept;
      arh_beats_next = arn_valid ? arn_beats : {1'b0, axi_arlen} + 9'd1;
    end else if (ar_accept) begin
      arn_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arh_valid <= 1'b0;
      arn_valid <= 1'b0;
      ar_ready_q <= 1'b0;
      arh_delayed <= 1'b0;
    end else begin
      arh_valid <= arh_valid_next;
      arn_valid <= arn_valid_next;
      ar_ready_q <= port_enable && !ar_yield && !arn_valid_next && (!arh_valid_next || arh_beats_next <= 9'd1)
                    && ar_room_next && !arh_stuck;
      if (!arh_valid || arh_leaves) begin
        arh_delayed <= arn_valid;
      end else begin
        arh_delayed <= !ar_issue;
      end
    end
  end

  always_ff @(posedge clk) begin
    arh_beats <= arh_beats_next;
    // A legal burst stays inside 4 KB, so only the low six line bits count.
    if (ar_issue) begin
      arh_line[5:0] <= arh_line[5:0] + 6'd1;
    end
    if (!arh_valid || arh_leaves) begin
      if (arn_valid) begin
        arh_id <= arn_id;
        arh_line <= arn_line;
        arh_bad <= arn_bad;
      end else begin
        arh_id <= axi_arid;
        arh_line <= axi_araddr[45:6];
        arh_bad <= burst_bad(axi_araddr, axi_arlen, axi_arsize, axi_arburst);
      end
    end
    if (ar_accept && (arn_valid || (arh_valid && !arh_leaves))) begin
      arn_id <= axi_arid;
      arn_line <= axi_araddr[45:6];
      arn_beats <= {1'b0, axi_arlen} + 9'd1;
      arn_bad <= burst_bad(axi_araddr, axi_arlen, axi_arsize, axi_arburst);
    end
  end

  assign axi_arready = ar_ready_q;
  assign ar_valid = arh_valid;
  assign ar_id = arh_id;
  assign ar_line = arh_line;
  assign ar_beats = arh_beats;
  assign ar_bad = arh_bad;
  assign ar_delayed = arh_delayed;
  assign ar_next_waiting = arn_valid;

  // WRITE ADDRESS BUFFER AND RESPONSE QUEUE
  // Every accepted AW takes a response slot, and its sequence number orders the B channel.
  logic [1:0]  aw_count;
  logic        aw_rd_ptr, aw_wr_ptr;
  logic [5:0]  aw_id [2];
  logic        aw_taken;        // an AW was accepted in the previous cycle
  logic        aw_taken_ptr;
  logic [39:0] aw_line [2];
  logic [7:0]  aw_len [2];
  logic        aw_bad [2];
  logic [4:0]  aw_seq [2];
  logic        aw_ready_q;
  logic        aw_accept;
  logic [7:0]  w_beat_count;
  logic        w_ready_q;
  logic        w_accept;
  logic        aw_done;
  logic [1:0]  aw_count_next;

  logic [4:0]  bq_head, bq_tail;
  logic [15:0] bq_valid, bq_bad, bq_err, bq_complete;
  logic [5:0]  bq_id [16];
  logic [4:0]  bq_count_next;
  logic        b_release;
  logic        b_valid_q;

  assign aw_accept = axi_awvalid && aw_ready_q;
  assign w_accept = axi_wvalid && w_ready_q;
  assign aw_done = w_accept && w_beat_count == aw_len[aw_rd_ptr];
  assign aw_count_next = aw_count + {1'b0, aw_accept} - {1'b0, aw_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_count <= 2'd0;
      aw_taken <= 1'b0;
      aw_rd_ptr <= 1'b0;
      aw_wr_ptr <= 1'b0;
      aw_ready_q <= 1'b0;
      w_beat_count <= 8'd0;
    end else begin
      aw_count <= aw_count_next;
      if (aw_accept) begin
        aw_wr_ptr <= !aw_wr_ptr;
      end
      if (aw_done) begin
        aw_rd_ptr <= !aw_rd_ptr;
        w_beat_count <= 8'd0;
      end else if (w_accept) begin
        w_beat_count <= w_beat_count + 8'd1;
      end
      aw_ready_q <= port_enable && aw_count_next < 2'd2 && bq_count_next < 5'd15;
      aw_taken <= aw_accept;
    end
  end

  always_ff @(posedge clk) begin
    aw_taken_ptr <= aw_wr_ptr;
  end

  always_ff @(posedge clk) begin
    if (aw_accept) begin
      aw_id[aw_wr_ptr] <= axi_awid;
      aw_line[aw_wr_ptr] <= axi_awaddr[45:6];
      aw_len[aw_wr_ptr] <= axi_awlen;
      aw_bad[aw_wr_ptr] <= burst_bad(axi_awaddr, axi_awlen, axi_awsize, axi_awburst);
      aw_seq[aw_wr_ptr] <= bq_tail;
    end
  end

  assign axi_awready = aw_ready_q;

  // WRITE DATA BUFFER
  // Two beats, each tagged on entry with its line and burst. Beats are issued ahead of the head and
  // squashed back when the head fails, so they merge in order.
  logic [1:0]   wb_count;
  logic         wb_head;
  logic [1:0]   wb_issued;
  logic [511:0]      wb0_data, wb1_data;
  logic [63:0]       wb0_strb, wb1_strb;
  logic [39:0]       wb0_line, wb1_line;
  logic [4:0]        wb0_seq, wb1_seq;
  logic              wb0_last, wb1_last;
  logic              wb0_normal, wb1_normal;   // beat writes bytes of a legal burst
  logic [1:0]        wb_normal;
  logic              w_tag_normal;
  logic [1:0][511:0] wb_data;
  logic [1:0][63:0]  wb_strb;
  logic [1:0][39:0]  wb_line;
  logic [1:0][4:0]   wb_seq;
  logic [1:0]        wb_last;
  logic [39:0]       w_tag_line;
  logic              w_tag_last;
  logic         wb_tail;
  logic         w_skip;
  logic         w_leave;
  logic [1:0]   wb_count_next;
  logic         wi_index;
  logic         w_context_next;
  logic [1:0]   wb_clock_enable;
  logic [1:0]   wb_clock;

  assign wb_tail = wb_head ^ wb_count[0];
  assign wi_index = wb_head ^ wb_issued[0];
  assign w_skip = wb_count != 2'd0 && wb_issued == 2'd0 && !wb_normal[wb_head];
  assign w_leave = w_pop || w_skip;
  assign wb_count_next = wb_count + {1'b0, w_accept} - {1'b0, w_leave};
  assign w_context_next = aw_count_next != 2'd0;
  assign w_tag_line = {aw_line[aw_rd_ptr][39:6], aw_line[aw_rd_ptr][5:0] + w_beat_count[5:0]};
  assign wb_data = {wb1_data, wb0_data};
  assign wb_strb = {wb1_strb, wb0_strb};
  assign wb_line = {wb1_line, wb0_line};
  assign wb_seq = {wb1_seq, wb0_seq};
  assign wb_last = {wb1_last, wb0_last};
  assign wb_normal = {wb1_normal, wb0_normal};
  assign w_tag_normal = !aw_bad[aw_rd_ptr] && axi_wstrb != 64'd0;
  assign w_tag_last = w_beat_count == aw_len[aw_rd_ptr];

  assign wi_valid = wb_count > wb_issued && wb_normal[wi_index];
  assign wi_line = wb_line[wi_index];
  assign wh_data = wb_data[wb_head];
  assign wh_strb = wb_strb[wb_head];
  assign wh_seq = wb_seq[wb_head];
  assign w_beat_taken = w_accept && !aw_bad[aw_rd_ptr];
  // A beat taken goes to the tail's place, and the tail then moves on, so the place behind the tail
  // holds the strobe flag of the beat counted in this cycle.
  assign w_beat_strobed = wb_normal[!wb_tail];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_count <= 2'd0;
      wb_head <= 1'b0;
      wb_issued <= 2'd0;
      w_ready_q <= 1'b0;
    end else begin
      wb_count <= wb_count_next;
      if (w_leave) begin
        wb_head <= !wb_head;
      end
      if (w_squash) begin
        wb_issued <= 2'd0;
      end else begin
        wb_issued <= wb_issued + {1'b0, w_issue} - {1'b0, w_pop};
      end
      w_ready_q <= port_enable && wb_count_next < 2'd2 && w_context_next;
    end
  end

  // Each place has its own clock gate, so each is written in its own block.
  for (genvar i = 0; i < 2; i++) begin : g_wgate
    assign wb_clock_enable[i] = w_accept && wb_tail == i[0];

    dca_clock_gate u_cg_wdata (
      .clk         (clk),
      .enable      (wb_clock_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (wb_clock[i])
    );
  end

  always_ff @(posedge wb_clock[0]) begin
    wb0_data <= axi_wdata;
    wb0_strb <= axi_wstrb;
    wb0_line <= w_tag_line;
    wb0_seq <= aw_seq[aw_rd_ptr];
    wb0_last <= w_tag_last;
    wb0_normal <= w_tag_normal;
  end

  always_ff @(posedge wb_clock[1]) begin
    wb1_data <= axi_wdata;
    wb1_strb <= axi_wstrb;
    wb1_line <= w_tag_line;
    wb1_seq <= aw_seq[aw_rd_ptr];
    wb1_last <= w_tag_last;
    wb1_normal <= w_tag_normal;
  end

  assign axi_wready = w_ready_q;

  // WRITE RESPONSE
  logic [5:0]  b_id_q;
  logic [1:0]  b_resp_q;
  logic [3:0]  bq_head_index;

  assign bq_head_index = bq_head[3:0];
  assign bq_count_next = bq_tail - bq_head + {4'd0, aw_accept} - {4'd0, b_release};
  assign b_release = bq_valid[bq_head_index] && bq_complete[bq_head_index] && !b_head_held
                     && (!b_valid_q || axi_bready);
  assign b_head_seq = bq_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bq_head <= 5'd0;
      bq_tail <= 5'd0;
      bq_valid <= 16'd0;
      b_valid_q <= 1'b0;
    end else begin
      if (aw_accept) begin
        bq_tail <= bq_tail + 5'd1;
      end
      if (b_release) begin
        bq_head <= bq_head + 5'd1;
      end
      for (int i = 0; i < 16; i++) begin
        if (aw_taken && bq_fill_index == i[3:0]) begin
          bq_valid[i] <= 1'b1;
        end else if (b_release && bq_head_index == i[3:0]) begin
          bq_valid[i] <= 1'b0;
        end
      end
      if (b_release) begin
        b_valid_q <= 1'b1;
      end else if (axi_bready) begin
        b_valid_q <= 1'b0;
      end
    end
  end

  // A response slot is filled from the address buffer one cycle after the AW handshake, which keeps
  // the AW inputs off the slot decode. No beat of that burst can leave the buffer before then.
  logic [3:0] bq_fill_index;

  assign bq_fill_index = aw_seq[aw_taken_ptr][3:0];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (aw_taken && bq_fill_index == i[3:0]) begin
        bq_id[i] <= aw_id[aw_taken_ptr];
        bq_bad[i] <= aw_bad[aw_taken_ptr];
        bq_err[i] <= 1'b0;
        bq_complete[i] <= 1'b0;
      end else begin
        if (w_leave && wb_last[wb_head] && wb_seq[wb_head][3:0] == i[3:0]) begin
          bq_complete[i] <= 1'b1;
        end
        if (b_err_bursts[i]) begin
          bq_err[i] <= 1'b1;
        end
      end
    end
    if (b_release) begin
      b_id_q <= bq_id[bq_head_index];
      b_resp_q <= (bq_bad[bq_head_index] || bq_err[bq_head_index]) ? AXI_SLVERR : AXI_OKAY;
    end
  end

  assign axi_bvalid = b_valid_q;
  assign axi_bid = b_id_q;
  assign axi_bresp = b_resp_q;

  // READ DATA
  // The R register and two skid places behind it. A beat is pushed only while a place is free without
  // counting on the drain, so axi_rready stays a short path.
  logic [2:0]   rq_valid;
  logic [5:0]   rq_id [3];
  logic [511:0] rq_data0, rq_data1, rq_data2;
  logic [1:0]   rq_resp [3];
  logic         rq_last [3];
  logic         r_drain;
  logic [2:0]   rq_shifted;
  logic [2:0]   rq_load;
  logic [2:0]   rq_from_push;
  logic [2:0]   rq_push_place;   // where a push would go, without the push itself
  logic [2:0]   rq_clock;

  assign r_drain = rq_valid[0] && axi_rready;
  assign r_room = !rq_valid[2];
  assign rq_shifted = r_drain ? {1'b0, rq_valid[2:1]} : rq_valid;

  // The data selects use the place a push would take, because r_push follows the bank status late in
  // the cycle. A place that loads without a push always takes the shifted word, so the result is the same.
  assign rq_push_place[0] = !rq_shifted[0];
  assign rq_push_place[1] = rq_shifted[0] && !rq_shifted[1];
  assign rq_push_place[2] = rq_shifted[0] && rq_shifted[1];

  always_comb begin
    rq_from_push = r_push ? rq_push_place : 3'd0;
    rq_load[0] = rq_from_push[0] || (r_drain && rq_valid[1]);
    rq_load[1] = rq_from_push[1] || (r_drain && rq_valid[2]);
    rq_load[2] = rq_from_push[2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid <= 3'd0;
    end else begin
      rq_valid <= rq_shifted | rq_from_push;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_rdata
    dca_clock_gate u_cg_rdata (
      .clk         (clk),
      .enable      (rq_load[i]),
      .test_enable (scan_en),
      .gated_clk   (rq_clock[i])
    );
  end

  always_ff @(posedge rq_clock[0]) begin
    rq_data0 <= rq_push_place[0] ? r_push_data : rq_data1;
  end

  always_ff @(posedge rq_clock[1]) begin
    rq_data1 <= rq_push_place[1] ? r_push_data : rq_data2;
  end

  always_ff @(posedge rq_clock[2]) begin
    rq_data2 <= r_push_data;
  end

  always_ff @(posedge clk) begin
    if (rq_load[0]) begin
      rq_id[0] <= rq_push_place[0] ? r_push_id : rq_id[1];
      rq_resp[0] <= rq_push_place[0] ? r_push_resp : rq_resp[1];
      rq_last[0] <= rq_push_place[0] ? r_push_last : rq_last[1];
    end
    if (rq_load[1]) begin
      rq_id[1] <= rq_push_place[1] ? r_push_id : rq_id[2];
      rq_resp[1] <= rq_push_place[1] ? r_push_resp : rq_resp[2];
      rq_last[1] <= rq_push_place[1] ? r_push_last : rq_last[2];
    end
    if (rq_load[2]) begin
      rq_id[2] <= r_push_id;
      rq_resp[2] <= r_push_resp;
      rq_last[2] <= r_push_last;
    end
  end

  assign axi_rvalid = rq_valid[0];
  assign axi_rid = rq_id[0];
  assign axi_rdata = rq_data0;
  assign axi_rresp = rq_resp[0];
  assign axi_rlast = rq_last[0];

endmodule
