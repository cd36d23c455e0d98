// Token-driven testbench of the history copier.
module tb_copier;
  import hi_pkg::*;

  // RECORDS
  // Bits 127:124 give the kind. A token record carries the token in bits
  // 69:0. A check record carries the expected error code in bits 7:0, the
  // expected output bytes of the stream in bits 63:32 and the expected
  // token stall cycles in bits 95:64.
  localparam logic [3:0] R_TOKEN  = 4'd1;
  localparam logic [3:0] R_STREAM = 4'd4;
  localparam logic [3:0] R_CHECK  = 4'd5;
  localparam int         WORDS    = 1 << 20;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic                  stream_start, flush;
  logic                  tok_valid, tok_ready;
  logic [TOKEN_BITS-1:0] tok;
  logic                  out_valid, out_ready;
  logic [63:0]           out_data;
  logic [2:0]            out_lane;
  logic [3:0]            out_count;
  logic                  out_end;
  logic                  error_valid;
  logic [7:0]            error_code;
  logic                  idle;
  logic                  save_start = 1'b0, save_valid, save_ready = 1'b0;
  logic [63:0]           save_data;
  logic [15:0]           fill;

  history_copier dut (.*);

  logic [127:0] records [WORDS];
  logic [7:0]   expected [WORDS * 4];
  int           stall_percent;
  int           failures;
  int           checks;
  longint       output_index;
  longint       stream_bytes;
  longint       stream_stalls;
  logic         counting;
  logic         end_seen;

  // OUTPUT CHECK
  always @(posedge clk)
    if (out_valid && out_ready) begin
      for (int j = 0; j < int'(out_count); j++) begin
        automatic logic [2:0] lane = out_lane + 3'(j);
        automatic logic [7:0] value = out_data[8*lane +: 8];
        if (value !== expected[output_index + longint'(j)]) begin
          if (failures < 10)
            $display("byte %0d: got %02x, expected %02x", output_index + j, value,
                     expected[output_index + longint'(j)]);
          failures++;
        end
      end
      output_index <= output_index + longint'(out_count);
      stream_bytes <= stream_bytes + longint'(out_count);
      if (out_end) end_seen <= 1'b1;
    end

  always @(posedge clk)
    if (counting && tok_valid && !tok_ready) stream_stalls <= stream_stalls + 1;

  always @(negedge clk)
    out_ready = ($urandom_range(99) >= stall_percent);

  initial begin
    automatic int index = 0;
    string file;

    if (!$value$plusargs("records=%s", file)) $fatal(1, "no +records");
    $readmemh(file, records);
    if (!$value$plusargs("expected=%s", file)) $fatal(1, "no +expected");
    $readmemh(file, expected);
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;

    failures     = 0;
    checks       = 0;
    output_index = 0;
    stream_start = 1'b0;
    flush        = 1'b0;
    tok_valid    = 1'b0;
    tok          = '0;
    counting     = 1'b0;
    // Inputs change on the falling edge only, so a ready seen there is the
    // ready of the next rising edge.
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    while (records[index][127:124] != 4'd0) begin
      automatic logic [127:0] record = records[index];
      case (record[127:124])
        R_STREAM: begin
          flush         = 1'b1;
          @(negedge clk);
          flush         = 1'b0;
          stream_start  = 1'b1;
          stream_bytes  = 0;
          stream_stalls = 0;
          end_seen      = 1'b0;
          @(negedge clk);
          stream_start  = 1'b0;
          counting      = 1'b1;
        end

        R_TOKEN: begin
          while (stall_percent != 0 && $urandom_range(99) < stall_percent) @(negedge clk);
          tok_valid = 1'b1;
          tok       = record[TOKEN_BITS-1:0];
          while (!tok_ready && !error_valid) @(negedge clk);
          @(negedge clk);
          tok_valid = 1'b0;
        end

        R_CHECK: begin
          automatic int wait_cycles = 0;
          counting = 1'b0;
          while (!(idle && (error_valid || end_seen)) && wait_cycles < 100000) begin
            @(negedge clk);
            wait_cycles++;
          end
          repeat (2) @(negedge clk);
          checks++;
          if (error_code !== record[7:0] || stream_bytes != longint'(record[63:32])) begin
            $display("stream check %0d: error %0d bytes %0d, expected error %0d bytes %0d",
                     checks, error_code, stream_bytes, record[7:0], record[63:32]);
            failures++;
          end
          if (stall_percent == 0 && record[95:64] != '1 && stream_stalls != longint'(record[95:64])) begin
            $display("stream check %0d: %0d token stall cycles, expected %0d",
                     checks, stream_stalls, record[95:64]);
            failures++;
          end
          output_index = output_index + longint'(record[63:32]) - stream_bytes;
        end

        default: $fatal(1, "bad record %0d", index);
      endcase
      index++;
    end

    $display("copier streams %0d, bytes %0d, failures %0d", checks, output_index, failures);
    $display("%0d passed, %0d failed", failures == 0 ? 1 : 0, failures == 0 ? 0 : 1);
    if (failures != 0) $fatal(1, "copier smoke test failed");
    $finish;
  end

endmodule
