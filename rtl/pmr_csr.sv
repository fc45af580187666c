// ===========================================================================
// pmr_csr.sv : APB3 slave, registers and latency table access
// ===========================================================================

module pmr_csr
  import pmr_pkg::*;
(
  input  logic                      apb_clk,
  input  logic                      apb_rst_n,
  input  logic [11:0]               apb_paddr,
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,

  input  logic                      clk,
  input  logic                      rst_n,

  output logic [WLAT_W-1:0]         ctrl_wl,
  output logic                      ctrl_measure,
  output logic                      train_start,

  input  logic [6:0]                alert_set,
  input  logic [4:0]                wpq_count,
  input  logic [5:0]                read_count,
  input  logic                      flush_done,
  input  logic [LANES-1:0]          lane_locked,
  input  logic [LANES-1:0]          lane_trained,
  input  logic [LANES-1:0]          lane_held,
  input  logic [2*LANES-1:0]        lane_slip,
  input  logic [WLAT_W*LANES-1:0]   lane_delay,

  input  logic                      table_free,
  output logic                      table_ce,
  output logic                      table_we,
  output logic [7:0]                table_addr,
  output logic [31:0]               table_wdata,
  input  logic [31:0]               table_rdata
);

  // =========================================================================
  // APB side
  // =========================================================================

  typedef enum logic [1:0] {
    APB_IDLE = 2'd0,
    APB_WAIT = 2'd1,
    APB_DONE = 2'd2
  } apb_state_t;

  apb_state_t  apb_state;
  logic        request;
  logic [11:0] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        ack_seen;
  logic        core_up;
  logic        answer_valid;
  logic        answer_error;
  logic [31:0] answer_data;

  // The core's reset level reaches the APB side as a synchronous input
  pmr_sync #(.WIDTH(1)) u_core_up_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .async_in (rst_n),
    .sync_out (core_up)
  );

  pmr_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .async_in (answer_valid),
    .sync_out (ack_seen)
  );

  // The core's reset level arrives some apb_clk cycles late, so an access
  // that starts while it reads low waits a few cycles for the core before it
  // ends with pslverr. A fall seen during the access ends it at once.
  // The request is raised only once core_up reads high, so the core never
  // performs an access that this side has already ended with pslverr.
  localparam int DOWN_WAIT = 6;

  logic [2:0] down_count;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_state   <= APB_IDLE;
      request     <= 1'b0;
      down_count  <= '0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (apb_psel && apb_penable && !ack_seen) begin
            apb_state  <= APB_WAIT;
            request    <= core_up;
            down_count <= '0;
          end
        end
        APB_WAIT: begin
          if (ack_seen) begin
            apb_state   <= APB_DONE;
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= answer_error;
            apb_prdata  <= answer_error ? 32'd0 : answer_data;
          end else if (!core_up && (request || (down_count == 3'(DOWN_WAIT - 1)))) begin
            apb_state   <= APB_DONE;
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
          end else if (!core_up) begin
            down_count <= down_count + 3'd1;
          end else begin
            request <= 1'b1;
          end
        end
        default: begin
          apb_state   <= APB_IDLE;
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_prdata  <= '0;
        end
      endcase
    end
  end

  // Held stable from the request until the core has answered
  always_ff @(posedge apb_clk) begin
    if ((apb_state == APB_IDLE) && apb_psel && apb_penable) begin
      hold_addr  <= apb_paddr;
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata;
    end
  end

  // =========================================================================
  // Core side
  // =========================================================================

  typedef enum logic [1:0] {
    CORE_IDLE  = 2'd0,
    CORE_TABLE = 2'd1,
    CORE_READ  = 2'd2
  } core_state_t;

  core_state_t core_state;
  logic        request_seen;
  logic        apb_up;

  pmr_sync #(.WIDTH(1)) u_apb_up_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (apb_rst_n),
    .sync_out (apb_up)
  );

  // Runs through core reset, so that an answer given before the reset is
  // held until the APB side drops its request
  pmr_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_seen)
  );

  // -------------------------------------------------------------------------
  // Address decode
  // -------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_TRAIN  = 12'h008;
  localparam logic [11:0] ADDR_SLIP   = 12'h00C;
  localparam logic [11:0] ADDR_DELAY0 = 12'h010;
  localparam logic [11:0] ADDR_DELAY1 = 12'h014;
  localparam logic [11:0] ADDR_ALERT  = 12'h018;
  localparam logic [11:0] ADDR_STATUS = 12'h01C;

  logic [11:0] word_addr;
  logic        is_table;
  logic        is_listed;
  logic        start_access;

  assign word_addr    = {hold_addr[11:2], 2'b00};
  assign is_table     = (hold_addr[11:10] == 2'b01) && (hold_addr[1:0] == 2'b00);
  assign start_access = (core_state == CORE_IDLE) && apb_up && request_seen && !answer_valid;

  // A byte address that is not word aligned is not listed
  always_comb begin
    case (word_addr)
      ADDR_ID, ADDR_CTRL, ADDR_TRAIN, ADDR_SLIP,
      ADDR_DELAY0, ADDR_DELAY1, ADDR_ALERT, ADDR_STATUS: is_listed = 1'b1;
      default: is_listed = is_table;
    endcase
    if (hold_addr[1:0] != 2'b00) begin
      is_listed = 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Registers
  // -------------------------------------------------------------------------

  logic [6:0]  alert;
  logic        reg_write;
  logic [31:0] reg_rdata;
  logic [31:0] lane_delay_word [2];

  assign reg_write = start_access && hold_write && is_listed && !is_table;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      lane_delay_word[w] = '0;
      for (int l = 0; l < 4; l++) begin
        lane_delay_word[w][8*l +: WLAT_W] = lane_delay[WLAT_W*(4*w+l) +: WLAT_W];
      end
    end
  end

  always_comb begin
    reg_rdata = '0;
    case (word_addr)
      ADDR_ID:     reg_rdata = {24'h504D52, 8'(WPQ_DEPTH)};
      ADDR_CTRL:   reg_rdata = {23'd0, ctrl_measure, 2'd0, ctrl_wl};
      ADDR_TRAIN:  reg_rdata = {8'd0, lane_held, lane_trained, lane_locked};
      ADDR_SLIP:   reg_rdata = {16'd0, lane_slip};
      ADDR_DELAY0: reg_rdata = lane_delay_word[0];
      ADDR_DELAY1: reg_rdata = lane_delay_word[1];
      ADDR_ALERT:  reg_rdata = {25'd0, alert};
      ADDR_STATUS: reg_rdata = {15'd0, flush_done, 5'd0, read_count, wpq_count};
      default:     reg_rdata = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_wl      <= WLAT_W'(16);
      ctrl_measure <= 1'b0;
      train_start  <= 1'b0;
      alert        <= '0;
    end else begin
      train_start <= reg_write && (word_addr == ADDR_TRAIN) && hold_wdata[0];
      if (reg_write && (word_addr == ADDR_CTRL)) begin
        ctrl_wl      <= hold_wdata[WLAT_W-1:0];
        ctrl_measure <= hold_wdata[8];
      end
      if (reg_write && (word_addr == ADDR_ALERT)) begin
        alert <= (alert & ~hold_wdata[6:0]) | alert_set;
      end else begin
        alert <= alert | alert_set;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Access sequencing and answer
  // -------------------------------------------------------------------------

  // A core reset keeps the answer to an access already performed, and gives
  // one to a table write made at the reset edge, so that the APB side never
  // ends a performed access with pslverr.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state   <= CORE_IDLE;
      answer_valid <= (answer_valid && request_seen) || (table_ce && hold_write);
    end else if (!apb_up) begin
      core_state   <= CORE_IDLE;
      answer_valid <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (start_access && is_table) begin
            core_state <= CORE_TABLE;
          end else if (start_access) begin
            answer_valid <= 1'b1;
          end else if (!request_seen) begin
            answer_valid <= 1'b0;
          end
        end
        CORE_TABLE: begin
          if (table_free) begin
            core_state   <= hold_write ? CORE_IDLE : CORE_READ;
            answer_valid <= hold_write;
          end
        end
        default: begin
          core_state   <= CORE_IDLE;
          answer_valid <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_access) begin
      answer_error <= !is_listed;
      answer_data  <= is_listed ? reg_rdata : 32'd0;
    end else if (core_state == CORE_READ) begin
      answer_data <= table_rdata;
    end
  end

  assign table_ce    = (core_state == CORE_TABLE) && table_free;
  assign table_we    = hold_write;
  assign table_addr  = hold_addr[9:2];
  assign table_wdata = hold_wdata;

endmodule
