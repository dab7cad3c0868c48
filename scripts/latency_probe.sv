// Read-to-LLR latency, probed around the testbench and judged by scripts/check_latency.py
`timescale 1ns/1ps

module rcd_latency_probe;

  maelstrom_rcd_tb bench ();

  localparam int MACROS = 6;
  // reads of one word closer than this belong to the same beat (replicas that share a bank)
  localparam int SAME_BEAT = 4;

  // Bank read ports, lo and hi of banks 0 to 2
  wire [MACROS-1:0] read_select = ~{bench.dut.u_store.u_bank2_hi.u_macro.csb1, bench.dut.u_store.u_bank2_lo.u_macro.csb1,
                                    bench.dut.u_store.u_bank1_hi.u_macro.csb1, bench.dut.u_store.u_bank1_lo.u_macro.csb1,
                                    bench.dut.u_store.u_bank0_hi.u_macro.csb1, bench.dut.u_store.u_bank0_lo.u_macro.csb1};
  wire [8:0] read_address [MACROS];
  assign read_address[0] = bench.dut.u_store.u_bank0_lo.u_macro.addr1;
  assign read_address[1] = bench.dut.u_store.u_bank0_hi.u_macro.addr1;
  assign read_address[2] = bench.dut.u_store.u_bank1_lo.u_macro.addr1;
  assign read_address[3] = bench.dut.u_store.u_bank1_hi.u_macro.addr1;
  assign read_address[4] = bench.dut.u_store.u_bank2_lo.u_macro.addr1;
  assign read_address[5] = bench.dut.u_store.u_bank2_hi.u_macro.addr1;

  // Each edge sees the values of the cycle before it, so a read and a beat are both counted at the
  // edge that takes them. The count includes the address cycle and the acceptance cycle.
  longint edge_count = 0;
  longint first_read [128];
  longint last_read [128];
  int beat = 0;
  int beats = 0;
  int reads = 0;
  int unmatched = 0;
  int ready_low = 0;
  longint worst = 0;
  longint worst_first = 0;
  longint worst_edge = 0;

  initial begin
    foreach (last_read[word]) begin
      first_read[word] = -1000;
      last_read[word] = -1000;
    end
  end

  always @(posedge bench.clk) begin
    longint count;
    int word;
    edge_count++;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (read_select[macro] === 1'b1) begin
        word = int'(read_address[macro][6:0]);
        if (edge_count - last_read[word] > SAME_BEAT) first_read[word] = edge_count;
        last_read[word] = edge_count;
        reads++;
      end
    end
    if (!bench.rst_n) begin
      beat = 0;
    end else if (bench.powered) begin
      if (bench.m_llr_ready !== 1'b1) ready_low++;
      if (bench.m_llr_valid === 1'b1 && bench.m_llr_ready === 1'b1) begin
        count = edge_count - last_read[beat];
        if (count > 64) begin
          unmatched++;
        end else begin
          if (count > worst) begin
            worst = count;
            worst_edge = edge_count;
          end
          if (edge_count - first_read[beat] > worst_first) worst_first = edge_count - first_read[beat];
        end
        beats++;
        beat = bench.m_llr_last ? 0 : (beat + 1) % 128;
      end
    end
  end

  final begin
    $display("LATENCY beats %0d reads %0d unmatched %0d ready_low %0d worst %0d worst_first %0d at_cycle %0d",
             beats, reads, unmatched, ready_low, worst + 1, worst_first + 1, worst_edge);
  end

endmodule
