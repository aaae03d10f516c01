// Cycle-level reference model of mof, written from the interface specification.
// Micro-ops are kept as records in program order through every stage, and each clock edge is computed in one
// pass: select on the window, issue from the buffer, pair check and refill, then the port registers. The APB side
// runs on pclk with the same toggle handshake and reset synchronizers as the block, so the ports match cycle for
// cycle on both clocks.

// The test ports, apb_penable and most micro-op fields are never read. State starts from declared values, so a
// random start of the bench's own variables cannot reach the model before its reset synchronizers act.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off PROCASSINIT */
module mof_model #(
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

  localparam int DEPTH = WINDOW_DEPTH;
  localparam int PREFETCH = 8 * ((48 - DEPTH + 7) / 8);
  localparam int REFILL_LIMIT = (DEPTH < 14) ? DEPTH : 8;
  localparam int BUFFER_SIZE = 256;
  localparam int READY_LIMIT = 248;
  localparam int REACH = 6;

  // Micro-op kinds
  localparam logic [5:0] KIND_LUI = 6'd1;
  localparam logic [5:0] KIND_AUIPC = 6'd2;
  localparam logic [5:0] KIND_ADDI = 6'd3;
  localparam logic [5:0] KIND_ADD = 6'd4;
  localparam logic [5:0] KIND_SLLI = 6'd5;
  localparam logic [5:0] KIND_SRLI = 6'd6;
  localparam logic [5:0] KIND_LOAD = 6'd7;
  localparam logic [5:0] KIND_SLT = 6'd8;
  localparam logic [5:0] KIND_BRANCH = 6'd9;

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

  // Pair check result carried through the prefetch queue and window
  typedef struct packed {
    uop_t       uop;
    logic       linked;
    logic [2:0] distance;
    logic [2:0] class_id;
    logic       selected;
    logic       producer;
    logic       claimed;
    logic [1:0] age;
  } entry_t;

  // Fusion rules

  typedef struct packed {
    logic       found;
    logic [2:0] class_id;
    logic [4:0] other;
  } match_t;

  function automatic match_t match_class(input uop_t p, input uop_t c, input int distance, input logic [7:0] enable);
    logic rule_a;
    logic shift_ok;
    logic found;
    logic [2:0] class_id;
    logic [4:0] other;
    match_t result;

    rule_a = c.rd_we && c.rd == p.rd && c.rs1_re && c.rs1 == p.rd;
    shift_ok = p.imm[5:0] >= 6'd1 && p.imm[5:0] <= 6'd3;
    found = 1'b0;
    class_id = 3'd0;
    other = 5'd0;
    if (p.rd_we && p.rd != 5'd0) begin
      if (p.kind == KIND_LUI && c.kind == KIND_ADDI && rule_a) begin
        found = 1'b1;
        class_id = 3'd0;
      end else if (p.kind == KIND_AUIPC && c.kind == KIND_ADDI && rule_a) begin
        found = 1'b1;
        class_id = 3'd1;
      end else if (p.kind == KIND_LUI && c.kind == KIND_LOAD && rule_a) begin
        found = 1'b1;
        class_id = 3'd2;
      end else if (p.kind == KIND_AUIPC && c.kind == KIND_LOAD && rule_a) begin
        found = 1'b1;
        class_id = 3'd3;
      end else if (p.kind == KIND_ADD && c.kind == KIND_LOAD && rule_a && c.imm == 21'd0) begin
        found = 1'b1;
        class_id = 3'd4;
      end else if (p.kind == KIND_SLLI && c.kind == KIND_ADD && shift_ok && c.rd_we && c.rd == p.rd
                   && c.rs1_re && c.rs2_re && ((c.rs1 == p.rd) != (c.rs2 == p.rd))) begin
        found = 1'b1;
        class_id = 3'd5;
        other = (c.rs1 == p.rd) ? c.rs2 : c.rs1;
      end else if (p.kind == KIND_SLLI && c.kind == KIND_SRLI && rule_a) begin
        found = 1'b1;
        class_id = 3'd6;
      end else if (p.kind == KIND_SLT && c.kind == KIND_BRANCH && distance == 1 && c.funct3 <= 3'd1
                   && c.rs1_re && c.rs1 == p.rd && c.rs2 == 5'd0) begin
        found = 1'b1;
        class_id = 3'd7;
      end
    end
    result.found = found && enable[class_id];
    result.class_id = class_id;
    result.other = other;
    return result;
  endfunction

  function automatic logic blocks_link(input uop_t b, input logic [4:0] target, input logic check_other,
                                       input logic [4:0] other);
    logic reads_target;
    logic writes_target;
    logic writes_other;

    reads_target = (b.rs1_re && b.rs1 == target) || (b.rs2_re && b.rs2 == target);
    writes_target = b.rd_we && b.rd == target;
    writes_other = check_other && b.rd_we && b.rd == other;
    return reads_target || writes_target || writes_other || b.branch || b.store || b.serial;
  endfunction

  function automatic logic possible_producer(input uop_t u);
    logic kind_ok;

    kind_ok = u.kind == KIND_LUI || u.kind == KIND_AUIPC || u.kind == KIND_ADD || u.kind == KIND_SLLI
              || u.kind == KIND_SLT;
    return kind_ok && u.rd_we && u.rd != 5'd0;
  endfunction

  // Slot format

  function automatic logic [119:0] single_slot(input uop_t u);
    return {28'd0, u};
  endfunction

  function automatic logic [119:0] fused_slot(input uop_t p, input uop_t c, input logic [2:0] class_id,
                                              input logic [2:0] distance);
    logic [119:0] slot;

    slot = {28'd0, p};
    slot[92] = 1'b1;
    slot[95:93] = class_id;
    slot[98:96] = distance;
    slot[99] = c.rvc;
    slot[102:100] = c.funct3;
    if (class_id == 3'd5) begin
      slot[107:103] = (c.rs1 == p.rd) ? c.rs2 : c.rs1;
    end
    if (class_id == 3'd7) begin
      slot[119:108] = c.imm[12:1];
    end else if (class_id != 3'd5) begin
      slot[119:108] = c.imm[11:0];
    end
    return slot;
  endfunction

  // Reset synchronizers, starting in reset
  logic core_reset_meta = 1'b0;
  logic core_reset_sync = 1'b0;
  logic apb_reset_meta_core = 1'b0;
  logic apb_reset_sync_core = 1'b0;
  logic apb_reset_meta = 1'b0;
  logic apb_reset_sync = 1'b0;
  logic core_reset_meta_apb = 1'b0;
  logic core_reset_sync_apb = 1'b0;

  // APB side state
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_DONE
  } apb_state_t;

  apb_state_t apb_state = APB_IDLE;
  logic [11:0] apb_address = 12'd0;
  logic [31:0] apb_wdata = 32'd0;
  logic apb_write = 1'b0;
  logic request = 1'b0;
  logic acknowledge_meta = 1'b0;
  logic acknowledge_sync = 1'b0;

  // Core side of the handshake and registers
  logic request_meta = 1'b0;
  logic request_sync = 1'b0;
  logic acknowledge = 1'b0;
  logic [31:0] held_rdata = 32'd0;
  logic held_error = 1'b0;
  logic [7:0] class_enable = 8'h7f;
  logic [31:0] fused_count [8];

  // Core pipeline state
  int credits = RENAME_CREDITS;
  logic [3:0] credit_reg = 4'd0;
  logic flush_reg = 1'b0;
  uop_t input_uop [8];
  int input_count = 0;
  uop_t buffer [BUFFER_SIZE];
  int written = 0;
  int issued = 0;
  uop_t address_uop [8];
  int address_count = 0;
  uop_t data_uop [8];
  int data_count = 0;
  uop_t check_uop [8];
  int check_count = 0;
  uop_t history_uop [REACH];
  logic history_selected [REACH];
  int history_count = 0;
  entry_t queue [PREFETCH];
  int queue_count = 0;
  entry_t window [DEPTH];
  int window_count = 0;
  logic [119:0] slot_reg [8];
  int slot_count = 0;

  logic dec_ready_reg = 1'b0;
  logic [7:0] ren_valid_reg = 8'd0;

  assign scan_out = 8'd0;

  // No decode transfer in any cycle in which the core reset is seen
  assign dec_ready = dec_ready_reg && core_reset_sync;
  assign ren_valid = ren_valid_reg;

  // Core clock domain
  always @(posedge clk) begin : core_edge
    logic core_reset;
    logic apb_reset_seen;
    logic younger_empty;
    int limit;
    int slots;
    int stop;
    int consumer;
    logic skip;
    logic settled;
    logic [119:0] new_slot [8];
    logic mark_claim [DEPTH];
    int increment [8];
    logic [31:0] read_value;
    logic read_error;
    logic write_count [8];
    logic [7:0] next_enable;
    int space;
    int available;
    int read_count;
    uop_t read_group [8];
    uop_t sequence_uop [REACH + 8];
    logic sequence_selected [REACH + 8];
    entry_t arriving [8];
    int sequence_count;
    int kept;
    int count_index;
    entry_t here;
    entry_t later;
    entry_t partner;
    entry_t fresh;
    uop_t incoming;
    uop_t older;
    match_t match;
    logic blocked;
    int refill;
    entry_t next_window [DEPTH];
    int next_window_count;
    entry_t next_queue [PREFETCH];
    int next_queue_count;
    int carried;
    int taken;
    int next_written;
    int next_issued;
    int next_input_count;
    int occupancy;

    core_reset_meta <= rst_n;
    core_reset_sync <= core_reset_meta;
    apb_reset_meta_core <= presetn;
    apb_reset_sync_core <= apb_reset_meta_core;
    core_reset = !core_reset_sync;
    apb_reset_seen = !apb_reset_sync_core;

    // The held read data and error bit keep their values, because the APB side can still copy them after
    // the core reset is seen here.
    if (core_reset) begin
      request_meta <= 1'b0;
      request_sync <= 1'b0;
      acknowledge <= 1'b0;
      class_enable <= 8'h7f;
      for (int c = 0; c < 8; c++) begin
        fused_count[c] <= 32'd0;
      end
      credits <= RENAME_CREDITS;
      credit_reg <= 4'd0;
      flush_reg <= 1'b0;
      dec_ready_reg <= 1'b0;
      input_count <= 0;
      written <= 0;
      issued <= 0;
      address_count <= 0;
      data_count <= 0;
      check_count <= 0;
      history_count <= 0;
      queue_count <= 0;
      window_count <= 0;
      slot_count <= 0;
      ren_valid_reg <= 8'd0;
      ren_uop <= '0;
    end else begin

      // Register access
      next_enable = class_enable;
      for (int c = 0; c < 8; c++) begin
        write_count[c] = 1'b0;
      end
      if (apb_reset_seen) begin
        request_meta <= 1'b0;
        request_sync <= 1'b0;
        acknowledge <= 1'b0;
      end else begin
        request_meta <= request;
        request_sync <= request_meta;
        if (request_sync != acknowledge) begin
          read_value = 32'd0;
          read_error = 1'b0;
          if (apb_address[1:0] != 2'd0) begin
            read_error = 1'b1;
          end else if (apb_address == 12'h000) begin
            read_value = {24'd0, class_enable};
            if (apb_write) begin
              next_enable = apb_wdata[7:0];
            end
          end else if (apb_address == 12'h004) begin
            if (apb_write) begin
              read_error = 1'b1;
            end else begin
              read_value = {8'd0, 8'(REACH), 8'(RENAME_CREDITS), 8'(WINDOW_DEPTH)};
            end
          end else if (apb_address >= 12'h010 && apb_address <= 12'h02c) begin
            count_index = (int'(apb_address) - 'h10) / 4;
            read_value = fused_count[count_index];
            if (apb_write) begin
              write_count[count_index] = 1'b1;
            end
          end else begin
            read_error = 1'b1;
          end
          held_rdata <= read_value;
          held_error <= read_error;
          acknowledge <= request_sync;
        end
      end
      class_enable <= next_enable;

      credit_reg <= ren_credit;
      flush_reg <= flush_valid;

      if (flush_reg) begin

        // Flush emptying, with the slot register's credits returned
        credits <= credits + int'(credit_reg) + slot_count;
        if (credits + int'(credit_reg) + slot_count > RENAME_CREDITS) begin
          $error("mof_model: rename returned more credits than it was given");
        end
        for (int c = 0; c < 8; c++) begin
          if (write_count[c]) begin
            fused_count[c] <= apb_wdata;
          end
        end
        dec_ready_reg <= !flush_valid;
        input_count <= 0;
        written <= 0;
        issued <= 0;
        address_count <= 0;
        data_count <= 0;
        check_count <= 0;
        history_count <= 0;
        queue_count <= 0;
        window_count <= 0;
        slot_count <= 0;
        ren_valid_reg <= 8'd0;
        ren_uop <= '0;
      end else begin

        // Selection walk
        younger_empty = input_count == 0 && written == issued && address_count == 0 && data_count == 0
                        && check_count == 0 && queue_count == 0;
        limit = (credits < 8) ? credits : 8;
        slots = 0;
        stop = window_count;
        for (int c = 0; c < 8; c++) begin
          increment[c] = 0;
          new_slot[c] = '0;
        end
        for (int k = 0; k < DEPTH; k++) begin
          mark_claim[k] = 1'b0;
        end
        for (int k = 0; k < window_count; k++) begin
          here = window[k];
          skip = here.claimed || (here.selected && int'(here.distance) <= k);
          consumer = -1;
          for (int j = k + 1; j < window_count; j++) begin
            later = window[j];
            if (later.selected && j - int'(later.distance) == k) begin
              consumer = j;
              partner = later;
            end
          end
          settled = window_count - 1 - k >= REACH || (window_count == DEPTH && k < 8) || younger_empty
                    || here.age == 2'd3;
          if (!skip) begin
            if (slots == limit) begin
              stop = k;
              break;
            end
            if (here.producer && consumer < 0 && !settled) begin
              stop = k;
              break;
            end
            if (consumer >= 0) begin
              new_slot[slots] = fused_slot(here.uop, partner.uop, partner.class_id, partner.distance);
              increment[partner.class_id] += 1;
              mark_claim[consumer] = 1'b1;
            end else begin
              new_slot[slots] = single_slot(here.uop);
            end
            slots += 1;
          end
        end

        // Read issue
        space = DEPTH + PREFETCH - (address_count + data_count + check_count + queue_count + window_count);
        available = (written - issued) + input_count;
        read_count = 8;
        if (available < read_count) begin
          read_count = available;
        end
        if (space < read_count) begin
          read_count = space;
        end
        if (read_count < 0) begin
          read_count = 0;
        end
        for (int x = 0; x < 8; x++) begin
          read_group[x] = '0;
          if (x < read_count) begin
            if (issued + x < written) begin
              read_group[x] = buffer[(issued + x) % BUFFER_SIZE];
            end else begin
              read_group[x] = input_uop[issued + x - written];
            end
          end
        end

        // Pair check against the six older micro-ops
        sequence_count = history_count;
        for (int x = 0; x < REACH + 8; x++) begin
          sequence_uop[x] = '0;
          sequence_selected[x] = 1'b0;
        end
        for (int x = 0; x < history_count; x++) begin
          sequence_uop[x] = history_uop[x];
          sequence_selected[x] = history_selected[x];
        end
        for (int x = 0; x < 8; x++) begin
          arriving[x] = '0;
        end
        for (int g = 0; g < check_count; g++) begin
          incoming = check_uop[g];
          fresh = '0;
          fresh.uop = incoming;
          fresh.producer = possible_producer(incoming);
          for (int d = 1; d <= REACH; d++) begin
            if (sequence_count - d < 0) begin
              break;
            end
            older = sequence_uop[sequence_count - d];
            match = match_class(older, incoming, d, class_enable);
            if (match.found) begin
              blocked = 1'b0;
              for (int e = 1; e < d; e++) begin
                if (blocks_link(sequence_uop[sequence_count - e], older.rd, match.class_id == 3'd5, match.other)) begin
                  blocked = 1'b1;
                end
              end
              if (!blocked) begin
                fresh.linked = 1'b1;
                fresh.distance = 3'(d);
                fresh.class_id = match.class_id;
                fresh.selected = !sequence_selected[sequence_count - d];
                break;
              end
            end
          end
          arriving[g] = fresh;
          sequence_uop[sequence_count] = incoming;
          sequence_selected[sequence_count] = fresh.selected;
          sequence_count += 1;
        end
        kept = (sequence_count < REACH) ? sequence_count : REACH;
        for (int x = 0; x < REACH; x++) begin
          if (x < kept) begin
            history_uop[x] <= sequence_uop[sequence_count - kept + x];
            history_selected[x] <= sequence_selected[sequence_count - kept + x];
          end
        end
        history_count <= kept;

        // Window refill, prefetch queue first
        next_window_count = 0;
        for (int k = 0; k < DEPTH; k++) begin
          next_window[k] = '0;
        end
        for (int k = stop; k < window_count; k++) begin
          here = window[k];
          here.claimed = here.claimed || mark_claim[k];
          next_window[next_window_count] = here;
          next_window_count += 1;
        end
        refill = DEPTH - window_count + stop;
        if (refill > REFILL_LIMIT) begin
          refill = REFILL_LIMIT;
        end
        taken = 0;
        next_queue_count = 0;
        for (int q = 0; q < PREFETCH; q++) begin
          next_queue[q] = '0;
        end
        for (int q = 0; q < queue_count; q++) begin
          if (taken < refill) begin
            next_window[next_window_count] = queue[q];
            next_window_count += 1;
            taken += 1;
          end else begin
            next_queue[next_queue_count] = queue[q];
            next_queue_count += 1;
          end
        end
        carried = next_window_count;
        for (int g = 0; g < check_count; g++) begin
          if (taken < refill) begin
            next_window[next_window_count] = arriving[g];
            next_window_count += 1;
            taken += 1;
          end else if (next_queue_count < PREFETCH) begin
            next_queue[next_queue_count] = arriving[g];
            next_queue_count += 1;
          end else begin
            $error("mof_model: prefetch queue overflow");
          end
        end

        // An edge that leaves the queue empty ages every micro-op that passed the pair check before it.
        for (int k = 0; k < carried; k++) begin
          if (next_queue_count == 0 && next_window[k].age != 2'd3) begin
            next_window[k].age = next_window[k].age + 2'd1;
          end
        end
        for (int k = 0; k < DEPTH; k++) begin
          window[k] <= next_window[k];
        end
        window_count <= next_window_count;
        for (int q = 0; q < PREFETCH; q++) begin
          queue[q] <= next_queue[q];
        end
        queue_count <= next_queue_count;

        // Read stages
        for (int x = 0; x < 8; x++) begin
          check_uop[x] <= data_uop[x];
          data_uop[x] <= address_uop[x];
          address_uop[x] <= read_group[x];
        end
        check_count <= data_count;
        data_count <= address_count;
        address_count <= read_count;

        // Buffer write and input register
        for (int x = 0; x < 8; x++) begin
          if (x < input_count) begin
            buffer[(written + x) % BUFFER_SIZE] <= input_uop[x];
          end
        end
        next_written = written + input_count;
        next_issued = issued + read_count;
        next_input_count = 0;
        if (dec_ready_reg) begin
          for (int x = 0; x < 8; x++) begin
            if (next_input_count == x && dec_valid[x]) begin
              next_input_count = x + 1;
            end
          end
        end
        for (int x = 0; x < 8; x++) begin
          input_uop[x] <= dec_uop[92 * x +: 92];
        end
        input_count <= next_input_count;
        written <= next_written;
        issued <= next_issued;
        occupancy = next_input_count + (next_written - next_issued) + read_count;
        if (occupancy > BUFFER_SIZE) begin
          $error("mof_model: buffer overflow");
        end
        dec_ready_reg <= !flush_valid && occupancy <= READY_LIMIT;

        // Slot and output registers
        for (int s = 0; s < 8; s++) begin
          slot_reg[s] <= new_slot[s];
          ren_uop[120 * s +: 120] <= (s < slot_count) ? slot_reg[s] : 120'd0;
          ren_valid_reg[s] <= s < slot_count;
        end
        slot_count <= slots;

        // Credits and counters
        credits <= credits - slots + int'(credit_reg);
        if (credits - slots + int'(credit_reg) > RENAME_CREDITS) begin
          $error("mof_model: rename returned more credits than it was given");
        end
        for (int c = 0; c < 8; c++) begin
          if (write_count[c]) begin
            fused_count[c] <= apb_wdata;
          end else begin
            fused_count[c] <= fused_count[c] + 32'(increment[c]);
          end
        end
      end
    end
  end

  // APB clock domain
  always @(posedge pclk) begin : apb_edge
    logic apb_reset;
    logic core_reset_seen;

    apb_reset_meta <= presetn;
    apb_reset_sync <= apb_reset_meta;
    core_reset_meta_apb <= rst_n;
    core_reset_sync_apb <= core_reset_meta_apb;
    apb_reset = !apb_reset_sync;
    core_reset_seen = !core_reset_sync_apb;

    if (apb_reset) begin
      apb_state <= APB_IDLE;
      apb_address <= 12'd0;
      apb_wdata <= 32'd0;
      apb_write <= 1'b0;
      request <= 1'b0;
      acknowledge_meta <= 1'b0;
      acknowledge_sync <= 1'b0;
      apb_prdata <= 32'd0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      if (core_reset_seen) begin
        request <= 1'b0;
        acknowledge_meta <= 1'b0;
        acknowledge_sync <= 1'b0;
      end else begin
        acknowledge_meta <= acknowledge;
        acknowledge_sync <= acknowledge_meta;
      end

      case (apb_state)
        APB_IDLE: begin
          if (apb_psel) begin
            apb_address <= apb_paddr;
            apb_wdata <= apb_pwdata;
            apb_write <= apb_pwrite;
            if (core_reset_seen) begin
              apb_prdata <= 32'd0;
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_state <= APB_DONE;
            end else begin
              request <= !request;
              apb_state <= APB_WAIT;
            end
          end
        end
        APB_WAIT: begin
          if (core_reset_seen) begin
            apb_prdata <= 32'd0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_state <= APB_DONE;
          end else if (acknowledge_sync == request) begin
            apb_prdata <= held_rdata;
            apb_pready <= 1'b1;
            apb_pslverr <= held_error;
            apb_state <= APB_DONE;
          end
        end
        default: begin
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // Port registers start empty
  initial begin
    dec_ready_reg = 1'b0;
    ren_valid_reg = 8'd0;
    ren_uop = '0;
    apb_prdata = 32'd0;
    apb_pready = 1'b0;
    apb_pslverr = 1'b0;
  end

endmodule
