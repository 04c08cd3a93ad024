// Model of fakeregfile_128x64

module fakeregfile_128x64 (
  input  logic rclk,
  input  logic wclk,
  input  logic [6:0] raddr_in,
  input  logic ren_in,
  output logic [63:0] rdata_out,
  input  logic [6:0] waddr_in,
  input  logic wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // Write through the mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the row written at the same edge returns the old row with every
  // bit inverted. The macro does not define this case, so any design that
  // relies on read-during-write must fail in simulation. The check assumes
  // that rclk and wclk share one edge, as in every wrapper of this block.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= ~memory[raddr_in];
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
