// Stream-out of the home atoms to the integrator.
// After start we read every slot once, in slot order, through the gather unit's so_read port, which
// returns the position word a fixed time later; hb_rehome reads the velocity bank as the word comes
// back and tests the word against the home box. Valid words inside the box become records in a
// four-entry buffer. A read is issued only while the buffer has room for every read in flight, and
// the last record is held back until the walk has ended so that it can carry the last flag. The
// offered record is copied into a head register, so the integrator ports come straight from flops.
module hb_stream_out
  import hb_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                start,
  input  logic                fence_idle,
  output logic                done,
  output logic                record_pushed,
  output logic                so_read_valid,
  output logic [SLOT_W-1:0]   so_read_slot,
  input  logic                so_data_valid,
  input  logic [WORD_W-1:0]   so_data,
  output logic                reads_pending,
  output logic [SLOT_W-1:0]   return_slot,
  output logic                word_valid,
  output logic [POS_W-1:0]    word_position,
  input  logic                word_in_box,
  input  logic [VEL_W-2:0]    velocity,
  output logic                intg_out_valid,
  input  logic                intg_out_ready,
  output logic [RECORD_W-1:0] intg_out_data
);

  localparam int DEPTH = 4;
  localparam int ENTRY_W = REC_FLAGS_LSB - 1;
  localparam int HIGH_W = REC_FLAGS_LSB - REC_ID_LSB;

  // slot walk, issue and return sides
  logic [SLOT_W:0] issue_count;
  logic [SLOT_W:0] return_count;
  logic [2:0]      credits_used;
  logic            issue;

  assign issue = !issue_count[SLOT_W] & fence_idle & (credits_used < 3'(DEPTH));
  assign so_read_valid = issue;
  assign so_read_slot = issue_count[SLOT_W-1:0];
  assign reads_pending = issue_count != return_count;
  assign return_slot = return_count[SLOT_W-1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_count <= (SLOT_W+1)'(SLOTS);
      return_count <= (SLOT_W+1)'(SLOTS);
    end else if (start) begin
      issue_count <= '0;
      return_count <= '0;
    end else begin
      if (issue) begin
        issue_count <= issue_count + 1'b1;
      end
      if (so_data_valid) begin
        return_count <= return_count + 1'b1;
      end
    end
  end

  // returned word, one cycle ahead of its velocity
  logic [WORD_W-2:0]  word;
  logic               word_clk;

  hb_clock_gate u_word_gate (
    .clk(clk),
    .enable(so_data_valid),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= so_data[WORD_W-2:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= so_data_valid;
    end
  end

  assign word_position = word[POS_W-1:0];
  // box stage: the word is written into the next free entry while we test it, and the entry is
  // kept a cycle later if the word was valid and inside the box
  logic stage_valid;
  logic stage_keep;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_keep <= 1'b0;
    end else begin
      stage_valid <= word_valid;
      stage_keep <= word_valid & word[WORD_VALID] & word_in_box;
    end
  end

  assign done = return_count[SLOT_W] & !word_valid & !stage_valid;
  assign record_pushed = stage_keep;

  // record buffer
  logic [ENTRY_W-1:0] entry [DEPTH];
  logic [1:0]         write_pointer;
  logic [1:0]         write_index;
  logic [1:0]         read_pointer;
  logic [2:0]         count;
  logic               pop;

  assign write_index = write_pointer + 2'(stage_keep);

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic [ENTRY_W-1:0] data;
    logic               entry_clk;

    hb_clock_gate u_clock_gate (
      .clk(clk),
      .enable(word_valid & word[WORD_VALID] & (write_index == i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {word[WORD_VALID-1:POS_W], velocity, word[POS_W-1:0]};
    end

    assign entry[i] = data;
  end

  // Only a record with another behind it, or the one left after the walk, is offered.
  // intg_out_valid and the last flag are that rule on the next state, registered, and the head
  // register takes the entry that becomes the offered record. A word that comes back at the edge
  // holds done low in the next cycle through word_valid, so done_next reads the count before the edge.
  logic [2:0] count_next;
  logic       done_next;
  logic       valid_next;
  logic       last;

  function automatic logic offered(logic [2:0] records, logic walk_done);
    return (records > 3'd1) | ((records == 3'd1) & walk_done);
  endfunction

  assign pop = intg_out_valid & intg_out_ready;
  assign count_next = count + 3'(stage_keep) - 3'(pop);
  assign done_next = !start & return_count[SLOT_W] & !so_data_valid & !word_valid;
  assign valid_next = offered(count_next, done_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credits_used <= '0;
      intg_out_valid <= 1'b0;
      last <= 1'b0;
    end else begin
      write_pointer <= write_index;
      read_pointer <= read_pointer + 2'(pop);
      count <= count_next;
      credits_used <= credits_used + 3'(issue) - 3'(stage_valid & !stage_keep) - 3'(pop);
      intg_out_valid <= valid_next;
      last <= count_next == 3'd1;
    end
  end

  // head register
  // The select comes from the pointer before the edge, so intg_out_ready reaches the head register
  // only through the gate enable, and there through one AND-OR. The head loads at every pop, and while
  // nothing is offered it loads by the offer rule on the count without a pop. A pop that leaves nothing
  // offered also loads it, which is harmless because it loads again whenever intg_out_valid rises. An entry
  // is counted a cycle after it was written, so its data is settled when an offered record loads.
  logic [1:0]         load_pointer;
  logic [2:0]         count_no_pop;
  logic               load;
  logic               head_clk;
  logic [ENTRY_W-1:0] head;

  assign load_pointer = read_pointer + 2'(intg_out_valid);
  assign count_no_pop = count + 3'(stage_keep);
  assign load = pop | (!intg_out_valid & offered(count_no_pop, done_next));

  hb_clock_gate u_head_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= entry[load_pointer];
  end

  // velocity bit 63 is the free map's, so the record gets 0 there
  assign intg_out_data = {1'b0, last, head[ENTRY_W-1 -: HIGH_W], 1'b0, head[REC_ID_LSB-2:0]};

endmodule
