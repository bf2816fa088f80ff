// Position SRAM for the formal build: the read data is free in every cycle
module hb_sram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  (* anyseq *) logic [127:0] any_data;

  assign read_data = any_data;

endmodule
