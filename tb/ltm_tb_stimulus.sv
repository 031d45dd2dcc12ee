package ltm_tb_stimulus;

  import ltm_pkg::*;
  import ltm_tb_scoreboard::*;

  // PIXEL SOURCE
  function automatic int unsigned xorshift32(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned mix(int unsigned seed, int unsigned frame, int unsigned lane, int unsigned x,
                                      int unsigned y);
    int unsigned state = seed ^ (frame * 32'h9E3779B1) ^ (lane * 32'h85EBCA77) ^ (y * 32'hC2B2AE3D)
                       ^ (x * 32'h27D4EB2F);
    if (state == 0) state = 32'h6D2B79F5;
    repeat (3) state = xorshift32(state);
    return state;
  endfunction

  function automatic bit [35:0] rgb(int unsigned red, int unsigned green, int unsigned blue);
    return {red[11:0], green[11:0], blue[11:0]};
  endfunction

  function automatic bit [35:0] gray(int unsigned level);
    return rgb(level, level, level);
  endfunction

  function automatic bit [35:0] mixed_pixel(int unsigned seed, int frame, int lane, int x, int y);
    int unsigned noise = mix(seed, frame, lane, x, y);
    int unsigned flat;
    int tile = ((x >> 5) + 3 * (y >> 1) + frame + lane) & 7;

    case (tile)
      0: return rgb(noise & 12'hFFF, (noise >> 12) & 12'hFFF, (noise >> 20) & 12'hFFF);
      1: begin
        flat = mix(seed, frame, lane, x >> 5, (y >> 1) + 65536);
        return rgb(flat & 12'hFFF, (flat >> 12) & 12'hFFF, (flat >> 20) & 12'hFFF);
      end
      2: return gray((x * 29 + y * 3 + frame * 101) & 12'hFFF);
      3: return rgb(noise & 6'h3F, (noise >> 6) & 6'h3F, (noise >> 12) & 6'h3F);
      4: return rgb(4095 - (noise & 6'h3F), 4095 - ((noise >> 6) & 6'h3F), 4095 - ((noise >> 12) & 6'h3F));
      5: return gray(((x ^ y) & 1) != 0 ? 4095 : 0);
      6: return ((x & 15) == 5 && (y & 1) == 0) ? gray(4095) : gray(64 + (noise & 7));
      default: return rgb(1792 + (noise & 9'h1FF), 1792 + ((noise >> 9) & 9'h1FF), 1792 + ((noise >> 18) & 9'h1FF));
    endcase
  endfunction

  // Ramps through every bin on both sides of each vertex-column boundary and at the line wrap.
  function automatic int burst_level(int cell_w, int x);
    int top = LUMA_BINS - 1;
    int u = x - OVERLAP;
    int level;
    if (u < 0 || u >= 4 * cell_w) return 0;
    level = (u < LUMA_BINS) ? top - u : 0;
    for (int k = 0; k < 4; k++) begin
      int boundary = cell_w / 2 + k * cell_w;
      if (u >= boundary - top && u < boundary) level = u - (boundary - LUMA_BINS);
      else if (u >= boundary && u < boundary + LUMA_BINS) level = top - (u - boundary);
    end
    if (u >= 4 * cell_w - top) level = u - (4 * cell_w - LUMA_BINS);
    return level;
  endfunction

  function automatic bit [35:0] burst_pixel(int unsigned seed, int cell_w, int frame, int lane, int x, int y);
    int offset = int'(mix(seed, frame, lane, x, y) % 97);
    int level = (burst_level(cell_w, x) * 4095 + (LUMA_BINS - 1) / 2) / (LUMA_BINS - 1) + offset - 48;
    if (level < 0) level = 0;
    if (level > 4095) level = 4095;
    return gray(level);
  endfunction

  function automatic bit [35:0] blur_pixel(int cell_w, int lane, int x, int y);
    case (lane)
      0: return gray((y == 2 && x >= OVERLAP + cell_w && x < OVERLAP + cell_w + 15) ? 4000 : 0);
      1: return gray(4095);
      2: return gray(0);
      default: begin
        if (x == OVERLAP + 2 * cell_w && y == 3) return gray(4095);
        if (x == OVERLAP + 3 * cell_w + 5 && y == 1) return gray(0);
        return gray(1500);
      end
    endcase
  endfunction

  // One dark grey per lane, all in the lowest bin, so that every pixel of a vertex lands in one word. Later
  // frames turn their lower half bright, where the slice reads bins that the first frame left empty.
  function automatic bit [35:0] flat_pixel(int frame, int lane, int y, int height);
    if (frame > 0 && 2 * y >= height) return gray(2400 + 100 * lane);
    case (lane)
      0: return gray(40);
      1: return gray(160);
      2: return gray(100);
      default: return gray(180);
    endcase
  endfunction

  // CURVES
  int curve_count = CURVE_POINTS;        // a variable bound keeps the curve loop rolled in every geometry call

  function automatic void curve_table(string name, output int points[CURVE_POINTS]);
    for (int i = 0; i < curve_count; i++) begin
      case (name)
        "tone": points[i] = 6144 - 48 * i;
        "lift": points[i] = 4096 + 2 * i * (63 - i);
        "steep": points[i] = 8192 - 128 * i;
        "dip": points[i] = 4096 - 24 * i;
        "saw": points[i] = (i % 2 == 0) ? 8192 : 0;
        "noise_a": points[i] = mix(32'h5EED, 1, 0, i, 0) & 16'hFFFF;
        "noise_b": points[i] = mix(32'h5EED, 2, 0, i, 0) & 16'hFFFF;
        default: points[i] = GAIN_ONE;
      endcase
    end
  endfunction

  function automatic Config geometry(int cell_w, int cell_h, int height, int blend, int filter_k, string lcurve,
                                     string gcurve);
    Config settings = new();
    settings.width = 4 * cell_w + 2 * OVERLAP;
    settings.height = height;
    settings.cell_w = cell_w;
    settings.cell_h = cell_h;
    settings.recip_w = (1 << 24) / cell_w;
    settings.recip_h = (1 << 24) / cell_h;
    settings.blend = blend;
    settings.filter_k = filter_k;
    curve_table(lcurve, settings.lcurve);
    curve_table(gcurve, settings.gcurve);
    return settings;
  endfunction

  // SCENARIOS
  typedef struct {
    int frame;
    bit pixel_b;   // pixels use the second setting
    bit update_b;  // grid update uses the second setting
    bit reset;     // engine reset before this frame
  } step_t;

  class Scenario;
    string name;
    string pattern;
    int unsigned seed;
    Config a;
    Config b;
    int lag = 0;   // input gap of lane s before line 1 of each frame, lag s cycles
    step_t plan[$];

    function void add(int frame, bit pixel_b = 0, bit update_b = 0, bit reset = 0);
      step_t step;
      step.frame = frame;
      step.pixel_b = pixel_b;
      step.update_b = update_b;
      step.reset = reset;
      plan.push_back(step);
    endfunction

    function bit [35:0] pixel(int frame, int lane, int x, int y);
      case (pattern)
        "burst": return burst_pixel(seed, a.cell_w, frame, lane, x, y);
        "blur": return blur_pixel(a.cell_w, lane, x, y);
        "flat": return flat_pixel(frame, lane, y, a.height);
        default: return mixed_pixel(seed, frame, lane, x, y);
      endcase
    endfunction

    // Stream edits of the stream test: kind, line and amount per frame and lane
    function void edit(int frame, int lane, output string kind, output int line, output int amount);
      int width = a.width;
      int height = a.height;
      kind = "none";
      line = 0;
      amount = 0;
      if (name == "stream") begin
        case (frame * 4 + lane)
          0: begin kind = "short_line"; line = 1; amount = width - 37; end
          1: begin kind = "long_line"; line = 2; amount = 23; end
          2: begin kind = "short_frame"; line = height - 1; end
          3: begin kind = "long_frame"; line = 1; end
          4: begin kind = "cut"; line = 2; amount = 300; end
          5: begin kind = "short_line"; line = 0; amount = 1; end
          6: begin kind = "long_line"; line = 0; amount = 1; end
          7: begin kind = "short_line"; line = height - 1; amount = width - 1; end
          default: ;
        endcase
      end else if (name == "counts") begin
        case (frame * 4 + lane)
          2: begin kind = "cut"; line = height - 1; amount = 300; end
          3: begin kind = "long_line"; line = height - 1; amount = 23; end
          default: ;
        endcase
      end
    endfunction

    // One lane's frame as sent, entries {eol, sof, data}
    function void lane_stream(int frame, int lane, ref bit [37:0] entries[$]);
      string kind;
      int line;
      int amount;
      int lines;
      edit(frame, lane, kind, line, amount);
      lines = a.height;
      if (kind == "short_frame") lines = line;
      if (kind == "long_frame") lines = a.height + line;
      for (int y = 0; y < lines; y++) begin
        int count = a.width;
        if (kind == "short_line" && y == line) count = amount;
        if (kind == "long_line" && y == line) count = a.width + amount;
        for (int x = 0; x < count; x++) begin
          if (kind == "cut" && y == line && x == amount) return;
          entries.push_back({x == count - 1, x == 0 && y == 0, pixel(frame, lane, x, y)});
        end
      end
    endfunction
  endclass

  function automatic Scenario scenario(string name);
    Scenario s = new();
    int minimum_cell = 16 * LUMA_BINS;
    s.name = name;
    s.pattern = "mixed";
    case (name)
      "workload": begin
        s.seed = 11;
        s.a = geometry(480, 3, 6, 160, 192, "tone", "lift");
        s.add(0); s.add(1);
      end
      "stalls": begin
        s.seed = 22;
        s.a = geometry(minimum_cell, 2, 6, 96, 256, "tone", "lift");
        s.add(0); s.add(1);
      end
      "evict_burst": begin
        s.pattern = "burst";
        s.seed = 33;
        s.a = geometry(minimum_cell, 2, 18, 256, 256, "steep", "unity");
        s.add(0); s.add(1);
      end
      "blur": begin
        s.pattern = "blur";
        s.seed = 44;
        s.a = geometry(minimum_cell, 2, 6, 256, 256, "steep", "unity");
        s.add(0); s.add(1);
      end
      "stream": begin
        s.seed = 55;
        s.a = geometry(minimum_cell, 2, 4, 128, 128, "tone", "lift");
        s.add(0); s.add(1); s.add(2);
      end
      "resets": begin
        s.seed = 66;
        s.a = geometry(minimum_cell, 2, 4, 128, 160, "tone", "lift");
        s.add(2, 0, 0, 1); s.add(4, 0, 0, 1); s.add(5, 0, 0, 1); s.add(6, 0, 0, 1);
      end
      "commit": begin
        s.seed = 77;
        s.a = geometry(minimum_cell, 2, 4, 64, 96, "tone", "lift");
        s.b = geometry(minimum_cell, 2, 4, 224, 200, "steep", "dip");
        s.add(0, 0, 1); s.add(1, 1, 1); s.add(2, 0, 0);
      end
      "geometry": begin
        s.seed = 88;
        s.a = geometry(minimum_cell, 2, 4, 200, 64, "lift", "tone");
        s.add(0);
      end
      "sof_skew": begin
        s.seed = 99;
        s.a = geometry(minimum_cell, 2, 4, 128, 64, "tone", "lift");
        s.add(0); s.add(2);
      end
      "registers": begin
        s.seed = 111;
        s.a = geometry(minimum_cell, 2, 4, 0, 128, "noise_b", "noise_a");
        s.add(0);
      end
      // FILTER_K 160 keeps part of the old gains in the update, so the grid's reads count as well as its writes
      // and the lanes' refills.
      "banks": begin
        s.seed = 131;
        s.a = geometry(minimum_cell, 2, 4, 256, 160, "steep", "unity");
        s.add(0); s.add(1);
      end
      "counts": begin
        s.pattern = "flat";
        s.seed = 123;
        s.a = geometry(minimum_cell, 16, 16, 256, 256, "saw", "unity");
        // Lane s then reaches its first owned vertex column as lane s-1 reaches the same shared column.
        s.lag = 7 * minimum_cell / 2;
        s.add(0); s.add(1);
      end
      default: s = null;
    endcase
    if (s != null && s.b == null) s.b = s.a;
    return s;
  endfunction

endpackage
