// Refill count of the window, with the buffer, queue and selector around it
//
// A mutant that sticks tail[TERM_POSITION] at 1 in the term of at least
// TERM_TAKEN taken ("tail[w] & leave[w + x - 1]") adds leave[TERM_POSITION +
// TERM_TAKEN - 1] to that term. It can change the refill only in a cycle with
// fewer than TERM_TAKEN taken, at least TERM_TAKEN offered and that entry
// leaving, so we prove that such a cycle never comes in the block as written.
// The link and producer bits from the pair check are left free.
`ifndef TERM_POSITION
`define TERM_POSITION 15
`endif
`ifndef TERM_TAKEN
`define TERM_TAKEN 1
`endif

module window_refill_check (
  input  logic                clk,
  input  logic                rst,
  input  logic                flush,
  input  logic                flush_valid,
  input  logic                test_mode,
  input  logic [7:0]          dec_valid,
  input  logic [735:0]        dec_uop,
  input  logic [7:0][102:0]   group_entry,
  input  logic [5:0]          credits
);

  localparam int D = 16;
  localparam int Q = 32;

  logic [7:0]          group_valid;
  logic [735:0]        group_uop;
  logic [2:0]          group_first;
  logic [7:0][6:1]     group_older;
  logic                front_empty;
  logic                dec_ready;
  logic [5:0]          engine_count;
  logic                younger_empty;

  logic [Q-1:0][102:0] queue_entry;
  logic [Q-1:0]        queue_head;
  logic [5:0]          queue_count;

  logic [D-1:0]        entry_valid;
  logic [D-1:0]        entry_claimed;
  logic [D-1:0][102:0] entry_data;
  logic [D-1:0]        entry_live;
  logic [D-1:0]        entry_producer;
  logic [D-1:0][5:0]   entry_link;
  logic [D-1:0]        head;
  logic [4:0]          window_count;
  logic [8:0]          taken;
  logic [D-1:0]        leave;
  logic [D-1:0]        claim;
  logic [D-1:0]        advance;
  logic [D-1:0][5:0]   live_link;
  logic [7:0][D-1:0]   slot_select;
  logic [7:0]          slot_valid;
  logic [5:0]          stream_count;
  logic                started;

  mof_buffer buffer (
    .clk(clk),
    .rst(rst),
    .flush(flush),
    .test_mode(test_mode),
    .dec_valid(dec_valid),
    .dec_uop(dec_uop),
    .flush_valid(flush_valid),
    .dec_ready(dec_ready),
    .engine_count(engine_count),
    .group_valid(group_valid),
    .group_uop(group_uop),
    .group_first(group_first),
    .group_older(group_older),
    .front_empty(front_empty)
  );

  mof_prefetch prefetch (
    .clk(clk),
    .rst(rst),
    .flush(flush),
    .test_mode(test_mode),
    .group_valid(group_valid),
    .group_entry(group_entry),
    .taken(taken),
    .queue_entry(queue_entry),
    .queue_head(queue_head),
    .queue_count(queue_count)
  );

  mof_window window (
    .clk(clk),
    .rst(rst),
    .flush(flush),
    .test_mode(test_mode),
    .group_valid(group_valid),
    .group_first(group_first),
    .group_entry(group_entry),
    .queue_entry(queue_entry),
    .queue_head(queue_head),
    .queue_count(queue_count),
    .leave(leave),
    .claim(claim),
    .advance(advance),
    .entry_valid(entry_valid),
    .entry_claimed(entry_claimed),
    .entry_data(entry_data),
    .entry_live(entry_live),
    .head(head),
    .window_count(window_count),
    .taken(taken)
  );

  assign engine_count = queue_count + {1'b0, window_count};
  assign younger_empty = front_empty & (queue_count == 6'd0);

  for (genvar w = 0; w < D; w++) begin : entry_g
    assign entry_link[w] = entry_data[w][101:96];
    assign entry_producer[w] = entry_data[w][102];
  end

  mof_select select (
    .entry_valid(entry_valid),
    .entry_claimed(entry_claimed),
    .entry_live(entry_live),
    .entry_producer(entry_producer),
    .entry_link(entry_link),
    .head(head),
    .younger_empty(younger_empty),
    .credits(credits),
    .hold(flush | rst),
    .leave(leave),
    .claim(claim),
    .advance(advance),
    .live_link(live_link),
    .slot_select(slot_select),
    .slot_valid(slot_valid)
  );

  assign stream_count = queue_count + {2'd0, 4'($countones(group_valid))};

  // The block sees its reset in its first cycle, because the reset synchronizer starts at zero.
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

`ifdef ABSTRACT_LEAVE
  // The proof script cuts the selector's leave bits to free values, and the
  // selector check proves that they always run from the head over valid
  // entries, which is all that the window needs of them.
  always_comb begin
    for (int w = 0; w < D; w++) begin
      assume (!leave[w] || entry_valid[w]);
      if (!head[w]) begin
        assume (!leave[w] || leave[(w + D - 1) % D]);
      end
    end
  end
`endif

  // the proved property
  localparam int TERM_POSITION = `TERM_POSITION;
  localparam int TERM_TAKEN = `TERM_TAKEN;

  always_comb begin
    assert (!((|taken[TERM_TAKEN-1:0]) && stream_count >= 6'(TERM_TAKEN) && leave[(TERM_POSITION + TERM_TAKEN - 1) % D]));
  end

`ifndef OUTPUT_ONLY
  // Helper invariants, proved with it, so that it is inductive. Every
  // pointer counts the same stream of micro-ops since the last clear.
  function automatic logic [4:0] position(input logic [31:0] one_hot);
    position = '0;
    for (int k = 0; k < 32; k++) begin
      if (one_hot[k]) begin
        position = 5'(k);
      end
    end
  endfunction

  function automatic logic run(input logic [7:0] banks, input logic [2:0] first);
    run = (banks == 8'd0) | banks[first];
    for (int b = 0; b < 8; b++) begin
      if (3'(b) != first) begin
        run = run & (~banks[b] | banks[(b + 7) % 8]);
      end
    end
  endfunction

  function automatic logic [3:0] ones(input logic [7:0] banks);
    ones = '0;
    for (int b = 0; b < 8; b++) begin
      ones = ones + {3'd0, banks[b]};
    end
  endfunction

  logic [3:0] window_head;
  logic [3:0] window_tail;
  logic [4:0] queue_front;
  logic [4:0] queue_back;
  logic [2:0] captured;
  logic [2:0] read;
  logic [2:0] issued;
  logic [6:0] in_flight;

  assign window_head = 4'(position(32'(window.head)));
  assign window_tail = 4'(position(32'(window.tail)));
  assign queue_front = position(32'(prefetch.head));
  assign queue_back = position(32'(prefetch.tail));
  assign captured = queue_back[2:0] + 3'(ones(buffer.capture_valid));
  assign read = captured + 3'(ones(buffer.data_valid));
  assign issued = read + 3'(ones(buffer.address_valid));
  assign in_flight = 7'(ones(buffer.address_valid)) + 7'(ones(buffer.data_valid)) + 7'(ones(buffer.capture_valid));

  always_comb begin
    if (!started) begin
      assert (window.count == 5'd0 && window.valid == '0 && prefetch.count == 6'd0);
      assert (buffer.capture_valid == 8'd0 && buffer.data_valid == 8'd0 && buffer.address_valid == 8'd0);
      assert (buffer.issue_pointer == 8'd0);
    end else begin
      // window: the valid entries run from the head to the tail
      assert (($countones(window.head) == 1) && ($countones(window.tail) == 1));
      assert (window.count <= 5'd16);
      assert (window_tail == window_head + window.count[3:0]);
      for (int w = 0; w < D; w++) begin
        assert (window.valid[w] == ({1'b0, 4'(w) - window_head} < window.count));
      end

      // queue: its head is the window's tail, its tail the next group's first bank
      assert (($countones(prefetch.head) == 1) && ($countones(prefetch.tail) == 1));
      assert (queue_front[3:0] == window_tail);
      assert (queue_front + prefetch.count[4:0] == queue_back);

      // buffer stages in stream order
      assert (run(buffer.capture_valid, buffer.capture_first));
      assert (run(buffer.data_valid, buffer.data_first));
      assert (run(buffer.address_valid, buffer.address_first));
      if (buffer.capture_valid != 8'd0) begin
        assert (queue_back[2:0] == buffer.capture_first);
      end
      if (buffer.data_valid != 8'd0) begin
        assert (captured == buffer.data_first);
      end
      if (buffer.address_valid != 8'd0) begin
        assert (read == buffer.address_first);
      end
      assert (issued == buffer.issue_pointer[2:0]);

      // The buffer issues against the room behind the stages in flight, so
      // the counts stay small enough not to wrap.
      assert ({3'd0, buffer.address_count} == 7'(ones(buffer.address_valid)));
      assert ({3'd0, buffer.data_count} == 7'(ones(buffer.data_valid)));
      assert (buffer.room == 7'd48 - in_flight);
      assert (7'(prefetch.count) + 7'(window.count) + in_flight <= 7'd48);
    end
  end
`endif

endmodule
