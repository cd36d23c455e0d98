// SDRAM path of the context manager: one save or restore at a time between an engine and its slot.
module context_mgr_path
  import context_pkg::*;
#(
  parameter int ENGINES = 3
) (
  input  logic                      clk,
  input  logic                      rst,

  // ENTRY
  input  logic                      start,          // only while idle
  input  queue_entry_t              entry,
  input  logic [12:0]               window_beats,
  input  logic                      detach,         // level, the rest of the transfer goes without the engine
  output logic                      idle,
  output logic                      done,           // pulse
  output queue_entry_t              done_entry,
  output logic                      done_lost,      // the transfer ran detached or its FIFOs were reset
  output logic [12:0]               done_window_beats,

  // ENGINES
  output logic [ENGINES-1:0]        engine_save,
  output logic [ENGINES-1:0]        engine_restore,
  input  logic [ENGINES-1:0]        engine_out_valid,
  output logic [ENGINES-1:0]        engine_out_ready,
  input  logic [ENGINES-1:0][63:0]  engine_out_data,
  output logic [ENGINES-1:0]        engine_in_valid,
  input  logic [ENGINES-1:0]        engine_in_ready,
  output logic [63:0]               engine_in_data,

  // SDRAM CONTROLLER, THROUGH REGISTER SLICES
  input  logic                      fifo_alive,     // the command FIFO's own ready
  output logic                      ctx_cmd_valid,
  input  logic                      ctx_cmd_ready,
  output logic                      ctx_cmd_write,
  output logic [20:0]               ctx_cmd_addr,
  output logic [12:0]               ctx_cmd_beats,
  output logic                      ctx_wr_valid,
  input  logic                      ctx_wr_ready,
  output logic [63:0]               ctx_wr_data,
  input  logic                      ctx_rd_valid,
  output logic                      ctx_rd_ready,
  input  logic [63:0]               ctx_rd_data
);

  // TRANSFER STATE
  logic         busy;
  queue_entry_t current;
  logic [12:0]  window_q;
  logic [1:0]   commands_left;    // record, then window
  logic         record_next;      // the record's command is still to go
  logic [13:0]  beats_owed;       // beats of the pushed commands not yet moved
  logic         pushed;           // a command of the transfer is in the controller's hands
  logic         detached;
  logic         fifo_reset;       // a crossing FIFO was reset under the transfer

  assign idle = !busy;

  // COMMANDS
  // The window command waits until the record's beats have all moved, which
  // the controller allows only after it has taken the record command. The
  // command FIFO then holds at most two commands (a save's window command
  // and the next record command), and it closes only at three, so once a
  // command of the transfer is in, a command FIFO that is not ready has
  // been reset with the sdram or core domain, and every command and beat in
  // the crossing FIFOs and the slices is gone.
  logic [20:0] slot_base;
  logic        command_push;
  logic        open_path;

  assign open_path     = !fifo_reset && fifo_alive;
  assign slot_base     = 21'(current.stream) << SLOT_SHIFT;
  assign ctx_cmd_valid = busy && commands_left != 2'd0 && (record_next || beats_owed == 14'd0) && !detached &&
                         open_path;
  assign ctx_cmd_write = !current.restore;
  assign ctx_cmd_addr  = record_next ? slot_base + 21'(RECORD_OFFSET) : slot_base;
  assign ctx_cmd_beats = record_next ? 13'(RECORD_BEATS) : window_q;
  assign command_push  = ctx_cmd_valid && ctx_cmd_ready;

  // BEATS
  // A save moves the engine's beats to the write FIFO and a restore the
  // read FIFO's beats to the engine. Detached, a save writes zeros and a
  // restore drops its beats, so the controller ends the commands it took.
  logic [1:0] engine_index;
  logic       write_move, read_move;
  logic       source_valid;

  assign engine_index   = current.engine;
  assign source_valid   = detached || engine_out_valid[engine_index];
  assign ctx_wr_valid   = busy && !current.restore && beats_owed != 14'd0 && open_path && source_valid;
  assign ctx_wr_data    = detached ? 64'd0 : engine_out_data[engine_index];
  assign write_move     = ctx_wr_valid && ctx_wr_ready;

  assign ctx_rd_ready   = busy && current.restore && beats_owed != 14'd0 && open_path &&
                          (detached || engine_in_ready[engine_index]);
  assign read_move      = ctx_rd_valid && ctx_rd_ready;
  assign engine_in_data = ctx_rd_data;

  always_comb begin
    engine_out_ready = '0;
    engine_in_valid  = '0;
    if (busy && !detached && open_path) begin
      engine_out_ready[engine_index] = !current.restore && beats_owed != 14'd0 && ctx_wr_ready;
      engine_in_valid[engine_index]  = current.restore && beats_owed != 14'd0 && ctx_rd_valid;
    end
  end

  // SEQUENCE
  logic finished;

  assign finished = busy && (fifo_reset || beats_owed == 14'd0 && (commands_left == 2'd0 || detached));

  always_ff @(posedge clk) begin
    done           <= 1'b0;
    engine_save    <= '0;
    engine_restore <= '0;

    if (rst) begin
      busy          <= 1'b0;
      detached      <= 1'b0;
      fifo_reset    <= 1'b0;
      commands_left <= '0;
      beats_owed    <= '0;
      pushed        <= 1'b0;
    end else begin
      if (start && !busy) begin
        busy          <= 1'b1;
        current       <= entry;
        window_q      <= window_beats;
        commands_left <= window_beats == 13'd0 ? 2'd1 : 2'd2;
        record_next   <= 1'b1;
        beats_owed    <= '0;
        pushed        <= 1'b0;
        detached      <= detach;
        fifo_reset    <= 1'b0;
        if (entry.restore) engine_restore[entry.engine] <= !detach;
        else               engine_save[entry.engine]    <= !detach;
      end

      if (busy) begin
        if (detach) detached <= 1'b1;
        if (pushed && !fifo_alive) fifo_reset <= 1'b1;
        if (command_push) begin
          commands_left <= commands_left - 2'd1;
          record_next   <= 1'b0;
          pushed        <= 1'b1;
        end
        beats_owed <= beats_owed + (command_push ? 14'(ctx_cmd_beats) : 14'd0) -
                      14'(write_move || read_move);
        if (finished) begin
          busy              <= 1'b0;
          done              <= 1'b1;
          done_entry        <= current;
          done_lost         <= detached || fifo_reset;
          done_window_beats <= window_q;
        end
      end
    end
  end

endmodule
