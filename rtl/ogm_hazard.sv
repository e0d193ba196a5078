// Hazard and issue unit: stamp buffer, in-flight table, replay queue and the read-modify-write pipeline control.
module ogm_hazard #(
  parameter  int LANES     = 8,
  parameter  int DEPTH     = 2,
  localparam int AZ_BITS   = 8 - $clog2(LANES),
  localparam int MASK_BITS = LANES * 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 phase,            // 0 in even cycles, the read slots at the macros
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [AZ_BITS-1:0]   in_pos_az,
  input  logic [2:0]           in_pos_r,
  input  logic [MASK_BITS-1:0] in_mask,
  input  logic [7:0]           in_inc,
  input  logic                 sweep_own,        // the sweep holds the banks, no stamp is issued
  input  logic                 sweep_valid,      // sweep operation, odd cycles only
  input  logic [7:0]           sweep_address,
  input  logic                 sweep_half,
  input  logic                 sweep_clear,
  output logic                 busy,
  output logic [7:0]           bank_ce,
  output logic                 bank_we,
  output logic [7:0]           bank_address,
  output logic                 lane_load,
  output logic                 lane_half,
  output logic [MASK_BITS-1:0] lane_mask,
  output logic [7:0]           lane_increment,
  output logic                 lane_bypass,
  output logic                 lane_sweep,
  output logic                 lane_clear,
  output logic                 word_valid,       // lane results hold a swept word
  output logic                 word_half
);

  localparam int KEY_BITS   = AZ_BITS + 3;
  localparam int QUEUE_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1;

  function automatic logic [QUEUE_BITS-1:0] queue_next(input logic [QUEUE_BITS-1:0] index);
    return (index == QUEUE_BITS'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  logic [KEY_BITS-1:0] in_key;
  logic [KEY_BITS-1:0] sweep_key;
  logic                decide;

  assign in_key = {in_pos_az, in_pos_r};
  assign decide = !phase && !sweep_own;

  // STAMP BUFFER
  // Two entries in a ring. A popped entry keeps its contents for one more cycle, because a stamp diverted into
  // the replay queue is copied from there at the next edge.
  logic [KEY_BITS-1:0]  buffer_key [2];
  logic [MASK_BITS-1:0] buffer_mask [2];
  logic [7:0]           buffer_inc [2];
  logic                 buffer_head_q;
  logic [1:0]           buffer_count_q;
  logic                 head_slot;
  logic                 second_slot;
  logic                 push;
  logic                 push_slot;

  assign head_slot   = buffer_head_q;
  assign second_slot = !buffer_head_q;
  assign in_ready    = buffer_count_q != 2'd2;
  assign push        = in_valid && in_ready;
  assign push_slot   = buffer_head_q ^ buffer_count_q[0];

  // PIPELINE REGISTERS
  // The issue register holds the stamp of the coming read slot from the decision in the even cycle before it.
  // Stage 2 covers R and M, stage 3 covers X and the write. All three advance at the end of even cycles.
  logic                 issue_valid_q;
  logic [KEY_BITS-1:0]  issue_key_q;
  logic [MASK_BITS-1:0] issue_mask_q;
  logic [7:0]           issue_inc_q;
  logic                 issue_bypass_q;
  logic                 issue_sweep_q;
  logic                 issue_clear_q;

  logic                 stage2_valid_q;
  logic [KEY_BITS-1:0]  stage2_key_q;
  logic [MASK_BITS-1:0] stage2_mask_q;
  logic [7:0]           stage2_inc_q;
  logic                 stage2_bypass_q;
  logic                 stage2_sweep_q;
  logic                 stage2_clear_q;

  logic                 stage3_valid_q;
  logic [KEY_BITS-1:0]  stage3_key_q;
  logic                 stage3_sweep_q;
  logic                 stage3_clear_q;

  // KEY MAPPING
  // A key is the stamp position {pos_az, pos_r}. At LANES = 4 its bit 3 selects the bank half and the other
  // bits form the word address.
  logic [7:0] issue_address;
  logic [7:0] stage3_address;
  logic       issue_half;
  logic       stage2_half;
  logic       stage3_half;

  if (LANES == 8) begin : g_map8
    logic unused_half;
    assign unused_half    = sweep_half;
    assign sweep_key      = sweep_address;
    assign issue_address  = issue_key_q;
    assign stage3_address = stage3_key_q;
    assign issue_half     = 1'b0;
    assign stage2_half    = 1'b0;
    assign stage3_half    = 1'b0;
  end else begin : g_map4
    assign sweep_key      = {sweep_address[7:3], sweep_half, sweep_address[2:0]};
    assign issue_address  = {issue_key_q[KEY_BITS-1:4], issue_key_q[2:0]};
    assign stage3_address = {stage3_key_q[KEY_BITS-1:4], stage3_key_q[2:0]};
    assign issue_half     = issue_key_q[3];
    assign stage2_half    = stage2_key_q[3];
    assign stage3_half    = stage3_key_q[3];
  end

  // REPLAY QUEUE
  logic [KEY_BITS-1:0]   queue_key [DEPTH];
  logic [MASK_BITS-1:0]  queue_mask [DEPTH];
  logic [7:0]            queue_inc [DEPTH];
  logic [DEPTH-1:0]      allocated_q;
  logic [DEPTH-1:0]      filled_q;
  logic [DEPTH-1:0]      issued_q;
  logic [DEPTH-1:0]      waiting;
  logic [QUEUE_BITS-1:0] queue_head_q;
  logic [QUEUE_BITS-1:0] queue_tail_q;
  logic                  fill_pending_q;
  logic                  fill_slot_q;
  logic [QUEUE_BITS-1:0] fill_entry_q;
  logic                  release_pending_q;
  logic [QUEUE_BITS-1:0] release_entry_q;

  assign waiting = allocated_q & ~issued_q;

  // ISSUE RULE
  // d1 is the issue register (issued two cycles before the coming slot) and d2 is stage 2 (four cycles before).
  // Every candidate is compared with d1, d2 and the queue in parallel, and the results are selected afterwards.
  function automatic logic key_match(input logic valid, input logic [KEY_BITS-1:0] stored,
                                     input logic [KEY_BITS-1:0] key);
    return valid && stored == key;
  endfunction

  logic [KEY_BITS-1:0] first_key;
  logic [KEY_BITS-1:0] second_key;
  logic [DEPTH-1:0]    entry_d1;
  logic [DEPTH-1:0]    entry_d2;
  logic                head_d1;
  logic                first_d1;
  logic                second_d1;
  logic                queue_empty;
  logic                tail_free;
  logic                head_ready;
  logic                first_blocked;
  logic                second_ready;
  logic                issue_queue;
  logic                issue_first;
  logic                divert;
  logic                issue_second;
  logic                issue;
  logic                issue_bypass;
  logic [KEY_BITS-1:0] issue_key;
  logic [1:0]          pops;

  assign first_key  = buffer_key[head_slot];
  assign second_key = buffer_key[second_slot];

  logic [DEPTH-1:0]    first_queued;
  logic [DEPTH-1:0]    second_queued;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_match
    assign entry_d1[entry]      = key_match(issue_valid_q, issue_key_q, queue_key[entry]);
    assign entry_d2[entry]      = key_match(stage2_valid_q, stage2_key_q, queue_key[entry]);
    assign first_queued[entry]  = key_match(waiting[entry], queue_key[entry], first_key);
    assign second_queued[entry] = key_match(waiting[entry], queue_key[entry], second_key);
  end

  assign head_d1       = entry_d1[queue_head_q];
  assign first_d1      = key_match(issue_valid_q, issue_key_q, first_key);
  assign second_d1     = key_match(issue_valid_q, issue_key_q, second_key);
  assign queue_empty   = allocated_q == '0;
  assign tail_free     = !allocated_q[queue_tail_q] || (release_pending_q && release_entry_q == queue_tail_q);
  assign head_ready    = waiting[queue_head_q] && !(entry_d2[queue_head_q] && !head_d1);
  assign first_blocked = first_queued != '0 || (key_match(stage2_valid_q, stage2_key_q, first_key) && !first_d1);
  assign second_ready  = second_queued == '0 && second_key != first_key
                       && !(key_match(stage2_valid_q, stage2_key_q, second_key) && !second_d1);

  assign issue_queue  = decide && head_ready;
  assign issue_first  = decide && !head_ready && buffer_count_q != 2'd0 && !first_blocked;
  assign divert       = decide && !head_ready && buffer_count_q != 2'd0 && first_blocked && tail_free;
  assign issue_second = divert && buffer_count_q == 2'd2 && second_ready;
  assign issue        = issue_queue || issue_first || issue_second;
  assign pops         = 2'(issue_first) + 2'(divert) + 2'(issue_second);

  always_comb begin
    if (issue_queue) begin
      issue_key    = queue_key[queue_head_q];
      issue_bypass = head_d1;
    end else if (issue_second) begin
      issue_key    = second_key;
      issue_bypass = second_d1;
    end else begin
      issue_key    = first_key;
      issue_bypass = first_d1;
    end
  end

  // BUFFER UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_head_q  <= 1'b0;
      buffer_count_q <= 2'd0;
    end else begin
      buffer_head_q  <= buffer_head_q ^ pops[0];
      buffer_count_q <= buffer_count_q - pops + 2'(push);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_key[push_slot]  <= in_key;
      buffer_mask[push_slot] <= in_mask;
      buffer_inc[push_slot]  <= in_inc;
    end
  end

  // QUEUE UPDATE
  // An entry is allocated with its key at the diversion, so that matching starts at once, and filled with mask
  // and increment at the next edge. It is issued from the head and released in the next read slot, after the
  // pipeline has taken its data, so it is free again for a diversion in that slot.
  logic [DEPTH-1:0] allocate;
  logic [DEPTH-1:0] fill;
  logic [DEPTH-1:0] take;
  logic [DEPTH-1:0] release_entry;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    assign allocate[entry]      = divert && queue_tail_q == QUEUE_BITS'(entry);
    assign fill[entry]          = fill_pending_q && fill_entry_q == QUEUE_BITS'(entry);
    assign take[entry]          = issue_queue && queue_head_q == QUEUE_BITS'(entry);
    assign release_entry[entry] = release_pending_q && !phase && release_entry_q == QUEUE_BITS'(entry);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      allocated_q       <= '0;
      filled_q          <= '0;
      issued_q          <= '0;
      queue_head_q      <= '0;
      queue_tail_q      <= '0;
      fill_pending_q    <= 1'b0;
      release_pending_q <= 1'b0;
    end else begin
      allocated_q    <= (allocated_q & ~release_entry) | allocate;
      filled_q       <= (filled_q & ~release_entry) | fill;
      issued_q       <= (issued_q & ~release_entry) | take;
      fill_pending_q <= divert;
      if (divert) begin
        queue_tail_q <= queue_next(queue_tail_q);
      end
      if (issue_queue) begin
        queue_head_q <= queue_next(queue_head_q);
      end
      if (!phase) begin
        release_pending_q <= issue_queue;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_queue) begin
      release_entry_q <= queue_head_q;
    end
  end

  always_ff @(posedge clk) begin
    if (divert) begin
      queue_key[queue_tail_q] <= first_key;
      fill_slot_q             <= head_slot;
      fill_entry_q            <= queue_tail_q;
    end
    if (fill_pending_q) begin
      queue_mask[fill_entry_q] <= buffer_mask[fill_slot_q];
      queue_inc[fill_entry_q]  <= buffer_inc[fill_slot_q];
    end
  end

  // ISSUE REGISTER AND STAGES
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid_q  <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage3_valid_q <= 1'b0;
    end else if (!phase) begin
      issue_valid_q  <= issue;
      stage2_valid_q <= issue_valid_q;
      stage3_valid_q <= stage2_valid_q;
    end else if (sweep_valid) begin
      issue_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!phase) begin
      if (issue) begin
        issue_key_q    <= issue_key;
        issue_bypass_q <= issue_bypass;
        issue_sweep_q  <= 1'b0;
        issue_clear_q  <= 1'b0;
        if (issue_queue) begin
          issue_mask_q <= queue_mask[queue_head_q];
          issue_inc_q  <= queue_inc[queue_head_q];
        end else if (issue_second) begin
          issue_mask_q <= buffer_mask[second_slot];
          issue_inc_q  <= buffer_inc[second_slot];
        end else begin
          issue_mask_q <= buffer_mask[head_slot];
          issue_inc_q  <= buffer_inc[head_slot];
        end
      end
      if (issue_valid_q) begin
        stage2_key_q    <= issue_key_q;
        stage2_mask_q   <= issue_mask_q;
        stage2_inc_q    <= issue_inc_q;
        stage2_bypass_q <= issue_bypass_q;
        stage2_sweep_q  <= issue_sweep_q;
        stage2_clear_q  <= issue_clear_q;
      end
      if (stage2_valid_q) begin
        stage3_key_q   <= stage2_key_q;
        stage3_sweep_q <= stage2_sweep_q;
        stage3_clear_q <= stage2_clear_q;
      end
    end else if (sweep_valid) begin
      issue_key_q    <= sweep_key;
      issue_bypass_q <= 1'b0;
      issue_sweep_q  <= 1'b1;
      issue_clear_q  <= sweep_clear;
    end
  end

  // BANK REQUESTS
  // Odd cycles carry the read of the coming slot, even cycles the write of the stamp in stage 3. At LANES = 4 an
  // operation enables only the four banks of its half.
  logic request;
  logic request_half;

  always_comb begin
    if (!phase) begin
      request      = stage3_valid_q;
      request_half = stage3_half;
      bank_address = stage3_address;
    end else if (sweep_valid) begin
      request      = 1'b1;
      request_half = sweep_half;
      bank_address = sweep_address;
    end else begin
      request      = issue_valid_q;
      request_half = issue_half;
      bank_address = issue_address;
    end
  end

  assign bank_ce = {{4{request && (LANES == 8 || request_half)}}, {4{request && (LANES == 8 || !request_half)}}};
  assign bank_we = !phase;

  // LANE CONTROL
  assign lane_load      = stage2_valid_q && !phase;
  assign lane_half      = stage2_half;
  assign lane_mask      = stage2_mask_q;
  assign lane_increment = stage2_inc_q;
  assign lane_bypass    = stage2_bypass_q;
  assign lane_sweep     = stage2_sweep_q;
  assign lane_clear     = stage2_clear_q;

  assign word_valid = stage3_valid_q && stage3_sweep_q && !stage3_clear_q && !phase;
  assign word_half  = stage3_half;

  assign busy = buffer_count_q != 2'd0 || !queue_empty || issue_valid_q || stage2_valid_q || stage3_valid_q;

  // ASSERTIONS
  // Each queue entry is allocated, filled, issued and released in that order, one step per edge and never
  // twice without the steps between.
  logic [DEPTH-1:0] allocated_before_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      allocated_before_q <= '0;
    end else begin
      allocated_before_q <= allocate;
    end
  end

`ifndef SYNTHESIS
  // A random start state need not hold these checks, and the reset synchronizer's own start bits
  // can raise rst for up to two edges, so the checks apply once rst has been high at three edges in
  // a row.
  bit [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk) begin
    if (reset_edges != 2'd3) begin
      reset_edges <= rst ? reset_edges + 2'd1 : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_edges == 2'd3 && !rst) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        assert (!(allocate[entry] && allocated_q[entry] && !release_entry[entry]))
          else $error("queue entry %0d allocated twice without release", entry);
        assert (!(fill[entry] && (!allocated_q[entry] || filled_q[entry])))
          else $error("queue entry %0d filled out of order", entry);
        assert (allocated_before_q[entry] == fill[entry])
          else $error("queue entry %0d not filled at the edge after its allocation", entry);
        assert (!(take[entry] && (!filled_q[entry] || issued_q[entry])))
          else $error("queue entry %0d issued before it was filled", entry);
        assert (!(release_entry[entry] && !issued_q[entry]))
          else $error("queue entry %0d released before it was issued", entry);
      end
      assert (!(sweep_valid && !(phase && sweep_own && !issue_valid_q)))
        else $error("sweep operation outside an odd cycle of an idle pipeline");
      assert (!(issue && key_match(stage2_valid_q, stage2_key_q, issue_key) && !key_match(issue_valid_q, issue_key_q, issue_key)))
        else $error("stamp issued against a distance-2 write");
    end
  end
`endif

endmodule
