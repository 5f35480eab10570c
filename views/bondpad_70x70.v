// Bond pad of the pad ring, which has no function of its own.
module bondpad_70x70 (
  input wire pad
);

endmodule
