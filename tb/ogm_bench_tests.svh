// WORKLOAD

// Cycles per triangle or per stamp between two accepted triangles, times 100
function automatic int interval_figure(int first, int last, bit per_stamp);
  longint span;
  longint count;
  span = accept_cycles[last] - accept_cycles[first];
  count = 0;
  for (int n = first + 1; n <= last; n++)
    count += per_stamp ? accept_stamps[n] : 1;
  if (count == 0)
    return 0;
  return int'((span * 100 + count / 2) / count);
endfunction

// Peak rate of one triangle and one stamp every two cycles. The walker starts each triangle in the slot after the
// last stamp of the one before, so a stream without hazards takes exactly two cycles for each stamp in the boxes.
localparam int PEAK_INTERVAL_X100 = 200;

function automatic void check_peak_rate(string what, int interval);
  check(interval <= PEAK_INTERVAL_X100, $sformatf("%s at %0d cycles per 100, the peak rate allows %0d", what,
                                                  interval, PEAK_INTERVAL_X100));
endfunction

task automatic test_workload();
  int first;
  int pos_az;
  int pos_r;
  int tiles;
  int tile;
  int jitter_x[17][8];
  int jitter_y[17][8];
  int x[4];
  int y[4];
  int inc;
  int width;
  int height;
  int box_stamps;
  int interval;

  tri_valid_percent = 100;
  grid_ready_percent = 100;

  // one-stamp triangles, no position repeated within 256 triangles
  first = accept_cycles.size();
  for (int n = 0; n < 700; n++) begin
    position_of((n * 37) % POSITIONS, pos_az, pos_r);
    send(stamp_triangle(random, LANES, pos_az, pos_r, random.range(0, 15), random.range(-6, 6)));
  end
  wait_accepted();
  for (int n = first; n < first + 700; n++)
    check(accept_stamps[n] == 1, "one-stamp triangle with another stamp count");
  interval = interval_figure(first + 300, first + 699, 0);
  $display("FIGURE triangle_interval_x100 %0d", interval);
  check_peak_rate("one-stamp triangles", interval);
  frame_check();

  // four-stamp triangles on 2 x 2 tiles, no tile repeated within 64 triangles
  first = accept_cycles.size();
  tiles = (AZIMUTH_STAMPS / 2) * 4;
  for (int n = 0; n < 600; n++) begin
    tile = (n * 7) % tiles;
    send(block_triangle(LANES, 2 * (tile % (AZIMUTH_STAMPS / 2)), 2 * (tile / (AZIMUTH_STAMPS / 2)), 2, 2,
                        random.range(0, 15), random.range(-6, 6)));
  end
  wait_accepted();
  for (int n = first; n < first + 600; n++)
    check(accept_stamps[n] == 4, "four-stamp triangle with another stamp count");
  interval = interval_figure(first + 300, first + 599, 1);
  $display("FIGURE stamp_interval_x100 %0d", interval);
  check_peak_rate("four-stamp triangles", interval);
  frame_check();

  // mesh of stamp-sized quads, two triangles a quad sharing their diagonal, three passes
  foreach (jitter_x[i, j]) begin
    jitter_x[i][j] = random.range(-16 * LANES, 16 * LANES);
    jitter_y[i][j] = random.range(-256, 256);
  end
  first = accept_cycles.size();
  for (int pass = 0; pass < 3; pass++) begin
    for (int j = 0; j < 7; j++) begin
      for (int i = 0; i < 16; i++) begin
        for (int corner = 0; corner < 4; corner++) begin
          int column;
          int row;
          column = i + ((corner == 1 || corner == 2) ? 1 : 0);
          row = j + ((corner >= 2) ? 1 : 0);
          x[corner] = 32 * LANES + 64 * LANES * column + jitter_x[column][row];
          y[corner] = 512 + 1024 * row + jitter_y[column][row];
        end
        inc = (pass == 1) ? -5 : 3;
        send(pack_triangle(x[0], y[0], x[1], y[1], x[2], y[2], 1, inc));
        send(pack_triangle(x[0], y[0], x[2], y[2], x[3], y[3], 2, inc));
      end
    end
  end
  wait_accepted();
  $display("FIGURE mesh_stamp_interval_x100 %0d", interval_figure(first + 448, first + 671, 1));
  frame_check();

  // boxes of one to three stamps each way, so a stamp too many at the end of a row or of a box costs time; the
  // walker steps over every stamp of the box, covered or not, and the rate holds once the FIFO has filled
  first = accept_cycles.size();
  box_stamps = 0;
  for (int n = 0; n < 600; n++) begin
    width = 1 + n % 3;
    height = 1 + (n / 3) % 3;
    if (n > 299)
      box_stamps += width * height;
    tile = (n * 11) % (AZIMUTH_STAMPS / 2);
    send(block_triangle(LANES, 4 * (tile % (AZIMUTH_STAMPS / 4)), 4 * (tile / (AZIMUTH_STAMPS / 4)), width, height,
                        random.range(0, 15), random.range(-6, 6)));
  end
  wait_accepted();
  interval = int'(((accept_cycles[first + 599] - accept_cycles[first + 299]) * 100 + box_stamps / 2) / box_stamps);
  $display("INFO boxes of one to nine stamps: %0d cycles per 100 stamps", interval);
  check_peak_rate("triangles of one to nine stamps", interval);
  frame_check();
endtask

// HAZARDS

// Region of cells standing for a symbol of a stamp sequence
typedef struct {
  int azimuth;
  int range;
  int width;
  int cell_az;
  int cell_r;
} region_t;

function automatic logic [127:0] region_triangle(region_t region, bit same_cell, int inc);
  int x[3];
  int y[3];
  if (same_cell)
    return cell_point(region.cell_az, region.cell_r, random.range(0, 15), inc);
  foreach (x[k]) begin
    x[k] = random.range(64 * region.azimuth + 1, 64 * (region.azimuth + region.width) - 1);
    y[k] = random.range(64 * region.range + 1, 64 * (region.range + 16) - 1);
  end
  return pack_triangle(x[0], y[0], x[1], y[1], x[2], y[2], random.range(0, 15), inc);
endfunction

function automatic region_t random_region(int pos_az, int pos_r, int width, int offset);
  region_t region;
  region.azimuth = pos_az * LANES + offset;
  region.range = pos_r * 16;
  region.width = width;
  region.cell_az = region.azimuth + random.range(0, width - 1);
  region.cell_r = region.range + random.range(0, 15);
  return region;
endfunction

// Sequence of one-stamp triangles; letters name stamp positions
task automatic run_pattern(string pattern, bit pair, bit same_cell);
  region_t regions[4];
  int pos_az;
  int pos_r;
  int used[4];
  int group;
  int symbol;

  // distinct positions, or for the stamp pair the two halves of one 8-cell azimuth group (P, Q and R, S)
  for (int k = 0; k < 4; k++) begin
    if (pair) begin
      if (k % 2 == 0) begin
        do begin
          used[k] = random.range(0, 255);
        end while (k == 2 && used[2] == used[0]);
        group = used[k];
      end
      regions[k].azimuth = 8 * (group % 32) + 4 * (k % 2);
      regions[k].range = 16 * (group / 32);
      regions[k].width = 4;
      regions[k].cell_az = regions[k].azimuth + random.range(0, 3);
      regions[k].cell_r = regions[k].range + random.range(0, 15);
    end
    else begin
      do begin
        used[k] = random.range(0, POSITIONS - 1);
      end while ((k > 0 && used[k] == used[0]) || (k > 1 && used[k] == used[1]) || (k > 2 && used[k] == used[2]));
      position_of(used[k], pos_az, pos_r);
      regions[k] = random_region(pos_az, pos_r, LANES, 0);
    end
  end

  foreach (pattern[n]) begin
    symbol = int'(pattern[n]) - int'("P");
    send(region_triangle(regions[symbol], same_cell, random_inc()));
  end
  wait_accepted();
  core_wait(40);
endtask

function automatic string random_pattern(int length, int symbols);
  string pattern;
  pattern = "";
  for (int n = 0; n < length; n++)
    pattern = $sformatf("%s%c", pattern, 8'(int'("P") + random.range(0, symbols - 1)));
  return pattern;
endfunction

// Triangle sequences from the replay models' counterexamples
task automatic run_case_file(string path);
  int file;
  int count;
  int cases;
  int case_lanes;
  int values[8];
  int gap;
  string line;
  string word;
  string name;

  file = $fopen(path, "r");
  if (file == 0) begin
    fail({"cannot read ", path});
    return;
  end
  cases = 0;
  case_lanes = 0;
  while (!$feof(file)) begin
    line = "";
    if ($fgets(line, file) == 0)
      break;
    word = "";
    count = $sscanf(line, "%s", word);
    if (count != 1 || word.len() == 0 || word[0] == "#")
      continue;
    if (word == "case") begin
      count = $sscanf(line, "case %s %d", name, case_lanes);
      check(count == 2, {"bad case line in ", path});
    end
    else if (word == "tri" || word == "gap") begin
      if (case_lanes != 0 && case_lanes != LANES)
        continue;
      gap = 0;
      if (word == "gap") begin
        count = $sscanf(line, "gap %d tri %d %d %d %d %d %d %d %d", gap, values[0], values[1], values[2],
                        values[3], values[4], values[5], values[6], values[7]);
        check(count == 9, {"bad gap line in ", path});
      end
      else begin
        count = $sscanf(line, "tri %d %d %d %d %d %d %d %d", values[0], values[1], values[2], values[3],
                        values[4], values[5], values[6], values[7]);
        check(count == 8, {"bad triangle line in ", path});
      end
      send(pack_triangle(values[0], values[1], values[2], values[3], values[4], values[5], values[6], values[7]),
           gap);
    end
    else if (word == "end") begin
      if (case_lanes == 0 || case_lanes == LANES) begin
        wait_accepted();
        core_wait(40);
        cases++;
        if (cases % 6 == 0)
          frame_check();
      end
    end
    else begin
      fail({"unknown word in ", path, ": ", word});
    end
  end
  $fclose(file);
  $display("INFO %0d cases from %s", cases, path);
  check(cases > 0, {"no case for this LANES value in ", path});
  frame_check();
endtask

// Long A B A B run of one-stamp triangles on two stamp positions at the full source rate. Each repeat that
// matches the stamp two slots back and not the one between is diverted, and the second buffer entry takes its
// slot, so only the first diversion of the busy period costs a slot. N triangles then take N + 1 read slots,
// 2 (N + 1) cycles, and the steady interval is 2.00 cycles. If every diversion cost a slot, each A would be
// diverted and two triangles would take three slots, 3.00 cycles. The bound of 2.10 leaves room for one lost
// slot in every twenty triangles.
localparam int ALTERNATING_LIMIT_X100 = 210;

task automatic alternating_rate();
  int positions[2];
  int pos_az[2];
  int pos_r[2];
  int first;
  int interval;

  positions[0] = random.range(0, POSITIONS - 1);
  do begin
    positions[1] = random.range(0, POSITIONS - 1);
  end while (positions[1] == positions[0]);
  foreach (positions[k])
    position_of(positions[k], pos_az[k], pos_r[k]);

  // measured once the FIFO has filled, over the last 500 triangles
  tri_valid_percent = 100;
  first = accept_cycles.size();
  for (int n = 0; n < 1000; n++)
    send(stamp_triangle(random, LANES, pos_az[n % 2], pos_r[n % 2], random.range(0, 15), random.range(-6, 6)));
  wait_accepted();
  interval = interval_figure(first + 499, first + 999, 0);
  $display("INFO A B A B stamps: %0d cycles per 100 triangles", interval);
  check(interval <= ALTERNATING_LIMIT_X100,
        $sformatf("A B A B stamps at %0d cycles per 100 triangles, limit %0d", interval, ALTERNATING_LIMIT_X100));
  frame_check();
endtask

task automatic test_hazards();
  string patterns[$];
  int first;

  patterns = '{"PP", "PQP", "PQRP", "PPP", "PQPQ", "PQPQPQPQ", "PQRPQR", "PPQQPP", "PQQP", "PQPRPQ", "PQRSPQRS",
               "PPPPPPPP", "PQRQP", "PQRSP", "PQPPQ", "PQRPRQ"};
  grid_ready_percent = 100;

  // fixed patterns, back to back and with random source gaps
  for (int round = 0; round < 2; round++) begin
    tri_valid_percent = (round == 0) ? 100 : 60;
    foreach (patterns[n]) begin
      run_pattern(patterns[n], 1'b0, n % 2 == 0);
      if (n % 8 == 7)
        frame_check();
    end
  end

  // the two stamps of one word address at LANES = 4, one stamp at LANES = 8
  tri_valid_percent = 100;
  foreach (patterns[n])
    run_pattern(patterns[n], 1'b1, n % 2 == 1);
  frame_check();

  // random sequences on few positions
  for (int n = 0; n < 60; n++) begin
    tri_valid_percent = (n % 4 == 3) ? 70 : 100;
    run_pattern(random_pattern(random.range(6, 30), random.range(2, 4)), n % 3 == 2, n % 2 == 0);
    if (n % 20 == 19)
      frame_check();
  end

  // multi-stamp triangles that share stamps: A B A B and a sliding window
  tri_valid_percent = 100;
  for (int n = 0; n < 6; n++) begin
    int pos_az;
    int pos_r;
    pos_az = random.range(0, AZIMUTH_STAMPS - 4);
    pos_r = random.range(0, 6);
    for (int k = 0; k < 6; k++)
      send(block_triangle(LANES, pos_az + ((n % 2 == 1) ? k % 3 : 0), pos_r, 2, 1, random.range(0, 15),
                          random_inc()));
    for (int k = 0; k < 4; k++)
      send(block_triangle(LANES, pos_az, pos_r, 1 + k % 2, 2, random.range(0, 15), random_inc()));
    wait_accepted();
    core_wait(40);
  end
  frame_check();

  // saturation order on one cell from both ends
  for (int n = 0; n < 4; n++) begin
    int azimuth;
    int range;
    azimuth = random.range(0, 255);
    range = random.range(0, 127);
    foreach (patterns[k]) begin
      send(cell_point(azimuth, range, 0, (k % 3 == 0) ? -128 : 127));
      send(cell_point(azimuth, range, 0, random.range(-100, 100)));
    end
    wait_accepted();
  end
  frame_check();

  run_case_file("tests/cases/triangles_hazard.txt");

  // steady rate of mesh traffic
  alternating_rate();
endtask

// FRAMES

task automatic test_frames();
  int low_before;
  logic [7:0] status;

  // random traffic with frames closed in mid-stream
  tri_valid_percent = 70;
  grid_ready_percent = 60;
  for (int f = 0; f < 7; f++) begin
    frame_with_triangle = (f % 2 == 1);
    repeat (random.range(10, 60))
      send(random_triangle());
    core_wait(random.range(20, 200));
    frame_requests++;
    repeat (random.range(0, 40))
      send(random_triangle());
    if (f % 3 == 2)
      wait_frames();
  end
  frame_with_triangle = 1'b0;
  wait_accepted();
  wait_frames();
  check(frame_with_triangle_hits > 0, "no frame pulse met an accepted triangle");

  // long backpressure while the FIFO fills behind a closed frame
  repeat (20)
    send(random_triangle());
  wait_accepted();
  grid_ready_percent = 100;
  grid_stall = 1'b1;
  frame_requests++;
  tri_valid_percent = 100;
  for (int n = 0; n < 200; n++)
    send(cell_point(random.range(0, 255), random.range(0, 127), random.range(0, 15), random_inc()));
  low_before = ready_low_longest;
  core_wait(3000);
  check(ready_low_cycles > 500, "tri_tready not held low by a full FIFO behind a stalled sweep");
  check(beat_index == 0 && frames_done == frames_recorded - 1, "grid beats taken while grid_tready was low");
  grid_stall = 1'b0;
  grid_ready_percent = 60;
  frame_check();

  // overrun: one frame sweeping, one waiting, two pulses ignored
  grid_stall = 1'b1;
  frame_allow_overrun = 1'b1;
  repeat (30)
    send(random_triangle());
  wait_accepted();
  frame_requests = 4;
  while (frame_requests > 0 || frame_driven)
    core_wait(1);
  while (grid_tvalid !== 1'b1)
    core_wait(1);
  ring_wait(SETTLE_RING_CYCLES);
  ring_read(ADDRESS_STATUS, status);
  check(status === 8'h05, $sformatf("STATUS %02h with a stalled sweep, expected 05", status));
  check(overruns == 2, $sformatf("%0d overruns recorded, expected 2", overruns));
  frame_allow_overrun = 1'b0;
  grid_stall = 1'b0;
  wait_frames();
  check_counters("after overruns");

  // empty frames back to back
  grid_ready_percent = 100;
  frame_requests = 2;
  wait_frames();

  // a shift written while a sweep is stalled part way takes effect at the next sweep only
  write_config(1, 16'hFFFF);
  grid_ready_percent = 100;
  send(pack_triangle(-6400, -6400, 19200, -6400, -6400, 12800, 3, 60));
  send(pack_triangle(19200, -6400, 19200, 12800, -6400, 12800, 4, 60));
  wait_accepted();
  frame_requests++;
  while (frame_requests > 0 || frame_driven)
    core_wait(1);
  while (beat_index < BEATS / 4)
    core_wait(1);
  grid_stall = 1'b1;
  ring_write(ADDRESS_DECAY_SHIFT, 8'h02);
  ring_wait(SETTLE_RING_CYCLES);
  check(frames_done < frames_recorded && beat_index < BEATS / 2,
        $sformatf("sweep not stalled part way for a shift change (beat %0d)", beat_index));
  grid_stall = 1'b0;
  wait_frames();
  settle_config();
  frame_check();

  // every decay shift takes effect at the next sweep
  for (int shift = 0; shift < 8; shift++) begin
    write_config((shift * 5) % 8, 16'hFFFF);
    tri_valid_percent = 80;
    grid_ready_percent = 75;
    repeat (random.range(5, 25))
      send(random_triangle());
    frame_check();
  end
  check_counters("at the end");
endtask

// EDGES

task automatic test_edges();
  int azimuth;
  int range;
  int values[6];

  tri_valid_percent = 80;
  grid_ready_percent = 80;

  // across the azimuth edges and past the last range bin
  send(pack_triangle(250 * 64, 40 * 64, 262 * 64, 40 * 64, 250 * 64, 52 * 64, 1, 20));
  send(pack_triangle(-5 * 64, 10 * 64, 3 * 64 + 17, 12 * 64, -64, 20 * 64 + 5, 2, 21));
  send(pack_triangle(-300 * 64, 60 * 64, 300 * 64, 61 * 64, 0, 62 * 64 + 40, 3, 22));
  send(pack_triangle(100 * 64, 120 * 64, 110 * 64, 140 * 64, 90 * 64, 135 * 64, 4, 23));
  send(pack_triangle(30 * 64, -20 * 64, 40 * 64, 5 * 64, 20 * 64 + 63, -1, 5, 24));
  send(pack_triangle(-32768, -32768, 32767, -32768, 0, 32767, 6, 1));
  send(pack_triangle(-32768, 32767, 32767, 32767, 32767, -32768, 7, 2));
  send(pack_triangle(-32768, -32768, -32768, 32767, 32767, 0, 8, 3));
  send(pack_triangle(254 * 64, 126 * 64, 300 * 64, 126 * 64 + 10, 256 * 64, 200 * 64, 9, -30));
  send(pack_triangle(-10, -10, 10, -10, 0, 10, 10, 40));
  send(pack_triangle(16384 - 10, 8192 - 10, 16384 + 10, 8192 - 10, 16384, 8192 + 10, 11, 41));

  // wholly outside on each side
  send(pack_triangle(-5000, 100, -4000, 2000, -64, 3000, 0, 127));
  send(pack_triangle(16384, 100, 20000, 2000, 30000, 3000, 0, 127));
  send(pack_triangle(100, -5000, 2000, -4000, 3000, -1, 0, 127));
  send(pack_triangle(100, 8192, 2000, 9000, 3000, 32767, 0, 127));
  send(pack_triangle(16384, 8192, 16384, 8192, 16384, 8192, 0, 127));
  send(pack_triangle(-1, -1, -1, -1, -1, -1, 0, 127));
  frame_check();

  // points: at a cell centre, on an edge, on a corner, at the grid corners
  send(cell_point(17, 33, 1, 5));
  send(pack_triangle(64 * 40, 64 * 50 + 32, 64 * 40, 64 * 50 + 32, 64 * 40, 64 * 50 + 32, 1, 6));
  send(pack_triangle(64 * 60, 64 * 70, 64 * 60, 64 * 70, 64 * 60, 64 * 70, 1, 7));
  send(pack_triangle(0, 0, 0, 0, 0, 0, 1, 8));
  send(pack_triangle(16384, 8192, 16383, 8191, 16384, 8191, 1, 9));
  send(pack_triangle(16383, 0, 16383, 0, 16383, 0, 1, 10));
  send(pack_triangle(0, 8191, 0, 8191, 0, 8191, 1, 11));

  // segments: on cell boundaries, diagonal, collinear vertices, crossing the edges
  send(pack_triangle(64 * 80, 64 * 20, 64 * 90, 64 * 20, 64 * 85, 64 * 20, 2, 12));
  send(pack_triangle(64 * 100 + 32, 64 * 10, 64 * 100 + 32, 64 * 30, 64 * 100 + 32, 64 * 10, 2, 13));
  send(pack_triangle(64 * 120, 64 * 40, 64 * 140, 64 * 60, 64 * 130, 64 * 50, 2, 14));
  send(pack_triangle(64 * 150 + 7, 64 * 90 + 3, 64 * 170 + 50, 64 * 97 + 61, 64 * 150 + 7, 64 * 90 + 3, 2, 15));
  send(pack_triangle(-2000, 64 * 3, 18000, 64 * 3 + 33, -2000, 64 * 3, 2, 16));
  send(pack_triangle(64 * 7, -3000, 64 * 7 + 1, 9000, 64 * 7 + 1, 9000, 2, 17));
  send(pack_triangle(64 * 200, 64 * 100, 64 * 200, 64 * 100, 64 * 201, 64 * 101, 2, 18));

  // vertices on cell boundaries, both orientations of one triangle
  send(pack_triangle(64 * 30, 64 * 80, 64 * 38, 64 * 80, 64 * 30, 64 * 96, 3, 19));
  send(pack_triangle(64 * 30, 64 * 80, 64 * 30, 64 * 96, 64 * 38, 64 * 80, 3, 19));
  send(pack_triangle(64 * 48, 64 * 64, 64 * 64, 64 * 64, 64 * 64, 64 * 80, 3, -25));
  send(pack_triangle(64 * 200 + 1, 64 * 16 - 1, 64 * 208 - 1, 64 * 16 - 1, 64 * 204, 64 * 32 + 1, 3, 26));
  frame_check();

  // random triangles, many with a vertex far outside the grid
  for (int n = 0; n < 150; n++) begin
    foreach (values[k]) begin
      case (random.range(0, 4))
        0: values[k] = random.range(-32768, 32767);
        1: values[k] = (k % 2 == 0) ? random.range(-200, 200) : random.range(-200, 200);
        2: values[k] = (k % 2 == 0) ? random.range(16184, 16584) : random.range(7992, 8392);
        3: values[k] = 64 * random.range(-4, 260);
        default: values[k] = random.range(-3000, 19000);
      endcase
    end
    if (random.chance(15)) begin
      values[2] = values[0];
      values[3] = values[1];
    end
    send(pack_triangle(values[0], values[1], values[2], values[3], values[4], values[5], random.range(0, 15),
                       random_inc()));
    if (n % 50 == 49)
      frame_check();
  end

  // saturation at both ends, then decay of -128 by one
  write_config(0, 16'hFFFF);
  for (int n = 0; n < 4; n++) begin
    send(pack_triangle(64 * 10, 64 * 10, 64 * 60, 64 * 10, 64 * 10, 64 * 60, 1, 127));
    send(pack_triangle(64 * 150, 64 * 70, 64 * 250, 64 * 70, 64 * 150, 64 * 120, 1, -128));
    send(pack_triangle(64 * 40, 64 * 40, 64 * 170, 64 * 40, 64 * 170, 64 * 100, 1, (n % 2 == 0) ? 100 : -100));
  end
  frame_check();
  write_config(1, 16'hFFFF);
  frame_check();
  write_config(7, 16'hFFFF);
  frame_check();

  // classes switched off cover nothing
  write_config(2, 16'hA5C3);
  for (int n = 0; n < 32; n++) begin
    azimuth = random.range(0, 250);
    range = random.range(0, 120);
    send(pack_triangle(64 * azimuth, 64 * range, 64 * (azimuth + 5), 64 * range + 100, 64 * azimuth + 40,
                       64 * (range + 6), n % 16, 50));
  end
  frame_check();
  write_config(3, 16'hFFFF);
endtask

// RING

task automatic test_ring();
  logic [7:0] data;
  logic [23:0] response;
  bit dropped;
  int id;
  int ids[$];
  logic [7:0] addresses[$];
  int low_start;
  int second_sent;
  int shift;
  logic [15:0] mask;

  ring_gap_percent = 30;

  // reset values and fixed registers
  read_expect(ADDRESS_ID, BLOCK_ID, "ID");
  read_expect(ADDRESS_CONTROL, 8'h00, "CONTROL");
  read_expect(ADDRESS_DECAY_SHIFT, 8'h03, "DECAY_SHIFT");
  read_expect(ADDRESS_CLASS_MASK_LO, 8'hFF, "CLASS_MASK_LO");
  read_expect(ADDRESS_CLASS_MASK_HI, 8'hFF, "CLASS_MASK_HI");
  check_counters("after reset");

  // unlisted addresses read 0 and ignore writes, read-only registers ignore writes
  addresses = '{8'h0A, 8'h0B, 8'h0F, 8'h10, 8'h1F, 8'h20, 8'h40, 8'h42, 8'h7F, 8'h80, 8'h81, 8'h82, 8'hC5, 8'hFE,
                8'hFF};
  repeat (10)
    addresses.push_back(8'(random.range(10, 255)));
  foreach (addresses[n]) begin
    ring_post(8'h80, addresses[n], 8'(random.next()), id);
    ring_post(8'h00, addresses[n], 8'(random.next()), id);
    ids.push_back(id);
  end
  ring_post(8'h80, ADDRESS_ID, 8'h00, id);
  ring_post(8'h80, ADDRESS_STATUS, 8'hFF, id);
  ring_post(8'h80, ADDRESS_TRIANGLE_COUNT_LO, 8'hFF, id);
  ring_post(8'h80, ADDRESS_FRAME_COUNT, 8'hFF, id);
  ring_post(8'h80, ADDRESS_CONTROL, 8'h00, id);
  ring_post(8'h80, ADDRESS_CONTROL, 8'hFE, id);
  ids.push_back(id);
  foreach (ids[n]) begin
    ring_collect(ids[n], response, dropped);
    check(!dropped, "ring packet dropped");
  end
  read_expect(ADDRESS_ID, BLOCK_ID, "ID after a write");
  check_counters("after writes to read-only registers");
  check(ready_low_cycles == 0 && clear_commands == 0, "CONTROL write without bit 0 started a clear");

  // register values, upper bits of DECAY_SHIFT dropped
  for (int n = 0; n < 12; n++) begin
    ring_write(ADDRESS_DECAY_SHIFT, 8'(random.next()));
    ring_write(ADDRESS_CLASS_MASK_LO, 8'(random.next()));
    ring_write(ADDRESS_CLASS_MASK_HI, 8'(random.next()));
    read_expect(ADDRESS_DECAY_SHIFT, {5'd0, ring.decay_shift}, "DECAY_SHIFT");
    read_expect(ADDRESS_CLASS_MASK_LO, ring.class_mask[7:0], "CLASS_MASK_LO");
    read_expect(ADDRESS_CLASS_MASK_HI, ring.class_mask[15:8], "CLASS_MASK_HI");
  end

  // hop counts and responses pass through unchanged but for the count; the byte checker holds them
  ring_gap_percent = 50;
  ids.delete();
  for (int hop = 1; hop < 64; hop++) begin
    ring_post(8'(hop), 8'(random.range(0, 12)), 8'(random.next()), id);
    ring_post(8'h80 | 8'(hop), 8'(random.range(2, 4)), 8'(random.next()), id);
    ring_post(8'h40 | 8'(random.range(0, 63)), 8'(random.range(0, 12)), 8'(random.next()), id);
    ring_post(8'hC0 | 8'(random.range(0, 63)), 8'(random.range(1, 4)), 8'(random.next()), id);
  end
  ring_post(8'h00, ADDRESS_DECAY_SHIFT, 8'h00, id);
  ids.push_back(id);
  foreach (ids[n]) begin
    ring_collect(ids[n], response, dropped);
    check(!dropped, "ring packet dropped");
  end
  ring_gap_percent = 0;

  // copies racing writes: bursts of writes, the last value must reach the core
  for (int burst = 0; burst < 4; burst++) begin
    ids.delete();
    for (int n = 0; n < 6; n++) begin
      ring_post(8'h80, ADDRESS_DECAY_SHIFT, 8'(random.next()), id);
      ring_post(8'h80, (n % 2 == 0) ? ADDRESS_CLASS_MASK_LO : ADDRESS_CLASS_MASK_HI, 8'(random.next()), id);
    end
    ring_post(8'h80, ADDRESS_CLASS_MASK_LO, 8'(random.next()) | 8'h0F, id);
    ring_post(8'h80, ADDRESS_CLASS_MASK_HI, 8'(random.next()), id);
    ids.push_back(id);
    ring_collect(ids[0], response, dropped);
    settle_config();
    for (int n = 0; n < 48; n++)
      send(pack_triangle(64 * (n % 16) * 16, 64 * (n / 16) * 40, 64 * ((n % 16) * 16 + 3), 64 * (n / 16) * 40,
                         64 * ((n % 16) * 16 + 1), 64 * ((n / 16) * 40 + 5), n % 16, random_inc()));
    frame_check();
  end

  // every decay shift with random class masks
  for (shift = 0; shift < 8; shift++) begin
    mask = 16'(random.next());
    write_config(shift, mask);
    tri_valid_percent = 70;
    grid_ready_percent = 70;
    for (int n = 0; n < 24; n++)
      send(random_triangle());
    frame_check();
  end
  write_config(3, 16'hFFFF);

  // counters past 256 triangles
  tri_valid_percent = 100;
  for (int n = 0; n < 300; n++)
    send(cell_point(random.range(0, 255), random.range(0, 127), random.range(0, 15), random.range(-3, 3)));
  frame_check();
  check_counters("after 300 triangles");

  // counters past 2,048 triangles, so the upper bits of TRIANGLE_COUNT are set
  repeat (2200 + random.range(0, 400) - accepted_total)
    send(cell_point(random.range(0, 255), random.range(0, 127), random.range(0, 15), random.range(-3, 3)));
  frame_check();
  check(accepted_total >= 2048, $sformatf("only %0d triangles sent before the count check", accepted_total));
  check_counters("past 2,048 triangles");

  // clear in a quiet core
  repeat (20)
    send(random_triangle());
  wait_accepted();
  core_wait(400);
  clear_and_check(0);
  frame_check();

  // clear against a stream of triangles
  tri_valid_percent = 25;
  for (int n = 0; n < 160; n++)
    send(cell_point(random.range(0, 255), random.range(0, 127), random.range(0, 15), random_inc()));
  core_wait(100);
  clear_and_check(0);
  frame_check();

  // clear against a waiting sweep: the sweep ends first, a pulse in the zero pass gives a zero frame
  tri_valid_percent = 100;
  repeat (30)
    send(random_triangle());
  wait_accepted();
  grid_stall = 1'b1;
  frame_requests++;
  while (frame_requests > 0 || frame_driven)
    core_wait(1);
  ring_write(ADDRESS_CONTROL, 8'h01);
  while (grid_tvalid !== 1'b1)
    core_wait(1);
  ring_wait(SETTLE_RING_CYCLES);
  ring_read(ADDRESS_STATUS, data);
  check(data === 8'h07, $sformatf("STATUS %02h with a clear waiting behind a stalled sweep, expected 07", data));
  check(tri_tready === 1'b0, "tri_tready high with a clear command waiting");
  grid_stall = 1'b0;
  wait_frames();
  core_wait(40);
  check(tri_tready === 1'b0, "tri_tready high 40 cycles after the sweep, inside the zero pass");
  model.clear_grid();
  frame_requests++;
  wait_ready();
  wait_frames();
  repeat (10)
    send(random_triangle());
  frame_check();

  // a second clear command during a zero pass gives a second pass
  repeat (10)
    send(random_triangle());
  wait_accepted();
  core_wait(300);
  ring_write(ADDRESS_CONTROL, 8'h01);
  while (ready_low_cycles < 30)
    core_wait(1);
  low_start = int'(ready_low_start);
  ring_write(ADDRESS_CONTROL, 8'h01);
  second_sent = int'(core_cycle) - low_start;
  check(tri_tready === 1'b0, "zero pass ended before the second clear command was sent");
  model.clear_grid();
  wait_ready();
  check(int'(core_cycle) - low_start >= 2 * ZERO_PASS_CYCLES,
        $sformatf("two clear commands gave tri_tready low for %0d cycles only", int'(core_cycle) - low_start));
  frame_check();
  check(clear_commands == 5, $sformatf("%0d clear commands seen by the ring, expected 5", clear_commands));
  check_counters("at the end");
endtask

// Clear command; triangles accepted before tri_tready falls are applied and then cleared
task automatic clear_and_check(int unused);
  int cycles;
  ring_write(ADDRESS_CONTROL, 8'h01);
  cycles = 0;
  while (ready_low_cycles < 200) begin
    core_wait(1);
    cycles++;
    if (cycles > 5000) begin
      fail("tri_tready did not fall after a clear command");
      return;
    end
  end
  model.clear_grid();
  wait_ready();
  core_wait(1);
  check(ready_low_last >= ZERO_PASS_CYCLES, $sformatf("tri_tready low for %0d cycles only in a clear",
                                                      ready_low_last));
endtask

// RESETS

// Random traffic on both ports for a while
task automatic traffic(int cycles, bit frames, bit ring_reads);
  int id;
  for (int n = 0; n < cycles; n += 20) begin
    if (tri_pending.size() < 8)
      repeat (4)
        send(random_triangle());
    if (frames && random.chance(8) && frame_requests == 0)
      frame_requests++;
    if (ring_reads && ring_queue.size() < 2)
      ring_post(8'h00, 8'(random.range(0, 9)), 8'h00, id);
    core_wait(20);
  end
endtask

// Config write, then a reset at a swept offset from the data byte, then a check of both domains
task automatic copy_sweep(int iterations, bit core_side, bit ring_side);
  real offset_ns;
  int shift;
  logic [15:0] mask;
  int off_class;
  int id;
  int spot;

  for (int k = 0; k < iterations; k++) begin
    shift = (ring.decay_shift + 1 + k % 6) % 8;
    off_class = random.range(0, 15);
    mask = 16'hFFFF & ~(16'h1 << off_class);
    ring_post(8'h80, ADDRESS_CLASS_MASK_LO, mask[7:0], id);
    ring_post(8'h80, ADDRESS_CLASS_MASK_HI, mask[15:8], id);
    ring_post(8'h80, ADDRESS_DECAY_SHIFT, 8'(shift), id);
    while (!(ring_queue.size() == 0 && config_write_time == ring_edge_time))
      @(ring_tick);

    // offsets spread over the copies of the three writes, from the edge that took the last data byte
    offset_ns = (real'(k) + 0.001 * real'(random.range(0, 999))) * 160.0 / real'(iterations);
    #(offset_ns);
    if (core_side && ring_side)
      fork
        core_reset_now(4);
        ring_reset_now(4);
      join
    else if (core_side)
      core_reset_now(4);
    else
      ring_reset_now(4);
    wait (core_in_reset == 1'b0 && ring_in_reset == 1'b0);
    wait_ready();
    if (ring_side)
      settle_config();
    else begin
      model.decay_shift = ring.decay_shift;
      model.class_mask = ring.class_mask;
    end
    read_expect(ADDRESS_DECAY_SHIFT, {5'd0, ring.decay_shift}, "DECAY_SHIFT after the reset");

    // one cell for each class, so a lost mask shows
    for (int c = 0; c < 16; c++) begin
      spot = 16 * k + c;
      send(cell_point(spot % 256, 100 + (spot / 256) % 28, c, (c % 2 == 0) ? 90 : -100));
    end
    if (core_side || k == iterations - 1) begin
      frame_check();
    end
    else begin
      wait_accepted();
      core_wait(100);
    end
  end
endtask

task automatic test_resets();
  int id;
  int ids[$];
  int accepted_before;
  logic [23:0] response;
  bit dropped;

  ring_probe = 1'b1;
  write_config(5, 16'hF7DE);

  note("core reset alone in mid-traffic, ring traffic kept running");
  for (int n = 0; n < 3; n++) begin
    tri_valid_percent = 60;
    grid_ready_percent = 70;
    traffic(random.range(600, 1500), 1'b1, 1'b1);
    core_reset((n == 0) ? 4 : random.range(5, 30));
    traffic(300, 1'b0, 1'b1);
    wait (!core_in_reset);
    model.decay_shift = ring.decay_shift;
    model.class_mask = ring.class_mask;
    traffic(400, 1'b1, 1'b1);
    wait_accepted();
    frame_check();
    check_counters("after a core reset");
  end

  note("ring reset alone with an unchanged configuration, frames and triangles running");
  write_config(3, 16'hFFFF);
  for (int n = 0; n < 2; n++) begin
    tri_valid_percent = 70;
    ring_gap_percent = 20;
    traffic(random.range(300, 900), 1'b1, 1'b1);

    // one-stamp triangles behind an idle pipeline keep the FIFO from filling, so the reset must not stop them
    frame_check();
    for (int k = 0; k < 64; k++)
      send(cell_point(random.range(0, 255), random.range(0, 127), random.range(0, 15), random_inc()));
    core_wait(10);
    accepted_before = accepted_all;
    ring_reset((n == 0) ? 4 : random.range(5, 12));
    check(accepted_all > accepted_before + 10, "core stopped taking triangles during a ring reset");
    ring_post(8'h00, ADDRESS_ID, 8'h00, id);
    ring_collect(id, response, dropped);
    check(!dropped && response[7:0] === BLOCK_ID, "first ring read after the ring reset failed");
    traffic(600, 1'b1, 1'b1);
    wait_accepted();
    wait_frames();
    check_counters("after a ring reset");
  end
  ring_gap_percent = 0;

  // The triangles in flight use classes that both masks enable
  note("ring reset alone returns the core to the reset configuration");
  write_config(6, 16'h7FFF);
  class_limit = 14;
  repeat (30)
    send(random_triangle());
  traffic(200, 1'b0, 1'b1);
  ring_reset(4);
  wait (!ring_in_reset);
  traffic(200, 1'b0, 1'b1);
  wait_accepted();
  settle_config();
  read_expect(ADDRESS_DECAY_SHIFT, 8'h03, "DECAY_SHIFT after a ring reset");
  read_expect(ADDRESS_CLASS_MASK_HI, 8'hFF, "CLASS_MASK_HI after a ring reset");
  class_limit = 15;
  for (int c = 0; c < 16; c++)
    send(cell_point(200 + c, 7, c, 60));
  frame_check();

  note("both resets together in mid-traffic, at the minimum length");
  write_config(4, 16'hFFFF);
  traffic(800, 1'b1, 1'b1);
  fork
    core_reset(4);
    ring_reset(4);
  join
  wait (!core_in_reset && !ring_in_reset);
  wait_ready();
  settle_config();
  traffic(300, 1'b1, 1'b1);
  wait_accepted();
  frame_check();
  check_counters("after both resets");

  // The core counts have been zero for 2 us, far longer than the crossing lags, so no copy may show older ones.
  note("both resets held for 2 us, counters read as the ring leaves its reset");
  if (8'(accepted_total) == 0)
    send(random_triangle());
  frame_check();
  check_counters("before the long resets");
  fork
    core_reset(2000);
    ring_reset(200);
  join
  ids.delete();
  for (int n = 0; n < 16; n++) begin
    ring_post(8'h00, ADDRESS_TRIANGLE_COUNT_LO, 8'h00, id);
    ids.push_back(id);
  end
  foreach (ids[n]) begin
    ring_collect(ids[n], response, dropped);
    check(!dropped && response[7:0] === 8'h00,
          $sformatf("TRIANGLE_COUNT_LO read %0d after the long resets is %02h, expected 00", n, response[7:0]));
  end
  wait_ready();
  settle_config();
  traffic(300, 1'b1, 1'b1);
  wait_accepted();
  frame_check();
  check_counters("after the long resets");

  note("reset asserted between edges while every port transfers");
  for (int n = 0; n < 4; n++) begin
    tri_valid_percent = 100;
    grid_ready_percent = 100;
    repeat (40)
      send(random_triangle());
    frame_requests++;
    for (int wait_cycles = 0; !(grid_tvalid === 1'b1 && tri_tvalid && tri_tready === 1'b1); wait_cycles++) begin
      if (tri_pending.size() < 4)
        send(cell_point(random.range(0, 255), random.range(0, 127), random.range(0, 15), random_inc()));
      check(wait_cycles < 20000, "no cycle found with a triangle and a grid beat both transferring");
      if (wait_cycles >= 20000)
        break;
      core_wait(1);
    end
    if (n % 2 == 0)
      ring_post(8'h00, ADDRESS_ID, 8'h00, id);
    #(core_period_ns * (0.1 + 0.2 * real'(n)));
    core_reset_now(4 + n);
    wait (!core_in_reset);
    wait_accepted();
    model.decay_shift = ring.decay_shift;
    model.class_mask = ring.class_mask;
    frame_check();
  end
  $display("INFO %0d transfers completed between a reset's port edge and its effect", handshakes_in_window);

  note("ring access and triangle in the first cycle after each reset ends");
  tri_valid_percent = 100;
  repeat (4)
    send(random_triangle());
  fork
    core_reset(4);
    begin
      while (!core_in_reset)
        core_wait(1);
      while (core_in_reset)
        core_wait(1);
      ring_post(8'h00, ADDRESS_DECAY_SHIFT, 8'h00, id);
    end
  join
  ring_collect(id, response, dropped);
  check(!dropped && response[7:0] === {5'd0, ring.decay_shift}, "ring read at the end of a core reset failed");
  ring_reset(4);
  frame_check();

  note("resets swept over the cycles of a configuration copy");
  copy_sweep(16, 1'b1, 1'b0);
  copy_sweep(16, 1'b0, 1'b1);
  copy_sweep(4, 1'b1, 1'b1);
  check_counters("at the end");
endtask
