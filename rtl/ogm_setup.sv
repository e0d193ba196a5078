// Triangle setup: clipped bounding box, widened edge values and orientation, and the two-entry triangle queue.
module ogm_setup #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [107:0] in_data,
  input  logic [15:0]  class_mask,

  output logic         tri_valid,
  input  logic         tri_ready,
  output logic [83:0]  tri_edge_value,     // widened edge value / 64 at the first stamp origin, 28 bits an edge
  output logic [50:0]  tri_edge_a,         // oriented A of each edge, 17 bits
  output logic [50:0]  tri_edge_b,         // oriented B of each edge, 17 bits
  output logic [7:0]   tri_azimuth_low,
  output logic [7:0]   tri_azimuth_high,
  output logic [6:0]   tri_range_low,
  output logic [6:0]   tri_range_high,
  output logic [7:0]   tri_increment,

  output logic         busy
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int ENTRY_WIDTH = 84 + 51 + 51 + 8 + 8 + 7 + 7 + 8;

  logic advance;
  logic stall;

  // INPUT REGISTER

  logic              valid_0;
  logic [2:0][15:0]  x_0;
  logic [2:0][15:0]  y_0;
  logic              class_on_0;
  logic [7:0]        increment_0;

  assign in_ready = advance & ~valid_0;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_0 <= 1'b0;
    end else if (advance) begin
      valid_0 <= in_valid & in_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready) begin
      for (int k = 0; k < 3; k++) begin
        x_0[k] <= in_data[32*k +: 16];
        y_0[k] <= in_data[32*k+16 +: 16];
      end
      class_on_0 <= class_mask[in_data[99:96]];
      increment_0 <= in_data[107:100];
    end
  end

  // BOUNDING BOX

  // The cell index floor((v - 1) / 64) is monotonic in v, so each vertex is converted on its own and the
  // comparison of the raw coordinates selects among the converted values.
  logic [2:0][10:0] azimuth_floor_low;
  logic [2:0][9:0]  azimuth_floor_high;
  logic [2:0][10:0] range_floor_low;
  logic [2:0][9:0]  range_floor_high;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      azimuth_floor_low[k] = {x_0[k][15], x_0[k][15:6]} - 11'(x_0[k][5:0] == 6'd0);
      azimuth_floor_high[k] = x_0[k][15:6];
      range_floor_low[k] = {y_0[k][15], y_0[k][15:6]} - 11'(y_0[k][5:0] == 6'd0);
      range_floor_high[k] = y_0[k][15:6];
    end
  end

  logic x_less_01;
  logic x_less_02;
  logic x_less_12;
  logic y_less_01;
  logic y_less_02;
  logic y_less_12;

  assign x_less_01 = $signed(x_0[0]) < $signed(x_0[1]);
  assign x_less_02 = $signed(x_0[0]) < $signed(x_0[2]);
  assign x_less_12 = $signed(x_0[1]) < $signed(x_0[2]);
  assign y_less_01 = $signed(y_0[0]) < $signed(y_0[1]);
  assign y_less_02 = $signed(y_0[0]) < $signed(y_0[2]);
  assign y_less_12 = $signed(y_0[1]) < $signed(y_0[2]);

  logic signed [10:0] azimuth_low_raw;
  logic signed [9:0]  azimuth_high_raw;
  logic signed [10:0] range_low_raw;
  logic signed [9:0]  range_high_raw;

  always_comb begin
    if (x_less_01) begin
      azimuth_low_raw = x_less_02 ? azimuth_floor_low[0] : azimuth_floor_low[2];
      azimuth_high_raw = x_less_12 ? azimuth_floor_high[2] : azimuth_floor_high[1];
    end else begin
      azimuth_low_raw = x_less_12 ? azimuth_floor_low[1] : azimuth_floor_low[2];
      azimuth_high_raw = x_less_02 ? azimuth_floor_high[2] : azimuth_floor_high[0];
    end
    if (y_less_01) begin
      range_low_raw = y_less_02 ? range_floor_low[0] : range_floor_low[2];
      range_high_raw = y_less_12 ? range_floor_high[2] : range_floor_high[1];
    end else begin
      range_low_raw = y_less_12 ? range_floor_low[1] : range_floor_low[2];
      range_high_raw = y_less_02 ? range_floor_high[2] : range_floor_high[0];
    end
  end

  // Clip to the grid
  logic       box_empty;
  logic [7:0] azimuth_low_clip;
  logic [7:0] azimuth_high_clip;
  logic [6:0] range_low_clip;
  logic [6:0] range_high_clip;

  assign box_empty = azimuth_high_raw[9]
                   | (~azimuth_low_raw[10] & (|azimuth_low_raw[9:8]))
                   | range_high_raw[9]
                   | (~range_low_raw[10] & (|range_low_raw[9:7]));
  assign azimuth_low_clip = azimuth_low_raw[10] ? 8'd0 : azimuth_low_raw[7:0];
  assign azimuth_high_clip = azimuth_high_raw[8] ? 8'd255 : azimuth_high_raw[7:0];
  assign range_low_clip = range_low_raw[10] ? 7'd0 : range_low_raw[6:0];
  assign range_high_clip = (|range_high_raw[8:7]) ? 7'd127 : range_high_raw[6:0];

  // STAGE 1

  logic             valid_1;
  logic [2:0][15:0] x_1;
  logic [2:0][15:0] y_1;
  logic [7:0]       azimuth_low_1;
  logic [7:0]       azimuth_high_1;
  logic [6:0]       range_low_1;
  logic [6:0]       range_high_1;
  logic [7:0]       increment_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else if (advance) begin
      valid_1 <= valid_0 & class_on_0 & ~box_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      x_1 <= x_0;
      y_1 <= y_0;
      azimuth_low_1 <= azimuth_low_clip;
      azimuth_high_1 <= azimuth_high_clip;
      range_low_1 <= range_low_clip;
      range_high_1 <= range_high_clip;
      increment_1 <= increment_0;
    end
  end

  // EDGE COEFFICIENTS AND OFFSETS TO THE FIRST STAMP ORIGIN

  // Centre of the origin cell of the first stamp, in units of 1/64 bin
  logic [13:0] azimuth_reference;
  logic [12:0] range_reference;

  assign azimuth_reference = {azimuth_low_1[7:LANE_BITS], LANE_BITS'(0), 6'd32};
  assign range_reference = {range_low_1[6:4], 4'd0, 6'd32};

  logic [2:0][16:0] edge_a;
  logic [2:0][16:0] edge_b;
  logic [2:0][16:0] offset_x;
  logic [2:0][16:0] offset_y;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      edge_a[k] = {y_1[k][15], y_1[k]} - {y_1[(k+1)%3][15], y_1[(k+1)%3]};
      edge_b[k] = {x_1[(k+1)%3][15], x_1[(k+1)%3]} - {x_1[k][15], x_1[k]};
      offset_x[k] = {3'b000, azimuth_reference} - {x_1[k][15], x_1[k]};
      offset_y[k] = {4'b0000, range_reference} - {y_1[k][15], y_1[k]};
    end
  end

  // STAGE 2 (holds each triangle two cycles, for the two halves of the products)

  logic             valid_2;
  logic             phase_2;
  logic [2:0][16:0] factor_2;             // product operands of the current phase
  logic [2:0][16:0] multiplier_2;
  logic [2:0][16:0] spare_2;              // the other coefficient, B in phase 0 and A in phase 1
  logic [2:0][16:0] offset_y_2;
  logic [7:0]       azimuth_low_2;
  logic [7:0]       azimuth_high_2;
  logic [6:0]       range_low_2;
  logic [6:0]       range_high_2;
  logic [7:0]       increment_2;
  logic             hold_2;

  assign hold_2 = valid_2 & ~phase_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
      phase_2 <= 1'b0;
    end else if (advance) begin
      if (hold_2) begin
        phase_2 <= 1'b1;
      end else begin
        valid_2 <= valid_1;
        phase_2 <= 1'b0;
      end
    end
  end

  // The coefficients swap places between the phases, so no select sits in front of the multipliers.
  always_ff @(posedge clk) begin
    if (advance & hold_2) begin
      factor_2 <= spare_2;
      spare_2 <= factor_2;
      multiplier_2 <= offset_y_2;
    end else if (advance) begin
      factor_2 <= edge_a;
      spare_2 <= edge_b;
      multiplier_2 <= offset_x;
      offset_y_2 <= offset_y;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & ~hold_2) begin
      azimuth_low_2 <= azimuth_low_1;
      azimuth_high_2 <= azimuth_high_1;
      range_low_2 <= range_low_1;
      range_high_2 <= range_high_1;
      increment_2 <= increment_1;
    end
  end

  // PARTIAL PRODUCTS

  // One multiplier an edge forms A * dX in phase 0 and B * dY in phase 1. Its AND array is reduced to a
  // sum and a carry row in this stage, and the rows are added in the next.
  function automatic logic [1:0][33:0] add_three(input logic [33:0] first, input logic [33:0] second,
                                                 input logic [33:0] third);
    logic [32:0] majority;
    majority = (first[32:0] & second[32:0]) | (first[32:0] & third[32:0]) | (second[32:0] & third[32:0]);
    add_three[0] = first ^ second ^ third;
    add_three[1] = {majority, 1'b0};
  endfunction

  function automatic logic [1:0][33:0] product_rows(input logic [16:0] factor, input logic [16:0] multiplier);
    logic [33:0]       factor_wide;
    logic [17:0][33:0] level_0;
    logic [11:0][33:0] level_1;
    logic [7:0][33:0]  level_2;
    logic [5:0][33:0]  level_3;
    logic [3:0][33:0]  level_4;
    logic [2:0][33:0]  level_5;

    factor_wide = 34'($signed(factor));
    for (int m = 0; m < 16; m++) begin
      level_0[m] = multiplier[m] ? (factor_wide << m) : 34'd0;
    end

    // The sign bit of the multiplier weighs -2^16, added as the complement plus one.
    level_0[16] = multiplier[16] ? (~factor_wide << 16) : 34'd0;
    level_0[17] = multiplier[16] ? (34'd1 << 16) : 34'd0;

    for (int t = 0; t < 6; t++) begin
      {level_1[2*t+1], level_1[2*t]} = add_three(level_0[3*t], level_0[3*t+1], level_0[3*t+2]);
    end
    for (int t = 0; t < 4; t++) begin
      {level_2[2*t+1], level_2[2*t]} = add_three(level_1[3*t], level_1[3*t+1], level_1[3*t+2]);
    end
    for (int t = 0; t < 2; t++) begin
      {level_3[2*t+1], level_3[2*t]} = add_three(level_2[3*t], level_2[3*t+1], level_2[3*t+2]);
    end
    level_3[4] = level_2[6];
    level_3[5] = level_2[7];
    for (int t = 0; t < 2; t++) begin
      {level_4[2*t+1], level_4[2*t]} = add_three(level_3[3*t], level_3[3*t+1], level_3[3*t+2]);
    end
    {level_5[1], level_5[0]} = add_three(level_4[0], level_4[1], level_4[2]);
    level_5[2] = level_4[3];
    product_rows = add_three(level_5[0], level_5[1], level_5[2]);
  endfunction

  logic [2:0][1:0][33:0] partial;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int k = 0; k < 3; k++) begin
        partial[k] <= product_rows(factor_2[k], multiplier_2[k]);
      end
    end
  end

  // PRODUCT SUMS

  // The sum register holds A * dX while the triangle is in stage 3, and the edge value
  // A * dX + B * dY while it is in stage 4. Phase 0 rows arrive with stage 3 empty.
  logic             valid_3;
  logic             valid_4;
  logic [2:0][33:0] product_sum;
  logic [2:0][33:0] product_total;
  logic [2:0][16:0] edge_a_3;
  logic [2:0][16:0] edge_b_3;
  logic [7:0]       azimuth_low_3;
  logic [7:0]       azimuth_high_3;
  logic [6:0]       range_low_3;
  logic [6:0]       range_high_3;
  logic [7:0]       increment_3;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      product_sum[k] = (valid_3 ? product_total[k] : 34'd0) + partial[k][0] + partial[k][1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else if (advance) begin
      valid_3 <= valid_2 & phase_2;
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      product_total <= product_sum;
      edge_a_3 <= spare_2;
      edge_b_3 <= factor_2;
      azimuth_low_3 <= azimuth_low_2;
      azimuth_high_3 <= azimuth_high_2;
      range_low_3 <= range_low_2;
      range_high_3 <= range_high_2;
      increment_3 <= increment_2;
    end
  end

  // STAGE 4

  logic [2:0][16:0] edge_a_4;
  logic [2:0][16:0] edge_b_4;
  logic [7:0]       azimuth_low_4;
  logic [7:0]       azimuth_high_4;
  logic [6:0]       range_low_4;
  logic [6:0]       range_high_4;
  logic [7:0]       increment_4;

  always_ff @(posedge clk) begin
    if (advance) begin
      edge_a_4 <= edge_a_3;
      edge_b_4 <= edge_b_3;
      azimuth_low_4 <= azimuth_low_3;
      azimuth_high_4 <= azimuth_high_3;
      range_low_4 <= range_low_3;
      range_high_4 <= range_high_3;
      increment_4 <= increment_3;
    end
  end

  // ORIENTATION AND WIDENING

  // The three edge functions add up to twice the signed area at any point.
  logic             area_negative;
  logic [2:0][16:0] magnitude_a;
  logic [2:0][16:0] magnitude_b;
  logic [2:0][17:0] widening;

  assign area_negative = 1'((product_total[0] + product_total[1] + product_total[2]) >> 33);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      magnitude_a[k] = edge_a_4[k][16] ? -edge_a_4[k] : edge_a_4[k];
      magnitude_b[k] = edge_b_4[k][16] ? -edge_b_4[k] : edge_b_4[k];
      widening[k] = {1'b0, magnitude_a[k]} + {1'b0, magnitude_b[k]};
    end
  end

  logic             valid_5;
  logic             negative_5;
  logic [2:0][33:0] edge_value_5;
  logic [2:0][17:0] widening_5;
  logic [2:0][16:0] edge_a_5;
  logic [2:0][16:0] edge_b_5;
  logic [7:0]       azimuth_low_5;
  logic [7:0]       azimuth_high_5;
  logic [6:0]       range_low_5;
  logic [6:0]       range_high_5;
  logic [7:0]       increment_5;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_5 <= 1'b0;
    end else if (advance) begin
      valid_5 <= valid_4;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      negative_5 <= area_negative;
      edge_value_5 <= product_total;
      widening_5 <= widening;
      edge_a_5 <= edge_a_4;
      edge_b_5 <= edge_b_4;
      azimuth_low_5 <= azimuth_low_4;
      azimuth_high_5 <= azimuth_high_4;
      range_low_5 <= range_low_4;
      range_high_5 <= range_high_4;
      increment_5 <= increment_4;
    end
  end

  // Only the value / 64 is kept, because every cell and stamp step adds a multiple of 64.
  logic [2:0][33:0] widened;
  logic [2:0][16:0] oriented_a;
  logic [2:0][16:0] oriented_b;
  logic [ENTRY_WIDTH-1:0] entry_in;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      widened[k] = (edge_value_5[k] ^ {34{negative_5}}) + {11'd0, widening_5[k], 5'd0} + 34'(negative_5);
      oriented_a[k] = negative_5 ? -edge_a_5[k] : edge_a_5[k];
      oriented_b[k] = negative_5 ? -edge_b_5[k] : edge_b_5[k];
    end
  end

  assign entry_in = {increment_5,
                     range_high_5,
                     range_low_5,
                     azimuth_high_5,
                     azimuth_low_5,
                     oriented_b,
                     oriented_a,
                     widened[2][33:6],
                     widened[1][33:6],
                     widened[0][33:6]};

  // TRIANGLE QUEUE

  logic [1:0]             count;
  logic [ENTRY_WIDTH-1:0] entry_head;
  logic [ENTRY_WIDTH-1:0] entry_tail;
  logic                   push;
  logic                   pop;

  assign stall = valid_5 & count[1];
  assign advance = ~stall;
  assign push = valid_5 & ~count[1];
  assign pop = tri_valid & tri_ready;
  assign tri_valid = |count;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push & ((count == 2'd0) | ((count == 2'd1) & pop))) begin
      entry_head <= entry_in;
    end else if (pop & count[1]) begin
      entry_head <= entry_tail;
    end
    if (push & (count == 2'd1) & ~pop) begin
      entry_tail <= entry_in;
    end
  end

  assign {tri_increment,
          tri_range_high,
          tri_range_low,
          tri_azimuth_high,
          tri_azimuth_low,
          tri_edge_b,
          tri_edge_a,
          tri_edge_value} = entry_head;

  assign busy = valid_0 | valid_1 | valid_2 | valid_3 | valid_4 | valid_5 | tri_valid;

  // CHECKS

  // Accepting at most every other cycle keeps stage 1 empty while stage 2 holds its first phase.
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
      assert (!(valid_1 && hold_2));
    end
  end
`endif

endmodule
