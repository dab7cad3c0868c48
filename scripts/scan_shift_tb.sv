// Scan shift through every chain of the stitched netlist, driven by scripts/check_scan.py
`timescale 1ns/1ps

module rcd_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_SHIFTS = 16384;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // both clocks at 25 MHz in shift, a quarter period apart
  always #20.0 clk = ~clk;

  initial begin
    #10.0;
    forever #20.0 hclk = ~hclk;
  end

  maelstrom_rcd dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .s_sym_valid   (1'b0),
    .s_sym_ready   (),
    .s_sym_data    (64'h0),
    .s_sym_first   (1'b0),
    .s_sym_last    (1'b0),
    .m_llr_valid   (),
    .m_llr_ready   (1'b0),
    .m_llr_data    (),
    .m_llr_last    (),
    .m_llr_tag     (),
    .s_res_valid   (1'b0),
    .s_res_ready   (),
    .s_res_data    (16'h0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Shift counts and patterns

  int shifts [CHAINS];
  bit sent [CHAINS][MAX_SHIFTS];
  bit seen [CHAINS][MAX_SHIFTS];
  int done = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("shifts%0d=%%d", chain), shifts[chain])) begin
        $display("SCAN ERROR no shift count for chain %0d", chain);
        $finish;
      end
      if (shifts[chain] > MAX_SHIFTS) begin
        $display("SCAN ERROR chain %0d needs %0d shifts, above %0d", chain, shifts[chain], MAX_SHIFTS);
        $finish;
      end
    end
  end

  // Each chain reads its output and then sets its next input on the falling edge of its own clock.
  task automatic shift_chain(input int chain, input logic [31:0] seed);
    logic [31:0] lfsr = seed;
    for (int count = 0; count < shifts[chain]; count++) begin
      if (chain == 7) @(negedge hclk);
      else @(negedge clk);
      seen[chain][count] = scan_out[chain];
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      sent[chain][count] = lfsr[0];
      scan_in[chain] = lfsr[0];
    end
  endtask

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    initial begin
      #1;
      shift_chain(chain, 32'h9E37_79B9 ^ (32'(chain) << 20) ^ 32'(chain));
      done++;
    end
  end

  // One line per chain and direction for the script to compare
  initial begin
    string line;
    wait (done == CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      line = "";
      for (int count = 0; count < shifts[chain]; count++) line = {line, sent[chain][count] ? "1" : "0"};
      $display("SCAN IN %0d %s", chain, line);
      line = "";
      for (int count = 0; count < shifts[chain]; count++) line = {line, seen[chain][count] ? "1" : "0"};
      $display("SCAN OUT %0d %s", chain, line);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
