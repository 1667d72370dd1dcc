// SEC-DED check byte of a key slot. The 120 data bits take positions 3, 5, 6, 7, 9, 10 ... 127 of a
// (127,120) Hamming code in order (data bit 0 at position 3, the powers of two skipped). Check bit k
// (slot bit 120+k, k = 0..6) is the XOR of every data bit whose position has bit k set, and check bit 7
// (slot bit 127) makes the XOR of all 128 slot bits zero.
module emt_ecc_encode
  import emt_pkg::*;
  import emt_ecc_pkg::*;
(
  input  logic [SLOT_DATA_W-1:0] data,
  output logic [CHECK_W-1:0]     check
);

  logic [HAMMING_W-1:0] hamming;

  for (genvar k = 0; k < HAMMING_W; k++) begin : g_hamming
    localparam logic [SLOT_DATA_W-1:0] COVERAGE = check_coverage(k);
    assign hamming[k] = ^(data & COVERAGE);
  end

  assign check = {(^data) ^ (^hamming), hamming};

endmodule
