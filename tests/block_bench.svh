logic clk;
logic pclk;
logic rst_n;
logic presetn;
logic scan_en;
logic test_mode;
logic [15:0] scan_in;
logic [15:0] scan_out;

logic [255:0] acc_in_tdata;
logic [31:0] acc_in_tkeep;
logic acc_in_tlast;
logic [19:0] acc_in_tuser;
logic acc_in_tvalid;
logic acc_in_tready;
logic [255:0] net_in_tdata;
logic [31:0] net_in_tkeep;
logic net_in_tlast;
logic [1:0] net_in_tuser;
logic net_in_tvalid;
logic net_in_tready;
logic [255:0] net_out_tdata;
logic [31:0] net_out_tkeep;
logic net_out_tlast;
logic [1:0] net_out_tuser;
logic net_out_tvalid;
logic net_out_tready;
logic [255:0] tm_in_tdata;
logic [31:0] tm_in_tkeep;
logic tm_in_tlast;
logic [25:0] tm_in_tuser;
logic tm_in_tvalid;
logic tm_in_tready;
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

goldeneye_pwe dut (.*);

// clocks low, both resets and both test controls at the given levels, every other input idle and defined
task automatic start_inputs(logic reset_n, logic test, logic sink_ready);
  clk = 1'b0;
  pclk = 1'b0;
  rst_n = reset_n;
  presetn = reset_n;
  scan_en = test;
  test_mode = test;
  scan_in = '0;
  acc_in_tdata = '0;
  acc_in_tkeep = '0;
  acc_in_tlast = 1'b0;
  acc_in_tuser = '0;
  acc_in_tvalid = 1'b0;
  net_in_tdata = '0;
  net_in_tkeep = '0;
  net_in_tlast = 1'b0;
  net_in_tuser = '0;
  net_in_tvalid = 1'b0;
  net_out_tready = sink_ready;
  tm_in_tdata = '0;
  tm_in_tkeep = '0;
  tm_in_tlast = 1'b0;
  tm_in_tuser = '0;
  tm_in_tvalid = 1'b0;
  tm_ac_out_tready = sink_ready;
  tm_pw_out_tready = sink_ready;
  apb_paddr = '0;
  apb_psel = 1'b0;
  apb_penable = 1'b0;
  apb_pwrite = 1'b0;
  apb_pwdata = '0;
endtask

// verdict line, last in the log
task automatic finish_bench(int errors, string failure);
  if (errors != 0) begin
    $error("%0d %s", errors, failure);
    $display("BENCH FAIL");
  end else begin
    $display("BENCH PASS");
  end
  $finish;
endtask
