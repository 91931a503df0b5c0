diff --git a/designs/ibe_channel.json b/designs/ibe_channel.json
index 58fdabd..05ed30d 100644
--- a/designs/ibe_channel.json
+++ b/designs/ibe_channel.json
@@ -81,8 +81,10 @@
       "+test=bist",
       "+test=edges",
       "+test=config",
+      "+test=restart",
       "+test=resets",
       "+test=resets +seed=2",
+      "+test=reset_outcomes",
       "+test=reset_sweep"
     ]
   },
diff --git a/designs/ibe_top.json b/designs/ibe_top.json
index eef2ced..10debf7 100644
--- a/designs/ibe_top.json
+++ b/designs/ibe_top.json
@@ -85,8 +85,10 @@
       "+test=bist",
       "+test=edges",
       "+test=config",
+      "+test=restart",
       "+test=resets",
       "+test=resets +seed=2",
+      "+test=reset_outcomes",
       "+test=reset_sweep"
     ]
   },
diff --git a/tb/ibe_tb_pkg.sv b/tb/ibe_tb_pkg.sv
index 91ee02c..c0053f7 100644
--- a/tb/ibe_tb_pkg.sv
+++ b/tb/ibe_tb_pkg.sv
@@ -267,9 +267,14 @@ package ibe_tb_pkg;
   class ibe_config_history;
     ibe_config_event events[$];
     realtime         window_ns;
+    int              register_event[REGISTERS];
+    int              reset_event;
 
     function new(realtime window);
       window_ns = window;
+      reset_event = -1;
+      foreach (register_event[a])
+        register_event[a] = -1;
     endfunction
 
     function void add(realtime at, event_kind_t kind, int address, int value);
@@ -281,6 +286,12 @@ package ibe_tb_pkg;
       item.value = value;
       item.maybe = 0;
       events.push_back(item);
+
+      // index the last event of each register, which the gain check asks for every cycle
+      if (kind == EVENT_REGISTER && address < REGISTERS)
+        register_event[address] = events.size() - 1;
+      if (kind == EVENT_RESET || kind == EVENT_WIPE)
+        reset_event = events.size() - 1;
     endfunction
 
     // Mark the last write before a reset as possibly dropped
@@ -355,10 +366,12 @@ package ibe_tb_pkg;
     endfunction
 
     function realtime last_time(int addresses);
-      for (int i = events.size() - 1; i >= 0; i--)
-        if (relevant(events[i], addresses, -1))
-          return events[i].time_ns;
-      return -1.0e9;
+      int last;
+      last = reset_event;
+      for (int a = 0; a < REGISTERS; a++)
+        if (addresses[a] && register_event[a] > last)
+          last = register_event[a];
+      return (last >= 0) ? events[last].time_ns : -1.0e9;
     endfunction
   endclass
 
@@ -397,6 +410,10 @@ package ibe_tb_pkg;
     int               pass_gap[4];
     int               drop_count;
     int               seen_drop_count;
+    bit               wrong_shot[4];
+    bit               wrong_lag[4];
+    bit               wrong_score[4];
+    bit               wrong_other[4];
 
     function new(int shot_number, ibe_shot_plan shot_plan);
       number = shot_number;
@@ -404,6 +421,43 @@ package ibe_tb_pkg;
       complete = 0;
       computed = 0;
       received = 0;
+      for (int c = 0; c < 4; c++) begin
+        wrong_shot[c] = 0;
+        wrong_lag[c] = 0;
+        wrong_score[c] = 0;
+        wrong_other[c] = 0;
+      end
+    endfunction
+
+    // Note the fields of a record that no candidate gives
+    function void mark(echo_record_t seen, echo_record_t wanted, int channel);
+      if (seen.shot != wanted.shot)
+        wrong_shot[channel] = 1;
+      if (seen.lag != wanted.lag)
+        wrong_lag[channel] = 1;
+      if (seen.score != wanted.score)
+        wrong_score[channel] = 1;
+      if (seen.valid != wanted.valid || seen.passes != wanted.passes)
+        wrong_other[channel] = 1;
+    endfunction
+
+    static function string channel_list(string field, bit flags[4]);
+      string text;
+      text = "";
+      for (int c = 0; c < 4; c++)
+        if (flags[c])
+          text = {text, $sformatf(" %0d", c)};
+      return (text == "") ? "" : {", ", field, " on channels", text};
+    endfunction
+
+    // Wrong fields by channel, or an empty string for an exact shot
+    function string wrong_fields();
+      string text;
+      text = {channel_list("lag", wrong_lag), channel_list("score", wrong_score),
+              channel_list("shot number", wrong_shot), channel_list("valid or passes", wrong_other)};
+      if (received != 16)
+        text = {text, $sformatf(", %0d of 16 records", received)};
+      return (text == "") ? "" : text.substr(2, text.len() - 1);
     endfunction
 
     // Run the model once for each candidate setting
@@ -465,10 +519,12 @@ package ibe_tb_pkg;
     int                largest_gap;
     real               largest_latency;
     realtime           arrival[$];
+    bit                in_order;
 
     function new(ibe_config_history config_history, real period);
       history = config_history;
       period_ns = period;
+      in_order = 0;
       counted_drops = 0;
       drop_slack = 0;
       current = null;
@@ -528,6 +584,14 @@ package ibe_tb_pkg;
       drop_slack = 0;
     endfunction
 
+    // Forget the queued shots that a reset lost from the FIFO, leaving every count as it is
+    function int lose_queued();
+      int lost;
+      lost = queue.size();
+      queue.delete();
+      return lost;
+    endfunction
+
     // Count the shot being written as abandoned at a link reset
     function void link_reset();
       if (current != null) begin
@@ -549,15 +613,20 @@ package ibe_tb_pkg;
       string difference;
       seen = echo_record_t'(beat);
 
-      // count skipped shots as dropped at the start of a shot
+      // count skipped shots as dropped at the start of a shot. In order, the
+      // oldest shot is taken whatever its SHOT field, so that a wrong shot
+      // number is reported as a field of that shot.
       if (current == null) begin
         found = -1;
-        foreach (queue[i]) begin
-          if (queue[i].number == seen.shot) begin
-            found = i;
-            break;
+        if (in_order && queue.size() > 0)
+          found = 0;
+        else
+          foreach (queue[i]) begin
+            if (queue[i].number == seen.shot) begin
+              found = i;
+              break;
+            end
           end
-        end
         if (found < 0) begin
           ibe_log::error($sformatf("record of an unexpected shot: %s", describe_record(seen)));
           return;
@@ -582,7 +651,7 @@ package ibe_tb_pkg;
 
       // one record against every surviving candidate
       position = current.received;
-      if (seen.shot != current.number || seen.channel != position / 4 || seen.rank != position % 4) begin
+      if ((seen.shot != current.number && !in_order) || seen.channel != position / 4 || seen.rank != position % 4) begin
         ibe_log::error($sformatf("record out of order, expected shot %0d record %0d: %s", current.number, position,
                                  describe_record(seen)));
         current = null;
@@ -599,6 +668,7 @@ package ibe_tb_pkg;
         difference = compare_record(seen, current.expected[position]);
         ibe_log::error($sformatf("record mismatch (seen/expected)%s: %s", difference, describe_record(seen)));
         ibe_log::note($sformatf("expected %s", describe_record(current.expected[position])));
+        current.mark(seen, current.expected[position], position / 4);
         foreach (current.alive[k])
           current.alive[k] = 1;
       end
diff --git a/tb/ibe_top_tb.sv b/tb/ibe_top_tb.sv
index 2c34ed0..0341d8e 100644
--- a/tb/ibe_top_tb.sv
+++ b/tb/ibe_top_tb.sv
@@ -809,7 +809,11 @@ module ibe_top_tb;
       "bist": test_bist();
       "edges": test_edges();
       "config": test_config();
+      "restart": test_restart();
       "resets": test_resets();
+      "beat_resets": test_beat_resets();
+      "reset_losses": test_reset_losses();
+      "reset_outcomes": test_reset_outcomes();
       "reset_sweep": test_reset_sweep();
       default: begin
         fail($sformatf("unknown test %s", test_name));
diff --git a/tb/ibe_top_tb_tests.svh b/tb/ibe_top_tb_tests.svh
index 388463d..a8b3614 100644
--- a/tb/ibe_top_tb_tests.svh
+++ b/tb/ibe_top_tb_tests.svh
@@ -660,10 +660,34 @@
                      2 * SHOT_CYCLES + 1, 2 * SHOT_CYCLES + 50));
   endtask
 
+  // One echo a channel and a ramp that rises by 24 a sample, fast enough for
+  // RISE_MIN 20 and too slow for 28
+  function automatic ibe_shot_plan rise_plan(bit [31:0] code);
+    ibe_shot_plan plan;
+    plan = new("ramps after a RISE_MIN write in the window");
+    for (int c = 0; c < 4; c++) begin
+      plan.add_echo(c, code, 1000 + 100 * c, 34);
+      plan.add_ramp(c, 2800 + 40 * c, 24, 96, 8);
+    end
+    return plan;
+  endfunction
+
+  function automatic bit same_records(ibe_channel_model first, ibe_channel_model second, int channel);
+    for (int r = 0; r < ENTRIES; r++)
+      if (first.record(0, channel, r, 0) != second.record(0, channel, r, 0))
+        return 0;
+    return 1;
+  endfunction
+
   task automatic test_config();
     bit [31:0] data[$];
     int values[12];
     real offsets[8];
+    ibe_shot_plan plan;
+    ibe_channel_model window_model;
+    ibe_channel_model late_model;
+    model_config_t settings;
+    model_config_t late_settings;
     watchdog_ns = 1500000.0;
     bring_up(200.0, 0);
 
@@ -701,6 +725,27 @@
     write_register(ADDR_GAIN0, 7);
     expect_gains(7, 22, 13, 14);
 
+    // shot 0, ramps that only the window-start RISE_MIN marks
+    plan = rise_plan(bench_code[0]);
+    plan_queue.push_back(plan);
+    settings = settings_now();
+
+    // The passes of shot 0 take the SCORE_MIN written in its window
+    settings.score_min = 4500;
+    late_settings = settings;
+    late_settings.rise_min = 28;
+    for (int c = 0; c < 4; c++) begin
+      window_model = plan_model(plan, c, bench_code[0], settings);
+      late_model = plan_model(plan, c, bench_code[0], late_settings);
+      expect_stimulus(list_has_lag(window_model.result(), 1000 + 100 * c),
+                      $sformatf("an echo at lag %0d", 1000 + 100 * c));
+      expect_stimulus(window_model.mask[0][2800 + 40 * c] && !late_model.mask[0][2800 + 40 * c]
+                      && !same_records(window_model, late_model, c),
+                      $sformatf("a ramp on channel %0d whose records change with RISE_MIN 28", c));
+      progress($sformatf("shot 0 channel %0d: %0d passes with RISE_MIN 20, %0d with 28", c, window_model.passes,
+                         late_model.passes));
+    end
+
     // write registers during a window and during a pass
     set_run(1);
     wait_windows(1);
@@ -745,6 +790,282 @@
     progress($sformatf("%0d shots with more than one possible setting", scoreboard.ambiguous_shots));
   endtask
 
+  // Run-bit restarts
+
+  // Points at which RUN is cleared, passes 1 to 3 by their number
+  localparam int CLEAR_WINDOW = 0;
+  localparam int CLEAR_BEATS = 4;
+
+  string             clear_names[5] = '{"the window", "pass 1", "pass 2", "pass 3", "the previous shot's result beats"};
+  string             case_labels[$];
+  ibe_expected_shot  case_last[$];
+  ibe_expected_shot  case_first[$];
+  int                case_offset[$];
+  bit                case_restarted[$];
+  int                restart_lead[int];
+  int                default_lead;
+
+  // Pass length from the records' PASS_EXTRA, since every pass of the design takes
+  // equally long. Before the first record 12 extra cycles stand in, which only
+  // places RUN writes in the middle of a pass.
+  function automatic int pass_length();
+    return WINDOW_SAMPLES / LANES + ((scoreboard.largest_extra > 0) ? scoreboard.largest_extra : 12);
+  endfunction
+
+  // Middle of beat i of a result after a number of passes. Beat 0 is on result_valid
+  // from the third edge after the window's last word, plus the passes.
+  function automatic realtime beat_time(ibe_expected_shot shot, int passes, int beat);
+    return shot.first_time + (WINDOW_WORDS + 2 + passes * pass_length() + beat + 0.5) * sample_period;
+  endfunction
+
+  // Every shot of a chain takes three passes on every channel, with a late echo that
+  // the last pass subtracts with the bank's code, and shot 0 has foreign pulses
+  // over its earliest echo as well
+  function automatic ibe_shot_plan chain_plan(int number);
+    ibe_shot_plan plan;
+    plan = subtract_plan(bench_code[number], LAST_LAG);
+    if (number == 0) begin
+      plan.label = {plan.label, ", foreign pulses over the earliest echo"};
+      for (int c = 0; c < 4; c++)
+        plan.add_burst(c, stimulus_random, 160 + 40 * c, 16, 110);
+    end
+    return plan;
+  endfunction
+
+  function automatic int phase_key(real cycles);
+    return $rtoi((cycles - $floor(cycles)) * 100.0 + 0.5) % 100;
+  endfunction
+
+  // Link edge at which a set of RUN restarts the given number of cycles after the last
+  // shot's start. The delay to the window depends on the link edge's phase against
+  // the sample clock, and is learned per phase from the restarts seen so far.
+  function automatic bit restart_edge(ibe_expected_shot last, int target, bit learned_only, output realtime at);
+    realtime rising;
+    real cycles;
+    int key;
+    int lead;
+    rising = next_link_edge(last.first_time + (target - 24) * sample_period);
+    for (int j = 0; j < 24; j++) begin
+      cycles = (rising - last.first_time) / sample_period;
+      key = phase_key(cycles);
+      lead = restart_lead.exists(key) ? restart_lead[key] : default_lead;
+      if ($rtoi($floor(cycles)) + lead == target && (restart_lead.exists(key) || !learned_only)) begin
+        at = rising;
+        return 1;
+      end
+      rising += link_period;
+    end
+    return 0;
+  endfunction
+
+  task automatic next_chain_shot();
+    int started;
+    started = windows_started;
+    plan_queue.push_back(chain_plan(next_shot_number));
+    wait_windows(started + 1);
+  endtask
+
+  // Let shots run until the given one would be the last shot of a clear at the point
+  task automatic run_to_last(int point, int number);
+    while ((window_shot.number + ((point == CLEAR_BEATS) ? 1 : 0)) % 256 < number)
+      next_chain_shot();
+  endtask
+
+  // Pick the next fine offset that a link edge of this shot's phase reaches,
+  // from the highest left
+  function automatic int fine_offset(ref int remaining[$]);
+    realtime ignored;
+    foreach (remaining[i])
+      if (restart_edge(window_shot, remaining[i], remaining[i] <= SHOT_CYCLES + 3, ignored))
+        return remaining[i];
+
+    // take an offset already run when this shot's phase reaches none of those left
+    for (int d = SHOT_CYCLES + 40; d > SHOT_CYCLES + 3; d--)
+      if (restart_edge(window_shot, d, 0, ignored))
+        return d;
+    return -1;
+  endfunction
+
+  // Clear RUN at a point of the last shot and set it again so that the restart
+  // follows the last shot's start by the target, or before the boundary
+  task automatic restart_case(int point, int target, int last_number, bit before_boundary);
+    ibe_expected_shot last;
+    ibe_expected_shot previous;
+    realtime cleared;
+    realtime set_at;
+    longint saved_cycle;
+    int started;
+    int offset;
+    int number;
+    int planned;
+    real cycles;
+    string label;
+    run_to_last(point, last_number);
+
+    // clear RUN in the last shot, or in the previous shot's beats while the last one starts
+    if (point == CLEAR_BEATS) begin
+      previous = window_shot;
+      plan_queue.push_back(chain_plan(next_shot_number));
+      cleared = next_link_edge(beat_time(previous, 3, 1) - 0.5 * sample_period);
+    end else begin
+      last = window_shot;
+      case (point)
+        CLEAR_WINDOW: cleared = next_link_edge(last.first_time + 200.0 * sample_period);
+        default: cleared = next_link_edge(last.first_time + (WINDOW_WORDS + 2 + (point - 0.5) * pass_length()) *
+                                          sample_period);
+      endcase
+    end
+    write_at_edge(ADDR_CTRL, 0, cleared);
+    if (point == CLEAR_BEATS) begin
+      last = window_shot;
+      if (last.number != previous.number + 1)
+        fail($sformatf("shot %0d had not started when RUN was cleared in the beats of shot %0d", previous.number + 1,
+                       previous.number));
+    end
+    label = $sformatf("shot %0d, RUN cleared in %s", last.number, clear_names[point]);
+    if (cleared > last.first_time + (SHOT_CYCLES - 60) * sample_period)
+      fail($sformatf("%s too close to the boundary", label));
+
+    // set RUN again
+    started = windows_started;
+    saved_cycle = last_window_cycle;
+    if (before_boundary) begin
+      set_at = next_link_edge(last.first_time + (WINDOW_WORDS + 2 + 1.5 * pass_length()) * sample_period);
+      plan_queue.push_back(chain_plan(last.number + 1));
+      write_at_edge(ADDR_CTRL, 1, set_at);
+
+      // the sequencer never saw RUN clear, so the numbering goes on
+      next_shot_number = (last.number + 1) % 256;
+      last_window_cycle = saved_cycle;
+      label = {label, ", set again in pass 2"};
+    end else begin
+      // move on a cycle where no link edge of this shot's phase reaches the target
+      planned = target;
+      while (!restart_edge(last, planned, planned <= SHOT_CYCLES + 3, set_at) && planned < target + 3)
+        planned++;
+      if (planned == target + 3) begin
+        fail($sformatf("no link edge restarts %0d to %0d cycles after shot %0d", target, planned, last.number));
+        return;
+      end
+      plan_queue.push_back(chain_plan(0));
+      write_at_edge(ADDR_CTRL, 1, set_at);
+      label = {label, $sformatf(", set for a restart %0d cycles after it", planned)};
+    end
+    progress(label);
+
+    // check the restart's window
+    wait_windows(started + 1);
+    offset = $rtoi((window_shot.first_time - last.first_time) / sample_period + 0.5);
+    number = before_boundary ? (last.number + 1) % 256 : 0;
+    if (window_shot.number != number)
+      fail($sformatf("%s: shot %0d started, expected %0d", label, window_shot.number, number));
+    if (before_boundary && offset != SHOT_CYCLES)
+      fail($sformatf("%s: next shot %0d cycles after shot %0d", label, offset, last.number));
+    if (!before_boundary) begin
+      cycles = (set_at - last.first_time) / sample_period;
+      restart_lead[phase_key(cycles)] = offset - $rtoi($floor(cycles));
+      if (restart_lead.num() == 1)
+        default_lead = offset - $rtoi($floor(cycles));
+      if (offset <= SHOT_CYCLES)
+        fail($sformatf("%s: restart %0d cycles after shot %0d, inside its shot period", label, offset, last.number));
+      if (offset != planned)
+        progress($sformatf("restart %0d cycles after shot %0d, planned %0d", offset, last.number, planned));
+    end
+    progress($sformatf("shot %0d started %0d cycles after shot %0d", window_shot.number, offset, last.number));
+    case_labels.push_back(label);
+    case_last.push_back(last);
+    case_first.push_back(window_shot);
+    case_offset.push_back(offset);
+    case_restarted.push_back(!before_boundary);
+  endtask
+
+  task automatic test_restart();
+    int coarse[$];
+    int coarse_last[$];
+    int remaining[$];
+    int chosen;
+    int last_number;
+    int restarts;
+    int odd_offsets[2];
+    string wrong;
+    string wrong_first;
+    watchdog_ns = 180.0 * SHOT_CYCLES * sample_period;
+    scoreboard.in_order = 1;
+    default_lead = 12;
+    bring_up(200.0, 16);
+    plan_queue.push_back(chain_plan(0));
+    set_run(1);
+    wait_windows(1);
+
+    // restarts from one shot period to past two after an even last shot, clearing
+    // RUN at every point of the shot in turn. Only a last shot other than 0 shows a
+    // wrong shot number.
+    coarse = '{SHOT_CYCLES + 100, 2 * SHOT_CYCLES + 1, SHOT_CYCLES + 300, SHOT_CYCLES + 400};
+    coarse_last = '{0, 0, 2, 0};
+    foreach (coarse[i])
+      restart_case(i % 4, coarse[i], coarse_last[i], 0);
+    restart_case(CLEAR_BEATS, SHOT_CYCLES + 20, 2, 0);
+
+    // every cycle from the earliest restart on, downwards so that the delay of
+    // every link edge phase is known before the earliest cycles. Every third
+    // case of the upper half runs up to shot 2 first, to show the shot number.
+    for (int d = 40; d >= 1; d--)
+      remaining.push_back(SHOT_CYCLES + d);
+    for (int i = 0; i < 60 && remaining.size() > 0; i++) begin
+      last_number = (i < 18 && i % 3 == 0) ? 2 : 0;
+      run_to_last(CLEAR_WINDOW, last_number);
+      chosen = fine_offset(remaining);
+      if (chosen < 0) begin
+        fail($sformatf("no restart offset reachable after shot %0d", window_shot.number));
+        break;
+      end
+      restart_case(i % 4, chosen, last_number, 0);
+      for (int j = remaining.size() - 1; j >= 0; j--)
+        if (remaining[j] == case_offset[case_offset.size() - 1])
+          remaining.delete(j);
+    end
+    if (remaining.size() > 0)
+      fail($sformatf("%0d restart offsets from %0d to %0d not reached, the first %0d", remaining.size(),
+                     SHOT_CYCLES + 1, SHOT_CYCLES + 40, remaining[0]));
+
+    // RUN set again before the boundary, then restarts after odd last shots
+    restart_case(CLEAR_WINDOW, 0, 0, 1);
+    odd_offsets = '{SHOT_CYCLES + 1, SHOT_CYCLES + 30};
+    foreach (odd_offsets[i])
+      restart_case(i + 1, odd_offsets[i], 1, 0);
+    wait_sample_cycles(100);
+    set_run(0);
+    wait_records();
+
+    // every last shot must have run three passes on every channel
+    foreach (case_last[i])
+      for (int c = 0; c < 4; c++)
+        if (case_last[i].computed && case_last[i].passes[4 * case_last[i].survivor() + c] != 3)
+          expect_stimulus(0, $sformatf("three passes on channel %0d of shot %0d", c, case_last[i].number));
+
+    // Report the cases whose last shot came back wrong. The first shot after the
+    // set is the next case's last shot, so only the final case reports its own.
+    restarts = 0;
+    foreach (case_last[i]) begin
+      wrong = case_last[i].wrong_fields();
+      if (case_restarted[i] && case_last[i].received == 16 && case_first[i].received == 16)
+        restarts++;
+      if (wrong != "")
+        ibe_log::note($sformatf("restart offset %0d (%s): %s", case_offset[i], case_labels[i], wrong));
+    end
+    wrong_first = case_first[case_first.size() - 1].wrong_fields();
+    if (wrong_first != "")
+      ibe_log::note($sformatf("shot %0d after the last restart: %s", case_first[case_first.size() - 1].number,
+                              wrong_first));
+    $display("restart: %0d cases, %0d restarts checked", case_last.size(), restarts);
+    $display("FIGURE restarts_checked %0d", restarts);
+    if (scoreboard.shots_checked != windows_started || scoreboard.records_checked != 16 * windows_started
+        || scoreboard.shots_dropped != 0)
+      fail($sformatf("%0d shots and %0d records checked, %0d shots dropped, expected %0d, %0d and 0",
+                     scoreboard.shots_checked, scoreboard.records_checked, scoreboard.shots_dropped, windows_started,
+                     16 * windows_started));
+  endtask
+
   // Resets in the middle of traffic
 
   // Wait until the sender offers a data word while cfg_ready is high
@@ -773,6 +1094,304 @@
     set_run(1);
   endtask
 
+  // Resets inside a partition's result beats
+
+  function automatic ibe_shot_plan beat_plan(bit [31:0] code);
+    ibe_shot_plan plan;
+    plan = new("one pass on channel 0, two on channel 1, three on channels 2 and 3");
+    for (int c = 0; c < 4; c++)
+      plan.add_noise(c, stimulus_random, 3);
+    plan.add_echo(1, code, 900, 30);
+    plan.add_echo(1, code, 2500, 20);
+    for (int c = 2; c < 4; c++) begin
+      plan.add_echo(c, code, 300 + 100 * c, 36);
+      plan.add_echo(c, code, 2000 + 50 * c, 30);
+      plan.add_alternating(c, 1200 + 200 * c, 96, 60);
+    end
+    return plan;
+  endfunction
+
+  // Pulse one reset in a beat of the second shot from now, whose channels take one,
+  // two and three passes. Beat 5 is the cycle after the last beat, before the
+  // merger counts the result.
+  task automatic reset_in_beats(bit sample, int passes, int beat);
+    ibe_shot_plan plan;
+    ibe_channel_model channel_model;
+    ibe_expected_shot shot;
+    int started;
+    int number;
+    int checked;
+    int dropped;
+    int wanted[4];
+    longint limit;
+    string domain;
+    domain = sample ? "sample" : "link";
+
+    // plan the shot, writing the codes first after a sample reset
+    started = windows_started;
+    checked = scoreboard.shots_checked;
+    number = next_shot_number;
+    if (!run_on) begin
+      write_codes(0, 16);
+      number = 0;
+    end
+    plan_queue.push_back(default_plan(number));
+    plan = beat_plan(bench_code[(number + 1) % 256]);
+    plan_queue.push_back(plan);
+    wanted = '{1, 2, 3, 3};
+    for (int c = 0; c < 4; c++) begin
+      channel_model = plan_model(plan, c, bench_code[(number + 1) % 256], reset_config());
+      expect_stimulus(channel_model.passes == wanted[c], $sformatf("%0d passes on channel %0d", wanted[c], c));
+    end
+    if (!run_on)
+      set_run(1);
+    wait_windows(started + 2);
+    shot = window_shot;
+
+    // time the beats once the shot before is checked, whose records give the pass length
+    limit = sample_cycles + SHOT_CYCLES / 2;
+    while (scoreboard.shots_checked == checked && sample_cycles < limit)
+      @(sample_after_edge);
+    if (scoreboard.shots_checked == checked)
+      fail($sformatf("no shot checked between the reset before and shot %0d", shot.number));
+    if (scoreboard.largest_extra == 0)
+      fail("no pass length known from the records before the beat reset");
+
+    // assert the reset in the middle of the beat
+    dropped = scoreboard.shots_dropped;
+    wait_until(beat_time(shot, passes, beat));
+    if (beat < 5)
+      progress($sformatf("%s reset in beat %0d of shot %0d's results after %0d passes", domain, beat, shot.number,
+                         passes));
+    else
+      progress($sformatf("%s reset in the cycle after the last beat of shot %0d's results after %0d passes", domain,
+                         shot.number, passes));
+    if (sample)
+      pulse_resets(1, 0, reset_length, 0.0);
+    else
+      pulse_resets(0, 1, 0.0, reset_length);
+
+    // A link reset leaves the shot to the merger, which writes it or drops and counts it
+    if (!sample) begin
+      limit = sample_cycles + 3 * SHOT_CYCLES;
+      while (shot.received < 16 && scoreboard.shots_dropped == dropped && sample_cycles < limit)
+        @(sample_after_edge);
+      if (shot.received == 16)
+        progress($sformatf("shot %0d came out whole after the link reset", shot.number));
+      else if (scoreboard.shots_dropped > dropped)
+        progress($sformatf("shot %0d dropped and counted after the link reset", shot.number));
+      else
+        fail($sformatf("shot %0d neither came out nor was counted after the link reset", shot.number));
+    end
+  endtask
+
+  task automatic test_beat_resets();
+    watchdog_ns = 40.0 * SHOT_CYCLES * sample_period;
+    bring_up(reset_length, 16);
+    beat_reset_cases();
+  endtask
+
+  task automatic beat_reset_cases();
+    reset_in_beats(1, 3, 2);
+    reset_in_beats(1, 1, 1);
+    reset_in_beats(1, 3, 5);
+    reset_in_beats(0, 3, 3);
+    reset_in_beats(0, 1, 2);
+    wait_windows(windows_started + 2);
+    wait_sample_cycles(100);
+    set_run(0);
+    wait_records();
+    if (scoreboard.shots_checked < 8)
+      fail($sformatf("%0d shots checked, expected at least 8", scoreboard.shots_checked));
+  endtask
+
+  // Shots and records that a reset loses without a count
+
+  localparam int LOSS_IN_WINDOW = 0;
+  localparam int LOSS_BIST_CYCLES = 200;
+
+  string loss_points[4] = '{"the window", "pass 1", "pass 2", "pass 3"};
+  int    losses_checked;
+  int    losses_planned;
+
+  // Restart and check that the next shot comes out exact, with nothing counted and no
+  // record of the lost shots before it
+  task automatic check_after_loss(string label, int lost, int beats_at_reset, int dropped, bit write_codes_first);
+    ibe_expected_shot shot;
+    string wrong;
+    int started;
+    losses_planned += lost;
+    started = windows_started;
+    if (write_codes_first)
+      write_codes(0, 16);
+    set_run(1);
+    wait_windows(started + 1);
+    shot = window_shot;
+    set_run(0);
+
+    // every beat before the next window ends belongs to a lost shot
+    while (!shot.complete)
+      @(sample_after_edge);
+    if (beats != beats_at_reset)
+      fail($sformatf("%s: %0d records came out after the reset", label, beats - beats_at_reset));
+    wait_records();
+
+    wrong = shot.wrong_fields();
+    if (wrong != "")
+      fail($sformatf("%s: shot %0d after the reset is not exact: %s", label, shot.number, wrong));
+    if (shot.seen_drop_count != 0 || scoreboard.shots_dropped != dropped)
+      fail($sformatf("%s: DROP_COUNT %0d in shot %0d and %0d shots dropped, expected 0 and 0", label,
+                     shot.seen_drop_count, shot.number, scoreboard.shots_dropped - dropped));
+    if (wrong == "" && shot.seen_drop_count == 0 && scoreboard.shots_dropped == dropped
+        && beats == beats_at_reset + 16) begin
+      losses_checked += lost;
+      progress($sformatf("%s: %0d lost without a count, shot %0d after it exact", label, lost, shot.number));
+    end
+  endtask
+
+  // Cut a shot with a sample reset or bist_mode in its window or in one of its passes
+  task automatic loss_in_shot(bit bist, int point);
+    ibe_shot_plan plan;
+    ibe_channel_model channel_model;
+    ibe_expected_shot shot;
+    realtime at;
+    int started;
+    int dropped;
+    int beats_at_reset;
+    string label;
+
+    // start a shot with three passes on every channel and leave RUN set
+    plan = chain_plan(0);
+    for (int c = 0; c < 4; c++) begin
+      channel_model = plan_model(plan, c, bench_code[0], reset_config());
+      expect_stimulus(channel_model.passes == 3, $sformatf("three passes on channel %0d", c));
+    end
+    started = windows_started;
+    plan_queue.push_back(plan);
+    set_run(1);
+    wait_windows(started + 1);
+    shot = window_shot;
+    label = $sformatf("in %s of shot %0d", loss_points[point], shot.number);
+    if (bist)
+      label = {"bist_mode ", label};
+    else
+      label = {"sample reset ", label};
+
+    // reach the middle of the window or of the pass
+    if (point == LOSS_IN_WINDOW)
+      at = shot.first_time + (WINDOW_WORDS / 2) * sample_period;
+    else
+      at = shot.first_time + (WINDOW_WORDS + 2 + (point - 0.5) * pass_length()) * sample_period;
+    if (at > shot.first_time + (SHOT_CYCLES - 20) * sample_period)
+      fail($sformatf("%s reaches the next shot's start", label));
+    wait_until(at);
+    if (scoreboard.pending() != 1)
+      fail($sformatf("%s: %0d shots open, expected only shot %0d", label, scoreboard.pending(), shot.number));
+    dropped = scoreboard.shots_dropped;
+    beats_at_reset = beats;
+    progress(label);
+    if (bist) begin
+      enter_bist();
+      wait_sample_cycles(LOSS_BIST_CYCLES);
+      leave_bist();
+    end else begin
+      pulse_resets(1, 0, reset_length, 0.0);
+    end
+
+    // RUN is 0 after the reset, so no shot starts for a whole shot period
+    wait_sample_cycles(SHOT_CYCLES + 100);
+    if (windows_started != started + 1)
+      fail($sformatf("%s: %0d shots started after the reset with RUN not set", label,
+                     windows_started - started - 1));
+    check_after_loss(label, 1, beats_at_reset, dropped, 1);
+  endtask
+
+  // Fill the FIFO with two shots while echo_ready is low, then reset one domain
+  task automatic loss_in_fifo(bit sample);
+    ibe_expected_shot last;
+    int started;
+    int held;
+    int dropped;
+    int beats_at_reset;
+    string label;
+
+    // run two shots and stop, with echo_ready low
+    ready_percent = 0;
+    started = windows_started;
+    plan_queue.push_back(chain_plan(0));
+    plan_queue.push_back(chain_plan(1));
+    set_run(1);
+    wait_windows(started + 2);
+    last = window_shot;
+    set_run(0);
+
+    // wait until the last shot is surely in the FIFO
+    wait_until(beat_time(last, 3, 5) + 200.0 * sample_period);
+    held = scoreboard.pending();
+    label = $sformatf("reset with shots %0d and %0d in the FIFO", last.number - 1, last.number);
+    if (sample)
+      label = {"sample ", label};
+    else
+      label = {"link ", label};
+    if (held != 2 || echo_valid !== 1'b1)
+      fail($sformatf("%s: %0d shots open and echo_valid %b, expected 2 and 1", label, held, echo_valid));
+    dropped = scoreboard.shots_dropped;
+    beats_at_reset = beats;
+    progress(label);
+    if (sample) begin
+      pulse_resets(1, 0, reset_length, 0.0);
+    end else begin
+      pulse_resets(0, 1, 0.0, reset_length);
+      void'(scoreboard.lose_queued());
+    end
+
+    // raise echo_ready and see that nothing comes out
+    wait_sample_cycles(20);
+    ready_percent = 100;
+    wait_sample_cycles(400);
+    if (beats != beats_at_reset)
+      fail($sformatf("%s: %0d records came out after echo_ready rose", label, beats - beats_at_reset));
+    check_after_loss(label, held, beats_at_reset, dropped, sample);
+  endtask
+
+  task automatic test_reset_losses();
+    watchdog_ns = 80.0 * SHOT_CYCLES * sample_period;
+    bring_up(reset_length, 16);
+    reset_loss_cases();
+  endtask
+
+  // Run the reset cases of the result beats and then the losses, with both domains reset
+  // between them, since the sign-off bench holds twelve runs at most
+  task automatic test_reset_outcomes();
+    watchdog_ns = 120.0 * SHOT_CYCLES * sample_period;
+    bring_up(reset_length, 16);
+    beat_reset_cases();
+    bring_up(reset_length, 16);
+    reset_loss_cases();
+  endtask
+
+  task automatic reset_loss_cases();
+    losses_checked = 0;
+    losses_planned = 0;
+
+    // one exact shot first, whose records give the pass length
+    check_after_loss("first shot", 0, beats, scoreboard.shots_dropped, 0);
+    if (scoreboard.largest_extra == 0)
+      fail("no pass length known from the first shot");
+
+    for (int point = 0; point < 4; point++)
+      loss_in_shot(0, point);
+    for (int point = 0; point < 4; point++)
+      loss_in_shot(1, point);
+    loss_in_fifo(1);
+    loss_in_fifo(0);
+
+    $display("reset_losses: %0d of %0d lost shots checked, none counted", losses_checked, losses_planned);
+    $display("FIGURE losses_checked %0d", losses_checked);
+    if (losses_checked != 12 || losses_planned != 12)
+      fail($sformatf("%0d of %0d lost shots checked, expected 12 of 12", losses_checked, losses_planned));
+  endtask
+
   task automatic test_resets();
     int taken;
     watchdog_ns = 1500000.0;
diff --git a/tb/reference/runs.txt b/tb/reference/runs.txt
index a2b5ef6..f8f4ca1 100644
--- a/tb/reference/runs.txt
+++ b/tb/reference/runs.txt
@@ -8,6 +8,9 @@ backpressure_1  x       +test=backpressure +seed=1
 bist_1          x       +test=bist +seed=1
 edges_1         x       +test=edges +seed=1
 config_1        x       +test=config +seed=1
+restart_1       x       +test=restart +seed=1
 resets_1        x       +test=resets +seed=1
 resets_2        random  +test=resets +seed=2 +verilator+rand+reset+2
+beat_resets_1   x       +test=beat_resets +seed=1
+reset_losses_1  x       +test=reset_losses +seed=1
 reset_sweep_1   x       +test=reset_sweep +seed=1
diff --git a/tb/run_bench.sh b/tb/run_bench.sh
index c72c3b2..c92ad1f 100755
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -55,8 +55,10 @@ runs=(
   "+test=bist"
   "+test=edges"
   "+test=config"
+  "+test=restart"
   "+test=resets"
   "+test=resets +seed=2 +verilator+rand+reset+2"
+  "+test=reset_outcomes"
   "+test=reset_sweep"
 )
 
