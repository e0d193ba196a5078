// Grid output: collects the swept words of the eight banks and sends each address as four beats.
module ogm_output #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 word_valid,     // lane results hold a swept word
  input  logic                 word_half,      // banks 4 to 7 when LANES = 4
  input  logic [LANES*128-1:0] words,          // lane results, lane 0 lowest
  output logic                 slot_release,   // an address left its slot in the cycle before
  output logic                 grid_tvalid,
  input  logic                 grid_tready,
  output logic [255:0]         grid_tdata,
  output logic                 grid_tlast
);

  localparam int SLOTS = 3;

  // SLOTS
  logic [127:0] slot_word [SLOTS][8];
  logic [1:0]   full_count_q;                  // slots holding a whole address
  logic [1:0]   write_slot_q;
  logic [1:0]   read_slot_q;
  logic [9:0]   beat_q;                        // {address, beat} of the next beat to send
  logic         slot_done;

  assign slot_done = word_valid && (LANES == 8 || word_half);

  always_ff @(posedge clk) begin
    if (word_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (LANES == 8 || !word_half) begin
          slot_word[write_slot_q][lane] <= words[128*lane +: 128];
        end else begin
          slot_word[write_slot_q][lane + 4] <= words[128*lane +: 128];
        end
      end
    end
  end

  // BEAT SELECT
  logic [255:0] beat_data;
  logic         send;
  logic         last_beat;
  logic [9:0]   beat_next;

  logic [127:0] read_word [8];

  always_comb begin
    case (read_slot_q)
      2'd0:    read_word = slot_word[0];
      2'd1:    read_word = slot_word[1];
      default: read_word = slot_word[2];
    endcase
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    assign beat_data[32*bank +: 32] = read_word[bank][32*beat_q[1:0] +: 32];
  end

  // grid_tready arrives late in the cycle, so it only enables registers and everything it selects between is
  // formed from registers beforehand
  assign send      = full_count_q != 2'd0 && (!grid_tvalid || grid_tready);
  assign last_beat = send && beat_q[1:0] == 2'd3;
  assign beat_next = beat_q + 10'd1;

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      full_count_q <= 2'd0;
      write_slot_q <= 2'd0;
      read_slot_q  <= 2'd0;
      beat_q       <= 10'd0;
      slot_release <= 1'b0;
    end else begin
      slot_release <= last_beat;
      if (slot_done && !last_beat) begin
        full_count_q <= full_count_q + 2'd1;
      end else if (last_beat && !slot_done) begin
        full_count_q <= full_count_q - 2'd1;
      end
      if (slot_done) begin
        write_slot_q <= (write_slot_q == 2'(SLOTS - 1)) ? 2'd0 : write_slot_q + 2'd1;
      end
      if (last_beat) begin
        read_slot_q <= (read_slot_q == 2'(SLOTS - 1)) ? 2'd0 : read_slot_q + 2'd1;
      end
      if (send) begin
        beat_q <= beat_next;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      grid_tvalid <= 1'b0;
    end else if (send) begin
      grid_tvalid <= 1'b1;
    end else if (grid_tready) begin
      grid_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grid_tlast <= 1'b0;
    end else if (send) begin
      grid_tlast <= beat_q == 10'h3ff;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      grid_tdata <= beat_data;
    end
  end

  // ASSERTIONS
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
      assert (!(slot_done && full_count_q == 2'(SLOTS)))
        else $error("swept word written with every output slot full");
    end
  end
`endif

endmodule
