// Twiddle unit

module twiddle_unit
  import ester_dft_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,

  // requests, address register stage
  input  logic [PAIRS-1:0]                        request_valid,
  input  logic [PAIRS-1:0][1:0]                   request_table,
  input  logic [PAIRS-1:0][9:0]                   request_exponent,

  // twiddle read registers, aligned with the lane read registers
  output twiddle_t [PAIRS-1:0]                    twiddle,

  // table loads from the register file
  input  logic                                    load_valid,
  input  logic                                    load_bank,
  input  logic [ROW_BITS-1:0]                     load_row,
  input  logic [63:0]                             load_data,

  // bank requests, registered inside each bank wrapper
  output logic [TWIDDLE_BANKS-1:0]                bank_enable,
  output logic [TWIDDLE_BANKS-1:0]                bank_write,
  output logic [TWIDDLE_BANKS-1:0][ROW_BITS-1:0]  bank_row,
  output logic [TWIDDLE_BANKS-1:0][63:0]          bank_write_data,
  input  logic [TWIDDLE_BANKS-1:0][63:0]          bank_read_data
);

  // symmetry applied to a table entry (C, S)
  typedef struct packed {
    logic swap;
    logic negate_cosine;
    logic negate_sine;
  } symmetry_t;

  // entry location and symmetry, one lookup per pair
  typedef struct packed {
    logic      unity;
    logic      bank;
    logic      half;
    symmetry_t symmetry;
  } lookup_t;

  logic [PAIRS-1:0]                 lookup_read;
  logic [PAIRS-1:0][ROW_BITS-1:0]   lookup_row;
  lookup_t [PAIRS-1:0]              lookup;

  // locate the entry of each request
  for (genvar pair = 0; pair < PAIRS; pair++) begin : locate
    logic [9:0] exponent;
    logic [2:0] octant;
    logic [6:0] offset;
    logic [7:0] entry_1024;
    logic [5:0] entry_125;
    logic [8:0] entry_729;
    logic       mirror_125;
    logic       mirror_729;

    always_comb begin
      exponent = request_exponent[pair];
      octant = exponent[9:7];
      offset = exponent[6:0];
      mirror_125 = exponent > 10'd62;
      mirror_729 = exponent > 10'd364;
      entry_1024 = octant[0] ? 8'd128 - {1'b0, offset} : {1'b0, offset};
      entry_125 = mirror_125 ? 6'(10'd125 - exponent) : exponent[5:0];
      entry_729 = mirror_729 ? 9'(10'd729 - exponent) : exponent[8:0];

      lookup[pair].unity = exponent == '0;
      lookup[pair].bank = 1'(pair);
      lookup[pair].symmetry = '0;
      case (request_table[pair])
        TABLE_729: begin
          lookup[pair].bank = entry_729[0];
          lookup[pair].half = entry_729[1];
          lookup[pair].symmetry.negate_sine = mirror_729;
          lookup_row[pair] = ROW_BITS'(97 + entry_729[8:2]);
        end
        TABLE_125: begin
          lookup[pair].half = entry_125[0];
          lookup[pair].symmetry.negate_sine = mirror_125;
          lookup_row[pair] = ROW_BITS'(65 + entry_125[5:1]);
        end
        default: begin
          lookup[pair].half = entry_1024[0];
          lookup_row[pair] = ROW_BITS'(entry_1024[7:1]);
          case (octant)
            3'd1: lookup[pair].symmetry = '{swap: 1'b1, negate_cosine: 1'b0, negate_sine: 1'b0};
            3'd2: lookup[pair].symmetry = '{swap: 1'b1, negate_cosine: 1'b1, negate_sine: 1'b0};
            3'd3: lookup[pair].symmetry = '{swap: 1'b0, negate_cosine: 1'b1, negate_sine: 1'b0};
            3'd4: lookup[pair].symmetry = '{swap: 1'b0, negate_cosine: 1'b1, negate_sine: 1'b1};
            3'd5: lookup[pair].symmetry = '{swap: 1'b1, negate_cosine: 1'b1, negate_sine: 1'b1};
            3'd6: lookup[pair].symmetry = '{swap: 1'b1, negate_cosine: 1'b0, negate_sine: 1'b1};
            3'd7: lookup[pair].symmetry = '{swap: 1'b0, negate_cosine: 1'b0, negate_sine: 1'b1};
            default: lookup[pair].symmetry = '0;
          endcase
        end
      endcase

      // Exponent 0 is unity and needs no read.
      lookup_read[pair] = request_valid[pair] && !lookup[pair].unity;
    end
  end

  // request the banks, a load before any lookup
  always_comb begin
    for (int bank = 0; bank < TWIDDLE_BANKS; bank++) begin
      bank_enable[bank] = 1'b0;
      bank_write[bank] = 1'b0;
      bank_row[bank] = '0;
      bank_write_data[bank] = load_data;
      for (int pair = PAIRS - 1; pair >= 0; pair--) begin
        if (lookup_read[pair] && lookup[pair].bank == bank[0]) begin
          bank_enable[bank] = 1'b1;
          bank_row[bank] = lookup_row[pair];
        end
      end
      if (load_valid && load_bank == bank[0]) begin
        bank_enable[bank] = 1'b1;
        bank_write[bank] = 1'b1;
        bank_row[bank] = load_row;
      end
    end
  end

  // Two requests meet on a bank only as one shared W_729 lookup, and loads
  // come only while the kernel is idle.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(lookup_read[0] && lookup_read[1] && lookup[0].bank == lookup[1].bank)
              || (request_table[0] == TABLE_729 && request_table[1] == TABLE_729
                  && request_exponent[0] == request_exponent[1]))
        else $error("twiddle requests of both pairs meet on one bank");
      assert (!(load_valid && request_valid != '0))
        else $error("twiddle load during a twiddle request");
    end
  end

  // follow each lookup through the bank request and SRAM stages
  logic [PAIRS-1:0] request_stage;
  logic [PAIRS-1:0] read_stage;
  lookup_t [PAIRS-1:0] request_lookup;
  lookup_t [PAIRS-1:0] read_lookup;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_stage <= '0;
      read_stage <= '0;
    end else begin
      request_stage <= request_valid;
      read_stage <= request_stage;
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (request_valid[pair]) begin
        request_lookup[pair] <= lookup[pair];
      end
      if (request_stage[pair]) begin
        read_lookup[pair] <= request_lookup[pair];
      end
    end
  end

  // select the half and apply the symmetry
  for (genvar pair = 0; pair < PAIRS; pair++) begin : deliver
    logic [31:0]        entry;
    logic signed [15:0] first;
    logic signed [15:0] second;
    twiddle_t           value;

    always_comb begin
      entry = read_lookup[pair].half ? bank_read_data[read_lookup[pair].bank][63:32]
                                     : bank_read_data[read_lookup[pair].bank][31:0];
      first = read_lookup[pair].symmetry.swap ? entry[31:16] : entry[15:0];
      second = read_lookup[pair].symmetry.swap ? entry[15:0] : entry[31:16];
      value.unity = read_lookup[pair].unity;
      value.cosine = read_lookup[pair].symmetry.negate_cosine ? -first : first;
      value.sine = read_lookup[pair].symmetry.negate_sine ? -second : second;
      if (read_lookup[pair].unity) begin
        value.cosine = 16'sd32767;
        value.sine = '0;
      end
    end

    always_ff @(posedge clk) begin
      if (read_stage[pair]) begin
        twiddle[pair] <= value;
      end
    end
  end

endmodule
