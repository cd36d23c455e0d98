// Job intake, wrapper headers, checksums, trailer check, output packing and job status of one engine.
module stream_framing
  import hi_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           rst_early,       // rst a cycle ahead

  input  logic           job_valid,
  output logic           job_ready,
  input  logic           job_start,
  input  logic           job_end,
  input  logic [1:0]     job_wrapper,
  input  logic [23:0]    job_length,
  input  logic [31:0]    job_out_limit,

  input  logic           in_valid,
  output logic           in_ready,
  input  logic [63:0]    in_data,
  input  logic [3:0]     in_bytes,
  output logic [12:0]    in_room,

  output logic           out_valid,
  input  logic           out_ready,
  output logic [127:0]   out_data,
  output logic [4:0]     out_bytes,
  output logic           out_last,

  output logic           st_valid,
  input  logic           st_ready,
  output engine_status_t st,

  input  logic           abort_valid,
  input  logic [7:0]     abort_code,
  output logic           busy,

  // DECODE CORE
  output logic           core_stream_start,
  output logic [1:0]     core_wrapper,
  output logic           core_in_valid,
  input  logic           core_in_ready,
  output logic [63:0]    core_in_data,
  output logic [3:0]     core_in_bytes,
  output logic           core_input_final,
  input  logic           core_tok_valid,
  input  logic           core_check_valid,
  input  logic [63:0]    core_trailer,
  input  logic           core_done,
  input  logic [4:0]     core_leftover,
  input  logic           core_starved,
  input  logic           core_error_valid,
  input  logic [7:0]     core_error_code,
  output logic           core_flush,

  // COPIER
  output logic           copy_stream_start,
  output logic           copy_flush,
  input  logic           copy_valid,
  output logic           copy_ready,
  input  logic [63:0]    copy_data,
  input  logic [2:0]     copy_lane,
  input  logic [3:0]     copy_count,
  input  logic           copy_end,
  input  logic           copy_error_valid,
  input  logic [7:0]     copy_error_code,
  input  logic           copy_idle,

  // CONTEXT
  output context_pkg::framing_context_t ctx_state,
  input  logic           ctx_load,        // only while idle
  input  context_pkg::framing_context_t ctx_load_state,
  input  logic           ctx_load_past_end,   // the restored core is past END, which has left the copier
  input  logic           ctx_load_check_held, // and it has read the trailer's check word
  input  logic           ctx_poison       // the stream fails and its next job ends with RESET_ERROR
);

  localparam int IN_DEPTH  = 512;   // 8-byte words, two EBRs
  localparam int OUT_DEPTH = 512;   // 16-byte beats, four EBRs

  // Errors found later in the pipeline lie earlier in the stream, so they
  // replace an error already latched from an earlier unit. An abort or an
  // output limit ends everything at once.
  localparam logic [1:0] RANK_DECODE = 2'd1;
  localparam logic [1:0] RANK_COPIER = 2'd2;
  localparam logic [1:0] RANK_FINAL  = 2'd3;

  typedef enum logic [2:0] {
    S_IDLE, S_RUN, S_QUIESCE, S_FLUSH, S_SETTLE, S_VERDICT, S_STATUS
  } state_t;

  typedef enum logic [4:0] {
    H_DONE, H_ZLIB_CMF, H_ZLIB_FLG, H_ZLIB_DICT,
    H_GZIP_ID1, H_GZIP_ID2, H_GZIP_CM, H_GZIP_FLG, H_GZIP_MTIME, H_GZIP_XFL, H_GZIP_OS,
    H_GZIP_XLEN0, H_GZIP_XLEN1, H_GZIP_EXTRA, H_GZIP_NAME, H_GZIP_COMMENT,
    H_GZIP_HCRC0, H_GZIP_HCRC1
  } header_t;

  state_t      state;
  logic        draining;

  // JOB AND STREAM STATE
  logic        job_is_end;
  logic        limit_on;
  logic [31:0] limit_room;      // bytes the job may still output
  logic        limit_near;      // limit_room below 8
  logic [1:0]  wrapper;
  logic        stream_failed;
  logic        stream_ended;
  logic        reset_lost;      // the stream's context was lost with the SDRAM
  logic        end_seen;
  logic        done_seen;
  logic        check_held;    // the core has read the trailer's check word
  logic        check_passed;  // and it matched the output's checksum
  logic        check_fail;
  logic        check_failed;  // the job ends on the check word
  logic [31:0] check_in;      // bytes_in up to the end of the check word
  logic        complete;      // final block and trailer done in this job
  logic        truncated;
  logic [4:0]  leftover;

  logic [1:0]  error_rank;
  logic [7:0]  error_code;
  logic        error_pending;
  assign error_pending = error_rank != 2'd0;

  logic        job_accept;
  logic        stream_reset;
  logic        flush_request;
  logic        abort_now;
  logic        limit_hit;

  assign job_ready    = !rst && state == S_IDLE && !draining;
  assign job_accept   = job_valid && job_ready;
  assign stream_reset = job_accept && job_start;
  assign abort_now    = abort_valid && state inside {S_RUN, S_QUIESCE, S_FLUSH, S_SETTLE};

  // The core and the copier take the stream start a cycle late, from a
  // register, and their done, check, error and starved outputs still
  // describe the old stream in that cycle, so they are masked meanwhile.
  logic        core_starting;
  logic        decode_done, decode_check, decode_error, decode_starved, copier_error;

  always_ff @(posedge clk) core_starting <= !rst && stream_reset;

  assign core_stream_start = core_starting;
  assign copy_stream_start = core_starting;
  assign core_wrapper      = wrapper;
  assign decode_done       = core_done && !core_starting;
  assign decode_check      = core_check_valid && !core_starting;
  assign decode_error      = core_error_valid && !core_starting;
  assign decode_starved    = core_starved && !core_starting;
  assign copier_error      = copy_error_valid && !core_starting;

  // INTAKE
  logic        intake_open;
  logic [23:0] intake_left;
  logic        push;
  logic        in_fifo_ready;
  logic        in_fifo_clear;
  logic [$clog2(IN_DEPTH):0] in_fifo_free, unused_in_fifo_count;

  assign in_ready = !rst && (intake_open ? in_fifo_ready : state != S_IDLE);
  assign push     = in_valid && in_ready && intake_open && in_bytes != 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      intake_open <= 1'b0;
    end else if (job_accept) begin
      intake_open <= job_length != 24'd0;
      intake_left <= job_length;
    end else if (abort_valid) begin
      intake_open <= 1'b0;
    end else if (push) begin
      intake_left <= intake_left - 24'(in_bytes);
      if (intake_left[23:4] == 20'd0 && intake_left[3:0] <= in_bytes) intake_open <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    in_room <= 13'(in_fifo_free) << 3;

  // INPUT FIFO
  logic        front_valid, front_ready, front_empty;
  logic [3:0]  front_count;
  logic [63:0] front_data;

  assign in_fifo_clear = abort_valid && (state != S_IDLE || draining);

  hi_fifo #(.WIDTH(68), .DEPTH(IN_DEPTH), .STYLE("block")) in_fifo (
    .clk,
    .rst,
    .clear     (in_fifo_clear),
    .in_valid  (push),
    .in_ready  (in_fifo_ready),
    .in_data   ({in_bytes, in_data}),
    .out_valid (front_valid),
    .out_ready (front_ready),
    .out_data  ({front_count, front_data}),
    .ram_count (unused_in_fifo_count),
    .ram_free  (in_fifo_free),
    .empty     (front_empty)
  );

  // FRONT
  // The wrapper header is parsed a byte at a time. The rest of the word it
  // ends in is handed to the core a byte at a time too, which avoids a
  // realigning shifter, and every later word goes over whole.
  header_t     header;
  logic        check_pending;
  logic [2:0]  byte_index;
  logic [7:0]  front_byte;
  logic        feed;
  logic        header_take;
  logic        byte_step;
  logic        input_exhausted;
  logic        slice_valid;
  logic        slice_ready;
  logic [63:0] slice_data;
  logic [3:0]  slice_bytes;
  logic        slice_empty;
  logic [31:0] consumed;          // header bytes and bytes given to the core

  assign front_byte      = front_data[8*byte_index +: 8];
  assign feed            = state == S_RUN && !error_pending && !done_seen && !abort_valid;
  assign header_take     = feed && header != H_DONE && front_valid && !check_pending;
  assign input_exhausted = !intake_open && front_empty && byte_index == 3'd0;

  always_comb begin
    slice_valid = 1'b0;
    slice_data  = front_data;
    slice_bytes = front_count;
    if (feed && header == H_DONE && !check_pending) begin
      slice_valid = front_valid;
      if (byte_index != 3'd0) begin
        slice_data  = {56'h0, front_byte};
        slice_bytes = 4'd1;
      end
    end
  end

  assign byte_step   = header_take || (slice_valid && slice_ready && byte_index != 3'd0);
  assign front_ready = draining ||
                       (byte_step && {1'b0, byte_index} + 4'd1 >= front_count) ||
                       (slice_valid && slice_ready && byte_index == 3'd0);

  // INPUT SLICE
  // Two registered entries between the front and the core, so that neither
  // side's handshake reaches the other's logic. The core's in_valid is a
  // register, low in every cycle of a core reset or flush. It follows the
  // end of a job's feed a cycle late, so a beat that the core takes in that
  // cycle is left out of bytes_in, and the core is flushed or stopped anyway.
  logic [1:0]  slice_count, slice_count_next;
  logic [67:0] slice_head, slice_skid;
  logic        slice_push, slice_pop;
  logic        slice_open;
  logic        slice_clear;

  assign slice_ready = !slice_count[1];
  assign slice_empty = slice_count == 2'd0;
  assign slice_open  = state == S_RUN && !error_pending && !done_seen;
  assign slice_push  = slice_valid && slice_ready;
  assign slice_pop   = core_in_valid && core_in_ready;
  assign slice_clear = rst || stream_reset || core_flush || ctx_load;
  assign slice_count_next = slice_clear ? 2'd0 : slice_count + 2'(slice_push) - 2'(slice_pop);

  assign {core_in_bytes, core_in_data} = slice_head;

  always_ff @(posedge clk) begin
    if (slice_count == 2'd0 || (slice_pop && slice_count == 2'd1)) begin
      if (slice_push) slice_head <= {slice_bytes, slice_data};
    end else if (slice_pop) begin
      slice_head <= slice_skid;
    end
    if (slice_push && !slice_pop && slice_count == 2'd1) slice_skid <= {slice_bytes, slice_data};

    slice_count   <= slice_count_next;
    core_in_valid <= !rst_early && !flush_request && slice_open && slice_count_next != 2'd0;
  end

  // The final flag is registered too. Input cannot arrive behind it, because
  // the intake is closed and the front and slice are empty.
  always_ff @(posedge clk)
    core_input_final <= job_is_end && input_exhausted && slice_empty;

  always_ff @(posedge clk) begin
    if (rst || in_fifo_clear) byte_index <= 3'd0;
    else if (draining)        byte_index <= 3'd0;
    else if (byte_step)       byte_index <= ({1'b0, byte_index} + 4'd1 >= front_count) ? 3'd0 : byte_index + 3'd1;
  end

  // HEADER
  logic [7:0]  header_byte0;      // CMF, ID1, CM, XLEN low or HCRC low
  logic [4:1]  gzip_flags;        // FHCRC, FEXTRA, FNAME, FCOMMENT
  logic [15:0] header_left;
  logic        header_crc_live;   // the CRC unit holds the gzip header CRC
  logic [31:0] crc_check;
  logic [5:0]  zlib_part;         // CMF share of the digit sum, mod 31
  logic [4:0]  zlib_target;       // FLG digit sum, mod 31, that passes
  logic [5:0]  zlib_flag_sum;
  logic        zlib_check_ok;
  logic        header_error;
  logic [7:0]  header_code;

  // HEADER CHECKS
  // A byte that completes a header check is judged in the next cycle from
  // registered copies, and no byte is taken meanwhile. This keeps the checks
  // off the path from the input FIFO.
  header_t     check_field;
  logic [7:0]  check_byte;
  logic [7:0]  check_byte0;

  always_ff @(posedge clk) begin
    check_pending <= !rst && header_take &&
                     (header inside {H_ZLIB_FLG, H_GZIP_ID2, H_GZIP_FLG, H_GZIP_HCRC1} ||
                      (header == H_ZLIB_DICT && header_left == 16'd1));
    check_field   <= header;
    check_byte    <= front_byte;
    check_byte0   <= header_byte0;
  end

  // (CMF * 256 + FLG) mod 31 by summing five-bit digits, since 32 is 1 mod
  // 31. The CMF digits are summed from header_byte0 ahead of the check, so
  // the check itself adds only the two FLG digits.
  always_comb begin
    zlib_part = 6'({header_byte0[1:0], 3'b000}) + 6'(header_byte0[6:2]) + 6'(header_byte0[7]);
    if (zlib_part >= 6'd31) zlib_part = zlib_part - 6'd31;
  end

  always_ff @(posedge clk)
    zlib_target <= (zlib_part == 6'd0) ? 5'd0 : 5'(6'd31 - zlib_part);

  assign zlib_flag_sum = 6'(check_byte[4:0]) + 6'(check_byte[7:5]);
  assign zlib_check_ok = zlib_flag_sum == 6'(zlib_target) || zlib_flag_sum == 6'(zlib_target) + 6'd31;

  // Optional gzip fields in their order: extra, name, comment, header CRC.
  function automatic header_t gzip_after(input logic [4:1] flags, input int field);
    if (field < 1 && flags[2]) return H_GZIP_XLEN0;
    if (field < 2 && flags[3]) return H_GZIP_NAME;
    if (field < 3 && flags[4]) return H_GZIP_COMMENT;
    if (flags[1])              return H_GZIP_HCRC0;
    return H_DONE;
  endfunction

  always_comb begin
    header_error = 1'b0;
    header_code  = ERR_OK;
    case (check_field)
      H_ZLIB_FLG: begin
        header_error = 1'b1;
        if (!zlib_check_ok)                header_code = ERR_BAD_HEADER_CHECK;
        else if (check_byte0[3:0] != 4'd8) header_code = ERR_BAD_METHOD;
        else if (check_byte0[7:4] > 4'd7)  header_code = ERR_BAD_WINDOW;
        else                               header_error = 1'b0;
      end
      H_ZLIB_DICT: begin
        header_error = 1'b1;
        header_code  = ERR_NEED_DICT;
      end
      H_GZIP_ID2: begin
        header_error = check_byte0 != 8'h1f || check_byte != 8'h8b;
        header_code  = ERR_BAD_HEADER_CHECK;
      end
      H_GZIP_FLG: begin
        header_error = 1'b1;
        if (check_byte0 != 8'd8)          header_code = ERR_BAD_METHOD;
        else if (check_byte[7:5] != 3'd0) header_code = ERR_BAD_GZIP_FLAGS;
        else                              header_error = 1'b0;
      end
      H_GZIP_HCRC1: begin
        header_error = {check_byte, check_byte0} != crc_check[15:0];
        header_code  = ERR_BAD_HEADER_CRC;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      header <= H_DONE;
    end else if (ctx_load) begin
      header       <= header_t'(ctx_load_state.header);
      header_byte0 <= ctx_load_state.header_byte;
      gzip_flags   <= ctx_load_state.gzip_flags;
      header_left  <= ctx_load_state.header_left;
    end else if (stream_reset) begin
      case (job_wrapper)
        WRAP_ZLIB: header <= H_ZLIB_CMF;
        WRAP_GZIP: header <= H_GZIP_ID1;
        default:   header <= H_DONE;
      endcase
    end else if (header_take) begin
      header_left <= header_left - 16'd1;
      case (header)
        H_ZLIB_CMF:     begin header_byte0 <= front_byte; header <= H_ZLIB_FLG; end
        H_ZLIB_FLG:     begin header <= front_byte[5] ? H_ZLIB_DICT : H_DONE; header_left <= 16'd4; end
        H_ZLIB_DICT:    ;
        H_GZIP_ID1:     begin header_byte0 <= front_byte; header <= H_GZIP_ID2; end
        H_GZIP_ID2:     header <= H_GZIP_CM;
        H_GZIP_CM:      begin header_byte0 <= front_byte; header <= H_GZIP_FLG; end
        H_GZIP_FLG:     begin gzip_flags <= front_byte[4:1]; header <= H_GZIP_MTIME; header_left <= 16'd4; end
        H_GZIP_MTIME:   if (header_left == 16'd1) header <= H_GZIP_XFL;
        H_GZIP_XFL:     header <= H_GZIP_OS;
        H_GZIP_OS:      header <= gzip_after(gzip_flags[4:1], 0);
        H_GZIP_XLEN0:   begin header_byte0 <= front_byte; header <= H_GZIP_XLEN1; end
        H_GZIP_XLEN1: begin
          header_left <= {front_byte, header_byte0};
          header      <= ({front_byte, header_byte0} == 16'd0) ? gzip_after(gzip_flags[4:1], 1) : H_GZIP_EXTRA;
        end
        H_GZIP_EXTRA:   if (header_left == 16'd1) header <= gzip_after(gzip_flags[4:1], 1);
        H_GZIP_NAME:    if (front_byte == 8'd0) header <= gzip_after(gzip_flags[4:1], 2);
        H_GZIP_COMMENT: if (front_byte == 8'd0) header <= gzip_after(gzip_flags[4:1], 3);
        H_GZIP_HCRC0:   begin header_byte0 <= front_byte; header <= H_GZIP_HCRC1; end
        H_GZIP_HCRC1:   header <= H_DONE;
        default:        header <= H_DONE;
      endcase
    end
  end

  // The gzip header CRC runs in the data CRC unit, which restarts for the
  // data once the header and its check are done. Until then a status gives
  // the CRC of no output.
  logic crc_restart;

  assign crc_restart = header_crc_live && header == H_DONE && !check_pending;

  always_ff @(posedge clk) begin
    if (rst)               header_crc_live <= 1'b0;
    else if (ctx_load)     header_crc_live <= ctx_load_state.header_crc_live;
    else if (stream_reset) header_crc_live <= job_wrapper == WRAP_GZIP;
    else if (crc_restart)  header_crc_live <= 1'b0;
  end

  // ERRORS
  logic error_found;              // a decode, copier or header error is latched this cycle

  always_ff @(posedge clk) begin
    if (rst || job_accept) begin
      error_rank <= 2'd0;
      error_code <= ERR_OK;
      if (job_accept && !job_start && stream_failed) begin
        error_rank <= RANK_FINAL;
        error_code <= reset_lost ? ERR_RESET_ERROR : ERR_STREAM_FAILED;
      end
    end else if (abort_now) begin
      error_rank <= RANK_FINAL;
      error_code <= abort_code;
    end else if (limit_hit) begin
      error_rank <= RANK_FINAL;
      error_code <= ERR_OUTPUT_LIMIT;
    end else if (state inside {S_RUN, S_QUIESCE} && copier_error && error_rank < RANK_COPIER) begin
      error_rank <= RANK_COPIER;
      error_code <= copy_error_code;
    end else if (state == S_RUN && error_rank == 2'd0) begin
      if (check_pending && header_error) begin
        error_rank <= RANK_DECODE;
        error_code <= header_code;
      end else if (decode_error) begin
        error_rank <= RANK_DECODE;
        error_code <= core_error_code;
      end else if (check_fail) begin
        error_rank <= RANK_DECODE;
        error_code <= ERR_BAD_DATA_CHECK;
      end
    end
  end

  assign error_found = !abort_now && !limit_hit &&
                       ((state inside {S_RUN, S_QUIESCE} && copier_error && error_rank < RANK_COPIER) ||
                        (state == S_RUN && error_rank == 2'd0 &&
                         ((check_pending && header_error) || decode_error)));

  // STREAM END
  always_ff @(posedge clk) begin
    if (rst || stream_reset || ctx_load) done_seen <= 1'b0;
    else if (decode_done && !done_seen && state == S_RUN) done_seen <= 1'b1;
  end

  // PACKER
  // Copier bytes arrive in window lanes and are packed into whole words from
  // byte 0. Rotating by the copier lane less the fill puts every byte in
  // its place, and the bytes past a full word are already the new residue.
  logic        word_valid;
  logic [63:0] word_data;
  logic [3:0]  word_count;
  logic        word_last;
  logic        word_fire;
  logic        word_free;
  logic [63:0] residue;           // top byte unused
  logic [2:0]  residue_fill;
  logic        flush_sent;
  logic        flush_word;
  logic        drop_output;
  logic        copy_take;
  logic [3:0]  take_count;
  logic        limit_trim;
  logic [31:0] room_after;
  logic [63:0] rotated;
  logic [63:0] combined;
  logic [31:0] job_out;
  logic [31:0] stream_out;
  logic        assembler_ready;
  logic        serial_busy;       // a short word goes to the checksums

  assign word_fire   = word_valid && !serial_busy && assembler_ready;
  assign word_free   = !word_valid || word_fire;
  assign drop_output = error_rank == RANK_FINAL;
  assign copy_ready  = !rst && (drop_output || word_free);
  assign copy_take   = copy_valid && copy_ready && !drop_output;
  assign flush_word  = state == S_FLUSH && !flush_sent && word_free && (!copy_valid || drop_output);

  // The limit is worked out whether or not the chunk is taken, so that the
  // handshake only enables registers.
  always_comb begin
    limit_trim = limit_on && limit_near && copy_count > limit_room[3:0];
    take_count = limit_trim ? limit_room[3:0] : copy_count;
    limit_hit  = copy_take && limit_trim;
    room_after = limit_room - 32'(take_count);
  end

  always_comb begin
    automatic logic [2:0] shift = copy_lane - residue_fill;
    rotated = 64'({copy_data, copy_data} >> {shift, 3'b000});
    for (int k = 0; k < 8; k++) begin
      combined[8*k +: 8] = (3'(k) < residue_fill) ? residue[8*k +: 8] : rotated[8*k +: 8];
    end
  end

  // A residue flush at END or at the job's end takes no new bytes, so the
  // valid bytes of the combined word are all residue and every word loads it.
  logic word_load;

  assign word_load = !rst && !job_accept &&
                     ((copy_take && (copy_end ? residue_fill != 3'd0 : 4'(residue_fill) + take_count >= 4'd8)) ||
                      flush_word);

  always_ff @(posedge clk)
    if (word_load) begin
      word_data  <= combined;
      word_count <= (copy_take && !copy_end) ? 4'd8 : 4'(residue_fill);
      word_last  <= !copy_take;
    end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid   <= 1'b0;
      residue_fill <= 3'd0;
      end_seen     <= 1'b0;
    end else begin
      if (word_fire) word_valid <= 1'b0;
      if (word_load) word_valid <= 1'b1;
      if (stream_reset)  end_seen <= 1'b0;
      else if (ctx_load) end_seen <= ctx_load_past_end;

      if (job_accept) begin
        residue_fill <= 3'd0;
      end else if (copy_take && copy_end) begin
        end_seen     <= 1'b1;
        residue_fill <= 3'd0;
      end else if (copy_take) begin
        residue      <= (4'(residue_fill) + take_count >= 4'd8) ? rotated : combined;
        residue_fill <= 3'(4'(residue_fill) + take_count);
      end else if (flush_word) begin
        residue_fill <= 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || job_accept) flush_sent <= 1'b0;
    else if (flush_word)   flush_sent <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (job_accept) job_out <= '0;
    else if (copy_take) job_out <= job_out + 32'(take_count);

    if (job_accept) begin
      limit_on   <= job_out_limit != 32'd0;
      limit_room <= job_out_limit;
      limit_near <= job_out_limit < 32'd8;
    end else if (copy_take) begin
      limit_room <= room_after;
      limit_near <= room_after < 32'd8;
    end
    if (stream_reset) stream_out <= '0;
    else if (ctx_load) stream_out <= ctx_load_state.stream_out;
    else if (copy_take) stream_out <= stream_out + 32'(take_count);
  end

  // CHECKSUMS
  // A word of fewer than 8 bytes goes to the checksums a byte at a time
  // from a copy, and the next word waits until the copy is done.
  logic [31:0] adler_check;
  logic        crc_busy, adler_busy;
  logic [3:0]  serial_left;
  logic [63:0] serial_data;
  logic        serial_step;
  logic        full_word;

  assign serial_step = serial_busy && serial_left != 4'd0;
  assign full_word   = word_fire && word_count[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      serial_busy <= 1'b0;
    end else if (word_fire && !word_count[3]) begin
      serial_busy <= 1'b1;
      serial_left <= word_count;
      serial_data <= word_data;
    end else if (serial_busy) begin
      serial_data <= serial_data >> 8;
      serial_left <= serial_left - 4'd1;
      if (serial_left <= 4'd1) serial_busy <= 1'b0;
    end
  end

  crc32_pipe crc_unit (
    .clk,
    .rst,
    .init       (stream_reset || crc_restart || ctx_load),
    .init_check (ctx_load ? ctx_load_state.crc : 32'd0),
    .word_valid (full_word),
    .word_data,
    .byte_valid (serial_step ||
                 (header_take && header_crc_live && header != H_GZIP_HCRC0 && header != H_GZIP_HCRC1)),
    .byte_data  (serial_busy ? serial_data[7:0] : front_byte),
    .check      (crc_check),
    .busy       (crc_busy)
  );

  adler32_pipe adler_unit (
    .clk,
    .rst,
    .init       (stream_reset || ctx_load),
    .init_check (ctx_load ? ctx_load_state.adler : 32'd1),
    .word_valid (full_word),
    .word_data,
    .byte_valid (serial_step),
    .byte_data  (serial_data[7:0]),
    .check      (adler_check),
    .busy       (adler_busy)
  );

  // TRAILER CHECK
  // The check word is compared as soon as it is in and the output's checksum
  // is final, before the gzip length is read, as zlib does. A job that holds
  // its last byte therefore ends only after the compare. A restore repeats a
  // compare that passed, from the checksum and the word that it loads.
  logic        sums_final;      // END has left the copier and both checksums are settled
  logic        check_ready;
  logic        check_match;

  assign sums_final  = end_seen && !word_valid && !serial_busy && !crc_busy && !adler_busy;
  assign check_ready = state == S_RUN && error_rank == 2'd0 && !abort_now && !limit_hit && !error_found &&
                       wrapper != WRAP_RAW && check_held && !check_passed && sums_final;
  assign check_match = (wrapper == WRAP_ZLIB) ?
                       adler_check == {core_trailer[7:0], core_trailer[15:8], core_trailer[23:16], core_trailer[31:24]} :
                       crc_check == core_trailer[31:0];
  assign check_fail  = check_ready && !check_match;

  always_ff @(posedge clk) begin
    if (rst || stream_reset) check_held <= 1'b0;
    else if (ctx_load)       check_held <= ctx_load_check_held;
    else if (decode_check)   check_held <= 1'b1;

    if (rst || stream_reset || ctx_load)  check_passed <= 1'b0;
    else if (check_ready && check_match) check_passed <= 1'b1;

    // the core's leftover counts the bytes behind the word in the cycle of its pulse
    if (job_accept)        check_in <= '0;
    else if (decode_check) check_in <= consumed - 32'(core_leftover);

    if (rst || job_accept) check_failed <= 1'b0;
    else if (check_fail)   check_failed <= 1'b1;
  end

  // BEAT ASSEMBLY
  // A full beat is written only when the next word shows whether it is the
  // job's last, so that out_last never comes on an empty beat after output.
  // The job's last word goes into the beat first and the beat is written in
  // the next cycle, so the FIFO is always written from the beat register.
  logic [127:0] beat;
  logic [4:0]   beat_count;
  logic         beat_close;      // write the beat as the job's last
  logic         beat_push;
  logic [$clog2(OUT_DEPTH):0] out_fifo_free, unused_out_fifo_count;
  logic         out_fifo_ready;
  logic         out_room;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         out_fifo_empty;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk)
    out_room <= out_fifo_free >= ($bits(out_fifo_free))'(4);

  assign assembler_ready = out_room && !beat_close;
  assign beat_push       = beat_close || (word_fire && beat_count[4]);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= 5'd0;
      beat_close <= 1'b0;
    end else if (beat_close) begin
      beat_count <= 5'd0;
      beat_close <= 1'b0;
    end else if (word_fire) begin
      if (beat_count[4]) begin
        beat_count <= 5'(word_count);
        beat_close <= word_last && word_count != 4'd0;
        if (word_last && word_count == 4'd0) beat_count <= 5'd0;
      end else begin
        beat_count <= beat_count + 5'(word_count);
        beat_close <= word_last;
      end
    end
  end

  always_ff @(posedge clk)
    if (word_fire && word_count != 4'd0) begin
      if (beat_count[3]) beat[127:64] <= word_data;
      else               beat[63:0]   <= word_data;
    end

  hi_fifo #(.WIDTH(134), .DEPTH(OUT_DEPTH), .STYLE("block")) out_fifo (
    .clk,
    .rst,
    .clear     (1'b0),
    .in_valid  (beat_push),
    .in_ready  (out_fifo_ready),
    .in_data   ({beat_close || (word_last && word_count == 4'd0), beat_count, beat}),
    .out_valid,
    .out_ready,
    .out_data  ({out_last, out_bytes, out_data}),
    .ram_count (unused_out_fifo_count),
    .ram_free  (out_fifo_free),
    .empty     (out_fifo_empty)
  );

  // JOB TIMER
  logic        timer_running;
  logic [31:0] timer;
  logic [31:0] cycles;
  logic [20:0] input_words;
  logic        error_seen;
  logic        last_delivered;

  always_ff @(posedge clk) begin
    if (rst || job_accept) begin
      timer_running <= 1'b0;
      timer         <= '0;
      cycles        <= '0;
    end else begin
      if (push) timer_running <= 1'b1;
      if (timer_running || push) timer <= timer + 32'd1;
      // the last input beat, the core's work and an error count too, so a job without output still has its time
      if (push || (copy_take && take_count != 4'd0) || error_seen || (feed && header == H_DONE && !decode_starved))
        cycles <= timer + 32'd1;
    end
  end

  // An error counts a cycle late, from a register, which keeps the header
  // checks off the enable of the count.
  always_ff @(posedge clk) error_seen <= error_found;

  // The status can leave before input discarded after an error has come in,
  // so the job's input is counted at 8 bytes a cycle instead.
  always_ff @(posedge clk)
    if (job_accept) input_words <= job_length[23:3] + 21'(job_length[2:0] != 3'd0);

  always_ff @(posedge clk) begin
    if (rst || job_accept) last_delivered <= 1'b0;
    else if (out_valid && out_ready && out_last) last_delivered <= 1'b1;
  end

  // BYTE COUNTS
  always_ff @(posedge clk) begin
    if (job_accept) begin
      consumed <= '0;
    end else begin
      // beats taken after the feed closed or in an abort cycle are dropped with the core's state
      if (header_take) consumed <= consumed + 32'd1;
      else if (slice_pop && slice_open && !abort_valid) consumed <= consumed + 32'(core_in_bytes);
    end
  end

  // JOB SEQUENCE
  // A job without the stream end is over once its input is gone and the core
  // starves with nothing left in flight. The condition must hold on two
  // cycles in a row so that a token between the core's last stage and its
  // FIFO is never missed.
  logic quiet;
  logic drained_now, drained_before, job_drained;

  assign quiet       = drop_output || (copy_idle && !copy_valid && (copy_error_valid || !core_tok_valid));
  assign drained_now = input_exhausted && slice_empty && (header != H_DONE ||
                       (decode_starved && !core_tok_valid && copy_idle && !copy_valid));
  assign job_drained = drained_now && drained_before;

  always_ff @(posedge clk) drained_before <= drained_now && state == S_RUN;

  // An abort flushes the core and the copier in every state of a job, and an
  // error once its job has gone quiet.
  assign flush_request = !rst && (abort_now || (state == S_QUIESCE && quiet));

  always_ff @(posedge clk) begin
    core_flush <= flush_request;
    copy_flush <= flush_request;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= S_IDLE;
      draining      <= 1'b0;
      stream_failed <= 1'b1;
      stream_ended  <= 1'b0;
      reset_lost    <= 1'b0;
      st_valid      <= 1'b0;
    end else if (ctx_poison) begin
      stream_failed <= 1'b1;
      stream_ended  <= 1'b0;
      reset_lost    <= 1'b1;
    end else if (ctx_load) begin
      // The last job's end mark would tell the restored core that its input
      // is all in before its own job is taken.
      wrapper       <= ctx_load_state.wrapper;
      stream_failed <= ctx_load_state.failed;
      stream_ended  <= ctx_load_state.ended;
      reset_lost    <= 1'b0;
      job_is_end    <= 1'b0;
    end else begin
      if (draining && (input_exhausted || abort_valid)) draining <= 1'b0;

      case (state)
        S_IDLE:
          if (job_accept) begin
            reset_lost <= 1'b0;
            job_is_end <= job_end;
            complete   <= 1'b0;
            truncated  <= 1'b0;
            leftover   <= 5'd0;
            if (job_start) begin
              wrapper       <= job_wrapper;
              stream_failed <= 1'b0;
              stream_ended  <= 1'b0;
              state         <= S_RUN;
            end else begin
              state <= (stream_failed || stream_ended) ? S_FLUSH : S_RUN;
            end
          end

        S_RUN:
          if (abort_now) begin
            state <= S_FLUSH;
          end else if (error_pending) begin
            leftover <= core_leftover;
            state    <= S_QUIESCE;
          end else if (done_seen && end_seen && (check_passed || wrapper == WRAP_RAW)) begin
            complete <= 1'b1;
            leftover <= core_leftover;
            state    <= S_FLUSH;
          end else if (job_drained && !done_seen && !(check_held && !check_passed)) begin
            truncated <= job_is_end;
            state     <= S_FLUSH;
          end

        S_QUIESCE:
          if (abort_now || quiet) state <= S_FLUSH;

        S_FLUSH: begin
          if (flush_sent && !word_valid && !beat_close) state <= S_SETTLE;
        end

        S_SETTLE: begin
          if (!serial_busy && !crc_busy && !adler_busy && !abort_now) state <= S_VERDICT;
        end

        S_VERDICT: begin
          automatic logic [7:0] code = error_code;
          if (!error_pending && complete) begin
            if (wrapper == WRAP_GZIP && stream_out != core_trailer[63:32])
              code = ERR_BAD_LENGTH_CHECK;
          end else if (!error_pending && truncated) begin
            code = ERR_TRUNCATED;
          end
          st.error         <= code;
          st.stream_end    <= complete && code == ERR_OK;
          st.stream_failed <= stream_failed || code != ERR_OK;
          st.bytes_in      <= check_failed ? check_in : consumed - 32'(leftover);
          st.bytes_out     <= job_out;
          st.check         <= (wrapper == WRAP_ZLIB) ? adler_check : header_crc_live ? 32'd0 : crc_check;
          st.cycles        <= (cycles < 32'(input_words)) ? 32'(input_words) : cycles;
          stream_failed    <= stream_failed || code != ERR_OK;
          if (complete) stream_ended <= 1'b1;
          draining         <= !input_exhausted && !abort_valid;
          state            <= S_STATUS;
        end

        S_STATUS: begin
          st_valid <= last_delivered && !(st_valid && st_ready);
          if (st_valid && st_ready) state <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  assign busy = state != S_IDLE || draining;

  // CONTEXT STATE
  assign ctx_state.wrapper         = wrapper;
  assign ctx_state.failed          = stream_failed;
  assign ctx_state.ended           = stream_ended;
  assign ctx_state.header          = 5'(header);
  assign ctx_state.header_byte     = header_byte0;
  assign ctx_state.gzip_flags      = gzip_flags;
  assign ctx_state.header_left     = header_left;
  assign ctx_state.header_crc_live = header_crc_live;
  assign ctx_state.crc             = crc_check;
  assign ctx_state.adler           = adler_check;
  assign ctx_state.stream_out      = stream_out;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && beat_push)
      assert (out_fifo_ready) else $error("framing output FIFO overrun");

  always_ff @(posedge clk)
    if (!rst && word_fire && beat_count != 5'd16 && beat_count[2:0] != 3'd0)
      assert (word_count == 4'd0) else $error("framing data word after a short word");
`endif

endmodule
