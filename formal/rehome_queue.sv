// Write queue of the rehome unit against the eight position banks, with the inputs of the rehome unit free.
// Of the gather unit we keep the banks themselves, whose gather requests are free, the decode of the
// queued write and of stream-out reads to a bank, and the three-cycle return of a stream-out read. The
// directory, the integrator, the links and both kinds of SRAM answer anything at any time.
module rehome_queue
  import hb_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic [COORD_W-1:0]  box_lo [3],
  input  logic [COORD_W-1:0]  box_size_m1 [3],
  input  logic                marker_accepted,
  input  logic                fence_idle,
  input  logic                intg_out_ready,
  input  logic                intg_wb_valid,
  input  logic [RECORD_W-1:0] intg_wb_data,
  input  logic                dir_cmd_ready,
  input  logic                dir_rsp_valid,
  input  logic                dir_rsp_found,
  input  logic [SLOT_W-1:0]   dir_rsp_slot,
  input  logic [WORD_W-1:0]   so_data,
  input  logic                imp_pkt_valid,
  input  logic                imp_pkt_offer_next,
  input  logic [FLIT_W-1:0]   imp_pkt_flit0,
  input  logic [FLIT_W-1:0]   imp_pkt_flit1,
  input  logic                exp_pkt_ready,
  input  logic [31:0]         cfg_read_data
);

  // Encodings of hb_rehome's states, which the checks on write_fire, job_load and stream_start tie to
  // the RTL
  localparam logic [2:0] JOB_IDLE = 3'd0;
  localparam logic [2:0] JOB_WRITE = 3'd5;
  localparam logic [1:0] STEP_STREAM = 2'd2;
  localparam int BANK_W = $clog2(BANKS);

  logic                   sweep_active;
  logic [ROW_W-1:0]       sweep_row;
  logic                   accept_enable;
  logic                   step_active;
  logic                   intg_out_valid;
  logic [RECORD_W-1:0]    intg_out_data;
  logic                   intg_wb_ready;
  logic                   dir_cmd_valid;
  logic [1:0]             dir_cmd_op;
  logic [ID_W-1:0]        dir_cmd_id;
  logic [SLOT_W-1:0]      dir_cmd_slot;
  logic [WRITE_DEPTH-1:0] wq_valid;
  logic [SLOT_W-1:0]      wq_slot [WRITE_DEPTH];
  logic [ID_W-1:0]        wq_id [WRITE_DEPTH];
  logic [WORD_W-1:0]      wq_word [WRITE_DEPTH];
  logic                   wq_pop;
  logic                   so_read_valid;
  logic [SLOT_W-1:0]      so_read_slot;
  logic                   so_data_valid;
  logic                   imp_pkt_ready;
  logic                   exp_pkt_valid;
  logic                   exp_pkt_two;
  logic [FLIT_W-1:0]      exp_pkt_flit0;
  logic [FLIT_W-1:0]      exp_pkt_flit1;
  logic                   cfg_write;
  logic                   cfg_read;
  logic [7:0]             cfg_addr;
  logic [31:0]            cfg_write_data;
  logic                   count_arrival_dropped;
  logic                   count_exported;
  logic                   count_inserted;
  logic                   count_removed;
  logic                   count_step;

  hb_rehome u_rehome (.*);

  // position banks, as hb_gather connects them
  logic [BANKS-1:0] stream_read;
  logic [BANKS-1:0] queue_write;
  logic [BANKS-1:0] queue_write_taken;

  for (genvar b = 0; b < BANKS; b++) begin : gen_position_bank
    (* anyseq *) logic [PORTS-1:0] request;
    (* anyseq *) logic [ROW_W-1:0] request_row [PORTS];
    (* anyseq *) logic [ID_W-1:0]  request_id [PORTS];
    (* anyseq *) logic [PORTS-1:0] older [PORTS];
    logic [PORTS-1:0]              grant;
    logic [WORD_W-1:0]             word;
    logic                          id_ok;

    assign stream_read[b] = so_read_valid && (so_read_slot[BANK_W-1:0] == BANK_W'(b));
    assign queue_write[b] = wq_valid[0] && (wq_slot[0][BANK_W-1:0] == BANK_W'(b));

    hb_bank u_bank (
      .clk(clk),
      .sweep_active(sweep_active),
      .sweep_row(sweep_row),
      .stream_read(stream_read[b]),
      .stream_row(so_read_slot[SLOT_W-1:BANK_W]),
      .queue_write(queue_write[b]),
      .queue_row(wq_slot[0][SLOT_W-1:BANK_W]),
      .write_word(sweep_active ? '0 : wq_word[0]),
      .queue_write_taken(queue_write_taken[b]),
      .request(request),
      .request_row(request_row),
      .request_id(request_id),
      .older(older),
      .grant(grant),
      .word(word),
      .id_ok(id_ok)
    );
  end

  assign wq_pop = (queue_write_taken != '0);

  // stream-out return, stream_select to so_data_valid of hb_gather
  logic [2:0] stream_return;

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_return <= '0;
    end else begin
      stream_return <= {stream_return[1:0], so_read_valid};
    end
  end

  assign so_data_valid = stream_return[2];

  // environment
  logic start = 1'b1;

  always_ff @(posedge clk) begin
    start <= 1'b0;
  end

  always_comb begin
    if (start) begin
      assume (reset);
    end
    assume (!scan_en);
  end

  // observers
  logic                  push;
  logic                  in_write;
  logic [3:0]            since_push;
  logic [2:0]            write_wait;
  logic [1:0]            head_age;
  logic [3:0]            since_read [BANKS];
  logic                  stream_started;
  logic [SLOT_W:0]       issue_count;
  logic [SLOT_W:0]       return_count;

  assign push = u_rehome.write_fire;
  assign in_write = u_rehome.job_state == JOB_WRITE;
  assign issue_count = u_rehome.u_stream_out.issue_count;
  assign return_count = u_rehome.u_stream_out.return_count;

  function automatic logic [3:0] count_up(input logic [3:0] count);
    return (count == 4'd15) ? count : count + 4'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      since_push <= 4'd15;
      write_wait <= '0;
      head_age <= '0;
      stream_started <= 1'b0;
    end else begin
      since_push <= push ? 4'd1 : count_up(since_push);
      write_wait <= (in_write && !push) ? ((write_wait == 3'd7) ? write_wait : write_wait + 3'd1) : 3'd0;
      head_age <= (wq_valid[0] && !wq_pop) ? ((head_age == 2'd3) ? head_age : head_age + 2'd1) : 2'd0;
      stream_started <= u_rehome.stream_start;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic read;

    assign read = so_read_valid && (so_read_slot[BANK_W-1:0] == BANK_W'(b));

    always_ff @(posedge clk) begin
      if (reset) begin
        since_read[b] <= 4'd15;
      end else begin
        since_read[b] <= read ? 4'd1 : count_up(since_read[b]);
      end
    end
  end

  // properties
  always_comb begin
    if (!start) begin
      assert (!(push && wq_valid[WRITE_DEPTH-1]));
      assert (!(in_write && !u_rehome.u_write_queue.space));
      assert (!(wq_valid[0] && head_age > 2'd1));
      assert (!(push && since_push < 4'd5));
      assert (write_wait <= 3'd3);
      for (int b = 0; b < BANKS; b++) begin
        assert (!(so_read_valid && (so_read_slot[BANK_W-1:0] == BANK_W'(b)) && since_read[b] < 4'd8));
      end
    end
  end

  // state encodings
  always_comb begin
    if (!start) begin
      assert (!push || in_write);
      assert (!u_rehome.job_load || u_rehome.job_state == JOB_IDLE);
      assert (!stream_started || u_rehome.step_state == STEP_STREAM);
    end
  end

  // Invariants that the induction needs: a queued write was pushed one or two cycles ago, the sweep
  // runs with the job machine idle, and a walk of stream-out reads is whole between steps and issues
  // bank b only after every other bank.
  always_comb begin
    if (!start) begin
      assert (!wq_valid[0] || (since_push inside {4'd1, 4'd2} && head_age == 2'(since_push - 4'd1)));
      assert (!u_rehome.sweeping || (u_rehome.job_state == JOB_IDLE && !u_rehome.step_active
                                     && !u_rehome.step_received && !wq_valid[0]));
      assert (return_count <= issue_count && issue_count <= (SLOT_W+1)'(SLOTS));
      assert (issue_count - return_count == (SLOT_W+1)'($countones(stream_return)));
      assert (u_rehome.step_state == STEP_STREAM || (issue_count == (SLOT_W+1)'(SLOTS) && stream_return == '0));
      for (int b = 0; b < BANKS; b++) begin
        assert (since_read[b] >= 4'(3'(issue_count[2:0] - 3'(b) - 3'd1)) + 4'd1);
      end
    end
  end

`ifdef COVER
  always_comb begin
    if (!start && !reset) begin
      cover (wq_pop && head_age == 2'd1);
      cover (push && since_push == 4'd5);
      cover (write_wait == 3'd3);
      cover (push && u_rehome.reads_pending && !intg_out_ready && intg_out_valid);
      cover (so_read_valid && so_read_slot[BANK_W-1:0] == '0 && since_read[0] < 4'd15);
    end
  end
`endif

endmodule
