package ogm_tb_pkg;

  import ogm_ref_model::*;

  // FIFO MACRO ACTIVITY
  int fifo_macro_monitors;                    // one for each bound macro
  longint fifo_macro_writes;
  longint fifo_macro_reads;
  longint fifo_macro_unknown;                 // enable, or write with enable, neither 0 nor 1

  // Seeded generator, so every simulator draws the same sequence
  class random_source;
    longint unsigned state;

    function new(int seed);
      state = 64'h9E3779B97F4A7C15 ^ longint'(unsigned'(seed));
      repeat (4)
        void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return int'(state >> 16);
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % int'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // TRIANGLE SHAPES

  // Point at a cell centre, one cell covered
  function automatic logic [127:0] cell_point(int azimuth, int range, int class_id, int inc);
    int x;
    int y;
    x = 64 * azimuth + 32;
    y = 64 * range + 32;
    return pack_triangle(x, y, x, y, x, y, class_id, inc);
  endfunction

  // Random triangle whose box stays inside one stamp
  function automatic logic [127:0] stamp_triangle(random_source random, int lanes, int pos_az, int pos_r,
                                                  int class_id, int inc);
    int x[3];
    int y[3];
    int x_lo;
    int y_lo;
    x_lo = 64 * lanes * pos_az;
    y_lo = 64 * 16 * pos_r;
    foreach (x[k]) begin
      x[k] = random.range(x_lo + 1, x_lo + 64 * lanes - 1);
      y[k] = random.range(y_lo + 1, y_lo + 64 * 16 - 1);
    end
    return pack_triangle(x[0], y[0], x[1], y[1], x[2], y[2], class_id, inc);
  endfunction

  // Triangle over a block of stamps, base along the low range edge and apex at the middle of the high edge
  function automatic logic [127:0] block_triangle(int lanes, int pos_az, int pos_r, int width, int height,
                                                  int class_id, int inc);
    int x_lo;
    int x_hi;
    int y_lo;
    int y_hi;
    x_lo = 64 * lanes * pos_az + 32;
    x_hi = 64 * lanes * (pos_az + width) - 32;
    y_lo = 64 * 16 * pos_r + 32;
    y_hi = 64 * 16 * (pos_r + height) - 32;
    return pack_triangle(x_lo, y_lo, x_hi, y_lo, (x_lo + x_hi) / 2, y_hi, class_id, inc);
  endfunction

endpackage
