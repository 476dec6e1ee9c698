// Wide carry prefix in library cells

(* techmap_celltype = "$lcu" *)
module _70_lcu_prefix_cells (P, G, CI, CO);
  parameter WIDTH = 2;
  parameter _TECHMAP_CONSTMSK_CI_ = 0;
  parameter _TECHMAP_CONSTVAL_CI_ = 0;

  (* force_downto *)
  input [WIDTH-1:0] P, G;
  input CI;

  (* force_downto *)
  output [WIDTH-1:0] CO;

  localparam LEVELS = $clog2(WIDTH);

  wire [1023:0] _TECHMAP_DO_ = "proc; opt -fast";

  genvar level, bit;
  generate
    // Leave narrow carries to the logic mapper
    if (WIDTH < 16) begin : narrow
      wire _TECHMAP_FAIL_ = 1;
    end else begin : wide
      (* force_downto *)
      wire [WIDTH-1:0] generate_level [0:LEVELS];
      (* force_downto *)
      wire [WIDTH-1:0] propagate_level [0:LEVELS];

      // Fold the carry in into the first generate
      if (_TECHMAP_CONSTMSK_CI_ == 1 && _TECHMAP_CONSTVAL_CI_ == 0) begin : no_carry_in
        assign generate_level[0][0] = G[0];
      end else begin : carry_in
        sg13g2_a21o_1 carry_in_cell (.A1(P[0]), .A2(CI), .B1(G[0]), .X(generate_level[0][0]));
      end
      assign generate_level[0][WIDTH-1:1] = G[WIDTH-1:1];
      assign propagate_level[0] = P;

      // Combine spans of 2^level bits, Kogge-Stone
      // Every node is one cell with a fanout of two inside the tree, so the mapper keeps the
      // depth at the number of levels.
      for (level = 0; level < LEVELS; level = level + 1) begin : levels
        for (bit = 0; bit < WIDTH; bit = bit + 1) begin : bits
          if (bit >= (1 << level)) begin : node
            sg13g2_a21o_1 generate_cell (
              .A1(propagate_level[level][bit]),
              .A2(generate_level[level][bit - (1 << level)]),
              .B1(generate_level[level][bit]),
              .X(generate_level[level + 1][bit])
            );
            if (bit >= (2 << level) && level + 1 < LEVELS) begin : span
              sg13g2_and2_1 propagate_cell (
                .A(propagate_level[level][bit]),
                .B(propagate_level[level][bit - (1 << level)]),
                .X(propagate_level[level + 1][bit])
              );
            end else begin : no_span
              assign propagate_level[level + 1][bit] = 1'b0;
            end
          end else begin : pass
            assign generate_level[level + 1][bit] = generate_level[level][bit];
            assign propagate_level[level + 1][bit] = 1'b0;
          end
        end
      end

      assign CO = generate_level[LEVELS];
    end
  endgenerate
endmodule
