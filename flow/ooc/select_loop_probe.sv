// Decode loop of one table read and the hand-mapped address select, with the window shift a cycle behind.
module select_loop_probe (
  input  logic        clk,
  input  logic        set_in,            // table set read by the loop
  input  logic        write,
  input  logic [10:0] write_address,     // table in bits 10:9, set bit not included
  input  logic [35:0] write_data,
  input  logic [31:0] in_word,
  input  logic        in_valid,
  output logic        in_ready,
  output logic [35:0] entry_out,
  output logic [1:0]  table_out
);

  localparam int BUFFER = 72;

  // INPUT REGISTERS
  logic        table_set;
  logic        write_q;
  logic [10:0] write_address_q;
  logic [35:0] write_data_q;
  logic [31:0] in_word_q;
  logic        in_valid_q;

  always_ff @(posedge clk) begin
    table_set <= set_in;
    write_q <= write;
    write_address_q <= write_address;
    write_data_q <= write_data;
    in_word_q <= in_word;
    in_valid_q <= in_valid;
  end

  // TABLE MEMORIES
  // Two 1,024 by 18 EBRs a table with the set as the top address bit, as in
  // the builder. The write port stands in for the builder's fill.
  (* no_rw_check *) logic [17:0] root_a [1024];
  (* no_rw_check *) logic [17:0] root_b [1024];
  (* no_rw_check *) logic [17:0] dist_a [1024];
  (* no_rw_check *) logic [17:0] dist_b [1024];
  (* no_rw_check *) logic [17:0] long_a [1024];
  (* no_rw_check *) logic [17:0] long_b [1024];

  logic [9:0] write_row;

  assign write_row = {!table_set, write_address_q[8:0]};

  always_ff @(posedge clk) begin
    if (write_q && write_address_q[10:9] == 2'd0) begin
      root_a[write_row] <= write_data_q[17:0];
      root_b[write_row] <= write_data_q[35:18];
    end
    if (write_q && write_address_q[10:9] == 2'd1) begin
      dist_a[write_row] <= write_data_q[17:0];
      dist_b[write_row] <= write_data_q[35:18];
    end
    if (write_q && write_address_q[10:9] == 2'd2) begin
      long_a[write_row] <= write_data_q[17:0];
      long_b[write_row] <= write_data_q[35:18];
    end
  end

  // LOOKUP
  logic [8:0]  address;
  logic [8:0]  long_address;
  logic [35:0] root_entry, dist_entry, long_entry;

  always_ff @(posedge clk) begin
    root_entry <= {root_b[{table_set, address}], root_a[{table_set, address}]};
    dist_entry <= {dist_b[{table_set, address}], dist_a[{table_set, address}]};
    long_entry <= {long_b[{table_set, long_address}], long_a[{table_set, long_address}]};
  end

  // BIT WINDOW
  // The buffer holds the bits from the previous lookup's first bit. The
  // registered count of the entry consumed last cycle aligns it to the
  // current lookup, and the refill lands behind the bits left.
  logic [BUFFER-1:0] bits;
  logic [6:0]        fill;
  logic [4:0]        count;              // total of the entry consumed last cycle, 0 if none
  logic [BUFFER-1:0] shifted;
  logic [39:0]       window;
  logic [6:0]        left;
  logic              take;

  window_shift #(.WIDTH(BUFFER)) shift (.bits(bits), .count(count), .shifted(shifted));
  assign window = shifted[39:0];
  assign left = fill - 7'(count);
  assign take = in_valid_q && left <= 7'(BUFFER - 32);
  assign in_ready = !in_valid_q;

  always_ff @(posedge clk) begin
    bits <= shifted | (take ? BUFFER'(in_word_q) << left : '0);
    fill <= left + (take ? 7'd32 : 7'd0);
  end

  // ADDRESS SELECT
  logic [2:0] use_table;                 // registered, one-hot root, dist, long
  logic [8:0] inject;

  decode_select select (
    .window    (window),
    .count_root(root_entry[4:0]),
    .count_dist(dist_entry[4:0]),
    .count_long(long_entry[4:0]),
    .use_table (use_table),
    .inject    (inject),
    .address   (address)
  );

  // ENTRY REGISTER
  logic [35:0] entry;
  logic [1:0]  entry_table;

  always_ff @(posedge clk) begin
    entry <= ({36{use_table[0]}} & root_entry) | ({36{use_table[1]}} & dist_entry)
           | ({36{use_table[2]}} & long_entry);
    count <= ({5{use_table[0]}} & root_entry[4:0]) | ({5{use_table[1]}} & dist_entry[4:0])
           | ({5{use_table[2]}} & long_entry[4:0]);
    entry_table <= use_table[2] ? 2'd2 : use_table[1] ? 2'd1 : 2'd0;
  end

  // NEXT LOOKUP
  // A stand-in for the decode core's decisions, taken from the registered
  // entry: LEN goes to the distance table, SUB to the long table a cycle
  // later through a registered address, anything else to the root.
  localparam logic [2:0] LEN = 3'd1, SUB = 3'd4;

  logic [2:0] kind;
  logic       sub_wait;
  logic       enough;
  logic [5:0] long_mask;

  assign kind = entry[7:5];
  assign enough = fill >= 7'd40;
  assign long_mask = 6'((7'd1 << entry[21:18]) - 7'd1);

  always_ff @(posedge clk) begin
    sub_wait <= enough && entry_table != 2'd2 && kind == SUB;
    long_address <= entry[16:8] + 9'(window[14:9] & long_mask);

    if (!enough) use_table <= 3'b000;
    else if (sub_wait) use_table <= 3'b100;
    else if (entry_table == 2'd0 && kind == LEN) use_table <= 3'b010;
    else if (kind == SUB) use_table <= 3'b000;
    else use_table <= 3'b001;

    if (!enough || (kind == SUB && !sub_wait)) inject <= shifted[8:0];
    else inject <= '0;
  end

  always_ff @(posedge clk) begin
    entry_out <= entry;
    table_out <= entry_table;
  end

endmodule

