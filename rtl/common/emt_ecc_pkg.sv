// Key slot check code: data bit positions and check bit coverage
package emt_ecc_pkg;

  import emt_pkg::*;

  localparam int HAMMING_W = CHECK_W - 1;

  // position of a data bit in the code, skipping the powers of two
  function automatic logic [HAMMING_W-1:0] data_position(int index);
    int count;
    logic [HAMMING_W-1:0] position;
    count = 0;
    position = '0;
    for (int candidate = 3; candidate < 2 ** HAMMING_W; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (count == index) begin
          position = HAMMING_W'(candidate);
        end
        count++;
      end
    end
    return position;
  endfunction

  // data bits covered by one Hamming check bit
  function automatic logic [SLOT_DATA_W-1:0] check_coverage(int check);
    logic [SLOT_DATA_W-1:0] coverage;
    logic [HAMMING_W-1:0] position;
    for (int index = 0; index < SLOT_DATA_W; index++) begin
      position = data_position(index);
      coverage[index] = |(position & (HAMMING_W'(1) << check));
    end
    return coverage;
  endfunction

endpackage
