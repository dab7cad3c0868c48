diff --git a/tb/README.rst b/tb/README.rst
index b8283e9..78f1e61 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -84,7 +84,10 @@ Runs
        pairs of which only one grows, repeated until the entries wrap
    * - ``backpressure``
      - ``m_llr_ready`` toggling, ``s_sym_valid`` gaps, a triple and a
-       same-bank pair under back-pressure
+       same-bank pair under back-pressure, then the ``backpressure`` and
+       ``workload`` scripts under each of five ``m_llr_ready`` patterns,
+       from both resets before every script, printing the beats checked
+       under each pattern (see *Stalls on the LLR stream*)
    * - ``results``
      - Results out of order, for no job, with a stale generation, repeated,
        for a queued job, for a finished packet, before the last beat, a
@@ -97,7 +100,12 @@ Runs
        later by a job that gets no answer, held 400 cycles after its first
        beat with ``RESULT_TIMEOUT`` = 16 and read open about 160 cycles after
        its own last beat, and two singles queued in entries 18 and 1 with the
-       one in entry 18 older (see *Queue order across the entry search*)
+       one in entry 18 older (see *Queue order across the entry search*),
+       then, from both resets, 17 passes 12 cycles before the job's last
+       beat with a descriptor or a stray result from 4 cycles before that
+       beat to 3 after it, each followed by a single left to time out with
+       ``RESULT_TIMEOUT`` = 4, each time-out held to the cycle that
+       release 1.0 gives it (see *Early results and the time-out*)
    * - ``evict``
      - A full store, eviction of the oldest waiting slot, an arriving replica
        next to its own packet's oldest slot, eviction beside a sibling's open
@@ -136,6 +144,145 @@ Runs
      - 76 bursts of one-, two- and three-copy packets with ``m_llr_ready``
        high and prompt results, printing ``FIGURE combine_cycles``
 
+Stalls on the LLR stream
+------------------------
+
+Once its own script has ended, the ``backpressure`` run plays the
+``backpressure`` script again and then the ``workload`` script under one
+``m_llr_ready`` pattern, and repeats the pair for each pattern below. Both
+resets are asserted before every script, as at power-up, since each script
+is written for the state that follows them. The run lengths of a pattern are
+drawn from the bench's LFSR, so the pattern itself never depends on the
+outputs. A hold that the script asks for still drives ``m_llr_ready`` low.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Pattern
+     - ``m_llr_ready``
+   * - ``stall``
+     - Low for 200 to 327 cycles, then high for 24 to 55
+   * - ``pulse``
+     - High for one cycle between lows of 10 to 25 cycles
+   * - ``drop``
+     - Low for one cycle between highs of 2 to 17 cycles
+   * - ``toggle``
+     - High and low in alternate cycles
+   * - ``random``
+     - Runs of 1 to 8 cycles at a random level, with an occasional low of
+       20 to 83 cycles
+
+A stall holds a beat far longer than the nine beats that the skid FIFO and
+the output register can take, so the read side must stop and start again
+without losing, repeating or reordering a beat. The two scripts give 16,128
+beats under each pattern, those of 30 two-replica and 4 three-replica
+combines among them. The run fails when a pattern sees fewer than 300 beats
+or no complete two- and three-replica combine, and when no beat waits at
+least 50 cycles under the ``stall`` pattern. Combine times are not checked
+under a pattern, because they hold only with ``m_llr_ready`` high, so the
+workload's ``FIGURE`` line is left out.
+
+The patterns start at the line ``stall passes``. Every line before it, and
+every port up to the reset that follows, is the same as for the
+``backpressure`` script alone, so the run's first part can still be compared
+with older logs. The run ends with one summary line for each pattern and the
+total of 630 jobs and 80,640 beats.
+
+The ``pairs``, ``triples``, ``results`` and ``evict`` scripts hold some
+results until later jobs have finished. Under the slow patterns such a
+result comes too near the time-out, and the bench stops them with a script
+error.
+
+Port trace
+----------
+
+With ``+trace_ports`` every run prints one line per ``clk`` cycle, from the
+first release of ``rst_n`` to the end of the run, so two versions of the RTL
+can be compared cycle by cycle under the same stimulus. The values are
+sampled at the falling edge of ``clk``, the ``hclk`` outputs included, and
+printed in hex after the cycle number in this order:
+
+.. code-block:: text
+
+   PORTS cycle s_sym_ready m_llr_valid m_llr_ready m_llr_data m_llr_last m_llr_tag s_res_ready ahb_hreadyout ahb_hrdata ahb_hresp scan_out
+
+In a two-state run the first line is:
+
+.. code-block:: text
+
+   PORTS 10 0 0 1 000000000000 0 00 0 1 00000000 0 00
+
+In four-state runs ``ahb_hrdata`` shows ``xxxxxxxx`` until the first
+transfer that reaches the core, because its register has no reset.
+
+The stimulus follows the outputs only through the handshakes and the
+script's waits, so two versions that agree on every port also get the same
+stimulus, and the first line that differs shows where they part.
+
+Early results and the time-out
+------------------------------
+
+The scheduler's time counter, from which the result time-out is taken,
+advances only in cycles in which the scheduler's clock runs. A pass that
+comes before its job's last beat closes the entry early, so when that beat
+is accepted in cycle T the block may have nothing else to do, and the clock
+runs in T for the last beat alone. Another scheduler event in the same cycle
+then costs no tick of its own. A change in how the last beat reaches the
+scheduler moves these ticks, and with them every later time-out. Once its
+own script has ended, the ``results`` run asserts both resets again, places
+events around T in 17 cases and dates the time-outs that follow, so two
+versions of the RTL can be compared on them. The cases start at the line
+``early results before a time-out``, and every line before it is the same
+as for the ``results`` script alone.
+
+Every case runs four jobs with ``RESULT_TIMEOUT`` at 4 (64 cycles) and
+``m_llr_ready`` high:
+
+#. A one-copy burst is stored, and its single passes 12 cycles before its
+   last beat. The beats come one a cycle, so T is known from the first beat.
+#. One event is placed at T + k, for k from -4 to 3. It is either the
+   descriptor of the next burst or a repeat of the pass, which is dropped
+   since the entry has closed. The slot choice follows the descriptor by
+   three edges, as the table write does, so k = -3 puts it in T. One more
+   case has no event, and its next descriptor comes at T + 48.
+#. Two bursts of a two-copy packet follow. The first single fails during
+   its beats, before the second burst is stored, so no pair is queued. The
+   second single gets no result.
+#. Its time-out fails it and queues the pair, which passes during its beats.
+
+The pair is isolated and in different banks, so its last beat is accepted
+exactly 287 cycles after the cycle in which a failing result that queues it
+would be taken (see *How a script stays deterministic*). A result is
+registered at the port, so the time-out acts one cycle after that result
+would. The bench dates each time-out this way and fails unless it fires
+exactly as many cycles after it is due (64 cycles after the second single's
+last beat) as in release 1.0, although the specification allows up to 32.
+``TIMEOUTS`` is read after every case, and the other counters after the last
+one. Over AHB the counter shows its count but not the cycle in which it
+moved. The bursts and LLR vectors are those of the first step
+of the ``pairs`` script under new packet ids. Every entry has closed before
+the entry search comes round, so the tags follow the order of the jobs, and
+every beat is checked as usual.
+
+Each case prints a line such as:
+
+.. code-block:: text
+
+   case 3, descriptor at T-3: T 57090, event 57087, time-out due 57693, fired 57695 (2 late)
+
+Only one entry is compared for its time-out in each cycle, so the cycle in
+which a time-out fires depends on the ticks that the counter has had before.
+One tick more or less moves it by a cycle, or by a whole turn of 32 cycles
+when the entry is passed over, and both stay inside the specification's
+window. The bench therefore holds the lateness at the end of each line to a
+table of release 1.0's values in ``tb/rcd_tb_pkg.sv``, which a change of the
+RTL must keep. The lateness, unlike the cycles, does not move when the
+``results`` script changes. For example, a counter that misses the
+tick of a lone last beat fires the first case's time-out 2 cycles later.
+Its port trace already parts from the old one in the ``results`` script,
+at the first time-out of the silent-decoder step, and within the cases at
+the first beat of the first case's pair.
+
 How a script stays deterministic
 --------------------------------
 
diff --git a/tb/maelstrom_rcd_tb.sv b/tb/maelstrom_rcd_tb.sv
index b557981..218d14a 100644
--- a/tb/maelstrom_rcd_tb.sv
+++ b/tb/maelstrom_rcd_tb.sv
@@ -254,12 +254,48 @@ module maelstrom_rcd_tb;
   logic        prev_last = 1'b0;
   logic [7:0]  prev_tag = '0;
 
-  always @(posedge clk) begin
-    case (ready_mode)
-      READY_HIGH: m_llr_ready <= 1'b1;
-      READY_LOW:  m_llr_ready <= 1'b0;
-      default:    m_llr_ready <= lfsr[7] | lfsr[12];
+  // Ready patterns
+  // A pattern is a series of runs of one level, their lengths drawn from the
+  // free-running LFSR, so a pattern never follows the outputs. A hold of
+  // the script (READY_LOW) still wins, since the script relies on it.
+  string  pattern_name [PATTERNS] = '{"stall", "pulse", "drop", "toggle", "random"};
+  int     pattern = -1;
+  bit     pattern_level = 1'b0;
+  int     pattern_left = 0;
+  int     pattern_beats [PATTERNS];
+  int     pattern_jobs [PATTERNS][1:3];
+  int     pattern_waits [PATTERNS];
+  int     pattern_longest [PATTERNS];
+  int     wait_run = 0;
+
+  function automatic int pattern_run(input int kind, input bit level);
+    case (kind)
+      PATTERN_STALL:  return level ? 24 + int'(lfsr[4:0]) : 200 + int'(lfsr[10:4]);
+      PATTERN_PULSE:  return level ? 1 : 10 + int'(lfsr[3:0]);
+      PATTERN_DROP:   return level ? 2 + int'(lfsr[3:0]) : 1;
+      PATTERN_TOGGLE: return 1;
+      default: begin
+        if (!level && lfsr[15:12] == 4'h0) return 20 + int'(lfsr[5:0]);
+        return 1 + int'(lfsr[2:0]);
+      end
     endcase
+  endfunction
+
+  always @(posedge clk) begin
+    if (pattern >= 0 && ready_mode != READY_LOW) begin
+      if (pattern_left == 0) begin
+        pattern_level = pattern == PATTERN_RANDOM ? lfsr[9] : !pattern_level;
+        pattern_left = pattern_run(pattern, pattern_level);
+      end
+      pattern_left--;
+      m_llr_ready <= pattern_level;
+    end else begin
+      case (ready_mode)
+        READY_HIGH: m_llr_ready <= 1'b1;
+        READY_LOW:  m_llr_ready <= 1'b0;
+        default:    m_llr_ready <= lfsr[7] | lfsr[12];
+      endcase
+    end
   end
 
   function automatic string guess(logic [47:0] data, logic [7:0] tag);
@@ -292,6 +328,8 @@ module maelstrom_rcd_tb;
     if (m_llr_last !== (mon_beat == JOB_BEATS - 1))
       fail($sformatf("%s: m_llr_last is %b on beat %0d", job_text(j), m_llr_last, mon_beat));
     beats_checked++;
+    if (pattern >= 0) pattern_beats[pattern]++;
+    if (pattern >= 0 && mon_beat == JOB_BEATS - 1) pattern_jobs[pattern][jobs[j][39:38]]++;
     if (mon_beat < JOB_BEATS - 1) begin
       mon_beat++;
       return;
@@ -300,7 +338,7 @@ module maelstrom_rcd_tb;
     mon_beat = 0;
     mon_job++;
     if (measure_flags[j] & RES_AFTER_PAIR) measure_start[j] = done_cycle[j - 1];
-    if (measure_start[j] >= 0) begin
+    if (measure_start[j] >= 0 && pattern < 0) begin
       count = cycle - measure_start[j];
       $display("combine time of %s: %0d cycles", job_text(j), count);
       if ((measure_flags[j] & (RES_LIMIT | RES_AFTER_PAIR)) && count > COMBINE_LIMIT)
@@ -345,6 +383,13 @@ module maelstrom_rcd_tb;
                          m_llr_valid ? "waiting for ready" : "m_llr_valid is low", prev_data, m_llr_data,
                          prev_last, m_llr_last, prev_tag, m_llr_tag));
         if (m_llr_valid === 1'b1 && m_llr_ready === 1'b1) llr_beat();
+        if (pattern >= 0 && m_llr_valid === 1'b1 && m_llr_ready !== 1'b1 && ready_mode != READY_LOW) begin
+          pattern_waits[pattern]++;
+          wait_run++;
+          if (wait_run > pattern_longest[pattern]) pattern_longest[pattern] = wait_run;
+        end else begin
+          wait_run = 0;
+        end
       end
     end
     prev_valid = m_llr_valid === 1'b1;
@@ -363,6 +408,19 @@ module maelstrom_rcd_tb;
       $display("LLR %0d %b %b %012h %b %02h", cycle, m_llr_valid, m_llr_ready, m_llr_data, m_llr_last, m_llr_tag);
   end
 
+  // Port trace
+  // Every output and m_llr_ready, from the first release of rst_n on, for
+  // comparing two versions of the RTL cycle by cycle.
+  bit trace_ports = $test$plusargs("trace_ports");
+  bit ports_traced = 1'b0;
+
+  always @(negedge clk) begin
+    if (trace_ports && powered && rst_n) ports_traced = 1'b1;
+    if (ports_traced)
+      $display("PORTS %0d %h %h %h %h %h %h %h %h %h %h %h", cycle, s_sym_ready, m_llr_valid, m_llr_ready,
+               m_llr_data, m_llr_last, m_llr_tag, s_res_ready, ahb_hreadyout, ahb_hrdata, ahb_hresp, scan_out);
+  end
+
   // AHB-Lite master
 
   bit ahb_busy = 1'b0;
@@ -775,47 +833,45 @@ module maelstrom_rcd_tb;
 
   // Script
 
+  string script_name;
+  int    jobs_expected = 0;
+
   task automatic load(input string kind, output string path);
-    path = $sformatf("tests/cases/%s.%s.hex", test_name, kind);
+    path = $sformatf("tests/cases/%s.%s.hex", script_name, kind);
   endtask
 
-  initial begin : script
-    string path;
-    logic [63:0] word;
-    logic [7:0] opcode;
-    longint taken;
-    int j;
-    int follow;
-    int flags;
-    bit finished = 1'b0;
+  task automatic clear_jobs();
+    foreach (seen_cycle[i]) begin
+      seen_cycle[i] = -1;
+      done_cycle[i] = -1;
+      measure_start[i] = -1;
+      measure_flags[i] = 0;
+      answer_due[i] = 1'b0;
+      answered[i] = 1'b0;
+    end
+    mon_job = 0;
+    mon_beat = 0;
+  endtask
 
-    if (!$value$plusargs("test=%s", test_name)) test_name = "singles";
+  task automatic load_script(input string name);
+    string path;
+    script_name = name;
     foreach (ops[i]) ops[i] = '0;
     foreach (jobs[i]) jobs[i] = '1;
-    $readmemh("tests/cases/replicas.hex", replicas);
-    $readmemh("tests/cases/llr.hex", llr);
     load("ops", path);
     $readmemh(path, ops);
     load("jobs", path);
     $readmemh(path, jobs);
+    job_count = 0;
     while (job_count < MAX_JOBS && jobs[job_count] !== '1) job_count++;
     if (ops[0] === '0) fail($sformatf("no script for test %s", test_name));
-    foreach (seen_cycle[i]) begin
-      seen_cycle[i] = -1;
-      done_cycle[i] = -1;
-      measure_start[i] = -1;
-      measure_flags[i] = 0;
-    end
+    jobs_expected += job_count;
+    clear_jobs();
     foreach (ops[i])
       if (ops[i][63:56] == OP_RESULT && !(ops[i][15:0] & RES_LATE)) answer_due[int'(ops[i][55:40])] = 1'b1;
-    $display("test %s: %0d jobs expected, clk period %0.3f ns, hclk period %0.3f ns from %0.3f ns", test_name,
-             job_count, period_ns, hclk_period_ns, hclk_offset_ns);
+  endtask
 
-    // Power up with both resets high for a few cycles and then assert them.
-    // Started low, an asynchronous reset has no edge, so registers behind a
-    // gated clock that stays off in reset would keep their power-up value.
-    ahb_idle();
-    repeat (4) @(posedge clk);
+  task automatic reset_both();
     #(period_ns * 0.37);
     rst_n = 1'b0;
     hresetn = 1'b0;
@@ -825,7 +881,37 @@ module maelstrom_rcd_tb;
     @(posedge hclk);
     #1 hresetn = 1'b1;
     wait_core_ready();
+  endtask
+
+  task automatic end_script();
+    op_cycle = cycle;
+    wait_cycles(400);
+    if (mon_job != job_count || mon_beat != 0)
+      fail($sformatf("%0d of %0d jobs seen; next expected: %s", mon_job, job_count, job_text(mon_job)));
+  endtask
+
+  // Both resets again, as at power-up, before a further part of a run. The
+  // last script's jobs are dropped first, so the time-out check in the reset
+  // looks at none of them.
+  task automatic restart();
+    job_count = 0;
+    clear_jobs();
+    @(posedge clk);
+    reset_both();
+    timeout_units = 256;
+    ready_mode = READY_HIGH;
+  endtask
 
+  task automatic play_script();
+    logic [63:0] word;
+    logic [7:0] opcode;
+    longint taken;
+    int j;
+    int follow;
+    int flags;
+    bit finished = 1'b0;
+
+    op_index = 0;
     while (!finished) begin
       word = ops[op_index];
       opcode = word[63:56];
@@ -933,20 +1019,270 @@ module maelstrom_rcd_tb;
           $display("step %0d at cycle %0d", note, cycle);
         end
         OP_FIGURE: begin
-          if (combine_max < 0) fail("no two-replica, different-bank combine was measured");
-          $display("FIGURE combine_cycles %0d", combine_max);
+          // combine times hold only with m_llr_ready high
+          if (pattern < 0) begin
+            if (combine_max < 0) fail("no two-replica, different-bank combine was measured");
+            $display("FIGURE combine_cycles %0d", combine_max);
+          end
+        end
+        OP_END: begin
+          end_script();
+          finished = 1'b1;
         end
-        OP_END: finished = 1'b1;
         default: fail($sformatf("unknown script word %016h", word));
       endcase
       op_index++;
     end
+  endtask
+
+  // Stall passes of the backpressure run
+  // The backpressure and workload scripts under each ready pattern in turn,
+  // each from both resets, because every script is written for the state
+  // that follows them.
+  string stall_scripts [STALL_SCRIPTS] = '{"backpressure", "workload"};
+
+  task automatic check_patterns();
+    for (int p = 0; p < PATTERNS; p++)
+      $display("pattern %s: %0d beats checked (%0d singles, %0d pairs, %0d triples), %0d cycles with a beat waiting, longest wait %0d cycles",
+               pattern_name[p], pattern_beats[p], pattern_jobs[p][1], pattern_jobs[p][2], pattern_jobs[p][3],
+               pattern_waits[p], pattern_longest[p]);
+    for (int p = 0; p < PATTERNS; p++) begin
+      if (pattern_beats[p] < PATTERN_BEATS)
+        fail($sformatf("only %0d beats under pattern %s, expected at least %0d", pattern_beats[p], pattern_name[p],
+                       PATTERN_BEATS));
+      if (pattern_jobs[p][2] == 0 || pattern_jobs[p][3] == 0)
+        fail($sformatf("no full two- and three-replica combine under pattern %s", pattern_name[p]));
+    end
+    if (pattern_longest[PATTERN_STALL] < STALL_FILLED)
+      fail($sformatf("no beat waited %0d cycles under pattern stall, so the skid FIFO may never have filled",
+                     STALL_FILLED));
+  endtask
+
+  task automatic stall_passes();
+    $display("stall passes: %0d scripts under %0d ready patterns", STALL_SCRIPTS, PATTERNS);
+    jobs_expected = 0;
+    beats_checked = 0;
+    for (int p = 0; p < PATTERNS; p++)
+      for (int s = 0; s < STALL_SCRIPTS; s++) begin
+        restart();
+        load_script(stall_scripts[s]);
+        pattern = p;
+        pattern_level = 1'b0;
+        pattern_left = 0;
+        $display("pattern %s, script %s, %0d jobs, from cycle %0d", pattern_name[p], script_name, job_count, cycle);
+        play_script();
+      end
+    check_patterns();
+    $display("%0d jobs and %0d LLR beats checked under the ready patterns", jobs_expected, beats_checked);
+  endtask
+
+  // Early results before a time-out, after the results script
+  // Each case runs a single that passes 12 cycles before its last beat, so
+  // its entry has closed when that beat is accepted in cycle T. A descriptor
+  // or a stray result is placed at a fixed offset from T. Then a single of a
+  // two-copy packet whose other replica has failed is left to time out, and
+  // the time-out queues the pair. The pair is isolated, so its last beat
+  // dates the time-out to the cycle, and two versions of the RTL can be
+  // compared on the printed cycles.
+  string       early_event [3] = '{"none", "descriptor", "result"};
+  logic [63:0] early_jobs [3];
+  int          early_replica [2];
+  logic [31:0] early_desc [2];
+  int          early_cases = 0;
+  int          early_dropped = 0;
+
+  // The bursts and vectors of the pairs script's first step, an isolated
+  // different-bank pair whose singles both fail
+  task automatic early_vectors();
+    int sends = 0;
+    load_script("pairs");
+    for (int i = 0; i < MAX_OPS && sends < 2; i++)
+      if (ops[i][63:56] == OP_SEND) begin
+        early_replica[sends] = int'(ops[i][43:32]);
+        early_desc[sends] = ops[i][31:0];
+        sends++;
+      end
+    for (int j = 0; j < 3; j++) early_jobs[j] = jobs[j];
+    if (sends < 2 || early_desc[0][19:18] != 2 || jobs[0][39:38] != 1 || jobs[1][39:38] != 1 ||
+        jobs[2][39:38] != 2 || jobs[2][37])
+      fail("script error: the pairs script no longer starts with a two-copy, different-bank pair");
+    foreach (jobs[i]) jobs[i] = '1;
+    job_count = 0;
+    jobs_expected = 0;
+    clear_jobs();
+  endtask
+
+  // Every entry has closed before the entry search comes round again, so
+  // the jobs take the entries in turn from entry 0.
+  task automatic early_job(input logic [63:0] word, input logic [15:0] packet, output int j);
+    j = job_count;
+    jobs[j] = {word[63:48], 3'(j / 32), 5'(j % 32), word[39:32], packet, 16'h0};
+    job_count++;
+  endtask
+
+  // Sampled 1 ns after the edge, when the count has moved on
+  task automatic reach(input longint target, input string what);
+    #1;
+    if (cycle > target)
+      fail($sformatf("script error: %s planned for cycle %0d, but the run is at cycle %0d", what, target, cycle));
+    while (cycle < target) begin
+      @(posedge clk);
+      #1;
+    end
+  endtask
 
+  // A result taken in cycle target
+  task automatic result_at(input longint target, input logic [7:0] tag, input bit pass);
+    reach(target, "result");
+    s_res_valid = 1'b1;
+    s_res_data = {lfsr[20:14], pass, tag};
+    @(posedge clk);
+    #1;
+    s_res_valid = 1'b0;
+    s_res_data = lfsr[15:0];
+    result_cycle = res_taken_cycle;
+    if (res_taken_cycle != target)
+      fail($sformatf("script error: result taken in cycle %0d, planned for %0d", res_taken_cycle, target));
+  endtask
+
+  // A whole burst, its descriptor taken in cycle target when that is given
+  // and otherwise clear of the last result
+  task automatic early_burst(input int replica, input logic [31:0] desc, input longint target);
+    if (target < 0) while (cycle - result_cycle < EVENT_GAP) @(posedge clk);
+    send_mode = MODE_NORMAL;
+    send_discard = 1'b0;
+    send_replica = replica;
+    send_desc = desc;
+    send_final = BURST_BEATS - 1;
+    send_grant = 1'b1;
+    desc_taken = 1'b0;
+    if (target >= 0) reach(target - 1, "descriptor");
+    send_request = 1'b1;
+    while (!desc_taken) @(posedge clk);
+    if (target >= 0 && event_cycle != target)
+      fail($sformatf("script error: descriptor taken in cycle %0d, planned for %0d", event_cycle, target));
+    while (!send_done) @(posedge clk);
+    send_grant = 1'b0;
+  endtask
+
+  task automatic early_case(input int kind, input int offset);
+    logic [15:0] packet = 16'h2000 + 16'(2 * early_cases);
+    logic [15:0] twin = packet + 16'd1;
+    int single;
+    int first;
+    int second;
+    int combine;
+    longint last_beat;
+    longint event_at;
+    longint due;
+    longint fired;
+
+    note = early_cases + 1;
     op_cycle = cycle;
-    wait_cycles(400);
-    if (mon_job != job_count || mon_beat != 0)
-      fail($sformatf("%0d of %0d jobs seen; next expected: %s", mon_job, job_count, job_text(mon_job)));
+    early_job(early_jobs[0], packet, single);
+    early_job(early_jobs[0], twin, first);
+    early_job(early_jobs[1], twin, second);
+    early_job(early_jobs[2], twin, combine);
+
+    // single that passes early
+    early_burst(early_replica[0], {16'h0004, packet}, -1);
+    while (seen_cycle[single] < 0) @(posedge clk);
+    last_beat = seen_cycle[single] + JOB_BEATS - 1;
+    answered[single] = 1'b1;
+    result_at(last_beat - EARLY_LEAD, job_tag(single), 1'b1);
+
+    // event near its last beat
+    event_at = last_beat + (kind == EARLY_QUIET ? QUIET_OFFSET : offset);
+    if (kind == EARLY_RESULT) begin
+      // a repeat of the pass, for an entry no longer open
+      result_at(event_at, job_tag(single), 1'b1);
+      early_dropped++;
+    end
+    if (kind != EARLY_RESULT)
+      early_burst(early_replica[0], {early_desc[0][31:16], twin}, event_at);
+    while (done_cycle[single] < 0) @(posedge clk);
+    if (done_cycle[single] != last_beat)
+      fail($sformatf("script error: last beat of %s in cycle %0d, planned for %0d", job_text(single),
+                     done_cycle[single], last_beat));
+    if (kind == EARLY_RESULT)
+      early_burst(early_replica[0], {early_desc[0][31:16], twin}, last_beat + QUIET_OFFSET);
+
+    // first replica fails during its beats
+    while (seen_cycle[first] < 0) @(posedge clk);
+    answered[first] = 1'b1;
+    result_at(seen_cycle[first] + JOB_BEATS / 2, job_tag(first), 1'b0);
+
+    // second replica gets no result, and its time-out queues the pair
+    early_burst(early_replica[1], {early_desc[1][31:16], twin}, -1);
+    while (done_cycle[second] < 0) @(posedge clk);
+    due = done_cycle[second] + EARLY_UNITS * 16;
+    while (seen_cycle[combine] < 0) @(posedge clk);
+    answered[combine] = 1'b1;
+    result_at(seen_cycle[combine] + JOB_BEATS / 2, job_tag(combine), 1'b1);
+    while (done_cycle[combine] < 0) @(posedge clk);
+
+    // an isolated pair ends COMBINE_CYCLES after the port takes the failing result that queues it
+    fired = done_cycle[combine] - COMBINE_CYCLES + RESULT_DELAY;
+    $display("case %0d, %s%s: T %0d, event %0d, time-out due %0d, fired %0d (%0d late)", note, early_event[kind],
+             kind == EARLY_QUIET ? "" : $sformatf(" at T%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset),
+             last_beat, event_at, due, fired, fired - due);
+    if (fired - due != EARLY_LATENESS[early_cases])
+      fail($sformatf("time-out of %s fired %0d cycles after it was due, where release 1.0 fires it %0d after",
+                     job_text(second), fired - due, EARLY_LATENESS[early_cases]));
+
+    wait_cycles(40);
+    early_cases++;
+    ahb_read_check(REG_TIMEOUTS, early_cases, early_cases);
+  endtask
+
+  task automatic early_timeout_cases();
+    if (1 + 2 * (OFFSET_LAST - OFFSET_FIRST + 1) != EARLY_CASES)
+      fail("script error: the early time-out cases no longer match their table of release 1.0 cycles");
+    $display("early results before a time-out: %0d cases", EARLY_CASES);
+    restart();
+    early_vectors();
+    beats_checked = 0;
+    ahb_write_check(REG_RESULT_TIMEOUT, EARLY_UNITS);
+    timeout_units = EARLY_UNITS;
+    early_case(EARLY_QUIET, 0);
+    for (int kind = EARLY_DESCRIPTOR; kind <= EARLY_RESULT; kind++)
+      for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++)
+        early_case(kind, offset);
+
+    // counters over the cases
+    ahb_read_check(REG_BURSTS, 3 * early_cases, 3 * early_cases);
+    ahb_read_check(REG_JOBS, 4 * early_cases, 4 * early_cases);
+    ahb_read_check(REG_COMBINES, early_cases, early_cases);
+    ahb_read_check(REG_PASSES, 2 * early_cases, 2 * early_cases);
+    ahb_read_check(REG_FAILS, early_cases, early_cases);
+    ahb_read_check(REG_DROPPED, early_dropped, early_dropped);
+    ahb_read_check(REG_GIVEUPS, 0, 0);
+    end_script();
+    $display("%0d jobs and %0d LLR beats checked in %0d cases", job_count, beats_checked, early_cases);
+  endtask
+
+  initial begin : script
+    if (!$value$plusargs("test=%s", test_name)) test_name = "singles";
+    $readmemh("tests/cases/replicas.hex", replicas);
+    $readmemh("tests/cases/llr.hex", llr);
+    load_script(test_name);
+    $display("test %s: %0d jobs expected, clk period %0.3f ns, hclk period %0.3f ns from %0.3f ns", test_name,
+             job_count, period_ns, hclk_period_ns, hclk_offset_ns);
+
+    // Power up with both resets high for a few cycles and then assert them.
+    // Started low, an asynchronous reset has no edge, so registers behind a
+    // gated clock that stays off in reset would keep their power-up value.
+    ahb_idle();
+    repeat (4) @(posedge clk);
+    reset_both();
+
+    play_script();
     $display("%0d jobs and %0d LLR beats checked, %0d script words", job_count, beats_checked, op_index);
+
+    // further parts
+    if (test_name == "backpressure") stall_passes();
+    if (test_name == "results") early_timeout_cases();
+
     $display("BENCH PASS");
     $finish;
   end
diff --git a/tb/rcd_tb_pkg.sv b/tb/rcd_tb_pkg.sv
index 2b2c12e..73085c5 100644
--- a/tb/rcd_tb_pkg.sv
+++ b/tb/rcd_tb_pkg.sv
@@ -46,11 +46,65 @@ package rcd_tb_pkg;
   localparam int READY_LOW    = 1;
   localparam int READY_RANDOM = 2;
 
+  // m_llr_ready patterns of the stall passes
+  localparam int PATTERNS       = 5;
+  localparam int PATTERN_STALL  = 0;
+  localparam int PATTERN_PULSE  = 1;
+  localparam int PATTERN_DROP   = 2;
+  localparam int PATTERN_TOGGLE = 3;
+  localparam int PATTERN_RANDOM = 4;
+
+  // scripts played under each pattern
+  localparam int STALL_SCRIPTS = 2;
+
+  // least beats under each pattern, and the least cycles a beat must wait
+  // in some stall, well past the 9 beats the skid FIFO and output register hold
+  localparam int PATTERN_BEATS = 300;
+  localparam int STALL_FILLED  = 50;
+
+  // early time-out cases: a RESULT_TIMEOUT of 4 units (64 cycles), the early
+  // pass taken 12 cycles before the last beat, events from 4 cycles before
+  // that beat to 3 after it, and a quiet case with its next burst 48 cycles
+  // on. The offsets start at -4 because the slot choice follows the
+  // descriptor by three edges, as the table write does.
+  localparam int EARLY_UNITS  = 4;
+  localparam int EARLY_LEAD   = 12;
+  localparam int OFFSET_FIRST = -4;
+  localparam int OFFSET_LAST  = 3;
+  localparam int QUIET_OFFSET = 48;
+
+  // events of the early time-out cases
+  localparam int EARLY_QUIET      = 0;
+  localparam int EARLY_DESCRIPTOR = 1;
+  localparam int EARLY_RESULT     = 2;
+
+  // Cycles by which each case's time-out comes late in release 1.0, in the
+  // order the cases run. The specification allows up to 32, but a change of
+  // the RTL must keep release 1.0's port cycles, so it must keep these too.
+  localparam int EARLY_CASES = 17;
+  localparam int EARLY_LATENESS [EARLY_CASES] = '{
+    26,                          // no event
+    1, 2, 1, 1, 1, 1, 1, 1,      // descriptor at T-4 to T+3
+    31, 31, 0, 0, 31, 31, 31, 31 // result at T-4 to T+3
+  };
+
+  // A result is registered at the port, so the scheduler sees it a cycle
+  // after s_res takes it, while a time-out acts in its own cycle.
+  localparam int RESULT_DELAY = 1;
+
   // registers
   localparam logic [11:0] REG_ID             = 12'h000;
   localparam logic [11:0] REG_LLR_SHIFT      = 12'h008;
   localparam logic [11:0] REG_CORR_GATE      = 12'h00C;
   localparam logic [11:0] REG_RESULT_TIMEOUT = 12'h010;
+  localparam logic [11:0] REG_BURSTS         = 12'h020;
+  localparam logic [11:0] REG_JOBS           = 12'h02C;
+  localparam logic [11:0] REG_COMBINES       = 12'h030;
+  localparam logic [11:0] REG_PASSES         = 12'h034;
+  localparam logic [11:0] REG_FAILS          = 12'h038;
+  localparam logic [11:0] REG_DROPPED        = 12'h03C;
+  localparam logic [11:0] REG_TIMEOUTS       = 12'h040;
+  localparam logic [11:0] REG_GIVEUPS        = 12'h044;
   localparam logic [31:0] ID_VALUE           = 32'h5243_4431;
 
   // sizes
