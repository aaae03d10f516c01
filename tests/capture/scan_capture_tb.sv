// Scan capture of the mof netlist: one capture edge on a prefetch queue write, then the chains shifted out
`timescale 1ns/1ps

module scan_capture_tb;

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

  wire dec_ready;
  wire [7:0] ren_valid;
  wire [959:0] ren_uop;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;

  mof dut (
    .clk(clk),
    .rst_n(rst_n),
    .dec_valid(dec_valid),
    .dec_uop(dec_uop),
    .dec_ready(dec_ready),
    .ren_valid(ren_valid),
    .ren_uop(ren_uop),
    .ren_credit(ren_credit),
    .flush_valid(flush_valid),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Generated per netlist: queue_enable, queue_clock, queue_d, queue_qn, sample_queue and stick_queue_enable
  `include "scan_capture_probe.svh"

  localparam int RESET_CYCLES = 50;
  localparam int TRAFFIC_LIMIT = 200;

  string fault;
  int cycles;
  int taken;
  int cycle;
  int queue_edges = 0;
  logic ready;
  logic pclk_running = 1'b1;
  logic pclk_stopped = 1'b0;

  always @(posedge queue_clock) begin
    queue_edges++;
  end

  // ADD micro-ops whose pc, immediate and registers follow their number
  function automatic logic [91:0] micro_op(int number);
    logic [91:0] op;
    op = '0;
    op[91:53] = 39'h20_0000_0000 + 39'(4 * number);
    op[51:31] = 21'(number * 37);
    op[27:22] = 6'd4;
    op[21:17] = 5'(number + 3);
    op[16:12] = 5'(number + 2);
    op[11:7] = 5'(number % 31 + 1);
    op[6:4] = 3'b111;
    return op;
  endfunction

  function automatic int written_bits();
    return $countones(queue_d ~^ queue_qn);
  endfunction

  function automatic logic queue_write_pending();
    return queue_enable === 1'b1 && !$isunknown(queue_qn) && !$isunknown(queue_d) && written_bits() > 0;
  endfunction

  // pclk runs asynchronously to clk in mission mode and stops low before the capture edge
  initial begin
    #2.6;
    while (pclk_running) begin
      pclk = 1'b1;
      #5.15;
      pclk = 1'b0;
      #5.15;
    end
    pclk_stopped = 1'b1;
  end

  initial begin
    if (!$value$plusargs("fault=%s", fault) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("CAPTURE ERROR +fault and +cycles are needed");
      $finish;
    end
    if (fault != "none" && fault != "enable" && fault != "enable_test_mode") begin
      $display("CAPTURE ERROR unknown fault %s", fault);
      $finish;
    end

    // both resets well past their four pclk periods
    repeat (RESET_CYCLES) begin
      #1;
      clk = 1'b1;
      #1;
      clk = 1'b0;
    end
    rst_n = 1'b1;
    presetn = 1'b1;

    // Full groups at the decode port while rename returns no credit. The queue is written by every
    // group, so it holds known data once 32 micro-ops have passed, and the next group changes it.
    taken = 0;
    for (cycle = 0; cycle < TRAFFIC_LIMIT; cycle++) begin
      dec_valid = 8'hff;
      for (int lane = 0; lane < 8; lane++) begin
        dec_uop[92 * lane +: 92] = micro_op(taken + lane);
      end
      #0.5;
      sample_queue();
      if (queue_write_pending()) begin
        break;
      end
      ready = dec_ready;
      #0.5;
      clk = 1'b1;
      #1;
      clk = 1'b0;
      if (ready) begin
        taken += 8;
      end
    end
    if (cycle == TRAFFIC_LIMIT) begin
      $display("CAPTURE ERROR no queue write pending after %0d cycles", TRAFFIC_LIMIT);
      $finish;
    end
    $display("CAPTURE MISSION cycle %0d taken %0d enable %b written %0d", cycle, taken, queue_enable,
             written_bits());

    // The tester clock drives both clocks in capture, so pclk stops first. The fault goes on while
    // clk is low, where the clock gate's latch is open and takes it.
    pclk_running = 1'b0;
    wait (pclk_stopped);
    if (fault != "none") begin
      stick_queue_enable();
    end
    if (fault == "enable_test_mode") begin
      test_mode = 1'b1;
    end
    #1;
    sample_queue();
    $display("CAPTURE EDGE scan_en %b test_mode %b enable %b written %0d", scan_en, test_mode, queue_enable,
             written_bits());
    $display("CAPTURE D %b", queue_d);
    $display("CAPTURE QN %b", queue_qn);

    // capture edge
    queue_edges = 0;
    clk = 1'b1;
    pclk = 1'b1;
    #5;
    clk = 1'b0;
    pclk = 1'b0;
    $display("CAPTURE QUEUE_CLOCK_EDGES %0d", queue_edges);

    // unload, strobed as in the shift testbench
    scan_en = 1'b1;
    test_mode = 1'b1;
    #5;
    for (int shift = 0; shift < cycles; shift++) begin
      #4;
      $display("SHIFT %0d %b", shift, scan_out);
      #1;
      clk = 1'b1;
      pclk = 1'b1;
      #5;
      clk = 1'b0;
      pclk = 1'b0;
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
