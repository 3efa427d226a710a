// Sample store SRAM pin check

module dpd_sram_pin_check #(
    parameter int ADDR_BITS = 10
) (
    input logic                 clk,
    input logic                 enable,
    input logic                 write,
    input logic [ADDR_BITS-1:0] addr,
    input logic [31:0]          din
);
  timeunit 1ns;
  timeprecision 1ps;

  logic [ADDR_BITS-1:0] last_addr;
  logic [31:0]          last_din;
  bit                   started = 0;

  // Check after each edge that address and data moved only for an access
  // The bank wrapper loads them at the edge that starts an access and holds them
  // otherwise. A register that also loads while its macro idles changes no port of the
  // block, so only its pins show it.
  always @(negedge clk) begin
    if (started) begin
      if (addr !== last_addr && enable !== 1'b1)
        $error("FAIL: [%0.1f ns] %m: A_ADDR moved from 0x%0h to 0x%0h at an edge without an access",
               $realtime, last_addr, addr);
      if (din !== last_din && !(enable === 1'b1 && write === 1'b1))
        $error("FAIL: [%0.1f ns] %m: A_DIN moved at an edge without a write", $realtime);
    end
    started = 1;
    last_addr = addr;
    last_din = din;
  end

endmodule

// Watch every macro of the derivative's stores
bind RM_IHPSG13_1P_1024x32_c2_bm_bist dpd_sram_pin_check #(.ADDR_BITS(10)) u_pin_check (
    .clk(A_CLK),
    .enable(A_MEN),
    .write(A_WEN),
    .addr(A_ADDR),
    .din(A_DIN)
);
