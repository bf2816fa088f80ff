// Simulation model of fakeram_256x128: a write replaces the word (the kit's model ORs it in),
// a read gives the word one edge later, and the output holds while the macro is idle.
module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
