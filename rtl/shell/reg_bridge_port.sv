// Target side of the register bridge, clocked and reset by the domain it serves.
module reg_bridge_port (
  input  logic        dom_clk,
  input  logic        dom_rst,

  input  logic        request,          // mgmt level, held until acknowledge or timeout
  output logic        acknowledge,      // domain level, held until request falls
  output logic        busy,             // domain level, an access is open in the domain
  output logic [31:0] read_data,        // stable while acknowledge is high

  output logic        dom_req,
  input  logic        dom_ack,
  input  logic [31:0] dom_rdata
);

  logic [1:0] request_sync;
  logic       pending, answered, dropped;

  // A domain reset in the middle of an access clears the port while the
  // management side still holds the request. The request level and the
  // taken flag are kept outside the reset, so the same access is never run
  // twice and ends at the bridge timeout instead.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] request_level = '0;
  logic       taken = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge dom_clk) begin
    request_level <= {request_level[0], request};
    if (dom_req) taken <= 1'b1;
    else if (!request_level[1]) taken <= 1'b0;
  end

  assign busy = pending || acknowledge;

  // An access whose request falls before its answer has timed out at the
  // management side. It is closed at once, so a target that answers late
  // never holds up the next access, and the late answer finds the port
  // idle and is dropped. A target registers its answer, so an answer seen
  // in the cycle of dom_req belongs to an earlier access.
  assign answered = pending && !dom_req && dom_ack && request_sync[1];
  assign dropped  = pending && !request_sync[1];

  always_ff @(posedge dom_clk or posedge dom_rst)
    if (dom_rst) begin
      request_sync <= '0;
      pending      <= 1'b0;
      acknowledge  <= 1'b0;
      dom_req      <= 1'b0;
    end else begin
      request_sync <= {request_sync[0], request};
      dom_req      <= 1'b0;

      if (request_sync[1] && !pending && !acknowledge && !taken) begin
        dom_req <= 1'b1;
        pending <= 1'b1;
      end

      if (answered || dropped) pending <= 1'b0;

      if (answered) acknowledge <= 1'b1;
      else if (!request_sync[1]) acknowledge <= 1'b0;
    end

  // The answer survives a reset, so an answer already taken stays intact.
  always_ff @(posedge dom_clk)
    if (answered) read_data <= dom_rdata;

endmodule
