// Asynchronous FIFO with clock-gated storage and Gray pointers
module hb_async_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 8,
  localparam int ADDR_W = $clog2(DEPTH),
  localparam int PTR_W = ADDR_W + 1
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic [PTR_W-1:0] write_pointer,
  output logic [PTR_W-1:0] read_pointer_seen,

  input  logic             read_clk,
  input  logic             read_reset,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic [PTR_W-1:0] read_pointer,
  output logic [PTR_W-1:0] write_pointer_seen
);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [PTR_W-1:0] write_next;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] write_gray_seen;
  logic [PTR_W-1:0] read_next;
  logic [ADDR_W-1:0] read_address;
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] read_gray_seen;

  // storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] word;

    hb_clock_gate u_gate (
      .clk(write_clk),
      .enable(write_enable && write_pointer[ADDR_W-1:0] == ADDR_W'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign storage[entry] = word;
  end

  // read select, AND-OR to keep it small
  assign read_address = read_pointer[ADDR_W-1:0];

  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_data = read_data | (storage[entry] & {WIDTH{read_address == ADDR_W'(entry)}});
    end
  end

  // write pointer
  assign write_next = write_pointer + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // read pointer
  assign read_next = read_pointer + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // pointer crossings
  hb_sync #(
    .WIDTH(PTR_W)
  ) u_read_gray_sync (
    .clk(write_clk),
    .d(read_gray),
    .q(read_gray_seen)
  );

  hb_sync #(
    .WIDTH(PTR_W)
  ) u_write_gray_sync (
    .clk(read_clk),
    .d(write_gray),
    .q(write_gray_seen)
  );

  // Gray to binary
  always_comb begin
    for (int position = 0; position < PTR_W; position++) begin
      read_pointer_seen[position] = ^(read_gray_seen >> position);
      write_pointer_seen[position] = ^(write_gray_seen >> position);
    end
  end

endmodule
