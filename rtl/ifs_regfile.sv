// Register file of one write port, clock-gated by word, whose words its users read.
module ifs_regfile #(
  parameter int WORDS = 32,
  parameter int WIDTH = 32
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     write,
  input  logic                     fill,      // write every word
  input  logic [$clog2(WORDS)-1:0] write_word,
  input  logic [WIDTH-1:0]         write_data,
  output logic [WORDS-1:0][WIDTH-1:0] words
);

  // Each word's flops run only in the cycle it is written, so the write needs
  // no feedback multiplexer.
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic             gclk;
    logic [WIDTH-1:0] word;

    ifs_clock_gate u_gate (
      .clk      (clk),
      .enable   (fill || (write && 32'(write_word) == w)),
      .force_on (rst),
      .test_en  (scan_en),
      .gclk     (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= write_data;
    end

    assign words[w] = word;
  end

endmodule
