// Home buffer widths, packet codes and register map
package hb_pkg;

  // atoms and slots
  localparam int ID_W = 22;
  localparam int SLOT_W = 11;
  localparam int SLOTS = 2048;
  localparam int BANKS = 8;
  localparam int ROW_W = 8;
  localparam int PORTS = 4;
  localparam int COORD_W = 32;
  localparam int POS_W = 96;
  localparam int TYPE_W = 8;
  localparam int VEL_W = 64;
  localparam int ATOM_W = 104;

  // position word in a position bank
  localparam int WORD_W = 128;
  localparam int WORD_ID_LSB = 96;
  localparam int WORD_TYPE_LSB = 118;
  localparam int WORD_VALID = 126;

  // Position write queue. Pushes are at least seven cycles apart and a queued write reaches its bank
  // within two cycles, so one entry never holds up a job.
  localparam int WRITE_DEPTH = 1;

  // terms and tuples
  localparam int TERM_ID_W = 30;
  localparam int TERM_W = 128;
  localparam int TUPLE_W = 456;
  localparam int TERM_TID_LSB = 88;
  localparam int TERM_TYPE_LSB = 118;
  localparam int TERM_COUNT_LSB = 126;
  localparam int TUPLE_TID_LSB = 416;
  localparam int TUPLE_TYPE_LSB = 446;
  localparam int TUPLE_COUNT_LSB = 454;

  // integrator records
  localparam int RECORD_W = 192;
  localparam int REC_VEL_LSB = 96;
  localparam int REC_ID_LSB = 160;
  localparam int REC_TYPE_LSB = 182;
  localparam int REC_FLAGS_LSB = 190;

  // link flits
  localparam int FLIT_W = 128;
  localparam int OP_LSB = 124;
  localparam logic [3:0] OP_STEP = 4'h1;
  localparam logic [3:0] OP_END = 4'h2;
  localparam logic [3:0] OP_ATOM = 4'h3;
  localparam logic [3:0] OP_DELETE = 4'h4;
  localparam logic [3:0] OP_CFG_WRITE = 4'h5;
  localparam logic [3:0] OP_CFG_READ = 4'h6;
  localparam logic [3:0] OP_CFG_DATA = 4'h7;
  localparam logic [3:0] OP_DONE = 4'h8;
  localparam int FLIT_TYPE_LSB = 116;
  localparam int FLIT_ID_LSB = 94;
  localparam int FLIT_ADDR_LSB = 32;

  // credits and FIFO depths
  localparam int IMPORT_FIFO_DEPTH = 8;
  localparam int EXPORT_FIFO_DEPTH = 8;
  localparam int EXPORT_CREDITS = 4;

  // configuration registers
  localparam logic [7:0] REG_BOX_LO_X = 8'h00;
  localparam logic [7:0] REG_BOX_LO_Y = 8'h01;
  localparam logic [7:0] REG_BOX_LO_Z = 8'h02;
  localparam logic [7:0] REG_BOX_SIZE_M1_X = 8'h03;
  localparam logic [7:0] REG_BOX_SIZE_M1_Y = 8'h04;
  localparam logic [7:0] REG_BOX_SIZE_M1_Z = 8'h05;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_TERMS_ACCEPTED = 8'h10;
  localparam logic [7:0] REG_TUPLES_SENT = 8'h11;
  localparam logic [7:0] REG_TERMS_FILTERED = 8'h12;
  localparam logic [7:0] REG_TERMS_FAILED = 8'h13;
  localparam logic [7:0] REG_ARRIVALS_DROPPED = 8'h14;
  localparam logic [7:0] REG_ATOMS_EXPORTED = 8'h15;
  localparam logic [7:0] REG_ATOMS_RESIDENT = 8'h16;
  localparam logic [7:0] REG_STEPS = 8'h17;

  // directory commands from the rehome unit
  localparam logic [1:0] DIR_LOOKUP = 2'd0;
  localparam logic [1:0] DIR_INSERT = 2'd1;
  localparam logic [1:0] DIR_DELETE = 2'd2;

endpackage
