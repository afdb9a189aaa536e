// -----------------------------------------------------------------------------
// lfc_image_pkg.sv
// Configuration images and their register-port writes
// -----------------------------------------------------------------------------
package lfc_image_pkg;

  import lfc_model_pkg::*;

  localparam int NORTH = 0;
  localparam int EAST  = 1;
  localparam int SOUTH = 2;
  localparam int WEST  = 3;

  // Truth table of a 4-input function given by kind, over inputs i0..i3
  function automatic bit [15:0] lut_function(int kind);
    bit [15:0] table_bits;
    for (int index = 0; index < 16; index++) begin
      bit i0;
      bit i1;
      bit i2;
      bit i3;
      bit value;
      i0 = index[0];
      i1 = index[1];
      i2 = index[2];
      i3 = index[3];
      case (kind)
        0:       value = i0 & i1;
        1:       value = i0 | i1;
        2:       value = i0 ^ i1;
        3:       value = i0 ^ i1 ^ i2;
        4:       value = i2 ? i1 : i0;
        5:       value = (i0 & i1) | (i0 & i2) | (i1 & i2);
        6:       value = i0 & i1 & i2 & i3;
        7:       value = i0 | i1 | i2 | i3;
        8:       value = i0 ^ i1 ^ i2 ^ i3;
        9:       value = ~(i0 & i1);
        10:      value = ~((i0 & i1) | (i2 & i3));
        11:      value = (i0 & ~i1) | (i2 & i3);
        12:      value = i3 ? (i2 ? i1 : i0) : ~i0;
        default: value = i0;
      endcase
      table_bits[index] = value;
    end
    return table_bits;
  endfunction

  // A function that depends on its inputs, from a mix of common logic and random tables
  function automatic bit [15:0] random_function();
    bit [15:0] table_bits;
    if ($urandom_range(7) == 0) begin
      do table_bits = 16'($urandom()); while (table_bits == 16'h0000 || table_bits == 16'hFFFF);
      return table_bits;
    end
    return lut_function($urandom_range(12));
  endfunction

  class lfc_image;
    bit [255:0] quad_word  [QUADS][QSRAMS][NFOLDS];
    bit [255:0] top_word   [TSRAMS][NFOLDS];
    bit         quad_dirty [QUADS][QSRAMS][NFOLDS];
    bit         top_dirty  [TSRAMS][NFOLDS];
    bit         path_used  [R][COLS][32];

    function new();
      erase();
    endfunction

    // Matches a clear of the SRAMs
    function void erase();
      for (int q = 0; q < n_quads; q++) begin
        for (int s = 0; s < n_qsrams; s++) begin
          for (int f = 0; f < n_folds; f++) begin
            quad_word[q][s][f] = '0;
            quad_dirty[q][s][f] = 0;
          end
        end
      end
      for (int g = 0; g < n_tsrams; g++) begin
        for (int f = 0; f < n_folds; f++) begin
          top_word[g][f] = '0;
          top_dirty[g][f] = 0;
        end
      end
      for (int r = 0; r < n_rows; r++) begin
        for (int c = 0; c < n_cols; c++) begin
          for (int t = 0; t < 32; t++) path_used[r][c][t] = 0;
        end
      end
    endfunction

    // Written words are no longer pending
    function void settle();
      for (int q = 0; q < n_quads; q++) begin
        for (int s = 0; s < n_qsrams; s++) begin
          for (int f = 0; f < n_folds; f++) quad_dirty[q][s][f] = 0;
        end
      end
      for (int g = 0; g < n_tsrams; g++) begin
        for (int f = 0; f < n_folds; f++) top_dirty[g][f] = 0;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Tile fields; quadrant -1 sets all four
    // -------------------------------------------------------------------------
    function void put_quad(int q, int s, int f, int position, int width, int value);
      for (int qq = 0; qq < n_quads; qq++) begin
        if (q < 0 || q == qq) begin
          for (int b = 0; b < width; b++) quad_word[qq][s][f][position + b] = value[b];
          quad_dirty[qq][s][f] = 1;
        end
      end
    endfunction

    function void lut(int q, int r, int c, int f, int j, bit [15:0] table_bits);
      put_quad(q, 3 * r, f, 64 * c + 16 * j, 16, int'(table_bits));
    endfunction

    function void select(int q, int r, int c, int f, int m, int code);
      put_quad(q, 3 * r + 1, f, 64 * c + 4 * m, 4, code);
    endfunction

    function void switch_code(int q, int r, int c, int f, int o, int code);
      put_quad(q, 3 * r + 2, f, 64 * c + 2 * o, 2, code);
    endfunction

    // Input i of LUT j reads incoming track t, which must have the parity of i
    function void input_track(int q, int r, int c, int f, int j, int i, int track);
      if (track % 2 != i % 2) $fatal(1, "input %0d of a LUT cannot read track %0d", i, track);
      select(q, r, c, f, 4 * j + i, (track - i % 2) / 2);
    endfunction

    // Every lane of one outgoing side takes the incoming side through the switch box
    function void route(int q, int r, int c, int f, int out_side, int in_side);
      int code;
      code = (in_side - out_side + 4) % 4;
      if (code == 0) $fatal(1, "a switch box cannot turn a side back on itself");
      for (int lane = 0; lane < 8; lane++) switch_code(q, r, c, f, 8 * out_side + lane, code);
    endfunction

    // Lanes of one outgoing side carry the LUT outputs (lane l takes LUT l mod 4)
    function void drive_luts(int q, int r, int c, int f, int out_side);
      for (int lane = 0; lane < 8; lane++) switch_code(q, r, c, f, 8 * out_side + lane, 0);
    endfunction

    // Every outgoing track of every tile takes the same code
    function void switch_all(int f, int code);
      for (int r = 0; r < n_rows; r++) begin
        for (int c = 0; c < n_cols; c++) begin
          for (int o = 0; o < 32; o++) switch_code(-1, r, c, f, o, code);
        end
      end
    endfunction

    // Turns only, codes 1 and 3 on alternate tiles, so that paths run as staircases to the
    // row ends
    function void switch_turns(int f, int parity);
      for (int r = 0; r < n_rows; r++) begin
        for (int c = 0; c < n_cols; c++) begin
          for (int o = 0; o < 32; o++) switch_code(-1, r, c, f, o, ((r + c) % 2 == parity) ? 1 : 3);
        end
      end
    endfunction

    // A switch-box path on one lane with the same routing in every quadrant: it enters logical
    // column 0 of the row from the west row end, holds the value in the latches of `length` tiles
    // in turn and leaves at a row end. Returns the gs_out index of the exit, or -1.
    function int switch_path(int f, int row, int lane, int length);
      int tile_row  [64];
      int tile_col  [64];
      int in_side   [64];
      int in_lane   [64];
      int tried     [64];
      bit [5:0] order [64];
      int out_track [64];
      int out_code  [64];
      int depth;
      int nodes;
      bit found;

      depth = 0;
      nodes = 0;
      found = 0;
      tile_row[0] = row;
      tile_col[0] = 0;
      in_side[0] = WEST;
      in_lane[0] = lane;
      tried[0] = 0;
      order[0] = shuffle_sides(in_side[0]);

      while (depth >= 0 && !found && nodes < 200000) begin
        int r;
        int c;
        int side;
        int code;
        int next_lane;
        int track;
        int next_row;
        int next_col;
        nodes++;
        r = tile_row[depth];
        c = tile_col[depth];

        // Every way out of this tile tried: step back
        if (tried[depth] == 3) begin
          depth--;
          if (depth >= 0) path_used[tile_row[depth]][tile_col[depth]][out_track[depth]] = 0;
          continue;
        end
        side = int'(order[depth][2 * tried[depth] +: 2]);
        tried[depth]++;
        code = (in_side[depth] - side + 4) % 4;
        next_lane = (in_lane[depth] - code + 10) % 8;
        track = 8 * side + next_lane;
        if (path_used[r][c][track]) continue;

        // The last tile leaves through a row end
        if (depth == length - 1) begin
          if ((side == WEST && c == 0) || (side == EAST && c == n_cols - 1)) begin
            path_used[r][c][track] = 1;
            out_track[depth] = track;
            out_code[depth] = code;
            found = 1;
          end
          continue;
        end

        next_row = r + (side == SOUTH) - (side == NORTH);
        next_col = c + (side == EAST) - (side == WEST);
        if (next_row < 0 || next_row >= n_rows || next_col < 0 || next_col >= n_cols) continue;
        path_used[r][c][track] = 1;
        out_track[depth] = track;
        out_code[depth] = code;
        depth++;
        tile_row[depth] = next_row;
        tile_col[depth] = next_col;
        in_side[depth] = (side + 2) % 4;
        in_lane[depth] = next_lane;
        tried[depth] = 0;
        order[depth] = shuffle_sides(in_side[depth]);
      end

      if (!found) return -1;
      for (int d = 0; d < length; d++) switch_code(-1, tile_row[d], tile_col[d], f, out_track[d], out_code[d]);
      return 16 * tile_row[length - 1] + ((out_track[length - 1] / 8 == EAST) ? 8 : 0) + out_track[length - 1] % 8;
    endfunction

    // The three sides other than the entry, in random order, two bits each
    local function bit [5:0] shuffle_sides(int entry);
      int sides [3];
      int count;
      count = 0;
      for (int side = 0; side < 4; side++) begin
        if (side != entry) begin
          sides[count] = side;
          count++;
        end
      end
      for (int k = 2; k > 0; k--) begin
        int other;
        int keep;
        other = $urandom_range(k);
        keep = sides[k];
        sides[k] = sides[other];
        sides[other] = keep;
      end
      return {2'(sides[2]), 2'(sides[1]), 2'(sides[0])};
    endfunction

    // A busy tile: every LUT computes, selects and switch codes at random
    function void random_tile(int q, int r, int c, int f);
      for (int j = 0; j < 4; j++) lut(q, r, c, f, j, random_function());
      for (int m = 0; m < 16; m++) select(q, r, c, f, m, $urandom_range(15));
      for (int o = 0; o < 32; o++) switch_code(q, r, c, f, o, $urandom_range(3));
    endfunction

    // -------------------------------------------------------------------------
    // Global-switch fields
    // -------------------------------------------------------------------------
    function void put_top(int f, int position, int width, int value);
      for (int b = 0; b < width; b++) top_word[(position + b) / 256][f][(position + b) % 256] = value[b];
      top_dirty[position / 256][f] = 1;
      top_dirty[(position + width - 1) / 256][f] = 1;
    endfunction

    function void gs_in_code(int f, int q, int i, int code);
      put_top(f, 2 * (GS * q + i), 2, code);
    endfunction

    function void link_code(int f, int j, int code);
      put_top(f, LINK_FIELD + LINK_BITS * j, LINK_BITS, code);
    endfunction

    function void nbw_code(int f, int j, int code);
      put_top(f, NBW_FIELD + 2 * j, 2, code);
    endfunction

    function void nbe_code(int f, int j, int code);
      put_top(f, NBE_FIELD + 2 * j, 2, code);
    endfunction

    function void random_gs_in(int f);
      for (int q = 0; q < n_quads; q++) for (int i = 0; i < n_gs; i++) gs_in_code(f, q, i, $urandom_range(3));
    endfunction

    function void random_select_word(int f);
      for (int q = 0; q < n_quads; q++) for (int i = 0; i < n_gs; i++) gs_in_code(f, q, i, $urandom_range(3));
      for (int j = 0; j < n_link; j++) link_code(f, j, $urandom_range((1 << LINK_BITS) - 1));
      for (int j = 0; j < n_nb; j++) begin
        nbw_code(f, j, $urandom_range(3));
        nbe_code(f, j, $urandom_range(3));
      end
    endfunction

    // -------------------------------------------------------------------------
    // Lane writes of the pending words, broadcast where the four quadrants agree
    // -------------------------------------------------------------------------
    function void word_writes(int index, int f, bit [255:0] value,
                              ref bit [15:0] addresses [$], ref bit [31:0] values [$]);
      for (int lane = 0; lane < 8; lane++) begin
        addresses.push_back({7'(index), 6'(f), 3'(lane)});
        values.push_back(value[32 * lane +: 32]);
      end
    endfunction

    function void writes(ref bit [15:0] addresses [$], ref bit [31:0] values [$]);
      for (int s = 0; s < n_qsrams; s++) begin
        for (int f = 0; f < n_folds; f++) begin
          int dirty;
          int best;
          int best_count;
          dirty = 0;
          for (int q = 0; q < n_quads; q++) dirty += quad_dirty[q][s][f];

          // The most common word of the four goes out as a broadcast, the others as single writes
          best = -1;
          best_count = 0;
          if (dirty == n_quads) begin
            for (int q = 0; q < n_quads; q++) begin
              int count;
              count = 0;
              for (int k = 0; k < n_quads; k++) count += (quad_word[k][s][f] == quad_word[q][s][f]);
              if (count > best_count) begin
                best = q;
                best_count = count;
              end
            end
          end
          if (best_count >= 2) word_writes(BROADCAST_INDEX + s, f, quad_word[best][s][f], addresses, values);
          for (int q = 0; q < n_quads; q++) begin
            if (quad_dirty[q][s][f] && (best_count < 2 || quad_word[q][s][f] != quad_word[best][s][f])) begin
              word_writes(21 * q + s, f, quad_word[q][s][f], addresses, values);
            end
          end
        end
      end
      for (int g = 0; g < n_tsrams; g++) begin
        for (int f = 0; f < n_folds; f++) begin
          if (top_dirty[g][f]) word_writes(TOP_INDEX + g, f, top_word[g][f], addresses, values);
        end
      end
    endfunction
  endclass

endpackage
