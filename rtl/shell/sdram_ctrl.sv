// SDR SDRAM controller serving the descriptor log and the context path.
module sdram_ctrl #(
  parameter int INIT_CYCLES      = 25_100,  // 200.8 us at 125 MHz
  parameter int REFRESH_INTERVAL = 960,     // 7.68 us, below 64 ms / 8,192 rows
  parameter int READ_CAPTURE     = 4        // clocks from a READ launch to the capture of its first word
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         clk_shift,

  output logic         sdram_clk,
  output logic         sdram_cke,
  output logic         sdram_cs_n,
  output logic         sdram_ras_n,
  output logic         sdram_cas_n,
  output logic         sdram_we_n,
  output logic [1:0]   sdram_ba,
  output logic [12:0]  sdram_a,
  output logic [3:0]   sdram_dqm,
  inout  wire  [31:0]  sdram_dq,

  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         log_valid,
  output logic         log_ready,
  input  logic [255:0] log_data,
  input  logic         ctx_cmd_valid,
  output logic         ctx_cmd_ready,
  input  logic         ctx_cmd_write,
  input  logic [20:0]  ctx_cmd_addr,
  input  logic [12:0]  ctx_cmd_beats,
  input  logic         ctx_wr_valid,
  output logic         ctx_wr_ready,
  input  logic [63:0]  ctx_wr_data,
  output logic         ctx_rd_valid,
  input  logic         ctx_rd_ready,
  output logic [63:0]  ctx_rd_data,
  output logic         ctx_lost,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // PART TIMING IN CYCLES OF 8 NS
  localparam int T_RCD = 3;
  localparam int T_RP  = 3;
  localparam int T_RC  = 8;
  localparam int T_RAS = 6;
  localparam int T_WR  = 2;
  localparam int T_RFC = 9;
  localparam int T_MRD = 2;
  localparam int T_RTW = 6;    // READ to WRITE, bus turnaround
  localparam int BURST = 2;

  localparam logic [12:0] MODE_WORD = 13'h031;   // burst 2, sequential, CAS latency 3

  localparam int INIT_REFRESHES = 8;
  localparam int REFRESH_URGENT = 4;
  localparam int REFRESH_LIMIT  = 9;   // more postponed than the part allows
  localparam int CHUNK          = 16;
  localparam int WRFIFO_DEPTH   = 32;
  localparam int RDFIFO_DEPTH   = 512;

  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  // CONTEXT CROSSINGS
  logic        cmd_valid, cmd_ready, cmd_write;
  logic [20:0] cmd_addr;
  logic [12:0] cmd_beats;
  logic [2:0]  unused_cmd_read, unused_cmd_written;
  logic        unused_cmd_resetting;
  logic [3:0]  unused_cmd_level;
  logic        unused_cmd_dropped;

  cdc_fifo #(.WIDTH(35), .DEPTH(4), .AHEAD(1'b1), .STYLE("distributed")) command_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst),
    .wr_valid(ctx_cmd_valid), .wr_ready(ctx_cmd_ready), .wr_data({ctx_cmd_write, ctx_cmd_addr, ctx_cmd_beats}),
    .wr_commit(1'b0), .wr_discard(1'b0), .wr_dropped(unused_cmd_dropped), .read_seen(unused_cmd_read),
    .rd_clk(clk), .rd_rst(rst),
    .rd_valid(cmd_valid), .rd_ready(cmd_ready), .rd_data({cmd_write, cmd_addr, cmd_beats}),
    .rd_level(unused_cmd_level), .written_seen(unused_cmd_written), .rd_resetting(unused_cmd_resetting));

  logic        wdata_valid, wdata_pop;
  logic [63:0] wdata;
  logic [5:0]  unused_wdata_read, wdata_written;
  logic        unused_wdata_resetting;
  logic [6:0]  unused_wdata_level;
  logic        unused_wdata_dropped;

  // Distributed RAM keeps the RAM clock-to-out out of the sdram clock.
  cdc_fifo #(.WIDTH(64), .DEPTH(WRFIFO_DEPTH), .AHEAD(1'b1), .STYLE("distributed")) write_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst),
    .wr_valid(ctx_wr_valid), .wr_ready(ctx_wr_ready), .wr_data(ctx_wr_data),
    .wr_commit(1'b0), .wr_discard(1'b0), .wr_dropped(unused_wdata_dropped), .read_seen(unused_wdata_read),
    .rd_clk(clk), .rd_rst(rst),
    .rd_valid(wdata_valid), .rd_ready(wdata_pop), .rd_data(wdata),
    .rd_level(unused_wdata_level), .written_seen(wdata_written), .rd_resetting(unused_wdata_resetting));

  logic        rdata_push, unused_rdata_ready;
  logic [63:0] rdata_beat;
  logic [9:0]  rdata_read, unused_rdata_written;
  logic        unused_rdata_resetting;
  logic [10:0] unused_rdata_level;
  logic        unused_rdata_dropped;

  // Reads are claimed against read_seen before they are issued, so a push always finds room
  // and wr_ready is not looked at.
  cdc_fifo #(.WIDTH(64), .DEPTH(RDFIFO_DEPTH), .AHEAD(1'b1), .STYLE("block")) read_fifo (
    .wr_clk(clk), .wr_rst(rst),
    .wr_valid(rdata_push), .wr_ready(unused_rdata_ready), .wr_data(rdata_beat),
    .wr_commit(1'b0), .wr_discard(1'b0), .wr_dropped(unused_rdata_dropped), .read_seen(rdata_read),
    .rd_clk(core_clk), .rd_rst(core_rst),
    .rd_valid(ctx_rd_valid), .rd_ready(ctx_rd_ready), .rd_data(ctx_rd_data),
    .rd_level(unused_rdata_level), .written_seen(unused_rdata_written), .rd_resetting(unused_rdata_resetting));

  // DESCRIPTOR STORE
  logic         log_write_pending, log_write_done;
  logic [22:0]  log_write_address, log_fetch_address;
  logic [255:0] log_record;
  logic         log_fetch_pending, log_fetch_start, log_word_valid, log_fetch_done;
  logic [2:0]   log_word_index;
  logic [31:0]  log_word;

  desc_store store (
    .clk, .rst, .core_clk, .core_rst,
    .log_valid, .log_ready, .log_data,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .write_pending(log_write_pending), .write_address(log_write_address),
    .write_record(log_record), .write_done(log_write_done),
    .fetch_pending(log_fetch_pending), .fetch_address(log_fetch_address),
    .fetch_start(log_fetch_start), .fetch_word_valid(log_word_valid),
    .fetch_word_index(log_word_index), .fetch_word(log_word), .fetch_done(log_fetch_done));

  // PADS
  logic        cke_q, dq_drive_q;
  logic [3:0]  command_q, dqm_q;
  logic [1:0]  bank_q;
  logic [12:0] address_q;
  logic [31:0] dq_out_q, dq_in, dq_in_q;

  sdram_phy phy (
    .clk, .rst, .clk_shift,
    .cke(cke_q), .command(command_q), .bank(bank_q), .address(address_q), .dqm(dqm_q),
    .dq_out(dq_out_q), .dq_drive(dq_drive_q), .dq_in,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq);

  // INITIALIZATION
  typedef enum logic [2:0] {INIT_WAIT, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, INIT_DONE} init_t;

  init_t       init_state;
  logic [14:0] init_count;
  logic [3:0]  init_refreshes;
  logic        running, init_step;
  logic [3:0]  init_command;
  logic [12:0] init_address;

  // Set once the part has been through its power-up sequence, and cleared
  // only by configuration. A later reset skips the 200 us wait and closes
  // the open rows after four NOP clocks, so that no row stays open past
  // tRAS max. The NOPs cover the power-down exit, since CKE was low.
  logic        warm;

  initial warm = 1'b0;

  // The two compares on the count are made a clock ahead, from the count
  // that the clock before leaves, to keep them off the command registers.
  logic init_zero, init_early;

  assign running   = init_state == INIT_DONE;
  assign init_step = init_zero || (init_state == INIT_WAIT && warm && init_early);

  always_comb begin
    init_command = CMD_NOP;
    init_address = '0;
    if (init_step) begin
      unique case (init_state)
        INIT_WAIT:      begin init_command = CMD_PRECHARGE; init_address = 13'h0400; end
        INIT_PRECHARGE: init_command = CMD_REFRESH;
        INIT_REFRESH:   begin
                          init_command = init_refreshes == '0 ? CMD_MODE : CMD_REFRESH;
                          init_address = init_refreshes == '0 ? MODE_WORD : 13'h0000;
                        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk)
    if (init_state == INIT_DONE) warm <= 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      init_state     <= INIT_WAIT;
      init_count     <= 15'(INIT_CYCLES - 1);
      init_refreshes <= '0;
      init_zero      <= INIT_CYCLES == 1;
      init_early     <= 1'b0;
    end else if (!init_step && !running) begin
      init_count <= init_count - 1'b1;
      init_zero  <= init_count == 15'd1;
      init_early <= init_count <= 15'(INIT_CYCLES - 4);
    end else begin
      // every count loaded below is above zero
      init_zero  <= 1'b0;
      init_early <= 1'b0;
      unique case (init_state)
        INIT_WAIT: begin
          init_state <= INIT_PRECHARGE;
          init_count <= 15'(T_RP - 1);
        end
        INIT_PRECHARGE: begin
          init_state     <= INIT_REFRESH;
          init_count     <= 15'(T_RFC - 1);
          init_refreshes <= 4'(INIT_REFRESHES - 1);
        end
        INIT_REFRESH: begin
          if (init_refreshes == '0) begin
            init_state <= INIT_MODE;
            init_count <= 15'(T_MRD - 1);
          end else begin
            init_refreshes <= init_refreshes - 1'b1;
            init_count     <= 15'(T_RFC - 1);
          end
        end
        INIT_MODE: init_state <= INIT_DONE;
        default: ;
      endcase
    end

  // SLOTS
  // The scheduler works in slots of two clocks, which a burst of two fills.
  // In the first clock (evaluate) the state is read into the flags below,
  // in the second (issue) one command is chosen from the flags and the
  // state is updated. Every path so spans one clock, and a slot holds one
  // command, so a row change or refresh costs whole slots only.
  function automatic int slots(input int cycles);
    return (cycles + 1) / 2 - 1;   // timer value, counted in issue clocks
  endfunction

  localparam int S_RCD = slots(T_RCD);
  localparam int S_RP  = slots(T_RP);
  localparam int S_RC  = slots(T_RC);
  localparam int S_RAS = slots(T_RAS);
  localparam int S_WR  = slots(BURST + T_WR - 1);
  localparam int S_RD  = slots(BURST);
  localparam int S_RTW = slots(T_RTW);
  localparam int S_RFC = slots(T_RFC);

  logic issue;

  always_ff @(posedge clk or posedge rst)
    if (rst) issue <= 1'b0;
    else     issue <= running && !issue;

  // BANK STATE
  // Timers hold the issue clocks still to wait before the command is legal.
  logic        bank_open [4];
  logic [12:0] bank_row  [4];
  logic [1:0]  rcd_wait  [4];    // ACTIVE to READ or WRITE
  logic [1:0]  pre_wait  [4];    // to PRECHARGE, tRAS and write recovery
  logic [1:0]  act_wait  [4];    // to ACTIVE, tRP and tRC
  logic [2:0]  rfc_wait;
  logic [1:0]  write_wait;

  // REFRESH ACCOUNT
  logic [9:0]  refresh_timer;
  logic [3:0]  refresh_debt;
  logic        refresh_earned, refreshing, refresh_missed, missed_toggle;

  // JOB
  typedef enum logic [1:0] {SRC_NONE, SRC_CTX, SRC_LOG_WRITE, SRC_LOG_READ} source_t;

  source_t     source;
  logic [22:0] job_addr;
  logic [12:0] job_left;
  logic        job_write;
  logic [1:0]  job_beat;

  logic        ctx_busy, ctx_write;
  logic [20:0] ctx_addr;
  logic [12:0] ctx_left;
  logic [12:0] ctx_chunk;
  logic        core_reset_seen;
  logic        job_ends, pick, pick_fetch, pick_ctx;
  logic        log_pop_q;
  logic [63:0] landed;
  logic        landed_valid;
  logic [63:0] prefetch [2];
  logic [1:0]  prefetch_count;
  logic        prefetch_in, prefetch_out;
  logic        beat_take;

  logic        do_column, do_activate, do_precharge, do_precharge_all, do_refresh;

  // CORE RESET
  // A core reset flushes the crossing FIFOs, so the context transfer and a
  // log record being written are dropped with them.
  // The flag is asserted on this clock, since it steers registers that only the sdram reset clears.
  cdc_reset #(.STAGES(2), .CLOCKED(1'b1)) core_reset_flag (.clk, .rst_in(core_rst), .rst_out(core_reset_seen));

  // CONTEXT FLOW CONTROL
  // A chunk claims its beats of the write FIFO, or its room in the read
  // FIFO, when it starts. The claim pointers run ahead of the FIFO pointers
  // as seen across the crossing, so the room below is exact or
  // conservative. The room and the chunk size are registered, so a chunk
  // is not started until two clocks after the previous one or after a new
  // command. The room flags compare the counts and the chunk size that the
  // next clock will see, to keep the compares out of the evaluate clock.
  logic [5:0]  write_claim;
  logic [9:0]  read_claim;
  logic [12:0] chunk_q, read_limit;
  logic        write_room, read_room;
  logic [1:0]  ctx_settle;
  logic        claim_write, claim_read;

  assign ctx_chunk = ctx_left > 13'(CHUNK) ? 13'(CHUNK) : ctx_left;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_claim <= '0;
      read_claim  <= '0;
      chunk_q     <= '0;
      read_limit  <= 13'(RDFIFO_DEPTH - 1);
      write_room  <= 1'b1;
      read_room   <= 1'b1;
      claim_write <= 1'b0;
      claim_read  <= 1'b0;
    end else if (core_reset_seen) begin
      write_claim <= '0;
      read_claim  <= '0;
      write_room  <= chunk_q == '0;
      read_room   <= 1'b1;
      claim_write <= 1'b0;
      claim_read  <= 1'b0;
    end else begin
      // claims are booked one clock after the pick, inside the settling time
      claim_write <= pick_ctx && ctx_write;
      claim_read  <= pick_ctx && !ctx_write;
      if (claim_write) write_claim <= write_claim + 6'(chunk_q);
      if (claim_read)  read_claim  <= read_claim + 10'(chunk_q);
      chunk_q    <= ctx_chunk;
      read_limit <= 13'(RDFIFO_DEPTH - 1) - ctx_chunk;   // always RDFIFO_DEPTH - 1 - chunk_q
      // at least min(ctx_left, CHUNK) beats free, without the chunk's own compare in the way
      write_room <= 6'(wdata_written - write_claim) >= 6'(CHUNK) || ctx_left <= 13'(6'(wdata_written - write_claim));
      read_room  <= 13'(10'(read_claim - rdata_read)) <= read_limit;
    end

  // NEXT ROW
  // Rows of one transfer follow each other through the four banks, so the
  // next row can be opened while the current one streams. Its address and
  // the wish to open it are registered from the job of the clock before.
  // The address is not used in the slot after the job moved to another
  // row, and a stale wish only opens a row early or late. The compare of
  // the next bank's row is a clock late as well. It is wrong only after
  // that bank was activated, and then tRAS holds off its precharge.
  logic [14:0] next_segment;
  logic [1:0]  beat_bank, next_bank;
  logic [12:0] beat_row, next_row;
  logic        next_wanted, segment_moved, next_row_differs;

  assign beat_bank = job_addr[9:8];
  assign beat_row  = job_addr[22:10];
  assign next_bank = next_segment[1:0];
  assign next_row  = next_segment[14:2];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      next_segment  <= '0;
      next_wanted   <= 1'b0;
      segment_moved <= 1'b0;
      next_row_differs <= 1'b0;
    end else begin
      next_segment  <= {job_addr[22:21], job_addr[20:8] + 13'd1};
      next_row_differs <= bank_row[next_bank] != next_row;
      next_wanted   <= source != SRC_NONE
                       && (job_left > 13'd256 - 13'(job_addr[7:0]) || source == SRC_CTX && ctx_left != '0);
      segment_moved <= pick || (do_column && job_addr[7:0] == 8'hFF);
    end

  // EVALUATE
  // The commands of the issue clock are chosen here and held in strobes
  // that are high for the issue clock alone, so the issue clock starts its
  // state updates from flip-flops.
  source_t     ev_next_source;
  logic [22:0] ev_next_addr;
  logic [12:0] ev_next_left;
  logic        ev_next_write;
  logic [20:0] ev_ctx_addr_next;
  logic [12:0] ev_ctx_left_next;
  logic        ev_ctx_busy_next;
  logic [1:0]  ev_activate_bank, ev_precharge_bank;
  logic [12:0] ev_activate_row;
  logic [63:0] record_beat_q;
  logic        start_refresh_q, last_beat_q, idle_q, wanted_q, fetch_q, ctx_chosen_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      {do_column, do_precharge, do_activate, do_precharge_all, do_refresh} <= '0;
      {start_refresh_q, idle_q, last_beat_q, wanted_q, fetch_q, ctx_chosen_q} <= '0;
      {ev_next_write, ev_ctx_busy_next} <= '0;
      ev_next_source   <= SRC_NONE;
      ev_next_addr     <= '0;
      ev_next_left     <= '0;
      ev_ctx_addr_next <= '0;
      ev_ctx_left_next <= '0;
      ev_activate_bank  <= '0;
      ev_precharge_bank <= '0;
      ev_activate_row   <= '0;
      record_beat_q     <= '0;
    end else if (!running || issue) begin
      {do_column, do_precharge, do_activate, do_precharge_all, do_refresh} <= '0;
      {start_refresh_q, idle_q} <= '0;
    end else begin
      logic any_open, beat_open, beat_hit, beat_column, beat_precharge, beat_activate;
      logic next_open, next_precharge, next_activate;
      logic rfc_ok, start_refresh, job_ready, refresh_ready, close_all, all_closed;
      logic fetch, log_write, ctx;

      // The current beat needs either a column command, a precharge or an
      // activation of its bank, never two of them. The next row is served
      // only when the current beat needs none.
      any_open       = bank_open[0] || bank_open[1] || bank_open[2] || bank_open[3];
      beat_open      = bank_open[beat_bank];
      beat_hit       = bank_row[beat_bank] == beat_row;
      beat_column    = beat_open && beat_hit && rcd_wait[beat_bank] == '0
                       && (!job_write || write_wait == '0)
                       && !(source == SRC_CTX && (core_reset_seen || job_write && prefetch_count == '0));
      beat_precharge = beat_open && !beat_hit && pre_wait[beat_bank] == '0;
      beat_activate  = !beat_open && act_wait[beat_bank] == '0;
      next_open      = bank_open[next_bank];
      next_precharge = next_wanted && !segment_moved && beat_open && beat_hit
                       && next_open && next_row_differs && pre_wait[next_bank] == '0;
      next_activate  = next_wanted && !segment_moved && beat_open && beat_hit
                       && !next_open && act_wait[next_bank] == '0;

      ev_precharge_bank <= beat_open && !beat_hit ? beat_bank : next_bank;
      ev_activate_bank  <= beat_open ? next_bank : beat_bank;
      ev_activate_row   <= beat_open ? next_row : beat_row;

      // Refresh runs between transfers, and inside one only when four are owed.
      rfc_ok        = rfc_wait == '0;
      start_refresh = !refreshing && refresh_debt != '0
                      && (refresh_debt >= 4'(REFRESH_URGENT)
                          || source == SRC_NONE && !log_fetch_pending && !log_write_pending && !ctx_busy);
      job_ready     = rfc_ok && !refreshing && !start_refresh && source != SRC_NONE;
      refresh_ready = rfc_ok && refreshing;
      close_all     = any_open
                      && (!bank_open[0] || pre_wait[0] == '0) && (!bank_open[1] || pre_wait[1] == '0)
                      && (!bank_open[2] || pre_wait[2] == '0) && (!bank_open[3] || pre_wait[3] == '0);
      all_closed    = !any_open
                      && act_wait[0] == '0 && act_wait[1] == '0 && act_wait[2] == '0 && act_wait[3] == '0;

      do_column        <= job_ready && beat_column;
      do_precharge     <= job_ready && (beat_precharge || !beat_column && next_precharge);
      do_activate      <= job_ready && (beat_activate || !beat_column && next_activate);
      do_precharge_all <= refresh_ready && close_all;
      do_refresh       <= refresh_ready && !close_all && all_closed;
      start_refresh_q  <= start_refresh;

      // The next job is picked when none runs, or in the slot whose column
      // command ends the running one. Requests in their order of priority.
      fetch     = log_fetch_pending;
      log_write = log_write_pending && !log_pop_q && source != SRC_LOG_WRITE;
      ctx       = ctx_busy && ctx_settle == '0 && !core_reset_seen
                  && (ctx_write ? write_room : read_room);

      idle_q       <= !refreshing && !start_refresh && source == SRC_NONE;
      last_beat_q  <= job_left == 13'd1;
      wanted_q     <= fetch || log_write || ctx;
      fetch_q      <= fetch;
      ctx_chosen_q <= !fetch && !log_write && ctx;

      // the job that a pick in this slot starts
      ev_next_source   <= fetch ? SRC_LOG_READ : log_write ? SRC_LOG_WRITE : SRC_CTX;
      ev_next_addr     <= log_write ? log_write_address : {2'b00, ctx_addr};
      ev_next_left     <= fetch || log_write ? 13'd4 : chunk_q;
      ev_next_write    <= !fetch && (log_write || ctx_write);
      ev_ctx_addr_next <= ctx_addr + 21'(chunk_q);
      ev_ctx_left_next <= ctx_left - chunk_q;
      ev_ctx_busy_next <= ctx_left != chunk_q;

      // log write data for the issue clock
      unique case (job_beat)
        2'd0:    record_beat_q <= log_record[63:0];
        2'd1:    record_beat_q <= log_record[127:64];
        2'd2:    record_beat_q <= log_record[191:128];
        default: record_beat_q <= log_record[255:192];
      endcase
    end

  // JOB SELECTION
  // Log fetches go first because a LOG_WORD read waits for them, then log
  // writes, then the context path in chunks, so that neither log port
  // waits behind a long burst. Each select is one gate on flip-flops.
  assign job_ends   = do_column && last_beat_q;
  assign pick       = wanted_q && (idle_q || job_ends);
  assign pick_fetch = fetch_q && (idle_q || job_ends);
  assign pick_ctx   = ctx_chosen_q && (idle_q || job_ends);

  assign cmd_ready       = !ctx_busy && source != SRC_CTX && !core_reset_seen;
  assign log_fetch_start = pick_fetch;
  assign log_write_done  = log_pop_q;

  // WRITE DATA PREFETCH
  // Beats wait in registers ahead of the WRITE that takes them, and the
  // FIFO is read whenever there is room, so its read address depends on
  // registers only. Each beat lands in a register straight from the RAM
  // before it joins the queue, which keeps the RAM clock-to-out on its own.
  assign wdata_pop = wdata_valid && 2'(prefetch_count + 2'(landed_valid)) < 2'd2;
  assign beat_take = do_column && source == SRC_CTX && job_write;

  always_ff @(posedge clk)
    landed <= wdata;

  always_ff @(posedge clk)
    if (landed_valid) prefetch[prefetch_in] <= landed;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      landed_valid   <= 1'b0;
      prefetch_count <= '0;
      prefetch_in    <= 1'b0;
      prefetch_out   <= 1'b0;
    end else if (core_reset_seen) begin
      landed_valid   <= 1'b0;
      prefetch_count <= '0;
      prefetch_in    <= 1'b0;
      prefetch_out   <= 1'b0;
    end else begin
      landed_valid   <= wdata_pop;
      prefetch_count <= prefetch_count + 2'(landed_valid) - 2'(beat_take);
      if (landed_valid) prefetch_in  <= !prefetch_in;
      if (beat_take)    prefetch_out <= !prefetch_out;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      source     <= SRC_NONE;
      job_addr   <= '0;
      job_left   <= '0;
      job_write  <= 1'b0;
      job_beat   <= '0;
      ctx_busy   <= 1'b0;
      ctx_write  <= 1'b0;
      ctx_addr   <= '0;
      ctx_left   <= '0;
      ctx_settle <= '0;
      log_pop_q  <= 1'b0;
    end else begin
      // the record is taken off the crossing FIFO one clock after its last beat
      log_pop_q <= job_ends && source == SRC_LOG_WRITE;

      if (pick_ctx || (cmd_valid && cmd_ready)) ctx_settle <= 2'd2;
      else if (ctx_settle != '0)               ctx_settle <= ctx_settle - 1'b1;

      if (cmd_valid && cmd_ready) begin
        ctx_busy  <= cmd_beats != '0;
        ctx_write <= cmd_write;
        ctx_addr  <= cmd_addr;
        ctx_left  <= cmd_beats;
      end

      if (do_column) begin
        job_addr <= {job_addr[22:21], job_addr[20:0] + 21'd1};
        job_left <= job_left - 13'd1;
        job_beat <= job_beat + 2'd1;
        if (job_ends) source <= SRC_NONE;
      end

      // A fetch takes LOG_INDEX as it is now, since a register write may
      // have changed it after the slot was evaluated.
      if (pick) begin
        source    <= ev_next_source;
        job_addr  <= pick_fetch ? log_fetch_address : ev_next_addr;
        job_left  <= ev_next_left;
        job_write <= ev_next_write;
        job_beat  <= '0;
      end
      if (pick_ctx) begin
        ctx_addr <= ev_ctx_addr_next;
        ctx_left <= ev_ctx_left_next;
        ctx_busy <= ev_ctx_busy_next;
      end

      if (core_reset_seen) begin
        ctx_busy <= 1'b0;
        if (source == SRC_CTX || source == SRC_LOG_WRITE) source <= SRC_NONE;
      end
    end

  // TIMERS
  // A new constraint on a running timer keeps the longer of the two waits.
  function automatic logic [1:0] at_least(input logic [1:0] current, input logic [1:0] value);
    logic [1:0] counted;
    counted = current == '0 ? '0 : current - 1'b1;
    return (counted > value) ? counted : value;
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int b = 0; b < 4; b++) begin
        bank_open[b] <= 1'b0;
        bank_row[b]  <= '0;
        rcd_wait[b]  <= '0;
        pre_wait[b]  <= '0;
        act_wait[b]  <= '0;
      end
      rfc_wait   <= '0;
      write_wait <= '0;
    end else if (issue) begin
      for (int b = 0; b < 4; b++) begin
        if (rcd_wait[b] != '0) rcd_wait[b] <= rcd_wait[b] - 1'b1;
        if (pre_wait[b] != '0) pre_wait[b] <= pre_wait[b] - 1'b1;
        if (act_wait[b] != '0) act_wait[b] <= act_wait[b] - 1'b1;
      end
      if (rfc_wait != '0)   rfc_wait   <= rfc_wait - 1'b1;
      if (write_wait != '0) write_wait <= write_wait - 1'b1;

      if (do_activate) begin
        bank_open[ev_activate_bank] <= 1'b1;
        bank_row[ev_activate_bank]  <= ev_activate_row;
        rcd_wait[ev_activate_bank]  <= 2'(S_RCD);
        pre_wait[ev_activate_bank]  <= 2'(S_RAS);
        act_wait[ev_activate_bank]  <= 2'(S_RC);
      end
      if (do_precharge) begin
        bank_open[ev_precharge_bank] <= 1'b0;
        act_wait[ev_precharge_bank]  <= at_least(act_wait[ev_precharge_bank], 2'(S_RP));
      end
      if (do_precharge_all) begin
        for (int b = 0; b < 4; b++) begin
          bank_open[b] <= 1'b0;
          act_wait[b]  <= at_least(act_wait[b], 2'(S_RP));
        end
      end
      if (do_refresh) rfc_wait <= 3'(S_RFC);
      if (do_column) begin
        if (job_write) begin
          pre_wait[beat_bank] <= at_least(pre_wait[beat_bank], 2'(S_WR));
        end else begin
          pre_wait[beat_bank] <= at_least(pre_wait[beat_bank], 2'(S_RD));
          write_wait          <= 2'(S_RTW);
        end
      end
    end

  // REFRESH
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      refresh_timer  <= '0;
      refresh_earned <= 1'b0;
      refresh_debt   <= '0;
      refreshing     <= 1'b0;
      refresh_missed <= 1'b0;
      missed_toggle  <= 1'b0;
    end else if (running) begin
      refresh_timer <= refresh_earned ? '0 : refresh_timer + 1'b1;
      refresh_earned <= !refresh_earned && refresh_timer == 10'(REFRESH_INTERVAL - 2);   // the timer's last value

      if (refresh_earned && !do_refresh && refresh_debt != 4'hF)
        refresh_debt <= refresh_debt + 1'b1;
      else if (!refresh_earned && do_refresh)
        refresh_debt <= refresh_debt - 1'b1;

      if (start_refresh_q)
        refreshing <= 1'b1;
      else if (do_refresh && refresh_debt == 4'd1 && !refresh_earned)
        refreshing <= 1'b0;

      // The part holds its data only while no more than eight refreshes are
      // owed. Past that the contents are reported lost, once.
      if (refresh_debt >= 4'(REFRESH_LIMIT) && !refresh_missed) begin
        refresh_missed <= 1'b1;
        missed_toggle  <= !missed_toggle;
      end else if (refresh_debt == '0) begin
        refresh_missed <= 1'b0;
      end
    end

  // COMMAND REGISTERS
  logic [63:0] beat_data;

  assign beat_data = source == SRC_CTX ? prefetch[prefetch_out] : record_beat_q;

  logic        second_word;
  logic [31:0] second_word_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cke_q            <= 1'b0;
      command_q        <= CMD_NOP;
      bank_q           <= '0;
      address_q        <= '0;
      dqm_q            <= 4'hF;
      dq_out_q         <= '0;
      dq_drive_q       <= 1'b0;
      second_word      <= 1'b0;
      second_word_data <= '0;
    end else begin
      cke_q       <= 1'b1;
      dqm_q       <= running ? 4'h0 : 4'hF;
      command_q   <= CMD_NOP;
      bank_q      <= do_activate ? ev_activate_bank : do_precharge ? ev_precharge_bank : beat_bank;
      address_q   <= '0;
      dq_drive_q  <= second_word;
      second_word <= 1'b0;

      // Both words are loaded in every slot and driven only after a WRITE,
      // which keeps the command choice off the 32 data registers.
      dq_out_q         <= issue ? beat_data[31:0] : second_word_data;
      second_word_data <= beat_data[63:32];

      if (!running) begin
        command_q <= init_command;
        address_q <= init_address;
      end else begin
        if (do_activate) begin
          command_q <= CMD_ACTIVE;
          address_q <= ev_activate_row;
        end
        if (do_precharge) command_q <= CMD_PRECHARGE;
        if (do_precharge_all) begin
          command_q <= CMD_PRECHARGE;
          address_q <= 13'h0400;
        end
        if (do_refresh) command_q <= CMD_REFRESH;
        if (do_column) begin
          command_q <= job_write ? CMD_WRITE : CMD_READ;
          address_q <= {4'b0000, job_addr[7:0], 1'b0};
          if (job_write) begin
            dq_drive_q  <= 1'b1;
            second_word <= 1'b1;
          end
        end
      end
    end

  // READ RETURN
  // Stage k of the pipeline is valid k+1 clocks after the READ was chosen.
  localparam int WORD0_STAGE = 2 + READ_CAPTURE;
  localparam int WORD1_STAGE = WORD0_STAGE + 1;
  localparam int PIPE_STAGES = WORD0_STAGE + 2;

  logic        pipe_valid [PIPE_STAGES];
  logic        pipe_log   [PIPE_STAGES];
  logic [1:0]  pipe_beat  [PIPE_STAGES];
  logic        pipe_last  [PIPE_STAGES];
  logic [31:0] word0_hold;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int s = 0; s < PIPE_STAGES; s++) begin
        pipe_valid[s] <= 1'b0;
        pipe_log[s]   <= 1'b0;
        pipe_beat[s]  <= '0;
        pipe_last[s]  <= 1'b0;
      end
      dq_in_q    <= '0;
      word0_hold <= '0;
    end else begin
      pipe_valid[0] <= do_column && !job_write;
      pipe_log[0]   <= source == SRC_LOG_READ;
      pipe_beat[0]  <= job_beat;
      pipe_last[0]  <= job_ends;
      // read data for a core that has since been reset is dropped
      for (int s = 1; s < PIPE_STAGES; s++) begin
        pipe_valid[s] <= pipe_valid[s-1] && !(core_reset_seen && !pipe_log[s-1]);
        pipe_log[s]   <= pipe_log[s-1];
        pipe_beat[s]  <= pipe_beat[s-1];
        pipe_last[s]  <= pipe_last[s-1];
      end
      dq_in_q <= dq_in;
      if (pipe_valid[WORD0_STAGE]) word0_hold <= dq_in_q;
    end

  assign rdata_push     = pipe_valid[WORD1_STAGE] && !pipe_log[WORD1_STAGE];
  assign rdata_beat     = {dq_in_q, word0_hold};
  assign log_word_valid = pipe_valid[WORD0_STAGE] && pipe_log[WORD0_STAGE]
                          || pipe_valid[WORD1_STAGE] && pipe_log[WORD1_STAGE];
  assign log_word_index = pipe_valid[WORD1_STAGE] && pipe_log[WORD1_STAGE]
                          ? {pipe_beat[WORD1_STAGE], 1'b1} : {pipe_beat[WORD0_STAGE], 1'b0};
  assign log_word       = dq_in_q;
  assign log_fetch_done = pipe_valid[WORD1_STAGE] && pipe_log[WORD1_STAGE] && pipe_last[WORD1_STAGE];

  // CONTENTS LOST
  // An sdram reset, which a loss of PLL lock also raises, is seen in the
  // core clock through a reset synchronizer. A missed refresh schedule
  // crosses as a toggle. The toggle and its synchronizer are cleared
  // together by an sdram reset, so that clearing the toggle is not taken
  // for a second event.
  logic [1:0] reset_seen;
  logic [2:0] missed_sync;
  logic       missed_event, missed_pulse, sdram_up, sdram_up_before;
  logic       any_rst;

  assign any_rst = rst | core_rst;

  always_ff @(posedge core_clk or posedge rst)
    if (rst) reset_seen <= 2'b11;
    else     reset_seen <= {reset_seen[0], 1'b0};

  always_ff @(posedge core_clk or posedge any_rst)
    if (any_rst) begin
      missed_sync  <= '0;
      missed_event <= 1'b0;
    end else begin
      missed_sync  <= {missed_sync[1:0], missed_toggle};
      missed_event <= missed_sync[2] != missed_sync[1];
    end

  // An sdram reset moves both signals at any instant of the core clock, and
  // the context manager counts ctx_lost. Both pass two flip-flops of the
  // core reset first, so a loss is seen whole, once. The reset is taken as
  // the fall of sdram_up, which starts low, so an sdram reset that is still
  // on when the core reset ends is not reported.
  cdc_sync up_sync (.clk(core_clk), .rst(core_rst), .in(!reset_seen[1]), .out(sdram_up));
  cdc_sync event_sync (.clk(core_clk), .rst(core_rst), .in(missed_event), .out(missed_pulse));

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      sdram_up_before <= 1'b0;
      ctx_lost        <= 1'b0;
    end else begin
      sdram_up_before <= sdram_up;
      ctx_lost        <= (sdram_up_before && !sdram_up) || missed_pulse;
    end

endmodule
