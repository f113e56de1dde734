// ============================================================================
// xcheck_tb.v : four-state reset check of the control outputs
// ============================================================================

`timescale 1ps/1ps

module xcheck_tb;

  // Clocks
  reg core_clk = 1'b0;
  reg reg_clk  = 1'b0;

  always #472  core_clk = ~core_clk;
  always #5000 reg_clk  = ~reg_clk;

  // Stimulus
  // Every data input stays unknown for the whole run, so that an unknown on
  // a control output shows a path from data or from an unreset flop.
  reg          core_rst_n;
  reg          reg_rst_n;
  reg  [3:0]   plane_a_valid;
  reg  [3:0]   plane_b_valid;
  reg  [3:0]   voted_ready;
  reg          reg_req;
  reg          reg_write;
  reg  [7:0]   reg_addr;
  reg  [31:0]  reg_wdata;
  reg  [703:0] plane_a_flit = {704{1'bx}};
  reg  [703:0] plane_b_flit = {704{1'bx}};
  reg  [9:0]   scan_in      = {10{1'bx}};

  initial begin
    if ($test$plusargs("known_data")) begin
      plane_a_flit = 704'b0;
      plane_b_flit = 704'b0;
      scan_in      = 10'b0;
    end
  end

  wire [3:0]   plane_a_ready;
  wire [3:0]   plane_b_ready;
  wire [3:0]   voted_valid;
  wire [703:0] voted_flit;
  wire         fence_a;
  wire         fence_b;
  wire         fault_fatal;
  wire         fault_late;
  wire         fault_crc;
  wire         fault_owed;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [9:0]   scan_out;

  hollowware dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .plane_a_valid (plane_a_valid),
    .plane_a_flit  (plane_a_flit),
    .plane_a_ready (plane_a_ready),
    .plane_b_valid (plane_b_valid),
    .plane_b_flit  (plane_b_flit),
    .plane_b_ready (plane_b_ready),
    .voted_valid   (voted_valid),
    .voted_flit    (voted_flit),
    .voted_ready   (voted_ready),
    .fence_a       (fence_a),
    .fence_b       (fence_b),
    .fault_fatal   (fault_fatal),
    .fault_late    (fault_late),
    .fault_crc     (fault_crc),
    .fault_owed    (fault_owed),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_enable   (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Control outputs
  wire [21:0] core_controls = {plane_a_ready, plane_b_ready, voted_valid,
                               fence_a, fence_b, fault_fatal, fault_late,
                               fault_crc, fault_owed};

  reg     core_checking = 1'b0;
  reg     reg_checking  = 1'b0;
  integer unknown_cycles = 0;
  integer checked_cycles = 0;

  always @(posedge core_clk) begin
    #100;
    if (core_checking) begin
      checked_cycles = checked_cycles + 1;
      if (^core_controls === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles <= 10)
          $display("XCHECK unknown at %0t ps: ready_a=%b ready_b=%b voted_valid=%b fence=%b%b fault=%b%b%b%b",
                   $time, plane_a_ready, plane_b_ready, voted_valid, fence_a, fence_b,
                   fault_fatal, fault_late, fault_crc, fault_owed);
      end
    end
  end

  always @(posedge reg_clk) begin
    #100;
    if (reg_checking) begin
      checked_cycles = checked_cycles + 1;
      if (reg_ack === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles <= 10)
          $display("XCHECK unknown at %0t ps: reg_ack=%b", $time, reg_ack);
      end
    end
  end

  // Resets
  // Power-on from an unknown state: both resets start low together and are
  // released together after 4 reg_clk cycles, the longer of the two minimum
  // lengths. A core reset that ends before the reg_clk side has been reset
  // lets the core side sample an unknown request, which silicon recovers
  // from but a four-state simulation cannot. Each domain is checked from the
  // second edge after its reset has reached every register.
  integer core_cycle;
  integer reg_cycle;

  initial begin
    core_rst_n    = 1'b0;
    plane_a_valid = 4'b0;
    plane_b_valid = 4'b0;
    voted_ready   = 4'hf;
    if ($test$plusargs("skip_reset"))
      core_rst_n = 1'b1;
    for (core_cycle = 0; core_cycle < 6; core_cycle = core_cycle + 1)
      @(posedge core_clk);
    core_checking = 1'b1;
  end

  // Register reset and one read
  initial begin
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    reg_write = 1'bx;
    reg_addr  = 8'bx;
    reg_wdata = 32'bx;
    if ($test$plusargs("skip_reset"))
      reg_rst_n = 1'b1;
    for (reg_cycle = 0; reg_cycle < 4; reg_cycle = reg_cycle + 1)
      @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    @(posedge reg_clk);
    reg_checking = 1'b1;

    for (reg_cycle = 0; reg_cycle < 4; reg_cycle = reg_cycle + 1)
      @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr  = 8'h00;
    reg_req   = 1'b1;
    for (reg_cycle = 0; reg_cycle < 20 && reg_ack !== 1'b1; reg_cycle = reg_cycle + 1)
      @(negedge reg_clk);
    if (reg_ack !== 1'b1) begin
      $display("XCHECK no acknowledge to the register read");
      unknown_cycles = unknown_cycles + 1;
    end
    reg_req   = 1'b0;
    reg_write = 1'bx;
    reg_addr  = 8'bx;
    for (reg_cycle = 0; reg_cycle < 20 && reg_ack !== 1'b0; reg_cycle = reg_cycle + 1)
      @(negedge reg_clk);

    for (core_cycle = 0; core_cycle < 20; core_cycle = core_cycle + 1)
      @(posedge core_clk);

    $display("XCHECK %0d cycles checked, %0d with an unknown control output", checked_cycles, unknown_cycles);
    if (unknown_cycles == 0 && checked_cycles > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
