// Line store on single-port SRAMs

// Each SRAM word holds four pixels of one line, so every group of four
// columns needs one read and one write. The read of the next group is issued
// ahead while the current group is consumed.
module line_store #(
  parameter int LINES = 4,
  parameter int PIX   = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [9:0]           width,      // pixels per line, 8 to 1024
  input  logic                 take,       // a pixel is consumed this cycle
  input  logic [PIX-1:0]       pixel,
  output logic                 ready,      // current group is loaded
  output logic [LINES*PIX-1:0] column      // line k at bits k*PIX
);

  localparam int GROUP = 4;

  logic [7:0] cur_group, last_group;
  logic [1:0] slot;
  logic       cur_ok, nxt_ok, rd_busy, rd_into_cur;
  logic [LINES*GROUP*PIX-1:0] cur_word, nxt_word, wr_word;
  logic       wr_pending;
  logic [7:0] wr_addr;

  logic [LINES*32-1:0] rd_data;
  logic                mem_ce, mem_we;
  logic [7:0]          mem_addr;
  logic [LINES*32-1:0] mem_wd;

  assign last_group = 8'((width - 10'd1) >> 2);

  // memories
  for (genvar k = 0; k < LINES; k++) begin : g_mem
    logic [31:0] wd;
    always_comb begin
      wd = '0;
      wd[GROUP*PIX-1:0] = wr_word[k*GROUP*PIX +: GROUP*PIX];
    end
    assign mem_wd[k*32 +: 32] = wd;
    fakeram7_256x32 u_ram (
      .clk    (clk),
      .ce_in  (mem_ce),
      .we_in  (mem_we),
      .addr_in(mem_addr),
      .wd_in  (mem_wd[k*32 +: 32]),
      .rd_out (rd_data[k*32 +: 32])
    );
  end

  // port schedule: a pending write goes first
  logic [7:0] next_group, rd_group;
  logic       want_read;
  assign next_group = (cur_group == last_group) ? 8'd0 : cur_group + 8'd1;
  assign rd_group   = cur_ok ? next_group : cur_group;
  assign want_read  = !rd_busy && !(cur_ok && nxt_ok);
  assign mem_ce     = rst_n && (wr_pending || want_read);
  assign mem_we     = wr_pending;
  assign mem_addr   = wr_pending ? wr_addr : rd_group;

  // pixels of the current group, shifted down one line on write
  logic [LINES*PIX-1:0] cur_column;
  for (genvar k = 0; k < LINES; k++) begin : g_col
    assign cur_column[k*PIX +: PIX] = cur_word[(k*GROUP + slot)*PIX +: PIX];
  end
  assign column = cur_column;
  assign ready  = cur_ok;

  logic group_end;
  assign group_end = (slot == 2'd3) || (cur_group == last_group && {cur_group, slot} == 10'(width - 10'd1));

  logic issue;
  assign issue = !wr_pending && want_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_group   <= '0;
      slot        <= '0;
      cur_ok      <= 1'b0;
      nxt_ok      <= 1'b0;
      rd_busy     <= 1'b0;
      rd_into_cur <= 1'b0;
      wr_pending  <= 1'b0;
      wr_addr     <= '0;
      wr_word     <= '0;
      cur_word    <= '0;
      nxt_word    <= '0;
    end else begin
      // issue and return of reads
      rd_busy <= issue;
      if (issue)
        rd_into_cur <= !cur_ok;
      if (rd_busy) begin
        for (int k = 0; k < LINES; k++) begin
          if (rd_into_cur)
            cur_word[k*GROUP*PIX +: GROUP*PIX] <= rd_data[k*32 +: GROUP*PIX];
          else
            nxt_word[k*GROUP*PIX +: GROUP*PIX] <= rd_data[k*32 +: GROUP*PIX];
        end
        if (rd_into_cur) cur_ok <= 1'b1;
        else             nxt_ok <= 1'b1;
      end

      if (wr_pending)
        wr_pending <= 1'b0;

      // consume a pixel and shift the column down one line
      if (take) begin
        wr_word[slot*PIX +: PIX] <= pixel;
        for (int k = 1; k < LINES; k++)
          wr_word[(k*GROUP + slot)*PIX +: PIX] <= cur_column[(k-1)*PIX +: PIX];
        if (group_end) begin
          wr_pending <= 1'b1;
          wr_addr    <= cur_group;
          slot       <= '0;
          cur_group  <= next_group;
          nxt_ok     <= 1'b0;
          if (nxt_ok) begin
            cur_word <= nxt_word;
            cur_ok   <= 1'b1;
          end else if (rd_busy) begin
            for (int k = 0; k < LINES; k++)
              cur_word[k*GROUP*PIX +: GROUP*PIX] <= rd_data[k*32 +: GROUP*PIX];
            cur_ok <= 1'b1;
          end else begin
            cur_ok <= 1'b0;
          end
          // a read issued now fetches the new current group
          if (issue)
            rd_into_cur <= 1'b1;
        end else begin
          slot <= slot + 2'd1;
        end
      end
    end
  end

endmodule
