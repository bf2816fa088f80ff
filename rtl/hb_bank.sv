// Position bank: one-cycle grant, SRAM, ID check and bank output register.
// Each cycle the bank serves one access in the order sweep, stream-out read, write-queue head, gathers.
// Among the port heads that target this bank and have no queued write, the oldest term is granted.
// The age order of the heads comes precomputed from a register, so the grant is one AND-OR.
// The read word is registered every cycle, so its register follows the SRAM output one cycle later.
module hb_bank
  import hb_pkg::*;
(
  input  logic              clk,

  input  logic              sweep_active,
  input  logic [ROW_W-1:0]  sweep_row,
  input  logic              stream_read,
  input  logic [ROW_W-1:0]  stream_row,
  input  logic              queue_write,
  input  logic [ROW_W-1:0]  queue_row,
  input  logic [WORD_W-1:0] write_word,
  output logic              queue_write_taken,

  input  logic [PORTS-1:0]  request,
  input  logic [ROW_W-1:0]  request_row [PORTS],
  input  logic [ID_W-1:0]   request_id [PORTS],
  input  logic [PORTS-1:0]  older [PORTS],
  output logic [PORTS-1:0]  grant,

  output logic [WORD_W-1:0] word,
  output logic              id_ok
);

  logic              write;
  logic              busy;
  logic [PORTS-1:0]  passed;
  logic [ROW_W-1:0]  address;
  logic [WORD_W-1:0] read_data;
  logic [ID_W-1:0]   expected_id;
  logic [ID_W-1:0]   granted_id;

  // access selection
  assign queue_write_taken = queue_write && !stream_read && !sweep_active;
  assign write = sweep_active || queue_write_taken;
  assign busy = sweep_active || stream_read || queue_write;

  // oldest request first
  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      passed[k] = 1'b0;
      for (int j = 0; j < PORTS; j++) begin
        passed[k] = passed[k] || (request[j] && older[j][k]);
      end
    end
  end

  assign grant = busy ? '0 : (request & ~passed);

  // address select
  always_comb begin
    address = '0;
    granted_id = '0;
    if (sweep_active) begin
      address = sweep_row;
    end else if (stream_read) begin
      address = stream_row;
    end else if (queue_write) begin
      address = queue_row;
    end else begin
      for (int k = 0; k < PORTS; k++) begin
        if (grant[k]) begin
          address = address | request_row[k];
          granted_id = granted_id | request_id[k];
        end
      end
    end
  end

  hb_sram_256x128 u_sram (
    .clk(clk),
    .enable(write || stream_read || (grant != '0)),
    .write(write),
    .addr(address),
    .write_data(write_word),
    .read_data(read_data)
  );

  // ID and valid check against the word just read
  always_ff @(posedge clk) begin
    expected_id <= granted_id;
  end

  always_ff @(posedge clk) begin
    word <= read_data;
    id_ok <= read_data[WORD_VALID] && (read_data[WORD_ID_LSB +: ID_W] == expected_id);
  end

endmodule
