// Smoke testbench that feeds zlib-made streams to the decode core and rebuilds their output from the tokens.
module tb_decode_smoke;
  import hi_pkg::*;

  localparam int MAX_BYTES = 1 << 17;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        stream_start = 1'b0;
  logic [1:0]  wrapper = '0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] in_data = '0;
  logic [3:0]  in_bytes = '0;
  logic        input_final = 1'b0;
  logic        tok_valid;
  logic        tok_ready = 1'b0;
  logic [TOKEN_BITS-1:0] tok;
  logic        trailer_valid;
  logic [63:0] trailer;
  logic        check_valid;
  logic        done;
  logic [4:0]  leftover_bytes;
  logic        starved;
  logic        error_valid;
  logic [7:0]  error_code;
  logic        flush = 1'b0;
  logic        block_start;
  logic        table_ready;
  context_pkg::decode_ctx_request_t  ctx_request = '0;   // the context port of variant B, idle
  context_pkg::decode_ctx_response_t ctx_response;

  decode_core dut (.*);

  always #5 clk = !clk;

  // CASE DATA
  logic [7:0] stream [MAX_BYTES];
  logic [7:0] expected [MAX_BYTES];
  logic [7:0] produced [MAX_BYTES];
  int         produced_count;
  logic       end_seen;
  logic [63:0] trailer_seen;
  logic       trailer_got;

  // COPIER MODEL
  // With +copier the copier takes one token a cycle and ceil(L/8) cycles a
  // match, as the specification's engine timing counts it.
  bit copier_timing;
  int copier_busy;
  initial copier_timing = $test$plusargs("copier");

  always @(posedge clk) begin
    if (copier_busy > 0) copier_busy--;
    if (tok_valid && tok_ready && tok[1:0] == TK_MATCH) copier_busy = (int'(tok[14:6]) + 7) / 8 - 1;
    if (tok_valid && tok_ready) begin
      if (trace) $display("TOKEN %0d kind %0d count %0d len %0d dist %0d data %016x", produced_count, tok[1:0],
                          tok[5:2], tok[14:6], tok[37:22], tok[69:6]);
      case (tok[1:0])
        TK_LITS:
          for (int i = 0; i < int'(tok[5:2]); i++) begin
            produced[produced_count] = tok[6 + 8*i +: 8];
            produced_count++;
          end
        TK_MATCH: begin
          int length, distance;
          length = int'(tok[14:6]);
          distance = int'(tok[37:22]);
          for (int i = 0; i < length; i++) begin
            produced[produced_count] = (distance > produced_count || distance == 0) ? 8'hxx :
                                       produced[produced_count - distance];
            produced_count++;
          end
        end
        default: end_seen = 1'b1;
      endcase
    end
    if (trailer_valid) begin
      trailer_seen = trailer;
      trailer_got = 1'b1;
    end
  end

  bit trace;
  initial trace = $test$plusargs("trace");
  always @(posedge clk)
    if (trace)
      $display("%0d st %0d use %0d cnt %0d avail %0d win %010x take %0d/%0d ent %09x test %0d stage %0d tokv %0d",
               cycle_count, dut.state, dut.use_table, dut.buffer_count, dut.avail, dut.window, dut.take,
               in_bytes, dut.entry, dut.testing, dut.stage, tok_valid);

  // TABLE DUMP, in the reference model's format
  int table_file;
  string table_path;
  initial begin
    table_file = 0;
    if ($value$plusargs("tables=%s", table_path)) table_file = $fopen(table_path, "w");
  end
  always @(posedge clk)
    if (table_file != 0 && dut.builder_ready) begin
      @(negedge clk);
      $fdisplay(table_file, "set");
      for (int i = 0; i < 512; i++)
        $fdisplay(table_file, "L %03x %09x", i,
                  {dut.builder.lit_b[{dut.builder.read_set, 9'(i)}], dut.builder.lit_a[{dut.builder.read_set, 9'(i)}]});
      for (int i = 0; i < 512; i++)
        $fdisplay(table_file, "D %03x %09x", i,
                  {dut.builder.dist_b[{dut.builder.read_set, 9'(i)}], dut.builder.dist_a[{dut.builder.read_set, 9'(i)}]});
      for (int i = 0; i < 512; i++)
        $fdisplay(table_file, "X %03x %09x", i,
                  {dut.builder.long_b[{dut.builder.read_set, 9'(i)}], dut.builder.long_a[{dut.builder.read_set, 9'(i)}]});
      $fflush(table_file);
    end

  // TABLE READY LATENCY
  longint cycle_count;
  longint header_cycle;
  int     latency_max;
  int     latency_fail;
  int     blocks;
  always @(posedge clk) begin
    cycle_count++;
    if (block_start) begin
      header_cycle = cycle_count;
      blocks++;
    end
    if (table_ready) begin
      int latency;
      latency = int'(cycle_count - header_cycle);
      if (latency > latency_max) latency_max = latency;
      if (latency > 1500) latency_fail++;
      if (trace) $display("LATENCY %0d litlen %0d dist %0d fixed %0d", latency, dut.builder.litlen_count,
                          dut.builder.dist_count, dut.builder.fixed_set);
    end
  end

  int  seed;
  bit  stalls;

  initial begin
    int    list, status, failures, passes, cases;
    string base, name, only;
    int    wrap, error, in_length, out_length, trailer_length, splits, complete, leftover;
    longint total_cycles, total_out;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    stalls = !$test$plusargs("nostall") && !$test$plusargs("copier");
    void'($urandom(seed));
    list = $fopen({`CASES_DIR, "/cases.list"}, "r");
    if (list == 0) $fatal(1, "no case list in %s", `CASES_DIR);
    failures = 0;
    passes = 0;
    cases = 0;
    total_cycles = 0;
    total_out = 0;

    repeat (4) @(posedge clk);
    rst = 1'b0;

    while (!$feof(list)) begin
      status = $fscanf(list, "%s %s %d %d %d %d %d %d %d %d\n", base, name, wrap, error, in_length,
                       out_length, trailer_length, splits, complete, leftover);
      if (status != 10) begin
        if (status > 0) $fatal(1, "unparsed case line, %0d fields", status);
        break;
      end
      if ($value$plusargs("case=%s", only) && only != name) continue;
      cases++;
      $readmemh({base, ".in"}, stream, 0, in_length - 1);
      if (out_length > 0) $readmemh({base, ".out"}, expected, 0, out_length - 1);
      run_case(name, wrap, error, in_length, out_length, trailer_length, splits, complete, leftover,
               failures, passes, total_cycles, total_out);
    end
    $fclose(list);
    if (cases == 0) $fatal(1, "no cases run");
    $display("SUMMARY cases %0d pass %0d fail %0d latency_max %0d latency_over %0d out_bytes %0d cycles %0d",
             cases, passes, failures, latency_max, latency_fail, total_out, total_cycles);
    if (failures != 0 || latency_fail != 0) $fatal(1, "smoke test failed");
    $finish;
  end

  function automatic bit pick_ready();
    if (copier_timing) return copier_busy == 0;
    return !stalls || $urandom_range(0, 4) != 0;
  endfunction

  task automatic run_case(input string name, input int wrap, input int error, input int in_length,
                          input int out_length, input int trailer_length, input int splits,
                          input int complete, input int leftover,
                          inout int failures, inout int passes,
                          inout longint total_cycles, inout longint total_out);
    int     sent, job, job_end, idle, limit;
    longint start;
    string  verdict;
    bit     ok;

    // new stream
    @(negedge clk);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    stream_start = 1'b1;
    input_final = 1'b0;
    wrapper = 2'(wrap);
    produced_count = 0;
    end_seen = 1'b0;
    trailer_got = 1'b0;
    blocks = 0;
    @(negedge clk);
    stream_start = 1'b0;
    start = cycle_count;

    // input in jobs, with a gap between jobs
    sent = 0;
    idle = 0;
    limit = 200000 + 40 * in_length;
    if (copier_timing) splits = 0;
    for (job = 0; job <= splits; job++) begin
      job_end = (job == splits) ? in_length : in_length * (job + 1) / (splits + 1);
      while (sent < job_end && !error_valid) begin
        int count;
        count = (stalls && $urandom_range(0, 3) == 0) ? int'($urandom_range(1, 8)) : 8;
        if (count > job_end - sent) count = job_end - sent;
        in_valid = !(stalls && $urandom_range(0, 9) == 0);
        in_bytes = 4'(count);
        for (int b = 0; b < 8; b++) in_data[8*b +: 8] = (b < count) ? stream[sent + b] : 8'h00;
        tok_ready = pick_ready();
        @(posedge clk);
        if (in_valid && in_ready) sent += count;
        @(negedge clk);
        if (cycle_count - start > limit) break;
      end
      in_valid = 1'b0;
      input_final = job == splits;
      if (job != splits)
        repeat (60) begin
          tok_ready = pick_ready();
          @(negedge clk);
        end
    end

    // drain until done, error or starved
    while (cycle_count - start < limit) begin
      tok_ready = pick_ready();
      @(negedge clk);
      if (error_valid) break;
      if (done && !tok_valid && end_seen) break;
      if (starved && !tok_valid) idle++;
      else idle = 0;
      if (idle > 50) break;
    end
    tok_ready = 1'b0;
    repeat (2) @(negedge clk);

    ok = 1'b1;
    verdict = "";
    if (error != 0) begin
      if (!error_valid || int'(error_code) != error) begin
        ok = 1'b0;
        verdict = $sformatf("error %0d expected %0d", error_valid ? int'(error_code) : 0, error);
      end
    end else begin
      if (error_valid) begin
        ok = 1'b0;
        verdict = $sformatf("unexpected error %0d", error_code);
      end else if (complete != 0 && !done) begin
        ok = 1'b0;
        verdict = "not done";
      end else if (complete == 0 && (done || !starved)) begin
        ok = 1'b0;
        verdict = "should wait for input";
      end
      if (ok)
        for (int i = 0; i < out_length && i < produced_count; i++)
          if (produced[i] !== expected[i]) begin
            ok = 1'b0;
            verdict = $sformatf("byte %0d is %02x, expected %02x", i, produced[i], expected[i]);
            break;
          end
      if (ok && produced_count != out_length) begin
        ok = 1'b0;
        verdict = $sformatf("%0d bytes out, expected %0d", produced_count, out_length);
      end
      if (ok && complete != 0 && int'(leftover_bytes) != leftover) begin
        ok = 1'b0;
        verdict = $sformatf("leftover %0d, expected %0d", leftover_bytes, leftover);
      end
      if (ok && complete != 0 && trailer_length != 0) begin
        logic [63:0] want;
        want = '0;
        for (int b = 0; b < trailer_length; b++)
          want[8*b +: 8] = stream[in_length - leftover - trailer_length + b];
        if (!trailer_got || trailer_seen != want) begin
          ok = 1'b0;
          verdict = $sformatf("trailer %016x, expected %016x", trailer_seen, want);
        end
      end
      if (ok && complete != 0 && !end_seen) begin
        ok = 1'b0;
        verdict = "no END token";
      end
    end
    total_cycles += cycle_count - start;
    total_out += longint'(produced_count);
    if (ok) passes++;
    else failures++;
    $display("%s %-24s in %6d out %6d cycles %7d blocks %3d %s", ok ? "PASS" : "FAIL", name,
             in_length, produced_count, cycle_count - start, blocks, verdict);
  endtask

endmodule
