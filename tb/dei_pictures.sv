`timescale 1ns/1ps

package dei_pictures_pkg;
  import dei_model_pkg::*;

  localparam int KIND_VIDEO = 0;
  localparam int KIND_FILM32 = 1;
  localparam int KIND_FILM22 = 2;
  localparam int KIND_NOISE = 3;
  localparam int KIND_CONTRAST = 4;
  localparam int KIND_FLASH = 5;
  localparam int KIND_PROGRESSIVE = 6;  // one still frame with new detail in every line
  localparam int KIND_FLICKER = 7;      // still texture with cells that change every field

  typedef struct {
    int kind;
    int seed;
    int lines;                       // lines of each field
    int pairs;                       // nominal pairs of each line
    int phase;                       // 1 when field 0 is a bottom field
    int speed;                       // motion in luma samples per picture
    bit window;                      // video window inside film
    int window_x0;
    int window_x1;
    int window_y0;
    int window_y1;
  } scene_t;

  // Pictures are built from hashes of position and time, so nothing is stored.
  class dei_picture;

    static function scene_t make_scene(int kind, int seed, int lines, int pairs, int phase, int speed);
      scene_t s;
      s.kind = kind;
      s.seed = seed;
      s.lines = lines;
      s.pairs = pairs;
      s.phase = phase;
      s.speed = speed;
      s.window = 0;
      s.window_x0 = 0;
      s.window_x1 = 0;
      s.window_y0 = 0;
      s.window_y1 = 0;
      return s;
    endfunction

    // HASHES AND TEXTURES
    static function int unsigned mix(int unsigned a, int unsigned b, int unsigned c, int unsigned d);
      int unsigned h;
      h = a * 32'h9E37_79B1 ^ b * 32'h85EB_CA77 ^ c * 32'hC2B2_AE3D ^ d * 32'h27D4_EB2F;
      h = h ^ (h >> 15);
      h = h * 32'h2C1B_3C6D;
      h = h ^ (h >> 12);
      h = h * 32'h297A_2D39;
      h = h ^ (h >> 15);
      return h;
    endfunction

    static function int floor_div(int v, int m);
      return (v >= 0) ? v / m : -((-v + m - 1) / m);
    endfunction

    // Random texture along x, constant over a few samples, no vertical change.
    static function int texture_x(int seed, int x);
      int block;
      block = floor_div(x, 3);
      return int'(mix(seed, block, 17, 3) % 1024);
    endfunction

    static function int texture_xy(int seed, int x, int y, int t);
      return int'(mix(seed, x, y, t) % 1024);
    endfunction

    static function int clip10(int v);
      return (v < 0) ? 0 : (v > 1023) ? 1023 : v;
    endfunction

    static function bit field_bottom(scene_t s, int n);
      return ((n + s.phase) % 2 + 2) % 2 == 1;
    endfunction

    // Picture index of field n: fields for video, frames for film.
    static function int picture_of(scene_t s, int n);
      case (s.kind)
        KIND_FILM32: return (n / 5) * 2 + (((n % 5) < 3) ? 0 : 1);
        KIND_FILM22: return n / 2;
        default: return n;
      endcase
    endfunction

    // VIDEO CONTENT
    // Static texture, a static flat area, a textured object moving with the field
    // and a black to white edge moving the other way.
    static function int video_luma(scene_t s, int t, int y, int x);
      int width;
      int object_x;
      int edge_x;
      width = 2 * s.pairs;
      object_x = (width / 3 + s.speed * t) % (width + 16) - 8;
      edge_x = width - 6 - (3 * t) % width;
      if (x >= object_x && x < object_x + 14 && y >= 2 && y < 2 * s.lines - 1)
        return 200 + texture_xy(s.seed + 1, x - object_x, y, 0) / 2;
      if (y >= s.lines && y < s.lines + 4 && x >= edge_x && x < edge_x + 10)
        return (x < edge_x + 5) ? 0 : 1023;
      if (x < width / 4)
        return texture_xy(s.seed, x, y, 0);
      if (x < width / 2)
        return 300 + (y % 3);
      return clip10(texture_x(s.seed + 2, x) / 2 + 8 * y + 100);
    endfunction

    // FILM CONTENT
    // A texture panning to the right over a static strip, with a moving edge. All of it is
    // smooth in the vertical, so that only a wrong weave partner combs.
    static function int film_luma(scene_t s, int k, int y, int x);
      int width;
      int edge_x;
      width = 2 * s.pairs;
      edge_x = (width / 2 + 5 * k) % width;
      if (x < width / 5)
        return clip10(texture_x(s.seed + 5, x) / 2 + 4 * y + 50);
      if (x >= edge_x && x < edge_x + 12)
        return clip10(900 + y);
      return clip10(texture_x(s.seed + 6, x - s.speed * k) * 3 / 4 + 3 * y + 60);
    endfunction

    // Video inside film: new noise in every field, so it combs against either partner.
    static function int window_luma(scene_t s, int t, int y, int x);
      return texture_xy(s.seed + 11, x, y, t);
    endfunction

    static function bit in_window(scene_t s, int y, int x);
      return s.window && x >= s.window_x0 && x < s.window_x1 && y >= s.window_y0 && y < s.window_y1;
    endfunction

    static function int luma(scene_t s, int n, int y, int x);
      int k;
      k = picture_of(s, n);
      case (s.kind)
        KIND_FILM32, KIND_FILM22: begin
          if (in_window(s, y, x)) return window_luma(s, n, y, x);
          return film_luma(s, k, y, x);
        end
        KIND_NOISE: return texture_xy(s.seed, x, y, n);
        KIND_PROGRESSIVE: return texture_xy(s.seed, x, y, 0);
        KIND_FLICKER: begin
          if (mix(s.seed + 4, x / 4, y, 0) % 4 == 0) return texture_xy(s.seed, x, y, n + 1);
          return texture_xy(s.seed, x, y, 0);
        end
        KIND_FLASH: return ((n / 2) % 2 == 1) ? 1023 : 0;
        KIND_CONTRAST: begin
          if (x < 6) return ((y + n) % 2 == 1) ? 1023 : 0;
          if (x >= 2 * s.pairs - 6) return ((y + n) % 2 == 1) ? 0 : 1023;
          return texture_xy(s.seed, x, y, n % 3);
        end
        default: return video_luma(s, n, y, x);
      endcase
    endfunction

    // Chroma of pair p: Cb follows the luma of the pair, Cr has its own texture.
    static function int chroma(scene_t s, int n, int y, int p, int which);
      int k;
      int v;
      k = picture_of(s, n);
      if (which == 0) begin
        v = luma(s, n, y, 2 * p);
        return clip10(1023 - v / 2 - 100);
      end
      case (s.kind)
        KIND_FILM32, KIND_FILM22: begin
          if (in_window(s, y, 2 * p)) return clip10(200 + 5 * ((n + y) % 7) * 20);
          return clip10(texture_x(s.seed + 9, 2 * p - s.speed * k) / 2 + 2 * y + 200);
        end
        KIND_NOISE, KIND_CONTRAST, KIND_FLASH: return texture_xy(s.seed + 9, p, y, n);
        KIND_PROGRESSIVE: return texture_xy(s.seed + 9, p, y, 0);
        default: return clip10(512 + (luma(s, n, y, 2 * p + 1) - 512) / 3);
      endcase
    endfunction

    static function bit [39:0] pair(scene_t s, int n, int y, int p);
      return {10'(chroma(s, n, y, p, 1)), 10'(luma(s, n, y, 2*p + 1)), 10'(chroma(s, n, y, p, 0)), 10'(luma(s, n, y, 2*p))};
    endfunction

    // Input histories: mostly low, with a band of settled motion and some noise.
    static function bit [5:0] history(scene_t s, int n, int y, int x);
      int unsigned h;
      if (s.kind == KIND_PROGRESSIVE) return 6'd0;
      h = mix(s.seed + 3, x, y, n);
      if ((x / 16) % 5 == 4) return 6'd63;
      if (h % 7 == 0) return 6'(h % 64);
      return 6'(h % 24);
    endfunction

    // FIELD STORE
    // Field line i of a top field is frame line 2i, of a bottom field frame line 2i + 1.
    static function int frame_line(scene_t s, int n, int i);
      return field_bottom(s, n) ? 2 * i + 1 : 2 * i;
    endfunction

    static function bit [39:0] field_pair(scene_t s, int n, int i, int p);
      return pair(s, n, frame_line(s, n, i), p);
    endfunction

    // DMA ADDRESSING
    // With same_index set, top fields are fetched like bottom ones, every field at line j
    // and H lines in all, as a DMA that ignores the parity of F(n) would.
    static bit same_index = 0;

    // Field line of F(n + offset) in DMA line j, offset +1, 0, -1 or -2.
    static function int dma_field_line(bit bottom, int lines, int j, int offset);
      if (bottom || same_index) return j;
      if (offset % 2 != 0) return (j > 0) ? j - 1 : 0;
      return (j < lines) ? j : lines - 1;
    endfunction

    // One DMA transfer: pair p of DMA line j of field n. The input history is that of the
    // missing frame line, which F(n+1) carries.
    static function beat_t transfer(scene_t s, int n, int j, int p);
      bit bottom;
      int missing_y;
      bottom = field_bottom(s, n);
      missing_y = frame_line(s, n + 1, dma_field_line(bottom, s.lines, j, 1));
      return {history(s, n, missing_y, 2*p + 1), history(s, n, missing_y, 2*p),
              field_pair(s, n - 2, dma_field_line(bottom, s.lines, j, -2), p),
              field_pair(s, n - 1, dma_field_line(bottom, s.lines, j, -1), p),
              field_pair(s, n, dma_field_line(bottom, s.lines, j, 0), p),
              field_pair(s, n + 1, dma_field_line(bottom, s.lines, j, 1), p)};
    endfunction

    static function int dma_lines(scene_t s, int n);
      return (field_bottom(s, n) || same_index) ? s.lines : s.lines + 1;
    endfunction

    // The whole frame of field n, 2H lines, for pictures that a correct output repeats.
    static function void add_frame(scene_t s, int n, dei_field f);
      for (int y = 0; y < 2 * s.lines; y++)
        for (int p = 0; p < s.pairs; p++) f.frame.push_back(pair(s, n, y, p));
    endfunction

    // A field with every line at the scene's length.
    static function dei_field make_field(scene_t s, int n, bit [1:0] src, int id);
      dei_field f;
      f = new(id, field_bottom(s, n), src);
      for (int j = 0; j < dma_lines(s, n); j++) begin
        beat_t line [$];
        for (int p = 0; p < s.pairs; p++) line.push_back(transfer(s, n, j, p));
        f.add_line(line);
      end
      f.label = $sformatf("src%0d field %0d", src, n);
      return f;
    endfunction

    // A field whose DMA lines have the given lengths.
    static function dei_field make_field_lengths(scene_t s, int n, bit [1:0] src, int id, int length [$]);
      dei_field f;
      f = new(id, field_bottom(s, n), src);
      foreach (length[j]) begin
        beat_t line [$];
        for (int p = 0; p < length[j]; p++) line.push_back(transfer(s, n, j, p));
        f.add_line(line);
      end
      f.label = $sformatf("src%0d field %0d", src, n);
      return f;
    endfunction
  endclass

endpackage
