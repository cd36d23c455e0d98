// Echo engine for the dispatcher testbench: every job's output is its input.
module engine #(
  parameter int ENGINE_ID   = 0,
  parameter bit CONTEXT     = 1'b0,
`ifdef ECHO_BEATS
  parameter int INPUT_BEATS = `ECHO_BEATS
`else
  parameter int INPUT_BEATS = 512   // input FIFO of 8-byte beats, 4 KB
`endif
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic         job_start,
  input  logic         job_end,
  input  logic [1:0]   job_wrapper,
  input  logic [23:0]  job_length,
  input  logic [31:0]  job_out_limit,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_data,
  input  logic [3:0]   in_bytes,
  output logic [12:0]  in_room,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [4:0]   out_bytes,
  output logic         out_last,

  output logic         st_valid,
  input  logic         st_ready,
  output hi_pkg::engine_status_t st,

  input  logic         abort_valid,
  input  logic [7:0]   abort_code,
  output logic         busy,

  input  logic         ctx_save,
  input  logic         ctx_restore,
  input  logic         ctx_poison,
  output logic         ctx_busy,
  output logic         ctx_failed,
  output logic [12:0]  ctx_window_beats,
  output logic         ctx_out_valid,
  input  logic         ctx_out_ready,
  output logic [63:0]  ctx_out_data,
  input  logic         ctx_in_valid,
  output logic         ctx_in_ready,
  input  logic [63:0]  ctx_in_data
);

  // OUTPUT REGISTER
  logic         o_valid, o_ready, o_last;
  logic [127:0] o_data;
  logic [4:0]   o_bytes;
  logic         c_valid, c_ready, c_last;
  logic [127:0] c_data;
  logic [4:0]   c_bytes;

  core_slice #(.WIDTH(134)) output_slice (
    .clk, .rst, .clear(1'b0),
    .in_valid(o_valid), .in_ready(o_ready), .in_data({o_last, o_bytes, o_data}),
    .out_valid, .out_ready, .out_data({out_last, out_bytes, out_data})
  );

  localparam int AW = $clog2(INPUT_BEATS);
  localparam logic [31:0] FAIL_LIMIT   = 32'h0000DEAD;   // out_limit that makes the job fail
  localparam logic [31:0] DOUBLE_LIMIT = 32'h00020000;   // out_limit that sends every beat twice
  localparam logic [31:0] EARLY_LIMIT  = 32'h0000EA51;   // out_limit that fails at once and drains the input

  // JOBS
  logic [1:0]  job_count;
  logic [23:0] length [2];
  logic [23:0] received [2];
  logic        aborted [2];
  logic [7:0]  code [2];
  logic        fail [2];
  logic        finish [2];
  logic        double [2];
  logic        early [2];

  // An early job's input is counted and dropped. What is left of it once
  // its status is taken is drained before the next job, as the real engine
  // does, unless an abort ends the drain.
  logic        drain;
  logic [23:0] drain_left;

  assign job_ready = job_count != 2'd2 && !drain;
  assign busy      = job_count != 2'd0 || drain;

  // INPUT FIFO
  logic [67:0] beats [INPUT_BEATS];
  logic [AW:0] write_ptr, read_ptr;
  logic [AW:0] beat_count;
  logic        input_slot_found;
  logic        input_slot;

  assign beat_count = write_ptr - read_ptr;
  assign in_room    = 13'((INPUT_BEATS - int'(beat_count)) * 8);

  logic        in_take, drop_beat;
  logic [23:0] early_left;
  assign in_take    = in_valid && in_ready;
  assign drop_beat  = drain || (input_slot_found && early[input_slot]);
  assign early_left = length[0] - received[0] -
                      (in_take && !drain && input_slot_found && !input_slot ? 24'(in_bytes) : 24'd0);

  always_comb begin
    input_slot_found = 1'b0;
    input_slot       = 1'b0;
    for (int i = 1; i >= 0; i--) begin
      if (i < int'(job_count) && !aborted[i] && received[i] != length[i]) begin
        input_slot_found = 1'b1;
        input_slot       = i[0];
      end
    end
  end

  // in_ready is registered and leaves room for the beat taken as it falls
  logic room_q;
  always_ff @(posedge clk)
    room_q <= !rst && int'(beat_count) < INPUT_BEATS - 2;
  assign in_ready = room_q;

  // OUTPUT
  logic [15:0] lfsr;
  logic [23:0] emitted;
  logic [31:0] check;
  logic [31:0] cycles;
  logic        last_sent;
  logic        chunk_end;     // the job's last chunk has gone to the assembly
  logic [2:0]  offset;
  logic [67:0] head, second;
  logic [3:0]  head_left;
  logic [23:0] target;
  logic        have_job;
  logic [3:0]  take;
  logic        merge, merge_held, offered;
  logic        copy;          // the first copy of a doubled beat has been sent
  logic [23:0] target_out;
  logic [127:0] sum_data;
  logic [4:0]   sum_bytes;
  logic        beat_done;

  assign head      = beats[read_ptr[AW-1:0]];
  assign second    = beats[read_ptr[AW-1:0] + 1'b1];
  assign head_left = head[67:64] - 4'(offset);
  assign have_job  = job_count != 2'd0;
  assign target    = aborted[0] ? received[0] : length[0];
  assign target_out = early[0] ? 24'd0 : double[0] ? {target[22:0], 1'b0} : target;

  always_comb begin
    take  = head_left;
    if (lfsr[1:0] == 2'd0 && {1'b0, lfsr[4:2]} < head_left)
      take = {1'b0, lfsr[4:2]} + 1'b1;
    merge = offered ? merge_held :
            lfsr[6:5] == 2'd0 && offset == 3'd0 && head_left == 4'd8 && beat_count >= 2 &&
            emitted + 24'd8 < target;
    if (double[0]) begin
      take  = head_left;
      merge = 1'b0;
    end
    beat_done = take == head_left;
  end

  always_comb begin
    c_valid = 1'b0;
    c_data  = '0;
    c_bytes = '0;
    c_last  = 1'b0;
    if (have_job && !chunk_end) begin
      if (emitted == target_out) begin
        c_valid = 1'b1;
        c_last  = 1'b1;
      end else if (beat_count != 0) begin
        c_valid = 1'b1;
        if (double[0] && head[67:64] == 4'd8) begin
          c_data  = {head[63:0], head[63:0]};
          c_bytes = 5'd16;
        end else if (double[0]) begin
          c_data[63:0] = head[63:0];
          c_bytes      = 5'(head[67:64]);
        end else if (merge) begin
          c_data  = {second[63:0], head[63:0]};
          c_bytes = 5'd8 + 5'(second[67:64]);
        end else begin
          c_data[63:0] = head[63:0] >> (8 * offset);
          c_bytes      = 5'(take);
        end
        c_last = emitted + 24'(c_bytes) == target_out;
      end
    end
  end

  // BEAT ASSEMBLY
  // Chunks of any size are packed into 16-byte beats, and only a job's last
  // beat may be shorter, as the engine port requires.
  logic [255:0] pack;
  logic [5:0]   pack_bytes;
  logic         pack_last;     // the job's last chunk is in pack

  assign c_ready = pack_bytes <= 6'd16 && !pack_last;
  always_comb begin
    o_valid = pack_last || pack_bytes >= 6'd16;
    o_last  = pack_last && pack_bytes <= 6'd16;
    o_bytes = o_last ? 5'(pack_bytes) : 5'd16;
    o_data  = pack[127:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_bytes <= '0;
      pack_last  <= 1'b0;
    end else begin
      automatic logic [255:0] next_pack  = pack;
      automatic logic [5:0]   next_bytes = pack_bytes;
      if (o_valid && o_ready) begin
        next_pack  = next_pack >> (8 * int'(o_bytes));
        next_bytes = next_bytes - 6'(o_bytes);
        if (o_last)
          pack_last <= 1'b0;
      end
      if (c_valid && c_ready) begin
        for (int b = 0; b < 16; b++)
          if (b < int'(c_bytes))
            next_pack[8*(int'(next_bytes) + b) +: 8] = c_data[8*b +: 8];
        next_bytes = next_bytes + 6'(c_bytes);
        if (c_last)
          pack_last <= 1'b1;
      end
      pack       <= next_pack;
      pack_bytes <= next_bytes;
    end
  end

  assign st_valid         = have_job && last_sent && sum_bytes == 5'd0;
  assign st.error         = aborted[0] ? code[0] : (fail[0] || early[0] ? 8'd9 : 8'd0);
  assign st.stream_end    = finish[0] && !aborted[0] && !fail[0] && !early[0];
  assign st.stream_failed = aborted[0] || fail[0] || early[0];
  assign st.bytes_in      = 32'(target);
  assign st.bytes_out     = 32'(emitted);
  assign st.check         = check;
  assign st.cycles        = cycles;

  logic new_slot;
  assign new_slot = st_valid && st_ready ? 1'b0 : job_count[0];

  // the check sums the bytes of the beat taken in the cycle before
  logic [31:0]  out_sum;
  logic [11:0] byte_sums [16];
  always_comb begin
    for (int b = 0; b < 16; b++)
      byte_sums[b] = b < int'(sum_bytes) ? 12'(sum_data[8*b +: 8]) : 12'd0;
    for (int width = 8; width >= 1; width /= 2)
      for (int b = 0; b < width; b++)
        byte_sums[b] = byte_sums[2*b] + byte_sums[2*b + 1];
    out_sum = 32'(byte_sums[0]);
  end

  always_ff @(posedge clk) begin
    if (in_take && !drop_beat)
      beats[write_ptr[AW-1:0]] <= {in_bytes, in_data};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_count <= '0;
      write_ptr <= '0;
      read_ptr  <= '0;
      lfsr      <= 16'hACE1 ^ 16'(ENGINE_ID * 7919);
      emitted   <= '0;
      check     <= '0;
      cycles    <= '0;
      last_sent <= 1'b0;
      chunk_end <= 1'b0;
      offset    <= '0;
      sum_bytes <= '0;
      offered   <= 1'b0;
      merge_held <= 1'b0;
      copy      <= 1'b0;
      drain     <= 1'b0;
      drain_left <= '0;
      for (int i = 0; i < 2; i++) begin
        length[i]   <= '0;
        received[i] <= '0;
        aborted[i]  <= 1'b0;
        code[i]     <= '0;
        fail[i]     <= 1'b0;
        finish[i]   <= 1'b0;
        double[i]   <= 1'b0;
        early[i]    <= 1'b0;
      end
    end else begin
      // the beat on offer must not change until it is taken
      if (c_valid && c_ready)
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      offered    <= c_valid && !c_ready;
      merge_held <= merge;
      if (have_job)
        cycles <= cycles + 1'b1;

      // input
      if (in_take && !drop_beat)
        write_ptr <= write_ptr + 1'b1;
      if (in_take && drain) begin
        drain_left <= drain_left - 24'(in_bytes);
        if (drain_left <= 24'(in_bytes))
          drain <= 1'b0;
      end else if (in_take) begin
        received[input_slot] <= received[input_slot] + 24'(in_bytes);
      end
      if (abort_valid && drain)
        drain <= 1'b0;
      if (abort_valid && input_slot_found) begin
        aborted[input_slot] <= 1'b1;
        code[input_slot]    <= abort_code;
      end

      // output
      sum_bytes <= '0;
      check     <= check + out_sum;
      if (o_valid && o_ready) begin
        sum_data  <= o_data;
        sum_bytes <= o_bytes;
        if (o_last)
          last_sent <= 1'b1;
      end
      if (c_valid && c_ready) begin
        emitted <= emitted + 24'(c_bytes);
        if (c_last)
          chunk_end <= 1'b1;
        if (c_bytes != 5'd0) begin
          if (double[0] && head[67:64] != 4'd8 && !copy) begin
            copy <= 1'b1;
          end else if (double[0]) begin
            copy     <= 1'b0;
            read_ptr <= read_ptr + 1'b1;
          end else if (merge) begin
            read_ptr <= read_ptr + (AW+1)'(2);
          end else if (beat_done) begin
            read_ptr <= read_ptr + 1'b1;
            offset   <= '0;
          end else begin
            offset <= offset + 3'(take);
          end
        end
      end

      // status, then the next job moves up
      if (st_valid && st_ready) begin
        last_sent <= 1'b0;
        chunk_end <= 1'b0;
        emitted   <= '0;
        check     <= '0;
        cycles    <= '0;
        length[0]   <= length[1];
        received[0] <= received[1] + ((in_valid && in_ready && input_slot) ? 24'(in_bytes) : 24'd0);
        aborted[0]  <= aborted[1] || (abort_valid && input_slot_found && input_slot);
        code[0]     <= (abort_valid && input_slot_found && input_slot) ? abort_code : code[1];
        fail[0]     <= fail[1];
        finish[0]   <= finish[1];
        double[0]   <= double[1];
        early[0]    <= early[1];
        early[1]    <= 1'b0;
        aborted[1]  <= 1'b0;
        if (early[0] && !aborted[0] && early_left != 24'd0 && !abort_valid) begin
          drain      <= 1'b1;
          drain_left <= early_left;
        end
        received[1] <= '0;
      end

      // job beats
      if (job_valid && job_ready) begin
        length[new_slot]   <= job_length;
        received[new_slot] <= '0;
        aborted[new_slot]  <= 1'b0;
        fail[new_slot]     <= job_out_limit == FAIL_LIMIT;
        finish[new_slot]   <= job_end;
        double[new_slot]   <= job_out_limit == DOUBLE_LIMIT;
        early[new_slot]    <= job_out_limit == EARLY_LIMIT;
      end
      job_count <= job_count + 2'(job_valid && job_ready) - 2'(st_valid && st_ready);
    end
  end

  // CONTEXT PORT
  // An echo engine keeps no stream state, so it saves and restores a record
  // of zeros and an empty window.
  logic [7:0] context_beats;
  logic       context_out, context_in;

  always_ff @(posedge clk) begin
    if (rst || ctx_poison || !CONTEXT) begin
      context_out <= 1'b0;
      context_in  <= 1'b0;
    end else begin
      if (ctx_save || ctx_restore) begin
        context_out   <= ctx_save;
        context_in    <= ctx_restore;
        context_beats <= 8'(context_pkg::RECORD_BEATS);
      end
      if ((context_out && ctx_out_ready) || (context_in && ctx_in_valid)) begin
        context_beats <= context_beats - 8'd1;
        if (context_beats == 8'd1) begin
          context_out <= 1'b0;
          context_in  <= 1'b0;
        end
      end
    end
  end

  assign ctx_busy         = context_out || context_in;
  assign ctx_failed       = 1'b0;
  assign ctx_window_beats = '0;
  assign ctx_out_valid    = context_out;
  assign ctx_out_data     = '0;
  assign ctx_in_ready     = context_in;

  logic unused;
  assign unused = job_start ^ (^job_wrapper) ^ (^ctx_in_data);

endmodule
