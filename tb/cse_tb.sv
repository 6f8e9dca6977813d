interface cse_pins;
  logic        core_clk = 0;
  logic        core_rst_n = 0;
  logic        rx_clk0 = 0;
  logic [79:0] rx_data0 = '0;
  logic        rx_clk1 = 0;
  logic [79:0] rx_data1 = '0;
  logic        tx_clk0;
  logic [79:0] tx_data0;
  logic        tx_clk1;
  logic [79:0] tx_data1;
  logic        cmd_valid = 0;
  logic [55:0] cmd_data = '0;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_ready = 0;
  logic        cfg_clk = 0;
  logic        cfg_rst_n = 0;
  logic        cfg_req = 0;
  logic        cfg_write = 0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic        cfg_ack;
endinterface

import cse_model_pkg::*;

class burst_item;
  int id;
  command_t cmd;
  bit read;
  bit safe;
  bit probe;
  int command_edge;
  int word;
  half_t raw[2];
  int alternatives;
  context_t ctx[3];
  half_t masks[3][2];
  bit [2:0] seen;
  bit masked;
  bit issued;
  bit processed;
  bit dropped;
  int category;

  function new();
    id = 0;
    read = 0;
    safe = 0;
    probe = 0;
    command_edge = -1;
    word = -1;
    raw[0] = '0;
    raw[1] = '0;
    alternatives = 1;
    seen = 3'b001;
    masked = 0;
    issued = 0;
    processed = 0;
    dropped = 0;
    category = 0;
    for (int a = 0; a < 3; a++) begin
      ctx[a] = '0;
      masks[a][0] = '0;
      masks[a][1] = '0;
    end
  endfunction
endclass

class entry_candidate;
  mark_entry_t entry;
  bit applied;
  burst_result_t predictions[$];
endclass

// Every task called from a module process is inlined into that process by the simulator, which made the
// bench's C++ too large to compile. Class methods stay separate coroutines, so the bench lives in this
// class and the module only generates the clocks and drives the lanes, because a lane clock driven through
// a virtual interface does not reliably reach the clock gates behind it.
class cse_bench;

  localparam int RING = 1024;
  localparam int LANE_IGNORE = 0;
  localparam int LANE_SEARCH = 1;
  localparam int LANE_LOCKED = 2;
  localparam int LANE_ZERO = 3;
  localparam real LATENCY_LIMIT = 9.0;
  localparam int ERROR_LIMIT = 12;
  localparam bit [7:0] TRAIN_REGION = 8'hFF;
  localparam bit [7:0] SAFE_REGION = 8'hFE;

  virtual cse_pins pins;

  function new(virtual cse_pins bench_pins);
    pins = bench_pins;
  endfunction

  task automatic tick();
    @(posedge pins.core_clk);
    #(period / 20);
  endtask

  // core and cfg edge bookkeeping, called from the module
  function automatic void core_edge();
    cycle = cycle + 1;
    core_edge_time[cycle % RING] = $realtime;
    if (!pins.core_rst_n) core_reset_edges = core_reset_edges + 1;
    else core_reset_edges = 0;
    if (!pins.core_rst_n) begin
      edges_since_release = 0;
      first_word_open = 2'b00;
    end else begin
      edges_since_release = edges_since_release + 1;
      if (edges_since_release == 3) begin
        lane_enable_time = $realtime;
        first_word_open = 2'b11;
      end
    end
  endfunction

  function automatic void cfg_edge();
    cfg_edge_at = $realtime;
    if (!pins.cfg_rst_n) cfg_reset_edges = cfg_reset_edges + 1;
    else cfg_reset_edges = 0;
    if (!pins.core_rst_n) core_reset_cfg_edges = core_reset_cfg_edges + 1;
    else core_reset_cfg_edges = 0;
  endfunction

  function automatic void cfg_falling_edge();
    if (port_checks) begin
      if (pins.cfg_ack && ack_last) fail("cfg_ack high for more than one cfg_clk cycle");
      if (pins.cfg_ack && !pins.cfg_req) fail("cfg_ack without a request");
      if (pins.cfg_ack && cfg_reset_edges > 0) fail("cfg_ack while cfg_rst_n holds the bridge in reset");
      if (pins.cfg_ack && core_reset_cfg_edges > 2) fail("cfg_ack while core_rst_n holds the core in reset");
    end
    if (pins.cfg_ack) acks_seen++;
    ack_last = pins.cfg_ack;
  endfunction

  task automatic core_loop();
    forever begin
      @(posedge pins.core_clk);
      #(drive_delay);
      drive_command();
      drive_ready();
      if (both_locked()) begin
        slot_stage();
        model_stage();
      end
      #(quarter - drive_delay);
      check_outputs_in_reset();
      if (port_checks && pins.core_rst_n && cycle >= tx_clock_from && !(pins.tx_clk0 && pins.tx_clk1))
        fail("tx_clk low a quarter cycle after the core_clk rising edge");
      #(period/2);
      check_outputs_in_reset();
      if (port_checks && pins.core_rst_n && cycle >= tx_clock_from && (pins.tx_clk0 || pins.tx_clk1))
        fail("tx_clk high a quarter cycle after the core_clk falling edge");
      sample_records();
      if (cycle % 2048 == 0) prune();
    end
  endtask

  // sample each beat group a quarter cycle after its tx_clk edge
  task automatic tx_monitor(int lane);
    bit [79:0] rise;
    int launch;
    forever begin
      if (lane == 0) @(posedge pins.tx_clk0);
      else @(posedge pins.tx_clk1);
      #(quarter);
      rise = lane == 0 ? pins.tx_data0 : pins.tx_data1;
      launch = cycle;
      if (lane == 0) @(negedge pins.tx_clk0);
      else @(negedge pins.tx_clk1);
      #(quarter);
      check_first_word(lane, {lane == 0 ? pins.tx_data0 : pins.tx_data1, rise});
      check_word(lane, {lane == 0 ? pins.tx_data0 : pins.tx_data1, rise}, launch);
    end
  endtask

  // forwarded lanes: every data change leaves with a tx_clk edge
  // The multicycle exceptions between core_clk and tx_clk0/1 rest on this, and
  // tx_monitor checks that the word after each edge belongs to that edge.
  realtime tx_edge_time[2] = '{-1.0, -1.0};
  int tx_edges_checked = 0;

  task automatic tx_edge_watch(int lane);
    realtime changed;
    fork
      forever begin
        if (lane == 0) @(pins.tx_clk0);
        else @(pins.tx_clk1);
        tx_edge_time[lane] = $realtime;
      end
    join_none
    forever begin
      if (lane == 0) @(pins.tx_data0);
      else @(pins.tx_data1);
      changed = $realtime;
      if (!port_checks || !pins.core_rst_n || core_reset_edges > 0 || cycle < tx_clock_from + 2) continue;
      #(period / 8);
      if (!pins.core_rst_n || core_reset_edges > 0) continue;
      assert (tx_edge_time[lane] == changed)
        else $error("tx_data%0d changed at %.3f ns without a tx_clk%0d edge (last edge at %.3f ns)", lane, changed, lane,
                    tx_edge_time[lane]);
      tx_edges_checked++;
    end
  endtask

  task automatic run(string name);
    test_name = name;
    model = new(0);
    fork
      core_loop();
      tx_monitor(0);
      tx_monitor(1);
      tx_edge_watch(0);
      tx_edge_watch(1);
    join_none
    case (test_name)
      "workload": run_workload();
      "drift": run_drift();
      "inject": run_inject();
      "marks": run_marks();
      "window": begin
        run_window();
        run_displaced();
      end
      "loop": run_loop();
      "log": run_log();
      "resets": begin
        run_resets();
        run_bridge_reset();
      end
      "phases": run_phases();
      "descriptors": run_descriptors();
      "module_errors": run_module_errors();
      "once": run_once();
      "bridge_reset": run_bridge_reset();
      "displaced": run_displaced();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    if (test_name != "resets" && test_name != "log") begin
      begin_step("end of run: the bench's own traffic never collides");
      reg_expect(REG_EVENTS, 0, 32'hFFFF_FFFF, "EVENTS at the end of the run");
    end
    if (tx_edges_checked == 0) fail("no transmit data change was checked against its tx_clk edge");
    for (int lane = 0; lane < 2; lane++)
      if (first_words_checked[lane] == 0) fail($sformatf("lane %0d: no first lane word after core reset was checked", lane));
    $display("run %s: first lane word after core reset checked %0d times on lane 0 and %0d on lane 1", test_name,
             first_words_checked[0], first_words_checked[1]);
    finished = 1;
    $display("run %s: %0d transmit data changes checked against their tx_clk edge", test_name, tx_edges_checked);
    $display("run %s: %0d cycles, %0d bursts, %0d halves and %0d words checked on the transmit lanes, %0d records",
             test_name, cycle, burst_count, halves_checked, words_checked, records_received);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // run state
  string test_name = "workload";
  realtime period = 1.0;
  realtime quarter = 0.25;
  realtime drive_delay = 0.1;
  realtime cfg_period = 5.0;
  realtime cfg_drive = 1.0;
  int errors = 0;
  int cycle = 0;
  realtime core_edge_time[RING];
  bit finished = 0;

  cse_model model;
  int descriptors_built = 0;

  // failures

  string step_name = "start";

  function automatic void begin_step(string name);
    step_name = name;
    $display("step %0t ps cycle %0d: %s", $time, cycle, name);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t ps cycle %0d [%s]: %s", $time, cycle, step_name, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // clocks

  realtime rx_period[2] = '{1.0, 1.0};
  realtime rx_first_rise[2] = '{1.3, 1.36};
  realtime rx_phase_request[2] = '{-1.0, -1.0};
  realtime rx_rise_time[2][RING];
  int rx_fetched[2] = '{0, 0};

  // phy: lane streams

  half_t phy_half[int];

  function automatic lane_word_t phy_word(int lane, int index);
    if (phy_half.exists(index)) return lane_of_half(phy_half[index], lane);
    return idle_word(lane, index);
  endfunction

  // bursts


  burst_item word_burst[int];
  burst_item mask_queue[$];
  burst_item process_queue[$];
  burst_item user_requests[$];
  burst_item planned_command[int];
  bit word_busy[int];
  command_t raw_commands[$];
  int burst_count = 0;
  int last_user_word = -100;
  int user_gap = 2;

  // lane framing
  int read_delay = 7;
  int write_delay = 4;
  int frame = 0;
  int rd_latency = 16;
  int wr_latency = 16;
  int trims[2] = '{0, 0};
  int lane_mode[2] = '{LANE_IGNORE, LANE_IGNORE};
  int lane_offset[2] = '{0, 0};
  bit lane_offset_known[2] = '{0, 0};
  int framing_changes[2] = '{0, 0};
  bit in_reset = 1;

  // latency
  real latency_min[2] = '{1.0e9, 1.0e9};
  real latency_max[2] = '{0.0, 0.0};
  real latency_last[2] = '{0.0, 0.0};

  // throughput
  int count_from = 0;
  int count_to = 0;
  int halves_counted = 0;
  int words_checked = 0;
  int halves_checked = 0;

  function automatic void insert_sorted(ref burst_item queue[$], input burst_item item);
    int position = queue.size();
    while (position > 0 && queue[position-1].word > item.word) position--;
    queue.insert(position, item);
  endfunction

  function automatic bit both_locked();
    return lane_mode[0] == LANE_LOCKED && lane_mode[1] == LANE_LOCKED;
  endfunction

  // descriptor commit in flight
  bit commit_open = 0;
  int commit_index = 0;
  int commit_start = 0;
  int commit_end = 1 << 30;
  descriptor_t commit_old;
  descriptor_t commit_new;
  burst_item commit_bursts[$];

  function automatic half_t mask_with(context_t ctx, int half, int index, descriptor_t value);
    half_t mask = 0;
    if (!model.inject_en || !ctx.read) return 0;
    for (int n = 0; n < model.descriptor_count; n++) begin
      if (ctx.match[n]) mask |= descriptor_mask((n == index) ? value : model.descriptors[n], half);
    end
    return mask;
  endfunction

  function automatic context_t context_with(command_t cmd, int index, descriptor_t value);
    context_t ctx = model.command(cmd);
    if (ctx.read && index < model.descriptor_count) ctx.match[index] = descriptor_match(value, cmd);
    return ctx;
  endfunction

  // safe data carries the word index in each lane and decodes clean under any framing
  function automatic half_t safe_half(int index, bit [63:0] filler);
    return half_of_lanes(marked_word(0, index, KIND_LOCAL, filler), marked_word(1, index, KIND_LOCAL, ~filler));
  endfunction

  function automatic bit [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic half_data_t random_data();
    half_data_t data;
    for (int i = 0; i < 8; i++) data[32*i +: 32] = $urandom;
    return data;
  endfunction

  function automatic void accept_command(burst_item item, int command_at);
    item.command_edge = command_at;
    item.word = command_at + (item.read ? read_delay : write_delay);
    item.issued = 1;
    item.id = burst_count++;
    if (item.safe) begin
      item.raw[0] = safe_half(item.word, random64());
      item.raw[1] = safe_half(item.word + 1, random64());
    end
    if (item.word <= rx_fetched[0] || item.word <= rx_fetched[1])
      fail($sformatf("bench: lane word %0d is already on the pins", item.word));
    phy_half[item.word] = item.raw[0];
    phy_half[item.word + 1] = item.raw[1];
    word_burst[item.word] = item;
    word_burst[item.word + 1] = item;
    word_busy[item.word] = 1;
    word_busy[item.word + 1] = 1;
    if (item.probe) return;

    item.ctx[0] = model.command(item.cmd);
    if (commit_open && item.read) begin
      item.alternatives = 3;
      item.ctx[1] = item.ctx[0];
      item.ctx[1].match[commit_index] = 0;
      item.ctx[2] = context_with(item.cmd, commit_index, commit_new);
      item.ctx[0] = context_with(item.cmd, commit_index, commit_old);
      item.seen = 3'b111;
      commit_bursts.push_back(item);
    end

    if (item.safe) begin
      burst_result_t result;
      half_t zero[2];
      zero[0] = 0;
      zero[1] = 0;
      if (item.ctx[0].match != 0 || item.ctx[0].hit)
        fail($sformatf("bench: safe burst to region %h matches a descriptor or the window", item.ctx[0].region));
      item.masked = 1;
      if (item.read) begin
        result = model.read_burst(item.ctx[0], item.raw, zero, item.word + frame);
        if (result.record_valid) fail("bench: safe burst would give a record");
      end
      item.processed = 1;
      return;
    end

    if (!both_locked()) fail("bench: data burst issued while the lanes are not trained");
    insert_sorted(mask_queue, item);
    insert_sorted(process_queue, item);
  endfunction

  // records expected from the model
  typedef struct {
    int kind;
    record_t record;
    int burst;
    int slot;
  } expected_record_t;

  expected_record_t expected_records[$];
  int records_received = 0;
  int records_dropped = 0;
  bit drops_allowed = 0;
  bit drop_gap_open = 0;
  int drop_gaps = 0;

  // mark table candidates while a software entry write lands at an unknown cycle

  entry_candidate candidates[$];
  bit candidates_open = 0;
  bit [7:0] candidate_region = 0;
  mark_entry_t candidate_write;
  int candidate_deadline = 0;
  int candidate_bursts = 0;

  function automatic bit same_candidate(entry_candidate a, entry_candidate b);
    if (a.entry != b.entry || a.applied != b.applied || a.predictions.size() != b.predictions.size()) return 0;
    foreach (a.predictions[i]) begin
      if (a.predictions[i].record_valid != b.predictions[i].record_valid || a.predictions[i].record != b.predictions[i].record)
        return 0;
    end
    return 1;
  endfunction

  function automatic entry_candidate branch(entry_candidate from, mark_entry_t entry, bit applied, burst_result_t result);
    entry_candidate next = new;
    next.entry = entry;
    next.applied = applied;
    next.predictions = from.predictions;
    next.predictions.push_back(result);
    return next;
  endfunction

  function automatic void candidate_read(burst_item item, half_t masks[2]);
    entry_candidate grown[$];
    line_t reference;
    bit bad;
    burst_result_t unwritten;
    burst_result_t written_result;
    bit present = 0;
    bit absent = 0;
    if (item.ctx[item.category].hit) fail("bench: window hit in the region of an open mark table write");
    foreach (candidates[i]) begin
      entry_candidate cand = candidates[i];
      unwritten = model.decide_read(item.ctx[item.category], item.raw, masks, cand.entry.marks, reference, bad);
      if (cand.applied) begin
        grown.push_back(branch(cand, add_corrections(cand.entry, unwritten.corrections, model.threshold), 1, unwritten));
      end else begin
        mark_entry_t written = candidate_write;
        written.marks = two_lowest(written.marks);
        written_result = model.decide_read(item.ctx[item.category], item.raw, masks, written.marks, reference, bad);
        grown.push_back(branch(cand, add_corrections(written, written_result.corrections, model.threshold), 1, written_result));
        grown.push_back(branch(cand, add_corrections(written, unwritten.corrections, model.threshold), 1, unwritten));
        grown.push_back(branch(cand, add_corrections(cand.entry, unwritten.corrections, model.threshold), 0, unwritten));
      end
    end
    candidates.delete();
    foreach (grown[i]) begin
      bit duplicate = 0;
      foreach (candidates[j]) if (same_candidate(grown[i], candidates[j])) duplicate = 1;
      if (!duplicate) candidates.push_back(grown[i]);
      if (grown[i].predictions[candidate_bursts].record_valid) present = 1;
      else absent = 1;
    end
    if (present && absent) fail("bench: record presence differs between mark table candidates");
    if (present) begin
      expected_record_t expected;
      expected.kind = 1;
      expected.record = 0;
      expected.burst = candidate_bursts;
      expected.slot = item.word;
      expected_records.push_back(expected);
    end
    candidate_bursts++;
  endfunction

  function automatic void candidate_land();
    foreach (candidates[i]) begin
      if (!candidates[i].applied) begin
        candidates[i].entry = candidate_write;
        candidates[i].entry.marks = two_lowest(candidate_write.marks);
        candidates[i].applied = 1;
      end
    end
  endfunction

  // model stages, run after each core edge

  function automatic void slot_stage();
    while (mask_queue.size() > 0 && mask_queue[0].word + frame - 1 <= cycle) begin
      burst_item item = mask_queue.pop_front();
      int slot = item.word + frame - 1;
      if (item.read && commit_open && item.alternatives == 1 && slot >= commit_start &&
          item.ctx[0].match[commit_index]) begin
        item.alternatives = 2;
        item.ctx[1] = item.ctx[0];
        item.ctx[1].match[commit_index] = 0;
        item.seen = 3'b011;
        commit_bursts.push_back(item);
      end
      for (int a = 0; a < item.alternatives; a++) begin
        for (int half = 0; half < 2; half++) begin
          if (item.alternatives == 1) item.masks[a][half] = model.mask(item.ctx[a], half);
          else item.masks[a][half] = mask_with(item.ctx[a], half, commit_index, (a == 2) ? commit_new : commit_old);
        end
      end
      item.masked = 1;
    end
  endfunction

  function automatic void process_burst(burst_item item);
    burst_result_t result;
    half_t masks[2];
    int choice = -1;
    for (int a = 0; a < item.alternatives; a++) begin
      if (item.seen[a] && choice < 0) choice = a;
    end
    if (choice < 0) choice = 0;
    item.category = choice;
    masks[0] = item.masks[choice][0];
    masks[1] = item.masks[choice][1];
    if (item.read && candidates_open && item.ctx[choice].region == candidate_region) begin
      candidate_read(item, masks);
    end else begin
      if (item.read) result = model.read_burst(item.ctx[choice], item.raw, masks, item.word + frame);
      else result = model.write_burst(item.ctx[choice], item.raw, item.word + frame);
      if (result.record_valid) begin
        expected_record_t expected;
        expected.kind = 0;
        expected.record = result.record;
        expected.burst = item.id;
        expected.slot = item.word;
        expected_records.push_back(expected);
      end
    end
    item.processed = 1;
  endfunction

  function automatic void model_stage();
    while (process_queue.size() > 0 && process_queue[0].word + frame + 3 <= cycle) begin
      burst_item item = process_queue.pop_front();
      if (!item.dropped) process_burst(item);
    end
    if (candidates_open && cycle >= candidate_deadline) candidate_land();
  endfunction

  // transmit lane monitor

  logic tx_late0 = 0;
  logic tx_late1 = 0;
  bit [79:0] tx_rise0 = 0;
  bit [79:0] tx_rise1 = 0;
  int tx_launch0 = 0;

  function automatic void note_latency(int lane, int index, int launch);
    real cycles = (core_edge_time[launch % RING] - rx_rise_time[lane][index % RING]) / period;
    latency_last[lane] = cycles;
    if (lane_mode[lane] != LANE_LOCKED) return;
    if (cycles < latency_min[lane]) latency_min[lane] = cycles;
    if (cycles > latency_max[lane]) latency_max[lane] = cycles;
    if (cycles > LATENCY_LIMIT)
      fail($sformatf("lane %0d word %0d: read lane to transmit lane latency %.3f cycles, limit %.1f", lane, index, cycles, LATENCY_LIMIT));

    // (d) pin to pin is two cycles plus the residence and the trim, and drift keeps the trim-0 residence in its band
    begin
      real residence = cycles - 2.0 - trims[lane];
      if (residence < residence_min[lane]) residence_min[lane] = residence;
      if (residence > residence_max[lane]) residence_max[lane] = residence;
      if (residence < 1.5 || residence > 4.5)
        fail($sformatf("lane %0d word %0d: read pointer residence %.3f cycles (trim %0d), outside 1.5 to 4.5", lane, index,
                       residence, trims[lane]));
    end
  endfunction

  real residence_min[2] = '{1.0e9, 1.0e9};
  real residence_max[2] = '{0.0, 0.0};

  // with trim 0 and no drift the read pointer starts with a residence of 2.5 to 3.5 cycles
  function automatic void check_start_residence();
    for (int lane = 0; lane < 2; lane++) begin
      real residence = latency_last[lane] - 2.0 - trims[lane];
      if (residence < 2.5 || residence > 3.5)
        fail($sformatf("lane %0d: start residence %.3f cycles (latency %.3f, trim %0d), outside 2.5 to 3.5", lane, residence,
                       latency_last[lane], trims[lane]));
    end
  endfunction

  // first lane word after core reset
  // The lane is enabled at the third core_clk edge after core_rst_n rises. Its write side leaves reset on the second
  // rx_clk edge after that, FIFO entry 0 takes the word of that second edge, and the read side starts on entry 4, so
  // the first word forwarded is the one of the sixth edge. Training hides any other count, so only this check sees it.
  int edges_since_release = 0;
  realtime lane_enable_time = 0.0;
  bit [1:0] first_word_open = 2'b00;
  int first_words_checked[2] = '{0, 0};

  function automatic void check_first_word(int lane, lane_word_t word);
    int first_edge = -1;
    int found = -1;
    int expected;
    if (!first_word_open[lane] || word == 0) return;
    first_word_open[lane] = 0;
    first_words_checked[lane]++;
    for (int k = rx_fetched[lane]; k > 0 && k > rx_fetched[lane] - 32; k--)
      if (rx_rise_time[lane][k % RING] > lane_enable_time) first_edge = k;
    if (first_edge < 0) begin
      fail($sformatf("lane %0d: no rx_clk%0d edge recorded after the lane was enabled", lane, lane));
      return;
    end
    // tx_data is low until the first word, so lane words of zero from edge 6 on look the same as no word
    expected = first_edge + 5;
    while (phy_word(lane, expected) == 0 && expected < first_edge + 16) expected++;
    for (int k = first_edge - 8; k <= first_edge + 16; k++)
      if (k > 0 && phy_word(lane, k) == word) found = k;
    if (found < 0)
      fail($sformatf("lane %0d: first word forwarded after core reset, %h, is none of the words of rx_clk%0d edges -7 to 17, expected edge 6 (edges counted from the third core_clk edge after core_rst_n rises)",
                     lane, word, lane));
    else if (found != expected)
      fail($sformatf("lane %0d: first word forwarded after core reset came with rx_clk%0d edge %0d, expected edge %0d (edges counted from the third core_clk edge after core_rst_n rises, lane word %0d expected, %0d forwarded)",
                     lane, lane, found - first_edge + 1, expected - first_edge + 1, expected, found));
  endfunction

  function automatic string word_origin(int lane, lane_word_t word);
    if (is_marked(word[31:0], lane)) return $sformatf("lane word %0d (kind %h)", index_of_word(word[31:0]), word[31:24]);
    foreach (word_burst[k]) begin
      if (k > rx_fetched[lane] - 64 && lane_of_half(phy_half[k], lane) == word) return $sformatf("lane word %0d (burst data)", k);
    end
    return "no word sent on this lane";
  endfunction

  function automatic void check_word(int lane, lane_word_t word, int launch);
    int index;
    if (lane_mode[lane] == LANE_IGNORE) return;
    if (lane_mode[lane] == LANE_ZERO) begin
      if (word != 0) fail($sformatf("tx lane %0d launch edge %0d: %h while the lane is held in restart, expected zeros", lane, launch, word));
      return;
    end
    if (lane_mode[lane] == LANE_SEARCH) begin
      index = -1;
      if (is_marked(word[31:0], lane)) begin
        int found = index_of_word(word[31:0]);
        if (found > 0 && found <= rx_fetched[lane] && word == phy_word(lane, found)) index = found;
      end
      if (index < 0 && lane_offset_known[lane] && word == phy_word(lane, launch - lane_offset[lane]))
        index = launch - lane_offset[lane];
      if (index < 0) begin
        fail($sformatf("tx lane %0d launch edge %0d: word %h matches no word sent on the read lane (word %0d sent as %h)", lane, launch, word, index_of_word(word[31:0]), phy_word(lane, index_of_word(word[31:0]))));
        return;
      end
      if (!lane_offset_known[lane] || lane_offset[lane] != launch - index) framing_changes[lane]++;
      lane_offset[lane] = launch - index;
      lane_offset_known[lane] = 1;
      note_latency(lane, index, launch);
      return;
    end

    index = launch - frame - 1;
    words_checked++;
    if (word_burst.exists(index)) begin
      burst_item item = word_burst[index];
      int half = index - item.word;
      bit [2:0] matched = 0;
      lane_word_t expected;
      if (!item.masked) fail($sformatf("bench: lane word %0d reached the monitor before its slot", index));
      for (int a = 0; a < item.alternatives; a++) begin
        expected = lane_of_half(item.raw[half] ^ item.masks[a][half], lane);
        if (word == expected) matched[a] = 1;
      end
      if ((matched & item.seen) == 0) begin
        expected = lane_of_half(item.raw[half] ^ item.masks[0][half], lane);
        fail($sformatf("tx lane %0d launch edge %0d, %s burst %0d half %s (lane word %0d): expected %h got %h, diff %h, got carries %s",
                       lane, launch, item.read ? "read" : "write", item.id, half ? "B" : "A", index, expected, word,
                       expected ^ word, word_origin(lane, word)));
      end else begin
        item.seen &= matched;
      end
      halves_checked++;
      if (lane == 0 && launch >= count_from && launch < count_to) halves_counted++;
    end else begin
      lane_word_t expected = idle_word(lane, index);
      if (word != expected)
        fail($sformatf("tx lane %0d launch edge %0d, idle lane word %0d: expected %h got %h, got carries %s",
                       lane, launch, index, expected, word, word_origin(lane, word)));
    end
    note_latency(lane, index, launch);
  endfunction

  // record monitor

  int ready_percent = 100;
  bit ready_forced_low = 0;
  bit hold_pending = 0;
  record_t held_record = 0;

  function automatic string expected_text(expected_record_t expected);
    if (expected.kind == 0) return record_text(expected.record);
    if (candidates.size() > 0) return $sformatf("one of %0d mark table candidates, first %s", candidates.size(),
                                                 record_text(candidates[0].predictions[expected.burst].record));
    return "a mark table candidate";
  endfunction

  function automatic bit matches_expected(expected_record_t expected, record_t actual);
    if (expected.kind == 0) return expected.record == actual;
    foreach (candidates[i]) begin
      if (candidates[i].predictions[expected.burst].record_valid && candidates[i].predictions[expected.burst].record == actual)
        return 1;
    end
    return 0;
  endfunction

  function automatic void resolve_expected(expected_record_t expected, record_t actual);
    entry_candidate kept[$];
    if (expected.kind == 0) return;
    foreach (candidates[i]) begin
      if (candidates[i].predictions[expected.burst].record == actual) kept.push_back(candidates[i]);
    end
    candidates = kept;
  endfunction

  record_t received_log[$];

  function automatic void consume_record(record_t actual);
    records_received++;
    received_log.push_back(actual);
    if (received_log.size() > 256) void'(received_log.pop_front());
    if (expected_records.size() == 0) begin
      fail($sformatf("unexpected record %h (%s)", actual, record_text(actual)));
      return;
    end
    if (matches_expected(expected_records[0], actual)) begin
      resolve_expected(expected_records[0], actual);
      void'(expected_records.pop_front());
      drop_gap_open = 0;
      return;
    end
    if (drops_allowed) begin
      int skip = 0;
      while (skip < expected_records.size() && !matches_expected(expected_records[skip], actual)) skip++;
      if (skip < expected_records.size()) begin
        if (!drop_gap_open) drop_gaps++;
        drop_gap_open = 1;
        records_dropped += skip;
        repeat (skip) void'(expected_records.pop_front());
        resolve_expected(expected_records[0], actual);
        void'(expected_records.pop_front());
        return;
      end
    end
    // a record that matches a later one means the ones before it are missing, otherwise it is extra
    begin
      int later = 1;
      while (later < expected_records.size() && later < 8 && !matches_expected(expected_records[later], actual)) later++;
      if (later < expected_records.size() && later < 8) begin
        for (int k = 0; k < later; k++)
          fail($sformatf("record missing: expected %s (lane word %0d) before %s", expected_text(expected_records[0]),
                         expected_records[0].slot, record_text(actual)));
        repeat (later) void'(expected_records.pop_front());
        resolve_expected(expected_records[0], actual);
        void'(expected_records.pop_front());
        return;
      end
    end
    if (expected_records[0].kind == 0 && expected_records[0].record[63:47] == actual[63:47]) begin
      fail($sformatf("record %h (%s) differs from the expected %s (lane word %0d)", actual, record_text(actual),
                     expected_text(expected_records[0]), expected_records[0].slot));
      void'(expected_records.pop_front());
      return;
    end
    fail($sformatf("record %h (%s) not expected here: next expected %s (lane word %0d)", actual, record_text(actual),
                   expected_text(expected_records[0]), expected_records[0].slot));
  endfunction

  // command driver

  int traffic_load = 0;
  int traffic_read_percent = 50;
  bit traffic_safe = 0;
  bit [7:0] traffic_regions[$];
  bit [17:0] traffic_rows[$];
  int window_percent = 0;
  bit [6:0] window_columns[$];
  int single_error_percent = 0;
  int double_error_percent = 0;
  int filler_percent = 30;
  line_t planned_line[int];

  function automatic half_t add_symbol_errors(half_t hb, int count);
    int codeword = $urandom_range(3, 0);
    bit [9:0] used = 0;
    for (int e = 0; e < count; e++) begin
      int device;
      do device = $urandom_range(9, 0); while (used[device]);
      used[device] = 1;
      hb[80*codeword + 8*device +: 8] ^= 8'($urandom_range(255, 1));
    end
    return hb;
  endfunction

  function automatic half_t half_of_line(line_t line, int half);
    return encode_half(line[256*half +: 256]);
  endfunction

  function automatic line_t poison_line(bit [31:0] value);
    bit [31:0] beats[16];
    foreach (beats[b]) beats[b] = value;
    return line_of_beats(beats);
  endfunction

  function automatic line_t change_device(line_t line, int device);
    int half = $urandom_range(1, 0);
    int codeword = $urandom_range(3, 0);
    line[256*half + 64*codeword + 8*device +: 8] ^= 8'($urandom_range(255, 1));
    return line;
  endfunction

  function automatic burst_item traffic_burst(bit read);
    burst_item item = new;
    bit [7:0] region;
    bit [17:0] row;
    bit [10:0] column = 11'($urandom);
    bit window = (window_percent > 0) && ($urandom_range(99, 0) < window_percent) && window_columns.size() > 0;
    line_t line;
    item.read = read;
    item.safe = traffic_safe;
    if (traffic_safe) begin
      region = SAFE_REGION;
      row = 18'($urandom);
    end else if (window) begin
      region = model.win_region;
      row = {model.win_row, 1'($urandom)};
      column[10:4] = window_columns[$urandom_range(window_columns.size() - 1, 0)];
    end else begin
      region = traffic_regions.size() > 0 ? traffic_regions[$urandom_range(traffic_regions.size() - 1, 0)] : 8'($urandom);
      row = traffic_rows.size() > 0 ? traffic_rows[$urandom_range(traffic_rows.size() - 1, 0)] : 18'($urandom);
    end
    item.cmd = make_command(read ? OP_READ : OP_WRITE, region, row, column, 15'($urandom));
    if (traffic_safe) return item;

    if (read) begin
      line = {random_data(), random_data()};
      if (window) planned_line[line_of(item.cmd)] = line;
      item.raw[0] = half_of_line(line, 0);
      item.raw[1] = half_of_line(line, 1);
      for (int half = 0; half < 2; half++) begin
        int pick = $urandom_range(99, 0);
        if (pick < double_error_percent) item.raw[half] = add_symbol_errors(item.raw[half], 2);
        else if (pick < double_error_percent + single_error_percent) item.raw[half] = add_symbol_errors(item.raw[half], 1);
      end
    end else begin
      int intent = $urandom_range(4, 0);
      if (window && planned_line.exists(line_of(item.cmd))) line = planned_line[line_of(item.cmd)];
      else line = {random_data(), random_data()};
      case (intent)
        1: line = change_device(line, model.spare);
        2: line = poison_line(model.poison);
        3: line = change_device(change_device(line, 1), 6);
        4: line = {random_data(), random_data()};
        default: ;
      endcase
      item.raw[0] = half_of_line(line, 0);
      item.raw[1] = half_of_line(line, 1);
    end
    return item;
  endfunction

  function automatic bit words_free(int word);
    return !word_busy.exists(word) && !word_busy.exists(word + 1);
  endfunction

  // plan the pair of lane words that a read issued at this edge would use
  function automatic void plan_traffic(int command_at);
    int word = command_at + read_delay;
    int write_edge = word - write_delay;
    bit read;
    bit can_read = !planned_command.exists(command_at);
    bit can_write = write_edge > command_at && !planned_command.exists(write_edge);
    if (traffic_load == 0 || user_requests.size() > 0) return;
    if (!words_free(word) || (!can_read && !can_write)) return;
    if ($urandom_range(99, 0) >= traffic_load) return;
    read = $urandom_range(99, 0) < traffic_read_percent;
    if (read && !can_read) read = 0;
    if (!read && !can_write) read = 1;
    if (read) begin
      planned_command[command_at] = traffic_burst(1);
    end else begin
      planned_command[write_edge] = traffic_burst(0);
      word_busy[word] = 1;
      word_busy[word + 1] = 1;
    end
  endfunction

  function automatic command_t filler_command();
    bit [55:0] bits = {$urandom, $urandom};
    command_t cmd = bits;
    if (cmd.opcode == OP_READ || cmd.opcode == OP_WRITE) cmd.opcode = 4'h0;
    return cmd;
  endfunction

  task automatic drive_command();
    int command_at = cycle + 1;
    burst_item item = null;
    if (raw_commands.size() > 0) begin
      command_t cmd = raw_commands.pop_front();
      if (planned_command.exists(command_at)) begin
        burst_item planned = planned_command[command_at];
        int word = command_at + (planned.read ? read_delay : write_delay);
        planned_command.delete(command_at);
        word_busy.delete(word);
        word_busy.delete(word + 1);
      end
      pins.cmd_valid = 1;
      pins.cmd_data = cmd;
      return;
    end
    if (in_reset) begin
      pins.cmd_valid = 0;
      pins.cmd_data = {$urandom, $urandom};
      return;
    end
    plan_traffic(command_at);
    if (planned_command.exists(command_at)) begin
      item = planned_command[command_at];
      planned_command.delete(command_at);
      if (!item.read) begin
        word_busy.delete(command_at + write_delay);
        word_busy.delete(command_at + write_delay + 1);
      end
    end else if (user_requests.size() > 0) begin
      int word = command_at + (user_requests[0].read ? read_delay : write_delay);
      if (words_free(word) && word >= last_user_word + user_gap) begin
        item = user_requests.pop_front();
        last_user_word = word;
      end
    end
    if (item != null) begin
      accept_command(item, command_at);
      pins.cmd_valid = 1;
      pins.cmd_data = item.cmd;
    end else if ($urandom_range(99, 0) < filler_percent) begin
      pins.cmd_valid = 1;
      pins.cmd_data = filler_command();
    end else begin
      pins.cmd_valid = 0;
      pins.cmd_data = {$urandom, $urandom};
    end
  endtask

  task automatic drive_ready();
    if (ready_forced_low) pins.rec_ready = 0;
    else pins.rec_ready = ($urandom_range(99, 0) < ready_percent);
  endtask

  // checks at the ports

  bit port_checks = 0;
  int core_reset_edges = 0;
  int cfg_reset_edges = 0;
  int core_reset_cfg_edges = 0;
  bit ack_last = 0;


  task automatic check_outputs_in_reset();
    if (port_checks && core_reset_edges >= 2) begin
      assert (!pins.rec_valid) else $error("rec_valid high during core reset");
      assert (!pins.tx_clk0 && !pins.tx_clk1) else $error("tx_clk toggles during core reset");
      assert (pins.tx_data0 == 0 && pins.tx_data1 == 0) else $error("tx_data not zero during core reset");
    end
  endtask

  int tx_clock_from = 1 << 30;

  bit offered_since_reset = 0;

  task automatic sample_records();
    if (!port_checks) return;
    if (!pins.core_rst_n || core_reset_edges > 0) begin
      hold_pending = 0;
      offered_since_reset = 0;
      return;
    end
    if (pins.rec_valid) offered_since_reset = 1;
    else if (!offered_since_reset) begin
      assert (pins.rec_data == 0)
        else $error("rec_data %h while no record was offered since core reset", pins.rec_data);
    end
    if (hold_pending) begin
      assert (pins.rec_valid && pins.rec_data == held_record)
        else $error("rec_data %h changed to %h (rec_valid %b) while rec_valid was high and rec_ready low", held_record, pins.rec_data, pins.rec_valid);
    end
    if (pins.rec_valid && pins.rec_ready) consume_record(pins.rec_data);
    hold_pending = pins.rec_valid && !pins.rec_ready;
    held_record = pins.rec_data;
  endtask


  function automatic void prune();
    int oldest = (rx_fetched[0] < rx_fetched[1] ? rx_fetched[0] : rx_fetched[1]) - 512;
    int keys[$];
    foreach (phy_half[k]) if (k < oldest) keys.push_back(k);
    foreach (keys[i]) begin
      phy_half.delete(keys[i]);
      if (word_burst.exists(keys[i])) word_burst.delete(keys[i]);
      if (word_busy.exists(keys[i])) word_busy.delete(keys[i]);
    end
  endfunction

  // register port

  bit cfg_busy = 0;
  int cfg_timeout = 400;

  task automatic cfg_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata, output bit [31:0] rdata);
    int waited = 0;
    while (cfg_busy) @(posedge pins.cfg_clk);
    cfg_busy = 1;
    @(posedge pins.cfg_clk);
    #(cfg_drive);
    pins.cfg_req = 1;
    pins.cfg_write = write;
    pins.cfg_addr = addr;
    pins.cfg_wdata = wdata;
    do begin
      @(negedge pins.cfg_clk);
      waited++;
      if (waited > cfg_timeout) begin
        fail($sformatf("register %s of %h: no cfg_ack after %0d cfg_clk cycles", write ? "write" : "read", addr, waited));
        break;
      end
    end while (!pins.cfg_ack);
    rdata = pins.cfg_rdata;
    @(posedge pins.cfg_clk);
    #(cfg_drive);
    pins.cfg_req = 0;
    pins.cfg_write = 1'($urandom);
    pins.cfg_addr = 12'($urandom);
    pins.cfg_wdata = $urandom;
    cfg_busy = 0;
  endtask

  bit [31:0] mt_counts0 = 0;
  bit [31:0] mt_counts1 = 0;
  bit [31:0] mt_marks = 0;
  bit [7:0] mt_region = 0;

  function automatic mark_entry_t staged_entry();
    mark_entry_t entry;
    entry.counts = {mt_counts1[19:0], mt_counts0[29:0]};
    entry.marks = mt_marks[9:0];
    return entry;
  endfunction

  function automatic void note_write(bit [11:0] addr, bit [31:0] data);
    model.write_register(addr, data);
    case (addr)
      REG_RD_LATENCY: rd_latency = (data[5:0] < 4) ? 4 : int'(data[5:0]);
      REG_WR_LATENCY: wr_latency = (data[5:0] < 4) ? 4 : int'(data[5:0]);
      REG_LANE_CTRL: begin
        trims[0] = data[5:4];
        trims[1] = data[7:6];
      end
      REG_MT_REGION: mt_region = data[7:0];
      REG_MT_COUNTS0: mt_counts0 = data;
      REG_MT_COUNTS1: mt_counts1 = data;
      REG_MT_MARKS: mt_marks = data;
      REG_MT_CMD: begin
        if (data[1] && !(candidates_open && mt_region == candidate_region)) model.write_entry(mt_region, staged_entry());
      end
      REG_WIN_BASE: begin
        foreach (process_queue[i]) process_queue[i].ctx[0].hit = 0;
      end
      default: ;
    endcase
  endfunction

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    cfg_transfer(1, addr, data, rdata);
    note_write(addr, data);
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    cfg_transfer(0, addr, 0, data);
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %h (%s): expected %h got %h (mask %h)", addr, what, expected & mask, data & mask, mask));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge pins.core_clk);
  endtask

  // traffic control

  task automatic traffic_off();
    traffic_load = 0;
    while (!(planned_command.size() == 0)) tick();
  endtask

  task automatic drain();
    traffic_off();
    while (!(user_requests.size() == 0)) tick();
    wait_cycles(rd_latency + wr_latency + 12);
    begin
      int saved = ready_percent;
      bit low = ready_forced_low;
      int waited = 0;
      ready_forced_low = 0;
      ready_percent = 100;
      while ((expected_records.size() > 0 || pins.rec_valid) && waited < 400) begin
        @(posedge pins.core_clk);
        waited++;
      end
      wait_cycles(4);
      ready_percent = saved;
      ready_forced_low = low;
    end
    if (expected_records.size() > 0)
      fail($sformatf("%0d expected records never arrived, first %s (lane word %0d)", expected_records.size(),
                     expected_text(expected_records[0]), expected_records[0].slot));
    expected_records.delete();
  endtask

  // write classes stated by a step, checked against the records themselves
  burst_item class_items[$];
  int class_expected[$];

  function automatic void expect_write_class(burst_item item, int write_class);
    class_items.push_back(item);
    class_expected.push_back(write_class);
  endfunction

  function automatic void expect_no_record(burst_item item);
    class_items.push_back(item);
    class_expected.push_back(-1);
  endfunction

  function automatic void check_write_classes();
    foreach (class_items[i]) begin
      int found = -1;
      foreach (received_log[k])
        if (received_log[k][63:62] == 2'b10 && received_log[k][61:47] == class_items[i].cmd.tag) found = received_log[k][37:36];
      if (found != class_expected[i])
        fail($sformatf("write tag %h to line %h: %s, %s", class_items[i].cmd.tag, line_of(class_items[i].cmd),
                       class_expected[i] < 0 ? "expected no write record" : $sformatf("expected class %0d", class_expected[i]),
                       found < 0 ? "got no record" : $sformatf("got class %0d", found)));
    end
    class_items.delete();
    class_expected.delete();
  endfunction

  task automatic issue(burst_item item);
    user_requests.push_back(item);
    while (!(item.issued)) tick();
  endtask

  function automatic burst_item read_item(bit [7:0] region, bit [17:0] row, bit [10:0] column, line_t line);
    burst_item item = new;
    item.read = 1;
    item.cmd = make_command(OP_READ, region, row, column, 15'($urandom));
    item.raw[0] = half_of_line(line, 0);
    item.raw[1] = half_of_line(line, 1);
    return item;
  endfunction

  function automatic burst_item write_item(bit [7:0] region, bit [17:0] row, bit [10:0] column, line_t line);
    burst_item item = read_item(region, row, column, line);
    item.read = 0;
    item.cmd.opcode = OP_WRITE;
    return item;
  endfunction

  function automatic burst_item safe_item(bit read, bit [7:0] region);
    burst_item item = new;
    item.read = read;
    item.safe = 1;
    item.cmd = make_command(read ? OP_READ : OP_WRITE, region, 18'($urandom), 11'($urandom), 15'($urandom));
    return item;
  endfunction

  // reset and training

  task automatic clear_bench_state();
    mask_queue.delete();
    process_queue.delete();
    user_requests.delete();
    planned_command.delete();
    word_busy.delete();
    word_burst.delete();
    expected_records.delete();
    commit_open = 0;
    commit_bursts.delete();
    candidates_open = 0;
    candidates.delete();
    traffic_load = 0;
    hold_pending = 0;
  endtask

  task automatic enter_core_reset();
    pins.core_rst_n = 0;
    in_reset = 1;
    lane_mode[0] = LANE_IGNORE;
    lane_mode[1] = LANE_IGNORE;
    lane_offset_known[0] = 0;
    lane_offset_known[1] = 0;
    tx_clock_from = 1 << 30;
    clear_bench_state();
    model.reset();
    rd_latency = 16;
    wr_latency = 16;
    trims[0] = 0;
    trims[1] = 0;
  endtask

  task automatic leave_core_reset();
    pins.core_rst_n = 1;
    in_reset = 0;
    tx_clock_from = cycle + 4;
  endtask

  task automatic core_reset(int low_cycles, realtime release_offset);
    @(posedge pins.core_clk);
    #(0.3 * period);
    enter_core_reset();
    wait_cycles(low_cycles);
    #(release_offset);
    leave_core_reset();
  endtask

  task automatic lanes_search();
    for (int lane = 0; lane < 2; lane++) begin
      lane_mode[lane] = LANE_SEARCH;
      lane_offset_known[lane] = 0;
    end
  endtask

  task automatic wait_running(bit [1:0] lanes);
    bit [31:0] status = 0;
    int tries = 0;
    do begin
      reg_read(REG_LANE_STATUS, status);
      tries++;
    end while ((status[9:8] & lanes) != lanes && tries < 40);
    if ((status[9:8] & lanes) != lanes) fail($sformatf("lanes %b not running, LANE_STATUS %h", lanes, status));
  endtask

  task automatic training_capture(output int command_at, output burst_item item);
    bit [31:0] train;
    reg_write(REG_TRAIN, 1);
    item = safe_item(1, TRAIN_REGION);
    issue(item);
    command_at = item.command_edge;
    while (!(cycle >= command_at + rd_latency + 4)) tick();
    for (int tries = 0; tries < 4; tries++) begin
      reg_read(REG_TRAIN, train);
      if (!train[0]) break;
    end
    if (train[0]) fail("TRAIN.arm still set after the training read");
  endtask

  task automatic train();
    int command_at;
    burst_item item;
    bit [31:0] low[2];
    int found[2];
    int delay[2];
    int base;
    bit [31:0] word;
    lane_word_t sent;

    wait_running(2'b11);
    wait_cycles(8);
    for (int lane = 0; lane < 2; lane++)
      if (first_word_open[lane]) fail($sformatf("lane %0d: running, but no lane word forwarded since core reset", lane));
    lanes_search();
    reg_write(REG_LANE_STATUS, 32'hF);
    reg_write(REG_LANE_CTRL, 0);

    // first pass finds each lane's word in the scheduled cycle
    training_capture(command_at, item);
    reg_read(REG_CAPTURE0, low[0]);
    reg_read(REG_CAPTURE1, low[1]);
    for (int lane = 0; lane < 2; lane++) begin
      if (!is_marked(low[lane], lane)) begin
        fail($sformatf("training: capture of lane %0d holds %h, no lane word", lane, low[lane]));
        return;
      end
      found[lane] = index_of_word(low[lane]);
      sent = phy_word(lane, found[lane]);
      if (sent[31:0] != low[lane])
        fail($sformatf("training: capture of lane %0d holds %h, not lane word %0d", lane, low[lane], found[lane]));
      delay[lane] = command_at + rd_latency - found[lane];
      if (lane_offset_known[lane] && lane_offset[lane] != delay[lane] + 1)
        fail($sformatf("training: lane %0d word held in C0 at cycle %0d leaves at edge %0d, expected edge %0d",
                       lane, command_at + rd_latency, found[lane] + lane_offset[lane], command_at + rd_latency + 1));
    end
    base = (delay[0] > delay[1]) ? delay[0] : delay[1];
    for (int lane = 0; lane < 2; lane++) begin
      trims[lane] = base - delay[lane];
      if (trims[lane] > 2) fail($sformatf("training: lane %0d needs trim %0d", lane, trims[lane]));
    end
    if (read_delay + base > 63 || write_delay + base < 4) fail($sformatf("training: lane delay %0d out of range", base));
    reg_write(REG_LANE_CTRL, (trims[1] << 6) | (trims[0] << 4));
    reg_write(REG_RD_LATENCY, read_delay + base);
    reg_write(REG_WR_LATENCY, write_delay + base);

    // second pass checks both lanes hold half A in the scheduled cycle
    training_capture(command_at, item);
    for (int lane = 0; lane < 2; lane++) begin
      lane_word_t expected = lane_of_half(item.raw[0], lane);
      for (int k = 0; k < 5; k++) begin
        reg_read((lane == 0 ? REG_CAPTURE0 : REG_CAPTURE1) + 12'(k), word);
        if (word != expected[32*k +: 32])
          fail($sformatf("training: lane %0d capture word %0d expected %h got %h", lane, k, expected[32*k +: 32], word));
      end
    end
    frame = base;
    wait_cycles(6);
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_offset_known[lane] && lane_offset[lane] != frame + 1)
        fail($sformatf("training: lane %0d forwards with offset %0d after trims, expected %0d", lane, lane_offset[lane], frame + 1));
      lane_mode[lane] = LANE_LOCKED;
    end
    check_start_residence();
    $display("trained at %0t ps: RD_LATENCY %0d WR_LATENCY %0d trims %0d %0d", $time, rd_latency, wr_latency, trims[0], trims[1]);
  endtask

  task automatic start_block();
    bit [31:0] config_word;
    core_reset(12, 0.4 * period);
    @(posedge pins.cfg_clk);
    #(cfg_drive);
    pins.cfg_rst_n = 1;
    wait_cycles(4);
    port_checks = 1;
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_read(REG_CONFIG, config_word);
    descriptors_built = config_word[4:0];
    if (descriptors_built < 8 || descriptors_built > 24) fail($sformatf("CONFIG gives %0d descriptors", descriptors_built));
    model.descriptor_count = descriptors_built;
    train();
  endtask

  task automatic set_descriptor(int index, descriptor_t desc);
    reg_write(REG_DESC_STAGE0, descriptor_word0(desc));
    reg_write(REG_DESC_STAGE1, descriptor_word1(desc));
    reg_write(REG_DESC_COMMIT, index);
  endtask

  task automatic check_descriptor(int index);
    reg_expect(REG_DESC_BASE + 12'(2*index), descriptor_word0(model.descriptors[index]), 32'hC3FF_FFFF, $sformatf("DESC_%0d word 0", index));
    reg_expect(REG_DESC_BASE + 12'(2*index + 1), descriptor_word1(model.descriptors[index]), 32'h00FF_FFFF, $sformatf("DESC_%0d word 1", index));
  endtask

  task automatic set_ctrl(bit inject, bit check, bit read_records, bit write_records);
    reg_write(REG_CTRL, {28'b0, write_records, read_records, check, inject});
  endtask

  task automatic set_window(bit [7:0] region, bit [16:0] row);
    reg_write(REG_WIN_BASE, {7'b0, region, row});
  endtask

  task automatic read_entry(bit [7:0] region, output mark_entry_t entry);
    bit [31:0] counts0;
    bit [31:0] counts1;
    bit [31:0] marks;
    reg_write(REG_MT_REGION, region);
    reg_write(REG_MT_CMD, 1);
    reg_read(REG_MT_COUNTS0, counts0);
    reg_read(REG_MT_COUNTS1, counts1);
    reg_read(REG_MT_MARKS, marks);
    mt_counts0 = counts0;
    mt_counts1 = counts1;
    mt_marks = marks;
    entry.counts = {counts1[19:0], counts0[29:0]};
    entry.marks = marks[9:0];
  endtask

  function automatic string entry_text(mark_entry_t entry);
    string text = $sformatf("marks %b counts", entry.marks);
    for (int d = 0; d < DEVICES; d++) text = {text, $sformatf(" %0d", entry.counts[5*d +: 5])};
    return text;
  endfunction

  task automatic check_entry(bit [7:0] region);
    mark_entry_t entry;
    read_entry(region, entry);
    if (candidates_open && region == candidate_region) begin
      entry_candidate kept[$];
      foreach (candidates[i]) if (candidates[i].applied && candidates[i].entry == entry) kept.push_back(candidates[i]);
      if (kept.size() == 0) begin
        fail($sformatf("mark table region %h: %s matches none of %0d candidates, first %s", region, entry_text(entry),
                       candidates.size(), candidates.size() > 0 ? entry_text(candidates[0].entry) : "none"));
        model.entries[region] = entry;
      end else begin
        model.entries[region] = kept[0].entry;
      end
      candidates_open = 0;
      candidates.delete();
      return;
    end
    if (entry != model.entries[region])
      fail($sformatf("mark table region %h: expected %s got %s", region, entry_text(model.entries[region]), entry_text(entry)));
  endtask

  task automatic write_entry(bit [7:0] region, mark_entry_t entry);
    reg_write(REG_MT_REGION, region);
    reg_write(REG_MT_COUNTS0, {2'b0, entry.counts[29:0]});
    reg_write(REG_MT_COUNTS1, {12'b0, entry.counts[49:30]});
    reg_write(REG_MT_MARKS, {22'b0, entry.marks});
    reg_write(REG_MT_CMD, 2);
  endtask

  task automatic check_line(bit [7:0] line);
    bit [31:0] valid;
    bit [31:0] low;
    bit [31:0] high;
    reg_write(REG_SH_ADDR, {21'b0, 3'd0, line});
    reg_read(REG_SH_VALID, valid);
    if (valid[0] != model.line_valid[line])
      fail($sformatf("shadow line %h: expected valid %b got %b", line, model.line_valid[line], valid[0]));
    if (!model.line_valid[line]) return;
    for (int macro = 0; macro < 8; macro++) begin
      bit [63:0] expected = model.line_data[line][256*(macro/4) + 64*(macro%4) +: 64];
      reg_write(REG_SH_ADDR, {21'b0, 3'(macro), line});
      reg_write(REG_SH_CMD, 1);
      reg_read(REG_SH_DATA_LO, low);
      reg_read(REG_SH_DATA_HI, high);
      if ({high, low} != expected)
        fail($sformatf("shadow line %h macro %0d: expected %h got %h", line, macro, expected, {high, low}));
    end
  endtask

  task automatic check_lanes_clean();
    bit [31:0] status;
    reg_read(REG_LANE_STATUS, status);
    if (status[3:0] != 0) fail($sformatf("LANE_STATUS reports overflow or underflow: %h", status));
    if (status[9:8] != 2'b11) fail($sformatf("LANE_STATUS shows a lane stopped: %h", status));
  endtask

  task automatic check_drops(int expected);
    reg_expect(REG_LOG_DROPS, expected, 32'h0000_FFFF, "LOG_DROPS");
  endtask

  // standard set-up used by several runs

  bit [7:0] region_a = 8'h21;
  bit [7:0] region_b = 8'h42;
  bit [7:0] region_c = 8'h13;
  bit [7:0] region_d = 8'h9C;
  bit [17:0] row_a = 18'h00123;
  bit [17:0] row_b = 18'h2F0F1;
  bit [7:0] window_region = 8'h42;
  bit [16:0] window_row = 17'h1_0200;

  task automatic standard_setup();
    set_descriptor(0, make_descriptor(region_a, 1, 0, 2, 4'hF, 16'h0003));
    set_descriptor(1, make_descriptor(region_a, 0, row_a, 7, 4'h1, 16'hFFFF));
    set_descriptor(2, make_descriptor(region_b, 1, 0, 4, 4'h6, 16'h0F00));
    set_descriptor(3, make_descriptor(region_b, 1, 0, 9, 4'h8, 16'h00F0));
    set_descriptor(4, make_descriptor(region_c, 1, 0, 0, 4'hF, 16'h3000));
    set_descriptor(5, make_descriptor(region_c, 1, 0, 5, 4'hF, 16'h3000));
    set_descriptor(6, make_descriptor(region_d, 0, row_b, 12, 4'hF, 16'hFFFF));
    reg_write(REG_THRESHOLD, 12);
    reg_write(REG_POISON, 32'hDEAD_BEEF);
    reg_write(REG_SPARE, 3);
    set_window(window_region, window_row);
    set_ctrl(1, 1, 1, 1);
    traffic_regions = '{region_a, region_b, region_c, region_d, 8'h05, 8'h77};
    traffic_rows = '{row_a, row_b, 18'h00000, 18'h3FFFF};
    window_columns = '{7'h00, 7'h01, 7'h02, 7'h03, 7'h10, 7'h11, 7'h7F, 7'h40};
  endtask

  // runs

  task automatic run_workload();
    int measure = 4000;
    start_block();
    standard_setup();
    window_percent = 40;
    single_error_percent = 8;
    double_error_percent = 2;
    traffic_read_percent = 50;
    ready_percent = 80;
    traffic_load = 100;
    wait_cycles(200);
    count_from = cycle + 10;
    count_to = count_from + measure;
    halves_counted = 0;
    while (!(cycle >= count_to + 4)) tick();
    $display("FIGURE halfbursts_per_kcycle %0d", (halves_counted * 1000) / measure);

    begin_step("shadow reads through SH_CMD while the window is busy with traffic");
    begin
      burst_item quiet = read_item(window_region, {window_row, 1'b1}, 11'h550, {random_data(), random_data()});
      issue(quiet);
      wait_cycles(rd_latency + 12);
      check_line(8'hD5);
      check_line(8'hD5);
    end
    $display("workload: %0d bursts, %0d words and %0d halves checked, %0d records", burst_count, words_checked,
             halves_checked, records_received);
    drain();
    check_drops(0);
    foreach (traffic_regions[i]) check_entry(traffic_regions[i]);
    check_entry(window_region);
    for (int i = 0; i < 4; i++) check_line({1'b0, window_columns[i]});
    check_lanes_clean();
  endtask

  task automatic drift_phase(realtime period0, realtime period1, int cycles, string what);
    rx_period[0] = period0;
    rx_period[1] = period1;
    wait_cycles(cycles);
    $display("drift %s: latency lane 0 %.3f, lane 1 %.3f cycles, residence %.3f and %.3f", what, latency_last[0],
             latency_last[1], latency_last[0] - 2.0 - trims[0], latency_last[1] - 2.0 - trims[1]);
  endtask

  task automatic run_drift();
    real low;
    real high;
    start_block();
    standard_setup();
    window_percent = 20;
    traffic_load = 70;
    ready_percent = 90;
    wait_cycles(100);
    for (int lane = 0; lane < 2; lane++) begin
      latency_min[lane] = 1.0e9;
      latency_max[lane] = 0.0;
    end
    for (int lane = 0; lane < 2; lane++) begin
      residence_min[lane] = 1.0e9;
      residence_max[lane] = 0.0;
    end
    begin_step("start phase");
    $display("drift start: latency lane 0 %.3f, lane 1 %.3f cycles", latency_last[0], latency_last[1]);
    $display("FIGURE latency_start_lane0_cycles %.3f", latency_last[0]);
    $display("FIGURE latency_start_lane1_cycles %.3f", latency_last[1]);
    begin_step("rx_clk0 drifts a full cycle late and rx_clk1 a full cycle early");
    drift_phase(period * 1.001, period * 0.999, 1000, "lane 0 a cycle late, lane 1 a cycle early");
    $display("FIGURE latency_late_lane0_cycles %.3f", latency_last[0]);
    $display("FIGURE latency_early_lane1_cycles %.3f", latency_last[1]);
    begin_step("both lanes drift back to the start phase");
    drift_phase(period * 0.999, period * 1.001, 1000, "both back at the start phase");
    begin_step("rx_clk0 drifts a full cycle early and rx_clk1 a full cycle late");
    drift_phase(period * 0.999, period * 1.001, 1000, "lane 0 a cycle early, lane 1 a cycle late");
    $display("FIGURE latency_early_lane0_cycles %.3f", latency_last[0]);
    $display("FIGURE latency_late_lane1_cycles %.3f", latency_last[1]);
    begin_step("both lanes drift back to the start phase");
    drift_phase(period * 1.001, period * 0.999, 1000, "both back at the start phase");
    rx_period[0] = period;
    rx_period[1] = period;
    wait_cycles(50);
    drain();
    check_lanes_clean();
    low = latency_min[0] < latency_min[1] ? latency_min[0] : latency_min[1];
    high = latency_max[0] > latency_max[1] ? latency_max[0] : latency_max[1];
    $display("drift: lane 0 %.3f to %.3f cycles, lane 1 %.3f to %.3f cycles", latency_min[0], latency_max[0],
             latency_min[1], latency_max[1]);
    $display("drift: residence lane 0 %.3f to %.3f cycles, lane 1 %.3f to %.3f cycles", residence_min[0], residence_max[0],
             residence_min[1], residence_max[1]);
    if (residence_max[0] - residence_min[0] < 1.9 || residence_max[1] - residence_min[1] < 1.9)
      fail("drift: the residence did not move a full cycle either way on both lanes");
    $display("FIGURE latency_min_cycles %.3f", low);
    $display("FIGURE latency_max_cycles %.3f", high);
    if (high > LATENCY_LIMIT) fail($sformatf("latency %.3f cycles exceeds %.1f", high, LATENCY_LIMIT));

    begin_step("rx_clk0 drifts 1.8 cycles late, past the band, and underflow0 is reported");
    drift_beyond(0, period * 1.002, 900, 32'h0000_0302);
    begin_step("rx_clk1 drifts 2.0 cycles early, past the band, and overflow1 is reported");
    drift_beyond(1, period * 0.998, 1000, 32'h0000_0304);
  endtask

  // only safe bursts run while a lane is out of its band, since its data can no longer be trusted
  task automatic drift_beyond(int lane, realtime lane_period, int cycles, bit [31:0] expected_status);
    bit [31:0] status;
    drain();
    traffic_safe = 1;
    traffic_load = 60;
    lane_mode[lane] = LANE_IGNORE;
    reg_write(REG_LANE_STATUS, 32'hF);
    rx_period[lane] = lane_period;
    wait_cycles(cycles);
    rx_period[lane] = period;
    reg_read(REG_LANE_STATUS, status);
    $display("drift beyond the band: lane %0d moved %.2f cycles, LANE_STATUS %h", lane, cycles * (lane_period - period) / period, status);
    if (status != expected_status) fail($sformatf("LANE_STATUS %h after lane %0d left the band, expected %h", status, lane, expected_status));

    // the lane clock returns to its start phase before the lane is restarted, so that the lanes stay within two words
    rx_period[lane] = 2 * period - lane_period;
    wait_cycles(cycles);
    rx_period[lane] = period;
    reg_write(REG_LANE_CTRL, (trims[1] << 6) | (trims[0] << 4) | (1 << lane));
    wait_cycles(10);
    reg_write(REG_LANE_CTRL, (trims[1] << 6) | (trims[0] << 4));
    wait_cycles(40);
    traffic_off();
    wait_cycles(rd_latency + 10);
    traffic_safe = 0;
    lane_mode[1 - lane] = LANE_SEARCH;
    train();
    traffic_load = 60;
    wait_cycles(200);
    drain();
    check_lanes_clean();
  endtask

  task automatic run_inject();
    bit [17:0] row = 18'h01555;
    start_block();
    set_ctrl(1, 0, 1, 0);
    reg_write(REG_THRESHOLD, 0);

    begin_step("staging words read back, and a commit copies them");
    begin
      descriptor_t staged = make_descriptor(region_b, 0, 18'h2A5A5, 4, 4'h5, 16'h5AA5);
      reg_write(REG_DESC_STAGE0, descriptor_word0(staged));
      reg_write(REG_DESC_STAGE1, descriptor_word1(staged));
      reg_expect(REG_DESC_STAGE0, descriptor_word0(staged), 32'hFFFF_FFFF, "DESC_STAGE0");
      reg_expect(REG_DESC_STAGE1, descriptor_word1(staged), 32'hFFFF_FFFF, "DESC_STAGE1");
      reg_expect(REG_DESC_BASE + 12'(2*7), 0, 32'hFFFF_FFFF, "DESC_7 word 0 before its commit");
      reg_write(REG_DESC_COMMIT, 7);
      check_descriptor(7);
      reg_write(REG_DESC_STAGE0, 0);
      reg_write(REG_DESC_STAGE1, 0);
      reg_write(REG_DESC_COMMIT, 7);
      check_descriptor(7);
    end

    begin_step("whole devices across chosen beats");
    set_descriptor(0, make_descriptor(region_a, 1, 0, 0, 4'hF, 16'h8001));
    set_descriptor(1, make_descriptor(region_a, 0, row, 6, 4'hF, 16'h0180));
    set_descriptor(2, make_descriptor(region_b, 1, 0, 9, 4'hF, 16'hAAAA));
    set_descriptor(3, make_descriptor(region_c, 1, 0, 3, 4'hF, 16'hFFFF));
    set_descriptor(4, make_descriptor(region_c, 1, 0, 3, 4'hF, 16'h00FF));
    traffic_regions = '{region_a, region_b, region_c, 8'h66};
    traffic_rows = '{row, 18'h00001};
    traffic_read_percent = 80;
    traffic_load = 60;
    wait_cycles(700);
    drain();
    check_descriptor(0);
    check_descriptor(4);

    begin_step("single DQs, overlapping descriptors and an out-of-range device");
    set_descriptor(0, make_descriptor(region_a, 1, 0, 1, 4'h1, 16'h0F0F));
    set_descriptor(1, make_descriptor(region_a, 1, 0, 1, 4'h3, 16'h00FF));
    set_descriptor(2, make_descriptor(region_b, 1, 0, 8, 4'h4, 16'h0001));
    set_descriptor(3, make_descriptor(region_b, 1, 0, 5, 4'h8, 16'h8000));
    set_descriptor(4, make_descriptor(region_c, 1, 0, 13, 4'hF, 16'hFFFF));
    set_descriptor(descriptors_built - 1, make_descriptor(region_c, 0, row, 2, 4'h2, 16'h4242));
    set_descriptor(descriptors_built, make_descriptor(region_c, 1, 0, 7, 4'hF, 16'hFFFF));
    set_descriptor(31, make_descriptor(region_c, 1, 0, 8, 4'hF, 16'hFFFF));
    traffic_load = 60;
    wait_cycles(700);
    drain();
    check_descriptor(1);
    check_descriptor(descriptors_built - 1);

    begin_step("injection off keeps matches but corrupts nothing");
    set_ctrl(0, 0, 1, 0);
    traffic_load = 60;
    wait_cycles(400);
    drain();

    begin_step("every descriptor corrupts every device on all DQs and beats, one device each");
    set_ctrl(1, 0, 1, 0);
    reg_write(REG_DESC_STAGE0, descriptor_word0(make_descriptor(8'h31, 1, 0, 0, 4'hF, 16'hFFFF)));
    for (int round = 0; round < DEVICES; round++) begin
      for (int n = 0; n < descriptors_built; n++) begin
        descriptor_t sweep = make_descriptor(8'h31, 1, 0, (n + round) % DEVICES, 4'hF, 16'hFFFF);
        reg_write(REG_DESC_STAGE1, descriptor_word1(sweep));
        reg_write(REG_DESC_COMMIT, n);
      end
      issue(read_item(8'h31, 18'($urandom), 11'($urandom), {random_data(), random_data()}));
      issue(read_item(8'h31, 18'($urandom), 11'($urandom), {random_data(), random_data()}));
      drain();
    end
    for (int n = 0; n < descriptors_built; n++) check_descriptor(n);
  endtask

  burst_item chain[$];

  task automatic back_to_back(bit [7:0] region, int count);
    burst_item item;
    chain.delete();
    for (int i = 0; i < count; i++) begin
      item = read_item(region, 18'($urandom), 11'($urandom), {random_data(), random_data()});
      user_requests.push_back(item);
      chain.push_back(item);
    end
    while (!(item.issued)) tick();
  endtask

  // the first burst of the chain whose record shows the mark must directly follow the burst that raised it
  function automatic void check_mark_in_next_burst(int raised_by, int device);
    int first = -1;
    foreach (chain[i]) begin
      bit [63:0] record = 0;
      foreach (received_log[k]) if (received_log[k][63:62] == 2'b01 && received_log[k][61:47] == chain[i].cmd.tag) record = received_log[k];
      if (record == 0) fail($sformatf("no read record for burst %0d of the chain", i));
      else if (first < 0 && record[5 + device]) first = i;
    end
    if (first != raised_by + 1)
      fail($sformatf("mark of device %0d first in force for burst %0d of the chain, expected burst %0d", device, first, raised_by + 1));
    else if (chain[first].word != chain[raised_by].word + 2)
      fail($sformatf("bench: bursts %0d and %0d of the chain are %0d words apart", raised_by, first, chain[first].word - chain[raised_by].word));
  endfunction

  task automatic run_marks();
    mark_entry_t entry;
    burst_item item;
    start_block();
    set_ctrl(1, 0, 1, 0);
    reg_write(REG_THRESHOLD, 8);

    begin_step("one burst raises a mark that the next burst uses two cycles later");
    set_descriptor(0, make_descriptor(region_a, 1, 0, 3, 4'h1, 16'hFFFF));
    set_descriptor(1, make_descriptor(region_a, 1, 0, 6, 4'hF, 16'h0300));
    back_to_back(region_a, 6);
    drain();
    check_entry(region_a);
    check_mark_in_next_burst(1, 3);

    begin_step("three devices reach the threshold in one burst");
    entry = '0;
    entry.counts[5*1 +: 5] = 7;
    entry.counts[5*4 +: 5] = 7;
    entry.counts[5*6 +: 5] = 7;
    write_entry(region_b, entry);
    check_entry(region_b);
    set_descriptor(2, make_descriptor(region_b, 1, 0, 1, 4'h2, 16'h0003));
    set_descriptor(3, make_descriptor(region_b, 1, 0, 4, 4'h4, 16'h000C));
    set_descriptor(4, make_descriptor(region_b, 1, 0, 6, 4'h8, 16'h0030));
    back_to_back(region_b, 4);
    drain();
    check_entry(region_b);

    begin_step("three or four devices reach the threshold together, with no mark or one mark set");
    set_ctrl(0, 0, 1, 0);
    for (int third = 2; third < DEVICES; third++) begin
      for (int set_mark = 0; set_mark < 2; set_mark++) begin
        int devices[4];
        int count = (third < DEVICES - 1 && third % 2 == 0) ? 4 : 3;
        burst_item crossing = read_item(8'h68, 18'($urandom), 11'($urandom), {random_data(), random_data()});
        devices[0] = $urandom_range(third - 2, 0);
        devices[1] = $urandom_range(third - 1, devices[0] + 1);
        devices[2] = third;
        devices[3] = $urandom_range(DEVICES - 1, third + 1 < DEVICES ? third + 1 : third);
        // with one mark set an unmarked device gains no count, so its count already stands at the threshold
        entry = '0;
        for (int k = 0; k < count; k++) entry.counts[5*devices[k] +: 5] = set_mark ? 5'd8 : 5'd7;
        if (set_mark == 1) entry.marks[(third + 3) % DEVICES] = 1;
        write_entry(8'h68, entry);
        if (set_mark == 0)
          for (int k = 0; k < count; k++) crossing.raw[k / 2][80*(2*(k % 2)) + 8*devices[k] +: 8] ^= 8'($urandom_range(255, 1));
        issue(crossing);
        drain();
        check_entry(8'h68);
      end
    end
    set_ctrl(1, 0, 1, 0);

    begin_step("one mark, two marks, and a write with three marks keeps the lowest two");
    entry = '0;
    entry.marks = 10'b00_0010_0000;
    write_entry(region_c, entry);
    set_descriptor(5, make_descriptor(region_c, 1, 0, 5, 4'hF, 16'h00FF));
    set_descriptor(6, make_descriptor(region_c, 1, 0, 8, 4'h3, 16'h0F00));
    reg_write(REG_THRESHOLD, 31);
    back_to_back(region_c, 4);
    drain();
    entry.marks = 10'b10_1000_0100;
    write_entry(region_c, entry);
    check_entry(region_c);
    back_to_back(region_c, 4);
    drain();
    check_entry(region_c);

    set_ctrl(1, 0, 1, 0);

    begin_step("lowered threshold marks at the next update");
    reg_write(REG_THRESHOLD, 3);
    back_to_back(region_a, 2);
    drain();
    check_entry(region_a);

    begin_step("clear marks with bursts to the region in flight");
    reg_write(REG_THRESHOLD, 8);
    traffic_regions = '{region_a, region_d, 8'h05};
    traffic_rows = '{18'h00000};
    traffic_read_percent = 90;
    traffic_load = 50;
    wait_cycles(100);
    entry = '0;
    reg_write(REG_MT_REGION, region_a);
    reg_write(REG_MT_COUNTS0, 0);
    reg_write(REG_MT_COUNTS1, 0);
    reg_write(REG_MT_MARKS, 0);
    candidates_open = 1;
    candidate_region = region_a;
    candidate_write = '0;
    candidate_bursts = 0;
    begin
      entry_candidate first = new;
      first.entry = model.entries[region_a];
      first.applied = 0;
      candidates.delete();
      candidates.push_back(first);
    end
    candidate_deadline = 1 << 30;
    reg_write(REG_MT_CMD, 2);
    candidate_deadline = cycle + 2;
    wait_cycles(200);
    drain();
    check_entry(region_a);
    check_entry(region_d);
  endtask

  // Each test uses a fresh region: a burst gives device d corrections in the half-B codewords of pattern P (and a
  // random half-A set), and the burst right behind it reports in its record whether d was marked. THRESHOLD is
  // set to the burst's total (the device must be marked) or one above it (it must not).
  task automatic loop_tests(int above);
    int region = 0;
    for (int threshold = 1; threshold <= 9; threshold++) begin
      reg_write(REG_THRESHOLD, threshold);
      for (int device = 0; device < DEVICES; device++) begin
        for (int pattern = 1; pattern < 16; pattern++) begin
          bit [3:0] hits_a = 4'((device * 7 + pattern * 5) % 16);
          int total = $countones(hits_a) + $countones(4'(pattern));
          burst_item first;
          burst_item second;
          if (total + above != threshold) continue;
          while (region == TRAIN_REGION || region == SAFE_REGION) region++;
          first = read_item(8'(region), 18'($urandom), 11'($urandom), {random_data(), random_data()});
          second = read_item(8'(region), 18'($urandom), 11'($urandom), {random_data(), random_data()});
          for (int c = 0; c < CODEWORDS; c++) begin
            if (hits_a[c]) first.raw[0][80*c + 8*device +: 8] ^= 8'($urandom_range(255, 1));
            if (pattern[c]) first.raw[1][80*c + 8*device +: 8] ^= 8'($urandom_range(255, 1));
          end
          second.raw[0][8*((device + 1) % DEVICES) +: 8] ^= 8'($urandom_range(255, 1));
          user_requests.push_back(first);
          user_requests.push_back(second);
          region++;
        end
      end
      while (user_requests.size() > 0) tick();
      drain();
      $display("loop: THRESHOLD %0d done, next region %0d", threshold, region);
    end
    $display("loop: %0d regions tested with THRESHOLD %0s the burst's corrections", region, above ? "one above" : "equal to");
  endtask

  task automatic run_loop();
    start_block();
    set_ctrl(0, 0, 1, 0);
    begin_step("every device with every half-B pattern reaches the threshold, and the next burst is decided under its mark");
    loop_tests(0);
    begin_step("core reset to clear the mark table");
    start_block();
    set_ctrl(0, 0, 1, 0);
    begin_step("every device with every half-B pattern ends one below the threshold, and no mark is raised");
    loop_tests(1);
  endtask

  task automatic run_window();
    line_t line_a;
    line_t line_b;
    line_t line_c;
    line_t poisoned;
    burst_item item;
    burst_item write;
    bit [16:0] other_row = 17'h0_0777;
    read_delay = 55;
    write_delay = 52;
    start_block();
    reg_write(REG_POISON, 32'hC0DE_F00D);
    reg_write(REG_SPARE, 5);
    reg_write(REG_THRESHOLD, 0);
    set_window(window_region, window_row);
    set_ctrl(1, 1, 1, 1);
    set_descriptor(0, make_descriptor(window_region, 1, 0, 2, 4'hF, 16'hFFFF));
    user_gap = 4;

    begin_step("capture, then scrub, sparing, poison and mismatch writes");
    line_a = {random_data(), random_data()};
    issue(read_item(window_region, {window_row, 1'b0}, 11'h010, line_a));
    write = write_item(window_region, {window_row, 1'b0}, 11'h010, line_a);
    issue(write);
    expect_write_class(write, WRITE_SCRUB);
    write = write_item(window_region, {window_row, 1'b0}, 11'h010, change_device(line_a, 5));
    issue(write);
    expect_write_class(write, WRITE_SPARING);
    write = write_item(window_region, {window_row, 1'b0}, 11'h010, poison_line(32'hC0DE_F00D));
    issue(write);
    expect_write_class(write, WRITE_POISON);
    write = write_item(window_region, {window_row, 1'b0}, 11'h010, change_device(change_device(line_a, 0), 7));
    issue(write);
    expect_write_class(write, WRITE_MISMATCH);
    write = write_item(window_region, {window_row, 1'b0}, 11'h010, change_device(line_a, 6));
    issue(write);
    expect_write_class(write, WRITE_MISMATCH);
    drain();
    check_write_classes();

    begin_step("poison wins over sparing when only the spare device differs");
    poisoned = change_device(poison_line(32'hC0DE_F00D), 5);
    issue(read_item(window_region, {window_row, 1'b1}, 11'h7F5, poisoned));
    write = write_item(window_region, {window_row, 1'b1}, 11'h7F5, poison_line(32'hC0DE_F00D));
    issue(write);
    expect_write_class(write, WRITE_POISON);
    drain();
    check_write_classes();

    begin_step("(a) real module error in device 3 read into the window, then a scrub of the corrected data");
    set_ctrl(0, 1, 1, 1);
    line_b = {random_data(), random_data()};
    item = read_item(window_region, {window_row, 1'b1}, 11'h020, line_b);
    item.raw[0][80*0 + 8*3 +: 8] ^= 8'h5C;
    item.raw[0][80*2 + 8*3 +: 8] ^= 8'h01;
    item.raw[1][80*3 + 8*3 +: 8] ^= 8'h81;
    issue(item);
    write = write_item(window_region, {window_row, 1'b1}, 11'h020, line_b);
    issue(write);
    expect_write_class(write, WRITE_SCRUB);
    drain();
    check_write_classes();
    check_line(8'h82);
    set_ctrl(1, 1, 1, 1);

    begin_step("an uncorrectable capture leaves the line invalid");
    line_c = {random_data(), random_data()};
    item = read_item(window_region, {window_row, 1'b0}, 11'h030, line_c);
    item.raw[1][80*2 + 8*1 +: 8] ^= 8'h11;
    item.raw[1][80*2 + 8*4 +: 8] ^= 8'h22;
    issue(item);
    write = write_item(window_region, {window_row, 1'b0}, 11'h030, line_c);
    issue(write);
    expect_no_record(write);
    drain();
    check_write_classes();
    check_line(8'h03);

    begin_step("unchecked writes outside the window, to an unread line and with check_en clear");
    write = write_item(window_region, {other_row, 1'b0}, 11'h010, line_a);
    issue(write);
    expect_no_record(write);
    write = write_item(window_region, {window_row, 1'b0}, 11'h500, line_a);
    issue(write);
    expect_no_record(write);
    drain();
    check_line(8'h01);
    check_line(8'h02);
    check_line(8'hFF);
    set_ctrl(1, 0, 1, 1);
    write = write_item(window_region, {window_row, 1'b0}, 11'h010, line_a);
    issue(write);
    expect_no_record(write);
    drain();
    set_ctrl(1, 1, 1, 1);
    check_write_classes();

    begin_step("back-to-back read and write of a line that was valid before the read");
    user_gap = 2;
    line_b = {random_data(), random_data()};
    issue(read_item(window_region, {window_row, 1'b1}, 11'h450, {random_data(), random_data()}));
    drain();
    item = read_item(window_region, {window_row, 1'b1}, 11'h450, line_b);
    issue(item);
    write = write_item(window_region, {window_row, 1'b1}, 11'h450, line_b);
    issue(write);
    if (write.word != item.word + 2) fail($sformatf("bench: write follows its read after %0d words", write.word - item.word));
    expect_write_class(write, WRITE_SCRUB);
    drain();
    check_write_classes();

    begin_step("back-to-back read and write of a line that was invalid before the read");
    line_b = {random_data(), random_data()};
    item = read_item(window_region, {window_row, 1'b1}, 11'h440, line_b);
    issue(item);
    write = write_item(window_region, {window_row, 1'b1}, 11'h440, change_device(line_b, 5));
    issue(write);
    if (write.word != item.word + 2) fail($sformatf("bench: write follows its read after %0d words", write.word - item.word));
    expect_write_class(write, WRITE_SPARING);
    drain();
    check_write_classes();
    check_line(8'hC4);

    begin_step("back-to-back write after a read whose reference decode is uncorrectable");
    line_b = {random_data(), random_data()};
    item = read_item(window_region, {window_row, 1'b1}, 11'h460, line_b);
    item.raw[0][80*1 + 8*2 +: 8] ^= 8'h44;
    item.raw[0][80*1 + 8*7 +: 8] ^= 8'h09;
    issue(item);
    write = write_item(window_region, {window_row, 1'b1}, 11'h460, line_b);
    issue(write);
    if (write.word != item.word + 2) fail($sformatf("bench: write follows its read after %0d words", write.word - item.word));
    expect_no_record(write);
    drain();
    check_write_classes();
    check_line(8'hC6);
    user_gap = 4;

    begin_step("mixed reads and writes outside the window at the largest latencies, none of which collide");
    traffic_regions = '{region_a, region_b, 8'h05};
    traffic_rows = '{18'h00000, 18'h00001};
    traffic_read_percent = 50;
    traffic_load = 100;
    wait_cycles(600);
    drain();
    reg_expect(REG_EVENTS, 0, 32'hFFFF_FFFF, "EVENTS after mixed traffic");

    begin_step("(b) window base moved from R0 to R1 with a read of R0 in flight");
    line_c = {random_data(), random_data()};
    item = read_item(window_region, {window_row, 1'b0}, 11'h050, line_c);
    issue(item);
    set_window(window_region, other_row);
    if (cycle >= item.word + frame - 1) fail("bench: window base write finished after the in-flight read reached its slot");
    drain();
    check_line(8'h05);
    write = write_item(window_region, {other_row, 1'b0}, 11'h050, line_c);
    issue(write);
    expect_no_record(write);
    drain();
    check_write_classes();
    line_b = {random_data(), random_data()};
    issue(read_item(window_region, {other_row, 1'b0}, 11'h050, line_b));
    write = write_item(window_region, {other_row, 1'b0}, 11'h050, line_b);
    issue(write);
    expect_write_class(write, WRITE_SCRUB);
    drain();
    check_write_classes();
    check_line(8'h05);
    check_line(8'h01);
  endtask

  task automatic run_log();
    bit [31:0] value;
    bit [31:0] level;
    int dropped_before;
    start_block();
    standard_setup();
    window_percent = 30;
    traffic_read_percent = 70;
    traffic_load = 100;
    ready_percent = 60;
    wait_cycles(150);

    begin_step("register access during traffic");
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during traffic");
    reg_expect(REG_RD_LATENCY, rd_latency, 32'h3F, "RD_LATENCY during traffic");
    reg_expect(REG_CONFIG, descriptors_built, 32'h1F, "CONFIG during traffic");
    reg_expect(REG_EVENTS, 0, 32'hFFFF_FFFF, "EVENTS during traffic");
    check_descriptor(2);

    begin_step("log full with rec_ready low");
    drops_allowed = 1;
    ready_forced_low = 1;
    wait_cycles(320);
    reg_read(REG_LOG_LEVEL, level);
    if (level[6:0] != 64) fail($sformatf("LOG_LEVEL %0d with the log full", level[6:0]));
    ready_forced_low = 0;
    ready_percent = 100;
    wait_cycles(200);
    ready_percent = 70;
    drain();
    drops_allowed = 0;
    reg_read(REG_LOG_DROPS, value);
    $display("log: %0d records received, %0d dropped in %0d gaps, LOG_DROPS %0d", records_received, records_dropped,
             drop_gaps, value[15:0]);
    if (records_dropped == 0) fail("log: no record was dropped with rec_ready low");
    if (value[15:0] != records_dropped) fail($sformatf("LOG_DROPS %0d, records missing %0d", value[15:0], records_dropped));
    if (drop_gaps != 1) fail($sformatf("log: records missing in %0d places, expected one", drop_gaps));
    reg_write(REG_POISON, model.poison);
    reg_write(REG_EVENTS, 0);
    check_drops(records_dropped);
    reg_write(REG_LOG_DROPS, 0);
    check_drops(0);
    reg_expect(REG_LOG_LEVEL, 0, 32'h7F, "LOG_LEVEL after drain");

    begin_step("a write burst that overlaps a read is dropped and counted");
    begin
      burst_item first = read_item(region_a, row_a, 11'h001, {random_data(), random_data()});
      command_t clash = make_command(OP_WRITE, window_region, {window_row, 1'b0}, 11'h010, 15'h1234);
      user_requests.push_back(first);
      while (!(first.issued)) tick();
      while (!(cycle == first.command_edge + 1)) tick();
      raw_commands.push_back(clash);
    end
    drain();
    reg_expect(REG_EVENTS, 1, 32'hFFFF_FFFF, "EVENTS after one collision");
    reg_write(REG_EVENTS, 0);
    reg_expect(REG_EVENTS, 0, 32'hFFFF_FFFF, "EVENTS after clear");

    // a write that is kept would be checked against the line that the first read stores, and mismatch
    begin_step("a read whose slot overlaps a scheduled write is kept and the write is dropped");
    begin
      int trained_write = wr_latency;
      int write_edge;
      burst_item line_read = read_item(window_region, {window_row, 1'b0}, 11'h7F0, {random_data(), random_data()});
      burst_item late_read = read_item(region_a, row_a, 11'h002, {random_data(), random_data()});
      command_t early_write = make_command(OP_WRITE, window_region, {window_row, 1'b0}, 11'h7F0, 15'h2345);
      issue(line_read);
      drain();
      reg_write(REG_WR_LATENCY, trained_write + 9);
      tick();
      raw_commands.push_back(early_write);
      write_edge = cycle + 1;
      while (cycle < write_edge + 9 + trained_write - rd_latency - 1) tick();
      user_requests.push_back(late_read);
      while (!late_read.issued) tick();
      if (late_read.command_edge + rd_latency != write_edge + trained_write + 9)
        fail($sformatf("bench: read slot %0d, write slot %0d", late_read.command_edge + rd_latency, write_edge + trained_write + 9));
      drain();
      reg_write(REG_WR_LATENCY, trained_write);
      reg_expect(REG_EVENTS, 1, 32'hFFFF_FFFF, "EVENTS after a read displaced a write");
      reg_write(REG_EVENTS, 0);
    end

    begin_step("writes placed two slots before to two slots after a scheduled read");
    for (int offset = -2; offset <= 2; offset++) begin
      burst_item anchor = read_item(region_a, row_a, 11'h003, {random_data(), random_data()});
      command_t probe_write = make_command(OP_WRITE, 8'h05, 18'h00000, 11'h000, 15'h0777);
      int write_edge;
      issue(anchor);
      write_edge = anchor.command_edge + rd_latency - wr_latency + offset;
      while (cycle < write_edge - 1) tick();
      raw_commands.push_back(probe_write);
      drain();
      reg_expect(REG_EVENTS, (offset >= -1 && offset <= 1) ? 1 : 0, 32'hFFFF_FFFF,
                 $sformatf("EVENTS after a write %0d slots from a read", offset));
      reg_write(REG_EVENTS, 0);
    end

    begin_step("reads placed one slot before to one slot after a scheduled write");
    begin
      int trained_write = wr_latency;
      reg_write(REG_WR_LATENCY, trained_write + 9);
      for (int offset = -2; offset <= 2; offset++) begin
        burst_item late = read_item(region_a, row_a, 11'h004, {random_data(), random_data()});
        command_t early = make_command(OP_WRITE, 8'h05, 18'h00000, 11'h000, 15'h0666);
        int write_edge;
        tick();
        raw_commands.push_back(early);
        write_edge = cycle + 1;
        while (cycle < write_edge + 9 + trained_write - rd_latency - 1 + offset) tick();
        user_requests.push_back(late);
        while (!late.issued) tick();
        if (late.command_edge + rd_latency != write_edge + trained_write + 9 + offset)
          fail($sformatf("bench: read slot %0d, write slot %0d", late.command_edge + rd_latency, write_edge + trained_write + 9));
        drain();
        reg_expect(REG_EVENTS, (offset >= -1 && offset <= 1) ? 1 : 0, 32'hFFFF_FFFF,
                   $sformatf("EVENTS after a read %0d slots from a write", offset));
        reg_write(REG_EVENTS, 0);
      end
      reg_write(REG_WR_LATENCY, trained_write);
    end

    // a read at edge E and a write at E + k overlap for k = 2, 3 and 4 when RD_LATENCY is WR_LATENCY + 3
    begin_step("a write one to five edges after a read, at every write latency");
    begin
      int trained_read = rd_latency;
      int trained_write = wr_latency;
      command_t nop = make_command(4'h0, 8'h05, 18'h00000, 11'h000, 15'h0000);
      for (int latency = 4; latency <= 60; latency++) begin
        reg_write(REG_WR_LATENCY, latency);
        reg_write(REG_RD_LATENCY, latency + 3);
        for (int k = 1; k <= 5; k++) begin
          raw_commands.push_back(make_command(OP_READ, 8'h05, 18'h00000, 11'h000, 15'h0111));
          repeat (k - 1) raw_commands.push_back(nop);
          raw_commands.push_back(make_command(OP_WRITE, 8'h05, 18'h00000, 11'h000, 15'h0222));
          repeat (8) raw_commands.push_back(nop);
        end
        while (raw_commands.size() > 0) tick();
        wait_cycles(4);
        reg_expect(REG_EVENTS, 3, 32'hFFFF_FFFF, $sformatf("EVENTS after five read and write pairs at WR_LATENCY %0d", latency));
        reg_write(REG_EVENTS, 0);
      end
      reg_write(REG_WR_LATENCY, trained_write);
      reg_write(REG_RD_LATENCY, trained_read);
      wait_cycles(trained_read + 4);
    end

    begin_step("unmapped addresses, command registers and descriptors beyond the built count read as zero");
    reg_write(12'h0FF, 32'hFFFF_FFFF);
    reg_expect(12'h0FF, 0, 32'hFFFF_FFFF, "unmapped 0x0FF");
    reg_expect(12'hFFF, 0, 32'hFFFF_FFFF, "unmapped 0xFFF");
    reg_expect(12'h00D, 0, 32'hFFFF_FFFF, "unmapped 0x00D");
    reg_expect(REG_MT_CMD, 0, 32'hFFFF_FFFF, "MT_CMD");
    reg_expect(REG_SH_CMD, 0, 32'hFFFF_FFFF, "SH_CMD");
    reg_expect(REG_DESC_COMMIT, 0, 32'hFFFF_FFFF, "DESC_COMMIT");
    reg_expect(REG_DESC_BASE + 12'(2*descriptors_built), 0, 32'hFFFF_FFFF, "descriptor beyond the built count");
    begin
      int trained_read = rd_latency;
      reg_write(REG_RD_LATENCY, 2);
      reg_expect(REG_RD_LATENCY, 2, 32'hFFFF_FFFF, "RD_LATENCY below 4 reads back as written");
      reg_write(REG_RD_LATENCY, trained_read);
      reg_expect(REG_RD_LATENCY, trained_read, 32'hFFFF_FFFF, "RD_LATENCY restored");
    end
  endtask

  task automatic probe_reads(int count, bit [6:0] first_column);
    for (int i = 0; i < count; i++) raw_commands.push_back(make_command(OP_READ, 8'h00, 18'h00000, {first_column + 7'(i), 4'h0}, 15'(i)));
  endtask

  // core reset in the middle of traffic, released a twentieth of a cycle after a core edge
  bit offered_at_reset = 0;

  task automatic core_reset_in_traffic(int low_cycles, bit [6:0] probe_low, bit [6:0] probe_high);
    @(posedge pins.core_clk);
    #(0.3 * period);
    offered_at_reset = pins.rec_valid;
    pins.core_rst_n = 0;
    in_reset = 1;
    lane_mode[0] = LANE_IGNORE;
    lane_mode[1] = LANE_IGNORE;
    tx_clock_from = 1 << 30;
    clear_bench_state();
    model.reset();
    model.descriptor_count = descriptors_built;
    rd_latency = 16;
    wr_latency = 16;
    trims[0] = 0;
    trims[1] = 0;
    wait_cycles(2);
    probe_reads(6, probe_low);
    wait_cycles(low_cycles);
    #(0.05 * period);
    pins.core_rst_n = 1;
    probe_reads(6, probe_high);
    ready_forced_low = 0;
    ready_percent = 100;
    @(posedge pins.core_clk);
    in_reset = 0;
    tx_clock_from = cycle + 4;
  endtask

  // the probe reads hit the reset window (region 0, row 0), so a taken one leaves its line valid
  task automatic check_probes(bit [6:0] probe_low, bit [6:0] probe_high);
    bit [31:0] valid;
    string accepted = "";
    for (int i = 0; i < 6; i++) begin
      reg_write(REG_SH_ADDR, {24'b0, 1'b0, probe_low + 7'(i)});
      reg_read(REG_SH_VALID, valid);
      if (valid[0]) fail($sformatf("read command %0d presented during core reset was taken", i));
    end
    for (int i = 0; i < 6; i++) begin
      reg_write(REG_SH_ADDR, {24'b0, 1'b0, probe_high + 7'(i)});
      reg_read(REG_SH_VALID, valid);
      accepted = {accepted, valid[0] ? "1" : "0"};
    end
    $display("resets: reads presented at the first six edges after core_rst_n rises taken %s", accepted);
    // the third edge takes the first command, and each read then drops the one behind it for overlap
    if (accepted != "001010") fail($sformatf("reads after core reset taken %s, expected 001010", accepted));
  endtask

  task automatic check_reset_values();
    mark_entry_t entry;
    reg_expect(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after core reset");
    reg_expect(REG_THRESHOLD, 8, 32'hFFFF_FFFF, "THRESHOLD after core reset");
    reg_expect(REG_SPARE, 0, 32'hFFFF_FFFF, "SPARE after core reset");
    reg_expect(REG_POISON, 0, 32'hFFFF_FFFF, "POISON after core reset");
    reg_expect(REG_LOG_LEVEL, 0, 32'hFFFF_FFFF, "LOG_LEVEL after core reset");
    reg_expect(REG_LOG_DROPS, 0, 32'hFFFF_FFFF, "LOG_DROPS after core reset");
    reg_expect(REG_DESC_BASE, 0, 32'hFFFF_FFFF, "DESC_0 word 0 after core reset");
    read_entry(region_a, entry);
    if (entry != 0) fail($sformatf("mark table region %h after core reset: %s", region_a, entry_text(entry)));
  endtask

  task automatic run_resets();
    bit [31:0] value;
    start_block();
    standard_setup();
    traffic_load = 60;
    ready_percent = 70;
    wait_cycles(300);

    begin_step("core reset in mid-traffic with a record offered and a register read open across it");
    ready_forced_low = 1;
    wait_cycles(60);
    fork
      begin
        while (pins.core_rst_n) @(pins.core_rst_n);
        wait_cycles(3);
        reg_read(REG_RD_LATENCY, value);
        if (value[5:0] != 16) fail($sformatf("RD_LATENCY read across core reset gives %0d, expected 16", value[5:0]));
        if (!pins.core_rst_n) fail("register read acknowledged during core reset");
      end
      core_reset_in_traffic(10, 7'h10, 7'h20);
    join
    if (!offered_at_reset) fail("bench: no record was offered when core reset was asserted");
    wait_cycles(60);
    check_probes(7'h10, 7'h20);
    check_reset_values();
    set_window(8'h00, 17'h0);
    train();
    standard_setup();
    traffic_load = 60;
    wait_cycles(300);

    begin_step("core reset in mid-traffic with a register write in the first cycle after it ends");
    fork
      begin
        while (!pins.core_rst_n) @(pins.core_rst_n);
        while (pins.core_rst_n) @(pins.core_rst_n);
        while (!pins.core_rst_n) @(pins.core_rst_n);
        reg_write(REG_THRESHOLD, 21);
      end
      core_reset_in_traffic(12, 7'h30, 7'h40);
    join
    reg_expect(REG_THRESHOLD, 21, 32'hFFFF_FFFF, "THRESHOLD written in the first cycle after core reset");
    wait_cycles(60);
    check_probes(7'h30, 7'h40);
    set_window(8'h00, 17'h0);
    train();
    standard_setup();
    traffic_load = 60;
    wait_cycles(300);

    begin_step("cfg reset in mid-traffic with a register read open across it");
    fork
      begin
        reg_read(REG_THRESHOLD, value);
        if (value[4:0] != 12) fail($sformatf("THRESHOLD read across cfg reset gives %0d", value[4:0]));
      end
      begin
        @(posedge pins.cfg_clk);
        #(cfg_drive + 0.4);
        pins.cfg_rst_n = 0;
        repeat (4) @(posedge pins.cfg_clk);
        #(cfg_drive);
        pins.cfg_rst_n = 1;
      end
    join
    reg_expect(REG_SPARE, 3, 32'hF, "SPARE after cfg reset");
    wait_cycles(100);

    begin_step("cfg reset in mid-traffic with a register write in the first cycle after it ends");
    @(posedge pins.cfg_clk);
    #(cfg_drive);
    pins.cfg_rst_n = 0;
    repeat (3) @(posedge pins.cfg_clk);
    #(cfg_drive);
    pins.cfg_rst_n = 1;
    reg_write(REG_SPARE, 6);
    reg_expect(REG_SPARE, 6, 32'hF, "SPARE written in the first cycle after cfg reset");
    reg_expect(REG_THRESHOLD, 12, 32'h1F, "THRESHOLD kept across cfg reset");
    wait_cycles(100);

    for (int lane = 0; lane < 2; lane++) begin
      begin_step($sformatf("lane %0d restarted alone in mid-traffic, a read in the first cycle after", lane));
      drain();
      traffic_safe = 1;
      traffic_load = 60;
      wait_cycles(50);
      lane_mode[lane] = LANE_IGNORE;
      lane_offset_known[lane] = 0;
      reg_write(REG_LANE_CTRL, (trims[1] << 6) | (trims[0] << 4) | (1 << lane));
      wait_cycles(6);
      lane_mode[lane] = LANE_ZERO;
      reg_read(REG_LANE_STATUS, value);
      if (value[8 + lane]) fail($sformatf("running%0d set while its restart bit is held, LANE_STATUS %h", lane, value));
      if (!value[9 - lane]) fail($sformatf("running%0d dropped by the restart of the other lane, LANE_STATUS %h", 1 - lane, value));
      wait_cycles(10);
      lane_mode[lane] = LANE_IGNORE;
      reg_write(REG_LANE_CTRL, (trims[1] << 6) | (trims[0] << 4));
      traffic_load = 0;
      raw_commands.push_back(make_command(OP_READ, SAFE_REGION, 18'h00000, 11'h000, 15'h7FFF));
      wait_cycles(100);
      traffic_off();
      wait_cycles(rd_latency + 10);
      traffic_safe = 0;
      lane_mode[1 - lane] = LANE_SEARCH;
      train();
      traffic_load = 60;
      wait_cycles(200);
    end
    drain();
    check_lanes_clean();
  endtask

  task automatic run_phases();
    realtime phases[7][2] = '{'{0.97, 0.03}, '{0.03, 0.09}, '{0.47, 0.53}, '{0.25, 0.31}, '{0.75, 0.69}, '{0.99, 0.93}, '{0.03, 0.97}};
    start_block();
    for (int step = 0; step < 7; step++) begin
      fork
        core_reset(10, (0.1 + 0.13 * step) * period);
        begin
          wait_cycles(2);
          rx_phase_request[0] = phases[step][0] * period;
          rx_phase_request[1] = phases[step][1] * period;
        end
      join
      train();
      $display("phase step %0d: rx_clk0 at %.2f, rx_clk1 at %.2f of a cycle after core_clk, trims %0d %0d, RD_LATENCY %0d",
               step, phases[step][0], phases[step][1], trims[0], trims[1], rd_latency);
      set_descriptor(0, make_descriptor(region_a, 1, 0, 7, 4'hF, 16'h00FF));
      set_descriptor(1, make_descriptor(region_a, 1, 0, 2, 4'h9, 16'hFF00));
      set_ctrl(1, 0, 1, 0);
      traffic_regions = '{region_a, 8'h05};
      traffic_rows = '{18'h00000};
      traffic_load = 80;
      wait_cycles(250);
      drain();
      $display("phase step %0d: latency lane 0 %.3f, lane 1 %.3f cycles", step, latency_last[0], latency_last[1]);
    end
  endtask

  task automatic run_descriptors();
    int low;
    int high;
    int feasible = 0;
    int categories[3] = '{0, 0, 0};
    read_delay = 40;
    write_delay = 37;
    start_block();
    set_ctrl(1, 0, 1, 0);
    reg_write(REG_THRESHOLD, 0);
    set_descriptor(2, make_descriptor(region_a, 1, 0, 2, 4'hF, 16'h0F0F));
    set_descriptor(5, make_descriptor(region_a, 1, 0, 4, 4'h5, 16'hF000));
    check_descriptor(2);

    begin_step("(c) descriptor 2 rewritten while matched reads are queued and in flight");
    traffic_regions = '{region_a};
    traffic_rows = '{18'h00000};
    traffic_read_percent = 100;
    traffic_load = 100;
    wait_cycles(100);
    commit_new = make_descriptor(region_a, 1, 0, 7, 4'hF, 16'h3C3C);
    commit_old = model.descriptors[2];
    commit_index = 2;
    reg_write(REG_DESC_STAGE0, descriptor_word0(commit_new));
    reg_write(REG_DESC_STAGE1, descriptor_word1(commit_new));
    commit_start = cycle;
    commit_end = 1 << 30;
    commit_open = 1;
    reg_write(REG_DESC_COMMIT, 2);
    commit_end = cycle;
    wait_cycles(rd_latency + 10);
    commit_open = 0;
    wait_cycles(100);
    drain();
    check_descriptor(2);

    begin_step("the commit cycle must be one that every burst agrees with");
    low = commit_start;
    high = commit_end;
    for (int k = low; k <= high; k++) begin
      bit ok = 1;
      foreach (commit_bursts[i]) begin
        burst_item item = commit_bursts[i];
        int slot = item.word + frame - 1;
        bit [2:0] allowed = 0;
        if (slot == k) ok = 0;
        if (slot < k) allowed[0] = 1;
        if (item.command_edge <= k && slot > k) allowed[1] = 1;
        if (item.command_edge >= k + 1) allowed[2] = 1;
        if ((allowed & item.seen) == 0) ok = 0;
      end
      if (ok) feasible++;
    end
    foreach (commit_bursts[i]) categories[commit_bursts[i].category]++;
    $display("descriptors: %0d reads around the commit, %0d old, %0d uncorrupted, %0d new, %0d commit cycles fit",
             commit_bursts.size(), categories[0], categories[1], categories[2], feasible);
    if (feasible == 0) fail("descriptors: no commit cycle explains the corruption of the reads in flight");
    if (categories[1] == 0) fail("descriptors: no read in flight was left uncorrupted");
    commit_bursts.delete();

    begin_step("mixed reads and writes at large latencies, none of which collide");
    traffic_read_percent = 50;
    traffic_load = 100;
    wait_cycles(500);
    drain();
    reg_expect(REG_EVENTS, 0, 32'hFFFF_FFFF, "EVENTS after mixed traffic");
    traffic_read_percent = 100;

    begin_step("a commit beyond the built descriptors changes nothing");
    set_descriptor(31, make_descriptor(region_a, 1, 0, 0, 4'hF, 16'hFFFF));
    set_descriptor(descriptors_built, make_descriptor(region_a, 1, 0, 1, 4'hF, 16'hFFFF));
    traffic_load = 60;
    wait_cycles(200);
    drain();
  endtask

  task automatic module_error_read(bit [7:0] region, int real_errors, int extra_codewords);
    burst_item item = read_item(region, 18'($urandom), 11'($urandom), {random_data(), random_data()});
    for (int half = 0; half < 2; half++) item.raw[half] = add_symbol_errors(item.raw[half], real_errors);
    for (int i = 0; i < extra_codewords; i++) item.raw[1] = add_symbol_errors(item.raw[1], 1);
    issue(item);
  endtask

  // every codeword gets errors on one, both or neither of the marked devices, sometimes with a third device
  task automatic marked_error_read(bit [7:0] region, int first, int second);
    burst_item item = read_item(region, 18'($urandom), 11'($urandom), {random_data(), random_data()});
    for (int half = 0; half < 2; half++) begin
      for (int c = 0; c < CODEWORDS; c++) begin
        int pattern = $urandom_range(4, 0);
        if (pattern == 0 || pattern == 2 || pattern == 4) item.raw[half][80*c + 8*first +: 8] ^= 8'($urandom_range(255, 1));
        if (pattern == 1 || pattern == 2) item.raw[half][80*c + 8*second +: 8] ^= 8'($urandom_range(255, 1));
        if (pattern == 4) item.raw[half][80*c + 8*((second + 1) % DEVICES) +: 8] ^= 8'($urandom_range(255, 1));
      end
    end
    issue(item);
  endtask

  task automatic run_module_errors();
    mark_entry_t entry;
    start_block();
    reg_write(REG_THRESHOLD, 0);
    set_ctrl(0, 0, 1, 0);
    entry = '0;
    entry.marks = 10'b00_0000_1000;
    write_entry(region_b, entry);
    entry.marks = 10'b01_0000_0010;
    write_entry(region_c, entry);

    begin_step("module errors without injection, with zero, one and two marks");
    for (int errors_per_codeword = 0; errors_per_codeword <= 3; errors_per_codeword++) begin
      for (int i = 0; i < 4; i++) begin
        module_error_read(region_a, errors_per_codeword, i % 2);
        module_error_read(region_b, errors_per_codeword, i % 2);
        module_error_read(region_c, errors_per_codeword, i % 2);
      end
    end
    drain();

    begin_step("module errors on the two marked devices, every pair that holds device 5 and others");
    begin
      int pairs[20][2] = '{'{0, 5}, '{1, 5}, '{2, 5}, '{3, 5}, '{4, 5}, '{5, 6}, '{5, 7}, '{5, 8}, '{5, 9}, '{0, 9},
                           '{0, 1}, '{1, 2}, '{2, 3}, '{3, 4}, '{4, 6}, '{6, 7}, '{6, 8}, '{6, 9}, '{7, 8}, '{8, 9}};
      for (int p = 0; p < 20; p++) begin
        entry = '0;
        entry.marks = (10'b1 << pairs[p][0]) | (10'b1 << pairs[p][1]);
        write_entry(region_d, entry);
        for (int i = 0; i < 3; i++) marked_error_read(region_d, pairs[p][0], pairs[p][1]);
        drain();
      end
      check_entry(region_d);
    end

    begin_step("random faults injected under zero, one and two marks, with module errors");
    set_ctrl(1, 0, 1, 0);
    for (int config_index = 0; config_index < 15; config_index++) begin
      int marks_set = config_index % 3;
      int first = $urandom_range(DEVICES - 1, 0);
      int second = (first + $urandom_range(DEVICES - 1, 1)) % DEVICES;
      int low = first < second ? first : second;
      int high = first < second ? second : first;

      // with marks set, the faults mostly fall on the marked devices, which the host can then correct
      set_descriptor(descriptors_built - 2, make_descriptor(region_d, 1, 0, marks_set > 0 ? first : $urandom_range(DEVICES - 1, 0),
                                                            4'($urandom_range(15, 1)), 16'($urandom)));
      set_descriptor(descriptors_built - 1, make_descriptor(region_d, 1, 0, marks_set == 2 ? second : $urandom_range(11, 0),
                                                            4'($urandom_range(15, 1)), 16'($urandom)));
      entry = '0;
      if (marks_set >= 1) entry.marks[first] = 1;
      if (marks_set == 2) entry.marks[second] = 1;
      write_entry(region_d, entry);
      for (int i = 0; i < 4; i++) begin
        if (marks_set == 2 && i < 2) marked_error_read(region_d, low, high);
        else module_error_read(region_d, i % 2, 0);
      end
      drain();
    end
    set_descriptor(descriptors_built - 2, '0);
    set_descriptor(descriptors_built - 1, '0);

    begin_step("module errors with injection and marks");
    set_descriptor(0, make_descriptor(region_a, 1, 0, 6, 4'hF, 16'h00F0));
    set_descriptor(1, make_descriptor(region_b, 1, 0, 3, 4'hA, 16'hFFFF));
    set_descriptor(2, make_descriptor(region_c, 1, 0, 1, 4'h7, 16'h0F0F));
    set_descriptor(3, make_descriptor(region_c, 1, 0, 8, 4'h1, 16'hF0F0));
    set_ctrl(1, 0, 1, 0);
    for (int errors_per_codeword = 0; errors_per_codeword <= 2; errors_per_codeword++) begin
      for (int i = 0; i < 4; i++) begin
        module_error_read(region_a, errors_per_codeword, i % 2);
        module_error_read(region_b, errors_per_codeword, i % 2);
        module_error_read(region_c, errors_per_codeword, i % 2);
      end
    end

    begin_step("random mix under traffic");
    traffic_regions = '{region_a, region_b, region_c};
    traffic_rows = '{18'h00000};
    traffic_read_percent = 100;
    single_error_percent = 30;
    double_error_percent = 20;
    traffic_load = 70;
    wait_cycles(500);
    drain();
    check_entry(region_a);
    check_entry(region_b);
    check_entry(region_c);
  endtask

  // one-shot descriptors

  localparam bit [7:0] ONCE_REGION = 8'h5A;

  bit [17:0] row_once = 18'h0_3C3C;

  function automatic descriptor_t one_shot(descriptor_t desc);
    desc.once = 1;
    return desc;
  endfunction

  task automatic check_once_words(int index);
    reg_expect(REG_DESC_BASE + 12'(2*index), descriptor_word0(model.descriptors[index]), 32'hFFFF_FFFF,
               $sformatf("DESC_%0d word 0, enable and once", index));
    reg_expect(REG_DESC_BASE + 12'(2*index + 1), descriptor_word1(model.descriptors[index]), 32'hFFFF_FFFF,
               $sformatf("DESC_%0d word 1", index));
  endtask

  function automatic burst_item once_read(bit [7:0] region, bit [17:0] row);
    return read_item(region, row, 11'($urandom), {random_data(), random_data()});
  endfunction

  // commands at consecutive edges from the next one
  // A command with an item is a read that the block keeps and the model sees. One without is dropped for overlap.
  task automatic once_train(command_t commands[$], burst_item items[$]);
    int first;
    while (raw_commands.size() > 0 || planned_command.size() > 0 || user_requests.size() > 0) tick();
    tick();
    first = cycle + 1;
    foreach (commands[i]) begin
      if (items[i] != null) begin
        if (!words_free(first + i + read_delay)) fail("bench: lane words of a read in the train are taken");
        accept_command(items[i], first + i);
      end
      raw_commands.push_back(commands[i]);
    end
    while (raw_commands.size() > 0) tick();
  endtask

  // context of a read in the commit sweep, with or without the match of the swept descriptor
  function automatic context_t once_context(command_t cmd, int index, bit matched);
    context_t ctx = '0;
    ctx.read = 1;
    ctx.region = region_of(cmd);
    ctx.line = line_of(cmd);
    ctx.tag = cmd.tag;
    ctx.match[index] = matched;
    ctx.hit = (ctx.region == model.win_region) && (cmd.row[17:1] == model.win_row);
    return ctx;
  endfunction

  // commit sweep results: reads of every trial in command order, the edge that samples each commit request,
  // and the enable read back after each trial
  burst_item sweep_items[$];
  int sweep_trial[$];
  int sweep_sample[$];
  bit sweep_enabled[$];
  int commit_delay = -1;

  // The bridge takes a fixed number of core cycles from the cfg_clk edge that samples a request to the commit,
  // so one offset from that edge must explain every trial. The first read taken after the commit uses up the
  // new contents, and every other read of the trial carries no match.
  function automatic bit sweep_fits(int offset);
    for (int t = 0; t < sweep_sample.size(); t++) begin
      int commit = sweep_sample[t] + offset;
      bit used = 0;
      foreach (sweep_items[i]) begin
        if (sweep_trial[i] != t) continue;
        if (!used && sweep_items[i].command_edge >= commit + 1) begin
          if (sweep_items[i].category != 2) return 0;
          used = 1;
        end else if (sweep_items[i].category != 1) return 0;
      end
      if (sweep_enabled[t] != !used) return 0;
    end
    return 1;
  endfunction

  // Waits for a cfg_clk edge clear of core_clk edges, and gives the core edge that first sees a request
  // presented by a register transfer started after the given number of further cfg_clk edges.
  task automatic align_request(int waits, output int sample);
    realtime phase;
    realtime sampled_at;
    do begin
      @(posedge pins.cfg_clk);
      phase = ($realtime - core_edge_time[cycle % RING]) / period;
    end while (phase < 0.05 || phase > 0.85);
    sampled_at = $realtime + (waits + 2) * cfg_period;
    sample = cycle + int'($floor((sampled_at - core_edge_time[cycle % RING]) / period)) + 1;
  endtask

  // The staged one-shot is committed, then committed again while reads to its row start at a chosen offset from
  // the core edge that samples the second request, two edges apart.
  task automatic commit_trial(int trial, int index, descriptor_t staged, int offset, int last_offset);
    int sample;
    burst_item items[$];
    bit [31:0] word;
    reg_write(REG_DESC_COMMIT, index);
    repeat (2) @(posedge pins.cfg_clk);
    align_request(0, sample);

    for (int edge_at = sample + offset; edge_at <= sample + last_offset + 2; edge_at += 2) begin
      burst_item item = once_read(ONCE_REGION, row_once);
      item.alternatives = 3;
      item.seen = 3'b110;
      item.ctx[1] = once_context(item.cmd, index, 0);
      item.ctx[2] = once_context(item.cmd, index, 1);
      planned_command[edge_at] = item;
      items.push_back(item);
      sweep_items.push_back(item);
      sweep_trial.push_back(trial);
    end
    reg_write(REG_DESC_COMMIT, index);
    while (!items[items.size() - 1].processed) tick();

    reg_read(REG_DESC_BASE + 12'(2*index), word);
    if ((word & 32'h7FFF_FFFF) != (descriptor_word0(staged) & 32'h7FFF_FFFF))
      fail($sformatf("commit sweep: DESC_%0d word 0 %h, expected %h apart from enable", index, word, descriptor_word0(staged)));
    model.descriptors[index].enable = word[31];
    sweep_sample.push_back(sample);
    sweep_enabled.push_back(word[31]);
    begin
      string kinds = "";
      foreach (items[i]) kinds = {kinds, items[i].category == 2 ? "M" : "-"};
      $display("once: commit trial, first read %0d edges after the sample, reads %s, enable %b after", offset, kinds, word[31]);
    end
  endtask

  task automatic once_readback();
    descriptor_t armed = one_shot(make_descriptor(region_b, 0, 18'h2A5A5, 4, 4'h5, 16'h5AA5));
    descriptor_t idle = armed;
    idle.enable = 0;
    begin_step("(once) DESC_STAGE0 and the descriptor words read back enable and once");
    reg_write(REG_DESC_STAGE0, descriptor_word0(armed) | 32'h3800_0000);
    reg_expect(REG_DESC_STAGE0, descriptor_word0(armed), 32'hFFFF_FFFF, "DESC_STAGE0 with once set and reserved bits written");
    reg_write(REG_DESC_STAGE1, descriptor_word1(armed));
    reg_write(REG_DESC_COMMIT, 9);
    check_once_words(9);
    set_descriptor(9, idle);
    check_once_words(9);
    issue(once_read(region_b, 18'h2A5A5));
    drain();
    check_once_words(9);
  endtask

  task automatic once_single();
    begin_step("(once) a one-shot descriptor corrupts the first read that it matches and no other");
    set_descriptor(2, one_shot(make_descriptor(region_a, 0, row_once, 6, 4'hF, 16'hFFFF)));
    check_once_words(2);
    issue(once_read(region_a, row_once ^ 18'h00001));
    for (int i = 0; i < 4; i++) issue(once_read(region_a, row_once));
    drain();
    check_once_words(2);

    begin_step("(once) a second commit arms the one-shot again");
    reg_write(REG_DESC_COMMIT, 2);
    check_once_words(2);
    for (int i = 0; i < 3; i++) issue(once_read(region_a, row_once));
    drain();
    check_once_words(2);

    begin_step("(once) with injection off the matching read uses the one-shot up and is logged uncorrupted");
    set_ctrl(0, 0, 1, 0);
    reg_write(REG_DESC_COMMIT, 2);
    for (int i = 0; i < 3; i++) issue(once_read(region_a, row_once));
    drain();
    check_once_words(2);
    set_ctrl(1, 0, 1, 0);
    set_descriptor(2, '0);
  endtask

  task automatic once_with_plain();
    begin_step("(once) a one-shot and a plain descriptor match one read");
    set_descriptor(3, one_shot(make_descriptor(region_b, 1, 0, 2, 4'h3, 16'h00FF)));
    set_descriptor(6, make_descriptor(region_b, 1, 0, 7, 4'hC, 16'hFF00));
    for (int i = 0; i < 3; i++) issue(once_read(region_b, 18'($urandom)));
    drain();
    check_once_words(3);
    check_once_words(6);
    set_descriptor(1, make_descriptor(region_d, 1, 0, 4, 4'h5, 16'h0FF0));
    set_descriptor(7, one_shot(make_descriptor(region_d, 1, 0, 9, 4'hF, 16'hF00F)));
    for (int i = 0; i < 3; i++) issue(once_read(region_d, 18'($urandom)));
    drain();
    check_once_words(1);
    check_once_words(7);

    begin_step("(once) two one-shot descriptors match one read");
    set_descriptor(4, one_shot(make_descriptor(region_c, 1, 0, 0, 4'h1, 16'hFFFF)));
    set_descriptor(8, one_shot(make_descriptor(region_c, 0, row_once, 8, 4'h2, 16'hFFFF)));
    for (int i = 0; i < 3; i++) issue(once_read(region_c, row_once));
    drain();
    check_once_words(4);
    check_once_words(8);
    for (int n = 1; n <= 8; n++) set_descriptor(n, '0);
  endtask

  task automatic once_consecutive();
    begin_step("(once) reads to one row at consecutive edges, the first kept");
    set_descriptor(5, one_shot(make_descriptor(region_c, 0, row_once, 3, 4'hF, 16'hFFFF)));
    begin
      command_t commands[$];
      burst_item items[$];
      for (int i = 0; i < 5; i++) begin
        burst_item item = once_read(region_c, row_once);
        commands.push_back(item.cmd);
        items.push_back((i % 2 == 0) ? item : null);
      end
      once_train(commands, items);
    end
    drain();
    check_once_words(5);
    reg_expect(REG_EVENTS, 2, 32'hFFFF_FFFF, "EVENTS after two reads dropped for overlap");
    reg_write(REG_EVENTS, 0);

    begin_step("(once) reads to one row at consecutive edges, the first dropped for overlap");
    reg_write(REG_DESC_COMMIT, 5);
    check_once_words(5);
    begin
      command_t commands[$];
      burst_item items[$];
      burst_item other = once_read(region_d, row_once);
      commands.push_back(other.cmd);
      items.push_back(other);
      for (int i = 0; i < 4; i++) begin
        burst_item item = once_read(region_c, row_once);
        commands.push_back(item.cmd);
        items.push_back((i % 2 == 1) ? item : null);
      end
      once_train(commands, items);
    end
    drain();
    check_once_words(5);
    reg_expect(REG_EVENTS, 2, 32'hFFFF_FFFF, "EVENTS after two reads dropped for overlap");
    reg_write(REG_EVENTS, 0);
    set_descriptor(5, '0);
  endtask

  task automatic once_commit_sweep();
    int first_offset = -3;
    int last_offset = 14;
    int fits[$];
    int index = 0;
    descriptor_t staged = one_shot(make_descriptor(ONCE_REGION, 0, row_once, 5, 4'hF, 16'hFFFF));
    begin_step("(once) commit of the same index before, in and after the cycle of the self-clear");
    commit_index = index;
    commit_old = staged;
    commit_new = staged;
    reg_write(REG_DESC_STAGE0, descriptor_word0(staged));
    reg_write(REG_DESC_STAGE1, descriptor_word1(staged));
    sweep_items.delete();
    sweep_trial.delete();
    sweep_sample.delete();
    sweep_enabled.delete();
    for (int offset = first_offset; offset <= last_offset; offset++)
      commit_trial(offset - first_offset, index, staged, offset, last_offset);
    drain();
    for (int offset = 0; offset <= 40; offset++) if (sweep_fits(offset)) fits.push_back(offset);
    $display("once: %0d commit trials, %0d reads, the commit at %0d core edges after the sampling cfg_clk edge fits them",
             sweep_sample.size(), sweep_items.size(), fits.size() == 1 ? fits[0] : -1);
    if (fits.size() == 0) fail("commit sweep: no commit cycle explains which reads used the one-shot up");
    foreach (fits[i]) begin
      if (fits[i] - 1 < first_offset || fits[i] + 1 > last_offset)
        fail($sformatf("commit sweep: a commit %0d edges after the sample is not surrounded by the swept reads", fits[i]));
    end
    if (fits.size() == 1) commit_delay = fits[0];
    check_once_words(index);
    set_descriptor(index, '0);
  endtask

  // With the commit cycle known from the sweep, a read's half A is placed in slot M one cycle before, in and one
  // cycle after that cycle. The commit waits a cycle for the half A in slot M, so that read finishes with the old
  // contents, and the read after it loses its match while its context moves into the slot.
  task automatic once_hold_back();
    descriptor_t old = make_descriptor(8'h77, 1, 0, 2, 4'hF, 16'hFFFF);
    descriptor_t fresh = make_descriptor(8'h77, 1, 0, 7, 4'hF, 16'hFFFF);
    int expected[3] = '{0, 0, 1};
    begin_step("(once) a commit waits while a read's half A is in slot M");
    if (commit_delay < 0) begin
      fail("commit hold-back: the commit sweep gave no commit cycle");
      return;
    end
    commit_index = 1;
    commit_old = old;
    commit_new = fresh;
    for (int place = -1; place <= 1; place++) begin
      int sample;
      burst_item item = once_read(8'h77, 18'($urandom));
      set_descriptor(1, old);
      reg_write(REG_DESC_STAGE0, descriptor_word0(fresh));
      reg_write(REG_DESC_STAGE1, descriptor_word1(fresh));
      align_request(12, sample);
      item.alternatives = 3;
      item.seen = 3'b111;
      item.ctx[1] = once_context(item.cmd, 1, 0);
      item.ctx[2] = once_context(item.cmd, 1, 1);
      planned_command[sample + commit_delay + place - rd_latency + 1] = item;
      repeat (12) @(posedge pins.cfg_clk);
      reg_write(REG_DESC_COMMIT, 1);
      while (!item.processed) tick();
      if (item.category != expected[place + 1])
        fail($sformatf("commit hold-back: read with half A in slot M %0d cycles from the commit took alternative %0d, expected %0d",
                       place, item.category, expected[place + 1]));
    end
    drain();
    check_once_words(1);
    set_descriptor(1, '0);
  endtask

  // Every descriptor is armed as a one-shot with its own device and one DQ, or all DQs but one, so that a bit of
  // one descriptor is not hidden behind another. A write and a dropped read to the region come first.
  task automatic once_every_index();
    for (int round = 0; round < 2; round++) begin
      descriptor_t armed = one_shot(make_descriptor(8'h31, 1, 0, 0, 4'hF, 16'hFFFF));
      command_t commands[$];
      burst_item items[$];
      begin_step($sformatf("(once) every descriptor as a one-shot, round %0d, after a write and a dropped read", round));
      reg_write(REG_DESC_STAGE0, descriptor_word0(armed));
      for (int n = 0; n < descriptors_built; n++) begin
        bit [3:0] single = 4'(1 << (n % 4));
        bit [15:0] beats = 16'h5555 << (n % 2);
        armed.device = 4'((n + 3 * round) % DEVICES);
        armed.dq_mask = round == 0 ? single : ~single;
        armed.beat_mask = round == 0 ? beats : ~beats;
        reg_write(REG_DESC_STAGE1, descriptor_word1(armed));
        reg_write(REG_DESC_COMMIT, n);
      end
      issue(write_item(8'h31, 18'($urandom), 11'($urandom), {random_data(), random_data()}));
      drain();
      begin
        burst_item other = once_read(8'h30, 18'($urandom));
        commands.push_back(other.cmd);
        items.push_back(other);
      end
      for (int i = 0; i < 4; i++) begin
        burst_item item = once_read(8'h31, 18'($urandom));
        commands.push_back(item.cmd);
        items.push_back((i % 2 == 1) ? item : null);
      end
      once_train(commands, items);
      drain();
      reg_expect(REG_EVENTS, 2, 32'hFFFF_FFFF, "EVENTS after two reads dropped for overlap");
      reg_write(REG_EVENTS, 0);
      for (int n = 0; n < descriptors_built; n++)
        reg_expect(REG_DESC_BASE + 12'(2*n), descriptor_word0(model.descriptors[n]), 32'hFFFF_FFFF,
                   $sformatf("DESC_%0d word 0 after its one-shot fired", n));
    end
  endtask

  // A one-shot with an empty dq_mask fires and corrupts nothing. Every descriptor takes every device in turn, so
  // a DQ select that is stuck on for one descriptor and device shows.
  task automatic once_empty_masks();
    begin_step("(once) one-shots with an empty dq_mask on every device fire and corrupt nothing");
    reg_write(REG_DESC_STAGE0, descriptor_word0(one_shot(make_descriptor(8'h32, 1, 0, 0, 4'h0, 16'hFFFF))));
    for (int round = 0; round < DEVICES; round++) begin
      for (int n = 0; n < descriptors_built; n++) begin
        reg_write(REG_DESC_STAGE1, descriptor_word1(make_descriptor(8'h32, 1, 0, (n + round) % DEVICES, 4'h0, 16'hFFFF)));
        reg_write(REG_DESC_COMMIT, n);
      end
      issue(once_read(8'h32, 18'($urandom)));
      issue(once_read(8'h32, 18'($urandom)));
    end
    drain();
    check_once_words(descriptors_built - 1);
  endtask

  task automatic once_reset();
    begin_step("(once) core reset in mid-traffic with a one-shot armed, and matching reads at the first edges after it");
    reg_write(REG_DESC_STAGE0, descriptor_word0(one_shot(make_descriptor(8'h31, 1, 0, 0, 4'hF, 16'hFFFF))));
    for (int n = 1; n < descriptors_built; n++) begin
      reg_write(REG_DESC_STAGE1, descriptor_word1(make_descriptor(8'h31, 1, 0, n, 4'(n), 16'(n))));
      reg_write(REG_DESC_COMMIT, n);
    end
    set_descriptor(0, one_shot(make_descriptor(8'h00, 1, 0, 1, 4'hF, 16'hFFFF)));
    set_descriptor(6, make_descriptor(region_b, 1, 0, 7, 4'hC, 16'hFF00));
    traffic_regions = '{region_a, region_b};
    traffic_rows = '{18'h00000};
    traffic_read_percent = 70;
    traffic_load = 60;
    wait_cycles(200);
    core_reset_in_traffic(10, 7'h50, 7'h60);
    wait_cycles(60);
    check_probes(7'h50, 7'h60);
    check_reset_values();
    reg_expect(REG_DESC_STAGE0, 0, 32'hFFFF_FFFF, "DESC_STAGE0 after core reset");
    reg_expect(REG_DESC_STAGE1, 0, 32'hFFFF_FFFF, "DESC_STAGE1 after core reset");
    for (int n = 0; n < descriptors_built; n++) begin
      reg_expect(REG_DESC_BASE + 12'(2*n), 0, 32'hFFFF_FFFF, $sformatf("DESC_%0d word 0 after core reset", n));
      reg_expect(REG_DESC_BASE + 12'(2*n + 1), 0, 32'hFFFF_FFFF, $sformatf("DESC_%0d word 1 after core reset", n));
    end
    reg_write(REG_EVENTS, 0);
    set_window(8'h00, 17'h0);
    train();

    begin_step("(once) after core reset a one-shot fires only once committed again");
    set_ctrl(1, 0, 1, 0);
    reg_write(REG_THRESHOLD, 0);
    issue(once_read(8'h00, 18'h1_0000));
    drain();
    set_descriptor(0, one_shot(make_descriptor(8'h00, 1, 0, 1, 4'hF, 16'hFFFF)));
    for (int i = 0; i < 3; i++) issue(once_read(8'h00, 18'h1_0000 + 18'(i)));
    drain();
    check_once_words(0);
  endtask

  // the descriptor of the interface examples: rank 1, bank group 2, bank 3, row 0x123, DQ 0 on beat 0
  localparam bit [7:0] CASE_REGION = 8'h2B;
  localparam bit [17:0] CASE_ROW = 18'h00123;
  localparam bit [31:0] ARMED_WORD0 = 32'h84AC_0123;
  localparam bit [31:0] FIRED_WORD0 = 32'h04AC_0123;

  function automatic descriptor_t case_descriptor(int device);
    return one_shot(make_descriptor(CASE_REGION, 0, CASE_ROW, device, 4'h1, 16'h0001));
  endfunction

  task automatic expect_word0(int index, bit [31:0] value, string what);
    reg_expect(REG_DESC_BASE + 12'(2*index), value, 32'hFFFF_FFFF, $sformatf("DESC_%0d word 0 %s", index, what));
  endtask

  task automatic once_staging();
    descriptor_t spent = case_descriptor(4);
    spent.enable = 0;
    begin_step("(once) DESC_STAGE0 reads once back as written, and the staging words stay for the next commit");
    reg_write(REG_DESC_STAGE0, ARMED_WORD0);
    reg_expect(REG_DESC_STAGE0, ARMED_WORD0, 32'hFFFF_FFFF, "DESC_STAGE0 with once set");
    reg_write(REG_DESC_STAGE0, 32'h80AC_0123);
    reg_expect(REG_DESC_STAGE0, 32'h80AC_0123, 32'hFFFF_FFFF, "DESC_STAGE0 with once clear");
    set_descriptor(0, case_descriptor(2));
    reg_write(REG_DESC_STAGE1, descriptor_word1(case_descriptor(3)));
    reg_write(REG_DESC_COMMIT, 1);
    expect_word0(1, ARMED_WORD0, "committed after a write of DESC_STAGE1 alone");
    issue(once_read(CASE_REGION, CASE_ROW));
    drain();
    expect_word0(0, FIRED_WORD0, "after the read that fired two one-shots");
    expect_word0(1, FIRED_WORD0, "after the read that fired two one-shots");
    check_once_words(1);

    begin_step("(once) a fired one-shot and one committed with enable clear read back alike and match nothing");
    set_descriptor(2, spent);
    expect_word0(2, FIRED_WORD0, "committed with once set and enable clear");
    expect_word0(0, FIRED_WORD0, "fired");
    issue(once_read(CASE_REGION, CASE_ROW));
    drain();
    for (int n = 0; n < 3; n++) set_descriptor(n, '0);
  endtask

  // the register read and the commit must both finish before half A of the fired read reaches slot M
  task automatic once_in_flight();
    burst_item fired;
    bit [31:0] word;
    int sample;
    begin_step("(once) the fired read is corrupted and reported though DESC_n word 0 reads enable 0 before its slot");
    set_descriptor(0, case_descriptor(2));
    fired = once_read(CASE_REGION, CASE_ROW);
    align_request(0, sample);
    planned_command[sample - 2] = fired;
    reg_read(REG_DESC_BASE, word);
    $display("once: DESC_0 word 0 read back %0d cycles before the fired read's half A reached slot M", fired.word + frame - 1 - cycle);
    if (cycle >= fired.word + frame - 1) fail("bench: DESC_0 word 0 was read after half A of the fired read reached slot M");
    if (word != FIRED_WORD0)
      fail($sformatf("DESC_0 word 0 read while the fired read is in flight: expected %h got %h", FIRED_WORD0, word));
    drain();
    expect_word0(0, FIRED_WORD0, "after the fired burst");

    begin_step("(once) a commit of the same index before half A of the fired read starts strips that read");
    set_descriptor(0, case_descriptor(2));
    fired = once_read(CASE_REGION, CASE_ROW);
    fired.alternatives = 2;
    fired.seen = 3'b010;
    fired.ctx[1] = once_context(fired.cmd, 0, 0);
    commit_index = 0;
    commit_old = case_descriptor(2);
    commit_new = case_descriptor(2);
    align_request(0, sample);
    planned_command[sample - 2] = fired;
    reg_write(REG_DESC_COMMIT, 0);
    $display("once: commit acknowledged %0d cycles before the fired read's half A reached slot M", fired.word + frame - 1 - cycle);
    if (cycle >= fired.word + frame - 1) fail("bench: the commit was acknowledged after half A of the fired read reached slot M");
    expect_word0(0, ARMED_WORD0, "armed again while the read that fired it is in flight");
    drain();
    issue(once_read(CASE_REGION, CASE_ROW));
    drain();
    expect_word0(0, FIRED_WORD0, "after a read taken after the second commit");
    set_descriptor(0, '0);
  endtask

  // Reads to row 0x00C every second edge put a half A in slot M every other cycle. The train is placed so that the
  // commit is held back in two of the four trials, and a read to the old row 0x00A, which fires the old one-shot, is
  // taken one or three edges before the edge at which the commit loads. The new contents must load with enable as
  // written in every trial.
  task automatic once_held_commit();
    descriptor_t old = one_shot(make_descriptor(8'h4D, 0, 18'h0000A, 6, 4'hF, 16'hFFFF));
    descriptor_t fresh = one_shot(make_descriptor(8'h4D, 0, 18'h0000B, 6, 4'hF, 16'hFFFF));
    string kinds = "";
    begin_step("(once) a commit held back by a half A in slot M loads enable with the other fields");
    if (commit_delay < 0) begin
      fail("held commit: the commit sweep gave no commit cycle");
      return;
    end
    commit_index = 4;
    commit_old = old;
    commit_new = fresh;
    for (int offset = -2; offset <= 1; offset++) begin
      int sample;
      int parity = (offset + rd_latency) & 1;
      burst_item items[$];
      set_descriptor(4, old);
      reg_write(REG_DESC_STAGE0, descriptor_word0(fresh));
      align_request(12, sample);
      for (int edge_at = sample + commit_delay - rd_latency - 8 + parity; edge_at <= sample + commit_delay + 8; edge_at += 2) begin
        burst_item item = once_read(8'h4D, edge_at == sample + commit_delay + offset ? 18'h0000A : 18'h0000C);
        if (edge_at == sample + commit_delay + offset) begin
          item.alternatives = 2;
          item.seen = 3'b010;
          item.ctx[1] = once_context(item.cmd, 4, 0);
        end
        planned_command[edge_at] = item;
        items.push_back(item);
      end
      repeat (12) @(posedge pins.cfg_clk);
      reg_write(REG_DESC_COMMIT, 4);
      while (!items[items.size() - 1].processed) tick();
      check_once_words(4);
      kinds = {kinds, $sformatf(" %s%0d", parity ? "held" : "free", offset)};
    end
    drain();
    issue(once_read(8'h4D, 18'h0000B));
    drain();
    check_once_words(4);
    $display("once: held commit trials (commit held back or free, old row read at offset from the commit cycle):%s", kinds);
    set_descriptor(4, '0);
  endtask

  // The first read of a trial is taken at a chosen offset from the core edge that samples the commit request, the
  // second after cfg_ack and the first. Exactly one of the two fires the new one-shot.
  task automatic once_commit_window();
    int offsets[$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 14, 20};
    string kinds = "";
    int last_stripped = -1000;
    int first_new = 1000;
    int after_ack = 0;
    descriptor_t old = case_descriptor(2);
    descriptor_t fresh = case_descriptor(5);
    begin_step("(once) a read taken while a DESC_COMMIT of its one-shot is open, from the request to past cfg_ack");
    commit_index = 0;
    commit_old = old;
    commit_new = fresh;
    reg_write(REG_DESC_STAGE0, descriptor_word0(old));
    for (int t = 0; t < offsets.size(); t++) begin
      int sample;
      int ack_edge;
      burst_item early = once_read(CASE_REGION, CASE_ROW);
      burst_item late = once_read(CASE_REGION, CASE_ROW);
      reg_write(REG_DESC_STAGE1, descriptor_word1(old));
      reg_write(REG_DESC_COMMIT, 0);
      reg_write(REG_DESC_STAGE1, descriptor_word1(fresh));
      align_request(0, sample);
      early.alternatives = 3;
      early.seen = 3'b110;
      early.ctx[1] = once_context(early.cmd, 0, 0);
      early.ctx[2] = once_context(early.cmd, 0, 1);
      late.alternatives = 3;
      late.seen = 3'b110;
      late.ctx[1] = once_context(late.cmd, 0, 0);
      late.ctx[2] = once_context(late.cmd, 0, 1);
      planned_command[sample + offsets[t]] = early;
      reg_write(REG_DESC_COMMIT, 0);
      ack_edge = cycle;
      while (!early.issued) tick();
      issue(late);
      while (!late.processed) tick();
      kinds = {kinds, early.category == 2 ? "N" : "S"};
      if (early.category == late.category)
        fail($sformatf("commit window: reads %0d edges after the sample and after cfg_ack both %s", offsets[t],
                       early.category == 2 ? "used the new one-shot" : "went without it"));
      if (early.category == 2 && offsets[t] < first_new) first_new = offsets[t];
      if (early.category == 1 && offsets[t] > last_stripped) last_stripped = offsets[t];
      if (early.command_edge > ack_edge) begin
        after_ack++;
        if (early.category != 2) fail($sformatf("commit window: a read taken after cfg_ack went without the new one-shot"));
      end
      check_once_words(0);
      if (t == offsets.size() - 1 && after_ack == 0 && offsets[t] <= ack_edge - sample) offsets.push_back(ack_edge - sample + 2);
    end
    drain();
    $display("once: commit window, reads %s at offsets 0 to 10, 14, 20 and %0d, %0d after cfg_ack", kinds, offsets[offsets.size() - 1],
             after_ack);
    if (last_stripped > first_new) fail("commit window: a read stripped by the commit was taken after one matched against the new contents");
    if (last_stripped < 0 || first_new == 1000 || after_ack == 0) fail("bench: the commit window sweep missed one side of the commit");
    if (commit_delay >= 0 && last_stripped != commit_delay)
      fail($sformatf("commit window: the last read stripped by the commit was taken %0d edges after the sample, expected %0d (the edge before the commit edge)",
                     last_stripped, commit_delay));
    set_descriptor(0, '0);
  endtask

  // The search starts with the second read taken at the edge that first samples the request, which cannot yet see
  // the write, so the first read always keeps its latency and lane words. The offset at which no read collides puts
  // the write between the two reads.
  task automatic once_latency_step();
    int trained = rd_latency;
    int found = -1000;
    begin_step("(once) a read dropped for overlap leaves the one-shot to the kept read that follows");
    set_descriptor(0, case_descriptor(2));
    begin
      command_t commands[$];
      burst_item items[$];
      burst_item other = once_read(8'h30, CASE_ROW);
      burst_item dropped = once_read(CASE_REGION, CASE_ROW);
      burst_item kept = once_read(CASE_REGION, CASE_ROW);
      commands = '{other.cmd, dropped.cmd, kept.cmd};
      items.push_back(other);
      items.push_back(null);
      items.push_back(kept);
      once_train(commands, items);
    end
    drain();
    reg_expect(REG_EVENTS, 1, 32'hFFFF_FFFF, "EVENTS after one read dropped for overlap");
    reg_write(REG_EVENTS, 0);
    expect_word0(0, FIRED_WORD0, "after the kept read");

    begin_step("(once) RD_LATENCY raised between reads to one row at consecutive edges keeps both, and only the first fires");
    for (int offset = -1; offset <= 12 && found < -999; offset++) begin
      int sample;
      bit [31:0] events;
      burst_item first = once_read(CASE_REGION, CASE_ROW);
      command_t second = once_read(CASE_REGION, CASE_ROW).cmd;
      reg_write(REG_DESC_COMMIT, 0);
      align_request(2, sample);
      planned_command[sample + offset] = first;
      fork
        begin
          while (cycle < sample + offset) tick();
          raw_commands.push_back(second);
        end
      join_none
      repeat (2) @(posedge pins.cfg_clk);
      reg_write(REG_RD_LATENCY, trained + 1);
      wait_cycles(trained + 12);
      reg_read(REG_EVENTS, events);
      reg_write(REG_RD_LATENCY, trained);
      reg_write(REG_EVENTS, 0);
      drain();
      if (events == 0) found = offset;
      else if (events != 1) fail($sformatf("RD_LATENCY raised: EVENTS %h after two reads", events));
      expect_word0(0, FIRED_WORD0, "after the first of two reads");
    end
    $display("once: RD_LATENCY raised between the reads at %0d edges after the sample", found + 1);
    if (found < -999) fail("RD_LATENCY raised: no offset kept both reads");
    set_descriptor(0, '0);
  endtask

  // With RD_LATENCY 63 and a read every second edge the read queue holds the most that the ports allow. Injection
  // and read records are off, so the reads need no data, and only DESC_0 shows the one-shot.
  task automatic once_full_queue();
    int trained = rd_latency;
    command_t nop = make_command(4'h0, 8'h05, 18'h00000, 11'h000, 15'h0000);
    begin_step("(once) at the deepest read queue a read to an armed one-shot is kept and fires it");
    set_descriptor(0, case_descriptor(2));
    set_ctrl(0, 0, 0, 0);
    reg_write(REG_RD_LATENCY, 63);
    for (int i = 0; i < 34; i++) begin
      raw_commands.push_back(make_command(OP_READ, 8'h05, 18'h00000, 11'(16 * i), 15'(i)));
      raw_commands.push_back(nop);
    end
    raw_commands.push_back(make_command(OP_READ, CASE_REGION, CASE_ROW, 11'h000, 15'h0100));
    while (raw_commands.size() > 0) tick();
    wait_cycles(72);
    reg_expect(REG_EVENTS, 0, 32'hFFFF_FFFF, "EVENTS after a read every second edge at RD_LATENCY 63");
    expect_word0(0, FIRED_WORD0, "after a read at the deepest queue");
    reg_write(REG_RD_LATENCY, trained);
    wait_cycles(trained + 4);
    set_ctrl(1, 0, 1, 0);
    set_descriptor(0, '0);
  endtask

  // The request is presented and cfg_rst_n asserted at the given time from the cfg_clk edge that would start the
  // transfer, then withdrawn during the reset, so the transfer is never acknowledged.
  task automatic commit_cut_by_cfg_reset(int index, realtime reset_at);
    while (cfg_busy) @(posedge pins.cfg_clk);
    cfg_busy = 1;
    @(posedge pins.cfg_clk);
    #(cfg_drive);
    pins.cfg_req = 1;
    pins.cfg_write = 1;
    pins.cfg_addr = REG_DESC_COMMIT;
    pins.cfg_wdata = index;
    #(cfg_period - cfg_drive + reset_at);
    pins.cfg_rst_n = 0;
    @(posedge pins.cfg_clk);
    #(cfg_drive);
    pins.cfg_req = 0;
    pins.cfg_wdata = $urandom;
    repeat (2) @(posedge pins.cfg_clk);
    #(cfg_drive);
    pins.cfg_rst_n = 1;
    cfg_busy = 0;
  endtask

  task automatic once_cfg_reset();
    realtime cuts[3] = '{-1.0, 0.5, 1.5 * cfg_period};
    descriptor_t spent = case_descriptor(2);
    string outcomes = "";
    spent.enable = 0;
    begin_step("(once) cfg_rst_n asserted while a DESC_COMMIT of a one-shot is open");
    foreach (cuts[i]) begin
      bit [31:0] word;
      set_descriptor(0, spent);
      reg_write(REG_DESC_STAGE0, ARMED_WORD0);
      commit_cut_by_cfg_reset(0, cuts[i]);
      reg_read(REG_DESC_BASE, word);
      if (word == ARMED_WORD0) model.descriptors[0].enable = 1;
      else if (word != FIRED_WORD0) fail($sformatf("DESC_0 word 0 after a commit cut by cfg reset: %h", word));
      if (cuts[i] < 0 && word != FIRED_WORD0) fail("a DESC_COMMIT presented while cfg_rst_n was asserted took effect");
      outcomes = {outcomes, word == ARMED_WORD0 ? "armed " : "unchanged "};
      issue(once_read(CASE_REGION, CASE_ROW));
      drain();
      expect_word0(0, FIRED_WORD0, "after a read following the cut commit");
    end
    $display("once: commits cut by cfg reset at -1 ns, 0.5 ns and 1.5 cfg_clk cycles left the descriptor %s", outcomes);
    set_descriptor(0, '0);
  endtask

  // Core reset held low for two cycles, the least allowed. Descriptors 0 to 4 have fired, 5 to 9 are armed and a
  // commit is open across the reset. The second reset has a DESC_STAGE0 write in the first cfg_clk cycle after it.
  task automatic once_short_reset();
    descriptor_t other = case_descriptor(2);
    other.row = CASE_ROW + 1;
    begin_step("(once) core reset held two cycles with one-shots fired and armed, reads queued and a commit open across it");
    set_descriptor(0, case_descriptor(2));
    for (int n = 1; n < descriptors_built; n++) begin
      if (n == descriptors_built / 2) reg_write(REG_DESC_STAGE0, descriptor_word0(other));
      reg_write(REG_DESC_COMMIT, n);
    end
    for (int i = 0; i < 3; i++) issue(once_read(CASE_REGION, CASE_ROW));
    wait_cycles(4);
    expect_word0(0, FIRED_WORD0, "before core reset");
    expect_word0(descriptors_built - 1, descriptor_word0(other), "before core reset");
    issue(once_read(CASE_REGION, CASE_ROW + 1));
    issue(once_read(CASE_REGION, CASE_ROW));
    fork
      reg_write(REG_DESC_COMMIT, descriptors_built - 1);
      begin
        wait_cycles(8);
        core_reset(2, 0.35 * period);
      end
    join
    reg_expect(REG_DESC_STAGE0, 0, 32'hFFFF_FFFF, "DESC_STAGE0 after core reset");
    reg_expect(REG_DESC_STAGE1, 0, 32'hFFFF_FFFF, "DESC_STAGE1 after core reset");
    for (int n = 0; n < descriptors_built; n++) begin
      reg_expect(REG_DESC_BASE + 12'(2*n), 0, 32'hFFFF_FFFF, $sformatf("DESC_%0d word 0 after core reset", n));
      reg_expect(REG_DESC_BASE + 12'(2*n + 1), 0, 32'hFFFF_FFFF, $sformatf("DESC_%0d word 1 after core reset", n));
    end

    begin_step("(once) DESC_STAGE0 written in the first cfg_clk cycle after a two-cycle core reset, then committed and fired");
    fork
      begin
        while (pins.core_rst_n) @(pins.core_rst_n);
        while (!pins.core_rst_n) @(pins.core_rst_n);
        reg_write(REG_DESC_STAGE0, ARMED_WORD0);
      end
      core_reset(2, 0.35 * period);
    join
    reg_expect(REG_DESC_STAGE0, ARMED_WORD0, 32'hFFFF_FFFF, "DESC_STAGE0 written in the first cycle after core reset");
    reg_write(REG_DESC_STAGE1, descriptor_word1(case_descriptor(2)));
    reg_write(REG_DESC_COMMIT, 0);
    expect_word0(0, ARMED_WORD0, "committed after core reset");
    train();
    set_ctrl(1, 0, 1, 0);
    reg_write(REG_THRESHOLD, 0);
    for (int i = 0; i < 2; i++) issue(once_read(CASE_REGION, CASE_ROW));
    drain();
    expect_word0(0, FIRED_WORD0, "after two reads");
  endtask

  // +once=NAME runs one part alone
  task automatic run_once();
    string part = "all";
    void'($value$plusargs("once=%s", part));
    read_delay = 52;
    write_delay = 49;
    start_block();
    set_ctrl(1, 0, 1, 0);
    reg_write(REG_THRESHOLD, 0);
    if (part == "all" || part == "readback") once_readback();
    if (part == "all" || part == "staging") once_staging();
    if (part == "all" || part == "single") once_single();
    if (part == "all" || part == "flight") once_in_flight();
    if (part == "all" || part == "plain") once_with_plain();
    if (part == "all" || part == "consecutive") once_consecutive();
    if (part == "all" || part == "latency") once_latency_step();
    if (part == "all" || part == "queue") once_full_queue();
    if (part == "all" || part == "every") once_every_index();
    if (part == "all" || part == "empty") once_empty_masks();
    if (part == "all" || part == "commit") once_commit_sweep();
    if (part == "all" || part == "commit") once_hold_back();
    if (part == "held" && commit_delay < 0) once_commit_sweep();
    if (part == "all" || part == "held") once_held_commit();
    if (part == "all" || part == "window") once_commit_window();
    if (part == "all" || part == "cfg_reset") once_cfg_reset();
    if (part == "all" || part == "reset") once_reset();
    if (part == "all" || part == "short_reset") once_short_reset();
    if (!(part inside {"all", "readback", "staging", "single", "flight", "plain", "consecutive", "latency", "queue", "every",
                       "empty", "commit", "held", "window", "cfg_reset", "reset", "short_reset"}))
      fail($sformatf("unknown part %s of the run once", part));
  endtask

  // register bridge across a core reset

  realtime cfg_edge_at = 0.0;
  int acks_seen = 0;

  // core reset asserted at an absolute time, with the bench state cleared as core_reset does
  task automatic core_reset_pulse(realtime at, realtime width);
    #(at - $realtime);
    enter_core_reset();
    #(width);
    leave_core_reset();
  endtask

  task automatic await_ack(string what, output bit [31:0] rdata);
    int waited = 0;
    do begin
      @(negedge pins.cfg_clk);
      waited++;
      if (waited > cfg_timeout) begin
        fail($sformatf("%s: no cfg_ack after %0d cfg_clk cycles", what, waited));
        break;
      end
    end while (!pins.cfg_ack);
    rdata = pins.cfg_rdata;
  endtask

  // A transfer and a read behind it. A holding host keeps the request for the cycle after the cfg_ack cycle and
  // then presents the read at once, the other lowers cfg_req for that cycle.
  task automatic bridge_host(bit hold, bit write, bit [11:0] addr, bit [31:0] wdata, bit [11:0] next_addr,
                             output bit [31:0] rdata, output bit [31:0] next_rdata, output realtime ack_at);
    cfg_busy = 1;
    pins.cfg_req = 1;
    pins.cfg_write = write;
    pins.cfg_addr = addr;
    pins.cfg_wdata = wdata;
    await_ack($sformatf("register %s of %h", write ? "write" : "read", addr), rdata);
    ack_at = cfg_edge_at;
    @(posedge pins.cfg_clk);
    #(cfg_drive);
    if (!hold) begin
      pins.cfg_req = 0;
      pins.cfg_write = 1'($urandom);
      pins.cfg_addr = 12'($urandom);
      pins.cfg_wdata = $urandom;
    end
    @(posedge pins.cfg_clk);
    #(cfg_drive);
    pins.cfg_req = 1;
    pins.cfg_write = 0;
    pins.cfg_addr = next_addr;
    pins.cfg_wdata = $urandom;
    await_ack($sformatf("register read of %h after the transfer", next_addr), next_rdata);
    @(posedge pins.cfg_clk);
    #(cfg_drive);
    pins.cfg_req = 0;
    pins.cfg_write = 1'($urandom);
    pins.cfg_addr = 12'($urandom);
    pins.cfg_wdata = $urandom;
    cfg_busy = 0;
  endtask

  // The request goes up just after the second cfg_clk edge from now. $realtime is copied first, because Verilator
  // takes 2 * $realtime in whole time units.
  task automatic request_time(output realtime raise);
    realtime first_edge;
    @(posedge pins.cfg_clk);
    first_edge = $realtime;
    @(posedge pins.cfg_clk);
    raise = $realtime;
    raise = 2 * raise - first_edge + cfg_drive;
  endtask

  typedef struct {
    bit write;
    bit hold;
    realtime at;
    realtime width;
  } bridge_case_t;

  bridge_case_t bridge_cases[$];
  int bridge_redone = 0;
  int bridge_kept = 0;
  int bridge_edge_cases = 0;

  function automatic void add_bridge_case(bit write, bit hold, realtime at, realtime width);
    bridge_case_t one;
    one.write = write;
    one.hold = hold;
    one.at = at;
    one.width = width;
    bridge_cases.push_back(one);
  endfunction

  // With at 0 the reset falls as the request is raised, 1 ns after a cfg_clk edge, and negative values fall before.
  // A write of SPARE is read back, a read is of CTRL set to 0xF beforehand, and each is followed by a read of ID.
  task automatic bridge_case(bridge_case_t one);
    bit [31:0] data = 32'hD;
    bit [31:0] value;
    bit [31:0] id;
    bit [31:0] after = 0;
    realtime raise;
    realtime ack_at;
    realtime ack_from_raise;
    int acks;
    int transfers;
    bit redone;
    bit kept;
    string host;
    string access;
    string got;
    string what;

    if (!one.write) reg_write(REG_CTRL, 32'hF);
    acks = acks_seen;
    request_time(raise);
    fork
      core_reset_pulse(raise + one.at, one.width);
      begin
        #(raise - $realtime);
        bridge_host(one.hold, one.write, one.write ? REG_SPARE : REG_CTRL, data, REG_ID, value, id, ack_at);
      end
    join
    if (one.write) reg_read(REG_SPARE, after);
    transfers = one.write ? 3 : 2;
    ack_from_raise = ack_at - raise;

    host = "holding";
    if (!one.hold) host = "prompt";
    access = "CTRL read";
    got = $sformatf("read returned %h", value);
    if (one.write) begin
      access = "SPARE written 0xD";
      got = $sformatf("SPARE reads %h", after);
    end
    what = $sformatf("%s host, %s, core reset %.2f ns after the request for %.1f ns, cfg_ack %.2f ns after it", host, access,
                     one.at, one.width, ack_from_raise);
    redone = one.write ? (after == data) : (value == 0);
    kept = one.write ? (after == 0) : (value == 32'hF);
    if (id != ID_VALUE) fail($sformatf("%s: the read of ID behind it returned %h", what, id));
    if (acks_seen - acks != transfers) fail($sformatf("%s: %0d cfg_ack pulses for %0d transfers", what, acks_seen - acks, transfers));
    if (one.at < ack_from_raise - 0.1) begin
      if (!redone) fail($sformatf("%s: %s, expected the transfer carried out after the reset", what, got));
    end else if (one.at > ack_from_raise + 0.1) begin
      if (!kept) fail($sformatf("%s: %s, expected the transfer done before the reset", what, got));
    end else begin
      bridge_edge_cases++;
      if (!redone && !kept) fail($sformatf("%s: %s, neither carried out again after the reset nor done before it", what, got));
      else if (redone) $display("bridge: %s: reset at the cfg_ack edge, transfer carried out again", what);
      else $display("bridge: %s: reset at the cfg_ack edge, transfer done before it", what);
    end
    if (redone) bridge_redone++;
    else if (kept) bridge_kept++;
  endtask

  task automatic run_bridge_reset();
    realtime nominal;
    bit [31:0] value;
    bit [31:0] id;
    realtime ack_at;
    realtime raise;
    realtime fine_end;
    realtime spans[6] = '{-0.3, -0.15, -0.05, 0.05, 0.15, 0.3};

    core_reset(12, 0.4 * period);
    @(posedge pins.cfg_clk);
    #(cfg_drive);
    pins.cfg_rst_n = 1;
    wait_cycles(4);
    port_checks = 1;
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");

    begin_step("bridge: transfer and read of ID without a reset, holding host");
    request_time(raise);
    #(raise - $realtime);
    bridge_host(1, 1, REG_SPARE, 32'h6, REG_ID, value, id, ack_at);
    nominal = ack_at - raise;
    if (id != ID_VALUE) fail($sformatf("read of ID behind a held request returned %h", id));
    reg_expect(REG_SPARE, 32'h6, 32'hFFFF_FFFF, "SPARE written with the request held");
    $display("bridge: cfg_ack %.2f ns after the request without a reset", nominal);

    // Reset times in ns from the request, finest where the core carries the transfer out. Two cycles of core_clk
    // is the shortest reset allowed, so no pulse is shorter.
    fine_end = (nominal + 2.0 > 42.0) ? nominal + 2.0 : 42.0;
    for (int write = 1; write >= 0; write--) begin
      for (int i = 0; i < 8; i++) add_bridge_case(write, 1, -6.0 + 3.0 * i, 3.2);
      for (int i = 0; 18.0 + 0.5 * i <= fine_end; i++) add_bridge_case(write, 1, 18.0 + 0.5 * i, 3.2);
      for (int i = 0; i < 3; i++) add_bridge_case(write, 1, fine_end + 2.0 + 3.0 * i, 3.2);
      for (int i = 0; 18.25 + 1.5 * i <= fine_end; i++) add_bridge_case(write, 1, 18.25 + 1.5 * i, 2.0);
      for (int i = 0; 18.75 + 1.5 * i <= fine_end; i++) add_bridge_case(write, 1, 18.75 + 1.5 * i, 10.0);
      for (int i = 0; i < 3; i++) add_bridge_case(write, 1, -4.0 + 9.0 * i, 2.0);
      for (int i = 0; i < 3; i++) add_bridge_case(write, 1, -5.0 + 9.0 * i, 10.0);
      foreach (spans[i]) add_bridge_case(write, 1, nominal + spans[i], 3.2);
    end
    for (int i = 0; 20.3 + 1.0 * i <= fine_end; i++) add_bridge_case(1, 0, 20.3 + 1.0 * i, 3.2);

    begin_step($sformatf("bridge: core reset swept across %0d transfers", bridge_cases.size()));
    foreach (bridge_cases[i]) bridge_case(bridge_cases[i]);
    $display("bridge: %0d cases, %0d carried out after the reset, %0d done before it, %0d with the reset at the cfg_ack edge",
             bridge_cases.size(), bridge_redone, bridge_kept, bridge_edge_cases);
    if (bridge_redone == 0 || bridge_kept == 0) fail("bridge: the sweep did not reach both sides of the cfg_ack edge");
  endtask

  // writes displaced by a read

  localparam bit [7:0] SHIFT_REGION = 8'h11;
  localparam bit [17:0] SHIFT_ROW = 18'h00040;
  line_t shift_lines[16];

  function automatic burst_item shift_write(int line, bit [14:0] tag);
    burst_item item = write_item(SHIFT_REGION, SHIFT_ROW, 11'(16 * line), shift_lines[line]);
    item.cmd.tag = tag;
    return item;
  endfunction

  // the lane word of a burst follows from the latency in force when its command is taken
  task automatic place_command(burst_item item, int command_at, int latency);
    if (item.read) read_delay = latency - frame;
    else write_delay = latency - frame;
    accept_command(item, command_at);
    do tick(); while (cycle < command_at - 1);
    if (cycle != command_at - 1) fail($sformatf("bench: command for edge %0d presented after edge %0d", command_at, cycle));
    raw_commands.push_back(item.cmd);
  endtask

  function automatic void check_write_record(burst_item item, int write_class);
    int found = 0;
    foreach (received_log[k]) begin
      record_t rec = received_log[k];
      if (rec[63:62] != 2'b10 || rec[61:47] != item.cmd.tag) continue;
      found++;
      if (write_class >= 0 && (rec[46:39] != region_of(item.cmd) || rec[35:28] != line_of(item.cmd) || rec[37:36] != write_class))
        fail($sformatf("write tag %h: record %s, expected region %h line %h class %0d", item.cmd.tag, record_text(rec),
                       region_of(item.cmd), line_of(item.cmd), write_class));
    end
    if (write_class < 0 && found != 0)
      fail($sformatf("write tag %h to line %h: %0d write records, expected none", item.cmd.tag, line_of(item.cmd), found));
    if (write_class >= 0 && found != 1)
      fail($sformatf("write tag %h to line %h: %0d write records, expected one of class %0d", item.cmd.tag, line_of(item.cmd),
                     found, write_class));
  endfunction

  // Write W1 at edge E and read R at E + 1 meet in the slot of W1, so R displaces W1. WR_LATENCY then falls to 4, and
  // write W2 is taken so that its slot is distance cycles before that of W1. With pair set, write W1b is taken at
  // E + 2 and R at E + 3 with RD_LATENCY 61, so R displaces both writes, and W3 is taken to overlap the slot of W1b.
  task automatic displaced_case(int number, int distance, bit pair);
    bit [14:0] tag = 15'h1000 + 15'(16 * number);
    int start;
    int read_latency = pair ? 61 : 63;
    burst_item first = shift_write(1, tag);
    burst_item second = null;
    burst_item read = read_item(SHIFT_REGION, SHIFT_ROW | 18'h1, 11'(16 * number), {random_data(), random_data()});
    burst_item early = shift_write(2, tag + 15'd2);
    burst_item late = null;
    burst_item plain = shift_write(3, tag + 15'd4);
    burst_item spared = write_item(SHIFT_REGION, SHIFT_ROW, 11'h010, change_device(shift_lines[1], 0));
    int expected_collisions = (distance == 0) ? 2 : 1;

    if (pair) begin_step($sformatf("displaced: W2 %0d cycles before the slot of W1, both dropped with W1b by one read", distance));
    else begin_step($sformatf("displaced: W2 %0d cycles before the slot of W1 dropped by a read", distance));
    read.cmd.tag = tag + 15'd1;
    spared.cmd.tag = tag + 15'd5;
    first.dropped = 1;
    if (distance == 0) early.dropped = 1;
    if (read_latency != rd_latency) reg_write(REG_RD_LATENCY, read_latency);
    tick();
    start = cycle + 4;

    place_command(first, start, 63);
    if (pair) begin
      second = shift_write(4, tag + 15'd6);
      second.dropped = 1;
      late = shift_write(5, tag + 15'd3);
      place_command(second, start + 2, 63);
      place_command(read, start + 3, read_latency);
    end else begin
      place_command(read, start + 1, read_latency);
    end
    tick();
    reg_write(REG_WR_LATENCY, 4);
    if (cycle >= start + 63 - distance - 4 - 1)
      fail($sformatf("bench: WR_LATENCY written at edge %0d, after W2 should be taken", cycle));
    place_command(early, start + 63 - distance - 4, 4);
    if (pair) place_command(late, start + 66 - 4, 4);
    tick();

    reg_write(REG_WR_LATENCY, 63);
    write_delay = 63 - frame;
    if (read_latency != 63) reg_write(REG_RD_LATENCY, 63);
    read_delay = 63 - frame;
    issue(plain);
    issue(spared);
    drain();
    if (distance == 0) check_write_record(early, -1);
    else check_write_record(early, WRITE_SCRUB);
    if (pair) check_write_record(late, WRITE_SCRUB);
    check_write_record(plain, WRITE_SCRUB);
    check_write_record(spared, WRITE_SPARING);
    check_write_record(first, -1);
    if (pair) check_write_record(second, -1);
    reg_expect(REG_EVENTS, expected_collisions, 32'hFFFF_FFFF, "EVENTS.collisions");
    reg_write(REG_EVENTS, 0);
  endtask

  // Read R is taken at edge E with RD_LATENCY 63 and write W at E + 61 - write_latency, so the second slot of W is the
  // cycle before the first slot of R. They meet without overlapping, so both are kept.
  task automatic adjacent_case(int number, int write_latency);
    bit [14:0] tag = 15'h1000 + 15'(16 * number);
    int start;
    burst_item read = read_item(SHIFT_REGION, SHIFT_ROW | 18'h1, 11'(16 * number), {random_data(), random_data()});
    burst_item write = shift_write(number, tag);

    begin_step($sformatf("displaced: W with WR_LATENCY %0d ends just before the slot of R, both kept", write_latency));
    read.cmd.tag = tag + 15'd1;
    reg_write(REG_WR_LATENCY, write_latency);
    tick();
    start = cycle + 4;

    place_command(read, start, 63);
    place_command(write, start + 61 - write_latency, write_latency);
    tick();
    drain();

    reg_write(REG_WR_LATENCY, 63);
    write_delay = 63 - frame;
    check_write_record(write, WRITE_SCRUB);
    reg_expect(REG_EVENTS, 0, 32'hFFFF_FFFF, "EVENTS.collisions");
    reg_write(REG_EVENTS, 0);
  endtask

  // Write W is taken at edge E with WR_LATENCY 63 and kept. WR_LATENCY then falls to lowered while W waits, so the start
  // of W passes the place where new writes land, and W must still leave with its own entry. W2 follows W directly.
  task automatic lowered_case(int number, int lowered);
    bit [14:0] tag = 15'h1000 + 15'(16 * number);
    int start;
    burst_item first = shift_write(number, tag);
    burst_item second = shift_write(number + 1, tag + 15'd2);

    begin_step($sformatf("displaced: W kept after WR_LATENCY falls from 63 to %0d before its slot, then W2 after it", lowered));
    tick();
    start = cycle + 4;

    place_command(first, start, 63);
    tick();
    reg_write(REG_WR_LATENCY, lowered);
    if (cycle >= start + 62 - lowered)
      fail($sformatf("bench: WR_LATENCY written at edge %0d, after the start of W passed the write place", cycle));
    place_command(second, start + 65 - lowered, lowered);
    tick();
    drain();

    reg_write(REG_WR_LATENCY, 63);
    write_delay = 63 - frame;
    check_write_record(first, WRITE_SCRUB);
    check_write_record(second, WRITE_SCRUB);
    reg_expect(REG_EVENTS, 0, 32'hFFFF_FFFF, "EVENTS.collisions");
    reg_write(REG_EVENTS, 0);
  endtask

  task automatic run_displaced();
    start_block();
    reg_write(REG_THRESHOLD, 0);
    set_ctrl(0, 1, 0, 1);
    set_window(SHIFT_REGION, SHIFT_ROW[17:1]);
    reg_write(REG_RD_LATENCY, 63);
    reg_write(REG_WR_LATENCY, 63);
    read_delay = 63 - frame;
    write_delay = 63 - frame;

    begin_step("displaced: lines 0 to 15 of row 0x40 filled by clean reads");
    foreach (shift_lines[line]) begin
      shift_lines[line] = {random_data(), random_data()};
      issue(read_item(SHIFT_REGION, SHIFT_ROW, 11'(16 * line), shift_lines[line]));
    end
    drain();
    reg_write(REG_EVENTS, 0);

    for (int distance = 1; distance <= 4; distance++) displaced_case(distance, distance, 0);
    displaced_case(5, 0, 0);
    displaced_case(6, 2, 1);
    displaced_case(7, 1, 1);

    adjacent_case(8, 60);
    adjacent_case(9, 59);
    lowered_case(10, 4);
    lowered_case(12, 5);
  endtask

endclass

module cse_tb;

  timeunit 1ns;
  timeprecision 1ps;

  cse_pins pins();

  cse dut (
    .core_clk   (pins.core_clk),
    .core_rst_n (pins.core_rst_n),
    .rx_clk0    (pins.rx_clk0),
    .rx_data0   (pins.rx_data0),
    .rx_clk1    (pins.rx_clk1),
    .rx_data1   (pins.rx_data1),
    .tx_clk0    (pins.tx_clk0),
    .tx_data0   (pins.tx_data0),
    .tx_clk1    (pins.tx_clk1),
    .tx_data1   (pins.tx_data1),
    .cmd_valid  (pins.cmd_valid),
    .cmd_data   (pins.cmd_data),
    .rec_valid  (pins.rec_valid),
    .rec_data   (pins.rec_data),
    .rec_ready  (pins.rec_ready),
    .cfg_clk    (pins.cfg_clk),
    .cfg_rst_n  (pins.cfg_rst_n),
    .cfg_req    (pins.cfg_req),
    .cfg_write  (pins.cfg_write),
    .cfg_addr   (pins.cfg_addr),
    .cfg_wdata  (pins.cfg_wdata),
    .cfg_rdata  (pins.cfg_rdata),
    .cfg_ack    (pins.cfg_ack),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'b0),
    .scan_out   ()
  );

  cse_bench bench;
  realtime period = 1.0;
  realtime quarter = 0.25;
  realtime cfg_period = 5.0;
  string test_name = "workload";

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("test=%s", test_name));
    quarter = period / 4;
    cfg_period = 5.0 * period * 1.0013;
    bench = new(pins);
    bench.period = period;
    bench.quarter = quarter;
    bench.drive_delay = period / 10;
    bench.cfg_period = cfg_period;
    bench.cfg_drive = cfg_period / 5;
    bench.rx_period[0] = period;
    bench.rx_period[1] = period;
    bench.rx_first_rise[0] = 1.3 * period;
    bench.rx_first_rise[1] = 1.36 * period;
    bench.run(test_name);
  end

  // clocks
  initial begin
    #(period);
    forever begin
      pins.core_clk = 1;
      #(period/2);
      pins.core_clk = 0;
      #(period/2);
    end
  end

  initial begin
    #(2.2 * period);
    forever begin
      pins.cfg_clk = 1;
      #(cfg_period/2);
      pins.cfg_clk = 0;
      #(cfg_period/2);
    end
  end

  always @(posedge pins.core_clk) bench.core_edge();
  always @(posedge pins.cfg_clk) bench.cfg_edge();
  always @(negedge pins.cfg_clk) bench.cfg_falling_edge();

  // read lanes, driven from the module so that the lane clocks reach the clock gates behind them
  task automatic rx_stream(int lane);
    realtime next_rise;
    int index = 1;
    lane_word_t word;
    wait (bench != null);
    next_rise = bench.rx_first_rise[lane];
    word = bench.phy_word(lane, index);
    bench.rx_fetched[lane] = index;
    if (lane == 0) pins.rx_data0 = word[79:0];
    else pins.rx_data1 = word[79:0];
    forever begin
      if (bench.rx_phase_request[lane] >= 0.0) begin
        realtime now_phase = next_rise - period * $floor(next_rise / period);
        realtime shift = bench.rx_phase_request[lane] - now_phase;
        if (shift < 0.0) shift += period;
        next_rise += shift;
        bench.rx_phase_request[lane] = -1.0;
      end
      #(next_rise - $realtime);
      if (lane == 0) pins.rx_clk0 = 1;
      else pins.rx_clk1 = 1;
      bench.rx_rise_time[lane][index % bench.RING] = $realtime;
      #(quarter);
      if (lane == 0) pins.rx_data0 = word[159:80];
      else pins.rx_data1 = word[159:80];
      #(next_rise + bench.rx_period[lane]/2 - $realtime);
      if (lane == 0) pins.rx_clk0 = 0;
      else pins.rx_clk1 = 0;
      #(quarter);
      index++;
      word = bench.phy_word(lane, index);
      bench.rx_fetched[lane] = index;
      if (lane == 0) pins.rx_data0 = word[79:0];
      else pins.rx_data1 = word[79:0];
      next_rise += bench.rx_period[lane];
    end
  endtask

  initial rx_stream(0);
  initial rx_stream(1);

  // watchdog
  initial begin
    #(80000.0 * period);
    $display("watchdog: run %s still going at %0t ps", test_name, $time);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
