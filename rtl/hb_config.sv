// Configuration, status and event count registers
module hb_config
  import hb_pkg::*;
(
  input  logic               clk,
  input  logic               reset,

  output logic [COORD_W-1:0] box_lo [3],
  output logic [COORD_W-1:0] box_size_m1 [3],

  input  logic               cfg_write,
  input  logic               cfg_read,
  input  logic [7:0]         cfg_addr,
  input  logic [31:0]        cfg_write_data,
  output logic [31:0]        cfg_read_data,

  input  logic               step_active,
  input  logic               count_term_accepted,
  input  logic               count_term_unknown,
  input  logic               count_id_fail,
  input  logic               count_filtered,
  input  logic               count_tuple_sent,
  input  logic               count_arrival_dropped,
  input  logic               count_exported,
  input  logic               count_inserted,
  input  logic               count_removed,
  input  logic               count_step
);

  logic        arrival_dropped_flag;
  logic [31:0] terms_accepted;
  logic [31:0] tuples_sent;
  logic [31:0] terms_filtered;
  logic [31:0] terms_failed;
  logic [31:0] arrivals_dropped;
  logic [31:0] atoms_exported;
  logic [31:0] atoms_resident;
  logic [31:0] steps;
  logic        term_accepted_pulse;
  logic        term_unknown_pulse;
  logic        id_fail_pulse;
  logic        filtered_pulse;
  logic        tuple_sent_pulse;
  logic        arrival_dropped_pulse;
  logic        exported_pulse;
  logic        inserted_pulse;
  logic        removed_pulse;
  logic        step_pulse;

  // Reads have no side effect, so the read strobe is not needed here.
  logic unused_read;
  assign unused_read = cfg_read;

  // home box
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int axis = 0; axis < 3; axis++) begin
        box_lo[axis] <= '0;
        box_size_m1[axis] <= '1;
      end
    end else if (cfg_write) begin
      case (cfg_addr)
        REG_BOX_LO_X: box_lo[0] <= cfg_write_data;
        REG_BOX_LO_Y: box_lo[1] <= cfg_write_data;
        REG_BOX_LO_Z: box_lo[2] <= cfg_write_data;
        REG_BOX_SIZE_M1_X: box_size_m1[0] <= cfg_write_data;
        REG_BOX_SIZE_M1_Y: box_size_m1[1] <= cfg_write_data;
        REG_BOX_SIZE_M1_Z: box_size_m1[2] <= cfg_write_data;
        default: ;
      endcase
    end
  end

  // The count pulses are registered first, because they come late in the cycle from all over
  // the block. Each counter then lags its event by one cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      term_accepted_pulse <= 1'b0;
      term_unknown_pulse <= 1'b0;
      id_fail_pulse <= 1'b0;
      filtered_pulse <= 1'b0;
      tuple_sent_pulse <= 1'b0;
      arrival_dropped_pulse <= 1'b0;
      exported_pulse <= 1'b0;
      inserted_pulse <= 1'b0;
      removed_pulse <= 1'b0;
      step_pulse <= 1'b0;
    end else begin
      term_accepted_pulse <= count_term_accepted;
      term_unknown_pulse <= count_term_unknown;
      id_fail_pulse <= count_id_fail;
      filtered_pulse <= count_filtered;
      tuple_sent_pulse <= count_tuple_sent;
      arrival_dropped_pulse <= count_arrival_dropped;
      exported_pulse <= count_exported;
      inserted_pulse <= count_inserted;
      removed_pulse <= count_removed;
      step_pulse <= count_step;
    end
  end

  // status, a drop in the same cycle as the clear wins
  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_dropped_flag <= 1'b0;
    end else if (arrival_dropped_pulse) begin
      arrival_dropped_flag <= 1'b1;
    end else if (cfg_write && cfg_addr == REG_STATUS && cfg_write_data[0]) begin
      arrival_dropped_flag <= 1'b0;
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (reset) begin
      terms_accepted <= '0;
      tuples_sent <= '0;
      terms_filtered <= '0;
      terms_failed <= '0;
      arrivals_dropped <= '0;
      atoms_exported <= '0;
      atoms_resident <= '0;
      steps <= '0;
    end else begin
      terms_accepted <= terms_accepted + 32'(term_accepted_pulse);
      tuples_sent <= tuples_sent + 32'(tuple_sent_pulse);
      terms_filtered <= terms_filtered + 32'(filtered_pulse);

      if (term_unknown_pulse && id_fail_pulse) begin
        terms_failed <= terms_failed + 32'd2;
      end else if (term_unknown_pulse || id_fail_pulse) begin
        terms_failed <= terms_failed + 32'd1;
      end

      arrivals_dropped <= arrivals_dropped + 32'(arrival_dropped_pulse);
      atoms_exported <= atoms_exported + 32'(exported_pulse);

      if (inserted_pulse && !removed_pulse) begin
        atoms_resident <= atoms_resident + 32'd1;
      end else if (removed_pulse && !inserted_pulse) begin
        atoms_resident <= atoms_resident - 32'd1;
      end

      steps <= steps + 32'(step_pulse);
    end
  end

  // read
  always_comb begin
    case (cfg_addr)
      REG_BOX_LO_X: cfg_read_data = box_lo[0];
      REG_BOX_LO_Y: cfg_read_data = box_lo[1];
      REG_BOX_LO_Z: cfg_read_data = box_lo[2];
      REG_BOX_SIZE_M1_X: cfg_read_data = box_size_m1[0];
      REG_BOX_SIZE_M1_Y: cfg_read_data = box_size_m1[1];
      REG_BOX_SIZE_M1_Z: cfg_read_data = box_size_m1[2];
      REG_STATUS: cfg_read_data = {30'd0, step_active, arrival_dropped_flag};
      REG_TERMS_ACCEPTED: cfg_read_data = terms_accepted;
      REG_TUPLES_SENT: cfg_read_data = tuples_sent;
      REG_TERMS_FILTERED: cfg_read_data = terms_filtered;
      REG_TERMS_FAILED: cfg_read_data = terms_failed;
      REG_ARRIVALS_DROPPED: cfg_read_data = arrivals_dropped;
      REG_ATOMS_EXPORTED: cfg_read_data = atoms_exported;
      REG_ATOMS_RESIDENT: cfg_read_data = atoms_resident;
      REG_STEPS: cfg_read_data = steps;
      default: cfg_read_data = '0;
    endcase
  end

endmodule
