// Next lookup address: the window bits at the entry's count, or the injected address in a cycle without a lookup.
(* keep_hierarchy *)
module decode_select (
  input  logic [39:0] window,       // bit 0 at the current lookup's first bit
  input  logic [4:0]  count_root,   // total field from the literal/length root table's output pins
  input  logic [4:0]  count_dist,   // the same from the distance table
  input  logic [4:0]  count_long,   // the same from the long-code table
  input  logic [2:0]  use_table,    // registered, one-hot root, dist, long, or zero for no lookup
  input  logic [8:0]  inject,       // used when use_table is zero, and zero otherwise
  output logic [8:0]  address
);

  // Z = D & (A ? C : B): a 2:1 of two window bits by count bit 0, masked by use_table
  localparam logic [15:0] PICK = 16'hE400;

  // Z = D | (C ? B : A): the two halves by count bit 4, with the inject
  localparam logic [15:0] MERGE = 16'hFFCA;

  // Z = D
  localparam logic [15:0] PASS = 16'hFF00;

  logic [4:0] count [3];

  assign count[0] = count_root;
  assign count[1] = count_dist;
  assign count[2] = count_long;

  // The cells are instantiated and kept because neighbouring address bits
  // have level-one LUTs with identical inputs. Merged, one LUT would have to
  // feed two wide multiplexers, which a slice cannot do.
  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_bit
    logic [2:0] merged;

    for (genvar table_index = 0; table_index < 3; table_index++) begin : g_table
      logic [1:0] half;

      // LEVEL ONE: 16:1 PER HALF IN ONE PLC
      for (genvar half_index = 0; half_index < 2; half_index++) begin : g_half
        localparam int BASE = bit_index + 16 * half_index;
        logic [7:0] pick;
        logic [3:0] mux5;
        logic [1:0] mux6;

        for (genvar pair = 0; pair < 8; pair++) begin : g_pick
          (* keep *)
          LUT4 #(.INIT(PICK)) lut (
            .A(count[table_index][0]),
            .B(window[BASE + 2 * pair]),
            .C(window[BASE + 2 * pair + 1]),
            .D(use_table[table_index]),
            .Z(pick[pair])
          );
        end

        for (genvar quad = 0; quad < 4; quad++) begin : g_mux5
          (* keep *)
          PFUMX mux (.ALUT(pick[2 * quad + 1]), .BLUT(pick[2 * quad]), .C0(count[table_index][1]), .Z(mux5[quad]));
        end

        for (genvar octet = 0; octet < 2; octet++) begin : g_mux6
          (* keep *)
          L6MUX21 mux (.D0(mux5[2 * octet]), .D1(mux5[2 * octet + 1]), .SD(count[table_index][2]), .Z(mux6[octet]));
        end

        (* keep *)
        L6MUX21 mux7 (.D0(mux6[0]), .D1(mux6[1]), .SD(count[table_index][3]), .Z(half[half_index]));
      end

      // LEVEL TWO: HALF SELECT AND INJECT
      (* keep *)
      LUT4 #(.INIT(MERGE)) lut (
        .A(half[0]),
        .B(half[1]),
        .C(count[table_index][4]),
        .D(inject[bit_index]),
        .Z(merged[table_index])
      );
    end

    // TABLE JOIN
    // The long table's slice needs a second LUT behind its PFUMX, and it
    // carries the inject alone, so it cannot merge with the long LUT.
    logic injected, near, far;

    (* keep *)
    LUT4 #(.INIT(PASS)) inject_lut (.A(1'b0), .B(1'b0), .C(1'b0), .D(inject[bit_index]), .Z(injected));

    (* keep *)
    PFUMX near_mux (.ALUT(merged[1]), .BLUT(merged[0]), .C0(use_table[1]), .Z(near));

    (* keep *)
    PFUMX far_mux (.ALUT(merged[2]), .BLUT(injected), .C0(use_table[2]), .Z(far));

    (* keep *)
    L6MUX21 join_mux (.D0(near), .D1(far), .SD(use_table[2]), .Z(address[bit_index]));
  end

endmodule
