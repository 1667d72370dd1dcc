// Two-stage first-fit search over 256 candidates
module emt_engine_first (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [255:0] request,
  output logic         done,
  output logic         found,
  output logic [7:0]   index
);

  localparam int CHUNKS = 16;
  localparam int CHUNK_W = 16;

  logic [CHUNKS-1:0]      chunk_any;
  logic [CHUNKS-1:0][3:0] chunk_low;
  logic [CHUNKS-1:0]      chunk_any_q;
  logic [CHUNKS-1:0][3:0] chunk_low_q;
  logic                   stage_valid;
  logic                   pick_any;
  logic [3:0]             pick_chunk;

  // lowest candidate in each chunk
  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      chunk_any[c] = |request[c*CHUNK_W +: CHUNK_W];
      chunk_low[c] = '0;
      for (int i = CHUNK_W - 1; i >= 0; i--) begin
        if (request[c*CHUNK_W + i]) begin
          chunk_low[c] = 4'(i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    chunk_any_q <= chunk_any;
    chunk_low_q <= chunk_low;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= start;
    end
  end

  // lowest chunk with a candidate
  always_comb begin
    pick_any = |chunk_any_q;
    pick_chunk = '0;
    for (int c = CHUNKS - 1; c >= 0; c--) begin
      if (chunk_any_q[c]) begin
        pick_chunk = 4'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      found <= 1'b0;
      index <= '0;
    end else begin
      done <= stage_valid;
      found <= pick_any;
      index <= {pick_chunk, chunk_low_q[pick_chunk]};
    end
  end

endmodule
