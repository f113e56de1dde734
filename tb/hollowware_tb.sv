// ============================================================================
// hollowware_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module hollowware_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int CHANNELS     = 4;
  localparam int TAGS         = 48;
  localparam int FLIT_BITS    = 176;
  localparam int SCRIPT_DEPTH = 32768;

  localparam logic [7:0] REG_ID             = 8'h00;
  localparam logic [7:0] REG_STATUS         = 8'h01;
  localparam logic [7:0] REG_CONTROL        = 8'h02;
  localparam logic [7:0] REG_WINDOW         = 8'h03;
  localparam logic [7:0] REG_LATE_THRESHOLD = 8'h04;
  localparam logic [7:0] REG_CRC_THRESHOLD  = 8'h05;
  localparam logic [7:0] REG_LATE_A         = 8'h08;
  localparam logic [7:0] REG_CRC_A          = 8'h0A;
  localparam logic [7:0] REG_CRC_B          = 8'h0B;
  localparam logic [7:0] REG_DIVERGENCE     = 8'h10;
  localparam logic [7:0] REG_FENCED_A       = 8'h11;
  localparam logic [7:0] REG_FENCED_B       = 8'h12;
  localparam logic [7:0] REG_LOG_DROP       = 8'h13;
  localparam logic [7:0] REG_LOG_COUNT      = 8'h18;
  localparam logic [7:0] REG_LOG_INDEX      = 8'h19;
  localparam logic [7:0] REG_LOG_WINDOW     = 8'h20;

  localparam logic [31:0] ID_VALUE          = 32'h484C5343;
  localparam logic [31:0] RELEASE_A         = 32'h0000_0001;
  localparam logic [31:0] RELEASE_BOTH      = 32'h0000_0003;
  localparam logic [31:0] FENCE_A           = 32'h0000_0004;
  localparam logic [31:0] CLEAR_FAULTS      = 32'h0000_0010;
  localparam logic [31:0] CLEAR_COUNTERS    = 32'h0000_0020;
  localparam logic [31:0] PENDING_AT_RESET  = 32'hFFFF_FFFF;

  localparam logic [7:0] OP_END        = 8'h00;
  localparam logic [7:0] OP_CASE       = 8'h01;
  localparam logic [7:0] OP_RESET      = 8'h02;
  localparam logic [7:0] OP_WRITE      = 8'h03;
  localparam logic [7:0] OP_READ       = 8'h04;
  localparam logic [7:0] OP_SEND       = 8'h05;
  localparam logic [7:0] OP_RUN        = 8'h06;
  localparam logic [7:0] OP_VOTED      = 8'h07;
  localparam logic [7:0] OP_PINS       = 8'h08;
  localparam logic [7:0] OP_STALL      = 8'h09;
  localparam logic [7:0] OP_READ_RANGE = 8'h0A;
  localparam logic [7:0] OP_HOLD       = 8'h0B;
  localparam logic [7:0] OP_READ_STAMP = 8'h0C;

  localparam int RESET_CORE = 1;
  localparam int RESET_REG  = 2;

  localparam logic [5:0] PINS_AT_RESET = 6'b000011;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  period_ns = 0.943;
  real  core_high_ns;
  real  core_low_ns;
  logic core_clk  = 1'b0;
  logic reg_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n  = 1'b0;

  // Minimum low times of the two resets, in cycles of their own clocks
  localparam int CORE_RESET_CYCLES = 32;
  localparam int REG_RESET_CYCLES  = 4;

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps    = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns  = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(core_low_ns)  core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  // reg_clk runs at 10 ns with a phase that no multiple of the core period hits
  initial begin
    #3.217;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [3:0]   plane_a_valid = '0;
  logic [703:0] plane_a_flit  = '0;
  wire  [3:0]   plane_a_ready;
  logic [3:0]   plane_b_valid = '0;
  logic [703:0] plane_b_flit  = '0;
  wire  [3:0]   plane_b_ready;
  wire  [3:0]   voted_valid;
  wire  [703:0] voted_flit;
  logic [3:0]   voted_ready = '1;
  wire          fence_a;
  wire          fence_b;
  wire          fault_fatal;
  wire          fault_late;
  wire          fault_crc;
  wire          fault_owed;
  logic         reg_req   = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [9:0]   scan_out;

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
    .scan_in       (10'b0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Errors
  // ==========================================================================

  int    errors = 0;
  int    max_errors = 400;
  int    case_errors = 0;
  int    shown_per_case = 8;
  string test_name = "workload";
  string case_name = "";

  task automatic fail(input string message);
    errors++;
    case_errors++;
    if (case_errors <= shown_per_case)
      $display("MISMATCH at %0t ns, cycle %0d, %s: %s", $realtime, cycle, case_name, message);
    else if (case_errors == shown_per_case + 1)
      $display("MISMATCH further mismatches of %s not shown", case_name);
    if (errors >= max_errors) begin
      $display("BENCH FAIL %0d mismatches, stopped", errors);
      $finish;
    end
  endtask

  // ==========================================================================
  // Flit helpers
  // ==========================================================================

  function automatic logic [31:0] crc32_144(input logic [143:0] bits);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 144; i++) begin
      if (bits[i] ^ crc[0])
        crc = (crc >> 1) ^ 32'hEDB8_8320;
      else
        crc = crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [175:0] make_flit(input logic [127:0] data, input logic [15:0] header);
    return {crc32_144({header, data}), header, data};
  endfunction

  function automatic logic [175:0] random_flit(input int tag);
    logic [127:0] data;
    logic [15:0]  header;
    data   = {$urandom, $urandom, $urandom, $urandom};
    header = 16'($urandom);
    header[5:0] = tag[5:0];
    return make_flit(data, header);
  endfunction

  // ==========================================================================
  // Cycle count and reset tracking
  // ==========================================================================

  longint     cycle = 0;
  logic [3:0] core_reset_samples = '1;
  logic [2:0] reg_reset_samples  = '1;
  longint     core_reset_acted_cycle = -1;
  bit         reg_reset_acted        = 1'b0;
  bit         core_reset_seen        = 1'b0;

  always @(posedge core_clk) begin
    cycle++;
    core_reset_samples = {core_reset_samples[2:0], core_rst_n};
    if (core_reset_samples[3:2] == 2'b10)
      core_reset_acted_cycle = cycle;
    if (core_reset_samples[3] == 1'b0)
      core_reset_seen = 1'b1;
  end

  always @(posedge reg_clk) begin
    reg_reset_samples = {reg_reset_samples[1:0], reg_rst_n};
    if (reg_reset_samples[2:1] == 2'b10)
      reg_reset_acted = 1'b1;
  end

  // The core domain follows its pin by four rising edges, the register side by three
  function automatic bit core_in_reset();
    return core_reset_samples[3] == 1'b0;
  endfunction

  // Outputs are undefined until the first core reset has acted
  function automatic bit core_outputs_judged();
    return core_reset_seen && !core_in_reset();
  endfunction

  // Fence and fault pins, in the bit order of STATUS[5:0]
  function automatic logic [5:0] fence_pins();
    return {fault_owed, fault_crc, fault_late, fault_fatal, fence_b, fence_a};
  endfunction

  // TIMESTAMP counts the rising edges of core_clk from the one on which the
  // core reset ends, the fourth that samples core_rst_n high, so it reads 1
  // in the first cycle after the reset.
  longint core_reset_end_cycle = 0;
  bit     core_was_in_reset    = 1'b0;
  bit     reset_pins_watch     = 1'b0;

  function automatic logic [31:0] timestamp_of(input longint at_cycle);
    return 32'(at_cycle - core_reset_end_cycle + 1);
  endfunction

  task automatic pulse_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
  endtask

  task automatic pulse_reg_reset();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);
  endtask

  // Power-up reset, both domains, at the minimum length
  // Two processes of their own, not a fork in the main sequence: Verilator's
  // coverage build splits a long initial block and loses a fork's join state.
  bit power_up_core_done = 1'b0;
  bit power_up_reg_done  = 1'b0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    power_up_core_done = 1'b1;
  end

  initial begin
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);
    power_up_reg_done = 1'b1;
  end

  task automatic pulse_both_resets();
    fork
      pulse_core_reset();
      pulse_reg_reset();
    join
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  int pending_at_reset_seen = 0;
  int reg_timeout_cycles = 400;

  // Pin values seen in the cycles of a STATUS read
  bit          status_watch = 1'b0;
  logic [63:0] status_pins_seen = '0;

  task automatic register_access(input bit write, input logic [7:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data,
                                 output bit completed);
    int waited;
    completed = 1'b0;
    read_data = '0;
    @(negedge reg_clk);
    if (write && address == REG_CONTROL)
      reset_pins_watch = 1'b0;
    status_pins_seen = '0;
    status_watch     = !write && address == REG_STATUS;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    waited    = 0;
    while (!reg_ack) begin
      @(negedge reg_clk);
      waited++;
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        return;
      end
      if (waited > reg_timeout_cycles) begin
        fail($sformatf("no reg_ack for address 0x%02h", address));
        reg_req = 1'b0;
        return;
      end
    end
    read_data    = reg_rdata;
    status_watch = 1'b0;
    // STATUS and the pins read the same state, so the value read must be
    // one that the pins showed while the request was executed
    if (!write && address == REG_STATUS && read_data !== PENDING_AT_RESET
        && !status_pins_seen[read_data[5:0]])
      fail($sformatf("STATUS 0x%08h disagrees with the fence and fault pins (seen %h)",
                     read_data, status_pins_seen));
    reg_req   = 1'b0;
    waited    = 0;
    while (reg_ack) begin
      @(negedge reg_clk);
      waited++;
      if (waited > reg_timeout_cycles) begin
        fail($sformatf("reg_ack stays high for address 0x%02h", address));
        return;
      end
    end
    completed = 1'b1;
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit          completed;
    register_access(1'b1, address, data, ignored, completed);
  endtask

  task automatic reg_read_word(input logic [7:0] address, output logic [31:0] data);
    bit completed;
    register_access(1'b0, address, '0, data, completed);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask);
    logic [31:0] value;
    reg_read_word(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     address, value, expected, mask));
  endtask

  // ==========================================================================
  // Plane drivers
  // ==========================================================================
  //
  // Queue index is plane * 4 + channel. Each entry waits for its cycle and
  // is then offered until ready takes it, whatever ready was before.

  // Fence latency probe: every transfer, voted flit and pin change
  bit           probe_on = 1'b0;
  logic [5:0]   probe_pins;
  longint       probe_pin_cycle [$];
  logic [5:0]   probe_pin_value [$];
  logic [175:0] probe_sent_flit [8][$];
  longint       probe_sent_cycle [8][$];
  logic [175:0] probe_voted [4][$];

  logic [175:0] send_flit [8][$];
  longint       send_cycle [8][$];
  longint       fenced_window_transfers [2];
  bit           count_fenced_window = 1'b0;

  function automatic int queued_copies();
    int total = 0;
    for (int q = 0; q < 8; q++)
      total += send_flit[q].size();
    return total;
  endfunction

  task automatic queue_copy(input int plane, input int channel, input longint at_cycle,
                            input logic [175:0] flit);
    send_flit[plane * 4 + channel].push_back(flit);
    send_cycle[plane * 4 + channel].push_back(at_cycle);
  endtask

  // ==========================================================================
  // Voted checks
  // ==========================================================================

  bit           scoreboard_mode = 1'b0;
  logic [175:0] expect_flit [4][$];
  logic [175:0] pending_flit [4][$];
  bit           pending_pair [4][$];
  bit           tag_busy [4][TAGS];
  longint       voted_count [4];
  longint       ready_low_cycles [2];
  longint       stalled_cycles;
  longint       window_count [4];
  bit           count_window = 1'b0;
  bit           check_ready_high = 1'b0;
  logic [3:0]   previous_valid = '0;
  logic [3:0]   previous_ready = '0;
  logic [703:0] previous_flit  = '0;

  longint       stall_start [$];
  longint       stall_length [$];
  int           stall_channels [$];
  logic [3:0]   hold_channels = '0;
  int           random_stall_percent = 0;
  int           long_stall_left [4];
  int           long_stall_percent = 0;

  task automatic check_voted(input int channel, input logic [175:0] flit);
    int found;
    voted_count[channel]++;
    if (count_window)
      window_count[channel]++;
    if (!scoreboard_mode) begin
      if (expect_flit[channel].size() == 0) begin
        fail($sformatf("channel %0d: unexpected voted flit %h", channel, flit));
      end else begin
        if (expect_flit[channel][0] !== flit) begin
          found = -1;
          for (int i = 0; i < expect_flit[channel].size(); i++)
            if (expect_flit[channel][i] === flit && found < 0)
              found = i;
          fail($sformatf("channel %0d: voted tag %0d (%0d places later in the expected order), expected tag %0d, flit %h",
                         channel, flit[133:128], found, expect_flit[channel][0][133:128],
                         expect_flit[channel][0]));
          if (found > 0)
            expect_flit[channel].delete(found);
        end else begin
          void'(expect_flit[channel].pop_front());
        end
      end
      return;
    end
    found = -1;
    for (int i = 0; i < pending_flit[channel].size(); i++) begin
      if (pending_flit[channel][i] === flit) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("channel %0d: voted flit %h is lost, repeated or unknown", channel, flit));
      return;
    end
    if (pending_pair[channel][found]) begin
      for (int i = 0; i < found; i++) begin
        if (pending_pair[channel][i]) begin
          fail($sformatf("channel %0d: tag %0d voted ahead of older tag %0d", channel,
                         flit[133:128], pending_flit[channel][i][133:128]));
          break;
        end
      end
    end
    tag_busy[channel][flit[133:128]] = 1'b0;
    pending_flit[channel].delete(found);
    pending_pair[channel].delete(found);
  endtask

  function automatic bit stalled(input int channel);
    for (int i = 0; i < stall_start.size(); i++) begin
      if (stall_channels[i][channel] && cycle >= stall_start[i]
          && cycle < stall_start[i] + stall_length[i])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  bit     traffic_on      = 1'b0;
  int     issue_percent   = 100;
  int     queue_limit     = 16;
  int     lag_max         = 0;
  int     fixed_lag [4]   = '{0, 3, -2, 1};
  bit     fixed_lags      = 1'b1;
  int     corrupt_permille = 0;
  longint corrupted [2];
  int     corrupt_open [4];
  int     next_tag [4];

  task automatic issue_transaction(input int channel);
    int           tag;
    int           lag_a;
    int           lag_b;
    logic [175:0] flit;
    logic [175:0] copy_a;
    logic [175:0] copy_b;
    bit           good_pair;
    tag = -1;
    for (int k = 0; k < TAGS; k++) begin
      int candidate = (next_tag[channel] + k) % TAGS;
      if (!tag_busy[channel][candidate]) begin
        tag = candidate;
        break;
      end
    end
    if (tag < 0)
      return;
    next_tag[channel] = (tag + 1) % TAGS;
    flit = random_flit(tag);
    if (fixed_lags) begin
      lag_a = fixed_lag[channel] < 0 ? -fixed_lag[channel] : 0;
      lag_b = fixed_lag[channel] > 0 ? fixed_lag[channel] : 0;
    end else begin
      lag_a = $urandom_range(lag_max);
      lag_b = $urandom_range(lag_max);
    end
    copy_a    = flit;
    copy_b    = flit;
    good_pair = 1'b1;
    if (corrupt_permille > 0 && corrupt_open[channel] == 0
        && $urandom_range(999) < corrupt_permille) begin
      if ($urandom_range(1) == 0) begin
        copy_a = flit ^ (176'b1 << $urandom_range(FLIT_BITS - 1));
        corrupted[0]++;
      end else begin
        copy_b = flit ^ (176'b1 << $urandom_range(FLIT_BITS - 1));
        corrupted[1]++;
      end
      good_pair = 1'b0;
      corrupt_open[channel]++;
    end
    tag_busy[channel][tag] = 1'b1;
    pending_flit[channel].push_back(flit);
    pending_pair[channel].push_back(good_pair);
    queue_copy(0, channel, cycle + lag_a, copy_a);
    queue_copy(1, channel, cycle + lag_b, copy_b);
  endtask

  // ==========================================================================
  // Core-clock process
  // ==========================================================================
  //
  // Everything changes at the falling edge: outputs are read for the current
  // cycle and inputs are set for the rising edge that ends it.

  task automatic core_falling_edge();
    logic [175:0] flit;
    bit           ready;

    // Reset behaviour of the ports
    if (core_in_reset()) begin
      if (plane_a_ready !== 4'b0 || plane_b_ready !== 4'b0)
        fail("plane ready high while the core domain is in reset");
      if (voted_valid !== 4'b0)
        fail("voted_valid high while the core domain is in reset");
      core_was_in_reset = 1'b1;
      reset_pins_watch  = 1'b1;
    end else if (core_was_in_reset) begin
      core_was_in_reset    = 1'b0;
      core_reset_end_cycle = cycle;
    end

    // Both planes fenced and no fault while the core reset acts, and from
    // its end up to the first CONTROL write
    if (reset_pins_watch && fence_pins() !== PINS_AT_RESET)
      fail($sformatf("fence and fault pins %b from the core reset on, expected %b",
                     fence_pins(), PINS_AT_RESET));

    if (status_watch && core_outputs_judged() && !$isunknown(fence_pins()))
      status_pins_seen[fence_pins()] = 1'b1;

    if (probe_on && fence_pins() !== probe_pins) begin
      probe_pin_cycle.push_back(cycle);
      probe_pin_value.push_back(fence_pins());
      probe_pins = fence_pins();
    end

    // New transactions
    if (traffic_on && core_rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if ($urandom_range(99) < issue_percent
            && send_flit[c].size() < queue_limit && send_flit[4 + c].size() < queue_limit)
          issue_transaction(c);
      end
    end

    // West links
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        int q;
        q     = p * 4 + c;
        ready = (p == 0) ? plane_a_ready[c] : plane_b_ready[c];
        if (!ready && core_outputs_judged())
          ready_low_cycles[p]++;
        if (check_ready_high && !ready)
          fail($sformatf("plane %s ready low on channel %0d at full rate", p == 0 ? "A" : "B", c));
        if (send_flit[q].size() > 0 && send_cycle[q][0] <= cycle) begin
          flit = send_flit[q][0];
          if (p == 0) begin
            plane_a_valid[c] = 1'b1;
            plane_a_flit[176 * c +: 176] = flit;
          end else begin
            plane_b_valid[c] = 1'b1;
            plane_b_flit[176 * c +: 176] = flit;
          end
          if (ready) begin
            if (probe_on) begin
              probe_sent_flit[q].push_back(flit);
              probe_sent_cycle[q].push_back(cycle);
            end
            void'(send_flit[q].pop_front());
            void'(send_cycle[q].pop_front());
            if (count_fenced_window)
              fenced_window_transfers[p]++;
          end
        end else begin
          if (p == 0)
            plane_a_valid[c] = 1'b0;
          else
            plane_b_valid[c] = 1'b0;
        end
      end
    end

    // East links
    for (int c = 0; c < CHANNELS; c++) begin
      if (long_stall_left[c] > 0) begin
        long_stall_left[c]--;
      end else if (long_stall_percent > 0 && $urandom_range(999) < long_stall_percent) begin
        long_stall_left[c] = $urandom_range(60, 8);
      end
      voted_ready[c] = !stalled(c) && !hold_channels[c] && long_stall_left[c] == 0
                       && !($urandom_range(99) < random_stall_percent);
      if (!voted_ready[c])
        stalled_cycles++;
      if (previous_valid[c] && !previous_ready[c] && core_outputs_judged() && core_rst_n) begin
        if (!voted_valid[c])
          fail($sformatf("channel %0d: voted_valid fell while ready was low", c));
        else if (voted_flit[176 * c +: 176] !== previous_flit[176 * c +: 176])
          fail($sformatf("channel %0d: voted_flit changed while ready was low", c));
      end
      if (voted_valid[c] && voted_ready[c] && core_outputs_judged()) begin
        if (probe_on)
          probe_voted[c].push_back(voted_flit[176 * c +: 176]);
        else
          check_voted(c, voted_flit[176 * c +: 176]);
      end
    end
    previous_valid = voted_valid;
    previous_ready = voted_ready;
    previous_flit  = voted_flit;
  endtask

  // Outputs count only once the first reset has acted
  always @(negedge core_clk) begin
    if (core_reset_acted_cycle >= 0)
      core_falling_edge();
  end

  always @(negedge reg_clk) begin
    if (reg_reset_acted && reg_reset_samples[2] == 1'b0 && reg_ack !== 1'b0)
      fail("reg_ack high while the register side is in reset");
  end

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic clear_traffic();
    for (int q = 0; q < 8; q++) begin
      send_flit[q].delete();
      send_cycle[q].delete();
    end
    for (int c = 0; c < CHANNELS; c++) begin
      pending_flit[c].delete();
      pending_pair[c].delete();
      corrupt_open[c] = 0;
      for (int t = 0; t < TAGS; t++)
        tag_busy[c][t] = 1'b0;
    end
  endtask

  task automatic program_block(input int window);
    reg_write_word(REG_WINDOW, window);
    reg_write_word(REG_CONTROL, RELEASE_BOTH);
  endtask

  task automatic expect_pins(input logic [5:0] expected, input logic [5:0] mask);
    logic [5:0] pins;
    pins = {fault_owed, fault_crc, fault_late, fault_fatal, fence_b, fence_a};
    if ((pins & mask) !== (expected & mask))
      fail($sformatf("fence and fault pins %b, expected %b (mask %b)", pins, expected, mask));
  endtask

  task automatic expect_counters(input longint crc_a, input longint crc_b);
    for (int address = REG_LATE_A; address <= REG_LOG_DROP; address++) begin
      if (address == REG_CRC_A)
        expect_register(address, crc_a, '1);
      else if (address == REG_CRC_B)
        expect_register(address, crc_b, '1);
      else
        expect_register(address, 0, '1);
    end
  endtask

  task automatic drain(input int limit);
    int waited = 0;
    while (waited < limit) begin
      bit busy = queued_copies() > 0;
      for (int c = 0; c < CHANNELS; c++)
        if (pending_flit[c].size() > 0)
          busy = 1'b1;
      if (!busy)
        break;
      wait_cycles(1);
      waited++;
    end
    for (int c = 0; c < CHANNELS; c++)
      if (pending_flit[c].size() > 0)
        fail($sformatf("channel %0d: %0d transactions never left", c, pending_flit[c].size()));
  endtask

  // ==========================================================================
  // Directed scripts from the reference model
  // ==========================================================================

  logic [231:0] script [SCRIPT_DEPTH];
  logic [175:0] stage_flit [8][$];
  longint       stage_cycle [8][$];
  longint       stage_stall_start [$];
  longint       stage_stall_length [$];
  int           stage_stall_channels [$];

  function automatic string case_text(input logic [191:0] bits);
    string text = "";
    for (int i = 23; i >= 0; i--) begin
      byte character;
      character = bits[8 * i +: 8];
      if (character != 0)
        text = $sformatf("%s%c", text, character);
    end
    return text;
  endfunction

  task automatic run_script(input string path);
    int           line = 0;
    logic [231:0] entry;
    logic [7:0]   op;
    logic [15:0]  a;
    logic [15:0]  b;
    logic [15:0]  c;
    logic [175:0] payload;
    logic [31:0]  value;
    longint       start;
    longint       run_starts [$];
    int           cases = 0;

    for (int i = 0; i < SCRIPT_DEPTH; i++)
      script[i] = '0;
    $readmemh(path, script);
    if (script[0][231:224] != OP_CASE) begin
      fail($sformatf("case script %s is missing or empty", path));
      return;
    end
    scoreboard_mode = 1'b0;

    while (line < SCRIPT_DEPTH) begin
      entry   = script[line];
      line++;
      op      = entry[231:224];
      a       = entry[223:208];
      b       = entry[207:192];
      c       = entry[191:176];
      payload = entry[175:0];
      case (op)
        OP_END: break;

        OP_CASE: begin
          case_name   = case_text(entry[191:0]);
          case_errors = 0;
          cases++;
          $display("case %s", case_name);
        end

        OP_RESET: begin
          hold_channels = '0;
          if (a == RESET_CORE)
            pulse_core_reset();
          else if (a == RESET_REG)
            pulse_reg_reset();
          else
            pulse_both_resets();
          wait_cycles(4);
        end

        OP_WRITE: reg_write_word(b[7:0], payload[31:0]);

        OP_READ: expect_register(b[7:0], payload[31:0], payload[63:32]);

        // A log word with timestamp bits. The slice pins are no ports, so
        // the model gives the cycle (c of run a) in which the slice sent the
        // record's last beat: the slice offers the first beat in the cycle
        // after S3 finds the divergence, and the collector grants the lowest
        // waiting buffer one cycle before it takes that buffer's first beat.
        OP_READ_STAMP: begin
          logic [31:0] stamp;
          if (a >= run_starts.size()) begin
            fail($sformatf("log word 0x%02h refers to run %0d of %0d", b[7:0], a, run_starts.size()));
          end else begin
            stamp = timestamp_of(run_starts[a] + c);
            value = payload[31:0];
            if (b[7:0] == REG_LOG_WINDOW + 11)
              value[31:8] = stamp[23:0];
            else if (b[7:0] == REG_LOG_WINDOW + 12)
              value[7:0] = stamp[31:24];
            else
              fail($sformatf("register 0x%02h holds no timestamp", b[7:0]));
            expect_register(b[7:0], value, '1);
          end
        end

        OP_READ_RANGE: begin
          reg_read_word(b[7:0], value);
          if (value < payload[31:0] || value > payload[63:32])
            fail($sformatf("register 0x%02h reads 0x%08h, outside 0x%08h to 0x%08h",
                           b[7:0], value, payload[31:0], payload[63:32]));
        end

        OP_SEND: begin
          stage_flit[c * 4 + b].push_back(payload);
          stage_cycle[c * 4 + b].push_back(a);
        end

        OP_STALL: begin
          stage_stall_start.push_back(a);
          stage_stall_length.push_back(b);
          stage_stall_channels.push_back(c);
        end

        OP_VOTED: expect_flit[b].push_back(payload);

        // voted_ready low across runs and register accesses
        OP_HOLD: hold_channels = c[3:0];

        OP_RUN: begin
          @(negedge core_clk);
          start = cycle + 1;
          run_starts.push_back(start);
          for (int q = 0; q < 8; q++) begin
            for (int i = 0; i < stage_flit[q].size(); i++)
              queue_copy(q / 4, q % 4, start + stage_cycle[q][i], stage_flit[q][i]);
            stage_flit[q].delete();
            stage_cycle[q].delete();
          end
          for (int i = 0; i < stage_stall_start.size(); i++) begin
            stall_start.push_back(start + stage_stall_start[i]);
            stall_length.push_back(stage_stall_length[i]);
            stall_channels.push_back(stage_stall_channels[i]);
          end
          stage_stall_start.delete();
          stage_stall_length.delete();
          stage_stall_channels.delete();
          if (c[0]) begin
            wait_cycles(4);
            check_ready_high = 1'b1;
            wait_cycles(a - 4);
          end else begin
            wait_cycles(a);
          end
          check_ready_high = 1'b0;
          stall_start.delete();
          stall_length.delete();
          stall_channels.delete();
          // Copies may stay queued at the port behind a full egress only
          if (queued_copies() > 0 && !c[1])
            fail($sformatf("%0d copies still waiting for plane ready", queued_copies()));
        end

        OP_PINS: begin
          for (int k = 0; k < CHANNELS; k++) begin
            if (expect_flit[k].size() > 0) begin
              fail($sformatf("channel %0d: %0d expected voted flits missing, next %h", k,
                             expect_flit[k].size(), expect_flit[k][0]));
              expect_flit[k].delete();
            end
          end
          expect_pins(payload[5:0], payload[13:8]);
        end

        default: fail($sformatf("unknown script op 0x%02h on line %0d", op, line));
      endcase
    end
    $display("%0d cases from %s", cases, path);
  endtask

  // One run can play several scripts in turn (second,store), because the
  // bench is limited to twelve runs.
  task automatic run_scripts(input string names);
    string scripts [8] = '{"rules", "window", "review", "second", "regport", "models", "slices", "store"};
    string name = "";
    bit    known;
    for (int i = 0; i <= names.len(); i++) begin
      if (i < names.len() && names[i] != ",") begin
        name = {name, names.substr(i, i)};
        continue;
      end
      if (name == "fence") begin
        run_fence();
        name = "";
        continue;
      end
      known = 1'b0;
      foreach (scripts[k])
        if (scripts[k] == name)
          known = 1'b1;
      if (!known) begin
        fail({"unknown test ", name});
        return;
      end
      run_script({"tests/cases/", name, ".hex"});
      name = "";
    end
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================

  task automatic run_workload();
    longint window_cycles;
    longint total;
    real    payload_gbps;
    case_name = "workload";
    scoreboard_mode = 1'b1;
    program_block(16);
    fixed_lags    = 1'b1;
    issue_percent = 100;
    traffic_on    = 1'b1;
    wait_cycles(300);
    check_ready_high = 1'b1;
    count_window     = 1'b1;
    wait_cycles(2000);
    count_window     = 1'b0;
    check_ready_high = 1'b0;
    traffic_on       = 1'b0;
    window_cycles = 2000;
    total = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      total += window_count[c];
      if (window_count[c] != window_cycles)
        fail($sformatf("channel %0d: %0d voted flits in %0d steady cycles", c,
                       window_count[c], window_cycles));
    end
    payload_gbps = (total * 128.0) / (window_cycles * period_ns);
    $display("FIGURE payload_gbps %.2f", payload_gbps);
    drain(200);
    expect_counters(0, 0);
    expect_pins(6'b0, 6'h3F);
  endtask

  // ==========================================================================
  // Random back-pressure
  // ==========================================================================

  task automatic run_backpressure();
    int window;
    case_name = "O2_E1_B1_random_backpressure";
    scoreboard_mode = 1'b1;
    window = $urandom_range(24, 6);
    program_block(window);
    $display("window %0d", window);

    // Mixed rate, jittered planes, CRC errors, short and long stalls
    fixed_lags           = 1'b0;
    lag_max              = window / 3;
    issue_percent        = 70;
    corrupt_permille     = 15;
    random_stall_percent = 20;
    long_stall_percent   = 4;
    traffic_on           = 1'b1;
    wait_cycles(1500);

    // Full rate with stalls: the skids fill, ready falls and the NoC queues
    case_name            = "O4_B1_full_rate_stalls";
    queue_limit          = 48;
    fixed_lags           = 1'b1;
    corrupt_permille     = 0;
    issue_percent        = 100;
    random_stall_percent = 10;
    long_stall_percent   = 6;
    wait_cycles(1200);

    traffic_on           = 1'b0;
    random_stall_percent = 0;
    long_stall_percent   = 0;
    drain(2 * window + 400);
    $display("CRC errors injected: plane A %0d, plane B %0d", corrupted[0], corrupted[1]);
    expect_counters(corrupted[0], corrupted[1]);
    expect_pins(6'b0, 6'h3F);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic reset_in_traffic(input int which);
    string kinds [4] = '{"", "core", "reg", "both"};
    logic [31:0] value;
    case_name = {"reset_", kinds[which], "_in_traffic"};
    scoreboard_mode = 1'b1;
    wait_cycles($urandom_range(300, 80));

    // Reset with copies in flight; the NoC keeps what it has queued
    if (which != RESET_REG) begin
      traffic_on = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < 4; k++) begin
          queue_copy(0, c, cycle, random_flit(c));
          queue_copy(1, c, cycle, random_flit(c + 8));
        end
      end
      fork
        begin
          if (which == RESET_CORE)
            pulse_core_reset();
          else
            pulse_both_resets();
        end
        begin
          wait (core_reset_samples[3] == 1'b0);
          @(negedge core_clk);
          clear_pending_expectations();
          fenced_window_transfers[0] = 0;
          fenced_window_transfers[1] = 0;
          count_fenced_window = 1'b1;
        end
      join
      while (queued_copies() > 0)
        wait_cycles(1);
      wait_cycles(20);
      count_fenced_window = 1'b0;
      expect_pins(6'b000011, 6'h3F);
      expect_register(REG_FENCED_A, fenced_window_transfers[0], '1);
      expect_register(REG_FENCED_B, fenced_window_transfers[1], '1);
      expect_register(REG_WINDOW, 32'h10, '1);
      if (fenced_window_transfers[0] == 0 || fenced_window_transfers[1] == 0)
        fail("no copy was offered in the first cycles after the core reset");
      reg_write_word(REG_CONTROL, 32'h0000_0020);
      program_block(16);
      clear_traffic();
      corrupted[0] = 0;
      corrupted[1] = 0;
      traffic_on = 1'b1;
    end else begin
      pulse_reg_reset();
      reg_read_word(REG_ID, value);
      if (value !== ID_VALUE)
        fail($sformatf("first request after reg reset reads 0x%08h", value));
    end
  endtask

  task automatic clear_pending_expectations();
    for (int c = 0; c < CHANNELS; c++) begin
      pending_flit[c].delete();
      pending_pair[c].delete();
      corrupt_open[c] = 0;
      for (int t = 0; t < TAGS; t++)
        tag_busy[c][t] = 1'b0;
    end
  endtask

  // A reset that starts in each part of a register transfer
  task automatic reset_during_request(input int which, input int offset, input bit write);
    logic [31:0] value;
    logic [31:0] kept_value;
    logic [31:0] written;
    bit          completed;
    string       kinds [4] = '{"", "core", "reg", "both"};
    case_name = $sformatf("%s_reset_request_offset_%0d", kinds[which], offset);
    written = 32'h0000_A5C3 ^ offset;
    reg_read_word(REG_LATE_THRESHOLD, kept_value);
    fork
      begin
        if (write)
          register_access(1'b1, REG_LATE_THRESHOLD, written, value, completed);
        else
          register_access(1'b0, REG_ID, '0, value, completed);
      end
      begin
        @(posedge reg_req);
        repeat (offset) @(negedge core_clk);
        if (which == RESET_CORE)
          pulse_core_reset();
        else if (which == RESET_REG)
          pulse_reg_reset();
        else
          pulse_both_resets();
      end
    join

    if (which == RESET_CORE && !completed)
      fail("request pending at the core reset never completed");
    if (completed && !write && value !== ID_VALUE && value !== PENDING_AT_RESET)
      fail($sformatf("read across the reset returns 0x%08h", value));
    if (completed && value === PENDING_AT_RESET)
      pending_at_reset_seen++;

    // First request after the reset, then the register's value
    reg_read_word(REG_LATE_THRESHOLD, value);
    if (which == RESET_REG) begin
      if (value !== kept_value && !(write && value === written))
        fail($sformatf("LATE_THRESHOLD 0x%08h after reg reset, expected 0x%08h or 0x%08h",
                       value, kept_value, written));
    end else if (value !== 32'h0) begin
      fail($sformatf("LATE_THRESHOLD 0x%08h after core reset, the write ran after the reset", value));
    end
    reg_write_word(REG_LATE_THRESHOLD, 32'h0000_0101);
  endtask

  task automatic run_resets();
    int phase;
    scoreboard_mode = 1'b1;
    case_name = "resets";
    program_block(16);
    fixed_lags           = 1'b0;
    lag_max              = 6;
    issue_percent        = 60;
    random_stall_percent = 15;
    traffic_on           = 1'b1;

    // Each reset alone and both together, from random traffic
    reset_in_traffic(RESET_REG);
    reset_in_traffic(RESET_CORE);
    reset_in_traffic(3);
    reset_in_traffic(RESET_REG);

    traffic_on           = 1'b0;
    random_stall_percent = 0;
    drain(300);
    expect_counters(corrupted[0], corrupted[1]);

    // Sweep of the reset start over one register transfer
    phase = $urandom_range(1);
    reg_write_word(REG_LATE_THRESHOLD, 32'h0000_0101);
    for (int offset = phase; offset < 72; offset += 2)
      reset_during_request(RESET_CORE, offset, offset % 4 < 2);
    for (int offset = 0; offset < 72; offset += 9)
      reset_during_request(RESET_REG, offset + phase, 1'b1);
    for (int offset = phase; offset < 72; offset += 8)
      reset_during_request(3, offset, 1'b1);
    $display("requests completed with 0x%08h after a core reset: %0d", PENDING_AT_RESET,
             pending_at_reset_seen);
    if (pending_at_reset_seen == 0)
      fail("no request was pending across a core reset");
  endtask

  // ==========================================================================
  // Fence latency
  // ==========================================================================
  //
  // A copy on the west pins in cycle t passes the fence gate of the skid
  // entry in t + 1 and S1 in t + 2. The fence pins switch with the fence
  // state, one cycle before every slice sees it, so a fence whose pins rise
  // in cycle P discards the copies from t = P - 1 on, and a release whose
  // pins fall in cycle P lets the copies through from t = P on. Every event
  // pulse is registered, so a copy dropped at S1 in t + 2 pulses in t + 3,
  // and a compare at S1 in t + 2 pulses its divergence from S3 in t + 5.

  task automatic probe_start();
    probe_pin_cycle.delete();
    probe_pin_value.delete();
    for (int q = 0; q < 8; q++) begin
      probe_sent_flit[q].delete();
      probe_sent_cycle[q].delete();
    end
    for (int c = 0; c < CHANNELS; c++)
      probe_voted[c].delete();
    probe_pins = fence_pins();
    probe_on   = 1'b1;
  endtask

  task automatic probe_stop();
    while (queued_copies() > 0)
      wait_cycles(1);
    wait_cycles(30);
    probe_on = 1'b0;
  endtask

  // One copy a cycle per channel from two cycles on, with a new tag each
  task automatic stream(input bit plane_a, input bit plane_b, input int length);
    longint first;
    first = cycle + 2;
    for (int k = 0; k < length; k++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        logic [175:0] flit;
        flit = random_flit((k + 12 * c) % TAGS);
        if (plane_a)
          queue_copy(0, c, first + k, flit);
        if (plane_b)
          queue_copy(1, c, first + k, flit);
      end
    end
  endtask

  // Transfer cycle of the copy that holds a given flit
  function automatic longint sent_cycle(input int q, input logic [175:0] flit);
    for (int i = 0; i < probe_sent_flit[q].size(); i++)
      if (probe_sent_flit[q][i] === flit)
        return probe_sent_cycle[q][i];
    return -1;
  endfunction

  // Voted flits of one channel against the copies of plane q that meet no
  // fence, which the slices see in cycles [closed, open), and the count of
  // copies that did not leave
  task automatic expect_fenced_window(input int channel, input int q,
                                      input longint closed, input longint open,
                                      input logic [175:0] skip, inout int discarded);
    logic [175:0] expected [$];
    for (int i = 0; i < probe_sent_flit[q].size(); i++) begin
      longint at_entry = probe_sent_cycle[q][i] + 1;
      longint at_s1    = probe_sent_cycle[q][i] + 2;
      if (probe_sent_flit[q][i] === skip)
        continue;
      if ((at_entry >= closed && at_entry < open) || (at_s1 >= closed && at_s1 < open))
        discarded++;
      else
        expected.push_back(probe_sent_flit[q][i]);
    end
    if (probe_voted[channel].size() != expected.size())
      fail($sformatf("channel %0d: %0d voted flits, expected %0d with the fence seen in cycles %0d to %0d",
                     channel, probe_voted[channel].size(), expected.size(), closed, open - 1));
    else
      foreach (expected[i])
        if (probe_voted[channel][i] !== expected[i]) begin
          fail($sformatf("channel %0d: voted flit %0d is %h, expected %h", channel, i,
                         probe_voted[channel][i], expected[i]));
          break;
        end
  endtask

  task automatic one_pin_change(input logic [5:0] expected, output bit seen, output longint at_cycle);
    seen     = 1'b0;
    at_cycle = -1;
    if (probe_pin_cycle.size() != 1 || probe_pin_value[0] !== expected) begin
      fail($sformatf("%0d pin changes, first to %b, expected one to %b", probe_pin_cycle.size(),
                     probe_pin_cycle.size() > 0 ? probe_pin_value[0] : probe_pins, expected));
      return;
    end
    seen     = 1'b1;
    at_cycle = probe_pin_cycle[0];
  endtask

  task automatic run_fence();
    longint       closed;
    longint       opened;
    longint       rise;
    longint       event_cycle;
    bit           seen;
    int           discarded;
    logic [175:0] marked;
    logic [175:0] divergent;
    logic [31:0]  stamp;
    scoreboard_mode = 1'b1;
    clear_traffic();

    // Reset values at the pins and in STATUS
    case_name = "fence_reset_values";
    pulse_both_resets();
    wait_cycles(4);
    expect_register(REG_STATUS, 32'h0000_0003, '1);

    // CONTROL fence and release of plane A, plane B fenced throughout, so
    // every plane A copy leaves alone by R5 until its own plane is fenced
    case_name = "fence_control_latency";
    reg_write_word(REG_CONTROL, RELEASE_A);
    expect_pins(6'b000010, 6'h3F);
    probe_start();
    stream(1'b1, 1'b0, 260);
    wait_cycles(20);
    reg_write_word(REG_CONTROL, FENCE_A);
    wait_cycles(20);
    reg_write_word(REG_CONTROL, RELEASE_A);
    probe_stop();
    if (probe_pin_cycle.size() != 2 || probe_pin_value[0] !== 6'b000011
        || probe_pin_value[1] !== 6'b000010) begin
      fail($sformatf("%0d pin changes, expected fence_a to rise and fall once", probe_pin_cycle.size()));
    end else begin
      closed = probe_pin_cycle[0] + 1;
      opened = probe_pin_cycle[1] + 1;
      if (probe_sent_cycle[0][$] + 2 <= opened)
        fail("the copies ended before the release reached S1");
      discarded = 0;
      for (int c = 0; c < CHANNELS; c++)
        expect_fenced_window(c, c, closed, opened, 'x, discarded);
      expect_register(REG_FENCED_A, discarded, '1);
      expect_register(REG_FENCED_B, 0, '1);
    end

    // CRC threshold of 1: one CRC-bad plane A copy on channel 2 fences
    // plane A 4 cycles after its event pulse
    case_name = "fence_crc_threshold";
    reg_write_word(REG_CONTROL, CLEAR_COUNTERS);
    reg_write_word(REG_CRC_THRESHOLD, 1);
    probe_start();
    stream(1'b1, 1'b0, 100);
    marked = send_flit[2][40] ^ 176'h8;
    send_flit[2][40] = marked;
    probe_stop();
    event_cycle = sent_cycle(2, marked) + 3;
    one_pin_change(6'b010011, seen, rise);
    if (seen) begin
      if (rise != event_cycle + 3)
        fail($sformatf("fence pins rise in cycle %0d, %0d cycles after the CRC event pulse, expected 3",
                       rise, rise - event_cycle));
      discarded = 0;
      for (int c = 0; c < CHANNELS; c++)
        expect_fenced_window(c, c, event_cycle + 4, cycle + 1000, marked, discarded);
      expect_register(REG_CRC_A, 1, '1);
      expect_register(REG_FENCED_A, discarded, '1);
    end
    expect_register(REG_STATUS, 32'h0000_0013, '1);
    reg_write_word(REG_CRC_THRESHOLD, 0);
    reg_write_word(REG_CONTROL, CLEAR_COUNTERS | CLEAR_FAULTS);

    // Divergence of a same-cycle pair on channel 1: the other slices see both
    // fences 4 cycles after the pulse, channel 1 still votes the two pairs
    // behind the divergent pair
    case_name = "fence_divergence";
    reg_write_word(REG_CONTROL, RELEASE_BOTH);
    expect_pins(6'b000000, 6'h3F);
    probe_start();
    stream(1'b1, 1'b1, 100);
    marked    = send_flit[5][40];
    divergent = make_flit(marked[127:0] ^ 128'h1, marked[143:128]);
    send_flit[5][40] = divergent;
    probe_stop();
    event_cycle = sent_cycle(1, marked) + 5;
    if (sent_cycle(5, divergent) != event_cycle - 5)
      fail("the divergent copies were not on the west pins in one cycle");
    one_pin_change(6'b000111, seen, rise);
    if (seen) begin
      if (rise != event_cycle + 3)
        fail($sformatf("fence pins rise in cycle %0d, %0d cycles after the divergence pulse, expected 3",
                       rise, rise - event_cycle));
      discarded = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        longint fenced_from = c == 1 ? event_cycle : event_cycle + 4;
        expect_fenced_window(c, c, fenced_from, cycle + 1000, marked, discarded);
      end
      expect_register(REG_DIVERGENCE, 1, '1);
      expect_register(REG_FENCED_A, discarded, '1);
      expect_register(REG_FENCED_B, discarded, '1);
    end
    expect_register(REG_STATUS, 32'h0000_0007, '1);

    // Its log record, uncontended: the last beat leaves the slice 7 cycles
    // after S3 found the divergence
    stamp = timestamp_of(event_cycle + 6);
    expect_register(REG_LOG_COUNT, 1, '1);
    reg_write_word(REG_LOG_INDEX, 0);
    expect_register(REG_LOG_WINDOW + 11, {stamp[23:0], 2'd1, marked[133:128]}, '1);
    expect_register(REG_LOG_WINDOW + 12, {24'd0, stamp[31:24]}, '1);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    int     seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("shown_per_case=%d", shown_per_case));
    void'($urandom(seed));
    for (int c = 0; c < CHANNELS; c++) begin
      voted_count[c]     = 0;
      window_count[c]    = 0;
      long_stall_left[c] = 0;
      corrupt_open[c]    = 0;
      next_tag[c]        = 0;
    end
    corrupted[0]        = 0;
    corrupted[1]        = 0;
    ready_low_cycles[0] = 0;
    ready_low_cycles[1] = 0;
    stalled_cycles      = 0;
    clear_pending_expectations();

    if (make_flit(128'h0123456789ABCDEF_FEDCBA9876543210, 16'h1205) !==
        176'h88CE9420_1205_0123456789ABCDEF_FEDCBA9876543210)
      fail("bench CRC-32 disagrees with the worked example");

    wait (power_up_core_done && power_up_reg_done);
    wait_cycles(4);

    $display("test %s, seed %0d, core period %.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "resets":       run_resets();
      default:        run_scripts(test_name);
    endcase

    wait_cycles(20);
    $display("voted flits %0d %0d %0d %0d, plane ready low %0d and %0d channel cycles, voted_ready low %0d channel cycles",
             voted_count[0], voted_count[1], voted_count[2], voted_count[3],
             ready_low_cycles[0], ready_low_cycles[1], stalled_cycles);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #400_000;
    $display("BENCH FAIL watchdog at cycle %0d in %s", cycle, case_name);
    $finish;
  end

endmodule
