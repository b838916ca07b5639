// Bond pad: a metal plate with no behaviour of its own.
module bondpad_70x70 (
  input wire pad
);

endmodule
