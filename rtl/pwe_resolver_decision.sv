module pwe_resolver_decision (
  input  logic                 from_pseudowire,
  input  logic [10:0]          source,
  input  logic [7:0]           instance_number,
  input  logic                 destination_group,
  input  logic                 source_group,
  input  logic                 short_frame,
  input  logic                 learn_allowed,
  input  logic                 learn_enable,

  input  logic                 instance_valid,
  input  logic                 instance_learn,
  input  logic                 point_to_point,
  input  logic [7:0]           flood_list,
  input  logic [10:0]          access_destination,
  input  logic [10:0]          network_destination,
  input  logic                 access_members,
  input  logic                 any_members,

  input  logic                 destination_hit,
  input  logic [10:0]          destination_entry,
  input  logic                 source_hit,
  input  logic [10:0]          source_entry,
  input  logic [1:0]           source_age,
  input  logic                 source_static,

  output logic                 drop,
  output logic                 flood,
  output pwe_pkg::descriptor_t descriptor,
  output logic                 learn
);

  logic [10:0] lookup_destination;
  logic [10:0] destination;
  logic        known;
  logic        hairpin;
  logic        split;
  logic        empty;
  logic        learn_gate;
  logic        source_stale;

  // forwarding
  assign lookup_destination = destination_hit ? destination_entry : 11'd0;
  assign destination = point_to_point ? (from_pseudowire ? network_destination : access_destination) : lookup_destination;
  assign known = point_to_point | (destination_hit & ~destination_group & ~short_frame);
  assign hairpin = known & (destination == source);
  assign split = known & from_pseudowire & destination[10];
  assign flood = ~known | split;
  assign empty = flood & ~(from_pseudowire ? access_members : any_members);
  assign drop = ~instance_valid | hairpin | empty;
  assign descriptor = {source, from_pseudowire, flood_list, instance_number, destination, flood};

  // learning
  assign learn_gate = learn_enable & instance_valid & instance_learn & ~point_to_point & learn_allowed & ~short_frame & ~source_group;
  assign source_stale = ~source_static & ((source_entry != source) | (source_age != 2'd0));
  assign learn = learn_gate & (~source_hit | source_stale);

endmodule
