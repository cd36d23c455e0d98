// Inbound frame parser: sequence check, descriptors, data routing and link events.
module dispatch_rx #(
  parameter int ENGINES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    cut,

  // FRAMES
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [63:0]             in_data,
  input  logic                    in_first,
  input  logic                    in_last,
  input  logic [3:0]              in_bytes,

  // LINK STATE
  input  logic                    link_up,
  input  logic [15:0]             expected,

  // LINK EVENTS
  output logic                    hdr_valid,
  output logic                    hdr_ack_valid,
  output logic                    hdr_nak,
  output logic [15:0]             hdr_ack,
  output logic                    frame_taken,
  output logic [9:0]              frame_bytes,
  output logic                    frame_gap,
  output logic                    credit_valid,
  output logic [31:0]             credit_count,
  output logic                    ctrl_valid,
  output logic [7:0]              ctrl_op,
  output logic [15:0]             ctrl_arg,

  // DESCRIPTORS
  output logic                    desc_valid,
  input  logic                    desc_ready,
  output logic [7:0]              desc_tag,
  output logic [127:0]            desc_data,
  output logic                    desc_short,

  // JOB DATA
  input  logic [ENGINES-1:0]      route_open,
  input  logic [ENGINES-1:0][7:0] route_tag,
  output logic [ENGINES-1:0]      beat_valid,
  input  logic [ENGINES-1:0]      beat_ready,
  output logic [63:0]             beat_data,
  output logic [3:0]              beat_bytes,
  output logic                    beat_last
);

  import hi_pkg::*;

  typedef enum logic [3:0] {
    S_HEADER, S_DESC, S_DESC_WAIT, S_ROUTE, S_DATA, S_TAKE, S_CREDIT, S_CTRL, S_DROP, S_GAP
  } state_t;

  state_t      state;
  logic [9:0]  length;
  logic [9:0]  desc_count;
  logic [$clog2(ENGINES > 1 ? ENGINES : 2)-1:0] engine;

  // HEADER FIELDS
  logic [3:0]  h_type;
  logic [7:0]  h_tag;
  logic [15:0] h_seq, h_length;
  logic        header;
  logic        in_order;
  logic [7:0]  data_tag;
  logic [ENGINES-1:0] match;
  logic        matched;
  logic [$clog2(ENGINES > 1 ? ENGINES : 2)-1:0] match_index;

  assign h_type   = in_data[3:0];
  assign h_tag    = in_data[15:8];
  assign h_seq    = in_data[31:16];
  assign h_length = in_data[47:32];
  assign header   = state == S_HEADER && in_valid && in_first;
  assign in_order = h_seq == expected;

  always_comb begin
    match_index = '0;
    matched     = 1'b0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      match[e] = route_open[e] && route_tag[e] == data_tag;
      if (match[e]) begin
        match_index = e[$bits(match_index)-1:0];
        matched     = 1'b1;
      end
    end
  end

  // BEAT FLOW
  logic pop;

  always_comb begin
    in_ready   = 1'b1;
    beat_valid = '0;
    case (state)
      S_DESC_WAIT, S_ROUTE, S_GAP: in_ready = 1'b0;
      S_DATA: begin
        in_ready           = beat_ready[engine];
        beat_valid[engine] = in_valid;
      end
      default: ;
    endcase
    if (state != S_HEADER && in_valid && in_first)
      in_ready = 1'b0;
  end

  assign pop        = in_valid && in_ready;
  assign beat_data  = in_data;
  assign beat_bytes = in_bytes;
  assign beat_last  = in_last;

  // EVENTS
  // The acknowledge of a header is handed on a cycle later. A descriptor's
  // own check comes two cycles after that, so it still sees the release.
  always_ff @(posedge clk) begin
    if (rst || cut) begin
      hdr_valid <= 1'b0;
      frame_gap <= 1'b0;
    end else begin
      hdr_valid <= header && link_up;
      frame_gap <= header && link_up && (h_type == FT_DESC || h_type == FT_DATA) && !in_order;
    end
    hdr_ack_valid <= in_data[5];
    hdr_nak       <= in_data[4];
    hdr_ack       <= in_data[63:48];
  end
  assign frame_bytes   = length;
  assign desc_valid    = state == S_DESC_WAIT;
  assign desc_short    = desc_count != 10'd16;


  always_comb begin
    frame_taken = 1'b0;
    if (header && link_up && (h_type == FT_DESC || h_type == FT_DATA))
      frame_taken = in_order && in_last && h_type == FT_DATA;
    if (state == S_DESC_WAIT && desc_ready)
      frame_taken = 1'b1;
    if ((state == S_DATA || state == S_TAKE) && pop && in_last)
      frame_taken = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst || cut) begin
      state        <= S_HEADER;
      credit_valid <= 1'b0;
      ctrl_valid   <= 1'b0;
      length       <= '0;
      desc_count   <= '0;
      engine       <= '0;
    end else begin
      credit_valid <= 1'b0;
      ctrl_valid   <= 1'b0;

      // a header inside a frame ends that frame
      if (state != S_HEADER && state != S_DESC_WAIT && state != S_GAP && in_valid && in_first)
        state <= S_HEADER;

      case (state)
        S_HEADER: if (header) begin
          length <= h_length > 16'd512 ? 10'd512 : h_length[9:0];
          if (!link_up) begin
            state <= h_type == FT_CTRL && !in_last ? S_CTRL : (in_last ? S_HEADER : S_DROP);
          end else begin
            case (h_type)
              FT_DESC: begin
                desc_tag   <= h_tag;
                desc_data  <= '0;
                desc_count <= '0;
                if (!in_order)
                  state <= in_last ? S_HEADER : S_DROP;
                else
                  state <= in_last ? S_DESC_WAIT : S_DESC;
              end
              FT_DATA: begin
                data_tag <= h_tag;
                if (!in_order || in_last)
                  state <= in_last ? S_HEADER : S_DROP;
                else
                  state <= S_ROUTE;
              end
              FT_CREDIT: state <= in_last ? S_HEADER : S_CREDIT;
              FT_CTRL:   state <= in_last ? S_HEADER : S_CTRL;
              default:   state <= in_last ? S_HEADER : S_DROP;
            endcase
          end
        end

        // in_ready is always set here but for a header, so the descriptor
        // registers are enabled without the engines' ready on their path.
        S_DESC: if (in_valid && !in_first) begin
          if (desc_count == 10'd0)
            desc_data[63:0] <= in_data;
          else if (desc_count == 10'd8)
            desc_data[127:64] <= in_data;
          if (desc_count < 10'd512)
            desc_count <= desc_count + 10'(in_bytes);
          if (in_last)
            state <= S_DESC_WAIT;
        end

        S_DESC_WAIT: if (desc_ready)
          state <= S_HEADER;

        // The frame's engine is found a cycle after its header, from the
        // registered tag, which keeps the tag compare off the header's path.
        S_ROUTE: begin
          engine <= match_index;
          state  <= matched ? S_DATA : S_TAKE;
        end

        S_DATA, S_TAKE, S_DROP: if (pop && in_last)
          state <= S_HEADER;

        // The event is registered, so the next header waits a cycle for a
        // RESYNC to reach the expected number.
        S_CREDIT, S_CTRL: if (pop) begin
          credit_valid <= state == S_CREDIT && length >= 10'd4;
          ctrl_valid   <= state == S_CTRL;
          credit_count <= in_data[31:0];
          ctrl_op      <= in_data[7:0];
          ctrl_arg     <= in_data[31:16];
          state        <= in_last ? S_GAP : S_DROP;
        end

        S_GAP: state <= S_HEADER;

        default: state <= S_HEADER;
      endcase
    end
  end

endmodule
