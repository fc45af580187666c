// ===========================================================================
// pmr_cmd.sv : command input, decode, credits and alerts
// ===========================================================================

module pmr_cmd
  import pmr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,

  input  logic              cmd_valid,
  input  logic [1:0]        cmd_op,
  input  logic [LINE_W-1:0] cmd_addr,
  input  logic [ID_W-1:0]   cmd_id,

  input  logic              trk_free_any,
  input  logic              relq_empty,

  output logic              xread_pending,
  output logic              dec_read,
  output logic              dec_write,
  output logic              dec_send,
  output logic [LINE_W-1:0] dec_line,
  output logic [ID_W-1:0]   dec_id,
  output logic [2:0]        cmd_error,

  input  logic              credit_free,
  input  logic              drop_alert,
  input  logic              extra_alert,

  output logic              rsp_wcredit,
  output logic              rsp_alert
);

  // -------------------------------------------------------------------------
  // Edge 0 input register and edge 1 transport register
  // -------------------------------------------------------------------------

  logic              in_valid;
  logic [1:0]        in_op;
  logic [LINE_W-1:0] in_line;
  logic [ID_W-1:0]   in_id;
  logic              mid_valid;
  logic [1:0]        mid_op;
  logic [LINE_W-1:0] mid_line;
  logic [ID_W-1:0]   mid_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      in_op     <= OP_NOP;
      mid_valid <= 1'b0;
      mid_op    <= OP_NOP;
    end else begin
      in_valid  <= cmd_valid && (cmd_op != OP_NOP);
      in_op     <= cmd_op;
      mid_valid <= in_valid;
      mid_op    <= in_op;
    end
  end

  always_ff @(posedge clk) begin
    in_line  <= cmd_addr;
    in_id    <= cmd_id;
    mid_line <= in_line;
    mid_id   <= in_id;
  end

  // -------------------------------------------------------------------------
  // Credits held by the host
  // -------------------------------------------------------------------------

  // An XWRITE may spend a credit from the pin cycle after its rsp_wcredit
  // pulse, so the pulse is counted two edges after it rose, in time for the
  // decode of that pin cycle. The free list cannot decide instead, because a
  // freed entry reaches it before its credit reaches the pins.
  logic       credit_seen;
  logic [5:0] host_credits;
  logic       credit_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_seen  <= 1'b0;
      host_credits <= '0;
    end else begin
      credit_seen  <= rsp_wcredit;
      host_credits <= host_credits + 6'(credit_seen) - 6'(dec_write);
    end
  end

  assign credit_held = (host_credits != '0);

  // -------------------------------------------------------------------------
  // Decode at edge 2
  // -------------------------------------------------------------------------

  logic is_read;
  logic is_write;
  logic is_send;

  assign is_read  = mid_valid && (mid_op == OP_XREAD) && !flush;
  assign is_write = mid_valid && (mid_op == OP_XWRITE) && !flush;
  assign is_send  = mid_valid && (mid_op == OP_SEND) && !flush;

  // The latency table is read for every XREAD in the transport register
  assign xread_pending = mid_valid && (mid_op == OP_XREAD);

  assign dec_read  = is_read && trk_free_any;
  assign dec_write = is_write && credit_held;
  assign dec_send  = is_send && !relq_empty;
  assign dec_line  = mid_line;
  assign dec_id    = mid_id;

  logic [2:0] error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= '0;
    end else begin
      error_q[0] <= is_write && !credit_held;
      error_q[1] <= is_read && !trk_free_any;
      error_q[2] <= is_send && relq_empty;
    end
  end

  assign cmd_error = error_q;

  // -------------------------------------------------------------------------
  // Write credits
  // -------------------------------------------------------------------------

  logic [5:0] credit_count;
  logic       credit_pulse;
  logic       credit_out;

  assign credit_pulse = (credit_count != '0);

  // From the flush on no credit reaches the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= 6'(WPQ_DEPTH);
      credit_out   <= 1'b0;
      rsp_wcredit  <= 1'b0;
    end else begin
      credit_count <= credit_count + 6'(credit_free) - 6'(credit_pulse);
      credit_out   <= credit_pulse;
      rsp_wcredit  <= credit_out && !flush;
    end
  end

  // -------------------------------------------------------------------------
  // Alert pulses
  // -------------------------------------------------------------------------

  logic [5:0] alert_count;
  logic [1:0] alert_new;
  logic       alert_pulse;
  logic       alert_out;
  logic       command_error;

  assign command_error = |error_q;
  assign alert_new     = 2'(command_error) + 2'(drop_alert) + 2'(extra_alert);
  assign alert_pulse   = (alert_count != '0);

  // From the flush on no alert reaches the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alert_count <= '0;
      alert_out   <= 1'b0;
      rsp_alert   <= 1'b0;
    end else begin
      alert_count <= alert_count + 6'(alert_new) - 6'(alert_pulse);
      alert_out   <= alert_pulse;
      rsp_alert   <= alert_out && !flush;
    end
  end

endmodule
