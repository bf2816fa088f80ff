// Assembly buffer: ASM_DEPTH tuples that fill out of order, one atom slice per crossbar port.
// An entry is allocated at the push, each port writes its atom into the entry named by the request,
// and a complete entry is offered to the midpoint filter from a candidate register picked round-robin.
// Entries with a failed ID check are retired without a tuple, one a cycle.
module hb_assembly
  import hb_pkg::*;
#(
  parameter int ASM_DEPTH = 8,
  parameter int ENTRY_W = $clog2(ASM_DEPTH)
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  output logic                 free_valid,
  output logic [ENTRY_W-1:0]   free_entry,

  input  logic                 push_valid,
  input  logic [ENTRY_W-1:0]   push_entry,
  input  logic [TERM_ID_W-1:0] push_term_id,
  input  logic [TYPE_W-1:0]    push_type,
  input  logic [1:0]           push_count,
  input  logic [PORTS-1:0]     push_atom_valid,

  input  logic [PORTS-1:0]     port_valid,
  input  logic [PORTS-1:0]     port_ok,
  input  logic [ENTRY_W-1:0]   port_entry [PORTS],
  input  logic [ATOM_W-1:0]    port_atom [PORTS],

  output logic                 read_valid,
  output logic [PORTS-1:1]     read_atoms,
  output logic [TUPLE_W-1:0]   read_tuple,
  input  logic                 read_taken,

  output logic                 count_id_fail
);

  localparam int META_W = TUPLE_W - TUPLE_TID_LSB;

  logic [ASM_DEPTH-1:0] busy;
  logic [ASM_DEPTH-1:0] failed;
  logic [PORTS-1:0]     pending [ASM_DEPTH];
  logic [PORTS-1:0]     atoms [ASM_DEPTH];

  logic [ASM_DEPTH-1:0] allocate;
  logic [PORTS-1:0]     written [ASM_DEPTH];
  logic [ASM_DEPTH-1:0] complete;
  logic [ASM_DEPTH-1:0] failing;
  logic [ASM_DEPTH-1:0] ready;
  logic [ASM_DEPTH-1:0] dead;
  logic [ASM_DEPTH-1:0] retire;
  logic [ASM_DEPTH-1:0] release_entry;
  logic [ASM_DEPTH-1:0] busy_next;

  logic [ASM_DEPTH-1:0] candidate;
  logic [PORTS-1:0]     candidate_select [ASM_DEPTH];
  logic [ASM_DEPTH-1:0] pick_mask;
  logic [ASM_DEPTH-1:0] pick_masked;
  logic [ASM_DEPTH-1:0] pick_from;
  logic [ASM_DEPTH-1:0] pick;
  logic [ASM_DEPTH-1:0] pick_shifted;
  logic [PORTS-1:0]     pick_atoms;

  logic [ASM_DEPTH-1:0] free;
  logic [ENTRY_W-1:0]   free_index;

  logic [ATOM_W-1:0]    atom_word [ASM_DEPTH][PORTS];
  logic [META_W-1:0]    meta_word [ASM_DEPTH];

  // allocation and atom write decode
  always_comb begin
    for (int e = 0; e < ASM_DEPTH; e++) begin
      allocate[e] = push_valid && (push_entry == ENTRY_W'(e));
      for (int k = 0; k < PORTS; k++) begin
        written[e][k] = port_valid[k] && (port_entry[k] == ENTRY_W'(e));
      end
      complete[e] = ((pending[e] & ~written[e]) == '0);
      failing[e] = failed[e] || ((written[e] & ~port_ok) != '0);
    end
  end

  // candidate for the filter, including entries that complete at this edge
  assign ready = busy & complete & ~failing & ~candidate;
  assign pick_masked = ready & pick_mask;
  assign pick_from = (pick_masked != '0) ? pick_masked : ready;
  assign pick = pick_from & (~pick_from + 1'b1);
  assign pick_shifted = pick << 1;

  always_comb begin
    pick_atoms = '0;
    for (int e = 0; e < ASM_DEPTH; e++) begin
      pick_atoms = pick_atoms | ({PORTS{pick[e]}} & atoms[e]);
    end
  end

  // failed terms
  always_comb begin
    for (int e = 0; e < ASM_DEPTH; e++) begin
      dead[e] = busy[e] && (pending[e] == '0) && failed[e];
    end
  end

  assign retire = dead & (~dead + 1'b1);
  assign release_entry = (candidate & {ASM_DEPTH{read_taken}}) | retire;

  // entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
      failed <= '0;
      for (int e = 0; e < ASM_DEPTH; e++) begin
        pending[e] <= '0;
        atoms[e] <= '0;
      end
    end else begin
      for (int e = 0; e < ASM_DEPTH; e++) begin
        if (allocate[e]) begin
          busy[e] <= 1'b1;
          failed[e] <= 1'b0;
          pending[e] <= push_atom_valid;
          atoms[e] <= push_atom_valid;
        end else begin
          if (release_entry[e]) begin
            busy[e] <= 1'b0;
          end
          failed[e] <= failing[e];
          pending[e] <= pending[e] & ~written[e];
        end
      end
    end
  end

  // candidate register, read in the following cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      candidate <= '0;
      read_valid <= 1'b0;
      pick_mask <= '1;
      count_id_fail <= 1'b0;
      for (int e = 0; e < ASM_DEPTH; e++) begin
        candidate_select[e] <= '0;
      end
    end else begin
      candidate <= pick;
      read_valid <= (pick != '0);
      if (pick != '0) begin
        pick_mask <= ~(pick_shifted - 1'b1);
      end
      count_id_fail <= (dead != '0);
      for (int e = 0; e < ASM_DEPTH; e++) begin
        candidate_select[e] <= {PORTS{pick[e]}} & atoms[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_atoms <= pick_atoms[PORTS-1:1];
  end

  // free list, lowest free entry
  assign busy_next = (busy | allocate) & ~release_entry;
  assign free = ~busy_next;

  always_comb begin
    free_index = '0;
    for (int e = ASM_DEPTH - 1; e >= 0; e--) begin
      if (free[e]) begin
        free_index = ENTRY_W'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= (free != '0);
    end
  end

  always_ff @(posedge clk) begin
    free_entry <= free_index;
  end

  // entry storage on gated clocks
  for (genvar e = 0; e < ASM_DEPTH; e++) begin : gen_entry
    logic              meta_clk;
    logic [META_W-1:0] meta;

    hb_clock_gate u_meta_gate (
      .clk(clk),
      .enable(allocate[e]),
      .test_enable(scan_en),
      .gated_clk(meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      meta <= {push_count, push_type, push_term_id};
    end

    assign meta_word[e] = meta;

    for (genvar k = 0; k < PORTS; k++) begin : gen_atom
      logic              atom_clk;
      logic [ATOM_W-1:0] atom;

      hb_clock_gate u_atom_gate (
        .clk(clk),
        .enable(written[e][k]),
        .test_enable(scan_en),
        .gated_clk(atom_clk)
      );

      always_ff @(posedge atom_clk) begin
        atom <= port_atom[k];
      end

      assign atom_word[e][k] = atom;
    end
  end

  // Read port. Slices of atoms beyond the count are deselected, so they read as zero.
  always_comb begin
    read_tuple = '0;
    for (int e = 0; e < ASM_DEPTH; e++) begin
      for (int k = 0; k < PORTS; k++) begin
        read_tuple[k*ATOM_W +: ATOM_W] = read_tuple[k*ATOM_W +: ATOM_W]
                                         | ({ATOM_W{candidate_select[e][k]}} & atom_word[e][k]);
      end
      read_tuple[TUPLE_TID_LSB +: META_W] = read_tuple[TUPLE_TID_LSB +: META_W]
                                            | ({META_W{candidate[e]}} & meta_word[e]);
    end
  end

endmodule
