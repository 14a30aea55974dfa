// Four-state reset check
`timescale 1ns / 1ps

// Control outputs of elver_dre after reset
module four_state_tb;

  localparam int LANES = 8;
  localparam int CONTROLS = 4 + 2 + 3 * LANES;
  localparam int CORE_CLOCK = 0;
  localparam int APB_CLOCK = 1;
  localparam int VAULT_CLOCK = 2;

  // Minimum reset lengths: 5 pclk, 8 pclk and 7 vclk
  real core_reset_ns = 50.0;
  real apb_reset_ns = 80.0;
  real vault_reset_ns = 8.75;
  int window_cycles = 200;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic [LANES-1:0] vclk = '0;
  logic core_rst_n;
  logic prst_n;
  logic [LANES-1:0] vrst_n;

  // Idle inputs
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [67:0] scan_in = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic desc_valid = 1'b0;
  logic [255:0] desc_data = '0;
  logic lock_req_valid = 1'b0;
  logic lock_req_write = 1'b0;
  logic [32:0] lock_req_addr = '0;
  logic [LANES-1:0] rd_req_ready = '1;
  logic [LANES-1:0] rd_rsp_valid = '0;
  logic [127:0] rd_rsp_data = '0;
  logic [5:0] rd_rsp_tag = '0;
  logic [LANES-1:0] wr_ready = '1;

  // Outputs
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic desc_ready;
  logic desc_done_valid;
  logic [5:0] desc_done_id;
  logic [1:0] desc_done_status;
  logic lock_rsp_valid;
  logic lock_rsp_hold;
  logic [LANES-1:0] rd_req_valid;
  logic [LANES-1:0][25:0] rd_req_addr;
  logic [LANES-1:0][5:0] rd_req_tag;
  logic [LANES-1:0] rd_rsp_ready;
  logic [LANES-1:0] wr_valid;
  logic [LANES-1:0][25:0] wr_addr;
  logic [LANES-1:0][127:0] wr_data;
  logic [LANES-1:0][15:0] wr_mask;
  logic [67:0] scan_out;

  elver_dre dut (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .pclk(pclk),
    .prst_n(prst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .desc_done_valid(desc_done_valid),
    .desc_done_id(desc_done_id),
    .desc_done_status(desc_done_status),
    .lock_req_valid(lock_req_valid),
    .lock_req_write(lock_req_write),
    .lock_req_addr(lock_req_addr),
    .lock_rsp_valid(lock_rsp_valid),
    .lock_rsp_hold(lock_rsp_hold),
    .vclk0(vclk[0]),
    .vrst0_n(vrst_n[0]),
    .vault0_rd_req_valid(rd_req_valid[0]),
    .vault0_rd_req_ready(rd_req_ready[0]),
    .vault0_rd_req_addr(rd_req_addr[0]),
    .vault0_rd_req_tag(rd_req_tag[0]),
    .vault0_rd_rsp_valid(rd_rsp_valid[0]),
    .vault0_rd_rsp_ready(rd_rsp_ready[0]),
    .vault0_rd_rsp_data(rd_rsp_data),
    .vault0_rd_rsp_tag(rd_rsp_tag),
    .vault0_wr_valid(wr_valid[0]),
    .vault0_wr_ready(wr_ready[0]),
    .vault0_wr_addr(wr_addr[0]),
    .vault0_wr_data(wr_data[0]),
    .vault0_wr_mask(wr_mask[0]),
    .vclk1(vclk[1]),
    .vrst1_n(vrst_n[1]),
    .vault1_rd_req_valid(rd_req_valid[1]),
    .vault1_rd_req_ready(rd_req_ready[1]),
    .vault1_rd_req_addr(rd_req_addr[1]),
    .vault1_rd_req_tag(rd_req_tag[1]),
    .vault1_rd_rsp_valid(rd_rsp_valid[1]),
    .vault1_rd_rsp_ready(rd_rsp_ready[1]),
    .vault1_rd_rsp_data(rd_rsp_data),
    .vault1_rd_rsp_tag(rd_rsp_tag),
    .vault1_wr_valid(wr_valid[1]),
    .vault1_wr_ready(wr_ready[1]),
    .vault1_wr_addr(wr_addr[1]),
    .vault1_wr_data(wr_data[1]),
    .vault1_wr_mask(wr_mask[1]),
    .vclk2(vclk[2]),
    .vrst2_n(vrst_n[2]),
    .vault2_rd_req_valid(rd_req_valid[2]),
    .vault2_rd_req_ready(rd_req_ready[2]),
    .vault2_rd_req_addr(rd_req_addr[2]),
    .vault2_rd_req_tag(rd_req_tag[2]),
    .vault2_rd_rsp_valid(rd_rsp_valid[2]),
    .vault2_rd_rsp_ready(rd_rsp_ready[2]),
    .vault2_rd_rsp_data(rd_rsp_data),
    .vault2_rd_rsp_tag(rd_rsp_tag),
    .vault2_wr_valid(wr_valid[2]),
    .vault2_wr_ready(wr_ready[2]),
    .vault2_wr_addr(wr_addr[2]),
    .vault2_wr_data(wr_data[2]),
    .vault2_wr_mask(wr_mask[2]),
    .vclk3(vclk[3]),
    .vrst3_n(vrst_n[3]),
    .vault3_rd_req_valid(rd_req_valid[3]),
    .vault3_rd_req_ready(rd_req_ready[3]),
    .vault3_rd_req_addr(rd_req_addr[3]),
    .vault3_rd_req_tag(rd_req_tag[3]),
    .vault3_rd_rsp_valid(rd_rsp_valid[3]),
    .vault3_rd_rsp_ready(rd_rsp_ready[3]),
    .vault3_rd_rsp_data(rd_rsp_data),
    .vault3_rd_rsp_tag(rd_rsp_tag),
    .vault3_wr_valid(wr_valid[3]),
    .vault3_wr_ready(wr_ready[3]),
    .vault3_wr_addr(wr_addr[3]),
    .vault3_wr_data(wr_data[3]),
    .vault3_wr_mask(wr_mask[3]),
    .vclk4(vclk[4]),
    .vrst4_n(vrst_n[4]),
    .vault4_rd_req_valid(rd_req_valid[4]),
    .vault4_rd_req_ready(rd_req_ready[4]),
    .vault4_rd_req_addr(rd_req_addr[4]),
    .vault4_rd_req_tag(rd_req_tag[4]),
    .vault4_rd_rsp_valid(rd_rsp_valid[4]),
    .vault4_rd_rsp_ready(rd_rsp_ready[4]),
    .vault4_rd_rsp_data(rd_rsp_data),
    .vault4_rd_rsp_tag(rd_rsp_tag),
    .vault4_wr_valid(wr_valid[4]),
    .vault4_wr_ready(wr_ready[4]),
    .vault4_wr_addr(wr_addr[4]),
    .vault4_wr_data(wr_data[4]),
    .vault4_wr_mask(wr_mask[4]),
    .vclk5(vclk[5]),
    .vrst5_n(vrst_n[5]),
    .vault5_rd_req_valid(rd_req_valid[5]),
    .vault5_rd_req_ready(rd_req_ready[5]),
    .vault5_rd_req_addr(rd_req_addr[5]),
    .vault5_rd_req_tag(rd_req_tag[5]),
    .vault5_rd_rsp_valid(rd_rsp_valid[5]),
    .vault5_rd_rsp_ready(rd_rsp_ready[5]),
    .vault5_rd_rsp_data(rd_rsp_data),
    .vault5_rd_rsp_tag(rd_rsp_tag),
    .vault5_wr_valid(wr_valid[5]),
    .vault5_wr_ready(wr_ready[5]),
    .vault5_wr_addr(wr_addr[5]),
    .vault5_wr_data(wr_data[5]),
    .vault5_wr_mask(wr_mask[5]),
    .vclk6(vclk[6]),
    .vrst6_n(vrst_n[6]),
    .vault6_rd_req_valid(rd_req_valid[6]),
    .vault6_rd_req_ready(rd_req_ready[6]),
    .vault6_rd_req_addr(rd_req_addr[6]),
    .vault6_rd_req_tag(rd_req_tag[6]),
    .vault6_rd_rsp_valid(rd_rsp_valid[6]),
    .vault6_rd_rsp_ready(rd_rsp_ready[6]),
    .vault6_rd_rsp_data(rd_rsp_data),
    .vault6_rd_rsp_tag(rd_rsp_tag),
    .vault6_wr_valid(wr_valid[6]),
    .vault6_wr_ready(wr_ready[6]),
    .vault6_wr_addr(wr_addr[6]),
    .vault6_wr_data(wr_data[6]),
    .vault6_wr_mask(wr_mask[6]),
    .vclk7(vclk[7]),
    .vrst7_n(vrst_n[7]),
    .vault7_rd_req_valid(rd_req_valid[7]),
    .vault7_rd_req_ready(rd_req_ready[7]),
    .vault7_rd_req_addr(rd_req_addr[7]),
    .vault7_rd_req_tag(rd_req_tag[7]),
    .vault7_rd_rsp_valid(rd_rsp_valid[7]),
    .vault7_rd_rsp_ready(rd_rsp_ready[7]),
    .vault7_rd_rsp_data(rd_rsp_data),
    .vault7_rd_rsp_tag(rd_rsp_tag),
    .vault7_wr_valid(wr_valid[7]),
    .vault7_wr_ready(wr_ready[7]),
    .vault7_wr_addr(wr_addr[7]),
    .vault7_wr_data(wr_data[7]),
    .vault7_wr_mask(wr_mask[7]),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Checked outputs and their clocks
  // Payloads (apb_prdata, desc_done_id, desc_done_status, the vault addresses, tags, data and masks)
  // are qualified by a valid or pready and are not checked. scan_out is a test port.
  logic [CONTROLS-1:0] control;
  string control_name [CONTROLS];
  int control_clock [CONTROLS];

  assign control[0] = desc_ready;
  assign control[1] = desc_done_valid;
  assign control[2] = lock_rsp_valid;
  assign control[3] = lock_rsp_hold;
  assign control[4] = apb_pready;
  assign control[5] = apb_pslverr;
  for (genvar lane = 0; lane < LANES; lane++) begin : g_vault_controls
    assign control[6 + 3 * lane] = rd_req_valid[lane];
    assign control[7 + 3 * lane] = rd_rsp_ready[lane];
    assign control[8 + 3 * lane] = wr_valid[lane];
  end

  initial begin
    control_name[0] = "desc_ready";
    control_name[1] = "desc_done_valid";
    control_name[2] = "lock_rsp_valid";
    control_name[3] = "lock_rsp_hold";
    control_name[4] = "apb_pready";
    control_name[5] = "apb_pslverr";
    for (int index = 0; index < 6; index++) begin
      control_clock[index] = index < 4 ? CORE_CLOCK : APB_CLOCK;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      control_name[6 + 3 * lane] = $sformatf("vault%0d_rd_req_valid", lane);
      control_name[7 + 3 * lane] = $sformatf("vault%0d_rd_rsp_ready", lane);
      control_name[8 + 3 * lane] = $sformatf("vault%0d_wr_valid", lane);
      for (int index = 6 + 3 * lane; index < 9 + 3 * lane; index++) begin
        control_clock[index] = VAULT_CLOCK + lane;
      end
    end
  end

  // Clocks, vault clocks at spread phases
  always #0.5 clk_core = ~clk_core;
  always #5.0 pclk = ~pclk;
  always #5.0 scan_clk = ~scan_clk;
  for (genvar lane = 0; lane < LANES; lane++) begin : g_vault_clocks
    initial begin
      #(0.1 + 0.137 * lane);
      forever begin
        #0.625 vclk[lane] = ~vclk[lane];
      end
    end
  end

  // Sample every output in the middle of its own clock cycle
  logic checking = 1'b0;
  int samples [CONTROLS];
  int unknowns [CONTROLS];
  realtime last_unknown [CONTROLS];

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      samples[index] = 0;
      unknowns[index] = 0;
      last_unknown[index] = -1.0;
    end
  end

  task automatic sample(input int clock);
    for (int index = 0; index < CONTROLS; index++) begin
      if (control_clock[index] == clock) begin
        if ($isunknown(control[index])) begin
          last_unknown[index] = $realtime;
        end
        if (checking) begin
          samples[index]++;
          if ($isunknown(control[index])) begin
            if (unknowns[index] == 0) begin
              $display("four-state: %0.3f ns: %s is %b after reset", $realtime, control_name[index], control[index]);
            end
            unknowns[index]++;
          end
        end
      end
    end
  endtask

  always @(negedge clk_core) sample(CORE_CLOCK);
  always @(negedge pclk) sample(APB_CLOCK);
  for (genvar lane = 0; lane < LANES; lane++) begin : g_vault_samples
    always @(negedge vclk[lane]) sample(VAULT_CLOCK + lane);
  end

  // Apply the resets and check the window after them
  initial begin
    realtime last_release;
    int failed;

    void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
    void'($value$plusargs("apb_reset_ns=%f", apb_reset_ns));
    void'($value$plusargs("vault_reset_ns=%f", vault_reset_ns));
    void'($value$plusargs("window=%d", window_cycles));
    $display("four-state: elver_dre, core reset %0.2f ns, APB reset %0.2f ns, vault resets %0.2f ns, window %0d clk_core cycles",
             core_reset_ns, apb_reset_ns, vault_reset_ns, window_cycles);

    // A length of 0 leaves that reset deasserted from power-up
    core_rst_n = core_reset_ns > 0.0 ? 1'b0 : 1'b1;
    prst_n = apb_reset_ns > 0.0 ? 1'b0 : 1'b1;
    vrst_n = vault_reset_ns > 0.0 ? '0 : '1;
    fork
      begin
        #(core_reset_ns);
        core_rst_n = 1'b1;
        $display("four-state: %0.3f ns: core_rst_n released", $realtime);
      end
      begin
        #(apb_reset_ns);
        prst_n = 1'b1;
        $display("four-state: %0.3f ns: prst_n released", $realtime);
      end
      begin
        #(vault_reset_ns);
        vrst_n = '1;
        $display("four-state: %0.3f ns: vrst0_n to vrst7_n released", $realtime);
      end
    join
    last_release = $realtime;

    checking = 1'b1;
    for (int cycle = 0; cycle < window_cycles; cycle++) begin
      @(posedge clk_core);
      if (cycle % 50 == 49) begin
        $display("four-state: %0.3f ns: %0d of %0d clk_core cycles checked", $realtime, cycle + 1, window_cycles);
      end
    end
    @(negedge pclk);
    checking = 1'b0;

    // Report every checked output
    failed = 0;
    $display("four-state: %-22s %-8s %8s %8s  %s", "output", "clock", "samples", "unknown", "last unknown");
    for (int index = 0; index < CONTROLS; index++) begin
      string clock_name;
      string when;
      clock_name = $sformatf("vclk%0d", control_clock[index] - VAULT_CLOCK);
      if (control_clock[index] == CORE_CLOCK) begin
        clock_name = "clk_core";
      end
      if (control_clock[index] == APB_CLOCK) begin
        clock_name = "pclk";
      end
      when = "never";
      if (last_unknown[index] >= 0.0) begin
        when = $sformatf("%0.3f ns", last_unknown[index]);
      end
      $display("four-state: %-22s %-8s %8d %8d  %s", control_name[index], clock_name, samples[index], unknowns[index], when);
      if (unknowns[index] > 0 || samples[index] == 0) begin
        failed++;
      end
    end
    $display("four-state: last reset released at %0.3f ns, checked to %0.3f ns", last_release, $realtime);
    if (failed > 0) begin
      $display("four-state: FAIL, %0d of %0d control outputs unknown after reset", failed, CONTROLS);
      $fatal(1);
    end
    $display("four-state: PASS, %0d control outputs known after reset", CONTROLS);
    $finish;
  end

endmodule

// Control outputs of vault_lane after reset
module four_state_lane_tb;

  localparam int CONTROLS = 6 + 8;
  localparam int CORE_CLOCK = 0;
  localparam int VAULT_CLOCK = 1;

  real core_reset_ns = 50.0;
  real vault_reset_ns = 8.75;
  int window_cycles = 200;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic vclk = 1'b0;
  logic core_rst_n;
  logic vrst_n;

  // Idle inputs
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic job_valid = 1'b0;
  logic [63:0] job_data = '0;
  logic job_flush = 1'b0;
  logic xb_src_credit = 1'b0;
  logic xb_dst_valid = 1'b0;
  logic [127:0] xb_dst_data = '0;
  logic [7:0] xb_dst_slot = '0;
  logic [1:0] xb_dst_row = '0;
  logic xb_dst_tile = 1'b0;
  logic [1:0] xb_dst_flight = '0;
  logic vault_rd_req_ready = 1'b1;
  logic vault_rd_rsp_valid = 1'b0;
  logic [127:0] vault_rd_rsp_data = '0;
  logic [5:0] vault_rd_rsp_tag = '0;
  logic vault_wr_ready = 1'b1;

  // Outputs
  logic job_done;
  logic job_lane_ready;
  logic xb_src_valid;
  logic [127:0] xb_src_data;
  logic [2:0] xb_src_dst;
  logic [7:0] xb_src_slot;
  logic [1:0] xb_src_row;
  logic xb_src_tile;
  logic [1:0] xb_src_flight;
  logic [7:0] xb_dst_drain;
  logic vault_rd_req_valid;
  logic [25:0] vault_rd_req_addr;
  logic [5:0] vault_rd_req_tag;
  logic vault_rd_rsp_ready;
  logic vault_wr_valid;
  logic [25:0] vault_wr_addr;
  logic [127:0] vault_wr_data;
  logic [15:0] vault_wr_mask;
  logic [7:0] scan_out;

  vault_lane dut (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .job_lane_id(3'd0),
    .job_valid(job_valid),
    .job_data(job_data),
    .job_flush(job_flush),
    .job_done(job_done),
    .job_lane_ready(job_lane_ready),
    .xb_src_valid(xb_src_valid),
    .xb_src_data(xb_src_data),
    .xb_src_dst(xb_src_dst),
    .xb_src_slot(xb_src_slot),
    .xb_src_row(xb_src_row),
    .xb_src_tile(xb_src_tile),
    .xb_src_flight(xb_src_flight),
    .xb_src_credit(xb_src_credit),
    .xb_dst_valid(xb_dst_valid),
    .xb_dst_data(xb_dst_data),
    .xb_dst_slot(xb_dst_slot),
    .xb_dst_row(xb_dst_row),
    .xb_dst_tile(xb_dst_tile),
    .xb_dst_flight(xb_dst_flight),
    .xb_dst_drain(xb_dst_drain),
    .vclk(vclk),
    .vrst_n(vrst_n),
    .vault_rd_req_valid(vault_rd_req_valid),
    .vault_rd_req_ready(vault_rd_req_ready),
    .vault_rd_req_addr(vault_rd_req_addr),
    .vault_rd_req_tag(vault_rd_req_tag),
    .vault_rd_rsp_valid(vault_rd_rsp_valid),
    .vault_rd_rsp_ready(vault_rd_rsp_ready),
    .vault_rd_rsp_data(vault_rd_rsp_data),
    .vault_rd_rsp_tag(vault_rd_rsp_tag),
    .vault_wr_valid(vault_wr_valid),
    .vault_wr_ready(vault_wr_ready),
    .vault_wr_addr(vault_wr_addr),
    .vault_wr_data(vault_wr_data),
    .vault_wr_mask(vault_wr_mask),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Checked outputs and their clocks
  // xb_dst_drain has no qualifier, because the allocator reads it on every cycle. The xb_src beat
  // and tag and the vault payloads are qualified by their valids. scan_out is a test port.
  logic [CONTROLS-1:0] control;
  string control_name [CONTROLS];
  int control_clock [CONTROLS];

  assign control[0] = job_done;
  assign control[1] = job_lane_ready;
  assign control[2] = xb_src_valid;
  assign control[3] = vault_rd_req_valid;
  assign control[4] = vault_rd_rsp_ready;
  assign control[5] = vault_wr_valid;
  assign control[13:6] = xb_dst_drain;

  initial begin
    control_name[0] = "job_done";
    control_name[1] = "job_lane_ready";
    control_name[2] = "xb_src_valid";
    control_name[3] = "vault_rd_req_valid";
    control_name[4] = "vault_rd_rsp_ready";
    control_name[5] = "vault_wr_valid";
    for (int index = 0; index < 3; index++) begin
      control_clock[index] = CORE_CLOCK;
    end
    for (int index = 3; index < 6; index++) begin
      control_clock[index] = VAULT_CLOCK;
    end
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      control_name[6 + bit_index] = $sformatf("xb_dst_drain[%0d]", bit_index);
      control_clock[6 + bit_index] = CORE_CLOCK;
    end
  end

  // Clocks
  always #0.5 clk_core = ~clk_core;
  initial begin
    #0.1;
    forever begin
      #0.625 vclk = ~vclk;
    end
  end

  // Sample every output in the middle of its own clock cycle
  logic checking = 1'b0;
  int samples [CONTROLS];
  int unknowns [CONTROLS];
  realtime last_unknown [CONTROLS];

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      samples[index] = 0;
      unknowns[index] = 0;
      last_unknown[index] = -1.0;
    end
  end

  task automatic sample(input int clock);
    for (int index = 0; index < CONTROLS; index++) begin
      if (control_clock[index] == clock) begin
        if ($isunknown(control[index])) begin
          last_unknown[index] = $realtime;
        end
        if (checking) begin
          samples[index]++;
          if ($isunknown(control[index])) begin
            if (unknowns[index] == 0) begin
              $display("four-state: %0.3f ns: %s is %b after reset", $realtime, control_name[index], control[index]);
            end
            unknowns[index]++;
          end
        end
      end
    end
  endtask

  always @(negedge clk_core) sample(CORE_CLOCK);
  always @(negedge vclk) sample(VAULT_CLOCK);

  // Apply the resets and check the window after them
  initial begin
    realtime last_release;
    int failed;

    void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
    void'($value$plusargs("vault_reset_ns=%f", vault_reset_ns));
    void'($value$plusargs("window=%d", window_cycles));
    $display("four-state: vault_lane, core reset %0.2f ns, vault reset %0.2f ns, window %0d clk_core cycles",
             core_reset_ns, vault_reset_ns, window_cycles);

    // The lane's core reset comes from a clk_core register in the top
    core_rst_n = core_reset_ns > 0.0 ? 1'b0 : 1'b1;
    vrst_n = vault_reset_ns > 0.0 ? 1'b0 : 1'b1;
    fork
      begin
        #(core_reset_ns);
        @(posedge clk_core);
        core_rst_n <= 1'b1;
        $display("four-state: %0.3f ns: core_rst_n released", $realtime);
      end
      begin
        #(vault_reset_ns);
        vrst_n = 1'b1;
        $display("four-state: %0.3f ns: vrst_n released", $realtime);
      end
    join
    last_release = $realtime;

    checking = 1'b1;
    for (int cycle = 0; cycle < window_cycles; cycle++) begin
      @(posedge clk_core);
      if (cycle % 50 == 49) begin
        $display("four-state: %0.3f ns: %0d of %0d clk_core cycles checked", $realtime, cycle + 1, window_cycles);
      end
    end
    @(negedge vclk);
    checking = 1'b0;

    // Report every checked output
    failed = 0;
    $display("four-state: %-22s %-8s %8s %8s  %s", "output", "clock", "samples", "unknown", "last unknown");
    for (int index = 0; index < CONTROLS; index++) begin
      string clock_name;
      string when;
      clock_name = control_clock[index] == CORE_CLOCK ? "clk_core" : "vclk";
      when = "never";
      if (last_unknown[index] >= 0.0) begin
        when = $sformatf("%0.3f ns", last_unknown[index]);
      end
      $display("four-state: %-22s %-8s %8d %8d  %s", control_name[index], clock_name, samples[index], unknowns[index], when);
      if (unknowns[index] > 0 || samples[index] == 0) begin
        failed++;
      end
    end
    $display("four-state: last reset released at %0.3f ns, checked to %0.3f ns", last_release, $realtime);
    if (failed > 0) begin
      $display("four-state: FAIL, %0d of %0d control outputs unknown after reset", failed, CONTROLS);
      $fatal(1);
    end
    $display("four-state: PASS, %0d control outputs known after reset", CONTROLS);
    $finish;
  end

endmodule
