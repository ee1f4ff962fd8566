// Asynchronous FIFO with Gray pointers

module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0] store [DEPTH];
  logic [PTR-1:0]   wr_bin, wr_gray, rd_bin, rd_gray;
  logic [PTR-1:0]   rd_gray_at_wr, wr_gray_at_rd;

  function automatic logic [PTR-1:0] to_gray(logic [PTR-1:0] b);
    return b ^ (b >> 1);
  endfunction

  // write side
  logic wr_full;
  assign wr_full  = wr_gray == {~rd_gray_at_wr[PTR-1:PTR-2], rd_gray_at_wr[PTR-3:0]};
  assign wr_ready = wr_rst_n && !wr_full;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_valid && wr_ready) begin
      store[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end
  end

  sync2 #(.WIDTH(PTR)) u_rd_ptr_sync (.clk(wr_clk), .rst_n(wr_rst_n), .d(rd_gray), .q(rd_gray_at_wr));

  // read side
  assign rd_valid = rd_rst_n && (rd_gray != wr_gray_at_rd);
  assign rd_data  = store[rd_bin[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_valid && rd_ready) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= to_gray(rd_bin + 1'b1);
    end
  end

  sync2 #(.WIDTH(PTR)) u_wr_ptr_sync (.clk(rd_clk), .rst_n(rd_rst_n), .d(wr_gray), .q(wr_gray_at_rd));

endmodule
