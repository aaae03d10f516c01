// Nonadjacent macro-op fusion unit between decode and rename
module mof #(
  parameter int WINDOW_DEPTH = 16,
  parameter int RENAME_CREDITS = 40
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   dec_valid,
  input  logic [735:0] dec_uop,
  output logic         dec_ready,
  output logic [7:0]   ren_valid,
  output logic [959:0] ren_uop,
  input  logic [3:0]   ren_credit,
  input  logic         flush_valid,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int D = WINDOW_DEPTH;
  localparam int QUEUE_DEPTH = 8 * ((48 - WINDOW_DEPTH + 7) / 8);
  localparam int REFILL_LIMIT = (WINDOW_DEPTH < 14) ? WINDOW_DEPTH : 8;

  logic                        rst;
  logic                        apb_reset;
  logic                        core_reset_seen;
  logic                        apb_reset_seen;
  logic                        flush;

  logic [5:0]                  engine_count;
  logic [7:0]                  group_valid;
  logic [7:0][91:0]            group_uop;
  logic [2:0]                  group_first;
  logic [7:0][6:1]             group_older;
  logic                        front_empty;
  logic [7:0]                  class_enable;
  logic [7:0][102:0]           group_entry;

  logic [QUEUE_DEPTH-1:0][102:0] queue_entry;
  logic [QUEUE_DEPTH-1:0]      queue_head;
  logic [5:0]                  queue_count;

  logic [D-1:0]                entry_valid;
  logic [D-1:0]                entry_claimed;
  logic [D-1:0][102:0]         entry_data;
  logic [D-1:0][91:0]          entry_uop;
  logic [D-1:0]                entry_first_source;
  logic [D-1:0][5:0]           entry_link;
  logic [D-1:0][2:0]           entry_class;
  logic [D-1:0]                entry_producer;
  logic [D-1:0]                entry_live;
  logic [D-1:0]                entry_aged;
  logic [D-1:0]                head;
  logic [4:0]                  window_count;
  logic [REFILL_LIMIT:0]       taken;

  logic                        younger_empty;
  logic [5:0]                  credits;
  logic [D-1:0]                leave;
  logic [D-1:0]                claim;
  logic [D-1:0]                advance;
  logic [D-1:0][5:0]           live_link;
  logic [7:0][D-1:0]           slot_select;
  logic [7:0]                  slot_valid;
  logic [3:0]                  slots_pending;
  logic [7:0]                  slot_fused;
  logic [7:0][2:0]             slot_class;

  logic                        request;
  logic [11:0]                 held_address;
  logic [31:0]                 held_wdata;
  logic                        held_write;
  logic                        acknowledge;
  logic [31:0]                 core_rdata;
  logic                        core_error;

  // resets
  mof_reset_sync core_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .reset(rst)
  );

  mof_reset_sync apb_reset_sync (
    .clk(pclk),
    .reset_n(presetn),
    .reset(apb_reset)
  );

  mof_reset_sync core_reset_to_apb (
    .clk(pclk),
    .reset_n(rst_n),
    .reset(core_reset_seen)
  );

  mof_reset_sync apb_reset_to_core (
    .clk(clk),
    .reset_n(presetn),
    .reset(apb_reset_seen)
  );

  // flush register
  always_ff @(posedge clk) begin
    if (rst) begin
      flush <= 1'b0;
    end else begin
      flush <= flush_valid;
    end
  end

  // buffer and read stages
  mof_buffer #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) buffer (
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

  // pair check
  mof_pair_check pair_check (
    .clk(clk),
    .rst(rst),
    .flush(flush),
    .group_valid(group_valid),
    .group_uop(group_uop),
    .group_older(group_older),
    .class_enable(class_enable),
    .group_entry(group_entry)
  );

  // prefetch queue and window
  mof_prefetch #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) prefetch (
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

  mof_window #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) window (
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
    .entry_aged(entry_aged),
    .head(head),
    .window_count(window_count),
    .taken(taken)
  );

  assign engine_count = queue_count + {1'b0, window_count};
  assign younger_empty = front_empty & (queue_count == 6'd0);

  for (genvar w = 0; w < D; w++) begin : entry_g
    assign entry_uop[w] = entry_data[w][91:0];
    assign entry_class[w] = entry_data[w][94:92];
    assign entry_first_source[w] = entry_data[w][95];
    assign entry_link[w] = entry_data[w][101:96];
    assign entry_producer[w] = entry_data[w][102];
  end

  // selection
  mof_select #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) select (
    .entry_valid(entry_valid),
    .entry_claimed(entry_claimed),
    .entry_live(entry_live),
    .entry_producer(entry_producer),
    .entry_aged(entry_aged),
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

  // slots to rename
  mof_merge #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) merge (
    .clk(clk),
    .rst(rst),
    .flush(flush),
    .test_mode(test_mode),
    .entry_uop(entry_uop),
    .entry_class(entry_class),
    .entry_first_source(entry_first_source),
    .entry_link(entry_link),
    .entry_valid(entry_valid),
    .live_link(live_link),
    .slot_select(slot_select),
    .slot_valid(slot_valid),
    .ren_valid(ren_valid),
    .ren_uop(ren_uop),
    .slots_pending(slots_pending),
    .slot_fused(slot_fused),
    .slot_class(slot_class)
  );

  mof_credit #(
    .RENAME_CREDITS(RENAME_CREDITS)
  ) credit (
    .clk(clk),
    .rst(rst),
    .flush(flush),
    .ren_credit(ren_credit),
    .slot_valid(slot_valid),
    .slots_pending(slots_pending),
    .credits(credits)
  );

  // register port
  mof_csr csr (
    .pclk(pclk),
    .apb_reset(apb_reset),
    .core_reset_seen(core_reset_seen),
    .apb_psel(apb_psel),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request(request),
    .held_address(held_address),
    .held_wdata(held_wdata),
    .held_write(held_write),
    .acknowledge(acknowledge),
    .core_rdata(core_rdata),
    .core_error(core_error)
  );

  mof_csr_core #(
    .WINDOW_DEPTH(WINDOW_DEPTH),
    .RENAME_CREDITS(RENAME_CREDITS)
  ) csr_core (
    .clk(clk),
    .rst(rst),
    .apb_reset_seen(apb_reset_seen),
    .test_mode(test_mode),
    .request(request),
    .held_address(held_address),
    .held_wdata(held_wdata),
    .held_write(held_write),
    .acknowledge(acknowledge),
    .core_rdata(core_rdata),
    .core_error(core_error),
    .class_enable(class_enable),
    .slot_fused(slot_fused),
    .slot_class(slot_class)
  );

  // Scan chains are stitched after placement, so the ports are only tied
  // off here. The unused test inputs are gathered into one loadless net for
  // lint.
  logic unused_test_inputs;

  assign unused_test_inputs = ^{scan_en, scan_in};
  assign scan_out = '0;

endmodule
