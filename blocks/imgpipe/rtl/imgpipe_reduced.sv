// Reduced image pipeline

module imgpipe_reduced (
  input  logic        pix_clk,
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        pix_rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_sof,
  input  logic [1:0]  in_pixel,
  input  logic        mem_clk,
  input  logic        mem_rst_n,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [7:0]  out_word,
  input  logic        bus_clk,
  input  logic        bus_rst_n,
  input  logic        bus_valid,
  output logic        bus_ready,
  input  logic        bus_write,
  input  logic [7:0]  bus_addr,
  input  logic [15:0] bus_wdata,
  output logic        bus_rvalid,
  output logic [15:0] bus_rdata
);

  imgpipe #(.STAGES(1), .TAPS(3), .PIX(2), .COEF(3), .FIFO_LOG2(2)) u_core (.*);

endmodule
