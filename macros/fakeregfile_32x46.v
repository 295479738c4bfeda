// behavioural model of the platform's fakeregfile_32x46, with the ports of its LEF
module fakeregfile_32x46 (
  input  wire          wclk,
  input  wire          wen_in,
  input  wire [4:0]  waddr_in,
  input  wire [45:0] wdata_in,
  input  wire [45:0] wmask_in,
  input  wire          rclk,
  input  wire          ren_in,
  input  wire [4:0]  raddr_in,
  output reg  [45:0] rdata_out
);

  reg [45:0] mem [0:31];

  // masked write; a read of the entry being written returns the old word
  always @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // registered read; the output holds while ren_in is low
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= mem[raddr_in];

endmodule
