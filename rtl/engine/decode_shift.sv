// Right shift of the aligned bits by 0 to 31, in two LUT levels with the slice's wide multiplexers.
module decode_shift #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH+30:0] data,
  input  logic [4:0]        shift,
  output logic [WIDTH-1:0]  result
);

  // Z = A ? C : B, input D unused
  localparam logic [15:0] PICK = 16'hE4E4;

  logic [WIDTH+23:0] eighth;             // by shift[2:0]

  // The level-one LUTs of neighbouring bits see the same inputs, so the
  // cells are instantiated and kept, which stops synthesis from sharing one
  // LUT between two wide multiplexers.
  for (genvar j = 0; j < WIDTH + 24; j++) begin : g_eighth
    logic [3:0] pick;
    logic [1:0] mux5;

    for (genvar pair = 0; pair < 4; pair++) begin : g_pick
      (* keep *)
      LUT4 #(.INIT(PICK)) lut (
        .A(shift[0]), .B(data[j + 2 * pair]), .C(data[j + 2 * pair + 1]), .D(1'b0), .Z(pick[pair])
      );
    end

    for (genvar quad = 0; quad < 2; quad++) begin : g_mux5
      (* keep *)
      PFUMX mux (.ALUT(pick[2 * quad + 1]), .BLUT(pick[2 * quad]), .C0(shift[1]), .Z(mux5[quad]));
    end

    (* keep *)
    L6MUX21 mux6 (.D0(mux5[0]), .D1(mux5[1]), .SD(shift[2]), .Z(eighth[j]));
  end

  for (genvar i = 0; i < WIDTH; i++) begin : g_result
    logic low, high;

    (* keep *)
    LUT4 #(.INIT(PICK)) low_lut (.A(shift[3]), .B(eighth[i]), .C(eighth[i + 8]), .D(1'b0), .Z(low));

    (* keep *)
    LUT4 #(.INIT(PICK)) high_lut (.A(shift[3]), .B(eighth[i + 16]), .C(eighth[i + 24]), .D(1'b0), .Z(high));

    (* keep *)
    PFUMX mux (.ALUT(high), .BLUT(low), .C0(shift[4]), .Z(result[i]));
  end

endmodule
