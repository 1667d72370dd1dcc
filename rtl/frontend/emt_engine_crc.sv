// CRC-32C of a key, split into bank, bucket and tag source
module emt_engine_crc
  import emt_pkg::*;
(
  input  logic [KEY_W-1:0]    key,
  output logic [1:0]          bank,
  output logic [7:0]          bucket,
  output logic [TAGSRC_W-1:0] tag_source
);

  localparam int CRC_W = 26;

  // reflected CRC-32C over the key bits in order, key[7:0] first and each byte LSB first
  function automatic logic [31:0] serial_crc(input logic [KEY_W-1:0] data, input logic [31:0] start);
    logic [31:0] state;
    logic        feedback;
    state = start;
    for (int i = 0; i < KEY_W; i++) begin
      feedback = state[0] ^ data[i];
      state = state >> 1;
      if (feedback) begin
        state = state ^ 32'(CRC_POLY_REFLECTED);
      end
    end
    return state;
  endfunction

  // key bits that feed one CRC bit
  function automatic logic [KEY_W-1:0] key_coverage(input logic [4:0] bit_index);
    logic [KEY_W-1:0] coverage;
    logic [31:0]      response;
    for (int i = 0; i < KEY_W; i++) begin
      response = serial_crc(KEY_W'(1) << i, 32'd0);
      coverage[i] = response[bit_index];
    end
    return coverage;
  endfunction

  // The CRC is linear in the key, so each bit is a fixed parity of key bits plus the CRC of zero.
  localparam logic [31:0] ZERO_CRC = ~serial_crc('0, 32'hFFFF_FFFF);

  logic [CRC_W-1:0] crc;

  for (genvar k = 0; k < CRC_W; k++) begin : g_crc
    localparam logic [KEY_W-1:0] COVERAGE = key_coverage(5'(k));
    assign crc[k] = ZERO_CRC[k] ^ (^(key & COVERAGE));
  end

  assign bank = crc[1:0];
  assign bucket = crc[9:2];
  assign tag_source = crc[25:10];

endmodule
