`timescale 1ns/1ps

// Gate simulation replaces the RTL, and its packages, by a netlist, so the size comes
// from a bench define and not from the design's package.
`ifndef DEI_DIRECTIONS
`define DEI_DIRECTIONS 7
`endif

package dei_model_pkg;

  // SIZES
  localparam int DIRECTIONS = `DEI_DIRECTIONS;
  localparam int D = (DIRECTIONS - 1) / 2;
  localparam int W = (D + 5) / 2;
  localparam int MIN_PAIRS = 32;
  localparam int MAX_PAIRS = 1024;
  localparam int REGIONS = 32;
  localparam int LATENCY = 18;

  typedef bit [171:0] beat_t;
  typedef bit [91:0] out_t;
  typedef bit [1023:0] set_t;        // register words 0x000 to 0x01F
  typedef bit [383:0] status_t;      // register words 0x020 to 0x02B

  // REGISTER MAP
  localparam int REG_ID = 'h000;
  localparam int REG_CTRL = 'h001;
  localparam int REG_COMMIT = 'h002;
  localparam int REG_STATUS = 'h003;
  localparam int REG_MOTION = 'h004;
  localparam int REG_LUMA_THR0 = 'h008;
  localparam int REG_MA_COEF0 = 'h00C;
  localparam int REG_FILM_BLEND0 = 'h010;
  localparam int REG_COL_BOUND0 = 'h014;
  localparam int REG_ROW_BOUND0 = 'h018;
  localparam int REG_CAD_FD = 'h01A;
  localparam int REG_CAD_CTRL = 'h01B;
  localparam int REG_CAD_MARGIN = 'h01C;
  localparam int REG_CAD_REGION = 'h01D;
  localparam int REG_FIELD = 'h020;
  localparam int REG_FIELD_FD = 'h021;
  localparam int REG_FIELD_CP = 'h022;
  localparam int REG_FIELD_CN = 'h023;
  localparam int REG_SOURCE0 = 'h024;
  localparam int REG_FLAGS0 = 'h028;
  localparam int STATUS_WORDS = 12;

  localparam bit [31:0] ID_VALUE = {16'hDE10, 8'd1, 8'(DIRECTIONS)};

  localparam int MODE_VIDEO = 0;
  localparam int MODE_FILM32 = 1;
  localparam int MODE_FILM22 = 2;

  typedef struct {
    bit film_enable;
    int texture_threshold;
    int history_threshold;
    int history_decay;
    int history_spread;
    int luma_threshold [16];
    int motion_coefficient [16];
    int film_blend [16];
    int column_bound [7];
    int row_bound [3];
    longint cadence_fd_threshold;
    int comb_threshold;
    int lock_threshold;
    longint comb_margin;
    longint region_comb_threshold;
  } config_t;

  typedef struct {
    int since;
    int lock32;
    int lock22;
    bit pb_last;
    int mode;
    bit partner;                     // 1 when the weave partner is the next field
    bit [31:0] flags;
  } source_t;

  typedef struct {
    out_t data;
    bit sof;
    bit eol;
    bit eof;
    bit [1:0] src;
    int beat;                        // index of the carrying transfer, -1 when padded
  } pair_t;

  // SMALL HELPERS
  function automatic int magnitude(int v);
    return (v < 0) ? -v : v;
  endfunction

  function automatic int larger(int x, int y);
    return (x > y) ? x : y;
  endfunction

  function automatic int smaller(int x, int y);
    return (x < y) ? x : y;
  endfunction

  function automatic int sat(int v);
    return (v < 0) ? 0 : v;
  endfunction

  function automatic longint saturate(longint v, int bits);
    longint top;
    top = (longint'(1) << bits) - 1;
    return (v > top) ? top : v;
  endfunction

  // REGISTER FILE FACTS
  class dei_registers;

    static function bit [31:0] mask(int addr);
      case (addr)
        REG_CTRL: return 32'h0000_0001;
        REG_MOTION: return 32'h3F3F_3FFF;
        'h008, 'h009, 'h00A, 'h00B: return 32'hFFFF_FFFF;
        'h00C, 'h00D, 'h00E, 'h00F: return 32'h1F1F_1F1F;
        'h010, 'h011, 'h012, 'h013: return 32'h1F1F_1F1F;
        'h014, 'h015, 'h016: return 32'h03FF_03FF;
        'h017: return 32'h0000_03FF;
        'h018: return 32'h07FF_07FF;
        'h019: return 32'h0000_07FF;
        REG_CAD_FD: return 32'hFFFF_FFFF;
        REG_CAD_CTRL: return 32'h0000_0FFF;
        REG_CAD_MARGIN: return 32'h000F_FFFF;
        REG_CAD_REGION: return 32'h000F_FFFF;
        default: return 32'h0;
      endcase
    endfunction

    static function bit is_set(int addr);
      return mask(addr) != 0;
    endfunction

    static function bit [31:0] reset_value(int addr);
      case (addr)
        REG_CTRL: return 32'h0000_0001;
        REG_MOTION: return 32'h1008_2010;
        'h008: return 32'h4045_4B50;
        'h009: return 32'h2B30_353B;
        'h00A: return 32'h3B35_302B;
        'h00B: return 32'h504B_4540;
        'h00C: return 32'h0604_0200;
        'h00D: return 32'h0E0C_0A08;
        'h00E: return 32'h1010_1010;
        'h00F: return 32'h1010_1010;
        'h010: return 32'h0C0E_1010;
        'h011: return 32'h0406_080A;
        'h012: return 32'h0000_0002;
        'h013: return 32'h0000_0000;
        'h014: return 32'h00F0_0078;
        'h015: return 32'h01E0_0168;
        'h016: return 32'h02D0_0258;
        'h017: return 32'h0000_0348;
        'h018: return 32'h010E_0087;
        'h019: return 32'h0000_0195;
        REG_CAD_FD: return 32'h0000_0400;
        REG_CAD_CTRL: return 32'h0000_0318;
        REG_CAD_MARGIN: return 32'h0000_0040;
        REG_CAD_REGION: return 32'h0000_0010;
        default: return 32'h0;
      endcase
    endfunction

    static function set_t reset_set();
      set_t s;
      s = '0;
      for (int addr = 0; addr < 32; addr++) s[addr*32 +: 32] = reset_value(addr);
      return s;
    endfunction

    static function bit [31:0] word(set_t s, int addr);
      return s[addr*32 +: 32] & mask(addr);
    endfunction

    static function config_t decode(set_t s);
      config_t c;
      bit [31:0] w;
      c.film_enable = word(s, REG_CTRL)[0];
      w = word(s, REG_MOTION);
      c.texture_threshold = int'(w[7:0]);
      c.history_threshold = int'(w[13:8]);
      c.history_decay = int'(w[21:16]);
      c.history_spread = int'(w[29:24]);
      for (int e = 0; e < 16; e++) begin
        c.luma_threshold[e] = int'(word(s, REG_LUMA_THR0 + e / 4)[8*(e%4) +: 8]);
        c.motion_coefficient[e] = int'(word(s, REG_MA_COEF0 + e / 4)[8*(e%4) +: 5]);
        c.film_blend[e] = int'(word(s, REG_FILM_BLEND0 + e / 4)[8*(e%4) +: 5]);
      end
      for (int e = 0; e < 7; e++) c.column_bound[e] = int'(word(s, REG_COL_BOUND0 + e / 2)[16*(e%2) +: 10]);
      for (int e = 0; e < 3; e++) c.row_bound[e] = int'(word(s, REG_ROW_BOUND0 + e / 2)[16*(e%2) +: 11]);
      c.cadence_fd_threshold = longint'(word(s, REG_CAD_FD));
      w = word(s, REG_CAD_CTRL);
      c.comb_threshold = int'(w[7:0]);
      c.lock_threshold = int'(w[11:8]);
      c.comb_margin = longint'(word(s, REG_CAD_MARGIN));
      c.region_comb_threshold = longint'(word(s, REG_CAD_REGION));
      return c;
    endfunction


    static function bit [31:0] source_word(source_t s);
      bit [31:0] w;
      bit mixed;
      mixed = (s.mode != MODE_VIDEO) && (s.flags != 32'hFFFF_FFFF);
      w = '0;
      w[1:0] = 2'(s.mode);
      w[2] = s.partner;
      w[3] = mixed;
      w[6:4] = 3'(s.since);
      w[11:8] = 4'(s.lock32);
      w[15:12] = 4'(s.lock22);
      w[16] = s.pb_last;
      return w;
    endfunction

    static function string mode_name(int mode);
      case (mode)
        MODE_FILM32: return "film32";
        MODE_FILM22: return "film22";
        default: return "video";
      endcase
    endfunction

    static function set_t change(set_t s, int addr, bit [31:0] value);
      s[addr*32 +: 32] = value & mask(addr);
      return s;
    endfunction
  endclass

  function automatic source_t reset_source();
    source_t s;
    s.since = 0;
    s.lock32 = 0;
    s.lock22 = 0;
    s.pb_last = 0;
    s.mode = MODE_VIDEO;
    s.partner = 0;
    s.flags = '0;
    return s;
  endfunction

  // FIELD AS OFFERED ON THE DMA PORT
  class dei_field;
    int id;
    bit bottom;
    bit [1:0] src;
    beat_t beat [$];
    bit beat_eol [$];
    bit beat_line_start [$];
    int beat_position [$];           // pair index within its DMA line
    int beat_line [$];
    int line_first [$];
    int line_length [$];
    string label;
    bit junk;                        // offered without dma_sof, to be dropped
    int gap [$];                     // idle cycles after each beat, for planned gaps
    bit [39:0] frame [$];            // frame that the output must equal, where known

    // filled by the testbench
    longint capture [$];             // vclk edge that took each beat
    realtime offer_time;
    realtime last_capture_time;

    // filled by the regularization
    int pairs;
    int lines;
    bit cut;
    bit padded;
    int grid [];                     // beat index per line and pair
    bit grid_padded [];

    function new(int id, bit bottom, bit [1:0] src);
      this.id = id;
      this.bottom = bottom;
      this.src = src;
      this.junk = 0;
      this.offer_time = 0;
      this.last_capture_time = 0;
    endfunction

    function void add_line(beat_t line [$]);
      line_first.push_back(beat.size());
      line_length.push_back(line.size());
      foreach (line[i]) begin
        beat.push_back(line[i]);
        beat_eol.push_back(i == line.size() - 1);
        beat_line_start.push_back(i == 0);
        beat_position.push_back(i);
        beat_line.push_back(line_first.size() - 1);
      end
    endfunction

    function int outputs();
      return bottom ? line_length.size() : line_length.size() - 1;
    endfunction

    // Lines are made as long as the first one, raised to 32 or cut to 1,024 pairs.
    function void regularize();
      lines = line_length.size();
      pairs = line_length[0];
      cut = 0;
      padded = 0;
      if (pairs < MIN_PAIRS) pairs = MIN_PAIRS;
      if (pairs > MAX_PAIRS) pairs = MAX_PAIRS;
      grid = new[lines * pairs];
      grid_padded = new[lines * pairs];
      for (int j = 0; j < lines; j++) begin
        if (line_length[j] < pairs) padded = 1;
        if (line_length[j] > pairs) cut = 1;
        for (int p = 0; p < pairs; p++) begin
          grid_padded[j*pairs + p] = (p >= line_length[j]);
          grid[j*pairs + p] = line_first[j] + ((p < line_length[j]) ? p : line_length[j] - 1);
        end
      end
    endfunction
  endclass

  // RESULT OF ONE FIELD
  class dei_result;
    pair_t pair [$];
    longint fd [REGIONS];
    longint cp [REGIONS];
    longint cn [REGIONS];
    longint fd_sum;
    longint cp_sum;
    longint cn_sum;
    source_t state_in;
    source_t state_out;
    bit cut;
    bit padded;
    bit [1:0] src;
    int film_pairs;                  // pairs blended with film_on
    int history_fed;                 // still samples whose prior history came from hv
  endclass

  // REFERENCE MODEL
  class dei_model;
    source_t state [4];
    int walks;

    // luma per sample and chroma per pair of the six lines
    int ya [];
    int yb [];
    int yc [];
    int yd [];
    int ybw [];
    int yfw [];
    int cb_a [];
    int cb_b [];
    int cb_bw [];
    int cb_fw [];
    int cr_a [];
    int cr_b [];
    int cr_bw [];
    int cr_fw [];
    int hin [];
    int hv [];
    int hnew [];
    int hupd [];
    int kb [];
    int ke [];
    int km [];
    int alpha [];
    bit stat [];
    int yout [];
    int samples;
    int history_fed;

    function new();
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < 4; s++) state[s] = reset_source();
      walks = 0;
    endfunction

    function int clamp_x(int x);
      return (x < 0) ? 0 : (x >= samples) ? samples - 1 : x;
    endfunction

    function int clamp_p(int p);
      return (p < 0) ? 0 : (p >= samples / 2) ? samples / 2 - 1 : p;
    endfunction

    function void unpack_pair(bit [39:0] v, int p, ref int y [], ref int cb [], ref int cr []);
      y[2*p] = int'(v[9:0]);
      cb[p] = int'(v[19:10]);
      y[2*p + 1] = int'(v[29:20]);
      cr[p] = int'(v[39:30]);
    endfunction

    function int region_of(config_t c, int p, int out_line);
      int column;
      int row;
      column = 0;
      row = 0;
      for (int e = 0; e < 7; e++) if (c.column_bound[e] <= p) column++;
      for (int e = 0; e < 3; e++) if (c.row_bound[e] <= out_line) row++;
      return 8 * row + column;
    endfunction

    function int tie_order(int i);
      // 0, -1, +1, -2, +2, ...
      return (i == 0) ? 0 : ((i % 2) == 1) ? -((i + 1) / 2) : i / 2;
    endfunction

    // Pixel processing of one sample, steps 1 to 8 and 10 to 14.
    function void luma_sample(config_t c, source_t st, int x, bit first_out, bit region_flag);
      int lc;
      int t;
      int dt;
      int sad [-D:D];
      bit tex [-D:D];
      int best;
      int k;
      bit still;
      int hvx;
      int hprior;
      int vs;
      int e;
      int ebest;
      int vela;
      int dm;
      int vmov;
      int vma;
      int wv;
      int dc;
      bit film_on;

      lc = (ya[x] + yb[x] + 1) >> 1;
      t = c.luma_threshold[lc >> 6];
      dt = larger(magnitude(ya[x] - yc[x]), magnitude(yb[x] - yd[x]));

      for (int kk = -D; kk <= D; kk++) begin
        sad[kk] = 0;
        for (int j = -1; j <= 1; j++) sad[kk] += magnitude(ybw[clamp_x(x + kk + j)] - yfw[clamp_x(x - kk + j)]);
        tex[kk] = 1;
        for (int m = -1; m <= 2; m++) begin
          int gb;
          int gf;
          bit consistent;
          gb = ybw[clamp_x(x + kk + 2*m)] - ybw[clamp_x(x + kk + 2*m - 2)];
          gf = yfw[clamp_x(x - kk + 2*m)] - yfw[clamp_x(x - kk + 2*m - 2)];
          consistent = (magnitude(gb) < c.texture_threshold && magnitude(gf) < c.texture_threshold) || ((gb < 0) == (gf < 0));
          if (!consistent) tex[kk] = 0;
        end
      end

      best = 0;
      for (int i = 1; i < DIRECTIONS; i++) begin
        k = tie_order(i);
        if (sad[k] < sad[best]) best = k;
      end
      kb[x] = best;

      still = (sad[best] < 3 * t) && (dt < t) && tex[best];
      hvx = first_out ? 0 : hv[x];
      hprior = larger(hin[x], sat(hvx - c.history_spread));
      if (still && sat(hvx - c.history_spread) > hin[x]) history_fed++;
      stat[x] = still && (hprior < c.history_threshold);
      hnew[x] = still ? sat(hprior - c.history_decay) : 63;

      vs = (yfw[clamp_x(x - best)] + ybw[clamp_x(x + best)] + 1) >> 1;

      ebest = 0;
      e = magnitude(ya[x] - yb[x]);
      for (int i = 1; i < DIRECTIONS; i++) begin
        int ek;
        k = tie_order(i);
        ek = magnitude(ya[clamp_x(x + k)] - yb[clamp_x(x - k)]);
        if (ek < e) begin
          e = ek;
          ebest = k;
        end
      end
      ke[x] = ebest;
      vela = (ya[clamp_x(x + ebest)] + yb[clamp_x(x - ebest)] + 1) >> 1;

      dm = magnitude(lc - ybw[x]);
      km[x] = smaller(c.motion_coefficient[smaller(dm >> 3, 15)], 16);
      vmov = ((16 - km[x]) * vela + km[x] * ybw[x] + 8) >> 4;

      vma = stat[x] ? vs : vmov;

      wv = st.partner ? ybw[x] : yfw[x];
      film_on = c.film_enable && (st.mode != MODE_VIDEO) && region_flag;
      dc = magnitude(wv - lc);
      alpha[x] = film_on ? smaller(c.film_blend[smaller(dc >> 3, 15)], 16) : 0;
      yout[x] = ((16 - alpha[x]) * vma + alpha[x] * wv + 8) >> 4;
    endfunction

    function int chroma(source_t st, int p, ref int line_a [], ref int line_b [], ref int line_bw [], ref int line_fw []);
      int x;
      int kbc;
      int kec;
      int cs;
      int cela;
      int cmov;
      int cma;
      int wvc;
      x = 2 * p;
      kbc = (kb[x] + 1) >>> 1;
      kec = (ke[x] + 1) >>> 1;
      cs = (line_fw[clamp_p(p - kbc)] + line_bw[clamp_p(p + kbc)] + 1) >> 1;
      cela = (line_a[clamp_p(p + kec)] + line_b[clamp_p(p - kec)] + 1) >> 1;
      cmov = ((16 - km[x]) * cela + km[x] * line_bw[p] + 8) >> 4;
      cma = stat[x] ? cs : cmov;
      wvc = st.partner ? line_bw[p] : line_fw[p];
      return ((16 - alpha[x]) * cma + alpha[x] * wvc + 8) >> 4;
    endfunction

    // One field, from the configuration in force and the source's state at its start.
    function dei_result process(config_t c, dei_field f);
      dei_result r;
      source_t st;
      int n;
      int out_line;
      int j_first;
      r = new;
      st = state[f.src];
      r.state_in = st;
      r.src = f.src;
      r.cut = f.cut;
      r.padded = f.padded;
      r.film_pairs = 0;
      history_fed = 0;
      for (int g = 0; g < REGIONS; g++) begin
        r.fd[g] = 0;
        r.cp[g] = 0;
        r.cn[g] = 0;
      end

      n = f.pairs;
      samples = 2 * n;
      ya = new[samples]; yb = new[samples]; yc = new[samples]; yd = new[samples]; ybw = new[samples]; yfw = new[samples];
      cb_a = new[n]; cb_b = new[n]; cb_bw = new[n]; cb_fw = new[n];
      cr_a = new[n]; cr_b = new[n]; cr_bw = new[n]; cr_fw = new[n];
      hin = new[samples]; hv = new[samples]; hnew = new[samples]; hupd = new[samples];
      kb = new[samples]; ke = new[samples]; km = new[samples]; alpha = new[samples]; stat = new[samples]; yout = new[samples];
      foreach (hv[x]) hv[x] = 0;

      out_line = 0;
      j_first = f.bottom ? 0 : 1;
      for (int j = j_first; j < f.lines; j++) begin
        bit first_out;
        first_out = (out_line == 0);

        // line setup
        for (int p = 0; p < n; p++) begin
          beat_t bt;
          bt = f.beat[f.grid[j * n + p]];
          unpack_pair(bt[39:0], p, ybw, cb_bw, cr_bw);
          unpack_pair(bt[79:40], p, yb, cb_b, cr_b);
          unpack_pair(bt[119:80], p, yfw, cb_fw, cr_fw);
          yd[2*p] = int'(bt[129:120]);
          yd[2*p + 1] = int'(bt[149:140]);
          hin[2*p] = int'(bt[165:160]);
          hin[2*p + 1] = int'(bt[171:166]);
        end
        if (j == 0) begin
          // bottom field, first line: a reads as b and c as d
          for (int x = 0; x < samples; x++) begin
            ya[x] = yb[x];
            yc[x] = yd[x];
          end
          for (int p = 0; p < n; p++) begin
            cb_a[p] = cb_b[p];
            cr_a[p] = cr_b[p];
          end
        end else begin
          for (int p = 0; p < n; p++) begin
            beat_t bt;
            bt = f.beat[f.grid[(j - 1) * n + p]];
            ya[2*p] = int'(bt[49:40]);
            ya[2*p + 1] = int'(bt[69:60]);
            cb_a[p] = int'(bt[59:50]);
            cr_a[p] = int'(bt[79:70]);
            yc[2*p] = int'(bt[129:120]);
            yc[2*p + 1] = int'(bt[149:140]);
          end
        end

        // luma and history
        for (int x = 0; x < samples; x++) begin
          int g;
          g = region_of(c, x / 2, out_line);
          luma_sample(c, st, x, first_out, st.flags[g]);
        end
        for (int x = 0; x < samples; x++) begin
          int left;
          int right;
          left = (x == 0) ? x : x - 1;
          right = (x == samples - 1) ? x : x + 1;
          hupd[x] = larger(hnew[x], larger(sat(hnew[left] - c.history_spread), sat(hnew[right] - c.history_spread)));
        end

        // output pairs
        for (int p = 0; p < n; p++) begin
          pair_t o;
          bit [39:0] interp;
          bit [39:0] given;
          int cb_value;
          int cr_value;
          int g;
          cb_value = chroma(st, p, cb_a, cb_b, cb_bw, cb_fw);
          cr_value = chroma(st, p, cr_a, cr_b, cr_bw, cr_fw);
          interp = {10'(cr_value), 10'(yout[2*p + 1]), 10'(cb_value), 10'(yout[2*p])};
          if (f.bottom) begin
            given = f.beat[f.grid[j * n + p]][79:40];
            o.data = {6'(hupd[2*p + 1]), 6'(hupd[2*p]), given, interp};
          end else begin
            given = f.beat[f.grid[(j - 1) * n + p]][79:40];
            o.data = {6'(hupd[2*p + 1]), 6'(hupd[2*p]), interp, given};
          end
          o.sof = (out_line == 0) && (p == 0);
          o.eol = (p == n - 1);
          o.eof = (p == n - 1) && (j == f.lines - 1);
          o.src = f.src;
          o.beat = f.grid_padded[j * n + p] ? -1 : f.grid[j * n + p];
          r.pair.push_back(o);
          if (alpha[2*p] != 0 || alpha[2*p + 1] != 0) r.film_pairs++;

          // cadence statistics
          g = region_of(c, p, out_line);
          for (int x = 2 * p; x <= 2 * p + 1; x++) begin
            int ct;
            ct = c.comb_threshold;
            r.fd[g] = saturate(r.fd[g] + longint'(magnitude(ybw[x] - yfw[x])), 24);
            if ((yfw[x] - ya[x] > ct && yfw[x] - yb[x] > ct) || (ya[x] - yfw[x] > ct && yb[x] - yfw[x] > ct))
              r.cp[g] = saturate(r.cp[g] + 1, 20);
            if ((ybw[x] - ya[x] > ct && ybw[x] - yb[x] > ct) || (ya[x] - ybw[x] > ct && yb[x] - ybw[x] > ct))
              r.cn[g] = saturate(r.cn[g] + 1, 20);
          end
        end

        for (int x = 0; x < samples; x++) hv[x] = hupd[x];
        out_line++;
      end

      r.history_fed = history_fed;
      r.state_out = walk(c, st, r);
      return r;
    endfunction

    // Cadence walk, in the order of the specification.
    function source_t walk(config_t c, source_t st, dei_result r);
      source_t s;
      bit rep;
      bit pb;
      bit distinct;
      longint diff;
      bit [31:0] flags;
      s = st;
      r.fd_sum = 0;
      r.cp_sum = 0;
      r.cn_sum = 0;
      for (int g = 0; g < REGIONS; g++) begin
        r.fd_sum += r.fd[g];
        r.cp_sum += r.cp[g];
        r.cn_sum += r.cn[g];
        flags[g] = ((st.partner ? r.cn[g] : r.cp[g]) <= c.region_comb_threshold);
      end
      rep = r.fd_sum < c.cadence_fd_threshold;
      pb = r.cp_sum < r.cn_sum;
      diff = r.cp_sum - r.cn_sum;
      if (diff < 0) diff = -diff;
      distinct = diff > c.comb_margin;

      if (rep) begin
        s.lock32 = (s.since == 4) ? smaller(s.lock32 + 1, 15) : 0;
        s.since = 0;
      end else begin
        s.since = smaller(s.since + 1, 7);
        if (s.since >= 5) s.lock32 = 0;
      end

      s.lock22 = (distinct && pb != s.pb_last) ? smaller(s.lock22 + 1, 15) : 0;
      s.pb_last = pb;

      if (s.lock32 >= c.lock_threshold) s.mode = MODE_FILM32;
      else if (s.lock22 >= c.lock_threshold) s.mode = MODE_FILM22;
      else s.mode = MODE_VIDEO;

      case (s.mode)
        MODE_FILM32: s.partner = ((s.since + 1) == 2) || ((s.since + 1) == 4);
        MODE_FILM22: s.partner = pb;
        default: s.partner = 0;
      endcase

      s.flags = flags;
      return s;
    endfunction

    // Accepts a result as the field's own: the source moves on and the status is built.
    function status_t commit_result(dei_result r);
      status_t w;
      state[r.src] = r.state_out;
      walks = (walks + 1) % 256;
      w = '0;
      w[0 +: 32] = {16'h0, 8'(walks), 4'h0, r.padded, r.cut, r.src};
      w[32 +: 32] = 32'(r.fd_sum) & 32'h1FFF_FFFF;
      w[64 +: 32] = 32'(r.cp_sum) & 32'h01FF_FFFF;
      w[96 +: 32] = 32'(r.cn_sum) & 32'h01FF_FFFF;
      for (int s = 0; s < 4; s++) begin
        w[(4 + s)*32 +: 32] = dei_registers::source_word(state[s]);
        w[(8 + s)*32 +: 32] = state[s].flags;
      end
      return w;
    endfunction
  endclass

endpackage
