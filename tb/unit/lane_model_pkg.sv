package lane_model_pkg;

  localparam longint TOKENS_MIN   = -(64'sd1 <<< 29);
  localparam longint UNSIGNED_MAX = (64'sd1 <<< 30) - 1;

  localparam int KIND_NEW       = 0;
  localparam int KIND_REFRESH   = 2;
  localparam int KIND_SWEEP     = 3;
  localparam int KIND_CFG_READ  = 4;
  localparam int KIND_CFG_WRITE = 5;

  // burst in token units
  function automatic longint burst_tokens(input int code);
    int mantissa;
    int exponent;
    mantissa = code % 8;
    exponent = (code / 8) % 16;
    return (longint'(mantissa) + 64'sd8) <<< (exponent + 10);
  endfunction

  function automatic int rate_mantissa(input int rate);
    return rate % 256;
  endfunction

  function automatic int rate_exponent(input int rate);
    return (rate / 256) % 32;
  endfunction

  // whole tokens earned, saturated like the lane's 30-bit refill
  function automatic longint refill_tokens(input longint elapsed, input int rate);
    longint product;
    int     exponent;
    exponent = rate_exponent(rate);
    if (elapsed > (64'sd1 <<< 24)) begin
      elapsed = 64'sd1 <<< 24;
    end
    product = elapsed * (longint'(rate_mantissa(rate)) + 64'sd256);
    if (exponent >= 8) begin
      product = product <<< (exponent - 8);
    end else begin
      product = product >>> (8 - exponent);
    end
    return (product > UNSIGNED_MAX) ? UNSIGNED_MAX : product;
  endfunction

  function automatic longint ceil_div(input longint dividend, input longint divisor);
    return (dividend + divisor - 1) / divisor;
  endfunction

  // ceil(debt / rate) in units
  function automatic longint delay_exact(input longint debt, input int rate);
    return ceil_div(debt * 256, (longint'(rate_mantissa(rate)) + 64'sd256) <<< rate_exponent(rate));
  endfunction

  // the lane's delay through the rounded-up reciprocal table
  function automatic longint delay_lane(input longint debt, input int rate);
    longint reciprocal;
    longint quotient;
    reciprocal = ceil_div(64'sd1 <<< 21, (longint'(rate_mantissa(rate)) + 64'sd256));
    quotient   = ceil_div(debt * reciprocal, 64'sd1 <<< (13 + rate_exponent(rate)));
    return (quotient > UNSIGNED_MAX) ? UNSIGNED_MAX : quotient;
  endfunction

endpackage
