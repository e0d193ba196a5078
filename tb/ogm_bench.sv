module ogm_bench #(
  parameter int LANES = 8,
  parameter int FIFO_MACROS = 0               // FIFO macros that a top watches, 0 for none
) (
  output logic core_clk,
  output logic core_rst_n,
  output logic tri_tvalid,
  input logic tri_tready,
  output logic [127:0] tri_tdata,
  output logic frame_sync,
  input logic grid_tvalid,
  output logic grid_tready,
  input logic [255:0] grid_tdata,
  input logic grid_tlast,
  output logic ring_clk,
  output logic ring_rst_n,
  output logic ring_in_valid,
  output logic [7:0] ring_in_data,
  input logic ring_out_valid,
  input logic [7:0] ring_out_data,
  output logic scan_en,
  output logic [8:0] scan_in,
  input logic [8:0] scan_out
);

  import ogm_ref_model::*;
  import ogm_tb_pkg::*;

  localparam int AZIMUTH_STAMPS = 256 / LANES;
  localparam int POSITIONS = AZIMUTH_STAMPS * 8;
  localparam int RESET_DEPTH = 3;             // edges from a port change to the internal reset
  localparam int ZERO_PASS_CYCLES = 256;      // shortest zero pass, one word address a cycle
  localparam int OVERRUN_MARGIN = 128;        // beats that the sweep may run ahead of the port
  localparam int SETTLE_RING_CYCLES = 80;     // configuration copy and status shadows settle

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real core_period_ns = 0.938;
  real ring_period_ns = 10.0;
  real ring_phase_ns;
  real watchdog_us;
  int errors;

  mapper_model model;
  ring_model ring;
  random_source random;                       // test sequences
  random_source core_random;                  // core port timing
  random_source ring_random;                  // ring port timing

  // CORE PORT STATE
  longint core_cycle;
  realtime core_edge_time;
  event core_tick;
  // The synchronizer models start clear, so that the random start of a netlist run cannot show a reset that ends.
  logic [2:0] core_sync = 3'b000;
  bit core_in_reset;
  bit core_started;
  longint core_release_cycle;
  int core_resets;

  logic [127:0] tri_pending[$];
  int tri_gaps[$];                            // idle cycles before offering each one
  int tri_valid_percent = 100;
  bit tri_pause;
  int accepted_total;                         // since the last core reset
  int accepted_all;
  longint accept_cycles[$];
  int accept_stamps[$];
  int handshakes_in_window;
  int ready_low_cycles;
  longint ready_low_start;
  int ready_low_longest;
  int ready_low_last;                         // length of the last low run that ended

  int frame_requests;
  bit frame_driven;                           // pulse on the port, not yet sampled
  bit frame_allow_overrun;
  bit frame_with_triangle;
  int frame_with_triangle_hits;
  int accepted_at_frame;                      // triangles accepted up to the last frame pulse
  int frames_recorded;                        // since the last core reset
  int frames_done;
  int frames_done_all;
  int overruns;
  int beat_index;
  int beats_checked;
  int beat_errors;
  logic [255:0] expected_beats[$];
  int grid_ready_percent = 100;
  bit grid_stall;
  int class_limit = 15;                       // highest class that random triangles use

  // RING PORT STATE
  typedef struct packed {
    logic [31:0] id;
    logic [7:0] header;
    logic [7:0] address;
    logic [7:0] data;
  } ring_packet_t;

  longint ring_cycle;
  realtime ring_edge_time;
  event ring_tick;
  logic [2:0] ring_sync = 3'b000;
  bit ring_in_reset;
  bit ring_started;
  ring_packet_t ring_queue[$];
  int ring_byte;
  int ring_gap_percent = 0;
  bit ring_probe;                             // random bytes into the node while its reset is in effect
  int ring_next_id;
  int ring_drive_id;
  int ring_drive_index;
  int ring_inflight[$];
  logic [24:0] ring_result[int];              // {dropped, header, address, data}
  logic [7:0] ring_out_bytes[$];
  bit ring_expect_valid;
  bit ring_expect_unknown;
  bit ring_expect_free;
  logic [7:0] ring_expect_data;
  int ring_bytes_checked;
  int clear_commands;
  realtime config_write_time;

  int edge_errors[3];
  bit edge_enable;

  // FIFO MACRO CHECK
  longint fifo_writes_base;
  longint fifo_reads_base;
  longint fifo_unknown_base;
  int fifo_accepted_base;
  int fifo_resets_base;
  int fifo_checks;

  // FAILURES
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("INFO at %0.3f us: %s", $realtime / 1000.0, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  task automatic finish_run();
    int total;
    if (FIFO_MACROS > 0) begin
      check(fifo_macro_monitors == FIFO_MACROS,
            $sformatf("%0d FIFO macro monitors bound, expected %0d", fifo_macro_monitors, FIFO_MACROS));
      check(fifo_checks > 0, "FIFO macro accesses never checked at an idle point");
    end
    total = errors + edge_errors[0] + edge_errors[1] + edge_errors[2];
    $display("INFO %s: %0d triangles, %0d frames, %0d beats, %0d ring bytes checked, %0d core resets",
             test_name, accepted_all, frames_done_all, beats_checked, ring_bytes_checked, core_resets);
    if (total == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors", total);
      $error("bench failed");
    end
    $finish;
  endtask

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tri_tvalid = 1'b0;
    tri_tdata = '0;
    frame_sync = 1'b0;
    grid_tready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    random = new(seed);
    core_random = new(seed + 1000);
    ring_random = new(seed + 2000);
    model = new(LANES);
    ring = new();
    ring_phase_ns = 0.1 + 0.001 * real'(random.range(0, 9000));
    watchdog_us = 400.0;
    $display("INFO test %s, seed %0d, LANES %0d, core period %0.3f ns, ring phase %0.3f ns", test_name, seed,
             LANES, core_period_ns, ring_phase_ns);
    fork
      forever begin
        #(core_period_ns / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(ring_phase_ns);
        forever begin
          #(ring_period_ns / 2.0);
          ring_clk = ~ring_clk;
        end
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
        finish_run();
      end
    join_none
    run_test();
    finish_run();
  end

  // EDGE MONITORS
  ogm_edge_monitor #(.WIDTH(1), .NAME("tri_tready")) tready_edges (
    .clk(core_clk), .enable(edge_enable), .value(tri_tready), .errors(edge_errors[0]));

  ogm_edge_monitor #(.WIDTH(1), .NAME("grid_tvalid")) tvalid_edges (
    .clk(core_clk), .enable(edge_enable), .value(grid_tvalid), .errors(edge_errors[1]));

  ogm_edge_monitor #(.WIDTH(1), .NAME("ring_out_valid")) ring_edges (
    .clk(ring_clk), .enable(edge_enable), .value(ring_out_valid), .errors(edge_errors[2]));

  // CORE PORT
  always @(posedge core_clk) begin : core_port
    bit reset_active;
    bit reset_window;
    bit accepted;
    bit pulse;
    bit offer;
    int pending;
    int stamps;

    core_cycle++;
    core_edge_time = $realtime;
    reset_active = core_sync[2];
    reset_window = !reset_active && (core_sync[1:0] != 2'b00 || !core_rst_n);
    core_sync = {core_sync[1:0], !core_rst_n};

    // reset takes effect
    if (reset_active && !core_in_reset) begin
      core_in_reset = 1'b1;
      core_resets++;
      model.reset_core();
      expected_beats.delete();
      frames_recorded = 0;
      frames_done = 0;
      overruns = 0;
      beat_index = 0;
      accepted_total = 0;
    end
    if (!reset_active && core_in_reset) begin
      core_in_reset = 1'b0;
      core_started = 1'b1;
      core_release_cycle = core_cycle;
    end

    // no transfer while in reset
    if (reset_active && core_started) begin
      if (tri_tready !== 1'b0)
        fail("tri_tready not low while the core is in reset");
      if (grid_tvalid !== 1'b0)
        fail("grid_tvalid not low while the core is in reset");
    end
    else if (core_started && !reset_window) begin
      if ($isunknown(tri_tready))
        fail("tri_tready unknown");
      if ($isunknown(grid_tvalid))
        fail("grid_tvalid unknown");
    end

    // triangle
    accepted = core_started && !reset_active && tri_tvalid && tri_tready === 1'b1;
    if (accepted) begin
      if (reset_window)
        handshakes_in_window++;
      else if (core_cycle < core_release_cycle + ZERO_PASS_CYCLES)
        fail($sformatf("triangle accepted %0d cycles after the core reset ended, before a zero pass could end",
                       core_cycle - core_release_cycle));
      stamps = model.accept(tri_tdata);
      accepted_total++;
      accepted_all++;
      accept_cycles.push_back(core_cycle);
      accept_stamps.push_back(stamps);
      void'(tri_pending.pop_front());
      void'(tri_gaps.pop_front());
    end
    if (tri_tready === 1'b1 || !core_started) begin
      if (ready_low_cycles > 0)
        ready_low_last = ready_low_cycles;
      ready_low_cycles = 0;
    end
    else begin
      if (ready_low_cycles == 0)
        ready_low_start = core_cycle;
      ready_low_cycles++;
      if (ready_low_cycles > ready_low_longest)
        ready_low_longest = ready_low_cycles;
    end

    // frame pulse
    pulse = core_started && !reset_active && !reset_window && frame_sync;
    if (pulse) begin
      pending = frames_recorded - frames_done;
      if (pending <= 1) begin
        model.sweep(expected_beats);
        frames_recorded++;
        accepted_at_frame = accepted_all;
      end
      else if (pending == 2 && 1024 - beat_index > OVERRUN_MARGIN) begin
        model.overrun_count++;
        overruns++;
      end
      else begin
        fail("frame pulse at an undecided time");
      end
      if (accepted)
        frame_with_triangle_hits++;
    end

    // grid beat
    if (core_started && !reset_active && grid_tvalid === 1'b1 && grid_tready) begin
      if (expected_beats.size() == 0) begin
        fail("grid beat with no frame closed");
      end
      else begin
        compare_beat(expected_beats[0], grid_tdata, grid_tlast, beat_index);
        void'(expected_beats.pop_front());
      end
      beats_checked++;
      beat_index++;
      if (beat_index == BEATS) begin
        beat_index = 0;
        frames_done++;
        frames_done_all++;
      end
    end

    // next triangle, held until accepted
    offer = tri_tvalid && !accepted;
    if (!offer && core_started && tri_pending.size() > 0 && !tri_pause) begin
      if (tri_gaps[0] > 0)
        tri_gaps[0]--;
      else
        offer = core_random.chance(tri_valid_percent);
    end
    if (offer) begin
      tri_tvalid <= 1'b1;
      tri_tdata <= tri_pending[0];
    end
    else begin
      tri_tvalid <= 1'b0;
      tri_tdata <= {core_random.next(), core_random.next(), core_random.next(), core_random.next()};
    end

    // next frame pulse, one cycle long with a gap
    frame_driven = 1'b0;
    if (frame_sync) begin
      frame_sync <= 1'b0;
    end
    else if (frame_requests > 0 && frame_allowed(offer)) begin
      frame_sync <= 1'b1;
      frame_driven = 1'b1;
      frame_requests--;
    end

    grid_tready <= !grid_stall && core_random.chance(grid_ready_percent);
    -> core_tick;
  end

  // A pulse must be sampled where its outcome is decided: recorded, or plainly an overrun
  function automatic bit frame_allowed(bit offer);
    int pending;
    if (!core_started || core_in_reset || core_sync != 3'b000 || !core_rst_n)
      return 0;
    if (frame_with_triangle && tri_pending.size() > 1 && !(tri_tready === 1'b1 && offer))
      return 0;
    pending = frames_recorded - frames_done;
    if (pending <= 1)
      return 1;
    return frame_allow_overrun && pending == 2 && 1024 - beat_index > OVERRUN_MARGIN + 2;
  endfunction

  function automatic void compare_beat(logic [255:0] expected, logic [255:0] actual, logic last, int index);
    int azimuth;
    int range;
    int shown;
    if (last !== (index == BEATS - 1)) begin
      beat_errors++;
      fail($sformatf("grid_tlast %b on beat %0d", last, index));
    end
    if (actual !== expected) begin
      beat_errors++;
      if (beat_errors <= 8) begin
        shown = 0;
        for (int k = 0; k < 32; k++) begin
          if (actual[8*k +: 8] !== expected[8*k +: 8] && shown < 4) begin
            mapper_model::beat_cell(index, k, azimuth, range);
            fail($sformatf("beat %0d of frame %0d: cell (%0d, %0d) is %0d, expected %0d", index,
                           frames_done_all, azimuth, range, $signed(actual[8*k +: 8]),
                           $signed(expected[8*k +: 8])));
            shown++;
          end
        end
      end
      else begin
        errors++;
      end
    end
  endfunction

  // RING PORT
  always @(posedge ring_clk) begin : ring_port
    bit reset_active;
    bit reset_window;
    bit unknown;
    bit clear_command;
    logic [7:0] expected;
    ring_packet_t packet;
    int id;

    ring_cycle++;
    ring_edge_time = $realtime;
    reset_active = ring_sync[2];
    reset_window = !reset_active && (ring_sync[1:0] != 2'b00 || !ring_rst_n);
    ring_sync = {ring_sync[1:0], !ring_rst_n};

    if (reset_active && !ring_in_reset) begin
      ring_in_reset = 1'b1;
      ring.reset();
      ring_drop_inflight();
    end
    if (!reset_active && ring_in_reset) begin
      ring_in_reset = 1'b0;
      ring_started = 1'b1;
    end

    // byte leaving the node
    if (reset_active && ring_started) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid not low while the ring is in reset");
    end
    else if (ring_started && !ring_expect_free) begin
      if (ring_out_valid !== ring_expect_valid) begin
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, ring_expect_valid));
      end
      else if (ring_out_valid) begin
        if (!ring_expect_unknown && ring_out_data !== ring_expect_data)
          fail($sformatf("ring_out_data %02h, expected %02h", ring_out_data, ring_expect_data));
        ring_bytes_checked++;
        ring_out_bytes.push_back(ring_out_data);
        if (ring_out_bytes.size() == 3) begin
          if (ring_inflight.size() == 0) begin
            fail("ring packet left with none sent");
          end
          else begin
            id = ring_inflight.pop_front();
            ring_result[id] = {1'b0, ring_out_bytes[0], ring_out_bytes[1], ring_out_bytes[2]};
          end
          ring_out_bytes.delete();
        end
      end
    end

    // byte taken by the node at this edge
    ring_expect_free = 1'b0;
    ring_expect_valid = 1'b0;
    ring_expect_unknown = 1'b0;
    if (!ring_started) begin
      ring_expect_free = 1'b1;
    end
    else if (reset_active) begin
      ring_expect_valid = 1'b0;
    end
    else if (reset_window) begin
      ring_expect_free = 1'b1;
    end
    else if (ring_in_valid) begin
      if (ring_drive_index == 0)
        ring_inflight.push_back(ring_drive_id);
      if (ring.byte_index == 2 && ring.serve && ring.write)
        config_write_time = $realtime;
      expected = ring.pass(ring_in_data, unknown, clear_command);
      ring_expect_valid = 1'b1;
      ring_expect_data = expected;
      ring_expect_unknown = unknown;
      if (clear_command)
        clear_commands++;
    end

    // next byte into the node
    if (!ring_rst_n || ring_sync != 3'b000) begin
      if (ring_byte != 0) begin
        packet = ring_queue.pop_front();
        ring_result[packet.id] = {1'b1, 24'h0};
        ring_byte = 0;
      end
      ring_in_valid <= ring_probe && ring_sync[2] && ring_random.chance(70);
      ring_in_data <= 8'(ring_random.next());
    end
    else if (ring_queue.size() > 0 && !ring_random.chance(ring_gap_percent)) begin
      packet = ring_queue[0];
      ring_in_valid <= 1'b1;
      case (ring_byte)
        0: ring_in_data <= packet.header;
        1: ring_in_data <= packet.address;
        default: ring_in_data <= packet.data;
      endcase
      ring_drive_id = packet.id;
      ring_drive_index = ring_byte;
      ring_byte++;
      if (ring_byte == 3) begin
        void'(ring_queue.pop_front());
        ring_byte = 0;
      end
    end
    else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'(ring_random.next());
    end
    -> ring_tick;
  end

  function automatic void ring_drop_inflight();
    foreach (ring_inflight[n])
      ring_result[ring_inflight[n]] = {1'b1, 24'h0};
    ring_inflight.delete();
    ring_out_bytes.delete();
  endfunction

  // WAITING
  task automatic core_wait(int cycles);
    repeat (cycles)
      @(core_tick);
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles)
      @(ring_tick);
  endtask

  task automatic wait_accepted(int limit = 200000);
    int cycles;
    cycles = 0;
    while (tri_pending.size() > 0 || tri_tvalid) begin
      @(core_tick);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%0d triangles not accepted after %0d cycles", tri_pending.size(), limit));
        tri_pending.delete();
        tri_gaps.delete();
        break;
      end
    end
  endtask

  task automatic wait_frames(int limit = 200000);
    int cycles;
    cycles = 0;
    while (frame_requests > 0 || frame_driven || frames_done < frames_recorded) begin
      @(core_tick);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("frames not swept after %0d cycles (%0d closed, %0d out, beat %0d)", limit,
                       frames_recorded, frames_done, beat_index));
        break;
      end
    end
  endtask

  task automatic wait_ready(int limit = 20000);
    int cycles;
    cycles = 0;
    while (tri_tready !== 1'b1) begin
      @(core_tick);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("tri_tready still low %0d cycles on", limit));
        break;
      end
    end
  endtask

  // Every triangle sent is accepted and closed into a frame, which is then checked
  task automatic frame_check();
    wait_accepted();
    frame_requests++;
    wait_frames();
    check_fifo_macros();
  endtask

  // Each accepted triangle is written once into each FIFO macro and read back once, and a macro is enabled in no
  // other cycle, as the FIFO macros' power budget assumes. Between two points at which the FIFO is empty and idle
  // the counts from the monitors that a top binds to the macros must match the triangles accepted. A core reset
  // drops the FIFO, so an interval with one is not judged.
  function automatic void fifo_macro_baseline();
    fifo_writes_base = fifo_macro_writes;
    fifo_reads_base = fifo_macro_reads;
    fifo_unknown_base = fifo_macro_unknown;
    fifo_accepted_base = accepted_all;
    fifo_resets_base = core_resets;
  endfunction

  function automatic void check_fifo_macros();
    longint writes;
    longint reads;
    longint unknown;
    longint expected;
    writes = fifo_macro_writes - fifo_writes_base;
    reads = fifo_macro_reads - fifo_reads_base;
    unknown = fifo_macro_unknown - fifo_unknown_base;
    expected = longint'(FIFO_MACROS) * longint'(accepted_all - fifo_accepted_base);
    if (FIFO_MACROS > 0 && core_resets == fifo_resets_base && !core_in_reset) begin
      check(writes == expected && reads == expected && unknown == 0,
            $sformatf("FIFO macros: %0d writes, %0d reads, %0d unknown for %0d triangles, expected %0d of each",
                      writes, reads, unknown, accepted_all - fifo_accepted_base, expected));
      fifo_checks++;
    end
    fifo_macro_baseline();
  endfunction

  // RING ACCESS
  task automatic ring_post(logic [7:0] header, logic [7:0] address, logic [7:0] data, output int id);
    ring_packet_t packet;
    id = ring_next_id++;
    packet.id = id;
    packet.header = header;
    packet.address = address;
    packet.data = data;
    ring_queue.push_back(packet);
  endtask

  task automatic ring_collect(int id, output logic [23:0] response, output bit dropped);
    int cycles;
    cycles = 0;
    while (!ring_result.exists(id)) begin
      @(ring_tick);
      cycles++;
      if (cycles > 2000) begin
        fail($sformatf("no ring response to packet %0d", id));
        break;
      end
    end
    dropped = ring_result.exists(id) ? ring_result[id][24] : 1'b1;
    response = ring_result.exists(id) ? ring_result[id][23:0] : 24'h0;
  endtask

  task automatic ring_write(logic [7:0] address, logic [7:0] data);
    int id;
    logic [23:0] response;
    bit dropped;
    ring_post(8'h80, address, data, id);
    ring_collect(id, response, dropped);
    check(!dropped, "ring write dropped");
  endtask

  task automatic ring_read(logic [7:0] address, output logic [7:0] data);
    int id;
    logic [23:0] response;
    bit dropped;
    ring_post(8'h00, address, 8'h00, id);
    ring_collect(id, response, dropped);
    check(!dropped, "ring read dropped");
    data = response[7:0];
  endtask

  task automatic read_expect(logic [7:0] address, logic [7:0] expected, string what);
    logic [7:0] data;
    ring_read(address, data);
    check(data === expected, $sformatf("%s reads %02h, expected %02h", what, data, expected));
  endtask

  // Configuration and status reach the other side within the settle time
  task automatic settle_config();
    ring_wait(SETTLE_RING_CYCLES);
    model.decay_shift = ring.decay_shift;
    model.class_mask = ring.class_mask;
  endtask

  // A new configuration must not meet a triangle or sweep in flight, so the pipeline is drained by a frame first
  task automatic write_config(int decay_shift, logic [15:0] class_mask);
    if (accepted_all != accepted_at_frame)
      frame_check();
    else
      wait_frames();
    ring_write(ADDRESS_DECAY_SHIFT, 8'(decay_shift));
    ring_write(ADDRESS_CLASS_MASK_LO, class_mask[7:0]);
    ring_write(ADDRESS_CLASS_MASK_HI, class_mask[15:8]);
    settle_config();
  endtask

  task automatic check_counters(string when);
    logic [7:0] low;
    logic [7:0] high;
    ring_wait(SETTLE_RING_CYCLES);
    ring_read(ADDRESS_TRIANGLE_COUNT_LO, low);
    ring_read(ADDRESS_TRIANGLE_COUNT_HI, high);
    check({high, low} === 16'(accepted_total),
          $sformatf("%s: TRIANGLE_COUNT %0d, expected %0d", when, {high, low}, 16'(accepted_total)));
    read_expect(ADDRESS_FRAME_COUNT, 8'(frames_done), {when, ": FRAME_COUNT"});
    read_expect(ADDRESS_OVERRUN_COUNT, 8'(overruns), {when, ": OVERRUN_COUNT"});
    read_expect(ADDRESS_STATUS, 8'h01, {when, ": STATUS"});
  endtask

  // RESETS
  // Drives a port change a random fraction into the cycle, clear of the edges
  task automatic between_core_edges();
    @(core_tick);
    #(core_period_ns * (0.05 + 0.009 * real'(random.range(0, 100))));
  endtask

  task automatic between_ring_edges();
    @(ring_tick);
    #(ring_period_ns * (0.05 + 0.009 * real'(random.range(0, 100))));
  endtask

  // Keeps a port change off the clock edges of both domains
  task automatic off_edges();
    realtime next_core;
    realtime next_ring;
    next_core = core_edge_time + core_period_ns;
    next_ring = ring_edge_time + ring_period_ns;
    if ($realtime == core_edge_time || $realtime == ring_edge_time ||
        (next_core - $realtime < 0.003 && next_core - $realtime > -0.003) ||
        (next_ring - $realtime < 0.003 && next_ring - $realtime > -0.003))
      #(0.011);
  endtask

  task automatic core_reset_now(int cycles);
    off_edges();
    core_rst_n = 1'b0;
    repeat (cycles)
      @(posedge core_clk);
    #(core_period_ns * (0.05 + 0.009 * real'(random.range(0, 100))));
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_now(int cycles);
    off_edges();
    ring_rst_n = 1'b0;
    repeat (cycles)
      @(posedge ring_clk);
    #(ring_period_ns * (0.05 + 0.009 * real'(random.range(0, 100))));
    ring_rst_n = 1'b1;
  endtask

  task automatic core_reset(int cycles);
    between_core_edges();
    core_reset_now(cycles);
  endtask

  task automatic ring_reset(int cycles);
    between_ring_edges();
    ring_reset_now(cycles);
  endtask

  // Both resets from power-up, then wait for the zero pass and the first copy
  task automatic start_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(ring_phase_ns + 8.0 * ring_period_ns);
    between_ring_edges();
    ring_rst_n = 1'b1;
    #(core_period_ns * 3.3);
    core_rst_n = 1'b1;
    wait (ring_started && core_started);
    edge_enable = 1'b1;
    wait_ready();
    fifo_macro_baseline();
  endtask

  // TRIANGLE SOURCES
  function automatic void send(logic [127:0] data, int gap = 0);
    tri_pending.push_back(data);
    tri_gaps.push_back(gap);
  endfunction

  function automatic int random_inc();
    case (random.range(0, 3))
      0: return random.range(-128, 127);
      1: return random.range(64, 127);
      2: return -random.range(64, 128);
      default: return random.range(-8, 8);
    endcase
  endfunction

  // Triangles of every size, some crossing the grid's edges
  function automatic logic [127:0] random_triangle();
    int x[3];
    int y[3];
    int size;
    int centre_x;
    int centre_y;
    case (random.range(0, 9))
      0, 1, 2: size = 64 * random.range(1, 12);
      3, 4, 5: size = 64 * random.range(8, 48);
      6, 7: size = random.range(0, 160);
      8: size = 64 * random.range(40, 160);
      default: size = 64 * random.range(0, 4);
    endcase
    centre_x = random.range(-1000, 17400);
    centre_y = random.range(-1000, 9200);
    foreach (x[k]) begin
      x[k] = centre_x + random.range(-size, size);
      y[k] = centre_y + random.range(-size, size);
    end
    if (random.chance(20)) begin
      x[2] = x[1];
      y[2] = y[1];
    end
    return pack_triangle(x[0], y[0], x[1], y[1], x[2], y[2], random.range(0, class_limit), random_inc());
  endfunction

  function automatic void position_of(int position, output int pos_az, output int pos_r);
    pos_az = position % AZIMUTH_STAMPS;
    pos_r = position / AZIMUTH_STAMPS;
  endfunction

  // TESTS
  `include "ogm_bench_tests.svh"

  task automatic run_test();
    start_up();
    case (test_name)
      "workload": test_workload();
      "hazards": test_hazards();
      "frames": test_frames();
      "edges": test_edges();
      "ring": test_ring();
      "resets": test_resets();
      default: fail({"unknown test ", test_name});
    endcase
    wait_accepted();
    wait_frames();
    check(expected_beats.size() == 0, "frames closed but not swept at the end");
    if (FIFO_MACROS > 0)
      $display("INFO FIFO macro accesses checked over %0d idle intervals: %0d writes, %0d reads", fifo_checks,
               fifo_macro_writes, fifo_macro_reads);
  endtask

endmodule
