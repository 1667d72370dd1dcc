// SEC-DED correction of a key slot, with the code of emt_ecc_encode. An odd slot parity means one
// flipped bit, which we correct when the syndrome names a data position. An even parity with a
// non-zero syndrome means two flipped bits, and the data is passed on uncorrected.
module emt_ecc_decode
  import emt_pkg::*;
  import emt_ecc_pkg::*;
(
  input  logic [SLOT_W-1:0]      slot,
  output logic [SLOT_DATA_W-1:0] data,
  output logic                   corrected,
  output logic                   uncorrectable
);

  logic [SLOT_DATA_W-1:0] stored;
  logic [HAMMING_W-1:0]   syndrome;
  logic                   odd;
  logic [SLOT_DATA_W-1:0] flip;

  assign stored = slot[SLOT_DATA_W-1:0];

  // syndrome
  for (genvar k = 0; k < HAMMING_W; k++) begin : g_syndrome
    localparam logic [SLOT_DATA_W-1:0] COVERAGE = check_coverage(k);
    assign syndrome[k] = (^(stored & COVERAGE)) ^ slot[SLOT_CHECK_LSB + k];
  end

  assign odd = ^slot;

  // correction
  for (genvar i = 0; i < SLOT_DATA_W; i++) begin : g_flip
    localparam logic [HAMMING_W-1:0] POSITION = data_position(i);
    assign flip[i] = odd & (syndrome == POSITION);
  end

  assign data = stored ^ flip;
  assign corrected = odd;
  assign uncorrectable = !odd && (syndrome != '0);

endmodule
