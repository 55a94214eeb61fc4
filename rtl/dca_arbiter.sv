// Issue arbiter for one NIC-lane and one host-lane operation a cycle, never two to one bank.
module dca_arbiter
  import dca_pkg::*;
  import dca_top_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // READ ADDRESS HEAD
  input  logic        ar_valid,
  input  logic [39:0] ar_line,
  input  logic        ar_bad,
  input  logic        ar_delayed,
  input  logic        ar_queued,        // its ID has reads in the replay queue
  input  logic        ar_id_in_flight,  // a fresh read of its ID is still in the pipeline
  input  logic        ar_next_waiting,  // a read waits behind the head
  input  logic [4:0]  queue_free,
  input  logic [2:0]  fresh_in_flight,
  output logic        ar_issue,
  output logic        ar_park,
  output logic        ar_yield,

  // REPLAY QUEUE
  input  logic        rq_valid,
  input  logic [2:0]  rq_kind,
  input  logic [39:0] rq_line,
  output logic        rq_issue,
  output logic [3:0]  credit_ok,

  // WRITE BEATS
  input  logic        wi_valid,
  input  logic        w_hold,
  output logic        w_issue,

  // HOST CANDIDATES
  input  logic        hrsp_valid,
  input  logic [2:0]  hrsp_class,
  input  logic [1:0]  hrsp_bank,
  input  logic        snp_valid,
  input  logic        snp_legal,
  input  logic        snp_after_rsp,
  input  logic        hrsp_present,     // response register full, class known or not
  input  logic [1:0]  snp_bank,
  input  logic        hdata_valid,
  input  logic [2:0]  hdata_class,
  input  logic [1:0]  hdata_bank,
  input  logic        eop_valid,
  input  logic [3:0]  eop_kind,
  input  logic [1:0]  eop_bank,
  input  logic        eop_error,
  input  logic        eop_credit,
  output logic        hrsp_issue,
  output logic        snp_issue,
  output logic        hdata_issue,
  output logic        eop_issue,

  // RESOURCES
  input  logic        rsp_free,
  input  logic        ddata_busy,
  input  logic        data_op_in_flight,
  input  logic        merge_write_taken,  // a FILL_GOI loads the merge write register two cycles from now
  input  logic [3:0]  tagbuf_free,
  input  logic        nic_refund,
  input  logic [1:0]  nic_refund_bank,
  input  logic        host_refund,
  input  logic [1:0]  host_refund_bank,

  // ISSUED OPERATIONS
  output logic        nic_valid,
  output logic [2:0]  nic_kind,
  output logic        nic_fresh,
  output logic        host_valid,
  output logic [3:0]  host_kind,
  output logic [1:0]  host_bank
);

  // TAG WRITE BUFFER CREDITS
  logic [2:0] credit [4];
  logic [3:0] nic_spend, host_spend;

  for (genvar b = 0; b < 4; b++) begin : g_credit
    // Both lanes never spend on one bank in one cycle, because both would use that bank.
    assign credit_ok[b] = credit[b] != 3'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[b] <= 3'd4;
      end else begin
        credit[b] <= credit[b] - {2'd0, nic_spend[b]} - {2'd0, host_spend[b]} + {2'd0, tagbuf_free[b]}
                     + {2'd0, nic_refund && nic_refund_bank == b[1:0]}
                     + {2'd0, host_refund && host_refund_bank == b[1:0]};
      end
    end
  end

  // NIC CANDIDATES
  logic       fresh_ok, park_ok;
  logic       fresh_room;
  logic [2:0] fresh_kind;
  logic       replay_ok, write_ok;
  logic       prefer_write;
  logic       steal;
  logic       take_fresh, take_replay, take_write;
  logic [2:0] n_kind;
  logic [1:0] n_bank;
  logic       n_uses_bank;

  // A fresh read keeps a slot spare for a park, unless it has already waited. A head that cannot park
  // because reads of its ID are still in flight goes in as a fresh read when a read waits behind it,
  // and the response stage drops it behind them.
  assign fresh_room = queue_free > {2'd0, fresh_in_flight} + {4'd0, !ar_delayed};
  assign fresh_ok = ar_valid && (!ar_queued || (ar_id_in_flight && ar_next_waiting)) && fresh_room;
  assign park_ok = ar_valid && ar_queued && !ar_id_in_flight && queue_free > {2'd0, fresh_in_flight};
  assign fresh_kind = ar_bad ? NOP_ERR : NOP_READ;
  assign replay_ok = rq_valid && (rq_kind != NOP_ALLOC || credit[bank_of(rq_line)] != 3'd0);
  assign write_ok = wi_valid && !w_hold && !merge_write_taken;

  // Replays and write beats take the lane from a fresh beat only when that beat has not waited yet.
  assign steal = (replay_ok || write_ok) && !(fresh_ok && ar_delayed);

  always_comb begin
    take_fresh = 1'b0;
    take_replay = 1'b0;
    take_write = 1'b0;
    if (steal) begin
      if (write_ok && (prefer_write || !replay_ok)) begin
        take_write = 1'b1;
      end else begin
        take_replay = 1'b1;
      end
    end else if (fresh_ok) begin
      take_fresh = 1'b1;
    end
  end

  always_comb begin
    n_kind = NOP_NONE;
    n_bank = bank_of(ar_line);
    if (take_fresh) begin
      n_kind = fresh_kind;
    end else if (take_replay) begin
      n_kind = rq_kind;
      n_bank = bank_of(rq_line);
    end else if (take_write) begin
      n_kind = NOP_WBEAT;
    end
  end

  assign n_uses_bank = n_kind == NOP_READ || n_kind == NOP_ALLOC;

  // HOST CANDIDATES
  logic       data_free;
  logic       c_rsp, c_snoop, c_data, c_eop;
  logic [3:0] rsp_kind, data_kind;
  logic       host_pick_valid;
  logic [3:0] host_pick_kind;
  logic [1:0] host_pick_bank;
  logic       starved;
  logic [1:0] starved_bank;
  logic       host_waiting;
  logic [1:0] host_wait;

  assign data_free = !ddata_busy && !data_op_in_flight;

  always_comb begin
    case (hrsp_class)
      CLS_FILL_GO: rsp_kind = HOP_FILL_GO;
      CLS_VPULL:   rsp_kind = HOP_VPULL;
      CLS_VDROP:   rsp_kind = HOP_VDROP;
      default:     rsp_kind = HOP_TABLE;
    endcase
    data_kind = hdata_class == CLS_OWNDATA ? HOP_OWNDATA : HOP_FILL_DATA;
  end

  assign c_rsp = hrsp_valid && hrsp_class != CLS_UNEXPECTED
                 && (rsp_kind != HOP_FILL_GO || credit[hrsp_bank] != 3'd0)
                 && (rsp_kind != HOP_VPULL || data_free);
  assign c_snoop = snp_valid && snp_legal && !(hrsp_present && snp_after_rsp) && rsp_free
                   && credit[snp_bank] != 3'd0;
  assign c_data = hdata_valid && hdata_class != CLS_UNEXPECTED && hdata_class != CLS_DISCARD
                  && !(data_kind == HOP_OWNDATA && merge_write_taken);
  assign c_eop = eop_valid
                 && (!eop_credit || credit[eop_bank] != 3'd0)
                 && (eop_kind != HOP_MPULL || data_free)
                 && (eop_kind != HOP_FWD || (data_free && rsp_free));

  logic host_pick_credit;

  always_comb begin
    host_pick_valid = 1'b1;
    host_pick_kind = HOP_NONE;
    host_pick_bank = 2'd0;
    host_pick_credit = 1'b0;
    if (c_rsp) begin
      host_pick_kind = rsp_kind;
      host_pick_bank = hrsp_bank;
      host_pick_credit = rsp_kind == HOP_FILL_GO;
    end else if (c_snoop) begin
      host_pick_kind = HOP_SNOOP;
      host_pick_bank = snp_bank;
      host_pick_credit = 1'b1;
    end else if (c_data) begin
      host_pick_kind = data_kind;
      host_pick_bank = hdata_bank;
    end else if (c_eop) begin
      host_pick_kind = eop_kind;
      host_pick_bank = eop_bank;
      host_pick_credit = eop_credit;
    end else begin
      host_pick_valid = 1'b0;
    end
  end

  // A host operation held only by a missing credit asks for a bubble on its bank.
  always_comb begin
    starved = 1'b0;
    starved_bank = 2'd0;
    if (hrsp_valid && hrsp_class == CLS_FILL_GO && credit[hrsp_bank] == 3'd0) begin
      starved = 1'b1;
      starved_bank = hrsp_bank;
    end else if (snp_valid && snp_legal && credit[snp_bank] == 3'd0) begin
      starved = 1'b1;
      starved_bank = snp_bank;
    end else if (eop_valid && eop_credit && credit[eop_bank] == 3'd0) begin
      starved = 1'b1;
      starved_bank = eop_bank;
    end
  end

  assign host_waiting = hrsp_valid || (snp_valid && snp_legal) || hdata_valid || eop_valid;

  // LANE CONFLICTS
  logic h_uses_bank, h_returns_data;
  logic conflict;
  logic nic_may_wait;
  logic host_wins;
  logic bubble;

  assign h_uses_bank = host_pick_kind inside {HOP_SNOOP, HOP_FILL_DATA, HOP_FILL_GO, HOP_FILL_GOI,
                                              HOP_VPULL, HOP_VDROP, HOP_INVAL};
  assign h_returns_data = host_pick_kind == HOP_VPULL || (host_pick_kind == HOP_FILL_GOI && !eop_error);
  assign conflict = host_pick_valid
                    && ((h_uses_bank && n_uses_bank && host_pick_bank == n_bank)
                        || (h_returns_data && n_kind == NOP_READ && host_pick_bank[1] == n_bank[1])
                        || ((host_pick_kind == HOP_MPULL || host_pick_kind == HOP_FWD) && n_kind == NOP_MREAD)
                        || (host_pick_kind == HOP_OWNDATA && n_kind == NOP_WBEAT));
  assign nic_may_wait = !(take_fresh && ar_delayed);
  assign host_wins = host_wait == 2'd2 && nic_may_wait;
  assign bubble = !host_pick_valid && starved && n_uses_bank && starved_bank == n_bank
                  && host_wait == 2'd2 && nic_may_wait;

  always_comb begin
    nic_valid = n_kind != NOP_NONE;
    nic_kind = n_kind;
    host_valid = host_pick_valid;
    host_kind = host_pick_kind;
    host_bank = host_pick_bank;
    if (conflict) begin
      if (host_wins) begin
        nic_valid = 1'b0;
      end else begin
        host_valid = 1'b0;
      end
    end
    if (bubble) begin
      nic_valid = 1'b0;
      host_valid = 1'b1;
      host_kind = HOP_BUBBLE;
      host_bank = starved_bank;
    end
  end

  assign nic_fresh = take_fresh;
  assign ar_issue = nic_valid && take_fresh;
  assign ar_park = park_ok;
  assign ar_yield = take_fresh && !nic_valid;
  assign rq_issue = nic_valid && take_replay;
  assign w_issue = nic_valid && take_write;

  assign hrsp_issue = host_valid && !bubble && c_rsp;
  assign snp_issue = host_valid && !bubble && !c_rsp && c_snoop;
  assign hdata_issue = host_valid && !bubble && !c_rsp && !c_snoop && c_data;
  assign eop_issue = host_valid && !bubble && !c_rsp && !c_snoop && !c_data && c_eop;

  for (genvar b = 0; b < 4; b++) begin : g_spend
    assign nic_spend[b] = nic_valid && nic_kind == NOP_ALLOC && n_bank == b[1:0];
    assign host_spend[b] = host_valid && !bubble && host_pick_credit && host_bank == b[1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_wait <= 2'd0;
      prefer_write <= 1'b0;
    end else begin
      // Only cycles lost to the NIC lane count, not waits for a credit or a response place.
      if (host_valid || !host_waiting) begin
        host_wait <= 2'd0;
      end else if (host_wait != 2'd2 && (conflict || starved)) begin
        host_wait <= host_wait + 2'd1;
      end
      if (take_replay && nic_valid) begin
        prefer_write <= 1'b1;
      end else if (take_write && nic_valid) begin
        prefer_write <= 1'b0;
      end
    end
  end

endmodule
