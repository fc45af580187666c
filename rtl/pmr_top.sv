// ===========================================================================
// pmr_top.sv : Ariege-PMR top, control core and lane row
// ===========================================================================

module pmr_top
  import pmr_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     apb_clk,
  input  logic                     apb_rst_n,

  input  logic                     cmd_valid,
  input  logic [1:0]               cmd_op,
  input  logic [LINE_W-1:0]        cmd_addr,
  input  logic [ID_W-1:0]          cmd_id,
  output logic                     rsp_ready,
  output logic [ID_W-1:0]          rsp_id,
  output logic                     rsp_wcredit,
  output logic                     rsp_alert,
  input  logic                     pwr_fail,
  output logic                     pwr_flush_done,

  input  logic [11:0]              apb_paddr,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  input  logic [LANES-1:0]         rx_clk,
  input  logic [LANES-1:0]         rx_rst_n,
  input  logic [32*LANES-1:0]      rx_dq,
  input  logic [4*LANES-1:0]       rx_dbi_n,
  input  logic [4*LANES-1:0]       rx_crc,
  input  logic [4*LANES-1:0]       rx_frame,
  output logic [LANES-1:0]         tx_clk,
  output logic [32*LANES-1:0]      tx_dq,
  output logic [4*LANES-1:0]       tx_dbi_n,
  output logic [LANES-1:0]         tx_valid,

  input  logic                     scan_clk,
  input  logic                     scan_mode,
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // =========================================================================
  // Clocks and resets
  // =========================================================================

  logic clk;
  logic apb_clock;
  logic rst_n;
  logic apb_reset_n;

  pmr_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk)
  );

  pmr_clock_mux u_apb_clock_mux (
    .func_clk  (apb_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (apb_clock)
  );

  pmr_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  pmr_reset_sync u_apb_reset_sync (
    .clk       (apb_clock),
    .rst_n_in  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_reset_n)
  );

  // Power fail: the flush holds until core reset, whatever pwr_fail does
  logic pwr_fail_seen;
  logic flush_held;
  logic flush;
  logic flush_done;

  pmr_sync #(.WIDTH(1)) u_pwr_fail_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (pwr_fail),
    .sync_out (pwr_fail_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_held <= 1'b0;
    end else if (pwr_fail_seen) begin
      flush_held <= 1'b1;
    end
  end

  assign flush = pwr_fail_seen || flush_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pwr_flush_done <= 1'b0;
    end else begin
      pwr_flush_done <= flush_done;
    end
  end

  // The top's own chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:LANES*LANE_CHAINS] = '0;

  // =========================================================================
  // Lane status registers
  // =========================================================================

  logic [LANES-1:0]         lane_rpt_valid;
  logic [WPQ_IDX_W-1:0]     lane_rpt_entry [LANES];
  logic [LANES-1:0]         lane_rpt_ok;
  logic [LANES-1:0]         lane_rpt_crc;
  logic [LANES-1:0]         lane_rpt_lane;
  logic [LANES-1:0]         lane_extra;
  logic [31:0]              lane_dr_data [LANES];
  logic [LANES-1:0]         lane_locked;
  logic [LANES-1:0]         lane_trained;
  logic [1:0]               lane_slip [LANES];
  logic [WLAT_W-1:0]        lane_delay [LANES];

  logic [LANES-1:0]         rpt_valid_q;
  logic [WPQ_IDX_W-1:0]     rpt_entry_q [LANES];
  logic [LANES-1:0]         rpt_ok_q;
  logic [LANES-1:0]         rpt_crc_q;
  logic [LANES-1:0]         rpt_lane_q;
  logic [LANES-1:0]         extra_q;
  logic [LANES-1:0]         locked_q;
  logic [LANES-1:0]         trained_q;
  logic [2*LANES-1:0]       slip_q;
  logic [WLAT_W*LANES-1:0]  delay_q;

  // A held lane's reports count as LANE reports and its trained bit reads
  // low, so the flag acts at the input registers and nothing later changes
  logic [LANES-1:0]         held_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_valid_q <= '0;
      extra_q     <= '0;
      locked_q    <= '0;
      trained_q   <= '0;
    end else begin
      rpt_valid_q <= lane_rpt_valid;
      extra_q     <= lane_extra;
      locked_q    <= lane_locked;
      trained_q   <= lane_trained & ~held_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      rpt_entry_q[l]                <= lane_rpt_entry[l];
      rpt_ok_q[l]                   <= lane_rpt_ok[l] & ~held_q[l];
      rpt_crc_q[l]                  <= lane_rpt_crc[l] & ~held_q[l];
      rpt_lane_q[l]                 <= lane_rpt_lane[l] | held_q[l];
      slip_q[2*l +: 2]              <= lane_slip[l];
      delay_q[WLAT_W*l +: WLAT_W]   <= lane_delay[l];
    end
  end

  // =========================================================================
  // Lane hold
  // =========================================================================

  // Writes pushed before a lane knew its delay fire unpaired after training,
  // so events set no flag until 128 cycles after the last lane is trained.
  // That covers the largest WL (47) and measured delay (63) with the command,
  // pairing and report pipelines.
  localparam int SETTLE_W = 7;

  logic [SETTLE_W:0]        settle_count;
  logic                     settled;
  logic [LANES-1:0]         missing;

  assign settled = settle_count[SETTLE_W];
  assign missing = rpt_valid_q & ~rpt_ok_q & ~rpt_crc_q & ~rpt_lane_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !(&lane_trained)) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  // Each lane has its own settled flag: cleared while the lane's raw
  // tr_trained is low and at core reset, set once the shared count has
  // reached 128. A lane that stays trained keeps its flag while another lane
  // trains again, since the writes pushed to it meanwhile are due in the
  // usual cycles.
  logic [LANES-1:0]         lane_settled_q;

  // Out of reset with every lane trained: the settling count's restart term,
  // kept as a net so that a change in the metal layers can take it from there
  (* keep *) logic          all_trained;

  assign all_trained = rst_n && (&lane_trained);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_settled_q <= '0;
    end else begin
      lane_settled_q <= lane_trained & (lane_settled_q | {LANES{settled}});
    end
  end

  // A lane is armed while it is settled and every lane is trained, once the
  // settling count has passed the lane's own delay. Pattern words sent before
  // the training write can leave the FIFO of a lane that stayed trained until
  // then, while a write sampled after training reports later still.
  logic [LANES-1:0]         delay_passed;
  logic [LANES-1:0]         armed;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      delay_passed[l] = settle_count > (SETTLE_W + 1)'(delay_q[WLAT_W*l +: WLAT_W]);
    end
  end

  assign armed = lane_settled_q & delay_passed & {LANES{all_trained}};

  // An event sets a lane's flag only while the lane is armed: while a lane is
  // untrained no XWRITE lands, and the training pattern that the host may
  // send on every lane is an EXTRA on each trained one. Only the lane's own
  // trained low (rx reset, core reset, TRAIN.START, FIFO loss) releases its
  // flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= '0;
    end else begin
      held_q <= lane_trained & (held_q | (armed & (missing | extra_q)));
    end
  end

  // =========================================================================
  // Control core
  // =========================================================================

  logic                                xread_pending;
  logic                                dec_read;
  logic                                dec_write;
  logic                                dec_send;
  logic [LINE_W-1:0]                   dec_line;
  logic [ID_W-1:0]                     dec_id;
  logic [2:0]                          cmd_error;

  logic                                trk_free_any;
  logic [5:0]                          trk_outstanding;
  logic [TRACKER_DEPTH-1:0]            trk_write_hold;
  logic [TRACKER_DEPTH-1:0]            trk_expired;
  logic [LINE_W-1:0]                   trk_line [TRACKER_DEPTH];
  logic [WPQ_DEPTH-1:0]                trk_mask [TRACKER_DEPTH];
  logic [TRACKER_DEPTH-1:0]            trk_land_now;
  logic [TRACKER_DEPTH-1:0]            trk_landed;
  logic [ID_W-1:0]                     trk_id [TRACKER_DEPTH];
  logic [RR_IDX_W-1:0]                 trk_rr [TRACKER_DEPTH];

  logic [4:0]                          tag_count;
  logic                                push_valid;
  logic [WPQ_IDX_W-1:0]                push_entry;
  logic [WPQ_DEPTH-1:0]                tag_valid;
  logic [WPQ_DEPTH-1:0]                tag_dropped;
  logic [WPQ_DEPTH-1:0]                tag_landed;
  logic [WPQ_DEPTH-1:0]                tag_held;
  logic [WPQ_DEPTH-1:0]                tag_selected;
  logic [WPQ_DEPTH-1:0]                tag_drained;
  logic [LINE_W-1:0]                   tag_line [WPQ_DEPTH];
  logic [WPQ_DEPTH-1:0][WPQ_DEPTH-1:0] tag_older;
  logic [WPQ_DEPTH-1:0]                tag_freed;
  logic                                credit_free;
  logic                                drop_alert;
  logic [2:0]                          drop_reason;

  logic [TRACKER_DEPTH-1:0]            pick;
  logic                                act_valid;
  logic [TRACKER_IDX_W-1:0]            act_index;
  logic                                act_go;
  logic [RR_IDX_W-1:0]                 act_rr;
  logic                                md_valid;
  logic                                md_late;
  logic [1:0]                          md_bank;
  logic [6:0]                          md_word;
  logic [RR_IDX_W-1:0]                 md_rr;
  logic [TRACKER_IDX_W-1:0]            md_index;
  logic                                claim_valid;
  logic [1:0]                          claim_bank;
  logic                                fw_valid;
  logic [WPQ_IDX_W-1:0]                fw_src;
  logic [RR_IDX_W-1:0]                 fw_dst;
  logic                                fw_land_valid;
  logic [TRACKER_IDX_W-1:0]            fw_land_index;
  logic                                md_land_valid;
  logic [TRACKER_IDX_W-1:0]            md_land_index;
  logic [1:0]                          bus_busy;

  logic [TRACKER_DEPTH-1:0]            release_pick;
  logic                                queue_empty;
  logic                                free_valid;
  logic [TRACKER_IDX_W-1:0]            free_index;
  logic                                sd_valid;
  logic [RR_IDX_W-1:0]                 sd_entry;
  logic                                rr_return_valid;
  logic [RR_IDX_W-1:0]                 rr_return_entry;

  logic [WPQ_DEPTH-1:0]                drain_select;
  logic                                dr_valid;
  logic [WPQ_IDX_W-1:0]                dr_entry;
  logic                                dr_beat;
  logic [2:0]                          drain_busy;
  logic [1:0]                          drain_bank [3];
  logic                                write_valid;
  logic [1:0]                          write_bank;
  logic [7:0]                          write_addr;
  logic                                drained_valid;
  logic [WPQ_IDX_W-1:0]                drained_entry;

  logic [1:0]                          rd_valid;
  logic [RR_IDX_W-1:0]                 rd_entry [2];
  logic [1:0]                          rd_beat;
  logic [31:0]                         rd_data [LANES];

  logic [WLAT_W-1:0]                   ctrl_wl;
  logic                                ctrl_measure;
  logic                                train_start;
  logic                                table_ce;
  logic                                table_we;
  logic [7:0]                          table_addr;
  logic [31:0]                         table_wdata;
  logic [31:0]                         table_rdata;

  pmr_cmd u_cmd (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_addr      (cmd_addr),
    .cmd_id        (cmd_id),
    .trk_free_any  (trk_free_any),
    .relq_empty    (queue_empty),
    .xread_pending (xread_pending),
    .dec_read      (dec_read),
    .dec_write     (dec_write),
    .dec_send      (dec_send),
    .dec_line      (dec_line),
    .dec_id        (dec_id),
    .cmd_error     (cmd_error),
    .credit_free   (credit_free),
    .drop_alert    (drop_alert),
    .extra_alert   (|extra_q),
    .rsp_wcredit   (rsp_wcredit),
    .rsp_alert     (rsp_alert)
  );

  pmr_tracker u_tracker (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .alloc         (dec_read),
    .alloc_line    (dec_line),
    .alloc_id      (dec_id),
    .free_any      (trk_free_any),
    .outstanding   (trk_outstanding),
    .latency       (table_rdata[7:0]),
    .wpq_valid     (tag_valid),
    .wpq_freed     (tag_freed),
    .write_line    (dec_line),
    .write_hold    (trk_write_hold),
    .expired       (trk_expired),
    .pick          (pick),
    .entry_line    (trk_line),
    .entry_mask    (trk_mask),
    .act_valid     (act_valid),
    .act_index     (act_index),
    .act_go        (act_go),
    .act_rr        (act_rr),
    .fw_land_valid (fw_land_valid),
    .fw_land_index (fw_land_index),
    .md_land_valid (md_land_valid),
    .md_land_index (md_land_index),
    .land_now      (trk_land_now),
    .landed        (trk_landed),
    .entry_id      (trk_id),
    .entry_rr      (trk_rr),
    .release_pick  (release_pick),
    .free_valid    (free_valid),
    .free_index    (free_index)
  );

  pmr_wpq_tags u_wpq_tags (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flush         (flush),
    .alloc         (dec_write),
    .alloc_line    (dec_line),
    .all_trained   (&trained_q),
    .alloc_hold    (trk_write_hold),
    .free_any      (),
    .valid_count   (tag_count),
    .push_valid    (push_valid),
    .push_entry    (push_entry),
    .rpt_valid     (rpt_valid_q),
    .rpt_entry     (rpt_entry_q),
    .rpt_ok        (rpt_ok_q),
    .rpt_crc       (rpt_crc_q),
    .rpt_lane      (rpt_lane_q),
    .hold_clear    (trk_land_now),
    .select        (drain_select),
    .drained_valid (drained_valid),
    .drained_entry (drained_entry),
    .valid         (tag_valid),
    .dropped       (tag_dropped),
    .landed        (tag_landed),
    .held          (tag_held),
    .selected      (tag_selected),
    .drained       (tag_drained),
    .line          (tag_line),
    .older         (tag_older),
    .freed         (tag_freed),
    .credit_free   (credit_free),
    .drop_alert    (drop_alert),
    .alert_set     (drop_reason)
  );

  pmr_stage u_stage (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (flush),
    .expired         (trk_expired),
    .pick            (pick),
    .entry_line      (trk_line),
    .entry_mask      (trk_mask),
    .act_valid       (act_valid),
    .act_index       (act_index),
    .act_go          (act_go),
    .act_rr          (act_rr),
    .rr_return_valid (rr_return_valid),
    .rr_return_entry (rr_return_entry),
    .tag_valid       (tag_valid),
    .tag_dropped     (tag_dropped),
    .tag_landed      (tag_landed),
    .tag_line        (tag_line),
    .tag_older       (tag_older),
    .tag_freed       (tag_freed),
    .bus_busy        (bus_busy),
    .drain_busy      (drain_busy),
    .drain_bank      (drain_bank),
    .md_valid        (md_valid),
    .md_late         (md_late),
    .md_bank         (md_bank),
    .md_word         (md_word),
    .md_rr           (md_rr),
    .md_index        (md_index),
    .claim_valid     (claim_valid),
    .claim_bank      (claim_bank),
    .fw_valid        (fw_valid),
    .fw_src          (fw_src),
    .fw_dst          (fw_dst),
    .fw_land_valid   (fw_land_valid),
    .fw_land_index   (fw_land_index)
  );

  pmr_release u_release (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (flush),
    .landed          (trk_landed),
    .entry_id        (trk_id),
    .entry_rr        (trk_rr),
    .release_pick    (release_pick),
    .rsp_ready       (rsp_ready),
    .rsp_id          (rsp_id),
    .queue_empty     (queue_empty),
    .send            (dec_send),
    .free_valid      (free_valid),
    .free_index      (free_index),
    .sd_valid        (sd_valid),
    .sd_entry        (sd_entry),
    .rr_return_valid (rr_return_valid),
    .rr_return_entry (rr_return_entry)
  );

  pmr_drain u_drain (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .tag_valid     (tag_valid),
    .tag_dropped   (tag_dropped),
    .tag_landed    (tag_landed),
    .tag_held      (tag_held),
    .tag_selected  (tag_selected),
    .tag_drained   (tag_drained),
    .tag_line      (tag_line),
    .tag_older     (tag_older),
    .claim_valid   (claim_valid),
    .claim_bank    (claim_bank),
    .select        (drain_select),
    .dr_valid      (dr_valid),
    .dr_entry      (dr_entry),
    .dr_beat       (dr_beat),
    .drain_busy    (drain_busy),
    .drain_bank    (drain_bank),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_addr    (write_addr),
    .drained_valid (drained_valid),
    .drained_entry (drained_entry),
    .flush_done    (flush_done)
  );

  pmr_media u_media (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flush         (flush),
    .md_valid      (md_valid),
    .md_late       (md_late),
    .md_bank       (md_bank),
    .md_word       (md_word),
    .md_rr         (md_rr),
    .md_index      (md_index),
    .bus_busy      (bus_busy),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_addr    (write_addr),
    .dr_data       (lane_dr_data),
    .rd_valid      (rd_valid),
    .rd_entry      (rd_entry),
    .rd_beat       (rd_beat),
    .rd_data       (rd_data),
    .md_land_valid (md_land_valid),
    .md_land_index (md_land_index)
  );

  // =========================================================================
  // Registers and latency table
  // =========================================================================

  pmr_csr u_csr (
    .apb_clk      (apb_clock),
    .apb_rst_n    (apb_reset_n),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk          (clk),
    .rst_n        (rst_n),
    .ctrl_wl      (ctrl_wl),
    .ctrl_measure (ctrl_measure),
    .train_start  (train_start),
    .alert_set    ({cmd_error, drop_reason[2], (|extra_q) && !flush, drop_reason[1:0]}),
    .wpq_count    (tag_count),
    .read_count   (trk_outstanding),
    .flush_done   (flush_done),
    .lane_locked  (locked_q),
    .lane_trained (trained_q),
    .lane_held    (held_q),
    .lane_slip    (slip_q),
    .lane_delay   (delay_q),
    .table_free   (!xread_pending),
    .table_ce     (table_ce),
    .table_we     (table_we),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .table_rdata  (table_rdata)
  );

  // XREADs in the transport register read the table; the APB side takes
  // any other cycle
  pmr_sram_256x32 u_latency_table (
    .clk   (clk),
    .ce    (xread_pending || table_ce),
    .we    (table_ce && table_we),
    .addr  (xread_pending ? dec_line[8:1] : table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  // =========================================================================
  // Broadcast registers, one set above each pair of lanes
  // =========================================================================

  localparam int GROUPS = LANES / 2;

  logic                 bc_push       [GROUPS];
  logic [WPQ_IDX_W-1:0] bc_push_entry [GROUPS];
  logic [WLAT_W-1:0]    bc_wlat       [GROUPS];
  logic                 bc_dr_valid   [GROUPS];
  logic [WPQ_IDX_W-1:0] bc_dr_entry   [GROUPS];
  logic                 bc_dr_beat    [GROUPS];
  logic                 bc_fw_valid   [GROUPS];
  logic [WPQ_IDX_W-1:0] bc_fw_src     [GROUPS];
  logic [RR_IDX_W-1:0]  bc_fw_dst     [GROUPS];
  logic                 bc_sd_valid   [GROUPS];
  logic [RR_IDX_W-1:0]  bc_sd_entry   [GROUPS];
  logic                 bc_tr_start   [GROUPS];
  logic                 bc_tr_measure [GROUPS];

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!rst_n) begin
        bc_push[g]       <= 1'b0;
        bc_dr_valid[g]   <= 1'b0;
        bc_fw_valid[g]   <= 1'b0;
        bc_sd_valid[g]   <= 1'b0;
        bc_tr_start[g]   <= 1'b0;
        bc_tr_measure[g] <= 1'b0;
        bc_wlat[g]       <= WLAT_W'(16);
      end else begin
        bc_push[g]       <= push_valid;
        bc_dr_valid[g]   <= dr_valid;
        bc_fw_valid[g]   <= fw_valid;
        bc_sd_valid[g]   <= sd_valid;
        bc_tr_start[g]   <= train_start;
        bc_tr_measure[g] <= ctrl_measure;
        bc_wlat[g]       <= ctrl_wl;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      bc_push_entry[g] <= push_entry;
      bc_dr_entry[g]   <= dr_entry;
      bc_dr_beat[g]    <= dr_beat;
      bc_fw_src[g]     <= fw_src;
      bc_fw_dst[g]     <= fw_dst;
      bc_sd_entry[g]   <= sd_entry;
    end
  end

  // =========================================================================
  // Lanes
  // =========================================================================

  // Each lane's tx group has a clock pin of its own. Its mux passes core_clk,
  // or scan_clk in shift, and the layout takes the mux's inputs from the
  // leaves that drive the lane's core_clk and scan_clk pins and puts the
  // planned offset after it (specification, tx launch clock pin).
  logic [LANES-1:0] lane_clk_tx;

  pmr_clock_mux u_tx_clock_mux0 (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clk_tx[0])
  );

  pmr_clock_mux u_tx_clock_mux1 (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clk_tx[1])
  );

  pmr_clock_mux u_tx_clock_mux2 (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clk_tx[2])
  );

  pmr_clock_mux u_tx_clock_mux3 (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clk_tx[3])
  );

  pmr_clock_mux u_tx_clock_mux4 (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clk_tx[4])
  );

  pmr_clock_mux u_tx_clock_mux5 (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clk_tx[5])
  );

  pmr_clock_mux u_tx_clock_mux6 (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clk_tx[6])
  );

  pmr_clock_mux u_tx_clock_mux7 (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clk_tx[7])
  );

  pmr_lane u_lane0 (
    .core_clk     (core_clk),
    .core_clk_tx  (lane_clk_tx[0]),
    .core_rst_n   (core_rst_n),
    .rx_clk       (rx_clk[0]),
    .rx_rst_n     (rx_rst_n[0]),
    .rx_dq        (rx_dq[31:0]),
    .rx_dbi_n     (rx_dbi_n[3:0]),
    .rx_crc       (rx_crc[3:0]),
    .rx_frame     (rx_frame[3:0]),
    .tx_clk       (tx_clk[0]),
    .tx_dq        (tx_dq[31:0]),
    .tx_dbi_n     (tx_dbi_n[3:0]),
    .tx_valid     (tx_valid[0]),
    .wr_push      (bc_push[0]),
    .wr_entry     (bc_push_entry[0]),
    .wr_wlat      (bc_wlat[0]),
    .wr_rpt_valid (lane_rpt_valid[0]),
    .wr_rpt_entry (lane_rpt_entry[0]),
    .wr_rpt_ok    (lane_rpt_ok[0]),
    .wr_rpt_crc   (lane_rpt_crc[0]),
    .wr_rpt_lane  (lane_rpt_lane[0]),
    .wr_extra     (lane_extra[0]),
    .dr_valid     (bc_dr_valid[0]),
    .dr_entry     (bc_dr_entry[0]),
    .dr_beat      (bc_dr_beat[0]),
    .dr_data      (lane_dr_data[0]),
    .rd_valid     (rd_valid[0]),
    .rd_entry     (rd_entry[0]),
    .rd_beat      (rd_beat[0]),
    .rd_data      (rd_data[0]),
    .fw_valid     (bc_fw_valid[0]),
    .fw_src       (bc_fw_src[0]),
    .fw_dst       (bc_fw_dst[0]),
    .sd_valid     (bc_sd_valid[0]),
    .sd_entry     (bc_sd_entry[0]),
    .tr_start     (bc_tr_start[0]),
    .tr_measure   (bc_tr_measure[0]),
    .tr_locked    (lane_locked[0]),
    .tr_trained   (lane_trained[0]),
    .tr_slip      (lane_slip[0]),
    .tr_delay     (lane_delay[0]),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  pmr_lane u_lane1 (
    .core_clk     (core_clk),
    .core_clk_tx  (lane_clk_tx[1]),
    .core_rst_n   (core_rst_n),
    .rx_clk       (rx_clk[1]),
    .rx_rst_n     (rx_rst_n[1]),
    .rx_dq        (rx_dq[63:32]),
    .rx_dbi_n     (rx_dbi_n[7:4]),
    .rx_crc       (rx_crc[7:4]),
    .rx_frame     (rx_frame[7:4]),
    .tx_clk       (tx_clk[1]),
    .tx_dq        (tx_dq[63:32]),
    .tx_dbi_n     (tx_dbi_n[7:4]),
    .tx_valid     (tx_valid[1]),
    .wr_push      (bc_push[0]),
    .wr_entry     (bc_push_entry[0]),
    .wr_wlat      (bc_wlat[0]),
    .wr_rpt_valid (lane_rpt_valid[1]),
    .wr_rpt_entry (lane_rpt_entry[1]),
    .wr_rpt_ok    (lane_rpt_ok[1]),
    .wr_rpt_crc   (lane_rpt_crc[1]),
    .wr_rpt_lane  (lane_rpt_lane[1]),
    .wr_extra     (lane_extra[1]),
    .dr_valid     (bc_dr_valid[0]),
    .dr_entry     (bc_dr_entry[0]),
    .dr_beat      (bc_dr_beat[0]),
    .dr_data      (lane_dr_data[1]),
    .rd_valid     (rd_valid[0]),
    .rd_entry     (rd_entry[0]),
    .rd_beat      (rd_beat[0]),
    .rd_data      (rd_data[1]),
    .fw_valid     (bc_fw_valid[0]),
    .fw_src       (bc_fw_src[0]),
    .fw_dst       (bc_fw_dst[0]),
    .sd_valid     (bc_sd_valid[0]),
    .sd_entry     (bc_sd_entry[0]),
    .tr_start     (bc_tr_start[0]),
    .tr_measure   (bc_tr_measure[0]),
    .tr_locked    (lane_locked[1]),
    .tr_trained   (lane_trained[1]),
    .tr_slip      (lane_slip[1]),
    .tr_delay     (lane_delay[1]),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  pmr_lane u_lane2 (
    .core_clk     (core_clk),
    .core_clk_tx  (lane_clk_tx[2]),
    .core_rst_n   (core_rst_n),
    .rx_clk       (rx_clk[2]),
    .rx_rst_n     (rx_rst_n[2]),
    .rx_dq        (rx_dq[95:64]),
    .rx_dbi_n     (rx_dbi_n[11:8]),
    .rx_crc       (rx_crc[11:8]),
    .rx_frame     (rx_frame[11:8]),
    .tx_clk       (tx_clk[2]),
    .tx_dq        (tx_dq[95:64]),
    .tx_dbi_n     (tx_dbi_n[11:8]),
    .tx_valid     (tx_valid[2]),
    .wr_push      (bc_push[1]),
    .wr_entry     (bc_push_entry[1]),
    .wr_wlat      (bc_wlat[1]),
    .wr_rpt_valid (lane_rpt_valid[2]),
    .wr_rpt_entry (lane_rpt_entry[2]),
    .wr_rpt_ok    (lane_rpt_ok[2]),
    .wr_rpt_crc   (lane_rpt_crc[2]),
    .wr_rpt_lane  (lane_rpt_lane[2]),
    .wr_extra     (lane_extra[2]),
    .dr_valid     (bc_dr_valid[1]),
    .dr_entry     (bc_dr_entry[1]),
    .dr_beat      (bc_dr_beat[1]),
    .dr_data      (lane_dr_data[2]),
    .rd_valid     (rd_valid[0]),
    .rd_entry     (rd_entry[0]),
    .rd_beat      (rd_beat[0]),
    .rd_data      (rd_data[2]),
    .fw_valid     (bc_fw_valid[1]),
    .fw_src       (bc_fw_src[1]),
    .fw_dst       (bc_fw_dst[1]),
    .sd_valid     (bc_sd_valid[1]),
    .sd_entry     (bc_sd_entry[1]),
    .tr_start     (bc_tr_start[1]),
    .tr_measure   (bc_tr_measure[1]),
    .tr_locked    (lane_locked[2]),
    .tr_trained   (lane_trained[2]),
    .tr_slip      (lane_slip[2]),
    .tr_delay     (lane_delay[2]),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  pmr_lane u_lane3 (
    .core_clk     (core_clk),
    .core_clk_tx  (lane_clk_tx[3]),
    .core_rst_n   (core_rst_n),
    .rx_clk       (rx_clk[3]),
    .rx_rst_n     (rx_rst_n[3]),
    .rx_dq        (rx_dq[127:96]),
    .rx_dbi_n     (rx_dbi_n[15:12]),
    .rx_crc       (rx_crc[15:12]),
    .rx_frame     (rx_frame[15:12]),
    .tx_clk       (tx_clk[3]),
    .tx_dq        (tx_dq[127:96]),
    .tx_dbi_n     (tx_dbi_n[15:12]),
    .tx_valid     (tx_valid[3]),
    .wr_push      (bc_push[1]),
    .wr_entry     (bc_push_entry[1]),
    .wr_wlat      (bc_wlat[1]),
    .wr_rpt_valid (lane_rpt_valid[3]),
    .wr_rpt_entry (lane_rpt_entry[3]),
    .wr_rpt_ok    (lane_rpt_ok[3]),
    .wr_rpt_crc   (lane_rpt_crc[3]),
    .wr_rpt_lane  (lane_rpt_lane[3]),
    .wr_extra     (lane_extra[3]),
    .dr_valid     (bc_dr_valid[1]),
    .dr_entry     (bc_dr_entry[1]),
    .dr_beat      (bc_dr_beat[1]),
    .dr_data      (lane_dr_data[3]),
    .rd_valid     (rd_valid[0]),
    .rd_entry     (rd_entry[0]),
    .rd_beat      (rd_beat[0]),
    .rd_data      (rd_data[3]),
    .fw_valid     (bc_fw_valid[1]),
    .fw_src       (bc_fw_src[1]),
    .fw_dst       (bc_fw_dst[1]),
    .sd_valid     (bc_sd_valid[1]),
    .sd_entry     (bc_sd_entry[1]),
    .tr_start     (bc_tr_start[1]),
    .tr_measure   (bc_tr_measure[1]),
    .tr_locked    (lane_locked[3]),
    .tr_trained   (lane_trained[3]),
    .tr_slip      (lane_slip[3]),
    .tr_delay     (lane_delay[3]),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  pmr_lane u_lane4 (
    .core_clk     (core_clk),
    .core_clk_tx  (lane_clk_tx[4]),
    .core_rst_n   (core_rst_n),
    .rx_clk       (rx_clk[4]),
    .rx_rst_n     (rx_rst_n[4]),
    .rx_dq        (rx_dq[159:128]),
    .rx_dbi_n     (rx_dbi_n[19:16]),
    .rx_crc       (rx_crc[19:16]),
    .rx_frame     (rx_frame[19:16]),
    .tx_clk       (tx_clk[4]),
    .tx_dq        (tx_dq[159:128]),
    .tx_dbi_n     (tx_dbi_n[19:16]),
    .tx_valid     (tx_valid[4]),
    .wr_push      (bc_push[2]),
    .wr_entry     (bc_push_entry[2]),
    .wr_wlat      (bc_wlat[2]),
    .wr_rpt_valid (lane_rpt_valid[4]),
    .wr_rpt_entry (lane_rpt_entry[4]),
    .wr_rpt_ok    (lane_rpt_ok[4]),
    .wr_rpt_crc   (lane_rpt_crc[4]),
    .wr_rpt_lane  (lane_rpt_lane[4]),
    .wr_extra     (lane_extra[4]),
    .dr_valid     (bc_dr_valid[2]),
    .dr_entry     (bc_dr_entry[2]),
    .dr_beat      (bc_dr_beat[2]),
    .dr_data      (lane_dr_data[4]),
    .rd_valid     (rd_valid[1]),
    .rd_entry     (rd_entry[1]),
    .rd_beat      (rd_beat[1]),
    .rd_data      (rd_data[4]),
    .fw_valid     (bc_fw_valid[2]),
    .fw_src       (bc_fw_src[2]),
    .fw_dst       (bc_fw_dst[2]),
    .sd_valid     (bc_sd_valid[2]),
    .sd_entry     (bc_sd_entry[2]),
    .tr_start     (bc_tr_start[2]),
    .tr_measure   (bc_tr_measure[2]),
    .tr_locked    (lane_locked[4]),
    .tr_trained   (lane_trained[4]),
    .tr_slip      (lane_slip[4]),
    .tr_delay     (lane_delay[4]),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16])
  );

  pmr_lane u_lane5 (
    .core_clk     (core_clk),
    .core_clk_tx  (lane_clk_tx[5]),
    .core_rst_n   (core_rst_n),
    .rx_clk       (rx_clk[5]),
    .rx_rst_n     (rx_rst_n[5]),
    .rx_dq        (rx_dq[191:160]),
    .rx_dbi_n     (rx_dbi_n[23:20]),
    .rx_crc       (rx_crc[23:20]),
    .rx_frame     (rx_frame[23:20]),
    .tx_clk       (tx_clk[5]),
    .tx_dq        (tx_dq[191:160]),
    .tx_dbi_n     (tx_dbi_n[23:20]),
    .tx_valid     (tx_valid[5]),
    .wr_push      (bc_push[2]),
    .wr_entry     (bc_push_entry[2]),
    .wr_wlat      (bc_wlat[2]),
    .wr_rpt_valid (lane_rpt_valid[5]),
    .wr_rpt_entry (lane_rpt_entry[5]),
    .wr_rpt_ok    (lane_rpt_ok[5]),
    .wr_rpt_crc   (lane_rpt_crc[5]),
    .wr_rpt_lane  (lane_rpt_lane[5]),
    .wr_extra     (lane_extra[5]),
    .dr_valid     (bc_dr_valid[2]),
    .dr_entry     (bc_dr_entry[2]),
    .dr_beat      (bc_dr_beat[2]),
    .dr_data      (lane_dr_data[5]),
    .rd_valid     (rd_valid[1]),
    .rd_entry     (rd_entry[1]),
    .rd_beat      (rd_beat[1]),
    .rd_data      (rd_data[5]),
    .fw_valid     (bc_fw_valid[2]),
    .fw_src       (bc_fw_src[2]),
    .fw_dst       (bc_fw_dst[2]),
    .sd_valid     (bc_sd_valid[2]),
    .sd_entry     (bc_sd_entry[2]),
    .tr_start     (bc_tr_start[2]),
    .tr_measure   (bc_tr_measure[2]),
    .tr_locked    (lane_locked[5]),
    .tr_trained   (lane_trained[5]),
    .tr_slip      (lane_slip[5]),
    .tr_delay     (lane_delay[5]),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20])
  );

  pmr_lane u_lane6 (
    .core_clk     (core_clk),
    .core_clk_tx  (lane_clk_tx[6]),
    .core_rst_n   (core_rst_n),
    .rx_clk       (rx_clk[6]),
    .rx_rst_n     (rx_rst_n[6]),
    .rx_dq        (rx_dq[223:192]),
    .rx_dbi_n     (rx_dbi_n[27:24]),
    .rx_crc       (rx_crc[27:24]),
    .rx_frame     (rx_frame[27:24]),
    .tx_clk       (tx_clk[6]),
    .tx_dq        (tx_dq[223:192]),
    .tx_dbi_n     (tx_dbi_n[27:24]),
    .tx_valid     (tx_valid[6]),
    .wr_push      (bc_push[3]),
    .wr_entry     (bc_push_entry[3]),
    .wr_wlat      (bc_wlat[3]),
    .wr_rpt_valid (lane_rpt_valid[6]),
    .wr_rpt_entry (lane_rpt_entry[6]),
    .wr_rpt_ok    (lane_rpt_ok[6]),
    .wr_rpt_crc   (lane_rpt_crc[6]),
    .wr_rpt_lane  (lane_rpt_lane[6]),
    .wr_extra     (lane_extra[6]),
    .dr_valid     (bc_dr_valid[3]),
    .dr_entry     (bc_dr_entry[3]),
    .dr_beat      (bc_dr_beat[3]),
    .dr_data      (lane_dr_data[6]),
    .rd_valid     (rd_valid[1]),
    .rd_entry     (rd_entry[1]),
    .rd_beat      (rd_beat[1]),
    .rd_data      (rd_data[6]),
    .fw_valid     (bc_fw_valid[3]),
    .fw_src       (bc_fw_src[3]),
    .fw_dst       (bc_fw_dst[3]),
    .sd_valid     (bc_sd_valid[3]),
    .sd_entry     (bc_sd_entry[3]),
    .tr_start     (bc_tr_start[3]),
    .tr_measure   (bc_tr_measure[3]),
    .tr_locked    (lane_locked[6]),
    .tr_trained   (lane_trained[6]),
    .tr_slip      (lane_slip[6]),
    .tr_delay     (lane_delay[6]),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (scan_out[27:24])
  );

  pmr_lane u_lane7 (
    .core_clk     (core_clk),
    .core_clk_tx  (lane_clk_tx[7]),
    .core_rst_n   (core_rst_n),
    .rx_clk       (rx_clk[7]),
    .rx_rst_n     (rx_rst_n[7]),
    .rx_dq        (rx_dq[255:224]),
    .rx_dbi_n     (rx_dbi_n[31:28]),
    .rx_crc       (rx_crc[31:28]),
    .rx_frame     (rx_frame[31:28]),
    .tx_clk       (tx_clk[7]),
    .tx_dq        (tx_dq[255:224]),
    .tx_dbi_n     (tx_dbi_n[31:28]),
    .tx_valid     (tx_valid[7]),
    .wr_push      (bc_push[3]),
    .wr_entry     (bc_push_entry[3]),
    .wr_wlat      (bc_wlat[3]),
    .wr_rpt_valid (lane_rpt_valid[7]),
    .wr_rpt_entry (lane_rpt_entry[7]),
    .wr_rpt_ok    (lane_rpt_ok[7]),
    .wr_rpt_crc   (lane_rpt_crc[7]),
    .wr_rpt_lane  (lane_rpt_lane[7]),
    .wr_extra     (lane_extra[7]),
    .dr_valid     (bc_dr_valid[3]),
    .dr_entry     (bc_dr_entry[3]),
    .dr_beat      (bc_dr_beat[3]),
    .dr_data      (lane_dr_data[7]),
    .rd_valid     (rd_valid[1]),
    .rd_entry     (rd_entry[1]),
    .rd_beat      (rd_beat[1]),
    .rd_data      (rd_data[7]),
    .fw_valid     (bc_fw_valid[3]),
    .fw_src       (bc_fw_src[3]),
    .fw_dst       (bc_fw_dst[3]),
    .sd_valid     (bc_sd_valid[3]),
    .sd_entry     (bc_sd_entry[3]),
    .tr_start     (bc_tr_start[3]),
    .tr_measure   (bc_tr_measure[3]),
    .tr_locked    (lane_locked[7]),
    .tr_trained   (lane_trained[7]),
    .tr_slip      (lane_slip[7]),
    .tr_delay     (lane_delay[7]),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (scan_out[31:28])
  );

endmodule
