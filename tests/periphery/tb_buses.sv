// Detection bus and result chain testbench
`timescale 1ps / 1ps

module tb_buses;

  localparam int PERIOD = 694;
  localparam int QUEUE_ROOM = 11;

  logic clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  logic rst;
  logic test_enable = 1'b0;
  logic [127:0] det_in_data;
  logic det_in_valid;
  logic det_in_first;
  logic [1:0] det_in_tag;
  logic [127:0] beat_data;
  logic beat_valid;
  logic beat_first;
  logic [1:0] beat_tag;
  logic [127:0] det_out_data;
  logic det_out_valid;
  logic det_out_first;
  logic [1:0] det_out_tag;
  logic [63:0] res_in_data;
  logic res_in_valid;
  logic [3:0] res_in_tag;
  logic [63:0] res_out_data;
  logic res_out_valid;
  logic [3:0] res_out_tag;
  logic push;
  logic [63:0] push_word;
  logic [3:0] push_tag;
  logic room;
  logic [2:0] queued_results;

  kivu_feedthrough feedthrough (
    .clk(clk),
    .rst(rst),
    .in_data(det_in_data),
    .in_valid(det_in_valid),
    .in_first(det_in_first),
    .in_tag(det_in_tag),
    .beat_data(beat_data),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_tag(beat_tag),
    .out_data(det_out_data),
    .out_valid(det_out_valid),
    .out_first(det_out_first),
    .out_tag(det_out_tag)
  );

  kivu_result_chain chain (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .in_data(res_in_data),
    .in_valid(res_in_valid),
    .in_tag(res_in_tag),
    .out_data(res_out_data),
    .out_valid(res_out_valid),
    .out_tag(res_out_tag),
    .push(push),
    .push_word(push_word),
    .push_tag(push_tag),
    .room(room),
    .queued_results(queued_results)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR in cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // reference model, stepped at every falling edge
  typedef struct packed {
    logic valid;
    logic [3:0] tag;
    logic [63:0] data;
  } slot_t;

  typedef struct packed {
    logic valid;
    logic first;
    logic [1:0] tag;
    logic [127:0] data;
  } beat_t;

  slot_t queue [$];
  slot_t slot_stage;
  slot_t slot_expected;
  beat_t beat_stage;
  beat_t beat_expected;
  int inserted;
  int passed;
  int most_queued;

  function automatic int lasts_queued();
    int count;
    count = 0;
    foreach (queue[i]) begin
      count += int'(queue[i].tag[3]);
    end
    return count;
  endfunction

  always @(negedge clk) begin
    // outputs against the model
    if (cycle >= 2) begin
      if (res_out_valid != slot_expected.valid
          || (slot_expected.valid && {res_out_tag, res_out_data} != {slot_expected.tag,
                                                                    slot_expected.data})) begin
        fail($sformatf("result out %0d %h %h, expected %0d %h %h", res_out_valid, res_out_tag,
                       res_out_data, slot_expected.valid, slot_expected.tag, slot_expected.data));
      end
      if (det_out_valid != beat_expected.valid
          || {det_out_first, det_out_tag, det_out_data}
             != {beat_expected.first, beat_expected.tag, beat_expected.data}) begin
        fail("detection bus out differs from its input two cycles earlier");
      end
      if (room != (queue.size() <= QUEUE_ROOM)) begin
        fail($sformatf("room %0d with %0d words queued", room, queue.size()));
      end
      if (queued_results != 3'(lasts_queued() > 7 ? 7 : lasts_queued())) begin
        fail($sformatf("queued_results %0d, expected %0d", queued_results, lasts_queued()));
      end
    end

    // next cycle
    if (cycle >= 1) begin
      beat_expected = beat_stage;
      beat_expected.valid = beat_stage.valid && !rst;
      beat_expected.first = beat_stage.first && !rst;
      if (rst) begin
        slot_expected = '0;
        queue.delete();
      end else begin
        if (slot_stage.valid) begin
          slot_expected = slot_stage;
          passed++;
        end else if (queue.size() != 0) begin
          slot_expected = queue.pop_front();
          inserted++;
        end else begin
          slot_expected = '0;
        end
        if (push) begin
          queue.push_back({1'b1, push_tag, push_word});
        end
      end
      if (queue.size() > most_queued) begin
        most_queued = queue.size();
      end
    end
    slot_stage = {res_in_valid, res_in_tag, res_in_data};
    beat_stage = {det_in_valid, det_in_first, det_in_tag, det_in_data};
    cycle++;
  end

  // result queue gates
  // Word i is open exactly in the cycles of a push with the write pointer at i,
  // and the pointer is the count of pushes since the reset.
  localparam int DEPTH = 16;

  logic [3:0] write_pointer = '0;
  logic [DEPTH-1:0] word_must;
  logic [DEPTH-1:0] word_open;
  int unsigned word_open_cycles [DEPTH];
  int unsigned word_closed_cycles [DEPTH];
  int unsigned word_errors [DEPTH];

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 4'd1;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_word_monitor
    assign word_must[i] = push && !rst && write_pointer == 4'(i);

    clock_gate_monitor #(
      .NAME($sformatf("result word %0d", i))
    ) monitor (
      .clk(clk),
      .enable(chain.g_word[i].u_gate.enable),
      .test_enable(chain.g_word[i].u_gate.test_enable),
      .gated_clk(chain.g_word[i].u_gate.gated_clk),
      .rst(rst),
      .unit_test_enable(test_enable),
      .may_open(word_must[i] || test_enable),
      .must_open(word_must[i]),
      .open_now(word_open[i]),
      .open_cycles(word_open_cycles[i]),
      .closed_cycles(word_closed_cycles[i]),
      .errors(word_errors[i])
    );
  end

  // bad-input run: +break=closed holds word 5's enable low, and must fail
  initial begin
    string mode;
    if ($value$plusargs("break=%s", mode)) begin
      $display("tb_buses: break %s", mode);
      if (mode == "closed") begin
        force chain.g_word[5].u_gate.enable = 1'b0;
      end else begin
        fail({"unknown break ", mode});
      end
    end
  end

  // result producer: one detection at a time, started only with room
  int occupied_percent;
  int results_pushed;
  bit producer_enable;

  initial begin
    push = 0;
    push_word = 0;
    push_tag = 0;
    forever begin
      tick();
      push = 0;
      if (producer_enable && !rst && room && $urandom_range(3) == 0) begin
        int targets;
        targets = $urandom_range(4);
        for (int w = 0; w <= targets && !rst; w++) begin
          push = 1;
          push_word = {$urandom, $urandom};
          push_tag = {w == targets, w != 0, 2'd2};
          tick();
        end
        push = 0;
        results_pushed++;
      end
    end
  end

  // west bus traffic
  initial begin
    res_in_valid = 0;
    det_in_valid = 0;
    forever begin
      res_in_valid = $urandom_range(99) < occupied_percent;
      res_in_tag = 4'($urandom);
      res_in_data = {$urandom, $urandom};
      det_in_valid = 1'($urandom);
      det_in_first = 1'($urandom);
      det_in_tag = 2'($urandom);
      det_in_data = {$urandom, $urandom, $urandom, $urandom};
      tick();
    end
  end

  task automatic drain();
    int guard;
    producer_enable = 0;
    occupied_percent = 0;
    guard = 0;
    while ((queue.size() != 0 || push) && guard < 1000) begin
      tick();
      guard++;
    end
    repeat (4) tick();
  endtask

  initial begin
    rst = 1;
    producer_enable = 0;
    occupied_percent = 50;
    repeat (4) tick();
    rst = 0;

    // half the slots occupied
    producer_enable = 1;
    repeat (2000) tick();

    // almost every slot occupied, so the queue fills and holds the producer back
    occupied_percent = 97;
    repeat (3000) tick();

    // every slot occupied, then every slot free
    occupied_percent = 100;
    repeat (200) tick();
    occupied_percent = 0;
    repeat (200) tick();

    // reset with words queued and traffic on both buses
    occupied_percent = 95;
    repeat (300) tick();
    rst = 1;
    repeat (5) tick();
    rst = 0;
    occupied_percent = 60;
    repeat (1000) tick();
    drain();

    if (most_queued < 16) begin
      fail($sformatf("the queue never filled, at most %0d words", most_queued));
    end

    // Shift opens every word's gate. A reset then empties the queue.
    test_enable = 1;
    repeat (4) tick();
    if (word_open != '1) begin
      fail($sformatf("result words closed in shift: %b", ~word_open));
    end
    test_enable = 0;
    rst = 1;
    repeat (3) tick();
    rst = 0;
    repeat (8) tick();

    for (int i = 0; i < DEPTH; i++) begin
      $display("tb_buses: result word %0d gate open %0d cycles, closed %0d, %0d errors", i,
               word_open_cycles[i], word_closed_cycles[i], word_errors[i]);
      if (word_open_cycles[i] == 0 || word_closed_cycles[i] == 0 || word_errors[i] != 0) begin
        fail($sformatf("result word %0d gate: open %0d, closed %0d, %0d errors", i, word_open_cycles[i],
                       word_closed_cycles[i], word_errors[i]));
      end
    end
    if (errors == 0) begin
      $display("PASS tb_buses: %0d words inserted, %0d slots passed, %0d results, queue up to %0d, each of the %0d word gates open %0d to %0d cycles",
               inserted, passed, results_pushed, most_queued, DEPTH, word_open_cycles.min()[0],
               word_open_cycles.max()[0]);
    end else begin
      $display("FAIL tb_buses: %0d errors", errors);
    end
    $finish;
  end

endmodule
