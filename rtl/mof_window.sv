// Scan window: entries in program order around a circular head
//
// Micro-op i sits at position i mod WINDOW_DEPTH. The positions freed by this
// cycle's head advance are refilled at the same edge, oldest first, from the
// prefetch queue and then from the group leaving the pair check. Each
// position can only receive the queue slots and banks that agree with it
// modulo the common divisor of the sizes, so the fill multiplexer stays narrow.
module mof_window #(
  parameter int WINDOW_DEPTH = 16,
  localparam int QUEUE_DEPTH = 8 * ((48 - WINDOW_DEPTH + 7) / 8),
  // Below 14 entries the refill takes up to the whole window. A walk can free
  // more than eight entries, and at these depths a window left short stops
  // the next walk early enough to lose throughput. From 14 up a refill of
  // eight always keeps up.
  localparam int REFILL_LIMIT = (WINDOW_DEPTH < 14) ? WINDOW_DEPTH : 8
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                flush,
  input  logic                                test_mode,
  input  logic [7:0]                          group_valid,
  input  logic [2:0]                          group_first,
  input  logic [7:0][102:0]                   group_entry,
  input  logic [QUEUE_DEPTH-1:0][102:0]       queue_entry,
  input  logic [QUEUE_DEPTH-1:0]              queue_head,
  input  logic [5:0]                          queue_count,
  input  logic [WINDOW_DEPTH-1:0]             leave,
  input  logic [WINDOW_DEPTH-1:0]             claim,
  input  logic [WINDOW_DEPTH-1:0]             advance,
  output logic [WINDOW_DEPTH-1:0]             entry_valid,
  output logic [WINDOW_DEPTH-1:0]             entry_claimed,
  output logic [WINDOW_DEPTH-1:0][102:0]      entry_data,
  output logic [WINDOW_DEPTH-1:0]             entry_live,
  output logic [WINDOW_DEPTH-1:0]             entry_aged,
  output logic [WINDOW_DEPTH-1:0]             head,
  output logic [4:0]                          window_count,
  output logic [REFILL_LIMIT:0]               taken
);

  function automatic int common_divisor(input int first, input int second);
    int a;
    int b;
    int rest;
    a = first;
    b = second;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  localparam int D = WINDOW_DEPTH;
  localparam int Q = QUEUE_DEPTH;
  localparam int R = REFILL_LIMIT;
  localparam int QUEUE_STEP = common_divisor(D, Q);
  localparam int BANK_STEP = common_divisor(D, 8);

  logic             clear;
  logic [D-1:0]     valid;
  logic [D-1:0]     claimed;
  logic [D-1:0]     tail;
  logic [4:0]       count;

  logic [3:0]       group_count;
  logic [5:0]       stream_count;
  logic [4:0]       free_count;
  logic [D-1:0][R-1:0] fill_offset;
  logic [Q-1:0][R-1:0] queue_offset;
  logic [7:0][R-1:0] group_offset;
  logic [D-1:0]     fill_any;
  logic [D-1:0][102:0] fill_data;
  logic [D-1:0]     write;
  logic [D-1:0]     valid_next;
  logic [D-1:0]     live;
  logic [D-1:0]     live_next;
  logic [D-1:0][1:0] age;
  logic [R-1:0]     queue_holds;
  logic [D-1:0]     fill_from_queue;
  logic [D-1:0]     from_group;
  logic [R:0]       stream_exactly;
  logic             queue_empty;

  logic [R:1]       taken_at_least;
  logic [3:0]       stream_taken;
  logic [5:0]       count_base;
  logic [D:0]       leave_exactly;
  logic [4:0]       count_next;
  logic [D-1:0]     next_head;
  logic [D-1:0]     next_tail;

  logic             payload_clk;

  assign clear = rst | flush;

  // offset of each free position from the tail
  always_comb begin
    for (int w = 0; w < D; w++) begin
      for (int offset = 0; offset < R; offset++) begin
        fill_offset[w][offset] = tail[(w - offset + D) % D];
      end
    end
  end

  // stream offsets: the queue first, then the group
  always_comb begin
    group_count = '0;
    for (int b = 0; b < 8; b++) begin
      group_count = group_count + {3'd0, group_valid[b]};
    end
  end

  assign stream_count = queue_count + {2'd0, group_count};

  always_comb begin
    for (int slot = 0; slot < Q; slot++) begin
      for (int offset = 0; offset < R; offset++) begin
        queue_offset[slot][offset] = queue_head[(slot - offset + Q) % Q] & (queue_count > 6'(offset));
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int offset = 0; offset < R; offset++) begin
        group_offset[b][offset] = group_valid[b] & (queue_count + {3'd0, 3'(b) - group_first} == 6'(offset));
      end
    end
  end

  // fill multiplexer
  always_comb begin
    for (int w = 0; w < D; w++) begin
      fill_any[w] = 1'b0;
      fill_data[w] = '0;
      for (int slot = 0; slot < Q; slot++) begin
        if (slot % QUEUE_STEP == w % QUEUE_STEP) begin
          fill_any[w] = fill_any[w] | (|(fill_offset[w] & queue_offset[slot]));
          fill_data[w] = fill_data[w] | ({103{|(fill_offset[w] & queue_offset[slot])}} & queue_entry[slot]);
        end
      end
      for (int b = 0; b < 8; b++) begin
        if (b % BANK_STEP == w % BANK_STEP) begin
          fill_any[w] = fill_any[w] | (|(fill_offset[w] & group_offset[b]));
          fill_data[w] = fill_data[w] | ({103{|(fill_offset[w] & group_offset[b])}} & group_entry[b]);
        end
      end
    end
  end

  // A position is written when it is free now or its entry leaves this cycle.
  assign write = fill_any & (~valid | leave) & {D{~clear}};

  // entry state
  assign valid_next = write | (valid & ~leave);

  always_ff @(posedge clk) begin
    if (clear) begin
      valid <= '0;
      claimed <= '0;
    end else begin
      valid <= valid_next;
      claimed <= ~write & (claimed | claim);
    end
  end

  mof_clock_gate payload_gate (
    .clk(clk),
    .enable((queue_count != 6'd0) | (group_valid != 8'd0)),
    .test_enable(test_mode),
    .gated_clk(payload_clk)
  );

  for (genvar w = 0; w < D; w++) begin : payload_g
    always_ff @(posedge payload_clk) begin
      if (write[w]) begin
        entry_data[w] <= fill_data[w];
      end
    end
  end

  // micro-ops taken from the stream
  // With f positions free, x are taken when the entry x-f-1 places from the
  // head leaves. That entry sits x-1 places after the tail, so the late leave
  // bits only pass one multiplexer on the registered tail.
  assign free_count = 5'(D) - count;

  always_comb begin
    for (int x = 1; x <= R; x++) begin
      taken_at_least[x] = free_count >= 5'(x);
      for (int w = 0; w < D; w++) begin
        taken_at_least[x] = taken_at_least[x] | (tail[w] & leave[(w + x - 1) % D]);
      end
      taken_at_least[x] = taken_at_least[x] & (stream_count >= 6'(x));
    end
  end

  always_comb begin
    taken[0] = ~taken_at_least[1];
    for (int x = 1; x < R; x++) begin
      taken[x] = taken_at_least[x] & ~taken_at_least[x+1];
    end
    taken[R] = taken_at_least[R];
  end

  // occupancy
  // Every free position is refilled up to the stream and R a cycle, so the
  // new count is min(D, count - leaving + min(R, stream)). The leaving count
  // comes late and picks one of the values formed ahead.
  assign stream_taken = (stream_count >= 6'(R)) ? 4'(R) : stream_count[3:0];
  assign count_base = {1'b0, count} + {2'd0, stream_taken};

  always_comb begin
    leave_exactly[0] = ~advance[0];
    for (int k = 1; k < D; k++) begin
      leave_exactly[k] = advance[k-1] & ~advance[k];
    end
    leave_exactly[D] = advance[D-1];
  end

  always_comb begin
    count_next = '0;
    for (int k = 0; k <= D; k++) begin
      logic [5:0] left;
      left = count_base - 6'(k);
      if (left > 6'(D)) begin
        left = 6'(D);
      end
      count_next = count_next | ({5{leave_exactly[k]}} & left[4:0]);
    end
  end

  // head and tail
  // When every entry of a full window leaves, the head comes back to its own
  // position.
  always_comb begin
    for (int w = 0; w < D; w++) begin
      if (head[w]) begin
        next_head[w] = ~leave[w] | leave[(w - 1 + D) % D];
      end else begin
        next_head[w] = leave[(w - 1 + D) % D] & ~leave[w];
      end
      next_tail[w] = 1'b0;
      for (int x = 0; x <= R; x++) begin
        next_tail[w] = next_tail[w] | (taken[x] & tail[(w - x + 2 * D) % D]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      head <= D'(1);
      tail <= D'(1);
      count <= '0;
    end else begin
      head <= next_head;
      tail <= next_tail;
      count <= count_next;
    end
  end

  // registered select term
  // The selector needs, early in its cycle, whether an entry's producer is
  // still in the window. It is formed here from the next head and the
  // refill, as the selector would form it from the registered state.
  always_comb begin
    for (int w = 0; w < D; w++) begin
      logic [5:0] link;
      link = write[w] ? fill_data[w][101:96] : entry_data[w][101:96];
      live_next[w] = 1'b0;
      for (int distance = 1; distance <= 6; distance++) begin
        logic producer_in;
        producer_in = 1'b1;
        for (int age = 0; age < distance; age++) begin
          producer_in = producer_in & ~next_head[(w - age + D) % D];
        end
        live_next[w] = live_next[w] | (link[distance-1] & producer_in);
      end
      live_next[w] = live_next[w] & valid_next[w];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      live <= '0;
    end else begin
      live <= live_next;
    end
  end

  // age since the pair check
  // The age counts the edges after an entry's pair check that leave the
  // prefetch queue empty, and includes the current cycle when the queue is
  // empty now. An entry straight from the pair check skips its first cycle,
  // whose opening edge was its own pair check. Edges that leave micro-ops in
  // the queue do not count, because a consumer may wait there for room.
  // The queue is empty after an edge that takes the whole stream; we keep
  // our own copy of that bit, so that the ages add no load to the queue
  // count.
  always_comb begin
    for (int offset = 0; offset < R; offset++) begin
      queue_holds[offset] = queue_count > 6'(offset);
    end
    for (int w = 0; w < D; w++) begin
      fill_from_queue[w] = |(fill_offset[w] & queue_holds);
    end
    for (int x = 0; x <= R; x++) begin
      stream_exactly[x] = stream_count == 6'(x);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_empty <= 1'b1;
    end else begin
      queue_empty <= |(taken & stream_exactly);
    end
  end

  always_ff @(posedge clk) begin
    from_group <= write & ~fill_from_queue & {D{~clear}};
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < D; w++) begin
      if (clear | write[w]) begin
        age[w] <= 2'd0;
      end else if (queue_empty & ~from_group[w] & (age[w] != 2'd3)) begin
        age[w] <= age[w] + 2'd1;
      end
    end
  end

  always_comb begin
    for (int w = 0; w < D; w++) begin
      entry_aged[w] = age[w][1] & (age[w][0] | queue_empty);
    end
  end

  assign entry_live = live;
  assign entry_valid = valid;
  assign entry_claimed = claimed;
  assign window_count = count;

endmodule
