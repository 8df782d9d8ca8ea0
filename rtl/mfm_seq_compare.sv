// Order of two sequence numbers of one entry
module mfm_seq_compare
  import mfm_pkg::*;
(
  input  logic [SEQ_W-1:0] new_seq,
  input  logic [SEQ_W-1:0] stored_seq,
  output logic             newer
);

  assign newer = new_seq > stored_seq;

endmodule
