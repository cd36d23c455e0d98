// Core-domain statistics registers and the job error interrupt.
module stats #(
  parameter int ENGINES = 4
) (
  input  logic                     clk,
  input  logic                     rst,

  // REGISTER PORT
  input  logic                     reg_req,
  input  logic                     reg_write,
  input  logic [15:0]              reg_addr,
  output logic                     reg_ack,
  output logic [31:0]              reg_rdata,
  output logic                     irq,

  // EVENTS
  input  logic                     job_done,
  input  logic                     job_failed,
  input  logic [8:0]               open_jobs,
  input  logic [ENGINES-1:0]       bytes_in_valid,
  input  logic [ENGINES-1:0][3:0]  bytes_in,
  input  logic [ENGINES-1:0]       bytes_out_valid,
  input  logic [ENGINES-1:0][4:0]  bytes_out,
  input  logic [ENGINES-1:0]       engine_busy,
  input  logic [ENGINES-1:0][31:0] engine_state
);

  // COUNTER SLOTS
  // The 32-bit counts live in distributed RAM at slot {engine, kind}, kind 0
  // bytes in, 1 bytes out, 2 cycles. Kind 3 of engines 0 and 1 holds
  // JOBS_DONE and JOBS_FAILED.
  localparam logic [3:0] SLOT_DONE   = 4'd3;
  localparam logic [3:0] SLOT_FAILED = 4'd7;

  // Each slot is brought up to date once every 16 cycles, so a slot's
  // pending count covers at most 16 cycles of events: 256 bytes out, 128
  // bytes in, 16 cycles or 16 jobs.
  function automatic logic [8:0] pending_mask(int slot);
    if (slot / 4 >= ENGINES && slot != int'(SLOT_DONE) && slot != int'(SLOT_FAILED))
      return 9'h000;
    case (slot % 4)
      0:       return 9'h0FF;
      1:       return 9'h1FF;
      default: return 9'h01F;
    endcase
  endfunction

  logic [15:0][8:0] pending;
  logic [15:0][4:0] event_count;
  logic [3:0]       sweep_slot;
  logic [3:0]       update_slot;
  logic [8:0]       update_add;
  logic             update_valid;
  logic             clearing, clearing_q;   // the first sweep after reset writes zero

  // The byte counts are registered before they are added, because the
  // engines' handshakes reach them through the ports' logic. They are
  // counted a cycle late.
  logic [ENGINES-1:0][4:0] bytes_in_q, bytes_out_q;

  always_ff @(posedge clk)
    for (int e = 0; e < ENGINES; e++) begin
      bytes_in_q[e]  <= rst || !bytes_in_valid[e] ? 5'd0 : 5'(bytes_in[e]);
      bytes_out_q[e] <= rst || !bytes_out_valid[e] ? 5'd0 : bytes_out[e];
    end

  always_comb begin
    event_count = '0;
    event_count[SLOT_DONE]   = 5'(job_done);
    event_count[SLOT_FAILED] = 5'(job_failed);
    for (int e = 0; e < ENGINES; e++) begin
      event_count[4*e]     = bytes_in_q[e];
      event_count[4*e + 1] = bytes_out_q[e];
      event_count[4*e + 2] = 5'(engine_busy[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending      <= '0;
      sweep_slot   <= '0;
      update_valid <= 1'b0;
      clearing     <= 1'b1;
    end else begin
      for (int k = 0; k < 16; k++)
        pending[k] <= ((sweep_slot == 4'(k) ? 9'd0 : pending[k]) + 9'(event_count[k])) &
                      pending_mask(k);
      sweep_slot   <= sweep_slot + 1'b1;
      update_valid <= 1'b1;
      if (sweep_slot == 4'd15)
        clearing <= 1'b0;
    end
    update_slot <= sweep_slot;
    update_add  <= pending[sweep_slot];
    clearing_q  <= clearing || rst;
  end

  // READ, ADD, WRITE
  // The slot is read and its pending count taken in one cycle, the sum is
  // written in the next. The sweep never visits a slot twice in a row.
  (* ram_style = "distributed" *) logic [31:0] counts [16];
  logic [31:0] count_q, count_sum;

  always_ff @(posedge clk)
    count_q <= counts[sweep_slot];

  assign count_sum = (clearing_q ? 32'd0 : count_q) + 32'(update_add);

  always_ff @(posedge clk)
    if (update_valid)
      counts[update_slot] <= count_sum;

  // REGISTER READS
  // A request is the rising edge of reg_req. A counter is answered when the
  // sweep writes its slot, within 18 cycles, and the other registers two
  // cycles after the request.
  logic        req_q, request;
  logic        pending_read;
  logic        read_counter;
  logic [3:0]  read_slot;
  logic        read_failed;
  logic [31:0] direct_value;
  logic [1:0]  engine_index;
  logic        engine_range;

  assign request      = reg_req && !req_q;
  assign engine_index = reg_addr[5:4];
  assign engine_range = reg_addr[15:6] == 10'h011 && reg_addr[1:0] == 2'd0 &&
                        int'(engine_index) < ENGINES;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_q        <= 1'b0;
      pending_read <= 1'b0;
      reg_ack      <= 1'b0;
      reg_rdata    <= '0;
      read_failed  <= 1'b0;
      read_counter <= 1'b0;
      read_slot    <= '0;
      direct_value <= '0;
      irq          <= 1'b0;
    end else begin
      req_q   <= reg_req;
      reg_ack <= 1'b0;

      if (request) begin
        pending_read <= 1'b1;
        read_failed  <= !reg_write && reg_addr == 16'h0404;
        read_counter <= 1'b0;
        direct_value <= '0;
        if (reg_addr == 16'h0400) begin
          read_counter <= 1'b1;
          read_slot    <= SLOT_DONE;
        end else if (reg_addr == 16'h0404) begin
          read_counter <= 1'b1;
          read_slot    <= SLOT_FAILED;
        end else if (reg_addr == 16'h0408) begin
          direct_value <= 32'(open_jobs);
        end else if (engine_range && reg_addr[3:2] == 2'd3) begin
          direct_value <= engine_state[engine_index];
        end else if (engine_range) begin
          read_counter <= 1'b1;
          read_slot    <= reg_addr[5:2];
        end
      end

      if (pending_read && !request &&
          (!read_counter || (update_valid && update_slot == read_slot))) begin
        pending_read <= 1'b0;
        reg_ack      <= 1'b1;
        reg_rdata    <= read_counter ? count_sum : direct_value;
        if (read_failed)
          irq <= 1'b0;
      end

      // the interrupt stays up until JOBS_FAILED is read
      if (job_failed)
        irq <= 1'b1;
    end
  end

endmodule
