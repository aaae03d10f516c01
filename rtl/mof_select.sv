// Slot selection over the scan window
//
// The walk runs in window positions. A prefix scan around the circle, cut at
// the head, counts the candidates up to each entry in age order, and a second
// one collects the candidates that must wait for their consumer. An entry
// leaves when the count up to it is within the slot limit and no waiting
// candidate is at or before it, so no second walk looks for the first stop.
module mof_select #(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic [WINDOW_DEPTH-1:0]       entry_valid,
  input  logic [WINDOW_DEPTH-1:0]       entry_claimed,
  input  logic [WINDOW_DEPTH-1:0]       entry_live,
  input  logic [WINDOW_DEPTH-1:0]       entry_producer,
  input  logic [WINDOW_DEPTH-1:0]       entry_aged,
  input  logic [WINDOW_DEPTH-1:0][5:0]  entry_link,
  input  logic [WINDOW_DEPTH-1:0]       head,
  input  logic                          younger_empty,
  input  logic [5:0]                    credits,
  input  logic                          hold,
  output logic [WINDOW_DEPTH-1:0]       leave,
  output logic [WINDOW_DEPTH-1:0]       claim,
  output logic [WINDOW_DEPTH-1:0]       advance,
  output logic [WINDOW_DEPTH-1:0][5:0]  live_link,
  output logic [7:0][WINDOW_DEPTH-1:0]  slot_select,
  output logic [7:0]                    slot_valid
);

  function automatic int level_count(input int depth);
    int levels;
    levels = 0;
    while ((1 << levels) < depth) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int D = WINDOW_DEPTH;
  localparam int LEVELS = level_count(D);

  // Counts are thermometer codes saturating at 9: bit x means "at least x",
  // and bit 0 is always set. Nine is needed to tell a ninth candidate from
  // the eighth under a limit of eight.
  function automatic logic [9:0] thermometer_sum(input logic [9:0] left, input logic [9:0] right);
    logic [9:0] sum;
    sum = '0;
    for (int i = 0; i <= 9; i++) begin
      sum = sum | ({10{left[i]}} & (right << i));
    end
    return sum;
  endfunction

  // Kogge-Stone scan around the circle, each position counting itself and
  // the positions before it back to the head. A span that has reached the
  // head takes nothing more from below.
  function automatic logic [D-1:0][9:0] candidates_from_head(input logic [D-1:0] bits, input logic [D-1:0] start);
    logic [LEVELS:0][D-1:0][9:0] prefix;
    logic [LEVELS:0][D-1:0]      reached;
    for (int w = 0; w < D; w++) begin
      prefix[0][w] = {8'd0, bits[w], 1'b1};
      reached[0][w] = start[w];
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int w = 0; w < D; w++) begin
        logic [9:0] below;
        below = prefix[level][(w - (1 << level) + D) % D];
        if (reached[level][w]) begin
          below = 10'd1;
        end
        prefix[level+1][w] = thermometer_sum(prefix[level][w], below);
        reached[level+1][w] = reached[level][w] | reached[level][(w - (1 << level) + D) % D];
      end
    end
    return prefix[LEVELS];
  endfunction

  // The same scan for a plain OR.
  function automatic logic [D-1:0] any_from_head(input logic [D-1:0] bits, input logic [D-1:0] start);
    logic [LEVELS:0][D-1:0] prefix;
    logic [LEVELS:0][D-1:0] reached;
    prefix[0] = bits;
    reached[0] = start;
    for (int level = 0; level < LEVELS; level++) begin
      for (int w = 0; w < D; w++) begin
        prefix[level+1][w] = prefix[level][w] | (~reached[level][w] & prefix[level][(w - (1 << level) + D) % D]);
        reached[level+1][w] = reached[level][w] | reached[level][(w - (1 << level) + D) % D];
      end
    end
    return prefix[LEVELS];
  endfunction

  logic [D-1:0][6:1] age_at_least;
  logic [D-1:0]      fuse;
  logic [D-1:0]      candidate;

  logic [D-1:0]      settled_by_younger;
  logic [D-1:0]      among_oldest;
  logic              full;
  logic [D-1:0]      wait_consumer;

  logic [D-1:0]      wait_stop;
  logic [D-1:0][9:0] up_to;
  logic [D-1:0]      waited;
  logic [D-1:0][7:0] ahead_exactly;
  logic [8:0]        limit;
  logic [7:0]        limit_above;
  logic [D-1:0]      over_limit;

  logic [D-1:0]      formed;

  // producer still in the window
  always_comb begin
    for (int w = 0; w < D; w++) begin
      for (int distance = 1; distance <= 6; distance++) begin
        age_at_least[w][distance] = 1'b1;
        for (int age = 0; age < distance; age++) begin
          age_at_least[w][distance] = age_at_least[w][distance] & ~head[(w - age + D) % D];
        end
      end
    end
  end

  always_comb begin
    for (int w = 0; w < D; w++) begin
      for (int distance = 1; distance <= 6; distance++) begin
        live_link[w][distance-1] = entry_valid[w] & entry_link[w][distance-1] & age_at_least[w][distance];
      end
    end
  end

  // consumer of each entry
  always_comb begin
    for (int w = 0; w < D; w++) begin
      fuse[w] = 1'b0;
      for (int distance = 1; distance <= 6; distance++) begin
        fuse[w] = fuse[w] | live_link[(w + distance) % D][distance-1];
      end
    end
  end

  // The window registers the OR of live_link as entry_live, so that the
  // candidates are known at the start of the cycle.
  assign candidate = entry_valid & ~entry_claimed & ~entry_live;

  // positions seen from the head
  // An entry six places younger is settled only when the six positions after
  // it do not wrap past the head.
  always_comb begin
    full = 1'b0;
    for (int w = 0; w < D; w++) begin
      settled_by_younger[w] = entry_valid[(w + 6) % D];
      for (int step = 1; step <= 6; step++) begin
        settled_by_younger[w] = settled_by_younger[w] & ~head[(w + step) % D];
      end
      among_oldest[w] = 1'b0;
      for (int age = 0; age < 8; age++) begin
        among_oldest[w] = among_oldest[w] | head[(w - age + D) % D];
      end
      full = full | (head[w] & entry_valid[(w - 1 + D) % D]);
    end
  end

  // A possible producer waits until six younger entries are known, or
  // nothing younger is left in the block, or it has been in the window for
  // three cycles, which bounds the latency. A full window also settles the
  // eight oldest entries, which keeps eight a cycle moving at small depths.
  assign wait_consumer = entry_producer & ~entry_aged & ~fuse & {D{~younger_empty}} & ~settled_by_younger & ~(among_oldest & {D{full}});

  // candidates and waits up to each entry
  assign wait_stop = candidate & wait_consumer;
  assign up_to = candidates_from_head(candidate, head);
  assign waited = any_from_head(wait_stop, head);

  always_comb begin
    for (int w = 0; w < D; w++) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (head[w]) begin
          ahead_exactly[w][slot] = (slot == 0);
        end else begin
          ahead_exactly[w][slot] = up_to[(w - 1 + D) % D][slot] & ~up_to[(w - 1 + D) % D][slot+1];
        end
      end
    end
  end

  // slot limit, one-hot and as "more than s"
  always_comb begin
    limit = '0;
    if (hold | (credits == 6'd0)) begin
      limit[0] = 1'b1;
    end else if (credits >= 6'd8) begin
      limit[8] = 1'b1;
    end else begin
      limit[{1'b0, credits[2:0]}] = 1'b1;
    end
    for (int slot = 0; slot < 8; slot++) begin
      limit_above[slot] = |(limit >> (slot + 1));
    end
  end

  // leaving entries
  // The walk stops at the candidate that would form slot L+1, or at the
  // first candidate that waits. So an entry leaves when at most L candidates
  // are at or before it and none of them waits.
  always_comb begin
    for (int w = 0; w < D; w++) begin
      over_limit[w] = |(limit & up_to[w][9:1]);
    end
  end

  assign leave = entry_valid & ~waited & ~over_limit;

  // leaving entries in age order, for the window's counts
  always_comb begin
    for (int age = 0; age < D; age++) begin
      advance[age] = 1'b0;
      for (int w = 0; w < D; w++) begin
        advance[age] = advance[age] | (head[w] & leave[(w + age) % D]);
      end
    end
  end

  // slots in walk order
  // Slot s is formed when the candidate with s in front of it exists, s is
  // below the limit and no candidate up to it waits.
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      logic present;
      present = 1'b0;
      for (int w = 0; w < D; w++) begin
        slot_select[slot][w] = candidate[w] & ahead_exactly[w][slot];
        present = present | (slot_select[slot][w] & ~waited[w]);
      end
      slot_valid[slot] = present & limit_above[slot];
    end
  end

  // A consumer behind the stop whose producer formed a fused slot is claimed.
  assign formed = candidate & leave;

  always_comb begin
    for (int w = 0; w < D; w++) begin
      claim[w] = 1'b0;
      for (int distance = 1; distance <= 6; distance++) begin
        claim[w] = claim[w] | (live_link[w][distance-1] & formed[(w - distance + D) % D]);
      end
    end
  end

endmodule
