// Lane pair testbench

`timescale 1ns / 1ps

module lane_pair_tb;
  import ester_dft_pkg::*;

  logic          clk;
  logic          rst;
  logic          in_valid;
  logic [63:0]   in_word;
  kernel_token_t in_token;
  twiddle_t      in_twiddle;
  logic          out_valid;
  logic [63:0]   out_word;
  kernel_token_t out_token;

  lane_pair dut (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (in_valid),
    .in_word    (in_word),
    .in_token   (in_token),
    .in_twiddle (in_twiddle),
    .out_valid  (out_valid),
    .out_word   (out_word),
    .out_token  (out_token)
  );

  initial clk = 1'b0;
  always #0.452 clk = ~clk;

  int   cycle;
  int   errors;
  int   checked;
  int   stimulus_file;
  int   expected_file;
  int   expected_cycle;
  int   expected_index;
  logic [63:0] expected_word;
  logic [22:0] expected_token;
  logic        expected_pending;
  string       folder;

  // read the next expected output
  task automatic next_expected();
    int fields;
    fields = $fscanf(expected_file, "%d %d %h %h\n", expected_cycle, expected_index, expected_word, expected_token);
    expected_pending = fields == 4;
    if (expected_pending) begin
      expected_cycle += LANE_LATENCY + expected_index;
    end
  endtask

  // compare the kernel output register with the expected output
  task automatic check_output();
    if (expected_pending && expected_cycle < cycle) begin
      $display("ERROR cycle %0d: output %0d due in cycle %0d is missing", cycle, expected_index, expected_cycle);
      errors++;
      next_expected();
    end
    if (out_valid) begin
      if (!expected_pending || expected_cycle != cycle) begin
        $display("ERROR cycle %0d: unexpected output, next one due in cycle %0d", cycle, expected_cycle);
        errors++;
      end else begin
        if (out_word !== expected_word || out_token !== kernel_token_t'(expected_token)) begin
          $display("ERROR cycle %0d: output %0d word %016h token %06h, expected %016h %06h", cycle,
                   expected_index, out_word, out_token, expected_word, expected_token);
          errors++;
        end
        checked++;
        next_expected();
      end
    end
  endtask

  initial begin
    int         fields;
    int         valid;
    logic [63:0] word;
    logic [22:0] token;
    logic [32:0] twiddle;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/lane/vectors";
    end
    stimulus_file = $fopen({folder, "/stimulus.txt"}, "r");
    expected_file = $fopen({folder, "/expected.txt"}, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $display("FAIL: cannot open the vectors in %s", folder);
      $fatal(1);
    end
    $display("lane pair: vectors from %s, LANE_LATENCY %0d", folder, LANE_LATENCY);

    errors = 0;
    checked = 0;
    rst = 1'b1;
    in_valid = 1'b0;
    in_word = '0;
    in_token = '0;
    in_twiddle = '0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    cycle = 0;
    next_expected();

    // apply one stimulus line per cycle and check the output register
    while (!$feof(stimulus_file)) begin
      fields = $fscanf(stimulus_file, "%d %h %h %h\n", valid, word, token, twiddle);
      if (fields != 4) begin
        break;
      end
      in_valid = valid[0];
      in_word = word;
      in_token = kernel_token_t'(token);
      in_twiddle = twiddle_t'(twiddle);
      @(posedge clk);
      cycle++;
      @(negedge clk);
      check_output();
      if (cycle % 5000 == 0) begin
        $display("lane pair: cycle %0d, %0d outputs checked, %0d errors", cycle, checked, errors);
      end
    end
    in_valid = 1'b0;
    repeat (LANE_LATENCY + 8) begin
      @(posedge clk);
      cycle++;
      @(negedge clk);
      check_output();
    end

    if (expected_pending) begin
      $display("ERROR: expected outputs left over, next due in cycle %0d", expected_cycle);
      errors++;
    end
    if (checked == 0) begin
      $display("ERROR: no output checked");
      errors++;
    end
    $display("lane pair: %0d outputs checked in %0d cycles, %0d errors", checked, cycle, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #10ms;
    $display("FAIL: watchdog");
    $fatal(1);
  end

endmodule
