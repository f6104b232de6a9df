// Integrated clock gate with a scan test enable.
module ifs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_on,
  input  logic test_en,
  output logic gclk
);

  logic run;

  assign run = enable | force_on;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (run),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
