// Four-state run of emt_top through both resets, with the control outputs watched for X and Z
module emt_reset_tb;
  import emt_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_REG_CYCLES = 16;
  localparam int RUN_CYCLES = 700;
  localparam int LOOKUP_CYCLE = 300;
  localparam int READY_WAIT_CYCLES = 2000;
  localparam int LOOKUP_COUNT = 24;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic                  lkp0_valid = 1'b0;
  logic                  lkp0_ready;
  logic [KEY_W-1:0]      lkp0_key = '0;
  logic [TAG_W-1:0]      lkp0_tag = '0;
  logic                  lkp1_valid = 1'b0;
  logic                  lkp1_ready;
  logic [KEY_W-1:0]      lkp1_key = '0;
  logic [TAG_W-1:0]      lkp1_tag = '0;
  logic                  res0_valid;
  logic                  res0_hit;
  logic                  res0_error;
  logic [RESULT_W-1:0]   res0_result;
  logic [TAG_W-1:0]      res0_tag;
  logic                  res1_valid;
  logic                  res1_hit;
  logic                  res1_error;
  logic [RESULT_W-1:0]   res1_result;
  logic [TAG_W-1:0]      res1_tag;
  logic                  reg_req = 1'b0;
  logic                  reg_write = 1'b0;
  logic [REG_ADDR_W-1:0] reg_addr = '0;
  logic [31:0]           reg_wdata = '0;
  logic                  reg_ack;
  logic [31:0]           reg_rdata;
  logic                  scan_en = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  emt_top dut (.*);

  // clocks: core 943 ps, register port 4 ns
  always #0.4715 clk = ~clk;
  always #2.0 reg_clk = ~reg_clk;

  // X and Z watch, armed once both resets have reached their registers
  logic armed = 1'b0;
  int unknown_count = 0;
  int results_seen = 0;
  int acks_seen = 0;

  always @(negedge clk) begin
    if (armed) begin
      if ($isunknown({lkp0_ready, lkp1_ready, res0_valid, res1_valid})) begin
        unknown_count++;
        if (unknown_count <= 20) begin
          $error("unknown control output at %0t: lkp0_ready=%b lkp1_ready=%b res0_valid=%b res1_valid=%b",
                 $time, lkp0_ready, lkp1_ready, res0_valid, res1_valid);
        end
      end
      results_seen += int'(res0_valid === 1'b1) + int'(res1_valid === 1'b1);
    end
  end

  always @(negedge reg_clk) begin
    if (armed) begin
      if ($isunknown(reg_ack)) begin
        unknown_count++;
        if (unknown_count <= 20) begin
          $error("unknown control output at %0t: reg_ack=%b", $time, reg_ack);
        end
      end
      acks_seen += int'(reg_ack === 1'b1);
    end
  end

  // lookups on both lanes, a new key every cycle
  task automatic offer_lookups();
    for (int wait_cycles = 0; wait_cycles < READY_WAIT_CYCLES; wait_cycles++) begin
      @(negedge clk);
      if (lkp0_ready === 1'b1 && lkp1_ready === 1'b1) begin
        break;
      end
    end
    for (int i = 0; i < LOOKUP_COUNT; i++) begin
      @(posedge clk);
      #0.1;
      lkp0_valid = 1'b1;
      lkp1_valid = 1'b1;
      lkp0_key = {32'h0bad_cafe, 32'(i), 32'h1234_5678};
      lkp1_key = {32'h5eed_f00d, 32'(i), 32'h8765_4321};
      lkp0_tag = 8'(i);
      lkp1_tag = 8'(i + 128);
    end
    @(posedge clk);
    #0.1;
    lkp0_valid = 1'b0;
    lkp1_valid = 1'b0;
  endtask

  // one register read, whose data must be known when it is acknowledged
  task automatic read_register(input int address);
    @(posedge reg_clk);
    #0.1;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = REG_ADDR_W'(address);
    repeat (64) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        if ($isunknown(reg_rdata)) begin
          unknown_count++;
          $error("unknown register data at %0t: address %0h reads %h", $time, address, reg_rdata);
        end
        break;
      end
    end
    @(posedge reg_clk);
    #0.1;
    reg_req = 1'b0;
  endtask

  initial begin
    // both resets together, released one after the other
    repeat (RESET_REG_CYCLES / 2) @(posedge reg_clk);
    armed = 1'b1;
    repeat (RESET_REG_CYCLES / 2) @(posedge reg_clk);
    #0.1;
    rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);
    #0.1;
    reg_rst_n = 1'b1;

    // register reads, then lookups once the clear has ended. CONTROL (0x15) is release 1.2's
    // and reads 0 in release 1.1.
    read_register(REG_STATUS);
    read_register('h15);
    repeat (LOOKUP_CYCLE) @(posedge clk);
    offer_lookups();
    read_register(REG_STATUS);
    repeat (RUN_CYCLES) @(posedge clk);

    $display("reset run: %0d unknown control outputs, %0d results, %0d register acknowledges",
             unknown_count, results_seen, acks_seen);
    if (unknown_count != 0) begin
      $error("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #40us;
    $error("RESET FAIL: watchdog");
    $finish;
  end

endmodule
