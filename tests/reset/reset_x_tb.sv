module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_HALF = 0.3555;
  localparam real PCLK_HALF = 5.0;
  localparam int PRESET_CYCLES = 4;
  localparam int RUN_CYCLES = 2600;

  `include "../block_bench.svh"

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  // control outputs of each clock
  logic [5:0] stream_controls;
  logic [33:0] apb_controls;
  assign stream_controls = {acc_in_tready, net_in_tready, tm_in_tready, net_out_tvalid, tm_ac_out_tvalid,
                            tm_pw_out_tvalid};
  assign apb_controls = {apb_pready, apb_pslverr, apb_prdata};

  localparam string STREAM_NAMES [6] = '{"acc_in_tready", "net_in_tready", "tm_in_tready", "net_out_tvalid",
                                         "tm_ac_out_tvalid", "tm_pw_out_tvalid"};

  // checking starts once each reset has acted: the fourth edge that samples it low
  int clk_edges_low = 0;
  int pclk_edges_low = 0;
  int clk_checks = 0;
  int pclk_checks = 0;
  int errors = 0;
  int released_edges = 0;
  int ready_edge = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      clk_edges_low++;
    end else begin
      released_edges++;
    end
  end

  // first edge after which every input tready is high, counted from the first edge that samples rst_n high
  always @(negedge clk) begin
    if (rst_n && ready_edge < 0 && {acc_in_tready, net_in_tready, tm_in_tready} === 3'b111) begin
      ready_edge = released_edges - 1;
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      pclk_edges_low++;
    end
  end

  always @(negedge clk) begin
    if (clk_edges_low == 1) begin
      $display("after the first clk edge: stream controls %b", stream_controls);
    end
    if (clk_edges_low >= 4) begin
      clk_checks++;
      for (int index = 0; index < 6; index++) begin
        if ($isunknown(stream_controls[5 - index])) begin
          errors++;
          if (errors <= 20) begin
            $display("%t: %s is %b", $realtime, STREAM_NAMES[index], stream_controls[5 - index]);
          end
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (pclk_edges_low == 1) begin
      $display("after the first pclk edge: apb controls %b", apb_controls);
    end
    if (pclk_edges_low >= 4) begin
      pclk_checks++;
      if ($isunknown(apb_controls)) begin
        errors++;
        if (errors <= 20) begin
          $display("%t: apb_pready %b, apb_pslverr %b, apb_prdata %h", $realtime, apb_pready, apb_pslverr,
                   apb_prdata);
        end
      end
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 12);
    start_inputs(1'b0, 1'b0, 1'b1);

    repeat (PRESET_CYCLES) @(posedge pclk);
    #1;
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    #(CLK_HALF);

    // the run must reach the end of the table sweep
    if ({acc_in_tready, net_in_tready, tm_in_tready} !== 3'b111) begin
      errors++;
      $display("input tready %b after %0d cycles", {acc_in_tready, net_in_tready, tm_in_tready}, RUN_CYCLES);
    end
    $display("every input tready high after edge R0 + %0d", ready_edge);
    $display("%0d clk and %0d pclk samples of the control outputs", clk_checks, pclk_checks);
    finish_bench(errors, "unknown control outputs after reset");
  end

endmodule
