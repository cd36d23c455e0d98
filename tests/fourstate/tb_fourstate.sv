// Four-state check of the top level: no unknown control output after reset.
`timescale 1ps / 1ps

module tb_fourstate;

  parameter int VARIANT = 0;

  localparam realtime RESET_END    = 2_000_000;     // reset_n released
  localparam realtime CHECK_START  = 6_000_000;     // PLLs locked and domain resets over
  localparam realtime CHECK_LENGTH = 16_000_000;    // one SPI read and its margins
  localparam realtime SAMPLE       = 250;           // below a third of the 1,667 ps bit time

  // BOARD
  logic        osc_25m = 1'b0;
  logic        reset_n = 1'b0;
  logic        rx_clk_p = 1'b0, rx_frame_p = 1'b0;
  logic [5:0]  rx_data_p = 6'b010101;
  wire         spi_sclk, spi_cs_n, spi_mosi, spi_miso, irq_n;
  wire         tx_clk_p, tx_frame_p;
  wire  [11:0] tx_data_p;
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;                           // the SDRAM drives it only for reads

  always #20_000 osc_25m = !osc_25m;

  initial #(RESET_END) reset_n = 1'b1;

`ifdef NETLIST
  hi_top dut (
`else
  hi_top #(.VARIANT(VARIANT)) dut (
`endif
    .osc_25m, .reset_n, .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso, .irq_n,
    .rx_clk_p, .rx_frame_p, .rx_data_p, .tx_clk_p, .tx_frame_p, .tx_data_p,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq);

  spi_master spi (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  // CHECKED PINS
  // spi_miso may float while spi_cs_n is high and until the first SCLK edge
  // of a frame, and irq_n is open drain, so only X counts on those two.
  localparam int PINS = 13;

  function automatic string pin_name(input int index);
    case (index)
      0:  return "tx_clk_p";
      1:  return "tx_frame_p";
      2:  return "tx_data_p";
      3:  return "sdram_clk";
      4:  return "sdram_cke";
      5:  return "sdram_cs_n";
      6:  return "sdram_ras_n";
      7:  return "sdram_cas_n";
      8:  return "sdram_we_n";
      9:  return "sdram_ba";
      10: return "sdram_a";
      11: return "sdram_dqm";
      12: return "spi_miso";
      default: return "irq_n";
    endcase
  endfunction

  logic [12:0] pin_value [PINS];

  always_comb begin
    pin_value[0]  = 13'(tx_clk_p);
    pin_value[1]  = 13'(tx_frame_p);
    pin_value[2]  = 13'(tx_data_p);
    pin_value[3]  = 13'(sdram_clk);
    pin_value[4]  = 13'(sdram_cke);
    pin_value[5]  = 13'(sdram_cs_n);
    pin_value[6]  = 13'(sdram_ras_n);
    pin_value[7]  = 13'(sdram_cas_n);
    pin_value[8]  = 13'(sdram_we_n);
    pin_value[9]  = 13'(sdram_ba);
    pin_value[10] = 13'(sdram_a);
    pin_value[11] = 13'(sdram_dqm);
    pin_value[12] = 13'(spi_miso);
  end

  realtime first_time [PINS + 1];
  logic [12:0] first_value [PINS + 1];
  bit      seen [PINS + 1];
  bit      checking = 1'b0;
  bit      frame_clocked = 1'b0;

  always @(posedge spi_sclk) if (spi_cs_n === 1'b0) frame_clocked = 1'b1;
  always @(posedge spi_cs_n) frame_clocked = 1'b0;

  task automatic offend(input int index, input logic [12:0] value);
    if (!seen[index]) begin
      seen[index]        = 1'b1;
      first_time[index]  = $realtime;
      first_value[index] = value;
    end
  endtask

  initial begin
    logic miso_may_float;
    #(CHECK_START);
    checking = 1'b1;
    while ($realtime < CHECK_START + CHECK_LENGTH) begin
      miso_may_float = spi_cs_n === 1'b1 || !frame_clocked;
      for (int p = 0; p < PINS - 1; p++)
        if ($isunknown(pin_value[p])) offend(p, pin_value[p]);
      if (spi_miso === 1'bx || (spi_miso === 1'bz && !miso_may_float)) offend(PINS - 1, pin_value[PINS - 1]);
      if (irq_n === 1'bx) offend(PINS, 13'(irq_n));
      #(SAMPLE);
    end
    checking = 1'b0;
  end

  // PLANTED FAULT
  // +plant forces sdram_cke to X for one microsecond in the window, to show
  // that the check sees it.
  initial
    if ($test$plusargs("plant")) begin
      #(CHECK_START + 4_000_000);
      force sdram_cke = 1'bx;
      #(1_000_000);
      release sdram_cke;
    end

  // SEQUENCE
  initial begin
    logic [31:0] data;
    logic [7:0]  status;
    int          failed;
    $display("variant %0d", VARIANT);

    // a read of CLOCK_STATUS inside the window drives spi_miso
    #(CHECK_START + 1_000_000);
    spi.read(16'h000C, data, status);
    $display("CLOCK_STATUS %h status %h", data, status);

    wait (!checking);
    failed = 0;
    if (data[2:0] !== 3'b111) begin
      failed++;
      $display("FAIL PLLs not locked in the window, CLOCK_STATUS %h", data);
    end
    for (int p = 0; p <= PINS; p++) begin
      if (seen[p]) begin
        failed++;
        $display("FAIL %s %b at %0.3f us", pin_name(p), first_value[p], first_time[p] / 1.0e6);
      end else begin
        $display("PASS %s", pin_name(p));
      end
    end
    $display("%0d passed, %0d failed", PINS + 2 - failed, failed);
    $finish;
  end

endmodule
