// Prefetch queue between the pair check and the window
//
// Micro-op i is kept at position i mod QUEUE_DEPTH, so every position is
// written from one fixed bank. The whole arriving group is written behind the
// tail, and the head then steps over what the window took. Entries that the
// window took in the same cycle are left behind the head and never read.
module mof_prefetch #(
  parameter int WINDOW_DEPTH = 16,
  localparam int QUEUE_DEPTH = 8 * ((48 - WINDOW_DEPTH + 7) / 8),
  localparam int REFILL_LIMIT = (WINDOW_DEPTH < 14) ? WINDOW_DEPTH : 8
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          flush,
  input  logic                          test_mode,
  input  logic [7:0]                    group_valid,
  input  logic [7:0][102:0]             group_entry,
  input  logic [REFILL_LIMIT:0]         taken,
  output logic [QUEUE_DEPTH-1:0][102:0] queue_entry,
  output logic [QUEUE_DEPTH-1:0]        queue_head,
  output logic [5:0]                    queue_count
);

  localparam int Q = QUEUE_DEPTH;
  localparam int R = REFILL_LIMIT;

  logic         clear;
  logic [Q-1:0] head;
  logic [Q-1:0] tail;
  logic [5:0]   count;
  logic [8:0]   group_size;
  logic [3:0]   group_count;
  logic [5:0]   count_base;
  logic [5:0]   count_next;
  logic [Q-1:0] write;
  logic [Q-1:0] next_head;
  logic [Q-1:0] next_tail;
  logic         queue_clk;

  assign clear = rst | flush;

  // group size, one-hot and binary
  always_comb begin
    group_count = '0;
    for (int b = 0; b < 8; b++) begin
      group_count = group_count + {3'd0, group_valid[b]};
    end
    group_size = '0;
    group_size[group_count] = 1'b1;
  end

  // The taken count comes late from the window, so it picks one of the
  // counts formed ahead.
  assign count_base = count + {2'd0, group_count};

  always_comb begin
    count_next = '0;
    for (int x = 0; x <= R; x++) begin
      count_next = count_next | ({6{taken[x]}} & (count_base - 6'(x)));
    end
  end

  // writes behind the tail
  always_comb begin
    for (int slot = 0; slot < Q; slot++) begin
      write[slot] = 1'b0;
      for (int offset = 0; offset < 8; offset++) begin
        write[slot] = write[slot] | tail[(slot - offset + Q) % Q];
      end
      write[slot] = write[slot] & group_valid[slot % 8];
    end
  end

  mof_clock_gate queue_gate (
    .clk(clk),
    .enable(group_valid != 8'd0),
    .test_enable(test_mode),
    .gated_clk(queue_clk)
  );

  for (genvar slot = 0; slot < Q; slot++) begin : entry_g
    always_ff @(posedge queue_clk) begin
      if (write[slot]) begin
        queue_entry[slot] <= group_entry[slot % 8];
      end
    end
  end

  // pointers
  always_comb begin
    for (int slot = 0; slot < Q; slot++) begin
      next_head[slot] = 1'b0;
      next_tail[slot] = 1'b0;
      for (int x = 0; x <= R; x++) begin
        next_head[slot] = next_head[slot] | (taken[x] & head[(slot - x + Q) % Q]);
      end
      for (int x = 0; x <= 8; x++) begin
        next_tail[slot] = next_tail[slot] | (group_size[x] & tail[(slot - x + Q) % Q]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      head <= Q'(1);
      tail <= Q'(1);
      count <= '0;
    end else begin
      head <= next_head;
      tail <= next_tail;
      count <= count_next;
    end
  end

  assign queue_head = head;
  assign queue_count = count;

endmodule
