module ogm_reset_tb;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic ring_rst_n = 1'bx;
  logic tri_tvalid = 1'b0;
  logic tri_tready;
  logic [127:0] tri_tdata = '0;
  logic frame_sync = 1'b0;
  logic grid_tvalid;
  logic grid_tready = 1'b1;
  logic [255:0] grid_tdata;
  logic grid_tlast;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  ogm_mapper dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tri_tvalid(tri_tvalid),
    .tri_tready(tri_tready),
    .tri_tdata(tri_tdata),
    .frame_sync(frame_sync),
    .grid_tvalid(grid_tvalid),
    .grid_tready(grid_tready),
    .grid_tdata(grid_tdata),
    .grid_tlast(grid_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  real core_period_ns = 0.938;
  real ring_period_ns = 10.0;
  real ring_phase_ns = 3.3;                   // keeps the ring edges off the core edges
  int cycles_after = 50;                      // core cycles checked after the resets end and tri_tready rises
  int cycles_limit = 5000;                    // for tri_tready to rise after both resets have ended
  int core_reset_cycles = 4;                  // the minimum length, in cycles of the reset's own clock
  int ring_reset_cycles = 4;
  bit random_start;                           // the simulator starts the design from random values, not unknown

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("cycles_after=%d", cycles_after));
    void'($value$plusargs("cycles_limit=%d", cycles_limit));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
    random_start = $test$plusargs("random_start");
    forever begin
      #(core_period_ns * 0.5ns);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(ring_phase_ns * 1ns);
    forever begin
      #(ring_period_ns * 0.5ns);
      ring_clk = ~ring_clk;
    end
  end

  // DOMAIN STATE
  // A reset takes effect at the third rising edge after its port falls and ends at the third
  // rising edge after it rises.
  int core_edges_low;
  int core_edges_high;
  int ring_edges_low;
  int ring_edges_high;
  bit core_checked;                           // from the edge where the core reset took effect
  bit core_in_reset;
  bit ring_checked;
  bit ring_in_reset;
  int errors;
  int checked_samples;
  longint tready_first_cycle = -1;
  longint core_cycle;

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_rst_n === 1'b0) begin
      core_edges_low++;
      core_edges_high = 0;
      if (core_edges_low == 3) begin
        core_checked = 1;
        core_in_reset = 1;
      end
    end else if (core_rst_n === 1'b1 && core_in_reset) begin
      core_edges_high++;
      if (core_edges_high == 3) begin
        core_in_reset = 0;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) begin
      ring_edges_low++;
      ring_edges_high = 0;
      if (ring_edges_low == 3) begin
        ring_checked = 1;
        ring_in_reset = 1;
      end
    end else if (ring_rst_n === 1'b1 && ring_in_reset) begin
      ring_edges_high++;
      if (ring_edges_high == 3) begin
        ring_in_reset = 0;
      end
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("RESET ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // CHECKS
  // Outputs are sampled in the middle of their clock's cycle.
  always @(negedge core_clk) begin
    if (core_checked) begin
      checked_samples++;
      if ($isunknown(tri_tready)) fail($sformatf("tri_tready is %b", tri_tready));
      if ($isunknown(grid_tvalid)) fail($sformatf("grid_tvalid is %b", grid_tvalid));
      if ($isunknown(grid_tlast)) fail($sformatf("grid_tlast is %b", grid_tlast));
      if ($isunknown(scan_out[7:0])) fail($sformatf("scan_out[7:0] is %b", scan_out[7:0]));
      if (core_in_reset && tri_tready !== 1'b0) fail("tri_tready high in core reset");
      if (core_in_reset && grid_tvalid !== 1'b0) fail("grid_tvalid high in core reset");
      if (tri_tready === 1'b1 && tready_first_cycle < 0) tready_first_cycle = core_cycle;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      checked_samples++;
      if ($isunknown(ring_out_valid)) fail($sformatf("ring_out_valid is %b", ring_out_valid));
      if ($isunknown(scan_out[8])) fail($sformatf("scan_out[8] is %b", scan_out[8]));
      if (ring_in_reset && ring_out_valid !== 1'b0) fail("ring_out_valid high in ring reset");
    end
  end

  // RESET SEQUENCE
  // Both ports start unknown for one ring cycle, then each is held low for exactly its minimum
  // length, counted in rising edges of its own clock. Asserted together, as at power-up, the core
  // reset is also held until the ring reset has been low for four ring edges, as the interface
  // requires, so that the core never leaves reset facing an unknown ring.
  bit start_unknown;
  int ring_low_edges = 0;

  initial begin
    #(ring_period_ns * 1ns);
    start_unknown = $isunknown({tri_tready, grid_tvalid, ring_out_valid});
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (core_reset_cycles) @(posedge core_clk);
        wait (ring_low_edges >= 4);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (ring_reset_cycles) begin
          @(posedge ring_clk);
          ring_low_edges++;
        end
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    wait (!core_in_reset && !ring_in_reset);
    repeat (cycles_after) @(negedge core_clk);

    // The run goes on until tri_tready has been high, the zero pass and the configuration copy
    // being over, and then as long again.
    fork
      wait (tready_first_cycle >= 0);
      repeat (cycles_limit) @(negedge core_clk);
    join_any
    disable fork;
    repeat (cycles_after) @(negedge core_clk);

    // SUMMARY
    $display("outputs unknown at the start %0d, core reset took effect %0d, ring reset took effect %0d",
             start_unknown, core_checked, ring_checked);
    $display("%0d samples checked up to core cycle %0d", checked_samples, core_cycle);
    if (tready_first_cycle >= 0) begin
      $display("tri_tready first high at core cycle %0d", tready_first_cycle);
    end else begin
      fail($sformatf("tri_tready still low %0d core cycles after the resets ended", cycles_limit));
    end
    if ((!start_unknown && !random_start) || !core_checked || !ring_checked || errors != 0) begin
      $error("RESET FAIL: %0d errors", errors);
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
