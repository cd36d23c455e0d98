// Timing stand-in for an engine: every output is a register and every input is folded into them.
module engine #(
  parameter int ENGINE_ID = 0,
  parameter bit CONTEXT   = 1'b0
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic         job_start,
  input  logic         job_end,
  input  logic [1:0]   job_wrapper,
  input  logic [23:0]  job_length,
  input  logic [31:0]  job_out_limit,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_data,
  input  logic [3:0]   in_bytes,
  output logic [12:0]  in_room,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [4:0]   out_bytes,
  output logic         out_last,

  output logic         st_valid,
  input  logic         st_ready,
  output hi_pkg::engine_status_t st,

  input  logic         abort_valid,
  input  logic [7:0]   abort_code,
  output logic         busy,

  input  logic         ctx_save,
  input  logic         ctx_restore,
  input  logic         ctx_poison,
  output logic         ctx_busy,
  output logic         ctx_failed,
  output logic [12:0]  ctx_window_beats,
  output logic         ctx_out_valid,
  input  logic         ctx_out_ready,
  output logic [63:0]  ctx_out_data,
  input  logic         ctx_in_valid,
  output logic         ctx_in_ready,
  input  logic [63:0]  ctx_in_data
);

  logic [31:0] state, fold;

  always_comb begin
    fold = in_data[31:0] ^ in_data[63:32] ^ job_out_limit ^ {8'd0, job_length} ^
           {abort_code, 10'd0, in_bytes, job_wrapper, job_start, job_end,
            job_valid, in_valid, out_ready, st_ready, abort_valid, 1'b0} ^
           ctx_in_data[31:0] ^ ctx_in_data[63:32] ^
           {26'd0, CONTEXT, ctx_save, ctx_restore, ctx_poison, ctx_out_ready, ctx_in_valid};
  end

  always_ff @(posedge clk) begin
    if (rst)
      state <= 32'h1 + 32'(ENGINE_ID);
    else
      state <= {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]} ^ fold;
  end

  always_ff @(posedge clk) begin
    job_ready <= state[0];
    in_ready  <= state[1];
    in_room   <= state[14:2];
    out_valid <= state[15];
    out_data  <= {state, ~state, {state[15:0], state[31:16]}, state ^ 32'h5A5A_5A5A};
    out_bytes <= state[20:16] > 5'd16 ? 5'd16 : state[20:16];
    out_last  <= state[21];
    st_valid  <= state[22];
    st        <= {state, ~state, state ^ 32'h3C3C_3C3C, {state[7:0], state[31:8]},
                  state[24:23], state[31:24]};
    busy      <= state[23];
    ctx_busy         <= state[24];
    ctx_failed       <= state[25];
    ctx_window_beats <= state[12:0];
    ctx_out_valid    <= state[26];
    ctx_out_data     <= {state, ~state};
    ctx_in_ready     <= state[27];
  end

endmodule
