// Self-checking testbench of maelstrom_rcd, run by a script from tests/cases/
`timescale 1ns/1ps

module maelstrom_rcd_tb;
  import rcd_tb_pkg::*;

  // Clocks and resets

  real period_ns;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 13.333;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // hclk is 20 ns from 3.7 ns, an offset that no clk edge shares, unless a run asks for another
  real hclk_period_ns;
  real hclk_offset_ns;

  initial begin
    if (!$value$plusargs("hclk_period_ns=%f", hclk_period_ns)) hclk_period_ns = 20.0;
    if (!$value$plusargs("hclk_offset_ns=%f", hclk_offset_ns)) hclk_offset_ns = 3.7;
    #(hclk_offset_ns);
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Design

  logic        s_sym_valid = 1'b0;
  logic [63:0] s_sym_data = '0;
  logic        s_sym_first = 1'b0;
  logic        s_sym_last = 1'b0;
  wire         s_sym_ready;
  wire         m_llr_valid;
  logic        m_llr_ready = 1'b0;
  wire  [47:0] m_llr_data;
  wire         m_llr_last;
  wire  [7:0]  m_llr_tag;
  logic        s_res_valid = 1'b0;
  logic [15:0] s_res_data = '0;
  wire         s_res_ready;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        hready_low = 1'b0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire  [7:0]  scan_out;

  // a single-slave interconnect returns the slave's own ready
  assign ahb_hready = ahb_hreadyout & ~hready_low;

  maelstrom_rcd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_sym_valid   (s_sym_valid),
    .s_sym_ready   (s_sym_ready),
    .s_sym_data    (s_sym_data),
    .s_sym_first   (s_sym_first),
    .s_sym_last    (s_sym_last),
    .m_llr_valid   (m_llr_valid),
    .m_llr_ready   (m_llr_ready),
    .m_llr_data    (m_llr_data),
    .m_llr_last    (m_llr_last),
    .m_llr_tag     (m_llr_tag),
    .s_res_valid   (s_res_valid),
    .s_res_ready   (s_res_ready),
    .s_res_data    (s_res_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Failure

  string test_name;
  bit verbose = $test$plusargs("verbose");
  int note = 0;
  int op_index = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL [%s] %0.1f ns, cycle %0d, step %0d, script word %0d: %s",
             test_name, $realtime, cycle, note, op_index, message);
    $error("%s", message);
    $finish;
  endtask

  // Vectors

  logic [63:0] ops [0:MAX_OPS-1];
  logic [63:0] jobs [0:MAX_JOBS-1];
  logic [63:0] replicas [0:MAX_REPLICAS*REPLICA_WORDS-1];
  logic [47:0] llr [0:MAX_LLR_JOBS*JOB_BEATS-1];
  int job_count = 0;

  function automatic int job_llr(int j);
    return int'(jobs[j][63:48]);
  endfunction

  function automatic logic [7:0] job_tag(int j);
    return jobs[j][47:40];
  endfunction

  function automatic string job_text(int j);
    string bank = "";
    if (jobs[j][37]) bank = " in one bank";
    return $sformatf("job %0d (tag %02h, %0d replica(s)%s, packet %04h, slots %03h)", j, job_tag(j),
                     jobs[j][39:38], bank, jobs[j][31:16], jobs[j][11:0]);
  endfunction

  longint seen_cycle [0:MAX_JOBS-1];
  longint done_cycle [0:MAX_JOBS-1];
  longint measure_start [0:MAX_JOBS-1];
  int measure_flags [0:MAX_JOBS-1];
  bit answer_due [0:MAX_JOBS-1];
  bit answered [0:MAX_JOBS-1];
  int timeout_units = 256;

  // Pseudo-random decisions, the same on every simulator

  logic [31:0] lfsr = 32'hACE1_2468;
  always @(posedge clk) lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};

  // Symbol stream

  bit          send_request = 1'b0;
  bit          send_active = 1'b0;
  bit          send_done = 1'b0;
  bit          send_grant = 1'b0;
  bit          desc_taken = 1'b0;
  int          send_replica;
  logic [31:0] send_desc;
  int          send_mode;
  bit          send_discard = 1'b0;
  int          send_final;
  int          send_beat = 0;
  int          junk_left = 0;
  longint      event_cycle = -1000;
  longint      result_cycle = -1000;
  longint      chest_cycle = -1000;
  realtime     desc_time = 0;

  function automatic logic [63:0] beat_data(int beat);
    if (beat == 0) return {~send_desc, send_desc};
    return replicas[send_replica * REPLICA_WORDS + beat - 1];
  endfunction

  function automatic logic beat_last(int beat);
    case (send_mode)
      MODE_NO_LAST:    return 1'b0;
      MODE_EARLY_LAST: return beat == send_final;
      default:         return beat == BURST_BEATS - 1;
    endcase
  endfunction

  always @(posedge clk) begin
    if (s_sym_valid && s_sym_ready === 1'b1) begin
      if (junk_left > 0) begin
        junk_left = junk_left - 1;
      end else begin
        if (send_beat == 0) begin
          desc_taken = 1'b1;
          desc_time = $realtime;
          event_cycle = cycle;
        end
        if (send_beat >= 2 && send_beat <= 8 && cycle - chest_cycle < 2 && !send_discard)
          fail($sformatf("channel-estimate beat %0d taken in the cycle after the previous one", send_beat));
        if (send_beat >= 1 && send_beat <= 8) chest_cycle = cycle;
        if (send_beat == send_final) begin
          send_active = 1'b0;
          send_done = 1'b1;
          event_cycle = cycle;
        end
        send_beat = send_beat + 1;
      end
    end else if (s_sym_valid && send_active && junk_left == 0 && send_beat >= 10 && rst_n)
      fail($sformatf("s_sym_ready low for symbol beat %0d of a burst", send_beat));

    if (!rst_n) begin
      send_active = 1'b0;
      junk_left = 0;
      s_sym_valid <= 1'b0;
    end else begin
      if (send_request && !send_active && junk_left == 0) begin
        send_request = 1'b0;
        send_active = 1'b1;
        send_done = 1'b0;
        send_beat = 0;
      end
      if (junk_left > 0) begin
        s_sym_valid <= 1'b1;
        s_sym_data <= {lfsr, ~lfsr};
        s_sym_first <= 1'b0;
        s_sym_last <= 1'b0;
      end else if (send_active) begin
        // once offered, a beat stays offered until it is taken
        if (!(s_sym_valid && s_sym_ready !== 1'b1) || send_mode == MODE_GAPS && !s_sym_valid) begin
          if (send_beat == send_final && send_final != 0 && !send_grant)
            s_sym_valid <= 1'b0;
          else if (send_mode == MODE_GAPS && send_beat != 0 && lfsr[3:2] == 2'b00)
            s_sym_valid <= 1'b0;
          else
            s_sym_valid <= 1'b1;
          s_sym_data <= beat_data(send_beat);
          s_sym_first <= send_beat == 0;
          s_sym_last <= beat_last(send_beat);
        end
      end else begin
        s_sym_valid <= 1'b0;
        s_sym_data <= {~lfsr, lfsr};
        s_sym_first <= lfsr[5];
        s_sym_last <= lfsr[9];
      end
    end
  end

  // LLR stream

  int     ready_mode = READY_HIGH;
  int     mon_job = 0;
  int     mon_beat = 0;
  int     mon_restart = -1;
  int     rst_quiet = 0;
  int     beats_checked = 0;
  int     combine_max = -1;
  logic        prev_valid = 1'b0;
  logic        prev_ready = 1'b0;
  logic [47:0] prev_data = '0;
  logic        prev_last = 1'b0;
  logic [7:0]  prev_tag = '0;

  always @(posedge clk) begin
    case (ready_mode)
      READY_HIGH: m_llr_ready <= 1'b1;
      READY_LOW:  m_llr_ready <= 1'b0;
      default:    m_llr_ready <= lfsr[7] | lfsr[12];
    endcase
  end

  function automatic string guess(logic [47:0] data, logic [7:0] tag);
    for (int j = 0; j < job_count; j++)
      if (llr[job_llr(j) * JOB_BEATS] == data && job_tag(j) == tag) return {"it looks like ", job_text(j)};
    for (int j = 0; j < job_count; j++)
      if (llr[job_llr(j) * JOB_BEATS] == data) return {"its data looks like ", job_text(j)};
    return "it matches no expected job";
  endfunction

  task automatic llr_beat();
    int j = mon_job;
    logic [47:0] expected;
    longint count;
    if (j >= job_count)
      fail($sformatf("LLR beat with tag %02h data %012h, but no job is expected; %s", m_llr_tag, m_llr_data,
                     guess(m_llr_data, m_llr_tag)));
    expected = llr[job_llr(j) * JOB_BEATS + mon_beat];
    if (mon_beat == 0) begin
      seen_cycle[j] = cycle;
      if (verbose) $display("cycle %0d: first beat of %s", cycle, job_text(j));
      if (m_llr_tag !== job_tag(j) || m_llr_data !== expected)
        fail($sformatf("expected %s, first beat has tag %02h data %012h (expected %012h); %s", job_text(j),
                       m_llr_tag, m_llr_data, expected, guess(m_llr_data, m_llr_tag)));
    end
    if (m_llr_tag !== job_tag(j))
      fail($sformatf("%s: tag %02h on beat %0d", job_text(j), m_llr_tag, mon_beat));
    if (m_llr_data !== expected)
      fail($sformatf("%s: beat %0d is %012h, expected %012h", job_text(j), mon_beat, m_llr_data, expected));
    if (m_llr_last !== (mon_beat == JOB_BEATS - 1))
      fail($sformatf("%s: m_llr_last is %b on beat %0d", job_text(j), m_llr_last, mon_beat));
    beats_checked++;
    if (mon_beat < JOB_BEATS - 1) begin
      mon_beat++;
      return;
    end
    done_cycle[j] = cycle;
    mon_beat = 0;
    mon_job++;
    if (measure_flags[j] & RES_AFTER_PAIR) measure_start[j] = done_cycle[j - 1];
    if (measure_start[j] >= 0) begin
      count = cycle - measure_start[j];
      $display("combine time of %s: %0d cycles", job_text(j), count);
      if ((measure_flags[j] & (RES_LIMIT | RES_AFTER_PAIR)) && count > COMBINE_LIMIT)
        fail($sformatf("%s took %0d cycles, above the specification's %0d", job_text(j), count, COMBINE_LIMIT));
      if ((measure_flags[j] & RES_EXACT) && count != COMBINE_CYCLES)
        fail($sformatf("%s took %0d cycles, where an isolated combine takes %0d", job_text(j), count,
                       COMBINE_CYCLES));
      if (jobs[j][39:38] == 2 && !jobs[j][37] && (measure_flags[j] & RES_MEASURE) && count > combine_max)
        combine_max = int'(count);
    end
  endtask

  int rst_edges = 0;
  bit powered = 1'b0;

  always @(posedge clk) if (powered) begin
    if (!rst_n) begin
      rst_quiet = 0;
      rst_edges++;
    end else begin
      rst_edges = 0;
    end
    if (!rst_n && rst_edges >= 2) begin
      if (m_llr_valid !== 1'b0) fail("m_llr_valid not low while the core is in reset");
      if (s_sym_ready !== 1'b0) fail("s_sym_ready not low while the core is in reset");
      if (s_res_ready !== 1'b0) fail("s_res_ready not low while the core is in reset");
    end
    if (!rst_n) begin
      mon_beat = 0;
      if (mon_restart >= 0) mon_job = mon_restart;
    end else begin
      rst_quiet++;
      if (rst_quiet == 1 && s_sym_ready !== 1'b0) fail("s_sym_ready high in the first cycle after the core reset");
      if (rst_quiet == 8 && s_res_ready !== 1'b1) fail("s_res_ready still low 8 cycles after the core reset");
      if (rst_quiet > 8 && s_res_ready !== 1'b1) fail("s_res_ready fell while the core is out of reset");
      if (rst_quiet > 2) begin
        if ($isunknown({m_llr_valid, s_sym_ready})) fail("m_llr_valid or s_sym_ready unknown");
        if (prev_valid && !prev_ready && m_llr_valid !== 1'b1) fail("m_llr_valid fell before its beat was taken");
        if ((prev_valid && !prev_ready || !m_llr_valid) &&
            (m_llr_data !== prev_data || m_llr_last !== prev_last || m_llr_tag !== prev_tag))
          fail($sformatf("LLR beat changed while %s: data %012h -> %012h, last %b -> %b, tag %02h -> %02h",
                         m_llr_valid ? "waiting for ready" : "m_llr_valid is low", prev_data, m_llr_data,
                         prev_last, m_llr_last, prev_tag, m_llr_tag));
        if (m_llr_valid === 1'b1 && m_llr_ready === 1'b1) llr_beat();
      end
    end
    prev_valid = m_llr_valid === 1'b1;
    prev_ready = m_llr_ready;
    prev_data = m_llr_data;
    prev_last = m_llr_last;
    prev_tag = m_llr_tag;
  end

  // LLR port trace
  // Printed on the falling edge, so a netlist's zero-delay flops never race the sample.
  bit trace_llr = $test$plusargs("trace_llr");

  always @(negedge clk) begin
    if (trace_llr && powered && rst_n)
      $display("LLR %0d %b %b %012h %b %02h", cycle, m_llr_valid, m_llr_ready, m_llr_data, m_llr_last, m_llr_tag);
  end

  // AHB-Lite master

  bit ahb_busy = 1'b0;
  int hresetn_quiet = 0;
  logic        sampled_hready;
  logic        sampled_hreadyout;
  logic        sampled_hresp;
  logic [31:0] sampled_hrdata;
  logic        sampled_hresetn;

  // the master reads the slave's outputs as they were at the edge
  always @(posedge hclk) begin
    sampled_hready = ahb_hready;
    sampled_hreadyout = ahb_hreadyout;
    sampled_hresp = ahb_hresp;
    sampled_hrdata = ahb_hrdata;
    sampled_hresetn = hresetn;
  end

  task automatic hclk_edge();
    @(posedge hclk);
    #0.5;
  endtask

  always @(posedge hclk) if (powered) begin
    if (!hresetn) begin
      hresetn_quiet = 0;
    end else begin
      hresetn_quiet++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) fail("ahb_hreadyout or ahb_hresp unknown");
      if (!ahb_busy && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("AHB slave not idle outside a transfer: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end
  end

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = lfsr[11:0];
    ahb_hwrite = lfsr[13];
    ahb_hsize = 3'b010;
  endtask

  task automatic ahb_address(input logic [11:0] address, input bit write, input logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
  endtask

  // resp: 0 OKAY, 1 ERROR, 2 cut off by the fabric reset
  task automatic ahb_access(input logic [11:0] address, input bit write, input logic [2:0] size,
                            input logic [31:0] wdata, input bit driven, output logic [31:0] rdata, output int resp);
    int waits = 0;
    bit error_first = 1'b0;
    rdata = '0;
    if (!driven) begin
      hclk_edge();
      #0.5;
      ahb_address(address, write, size);
    end
    forever begin
      hclk_edge();
      if (!sampled_hresetn) begin
        #0.5 ahb_idle();
        resp = 2;
        return;
      end
      if (sampled_hready === 1'b1) break;
    end
    #0.5;
    ahb_busy = 1'b1;
    ahb_idle();
    ahb_hwdata = wdata;
    forever begin
      hclk_edge();
      if (!sampled_hresetn) begin
        #0.5 ahb_busy = 1'b0;
        resp = 2;
        return;
      end
      if (sampled_hreadyout === 1'b1) begin
        if (sampled_hresp === 1'b1) begin
          if (!error_first) fail($sformatf("AHB ERROR at %03h without its first cycle", address));
          resp = 1;
        end else begin
          if (error_first) fail($sformatf("AHB ERROR at %03h ended as OKAY", address));
          resp = 0;
          rdata = sampled_hrdata;
        end
        break;
      end
      if (sampled_hresp === 1'b1) begin
        if (error_first) fail($sformatf("AHB ERROR at %03h held hreadyout low for two cycles", address));
        error_first = 1'b1;
      end else if (error_first) begin
        fail($sformatf("AHB ERROR at %03h broken off", address));
      end
      waits++;
      if (waits > 64) fail($sformatf("AHB transfer at %03h not done in 64 hclk cycles", address));
    end
    #0.5;
    ahb_busy = 1'b0;
    ahb_hwdata = {lfsr[15:0], lfsr[31:16]};
  endtask

  task automatic ahb_read_check(input logic [11:0] address, input logic [31:0] first, input logic [31:0] second);
    logic [31:0] data;
    int resp;
    ahb_access(address, 1'b0, 3'b010, '0, 1'b0, data, resp);
    if (resp != 0) fail($sformatf("AHB read of %03h ended with ERROR", address));
    if (data !== first && data !== second)
      fail($sformatf("AHB read of %03h gave %08h, expected %08h%s", address, data, first,
                     first == second ? "" : $sformatf(" or %08h", second)));
  endtask

  task automatic ahb_write_check(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    int resp;
    ahb_access(address, 1'b1, 3'b010, value, 1'b0, data, resp);
    if (resp != 0) fail($sformatf("AHB write of %03h ended with ERROR", address));
  endtask

  task automatic ahb_expect_error(input logic [11:0] address, input bit write, input logic [2:0] size,
                                  input logic [31:0] value, input bit driven, input string why);
    logic [31:0] data;
    int resp;
    ahb_access(address, write, size, value, driven, data, resp);
    if (resp != 1) fail($sformatf("AHB %s of %03h %s ended with %s, expected ERROR", write ? "write" : "read",
                                  address, why, resp == 0 ? "OKAY" : "no response"));
  endtask

  task automatic ahb_not_taken(input int kind, input logic [11:0] address, input logic [31:0] value);
    @(posedge hclk);
    #1;
    ahb_address(address, 1'b1, 3'b010);
    case (kind)
      0: ahb_hsel = 1'b0;
      1: ahb_htrans = 2'b00;
      2: ahb_htrans = 2'b01;
      default: hready_low = 1'b1;
    endcase
    @(posedge hclk);
    #1;
    ahb_idle();
    hready_low = 1'b0;
    ahb_hwdata = value;
    repeat (12) @(posedge hclk);
  endtask

  // Results

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk);
  endtask

  longint res_taken_cycle = -1;

  always @(posedge clk) begin
    if (s_res_valid) begin
      if (s_res_ready !== 1'b1) fail("s_res_ready low while a result is offered");
      res_taken_cycle = cycle;
    end
  end

  task automatic send_result(input logic [15:0] data, output longint taken);
    while (cycle - event_cycle < EVENT_GAP) @(posedge clk);
    @(posedge clk);
    #1;
    s_res_valid = 1'b1;
    s_res_data = data;
    @(posedge clk);
    #1;
    s_res_valid = 1'b0;
    s_res_data = lfsr[15:0];
    taken = res_taken_cycle;
    result_cycle = taken;
  endtask

  // Script results against the time-out
  // Checked in every cycle, not only when the result is sent, because a
  // time-out that fires first changes the later jobs and the run would fail
  // on a wrong beat far from the cause.
  always @(posedge clk) if (powered && rst_n && timeout_units != 0) begin
    for (int j = 0; j < job_count; j++)
      if (answer_due[j] && !answered[j] && done_cycle[j] >= 0 &&
          cycle - done_cycle[j] > longint'(timeout_units) * 16 - 64)
        fail($sformatf("script error: no result for %s %0d cycles after its last beat, too near the time-out",
                       job_text(j), cycle - done_cycle[j]));
  end

  // Stream ready at the reset release
  // Sampled at the falling edge after each of the first three clk edges that
  // follow the rise of rst_n. A rise within 0.5 ns of a clk edge is not
  // checked, since the edge the count starts from is then unclear.
  realtime clk_rise = 0;
  always @(posedge clk) clk_rise = $realtime;

  int release_edges = -1;

  always @(posedge rst_n) if (powered) begin
    if ($realtime - clk_rise > 0.5 && $realtime - clk_rise < period_ns - 0.5) release_edges = 0;
    else release_edges = -1;
  end

  always @(negedge rst_n) release_edges = -1;

  always @(posedge clk) if (release_edges >= 0) release_edges++;

  always @(negedge clk) if (rst_n && release_edges > 0) begin
    if (s_sym_ready !== (release_edges >= 3) || s_res_ready !== (release_edges >= 3))
      fail($sformatf("after rising clk edge %0d from the release of rst_n, s_sym_ready is %b and s_res_ready is %b, expected %b",
                     release_edges, s_sym_ready, s_res_ready, release_edges >= 3));
    if (release_edges >= 3) release_edges = -1;
  end

  // Resets

  task automatic wait_core_ready();
    int count = 0;
    while (s_res_ready !== 1'b1 || rst_quiet < 4) begin
      @(posedge clk);
      if (++count > 64) fail("core still in reset 64 cycles after rst_n rose");
    end
    // the ready status still has to cross into hclk
    repeat (6) @(posedge hclk);
  endtask

  task automatic core_reset(input int cycles, input int flags, input int restart, input int delay,
                            input logic [63:0] cut);
    logic [31:0] data;
    int resp;
    mon_restart = restart;
    if (flags & 1) begin
      // the core may have taken the write, so OKAY is as good as ERROR
      fork
        begin
          ahb_access(REG_LLR_SHIFT, 1'b1, 3'b010, 32'h11, 1'b0, data, resp);
          if (resp == 2) fail("write cut by the core reset got no response");
        end
        begin
          wait (ahb_busy);
          @(posedge hclk);
          #7.3 rst_n = 1'b0;
        end
      join
    end else if (flags & 16) begin
      fork
        begin
          ahb_access(cut[43:32], 1'b0, 3'b010, '0, 1'b0, data, resp);
          $display("read of %03h cut by the core reset %0d hclk cycles in: %0s", cut[43:32], delay,
                   resp == 0 ? "OKAY" : "ERROR");
          if (resp == 2) fail($sformatf("read of %03h cut by the core reset got no response", cut[43:32]));
          if (resp == 0 && data !== cut[31:0])
            fail($sformatf("read of %03h cut by the core reset %0d hclk cycles in gave %08h with OKAY, expected %08h or ERROR",
                           cut[43:32], delay, data, cut[31:0]));
        end
        begin
          wait (ahb_busy);
          repeat (delay) @(posedge hclk);
          #7.3 rst_n = 1'b0;
        end
      join
    end else begin
      @(posedge clk);
      #(period_ns * 0.37) rst_n = 1'b0;
    end
    send_grant = 1'b0;
    send_request = 1'b0;
    ready_mode = READY_HIGH;
    if (flags & 8) begin
      ahb_expect_error(REG_ID, 1'b0, 3'b010, '0, 1'b0, "during the core reset");
      ahb_expect_error(REG_LLR_SHIFT, 1'b1, 3'b010, 32'h12, 1'b0, "during the core reset");
    end
    repeat (cycles) @(posedge clk);
    if (flags & 6) begin
      // the address phase is sampled 4 ns after rst_n rises
      @(posedge hclk);
      #1;
      if (flags & 2) ahb_address(REG_ID, 1'b0, 3'b010);
      else ahb_address(REG_LLR_SHIFT, 1'b1, 3'b010);
      #15 rst_n = 1'b1;
      ahb_expect_error((flags & 2) ? REG_ID : REG_LLR_SHIFT, (flags & 4) != 0, 3'b010, 32'h13, 1'b1,
                       "in the first clk cycle after the core reset");
    end else begin
      @(posedge clk);
      #(period_ns * 0.61) rst_n = 1'b1;
    end
    wait_core_ready();
    mon_restart = -1;
  endtask

  task automatic fabric_reset(input int cycles, input int flags, input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    int resp;
    if (flags & 1) begin
      fork
        begin
          ahb_access(address, 1'b1, 3'b010, value, 1'b0, data, resp);
          if (resp == 1) fail("write cut by the fabric reset ended with ERROR");
        end
        begin
          wait (ahb_busy);
          repeat (2) @(posedge hclk);
          #6.1 hresetn = 1'b0;
        end
      join
    end else if (flags & 8) begin
      fork
        begin
          ahb_access(address, 1'b0, 3'b010, '0, 1'b0, data, resp);
          $display("read of %03h with the fabric reset %0d hclk cycles in: %0s", address, value[23:16],
                   resp == 0 ? "done before it" : "cut");
          if (resp == 1) fail("read cut by the fabric reset ended with ERROR");
          if (resp == 0 && data !== {16'h0, value[15:0]})
            fail($sformatf("read of %03h before the fabric reset gave %08h, expected %08h", address, data,
                           value[15:0]));
        end
        begin
          wait (ahb_busy);
          repeat (value[23:16]) @(posedge hclk);
          #6.1 hresetn = 1'b0;
        end
      join
    end else begin
      @(posedge hclk);
      #6.1 hresetn = 1'b0;
    end
    ahb_idle();
    repeat (cycles) @(posedge hclk);
    @(posedge hclk);
    #1 hresetn = 1'b1;
    if (flags & 2) begin
      ahb_address(REG_ID, 1'b0, 3'b010);
      ahb_access(REG_ID, 1'b0, 3'b010, '0, 1'b1, data, resp);
      if (resp != 0 || data !== ID_VALUE)
        fail($sformatf("read of ID in the first hclk cycle after the fabric reset gave %08h, %s (expected %08h)",
                       data, resp == 0 ? "OKAY" : "ERROR", ID_VALUE));
    end else if (flags & 4) begin
      ahb_address(REG_CORR_GATE, 1'b1, 3'b010);
      ahb_access(REG_CORR_GATE, 1'b1, 3'b010, 32'h9, 1'b1, data, resp);
      if (resp != 0) fail("write in the first hclk cycle after the fabric reset ended with ERROR");
    end
  endtask

  // REPLICA_TABLE read against the write of a descriptor
  // The plan starts from an hclk edge whose request lands at least 0.5 ns
  // from a clk edge, so the take edge is certain. The burst's descriptor is
  // then offered so that its table write comes offset cycles before the take.

  task automatic table_race(input int offset, input logic [11:0] address, input logic [31:0] expected);
    realtime clk_step;
    realtime hclk_step;
    realtime start;
    realtime request;
    realtime sample;
    realtime accept;
    logic [31:0] data;
    int resp;

    repeat (8) @(posedge hclk);
    @(posedge clk);
    clk_step = $realtime;
    @(posedge clk);
    clk_step = $realtime - clk_step;
    @(posedge hclk);
    hclk_step = $realtime;
    @(posedge hclk);
    hclk_step = $realtime - hclk_step;
    forever begin
      @(posedge hclk);
      start = $realtime + 2 * hclk_step;
      request = start + (REQUEST_EDGES + 1) * hclk_step;
      sample = clk_rise + $ceil((request - clk_rise) / clk_step - 1e-6) * clk_step;
      if (sample - request >= 0.5 && sample - request <= clk_step - 0.5) break;
    end
    accept = sample + (TAKE_EDGES - 1 - WRITE_EDGES - offset) * clk_step;

    desc_taken = 1'b0;
    fork
      begin
        while ($realtime < start - 0.1) @(posedge hclk);
        #1 ahb_address(address, 1'b0, 3'b010);
        ahb_access(address, 1'b0, 3'b010, '0, 1'b1, data, resp);
      end
      begin
        while ($realtime < accept - 2 * clk_step - 0.1) @(posedge clk);
        #1 send_request = 1'b1;
        while (!desc_taken) @(posedge clk);
      end
    join

    if (desc_time < accept - 0.1 || desc_time > accept + 0.1)
      fail($sformatf("script error: descriptor taken at %0.3f ns, planned for %0.3f ns", desc_time, accept));
    if (resp != 0) fail($sformatf("REPLICA_TABLE read at %03h ended with ERROR", address));
    if (data !== expected)
      fail($sformatf("REPLICA_TABLE read at %03h, taken %0d cycle(s) from the write of its word, gave %08h, expected %08h",
                     address, offset, data, expected));
    if (verbose) $display("REPLICA_TABLE read %0d cycle(s) from the table write: %08h", offset, data);
  endtask

  // Watchdog

  longint op_cycle = 0;
  always @(posedge clk) begin
    if (cycle - op_cycle > 60000) fail("script word has waited 60000 cycles");
    if (cycle > 1500000) fail("run longer than 1500000 cycles");
  end

  // Script

  task automatic load(input string kind, output string path);
    path = $sformatf("tests/cases/%s.%s.hex", test_name, kind);
  endtask

  initial begin : script
    string path;
    logic [63:0] word;
    logic [7:0] opcode;
    longint taken;
    int j;
    int follow;
    int flags;
    bit finished = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "singles";
    foreach (ops[i]) ops[i] = '0;
    foreach (jobs[i]) jobs[i] = '1;
    $readmemh("tests/cases/replicas.hex", replicas);
    $readmemh("tests/cases/llr.hex", llr);
    load("ops", path);
    $readmemh(path, ops);
    load("jobs", path);
    $readmemh(path, jobs);
    while (job_count < MAX_JOBS && jobs[job_count] !== '1) job_count++;
    if (ops[0] === '0) fail($sformatf("no script for test %s", test_name));
    foreach (seen_cycle[i]) begin
      seen_cycle[i] = -1;
      done_cycle[i] = -1;
      measure_start[i] = -1;
      measure_flags[i] = 0;
    end
    foreach (ops[i])
      if (ops[i][63:56] == OP_RESULT && !(ops[i][15:0] & RES_LATE)) answer_due[int'(ops[i][55:40])] = 1'b1;
    $display("test %s: %0d jobs expected, clk period %0.3f ns, hclk period %0.3f ns from %0.3f ns", test_name,
             job_count, period_ns, hclk_period_ns, hclk_offset_ns);

    // Power up with both resets high for a few cycles and then assert them.
    // Started low, an asynchronous reset has no edge, so registers behind a
    // gated clock that stays off in reset would keep their power-up value.
    ahb_idle();
    repeat (4) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    hresetn = 1'b0;
    powered = 1'b1;
    repeat (6) @(posedge clk);
    #(period_ns * 0.29) rst_n = 1'b1;
    @(posedge hclk);
    #1 hresetn = 1'b1;
    wait_core_ready();

    while (!finished) begin
      word = ops[op_index];
      opcode = word[63:56];
      op_cycle = cycle;
      case (opcode)
        OP_SEND: begin
          while (cycle - result_cycle < EVENT_GAP) @(posedge clk);
          send_mode = int'(word[54:52]);
          send_discard = word[55];
          send_replica = int'(word[43:32]);
          send_desc = word[31:0];
          case (send_mode)
            MODE_EARLY_LAST: send_final = int'(word[51:44]);
            MODE_CUT:        send_final = int'(word[51:44]) - 1;
            default:         send_final = BURST_BEATS - 1;
          endcase
          send_grant = 1'b0;
          desc_taken = 1'b0;
          send_request = 1'b1;
          while (!desc_taken) @(posedge clk);
        end
        OP_TABLE_RACE: begin
          while (cycle - result_cycle < EVENT_GAP) @(posedge clk);
          send_mode = MODE_NORMAL;
          send_discard = 1'b0;
          send_replica = int'(word[43:32]);
          send_desc = word[31:0];
          send_final = BURST_BEATS - 1;
          send_grant = 1'b0;
          op_index++;
          table_race(int'(word[54:52]) - 2, ops[op_index][43:32], ops[op_index][31:0]);
        end
        OP_STORE: begin
          while (cycle - result_cycle < EVENT_GAP) @(posedge clk);
          send_grant = 1'b1;
          while (!send_done) @(posedge clk);
          send_grant = 1'b0;
        end
        OP_JUNK: begin
          @(posedge clk);
          #1;
          junk_left = int'(word[7:0]);
          while (junk_left > 0) @(posedge clk);
        end
        OP_RESULT: begin
          j = int'(word[55:40]);
          follow = int'(word[31:16]);
          flags = int'(word[15:0]);
          if (flags & RES_EARLY) while (seen_cycle[j] < 0) @(posedge clk);
          else while (done_cycle[j] < 0) @(posedge clk);
          answered[j] = 1'b1;
          send_result({lfsr[20:14], (flags & RES_PASS) != 0, job_tag(j)}, taken);
          // a result near the time-out may be taken or dropped, so the script must keep clear of it
          if (!(flags & RES_LATE) && done_cycle[j] >= 0 && timeout_units != 0 &&
              taken - done_cycle[j] > longint'(timeout_units) * 16 - 64)
            fail($sformatf("script error: result for %s %0d cycles after its last beat, too near the time-out",
                           job_text(j), taken - done_cycle[j]));
          if (follow != 16'hFFFF) begin
            measure_flags[follow] = flags;
            if (flags & RES_MEASURE) measure_start[follow] = taken;
          end
        end
        OP_RAW_RESULT: send_result(word[15:0], taken);
        OP_WAIT_SEEN: begin
          j = int'(word[55:40]);
          while (seen_cycle[j] < 0) @(posedge clk);
        end
        OP_WAIT_DONE: begin
          j = int'(word[55:40]);
          while (done_cycle[j] < 0) @(posedge clk);
        end
        OP_WAIT_IDLE: begin
          j = int'(word[55:40]);
          while (mon_job < j || mon_beat != 0) @(posedge clk);
          wait_cycles(4);
        end
        OP_WAIT_CYCLES: wait_cycles(word[31:0]);
        OP_TIMEOUT: begin
          j = int'(word[55:40]);
          while (done_cycle[j] < 0) @(posedge clk);
          while (cycle < done_cycle[j] + longint'(word[31:0])) @(posedge clk);
        end
        OP_AHB_WRITE: begin
          ahb_write_check(word[43:32], word[31:0]);
          if (word[43:32] == REG_RESULT_TIMEOUT) timeout_units = int'(word[15:0]);
        end
        OP_AHB_READ: ahb_read_check(word[43:32], word[31:0], word[31:0]);
        OP_AHB_READ_EITHER: begin
          op_index++;
          ahb_read_check(word[43:32], word[31:0], ops[op_index][31:0]);
        end
        OP_AHB_ERROR: ahb_expect_error(word[43:32], word[44], word[47:45], word[31:0], 1'b0,
                                       $sformatf("with hsize %03b", word[47:45]));
        OP_AHB_NOT_TAKEN: ahb_not_taken(int'(word[47:44]), word[43:32], word[31:0]);
        OP_LLR_READY: ready_mode = int'(word[3:0]);
        OP_CORE_RESET: begin
          flags = int'(word[15:8]);
          if (flags & 16) op_index++;
          core_reset(int'(word[7:0]), flags, int'(word[55:40]), int'(word[23:16]), ops[op_index]);
          timeout_units = 256;
        end
        OP_FABRIC_RESET: fabric_reset(int'(word[51:44]), int'(word[55:52]), word[43:32], word[31:0]);
        OP_NOTE: begin
          note = int'(word[15:0]);
          $display("step %0d at cycle %0d", note, cycle);
        end
        OP_FIGURE: begin
          if (combine_max < 0) fail("no two-replica, different-bank combine was measured");
          $display("FIGURE combine_cycles %0d", combine_max);
        end
        OP_END: finished = 1'b1;
        default: fail($sformatf("unknown script word %016h", word));
      endcase
      op_index++;
    end

    op_cycle = cycle;
    wait_cycles(400);
    if (mon_job != job_count || mon_beat != 0)
      fail($sformatf("%0d of %0d jobs seen; next expected: %s", mon_job, job_count, job_text(mon_job)));
    $display("%0d jobs and %0d LLR beats checked, %0d script words", job_count, beats_checked, op_index);
    $display("BENCH PASS");
    $finish;
  end

endmodule
