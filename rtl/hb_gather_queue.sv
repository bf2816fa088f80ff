// In-order request queue of one crossbar port, oldest request in its own register.
// The push sequence of the entry behind the head is shown so that the age order of the
// port heads can be worked out a cycle ahead.
module hb_gather_queue
  import hb_pkg::*;
#(
  parameter int DEPTH = 4,
  parameter int ENTRY_W = 3,
  parameter int SEQUENCE_W = 4
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  push,
  input  logic [SLOT_W-1:0]     push_slot,
  input  logic [ID_W-1:0]       push_id,
  input  logic [ENTRY_W-1:0]    push_entry,
  input  logic [SEQUENCE_W-1:0] push_sequence,
  output logic                  space,

  output logic                  head_valid,
  output logic [SLOT_W-1:0]     head_slot,
  output logic [ID_W-1:0]       head_id,
  output logic [ENTRY_W-1:0]    head_entry,
  output logic [SEQUENCE_W-1:0] head_sequence,
  output logic                  following_valid,
  output logic [SEQUENCE_W-1:0] following_sequence,
  input  logic                  pop
);

  localparam int BODY = DEPTH - 1;
  localparam int POINTER_W = (BODY > 1) ? $clog2(BODY) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int REQUEST_W = SEQUENCE_W + ENTRY_W + ID_W + SLOT_W;

  logic [REQUEST_W-1:0] push_request;
  logic [REQUEST_W-1:0] head;
  logic [REQUEST_W-1:0] body [BODY];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [COUNT_W-1:0]   count;
  logic                 body_empty;
  logic                 head_load;
  logic                 body_read;
  logic                 body_write;

  assign push_request = {push_sequence, push_entry, push_id, push_slot};
  assign {head_sequence, head_entry, head_id, head_slot} = head;

  // the head register is empty only when the body is empty too
  assign body_empty = (count <= COUNT_W'(1));
  assign head_load = !head_valid || pop;
  assign body_read = head_load && !body_empty;
  assign body_write = push && !(head_load && body_empty);

  // next in line
  assign following_valid = !body_empty;
  assign following_sequence = body[read_pointer][REQUEST_W-1 -: SEQUENCE_W];

  // head
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= !body_empty || push;
    end
  end

  always_ff @(posedge clk) begin
    if (body_read) begin
      head <= body[read_pointer];
    end else if (head_load && push) begin
      head <= push_request;
    end
  end

  // body
  always_ff @(posedge clk) begin
    if (body_write) begin
      body[write_pointer] <= push_request;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      if (body_read) begin
        read_pointer <= (read_pointer == POINTER_W'(BODY - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (body_write) begin
        write_pointer <= (write_pointer == POINTER_W'(BODY - 1)) ? '0 : write_pointer + 1'b1;
      end
    end
  end

  // Space is registered, so push_ready stays off the grant path. A pop always leaves room, because a push
  // only comes with space.
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      space <= 1'b0;
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
      space <= pop || ((count + COUNT_W'(push)) < COUNT_W'(DEPTH));
    end
  end

endmodule
