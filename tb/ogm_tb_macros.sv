module ogm_tb_macros;

  localparam int LANES = 4;
  localparam int FIFO_MACROS = 2;             // the two halves, the only instances of this macro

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

  ogm_bench #(.LANES(LANES), .FIFO_MACROS(FIFO_MACROS)) bench (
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

  // FIFO MACRO MONITORS
  // Bound to the macro model by name, so the monitors find the macros in the RTL and in a flat netlist alike.
  bind fakeram7_128x64 ogm_fifo_macro_monitor fifo_macro_monitor (.clk(clk), .enable(ce_in), .write(we_in));

endmodule

// Counts the accesses at the pins of one FIFO macro
module ogm_fifo_macro_monitor (
  input logic clk,
  input logic enable,
  input logic write
);

  import ogm_tb_pkg::*;

  initial
    fifo_macro_monitors++;

  always @(posedge clk) begin
    if (enable === 1'b1) begin
      if (write === 1'b1)
        fifo_macro_writes++;
      else if (write === 1'b0)
        fifo_macro_reads++;
      else
        fifo_macro_unknown++;
    end
    else if (enable !== 1'b0) begin
      fifo_macro_unknown++;
    end
  end

endmodule
