// Velocity SRAM for the formal build: the read data is free in every cycle
module hb_sram_256x64 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
);

  (* anyseq *) logic [63:0] any_data;

  assign read_data = any_data;

endmodule
