// Bitwise mux cell for the Yosys netlist
module \$bwmux (A, B, S, Y);
  parameter WIDTH = 1;

  input  [WIDTH-1:0] A;
  input  [WIDTH-1:0] B;
  input  [WIDTH-1:0] S;
  output [WIDTH-1:0] Y;

  // Select each bit as a ?: does, so an unknown select gives X only where A and B differ
  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
      assign Y[i] = S[i] ? B[i] : A[i];
    end
  endgenerate
endmodule
