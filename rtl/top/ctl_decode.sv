// Descriptor decode

module ctl_decode
  import elv_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         core_rst,

  // Head of the queue
  input  logic                         head_valid,
  input  logic [1:0]                   head_op,
  input  logic [32:0]                  head_src,
  input  logic [32:0]                  head_dst,
  input  logic [63:0]                  head_params,

  // Decoded descriptor, held until released
  output logic                         dec_valid,
  output logic                         dec_error,
  output logic [GADDR_W-1:0]           dec_src_limit,
  output logic [GADDR_W-1:0]           dec_dst_limit,
  output logic [LANES-1:0]             dec_lanes,
  output logic [LANES-1:0][SLOT_W-1:0] dec_slots,
  output logic [LANES-1:0]             dec_dst_lanes,
  output logic [LANES-1:0]             dec_dst_pick,
  output logic [BEATS_W-1:0]           dec_beats_low,
  output logic [BEATS_W-1:0]           dec_beats_high,
  input  logic                         dec_release
);

  logic [COUNT_W-1:0]    count;
  logic [15:0]           rows;
  logic [15:0]           cols;
  logic [15:0]           stride;
  logic [15:0]           src_pitch;
  logic [15:0]           dst_pitch;
  logic [GADDR_W-1:0]    src_beat;
  logic [GADDR_W-1:0]    dst_beat;
  logic                  is_transpose;

  logic                  busy;
  logic [4:0]            step;
  logic                  start;
  logic                  finish;
  logic                  multiply;
  logic                  prepare;
  logic                  add_fixed;
  logic                  tile_phase;

  logic                  field_error;
  logic                  early_error;
  logic [COUNT_W-1:0]    count_m1;
  logic [11:0]           rows_m1;
  logic [11:0]           cols_m1;

  logic [15:0]           src_mult;
  logic [15:0]           dst_mult;
  logic [GADDR_W-1:0]    src_step;
  logic [GADDR_W-1:0]    dst_step;
  logic                  src_step_big;
  logic                  dst_step_big;
  logic                  src_wrap;
  logic                  dst_wrap;
  logic [GADDR_W:0]      src_sum;
  logic [GADDR_W:0]      dst_sum;
  logic                  overlap;

  logic [2:0]            src_lane_step;
  logic [2:0]            dst_lane_step;
  logic [1:0]            dst_shift;
  logic                  src_within;
  logic                  dst_within;
  logic [2:0]            src_walk;
  logic [2:0]            dst_walk;
  logic [LANES-1:0]      src_lanes;
  logic [LANES-1:0]      dst_lanes;
  logic [LANES-1:0][2:0] dst_first;
  logic [2:0]            remainder;
  logic [5:0]            tile_rows;
  logic [5:0]            tile_cols;
  logic [SLOT_W-1:0]     slot_low;
  logic [SLOT_W-1:0]     slot_step;
  logic [SLOT_W-1:0]     slot_high;
  logic [6:0]            beats_mult;
  logic [BEATS_W-1:0]    beats_part;
  logic [BEATS_W-1:0]    beats_step;
  logic [10:0]           tile_cols_full;

  // A pitch in 128-byte units is too small for n elements of 4 bytes
  function automatic logic pitch_short(input logic [15:0] pitch, input logic [15:0] elements);
    return (pitch[15:11] == 5'd0) && ({pitch[10:0], 5'd0} < elements);
  endfunction

  // A transpose dimension must lie in 1..4096
  function automatic logic dim_bad(input logic [15:0] dim);
    return (dim == 16'd0) || (dim[15:13] != 3'd0) || (dim[12] && (dim[11:0] != 12'd0));
  endfunction

  assign count = head_params[COUNT_W-1:0];
  assign rows = head_params[15:0];
  assign cols = head_params[31:16];
  assign stride = head_params[47:32];
  assign src_pitch = head_params[47:32];
  assign dst_pitch = head_params[63:48];
  assign src_beat = head_src[32:4];
  assign dst_beat = head_dst[32:4];
  assign is_transpose = (head_op == OP_TRANSPOSE);

  // Sequence the steps
  // The first cycle loads the region bases, the second adds the fixed part of
  // each limit, and then the shift-add products run until both multipliers
  // are empty. The lanes are walked in the first eight cycles and the
  // transpose slot count is multiplied in the six after the second. The
  // phases are registered to keep the step compare off the wide enables.
  assign start = head_valid && !busy && !dec_valid;
  assign finish = busy && (step >= 5'd8) && (src_mult == 16'd0) && (dst_mult == 16'd0);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      busy <= 1'b0;
      step <= 5'd0;
      dec_valid <= 1'b0;
      prepare <= 1'b0;
      add_fixed <= 1'b0;
      multiply <= 1'b0;
      tile_phase <= 1'b0;
    end else begin
      prepare <= start;
      add_fixed <= prepare;
      if (start) begin
        busy <= 1'b1;
        step <= 5'd0;
      end else if (finish) begin
        busy <= 1'b0;
        dec_valid <= 1'b1;
      end else if (busy) begin
        step <= step + 5'd1;
      end
      if (add_fixed) begin
        multiply <= 1'b1;
      end else if (finish) begin
        multiply <= 1'b0;
      end
      if (add_fixed) begin
        tile_phase <= is_transpose;
      end else if (step == 5'd7) begin
        tile_phase <= 1'b0;
      end
      if (dec_release) begin
        dec_valid <= 1'b0;
      end
    end
  end

  // Check the fields
  always_comb begin
    if (is_transpose) begin
      field_error = dim_bad(rows) || dim_bad(cols) || pitch_short(src_pitch, cols) ||
                    pitch_short(dst_pitch, rows);
    end else begin
      field_error = (count == '0) || ((head_op == OP_SCATTER) && (stride == 16'd0));
    end
  end

  // Load the operands
  always_ff @(posedge clk_core) begin
    if (start) begin
      early_error <= (head_src[3:0] != 4'd0) || (head_dst[3:0] != 4'd0) || field_error;
      count_m1 <= count - 1'b1;
      rows_m1 <= rows[11:0] - 1'b1;
      cols_m1 <= cols[11:0] - 1'b1;
      src_mult <= (head_op == OP_GATHER) ? stride : (is_transpose ? src_pitch : 16'd0);
      dst_mult <= (head_op == OP_SCATTER) ? stride : (is_transpose ? dst_pitch : 16'd0);
    end else if (multiply) begin
      src_mult <= src_mult >> 1;
      dst_mult <= dst_mult >> 1;
    end
  end

  // Build the region limits in place
  // A limit is the base, plus a fixed part (count - 1 on a unit-stride side,
  // TC - 1 or TR - 1 for a transpose), plus a shift-add product. The limits
  // keep 29 bits and a sticky wrap flag, because any limit past the top of
  // the group rejects the descriptor.
  assign src_sum = {1'b0, dec_src_limit} + {1'b0, src_step};
  assign dst_sum = {1'b0, dec_dst_limit} + {1'b0, dst_step};

  always_ff @(posedge clk_core) begin
    if (prepare) begin
      dec_src_limit <= src_beat;
      dec_dst_limit <= dst_beat;
      src_wrap <= 1'b0;
      dst_wrap <= 1'b0;
      if (is_transpose) begin
        src_step <= {19'd0, cols_m1[11:2]};
        dst_step <= {19'd0, rows_m1[11:2]};
      end else begin
        src_step <= (head_op == OP_GATHER) ? '0 : {7'd0, count_m1};
        dst_step <= (head_op == OP_SCATTER) ? '0 : {7'd0, count_m1};
      end
    end else if (add_fixed) begin
      dec_src_limit <= src_sum[GADDR_W-1:0];
      dec_dst_limit <= dst_sum[GADDR_W-1:0];
      src_wrap <= src_sum[GADDR_W];
      dst_wrap <= dst_sum[GADDR_W];
      src_step <= is_transpose ? {14'd0, rows_m1 | 12'd3, 3'd0} : {7'd0, count_m1};
      dst_step <= is_transpose ? {14'd0, cols_m1 | 12'd3, 3'd0} : {7'd0, count_m1};
      src_step_big <= 1'b0;
      dst_step_big <= 1'b0;
    end else if (multiply) begin
      if (src_mult[0]) begin
        dec_src_limit <= src_sum[GADDR_W-1:0];
        src_wrap <= src_wrap || src_sum[GADDR_W] || src_step_big;
      end
      if (dst_mult[0]) begin
        dec_dst_limit <= dst_sum[GADDR_W-1:0];
        dst_wrap <= dst_wrap || dst_sum[GADDR_W] || dst_step_big;
      end
      src_step <= src_step << 1;
      dst_step <= dst_step << 1;
      src_step_big <= src_step_big || src_step[GADDR_W-1];
      dst_step_big <= dst_step_big || dst_step[GADDR_W-1];
    end
  end

  // Reject overlapping regions, except a permute in place
  assign overlap = (src_beat <= dec_dst_limit) && (dst_beat <= dec_src_limit) &&
                   !((head_op == OP_PERMUTE) && (src_beat == dst_beat));

  always_ff @(posedge clk_core) begin
    if (finish) begin
      dec_error <= early_error || src_wrap || dst_wrap || overlap;
    end
  end

  // Find the lanes of each side
  assign src_lane_step = (head_op == OP_GATHER) ? stride[2:0] : 3'd1;
  assign dst_lane_step = (head_op == OP_SCATTER) ? stride[2:0] : 3'd1;

  // Walk the first eight beats of each side over the lanes
  // Every lane that a side reaches at all is reached within eight beats, and
  // the step of the first visit is the lane's first beat on that side.
  always_comb begin
    if (is_transpose) begin
      src_within = (cols_m1[11:5] != 7'd0) || (step[2:0] <= cols_m1[4:2]);
      dst_within = (rows_m1[11:5] != 7'd0) || (step[2:0] <= rows_m1[4:2]);
    end else begin
      src_within = (count_m1[COUNT_W-1:3] != '0) || (step[2:0] <= count_m1[2:0]);
      dst_within = src_within;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      src_walk <= head_src[6:4];
      dst_walk <= head_dst[6:4];
      src_lanes <= '0;
      dst_lanes <= '0;
    end else if (busy && !step[3]) begin
      src_walk <= src_walk + src_lane_step;
      dst_walk <= dst_walk + dst_lane_step;
      if (src_within) begin
        src_lanes[src_walk] <= 1'b1;
      end
      if (dst_within && !dst_lanes[dst_walk]) begin
        dst_lanes[dst_walk] <= 1'b1;
        dst_first[dst_walk] <= step[2:0];
      end
    end
  end

  assign dec_lanes = src_lanes | dst_lanes;

  // Period of the destination lanes as a shift: 8, 4, 2 or 1 beats
  always_comb begin
    if (dst_lane_step[0]) begin
      dst_shift = 2'd3;
    end else if (dst_lane_step[1]) begin
      dst_shift = 2'd2;
    end else if (dst_lane_step[2]) begin
      dst_shift = 2'd1;
    end else begin
      dst_shift = 2'd0;
    end
  end

  // Count the destination slots of each lane, modulo 256
  // With the period p and count - 1 = q * p + remainder, a strided lane whose
  // first beat is r owns q + 1 beats if r <= remainder and q beats otherwise.
  // A transpose lane owns 4 * TC slots per tile row in the same way, with
  // TR - 1 = q * 8 + remainder, so every lane takes one of two shared values.
  always_ff @(posedge clk_core) begin
    if (prepare) begin
      tile_rows <= rows_m1[10:5];
      tile_cols <= cols_m1[7:2] + 6'd1;
      if (is_transpose) begin
        remainder <= rows_m1[4:2];
        slot_low <= 8'd0;
        slot_step <= {cols_m1[7:2] + 6'd1, 2'd0};  // 4 * TC modulo 256
      end else begin
        remainder <= count_m1[2:0] & ~(3'b111 << dst_shift);
        slot_low <= 8'(count_m1 >> dst_shift);
        slot_step <= 8'd1;
      end
    end else if (tile_phase) begin
      if (tile_rows[0]) begin
        slot_low[7:2] <= slot_low[7:2] + tile_cols;
      end
      tile_rows <= tile_rows >> 1;
      tile_cols <= tile_cols << 1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (finish) begin
      slot_high <= slot_low + slot_step;
    end
  end

  // Count the destination beats of each lane in full for the crossbar's flight order
  // The same two shared values as above, without the modulo: q beats or q + 1 for a
  // strided lane, and 4 * TC per owned tile row for a transpose, with the tile rows
  // of a lane multiplied in by shift and add over the seven bits of (TR - 1) / 8.
  // TC is 1 to 1,024, so it takes 11 bits.
  assign tile_cols_full = 11'(cols_m1[11:2]) + 11'd1;

  always_ff @(posedge clk_core) begin
    if (prepare) begin
      if (is_transpose) begin
        dec_beats_low <= '0;
        beats_mult <= rows_m1[11:5];
        beats_part <= BEATS_W'({tile_cols_full, 2'd0});
        beats_step <= BEATS_W'({tile_cols_full, 2'd0});
      end else begin
        dec_beats_low <= BEATS_W'(count_m1 >> dst_shift);
        beats_mult <= 7'd0;
        beats_part <= '0;
        beats_step <= BEATS_W'(1);
      end
    end else if (beats_mult != 7'd0) begin
      if (beats_mult[0]) begin
        dec_beats_low <= dec_beats_low + beats_part;
      end
      beats_mult <= beats_mult >> 1;
      beats_part <= beats_part << 1;
    end
  end

  assign dec_beats_high = dec_beats_low + beats_step;
  assign dec_dst_lanes = dst_lanes;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      dec_dst_pick[lane] = dst_first[lane] <= remainder;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!dst_lanes[lane]) begin
        dec_slots[lane] = 8'd0;
      end else if (dst_first[lane] <= remainder) begin
        dec_slots[lane] = slot_high;
      end else begin
        dec_slots[lane] = slot_low;
      end
    end
  end

endmodule
