// Twiddle unit testbench

`timescale 1ns / 1ps

module twiddle_unit_tb;
  import ester_dft_pkg::*;

  localparam int LOOKUPS = 1024 + 729 + 125;
  localparam int DELAY = 3;

  logic                                    clk;
  logic                                    rst;
  logic [PAIRS-1:0]                        request_valid;
  logic [PAIRS-1:0][1:0]                   request_table;
  logic [PAIRS-1:0][9:0]                   request_exponent;
  twiddle_t [PAIRS-1:0]                    twiddle;
  logic                                    load_valid;
  logic                                    load_bank;
  logic [ROW_BITS-1:0]                     load_row;
  logic [63:0]                             load_data;
  logic [TWIDDLE_BANKS-1:0]                bank_enable;
  logic [TWIDDLE_BANKS-1:0]                bank_write;
  logic [TWIDDLE_BANKS-1:0][ROW_BITS-1:0]  bank_row;
  logic [TWIDDLE_BANKS-1:0][63:0]          bank_write_data;
  logic [TWIDDLE_BANKS-1:0][63:0]          bank_read_data;

  twiddle_unit dut (
    .clk              (clk),
    .rst              (rst),
    .request_valid    (request_valid),
    .request_table    (request_table),
    .request_exponent (request_exponent),
    .twiddle          (twiddle),
    .load_valid       (load_valid),
    .load_bank        (load_bank),
    .load_row         (load_row),
    .load_data        (load_data),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_row         (bank_row),
    .bank_write_data  (bank_write_data),
    .bank_read_data   (bank_read_data)
  );

  for (genvar bank = 0; bank < TWIDDLE_BANKS; bank++) begin : banks
    sram_bank u_bank (
      .clk        (clk),
      .rst        (rst),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .row        (bank_row[bank]),
      .write_data (bank_write_data[bank]),
      .read_data  (bank_read_data[bank])
    );
  end

  initial clk = 1'b0;
  always #0.452 clk = ~clk;

  // expected lookups by table and exponent
  logic [1:0]  lookup_table [LOOKUPS];
  int          lookup_exponent [LOOKUPS];
  logic        lookup_unity [LOOKUPS];
  logic [15:0] lookup_cosine [LOOKUPS];
  logic [15:0] lookup_sine [LOOKUPS];
  int          first_of [3];
  int          size_of [3];

  // requests in flight
  int pending_index [DELAY+1][PAIRS];
  int errors;
  int checked;
  real worst;

  // compare one pair's twiddle read register with its lookup
  task automatic check_pair(input int pair, input int index);
    real   angle;
    real   cosine_error;
    real   sine_error;
    if (twiddle[pair].unity !== lookup_unity[index] || twiddle[pair].cosine !== lookup_cosine[index]
        || twiddle[pair].sine !== lookup_sine[index]) begin
      $display("ERROR: pair %0d table %0d exponent %0d gives %0d (%0d, %0d), expected %0d (%0d, %0d)", pair,
               lookup_table[index], lookup_exponent[index], twiddle[pair].unity, twiddle[pair].cosine,
               twiddle[pair].sine, lookup_unity[index], $signed(lookup_cosine[index]),
               $signed(lookup_sine[index]));
      errors++;
    end
    angle = 2.0 * 3.14159265358979323846 * lookup_exponent[index] / size_of[lookup_table[index]];
    cosine_error = $signed(twiddle[pair].cosine) - 32768.0 * $cos(angle);
    sine_error = $signed(twiddle[pair].sine) - 32768.0 * $sin(angle);
    if (cosine_error < 0) cosine_error = -cosine_error;
    if (sine_error < 0) sine_error = -sine_error;
    if (cosine_error >= 2.0 || sine_error >= 2.0) begin
      $display("ERROR: pair %0d table %0d exponent %0d is %f, %f LSB from floating point", pair,
               lookup_table[index], lookup_exponent[index], cosine_error, sine_error);
      errors++;
    end
    if (cosine_error > worst) worst = cosine_error;
    if (sine_error > worst) worst = sine_error;
    checked++;
  endtask

  // advance one cycle and check the lookups issued three cycles ago
  task automatic step();
    @(posedge clk);
    @(negedge clk);
    for (int stage = DELAY; stage > 0; stage--) begin
      pending_index[stage] = pending_index[stage-1];
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (pending_index[DELAY][pair] >= 0) begin
        check_pair(pair, pending_index[DELAY][pair]);
      end
    end
  endtask

  // request the lookups of two indices, -1 for none
  task automatic request(input int index_0, input int index_1);
    int index [PAIRS];
    index[0] = index_0;
    index[1] = index_1;
    for (int pair = 0; pair < PAIRS; pair++) begin
      request_valid[pair] = index[pair] >= 0;
      request_table[pair] = index[pair] >= 0 ? lookup_table[index[pair]] : 2'd0;
      request_exponent[pair] = index[pair] >= 0 ? 10'(lookup_exponent[index[pair]]) : 10'd0;
      pending_index[0][pair] = index[pair];
    end
    step();
  endtask

  initial begin
    string       folder;
    int          file;
    int          fields;
    int          code;
    int          exponent;
    int          unity;
    logic [15:0] cosine;
    logic [15:0] sine;
    logic [63:0] word;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/lane/twiddle";
    end
    $display("twiddle unit: vectors from %s", folder);

    // read the expected lookups
    file = $fopen({folder, "/expected.txt"}, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s/expected.txt", folder);
      $fatal(1);
    end
    for (int index = 0; index < LOOKUPS; index++) begin
      fields = $fscanf(file, "%d %d %d %h %h\n", code, exponent, unity, cosine, sine);
      if (fields != 5) begin
        $display("FAIL: expected.txt line %0d unreadable", index + 1);
        $fatal(1);
      end
      lookup_table[index] = 2'(code);
      lookup_exponent[index] = exponent;
      lookup_unity[index] = unity[0];
      lookup_cosine[index] = cosine;
      lookup_sine[index] = sine;
    end
    $fclose(file);
    first_of = '{0, 1024, 1024 + 729};
    size_of = '{1024, 729, 125};

    errors = 0;
    checked = 0;
    worst = 0.0;
    for (int stage = 0; stage <= DELAY; stage++) begin
      pending_index[stage] = '{-1, -1};
    end
    rst = 1'b1;
    request_valid = '0;
    request_table = '0;
    request_exponent = '0;
    load_valid = 1'b0;
    load_bank = 1'b0;
    load_row = '0;
    load_data = '0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // load both banks
    file = $fopen({folder, "/banks.txt"}, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s/banks.txt", folder);
      $fatal(1);
    end
    for (int bank = 0; bank < TWIDDLE_BANKS; bank++) begin
      for (int row = 0; row < 189; row++) begin
        fields = $fscanf(file, "%h\n", word);
        if (fields != 1) begin
          $display("FAIL: banks.txt word %0d of bank %0d unreadable", row, bank);
          $fatal(1);
        end
        load_valid = 1'b1;
        load_bank = bank[0];
        load_row = ROW_BITS'(row);
        load_data = word;
        step();
      end
    end
    $fclose(file);
    load_valid = 1'b0;
    step();
    $display("twiddle unit: banks loaded");

    // A load that meets a request must trip the unit's assertion.
    if ($test$plusargs("load_conflict")) begin
      load_valid = 1'b1;
      request(5, 6);
      load_valid = 1'b0;
    end

    // Pair 1 on another bank's W_729 entry must trip the unit's assertion.
    if ($test$plusargs("bank_conflict")) begin
      request(first_of[1] + 3, first_of[0] + 3);
    end

    // W_1024 and W_125 on both pairs with different exponents, back to back
    for (int table_code = 0; table_code < 3; table_code += 2) begin
      for (int exponent_0 = 0; exponent_0 < size_of[table_code]; exponent_0++) begin
        request(first_of[table_code] + exponent_0,
                first_of[table_code] + (exponent_0 * 7 + 3) % size_of[table_code]);
      end
      $display("twiddle unit: table %0d done, %0d lookups checked", size_of[table_code], checked);
    end

    // W_729 shared by both pairs, with gaps
    for (int exponent_0 = 0; exponent_0 < 729; exponent_0++) begin
      request(first_of[1] + exponent_0, first_of[1] + exponent_0);
      if (exponent_0 % 17 == 0) begin
        request(-1, -1);
      end
    end
    $display("twiddle unit: table 729 done, %0d lookups checked", checked);

    // one pair alone, then tables mixed
    for (int index = 0; index < LOOKUPS; index += 5) begin
      if (lookup_table[index] == 2'd1) begin
        request(index, -1);
      end else begin
        request(-1, index);
        request(index, (index * 3) % 1024);
      end
    end
    repeat (DELAY + 1) request(-1, -1);

    $display("twiddle unit: %0d lookups checked, worst %f LSB from floating point, %0d errors", checked, worst,
             errors);
    if (errors == 0 && checked > 2 * LOOKUPS) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #1ms;
    $display("FAIL: watchdog");
    $fatal(1);
  end

endmodule
