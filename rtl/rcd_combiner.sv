// Combiner: the lanes, the LLR output stage and its flow control. Each lane
// takes one symbol position of the aligned word, so four lanes make one
// beat a cycle. A beat goes straight into the output register when that is
// free, and into an 8-entry skid FIFO otherwise. The read side issues a
// combine read only while the output register and FIFO can take every beat
// in flight, so the pipeline itself never stalls.

module rcd_combiner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         job_valid,
  input  logic [7:0]   job_tag,
  input  logic [4:0]   cfg_llr_shift,
  input  logic         job_parity,

  input  logic         beat_issue,
  output logic         llr_credit,

  input  logic         comb_valid,
  input  logic         comb_last,
  input  logic         comb_parity,
  input  logic [191:0] word_data,
  input  logic [59:0]  weights,

  output logic         m_llr_valid,
  input  logic         m_llr_ready,
  output logic [47:0]  m_llr_data,
  output logic         m_llr_last,
  output logic [7:0]   m_llr_tag,

  output logic         llr_done,
  output logic [7:0]   llr_done_tag
);

  // The read word and the LLR beat are laid out for exactly four lanes, one
  // symbol position each, so the count is fixed here rather than a parameter.
  localparam int LANES = 4;

  localparam int DEPTH = 8;

  // One credit for each FIFO entry and one for the output register
  localparam int CREDITS = DEPTH + 1;

  logic gclk;

  logic [7:0]  ctx_tag [2];
  logic [4:0]  ctx_shift [2];

  logic [2:0]  stage_valid;
  logic [2:0]  stage_last;
  logic [2:0]  stage_parity;
  logic [47:0] beat;

  logic [47:0] fifo_data [DEPTH];
  logic        fifo_last [DEPTH];
  logic        fifo_parity [DEPTH];
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [3:0]  fifo_count;
  logic        fifo_empty;
  logic        fifo_full;
  logic        accept;
  logic        load;
  logic        push;
  logic        pop;
  logic [3:0]  outstanding;

  rcd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (job_valid | beat_issue | outstanding != '0),
    .test_enable (test_mode),
    .gated_clk   (gclk)
  );

  // Job context
  // Beats of two jobs can be in flight at once, so the tag and shift are
  // kept per job parity and looked up where they are needed.
  always_ff @(posedge gclk) begin
    if (job_valid) begin
      ctx_tag[~job_parity] <= job_tag;
      ctx_shift[~job_parity] <= cfg_llr_shift;
    end
  end

  // Lanes
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    rcd_lane u_lane (
      .clk       (gclk),
      .symbols   ({word_data[128 + 16 * j +: 16], word_data[64 + 16 * j +: 16], word_data[16 * j +: 16]}),
      .weights   (weights),
      .llr_shift (ctx_shift[stage_parity[2]]),
      .llr       (beat[12 * j +: 12])
    );
  end

  // Lane stage flags
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last <= '0;
      stage_parity <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], comb_valid};
      stage_last <= {stage_last[1:0], comb_last};
      stage_parity <= {stage_parity[1:0], comb_parity};
    end
  end

  // Output handshake
  assign accept = m_llr_valid & m_llr_ready;
  assign load = ~m_llr_valid | m_llr_ready;
  assign fifo_empty = fifo_count == '0;
  assign fifo_full = fifo_count == 4'(DEPTH);
  assign push = stage_valid[2] & (~fifo_empty | ~load);
  assign pop = load & ~fifo_empty;

  // Skid FIFO
  // The entry at the write pointer takes every new beat, and the pointer
  // moves only on a push, so the ready input reaches just the pointers.
  always_ff @(posedge gclk) begin
    if (stage_valid[2] && !fifo_full) begin
      fifo_data[write_ptr] <= beat;
      fifo_last[write_ptr] <= stage_last[2];
      fifo_parity[write_ptr] <= stage_parity[2];
    end
  end

  // The handshake registers run on the free clock, so that m_llr_ready
  // from the pin meets only registers of the core's own clock tree.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      fifo_count <= fifo_count + 4'(push) - 4'(pop);
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_llr_valid <= 1'b0;
      m_llr_data <= '0;
      m_llr_last <= 1'b0;
      m_llr_tag <= '0;
    end else if (load) begin
      if (!fifo_empty) begin
        m_llr_valid <= 1'b1;
        m_llr_data <= fifo_data[read_ptr];
        m_llr_last <= fifo_last[read_ptr];
        m_llr_tag <= ctx_tag[fifo_parity[read_ptr]];
      end else if (stage_valid[2]) begin
        m_llr_valid <= 1'b1;
        m_llr_data <= beat;
        m_llr_last <= stage_last[2];
        m_llr_tag <= ctx_tag[stage_parity[2]];
      end else begin
        m_llr_valid <= 1'b0;
      end
    end
  end

  // Credits for reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 4'(beat_issue) - 4'(accept);
    end
  end

  assign llr_credit = outstanding < 4'(CREDITS);
  assign llr_done = accept & m_llr_last;
  assign llr_done_tag = m_llr_tag;

endmodule
