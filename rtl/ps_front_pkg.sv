// Front-end control word
package ps_front_pkg;

  localparam int FE_CTRL_W = 8;

  // The bank_owned bits come from free-running registers and the rest from stalled ones.
  typedef struct packed {
    logic [1:0] bank_owned;
    logic       last;
    logic       bank;
    logic       valid;
    logic [2:0] phase;
  } fe_ctrl_t;

  // Radix-4 Booth digits of an unsigned 16-bit weight, {neg, two, one} for digits 0 to 7
  // Digit 8 is 0 or +1, so it is kept as the weight's top bit alone.
  function automatic logic [24:0] booth_digits(input logic [15:0] weight);
    logic [16:0] padded;
    logic [2:0] bits;
    logic [24:0] digits;
    padded = {weight, 1'b0};
    digits[24] = weight[15];
    for (int i = 0; i < 8; i++) begin
      bits = padded[2*i +: 3];
      digits[3*i]     = bits[1] ^ bits[0];
      digits[3*i + 1] = (bits == 3'b011) || (bits == 3'b100);
      digits[3*i + 2] = bits[2] & ~(bits[1] & bits[0]);
    end
    return digits;
  endfunction

endpackage
