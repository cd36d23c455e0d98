// Job-driven testbench of one engine, recording every output beat and status for the checker.
module tb_engine;
  import hi_pkg::*;

  localparam int JOBS  = 4096;
  localparam int BYTES = 1 << 22;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic           job_valid, job_ready, job_start, job_end;
  logic [1:0]     job_wrapper;
  logic [23:0]    job_length;
  logic [31:0]    job_out_limit;
  logic           in_valid, in_ready;
  logic [63:0]    in_data;
  logic [3:0]     in_bytes;
  logic [12:0]    in_room;
  logic           out_valid, out_ready;
  logic [127:0]   out_data;
  logic [4:0]     out_bytes;
  logic           out_last;
  logic           st_valid, st_ready;
  engine_status_t st;
  logic           abort_valid;
  logic [7:0]     abort_code;
  logic           busy;

  // context port of variant B, idle here
  logic           ctx_save = 1'b0, ctx_restore = 1'b0, ctx_poison = 1'b0;
  logic           ctx_busy, ctx_failed;
  logic [12:0]    ctx_window_beats;
  logic           ctx_out_valid, ctx_out_ready = 1'b0;
  logic [63:0]    ctx_out_data;
  logic           ctx_in_valid = 1'b0, ctx_in_ready;
  logic [63:0]    ctx_in_data = '0;

  engine #(.ENGINE_ID(0)) dut (.*);

  // JOB RECORDS
  // Bit 0 start, 1 end, 3:2 wrapper, 27:4 length, 59:28 output limit,
  // 83:60 bytes sent before an abort (0 for none), 91:84 abort code and
  // 127:124 set to 1.
  logic [127:0] jobs [JOBS];
  logic [7:0]   data [BYTES];
  int           in_stall, out_stall, ragged;
  int           job_count;
  int           statuses;
  int           results;
  logic         last_seen;
  string        beats;

  // OUTPUT AND STATUS
  always @(negedge clk) begin
    out_ready = ($urandom_range(99) >= out_stall);
    st_ready  = ($urandom_range(99) >= out_stall);
  end

  always @(posedge clk)
    if (!rst) begin
      if (out_valid && out_ready) begin
        automatic string text = "";
        if (last_seen) $fatal(1, "output beat after out_last, before the status");
        for (int k = 0; k < int'(out_bytes); k++) text = {text, $sformatf("%02x", out_data[8*k +: 8])};
        beats = {beats, "OUT ", text, "\n"};
        if (out_last) last_seen = 1'b1;
      end
      if (st_valid && st_ready) begin
        if (!last_seen) $fatal(1, "status before out_last");
        $fwrite(results, "JOB %0d\n%sST %x %x %x %x %x %x %x\n", statuses, beats, st.error, st.stream_end,
                st.stream_failed, st.bytes_in, st.bytes_out, st.check, st.cycles);
        beats     = "";
        last_seen = 1'b0;
        statuses++;
      end
    end

  initial begin
    repeat (40000000) @(posedge clk);
    $fatal(1, "time-out with %0d statuses", statuses);
  end

  // JOB DRIVER
  initial begin
    automatic int offset = 0;
    automatic longint cycles = 0;
    string file;

    if (!$value$plusargs("jobs=%s", file)) $fatal(1, "no +jobs");
    $readmemh(file, jobs);
    if (!$value$plusargs("data=%s", file)) $fatal(1, "no +data");
    $readmemh(file, data);
    if (!$value$plusargs("results=%s", file)) $fatal(1, "no +results");
    results = $fopen(file, "w");
    if (!$value$plusargs("in_stall=%d", in_stall)) in_stall = 0;
    if (!$value$plusargs("out_stall=%d", out_stall)) out_stall = 0;
    if (!$value$plusargs("ragged=%d", ragged)) ragged = 0;

    job_count = 0;
    while (job_count < JOBS && jobs[job_count][127:124] == 4'd1) job_count++;

    statuses    = 0;
    last_seen   = 1'b0;
    beats       = "";
    job_valid   = 1'b0;
    in_valid    = 1'b0;
    abort_valid = 1'b0;
    abort_code  = 8'd0;
    // Inputs change on the falling edge only, so a ready seen there is the
    // ready of the next rising edge.
    repeat (5) @(negedge clk);
    rst = 1'b0;

    for (int j = 0; j < job_count; j++) begin
      automatic logic [127:0] job   = jobs[j];
      automatic int length          = int'(job[27:4]);
      automatic int abort_after     = int'(job[83:60]);
      automatic int sent            = 0;

      @(negedge clk);
      job_valid     = 1'b1;
      job_start     = job[0];
      job_end       = job[1];
      job_wrapper   = job[3:2];
      job_length    = job[27:4];
      job_out_limit = job[59:28];
      while (!job_ready) @(negedge clk);
      @(negedge clk);
      job_valid = 1'b0;

      while (sent < length) begin
        automatic int size = (ragged != 0) ? $urandom_range(8, 1) : 8;
        if (size > length - sent) size = length - sent;
        if (abort_after != 0 && sent >= abort_after) begin
          abort_valid = 1'b1;
          abort_code  = job[91:84];
          @(negedge clk);
          abort_valid = 1'b0;
          break;
        end
        while (in_stall != 0 && $urandom_range(99) < in_stall) @(negedge clk);
        in_valid = 1'b1;
        in_bytes = 4'(size);
        for (int k = 0; k < 8; k++) in_data[8*k +: 8] = (k < size) ? data[offset + sent + k] : 8'h0;
        while (!in_ready) @(negedge clk);
        @(negedge clk);
        in_valid = 1'b0;
        sent += size;
      end
      offset += length;
    end

    while (statuses < job_count && cycles < 20000000) begin
      @(posedge clk);
      cycles++;
    end
    $fclose(results);
    if (statuses != job_count) $fatal(1, "%0d of %0d statuses after the time-out", statuses, job_count);
    $display("engine jobs %0d, statuses %0d", job_count, statuses);
    $finish;
  end

endmodule
