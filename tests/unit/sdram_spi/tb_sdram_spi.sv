// Unit testbench of the SPI register port, the bridge, the SDRAM controller and the descriptor store.
`timescale 1ns / 1ps

module tb_sdram_spi;

  localparam int DOM_CORE  = 0;
  localparam int DOM_SDRAM = 1;
  localparam int DOM_RX    = 2;
  localparam int DOM_TX    = 3;

  // CLOCKS
  logic mgmt_clk, core_clk, sdram_clk_int, sdram_clk_shift, rx_clk, tx_clk;

  initial {mgmt_clk, core_clk, sdram_clk_int, sdram_clk_shift, rx_clk, tx_clk} = '0;

  always #20.0   mgmt_clk = !mgmt_clk;
  always #5.5556 core_clk = !core_clk;
  always #4.0    sdram_clk_int = !sdram_clk_int;
  always #3.3333 rx_clk = !rx_clk;
  always #3.3    tx_clk = !tx_clk;

  // the pad clock lags the controller clock by half a period
  always @(sdram_clk_int) sdram_clk_shift <= #4.0 sdram_clk_int;

  // RESETS
  logic       board_rst = 1;
  logic       mgmt_hold = 0;
  logic [3:0] dom_hold  = '0;
  logic       rx_silent = 0;
  logic [3:0] soft_reset;
  logic       mgmt_rst;
  logic [3:0] dom_rst;
  logic [3:0] dom_clk;

  assign dom_clk = {tx_clk, rx_clk, sdram_clk_int, core_clk};

  tb_reset_sync mgmt_sync (.clk(mgmt_clk), .rst_in(board_rst || mgmt_hold), .rst_out(mgmt_rst));

  for (genvar d = 0; d < 4; d++) begin : g_reset
    tb_reset_sync sync (.clk(dom_clk[d]), .rst_in(board_rst || soft_reset[d] || dom_hold[d]),
                        .rst_out(dom_rst[d]));
  end

  // SPI REGISTER PORT
  logic        spi_sclk, spi_cs_n, spi_mosi, spi_miso, spi_miso_oe, miso_line;
  logic        irq, core_irq = 0, link_lost_event = 0;
  logic [6:0]  clock_status = 7'h5A;
  logic [3:0]  dom_req, dom_ack;
  logic        dom_write;
  logic [15:0] dom_addr;
  logic [31:0] dom_wdata;
  logic [31:0] dom_rdata [4];

  assign miso_line = spi_miso_oe ? spi_miso : 1'b0;

  spi_master spi (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(miso_line));

  spi_regs #(.VARIANT(0)) regs (
    .mgmt_clk, .mgmt_rst,
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_oe,
    .irq, .soft_reset, .clock_status, .link_lost_event, .core_irq,
    .dom_clk, .dom_rst, .dom_req, .dom_write, .dom_addr, .dom_wdata, .dom_ack, .dom_rdata);

  // register targets standing in for the core, rx and tx domains
  for (genvar d = 0; d < 4; d++) begin : g_target
    if (d != DOM_SDRAM) begin : g_model
      tb_reg_target #(.DOMAIN(d), .LATENCY(d + 1)) target (
        .clk(dom_clk[d]), .rst(dom_rst[d]), .hold(d == DOM_RX && rx_silent),
        .req(dom_req[d]), .write(dom_write), .addr(dom_addr), .wdata(dom_wdata),
        .ack(dom_ack[d]), .rdata(dom_rdata[d]));
    end
  end

  // SDRAM CONTROLLER
  logic         log_valid = 0, log_ready;
  logic [255:0] log_data = '0;
  logic         ctx_cmd_valid = 0, ctx_cmd_ready, ctx_cmd_write = 0;
  logic [20:0]  ctx_cmd_addr = '0;
  logic [12:0]  ctx_cmd_beats = '0;
  logic         ctx_wr_valid = 0, ctx_wr_ready;
  logic [63:0]  ctx_wr_data = '0;
  logic         ctx_rd_valid, ctx_rd_ready = 0;
  logic [63:0]  ctx_rd_data;
  logic         ctx_lost;

  logic         direct_reg = 0, direct_req = 0, direct_write = 0;
  logic [15:0]  direct_addr = '0;
  logic [31:0]  direct_wdata = '0;
  logic         sdram_reg_ack;
  logic [31:0]  sdram_reg_rdata;

  wire          sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]   sdram_ba;
  wire  [12:0]  sdram_a;
  wire  [3:0]   sdram_dqm;
  wire  [31:0]  sdram_dq;

  sdram_ctrl ctrl (
    .clk(sdram_clk_int), .rst(dom_rst[DOM_SDRAM]), .clk_shift(sdram_clk_shift),
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .core_clk, .core_rst(dom_rst[DOM_CORE]),
    .log_valid, .log_ready, .log_data,
    .ctx_cmd_valid, .ctx_cmd_ready, .ctx_cmd_write, .ctx_cmd_addr, .ctx_cmd_beats,
    .ctx_wr_valid, .ctx_wr_ready, .ctx_wr_data,
    .ctx_rd_valid, .ctx_rd_ready, .ctx_rd_data, .ctx_lost,
    .reg_req(direct_reg ? direct_req : dom_req[DOM_SDRAM]),
    .reg_write(direct_reg ? direct_write : dom_write),
    .reg_addr(direct_reg ? direct_addr : dom_addr),
    .reg_wdata(direct_reg ? direct_wdata : dom_wdata),
    .reg_ack(sdram_reg_ack), .reg_rdata(sdram_reg_rdata));

  assign dom_ack[DOM_SDRAM]   = sdram_reg_ack && !direct_reg;
  assign dom_rdata[DOM_SDRAM] = sdram_reg_rdata;

  sdram_model part (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq));

  // CHECK BOOKKEEPING
  int checks, failures;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("%t FAIL %s", $realtime, what);
    end
  endtask

  int ctx_lost_count;
  always @(posedge core_clk) if (ctx_lost) ctx_lost_count++;

  // no transfer is accepted on a port whose logic is in reset; an sdram reset is on
  // the far side of these ports and reaches them on the second core clock edge
  logic [1:0] sdram_rst_seen;
  initial sdram_rst_seen = '0;
  always @(posedge core_clk) sdram_rst_seen <= {sdram_rst_seen[0], dom_rst[DOM_SDRAM]};

  always @(posedge core_clk) begin
    if ((dom_rst[DOM_SDRAM] && sdram_rst_seen[1]) || dom_rst[DOM_CORE]) begin
      if (log_valid && log_ready) begin failures++; $display("%t FAIL log accepted in reset", $realtime); end
      if (ctx_cmd_valid && ctx_cmd_ready) begin failures++; $display("%t FAIL command accepted in reset", $realtime); end
      if (ctx_wr_valid && ctx_wr_ready) begin failures++; $display("%t FAIL data accepted in reset", $realtime); end
      if (ctx_rd_valid) begin failures++; $display("%t FAIL read data offered in reset", $realtime); end
    end
  end

  // SPI HELPERS
  task automatic reg_read(input logic [15:0] address, output logic [31:0] data, output logic [7:0] status);
    spi.read(address, data, status);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, output logic [7:0] status);
    spi.write(address, data, status);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [7:0]  status;
    reg_read(address, data, status);
    check(data == expected && status == 8'h00,
          $sformatf("%s: read %h status %h, expected %h", what, data, status, expected));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input string what);
    logic [7:0] status;
    reg_write(address, data, status);
    check(status == 8'h00, $sformatf("%s: write status %h", what, status));
  endtask

  // DATA PATTERNS
  function automatic logic [63:0] beat_pattern(input logic [20:0] address, input logic [15:0] seed);
    logic [63:0] value;
    value = {seed, 11'd0, address, 16'h0} ^ ({43'd0, address} * 64'h9E37_79B9_7F4A_7C15);
    return value;
  endfunction

  function automatic logic [255:0] record_pattern(input int index);
    logic [255:0] record;
    for (int w = 0; w < 8; w++) record[32*w +: 32] = {8'(index), 8'(w), 16'(index * 7 + w) ^ 16'h5AA5};
    return record;
  endfunction

  // CORE-SIDE DRIVERS
  // Inputs change at the falling edge and the handshake is judged there,
  // so a transfer happens at the rising edge that follows.
  task automatic push_command(input bit write, input logic [20:0] address, input logic [12:0] beats);
    @(negedge core_clk);
    ctx_cmd_valid = 1;
    ctx_cmd_write = write;
    ctx_cmd_addr  = address;
    ctx_cmd_beats = beats;
    while (!ctx_cmd_ready) @(negedge core_clk);
    @(negedge core_clk);
    ctx_cmd_valid = 0;
  endtask

  bit stop_transfer = 0;

  task automatic push_data(input logic [20:0] address, input int beats, input logic [15:0] seed,
                           input int gap_percent);
    for (int i = 0; i < beats && !stop_transfer; i++) begin
      @(negedge core_clk);
      while ($urandom_range(99) < gap_percent) begin
        ctx_wr_valid = 0;
        @(negedge core_clk);
      end
      ctx_wr_valid = 1;
      ctx_wr_data  = beat_pattern(address + 21'(i), seed);
      while (!ctx_wr_ready && !stop_transfer) @(negedge core_clk);
    end
    @(negedge core_clk);
    ctx_wr_valid = 0;
  endtask

  int read_errors;

  task automatic pull_data(input logic [20:0] address, input int beats, input logic [15:0] seed,
                           input int stall_percent);
    int received;
    received = 0;
    read_errors = 0;
    while (received < beats && !stop_transfer) begin
      @(negedge core_clk);
      ctx_rd_ready = $urandom_range(99) >= stall_percent;
      if (ctx_rd_ready && ctx_rd_valid) begin
        if (ctx_rd_data !== beat_pattern(address + 21'(received), seed)) begin
          if (read_errors < 4)
            $display("%t read beat %0d: %h, expected %h", $realtime, received, ctx_rd_data,
                     beat_pattern(address + 21'(received), seed));
          read_errors++;
        end
        received++;
      end
    end
    @(negedge core_clk);
    ctx_rd_ready = 0;
  endtask

  task automatic push_record(input logic [255:0] record);
    @(negedge core_clk);
    log_valid = 1;
    log_data  = record;
    while (!log_ready) @(negedge core_clk);
    @(negedge core_clk);
    log_valid = 0;
  endtask

  task automatic wait_sdram_ready();
    wait (ctrl.running);
    repeat (10) @(posedge sdram_clk_int);
  endtask

  task automatic clear_bus_count();
    part.data_words       = 0;
    part.first_data_clock = -1;
    part.last_data_clock  = -1;
  endtask

  function automatic real bus_efficiency();
    return real'(part.data_words) / real'(part.last_data_clock - part.first_data_clock + 1);
  endfunction

  // TESTS
  task automatic test_mgmt_registers();
    $display("%t -- management registers", $realtime);
    expect_read(16'h0000, 32'h4849_4641, "ID");
    expect_read(16'h0004, 32'h0001_0000, "VERSION");
    expect_read(16'h000C, 32'h0000_005A, "CLOCK_STATUS");
    expect_write(16'h0014, 32'h0000_0007, "IRQ_ENABLE");
    expect_read(16'h0014, 32'h0000_0007, "IRQ_ENABLE read back");
    expect_read(16'h0020, 32'h0000_0000, "unlisted mgmt address");
    expect_read(16'h0900, 32'h0000_0000, "address above the map");
    expect_read(16'h0018, 32'h0000_0000, "BRIDGE_ERROR clear");
    @(negedge mgmt_clk) link_lost_event = 1;
    @(negedge mgmt_clk) link_lost_event = 0;
    repeat (4) @(posedge mgmt_clk);
    check(irq == 1'b1, "irq raised by a link loss");
    expect_read(16'h0010, 32'h0000_0001, "IRQ_STATUS link lost");
    expect_write(16'h0010, 32'h0000_0001, "IRQ_STATUS clear");
    expect_read(16'h0010, 32'h0000_0000, "IRQ_STATUS cleared");
    check(irq == 1'b0, "irq released");
    core_irq = 1;
    repeat (4) @(posedge mgmt_clk);
    core_irq = 0;
    expect_read(16'h0010, 32'h0000_0002, "IRQ_STATUS job error");
    expect_write(16'h0010, 32'h0000_0002, "IRQ_STATUS clear");
  endtask

  task automatic test_bridge_targets();
    $display("%t -- bridge to every domain", $realtime);
    expect_read(16'h0400, 32'hA000_0400, "core register reset value");
    expect_write(16'h0404, 32'h1234_5678, "core register write");
    expect_read(16'h0404, 32'h1234_5678, "core register read back");
    expect_write(16'h0108, 32'h0000_0055, "rx register write");
    expect_read(16'h0108, 32'h0000_0055, "rx register read back");
    expect_read(16'h010C, 32'hA002_010C, "rx register reset value");
    expect_write(16'h0204, 32'hCAFE_F00D, "tx register write");
    expect_read(16'h0204, 32'hCAFE_F00D, "tx register read back");
    expect_write(16'h0304, 32'h0000_0003, "LOG_INDEX write");
    expect_read(16'h0304, 32'h0000_0003, "LOG_INDEX read back");
    expect_read(16'h0310, 32'h0000_0000, "unlisted sdram register");
  endtask

  // Records fill the ring from LOG_HEAD, and each carries its own slot number.
  task automatic test_log(input int count);
    logic [31:0] head;
    logic [7:0]  status;
    int          first;
    reg_read(16'h0300, head, status);
    first = int'(head);
    $display("%t -- descriptor log, records %0d to %0d", $realtime, first, first + count - 1);
    for (int r = first; r < first + count; r++) push_record(record_pattern(r));
    repeat (200) @(posedge sdram_clk_int);
    reg_read(16'h0300, head, status);
    check(head == 32'(first + count) && status == 0, $sformatf("LOG_HEAD %0d, expected %0d", head, first + count));
    for (int r = first; r < first + count; r++) begin
      logic [255:0] record;
      record = record_pattern(r);
      expect_write(16'h0304, 32'(r), "LOG_INDEX select");
      for (int w = 0; w < 8; w++)
        expect_read(16'h0320 + 16'(4 * w), record[32*w +: 32], $sformatf("LOG_WORD[%0d] of record %0d", w, r));
    end
  endtask

  task automatic test_context_burst(input logic [20:0] address, input int beats, input logic [15:0] seed,
                                    input bit measure);
    realtime start_time;
    real     write_eff, read_eff;
    $display("%t -- context burst of %0d beats at %h", $realtime, beats, address);
    clear_bus_count();
    start_time = $realtime;
    fork
      push_command(1, address, 13'(beats));
      push_data(address, beats, seed, 0);
    join
    wait (ctrl.source == 0 && !ctrl.ctx_busy && part.data_words == longint'(2 * beats));
    write_eff = bus_efficiency();
    $display("%t write: %0d words in %0d clocks, bus efficiency %0.1f%%, %0.1f us from command",
             $realtime, part.data_words, part.last_data_clock - part.first_data_clock + 1,
             100.0 * write_eff, ($realtime - start_time) / 1000.0);
    repeat (20) @(posedge sdram_clk_int);

    clear_bus_count();
    start_time = $realtime;
    fork
      push_command(0, address, 13'(beats));
      pull_data(address, beats, seed, 0);
    join
    read_eff = bus_efficiency();
    $display("%t read: %0d words in %0d clocks, bus efficiency %0.1f%%, %0.1f us from command",
             $realtime, part.data_words, part.last_data_clock - part.first_data_clock + 1,
             100.0 * read_eff, ($realtime - start_time) / 1000.0);
    check(read_errors == 0, $sformatf("context read back, %0d beats wrong", read_errors));
    if (measure) begin
      check(write_eff >= 0.85, $sformatf("write efficiency %0.1f%% below 85%%", 100.0 * write_eff));
      check(read_eff >= 0.85, $sformatf("read efficiency %0.1f%% below 85%%", 100.0 * read_eff));
    end
  endtask

  task automatic test_mixed_traffic();
    logic [31:0] head;
    logic [7:0]  status;
    int          read_errors_total;
    $display("%t -- context bursts with log traffic and stalls", $realtime);
    reg_read(16'h0300, head, status);
    check(status == 8'h00, "LOG_HEAD read");
    fork
      begin
        push_command(1, 21'h1F_FF80, 13'd600);   // wraps at the end of the context space
        push_data(21'h1F_FF80, 600, 16'h3C3C, 30);
      end
      for (int r = 0; r < 10; r++) push_record(record_pattern(int'(head) + r));
    join

    // Fetches that land between write chunks in bank 0, where the records
    // of the first slots live, so that a precharge follows a WRITE closely
    fork
      for (int k = 0; k < 16; k++) begin
        push_command(1, 21'h04_0000 + 21'(k * 1024), 13'd256);
        push_data(21'h04_0000 + 21'(k * 1024), 256, 16'h7E7E, 0);
      end
      for (int r = 0; r < 6; r++) begin
        expect_write(16'h0304, head + 32'(r), "LOG_INDEX during bank 0 writes");
        expect_read(16'h0320, record_pattern(int'(head) + r)[31:0], "LOG_WORD[0] during bank 0 writes");
      end
    join
    read_errors_total = 0;
    for (int k = 0; k < 16; k++) begin
      fork
        push_command(0, 21'h04_0000 + 21'(k * 1024), 13'd256);
        pull_data(21'h04_0000 + 21'(k * 1024), 256, 16'h7E7E, 0);
      join
      read_errors_total += read_errors;
    end
    read_errors = read_errors_total;
    check(read_errors == 0, $sformatf("bank 0 writes with fetches read back, %0d beats wrong", read_errors));
    fork
      push_command(0, 21'h1F_FF80, 13'd600);
      pull_data(21'h1F_FF80, 600, 16'h3C3C, 40);
      begin
        expect_write(16'h0304, head + 32'd3, "LOG_INDEX during a burst");
        expect_read(16'h0324, record_pattern(int'(head) + 3)[63:32], "LOG_WORD[1] during a burst");
      end
    join
    check(read_errors == 0, $sformatf("mixed read back, %0d beats wrong", read_errors));
  endtask

  task automatic test_timeout();
    logic [31:0] data;
    logic [7:0]  status;
    $display("%t -- bridge timeout on domains held in reset", $realtime);
    expect_write(16'h0008, 32'h0000_0004, "SOFT_RESET rx");
    reg_read(16'h0108, data, status);
    check(data == 32'hDEAD_0002 && status == 8'h01, $sformatf("rx in reset: %h status %h", data, status));
    expect_read(16'h0018, 32'h8000_0002, "BRIDGE_ERROR names rx");
    expect_read(16'h0010, 32'h0000_0004, "IRQ_STATUS bridge timeout");
    check(irq == 1'b1, "irq on bridge timeout");

    // at the highest clock a write status goes out before the timeout
    reg_write(16'h0108, 32'h0000_0077, status);
    check(status == 8'h02, $sformatf("write to rx in reset at 6.25 MHz, status %h", status));
    spi.set_half_period(500.0);
    reg_write(16'h0108, 32'h0000_0077, status);
    check(status == 8'h01, $sformatf("write to rx in reset at 1 MHz, status %h", status));
    spi.set_half_period(80.0);

    expect_write(16'h0008, 32'h0000_0000, "SOFT_RESET released");
    expect_read(16'h0108, 32'hA002_0108, "rx register after its reset");
    expect_write(16'h0018, 32'h0000_0000, "BRIDGE_ERROR clear");
    expect_write(16'h0010, 32'h0000_0004, "IRQ_STATUS clear");

    for (int d = 0; d < 4; d++) begin
      logic [15:0] address;
      address = d == DOM_CORE ? 16'h0400 : d == DOM_SDRAM ? 16'h0300 : d == DOM_TX ? 16'h0200 : 16'h0100;
      dom_hold[d] = 1;
      reg_read(address, data, status);
      check(data == (32'hDEAD_0000 | 32'(d)) && status == 8'h01,
            $sformatf("domain %0d in reset: %h status %h", d, data, status));
      dom_hold[d] = 0;
    end
    expect_write(16'h0018, 32'h0000_0000, "BRIDGE_ERROR clear");
    expect_write(16'h0010, 32'h0000_0004, "IRQ_STATUS clear");

    // A domain that holds its answer times out, and stays busy for the next
    // access, which times out without a request. Its late answer is dropped.
    $display("%t -- bridge timeout on a domain that does not answer", $realtime);
    expect_write(16'h0114, 32'h0000_1234, "rx register write");
    rx_silent = 1;
    reg_read(16'h0114, data, status);
    check(data == 32'hDEAD_0002 && status == 8'h01, $sformatf("rx silent: %h status %h", data, status));
    reg_read(16'h0118, data, status);
    check(data == 32'hDEAD_0002 && status == 8'h01, $sformatf("rx still busy: %h status %h", data, status));
    expect_read(16'h0214, 32'hA003_0214, "tx answers while rx is silent");
    rx_silent = 0;
    expect_read(16'h0114, 32'h0000_1234, "rx after its late answer");
    expect_read(16'h0018, 32'h8000_0002, "BRIDGE_ERROR names rx");
    expect_write(16'h0018, 32'h0000_0000, "BRIDGE_ERROR clear");
    expect_write(16'h0010, 32'h0000_0004, "IRQ_STATUS clear");
  endtask

  task automatic test_first_cycle();
    logic [31:0] data;
    logic [7:0]  status;
    int          wait_cycles;
    $display("%t -- accesses in the first cycle after a reset", $realtime);

    // sdram register port, request in the first cycle out of reset
    direct_reg = 1;
    dom_hold[DOM_SDRAM] = 1;
    repeat (20) @(posedge sdram_clk_int);
    dom_hold[DOM_SDRAM] = 0;
    @(negedge dom_rst[DOM_SDRAM]);
    direct_write = 0;
    direct_addr  = 16'h0300;
    direct_req   = 1;
    @(posedge sdram_clk_int);
    #1 direct_req = 0;
    wait_cycles = 0;
    while (!sdram_reg_ack && wait_cycles < 20) begin
      @(posedge sdram_clk_int);
      #1 wait_cycles++;
    end
    check(sdram_reg_ack && sdram_reg_rdata == 32'd0,
          $sformatf("LOG_HEAD in the first cycle after reset: ack %0b data %h", sdram_reg_ack, sdram_reg_rdata));
    direct_reg = 0;
    wait_sdram_ready();

    // bridge requests that wait for a domain reset to end
    for (int d = 0; d < 4; d++) begin
      logic [15:0] address;
      logic [31:0] expected;
      if (d == DOM_SDRAM) continue;
      address  = d == DOM_CORE ? 16'h0410 : d == DOM_RX ? 16'h0110 : 16'h0210;
      expected = 32'hA000_0000 | (32'(d) << 16) | 32'(address);
      dom_hold[d] = 1;
      fork
        reg_read(address, data, status);
        begin
          wait (regs.request[d]);
          dom_hold[d] = 0;
        end
      join
      check(data == expected && status == 8'h00,
            $sformatf("domain %0d access as its reset ends: %h status %h", d, data, status));
    end

    // SPI frame in the first mgmt cycle after reset
    mgmt_hold = 1;
    repeat (3) @(posedge mgmt_clk);
    mgmt_hold = 0;
    @(negedge mgmt_rst);
    expect_read(16'h0000, 32'h4849_4641, "ID in the first cycle after the mgmt reset");
  endtask

  task automatic test_resets_in_traffic();
    int lost_before;
    $display("%t -- resets in mid-traffic", $realtime);

    // sdram reset during a context read
    test_context_burst(21'h00_1000, 1024, 16'h1111, 0);
    lost_before = ctx_lost_count;
    fork
      push_command(0, 21'h00_1000, 13'd1024);
      pull_data(21'h00_1000, 1024, 16'h1111, 0);
      begin
        repeat (1000) @(posedge sdram_clk_int);
        dom_hold[DOM_SDRAM] = 1;
        repeat (50) @(posedge sdram_clk_int);
        stop_transfer = 1;
        dom_hold[DOM_SDRAM] = 0;
      end
    join
    stop_transfer = 0;
    ctx_rd_ready = 0;
    repeat (10) @(posedge core_clk);
    check(ctx_lost_count == lost_before + 1, $sformatf("ctx_lost pulses after an sdram reset: %0d",
                                                       ctx_lost_count - lost_before));
    check(!ctx_rd_valid, "read FIFO flushed by the sdram reset");
    wait_sdram_ready();
    test_context_burst(21'h00_2000, 256, 16'h2222, 0);

    // core reset during a context write
    lost_before = ctx_lost_count;
    fork
      push_command(1, 21'h00_3000, 13'd2048);
      push_data(21'h00_3000, 2048, 16'h3333, 0);
      begin
        repeat (2000) @(posedge sdram_clk_int);
        dom_hold[DOM_CORE] = 1;
        repeat (5) @(posedge core_clk);
        stop_transfer = 1;
        dom_hold[DOM_CORE] = 0;
      end
    join
    stop_transfer = 0;
    ctx_wr_valid = 0;
    repeat (20) @(posedge core_clk);
    check(ctx_lost_count == lost_before, "no ctx_lost for a core reset");
    check(ctrl.source == 0 && !ctrl.ctx_busy, "context transfer dropped by the core reset");
    test_context_burst(21'h00_4000, 300, 16'h4444, 0);

    // core reset during a context read, with data still on its way
    fork
      push_command(0, 21'h00_4000, 13'd300);
      pull_data(21'h00_4000, 300, 16'h4444, 0);
      begin
        repeat (150) @(posedge sdram_clk_int);
        dom_hold[DOM_CORE] = 1;
        @(posedge core_clk);
        stop_transfer = 1;
        dom_hold[DOM_CORE] = 0;
      end
    join
    stop_transfer = 0;
    ctx_rd_ready = 0;
    repeat (30) @(posedge core_clk);
    check(!ctx_rd_valid, "no stale read data after a core reset");
    test_context_burst(21'h00_5000, 64, 16'h5555, 0);

    // mgmt reset in the middle of a frame
    fork
      spi.abort(8'h03, 16'h0000, 12);
      begin
        repeat (10) @(posedge mgmt_clk);
        mgmt_hold = 1;
        repeat (2) @(posedge mgmt_clk);
        mgmt_hold = 0;
      end
    join
    expect_read(16'h0000, 32'h4849_4641, "ID after a mgmt reset in a frame");
    expect_read(16'h0008, 32'h0000_0000, "SOFT_RESET cleared by the mgmt reset");

    // an aborted frame leaves the next one intact
    expect_write(16'h0404, 32'h1234_5678, "core register write");
    spi.abort(8'h02, 16'h0404, 20);
    expect_read(16'h0404, 32'h1234_5678, "core register after an aborted write frame");
  endtask

  task automatic test_refresh_schedule();
    $display("%t -- refresh schedule: %0d late, at most %0d owed, %0d timing errors", $realtime,
             part.late_events, part.max_owed, part.errors);
    check(part.late_events == 0, "refresh never late");
    check(part.max_owed <= 5, $sformatf("refreshes owed at most %0d", part.max_owed));
  endtask

  task automatic test_missed_refresh();
    int lost_before;
    $display("%t -- refresh withheld", $realtime);
    lost_before = ctx_lost_count;
    force ctrl.start_refresh_q = 1'b0;
    repeat (10 * 960) @(posedge sdram_clk_int);
    release ctrl.start_refresh_q;
    repeat (2000) @(posedge sdram_clk_int);
    check(ctx_lost_count == lost_before + 1, "ctx_lost pulses when the refresh schedule is missed");
    check(part.late_events > 0, "the part reports the late refresh");
    part.late_events = 0;
  endtask

  task automatic test_decay();
    logic [31:0] data;
    logic [7:0]  status;
    int          lost_before, decayed_before;
    $display("%t -- sdram held in reset past the retention time", $realtime);
    lost_before    = ctx_lost_count;
    decayed_before = part.decayed_rows;
    expect_write(16'h0304, 32'd1, "LOG_INDEX select");
    expect_read(16'h0320, record_pattern(1)[31:0], "record 1 before the long reset");
    dom_hold[DOM_SDRAM] = 1;
    #(65_000_000.0);
    dom_hold[DOM_SDRAM] = 0;
    wait_sdram_ready();
    expect_write(16'h0304, 32'd1, "LOG_INDEX select");
    reg_read(16'h0320, data, status);
    check(data == ~record_pattern(1)[31:0] && status == 8'h00,
          $sformatf("record 1 after 65 ms without refresh: %h status %h", data, status));
    check(part.decayed_rows > decayed_before, "the part reports lost rows");
    check(ctx_lost_count == lost_before + 1, "ctx_lost after the long reset");
  endtask

  // SEQUENCE
  initial begin
    string tests;
    if (!$value$plusargs("tests=%s", tests)) tests = "all";

    repeat (5) @(posedge mgmt_clk);
    board_rst = 0;
    wait_sdram_ready();
    $display("%t SDRAM initialized", $realtime);

    test_mgmt_registers();
    test_bridge_targets();
    test_log(6);
    test_context_burst(21'h00_0F00, 4096, 16'hBEEF, 1);
    test_mixed_traffic();
    test_timeout();
    test_first_cycle();
    test_resets_in_traffic();
    test_log(3);
    test_refresh_schedule();
    if (tests == "all") begin
      test_missed_refresh();
      test_decay();
    end

    check(part.errors == 0, $sformatf("%0d SDRAM timing errors", part.errors));
    $display("%t %0d checks, %0d failed", $realtime, checks, failures);
    if (failures != 0) $fatal(1, "TEST FAILED");
    $display("TEST PASSED");
    $finish;
  end

  initial begin
    #(100_000_000.0);
    $fatal(1, "TEST FAILED: time-out");
  end

endmodule
