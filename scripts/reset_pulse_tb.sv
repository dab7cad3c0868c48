// Short core resets during a register write, judged by scripts/check_reset_pulse.py
`timescale 1ns/1ps

module rcd_reset_pulse_tb;

  localparam real CLK_NS = 13.333;
  localparam int HCLKS = 2;
  localparam real HCLK_NS [HCLKS] = '{20.0, 60.0};
  localparam int WIDTHS = 24;
  localparam int OFFSETS = 160;
  localparam int TIMEOUT = 200;
  localparam int REPORTED = 10;

  localparam logic [11:0] REG_LLR_SHIFT = 12'h008;
  localparam logic [31:0] SHIFT_RESET = 32'd8;
  localparam logic [31:0] SHIFT_BEFORE = 32'd3;
  localparam logic [31:0] SHIFT_CUT = 32'd17;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  real  hclk_ns = HCLK_NS[0];

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #3.7;
    forever #(hclk_ns / 2.0) hclk = ~hclk;
  end

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire         s_sym_ready;
  wire         m_llr_valid;
  wire  [47:0] m_llr_data;
  wire         m_llr_last;
  wire  [7:0]  m_llr_tag;
  wire         s_res_ready;
  wire  [7:0]  scan_out;

  maelstrom_rcd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_sym_valid   (1'b0),
    .s_sym_ready   (s_sym_ready),
    .s_sym_data    (64'h0),
    .s_sym_first   (1'b0),
    .s_sym_last    (1'b0),
    .m_llr_valid   (m_llr_valid),
    .m_llr_ready   (1'b1),
    .m_llr_data    (m_llr_data),
    .m_llr_last    (m_llr_last),
    .m_llr_tag     (m_llr_tag),
    .s_res_valid   (1'b0),
    .s_res_ready   (s_res_ready),
    .s_res_data    (16'h0),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Slave outputs as the fabric samples them
  logic        hreadyout_seen;
  logic        hresp_seen;
  logic [31:0] hrdata_seen;

  always @(posedge hclk) begin
    hreadyout_seen = ahb_hreadyout;
    hresp_seen = ahb_hresp;
    hrdata_seen = ahb_hrdata;
  end

  // Transfers
  typedef enum int {OKAY, ERROR, HANG} outcome_t;

  event data_phase;

  task automatic next_hclk();
    @(posedge hclk);
    #1;
  endtask

  task automatic access(input bit write, input logic [31:0] value, output outcome_t outcome,
                        output logic [31:0] data);
    int waited = 0;
    next_hclk();
    ahb_hsel = 1'b1;
    ahb_haddr = REG_LLR_SHIFT;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    do begin
      next_hclk();
      if (++waited > TIMEOUT) begin
        outcome = HANG;
        return;
      end
    end while (hreadyout_seen !== 1'b1);
    -> data_phase;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = value;
    waited = 0;
    do begin
      next_hclk();
      if (++waited > TIMEOUT) begin
        outcome = HANG;
        return;
      end
    end while (hreadyout_seen !== 1'b1);
    outcome = hresp_seen ? ERROR : OKAY;
    data = hrdata_seen;
  endtask

  task automatic reset_both();
    @(posedge clk);
    #(CLK_NS * 0.37);
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (6) @(posedge clk);
    #(CLK_NS * 0.29) rst_n = 1'b1;
    @(posedge hclk);
    #1 hresetn = 1'b1;
    repeat (40) @(posedge clk);
  endtask

  // A read soon after the cut write may still meet the core's ready status
  // crossing, so an ERROR is retried a few times.
  task automatic read_shift(output outcome_t outcome, output logic [31:0] value);
    for (int attempt = 0; attempt < 4; attempt++) begin
      access(1'b0, '0, outcome, value);
      if (outcome != ERROR) return;
      repeat (10) @(posedge hclk);
    end
  endtask

  // Sweep
  int cases = 0;
  int failing = 0;
  int kept = 0;
  int hangs = 0;
  int errors = 0;
  string names [3] = '{"OKAY", "ERROR", "no end"};

  task automatic one_case(input real width, input real offset);
    outcome_t setup, cut, read;
    logic [31:0] data;
    logic [31:0] value = 'x;
    string fault = "";

    reset_both();
    access(1'b1, SHIFT_BEFORE, setup, data);
    repeat (3) @(posedge hclk);
    fork
      access(1'b1, SHIFT_CUT, cut, data);
      begin
        @(data_phase);
        #(offset) rst_n = 1'b0;
        #(width * CLK_NS) rst_n = 1'b1;
      end
    join

    if (cut != HANG) begin
      repeat (12) @(posedge clk);
      read_shift(read, value);
    end

    cases++;
    if (cut == ERROR) errors++;
    if (setup != OKAY) fault = $sformatf("the write of %0d ended with %s", SHIFT_BEFORE, names[setup]);
    else if (cut == HANG) fault = "the cut write never ended";
    else if (read == HANG) fault = "the read after it never ended";
    else if (read != OKAY) fault = "no read after it ended OKAY";
    else if (value == SHIFT_CUT) fault = $sformatf("LLR_SHIFT reads %0d after the reset", SHIFT_CUT);
    else if (value != SHIFT_RESET) fault = $sformatf("LLR_SHIFT reads %0d", value);
    if (fault != "") begin
      failing++;
      if (value == SHIFT_CUT) kept++;
      if (cut == HANG || read == HANG) hangs++;
      if (failing <= REPORTED)
        $display("RESET-PULSE hclk %0.1f ns, rst_n low %0.2f clk from %0.1f ns into the data phase: write %s, %s",
                 hclk_ns, width, offset, names[cut], fault);
    end

    // a hung slave is cleared for the next case
    if (cut == HANG || read == HANG) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      hresetn = 1'b0;
      @(posedge hclk);
      #1 hresetn = 1'b1;
    end
  endtask

  initial begin
    for (int period = 0; period < HCLKS; period++) begin
      hclk_ns = HCLK_NS[period];
      for (int step = 1; step <= WIDTHS; step++)
        for (int place = 0; place <= OFFSETS; place++)
          one_case(0.25 * step, hclk_ns * place / 20.0);
    end
    $display("RESET-PULSE SUMMARY %0d cases, %0d failing, %0d with the cut write kept, %0d hangs, %0d cut writes ended ERROR",
             cases, failing, kept, hangs, errors);
    if (failing == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d of %0d pulses went wrong", failing, cases);
    $finish;
  end

  // Watchdog over the whole sweep
  initial begin
    #200ms;
    $display("RESET-PULSE watchdog: the sweep did not finish");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
