// Loads, captures and unloads the routed netlist's scan cells as its STIL file describes them.
module ogm_stil_tb;

  localparam realtime PERIOD = 10ns;
  localparam int PATTERNS = 4;
  localparam int PORTS = 9;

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
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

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

  `include "stil_cells.svh"

  // CLOCKS
  // One test clock drives both pins, in shift and in capture.
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  // PATTERN
  // xorshift32, so the pattern does not depend on the simulator's own generator
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int longest;
  int seed;
  int errors;
  int load_compared;
  int unload_compared;
  int captured_changes;
  int captured_unknown;
  logic loaded [STIL_CELLS];
  logic captured [STIL_CELLS];
  logic [PORTS-1:0] sent [];

  function automatic logic parity_in(int index);
    return STIL_PARITY[index];
  endfunction

  // A cell's value reaches the scan output through the chain's inversion less its own.
  function automatic logic expected_out(int chain, int index);
    return captured[index] ^ STIL_INVERSION[chain] ^ parity_in(index);
  endfunction

  task automatic report(string what, int chain, int position, logic got, logic expected);
    if (errors < 10) begin
      $display("STIL MISMATCH %s chain %0d cell %0d: got %b, expected %b", what, chain, position, got, expected);
    end
    errors++;
  endtask

  initial begin
    logic [31:0] state;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (STIL_CHAINS > PORTS) begin
      $fatal(1, "STIL FAIL: %0d chains for %0d scan ports", STIL_CHAINS, PORTS);
    end
    longest = 0;
    for (int chain = 0; chain < STIL_CHAINS; chain++) begin
      if (STIL_IN[chain] >= PORTS || STIL_OUT[chain] >= PORTS) begin
        $fatal(1, "STIL FAIL: chain %0d uses port %0d or %0d", chain, STIL_IN[chain], STIL_OUT[chain]);
      end
      longest = STIL_LENGTH[chain] > longest ? STIL_LENGTH[chain] : longest;
    end
    sent = new[longest];
    state = 32'h9e3779b9 ^ seed;

    // RESET
    // Both resets for eight cycles in function mode, so that the cells off the chains are known.
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);

    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin

      // SHIFT
      // At each falling edge the output is read first and the next input bit is then driven. The
      // last pass only unloads.
      scan_en = 1'b1;
      for (int cycle = 0; cycle < longest; cycle++) begin
        if (pattern > 0) begin
          for (int chain = 0; chain < STIL_CHAINS; chain++) begin
            int position;
            logic expected;
            position = STIL_LENGTH[chain] - 1 - cycle;
            if (position < 0) begin
              continue;
            end
            expected = expected_out(chain, STIL_OFFSET[chain] + position);
            unload_compared++;
            if (scan_out[STIL_OUT[chain]] !== expected) begin
              report("unload", chain, position, scan_out[STIL_OUT[chain]], expected);
            end
          end
        end
        state = next_state(state);
        sent[cycle] = pattern < PATTERNS ? state[PORTS-1:0] : '0;
        for (int chain = 0; chain < STIL_CHAINS; chain++) begin
          scan_in[STIL_IN[chain]] = sent[cycle][chain];
        end
        @(negedge core_clk);
      end
      if (pattern == PATTERNS) begin
        break;
      end

      // LOAD
      // The cell at position p took the bit driven p cycles before the last shift edge.
      for (int chain = 0; chain < STIL_CHAINS; chain++) begin
        for (int position = 0; position < STIL_LENGTH[chain]; position++) begin
          int index;
          logic expected;
          index = STIL_OFFSET[chain] + position;
          expected = sent[longest - 1 - position][chain] ^ parity_in(index);
          loaded[index] = cell_state[index];
          load_compared++;
          if (cell_state[index] !== expected) begin
            report("load", chain, position, cell_state[index], expected);
          end
        end
      end

      // CAPTURE
      // One edge with scan_en low takes every cell's functional input.
      scan_en = 1'b0;
      @(negedge core_clk);
      for (int index = 0; index < STIL_CELLS; index++) begin
        captured[index] = cell_state[index];
        captured_changes += captured[index] !== loaded[index];
        captured_unknown += $isunknown(captured[index]);
      end
    end

    // SUMMARY
    $display("STIL: %0d chains, %0d cells, %0d patterns; %0d loaded bits and %0d unloaded bits compared",
             STIL_CHAINS, STIL_CELLS, PATTERNS, load_compared, unload_compared);
    $display("STIL: captures changed %0d cells and left %0d unknown", captured_changes, captured_unknown);
    if (load_compared != PATTERNS * STIL_CELLS || unload_compared != PATTERNS * STIL_CELLS) begin
      $error("STIL FAIL: %0d loaded and %0d unloaded bits compared, %0d each expected",
             load_compared, unload_compared, PATTERNS * STIL_CELLS);
    end else if (captured_changes == 0) begin
      $error("STIL FAIL: no capture changed a cell");
    end else if (errors != 0) begin
      $error("STIL FAIL: %0d mismatches", errors);
    end else begin
      $display("STIL PASS");
    end
    $finish;
  end

endmodule
