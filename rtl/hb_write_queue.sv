// Position write queue of WRITE_DEPTH entries of {slot, ID, word}, entry 0 the oldest
module hb_write_queue
  import hb_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic                   push_word_valid,
  input  logic [SLOT_W-1:0]      push_slot,
  input  logic [ID_W-1:0]        push_id,
  input  logic [TYPE_W-1:0]      push_type,
  input  logic [POS_W-1:0]       push_position,
  output logic                   space,
  output logic [WRITE_DEPTH-1:0] wq_valid,
  output logic [SLOT_W-1:0]      wq_slot [WRITE_DEPTH],
  output logic [ID_W-1:0]        wq_id [WRITE_DEPTH],
  output logic [WORD_W-1:0]      wq_word [WRITE_DEPTH],
  input  logic                   wq_pop
);

  localparam int ID_LSB = SLOT_W;
  localparam int POS_LSB = ID_LSB + ID_W;
  localparam int TYPE_LSB = POS_LSB + POS_W;
  localparam int ENTRY_W = TYPE_LSB + TYPE_W + 1;

  logic [ENTRY_W-1:0]     entry [WRITE_DEPTH];
  logic [ENTRY_W-1:0]     push_entry;
  logic [WRITE_DEPTH-1:0] valid_next;
  logic [WRITE_DEPTH-1:0] land;

  assign push_entry = {push_word_valid, push_type, push_position, push_id, push_slot};

  // The space test ignores a pop in the same cycle, to keep wq_pop off the control path.
  assign space = !wq_valid[WRITE_DEPTH-1];

  for (genvar i = 0; i < WRITE_DEPTH; i++) begin : gen_entry
    logic [ENTRY_W-1:0] data;
    logic               below_valid;
    logic               shift_in;
    logic               may_load;
    logic               entry_clk;

    // a new entry lands behind the last one that stays
    if (i == 0) begin : gen_head
      assign below_valid = 1'b1;
    end else begin : gen_body
      assign below_valid = wq_valid[i-1];
    end

    assign land[i] = push & (wq_pop ? wq_valid[i] & !valid_next[i] : !wq_valid[i] & below_valid);
    assign shift_in = wq_pop & valid_next[i];

    // The clock gate opens whenever the entry may load, and the entry holds when neither a push lands nor
    // the queue shifts. wq_pop comes late from the bank grant, and the gate is clocked well ahead of its
    // registers, so it only selects data here.
    assign may_load = push | valid_next[i];

    hb_clock_gate u_clock_gate (
      .clk(clk),
      .enable(may_load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    if (i == WRITE_DEPTH - 1) begin : gen_tail
      assign valid_next[i] = 1'b0;

      always_ff @(posedge entry_clk) begin
        if (land[i]) begin
          data <= push_entry;
        end
      end
    end else begin : gen_shift
      assign valid_next[i] = wq_valid[i+1];

      always_ff @(posedge entry_clk) begin
        if (land[i]) begin
          data <= push_entry;
        end else if (shift_in) begin
          data <= entry[i+1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        wq_valid[i] <= 1'b0;
      end else begin
        wq_valid[i] <= (wq_pop ? valid_next[i] : wq_valid[i]) | land[i];
      end
    end

    assign entry[i] = data;
    assign wq_slot[i] = entry[i][SLOT_W-1:0];
    assign wq_id[i] = entry[i][ID_LSB +: ID_W];
    assign wq_word[i] = {1'b0, entry[i][ENTRY_W-1], entry[i][TYPE_LSB +: TYPE_W], wq_id[i],
                         entry[i][POS_LSB +: POS_W]};
  end

endmodule
