// Bank crossbar

module crossbar
  import ester_dft_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  kernel_set,

  // kernel reads, address register stage
  input  logic [PAIRS-1:0]                      read_valid,
  input  logic [PAIRS-1:0][WORD_BITS-1:0]       read_word,
  input  kernel_token_t [PAIRS-1:0]             read_token,
  output logic                                  read_stall,
  output logic [PAIRS-1:0]                      read_leave,

  // lane read registers
  output logic [PAIRS-1:0]                      lane_read_valid,
  output logic [PAIRS-1:0][63:0]                lane_read_word,
  output kernel_token_t [PAIRS-1:0]             lane_read_token,

  // kernel writes, kernel output register stage
  input  logic [PAIRS-1:0]                      write_valid,
  input  logic [PAIRS-1:0][63:0]                write_word,
  input  kernel_token_t [PAIRS-1:0]             write_token,

  // fill writes to the idle set, from the fill's write register
  input  logic                                  fill_valid,
  input  logic [WORD_BITS-1:0]                  fill_word,
  input  logic [63:0]                           fill_data,

  // drain reads from the idle set, from the drain's address register
  input  logic                                  drain_valid,
  input  logic [WORD_BITS-1:0]                  drain_word,
  input  logic [3:0]                            drain_tag,
  output logic                                  drain_stall,
  output logic                                  drain_read_valid,
  output logic [63:0]                           drain_read_data,
  output logic [3:0]                            drain_read_tag,

  // bank requests, registered inside each bank wrapper
  output logic [DATA_BANKS-1:0]                 bank_enable,
  output logic [DATA_BANKS-1:0]                 bank_write,
  output logic [DATA_BANKS-1:0][ROW_BITS-1:0]   bank_row,
  output logic [DATA_BANKS-1:0][63:0]           bank_write_data,
  input  logic [DATA_BANKS-1:0][63:0]           bank_read_data
);

  // pair write registers
  logic [PAIRS-1:0]                  pair_write_valid;
  logic [PAIRS-1:0][WORD_BITS-1:0]   pair_write_word;
  logic [PAIRS-1:0][63:0]            pair_write_data;

  // bank of every request within its set
  logic [PAIRS-1:0][2:0]             read_bank;
  logic [PAIRS-1:0][2:0]             write_bank;
  logic [2:0]                        fill_bank;
  logic [2:0]                        drain_bank;
  logic [PAIRS-1:0]                  read_meets_write;
  logic                              reads_meet;
  logic                              drain_leave;

  // read return pipelines
  logic [PAIRS-1:0]                  request_valid;
  logic [PAIRS-1:0][3:0]             request_bank;
  kernel_token_t [PAIRS-1:0]         request_token;
  logic [PAIRS-1:0]                  access_valid;
  logic [PAIRS-1:0][3:0]             access_bank;
  kernel_token_t [PAIRS-1:0]         access_token;
  logic                              drain_request_valid;
  logic [3:0]                        drain_request_bank;
  logic [3:0]                        drain_request_tag;
  logic                              drain_access_valid;
  logic [3:0]                        drain_access_bank;
  logic [3:0]                        drain_access_tag;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_bank
    assign read_bank[pair] = bank_of(read_word[pair]);
    assign write_bank[pair] = bank_of(pair_write_word[pair]);
  end

  assign fill_bank = bank_of(fill_word);
  assign drain_bank = bank_of(drain_word);

  // Writes are granted first. A read on the bank of a write, or on the other
  // pair's bank, holds both pairs' address registers for the cycle.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_meet
    assign read_meets_write[pair] = read_valid[pair]
                                  & ((pair_write_valid[0] & (write_bank[0] == read_bank[pair]))
                                   | (pair_write_valid[1] & (write_bank[1] == read_bank[pair])));
  end

  assign reads_meet = read_valid[0] & read_valid[1] & (read_bank[0] == read_bank[1]);
  assign read_stall = (|read_meets_write) | reads_meet;
  assign read_leave = read_valid & {PAIRS{~read_stall}};

  // The fill write is granted first and the drain read waits a cycle.
  assign drain_stall = drain_valid & fill_valid & (drain_bank == fill_bank);
  assign drain_leave = drain_valid & ~drain_stall;

  // pair write registers
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_write_valid <= '0;
    end else begin
      pair_write_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (write_valid[pair]) begin
        pair_write_word[pair] <= write_token[pair].word;
        pair_write_data[pair] <= write_word[pair];
      end
    end
  end

  // bank requests
  always_comb begin
    for (int bank = 0; bank < DATA_BANKS; bank++) begin
      logic       kernel_side;
      logic [2:0] local_bank;
      logic [1:0] write_hit;
      logic [1:0] read_hit;
      logic       fill_hit;
      logic       drain_hit;

      local_bank = 3'(bank);
      kernel_side = (bank >= SET_BANKS) == kernel_set;
      for (int pair = 0; pair < PAIRS; pair++) begin
        write_hit[pair] = kernel_side & pair_write_valid[pair] & (write_bank[pair] == local_bank);
        read_hit[pair] = kernel_side & read_leave[pair] & (read_bank[pair] == local_bank);
      end
      fill_hit = ~kernel_side & fill_valid & (fill_bank == local_bank);
      drain_hit = ~kernel_side & drain_leave & (drain_bank == local_bank);

      bank_enable[bank] = (|write_hit) | (|read_hit) | fill_hit | drain_hit;
      bank_write[bank] = (|write_hit) | fill_hit;

      if (write_hit[0]) begin
        bank_row[bank] = row_of(pair_write_word[0]);
      end else if (write_hit[1]) begin
        bank_row[bank] = row_of(pair_write_word[1]);
      end else if (read_hit[0]) begin
        bank_row[bank] = row_of(read_word[0]);
      end else if (read_hit[1]) begin
        bank_row[bank] = row_of(read_word[1]);
      end else if (fill_hit) begin
        bank_row[bank] = row_of(fill_word);
      end else begin
        bank_row[bank] = row_of(drain_word);
      end

      if (!kernel_side) begin
        bank_write_data[bank] = fill_data;
      end else if (write_hit[1]) begin
        bank_write_data[bank] = pair_write_data[1];
      end else begin
        bank_write_data[bank] = pair_write_data[0];
      end
    end
  end

  // kernel read return
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= '0;
      access_valid <= '0;
      lane_read_valid <= '0;
    end else begin
      request_valid <= read_leave;
      access_valid <= request_valid;
      lane_read_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      request_bank[pair] <= {kernel_set, read_bank[pair]};
      request_token[pair] <= read_token[pair];
      access_bank[pair] <= request_bank[pair];
      access_token[pair] <= request_token[pair];
      lane_read_word[pair] <= bank_read_data[access_bank[pair]];
      lane_read_token[pair] <= access_token[pair];
    end
  end

  // drain read return
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_request_valid <= 1'b0;
      drain_access_valid <= 1'b0;
      drain_read_valid <= 1'b0;
    end else begin
      drain_request_valid <= drain_leave;
      drain_access_valid <= drain_request_valid;
      drain_read_valid <= drain_access_valid;
    end
  end

  always_ff @(posedge clk) begin
    drain_request_bank <= {~kernel_set, drain_bank};
    drain_request_tag <= drain_tag;
    drain_access_bank <= drain_request_bank;
    drain_access_tag <= drain_request_tag;
    drain_read_data <= bank_read_data[drain_access_bank];
    drain_read_tag <= drain_access_tag;
  end

  // bank latency and access rules
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_latency
    always_ff @(posedge clk) begin
      // a read leaving the address register is in its bank's request now
      if (!rst) begin
        assert (!read_leave[pair]
                || (bank_enable[{kernel_set, read_bank[pair]}] && !bank_write[{kernel_set, read_bank[pair]}]
                    && bank_row[{kernel_set, read_bank[pair]}] == row_of(read_word[pair])))
          else $error("read of pair %0d word %0d did not reach its bank", pair, read_word[pair]);
      end

      // and in the lane read register three cycles later
      if (!rst) begin
        assert ($past(rst) || $past(rst, 2) || $past(rst, 3)
                || (lane_read_valid[pair] == $past(read_leave[pair], 3)
                    && (!lane_read_valid[pair] || lane_read_token[pair] == $past(read_token[pair], 3))))
          else $error("lane read register of pair %0d out of step with its read", pair);
      end

      // a write leaving the kernel output register is in its bank's request a cycle later
      if (!rst) begin
        assert ($past(rst) || !$past(write_valid[pair])
                || (bank_enable[{kernel_set, bank_of($past(write_token[pair].word))}]
                    && bank_write[{kernel_set, bank_of($past(write_token[pair].word))}]
                    && bank_row[{kernel_set, bank_of($past(write_token[pair].word))}]
                       == row_of($past(write_token[pair].word))
                    && bank_write_data[{kernel_set, bank_of($past(write_token[pair].word))}]
                       == $past(write_word[pair])))
          else $error("write of pair %0d did not reach its bank", pair);
      end

      // a word is never read and written in one cycle
      if (!rst) begin
        assert (!read_leave[pair]
                || !((pair_write_valid[0] && read_word[pair] == pair_write_word[0])
                     || (pair_write_valid[1] && read_word[pair] == pair_write_word[1])))
          else $error("word %0d read and written in one cycle", read_word[pair]);
      end
    end

    // the lane read register holds the data of the bank that was read
    for (genvar bank = 0; bank < DATA_BANKS; bank++) begin : g_data
      always_ff @(posedge clk) begin
        if (!rst) begin
          assert (!lane_read_valid[pair]
                  || {$past(kernel_set, 3), bank_of(lane_read_token[pair].word)} != 4'(bank)
                  || lane_read_word[pair] == $past(bank_read_data[bank]))
            else $error("lane read register of pair %0d holds the wrong word of bank %0d", pair, bank);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    // the sequencer never lets the two pairs' reads meet on a bank
    if (!rst) begin
      assert (!reads_meet)
        else $error("both pairs read bank %0d in one cycle", read_bank[0]);
    end
  end

  // no bank takes two requests in one cycle
  for (genvar bank = 0; bank < DATA_BANKS; bank++) begin : g_single
    localparam logic SET = (bank >= SET_BANKS);
    localparam logic [2:0] LOCAL = 3'(bank);
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert ($countones({(SET == kernel_set) & read_leave[0] & (read_bank[0] == LOCAL),
                                   (SET == kernel_set) & read_leave[1] & (read_bank[1] == LOCAL),
                                   (SET == kernel_set) & pair_write_valid[0] & (write_bank[0] == LOCAL),
                                   (SET == kernel_set) & pair_write_valid[1] & (write_bank[1] == LOCAL),
                                   (SET != kernel_set) & fill_valid & (fill_bank == LOCAL),
                                   (SET != kernel_set) & drain_leave & (drain_bank == LOCAL)}) <= 1)
          else $error("bank %0d has two requests in one cycle", bank);
      end
    end
  end

endmodule
