// One engine with its copier's output handshake brought out for the rate bench.
module tb_engine_rate
  import hi_pkg::*;
(
  input  logic           clk,
  input  logic           rst,

  input  logic           job_valid,
  output logic           job_ready,
  input  logic           job_start,
  input  logic           job_end,
  input  logic [1:0]     job_wrapper,
  input  logic [23:0]    job_length,

  input  logic           in_valid,
  output logic           in_ready,
  input  logic [63:0]    in_data,
  input  logic [3:0]     in_bytes,

  output logic           out_valid,
  input  logic           out_ready,
  output logic [127:0]   out_data,
  output logic [4:0]     out_bytes,
  output logic           out_last,

  output logic           st_valid,
  input  logic           st_ready,
  output logic [7:0]     st_error,
  output logic           st_stream_end,
  output logic [31:0]    st_bytes_in,
  output logic [31:0]    st_bytes_out,
  output logic [31:0]    st_check,
  output logic [31:0]    st_cycles,

  output logic           copier_take,     // bytes leave the copier this cycle
  output logic           copier_held      // the copier waits on framing
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0]    in_room;
  logic           busy;
  engine_status_t st;
  /* verilator lint_on UNUSEDSIGNAL */

  engine #(.ENGINE_ID(0)) dut (
    .clk, .rst,
    .job_valid, .job_ready, .job_start, .job_end, .job_wrapper, .job_length,
    .job_out_limit (32'd0),
    .in_valid, .in_ready, .in_data, .in_bytes, .in_room,
    .out_valid, .out_ready, .out_data, .out_bytes, .out_last,
    .st_valid, .st_ready, .st,
    .abort_valid   (1'b0),
    .abort_code    (8'd0),
    .busy
  );

  assign st_error      = st.error;
  assign st_stream_end = st.stream_end;
  assign st_bytes_in   = st.bytes_in;
  assign st_bytes_out  = st.bytes_out;
  assign st_check      = st.check;
  assign st_cycles     = st.cycles;

  assign copier_take = dut.copy_valid && dut.copy_ready && dut.copy_count != 4'd0;
  assign copier_held = dut.copy_valid && !dut.copy_ready;

endmodule
