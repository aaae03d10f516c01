// Decoded micro-op buffer: input register, sixteen macros and read stages
//
// Lanes taken from decode are held for one cycle in the input register and
// then rotated by the tail so that micro-op i lands in bank i mod 8 at
// address (i div 8) mod 32. Each cycle up to eight of the oldest unread
// micro-ops are issued, no more than the engine has room for counting what
// is already in flight. An issue goes through the read address register,
// the macro read and the capture register, which presents the group to the
// pair check in bank order.
module mof_buffer #(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         test_mode,
  input  logic [7:0]   dec_valid,
  input  logic [735:0] dec_uop,
  input  logic         flush_valid,
  output logic         dec_ready,
  input  logic [5:0]   engine_count,
  output logic [7:0]   group_valid,
  output logic [735:0] group_uop,
  output logic [2:0]   group_first,
  output logic [7:0][6:1] group_older,
  output logic         front_empty
);

  localparam int PREFETCH_DEPTH = 8 * ((48 - WINDOW_DEPTH + 7) / 8);
  localparam logic [6:0] ENGINE_ROOM = 7'(WINDOW_DEPTH + PREFETCH_DEPTH);
  localparam logic [8:0] READY_LIMIT = 9'd248;

  logic        clear;
  logic        ready;
  logic [7:0]  leading;
  logic [8:0]  take_exactly;
  logic        take_any;
  logic        fits;
  logic [7:0]  tail;
  logic [8:0]  unissued;
  logic [7:0]  issue_pointer;
  logic [6:0]  room;
  logic [8:1]  issue_at_least;
  logic [8:0]  issue_exactly;
  logic [3:0]  issue_count;
  logic [8:0][8:0] after_issue;
  logic [6:0]  room_left;
  logic [7:0]  tail_next;
  logic [8:0]  unissued_next;
  logic [7:0]  issue_pointer_next;
  logic [6:0]  room_next;

  logic [7:0]  input_valid;
  logic [7:0]  input_base;
  logic        input_clk;
  logic [91:0] input_lane [8];

  logic [7:0]  write_enable;
  logic [4:0]  write_address [8];
  logic [91:0] write_data [8];

  logic [7:0]  address_valid;
  logic [4:0]  address_word [8];
  logic [2:0]  address_first;
  logic [3:0]  address_count;

  logic [7:0]  data_valid;
  logic [2:0]  data_first;
  logic [3:0]  data_count;
  logic [91:0] read_data [8];

  logic [7:0]  capture_valid;
  logic [2:0]  capture_first;
  logic [7:0][6:1] capture_older;
  logic        capture_clk;
  logic [91:0] capture_uop [8];

  assign clear = rst | flush;

  // lanes taken from decode
  assign leading[0] = dec_valid[0];

  for (genvar k = 1; k < 8; k++) begin : leading_g
    assign leading[k] = leading[k-1] & dec_valid[k];
  end

  // lanes taken, one-hot
  always_comb begin
    take_exactly[0] = ~(ready & leading[0]);
    for (int k = 1; k < 8; k++) begin
      take_exactly[k] = ready & leading[k-1] & ~leading[k];
    end
    take_exactly[8] = ready & leading[7];
  end

  assign take_any = ready & dec_valid[0];

  // decode ready
  // The occupancy after the edge is unissued plus the lanes taken now, so the
  // limit is checked for every possible take and the one that happens is
  // picked by the late dec_valid.
  always_comb begin
    fits = unissued <= READY_LIMIT;
    for (int k = 0; k < 8; k++) begin
      if (ready & leading[k]) begin
        fits = fits & (unissued <= READY_LIMIT - 9'(k + 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= ~flush_valid & (flush | fits);
    end
  end

  // No transfer is offered while the core reset is seen, its first cycle included
  assign dec_ready = ready & ~rst;

  // input register
  always_ff @(posedge clk) begin
    if (clear) begin
      input_valid <= '0;
    end else begin
      input_valid <= leading & {8{ready}};
    end
  end

  always_ff @(posedge clk) begin
    input_base <= tail;
  end

  mof_clock_gate input_gate (
    .clk(clk),
    .enable(ready),
    .test_enable(test_mode),
    .gated_clk(input_clk)
  );

  for (genvar k = 0; k < 8; k++) begin : input_g
    always_ff @(posedge input_clk) begin
      input_lane[k] <= dec_uop[92*k+:92];
    end
  end

  // issue count
  // Up to eight are issued, no more than are unissued and no more than
  // room - engine_count, the engine's room left behind the stages in flight.
  always_comb begin
    for (int k = 1; k <= 8; k++) begin
      issue_at_least[k] = (unissued >= 9'(k)) & (room >= 7'(k)) & ({1'b0, engine_count} <= room - 7'(k));
    end
    issue_exactly[0] = ~issue_at_least[1];
    for (int k = 1; k < 8; k++) begin
      issue_exactly[k] = issue_at_least[k] & ~issue_at_least[k+1];
    end
    issue_exactly[8] = issue_at_least[8];
    issue_count = '0;
    for (int k = 1; k <= 8; k++) begin
      issue_count = issue_count | ({4{issue_exactly[k]}} & 4'(k));
    end
  end

  // pointers
  // The take comes late from the decode port and the issue late from the
  // engine counts, so each pointer picks one of the values formed ahead.
  // The unissued count is first formed for every take from the issue, so
  // that the decode port's lanes only drive the last select.
  assign room_left = ENGINE_ROOM - {3'd0, address_count} - {3'd0, data_count};

  always_comb begin
    for (int take = 0; take <= 8; take++) begin
      after_issue[take] = '0;
      for (int issue = 0; issue <= 8; issue++) begin
        after_issue[take] = after_issue[take] | ({9{issue_exactly[issue]}} & (unissued + 9'(take - issue)));
      end
    end
  end

  always_comb begin
    tail_next = '0;
    issue_pointer_next = '0;
    room_next = '0;
    unissued_next = '0;
    for (int k = 0; k <= 8; k++) begin
      tail_next = tail_next | ({8{take_exactly[k]}} & (tail + 8'(k)));
      issue_pointer_next = issue_pointer_next | ({8{issue_exactly[k]}} & (issue_pointer + 8'(k)));
      room_next = room_next | ({7{issue_exactly[k]}} & (room_left - 7'(k)));
    end
    for (int take = 0; take <= 8; take++) begin
      unissued_next = unissued_next | ({9{take_exactly[take]}} & after_issue[take]);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      tail <= '0;
      unissued <= '0;
      issue_pointer <= '0;
      room <= ENGINE_ROOM;
    end else begin
      tail <= tail_next;
      unissued <= unissued_next;
      issue_pointer <= issue_pointer_next;
      room <= room_next;
    end
  end

  // write rotation
  for (genvar b = 0; b < 8; b++) begin : write_g
    logic [2:0] lane;

    assign lane = 3'(b) - input_base[2:0];
    assign write_enable[b] = input_valid[lane];
    assign write_address[b] = 5'((input_base + {5'd0, lane}) >> 3);
    assign write_data[b] = input_lane[lane];
  end

  // read address stage
  for (genvar b = 0; b < 8; b++) begin : address_g
    logic [2:0] offset;

    assign offset = 3'(b) - issue_pointer[2:0];

    always_ff @(posedge clk) begin
      if (clear) begin
        address_valid[b] <= 1'b0;
      end else begin
        address_valid[b] <= issue_at_least[{1'b0, offset} + 4'd1];
      end
    end

    always_ff @(posedge clk) begin
      address_word[b] <= 5'((issue_pointer + {5'd0, offset}) >> 3);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      address_count <= '0;
    end else begin
      address_count <= issue_count;
    end
  end

  always_ff @(posedge clk) begin
    address_first <= issue_pointer[2:0];
  end

  // banks
  for (genvar b = 0; b < 8; b++) begin : bank_g
    mof_sram_2p half0 (
      .clk(clk),
      .write_enable(write_enable[b]),
      .write_address(write_address[b]),
      .write_data(write_data[b][45:0]),
      .read_enable(address_valid[b]),
      .read_address(address_word[b]),
      .read_data(read_data[b][45:0])
    );

    mof_sram_2p half1 (
      .clk(clk),
      .write_enable(write_enable[b]),
      .write_address(write_address[b]),
      .write_data(write_data[b][91:46]),
      .read_enable(address_valid[b]),
      .read_address(address_word[b]),
      .read_data(read_data[b][91:46])
    );
  end

  // read data stage
  always_ff @(posedge clk) begin
    if (clear) begin
      data_valid <= '0;
      data_count <= '0;
    end else begin
      data_valid <= address_valid;
      data_count <= address_count;
    end
  end

  always_ff @(posedge clk) begin
    data_first <= address_first;
  end

  // capture register
  // The macro outputs are captured with no logic in front. Banks not read in
  // the cycle hold their last word and are marked invalid.
  always_ff @(posedge clk) begin
    if (clear) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_first <= data_first;
  end

  // The pair check muxes every predecessor by these bits, so they are decoded
  // from the first bank one stage early instead of fanning out capture_first.
  for (genvar b = 0; b < 8; b++) begin : older_g
    for (genvar back = 1; back <= 6; back++) begin : back_g
      always_ff @(posedge clk) begin
        capture_older[b][back] <= 3'(b) - data_first >= 3'(back);
      end
    end
  end

  mof_clock_gate capture_gate (
    .clk(clk),
    .enable(data_valid != 8'd0),
    .test_enable(test_mode),
    .gated_clk(capture_clk)
  );

  for (genvar b = 0; b < 8; b++) begin : capture_g
    always_ff @(posedge capture_clk) begin
      capture_uop[b] <= read_data[b];
    end

    assign group_uop[92*b+:92] = capture_uop[b];
  end

  assign group_valid = capture_valid;
  assign group_first = capture_first;
  assign group_older = capture_older;

  // front empty, registered for the select loop
  always_ff @(posedge clk) begin
    if (clear) begin
      front_empty <= 1'b1;
    end else begin
      front_empty <= (unissued == 9'd0) & ~take_any & (address_count == 4'd0) & (data_count == 4'd0);
    end
  end

endmodule
