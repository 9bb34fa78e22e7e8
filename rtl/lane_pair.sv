// Lane pair

module lane_pair
  import ester_dft_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  // lane read register and twiddle read register
  input  logic          in_valid,
  input  logic [63:0]   in_word,
  input  kernel_token_t in_token,
  input  twiddle_t      in_twiddle,

  // kernel output register
  output logic          out_valid,
  output logic [63:0]   out_word,
  output kernel_token_t out_token,

  // kernel input register holds an element
  output logic          input_valid
);

  // kernel input register
  logic [63:0]   input_word;
  kernel_token_t input_token;
  twiddle_t      input_twiddle;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      input_word <= in_word;
      input_token <= in_token;
      input_twiddle <= in_twiddle;
    end
  end

  // count the elements of each butterfly
  logic [2:0] element_count;
  logic [2:0] element;

  assign element = input_token.first ? 3'd0 : element_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      element_count <= '0;
    end else if (input_valid) begin
      element_count <= input_token.last ? 3'd0 : element + 3'd1;
    end
  end

  // Collect the elements of a butterfly. Element t of the next butterfly
  // overwrites slot t no earlier than the cycle after slot t is read out.
  logic [63:0]   slot_word [4];
  twiddle_t      slot_twiddle [5];
  kernel_token_t slot_token [5];

  always_ff @(posedge clk) begin
    if (input_valid) begin
      if (element < 3'd4) begin
        slot_word[element[1:0]] <= input_word;
      end
      if (element <= 3'd4) begin
        slot_twiddle[element] <= input_twiddle;
        slot_token[element] <= input_token;
      end
    end
  end

  // hold the butterfly control from the last element
  logic       compute;
  logic [1:0] butterfly_radix;
  logic       butterfly_first_pass;
  logic [2:0] last_element;

  assign compute = input_valid && input_token.last;

  always_ff @(posedge clk) begin
    if (in_valid && in_token.last) begin
      butterfly_radix <= in_token.radix;
      butterfly_first_pass <= in_token.first_pass;
    end
  end

  assign last_element = {1'b0, butterfly_radix} + 3'd1;

  // pre-add the real parts, then the imaginary parts
  logic        imaginary;
  logic [31:0] last_imaginary;

  always_ff @(posedge clk) begin
    if (rst) begin
      imaginary <= 1'b0;
    end else begin
      imaginary <= compute;
    end
  end

  always_ff @(posedge clk) begin
    if (compute) begin
      last_imaginary <= {input_word[63:48], input_word[31:16]};
    end
  end

  // select one part of each butterfly input
  logic [1:0][4:0][15:0] part_sample;
  logic [1:0][15:0]      last_part;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      last_part[lane] = imaginary ? last_imaginary[16*lane +: 16] : input_word[32*lane +: 16];
      for (int n = 0; n < 5; n++) begin
        if (n == 4 || n == last_element) begin
          part_sample[lane][n] = last_part[lane];
        end else begin
          part_sample[lane][n] = slot_word[n[1:0]][32*lane + 16*imaginary +: 16];
        end
      end
    end

    // The first pass gives both lanes the four samples of words A and B.
    if (butterfly_first_pass) begin
      for (int lane = 0; lane < 2; lane++) begin
        part_sample[lane][0] = slot_word[0][16*imaginary +: 16];
        part_sample[lane][1] = slot_word[0][32 + 16*imaginary +: 16];
        part_sample[lane][2] = last_part[0];
        part_sample[lane][3] = last_part[1];
      end
    end
  end

  // multiply by the Winograd constants in the next two cycles
  logic       product_imaginary;
  logic [1:0] product_radix;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_imaginary <= 1'b0;
    end else begin
      product_imaginary <= imaginary;
    end
  end

  always_ff @(posedge clk) begin
    if (compute) begin
      product_radix <= butterfly_radix;
    end
  end

  // step through the outputs from the cycle after the last element
  logic       schedule_busy;
  logic [2:0] schedule_index;
  logic [2:0] schedule_last;
  logic       read_valid;
  logic [2:0] read_index;

  assign read_valid = imaginary || schedule_busy;
  assign read_index = imaginary ? 3'd0 : schedule_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      schedule_busy <= 1'b0;
    end else if (imaginary) begin
      schedule_busy <= 1'b1;
    end else if (schedule_busy) begin
      schedule_busy <= schedule_index != schedule_last;
    end
  end

  always_ff @(posedge clk) begin
    if (imaginary) begin
      schedule_index <= 3'd1;
      schedule_last <= {1'b0, product_radix} + 3'd1;
    end else if (schedule_busy) begin
      schedule_index <= schedule_index + 3'd1;
    end
  end

  // Read the side data of element t before the next butterfly can overwrite
  // its slot, one cycle after the last element.
  logic          select;
  logic [2:0]    select_index;
  kernel_token_t select_token;
  twiddle_t      select_twiddle;

  always_ff @(posedge clk) begin
    if (rst) begin
      select <= 1'b0;
    end else begin
      select <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      select_index <= read_index;
      case (read_index)
        3'd0: begin
          select_token <= slot_token[0];
          select_twiddle <= slot_twiddle[0];
        end
        3'd1: begin
          select_token <= slot_token[1];
          select_twiddle <= slot_twiddle[1];
        end
        3'd2: begin
          select_token <= slot_token[2];
          select_twiddle <= slot_twiddle[2];
        end
        3'd3: begin
          select_token <= slot_token[3];
          select_twiddle <= slot_twiddle[3];
        end
        default: begin
          select_token <= slot_token[4];
          select_twiddle <= slot_twiddle[4];
        end
      endcase
    end
  end

  // form output t
  logic          emit;
  logic [2:0]    emit_index;
  kernel_token_t emit_token;
  twiddle_t      emit_twiddle;

  always_ff @(posedge clk) begin
    if (rst) begin
      emit <= 1'b0;
    end else begin
      emit <= select;
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      emit_index <= select_index;
      emit_token <= select_token;
      emit_twiddle <= select_twiddle;
    end
  end

  // multiply by the twiddle
  logic          multiply;
  kernel_token_t multiply_token;

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply <= 1'b0;
    end else begin
      multiply <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      multiply_token <= emit_token;
    end
  end

  // round and saturate
  logic          round;
  kernel_token_t round_token;

  always_ff @(posedge clk) begin
    if (rst) begin
      round <= 1'b0;
    end else begin
      round <= multiply;
    end
  end

  always_ff @(posedge clk) begin
    if (multiply) begin
      round_token <= multiply_token;
    end
  end

  // kernel output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= round;
    end
  end

  always_ff @(posedge clk) begin
    if (round) begin
      out_token <= round_token;
    end
  end

  // A butterfly's last element must come no earlier than the last read of the
  // previous butterfly's side data, and must close a butterfly of its radix.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(compute && (imaginary || (schedule_busy && schedule_index != schedule_last))))
        else $error("butterfly ends before the previous one left its element slots");
      assert (!compute || element == {1'b0, input_token.radix} + 3'd1)
        else $error("butterfly of radix code %0d ends at element %0d", input_token.radix, element);
    end
  end

  // place lane 0 on the low halves and lane 1 on the high halves
  for (genvar lane = 0; lane < 2; lane++) begin : lanes
    logic signed [18:0] value_real;
    logic signed [18:0] value_imaginary;
    logic               unity;

    radix_engine #(
      .DIFFERENCE (lane == 1)
    ) u_radix (
      .clk                (clk),
      .pre_add            (compute || imaginary),
      .pre_add_radix      (butterfly_radix),
      .pre_add_first_pass (butterfly_first_pass),
      .part_sample        (part_sample[lane]),
      .product_real       (imaginary),
      .product_imaginary  (product_imaginary),
      .product_radix      (product_radix),
      .emit               (emit),
      .emit_radix         (emit_token.radix),
      .emit_index         (emit_index),
      .output_real        (value_real),
      .output_imaginary   (value_imaginary)
    );

    logic               unity_next;
    logic signed [15:0] cosine;
    logic signed [15:0] sine;

    // The first pass never twiddles the sum in lane 0.
    assign unity_next = emit_twiddle.unity || (lane == 0 && emit_token.first_pass);

    // Register each lane's own unity flag and masked twiddle, so that the
    // mask stays off the multiplier path.
    always_ff @(posedge clk) begin
      if (emit) begin
        unity <= unity_next;
        cosine <= unity_next ? '0 : emit_twiddle.cosine;
        sine <= unity_next ? '0 : emit_twiddle.sine;
      end
    end

    twiddle_rotator u_rotator (
      .clk             (clk),
      .multiply        (multiply),
      .value_real      (value_real),
      .value_imaginary (value_imaginary),
      .cosine          (cosine),
      .sine            (sine),
      .unity           (unity),
      .multiply_scale  (multiply_token.scale),
      .round           (round),
      .round_scale     (round_token.scale),
      .result          (out_word[32*lane +: 32])
    );
  end

endmodule
