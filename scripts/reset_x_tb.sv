// Four-state reset test of the RTL, judged by scripts/check_reset_x.py
`timescale 1ns/1ps

module rcd_reset_x_tb;

  localparam real CLK_NS = 13.333;
  localparam int CYCLES = 200;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #3.7;
    forever #10.0 hclk = ~hclk;
  end

  wire        s_sym_ready;
  wire        m_llr_valid;
  wire [47:0] m_llr_data;
  wire        m_llr_last;
  wire [7:0]  m_llr_tag;
  wire        s_res_ready;
  wire        ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire        ahb_hresp;
  wire [7:0]  scan_out;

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
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Control outputs

  localparam int SIGNALS = 7;
  localparam string NAMES [SIGNALS] = '{"s_sym_ready", "s_res_ready", "m_llr_valid", "m_llr_last",
                                        "ahb_hreadyout", "ahb_hresp", "scan_out"};

  function automatic bit unknown(int index);
    case (index)
      0: return $isunknown(s_sym_ready);
      1: return $isunknown(s_res_ready);
      2: return $isunknown(m_llr_valid);
      3: return $isunknown(m_llr_last);
      4: return $isunknown(ahb_hreadyout);
      5: return $isunknown(ahb_hresp);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  bit released = 1'b0;
  int edges = 0;
  int bad_edges = 0;
  int bad_count [SIGNALS];

  task automatic sample(input string clock);
    bit any = 1'b0;
    if (!released) return;
    edges++;
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown(index)) begin
        if (bad_count[index] == 0)
          $display("RESET-X %s unknown at %0.3f ns (%s edge)", NAMES[index], $realtime, clock);
        bad_count[index]++;
        any = 1'b1;
      end
    end
    if (any) bad_edges++;
  endtask

  always @(posedge clk) sample("clk");
  always @(posedge hclk) sample("hclk");

  // Power up with both resets high, so the asynchronous resets see a falling edge, then reset and release.
  initial begin
    foreach (bad_count[index]) bad_count[index] = 0;
    repeat (4) @(posedge clk);
    #(CLK_NS * 0.37);
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (6) @(posedge clk);
    #(CLK_NS * 0.29) rst_n = 1'b1;
    @(posedge hclk);
    #1 hresetn = 1'b1;
    released = 1'b1;
    repeat (CYCLES) @(posedge clk);
    for (int index = 0; index < SIGNALS; index++)
      if (bad_count[index] > 0) $display("RESET-X %s unknown at %0d edges", NAMES[index], bad_count[index]);
    $display("RESET-X SUMMARY %0d edges checked, %0d with an unknown control output", edges, bad_edges);
    $finish;
  end

endmodule
