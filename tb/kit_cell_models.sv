// ==========================================================================
// kit_cell_models.sv  Behavioural models of the wrapped kit cells
// ==========================================================================

// --------------------------------------------------------------------------
// Clock gate
// --------------------------------------------------------------------------
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic open_latch;

  always_latch begin
    if (!CLK) begin
      open_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & open_latch;

endmodule

// --------------------------------------------------------------------------
// Clock mux
// --------------------------------------------------------------------------
module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule

// --------------------------------------------------------------------------
// Adder cells
// --------------------------------------------------------------------------
module sg13g2_and2_1 (
  input  logic A,
  input  logic B,
  output logic X
);
  assign X = A & B;
endmodule

module sg13g2_xor2_1 (
  input  logic A,
  input  logic B,
  output logic X
);
  assign X = A ^ B;
endmodule

module sg13g2_a21o_1 (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  output logic X
);
  assign X = (A1 & A2) | B1;
endmodule
