// Ester-DFT shared types

package ester_dft_pkg;

  // sizes
  localparam int LANES = 4;
  localparam int PAIRS = LANES / 2;
  localparam int DATA_BANKS = 16;
  localparam int SET_BANKS = 8;
  localparam int TWIDDLE_BANKS = 2;
  localparam int WORD_BITS = 11;
  localparam int ROW_BITS = 8;
  localparam int USERS = 16;
  localparam int LANE_LATENCY = 6;

  // radix codes
  localparam logic [1:0] RADIX_2 = 2'd0;
  localparam logic [1:0] RADIX_3 = 2'd1;
  localparam logic [1:0] RADIX_4 = 2'd2;
  localparam logic [1:0] RADIX_5 = 2'd3;

  // twiddle table codes
  localparam logic [1:0] TABLE_1024 = 2'd0;
  localparam logic [1:0] TABLE_729 = 2'd1;
  localparam logic [1:0] TABLE_125 = 2'd2;

  // element token, carried with each kernel read and returned with its write
  typedef struct packed {
    logic                 first;
    logic                 last;
    logic [1:0]           radix;
    logic                 first_pass;
    logic [1:0]           scale;
    logic [3:0]           user;
    logic                 pass_end;
    logic [WORD_BITS-1:0] word;
  } kernel_token_t;

  // twiddle as delivered to a lane pair
  typedef struct packed {
    logic               unity;
    logic signed [15:0] sine;
    logic signed [15:0] cosine;
  } twiddle_t;

  // user table entry
  typedef struct packed {
    logic [3:0]  tag;
    logic [3:0]  a;
    logic [2:0]  b;
    logic [1:0]  c;
    logic [11:0] length;
    logic [11:0] base;
    logic [14:0] headroom;
    logic [4:0]  exponent;
  } user_entry_t;

  // bank of a set word
  function automatic logic [2:0] bank_of(input logic [WORD_BITS-1:0] word);
    bank_of = word[2:0];
  endfunction

  // row of a set word
  function automatic logic [ROW_BITS-1:0] row_of(input logic [WORD_BITS-1:0] word);
    row_of = word[WORD_BITS-1:3];
  endfunction

endpackage
