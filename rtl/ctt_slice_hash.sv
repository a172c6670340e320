// --------------------------------------------------------------------------
// ctt_slice_hash.sv
// Tag table row hashes of a queue and identifier
// --------------------------------------------------------------------------

module ctt_slice_hash (
  input  logic [6:0]  queue,
  input  logic [15:0] cid,
  output logic [6:0]  row0,
  output logic [6:0]  row1
);

  assign row0 = queue ^ cid[6:0] ^ cid[13:7] ^ {5'b0, cid[15:14]};
  assign row1 = queue ^ {cid[3:0], cid[6:4]} ^ cid[15:9] ^ {cid[8:7], 5'b0};

endmodule
