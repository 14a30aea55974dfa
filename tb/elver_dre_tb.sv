// Elver-DRE top-level testbench

module elver_dre_tb;

  import elv_ref_pkg::*;
  import elv_tb_pkg::*;

  // Minimum reset lengths: 5 pclk, 8 pclk and 7 vclk
  localparam real CORE_RESET_MIN_NS = 50.0;
  localparam real APB_RESET_MIN_NS = 80.0;
  localparam real VAULT_RESET_MIN_NS = 8.75;

  localparam real VCLK_PERIOD_NS = 1.25;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real SCAN_PERIOD_NS = 10.0;

  // Register map
  localparam bit [11:0] REG_IDENT = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_SETTLE = 12'h008;
  localparam bit [11:0] REG_STATUS = 12'h00C;
  localparam bit [11:0] REG_DONE_COUNT = 12'h010;
  localparam bit [11:0] REG_ERROR_COUNT = 12'h014;
  localparam bit [11:0] REG_LAST_ERROR = 12'h018;
  localparam bit [11:0] REG_SCRATCH = 12'h01C;
  localparam bit [31:0] IDENT_VALUE = 32'h4452_4531;

  // Longest vault round trip at full rate: TRACKER_DEPTH 32 less four port and release registers
  localparam int COVERED_ROUND_TRIP = 28;

  // Throughput limits
  localparam int RELAYOUT_CYCLES_MAX = 600;
  localparam int READ_GAP_MAX = 0;

  string test_name;
  int seed;
  real watchdog_ns;

  // Clocks and resets
  logic clk_core;
  logic pclk;
  logic scan_clk;
  logic [7:0] vclk;
  logic core_rst_n;
  logic prst_n;
  logic [7:0] vrst_n;
  logic test_mode;
  logic scan_en;
  logic [67:0] scan_in;
  logic [67:0] scan_out;
  bit core_run;
  bit pclk_run;
  bit scan_run;
  bit [7:0] vclk_run;
  real vclk_phase [8];
  bit clocks_ready;
  logic core_clk;
  logic apb_clk;
  logic [7:0] vault_clk;
  logic checking;

  // APB
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // Descriptors
  logic desc_valid;
  logic desc_ready;
  logic [255:0] desc_data;
  logic desc_done_valid;
  logic [5:0] desc_done_id;
  logic [1:0] desc_done_status;

  // Host lock
  logic lock_req_valid;
  logic lock_req_write;
  logic [32:0] lock_req_addr;
  logic lock_rsp_valid;
  logic lock_rsp_hold;

  // Vault ports
  logic [7:0] rd_req_valid;
  logic [7:0] rd_req_ready;
  logic [25:0] rd_req_addr [8];
  logic [5:0] rd_req_tag [8];
  logic [7:0] rd_rsp_valid;
  logic [7:0] rd_rsp_ready;
  logic [127:0] rd_rsp_data [8];
  logic [5:0] rd_rsp_tag [8];
  logic [7:0] wr_valid;
  logic [7:0] wr_ready;
  logic [25:0] wr_addr [8];
  logic [127:0] wr_data [8];
  logic [15:0] wr_mask [8];

  // Clock generation
  initial begin
    clk_core = 1'b0;
    wait (clocks_ready);
    forever begin
      #(core_period / 2.0);
      if (core_run) begin
        clk_core = ~clk_core;
      end
    end
  end

  initial begin
    pclk = 1'b0;
    wait (clocks_ready);
    #(0.37);
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      if (pclk_run) begin
        pclk = ~pclk;
      end
    end
  end

  initial begin
    scan_clk = 1'b0;
    wait (clocks_ready);
    #(0.21);
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      if (scan_run) begin
        scan_clk = ~scan_clk;
      end
    end
  end

  for (genvar v = 0; v < 8; v++) begin : g_vclk
    logic clock;

    initial begin
      clock = 1'b0;
      wait (clocks_ready);
      #(vclk_phase[v]);
      forever begin
        #(VCLK_PERIOD_NS / 2.0);
        if (vclk_run[v]) begin
          clock = ~clock;
        end
      end
    end

    assign vclk[v] = clock;
    assign vault_clk[v] = test_mode ? scan_clk : clock;
  end

  // Bench clocks follow the design's clock multiplexers in test mode
  assign core_clk = test_mode ? scan_clk : clk_core;
  assign apb_clk = test_mode ? scan_clk : pclk;

  always @(posedge vault_clk[0]) begin
    vclk0_cycles <= vclk0_cycles + 1;
  end

  // Design under test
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
    .vault0_rd_rsp_data(rd_rsp_data[0]),
    .vault0_rd_rsp_tag(rd_rsp_tag[0]),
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
    .vault1_rd_rsp_data(rd_rsp_data[1]),
    .vault1_rd_rsp_tag(rd_rsp_tag[1]),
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
    .vault2_rd_rsp_data(rd_rsp_data[2]),
    .vault2_rd_rsp_tag(rd_rsp_tag[2]),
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
    .vault3_rd_rsp_data(rd_rsp_data[3]),
    .vault3_rd_rsp_tag(rd_rsp_tag[3]),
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
    .vault4_rd_rsp_data(rd_rsp_data[4]),
    .vault4_rd_rsp_tag(rd_rsp_tag[4]),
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
    .vault5_rd_rsp_data(rd_rsp_data[5]),
    .vault5_rd_rsp_tag(rd_rsp_tag[5]),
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
    .vault6_rd_rsp_data(rd_rsp_data[6]),
    .vault6_rd_rsp_tag(rd_rsp_tag[6]),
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
    .vault7_rd_rsp_data(rd_rsp_data[7]),
    .vault7_rd_rsp_tag(rd_rsp_tag[7]),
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

  // Vault controllers
  for (genvar v = 0; v < 8; v++) begin : g_vault
    elv_vault_model #(
      .VAULT(v)
    ) u_vault (
      .clk(vault_clk[v]),
      .rst_n(vrst_n[v]),
      .rd_req_valid(rd_req_valid[v]),
      .rd_req_ready(rd_req_ready[v]),
      .rd_req_addr(rd_req_addr[v]),
      .rd_req_tag(rd_req_tag[v]),
      .rd_rsp_valid(rd_rsp_valid[v]),
      .rd_rsp_ready(rd_rsp_ready[v]),
      .rd_rsp_data(rd_rsp_data[v]),
      .rd_rsp_tag(rd_rsp_tag[v]),
      .wr_valid(wr_valid[v]),
      .wr_ready(wr_ready[v]),
      .wr_addr(wr_addr[v]),
      .wr_data(wr_data[v]),
      .wr_mask(wr_mask[v])
    );
  end

  // Host side
  elv_apb_master u_apb (
    .clk(apb_clk),
    .rst_n(prst_n),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  elv_desc_driver u_desc (
    .clk(core_clk),
    .enable(1'b1),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data)
  );

  elv_lock_checker u_lock (
    .clk(core_clk),
    .checking(checking),
    .lock_req_valid(lock_req_valid),
    .lock_req_write(lock_req_write),
    .lock_req_addr(lock_req_addr),
    .lock_rsp_valid(lock_rsp_valid),
    .lock_rsp_hold(lock_rsp_hold)
  );

  elv_scoreboard u_scoreboard (
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .checking(checking),
    .desc_ready(desc_ready),
    .desc_done_valid(desc_done_valid),
    .desc_done_id(desc_done_id),
    .desc_done_status(desc_done_status)
  );

  // Read-port gaps on vault 0 between descriptors
  longint unsigned last_read_cycle;
  longint unsigned last_read_region;
  bit gap_armed;
  bit read_seen;
  int read_gap_max;
  int read_gap_sum;
  int read_gap_count;

  always @(posedge vault_clk[0]) begin
    if (rd_req_valid[0] && rd_req_ready[0]) begin
      longint unsigned region;
      region = ((longint'(rd_req_addr[0]) << 3) >> 17);
      if (gap_armed && read_seen && region != last_read_region) begin
        int gap;
        gap = int'(vclk0_cycles - last_read_cycle) - 1;
        if (gap > READ_GAP_MAX) begin
          note($sformatf("vault 0 read port idle for %0d vclk before region %0d", gap, region - 8));
        end
        read_gap_sum += gap;
        read_gap_count++;
        if (gap > read_gap_max) begin
          read_gap_max = gap;
        end
      end
      last_read_cycle = vclk0_cycles;
      last_read_region = region;
      read_seen = gap_armed;
    end
  end

  // Watchdog
  initial begin
    wait (clocks_ready);
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns in test %s", watchdog_ns, test_name));
    finish_run();
  end

  // Run control

  function automatic void end_summary();
    note($sformatf("%0d vault reads, %0d writes checked, %0d completions OK, %0d with error, %0d lock answers (%0d hold)",
                   reads_seen, writes_checked, completions_ok, completions_error, lock_answers, lock_holds));
  endfunction

  task automatic finish_run();
    check_image();
    end_summary();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;

    // Print nothing more from the caller
    forever begin
      #1000;
    end
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Wait until every descriptor has completed
  task automatic wait_idle(real limit_ns, string label);
    realtime start;
    start = $realtime;
    while ((desc_queue.size() > 0 || records.size() > 0) && $realtime - start < limit_ns) begin
      @(posedge core_clk);
    end
    if (desc_queue.size() > 0 || records.size() > 0) begin
      fail($sformatf("%s: %0d descriptors not sent and %0d not completed after %0.0f ns", label, desc_queue.size(),
                     records.size(), limit_ns));
      foreach (records[k]) begin
        if (k < 6) begin
          note($sformatf("  outstanding: %s started %b", records[k].desc.describe(), records[k].started));
        end
      end
      finish_run();
    end else begin
      note($sformatf("%s: idle after %0.1f ns", label, $realtime - start));
    end
  endtask

  // Descriptor builders
  function automatic longint unsigned region(int slot, int offset);
    return (64'h0010_0000 + longint'(slot) * 64'h0002_0000 + longint'(offset)) << 4;
  endfunction

  function automatic bit [255:0] junk(bit [255:0] word, bit [1:0] op);
    bit [255:0] noisy;
    noisy = word;
    noisy[15:8] = 8'($urandom);
    noisy[63:49] = 15'($urandom);
    noisy[127:97] = 31'($urandom);
    if (op != OP_TRANSPOSE) begin
      noisy[159:150] = 10'($urandom);
      noisy[191:176] = 16'($urandom);
    end
    if (op != OP_PERMUTE) begin
      noisy[255:192] = {$urandom, $urandom};
    end
    if (op == OP_PERMUTE) begin
      noisy[175:160] = 16'($urandom);
    end
    return noisy;
  endfunction

  function automatic bit [63:0] random_table();
    bit [63:0] value;
    for (int k = 0; k < 16; k++) begin
      value[4*k +: 4] = 4'($urandom);
    end
    return value;
  endfunction

  function automatic bit [5:0] send_strided(bit [1:0] op, longint unsigned src, longint unsigned dst,
                                            longint unsigned count, longint unsigned stride, bit noisy);
    bit [5:0] id;
    bit [255:0] word;
    id = alloc_id();
    word = strided_word(id, op, src, dst, count, stride, op == OP_PERMUTE ? random_table() : TABLE_IDENTITY);
    desc_queue.push_back(noisy ? junk(word, op) : word);
    return id;
  endfunction

  function automatic bit [5:0] send_transpose(longint unsigned src, longint unsigned dst, longint unsigned rows,
                                              longint unsigned cols, longint unsigned src_pitch,
                                              longint unsigned dst_pitch, bit noisy);
    bit [5:0] id;
    bit [255:0] word;
    id = alloc_id();
    word = transpose_word(id, src, dst, rows, cols, src_pitch, dst_pitch);
    desc_queue.push_back(noisy ? junk(word, OP_TRANSPOSE) : word);
    return id;
  endfunction

  // Smallest legal pitch for a row of elements
  function automatic longint unsigned pitch_for(longint unsigned elements);
    return (4 * elements + 127) / 128;
  endfunction

  function automatic bit [5:0] send_random(int src_slot, int dst_slot, int max_beats, bit noisy);
    int kind;
    longint unsigned src;
    longint unsigned dst;
    src = region(src_slot, int'($urandom_range(0, 255)));
    dst = region(dst_slot, int'($urandom_range(0, 255)));
    kind = int'($urandom_range(0, 3));
    if (kind == OP_TRANSPOSE) begin
      longint unsigned rows;
      longint unsigned cols;
      rows = $urandom_range(1, 40);
      cols = $urandom_range(1, 40);
      return send_transpose(src, dst, rows, cols, pitch_for(cols) + $urandom_range(0, 2),
                            pitch_for(rows) + $urandom_range(0, 2), noisy);
    end
    if (kind == OP_GATHER) begin
      int stride;
      stride = int'($urandom_range(0, 9));
      return send_strided(OP_GATHER, src, dst, $urandom_range(1, max_beats), stride, noisy);
    end
    if (kind == OP_SCATTER) begin
      return send_strided(OP_SCATTER, src, dst, $urandom_range(1, max_beats), $urandom_range(1, 9), noisy);
    end
    return send_strided(OP_PERMUTE, src, dst, $urandom_range(1, max_beats), 1, noisy);
  endfunction

  // Resets
  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_asserted_at = $realtime;
    vault_open = '0;
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_reset_released_at = $realtime;
  endtask

  task automatic reset_core(real length);
    note($sformatf("core reset for %0.1f ns", length));
    assert_core_reset();
    #(length);
    release_core_reset();
  endtask

  task automatic reset_apb(real length);
    note($sformatf("APB reset for %0.1f ns", length));
    prst_n = 1'b0;
    #(length);
    prst_n = 1'b1;
  endtask

  task automatic reset_vault(int vault, real length);
    note($sformatf("vault %0d reset for %0.1f ns", vault, length));
    vrst_n[vault] = 1'b0;
    vault_in_reset[vault] = 1'b1;
    vault_reset(vault);
    #(length);
    vrst_n[vault] = 1'b1;
    vault_in_reset[vault] = 1'b0;
  endtask

  // Apply every reset together
  task automatic reset_all(real core_length, real apb_length, real vault_length);
    note("all resets asserted");
    assert_core_reset();
    prst_n = 1'b0;
    vrst_n = '0;
    vault_in_reset = '1;
    for (int v = 0; v < 8; v++) begin
      vault_reset(v);
    end
    fork
      begin
        #(core_length);
        release_core_reset();
      end
      begin
        #(apb_length);
        prst_n = 1'b1;
      end
      begin
        #(vault_length);
        vrst_n = '1;
        vault_in_reset = '0;
      end
    join
  endtask

  // Wait until every running vault answers pass again after a core reset
  task automatic wait_vaults_open(bit [7:0] expected, real limit_ns);
    realtime start;
    int saved_rate;
    saved_rate = lock_rate;
    lock_rate = 100;
    start = $realtime;
    while ((vault_open & expected) != expected && $realtime - start < limit_ns) begin
      @(posedge core_clk);
    end
    lock_rate = saved_rate;
    if ((vault_open & expected) != expected) begin
      fail($sformatf("vaults %08b still held %0.0f ns after the core reset", expected & ~vault_open, limit_ns));
    end
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data);
    u_apb.expect_write(address, data, 1'b0);
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    bit error;
    u_apb.read(address, data, error);
    if (error) begin
      fail($sformatf("APB read 0x%03h: unexpected pslverr", address));
    end
  endtask

  // Start a relayout window on vclk0
  task automatic open_window();
    window_open = 1'b1;
    return_seen = 1'b0;
    first_return_at = 0;
    last_write_at = 0;
  endtask

  function automatic int close_window();
    window_open = 1'b0;
    return int'(last_write_at - first_return_at);
  endfunction

  // Workload: one 64 KB relayout of each kind at full rate
  task automatic test_workload();
    int worst;
    int result;
    string names [3];
    lock_rate = 25;
    worst = 0;
    names = '{"strided gather", "byte permutation", "128 x 128 transpose"};
    for (int kind = 0; kind < 3; kind++) begin
      cycles(20);
      open_window();
      case (kind)
        0: void'(send_strided(OP_GATHER, region(0, 0), region(4, 3), 4096, 3, 1'b0));
        1: void'(send_strided(OP_PERMUTE, region(5, 0), region(6, 5), 4096, 1, 1'b0));
        default: void'(send_transpose(region(7, 0), region(8, 2), 128, 128, 4, 4, 1'b0));
      endcase
      wait_idle(8000.0, names[kind]);
      result = close_window();
      note($sformatf("%s: %0d vclk0 cycles from the first read return to the last write", names[kind], result));
      if (result > worst) begin
        worst = result;
      end
    end
    $display("FIGURE relayout_cycles %0d", worst);
    if (worst > RELAYOUT_CYCLES_MAX) begin
      fail($sformatf("relayout took %0d vclk0 cycles, limit %0d", worst, RELAYOUT_CYCLES_MAX));
    end
  endtask

  // Random vault latencies, ready stalls and out-of-order returns
  task automatic test_latency();
    lock_rate = 50;
    desc_gap_max = 12;
    for (int v = 0; v < 8; v++) begin
      vault_latency_min[v] = 1;
      vault_latency_max[v] = COVERED_ROUND_TRIP;
      vault_read_ready_pct[v] = 85;
      vault_write_ready_pct[v] = 80;
      vault_response_pct[v] = 90;
    end

    // Independent and chained descriptors over a few shared regions
    for (int batch = 0; batch < 3; batch++) begin
      note($sformatf("latency batch %0d", batch));
      for (int k = 0; k < 14; k++) begin
        int src_slot;
        int dst_slot;
        src_slot = int'($urandom_range(0, 5));
        dst_slot = (src_slot + 1 + int'($urandom_range(0, 4))) % 6;
        void'(send_random(src_slot, dst_slot, 160, 1'b1));
      end
      wait_idle(20000.0, $sformatf("latency batch %0d", batch));
    end

    // Full-rate copy at the longest covered round trip
    for (int v = 0; v < 8; v++) begin
      vault_latency_min[v] = COVERED_ROUND_TRIP;
      vault_latency_max[v] = COVERED_ROUND_TRIP;
      vault_read_ready_pct[v] = 100;
      vault_write_ready_pct[v] = 100;
      vault_response_pct[v] = 100;
    end
    cycles(20);
    open_window();
    void'(send_strided(OP_GATHER, region(10, 0), region(11, 0), 1024, 1, 1'b0));
    wait_idle(4000.0, "copy at the covered round trip");
    note($sformatf("16 KB copy at round trip %0d: %0d vclk0 cycles", COVERED_ROUND_TRIP, close_window()));

    // Scatter with a stride of eight, which writes every beat into one vault
    void'(send_strided(OP_SCATTER, region(12, 0), region(13, 5), 48, 8, 1'b0));
    wait_idle(4000.0, "scatter into vault 5");
  endtask

  // Back-to-back descriptors and a chain of dependent ones
  task automatic test_backtoback();
    lock_rate = 30;
    read_gap_max = 0;
    read_gap_sum = 0;
    read_gap_count = 0;

    // Eight 16 KB copies in a row
    gap_armed = 1'b1;
    for (int k = 0; k < 8; k++) begin
      void'(send_strided(OP_GATHER, region(k, 0), region(16 + k, 8), 1024, 1, 1'b0));
    end
    wait_idle(6000.0, "eight 16 KB copies");
    gap_armed = 1'b0;
    $display("FIGURE read_idle_cycles %0d", read_gap_max);
    note($sformatf("vault 0 read port: %0d job changes, largest gap %0d vclk, mean %0.1f", read_gap_count,
                   read_gap_max, read_gap_count > 0 ? real'(read_gap_sum) / read_gap_count : 0.0));
    if (read_gap_count < 7) begin
      fail($sformatf("only %0d job changes seen on vault 0", read_gap_count));
    end
    if (read_gap_max > READ_GAP_MAX) begin
      fail($sformatf("vault 0 read port idle for %0d vclk between jobs", read_gap_max));
    end

    // Each descriptor reads what the one before it wrote
    void'(send_strided(OP_GATHER, region(32, 0), region(33, 1), 200, 1, 1'b0));
    void'(send_strided(OP_PERMUTE, region(33, 1), region(34, 6), 200, 1, 1'b0));
    void'(send_transpose(region(34, 6), region(35, 0), 20, 40, 2, 1, 1'b0));
    void'(send_strided(OP_SCATTER, region(35, 0), region(32, 3), 150, 3, 1'b0));
    void'(send_strided(OP_GATHER, region(32, 3), region(33, 1), 100, 2, 1'b0));
    wait_idle(6000.0, "dependent chain");

    // Many small descriptors, enough to fill the queue
    desc_gap_max = 0;
    for (int k = 0; k < 60; k++) begin
      void'(send_strided(k % 3 == 2 ? OP_PERMUTE : OP_GATHER, region(36 + k % 4, 16 * k),
                         region(40 + k % 4, 16 * k + 3), $urandom_range(1, 6), 1, 1'b0));
    end
    wait_idle(20000.0, "sixty small descriptors");
  endtask

  // Copy behind a flight of 352 beats at every destination, with every vault write stalled
  // A stalled lane still drains about 66 slots into its outbound FIFO and vault port, so the copy's
  // first slot lies about 286 past the drain, which the 8-bit window test reads as 30. Only the flight
  // order keeps the copy's beats out of the staging entries that the older flight still fills.
  // Each odd source sends the copy's beats to two destinations in turn, and only the first of them can
  // take a beat early, so a pass judges the four destinations from lane first. Lane spare, outside
  // them, carries the descriptors that put the copy into the wanted flight.
  task automatic second_flight(int flight, int first, int spare, int slot, int hold);
    bit [5:0] early;
    bit [5:0] copy;
    bit [5:0] big;
    realtime start;
    note($sformatf("copy in flight %0d behind 352 beats at lanes %0d to %0d", flight, first, first + 3));
    vault_write_ready_pct = '{default: 0};

    // Take the flights below the copy's
    early = '0;
    if (flight == 0) begin
      early = send_strided(OP_PERMUTE, region(slot + 2, spare), region(slot + 3, spare), 1, 1, 1'b0);
    end
    for (int k = 0; k + 1 < flight; k++) begin
      void'(send_strided(OP_PERMUTE, region(slot + 2, 8 * k + spare), region(slot + 3, 8 * k + spare), 1, 1,
                         1'b0));
    end

    // Read the long flight from the even vaults
    big = send_strided(OP_GATHER, region(slot, 0), region(slot + 1, 0), 2816, 2, 1'b0);
    start = $realtime;
    while (!(find_record(big) >= 0 && records[find_record(big)].started) && $realtime - start < 2000.0) begin
      @(posedge core_clk);
    end

    // Free flight 0 again once the long flight holds flight 1
    if (flight == 0) begin
      vault_write_ready_pct[spare] = 100;
      while (id_busy[early] && $realtime - start < 2000.0) begin
        @(posedge core_clk);
      end
      if (id_busy[early]) begin
        fail($sformatf("flight 0 still busy %0.0f ns after the long flight started", $realtime - start));
      end
    end

    // Read the copy from the odd vaults and let its beats reach the crossbar
    copy = send_strided(OP_GATHER, region(slot + 4, 1), region(slot + 5, first), 16, 2, 1'b0);
    while (!(find_record(copy) >= 0 && records[find_record(copy)].started) && $realtime - start < 4000.0) begin
      @(posedge core_clk);
    end
    if (find_record(copy) < 0 || !records[find_record(copy)].started) begin
      fail($sformatf("copy in flight %0d never started reading", flight));
    end
    cycles(hold);
    if (find_record(big) < 0 || find_record(copy) < 0) begin
      fail($sformatf("copy in flight %0d or its older flight completed while every drain was stalled", flight));
    end
    vault_write_ready_pct = '{default: 100};
    wait_idle(6000.0, $sformatf("copy in flight %0d", flight));
  endtask

  // Tall transpose with an 8 KB destination pitch and edge tiles
  task automatic test_transpose();
    int sizes [8][4];
    lock_rate = 30;
    for (int v = 0; v < 8; v++) begin
      vault_latency_min[v] = 2;
      vault_latency_max[v] = 16;
      vault_response_pct[v] = 85;
      vault_write_ready_pct[v] = 90;
    end
    void'(send_transpose(region(0, 0), region(4, 0), 2048, 32, 1, 64, 1'b0));
    wait_idle(12000.0, "2048 x 32 transpose");

    // Send a one-column transpose from lane 0 and a copy that the other lanes start at once
    // Each destination lane takes 300 beats of the transpose, one tile in eight from lane 0, so the
    // copy's first slot is 44 modulo 256 while the drain is still below it. Taken on the 8-bit slot
    // alone, the copy's first beats would land in the transpose's staging entries.
    // Slow vault 0 down so that the transpose drains slowly while the copy's beats arrive early
    vault_latency_min[0] = 20;
    vault_latency_max[0] = 28;
    vault_read_ready_pct[0] = 30;
    void'(send_transpose(region(30, 0), region(31, 0), 2400, 4, 1, 75, 1'b0));
    void'(send_strided(OP_GATHER, region(32, 3), region(33, 5), 64, 1, 1'b0));
    wait_idle(20000.0, "one-column transpose and copy");
    vault_latency_min[0] = 2;
    vault_latency_max[0] = 16;
    vault_read_ready_pct[0] = 100;

    // Rows, columns and pitches that leave partial tiles
    sizes = '{'{37, 70, 3, 2}, '{5, 3, 1, 1}, '{1, 1, 1, 1}, '{130, 7, 1, 5}, '{33, 129, 5, 2},
              '{3, 35, 2, 1}, '{66, 31, 1, 1}, '{31, 66, 3, 1}};
    for (int k = 0; k < 8; k++) begin
      void'(send_transpose(region(8 + k, k), region(16 + k, 3 * k + 1), sizes[k][0], sizes[k][1], sizes[k][2],
                           sizes[k][3], 1'b1));
    end
    wait_idle(12000.0, "edge tiles");

    // Tile rows and columns at every vault offset
    for (int k = 0; k < 8; k++) begin
      void'(send_transpose(region(24, k), region(25 + k % 4, 7 - k), 4 * k + 2, 10 - k, 1, 1, 1'b0));
    end
    wait_idle(8000.0, "offset tiles");

    // Copy as the second flight at a destination, in each of the four flights
    for (int vault = 0; vault < 8; vault++) begin
      vault_latency_min[vault] = 4;
      vault_latency_max[vault] = 12;
      vault_response_pct[vault] = 100;
      vault_read_ready_pct[vault] = 100;
    end

    // Hold the last pass until the even lanes' inbound FIFOs are full and their trackers keep a beat
    for (int pass = 0; pass < 8; pass++) begin
      second_flight(pass / 2, pass % 2 == 0 ? 0 : 4, pass % 2 == 0 ? 5 : 2, 40 + 8 * pass, pass == 7 ? 900 : 300);
    end
  endtask

  // Transposes of the widest legal rows, C of 4,093 to 4,096 (TC = 1,024 tile columns)
  // Each destination lane's beat count for the crossbar's flight order is 4 * TC per tile row, so
  // TC must be carried in 11 bits; a count of 0 would keep the beats from ever becoming eligible.
  task automatic wide_transposes();
    for (int v = 0; v < 8; v++) begin
      vault_latency_min[v] = 2;
      vault_latency_max[v] = 8;
      vault_response_pct[v] = 100;
      vault_read_ready_pct[v] = 100;
      vault_write_ready_pct[v] = 100;
    end
    void'(send_transpose(region(0, 0), region(4, 0), 1, 4096, 128, 1, 1'b0));
    wait_idle(40000.0, "1 x 4096 transpose");
    void'(send_transpose(region(8, 3), region(12, 5), 8, 4093, 128, 1, 1'b1));
    wait_idle(80000.0, "8 x 4093 transpose");
  endtask

  // Host-lock requests in every cycle across claims, releases and a core reset
  task automatic test_lock();
    int reads_before;
    lock_rate = 100;
    for (int v = 0; v < 8; v++) begin
      vault_latency_min[v] = 4;
      vault_latency_max[v] = 30;
    end

    // Settle times from zero up
    for (int round = 0; round < 3; round++) begin
      write_register(REG_SETTLE, round == 0 ? 0 : 8 * round);
      for (int k = 0; k < 10; k++) begin
        int src_slot;
        src_slot = int'($urandom_range(0, 3));
        void'(send_random(src_slot, (src_slot + 1 + int'($urandom_range(0, 2))) % 4, 64, 1'b0));
      end
      wait_idle(10000.0, $sformatf("lock round %0d", round));
      cycles(20);
    end

    // Core reset in mid-traffic with requests still arriving
    reads_before = reads_seen;
    for (int k = 0; k < 6; k++) begin
      void'(send_strided(OP_GATHER, region(k, 0), region(8 + k, 0), 300, 1, 1'b0));
    end
    while (!(reads_seen > reads_before + 300)) begin
      @(posedge core_clk);
    end
    cycles(int'($urandom_range(0, 40)));
    reset_core(CORE_RESET_MIN_NS * 2);
    wait_vaults_open('1, 2000.0);
    for (int k = 0; k < 6; k++) begin
      void'(send_strided(OP_PERMUTE, region(16 + k, 0), region(24 + k, 0), 200, 1, 1'b0));
    end
    wait_idle(10000.0, "after the core reset");
  endtask

  // Every register, pslverr cases and resets around transfers
  task automatic test_apb();
    bit [31:0] data;
    bit error;
    bit [31:0] scratch;
    bit [11:0] bad_addresses [10];
    lock_rate = 20;

    // Reset values
    u_apb.expect_read(REG_IDENT, IDENT_VALUE, '1, 1'b0);
    u_apb.expect_read(REG_CTRL, 32'h1, '1, 1'b0);
    u_apb.expect_read(REG_SETTLE, 32'd16, '1, 1'b0);
    u_apb.expect_read(REG_STATUS, 32'h0000_00FF, '1, 1'b0);
    u_apb.expect_read(REG_DONE_COUNT, 0, '1, 1'b0);
    u_apb.expect_read(REG_ERROR_COUNT, 0, '1, 1'b0);
    u_apb.expect_read(REG_LAST_ERROR, 0, '1, 1'b0);
    u_apb.expect_read(REG_SCRATCH, 0, '1, 1'b0);

    // Writable bits
    write_register(REG_SCRATCH, 32'hA5C3_0FF1);
    u_apb.expect_read(REG_SCRATCH, 32'hA5C3_0FF1, '1, 1'b0);
    write_register(REG_SCRATCH, 32'h5A3C_F00E);
    u_apb.expect_read(REG_SCRATCH, 32'h5A3C_F00E, '1, 1'b0);
    write_register(REG_SETTLE, 32'hFFFF_FF03);
    u_apb.expect_read(REG_SETTLE, 32'h0000_0003, '1, 1'b0);
    write_register(REG_CTRL, 32'hFFFF_FFFE);
    u_apb.expect_read(REG_CTRL, 32'h0, '1, 1'b0);

    // Read-only registers ignore writes
    write_register(REG_IDENT, 32'h0);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    write_register(REG_DONE_COUNT, 32'h1234);
    write_register(REG_ERROR_COUNT, 32'h1234);
    write_register(REG_LAST_ERROR, 32'h3FF);
    u_apb.expect_read(REG_IDENT, IDENT_VALUE, '1, 1'b0);
    u_apb.expect_read(REG_DONE_COUNT, 0, '1, 1'b0);
    u_apb.expect_read(REG_ERROR_COUNT, 0, '1, 1'b0);
    u_apb.expect_read(REG_LAST_ERROR, 0, '1, 1'b0);

    // Unmapped and unaligned addresses
    bad_addresses = '{12'h020, 12'h024, 12'h100, 12'hFFC, 12'h001, 12'h002, 12'h003, 12'h01D, 12'h01E, 12'h007};
    foreach (bad_addresses[k]) begin
      u_apb.expect_read(bad_addresses[k], 0, '1, 1'b1);
      u_apb.expect_write(bad_addresses[k], 32'hFFFF_FFFF, 1'b1);
    end
    u_apb.expect_read(REG_SCRATCH, 32'h5A3C_F00E, '1, 1'b0);
    u_apb.expect_read(REG_CTRL, 32'h0, '1, 1'b0);

    // Disabled engine holds valid descriptors in the queue
    for (int k = 0; k < 5; k++) begin
      void'(send_strided(OP_GATHER, region(k, 0), region(8 + k, 0), 16, 1, 1'b0));
    end
    cycles(300);
    if (records.size() != 5) begin
      fail($sformatf("%0d of 5 descriptors completed while CTRL.enable is 0", 5 - records.size()));
    end
    u_apb.expect_read(REG_STATUS, {4'd0, 8'd0, 1'b0, 3'd0, 1'b0, 7'd5, 8'hFF}, '1, 1'b0);
    write_register(REG_CTRL, 32'h1);
    wait_idle(3000.0, "descriptors after enable");
    void'(send_strided(OP_GATHER, region(0, 0), region(12, 0), 0, 1, 1'b0));
    void'(send_strided(OP_SCATTER, region(0, 0), region(12, 0), 4, 0, 1'b0));
    wait_idle(3000.0, "rejected descriptors");
    u_apb.expect_read(REG_DONE_COUNT, completions_ok, '1, 1'b0);
    u_apb.expect_read(REG_ERROR_COUNT, completions_error, '1, 1'b0);
    u_apb.expect_read(REG_LAST_ERROR, last_error, '1, 1'b0);
    u_apb.expect_read(REG_STATUS, 32'h0000_00FF, '1, 1'b0);

    // Core reset in each phase of a pending access
    for (int step = 0; step < 12; step++) begin
      realtime asserted;
      realtime ended;
      write_register(REG_SCRATCH, 32'h1111_0000 + step);
      fork
        begin
          u_apb.read(REG_SCRATCH, data, error);
          ended = $realtime;
        end
        begin
          #(2.5 * step + 0.3);
          asserted = $realtime;
          reset_core(CORE_RESET_MIN_NS);
        end
      join
      // An answer that the register file gave just before the reset takes up to 4 pclk to come back
      if (ended > asserted + 5 * PCLK_PERIOD_NS && !error) begin
        fail($sformatf("APB read ending %0.1f ns after a core reset has no pslverr", ended - asserted));
      end
      if (!error && data != 32'h1111_0000 + step) begin
        fail($sformatf("APB read across a core reset returned 0x%08h", data));
      end
      if (error && data != 0) begin
        fail($sformatf("APB read with pslverr returned 0x%08h", data));
      end
      wait_vaults_open('1, 2000.0);
      u_apb.expect_read(REG_SCRATCH, 0, '1, 1'b0);
    end

    // Accesses during a core reset fail and change nothing
    write_register(REG_SCRATCH, 32'h2222_2222);
    write_register(REG_SETTLE, 32'd9);
    fork
      reset_core(CORE_RESET_MIN_NS * 3);
      begin
        #(4 * PCLK_PERIOD_NS);
        u_apb.expect_read(REG_IDENT, 0, '1, 1'b1);
        u_apb.expect_write(REG_SCRATCH, 32'h3333_3333, 1'b1);
      end
    join
    cycles(40);
    u_apb.expect_read(REG_SCRATCH, 0, '1, 1'b0);
    u_apb.expect_read(REG_SETTLE, 32'd16, '1, 1'b0);
    u_apb.expect_read(REG_CTRL, 32'h1, '1, 1'b0);
    u_apb.expect_read(REG_DONE_COUNT, 0, '1, 1'b0);
    cycles(400);
    u_apb.expect_read(REG_SCRATCH, 0, '1, 1'b0);
    u_apb.expect_read(REG_SETTLE, 32'd16, '1, 1'b0);

    // APB reset alone keeps the registers
    write_register(REG_SCRATCH, 32'h4444_5555);
    write_register(REG_SETTLE, 32'd7);
    cycles(int'($urandom_range(0, 20)));
    reset_apb(APB_RESET_MIN_NS);
    u_apb.expect_read(REG_SCRATCH, 32'h4444_5555, '1, 1'b0);
    u_apb.expect_read(REG_SETTLE, 32'd7, '1, 1'b0);
    cycles(300);
    u_apb.expect_read(REG_SCRATCH, 32'h4444_5555, '1, 1'b0);
    scratch = 32'h4444_5555;

    // APB reset in each phase of a write
    for (int step = 0; step < 8; step++) begin
      fork
        u_apb.write(REG_SCRATCH, 32'h6666_0000 + step, error);
        begin
          #(2.5 * step + 0.7);
          reset_apb(APB_RESET_MIN_NS);
        end
      join
      cycles(50);
      u_apb.read(REG_SCRATCH, data, error);
      if (error || (data != scratch && data != 32'h6666_0000 + step)) begin
        fail($sformatf("SCRATCH 0x%08h after an APB reset during a write (pslverr %b)", data, error));
      end
      scratch = data;
      cycles(100);
      u_apb.expect_read(REG_SCRATCH, scratch, '1, 1'b0);
    end

    // APB reset of two pclk, below the minimum but seen on two edges
    // The coupling echo cannot come back within so short a pulse, so the bridge waits for it
    // after the reset has ended.
    write_register(REG_SCRATCH, 32'h8888_0002);
    cycles(int'($urandom_range(0, 20)));
    reset_apb(2 * PCLK_PERIOD_NS);
    u_apb.expect_read(REG_SCRATCH, 32'h8888_0002, '1, 1'b0);
    write_register(REG_SCRATCH, 32'h8888_0003);
    u_apb.expect_read(REG_SCRATCH, 32'h8888_0003, '1, 1'b0);
    void'(send_strided(OP_PERMUTE, region(3, 0), region(13, 0), 40, 1, 1'b0));
    wait_idle(3000.0, "descriptor after the APB tests");
    u_apb.expect_read(REG_DONE_COUNT, 1, '1, 1'b0);
  endtask

  // Send a copy across every vault and check that it completes
  task automatic check_copy(int slot, string label);
    void'(send_strided(OP_GATHER, region(slot, 0), region(slot + 1, int'($urandom_range(0, 7))), 64, 1, 1'b0));
    wait_idle(4000.0, label);
  endtask

  // Fewest beats that any vault model still owes
  function automatic int fewest_owed();
    int counts [8];
    counts[0] = g_vault[0].u_vault.owed_count();
    counts[1] = g_vault[1].u_vault.owed_count();
    counts[2] = g_vault[2].u_vault.owed_count();
    counts[3] = g_vault[3].u_vault.owed_count();
    counts[4] = g_vault[4].u_vault.owed_count();
    counts[5] = g_vault[5].u_vault.owed_count();
    counts[6] = g_vault[6].u_vault.owed_count();
    counts[7] = g_vault[7].u_vault.owed_count();
    return counts.min()[0];
  endfunction

  // Hold a descriptor that uses lane L alone, reset another vault and expect an abort
  task automatic single_lane_abort(int lane);
    int other;
    int aborted;
    int ok_before;
    int reads_before;
    bit by_ready;
    realtime start;
    other = (lane + 3) % 8;
    by_ready = lane % 2 == 1;
    aborted = completions_aborted;
    ok_before = completions_ok;
    reads_before = reads_seen;

    // Stall lane L's vault by ready on odd lanes and by latency on even lanes
    if (by_ready) begin
      vault_read_ready_pct[lane] = 0;
      void'(send_transpose(region(18, lane), region(19, lane), 4, 4, 1, 1, 1'b0));
    end else begin
      vault_latency_min[lane] = 200;
      vault_latency_max[lane] = 200;
      void'(send_strided(OP_PERMUTE, region(18, lane), region(19, lane), 1, 1, 1'b0));
    end

    // Wait until its read is offered or taken
    start = $realtime;
    while (!(by_ready ? rd_req_valid[lane] === 1'b1 : reads_seen > reads_before) && $realtime - start < 1000.0) begin
      @(posedge core_clk);
    end
    if (records.size() != 1 || records[0].desc.lanes() != 8'(1 << lane)) begin
      fail($sformatf("lane %0d alone: %0d descriptors outstanding, lanes %08b", lane, records.size(),
                     records.size() > 0 ? records[0].desc.lanes() : 8'h00));
    end else if (by_ready ? rd_req_valid[lane] !== 1'b1 : reads_seen == reads_before) begin
      fail($sformatf("lane %0d alone: no read reached vault %0d, so the case was not exercised", lane, lane));
    end

    // Reset another vault while the read is owed
    reset_vault(other, 2 * VAULT_RESET_MIN_NS);
    cycles(100);
    if (records.size() != 1) begin
      fail($sformatf("lane %0d alone: descriptor ended while vault %0d still held its read", lane, lane));
    end
    vault_read_ready_pct[lane] = 100;
    vault_latency_min[lane] = 4;
    vault_latency_max[lane] = 20;
    wait_idle(3000.0, $sformatf("lane %0d alone across a vault %0d reset", lane, other));
    if (completions_aborted != aborted + 1 || completions_ok != ok_before) begin
      fail($sformatf("lane %0d alone across a vault %0d reset: %0d aborted and %0d OK, expected one abort", lane,
                     other, completions_aborted - aborted, completions_ok - ok_before));
    end
  endtask

  // Hold four one-lane descriptors, one in each flight, and abort them all by a reset of a fifth vault
  task automatic four_flight_abort(int first);
    int aborted;
    int ok_before;
    int other;
    bit [7:0] held;
    realtime start;
    other = (first + 5) % 8;
    aborted = completions_aborted;
    ok_before = completions_ok;
    held = '0;
    for (int flight = 0; flight < 4; flight++) begin
      int lane;
      lane = (first + flight) % 8;
      held[lane] = 1'b1;
      vault_read_ready_pct[lane] = 0;
      void'(send_strided(OP_PERMUTE, region(20 + flight, lane), region(24 + flight, lane), 1, 1, 1'b0));
    end

    // Wait until every held lane offers its read
    start = $realtime;
    while ((rd_req_valid & held) != held && $realtime - start < 1000.0) begin
      @(posedge core_clk);
    end
    if ((rd_req_valid & held) != held || records.size() != 4) begin
      fail($sformatf("lanes %08b: reads offered %08b with %0d descriptors outstanding, so the case was not exercised",
                     held, rd_req_valid & held, records.size()));
    end

    // Reset the fifth vault while each flight still waits for its lane
    reset_vault(other, 2 * VAULT_RESET_MIN_NS);
    cycles(100);
    if (records.size() != 4) begin
      fail($sformatf("lanes %08b: %0d of 4 descriptors ended while their reads were still held", held,
                     4 - records.size()));
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (held[lane]) begin
        vault_read_ready_pct[lane] = 100;
      end
    end
    wait_idle(3000.0, $sformatf("four flights on lanes %08b across a vault %0d reset", held, other));
    if (completions_aborted != aborted + 4 || completions_ok != ok_before) begin
      fail($sformatf("four flights on lanes %08b: %0d aborted and %0d OK, expected four aborts", held,
                     completions_aborted - aborted, completions_ok - ok_before));
    end
  endtask

  // Start traffic on every vault and wait until it is reading
  task automatic start_traffic(int slot, int reads);
    int reads_before;
    reads_before = reads_seen;
    void'(send_strided(OP_GATHER, region(slot, 0), region(slot + 1, 3), 1024, 1, 1'b0));
    void'(send_strided(OP_PERMUTE, region(slot + 2, 5), region(slot + 3, 0), 512, 1, 1'b0));
    void'(send_transpose(region(slot + 4, 1), region(slot + 5, 6), 24, 40, 2, 1, 1'b0));
    while (!(reads_seen >= reads_before + reads)) begin
      @(posedge core_clk);
    end
  endtask

  // Each reset alone in mid-traffic, and the cases around stale tags and skipped lanes
  task automatic test_resets();
    int aborted;
    int reads_before;
    bit [31:0] data;
    bit error;
    lock_rate = 100;
    for (int v = 0; v < 8; v++) begin
      vault_latency_min[v] = 4;
      vault_latency_max[v] = 20;
    end

    for (int which = 0; which < 10; which++) begin
      int slot;
      slot = 8 * (which % 4);
      aborted = completions_aborted;
      start_traffic(slot, 200 + int'($urandom_range(0, 400)));

      // Keep a descriptor waiting so that it is offered in the first cycle after the reset
      void'(send_strided(OP_GATHER, region(slot + 6, 0), region(slot + 7, 2), 128, 1, 1'b0));
      if (which == 0) begin
        reset_core(2 * CORE_RESET_MIN_NS);
        u_apb.read(REG_IDENT, data, error);
        if (!error && data != IDENT_VALUE) begin
          fail($sformatf("IDENT 0x%08h right after a core reset", data));
        end
        wait_vaults_open('1, 2000.0);
      end else if (which == 1) begin
        reset_apb(2 * APB_RESET_MIN_NS);
        u_apb.expect_read(REG_IDENT, IDENT_VALUE, '1, 1'b0);
      end else begin
        reset_vault(which - 2, 2 * VAULT_RESET_MIN_NS);
        u_apb.expect_read(REG_IDENT, IDENT_VALUE, '1, 1'b0);
      end
      wait_idle(10000.0, $sformatf("traffic across reset %0d", which));
      if (which >= 2 && completions_aborted == aborted) begin
        fail($sformatf("vault %0d reset in mid-traffic aborted no descriptor", which - 2));
      end
      check_copy(slot + 8, $sformatf("copy after reset %0d", which));
    end

    // Reads owed to lane 0 return after a core reset into reused tags
    note("owed reads across a core reset");
    vault_latency_min[0] = 30;
    vault_latency_max[0] = 40;
    void'(send_strided(OP_GATHER, region(0, 0), region(1, 0), 400, 8, 1'b0));
    while (!(g_vault[0].u_vault.owed_count() >= 24)) begin
      @(posedge core_clk);
    end
    vault_response_pct[0] = 0;
    reset_core(CORE_RESET_MIN_NS);
    note($sformatf("vault 0 still owes %0d beats", g_vault[0].u_vault.owed_count()));
    if (g_vault[0].u_vault.owed_count() == 0) begin
      fail("vault 0 owed nothing after the core reset, so the case was not exercised");
    end
    void'(send_strided(OP_GATHER, region(2, 0), region(3, 1), 96, 8, 1'b0));
    cycles(30);
    vault_response_pct[0] = 100;
    wait_vaults_open('1, 3000.0);
    wait_idle(6000.0, "descriptor after owed reads");
    vault_latency_min[0] = 4;
    vault_latency_max[0] = 20;

    // Owed reads on every lane across a core reset, returned late and out of order
    // Every vault must owe more than 16 beats when the returns resume, because the
    // port's idle level is then walked down through every count.
    note("owed reads on every lane across a core reset");
    for (int v = 0; v < 8; v++) begin
      vault_latency_min[v] = COVERED_ROUND_TRIP - 4;
      vault_latency_max[v] = COVERED_ROUND_TRIP;
    end
    void'(send_strided(OP_GATHER, region(18, 0), region(19, 0), 2048, 1, 1'b0));
    begin
      realtime start;
      start = $realtime;
      while (fewest_owed() < 20 && $realtime - start < 2000.0) begin
        @(posedge core_clk);
      end
    end
    for (int v = 0; v < 8; v++) begin
      vault_response_pct[v] = 0;
    end
    reset_core(CORE_RESET_MIN_NS);
    note($sformatf("every vault still owes at least %0d beats", fewest_owed()));
    if (fewest_owed() <= 16) begin
      fail($sformatf("a vault owed only %0d beats after the core reset, so the case was not exercised",
                     fewest_owed()));
    end
    void'(send_strided(OP_GATHER, region(20, 0), region(21, 5), 512, 1, 1'b0));
    cycles(30);
    for (int v = 0; v < 8; v++) begin
      vault_response_pct[v] = 40;
    end
    wait_vaults_open('1, 3000.0);
    wait_idle(6000.0, "copy after owed reads on every lane");
    for (int v = 0; v < 8; v++) begin
      vault_response_pct[v] = 100;
      vault_latency_min[v] = 4;
      vault_latency_max[v] = 20;
    end

    // Vault 3 reset during an eight-vault gather
    note("vault 3 reset during an eight-vault gather");
    aborted = completions_aborted;
    reads_before = reads_seen;
    void'(send_strided(OP_GATHER, region(4, 0), region(5, 0), 2048, 1, 1'b0));
    void'(send_strided(OP_GATHER, region(6, 0), region(7, 0), 512, 3, 1'b0));
    void'(send_strided(OP_PERMUTE, region(8, 0), region(9, 0), 256, 1, 1'b0));
    while (!(reads_seen >= reads_before + 600)) begin
      @(posedge core_clk);
    end
    reset_vault(3, VAULT_RESET_MIN_NS);
    void'(send_strided(OP_GATHER, region(10, 0), region(11, 0), 256, 1, 1'b0));
    wait_idle(10000.0, "descriptors across the vault 3 reset");
    if (completions_aborted == aborted) begin
      fail("vault 3 reset aborted no descriptor");
    end
    check_copy(12, "copy after the vault 3 reset");

    // One lane alone in flight at a reset of another vault
    for (int lane = 0; lane < 8; lane++) begin
      note($sformatf("descriptor on lane %0d alone across a vault %0d reset", lane, (lane + 3) % 8));
      single_lane_abort(lane);
    end

    // Every flight aborted with each lane as its last
    for (int first = 0; first < 8; first++) begin
      note($sformatf("four flights from lane %0d across a vault %0d reset", first, (first + 5) % 8));
      four_flight_abort(first);
    end

    // Skipped lanes keep their destination slots
    note("one 4 x 4 tile after a core reset, then a copy");
    reset_core(CORE_RESET_MIN_NS);
    wait_vaults_open('1, 2000.0);
    void'(send_transpose(region(14, 0), region(15, 1), 4, 4, 1, 1, 1'b0));
    void'(send_strided(OP_GATHER, region(16, 0), region(17, 0), 64, 1, 1'b0));
    wait_idle(4000.0, "tile and copy");
  endtask

  // Resets at their minimum length, swept over the cycles of a transfer
  task automatic test_minreset();
    bit [31:0] data;
    bit error;
    lock_rate = 60;
    write_register(REG_SETTLE, 2);
    for (int v = 0; v < 8; v++) begin
      vault_latency_min[v] = 3;
      vault_latency_max[v] = 12;
    end

    // Core reset
    for (int step = 0; step < 16; step++) begin
      realtime accepted;
      void'(send_strided(OP_GATHER, region(step % 8, 0), region(8 + step % 8, 2), 96, 1, 1'b0));
      while (!(records.size() > 0)) begin
        @(posedge core_clk);
      end
      #(2.0 * step + real'($urandom_range(0, 999)) / 1000.0);
      reset_core(CORE_RESET_MIN_NS);
      wait_vaults_open('1, 2000.0);
      check_copy(16, $sformatf("copy after core reset step %0d", step));
    end

    // Vault resets
    for (int step = 0; step < 16; step++) begin
      void'(send_strided(OP_PERMUTE, region(step % 8, 0), region(8 + step % 8, 5), 96, 1, 1'b0));
      while (!(records.size() > 0)) begin
        @(posedge core_clk);
      end
      #(2.0 * step + real'($urandom_range(0, 999)) / 1000.0);
      reset_vault(step % 8, VAULT_RESET_MIN_NS);
      wait_idle(4000.0, $sformatf("vault reset step %0d", step));
      check_copy(18, $sformatf("copy after vault reset step %0d", step));
    end

    // APB reset across a register write
    for (int step = 0; step < 12; step++) begin
      fork
        u_apb.write(REG_SCRATCH, 32'h7700_0000 + step, error);
        begin
          #(2.5 * step + 0.4);
          reset_apb(APB_RESET_MIN_NS);
        end
      join
      u_apb.read(REG_SCRATCH, data, error);
      if (error || (data[31:8] != 24'h770000 && data != 0)) begin
        fail($sformatf("SCRATCH 0x%08h after an APB reset (pslverr %b)", data, error));
      end
      write_register(REG_SCRATCH, 32'h5500_0000 + step);
      u_apb.expect_read(REG_SCRATCH, 32'h5500_0000 + step, '1, 1'b0);
    end

    // Every reset together, and the core with one vault, in mid-traffic
    for (int step = 0; step < 4; step++) begin
      void'(send_strided(OP_GATHER, region(20, 0), region(21, 1), 256, 1, 1'b0));
      void'(send_transpose(region(22, 3), region(23, 6), 12, 20, 1, 1, 1'b0));
      while (!(records.size() > 0)) begin
        @(posedge core_clk);
      end
      #(4.0 * step + real'($urandom_range(0, 999)) / 1000.0);
      if (step % 2 == 0) begin
        reset_all(CORE_RESET_MIN_NS, APB_RESET_MIN_NS, VAULT_RESET_MIN_NS);
      end else begin
        fork
          reset_core(CORE_RESET_MIN_NS);
          reset_vault(step, VAULT_RESET_MIN_NS);
        join
      end
      wait_vaults_open('1, 2000.0);
      u_apb.expect_read(REG_IDENT, IDENT_VALUE, '1, 1'b0);
      check_copy(24, $sformatf("copy after joint reset %0d", step));
    end
  endtask

  // One vault clock stopped
  task automatic test_stopclk();
    lock_rate = 60;
    cycles(20);
    vclk_run[5] = 1'b0;
    note("vclk5 stopped");
    cycles(10);

    // The first reads vault 5 and blocks, the third shares lane 0 with it, the others share no lane with it
    void'(send_strided(OP_GATHER, region(0, 5), region(1, 0), 4, 8, 1'b0));
    void'(send_strided(OP_GATHER, region(2, 6), region(3, 6), 2, 8, 1'b0));
    void'(send_strided(OP_PERMUTE, region(4, 0), region(5, 0), 1, 1, 1'b0));
    void'(send_strided(OP_GATHER, region(6, 4), region(7, 6), 2, 8, 1'b0));
    for (int k = 0; k < 2000 && (records.size() > 2 || desc_queue.size() > 0); k++) begin
      cycles(1);
    end
    cycles(300);
    if (records.size() != 2 || records[0].desc.src_byte != region(0, 5) || records[1].desc.src_byte != region(4, 0)) begin
      fail($sformatf("with vclk5 stopped %0d descriptors are outstanding, expected the two that need lanes 5 and 0",
                     records.size()));
    end

    // Core reset with the clock still stopped
    reset_core(CORE_RESET_MIN_NS);
    wait_vaults_open(8'b1101_1111, 3000.0);
    cycles(200);
    void'(send_transpose(region(8, 6), region(9, 0), 16, 4, 1, 1, 1'b0));
    void'(send_strided(OP_GATHER, region(10, 7), region(11, 0), 4, 8, 1'b0));
    void'(send_strided(OP_PERMUTE, region(12, 0), region(13, 0), 4, 1, 1'b0));
    void'(send_strided(OP_GATHER, region(14, 4), region(15, 6), 1, 8, 1'b0));
    wait_idle(4000.0, "descriptors that avoid vault 5");
    if (vault_open[5]) begin
      fail("vault 5 passed host accesses while its lane cannot be ready");
    end

    // Restart the clock
    vclk_run[5] = 1'b1;
    note("vclk5 restarted");
    wait_vaults_open('1, 3000.0);
    check_copy(16, "copy after vclk5 restarts");
  endtask

  // Rejected descriptors and an in-place permutation
  task automatic test_errors();
    longint unsigned top;
    lock_rate = 40;
    top = (64'h2000_0000 << 4);
    void'(send_strided(OP_GATHER, region(0, 0), region(1, 0), 0, 1, 1'b1));
    void'(send_strided(OP_PERMUTE, region(0, 0), region(1, 0), 0, 1, 1'b1));
    void'(send_strided(OP_GATHER, region(0, 0) + 4, region(1, 0), 8, 1, 1'b0));
    void'(send_strided(OP_PERMUTE, region(0, 0), region(1, 0) + 8, 8, 1, 1'b0));
    void'(send_transpose(region(0, 0) + 1, region(1, 0), 4, 4, 1, 1, 1'b0));
    void'(send_strided(OP_GATHER, region(2, 0), region(3, 0), 32, 1, 1'b0));
    void'(send_strided(OP_GATHER, top - 16 * 256, region(1, 0), 100, 3, 1'b0));
    void'(send_strided(OP_SCATTER, region(0, 0), top - 16 * 64, 30, 3, 1'b0));
    void'(send_transpose(region(0, 0), top - 16 * 64, 8, 8, 1, 1, 1'b0));
    void'(send_strided(OP_PERMUTE, top - 16 * 64, region(1, 0), 64, 1, 1'b0));
    void'(send_transpose(region(4, 0), region(4, 8), 8, 8, 1, 1, 1'b0));
    void'(send_strided(OP_GATHER, region(5, 0), region(5, 50), 100, 1, 1'b0));
    void'(send_strided(OP_PERMUTE, region(6, 0), region(6, 1), 10, 1, 1'b0));
    void'(send_strided(OP_SCATTER, region(0, 0), region(1, 0), 4, 0, 1'b0));
    void'(send_strided(OP_GATHER, region(0, 0), region(7, 0), 5, 0, 1'b0));
    void'(send_transpose(region(0, 0), region(1, 0), 0, 4, 1, 1, 1'b0));
    void'(send_transpose(region(0, 0), region(1, 0), 4, 0, 1, 1, 1'b0));
    void'(send_transpose(region(0, 0), region(1, 0), 4097, 4, 1, 129, 1'b0));
    void'(send_transpose(region(0, 0), region(1, 0), 4, 4097, 129, 1, 1'b0));
    void'(send_transpose(region(0, 0), region(1, 0), 8, 33, 1, 1, 1'b0));
    void'(send_transpose(region(0, 0), region(1, 0), 40, 8, 1, 1, 1'b0));
    void'(send_transpose(region(8, 0), region(9, 0), 32, 32, 1, 1, 1'b0));
    wait_idle(6000.0, "error descriptors");

    // In-place permutation
    void'(send_strided(OP_PERMUTE, region(10, 3), region(10, 3), 300, 1, 1'b0));
    void'(send_strided(OP_PERMUTE, region(11, 0), region(11, 0), 1, 1, 1'b0));
    wait_idle(4000.0, "in-place permutations");

    // Legal transposes at the largest field values
    wide_transposes();
    u_apb.expect_read(REG_DONE_COUNT, completions_ok, '1, 1'b0);
    u_apb.expect_read(REG_ERROR_COUNT, completions_error, '1, 1'b0);
    u_apb.expect_read(REG_LAST_ERROR, last_error, '1, 1'b0);
  endtask

  // Test mode: scan_clk clocks every tree
  task automatic test_testmode();
    lock_rate = 40;
    u_apb.expect_read(REG_IDENT, IDENT_VALUE, '1, 1'b0);
    write_register(REG_SCRATCH, 32'hC0DE_1234);
    u_apb.expect_read(REG_SCRATCH, 32'hC0DE_1234, '1, 1'b0);
    write_register(REG_SETTLE, 4);
    u_apb.expect_read(REG_SETTLE, 4, '1, 1'b0);
    void'(send_strided(OP_GATHER, region(0, 0), region(1, 2), 32, 1, 1'b0));
    void'(send_transpose(region(2, 0), region(3, 5), 8, 8, 1, 1, 1'b0));
    void'(send_strided(OP_PERMUTE, region(4, 0), region(5, 0), 16, 1, 1'b0));
    wait_idle(40000.0, "descriptors in test mode");
    u_apb.expect_read(REG_DONE_COUNT, 3, '1, 1'b0);
  endtask

  // Main sequence
  initial begin
    real period;
    test_name = "workload";
    seed = 1;
    watchdog_ns = 40000.0;
    // The design's assertions hold from the power-up reset on: every flop has a synchronous reset
    // that reaches the lanes through the reset pipeline, so until then registers hold their
    // power-up values, which the gate-level runs draw at random. The checks start when the
    // power-up reset is released; each assertion's own disable covers the reset's tail.
    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    void'($urandom(seed));

    // Quiet inputs
    core_rst_n = 1'b0;
    prst_n = 1'b0;
    vrst_n = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    checking = 1'b0;
    core_run = 1'b1;
    pclk_run = 1'b1;
    scan_run = 1'b0;
    vclk_run = '1;
    for (int v = 0; v < 8; v++) begin
      vclk_phase[v] = 0.1 + 0.137 * v;
    end
    if (test_name == "testmode") begin
      test_mode = 1'b1;
      scan_run = 1'b1;
      core_run = 1'b0;
      pclk_run = 1'b0;
      vclk_run = '0;
      core_period = SCAN_PERIOD_NS;
    end
    if (test_name != "workload") begin
      for (int v = 0; v < 8; v++) begin
        vclk_phase[v] = real'($urandom_range(0, 1249)) / 1000.0;
      end
    end
    note($sformatf("test %s seed %0d clk_core period %0.3f ns", test_name, seed, core_period));
    clocks_ready = 1'b1;

    // Power-up reset
    if (test_name == "minreset") begin
      #(real'($urandom_range(1, 9000)) / 1000.0);
      reset_all(CORE_RESET_MIN_NS, APB_RESET_MIN_NS, VAULT_RESET_MIN_NS);
    end else if (test_name == "testmode") begin
      reset_all(400.0, 400.0, 400.0);
    end else begin
      reset_all(100.0, 100.0, 100.0);
    end
    $asserton;
    cycles(4);
    checking = 1'b1;
    powered_up = 1'b1;

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "backtoback": test_backtoback();
      "transpose": test_transpose();
      "lock": test_lock();
      "apb": test_apb();
      "resets": test_resets();
      "minreset": test_minreset();
      "stopclk": test_stopclk();
      "errors": test_errors();
      "testmode": test_testmode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
