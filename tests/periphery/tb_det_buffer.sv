// Detection buffer testbench
`timescale 1ps / 1ps

module tb_det_buffer;

  localparam int PERIOD = 694;

  logic clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  logic rst;
  logic test_enable;
  logic [1:0] copy_id;
  logic copy_en;
  logic [127:0] beat_data;
  logic beat_valid;
  logic beat_first;
  logic [1:0] beat_tag;
  logic det_ready;
  logic load_req;
  logic [4:0] load_beat;
  logic load_grant;
  logic load_data_valid;
  logic [127:0] load_data;
  logic load_done;
  logic [3:0] slots_full;
  logic drop;

  kivu_det_buffer dut (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .copy_id(copy_id),
    .copy_en(copy_en),
    .beat_data(beat_data),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_tag(beat_tag),
    .det_ready(det_ready),
    .load_req(load_req),
    .load_beat(load_beat),
    .load_grant(load_grant),
    .load_data_valid(load_data_valid),
    .load_data(load_data),
    .load_done(load_done),
    .slots_full(slots_full),
    .drop(drop)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // Inputs change just after the rising edge and outputs are read at the
  // falling edge, so every check sees one settled cycle.
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // reference model
  typedef logic [31:0][127:0] detection_t;

  detection_t expected [$];
  detection_t current;
  bit model_capturing;
  logic [1:0] model_tag;
  int model_beat;
  int model_full;
  int model_drops;
  int dut_drops;
  bit take_previous;
  int captured;

  task automatic model_reset();
    expected.delete();
    model_capturing = 0;
    model_full = 0;
    take_previous = 0;
  endtask

  always @(negedge clk) begin
    bit take;
    take = 0;
    if (rst) begin
      model_reset();
    end else begin
      if (slots_full != 4'(model_full)) begin
        fail($sformatf("slots_full %0d, expected %0d", slots_full, model_full));
      end
      if (det_ready != (model_full != 0)) begin
        fail("det_ready differs from the model");
      end
      if (load_grant != (load_req && !take_previous)) begin
        fail($sformatf("load_grant %0d with load_req %0d and a write %0d", load_grant, load_req,
                       take_previous));
      end
      if (drop) begin
        dut_drops++;
      end
      if (beat_valid && beat_first && model_capturing) begin
        model_drops++;
        model_capturing = 0;
      end
      if (beat_valid && beat_first && copy_en && beat_tag == copy_id) begin
        if (model_full == 8) begin
          model_drops++;
        end else begin
          model_capturing = 1;
          model_tag = beat_tag;
          current[0] = beat_data;
          model_beat = 1;
          take = 1;
        end
      end else if (beat_valid && !beat_first && model_capturing && beat_tag == model_tag) begin
        current[model_beat] = beat_data;
        model_beat++;
        take = 1;
        if (model_beat == 32) begin
          expected.push_back(current);
          model_full++;
          captured++;
          model_capturing = 0;
        end
      end
      if (load_done) begin
        model_full--;
      end
    end
    take_previous = take;
  end

  // loader
  bit reader_enable;
  int reader_gap;
  int loaded;

  initial begin
    load_req = 0;
    load_beat = 0;
    load_done = 0;
    forever begin
      tick();
      load_done = 0;
      if (!rst && reader_enable && det_ready) begin
        detection_t want;
        int grant_beat [$];
        int received;
        bit [31:0] requested;
        want = expected[0];
        received = 0;
        requested = '0;
        while (received < 32 && !rst) begin
          // request beats in order, with random pauses
          if (requested != '1 && $urandom_range(99) >= reader_gap) begin
            load_req = 1;
            for (int b = 0; b < 32; b++) begin
              if (!requested[b]) begin
                load_beat = 5'(b);
                break;
              end
            end
          end else begin
            load_req = 0;
          end
          @(negedge clk);
          if (load_req && load_grant) begin
            requested[load_beat] = 1;
            grant_beat.push_back(int'(load_beat));
          end else begin
            grant_beat.push_back(-1);
          end
          if (grant_beat.size() > 2) begin
            int due;
            due = grant_beat.pop_front();
            if (load_data_valid != (due >= 0)) begin
              fail("load_data_valid is not two cycles after the grant");
            end else if (load_data_valid) begin
              if (load_data !== want[due]) begin
                fail($sformatf("load beat %0d reads %h, expected %h", due, load_data, want[due]));
              end
              received++;
            end
          end
          tick();
        end
        load_req = 0;
        if (!rst) begin
          load_done = 1;
          loaded++;
          void'(expected.pop_front());
        end
      end
    end
  end

  // detection bus
  task automatic send(input logic [1:0] tag, input int first_beat, input int beats,
                      input int gap_percent);
    for (int b = first_beat; b < first_beat + beats; b++) begin
      while ($urandom_range(99) < gap_percent) begin
        beat_valid = 0;
        beat_first = 1'($urandom);
        beat_data = {$urandom, $urandom, $urandom, $urandom};
        tick();
      end
      beat_valid = 1;
      beat_first = b == 0;
      beat_tag = tag;
      beat_data = {$urandom, $urandom, $urandom, $urandom};
      tick();
    end
    beat_valid = 0;
    beat_first = 0;
  endtask

  task automatic idle(input int cycles);
    beat_valid = 0;
    beat_first = 0;
    repeat (cycles) tick();
  endtask

  task automatic wait_drained();
    int guard;
    guard = 0;
    while ((model_full != 0 || expected.size() != 0) && guard < 20000) begin
      tick();
      guard++;
    end
    if (guard == 20000) begin
      fail("loader did not drain the buffer");
    end
  endtask

  task automatic expect_counts(input string step, input int want_captured, input int want_drops);
    idle(3);
    if (captured != want_captured || model_drops != want_drops || dut_drops != model_drops) begin
      fail($sformatf("%s: captured %0d drops %0d (dut %0d), expected %0d and %0d", step,
                     captured, model_drops, dut_drops, want_captured, want_drops));
    end
  endtask

  initial begin
    if (!$value$plusargs("test_enable=%d", test_enable)) begin
      test_enable = 0;
    end
    rst = 1;
    copy_id = 2'd1;
    copy_en = 0;
    beat_valid = 0;
    beat_first = 0;
    beat_tag = 0;
    beat_data = 0;
    reader_enable = 1;
    reader_gap = 20;
    repeat (4) tick();
    rst = 0;
    idle(2);

    // no copy number yet
    send(2'd1, 0, 32, 0);
    expect_counts("copy disabled", 0, 0);

    // the tail of a detection already under way
    copy_en = 1;
    send(2'd1, 5, 27, 10);
    expect_counts("partial detection", 0, 0);

    // ours, with gaps, between others
    send(2'd1, 0, 32, 30);
    send(2'd2, 0, 32, 0);
    send(2'd1, 0, 32, 0);
    send(2'd0, 0, 32, 50);
    expect_counts("normal capture", 2, 0);

    // cut short by our own and by another copy's detection
    send(2'd1, 0, 10, 0);
    send(2'd1, 0, 32, 0);
    send(2'd1, 0, 31, 0);
    send(2'd3, 0, 32, 0);
    expect_counts("abort", 3, 2);

    // a beat of another tag inside ours is not taken
    send(2'd1, 0, 20, 0);
    beat_valid = 1;
    beat_first = 0;
    beat_tag = 2'd2;
    beat_data = '1;
    tick();
    send(2'd1, 20, 12, 0);
    expect_counts("foreign beat", 4, 2);

    // copy number changed while capturing
    send(2'd1, 0, 16, 0);
    copy_id = 2'd3;
    send(2'd1, 16, 16, 0);
    send(2'd1, 0, 32, 0);
    send(2'd3, 0, 32, 0);
    expect_counts("copy number change", 6, 2);

    // overflow with the loader stopped
    wait_drained();
    reader_enable = 0;
    for (int d = 0; d < 9; d++) begin
      send(2'd3, 0, 32, 5);
    end
    expect_counts("overflow", 14, 3);
    reader_enable = 1;
    wait_drained();

    // back-to-back beats against a busy loader
    reader_gap = 0;
    for (int d = 0; d < 6; d++) begin
      send(2'd3, 0, 32, 0);
    end
    wait_drained();
    expect_counts("priority", 20, 3);

    // reset in the middle of a capture, then the rest of that detection
    reader_gap = 20;
    send(2'd3, 0, 12, 0);
    rst = 1;
    tick();
    tick();
    rst = 0;
    copy_en = 1;
    send(2'd3, 12, 20, 0);
    send(2'd3, 0, 32, 0);
    wait_drained();
    expect_counts("reset", 21, 3);

    if (loaded != captured) begin
      fail($sformatf("loaded %0d detections, captured %0d", loaded, captured));
    end
    if (errors == 0) begin
      $display("PASS tb_det_buffer test_enable=%0d: %0d detections loaded, %0d dropped, %0d cycles", test_enable,
               loaded, model_drops, $time / PERIOD);
    end else begin
      $display("FAIL tb_det_buffer test_enable=%0d: %0d errors", test_enable, errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 200000);
    $display("FAIL tb_det_buffer: timeout");
    $finish;
  end

endmodule
