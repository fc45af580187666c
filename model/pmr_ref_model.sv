// ===========================================================================
// pmr_ref_model.sv : ordering and data reference model, bench scoreboard
// ===========================================================================

module pmr_ref_model;

  import pmr_tb_pkg::*;

  localparam int LINES   = 512;
  localparam int IDS     = 256;

  // ---------------------------------------------------------------------------
  // Writes, by pin cycle
  // ---------------------------------------------------------------------------

  typedef struct {
    int           pin;
    int           line;
    logic [511:0] data;
    int           status;
    logic [7:0]   holding;
  } write_t;

  write_t writes[$];
  int     line_writes[LINES][$];

  // Entries whose drain is not yet proved start at this write
  int unsettled_from;

  // ---------------------------------------------------------------------------
  // Latency table
  // ---------------------------------------------------------------------------

  bit         table_known[256];
  logic [7:0] table_value[256];
  bit         table_busy[256];
  logic [7:0] table_next[256];

  // ---------------------------------------------------------------------------
  // Reads and release queue
  // ---------------------------------------------------------------------------

  typedef struct {
    bit   valid;
    int   pin;
    int   line;
    int   order_min;
    int   order_max;
    bit   order_known;
    bit   ready;
    int   ready_edge;
  } read_t;

  read_t reads[IDS];
  int    outstanding;
  int    release_ids[$];
  int    release_edges[$];

  // ---------------------------------------------------------------------------
  // Alerts
  // ---------------------------------------------------------------------------

  int         alert_min;
  int         alert_max;
  logic [6:0] alert_bits_sure;
  logic [6:0] alert_bits_maybe;

  // ALERT register bits
  localparam int ALERT_CRC     = 0;
  localparam int ALERT_MISSING = 1;
  localparam int ALERT_EXTRA   = 2;
  localparam int ALERT_LANE    = 3;

  // ---------------------------------------------------------------------------
  // Lane hold
  // ---------------------------------------------------------------------------

  // One lane's burst of a write, as the host sends it
  localparam int BURST_GOOD   = 0;
  localparam int BURST_BAD    = 1;
  localparam int BURST_ABSENT = 2;
  localparam int BURST_EARLY  = 3;

  // A flag counts as set from the issue of the write or stray burst that
  // sets it, because every later report of that lane follows the event.
  // held_edge is the edge by which TRAIN surely shows it. A flag whose event
  // may have met another lane's training loss is unsure: it may never be set.
  logic [7:0] held;
  logic [7:0] held_unsure;
  int         held_edge[8];

  // An event holds its lane only while that lane is settled and no lane is
  // untrained. A lane stays settled while another lane trains again.
  logic [7:0] settled;
  logic [7:0] untrained;

  int errors;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) $display("BENCH ERROR model: %s", text);
  endfunction

  // ---------------------------------------------------------------------------
  // Power-on
  // ---------------------------------------------------------------------------

  function automatic void power_on();
    writes.delete();
    for (int l = 0; l < LINES; l++) begin
      line_writes[l].delete();
    end
    for (int w = 0; w < 256; w++) begin
      table_known[w] = 1'b0;
      table_busy[w] = 1'b0;
    end
    unsettled_from = 0;
    errors = 0;
    held = '0;
    held_unsure = '0;
    settled = '0;
    untrained = '1;
    clear_reads();
    clear_alerts();
  endfunction

  function automatic void clear_reads();
    for (int i = 0; i < IDS; i++) reads[i].valid = 1'b0;
    outstanding = 0;
    release_ids.delete();
    release_edges.delete();
  endfunction

  function automatic void clear_alerts();
    alert_min = 0;
    alert_max = 0;
    alert_bits_sure = '0;
    alert_bits_maybe = '0;
  endfunction

  // ---------------------------------------------------------------------------
  // Alert expectations
  // ---------------------------------------------------------------------------

  function automatic void expect_alert(input int bit_index, input bit sure);
    alert_max++;
    alert_bits_maybe[bit_index] = 1'b1;
    if (sure) begin
      alert_min++;
      alert_bits_sure[bit_index] = 1'b1;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Writes
  // ---------------------------------------------------------------------------

  function automatic int write(input int pin, input int line, input logic [511:0] data,
                               input int status);
    write_t entry;
    entry.pin = pin;
    entry.line = line;
    entry.data = data;
    entry.status = status;
    entry.holding = '0;
    writes.push_back(entry);
    line_writes[line].push_back(writes.size() - 1);
    return writes.size() - 1;
  endfunction

  function automatic void set_status(input int index, input int status);
    writes[index].status = status;
  endfunction

  // An accepted XWRITE, with the lanes trained when it is sampled and each
  // lane's burst. A write sampled while any lane is held is dropped with
  // ALERT.LANE, and so is every report of a held lane.
  function automatic int xwrite(input int pin, input int line, input logic [511:0] data,
                                input logic [7:0] trained, input int burst[8], input int visible);
    logic [6:0] causes;
    logic [7:0] holding;
    int         index;
    causes = '0;
    holding = held;
    for (int lane = 0; lane < 8; lane++) begin
      if (!trained[lane]) begin
        causes[ALERT_LANE] = 1'b1;
      end else if (!held[lane]) begin
        case (burst[lane])
          BURST_BAD:    causes[ALERT_CRC] = 1'b1;
          BURST_ABSENT: causes[ALERT_MISSING] = 1'b1;
          BURST_EARLY:  causes[armed(lane) ? ALERT_LANE : ALERT_MISSING] = 1'b1;
          default:      ;
        endcase
      end
    end

    // Its own events hold lanes for every later write
    for (int lane = 0; lane < 8; lane++) begin
      if (trained[lane] && (burst[lane] == BURST_ABSENT || burst[lane] == BURST_EARLY)) hold(lane, visible);
    end

    if (causes != '0 || (holding & ~held_unsure) != '0) begin
      index = write(pin, line, data, WRITE_DROPPED);
      if (causes == '0) writes[index].holding = holding;
      if ((holding & ~held_unsure) != '0) causes[ALERT_LANE] = 1'b1;
      alert_min++;
      alert_max++;
      alert_bits_sure = alert_bits_sure | causes;
      alert_bits_maybe = alert_bits_maybe | causes;
    end else if (holding != '0) begin
      index = write(pin, line, data, WRITE_MAYBE);
      expect_alert(ALERT_LANE, 1'b0);
    end else begin
      index = write(pin, line, data, WRITE_GOOD);
    end
    if ((holding & held_unsure) != '0) alert_bits_maybe[ALERT_LANE] = 1'b1;
    return index;
  endfunction

  // The lane's next event would hold it
  function automatic bit armed(input int lane);
    return settled[lane] && untrained == '0;
  endfunction

  // A MISSING or EXTRA event from a trained lane
  function automatic void hold(input int lane, input int visible);
    if (!armed(lane) || held[lane]) return;
    held[lane] = 1'b1;
    held_unsure[lane] = 1'b0;
    held_edge[lane] = visible;
  endfunction

  // Bursts that arrive on the lanes in mask with nothing due. Lanes that see
  // theirs in one cycle share one alert pulse.
  function automatic void stray_bursts(input logic [7:0] mask, input int visible);
    if (mask == '0) return;
    expect_alert(ALERT_EXTRA, 1'b1);
    alert_max = alert_max + $countones(mask) - 1;
    for (int lane = 0; lane < 8; lane++) begin
      if (mask[lane]) hold(lane, visible);
    end
  endfunction

  // Every lane trained and the settling window after the last one passed
  function automatic void settle();
    settled = '1;
    untrained = '0;
  endfunction

  // Lanes trained again. Lanes that stayed settled are armed at once.
  function automatic void lanes_trained(input logic [7:0] mask);
    untrained = untrained & ~mask;
  endfunction

  // Lanes lose training: their flags clear and their windows open. A flag of
  // another lane whose event may come after this edge may now never be set,
  // and the writes that it alone dropped may land.
  function automatic void lanes_untrained(input logic [7:0] mask, input int edge_index);
    logic [7:0] late;
    held = held & ~mask;
    held_unsure = held_unsure & ~mask;
    settled = settled & ~mask;
    untrained = untrained | mask;
    late = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (held[lane] && !held_unsure[lane] && held_edge[lane] > edge_index) late[lane] = 1'b1;
    end
    if (late == '0) return;
    held_unsure = held_unsure | late;
    for (int w = unsettled_from; w < writes.size(); w++) begin
      if (writes[w].status != WRITE_DROPPED || writes[w].holding == '0) continue;
      if ((writes[w].holding & ~held_unsure) != '0) continue;
      writes[w].status = WRITE_MAYBE;
      alert_min--;
      alert_bits_sure[ALERT_LANE] = 1'b0;
    end
  endfunction

  // TRAIN.HELD at an edge: set lanes and lanes that may read either way
  function automatic logic [7:0] held_shown(input int edge_index);
    logic [7:0] shown;
    shown = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (held[lane] && !held_unsure[lane] && held_edge[lane] <= edge_index) shown[lane] = 1'b1;
    end
    return shown;
  endfunction

  function automatic logic [7:0] held_open(input int edge_index);
    return held & ~held_shown(edge_index);
  endfunction

  // Every issued write has drained or been dropped (all credits are home)
  function automatic void queue_empty();
    unsettled_from = writes.size();
  endfunction

  // Core reset clears the queue: good writes that may not have drained are
  // kept as possible media contents, not as certain ones.
  function automatic void queue_lost();
    for (int w = unsettled_from; w < writes.size(); w++) begin
      if (writes[w].status == WRITE_GOOD) writes[w].status = WRITE_MAYBE;
    end
    unsettled_from = writes.size();
  endfunction

  // ---------------------------------------------------------------------------
  // Latency table
  // ---------------------------------------------------------------------------

  function automatic void table_begin(input int word, input logic [7:0] value);
    table_busy[word] = 1'b1;
    table_next[word] = value;
  endfunction

  function automatic void table_end(input int word);
    table_busy[word] = 1'b0;
    table_known[word] = 1'b1;
    table_value[word] = table_next[word];
  endfunction

  function automatic int clamp_latency(input logic [7:0] value);
    return (value < 4) ? 4 : int'(value);
  endfunction

  // ---------------------------------------------------------------------------
  // Reads
  // ---------------------------------------------------------------------------

  function automatic void xread(input int pin, input int id, input int line);
    int word;
    int latency_a;
    int latency_b;
    if (reads[id].valid) fail($sformatf("XREAD at %0d reuses ID %0d while outstanding", pin, id));
    word = line >> 1;
    reads[id].valid = 1'b1;
    reads[id].pin = pin;
    reads[id].line = line;
    reads[id].ready = 1'b0;
    reads[id].order_known = table_known[word] && !table_busy[word];
    if (table_busy[word] && table_known[word]) begin
      latency_a = clamp_latency(table_value[word]);
      latency_b = clamp_latency(table_next[word]);
      reads[id].order_known = 1'b1;
    end else if (table_busy[word]) begin
      latency_a = clamp_latency(table_next[word]);
      latency_b = latency_a;
    end else begin
      latency_a = clamp_latency(table_value[word]);
      latency_b = latency_a;
    end
    reads[id].order_min = pin + ((latency_a < latency_b) ? latency_a : latency_b);
    reads[id].order_max = pin + ((latency_a < latency_b) ? latency_b : latency_a);
    outstanding++;
  endfunction

  function automatic void ready(input int id, input int edge_index);
    if (!reads[id].valid) begin
      fail($sformatf("READY at edge %0d for ID %0d, which is not outstanding", edge_index, id));
      return;
    end
    if (reads[id].ready) begin
      fail($sformatf("second READY at edge %0d for ID %0d (first at %0d)", edge_index, id,
                     reads[id].ready_edge));
      return;
    end
    if (reads[id].order_known && edge_index <= reads[id].order_min) begin
      fail($sformatf("READY at edge %0d for ID %0d before its order point %0d", edge_index, id,
                     reads[id].order_min));
    end
    reads[id].ready = 1'b1;
    reads[id].ready_edge = edge_index;
    release_ids.push_back(id);
    release_edges.push_back(edge_index);
  endfunction

  // Oldest READY raised at least two edges before the SEND's pin cycle, or -1
  function automatic int send(input int pin);
    int id;
    if (release_ids.size() == 0 || release_edges[0] > pin - 2) return -1;
    id = release_ids.pop_front();
    void'(release_edges.pop_front());
    reads[id].valid = 1'b0;
    outstanding--;
    return id;
  endfunction

  // READYs the host may send against without meeting a READY in the same cycle
  function automatic int sendable(input int pin);
    int count;
    count = 0;
    foreach (release_edges[k]) begin
      if (release_edges[k] < pin - 1) count++;
    end
    return count;
  endfunction

  function automatic int unsent_ready();
    return release_ids.size();
  endfunction

  // ---------------------------------------------------------------------------
  // Expected data: the newest good write before the order point
  // ---------------------------------------------------------------------------

  // Every line the read may return; any is set where the media contents were
  // never written since power-on
  function automatic void candidates(input int line, input int order_min, input int order_max,
                                     ref logic [511:0] choices[$], ref bit any);
    choices.delete();
    any = 1'b0;
    add_candidates(line, order_min, choices, any);
    if (order_max != order_min) add_candidates(line, order_max, choices, any);
  endfunction

  function automatic void add_candidates(input int line, input int order_point,
                                         ref logic [511:0] choices[$], ref bit any);
    int index;
    for (int k = line_writes[line].size() - 1; k >= 0; k--) begin
      index = line_writes[line][k];
      if (writes[index].pin >= order_point) continue;
      if (writes[index].status == WRITE_DROPPED) continue;
      choices.push_back(writes[index].data);
      if (writes[index].status == WRITE_GOOD) return;
    end
    any = 1'b1;
  endfunction

  function automatic bit read_candidates(input int id, ref logic [511:0] choices[$], ref bit any);
    if (!reads[id].order_known) begin
      choices.delete();
      any = 1'b1;
      return 1'b0;
    end
    candidates(reads[id].line, reads[id].order_min, reads[id].order_max, choices, any);
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  function automatic void core_reset(input int edge_index);
    lanes_untrained('1, edge_index);
    queue_lost();
    clear_reads();
  endfunction

  // A core reset between the two bank writes of a drain leaves each lane's
  // word 0 from the write and its word 1 from the line as it was before
  function automatic void drain_cut(input int index);
    logic [511:0] value;
    int           older;
    int           line;
    if (writes[index].status == WRITE_DROPPED) return;
    line = writes[index].line;
    for (int k = line_writes[line].size() - 1; k >= 0; k--) begin
      older = line_writes[line][k];
      if (older >= index || writes[older].status == WRITE_DROPPED) continue;
      value = writes[older].data;
      for (int lane = 0; lane < 8; lane++) value[64*lane +: 32] = writes[index].data[64*lane +: 32];
      void'(write(writes[index].pin, line, value, WRITE_MAYBE));
      if (writes[older].status == WRITE_GOOD) return;
    end
  endfunction

endmodule
