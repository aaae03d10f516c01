// Leave bits of the selector: a run from the head over valid entries
module select_leave_check (
  input  logic [15:0]       entry_valid,
  input  logic [15:0]       entry_claimed,
  input  logic [15:0]       entry_live,
  input  logic [15:0]       entry_producer,
  input  logic [15:0][5:0]  entry_link,
  input  logic [15:0]       head,
  input  logic              younger_empty,
  input  logic [5:0]        credits,
  input  logic              hold
);

  localparam int D = 16;

  logic [D-1:0]       leave;
  logic [D-1:0]       claim;
  logic [D-1:0]       advance;
  logic [D-1:0][5:0]  live_link;
  logic [7:0][D-1:0]  slot_select;
  logic [7:0]         slot_valid;

  mof_select select (
    .entry_valid(entry_valid),
    .entry_claimed(entry_claimed),
    .entry_live(entry_live),
    .entry_producer(entry_producer),
    .entry_link(entry_link),
    .head(head),
    .younger_empty(younger_empty),
    .credits(credits),
    .hold(hold),
    .leave(leave),
    .claim(claim),
    .advance(advance),
    .live_link(live_link),
    .slot_select(slot_select),
    .slot_valid(slot_valid)
  );

  // The window's head is one-hot once it has been cleared, it holds no
  // entries before that, and its valid entries run from the head. The
  // refill proof proves these facts of the window.
  always_comb begin
    assume (($countones(head) == 1) || (entry_valid == '0));
    for (int w = 0; w < D; w++) begin
      if (!head[w]) begin
        assume (!entry_valid[w] || entry_valid[(w + D - 1) % D]);
      end
    end
    for (int w = 0; w < D; w++) begin
      assert (!leave[w] || entry_valid[w]);
      if (!head[w]) begin
        assert (!leave[w] || leave[(w + D - 1) % D]);
      end
    end
  end

endmodule
