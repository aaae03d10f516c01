// Pair check and a mutant copy of it, fed by one buffer
module pair_check_miter (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         flush_valid,
  input  logic         test_mode,
  input  logic [7:0]   dec_valid,
  input  logic [735:0] dec_uop,
  input  logic [5:0]   engine_count,
  input  logic [7:0]   class_enable
);

  logic [7:0]          group_valid;
  logic [735:0]        group_uop;
  logic [2:0]          group_first;
  logic [7:0][6:1]     group_older;
  logic                front_empty;
  logic                dec_ready;
  logic [7:0][102:0]   original_entry;
  logic [7:0][102:0]   mutant_entry;
  logic                started;

  mof_buffer buffer (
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

  mof_pair_check original (
    .clk(clk),
    .rst(rst),
    .flush(flush),
    .group_valid(group_valid),
    .group_uop(group_uop),
    .group_older(group_older),
    .class_enable(class_enable),
    .group_entry(original_entry)
  );

  mof_pair_check_mutant mutant (
    .clk(clk),
    .rst(rst),
    .flush(flush),
    .group_valid(group_valid),
    .group_uop(group_uop),
    .group_older(group_older),
    .class_enable(class_enable),
    .group_entry(mutant_entry)
  );

  // The block sees its reset in its first cycle, because the reset synchronizer starts at zero.
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // the proved property
  always_comb begin
    assert (original_entry == mutant_entry);
  end

`ifndef OUTPUT_ONLY
  // Helper invariants, proved with it, so that it is inductive. A bank not
  // read in a cycle holds its word, so after a valid read the capture
  // register and the macro agree until the next read of that bank.
  logic [7:0] seen;
  logic [7:0] captured;
  logic [7:0] read;
  logic [7:0] issued;

  assign seen = original.history_valid;
  assign captured = seen | buffer.capture_valid;
  assign read = captured | buffer.data_valid;
  assign issued = read | buffer.address_valid;

  function automatic logic prefix(input logic [7:0] banks);
    prefix = 1'b1;
    for (int b = 0; b < 7; b++) begin
      prefix = prefix & (~banks[b+1] | banks[b]);
    end
  endfunction

  function automatic logic run(input logic [7:0] banks, input logic [2:0] first);
    run = (banks == 8'd0) | banks[first];
    for (int b = 0; b < 8; b++) begin
      if (3'(b) != first) begin
        run = run & (~banks[b] | banks[(b + 7) % 8]);
      end
    end
  endfunction

  function automatic logic [7:0] below(input logic [2:0] first);
    below = (8'd1 << first) - 8'd1;
  endfunction

  always_comb begin
    if (!started) begin
      assert (seen == 8'd0 && buffer.capture_valid == 8'd0 && buffer.data_valid == 8'd0 && buffer.address_valid == 8'd0);
      assert (buffer.issue_pointer == 8'd0);
    end

    // stream order since the last clear
    assert (prefix(seen) && prefix(captured) && prefix(read) && prefix(issued));
    assert (run(buffer.capture_valid, buffer.capture_first));
    assert (run(buffer.data_valid, buffer.data_first));
    assert (run(buffer.address_valid, buffer.address_first));
    if (buffer.capture_valid != 8'd0 && seen != 8'hFF) begin
      assert (seen == below(buffer.capture_first));
    end
    if (buffer.data_valid != 8'd0 && captured != 8'hFF) begin
      assert (captured == below(buffer.data_first));
    end
    if (buffer.address_valid != 8'd0 && read != 8'hFF) begin
      assert (read == below(buffer.address_first));
    end
    if (issued != 8'hFF) begin
      assert (buffer.issue_pointer < 8'd8 && issued == below(buffer.issue_pointer[2:0]));
    end
    if (started) begin
      for (int b = 0; b < 8; b++) begin
        for (int back = 1; back <= 6; back++) begin
          assert (buffer.capture_older[b][back] == (3'(b) - buffer.capture_first >= 3'(back)));
        end
      end
    end

    for (int b = 0; b < 8; b++) begin
      // held words
      if ((buffer.capture_valid[b] || seen[b]) && !buffer.data_valid[b]) begin
        assert (buffer.read_data[b] == buffer.capture_uop[b]);
      end
      if (seen[b] && !buffer.capture_valid[b]) begin
        assert (original.history_rd[b] == original.rd[b]);
        assert (original.history_rs1[b] == original.rs1[b]);
        assert (original.history_rs2[b] == original.rs2[b]);
        assert (original.history_rd_we[b] == original.rd_we[b]);
        assert (original.history_rs1_re[b] == original.rs1_re[b]);
        assert (original.history_rs2_re[b] == original.rs2_re[b]);
        assert (original.history_barrier[b] == original.barrier[b]);
        assert (original.history_kind[b] == original.producer_kind[b]);
      end

      // the two histories
      if (seen[b]) begin
        assert (mutant.history_rd[b] == original.history_rd[b]);
        assert (mutant.history_rs1[b] == original.history_rs1[b]);
        assert (mutant.history_rs2[b] == original.history_rs2[b]);
        assert (mutant.history_rd_we[b] == original.history_rd_we[b]);
        assert (mutant.history_rs1_re[b] == original.history_rs1_re[b]);
        assert (mutant.history_rs2_re[b] == original.history_rs2_re[b]);
        assert (mutant.history_barrier[b] == original.history_barrier[b]);
        assert (mutant.history_kind[b] == original.history_kind[b]);
        assert (mutant.history_selected[b] == original.history_selected[b]);
      end
    end
    assert (mutant.history_valid == original.history_valid);
  end
`endif

endmodule
