// Top-level testbench of mof, against mof_model and the bench's own checks

module mof_tb;

  typedef struct packed {
    logic [38:0] pc;
    logic        rvc;
    logic [20:0] imm;
    logic [2:0]  funct3;
    logic [5:0]  kind;
    logic [4:0]  rs2;
    logic [4:0]  rs1;
    logic [4:0]  rd;
    logic        rd_we;
    logic        rs1_re;
    logic        rs2_re;
    logic        branch;
    logic        store;
    logic        serial;
    logic        load;
  } uop_t;

  typedef struct packed {
    logic [11:0] c_imm;
    logic [4:0]  c_source;
    logic [2:0]  c_funct3;
    logic        c_rvc;
    logic [2:0]  distance;
    logic [2:0]  class_id;
    logic        fused;
    uop_t        uop;
  } slot_t;

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic        error;
  } access_t;

  // micro-op kinds
  localparam logic [5:0] KIND_LUI = 6'd1;
  localparam logic [5:0] KIND_AUIPC = 6'd2;
  localparam logic [5:0] KIND_ADDI = 6'd3;
  localparam logic [5:0] KIND_ADD = 6'd4;
  localparam logic [5:0] KIND_SLLI = 6'd5;
  localparam logic [5:0] KIND_SRLI = 6'd6;
  localparam logic [5:0] KIND_LOAD = 6'd7;
  localparam logic [5:0] KIND_SLT = 6'd8;
  localparam logic [5:0] KIND_BRANCH = 6'd9;

  // registers
  localparam logic [11:0] ADDRESS_ENABLE = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_COUNT0 = 12'h010;
  localparam logic [7:0] ENABLE_RESET = 8'h7F;
  localparam int REACH = 6;
  localparam int RENAME_CREDITS = 40;
  localparam int LATENCY_LIMIT = 10;
  localparam int LATENCY_AFTER_STALL = 11;

  // bench sizes and codes
  localparam int RING = 1024;
  localparam int APB_SLOTS = 256;
  localparam int SELECT_NO = 0;
  localparam int SELECT_YES = 1;
  localparam int SELECT_MAYBE = 2;
  localparam int CREDIT_NOW = 0;
  localparam int CREDIT_DELAY = 1;
  localparam int CREDIT_HOLD = 2;
  localparam int FEED_NONE = 0;
  localparam int FEED_WORKLOAD = 1;
  localparam int FEED_RANDOM = 2;
  localparam int FEED_PLAIN = 3;
  localparam int FEED_CLASS = 4;
  localparam int FEED_REACH = 5;
  localparam int APB_IDLE = 0;
  localparam int APB_SETUP = 1;
  localparam int APB_ACCESS = 2;
  localparam int APB_DONE = 3;
  localparam real CLK_START_NS = 0.37;
  localparam real PCLK_START_NS = 3.13;

  // directed case variants
  localparam int V_CLEAN = 0;
  localparam int V_READ_RS1 = 1;
  localparam int V_READ_RS1_OFF = 2;
  localparam int V_READ_RS2 = 3;
  localparam int V_READ_RS2_OFF = 4;
  localparam int V_WRITE = 5;
  localparam int V_WRITE_OFF = 6;
  localparam int V_WRITE_OTHER = 7;
  localparam int V_READ_OTHER = 8;
  localparam int V_BRANCH = 9;
  localparam int V_STORE = 10;
  localparam int V_SERIAL = 11;
  localparam int V_C_RD = 12;
  localparam int V_C_WE = 13;
  localparam int V_C_RS1 = 14;
  localparam int V_C_RS1_RE = 15;
  localparam int V_P_RD0 = 16;
  localparam int V_P_WE = 17;
  localparam int V_P_FLAGS = 18;
  localparam int V_C_FLAGS = 19;
  localparam int V_IMM_LOW = 20;
  localparam int V_IMM_HIGH = 21;
  localparam int V_SHIFT = 22;
  localparam int V_SWAP = 23;
  localparam int V_BOTH_SOURCES = 24;
  localparam int V_RS2_RE = 25;
  localparam int V_FUNCT3 = 26;
  localparam int V_RS2_NONZERO = 27;
  localparam int VARIANTS = 28;

  // ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [7:0] dec_valid = '0;
  logic [735:0] dec_uop = '0;
  logic [3:0] ren_credit = '0;
  logic flush_valid = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;

  wire dut_dec_ready;
  wire [7:0] dut_ren_valid;
  wire [959:0] dut_ren_uop;
  wire [31:0] dut_apb_prdata;
  wire dut_apb_pready;
  wire dut_apb_pslverr;
  wire [7:0] dut_scan_out;

  wire model_dec_ready;
  wire [7:0] model_ren_valid;
  wire [959:0] model_ren_uop;
  wire [31:0] model_apb_prdata;
  wire model_apb_pready;
  wire model_apb_pslverr;
  wire [7:0] model_scan_out;

  mof dut (
    .clk(clk),
    .rst_n(rst_n),
    .dec_valid(dec_valid),
    .dec_uop(dec_uop),
    .dec_ready(dut_dec_ready),
    .ren_valid(dut_ren_valid),
    .ren_uop(dut_ren_uop),
    .ren_credit(ren_credit),
    .flush_valid(flush_valid),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(dut_apb_prdata),
    .apb_pready(dut_apb_pready),
    .apb_pslverr(dut_apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(dut_scan_out)
  );

  mof_model model (
    .clk(clk),
    .rst_n(rst_n),
    .dec_valid(dec_valid),
    .dec_uop(dec_uop),
    .dec_ready(model_dec_ready),
    .ren_valid(model_ren_valid),
    .ren_uop(model_ren_uop),
    .ren_credit(ren_credit),
    .flush_valid(flush_valid),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(model_apb_prdata),
    .apb_pready(model_apb_pready),
    .apb_pslverr(model_apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(model_scan_out)
  );

  // run control
  string test_name = "workload";
  int seed = 1;
  int expected_depth = 16;
  int config_credits = RENAME_CREDITS;
  bit failed = 1'b0;
  longint cycle = 0;
  longint pclk_cycle = 0;
  real period_ns = 1.111;
  real clk_half_ns = 0.556;
  realtime last_pclk_edge = -100.0;
  real watchdog_us = 400.0;
  longint trace_from = -1;
  longint trace_to = -1;

  // The ports show the power-up state of the flip-flops until the synchronized reset has cleared
  // them, up to four edges of the domain's clock after its reset port falls, so no port is judged before.
  bit core_ports_known = 1'b0;
  bit apb_ports_known = 1'b0;

  // decode side
  uop_t dec_queue[$];
  int dec_lanes = 8;
  bit dec_lanes_random = 1'b0;
  int dec_idle_percent = 0;
  bit dec_garbage = 1'b0;
  bit dec_stop = 1'b0;
  int feed = FEED_NONE;
  int feed_class = 0;
  longint taken_total = 0;
  longint last_take_cycle = -1;
  int flush_after_take = -1;
  int dec_spacing_min = 0;
  int dec_spacing_max = 0;
  int dec_burst_percent = 0;
  int trickle_producer_percent = 40;
  longint dec_next_offer = 0;

  // rename side
  int credit_mode = CREDIT_NOW;
  int credit_delay_max = 0;
  int credit_cap = 8;
  int credit_grant = 0;
  int due_ring[64];
  longint returned_by[64];
  int credits_ready = 0;
  longint shown_total = 0;
  longint returned_total = 0;
  longint accounting_start = 0;
  longint last_slot_cycle = 0;
  int max_slots_in_cycle[8];

  // flush
  longint flush_cycles[$];
  int flush_permille = 0;
  longint last_flush_cycle = -100;
  longint stream_reset_at = -1;
  int flush_total = 0;

  // resets as driven by the bench
  int core_reset_phase = 0;
  longint core_reset_assert_cycle = 0;
  longint core_reset_release_cycle = 0;
  longint core_release_pclk_cycle = -100;
  int core_reset_total = 0;
  int apb_reset_phase = 0;
  longint apb_reset_assert_pclk = 0;
  longint apb_reset_release_pclk = -100;
  int apb_reset_total = 0;
  int dec_ready_rise_max = 0;

  // micro-ops taken since the last reset or flush, by position
  uop_t s_uop[RING];
  longint s_taken[RING];
  bit s_consumed[RING];
  int s_link_distance[RING];
  int s_link_class[RING];
  int s_select[RING];
  logic [7:0] s_enable_low[RING];
  logic [7:0] s_enable_high[RING];
  int s_count = 0;
  int s_next = 0;

  // fusion bookkeeping
  bit expect_fusion = 1'b0;
  longint fused_seen[8];
  longint fused_intended[8];
  longint fused_excused[8];
  longint singles_seen = 0;
  longint missed_links = 0;
  int latency_max = 0;
  bit latency_bounded = 1'b0;
  int case_register = 0;

  // Clear flow: the block seen empty in this cycle and every cycle since with eight credits
  longint flow_clear_since = -1;

  // the one micro-op that a latency case follows, and the last cycle with fewer than eight credits
  longint probe_position = -1;
  int probe_latency = 0;
  int probe_take_credits = -1;
  longint credits_short_cycle = -1;

  // ENABLE as the bench knows it
  logic [7:0] enable_value = ENABLE_RESET;
  bit enable_known = 1'b1;
  logic [7:0] stamp_low = ENABLE_RESET;
  logic [7:0] stamp_high = ENABLE_RESET;

  // fused-pair counters as bounds
  logic [31:0] count_low[8];
  logic [31:0] count_high[8];
  bit count_known[8];
  bit count_writing[8];
  int count_window[8];
  longint count_write_end[8];

  // APB master
  bit request_write[APB_SLOTS];
  logic [11:0] request_address[APB_SLOTS];
  logic [31:0] request_wdata[APB_SLOTS];
  bit request_started[APB_SLOTS];
  bit request_done[APB_SLOTS];
  bit request_aborted[APB_SLOTS];
  bit request_error[APB_SLOTS];
  bit request_reset_hit[APB_SLOTS];
  logic [31:0] request_rdata[APB_SLOTS];
  longint request_start_cycle[APB_SLOTS];
  realtime request_start_time[APB_SLOTS];
  int request_queue[$];
  int request_count = 0;
  int apb_state = APB_IDLE;
  int apb_current = 0;
  int apb_gap_max = 0;
  int apb_gap_left = 0;
  bit apb_garbage = 1'b0;
  logic [31:0] last_prdata = '0;
  int apb_transfers = 0;
  int apb_errors = 0;
  bit apb_random_traffic = 1'b0;
  logic [7:0] random_enable_mask = 8'h7F;

  // throughput windows
  longint window_taken = 0;
  longint window_slots = 0;
  longint window_out = 0;
  int workload_cycles = 4000;
  bit window_open = 1'b0;
  int trickle_worst = 0;
  int passage_worst = 0;
  string passage_worst_case = "";
  int full_queue_worst[4] = '{default: 0};
  string full_queue_worst_case[4];
  string stall_take_failure = "";

  // transfers crossed by a core reset, by kind: successes and errors
  int crossed_ok[3];
  int crossed_error[3];

  // clock stops, and their tally by level and by rising clk edges between setup edge and stop
  bit clk_held = 1'b0;
  logic clk_hold_level = 1'b0;
  bit pclk_held = 1'b0;
  logic pclk_hold_level = 1'b0;
  longint clk_rises = 0;
  int pclk_stops[2];
  int clk_stops[2][4];

  // reach run, pairs counted by producer position
  int reach_from = -1;
  int reach_to = -1;
  longint reach_pairs = 0;
  longint reach_fused = 0;
  longint reach_excused = 0;
  longint reach_taken = 0;
  longint reach_left = 0;

  // ---------------------------------------------------------------------------
  // failure and text helpers

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL at %0.3f ns, clk cycle %0d, test %s: %s", $realtime, cycle, test_name, message);
    end
    $finish;
  endfunction

  function automatic string uop_text(uop_t u);
    return $sformatf("pc=%h kind=%0d rd=x%0d%s rs1=x%0d%s rs2=x%0d%s imm=%h f3=%0d flags=%b%b%b",
                     u.pc, u.kind, u.rd, u.rd_we ? "" : "(off)", u.rs1, u.rs1_re ? "" : "(off)",
                     u.rs2, u.rs2_re ? "" : "(off)", u.imm, u.funct3, u.branch, u.store, u.serial);
  endfunction

  function automatic string slot_text(slot_t s);
    if (!s.fused)
      return $sformatf("single{%s}%s", uop_text(s.uop), (s[119:92] != '0) ? " upper bits set" : "");
    return $sformatf("fused{class=%0d distance=%0d c_imm=%h c_source=x%0d c_funct3=%0d c_rvc=%b producer %s}",
                     s.class_id, s.distance, s.c_imm, s.c_source, s.c_funct3, s.c_rvc, uop_text(s.uop));
  endfunction

  function automatic int prefix_length(logic [7:0] valid);
    int n = 0;
    while (n < 8 && valid[n]) n++;
    return n;
  endfunction

  function automatic string credit_start_text(int lead);
    if (lead < 0)
      return "the cycle after its take";
    if (lead == 0)
      return "its take cycle";
    if (lead == 1)
      return "the cycle before its take";
    return $sformatf("%0d cycles before its take", lead);
  endfunction

  function automatic int minimum(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic real distance_to_grid(real t, real start, real step);
    real phase = (t - start) / step;
    real offset = (phase - $floor(phase + 0.5)) * step;
    return (offset < 0.0) ? -offset : offset;
  endfunction

  // no clock edge of either clock within 30 ps
  function automatic bit clear_of_edges(real t);
    return distance_to_grid(t, CLK_START_NS, clk_half_ns) > 0.03 && distance_to_grid(t, PCLK_START_NS, 5.0) > 0.03;
  endfunction

  // ---------------------------------------------------------------------------
  // clocks

  // A held clock skips its toggles rather than restarting later, so that both clocks keep their edge grids.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    clk_half_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    #(CLK_START_NS);
    forever begin
      #(clk_half_ns);
      if (!clk_held || clk != clk_hold_level)
        clk = ~clk;
    end
  end

  // pclk starts at an unrelated phase
  initial begin
    #(PCLK_START_NS);
    forever begin
      #5.0;
      if (!pclk_held || pclk != pclk_hold_level) begin
        pclk = ~pclk;
        last_pclk_edge = $realtime;
      end
    end
  end

  always @(posedge clk)
    clk_rises++;

  // ---------------------------------------------------------------------------
  // micro-op generators

  function automatic logic [4:0] spare_register(int avoid);
    logic [4:0] r;
    do r = 5'(16 + $urandom_range(15)); while (int'(r) == avoid);
    return r;
  endfunction

  function automatic int next_case_register();
    case_register = (case_register % 15) + 1;
    return case_register;
  endfunction

  function automatic uop_t base_uop();
    uop_t u;
    u = '0;
    u.pc = {7'($urandom_range(127)), 32'($urandom())};
    u.rvc = 1'($urandom_range(1));
    u.imm = 21'($urandom());
    u.funct3 = 3'($urandom_range(7));
    u.rs1 = 5'($urandom_range(31));
    u.rs2 = 5'($urandom_range(31));
    u.rd = 5'($urandom_range(31));
    u.load = 1'($urandom_range(1));
    return u;
  endfunction

  function automatic logic [5:0] plain_kind();
    int k = $urandom_range(54);
    return (k == 0) ? 6'd0 : 6'(k + 9);
  endfunction

  // a micro-op that takes no part in fusion and leaves two registers alone
  function automatic uop_t filler_uop(int keep, int other);
    uop_t u = base_uop();
    u.kind = plain_kind();
    u.rd = spare_register(other);
    u.rs1 = spare_register(other);
    u.rs2 = spare_register(other);
    u.rd_we = 1'($urandom_range(1));
    u.rs1_re = 1'($urandom_range(1));
    u.rs2_re = 1'($urandom_range(1));
    if ($urandom_range(4) == 0) begin
      u.rs1 = 5'(keep);
      u.rs1_re = 1'b0;
    end
    if ($urandom_range(4) == 0) begin
      u.rd = 5'(keep);
      u.rd_we = 1'b0;
    end
    return u;
  endfunction

  // a micro-op that reads and writes nothing and has no flag set, whatever its register fields
  function automatic uop_t quiet_uop();
    uop_t u = base_uop();
    u.kind = plain_kind();
    u.load = 1'b0;
    return u;
  endfunction

  function automatic uop_t producer_uop(int class_id, int r);
    uop_t u = base_uop();
    u.rd = 5'(r);
    u.rd_we = 1'b1;
    u.rs1 = spare_register(0);
    u.rs2 = spare_register(0);
    u.rs1_re = 1'($urandom_range(1));
    u.rs2_re = 1'($urandom_range(1));
    case (class_id)
      0, 2: u.kind = KIND_LUI;
      1, 3: u.kind = KIND_AUIPC;
      4: begin
        u.kind = KIND_ADD;
        u.rs1_re = 1'b1;
        u.rs2_re = 1'b1;
      end
      5: begin
        u.kind = KIND_SLLI;
        u.rs1_re = 1'b1;
        u.imm[5:0] = 6'($urandom_range(3, 1));
      end
      6: begin
        u.kind = KIND_SLLI;
        u.rs1_re = 1'b1;
      end
      default: begin
        u.kind = KIND_SLT;
        u.rs1_re = 1'b1;
        u.rs2_re = 1'b1;
      end
    endcase
    return u;
  endfunction

  function automatic uop_t consumer_uop(int class_id, int r, int other);
    uop_t u = base_uop();
    u.rd = 5'(r);
    u.rd_we = 1'b1;
    u.rs1 = 5'(r);
    u.rs1_re = 1'b1;
    u.rs2 = spare_register(other);
    u.rs2_re = 1'($urandom_range(1));
    case (class_id)
      0, 1: u.kind = KIND_ADDI;
      2, 3: begin
        u.kind = KIND_LOAD;
        u.load = 1'b1;
      end
      4: begin
        u.kind = KIND_LOAD;
        u.load = 1'b1;
        u.imm = '0;
      end
      5: begin
        u.kind = KIND_ADD;
        u.rs2 = 5'(other);
        u.rs2_re = 1'b1;
        if ($urandom_range(1)) begin
          u.rs1 = 5'(other);
          u.rs2 = 5'(r);
        end
      end
      6: u.kind = KIND_SRLI;
      default: begin
        u.kind = KIND_BRANCH;
        u.branch = 1'b1;
        u.rd_we = 1'b0;
        u.rd = 5'($urandom_range(31));
        u.rs2 = 5'd0;
        u.funct3 = 3'($urandom_range(1));
      end
    endcase
    return u;
  endfunction

  // dense random traffic over a few registers, so that links and hazards meet often
  function automatic uop_t dense_uop();
    uop_t u = base_uop();
    u.kind = ($urandom_range(99) < 65) ? 6'($urandom_range(9, 1)) : plain_kind();
    u.rd = 5'($urandom_range(5));
    u.rs1 = 5'($urandom_range(5));
    u.rs2 = ($urandom_range(3) == 0) ? 5'd0 : 5'($urandom_range(5));
    u.rd_we = 1'($urandom_range(99) < 85);
    u.rs1_re = 1'($urandom_range(99) < 75);
    u.rs2_re = 1'($urandom_range(99) < 50);
    u.branch = 1'($urandom_range(99) < 4);
    u.store = 1'($urandom_range(99) < 4);
    u.serial = 1'($urandom_range(99) < 3);
    if ($urandom_range(1))
      u.imm = 21'($urandom_range(3));
    if ($urandom_range(1))
      u.funct3 = 3'($urandom_range(1));
    if (u.kind == KIND_BRANCH)
      u.rd_we = 1'($urandom_range(9) == 0);
    return u;
  endfunction

  // one clean pair of a class at a distance, with fillers between
  function automatic void push_pair(int class_id, int distance);
    int r = next_case_register();
    int other = int'(spare_register(0));
    dec_queue.push_back(producer_uop(class_id, r));
    for (int k = 1; k < distance; k++)
      dec_queue.push_back(filler_uop(r, other));
    dec_queue.push_back(consumer_uop(class_id, r, other));
  endfunction

  function automatic void push_fillers(int count);
    for (int k = 0; k < count; k++)
      dec_queue.push_back(filler_uop(0, 0));
  endfunction

  function automatic void push_workload_snippet();
    if ($urandom_range(99) < 55)
      push_pair($urandom_range(6), $urandom_range(6, 1));
    else
      push_fillers($urandom_range(3, 1));
  endfunction

  function automatic void push_random_snippet();
    int pick = $urandom_range(99);
    if (pick < 30)
      push_pair($urandom_range(7), ($urandom_range(3) == 0) ? 1 : $urandom_range(6, 1));
    else if (pick < 40)
      push_chain($urandom_range(3), $urandom_range(3, 1), $urandom_range(3, 1));
    else
      for (int k = $urandom_range(8, 1); k > 0; k--)
        dec_queue.push_back(dense_uop());
  endfunction

  // possible producers with no consumer, fillers, and pairs
  function automatic void push_trickle_snippet();
    int pick = $urandom_range(99);
    if (pick < trickle_producer_percent)
      dec_queue.push_back(producer_uop($urandom_range(7), next_case_register()));
    else if (pick < trickle_producer_percent + (100 - trickle_producer_percent) * 7 / 12)
      push_fillers(1);
    else
      push_pair($urandom_range(6), $urandom_range(6, 1));
  endfunction

  // lui x10 to lui x15, then ld xN,0(xN) in the same order, so every load is six places after its lui
  function automatic void push_reach_block();
    uop_t u;
    for (int k = 0; k < 12; k++) begin
      u = base_uop();
      u.rd = 5'(10 + k % 6);
      u.rd_we = 1'b1;
      if (k < 6) begin
        u.kind = KIND_LUI;
        u.load = 1'b0;
      end else begin
        u.kind = KIND_LOAD;
        u.rs1 = u.rd;
        u.rs1_re = 1'b1;
        u.imm = '0;
        u.funct3 = 3'd3;
        u.load = 1'b1;
        fused_intended[2]++;
      end
      dec_queue.push_back(u);
    end
  endfunction

  // six producers followed by their six consumers, each pair six apart
  function automatic void push_fan();
    int r[6];
    int other[6];
    int class_id[6];
    for (int k = 0; k < 6; k++) begin
      r[k] = next_case_register();
      other[k] = int'(spare_register(0));
      class_id[k] = $urandom_range(6);
      dec_queue.push_back(producer_uop(class_id[k], r[k]));
    end
    for (int k = 0; k < 6; k++) begin
      dec_queue.push_back(consumer_uop(class_id[k], r[k], other[k]));
      fused_intended[class_id[k]]++;
    end
  endfunction

  // shift, add and load linked in a chain; kind 0 is complete, 1 has a broken first
  // link, 2 is the first two alone and 3 the last two alone
  function automatic void push_chain(int kind, int first, int second);
    int r = next_case_register();
    int other = int'(spare_register(0));
    uop_t shift = producer_uop(5, r);
    uop_t add = consumer_uop(5, r, other);
    uop_t load = consumer_uop(4, r, other);
    if (kind == 1)
      shift.imm[5:0] = 6'd4;
    add.rs1 = 5'(r);
    add.rs2 = 5'(other);
    if (kind != 3) begin
      dec_queue.push_back(shift);
      for (int k = 1; k < first; k++)
        dec_queue.push_back(filler_uop(r, other));
    end
    dec_queue.push_back(add);
    if (kind != 2) begin
      for (int k = 1; k < second; k++)
        dec_queue.push_back(filler_uop(r, other));
      dec_queue.push_back(load);
    end
    if (kind == 1 || kind == 3)
      fused_intended[4]++;
    else
      fused_intended[5]++;
  endfunction

  // A directed case: one pair with one variant applied. Returns whether the
  // link rules fuse it, given the classes enabled now.
  function automatic bit push_case(int class_id, int distance, int variant, int lead);
    uop_t producer;
    uop_t consumer;
    uop_t between[$];
    int r = next_case_register();
    int other = int'(spare_register(0));
    int spot = (distance > 1) ? $urandom_range(distance - 2) : 0;
    bit fuses = 1'b1;
    producer = producer_uop(class_id, r);
    consumer = consumer_uop(class_id, r, other);
    for (int k = 1; k < distance; k++)
      between.push_back(filler_uop(r, other));
    case (variant)
      V_READ_RS1: begin
        between[spot].rs1 = 5'(r);
        between[spot].rs1_re = 1'b1;
        fuses = 1'b0;
      end
      V_READ_RS1_OFF: begin
        between[spot].rs1 = 5'(r);
        between[spot].rs1_re = 1'b0;
      end
      V_READ_RS2: begin
        between[spot].rs2 = 5'(r);
        between[spot].rs2_re = 1'b1;
        fuses = 1'b0;
      end
      V_READ_RS2_OFF: begin
        between[spot].rs2 = 5'(r);
        between[spot].rs2_re = 1'b0;
      end
      V_WRITE: begin
        between[spot].rd = 5'(r);
        between[spot].rd_we = 1'b1;
        fuses = 1'b0;
      end
      V_WRITE_OFF: begin
        between[spot].rd = 5'(r);
        between[spot].rd_we = 1'b0;
      end
      V_WRITE_OTHER: begin
        between[spot].rd = 5'(other);
        between[spot].rd_we = 1'b1;
        if (class_id == 5)
          fuses = 1'b0;
      end
      V_READ_OTHER: begin
        between[spot].rs1 = 5'(other);
        between[spot].rs1_re = 1'b1;
      end
      V_BRANCH: begin
        between[spot].branch = 1'b1;
        fuses = 1'b0;
      end
      V_STORE: begin
        between[spot].store = 1'b1;
        fuses = 1'b0;
      end
      V_SERIAL: begin
        between[spot].serial = 1'b1;
        fuses = 1'b0;
      end
      V_C_RD: begin
        consumer.rd = spare_register(other);
        if (class_id != 7)
          fuses = 1'b0;
      end
      V_C_WE: begin
        consumer.rd_we = (class_id == 7);
        if (class_id != 7)
          fuses = 1'b0;
      end
      V_C_RS1: begin
        consumer.rs1 = spare_register(other);
        if (class_id == 5)
          consumer.rs2 = 5'(other);
        fuses = 1'b0;
      end
      V_C_RS1_RE: begin
        consumer.rs1_re = 1'b0;
        if (class_id == 5) begin
          consumer.rs1 = 5'(r);
          consumer.rs2 = 5'(other);
        end
        fuses = 1'b0;
      end
      V_P_RD0: begin
        producer.rd = 5'd0;
        consumer.rs1 = 5'd0;
        if (consumer.rs2 == 5'(r))
          consumer.rs2 = 5'd0;
        if (class_id != 7)
          consumer.rd = 5'd0;
        fuses = 1'b0;
      end
      V_P_WE: begin
        producer.rd_we = 1'b0;
        fuses = 1'b0;
      end
      V_P_FLAGS: begin
        producer.branch = 1'b1;
        producer.store = 1'b1;
        producer.serial = 1'b1;
      end
      V_C_FLAGS: begin
        consumer.store = 1'b1;
        consumer.serial = 1'b1;
        consumer.branch = 1'b1;
      end
      V_IMM_LOW: begin
        consumer.imm = 21'($urandom_range(4095, 1));
        if (class_id == 4)
          fuses = 1'b0;
      end
      V_IMM_HIGH: begin
        consumer.imm = {9'($urandom_range(511, 1)), 12'd0};
        if (class_id == 4)
          fuses = 1'b0;
      end
      V_SHIFT: begin
        producer.imm[5:0] = ($urandom_range(1)) ? 6'd0 : 6'($urandom_range(63, 4));
        if (class_id == 5)
          fuses = 1'b0;
      end
      V_SWAP: begin
        if (class_id == 5) begin
          consumer.rs1 = 5'(other);
          consumer.rs2 = 5'(r);
        end
      end
      V_BOTH_SOURCES: begin
        if (class_id == 5) begin
          consumer.rs1 = 5'(r);
          consumer.rs2 = 5'(r);
          fuses = 1'b0;
        end
      end
      V_RS2_RE: begin
        consumer.rs2_re = ~consumer.rs2_re;
        if (class_id == 5)
          fuses = 1'b0;
      end
      V_FUNCT3: begin
        consumer.funct3 = 3'($urandom_range(7, 2));
        if (class_id == 7)
          fuses = 1'b0;
      end
      V_RS2_NONZERO: begin
        if (class_id == 7) begin
          consumer.rs2 = spare_register(other);
          fuses = 1'b0;
        end
      end
      default: ;
    endcase
    if (class_id == 7 && distance != 1)
      fuses = 1'b0;
    if (!enable_value[class_id])
      fuses = 1'b0;
    for (int k = 0; k < lead; k++)
      dec_queue.push_back(filler_uop(r, other));
    dec_queue.push_back(producer);
    foreach (between[k])
      dec_queue.push_back(between[k]);
    dec_queue.push_back(consumer);
    if (fuses)
      fused_intended[class_id]++;
    return fuses;
  endfunction

  function automatic bit variant_needs_between(int variant);
    return variant >= V_READ_RS1 && variant <= V_SERIAL;
  endfunction

  function automatic void top_up_feed();
    while (feed != FEED_NONE && dec_queue.size() < 48) begin
      case (feed)
        FEED_WORKLOAD: push_workload_snippet();
        FEED_RANDOM: push_random_snippet();
        FEED_CLASS: begin
          push_pair(feed_class, 1);
          fused_intended[feed_class]--;
        end
        FEED_REACH: push_reach_block();
        default: push_fillers(8);
      endcase
    end
  endfunction

  // ---------------------------------------------------------------------------
  // link rules, on the stream of taken micro-ops

  function automatic int pair_class(uop_t p, uop_t c, int distance, output logic [4:0] other);
    int class_id;
    other = 5'd0;
    if (!p.rd_we || p.rd == 5'd0)
      return -1;
    if (p.kind == KIND_LUI && c.kind == KIND_ADDI)
      class_id = 0;
    else if (p.kind == KIND_AUIPC && c.kind == KIND_ADDI)
      class_id = 1;
    else if (p.kind == KIND_LUI && c.kind == KIND_LOAD)
      class_id = 2;
    else if (p.kind == KIND_AUIPC && c.kind == KIND_LOAD)
      class_id = 3;
    else if (p.kind == KIND_ADD && c.kind == KIND_LOAD)
      class_id = 4;
    else if (p.kind == KIND_SLLI && c.kind == KIND_ADD)
      class_id = 5;
    else if (p.kind == KIND_SLLI && c.kind == KIND_SRLI)
      class_id = 6;
    else if (p.kind == KIND_SLT && c.kind == KIND_BRANCH)
      class_id = 7;
    else
      return -1;
    case (class_id)
      5: begin
        if (p.imm[5:0] < 6'd1 || p.imm[5:0] > 6'd3)
          return -1;
        if (!c.rd_we || c.rd != p.rd || !c.rs1_re || !c.rs2_re)
          return -1;
        if ((c.rs1 == p.rd) == (c.rs2 == p.rd))
          return -1;
        other = (c.rs1 == p.rd) ? c.rs2 : c.rs1;
      end
      7: begin
        if (distance != 1 || c.funct3 > 3'd1 || !c.rs1_re || c.rs1 != p.rd || c.rs2 != 5'd0)
          return -1;
      end
      default: begin
        if (!c.rd_we || c.rd != p.rd || !c.rs1_re || c.rs1 != p.rd)
          return -1;
        if (class_id == 4 && c.imm != '0)
          return -1;
      end
    endcase
    return class_id;
  endfunction

  function automatic bit blocks(uop_t b, logic [4:0] r, bit class5, logic [4:0] other);
    if (b.rs1_re && b.rs1 == r)
      return 1'b1;
    if (b.rs2_re && b.rs2 == r)
      return 1'b1;
    if (b.rd_we && b.rd == r)
      return 1'b1;
    if (class5 && b.rd_we && b.rd == other)
      return 1'b1;
    return b.branch || b.store || b.serial;
  endfunction

  // The link candidate is unique whatever the enables, because every class needs the
  // producer to write the register that the consumer reads or overwrites.
  function automatic void find_link(int position, output int distance, output int class_id);
    uop_t c = s_uop[position % RING];
    uop_t p;
    logic [4:0] other;
    int found;
    bit clear;
    distance = 0;
    class_id = 0;
    for (int d = 1; d <= REACH && d <= position; d++) begin
      p = s_uop[(position - d) % RING];
      found = pair_class(p, c, d, other);
      if (found >= 0) begin
        clear = 1'b1;
        for (int b = position - d + 1; b < position; b++)
          if (blocks(s_uop[b % RING], p.rd, found == 5, other))
            clear = 1'b0;
        if (clear) begin
          if (distance != 0)
            fail($sformatf("bench: two link candidates for position %0d", position));
          distance = d;
          class_id = found;
        end
      end
    end
  endfunction

  function automatic void update_selection(int position);
    int i = position % RING;
    int linked;
    int producer_select;
    if (s_link_distance[i] == 0)
      linked = 0;
    else if (s_enable_low[i][s_link_class[i]])
      linked = 1;
    else if (s_enable_high[i][s_link_class[i]])
      linked = 2;
    else
      linked = 0;
    if (linked == 0) begin
      s_select[i] = SELECT_NO;
    end else begin
      producer_select = s_select[(position - s_link_distance[i]) % RING];
      if (producer_select == SELECT_YES)
        s_select[i] = SELECT_NO;
      else if (linked == 1 && producer_select == SELECT_NO)
        s_select[i] = SELECT_YES;
      else
        s_select[i] = SELECT_MAYBE;
    end
  endfunction

  function automatic bit reach_producer(int position);
    return reach_from >= 0 && position >= reach_from && (reach_to < 0 || position < reach_to);
  endfunction

  function automatic void stream_clear();
    s_count = 0;
    s_next = 0;
  endfunction

  function automatic void stream_push(uop_t u);
    int i = s_count % RING;
    int distance;
    int class_id;
    s_uop[i] = u;
    s_taken[i] = cycle;
    s_consumed[i] = 1'b0;
    s_enable_low[i] = stamp_low;
    s_enable_high[i] = stamp_high;
    find_link(s_count, distance, class_id);
    s_link_distance[i] = distance;
    s_link_class[i] = class_id;
    update_selection(s_count);
    if (distance != 0 && s_select[i] == SELECT_YES && reach_producer(s_count - distance))
      reach_pairs++;
    s_count++;
    if (s_count - s_next > RING - 16)
      fail("more micro-ops inside the block than the buffer, queue and window can hold");
  endfunction

  // fillers that put the micro-op taken after `extra` more at window entry `target`
  function automatic int lead_for(int target, int extra);
    int lead = (target - s_count - extra) % expected_depth;
    return (lead < 0) ? lead + expected_depth : lead;
  endfunction

  function automatic bit stream_complete();
    while (s_next < s_count && s_consumed[s_next % RING])
      s_next++;
    return s_next == s_count;
  endfunction

  // micro-ops not yet out may have passed the pair check under either value
  function automatic void widen_enables(logic [7:0] value);
    for (int position = s_next; position < s_count; position++) begin
      s_enable_low[position % RING] &= value;
      s_enable_high[position % RING] |= value;
      update_selection(position);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // slot checks

  function automatic slot_t fused_slot(uop_t p, uop_t c, int class_id, int distance, logic [4:0] other);
    slot_t s;
    s = '0;
    s.uop = p;
    s.fused = 1'b1;
    s.class_id = 3'(class_id);
    s.distance = 3'(distance);
    s.c_rvc = c.rvc;
    s.c_funct3 = c.funct3;
    s.c_source = (class_id == 5) ? other : 5'd0;
    if (class_id == 5)
      s.c_imm = '0;
    else if (class_id == 7)
      s.c_imm = c.imm[12:1];
    else
      s.c_imm = c.imm[11:0];
    return s;
  endfunction

  function automatic void count_fused(int class_id);
    if (count_writing[class_id])
      count_window[class_id]++;
    else if (cycle - 2 > count_write_end[class_id]) begin
      count_low[class_id]++;
      count_high[class_id]++;
    end else
      count_high[class_id]++;
  endfunction

  function automatic void check_fused(slot_t slot, int position);
    int distance = int'(slot.distance);
    int consumer = position + distance;
    int i;
    uop_t p;
    uop_t c;
    logic [4:0] other;
    int class_id;
    slot_t expected;
    if (distance < 1 || distance > REACH)
      fail($sformatf("fused slot with distance %0d: %s", distance, slot_text(slot)));
    if (consumer >= s_count)
      fail($sformatf("fused slot names a consumer that was not taken yet: %s", slot_text(slot)));
    i = consumer % RING;
    if (s_consumed[i])
      fail($sformatf("consumer fused twice: %s", slot_text(slot)));
    p = s_uop[position % RING];
    c = s_uop[i];
    if (s_link_distance[i] != distance || s_link_class[i] != int'(slot.class_id))
      fail($sformatf("fused pair is no link by the rules (rules give distance %0d class %0d): %s, consumer %s",
                     s_link_distance[i], s_link_class[i], slot_text(slot), uop_text(c)));
    if (s_select[i] == SELECT_NO)
      fail($sformatf("fused a link that the class enables or chain parity leave unselected: %s, consumer %s",
                     slot_text(slot), uop_text(c)));
    class_id = pair_class(p, c, distance, other);
    expected = fused_slot(p, c, class_id, distance, other);
    if (slot !== expected)
      fail($sformatf("fused slot fields: got %s, expected %s", slot_text(slot), slot_text(expected)));
    s_consumed[i] = 1'b1;
    fused_seen[class_id]++;
    if (reach_producer(position))
      reach_fused++;
    count_fused(class_id);
  endfunction

  // The producer's slot was formed in cycle S = cycle - 2, and its consumer was in the block then if it was
  // taken by S - 1. A micro-op passes the pair check four cycles after it is taken at the earliest, so a
  // producer shown within 9 cycles of its take left before age 3, and the older settling rules held it for
  // its consumer. From a depth of 14 a producer whose consumer was taken within three cycles of it also stays
  // below age 3 until that consumer enters the window, because every cycle in which space holds the
  // consumer's read back leaves the prefetch queue occupied three cycles later.
  function automatic void check_not_missed(int position);
    int i;
    longint producer_taken = s_taken[position % RING];
    longint consumer_taken;
    string reason;
    for (int j = position + 1; j <= position + REACH && j < s_count; j++) begin
      i = j % RING;
      consumer_taken = s_taken[i];
      if (s_link_distance[i] == j - position && s_select[i] == SELECT_YES) begin
        reason = "";
        if (consumer_taken <= cycle - 3) begin
          if (cycle - producer_taken < LATENCY_LIMIT)
            reason = "the producer left before age 3";
          else if (expected_depth >= 14 && consumer_taken - producer_taken <= 3)
            reason = "the consumer was taken within three cycles of its producer";
        end
        if (reason != "")
          fail($sformatf("selected pair left unfused, %s: producer %s taken in cycle %0d, consumer %s taken in cycle %0d at distance %0d",
                         reason, uop_text(s_uop[position % RING]), producer_taken, uop_text(s_uop[i]),
                         consumer_taken, j - position));
        fused_excused[s_link_class[i]]++;
        if (reach_producer(position))
          reach_excused++;
      end
    end
  endfunction

  function automatic void process_slot(slot_t slot, int index);
    int position;
    int latency;
    if (stream_complete())
      fail($sformatf("slot %0d holds a micro-op that was never taken or has already left: %s",
                     index, slot_text(slot)));
    position = s_next;
    if (slot.uop !== s_uop[position % RING])
      fail($sformatf("slot %0d out of program order: got %s, expected position %0d %s",
                     index, slot_text(slot), position, uop_text(s_uop[position % RING])));
    latency = int'(cycle - s_taken[position % RING]);
    if (latency > latency_max)
      latency_max = latency;
    if (position == probe_position)
      probe_latency = latency;
    // In clear flow a micro-op finds the buffer empty and has eight credits in every cycle.
    if ((latency_bounded || (flow_clear_since >= 0 && flow_clear_since < s_taken[position % RING])) &&
        latency > LATENCY_LIMIT)
      fail($sformatf("micro-op %0d, taken in cycle %0d with the buffer empty, reached rename after %0d cycles, limit %0d: %s",
                     position, s_taken[position % RING], latency, LATENCY_LIMIT, slot_text(slot)));
    if (slot.fused) begin
      check_fused(slot, position);
    end else begin
      if (slot[119:92] != '0)
        fail($sformatf("single slot with fusion fields set: %s", slot_text(slot)));
      if (s_select[position % RING] == SELECT_YES && s_link_distance[position % RING] != 0)
        missed_links++;
      if (expect_fusion)
        check_not_missed(position);
      singles_seen++;
    end
    s_next = position + 1;
  endfunction

  // ---------------------------------------------------------------------------
  // per-cycle work on clk

  function automatic void compare_core();
    slot_t block_slot;
    slot_t model_slot;
    if (dut_dec_ready !== model_dec_ready)
      fail($sformatf("dec_ready: block %b, model %b", dut_dec_ready, model_dec_ready));
    if (dut_ren_valid !== model_ren_valid)
      fail($sformatf("ren_valid: block %b, model %b", dut_ren_valid, model_ren_valid));
    for (int k = 0; k < 8; k++)
      if (dut_ren_valid[k]) begin
        block_slot = dut_ren_uop[120 * k +: 120];
        model_slot = model_ren_uop[120 * k +: 120];
        if (block_slot !== model_slot)
          fail($sformatf("ren_uop slot %0d: block %s, model %s", k, slot_text(block_slot), slot_text(model_slot)));
      end
  endfunction

  function automatic void check_core_rules();
    int shown = prefix_length(dut_ren_valid);
    if (core_ports_known) begin
      if (dut_ren_valid != 8'((1 << shown) - 1))
        fail($sformatf("ren_valid %b is not a prefix", dut_ren_valid));
      if (cycle == last_flush_cycle + 1 && dut_dec_ready)
        fail("dec_ready high in the cycle after a flush");
      if (cycle == last_flush_cycle + 2 && dut_ren_valid != '0)
        fail("slots shown two cycles after a flush");
    end
    if (core_reset_phase == 1 && cycle >= core_reset_assert_cycle + 3 && dut_dec_ready)
      fail("dec_ready high while the core reset is seen");
    if (core_reset_phase == 1 && cycle >= core_reset_assert_cycle + 4 && dut_ren_valid != '0)
      fail("slots shown after the core reset had cleared the output register");
    if (core_reset_phase == 2) begin
      if (dut_ren_valid != '0)
        fail("slots shown after a core reset before any micro-op was taken");
      if (dut_dec_ready) begin
        if (cycle < core_reset_release_cycle + 3)
          fail("dec_ready high before the core reset had ended");
        if (int'(cycle - core_reset_release_cycle) > dec_ready_rise_max)
          dec_ready_rise_max = int'(cycle - core_reset_release_cycle);
        core_reset_phase = 0;
      end else if (cycle > core_reset_release_cycle + 4)
        fail("dec_ready still low four cycles after rst_n rose");
    end
  endfunction

  function automatic void decode_side();
    int lanes;
    int count = 0;
    logic [7:0] valid;
    if (core_reset_phase == 1) begin
      dec_valid = 8'($urandom());
      dec_uop[63:0] = {$urandom(), $urandom()};
      return;
    end
    top_up_feed();
    if (!dec_stop && dec_queue.size() > 0 && cycle >= dec_next_offer && $urandom_range(99) >= dec_idle_percent) begin
      lanes = dec_lanes_random ? $urandom_range(dec_lanes, 1) : dec_lanes;
      if (dec_burst_percent > 0)
        lanes = ($urandom_range(99) < dec_burst_percent) ? $urandom_range(8, 1) : 1;
      count = minimum(lanes, dec_queue.size());
    end
    valid = 8'((1 << count) - 1);
    if (dec_garbage && count < 7)
      valid |= 8'($urandom()) & ~8'((2 << count) - 1);
    for (int k = 0; k < 8; k++)
      if (k < count)
        dec_uop[92 * k +: 92] = dec_queue[k];
      else if (dec_garbage)
        dec_uop[92 * k +: 92] = base_uop();
    dec_valid = valid;
    if (dut_dec_ready && count > 0) begin
      for (int k = 0; k < count; k++)
        stream_push(dec_queue.pop_front());
      taken_total += count;
      last_take_cycle = cycle;
      if (dec_spacing_max > 0)
        dec_next_offer = cycle + $urandom_range(dec_spacing_max, dec_spacing_min);
      if (window_open)
        window_taken += count;
    end
  endfunction

  function automatic bit flush_decision(bit took);
    bit flush = 1'b0;
    if (core_reset_phase != 0) begin
      flush_cycles.delete();
      flush_after_take = -1;
      return 1'b0;
    end
    if (took && flush_after_take >= 0) begin
      flush_cycles.push_back(cycle + flush_after_take);
      flush_after_take = -1;
    end
    while (flush_cycles.size() > 0 && flush_cycles[0] < cycle)
      void'(flush_cycles.pop_front());
    if (flush_cycles.size() > 0 && flush_cycles[0] == cycle) begin
      void'(flush_cycles.pop_front());
      flush = 1'b1;
    end
    if (flush_permille > 0 && $urandom_range(999) < flush_permille)
      flush = 1'b1;
    return flush;
  endfunction

  // Slots of the two flush cycles are discarded but still checked for order, and their credits go back.
  function automatic void rename_side();
    int shown = prefix_length(dut_ren_valid);
    int give;
    int delay;
    int block_credits;
    if (core_reset_phase != 0) begin
      ren_credit = '0;
      return;
    end
    for (int k = 0; k < shown; k++)
      process_slot(dut_ren_uop[120 * k +: 120], k);
    if (shown > 0)
      last_slot_cycle = cycle;
    if (window_open) begin
      window_slots += shown;
      for (int k = 0; k < shown; k++)
        window_out += dut_ren_uop[120 * k + 92] ? 2 : 1;
    end
    shown_total += shown;
    if (cycle - 4 >= accounting_start && shown_total > config_credits + returned_by[(cycle - 4) % 64])
      fail($sformatf("more slots shown (%0d) than credits granted (%0d returned up to four cycles ago, %0d at reset)",
                     shown_total, returned_by[(cycle - 4) % 64], config_credits));
    if (shown_total > config_credits + returned_total)
      fail("more slots shown than credits granted");
    for (int k = 0; k < shown; k++) begin
      delay = (credit_mode == CREDIT_DELAY) ? $urandom_range(credit_delay_max) : 0;
      due_ring[(cycle + delay) % 64]++;
    end
    credits_ready += due_ring[cycle % 64];
    due_ring[cycle % 64] = 0;
    if (credit_mode == CREDIT_HOLD) begin
      give = minimum(minimum(credits_ready, credit_grant), 8);
      credit_grant -= give;
    end else
      give = minimum(minimum(credits_ready, credit_cap), 8);
    credits_ready -= give;
    returned_total += give;
    returned_by[cycle % 64] = returned_total;
    ren_credit = 4'(give);

    // credit count of the block in the last cycle
    block_credits = config_credits - int'(shown_total);
    if (cycle - 3 >= accounting_start)
      block_credits += int'(returned_by[(cycle - 3) % 64]);
    // In clear flow the prefetch queue stays empty from a depth of 14 and holds at most two micro-ops below
    // it, so reads keep up with decode and every micro-op taken finds the buffer empty, at every depth.
    if (block_credits < 8) begin
      flow_clear_since = -1;
      credits_short_cycle = cycle - 1;
    end else if (flow_clear_since < 0 && stream_complete())
      flow_clear_since = cycle;
    if (probe_position >= 0 && probe_position < s_count && s_taken[probe_position % RING] == cycle - 1)
      probe_take_credits = block_credits;
  endfunction

  function automatic void trace_cycle(bit flush, longint taken_earlier);
    slot_t slot;
    string text;
    text = $sformatf("trace %0d: rst_n=%b dec_ready=%b/%b taken=%0d flush=%b credit=%0d next=%0d count=%0d",
                     cycle, rst_n, dut_dec_ready, model_dec_ready, taken_total - taken_earlier, flush, ren_credit,
                     s_next, s_count);
    for (int k = 0; k < 8; k++)
      if (dut_ren_valid[k]) begin
        slot = dut_ren_uop[120 * k +: 120];
        text = {text, $sformatf(" [%0s%0d.%0d k%0d rd%0d]", slot.fused ? "F" : "S", slot.class_id, slot.distance,
                                slot.uop.kind, slot.uop.rd)};
      end
    $display("%s", text);
  endfunction

  function automatic void core_cycle();
    bit took;
    bit flush;
    longint taken_earlier;
    cycle++;
    if (core_reset_phase == 1 && cycle >= core_reset_assert_cycle + 4)
      core_ports_known = 1'b1;
    if (core_ports_known)
      compare_core();
    check_core_rules();
    taken_earlier = taken_total;
    decode_side();
    took = taken_total != taken_earlier;
    flush = flush_decision(took);
    rename_side();
    for (int k = 0; k < 8; k++)
      if (flush)
        count_high[k] += 8;
    flush_valid = flush;
    if (cycle >= trace_from && cycle <= trace_to)
      trace_cycle(flush, taken_earlier);
    if (flush) begin
      flush_total++;
      last_flush_cycle = cycle;
      stream_reset_at = cycle + 1;
      flow_clear_since = -1;
    end
    if (stream_reset_at == cycle) begin
      stream_clear();
      stream_reset_at = -1;
    end
  endfunction

  always @(negedge clk)
    core_cycle();

  // count of fused slots of one class shown in one cycle
  always @(negedge clk) begin
    int per_class[8];
    for (int k = 0; k < 8; k++)
      per_class[k] = 0;
    for (int k = 0; k < 8; k++)
      if (core_ports_known && dut_ren_valid[k] && dut_ren_uop[120 * k + 92])
        per_class[dut_ren_uop[120 * k + 93 +: 3]]++;
    for (int k = 0; k < 8; k++)
      if (per_class[k] > max_slots_in_cycle[k])
        max_slots_in_cycle[k] = per_class[k];
  end

  // ---------------------------------------------------------------------------
  // APB master and checks on pclk

  function automatic bit address_bad(logic [11:0] address, bit write);
    if (address[1:0] != 2'b00)
      return 1'b1;
    if (address == ADDRESS_ENABLE)
      return 1'b0;
    if (address == ADDRESS_CONFIG)
      return write;
    return !(address >= ADDRESS_COUNT0 && address <= ADDRESS_COUNT0 + 12'h01C);
  endfunction

  function automatic int count_index(logic [11:0] address);
    if (address[1:0] == 2'b00 && address >= ADDRESS_COUNT0 && address <= ADDRESS_COUNT0 + 12'h01C)
      return int'((address - ADDRESS_COUNT0) >> 2);
    return -1;
  endfunction

  function automatic logic [31:0] config_value();
    return {8'd0, 8'(REACH), 8'(config_credits), 8'(expected_depth)};
  endfunction

  function automatic bit core_reset_busy();
    return !rst_n || pclk_cycle <= core_release_pclk_cycle + 5;
  endfunction

  function automatic void apb_started(int id);
    int index = count_index(request_address[id]);
    request_started[id] = 1'b1;
    request_start_cycle[id] = cycle;
    request_start_time[id] = $realtime;
    if (!request_write[id] || address_bad(request_address[id], 1'b1))
      return;
    if (request_address[id] == ADDRESS_ENABLE) begin
      stamp_low &= request_wdata[id][7:0];
      stamp_high |= request_wdata[id][7:0];
      widen_enables(request_wdata[id][7:0]);
    end else if (index >= 0) begin
      count_writing[index] = 1'b1;
      count_window[index] = 0;
    end
  endfunction

  function automatic void apb_finished(int id);
    logic [11:0] address = request_address[id];
    int index = count_index(address);
    bit bad = address_bad(address, request_write[id]);
    bit ok = !request_error[id] && !request_aborted[id];
    bit unsure = request_aborted[id] || (request_reset_hit[id] && ok);
    apb_transfers++;
    if (request_error[id])
      apb_errors++;
    if (!request_aborted[id]) begin
      if (bad && !request_error[id])
        fail($sformatf("access to 0x%03h ended without an error", address));
      if (request_error[id] && request_rdata[id] != '0)
        fail($sformatf("error response to 0x%03h with read data %h", address, request_rdata[id]));
      if (address == ADDRESS_ENABLE && request_write[id] && ok && !unsure && enable_known &&
          request_rdata[id] != {24'd0, enable_value})
        fail($sformatf("ENABLE write returned %h, expected the old value %h", request_rdata[id], enable_value));
      if (!bad && request_error[id] && !request_reset_hit[id])
        fail($sformatf("access to 0x%03h ended with an error", address));
    end
    if (request_write[id] && !bad) begin
      if (address == ADDRESS_ENABLE) begin
        if (unsure) begin
          enable_known = 1'b0;
          stamp_low &= request_wdata[id][7:0];
          stamp_high |= request_wdata[id][7:0];
          widen_enables(request_wdata[id][7:0]);
        end else if (ok) begin
          enable_value = request_wdata[id][7:0];
          enable_known = 1'b1;
          stamp_low = enable_value;
          stamp_high = enable_value;
        end else if (enable_known) begin
          stamp_low = enable_value;
          stamp_high = enable_value;
        end
      end else if (index >= 0) begin
        count_writing[index] = 1'b0;
        if (unsure) begin
          count_known[index] = 1'b0;
        end else if (ok) begin
          count_low[index] = request_wdata[id];
          count_high[index] = request_wdata[id] + 32'(count_window[index]);
          count_write_end[index] = cycle;
        end else begin
          count_low[index] += 32'(count_window[index]);
          count_high[index] += 32'(count_window[index]);
        end
      end
    end
    if (!request_write[id] && ok && !request_reset_hit[id]) begin
      if (address == ADDRESS_CONFIG && request_rdata[id] != config_value())
        fail($sformatf("CONFIG reads %h, expected %h", request_rdata[id], config_value()));
      if (address == ADDRESS_ENABLE && enable_known && request_rdata[id] != {24'd0, enable_value})
        fail($sformatf("ENABLE reads %h, expected %h", request_rdata[id], enable_value));
    end
  endfunction

  function automatic void compare_apb();
    if (dut_apb_pready !== model_apb_pready)
      fail($sformatf("apb_pready: block %b, model %b", dut_apb_pready, model_apb_pready));
    if (dut_apb_pready && (dut_apb_prdata !== model_apb_prdata || dut_apb_pslverr !== model_apb_pslverr))
      fail($sformatf("APB response: block data %h error %b, model data %h error %b",
                     dut_apb_prdata, dut_apb_pslverr, model_apb_prdata, model_apb_pslverr));
  endfunction

  function automatic void check_apb_rules();
    if (dut_apb_pready && apb_state != APB_SETUP && apb_state != APB_ACCESS &&
        !(apb_reset_phase == 1 && pclk_cycle < apb_reset_assert_pclk + 4))
      fail("apb_pready high outside an access phase");
    if (dut_apb_pslverr && !dut_apb_pready)
      fail("apb_pslverr high without apb_pready");
    if (apb_reset_phase == 1 && pclk_cycle >= apb_reset_assert_pclk + 4 && (dut_apb_pready || dut_apb_pslverr))
      fail("APB response while presetn is seen");
    if (!dut_apb_pready && dut_apb_prdata !== last_prdata && presetn && pclk_cycle > apb_reset_release_pclk + 4)
      fail("apb_prdata changed between transfers");
    last_prdata = dut_apb_prdata;
  endfunction

  function automatic void apb_master();
    int id;
    if (!presetn) begin
      if (apb_state == APB_SETUP || apb_state == APB_ACCESS) begin
        request_aborted[apb_current] = 1'b1;
        request_done[apb_current] = 1'b1;
        apb_finished(apb_current);
      end
      apb_state = APB_IDLE;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      return;
    end
    // the cycle after the setup edge is the access phase
    if (apb_state == APB_SETUP) begin
      apb_penable = 1'b1;
      apb_state = APB_ACCESS;
    end
    if (apb_state == APB_ACCESS) begin
      if (core_reset_busy())
        request_reset_hit[apb_current] = 1'b1;
      if (dut_apb_pready) begin
        request_rdata[apb_current] = dut_apb_prdata;
        request_error[apb_current] = dut_apb_pslverr;
        request_done[apb_current] = 1'b1;
        apb_finished(apb_current);
        apb_state = APB_DONE;
      end
      return;
    end
    if (apb_gap_left > 0)
      apb_gap_left--;
    else if (request_queue.size() > 0) begin
      id = request_queue.pop_front();
      apb_current = id;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request_write[id];
      apb_paddr = request_address[id];
      apb_pwdata = request_wdata[id];
      if (core_reset_busy())
        request_reset_hit[id] = 1'b1;
      apb_started(id);
      apb_state = APB_SETUP;
      apb_gap_left = (apb_gap_max > 0) ? $urandom_range(apb_gap_max) : 0;
      return;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (apb_garbage) begin
      apb_pwrite = 1'($urandom_range(1));
      apb_paddr = 12'($urandom());
      apb_pwdata = $urandom();
    end
    apb_state = APB_IDLE;
  endfunction

  function automatic void pclk_step();
    pclk_cycle++;
    if (apb_reset_phase == 1 && pclk_cycle >= apb_reset_assert_pclk + 4)
      apb_ports_known = 1'b1;
    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace pclk %0d: presetn=%b rst_n=%b psel=%b penable=%b pwrite=%b paddr=%h state=%0d pready=%b/%b pslverr=%b prdata=%h",
               pclk_cycle, presetn, rst_n, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_state, dut_apb_pready,
               model_apb_pready, dut_apb_pslverr, dut_apb_prdata);
    if (apb_ports_known)
      compare_apb();
    if (apb_ports_known)
      check_apb_rules();
    if (apb_random_traffic && request_queue.size() == 0 && $urandom_range(7) == 0)
      void'(random_request());
    apb_master();
  endfunction

  always @(negedge pclk)
    pclk_step();

  function automatic int apb_post(bit write, logic [11:0] address, logic [31:0] wdata);
    int id = request_count % APB_SLOTS;
    request_count++;
    request_write[id] = write;
    request_address[id] = address;
    request_wdata[id] = wdata;
    request_started[id] = 1'b0;
    request_done[id] = 1'b0;
    request_aborted[id] = 1'b0;
    request_error[id] = 1'b0;
    request_reset_hit[id] = 1'b0;
    request_rdata[id] = '0;
    request_queue.push_back(id);
    return id;
  endfunction

  // background register traffic; class 7 stays off unless the mask lets it on
  function automatic int random_request();
    int pick = $urandom_range(9);
    logic [11:0] address;
    if (pick < 2)
      return apb_post(1'b1, ADDRESS_ENABLE, {24'($urandom()), 8'($urandom()) & random_enable_mask});
    if (pick < 3)
      return apb_post(1'b1, ADDRESS_COUNT0 + 12'(4 * $urandom_range(6)), $urandom());
    if (pick < 4) begin
      address = 12'($urandom());
      if (!address_bad(address, 1'b1))
        address = address | 12'h800;
      return apb_post(1'($urandom_range(1)), address, $urandom());
    end
    if (pick < 5)
      return apb_post(1'b1, ADDRESS_CONFIG, $urandom());
    return apb_post(1'b0, 12'(4 * $urandom_range(11)), '0);
  endfunction

  // ---------------------------------------------------------------------------
  // resets

  function automatic void core_reset_asserted();
    core_reset_phase = 1;
    core_reset_assert_cycle = cycle;
    core_reset_total++;
    stream_clear();
    flush_cycles.delete();
    stream_reset_at = -1;
    flow_clear_since = -1;
  endfunction

  function automatic void core_reset_released();
    core_reset_phase = 2;
    core_reset_release_cycle = cycle;
    stream_clear();
    for (int k = 0; k < 64; k++) begin
      due_ring[k] = 0;
      returned_by[k] = 0;
    end
    credits_ready = 0;
    shown_total = 0;
    returned_total = 0;
    accounting_start = cycle;
    enable_value = ENABLE_RESET;
    enable_known = 1'b1;
    stamp_low = ENABLE_RESET;
    stamp_high = ENABLE_RESET;
    for (int k = 0; k < 8; k++) begin
      count_low[k] = '0;
      count_high[k] = '0;
      count_known[k] = 1'b1;
      count_writing[k] = 1'b0;
      count_write_end[k] = cycle;
    end
  endfunction

  always @(posedge rst_n)
    core_release_pclk_cycle = pclk_cycle;

  function automatic bit due_pending();
    for (int k = 0; k < 64; k++)
      if (due_ring[k] != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Test steps live in a class, and their loops carry unroll_disable, so that Verilator compiles
  // each step once rather than copying it into every call and every loop iteration.
  class steps_t;

    // -------------------------------------------------------------------------
    // waits and register access

    // Reset edges are placed just after a clk falling edge and clear of every pclk edge, so that
    // each synchronizer sees a clean value and the bench knows which clk cycle they fall in.
    task wait_quiet();
      forever begin
        @(negedge clk);
        #0.05;
        if ($realtime - last_pclk_edge > 0.2 && last_pclk_edge + 5.0 - $realtime > 0.2)
          break;
      end
    endtask

    task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task wait_pclk(int count);
      repeat (count) @(posedge pclk);
    endtask

    task apb_wait(int id);
      int waited = 0;
      while (!request_done[id]) begin
        @(posedge pclk);
        waited++;
        if (waited > 400)
          fail($sformatf("APB transfer to 0x%03h never completed", request_address[id]));
      end
    endtask

    task apb_read(logic [11:0] address, output logic [31:0] data, output bit error);
      int id = apb_post(1'b0, address, '0);
      apb_wait(id);
      data = request_rdata[id];
      error = request_error[id];
    endtask

    task apb_write(logic [11:0] address, logic [31:0] data, output bit error);
      int id = apb_post(1'b1, address, data);
      apb_wait(id);
      error = request_error[id];
    endtask

    task apb_idle();
      int waited = 0;
      while (request_queue.size() > 0 || apb_state == APB_SETUP || apb_state == APB_ACCESS) begin
        @(posedge pclk);
        waited++;
        if (waited > 2000)
          fail("APB master never went idle");
      end
    endtask

    task expect_register(logic [11:0] address, logic [31:0] value);
      logic [31:0] data;
      bit error;
      apb_read(address, data, error);
      if (error || data != value)
        fail($sformatf("register 0x%03h reads %h (error %b), expected %h", address, data, error, value));
    endtask

    task write_register(logic [11:0] address, logic [31:0] value);
      bit error;
      apb_write(address, value, error);
      if (error)
        fail($sformatf("write of %h to 0x%03h ended with an error", value, address));
    endtask

    task set_enable(logic [7:0] value);
      write_register(ADDRESS_ENABLE, {24'd0, value});
    endtask

    // -------------------------------------------------------------------------
    // resets

    task drive_resets(bit core, bit apb, real length_ns);
      wait_quiet();
      if (core) begin
        rst_n = 1'b0;
        core_reset_asserted();
      end
      if (apb) begin
        presetn = 1'b0;
        apb_reset_phase = 1;
        apb_reset_assert_pclk = pclk_cycle;
        apb_reset_total++;
      end
      #(length_ns);
      wait_quiet();
      if (core) begin
        rst_n = 1'b1;
        core_reset_released();
      end
      if (apb) begin
        presetn = 1'b1;
        apb_reset_phase = 0;
        apb_reset_release_pclk = pclk_cycle;
      end
    endtask

    task wait_reset_done();
      int waited = 0;
      while (core_reset_phase != 0 || pclk_cycle <= apb_reset_release_pclk + 4 ||
             pclk_cycle <= core_release_pclk_cycle + 4) begin
        @(posedge clk);
        waited++;
        if (waited > 200)
          fail("resets did not complete");
      end
    endtask

    task power_up();
      rst_n = 1'b0;
      presetn = 1'b0;
      core_reset_phase = 1;
      core_reset_assert_cycle = 0;
      apb_reset_phase = 1;
      apb_reset_assert_pclk = 0;
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++) begin
        fused_seen[k] = 0;
        fused_intended[k] = 0;
        fused_excused[k] = 0;
        max_slots_in_cycle[k] = 0;
      end
      #60.0;
      wait_quiet();
      rst_n = 1'b1;
      presetn = 1'b1;
      core_reset_released();
      apb_reset_phase = 0;
      apb_reset_release_pclk = pclk_cycle;
      wait_reset_done();
    endtask

    // -------------------------------------------------------------------------
    // common steps

    task drain(int limit = 3000);
      int waited = 0;
      while (!(dec_queue.size() == 0 && stream_complete() && cycle > last_slot_cycle + 12 &&
               cycle > last_take_cycle + 12)) begin
        @(posedge clk);
        waited++;
        if (waited > limit)
          fail($sformatf("block did not drain: %0d micro-ops taken and not out, %0d queued at decode",
                         s_count - s_next, dec_queue.size()));
      end
    endtask

    task settle_credits();
      int saved = credit_mode;
      if (credit_mode == CREDIT_HOLD)
        credit_mode = CREDIT_NOW;
      drain();
      while (credits_ready > 0 || due_pending())
        @(posedge clk);
      wait_cycles(4);
      credit_mode = saved == CREDIT_HOLD ? CREDIT_NOW : saved;
    endtask

    // With every credit back, the block must show exactly RENAME_CREDITS slots and then stop.
    task check_full_credits();
      longint start;
      int saved_feed = feed;
      feed = FEED_NONE;
      settle_credits();
      credit_mode = CREDIT_HOLD;
      start = shown_total;
      push_fillers(config_credits + 12);
      wait_cycles(60);
      if (shown_total - start != config_credits)
        fail($sformatf("after every credit came back the block showed %0d slots, expected %0d",
                       shown_total - start, config_credits));
      credit_mode = CREDIT_NOW;
      drain();
      feed = saved_feed;
    endtask

    // counters must lie within what the bench saw formed, then become the new reference
    task check_counters();
      logic [31:0] data;
      bit error;
      apb_idle();
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++) begin
        apb_read(ADDRESS_COUNT0 + 12'(4 * k), data, error);
        if (error)
          fail($sformatf("COUNT%0d read ended with an error", k));
        if (count_known[k] && !count_writing[k] && (data - count_low[k]) > (count_high[k] - count_low[k]))
          fail($sformatf("COUNT%0d reads %0d, expected %0d to %0d", k, data, count_low[k], count_high[k]));
        count_low[k] = data;
        count_high[k] = data;
        count_known[k] = 1'b1;
      end
    endtask

    task check_enable();
      logic [31:0] data;
      bit error;
      apb_idle();
      apb_read(ADDRESS_ENABLE, data, error);
      if (error)
        fail("ENABLE read ended with an error");
      if (enable_known && data != {24'd0, enable_value})
        fail($sformatf("ENABLE reads %h, expected %h", data, enable_value));
      enable_value = data[7:0];
      enable_known = 1'b1;
      stamp_low = enable_value;
      stamp_high = enable_value;
    endtask

    task read_config();
      expect_register(ADDRESS_CONFIG, config_value());
    endtask

    // wait until the queued micro-ops have been taken
    task wait_taken(int limit = 4000);
      int waited = 0;
      while (dec_queue.size() > 0) begin
        @(posedge clk);
        waited++;
        if (waited > limit)
          fail("decode queue was never taken");
      end
    endtask

    // Pairs that the age rule let go are counted when their producer leaves, and only where
    // check_not_missed allows it.
    task check_intended();
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++)
        if (fused_seen[k] + fused_excused[k] != fused_intended[k])
          fail($sformatf("class %0d: %0d pairs fused and %0d left by the age rule, the rules fuse %0d", k,
                         fused_seen[k], fused_excused[k], fused_intended[k]));
    endtask

    task clear_fusion_tally();
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++) begin
        fused_seen[k] = 0;
        fused_intended[k] = 0;
        fused_excused[k] = 0;
      end
    endtask

    function automatic longint excused_total();
      longint total = 0;
      for (int k = 0; k < 8; k++)
        total += fused_excused[k];
      return total;
    endfunction

    // -------------------------------------------------------------------------
    // workload

    // one group with the buffer empty and nothing behind it
    task latency_probe(int size, bit pair, output int latency);
      longint start;
      drain();
      latency_max = 0;
      if (pair) begin
        push_fillers(size - 2);
        push_pair(0, 1);
        fused_intended[0]--;
      end else begin
        push_fillers(size - 1);
        dec_queue.push_back(producer_uop(0, next_case_register()));
      end
      wait_taken();
      start = last_take_cycle;
      drain();
      latency = latency_max;
      if (last_slot_cycle - start != latency)
        fail("latency probe: slots of one group left in different cycles");
    endtask

    // One micro-op every `low` to `high` cycles in lane 0, from an empty block, or in `burst_percent` of
    // the takes a burst of one to eight lanes
    task trickle(int low, int high, int count, bit mixed, int burst_percent = 0);
      drain();
      latency_max = 0;
      dec_lanes = 1;
      dec_spacing_min = low;
      dec_spacing_max = high;
      dec_burst_percent = burst_percent;
      /* verilator unroll_disable */
      for (int k = 0; k < count; k++)
        if (mixed)
          push_trickle_snippet();
        else
          dec_queue.push_back(producer_uop($urandom_range(7), next_case_register()));
      wait_taken(4000 + 5 * count);
      drain();
      dec_spacing_min = 0;
      dec_spacing_max = 0;
      dec_burst_percent = 0;
      dec_lanes = 8;
      if (burst_percent > 0)
        $display("latency: mixed trickle, one micro-op every %0d to %0d cycles or %0d%% bursts of 1 to 8, worst %0d cycles",
                 low, high, burst_percent, latency_max);
      else if (mixed)
        $display("latency: mixed trickle, one micro-op every %0d to %0d cycles, worst %0d cycles", low, high,
                 latency_max);
      else
        $display("latency: possible producers alone, one every %0d cycles, worst %0d cycles", low, latency_max);
      if (latency_max > trickle_worst)
        trickle_worst = latency_max;
    endtask

    // Tasks resume on a rising edge of clk, at edge `cycle`, and what they queue for decode then is taken at
    // the next edge.
    task wait_edge(longint number);
      while (cycle < number)
        @(posedge clk);
    endtask

    // Edge -gap takes lui x1, which has no consumer, and `first_size - 1` fillers. Edge 0 takes seven
    // fillers and then lui x2, and one filler a cycle follows. The waiting lui x1 leaves too little room in
    // a window of 12 entries, or of 13 with a first group of six, so lui x2 stays in the prefetch queue for
    // a cycle after its pair check.
    task queue_passage(int first_size, int gap);
      int latency;
      longint start;
      longint first_position;
      longint take_edge;
      drain();
      start = cycle;
      first_position = s_count;
      dec_queue.push_back(producer_uop(0, 1));
      push_fillers(first_size - 1);
      take_edge = start + gap + 1;
      wait_edge(take_edge - 1);
      push_fillers(7);
      probe_position = s_count + 7;
      probe_latency = 0;
      dec_queue.push_back(producer_uop(0, 2));
      /* verilator unroll_disable */
      for (int k = 1; k <= 12; k++) begin
        wait_edge(take_edge + k - 1);
        push_fillers(1);
      end
      drain();
      if (s_taken[first_position % RING] != start + 1 || s_taken[probe_position % RING] != take_edge)
        fail($sformatf("queue passage: groups taken at edges %0d and %0d, planned %0d and %0d",
                       s_taken[first_position % RING], s_taken[probe_position % RING], start + 1, take_edge));
      latency = probe_latency;
      probe_position = -1;
      if (latency > passage_worst) begin
        passage_worst = latency;
        passage_worst_case = $sformatf("first group of %0d taken %0d cycles ahead", first_size, gap);
        if (gap == 1)
          passage_worst_case = $sformatf("first group of %0d taken a cycle ahead", first_size);
      end
    endtask

    // Rename holds every credit while decode sends `depth + queue + credits - short_by` fillers, which
    // leaves nothing unread in the buffer. Rename then returns eight credits a cycle. lui x2 is taken alone
    // at the end of cycle F + lead, where F is the first cycle with eight credits, and one filler a cycle
    // follows.
    task full_queue_take(int short_by, int lead);
      int latency;
      int queue_depth = 8 * ((48 - expected_depth + 7) / 8);
      longint first_credit_cycle;
      longint take_edge;
      longint take_cycle;
      longint short_cycle;
      bit stated;
      settle_credits();
      credit_mode = CREDIT_HOLD;
      credit_grant = 0;
      push_fillers(expected_depth + queue_depth + config_credits - short_by);
      wait_taken();
      wait_cycles(16);
      credit_grant = 1 << 20;
      first_credit_cycle = cycle + 3;
      take_edge = first_credit_cycle + lead;
      dec_lanes = 1;
      wait_edge(take_edge - 1);
      probe_position = s_count;
      probe_latency = 0;
      probe_take_credits = -1;
      dec_queue.push_back(producer_uop(0, 2));
      push_fillers(12);
      wait_taken();
      wait_cycles(14);
      if (s_taken[probe_position % RING] != take_edge || credits_short_cycle != first_credit_cycle - 1)
        fail($sformatf("full window and queue: lui x2 taken at edge %0d, planned %0d, last cycle short of credits %0d, planned %0d",
                       s_taken[probe_position % RING], take_edge, credits_short_cycle, first_credit_cycle - 1));
      take_cycle = s_taken[probe_position % RING];
      short_cycle = credits_short_cycle;
      credit_mode = CREDIT_NOW;
      credit_grant = 0;
      dec_lanes = 8;
      drain();
      latency = probe_latency;
      probe_position = -1;

      // bound applies with eight credits from the take cycle on, by the bench's count
      if (short_cycle < take_cycle) begin
        if (latency > full_queue_worst[lead + 1]) begin
          full_queue_worst[lead + 1] = latency;
          full_queue_worst_case[lead + 1] = $sformatf("%0d fillers short of a full queue", short_by);
        end
        return;
      end

      // A take in a cycle short of credits is a rename stall and outside the bound. The specification gives
      // 11 cycles for a full window and queue and a take in the last cycle without credits. With room left
      // in the queue it gives no figure, and we hold those runs to 11 as an upper bound.
      stated = short_by == 0 && take_cycle == short_cycle && probe_take_credits == 0;
      if (short_by == 0 && !stated)
        fail($sformatf("full window and queue: lui x2 taken in cycle %0d with %0d credits, planned none in the last cycle short of credits, %0d",
                       take_cycle, probe_take_credits, short_cycle));
      $display("latency: lui x2 after a credit stall (%0d fillers short of a full queue), taken with %0d credits, eight credits from %s, %0d cycles, outside the bound (a rename stall in its take cycle)",
               short_by, probe_take_credits, credit_start_text(int'(take_cycle - short_cycle - 1)), latency);
      if (stall_take_failure == "" && (stated ? latency != LATENCY_AFTER_STALL : latency > LATENCY_AFTER_STALL))
        stall_take_failure = $sformatf("lui x2 taken with %0d credits after a credit stall (%0d fillers short of a full queue) reached rename after %0d cycles, %s %0d",
                                       probe_take_credits, short_by, latency,
                                       stated ? "the specification gives" : "upper bound", LATENCY_AFTER_STALL);
    endtask

    task test_workload();
      int latency;
      int groups_worst = 0;
      int fusing_worst;
      int plain_worst;
      int worst;
      logic [31:0] rate;
      credit_mode = CREDIT_NOW;

      // lone groups with the buffer empty
      /* verilator unroll_disable */
      for (int k = 0; k < 4; k++) begin
        latency_probe((k == 0) ? 8 : (k == 1) ? 1 : (k == 2) ? 5 : 8, k == 3, latency);
        if (latency != 7)
          fail($sformatf("latency probe %0d left after %0d cycles, the pipeline gives 7", k, latency));
        if (latency > groups_worst)
          groups_worst = latency;
      end
      $display("latency: lone groups, worst %0d cycles", groups_worst);

      // Fusing phase, classes as after reset. The buffer can hide a shortfall for a while, so when
      // more than six groups pile up inside the block the figure is the rate out instead.
      latency_max = 0;
      latency_bounded = 1'b1;
      feed = FEED_WORKLOAD;
      wait_cycles(300);
      $display("FIGURE fusing_start_ns %0.1f", $realtime);
      window_taken = 0;
      window_slots = 0;
      window_out = 0;
      window_open = 1'b1;
      wait_cycles(workload_cycles);
      window_open = 1'b0;
      $display("FIGURE fusing_end_ns %0.1f", $realtime);
      rate = 32'(((window_taken > window_out + 48) ? window_out : window_taken) * 1000 / workload_cycles);
      $display("FIGURE uops_in_per_kcycle %0d", rate);
      $display("fusing phase: %0d micro-ops in, %0d out in %0d slots, %0d cycles",
               window_taken, window_out, window_slots, workload_cycles);
      feed = FEED_NONE;
      drain();
      fusing_worst = latency_max;
      $display("latency: fusing phase at eight a cycle, worst %0d cycles", fusing_worst);

      // trickles with the classes as after reset
      expect_fusion = 1'b1;
      /* verilator unroll_disable */
      for (int spacing = 1; spacing <= 5; spacing++)
        trickle(spacing, spacing, 32, 1'b0);
      trickle(1, 5, 200, 1'b1);

      // Below a depth of 14 a full window lets a producer leave ahead of its consumer, which the
      // selected-pair checks do not allow for.
      expect_fusion = expected_depth >= 14;
      trickle_producer_percent = 60;
      trickle(1, 5, 6000, 1'b1, 50);
      trickle_producer_percent = 40;
      expect_fusion = 1'b0;
      latency_bounded = 1'b0;
      $display("latency: trickles, worst %0d cycles, %0d pairs left unfused by the age rule", trickle_worst,
               excused_total());

      // lui x2 through the prefetch queue behind a waiting lui x1
      /* verilator unroll_disable */
      for (int first_size = 5; first_size <= 6; first_size++)
        for (int gap = 1; gap <= 3; gap++)
          queue_passage(first_size, gap);
      $display("latency: lui x2 behind a waiting lui x1, worst %0d cycles (%s)", passage_worst, passage_worst_case);

      // lui x2 after a credit stall that filled the window and the prefetch queue
      /* verilator unroll_disable */
      for (int lead = -1; lead <= 2; lead++)
        for (int short_by = 0; short_by <= 16; short_by += (short_by < 8) ? 4 : 8)
          full_queue_take(short_by, lead);
      /* verilator unroll_disable */
      for (int lead = -1; lead <= 2; lead++)
        if (full_queue_worst_case[lead + 1] != "")
          $display("latency: lui x2 after a full window and queue, eight credits from %s, worst %0d cycles (%s)",
                   credit_start_text(lead), full_queue_worst[lead + 1], full_queue_worst_case[lead + 1]);

      // every class disabled, from an empty buffer
      set_enable(8'h00);
      feed = FEED_PLAIN;
      wait_cycles(200);
      latency_max = 0;
      window_taken = 0;
      window_slots = 0;
      window_open = 1'b1;
      wait_cycles(workload_cycles);
      window_open = 1'b0;
      rate = 32'(window_slots * 1000 / workload_cycles);
      $display("FIGURE slots_out_per_kcycle %0d", rate);
      $display("free flow: latency %0d cycles, %0d micro-ops in", latency_max, window_taken);
      if (latency_max > LATENCY_LIMIT)
        fail($sformatf("free-flow latency %0d cycles", latency_max));
      plain_worst = latency_max;
      worst = (groups_worst > fusing_worst) ? groups_worst : fusing_worst;
      worst = (trickle_worst > worst) ? trickle_worst : worst;
      worst = (plain_worst > worst) ? plain_worst : worst;
      worst = (passage_worst > worst) ? passage_worst : worst;
      /* verilator unroll_disable */
      for (int lead = -1; lead <= 2; lead++)
        worst = (full_queue_worst[lead + 1] > worst) ? full_queue_worst[lead + 1] : worst;
      $display("FIGURE latency_cycles %0d", worst);
      if (passage_worst > LATENCY_LIMIT)
        fail($sformatf("lui x2 behind a waiting lui x1 (%s) reached rename after %0d cycles, limit %0d",
                       passage_worst_case, passage_worst, LATENCY_LIMIT));
      /* verilator unroll_disable */
      for (int lead = -1; lead <= 2; lead++)
        if (full_queue_worst[lead + 1] > LATENCY_LIMIT)
          fail($sformatf("lui x2 after a full window and queue (%s, eight credits from %s) reached rename after %0d cycles, limit %0d",
                         full_queue_worst_case[lead + 1], credit_start_text(lead), full_queue_worst[lead + 1],
                         LATENCY_LIMIT));
      if (stall_take_failure != "")
        fail(stall_take_failure);
      feed = FEED_NONE;
      drain();
      set_enable(ENABLE_RESET);
      check_counters();
      check_full_credits();
    endtask

    // -------------------------------------------------------------------------
    // reach in a full window

    // The phases are called one by one and add up in module variables, because Verilator 5.046 keeps
    // the value from before a loop that calls tasks for a variable that changes inside it.
    task reach_phase(int lead, bit throttle);
      longint pairs_before = reach_pairs;
      longint fused_before = reach_fused;
      longint excused_before = reach_excused;
      longint end_cycle;
      int taken_from;
      int left_from;
      push_fillers(lead);
      feed = FEED_REACH;
      wait_cycles(100);
      reach_from = s_count;
      reach_to = -1;
      taken_from = s_count;
      left_from = s_next;
      end_cycle = cycle + workload_cycles / 4;

      // Credit pulses fill the window, so that walks start from a full window of any depth.
      /* verilator unroll_disable */
      while (throttle && cycle < end_cycle) begin
        credit_mode = CREDIT_HOLD;
        wait_cycles($urandom_range(20, 3));
        credit_mode = CREDIT_DELAY;
        credit_cap = $urandom_range(8, 1);
        wait_cycles($urandom_range(6, 1));
      end
      credit_mode = CREDIT_NOW;
      credit_cap = 8;
      if (!throttle)
        wait_cycles(workload_cycles / 4);

      reach_to = s_count;
      if (!throttle) begin
        reach_taken += s_count - taken_from;
        reach_left += s_next - left_from;
      end
      feed = FEED_NONE;
      drain();
      $display("reach: depth %0d, blocks from lane %0d, %0s, %0d of %0d pairs fused, %0d left by the age rule",
               expected_depth, lead, throttle ? "credit pulses" : "full rate", reach_fused - fused_before,
               reach_pairs - pairs_before, reach_excused - excused_before);
      if (expected_depth >= 14 && !throttle && reach_fused - fused_before != reach_pairs - pairs_before)
        fail($sformatf("reach: %0d of %0d pairs fused at depth %0d with blocks from lane %0d at full rate, every pair must fuse",
                       reach_fused - fused_before, reach_pairs - pairs_before, expected_depth, lead));
      if (expected_depth >= 14 && reach_fused - fused_before + reach_excused - excused_before != reach_pairs - pairs_before)
        fail($sformatf("reach: %0d of %0d pairs fused and %0d left by the age rule at depth %0d with blocks from lane %0d",
                       reach_fused - fused_before, reach_pairs - pairs_before, reach_excused - excused_before,
                       expected_depth, lead));
    endtask

    // Every load is linked to its lui six places back (class 2), and no lui is a consumer, so all six
    // links of a block of twelve are selected. A possible producer leaves without its consumer when nothing
    // younger is in the block, never the case with whole blocks offered back to back, from the eight oldest
    // entries of a full window, which from a depth of 14 have six younger entries behind them, or at age 3.
    // At eight a cycle each load is taken within a cycle of its lui, too soon for the age rule, so every
    // pair must fuse from 14 up at full rate. Under credit pulses a decode stall could take a load later,
    // and the pair may then leave by the age rule where check_not_missed allows it. At 12 and 13 the count
    // depends on how the blocks fall on the decode groups, and the model, compared slot by slot, is the
    // reference.
    task test_reach();
      logic [31:0] rate;
      credit_mode = CREDIT_NOW;
      expect_fusion = expected_depth >= 14;

      // first block at lanes 0 to 3, since each later block starts four lanes on
      reach_phase(0, 1'b0);
      reach_phase(1, 1'b0);
      reach_phase(2, 1'b0);
      reach_phase(3, 1'b0);
      rate = 32'(((reach_taken > reach_left + 48) ? reach_left : reach_taken) * 1000 / (workload_cycles / 4 * 4));
      $display("FIGURE reach_uops_in_per_kcycle %0d", rate);
      $display("FIGURE reach_fused_per_kpair %0d", 32'(reach_fused * 1000 / reach_pairs));
      if (rate < 8000)
        fail($sformatf("reach: %0d micro-ops in per kcycle, the stream must be taken at eight a cycle", rate));

      // the bound holds under any credits
      reach_phase(0, 1'b1);
      if (expected_depth >= 14)
        check_intended();
      check_counters();
    endtask

    // -------------------------------------------------------------------------
    // every class, distance and hazard

    task run_cases(int classes_from, int classes_to, int distance_to, int variant_stride);
      bit unused;
      /* verilator unroll_disable */
      for (int class_id = classes_from; class_id <= classes_to; class_id++)
        for (int distance = 1; distance <= distance_to; distance++)
          for (int variant = 0; variant < VARIANTS; variant += variant_stride)
            if (distance > 1 || !variant_needs_between(variant))
              unused = push_case(class_id, distance, variant, $urandom_range(7));
    endtask

    // At two lanes a cycle, a micro-op in the pair check's history at bank `bank` is still needed after a
    // group that does not use that bank has passed. Kind 0 is a producer whose consumer comes four places
    // later, and kinds 1 to 4 put a micro-op after the producer that reads the register through rs1 or rs2,
    // writes it, or is a barrier, with the consumer six places after the producer.
    task history_case(int bank, logic [4:0] r, int kind);
      int classes[6] = '{0, 1, 2, 3, 4, 6};
      int class_id = classes[(bank + int'(r) + kind) % 6];
      int lead = (bank - (kind == 0 ? 0 : 1) - s_count - dec_queue.size()) % 8;
      uop_t blocker = quiet_uop();
      if (lead < 0)
        lead += 8;
      /* verilator unroll_disable */
      for (int k = 0; k < lead; k++)
        dec_queue.push_back(quiet_uop());
      dec_queue.push_back(producer_uop(class_id, int'(r)));
      case (kind)
        1: begin
          blocker.rs1 = r;
          blocker.rs1_re = 1'b1;
        end
        2: begin
          blocker.rs2 = r;
          blocker.rs2_re = 1'b1;
        end
        3: begin
          blocker.rd = r;
          blocker.rd_we = 1'b1;
        end
        4: begin
          blocker.branch = r[0];
          blocker.store = r[1];
          blocker.serial = !r[0] && !r[1];
        end
        default: ;
      endcase
      if (kind != 0)
        dec_queue.push_back(blocker);
      /* verilator unroll_disable */
      for (int k = (kind == 0) ? 1 : 2; k < ((kind == 0) ? 4 : 6); k++)
        dec_queue.push_back(quiet_uop());
      dec_queue.push_back(consumer_uop(class_id, int'(r), 0));
      if (kind == 0)
        fused_intended[class_id]++;
    endtask

    // Every register bit is set in one of these and clear in another.
    task run_history();
      logic [4:0] registers[11] = '{1, 2, 4, 8, 16, 31, 30, 29, 27, 23, 15};
      dec_lanes = 2;
      /* verilator unroll_disable */
      for (int bank = 0; bank < 8; bank++)
        for (int k = 0; k < 11; k++)
          for (int kind = 0; kind <= 4; kind++)
            history_case(bank, registers[k], kind);
      wait_taken();
      drain();
      dec_lanes = 8;
    endtask

    // pairs placed at every lane so that they straddle decode groups
    task run_straddle(int lanes);
      int block = (lanes == 8) ? 16 : 12;
      int r;
      int other;
      int class_id;
      dec_lanes = lanes;
      /* verilator unroll_disable */
      for (int distance = 1; distance <= REACH; distance++)
        for (int lane = 0; lane < lanes; lane++) begin
          class_id = (distance + lane) % 7;
          r = next_case_register();
          other = int'(spare_register(0));
          /* verilator unroll_disable */
          for (int k = 0; k < block; k++)
            if (k == lane)
              dec_queue.push_back(producer_uop(class_id, r));
            else if (k == lane + distance)
              dec_queue.push_back(consumer_uop(class_id, r, other));
            else
              dec_queue.push_back(filler_uop(r, other));
          fused_intended[class_id]++;
        end
      wait_taken();
      drain();
      dec_lanes = 8;
    endtask

    task test_fusion();
      credit_mode = CREDIT_NOW;
      expect_fusion = 1'b1;
      set_enable(8'hFF);

      // classes, distances and hazards
      run_cases(0, 7, REACH, 1);
      wait_taken(20000);
      drain();
      check_intended();
      $display("cases: fused per class %0d %0d %0d %0d %0d %0d %0d %0d, %0d singles",
               fused_seen[0], fused_seen[1], fused_seen[2], fused_seen[3], fused_seen[4], fused_seen[5],
               fused_seen[6], fused_seen[7], singles_seen);

      // straddling decode groups at eight and four a cycle
      run_straddle(8);
      run_straddle(4);
      check_intended();

      // links and blockers held in the pair check's history
      run_history();
      check_intended();

      // The same cases at one to four lanes a cycle. A consumer taken four or more cycles after its
      // producer can come too late for the age rule.
      dec_lanes = 4;
      dec_lanes_random = 1'b1;
      run_cases(0, 7, REACH, 1);
      wait_taken(40000);
      drain();
      check_intended();
      $display("cases at one to four lanes: %0d pairs left unfused by the age rule", excused_total());

      // Decode gaps let a producer leave before its consumer is taken, which the rules allow,
      // so only the per-slot checks apply here.
      dec_idle_percent = 30;
      run_cases(0, 7, REACH, 3);
      wait_taken(40000);
      drain();
      clear_fusion_tally();
      dec_lanes = 8;
      dec_lanes_random = 1'b0;
      dec_idle_percent = 0;

      // fans, then fans under credit pulses that leave claimed consumers behind the stop
      /* verilator unroll_disable */
      for (int k = 0; k < 40; k++)
        push_fan();
      wait_taken();
      drain();
      check_intended();
      expect_fusion = 1'b0;
      /* verilator unroll_disable */
      for (int k = 0; k < 80; k++)
        push_fan();
      while (dec_queue.size() > 0) begin
        credit_mode = CREDIT_HOLD;
        wait_cycles($urandom_range(20, 3));
        credit_mode = CREDIT_DELAY;
        credit_cap = $urandom_range(8, 1);
        wait_cycles($urandom_range(6, 1));
      end
      credit_mode = CREDIT_NOW;
      credit_cap = 8;
      drain();
      clear_fusion_tally();
      expect_fusion = 1'b1;

      // chains under credit throttling, every cycle offering one to three micro-ops
      credit_mode = CREDIT_HOLD;
      push_fillers(config_credits);
      wait_taken();
      wait_cycles(20);
      credit_mode = CREDIT_DELAY;
      credit_cap = 3;
      credit_delay_max = 3;
      dec_lanes = 3;
      dec_lanes_random = 1'b1;
      /* verilator unroll_disable */
      for (int k = 0; k < 120; k++)
        push_chain(k % 4, (k % 3) + 1, ((k / 3) % 3) + 1);
      /* verilator unroll_disable */
      for (int k = 0; k < 40; k++)
        push_chain(0, 2, 2);
      wait_taken(20000);
      credit_mode = CREDIT_NOW;
      drain();
      check_intended();

      // one credit a cycle with decode stalls, per-slot checks only
      credit_mode = CREDIT_HOLD;
      push_fillers(config_credits);
      wait_taken();
      wait_cycles(20);
      credit_mode = CREDIT_DELAY;
      credit_cap = 1;
      dec_lanes = 1;
      dec_idle_percent = 20;
      /* verilator unroll_disable */
      for (int k = 0; k < 40; k++)
        push_chain(k % 4, 2, 2);
      wait_taken(20000);
      credit_cap = 8;
      credit_delay_max = 0;
      credit_mode = CREDIT_NOW;
      drain();
      clear_fusion_tally();
      dec_lanes = 8;
      dec_lanes_random = 1'b0;
      dec_idle_percent = 0;
      check_counters();
      check_full_credits();
    endtask

    // -------------------------------------------------------------------------
    // compare plus branch

    task test_branch_class();
      bit unused;
      credit_mode = CREDIT_NOW;
      expect_fusion = 1'b1;
      expect_register(ADDRESS_ENABLE, {24'd0, ENABLE_RESET});

      // off after reset
      /* verilator unroll_disable */
      for (int k = 0; k < 40; k++)
        unused = push_case(7, 1, (k % 2) ? V_CLEAN : V_C_FLAGS, $urandom_range(7));
      wait_taken();
      drain();
      check_intended();
      if (fused_seen[7] != 0)
        fail("compare plus branch fused with its class disabled");

      // on, adjacent pairs only
      set_enable(8'hFF);
      /* verilator unroll_disable */
      for (int k = 0; k < 60; k++)
        if (!variant_needs_between(k % VARIANTS))
          unused = push_case(7, 1, k % VARIANTS, $urandom_range(7));
      /* verilator unroll_disable */
      for (int distance = 2; distance <= REACH; distance++)
        for (int k = 0; k < 12; k++)
          unused = push_case(7, distance, k % 2 ? V_CLEAN : V_READ_OTHER, $urandom_range(7));
      wait_taken();
      drain();
      check_intended();
      if (fused_seen[7] == 0)
        fail("compare plus branch never fused with its class enabled");
      check_counters();

      // off again after a core reset
      drive_resets(1'b1, 1'b0, 60.0);
      wait_reset_done();
      clear_fusion_tally();
      /* verilator unroll_disable */
      for (int k = 0; k < 20; k++)
        unused = push_case(7, 1, V_CLEAN, $urandom_range(7));
      wait_taken();
      drain();
      check_intended();
      expect_register(ADDRESS_ENABLE, {24'd0, ENABLE_RESET});
      check_counters();
    endtask

    // -------------------------------------------------------------------------
    // flush

    task flush_group_at(int delay, bit credits_zero);
      settle_credits();
      if (credits_zero) begin
        credit_mode = CREDIT_HOLD;
        push_fillers(config_credits);
        wait_taken();
        wait_cycles(12);
        /* verilator unroll_disable */
        for (int k = 0; k < 5; k++)
          push_random_snippet();
        wait_taken();
        wait_cycles(10);
      end
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++)
        dec_queue.push_back(dense_uop());
      flush_after_take = delay;
      wait_taken();
      wait_cycles(delay + 4);
      credit_mode = CREDIT_NOW;
      drain();
    endtask

    task throughput_check(string label);
      logic [31:0] rate;
      feed = FEED_PLAIN;
      wait_cycles(100);
      window_taken = 0;
      window_slots = 0;
      window_open = 1'b1;
      wait_cycles(500);
      window_open = 1'b0;
      feed = FEED_NONE;
      rate = 32'(window_slots * 1000 / 500);
      $display("%s: %0d slots per 1000 cycles", label, rate);
      if (rate < 8000)
        fail($sformatf("%s: %0d slots per 1000 cycles, expected 8000", label, rate));
      drain();
    endtask

    task test_flush();
      credit_mode = CREDIT_NOW;

      // one group, flushed in every stage, credits at their maximum and at zero
      /* verilator unroll_disable */
      for (int delay = 0; delay <= 11; delay++)
        flush_group_at(delay, 1'b0);
      check_full_credits();
      /* verilator unroll_disable */
      for (int delay = 0; delay <= 11; delay++)
        flush_group_at(delay, 1'b1);
      check_full_credits();

      // nothing inside, full credits
      settle_credits();
      flush_cycles.push_back(cycle + 3);
      wait_cycles(8);
      check_full_credits();

      // back-to-back flushes in traffic
      feed = FEED_RANDOM;
      /* verilator unroll_disable */
      for (int k = 0; k < 20; k++) begin
        wait_cycles($urandom_range(30, 5));
        flush_cycles.push_back(cycle + 2);
        flush_cycles.push_back(cycle + 3);
        if (k % 3 == 0)
          flush_cycles.push_back(cycle + 4);
      end
      feed = FEED_NONE;
      drain();
      check_full_credits();

      // many flushes with random credits
      feed = FEED_RANDOM;
      credit_mode = CREDIT_DELAY;
      credit_delay_max = 12;
      dec_lanes_random = 1'b1;
      flush_permille = 25;
      wait_cycles(3000);
      flush_permille = 0;
      feed = FEED_NONE;
      dec_lanes_random = 1'b0;
      credit_mode = CREDIT_NOW;
      drain();
      $display("flushes so far: %0d", flush_total);
      check_counters();
      check_full_credits();
      throughput_check("after flushes");
    endtask

    // -------------------------------------------------------------------------
    // resets in traffic and in transfers

    task reset_in_transfer(int kind, int offset, bit target_enable);
      logic [11:0] address = target_enable ? ADDRESS_ENABLE : ADDRESS_COUNT0 + 12'h01C;
      logic [31:0] first_value = target_enable ? 32'($urandom_range(127)) : $urandom();
      logic [31:0] during = target_enable ? 32'($urandom_range(127)) : $urandom();
      logic [31:0] after = target_enable ? 32'($urandom_range(127)) : $urandom();
      logic [31:0] reset_value = target_enable ? {24'd0, ENABLE_RESET} : '0;
      logic [31:0] data;
      logic [31:0] again;
      bit error;
      int id;
      bit core = kind != 2;
      bit apb = kind != 1;
      apb_idle();
      write_register(address, first_value);
      id = apb_post(1'b1, address, during);
      while (!request_started[id])
        @(posedge clk);
      repeat (offset) @(negedge clk);
      drive_resets(core, apb, 40.0);
      wait_reset_done();
      apb_idle();
      apb_read(address, data, error);
      if (error)
        fail("register read after a reset ended with an error");
      if (core && data != reset_value)
        fail($sformatf("reset kind %0d at offset %0d: 0x%03h reads %h after the core reset, expected %h",
                       kind, offset, address, data, reset_value));
      if (!core && data != first_value && data != during)
        fail($sformatf("APB reset at offset %0d: 0x%03h reads %h, expected %h or %h",
                       offset, address, data, first_value, during));
      wait_pclk(12);
      apb_read(address, again, error);
      if (again != data)
        fail($sformatf("reset kind %0d at offset %0d: 0x%03h changed from %h to %h with no access",
                       kind, offset, address, data, again));
      write_register(address, after);
      expect_register(address, after);
    endtask

    task reset_in_traffic(int kind);
      logic [31:0] data;
      bit error;
      int id;
      bit core = kind != 2;
      bit apb = kind != 1;
      longint taken_before;
      feed = FEED_RANDOM;
      credit_mode = CREDIT_DELAY;
      credit_delay_max = 6;
      apb_random_traffic = 1'b1;
      wait_cycles(300);
      taken_before = taken_total;
      apb_random_traffic = 1'b0;
      drive_resets(core, apb, 100.0);
      // first-cycle accesses: decode is offered in every cycle, APB starts at once
      id = apb_post(1'b0, ADDRESS_CONFIG, '0);
      wait_reset_done();
      apb_wait(id);
      if (!request_error[id] && request_rdata[id] != config_value())
        fail("CONFIG read right after a reset returned wrong data");
      if (apb && !core && request_error[id])
        fail("access right after presetn ended with an error");
      if (!core && taken_total == taken_before)
        fail("decode stopped during an APB reset");
      wait_cycles(300);
      feed = FEED_NONE;
      credit_mode = CREDIT_NOW;
      drain();
      apb_idle();
      check_enable();
      check_counters();
      check_full_credits();
    endtask

    task test_reset();
      logic [31:0] data;
      bit error;
      int id;

      // each reset alone and both in mid-traffic
      /* verilator unroll_disable */
      for (int kind = 1; kind <= 3; kind++)
        reset_in_traffic(kind);

      // counters read zero after a core reset in mid-traffic
      set_enable(8'h7F);
      feed = FEED_WORKLOAD;
      wait_cycles(400);
      feed = FEED_NONE;
      dec_stop = 1'b1;
      drive_resets(1'b1, 1'b0, 50.0);
      dec_queue.delete();
      dec_stop = 1'b0;
      wait_reset_done();
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++)
        expect_register(ADDRESS_COUNT0 + 12'(4 * k), '0);
      expect_register(ADDRESS_ENABLE, {24'd0, ENABLE_RESET});

      // an access during a long core reset fails and changes nothing
      write_register(ADDRESS_COUNT0 + 12'h01C, 32'h1234);
      fork
        drive_resets(1'b1, 1'b0, 300.0);
        begin
          wait_pclk(8);
          id = apb_post(1'b1, ADDRESS_COUNT0 + 12'h01C, 32'h5678);
          apb_wait(id);
          if (!request_error[id])
            fail("APB write during a core reset ended without an error");
        end
      join
      wait_reset_done();
      expect_register(ADDRESS_COUNT0 + 12'h01C, '0);

      // minimum-length resets started in every cycle of a transfer, over random traffic
      feed = FEED_RANDOM;
      credit_mode = CREDIT_DELAY;
      credit_delay_max = 4;
      /* verilator unroll_disable */
      for (int offset = 0; offset < 48; offset++)
        for (int kind = 1; kind <= 3; kind++)
          reset_in_transfer(kind, offset, (offset + kind) % 2 == 0);
      feed = FEED_NONE;
      credit_mode = CREDIT_NOW;
      drain();

      // both resets at the minimum length, released apart
      fork
        drive_resets(1'b1, 1'b0, 40.0);
        begin
          #17.0;
          drive_resets(1'b0, 1'b1, 40.0);
        end
      join
      wait_reset_done();
      check_enable();
      check_counters();
      check_full_credits();
      $display("resets: %0d core, %0d APB; dec_ready rose at most %0d cycles after rst_n",
               core_reset_total, apb_reset_total, dec_ready_rise_max);
    endtask

    // -------------------------------------------------------------------------
    // registers

    // eight pairs of one class formed in one cycle, from a window filled while credits were out
    task eight_in_one_cycle(int class_id, logic [31:0] start);
      settle_credits();
      write_register(ADDRESS_COUNT0 + 12'(4 * class_id), start);
      count_low[class_id] = start;
      count_high[class_id] = start;
      max_slots_in_cycle[class_id] = 0;
      credit_mode = CREDIT_HOLD;
      push_fillers(config_credits);
      wait_taken();
      wait_cycles(12);
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++)
        push_pair(class_id, 1);
      wait_taken();
      wait_cycles(30);
      credit_mode = CREDIT_NOW;
      drain();
      if (max_slots_in_cycle[class_id] != 8)
        fail($sformatf("class %0d: at most %0d fused slots in one cycle, expected 8", class_id,
                       max_slots_in_cycle[class_id]));
      expect_register(ADDRESS_COUNT0 + 12'(4 * class_id), start + 32'd8);
      count_low[class_id] = start + 32'd8;
      count_high[class_id] = start + 32'd8;
    endtask

    // A core reset of the minimum length falls `offset` ns after the setup edge of one transfer, with
    // both clocks running. Kind 0 reads COUNT3 holding 0x00001234, kind 1 reads an unused address and
    // kind 2 writes CONFIG. The core side may have done the access before it sees the reset, and the
    // APB side may then still copy the held result, so a read of COUNT3 ends with an error or with its
    // value from before the access, and the other two always end with an error.
    task reset_across_access(int kind, real offset);
      logic [11:0] address = (kind == 0) ? ADDRESS_COUNT0 + 12'h00C : (kind == 1) ? 12'h100 : ADDRESS_CONFIG;
      logic [31:0] value = 32'h0000_1234;
      real fall;
      int id;
      if (kind == 0)
        write_register(address, value);
      id = apb_post(kind == 2, address, 32'hDEAD_BEEF);
      wait (request_started[id]);
      fall = request_start_time[id] + 5.0 + offset;
      while (!clear_of_edges(fall) || !clear_of_edges(fall + 40.0))
        fall += 0.05;
      #(fall - $realtime);
      rst_n = 1'b0;
      core_reset_asserted();
      #40.0;
      rst_n = 1'b1;
      core_reset_released();
      apb_wait(id);
      wait_reset_done();
      if (request_error[id]) begin
        crossed_error[kind]++;
        if (request_rdata[id] != '0)
          fail($sformatf("rst_n fell %0.2f ns after the setup edge: error response to 0x%03h with read data %h",
                         fall - request_start_time[id] - 5.0, address, request_rdata[id]));
      end else begin
        crossed_ok[kind]++;
        if (kind != 0)
          fail($sformatf("rst_n fell %0.2f ns after the setup edge: %s 0x%03h ended without an error",
                         fall - request_start_time[id] - 5.0, (kind == 2) ? "write to" : "read of", address));
        else if (request_rdata[id] != value)
          fail($sformatf("rst_n fell %0.2f ns after the setup edge: COUNT3 read ended with success and %h, expected %h or an error",
                         fall - request_start_time[id] - 5.0, request_rdata[id], value));
      end
    endtask

    task test_apb();
      logic [31:0] data;
      bit error;
      logic [11:0] bad_addresses[$];
      logic [31:0] values[$];
      int id;
      credit_mode = CREDIT_NOW;

      // reset values
      expect_register(ADDRESS_ENABLE, {24'd0, ENABLE_RESET});
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++)
        expect_register(ADDRESS_COUNT0 + 12'(4 * k), '0);

      // ENABLE keeps eight bits
      set_enable(8'hFF);
      write_register(ADDRESS_ENABLE, 32'hFFFF_FF00);
      enable_value = 8'h00;
      expect_register(ADDRESS_ENABLE, 32'h0000_0000);
      write_register(ADDRESS_ENABLE, 32'hA5A5_A555);
      enable_value = 8'h55;
      expect_register(ADDRESS_ENABLE, 32'h0000_0055);
      set_enable(ENABLE_RESET);

      // counters load what is written
      values = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
      /* verilator unroll_disable */
      foreach (values[v])
        for (int k = 0; k < 8; k++) begin
          write_register(ADDRESS_COUNT0 + 12'(4 * k), values[v]);
          expect_register(ADDRESS_COUNT0 + 12'(4 * k), values[v]);
        end
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++) begin
        count_low[k] = '0;
        count_high[k] = '0;
      end

      // errors: CONFIG write, unmapped and misaligned addresses
      bad_addresses = '{12'h004, 12'h008, 12'h00C, 12'h030, 12'h034, 12'h040, 12'h100, 12'h800, 12'hFFC,
                        12'h001, 12'h002, 12'h003, 12'h005, 12'h011, 12'h012, 12'h013, 12'h02F};
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++)
        write_register(ADDRESS_COUNT0 + 12'(4 * k), 32'(k * 3 + 1));
      /* verilator unroll_disable */
      foreach (bad_addresses[k]) begin
        apb_write(bad_addresses[k], 32'hDEAD_BEEF, error);
        if (!error)
          fail($sformatf("write to 0x%03h ended without an error", bad_addresses[k]));
        if (bad_addresses[k] != ADDRESS_CONFIG) begin
          apb_read(bad_addresses[k], data, error);
          if (!error || data != '0)
            fail($sformatf("read of 0x%03h gave %h, error %b", bad_addresses[k], data, error));
        end
      end
      read_config();
      expect_register(ADDRESS_ENABLE, {24'd0, ENABLE_RESET});
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++) begin
        expect_register(ADDRESS_COUNT0 + 12'(4 * k), 32'(k * 3 + 1));
        count_low[k] = 32'(k * 3 + 1);
        count_high[k] = 32'(k * 3 + 1);
      end

      // back-to-back transfers with garbage between them
      apb_garbage = 1'b1;
      /* verilator unroll_disable */
      for (int k = 0; k < 24; k++)
        id = apb_post(k % 3 == 0, (k % 3 == 0) ? ADDRESS_COUNT0 + 12'h008 : 12'(4 * (k % 12)), 32'(k));
      apb_idle();
      apb_gap_max = 3;
      /* verilator unroll_disable */
      for (int k = 0; k < 24; k++)
        id = random_request();
      apb_idle();
      apb_gap_max = 0;
      check_enable();
      check_counters();

      // counter wrap, and eight pairs of one class in one cycle
      set_enable(8'hFF);
      write_register(ADDRESS_COUNT0, 32'hFFFF_FFFE);
      count_low[0] = 32'hFFFF_FFFE;
      count_high[0] = 32'hFFFF_FFFE;
      /* verilator unroll_disable */
      for (int k = 0; k < 3; k++)
        push_pair(0, 2);
      wait_taken();
      drain();
      expect_register(ADDRESS_COUNT0, 32'h0000_0001);
      count_low[0] = 32'h1;
      count_high[0] = 32'h1;
      /* verilator unroll_disable */
      for (int class_id = 0; class_id < 8; class_id++)
        eight_in_one_cycle(class_id, (class_id % 2) ? 32'hFFFF_FFFC : 32'(class_id * 100));

      // writes and reads that meet increments
      /* verilator unroll_disable */
      for (int class_id = 0; class_id < 8; class_id++) begin
        feed_class = class_id;
        feed = FEED_CLASS;
        wait_cycles(40);
        /* verilator unroll_disable */
        for (int k = 0; k < 4; k++) begin
          write_register(ADDRESS_COUNT0 + 12'(4 * class_id), 32'h1000_0000 * k);
          apb_read(ADDRESS_COUNT0 + 12'(4 * class_id), data, error);
        end
        feed = FEED_NONE;
        drain();
        check_counters();
      end

      // ENABLE writes that meet pair checks
      feed = FEED_RANDOM;
      /* verilator unroll_disable */
      for (int k = 0; k < 16; k++) begin
        set_enable(8'($urandom()));
        wait_cycles($urandom_range(20));
      end
      feed = FEED_NONE;
      drain();
      check_enable();
      check_counters();
      set_enable(ENABLE_RESET);

      // minimum-length core resets across the crossing of one transfer
      /* verilator unroll_disable */
      for (int step = 0; step <= 60; step++)
        for (int kind = 0; kind < 3; kind++)
          reset_across_access(kind, -3.0 + 0.61 * step);
      $display("core resets across a transfer: COUNT3 read %0d ok, %0d error; unused read %0d ok, %0d error; CONFIG write %0d ok, %0d error",
               crossed_ok[0], crossed_error[0], crossed_ok[1], crossed_error[1], crossed_ok[2], crossed_error[2]);
      if (crossed_ok[0] == 0 || crossed_error[0] == 0)
        fail("core resets across a transfer: the sweep did not cross from errors to successes");
      check_enable();
      check_counters();
    endtask

    // -------------------------------------------------------------------------
    // clock stops

    function automatic access_t access_of(bit write, logic [11:0] address, logic [31:0] wdata, logic [31:0] rdata,
                                          bit error);
      access_t access;
      access.write = write;
      access.address = address;
      access.wdata = wdata;
      access.rdata = rdata;
      access.error = error;
      return access;
    endfunction

    function automatic string level_text(bit level);
      if (level)
        return "high";
      return "low";
    endfunction

    function automatic string access_text(access_t access);
      if (access.write)
        return $sformatf("write of %h to 0x%03h", access.wdata, access.address);
      return $sformatf("read of 0x%03h", access.address);
    endfunction

    // Over traffic the counters move, so only the ENABLE reads have a known value here and the model
    // checks the rest.
    function automatic access_t traffic_access(int index);
      logic [11:0] count = ADDRESS_COUNT0 + 12'(4 * (index % 7));
      if (index % 3 == 0)
        return access_of(1'b0, count, '0, '0, 1'b0);
      if (index % 3 == 1)
        return access_of(1'b1, count, 32'(index) * 32'h0101_0101, '0, 1'b0);
      return access_of(1'b0, ADDRESS_ENABLE, '0, {24'd0, ENABLE_RESET}, 1'b0);
    endfunction

    function automatic void check_response(int id, access_t access, bit exact, string stop);
      if (request_error[id] !== access.error)
        fail($sformatf("%s %s ended with apb_pslverr %b, expected %b", access_text(access), stop,
                       request_error[id], access.error));
      if (exact && request_rdata[id] !== access.rdata)
        fail($sformatf("%s %s returned %h, expected %h", access_text(access), stop, request_rdata[id],
                       access.rdata));
    endfunction

    // pclk is held at `level` from the end of the last transfer for `periods` of its periods, and the next
    // transfer is posted during the stop, so that its setup phase starts at the first falling edge after it.
    task access_after_pclk_stop(access_t access, bit exact, bit level, int periods);
      int id;
      logic [31:0] data_before;
      longint cycle_before;
      real restart;
      string stop;
      stop = $sformatf("after pclk was held %s for %0d periods", level_text(level), periods);
      apb_idle();
      pclk_hold_level = level;
      pclk_held = 1'b1;
      #5.1;
      data_before = dut_apb_prdata;
      cycle_before = cycle;
      id = apb_post(access.write, access.address, access.wdata);
      restart = $realtime + 10.0 * periods;

      // APB outputs hold while clk runs on
      while ($realtime < restart) begin
        if (pclk !== level || dut_apb_pready !== 1'b0 || dut_apb_pslverr !== 1'b0 || dut_apb_prdata !== data_before)
          fail($sformatf("pclk held %s: pclk %b, apb_pready %b, apb_pslverr %b, apb_prdata %h, expected %b, 0, 0, %h",
                         level_text(level), pclk, dut_apb_pready, dut_apb_pslverr, dut_apb_prdata, level,
                         data_before));
        #1.0;
      end
      if (cycle - cycle_before < longint'(8 * periods))
        fail("bench: clk did not run while pclk was held");
      pclk_held = 1'b0;
      apb_wait(id);
      pclk_stops[level]++;
      check_response(id, access, exact, stop);
    endtask

    // clk is held at `level` from `offset` rising edges after the setup edge of one transfer, or from before
    // the transfer for a negative offset, until `periods` pclk periods after that edge. The core side performs
    // the access at the third rising edge after the setup edge, once the request has crossed its two-stage
    // synchronizer, so a stop after fewer edges must keep apb_pready low until clk runs again, and a later
    // stop must let the transfer end while clk is held.
    task access_across_clk_stop(access_t access, bit exact, bit level, int offset, int periods);
      int id;
      int rises;
      longint setup_rises;
      real setup;
      real restart;
      string stop;
      apb_idle();

      // Setup edge clear of every clk edge, so that the rises after it are counted exactly. Either half of
      // the grid can hold rising edges, since a held clock skips its toggles.
      forever begin
        @(posedge pclk);
        if (distance_to_grid($realtime + 10.0, CLK_START_NS, clk_half_ns) > 0.02)
          break;
      end
      if (offset < 0) begin
        clk_hold_level = level;
        clk_held = 1'b1;
      end
      id = apb_post(access.write, access.address, access.wdata);
      @(posedge pclk);
      setup = $realtime;
      setup_rises = clk_rises;
      if (!request_started[id] || setup - request_start_time[id] > 5.01)
        fail("bench: a transfer across a clk stop did not start at the planned edge");
      if (offset >= 0) begin
        repeat (offset) @(posedge clk);
        clk_hold_level = level;
        clk_held = 1'b1;
      end
      #(clk_half_ns + 0.05);
      rises = int'(clk_rises - setup_rises);
      stop = $sformatf("with clk held %s from %0d rising edges after the setup edge for %0d pclk periods",
                       level_text(level), rises, periods);

      // pclk runs on
      while ($realtime < setup + 10.0 * periods) begin
        @(posedge pclk);
        #1.0;
        if (clk !== level || clk_rises != setup_rises + rises)
          fail("bench: clk was not held");
        if (rises < 3 && (dut_apb_pready !== 1'b0 || request_done[id]))
          fail($sformatf("%s %s: apb_pready %b %0.1f ns after the setup edge, expected 0 until clk runs again",
                         access_text(access), stop, dut_apb_pready, $realtime - setup));
      end
      if (rises >= 3 && !request_done[id])
        fail($sformatf("%s %s: no apb_pready after the access", access_text(access), stop));
      clk_held = 1'b0;
      restart = $realtime;

      // Three clk edges for the access, then two synchronizer edges and the ready edge on pclk, so the
      // transfer ends within four pclk periods of the restart.
      repeat (4) @(posedge pclk);
      if (!request_done[id])
        fail($sformatf("%s %s: no apb_pready within four pclk periods after clk restarted at %0.3f ns",
                       access_text(access), stop, restart));
      clk_stops[level][(rises < 3) ? rises : 3]++;
      check_response(id, access, exact, stop);
    endtask

    task test_clocks();
      access_t accesses[$];
      int offsets[6] = '{-1, 0, 1, 2, 3, 5};
      credit_mode = CREDIT_NOW;

      // The specification names no level for a stopped clock, so we hold each clock at both levels in turn.
      // The expected values below follow on from the reset values, in this order.

      // pclk stops between transfers, decode idle
      accesses.push_back(access_of(1'b1, ADDRESS_COUNT0 + 12'h008, 32'h1357_9BDF, 32'h0000_0000, 1'b0));
      accesses.push_back(access_of(1'b0, ADDRESS_COUNT0 + 12'h008, '0, 32'h1357_9BDF, 1'b0));
      accesses.push_back(access_of(1'b1, ADDRESS_ENABLE, 32'hFFFF_FFA5, 32'h0000_007F, 1'b0));
      accesses.push_back(access_of(1'b0, ADDRESS_ENABLE, '0, 32'h0000_00A5, 1'b0));
      accesses.push_back(access_of(1'b0, ADDRESS_CONFIG, '0, config_value(), 1'b0));
      accesses.push_back(access_of(1'b1, ADDRESS_CONFIG, 32'h0000_0001, '0, 1'b1));
      accesses.push_back(access_of(1'b0, 12'h100, '0, '0, 1'b1));
      accesses.push_back(access_of(1'b1, ADDRESS_COUNT0 + 12'h01C, 32'hFFFF_FFFF, 32'h0000_0000, 1'b0));
      accesses.push_back(access_of(1'b0, ADDRESS_COUNT0 + 12'h01C, '0, 32'hFFFF_FFFF, 1'b0));
      accesses.push_back(access_of(1'b1, ADDRESS_COUNT0 + 12'h008, 32'h2468_ACE0, 32'h1357_9BDF, 1'b0));
      accesses.push_back(access_of(1'b0, 12'h012, '0, '0, 1'b1));
      accesses.push_back(access_of(1'b1, ADDRESS_ENABLE, 32'h0000_007F, 32'h0000_00A5, 1'b0));
      accesses.push_back(access_of(1'b0, ADDRESS_COUNT0 + 12'h008, '0, 32'h2468_ACE0, 1'b0));
      accesses.push_back(access_of(1'b0, ADDRESS_ENABLE, '0, 32'h0000_007F, 1'b0));
      /* verilator unroll_disable */
      foreach (accesses[k])
        access_after_pclk_stop(accesses[k], 1'b1, 1'(k % 2), $urandom_range(8, 2));

      // clk stops across transfers, decode idle, each stop point twice
      accesses.delete();
      accesses.push_back(access_of(1'b1, ADDRESS_COUNT0 + 12'h014, 32'hCAFE_0005, 32'h0000_0000, 1'b0));
      accesses.push_back(access_of(1'b0, ADDRESS_COUNT0 + 12'h014, '0, 32'hCAFE_0005, 1'b0));
      accesses.push_back(access_of(1'b1, ADDRESS_ENABLE, 32'h0000_003C, 32'h0000_007F, 1'b0));
      accesses.push_back(access_of(1'b0, ADDRESS_ENABLE, '0, 32'h0000_003C, 1'b0));
      accesses.push_back(access_of(1'b0, ADDRESS_CONFIG, '0, config_value(), 1'b0));
      accesses.push_back(access_of(1'b1, ADDRESS_CONFIG, 32'h0000_0005, '0, 1'b1));
      accesses.push_back(access_of(1'b0, ADDRESS_COUNT0 + 12'h008, '0, 32'h2468_ACE0, 1'b0));
      accesses.push_back(access_of(1'b1, ADDRESS_COUNT0 + 12'h008, 32'h0000_0000, 32'h2468_ACE0, 1'b0));
      accesses.push_back(access_of(1'b0, 12'h040, '0, '0, 1'b1));
      accesses.push_back(access_of(1'b1, 12'h003, 32'h0000_0001, '0, 1'b1));
      accesses.push_back(access_of(1'b1, ADDRESS_ENABLE, 32'h0000_007F, 32'h0000_003C, 1'b0));
      accesses.push_back(access_of(1'b0, ADDRESS_COUNT0 + 12'h01C, '0, 32'hFFFF_FFFF, 1'b0));
      accesses.push_back(access_of(1'b1, ADDRESS_COUNT0 + 12'h01C, 32'h0000_0007, 32'hFFFF_FFFF, 1'b0));
      accesses.push_back(access_of(1'b0, ADDRESS_COUNT0 + 12'h01C, '0, 32'h0000_0007, 1'b0));
      accesses.push_back(access_of(1'b1, ADDRESS_COUNT0 + 12'h014, 32'h0000_0000, 32'hCAFE_0005, 1'b0));
      accesses.push_back(access_of(1'b0, ADDRESS_COUNT0 + 12'h014, '0, 32'h0000_0000, 1'b0));
      accesses.push_back(access_of(1'b0, ADDRESS_ENABLE, '0, 32'h0000_007F, 1'b0));
      accesses.push_back(access_of(1'b1, ADDRESS_ENABLE, 32'h0000_0000, 32'h0000_007F, 1'b0));
      accesses.push_back(access_of(1'b0, ADDRESS_ENABLE, '0, 32'h0000_0000, 1'b0));
      accesses.push_back(access_of(1'b1, ADDRESS_ENABLE, 32'h0000_007F, 32'h0000_0000, 1'b0));
      accesses.push_back(access_of(1'b0, ADDRESS_COUNT0 + 12'h008, '0, 32'h0000_0000, 1'b0));
      accesses.push_back(access_of(1'b0, ADDRESS_CONFIG, '0, config_value(), 1'b0));
      accesses.push_back(access_of(1'b1, ADDRESS_COUNT0 + 12'h008, 32'h5A5A_5A5A, 32'h0000_0000, 1'b0));
      accesses.push_back(access_of(1'b0, ADDRESS_COUNT0 + 12'h008, '0, 32'h5A5A_5A5A, 1'b0));
      /* verilator unroll_disable */
      foreach (accesses[k])
        access_across_clk_stop(accesses[k], 1'b1, 1'(k % 2), offsets[(k / 2) % 6], $urandom_range(20, 15));

      // both kinds of stop over fusing traffic, which the model follows through every stop
      feed = FEED_WORKLOAD;
      wait_cycles(100);
      /* verilator unroll_disable */
      for (int k = 0; k < 12; k++)
        access_after_pclk_stop(traffic_access(k), k % 3 == 2, 1'(k % 2), $urandom_range(8, 2));
      /* verilator unroll_disable */
      for (int k = 0; k < 12; k++)
        access_across_clk_stop(traffic_access(k), k % 3 == 2, 1'(k % 2), offsets[k / 2], $urandom_range(20, 15));
      feed = FEED_NONE;
      drain();
      check_enable();
      check_counters();
      check_full_credits();

      $display("clock stops: pclk held low %0d and high %0d times between transfers", pclk_stops[0], pclk_stops[1]);
      /* verilator unroll_disable */
      for (int level = 0; level < 2; level++) begin
        $display("clock stops: clk held %s after 0, 1, 2 and 3 or more rising edges past the setup edge %0d, %0d, %0d and %0d times",
                 level_text(level), clk_stops[level][0], clk_stops[level][1], clk_stops[level][2],
                 clk_stops[level][3]);
        for (int rises = 0; rises < 4; rises++)
          if (clk_stops[level][rises] == 0)
            fail($sformatf("clock stops: no clk stop held %s after %0d rising edges", level_text(level), rises));
      end
    endtask

    // -------------------------------------------------------------------------
    // short groups followed by decode stalls

    // The producer leaves alone in a decode gap, `split` fillers follow and leave in a second gap,
    // and then the rest arrive with the consumer, whose link is still selected but must be dropped.
    task late_consumer(int class_id, int distance, int split, int target);
      int r = next_case_register();
      int other = int'(spare_register(0));
      wait_taken();
      push_fillers(lead_for(target, 1));
      dec_queue.push_back(producer_uop(class_id, r));
      wait_taken();
      wait_cycles(8);
      /* verilator unroll_disable */
      for (int k = 0; k < split; k++)
        dec_queue.push_back(filler_uop(r, other));
      wait_taken();
      wait_cycles(8);
      /* verilator unroll_disable */
      for (int k = split + 1; k < distance; k++)
        dec_queue.push_back(filler_uop(r, other));
      dec_queue.push_back(consumer_uop(class_id, r, other));
      wait_taken();
    endtask

    // A producer leaves with the last credits, then its consumer arrives `age` places behind the
    // window's head and waits there while the window fills. The producer's old position now holds
    // one of the youngest micro-ops, which must not pair with the consumer.
    task dead_link_full_window(int target, int distance, int age);
      int r = next_case_register();
      int other = int'(spare_register(0));
      int class_id = (target + distance) % 7;
      settle_credits();
      push_fillers(lead_for(target, config_credits + age));
      wait_taken();
      settle_credits();
      credit_mode = CREDIT_HOLD;
      credit_grant = 0;
      push_fillers(config_credits - distance + age);
      dec_queue.push_back(producer_uop(class_id, r));
      /* verilator unroll_disable */
      for (int k = 1; k < distance - age; k++)
        dec_queue.push_back(filler_uop(r, other));
      wait_taken();
      wait_cycles(12);
      /* verilator unroll_disable */
      for (int k = 0; k < age; k++)
        dec_queue.push_back(filler_uop(r, other));
      dec_queue.push_back(consumer_uop(class_id, r, other));
      push_fillers(expected_depth - 1 - age);
      wait_taken();
      wait_cycles(12);
      credit_mode = CREDIT_NOW;
      drain(200);
    endtask

    // credits out, then the window filled from entry `target` while rename holds every credit
    task fill_window_from(int target);
      settle_credits();
      push_fillers(lead_for(target, config_credits));
      settle_credits();
      credit_mode = CREDIT_HOLD;
      credit_grant = 0;
      push_fillers(config_credits);
    endtask

    // The full window holds adjacent pairs and singles that make seven slots, then a possible
    // producer at the given age whose consumer is just outside the window. When eight credits
    // come back the walk reaches the producer, which must wait for its consumer.
    task deep_walk(int age, int target);
      int pairs = age - 7;
      int r = next_case_register();
      int other = int'(spare_register(0));
      int class_id = $urandom_range(6);
      fill_window_from(target);
      /* verilator unroll_disable */
      for (int k = 0; k < pairs; k++)
        push_pair($urandom_range(6), 1);
      push_fillers(7 - pairs);
      dec_queue.push_back(producer_uop(class_id, r));
      /* verilator unroll_disable */
      for (int k = age + 1; k < expected_depth; k++)
        dec_queue.push_back(filler_uop(r, other));
      dec_queue.push_back(consumer_uop(class_id, r, other));
      push_fillers(4);
      wait_taken();
      wait_cycles(20);
      credit_mode = CREDIT_NOW;
      drain(200);
    endtask

    // Three credits fuse the first three of six producers and leave their consumers claimed
    // behind the stop. Eight credits then walk past the claimed entries to the last entry of the
    // window, a possible producer that waits for a consumer in the block and leaves when there is none.
    task claimed_walk(int target, bit consumer_follows);
      int r[6];
      int other[6];
      int class_id[6];
      int last = 0;
      fill_window_from(target);
      /* verilator unroll_disable */
      for (int k = 0; k < 6; k++) begin
        r[k] = next_case_register();
        other[k] = int'(spare_register(0));
        class_id[k] = $urandom_range(6);
        dec_queue.push_back(producer_uop(class_id[k], r[k]));
      end
      /* verilator unroll_disable */
      for (int k = 0; k < 6; k++)
        dec_queue.push_back(consumer_uop(class_id[k], r[k], other[k]));
      push_pair($urandom_range(6), 1);
      push_pair($urandom_range(6), 1);
      push_fillers(2);
      last = next_case_register();
      dec_queue.push_back(producer_uop(0, last));
      if (consumer_follows) begin
        dec_queue.push_back(consumer_uop(0, last, int'(spare_register(0))));
        push_fillers(3);
      end
      wait_taken();
      wait_cycles(20);
      credit_grant = 3;
      wait_cycles(10);
      credit_grant = 8;
      wait_cycles(10);
      credit_mode = CREDIT_NOW;
      credit_grant = 0;
      drain(200);
    endtask

    // A producer leaves alone, two places before the window entry `target`. Its consumer then
    // stands `age` places behind the head, where the window's head cuts the link, and the dead
    // producer position holds the fourteenth entry after the head. One credit fuses the micro-op
    // before the head and leaves its consumer claimed, and seven slots of pairs and the dead
    // consumer come first, so eight credits walk the full window as far as that entry. It must
    // leave as a single, not fused with the consumer of the dead link.
    task dead_link_deep_walk(int target, int age);
      uop_t entries[17];
      int producer_class = $urandom_range(6);
      int producer_register = next_case_register();
      int producer_other = int'(spare_register(0));
      int claimed_age = (age == 1) ? 2 : 1;
      int free_ages[$];
      int first_class = $urandom_range(6);
      int first_register = next_case_register();
      int first_other = int'(spare_register(0));
      fill_window_from((target + expected_depth - 2) % expected_depth);
      dec_queue.push_back(producer_uop(producer_class, producer_register));
      wait_taken();
      wait_cycles(12);
      credit_grant = 1;
      wait_cycles(12);

      // ages -1 to 15 from the new head
      entries[0] = producer_uop(first_class, first_register);
      entries[claimed_age + 1] = consumer_uop(first_class, first_register, first_other);
      entries[age + 1] = consumer_uop(producer_class, producer_register, producer_other);
      /* verilator unroll_disable */
      for (int k = 0; k < 14; k++)
        if (k != age && k != claimed_age)
          free_ages.push_back(k);
      /* verilator unroll_disable */
      for (int k = 0; k < free_ages.size(); k += 2) begin
        int class_id = $urandom_range(6);
        int r = next_case_register();
        entries[free_ages[k] + 1] = producer_uop(class_id, r);
        entries[free_ages[k + 1] + 1] = consumer_uop(class_id, r, int'(spare_register(0)));
      end
      entries[15] = filler_uop(0, 0);
      entries[16] = filler_uop(0, 0);
      /* verilator unroll_disable */
      for (int k = 0; k < 17; k++)
        dec_queue.push_back(entries[k]);
      wait_taken();
      wait_cycles(20);
      credit_grant = 1;
      wait_cycles(10);
      credit_grant = 8;
      wait_cycles(10);
      credit_mode = CREDIT_NOW;
      credit_grant = 0;
      drain(200);
    endtask

    task test_stall();
      int latency;
      credit_mode = CREDIT_NOW;
      set_enable(8'hFF);
      /* verilator unroll_disable */
      for (int size = 1; size <= 8; size++) begin
        latency_probe(size, 1'b0, latency);
        if (latency != 7)
          fail($sformatf("group of %0d ending in a possible producer left after %0d cycles, expected 7",
                         size, latency));
      end

      // A producer leaves alone during a decode gap, and its consumer arrives later with the
      // link still selected. The link must be dropped, at every head position and distance.
      expect_fusion = 1'b1;
      /* verilator unroll_disable */
      for (int target = 0; target < expected_depth; target++)
        for (int distance = 1; distance <= REACH; distance++)
          for (int split = 0; split < distance; split++)
            late_consumer((target + distance + split) % 7, distance, split, target);
      drain();

      // dead links with the consumer at the head of a full window, at every head position
      /* verilator unroll_disable */
      for (int target = 0; target < expected_depth; target++)
        for (int distance = 1; distance <= REACH; distance++)
          for (int age = 0; age < distance; age++)
            dead_link_full_window(target, distance, age);

      // deep walks in a full window, at every head position
      /* verilator unroll_disable */
      for (int target = 0; target < expected_depth; target++) begin
        for (int age = (expected_depth - 6 > 8) ? expected_depth - 6 : 8; age <= 14 && age < expected_depth; age++)
          deep_walk(age, target);
        claimed_walk(target, 1'b1);
        claimed_walk(target, 1'b0);
      end

      // dead links whose old producer position is reached by a deep walk, at every head position
      /* verilator unroll_disable */
      for (int target = 0; target < expected_depth; target++)
        for (int age = 0; age <= 4; age++)
          dead_link_deep_walk(target, age);
      expect_fusion = 1'b0;

      // partial groups after sustained traffic, then decode stalls
      /* verilator unroll_disable */
      for (int k = 0; k < 20; k++) begin
        feed = FEED_RANDOM;
        wait_cycles($urandom_range(40, 5));
        feed = FEED_NONE;
        dec_queue.delete();
        /* verilator unroll_disable */
        for (int j = $urandom_range(7, 1); j > 0; j--)
          dec_queue.push_back(dense_uop());
        dec_queue.push_back(producer_uop($urandom_range(7), next_case_register()));
        wait_taken();
        drain(60);
      end

      // a producer waiting for a consumer that never comes, with the window full
      credit_mode = CREDIT_HOLD;
      push_fillers(config_credits);
      wait_taken();
      wait_cycles(10);
      /* verilator unroll_disable */
      for (int k = 0; k < 30; k++)
        dec_queue.push_back(producer_uop(k % 8, next_case_register()));
      wait_taken();
      wait_cycles(20);
      credit_mode = CREDIT_NOW;
      drain(100);

      // stalls with few credits
      credit_mode = CREDIT_DELAY;
      credit_cap = 2;
      credit_delay_max = 5;
      /* verilator unroll_disable */
      for (int k = 0; k < 20; k++) begin
        /* verilator unroll_disable */
        for (int j = $urandom_range(8, 1); j > 0; j--)
          push_random_snippet();
        wait_taken();
        wait_cycles($urandom_range(30));
      end
      credit_cap = 8;
      credit_mode = CREDIT_NOW;
      drain(400);
      check_counters();
      check_full_credits();
    endtask

    // -------------------------------------------------------------------------
    // random traffic

    task test_random(int phases);
      random_enable_mask = 8'hFF;
      /* verilator unroll_disable */
      for (int phase = 0; phase < phases; phase++) begin
        feed = FEED_RANDOM;
        dec_lanes = $urandom_range(8, 1);
        dec_lanes_random = 1'($urandom_range(1));
        dec_idle_percent = ($urandom_range(2) == 0) ? $urandom_range(60) : 0;
        dec_garbage = 1'($urandom_range(1));
        credit_mode = $urandom_range(1);
        credit_delay_max = $urandom_range(16);
        credit_cap = $urandom_range(8, 1);
        flush_permille = ($urandom_range(2) == 0) ? $urandom_range(10) : 0;
        apb_random_traffic = 1'($urandom_range(1));
        apb_garbage = 1'($urandom_range(1));
        apb_gap_max = $urandom_range(3);
        test_mode = (phase % 5 == 4);
        if ($urandom_range(3) == 0) begin
          credit_mode = CREDIT_HOLD;
          wait_cycles($urandom_range(60, 10));
          credit_mode = CREDIT_DELAY;
        end
        wait_cycles($urandom_range(600, 200));
        if ($urandom_range(5) == 0)
          drive_resets($urandom_range(1), 1'b1, 40.0 + $urandom_range(40));
        if ($urandom_range(5) == 0)
          drive_resets(1'b1, $urandom_range(1), 40.0 + $urandom_range(40));
      end
      feed = FEED_NONE;
      flush_permille = 0;
      apb_random_traffic = 1'b0;
      test_mode = 1'b0;
      credit_cap = 8;
      credit_mode = CREDIT_NOW;
      dec_idle_percent = 0;
      wait_reset_done();
      drain();
      apb_idle();
      check_enable();
      check_counters();
      check_full_credits();
      $display("random: %0d micro-ops, %0d slots after the last reset, %0d flushes, %0d APB transfers (%0d errors)",
               taken_total, shown_total, flush_total, apb_transfers, apb_errors);
    endtask

  endclass

  steps_t steps = new;

  // ---------------------------------------------------------------------------
  // run

  initial begin
    for (int k = 0; k < 64; k++) begin
      due_ring[k] = 0;
      returned_by[k] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = (trace_from < 0) ? -1 : trace_from + 50;
    if (!$value$plusargs("workload_cycles=%d", workload_cycles))
      workload_cycles = 4000;
    if (!$value$plusargs("window_depth=%d", expected_depth))
      expected_depth = 16;
    steps.power_up();
    steps.read_config();
    case (test_name)
      "workload": steps.test_workload();
      "reach": steps.test_reach();
      "fusion": steps.test_fusion();
      "branch_class": steps.test_branch_class();
      "flush": steps.test_flush();
      "reset": steps.test_reset();
      "apb": steps.test_apb();
      "clocks": steps.test_clocks();
      "stall": steps.test_stall();
      "random": steps.test_random(30);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    steps.apb_idle();
    $display("%0d clk cycles, %0d micro-ops taken, fused per class %0d %0d %0d %0d %0d %0d %0d %0d",
             cycle, taken_total, fused_seen[0], fused_seen[1], fused_seen[2], fused_seen[3],
             fused_seen[4], fused_seen[5], fused_seen[6], fused_seen[7]);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = watchdog_us;
    #(limit_us * 1000.0);
    fail("watchdog: the run did not finish");
  end

endmodule
