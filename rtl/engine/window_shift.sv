// Right shift of the bit buffer by 0 to 31, in two LUT levels with the slice's wide multiplexers.
module window_shift #(
  parameter int WIDTH = 72
) (
  input  logic [WIDTH-1:0] bits,
  input  logic [4:0]       count,
  output logic [WIDTH-1:0] shifted
);

  // Z = A ? C : B, input D unused
  localparam logic [15:0] PICK = 16'hE4E4;

  logic [WIDTH+6:0]  padded;
  logic [WIDTH+23:0] eighth;             // by count[2:0]

  assign padded = {7'd0, bits};
  assign eighth[WIDTH+23:WIDTH] = '0;

  // The LUTs of neighbouring bits see the same inputs, so the cells are
  // instantiated and kept to stop synthesis sharing one LUT between two
  // wide multiplexers.
  for (genvar j = 0; j < WIDTH; j++) begin : g_eighth
    logic [3:0] pick;
    logic [1:0] mux5;

    for (genvar pair = 0; pair < 4; pair++) begin : g_pick
      (* keep *)
      LUT4 #(.INIT(PICK)) lut (
        .A(count[0]), .B(padded[j + 2 * pair]), .C(padded[j + 2 * pair + 1]), .D(1'b0), .Z(pick[pair])
      );
    end

    for (genvar quad = 0; quad < 2; quad++) begin : g_mux5
      (* keep *)
      PFUMX mux (.ALUT(pick[2 * quad + 1]), .BLUT(pick[2 * quad]), .C0(count[1]), .Z(mux5[quad]));
    end

    (* keep *)
    L6MUX21 mux6 (.D0(mux5[0]), .D1(mux5[1]), .SD(count[2]), .Z(eighth[j]));
  end

  for (genvar i = 0; i < WIDTH; i++) begin : g_shifted
    logic low, high;

    (* keep *)
    LUT4 #(.INIT(PICK)) low_lut (.A(count[3]), .B(eighth[i]), .C(eighth[i + 8]), .D(1'b0), .Z(low));

    (* keep *)
    LUT4 #(.INIT(PICK)) high_lut (.A(count[3]), .B(eighth[i + 16]), .C(eighth[i + 24]), .D(1'b0), .Z(high));

    (* keep *)
    PFUMX mux (.ALUT(high), .BLUT(low), .C0(count[4]), .Z(shifted[i]));
  end

endmodule
