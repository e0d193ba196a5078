// Triangle FIFO with alternating macro slots and a two-entry output buffer.
module ogm_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         phase,        // 0 in even cycles, when the macros read

  // Write side
  input  logic         push_valid,
  input  logic [107:0] push_data,

  // Read side
  output logic         out_valid,
  input  logic         out_ready,
  output logic [107:0] out_data,
  input  logic         pop_hold,     // frame boundary reached
  output logic         pop,
  output logic [7:0]   pop_count,

  output logic         empty
);

  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [7:0]   stored;          // entries in the macros not yet read
  logic [7:0]   level;           // entries pushed and not popped
  logic [2:0]   buffered;        // entries held or on their way to the buffer
  logic         push;
  logic         read;
  logic         read_pins;       // read at the macro pins
  logic         incoming;        // read data on the macro outputs
  logic [107:0] read_data;
  logic         head_valid;
  logic         next_valid;
  logic [107:0] next_data;
  logic         head_free;
  logic         head_load;
  logic         next_load;
  logic         head_clk;
  logic         next_clk;
  logic         full;

  // SLOT DECISIONS
  assign buffered = {2'd0, head_valid}
                  + {2'd0, next_valid}
                  + {2'd0, read_pins}
                  + {2'd0, incoming};

  // A read starts only when the buffer, after a pop in this cycle, has room
  // for its data two cycles later.
  assign push = push_valid & ~phase;
  assign read = phase
              & (stored != 8'd0)
              & (buffered < {2'd1, pop});

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 7'd0;
      read_pointer  <= 7'd0;
    end
    else begin
      if (push)
        write_pointer <= write_pointer + 7'd1;
      if (read)
        read_pointer <= read_pointer + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      stored <= 8'd0;
    else if (push)
      stored <= stored + 8'd1;
    else if (read)
      stored <= stored - 8'd1;
  end

  // MACROS
  ogm_sram_fifo u_sram (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .request    (push | read),
    .write      (push),
    .address    (push ? write_pointer : read_pointer),
    .write_data (push_data),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pins <= 1'b0;
      incoming  <= 1'b0;
    end
    else begin
      read_pins <= read;
      incoming  <= read_pins;
    end
  end

  // OUTPUT BUFFER
  assign out_valid = head_valid & ~pop_hold;
  assign pop = out_valid & out_ready;

  assign head_free = pop | ~head_valid;
  assign head_load = head_free & (next_valid | incoming);
  assign next_load = incoming & ~(head_free & ~next_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end
    else begin
      head_valid <= next_valid | incoming | ~head_free;
      next_valid <= next_load | (next_valid & ~head_free);
    end
  end

  ogm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  ogm_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= next_valid ? next_data : read_data;
  end

  always_ff @(posedge next_clk) begin
    next_data <= read_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      pop_count <= 8'd0;
    else if (pop)
      pop_count <= pop_count + 8'd1;
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (rst)
      level <= 8'd0;
    else if (push & ~pop)
      level <= level + 8'd1;
    else if (pop & ~push)
      level <= level - 8'd1;
  end

  assign empty = ~push_valid & (level == 8'd0);
  assign full = level == 8'd128;

  // CHECKS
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
      assert (!(push & full));
      assert (stored <= level);
      assert (!(incoming & head_valid & next_valid));
      assert (!(next_valid & ~head_valid));
    end
  end
`endif

endmodule
