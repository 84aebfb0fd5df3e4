// -----------------------------------------------------------------------------
// sga_frame_pkg.sv    Frame stimulus and expected output
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

package sga_frame_pkg;

  import sga_ref_pkg::*;

  localparam int MODE_EXACT  = 0;
  localparam int MODE_PREFIX = 1;
  localparam int MODE_ABSENT = 2;

  class sga_frame;

    // -------------------------------------------------------------------------
    // Identity and geometry
    // -------------------------------------------------------------------------

    string name;
    int    number;
    bit    near;
    int    pairs;
    int    lines;
    int    depth;

    // -------------------------------------------------------------------------
    // Data, indexed [pixel * 64 + d] and [pixel * 20 + 5r + k]
    // -------------------------------------------------------------------------

    byte unsigned score  [];
    byte unsigned weight [];
    byte unsigned result [];

    // -------------------------------------------------------------------------
    // Link and scoreboard settings
    // -------------------------------------------------------------------------

    int score_limit;
    int weight_limit;
    int score_gap;
    int weight_gap;
    int score_wait;

    // Share of score beats in percent that the source precedes with a pause
    // of 1 to pause_longest cycles
    int pause_chance;
    int pause_longest;

    int ready_chance;
    int unsigned stall_seed;
    real pace;
    longint score_origin;
    longint weight_origin;
    int mode;
    int minimum;
    bit whole_pixels;

    // Cycles from the last score beat of a pixel to the first of the next,
    // and the pixel's place among all score pixels of the run
    int pixel_gap [];
    bit timed;
    int first_slot;

    int received;
    bit started;
    bit complete;
    longint first_cycle;
    longint last_cycle;

    function new(string name, int number, bit near, int pairs, int lines);
      this.name         = name;
      this.number       = number & 3;
      this.near         = near;
      this.pairs        = pairs;
      this.lines        = lines;
      this.depth        = near ? 32 : 64;
      score             = new[pixels() * MAX_DEPTH];
      weight            = new[pixels() * WEIGHT_BYTES];
      result            = new[outputs() * MAX_DEPTH];
      score_limit       = score_beats();
      weight_limit      = weight_beats();
      score_gap         = 0;
      weight_gap        = 0;
      score_wait        = 0;
      pause_chance      = 0;
      pause_longest     = 0;
      ready_chance      = 100;
      stall_seed        = 1;
      pace              = 0.0;
      score_origin      = 0;
      weight_origin     = 0;
      mode              = MODE_EXACT;
      minimum           = 0;
      whole_pixels      = 0;
      timed             = 0;
      first_slot        = -1;
      received          = 0;
      started           = 0;
      complete          = 0;
      first_cycle       = 0;
      last_cycle        = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Sizes
    // -------------------------------------------------------------------------

    function int pixels();
      return pairs * lines * LINE_PIXELS;
    endfunction

    function int outputs();
      return pairs * lines * LINE_OUTPUTS;
    endfunction

    function int beats_per_pixel();
      return depth / 8;
    endfunction

    function int score_beats();
      return pixels() * beats_per_pixel();
    endfunction

    function int weight_beats();
      return pixels() * WEIGHT_BEATS;
    endfunction

    function int output_beats();
      return outputs() * beats_per_pixel();
    endfunction

    function int interval();
      return (depth + LANES - 1) / LANES;
    endfunction

    // -------------------------------------------------------------------------
    // Pixel order
    // -------------------------------------------------------------------------

    function int pixel_index(int pair, int line, int index, int side);
      return ((pair * lines + line) * STRIP_WIDTH + index) * 2 + side;
    endfunction

    function int output_index(int pair, int line, int index, int side);
      return ((pair * lines + line) * OUTPUT_WIDTH + index - WARM_UP) * 2 + side;
    endfunction

    static function int column(int strip, int index);
      return STRIP_STEP * strip - WARM_UP + index;
    endfunction

    // Position of output pixel op
    function void locate(int op, output int pair, output int line, output int strip,
                         output int index);
      int row;
      int place;
      row   = op / LINE_OUTPUTS;
      place = op % LINE_OUTPUTS;
      pair  = row / lines;
      line  = row % lines;
      index = WARM_UP + place / 2;
      strip = 2 * pair + place % 2;
    endfunction

    function string describe(int beat, int d);
      int pair, line, strip, index;
      locate(beat / beats_per_pixel(), pair, line, strip, index);
      return $sformatf("frame %s (number %0d, D %0d) beat %0d: pair %0d line %0d strip %0d index %0d column %0d disparity %0d",
                       name, number, depth, beat, pair, line, strip, index,
                       column(strip, index), d);
    endfunction

    // -------------------------------------------------------------------------
    // Link beats
    // -------------------------------------------------------------------------

    function logic [63:0] score_beat(int beat);
      logic [63:0] data;
      int pixel;
      int base;
      pixel = beat / beats_per_pixel();
      base  = pixel * MAX_DEPTH + 8 * (beat % beats_per_pixel());
      for (int k = 0; k < 8; k++)
        data[8*k +: 8] = score[base + k];
      return data;
    endfunction

    function logic [31:0] weight_beat(int beat);
      logic [31:0] data;
      int base;
      base = (beat / WEIGHT_BEATS) * WEIGHT_BYTES + 4 * (beat % WEIGHT_BEATS);
      for (int k = 0; k < 4; k++)
        data[8*k +: 8] = weight[base + k];
      return data;
    endfunction

    function logic [63:0] output_beat(int beat);
      logic [63:0] data;
      int base;
      base = (beat / beats_per_pixel()) * MAX_DEPTH + 8 * (beat % beats_per_pixel());
      for (int k = 0; k < 8; k++)
        data[8*k +: 8] = result[base + k];
      return data;
    endfunction

    function void set_score_beat(int beat, logic [63:0] data);
      int base;
      base = (beat / beats_per_pixel()) * MAX_DEPTH + 8 * (beat % beats_per_pixel());
      for (int k = 0; k < 8; k++)
        score[base + k] = data[8*k +: 8];
    endfunction

    function void set_weight_beat(int beat, logic [31:0] data);
      int base;
      base = (beat / WEIGHT_BEATS) * WEIGHT_BYTES + 4 * (beat % WEIGHT_BEATS);
      for (int k = 0; k < 4; k++)
        weight[base + k] = data[8*k +: 8];
    endfunction

    function void set_output_beat(int beat, logic [63:0] data);
      int base;
      base = (beat / beats_per_pixel()) * MAX_DEPTH + 8 * (beat % beats_per_pixel());
      for (int k = 0; k < 8; k++)
        result[base + k] = data[8*k +: 8];
    endfunction

    // -------------------------------------------------------------------------
    // Stimulus
    // -------------------------------------------------------------------------

    // Scores and weights are cut from one frame image, so the columns that two
    // neighbouring strips share carry the same values in both.
    function void fill_image(int unsigned seed);
      for (int pair = 0; pair < pairs; pair++) begin
        for (int line = 0; line < lines; line++) begin
          for (int index = 0; index < STRIP_WIDTH; index++) begin
            for (int side = 0; side < 2; side++) begin
              int x;
              int px;
              x  = column(2 * pair + side, index);
              px = pixel_index(pair, line, index, side);
              for (int d = 0; d < depth; d++)
                score[px * MAX_DEPTH + d] = byte'(hash4(seed, x, line, d));
              for (int r = 0; r < DIRECTIONS; r++)
                fill_weight_set(px, r, hash4(seed ^ 32'h5A5A_0000, x, line, r));
            end
          end
        end
      end
    endfunction

    // Five weights with a sum of 160 to 256
    function void fill_weight_set(int px, int r, int unsigned key);
      int raw [5];
      int total;
      int target;
      total = 0;
      for (int k = 0; k < 5; k++) begin
        raw[k] = int'(mix(key, k) & 255);
        total += raw[k];
      end
      target = 160 + int'(mix(key, 7) % 97);
      for (int k = 0; k < 5; k++) begin
        int value;
        value = (total == 0) ? 0 : raw[k] * target / total;
        weight[px * WEIGHT_BYTES + 5 * r + k] = byte'((value > 255) ? 255 : value);
      end
    endfunction

    // Strip 0 left-edge pattern, with scores of 255 off the frame and 40
    // inside, w0 of 64 and w1 to w4 of 48 in every direction
    function void fill_left_edge();
      for (int px = 0; px < pixels(); px++) begin
        int index;
        int side;
        int pair;
        index = (px / 2) % STRIP_WIDTH;
        side  = px % 2;
        pair  = px / (lines * LINE_PIXELS);
        for (int d = 0; d < depth; d++)
          score[px * MAX_DEPTH + d] = (pair == 0 && side == 0 && index < WARM_UP) ? 8'd255 : 8'd40;
        for (int r = 0; r < DIRECTIONS; r++)
          for (int k = 0; k < 5; k++)
            weight[px * WEIGHT_BYTES + 5 * r + k] = (k == 0) ? 8'd64 : 8'd48;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Reference aggregation
    // -------------------------------------------------------------------------

    function bit previous(int r, int pair, int line, int index, int side,
                          output int q);
      bit missing;
      int strip;
      strip   = 2 * pair + side;
      missing = 0;
      case (r)
        DIR_LEFT:    missing = (index == 0) || (strip == 0 && index == WARM_UP);
        DIR_UPLEFT:  missing = (index == 0) || (strip == 0 && index == WARM_UP) || line == 0;
        DIR_UP:      missing = (line == 0);
        DIR_UPRIGHT: missing = (index == STRIP_WIDTH - 1) || line == 0;
        default:     missing = 1;
      endcase
      q = 0;
      if (missing)
        return 0;
      case (r)
        DIR_LEFT:    q = pixel_index(pair, line,     index - 1, side);
        DIR_UPLEFT:  q = pixel_index(pair, line - 1, index - 1, side);
        DIR_UP:      q = pixel_index(pair, line - 1, index,     side);
        default:     q = pixel_index(pair, line - 1, index + 1, side);
      endcase
      return 1;
    endfunction

    function void compute();
      byte unsigned state [];
      byte unsigned peak  [];
      build_products();
      state = new[DIRECTIONS * pixels() * MAX_DEPTH];
      peak  = new[DIRECTIONS * pixels()];
      for (int pair = 0; pair < pairs; pair++) begin
        for (int line = 0; line < lines; line++) begin
          for (int index = 0; index < STRIP_WIDTH; index++) begin
            for (int side = 0; side < 2; side++) begin
              int px;
              px = pixel_index(pair, line, index, side);
              for (int r = 0; r < DIRECTIONS; r++) begin
                int q;
                bit present;
                int here;
                int there;
                int best;
                int w [5];
                present = previous(r, pair, line, index, side, q);
                here    = (r * pixels() + px) * MAX_DEPTH;
                there   = (r * pixels() + q) * MAX_DEPTH;
                for (int k = 0; k < 5; k++)
                  w[k] = int'(weight[px * WEIGHT_BYTES + 5 * r + k]);
                best = 0;
                for (int d = 0; d < depth; d++) begin
                  int below, centre, above, maximum, value;
                  below   = 0;
                  centre  = 0;
                  above   = 0;
                  maximum = 0;
                  if (present) begin
                    below   = (d > 0)         ? int'(state[there + d - 1]) : 0;
                    centre  = int'(state[there + d]);
                    above   = (d < depth - 1) ? int'(state[there + d + 1]) : 0;
                    maximum = int'(peak[r * pixels() + q]);
                  end
                  value = direction_result(int'(score[px * MAX_DEPTH + d]), below, centre, above,
                                           maximum, w[0], w[1], w[2], w[3], w[4]);
                  state[here + d] = byte'(value);
                  if (value > best)
                    best = value;
                end
                peak[r * pixels() + px] = byte'(best);
              end
              if (index >= WARM_UP) begin
                int op;
                op = output_index(pair, line, index, side);
                for (int d = 0; d < depth; d++) begin
                  int value;
                  value = 0;
                  for (int r = 0; r < DIRECTIONS; r++)
                    if (int'(state[(r * pixels() + px) * MAX_DEPTH + d]) > value)
                      value = int'(state[(r * pixels() + px) * MAX_DEPTH + d]);
                  result[op * MAX_DEPTH + d] = byte'(value);
                end
              end
            end
          end
        end
      end
    endfunction

  endclass

endpackage
