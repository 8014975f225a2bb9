// Four-state reset testbench

`timescale 1ps / 1ps

module fourstate_tb;

  localparam int CLK_HALF = 357;
  localparam int HCLK_HALF = 1000;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 200;
  localparam int RUN_CYCLES = 400;

  logic           clk;
  logic           hclk;
  logic           rst_n;
  logic           hrst_n;

  logic [7:0]     a_ret_valid;
  logic [1:0]     a_ret_tid;
  logic [1023:0]  a_ret_rec;
  logic [31:0]    a_ret_par;
  logic [15:0]    a_ret_crd;
  logic [3:0]     a_ret_clear;
  logic [1:0]     a_vrd_valid;
  logic [3:0]     a_vrd_tid;
  logic [23:0]    a_vrd_seq;
  logic [1:0]     a_vrd_mismatch;
  logic           a_rst_valid;
  logic [1:0]     a_rst_tid;
  logic [3:0]     a_rst_index;
  logic [255:0]   a_rst_data;
  logic           a_rst_last;
  logic           a_log_valid;
  logic [1:0]     a_log_tid;
  logic [11:0]    a_log_seq;
  logic [39:0]    a_log_addr;
  logic [63:0]    a_log_data;
  logic [3:0]     a_log_drained;
  logic [3:0]     a_log_crd;
  logic [3:0]     a_log_clear;
  logic [3:0]     a_log_flush;
  logic           a_rpl_valid;
  logic [39:0]    a_rpl_addr;
  logic [63:0]    a_rpl_data;
  logic           a_rpl_ready;

  logic [7:0]     b_ret_valid;
  logic [1:0]     b_ret_tid;
  logic [1023:0]  b_ret_rec;
  logic [31:0]    b_ret_par;
  logic [15:0]    b_ret_crd;
  logic [3:0]     b_ret_clear;
  logic [1:0]     b_vrd_valid;
  logic [3:0]     b_vrd_tid;
  logic [23:0]    b_vrd_seq;
  logic [1:0]     b_vrd_mismatch;
  logic           b_rst_valid;
  logic [1:0]     b_rst_tid;
  logic [3:0]     b_rst_index;
  logic [255:0]   b_rst_data;
  logic           b_rst_last;
  logic           b_log_valid;
  logic [1:0]     b_log_tid;
  logic [11:0]    b_log_seq;
  logic [39:0]    b_log_addr;
  logic [63:0]    b_log_data;
  logic [3:0]     b_log_drained;
  logic [3:0]     b_log_crd;
  logic [3:0]     b_log_clear;
  logic [3:0]     b_log_flush;
  logic           b_rpl_valid;
  logic [39:0]    b_rpl_addr;
  logic [63:0]    b_rpl_data;
  logic           b_rpl_ready;

  logic           ahb_hsel;
  logic [7:0]     ahb_haddr;
  logic [1:0]     ahb_htrans;
  logic           ahb_hwrite;
  logic [2:0]     ahb_hsize;
  logic [31:0]    ahb_hwdata;
  logic           ahb_hready;
  logic           ahb_hreadyout;
  logic           ahb_hresp;
  logic [31:0]    ahb_hrdata;

  logic           ras_valid;
  logic [2:0]     ras_class;
  logic [1:0]     ras_pair;
  logic           ras_fatal;

  logic           tst_mode;
  logic           tst_scan_en;
  logic [23:0]    tst_si;
  logic [23:0]    tst_so;
  logic           tst_mbist_en;
  logic           tst_mbist_start;
  logic           tst_mbist_done;
  logic           tst_mbist_fail;

  bit             checking;
  int             checked_cycles;
  int             failures;
  int             judged;
  bit             started_unknown;

  vidalia_rcu u_dut (.*);

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_HALF / 3);
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // Count the samples and the unknown ones of each judged output
  int             samples [string];
  int             unknown [string];
  time            first_unknown [string];

  function automatic void note(string name, bit is_unknown);
    if (!samples.exists(name)) begin
      samples[name] = 0;
      unknown[name] = 0;
    end
    samples[name]++;
    if (is_unknown) begin
      if (unknown[name] == 0) begin
        first_unknown[name] = $time;
      end
      unknown[name]++;
    end
  endfunction

  function automatic bit unknown_in(logic [1023:0] value, int width);
    logic [1023:0] mask;
    mask = (1024'(1) << width) - 1;
    return $isunknown(value & mask);
  endfunction

  function automatic void judge(string name, logic [1023:0] value, int width);
    note(name, unknown_in(value, width));
  endfunction

  // A payload is judged only while its valid is known and high
  function automatic void judge_payload(string name, logic valid, logic [1023:0] value, int width);
    if (valid === 1'b1) begin
      note(name, unknown_in(value, width));
    end
  endfunction

  // Check the clk-domain outputs between rising edges
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      judge("a_ret_crd", a_ret_crd, 16);
      judge("a_ret_clear", a_ret_clear, 4);
      judge("a_vrd_valid", a_vrd_valid, 2);
      judge("a_rst_valid", a_rst_valid, 1);
      judge("a_rst_last", a_rst_last, 1);
      judge("a_log_crd", a_log_crd, 4);
      judge("a_log_clear", a_log_clear, 4);
      judge("a_log_flush", a_log_flush, 4);
      judge("a_rpl_valid", a_rpl_valid, 1);
      judge("b_ret_crd", b_ret_crd, 16);
      judge("b_ret_clear", b_ret_clear, 4);
      judge("b_vrd_valid", b_vrd_valid, 2);
      judge("b_rst_valid", b_rst_valid, 1);
      judge("b_rst_last", b_rst_last, 1);
      judge("b_log_crd", b_log_crd, 4);
      judge("b_log_clear", b_log_clear, 4);
      judge("b_log_flush", b_log_flush, 4);
      judge("b_rpl_valid", b_rpl_valid, 1);
      judge("ras_valid", ras_valid, 1);
      judge("ras_fatal", ras_fatal, 1);
      judge("tst_mbist_done", tst_mbist_done, 1);
      judge("tst_mbist_fail", tst_mbist_fail, 1);
      judge("tst_so", tst_so, 24);
      for (int slot = 0; slot < 2; slot++) begin
        judge_payload($sformatf("a_vrd_tid[%0d]", slot), a_vrd_valid[slot], a_vrd_tid[2*slot +: 2], 2);
        judge_payload($sformatf("a_vrd_seq[%0d]", slot), a_vrd_valid[slot], a_vrd_seq[12*slot +: 12], 12);
        judge_payload($sformatf("a_vrd_mismatch[%0d]", slot), a_vrd_valid[slot], a_vrd_mismatch[slot], 1);
        judge_payload($sformatf("b_vrd_tid[%0d]", slot), b_vrd_valid[slot], b_vrd_tid[2*slot +: 2], 2);
        judge_payload($sformatf("b_vrd_seq[%0d]", slot), b_vrd_valid[slot], b_vrd_seq[12*slot +: 12], 12);
        judge_payload($sformatf("b_vrd_mismatch[%0d]", slot), b_vrd_valid[slot], b_vrd_mismatch[slot], 1);
      end
      judge_payload("a_rst_tid", a_rst_valid, a_rst_tid, 2);
      judge_payload("a_rst_index", a_rst_valid, a_rst_index, 4);
      judge_payload("b_rst_tid", b_rst_valid, b_rst_tid, 2);
      judge_payload("b_rst_index", b_rst_valid, b_rst_index, 4);
      judge_payload("a_rpl_addr", a_rpl_valid, a_rpl_addr, 40);
      judge_payload("b_rpl_addr", b_rpl_valid, b_rpl_addr, 40);
      judge_payload("ras_class", ras_valid, ras_class, 3);
      judge_payload("ras_pair", ras_valid, ras_pair, 2);
    end
  end

  // Check the hclk-domain outputs between rising edges
  always @(negedge hclk) begin
    if (checking) begin
      judge("ahb_hreadyout", ahb_hreadyout, 1);
      judge("ahb_hresp", ahb_hresp, 1);
    end
  end

  // Single slave on the bus
  assign ahb_hready = (ahb_hreadyout !== 1'b0);

  // One AHB-Lite word transfer; returns the read data
  task automatic ahb_transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    do @(posedge hclk); while (ahb_hready !== 1'b1);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'h0;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    read_data = ahb_hrdata;
    #1;
    ahb_hwdata = 32'h0;
  endtask

  // Stimulus
  initial begin
    logic [31:0] read_data;

    // Hold every input at a defined value
    a_ret_valid = '0;
    a_ret_tid = '0;
    a_ret_rec = '0;
    a_ret_par = '0;
    a_log_valid = 1'b0;
    a_log_tid = '0;
    a_log_seq = '0;
    a_log_addr = '0;
    a_log_data = '0;
    a_log_drained = '0;
    a_rpl_ready = 1'b1;
    b_ret_valid = '0;
    b_ret_tid = '0;
    b_ret_rec = '0;
    b_ret_par = '0;
    b_log_valid = 1'b0;
    b_log_tid = '0;
    b_log_seq = '0;
    b_log_addr = '0;
    b_log_data = '0;
    b_log_drained = '0;
    b_rpl_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    tst_mode = 1'b0;
    tst_scan_en = 1'b0;
    tst_si = '0;
    tst_mbist_en = 1'b0;
    tst_mbist_start = 1'b0;
    checking = 1'b0;
    checked_cycles = 0;
    failures = 0;

    // Apply both resets with the clocks running
    // The design's assertions are held off until the resets are released:
    // their disable term is the synchronized reset, which is X for the first
    // two edges.
    $assertoff(0, u_dut);
    rst_n = 1'b0;
    hrst_n = 1'b0;

    // See that the run starts from X
    #1;
    started_unknown = $isunknown({a_ret_crd, a_ret_clear, a_vrd_valid, b_ret_crd, b_ret_clear, b_vrd_valid,
                                  ras_valid, ras_fatal, tst_mbist_done, tst_mbist_fail});
    $display("fourstate: resets applied for %0d clk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_HALF / 2);
    rst_n = 1'b1;
    @(posedge hclk);
    #(HCLK_HALF / 2);
    hrst_n = 1'b1;
    $display("fourstate: resets released at %0t ps", $time);
    $asserton(0, u_dut);

    // Check from the first edge after release on
    @(posedge clk);
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("fourstate: %0d idle cycles after reset checked", checked_cycles);

    // Enable every pair, then read STATUS
    ahb_transfer(1'b1, 8'h04, 32'h0000_000f, read_data);
    $display("fourstate: CTRL written, every pair enabled");
    ahb_transfer(1'b0, 8'h08, 32'h0, read_data);
    $display("fourstate: STATUS reads %h", read_data);
    note("ahb_hrdata (STATUS read)", $isunknown(read_data));
    repeat (RUN_CYCLES) @(posedge clk);
    $display("fourstate: %0d cycles checked in all", checked_cycles);

    // Verdict, one line an output
    checking = 1'b0;
    failures = started_unknown ? 0 : 1;
    judged = 1;
    $display("%s start: control outputs %s before the first clock edge", started_unknown ? "PASS" : "FAIL",
             started_unknown ? "are X" : "are already known, so the run did not start from X");
    foreach (samples[name]) begin
      judged++;
      if (unknown[name] == 0) begin
        $display("PASS %s: known in %0d samples", name, samples[name]);
      end
      else begin
        failures++;
        $display("FAIL %s: unknown in %0d of %0d samples, first at %0t ps", name, unknown[name], samples[name],
                 first_unknown[name]);
      end
    end
    $display("fourstate: %0d of %0d outputs failed", failures, judged);
    if (failures != 0) begin
      $error("fourstate: unknown control outputs");
    end
    $finish;
  end

endmodule
