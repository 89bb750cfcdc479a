// Kit cells for the equivalence proofs

// The enable passes a latch that is open while the clock is low, and the
// gated clock is the clock ANDed with it, as in the kit's cell. The kit's own
// model uses a primitive that the proof tools do not read.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

// The isolation clamp's always-on AND gate
module AND2x2_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A & B;

endmodule
