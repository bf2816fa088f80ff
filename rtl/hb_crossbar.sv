// Four-port crossbar from the bank output registers into the port registers.
// The bank select of each port is decoded one-hot a cycle ahead, from the grant, so that the
// port register sees only an AND-OR of eight registered words.
module hb_crossbar
  import hb_pkg::*;
#(
  parameter int ENTRY_W = 3
) (
  input  logic               clk,
  input  logic               reset,

  input  logic [PORTS-1:0]   grant,
  input  logic [2:0]         grant_bank [PORTS],
  input  logic [ENTRY_W-1:0] grant_entry [PORTS],

  input  logic [ATOM_W-1:0]  bank_atom [BANKS],
  input  logic [BANKS-1:0]   bank_id_ok,

  output logic [PORTS-1:0]   port_valid,
  output logic [PORTS-1:0]   port_ok,
  output logic [ENTRY_W-1:0] port_entry [PORTS],
  output logic [ATOM_W-1:0]  port_atom [PORTS]
);

  logic [PORTS-1:0]   read_valid;
  logic [2:0]         read_bank [PORTS];
  logic [ENTRY_W-1:0] read_entry [PORTS];
  logic [BANKS-1:0]   select [PORTS];
  logic [ENTRY_W-1:0] select_entry [PORTS];
  logic [ATOM_W-1:0]  crossbar_atom [PORTS];

  // grant
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= '0;
    end else begin
      read_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PORTS; k++) begin
      read_bank[k] <= grant_bank[k];
      read_entry[k] <= grant_entry[k];
    end
  end

  // one-hot bank select
  always_ff @(posedge clk) begin
    for (int k = 0; k < PORTS; k++) begin
      if (reset) begin
        select[k] <= '0;
      end else begin
        select[k] <= read_valid[k] ? (BANKS'(1) << read_bank[k]) : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PORTS; k++) begin
      select_entry[k] <= read_entry[k];
    end
  end

  // port registers
  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      crossbar_atom[k] = '0;
      for (int b = 0; b < BANKS; b++) begin
        crossbar_atom[k] = crossbar_atom[k] | ({ATOM_W{select[k][b]}} & bank_atom[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PORTS; k++) begin
      if (reset) begin
        port_valid[k] <= 1'b0;
      end else begin
        port_valid[k] <= (select[k] != '0);
      end
      port_ok[k] <= ((select[k] & bank_id_ok) != '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PORTS; k++) begin
      port_atom[k] <= crossbar_atom[k];
      port_entry[k] <= select_entry[k];
    end
  end

endmodule
