// Behavioural SDR SDRAM, 4 banks of 8,192 rows of 512 words of 32 bits, with timing and retention checks.
`timescale 1ns / 1ps

module sdram_model #(
  parameter real T_RCD       = 18.0,
  parameter real T_RP        = 18.0,
  parameter real T_RC        = 60.0,
  parameter real T_RAS       = 42.0,
  parameter real T_RAS_MAX   = 100_000.0,
  parameter real T_RFC       = 70.0,
  parameter real T_RRD       = 12.0,
  parameter int  WR_CLOCKS   = 2,          // write recovery, clocks after the last data word
  parameter int  MRD_CLOCKS  = 2,
  parameter real T_AC        = 5.4,        // CAS latency 3
  parameter real T_OH        = 2.5,
  parameter real T_INIT      = 200_000.0,
  parameter int  INIT_REFRESHES = 8,
  parameter real RETENTION   = 64_000_000.0,
  parameter int  ROWS        = 8192,
  parameter int  POSTPONE    = 8,          // refreshes that may be owed
  parameter real PATH_NS     = 3.0         // FPGA clock-out and board, there and back
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);

  localparam real T_REFI = RETENTION / ROWS;

  // STATE
  logic [31:0] memory [int unsigned];
  realtime     row_time [4][ROWS];          // last refresh or activation

  bit          bank_active [4];
  logic [12:0] bank_row    [4];
  realtime     act_time    [4];
  realtime     pre_time    [4];
  longint      write_clock [4];             // clock of the last write data word
  realtime     last_act, last_refresh;
  longint      clock_count, mode_clock;

  bit          powered, init_precharged, mode_set, schedule_armed;
  realtime     power_time, armed_time;
  int          init_refresh_count;
  int          refresh_row;
  longint      refresh_earned, refresh_done;

  // results that a testbench reads
  int          errors;
  int          late_events;
  int          decayed_rows;
  int          max_owed;
  longint      data_words;
  longint      first_data_clock, last_data_clock;
  real         path_ns;
  real         decay_ns;                    // retention of an unrefreshed row, the part's own by default

  // write burst in progress
  bit          write_second;
  logic [1:0]  write_bank;
  logic [12:0] write_row;
  logic [8:0]  write_column;

  // read return, one entry per clock from the READ to the first word
  bit          pipe_valid [3];
  logic [31:0] pipe_data  [3];

  logic [31:0] drive_value;
  bit          drive_on;

  assign dq = drive_on ? drive_value : 'z;

  initial begin
    errors = 0; late_events = 0; decayed_rows = 0; max_owed = 0;
    data_words = 0; first_data_clock = -1; last_data_clock = -1;
    powered = 0; init_precharged = 0; mode_set = 0; schedule_armed = 0;
    init_refresh_count = 0; refresh_row = 0; refresh_earned = 0; refresh_done = 0;
    last_act = -1.0e9; last_refresh = -1.0e9; clock_count = 0; mode_clock = -100;
    write_second = 0; drive_on = 0; drive_value = '0;
    for (int b = 0; b < 4; b++) begin
      bank_active[b] = 0; act_time[b] = -1.0e9; pre_time[b] = -1.0e9; write_clock[b] = -100;
      for (int r = 0; r < ROWS; r++) row_time[b][r] = 0.0;
    end
    for (int s = 0; s < 3; s++) pipe_valid[s] = 0;
    path_ns = PATH_NS;
    if ($value$plusargs("sdram_path_ns=%f", path_ns))
      $display("sdram_model: clock and data path %0.2f ns", path_ns);
    decay_ns = RETENTION;
    if ($value$plusargs("sdram_decay_ns=%f", decay_ns))
      $display("sdram_model: rows decay after %0.0f ns without a refresh or an activation", decay_ns);
  end

  function automatic int unsigned key(input logic [1:0] bank, input logic [12:0] row,
                                      input logic [8:0] column);
    return {8'd0, bank, row, column};
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("%t sdram_model: ERROR %s", $realtime, message);
  endtask

  // RETENTION
  // A row that went longer than the retention time without a refresh or an
  // activation has lost its data, so every stored word of it is inverted.
  task automatic check_row(input int bank, input int row);
    bit lost;
    lost = 0;
    if ($realtime - row_time[bank][row] > decay_ns) begin
      for (int c = 0; c < 512; c++)
        if (memory.exists(key(2'(bank), 13'(row), 9'(c)))) begin
          memory[key(2'(bank), 13'(row), 9'(c))] = ~memory[key(2'(bank), 13'(row), 9'(c))];
          lost = 1;
        end
      if (lost) begin
        decayed_rows++;
        $display("%t sdram_model: bank %0d row %0d not refreshed for %0.3f ms, contents lost",
                 $realtime, bank, row, ($realtime - row_time[bank][row]) / 1.0e6);
      end
    end
    row_time[bank][row] = $realtime;
  endtask

  task automatic store(input logic [1:0] bank, input logic [12:0] row, input logic [8:0] column,
                       input logic [31:0] data, input logic [3:0] mask);
    logic [31:0] word;
    word = memory.exists(key(bank, row, column)) ? memory[key(bank, row, column)] : '0;
    for (int i = 0; i < 4; i++)
      if (!mask[i]) word[8*i +: 8] = data[8*i +: 8];
    memory[key(bank, row, column)] = word;
    count_data();
  endtask

  task automatic count_data();
    data_words++;
    if (first_data_clock < 0) first_data_clock = clock_count;
    last_data_clock = clock_count;
  endtask

  // READ OUTPUT
  // The word handed over at a clock edge appears at the controller's pins
  // after the path delay plus tAC and the previous one stays until tOH after
  // that edge. The gap in between carries the inverted word, so a capture
  // outside the window reads wrong data.
  task automatic launch(input bit valid, input logic [31:0] value);
    if (valid) count_data();
    fork
      begin
        #(path_ns + T_OH);
        if (valid) begin
          drive_value = ~value;
          drive_on    = 1;
        end else begin
          drive_on = 0;
        end
        #(T_AC - T_OH);
        if (valid) drive_value = value;
      end
    join_none
  endtask

  // COMMANDS
  always @(posedge clk) begin
    bit          active_cmd;
    logic [2:0]  code;
    int          owed;
    realtime     now;

    now = $realtime;
    clock_count++;

    // read return pipeline
    launch(pipe_valid[2], pipe_data[2]);
    pipe_valid[2] = pipe_valid[1]; pipe_data[2] = pipe_data[1];
    pipe_valid[1] = pipe_valid[0]; pipe_data[1] = pipe_data[0];
    pipe_valid[0] = 0;

    // second word of a write burst
    if (write_second) begin
      write_second = 0;
      store(write_bank, write_row, write_column, dq, dqm);
      write_clock[write_bank] = clock_count;
    end

    if (!cke) begin
      if (schedule_armed) $display("%t sdram_model: clock enable low, refresh schedule check suspended", now);
      schedule_armed = 0;
    end else if (!powered) begin
      powered    = 1;
      power_time = now;
    end

    // refresh schedule
    if (schedule_armed) begin
      refresh_earned = longint'($floor((now - armed_time) / T_REFI));
      owed = int'(refresh_earned - refresh_done);
      if (owed > max_owed) max_owed = owed;
      if (owed > POSTPONE) begin
        late_events++;
        $display("%t sdram_model: refresh late, %0d owed", now, owed);
        refresh_done = refresh_earned - longint'(POSTPONE);
      end
    end

    for (int b = 0; b < 4; b++)
      if (bank_active[b] && now - act_time[b] > T_RAS_MAX) begin
        fail($sformatf("bank %0d open longer than tRAS max", b));
        act_time[b] = now;
      end

    active_cmd = cke && !cs_n;
    code = {ras_n, cas_n, we_n};

    if (active_cmd && code != 3'b111) begin
      if (!powered || now - power_time < T_INIT)
        fail("command before the power-up wait");
      if (clock_count - mode_clock < longint'(MRD_CLOCKS))
        fail("command within tMRD of MODE REGISTER SET");
      if (now - last_refresh < T_RFC)
        fail("command within tRFC of REFRESH");
    end

    if (active_cmd) begin
      unique case (code)
        3'b011: begin  // ACTIVE
          if (!mode_set) fail("ACTIVE before the mode register is set");
          if (bank_active[ba]) fail($sformatf("ACTIVE to open bank %0d", ba));
          if (now - pre_time[ba] < T_RP) fail($sformatf("tRP violated on bank %0d", ba));
          if (now - act_time[ba] < T_RC) fail($sformatf("tRC violated on bank %0d", ba));
          if (now - last_act < T_RRD) fail("tRRD violated");
          check_row(int'(ba), int'(a));
          bank_active[ba] = 1;
          bank_row[ba]    = a;
          act_time[ba]    = now;
          last_act        = now;
        end

        3'b101, 3'b100: begin  // READ, WRITE
          if (!bank_active[ba]) fail($sformatf("column command to closed bank %0d", ba));
          else if (now - act_time[ba] < T_RCD) fail($sformatf("tRCD violated on bank %0d", ba));
          if (a[10]) fail("auto precharge is not used by this controller");
          if (a[0]) fail("column not aligned to the burst of two");
          if (code == 3'b100) begin
            if (drive_on) fail("WRITE while the part drives the data bus");
            store(ba, bank_row[ba], a[8:0], dq, dqm);
            write_second = 1;
            write_bank   = ba;
            write_row    = bank_row[ba];
            write_column = a[8:0] + 9'd1;
            write_clock[ba] = clock_count + 1;
          end else begin
            // the first word is handed over two clocks later, the second three
            for (int w = 0; w < 2; w++) begin
              logic [8:0] column;
              column = a[8:0] + 9'(w);
              pipe_valid[1-w] = 1;
              pipe_data[1-w]  = memory.exists(key(ba, bank_row[ba], column))
                                ? memory[key(ba, bank_row[ba], column)] : '0;
            end
          end
        end

        3'b010: begin  // PRECHARGE
          for (int b = 0; b < 4; b++)
            if (a[10] || b == int'(ba)) begin
              if (bank_active[b]) begin
                if (now - act_time[b] < T_RAS) fail($sformatf("tRAS violated on bank %0d", b));
                if (clock_count - write_clock[b] < longint'(WR_CLOCKS))
                  fail($sformatf("write recovery violated on bank %0d", b));
              end
              bank_active[b] = 0;
              pre_time[b]    = now;
            end
          if (a[10] && !mode_set) init_precharged = 1;
        end

        3'b001: begin  // REFRESH
          for (int b = 0; b < 4; b++) begin
            if (bank_active[b]) fail($sformatf("REFRESH with bank %0d open", b));
            if (now - pre_time[b] < T_RP) fail($sformatf("tRP before REFRESH violated on bank %0d", b));
            if (now - act_time[b] < T_RC) fail($sformatf("tRC before REFRESH violated on bank %0d", b));
            check_row(b, refresh_row);
          end
          refresh_row  = (refresh_row + 1) % ROWS;
          last_refresh = now;
          if (!mode_set) init_refresh_count++;
          if (schedule_armed && refresh_done < refresh_earned + longint'(POSTPONE)) refresh_done++;
        end

        3'b000: begin  // MODE REGISTER SET
          for (int b = 0; b < 4; b++)
            if (bank_active[b]) fail("MODE REGISTER SET with a bank open");
          if (!mode_set && (!init_precharged || init_refresh_count < INIT_REFRESHES))
            fail("MODE REGISTER SET before the precharge and refreshes of power-up");
          if (a != 13'h031) fail($sformatf("mode word %h, expected burst 2 and CAS latency 3", a));
          mode_set   = 1;
          mode_clock = clock_count;
          if (!schedule_armed) begin
            schedule_armed = 1;
            armed_time     = now;
            refresh_done   = 0;
            refresh_earned = 0;
          end
        end

        default: ;
      endcase
    end
  end

endmodule
