// One lookup lane: input register, hash register and reorder slot numbering
module emt_lane
  import emt_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // lookup port
  input  logic               lkp_valid,
  input  logic [KEY_W-1:0]   lkp_key,
  input  logic [TAG_W-1:0]   lkp_tag,
  input  logic               lkp_ready,
  input  logic               rel,

  // stage 1
  output logic               input_valid,
  output logic [1:0]         input_bank,

  // stage 2
  output logic [3:0]         hash_target,
  output logic [7:0]         hash_bucket,
  output logic [TAGSRC_W-1:0] hash_tag_source,
  output logic [KEY_W-1:0]   hash_key,
  output logic [TAG_W-1:0]   hash_tag,
  output logic [4:0]         hash_slot,

  // reorder slots taken and not yet released
  output logic [5:0]         slots_in_use
);

  logic               accept;
  logic               rel_q;
  logic [KEY_W-1:0]   input_key;
  logic [TAG_W-1:0]   input_tag;
  logic [4:0]         next_slot;
  logic [31:0]        crc;
  logic               hash_enable;
  logic               hash_clk;

  assign accept = lkp_valid && lkp_ready;

  // Stage 1, written by the accepting edge. Key and tag load whenever the lane is ready, so the
  // valid pin drives only one flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (lkp_ready) begin
      input_key <= lkp_key;
      input_tag <= lkp_tag;
    end
  end

  // Slots are numbered and counted from stage 1 on, in accepting order, and the release pulse is
  // registered first, so no port drives logic before a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_q <= 1'b0;
      next_slot <= '0;
      slots_in_use <= '0;
    end else begin
      rel_q <= rel;
      if (input_valid) begin
        next_slot <= next_slot + 5'd1;
      end
      slots_in_use <= slots_in_use + {5'd0, input_valid} - {5'd0, rel_q};
    end
  end

  // stage 2
  emt_crc32c u_crc32c (
    .key (input_key),
    .crc (crc)
  );

  // The bank is kept one-hot with the valid folded in, because it selects across the whole entry
  // in the bank queues.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_target <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        hash_target[b] <= input_valid && (crc[1:0] == 2'(b));
      end
    end
  end

  assign input_bank = crc[1:0];

  // The hash fields take no load enable, so the CRC meets none, and hash_target tells when they
  // hold a request. Their clock runs only behind the input register's valid.
  assign hash_enable = input_valid || !rst_n;

  emt_clock_gate u_hash_gate (
    .clk         (clk),
    .enable      (hash_enable),
    .test_enable (scan_en),
    .gated_clk   (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash_bucket <= crc[9:2];
    hash_tag_source <= crc[25:10];
    hash_key <= input_key;
    hash_tag <= input_tag;
    hash_slot <= next_slot;
  end

endmodule
