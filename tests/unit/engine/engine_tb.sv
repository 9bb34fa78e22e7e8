// Kernel engine unit bench

module engine_tb;
  import ester_dft_pkg::*;

  typedef struct {
    int  word;
    int  butterfly;
    int  t;
    int  exponent;
    int  table_code;
    int  radix_code;
    bit  first;
    bit  last;
    bit  first_pass;
    bit  pass_end;
  } element_t;

  logic clk = 1'b0;
  logic rst = 1'b1;

  // kernel table
  logic              kernel_start;
  logic [4:0]        kernel_user_count;
  logic [3:0]        kernel_read_index;
  user_entry_t       kernel_read_entry;
  logic              kernel_exponent_write;
  logic [3:0]        kernel_exponent_index;
  logic [4:0]        kernel_exponent;
  logic              kernel_done;
  logic              kernel_set;
  user_entry_t       entries [USERS];

  // engine signals
  logic [PAIRS-1:0]                  read_valid;
  logic [PAIRS-1:0][WORD_BITS-1:0]   read_word;
  kernel_token_t [PAIRS-1:0]         read_token;
  logic                              read_stall;
  logic [PAIRS-1:0]                  twiddle_valid;
  logic [PAIRS-1:0][1:0]             twiddle_table;
  logic [PAIRS-1:0][9:0]             twiddle_exponent;
  logic [PAIRS-1:0]                  lane_read_valid;
  logic [PAIRS-1:0][63:0]            lane_read_word;
  kernel_token_t [PAIRS-1:0]         lane_read_token;
  logic [PAIRS-1:0]                  write_valid;
  logic [PAIRS-1:0][63:0]            write_word;
  kernel_token_t [PAIRS-1:0]         write_token;
  logic [PAIRS-1:0]                  pair_active;
  logic                              twiddle_active;

  // idle set traffic
  logic                              fill_valid;
  logic [WORD_BITS-1:0]              fill_word;
  logic [63:0]                       fill_data;
  logic                              drain_valid;
  logic [WORD_BITS-1:0]              drain_word;
  logic [3:0]                        drain_tag;
  logic                              drain_stall;
  logic                              drain_read_valid;
  logic [63:0]                       drain_read_data;
  logic [3:0]                        drain_read_tag;

  logic [DATA_BANKS-1:0]             bank_enable;
  logic [DATA_BANKS-1:0]             bank_write;
  logic [DATA_BANKS-1:0][ROW_BITS-1:0] bank_row;
  logic [DATA_BANKS-1:0][63:0]       bank_write_data;
  logic [DATA_BANKS-1:0][63:0]       bank_read_data;

  // scoreboard
  int          errors = 0;
  longint      cycle = 0;
  int          pass_count [USERS];
  int          pass_index [USERS];
  int          reads_done [USERS];
  int          writes_done [USERS];
  int          expected_scale [USERS];
  int          exponent_sum [USERS];
  bit          exponent_seen [USERS];
  int          exponent_written [USERS];
  logic [14:0] write_headroom [USERS];
  bit          read_map [USERS][int];
  bit          write_map [USERS][int];
  element_t    expected [USERS][int];
  int          pair_butterfly [PAIRS];
  int          pair_next_t [PAIRS];
  int          pair_end_seen [USERS][PAIRS];
  int          pair_reads [USERS][PAIRS];
  longint      stall_cycles = 0;
  longint      single_cycles = 0;
  longint      idle_shadow [int];
  int          drain_expect_tag [$];
  longint      drain_expect_data [$];
  bit          traffic_on = 1'b0;
  bit          verbose = 1'b0;
  longint      drain_reads = 0;
  longint      drain_stalls = 0;

  always #1 clk = ~clk;

  assign kernel_read_entry = entries[kernel_read_index];

  kernel_sequencer sequencer (
    .clk                   (clk),
    .rst                   (rst),
    .kernel_start          (kernel_start),
    .kernel_user_count     (kernel_user_count),
    .kernel_read_index     (kernel_read_index),
    .kernel_read_entry     (kernel_read_entry),
    .kernel_exponent_write (kernel_exponent_write),
    .kernel_exponent_index (kernel_exponent_index),
    .kernel_exponent       (kernel_exponent),
    .kernel_done           (kernel_done),
    .read_valid            (read_valid),
    .read_word             (read_word),
    .read_token            (read_token),
    .read_stall            (read_stall),
    .twiddle_valid         (twiddle_valid),
    .twiddle_table         (twiddle_table),
    .twiddle_exponent      (twiddle_exponent),
    .write_valid           (write_valid),
    .write_word            (write_word),
    .write_token           (write_token),
    .pair_active           (pair_active),
    .twiddle_active        (twiddle_active)
  );

  crossbar crossbar (
    .clk              (clk),
    .rst              (rst),
    .kernel_set       (kernel_set),
    .read_valid       (read_valid),
    .read_word        (read_word),
    .read_token       (read_token),
    .read_stall       (read_stall),
    .lane_read_valid  (lane_read_valid),
    .lane_read_word   (lane_read_word),
    .lane_read_token  (lane_read_token),
    .write_valid      (write_valid),
    .write_word       (write_word),
    .write_token      (write_token),
    .fill_valid       (fill_valid),
    .fill_word        (fill_word),
    .fill_data        (fill_data),
    .drain_valid      (drain_valid),
    .drain_word       (drain_word),
    .drain_tag        (drain_tag),
    .drain_stall      (drain_stall),
    .drain_read_valid (drain_read_valid),
    .drain_read_data  (drain_read_data),
    .drain_read_tag   (drain_read_tag),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_row         (bank_row),
    .bank_write_data  (bank_write_data),
    .bank_read_data   (bank_read_data)
  );

  for (genvar bank = 0; bank < DATA_BANKS; bank++) begin : g_bank
    engine_bank_model model (
      .clk        (clk),
      .rst        (rst),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .row        (bank_row[bank]),
      .write_data (bank_write_data[bank]),
      .read_data  (bank_read_data[bank])
    );
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_lane
    engine_lane_model lane (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (lane_read_valid[pair]),
      .in_word   (lane_read_word[pair]),
      .in_token  (lane_read_token[pair]),
      .out_valid (write_valid[pair]),
      .out_word  (write_word[pair]),
      .out_token (write_token[pair])
    );
  end

  // word contents: low sample I = {pass, W}, Q = user; high sample a hash
  // whose amplitude changes with the pass, so that the pass scale moves
  function automatic logic [31:0] high_sample(input int user, input int pass, input int word);
    logic [31:0] hash;
    logic [15:0] mask;
    hash = 32'(user * 40503 + pass * 9377 + word * 2654435761);
    hash = hash ^ (hash >> 13);
    hash = hash * 32'd2246822519;
    hash = hash ^ (hash >> 16);
    mask = 16'hFFFF >> ((user * 3 + pass * 5) % 7);
    return {hash[31:16] & mask, hash[15:0] & mask};
  endfunction

  function automatic logic [63:0] content(input int user, input int pass, input int word);
    return {high_sample(user, pass, word), 12'd0, 4'(user), 1'b0, 4'(pass), 11'(word)};
  endfunction

  function automatic logic [63:0] advanced_word(input logic [63:0] word);
    int user;
    int pass;
    user = int'(word[19:16]);
    pass = int'(word[14:11]);
    return content(user, pass + 1, int'(word[10:0]));
  endfunction

  function automatic logic [14:0] magnitude(input logic [15:0] value);
    return value[15] ? ~value[14:0] : value[14:0];
  endfunction

  function automatic int scale_of(input logic [14:0] headroom, input int limit);
    int zeros;
    zeros = 15;
    for (int bit_index = 14; bit_index >= 0; bit_index--) begin
      if (headroom[bit_index]) begin
        zeros = 14 - bit_index;
        break;
      end
    end
    return (limit > zeros) ? limit - zeros : 0;
  endfunction

  function automatic int power(input int base, input int exponent);
    int value;
    value = 1;
    for (int index = 0; index < exponent; index++) begin
      value = value * base;
    end
    return value;
  endfunction

  function automatic int length_of(input int a, input int b, input int c);
    return 12 * power(2, a) * power(3, b) * power(5, c);
  endfunction

  function automatic int passes_of(input int a, input int b, input int c);
    return 1 + (a + 2) / 2 + b + 1 + c;
  endfunction

  // dimension, stage and radix of pass k
  function automatic void pass_shape(input int a, input int b, input int c, input int k,
                                     output int dimension, output int stage, output int radix);
    int n1_stages;
    n1_stages = (a + 2) / 2;
    if (k == 0) begin
      dimension = 0;
      stage = 0;
      radix = 2;
    end else if (k <= n1_stages) begin
      dimension = 1;
      stage = k - 1;
      radix = (stage < (a + 1) / 2) ? 4 : 2;
    end else if (k <= n1_stages + b + 1) begin
      dimension = 2;
      stage = k - 1 - n1_stages;
      radix = 3;
    end else begin
      dimension = 3;
      stage = k - 2 - n1_stages - b;
      radix = 5;
    end
  endfunction

  function automatic int modular_inverse(input int value, input int modulus);
    for (int candidate = 1; candidate < modulus; candidate++) begin
      if ((value * candidate) % modulus == 1) begin
        return candidate;
      end
    end
    return (modulus == 1) ? 0 : -1;
  endfunction

  // expected reads of one pass, in issue order for each pair
  task automatic expect_pass(input int user);
    int a;
    int b;
    int c;
    int length;
    int half;
    int quarter;
    int base_half;
    int dimension;
    int stage;
    int radix;
    int sizes [4];
    int weights [4];
    int span;
    int groups;
    int modulus;
    int twiddle_scale;
    int inner;
    int outer;
    int butterfly;
    int table_code;
    int radix_code;
    element_t elements [$][$];

    a = int'(entries[user].a);
    b = int'(entries[user].b);
    c = int'(entries[user].c);
    length = length_of(a, b, c);
    half = length / 2;
    quarter = length / 4;
    base_half = int'(entries[user].base) / 2;
    pass_shape(a, b, c, pass_index[user], dimension, stage, radix);
    sizes[1] = power(2, a + 1);
    sizes[2] = power(3, b + 1);
    sizes[3] = power(5, c);
    weights[1] = (length / (2 * sizes[1])) % half;
    weights[2] = (length / sizes[2]) % half;
    weights[3] = (length / sizes[3]) % half;
    radix_code = (radix == 2) ? 0 : (radix == 3) ? 1 : (radix == 4) ? 2 : 3;

    if (dimension == 0) begin
      int p2;
      int inverse;
      p2 = 2 * sizes[1];
      inverse = modular_inverse(weights[1] % p2, p2);
      for (int m = 0; m < quarter; m++) begin
        element_t row [$];
        for (int t = 0; t < 2; t++) begin
          element_t element;
          element.word = (base_half + m + t * quarter) % 2048;
          element.exponent = (((2 * m + t) * inverse) % p2) * (1024 / p2);
          element.table_code = 0;
          element.radix_code = 0;
          element.first_pass = 1'b1;
          row.push_back(element);
        end
        elements.push_back(row);
      end
    end else begin
      int product;
      product = 1;
      for (int index = 0; index <= stage; index++) begin
        if (dimension == 1) begin
          product = product * (((index < (a + 1) / 2)) ? 4 : 2);
        end else begin
          product = product * radix;
        end
      end
      span = sizes[dimension] / product;
      groups = sizes[dimension] / (span * radix);
      modulus = (dimension == 1) ? 1024 : (dimension == 2) ? 729 : 125;
      table_code = dimension - 1;
      twiddle_scale = modulus / (span * radix);
      inner = (dimension == 1) ? 2 : 1;
      outer = 6 - dimension - inner;
      for (int j = 0; j < span; j++) begin
        for (int g = 0; g < groups; g++) begin
          for (int o = 0; o < sizes[outer]; o++) begin
            for (int i = 0; i < sizes[inner]; i++) begin
              element_t row [$];
              for (int t = 0; t < radix; t++) begin
                element_t element;
                int index;
                int address;
                index = g * span * radix + j + t * span;
                address = (weights[dimension] * index + weights[outer] * o + weights[inner] * i) % half;
                element.word = (base_half + (address >> 1) + (address & 1) * quarter) % 2048;
                element.exponent = (j * t * twiddle_scale) % modulus;
                element.table_code = table_code;
                element.radix_code = radix_code;
                element.first_pass = 1'b0;
                row.push_back(element);
              end
              elements.push_back(row);
            end
          end
        end
      end
    end

    expected[user].delete();
    for (butterfly = 0; butterfly < elements.size(); butterfly++) begin
      for (int t = 0; t < elements[butterfly].size(); t++) begin
        element_t element;
        element = elements[butterfly][t];
        element.butterfly = butterfly;
        element.t = t;
        element.first = t == 0;
        element.last = t == elements[butterfly].size() - 1;
        expected[user][element.word] = element;
      end
    end
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // set word to bank model location
  function automatic int bank_index(input int set, input int word);
    return set * SET_BANKS + int'(bank_of(11'(word)));
  endfunction

  // check every read leaving the address register
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (read_stall && (|read_valid)) begin
        stall_cycles <= stall_cycles + 1;
      end
      if (!read_stall && (read_valid == 2'b01 || read_valid == 2'b10)) begin
        single_cycles <= single_cycles + 1;
      end
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (read_valid[pair] && !read_stall) begin
          automatic int user = int'(read_token[pair].user);
          automatic element_t element;
          if (reads_done[user] == 0) begin
            // a new pass starts: the previous one must have been written completely
            if (pass_index[user] >= pass_count[user]) begin
              fail($sformatf("user %0d reads beyond its passes", user));
            end
            if (pass_index[user] > 0) begin
              automatic int half = length_of(int'(entries[user].a), int'(entries[user].b), int'(entries[user].c)) / 2;
              if (writes_done[user] != half) begin
                fail($sformatf("user %0d pass %0d starts with %0d of %0d words of the previous pass written",
                               user, pass_index[user], writes_done[user], half));
              end
            end
            begin
              automatic int dimension;
              automatic int stage;
              automatic int radix;
              automatic logic [14:0] headroom;
              pass_shape(int'(entries[user].a), int'(entries[user].b), int'(entries[user].c),
                         pass_index[user], dimension, stage, radix);
              headroom = (pass_index[user] == 0) ? entries[user].headroom : write_headroom[user];
              expected_scale[user] = scale_of(headroom, (radix == 2) ? 2 : 3);
              exponent_sum[user] += expected_scale[user];
            end
            if (verbose) begin
              $display("  user %0d pass %0d starts at cycle %0d, stalls so far %0d", user, pass_index[user],
                       cycle, stall_cycles);
            end
            writes_done[user] = 0;
            write_headroom[user] = '0;
            read_map[user].delete();
            write_map[user].delete();
            pair_end_seen[user] = '{0, 0};
            pair_reads[user] = '{0, 0};
            expect_pass(user);
          end
          if (!expected[user].exists(int'(read_word[pair]))) begin
            fail($sformatf("pair %0d user %0d pass %0d reads word %0d outside the user", pair, user,
                           pass_index[user], read_word[pair]));
          end else begin
            element = expected[user][int'(read_word[pair])];
            if (read_token[pair].word != read_word[pair]) begin
              fail($sformatf("pair %0d token word %0d for read word %0d", pair, read_token[pair].word, read_word[pair]));
            end
            // elements of one butterfly follow each other on a pair
            if (element.t != pair_next_t[pair] || (element.t != 0 && element.butterfly != pair_butterfly[pair])) begin
              fail($sformatf("pair %0d user %0d pass %0d word %0d: element %0d of butterfly %0d out of turn",
                             pair, user, pass_index[user], element.word, element.t, element.butterfly));
            end
            pair_butterfly[pair] = element.butterfly;
            pair_next_t[pair] = element.last ? 0 : element.t + 1;
            if (pair_end_seen[user][pair] != 0) begin
              fail($sformatf("pair %0d user %0d reads after its pass end", pair, user));
            end
            if (read_token[pair].pass_end) begin
              pair_end_seen[user][pair] = 1;
            end
            pair_reads[user][pair]++;
            if (read_token[pair].first != element.first || read_token[pair].last != element.last
                || int'(read_token[pair].radix) != element.radix_code
                || read_token[pair].first_pass != element.first_pass
                || (read_token[pair].pass_end && !element.last)) begin
              fail($sformatf("pair %0d user %0d pass %0d word %0d: token %p", pair, user,
                             pass_index[user], element.word, read_token[pair]));
            end
            if (int'(read_token[pair].scale) != expected_scale[user]) begin
              fail($sformatf("user %0d pass %0d: scale %0d, expected %0d", user, pass_index[user],
                             read_token[pair].scale, expected_scale[user]));
            end
            if (!twiddle_valid[pair] || int'(twiddle_table[pair]) != element.table_code
                || int'(twiddle_exponent[pair]) != element.exponent) begin
              fail($sformatf("pair %0d user %0d pass %0d word %0d: twiddle %0d/%0d, expected %0d/%0d",
                             pair, user, pass_index[user], element.word, twiddle_table[pair],
                             twiddle_exponent[pair], element.table_code, element.exponent));
            end
            if (read_map[user].exists(element.word)) begin
              fail($sformatf("user %0d word %0d read twice in pass %0d", user, element.word, pass_index[user]));
            end
            read_map[user][element.word] = 1'b1;
            reads_done[user]++;
          end
        end
      end

      // twiddle requests follow the reads, and W_729 requests come in pairs
      if (twiddle_valid != (read_valid & {PAIRS{~read_stall}})) begin
        if (!(twiddle_table[0] == TABLE_729 && twiddle_valid == 2'b11 && |(read_valid & {PAIRS{~read_stall}})
              && twiddle_exponent[0] == twiddle_exponent[1])) begin
          fail($sformatf("twiddle requests %b for reads %b", twiddle_valid, read_valid & {PAIRS{~read_stall}}));
        end
      end

      // writes go back in place, once per pass
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (write_valid[pair]) begin
          automatic int user = int'(write_token[pair].user);
          automatic int word = int'(write_token[pair].word);
          automatic int half = length_of(int'(entries[user].a), int'(entries[user].b), int'(entries[user].c)) / 2;
          if (!read_map[user].exists(word) || write_map[user].exists(word)) begin
            fail($sformatf("user %0d word %0d written out of turn in pass %0d", user, word, pass_index[user]));
          end
          write_map[user][word] = 1'b1;
          writes_done[user]++;
          write_headroom[user] |= magnitude(write_word[pair][15:0]) | magnitude(write_word[pair][31:16])
                               | magnitude(write_word[pair][47:32]) | magnitude(write_word[pair][63:48]);
          if (writes_done[user] == half) begin
            if (reads_done[user] != half) begin
              fail($sformatf("user %0d pass %0d read %0d words", user, pass_index[user], reads_done[user]));
            end
            for (int other = 0; other < PAIRS; other++) begin
              if ((pair_reads[user][other] != 0) != (pair_end_seen[user][other] != 0)) begin
                fail($sformatf("user %0d pass %0d: pass end of pair %0d missing", user, pass_index[user], other));
              end
            end
            reads_done[user] = 0;
            pass_index[user]++;
          end
        end
      end

      // words arrive with the contents of the previous pass
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (lane_read_valid[pair]) begin
          automatic int user = int'(lane_read_token[pair].user);
          automatic int word = int'(lane_read_token[pair].word);
          if (lane_read_word[pair] !== content(user, pass_index[user], word)) begin
            fail($sformatf("user %0d word %0d holds %h, expected pass %0d", user, word,
                           lane_read_word[pair], pass_index[user]));
          end
        end
      end

      // block exponents
      if (kernel_exponent_write) begin
        automatic int user = int'(kernel_exponent_index);
        if (exponent_seen[user]) begin
          fail($sformatf("exponent of user %0d written twice", user));
        end
        exponent_seen[user] = 1'b1;
        exponent_written[user] = int'(kernel_exponent);
      end

      if (pair_active != 2'b11 && (|lane_read_valid || |write_valid)) begin
        fail("lane pairs clocked off while busy");
      end
    end
  end

  // fill writes and drain reads on the idle set
  always_ff @(posedge clk) begin
    if (rst || !traffic_on) begin
      fill_valid <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      fill_valid <= ($urandom_range(3) != 0);
      fill_word <= 11'($urandom_range(1023));
      fill_data <= {$urandom, $urandom};
      if (!drain_valid || !drain_stall) begin
        drain_valid <= ($urandom_range(3) != 0);
        drain_word <= 11'(1024 + $urandom_range(1023));
        drain_tag <= 4'($urandom_range(15));
      end
      if (drain_valid && drain_stall) begin
        drain_stalls <= drain_stalls + 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (fill_valid) begin
        idle_shadow[int'(fill_word)] = longint'(fill_data);
      end
      if (drain_valid && !drain_stall) begin
        drain_expect_tag.push_back(int'(drain_tag));
        drain_expect_data.push_back(idle_shadow[int'(drain_word)]);
      end
    end
    if (!rst && drain_read_valid) begin
      if (drain_expect_tag.size() == 0) begin
        fail("drain read with no request");
      end else begin
        automatic int tag = drain_expect_tag.pop_front();
        automatic longint data = drain_expect_data.pop_front();
        drain_reads <= drain_reads + 1;
        if (int'(drain_read_tag) != tag || longint'(drain_read_data) != data) begin
          fail($sformatf("drain read %h tag %0d, expected %h tag %0d", drain_read_data, drain_read_tag, data, tag));
        end
      end
    end
  end

  // put a word into the model bank that holds it
  task automatic poke(input int set, input int word, input logic [63:0] value);
    case (bank_index(set, word))
      0:  g_bank[0].model.memory[row_of(11'(word))] = value;
      1:  g_bank[1].model.memory[row_of(11'(word))] = value;
      2:  g_bank[2].model.memory[row_of(11'(word))] = value;
      3:  g_bank[3].model.memory[row_of(11'(word))] = value;
      4:  g_bank[4].model.memory[row_of(11'(word))] = value;
      5:  g_bank[5].model.memory[row_of(11'(word))] = value;
      6:  g_bank[6].model.memory[row_of(11'(word))] = value;
      7:  g_bank[7].model.memory[row_of(11'(word))] = value;
      8:  g_bank[8].model.memory[row_of(11'(word))] = value;
      9:  g_bank[9].model.memory[row_of(11'(word))] = value;
      10: g_bank[10].model.memory[row_of(11'(word))] = value;
      11: g_bank[11].model.memory[row_of(11'(word))] = value;
      12: g_bank[12].model.memory[row_of(11'(word))] = value;
      13: g_bank[13].model.memory[row_of(11'(word))] = value;
      14: g_bank[14].model.memory[row_of(11'(word))] = value;
      default: g_bank[15].model.memory[row_of(11'(word))] = value;
    endcase
  endtask

  function automatic logic [63:0] peek(input int set, input int word);
    case (bank_index(set, word))
      0:  return g_bank[0].model.memory[row_of(11'(word))];
      1:  return g_bank[1].model.memory[row_of(11'(word))];
      2:  return g_bank[2].model.memory[row_of(11'(word))];
      3:  return g_bank[3].model.memory[row_of(11'(word))];
      4:  return g_bank[4].model.memory[row_of(11'(word))];
      5:  return g_bank[5].model.memory[row_of(11'(word))];
      6:  return g_bank[6].model.memory[row_of(11'(word))];
      7:  return g_bank[7].model.memory[row_of(11'(word))];
      8:  return g_bank[8].model.memory[row_of(11'(word))];
      9:  return g_bank[9].model.memory[row_of(11'(word))];
      10: return g_bank[10].model.memory[row_of(11'(word))];
      11: return g_bank[11].model.memory[row_of(11'(word))];
      12: return g_bank[12].model.memory[row_of(11'(word))];
      13: return g_bank[13].model.memory[row_of(11'(word))];
      14: return g_bank[14].model.memory[row_of(11'(word))];
      default: return g_bank[15].model.memory[row_of(11'(word))];
    endcase
  endfunction

  // run one kernel table: users given as (a, b, c), packed from a base
  task automatic run_set(input string name, input int shapes [$][3], input int first_base,
                         output longint cycles);
    int base;
    longint start_cycle;
    longint start_stalls;
    longint start_single;
    base = first_base;
    for (int user = 0; user < USERS; user++) begin
      entries[user] = '0;
      pass_count[user] = 0;
      pass_index[user] = 0;
      reads_done[user] = 0;
      writes_done[user] = 0;
      exponent_sum[user] = 0;
      exponent_seen[user] = 1'b0;
      expected[user].delete();
    end
    for (int user = 0; user < shapes.size(); user++) begin
      int length;
      logic [14:0] headroom;
      length = length_of(shapes[user][0], shapes[user][1], shapes[user][2]);
      headroom = 15'h7FFF >> $urandom_range(6);
      entries[user].tag = 4'(user + 3);
      entries[user].a = 4'(shapes[user][0]);
      entries[user].b = 3'(shapes[user][1]);
      entries[user].c = 2'(shapes[user][2]);
      entries[user].length = 12'(length);
      entries[user].base = 12'(base);
      entries[user].headroom = headroom;
      entries[user].exponent = 5'($urandom);
      pass_count[user] = passes_of(shapes[user][0], shapes[user][1], shapes[user][2]);
      for (int word = 0; word < length / 2; word++) begin
        poke(int'(kernel_set), (base / 2 + word) % 2048, content(user, 0, (base / 2 + word) % 2048));
      end
      base = (base + length) % 4096;
    end

    @(posedge clk);
    kernel_user_count <= 5'(shapes.size());
    kernel_start <= 1'b1;
    start_cycle = cycle;
    start_stalls = stall_cycles;
    start_single = single_cycles;
    @(posedge clk);
    kernel_start <= 1'b0;
    @(posedge clk);
    if (kernel_done && shapes.size() != 0) begin
      fail("kernel_done high after the start");
    end
    while (!kernel_done) begin
      @(posedge clk);
      if (cycle - start_cycle > 200000) begin
        fail($sformatf("%s did not finish", name));
        break;
      end
    end
    cycles = cycle - start_cycle;

    // the last writes reach the banks two cycles after leaving the lanes
    repeat (3) @(posedge clk);

    // every word ends with the contents of the last pass
    for (int user = 0; user < shapes.size(); user++) begin
      int length;
      length = length_of(shapes[user][0], shapes[user][1], shapes[user][2]);
      if (pass_index[user] != pass_count[user]) begin
        fail($sformatf("%s: user %0d finished %0d of %0d passes", name, user, pass_index[user], pass_count[user]));
      end
      if (!exponent_seen[user]) begin
        fail($sformatf("%s: no exponent for user %0d", name, user));
      end else if (exponent_written[user] != exponent_sum[user]) begin
        fail($sformatf("%s: user %0d exponent %0d, expected %0d", name, user, exponent_written[user],
                       exponent_sum[user]));
      end
      for (int word = 0; word < length / 2; word++) begin
        int set_word;
        set_word = (int'(entries[user].base) / 2 + word) % 2048;
        if (peek(int'(kernel_set), set_word) !== content(user, pass_count[user], set_word)) begin
          fail($sformatf("%s: user %0d word %0d ends as %h", name, user, set_word, peek(int'(kernel_set), set_word)));
          break;
        end
      end
    end
    $display("%-28s base %4d users %2d  cycles %6d  stalls %5d  single-pair cycles %5d  errors %0d",
             name, first_base, shapes.size(), cycles, stall_cycles - start_stalls, single_cycles - start_single, errors);
  endtask

  // Fault injection, to see the bank-path assertions and the scoreboard fail.
  // Each fault acts once, while the first lone users run.
  initial begin
    string fault;
    if ($value$plusargs("fault=%s", fault)) begin
      $display("injecting fault %s", fault);
      wait (cycle >= 160);
      wait (read_valid[0] && !read_stall);
      @(negedge clk);
      case (fault)
        "read_latency": begin
          force crossbar.request_valid = '0;
          @(negedge clk);
          release crossbar.request_valid;
        end
        "write_bank": begin
          wait (crossbar.pair_write_valid[0]);
          @(negedge clk);
          force crossbar.pair_write_word[0] = crossbar.pair_write_word[0] ^ 11'd1;
          @(negedge clk);
          release crossbar.pair_write_word[0];
        end
        "stall": begin
          force crossbar.read_stall = 1'b0;
          repeat (400) @(negedge clk);
          release crossbar.read_stall;
        end
        default: begin
          force sequencer.slots.issue_step = 3'd0;
          repeat (3) @(negedge clk);
          release sequencer.slots.issue_step;
        end
      endcase
    end
  end

  initial begin
    int lone [$][3];
    int shapes [$][3];
    longint cycles;
    longint cycles_3240;

    verbose = $test$plusargs("verbose");
    pair_butterfly = '{0, 0};
    pair_next_t = '{0, 0};
    kernel_start = 1'b0;
    kernel_user_count = '0;
    kernel_set = 1'b0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);
    if (!kernel_done) begin
      fail("kernel_done low after reset");
    end

    // idle set contents for the drain
    for (int word = 0; word < 2048; word++) begin
      idle_shadow[word] = {$urandom, $urandom};
      poke(1, word, 64'(idle_shadow[word]));
    end
    traffic_on = 1'b1;

    // every supported length alone, for the cycle report
    if ($test$plusargs("sweep")) begin
      for (int a = 0; a <= 8; a++) begin
        for (int b = 0; b <= 5; b++) begin
          for (int c = 0; c <= 3; c++) begin
            if (length_of(a, b, c) <= 3240) begin
              shapes.delete();
              shapes.push_back('{a, b, c});
              run_set($sformatf("sweep %0d", length_of(a, b, c)), shapes, 2 * $urandom_range(2047), cycles);
            end
          end
        end
      end
    end

    // an empty table leaves the kernel done
    shapes.delete();
    run_set("empty table", shapes, 0, cycles);

    // lone users of several lengths
    lone = '{'{0, 0, 0}, '{1, 0, 0}, '{0, 1, 0}, '{0, 0, 1}, '{1, 0, 1}, '{1, 2, 1},
             '{0, 5, 0}, '{8, 0, 0}, '{0, 0, 3}, '{1, 3, 1}};
    foreach (lone[index]) begin
      shapes.delete();
      shapes.push_back(lone[index]);
      run_set($sformatf("lone %0d", length_of(lone[index][0], lone[index][1], lone[index][2])),
              shapes, 2 * $urandom_range(2047), cycles);
      if (index == lone.size() - 1) begin
        cycles_3240 = cycles;
      end
    end

    // several users packed in a set, wrapping past the end
    traffic_on = 1'b0;
    repeat (8) @(posedge clk);
    kernel_set = 1'b1;
    for (int word = 0; word < 2048; word++) begin
      idle_shadow[word] = {$urandom, $urandom};
      poke(0, word, 64'(idle_shadow[word]));
    end
    traffic_on = 1'b1;
    shapes = '{'{0, 0, 0}, '{1, 0, 0}, '{0, 1, 0}, '{0, 0, 1}, '{1, 0, 1}, '{1, 2, 1}, '{0, 0, 3}};
    run_set("mixed, wrapping", shapes, 3000, cycles);

    shapes.delete();
    repeat (16) shapes.push_back('{0, 1, 1});
    run_set("16 users of 180", shapes, 4000, cycles);

    shapes.delete();
    repeat (9) shapes.push_back('{1, 1, 1});
    run_set("9 users of 360", shapes, 100, cycles);

    shapes.delete();
    shapes.push_back('{0, 2, 2});
    repeat (8) shapes.push_back('{1, 1, 0});
    run_set("2700 and eight of 72", shapes, 2000, cycles);

    shapes.delete();
    repeat (10) shapes.push_back('{0, 3, 0});
    run_set("10 users of 324", shapes, 10, cycles);

    shapes = '{'{4, 2, 0}, '{6, 1, 0}};
    run_set("1728 and 2304", shapes, 500, cycles);

    repeat (20) @(posedge clk);
    $display("drain reads %0d, drain stalls %0d", drain_reads, drain_stalls);
    $display("FIGURE engine_cycles_3240 %0d", cycles_3240);
    if (errors == 0) begin
      $display("ENGINE PASS");
      $finish;
    end else begin
      $fatal(1, "ENGINE FAIL (%0d errors)", errors);
    end
  end

endmodule
