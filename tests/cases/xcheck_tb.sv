`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 0.943;
  localparam real PCLK_PERIOD = 4.0;
  localparam real DRIVE = 0.05;
  localparam real SAMPLE = 0.10;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 200;
  localparam int TIMEOUT_CYCLES = 100;

  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           cmd_valid = 1'b0;
  logic [127:0]   cmd_data = '0;
  logic           cmd_ready;
  logic           l1_req_valid;
  logic [47:0]    l1_req_data;
  logic           l1_req_ready = 1'b1;
  logic           ret_valid = 1'b0;
  logic [7:0]     ret_tag = '0;
  logic [255:0]   ret_data = '0;
  logic           ret_credit;
  logic           wb_n_valid;
  logic           wb_s_valid;
  logic           wb_n_last;
  logic           wb_s_last;
  logic [1:0]     wb_n_comp;
  logic [1:0]     wb_s_comp;
  logic [15:0]    wb_n_dest;
  logic [15:0]    wb_s_dest;
  logic [15:0]    wb_n_mask;
  logic [15:0]    wb_s_mask;
  logic [511:0]   wb_n_data;
  logic [511:0]   wb_s_data;
  logic           pclk = 1'b0;
  logic           presetn = 1'b0;
  logic           apb_psel = 1'b0;
  logic           apb_penable = 1'b0;
  logic           apb_pwrite = 1'b0;
  logic [11:0]    apb_paddr = '0;
  logic [31:0]    apb_pwdata = '0;
  logic [31:0]    apb_prdata;
  logic           apb_pready;
  logic           apb_pslverr;
  logic           scan_en = 1'b0;
  logic [35:0]    scan_in = '0;
  logic [35:0]    scan_out;

  tbl_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_data     (cmd_data),
    .cmd_ready    (cmd_ready),
    .l1_req_valid (l1_req_valid),
    .l1_req_data  (l1_req_data),
    .l1_req_ready (l1_req_ready),
    .ret_valid    (ret_valid),
    .ret_tag      (ret_tag),
    .ret_data     (ret_data),
    .ret_credit   (ret_credit),
    .wb_n_valid   (wb_n_valid),
    .wb_s_valid   (wb_s_valid),
    .wb_n_last    (wb_n_last),
    .wb_s_last    (wb_s_last),
    .wb_n_comp    (wb_n_comp),
    .wb_s_comp    (wb_s_comp),
    .wb_n_dest    (wb_n_dest),
    .wb_s_dest    (wb_s_dest),
    .wb_n_mask    (wb_n_mask),
    .wb_s_mask    (wb_s_mask),
    .wb_n_data    (wb_n_data),
    .wb_s_data    (wb_s_data),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #1.313;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // edge counts from time 0, where both resets fall
  int clk_edges = 0;
  int pclk_edges = 0;

  always @(posedge clk) clk_edges <= clk_edges + 1;
  always @(posedge pclk) pclk_edges <= pclk_edges + 1;

  // unknown checks
  // ready, credit and the valids are checked from the third edge after rst_n falls, and the other
  // outputs from the last edge of each reset's minimum length
  int samples = 0;
  int unknowns = 0;
  int last_beats = 0;
  int credits = 0;
  bit checking = 1'b1;

  task automatic report_unknown(input string name, input string value);
    unknowns++;
    if (unknowns <= 10) begin
      $display("unknown %s = %s at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(posedge clk) begin
    #SAMPLE;
    if (checking && clk_edges >= 3) begin
      samples++;
      if ($isunknown(cmd_ready)) report_unknown("cmd_ready", $sformatf("%b", cmd_ready));
      if ($isunknown(l1_req_valid)) report_unknown("l1_req_valid", $sformatf("%b", l1_req_valid));
      if ($isunknown(ret_credit)) report_unknown("ret_credit", $sformatf("%b", ret_credit));
      if ($isunknown(wb_n_valid)) report_unknown("wb_n_valid", $sformatf("%b", wb_n_valid));
      if ($isunknown(wb_s_valid)) report_unknown("wb_s_valid", $sformatf("%b", wb_s_valid));
    end
    if (checking && clk_edges >= CORE_RESET_CYCLES) begin
      if ($isunknown(wb_n_last)) report_unknown("wb_n_last", $sformatf("%b", wb_n_last));
      if ($isunknown(wb_s_last)) report_unknown("wb_s_last", $sformatf("%b", wb_s_last));
      if ($isunknown(wb_n_mask)) report_unknown("wb_n_mask", $sformatf("%b", wb_n_mask));
      if ($isunknown(wb_s_mask)) report_unknown("wb_s_mask", $sformatf("%b", wb_s_mask));
      last_beats += (wb_n_valid === 1'b1 && wb_n_last === 1'b1);
      credits += (ret_credit === 1'b1);
    end
  end

  always @(posedge pclk) begin
    #SAMPLE;
    if (checking && pclk_edges >= APB_RESET_CYCLES) begin
      samples++;
      if ($isunknown(apb_pready)) report_unknown("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
    end
  end

  // stimulus
  int apb_transfers = 0;
  int beats_sent = 0;
  bit stalled = 1'b0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int wait_cycles;
    @(posedge pclk);
    #DRIVE;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #DRIVE;
    apb_penable = 1'b1;
    wait_cycles = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && wait_cycles < TIMEOUT_CYCLES) begin
      wait_cycles++;
      @(posedge pclk);
    end
    stalled |= (wait_cycles == TIMEOUT_CYCLES);
    apb_transfers += (wait_cycles < TIMEOUT_CYCLES);
    #DRIVE;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic send_beat(input logic [127:0] beat);
    int wait_cycles;
    cmd_valid = 1'b1;
    cmd_data = beat;
    wait_cycles = 0;
    @(posedge clk);
    while (cmd_ready !== 1'b1 && wait_cycles < TIMEOUT_CYCLES) begin
      wait_cycles++;
      @(posedge clk);
    end
    stalled |= (wait_cycles == TIMEOUT_CYCLES);
    beats_sent += (wait_cycles < TIMEOUT_CYCLES);
    #DRIVE;
    cmd_valid = 1'b0;
  endtask

  // both resets fall at time 0 and are held for exactly their minimum lengths
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #DRIVE;
    rst_n = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    #DRIVE;
    presetn = 1'b1;
  end

  // one format write, one counter read, and one wave with an empty exec mask, which gets exactly
  // one empty last beat without any L1 traffic
  initial begin
    logic [127:0] header;

    wait (rst_n && presetn);
    apb_access(1'b1, 12'h000, 32'h0000_0006);
    apb_access(1'b0, 12'h040, 32'h0);

    header = '0;
    header[126:111] = 16'h00A5;
    @(posedge clk);
    #DRIVE;
    send_beat(header);
    repeat (8) send_beat('0);

    repeat (RUN_CYCLES) @(posedge clk);
    checking = 1'b0;

    $display("xcheck_samples %0d", samples);
    $display("xcheck_unknowns %0d", unknowns);
    $display("xcheck_apb_transfers %0d", apb_transfers);
    $display("xcheck_command_beats %0d", beats_sent);
    $display("xcheck_last_beats %0d", last_beats);
    $display("xcheck_credits %0d", credits);
    if (unknowns == 0 && !stalled && apb_transfers == 2 && beats_sent == 9 && last_beats == 1 && credits == 8) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
