// Group lookup from a bucket word: group present, and the indirection word and half that hold its
// entry. This sits between the bucket SRAM output and the indirection SRAM address, the bank's
// tightest path. The tag and the vector bits below it are therefore prepared for all 32 tag selects
// from the registered tag source, and the base plus each possible half rank is added ahead, so the
// SRAM output only selects one set, masks the vector, and the parallel popcount picks the sum.
module emt_bank_rank
  import emt_pkg::*;
(
  input  logic [BKT_VEC_W-1:0]                vector,
  input  logic [BKT_WIDTH_W+BKT_OFFSET_W-1:0] tag_select,
  input  logic [BKT_BASE_W-1:0]               base,
  input  logic [TAGSRC_W-1:0]                 tag_source,
  output logic                                exists,
  output logic [INDEX_W-1:0]                  word,
  output logic                                half
);

  // A width above 4 is outside the word format, and the tag keeps only its low 4 bits, so such a
  // width acts as 4.
  localparam int SELECTS = 2 ** (BKT_WIDTH_W + BKT_OFFSET_W);
  localparam int RANK_W = 4;
  localparam int CHOICES = 2 ** (RANK_W - 1);

  logic [SELECTS-1:0][RANK_W-1:0]    select_tag;
  logic [SELECTS-1:0][BKT_VEC_W-2:0] select_below;
  logic [RANK_W-1:0]                 tag;
  logic [BKT_VEC_W-1:0]              masked;
  logic [1:0]                        pair_count [8];
  logic [2:0]                        quad_count [4];
  logic [3:0]                        octet_count [2];
  logic [RANK_W-1:0]                 rank;
  logic [CHOICES-1:0][INDEX_W-1:0]   word_choice;

  // tag and lower vector bits for every tag select
  for (genvar s = 0; s < SELECTS; s++) begin : g_select
    localparam int WIDTH = s % (2 ** BKT_WIDTH_W);
    localparam int OFFSET = s / (2 ** BKT_WIDTH_W);
    localparam logic [RANK_W-1:0] WIDTH_MASK = RANK_W'((1 << WIDTH) - 1);

    assign select_tag[s] = RANK_W'(tag_source >> (4 * OFFSET)) & WIDTH_MASK;

    for (genvar i = 0; i < BKT_VEC_W - 1; i++) begin : g_below
      assign select_below[s][i] = select_tag[s] > RANK_W'(i);
    end
  end

  // group present
  assign tag = select_tag[tag_select];
  assign exists = vector[tag];

  // rank popcount
  assign masked = {1'b0, vector[BKT_VEC_W-2:0] & select_below[tag_select]};

  for (genvar i = 0; i < 8; i++) begin : g_pair
    assign pair_count[i] = {1'b0, masked[2*i]} + {1'b0, masked[2*i+1]};
  end

  for (genvar i = 0; i < 4; i++) begin : g_quad
    assign quad_count[i] = {1'b0, pair_count[2*i]} + {1'b0, pair_count[2*i+1]};
  end

  for (genvar i = 0; i < 2; i++) begin : g_octet
    assign octet_count[i] = {1'b0, quad_count[2*i]} + {1'b0, quad_count[2*i+1]};
  end

  assign rank = octet_count[0] + octet_count[1];

  // indirection word and half
  for (genvar k = 0; k < CHOICES; k++) begin : g_word
    assign word_choice[k] = base + INDEX_W'(k);
  end

  assign word = word_choice[rank[RANK_W-1:1]];
  assign half = rank[0];

endmodule
