module pwe_access_rx (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       in_valid,
  output logic                       in_ready,
  input  pwe_pkg::beat_t             in_beat,
  input  logic [9:0]                 in_circuit,
  input  logic [7:0]                 in_instance,

  output logic                       out_valid,
  input  logic                       out_ready,
  output pwe_pkg::beat_t             out_beat,
  output logic [10:0]                out_source,
  output logic [55:0]                out_destination_key,
  output logic [55:0]                out_source_key,
  output logic                       out_destination_group,
  output logic                       out_source_group,
  output logic                       out_short,

  output logic [pwe_pkg::EVENTS-1:0] events
);

  logic       load;
  logic       beat_clock;
  logic [9:0] circuit;
  logic [7:0] instance_number;

  assign in_ready = ~out_valid | out_ready;
  assign load = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      events <= '0;
    end else begin
      if (in_ready) begin
        out_valid <= in_valid;
      end
      events <= '0;
      events[pwe_pkg::EV_ACCESS_FRAME] <= load & in_beat.first;
    end
  end

  // beat register
  pwe_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (load),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gclk        (beat_clock)
  );

  // the gate is the load enable, so the register has no hold multiplexer
  always_ff @(posedge beat_clock) begin
    out_beat <= in_beat;
    circuit <= in_circuit;
    instance_number <= in_instance;
  end

  // lookup keys
  pwe_mac_keys u_keys (
    .data              (out_beat.data[95:0]),
    .byte_11_kept      (out_beat.keep[11]),
    .instance_number   (instance_number),
    .destination_key   (out_destination_key),
    .source_key        (out_source_key),
    .destination_group (out_destination_group),
    .source_group      (out_source_group),
    .short_frame       (out_short)
  );

  assign out_source = {1'b0, circuit};

endmodule
