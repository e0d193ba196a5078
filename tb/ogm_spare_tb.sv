// Checks that every spare cell of the ECO netlist settles to its tied value once the clocks run.
module ogm_spare_tb;

  localparam realtime CORE_PERIOD = 1ns;
  localparam realtime RING_PERIOD = 10ns;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic tri_tvalid = 1'b0;
  logic tri_tready;
  logic [127:0] tri_tdata = '0;
  logic frame_sync = 1'b0;
  logic grid_tvalid;
  logic grid_tready = 1'b0;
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
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  int checked;
  int failed;
  int expected_spares;

  task automatic check_spare(string name, string master, logic value, logic expected);
    checked++;
    if (value !== expected) begin
      $display("SPARE MISMATCH %s (%s): output %b, expected %b", name, master, value, expected);
      failed++;
    end
  endtask

  // Three ring_clk edges with both resets low, then three with both high, so that every spare
  // flip-flop on either tree has seen its tied D.
  initial begin
    repeat (3) @(posedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    `include "spare_cells.svh"
    if (checked != expected_spares || checked == 0) begin
      $error("SPARE FAIL: %0d of %0d spare cells checked", checked, expected_spares);
    end else if (failed != 0) begin
      $error("SPARE FAIL: %0d of %0d spare cells", failed, checked);
    end else begin
      $display("SPARE PASS: %0d spare cells", checked);
    end
    $finish;
  end

endmodule
