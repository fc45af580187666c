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

  string    test_name;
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

  function automatic void issue_write(input request_t request, input int pin);
    int  status = 0;
    bit  faulty = 0;
    bit  untrained = 0;
    int  fault_kind = 0;
    last_xwrite_pin = pin;
    if (credits == 0) begin
      model.expect_alert(ALERT_CREDIT, 1'b1);
      return;
    end
    credits--;
    faulty = 1'b0;
    untrained = 1'b0;
    fault_kind = FAULT_NONE;
    for (int lane = 0; lane < LANES; lane++) begin
      schedule_burst(lane, pin + wlat + lane_skew[lane], request.data, request.fault[lane],
                     request.fault_arg[lane]);
      if (request.fault[lane] != FAULT_NONE) begin
        faulty = 1'b1;
        fault_kind = request.fault[lane];
      end
      if (!lane_trained[lane]) untrained = 1'b1;
    end
    status = WRITE_GOOD;
    if (untrained && !faulty) begin
      status = WRITE_DROPPED;
      model.expect_alert(ALERT_LANE, 1'b1);
    end else if (faulty) begin
      status = WRITE_DROPPED;
      case (fault_kind)
        FAULT_MISSING: model.expect_alert(ALERT_MISSING, 1'b1);
        FAULT_SHIFT:   model.expect_alert(ALERT_MISSING, 1'b1);
        default:       model.expect_alert(ALERT_CRC, 1'b1);
      endcase
    end
    last_write_index = model.write(pin, request.line, request.data, status);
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
    int          start = 0;
    coded0 = dbi_encode_word(data[64*lane +: 32]);
    coded1 = dbi_encode_word(data[64*lane+32 +: 32]);
    crc = crc8({coded1[35:32], coded0[35:32], coded1[31:0], coded0[31:0]});
    start = rx_cycle;
    case (fault)
      FAULT_CRC:     crc[fault_arg % 8] = ~crc[fault_arg % 8];
      FAULT_DATA:    coded1[fault_arg % 32] = ~coded1[fault_arg % 32];
      FAULT_DBI:     coded0[32 + fault_arg % 4] = ~coded0[32 + fault_arg % 4];
      FAULT_MISSING: return;
      FAULT_SHIFT:   start = rx_cycle + fault_arg;
      default:       ;
    endcase
    put_word(lane, start, {4'hF, crc[3:0], coded0});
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
    int          waited = 0;
    logic [31:0] value;
    auto_send = 1'b1;
    wait_queue(4000);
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

  int         broken_cycles = 0;

  task automatic train(input logic [7:0] mask, input bit restart, input int broken = 0);
    train_mask = mask;
    train_restart = restart;
    broken_cycles = broken;
    train_request = 1'b1;
    wait (!train_request);
  endtask

  initial forever begin
    wait (train_request);
    train_body(train_mask, train_restart, broken_cycles);
    train_request = 1'b0;
  end

  // A restart writes TRAIN.START before the pattern starts, because a pattern
  // word 0 on a lane that is still trained is an EXTRA event
  task automatic train_body(input logic [7:0] mask, input bit restart, input int broken);
    request_t    request;
    logic [31:0] value;
    int          idle_cycles = 0;
    int          start = 0;
    while (credits == 0) step(1);
    for (int lane = 0; lane < LANES; lane++) if (mask[lane]) lane_trained[lane] = 1'b0;
    if (restart) begin
      apb_write(TRAIN_REG, 32'h1);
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
    for (int lane = 0; lane < LANES; lane++) if (mask[lane]) pattern_on[lane] = 1'b0;
    idle_cycles = random_range(8, 12);
    request = make_request(OP_XWRITE, random_range(0, 15));
    request.force_issue = 1'b1;
    request.at_pin = cycle + idle_cycles + 2;
    cmd_queue.push_front(request);
    wait_queue(100);
    poll_train(1, mask, cycle + wlat + 30, cycle + wlat + 100, "latency measure");
    apb_write(CTRL_REG, 32'(wlat));
    for (int lane = 0; lane < LANES; lane++) if (mask[lane]) lane_trained[lane] = 1'b1;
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

  task automatic program_table(input int first_word, input int count, input int low, input int high);
    for (int word = first_word; word < first_word + count; word++) begin
      table_write(word, 8'(random_range(low, high)));
    end
  endtask

  task automatic power_on();
    logic [31:0] value;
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

  // Scan mode with core_clk held low: every tx_clk must follow scan_clk through
  // its open clock gate. The hold lasts whole core periods, so the host's rx
  // cycles stay in step with the core cycles.
  task automatic scan_segment();
    realtime hold_start;
    realtime held;
    @(negedge core_clk);
    hold_start = $realtime;
    core_held = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_mode = 1'b1;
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
    model.core_reset();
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
          apb_read(TRAIN_REG, value);
          if (value[15:0] != 16'hFFFF) fail($sformatf("TRAIN reads %h during traffic", value));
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
    end
    checkpoint("CRC, data, DBI and missing bursts");

    // Misplaced bursts, early and late, with room on the wire
    for (int lane = 0; lane < LANES; lane++) begin
      queue_faulty_write(lane, lane, FAULT_SHIFT, (lane % 2 == 0) ? 2 + lane / 2 : -2 - lane / 2);
      queue_read(lane);
      wait_queue(100);
      step(wlat + 14);
      model.expect_alert(ALERT_EXTRA, 1'b1);
    end
    checkpoint("misplaced bursts");

    // Extra bursts where none is expected
    for (int lane = 0; lane < LANES; lane++) begin
      step(4);
      schedule_extra(lane, cycle + 3);
      model.expect_alert(ALERT_EXTRA, 1'b1);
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
    watchdog_cycles = 20000;
    model.power_on();
    $display("run %s, seed %0d, period %0.3f ns", test_name, seed, core_period);

    case (test_name)
      "workload": run_workload();
      "random":   run_random();
      "training":    run_training();
      "errors":      run_errors();
      "powerfail":   run_powerfail();
      "reset_alone": run_reset_alone();
      "reset_min":   run_reset_min();
      "apb_table":   run_apb_table();
      "ordering":    run_ordering();
      default:       fail($sformatf("unknown run %s", test_name));
    endcase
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
