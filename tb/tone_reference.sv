// Tone engine reference model

package tone_reference;

  localparam int TONES = 256;
  localparam int LANES = 4;
  localparam int ALL_TONES = TONES * LANES;
  localparam int CANDIDATES = 8;
  localparam int MAX_ROTATIONS = 18;
  localparam logic [31:0] ABSENT_MARKER = 32'h8000_8000;
  localparam logic [31:0] ID_BASE = 32'h4F54_0100;
  localparam int HOST_TIMEOUT = 512;
  localparam int REPEAT_WINDOW = 31;
  localparam int FRAME_CLOSE = 320;

  // Guard bits of the CORDIC data paths
  localparam int GUARD_BITS = 4;
  localparam int DEMOD_BITS = 18 + GUARD_BITS;
  localparam int VECTOR_BITS = 19 + GUARD_BITS;
  localparam int DISS_SHIFT_BASE = 10 + GUARD_BITS;

  // Partition register indices (region 15)
  localparam int REG_CTRL = 0;
  localparam int REG_KP = 1;
  localparam int REG_KI = 2;
  localparam int REG_DISS_SHIFT = 3;
  localparam int REG_REPEAT_DROPS = 4;
  localparam int REG_TIMEOUTS = 5;
  localparam int REG_FIT_LOW = 6;
  localparam int REG_INFO = 7;

  // Per-tone regions
  localparam int REGION_PHASE = 0;
  localparam int REGION_WORD = 1;
  localparam int REGION_LOOP = 2;
  localparam int REGION_FIT_LOW = 3;
  localparam int REGION_FIT_HIGH = 4;
  localparam int REGION_TOP = 14;
  localparam int REGION_REGS = 15;

  // Top register addresses
  localparam logic [15:0] TOP_ID = 16'h3800;
  localparam logic [15:0] TOP_CTRL = 16'h3804;
  localparam logic [15:0] TOP_FRAME_LENGTH = 16'h3808;
  localparam logic [15:0] TOP_FRAMES_DROPPED = 16'h380C;
  localparam logic [15:0] TOP_FRAMES_SENT = 16'h3810;
  localparam logic [15:0] TOP_SLOT_ERRORS = 16'h3814;
  localparam logic [15:0] TOP_MBIST_STATUS = 16'h3818;

  typedef struct packed {
    logic [31:0] phase;
    logic [31:0] word;
    logic [31:0] loop_state;
    logic [63:0] fit;
  } tone_state_t;

  typedef struct packed {
    logic        loop_enable;
    logic [15:0] kp;
    logic [15:0] ki;
    logic [3:0]  diss_shift;
  } engine_regs_t;

  typedef struct packed {
    logic        active;
    logic        write;
    logic [3:0]  region;
    logic [31:0] wdata;
    logic [31:0] fit_low;
  } host_op_t;

  typedef struct packed {
    tone_state_t next;
    logic        upd_valid;
    logic [31:0] upd_word;
    logic [31:0] report;
    logic [31:0] rdata;
    logic [15:0] phase;
  } visit_t;

  // Return the register reset values
  function automatic engine_regs_t regs_reset();
    engine_regs_t r;
    r.loop_enable = 1'b0;
    r.kp = '0;
    r.ki = '0;
    r.diss_shift = 4'd4;
    return r;
  endfunction

  // Sign-extend the low bits of a value
  function automatic longint wrap(longint value, int bits);
    longint modulus;
    longint low;
    modulus = longint'(1) << bits;
    low = value & (modulus - 1);
    if (low >= (modulus >>> 1)) low = low - modulus;
    return low;
  endfunction

  longint atan_table[MAX_ROTATIONS];

  // Fill the arctangent table, turns x 2^20
  function automatic void build_atan_table();
    real angle;
    for (int i = 0; i < MAX_ROTATIONS; i++) begin
      angle = $atan($pow(2.0, -i)) / (2.0 * 3.14159265358979323846) * 1048576.0;
      atan_table[i] = longint'($floor(angle + 0.5));
    end
  endfunction

  // Correct the CORDIC gain by shift and add, in the product form of the hardwired
  // pre-shifted bi-rotation CORDIC paper, section V
  function automatic longint gain_correct(longint value, int bits);
    longint v1;
    longint v2;
    longint v3;
    longint v4;
    v1 = wrap(value + (value >>> 2), bits);
    v2 = wrap(v1 - (v1 >>> 5), bits);
    v3 = wrap(v2 + (v2 >>> 9), bits);
    v4 = wrap(v3 + (v3 >>> 10), bits);
    return wrap(v4 >>> 1, bits);
  endfunction

  // Demodulate one sample
  function automatic void demodulate(input logic [31:0] phase, input logic [15:0] sample_i,
                                     input logic [15:0] sample_q, input int rotations,
                                     output longint out_x, output longint out_y);
    longint p20;
    longint quadrant;
    longint residue;
    longint fold_x;
    longint fold_y;
    longint si;
    longint sq;
    longint x;
    longint y;
    longint z;
    longint next_x;
    longint next_y;
    p20 = longint'(phase[31:12]);
    quadrant = ((p20 + (longint'(1) << 17)) >> 18) % 4;
    residue = wrap(p20 - quadrant * (longint'(1) << 18), 20);
    si = longint'(signed'(sample_i));
    sq = longint'(signed'(sample_q));
    case (quadrant)
      0: begin fold_x = si; fold_y = sq; end
      1: begin fold_x = sq; fold_y = -si; end
      2: begin fold_x = -si; fold_y = -sq; end
      default: begin fold_x = -sq; fold_y = si; end
    endcase
    x = wrap(fold_x <<< GUARD_BITS, DEMOD_BITS);
    y = wrap(fold_y <<< GUARD_BITS, DEMOD_BITS);
    z = wrap(-residue, 20);
    for (int i = 0; i < rotations; i++) begin
      if (z >= 0) begin
        next_x = x - (y >>> i);
        next_y = y + (x >>> i);
        z = wrap(z - atan_table[i], 20);
      end else begin
        next_x = x + (y >>> i);
        next_y = y - (x >>> i);
        z = wrap(z + atan_table[i], 20);
      end
      x = wrap(next_x, DEMOD_BITS);
      y = wrap(next_y, DEMOD_BITS);
    end
    out_x = gain_correct(x, DEMOD_BITS);
    out_y = gain_correct(y, DEMOD_BITS);
  endfunction

  // Subtract the fitted center and take angle and magnitude
  function automatic void vector(input longint demod_x, input longint demod_y, input logic [63:0] fit,
                                 input int rotations, output logic [15:0] phase, output longint magnitude);
    longint x;
    longint y;
    longint z;
    longint next_x;
    longint next_y;
    x = wrap(demod_x - (longint'(signed'(fit[15:0])) <<< GUARD_BITS), VECTOR_BITS);
    y = wrap(demod_y - (longint'(signed'(fit[31:16])) <<< GUARD_BITS), VECTOR_BITS);
    z = wrap(-(longint'(fit[47:32]) << 4), 20);
    if (x < 0) begin
      x = wrap(-x, VECTOR_BITS);
      y = wrap(-y, VECTOR_BITS);
      z = wrap(z + (longint'(1) << 19), 20);
    end
    for (int i = 0; i < rotations; i++) begin
      if (y < 0) begin
        next_x = x - (y >>> i);
        next_y = y + (x >>> i);
        z = wrap(z - atan_table[i], 20);
      end else begin
        next_x = x + (y >>> i);
        next_y = y - (x >>> i);
        z = wrap(z + atan_table[i], 20);
      end
      x = wrap(next_x, VECTOR_BITS);
      y = wrap(next_y, VECTOR_BITS);
    end
    phase = 16'((z + 8) >>> 4);
    magnitude = x;
  endfunction

  // Correct the magnitude gain
  function automatic longint corrected_magnitude(longint magnitude);
    return gain_correct(magnitude, VECTOR_BITS) & ((longint'(1) << VECTOR_BITS) - 1);
  endfunction

  // Scale the magnitude to a dissipation
  function automatic longint dissipation(longint magnitude, logic [15:0] scale);
    longint product;
    product = (corrected_magnitude(magnitude) * longint'(scale)) >> DISS_SHIFT_BASE;
    if (product > 32767) product = 32767;
    return product;
  endfunction

  // Filter the dissipation
  function automatic logic [15:0] diss_filter(logic [15:0] filtered, longint diss, logic [3:0] shift);
    longint difference;
    difference = wrap(diss - longint'(filtered), 17);
    return 16'(longint'(filtered) + (difference >>> shift));
  endfunction

  // Step the incremental PI loop
  function automatic logic [31:0] loop_step(logic [31:0] word, logic [15:0] phase, logic [15:0] prev_phase,
                                            logic [15:0] kp, logic [15:0] ki);
    longint dphi;
    longint dw;
    dphi = wrap(longint'(signed'(phase)) - longint'(signed'(prev_phase)), 17);
    dw = longint'(kp) * dphi + longint'(ki) * longint'(signed'(phase));
    return word + 32'(dw);
  endfunction

  // Run one visit of a tone in its slot
  function automatic visit_t run_visit(tone_state_t state, logic valid, logic [15:0] sample_i,
                                       logic [15:0] sample_q, engine_regs_t regs, host_op_t op,
                                       int rotations);
    visit_t v;
    logic [63:0] fit;
    longint demod_x;
    longint demod_y;
    longint magnitude;
    logic [15:0] phase;
    logic [15:0] diss_next;
    logic [31:0] word_next;
    fit = state.fit;
    if (op.active && op.write && op.region == 4'(REGION_FIT_HIGH)) fit = {op.wdata, op.fit_low};
    v.next = state;
    v.next.fit = fit;
    v.next.phase = state.phase + state.word;
    v.upd_valid = 1'b0;
    v.upd_word = '0;
    v.report = ABSENT_MARKER;
    v.phase = '0;
    case (op.region)
      4'(REGION_PHASE): v.rdata = state.phase;
      4'(REGION_WORD): v.rdata = state.word;
      4'(REGION_LOOP): v.rdata = state.loop_state;
      4'(REGION_FIT_LOW): v.rdata = fit[31:0];
      default: v.rdata = fit[63:32];
    endcase

    // Demodulate, transform and close the loop
    if (valid) begin
      demodulate(state.phase, sample_i, sample_q, rotations, demod_x, demod_y);
      vector(demod_x, demod_y, fit, rotations, phase, magnitude);
      diss_next = diss_filter(state.loop_state[15:0], dissipation(magnitude, fit[63:48]), regs.diss_shift);
      word_next = state.word;
      if (regs.loop_enable) word_next = loop_step(state.word, phase, state.loop_state[31:16], regs.kp, regs.ki);
      v.next.loop_state = {phase, diss_next};
      v.phase = phase;
      v.report = {word_next[31:16], diss_next};
      if (regs.loop_enable) begin
        v.next.word = word_next;
        v.upd_valid = 1'b1;
        v.upd_word = word_next;
      end
    end

    // Replace the write-back of the memory the host writes
    if (op.active && op.write) begin
      case (op.region)
        4'(REGION_PHASE): v.next.phase = op.wdata;
        4'(REGION_WORD): begin
          v.next.word = op.wdata;
          v.upd_valid = 1'b1;
          v.upd_word = op.wdata;
          if (valid) v.report[31:16] = op.wdata[31:16];
        end
        4'(REGION_LOOP): v.next.loop_state = op.wdata;
        default: ;
      endcase
    end
    return v;
  endfunction

  // Form the APB byte address of a partition word
  function automatic logic [15:0] apb_address(int lane, int region, int index);
    return {lane[1:0], region[3:0], index[7:0], 2'b00};
  endfunction

  // Repeat detector of one lane
  class repeat_detector;
    int tone_history[REPEAT_WINDOW];
    bit kept_history[REPEAT_WINDOW];
    int head;

    function new();
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < REPEAT_WINDOW; i++) begin
        tone_history[i] = -1;
        kept_history[i] = 1'b0;
      end
      head = 0;
    endfunction

    // Return 1 when the slot is kept
    function bit slot(int tone);
      bit kept;
      kept = 1'b1;
      for (int i = 0; i < REPEAT_WINDOW; i++) begin
        if (kept_history[i] && tone_history[i] == tone) kept = 1'b0;
      end
      tone_history[head] = tone;
      kept_history[head] = kept;
      head = (head + 1) % REPEAT_WINDOW;
      return kept;
    endfunction
  endclass

endpackage
