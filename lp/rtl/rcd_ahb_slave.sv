// AHB-Lite slave of the register file, in the fabric domain. Each 32-bit
// transfer is held in registers and handed to the core as a request level,
// which is raised only while the core is up and its acknowledge is low, and
// dropped when the acknowledge arrives. A transfer of another size, or one
// that meets the core in reset, ends with ERROR instead.

module rcd_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  output logic        busy,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  output logic        req,
  output logic [11:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        core_up,
  input  logic [31:0] rdata
);

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR
  } state_t;

  state_t     state;
  logic [2:0] settle;
  logic       settled;
  logic       sampled;
  logic       start;
  logic       core_down;

  // After our reset the synchronizers read zero, and the core may still
  // acknowledge a request that was cut, up to about seven hclk cycles late.
  // We therefore trust a low ack only once settle has run out.
  assign settled = &settle;

  // core_up holds a sample taken after our reset from the second edge on.
  // We trust it from then, so that a transfer meeting the core in reset
  // during settle still ends with ERROR.
  assign sampled = settle[2] | settle[1];

  assign start = hsel & hready & htrans[1];
  assign core_down = sampled & ~core_up;
  assign busy = (state != IDLE) | hresp | ~settled;

  // Transfer control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      settle <= '0;
      req <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      if (!settled) begin
        settle <= settle + 3'd1;
      end

      case (state)
        IDLE: begin
          hresp <= 1'b0;
          if (start) begin
            hreadyout <= 1'b0;
            if (hsize != 3'b010 || core_down) begin
              hresp <= 1'b1;
              state <= ERROR;
            end else begin
              state <= DATA;
            end
          end
        end

        DATA: begin
          state <= WAIT;
        end

        WAIT: begin
          if (req && ack) begin
            req <= 1'b0;
            hreadyout <= 1'b1;
            state <= IDLE;
          end else if (core_down) begin
            req <= 1'b0;
            hresp <= 1'b1;
            state <= ERROR;
          end else if (settled && !ack) begin
            req <= 1'b1;
          end
        end

        default: begin
          hreadyout <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // Held transfer
  // These change only while req is low, and the core reads them only after
  // it has seen req high through its synchronizer.
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      req_addr <= haddr;
      req_write <= hwrite;
    end
    if (state == DATA) begin
      req_wdata <= hwdata;
    end
    if (state == WAIT && req && ack) begin
      hrdata <= rdata;
    end
  end

endmodule
