// Crossbar ingress FIFO

module xb_ingress_fifo
  import elv_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_enable,

  // Lane source port
  input  logic                         src_valid,
  input  logic [BEAT_W-1:0]            src_data,
  input  logic [LANE_W-1:0]            src_dst,
  input  logic [SLOT_W-1:0]            src_slot,
  input  logic [1:0]                   src_row,
  input  logic                         src_tile,
  input  logic [FLIGHT_W-1:0]          src_flight,
  output logic                         src_credit,

  // Destination windows
  input  logic [LANES-1:0][SLOT_W-1:0] drain,
  input  logic [LANES-1:0][FLIGHTS-1:0] eligible,

  // Allocator
  output logic [LANES-1:0]             request,
  output logic                         head_valid,
  output logic [LANE_W-1:0]            head_dst,
  output logic [1:0]                   head_row,
  output logic                         head_tile,
  input  logic                         pop,

  // Launch register
  output logic [BEAT_W-1:0]            launch_data,
  output logic [SLOT_W-1:0]            launch_slot,
  output logic [1:0]                   launch_row,
  output logic                         launch_tile,
  output logic [FLIGHT_W-1:0]          launch_flight
);

  // Arm the checks once the reset has acted, because the state before it is random
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int DEPTH = INGRESS_DEPTH;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int FILL_W = $clog2(DEPTH + 1);
  localparam logic [INDEX_W-1:0] LAST_INDEX = INDEX_W'(DEPTH - 1);

  typedef struct packed {
    logic [LANE_W-1:0]   dst;
    logic [SLOT_W-1:0]   slot;
    logic [1:0]          row;
    logic                tile;
    logic [FLIGHT_W-1:0] flight;
    logic [BEAT_W-1:0]   data;
  } beat_t;

  // A tile row 0 is checked on the slot of its row 3
  function automatic logic in_window(
    input logic [SLOT_W-1:0]            slot,
    input logic                         tile,
    input logic [LANE_W-1:0]            dst,
    input logic [LANES-1:0][SLOT_W-1:0] pointers
  );
    logic [SLOT_W-1:0] distance;
    distance = slot + (tile ? SLOT_W'(3) : SLOT_W'(0)) - pointers[dst];
    return !distance[SLOT_W-1];
  endfunction

  // Rows 1 to 3 of a tile never request, the allocator hold grants them
  function automatic logic is_ready(
    input logic [SLOT_W-1:0]             slot,
    input logic [1:0]                    row,
    input logic                          tile,
    input logic [LANE_W-1:0]             dst,
    input logic [FLIGHT_W-1:0]           flight,
    input logic                          tile_complete,
    input logic [LANES-1:0][SLOT_W-1:0]  pointers,
    input logic [LANES-1:0][FLIGHTS-1:0] open_flights
  );
    logic                window_open;
    logic [FLIGHTS-1:0]  dst_flights;
    dst_flights = open_flights[dst];
    window_open = in_window(slot, tile, dst, pointers) && dst_flights[flight];
    return window_open && (!tile || (row == 2'd0 && tile_complete));
  endfunction

  beat_t                      in_beat;
  logic                       in_valid;
  beat_t [DEPTH-1:0]          entry;
  logic [DEPTH-1:0]           entry_write;
  logic [INDEX_W-1:0]         read_index;
  logic [DEPTH-1:0]           read_select;
  logic [DEPTH-1:0]           following_select;
  logic [INDEX_W-1:0]         read_following;
  logic [INDEX_W-1:0]         write_index;
  logic [FILL_W-1:0]          fill;
  logic [FILL_W-1:0]          fill_next;
  logic                       push;
  logic [BEAT_W-1:0]          head_data;
  logic [SLOT_W-1:0]          head_slot;
  logic [FLIGHT_W-1:0]        head_flight;
  logic [LANE_W-1:0]          first_dst;
  logic [SLOT_W-1:0]          first_slot;
  logic [1:0]                 first_row;
  logic                       first_tile;
  logic [FLIGHT_W-1:0]        first_flight;
  logic [FLIGHT_W-1:0]        second_flight;
  logic [LANE_W-1:0]          second_dst;
  logic [SLOT_W-1:0]          second_slot;
  logic [1:0]                 second_row;
  logic                       second_tile;
  logic                       stay_ready;
  logic                       second_ready;
  logic                       new_ready;
  logic                       next_valid;
  logic                       next_ready;
  logic [LANE_W-1:0]          next_dst;
  logic                       request_valid;
  logic [LANE_W-1:0]          request_dst;

  // Register the lane port
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= src_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_beat.dst <= src_dst;
    in_beat.slot <= src_slot;
    in_beat.row <= src_row;
    in_beat.tile <= src_tile;
    in_beat.flight <= src_flight;
    in_beat.data <= src_data;
  end

  assign push = in_valid;

  // Store the beat behind a clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic  entry_clk;
    beat_t stored;

    assign entry_write[i] = push && write_index == INDEX_W'(i);

    elv_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_beat;
    end

    assign entry[i] = stored;
  end

  // Advance the pointers
  assign read_following = (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
  assign following_select = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

  always_comb begin
    fill_next = fill;
    if (push && !pop) begin
      fill_next = fill + 1'b1;
    end
    if (pop && !push) begin
      fill_next = fill - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_index <= '0;
      read_select <= DEPTH'(1);
      write_index <= '0;
      fill <= '0;
    end else begin
      fill <= fill_next;
      if (pop) begin
        read_index <= read_following;
        read_select <= following_select;
      end
      if (push) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end
    end
  end

  assign head_data = entry[read_index].data;
  assign head_slot = entry[read_index].slot;
  assign head_flight = entry[read_index].flight;

  // Read the tags through a one-hot copy of the read pointer
  // The binary pointer drives the wide data multiplexer, and its buffer tree would sit in the window path.
  always_comb begin
    first_dst = '0;
    first_slot = '0;
    first_row = '0;
    first_tile = 1'b0;
    first_flight = '0;
    second_flight = '0;
    second_dst = '0;
    second_slot = '0;
    second_row = '0;
    second_tile = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      first_dst = first_dst | ({LANE_W{read_select[i]}} & entry[i].dst);
      first_slot = first_slot | ({SLOT_W{read_select[i]}} & entry[i].slot);
      first_row = first_row | ({2{read_select[i]}} & entry[i].row);
      first_tile = first_tile | (read_select[i] & entry[i].tile);
      first_flight = first_flight | ({FLIGHT_W{read_select[i]}} & entry[i].flight);
      second_flight = second_flight | ({FLIGHT_W{following_select[i]}} & entry[i].flight);
      second_dst = second_dst | ({LANE_W{following_select[i]}} & entry[i].dst);
      second_slot = second_slot | ({SLOT_W{following_select[i]}} & entry[i].slot);
      second_row = second_row | ({2{following_select[i]}} & entry[i].row);
      second_tile = second_tile | (following_select[i] & entry[i].tile);
    end
  end

  // Judge every beat that can be the head after this edge
  // The window is judged one cycle early on the registered drain pointers. This is safe because a drain
  // pointer never passes an undelivered slot, so a beat inside an older window is inside every later one.
  assign stay_ready = is_ready(first_slot, first_row, first_tile, first_dst, first_flight,
                               fill + FILL_W'(push) >= FILL_W'(4), drain, eligible);
  assign second_ready = is_ready(second_slot, second_row, second_tile, second_dst, second_flight,
                                 fill + FILL_W'(push) >= FILL_W'(5), drain, eligible);
  assign new_ready = is_ready(in_beat.slot, in_beat.row, in_beat.tile, in_beat.dst, in_beat.flight,
                              1'b0, drain, eligible);

  // Select the next head by the pop that the allocator decides now
  always_comb begin
    next_valid = 1'b0;
    next_ready = 1'b0;
    next_dst = in_beat.dst;
    if (pop) begin
      if (fill >= FILL_W'(2)) begin
        next_valid = 1'b1;
        next_ready = second_ready;
        next_dst = second_dst;
      end else if (push && fill == FILL_W'(1)) begin
        next_valid = 1'b1;
        next_ready = new_ready;
      end
    end else begin
      if (fill != '0) begin
        next_valid = 1'b1;
        next_ready = stay_ready;
        next_dst = first_dst;
      end else if (push) begin
        next_valid = 1'b1;
        next_ready = new_ready;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= next_valid && next_ready;
    end
  end

  always_ff @(posedge clk) begin
    request_dst <= next_dst;
  end

  always_comb begin
    request = '0;
    request[request_dst] = request_valid;
  end

  assign head_valid = fill != '0;
  assign head_dst = first_dst;
  assign head_row = first_row;
  assign head_tile = first_tile;

  // Return a credit for every pop
  always_ff @(posedge clk) begin
    if (rst) begin
      src_credit <= 1'b0;
    end else begin
      src_credit <= pop;
    end
  end

  // Capture the head every cycle, because the launch register is read only in the cycle after a grant
  always_ff @(posedge clk) begin
    launch_data <= head_data;
    launch_slot <= head_slot;
    launch_row <= first_row;
    launch_tile <= first_tile;
    launch_flight <= head_flight;
  end

  // Check the credit flow
  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      credit_overflow: assert (!push || fill != FILL_W'(DEPTH));
      pop_empty: assert (!pop || head_valid);
      read_copy: assert (read_select == DEPTH'(1) << read_index);
      whole_tile: assert (!(pop && first_tile && first_row == 2'd0) || fill >= FILL_W'(4));
    end
  end

endmodule
