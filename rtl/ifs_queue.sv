// Small first-in first-out buffer of operand words.
module ifs_queue #(
  parameter int DEPTH = 3,
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER = $clog2(DEPTH);

  logic [POINTER-1:0]                read_slot;
  logic [POINTER-1:0]                write_slot;
  logic [POINTER:0]                  count;
  logic [DEPTH-1:0][WIDTH-1:0]       slots;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      read_slot  <= '0;
      write_slot <= '0;
      count      <= '0;
    end else begin
      if (push)
        write_slot <= write_slot == POINTER'(DEPTH - 1) ? '0 : write_slot + 1'b1;
      if (pop)
        read_slot <= read_slot == POINTER'(DEPTH - 1) ? '0 : read_slot + 1'b1;
      count <= count + (POINTER + 1)'(push) - (POINTER + 1)'(pop);
    end
  end

  ifs_regfile #(
    .WORDS (DEPTH),
    .WIDTH (WIDTH)
  ) u_slots (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .write      (push),
    .fill       (1'b0),
    .write_word (write_slot),
    .write_data (push_data),
    .words      (slots)
  );

  assign valid = count != '0;

  // Compare the read slot with each entry, so that no index passes the last one.
  always_comb begin
    head = slots[0];
    for (int s = 1; s < DEPTH; s++)
      if (32'(read_slot) == s)
        head = slots[s];
  end

endmodule
