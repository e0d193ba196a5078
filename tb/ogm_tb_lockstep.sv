module ogm_tb_lockstep;

  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int MACROS = BANKS + 2;          // grid banks and FIFO halves of one copy

  logic core_clk;
  logic core_rst_n;
  logic tri_tvalid;
  logic tri_tready;
  logic [127:0] tri_tdata;
  logic frame_sync;
  logic grid_tvalid;
  logic grid_tready;
  logic [255:0] grid_tdata;
  logic grid_tlast;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  // MUTANT OUTPUTS
  logic mutant_tri_tready;
  logic mutant_grid_tvalid;
  logic [255:0] mutant_grid_tdata;
  logic mutant_grid_tlast;
  logic mutant_ring_out_valid;
  logic [7:0] mutant_ring_out_data;
  logic [8:0] mutant_scan_out;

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

  // The build renames every module of the patched copy with the suffix _mutant.
  ogm_mapper_mutant mutant (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tri_tvalid(tri_tvalid),
    .tri_tready(mutant_tri_tready),
    .tri_tdata(tri_tdata),
    .frame_sync(frame_sync),
    .grid_tvalid(mutant_grid_tvalid),
    .grid_tready(grid_tready),
    .grid_tdata(mutant_grid_tdata),
    .grid_tlast(mutant_grid_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(mutant_ring_out_valid),
    .ring_out_data(mutant_ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(mutant_scan_out)
  );

  ogm_bench #(.LANES(LANES)) bench (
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

  // COMPARISON
  longint core_cycles;
  longint ring_cycles;
  int mismatches;
  int macros_bound;                           // counted by the bound monitors, both copies

  bind fakeram_256x128 ogm_lockstep_macro_count lockstep_macro_count ();
  bind fakeram7_128x64 ogm_lockstep_macro_count lockstep_macro_count ();

  always @(posedge core_clk)
    core_cycles++;

  always @(posedge ring_clk)
    ring_cycles++;

  // A difference stops the run at once, so the first one is the one reported.
  task automatic compare(string name, logic [255:0] released, logic [255:0] mutated);
    if (released !== mutated && mismatches == 0) begin
      mismatches++;
      $display("LOCKSTEP MISMATCH at %0.3f ns, core cycle %0d, ring cycle %0d: %s is %0h, mutant %0h", $realtime,
               core_cycles, ring_cycles, name, released, mutated);
      $error("lockstep mismatch");
      $finish;
    end
  endtask

  // Every edge of either clock compares the values that the edge samples. Registers load in the NBA region,
  // after these blocks have run, so no copy can be seen half updated.
  always @(core_clk or ring_clk) begin
    compare("tri_tready", tri_tready, mutant_tri_tready);
    compare("grid_tvalid", grid_tvalid, mutant_grid_tvalid);
    compare("grid_tdata", grid_tdata, mutant_grid_tdata);
    compare("grid_tlast", grid_tlast, mutant_grid_tlast);
    compare("ring_out_valid", ring_out_valid, mutant_ring_out_valid);
    compare("ring_out_data", ring_out_data, mutant_ring_out_data);
    compare("scan_out", scan_out, mutant_scan_out);
  end

  // GRID BANK PINS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    always @(core_clk or ring_clk) begin
      compare($sformatf("u_bank[%0d] clk", bank), dut.u_bank[bank].u_macro.clk, mutant.u_bank[bank].u_macro.clk);
      compare($sformatf("u_bank[%0d] ce_in", bank), dut.u_bank[bank].u_macro.ce_in,
              mutant.u_bank[bank].u_macro.ce_in);
      compare($sformatf("u_bank[%0d] we_in", bank), dut.u_bank[bank].u_macro.we_in,
              mutant.u_bank[bank].u_macro.we_in);
      compare($sformatf("u_bank[%0d] addr_in", bank), dut.u_bank[bank].u_macro.addr_in,
              mutant.u_bank[bank].u_macro.addr_in);
      compare($sformatf("u_bank[%0d] wd_in", bank), dut.u_bank[bank].u_macro.wd_in,
              mutant.u_bank[bank].u_macro.wd_in);
      compare($sformatf("u_bank[%0d] rd_out", bank), dut.u_bank[bank].u_macro.rd_out,
              mutant.u_bank[bank].u_macro.rd_out);
    end
  end

  // FIFO MACRO PINS
  always @(core_clk or ring_clk) begin
    compare("u_fifo.u_sram.u_low clk", dut.u_fifo.u_sram.u_low.clk, mutant.u_fifo.u_sram.u_low.clk);
    compare("u_fifo.u_sram.u_low ce_in", dut.u_fifo.u_sram.u_low.ce_in, mutant.u_fifo.u_sram.u_low.ce_in);
    compare("u_fifo.u_sram.u_low we_in", dut.u_fifo.u_sram.u_low.we_in, mutant.u_fifo.u_sram.u_low.we_in);
    compare("u_fifo.u_sram.u_low addr_in", dut.u_fifo.u_sram.u_low.addr_in, mutant.u_fifo.u_sram.u_low.addr_in);
    compare("u_fifo.u_sram.u_low wd_in", dut.u_fifo.u_sram.u_low.wd_in, mutant.u_fifo.u_sram.u_low.wd_in);
    compare("u_fifo.u_sram.u_low rd_out", dut.u_fifo.u_sram.u_low.rd_out, mutant.u_fifo.u_sram.u_low.rd_out);
    compare("u_fifo.u_sram.u_high clk", dut.u_fifo.u_sram.u_high.clk, mutant.u_fifo.u_sram.u_high.clk);
    compare("u_fifo.u_sram.u_high ce_in", dut.u_fifo.u_sram.u_high.ce_in, mutant.u_fifo.u_sram.u_high.ce_in);
    compare("u_fifo.u_sram.u_high we_in", dut.u_fifo.u_sram.u_high.we_in, mutant.u_fifo.u_sram.u_high.we_in);
    compare("u_fifo.u_sram.u_high addr_in", dut.u_fifo.u_sram.u_high.addr_in,
            mutant.u_fifo.u_sram.u_high.addr_in);
    compare("u_fifo.u_sram.u_high wd_in", dut.u_fifo.u_sram.u_high.wd_in, mutant.u_fifo.u_sram.u_high.wd_in);
    compare("u_fifo.u_sram.u_high rd_out", dut.u_fifo.u_sram.u_high.rd_out, mutant.u_fifo.u_sram.u_high.rd_out);
  end

  // WALKER ACTIVITY
  // Counted, not judged, to show how often a walker patch took effect: cycles in which the step differs, in which
  // the stamp outputs differ, and in which they differ while a stamp is offered.
  longint walker_steps;
  longint walker_outputs;
  longint walker_offers;
  logic [215:0] walker_stamp;
  logic [215:0] mutant_walker_stamp;

  assign walker_stamp = {dut.u_walker.stamp_valid, dut.u_walker.stamp_edge_value, dut.u_walker.stamp_edge_a,
                         dut.u_walker.stamp_edge_b, dut.u_walker.stamp_column_low, dut.u_walker.stamp_column_high,
                         dut.u_walker.stamp_row_low, dut.u_walker.stamp_row_high, dut.u_walker.stamp_pos_az,
                         dut.u_walker.stamp_pos_r, dut.u_walker.stamp_increment};
  assign mutant_walker_stamp = {mutant.u_walker.stamp_valid, mutant.u_walker.stamp_edge_value,
                                mutant.u_walker.stamp_edge_a, mutant.u_walker.stamp_edge_b,
                                mutant.u_walker.stamp_column_low, mutant.u_walker.stamp_column_high,
                                mutant.u_walker.stamp_row_low, mutant.u_walker.stamp_row_high,
                                mutant.u_walker.stamp_pos_az, mutant.u_walker.stamp_pos_r,
                                mutant.u_walker.stamp_increment};

  always @(posedge core_clk) begin
    if (dut.u_walker.step !== mutant.u_walker.step)
      walker_steps++;
    if (walker_stamp !== mutant_walker_stamp) begin
      walker_outputs++;
      if (dut.u_walker.stamp_valid !== 1'b0 || mutant.u_walker.stamp_valid !== 1'b0)
        walker_offers++;
    end
  end

  // A macro that the lists above leave out would go unchecked, so the bound monitors must find exactly the
  // macros of both copies.
  initial begin
    #1;
    if (macros_bound != 2 * MACROS) begin
      $display("LOCKSTEP FAIL: %0d macros in the two copies, %0d compared", macros_bound, 2 * MACROS);
      $error("lockstep macro count");
      $finish;
    end
  end

  final begin
    $display("INFO walker: step differed in %0d cycles, stamp outputs in %0d, with a stamp offered in %0d",
             walker_steps, walker_outputs, walker_offers);
    if (mismatches == 0 && macros_bound == 2 * MACROS && core_cycles > 0 && ring_cycles > 0)
      $display("LOCKSTEP PASS: %0d core and %0d ring cycles compared", core_cycles, ring_cycles);
    else
      $display("LOCKSTEP FAIL: %0d mismatches, %0d core cycles and %0d ring cycles compared", mismatches,
               core_cycles, ring_cycles);
  end

endmodule

// Counts one macro instance for the lockstep top
module ogm_lockstep_macro_count;

  initial
    ogm_tb_lockstep.macros_bound++;

endmodule
