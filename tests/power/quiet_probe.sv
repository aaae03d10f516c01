// Quiet spans of the workload run: no decode valid, no rename valid, no APB select
module quiet_probe;

  localparam int MIN_CYCLES = 100;

  int quiet_cycles = 0;
  int apb_quiet_cycles = 0;
  realtime quiet_start;
  realtime apb_quiet_start;

  always @(posedge mof_tb.dut.clk) begin
    if (mof_tb.dut.dec_valid == 0 && mof_tb.dut.ren_valid == 0) begin
      if (apb_quiet_cycles == 0)
        apb_quiet_start = $realtime;
      apb_quiet_cycles++;
    end else begin
      if (apb_quiet_cycles >= MIN_CYCLES)
        $display("QUIET ports %0.1f %0.1f %0d", apb_quiet_start, $realtime, apb_quiet_cycles);
      apb_quiet_cycles = 0;
    end

    if (mof_tb.dut.dec_valid == 0 && mof_tb.dut.ren_valid == 0 && !mof_tb.dut.apb_psel) begin
      if (quiet_cycles == 0)
        quiet_start = $realtime;
      quiet_cycles++;
    end else begin
      if (quiet_cycles >= MIN_CYCLES)
        $display("QUIET all %0.1f %0.1f %0d", quiet_start, $realtime, quiet_cycles);
      quiet_cycles = 0;
    end
  end

  final begin
    if (apb_quiet_cycles >= MIN_CYCLES)
      $display("QUIET ports %0.1f end %0d", apb_quiet_start, apb_quiet_cycles);
    if (quiet_cycles >= MIN_CYCLES)
      $display("QUIET all %0.1f end %0d", quiet_start, quiet_cycles);
  end

endmodule

bind mof_tb quiet_probe quiet();
