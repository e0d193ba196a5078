// Frame boundaries, decay sweep and zero pass over the grid.
module ogm_sweep #(
  parameter int LANES        = 8,
  parameter int OUTPUT_SLOTS = 3
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       frame_event,        // frame pulse seen by the input unit
  input  logic [7:0] frame_seq,          // accept count at that pulse
  input  logic [7:0] pop_count,          // FIFO read count
  output logic       pop_hold,
  input  logic       fifo_empty,
  input  logic       geometry_busy,      // FIFO read in flight, setup, walker or coverage
  input  logic       pipeline_busy,      // stamp buffer, replay queue or pipeline
  input  logic       clear_cmd,
  output logic       clear_busy,
  input  logic [2:0] decay_shift,
  output logic [2:0] sweep_shift,        // decay shift of the running sweep
  input  logic       phase,              // 1 in odd cycles, when an operation may be issued
  output logic       sweep_own,
  output logic       sweep_valid,
  output logic [7:0] sweep_address,
  output logic       sweep_half,
  output logic       sweep_clear,
  input  logic       slot_release,       // output unit freed a slot in the cycle before
  output logic       sweep_active,
  output logic [7:0] frame_count,
  output logic [7:0] overrun_count
);

  localparam int CREDIT_BITS = $clog2(OUTPUT_SLOTS + 1);

  // STATE
  logic [1:0]             boundary_valid_q;
  logic [7:0]             boundary_q [2];
  logic                   clear_pending_q;
  logic                   active_q;
  logic                   clear_mode_q;
  logic [7:0]             address_q;
  logic                   half_q;
  logic [CREDIT_BITS-1:0] credits_q;

  // START CONDITIONS
  logic pops_done;
  logic units_idle;
  logic frame_start;
  logic clear_start;

  assign pops_done   = boundary_valid_q[0] && pop_count == boundary_q[0];
  assign units_idle  = !geometry_busy && !pipeline_busy && !active_q;
  assign frame_start = pops_done && units_idle;
  assign clear_start = clear_pending_q && !boundary_valid_q[0] && fifo_empty && units_idle;

  assign pop_hold = pops_done;

  // ISSUE
  logic has_credit;
  logic last;
  logic take_credit;
  logic sweep_end;
  logic frame_end;

  // A released slot counts in the cycle of the release pulse already, which keeps LANES = 4 at full rate.
  assign has_credit  = credits_q != '0 || slot_release;
  assign sweep_valid = active_q && phase && (clear_mode_q || half_q || has_credit);
  assign last        = address_q == 8'hff && (LANES == 8 || half_q);
  assign take_credit = sweep_valid && !clear_mode_q && !half_q;
  assign sweep_end   = sweep_valid && last;
  assign frame_end   = sweep_end && !clear_mode_q;

  assign sweep_own     = active_q;
  assign sweep_address = address_q;
  assign sweep_half    = half_q;
  assign sweep_clear   = clear_mode_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q     <= 1'b0;
      clear_mode_q <= 1'b0;
      address_q    <= 8'h00;
      half_q       <= 1'b0;
    end else if (frame_start || clear_start) begin
      active_q     <= 1'b1;
      clear_mode_q <= clear_start;
      address_q    <= 8'h00;
      half_q       <= 1'b0;
    end else if (sweep_valid) begin
      if (last) begin
        active_q <= 1'b0;
      end
      if (LANES == 8 || half_q) begin
        address_q <= address_q + 8'h01;
      end
      half_q <= LANES == 4 && !half_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_shift <= 3'd0;
    end else if (frame_start) begin
      sweep_shift <= decay_shift;
    end
  end

  // OUTPUT CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      credits_q <= CREDIT_BITS'(OUTPUT_SLOTS);
    end else if (take_credit && !slot_release) begin
      credits_q <= credits_q - 1'b1;
    end else if (slot_release && !take_credit) begin
      credits_q <= credits_q + 1'b1;
    end
  end

  // FRAME BOUNDARIES
  // A pulse is taken when a slot is free after this edge's release, so a pulse at the edge that ends a sweep
  // is not an overrun.
  logic push;
  logic overrun;

  assign push    = frame_event && (!boundary_valid_q[1] || frame_end);
  assign overrun = frame_event && !push;

  always_ff @(posedge clk) begin
    if (rst) begin
      boundary_valid_q <= 2'b00;
    end else begin
      case ({frame_end, push})
        2'b10: begin
          boundary_valid_q <= {1'b0, boundary_valid_q[1]};
          boundary_q[0]    <= boundary_q[1];
        end
        2'b01: begin
          if (boundary_valid_q[0]) begin
            boundary_valid_q[1] <= 1'b1;
            boundary_q[1]       <= frame_seq;
          end else begin
            boundary_valid_q[0] <= 1'b1;
            boundary_q[0]       <= frame_seq;
          end
        end
        2'b11: begin
          if (boundary_valid_q[1]) begin
            boundary_q[0] <= boundary_q[1];
            boundary_q[1] <= frame_seq;
          end else begin
            boundary_valid_q <= 2'b01;
            boundary_q[0]    <= frame_seq;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // CLEAR
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pending_q <= 1'b1;
    end else if (clear_cmd) begin
      clear_pending_q <= 1'b1;
    end else if (clear_start) begin
      clear_pending_q <= 1'b0;
    end
  end

  assign clear_busy = clear_cmd || clear_pending_q || (active_q && clear_mode_q);

  // COUNTERS AND STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count   <= 8'h00;
      overrun_count <= 8'h00;
    end else begin
      if (frame_end) begin
        frame_count <= frame_count + 8'h01;
      end
      if (overrun) begin
        overrun_count <= overrun_count + 8'h01;
      end
    end
  end

  assign sweep_active = active_q && !clear_mode_q;

  // ASSERTIONS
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
      assert (!(slot_release && credits_q == CREDIT_BITS'(OUTPUT_SLOTS)))
        else $error("output credit returned with every slot free");
      assert (!(frame_start && clear_start))
        else $error("frame sweep and zero pass started together");
      assert (!(frame_end && !boundary_valid_q[0]))
        else $error("frame sweep ended with no boundary pending");
    end
  end
`endif

endmodule
