One-shot fault descriptors (DESC_STAGE0 bit 26) on the frozen RTL, model and bench.
Written by make eco-diff from the edited copy in build/eco/src. make eco-patch applies it.

diff -ruN base/model/cse_model_pkg.sv src/model/cse_model_pkg.sv
--- base/model/cse_model_pkg.sv
+++ src/model/cse_model_pkg.sv
@@ -392,6 +392,7 @@
   typedef struct packed {
     bit enable;
     bit row_any;
+    bit once;
     bit [2:0] rank;
     bit [2:0] bank_group;
     bit [1:0] bank;
@@ -402,7 +403,7 @@
   } descriptor_t;
 
   function automatic bit [31:0] descriptor_word0(descriptor_t desc);
-    return {desc.enable, desc.row_any, 4'b0, desc.rank, desc.bank_group, desc.bank, desc.row};
+    return {desc.enable, desc.row_any, 3'b0, desc.once, desc.rank, desc.bank_group, desc.bank, desc.row};
   endfunction
 
   function automatic bit [31:0] descriptor_word1(descriptor_t desc);
@@ -415,6 +416,7 @@
     desc.bank = word0[19:18];
     desc.bank_group = word0[22:20];
     desc.rank = word0[25:23];
+    desc.once = word0[26];
     desc.row_any = word0[30];
     desc.enable = word0[31];
     desc.beat_mask = word1[15:0];
@@ -427,6 +429,7 @@
     descriptor_t desc;
     desc.enable = 1;
     desc.row_any = row_any;
+    desc.once = 0;
     desc.rank = region[7:5];
     desc.bank_group = region[4:2];
     desc.bank = region[1:0];
@@ -671,6 +674,7 @@
       entries[region].marks = two_lowest(entry.marks);
     endfunction
 
+    // every command given here is taken as queued, so a one-shot descriptor that matches a read is used up
     function context_t command(command_t cmd);
       context_t ctx;
       ctx.read = (cmd.opcode == OP_READ);
@@ -681,6 +685,9 @@
       if (ctx.read) begin
         for (int n = 0; n < descriptor_count; n++) ctx.match[n] = descriptor_match(descriptors[n], cmd);
       end
+      for (int n = 0; n < descriptor_count; n++) begin
+        if (ctx.match[n] && descriptors[n].once) descriptors[n].enable = 0;
+      end
       ctx.hit = (ctx.region == win_region) && (cmd.row[17:1] == win_row);
       return ctx;
     endfunction
diff -ruN base/rtl/cse.sv src/rtl/cse.sv
--- base/rtl/cse.sv
+++ src/rtl/cse.sv
@@ -162,6 +162,7 @@
 
   // command monitor
   logic                         cmd_read;
+  logic                         cmd_queued;
   logic [7:0]                   cmd_region;
   logic [17:0]                  cmd_row;
   logic [FAULT_DESCRIPTORS-1:0] cmd_match;
@@ -193,6 +194,7 @@
     .win_row           (win_row),
     .win_base_write    (win_base_write),
     .cmd_read          (cmd_read),
+    .cmd_queued        (cmd_queued),
     .cmd_region        (cmd_region),
     .cmd_row           (cmd_row),
     .cmd_match         (cmd_match),
@@ -223,6 +225,7 @@
     .inject_en         (inject_en),
     .cmd_region        (cmd_region),
     .cmd_row           (cmd_row),
+    .cmd_queued        (cmd_queued),
     .cmd_match         (cmd_match),
     .desc_commit       (desc_commit),
     .desc_commit_index (desc_commit_index),
diff -ruN base/rtl/cse_cmd_monitor.sv src/rtl/cse_cmd_monitor.sv
--- base/rtl/cse_cmd_monitor.sv
+++ src/rtl/cse_cmd_monitor.sv
@@ -12,6 +12,7 @@
   input  logic [16:0]            win_row,
   input  logic                   win_base_write,
   output logic                   cmd_read,
+  output logic                   cmd_queued,
   output logic [7:0]             cmd_region,
   output logic [17:0]            cmd_row,
   input  logic [DESCRIPTORS-1:0] cmd_match,
@@ -147,6 +148,7 @@
 
   assign push_read  = cmd_read & ~read_late & ~read_full;
   assign push_write = cmd_write & ~write_late & ~write_blocked & ~write_full;
+  assign cmd_queued = push_read;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN base/rtl/cse_fault_injector.sv src/rtl/cse_fault_injector.sv
--- base/rtl/cse_fault_injector.sv
+++ src/rtl/cse_fault_injector.sv
@@ -7,6 +7,7 @@
   input  logic                   inject_en,
   input  logic [7:0]             cmd_region,
   input  logic [17:0]            cmd_row,
+  input  logic                   cmd_queued,
   output logic [DESCRIPTORS-1:0] cmd_match,
   output logic                   desc_commit,
   output logic [4:0]             desc_commit_index,
@@ -42,14 +43,17 @@
   // stage0 = {enable, row_any, region, row}, stage1 = {device, dq_mask, beat_mask}
   logic [27:0] stage0;
   logic [23:0] stage1;
+  logic        stage_once;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       stage0 <= '0;
       stage1 <= '0;
+      stage_once <= 1'b0;
     end else if (desc_req && bus_write) begin
       if (stage0_hit) begin
         stage0 <= {bus_wdata[31:30], bus_wdata[25:0]};
+        stage_once <= bus_wdata[26];
       end
       if (stage1_hit) begin
         stage1 <= bus_wdata[23:0];
@@ -59,7 +63,7 @@
 
   logic unused_bits;
 
-  assign unused_bits = ^bus_wdata[29:26];
+  assign unused_bits = ^bus_wdata[29:27];
 
   // commit
   // The request stays open until the ack, so the index is taken from the bus. A commit waits
@@ -81,13 +85,17 @@
   assign desc_ack          = (desc_req & ~commit_start) | desc_commit;
 
   // descriptors
-  logic [27:0] word0 [DESCRIPTORS];
-  logic [23:0] word1 [DESCRIPTORS];
+  // word0 = {enable, row_any, once, region, row}
+  logic [28:0]            word0 [DESCRIPTORS];
+  logic [23:0]            word1 [DESCRIPTORS];
+  logic [DESCRIPTORS-1:0] fire;
 
   for (genvar n = 0; n < DESCRIPTORS; n++) begin : descriptor
     logic        load;
     logic        gclk;
-    logic [27:0] fields0;
+    logic        enabled;
+    logic        once;
+    logic [26:0] fields0;
     logic [23:0] fields1;
 
     assign load = desc_commit & (desc_commit_index == 5'(n));
@@ -102,23 +110,40 @@
     // Reset clears a descriptor through the staging words, which reset clears, while the gate
     // is held open. Core reset lasts at least two edges, so no reset mux is needed here.
     always_ff @(posedge gclk) begin
-      fields0 <= stage0;
+      fields0 <= stage0[26:0];
       fields1 <= stage1;
+      once    <= stage_once;
     end
 
-    assign word0[n] = fields0;
+    // one-shot clear
+    // The enable stays on the free clock so that the clear needs no gate. A commit to the same
+    // index in the cycle of the clear wins, and the new contents are loaded as written.
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        enabled <= 1'b0;
+      end else if (load) begin
+        enabled <= stage0[27];
+      end else if (fire[n]) begin
+        enabled <= 1'b0;
+      end
+    end
+
+    assign word0[n] = {enabled, fields0[26], once, fields0[25:0]};
     assign word1[n] = fields1;
   end
 
   // match at the command stage
+  // Only a read that is queued uses up a one-shot descriptor. A dropped read leaves it armed.
   for (genvar n = 0; n < DESCRIPTORS; n++) begin : match
     logic        enable;
     logic        row_any;
+    logic        once;
     logic [7:0]  region;
     logic [17:0] row;
 
-    assign {enable, row_any, region, row} = word0[n];
+    assign {enable, row_any, once, region, row} = word0[n];
     assign cmd_match[n] = enable & (region == cmd_region) & (row_any | (row == cmd_row));
+    assign fire[n]      = once & cmd_match[n] & cmd_queued;
   end
 
   // mask of the half in slot M
@@ -159,7 +184,7 @@
 
   // readback
   logic [5:0]  table_index;
-  logic [27:0] read0;
+  logic [28:0] read0;
   logic [23:0] read1;
 
   assign table_index = bus_addr[6:1];
@@ -178,11 +203,11 @@
   always_comb begin
     desc_rdata = '0;
     if (stage0_hit) begin
-      desc_rdata = {stage0[27:26], 4'h0, stage0[25:0]};
+      desc_rdata = {stage0[27:26], 3'h0, stage_once, stage0[25:0]};
     end else if (stage1_hit) begin
       desc_rdata = {8'h00, stage1};
     end else if (table_hit && !bus_addr[0]) begin
-      desc_rdata = {read0[27:26], 4'h0, read0[25:0]};
+      desc_rdata = {read0[28:27], 3'h0, read0[26:0]};
     end else if (table_hit) begin
       desc_rdata = {8'h00, read1};
     end
diff -ruN base/tb/cse_tb.sv src/tb/cse_tb.sv
--- base/tb/cse_tb.sv
+++ src/tb/cse_tb.sv
@@ -229,6 +229,7 @@
       "phases": run_phases();
       "descriptors": run_descriptors();
       "module_errors": run_module_errors();
+      "once": run_once();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     if (test_name != "resets" && test_name != "log") begin
@@ -2635,6 +2636,811 @@
     check_entry(region_c);
   endtask
 
+  // one-shot descriptors
+
+  localparam bit [7:0] ONCE_REGION = 8'h5A;
+
+  bit [17:0] row_once = 18'h0_3C3C;
+
+  function automatic descriptor_t one_shot(descriptor_t desc);
+    desc.once = 1;
+    return desc;
+  endfunction
+
+  task automatic check_once_words(int index);
+    reg_expect(REG_DESC_BASE + 12'(2*index), descriptor_word0(model.descriptors[index]), 32'hFFFF_FFFF,
+               $sformatf("DESC_%0d word 0, enable and once", index));
+    reg_expect(REG_DESC_BASE + 12'(2*index + 1), descriptor_word1(model.descriptors[index]), 32'hFFFF_FFFF,
+               $sformatf("DESC_%0d word 1", index));
+  endtask
+
+  function automatic burst_item once_read(bit [7:0] region, bit [17:0] row);
+    return read_item(region, row, 11'($urandom), {random_data(), random_data()});
+  endfunction
+
+  // commands at consecutive edges from the next one
+  // A command with an item is a read that the block keeps and the model sees. One without is dropped for overlap.
+  task automatic once_train(command_t commands[$], burst_item items[$]);
+    int first;
+    while (raw_commands.size() > 0 || planned_command.size() > 0 || user_requests.size() > 0) tick();
+    tick();
+    first = cycle + 1;
+    foreach (commands[i]) begin
+      if (items[i] != null) begin
+        if (!words_free(first + i + read_delay)) fail("bench: lane words of a read in the train are taken");
+        accept_command(items[i], first + i);
+      end
+      raw_commands.push_back(commands[i]);
+    end
+    while (raw_commands.size() > 0) tick();
+  endtask
+
+  // context of a read in the commit sweep, with or without the match of the swept descriptor
+  function automatic context_t once_context(command_t cmd, int index, bit matched);
+    context_t ctx = '0;
+    ctx.read = 1;
+    ctx.region = region_of(cmd);
+    ctx.line = line_of(cmd);
+    ctx.tag = cmd.tag;
+    ctx.match[index] = matched;
+    ctx.hit = (ctx.region == model.win_region) && (cmd.row[17:1] == model.win_row);
+    return ctx;
+  endfunction
+
+  // commit sweep results: reads of every trial in command order, the edge that samples each commit request,
+  // and the enable read back after each trial
+  burst_item sweep_items[$];
+  int sweep_trial[$];
+  int sweep_sample[$];
+  bit sweep_enabled[$];
+  int commit_delay = -1;
+
+  // The bridge takes a fixed number of core cycles from the cfg_clk edge that samples a request to the commit,
+  // so one offset from that edge must explain every trial. The first read taken after the commit uses up the
+  // new contents, and every other read of the trial carries no match.
+  function automatic bit sweep_fits(int offset);
+    for (int t = 0; t < sweep_sample.size(); t++) begin
+      int commit = sweep_sample[t] + offset;
+      bit used = 0;
+      foreach (sweep_items[i]) begin
+        if (sweep_trial[i] != t) continue;
+        if (!used && sweep_items[i].command_edge >= commit + 1) begin
+          if (sweep_items[i].category != 2) return 0;
+          used = 1;
+        end else if (sweep_items[i].category != 1) return 0;
+      end
+      if (sweep_enabled[t] != !used) return 0;
+    end
+    return 1;
+  endfunction
+
+  // Waits for a cfg_clk edge clear of core_clk edges, and gives the core edge that first sees a request
+  // presented by a register transfer started after the given number of further cfg_clk edges.
+  task automatic align_request(int waits, output int sample);
+    realtime phase;
+    realtime sampled_at;
+    do begin
+      @(posedge pins.cfg_clk);
+      phase = ($realtime - core_edge_time[cycle % RING]) / period;
+    end while (phase < 0.05 || phase > 0.85);
+    sampled_at = $realtime + (waits + 2) * cfg_period;
+    sample = cycle + int'($floor((sampled_at - core_edge_time[cycle % RING]) / period)) + 1;
+  endtask
+
+  // The staged one-shot is committed, then committed again while reads to its row start at a chosen offset from
+  // the core edge that samples the second request, two edges apart.
+  task automatic commit_trial(int trial, int index, descriptor_t staged, int offset, int last_offset);
+    int sample;
+    burst_item items[$];
+    bit [31:0] word;
+    reg_write(REG_DESC_COMMIT, index);
+    repeat (2) @(posedge pins.cfg_clk);
+    align_request(0, sample);
+
+    for (int edge_at = sample + offset; edge_at <= sample + last_offset + 2; edge_at += 2) begin
+      burst_item item = once_read(ONCE_REGION, row_once);
+      item.alternatives = 3;
+      item.seen = 3'b110;
+      item.ctx[1] = once_context(item.cmd, index, 0);
+      item.ctx[2] = once_context(item.cmd, index, 1);
+      planned_command[edge_at] = item;
+      items.push_back(item);
+      sweep_items.push_back(item);
+      sweep_trial.push_back(trial);
+    end
+    reg_write(REG_DESC_COMMIT, index);
+    while (!items[items.size() - 1].processed) tick();
+
+    reg_read(REG_DESC_BASE + 12'(2*index), word);
+    if ((word & 32'h7FFF_FFFF) != (descriptor_word0(staged) & 32'h7FFF_FFFF))
+      fail($sformatf("commit sweep: DESC_%0d word 0 %h, expected %h apart from enable", index, word, descriptor_word0(staged)));
+    model.descriptors[index].enable = word[31];
+    sweep_sample.push_back(sample);
+    sweep_enabled.push_back(word[31]);
+    begin
+      string kinds = "";
+      foreach (items[i]) kinds = {kinds, items[i].category == 2 ? "M" : "-"};
+      $display("once: commit trial, first read %0d edges after the sample, reads %s, enable %b after", offset, kinds, word[31]);
+    end
+  endtask
+
+  task automatic once_readback();
+    descriptor_t armed = one_shot(make_descriptor(region_b, 0, 18'h2A5A5, 4, 4'h5, 16'h5AA5));
+    descriptor_t idle = armed;
+    idle.enable = 0;
+    begin_step("(once) DESC_STAGE0 and the descriptor words read back enable and once");
+    reg_write(REG_DESC_STAGE0, descriptor_word0(armed) | 32'h3800_0000);
+    reg_expect(REG_DESC_STAGE0, descriptor_word0(armed), 32'hFFFF_FFFF, "DESC_STAGE0 with once set and reserved bits written");
+    reg_write(REG_DESC_STAGE1, descriptor_word1(armed));
+    reg_write(REG_DESC_COMMIT, 9);
+    check_once_words(9);
+    set_descriptor(9, idle);
+    check_once_words(9);
+    issue(once_read(region_b, 18'h2A5A5));
+    drain();
+    check_once_words(9);
+  endtask
+
+  task automatic once_single();
+    begin_step("(once) a one-shot descriptor corrupts the first read that it matches and no other");
+    set_descriptor(2, one_shot(make_descriptor(region_a, 0, row_once, 6, 4'hF, 16'hFFFF)));
+    check_once_words(2);
+    issue(once_read(region_a, row_once ^ 18'h00001));
+    for (int i = 0; i < 4; i++) issue(once_read(region_a, row_once));
+    drain();
+    check_once_words(2);
+
+    begin_step("(once) a second commit arms the one-shot again");
+    reg_write(REG_DESC_COMMIT, 2);
+    check_once_words(2);
+    for (int i = 0; i < 3; i++) issue(once_read(region_a, row_once));
+    drain();
+    check_once_words(2);
+
+    begin_step("(once) with injection off the matching read uses the one-shot up and is logged uncorrupted");
+    set_ctrl(0, 0, 1, 0);
+    reg_write(REG_DESC_COMMIT, 2);
+    for (int i = 0; i < 3; i++) issue(once_read(region_a, row_once));
+    drain();
+    check_once_words(2);
+    set_ctrl(1, 0, 1, 0);
+    set_descriptor(2, '0);
+  endtask
+
+  task automatic once_with_plain();
+    begin_step("(once) a one-shot and a plain descriptor match one read");
+    set_descriptor(3, one_shot(make_descriptor(region_b, 1, 0, 2, 4'h3, 16'h00FF)));
+    set_descriptor(6, make_descriptor(region_b, 1, 0, 7, 4'hC, 16'hFF00));
+    for (int i = 0; i < 3; i++) issue(once_read(region_b, 18'($urandom)));
+    drain();
+    check_once_words(3);
+    check_once_words(6);
+    set_descriptor(1, make_descriptor(region_d, 1, 0, 4, 4'h5, 16'h0FF0));
+    set_descriptor(7, one_shot(make_descriptor(region_d, 1, 0, 9, 4'hF, 16'hF00F)));
+    for (int i = 0; i < 3; i++) issue(once_read(region_d, 18'($urandom)));
+    drain();
+    check_once_words(1);
+    check_once_words(7);
+
+    begin_step("(once) two one-shot descriptors match one read");
+    set_descriptor(4, one_shot(make_descriptor(region_c, 1, 0, 0, 4'h1, 16'hFFFF)));
+    set_descriptor(8, one_shot(make_descriptor(region_c, 0, row_once, 8, 4'h2, 16'hFFFF)));
+    for (int i = 0; i < 3; i++) issue(once_read(region_c, row_once));
+    drain();
+    check_once_words(4);
+    check_once_words(8);
+    for (int n = 1; n <= 8; n++) set_descriptor(n, '0);
+  endtask
+
+  task automatic once_consecutive();
+    begin_step("(once) reads to one row at consecutive edges, the first kept");
+    set_descriptor(5, one_shot(make_descriptor(region_c, 0, row_once, 3, 4'hF, 16'hFFFF)));
+    begin
+      command_t commands[$];
+      burst_item items[$];
+      for (int i = 0; i < 5; i++) begin
+        burst_item item = once_read(region_c, row_once);
+        commands.push_back(item.cmd);
+        items.push_back((i % 2 == 0) ? item : null);
+      end
+      once_train(commands, items);
+    end
+    drain();
+    check_once_words(5);
+    reg_expect(REG_EVENTS, 2, 32'hFFFF_FFFF, "EVENTS after two reads dropped for overlap");
+    reg_write(REG_EVENTS, 0);
+
+    begin_step("(once) reads to one row at consecutive edges, the first dropped for overlap");
+    reg_write(REG_DESC_COMMIT, 5);
+    check_once_words(5);
+    begin
+      command_t commands[$];
+      burst_item items[$];
+      burst_item other = once_read(region_d, row_once);
+      commands.push_back(other.cmd);
+      items.push_back(other);
+      for (int i = 0; i < 4; i++) begin
+        burst_item item = once_read(region_c, row_once);
+        commands.push_back(item.cmd);
+        items.push_back((i % 2 == 1) ? item : null);
+      end
+      once_train(commands, items);
+    end
+    drain();
+    check_once_words(5);
+    reg_expect(REG_EVENTS, 2, 32'hFFFF_FFFF, "EVENTS after two reads dropped for overlap");
+    reg_write(REG_EVENTS, 0);
+    set_descriptor(5, '0);
+  endtask
+
+  task automatic once_commit_sweep();
+    int first_offset = -3;
+    int last_offset = 14;
+    int fits[$];
+    int index = 0;
+    descriptor_t staged = one_shot(make_descriptor(ONCE_REGION, 0, row_once, 5, 4'hF, 16'hFFFF));
+    begin_step("(once) commit of the same index before, in and after the cycle of the self-clear");
+    commit_index = index;
+    commit_old = staged;
+    commit_new = staged;
+    reg_write(REG_DESC_STAGE0, descriptor_word0(staged));
+    reg_write(REG_DESC_STAGE1, descriptor_word1(staged));
+    sweep_items.delete();
+    sweep_trial.delete();
+    sweep_sample.delete();
+    sweep_enabled.delete();
+    for (int offset = first_offset; offset <= last_offset; offset++)
+      commit_trial(offset - first_offset, index, staged, offset, last_offset);
+    drain();
+    for (int offset = 0; offset <= 40; offset++) if (sweep_fits(offset)) fits.push_back(offset);
+    $display("once: %0d commit trials, %0d reads, the commit at %0d core edges after the sampling cfg_clk edge fits them",
+             sweep_sample.size(), sweep_items.size(), fits.size() == 1 ? fits[0] : -1);
+    if (fits.size() == 0) fail("commit sweep: no commit cycle explains which reads used the one-shot up");
+    foreach (fits[i]) begin
+      if (fits[i] - 1 < first_offset || fits[i] + 1 > last_offset)
+        fail($sformatf("commit sweep: a commit %0d edges after the sample is not surrounded by the swept reads", fits[i]));
+    end
+    if (fits.size() == 1) commit_delay = fits[0];
+    check_once_words(index);
+    set_descriptor(index, '0);
+  endtask
+
+  // With the commit cycle known from the sweep, a read's half A is placed in slot M one cycle before, in and one
+  // cycle after that cycle. The commit waits a cycle for the half A in slot M, so that read finishes with the old
+  // contents, and the read after it loses its match while its context moves into the slot.
+  task automatic once_hold_back();
+    descriptor_t old = make_descriptor(8'h77, 1, 0, 2, 4'hF, 16'hFFFF);
+    descriptor_t fresh = make_descriptor(8'h77, 1, 0, 7, 4'hF, 16'hFFFF);
+    int expected[3] = '{0, 0, 1};
+    begin_step("(once) a commit waits while a read's half A is in slot M");
+    if (commit_delay < 0) begin
+      fail("commit hold-back: the commit sweep gave no commit cycle");
+      return;
+    end
+    commit_index = 1;
+    commit_old = old;
+    commit_new = fresh;
+    for (int place = -1; place <= 1; place++) begin
+      int sample;
+      burst_item item = once_read(8'h77, 18'($urandom));
+      set_descriptor(1, old);
+      reg_write(REG_DESC_STAGE0, descriptor_word0(fresh));
+      reg_write(REG_DESC_STAGE1, descriptor_word1(fresh));
+      align_request(12, sample);
+      item.alternatives = 3;
+      item.seen = 3'b111;
+      item.ctx[1] = once_context(item.cmd, 1, 0);
+      item.ctx[2] = once_context(item.cmd, 1, 1);
+      planned_command[sample + commit_delay + place - rd_latency + 1] = item;
+      repeat (12) @(posedge pins.cfg_clk);
+      reg_write(REG_DESC_COMMIT, 1);
+      while (!item.processed) tick();
+      if (item.category != expected[place + 1])
+        fail($sformatf("commit hold-back: read with half A in slot M %0d cycles from the commit took alternative %0d, expected %0d",
+                       place, item.category, expected[place + 1]));
+    end
+    drain();
+    check_once_words(1);
+    set_descriptor(1, '0);
+  endtask
+
+  // Every descriptor is armed as a one-shot with its own device and one DQ, or all DQs but one, so that a bit of
+  // one descriptor is not hidden behind another. A write and a dropped read to the region come first.
+  task automatic once_every_index();
+    for (int round = 0; round < 2; round++) begin
+      descriptor_t armed = one_shot(make_descriptor(8'h31, 1, 0, 0, 4'hF, 16'hFFFF));
+      command_t commands[$];
+      burst_item items[$];
+      begin_step($sformatf("(once) every descriptor as a one-shot, round %0d, after a write and a dropped read", round));
+      reg_write(REG_DESC_STAGE0, descriptor_word0(armed));
+      for (int n = 0; n < descriptors_built; n++) begin
+        bit [3:0] single = 4'(1 << (n % 4));
+        bit [15:0] beats = 16'h5555 << (n % 2);
+        armed.device = 4'((n + 3 * round) % DEVICES);
+        armed.dq_mask = round == 0 ? single : ~single;
+        armed.beat_mask = round == 0 ? beats : ~beats;
+        reg_write(REG_DESC_STAGE1, descriptor_word1(armed));
+        reg_write(REG_DESC_COMMIT, n);
+      end
+      issue(write_item(8'h31, 18'($urandom), 11'($urandom), {random_data(), random_data()}));
+      drain();
+      begin
+        burst_item other = once_read(8'h30, 18'($urandom));
+        commands.push_back(other.cmd);
+        items.push_back(other);
+      end
+      for (int i = 0; i < 4; i++) begin
+        burst_item item = once_read(8'h31, 18'($urandom));
+        commands.push_back(item.cmd);
+        items.push_back((i % 2 == 1) ? item : null);
+      end
+      once_train(commands, items);
+      drain();
+      reg_expect(REG_EVENTS, 2, 32'hFFFF_FFFF, "EVENTS after two reads dropped for overlap");
+      reg_write(REG_EVENTS, 0);
+      for (int n = 0; n < descriptors_built; n++)
+        reg_expect(REG_DESC_BASE + 12'(2*n), descriptor_word0(model.descriptors[n]), 32'hFFFF_FFFF,
+                   $sformatf("DESC_%0d word 0 after its one-shot fired", n));
+    end
+  endtask
+
+  // A one-shot with an empty dq_mask fires and corrupts nothing. Every descriptor takes every device in turn, so
+  // a DQ select that is stuck on for one descriptor and device shows.
+  task automatic once_empty_masks();
+    begin_step("(once) one-shots with an empty dq_mask on every device fire and corrupt nothing");
+    reg_write(REG_DESC_STAGE0, descriptor_word0(one_shot(make_descriptor(8'h32, 1, 0, 0, 4'h0, 16'hFFFF))));
+    for (int round = 0; round < DEVICES; round++) begin
+      for (int n = 0; n < descriptors_built; n++) begin
+        reg_write(REG_DESC_STAGE1, descriptor_word1(make_descriptor(8'h32, 1, 0, (n + round) % DEVICES, 4'h0, 16'hFFFF)));
+        reg_write(REG_DESC_COMMIT, n);
+      end
+      issue(once_read(8'h32, 18'($urandom)));
+      issue(once_read(8'h32, 18'($urandom)));
+    end
+    drain();
+    check_once_words(descriptors_built - 1);
+  endtask
+
+  task automatic once_reset();
+    begin_step("(once) core reset in mid-traffic with a one-shot armed, and matching reads at the first edges after it");
+    reg_write(REG_DESC_STAGE0, descriptor_word0(one_shot(make_descriptor(8'h31, 1, 0, 0, 4'hF, 16'hFFFF))));
+    for (int n = 1; n < descriptors_built; n++) begin
+      reg_write(REG_DESC_STAGE1, descriptor_word1(make_descriptor(8'h31, 1, 0, n, 4'(n), 16'(n))));
+      reg_write(REG_DESC_COMMIT, n);
+    end
+    set_descriptor(0, one_shot(make_descriptor(8'h00, 1, 0, 1, 4'hF, 16'hFFFF)));
+    set_descriptor(6, make_descriptor(region_b, 1, 0, 7, 4'hC, 16'hFF00));
+    traffic_regions = '{region_a, region_b};
+    traffic_rows = '{18'h00000};
+    traffic_read_percent = 70;
+    traffic_load = 60;
+    wait_cycles(200);
+    core_reset_in_traffic(10, 7'h50, 7'h60);
+    wait_cycles(60);
+    check_probes(7'h50, 7'h60);
+    check_reset_values();
+    reg_expect(REG_DESC_STAGE0, 0, 32'hFFFF_FFFF, "DESC_STAGE0 after core reset");
+    reg_expect(REG_DESC_STAGE1, 0, 32'hFFFF_FFFF, "DESC_STAGE1 after core reset");
+    for (int n = 0; n < descriptors_built; n++) begin
+      reg_expect(REG_DESC_BASE + 12'(2*n), 0, 32'hFFFF_FFFF, $sformatf("DESC_%0d word 0 after core reset", n));
+      reg_expect(REG_DESC_BASE + 12'(2*n + 1), 0, 32'hFFFF_FFFF, $sformatf("DESC_%0d word 1 after core reset", n));
+    end
+    reg_write(REG_EVENTS, 0);
+    set_window(8'h00, 17'h0);
+    train();
+
+    begin_step("(once) after core reset a one-shot fires only once committed again");
+    set_ctrl(1, 0, 1, 0);
+    reg_write(REG_THRESHOLD, 0);
+    issue(once_read(8'h00, 18'h1_0000));
+    drain();
+    set_descriptor(0, one_shot(make_descriptor(8'h00, 1, 0, 1, 4'hF, 16'hFFFF)));
+    for (int i = 0; i < 3; i++) issue(once_read(8'h00, 18'h1_0000 + 18'(i)));
+    drain();
+    check_once_words(0);
+  endtask
+
+  // the descriptor of the interface examples: rank 1, bank group 2, bank 3, row 0x123, DQ 0 on beat 0
+  localparam bit [7:0] CASE_REGION = 8'h2B;
+  localparam bit [17:0] CASE_ROW = 18'h00123;
+  localparam bit [31:0] ARMED_WORD0 = 32'h84AC_0123;
+  localparam bit [31:0] FIRED_WORD0 = 32'h04AC_0123;
+
+  function automatic descriptor_t case_descriptor(int device);
+    return one_shot(make_descriptor(CASE_REGION, 0, CASE_ROW, device, 4'h1, 16'h0001));
+  endfunction
+
+  task automatic expect_word0(int index, bit [31:0] value, string what);
+    reg_expect(REG_DESC_BASE + 12'(2*index), value, 32'hFFFF_FFFF, $sformatf("DESC_%0d word 0 %s", index, what));
+  endtask
+
+  task automatic once_staging();
+    descriptor_t spent = case_descriptor(4);
+    spent.enable = 0;
+    begin_step("(once) DESC_STAGE0 reads once back as written, and the staging words stay for the next commit");
+    reg_write(REG_DESC_STAGE0, ARMED_WORD0);
+    reg_expect(REG_DESC_STAGE0, ARMED_WORD0, 32'hFFFF_FFFF, "DESC_STAGE0 with once set");
+    reg_write(REG_DESC_STAGE0, 32'h80AC_0123);
+    reg_expect(REG_DESC_STAGE0, 32'h80AC_0123, 32'hFFFF_FFFF, "DESC_STAGE0 with once clear");
+    set_descriptor(0, case_descriptor(2));
+    reg_write(REG_DESC_STAGE1, descriptor_word1(case_descriptor(3)));
+    reg_write(REG_DESC_COMMIT, 1);
+    expect_word0(1, ARMED_WORD0, "committed after a write of DESC_STAGE1 alone");
+    issue(once_read(CASE_REGION, CASE_ROW));
+    drain();
+    expect_word0(0, FIRED_WORD0, "after the read that fired two one-shots");
+    expect_word0(1, FIRED_WORD0, "after the read that fired two one-shots");
+    check_once_words(1);
+
+    begin_step("(once) a fired one-shot and one committed with enable clear read back alike and match nothing");
+    set_descriptor(2, spent);
+    expect_word0(2, FIRED_WORD0, "committed with once set and enable clear");
+    expect_word0(0, FIRED_WORD0, "fired");
+    issue(once_read(CASE_REGION, CASE_ROW));
+    drain();
+    for (int n = 0; n < 3; n++) set_descriptor(n, '0);
+  endtask
+
+  // the register read and the commit must both finish before half A of the fired read reaches slot M
+  task automatic once_in_flight();
+    burst_item fired;
+    bit [31:0] word;
+    int sample;
+    begin_step("(once) the fired read is corrupted and reported though DESC_n word 0 reads enable 0 before its slot");
+    set_descriptor(0, case_descriptor(2));
+    fired = once_read(CASE_REGION, CASE_ROW);
+    align_request(0, sample);
+    planned_command[sample - 2] = fired;
+    reg_read(REG_DESC_BASE, word);
+    $display("once: DESC_0 word 0 read back %0d cycles before the fired read's half A reached slot M", fired.word + frame - 1 - cycle);
+    if (cycle >= fired.word + frame - 1) fail("bench: DESC_0 word 0 was read after half A of the fired read reached slot M");
+    if (word != FIRED_WORD0)
+      fail($sformatf("DESC_0 word 0 read while the fired read is in flight: expected %h got %h", FIRED_WORD0, word));
+    drain();
+    expect_word0(0, FIRED_WORD0, "after the fired burst");
+
+    begin_step("(once) a commit of the same index before half A of the fired read starts strips that read");
+    set_descriptor(0, case_descriptor(2));
+    fired = once_read(CASE_REGION, CASE_ROW);
+    fired.alternatives = 2;
+    fired.seen = 3'b010;
+    fired.ctx[1] = once_context(fired.cmd, 0, 0);
+    commit_index = 0;
+    commit_old = case_descriptor(2);
+    commit_new = case_descriptor(2);
+    align_request(0, sample);
+    planned_command[sample - 2] = fired;
+    reg_write(REG_DESC_COMMIT, 0);
+    $display("once: commit acknowledged %0d cycles before the fired read's half A reached slot M", fired.word + frame - 1 - cycle);
+    if (cycle >= fired.word + frame - 1) fail("bench: the commit was acknowledged after half A of the fired read reached slot M");
+    expect_word0(0, ARMED_WORD0, "armed again while the read that fired it is in flight");
+    drain();
+    issue(once_read(CASE_REGION, CASE_ROW));
+    drain();
+    expect_word0(0, FIRED_WORD0, "after a read taken after the second commit");
+    set_descriptor(0, '0);
+  endtask
+
+  // Reads to row 0x00C every second edge put a half A in slot M every other cycle. The train is placed so that the
+  // commit is held back in two of the four trials, and a read to the old row 0x00A, which fires the old one-shot, is
+  // taken one or three edges before the edge at which the commit loads. The new contents must load with enable as
+  // written in every trial.
+  task automatic once_held_commit();
+    descriptor_t old = one_shot(make_descriptor(8'h4D, 0, 18'h0000A, 6, 4'hF, 16'hFFFF));
+    descriptor_t fresh = one_shot(make_descriptor(8'h4D, 0, 18'h0000B, 6, 4'hF, 16'hFFFF));
+    string kinds = "";
+    begin_step("(once) a commit held back by a half A in slot M loads enable with the other fields");
+    if (commit_delay < 0) begin
+      fail("held commit: the commit sweep gave no commit cycle");
+      return;
+    end
+    commit_index = 4;
+    commit_old = old;
+    commit_new = fresh;
+    for (int offset = -2; offset <= 1; offset++) begin
+      int sample;
+      int parity = (offset + rd_latency) & 1;
+      burst_item items[$];
+      set_descriptor(4, old);
+      reg_write(REG_DESC_STAGE0, descriptor_word0(fresh));
+      align_request(12, sample);
+      for (int edge_at = sample + commit_delay - rd_latency - 8 + parity; edge_at <= sample + commit_delay + 8; edge_at += 2) begin
+        burst_item item = once_read(8'h4D, edge_at == sample + commit_delay + offset ? 18'h0000A : 18'h0000C);
+        if (edge_at == sample + commit_delay + offset) begin
+          item.alternatives = 2;
+          item.seen = 3'b010;
+          item.ctx[1] = once_context(item.cmd, 4, 0);
+        end
+        planned_command[edge_at] = item;
+        items.push_back(item);
+      end
+      repeat (12) @(posedge pins.cfg_clk);
+      reg_write(REG_DESC_COMMIT, 4);
+      while (!items[items.size() - 1].processed) tick();
+      check_once_words(4);
+      kinds = {kinds, $sformatf(" %s%0d", parity ? "held" : "free", offset)};
+    end
+    drain();
+    issue(once_read(8'h4D, 18'h0000B));
+    drain();
+    check_once_words(4);
+    $display("once: held commit trials (commit held back or free, old row read at offset from the commit cycle):%s", kinds);
+    set_descriptor(4, '0);
+  endtask
+
+  // The first read of a trial is taken at a chosen offset from the core edge that samples the commit request, the
+  // second after cfg_ack and the first. Exactly one of the two fires the new one-shot.
+  task automatic once_commit_window();
+    int offsets[$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 14, 20};
+    string kinds = "";
+    int last_stripped = -1000;
+    int first_new = 1000;
+    int after_ack = 0;
+    descriptor_t old = case_descriptor(2);
+    descriptor_t fresh = case_descriptor(5);
+    begin_step("(once) a read taken while a DESC_COMMIT of its one-shot is open, from the request to past cfg_ack");
+    commit_index = 0;
+    commit_old = old;
+    commit_new = fresh;
+    reg_write(REG_DESC_STAGE0, descriptor_word0(old));
+    for (int t = 0; t < offsets.size(); t++) begin
+      int sample;
+      int ack_edge;
+      burst_item early = once_read(CASE_REGION, CASE_ROW);
+      burst_item late = once_read(CASE_REGION, CASE_ROW);
+      reg_write(REG_DESC_STAGE1, descriptor_word1(old));
+      reg_write(REG_DESC_COMMIT, 0);
+      reg_write(REG_DESC_STAGE1, descriptor_word1(fresh));
+      align_request(0, sample);
+      early.alternatives = 3;
+      early.seen = 3'b110;
+      early.ctx[1] = once_context(early.cmd, 0, 0);
+      early.ctx[2] = once_context(early.cmd, 0, 1);
+      late.alternatives = 3;
+      late.seen = 3'b110;
+      late.ctx[1] = once_context(late.cmd, 0, 0);
+      late.ctx[2] = once_context(late.cmd, 0, 1);
+      planned_command[sample + offsets[t]] = early;
+      reg_write(REG_DESC_COMMIT, 0);
+      ack_edge = cycle;
+      while (!early.issued) tick();
+      issue(late);
+      while (!late.processed) tick();
+      kinds = {kinds, early.category == 2 ? "N" : "S"};
+      if (early.category == late.category)
+        fail($sformatf("commit window: reads %0d edges after the sample and after cfg_ack both %s", offsets[t],
+                       early.category == 2 ? "used the new one-shot" : "went without it"));
+      if (early.category == 2 && offsets[t] < first_new) first_new = offsets[t];
+      if (early.category == 1 && offsets[t] > last_stripped) last_stripped = offsets[t];
+      if (early.command_edge > ack_edge) begin
+        after_ack++;
+        if (early.category != 2) fail($sformatf("commit window: a read taken after cfg_ack went without the new one-shot"));
+      end
+      check_once_words(0);
+      if (t == offsets.size() - 1 && after_ack == 0 && offsets[t] <= ack_edge - sample) offsets.push_back(ack_edge - sample + 2);
+    end
+    drain();
+    $display("once: commit window, reads %s at offsets 0 to 10, 14, 20 and %0d, %0d after cfg_ack", kinds, offsets[offsets.size() - 1],
+             after_ack);
+    if (last_stripped > first_new) fail("commit window: a read stripped by the commit was taken after one matched against the new contents");
+    if (last_stripped < 0 || first_new == 1000 || after_ack == 0) fail("bench: the commit window sweep missed one side of the commit");
+    if (commit_delay >= 0 && last_stripped != commit_delay)
+      fail($sformatf("commit window: the last read stripped by the commit was taken %0d edges after the sample, expected %0d (the edge before the commit edge)",
+                     last_stripped, commit_delay));
+    set_descriptor(0, '0);
+  endtask
+
+  // The search starts with the second read taken at the edge that first samples the request, which cannot yet see
+  // the write, so the first read always keeps its latency and lane words. The offset at which no read collides puts
+  // the write between the two reads.
+  task automatic once_latency_step();
+    int trained = rd_latency;
+    int found = -1000;
+    begin_step("(once) a read dropped for overlap leaves the one-shot to the kept read that follows");
+    set_descriptor(0, case_descriptor(2));
+    begin
+      command_t commands[$];
+      burst_item items[$];
+      burst_item other = once_read(8'h30, CASE_ROW);
+      burst_item dropped = once_read(CASE_REGION, CASE_ROW);
+      burst_item kept = once_read(CASE_REGION, CASE_ROW);
+      commands = '{other.cmd, dropped.cmd, kept.cmd};
+      items.push_back(other);
+      items.push_back(null);
+      items.push_back(kept);
+      once_train(commands, items);
+    end
+    drain();
+    reg_expect(REG_EVENTS, 1, 32'hFFFF_FFFF, "EVENTS after one read dropped for overlap");
+    reg_write(REG_EVENTS, 0);
+    expect_word0(0, FIRED_WORD0, "after the kept read");
+
+    begin_step("(once) RD_LATENCY raised between reads to one row at consecutive edges keeps both, and only the first fires");
+    for (int offset = -1; offset <= 12 && found < -999; offset++) begin
+      int sample;
+      bit [31:0] events;
+      burst_item first = once_read(CASE_REGION, CASE_ROW);
+      command_t second = once_read(CASE_REGION, CASE_ROW).cmd;
+      reg_write(REG_DESC_COMMIT, 0);
+      align_request(2, sample);
+      planned_command[sample + offset] = first;
+      fork
+        begin
+          while (cycle < sample + offset) tick();
+          raw_commands.push_back(second);
+        end
+      join_none
+      repeat (2) @(posedge pins.cfg_clk);
+      reg_write(REG_RD_LATENCY, trained + 1);
+      wait_cycles(trained + 12);
+      reg_read(REG_EVENTS, events);
+      reg_write(REG_RD_LATENCY, trained);
+      reg_write(REG_EVENTS, 0);
+      drain();
+      if (events == 0) found = offset;
+      else if (events != 1) fail($sformatf("RD_LATENCY raised: EVENTS %h after two reads", events));
+      expect_word0(0, FIRED_WORD0, "after the first of two reads");
+    end
+    $display("once: RD_LATENCY raised between the reads at %0d edges after the sample", found + 1);
+    if (found < -999) fail("RD_LATENCY raised: no offset kept both reads");
+    set_descriptor(0, '0);
+  endtask
+
+  // With RD_LATENCY 63 and a read every second edge the read queue holds the most that the ports allow. Injection
+  // and read records are off, so the reads need no data, and only DESC_0 shows the one-shot.
+  task automatic once_full_queue();
+    int trained = rd_latency;
+    command_t nop = make_command(4'h0, 8'h05, 18'h00000, 11'h000, 15'h0000);
+    begin_step("(once) at the deepest read queue a read to an armed one-shot is kept and fires it");
+    set_descriptor(0, case_descriptor(2));
+    set_ctrl(0, 0, 0, 0);
+    reg_write(REG_RD_LATENCY, 63);
+    for (int i = 0; i < 34; i++) begin
+      raw_commands.push_back(make_command(OP_READ, 8'h05, 18'h00000, 11'(16 * i), 15'(i)));
+      raw_commands.push_back(nop);
+    end
+    raw_commands.push_back(make_command(OP_READ, CASE_REGION, CASE_ROW, 11'h000, 15'h0100));
+    while (raw_commands.size() > 0) tick();
+    wait_cycles(72);
+    reg_expect(REG_EVENTS, 0, 32'hFFFF_FFFF, "EVENTS after a read every second edge at RD_LATENCY 63");
+    expect_word0(0, FIRED_WORD0, "after a read at the deepest queue");
+    reg_write(REG_RD_LATENCY, trained);
+    wait_cycles(trained + 4);
+    set_ctrl(1, 0, 1, 0);
+    set_descriptor(0, '0);
+  endtask
+
+  // The request is presented and cfg_rst_n asserted at the given time from the cfg_clk edge that would start the
+  // transfer, then withdrawn during the reset, so the transfer is never acknowledged.
+  task automatic commit_cut_by_cfg_reset(int index, realtime reset_at);
+    while (cfg_busy) @(posedge pins.cfg_clk);
+    cfg_busy = 1;
+    @(posedge pins.cfg_clk);
+    #(cfg_drive);
+    pins.cfg_req = 1;
+    pins.cfg_write = 1;
+    pins.cfg_addr = REG_DESC_COMMIT;
+    pins.cfg_wdata = index;
+    #(cfg_period - cfg_drive + reset_at);
+    pins.cfg_rst_n = 0;
+    @(posedge pins.cfg_clk);
+    #(cfg_drive);
+    pins.cfg_req = 0;
+    pins.cfg_wdata = $urandom;
+    repeat (2) @(posedge pins.cfg_clk);
+    #(cfg_drive);
+    pins.cfg_rst_n = 1;
+    cfg_busy = 0;
+  endtask
+
+  task automatic once_cfg_reset();
+    realtime cuts[3] = '{-1.0, 0.5, 1.5 * cfg_period};
+    descriptor_t spent = case_descriptor(2);
+    string outcomes = "";
+    spent.enable = 0;
+    begin_step("(once) cfg_rst_n asserted while a DESC_COMMIT of a one-shot is open");
+    foreach (cuts[i]) begin
+      bit [31:0] word;
+      set_descriptor(0, spent);
+      reg_write(REG_DESC_STAGE0, ARMED_WORD0);
+      commit_cut_by_cfg_reset(0, cuts[i]);
+      reg_read(REG_DESC_BASE, word);
+      if (word == ARMED_WORD0) model.descriptors[0].enable = 1;
+      else if (word != FIRED_WORD0) fail($sformatf("DESC_0 word 0 after a commit cut by cfg reset: %h", word));
+      if (cuts[i] < 0 && word != FIRED_WORD0) fail("a DESC_COMMIT presented while cfg_rst_n was asserted took effect");
+      outcomes = {outcomes, word == ARMED_WORD0 ? "armed " : "unchanged "};
+      issue(once_read(CASE_REGION, CASE_ROW));
+      drain();
+      expect_word0(0, FIRED_WORD0, "after a read following the cut commit");
+    end
+    $display("once: commits cut by cfg reset at -1 ns, 0.5 ns and 1.5 cfg_clk cycles left the descriptor %s", outcomes);
+    set_descriptor(0, '0);
+  endtask
+
+  // Core reset held low for two cycles, the least allowed. Descriptors 0 to 4 have fired, 5 to 9 are armed and a
+  // commit is open across the reset. The second reset has a DESC_STAGE0 write in the first cfg_clk cycle after it.
+  task automatic once_short_reset();
+    descriptor_t other = case_descriptor(2);
+    other.row = CASE_ROW + 1;
+    begin_step("(once) core reset held two cycles with one-shots fired and armed, reads queued and a commit open across it");
+    set_descriptor(0, case_descriptor(2));
+    for (int n = 1; n < descriptors_built; n++) begin
+      if (n == descriptors_built / 2) reg_write(REG_DESC_STAGE0, descriptor_word0(other));
+      reg_write(REG_DESC_COMMIT, n);
+    end
+    for (int i = 0; i < 3; i++) issue(once_read(CASE_REGION, CASE_ROW));
+    wait_cycles(4);
+    expect_word0(0, FIRED_WORD0, "before core reset");
+    expect_word0(descriptors_built - 1, descriptor_word0(other), "before core reset");
+    issue(once_read(CASE_REGION, CASE_ROW + 1));
+    issue(once_read(CASE_REGION, CASE_ROW));
+    fork
+      reg_write(REG_DESC_COMMIT, descriptors_built - 1);
+      begin
+        wait_cycles(8);
+        core_reset(2, 0.35 * period);
+      end
+    join
+    reg_expect(REG_DESC_STAGE0, 0, 32'hFFFF_FFFF, "DESC_STAGE0 after core reset");
+    reg_expect(REG_DESC_STAGE1, 0, 32'hFFFF_FFFF, "DESC_STAGE1 after core reset");
+    for (int n = 0; n < descriptors_built; n++) begin
+      reg_expect(REG_DESC_BASE + 12'(2*n), 0, 32'hFFFF_FFFF, $sformatf("DESC_%0d word 0 after core reset", n));
+      reg_expect(REG_DESC_BASE + 12'(2*n + 1), 0, 32'hFFFF_FFFF, $sformatf("DESC_%0d word 1 after core reset", n));
+    end
+
+    begin_step("(once) DESC_STAGE0 written in the first cfg_clk cycle after a two-cycle core reset, then committed and fired");
+    fork
+      begin
+        while (pins.core_rst_n) @(pins.core_rst_n);
+        while (!pins.core_rst_n) @(pins.core_rst_n);
+        reg_write(REG_DESC_STAGE0, ARMED_WORD0);
+      end
+      core_reset(2, 0.35 * period);
+    join
+    reg_expect(REG_DESC_STAGE0, ARMED_WORD0, 32'hFFFF_FFFF, "DESC_STAGE0 written in the first cycle after core reset");
+    reg_write(REG_DESC_STAGE1, descriptor_word1(case_descriptor(2)));
+    reg_write(REG_DESC_COMMIT, 0);
+    expect_word0(0, ARMED_WORD0, "committed after core reset");
+    train();
+    set_ctrl(1, 0, 1, 0);
+    reg_write(REG_THRESHOLD, 0);
+    for (int i = 0; i < 2; i++) issue(once_read(CASE_REGION, CASE_ROW));
+    drain();
+    expect_word0(0, FIRED_WORD0, "after two reads");
+  endtask
+
+  // +once=NAME runs one part alone
+  task automatic run_once();
+    string part = "all";
+    void'($value$plusargs("once=%s", part));
+    read_delay = 52;
+    write_delay = 49;
+    start_block();
+    set_ctrl(1, 0, 1, 0);
+    reg_write(REG_THRESHOLD, 0);
+    if (part == "all" || part == "readback") once_readback();
+    if (part == "all" || part == "staging") once_staging();
+    if (part == "all" || part == "single") once_single();
+    if (part == "all" || part == "flight") once_in_flight();
+    if (part == "all" || part == "plain") once_with_plain();
+    if (part == "all" || part == "consecutive") once_consecutive();
+    if (part == "all" || part == "latency") once_latency_step();
+    if (part == "all" || part == "queue") once_full_queue();
+    if (part == "all" || part == "every") once_every_index();
+    if (part == "all" || part == "empty") once_empty_masks();
+    if (part == "all" || part == "commit") once_commit_sweep();
+    if (part == "all" || part == "commit") once_hold_back();
+    if (part == "held" && commit_delay < 0) once_commit_sweep();
+    if (part == "all" || part == "held") once_held_commit();
+    if (part == "all" || part == "window") once_commit_window();
+    if (part == "all" || part == "cfg_reset") once_cfg_reset();
+    if (part == "all" || part == "reset") once_reset();
+    if (part == "all" || part == "short_reset") once_short_reset();
+    if (!(part inside {"all", "readback", "staging", "single", "flight", "plain", "consecutive", "latency", "queue", "every",
+                       "empty", "commit", "held", "window", "cfg_reset", "reset", "short_reset"}))
+      fail($sformatf("unknown part %s of the run once", part));
+  endtask
+
 
 endclass
 
