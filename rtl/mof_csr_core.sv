// Register port, core side: class enables and fused-pair counters
//
// A request toggle that differs from our acknowledge starts one access on
// the transfer held by the pclk side. The access loads the read data and
// error that the pclk side picks up, and sets the acknowledge equal to the
// request. Fused slots are counted from the slot register and added to the
// counters one edge after they are formed, so a read returns the counter
// plus the slot register's pending count, and a write drops that count.
module mof_csr_core #(
  parameter int WINDOW_DEPTH = 16,
  parameter int RENAME_CREDITS = 40
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        apb_reset_seen,
  input  logic        test_mode,
  input  logic        request,
  input  logic [11:0] held_address,
  input  logic [31:0] held_wdata,
  input  logic        held_write,
  output logic        acknowledge,
  output logic [31:0] core_rdata,
  output logic        core_error,
  output logic [7:0]  class_enable,
  input  logic [7:0]  slot_fused,
  input  logic [7:0][2:0] slot_class
);

  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'd6, 8'(RENAME_CREDITS), 8'(WINDOW_DEPTH)};

  logic        hold_toggles;
  logic        request_sync;
  logic        access;
  logic [9:0]  word;
  logic        aligned;
  logic        hit_enable;
  logic        hit_config;
  logic        hit_count;
  logic [2:0]  count_index;
  logic        bad_access;
  logic [31:0] read_value;
  logic [7:0]  enable;
  logic [7:0]  count_write;
  logic [7:0]  written;
  logic [3:0]  pending [8];
  logic        pending_any;
  logic [31:0] count [8];
  logic [31:0] count_sum [8];
  logic [4:0]  low_sum [8];
  logic [27:0] high_next [8];
  logic        count_clk;

  // handshake
  assign hold_toggles = rst | apb_reset_seen;

  mof_sync #(
    .WIDTH(1)
  ) request_synchronizer (
    .clk(clk),
    .clear(hold_toggles),
    .d(request),
    .q(request_sync)
  );

  assign access = (request_sync != acknowledge) & ~hold_toggles;

  always_ff @(posedge clk) begin
    if (hold_toggles) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= request_sync;
    end
  end

  // address decode
  assign word = held_address[11:2];
  assign aligned = held_address[1:0] == 2'b00;
  assign hit_enable = word == 10'd0;
  assign hit_config = word == 10'd1;
  assign hit_count = (word[9:4] == 6'd0) & (word[3] ^ word[2]);
  assign count_index = {word[3], word[1:0]};
  assign bad_access = ~aligned | ~(hit_enable | hit_config | hit_count) | (hit_config & held_write);

  always_comb begin
    read_value = '0;
    if (hit_enable) begin
      read_value = {24'd0, enable};
    end
    if (hit_config) begin
      read_value = CONFIG_VALUE;
    end
    if (hit_count) begin
      read_value = count_sum[count_index];
    end
  end

  // access result
  // No reset here: the pclk side can copy these up to three of its edges
  // after our reset is seen, and must then find the access's own result.
  always_ff @(posedge clk) begin
    if (access) begin
      core_rdata <= bad_access ? 32'd0 : read_value;
      core_error <= bad_access;
    end
  end

  // class enables
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 8'h7F;
    end else if (access & held_write & ~bad_access & hit_enable) begin
      enable <= held_wdata[7:0];
    end
  end

  assign class_enable = enable;

  // counter writes
  always_comb begin
    count_write = '0;
    if (access & held_write & ~bad_access & hit_count) begin
      count_write[count_index] = 1'b1;
    end
  end

  // pending increments
  // The slots of the cycle before a counter write are lost with the write,
  // as are those of the write's own cycle, which the next cycle drops here.
  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
    end else begin
      written <= count_write;
    end
  end

  assign pending_any = |slot_fused;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      pending[c] = '0;
      for (int slot = 0; slot < 8; slot++) begin
        pending[c] = pending[c] + {3'd0, slot_fused[slot] & (slot_class[slot] == 3'(c)) & ~written[c]};
      end
    end
  end

  // counters
  // The gate opens for any access, not only counter writes, so that its
  // enable comes from the handshake flops alone.
  mof_clock_gate count_gate (
    .clk(clk),
    .enable(rst | pending_any | access),
    .test_enable(test_mode),
    .gated_clk(count_clk)
  );

  for (genvar c = 0; c < 8; c++) begin : count_g
    // The pending count arrives late from the slot register, so only the
    // low bits add it and their carry picks the upper bits, incremented
    // ahead.
    assign low_sum[c] = {1'b0, count[c][3:0]} + {1'b0, pending[c]};
    assign high_next[c] = count[c][31:4] + 28'd1;
    assign count_sum[c] = {low_sum[c][4] ? high_next[c] : count[c][31:4], low_sum[c][3:0]};

    always_ff @(posedge count_clk) begin
      if (rst) begin
        count[c] <= '0;
      end else if (count_write[c]) begin
        count[c] <= held_wdata;
      end else begin
        count[c] <= count_sum[c];
      end
    end
  end

endmodule
