diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -27,8 +27,9 @@
     "data": [],
     "seconds": 40,
     "plusargs": ["+test=workload", "+test=latency,restart", "+test=mbist", "+test=generations",
-                 "+test=contention", "+test=backpressure,lane_queue", "+test=config,base_update", "+test=reset",
+                 "+test=contention", "+test=backpressure,lane_queue", "+test=config,base_update",
+                 "+test=reset,bad_bank_top,bank_counter_top",
                  "+test=mbist_fault +sram_fault=g_bank[1].u_bank.u_image.u_ram:0:0:1 +expect_fail=001",
                  "+test=mbist_fault,mbist_cancel,mbist_short_low +sram_fault=g_bank[4].u_bank.u_image.u_ram:64:31:0 +expect_fail=010",
                  "+test=mbist_fault,mbist_abort +sram_fault=g_bank[5].u_bank.u_live.u_ram:127:63:0 +expect_fail=010",
                  "+test=mbist_fault,mbist_start_reset +sram_fault=g_lane[3].u_lane.u_desc.u_ram:255:127:1 +expect_fail=100"]
diff -ru a/tb/huila_sre_tb.sv b/tb/huila_sre_tb.sv
--- a/tb/huila_sre_tb.sv
+++ b/tb/huila_sre_tb.sv
@@ -428,7 +428,7 @@
           parse_row = w[38:32];
           parse_bad = parse_bank >= NUM_BANKS;
           if (parse_bad)
-            model.bad_header++;
+            model.count_bad_header();
           parse_words_left = 1;
         end
         2: begin
@@ -456,7 +456,7 @@
           parse_bank = w[51:48];
           parse_row = w[38:32];
           if (parse_bank >= NUM_BANKS) begin
-            model.bad_header++;
+            model.count_bad_header();
             model.faults.push_back("ROW packet for a bank out of range, whose status word is not specified");
           end else begin
             expect_word.value = model.row_word(parse_bank, parse_row);
@@ -467,7 +467,7 @@
             sts_owed++;
           end
         end
-        default: model.bad_header++;
+        default: model.count_bad_header();
       endcase
     end else begin
       parse_words_left--;
@@ -1239,7 +1239,7 @@
     close_optional_lists();
     say($sformatf("%0d probes before the sweep, %0d stale after it", probes_fired, stale_probes));
     for (int i = 0; i < stale_probes; i++)
-      model.stale[LAST_BANK]++;
+      model.stale[LAST_BANK] = count_up(model.stale[LAST_BANK], 1);
     if (marked_list == null) begin
       fail("the first event after the sweep made no fire");
     end else if (!marked_list.matched) begin
@@ -1393,7 +1393,7 @@
       say($sformatf("probe at offset %0d fired before the sweep", offset));
     end else begin
       say($sformatf("probe at offset %0d was stale", offset));
-      model.stale[0]++;
+      model.stale[0] = count_up(model.stale[0], 1);
     end
     check_row(0, probe_row);
     check_status(8'h10);
@@ -2731,6 +2731,258 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // Statistics counters at 0xFFFF: bad_bank_top is one of the bench runs,
+  // saturation drives all 18 counters past the top in about 17 million
+  // cycles and runs on its own
+  //--------------------------------------------------------------------------
+
+  localparam int COUNTER_TOP = 'hffff;
+
+  // Drop number n: bank numbers NUM_BANKS to 15 in turn
+  function automatic logic [31:0] drop_word(int number);
+    return event_word(NUM_BANKS + number % (16 - NUM_BANKS), number % ROWS, number % 256, 1 + number % 8191);
+  endfunction
+
+  // Dropped event number n of a bank: stale and too far ahead in turn, over
+  // every row and every generation distance of each kind
+  function automatic logic [31:0] bank_drop_word(int bank, int number);
+    int row;
+    int distance;
+    row = (number / 2) % ROWS;
+    if (number % 2 == 0)
+      distance = 128 + (number / 2) % 128;
+    else
+      distance = 2 + (number / 2) % 126;
+    return event_word(bank, row, model.live[bank][row].generation + 8'(distance), 1 + number % 8191);
+  endfunction
+
+  // Bad header number n: opcode 0 and 7 to 15 in turn, other bits mixed
+  function automatic logic [63:0] bad_header_word(int number);
+    int opcode;
+    opcode = number % 10 == 0 ? 0 : 6 + number % 10;
+    return {4'(opcode), 60'(mix(64'(number)))};
+  endfunction
+
+  // Bring the bad-bank counter to target at four drops a cycle
+  task automatic fill_bad_bank(int target);
+    int drops;
+    drops = target - int'(model.bad_bank);
+    for (int i = 0; i < drops; i++)
+      ev_push(i % 4, drop_word(i));
+    wait_events_sent(drops / 4 + 1000);
+    step(16);
+    if (model.bad_bank != 16'(target))
+      abort($sformatf("bench setup: bad-bank counter %h in the model, not %h", model.bad_bank, target));
+    check_status(8'h01);
+  endtask
+
+  // Offer count drops on as many ports in one cycle, then check that they
+  // were taken together and read the counter
+  task automatic drops_in_one_cycle(int count);
+    logic [63:0] value;
+    for (int p = 0; p < count; p++)
+      ev_push(p, drop_word(p));
+    wait_events_sent(100);
+    for (int p = 1; p < count; p++)
+      if (accept_cycle[p] != accept_cycle[0])
+        abort($sformatf("drop on port %0d taken at cycle %0d, port 0 at %0d", p, accept_cycle[p], accept_cycle[0]));
+    step(16);
+    status_read(8'h01, '1, value);
+    say($sformatf("bad-bank counter %h after %0d in one cycle", value[15:0], count));
+  endtask
+
+  // Fill the bad-bank counter from reset to entry, then drop four in one cycle
+  task automatic enter_bad_bank_top(int entry);
+    reset_engine();
+    check_status(8'h01);
+    say($sformatf("fill the bad-bank counter to %h at four drops a cycle", 16'(entry)));
+    fill_bad_bank(entry);
+    drops_in_one_cycle(4);
+  endtask
+
+  task automatic test_bad_bank_top();
+    enter_bad_bank_top(COUNTER_TOP - 4);
+    for (int count = 1; count <= 4; count++)
+      drops_in_one_cycle(count);
+
+    say("reset clears the saturated counter, which then counts from 0");
+    reset_engine();
+    check_status(8'h01);
+    drops_in_one_cycle(3);
+  endtask
+
+  // Banks 0 to 3 take one dropped event a cycle each, bank b on port b.
+  // Banks 0 and 2 count them as stale, banks 1 and 3 as generation errors.
+  localparam int TOP_BANKS = 4;
+
+  function automatic bit top_bank_stale(int bank);
+    return bank % 2 == 0;
+  endfunction
+
+  function automatic int top_bank_count(int bank);
+    return top_bank_stale(bank) ? int'(model.stale[bank]) : int'(model.generation_errors[bank]);
+  endfunction
+
+  // Dropped event number n of a bank, over every row and distance of its kind
+  function automatic logic [31:0] top_bank_word(int bank, int number);
+    int row;
+    int distance;
+    row = number % ROWS;
+    if (top_bank_stale(bank))
+      distance = 128 + (number / ROWS) % 128;
+    else
+      distance = 2 + (number / ROWS) % 126;
+    return event_word(bank, row, model.live[bank][row].generation + 8'(distance), 1 + number % 8191);
+  endfunction
+
+  // Drop count events on each bank, then read its status word
+  task automatic drop_on_top_banks(int count, int expected);
+    logic [63:0] value;
+    int first;
+    for (int b = 0; b < TOP_BANKS; b++) begin
+      first = top_bank_count(b);
+      for (int i = 0; i < count; i++)
+        ev_push(b, top_bank_word(b, first + i));
+    end
+    wait_events_sent(count + 1000);
+    step(16);
+
+    // compare model and status word
+    for (int b = 0; b < TOP_BANKS; b++) begin
+      if (top_bank_count(b) != expected)
+        abort($sformatf("bench setup: bank %0d counter %h in the model, not %h", b, top_bank_count(b), expected));
+      status_read(8'h10 + b, '1, value);
+      say($sformatf("bank %0d %s counter %h", b, top_bank_stale(b) ? "stale" : "generation-error",
+                    top_bank_stale(b) ? value[15:0] : value[31:16]));
+    end
+  endtask
+
+  task automatic test_bank_counter_top();
+    say("reset, then drop 65,534 events on each of banks 0 to 3 at one a cycle per bank");
+    reset_engine();
+    drop_on_top_banks(COUNTER_TOP - 1, COUNTER_TOP - 1);
+
+    say("one more on each bank, to 0xFFFF");
+    drop_on_top_banks(1, COUNTER_TOP);
+
+    say("three more on each bank, which stay at 0xFFFF");
+    drop_on_top_banks(3, COUNTER_TOP);
+    check_all_status();
+
+    say("reset clears the saturated counters, which then count from 0");
+    reset_engine();
+    check_all_status();
+    drop_on_top_banks(2, 2);
+    check_all_status();
+  endtask
+
+  // Add count to every counter but the lane list errors: stale and
+  // generation errors of every bank at four events a cycle, bad-bank drops,
+  // and bad headers on the configuration stream beside them
+  task automatic drive_counters(int count);
+    int events;
+    events = 2 * count * NUM_BANKS;
+    for (int e = 0; e < events; e++)
+      ev_push(e % 4, bank_drop_word(e % NUM_BANKS, e / NUM_BANKS));
+    for (int i = 0; i < count; i++)
+      ev_push(i % 4, drop_word(i));
+    for (int i = 0; i < count; i++)
+      cfg_push(bad_header_word(i));
+    wait_events_sent(events + count + 1000);
+    wait_cfg_idle(1000);
+    step(16);
+    check_all_status();
+  endtask
+
+  // Every lane list is unterminated, so each fire walks 256 descriptors and
+  // counts one list error. Lane (b * ROWS + r) % 4 takes the fire of bank b
+  // row r, so every lane gets 192 rows.
+  task automatic load_unterminated_lists();
+    plan_idle();
+    for (int b = 0; b < NUM_BANKS; b++)
+      for (int r = 0; r < ROWS; r++)
+        plan[b][r] = make_row(0, 1, (b * ROWS + r) % 4, (b * ROWS + r) * 37 % DESCS, 0);
+    load_base(0, base_for(0));
+    for (int l = 0; l < 4; l++)
+      for (int i = 0; i < DESCS; i++)
+        load_desc(l, i, make_desc(l, i, 0, 0, 24));
+    load_images(ALL_BANKS);
+    restart_banks(ALL_BANKS);
+  endtask
+
+  // Fire lists lists on every lane, at most one per row between restarts
+  task automatic walk_unterminated(int lists);
+    int done;
+    int batch;
+    int number;
+    int start;
+    done = 0;
+    while (done < lists) begin
+      batch = lists - done < NUM_BANKS * ROWS / 4 ? lists - done : NUM_BANKS * ROWS / 4;
+      for (int k = 0; k < batch; k++) begin
+        for (int l = 0; l < 4; l++) begin
+          number = 4 * k + l;
+          ev_push(number % 4, event_word(number / ROWS, number % ROWS, model.generation[number / ROWS], 1));
+        end
+      end
+
+      // Poll rarely, because the model counts its lists on every call
+      wait_events_sent(4000);
+      start = cycle;
+      while (lists_busy()) begin
+        if (cycle - start > 2 * batch * DESCS + 4000) begin
+          wait_lists(0);
+        end
+        step(64);
+      end
+      for (int l = 0; l < 4; l++)
+        model.finished[l].delete();
+      done += batch;
+      if (done % 4096 < batch || done == lists)
+        say($sformatf("%0d of %0d lists walked on every lane", done, lists));
+      restart_banks(ALL_BANKS);
+    end
+    step(32);
+    check_status(8'h02);
+  endtask
+
+  task automatic test_saturation();
+    cycle_limit = 20000000;
+
+    // Enter the bad-bank top from 0xFFFC to 0xFFFE, which the bench run leaves out
+    for (int entry = COUNTER_TOP - 3; entry < COUNTER_TOP; entry++) begin
+      enter_bad_bank_top(entry);
+      drops_in_one_cycle(1);
+    end
+
+    say("drive the bank, bad-bank and bad-packet counters to 0xFFFE");
+    reset_engine();
+    drive_counters(COUNTER_TOP - 1);
+    say("one more of each, to 0xFFFF");
+    drive_counters(1);
+    say("three more of each, which stay at 0xFFFF");
+    drive_counters(3);
+    drops_in_one_cycle(4);
+
+    say("walk unterminated lists on every lane to 0xFFFE list errors");
+    load_unterminated_lists();
+    walk_unterminated(COUNTER_TOP - 1);
+    say("one more list error on every lane, to 0xFFFF");
+    walk_unterminated(1);
+    say("three more, which stay at 0xFFFF");
+    walk_unterminated(3);
+    check_all_status();
+
+    say("reset clears every counter, which then counts from 0");
+    reset_engine();
+    check_all_status();
+    drive_counters(1);
+    load_unterminated_lists();
+    walk_unterminated(1);
+    check_all_status();
+  endtask
+
+  //--------------------------------------------------------------------------
 
   // A run takes a comma-separated list of tests, each from its own reset
   initial begin
@@ -2773,6 +3025,9 @@
         "base_update": test_base_update();
         "lane_queue": test_lane_queue();
         "reset": test_reset();
+        "bad_bank_top": test_bad_bank_top();
+        "bank_counter_top": test_bank_counter_top();
+        "saturation": test_saturation();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
       step(20);
diff -ru a/tb/sre_model.sv b/tb/sre_model.sv
--- a/tb/sre_model.sv
+++ b/tb/sre_model.sv
@@ -40,6 +40,11 @@
     return (value > LIMIT) ? 15'(LIMIT) : 15'(value);
   endfunction
 
+  // Statistics counters stop at 0xFFFF until reset
+  function automatic logic [15:0] count_up(logic [15:0] counter, int amount);
+    return (int'(counter) + amount > 'hffff) ? 16'hffff : 16'(int'(counter) + amount);
+  endfunction
+
   function automatic logic [31:0] event_word(int bank, int row, int generation, int increment);
     return {4'(bank), 7'(row), 8'(generation), 13'(increment)};
   endfunction
@@ -193,6 +198,10 @@
             add_alternative(outstanding[l][i]);
     endfunction
 
+    function void count_bad_header();
+      bad_header = count_up(bad_header, 1);
+    endfunction
+
     function void base_done();
       base[base_slot] = base_value;
       base_loaded[base_slot] = 1;
@@ -237,7 +246,7 @@
       bank = word[31:28];
       row = word[27:21];
       if (bank >= NUM_BANKS) begin
-        bad_bank++;
+        bad_bank = count_up(bad_bank, 1);
         return 0;
       end
       distance = word[20:13] - live[bank][row].generation;
@@ -251,9 +260,9 @@
       end else if (distance == 1) begin
         live[bank][row].parked = saturate(int'(live[bank][row].parked) + int'(word[12:0]));
       end else if (distance >= 128) begin
-        stale[bank]++;
+        stale[bank] = count_up(stale[bank], 1);
       end else begin
-        generation_errors[bank]++;
+        generation_errors[bank] = count_up(generation_errors[bank], 1);
       end
       return 0;
     endfunction
@@ -317,7 +326,7 @@
       entry.row = -1;
       walk(lane, start, -1, '0, entry.puts, unterminated);
       if (unterminated && !optional)
-        list_errors[lane]++;
+        list_errors[lane] = count_up(list_errors[lane], 1);
       if (base_open)
         add_alternative(entry);
       outstanding[lane].push_back(entry);
