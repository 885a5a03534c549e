module pwe_ipv4_checksum (
  input logic clk,
  input logic load,
  input logic [15:0] words [9],
  output logic [15:0] checksum
);

  logic [15:0] level1 [6];
  logic [15:0] level2 [4];
  logic [15:0] level3 [3];
  logic [15:0] level4 [2];
  logic [15:0] partial [2];
  logic [16:0] plain_sum;
  logic [15:0] carried_sum;
  logic [15:0] folded;

  // one's complement carry-save: the carry out of bit 15 wraps into bit 0
  function automatic logic [15:0] sum3(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [15:0] carry3(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[14:0], majority[15]};
  endfunction

  // nine words to two
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      level1[2*i] = sum3(words[3*i], words[3*i+1], words[3*i+2]);
      level1[2*i+1] = carry3(words[3*i], words[3*i+1], words[3*i+2]);
    end
    for (int i = 0; i < 2; i++) begin
      level2[2*i] = sum3(level1[3*i], level1[3*i+1], level1[3*i+2]);
      level2[2*i+1] = carry3(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    level3[0] = sum3(level2[0], level2[1], level2[2]);
    level3[1] = carry3(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level4[0] = sum3(level3[0], level3[1], level3[2]);
    level4[1] = carry3(level3[0], level3[1], level3[2]);
  end

  always_ff @(posedge clk) begin
    if (load) begin
      partial <= level4;
    end
  end

  // end-around carry by carry select
  assign plain_sum = {1'b0, partial[0]} + {1'b0, partial[1]};
  assign carried_sum = partial[0] + partial[1] + 16'd1;
  assign folded = plain_sum[16] ? carried_sum : plain_sum[15:0];

  always_ff @(posedge clk) begin
    checksum <= ~folded;
  end

endmodule
