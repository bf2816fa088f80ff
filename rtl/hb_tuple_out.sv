// Tuple output queue. A tuple is stored when the filter takes it from the assembly buffer and
// marked kept or dropped two cycles later. A term is only issued into a free entry, or into the
// head entry as it leaves, so the filter never stalls and tuple_ready drives only this control.
// Three entries cover the three cycles from issue to the first possible transfer. The ports come
// straight from registers: tuple_valid and a copy of the head entry are loaded from the next state.
module hb_tuple_out
  import hb_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               offer,
  output logic               issue,
  output logic [DEPTH-1:0]   issue_tag,
  input  logic [TUPLE_W-1:0] issue_tuple,

  input  logic               resolve_valid,
  input  logic [DEPTH-1:0]   resolve_tag,
  input  logic               keep,

  output logic               tuple_valid,
  input  logic               tuple_ready,
  output logic [TUPLE_W-1:0] tuple_data,

  output logic               count_filtered,
  output logic               count_tuple_sent
);

  logic [DEPTH-1:0]   occupied;
  logic [DEPTH-1:0]   resolved;
  logic [DEPTH-1:0]   kept;
  logic [DEPTH-1:0]   head;
  logic [DEPTH-1:0]   tail;
  logic               head_done;
  logic               head_kept;
  logic               head_release;
  logic [TUPLE_W-1:0] entry_data [DEPTH];

  assign head_done = ((head & occupied & resolved) != '0);
  assign head_kept = ((head & kept) != '0);
  assign head_release = head_done && (!head_kept || tuple_ready);

  // credit check
  assign issue = offer && (((tail & occupied) == '0) || head_release);
  assign issue_tag = tail;

  // next state
  logic [DEPTH-1:0] occupied_next;
  logic [DEPTH-1:0] resolved_next;
  logic [DEPTH-1:0] kept_next;
  logic [DEPTH-1:0] head_next;
  logic [DEPTH-1:0] tail_next;
  logic             head_done_next;

  always_comb begin
    occupied_next = occupied;
    resolved_next = resolved;
    kept_next = kept;
    for (int i = 0; i < DEPTH; i++) begin
      if (issue && tail[i]) begin
        occupied_next[i] = 1'b1;
        resolved_next[i] = 1'b0;
      end else if (head_release && head[i]) begin
        occupied_next[i] = 1'b0;
      end
      if (resolve_valid && resolve_tag[i]) begin
        resolved_next[i] = 1'b1;
        kept_next[i] = keep;
      end
    end
    head_next = head_release ? {head[DEPTH-2:0], head[DEPTH-1]} : head;
    tail_next = issue ? {tail[DEPTH-2:0], tail[DEPTH-1]} : tail;
  end

  assign head_done_next = ((head_next & occupied_next & resolved_next) != '0);

  // tuple_valid is the registered head_done && head_kept of the next state
  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
      resolved <= '0;
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      tuple_valid <= 1'b0;
    end else begin
      occupied <= occupied_next;
      resolved <= resolved_next;
      kept <= kept_next;
      head <= head_next;
      tail <= tail_next;
      tuple_valid <= head_done_next && ((head_next & kept_next) != '0);
    end
  end

  // counts
  always_ff @(posedge clk) begin
    if (reset) begin
      count_filtered <= 1'b0;
      count_tuple_sent <= 1'b0;
    end else begin
      count_filtered <= resolve_valid && !keep;
      count_tuple_sent <= tuple_valid && tuple_ready;
    end
  end

  // tuple storage on gated clocks
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic               entry_clk;
    logic [TUPLE_W-1:0] data;

    hb_clock_gate u_gate (
      .clk(clk),
      .enable(issue && tail[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= issue_tuple;
    end

    assign entry_data[i] = data;
  end

  // tuple_data register
  // It loads the entry that becomes the done head, with the select taken from the head before the edge.
  // The register loads at every release and, while the head is not done, once it is done in the next state.
  // That state is worked out without a release, so tuple_ready reaches the enable through the release and
  // one OR. A release onto a head that is not done loads data that is not offered, and the register loads
  // again when that head is done. An entry is resolved two cycles after it was written, so its data is
  // settled when a done head loads.
  logic [DEPTH-1:0]   load_select;
  logic               issue_held;
  logic [DEPTH-1:0]   occupied_held;
  logic [DEPTH-1:0]   resolved_held;
  logic               head_done_held;
  logic               load;
  logic               head_clk;
  logic [TUPLE_W-1:0] load_data;

  assign load_select = head_done ? {head[DEPTH-2:0], head[DEPTH-1]} : head;
  assign issue_held = offer && ((tail & occupied) == '0);

  always_comb begin
    occupied_held = occupied;
    resolved_held = resolved;
    for (int i = 0; i < DEPTH; i++) begin
      if (issue_held && tail[i]) begin
        occupied_held[i] = 1'b1;
        resolved_held[i] = 1'b0;
      end
      if (resolve_valid && resolve_tag[i]) begin
        resolved_held[i] = 1'b1;
      end
    end
  end

  assign head_done_held = ((head & occupied_held & resolved_held) != '0);
  assign load = head_release || (!head_done && head_done_held);

  always_comb begin
    load_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      load_data = load_data | ({TUPLE_W{load_select[i]}} & entry_data[i]);
    end
  end

  hb_clock_gate u_head_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    tuple_data <= load_data;
  end

endmodule
