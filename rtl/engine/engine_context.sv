// Context port of one engine: saves and restores a held stream's state record and window.
module engine_context
  import hi_pkg::*;
  import context_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // REQUESTS FROM THE CONTEXT MANAGER
  input  logic                  save,           // pulse, the engine is idle and held
  input  logic                  restore,        // pulse
  input  logic                  poison,         // pulse, ends any transfer and fails the held stream
  output logic                  busy,
  output logic                  failed,         // the held stream has failed
  output logic [12:0]           window_beats,   // of the held stream

  output logic                  out_valid,      // save: record, then window
  input  logic                  out_ready,
  output logic [63:0]           out_data,
  input  logic                  in_valid,       // restore: record, then window
  output logic                  in_ready,
  input  logic [63:0]           in_data,

  // UNITS
  output logic                  hold,           // units held for a transfer
  output logic                  clear,          // pulse, empties the stream state of the units
  input  framing_context_t      framing_state,
  output logic                  framing_load,
  output logic                  framing_poison,
  output framing_context_t      framing_load_state,
  output decode_ctx_request_t   decode_request,
  input  decode_ctx_response_t  decode_response,
  input  logic [15:0]           window_fill,
  output logic                  window_save,    // pulse, the copier streams its window
  input  logic                  window_valid,
  output logic                  window_ready,
  input  logic [63:0]           window_data,
  output logic                  replay_valid,   // window bytes back into the copier as literals
  input  logic                  replay_ready,
  output logic [TOKEN_BITS-1:0] replay_token,
  input  logic                  copier_idle
);

  typedef enum logic [3:0] {
    C_IDLE, C_SAVE_HEADER, C_SAVE_RUNS, C_SAVE_WINDOW,
    C_CLEAR, C_HEADER, C_LOAD, C_FIXED, C_START, C_RUNS, C_WINDOW, C_FINISH
  } phase_t;

  localparam int RECORD_BITS  = 64 * HEADER_BEATS;
  localparam int HEADER_INDEX = $clog2(HEADER_BEATS);

  phase_t          phase;
  logic [12:0]     beat;            // beat within the current part
  logic [12:0]     part_beats;
  engine_context_t snapshot;
  logic [RECORD_BITS-1:0] live, record;
  engine_context_t loaded;

  assign snapshot.decode      = decode_response.state;
  assign snapshot.framing     = framing_state;
  assign snapshot.window_fill = window_fill;
  assign live                 = RECORD_BITS'(snapshot);
  assign loaded               = engine_context_t'(record[$bits(engine_context_t)-1:0]);

  // the record's beats are whole, its last bits are padding
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_padding;
  assign unused_padding = ^record;
  /* verilator lint_on UNUSEDSIGNAL */

  assign busy         = phase != C_IDLE || out_valid;
  assign failed       = framing_state.failed;
  assign window_beats = 13'((window_fill + 16'd7) >> 3);
  assign hold         = busy;

  // RUN LISTS
  // A save reads the builder's run lists one entry a cycle and packs five
  // runs into a beat. The literal/length list fills the first beats and the
  // distance list the rest. Entries past a list's length are zero.
  logic        run_distance;        // the distance part of the lists
  logic [8:0]  run_index;           // entry within the part
  logic [2:0]  run_slot_issue;
  logic [2:0]  run_slot_land;
  logic        run_landing;
  logic        run_landing_used;
  logic [59:0] run_beat;
  logic        run_beat_full;
  logic [8:0]  run_count_part;
  logic        run_issue;

  assign run_count_part = run_distance ? 9'(decode_response.state.dist_runs) : decode_response.state.lit_runs;
  assign run_issue      = phase == C_SAVE_RUNS && !run_beat_full && run_slot_issue != 3'd5;

  // OUTPUT REGISTER
  logic out_free;
  assign out_free = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (rst || poison) begin
      out_valid <= 1'b0;
    end else begin
      if (out_ready) out_valid <= 1'b0;
      if (phase == C_SAVE_HEADER && out_free) begin
        out_valid <= 1'b1;
        out_data  <= live[64 * beat[HEADER_INDEX-1:0] +: 64];
      end
      if (phase == C_SAVE_RUNS && run_beat_full && out_free) begin
        out_valid <= 1'b1;
        out_data  <= {4'd0, run_beat};
      end
      if (phase == C_SAVE_WINDOW && window_valid && out_free) begin
        out_valid <= 1'b1;
        out_data  <= window_data;
      end
    end
  end

  assign window_ready = phase == C_SAVE_WINDOW && out_free;

  // RESTORE REPLAY
  // The runs of a beat go to the builder one a cycle, and the beat is taken
  // when its last run has gone. Positions count from the start of each list.
  logic [59:0] replay_beat;
  logic [2:0]  replay_slot;
  logic        replay_busy;
  logic [8:0]  replay_index;
  logic [8:0]  replay_position;
  logic        replay_distance;
  logic        replay_used;
  logic [11:0] replay_run;
  logic        header_needed, build_needed, fixed_first;
  logic        build_pending;
  logic        build_dynamic, build_fixed;

  always_comb begin
    replay_run = '0;
    for (int slot = 0; slot < 5; slot++)
      if (replay_slot == 3'(slot)) replay_run = replay_beat[12 * slot +: 12];
  end
  assign replay_used  = replay_index < (replay_distance ? 9'(loaded.decode.dist_runs) : loaded.decode.lit_runs);
  assign header_needed = loaded.decode.block inside {BLOCK_CL_LENGTHS, BLOCK_CL_SYMBOLS, BLOCK_DYNAMIC};
  assign build_needed  = loaded.decode.block inside {BLOCK_DYNAMIC, BLOCK_FIXED};

  // A set that held the fixed code gets it back ahead of the block's own
  // tables, so a later fixed block starts without a build, as it would have.
  assign fixed_first   = loaded.decode.fixed_cached && loaded.decode.block != BLOCK_FIXED;

  // WINDOW REPLAY
  logic [15:0] replay_left;          // window bytes still to replay

  always_comb begin
    replay_token        = '0;
    replay_token[1:0]   = TK_LITS;
    replay_token[5:2]   = replay_left > 16'd8 ? 4'd8 : 4'(replay_left);
    replay_token[69:6]  = in_data;
  end

  assign replay_valid = phase == C_WINDOW && in_valid;

  always_comb begin
    in_ready = 1'b0;
    case (phase)
      C_HEADER: in_ready = 1'b1;
      C_RUNS:   in_ready = !replay_busy;
      C_WINDOW: in_ready = replay_ready;
      default:  ;
    endcase
  end

  // DECODE CORE REQUESTS
  always_comb begin
    decode_request               = '0;
    decode_request.hold          = hold;
    decode_request.state         = loaded.decode;
    decode_request.load          = phase == C_LOAD;
    decode_request.run_address   = {run_distance, run_index};
    decode_request.header_start  = phase == C_START && header_needed;
    decode_request.run_valid     = phase == C_RUNS && replay_busy && replay_used;
    decode_request.run_value     = replay_run[11:8];
    decode_request.run_count     = replay_run[7:0];
    decode_request.run_position  = replay_position;
    decode_request.build_dynamic = build_dynamic;
    decode_request.build_fixed   = build_fixed;
  end

  assign framing_load       = phase == C_LOAD;
  assign framing_load_state = loaded.framing;
  assign framing_poison     = poison;

  // SEQUENCE
  // A poison clears the units in its own cycle, while they are still held,
  // so that a core waiting to resume never decodes from half-built tables.
  logic clear_q;

  assign clear = clear_q || poison;

  always_ff @(posedge clk) begin
    clear_q                      <= 1'b0;
    window_save                  <= 1'b0;
    build_dynamic                <= 1'b0;
    build_fixed                  <= 1'b0;

    if (rst || poison) begin
      phase         <= C_IDLE;
      run_beat_full <= 1'b0;
      replay_busy   <= 1'b0;
      build_pending <= 1'b0;
    end else begin
      case (phase)
        C_IDLE: begin
          beat <= '0;
          if (save) phase <= C_SAVE_HEADER;
          if (restore) phase <= C_CLEAR;
        end

        // SAVE
        C_SAVE_HEADER:
          if (out_free) begin
            beat <= beat + 13'd1;
            if (beat == 13'(HEADER_BEATS - 1)) begin
              beat           <= '0;
              phase          <= C_SAVE_RUNS;
              run_distance   <= 1'b0;
              run_index      <= '0;
              run_slot_issue <= '0;
              run_slot_land  <= '0;
              run_beat       <= '0;
            end
          end

        C_SAVE_RUNS: begin
          if (run_issue) begin
            run_index      <= run_index + 9'd1;
            run_slot_issue <= run_slot_issue + 3'd1;
          end
          if (run_landing) begin
            // Constant slot offsets, because a variable one is mapped to a multiplier.
            for (int slot = 0; slot < 5; slot++)
              if (run_slot_land == 3'(slot))
                run_beat[12 * slot +: 12] <= run_landing_used ? decode_response.run_data : 12'd0;
            run_slot_land <= run_slot_land + 3'd1;
            if (run_slot_land == 3'd4) run_beat_full <= 1'b1;
          end
          if (run_beat_full && out_free) begin
            run_beat_full  <= 1'b0;
            run_slot_issue <= '0;
            run_slot_land  <= '0;
            beat           <= beat + 13'd1;
            if (beat == 13'(LIT_RUN_BEATS - 1)) begin
              run_distance <= 1'b1;
              run_index    <= '0;
            end
            if (beat == 13'(RUN_BEATS - 1)) begin
              beat        <= '0;
              part_beats  <= window_beats;
              phase       <= window_beats == 13'd0 ? C_IDLE : C_SAVE_WINDOW;
              window_save <= window_beats != 13'd0;
            end
          end
        end

        C_SAVE_WINDOW:
          if (window_valid && out_free) begin
            beat <= beat + 13'd1;
            if (beat == part_beats - 13'd1) phase <= C_IDLE;
          end

        // RESTORE
        C_CLEAR: begin
          clear_q <= 1'b1;
          phase   <= C_HEADER;
        end

        C_HEADER:
          if (in_valid) begin
            record[64 * beat[HEADER_INDEX-1:0] +: 64] <= in_data;
            beat <= beat + 13'd1;
            if (beat == 13'(HEADER_BEATS - 1)) begin
              beat  <= '0;
              phase <= C_LOAD;
            end
          end

        C_LOAD: begin
          phase           <= fixed_first ? C_FIXED : C_START;
          build_fixed     <= fixed_first;
          build_pending   <= fixed_first;
          replay_distance <= 1'b0;
          replay_index    <= '0;
          replay_position <= '0;
        end

        C_FIXED:
          if (!build_pending) phase <= C_START;

        // header lengths go to the builder a cycle ahead of the first run
        C_START: phase <= C_RUNS;

        C_RUNS: begin
          if (in_valid && !replay_busy) begin
            replay_beat <= in_data[59:0];
            replay_busy <= 1'b1;
            replay_slot <= '0;
          end
          if (replay_busy) begin
            replay_slot  <= replay_slot + 3'd1;
            replay_index <= replay_index + 9'd1;
            if (replay_used) replay_position <= replay_position + 9'(replay_run[7:0]);
            if (replay_slot == 3'd4) begin
              replay_busy <= 1'b0;
              beat        <= beat + 13'd1;
              if (beat == 13'(LIT_RUN_BEATS - 1)) begin
                replay_distance <= 1'b1;
                replay_index    <= '0;
                replay_position <= loaded.decode.litlen_codes;
              end
              if (beat == 13'(RUN_BEATS - 1)) begin
                beat          <= '0;
                replay_left   <= loaded.window_fill;
                build_pending <= build_needed;
                build_dynamic <= loaded.decode.block == BLOCK_DYNAMIC;
                build_fixed   <= loaded.decode.block == BLOCK_FIXED;
                phase         <= loaded.window_fill == 16'd0 ? C_FINISH : C_WINDOW;
              end
            end
          end
        end

        C_WINDOW:
          if (in_valid && replay_ready) begin
            replay_left <= replay_left > 16'd8 ? replay_left - 16'd8 : 16'd0;
            if (replay_left <= 16'd8) phase <= C_FINISH;
          end

        // the copier's last chunk and the table build are both done
        C_FINISH:
          if (!build_pending && copier_idle && !replay_valid) phase <= C_IDLE;

        default: phase <= C_IDLE;
      endcase

      if (decode_response.build_ready) build_pending <= 1'b0;
    end
  end

  // run reads land a cycle after their address
  always_ff @(posedge clk) begin
    run_landing      <= run_issue && !rst && !poison;
    run_landing_used <= run_index < run_count_part;
  end

endmodule
