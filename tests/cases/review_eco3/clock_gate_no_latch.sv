// Clock gate without its latch

module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // Pass the enable straight to the output gate
  assign GCLK = CLK & (ENA | SE);

endmodule
