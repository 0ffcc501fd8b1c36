// XPIC testbench arithmetic

package xpic_bench_pkg;

  localparam int CHANNELS       = 10;
  localparam int ADC_BITS       = 32 * CHANNELS;
  localparam int SAMPLE_LATENCY = 10;
  localparam int PILOT_LEAD     = 4;
  localparam int EARLY_LEAD     = 6;
  localparam int LMS_LOOP       = 7;
  localparam int WEIGHT_DELAY   = 3;

  // register map
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_POINTING    = 12'h001;
  localparam logic [11:0] ADDR_STEP        = 12'h002;
  localparam logic [11:0] ADDR_CONTROL     = 12'h003;
  localparam logic [11:0] ADDR_AMPLITUDE   = 12'h004;
  localparam logic [11:0] ADDR_LOAD_LOW    = 12'h008;
  localparam logic [11:0] ADDR_LOAD_HIGH   = 12'h009;
  localparam logic [11:0] ADDR_LOAD_COMMIT = 12'h00A;
  localparam logic [11:0] ADDR_COEF        = 12'h010;
  localparam logic [11:0] ADDR_ACC         = 12'h018;
  localparam logic [31:0] ID_VALUE         = {16'h5850, 8'(CHANNELS), 8'h01};

  // memory test registers and run length
  localparam logic [11:0] ADDR_MBIST_CONTROL = 12'h030;
  localparam logic [11:0] ADDR_MBIST_STATUS  = 12'h031;
  localparam logic [11:0] ADDR_MBIST_RESULT  = 12'h050;
  localparam int          MBIST_CYCLES       = 17922 + CHANNELS + 5;

  // MBIST_CONTROL word: start, inject enable, channel, entry and bit
  function automatic logic [31:0] mbist_control(bit start, bit inject, int channel, int entry, int bit_index);
    return {2'b00, 6'(bit_index), 8'(entry), 4'(channel), 3'b000, inject, 7'h00, start};
  endfunction

  // MBIST_CONTROL as read back: the stored fields, start reading 0
  function automatic logic [31:0] mbist_control_read(logic [31:0] written);
    return written & 32'h3FFF_F100;
  endfunction

  // MBIST_STATUS after a run: done, pass and one failed flag for each channel
  function automatic logic [31:0] mbist_status_done(logic [CHANNELS-1:0] failed);
    logic [31:0] status;
    status = 32'h2;
    status[2] = (failed == '0);
    status[16 +: CHANNELS] = failed;
    return status;
  endfunction

  // MBIST_RESULT_c of a channel that failed first at an entry and bit
  function automatic logic [31:0] mbist_result(int entry, int bit_index);
    return {10'h000, 6'(bit_index), 8'(entry), 7'h00, 1'b1};
  endfunction

  typedef logic [64*CHANNELS-1:0] weight_set_t;

  // the 2x2 coefficients as eight 24-bit accumulators: {C11, C12, C21, C22} x {re, im}
  typedef struct {
    longint acc [4][2];
  } lms_state_t;

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  // round half up, then drop the low bits
  function automatic longint round_shift(longint value, int bits);
    if (bits == 0) return value;
    return (value + (longint'(1) <<< (bits - 1))) >>> bits;
  endfunction

  function automatic longint byte_value(logic [7:0] field);
    return longint'($signed(field));
  endfunction

  // exact beam sums b1 and b2, in units of 2^-14
  function automatic void beam_sums(input weight_set_t weights, input logic [32*CHANNELS-1:0] sample,
                                    output longint b1_re, output longint b1_im,
                                    output longint b2_re, output longint b2_im);
    longint h_re, h_im, v_re, v_im;
    longint w_re [4];
    longint w_im [4];
    b1_re = 0;
    b1_im = 0;
    b2_re = 0;
    b2_im = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      h_re = byte_value(sample[32*c +: 8]);
      h_im = byte_value(sample[32*c + 8 +: 8]);
      v_re = byte_value(sample[32*c + 16 +: 8]);
      v_im = byte_value(sample[32*c + 24 +: 8]);
      for (int w = 0; w < 4; w++) begin
        w_re[w] = byte_value(weights[64*c + 16*w +: 8]);
        w_im[w] = byte_value(weights[64*c + 16*w + 8 +: 8]);
      end
      // co = w_ch.H + w_cv.V, cross = w_xh.H + w_xv.V
      b1_re += w_re[0]*h_re - w_im[0]*h_im + w_re[1]*v_re - w_im[1]*v_im;
      b1_im += w_re[0]*h_im + w_im[0]*h_re + w_re[1]*v_im + w_im[1]*v_re;
      b2_re += w_re[2]*h_re - w_im[2]*h_im + w_re[3]*v_re - w_im[3]*v_im;
      b2_im += w_re[2]*h_im + w_im[2]*h_re + w_re[3]*v_im + w_im[3]*v_re;
    end
  endfunction

  function automatic longint narrow_beam(longint b);
    return saturate(round_shift(b, 3), 16);
  endfunction

  function automatic longint coefficient(longint acc);
    return saturate(round_shift(acc, 12), 12);
  endfunction

  function automatic lms_state_t identity_state();
    lms_state_t state;
    for (int i = 0; i < 4; i++) begin
      state.acc[i][0] = 0;
      state.acc[i][1] = 0;
    end
    state.acc[0][0] = longint'(1) <<< 22;
    state.acc[3][0] = longint'(1) <<< 22;
    return state;
  endfunction

  // beam sums s1, s2 (Q5.11) of one sample
  function automatic void sample_sums(input weight_set_t weights, input logic [32*CHANNELS-1:0] sample,
                                      output longint s [2][2]);
    longint b1_re, b1_im, b2_re, b2_im;
    beam_sums(weights, sample, b1_re, b1_im, b2_re, b2_im);
    s[0][0] = narrow_beam(b1_re);
    s[0][1] = narrow_beam(b1_im);
    s[1][0] = narrow_beam(b2_re);
    s[1][1] = narrow_beam(b2_im);
  endfunction

  // canceller output y[i][re/im] (Q5.7) from the beam sums and the coefficients
  function automatic void canceller(input lms_state_t state, input longint s [2][2], output longint y [2][2]);
    longint c_re, c_im, p_re, p_im;
    for (int i = 0; i < 2; i++) begin
      p_re = 0;
      p_im = 0;
      for (int j = 0; j < 2; j++) begin
        c_re = coefficient(state.acc[2*i + j][0]);
        c_im = coefficient(state.acc[2*i + j][1]);
        p_re += c_re*s[j][0] - c_im*s[j][1];
        p_im += c_re*s[j][1] + c_im*s[j][0];
      end
      y[i][0] = saturate(round_shift(p_re, 14), 12);
      y[i][1] = saturate(round_shift(p_im, 14), 12);
    end
  endfunction

  function automatic logic [47:0] pack_output(longint y [2][2]);
    logic [11:0] c_i, c_q, x_i, x_q;
    c_i = 12'(y[0][0]);
    c_q = 12'(y[0][1]);
    x_i = 12'(y[1][0]);
    x_q = 12'(y[1][1]);
    return {x_q, x_i, c_q, c_i};
  endfunction

  // output word of one sample with fixed coefficients
  function automatic logic [47:0] expected_output(weight_set_t weights, logic [32*CHANNELS-1:0] sample,
                                                 lms_state_t state);
    longint s [2][2];
    longint y [2][2];
    sample_sums(weights, sample, s);
    canceller(state, s, y);
    return pack_output(y);
  endfunction

  // amplitude times pilot sign, component order {stream, re/im}
  function automatic longint pilot_reference(logic [3:0] pilot, int stream, int part, longint amplitude);
    return pilot[2*stream + part] ? -amplitude : amplitude;
  endfunction

  // one LMS update of every accumulator from the sample's sums, output and pilot
  function automatic lms_state_t lms_update(lms_state_t state, longint s [2][2], longint y [2][2],
                                            logic [3:0] pilot, longint amplitude, int step);
    lms_state_t next;
    longint e [2][2];
    longint g [2];
    longint d;
    int k;
    k = (step < 4) ? 4 : step;
    for (int i = 0; i < 2; i++)
      for (int part = 0; part < 2; part++)
        e[i][part] = y[i][part] - pilot_reference(pilot, i, part, amplitude);
    next = state;
    for (int i = 0; i < 2; i++)
      for (int j = 0; j < 2; j++) begin
        g[0] = e[i][0]*s[j][0] + e[i][1]*s[j][1];
        g[1] = e[i][1]*s[j][0] - e[i][0]*s[j][1];
        for (int part = 0; part < 2; part++) begin
          d = (k == 4) ? g[part] : round_shift(g[part], k - 4);
          next.acc[2*i + j][part] = saturate(state.acc[2*i + j][part] - d, 24);
        end
      end
    return next;
  endfunction

  function automatic logic [31:0] coefficient_word(lms_state_t state, int index);
    logic [11:0] c_re, c_im;
    c_re = 12'(coefficient(state.acc[index][0]));
    c_im = 12'(coefficient(state.acc[index][1]));
    return {{4{c_im[11]}}, c_im, {4{c_re[11]}}, c_re};
  endfunction

endpackage
