// Right shift of the aligned bits by up to 31, in two LUT levels with the slice's wide multiplexers, or by up to 15 in one.
module decode_shift #(
  parameter int WIDTH = 40,
  parameter int SHIFT_BITS = 5           // 5, or 4 for the one-level shift
) (
  input  logic [WIDTH+(1<<SHIFT_BITS)-2:0] data,
  input  logic [SHIFT_BITS-1:0]            shift,
  output logic [WIDTH-1:0]                 result
);

  // Z = A ? C : B, input D unused
  localparam logic [15:0] PICK = 16'hE4E4;

  // The level-one LUTs of neighbouring bits see the same inputs, so the
  // cells are instantiated and kept, which stops synthesis from sharing one
  // LUT between two wide multiplexers.
  if (SHIFT_BITS == 4) begin : g_one_level
    // 16:1 in one PLC: eight LUTs by bit 0, then PFUMX and two L6MUX21 levels
    for (genvar i = 0; i < WIDTH; i++) begin : g_result
      logic [7:0] pick;
      logic [3:0] mux5;
      logic [1:0] mux6;

      for (genvar pair = 0; pair < 8; pair++) begin : g_pick
        (* keep *)
        LUT4 #(.INIT(PICK)) lut (
          .A(shift[0]), .B(data[i + 2 * pair]), .C(data[i + 2 * pair + 1]), .D(1'b0), .Z(pick[pair])
        );
      end

      for (genvar quad = 0; quad < 4; quad++) begin : g_mux5
        (* keep *)
        PFUMX mux (.ALUT(pick[2 * quad + 1]), .BLUT(pick[2 * quad]), .C0(shift[1]), .Z(mux5[quad]));
      end

      for (genvar octet = 0; octet < 2; octet++) begin : g_mux6
        (* keep *)
        L6MUX21 mux (.D0(mux5[2 * octet]), .D1(mux5[2 * octet + 1]), .SD(shift[2]), .Z(mux6[octet]));
      end

      (* keep *)
      L6MUX21 mux7 (.D0(mux6[0]), .D1(mux6[1]), .SD(shift[3]), .Z(result[i]));
    end
  end else begin : g_two_levels
    logic [WIDTH+23:0] eighth;           // by shift[2:0]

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
  end

endmodule
