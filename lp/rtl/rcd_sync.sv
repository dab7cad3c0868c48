// Two-flop synchronizer, cleared by the reset of the receiving domain unless CLEARED is off

module rcd_sync #(
  parameter bit CLEARED = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;

  if (CLEARED) begin : g_cleared
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        meta <= 1'b0;
        q <= 1'b0;
      end else begin
        meta <= d;
        q <= meta;
      end
    end
  end else begin : g_free
    always_ff @(posedge clk) begin
      meta <= d;
      q <= meta;
    end
  end

endmodule
