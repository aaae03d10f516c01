// Scan shift of the mof netlist: pseudo-random bits into every chain, one line per shift cycle
`timescale 1ns/1ps

module scan_shift_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [7:0] dec_valid = '0;
  logic [735:0] dec_uop = '0;
  logic [3:0] ren_credit = '0;
  logic flush_valid = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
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

  // one maximal-length LFSR per chain (x^32 + x^22 + x^2 + x + 1), each from its own seed
  logic [31:0] lfsr [8];
  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT ERROR no +cycles given");
      $finish;
    end
    for (int chain = 0; chain < 8; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end

    // Both clocks are held low first, so that every clock gate latch opens and takes test_mode.
    #20;

    // One line per cycle: the bits driven on scan_in, then scan_out as the tester strobes it
    // just before the rising edge that takes those scan_in bits.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < 8; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = (lfsr[chain] >> 1) ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      #4;
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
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
