// Alignment solver. For a combine it reads the channel estimates of every
// replica in all 16 segments while the correlation pass runs, and sums
// t = conj(g_a[s]) * g_k[s] over them, two products a cycle on the two halves
// of one multiplier. Once the correlator is done it forms d = c * t on the
// same multiplier, picks each replica's quadrant and applies the gate, then
// writes one weight per replica and segment into a four-entry ring that the
// lanes read at the weight-fetch stage. An entry is refilled with a later
// segment as soon as the lanes have taken its last word.

module rcd_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        job_valid,
  input  logic [1:0]  job_count,
  input  logic [3:0]  job_slot0,
  input  logic [3:0]  job_slot1,
  input  logic [3:0]  job_slot2,
  input  logic [3:0]  cfg_corr_gate,

  input  logic        corr_done,
  input  logic [25:0] corr_c1_i,
  input  logic [25:0] corr_c1_q,
  input  logic [25:0] corr_c2_i,
  input  logic [25:0] corr_c2_q,
  input  logic [24:0] corr_e0,
  input  logic [24:0] corr_e1,
  input  logic [24:0] corr_e2,

  output logic        chest_rd_en,
  output logic [7:0]  chest_rd_addr,
  input  logic [17:0] chest_rd_data,

  input  logic        weight_load,
  input  logic [1:0]  weight_entry,
  input  logic        weight_release,
  output logic [3:0]  weight_valid,
  output logic [15:0] weight_segment,
  output logic [59:0] weights
);

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    TERMS,
    WAIT_CORR,
    DTERMS,
    QUAD,
    WEIGHTS
  } state_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] replica;
    logic       last;
  } read_token_t;

  typedef struct packed {
    logic valid;
    logic second;
    logic quad;
    logic negate;
    logic for_d;
  } mul_token_t;

  logic gclk;
  logic job_clk;
  logic accumulator_clk;
  logic ring_clk;
  logic weight_clk;

  state_t      state;
  logic [1:0]  count;
  logic [3:0]  slot [3];
  logic [3:0]  gate;
  logic        corr_seen;
  logic [1:0]  corr_settle;
  logic        pair_only;

  logic        reading;
  logic [1:0]  read_next;
  logic [3:0]  read_segment;
  read_token_t read_1;
  read_token_t read_2;
  read_token_t read_3;
  logic [17:0] g_new;

  logic [17:0] estimate [3];
  logic [2:0]  sum_step;
  logic [3:0]  sum_period;
  logic        sum_issue;
  logic        sum_second;
  logic        sum_quadrature;
  logic [17:0] sum_g;
  logic [3:0]  mul_step;
  logic [3:0]  mul_steps;
  logic        mul_issue;
  logic        mul_second;
  logic [1:0]  mul_which;
  logic signed [22:0] mul_t;
  logic signed [9:0]  mul_x;
  logic signed [11:0] mul_low;
  logic signed [11:0] mul_high;
  mul_token_t         mul_1;
  mul_token_t         mul_2;
  logic signed [21:0] prod_low;
  logic signed [21:0] prod_high;
  logic signed [32:0] product;
  logic signed [22:0] t_i [2];
  logic signed [22:0] t_q [2];
  logic signed [32:0] d_i [2];
  logic signed [32:0] d_q [2];
  logic [2:0]  drain;

  logic [24:0] mag_i [2];
  logic [24:0] mag_q [2];
  logic [4:0]  msb_ci [2];
  logic [4:0]  msb_cq [2];
  logic [4:0]  msb_e [3];
  logic [4:0]  cut [2];
  logic signed [9:0]  c_i [2];
  logic signed [9:0]  c_q [2];
  logic [1:0]  used;
  logic [31:0] mag_di [2];
  logic [31:0] mag_dq [2];
  logic [1:0]  d_sign;
  logic [1:0]  dq_positive;
  logic [1:0]  quadrant [2];

  logic [3:0]  segment;
  logic [1:0]  fill_entry;
  logic [2:0][19:0] ring [4];
  logic [3:0]  ring_segment [4];

  // The unit clock serves the control, the read pipeline and the stages that
  // load on every edge. Once the ring holds segment 15 the solver is idle and
  // only weight_valid still moves (on weight_release), because weights has a
  // gate of its own.
  rcd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (job_valid | state != IDLE | read_2.valid | read_3.valid | mul_2.valid | weight_release),
    .test_enable (test_mode),
    .gated_clk   (gclk)
  );

  // Job registers
  rcd_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_valid),
    .test_enable (test_mode),
    .gated_clk   (job_clk)
  );

  // Accumulators of t and d, cleared in FETCH and WAIT_CORR
  rcd_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (mul_1.valid | mul_2.valid | state == FETCH | state == WAIT_CORR),
    .test_enable (test_mode),
    .gated_clk   (accumulator_clk)
  );

  // Estimates, ring and ring segments
  // The enable is wider than the writes. It takes the segment 0 fill and
  // the zeroing of unused replicas as any WEIGHTS cycle with segment 0 or a
  // read under way, to keep it a short decode.
  rcd_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (read_3.valid | (state == WEIGHTS & (segment == '0 | reading))),
    .test_enable (test_mode),
    .gated_clk   (ring_clk)
  );

  // Weights to the lanes
  rcd_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (weight_load),
    .test_enable (test_mode),
    .gated_clk   (weight_clk)
  );

  function automatic logic [4:0] msb25(input logic [24:0] value);
    msb25 = '0;
    for (int i = 1; i < 25; i++) begin
      if (value[i]) begin
        msb25 = 5'(i);
      end
    end
  endfunction

  function automatic logic [24:0] abs26(input logic [25:0] value);
    abs26 = value[25] ? 25'(-value) : value[24:0];
  endfunction

  // w = j^m * conj(g), or zero for an excluded replica
  function automatic logic [19:0] rotate(input logic [17:0] g, input logic [1:0] m, input logic use_it);
    logic signed [9:0] g_i;
    logic signed [9:0] g_q;
    logic signed [9:0] w_i;
    logic signed [9:0] w_q;
    g_i = 10'($signed(g[8:0]));
    g_q = 10'($signed(g[17:9]));
    case (m)
      2'd0: begin
        w_i = g_i;
        w_q = -g_q;
      end
      2'd1: begin
        w_i = g_q;
        w_q = g_i;
      end
      2'd2: begin
        w_i = -g_i;
        w_q = g_q;
      end
      default: begin
        w_i = -g_q;
        w_q = -g_i;
      end
    endcase
    rotate = use_it ? {w_q, w_i} : 20'd0;
  endfunction

  // Channel estimates, already cut to 9 bits by the store
  assign g_new = chest_rd_data;

  // Job control
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      corr_seen <= 1'b0;
      corr_settle <= '0;
      segment <= '0;
      drain <= '0;
    end else begin
      corr_settle <= {corr_settle[0], corr_done};
      if (corr_settle[1]) begin
        corr_seen <= 1'b1;
      end
      case (state)
        FETCH: begin
          if (count[1]) begin
            if (sum_step == 3'd4) begin
              state <= TERMS;
            end
          end else if (read_3.valid && read_3.last) begin
            state <= WEIGHTS;
          end
        end
        TERMS: begin
          if (sum_step == 3'd4 && sum_period == 4'd15) begin
            state <= WAIT_CORR;
          end
        end
        WAIT_CORR: begin
          if (corr_seen || corr_settle[1]) begin
            state <= DTERMS;
          end
        end
        DTERMS: begin
          if (mul_2.valid && mul_2.for_d && !mul_1.valid) begin
            state <= QUAD;
            drain <= '0;
          end
        end
        QUAD: begin
          drain <= drain + 3'd1;
          if (drain == 3'd1) begin
            state <= WEIGHTS;
          end
        end
        WEIGHTS: begin
          if (segment == 4'd0) begin
            if (!weight_valid[0]) begin
              segment <= 4'd1;
            end
          end else if (read_3.valid && read_3.last) begin
            segment <= segment + 4'd1;
            if (segment == 4'd15) begin
              state <= IDLE;
            end
          end
        end
        default: begin
        end
      endcase
      if (job_valid) begin
        state <= FETCH;
        corr_seen <= 1'b0;
        segment <= '0;
      end
    end
  end

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd1;
      gate <= '0;
      for (int r = 0; r < 3; r++) begin
        slot[r] <= '0;
      end
    end else if (job_valid) begin
      count <= job_count;
      gate <= cfg_corr_gate;
      slot[0] <= job_slot0;
      slot[1] <= job_slot1;
      slot[2] <= job_slot2;
    end
  end

  assign pair_only = count == 2'd2;

  // Channel-estimate reads
  // A group reads replicas 0 to count-1 of one segment, one a cycle.
  assign fill_entry = segment[1:0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_next <= '0;
      read_segment <= '0;
      chest_rd_en <= 1'b0;
      chest_rd_addr <= '0;
      read_1 <= '0;
      read_2 <= '0;
      read_3 <= '0;
    end else begin
      chest_rd_en <= 1'b0;
      read_1.valid <= 1'b0;
      if (reading) begin
        chest_rd_en <= 1'b1;
        case (read_next)
          2'd0: chest_rd_addr <= {slot[0], read_segment};
          2'd1: chest_rd_addr <= {slot[1], read_segment};
          default: chest_rd_addr <= {slot[2], read_segment};
        endcase
        read_1.valid <= 1'b1;
        read_1.replica <= read_next;
        read_1.last <= read_next == count - 2'd1 || count == 2'd0;
        read_next <= read_next + 2'd1;
        if (read_next == count - 2'd1 || count == 2'd0) begin
          reading <= 1'b0;
        end
      end else if (job_valid) begin
        reading <= 1'b1;
        read_next <= '0;
        read_segment <= {3'd0, job_count[1]};
      end else if (state == TERMS && sum_step == 3'd0 && sum_period != 4'd15) begin
        reading <= 1'b1;
        read_next <= '0;
        read_segment <= read_segment + 4'd1;
      end else if (state == WEIGHTS && segment != 4'd0 && !weight_valid[fill_entry] && !read_1.valid && !read_2.valid && !read_3.valid && read_segment != segment) begin
        reading <= 1'b1;
        read_next <= '0;
        read_segment <= segment;
      end
      read_2 <= read_1;
      read_3 <= read_2;
    end
  end

  // Segment periods of the sum
  // A period is five cycles. At step 0 the reads of the next segment's
  // estimates start, and steps 1 to 4 take the products of the segment
  // already held, two steps per replica. The first reference estimate of the
  // next segment lands at the edge that takes the last product, so the held
  // estimates are never overwritten early. FETCH is the period before the
  // first, with reads only. Segment 0 is read last, so that its estimates are
  // still held when the ring is filled.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_step <= '0;
      sum_period <= '0;
    end else if (job_valid) begin
      sum_step <= 3'd1;
      sum_period <= '0;
    end else if (state == FETCH || state == TERMS) begin
      sum_step <= sum_step == 3'd4 ? 3'd0 : sum_step + 3'd1;
      if (state == TERMS && sum_step == 3'd4) begin
        sum_period <= sum_period + 4'd1;
      end
    end
  end

  assign sum_issue = state == TERMS && sum_step != 3'd0 && (!pair_only || sum_step <= 3'd2);
  assign sum_second = sum_step >= 3'd3;
  assign sum_quadrature = !sum_step[0];
  assign sum_g = estimate[sum_second ? 2 : 1];

  // Products of d
  // Both use the same pattern: x is the I part for steps 0 and 2 and the Q
  // part for 1 and 3, t is I, Q, Q, I.
  assign mul_steps = pair_only ? 4'd4 : 4'd8;
  assign mul_issue = state == DTERMS && mul_step != mul_steps;
  assign mul_second = mul_step[2];
  assign mul_which = mul_step[1:0];
  assign mul_t = mul_which == 2'd0 || mul_which == 2'd3 ? t_i[mul_second] : t_q[mul_second];

  // Multiplier operands
  // For d, the two halves take t below and from bit 11. For t, they take
  // g_a.I * g_k.I and g_a.I * g_k.Q, then g_a.Q * g_k.Q and g_a.Q * g_k.I.
  always_comb begin
    if (state != DTERMS) begin
      mul_x = 10'($signed(sum_quadrature ? estimate[0][17:9] : estimate[0][8:0]));
      mul_low = 12'($signed(sum_quadrature ? sum_g[17:9] : sum_g[8:0]));
      mul_high = 12'($signed(sum_quadrature ? sum_g[8:0] : sum_g[17:9]));
    end else begin
      mul_x = mul_which[0] ? c_q[mul_second] : c_i[mul_second];
      mul_low = $signed({1'b0, mul_t[10:0]});
      mul_high = mul_t[22:11];
    end
  end

  // Multiplier, 10 by 23 bits in two halves over two cycles
  always_ff @(posedge gclk) begin
    prod_low <= mul_x * mul_low;
    prod_high <= mul_x * mul_high;
    product <= (33'(prod_high) <<< 11) + 33'(prod_low);
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mul_step <= '0;
      mul_1 <= '0;
      mul_2 <= '0;
    end else begin
      mul_1.valid <= mul_issue | sum_issue;
      mul_1.second <= state == TERMS ? sum_second : mul_second;
      mul_1.quad <= mul_which[1];
      mul_1.negate <= state == TERMS ? sum_quadrature : mul_which == 2'd1;
      mul_1.for_d <= state == DTERMS;
      mul_2 <= mul_1;
      if (mul_issue) begin
        mul_step <= mul_step + 4'd1;
      end else if (state != DTERMS) begin
        mul_step <= '0;
      end
    end
  end

  // Accumulation of t and d
  // The halves of t are summed straight from the multiplier, a cycle before
  // the products of d.
  always_ff @(posedge accumulator_clk) begin
    if (state == FETCH) begin
      for (int k = 0; k < 2; k++) begin
        t_i[k] <= '0;
        t_q[k] <= '0;
      end
    end
    if (state == WAIT_CORR) begin
      for (int k = 0; k < 2; k++) begin
        d_i[k] <= '0;
        d_q[k] <= '0;
      end
    end
    if (mul_1.valid && !mul_1.for_d) begin
      t_i[mul_1.second] <= t_i[mul_1.second] + 23'(prod_low);
      t_q[mul_1.second] <= mul_1.negate ? t_q[mul_1.second] - 23'(prod_high) : t_q[mul_1.second] + 23'(prod_high);
    end
    if (mul_2.valid && mul_2.for_d) begin
      if (mul_2.quad) begin
        d_q[mul_2.second] <= mul_2.negate ? d_q[mul_2.second] - product : d_q[mul_2.second] + product;
      end else begin
        d_i[mul_2.second] <= mul_2.negate ? d_i[mul_2.second] - product : d_i[mul_2.second] + product;
      end
    end
  end

  // Gate
  // These registers follow the correlator's sums a few cycles behind and
  // settle while d is formed.
  always_ff @(posedge gclk) begin
    mag_i[0] <= abs26(corr_c1_i);
    mag_q[0] <= abs26(corr_c1_q);
    mag_i[1] <= abs26(corr_c2_i);
    mag_q[1] <= abs26(corr_c2_q);
    for (int k = 0; k < 2; k++) begin
      msb_ci[k] <= msb25(mag_i[k]);
      msb_cq[k] <= msb25(mag_q[k]);
    end
    msb_e[0] <= msb25(corr_e0);
    msb_e[1] <= msb25(corr_e1);
    msb_e[2] <= msb25(corr_e2);
    for (int k = 0; k < 2; k++) begin
      used[k] <= 7'(msb_ci[k] > msb_cq[k] ? msb_ci[k] : msb_cq[k]) * 7'd2 + 7'(gate) >= 7'(msb_e[0]) + 7'(msb_e[k + 1]);
    end
  end

  // Correlation cut to 10 bits
  // msb(max(|I|, |Q|)) is msb(|I| | |Q|). The cut and the cut sums settle
  // two cycles after the magnitudes, and corr_settle holds d back until then.
  always_ff @(posedge gclk) begin
    for (int k = 0; k < 2; k++) begin
      cut[k] <= msb25(mag_i[k] | mag_q[k]) > 5'd8 ? msb25(mag_i[k] | mag_q[k]) - 5'd8 : 5'd0;
    end
    c_i[0] <= 10'($signed(corr_c1_i) >>> cut[0]);
    c_q[0] <= 10'($signed(corr_c1_q) >>> cut[0]);
    c_i[1] <= 10'($signed(corr_c2_i) >>> cut[1]);
    c_q[1] <= 10'($signed(corr_c2_q) >>> cut[1]);
  end

  // Quadrant
  always_ff @(posedge gclk) begin
    for (int k = 0; k < 2; k++) begin
      mag_di[k] <= d_i[k][32] ? 32'(-d_i[k]) : 32'(d_i[k]);
      mag_dq[k] <= d_q[k][32] ? 32'(-d_q[k]) : 32'(d_q[k]);
      d_sign[k] <= d_i[k][32];
      dq_positive[k] <= !d_q[k][32] && d_q[k] != '0;
      if (mag_di[k] >= mag_dq[k]) begin
        quadrant[k] <= d_sign[k] ? 2'd2 : 2'd0;
      end else begin
        quadrant[k] <= dq_positive[k] ? 2'd1 : 2'd3;
      end
    end
  end

  // Weight ring
  always_ff @(posedge ring_clk) begin
    if (read_3.valid) begin
      if (state == FETCH || state == TERMS) begin
        estimate[read_3.replica] <= g_new;
      end else begin
        case (read_3.replica)
          2'd0: ring[fill_entry][0] <= rotate(g_new, 2'd0, 1'b1);
          2'd1: ring[fill_entry][1] <= rotate(g_new, quadrant[0], used[0]);
          default: ring[fill_entry][2] <= rotate(g_new, quadrant[1], used[1]);
        endcase
      end
    end
    if (state == WEIGHTS && segment == 4'd0 && !weight_valid[0]) begin
      ring[0][0] <= rotate(estimate[0], 2'd0, 1'b1);
      ring[0][1] <= rotate(estimate[1], quadrant[0], count[1] && used[0]);
      ring[0][2] <= rotate(estimate[2], quadrant[1], count == 2'd3 && used[1]);
    end
    if (reading && read_next == 2'd0 && state == WEIGHTS) begin
      for (int r = 0; r < 3; r++) begin
        if (2'(r) >= count) begin
          ring[fill_entry][r] <= '0;
        end
      end
    end
  end

  always_ff @(posedge weight_clk) begin
    if (weight_load) begin
      weights <= {ring[weight_entry][2], ring[weight_entry][1], ring[weight_entry][0]};
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        ring_segment[e] <= '0;
      end
    end else begin
      if (state == WEIGHTS && segment == 4'd0 && !weight_valid[0]) begin
        ring_segment[0] <= '0;
      end
      if (state == WEIGHTS && segment != 4'd0 && read_3.valid && read_3.last) begin
        ring_segment[fill_entry] <= segment;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid <= '0;
    end else begin
      if (weight_release) begin
        weight_valid[weight_entry] <= 1'b0;
      end
      if (state == WEIGHTS && segment == 4'd0 && !weight_valid[0]) begin
        weight_valid[0] <= 1'b1;
      end
      if (state == WEIGHTS && segment != 4'd0 && read_3.valid && read_3.last) begin
        weight_valid[fill_entry] <= 1'b1;
      end
    end
  end

  assign weight_segment = {ring_segment[3], ring_segment[2], ring_segment[1], ring_segment[0]};

endmodule
