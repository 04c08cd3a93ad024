// Live counter SRAM, two-port 128 x 64

module sre_sram_tp128x64 (
  input  logic clk,
  input  logic mbist_mode,

  input  logic rd_en,
  input  logic [6:0] rd_addr,
  output logic [63:0] rd_data,
  input  logic wr_en,
  input  logic [6:0] wr_addr,
  input  logic [63:0] wr_data,

  input  logic [7:0] bist_addr,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [1:0] bist_data,
  input  logic [1:0] bist_expect,
  output logic bist_fail
);

  logic ram_ren;
  logic [6:0] ram_raddr;
  logic ram_wen;
  logic [6:0] ram_waddr;
  logic [63:0] ram_wdata;
  logic unused_bist_addr;

  // Test mux on every macro input
  assign ram_ren = mbist_mode ? bist_read : rd_en;
  assign ram_raddr = mbist_mode ? bist_addr[6:0] : rd_addr;
  assign ram_wen = mbist_mode ? bist_write : wr_en;
  assign ram_waddr = mbist_mode ? bist_addr[6:0] : wr_addr;
  assign ram_wdata = mbist_mode ? {32{bist_data}} : wr_data;
  assign unused_bist_addr = bist_addr[7];

  fakeregfile_128x64 u_ram (
    .rclk(clk),
    .wclk(clk),
    .raddr_in(ram_raddr),
    .ren_in(ram_ren),
    .rdata_out(rd_data),
    .waddr_in(ram_waddr),
    .wen_in(ram_wen),
    .wdata_in(ram_wdata),
    .wmask_in({64{1'b1}})
  );

  // Read compare
  logic read_pending;
  logic [1:0] expected;

  always_ff @(posedge clk) begin
    read_pending <= mbist_mode & bist_read;
    expected <= bist_expect;
    bist_fail <= read_pending & (rd_data != {32{expected}});
  end

endmodule
