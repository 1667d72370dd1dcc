// Tag select candidates for a colliding insert, narrowest first. Keys that fit one row get width 0
// as their only candidate, and more keys try widths 1 to 4 with nibble offsets 0 to 3. Each
// candidate is evaluated over the collected keys in three registered steps (tags, group sizes,
// vector), and the engine steps on with advance.
module emt_engine_regroup
  import emt_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              start,
  input  logic                              advance,
  input  logic [3:0]                        key_count,
  input  logic [MAX_KEYS-1:0][TAGSRC_W-1:0] tag_source,

  output logic                              valid,
  output logic                              exhausted,
  output logic [2:0]                        width,
  output logic [1:0]                        offset,
  output logic [MAX_KEYS-1:0][3:0]          key_tag,
  output logic [15:0][3:0]                  tag_size,
  output logic [15:0]                       vector,
  output logic [4:0]                        group_count,
  output logic                              oversize
);

  localparam int LAST_CANDIDATE = 16;

  logic [4:0]                     candidate;
  logic [2:0]                     pipe;
  logic [MAX_KEYS-1:0][3:0]       tag_next;
  logic [MAX_KEYS-1:0]            key_live;
  logic [15:0][3:0]               size_next;
  logic [3:0]                     nibble;
  logic [3:0]                     tag_mask;
  logic [15:0]                    vector_next;
  logic                           oversize_next;
  logic [4:0]                     group_next;
  logic                           step_enable;
  logic                           step_clock;

  // candidate order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= '0;
    end else if (start) begin
      candidate <= (key_count <= 4'(WAYS)) ? 5'd0 : 5'd1;
    end else if (advance && !exhausted) begin
      candidate <= candidate + 5'd1;
    end
  end

  assign exhausted = candidate > 5'(LAST_CANDIDATE) || (candidate == 5'd1 && key_count <= 4'(WAYS));

  always_comb begin
    if (candidate == 5'd0) begin
      width = 3'd0;
      offset = 2'd0;
    end else begin
      width = 3'(((candidate - 5'd1) >> 2) + 5'd1);
      offset = 2'(candidate - 5'd1);
    end
  end

  // evaluation clock
  // The three steps load only while a candidate is in the pipe. Their values are used once valid
  // is set, and the keys and the candidate hold still from the start to the end of the insert.
  assign step_enable = !rst_n || pipe != '0;

  emt_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
  );

  // step 1: tag of every key
  always_comb begin
    tag_mask = 4'((5'd1 << width) - 5'd1);
    for (int i = 0; i < MAX_KEYS; i++) begin
      nibble = tag_source[i][4*offset +: 4];
      tag_next[i] = nibble & tag_mask;
    end
  end

  always_ff @(posedge step_clock) begin
    key_tag <= tag_next;
    for (int i = 0; i < MAX_KEYS; i++) begin
      key_live[i] <= 4'(i) < key_count;
    end
  end

  // step 2: keys per tag
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      size_next[t] = '0;
      for (int i = 0; i < MAX_KEYS; i++) begin
        size_next[t] = size_next[t] + 4'(key_live[i] && key_tag[i] == 4'(t));
      end
    end
  end

  always_ff @(posedge step_clock) begin
    tag_size <= size_next;
  end

  // step 3: vector and group count
  always_comb begin
    oversize_next = 1'b0;
    group_next = '0;
    for (int t = 0; t < 16; t++) begin
      vector_next[t] = tag_size[t] != '0;
      oversize_next = oversize_next || (tag_size[t] > 4'(WAYS));
      group_next = group_next + 5'(vector_next[t]);
    end
  end

  always_ff @(posedge step_clock) begin
    vector <= vector_next;
    oversize <= oversize_next;
    group_count <= group_next;
  end

  // evaluation ready three steps after the candidate changes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe <= '0;
      valid <= 1'b0;
    end else begin
      pipe <= {pipe[1:0], start || advance};
      if (start || advance) begin
        valid <= 1'b0;
      end else if (pipe[2]) begin
        valid <= 1'b1;
      end
    end
  end

endmodule
