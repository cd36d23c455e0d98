// Register bridge testbench, every domain port against its own domain resets.
`timescale 1ns / 1ps

module tb_reg_bridge;

  import bridge_maps::*;

  localparam int          TIMEOUT    = 56;
  localparam real         MGMT_CYCLE = 40.0;
  localparam logic [31:0] ERROR_WORD = 32'hDEAD_0000;

  // core, sdram, rx, tx
  localparam string NAME [4] = '{"core", "sdram", "rx", "tx"};

  function automatic real cycle(input int d);
    case (d)
      0:       return 11.112;      // 90 MHz
      1:       return 8.0;         // 125 MHz
      2:       return 6.668;       // 150 MHz, forwarded by the far end
      default: return 6.666;       // 150 MHz, own PLL
    endcase
  endfunction

  function automatic logic [15:0] address_of(input int d, input int word);
    return {BASE[d], 1'b0, 5'(word), 2'b00};
  endfunction

  // RANDOM DRAWS
  int unsigned state;

  function automatic int unsigned draw();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic real uniform(input real low, input real high);
    return low + (high - low) * (real'(draw()) / 4294967296.0);
  endfunction

  // CLOCKS
  int unsigned seed;
  logic        mgmt_clk = 1'b0;
  logic [3:0]  dom_clk  = '0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    state = seed * 32'h9E37_79B9 + 32'h6A09_E667;
    fork
      begin
        #(uniform(0.0, MGMT_CYCLE));
        forever #(MGMT_CYCLE / 2.0) mgmt_clk = !mgmt_clk;
      end
    join_none
    for (int d = 0; d < 4; d++) begin
      fork
        automatic int k = d;
        automatic real phase = uniform(0.0, cycle(d));
        begin
          #(phase);
          forever #(cycle(k) / 2.0) dom_clk[k] = !dom_clk[k];
        end
      join_none
    end
  end

  task automatic domain_edge(input int d);
    case (d)
      0:       @(posedge dom_clk[0]);
      1:       @(posedge dom_clk[1]);
      2:       @(posedge dom_clk[2]);
      default: @(posedge dom_clk[3]);
    endcase
  endtask

  // RESETS
  // Asserted at any instant, released just after a clock edge of the domain
  logic       mgmt_rst = 1'b1;
  logic [3:0] dom_rst  = '1;

  task automatic assert_reset(input int d);
    dom_rst[d] <= 1'b1;
  endtask

  task automatic release_reset(input int d);
    domain_edge(d);
    dom_rst[d] <= 1'b0;
  endtask

  // SPI REGISTER PORT
  logic        spi_sclk, spi_cs_n, spi_mosi, spi_miso, spi_miso_oe, miso_line;
  logic        irq;
  logic [3:0]  soft_reset;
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
    .irq, .soft_reset, .clock_status(7'h7F), .link_lost_event(1'b0), .core_irq(1'b0),
    .dom_clk, .dom_rst, .dom_req, .dom_write, .dom_addr, .dom_wdata, .dom_ack, .dom_rdata);

  // DOMAIN REGISTERS
  // Each domain has its own map, contents and answer latency (bridge_maps).
  int         accesses [4], access_edge [4], rise_edge [4], target_errors [4];

  for (genvar d = 0; d < 4; d++) begin : g_domain
    bridge_target #(.DOMAIN(d)) target (
      .clk(dom_clk[d]), .rst(dom_rst[d]),
      .req(dom_req[d]), .write(dom_write), .addr(dom_addr), .wdata(dom_wdata),
      .ack(dom_ack[d]), .rdata(dom_rdata[d]),
      .request(regs.request[d]), .port_ack(regs.port_ack[d]), .port_busy(regs.port_busy[d]),
      .accesses(accesses[d]), .access_edge(access_edge[d]), .rise_edge(rise_edge[d]),
      .errors(target_errors[d]));
  end

  // expected contents, cleared with each domain reset
  logic [31:0] expected [4][32];

  function automatic void clear_expected(input int d);
    for (int i = 0; i < 32; i++) expected[d][i] = reset_value(d, i);
  endfunction

  function automatic void note_write(input int d, input int word, input logic [31:0] data);
    if (writable(d, word)) expected[d][word] = data;
  endfunction

  // Mostly a listed register of the domain, now and then any word of its page
  function automatic int pick_word(input int d);
    int word;
    if (draw() % 4 == 0) return int'(draw() % 32);
    do word = int'(draw() % 32); while (!listed(d, word));
    return word;
  endfunction

  function automatic string kind(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  // CHECK BOOKKEEPING
  int passed, failed;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("%t FAIL %s", $realtime, what);
    end
  endtask

  // ACCESSES
  task automatic access(input bit write, input int d, input int index, input logic [31:0] data,
                        output logic [31:0] answer, output logic [7:0] status);
    logic [15:0] address;
    address = address_of(d, index);
    answer  = '0;
    if (write) spi.write(address, data, status);
    else       spi.read(address, answer, status);
  endtask

  // A plain access with its domain running, checked for one request and its answer
  task automatic expect_access(input bit write, input int d, input int index, input string what);
    logic [31:0] data, answer;
    logic [7:0]  status;
    int          taken;
    taken = accesses[d];
    data   = draw() | 32'h1;
    access(write, d, index, data, answer, status);
    if (write) begin
      check(status == 8'h00, $sformatf("%s: %s write status %h", what, NAME[d], status));
      note_write(d, index, data);
    end else begin
      check(status == 8'h00 && answer == expected[d][index],
            $sformatf("%s: %s read %h status %h, expected %h", what, NAME[d], answer, status,
                      expected[d][index]));
    end
    check(accesses[d] == taken + 1,
          $sformatf("%s: %s took %0d requests for one access", what, NAME[d], accesses[d] - taken));
  endtask

  // HELD IN RESET
  // Nothing may pass the port while its domain is in reset, and the bridge
  // answers with its error after the timeout.
  task automatic test_held(input int d);
    logic [31:0] answer;
    logic [7:0]  status;
    int          taken, index;
    realtime     start, done;
    bit          requested;
    $display("%t -- %s held in reset", $realtime, NAME[d]);

    assert_reset(d);
    repeat (3) domain_edge(d);
    clear_expected(d);
    taken = accesses[d];
    index  = pick_word(d);

    requested = 0;
    fork
      access(0, d, index, 0, answer, status);
      begin
        wait (regs.bridge_state != 0);
        start = $realtime;
        wait (regs.request[d]);
        requested = 1;
        wait (regs.result_done);
        done = $realtime;
      end
    join
    check(requested, $sformatf("%s request presented in reset", NAME[d]));
    check(answer == (ERROR_WORD | 32'(d)) && status == 8'h01,
          $sformatf("%s read in reset: %h status %h", NAME[d], answer, status));
    check(int'((done - start) / MGMT_CYCLE) == TIMEOUT,
          $sformatf("%s error answer %0.1f mgmt cycles after the access started, expected %0d",
                    NAME[d], (done - start) / MGMT_CYCLE, TIMEOUT));

    access(1, d, index, draw(), answer, status);
    check(status == 8'h01 || status == 8'h02, $sformatf("%s write in reset: status %h", NAME[d], status));
    check(accesses[d] == taken, $sformatf("%s took %0d requests in reset", NAME[d], accesses[d] - taken));

    spi.read(16'h0018, answer, status);
    check(answer == (32'h8000_0000 | 32'(d)) && status == 8'h00,
          $sformatf("BRIDGE_ERROR after %s timeouts: %h", NAME[d], answer));
    spi.write(16'h0018, 0, status);
    spi.write(16'h0010, 32'h4, status);

    release_reset(d);
    expect_access(0, d, index, "write held in reset was dropped");
  endtask

  // FIRST CYCLE AFTER RESET
  // The reset ends from 80 ns taken the request rises to 40 ns after it.
  // The port must take a request that is already up at the first edge out
  // of reset, and pass it on three edges later.
  task automatic test_first_cycle(input int d);
    logic [31:0] data, answer;
    logic [7:0]  status;
    int          taken, index, expected_edge;
    bit          write;
    real         offset;
    $display("%t -- %s access as its reset ends", $realtime, NAME[d]);

    for (real step = -80.0; step < 40.0; step += cycle(d) / 2.0) begin
      write  = draw() % 2 == 1;
      index  = pick_word(d);
      data   = draw() | 32'h1;
      offset = step + uniform(0.0, cycle(d) / 2.0);

      assert_reset(d);
      #(uniform(100.0, 400.0));
      clear_expected(d);
      taken = accesses[d];
      fork
        access(write, d, index, data, answer, status);
        begin
          @(posedge regs.access_queued);
          #(2.0 * MGMT_CYCLE + offset);
          release_reset(d);
        end
      join

      expected_edge = rise_edge[d] + 3;
      if (write) begin
        check(status == 8'h00, $sformatf("%s write, reset end %0.2f ns: status %h", NAME[d], offset, status));
        note_write(d, index, data);
      end else begin
        check(status == 8'h00 && answer == expected[d][index],
              $sformatf("%s read, reset end %0.2f ns: %h status %h, expected %h",
                        NAME[d], offset, answer, status, expected[d][index]));
      end
      check(accesses[d] == taken + 1,
            $sformatf("%s %s, reset end %0.2f ns: %0d requests", NAME[d], kind(write),
                      offset, accesses[d] - taken));
      check(access_edge[d] == expected_edge,
            $sformatf("%s request taken at edge %0d after the reset, seen rising at edge %0d, expected edge %0d",
                      NAME[d], access_edge[d], rise_edge[d], expected_edge));
      if (write) expect_access(0, d, index, "read back after the first-cycle write");
    end
  endtask

  // RESET DURING AN ACCESS
  typedef enum {BEFORE_DOMAIN, IN_DOMAIN, ANSWERED} stage_t;

  task automatic test_mid_access(input int d, input bit long_reset);
    logic [31:0] data, answer, old_value;
    logic [7:0]  status;
    int          taken, index, after_release;
    bit          write, answered;
    real         offset;
    stage_t      stage;
    int          count [3];
    $display("%t -- %s reset during an access, %s", $realtime, NAME[d],
             long_reset ? "past the timeout" : "a few cycles");
    count = '{0, 0, 0};

    for (real step = 40.0; step < 340.0; step += cycle(d)) begin
      write  = draw() % 2 == 1;
      index  = pick_word(d);
      data   = draw() | 32'h1;
      offset = step + uniform(0.0, cycle(d));
      taken = accesses[d];
      old_value  = expected[d][index];
      after_release = 0;
      stage = BEFORE_DOMAIN;

      fork
        access(write, d, index, data, answer, status);
        begin
          @(posedge regs.access_queued);
          #(offset);
          if (regs.result_done || regs.ack_sync[d] != 2'b00) stage = ANSWERED;
          else if (accesses[d] != taken)                    stage = IN_DOMAIN;
          assert_reset(d);
          if (long_reset) #((TIMEOUT + 20) * MGMT_CYCLE);
          else            repeat (1 + draw() % 6) domain_edge(d);
          after_release = accesses[d];
          release_reset(d);
        end
      join
      count[stage]++;
      clear_expected(d);
      after_release = accesses[d] - after_release;
      answered = status == 8'h00;

      case (stage)
        // an access to a domain in reset, answered once the reset ends
        BEFORE_DOMAIN: begin
          if (long_reset) begin
            check(write ? status inside {8'h01, 8'h02} : answer == (ERROR_WORD | 32'(d)) && status == 8'h01,
                  $sformatf("%s %s reaching a reset past the timeout: %h status %h", NAME[d],
                            kind(write), answer, status));
            check(after_release == 0,
                  $sformatf("%s took %0d requests after a timed-out access", NAME[d], after_release));
          end else begin
            check(answered && (write || answer == reset_value(d, index)),
                  $sformatf("%s %s reaching a short reset: %h status %h", NAME[d],
                            kind(write), answer, status));
            check(accesses[d] == taken + 1,
                  $sformatf("%s took %0d requests for an access reaching a short reset", NAME[d],
                            accesses[d] - taken));
            if (write) note_write(d, index, data);
          end
        end

        // The interface note ends the access with the bridge error, and the
        // reset proceeds.
        IN_DOMAIN: begin
          check(write ? status inside {8'h01, 8'h02} : answer == (ERROR_WORD | 32'(d)) && status == 8'h01,
                $sformatf("%s %s reset %0.2f ns after its start, already in the domain: %h status %h, expected the bridge error",
                          NAME[d], kind(write), offset, answer, status));
          check(after_release == 0,
                $sformatf("%s %s repeated %0d times after the reset", NAME[d],
                          kind(write), after_release));
        end

        // Either the answer taken taken the reset or the bridge error, never other data
        default: begin
          check(write ? status inside {8'h00, 8'h01, 8'h02}
                      : (answered && answer == old_value) ||
                        (answer == (ERROR_WORD | 32'(d)) && status == 8'h01),
                $sformatf("%s %s reset %0.2f ns after its start, already answered: %h status %h, expected %h",
                          NAME[d], kind(write), offset, answer, status, old_value));
          check(after_release == 0,
                $sformatf("%s %s repeated %0d times after the reset", NAME[d],
                          kind(write), after_release));
        end
      endcase

      expect_access(0, d, index, "first access after a reset during an access");
    end
    $display("%t    reset before the domain took the request %0d, in the domain %0d, after the answer %0d",
             $realtime, count[BEFORE_DOMAIN], count[IN_DOMAIN], count[ANSWERED]);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] answer;
    logic [7:0]  status;
    string       part;
    if (!$value$plusargs("part=%s", part)) part = "all";
    wait (seed != 0);
    $display("seed %0d, %s", seed, part);

    repeat (4) @(posedge mgmt_clk);
    mgmt_rst <= 1'b0;
    for (int d = 0; d < 4; d++) begin
      release_reset(d);
      clear_expected(d);
    end
    spi.read(16'h0000, answer, status);
    check(answer == 32'h4849_4641 && status == 8'h00, $sformatf("ID %h status %h", answer, status));

    for (int d = 0; d < 4; d++) begin
      expect_access(1, d, 1, "write with the domain running");
      expect_access(0, d, 1, "read with the domain running");
      for (int word = 0; word < 32; word++) expect_access(0, d, word, "read of the domain's page");
      if (part != "mid") begin
        test_held(d);
        test_first_cycle(d);
      end
      if (part != "first") begin
        test_mid_access(d, 0);
        test_mid_access(d, 1);
      end
    end

    for (int d = 0; d < 4; d++)
      check(target_errors[d] == 0, $sformatf("%s: %0d port errors seen in the domain", NAME[d], target_errors[d]));
    $display("%t %0d passed, %0d failed", $realtime, passed, failed);
    $finish;
  end

  initial begin
    #(200_000_000.0);
    $display("FAIL simulation time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
