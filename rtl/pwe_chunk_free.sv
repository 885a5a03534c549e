module pwe_chunk_free (
  input  logic clk,
  input  logic rst_n,

  output logic take_valid,
  output logic [7:0] take_chunk,
  input  logic take,

  input  logic give,
  input  logic [7:0] give_chunk,

  output logic [8:0] free_count
);

  // free map, ready entries excluded
  logic [255:0] free_map;
  logic [255:0] found;
  logic found_any;
  logic [7:0] found_chunk;
  logic [15:0] group_any;
  logic [15:0] group_first;
  logic [3:0] group_index;
  logic [3:0] member_index [16];

  // two-level find-first
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |free_map[16*g +: 16];
    end
  end

  always_comb begin
    group_first = group_any & ~(group_any - 16'd1);
    group_index = '0;
    for (int g = 0; g < 16; g++) begin
      if (group_first[g]) begin
        group_index = 4'(g);
      end
    end
  end

  always_comb begin
    found = '0;
    for (int g = 0; g < 16; g++) begin
      logic [15:0] members;
      members = free_map[16*g +: 16];
      found[16*g +: 16] = members & ~(members - 16'd1) & {16{group_first[g]}};
      member_index[g] = '0;
      for (int m = 15; m >= 0; m--) begin
        if (members[m]) begin
          member_index[g] = 4'(m);
        end
      end
    end
  end

  assign found_any = |group_any;
  assign found_chunk = {group_index, member_index[group_index]};

  // ready entries
  logic ready0;
  logic ready1;
  logic [7:0] chunk0;
  logic [7:0] chunk1;
  logic refill;

  assign take_valid = ready0;
  assign take_chunk = chunk0;
  assign refill = found_any && (!ready1 || take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready0 <= 1'b0;
      ready1 <= 1'b0;
    end else begin
      if (take || !ready0) begin
        ready0 <= ready1 || refill;
        ready1 <= ready1 && refill;
      end else if (refill) begin
        ready1 <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take || !ready0) begin
      chunk0 <= ready1 ? chunk1 : found_chunk;
      chunk1 <= found_chunk;
    end else if (refill) begin
      chunk1 <= found_chunk;
    end
  end

  // map update
  logic [255:0] give_mask;

  always_comb begin
    give_mask = '0;
    give_mask[give_chunk] = give;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else if (refill) begin
      free_map <= (free_map & ~found) | give_mask;
    end else begin
      free_map <= free_map | give_mask;
    end
  end

  // free chunk count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 9'd256;
    end else if (give && !take) begin
      free_count <= free_count + 9'd1;
    end else if (take && !give) begin
      free_count <= free_count - 9'd1;
    end
  end

endmodule
