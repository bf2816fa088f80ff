// Rehome unit: the reset sweep, the step sequence, and every change to the set of resident atoms.
// Jobs, a writeback record or an import packet, run one at a time through a small state machine. It
// asks the directory, then queues the position write, writes the velocity bank, updates the free map
// and sends an atom that left the home box on the export link, keeping its slot as a halo copy.
// A step begins once both the STEP packet and the term list's end marker are in, waits for the gathers
// to drain and starts stream-out. The import packets behind STEP wait until stream-out has read every
// slot. Once every streamed atom is back we send DONE, and the step ends when END is in as well.
module hb_rehome
  import hb_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic [COORD_W-1:0]  box_lo [3],
  input  logic [COORD_W-1:0]  box_size_m1 [3],

  output logic                sweep_active,
  output logic [ROW_W-1:0]    sweep_row,
  output logic                accept_enable,
  input  logic                marker_accepted,
  input  logic                fence_idle,
  output logic                step_active,

  output logic                intg_out_valid,
  input  logic                intg_out_ready,
  output logic [RECORD_W-1:0] intg_out_data,
  input  logic                intg_wb_valid,
  output logic                intg_wb_ready,
  input  logic [RECORD_W-1:0] intg_wb_data,

  output logic                dir_cmd_valid,
  input  logic                dir_cmd_ready,
  output logic [1:0]          dir_cmd_op,
  output logic [ID_W-1:0]     dir_cmd_id,
  output logic [SLOT_W-1:0]   dir_cmd_slot,
  input  logic                dir_rsp_valid,
  input  logic                dir_rsp_found,
  input  logic [SLOT_W-1:0]   dir_rsp_slot,

  output logic [WRITE_DEPTH-1:0] wq_valid,
  output logic [SLOT_W-1:0]      wq_slot [WRITE_DEPTH],
  output logic [ID_W-1:0]        wq_id [WRITE_DEPTH],
  output logic [WORD_W-1:0]      wq_word [WRITE_DEPTH],
  input  logic                   wq_pop,

  output logic                so_read_valid,
  output logic [SLOT_W-1:0]   so_read_slot,
  input  logic                so_data_valid,
  input  logic [WORD_W-1:0]   so_data,

  input  logic                imp_pkt_valid,
  input  logic                imp_pkt_offer_next,
  output logic                imp_pkt_ready,
  input  logic [FLIT_W-1:0]   imp_pkt_flit0,
  input  logic [FLIT_W-1:0]   imp_pkt_flit1,
  output logic                exp_pkt_valid,
  input  logic                exp_pkt_ready,
  output logic                exp_pkt_two,
  output logic [FLIT_W-1:0]   exp_pkt_flit0,
  output logic [FLIT_W-1:0]   exp_pkt_flit1,

  output logic                cfg_write,
  output logic                cfg_read,
  output logic [7:0]          cfg_addr,
  output logic [31:0]         cfg_write_data,
  input  logic [31:0]         cfg_read_data,

  output logic                count_arrival_dropped,
  output logic                count_exported,
  output logic                count_inserted,
  output logic                count_removed,
  output logic                count_step
);

  typedef enum logic [2:0] {
    JOB_IDLE,
    JOB_DECODE,
    JOB_COMMAND,
    JOB_RESPONSE,
    JOB_ALLOCATE,
    JOB_WRITE,
    JOB_EXPORT,
    JOB_DONE
  } job_state_t;

  typedef enum logic [1:0] {
    STEP_NONE,
    STEP_FENCE,
    STEP_STREAM,
    STEP_UPDATE
  } step_state_t;

  job_state_t  job_state;
  step_state_t step_state;

  // reset sweep
  logic sweeping;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping <= 1'b1;
      sweep_row <= '0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 1'b1;
      if (&sweep_row) begin
        sweeping <= 1'b0;
      end
    end
  end

  // step start, STEP packet and end-of-list marker in either order
  logic step_received;
  logic marker_received;
  logic step_begin;

  assign step_begin = (step_state == STEP_NONE) & step_received & marker_received;

  assign sweep_active = sweeping & !reset;
  assign accept_enable = !sweeping & (step_state == STEP_NONE) & !marker_received;
  assign step_active = step_state != STEP_NONE;

  // DONE follows the export of the step's last writeback
  logic [SLOT_W:0] records_open;
  logic            done_owed;
  logic            done_due;

  assign done_due = (step_state == STEP_UPDATE) & done_owed & (records_open == '0);

  // job selection, turns alternate between the two sources
  logic import_open;
  logic import_turn;
  logic take_import;
  logic take_writeback;
  logic job_load;

  // A STEP held for the next step closes the import, in STEP_UPDATE as between steps, until its step begins.
  assign import_open = !sweeping & !step_received & (step_state == STEP_NONE | step_state == STEP_UPDATE);
  assign take_writeback = intg_wb_valid & intg_wb_ready;
  assign take_import = (job_state == JOB_IDLE) & !done_due & import_open & imp_pkt_valid
                     & (import_turn | !intg_wb_valid);
  assign imp_pkt_ready = take_import;
  assign job_load = take_import | take_writeback;

  // job register
  logic              job_writeback;
  logic [3:0]        job_op;
  logic [TYPE_W-1:0] job_type;
  logic [ID_W-1:0]   job_id;
  logic [VEL_W-2:0]  job_velocity;
  logic [VEL_W-34:0] job_velocity_high;
  logic [31:0]       job_velocity_low;
  logic [POS_W-1:0]  job_position;
  logic [SLOT_W-1:0] job_slot;
  logic              job_leaving;
  logic              job_clk;
  logic              job_data_clk;
  logic              cfg_capture;

  hb_clock_gate u_job_gate (
    .clk(clk),
    .enable(job_load),
    .test_enable(scan_en),
    .gated_clk(job_clk)
  );

  // The low velocity word also takes the answer of a CFG_READ.
  hb_clock_gate u_job_data_gate (
    .clk(clk),
    .enable(job_load | cfg_capture),
    .test_enable(scan_en),
    .gated_clk(job_data_clk)
  );

  always_ff @(posedge job_clk) begin
    job_writeback <= !take_import;
    job_op <= imp_pkt_flit0[OP_LSB +: 4];
    if (take_import) begin
      job_type <= imp_pkt_flit0[FLIT_TYPE_LSB +: TYPE_W];
      job_id <= (imp_pkt_flit0[OP_LSB +: 4] == OP_DELETE) ? imp_pkt_flit0[ID_W-1:0]
                                                           : imp_pkt_flit0[FLIT_ID_LSB +: ID_W];
      job_velocity_high <= imp_pkt_flit0[VEL_W-2:32];
      job_position <= imp_pkt_flit1[POS_W-1:0];
    end else begin
      job_type <= intg_wb_data[REC_TYPE_LSB +: TYPE_W];
      job_id <= intg_wb_data[REC_ID_LSB +: ID_W];
      job_velocity_high <= intg_wb_data[REC_VEL_LSB + 32 +: VEL_W - 33];
      job_position <= intg_wb_data[POS_W-1:0];
    end
  end

  always_ff @(posedge job_data_clk) begin
    if (cfg_capture) begin
      job_velocity_low <= cfg_read_data;
    end else if (take_import) begin
      job_velocity_low <= imp_pkt_flit0[31:0];
    end else begin
      job_velocity_low <= intg_wb_data[REC_VEL_LSB +: 32];
    end
  end

  assign job_velocity = {job_velocity_high, job_velocity_low};

  // job decode
  logic import_atom;
  logic import_delete;
  logic import_step;
  logic import_end;

  assign import_atom = !job_writeback & (job_op == OP_ATOM);
  assign import_delete = !job_writeback & (job_op == OP_DELETE);
  assign import_step = (job_state == JOB_DECODE) & !job_writeback & (job_op == OP_STEP);
  assign import_end = (job_state == JOB_DECODE) & !job_writeback & (job_op == OP_END);
  assign cfg_write = (job_state == JOB_DECODE) & !job_writeback & (job_op == OP_CFG_WRITE);
  assign cfg_read = (job_state == JOB_DECODE) & !job_writeback & (job_op == OP_CFG_READ);
  assign cfg_capture = cfg_read;
  assign cfg_addr = job_velocity[FLIT_ADDR_LSB +: 8];
  assign cfg_write_data = job_velocity[31:0];

  // home box test, shared with stream-out, which has priority
  logic              stream_word_valid;
  logic [POS_W-1:0]  stream_word_position;
  logic              in_box;

  hb_rehome_box u_box (
    .clk(clk),
    .box_lo(box_lo),
    .box_size_m1(box_size_m1),
    .position(stream_word_valid ? stream_word_position : job_position),
    .in_box(in_box)
  );

  // write stage: position word, velocity with the slot's in-use bit, free map
  logic              wq_space;
  logic              velocity_conflict;
  logic              write_fire;
  logic              slot_used;
  logic              reads_pending;
  logic [SLOT_W-1:0] return_slot;

  // Stream-out reads the velocity when its word comes back and cannot wait, so the job yields to
  // the bank of the next word due. We test for a read in flight rather than for so_data_valid, to
  // keep that late input off the job and free map control.
  assign velocity_conflict = reads_pending & (return_slot[2:0] == job_slot[2:0]);
  assign write_fire = (job_state == JOB_WRITE) & wq_space & !velocity_conflict;
  assign slot_used = dir_cmd_op != DIR_DELETE;

  hb_write_queue u_write_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(write_fire),
    .push_word_valid(slot_used),
    .push_slot(job_slot),
    .push_id(job_id),
    .push_type(job_type),
    .push_position(job_position),
    .space(wq_space),
    .wq_valid(wq_valid),
    .wq_slot(wq_slot),
    .wq_id(wq_id),
    .wq_word(wq_word),
    .wq_pop(wq_pop)
  );

  // free map
  logic [VEL_W-1:0]  velocity_read_data [BANKS];
  logic [BANKS-1:0]  row_used;
  logic              scan_read;
  logic [ROW_W-1:0]  scan_row;
  logic              has_free;
  logic              candidate_valid;
  logic [SLOT_W-1:0] candidate_slot;

  hb_free_map u_free_map (
    .clk(clk),
    .reset(reset),
    .banks_busy(sweeping | reads_pending | write_fire),
    .row_used(row_used),
    .scan_read(scan_read),
    .scan_row(scan_row),
    .allocate(write_fire & (dir_cmd_op == DIR_INSERT)),
    .free(write_fire & (dir_cmd_op == DIR_DELETE)),
    .has_free(has_free),
    .candidate_valid(candidate_valid),
    .candidate_slot(candidate_slot)
  );

  // velocity banks, shared by the sweep, stream-out, the job and the free slot search
  logic [ROW_W-1:0] common_row;
  logic [VEL_W-1:0] velocity_write_data;
  logic [2:0]       velocity_bank;

  assign common_row = sweeping ? sweep_row : scan_row;
  assign velocity_write_data = {slot_used & !sweeping, job_velocity};

  for (genvar b = 0; b < BANKS; b++) begin : gen_velocity
    logic stream_read;
    logic job_write;

    assign stream_read = so_data_valid & (return_slot[2:0] == b);
    assign job_write = write_fire & (job_slot[2:0] == b);

    hb_sram_256x64 u_sram (
      .clk(clk),
      .enable(sweep_active | stream_read | job_write | scan_read),
      .write(sweep_active | job_write),
      .addr(stream_read ? return_slot[SLOT_W-1:3] : (job_write ? job_slot[SLOT_W-1:3] : common_row)),
      .write_data(velocity_write_data),
      .read_data(velocity_read_data[b])
    );

    assign row_used[b] = velocity_read_data[b][VEL_W-1];
  end

  always_ff @(posedge clk) begin
    if (so_data_valid) begin
      velocity_bank <= return_slot[2:0];
    end
  end

  // stream-out
  logic stream_start;
  logic stream_done;
  logic record_pushed;
  logic fence_drained;

  // We trust fence_idle only from the second cycle of the fence, so that a term accepted just
  // before the step began is seen even if a unit registers its idle flag.
  always_ff @(posedge clk) begin
    if (reset) begin
      fence_drained <= 1'b0;
    end else begin
      fence_drained <= (step_state == STEP_FENCE) & fence_idle;
    end
  end

  assign stream_start = (step_state == STEP_FENCE) & fence_drained & fence_idle & (wq_valid == '0);

  hb_stream_out u_stream_out (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .start(stream_start),
    .fence_idle(fence_idle),
    .done(stream_done),
    .record_pushed(record_pushed),
    .reads_pending(reads_pending),
    .so_read_valid(so_read_valid),
    .so_read_slot(so_read_slot),
    .so_data_valid(so_data_valid),
    .so_data(so_data),
    .return_slot(return_slot),
    .word_valid(stream_word_valid),
    .word_position(stream_word_position),
    .word_in_box(in_box),
    .velocity(velocity_read_data[velocity_bank][VEL_W-2:0]),
    .intg_out_valid(intg_out_valid),
    .intg_out_ready(intg_out_ready),
    .intg_out_data(intg_out_data)
  );

  // step sequence
  logic              end_seen;
  logic              step_end;

  assign step_end = (step_state == STEP_UPDATE) & end_seen & (records_open == '0)
                    & (job_state == JOB_IDLE) & !done_owed;
  assign count_step = step_begin;

  logic              step_received_next;
  logic              done_owed_next;
  step_state_t       step_state_next;
  logic [SLOT_W:0]   records_open_next;

  // A STEP decoded between steps, or after the step's END, belongs to the next step. One decoded earlier in a
  // step has no effect.
  assign step_received_next = !step_begin & (step_received
                                             | (import_step & (step_state == STEP_NONE
                                                               | (step_state == STEP_UPDATE & end_seen))));
  assign done_owed_next = step_begin | (done_owed & !((job_state == JOB_DONE) & exp_pkt_ready));

  always_ff @(posedge clk) begin
    if (reset) begin
      step_received <= 1'b0;
      marker_received <= 1'b0;
      done_owed <= 1'b0;
    end else begin
      step_received <= step_received_next;
      marker_received <= !step_begin & (marker_received | marker_accepted);
      done_owed <= done_owed_next;
    end
  end

  always_comb begin
    step_state_next = step_state;
    case (step_state)
      STEP_NONE: begin
        if (step_begin) begin
          step_state_next = STEP_FENCE;
        end
      end
      STEP_FENCE: begin
        if (stream_start) begin
          step_state_next = STEP_STREAM;
        end
      end
      STEP_STREAM: begin
        if (stream_done) begin
          step_state_next = STEP_UPDATE;
        end
      end
      default: begin
        if (step_end) begin
          step_state_next = STEP_NONE;
        end
      end
    endcase
  end

  assign records_open_next = count_step ? '0
                           : step_active ? records_open + (SLOT_W+1)'(record_pushed) - (SLOT_W+1)'(take_writeback)
                           : records_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_state <= STEP_NONE;
      end_seen <= 1'b0;
      records_open <= '0;
    end else begin
      step_state <= step_state_next;
      if (step_state == STEP_UPDATE) begin
        if (step_end) begin
          end_seen <= 1'b0;
        end else if (import_end) begin
          end_seen <= 1'b1;
        end
      end
      records_open <= records_open_next;
    end
  end

  // job state machine
  job_state_t job_state_next;
  logic       import_turn_next;

  always_comb begin
    job_state_next = job_state;
    case (job_state)
      JOB_IDLE: begin
        if (done_due) begin
          job_state_next = JOB_DONE;
        end else if (job_load) begin
          job_state_next = JOB_DECODE;
        end
      end
      // a writeback waits while stream-out holds the box test
      JOB_DECODE: begin
        if (import_atom | import_delete | (job_writeback & !stream_word_valid)) begin
          job_state_next = JOB_COMMAND;
        end else if (cfg_read) begin
          job_state_next = JOB_EXPORT;
        end else if (!job_writeback) begin
          job_state_next = JOB_IDLE;
        end
      end
      JOB_COMMAND: begin
        if (dir_cmd_ready) begin
          job_state_next = JOB_RESPONSE;
        end
      end
      JOB_RESPONSE: begin
        if (dir_rsp_valid) begin
          if (dir_rsp_found) begin
            job_state_next = JOB_WRITE;
          end else if (import_atom & (dir_cmd_op == DIR_LOOKUP)) begin
            job_state_next = JOB_ALLOCATE;
          end else begin
            job_state_next = JOB_IDLE;
          end
        end
      end
      JOB_ALLOCATE: begin
        if (candidate_valid) begin
          job_state_next = JOB_COMMAND;
        end else if (!has_free) begin
          job_state_next = JOB_IDLE;
        end
      end
      JOB_WRITE: begin
        if (write_fire) begin
          job_state_next = job_leaving ? JOB_EXPORT : JOB_IDLE;
        end
      end
      default: begin
        if (exp_pkt_ready) begin
          job_state_next = JOB_IDLE;
        end
      end
    endcase
  end

  assign import_turn_next = ((job_state == JOB_IDLE) & !done_due & job_load) ? take_writeback : import_turn;

  always_ff @(posedge clk) begin
    if (reset) begin
      job_state <= JOB_IDLE;
      dir_cmd_valid <= 1'b0;
      import_turn <= 1'b0;
    end else begin
      job_state <= job_state_next;
      dir_cmd_valid <= job_state_next == JOB_COMMAND;
      import_turn <= import_turn_next;
    end
  end

  // intg_wb_ready register
  // The port comes straight from a flop, so it is the rule of the job selection applied to the next
  // state: the job is idle, the sweep is over, no DONE is due and the import does not have its turn.
  // A job taken in this cycle keeps the job machine busy in the next, so the rule is worked out for a
  // cycle that takes no job and then masked with job_load. That keeps intg_wb_valid off the record
  // count and the link's framing, which gives its packet offer for the same case.
  logic [SLOT_W:0] records_open_held;
  logic            done_due_held;
  logic            import_open_next;
  logic            sweeping_next;

  assign records_open_held = count_step ? '0 : records_open + (SLOT_W+1)'(step_active & record_pushed);
  assign sweeping_next = sweeping & !(&sweep_row);
  assign done_due_held = (step_state_next == STEP_UPDATE) & done_owed_next & (records_open_held == '0);
  assign import_open_next = !sweeping_next & !step_received_next
                            & (step_state_next == STEP_NONE | step_state_next == STEP_UPDATE);

  always_ff @(posedge clk) begin
    if (reset) begin
      intg_wb_ready <= 1'b0;
    end else begin
      intg_wb_ready <= !job_load & (job_state_next == JOB_IDLE) & !sweeping_next & !done_due_held
                     & !(import_open_next & imp_pkt_offer_next & import_turn);
    end
  end

  // directory command and slot
  // A writeback that leaves the box keeps its slot and directory entry, so the atom stays resident
  // as a halo copy at its new position. Only an imported DELETE frees a slot.
  always_ff @(posedge clk) begin
    if (job_state == JOB_DECODE) begin
      dir_cmd_op <= import_delete ? DIR_DELETE : DIR_LOOKUP;
      job_leaving <= job_writeback & !in_box;
    end else if (job_state == JOB_ALLOCATE) begin
      dir_cmd_op <= DIR_INSERT;
    end
    if ((job_state == JOB_RESPONSE) & (dir_cmd_op != DIR_INSERT)) begin
      job_slot <= dir_rsp_slot;
    end else if (job_state == JOB_ALLOCATE) begin
      job_slot <= candidate_slot;
    end
  end

  assign dir_cmd_id = job_id;
  assign dir_cmd_slot = job_slot;

  // export packets, an atom that left the box, a CFG_DATA answer or DONE
  logic export_done;

  assign export_done = job_state == JOB_DONE;
  assign exp_pkt_valid = (job_state == JOB_EXPORT) | export_done;
  assign exp_pkt_two = job_writeback & !export_done;
  assign exp_pkt_flit0 = export_done ? {OP_DONE, (FLIT_W-4)'(0)}
                       : job_writeback
                       ? {OP_ATOM, job_type, job_id, (FLIT_ID_LSB-VEL_W+1)'(0), job_velocity}
                       : {OP_CFG_DATA, (OP_LSB-FLIT_ADDR_LSB-8)'(0), job_velocity[FLIT_ADDR_LSB+7:0]};
  assign exp_pkt_flit1 = {(FLIT_W-POS_W)'(0), job_position};

  // event counts
  assign count_arrival_dropped = ((job_state == JOB_RESPONSE) & dir_rsp_valid & !dir_rsp_found
                                  & (dir_cmd_op == DIR_INSERT))
                               | ((job_state == JOB_ALLOCATE) & !candidate_valid & !has_free);
  assign count_inserted = write_fire & (dir_cmd_op == DIR_INSERT);
  assign count_removed = write_fire & (dir_cmd_op == DIR_DELETE);
  assign count_exported = (job_state == JOB_EXPORT) & exp_pkt_ready & job_writeback;

endmodule
