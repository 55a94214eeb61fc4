// Pending-request table with its line addresses in flops, the match of both lanes and the entry state machines.
module dca_prt
  import dca_pkg::*;
  import dca_top_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  close_timer,

  // MATCH AT THE TABLE STAGE
  input  logic         nic_prt_valid,
  input  logic [39:0]  nic_prt_line,
  input  logic         host_prt_valid,
  input  logic [39:0]  host_prt_line,

  // NIC LANE AT THE CROSSBAR STAGE
  input  logic         nic_xbr_valid,
  input  logic [2:0]   nic_xbr_kind,
  input  logic [39:0]  nic_xbr_line,
  input  logic [63:0]  nic_xbr_strb,
  input  logic [4:0]   nic_xbr_seq,
  output logic         nic_conflict,
  output logic         nic_kill,
  output logic [1:0]   nic_code,
  output logic [4:0]   nic_entry,
  output logic         nic_wbeat_ok,
  output logic         nic_wbeat_first,

  // HOST LANE AT THE CROSSBAR STAGE
  input  logic         host_xbr_valid,
  input  logic [3:0]   host_xbr_kind,
  input  logic [2:0]   host_xbr_snoop,
  input  logic [11:0]  host_xbr_uqid,
  input  logic [4:0]   host_xbr_entry,
  input  logic         host_xbr_full,     // valid word read in the previous cycle is all ones
  output logic         host_kill,
  output logic         host_match,
  output logic [4:0]   host_match_entry,

  // BYTE-VALID WORD CHECK OF OPEN ENTRIES
  output logic         mask_read,
  output logic [4:0]   mask_read_entry,
  input  logic         mask_port_busy,    // the host lane reads the valid word in this cycle

  // H2D MESSAGES AT THE ARBITER
  input  logic [3:0]   hrsp_opcode,
  input  logic [3:0]   hrsp_state,
  input  logic [5:0]   hrsp_cqid,
  input  logic [11:0]  hrsp_uqid,
  input  logic         hrsp_stays,        // the response register keeps its message into the next cycle
  input  logic         hdata_stays,
  output logic         hrsp_known,        // the class below belongs to the message in the register
  output logic [2:0]   hrsp_class,
  output logic [1:0]   hrsp_bank,
  output logic         hrsp_slot,
  output logic [1:0]   hrsp_fill_state,
  input  logic         hrsp_consume,
  input  logic [5:0]   hdata_cqid,
  output logic         hdata_known,
  output logic [2:0]   hdata_class,
  output logic [1:0]   hdata_bank,
  output logic         hdata_slot,
  input  logic         hdata_consume,

  // OPERATIONS STARTED BY ENTRIES
  output logic         eop_valid,
  output logic [3:0]   eop_kind,
  output logic [4:0]   eop_entry,
  output logic [1:0]   eop_bank,
  output logic         eop_slot,
  output logic [39:0]  eop_line,
  output logic         eop_error,
  output logic [11:0]  eop_uqid,
  output logic [2:0]   eop_snoop,
  output logic         eop_bogus,
  output logic         eop_credit,        // operation writes a tag word
  input  logic         eop_issue,

  // BANK RESPONSES
  input  logic         alloc_rsp,
  input  logic [4:0]   alloc_rsp_entry,
  input  logic [3:0]   alloc_rsp_status,
  input  logic         alloc_rsp_slot,
  input  logic [1:0]   alloc_rsp_bank,
  input  logic         alloc_rsp_victim_slot,
  input  logic [39:0]  alloc_rsp_victim_line,
  input  logic [39:0]  alloc_rsp_line,
  input  logic         inval_rsp,
  input  logic [ENTRIES-1:0] inval_rsp_select,  // one-hot entry
  input  logic [3:0]   inval_rsp_status,
  input  logic         goi_rsp,
  input  logic [ENTRIES-1:0] goi_rsp_select,
  input  logic         fill_hit,
  input  logic [ENTRIES-1:0] fill_hit_select,
  input  logic [3:0]   install,
  input  logic [3:0]   install_slot,
  input  logic         waiter_done,
  input  logic [4:0]   waiter_done_entry,

  // D2H HANDSHAKES
  input  logic         drsp_done,
  input  logic [31:0]  drsp_done_select,  // one-hot entry
  input  logic         ddata_done,
  input  logic [31:0]  ddata_done_select,

  // D2H REQUEST
  input  logic         dreq_free,
  output logic         dreq_load,
  output logic [4:0]   dreq_opcode,
  output logic [5:0]   dreq_cqid,
  output logic [39:0]  dreq_addr,

  // WRITE RESPONSE ORDER
  input  logic [4:0]   b_head_seq,
  output logic         b_head_held,
  output logic [15:0]  b_err_bursts,      // bursts answered SLVERR, by sequence number

  // EVENTS TO THE REPLAY QUEUE, ONE CYCLE LATE
  output logic [31:0]  entry_freed,
  output logic [31:0]  entry_ready,
  output logic [31:0]  entry_error,
  output logic         any_freed,
  output logic         victim_freed      // a victim slot was freed in the previous cycle
);

  // ENTRY STATES
  localparam logic [3:0] R_ALLOC     = 4'd0;
  localparam logic [3:0] R_REQ       = 4'd1;
  localparam logic [3:0] R_WAIT      = 4'd2;
  localparam logic [3:0] R_GOI       = 4'd3;
  localparam logic [3:0] R_GOI_WAIT  = 4'd4;
  localparam logic [3:0] R_READY     = 4'd5;
  localparam logic [3:0] R_VICTIM    = 4'd6;   // allocated while its line waits in a victim slot
  localparam logic [3:0] W_MERGE     = 4'd0;
  localparam logic [3:0] W_INVAL     = 4'd1;
  localparam logic [3:0] W_INVAL_RSP = 4'd2;
  localparam logic [3:0] W_OWN_REQ   = 4'd3;
  localparam logic [3:0] W_OWN_WAIT  = 4'd4;
  localparam logic [3:0] W_EVICT_REQ = 4'd5;
  localparam logic [3:0] W_EVICT     = 4'd6;
  localparam logic [3:0] W_PULL      = 4'd7;
  localparam logic [3:0] W_PULL_DATA = 4'd8;

  // ENTRY FIELDS
  logic [ENTRIES-1:0] e_valid;
  logic [ENTRIES-1:0] e_write;
  logic [39:0]        e_line [ENTRIES];
  logic [3:0]         e_state [ENTRIES];
  logic [ENTRIES-1:0] e_slot;          // fill slot
  logic [ENTRIES-1:0] e_got_go;
  logic [ENTRIES-1:0] e_go_i;
  logic [ENTRIES-1:0] e_err;
  logic [ENTRIES-1:0] e_got_data;
  logic [ENTRIES-1:0] e_goi;           // fill turned into GO-I by a snoop
  logic [ENTRIES-1:0] e_full;
  logic [ENTRIES-1:0] e_lost;          // line forwarded to a snoop after DirtyEvict
  logic [ENTRIES-1:0] e_victim_wait;   // invalidation found the line in a victim slot
  logic [ENTRIES-1:0] e_victim_seen;   // a victim slot freed since the invalidation issued
  logic [5:0]         e_waiters [ENTRIES];
  logic [15:0]        e_bursts [ENTRIES];  // bursts with a beat in the entry, by sequence number
  logic [15:0]        e_deadline [ENTRIES];
  logic [ENTRIES-1:0] e_timed;
  logic [ENTRIES-1:0] e_snp;           // parked snoop
  logic [2:0]         e_snp_op [ENTRIES];
  logic [11:0]        e_uqid [ENTRIES];
  logic [1:0]         e_fwd_pending [ENTRIES];

  logic [1:0] e_bank [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_bank
    assign e_bank[i] = bank_of(e_line[i]);
  end

  // VICTIM SLOT STATE
  // 0 free, 1 CleanEvict to send, 2 CleanEvict sent
  logic [1:0]  v_state [8];
  logic [39:0] v_line [8];

  // TIME BASE FOR THE CLOSE TIMER
  logic [15:0] now;

  logic [15:0] deadline_next;      // deadline of an entry allocated in this cycle
  logic [ENTRIES-1:0] e_expired;   // deadline reached in the previous cycle

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= 16'd0;
    end else begin
      now <= now + 16'd1;
    end
  end

  // The deadline adder and the compares each take a cycle of their own, so an entry closes one cycle
  // after its deadline.
  always_ff @(posedge clk) begin
    deadline_next <= now + close_timer + 16'd1;
    for (int i = 0; i < ENTRIES; i++) begin
      e_expired[i] <= e_timed[i] && e_deadline[i] == now && !ev_alloc[i];
    end
  end

  // SAME-ADDRESS MATCH
  // The compare of both lanes against every entry takes the whole table stage, so its result is registered.
  logic [ENTRIES-1:0] nic_match_q, host_match_q;
  logic               nic_same_q;
  logic               nic_victim_q;    // line waits in a victim slot for its CleanEvict
  logic               victim_match;
  logic               alloc_prev;
  logic [ENTRIES-1:0] alloc_prev_select;   // entry allocated by the previous operation, one-hot
  logic               alloc_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nic_match_q <= '0;
      host_match_q <= '0;
      nic_same_q <= 1'b0;
      alloc_prev <= 1'b0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        nic_match_q[i] <= nic_prt_valid && e_valid[i] && e_line[i] == nic_prt_line;
        host_match_q[i] <= host_prt_valid && e_valid[i] && e_line[i] == host_prt_line;
      end
      nic_same_q <= nic_prt_valid && nic_xbr_valid && nic_prt_line == nic_xbr_line;
      nic_victim_q <= nic_prt_valid && victim_match;
      alloc_prev <= alloc_now;
    end
  end

  always_ff @(posedge clk) begin
    alloc_prev_select <= free_first;
  end

  // A read may not allocate a line whose CleanEvict is still outstanding, so it retries until the
  // victim slot frees.
  always_comb begin
    victim_match = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (v_state[i] != 2'd0 && v_line[i] == nic_prt_line) begin
        victim_match = 1'b1;
      end
    end
  end

  // NIC LANE DECISION
  // An entry allocated by the previous operation is not in the registered match, so a compare of the
  // two line addresses stands in for it. A line has at most one entry, so the hit vector is one-hot
  // and the entry's fields are taken by AND-OR, without an encoded index.
  logic [ENTRIES-1:0] nic_hits;
  logic               nic_any;
  logic [4:0]         nic_index;
  logic [ENTRIES-1:0] free_vector;
  logic [ENTRIES-1:0] free_first;
  logic               free_one, free_two;
  logic [4:0]         free_index;
  logic [ENTRIES-1:0] entry_merge;
  logic [ENTRIES-1:0] entry_joinable;
  logic [ENTRIES-1:0] entry_parks;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_lane
    assign entry_merge[i] = e_write[i] && e_state[i] == W_MERGE;
    // A read never joins a fill whose GO-I or GO-Err is in, since a host write may already follow
    // that GO; it waits for the entry to retire and looks up again.
    assign entry_joinable[i] = !e_write[i] && !e_goi[i] && !(e_got_go[i] && (e_go_i[i] || e_err[i]))
        && e_state[i] != R_READY;
    assign entry_parks[i] = e_write[i] && !e_err[i]
                            && ((e_state[i] == W_OWN_WAIT && e_got_go[i])
                                || e_state[i] == W_EVICT_REQ
                                || (e_state[i] == W_EVICT && !e_lost[i]));
  end

  always_comb begin
    nic_hits = nic_match_q & e_valid;
    if (nic_same_q && alloc_prev) begin
      nic_hits = nic_hits | alloc_prev_select;
    end
    nic_any = |nic_hits;
    nic_index = 5'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (nic_hits[i]) begin
        nic_index = nic_index | i[4:0];
      end
    end
  end

  assign free_first = free_vector & (~free_vector + ENTRIES'(1));

  always_comb begin
    free_vector = ~e_valid;
    free_one = 1'b0;
    free_two = 1'b0;
    free_index = 5'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (free_vector[i]) begin
        free_two = free_one;
        free_one = 1'b1;
        free_index = i[4:0];
      end
    end
  end

  logic       n_write, n_merge, n_joinable;
  logic       n_read_op, n_alloc_op, n_wbeat_op;
  logic       strb_full;
  logic       alloc_read, alloc_write;
  logic       nic_close;
  logic       nic_join;

  assign n_write = |(nic_hits & e_write);
  assign n_merge = |(nic_hits & entry_merge);
  assign n_joinable = |(nic_hits & entry_joinable);
  assign n_read_op = nic_xbr_valid && nic_xbr_kind == NOP_READ;
  assign n_alloc_op = nic_xbr_valid && nic_xbr_kind == NOP_ALLOC;
  assign n_wbeat_op = nic_xbr_valid && nic_xbr_kind == NOP_WBEAT;
  assign strb_full = &nic_xbr_strb;

  always_comb begin
    nic_conflict = nic_any;
    nic_kill = 1'b0;
    nic_code = XRES_RETRY;
    nic_entry = nic_index;
    nic_wbeat_ok = 1'b0;
    nic_wbeat_first = 1'b0;
    alloc_read = 1'b0;
    alloc_write = 1'b0;
    nic_close = 1'b0;
    nic_join = 1'b0;
    if (n_read_op && nic_any && n_merge) begin
      nic_close = 1'b1;
    end
    if (n_alloc_op) begin
      if (nic_any) begin
        nic_kill = 1'b1;
        nic_code = n_joinable ? XRES_JOIN : XRES_PARK;
        nic_join = n_joinable;
        nic_close = n_merge;
      end else if (nic_victim_q) begin
        nic_kill = 1'b1;
        nic_code = victim_freed ? XRES_RETRY : XRES_VICTIM;
      end else if (free_one) begin
        nic_code = XRES_JOIN;
        nic_entry = free_index;
        alloc_read = 1'b1;
      end else begin
        nic_kill = 1'b1;
        nic_code = XRES_RETRY;
      end
    end
    if (n_wbeat_op) begin
      if (nic_any) begin
        nic_wbeat_ok = n_merge;
        nic_close = n_merge && strb_full;
      end else if (free_two && !nic_victim_q) begin
        nic_wbeat_ok = 1'b1;
        nic_wbeat_first = 1'b1;
        nic_entry = free_index;
        alloc_write = 1'b1;
      end
    end
  end

  assign alloc_now = alloc_read || alloc_write;

  // HOST LANE DECISION
  // A snoop that finds the line modified in an entry, or granted but without its data yet, is parked
  // in the entry and answered later by a forward, off the snoop path.
  logic [ENTRIES-1:0] host_hits;
  logic [4:0]         host_index;
  logic               h_snoop_op;
  logic               h_write;
  logic               h_park;
  logic               h_close;

  always_comb begin
    host_hits = host_match_q & e_valid;
    host_index = 5'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (host_hits[i]) begin
        host_index = host_index | i[4:0];
      end
    end
  end

  assign h_snoop_op = host_xbr_valid && host_xbr_kind == HOP_SNOOP;
  assign h_write = |(host_hits & e_write);
  assign h_close = h_snoop_op && |(host_hits & entry_merge);
  assign h_park = h_snoop_op && |(host_hits & entry_parks);
  assign host_kill = h_park;
  assign host_match = h_snoop_op && (|host_hits) && !h_write;
  assign host_match_entry = host_index;

  // H2D RESPONSE CLASS
  logic [4:0] r_index;
  logic       r_in_table;
  logic       r_victim;
  logic [2:0] r_victim_index;
  logic       r_go_fill, r_go_own, r_pull_entry;
  logic       r_state_se, r_state_i, r_state_err;

  assign r_index = hrsp_cqid[4:0];
  assign r_in_table = hrsp_cqid < 6'(ENTRIES) && e_valid[r_index];
  assign r_victim = hrsp_cqid[5:3] == 3'b100;
  assign r_victim_index = hrsp_cqid[2:0];
  assign r_state_se = hrsp_state == GO_S || hrsp_state == GO_E;
  assign r_state_i = hrsp_state == GO_I;
  assign r_state_err = hrsp_state == GO_ERR;
  assign r_go_fill = hrsp_opcode == H2D_GO && r_in_table && !e_write[r_index]
                     && e_state[r_index] == R_WAIT && !e_got_go[r_index];
  assign r_go_own = hrsp_opcode == H2D_GO && r_in_table && e_write[r_index]
                    && e_state[r_index] == W_OWN_WAIT && !e_got_go[r_index];
  assign r_pull_entry = hrsp_opcode == H2D_GO_WRITEPULL && r_in_table && e_write[r_index]
                        && e_state[r_index] == W_EVICT;

  // The class is registered and used one cycle later. An entry that waits for a message does not change
  // state before the message is taken, so the class stays true while the message stays.
  logic [2:0] hrsp_class_now;

  always_comb begin
    hrsp_class_now = CLS_UNEXPECTED;
    if (r_go_fill && r_state_se) begin
      hrsp_class_now = CLS_FILL_GO;
    end else if (r_go_fill && (r_state_i || r_state_err)) begin
      hrsp_class_now = CLS_TABLE;
    end else if (r_go_own && (hrsp_state == GO_E || hrsp_state == GO_M || r_state_err)) begin
      hrsp_class_now = CLS_TABLE;
    end else if (r_pull_entry) begin
      hrsp_class_now = CLS_TABLE;
    end else if (r_victim && v_state[r_victim_index] == 2'd2 && hrsp_opcode == H2D_GO_WRITEPULL) begin
      hrsp_class_now = CLS_VPULL;
    end else if (r_victim && v_state[r_victim_index] == 2'd2 && hrsp_opcode == H2D_GO_WRITEPULL_DROP) begin
      hrsp_class_now = CLS_VDROP;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hrsp_known <= 1'b0;
    end else begin
      hrsp_known <= hrsp_stays;
    end
  end

  always_ff @(posedge clk) begin
    hrsp_class <= hrsp_class_now;
    hrsp_bank <= r_victim ? r_victim_index[2:1] : e_bank[r_index];
    hrsp_slot <= r_victim ? r_victim_index[0] : e_slot[r_index];
  end

  assign hrsp_fill_state = hrsp_state == GO_S ? LINE_S : LINE_E;

  // H2D DATA CLASS
  // Data is judged once, in its first cycle in the register, by whether the GO-Err of its request came
  // before it. That GO-Err is then either applied to the entry or still waits in the response register.
  logic [4:0] d_index;
  logic       d_in_table;
  logic       d_after_err;
  logic       d_err_taken;

  assign d_index = hdata_cqid[4:0];
  assign d_in_table = hdata_cqid < 6'(ENTRIES) && e_valid[d_index] && !e_got_data[d_index] && !e_err[d_index];
  assign d_after_err = hrsp_known && hrsp_class != CLS_UNEXPECTED && hrsp_opcode == H2D_GO && r_state_err
                       && hrsp_cqid == hdata_cqid;
  assign d_err_taken = hrsp_consume && hrsp_opcode == H2D_GO && r_state_err && hrsp_cqid == hdata_cqid;

  logic [2:0] hdata_class_now;

  always_comb begin
    hdata_class_now = CLS_UNEXPECTED;
    if (d_in_table && !e_write[d_index] && e_state[d_index] == R_WAIT) begin
      hdata_class_now = CLS_FILL_DATA;
    end else if (d_in_table && e_write[d_index] && e_state[d_index] == W_OWN_WAIT && !e_full[d_index]) begin
      hdata_class_now = CLS_OWNDATA;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdata_known <= 1'b0;
    end else begin
      hdata_known <= hdata_stays;
    end
  end

  // Data that came before the GO-Err stays expected, and is dropped unlogged if that GO-Err is taken
  // first, because the entry may be freed and taken again before the data would reach it.
  always_ff @(posedge clk) begin
    if (!hdata_known) begin
      hdata_class <= d_after_err ? CLS_UNEXPECTED : hdata_class_now;
    end else if (d_err_taken && hdata_class != CLS_UNEXPECTED) begin
      hdata_class <= CLS_DISCARD;
    end
    hdata_bank <= e_bank[d_index];
    hdata_slot <= e_slot[d_index];
  end

  // OPERATIONS STARTED BY ENTRIES
  logic [ENTRIES-1:0] eop_vector;
  logic [ENTRIES-1:0] fwd_ready;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_eop
    assign fwd_ready[i] = e_write[i] && e_snp[i] && e_fwd_pending[i] == 2'd0
                          && (e_state[i] == W_EVICT_REQ || (e_state[i] == W_EVICT && !e_lost[i]) || e_state[i] == W_PULL);
    assign eop_vector[i] = e_valid[i] && ((!e_write[i] && e_state[i] == R_GOI)
                                          || (e_write[i] && e_state[i] == W_INVAL && !e_victim_wait[i])
                                          || (e_write[i] && e_state[i] == W_PULL && !e_snp[i] && e_fwd_pending[i] == 2'd0)
                                          || fwd_ready[i]);
  end

  // The choice is registered. It is not offered in the cycle after an issue, because it was chosen
  // before that issue changed the entry.
  logic       eop_found;
  logic [4:0] eop_pick;
  logic [3:0] eop_pick_kind;
  logic       eop_found_q;
  logic       eop_block;

  always_comb begin
    eop_found = 1'b0;
    eop_pick = 5'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (eop_vector[i]) begin
        eop_found = 1'b1;
        eop_pick = i[4:0];
      end
    end
  end

  always_comb begin
    if (!e_write[eop_pick]) begin
      eop_pick_kind = HOP_FILL_GOI;
    end else if (e_state[eop_pick] == W_INVAL) begin
      eop_pick_kind = HOP_INVAL;
    end else if (e_state[eop_pick] == W_PULL && !e_snp[eop_pick]) begin
      eop_pick_kind = HOP_MPULL;
    end else begin
      eop_pick_kind = HOP_FWD;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eop_found_q <= 1'b0;
      eop_block <= 1'b0;
    end else begin
      eop_found_q <= eop_found;
      eop_block <= eop_issue;
    end
  end

  // A FILL_GOI after a snoop turned the fill reuses the tag write that its FILL_GO paid for.
  always_ff @(posedge clk) begin
    eop_entry <= eop_pick;
    eop_kind <= eop_pick_kind;
    eop_bank <= e_bank[eop_pick];
    eop_slot <= e_slot[eop_pick];
    eop_line <= e_line[eop_pick];
    eop_error <= e_err[eop_pick];
    eop_uqid <= e_uqid[eop_pick];
    eop_snoop <= e_snp_op[eop_pick];
    eop_bogus <= e_lost[eop_pick];
    eop_credit <= eop_pick_kind == HOP_INVAL || (eop_pick_kind == HOP_FILL_GOI && !e_goi[eop_pick]);
  end

  // An entry keeps asking until its operation issues, so the registered choice stays true.
  assign eop_valid = eop_found_q && !eop_block;

  // D2H REQUEST SELECTION
  // Victims go first, then entries by index. An entry with a parked snoop holds back its DirtyEvict.
  // Whether an entry asks for a request is kept in a flag of its own beside the entry state.
  // The entry is chosen as a one-hot grant and its fields are gathered by AND-OR, which is shallower
  // than an encoded index followed by a mux over every entry.
  logic [ENTRIES-1:0] dreq_vector;
  logic [ENTRIES-1:0] dreq_grant;
  logic [4:0]         dreq_entry_opcode [ENTRIES];
  logic               dreq_entry_valid;
  logic [4:0]         dreq_entry;
  logic [4:0]         dreq_entry_code;
  logic [39:0]        dreq_entry_line;
  logic               dreq_victim_valid;
  logic [2:0]         dreq_victim;

  assign dreq_vector = e_requests;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_dreq
    always_comb begin
      if (!e_write[i]) begin
        dreq_entry_opcode[i] = D2H_RDSHARED;
      end else if (e_state[i] == W_OWN_REQ) begin
        dreq_entry_opcode[i] = e_full[i] ? D2H_RDOWNNODATA : D2H_RDOWN;
      end else begin
        dreq_entry_opcode[i] = D2H_DIRTYEVICT;
      end
    end
  end

  assign dreq_grant[0] = dreq_vector[0];

  for (genvar i = 1; i < ENTRIES; i++) begin : g_dreq_grant
    assign dreq_grant[i] = dreq_vector[i] && !(|dreq_vector[i-1:0]);
  end

  assign dreq_entry_valid = |dreq_vector;

  always_comb begin
    dreq_entry = 5'd0;
    dreq_entry_code = 5'd0;
    dreq_entry_line = 40'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (dreq_grant[i]) begin
        dreq_entry = dreq_entry | i[4:0];
        dreq_entry_code = dreq_entry_code | dreq_entry_opcode[i];
        dreq_entry_line = dreq_entry_line | e_line[i];
      end
    end
    dreq_victim_valid = 1'b0;
    dreq_victim = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (v_state[i] == 2'd1) begin
        dreq_victim_valid = 1'b1;
        dreq_victim = i[2:0];
      end
    end
  end

  logic dreq_for_victim, dreq_for_entry;

  assign dreq_for_victim = dreq_free && dreq_victim_valid;
  assign dreq_for_entry = dreq_free && !dreq_victim_valid && dreq_entry_valid;
  assign dreq_load = dreq_for_victim || dreq_for_entry;

  always_comb begin
    if (dreq_victim_valid) begin
      dreq_opcode = D2H_CLEANEVICT;
      dreq_cqid = {3'b100, dreq_victim};
      dreq_addr = v_line[dreq_victim];
    end else begin
      dreq_opcode = dreq_entry_code;
      dreq_cqid = {1'b0, dreq_entry};
      dreq_addr = dreq_entry_line;
    end
  end

  // VICTIM SLOTS
  logic [2:0] alloc_victim_index;

  assign alloc_victim_index = {alloc_rsp_bank, alloc_rsp_victim_slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        v_state[i] <= 2'd0;
      end
    end else begin
      if (alloc_rsp && alloc_rsp_status == BST_ALLOC_EVICT) begin
        v_state[alloc_victim_index] <= 2'd1;
      end
      if (dreq_for_victim) begin
        v_state[dreq_victim] <= 2'd2;
      end
      if (hrsp_consume && (hrsp_class == CLS_VPULL || hrsp_class == CLS_VDROP)) begin
        v_state[r_victim_index] <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_rsp && alloc_rsp_status == BST_ALLOC_EVICT) begin
      v_line[alloc_victim_index] <= alloc_rsp_victim_line;
    end
  end

  // An allocation can still meet its own line in a victim slot, when the eviction was decided in the
  // bank after the table stage had looked. The entry then holds its RdShared until that slot frees,
  // so that a line never has two requests outstanding. The slot index is kept in the unused UQID field.
  logic       alloc_victim_hit;
  logic [2:0] alloc_victim_slot;

  always_comb begin
    alloc_victim_hit = 1'b0;
    alloc_victim_slot = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (v_state[i] != 2'd0 && v_line[i] == alloc_rsp_line) begin
        alloc_victim_hit = 1'b1;
        alloc_victim_slot = i[2:0];
      end
    end
  end

  logic victim_free_now;

  assign victim_free_now = hrsp_consume && (hrsp_class == CLS_VPULL || hrsp_class == CLS_VDROP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_freed <= 1'b0;
    end else begin
      victim_freed <= victim_free_now;
    end
  end

  // BYTE-VALID WORD CHECK
  // An open entry that a partial beat joined is marked, and its valid word is read back once that
  // beat's write is in the macro. A full word closes the entry. A beat that joins while the word is
  // being read, or a host-lane read in the same cycle, sets the mark again. Marks are served round
  // robin, so that a stream of beats to one entry does not hold back the others. The pointer follows
  // the registered pick, a cycle late, to keep it off the pick path.
  logic [ENTRIES-1:0] mask_wait;       // open entries only
  logic [ENTRIES-1:0] mask_after, mask_upper;
  logic [ENTRIES-1:0] mask_grant, mask_grant_upper, mask_grant_any;
  logic [4:0]         mask_pick, mask_last;
  logic               mask_taken, mask_full;
  logic [4:0]         mask_taken_entry, mask_full_entry;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_mask
    assign mask_after[i] = i[4:0] > mask_last;
  end

  assign mask_upper = mask_wait & mask_after;
  assign mask_grant_upper[0] = mask_upper[0];
  assign mask_grant_any[0] = mask_wait[0];

  for (genvar i = 1; i < ENTRIES; i++) begin : g_mask_grant
    assign mask_grant_upper[i] = mask_upper[i] && !(|mask_upper[i-1:0]);
    assign mask_grant_any[i] = mask_wait[i] && !(|mask_wait[i-1:0]);
  end

  assign mask_grant = |mask_upper ? mask_grant_upper : mask_grant_any;

  always_comb begin
    mask_pick = 5'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (mask_grant[i]) begin
        mask_pick = mask_pick | i[4:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_read <= 1'b0;
      mask_last <= 5'd0;
      mask_taken <= 1'b0;
      mask_full <= 1'b0;
    end else begin
      mask_read <= |mask_wait;
      mask_last <= mask_read_entry;
      mask_taken <= mask_read && !mask_port_busy;
      mask_full <= mask_taken && host_xbr_full;
    end
  end

  always_ff @(posedge clk) begin
    mask_read_entry <= mask_pick;
    mask_taken_entry <= mask_read_entry;
    mask_full_entry <= mask_taken_entry;
  end

  // EVENT VECTORS
  logic [ENTRIES-1:0] ev_close, ev_join, ev_wjoin, ev_park, ev_alloc;
  logic [ENTRIES-1:0] ev_rsp, ev_data, ev_eop, ev_dreq;
  logic [ENTRIES-1:0] ev_alloc_rsp, ev_inval_rsp, ev_goi_rsp, ev_fill_hit, ev_full;
  logic [ENTRIES-1:0] ev_waiter_done, ev_drsp_done, ev_ddata_done, ev_install;
  logic [ENTRIES-1:0] ev_free;

  always_comb begin
    ev_close = '0;
    ev_join = '0;
    ev_wjoin = '0;
    ev_park = '0;
    ev_alloc = '0;
    ev_rsp = '0;
    ev_data = '0;
    ev_eop = '0;
    ev_dreq = '0;
    ev_alloc_rsp = '0;
    ev_inval_rsp = '0;
    ev_goi_rsp = '0;
    ev_fill_hit = '0;
    ev_full = '0;
    ev_waiter_done = '0;
    ev_drsp_done = '0;
    ev_ddata_done = '0;
    ev_install = '0;
    if (nic_close) begin
      ev_close = nic_hits;
    end
    if (h_close) begin
      ev_close = ev_close | host_hits;
    end
    if (mask_full) begin
      ev_close[mask_full_entry] = 1'b1;
    end
    if (nic_join) begin
      ev_join = nic_hits;
    end
    if (n_wbeat_op && nic_any && n_merge) begin
      ev_wjoin = nic_hits;
    end
    if (h_park) begin
      ev_park = host_hits;
    end
    if (alloc_now) begin
      ev_alloc = free_first;
    end
    if (hrsp_consume && hrsp_class != CLS_UNEXPECTED && !r_victim) begin
      ev_rsp[r_index] = 1'b1;
    end
    if (hdata_consume && hdata_class != CLS_UNEXPECTED) begin
      ev_data[d_index] = 1'b1;
    end
    if (eop_issue) begin
      ev_eop[eop_entry] = 1'b1;
    end
    if (dreq_for_entry) begin
      ev_dreq = dreq_grant;
    end
    if (alloc_rsp) begin
      ev_alloc_rsp[alloc_rsp_entry] = 1'b1;
    end
    if (inval_rsp) begin
      ev_inval_rsp = inval_rsp_select;
    end
    if (goi_rsp) begin
      ev_goi_rsp = goi_rsp_select;
    end
    if (fill_hit) begin
      ev_fill_hit = fill_hit_select;
    end
    if (host_xbr_valid && host_xbr_kind == HOP_INVAL && host_xbr_full) begin
      ev_full[host_xbr_entry] = 1'b1;
    end
    if (waiter_done) begin
      ev_waiter_done[waiter_done_entry] = 1'b1;
    end
    if (drsp_done) begin
      ev_drsp_done = drsp_done_select[ENTRIES-1:0];
    end
    if (ddata_done) begin
      ev_ddata_done = ddata_done_select[ENTRIES-1:0];
    end
    for (int i = 0; i < ENTRIES; i++) begin
      for (int b = 0; b < 4; b++) begin
        if (install[b] && e_valid[i] && !e_write[i] && e_state[i] == R_WAIT && e_got_go[i] && !e_go_i[i]
            && !e_goi[i] && e_bank[i] == b[1:0] && e_slot[i] == install_slot[b]) begin
          ev_install[i] = 1'b1;
        end
      end
    end
  end

  // CHECK MARKS
  // A mark is cleared as its entry closes, so that the picker needs no entry state.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_mask_wait
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mask_wait[i] <= 1'b0;
      end else if (ev_alloc[i] || ev_close[i] || e_expired[i]) begin
        mask_wait[i] <= 1'b0;
      end else if (ev_wjoin[i] || (mask_read && mask_port_busy && mask_read_entry == i[4:0] && entry_merge[i])) begin
        mask_wait[i] <= 1'b1;
      end else if (mask_grant[i]) begin
        mask_wait[i] <= 1'b0;
      end
    end
  end

  // ENTRY STATE MACHINES
  logic [ENTRIES-1:0] ready_now;
  logic [ENTRIES-1:0] err_free;
  logic [ENTRIES-1:0] e_requests;      // entry waits in R_REQ, W_OWN_REQ, or W_EVICT_REQ with no snoop

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [1:0] fwd_done_count;
    logic [1:0] fwd_left;
    logic       fwd_finish;
    logic [5:0] waiters_next;
    logic       modified_ready;
    logic       goi_needed;

    assign fwd_done_count = {1'b0, ev_drsp_done[i] && e_fwd_pending[i] != 2'd0}
                            + {1'b0, ev_ddata_done[i] && e_fwd_pending[i] != 2'd0};
    assign fwd_left = e_fwd_pending[i] - fwd_done_count;
    assign fwd_finish = e_fwd_pending[i] != 2'd0 && fwd_left == 2'd0;
    assign waiters_next = e_waiters[i] + {5'd0, ev_alloc[i] || ev_join[i]} - {5'd0, ev_waiter_done[i]};
    assign modified_ready = e_got_go[i] && (e_got_data[i] || e_full[i]);
    assign goi_needed = e_got_go[i] && (e_err[i] || (e_got_data[i] && (e_go_i[i] || e_goi[i])));

    always_comb begin
      ev_free[i] = 1'b0;
      ready_now[i] = 1'b0;
      err_free[i] = 1'b0;
      if (e_valid[i] && !e_write[i]) begin
        if (ev_alloc_rsp[i] && alloc_rsp_status != BST_ALLOC && alloc_rsp_status != BST_ALLOC_EVICT) begin
          ev_free[i] = 1'b1;
        end
        if (ev_install[i]) begin
          ev_free[i] = 1'b1;
        end
        if (e_state[i] == R_READY && waiters_next == 6'd0) begin
          ev_free[i] = 1'b1;
        end
        if (ev_goi_rsp[i]) begin
          ready_now[i] = 1'b1;
        end
      end
      if (e_valid[i] && e_write[i]) begin
        // RdOwn data issued before the GO-Err reaches the merge macros before a beat can take the entry.
        if (e_state[i] == W_OWN_WAIT && e_got_go[i] && e_err[i]) begin
          ev_free[i] = 1'b1;
          err_free[i] = 1'b1;
        end
        if (e_state[i] == W_PULL_DATA && ev_ddata_done[i]) begin
          ev_free[i] = 1'b1;
        end
        if (fwd_finish && e_snp_op[i] != SNP_CUR && e_state[i] == W_EVICT_REQ) begin
          ev_free[i] = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        e_valid[i] <= 1'b0;
      end else if (ev_alloc[i]) begin
        e_valid[i] <= 1'b1;
      end else if (ev_free[i]) begin
        e_valid[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (ev_alloc[i]) begin
        e_write[i] <= alloc_write;
        e_line[i] <= nic_xbr_line;
        e_got_go[i] <= 1'b0;
        e_go_i[i] <= 1'b0;
        e_err[i] <= 1'b0;
        e_got_data[i] <= 1'b0;
        e_goi[i] <= 1'b0;
        e_full[i] <= 1'b0;
        e_lost[i] <= 1'b0;
        e_victim_wait[i] <= 1'b0;
        e_snp[i] <= 1'b0;
        e_fwd_pending[i] <= 2'd0;
        e_bursts[i] <= 16'd1 << nic_xbr_seq[3:0];
        e_deadline[i] <= deadline_next;
        e_timed[i] <= close_timer != 16'd0;
        if (alloc_write) begin
          e_state[i] <= strb_full ? W_INVAL : W_MERGE;
        end else begin
          e_state[i] <= R_ALLOC;
        end
      end else begin
        // read entry
        if (!e_write[i]) begin
          case (e_state[i])
            R_ALLOC: begin
              if (ev_alloc_rsp[i]) begin
                e_state[i] <= alloc_victim_hit ? R_VICTIM : R_REQ;
                e_slot[i] <= alloc_rsp_slot;
                e_uqid[i] <= {9'd0, alloc_victim_slot};
              end
            end
            R_VICTIM: begin
              if (v_state[e_uqid[i][2:0]] == 2'd0) begin
                e_state[i] <= R_REQ;
              end
            end
            R_REQ: begin
              if (ev_dreq[i]) begin
                e_state[i] <= R_WAIT;
              end
            end
            R_WAIT: begin
              if (goi_needed) begin
                e_state[i] <= R_GOI;
              end
            end
            R_GOI: begin
              if (ev_eop[i]) begin
                e_state[i] <= R_GOI_WAIT;
              end
            end
            R_GOI_WAIT: begin
              if (ev_goi_rsp[i]) begin
                e_state[i] <= R_READY;
              end
            end
            default: begin
            end
          endcase
          if (ev_rsp[i]) begin
            e_got_go[i] <= 1'b1;
            e_go_i[i] <= hrsp_state == GO_I;
            e_err[i] <= hrsp_state == GO_ERR;
          end
          if (ev_data[i]) begin
            e_got_data[i] <= 1'b1;
          end
          if (ev_fill_hit[i]) begin
            e_goi[i] <= 1'b1;
          end
        end

        // write entry
        if (e_write[i]) begin
          case (e_state[i])
            W_MERGE: begin
              if (ev_close[i] || e_expired[i]) begin
                e_state[i] <= W_INVAL;
              end
            end
            W_INVAL: begin
              if (ev_eop[i]) begin
                e_state[i] <= W_INVAL_RSP;
              end
            end
            W_INVAL_RSP: begin
              if (ev_inval_rsp[i]) begin
                e_state[i] <= inval_rsp_status == BST_VICTIM_HIT ? W_INVAL : W_OWN_REQ;
              end
            end
            W_OWN_REQ: begin
              if (ev_dreq[i]) begin
                e_state[i] <= W_OWN_WAIT;
              end
            end
            W_OWN_WAIT: begin
              if (modified_ready && !e_err[i]) begin
                e_state[i] <= W_EVICT_REQ;
              end
            end
            W_EVICT_REQ: begin
              if (ev_dreq[i]) begin
                e_state[i] <= W_EVICT;
              end
            end
            W_EVICT: begin
              if (ev_rsp[i]) begin
                e_state[i] <= W_PULL;
                e_uqid[i] <= hrsp_uqid;
              end
            end
            W_PULL: begin
              if (ev_eop[i] && !e_snp[i]) begin
                e_state[i] <= W_PULL_DATA;
              end
            end
            default: begin
            end
          endcase
          // The invalidation is repeated only after a victim slot frees, unless one already did.
          if (ev_eop[i] && e_state[i] == W_INVAL) begin
            e_victim_seen[i] <= 1'b0;
          end else if (victim_free_now) begin
            e_victim_seen[i] <= 1'b1;
          end
          if (ev_inval_rsp[i] && inval_rsp_status == BST_VICTIM_HIT) begin
            e_victim_wait[i] <= !e_victim_seen[i] && !victim_free_now;
          end else if (victim_free_now) begin
            e_victim_wait[i] <= 1'b0;
          end
          if (ev_rsp[i] && e_state[i] == W_OWN_WAIT) begin
            e_got_go[i] <= 1'b1;
            e_err[i] <= hrsp_state == GO_ERR;
          end
          if (ev_data[i]) begin
            e_got_data[i] <= 1'b1;
          end
          if (ev_full[i]) begin
            e_full[i] <= 1'b1;
          end
          if (ev_wjoin[i]) begin
            e_bursts[i][nic_xbr_seq[3:0]] <= 1'b1;
          end
          if (ev_park[i]) begin
            e_snp[i] <= 1'b1;
            e_snp_op[i] <= host_xbr_snoop;
            e_uqid[i] <= host_xbr_uqid;
          end
          if (ev_eop[i] && e_state[i] != W_INVAL && e_snp[i]) begin
            e_fwd_pending[i] <= 2'd2;
          end else begin
            e_fwd_pending[i] <= fwd_left;
          end
          if (fwd_finish) begin
            e_snp[i] <= 1'b0;
            if (e_snp_op[i] != SNP_CUR && e_state[i] == W_EVICT) begin
              e_lost[i] <= 1'b1;
            end
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (ev_alloc[i]) begin
        e_waiters[i] <= {5'd0, alloc_read};
      end else begin
        e_waiters[i] <= waiters_next;
      end
    end

    // REQUEST FLAG
    // Follows the state transitions above into and out of the three request states, so that the
    // D2H request choice starts from a register.
    logic       snp_next;
    logic [1:0] fwd_next;
    logic       evict_ready;
    logic       requests_next;

    assign snp_next = fwd_finish ? 1'b0 : (ev_park[i] || e_snp[i]);
    assign fwd_next = (ev_eop[i] && e_state[i] != W_INVAL && e_snp[i]) ? 2'd2 : fwd_left;
    assign evict_ready = !snp_next && fwd_next == 2'd0;

    always_comb begin
      requests_next = 1'b0;
      if (!e_write[i]) begin
        case (e_state[i])
          R_ALLOC:  requests_next = ev_alloc_rsp[i] && !alloc_victim_hit;
          R_VICTIM: requests_next = v_state[e_uqid[i][2:0]] == 2'd0;
          R_REQ:    requests_next = !ev_dreq[i];
          default:  requests_next = 1'b0;
        endcase
      end else begin
        case (e_state[i])
          W_INVAL_RSP: requests_next = ev_inval_rsp[i] && inval_rsp_status != BST_VICTIM_HIT;
          W_OWN_REQ:   requests_next = !ev_dreq[i];
          W_OWN_WAIT:  requests_next = modified_ready && !e_err[i] && evict_ready;
          W_EVICT_REQ: requests_next = !ev_dreq[i] && evict_ready;
          default:     requests_next = 1'b0;
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        e_requests[i] <= 1'b0;
      end else if (ev_alloc[i]) begin
        e_requests[i] <= 1'b0;
      end else begin
        e_requests[i] <= requests_next && e_valid[i] && !ev_free[i];
      end
    end
  end

  // TABLE EVENTS OUT
  logic [31:0] freed_q, ready_q, error_vector;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_q <= '0;
      ready_q <= '0;
    end else begin
      freed_q <= 32'(ev_free);
      ready_q <= 32'(ready_now);
    end
  end

  assign error_vector = 32'(e_err);
  assign entry_freed = freed_q;
  assign entry_ready = ready_q;
  assign entry_error = error_vector;
  assign any_freed = |freed_q;

  // WRITE RESPONSE ORDER
  // At most 15 bursts wait for their B and an entry's bursts are all among them, so the low four bits
  // of a sequence number name a burst.
  logic [ENTRIES-1:0] holds_head;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_hold
    assign holds_head[i] = e_valid[i] && e_write[i] && e_bursts[i][b_head_seq[3:0]];
  end

  assign b_head_held = |holds_head;

  always_comb begin
    b_err_bursts = 16'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (err_free[i]) begin
        b_err_bursts = b_err_bursts | e_bursts[i];
      end
    end
  end

endmodule
