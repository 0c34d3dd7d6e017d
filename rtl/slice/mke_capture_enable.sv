// Column capture enable
module mke_capture_enable (
  input  logic hit,
  input  logic found,
  output logic enable
);

  // Capture the first hit of the row
  assign enable = hit & ~found;

endmodule
