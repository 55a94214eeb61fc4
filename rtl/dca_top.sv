// Top level of Glenbrook-DCA with its ports, arbiter, pending-request table, crossbar and four banks.
module dca_top
  import dca_pkg::*;
  import dca_top_pkg::*;
#(
  parameter int PRT_ENTRIES = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,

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

  // REGISTER RING
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data
);

  localparam int STAGES = 7;   // table, crossbar, four bank stages, response

  // RESET REGISTERS
  // rst_n is registered at its pin and again beside each partition's pins, so that no reset path
  // crosses the die in one cycle. The two stages lie well inside the reset's 32-cycle minimum.
  logic       reset_pin_n;
  logic       core_rst_n;
  logic [3:0] bank_rst_n;

  always_ff @(posedge clk) begin
    reset_pin_n <= rst_n;
    core_rst_n <= reset_pin_n;
    bank_rst_n <= {4{reset_pin_n}};
  end

  // PORTS ENABLE
  // Every port stays not-ready until the banks have swept their tags.
  logic [3:0] bank_ready;
  logic       port_enable;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      port_enable <= 1'b0;
    end else begin
      port_enable <= &bank_ready;
    end
  end

  // AXI SLAVE
  logic         ar_valid, ar_bad, ar_delayed, ar_issue, ar_park, ar_yield;
  logic         ar_queued, ar_room_one, ar_room_two, ar_next_waiting;
  logic [5:0]   ar_id;
  logic [39:0]  ar_line;
  logic [8:0]   ar_beats;
  logic         wi_valid, w_issue, w_pop, w_squash, w_beat_taken, w_beat_strobed;
  logic [39:0]  wi_line;
  logic [511:0] wh_data;
  logic [63:0]  wh_strb;
  logic [4:0]   wh_seq;
  logic [4:0]   b_head_seq;
  logic [15:0]  b_err_bursts;
  logic         b_head_held;
  logic         r_room, r_push, r_push_last;
  logic [5:0]   r_push_id;
  logic [511:0] r_push_data;
  logic [1:0]   r_push_resp;

  dca_axi_slave u_axi (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .port_enable  (port_enable),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .ar_valid     (ar_valid),
    .ar_id        (ar_id),
    .ar_line      (ar_line),
    .ar_beats     (ar_beats),
    .ar_bad       (ar_bad),
    .ar_delayed   (ar_delayed),
    .ar_issue     (ar_issue),
    .ar_park      (ar_park),
    .ar_yield     (ar_yield),
    .ar_queued    (ar_queued),
    .ar_room_one  (ar_room_one),
    .ar_room_two  (ar_room_two),
    .ar_next_waiting (ar_next_waiting),
    .wi_valid     (wi_valid),
    .wi_line      (wi_line),
    .w_issue      (w_issue),
    .w_pop        (w_pop),
    .w_squash     (w_squash),
    .wh_data      (wh_data),
    .wh_strb      (wh_strb),
    .wh_seq       (wh_seq),
    .w_beat_taken (w_beat_taken),
    .w_beat_strobed (w_beat_strobed),
    .b_head_seq   (b_head_seq),
    .b_head_held  (b_head_held),
    .b_err_bursts (b_err_bursts),
    .r_room       (r_room),
    .r_push       (r_push),
    .r_push_id    (r_push_id),
    .r_push_data  (r_push_data),
    .r_push_resp  (r_push_resp),
    .r_push_last  (r_push_last)
  );

  // CXL PORT
  logic         snp_valid, snp_after_rsp, snp_pop;
  logic [2:0]   snp_opcode;
  logic [39:0]  snp_line;
  logic [11:0]  snp_uqid;
  logic         hrsp_valid, hrsp_pop;
  logic [3:0]   hrsp_opcode, hrsp_state;
  logic [5:0]   hrsp_cqid;
  logic [11:0]  hrsp_uqid;
  logic         hdata_valid, hdata_pop;
  logic [5:0]   hdata_cqid;
  logic [511:0] hdata_data;
  logic         dreq_free, dreq_load;
  logic [4:0]   dreq_opcode;
  logic [5:0]   dreq_cqid;
  logic [39:0]  dreq_addr;
  logic [2:0]   drsp_space, drsp_space_next;
  logic         drsp_push, drsp_notify, drsp_done;
  logic [4:0]   drsp_opcode, drsp_entry;
  logic [31:0]  drsp_done_select;
  logic [11:0]  drsp_uqid;
  logic         ddata_busy, ddata_load, ddata_bogus, ddata_notify, ddata_done;
  logic [11:0]  ddata_uqid;
  logic [511:0] ddata_data;
  logic [4:0]   ddata_entry;
  logic [31:0]  ddata_done_select;

  dca_cxl_port u_cxl (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .port_enable        (port_enable),
    .cxl_d2h_req_valid  (cxl_d2h_req_valid),
    .cxl_d2h_req_ready  (cxl_d2h_req_ready),
    .cxl_d2h_req_opcode (cxl_d2h_req_opcode),
    .cxl_d2h_req_cqid   (cxl_d2h_req_cqid),
    .cxl_d2h_req_addr   (cxl_d2h_req_addr),
    .cxl_d2h_rsp_valid  (cxl_d2h_rsp_valid),
    .cxl_d2h_rsp_ready  (cxl_d2h_rsp_ready),
    .cxl_d2h_rsp_opcode (cxl_d2h_rsp_opcode),
    .cxl_d2h_rsp_uqid   (cxl_d2h_rsp_uqid),
    .cxl_d2h_data_valid (cxl_d2h_data_valid),
    .cxl_d2h_data_ready (cxl_d2h_data_ready),
    .cxl_d2h_data_uqid  (cxl_d2h_data_uqid),
    .cxl_d2h_data_bogus (cxl_d2h_data_bogus),
    .cxl_d2h_data_data  (cxl_d2h_data_data),
    .cxl_h2d_req_valid  (cxl_h2d_req_valid),
    .cxl_h2d_req_ready  (cxl_h2d_req_ready),
    .cxl_h2d_req_opcode (cxl_h2d_req_opcode),
    .cxl_h2d_req_addr   (cxl_h2d_req_addr),
    .cxl_h2d_req_uqid   (cxl_h2d_req_uqid),
    .cxl_h2d_rsp_valid  (cxl_h2d_rsp_valid),
    .cxl_h2d_rsp_ready  (cxl_h2d_rsp_ready),
    .cxl_h2d_rsp_opcode (cxl_h2d_rsp_opcode),
    .cxl_h2d_rsp_state  (cxl_h2d_rsp_state),
    .cxl_h2d_rsp_cqid   (cxl_h2d_rsp_cqid),
    .cxl_h2d_rsp_uqid   (cxl_h2d_rsp_uqid),
    .cxl_h2d_data_valid (cxl_h2d_data_valid),
    .cxl_h2d_data_ready (cxl_h2d_data_ready),
    .cxl_h2d_data_cqid  (cxl_h2d_data_cqid),
    .cxl_h2d_data_data  (cxl_h2d_data_data),
    .snp_valid          (snp_valid),
    .snp_opcode         (snp_opcode),
    .snp_line           (snp_line),
    .snp_uqid           (snp_uqid),
    .snp_after_rsp      (snp_after_rsp),
    .snp_pop            (snp_pop),
    .hrsp_valid         (hrsp_valid),
    .hrsp_opcode        (hrsp_opcode),
    .hrsp_state         (hrsp_state),
    .hrsp_cqid          (hrsp_cqid),
    .hrsp_uqid          (hrsp_uqid),
    .hrsp_pop           (hrsp_pop),
    .hdata_valid        (hdata_valid),
    .hdata_cqid         (hdata_cqid),
    .hdata_data         (hdata_data),
    .hdata_pop          (hdata_pop),
    .dreq_free          (dreq_free),
    .dreq_load          (dreq_load),
    .dreq_opcode        (dreq_opcode),
    .dreq_cqid          (dreq_cqid),
    .dreq_addr          (dreq_addr),
    .drsp_space         (drsp_space),
    .drsp_space_next    (drsp_space_next),
    .drsp_push          (drsp_push),
    .drsp_opcode        (drsp_opcode),
    .drsp_uqid          (drsp_uqid),
    .drsp_notify        (drsp_notify),
    .drsp_entry         (drsp_entry),
    .drsp_done          (drsp_done),
    .drsp_done_select   (drsp_done_select),
    .ddata_busy         (ddata_busy),
    .ddata_load         (ddata_load),
    .ddata_uqid         (ddata_uqid),
    .ddata_bogus        (ddata_bogus),
    .ddata_data         (ddata_data),
    .ddata_notify       (ddata_notify),
    .ddata_entry        (ddata_entry),
    .ddata_done         (ddata_done),
    .ddata_done_select  (ddata_done_select)
  );

  // PIPELINE REGISTERS
  // Index 1 is the table stage, 2 the crossbar stage and 7 the response stage. The banks answer every
  // operation a fixed number of cycles after the crossbar stage, so these follow the banks exactly.
  logic         n_valid [1:STAGES];
  logic [2:0]   n_kind [1:STAGES];
  logic         n_fresh [1:STAGES];
  logic [5:0]   n_id [1:STAGES];
  logic [39:0]  n_line [1:STAGES];
  logic         n_last [1:STAGES];
  logic         n_bad [1:STAGES];
  logic [3:0]   n_slot [1:STAGES];
  logic [4:0]   n_entry [1:STAGES];
  logic         n_epoch [1:STAGES];
  logic         n_sent [3:STAGES];
  logic         n_conflict [3:STAGES];

  logic         h_valid [1:STAGES];
  logic [3:0]   h_kind [1:STAGES];
  logic [1:0]   h_bank [1:STAGES];
  logic [39:0]  h_line [1:STAGES];
  logic [4:0]   h_entry [1:STAGES];
  logic         h_slot [1:STAGES];
  logic [2:0]   h_snoop [1:STAGES];
  logic [11:0]  h_uqid [1:STAGES];
  logic [1:0]   h_state [1:STAGES];
  logic         h_error [1:STAGES];
  logic         h_bogus [1:STAGES];
  logic         h_sent [3:STAGES];
  logic         h_match [3:STAGES];

  // REPLAY QUEUE
  logic         rsp_id_queued, head_id_queued;
  logic [4:0]   queue_free;
  logic         push_drop;
  logic [2:0]   push_drop_state;
  logic [3:0]   credit_ok;
  logic         rq_valid, rq_last, rq_bad, rq_issue;
  logic [3:0]   rq_slot;
  logic [2:0]   rq_kind;
  logic [5:0]   rq_id;
  logic [39:0]  rq_line;
  logic [4:0]   rq_entry;
  logic         q_xbr_result;
  logic         q_rsp_result;
  logic [1:0]   q_rsp_code;
  logic [31:0]  entry_freed, entry_ready, entry_error;
  logic         any_freed;
  logic         victim_freed;
  logic         nic_kill;
  logic [1:0]   nic_code;
  logic [4:0]   nic_entry;

  dca_replay_queue u_replay (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rsp_id          (n_id[STAGES]),
    .rsp_id_queued   (rsp_id_queued),
    .head_id         (ar_id),
    .head_id_queued  (head_id_queued),
    .free_count      (queue_free),
    .push_drop       (push_drop),
    .push_drop_line  (n_line[STAGES]),
    .push_drop_last  (n_last[STAGES]),
    .push_drop_bad   (n_bad[STAGES]),
    .push_drop_state (push_drop_state),
    .push_park       (ar_park),
    .push_park_line  (ar_line),
    .push_park_beats (ar_beats),
    .push_park_bad   (ar_bad),
    .credit_ok       (credit_ok),
    .pick_valid      (rq_valid),
    .pick_slot       (rq_slot),
    .pick_kind       (rq_kind),
    .pick_id         (rq_id),
    .pick_line       (rq_line),
    .pick_last       (rq_last),
    .pick_bad        (rq_bad),
    .pick_entry      (rq_entry),
    .issue           (rq_issue),
    .xbr_result      (q_xbr_result),
    .xbr_slot        (n_slot[2]),
    .xbr_code        (nic_code),
    .xbr_entry       (nic_entry),
    .rsp_result      (q_rsp_result),
    .rsp_slot        (n_slot[STAGES]),
    .rsp_code        (q_rsp_code),
    .entry_freed     (entry_freed),
    .entry_ready     (entry_ready),
    .entry_error     (entry_error),
    .victim_freed    (victim_freed)
  );

  // PENDING-REQUEST TABLE
  logic         w_live;
  logic         nic_conflict, nic_wbeat_ok, nic_wbeat_first;
  logic         host_kill, host_match, host_xbr_full;
  logic         mask_read;
  logic [4:0]   mask_read_entry;
  logic [4:0]   host_match_entry;
  logic [2:0]   hrsp_class, hdata_class;
  logic         hrsp_known, hdata_known;
  logic [1:0]   hrsp_bank, hdata_bank, hrsp_fill_state;
  logic         hrsp_slot, hdata_slot;
  logic         hrsp_issue, snp_issue, hdata_issue;
  logic         eop_valid, eop_slot, eop_error, eop_bogus, eop_credit, eop_issue;
  logic [3:0]   eop_kind;
  logic [4:0]   eop_entry;
  logic [1:0]   eop_bank;
  logic [39:0]  eop_line;
  logic [11:0]  eop_uqid;
  logic [2:0]   eop_snoop;
  logic         alloc_rsp, inval_rsp, goi_rsp, fill_hit, waiter_done;
  logic [3:0]   install;
  logic [3:0]   install_slot;
  logic [15:0]  close_timer;

  logic [3:0]   rsp_valid;
  logic [3:0]   rsp_op [4];
  logic [7:0]   rsp_ref [4];
  logic [3:0]   rsp_status [4];
  logic [1:0]   rsp_line_state [4];
  logic         rsp_slot [4];
  logic         rsp_victim_slot [4];
  logic [39:0]  rsp_victim_addr [4];
  logic         rsp_bogus [4];
  logic [511:0] rsp_data [4];
  logic [3:0]   tagbuf_free;

  logic [1:0]   nb;   // bank of the NIC operation at the response stage
  logic [1:0]   hb;   // bank of the host operation at the response stage

  assign nb = bank_of(n_line[STAGES]);

  // The banks are identical and do not know their number, so the two line bits that the bank hash
  // leaves open are restored here.
  logic [39:0] victim_line;
  logic [39:0] victim_reported;

  assign victim_reported = rsp_victim_addr[nb];
  assign victim_line = {victim_reported[39:2],
                        nb ^ victim_reported[3:2] ^ victim_reported[5:4] ^ victim_reported[7:6]};
  assign hb = h_bank[STAGES];
  assign w_live = n_epoch[2] == w_epoch;

  dca_prt #(
    .ENTRIES (PRT_ENTRIES)
  ) u_prt (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .close_timer           (close_timer),
    .nic_prt_valid         (n_valid[1]),
    .nic_prt_line          (n_line[1]),
    .host_prt_valid        (h_valid[1] && h_kind[1] == HOP_SNOOP),
    .host_prt_line         (h_line[1]),
    .nic_xbr_valid         (n_valid[2] && (n_kind[2] != NOP_WBEAT || w_live)),
    .nic_xbr_kind          (n_kind[2]),
    .nic_xbr_line          (n_line[2]),
    .nic_xbr_strb          (wh_strb),
    .nic_xbr_seq           (wh_seq),
    .nic_conflict          (nic_conflict),
    .nic_kill              (nic_kill),
    .nic_code              (nic_code),
    .nic_entry             (nic_entry),
    .nic_wbeat_ok          (nic_wbeat_ok),
    .nic_wbeat_first       (nic_wbeat_first),
    .host_xbr_valid        (h_valid[2]),
    .host_xbr_kind         (h_kind[2]),
    .host_xbr_snoop        (h_snoop[2]),
    .host_xbr_uqid         (h_uqid[2]),
    .host_xbr_entry        (h_entry[2]),
    .host_xbr_full         (host_xbr_full),
    .host_kill             (host_kill),
    .host_match            (host_match),
    .host_match_entry      (host_match_entry),
    .mask_read             (mask_read),
    .mask_read_entry       (mask_read_entry),
    .mask_port_busy        (valid_read),
    .hrsp_opcode           (hrsp_opcode),
    .hrsp_state            (hrsp_state),
    .hrsp_cqid             (hrsp_cqid),
    .hrsp_uqid             (hrsp_uqid),
    .hrsp_stays            (hrsp_valid && !hrsp_pop),
    .hdata_stays           (hdata_valid && !hdata_pop),
    .hrsp_known            (hrsp_known),
    .hdata_known           (hdata_known),
    .hrsp_class            (hrsp_class),
    .hrsp_bank             (hrsp_bank),
    .hrsp_slot             (hrsp_slot),
    .hrsp_fill_state       (hrsp_fill_state),
    .hrsp_consume          (hrsp_issue),
    .hdata_cqid            (hdata_cqid),
    .hdata_class           (hdata_class),
    .hdata_bank            (hdata_bank),
    .hdata_slot            (hdata_slot),
    .hdata_consume         (hdata_issue),
    .eop_valid             (eop_valid),
    .eop_kind              (eop_kind),
    .eop_entry             (eop_entry),
    .eop_bank              (eop_bank),
    .eop_slot              (eop_slot),
    .eop_line              (eop_line),
    .eop_error             (eop_error),
    .eop_uqid              (eop_uqid),
    .eop_snoop             (eop_snoop),
    .eop_bogus             (eop_bogus),
    .eop_credit            (eop_credit),
    .eop_issue             (eop_issue),
    .alloc_rsp             (ar_result),
    .alloc_rsp_entry       (ar_result_entry),
    .alloc_rsp_status      (ar_result_status),
    .alloc_rsp_slot        (ar_result_slot),
    .alloc_rsp_bank        (ar_result_bank),
    .alloc_rsp_victim_slot (ar_result_victim_slot),
    .alloc_rsp_victim_line (ar_result_victim_line),
    .alloc_rsp_line        (ar_result_line),
    .inval_rsp             (inval_rsp),
    .inval_rsp_select      (hr_select),
    .inval_rsp_status      (hr_status),
    .goi_rsp               (goi_rsp),
    .goi_rsp_select        (hr_select),
    .fill_hit              (fill_hit),
    .fill_hit_select       (hr_select),
    .install               (install),
    .install_slot          (install_slot),
    .waiter_done           (waiter_done),
    .waiter_done_entry     (n_entry[STAGES]),
    .drsp_done             (drsp_done),
    .drsp_done_select      (drsp_done_select),
    .ddata_done            (ddata_done),
    .ddata_done_select     (ddata_done_select),
    .dreq_free             (dreq_free),
    .dreq_load             (dreq_load),
    .dreq_opcode           (dreq_opcode),
    .dreq_cqid             (dreq_cqid),
    .dreq_addr             (dreq_addr),
    .b_head_seq            (b_head_seq),
    .b_head_held           (b_head_held),
    .b_err_bursts          (b_err_bursts),
    .entry_freed           (entry_freed),
    .entry_ready           (entry_ready),
    .entry_error           (entry_error),
    .any_freed             (any_freed),
    .victim_freed          (victim_freed)
  );

  // ARBITER
  logic         nic_valid, nic_fresh, host_valid;
  logic [2:0]   nic_kind;
  logic [3:0]   host_kind;
  logic [1:0]   host_bank;
  logic [2:0]   fresh_in_flight;
  logic         data_op_in_flight;
  logic         merge_write_taken;
  logic         w_hold;
  logic         w_epoch;
  logic         nic_refund, host_refund;
  logic         snp_legal;

  assign snp_legal = snp_opcode == SNP_DATA || snp_opcode == SNP_INV || snp_opcode == SNP_CUR;

  // A burst is parked only behind every fresh read of its ID, which the response stage may still drop.
  logic ar_id_in_flight;

  always_comb begin
    ar_id_in_flight = 1'b0;
    for (int s = 1; s <= STAGES; s++) begin
      if (n_valid[s] && n_fresh[s] && n_id[s] == ar_id) begin
        ar_id_in_flight = 1'b1;
      end
    end
  end

  always_comb begin
    fresh_in_flight = 3'd0;
    data_op_in_flight = 1'b0;
    for (int s = 1; s <= STAGES; s++) begin
      fresh_in_flight = fresh_in_flight + {2'd0, n_valid[s] && n_fresh[s]};
      if (h_valid[s] && (h_kind[s] == HOP_VPULL || h_kind[s] == HOP_MPULL || h_kind[s] == HOP_FWD)) begin
        data_op_in_flight = 1'b1;
      end
    end
  end

  // ROOM FOR NEW READS
  // Slots beyond one for every fresh read in flight, as they stand in the next cycle. Only the head
  // spends them, by a fresh issue or a park, and a fresh read that returns its data gives one back.
  // Slots that replays free are not counted, which only errs low. The late terms select among
  // compares made early.
  logic [4:0] queue_spare;
  logic       spare_taken, spare_given;

  assign queue_spare = queue_free - {2'd0, fresh_in_flight};
  assign spare_taken = ar_issue || ar_park;
  assign spare_given = n_valid[STAGES] && n_fresh[STAGES] && r_push;
  assign ar_queued = head_id_queued;

  always_comb begin
    case ({spare_taken, spare_given})
      2'b10: begin
        ar_room_one = queue_spare >= 5'd2;
        ar_room_two = queue_spare >= 5'd3;
      end
      2'b01: begin
        ar_room_one = 1'b1;
        ar_room_two = queue_spare >= 5'd1;
      end
      default: begin
        ar_room_one = queue_spare >= 5'd1;
        ar_room_two = queue_spare >= 5'd2;
      end
    endcase
  end

  // RESPONSE ROOM
  // The places left in the D2H response queue, less the snoop and forward operations from the second
  // stage to the result register, are registered a cycle ahead. The host pipeline always advances,
  // so only the first stage is added late, and the arbiter never waits on the queue's count.
  logic [3:0] rsp_ops_ahead;
  logic [4:0] rsp_room;
  logic       rsp_op_first;
  logic       rsp_free;

  always_comb begin
    rsp_ops_ahead = 4'd0;
    for (int s = 1; s <= STAGES; s++) begin
      rsp_ops_ahead = rsp_ops_ahead + {3'd0, h_valid[s] && (h_kind[s] == HOP_SNOOP || h_kind[s] == HOP_FWD)};
    end
  end

  always_ff @(posedge clk) begin
    rsp_room <= {2'd0, drsp_space_next} - {1'b0, rsp_ops_ahead};
  end

  assign rsp_op_first = h_valid[1] && (h_kind[1] == HOP_SNOOP || h_kind[1] == HOP_FWD);
  assign rsp_free = $signed(rsp_room) > $signed({4'd0, rsp_op_first});

`ifndef SYNTHESIS
  // The check starts after the first reset, since the state before it is arbitrary.
  bit room_checked = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      room_checked <= 1'b1;
    end else if (room_checked) begin
      assert (rsp_free == ({2'd0, drsp_space} > {1'b0, rsp_ops_ahead}
                                                + {4'd0, hr_valid && (hr_kind == HOP_SNOOP || hr_kind == HOP_FWD)}))
        else $error("response room differs from the queue's free places");
    end
  end
`endif

  // A FILL_GOI issued five cycles ago loads the merge write register in the crossbar stage of a W beat
  // issued now.
  assign merge_write_taken = h_valid[5] && h_kind[5] == HOP_FILL_GOI && !h_error[5];
  assign nic_refund = n_valid[2] && n_kind[2] == NOP_ALLOC && nic_kill;
  assign host_refund = h_valid[2] && h_kind[2] == HOP_SNOOP && host_kill;

  dca_arbiter u_arbiter (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ar_valid          (ar_valid),
    .ar_line           (ar_line),
    .ar_bad            (ar_bad),
    .ar_delayed        (ar_delayed),
    .ar_queued         (head_id_queued),
    .ar_id_in_flight   (ar_id_in_flight),
    .ar_next_waiting   (ar_next_waiting),
    .queue_free        (queue_free),
    .fresh_in_flight   (fresh_in_flight),
    .ar_issue          (ar_issue),
    .ar_park           (ar_park),
    .ar_yield          (ar_yield),
    .rq_valid          (rq_valid),
    .rq_kind           (rq_kind),
    .rq_line           (rq_line),
    .rq_issue          (rq_issue),
    .credit_ok         (credit_ok),
    .wi_valid          (wi_valid),
    .w_hold            (w_hold),
    .w_issue           (w_issue),
    .hrsp_valid        (hrsp_valid && hrsp_known),
    .hrsp_class        (hrsp_class),
    .hrsp_bank         (hrsp_bank),
    .snp_valid         (snp_valid),
    .snp_legal         (snp_legal),
    .snp_after_rsp     (snp_after_rsp),
    .hrsp_present      (hrsp_valid),
    .snp_bank          (bank_of(snp_line)),
    .hdata_valid       (hdata_valid && hdata_known),
    .hdata_class       (hdata_class),
    .hdata_bank        (hdata_bank),
    .eop_valid         (eop_valid),
    .eop_kind          (eop_kind),
    .eop_bank          (eop_bank),
    .eop_error         (eop_error),
    .eop_credit        (eop_credit),
    .hrsp_issue        (hrsp_issue),
    .snp_issue         (snp_issue),
    .hdata_issue       (hdata_issue),
    .eop_issue         (eop_issue),
    .rsp_free          (rsp_free),
    .ddata_busy        (ddata_busy),
    .data_op_in_flight (data_op_in_flight),
    .merge_write_taken (merge_write_taken),
    .tagbuf_free       (tagbuf_free),
    .nic_refund        (nic_refund),
    .nic_refund_bank   (bank_of(n_line[2])),
    .host_refund       (host_refund),
    .host_refund_bank  (h_bank[2]),
    .nic_valid         (nic_valid),
    .nic_kind          (nic_kind),
    .nic_fresh         (nic_fresh),
    .host_valid        (host_valid),
    .host_kind         (host_kind),
    .host_bank         (host_bank)
  );

  // UNEXPECTED H2D MESSAGES
  // A response or data message is dropped once its class is known, in its second cycle in the register.
  // An unexpected snoop is logged two cycles after its handshake as well, wherever it waits, so the log
  // follows the order of arrival and takes the messages of one cycle as snoop, response, data.
  logic       snoop_drop, rsp_drop, data_drop;
  logic       snoop_taken_bad;
  logic [1:0] snoop_log_valid;
  logic [2:0] snoop_log_opcode [2];
  logic [1:0] err_count;
  logic       data_discard;
  logic [1:0] err_channel;
  logic [3:0] err_opcode;
  logic [5:0] err_cqid;

  assign snoop_drop = snp_valid && !snp_legal;
  assign rsp_drop = hrsp_valid && hrsp_known && hrsp_class == CLS_UNEXPECTED;
  assign data_drop = hdata_valid && hdata_known && hdata_class == CLS_UNEXPECTED;
  assign data_discard = hdata_valid && hdata_known && hdata_class == CLS_DISCARD;
  assign snoop_taken_bad = cxl_h2d_req_valid && cxl_h2d_req_ready && cxl_h2d_req_opcode != SNP_DATA
                           && cxl_h2d_req_opcode != SNP_INV && cxl_h2d_req_opcode != SNP_CUR;

  assign snp_pop = snp_issue || snoop_drop;
  assign hrsp_pop = hrsp_issue || rsp_drop;
  assign hdata_pop = hdata_issue || data_drop || data_discard;

`ifndef SYNTHESIS
  // The log order holds only while every unexpected response and data message is dropped in its
  // first classed cycle.
  bit rsp_classed_before, data_classed_before;

  always_ff @(posedge clk) begin
    rsp_classed_before <= hrsp_valid && hrsp_known && !hrsp_pop;
    data_classed_before <= hdata_valid && hdata_known && !hdata_pop;
    if (core_rst_n) begin
      assert (!(rsp_drop && rsp_classed_before))
        else $error("response dropped as unexpected after its first classed cycle");
      assert (!(data_drop && data_classed_before))
        else $error("data dropped as unexpected after its first classed cycle");
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      snoop_log_valid <= 2'd0;
      err_count <= 2'd0;
    end else begin
      snoop_log_valid <= {snoop_log_valid[0], snoop_taken_bad};
      err_count <= {1'b0, snoop_log_valid[1]} + {1'b0, rsp_drop} + {1'b0, data_drop};
    end
  end

  always_ff @(posedge clk) begin
    snoop_log_opcode[0] <= cxl_h2d_req_opcode;
    snoop_log_opcode[1] <= snoop_log_opcode[0];
    if (snoop_log_valid[1]) begin
      err_channel <= 2'd0;
      err_opcode <= {1'b0, snoop_log_opcode[1]};
      err_cqid <= 6'd0;
    end else if (rsp_drop) begin
      err_channel <= 2'd1;
      err_opcode <= hrsp_opcode;
      err_cqid <= hrsp_cqid;
    end else begin
      err_channel <= 2'd2;
      err_opcode <= 4'd0;
      err_cqid <= hdata_cqid;
    end
  end

  // ISSUE INTO THE TABLE STAGE
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      n_valid[1] <= 1'b0;
      h_valid[1] <= 1'b0;
    end else begin
      n_valid[1] <= nic_valid;
      h_valid[1] <= host_valid;
    end
  end

  always_ff @(posedge clk) begin
    n_kind[1] <= nic_kind;
    n_fresh[1] <= nic_fresh;
    n_epoch[1] <= w_epoch;
    if (nic_fresh) begin
      n_id[1] <= ar_id;
      n_line[1] <= ar_line;
      n_last[1] <= ar_beats == 9'd1;
      n_bad[1] <= ar_bad;
      n_slot[1] <= 4'd0;
      n_entry[1] <= 5'd0;
    end else if (nic_kind == NOP_WBEAT) begin
      n_id[1] <= 6'd0;
      n_line[1] <= wi_line;
      n_last[1] <= 1'b0;
      n_bad[1] <= 1'b0;
      n_slot[1] <= 4'd0;
      n_entry[1] <= 5'd0;
    end else begin
      n_id[1] <= rq_id;
      n_line[1] <= rq_line;
      n_last[1] <= rq_last;
      n_bad[1] <= rq_bad;
      n_slot[1] <= rq_slot;
      n_entry[1] <= rq_entry;
    end
  end

  always_ff @(posedge clk) begin
    h_kind[1] <= host_kind;
    h_bank[1] <= host_bank;
    h_line[1] <= snp_line;
    h_entry[1] <= 5'd0;
    h_slot[1] <= 1'b0;
    h_snoop[1] <= snp_opcode;
    h_uqid[1] <= snp_uqid;
    h_state[1] <= LINE_I;
    h_error[1] <= 1'b0;
    h_bogus[1] <= 1'b0;
    if (hrsp_issue) begin
      h_entry[1] <= hrsp_cqid[4:0];
      h_slot[1] <= hrsp_slot;
      h_state[1] <= hrsp_fill_state;
      h_uqid[1] <= hrsp_uqid;
    end else if (hdata_issue) begin
      h_entry[1] <= hdata_cqid[4:0];
      h_slot[1] <= hdata_slot;
    end else if (eop_issue) begin
      h_line[1] <= eop_line;
      h_entry[1] <= eop_entry;
      h_slot[1] <= eop_slot;
      h_snoop[1] <= eop_snoop;
      h_uqid[1] <= eop_uqid;
      h_state[1] <= eop_error ? LINE_P : LINE_I;
      h_error[1] <= eop_error;
      h_bogus[1] <= eop_bogus;
    end
  end

  // PIPELINE ADVANCE
  for (genvar s = 2; s <= STAGES; s++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        n_valid[s] <= 1'b0;
        h_valid[s] <= 1'b0;
      end else begin
        n_valid[s] <= n_valid[s - 1];
        h_valid[s] <= h_valid[s - 1];
      end
    end

    always_ff @(posedge clk) begin
      n_kind[s] <= n_kind[s - 1];
      n_fresh[s] <= n_fresh[s - 1];
      n_id[s] <= n_id[s - 1];
      n_line[s] <= n_line[s - 1];
      n_last[s] <= n_last[s - 1];
      n_bad[s] <= n_bad[s - 1];
      n_slot[s] <= n_slot[s - 1];
      n_epoch[s] <= n_epoch[s - 1];
      h_kind[s] <= h_kind[s - 1];
      h_bank[s] <= h_bank[s - 1];
      h_line[s] <= h_line[s - 1];
      h_slot[s] <= h_slot[s - 1];
      h_snoop[s] <= h_snoop[s - 1];
      h_uqid[s] <= h_uqid[s - 1];
      h_state[s] <= h_state[s - 1];
      h_error[s] <= h_error[s - 1];
      h_bogus[s] <= h_bogus[s - 1];
    end
  end

  // Crossbar-stage results join the pipeline at the first bank stage.
  always_ff @(posedge clk) begin
    n_entry[2] <= n_entry[1];
    h_entry[2] <= h_entry[1];
    n_entry[3] <= (n_kind[2] == NOP_ALLOC) ? nic_entry : n_entry[2];
    n_sent[3] <= nic_send;
    n_conflict[3] <= nic_conflict;
    h_entry[3] <= (h_kind[2] == HOP_SNOOP) ? host_match_entry : h_entry[2];
    h_sent[3] <= host_send;
    h_match[3] <= host_match;
  end

  for (genvar s = 4; s <= STAGES; s++) begin : g_result
    always_ff @(posedge clk) begin
      n_entry[s] <= n_entry[s - 1];
      h_entry[s] <= h_entry[s - 1];
      n_sent[s] <= n_sent[s - 1];
      n_conflict[s] <= n_conflict[s - 1];
      h_sent[s] <= h_sent[s - 1];
      h_match[s] <= h_match[s - 1];
    end
  end

  // CROSSBAR STAGE
  logic         nic_send, host_send;
  logic [3:0]   nic_bank_op, host_bank_op;
  logic         fill_load;
  logic [511:0] fill_data;
  logic [3:0]   req_valid;
  logic [3:0]   req_op [4];
  logic [5:0]   req_set [4];
  logic [31:0]  req_tag [4];
  logic [2:0]   req_snoop [4];
  logic [1:0]   req_state [4];
  logic         req_slot [4];
  logic [7:0]   req_ref [4];
  logic [3:0]   data_return;
  logic [511:0] side_data [2];

  assign nic_send = n_valid[2] && (n_kind[2] == NOP_READ || (n_kind[2] == NOP_ALLOC && !nic_kill));
  assign nic_bank_op = n_kind[2] == NOP_ALLOC ? BANK_ALLOC : BANK_READ;

  always_comb begin
    case (h_kind[2])
      HOP_SNOOP:     host_bank_op = BANK_SNOOP;
      HOP_FILL_DATA: host_bank_op = BANK_FILL_DATA;
      HOP_FILL_GO:   host_bank_op = BANK_FILL_GO;
      HOP_FILL_GOI:  host_bank_op = BANK_FILL_GOI;
      HOP_VPULL:     host_bank_op = BANK_VICTIM_PULL;
      HOP_VDROP:     host_bank_op = BANK_VICTIM_DROP;
      default:       host_bank_op = BANK_INVAL;
    endcase
  end

  assign host_send = h_valid[2] && !(h_kind[2] == HOP_SNOOP && host_kill)
                     && h_kind[2] inside {HOP_SNOOP, HOP_FILL_DATA, HOP_FILL_GO, HOP_FILL_GOI,
                                          HOP_VPULL, HOP_VDROP, HOP_INVAL};
  assign fill_load = hdata_issue;

  always_comb begin
    data_return = 4'd0;
    if (n_valid[STAGES] && n_sent[STAGES] && n_kind[STAGES] == NOP_READ) begin
      data_return[nb] = 1'b1;
    end
    if (h_valid[STAGES] && h_sent[STAGES] && (h_kind[STAGES] == HOP_VPULL
                                              || (h_kind[STAGES] == HOP_FILL_GOI && !h_error[STAGES]))) begin
      data_return[hb] = 1'b1;
    end
  end

  dca_xbar u_xbar (
    .clk          (clk),
    .scan_en      (scan_en),
    .nic_valid    (nic_send),
    .nic_op       (nic_bank_op),
    .nic_bank     (bank_of(n_line[2])),
    .nic_line     (n_line[2]),
    .nic_ref      ({3'd0, n_entry[2]}),
    .host_valid   (host_send),
    .host_op      (host_bank_op),
    .host_bank    (h_bank[2]),
    .host_line    (h_line[2]),
    .host_snoop   (h_snoop[2]),
    .host_state   (h_state[2]),
    .host_slot    (h_slot[2]),
    .host_ref     ({3'd4, h_entry[2]}),
    .fill_load    (fill_load),
    .fill_data_in (hdata_data),
    .fill_data    (fill_data),
    .req_valid    (req_valid),
    .req_op       (req_op),
    .req_set      (req_set),
    .req_tag      (req_tag),
    .req_snoop    (req_snoop),
    .req_state    (req_state),
    .req_slot     (req_slot),
    .req_ref      (req_ref),
    .rsp_data     (rsp_data),
    .data_return  (data_return),
    .side_data    (side_data)
  );

  // BANKS
  dca_bank u_bank0 (
    .clk              (clk),
    .rst_n            (bank_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0]),
    .req_valid        (req_valid[0]),
    .req_op           (req_op[0]),
    .req_set          (req_set[0]),
    .req_tag          (req_tag[0]),
    .req_snoop        (req_snoop[0]),
    .req_state        (req_state[0]),
    .req_slot         (req_slot[0]),
    .req_ref          (req_ref[0]),
    .req_fill_data    (fill_data),
    .rsp_valid        (rsp_valid[0]),
    .rsp_op           (rsp_op[0]),
    .rsp_ref          (rsp_ref[0]),
    .rsp_status       (rsp_status[0]),
    .rsp_line_state   (rsp_line_state[0]),
    .rsp_slot         (rsp_slot[0]),
    .rsp_victim_slot  (rsp_victim_slot[0]),
    .rsp_victim_addr  (rsp_victim_addr[0]),
    .rsp_bogus        (rsp_bogus[0]),
    .rsp_data         (rsp_data[0]),
    .rsp_install      (install[0]),
    .rsp_install_slot (install_slot[0]),
    .rsp_tagbuf_free  (tagbuf_free[0]),
    .rsp_ready        (bank_ready[0])
  );

  dca_bank u_bank1 (
    .clk              (clk),
    .rst_n            (bank_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2]),
    .req_valid        (req_valid[1]),
    .req_op           (req_op[1]),
    .req_set          (req_set[1]),
    .req_tag          (req_tag[1]),
    .req_snoop        (req_snoop[1]),
    .req_state        (req_state[1]),
    .req_slot         (req_slot[1]),
    .req_ref          (req_ref[1]),
    .req_fill_data    (fill_data),
    .rsp_valid        (rsp_valid[1]),
    .rsp_op           (rsp_op[1]),
    .rsp_ref          (rsp_ref[1]),
    .rsp_status       (rsp_status[1]),
    .rsp_line_state   (rsp_line_state[1]),
    .rsp_slot         (rsp_slot[1]),
    .rsp_victim_slot  (rsp_victim_slot[1]),
    .rsp_victim_addr  (rsp_victim_addr[1]),
    .rsp_bogus        (rsp_bogus[1]),
    .rsp_data         (rsp_data[1]),
    .rsp_install      (install[1]),
    .rsp_install_slot (install_slot[1]),
    .rsp_tagbuf_free  (tagbuf_free[1]),
    .rsp_ready        (bank_ready[1])
  );

  dca_bank u_bank2 (
    .clk              (clk),
    .rst_n            (bank_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4]),
    .req_valid        (req_valid[2]),
    .req_op           (req_op[2]),
    .req_set          (req_set[2]),
    .req_tag          (req_tag[2]),
    .req_snoop        (req_snoop[2]),
    .req_state        (req_state[2]),
    .req_slot         (req_slot[2]),
    .req_ref          (req_ref[2]),
    .req_fill_data    (fill_data),
    .rsp_valid        (rsp_valid[2]),
    .rsp_op           (rsp_op[2]),
    .rsp_ref          (rsp_ref[2]),
    .rsp_status       (rsp_status[2]),
    .rsp_line_state   (rsp_line_state[2]),
    .rsp_slot         (rsp_slot[2]),
    .rsp_victim_slot  (rsp_victim_slot[2]),
    .rsp_victim_addr  (rsp_victim_addr[2]),
    .rsp_bogus        (rsp_bogus[2]),
    .rsp_data         (rsp_data[2]),
    .rsp_install      (install[2]),
    .rsp_install_slot (install_slot[2]),
    .rsp_tagbuf_free  (tagbuf_free[2]),
    .rsp_ready        (bank_ready[2])
  );

  dca_bank u_bank3 (
    .clk              (clk),
    .rst_n            (bank_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6]),
    .req_valid        (req_valid[3]),
    .req_op           (req_op[3]),
    .req_set          (req_set[3]),
    .req_tag          (req_tag[3]),
    .req_snoop        (req_snoop[3]),
    .req_state        (req_state[3]),
    .req_slot         (req_slot[3]),
    .req_ref          (req_ref[3]),
    .req_fill_data    (fill_data),
    .rsp_valid        (rsp_valid[3]),
    .rsp_op           (rsp_op[3]),
    .rsp_ref          (rsp_ref[3]),
    .rsp_status       (rsp_status[3]),
    .rsp_line_state   (rsp_line_state[3]),
    .rsp_slot         (rsp_slot[3]),
    .rsp_victim_slot  (rsp_victim_slot[3]),
    .rsp_victim_addr  (rsp_victim_addr[3]),
    .rsp_bogus        (rsp_bogus[3]),
    .rsp_data         (rsp_data[3]),
    .rsp_install      (install[3]),
    .rsp_install_slot (install_slot[3]),
    .rsp_tagbuf_free  (tagbuf_free[3]),
    .rsp_ready        (bank_ready[3])
  );

  // MERGE MACROS
  // Eight data macros side by side and one byte-valid macro, one word per table entry.
  logic         mw_valid;
  logic [4:0]   mw_entry;
  logic [511:0] mw_data;
  logic [63:0]  mw_byte_mask;
  logic         mv_valid;
  logic [63:0]  mv_data;
  logic [63:0]  mv_mask;
  logic         mw_clock;
  logic         merge_read;
  logic [4:0]   merge_read_entry;
  logic [511:0] merge_rdata;
  logic         valid_read;
  logic [63:0]  valid_rdata;

  logic         mw_from_goi, mw_from_own, mw_from_beat;
  logic         mw_load;

  assign mw_from_goi = h_valid[STAGES] && h_kind[STAGES] == HOP_FILL_GOI && h_sent[STAGES] && !h_error[STAGES];
  assign mw_from_own = h_valid[2] && h_kind[2] == HOP_OWNDATA;
  assign mw_from_beat = n_valid[2] && n_kind[2] == NOP_WBEAT && w_live && nic_wbeat_ok;
  assign mw_load = mw_from_goi || mw_from_own || mw_from_beat;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mw_valid <= 1'b0;
      mv_valid <= 1'b0;
    end else begin
      mw_valid <= mw_load;
      mv_valid <= mw_from_beat && !mw_from_goi && !mw_from_own;
    end
  end

  // Host data has priority at the merge write port, and the arbiter keeps W beats off its cycles.
  always_ff @(posedge clk) begin
    if (mw_from_goi) begin
      mw_entry <= h_entry[STAGES];
      mw_byte_mask <= {64{1'b1}};
    end else if (mw_from_own) begin
      mw_entry <= h_entry[2];
      mw_byte_mask <= ~valid_rdata;
    end else begin
      mw_entry <= nic_entry;
      mw_byte_mask <= wh_strb;
      mv_data <= nic_wbeat_first ? wh_strb : {64{1'b1}};
      mv_mask <= nic_wbeat_first ? {64{1'b1}} : wh_strb;
    end
  end

  dca_clock_gate u_cg_merge (
    .clk         (clk),
    .enable      (mw_load),
    .test_enable (scan_en),
    .gated_clk   (mw_clock)
  );

  always_ff @(posedge mw_clock) begin
    if (mw_from_goi) begin
      mw_data <= side_data[hb[1]];
    end else if (mw_from_own) begin
      mw_data <= fill_data;
    end else begin
      mw_data <= wh_data;
    end
  end

  // The read enable and address are registered a stage ahead, so the macro pins come from flops.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      merge_read <= 1'b0;
    end else begin
      merge_read <= (n_valid[5] && n_kind[5] == NOP_MREAD)
                    || (h_valid[5] && (h_kind[5] == HOP_MPULL || h_kind[5] == HOP_FWD));
    end
  end

  always_ff @(posedge clk) begin
    merge_read_entry <= (n_valid[5] && n_kind[5] == NOP_MREAD) ? n_entry[5] : h_entry[5];
  end
  assign valid_read = h_valid[1] && (h_kind[1] == HOP_INVAL || h_kind[1] == HOP_OWNDATA);
  assign host_xbr_full = &valid_rdata;

  dca_sram_merge u_merge0 (
    .clk           (clk),
    .write_enable  (mw_valid),
    .write_address ({1'b0, mw_entry}),
    .write_data    (mw_data[0 +: 64]),
    .write_mask    (expand_mask(mw_byte_mask[0 +: 8])),
    .read_enable   (merge_read),
    .read_address  ({1'b0, merge_read_entry}),
    .read_data     (merge_rdata[0 +: 64])
  );

  dca_sram_merge u_merge1 (
    .clk           (clk),
    .write_enable  (mw_valid),
    .write_address ({1'b0, mw_entry}),
    .write_data    (mw_data[64 +: 64]),
    .write_mask    (expand_mask(mw_byte_mask[8 +: 8])),
    .read_enable   (merge_read),
    .read_address  ({1'b0, merge_read_entry}),
    .read_data     (merge_rdata[64 +: 64])
  );

  dca_sram_merge u_merge2 (
    .clk           (clk),
    .write_enable  (mw_valid),
    .write_address ({1'b0, mw_entry}),
    .write_data    (mw_data[128 +: 64]),
    .write_mask    (expand_mask(mw_byte_mask[16 +: 8])),
    .read_enable   (merge_read),
    .read_address  ({1'b0, merge_read_entry}),
    .read_data     (merge_rdata[128 +: 64])
  );

  dca_sram_merge u_merge3 (
    .clk           (clk),
    .write_enable  (mw_valid),
    .write_address ({1'b0, mw_entry}),
    .write_data    (mw_data[192 +: 64]),
    .write_mask    (expand_mask(mw_byte_mask[24 +: 8])),
    .read_enable   (merge_read),
    .read_address  ({1'b0, merge_read_entry}),
    .read_data     (merge_rdata[192 +: 64])
  );

  dca_sram_merge u_merge4 (
    .clk           (clk),
    .write_enable  (mw_valid),
    .write_address ({1'b0, mw_entry}),
    .write_data    (mw_data[256 +: 64]),
    .write_mask    (expand_mask(mw_byte_mask[32 +: 8])),
    .read_enable   (merge_read),
    .read_address  ({1'b0, merge_read_entry}),
    .read_data     (merge_rdata[256 +: 64])
  );

  dca_sram_merge u_merge5 (
    .clk           (clk),
    .write_enable  (mw_valid),
    .write_address ({1'b0, mw_entry}),
    .write_data    (mw_data[320 +: 64]),
    .write_mask    (expand_mask(mw_byte_mask[40 +: 8])),
    .read_enable   (merge_read),
    .read_address  ({1'b0, merge_read_entry}),
    .read_data     (merge_rdata[320 +: 64])
  );

  dca_sram_merge u_merge6 (
    .clk           (clk),
    .write_enable  (mw_valid),
    .write_address ({1'b0, mw_entry}),
    .write_data    (mw_data[384 +: 64]),
    .write_mask    (expand_mask(mw_byte_mask[48 +: 8])),
    .read_enable   (merge_read),
    .read_address  ({1'b0, merge_read_entry}),
    .read_data     (merge_rdata[384 +: 64])
  );

  dca_sram_merge u_merge7 (
    .clk           (clk),
    .write_enable  (mw_valid),
    .write_address ({1'b0, mw_entry}),
    .write_data    (mw_data[448 +: 64]),
    .write_mask    (expand_mask(mw_byte_mask[56 +: 8])),
    .read_enable   (merge_read),
    .read_address  ({1'b0, merge_read_entry}),
    .read_data     (merge_rdata[448 +: 64])
  );

  // The host lane has the valid word's read port first, and the table's check of an open entry
  // takes the cycles left.
  dca_sram_merge u_valid (
    .clk           (clk),
    .write_enable  (mv_valid),
    .write_address ({1'b0, mw_entry}),
    .write_data    (mv_data),
    .write_mask    (mv_mask),
    .read_enable   (valid_read || mask_read),
    .read_address  ({1'b0, valid_read ? h_entry[1] : mask_read_entry}),
    .read_data     (valid_rdata)
  );

  function automatic logic [63:0] expand_mask(input logic [7:0] bytes);
    logic [63:0] bits;
    for (int k = 0; k < 8; k++) begin
      bits[8 * k +: 8] = {8{bytes[k]}};
    end
    return bits;
  endfunction

  // W BEAT OUTCOME
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      w_epoch <= 1'b0;
      w_hold <= 1'b0;
    end else begin
      if (w_squash) begin
        w_epoch <= !w_epoch;
        w_hold <= 1'b1;
      end else if (any_freed || victim_freed) begin
        w_hold <= 1'b0;
      end
    end
  end

  assign w_pop = mw_from_beat;
  assign w_squash = n_valid[2] && n_kind[2] == NOP_WBEAT && w_live && !nic_wbeat_ok;
  assign q_xbr_result = n_valid[2] && n_kind[2] == NOP_ALLOC;

  // NIC RESPONSE STAGE
  logic       n_rsp_valid;
  logic [2:0] n_rsp_kind;
  logic       n_hit;
  logic       n_blocked;
  logic       ev_hit, ev_miss;

  assign n_rsp_valid = n_valid[STAGES];
  assign n_rsp_kind = n_kind[STAGES];
  // The bank of the response stage is decoded a cycle ahead, together with the sent and conflict
  // flags, so that only the status compare of each bank is left after the partitions' outputs.
  logic [3:0] n_hit_select;
  logic [3:0] bank_hit;
  logic       n_side;

  always_ff @(posedge clk) begin
    n_hit_select <= {4{n_sent[STAGES-1] && !n_conflict[STAGES-1]}} & (4'd1 << bank_of(n_line[STAGES-1]));
    n_side <= bank_of(n_line[STAGES-1]) >= 2'd2;
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank_hit
    assign bank_hit[b] = rsp_status[b] == BST_HIT;
  end

  assign n_hit = |(n_hit_select & bank_hit);
  assign n_blocked = n_fresh[STAGES] && rsp_id_queued;

  always_comb begin
    r_push = 1'b0;
    r_push_data = side_data[n_side];
    r_push_resp = AXI_OKAY;
    push_drop = 1'b0;
    push_drop_state = Q_WAIT;
    q_rsp_result = 1'b0;
    q_rsp_code = RRES_AGAIN;
    waiter_done = 1'b0;
    alloc_rsp = 1'b0;
    ev_hit = 1'b0;
    ev_miss = 1'b0;
    if (n_rsp_valid) begin
      case (n_rsp_kind)
        NOP_READ: begin
          if (n_hit && !n_blocked && r_room) begin
            r_push = 1'b1;
            ev_hit = 1'b1;
            q_rsp_code = RRES_DONE;
          end else begin
            q_rsp_code = n_hit ? RRES_AGAIN : RRES_MISS;
            push_drop_state = n_hit ? Q_WAIT : Q_ALLOC;
          end
          push_drop = n_fresh[STAGES] && !r_push;
          q_rsp_result = !n_fresh[STAGES];
        end
        NOP_ERR: begin
          r_push_resp = AXI_SLVERR;
          r_push_data = '0;
          if (!n_blocked && r_room) begin
            r_push = 1'b1;
            q_rsp_code = RRES_DONE;
            waiter_done = !n_bad[STAGES];
          end
          push_drop = n_fresh[STAGES] && !r_push;
          q_rsp_result = !n_fresh[STAGES];
        end
        NOP_MREAD: begin
          r_push_data = merge_rdata;
          if (r_room) begin
            r_push = 1'b1;
            q_rsp_code = RRES_DONE;
            waiter_done = 1'b1;
          end
          q_rsp_result = 1'b1;
        end
        NOP_ALLOC: begin
          alloc_rsp = n_sent[STAGES];
          ev_miss = n_sent[STAGES] && (rsp_status[nb] == BST_ALLOC || rsp_status[nb] == BST_ALLOC_EVICT);
        end
        default: begin
        end
      endcase
    end
  end

  // ALLOCATION RESULT
  // Taken into the table one cycle after the response stage, from registers.
  logic        ar_result;
  logic [4:0]  ar_result_entry;
  logic [3:0]  ar_result_status;
  logic        ar_result_slot;
  logic [1:0]  ar_result_bank;
  logic        ar_result_victim_slot;
  logic [39:0] ar_result_victim_line;
  logic [39:0] ar_result_line;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ar_result <= 1'b0;
    end else begin
      ar_result <= alloc_rsp;
    end
  end

  always_ff @(posedge clk) begin
    ar_result_entry <= n_entry[STAGES];
    ar_result_status <= rsp_status[nb];
    ar_result_slot <= rsp_slot[nb];
    ar_result_bank <= nb;
    ar_result_victim_slot <= rsp_victim_slot[nb];
    ar_result_victim_line <= victim_line;
    ar_result_line <= n_line[STAGES];
  end

  assign r_push_id = n_id[STAGES];
  assign r_push_last = n_last[STAGES];

  // HOST RESPONSE STAGE
  logic       h_rsp_valid;
  logic [3:0] h_rsp_kind;
  logic [3:0] h_status;

  assign h_rsp_valid = h_valid[STAGES];
  assign h_rsp_kind = h_kind[STAGES];
  assign h_status = rsp_status[hb];

  // Status-driven results are taken one cycle after the response stage, from registers, so that the
  // bank status crossing into the top does not reach the table and the response queue in one cycle.
  logic        hr_valid;
  logic [3:0]  hr_kind;
  logic [3:0]  hr_status;
  logic [2:0]  hr_snoop;
  logic [11:0] hr_uqid;
  logic [4:0]  hr_entry;
  logic [PRT_ENTRIES-1:0] hr_select;   // hr_entry one-hot
  logic        hr_sent;
  logic        hr_match;
  logic [4:0]  hr_response;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hr_valid <= 1'b0;
    end else begin
      hr_valid <= h_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    hr_kind <= h_rsp_kind;
    hr_status <= h_status;
    hr_snoop <= h_snoop[STAGES];
    hr_uqid <= h_uqid[STAGES];
    hr_entry <= h_entry[STAGES];
    hr_select <= PRT_ENTRIES'(1) << h_entry[STAGES];
    hr_sent <= h_sent[STAGES];
    hr_match <= h_match[STAGES];
  end

  always_comb begin
    hr_response = RSP_IHITI;
    if (hr_status == BST_HIT || hr_status == BST_FILL_HIT) begin
      case (hr_snoop)
        SNP_INV:  hr_response = RSP_IHITSE;
        SNP_DATA: hr_response = RSP_SHITSE;
        default:  hr_response = RSP_VHITV;
      endcase
    end else if (hr_status == BST_VICTIM_HIT) begin
      hr_response = hr_snoop == SNP_CUR ? RSP_VHITV : RSP_IHITSE;
    end
  end

  always_comb begin
    drsp_push = 1'b0;
    drsp_opcode = hr_response;
    drsp_uqid = hr_uqid;
    drsp_notify = 1'b0;
    drsp_entry = hr_entry;
    inval_rsp = 1'b0;
    goi_rsp = 1'b0;
    fill_hit = 1'b0;
    if (hr_valid) begin
      case (hr_kind)
        HOP_SNOOP: begin
          drsp_push = hr_sent;
          fill_hit = hr_sent && hr_match && hr_status == BST_FILL_HIT && hr_snoop == SNP_INV;
        end
        HOP_INVAL: begin
          inval_rsp = 1'b1;
        end
        HOP_FILL_GOI: begin
          goi_rsp = 1'b1;
        end
        HOP_FWD: begin
          drsp_push = 1'b1;
          drsp_opcode = hr_snoop == SNP_CUR ? RSP_VFWDV : RSP_IFWDM;
          drsp_notify = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // Data leaves at the response stage itself. Its source is chosen from registers set a cycle
  // ahead, because the select drives every bit of the 512-bit word.
  logic [1:0] pull_side;   // victim data from the north or south response bus
  logic [511:0] pull_data;

  always_ff @(posedge clk) begin
    pull_side[0] <= h_kind[STAGES-1] == HOP_VPULL && !h_bank[STAGES-1][1];
    pull_side[1] <= h_kind[STAGES-1] == HOP_VPULL && h_bank[STAGES-1][1];
  end

  always_comb begin
    pull_data = merge_rdata;
    if (pull_side[0]) begin
      pull_data = side_data[0];
    end
    if (pull_side[1]) begin
      pull_data = side_data[1];
    end
  end

  always_comb begin
    ddata_load = 1'b0;
    ddata_uqid = h_uqid[STAGES];
    ddata_bogus = 1'b0;
    ddata_data = pull_data;
    ddata_notify = 1'b0;
    ddata_entry = h_entry[STAGES];
    if (h_rsp_valid) begin
      case (h_rsp_kind)
        HOP_VPULL: begin
          ddata_load = 1'b1;
          ddata_bogus = rsp_bogus[hb];
        end
        HOP_MPULL: begin
          ddata_load = 1'b1;
          ddata_bogus = h_bogus[STAGES];
          ddata_notify = 1'b1;
        end
        HOP_FWD: begin
          ddata_load = 1'b1;
          ddata_notify = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // REGISTER RING
  logic ev_snoop_q, ev_write_q, ev_hit_q, ev_miss_q;
  logic counters_enable;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ev_hit_q <= 1'b0;
      ev_miss_q <= 1'b0;
      ev_snoop_q <= 1'b0;
      ev_write_q <= 1'b0;
    end else begin
      ev_hit_q <= ev_hit && counters_enable;
      ev_miss_q <= ev_miss && counters_enable;
      ev_snoop_q <= snp_issue && counters_enable;
      ev_write_q <= w_beat_taken && counters_enable;
    end
  end

  dca_ring_node u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ev_hit          (ev_hit_q),
    .ev_miss         (ev_miss_q),
    .ev_snoop        (ev_snoop_q),
    .ev_write        (ev_write_q && w_beat_strobed),
    .err_count       (err_count),
    .err_channel     (err_channel),
    .err_opcode      (err_opcode),
    .err_cqid        (err_cqid),
    .sweep_done      (bank_ready),
    .close_timer     (close_timer),
    .counters_enable (counters_enable)
  );

  // SCAN
  // Chains 8 to 11 belong to the top and are stitched after synthesis.
  assign scan_out[11:8] = 4'd0;

endmodule
