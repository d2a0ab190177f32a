// GF(2^10) arithmetic

package cuesta_gf_pkg;

  localparam int FIELD_ORDER = 1023;

  typedef logic [9:0] symbol_t;

  // Multiply by alpha modulo x^10 + x^3 + 1
  function automatic symbol_t gf_times_alpha(symbol_t value);
    symbol_t result;
    result = {value[8:0], 1'b0};
    result[3] = result[3] ^ value[9];
    result[0] = value[9];
    return result;
  endfunction

  // Multiply two symbols
  // Each bit of the first operand gates one precomputed multiple of the second, so the first operand
  // should be the one that arrives late.
  function automatic symbol_t gf_mul(symbol_t late, symbol_t early);
    symbol_t product;
    symbol_t multiple;
    product = '0;
    multiple = early;
    for (int k = 0; k < 10; k++) begin
      product = product ^ (multiple & {10{late[k]}});
      multiple = gf_times_alpha(multiple);
    end
    return product;
  endfunction

  // Raise alpha to a power
  function automatic symbol_t gf_pow(int exponent);
    symbol_t result;
    symbol_t square;
    int remaining;
    remaining = exponent % FIELD_ORDER;
    if (remaining < 0) begin
      remaining = remaining + FIELD_ORDER;
    end
    result = 10'd1;
    square = 10'd2;
    for (int k = 0; k < 10; k++) begin
      if (remaining[k]) begin
        result = gf_mul(result, square);
      end
      square = gf_mul(square, square);
    end
    return result;
  endfunction

endpackage
