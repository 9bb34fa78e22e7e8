// Lane pair stand-in for the engine bench

module engine_lane_model
  import ester_dft_pkg::*;
#(
  parameter int LATENCY = LANE_LATENCY
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          in_valid,
  input  logic [63:0]   in_word,
  input  kernel_token_t in_token,
  output logic          out_valid,
  output logic [63:0]   out_word,
  output kernel_token_t out_token
);

  typedef struct {
    longint        due;
    kernel_token_t token;
    logic [63:0]   word;
  } output_t;

  logic          input_valid;
  logic [63:0]   input_word;
  kernel_token_t input_token;
  longint        now;
  output_t       pending[$];
  kernel_token_t collected[$];
  logic [63:0]   collected_words[$];
  longint        last_due;

  // the bench supplies the word each element leaves behind
  function automatic logic [63:0] next_word(input logic [63:0] word);
    return engine_tb.advanced_word(word);
  endfunction

  // kernel input register
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
    input_word <= in_word;
    input_token <= in_token;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= 0;
      out_valid <= 1'b0;
      pending.delete();
      collected.delete();
      collected_words.delete();
      last_due <= -1;
    end else begin
      now <= now + 1;

      // collect a butterfly and schedule its outputs
      if (input_valid) begin
        if (input_token.first && collected.size() != 0) begin
          $error("lane: butterfly started before the previous one ended");
        end
        collected.push_back(input_token);
        collected_words.push_back(input_word);
        if (input_token.last) begin
          for (int t = 0; t < collected.size(); t++) begin
            output_t entry;
            entry.due = now + LATENCY + t;
            entry.token = collected[t];
            entry.word = next_word(collected_words[t]);
            if (entry.due <= last_due) begin
              $error("lane: output of word %0d overlaps the previous butterfly", collected[t].word);
            end
            pending.push_back(entry);
          end
          last_due <= now + LATENCY + collected.size() - 1;
          collected.delete();
          collected_words.delete();
        end
      end

      // kernel output register
      if (pending.size() != 0 && pending[0].due == now + 1) begin
        out_valid <= 1'b1;
        out_word <= pending[0].word;
        out_token <= pending[0].token;
        void'(pending.pop_front());
      end else begin
        out_valid <= 1'b0;
      end
    end
  end

endmodule
