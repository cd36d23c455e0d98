// Register block standing in for the registers of one domain behind its bridge port.
module bridge_target
  import bridge_maps::*;
#(
  parameter int DOMAIN = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        req,
  input  logic        write,
  input  logic [15:0] addr,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic [31:0] rdata,

  // port signals, watched only
  input  logic        request,
  input  logic        port_ack,
  input  logic        port_busy,

  output int          accesses,         // requests taken since power-up
  output int          access_edge,      // edge of the last request, 1 is the first after the reset
  output int          rise_edge,        // edge at which the port's request was last seen rising
  output int          errors
);

  // REGISTERS
  logic [31:0] words [32];
  logic        open;
  logic [4:0]  remaining;
  logic        open_write;
  logic [4:0]  open_word;
  logic [31:0] open_data;
  logic [31:0] draw;            // latency draws, each domain its own sequence

  function automatic logic [4:0] pick_latency(input int word, input logic [31:0] value);
    int low, high;
    low  = latency_low(DOMAIN, word);
    high = latency_high(DOMAIN, word);
    return 5'(low + int'((value >> 8) % 32'(high - low + 1)));
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int w = 0; w < 32; w++) words[w] <= reset_value(DOMAIN, w);
      open       <= 1'b0;
      remaining  <= '0;
      open_write <= 1'b0;
      open_word  <= '0;
      open_data  <= '0;
      ack        <= 1'b0;
      rdata      <= '0;
      draw       <= 32'(DOMAIN) + 32'd7;
    end else begin
      ack <= 1'b0;

      if (req) begin
        draw       <= draw * 32'd1103515245 + 32'd12345;
        open       <= 1'b1;
        remaining  <= pick_latency(int'(addr[6:2]), draw);
        open_write <= write;
        open_word  <= addr[6:2];
        open_data  <= wdata;
      end else if (open && remaining > 5'd1) begin
        remaining <= remaining - 5'd1;
      end else if (open) begin
        open  <= 1'b0;
        ack   <= 1'b1;
        rdata <= words[open_word];
        if (open_write && writable(DOMAIN, int'(open_word))) words[open_word] <= open_data;
      end
    end

  // BOOKKEEPING
  int   edge_count;
  logic request_seen;

  initial begin
    accesses    = 0;
    access_edge = 0;
    rise_edge   = 0;
    errors      = 0;
    edge_count  = 0;
  end

  always @(posedge clk) begin
    if (rst) begin
      edge_count   <= 0;
      request_seen <= 1'b0;
      if (req || port_ack || port_busy) begin
        errors <= errors + 1;
        $display("%t FAIL domain %0d: req %0b acknowledge %0b busy %0b in reset",
                 $realtime, DOMAIN, req, port_ack, port_busy);
      end
    end else begin
      edge_count   <= edge_count + 1;
      request_seen <= request;
      if (request && !request_seen) rise_edge <= edge_count + 1;
      if (req) begin
        accesses    <= accesses + 1;
        access_edge <= edge_count + 1;
        if (open) begin
          errors <= errors + 1;
          $display("%t FAIL domain %0d: request while an access is open", $realtime, DOMAIN);
        end
        if (addr[15:8] != BASE[DOMAIN]) begin
          errors <= errors + 1;
          $display("%t FAIL domain %0d: request for address %h of another domain", $realtime, DOMAIN, addr);
        end
      end
    end
  end

endmodule
