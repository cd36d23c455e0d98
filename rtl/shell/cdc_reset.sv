// Reset synchronizer, released on the local clock and asserted asynchronously or, with CLOCKED, on the local clock.
module cdc_reset #(
  parameter int STAGES  = 3,
  parameter bit CLOCKED = 1'b0
) (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  if (CLOCKED) begin : g_clocked
    // Only the first stage takes rst_in asynchronously. The later stages have no reset, so
    // rst_out changes on clock edges only and the registers that it resets never change
    // between edges of this clock.
    (* async_reg = "true" *) logic               first;
    (* async_reg = "true" *) logic [STAGES-2:0]  later;

    always_ff @(posedge clk or posedge rst_in)
      if (rst_in) first <= 1'b1;
      else        first <= 1'b0;

    always_ff @(posedge clk)
      later <= (STAGES-1)'({later, first});

    assign rst_out = later[STAGES-2];
  end else begin : g_async
    (* async_reg = "true" *) logic [STAGES-1:0] chain;

    always_ff @(posedge clk or posedge rst_in)
      if (rst_in) chain <= '1;
      else        chain <= {chain[STAGES-2:0], 1'b0};

    assign rst_out = chain[STAGES-1];
  end

endmodule
