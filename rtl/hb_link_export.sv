// Export link. The core side writes each packet whole into one FIFO entry of two flits, so the
// network side never sees half a packet. The network side sends one flit a cycle while it holds a
// credit, and once it has started a packet it finishes it, even through a core reset.
module hb_link_export
  import hb_pkg::*;
(
  input  logic              scan_en,

  input  logic              clk_core,
  input  logic              core_link_reset,
  input  logic              core_reset_seen,
  input  logic              exp_pkt_valid,
  output logic              exp_pkt_ready,
  input  logic              exp_pkt_two,
  input  logic [FLIT_W-1:0] exp_pkt_flit0,
  input  logic [FLIT_W-1:0] exp_pkt_flit1,

  input  logic              clk_net,
  input  logic              net_link_reset,
  input  logic              core_reset_seen_net,
  output logic              exp_valid,
  output logic [FLIT_W-1:0] exp_data,
  input  logic              exp_credit
);

  localparam int PACKETS = EXPORT_FIFO_DEPTH / 2;
  localparam int PTR_W = $clog2(PACKETS) + 1;
  localparam int ENTRY_W = 2 * FLIT_W + 1;
  localparam logic [PTR_W-1:0] WRAP = {1'b1, {(PTR_W-1){1'b0}}};
  localparam int CREDIT_W = $clog2(EXPORT_CREDITS + 1);

  logic               fifo_write;
  logic [PTR_W-1:0]   write_pointer;
  logic [PTR_W-1:0]   read_pointer_seen;
  logic               fifo_read;
  logic [ENTRY_W-1:0] head;
  logic [PTR_W-1:0]   read_pointer;
  logic [PTR_W-1:0]   write_pointer_seen;

  logic               head_two;
  logic [FLIT_W-1:0]  head_flit0;
  logic [FLIT_W-1:0]  head_flit1;
  logic [FLIT_W-1:0]  flit;
  logic               second_pending;
  logic               start;
  logic               send;
  logic [CREDIT_W-1:0] credits;

  // packet write
  assign exp_pkt_ready = !core_link_reset && !core_reset_seen && (write_pointer ^ read_pointer_seen) != WRAP;
  assign fifo_write = exp_pkt_valid && exp_pkt_ready;

  hb_async_fifo #(
    .WIDTH(ENTRY_W),
    .DEPTH(PACKETS)
  ) u_fifo (
    .scan_en(scan_en),
    .write_clk(clk_core),
    .write_reset(core_link_reset),
    .write_enable(fifo_write),
    .write_data({exp_pkt_two, exp_pkt_flit1, exp_pkt_flit0}),
    .write_pointer(write_pointer),
    .read_pointer_seen(read_pointer_seen),
    .read_clk(clk_net),
    .read_reset(net_link_reset),
    .read_enable(fifo_read),
    .read_data(head),
    .read_pointer(read_pointer),
    .write_pointer_seen(write_pointer_seen)
  );

  // flit send
  assign start = read_pointer != write_pointer_seen && !core_reset_seen_net;
  assign send = !net_link_reset && credits != '0 && (second_pending || start);
  assign fifo_read = send && (second_pending || !head_two);

  // exp_data is held low between flits
  assign head_two = head[ENTRY_W-1];
  assign head_flit1 = head[FLIT_W +: FLIT_W];
  assign head_flit0 = head[0 +: FLIT_W];
  assign flit = send ? (second_pending ? head_flit1 : head_flit0) : '0;

  always_ff @(posedge clk_net) begin
    if (net_link_reset) begin
      second_pending <= 1'b0;
    end else if (send) begin
      second_pending <= !second_pending && head_two;
    end
  end

  // credits
  always_ff @(posedge clk_net) begin
    if (net_link_reset) begin
      credits <= CREDIT_W'(EXPORT_CREDITS);
    end else begin
      credits <= credits - CREDIT_W'(send) + CREDIT_W'(exp_credit);
    end
  end

  // port registers
  always_ff @(posedge clk_net) begin
    exp_valid <= send;
    exp_data <= flit;
  end

endmodule
