// Register block standing in for the logic of one domain behind its bridge port.
module bridge_target #(
  parameter int DOMAIN = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  latency,          // cycles from request to answer, 1 to 7

  input  logic        req,
  input  logic        write,
  input  logic [3:0]  index,          // word address bits 5:2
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

  function automatic logic [31:0] reset_word(input logic [3:0] word);
    return 32'hA000_0000 | (32'(DOMAIN) << 16) | (32'(word) << 2);
  endfunction

  // REGISTERS
  logic [31:0] words [16];
  logic [15:0] written;
  logic        open;
  logic [2:0]  remaining;
  logic        open_write;
  logic [3:0]  open_index;
  logic [31:0] open_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      written    <= '0;
      open       <= 1'b0;
      remaining  <= '0;
      open_write <= 1'b0;
      open_index <= '0;
      open_data  <= '0;
      ack        <= 1'b0;
      rdata      <= '0;
    end else begin
      ack <= 1'b0;

      if (req) begin
        open       <= 1'b1;
        remaining  <= latency;
        open_write <= write;
        open_index <= index;
        open_data  <= wdata;
      end else if (open && remaining > 3'd1) begin
        remaining <= remaining - 3'd1;
      end else if (open) begin
        open  <= 1'b0;
        ack   <= 1'b1;
        rdata <= written[open_index] ? words[open_index] : reset_word(open_index);
        if (open_write) begin
          words[open_index]   <= open_data;
          written[open_index] <= 1'b1;
        end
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
      end
    end
  end

endmodule
