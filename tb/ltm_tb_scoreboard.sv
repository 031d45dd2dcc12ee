package ltm_tb_scoreboard;

  import ltm_pkg::*;

  localparam int OVERLAP = 8;

  typedef longint longint_array_t[];

  // ENGINE SETTINGS
  class Config;
    int width = 1936;
    int height = 4320;
    int cell_w = 480;
    int cell_h = 480;
    int recip_w = 34952;
    int recip_h = 34952;
    int blend = 128;
    int filter_k = 64;
    int lcurve[CURVE_POINTS];
    int gcurve[CURVE_POINTS];

    function new();
      foreach (lcurve[i]) begin
        lcurve[i] = GAIN_ONE;
        gcurve[i] = GAIN_ONE;
      end
    endfunction

    function Config copy();
      Config other = new();
      other.width = width;
      other.height = height;
      other.cell_w = cell_w;
      other.cell_h = cell_h;
      other.recip_w = recip_w;
      other.recip_h = recip_h;
      other.blend = blend;
      other.filter_k = filter_k;
      other.lcurve = lcurve;
      other.gcurve = gcurve;
      return other;
    endfunction
  endclass

  // ARITHMETIC
  function automatic longint lerp8(longint a, longint b, longint f);
    return a + (((b - a) * f + 128) >>> 8);
  endfunction

  function automatic longint curve(int points[CURVE_POINTS], longint level);
    int index = int'(level >> 6);
    longint fraction = level & 63;
    longint low = points[index];
    longint high = (index == CURVE_POINTS - 1) ? points[index] : points[index + 1];
    return low + (((high - low) * fraction + 32) >>> 6);
  endfunction

  function automatic int luma(bit [35:0] pixel);
    longint red = pixel[35:24];
    longint green = pixel[23:12];
    longint blue = pixel[11:0];
    return int'((1076 * red + 2777 * green + 243 * blue + 2048) >> 12);
  endfunction

  function automatic bit [11:0] scale(bit [11:0] channel, longint gain);
    longint value = (longint'(channel) * gain + 2048) >>> 12;
    return (value > 4095) ? 12'd4095 : value[11:0];
  endfunction

  function automatic int unsigned checksum_step(int unsigned total, longint unsigned value);
    return total * 32'd1000003 + int'(value);
  endfunction

  // STREAM NORMALISATION
  class Normalized;
    bit [35:0] pixels[];
    bit short_line;
    bit long_line;
    bit short_frame;
    bit long_frame;
  endclass

  // Entries are {eol, sof, data}; the first entry carries sof.
  function automatic Normalized normalize(Config settings, const ref bit [37:0] entries[$]);
    Normalized result = new();
    int width = settings.width;
    int height = settings.height;
    int x = 0;
    int y = 0;
    bit dropping = 0;
    int position;
    bit [35:0] data;

    result.pixels = new[width * height];
    result.short_line = 0;
    result.long_line = 0;
    result.short_frame = 0;
    result.long_frame = 0;
    for (position = 0; position < entries.size(); position++) begin
      bit sof = entries[position][36];
      bit eol = entries[position][37];
      data = entries[position][35:0];
      if (position > 0 && sof) break;
      // The excess of a long last line is dropped as a long line, and only what follows it is a long frame.
      if (y >= height && !dropping) break;
      if (dropping) begin
        dropping = !eol;
        continue;
      end
      result.pixels[y * width + x] = data;
      x++;
      if (eol && x < width) begin
        result.short_line = 1;
        for (int pad = x; pad < width; pad++) result.pixels[y * width + pad] = data;
        y++;
        x = 0;
      end else if (x == width) begin
        y++;
        x = 0;
        dropping = !eol;
        if (!eol) result.long_line = 1;
      end
    end

    // End of the frame inside a line or before the last line
    if (x > 0) begin
      result.short_line = 1;
      for (int pad = x; pad < width; pad++) result.pixels[y * width + pad] = result.pixels[y * width + x - 1];
      y++;
    end
    if (y < height) begin
      result.short_frame = 1;
      for (int line = y; line < height; line++) begin
        for (int column = 0; column < width; column++) begin
          result.pixels[line * width + column] = result.pixels[(y - 1) * width + column];
        end
      end
    end
    for (int rest = position; rest < entries.size(); rest++) begin
      if (entries[rest][36]) break;
      result.long_frame = 1;
    end
    return result;
  endfunction

  // REFERENCE ENGINE
  localparam int GRID_SIZE = GRID_COLS * GRID_ROWS * LUMA_BINS;

  function automatic int vertex(int column, int row, int bin);
    return (column * GRID_ROWS + row) * LUMA_BINS + bin;
  endfunction

  class Engine;
    longint gains[];                     // vertex(column, row, bin)
    longint counts[];
    longint sums[];
    bit [35:0] images[LANES][];
    bit [35:0] outputs[LANES][];

    function new();
      reset();
    endfunction

    function void reset();
      gains = new[GRID_SIZE];
      counts = new[GRID_SIZE];
      sums = new[GRID_SIZE];
      for (int i = 0; i < GRID_SIZE; i++) begin
        gains[i] = GAIN_ONE;
        counts[i] = 0;
        sums[i] = 0;
      end
    endfunction

    function Engine clone();
      Engine other = new();
      other.gains = gains;
      other.counts = counts;
      other.sums = sums;
      for (int lane = 0; lane < LANES; lane++) other.images[lane] = images[lane];
      return other;
    endfunction

    function void process(Config settings);
      for (int lane = 0; lane < LANES; lane++) begin
        process_lane(settings, lane);
      end
    endfunction

    function void process_lane(Config settings, int lane);
      int width = settings.width;
      int height = settings.height;
      int level[];
      int guide[];

      level = new[width * height];
      guide = new[width * height];
      outputs[lane] = new[width * height];
      for (int i = 0; i < width * height; i++) level[i] = luma(images[lane][i]);

      // Guide luma, 3x3 binomial with edge replication
      for (int y = 0; y < height; y++) begin
        for (int x = 0; x < width; x++) begin
          int total = 0;
          for (int j = -1; j <= 1; j++) begin
            for (int i = -1; i <= 1; i++) begin
              int row = (y + j < 0) ? 0 : (y + j >= height) ? height - 1 : y + j;
              int column = (x + i < 0) ? 0 : (x + i >= width) ? width - 1 : x + i;
              int weight = (i == 0 ? 2 : 1) * (j == 0 ? 2 : 1);
              total += weight * level[row * width + column];
            end
          end
          guide[y * width + x] = (total + 8) >> 4;
        end
      end

      for (int y = 0; y < height; y++) begin
        int cy = y / settings.cell_h;
        int yc = y % settings.cell_h;
        longint fy = (longint'(yc) * settings.recip_h) >> 16;
        if (fy > 255) fy = 255;
        for (int x = 0; x < width; x++) begin
          int u = x - OVERLAP;
          int cx;
          int xc;
          longint fx;
          longint zf;
          int zi;
          longint fz;
          int vz;
          int column;
          longint g00;
          longint g10;
          longint g01;
          longint g11;
          longint local_gain;
          longint global_gain;
          longint gain;
          bit [35:0] pixel = images[lane][y * width + x];

          if (u < 0) u = 0;
          if (u > 4 * settings.cell_w - 1) u = 4 * settings.cell_w - 1;
          cx = u / settings.cell_w;
          xc = u % settings.cell_w;
          fx = (longint'(xc) * settings.recip_w) >> 16;
          if (fx > 255) fx = 255;
          zf = longint'(guide[y * width + x]) * (LUMA_BINS - 1);
          zi = int'(zf >> 12);
          fz = (zf >> 4) & 255;
          vz = int'((zf + 2048) >> 12);
          column = LANES * lane + cx;

          // Slice
          g00 = lerp8(gains[vertex(column, cy, zi)], gains[vertex(column, cy, zi + 1)], fz);
          g10 = lerp8(gains[vertex(column + 1, cy, zi)], gains[vertex(column + 1, cy, zi + 1)], fz);
          g01 = lerp8(gains[vertex(column, cy + 1, zi)], gains[vertex(column, cy + 1, zi + 1)], fz);
          g11 = lerp8(gains[vertex(column + 1, cy + 1, zi)], gains[vertex(column + 1, cy + 1, zi + 1)], fz);
          local_gain = lerp8(lerp8(g00, g10, fx), lerp8(g01, g11, fx), fy);

          // Global curve, blend and apply
          global_gain = curve(settings.gcurve, level[y * width + x]);
          gain = lerp8(global_gain, local_gain, settings.blend);
          outputs[lane][y * width + x] = {scale(pixel[35:24], gain), scale(pixel[23:12], gain), scale(pixel[11:0], gain)};

          // Splat of owned columns
          if (x >= OVERLAP && x < width - OVERLAP) begin
            int vx = LANES * lane + cx + ((2 * xc >= settings.cell_w) ? 1 : 0);
            int vy = cy + ((2 * yc >= settings.cell_h) ? 1 : 0);
            int word = vertex(vx, vy, vz);
            counts[word] += 1;
            sums[word] += guide[y * width + x];
          end
        end
      end
    endfunction

    // Index loops run over the whole grid so that the simulator does not unroll them.
    function void update(Config settings);
      longint count_grid[];
      longint sum_grid[];

      count_grid = blur(counts);
      sum_grid = blur(sums);
      for (int i = 0; i < GRID_SIZE; i++) begin
        int z = i % LUMA_BINS;
        longint mean;
        if (count_grid[i] == 0) begin
          mean = (longint'(z) * 4095 + (LUMA_BINS - 1) / 2) / (LUMA_BINS - 1);
        end else begin
          mean = sum_grid[i] / count_grid[i];
          if (mean > 4095) mean = 4095;
        end
        gains[i] = lerp8(gains[i], curve(settings.lcurve, mean), settings.filter_k);
        counts[i] = 0;
        sums[i] = 0;
      end
    endfunction

    // Unnormalised [1 2 1] along z, then y, then x, edges replicated
    function automatic longint_array_t blur(longint_array_t grid);
      longint_array_t source;
      int stride[3] = '{1, LUMA_BINS, GRID_ROWS * LUMA_BINS};
      int extent[3] = '{LUMA_BINS, GRID_ROWS, GRID_COLS};
      for (int pass = 0; pass < 3; pass++) begin
        source = grid;
        for (int i = 0; i < GRID_SIZE; i++) begin
          int position = (i / stride[pass]) % extent[pass];
          int low = (position == 0) ? i : i - stride[pass];
          int high = (position == extent[pass] - 1) ? i : i + stride[pass];
          grid[i] = source[low] + 2 * source[i] + source[high];
        end
      end
      return grid;
    endfunction

    function int unsigned output_checksum(int lane);
      int unsigned total = 0;
      for (int i = 0; i < outputs[lane].size(); i++) begin
        total = checksum_step(total, outputs[lane][i][31:0]);
        total = checksum_step(total, outputs[lane][i][35:32]);
      end
      return total;
    endfunction

    function int unsigned gain_checksum();
      int unsigned total = 0;
      for (int i = 0; i < GRID_SIZE; i++) begin
        total = checksum_step(total, gains[i][31:0]);
        total = checksum_step(total, 0);
      end
      return total;
    endfunction
  endclass

endpackage
