// Registered valid-ready slice

// Both directions leave from flip-flops, so a port sees no logic behind it.
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_full, spare_full;
  logic [WIDTH-1:0] main_data, spare_data;

  assign in_ready  = rst_n && !spare_full;
  assign out_valid = rst_n && main_full;
  assign out_data  = main_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_full  <= 1'b0;
      spare_full <= 1'b0;
    end else if (out_ready || !main_full) begin
      // refill the main register, from the spare first
      if (spare_full) begin
        main_data  <= spare_data;
        main_full  <= 1'b1;
        spare_full <= 1'b0;
      end else begin
        main_data <= in_data;
        main_full <= in_valid && in_ready;
      end
    end else if (in_valid && in_ready) begin
      // park a word that arrives while the output stalls
      spare_data <= in_data;
      spare_full <= 1'b1;
    end
  end

endmodule
