  import pwe_ref_model::*;
  import pwe_tb_stream::*;

  // clocks and resets
  real period_ns;
  real pclk_period_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  // the bench's own state starts defined, since gate-level runs fill every variable at random
  longint cycle = 0;
  longint pcycle = 0;
  int epoch = 0;
  bit reset_window = 1'b1;

  initial begin
    period_ns = 0.711111;
    void'($value$plusargs("period_ns=%f", period_ns));
    pclk_period_ns = 10.0;
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 0;
    #(1.3);
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge pclk)
    pcycle <= pcycle + 1;

  // ports
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic [255:0] acc_in_tdata;
  logic [31:0] acc_in_tkeep;
  logic acc_in_tlast;
  logic [19:0] acc_in_tuser;
  logic acc_in_tvalid = 1'b0;
  logic acc_in_tready;

  logic [255:0] net_in_tdata;
  logic [31:0] net_in_tkeep;
  logic net_in_tlast;
  logic [1:0] net_in_tuser;
  logic net_in_tvalid = 1'b0;
  logic net_in_tready;

  logic [255:0] tm_in_tdata;
  logic [31:0] tm_in_tkeep;
  logic tm_in_tlast;
  logic [25:0] tm_in_tuser;
  logic tm_in_tvalid = 1'b0;
  logic tm_in_tready;

  logic [255:0] net_out_tdata;
  logic [31:0] net_out_tkeep;
  logic net_out_tlast;
  logic [1:0] net_out_tuser;
  logic net_out_tvalid;
  logic net_out_tready;

  logic [255:0] tm_ac_out_tdata;
  logic [31:0] tm_ac_out_tkeep;
  logic tm_ac_out_tlast;
  logic [41:0] tm_ac_out_tuser;
  logic tm_ac_out_tvalid;
  logic tm_ac_out_tready;

  logic [255:0] tm_pw_out_tdata;
  logic [31:0] tm_pw_out_tkeep;
  logic tm_pw_out_tlast;
  logic [41:0] tm_pw_out_tuser;
  logic tm_pw_out_tvalid;
  logic tm_pw_out_tready;

  logic [15:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // bench state
  int bench_errors;
  longint watchdog_cycles;
  string test_name;

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 40)
      $display("BENCH ERROR at cycle %0d: %s", cycle, text);
  endfunction

  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      $display("BENCH ERROR watchdog: test %s still running at cycle %0d", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end

  // stream sources
  stream_source acc_source = new("acc_in");
  stream_source net_source = new("net_in");
  stream_source tm_source = new("tm_in");

  always @(posedge clk) begin
    bit valid;
    logic [255:0] data;
    logic [31:0] keep;
    bit last;
    logic [41:0] user;
    acc_source.step(acc_in_tvalid && acc_in_tready, epoch, cycle, valid, data, keep, last, user);
    acc_in_tvalid <= valid;
    acc_in_tdata <= data;
    acc_in_tkeep <= keep;
    acc_in_tlast <= last;
    acc_in_tuser <= user[19:0];
    while (acc_source.done.size() != 0)
      access_frame_taken(acc_source.done.pop_front());
  end

  always @(posedge clk) begin
    bit valid;
    logic [255:0] data;
    logic [31:0] keep;
    bit last;
    logic [41:0] user;
    net_source.step(net_in_tvalid && net_in_tready, epoch, cycle, valid, data, keep, last, user);
    net_in_tvalid <= valid;
    net_in_tdata <= data;
    net_in_tkeep <= keep;
    net_in_tlast <= last;
    net_in_tuser <= user[1:0];
    while (net_source.done.size() != 0)
      network_frame_taken(net_source.done.pop_front());
  end

  always @(posedge clk) begin
    bit valid;
    logic [255:0] data;
    logic [31:0] keep;
    bit last;
    logic [41:0] user;
    tm_source.step(tm_in_tvalid && tm_in_tready, epoch, cycle, valid, data, keep, last, user);
    tm_in_tvalid <= valid;
    tm_in_tdata <= data;
    tm_in_tkeep <= keep;
    tm_in_tlast <= last;
    tm_in_tuser <= user[25:0];
    while (tm_source.done.size() != 0)
      transmit_frame_taken(tm_source.done.pop_front());
  end

  // no beat is taken while the block is in reset
  always @(posedge clk)
    if (reset_window && cycle >= reset_block_cycle && cycle < no_accept_until) begin
      if (acc_in_tvalid && acc_in_tready)
        fail("acc_in took a beat during reset");
      if (net_in_tvalid && net_in_tready)
        fail("net_in took a beat during reset");
      if (tm_in_tvalid && tm_in_tready)
        fail("tm_in took a beat during reset");
    end

  // output monitors with random backpressure
  stream_sink tm_ac_sink = new("tm_ac_out", 40);
  stream_sink tm_pw_sink = new("tm_pw_out", 40);
  stream_sink net_out_sink = new("net_out", 0);
  int tm_ac_ready_pct;
  int tm_pw_ready_pct;
  int net_out_ready_pct;

  always @(posedge clk) begin
    tm_ac_sink.sample(tm_ac_out_tvalid, tm_ac_out_tready, tm_ac_out_tdata, tm_ac_out_tkeep, tm_ac_out_tlast,
                      tm_ac_out_tuser, epoch, cycle, reset_window);
    tm_ac_out_tready <= $urandom_range(99) < tm_ac_ready_pct;
    while (tm_ac_sink.done.size() != 0)
      access_frame_out(tm_ac_sink.done.pop_front());
  end

  always @(posedge clk) begin
    tm_pw_sink.sample(tm_pw_out_tvalid, tm_pw_out_tready, tm_pw_out_tdata, tm_pw_out_tkeep, tm_pw_out_tlast,
                      tm_pw_out_tuser, epoch, cycle, reset_window);
    tm_pw_out_tready <= $urandom_range(99) < tm_pw_ready_pct;
    while (tm_pw_sink.done.size() != 0)
      network_frame_out(tm_pw_sink.done.pop_front());
  end

  always @(posedge clk) begin
    net_out_sink.sample(net_out_tvalid, net_out_tready, net_out_tdata, net_out_tkeep, net_out_tlast,
                        {40'd0, net_out_tuser}, epoch, cycle, reset_window);
    net_out_tready <= $urandom_range(99) < net_out_ready_pct;
    while (net_out_sink.done.size() != 0)
      transmit_frame_out(net_out_sink.done.pop_front());
  end

  function automatic void set_ready(int percent);
    tm_ac_ready_pct = percent;
    tm_pw_ready_pct = percent;
    net_out_ready_pct = percent;
  endfunction

  always @(posedge pclk)
    if ($test$plusargs("trace_apb"))
      $display("TRACE pclk %0d presetn %b psel %b penable %b pwrite %b paddr %h pwdata %h | pready %b pslverr %b prdata %h",
               pcycle, presetn, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_pready, apb_pslverr, apb_prdata);

  // set when presetn cuts an apb access short
  bit apb_aborted;

  // read data only with apb_pready on a read, an error only with apb_pready
  always @(posedge pclk)
    if (pcycle > 12) begin
      if (!apb_pready && apb_prdata !== 32'd0)
        fail($sformatf("apb_prdata %h without apb_pready at pclk %0d", apb_prdata, pcycle));
      if (apb_pready && (apb_pwrite || apb_pslverr) && apb_prdata !== 32'd0)
        fail($sformatf("apb_prdata %h on a write or an error at pclk %0d", apb_prdata, pcycle));
      if (apb_pslverr && !apb_pready)
        fail($sformatf("apb_pslverr without apb_pready at pclk %0d", pcycle));
    end

  // model and scoreboards
  pwe_model model = new(REORDER_CONTEXTS);
  scoreboard ac_board = new("tm_ac_out", 40);
  scoreboard pw_board = new("tm_pw_out", 40);
  scoreboard net_board = new("net_out", 0);

  function automatic void expect_all(scoreboard board, ref_frame frames[$]);
    foreach (frames[i])
      board.expect_frame(frames[i].key, frames[i]);
  endfunction

  function automatic void access_frame_taken(tb_frame f);
    ref_frame out[$];
    if (!whole_frame(f))
      return;
    model.access_in(f.bytes, f.fields[9:0], f.fields[17:10], f.error, f.first_cycle, f.last_cycle, out);
    expect_all(ac_board, out);
  endfunction

  function automatic void network_frame_taken(tb_frame f);
    ref_frame out[$];
    if (!whole_frame(f))
      return;
    model.network_in(f.bytes, f.error, f.first_cycle, f.last_cycle, out);
    expect_all(pw_board, out);
  endfunction

  function automatic void transmit_frame_taken(tb_frame f);
    ref_frame out[$];
    if (!whole_frame(f))
      return;
    model.transmit_in(f.bytes, f.fields[9:0], f.fields[23:10], f.error, f.first_cycle, f.last_cycle, out);
    expect_all(net_board, out);
  endfunction

  function automatic void access_frame_out(rx_frame f);
    ac_board.check(0, f);
  endfunction

  function automatic void network_frame_out(rx_frame f);
    pw_board.check(int'(f.fields[38:29]), f);
  endfunction

  function automatic void transmit_frame_out(rx_frame f);
    net_board.check(0, f);
  endfunction

  // resets
  longint reset_block_cycle;
  longint reset_fall_cycle;
  longint no_accept_until;

  function automatic void clk_reset_asserted();
    epoch++;
    reset_window = 1;
    reset_fall_cycle = cycle;
    reset_block_cycle = cycle + 3;
    no_accept_until = 64'h7fff_ffff_ffff_ffff;
    ac_board.make_optional();
    pw_board.make_optional();
    net_board.make_optional();
    model.clk_reset();
  endfunction

  // a frame counts only when all of it was taken after the block left reset
  function automatic bit whole_frame(tb_frame f);
    return f.first_epoch == f.last_epoch && f.first_cycle >= reset_block_cycle && f.first_cycle >= no_accept_until;
  endfunction

  `include "pwe_tb_tests.svh"

  pwe_tests tests = new();

  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    tm_ac_out_tready = 1'b0;
    tm_pw_out_tready = 1'b0;
    net_out_tready = 1'b0;
    set_ready(100);
    watchdog_cycles = 150000;
    reset_block_cycle = 0;
    no_accept_until = 64'h7fff_ffff_ffff_ffff;
    reset_window = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed))
        void'($urandom(seed));
    end

    // power-on reset of both domains
    repeat (8) @(posedge pclk);
    #(pclk_period_ns * 0.4);
    presetn = 1'b1;
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    no_accept_until = cycle + 3 + 2048;
    tests.wait_block_ready();

    tests.run_test();
    tests.finish_run();
  end
