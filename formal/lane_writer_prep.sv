// Writer job preparation proof

module lane_writer_prep
  import elv_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         job_req_toggle,
  input  logic [127:0] job_held,
  input  logic [2:0]   job_held_lane,
  input  logic         read_job_take,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         wr_ready,
  input  logic [1:0]   wr_held,
  input  logic         wr_accept
);

  logic        job_valid;
  logic [63:0] job_w0;
  logic [63:0] job_w1;
  logic        job_take;
  logic [2:0]  lane_id;
  logic        read_job_valid;
  logic        done_toggle;
  logic        beat_pop;
  logic        wr_push;
  logic [25:0] wr_addr;
  logic [127:0] wr_data;
  logic [15:0] wr_mask;

`ifdef UNHELD
  // Drive the writer from free job words, which the store never does
  assign job_valid = job_req_toggle;
  assign job_w0 = job_held[63:0];
  assign job_w1 = job_held[127:64];
  assign lane_id = job_held_lane;
  assign read_job_valid = 1'b1;
`else
  // Job store as the vault side connects it, sharing the writer's reset
  lane_vault_jobs u_jobs (
    .clk             (clk),
    .rst             (rst),
    .job_req_toggle  (job_req_toggle),
    .job_held        (job_held),
    .job_held_lane   (job_held_lane),
    .job_ack_toggle  (),
    .lane_id         (lane_id),
    .read_job_valid  (read_job_valid),
    .read_job_w0     (),
    .read_job_w1     (),
    .read_job_take   (read_job_take),
    .write_job_valid (job_valid),
    .write_job_w0    (job_w0),
    .write_job_w1    (job_w1),
    .write_job_take  (job_take)
  );
`endif

  lane_writer u_writer (
    .clk         (clk),
    .rst         (rst),
    .lane_id     (lane_id),
    .job_valid   (job_valid),
    .job_w0      (job_w0),
    .job_w1      (job_w1),
    .job_take    (job_take),
    .done_toggle (done_toggle),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_pop    (beat_pop),
    .wr_push     (wr_push),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .wr_mask     (wr_mask),
    .wr_ready    (wr_ready),
    .wr_held     (wr_held),
    .wr_accept   (wr_accept)
  );

  // Start from reset, as the vault side does
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // Take a read job only when one is offered
  always_comb begin
    assume (!read_job_take || read_job_valid);
  end

  // Values that the PREP_PRODUCT step loads, from the present registers and job word
  localparam logic [1:0] PREP_NONE = 2'd0;
  localparam logic [1:0] PREP_PRODUCT = 2'd2;
  localparam logic [1:0] PREP_READY = 2'd3;

  logic [25:0] start_now;
  logic [7:0]  rounds_last_now;
  logic [7:0]  bands_last_now;

  assign start_now = u_writer.transpose_q ? u_writer.row_base_q + 26'(u_writer.product_q)
                                          : 26'((u_writer.dst + 29'(u_writer.product_q)) >> 3);
  assign rounds_last_now = u_writer.rounds_q - 8'd1;
  assign bands_last_now = u_writer.bands_q - 8'd1;

  always_ff @(posedge clk) begin
    if (started && !rst) begin
`ifndef UNHELD
      // The job stays offered, and so unchanged, from its first preparation step to its take
      assert (u_writer.prep == PREP_NONE || job_valid);
`endif

      // The walk loads only from a ready preparation, which a PREP_PRODUCT step always precedes
      assert (!u_writer.walk_load || u_writer.prep == PREP_READY);
      if (u_writer.prep == PREP_READY) begin
        assert ($past(u_writer.prep) == PREP_PRODUCT || $past(u_writer.prep) == PREP_READY);
      end

      // A reload in PREP_READY writes back the values already held
      // The walk reads these registers only on its load, so loading them in every preparation
      // state, as a PREP_PRODUCT step stuck at 1 does, changes no output.
`ifdef WRONG
      if (u_writer.prep != PREP_NONE) begin
`else
      if (u_writer.prep == PREP_READY) begin
`endif
        assert (u_writer.start_q == start_now);
        assert (u_writer.rounds_last_q == rounds_last_now);
        assert (u_writer.bands_last_q == bands_last_now);
      end
    end
  end

endmodule
