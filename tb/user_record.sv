// One user of the testbench

`timescale 1ns/1ps

class user_record;

  // beat plans
  localparam int NORMAL = 0;
  localparam int EARLY = 1;
  localparam int LATE_TLAST = 2;
  localparam int LATE_TAG = 3;
  localparam int MISMATCH = 4;

  // descriptor push states
  localparam int PUSH_NONE = 0;
  localparam int PUSH_FLIGHT = 1;
  localparam int PUSH_OKAY = 2;
  localparam int PUSH_REFUSED = 3;

  int id;
  string name;
  int tag;
  int length;
  int a;
  int b;
  int c;
  bit last;
  int vector;
  int plan;
  int count;
  bit early_data = 1'b0;
  int push_state = PUSH_NONE;
  bit started = 1'b0;
  bit input_done = 1'b0;
  bit early_output = 1'b0;
  longint tlast_cycle = 0;
  longint first_offer_cycle = 0;
  longint first_output_cycle = 0;
  int beats_taken = 0;
  int wrong = 0;

  // A plan's count is the beats sent for EARLY, the beats past N for the LATE
  // plans and the period of the beats with another tag for MISMATCH.
  function new(int id, int length, string name, int tag, bit last, int plan, int count);
    int rest;
    this.id = id;
    this.length = length;
    this.name = name;
    this.tag = tag;
    this.last = last;
    this.plan = plan;
    this.count = count;

    // N = 12 x 2^a x 3^b x 5^c, at most 3,240
    a = 0;
    b = 0;
    c = 0;
    rest = length / 12;
    while (rest > 0 && rest % 2 == 0) begin rest = rest / 2; a++; end
    while (rest > 0 && rest % 3 == 0) begin rest = rest / 3; b++; end
    while (rest > 0 && rest % 5 == 0) begin rest = rest / 5; c++; end
    if (length % 12 != 0 || rest != 1 || length > 3240) bench_log::abort($sformatf("length %0d is not supported", length));

    vector = case_files::load(length, name);
    if (vector < 0) bench_log::abort(case_files::problem);
  endfunction

  static function logic [31:0] fields(int tag, int a, int b, int c, bit last);
    logic [31:0] word;
    word = '0;
    word[3:0] = tag[3:0];
    word[7:4] = a[3:0];
    word[10:8] = b[2:0];
    word[13:12] = c[1:0];
    word[16] = last;
    return word;
  endfunction

  function logic [31:0] descriptor();
    return fields(tag, a, b, c, last);
  endfunction

  function string label();
    return $sformatf("user %0d (N=%0d %s, tag %0d)", id, length, name, tag);
  endfunction

  function int beats();
    case (plan)
      EARLY: return count;
      LATE_TLAST, LATE_TAG: return length + count;
      default: return length;
    endcase
  endfunction

  function bit late();
    return plan == LATE_TLAST || plan == LATE_TAG;
  endfunction

  function bit mismatched(int index);
    return plan == MISMATCH && index % count == count - 1;
  endfunction

  // beats past N carry data that no output may show
  function logic [31:0] beat_data(int index);
    if (index < length) return case_files::input_sample(vector, index);
    return 32'h6A09_E667 ^ (32'(index) * 32'h0101_0101);
  endfunction

  function logic [3:0] beat_tag(int index);
    if (mismatched(index)) return tag[3:0] + 4'd7;
    return tag[3:0];
  endfunction

  function logic beat_last(int index);
    case (plan)
      EARLY: return index == count - 1;
      LATE_TLAST: return index == length + count - 1;
      LATE_TAG: return 1'b0;
      default: return index == length - 1;
    endcase
  endfunction

  // the beat after which the user holds its N samples
  function bit completes(int index);
    if (plan == EARLY) return index == count - 1;
    return index == length - 1;
  endfunction

  function logic [31:0] expected_data(int index);
    return case_files::output_sample(vector, index);
  endfunction

  function logic [8:0] expected_user();
    return {tag[3:0], 5'(case_files::exponent[vector])};
  endfunction

endclass
