// ===========================================================================
// pmr_tb.sv : self-checking top-level testbench
// ===========================================================================

module pmr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pmr_pkg::*;
  import pmr_tb_pkg::*;

  // ===========================================================================
  // Run settings
  // ===========================================================================

  localparam real APB_PERIOD  = 10.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam int  TRAIN_REG  = 12'h008;
  localparam int  CTRL_REG   = 12'h004;
  localparam int  ALERT_REG  = 12'h018;
  localparam int  STATUS_REG = 12'h01C;
  localparam int  ID_REG     = 12'h000;
  localparam int  SLIP_REG   = 12'h00C;
  localparam int  DELAY0_REG = 12'h010;
  localparam int  DELAY1_REG = 12'h014;
  localparam int  TABLE_BASE = 12'h400;

  // Cycles from the pready of TRAIN.START until every lane has restarted
  localparam int  START_CYCLES = 8;

  // Alert bits
  localparam int ALERT_CRC     = 0;
  localparam int ALERT_MISSING = 1;
  localparam int ALERT_EXTRA   = 2;
  localparam int ALERT_LANE    = 3;
  localparam int ALERT_CREDIT  = 4;
  localparam int ALERT_TRACKER = 5;
  localparam int ALERT_SEND    = 6;

  // Burst faults on one lane
  localparam int FAULT_NONE    = 0;
  localparam int FAULT_CRC     = 1;
  localparam int FAULT_DATA    = 2;
  localparam int FAULT_DBI     = 3;
  localparam int FAULT_MISSING = 4;
  localparam int FAULT_SHIFT   = 5;
  localparam int FAULT_FRAME   = 6;

  // Lane hold: TRAIN shows a flag within this many cycles after WL of its
  // event, and the 128-cycle settling window after training is waited out
  // with some margin
  localparam int HOLD_VISIBLE  = 32;
  localparam int SETTLE_CYCLES = 140;

  // The design's settling window, and the cycles after WL of its pin cycle
  // within which an event reaches the hold, for the lane delays of this
  // testbench (up to 10 cycles)
  localparam int WINDOW_CYCLES = 128;
  localparam int EVENT_CYCLES  = 20;

  string    test_name;
  string    test_names[$];
  int       seed;
  real      core_period;
  longint   watchdog_cycles;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic                     core_clk;
  logic                     core_rst_n;
  logic                     apb_clk;
  logic                     apb_rst_n;
  logic                     cmd_valid;
  logic [1:0]               cmd_op;
  logic [8:0]               cmd_addr;
  logic [7:0]               cmd_id;
  logic                     rsp_ready;
  logic [7:0]               rsp_id;
  logic                     rsp_wcredit;
  logic                     rsp_alert;
  logic                     pwr_fail;
  logic                     pwr_flush_done;
  logic [11:0]              apb_paddr;
  logic                     apb_psel;
  logic                     apb_penable;
  logic                     apb_pwrite;
  logic [31:0]              apb_pwdata;
  logic [31:0]              apb_prdata;
  logic                     apb_pready;
  logic                     apb_pslverr;
  logic [7:0]               rx_clk;
  logic [7:0]               rx_rst_n;
  logic [255:0]             rx_dq;
  logic [31:0]              rx_dbi_n;
  logic [31:0]              rx_crc;
  logic [31:0]              rx_frame;
  logic [7:0]               tx_clk;
  logic [255:0]             tx_dq;
  logic [31:0]              tx_dbi_n;
  logic [7:0]               tx_valid;
  logic                     scan_clk;
  logic                     scan_mode;
  logic                     scan_en;
  logic [SCAN_CHAINS-1:0]   scan_in;
  logic [SCAN_CHAINS-1:0]   scan_out;

  pmr_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_addr       (cmd_addr),
    .cmd_id         (cmd_id),
    .rsp_ready      (rsp_ready),
    .rsp_id         (rsp_id),
    .rsp_wcredit    (rsp_wcredit),
    .rsp_alert      (rsp_alert),
    .pwr_fail       (pwr_fail),
    .pwr_flush_done (pwr_flush_done),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .rx_dq          (rx_dq),
    .rx_dbi_n       (rx_dbi_n),
    .rx_crc         (rx_crc),
    .rx_frame       (rx_frame),
    .tx_clk         (tx_clk),
    .tx_dq          (tx_dq),
    .tx_dbi_n       (tx_dbi_n),
    .tx_valid       (tx_valid),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  pmr_ref_model model ();

  // ===========================================================================
  // Errors and random numbers
  // ===========================================================================

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30) $display("BENCH ERROR at edge %0d: %s", cycle, text);
  endfunction

  longint unsigned random_state = 64'h1;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % unsigned'(high - low + 1));
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int k = 0; k < 16; k++) value[32*k +: 32] = random32();
    return value;
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real core_high = 0;
  real core_low = 0;
  real rx_phase[8];
  bit  clocks_on = 0;
  bit  core_held = 0;
  int  cycle = 0;

  initial begin
    core_clk = 1'b0;
    apb_clk = 1'b0;
    scan_clk = 1'b0;
    rx_clk = '0;
    wait (clocks_on);
    #(core_high);
    forever begin
      core_clk = !core_held;
      #(core_high);
      core_clk = 1'b0;
      #(core_low);
    end
  end

  initial begin
    wait (clocks_on);
    #(APB_PERIOD / 4.0);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  // A stopped rx clock stays low; rx_falls still counts its cycles for the driver.
  // While core_clk is held the rx clocks stop as well and are not counted.
  bit rx_stopped[8] = '{default: 1'b0};
  int rx_falls[8] = '{default: 0};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_clock
    initial begin
      wait (clocks_on);
      #(core_high + rx_phase[lane]);
      forever begin
        rx_clk[lane] = !rx_stopped[lane] && !core_held;
        #(core_high);
        rx_clk[lane] = 1'b0;
        if (!core_held) rx_falls[lane]++;
        #(core_low);
      end
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // ===========================================================================
  // Host state
  // ===========================================================================

  typedef struct {
    int           op;
    int           line;
    int           id;
    int           at_pin;
    bit           force_issue;
    bit           burst_anyway;
    logic [511:0] data;
    int           fault[8];
    int           fault_arg[8];
  } request_t;

  request_t     cmd_queue[$];
  int           credits = 0;
  int           last_xwrite_pin = 0;
  int           last_send_pin = 0;
  bit           auto_send = 0;
  bit           commands_allowed = 0;
  bit           id_busy[256] = '{default: 1'b0};
  int           wlat = 0;
  int           lane_skew[8];
  int           lane_slip[8];
  bit           pattern_on[8] = '{default: 1'b1};
  bit           pattern_broken = 0;
  bit           lane_trained[8] = '{default: 1'b0};
  int           last_write_index = 0;
  int           last_read_id = 0;
  int           last_freed_id = 0;
  bit           junk_on_idle = 0;

  // Responses
  int           alert_count = 0;
  bit           core_in_reset = 0;
  int           core_reset_edge = 0;
  int           core_release_edge = 0;
  bit           first_credit_seen = 0;
  int           first_credit_edge = 0;
  bit           flush_seen = 0;
  int           flush_edge = 0;
  bit           power_failed = 0;
  int           pwr_fail_edge = 0;

  // Sends waiting for their burst. The read is copied at the SEND, because its ID
  // may be reused from the next cycle.
  typedef struct {
    int           pin;
    int           id;
    int           line;
    int           read_pin;
    int           order_point;
    bit           any;
    logic [511:0] choices[$];
  } send_t;

  send_t        send_queue[$];
  int           tx_phase = 0;
  send_t        tx_send;
  logic [255:0] tx_word0;
  int           max_send_cycles = 0;
  int           sends_checked = 0;
  int           lines_checked = 0;
  logic [511:0] last_line;

  // Figures of the workload
  bit           measure_rx = 0;
  int           rx_burst_first = 0;
  int           rx_burst_last = 0;
  int           rx_burst_count = 0;
  bit           measure_tx = 0;
  int           tx_burst_first = 0;
  int           tx_burst_last = 0;
  int           tx_burst_count = 0;

  // ===========================================================================
  // Command driver
  // ===========================================================================

  function automatic bit can_send(input int pin);
    if (!auto_send) return 1'b0;
    if (pin - last_send_pin < 2) return 1'b0;
    return model.sendable(pin) > 0;
  endfunction

  function automatic bit can_issue(input request_t request, input int pin);
    if (request.force_issue) return 1'b1;
    case (request.op)
      OP_XWRITE: return credits > 0 && pin - last_xwrite_pin >= 2;
      OP_XREAD:  return model.outstanding < TRACKER_DEPTH && (request.id < 0 || !id_busy[request.id]);
      OP_SEND:   return pin - last_send_pin >= 2;
      default:   return 1'b1;
    endcase
  endfunction

  always @(negedge core_clk) begin
    int pin = 0;
    pin = cycle + 1;
    cmd_valid = 1'b0;
    if (junk_on_idle) begin
      // Idle cycles carry junk, and some are NOPs with cmd_valid high
      cmd_valid = random_range(0, 7) == 0;
      cmd_op = cmd_valid ? OP_NOP : 2'(random32());
      cmd_addr = 9'(random32());
      cmd_id = 8'(random32());
    end else begin
      cmd_op = OP_NOP;
      cmd_addr = '0;
      cmd_id = '0;
    end
    if ((commands_allowed || (judging && rsp_wcredit)) && !core_in_reset) begin
      if (cmd_queue.size() > 0 && cmd_queue[0].at_pin >= 0 && cmd_queue[0].at_pin <= pin) begin
        if (cmd_queue[0].at_pin < pin) fail($sformatf("command planned for pin cycle %0d missed",
                                                       cmd_queue[0].at_pin));
        issue(cmd_queue.pop_front(), pin);
      end else if (can_send(pin)) begin
        request_t send_request;
        send_request.op = OP_SEND;
        issue(send_request, pin);
      end else if (cmd_queue.size() > 0 && cmd_queue[0].at_pin < 0 && can_issue(cmd_queue[0], pin)) begin
        issue(cmd_queue.pop_front(), pin);
      end
    end
  end

  function automatic void issue(input request_t request, input int pin);
    if (request.op == OP_XREAD && request.id < 0) request.id = free_id();
    if (request.op == OP_XWRITE) request.data = random_line();
    if (trace) $display("pin %0d: op %0d line %0d id %0d", pin, request.op, request.line, request.id);
    cmd_valid = 1'b1;
    cmd_op = 2'(request.op);
    cmd_addr = 9'(request.line);
    cmd_id = 8'(request.id);
    case (request.op)
      OP_XWRITE: issue_write(request, pin);
      OP_XREAD:  issue_read(request, pin);
      OP_SEND:   issue_send(pin);
      default:   ;
    endcase
  endfunction

  function automatic void issue_read(input request_t request, input int pin);
    if (model.outstanding >= TRACKER_DEPTH) begin
      model.expect_alert(ALERT_TRACKER, 1'b1);
      return;
    end
    id_busy[request.id] = 1'b1;
    last_read_id = request.id;
    ready_deadline[request.id] = -1;
    ready_passed[request.id] = 0;
    model.xread(pin, request.id, request.line);
    for (int id = 0; id < 256; id++) begin
      if (ready_deadline[id] >= 0 && model.reads[request.id].order_min <= ready_deadline[id]) begin
        ready_deadline[id] = -1;
      end
    end
  endfunction

  function automatic void issue_send(input int pin);
    send_t        entry;
    logic [511:0] choices[$];
    bit           any;
    last_send_pin = pin;
    entry.pin = pin;
    entry.id = model.send(pin);
    if (entry.id < 0) begin
      model.expect_alert(ALERT_SEND, 1'b1);
      return;
    end
    id_busy[entry.id] = 1'b0;
    last_freed_id = entry.id;
    entry.line = model.reads[entry.id].line;
    entry.read_pin = model.reads[entry.id].pin;
    entry.order_point = model.reads[entry.id].order_min;
    void'(model.read_candidates(entry.id, choices, any));
    entry.choices = choices;
    entry.any = any;
    send_queue.push_back(entry);
  endfunction

  function automatic int burst_kind(input int fault, input int argument);
    case (fault)
      FAULT_CRC, FAULT_DATA, FAULT_DBI: return model.BURST_BAD;
      FAULT_MISSING, FAULT_FRAME:       return model.BURST_ABSENT;
      FAULT_SHIFT:                      return (argument > 0) ? model.BURST_ABSENT :
                                               (argument < 0) ? model.BURST_EARLY : model.BURST_GOOD;
      default:                          return model.BURST_GOOD;
    endcase
  endfunction

  function automatic logic [7:0] trained_lanes();
    logic [7:0] mask;
    for (int lane = 0; lane < LANES; lane++) mask[lane] = lane_trained[lane];
    return mask;
  endfunction

  function automatic void issue_write(input request_t request, input int pin);
    int burst[8];
    last_xwrite_pin = pin;

    // An ignored XWRITE whose burst still comes is a stray burst on every lane
    if (credits == 0) begin
      model.expect_alert(ALERT_CREDIT, 1'b1);
      if (request.burst_anyway) begin
        for (int lane = 0; lane < LANES; lane++) begin
          schedule_burst(lane, pin + wlat + lane_skew[lane], request.data, FAULT_NONE, 0);
        end
        model.stray_bursts(trained_lanes(), pin + wlat + HOLD_VISIBLE);
      end
      return;
    end

    credits--;
    for (int lane = 0; lane < LANES; lane++) begin
      schedule_burst(lane, pin + wlat + lane_skew[lane], request.data, request.fault[lane],
                     request.fault_arg[lane]);
      burst[lane] = burst_kind(request.fault[lane], request.fault_arg[lane]);
    end
    last_write_index = model.xwrite(pin, request.line, request.data, trained_lanes(), burst,
                                    pin + wlat + HOLD_VISIBLE);
  endfunction

  // ===========================================================================
  // Rx streams: host words by rx cycle, before the lane's slip
  // ===========================================================================

  // {frame[3:0], crc[3:0], dbi_n[3:0], dq[31:0]}
  logic [43:0] rx_schedule[longint];
  bit          rx_measured[longint];

  function automatic longint rx_key(input int lane, input int rx_cycle);
    return longint'(rx_cycle) * 8 + lane;
  endfunction

  function automatic void put_word(input int lane, input int rx_cycle, input logic [43:0] word);
    if (rx_schedule.exists(rx_key(lane, rx_cycle))) begin
      fail($sformatf("bench: two bursts meet on lane %0d in rx cycle %0d", lane, rx_cycle));
    end
    rx_schedule[rx_key(lane, rx_cycle)] = word;
  endfunction

  function automatic bit slot_free(input int lane, input int rx_cycle);
    return !rx_schedule.exists(rx_key(lane, rx_cycle));
  endfunction

  function automatic void schedule_burst(input int lane, input int rx_cycle, input logic [511:0] data,
                                         input int fault, input int fault_arg);
    logic [35:0] coded0;
    logic [35:0] coded1;
    logic [7:0]  crc;
    logic [3:0]  frame0;
    int          start = 0;
    coded0 = dbi_encode_word(data[64*lane +: 32]);
    coded1 = dbi_encode_word(data[64*lane+32 +: 32]);
    crc = crc8({coded1[35:32], coded0[35:32], coded1[31:0], coded0[31:0]});
    start = rx_cycle;
    frame0 = 4'hF;
    case (fault)
      FAULT_CRC:     crc[fault_arg % 8] = ~crc[fault_arg % 8];
      FAULT_DATA:    coded1[fault_arg % 32] = ~coded1[fault_arg % 32];
      FAULT_DBI:     coded0[32 + fault_arg % 4] = ~coded0[32 + fault_arg % 4];
      FAULT_MISSING: return;
      FAULT_SHIFT:   start = rx_cycle + fault_arg;
      FAULT_FRAME:   frame0[fault_arg % 4] = 1'b0;
      default:       ;
    endcase
    put_word(lane, start, {frame0, crc[3:0], coded0});
    put_word(lane, start + 1, {4'h0, crc[7:4], coded1});
    if (lane == 0 && measure_rx) rx_measured[longint'(start)] = 1'b1;
  endfunction

  // A lone burst where none is expected
  function automatic void schedule_extra(input int lane, input int rx_cycle);
    schedule_burst(lane, rx_cycle, random_line(), FAULT_NONE, 0);
  endfunction

  function automatic logic [43:0] host_word(input int lane, input int rx_cycle);
    longint key;
    key = rx_key(lane, rx_cycle);
    if (rx_schedule.exists(key)) return rx_schedule[key];
    if (pattern_on[lane]) begin
      // Every seventh burst of a broken pattern has a wrong byte in UI 0, or
      // frame high in UI 4 to 7, so at most six bursts in a row match
      if (pattern_broken && (rx_cycle / 2) % 7 == 6) begin
        if ((rx_cycle / 14) % 2 == 0) begin
          if (rx_cycle % 2 == 0) return {4'hF, 4'h0, 4'hF, 32'hA3A2A1B0};
          return {4'h0, 4'h0, 4'hF, 32'hA7A6A5A4};
        end
        if (rx_cycle % 2 == 0) return {4'hF, 4'h0, 4'hF, 32'hA3A2A1A0};
        return {4'hF, 4'h0, 4'hF, 32'hA7A6A5A4};
      end
      if (rx_cycle % 2 == 0) return {4'hF, 4'h0, 4'hF, 32'hA3A2A1A0};
      return {4'h0, 4'h0, 4'hF, 32'hA7A6A5A4};
    end
    return {4'h0, 4'h0, 4'hF, 32'h0};
  endfunction

  // Pin word: the host stream delayed by the lane's slip in UI
  function automatic logic [43:0] pin_word(input int lane, input int rx_cycle);
    logic [43:0] current;
    logic [43:0] previous;
    logic [43:0] word;
    int          source = 0;
    current = host_word(lane, rx_cycle);
    previous = host_word(lane, rx_cycle - 1);
    for (int u = 0; u < 4; u++) begin
      source = u - lane_slip[lane];
      if (source >= 0) begin
        word[8*u +: 8] = current[8*source +: 8];
        word[32 + u] = current[32 + source];
        word[36 + u] = current[36 + source];
        word[40 + u] = current[40 + source];
      end else begin
        word[8*u +: 8] = previous[8*(source+4) +: 8];
        word[32 + u] = previous[32 + source + 4];
        word[36 + u] = previous[36 + source + 4];
        word[40 + u] = previous[40 + source + 4];
      end
    end
    return word;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_drive
    initial begin
      logic [43:0] word;
      int          rx_cycle = 0;
      rx_dq[32*lane +: 32] = '0;
      rx_dbi_n[4*lane +: 4] = '1;
      rx_crc[4*lane +: 4] = '0;
      rx_frame[4*lane +: 4] = '0;
      wait (clocks_on);
      rx_cycle = 1;
      forever begin
        word = pin_word(lane, rx_cycle);
        rx_dq[32*lane +: 32] = word[31:0];
        rx_dbi_n[4*lane +: 4] = word[35:32];
        rx_crc[4*lane +: 4] = word[39:36];
        rx_frame[4*lane +: 4] = word[43:40];
        if (lane == 0 && rx_measured.exists(longint'(rx_cycle))) begin
          if (rx_burst_count == 0) rx_burst_first = rx_cycle;
          rx_burst_last = rx_cycle;
          rx_burst_count++;
        end
        if (rx_schedule.exists(rx_key(lane, rx_cycle - 2))) rx_schedule.delete(rx_key(lane, rx_cycle - 2));
        @(rx_falls[lane]);
        rx_cycle++;
      end
    end
  end

  // ===========================================================================
  // Response and tx monitor
  // ===========================================================================

  function automatic void check_line(input send_t entry, input logic [511:0] seen);
    bit match;
    sends_checked++;
    last_line = seen;
    if (entry.any) return;
    match = 1'b0;
    foreach (entry.choices[k]) if (entry.choices[k] == seen) match = 1'b1;
    lines_checked++;
    if (!match) begin
      fail($sformatf("SEND at pin %0d, ID %0d, line %0d (XREAD pin %0d, order point %0d): data %h..., expected %h... (%0d choices)",
                     entry.pin, entry.id, entry.line, entry.read_pin, entry.order_point, seen[511:448],
                     entry.choices[0][511:448], entry.choices.size()));
      if (errors <= 8) begin
        explain_line(entry.choices[0], seen);
        foreach (model.line_writes[entry.line][k]) begin
          int index;
          index = model.line_writes[entry.line][k];
          if (model.writes[index].pin > entry.order_point - 200) begin
            $display("  write to the line at pin %0d, status %0d", model.writes[index].pin,
                     model.writes[index].status);
          end
        end
      end
    end
  endfunction

  // Where a wrong word came from, to help the diagnosis
  function automatic void explain_line(input logic [511:0] expected, input logic [511:0] seen);
    string text;
    int    shown;
    shown = 0;
    for (int word = 0; word < 16 && shown < 4; word++) begin
      if (seen[32*word +: 32] == expected[32*word +: 32]) continue;
      shown++;
      text = $sformatf("  lane %0d word %0d: seen %h expected %h", word / 2, word % 2, seen[32*word +: 32],
                       expected[32*word +: 32]);
      for (int w = model.writes.size() - 1; w >= 0; w--) begin
        for (int other = 0; other < 16; other++) begin
          if (model.writes[w].data[32*other +: 32] == seen[32*word +: 32]) begin
            text = {text, $sformatf(", seen word is lane %0d word %0d of the write at pin %0d to line %0d",
                                    other / 2, other % 2, model.writes[w].pin, model.writes[w].line)};
          end
        end
      end
      $display("%s", text);
    end
  endfunction

  function automatic logic [255:0] decode_tx(input bit word1);
    logic [255:0] decoded;
    logic [31:0]  word;
    logic [8:0]   coded;
    for (int lane = 0; lane < LANES; lane++) begin
      word = dbi_decode_word(tx_dq[32*lane +: 32], tx_dbi_n[4*lane +: 4]);
      for (int u = 0; u < 4; u++) begin
        coded = dbi_encode(word[8*u +: 8]);
        if (coded != {tx_dbi_n[4*lane+u], tx_dq[32*lane+8*u +: 8]}) begin
          fail($sformatf("lane %0d word %0d UI %0d: DBI rule broken (dq %h, dbi_n %b)", lane, word1, u,
                         tx_dq[32*lane+8*u +: 8], tx_dbi_n[4*lane+u]));
        end
      end
      decoded[32*lane +: 32] = word;
    end
    return decoded;
  endfunction

  function automatic void monitor_tx(input int edge_index);
    logic [255:0] word;
    logic [511:0] line;
    send_t        entry;
    while (send_queue.size() > 0 && tx_phase == 0 && send_queue[0].pin + 6 < edge_index) begin
      entry = send_queue.pop_front();
      fail($sformatf("SEND at pin %0d (ID %0d) gave no burst at edge %0d", entry.pin, entry.id, entry.pin + 6));
    end
    if (tx_valid == '0) begin
      if (tx_dq != '0 || tx_dbi_n != '1) fail($sformatf("idle tx pins not quiet: dq %h dbi_n %h", tx_dq, tx_dbi_n));
      if (tx_phase == 1) fail($sformatf("burst of SEND at pin %0d lost its word 1", tx_send.pin));
      tx_phase = 0;
      return;
    end
    if (tx_valid != '1) begin
      fail($sformatf("tx_valid differs between lanes: %b", tx_valid));
      return;
    end
    word = decode_tx(tx_phase == 1);
    if (tx_phase == 0) begin
      if (send_queue.size() == 0) begin
        fail("tx burst with no SEND");
        return;
      end
      tx_send = send_queue.pop_front();
      if (edge_index - tx_send.pin != 6) begin
        fail($sformatf("SEND at pin %0d: first word at edge %0d, %0d edges", tx_send.pin, edge_index,
                       edge_index - tx_send.pin));
      end
      if (edge_index - tx_send.pin > max_send_cycles) max_send_cycles = edge_index - tx_send.pin;
      if (measure_tx) begin
        if (tx_burst_count == 0) tx_burst_first = edge_index;
        tx_burst_last = edge_index;
        tx_burst_count++;
      end
      tx_word0 = word;
      tx_phase = 1;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        line[64*lane +: 32] = tx_word0[32*lane +: 32];
        line[64*lane+32 +: 32] = word[32*lane +: 32];
      end
      check_line(tx_send, line);
      tx_phase = 0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // READY latency bounds
  // ---------------------------------------------------------------------------

  // A write has surely landed, or drained, this many cycles after its burst is due
  localparam int LAND_MARGIN = 40;
  localparam int READY_BOUND = 20;

  int ready_deadline[256] = '{default: -1};
  int ready_passed[256] = '{default: 0};
  int bounded_reads = 0;
  bit trace = 0;
  int most_passed = 0;

  function automatic bit bank_quiet(input int bank, input int edge_index);
    for (int w = model.writes.size() - 1; w >= 0; w--) begin
      if (model.writes[w].pin + wlat + LAND_MARGIN <= edge_index) break;
      if (model.writes[w].line % 4 == bank) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit newest_settled(input int id, input int edge_index);
    int line;
    int index;
    line = model.reads[id].line;
    for (int k = model.line_writes[line].size() - 1; k >= 0; k--) begin
      index = model.line_writes[line][k];
      if (model.writes[index].pin >= model.reads[id].order_min) continue;
      return model.writes[index].pin + wlat + LAND_MARGIN <= edge_index;
    end
    return 1'b1;
  endfunction

  // Another read whose order point comes before the deadline takes the bound away
  function automatic bit expiring_before(input int self_id, input int deadline);
    for (int id = 0; id < 256; id++) begin
      if (id == self_id || !model.reads[id].valid || model.reads[id].ready) continue;
      if (model.reads[id].order_min <= deadline) return 1'b1;
    end
    return 1'b0;
  endfunction

  // A read alone at its order point, with an RR entry free and its bank quiet,
  // must be READY within READY_BOUND cycles
  function automatic void start_ready_bounds(input int edge_index);
    int waiting;
    waiting = 0;
    for (int id = 0; id < 256; id++) begin
      if (model.reads[id].valid && !model.reads[id].ready && model.reads[id].order_min < edge_index) waiting++;
    end
    for (int id = 0; id < 256; id++) begin
      if (!model.reads[id].valid || model.reads[id].ready) continue;
      if (ready_deadline[id] >= 0 && edge_index > ready_deadline[id] && !power_failed) begin
        fail($sformatf("ID %0d (XREAD pin %0d, line %0d) not READY within %0d cycles of its order point %0d",
                       id, model.reads[id].pin, model.reads[id].line, READY_BOUND, model.reads[id].order_min));
        ready_deadline[id] = -1;
      end
      if (model.reads[id].order_min != edge_index || model.reads[id].order_max != edge_index) continue;
      if (!model.reads[id].order_known || waiting > 0 || power_failed) continue;
      if (expiring_before(id, edge_index + READY_BOUND)) continue;
      if (model.unsent_ready() >= RR_DEPTH - 1) continue;
      if (!bank_quiet(model.reads[id].line % 4, edge_index)) continue;
      ready_deadline[id] = edge_index + READY_BOUND;
    end
  endfunction

  // Reads waiting only for an RR entry may see at most 32 others staged first
  function automatic void count_passed(input int ready_id, input int edge_index);
    ready_deadline[ready_id] = -1;
    for (int id = 0; id < 256; id++) begin
      if (id == ready_id || !model.reads[id].valid || model.reads[id].ready) continue;
      if (model.reads[id].order_min >= edge_index || !newest_settled(id, edge_index)) continue;
      ready_passed[id]++;
      if (ready_passed[id] > most_passed) most_passed = ready_passed[id];
      if (ready_passed[id] == TRACKER_DEPTH + RR_DEPTH + 1) begin
        fail($sformatf("ID %0d (XREAD pin %0d, line %0d) passed by %0d READYs after its order point %0d",
                       id, model.reads[id].pin, model.reads[id].line, ready_passed[id],
                       model.reads[id].order_min));
      end
    end
  endfunction

  bit judging = 0;

  // tx edge check: the constraints time each lane's tx data against its own
  // tx_clk on the launching edge, which holds only if the data change with a
  // rising edge of that tx_clk and never without one
  logic [7:0]  tx_clk_rose = '0;
  logic [36:0] tx_last [8];

  for (genvar lane = 0; lane < 8; lane++) begin : g_tx_edge
    always @(posedge tx_clk[lane]) tx_clk_rose[lane] = 1'b1;

    always @(negedge core_clk) begin
      logic [36:0] tx_now;
      tx_now = {tx_valid[lane], tx_dbi_n[4*lane +: 4], tx_dq[32*lane +: 32]};
      if (judging && !core_in_reset && cycle > core_release_edge + 4 && tx_now !== tx_last[lane] &&
          !tx_clk_rose[lane]) begin
        fail($sformatf("lane %0d tx data changed without a tx_clk edge", lane));
      end
      tx_last[lane] = tx_now;
      tx_clk_rose[lane] = 1'b0;
    end
  end

  always @(negedge core_clk) begin
    int edge_index = 0;
    edge_index = cycle;
    if (judging && core_in_reset) begin
      // Pulses launched at the edge that asserted the reset are not judged
      if (edge_index > core_reset_edge + 2) begin
        if (rsp_ready || rsp_wcredit || rsp_alert) begin
          fail($sformatf("response during core reset: ready %b credit %b alert %b", rsp_ready, rsp_wcredit,
                         rsp_alert));
        end
        if (tx_valid != '0 || tx_dq != '0 || tx_dbi_n != '1) fail("tx pins active during core reset");
      end
    end else if (judging) begin
      if (rsp_ready) begin
        if (flush_seen) fail($sformatf("READY for ID %0d after the flush", rsp_id));
        if (ready_deadline[rsp_id] >= 0 && edge_index > ready_deadline[rsp_id]) begin
          fail($sformatf("ID %0d READY at edge %0d, more than %0d cycles after its order point", rsp_id,
                         edge_index, READY_BOUND));
        end else if (ready_deadline[rsp_id] >= 0) begin
          bounded_reads++;
        end
        if (trace) $display("edge %0d: READY ID %0d (XREAD pin %0d, order point %0d)", edge_index, rsp_id,
                            model.reads[rsp_id].pin, model.reads[rsp_id].order_min);
        count_passed(int'(rsp_id), edge_index);
        model.ready(int'(rsp_id), edge_index);
      end
      start_ready_bounds(edge_index);
      if (rsp_wcredit) begin
        if (flush_seen) fail("credit after the flush");
        if (!first_credit_seen) begin
          first_credit_seen = 1'b1;
          first_credit_edge = edge_index;
          commands_allowed = 1'b1;
          if (edge_index - core_release_edge > 16) begin
            fail($sformatf("first credit %0d edges after the reset release", edge_index - core_release_edge));
          end
        end
        credits++;
        if (credits > WPQ_DEPTH) fail($sformatf("host holds %0d credits, more than %0d", credits, WPQ_DEPTH));
      end
      if (!rsp_ready && rsp_id != '0) fail($sformatf("rsp_id %0d while rsp_ready is low", rsp_id));
      if (power_failed && edge_index >= pwr_fail_edge + 4 && (rsp_ready || rsp_wcredit || rsp_alert)) begin
        fail($sformatf("response after the synchronized pwr_fail: ready %b credit %b alert %b", rsp_ready,
                       rsp_wcredit, rsp_alert));
      end
      if (rsp_alert) alert_count++;
      monitor_tx(edge_index);
      if (pwr_flush_done && !flush_seen && power_failed) begin
        flush_seen = 1'b1;
        flush_edge = edge_index;
      end
      if (pwr_flush_done && !power_failed) fail("pwr_flush_done without power-fail");
    end
  end

  // ===========================================================================
  // APB master
  // ===========================================================================

  bit          apb_busy = 0;
  bit          apb_request = 0;
  bit          apb_now = 0;
  bit          apb_write_request = 0;
  int          apb_address = 0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata = '0;
  bit          apb_slverr = 0;
  bit          apb_done = 0;

  // One access at a time; apb_now starts the setup phase in the current negedge
  initial begin
    int waits;
    apb_busy = 1'b0;
    forever begin
      wait (apb_request);
      apb_done = 1'b0;
      apb_slverr = 1'b0;
      apb_rdata = '0;
      if (!apb_now) @(negedge apb_clk);
      if (apb_rst_n) begin
        apb_paddr = 12'(apb_address);
        apb_pwrite = apb_write_request;
        apb_pwdata = apb_wdata;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        @(negedge apb_clk);
        apb_penable = 1'b1;
        waits = 0;
        forever begin
          #0.01;
          if (!apb_rst_n) break;
          if (apb_pready) begin
            apb_rdata = apb_prdata;
            apb_slverr = apb_pslverr;
            apb_done = 1'b1;
            @(posedge apb_clk);
            @(negedge apb_clk);
            break;
          end
          waits++;
          if (waits > 200) begin
            fail($sformatf("APB access to %h never got pready", apb_address));
            break;
          end
          @(negedge apb_clk);
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
      end
      apb_request = 1'b0;
    end
  end

  task automatic apb_access(input bit write, input int address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit done);
    while (apb_busy) @(negedge apb_clk);
    apb_busy = 1'b1;
    apb_write_request = write;
    apb_address = address;
    apb_wdata = wdata;
    apb_now = 1'b0;
    apb_request = 1'b1;
    wait (!apb_request);
    rdata = apb_rdata;
    slverr = apb_slverr;
    done = apb_done;
    apb_busy = 1'b0;
  endtask

  task automatic apb_read(input int address, output logic [31:0] rdata);
    bit slverr = 0;
    bit done = 0;
    apb_access(1'b0, address, '0, rdata, slverr, done);
    if (!done || slverr) fail($sformatf("APB read of %h ended with pslverr %b, done %b", address, slverr, done));
  endtask

  task automatic apb_write(input int address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          slverr = 0;
    bit          done = 0;
    apb_access(1'b1, address, wdata, rdata, slverr, done);
    if (!done || slverr) fail($sformatf("APB write of %h ended with pslverr %b, done %b", address, slverr, done));
  endtask

  logic [31:0] table_shadow[256];

  task automatic table_write(input int word, input logic [7:0] latency);
    table_shadow[word] = {24'(random32()), latency};
    model.table_begin(word, latency);
    apb_write(TABLE_BASE + 4 * word, table_shadow[word]);
    model.table_end(word);
  endtask

  // ===========================================================================
  // Host procedures
  // ===========================================================================

  task automatic step(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic request_t make_request(input int op, input int line);
    request_t request;
    request.op = op;
    request.line = line;
    request.id = 0;
    request.at_pin = -1;
    request.force_issue = 1'b0;
    request.burst_anyway = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      request.fault[lane] = FAULT_NONE;
      request.fault_arg[lane] = 0;
    end
    return request;
  endfunction

  function automatic int free_id();
    int id = 0;
    bit queued[256] = '{default: 1'b0};
    foreach (cmd_queue[k]) if (cmd_queue[k].op == OP_XREAD && cmd_queue[k].id >= 0) queued[cmd_queue[k].id] = 1'b1;
    // Reuse the ID freed by the latest SEND at times, from the cycle after it
    id = (random_range(0, 3) == 0) ? last_freed_id : random_range(0, 255);
    for (int k = 0; k < 256; k++) begin
      if (!id_busy[(id + k) % 256] && !queued[(id + k) % 256]) return (id + k) % 256;
    end
    return -1;
  endfunction

  function automatic void queue_write(input int line);
    cmd_queue.push_back(make_request(OP_XWRITE, line));
  endfunction

  function automatic void queue_read(input int line);
    request_t request;
    request = make_request(OP_XREAD, line);
    request.id = -1;
    cmd_queue.push_back(request);
  endfunction

  task automatic wait_queue(input int limit);
    int waited = 0;
    waited = 0;
    while (cmd_queue.size() > 0 && waited < limit) begin
      step(1);
      waited++;
    end
    if (cmd_queue.size() > 0) begin
      fail($sformatf("%0d commands still queued after %0d cycles", cmd_queue.size(), limit));
      cmd_queue.delete();
    end
  endtask

  // Every read sent, every credit home, then alerts and the ALERT register
  string      checkpoint_label = "";
  bit         checkpoint_request = 0;
  bit         keep_held = 0;

  task automatic checkpoint(input string label);
    checkpoint_label = label;
    checkpoint_request = 1'b1;
    wait (!checkpoint_request);
  endtask

  initial forever begin
    wait (checkpoint_request);
    checkpoint_body(checkpoint_label);
    checkpoint_request = 1'b0;
  end

  task automatic checkpoint_body(input string label);
    logic [31:0] value;
    auto_send = 1'b1;
    wait_queue(4000);
    wait_idle(label);

    // Held lanes are released by TRAIN.START and both training steps
    read_train(label, value);
    if (model.held != '0 && !keep_held) begin
      train('1, 1'b1);
      wait_idle($sformatf("%s, retrained", label));
    end
    step(16);
    if (alert_count < model.alert_min || alert_count > model.alert_max) begin
      fail($sformatf("%s: %0d alerts, expected %0d to %0d", label, alert_count, model.alert_min,
                     model.alert_max));
    end
    apb_read(ALERT_REG, value);
    if ((value[6:0] & model.alert_bits_sure) != model.alert_bits_sure ||
        (value[6:0] & ~model.alert_bits_maybe) != '0) begin
      fail($sformatf("%s: ALERT reads %b, expected %b (may be %b)", label, value[6:0], model.alert_bits_sure,
                     model.alert_bits_maybe));
    end
    if (value[6:0] != '0) begin
      apb_write(ALERT_REG, {25'b0, value[6:0]});
      apb_read(ALERT_REG, value);
      if (value[6:0] != '0) fail($sformatf("%s: ALERT still %b after clearing", label, value[6:0]));
    end
    apb_read(STATUS_REG, value);
    if (value[10:0] != '0) fail($sformatf("%s: STATUS reads %h when idle", label, value));
    if (credits == WPQ_DEPTH) model.queue_empty();
    model.clear_alerts();
    alert_count = 0;
    $display("%s: done at edge %0d, %0d sends checked, %0d lines compared", label, cycle, sends_checked,
             lines_checked);
  endtask

  task automatic wait_idle(input string label);
    int waited = 0;
    waited = 0;
    while ((model.outstanding > 0 || credits < WPQ_DEPTH || send_queue.size() > 0 || tx_phase != 0)
           && waited < 2000) begin
      step(1);
      waited++;
    end
    if (model.outstanding > 0) begin
      fail($sformatf("%s: %0d reads never returned (%0d READY and not sent)", label, model.outstanding,
                     model.unsent_ready()));
    end
    if (credits != WPQ_DEPTH) fail($sformatf("%s: %0d of %0d credits home when idle", label, credits, WPQ_DEPTH));
  endtask

  // TRAIN against the lanes' training and the model's held flags. A flag
  // whose event is recent may read either way.
  function automatic void check_train(input logic [31:0] value, input int edge_index, input string label);
    logic [7:0] trained;
    logic [7:0] shown;
    logic [7:0] open;
    trained = trained_lanes();
    shown = model.held_shown(edge_index);
    open = model.held_open(edge_index);
    if (value[31:24] != '0 || ((value[23:16] ^ shown) & ~open) != '0 ||
        ((value[15:8] ^ (trained & ~shown)) & ~open) != '0 || (value[7:0] & trained) != trained) begin
      fail($sformatf("%s: TRAIN reads %h, expected HELD %b, TRAINED %b, LOCKED set for %b (either way %b)", label,
                     value, shown, trained & ~shown, trained, open));
    end
  endfunction

  task automatic read_train(input string label, output logic [31:0] value);
    int start = 0;
    start = cycle;
    apb_read(TRAIN_REG, value);
    check_train(value, start, label);
  endtask

  // Polls TRAIN from the given cycle on; the bit must be set by the deadline
  task automatic poll_train(input int field, input logic [7:0] mask, input int first_poll, input int deadline,
                            input string label);
    logic [31:0] value;
    while (cycle < first_poll) step(1);
    forever begin
      apb_read(TRAIN_REG, value);
      if ((value[8*field +: 8] & mask) == mask) return;
      if (cycle > deadline) break;
      step(deadline - cycle > 0 ? deadline - cycle : 1);
    end
    fail($sformatf("%s: TRAIN reads %h at edge %0d, lanes %b not set", label, value, cycle, mask));
  endtask

  logic [7:0] train_mask = '0;
  bit         check_slip = 0;
  bit         train_restart = 0;
  bit         train_request = 0;

  // Settling window of the last training. The lanes were trained no earlier
  // than window_start, and the window has surely passed at window_end.
  // Without window_wait, train() returns as soon as TRAINED reads the lanes
  // set, with CTRL.MEASURE still set, and close_window() ends the training.
  bit         window_wait = 1;
  int         window_start = 0;
  int         window_end = 0;

  int         broken_cycles = 0;
  int         cut_cycles = 0;
  int         second_gap = 0;

  // Added to the latency step's deadline where lanes are skewed far beyond
  // the few cycles of the other runs
  int         skew_margin = 0;

  task automatic train(input logic [7:0] mask, input bit restart, input int broken = 0, input int cut = 0,
                       input int second = 0);
    train_mask = mask;
    train_restart = restart;
    broken_cycles = broken;
    cut_cycles = cut;
    second_gap = second;
    train_request = 1'b1;
    wait (!train_request);
  endtask

  initial forever begin
    wait (train_request);
    train_body(train_mask, train_restart, broken_cycles, cut_cycles, second_gap);
    train_request = 1'b0;
  end

  // A restart writes TRAIN.START before the pattern starts, because a pattern
  // word 0 on a lane that is still trained is an EXTRA event. A cut ends the
  // training with a core reset that many cycles after the training write. A
  // second write follows the training write by the given gap; it is pushed
  // before the lanes know their delay, so its burst may give a MISSING and an
  // EXTRA on each lane in training.
  task automatic train_body(input logic [7:0] mask, input bit restart, input int broken, input int cut,
                            input int second);
    request_t    request;
    logic [31:0] value;
    int          idle_cycles = 0;
    int          start = 0;
    int          trained_edge = 0;
    while (credits == 0) step(1);
    for (int lane = 0; lane < LANES; lane++) if (mask[lane]) lane_trained[lane] = 1'b0;
    if (restart) begin
      apb_write(TRAIN_REG, 32'h1);
      model.lanes_untrained('1, cycle);
      step(START_CYCLES);
    end
    for (int lane = 0; lane < LANES; lane++) if (mask[lane]) pattern_on[lane] = 1'b1;

    // A pattern broken after every six good bursts must never lock
    if (broken > 0) begin
      pattern_broken = 1'b1;
      step(broken);
      apb_read(TRAIN_REG, value);
      pattern_broken = 1'b0;
      if ((value[7:0] & mask) != '0) begin
        fail($sformatf("TRAIN reads %h after %0d cycles of a broken pattern", value, broken));
      end
    end

    start = (cycle > core_release_edge) ? cycle : core_release_edge;
    poll_train(0, mask, start + 140, start + 256, "slip search");
    apb_write(CTRL_REG, 32'(wlat) | 32'h100);
    step(1);
    for (int lane = 0; lane < LANES; lane++) pattern_on[lane] = 1'b0;
    idle_cycles = random_range(8, 12);
    request = make_request(OP_XWRITE, random_range(0, 15));
    request.force_issue = 1'b1;
    request.at_pin = cycle + idle_cycles + 2;
    window_start = request.at_pin + wlat;
    cmd_queue.push_front(request);
    if (second > 0) begin
      request = make_request(OP_XWRITE, random_range(0, 15));
      request.force_issue = 1'b1;
      request.at_pin = cmd_queue[0].at_pin + second;
      cmd_queue.insert(1, request);
      model.alert_max = model.alert_max + $countones(mask);
      model.alert_bits_maybe[ALERT_MISSING] = 1'b1;
      model.alert_bits_maybe[ALERT_EXTRA] = 1'b1;
    end
    wait_queue(100);
    if (cut > 0) begin
      step(cut);
      core_reset(48);
      return;
    end
    // Inside the window the first poll comes early, so that the events that
    // follow still fall inside it
    poll_train(1, mask, cycle + wlat + (window_wait ? 30 : 8), cycle + wlat + 100 + skew_margin,
               "latency measure");
    trained_edge = cycle;
    for (int lane = 0; lane < LANES; lane++) if (mask[lane]) lane_trained[lane] = 1'b1;
    model.lanes_trained(mask);
    window_end = trained_edge + SETTLE_CYCLES;
    if (!window_wait) return;
    close_window();
    if (check_slip) begin
      apb_read(SLIP_REG, value);
      for (int lane = 0; lane < LANES; lane++) begin
        if (mask[lane] && value[2*lane +: 2] != 2'(lane_slip[lane])) begin
          fail($sformatf("lane %0d reports slip %0d for a shift of %0d UI", lane, value[2*lane +: 2],
                         lane_slip[lane]));
        end
      end
    end
  endtask

  // No flag of a lane just trained is set until the settling window has passed
  task automatic close_window();
    apb_write(CTRL_REG, 32'(wlat));
    while (cycle < window_end) step(1);
    model.settle();
  endtask

  task automatic program_table(input int first_word, input int count, input int low, input int high);
    for (int word = first_word; word < first_word + count; word++) begin
      table_write(word, 8'(random_range(low, high)));
    end
  endtask

  task automatic power_on();
    logic [31:0] value;

    // In a run of several tests each one starts here, with the media kept
    if (clocks_on) begin
      assert_core_reset();
      keep_held = 1'b0;
      traffic_on = 1'b0;
      junk_on_idle = 1'b0;
      check_slip = 1'b0;
      auto_send = 1'b1;
    end
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    rx_rst_n = '0;
    core_in_reset = 1'b1;
    clocks_on = 1'b1;
    step(10);
    judging = 1'b1;
    step(50);
    rx_rst_n = '1;
    apb_rst_n = 1'b1;
    step(2);
    release_core();
    while (!first_credit_seen) step(1);
    apb_read(ID_REG, value);
    if (value != {24'h504D52, 8'(WPQ_DEPTH)}) fail($sformatf("ID reads %h", value));
    apb_read(CTRL_REG, value);
    if (value != 32'h10) fail($sformatf("CTRL reads %h after reset", value));
    step(30);
    if (credits != WPQ_DEPTH) fail($sformatf("%0d credits after reset, expected %0d", credits, WPQ_DEPTH));
    wlat = 16;
  endtask

  // Scan mode with core_clk held low, called in core reset. The hold lasts
  // whole core periods, so the host's rx cycles stay in step with the core
  // cycles.
  task automatic scan_segment();
    realtime hold_start;
    realtime held;
    @(negedge core_clk);
    hold_start = $realtime;
    core_held = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_mode = 1'b1;
    #(SCAN_PERIOD / 2.0);

    // Capture pulses
    // With scan_en low a tx clock gate opens only after its lane's enable
    // register has been clocked out of reset, and in scan mode that register
    // sees scan_clk alone. core_rst_n is released for the pulses, so the check
    // holds whether or not scan mode keeps the resets inactive in capture.
    core_rst_n = 1'b1;
    for (int pulse = 0; pulse < 6; pulse++) begin
      if (tx_clk !== '0) fail($sformatf("tx_clk reads %b in capture with scan_clk low", tx_clk));
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      if (pulse >= 3 && tx_clk !== '1) fail($sformatf("tx_clk reads %b on capture pulse %0d", tx_clk, pulse));
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2.0);
    end
    core_rst_n = 1'b0;

    // Shift pulses, every tx clock gate open
    scan_en = 1'b1;
    #(SCAN_PERIOD / 2.0);
    for (int pulse = 0; pulse < 4; pulse++) begin
      if (tx_clk !== '0) fail($sformatf("tx_clk reads %b in scan mode with scan_clk low", tx_clk));
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      if (tx_clk !== '1) fail($sformatf("tx_clk reads %b in scan mode with scan_clk high", tx_clk));
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2.0);
    end
    if (tx_clk !== '0) fail($sformatf("tx_clk reads %b in scan mode with scan_clk low", tx_clk));
    scan_en = 1'b0;
    scan_mode = 1'b0;
    #(SCAN_PERIOD / 2.0);
    held = $realtime - hold_start;
    #(core_period * $ceil(held / core_period) - held);
    core_held = 1'b0;
  endtask

  task automatic release_core();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_edge = cycle + 1;
    first_credit_seen = 1'b0;
  endtask

  // Core reset of the given length: the queue, reads and training are lost
  task automatic core_reset(input int length);
    assert_core_reset();
    step(length - 1);
    release_core();
  endtask

  task automatic assert_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_edge = cycle + 1;
    commands_allowed = 1'b0;
    cmd_queue.delete();
    model.core_reset(cycle);
    // Alerts raised before the reset are not counted again, and ALERT may keep or lose them
    model.alert_min = 0;
    model.alert_max = 0;
    model.alert_bits_sure = '0;
    alert_count = 0;
    send_queue.delete();
    tx_phase = 0;
    credits = 0;
    for (int id = 0; id < 256; id++) id_busy[id] = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_trained[lane] = 1'b0;
      pattern_on[lane] = 1'b1;
    end
    wlat = 16;
  endtask

  // ===========================================================================
  // Traffic
  // ===========================================================================

  int traffic_lines = 0;
  int traffic_line_base = 0;
  int write_percent = 0;
  int read_percent = 0;
  int fault_percent = 0;
  bit traffic_on = 0;

  function automatic int traffic_line();
    return traffic_line_base + random_range(0, traffic_lines - 1);
  endfunction

  // Background traffic, one decision a cycle
  task automatic traffic(input int cycles);
    request_t request;
    for (int k = 0; k < cycles && traffic_on; k++) begin
      if (cmd_queue.size() < 4) begin
        if (random_range(0, 99) < write_percent && credits > 0) begin
          request = make_request(OP_XWRITE, traffic_line());
          if (random_range(0, 99) < fault_percent) begin
            int lane = 0;
            lane = random_range(0, 7);
            request.fault[lane] = random_range(FAULT_CRC, FAULT_MISSING);
            request.fault_arg[lane] = random_range(0, 31);
          end
          cmd_queue.push_back(request);
        end
        if (random_range(0, 99) < read_percent && model.outstanding < TRACKER_DEPTH - 2) queue_read(traffic_line());
      end
      step(1);
    end
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic setup(input int table_words, input int low = 4, input int high = 20);
    power_on();

    // The table is written while the lanes search their slip
    fork
      program_table(0, table_words, low, high);
      train('1, 1'b0);
    join
    checkpoint("training");
  endtask

  // Two bursts per line on 32 lines keep the busy phases close together. Latencies
  // of 6 to 10 let the read phase end without a tail of late READYs.
  task automatic run_workload();
    setup(16, 6, 10);
    traffic_line_base = 0;

    // Write phase at bus rate
    measure_rx = 1'b1;
    for (int k = 0; k < 64; k++) queue_write(k % 32);
    wait_queue(1000);
    measure_rx = 1'b0;
    checkpoint("write phase");

    // Read phase, SEND every two cycles
    measure_tx = 1'b1;
    for (int k = 0; k < 64; k++) queue_read(k % 32);
    wait_queue(1000);
    checkpoint("read phase");
    measure_tx = 1'b0;

    // Mixed traffic
    traffic_lines = 32;
    write_percent = 40;
    read_percent = 40;
    fault_percent = 0;
    traffic_on = 1'b1;
    traffic(600);
    checkpoint("mixed phase");

    $display("FIGURE write_burst_cycles %0.2f",
             real'(rx_burst_last - rx_burst_first + 2) / real'(rx_burst_count));
    $display("FIGURE read_burst_cycles %0.2f",
             real'(tx_burst_last - tx_burst_first + 2) / real'(tx_burst_count));
  endtask

  // Register reads during traffic, across the APB to core handshake
  task automatic check_registers(input int count);
    logic [31:0] value;
    for (int k = 0; k < count; k++) begin
      step(random_range(10, 60));
      case (random_range(0, 2))
        0: begin
          apb_read(ID_REG, value);
          if (value != {24'h504D52, 8'(WPQ_DEPTH)}) fail($sformatf("ID reads %h during traffic", value));
        end
        1: begin
          apb_read(CTRL_REG, value);
          if (value != 32'(wlat)) fail($sformatf("CTRL reads %h during traffic, WL is %0d", value, wlat));
        end
        default: begin
          read_train("TRAIN during traffic", value);
        end
      endcase
    end
  endtask

  task automatic run_random();
    setup(8);

    // Latencies below 4 are taken as 4; the write latency spans its range
    program_table(0, 8, 0, 30);
    wlat = (seed % 2 == 0) ? random_range(4, 47) : 16;
    apb_write(CTRL_REG, 32'(wlat));
    traffic_line_base = 0;
    traffic_lines = 16;
    traffic_on = 1'b1;
    junk_on_idle = 1'b1;
    for (int round = 0; round < 6; round++) begin
      write_percent = random_range(20, 50);
      read_percent = random_range(20, 60);
      fault_percent = random_range(0, 10);
      auto_send = random_range(0, 2) != 0;
      fork
        traffic(random_range(150, 300));
        begin
          step(random_range(50, 200));
          auto_send = 1'b1;
        end
        check_registers(3);
      join
      checkpoint($sformatf("random round %0d", round));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Helpers of the directed runs
  // ---------------------------------------------------------------------------

  // The media keep their contents over a core reset
  task automatic read_lines(input int count);
    for (int line = 0; line < count; line++) queue_read(line);
    wait_queue(200);
  endtask

  task automatic wait_ready(input int count, input string label);
    int waited = 0;
    waited = 0;
    while (model.unsent_ready() < count && waited < 1500) begin
      step(1);
      waited++;
    end
    if (model.unsent_ready() < count) begin
      fail($sformatf("%s: %0d READYs, expected %0d", label, model.unsent_ready(), count));
    end
  endtask

  // Write a line and wait for its burst to pass
  task automatic write_line(input int line);
    queue_write(line);
    wait_queue(200);
    step(wlat + 12);
  endtask

  function automatic void queue_read_at(input int line, input int pin);
    request_t request;
    request = make_request(OP_XREAD, line);
    request.id = -1;
    request.at_pin = pin;
    cmd_queue.push_back(request);
  endfunction

  function automatic void queue_write_at(input int line, input int pin);
    request_t request;
    request = make_request(OP_XWRITE, line);
    request.at_pin = pin;
    cmd_queue.push_back(request);
  endfunction

  function automatic void queue_faulty_write(input int line, input int lane, input int fault, input int argument);
    request_t request;
    request = make_request(OP_XWRITE, line);
    request.fault[lane] = fault;
    request.fault_arg[lane] = argument;
    cmd_queue.push_back(request);
  endfunction

  // Writes whose bursts may have met a reset: landed or dropped
  function automatic void writes_unsure(input int from_pin);
    for (int w = 0; w < model.writes.size(); w++) begin
      if (model.writes[w].pin >= from_pin && model.writes[w].status == WRITE_GOOD) begin
        model.set_status(w, WRITE_MAYBE);
        model.expect_alert(ALERT_LANE, 1'b0);
        model.alert_bits_maybe[ALERT_MISSING] = 1'b1;
        model.alert_bits_maybe[ALERT_CRC] = 1'b1;
      end
      // A faulty burst that meets the reset may be dropped as LANE instead
      if (model.writes[w].pin >= from_pin && model.writes[w].status == WRITE_DROPPED) begin
        model.alert_bits_maybe[ALERT_LANE] = 1'b1;
        model.alert_bits_maybe[ALERT_MISSING] = 1'b1;
        model.alert_bits_sure = '0;
      end
    end
  endfunction

  // Fill every RR entry with READY reads of other lines, SEND withheld
  task automatic fill_release(input int first_line);
    auto_send = 1'b0;
    for (int k = 0; k < RR_DEPTH; k++) queue_read(first_line + k % 8);
    wait_queue(200);
    wait_ready(RR_DEPTH, "filling the RR entries");
  endtask

  // Held lanes are released as the datasheet asks, by TRAIN.START and both
  // training steps, so that later writes of the run land
  task automatic release_held();
    if (model.held != '0) train('1, 1'b1);
  endtask

  // Rx reset of the lanes in mask, then their training
  task automatic rx_reset(input logic [7:0] mask, input int length);
    write_percent = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (mask[lane]) begin
        pattern_on[lane] = 1'b1;
        lane_trained[lane] = 1'b0;
      end
    end
    @(negedge core_clk);
    rx_rst_n = rx_rst_n & ~mask;
    model.lanes_untrained(mask, cycle);
    writes_unsure(cycle - wlat - 12);
    step(length);
    rx_rst_n = '1;
  endtask

  // APB access started in the current negedge, for the first cycle after a reset
  task automatic apb_read_first(input int address, output logic [31:0] rdata, output bit slverr,
                                output bit done);
    apb_busy = 1'b1;
    apb_write_request = 1'b0;
    apb_address = address;
    apb_now = 1'b1;
    apb_request = 1'b1;
    wait (!apb_request);
    rdata = apb_rdata;
    slverr = apb_slverr;
    done = apb_done;
    apb_busy = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // training
  // ---------------------------------------------------------------------------

  task automatic run_training();
    logic [31:0] slips;
    logic [31:0] delay0;
    logic [31:0] delay1;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_slip[lane] = (lane + seed) % 4;
      lane_skew[lane] = (lane + seed) % 3;
      rx_phase[lane] = core_period * (0.06 + 0.11 * real'(lane));
    end
    check_slip = 1'b1;
    setup(8);
    traffic_lines = 16;
    write_percent = 40;
    read_percent = 40;
    fault_percent = 0;
    traffic_on = 1'b1;
    traffic(300);
    checkpoint("first training");
    apb_read(SLIP_REG, slips);
    apb_read(DELAY0_REG, delay0);
    apb_read(DELAY1_REG, delay1);
    $display("LANE_SLIP %h LANE_DELAY %h %h", slips, delay1, delay0);

    // New slips and skews, retrained by TRAIN.START after a broken pattern
    for (int lane = 0; lane < LANES; lane++) begin
      lane_slip[lane] = (lane + seed + 1 + lane / 4) % 4;
      lane_skew[lane] = (lane + 1) % 3;
    end
    train('1, 1'b1, 300);
    checkpoint("retraining");
    traffic(300);
    checkpoint("traffic after retraining");

    // Other write latencies, no retraining
    wlat = 31;
    apb_write(CTRL_REG, 32'(wlat));
    begin
      logic [31:0] value;
      apb_read(CTRL_REG, value);
      if (value != 32'(wlat)) fail($sformatf("CTRL reads %h after writing %h", value, wlat));
    end
    traffic(200);
    checkpoint("write latency 31");
    wlat = 4;
    apb_write(CTRL_REG, 32'(wlat));
    traffic(200);
    checkpoint("write latency 4");
    wlat = 16;
    apb_write(CTRL_REG, 32'(wlat));

    // Stopped rx clocks on lane 0 and one other empty their FIFOs, and both lanes
    // lose training. A write whose burst is due while the clocks are stopped must be
    // dropped with one alert, never landed with an old word.
    begin
      logic [31:0] value;
      logic [7:0]  stopped;
      int          lane = 0;
      int          pin = 0;
      lane = seed % LANES;
      stopped = 8'(1 << lane) | 8'h01;
      write_line(2);
      pin = cycle + 3;
      queue_write_at(2, pin);
      wait_queue(20);
      model.set_status(last_write_index, WRITE_DROPPED);
      model.alert_min = model.alert_min + 1;
      model.alert_max = model.alert_max + 1;
      model.alert_bits_maybe = model.alert_bits_maybe | 7'b0001010;
      while (cycle < pin + wlat + (lane_skew[lane] < lane_skew[0] ? lane_skew[lane] : lane_skew[0]) - 4) begin
        step(1);
      end
      for (int stop = 0; stop < LANES; stop++) rx_stopped[stop] = stopped[stop];
      model.lanes_untrained(stopped, cycle);
      step(12);
      for (int stop = 0; stop < LANES; stop++) rx_stopped[stop] = 1'b0;
      step(20);
      apb_read(TRAIN_REG, value);
      if ((value[15:8] & stopped) != '0) begin
        fail($sformatf("TRAIN reads %h after the rx clocks of lanes %b stopped", value, stopped));
      end
      train('1, 1'b1);
      queue_read(2);
      checkpoint("rx clock stop");
      traffic(200);
      checkpoint("retraining after an rx clock stop");
    end

    // Core reset while the training write waits for its burst. The lanes must
    // come out untrained, with no report of that write, and train again.
    begin
      logic [31:0] value;
      train('1, 1'b1, 0, random_range(6, wlat + 4));
      while (!first_credit_seen) step(1);
      step(WPQ_DEPTH + 4);
      apb_read(TRAIN_REG, value);
      if (value[15:8] != '0) fail($sformatf("TRAIN reads %h after a core reset in the latency step", value));
      train('1, 1'b0);
      traffic(200);
      checkpoint("core reset during the latency step");
    end
  endtask

  // ---------------------------------------------------------------------------
  // errors
  // ---------------------------------------------------------------------------

  task automatic run_errors();
    int line = 0;
    setup(8);
    table_write(0, 8'd4);
    table_write(1, 8'd4);
    table_write(2, 8'd4);
    table_write(3, 8'd4);

    // Burst faults on each lane
    for (int lane = 0; lane < LANES; lane++) begin
      line = lane % 8;
      write_line(line);
      queue_faulty_write(line, lane, FAULT_CRC, random_range(0, 7));
      queue_read(line);
      wait_queue(100);
      step(8);
      queue_faulty_write(line, (lane + 3) % 8, FAULT_MISSING, 0);
      queue_read(line);
      wait_queue(100);
      step(8);
      queue_faulty_write(line, (lane + 5) % 8, random_range(FAULT_DATA, FAULT_DBI), random_range(0, 31));
      queue_read(line);
      wait_queue(100);
      step(wlat + 12);
      release_held();
    end
    checkpoint("CRC, data, DBI and missing bursts");

    // Misplaced bursts, early and late, with room on the wire
    for (int lane = 0; lane < LANES; lane++) begin
      queue_faulty_write(lane, lane, FAULT_SHIFT, (lane % 2 == 0) ? 2 + lane / 2 : -2 - lane / 2);
      queue_read(lane);
      wait_queue(100);
      step(wlat + 14);
      model.expect_alert(ALERT_EXTRA, 1'b1);
      release_held();
    end
    checkpoint("misplaced bursts");

    // Extra bursts where none is expected
    for (int lane = 0; lane < LANES; lane++) begin
      step(4);
      schedule_extra(lane, cycle + 3);
      model.stray_bursts(8'(1 << lane), cycle + 3 + HOLD_VISIBLE);
      step(6);
    end
    checkpoint("extra bursts");

    // A dropped entry's late burst while newer writes reuse entries
    for (int delay = 6; delay <= 20; delay += 2) begin
      int late_pin = 0;
      request_t request;
      request = make_request(OP_XWRITE, 0);
      request.fault[delay % 8] = FAULT_SHIFT;
      request.fault_arg[delay % 8] = delay;
      late_pin = cycle + 2;
      request.at_pin = late_pin;
      cmd_queue.push_back(request);
      model.expect_alert(ALERT_EXTRA, 1'b1);
      // Newer writes and reads of their lines, leaving the late burst its slot
      for (int k = 1; k <= 12; k++) begin
        if (2 * k + 1 >= delay - 1 && 2 * k - 1 <= delay + 1) continue;
        queue_write_at(1 + k % 7, late_pin + 2 * k);
        queue_read_at(1 + k % 7, late_pin + 2 * k + 1);
      end
      wait_queue(200);
      step(wlat + 30);
    end
    checkpoint("late bursts of dropped entries");

    // Unlisted register address
    begin
      logic [31:0] value;
      bit          slverr = 0;
      bit          done = 0;
      apb_access(1'b0, 12'h020, '0, value, slverr, done);
      if (!done || !slverr || value != '0) begin
        fail($sformatf("read of an unlisted address: done %b pslverr %b data %h", done, slverr, value));
      end
    end

    // Drops of one kind back to back, with a long write latency so that most entries are used
    wlat = 31;
    apb_write(CTRL_REG, 32'(wlat));
    for (int kind = 0; kind < 2; kind++) begin
      for (int k = 0; k < WPQ_DEPTH; k++) begin
        queue_faulty_write(8 + k % 8, k % 8, (kind == 0) ? FAULT_MISSING : FAULT_CRC, k);
      end
      wait_queue(200);
      checkpoint((kind == 0) ? "missing bursts in most entries" : "CRC errors in most entries");
    end
    wlat = 16;
    apb_write(CTRL_REG, 32'(wlat));

    // Unaligned addresses are unlisted, and a write to one changes nothing
    begin
      logic [31:0] value;
      bit          slverr = 0;
      bit          done = 0;
      apb_access(1'b0, 12'h002, '0, value, slverr, done);
      if (!done || !slverr || value != '0) begin
        fail($sformatf("read of an unaligned address: done %b pslverr %b data %h", done, slverr, value));
      end
      apb_access(1'b1, CTRL_REG + 1, 32'h2F, value, slverr, done);
      if (!done || !slverr) fail($sformatf("write to an unaligned address: done %b pslverr %b", done, slverr));
      apb_read(CTRL_REG, value);
      if (value != 32'(wlat)) fail($sformatf("CTRL reads %h after an unaligned write", value));
    end

    // Command errors: SEND with nothing released
    auto_send = 1'b0;
    step(10);
    begin
      request_t request;
      request = make_request(OP_SEND, 0);
      request.force_issue = 1'b1;
      cmd_queue.push_back(request);
      wait_queue(10);
    end
    checkpoint("SEND with an empty release queue");

    // XREAD with 32 outstanding, XWRITE with no credit
    fill_release(8);
    queue_read(0);
    wait_queue(20);
    step(10);
    for (int k = 0; k < WPQ_DEPTH; k++) queue_write(0);
    wait_queue(400);
    step(wlat + 20);
    for (int k = RR_DEPTH + 1; k < TRACKER_DEPTH; k++) queue_read(1);
    wait_queue(100);
    begin
      logic [31:0] value;
      apb_read(STATUS_REG, value);
      if (value[4:0] != 5'(WPQ_DEPTH) || value[10:5] != 6'(TRACKER_DEPTH)) begin
        fail($sformatf("STATUS reads %h with the queue and the tracker full", value));
      end
    end
    begin
      request_t request;
      request = make_request(OP_XREAD, 2);
      request.id = -1;
      request.force_issue = 1'b1;
      cmd_queue.push_back(request);
      request = make_request(OP_XWRITE, 2);
      request.force_issue = 1'b1;
      cmd_queue.push_back(request);
      wait_queue(20);
    end
    checkpoint("tracker and credit limits");
  endtask

  // ---------------------------------------------------------------------------
  // powerfail
  // ---------------------------------------------------------------------------

  // Power-fail, flush of at most entries landed writes, core reset and training.
  // A short pwr_fail pulse must start the same flush, since the flush is final.
  task automatic power_fail_flush(input bit print_figure, input int entries, input int pulse = 0);
    int fail_edge = 0;
    int flush_cycles = 0;
    power_failed = 1'b1;
    pwr_fail = 1'b1;
    fail_edge = cycle + 1;
    pwr_fail_edge = fail_edge;
    commands_allowed = 1'b0;
    for (int k = 0; k < 200 && !flush_seen; k++) begin
      step(1);
      if (pulse > 0 && cycle >= fail_edge + pulse) pwr_fail = 1'b0;
    end
    if (!flush_seen) begin
      fail("pwr_flush_done never rose");
    end else begin
      flush_cycles = flush_edge - fail_edge;
      if (print_figure) begin
        $display("FIGURE flush_cycles %0d", flush_cycles);
        $display("flush measured from the first edge with pwr_fail high to pwr_flush_done rising");
      end
      if (flush_cycles > 4 + 2 + 5 + 2 * entries) begin
        fail($sformatf("flush of %0d entries took %0d cycles", entries, flush_cycles));
      end
    end
    step(20);
    begin
      logic [31:0] value;
      apb_read(STATUS_REG, value);
      if (!value[16]) fail($sformatf("STATUS reads %h after the flush", value));
    end
    model.queue_empty();

    // pwr_fail falling again changes nothing
    pwr_fail = 1'b0;
    step(20);
    if (!pwr_flush_done) fail("pwr_flush_done fell with pwr_fail, before core reset");

    // Core reset, with the media kept
    core_reset(60);
    power_failed = 1'b0;
    flush_seen = 1'b0;
    while (!first_credit_seen) step(1);
    step(WPQ_DEPTH + 4);
    train('1, 1'b0);
  endtask

  task automatic run_powerfail();
    setup(8);
    for (int line = 0; line < 16; line++) queue_write(line);
    wait_queue(200);
    checkpoint("lines written");

    // Full queue: every line has a waiting read that holds its newer writes
    fill_release(0);
    for (int k = 0; k < TRACKER_DEPTH - RR_DEPTH; k++) queue_read(k);
    wait_queue(100);
    step(30);
    for (int k = 0; k < WPQ_DEPTH; k++) queue_write(k % 16);
    wait_queue(400);
    step(wlat + 20);
    if (credits != 0) fail($sformatf("queue not full before power-fail: %0d credits", credits));

    // A SEND in progress when the power fails
    begin
      request_t request;
      request = make_request(OP_SEND, 0);
      request.at_pin = cycle + 2;
      cmd_queue.push_back(request);
    end
    step(2);
    power_fail_flush(1'b1, WPQ_DEPTH);
    for (int line = 0; line < 16; line++) queue_read(line);
    checkpoint("read-back after the flush");

    // Power-fail while the credits of a core reset are being granted: they stop
    core_reset(48);
    while (!first_credit_seen) step(1);
    step(3);
    power_fail_flush(1'b0, 0);
    checkpoint("power-fail during the credit grant");

    // Power-fail while media reads run back to back at bus rate. Two starts one
    // cycle apart meet a read at its bank on either of its two beats.
    program_table(0, 8, 4, 4);
    for (int offset = 0; offset < 2; offset++) begin
      auto_send = 1'b1;
      for (int k = 0; k < TRACKER_DEPTH; k++) queue_read(k % 16);
      step(20 + offset);
      power_fail_flush(1'b0, 0);
      read_lines(16);
      checkpoint($sformatf("power-fail during media reads, offset %0d", offset));
    end
  endtask

  // ---------------------------------------------------------------------------
  // reset_alone
  // ---------------------------------------------------------------------------

  task automatic start_traffic(input int cycles);
    traffic_on = 1'b1;
    fork
      traffic(cycles);
    join_none
  endtask

  task automatic run_reset_alone();
    logic [31:0] value;
    bit          slverr = 0;
    bit          done = 0;
    setup(8);
    traffic_lines = 16;
    read_percent = 40;
    fault_percent = 0;

    // Core reset alone, during an APB access
    write_percent = 40;
    start_traffic(150);
    step(100);
    fork
      begin
        apb_access(1'b0, STATUS_REG, '0, value, slverr, done);
        if (!done || !slverr) fail($sformatf("APB access cut by core reset: done %b pslverr %b", done, slverr));
      end
    join_none
    @(posedge apb_penable);
    step(1);
    traffic_on = 1'b0;
    assert_core_reset();
    step(2);
    write_percent = 0;
    apb_access(1'b0, ID_REG, '0, value, slverr, done);
    if (!done || !slverr) fail($sformatf("APB access during core reset: done %b pslverr %b", done, slverr));
    step(250);
    release_core();
    queue_read(random_range(0, 15));
    while (!first_credit_seen) step(1);
    wait_queue(10);
    if (model.reads[last_read_id].pin != first_credit_edge + 1) begin
      fail($sformatf("first XREAD after core reset at pin %0d, first credit at edge %0d",
                     model.reads[last_read_id].pin, first_credit_edge));
    end
    read_lines(16);
    // An XWRITE to untrained lanes is dropped
    step(WPQ_DEPTH);
    queue_write(3);
    wait_queue(20);
    checkpoint("core reset alone");
    train('1, 1'b0);
    write_percent = 40;
    traffic(200);
    checkpoint("traffic after core reset");

    // APB reset alone, during an access, with commands running
    start_traffic(300);
    fork
      begin
        apb_access(1'b0, ID_REG, '0, value, slverr, done);
      end
    join_none
    @(posedge apb_penable);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (5) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_read_first(ID_REG, value, slverr, done);
    if (!done || slverr || value != {24'h504D52, 8'(WPQ_DEPTH)}) begin
      fail($sformatf("first APB access after APB reset: done %b pslverr %b data %h", done, slverr, value));
    end
    step(200);
    traffic_on = 1'b0;
    checkpoint("APB reset alone");

    // Rx reset of one lane alone
    begin
      int lane = 0;
      lane = random_range(0, 7);
      write_percent = 40;
      start_traffic(400);
      step(80);
      rx_reset(8'(1 << lane), 20);
      step(2);
      train(8'(1 << lane), 1'b0);
      write_percent = 40;
      step(150);
      traffic_on = 1'b0;
      checkpoint("rx reset alone");
    end
  endtask

  // ---------------------------------------------------------------------------
  // reset_min
  // ---------------------------------------------------------------------------

  task automatic run_reset_min();
    logic [31:0] value;
    bit          slverr = 0;
    bit          done = 0;
    int          access_cycles = 0;
    setup(8);
    traffic_lines = 16;
    write_percent = 40;
    read_percent = 40;
    fault_percent = 5;
    junk_on_idle = 1'b1;

    // Core reset at its minimum, from random traffic
    start_traffic(random_range(100, 200));
    step(random_range(60, 150));
    traffic_on = 1'b0;
    core_reset(48);
    while (!first_credit_seen) step(1);
    read_lines(16);
    step(WPQ_DEPTH + 4);
    train('1, 1'b0);
    traffic_on = 1'b1;
    traffic(150);
    checkpoint("core reset of 48 cycles");

    // APB reset at its minimum, in every cycle of an access
    access_cycles = 0;
    fork
      apb_read(ID_REG, value);
    join_none
    @(posedge apb_penable);
    while (!apb_pready) begin
      @(negedge apb_clk);
      access_cycles++;
      #0.01;
    end
    $display("APB access: pready %0d apb_clk cycles after the access phase starts", access_cycles);
    step(30);
    for (int offset = 0; offset <= access_cycles + 1; offset++) begin
      fork
        apb_access(1'b0, STATUS_REG, '0, value, slverr, done);
      join_none
      @(posedge apb_psel);
      repeat (offset) @(negedge apb_clk);
      @(negedge apb_clk);
      apb_rst_n = 1'b0;
      repeat (4) @(negedge apb_clk);
      apb_rst_n = 1'b1;
      apb_read_first(ID_REG, value, slverr, done);
      if (!done || slverr || value != {24'h504D52, 8'(WPQ_DEPTH)}) begin
        fail($sformatf("APB reset at access cycle %0d: next access done %b pslverr %b data %h", offset, done,
                       slverr, value));
      end
    end

    // Core reset at its minimum in every core cycle of the handshake's crossing, then sparser
    for (int offset = 0; offset <= (access_cycles + 2) * 11; offset += (offset < 27) ? 1 : 6) begin
      fork
        begin
          apb_access(1'b0, STATUS_REG, '0, value, slverr, done);
          if (!done) fail($sformatf("APB access cut by core reset at cycle %0d never ended", offset));
        end
      join_none
      @(posedge apb_psel);
      step(offset);
      core_reset(48);
      while (!first_credit_seen) step(1);
      while (apb_busy) step(1);
      apb_read(ID_REG, value);
      if (value != {24'h504D52, 8'(WPQ_DEPTH)}) fail($sformatf("ID reads %h after core reset", value));
    end
    step(WPQ_DEPTH + 4);
    train('1, 1'b0);
    checkpoint("resets across the APB handshake");

    // Rx reset at its minimum
    begin
      logic [7:0] mask;
      mask = 8'(1 << random_range(0, 7));
      start_traffic(300);
      step(random_range(40, 100));
      rx_reset(mask, 16);
      step(2);
      train(mask, 1'b0);
    end
    traffic_on = 1'b0;
    checkpoint("rx reset of 16 cycles");

    // Every lane reset at a different cycle of a burst through its FIFO, two bursts cover 16 cycles
    for (int group = 0; group < 2; group++) begin
      int pin;
      int index;
      write_line(5);
      pin = cycle + 2;
      queue_write_at(5, pin);
      wait_queue(10);
      index = last_write_index;
      for (int lane = 0; lane < LANES; lane++) begin
        while (cycle + 1 < pin + wlat + 8 * group + lane - 2) @(negedge core_clk);
        rx_rst_n[lane] = 1'b0;
        pattern_on[lane] = 1'b1;
        lane_trained[lane] = 1'b0;
        model.lanes_untrained(8'(1 << lane), cycle);
      end
      // Lanes reset after their word left the FIFO may still land it
      model.set_status(index, group == 0 ? WRITE_DROPPED : WRITE_MAYBE);
      model.expect_alert(ALERT_LANE, 1'b1);
      model.alert_bits_maybe[ALERT_MISSING] = 1'b1;
      model.alert_bits_maybe[ALERT_CRC] = 1'b1;
      model.alert_bits_sure = '0;
      step(16);
      rx_rst_n = '1;
      step(2);
      train('1, 1'b0);
      queue_read(5);
      checkpoint($sformatf("rx resets across a FIFO transfer, group %0d", group));
    end

    // Core reset across a burst through the FIFO: lane skews of 0 to 7 cycles put each lane at
    // another cycle of its transfer, so two resets cover 16 cycles
    for (int lane = 0; lane < LANES; lane++) lane_skew[lane] = lane;
    for (int offset = 0; offset < 16; offset += 8) begin
      int pin;
      pin = cycle + 2;
      queue_write_at(6, pin);
      wait_queue(10);
      while (cycle + 1 < pin + wlat + offset - 2) step(1);
      core_reset(48);
      while (!first_credit_seen) step(1);
      step(WPQ_DEPTH + 4);
      train('1, 1'b0);
      queue_read(6);
      write_line(6);
      queue_read(6);
      checkpoint($sformatf("core reset across a FIFO transfer, offset %0d", offset));
    end

    // All resets together at their minimum
    start_traffic(200);
    step(random_range(50, 120));
    traffic_on = 1'b0;
    fork
      begin
        @(negedge apb_clk);
        apb_rst_n = 1'b0;
        repeat (4) @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
      begin
        @(negedge core_clk);
        rx_rst_n = '0;
        step(16);
        rx_rst_n = '1;
      end
      core_reset(48);
    join
    while (!first_credit_seen) step(1);
    read_lines(16);
    step(WPQ_DEPTH + 4);
    train('1, 1'b0);
    traffic_on = 1'b1;
    traffic(150);
    checkpoint("all resets together");
  endtask

  // ---------------------------------------------------------------------------
  // reset_held_entry and reset_mid_drain
  // ---------------------------------------------------------------------------

  // Cycles from the pin cycle of a lone XWRITE to its credit, from an idle queue
  task automatic drain_delay(input int line, output int delay);
    int pin;
    pin = cycle + 2;
    queue_write_at(line, pin);
    wait_queue(10);
    while (credits < WPQ_DEPTH && cycle < pin + 200) step(1);
    if (credits < WPQ_DEPTH) fail($sformatf("lone write to line %0d never returned its credit", line));
    delay = cycle - pin;
    $display("lone write: credit %0d cycles after its pin cycle", delay);
  endtask

  // Credits of the core reset just released, and the lanes trained again
  task automatic credits_after_reset(input string label);
    while (!first_credit_seen) step(1);
    step(WPQ_DEPTH + 4);
    if (credits != WPQ_DEPTH) fail($sformatf("%s: %0d credits after core reset", label, credits));
    train('1, 1'b0);
  endtask

  // Every line of 0 to 15 gets a read that waits for an RR entry, so that a
  // later write to any of those lines is held until SEND frees an entry
  task automatic hold_lines();
    fill_release(0);
    for (int k = 0; k < TRACKER_DEPTH - RR_DEPTH; k++) queue_read(k);
    wait_queue(100);
    step(30);
  endtask

  task automatic run_reset_held_entry();
    int delay = 0;
    int held_first = 0;
    int held_last = 0;
    int stream_first = 0;
    int stream_last = 0;
    int stream_pin = 0;
    setup(16);
    for (int line = 0; line < 32; line++) queue_write(line);
    wait_queue(200);
    checkpoint("lines written");
    drain_delay(16, delay);
    checkpoint("lone write");

    // All but two entries held and landed, entries 0 to 23 in the order in
    // which an idle queue allocates them
    hold_lines();
    held_first = model.writes.size();
    for (int k = 0; k < WPQ_DEPTH - 2; k++) queue_write(k % 16);
    wait_queue(400);
    held_last = model.writes.size() - 1;
    step(wlat + 20);

    // The two free entries drain writes to lines 16 to 27, and the core
    // reset comes in the drain of the sixth
    stream_first = model.writes.size();
    for (int k = 0; k < 12; k++) queue_write(16 + k);
    while (model.writes.size() < stream_first + 6) step(1);
    stream_pin = model.writes[stream_first + 5].pin;
    while (cycle + 2 < stream_pin + delay - 3) step(1);
    core_reset(48);

    // A held write never reaches its bank, and any of the stream may be cut
    // in its drain
    for (int w = held_first; w <= held_last; w++) model.set_status(w, WRITE_DROPPED);
    stream_last = model.writes.size() - 1;
    for (int w = stream_first; w <= stream_last; w++) model.drain_cut(w);
    credits_after_reset("held entries");
    read_lines(32);
    checkpoint("held writes lost in core reset");

    // Every entry taken again, then held again and released by SEND
    for (int line = 0; line < 32; line++) queue_write(line);
    wait_queue(400);
    read_lines(32);
    checkpoint("entries taken again after core reset");
    hold_lines();
    for (int k = 0; k < WPQ_DEPTH; k++) queue_write(k % 16);
    wait_queue(400);
    step(wlat + 20);
    checkpoint("holds after core reset");
    read_lines(16);
    checkpoint("read-back after the holds");
  endtask

  task automatic run_reset_mid_drain();
    int delay = 0;
    int pin = 0;
    int first = 0;
    int last = 0;
    int line = 0;
    int older = 0;
    int checked = 0;
    int written = 0;
    int lost = 0;
    int cut = 0;
    bit drained = 0;
    string outcome;
    setup(16);
    for (int k = 16; k < 32; k++) queue_write(k);
    wait_queue(100);
    checkpoint("lines written");
    drain_delay(16, delay);
    checkpoint("lone write");

    // A lone write cut by a core reset at each edge from its selection for
    // the drain to its credit. The line that it replaces is known, so the
    // read after the reset tells how far the drain went.
    for (int offset = delay - 13; offset <= delay; offset++) begin
      line = 16 + offset % 16;
      older = model.line_writes[line][model.line_writes[line].size() - 1];
      pin = cycle + 2;
      queue_write_at(line, pin);
      wait_queue(10);
      first = last_write_index;
      while (cycle + 2 < pin + offset) step(1);
      drained = credits == WPQ_DEPTH;
      core_reset(48);
      if (drained) model.set_status(first, WRITE_GOOD);
      else model.drain_cut(first);
      credits_after_reset($sformatf("reset %0d edges after the pin cycle", offset));
      checked = sends_checked;
      queue_read(line);
      while (sends_checked == checked && cycle < pin + 2000) step(1);
      if (last_line == model.writes[first].data) begin
        outcome = "written";
        written++;
      end else if (last_line == model.writes[older].data) begin
        outcome = "not written";
        lost++;
      end else begin
        outcome = "word 0 written";
        cut++;
      end
      $display("core reset %0d edges after the pin cycle of a lone write: line %s", offset, outcome);
      queue_write(line);
      queue_read(line);
      checkpoint($sformatf("lone write cut %0d edges after its pin cycle", offset));
    end
    $display("lone writes cut by core reset: %0d written, %0d not written, %0d with word 0 only", written, lost,
             cut);

    // Drains back to back, cut on either beat
    for (int offset = 0; offset < 2; offset++) begin
      first = model.writes.size();
      for (int k = 0; k < 8; k++) queue_write(16 + 2 * k + offset);
      wait_queue(50);
      last = model.writes.size() - 1;
      while (cycle + 2 < model.writes[last].pin + wlat + offset) step(1);
      core_reset(48);
      for (int w = first; w <= last; w++) model.drain_cut(w);
      credits_after_reset($sformatf("drains back to back, offset %0d", offset));
      for (int k = 0; k < 8; k++) queue_read(16 + 2 * k + offset);
      wait_queue(100);
      for (int k = 0; k < 8; k++) queue_write(16 + 2 * k + offset);
      for (int k = 0; k < 8; k++) queue_read(16 + 2 * k + offset);
      wait_queue(200);
      checkpoint($sformatf("drains back to back cut by core reset, offset %0d", offset));
    end
  endtask

  // ---------------------------------------------------------------------------
  // apb_table
  // ---------------------------------------------------------------------------

  task automatic run_apb_table();
    setup(8);
    traffic_lines = 16;
    for (int round = 0; round < 10; round++) begin
      int line = 0;
      int word = 0;
      int new_latency = 0;
      bit busy = 0;
      line = random_range(0, 15);
      word = line >> 1;
      new_latency = (model.table_value[word] < 12) ? random_range(14, 24) : random_range(0, 6);
      busy = 1'b1;
      fork
        begin
          step(random_range(0, 6));
          table_write(word, 8'(new_latency));
          busy = 1'b0;
        end
      join_none
      // Reads of the line and writes between the two order points, during and after the access
      while (busy) begin
        if (cmd_queue.size() < 2) begin
          if (random_range(0, 2) == 0) queue_write(line);
          queue_read(line);
          if (random_range(0, 3) == 0) queue_read(random_range(0, 15));
        end
        step(random_range(2, 4));
      end
      for (int k = 0; k < 12; k++) begin
        if (random_range(0, 1) == 0) queue_write(line);
        queue_read(line);
        step(random_range(2, 4));
      end
      begin
        logic [31:0] value;
        apb_read(TABLE_BASE + 4 * word, value);
        if (value != table_shadow[word]) fail($sformatf("table word %0d reads %h, written %h", word, value,
                                                        table_shadow[word]));
      end
      checkpoint($sformatf("table word %0d changed during reads", word));
    end

    // Scan mode, then every reset and the credit grant
    begin
      logic [31:0] value;
      assert_core_reset();
      apb_rst_n = 1'b0;
      rx_rst_n = '0;
      step(4);
      scan_segment();
      step(50);
      rx_rst_n = '1;
      apb_rst_n = 1'b1;
      step(2);
      release_core();
      while (!first_credit_seen) step(1);
      apb_read(ID_REG, value);
      if (value != {24'h504D52, 8'(WPQ_DEPTH)}) fail($sformatf("ID reads %h after scan mode", value));
      step(30);
      if (credits != WPQ_DEPTH) fail($sformatf("%0d credits after scan mode and reset", credits));
      train('1, 1'b0);
      traffic(200);
      checkpoint("traffic after scan mode");
    end
  endtask

  // ---------------------------------------------------------------------------
  // ordering
  // ---------------------------------------------------------------------------

  task automatic run_ordering();
    int pin = 0;
    setup(8);
    table_write(8, 8'd4);
    table_write(9, 8'd4);
    table_write(10, 8'd8);
    table_write(11, 8'd12);

    // A read waits for its newest write, not landed yet
    write_line(16);
    pin = cycle + 3;
    queue_write_at(16, pin);
    queue_read_at(16, pin + 1);
    wait_queue(20);
    checkpoint("read waits for an unlanded write");

    // Dropped newest write: the read takes the older one, never a later one
    write_line(17);
    queue_faulty_write(17, 3, FAULT_CRC, 2);
    wait_queue(20);
    pin = cycle + 2;
    queue_read_at(17, pin);
    queue_write_at(17, pin + 4);
    wait_queue(20);
    write_line(18);
    pin = cycle + 3;
    queue_write_at(18, pin);
    request_fault(3, FAULT_MISSING);
    queue_read_at(18, pin + 1);
    queue_write_at(18, pin + 3);
    wait_queue(20);
    checkpoint("dropped newest write");

    // Writes exactly at and one cycle before the order point (L = 8)
    for (int k = 0; k < 4; k++) begin
      write_line(20 + k % 2);
      pin = cycle + 3;
      queue_read_at(20 + k % 2, pin);
      queue_write_at(20 + k % 2, pin + 8 - (k / 2));
      wait_queue(30);
      step(wlat + 10);
    end
    checkpoint("writes at the order point");

    // Drain in flight while a read of the line looks up
    for (int offset = 0; offset < 16; offset++) begin
      pin = cycle + 3;
      queue_write_at(16 + offset % 2, pin);
      queue_read_at(16 + offset % 2, pin + wlat + offset - 4);
      wait_queue(60);
      step(6);
    end
    checkpoint("drain in flight during lookup");

    // Order point at expiry with every RR entry held
    write_line(22);
    fill_release(0);
    pin = cycle + 3;
    queue_read_at(22, pin);
    queue_write_at(22, pin + 12 + 3);
    wait_queue(40);
    for (int k = 0; k < 260; k++) queue_write(k % 16);
    wait_queue(1200);
    queue_write(22);
    wait_queue(40);
    step(wlat + 10);
    checkpoint("order point held with the RR entries full");

    // Staging order with every RR entry held and new reads arriving as SENDs free entries
    fill_release(0);
    for (int k = RR_DEPTH; k < TRACKER_DEPTH; k++) queue_read(16 + k % 8);
    wait_queue(100);
    step(20);
    auto_send = 1'b1;
    for (int k = 0; k < 160; k++) queue_read(16 + k % 8);
    wait_queue(1000);
    checkpoint("staging order under a full tracker");

    // Reads alone at their order point, each READY within the bound
    for (int line = 0; line < 16; line++) begin
      queue_read(line);
      wait_queue(20);
      step(40);
    end
    checkpoint("READY latency of lone reads");

    // Model-checking F1: a held write must still drain in the power-fail flush
    write_line(23);
    fill_release(0);
    pin = cycle + 3;
    queue_read_at(23, pin);
    queue_write_at(23, pin + 16);
    wait_queue(40);
    step(wlat + 20);
    power_fail_flush(1'b0, 2, 3);
    queue_read(23);
    checkpoint("held write drained by the flush");
  endtask

  // Fault on the newest queued write request
  function automatic void request_fault(input int lane, input int fault);
    cmd_queue[cmd_queue.size() - 1].fault[lane] = fault;
  endfunction

  // ===========================================================================
  // Lane hold runs
  // ===========================================================================

  // TRAIN.HELD must read exactly these lanes
  task automatic expect_held(input logic [7:0] mask, input string label);
    logic [31:0] value;
    read_train(label, value);
    if (value[23:16] != mask) fail($sformatf("%s: TRAIN.HELD reads %b, expected %b", label, value[23:16], mask));
  endtask

  function automatic void queue_faulty_write_at(input int line, input int lane, input int fault, input int argument,
                                                input int pin);
    queue_faulty_write(line, lane, fault, argument);
    cmd_queue[cmd_queue.size() - 1].at_pin = pin;
  endfunction

  // Lines written and landed, so that a read of each has one answer
  task automatic write_lines(input int first_line, input int count);
    for (int line = first_line; line < first_line + count; line++) queue_write(line);
    wait_queue(100);
    step(wlat + 20);
  endtask

  task automatic read_back(input int first_line, input int count);
    for (int line = first_line; line < first_line + count; line++) queue_read(line);
    wait_queue(100);
  endtask

  // A write with a missing burst on each lane of the mask, then time for TRAIN to show the holds
  task automatic hold_lanes(input logic [7:0] mask, input int first_line);
    int line = 0;
    line = first_line;
    for (int lane = 0; lane < LANES; lane++) begin
      if (mask[lane]) begin
        queue_faulty_write(line, lane, FAULT_MISSING, 0);
        line++;
      end
    end
    wait_queue(50);
    step(wlat + HOLD_VISIBLE);
  endtask

  // Ordinary traffic on lines 0 to 15, which must land
  task automatic plain_traffic(input int cycles, input string label);
    traffic_line_base = 0;
    traffic_lines = 16;
    write_percent = 40;
    read_percent = 40;
    fault_percent = 0;
    traffic_on = 1'b1;
    traffic(cycles);
    checkpoint(label);
  endtask

  // The latency step alone, which the datasheet gives for a lane that reads
  // LOCKED but not TRAINED
  task automatic latency_step();
    request_t request;
    apb_write(CTRL_REG, 32'(wlat) | 32'h100);
    step(random_range(8, 12));
    request = make_request(OP_XWRITE, random_range(0, 15));
    request.force_issue = 1'b1;
    request.at_pin = cycle + 2;
    cmd_queue.push_front(request);
    wait_queue(20);
    step(wlat + 40);
    apb_write(CTRL_REG, 32'(wlat));
  endtask

  // ---------------------------------------------------------------------------
  // hold_late
  // ---------------------------------------------------------------------------

  // A burst moved late onto the due cycle of the write two cycles after its
  // own. Its own write reports MISSING first, and the lane must be held before
  // the next report, so that the next write is dropped and not landed.
  task automatic run_hold_late();
    int lane = 0;
    int pin = 0;
    setup(8);

    // One burst late, where the next write's own burst is absent
    lane = (seed + 2) % LANES;
    write_lines(1, 3);
    pin = cycle + 3;
    queue_faulty_write_at(1, lane, FAULT_SHIFT, 2, pin);
    queue_faulty_write_at(2, lane, FAULT_MISSING, 0, pin + 2);
    queue_write_at(3, pin + 4);
    wait_queue(20);
    step(wlat + HOLD_VISIBLE);
    expect_held(8'(1 << lane), "one burst late");
    read_back(1, 3);
    checkpoint("one burst late onto the next write");

    // Every burst of one lane late by two cycles; the last one finds nothing due
    lane = (seed + 5) % LANES;
    write_lines(4, 4);
    pin = cycle + 3;
    for (int k = 0; k < 4; k++) queue_faulty_write_at(4 + k, lane, FAULT_SHIFT, 2, pin + 2 * k);
    wait_queue(20);
    model.stray_bursts(8'(1 << lane), pin + 6 + wlat + HOLD_VISIBLE);
    step(wlat + HOLD_VISIBLE);
    expect_held(8'(1 << lane), "lane late");
    read_back(4, 4);
    checkpoint("every burst of a lane late");

    plain_traffic(300, "traffic after retraining");
  endtask

  // ---------------------------------------------------------------------------
  // hold_early
  // ---------------------------------------------------------------------------

  // Every burst of one lane two cycles early. The first finds nothing due and
  // gives EXTRA, and the lane must be held before the next burst pairs with
  // the first write.
  task automatic run_hold_early();
    int lane = 0;
    int pin = 0;
    setup(8);
    lane = (seed + 3) % LANES;
    write_lines(8, 4);
    pin = cycle + 3;
    for (int k = 0; k < 4; k++) queue_faulty_write_at(8 + k, lane, FAULT_SHIFT, -2, pin + 2 * k);
    wait_queue(20);
    model.expect_alert(ALERT_EXTRA, 1'b1);
    step(wlat + HOLD_VISIBLE);
    expect_held(8'(1 << lane), "lane early");
    read_back(8, 4);
    checkpoint("every burst of a lane early");

    plain_traffic(300, "traffic after retraining");
  endtask

  // ---------------------------------------------------------------------------
  // hold_training
  // ---------------------------------------------------------------------------

  task automatic run_hold_training();
    request_t request;
    int       lane = 0;
    int       training_pin = 0;
    int       start = 0;

    // Training with a second XWRITE two cycles after the training write
    power_on();
    fork
      program_table(0, 8, 4, 20);
      train('1, 1'b0, 0, 0, 2);
    join
    expect_held('0, "training with a second write");
    checkpoint("training with a second write");
    plain_traffic(300, "traffic after training");

    // The settling window: a MISSING about 100 cycles after the last lane is
    // trained holds no lane, one about 180 cycles after does. A write's MISSING
    // comes as long after its pin cycle as the training write's pairing did.
    write_lines(12, 4);
    apb_write(TRAIN_REG, 32'h1);
    model.lanes_untrained('1, cycle);
    for (int l = 0; l < LANES; l++) begin
      lane_trained[l] = 1'b0;
      pattern_on[l] = 1'b1;
    end
    step(START_CYCLES);
    start = cycle;
    poll_train(0, '1, start + 140, start + 256, "slip search");
    apb_write(CTRL_REG, 32'(wlat) | 32'h100);
    step(1);
    for (int l = 0; l < LANES; l++) pattern_on[l] = 1'b0;
    training_pin = cycle + random_range(8, 12) + 2;
    request = make_request(OP_XWRITE, 0);
    request.force_issue = 1'b1;
    request.at_pin = training_pin;
    cmd_queue.push_back(request);
    lane = seed % LANES;
    queue_faulty_write_at(12, lane, FAULT_MISSING, 0, training_pin + 100);
    queue_write_at(13, training_pin + 102);
    queue_faulty_write_at(14, (lane + 4) % LANES, FAULT_MISSING, 0, training_pin + 180);
    queue_write_at(15, training_pin + 182);
    while (cycle < training_pin + wlat + 30) step(1);
    for (int l = 0; l < LANES; l++) lane_trained[l] = 1'b1;
    poll_train(1, '1, cycle, cycle + 40, "latency measure");
    if (cycle > training_pin + 140) fail("bench: latency poll ended after the settling window");
    while (cycle < training_pin + 140) step(1);
    model.settle();
    apb_write(CTRL_REG, 32'(wlat));
    wait_queue(100);
    step(wlat + HOLD_VISIBLE);
    expect_held(8'(1 << ((lane + 4) % LANES)), "settling window");
    read_back(12, 4);
    checkpoint("settling window");

    // One lane's training after its rx reset, with a second write
    lane = (seed + 1) % LANES;
    rx_reset(8'(1 << lane), 16);
    step(2);
    train(8'(1 << lane), 1'b0, 0, 0, 2);
    expect_held('0, "one lane trained with a second write");
    plain_traffic(300, "traffic after one lane's training");
  endtask

  // ---------------------------------------------------------------------------
  // hold_retrain
  // ---------------------------------------------------------------------------

  task automatic run_hold_retrain();
    int lane = 0;
    setup(8);
    keep_held = 1'b1;

    // The write after the missing burst has a CRC error on the held lane,
    // which must count as a LANE report
    lane = (seed + 4) % LANES;
    write_lines(5, 2);
    queue_faulty_write(5, lane, FAULT_MISSING, 0);
    queue_faulty_write(6, lane, FAULT_CRC, 3);
    wait_queue(20);
    step(wlat + HOLD_VISIBLE);
    expect_held(8'(1 << lane), "missing burst");
    read_back(5, 2);
    checkpoint("lane held by a missing burst");

    // The lane is still trained inside, so the latency step alone keeps it held
    latency_step();
    expect_held(8'(1 << lane), "latency step alone");
    queue_write(6);
    wait_queue(20);
    step(wlat + 20);
    read_back(6, 1);
    checkpoint("latency step alone");

    keep_held = 1'b0;
    train('1, 1'b1);
    expect_held('0, "TRAIN.START and both steps");
    plain_traffic(300, "traffic after retraining");
  endtask

  // ---------------------------------------------------------------------------
  // hold_events
  // ---------------------------------------------------------------------------

  task automatic run_hold_events();
    request_t request;
    int       lane = 0;
    setup(8);
    keep_held = 1'b1;
    table_write(0, 8'd4);

    // An XWRITE without credit is ignored, but its burst comes to every lane
    fill_release(8);
    queue_read(0);
    wait_queue(20);
    step(10);
    for (int k = 0; k < WPQ_DEPTH; k++) queue_write(0);
    wait_queue(400);
    step(wlat + 20);
    if (credits != 0) fail($sformatf("bench: %0d credits left with the queue held", credits));
    request = make_request(OP_XWRITE, 2);
    request.force_issue = 1'b1;
    request.burst_anyway = 1'b1;
    cmd_queue.push_back(request);
    wait_queue(20);
    step(wlat + HOLD_VISIBLE);
    expect_held('1, "burst of an XWRITE without credit");
    checkpoint("burst of an XWRITE without credit");
    train('1, 1'b1);
    expect_held('0, "TRAIN.START after the credit case");
    plain_traffic(200, "traffic after the credit case");

    // A frame bit error in word 0 makes that lane report MISSING
    lane = (seed + 6) % LANES;
    write_lines(9, 2);
    queue_faulty_write(9, lane, FAULT_FRAME, random_range(0, 3));
    queue_write(10);
    wait_queue(20);
    step(wlat + HOLD_VISIBLE);
    expect_held(8'(1 << lane), "frame bit error");
    read_back(9, 2);
    checkpoint("frame bit error in word 0");
    train('1, 1'b1);
    expect_held('0, "TRAIN.START after the frame case");

    // A CRC error is neither MISSING nor EXTRA, so it holds no lane
    lane = (seed + 2) % LANES;
    queue_faulty_write(9, lane, FAULT_CRC, random_range(0, 7));
    queue_write(10);
    wait_queue(20);
    step(wlat + HOLD_VISIBLE);
    expect_held('0, "CRC error");
    read_back(9, 2);
    checkpoint("CRC error");
    plain_traffic(200, "traffic after the frame case");
  endtask

  // ---------------------------------------------------------------------------
  // hold_resets
  // ---------------------------------------------------------------------------

  task automatic run_hold_resets();
    logic [7:0] pair;
    int         lane = 0;
    setup(8);
    keep_held = 1'b1;
    pair = 8'(1 << (seed % LANES)) | 8'(1 << ((seed + 3) % LANES));

    // Core reset releases every lane
    hold_lanes(pair, 12);
    expect_held(pair, "before core reset");
    core_reset(48);
    while (!first_credit_seen) step(1);
    step(WPQ_DEPTH + 4);
    expect_held('0, "after core reset");
    train('1, 1'b0);
    plain_traffic(200, "traffic after core reset");

    // An rx reset releases its own lane only
    hold_lanes(pair, 12);
    expect_held(pair, "before the rx resets");
    lane = seed % LANES;
    rx_reset(8'(1 << lane), 16);
    step(2);
    expect_held(pair & ~8'(1 << lane), "after one rx reset");
    train(8'(1 << lane), 1'b0);
    expect_held(pair & ~8'(1 << lane), "one lane retrained");
    queue_write(14);
    wait_queue(20);
    step(wlat + 20);
    read_back(14, 1);
    checkpoint("rx reset of one held lane");
    lane = (seed + 3) % LANES;
    rx_reset(8'(1 << lane), 16);
    step(2);
    train(8'(1 << lane), 1'b0);
    expect_held('0, "after both rx resets");
    plain_traffic(200, "traffic after both rx resets");

    // An APB reset keeps the flags, as it keeps the registers
    lane = (seed + 5) % LANES;
    hold_lanes(8'(1 << lane), 15);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (5) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    expect_held(8'(1 << lane), "after APB reset");
    queue_write(11);
    wait_queue(20);
    step(wlat + 20);
    read_back(11, 1);
    checkpoint("APB reset with a lane held");
    train('1, 1'b1);
    expect_held('0, "TRAIN.START after APB reset");
    plain_traffic(200, "traffic after APB reset");
  endtask

  // ===========================================================================
  // Settling window of each lane
  // ===========================================================================

  // Training that returns as soon as TRAINED reads the lanes set, inside
  // their settling window
  task automatic train_in_window(input logic [7:0] mask, input bit restart, input int second = 0);
    window_wait = 1'b0;
    train(mask, restart, 0, 0, second);
    window_wait = 1'b1;
  endtask

  // Training of the lanes in mask with the training pattern on every lane.
  // Each pattern burst may raise an EXTRA alert on every other lane.
  task automatic train_with_pattern(input logic [7:0] mask, input bit settle);
    int pattern_start = 0;
    for (int lane = 0; lane < LANES; lane++) pattern_on[lane] = 1'b1;
    pattern_start = cycle;
    if (settle) train(mask, 1'b0);
    else train_in_window(mask, 1'b0);
    model.expect_alert(ALERT_EXTRA, 1'b1);
    model.alert_max = model.alert_max + (LANES - $countones(mask)) * ((cycle - pattern_start) / 2 + 2);
  endtask

  // An event of a write with this pin cycle reaches the hold before the
  // settling window of the lanes just trained has ended
  task automatic expect_in_window(input int pin, input string label);
    if (pin + wlat + EVENT_CYCLES >= window_start + WINDOW_CYCLES) begin
      fail($sformatf("bench: %s at pin %0d comes after the settling window (trained from edge %0d)", label, pin,
                     window_start));
    end
  endtask

  // A write with a missing burst on one lane, issued now
  task automatic miss_burst(input int lane, input int line, input string label, input bit in_window);
    int pin = 0;
    pin = cycle + 3;
    if (in_window) expect_in_window(pin, label);
    queue_faulty_write_at(line, lane, FAULT_MISSING, 0, pin);
    wait_queue(20);
  endtask

  // ---------------------------------------------------------------------------
  // hold_lane_retrain
  // ---------------------------------------------------------------------------

  // A lane released by its rx reset and trained again. Every other lane stays
  // settled, so a burst moved late on one of them right after the training
  // must hold it before the burst pairs with the next write.
  task automatic run_hold_lane_retrain();
    int lane = 0;
    int other = 0;
    int pin = 0;
    setup(8);
    lane = (seed + 5) % LANES;
    other = (seed + 2) % LANES;
    write_lines(1, 3);
    hold_lanes(8'(1 << lane), 12);
    expect_held(8'(1 << lane), "before the rx reset");
    rx_reset(8'(1 << lane), 16);
    step(2);
    train_in_window(8'(1 << lane), 1'b0);

    pin = cycle + 3;
    expect_in_window(pin, "late burst");
    queue_faulty_write_at(1, other, FAULT_SHIFT, 2, pin);
    queue_faulty_write_at(2, other, FAULT_MISSING, 0, pin + 2);
    queue_write_at(3, pin + 4);
    wait_queue(20);
    step(wlat + HOLD_VISIBLE);
    expect_held(8'(1 << other), "burst late after another lane's rx reset");
    close_window();
    read_back(1, 3);
    checkpoint("burst late after another lane's rx reset");
    plain_traffic(200, "traffic after retraining");
  endtask

  // ---------------------------------------------------------------------------
  // hold_pattern
  // ---------------------------------------------------------------------------

  // The host sends the training pattern on every lane while one lane searches
  // its slip. Each pattern burst is an EXTRA on every trained lane, and must
  // hold none of them. Once the last lane is trained, a lane whose bursts all
  // come early is held again at once.
  task automatic run_hold_pattern();
    int lane = 0;
    int other = 0;
    int pin = 0;
    setup(8);
    lane = (seed + 1) % LANES;
    other = (seed + 6) % LANES;
    write_lines(8, 4);

    // Every other lane in turn, each trained with the pattern on all lanes
    for (int l = 0; l < LANES; l++) begin
      if (l == lane) continue;
      rx_reset(8'(1 << l), 16);
      step(2);
      train_with_pattern(8'(1 << l), 1'b1);
      expect_held('0, $sformatf("pattern on every lane while lane %0d trained", l));
    end

    // A held lane released by its rx reset, then the early stream
    hold_lanes(8'(1 << lane), 12);
    rx_reset(8'(1 << lane), 16);
    step(2);
    train_with_pattern(8'(1 << lane), 1'b0);

    pin = cycle + 3;
    expect_in_window(pin, "early stream");
    for (int k = 0; k < 4; k++) queue_faulty_write_at(8 + k, other, FAULT_SHIFT, -2, pin + 2 * k);
    wait_queue(20);
    model.expect_alert(ALERT_EXTRA, 1'b1);
    step(wlat + HOLD_VISIBLE);
    expect_held(8'(1 << other), "early stream after the pattern on every lane");
    close_window();
    read_back(8, 4);
    checkpoint("early stream after the pattern on every lane");
    plain_traffic(200, "traffic after retraining");
  endtask

  // ---------------------------------------------------------------------------
  // hold_window
  // ---------------------------------------------------------------------------

  // A lane trained again after its rx reset, with a second XWRITE two cycles
  // after the training write, which gives a MISSING and an EXTRA on that lane
  // alone. Inside the lane's window neither these nor its own missing burst
  // hold it, while a missing burst on another lane in the same cycles does.
  // After the window the lane is held like any other.
  task automatic run_hold_window();
    int lane = 0;
    int other = 0;
    setup(8);
    keep_held = 1'b1;
    lane = (seed + 3) % LANES;
    other = (seed + 7) % LANES;
    rx_reset(8'(1 << lane), 16);
    step(2);
    train_in_window(8'(1 << lane), 1'b0, 2);

    miss_burst(lane, 4, "missing burst on the retrained lane", 1'b1);
    miss_burst(other, 5, "missing burst on another lane", 1'b1);
    step(wlat + HOLD_VISIBLE);
    expect_held(8'(1 << other), "inside the window of one lane");
    close_window();
    expect_held(8'(1 << other), "after the window of one lane");

    miss_burst(lane, 6, "missing burst after the window", 1'b0);
    step(wlat + HOLD_VISIBLE);
    expect_held(8'(1 << lane) | 8'(1 << other), "missing burst after the window");
    checkpoint("events inside and after one lane's window");

    keep_held = 1'b0;
    train('1, 1'b1);
    expect_held('0, "TRAIN.START after the window");
    plain_traffic(200, "traffic after retraining");
  endtask

  // ---------------------------------------------------------------------------
  // hold_rearm
  // ---------------------------------------------------------------------------

  // TRAIN.START and core reset open every lane's window, so neither a second
  // XWRITE two cycles after the training write nor a missing burst right
  // after the training holds a lane, and a missing burst after the window
  // holds.
  // The FIFO loss of one lane releases that lane only and opens its window
  // alone: another lane is held at once, the lane itself after its window.
  task automatic run_hold_rearm();
    int lane = 0;
    int other = 0;
    int third = 0;
    setup(8);
    keep_held = 1'b1;
    lane = (seed + 4) % LANES;
    other = (seed + 1) % LANES;
    third = (seed + 6) % LANES;

    // TRAIN.START
    hold_lanes(8'(1 << lane), 12);
    expect_held(8'(1 << lane), "before TRAIN.START");
    train_in_window('1, 1'b1, 2);
    miss_burst(other, 4, "missing burst after TRAIN.START", 1'b1);
    step(wlat + HOLD_VISIBLE);
    expect_held('0, "inside the window after TRAIN.START");
    close_window();
    miss_burst(other, 5, "missing burst after the window", 1'b0);
    step(wlat + HOLD_VISIBLE);
    expect_held(8'(1 << other), "after the window of TRAIN.START");
    checkpoint("windows after TRAIN.START");

    // Core reset
    core_reset(48);
    while (!first_credit_seen) step(1);
    step(WPQ_DEPTH + 4);
    expect_held('0, "after core reset");
    train_in_window('1, 1'b0);
    miss_burst(lane, 6, "missing burst after core reset", 1'b1);
    step(wlat + HOLD_VISIBLE);
    expect_held('0, "inside the window after core reset");
    close_window();
    miss_burst(lane, 7, "missing burst after the window", 1'b0);
    step(wlat + HOLD_VISIBLE);
    expect_held(8'(1 << lane), "after the window of core reset");
    checkpoint("windows after core reset");

    // FIFO loss of one lane, with another held
    train('1, 1'b1);
    hold_lanes(8'(1 << lane) | 8'(1 << third), 12);
    stop_rx_clocks(8'(1 << lane), 12);
    step(20);
    expect_lost(8'(1 << lane), "after the FIFO loss");
    expect_held(8'(1 << third), "after the FIFO loss");
    train_in_window(8'(1 << lane), 1'b0);
    miss_burst(lane, 8, "missing burst on the lane after its FIFO loss", 1'b1);
    miss_burst(other, 9, "missing burst on another lane", 1'b1);
    step(wlat + HOLD_VISIBLE);
    expect_held(8'(1 << other) | 8'(1 << third), "inside the window of the FIFO loss");
    close_window();
    miss_burst(lane, 10, "missing burst after the window", 1'b0);
    step(wlat + HOLD_VISIBLE);
    expect_held(8'(1 << lane) | 8'(1 << other) | 8'(1 << third), "after the window of the FIFO loss");
    checkpoint("windows after one lane's FIFO loss");

    keep_held = 1'b0;
    train('1, 1'b1);
    expect_held('0, "TRAIN.START after the FIFO loss");
    plain_traffic(200, "traffic after retraining");
  endtask

  // ===========================================================================
  // FIFO loss, forwarding and scan runs
  // ===========================================================================

  task automatic read_delays(output logic [47:0] delays);
    logic [31:0] low;
    logic [31:0] high;
    apb_read(DELAY0_REG, low);
    apb_read(DELAY1_REG, high);
    for (int lane = 0; lane < 4; lane++) begin
      delays[6*lane +: 6] = low[8*lane +: 6];
      delays[6*(lane+4) +: 6] = high[8*lane +: 6];
    end
  endtask

  // The same rx clock phase must give the same lane delay after every priming
  task automatic expect_delays(input logic [47:0] expected, input logic [7:0] mask, input string label);
    logic [47:0] delays;
    read_delays(delays);
    for (int lane = 0; lane < LANES; lane++) begin
      if (mask[lane] && delays[6*lane +: 6] != expected[6*lane +: 6]) begin
        fail($sformatf("%s: lane %0d delay %0d, %0d after reset", label, lane, delays[6*lane +: 6],
                       expected[6*lane +: 6]));
      end
    end
  endtask

  // Lanes whose rx clock stops for a while lose their FIFO's fill level
  task automatic stop_rx_clocks(input logic [7:0] mask, input int cycles);
    @(negedge core_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      if (mask[lane]) begin
        rx_stopped[lane] = 1'b1;
        lane_trained[lane] = 1'b0;
      end
    end
    model.lanes_untrained(mask, cycle);
    step(cycles);
    for (int lane = 0; lane < LANES; lane++) rx_stopped[lane] = 1'b0;
  endtask

  // Extra rx clock pulses, all in one low phase, fill a lane's FIFO past its
  // level at once. Pulses spread over several cycles would go on after the
  // FIFO has primed again and leave it at another level.
  task automatic rush_rx_clock(input int lane, input int pulses);
    real width;
    lane_trained[lane] = 1'b0;
    model.lanes_untrained(8'(1 << lane), cycle);
    width = core_low * 0.8 / real'(2 * pulses);
    @(negedge rx_clk[lane]);
    #(core_low * 0.1);
    for (int pulse = 0; pulse < pulses; pulse++) begin
      rx_clk[lane] = 1'b1;
      #(width);
      rx_clk[lane] = 1'b0;
      #(width);
    end
  endtask

  // TRAIN after a FIFO loss: the lanes of the mask read neither TRAINED nor HELD
  task automatic expect_lost(input logic [7:0] mask, input string label);
    logic [31:0] value;
    read_train(label, value);
    if ((value[15:8] & mask) != '0 || (value[23:16] & mask) != '0) begin
      fail($sformatf("%s: TRAIN reads %h, lanes %b still trained or held", label, value, mask));
    end
  endtask

  // ---------------------------------------------------------------------------
  // hold_fifo_loss
  // ---------------------------------------------------------------------------

  task automatic run_hold_fifo_loss();
    logic [7:0]  pair;
    logic [47:0] delays;
    int          other = 0;
    setup(8);
    keep_held = 1'b1;
    read_delays(delays);
    other = seed % (LANES - 1) + 1;
    pair = 8'h01 | 8'(1 << other);

    // A stopped rx clock releases its own held lane only
    hold_lanes(pair, 12);
    expect_held(pair, "before the FIFO loss");
    stop_rx_clocks(8'h01, 12);
    step(20);
    expect_lost(8'h01, "after the FIFO loss");
    expect_held(8'(1 << other), "after the FIFO loss");

    // The lane is still locked, so the latency step retrains it, unheld
    train(8'h01, 1'b0);
    expect_held(8'(1 << other), "lane 0 retrained");
    expect_delays(delays, 8'h01, "lane 0 retrained");
    queue_write(14);
    wait_queue(20);
    step(wlat + 20);
    read_back(14, 1);
    checkpoint("FIFO loss of a held lane");

    keep_held = 1'b0;
    train('1, 1'b1);
    expect_held('0, "TRAIN.START after the FIFO loss");
    plain_traffic(200, "traffic after the FIFO loss");
  endtask

  // ---------------------------------------------------------------------------
  // fifo_loss
  // ---------------------------------------------------------------------------

  // The FIFO primes two words behind the synchronized write pointer after a
  // reset and after each loss, so the retrained delay must not change
  task automatic run_fifo_loss();
    logic [47:0] delays;
    logic [7:0]  mask;
    int          lane = 0;
    setup(8);
    read_delays(delays);
    lane = seed % (LANES - 1) + 1;
    mask = 8'h01 | 8'(1 << lane);

    // Overflow: a fast rx clock on two lanes
    fork
      rush_rx_clock(0, 7);
      rush_rx_clock(lane, 7);
    join
    step(20);
    expect_lost(mask, "after a fast rx clock");
    train(mask, 1'b0);
    expect_delays(delays, '1, "after a fast rx clock");
    plain_traffic(200, "traffic after a fast rx clock");

    // Underflow: a stopped rx clock
    stop_rx_clocks(mask, 12);
    step(20);
    expect_lost(mask, "after a stopped rx clock");
    train(mask, 1'b0);
    expect_delays(delays, '1, "after a stopped rx clock");
    plain_traffic(200, "traffic after a stopped rx clock");

    // TRAIN.START and an rx reset prime from empty again
    train('1, 1'b1);
    expect_delays(delays, '1, "after TRAIN.START");
    rx_reset(mask, 16);
    step(2);
    train(mask, 1'b0);
    expect_delays(delays, '1, "after an rx reset");
    plain_traffic(200, "traffic after the rx reset");
  endtask

  // ---------------------------------------------------------------------------
  // forward_ready
  // ---------------------------------------------------------------------------

  // A lone read whose newest write has landed is READY within READY_BOUND
  // cycles of its order point, also while that write waits to drain or
  // drains. The burst of pin cycle c lands in lane cycle c + 4 + WL + D.
  task automatic run_forward_ready();
    logic [47:0] delays;
    int          landing = 0;
    int          pin = 0;
    int          id = 0;
    int          latency = 0;
    setup(8);
    table_write(12, 8'd4);
    read_delays(delays);
    for (int lane = 0; lane < LANES; lane++) begin
      if (delays[6*lane +: 6] > landing) landing = delays[6*lane +: 6];
    end
    landing = landing + 4 + wlat;

    for (int offset = 1; offset <= 10; offset++) begin
      pin = cycle + 3;
      queue_write_at(24 + offset % 2, pin);
      queue_read_at(24 + offset % 2, pin + landing + offset - 4);
      wait_queue(80);
      id = last_read_id;
      wait_ready(1, "forward_ready");
      latency = model.reads[id].ready_edge - model.reads[id].order_min;
      if (latency > READY_BOUND) begin
        fail($sformatf("read with its order point %0d cycles after the landing: READY after %0d cycles",
                       offset, latency));
      end
      step(30);
    end
    checkpoint("READY of reads that meet a landed write");
  endtask

  // ---------------------------------------------------------------------------
  // scan_rx
  // ---------------------------------------------------------------------------

  // In scan mode scan_clk replaces the rx clocks as well. Capture pulses with
  // every rx clock held high must clock the rx side and the core side alike,
  // so that each FIFO keeps its fill level and every lane stays trained.
  task automatic run_scan_rx();
    realtime hold_start;
    realtime held;
    setup(8);
    plain_traffic(100, "traffic before scan mode");

    @(negedge core_clk);
    hold_start = $realtime;
    core_held = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_mode = 1'b1;
    #(SCAN_PERIOD / 2.0);
    force rx_clk = '1;
    #(SCAN_PERIOD / 2.0);
    for (int pulse = 0; pulse < 8; pulse++) begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2.0);
    end
    release rx_clk;
    #(SCAN_PERIOD / 2.0);
    scan_mode = 1'b0;
    #(SCAN_PERIOD / 2.0);
    held = $realtime - hold_start;
    #(core_period * $ceil(held / core_period) - held);
    core_held = 1'b0;

    step(10);
    begin
      logic [31:0] value;
      read_train("after capture pulses", value);
      if (value[15:8] != '1) fail($sformatf("TRAIN reads %h after capture pulses in scan mode", value));
    end
    plain_traffic(200, "traffic after capture pulses");
  endtask

  // ---------------------------------------------------------------------------
  // credit_stream
  // ---------------------------------------------------------------------------

  // With WL of 36 to 47 the credit loop is longer than the queue, so a write
  // stream at bus rate runs out of credits and then meets each credit as it
  // returns. Each XWRITE is driven a quarter period after the falling edge,
  // once the monitor has counted a pulse of the edge before, so that a credit
  // is spent at the first pin cycle that may take it. Without a credit the
  // XWRITE still goes, without its burst, and must be ignored. The two passes
  // differ in WL by one, so that the credits return on either parity of the
  // pin cycles.
  task automatic run_credit_stream();
    request_t request;
    int       first_wlat = 0;
    int       ignored = 0;
    setup(8);
    first_wlat = random_range(36, 46);

    for (int pass = 0; pass < 2; pass++) begin
      wlat = first_wlat + pass;
      apb_write(CTRL_REG, 32'(wlat));
      step(10);
      ignored = 0;
      for (int k = 0; k < WPQ_DEPTH + 100; k++) begin
        step(2);
        #(core_low / 4.0);
        if (cmd_valid) fail($sformatf("bench: pin cycle %0d already taken", cycle + 1));
        if (credits == 0) ignored++;
        request = make_request(OP_XWRITE, random_range(0, 15));
        issue(request, cycle + 1);
      end
      if (ignored == 0) fail($sformatf("bench: WL %0d, the stream never ran out of credits", wlat));
      $display("credit stream: WL %0d, %0d of %0d XWRITEs without a credit", wlat, ignored, WPQ_DEPTH + 100);
      step(wlat + 20);
      read_lines(16);
      checkpoint($sformatf("credit stream, WL %0d", wlat));
    end
  endtask

  // ===========================================================================
  // Write stream at the largest WL and lane delay
  // ===========================================================================

  // The stream ends with the first write of a sixth round of credits, so
  // that its figure spans five whole credit loops
  localparam int LONG_WL     = 47;
  localparam int LONG_DELAY  = 63;
  localparam int LONG_WRITES = 5 * WPQ_DEPTH + 1;

  // Each lane's skew grows by what its first training measured short of
  // LONG_DELAY, so that every lane measures LONG_DELAY in the second one
  task automatic run_workload_long();
    logic [47:0] delays;
    int          skew_kept[8];
    setup(16, 6, 10);

    // Training at the largest WL and delay
    read_delays(delays);
    for (int lane = 0; lane < LANES; lane++) begin
      skew_kept[lane] = lane_skew[lane];
      lane_skew[lane] = lane_skew[lane] + LONG_DELAY - int'(delays[6*lane +: 6]);
    end
    wlat = LONG_WL;
    skew_margin = LONG_DELAY;
    train('1, 1'b1);
    skew_margin = 0;
    checkpoint("training at the largest delay");
    read_delays(delays);
    for (int lane = 0; lane < LANES; lane++) begin
      if (delays[6*lane +: 6] != 6'(LONG_DELAY)) begin
        fail($sformatf("lane %0d measures LANE_DELAY %0d, expected %0d", lane, delays[6*lane +: 6], LONG_DELAY));
      end
    end

    // Write stream, an XWRITE every two cycles while a credit is held
    rx_burst_count = 0;
    measure_rx = 1'b1;
    for (int k = 0; k < LONG_WRITES; k++) queue_write(k % 32);
    wait_queue(2000);
    measure_rx = 1'b0;
    checkpoint("write stream");

    // Every line read back
    for (int k = 0; k < 32; k++) queue_read(k);
    wait_queue(1000);
    checkpoint("read back");

    $display("FIGURE write_burst_cycles %0.2f",
             real'(rx_burst_last - rx_burst_first + 2) / real'(rx_burst_count));
    for (int lane = 0; lane < LANES; lane++) lane_skew[lane] = skew_kept[lane];
  endtask

  // ===========================================================================
  // Training lost during a latency measurement
  // ===========================================================================

  // The training write moves by one core cycle a round, from about 9 cycles
  // before the TRAIN.START access to 3 after it. The rx clock stop moves over
  // the cycles in which the training burst is inside the lane.
  localparam int START_ROUNDS = 12;
  localparam int STOP_ROUNDS  = 11;
  localparam int STOP_FIRST   = -3;

  // A training write is taken while every lane is untrained, so it is
  // dropped with ALERT.LANE
  function automatic void queue_training_write(input int pin);
    request_t request;
    request = make_request(OP_XWRITE, random_range(0, 15));
    request.force_issue = 1'b1;
    request.at_pin = pin;
    cmd_queue.push_back(request);
  endfunction

  // Slip search on every lane, then CTRL.MEASURE and idle
  task automatic lock_for_measure(input string label);
    int start = 0;
    for (int lane = 0; lane < LANES; lane++) pattern_on[lane] = 1'b1;
    start = cycle;
    poll_train(0, '1, start + 140, start + 256, label);
    apb_write(CTRL_REG, 32'(wlat) | 32'h100);
    step(1);
    for (int lane = 0; lane < LANES; lane++) pattern_on[lane] = 1'b0;
    step(8);
  endtask

  task automatic expect_train(input logic [23:0] expected, input string label);
    logic [31:0] value;
    apb_read(TRAIN_REG, value);
    if (value[23:0] != expected) fail($sformatf("%s: TRAIN reads %h, expected %h", label, value, expected));
  endtask

  // ---------------------------------------------------------------------------
  // measure_lost
  // ---------------------------------------------------------------------------

  // TRAIN.START or a FIFO loss while the lanes measure their delay must leave
  // every lane untrained, whichever cycle the training burst meets it in
  task automatic run_measure_lost();
    int pin = 0;
    int access_edge = 0;
    int stop_edge = 0;
    setup(8);
    apb_write(TRAIN_REG, 32'h1);
    model.lanes_untrained('1, cycle);
    for (int lane = 0; lane < LANES; lane++) lane_trained[lane] = 1'b0;
    step(START_CYCLES);

    // The access starts at the apb_clk negedge after the one waited for
    for (int round = 0; round < START_ROUNDS; round++) begin
      lock_for_measure($sformatf("slip search before TRAIN.START round %0d", round));
      @(negedge apb_clk);
      pin = cycle + 2 + round;
      queue_training_write(pin);
      fork
        apb_write(TRAIN_REG, 32'h1);
        begin
          @(posedge apb_psel);
          access_edge = cycle;
        end
      join
      model.lanes_untrained('1, cycle);
      step(START_CYCLES);
      expect_train(24'h000000, $sformatf("training write at pin %0d, TRAIN.START access from edge %0d", pin,
                                         access_edge));
    end
    checkpoint("TRAIN.START during latency measurements");

    // A loss between word 0 and word 1 of the training burst adds a CRC report
    lock_for_measure("slip search before the FIFO losses");
    model.alert_bits_maybe[ALERT_CRC] = 1'b1;
    for (int round = 0; round < STOP_ROUNDS; round++) begin
      pin = cycle + 3;
      queue_training_write(pin);
      wait_queue(20);
      while (cycle < pin + wlat + STOP_FIRST + round) step(1);
      stop_edge = cycle;
      stop_rx_clocks('1, 12);
      step(20);
      expect_train(24'h0000FF, $sformatf("training write at pin %0d, rx clocks stopped from edge %0d", pin,
                                         stop_edge));
      wait_idle($sformatf("FIFO loss round %0d", round));
      step(8);
    end
    apb_write(CTRL_REG, 32'(wlat));
    checkpoint("FIFO loss during latency measurements");

    train('1, 1'b0);
    plain_traffic(200, "traffic after the latency step");
  endtask

  // ===========================================================================
  // Training pattern on a lane with a long delay
  // ===========================================================================

  // The host stops the pattern on every lane at once, and a lane with a board
  // delay of skew cycles sees it that much longer
  task automatic delay_pattern(input int lane);
    wait (pattern_on[lane]);
    wait (!pattern_on[lane]);
    pattern_on[lane] = 1'b1;
    step(lane_skew[lane]);
    pattern_on[lane] = 1'b0;
  endtask

  task automatic train_with_late_pattern(input logic [7:0] mask, input int slow, input bit settle);
    fork
      delay_pattern(slow);
      train_with_pattern(mask, settle);
    join
  endtask

  // ---------------------------------------------------------------------------
  // hold_pattern_delay
  // ---------------------------------------------------------------------------

  // One lane with a board delay of 28 to 40 cycles, at WL 4, while another
  // lane is trained again with the pattern on every lane. The pattern words
  // still in the slow lane's FIFO when the last lane is trained must hold no
  // lane, while a missing burst on the slow lane in the first write after
  // the training still holds it.
  task automatic run_hold_pattern_delay();
    int lane = 0;
    int slow = 0;
    int skew = 0;
    int pin = 0;
    lane = (seed + 7) % LANES;
    slow = (seed + 2) % LANES;
    skew = lane_skew[slow];
    lane_skew[slow] = random_range(28, 40);
    setup(8);
    wlat = 4;
    apb_write(CTRL_REG, 32'(wlat));
    write_lines(8, 4);

    // The testbench gives the pattern no skew, so the slow lane's bursts must
    // pass before the pattern starts again
    step(lane_skew[slow]);

    // Late pattern words
    rx_reset(8'(1 << lane), 16);
    step(2);
    train_with_late_pattern(8'(1 << lane), slow, 1'b1);
    expect_held('0, "late pattern on a slow lane");

    // Missing burst on the slow lane
    rx_reset(8'(1 << lane), 16);
    step(2);
    train_with_late_pattern(8'(1 << lane), slow, 1'b0);
    pin = cycle + 3;
    queue_faulty_write_at(12, slow, FAULT_MISSING, 0, pin);
    wait_queue(20);
    step(wlat + lane_skew[slow] + HOLD_VISIBLE);
    expect_held(8'(1 << slow), "missing burst on the slow lane after the late pattern");
    close_window();
    read_back(8, 4);
    checkpoint("late pattern on a slow lane");
    plain_traffic(200, "traffic after retraining");
    lane_skew[slow] = skew;
  endtask

  // ---------------------------------------------------------------------------
  // apb_core_release
  // ---------------------------------------------------------------------------

  // A CTRL write that starts in core reset, with core_rst_n released at each
  // step across the access, in 1 ns steps around the deciding edge. pslverr
  // and the value read back must agree, and the release must land on the
  // side of the deciding edge that its outcome shows.
  task automatic run_apb_core_release();
    logic [31:0] value;
    logic [31:0] written;
    bit          slverr = 0;
    bit          done = 0;
    realtime     setup_time;
    realtime     release_time;
    realtime     deciding_edge;
    int          trials = 0;
    int          performed = 0;
    power_on();

    // The fourth apb_clk edge after the first one of the access phase
    deciding_edge = 5.5 * APB_PERIOD;

    for (int offset = 0; offset <= 120; offset += (offset >= 45 && offset < 75) ? 1 : 5) begin
      written = 32'(20 + offset % 24);
      assert_core_reset();
      repeat (5) @(negedge apb_clk);
      fork
        apb_access(1'b1, CTRL_REG, written, value, slverr, done);
        begin
          @(posedge apb_psel);
          setup_time = $realtime;
          #(1.0 * offset);
          release_core();
          release_time = $realtime - setup_time;
        end
      join
      while (!first_credit_seen) step(1);
      apb_read(CTRL_REG, value);

      if (!done) begin
        fail($sformatf("CTRL write with release at %0.3f ns never ended", release_time));
      end else if (slverr && value != 32'h10) begin
        fail($sformatf("CTRL write with release at %0.3f ns: pslverr, and CTRL reads %h", release_time, value));
      end else if (!slverr && value != written) begin
        fail($sformatf("CTRL write with release at %0.3f ns: no pslverr, and CTRL reads %h, written %h",
                       release_time, value, written));
      end else if (slverr && release_time <= deciding_edge - 2.0 * core_period) begin
        fail($sformatf("CTRL write with release at %0.3f ns ended with pslverr", release_time));
      end else if (!slverr && release_time >= deciding_edge) begin
        fail($sformatf("CTRL write with release at %0.3f ns was performed", release_time));
      end
      trials++;
      if (!slverr) performed++;
    end
    $display("CTRL write in core reset: %0d of %0d release times performed", performed, trials);
  endtask

  // A latency table write cut by a core reset asserted at each step from the
  // setup phase until the answer has crossed, in 1 ns steps from 12 ns on.
  // pslverr must leave the word as it was, and an access ended without it
  // must have written the word.
  task automatic run_apb_core_assert();
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] kept;
    bit          slverr = 0;
    bit          done = 0;
    realtime     setup_time;
    realtime     assert_time;
    realtime     first_edge;
    int          word = 200;
    int          trials = 0;
    int          performed = 0;
    power_on();
    kept = 32'h0;
    apb_write(TABLE_BASE + 4 * word, kept);

    // First apb_clk edge of the access phase
    first_edge = 1.5 * APB_PERIOD;

    for (int offset = 0; offset <= 32; offset += (offset < 12) ? 3 : 1) begin
      written = {24'hA5A5A5, 8'(offset)};
      fork
        apb_access(1'b1, TABLE_BASE + 4 * word, written, value, slverr, done);
        begin
          @(posedge apb_psel);
          setup_time = $realtime;
          #(1.0 * offset);
          assert_core_reset();
          assert_time = $realtime - setup_time;
        end
      join
      step(60);
      release_core();
      while (!first_credit_seen) step(1);
      apb_read(TABLE_BASE + 4 * word, value);

      if (!done) begin
        fail($sformatf("table write with core reset at %0.3f ns never ended", assert_time));
      end else if (slverr && value != kept) begin
        fail($sformatf("table write with core reset at %0.3f ns: pslverr, and the word reads %h, was %h",
                       assert_time, value, kept));
      end else if (!slverr && value != written) begin
        fail($sformatf("table write with core reset at %0.3f ns: no pslverr, and the word reads %h, written %h",
                       assert_time, value, written));
      end else if (!slverr && assert_time < first_edge) begin
        fail($sformatf("table write with core reset at %0.3f ns was performed", assert_time));
      end
      kept = value;
      trials++;
      if (!slverr) performed++;
    end
    $display("table write cut by core reset: %0d of %0d reset times performed", performed, trials);
  endtask

  // ---------------------------------------------------------------------------
  // slip_odd
  // ---------------------------------------------------------------------------

  // LANE_SLIP is read eight times, one to eight cycles apart, so that the
  // reads fall on both parities of the core cycle
  localparam int SLIP_READS = 8;

  task automatic expect_slips(input string label);
    logic [31:0] value;
    logic [15:0] expected;
    for (int lane = 0; lane < LANES; lane++) expected[2*lane +: 2] = 2'(lane_slip[lane]);
    for (int read = 0; read < SLIP_READS; read++) begin
      apb_read(SLIP_REG, value);
      if (value[15:0] != expected) begin
        fail($sformatf("%s: LANE_SLIP reads %h at edge %0d, expected %h", label, value[15:0], cycle, expected));
      end
      step(read + 1);
    end
  endtask

  // Lane i's stream is late by (i + 1) mod 4 UI, then by (i + 2) mod 4 UI
  // after TRAIN.START, so every lane shows one odd slip and lane 0 shows
  // both values of both bits
  task automatic run_slip_odd();
    int slip_kept[8];
    for (int lane = 0; lane < LANES; lane++) begin
      slip_kept[lane] = lane_slip[lane];
      lane_slip[lane] = (lane + 1) % 4;
    end
    setup(8);
    expect_slips("first training");

    for (int lane = 0; lane < LANES; lane++) lane_slip[lane] = (lane + 2) % 4;
    train('1, 1'b1);
    expect_slips("after TRAIN.START");
    plain_traffic(100, "traffic at the new slips");
    for (int lane = 0; lane < LANES; lane++) lane_slip[lane] = slip_kept[lane];
  endtask

  // ---------------------------------------------------------------------------
  // reset_measure
  // ---------------------------------------------------------------------------

  // Core reset of the minimum length while the lanes measure their delay.
  // The training write with pin cycle c is pushed in lane cycle c + 4, and
  // its word 0 leaves the FIFO in lane cycle c + WL + 10 + skew, so a reset
  // whose first edge is c + 6 to c + WL + 11 meets a measurement under way.
  // At WL 16 the cuts fall on the first cycle of the measurement, its middle,
  // the cycle before the earliest pairing and the pairing itself. Both
  // training steps then give every lane its former delay, and writes land.
  localparam int MEASURE_CUTS = 4;

  task automatic run_reset_measure();
    logic [47:0] delays;
    logic [31:0] value;
    int          offsets[MEASURE_CUTS] = '{6, 16, 26, 27};
    int          offset = 0;
    int          line = 0;
    setup(8);
    read_delays(delays);
    for (int lane = 0; lane < LANES; lane++) begin
      if (delays[6*lane +: 6] != 6'(6 + lane_skew[lane])) begin
        fail($sformatf("lane %0d measures LANE_DELAY %0d for %0d cycles of skew", lane, delays[6*lane +: 6],
                       lane_skew[lane]));
      end
    end

    // train() asserts the reset two edges after the given count
    for (int round = 0; round < MEASURE_CUTS; round++) begin
      train('1, 1'b1, 0, offsets[round] - 2);
      offset = core_reset_edge - (window_start - wlat);
      if (offset != offsets[round]) begin
        fail($sformatf("bench: core reset %0d cycles after the training write, planned %0d", offset,
                       offsets[round]));
      end
      while (!first_credit_seen) step(1);
      read_train($sformatf("core reset %0d cycles after the training write", offset), value);
      if (value[23:8] != '0) begin
        fail($sformatf("TRAIN reads %h after a core reset %0d cycles after the training write", value, offset));
      end

      train('1, 1'b0);
      expect_delays(delays, '1, $sformatf("training after a core reset %0d cycles after the training write",
                                          offset));
      line = 4 * round;
      write_lines(line, 4);
      read_back(line, 4);
      checkpoint($sformatf("core reset %0d cycles after the training write", offset));
    end
  endtask

  // ---------------------------------------------------------------------------
  // restart_lock
  // ---------------------------------------------------------------------------

  // TRAIN.START falls between the pushes of two training writes sent six
  // cycles apart at WL 4, and every rx clock misses two edges just after the
  // pulse, so the lanes take a little longer to drop the old lock. The first
  // write's word 0 leaves the FIFO four cycles after the second write's push,
  // while the old lock may still be synchronized. Each round moves both
  // writes one cycle later against the access. No lane may train before the
  // slip search and the latency step are repeated. Every lane has a skew of
  // 0, so that all lanes meet the pulse alike.
  localparam int RESTART_ROUNDS = 5;
  localparam int RESTART_PIN    = 22;
  localparam int RESTART_GAP    = 6;
  localparam int RESTART_STOP   = 33;

  task automatic run_restart_lock();
    int pin = 0;
    int access_edge = 0;
    int skew_kept[8];
    for (int lane = 0; lane < LANES; lane++) begin
      skew_kept[lane] = lane_skew[lane];
      lane_skew[lane] = 0;
    end
    setup(8);
    wlat = 4;
    apb_write(CTRL_REG, 32'(wlat));
    apb_write(TRAIN_REG, 32'h1);
    model.lanes_untrained('1, cycle);
    for (int lane = 0; lane < LANES; lane++) lane_trained[lane] = 1'b0;
    step(START_CYCLES);

    // An rx reset primes each FIFO again, so that the missed edges do not add up
    for (int round = 0; round < RESTART_ROUNDS; round++) begin
      rx_reset('1, 16);
      lock_for_measure($sformatf("slip search before restart round %0d", round));
      @(negedge apb_clk);
      access_edge = cycle;
      pin = cycle + RESTART_PIN + round;
      queue_training_write(pin);
      queue_training_write(pin + RESTART_GAP);
      fork
        apb_write(TRAIN_REG, 32'h1);
        begin
          while (cycle < access_edge + RESTART_STOP) step(1);
          rx_stopped = '{default: 1'b1};
          step(2);
          rx_stopped = '{default: 1'b0};
        end
      join
      model.lanes_untrained('1, cycle);
      step(START_CYCLES + 20);
      expect_train(24'h000000, $sformatf("training writes at pins %0d and %0d, TRAIN.START access from edge %0d",
                                         pin, pin + RESTART_GAP, access_edge));
    end
    apb_write(CTRL_REG, 32'(wlat));
    checkpoint("TRAIN.START with the old lock still synchronized");

    train('1, 1'b1);
    plain_traffic(100, "traffic after the full retraining");
    for (int lane = 0; lane < LANES; lane++) lane_skew[lane] = skew_kept[lane];
  endtask

  // ===========================================================================
  // Latency step after the shortest idle
  // ===========================================================================

  // LANE_DELAY of a lane without board delay, at every rx clock phase
  localparam int BASE_DELAY = 6;

  // Board delays of lanes 0 to 7 for the retraining by TRAIN.START. Each set
  // gives lane 0 LANE_DELAY 63, the largest that the measurement accepts, and
  // other lanes delays on both sides of WL + 10.
  localparam int SHORT_WL       = 4;
  localparam int SHORT_SKEWS[8] = '{57, 0, 6, 7, 8, 9, 24, 41};
  localparam int LONG_SKEWS[8]  = '{57, 0, 34, 49, 50, 51, 54, 56};

  // Slip search with the pattern on every lane, then the latency step. Each
  // lane's pattern ends later by the lane's board delay, as the board delays
  // the pattern with the bursts, so that every lane's last pattern burst ends
  // 9 or 10 of its own rx cycles before the training write. The pin cycle is
  // chosen so that tight_lane sees exactly the 8 idle cycles that the
  // datasheet asks for.
  task automatic measure_after_idle(input logic [7:0] mask, input int tight_lane, input string label);
    logic [7:0] others;
    int         pattern_start = 0;
    int         pin = 0;
    int         last = 0;
    others = trained_lanes();
    for (int lane = 0; lane < LANES; lane++) pattern_on[lane] = 1'b1;
    pattern_start = cycle;
    poll_train(0, mask, pattern_start + 140, pattern_start + 256, $sformatf("%s, slip search", label));
    apb_write(CTRL_REG, 32'(wlat) | 32'h100);
    step(1);

    // Pattern words up to each lane's last whole burst. They are scheduled
    // from the word before the one being driven, so that the pattern has no
    // gap when pattern_on falls.
    pin = cycle + 12;
    if ((pin + lane_skew[tight_lane]) % 2 != 0) pin++;
    for (int lane = 0; lane < LANES; lane++) begin
      last = pin - 9 + lane_skew[lane];
      if (last % 2 == 0) last--;
      for (int index = cycle - 1; index <= last; index++) put_word(lane, index, host_word(lane, index));
      pattern_on[lane] = 1'b0;
    end

    // Training write
    queue_training_write(pin);
    wait_queue(20);
    poll_train(1, mask, pin + wlat + 30, pin + wlat + 100 + LONG_DELAY, $sformatf("%s, latency step", label));
    for (int lane = 0; lane < LANES; lane++) if (mask[lane]) lane_trained[lane] = 1'b1;
    model.lanes_trained(mask);
    window_end = cycle + SETTLE_CYCLES;
    close_window();

    // Pattern bursts on the lanes that stayed trained
    if (others != '0) begin
      model.expect_alert(ALERT_EXTRA, 1'b0);
      model.alert_max = model.alert_max + $countones(others) * ((cycle - pattern_start) / 2 + 2);
    end
  endtask

  task automatic expect_board_delays(input string label);
    logic [47:0] delays;
    string       values;
    read_delays(delays);
    values = "";
    for (int lane = 0; lane < LANES; lane++) begin
      values = {values, $sformatf(" %0d", delays[6*lane +: 6])};
      if (int'(delays[6*lane +: 6]) != BASE_DELAY + lane_skew[lane]) begin
        fail($sformatf("%s: lane %0d reads LANE_DELAY %0d for a board delay of %0d cycles at WL %0d", label, lane,
                       delays[6*lane +: 6], lane_skew[lane], wlat));
      end
    end
    $display("%s: WL %0d, LANE_DELAY of lanes 0 to 7:%s", label, wlat, values);
  endtask

  // The training write raises nothing but its own ALERT.LANE, and later
  // writes land on every lane
  task automatic check_measured(input int first_line, input string label);
    expect_board_delays(label);
    expect_held('0, label);
    checkpoint(label);
    write_lines(first_line, 4);
    read_back(first_line, 4);
    checkpoint($sformatf("%s, writes after training", label));
  endtask

  task automatic retrain_skewed(input int latency, input int skews[8], input int first_line);
    string label;
    label = $sformatf("every lane after TRAIN.START at WL %0d", latency);
    wlat = latency;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_skew[lane] = skews[lane];
      lane_trained[lane] = 1'b0;
    end
    apb_write(TRAIN_REG, 32'h1);
    model.lanes_untrained('1, cycle);
    step(START_CYCLES);
    measure_after_idle('1, 0, label);
    check_measured(first_line, label);
  endtask

  // ---------------------------------------------------------------------------
  // measure_idle
  // ---------------------------------------------------------------------------

  // Lanes 5 and 0 in turn take a board delay of 21 cycles at WL 16 and are
  // retrained by their rx reset. Then every lane is retrained by TRAIN.START
  // at WL 4 and 47 with delays up to the largest that the measurement
  // accepts. The retrained lane, or lane 0, sees exactly 8 idle cycles
  // before the training write, and every lane must read BASE_DELAY plus its
  // board delay.
  task automatic run_measure_idle();
    int skew_kept[8];
    int retrained[2] = '{5, 0};
    string label;
    setup(8);
    for (int lane = 0; lane < LANES; lane++) skew_kept[lane] = lane_skew[lane];

    // One lane after its rx reset
    foreach (retrained[k]) begin
      label = $sformatf("lane %0d after its rx reset", retrained[k]);
      lane_skew[retrained[k]] = 21;
      rx_reset(8'(1 << retrained[k]), 16);
      step(2);
      measure_after_idle(8'(1 << retrained[k]), retrained[k], label);
      check_measured(4 * k, label);
    end

    // Every lane after TRAIN.START
    retrain_skewed(SHORT_WL, SHORT_SKEWS, 8);
    retrain_skewed(LONG_WL, LONG_SKEWS, 12);
    for (int lane = 0; lane < LANES; lane++) lane_skew[lane] = skew_kept[lane];
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.937;
    random_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) * 64'hD1B54A32D192ED03);
    void'(random32());
    core_high = real'(int'(core_period * 500.0 - 0.5)) / 1000.0;
    core_low = core_period - core_high;
    for (int lane = 0; lane < LANES; lane++) begin
      rx_phase[lane] = core_period * (0.05 + 0.9 * real'(random_range(0, 1000)) / 1000.0);
      lane_skew[lane] = random_range(0, 2);
      lane_slip[lane] = random_range(0, 3);
      pattern_on[lane] = 1'b1;
    end
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pwr_fail = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    cmd_valid = 1'b0;
    cmd_op = '0;
    cmd_addr = '0;
    cmd_id = '0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    rx_rst_n = '0;
    last_xwrite_pin = -10;
    last_send_pin = -10;
    auto_send = 1'b1;
    model.power_on();

    // +test takes one name or several, separated by commas
    test_names.delete();
    begin
      int first = 0;
      for (int k = 0; k <= test_name.len(); k++) begin
        if (k == test_name.len() || test_name[k] == ",") begin
          test_names.push_back(test_name.substr(first, k - 1));
          first = k + 1;
        end
      end
    end
    watchdog_cycles = 40000 * test_names.size();

    foreach (test_names[k]) begin
      $display("run %s, seed %0d, period %0.3f ns", test_names[k], seed, core_period);
      case (test_names[k])
        "workload":     run_workload();
        "random":       run_random();
        "training":     run_training();
        "errors":       run_errors();
        "powerfail":    run_powerfail();
        "reset_alone":  run_reset_alone();
        "reset_min":    run_reset_min();
        "reset_held_entry": run_reset_held_entry();
        "reset_mid_drain": run_reset_mid_drain();
        "apb_table":    run_apb_table();
        "ordering":     run_ordering();
        "hold_late":    run_hold_late();
        "hold_early":   run_hold_early();
        "hold_training": run_hold_training();
        "hold_retrain": run_hold_retrain();
        "hold_events":  run_hold_events();
        "hold_resets":  run_hold_resets();
        "hold_fifo_loss": run_hold_fifo_loss();
        "fifo_loss":    run_fifo_loss();
        "forward_ready": run_forward_ready();
        "scan_rx":      run_scan_rx();
        "hold_lane_retrain": run_hold_lane_retrain();
        "hold_pattern": run_hold_pattern();
        "hold_window":  run_hold_window();
        "hold_rearm":   run_hold_rearm();
        "workload_long": run_workload_long();
        "measure_lost": run_measure_lost();
        "credit_stream": run_credit_stream();
        "hold_pattern_delay": run_hold_pattern_delay();
        "apb_core_release": run_apb_core_release();
        "apb_core_assert": run_apb_core_assert();
        "measure_idle": run_measure_idle();
        "slip_odd":     run_slip_odd();
        "reset_measure": run_reset_measure();
        "restart_lock": run_restart_lock();
        default:        fail($sformatf("unknown run %s", test_names[k]));
      endcase
    end
    finish_run();
  end

  // ===========================================================================
  // Verdict and watchdog
  // ===========================================================================

  initial begin
    wait (clocks_on);
    while (cycle < watchdog_cycles) step(100);
    fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    finish_run();
  end

  function automatic void finish_run();
    if (max_send_cycles > 0) $display("FIGURE send_cycles %0d", max_send_cycles);
    $display("READY within %0d cycles checked for %0d reads; at most %0d READYs passed a waiting read",
             READY_BOUND, bounded_reads, most_passed);
    errors += model.errors;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish(0);
  endfunction

endmodule
