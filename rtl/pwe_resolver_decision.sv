module pwe_resolver_decision (
  input  logic                 from_pseudowire,
  input  logic [10:0]          source,
  input  logic [7:0]           instance_number,
  input  logic                 source_group,
  input  logic                 short_frame,
  input  logic                 learn_allowed,
  input  logic                 learn_enable,

  input  logic                 instance_valid,
  input  logic                 instance_learn,
  input  logic                 point_to_point,
  input  logic [7:0]           flood_list,
  input  logic [10:0]          destination,
  input  logic                 known,
  input  logic                 members,

  input  logic                 source_hit,
  input  logic [10:0]          source_entry,
  input  logic [1:0]           source_age,
  input  logic                 source_static,

  output logic                 drop,
  output logic                 flood,
  output pwe_pkg::descriptor_t descriptor,
  output logic                 learn
);

  logic hairpin;
  logic split;
  logic learn_gate;
  logic source_stale;

  // forwarding
  assign hairpin = known & (destination == source);
  assign split = known & from_pseudowire & destination[10];
  assign flood = ~known | split;
  assign drop = ~instance_valid | hairpin | (flood & ~members);
  assign descriptor = {source, from_pseudowire, flood_list, instance_number, destination, flood};

  // learning
  assign learn_gate = learn_enable & instance_valid & instance_learn & ~point_to_point & learn_allowed & ~short_frame & ~source_group;
  assign source_stale = ~source_static & ((source_entry != source) | (source_age != 2'd0));
  assign learn = learn_gate & (~source_hit | source_stale);

endmodule
