// Descriptor log: job records into an SDRAM ring and their read-back registers.
module desc_store #(
  parameter int RING_BITS = 19          // 2^19 records of 32 bytes, 16 MB
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_clk,
  input  logic         core_rst,

  // core side
  input  logic         log_valid,
  output logic         log_ready,
  input  logic [255:0] log_data,

  // register target, sdram clock
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // scheduler
  output logic         write_pending,
  output logic [22:0]  write_address,  // beat address of the record
  output logic [255:0] write_record,
  input  logic         write_done,
  output logic         fetch_pending,
  output logic [22:0]  fetch_address,
  input  logic         fetch_start,
  input  logic         fetch_word_valid,
  input  logic [2:0]   fetch_word_index,
  input  logic [31:0]  fetch_word,
  input  logic         fetch_done
);

  localparam logic [15:0] ADDR_LOG_HEAD  = 16'h0300;
  localparam logic [15:0] ADDR_LOG_INDEX = 16'h0304;
  localparam logic [15:0] ADDR_LOG_WORD  = 16'h0320;

  // RECORD CROSSING
  logic [4:0] unused_read_seen, unused_written_seen;
  logic       unused_resetting;
  logic [5:0] unused_level;
  logic       unused_dropped;

  cdc_fifo #(.WIDTH(256), .DEPTH(16), .AHEAD(1'b1), .STYLE("distributed")) record_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst),
    .wr_valid(log_valid), .wr_ready(log_ready), .wr_data(log_data),
    .wr_commit(1'b0), .wr_discard(1'b0), .wr_dropped(unused_dropped), .read_seen(unused_read_seen),
    .rd_clk(clk), .rd_rst(rst),
    .rd_valid(write_pending), .rd_ready(write_done), .rd_data(write_record),
    .rd_level(unused_level), .written_seen(unused_written_seen), .rd_resetting(unused_resetting));

  // RING POSITION
  logic [31:0] log_head, log_index;

  assign write_address = {2'b01, log_head[RING_BITS-1:0], 2'b00};
  assign fetch_address = {2'b01, log_index[RING_BITS-1:0], 2'b00};

  always_ff @(posedge clk or posedge rst)
    if (rst) log_head <= '0;
    else if (write_done) log_head <= log_head + 1'b1;

  // FETCH
  // A LOG_INDEX write asks for a fetch. A read of LOG_WORD is held until the
  // latest requested record is in the buffer.
  logic        fetch_busy;
  logic [31:0] record_words [8];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fetch_busy <= 1'b0;
      for (int i = 0; i < 8; i++) record_words[i] <= '0;
    end else begin
      if (fetch_start) fetch_busy <= 1'b1;
      else if (fetch_done) fetch_busy <= 1'b0;
      if (fetch_word_valid) record_words[fetch_word_index] <= fetch_word;
    end

  // REGISTER TARGET
  // The request is decoded in the clock it arrives. Only a LOG_WORD read
  // can wait, and it keeps its own word index, so the register bus is not
  // needed after the request. A waiting read that the bridge has dropped at
  // its timeout is given up when the next request arrives, so its answer
  // never comes after that request.
  logic       word_read, word_pending;
  logic [2:0] word_index;

  assign word_read = !reg_write && reg_addr[15:5] == ADDR_LOG_WORD[15:5] && reg_addr[1:0] == 2'b00;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_pending  <= 1'b0;
      word_index    <= '0;
      fetch_pending <= 1'b0;
      log_index     <= '0;
      reg_ack       <= 1'b0;
      reg_rdata     <= '0;
    end else begin
      reg_ack <= 1'b0;
      if (fetch_start) fetch_pending <= 1'b0;

      if (reg_req) begin
        reg_rdata    <= '0;
        word_pending <= word_read;
        if (word_read) begin
          word_index <= reg_addr[4:2];
        end else begin
          reg_ack <= 1'b1;
          if (reg_write && reg_addr == ADDR_LOG_INDEX) begin
            log_index     <= reg_wdata;
            fetch_pending <= 1'b1;
          end
          if (!reg_write && reg_addr == ADDR_LOG_HEAD)  reg_rdata <= log_head;
          if (!reg_write && reg_addr == ADDR_LOG_INDEX) reg_rdata <= log_index;
        end
      end

      if (word_pending && !reg_req && !fetch_pending && !fetch_busy) begin
        word_pending <= 1'b0;
        reg_ack      <= 1'b1;
        reg_rdata    <= record_words[word_index];
      end
    end

endmodule
