// Wide event counter

module gce_counter #(
  parameter int WIDTH = 64,
  parameter int CHUNK = 16
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             increment,
  output logic [WIDTH-1:0] count
);

  localparam int CHUNKS = WIDTH / CHUNK;

  logic [CHUNKS-2:0] chunk_full;
  logic [CHUNKS-1:0] carry;

  // Carry into each chunk from registered all-ones flags, so no carry runs the full width
  assign carry[0] = increment;

  for (genvar i = 1; i < CHUNKS; i++) begin : g_carry
    assign carry[i] = increment & (&chunk_full[i - 1:0]);
  end

  // Count
  for (genvar i = 0; i < CHUNKS; i++) begin : g_chunk
    always_ff @(posedge clk) begin
      if (clear) begin
        count[i * CHUNK +: CHUNK] <= '0;
      end
      else begin
        count[i * CHUNK +: CHUNK] <= count[i * CHUNK +: CHUNK] + CHUNK'(carry[i]);
      end
    end
  end

  // Flag each lower chunk that holds all ones after this cycle
  for (genvar i = 0; i < CHUNKS - 1; i++) begin : g_full
    logic [CHUNK-1:0] value;
    logic             becomes_full;

    assign value = count[i * CHUNK +: CHUNK];
    assign becomes_full = carry[i] ? (value == {{(CHUNK - 1){1'b1}}, 1'b0}) : (value == {CHUNK{1'b1}});

    always_ff @(posedge clk) begin
      if (clear) begin
        chunk_full[i] <= 1'b0;
      end
      else begin
        chunk_full[i] <= becomes_full;
      end
    end
  end

endmodule
