// Top-level testbench wrapper: the image, its SDRAM and an SPI master, with the link pins left to the harness.
`timescale 1ns / 1ps

module tb_top #(
  parameter int VARIANT = 0
) (
  input  logic        reset_n,

  // INBOUND LINK, DRIVEN BY THE ASIC MODEL
  input  logic        rx_clk_p,
  input  logic        rx_frame_p,
  input  logic [5:0]  rx_data_p,

  // OUTBOUND LINK, SAMPLED BY THE ASIC MODEL
  output logic        tx_clk_p,
  output logic        tx_frame_p,
  output logic [11:0] tx_data_p,

  // SPI REQUESTS FROM THE HARNESS
  input  logic        spi_request,        // toggles once per access
  input  logic        spi_write,
  input  logic [15:0] spi_address,
  input  logic [31:0] spi_wdata,
  output logic        spi_done,           // follows spi_request when the access has ended
  output logic [31:0] spi_rdata,
  output logic [7:0]  spi_status,

  // OBSERVATION
  output logic        core_rst_out,
  output logic        sdram_rst_out,
  output logic        rx_rst_out,
  output logic        tx_rst_out,
  output logic [3:0]  bridge_request,     // core, sdram, rx, tx
  output logic [2:0]  link_state,         // forwarded clock up, receiver locked, transmitter sending frames
  output int          sdram_errors,
  output logic [127:0] copier_held,       // per engine, core cycles a copier waited on framing
  output int          loss_count,         // cycles in which a loss reached the core
  output logic [255:0] loss_jobs,         // tags of jobs open in the core at a loss

  // LINK TIMING
  // For timing a stimulus only, never for a verdict.
  output int          headers_numbered,   // sequenced headers numbered in the core
  output int          link_resets_taken,  // LINK_RESETs of the ASIC taken by the core
  output logic        status_at_head,     // a STATUS header waits at the head of the outbound crossing
  output int          frames_started,     // frames started by the frame builder, counted two tx cycles late

  // CONTEXT EVENTS OF VARIANT B
  // A count of each kind and the {engine, stream} of the latest one.
  output int          save_starts, save_dones, restore_starts, restore_dones,
  output logic [15:0] save_start_last, save_done_last, restore_start_last, restore_done_last,
  output int          pending_distance_loads,  // restores into a pending distance lookup
  output logic [15:0] loaded_blocks,           // block states seen by restores, one bit each
  output int          early_ends               // cycles a released core saw its input end before its job
);

  // OSCILLATOR
  logic osc_25m = 1'b0;

  always #20 osc_25m = ~osc_25m;

  // IMAGE
  logic        sclk, cs_n, mosi;
  tri          miso, irq_n;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  hi_top #(.VARIANT(VARIANT)) dut (
    .osc_25m(osc_25m), .reset_n(reset_n),
    .spi_sclk(sclk), .spi_cs_n(cs_n), .spi_mosi(mosi), .spi_miso(miso), .irq_n(irq_n),
    .rx_clk_p(rx_clk_p), .rx_frame_p(rx_frame_p), .rx_data_p(rx_data_p),
    .tx_clk_p(tx_clk_p), .tx_frame_p(tx_frame_p), .tx_data_p(tx_data_p),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq));

  assign core_rst_out  = dut.shell.core_rst;
  assign sdram_rst_out = dut.shell.sdram_rst;
  assign rx_rst_out    = dut.shell.rx_rst;
  assign tx_rst_out    = dut.shell.tx_rst;
  assign bridge_request = dut.shell.dom_req;
  assign link_state     = {dut.shell.sending, dut.shell.rx_locked, dut.shell.rx_clock_up};

  // LINK TIMING
  initial begin
    headers_numbered  = 0;
    link_resets_taken = 0;
    frames_started    = 0;
  end

  always @(posedge dut.core_clk) begin
    if (dut.core.tx_header && dut.core.tx_sequenced) headers_numbered <= headers_numbered + 1;
    if (dut.core.ctrl_valid && dut.core.ctrl_op == hi_pkg::CTRL_LINK_RESET && dut.core.link_up)
      link_resets_taken <= link_resets_taken + 1;
  end

  always @(posedge dut.shell.transmitter.tx_clk)
    if (dut.shell.transmitter.frame_started) frames_started <= frames_started + 1;

  assign status_at_head = dut.shell.transmitter.beat_valid && dut.shell.transmitter.beat[133] &&
                          dut.shell.transmitter.beat[3:0] == 4'd1;

  // OUTPUT BACK-PRESSURE
  // A copier that waits on a full framing FIFO waits for the shared outbound
  // link, which the model does not count.
  localparam int ENGINES = (VARIANT == 0) ? 4 : 3;
  for (genvar e = 0; e < 4; e++) begin : held
    if (e < ENGINES) begin : count
      logic [31:0] cycles = '0;
      always @(posedge dut.core_clk)
        if (dut.core.lane[e].decoder.copy_valid && !dut.core.lane[e].decoder.copy_ready) cycles <= cycles + 1;
      assign copier_held[32*e +: 32] = cycles;
    end else begin : none
      assign copier_held[32*e +: 32] = '0;
    end
  end

  // JOBS OPEN AT A LOSS
  // A job is open from the cycle its descriptor frame is taken to the cycle
  // its STATUS frame is first numbered. A loss reaches the core from its
  // port registers, a cycle after rx_lost and two after rx_up falls, and
  // every job open in that cycle, that cycle's events included, must end
  // with LINK_ERROR.
  logic         lost_q = 1'b0, up_q = 1'b0, up_qq = 1'b0;
  logic [255:0] job_open = '0;

  initial begin
    loss_count = 0;
    loss_jobs  = '0;
  end

  always @(posedge dut.core_clk) begin
    automatic logic [255:0] open_now = job_open;
    if (dut.core.core_rst)
      open_now = '0;
    if (dut.core.desc_valid && dut.core.desc_ready)
      open_now[dut.core.desc_tag] = 1'b1;
    if (dut.core.status_taken)
      open_now[dut.core.status_tag] = 1'b0;
    if (lost_q || (up_qq && !up_q)) begin
      loss_count <= loss_count + 1;
      loss_jobs  <= loss_jobs | open_now;
    end
    job_open <= open_now;
    lost_q   <= dut.core.rx_lost && !dut.core.core_rst;
    up_q     <= dut.core.rx_up && !dut.core.core_rst;
    up_qq    <= up_q && !dut.core.core_rst;
  end

  // CONTEXT EVENTS
  if (VARIANT == 1) begin : context_events
    initial begin
      save_starts = 0; save_dones = 0; restore_starts = 0; restore_dones = 0;
      pending_distance_loads = 0; loaded_blocks = '0; early_ends = 0;
    end

    always @(posedge dut.core_clk) begin
      if (dut.core.g_context.contexts.path_start) begin
        if (dut.core.g_context.contexts.path_entry.restore) begin
          restore_starts++;
          restore_start_last = {6'd0, dut.core.g_context.contexts.path_entry.engine,
                                dut.core.g_context.contexts.path_entry.stream};
        end else begin
          save_starts++;
          save_start_last = {6'd0, dut.core.g_context.contexts.path_entry.engine,
                             dut.core.g_context.contexts.path_entry.stream};
        end
      end
      if (dut.core.g_context.contexts.op.name() == "OP_SAVED") begin
        save_dones++;
        save_done_last = {6'd0, dut.core.g_context.contexts.saved_engine, dut.core.g_context.contexts.saved_stream};
      end
      if (dut.core.g_context.contexts.op.name() == "OP_RESTORED") begin
        restore_dones++;
        restore_done_last = {6'd0, dut.core.g_context.contexts.restored_engine,
                             dut.core.g_context.contexts.restore_stream[dut.core.g_context.contexts.restored_engine]};
      end
    end

    for (genvar e = 0; e < 3; e++) begin : loads
      always @(posedge dut.core_clk)
        if (dut.core.lane[e].decoder.g_context.port.phase.name() == "C_LOAD") begin
          loaded_blocks[dut.core.lane[e].decoder.g_context.port.loaded.decode.block] = 1'b1;
          if (dut.core.lane[e].decoder.g_context.port.loaded.decode.pending_distance) pending_distance_loads++;
        end

      // From a restore's load to its stream's next job nothing has come in,
      // and the core runs once the port lets it go.
      logic restored = 1'b0;

      always @(posedge dut.core_clk) begin
        if (restored && !dut.core.lane[e].decoder.g_context.port.hold && dut.core.lane[e].decoder.core.input_final)
          early_ends++;
        if (dut.core.lane[e].decoder.g_context.port.phase.name() == "C_LOAD") restored <= 1'b1;
        else if (dut.core.lane[e].decoder.framing.job_accept || dut.core.core_rst) restored <= 1'b0;
      end
    end
  end else begin : no_context_events
    assign save_starts = 0;
    assign save_dones = 0;
    assign restore_starts = 0;
    assign restore_dones = 0;
    assign save_start_last = '0;
    assign save_done_last = '0;
    assign restore_start_last = '0;
    assign restore_done_last = '0;
    assign pending_distance_loads = 0;
    assign loaded_blocks = '0;
    assign early_ends = 0;
  end

  // SDRAM
  sdram_model memory (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq));

  assign sdram_errors = memory.errors;

  // SPI MASTER
  spi_master master (.sclk(sclk), .cs_n(cs_n), .mosi(mosi), .miso(miso));

  initial begin
    spi_done   = 1'b0;
    spi_rdata  = '0;
    spi_status = '0;
    forever begin
      logic [31:0] data;
      logic [7:0]  status;
      @(spi_request);
      if (spi_write) begin
        master.write(spi_address, spi_wdata, status);
        data = '0;
      end else begin
        master.read(spi_address, data, status);
      end
      spi_rdata  = data;
      spi_status = status;
      spi_done   = spi_request;
    end
  end

endmodule
