// Result chain: port registers on both edges and a 16-word result queue.
// An occupied slot from the west passes east unchanged two cycles later. A
// free slot takes the word at the head of the queue instead, so our words
// leave in the order they were queued. The solver fills in the copy number
// that was in force when the detection started.
module kivu_result_chain (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic [63:0] in_data,
  input  logic in_valid,
  input  logic [3:0] in_tag,
  output logic [63:0] out_data,
  output logic out_valid,
  output logic [3:0] out_tag,
  input  logic push,
  input  logic [63:0] push_word,
  input  logic [3:0] push_tag,
  output logic room,
  output logic [2:0] queued_results
);

  localparam int DEPTH = 16;
  localparam int RESULT_WORDS = 5;

  // west port registers
  logic [63:0] slot_data;
  logic slot_valid;
  logic [3:0] slot_tag;

  always_ff @(posedge clk) begin
    slot_data <= in_data;
    slot_valid <= in_valid;
    slot_tag <= in_tag;
  end

  // queue
  logic [63:0] queue_word [DEPTH];
  logic [3:0] queue_tag [DEPTH];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] count;
  logic [4:0] count_next;
  logic [4:0] results;
  logic pop;
  logic push_last;
  logic pop_last;

  assign pop = !slot_valid && count != 5'd0;
  assign push_last = push && push_tag[3];
  assign pop_last = pop && queue_tag[read_pointer][3];
  assign count_next = count + {4'd0, push} - {4'd0, pop};

  // one gate a queue word, opened by its own write
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic word_clk;

    kivu_clock_gate u_gate (
      .clk(clk),
      .enable(rst || (push && write_pointer == 4'(i))),
      .test_enable(test_enable),
      .gated_clk(word_clk)
    );

    logic [63:0] word;
    logic [3:0] tag;

    always_ff @(posedge word_clk) begin
      word <= push_word;
      tag <= push_tag;
    end

    assign queue_word[i] = word;
    assign queue_tag[i] = tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      results <= '0;
      room <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count_next;
      results <= results + {4'd0, push_last} - {4'd0, pop_last};
      room <= count_next <= 5'(DEPTH - RESULT_WORDS);
    end
  end

  assign queued_results = results > 5'd7 ? 3'd7 : results[2:0];

  // east port registers
  always_ff @(posedge clk) begin
    if (!pop) begin
      out_data <= slot_data;
      out_tag <= slot_tag;
    end else begin
      out_data <= queue_word[read_pointer];
      out_tag <= queue_tag[read_pointer];
    end
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= slot_valid || count != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && count == 5'(DEPTH) && !pop))
        else $error("result queue overflow");
    end
  end

endmodule
