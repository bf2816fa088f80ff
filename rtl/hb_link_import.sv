// Import link. Flits from the network are registered and written into the FIFO on clk_net, and every
// entry that the core side frees goes back to the network interface as one imp_credit pulse.
// On clk_core we pop one flit a cycle into the first and second flit registers and offer the packet
// once it is whole. The framing keeps running through a core reset and then drops whole packets.
module hb_link_import
  import hb_pkg::*;
(
  input  logic              scan_en,

  input  logic              clk_net,
  input  logic              net_reset,
  input  logic              net_link_reset,
  input  logic              imp_valid,
  input  logic [FLIT_W-1:0] imp_data,
  output logic              imp_credit,

  input  logic              clk_core,
  input  logic              core_reset,
  input  logic              core_link_reset,
  input  logic              core_reset_seen,
  output logic              imp_pkt_valid,
  output logic              imp_pkt_offer_next,
  input  logic              imp_pkt_ready,
  output logic [FLIT_W-1:0] imp_pkt_flit0,
  output logic [FLIT_W-1:0] imp_pkt_flit1
);

  localparam int PTR_W = $clog2(IMPORT_FIFO_DEPTH) + 1;
  localparam logic [PTR_W-1:0] WRAP = {1'b1, {(PTR_W-1){1'b0}}};

  logic              flit_valid;
  logic [FLIT_W-1:0] flit_data;
  logic              fifo_full;
  logic              fifo_write;
  logic [PTR_W-1:0]  write_pointer;
  logic [PTR_W-1:0]  read_pointer_seen;
  logic [PTR_W-1:0]  credit_pointer;
  logic              credit_due;

  logic              fifo_read;
  logic [FLIT_W-1:0] fifo_data;
  logic [PTR_W-1:0]  read_pointer;
  logic [PTR_W-1:0]  write_pointer_seen;
  logic              flit_available;
  logic              first_full;
  logic              second_full;
  logic              dropping;
  logic              packet_atom;
  logic              packet_done;
  logic              consume;
  logic              load_first;
  logic              load_second;
  logic              first_clk;
  logic              second_clk;

  // port registers
  always_ff @(posedge clk_net) begin
    flit_valid <= imp_valid && !net_reset;
    flit_data <= imp_data;
  end

  // The FIFO counts as full when no credit is out, so a flit sent without a credit is dropped
  // and the FIFO itself can never overflow.
  assign fifo_full = (write_pointer ^ credit_pointer) == WRAP;
  assign fifo_write = flit_valid && !fifo_full;

  hb_async_fifo #(
    .WIDTH(FLIT_W),
    .DEPTH(IMPORT_FIFO_DEPTH)
  ) u_fifo (
    .scan_en(scan_en),
    .write_clk(clk_net),
    .write_reset(net_reset),
    .write_enable(fifo_write),
    .write_data(flit_data),
    .write_pointer(write_pointer),
    .read_pointer_seen(read_pointer_seen),
    .read_clk(clk_core),
    .read_reset(core_link_reset),
    .read_enable(fifo_read),
    .read_data(fifo_data),
    .read_pointer(read_pointer),
    .write_pointer_seen(write_pointer_seen)
  );

  // credit return
  assign credit_due = credit_pointer != read_pointer_seen;

  always_ff @(posedge clk_net) begin
    if (net_link_reset) begin
      credit_pointer <= '0;
      imp_credit <= 1'b0;
    end else begin
      credit_pointer <= credit_pointer + PTR_W'(credit_due);
      imp_credit <= credit_due;
    end
  end

  // packet framing
  assign flit_available = read_pointer != write_pointer_seen;
  assign packet_atom = imp_pkt_flit0[OP_LSB +: 4] == OP_ATOM;
  assign packet_done = first_full && (!packet_atom || second_full);
  assign consume = packet_done && (dropping || core_reset_seen || imp_pkt_ready);
  assign load_first = flit_available && (!first_full || consume);
  assign load_second = flit_available && first_full && packet_atom && !second_full;
  assign fifo_read = load_first || load_second;

  // The framing is not reset by the core and sees its reset only through a synchronizer, so
  // that no flop of it samples the reset as it asserts. imp_pkt_valid drops at once.
  assign imp_pkt_valid = packet_done && !dropping && !core_reset_seen && !core_reset;

  // A packet that is in the flit registers while the core is seen in reset is dropped whole,
  // even if its second flit comes after the reset ends.
  always_ff @(posedge clk_core) begin
    if (core_link_reset) begin
      first_full <= 1'b0;
      second_full <= 1'b0;
      dropping <= 1'b0;
    end else begin
      if (load_first) begin
        first_full <= 1'b1;
      end else if (consume) begin
        first_full <= 1'b0;
      end

      if (load_second) begin
        second_full <= 1'b1;
      end else if (consume) begin
        second_full <= 1'b0;
      end

      if (load_first) begin
        dropping <= core_reset_seen;
      end else if (core_reset_seen) begin
        dropping <= 1'b1;
      end
    end
  end

  // Packet offer of the next cycle if the core takes no packet in this one, for the registered
  // intg_wb_ready. That register is low after any cycle that takes a job, so this leaves the
  // handshake out. It also leaves out the core reset terms, because the sweep follows a reset.
  // A first flit that loads now counts as a whole packet: its opcode is still a FIFO word, and
  // FIFO words feed only the flit registers. At worst intg_wb_ready stays low for one extra cycle.
  logic consume_held;
  logic load_first_held;
  logic first_full_held;
  logic second_full_held;
  logic dropping_held;

  assign consume_held = packet_done && (dropping || core_reset_seen);
  assign load_first_held = flit_available && (!first_full || consume_held);
  assign first_full_held = !core_link_reset && (load_first_held || (first_full && !consume_held));
  assign second_full_held = !core_link_reset && (load_second || (second_full && !consume_held));
  assign dropping_held = !core_link_reset && (load_first_held ? core_reset_seen : (dropping || core_reset_seen));
  assign imp_pkt_offer_next = first_full_held && (load_first_held || !packet_atom || second_full_held)
                              && !dropping_held;

  // flit registers
  hb_clock_gate u_first_gate (
    .clk(clk_core),
    .enable(load_first),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  hb_clock_gate u_second_gate (
    .clk(clk_core),
    .enable(load_second),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge first_clk) begin
    imp_pkt_flit0 <= fifo_data;
  end

  always_ff @(posedge second_clk) begin
    imp_pkt_flit1 <= fifo_data;
  end

endmodule
