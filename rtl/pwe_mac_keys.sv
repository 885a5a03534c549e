module pwe_mac_keys (
  input  logic [95:0] data,
  input  logic        byte_11_kept,
  input  logic [7:0]  instance_number,
  output logic [55:0] destination_key,
  output logic [55:0] source_key,
  output logic        destination_group,
  output logic        source_group,
  output logic        short_frame
);

  // byte 0 of a MAC is its most significant byte
  for (genvar i = 0; i < 6; i++) begin : g_byte
    assign destination_key[47-8*i-:8] = data[8*i+:8];
    assign source_key[47-8*i-:8] = data[48+8*i+:8];
  end

  assign destination_key[55:48] = instance_number;
  assign source_key[55:48] = instance_number;
  assign destination_group = data[0];
  assign source_group = data[48];
  assign short_frame = ~byte_11_kept;

endmodule
