// CRC-32C of the 96-bit key in one step, key[7:0] first and least significant bit first
module emt_crc32c
  import emt_pkg::*;
(
  input  logic [KEY_W-1:0] key,
  output logic [31:0]      crc
);

  // serial form, evaluated only while elaborating
  function automatic logic [31:0] crc_of(input logic [KEY_W-1:0] value);
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int i = 0; i < KEY_W; i++) begin
      if (state[0] ^ value[i]) begin
        state = (state >> 1) ^ CRC_POLY_REFLECTED;
      end else begin
        state = state >> 1;
      end
    end
    return ~state;
  endfunction

  // key bits feeding each CRC bit
  function automatic logic [31:0][KEY_W-1:0] key_masks();
    logic [31:0][KEY_W-1:0] masks;
    logic [31:0]            column;
    for (int i = 0; i < KEY_W; i++) begin
      column = crc_of(KEY_W'(1) << i) ^ crc_of('0);
      for (int j = 0; j < 32; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0]            CRC_OF_ZERO = crc_of('0);
  localparam logic [31:0][KEY_W-1:0] MASKS = key_masks();

  // The CRC is linear in the key, so each bit is one balanced XOR tree.
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      crc[j] = CRC_OF_ZERO[j] ^ (^(key & MASKS[j]));
    end
  end

endmodule
