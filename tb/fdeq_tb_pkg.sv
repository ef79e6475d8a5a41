// Reference arithmetic of the equalizer and its estimator for the testbench.
package fdeq_tb_pkg;

  localparam int BLOCK_BINS = 24;

  typedef struct {
    longint up_re;
    longint up_im;
    longint lo_re;
    longint lo_im;
    longint energy;
  } estimate_t;

  // ROUNDING AND SATURATION
  function automatic longint round_shift(longint value, int shift);
    if (shift <= 0)
      return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint wrap_signed(longint value, int bits);
    longint span;
    longint folded;
    span = longint'(1) <<< bits;
    folded = value & (span - 1);
    if (folded >= (span >>> 1))
      folded = folded - span;
    return folded;
  endfunction

  // FIELDS
  function automatic longint bin_re(logic [23:0] bin);
    return longint'(signed'(bin[23:12]));
  endfunction

  function automatic longint bin_im(logic [23:0] bin);
    return longint'(signed'(bin[11:0]));
  endfunction

  function automatic logic [23:0] block_bin(logic [575:0] block, int bin);
    return block[24*bin +: 24];
  endfunction

  // STATIC FACTORS AND TAPS
  function automatic longint bin_frequency(int bin);
    return (bin < 72) ? longint'(bin) : longint'(bin - 144);
  endfunction

  function automatic longint static_factor(int base, int offset, logic [15:0] inv_ft);
    int bin;
    bin = (base + offset + 144) % 144;
    return saturate(round_shift(bin_frequency(bin) * longint'(signed'(inv_ft)), 6), 16);
  endfunction

  function automatic longint coupling_tap(longint factor, longint estimate);
    return saturate(round_shift(factor * estimate, 10), 16);
  endfunction

  // EQUALIZER
  function automatic logic [23:0] weight_bin(longint v_re, longint v_im, logic [15:0] coef);
    longint h_re;
    longint h_im;
    longint y_re;
    longint y_im;
    logic [11:0] out_re;
    logic [11:0] out_im;

    h_re = longint'(signed'(coef[15:8]));
    h_im = longint'(signed'(coef[7:0]));
    y_re = h_re * v_re - h_im * v_im;
    y_im = h_re * v_im + h_im * v_re;

    out_re = 12'(saturate(round_shift(y_re, 8), 12));
    out_im = 12'(saturate(round_shift(y_im, 8), 12));
    return {out_re, out_im};
  endfunction

  function automatic logic [23:0] equalize_bin(logic [23:0] x, logic [23:0] x_lo, logic [23:0] x_hi,
                                               longint lo_re, longint lo_im, longint hi_re, longint hi_im,
                                               logic [15:0] coef, output logic [3:0] clipped,
                                               output logic [3:0] shown);
    longint u_lo_re;
    longint u_lo_im;
    longint u_hi_re;
    longint u_hi_im;
    longint v_re;
    longint v_im;
    logic [23:0] result;

    u_lo_re = lo_re * bin_re(x_lo) - lo_im * bin_im(x_lo);
    u_lo_im = lo_re * bin_im(x_lo) + lo_im * bin_re(x_lo);
    u_hi_re = hi_re * bin_re(x_hi) - hi_im * bin_im(x_hi);
    u_hi_im = hi_re * bin_im(x_hi) + hi_im * bin_re(x_hi);

    v_re = round_shift((bin_re(x) <<< 14) + u_lo_re + u_hi_re, 12);
    v_im = round_shift((bin_im(x) <<< 14) + u_lo_im + u_hi_im, 12);
    clipped = {v_re > 32767, v_re < -32768, v_im > 32767, v_im < -32768};
    v_re = saturate(v_re, 16);
    v_im = saturate(v_im, 16);
    result = weight_bin(v_re, v_im, coef);

    // A clipped sum moved two codes inside its rail must change the output wherever H lets the rail show.
    shown[3] = clipped[3] && weight_bin(v_re - 2, v_im, coef) != result;
    shown[2] = clipped[2] && weight_bin(v_re + 2, v_im, coef) != result;
    shown[1] = clipped[1] && weight_bin(v_re, v_im - 2, coef) != result;
    shown[0] = clipped[0] && weight_bin(v_re, v_im + 2, coef) != result;
    return result;
  endfunction

  // ESTIMATOR
  function automatic longint reciprocal_base(int index);
    return ((longint'(2) * (longint'(1) <<< 22)) / longint'(64 + index) + 1) / 2;
  endfunction

  function automatic int leading_zeros(longint energy);
    int count;
    count = 0;
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      if (energy[bit_index])
        break;
      count++;
    end
    return count;
  endfunction

  function automatic longint scale_estimate(longint product, int zeros);
    if (zeros <= 22)
      return saturate(round_shift(-product, 23 - zeros), 16);
    if (zeros == 23)
      return saturate(-product, 16);
    return saturate(-product <<< 1, 16);
  endfunction

  function automatic estimate_t estimate(logic [71:0] tone);
    estimate_t result;
    longint tone_re;
    longint tone_im;
    longint up_re;
    longint up_im;
    longint lo_re;
    longint lo_im;
    longint p_up_re;
    longint p_up_im;
    longint p_lo_re;
    longint p_lo_im;
    longint normalized;
    longint reciprocal;
    longint base_low;
    longint base_high;
    int zeros;
    int index;
    int fraction;

    tone_re = bin_re(tone[23:0]);
    tone_im = bin_im(tone[23:0]);
    lo_re = bin_re(tone[47:24]);
    lo_im = bin_im(tone[47:24]);
    up_re = bin_re(tone[71:48]);
    up_im = bin_im(tone[71:48]);

    p_up_re = up_re * tone_re + up_im * tone_im;
    p_up_im = up_im * tone_re - up_re * tone_im;
    p_lo_re = lo_re * tone_re + lo_im * tone_im;
    p_lo_im = lo_im * tone_re - lo_re * tone_im;
    result.energy = tone_re * tone_re + tone_im * tone_im;

    zeros = leading_zeros(result.energy);
    normalized = (result.energy <<< zeros) & 64'hFF_FFFF;
    index = int'((normalized >>> 17) & 63);
    fraction = int'((normalized >>> 9) & 255);
    base_low = reciprocal_base(index);
    base_high = reciprocal_base(index + 1);
    reciprocal = base_low - (((base_low - base_high) * longint'(fraction) + 128) >>> 8);

    result.up_re = scale_estimate(p_up_re * reciprocal, zeros);
    result.up_im = scale_estimate(p_up_im * reciprocal, zeros);
    result.lo_re = scale_estimate(p_lo_re * reciprocal, zeros);
    result.lo_im = scale_estimate(p_lo_im * reciprocal, zeros);
    return result;
  endfunction

  function automatic longint smooth(longint state, longint target, int mu);
    return wrap_signed(state + (((target <<< 7) - state) >>> mu), 24);
  endfunction

  function automatic longint broadcast(longint state);
    return wrap_signed(round_shift(state, 7), 16);
  endfunction

  function automatic logic [31:0] pack_tap(longint re, longint im);
    return {16'(re), 16'(im)};
  endfunction

endpackage
