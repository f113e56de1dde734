# ============================================================================
# fatal_time.patch : FATAL_TIME register, revision B (RTL, bench, model)
# ============================================================================
--- a/model/hollowware_model.py
+++ b/model/hollowware_model.py
@@ -46,6 +46,7 @@
 REG_FENCED_B       = 0x12
 REG_LOG_DROP       = 0x13
 REG_TIMESTAMP      = 0x14
+REG_FATAL_TIME     = 0x15
 REG_LOG_COUNT      = 0x18
 REG_LOG_INDEX      = 0x19
 REG_LOG_WINDOW     = 0x20
@@ -105,6 +106,14 @@
 # Log beats of one mismatch record (section 8.2)
 LOG_BEATS = 6
 
+# FATAL_TIME exists only in revision B with the fatal-time change. Without
+# it 0x15 reads zero like any unmapped address, which stays the default.
+FATAL_TIME_DEFAULT = True
+
+# A divergence pulsed in cycle t meets fault_fatal in the fence state
+# machine in t + 2, the cycle whose TIMESTAMP FATAL_TIME takes
+PULSE_TO_FATAL_LOAD = 2
+
 
 class AmbiguousCase(Exception):
     pass
@@ -281,16 +290,95 @@
                          (6, 0, PLANE_A, make_flit(0xD3, 0x0004))], 40)
     assert len(outputs[0]) == 1
     assert [block.read(address) for address in (REG_CRC_A, REG_CRC_B, REG_LATE_B)] == [3, 2, 1]
+
+    fatal_time_self_test()
     return True
 
 
-def released(window):
-    block = Block()
+def released(window, fatal_time=None):
+    block = Block(fatal_time=fatal_time)
     block.write(REG_WINDOW, window)
     block.write(REG_CONTROL, CONTROL_RELEASE_A | CONTROL_RELEASE_B)
     return block
 
 
+def divergent_pair(cycle, channel, tag):
+    """Two CRC-good copies of one tag that differ"""
+    data = 0x5A00 + 16 * channel + cycle
+    return [(cycle, channel, PLANE_A, make_flit(data, tag)),
+            (cycle, channel, PLANE_B, make_flit(data ^ 1, tag))]
+
+
+def fatal_time_self_test():
+    """FATAL_TIME in both settings. A pair on the pins in run cycle w
+    pulses its divergence in w + 5 and loads the TIMESTAMP of w + 7."""
+    clear = CONTROL_CLEAR_FAULTS
+    release = CONTROL_RELEASE_A | CONTROL_RELEASE_B
+
+    def fresh():
+        block = released(4, fatal_time=True)
+        block.idle(8)
+        return block
+
+    def stamp(block, offset):
+        return block.run_start + offset + 1
+
+    # Without the change 0x15 reads zero, also after a divergence
+    block = released(4, fatal_time=False)
+    block.idle(8)
+    block.run(divergent_pair(0, 2, 6), 40)
+    assert block.read(REG_STATUS) == 0x7
+    assert block.read(REG_FATAL_TIME) == 0
+
+    # Reset value, capture, clear alone, new capture after a clear
+    block = fresh()
+    assert block.read(REG_FATAL_TIME) == 0
+    block.run(divergent_pair(0, 2, 6), 40)
+    first = block.read(REG_FATAL_TIME)
+    assert first == stamp(block, 7) and block.fatal_time_stamp == (block.run_number, 7)
+    block.write(REG_CONTROL, clear)
+    block.idle(4)
+    assert block.read(REG_STATUS) == 0x3 and block.read(REG_FATAL_TIME) == first
+    block.write(REG_CONTROL, release)
+    block.run(divergent_pair(3, 1, 9), 40)
+    assert block.read(REG_FATAL_TIME) == stamp(block, 10)
+
+    # Four slices in one cycle, two slices in consecutive cycles, one slice
+    # twice in a row, a divergence while fault_fatal is set: the first time
+    for pairs, count in (([(0, c) for c in range(4)], 4), ([(0, 0), (1, 3)], 2),
+                         ([(0, 1), (1, 1)], 2), ([(0, 2), (4, 0)], 2)):
+        block = fresh()
+        sends = []
+        for k, (cycle, channel) in enumerate(pairs):
+            sends += divergent_pair(cycle, channel, 10 + k)
+        block.run(sends, 40)
+        assert block.read(REG_FATAL_TIME) == stamp(block, 7), pairs
+        assert block.read(REG_DIVERGENCE) == count, pairs
+
+    # CLEAR_FAULTS executed in cycle e acts in e + 1. The second divergence
+    # loads in 10: a clear acting then keeps fault_fatal set and takes the
+    # new time, one acting in 11 clears the fault and keeps the first time,
+    # and one acting in 9 leaves fault_fatal clear for the load in 10.
+    for executed, time_offset, status in ((9, 10, 0x7), (10, 7, 0x3), (8, 10, 0x7)):
+        block = fresh()
+        sends = divergent_pair(0, 0, 20) + divergent_pair(3, 1, 21)
+        block.run(sends, 40, writes=[(executed, REG_CONTROL, clear)])
+        assert block.read(REG_FATAL_TIME) == stamp(block, time_offset), executed
+        assert block.read(REG_STATUS) == status, executed
+        assert block.read(REG_DIVERGENCE) == 2
+
+    # Read-only, and the core reset clears it
+    block = fresh()
+    block.run(divergent_pair(0, 3, 30), 40)
+    value = block.read(REG_FATAL_TIME)
+    for data in (0xFFFFFFFF, 0, clear | release):
+        block.write(REG_FATAL_TIME, data)
+    assert block.read(REG_FATAL_TIME) == value and block.read(REG_STATUS) == 0x7
+    assert [block.read(address) for address in (0x16, 0x17)] == [0, 0]
+    block.reset()
+    assert block.read(REG_FATAL_TIME) == 0
+
+
 # ============================================================================
 # Channel slice at the S1 level
 # ============================================================================
@@ -577,6 +665,7 @@
             events[("divergence", 0)] += 1
             pulse = cycle + S1_TO_S3 + PULSE_LATEST
             top.request_fence(found, (True, True), "fatal", pulse)
+            top.divergence_pulse(self.channel, found, found + 1 if copy_a is not None else pulse)
             self.fence_locally(found, pulse + FENCE_AFTER_DIVERGENCE)
             if copy_a is None:
                 continue
@@ -666,9 +755,10 @@
 
 class Block:
 
-    def __init__(self, egress_depth=EGRESS_DEPTH):
+    def __init__(self, egress_depth=EGRESS_DEPTH, fatal_time=None):
         self.slices = [Slice(channel) for channel in range(4)]
         self.egress_depth = egress_depth
+        self.fatal_time_enabled = FATAL_TIME_DEFAULT if fatal_time is None else fatal_time
         self.run_number = -1
         self.run_start = 0
         self.run_end = 0
@@ -696,6 +786,12 @@
         self.log_window_stamp = None
         self.log_grant = None
         self.log_grant_beats = 0
+        self.fatal_pin = False
+        self.fatal_clear_at = None
+        self.divergence_windows = []
+        self.fatal_time = 0
+        self.fatal_time_stamp = None
+        self.fatal_time_certain = True
 
     # ------------------------------------------------------------------------
     # Fences
@@ -713,6 +809,51 @@
         self.uncertain.append((found + FENCE_EARLIEST, last - 1))
         self.faults[reason] = True
 
+    # ------------------------------------------------------------------------
+    # Fatal-fault time (section 9.3)
+    # ------------------------------------------------------------------------
+    #
+    # fault_fatal is followed here as the pins show it, cycle by cycle, so
+    # that a CLEAR_FAULTS write inside a run meets the divergences in the
+    # right cycle. The model's TIMESTAMP is its cycle count plus one.
+
+    def divergence_pulse(self, channel, found, latest):
+        """A divergence found in a slice in cycle found pulses in found + 1,
+        or up to latest when that cycle is not known"""
+        first = found + 1
+        for window in self.divergence_windows:
+            # The second pulse of one name in one slice follows later
+            if window[0] == channel and window[1] == found:
+                window[3] = max(window[3], found + PULSE_LATEST)
+                latest = max(latest, found + PULSE_LATEST)
+        self.divergence_windows.append([channel, found, first, latest])
+
+    def fatal_time_step(self, cycle):
+        clear = self.fatal_clear_at == cycle
+        definite = False
+        settled = False
+        for _, _, first, last in self.divergence_windows:
+            load_first = first + PULSE_TO_FATAL_LOAD
+            load_last = last + PULSE_TO_FATAL_LOAD
+            if load_first == load_last == cycle:
+                definite = True
+            elif load_first <= cycle <= load_last:
+                if not self.fatal_pin or clear:
+                    self.fatal_time_certain = False
+                settled = settled or cycle == load_last
+        if definite and (not self.fatal_pin or clear):
+            self.fatal_time = (cycle + 1) & 0xFFFFFFFF
+            self.fatal_time_stamp = self.log_stamp(cycle)
+        pin = definite or settled or (self.fatal_pin and not clear)
+        if definite or settled or clear:
+            self.faults["fatal"] = pin
+        self.fatal_pin = pin
+        self.divergence_windows = [window for window in self.divergence_windows
+                                   if window[3] + PULSE_TO_FATAL_LOAD > cycle]
+
+    def fatal_time_known(self):
+        return self.fatal_time_certain
+
     def set_fence(self, planes):
         for plane in (PLANE_A, PLANE_B):
             if planes[plane] and not self.fence[plane]:
@@ -773,6 +914,7 @@
                 self.counters[address] = min(0xFFFFFFFF, self.counters[address] + count)
             self.check_threshold_events(before_threshold, cycle, events)
         self.log_path(cycle)
+        self.fatal_time_step(cycle)
         if activity_seen:
             self.last_activity = cycle
         self.cycle += 1
@@ -871,7 +1013,8 @@
     def busy(self):
         return any(unit.busy() for unit in self.slices) or self.log_grant is not None
 
-    def run(self, sends, cycles, stalls=()):
+    def run(self, sends, cycles, stalls=(), writes=()):
+        """writes: (cycle, address, value), executed in that cycle of the run"""
         self.run_number += 1
         self.run_start = self.cycle
         self.run_end = self.cycle + cycles
@@ -879,7 +1022,10 @@
             self.slices[channel].queue[plane].append((self.cycle + cycle, flit))
         stalls = [(self.cycle + first, length, mask) for first, length, mask in stalls]
         outputs = [[] for _ in range(4)]
-        for _ in range(cycles):
+        for offset in range(cycles):
+            for cycle, address, value in writes:
+                if cycle == offset:
+                    self.write(address, value)
             for channel, produced in enumerate(self.step(stalls)):
                 outputs[channel].extend(produced)
         if any((unit.queue[0] or unit.queue[1]) and not self.frozen(unit) for unit in self.slices):
@@ -944,6 +1090,10 @@
             return self.log_index
         if REG_LOG_WINDOW <= address < REG_LOG_WINDOW + 16:
             return (self.log_window >> (32 * (address - REG_LOG_WINDOW))) & 0xFFFFFFFF
+        if address == REG_FATAL_TIME and self.fatal_time_enabled:
+            if not self.fatal_time_certain:
+                raise AmbiguousCase("FATAL_TIME may hold a divergence pulse of unknown cycle")
+            return self.fatal_time
         return 0
 
     def write(self, address, value):
@@ -959,6 +1109,7 @@
             if value & CONTROL_CLEAR_FAULTS:
                 for name in self.faults:
                     self.faults[name] = False
+                self.fatal_clear_at = self.cycle + 1
             if value & CONTROL_CLEAR_COUNTERS:
                 for counter in self.counters:
                     self.counters[counter] = 0
@@ -995,12 +1146,16 @@
 
 
 def main():
+    global FATAL_TIME_DEFAULT
     parser = argparse.ArgumentParser(description="Hollowware-LSC reference model")
     parser.add_argument("--self-test", action="store_true")
+    parser.add_argument("--fatal-time", action="store_true",
+                        help="revision B with the fatal-time change: FATAL_TIME at 0x15")
     arguments = parser.parse_args()
+    FATAL_TIME_DEFAULT = arguments.fatal_time
     if arguments.self_test:
         self_test()
-        print("model self-test passed")
+        print("model self-test passed%s" % (" with FATAL_TIME" if arguments.fatal_time else ""))
         return 0
     parser.print_help()
     return 1
--- a/rtl/top/control_registers.sv
+++ b/rtl/top/control_registers.sv
@@ -32,6 +32,7 @@
   input  logic [6:0]        status,
   input  logic [11:0][31:0] counter_value,
   input  logic [31:0]       timestamp,
+  input  logic [31:0]       fatal_time,
   input  logic [6:0]        log_count,
   input  logic              log_window_valid,
   input  logic [391:0]      log_window
@@ -48,6 +49,7 @@
   localparam logic [7:0]  ADDRESS_LATE_THRESHOLD = 8'h04;
   localparam logic [7:0]  ADDRESS_CRC_THRESHOLD  = 8'h05;
   localparam logic [7:0]  ADDRESS_TIMESTAMP      = 8'h14;
+  localparam logic [7:0]  ADDRESS_FATAL_TIME     = 8'h15;
   localparam logic [7:0]  ADDRESS_LOG_COUNT      = 8'h18;
   localparam logic [7:0]  ADDRESS_LOG_INDEX      = 8'h19;
 
@@ -238,6 +240,7 @@
       8'h12:                  read_word = counter_value[10];
       8'h13:                  read_word = counter_value[11];
       ADDRESS_TIMESTAMP:      read_word = timestamp;
+      ADDRESS_FATAL_TIME:     read_word = fatal_time;
       ADDRESS_LOG_COUNT:      read_word = {25'd0, log_count};
       ADDRESS_LOG_INDEX:      read_word = {26'd0, log_index};
       [8'h20:8'h2F]:          read_word = window_bits[32*address_q[3:0] +: 32];
--- a/rtl/top/fence_control.sv
+++ b/rtl/top/fence_control.sv
@@ -21,6 +21,7 @@
   input  logic        command_fence_a,
   input  logic        command_fence_b,
   input  logic        command_clear_faults,
+  input  logic [31:0] timestamp,
 
   output logic        fence_a,
   output logic        fence_b,
@@ -34,7 +35,9 @@
   output logic        fault_fatal_next,
   output logic        fault_late_next,
   output logic        fault_crc_next,
-  output logic        fault_owed_next
+  output logic        fault_owed_next,
+
+  output logic [31:0] fatal_time
 );
 
   // ==========================================================================
@@ -119,4 +122,21 @@
     end
   end
 
+  // ==========================================================================
+  // Fatal-fault time
+  // ==========================================================================
+
+  // Loads on a divergence that sets the fault from clear, and also in the
+  // cycle of a clear, which the divergence outlasts.
+  logic fatal_time_load;
+
+  assign fatal_time_load = diverged && (!fault_fatal || command_clear_faults);
+
+  always_ff @(posedge clk) begin
+    if (!reset_n)
+      fatal_time <= 32'd0;
+    else if (fatal_time_load)
+      fatal_time <= timestamp;
+  end
+
 endmodule
--- a/rtl/top/hollowware.sv
+++ b/rtl/top/hollowware.sv
@@ -448,6 +448,7 @@
   logic        fault_late_next;
   logic        fault_crc_next;
   logic        fault_owed_next;
+  logic [31:0] fatal_time;
 
   fence_control u_fence_control (
     .clk                  (core_clk),
@@ -466,6 +467,7 @@
     .command_fence_a      (command_fence_a),
     .command_fence_b      (command_fence_b),
     .command_clear_faults (command_clear_faults),
+    .timestamp            (timestamp),
     .fence_a              (fence_state_a),
     .fence_b              (fence_state_b),
     .fault_fatal          (fault_state_fatal),
@@ -477,7 +479,8 @@
     .fault_fatal_next     (fault_fatal_next),
     .fault_late_next      (fault_late_next),
     .fault_crc_next       (fault_crc_next),
-    .fault_owed_next      (fault_owed_next)
+    .fault_owed_next      (fault_owed_next),
+    .fatal_time           (fatal_time)
   );
 
   north_outputs u_north_outputs (
@@ -583,6 +586,7 @@
     .status                 (status),
     .counter_value          (counter_value),
     .timestamp              (timestamp),
+    .fatal_time             (fatal_time),
     .log_count              (log_count),
     .log_window_valid       (log_window_valid),
     .log_window             (log_window)
--- a/tb/hollowware_tb.sv
+++ b/tb/hollowware_tb.sv
@@ -28,6 +28,8 @@
   localparam logic [7:0] REG_FENCED_A       = 8'h11;
   localparam logic [7:0] REG_FENCED_B       = 8'h12;
   localparam logic [7:0] REG_LOG_DROP       = 8'h13;
+  localparam logic [7:0] REG_TIMESTAMP      = 8'h14;
+  localparam logic [7:0] REG_FATAL_TIME     = 8'h15;
   localparam logic [7:0] REG_LOG_COUNT      = 8'h18;
   localparam logic [7:0] REG_LOG_INDEX      = 8'h19;
   localparam logic [7:0] REG_LOG_WINDOW     = 8'h20;
@@ -38,6 +40,7 @@
   localparam logic [31:0] FENCE_A           = 32'h0000_0004;
   localparam logic [31:0] CLEAR_FAULTS      = 32'h0000_0010;
   localparam logic [31:0] CLEAR_COUNTERS    = 32'h0000_0020;
+  localparam logic [31:0] CLEAR_LOG         = 32'h0000_0040;
   localparam logic [31:0] PENDING_AT_RESET  = 32'hFFFF_FFFF;
 
   localparam logic [7:0] OP_END        = 8'h00;
@@ -942,6 +945,11 @@
         name = "";
         continue;
       end
+      if (name == "fatal_time") begin
+        run_fatal_time();
+        name = "";
+        continue;
+      end
       known = 1'b0;
       foreach (scripts[k])
         if (scripts[k] == name)
@@ -1397,6 +1405,586 @@
   endtask
 
   // ==========================================================================
+  // Fatal-fault time
+  // ==========================================================================
+  //
+  // A same-cycle pair on the west pins in cycle w pulses its divergence in
+  // t = w + 5. fault_fatal rises at the pins in t + 3, and FATAL_TIME takes
+  // the TIMESTAMP value of t + 2. A CONTROL write executed in cycle e acts in
+  // e + 1 and moves the pins in e + 2.
+  //
+  // The bench does not see the core cycle in which a request is executed.
+  // Timed requests are therefore raised at one phase of reg_clk against
+  // core_clk, and the latency is measured on a request of the same phase: a
+  // CONTROL write by the pin change it causes, a read by the TIMESTAMP value
+  // it returns. Five reg_clk cycles are 53.02 core cycles, so the phase moves
+  // by only 21 ps per five reg_clk cycles, and a timed request that still
+  // misses its cycle is found by its outcome and repeated.
+
+  localparam int PAIR_TO_PULSE = 5;
+  localparam int PHASE_CYCLES  = 5;
+  localparam int PIN_FENCE_A   = 0;
+  localparam int PIN_FATAL     = 2;
+  localparam int PIN_CRC       = 4;
+
+  longint       reg_edges = 0;
+  logic [31:0]  fatal_time_expected = '0;
+  logic [5:0]   probe_initial_pins;
+  logic [175:0] planned_flit [$];
+  int           planned_queue [$];
+  longint       planned_cycle [$];
+
+  always @(posedge reg_clk)
+    reg_edges++;
+
+  // A request started after this returns is raised on the next falling
+  // edge. Each residue gives another phase, 0.6045 core cycles apart.
+  task automatic align_phase(input int residue, output longint anchor);
+    do
+      @(negedge reg_clk);
+    while (reg_edges % PHASE_CYCLES != residue);
+    anchor = cycle;
+  endtask
+
+  function automatic longint cycle_of_timestamp(input logic [31:0] stamp);
+    return core_reset_end_cycle + longint'(stamp) - 1;
+  endfunction
+
+  // Probe record helpers
+  task automatic fatal_probe_start();
+    probe_start();
+    probe_initial_pins = probe_pins;
+  endtask
+
+  function automatic logic [5:0] probe_pins_in(input longint at_cycle);
+    logic [5:0] pins;
+    pins = probe_initial_pins;
+    foreach (probe_pin_cycle[i])
+      if (probe_pin_cycle[i] <= at_cycle)
+        pins = probe_pin_value[i];
+    return pins;
+  endfunction
+
+  // First cycle in which one pin changes to a level, -1 for none
+  function automatic longint probe_first(input int pin, input logic level);
+    logic previous;
+    previous = probe_initial_pins[pin];
+    foreach (probe_pin_cycle[i]) begin
+      if (probe_pin_value[i][pin] === level && previous !== level)
+        return probe_pin_cycle[i];
+      previous = probe_pin_value[i][pin];
+    end
+    return -1;
+  endfunction
+
+  task automatic expect_no_voted();
+    for (int c = 0; c < CHANNELS; c++)
+      if (probe_voted[c].size() != 0)
+        fail($sformatf("channel %0d: %0d voted flits from divergent pairs", c, probe_voted[c].size()));
+  endtask
+
+  // Copies whose transfer cycle the pulse arithmetic relies on
+  task automatic plan_copy(input int plane, input int channel, input longint at_cycle,
+                           input logic [175:0] flit);
+    queue_copy(plane, channel, at_cycle, flit);
+    planned_flit.push_back(flit);
+    planned_queue.push_back(plane * 4 + channel);
+    planned_cycle.push_back(at_cycle);
+  endtask
+
+  task automatic check_planned();
+    foreach (planned_flit[i]) begin
+      longint sent;
+      sent = sent_cycle(planned_queue[i], planned_flit[i]);
+      if (sent != planned_cycle[i])
+        fail($sformatf("plane %s copy of channel %0d on the west pins in cycle %0d, planned for %0d",
+                       planned_queue[i] < 4 ? "A" : "B", planned_queue[i] % 4, sent,
+                       planned_cycle[i]));
+    end
+    planned_flit.delete();
+    planned_queue.delete();
+    planned_cycle.delete();
+  endtask
+
+  function automatic logic [175:0] divergent_copy(input logic [175:0] flit);
+    return make_flit(flit[127:0] ^ (128'b1 << $urandom_range(127)), flit[143:128]);
+  endfunction
+
+  // Two CRC-good copies of one tag that differ, on the west pins in one cycle
+  task automatic plan_divergence(input int channel, input longint at_cycle, input int tag);
+    logic [175:0] flit;
+    flit = random_flit(tag);
+    plan_copy(0, channel, at_cycle, flit);
+    plan_copy(1, channel, at_cycle, divergent_copy(flit));
+  endtask
+
+  task automatic queue_divergence(input int channel, input longint at_cycle, input int tag);
+    logic [175:0] flit;
+    flit = random_flit(tag);
+    queue_copy(0, channel, at_cycle, flit);
+    queue_copy(1, channel, at_cycle, divergent_copy(flit));
+  endtask
+
+  task automatic open_planes();
+    reg_write_word(REG_CONTROL, CLEAR_FAULTS);
+    reg_write_word(REG_CONTROL, RELEASE_BOTH);
+    expect_pins(6'b000000, 6'b000111);
+  endtask
+
+  function automatic int other_channel(input int channel);
+    return (channel + 1 + $urandom_range(CHANNELS - 2)) % CHANNELS;
+  endfunction
+
+  // Divergent pairs on channels[k] in cycle first + offsets[k], from open
+  // planes and fault_fatal clear. The earliest pair gives the time.
+  task automatic divergences(input int channels [$], input int offsets [$], input int found);
+    longint first;
+    longint rise;
+    int     earliest;
+    int     tag;
+    reg_write_word(REG_CONTROL, CLEAR_COUNTERS);
+    fatal_probe_start();
+    first    = cycle + 4;
+    earliest = offsets[0];
+    tag      = $urandom_range(TAGS - 1);
+    foreach (channels[k]) begin
+      plan_divergence(channels[k], first + offsets[k], (tag + k) % TAGS);
+      if (offsets[k] < earliest)
+        earliest = offsets[k];
+    end
+    probe_stop();
+    check_planned();
+    expect_no_voted();
+
+    rise = probe_first(PIN_FATAL, 1'b1);
+    if (rise != first + earliest + PAIR_TO_PULSE + 3)
+      fail($sformatf("fault_fatal rises in cycle %0d, expected %0d for a pair on the pins in %0d",
+                     rise, first + earliest + PAIR_TO_PULSE + 3, first + earliest));
+    fatal_time_expected = timestamp_of(first + earliest + PAIR_TO_PULSE + 2);
+    expect_register(REG_FATAL_TIME, fatal_time_expected, '1);
+    expect_register(REG_DIVERGENCE, found, '1);
+    expect_register(REG_STATUS, 32'h0000_0007, 32'h0000_003F);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // CLEAR_FAULTS against a divergence
+  // --------------------------------------------------------------------------
+  //
+  // A first divergence sets fault_fatal five cycles before the clear is
+  // planned to act, and a second one, in another slice, pulses target cycles
+  // from that cycle. fault_crc is set beforehand, so its fall gives the cycle
+  // in which the clear acted whatever fault_fatal does. The outcome is then
+  // worked out cycle by cycle from the cycles seen, so a trial that misses
+  // its target still checks; it only leaves the target open.
+
+  task automatic clear_meets_trial(input int target, output int actual);
+    longint       anchor;
+    longint       latency;
+    longint       planned;
+    longint       first_pair;
+    longint       second_pair;
+    longint       acted;
+    longint       first_pulse;
+    longint       second_pulse;
+    int           first_channel;
+    int           second_channel;
+    bit           divergence;
+    bit           clear;
+    logic         fatal;
+    logic [31:0]  expected;
+    logic [175:0] flit;
+
+    actual         = 99;
+    first_channel  = $urandom_range(CHANNELS - 1);
+    second_channel = other_channel(first_channel);
+
+    // fault_crc from a CRC threshold of one, then both planes open
+    reg_write_word(REG_CONTROL, CLEAR_FAULTS | CLEAR_COUNTERS);
+    reg_write_word(REG_CONTROL, RELEASE_BOTH);
+    reg_write_word(REG_CRC_THRESHOLD, 1);
+    flit = random_flit($urandom_range(TAGS - 1));
+    queue_copy(0, second_channel, cycle + 2, flit ^ 176'h1);
+    wait_cycles(20);
+    reg_write_word(REG_CRC_THRESHOLD, 0);
+    expect_pins(6'b010001, 6'h3F);
+
+    // CONTROL latency at this phase, from the release of plane A
+    fatal_probe_start();
+    align_phase(0, anchor);
+    reg_write_word(REG_CONTROL, RELEASE_A);
+    if (probe_first(PIN_FENCE_A, 1'b0) < 0) begin
+      fail("RELEASE_A did not open plane A");
+      probe_stop();
+      return;
+    end
+    latency = probe_first(PIN_FENCE_A, 1'b0) - anchor;
+
+    align_phase(0, anchor);
+    planned     = anchor + latency - 1;
+    first_pair  = planned - 5 - PAIR_TO_PULSE;
+    second_pair = planned + target - PAIR_TO_PULSE;
+    if (first_pair <= cycle + 1) begin
+      fail($sformatf("a CONTROL latency of %0d cycles leaves no time to place the pairs", latency));
+      probe_stop();
+      return;
+    end
+    plan_divergence(first_channel, first_pair, $urandom_range(TAGS - 1));
+    plan_divergence(second_channel, second_pair, $urandom_range(TAGS - 1));
+    reg_write_word(REG_CONTROL, CLEAR_FAULTS);
+    probe_stop();
+    check_planned();
+    expect_no_voted();
+
+    acted       = probe_first(PIN_CRC, 1'b0) - 1;
+    first_pulse = probe_first(PIN_FATAL, 1'b1) - 3;
+    if (acted < 0) begin
+      fail("fault_crc did not fall after CLEAR_FAULTS");
+      return;
+    end
+    if (first_pulse != first_pair + PAIR_TO_PULSE) begin
+      fail($sformatf("fault_fatal rises in cycle %0d, expected %0d for a pair on the pins in %0d",
+                     first_pulse + 3, first_pair + PAIR_TO_PULSE + 3, first_pair));
+      return;
+    end
+    second_pulse = second_pair + PAIR_TO_PULSE;
+    actual       = int'(second_pulse - acted);
+    $display("clear acts in cycle %0d, divergences pulse in %0d and %0d (second at clear %0d)",
+             acted, first_pulse, second_pulse, actual);
+
+    // Expected fault_fatal and load, cycle by cycle
+    fatal    = 1'b0;
+    expected = fatal_time_expected;
+    for (longint x = first_pulse; x < cycle; x++) begin
+      divergence = x == first_pulse + 2 || x == second_pulse + 2;
+      clear      = x == acted;
+      if (divergence && (!fatal || clear))
+        expected = timestamp_of(x);
+      fatal = divergence || (fatal && !clear);
+      if (probe_pins_in(x + 1)[PIN_FATAL] !== fatal) begin
+        fail($sformatf("fault_fatal %b in cycle %0d, expected %b with the clear acting in %0d and divergences pulsed in %0d and %0d",
+                       probe_pins_in(x + 1)[PIN_FATAL], x + 1, fatal, acted, first_pulse,
+                       second_pulse));
+        break;
+      end
+    end
+    fatal_time_expected = expected;
+    expect_register(REG_FATAL_TIME, expected, '1);
+    expect_register(REG_DIVERGENCE, 2, '1);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Read in the cycles around the load
+  // --------------------------------------------------------------------------
+  //
+  // TIMESTAMP reads at the same phase before and after the FATAL_TIME read
+  // give the cycle in which it was executed. When the two disagree, the phase
+  // has passed a clock edge and the trial leaves its target open.
+
+  task automatic read_timing_trial(input int target, output int actual);
+    longint      anchor;
+    longint      latency;
+    longint      later_latency;
+    longint      executed;
+    longint      pair;
+    longint      pulse;
+    logic [31:0] stamp;
+    logic [31:0] value;
+    logic [31:0] previous;
+    logic [31:0] expected;
+
+    actual   = 99;
+    previous = fatal_time_expected;
+    open_planes();
+    fatal_probe_start();
+    align_phase(0, anchor);
+    reg_read_word(REG_TIMESTAMP, stamp);
+    latency = cycle_of_timestamp(stamp) - anchor;
+
+    align_phase(0, anchor);
+    executed = anchor + latency;
+    pair     = executed - target - PAIR_TO_PULSE;
+    if (pair <= cycle + 1) begin
+      fail($sformatf("a read latency of %0d cycles leaves no time to place the pair", latency));
+      probe_stop();
+      return;
+    end
+    plan_divergence($urandom_range(CHANNELS - 1), pair, $urandom_range(TAGS - 1));
+    reg_read_word(REG_FATAL_TIME, value);
+
+    align_phase(0, anchor);
+    reg_read_word(REG_TIMESTAMP, stamp);
+    later_latency = cycle_of_timestamp(stamp) - anchor;
+    probe_stop();
+    check_planned();
+    expect_no_voted();
+
+    pulse = probe_first(PIN_FATAL, 1'b1) - 3;
+    if (pulse != pair + PAIR_TO_PULSE) begin
+      fail($sformatf("fault_fatal rises in cycle %0d, expected %0d for a pair on the pins in %0d",
+                     pulse + 3, pair + PAIR_TO_PULSE + 3, pair));
+      return;
+    end
+    fatal_time_expected = timestamp_of(pulse + 2);
+    if (later_latency == latency) begin
+      actual   = int'(executed - pulse);
+      expected = actual >= 3 ? fatal_time_expected : previous;
+      $display("FATAL_TIME read executed in cycle %0d, divergence pulsed in %0d (t + %0d)",
+               executed, pulse, actual);
+      if (value !== expected)
+        fail($sformatf("FATAL_TIME read executed in cycle t + %0d returns 0x%08h, expected 0x%08h",
+                       actual, value, expected));
+    end
+    expect_register(REG_FATAL_TIME, fatal_time_expected, '1);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Read across the end of a core reset
+  // --------------------------------------------------------------------------
+  //
+  // The core reset is released release_after cycles after the anchor and the
+  // read is raised three reg_clk cycles after it, so that the sweep of
+  // release_after and of the phase moves the read over the first cycles
+  // after the reset.
+
+  task automatic read_across_reset_end(input int release_after, input int residue,
+                                       input logic [7:0] address, output logic [31:0] value);
+    longint anchor;
+    align_phase(residue, anchor);
+    fork
+      begin
+        @(negedge core_clk);
+        core_rst_n = 1'b0;
+        repeat (release_after) @(negedge core_clk);
+        core_rst_n = 1'b1;
+      end
+      begin
+        repeat (2) @(negedge reg_clk);
+        reg_read_word(address, value);
+      end
+    join
+  endtask
+
+  // Core reset whose input falls in a given cycle
+  task automatic core_reset_from(input longint fall_cycle);
+    while (cycle < fall_cycle)
+      @(negedge core_clk);
+    core_rst_n = 1'b0;
+    repeat (8) @(negedge core_clk);
+    core_rst_n = 1'b1;
+    repeat (4) @(posedge core_clk);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Test
+  // --------------------------------------------------------------------------
+
+  task automatic run_fatal_time();
+    int           channels [$];
+    int           offsets [$];
+    int           order [CHANNELS];
+    int           actual;
+    int           channel;
+    bit           covered [3];
+    longint       pair;
+    longint       earliest;
+    longint       earliest_seen;
+    logic [31:0]  value;
+    logic [31:0]  first_stamp;
+    logic [31:0]  last_stamp;
+    logic [31:0]  kept [5];
+    logic [31:0]  stamps [2];
+    logic [31:0]  earliest_value;
+    logic [175:0] marked;
+    logic [7:0]   unmapped [10] = '{8'h06, 8'h07, 8'h16, 8'h17, 8'h1D, 8'h35, 8'h55, 8'h95,
+                                    8'hD5, 8'hFF};
+
+    // Nothing left over from a test run before this one
+    scoreboard_mode      = 1'b1;
+    traffic_on           = 1'b0;
+    probe_on             = 1'b0;
+    hold_channels        = '0;
+    random_stall_percent = 0;
+    long_stall_percent   = 0;
+    clear_traffic();
+    for (int c = 0; c < CHANNELS; c++)
+      expect_flit[c].delete();
+
+    case_name = "fatal_time_reset_value";
+    pulse_both_resets();
+    wait_cycles(4);
+    fatal_time_expected = '0;
+    expect_register(REG_FATAL_TIME, 32'h0, '1);
+
+    // One slice at a time, each capture after a clear; the clear alone
+    // keeps the time
+    foreach (order[k])
+      order[k] = k;
+    order.shuffle();
+    foreach (order[k]) begin
+      case_name = $sformatf("fatal_time_capture_channel_%0d", order[k]);
+      open_planes();
+      wait_cycles($urandom_range(40));
+      value = fatal_time_expected;
+      channels = '{order[k]};
+      offsets  = '{0};
+      divergences(channels, offsets, 1);
+      if (fatal_time_expected == value)
+        fail("the new capture gave the time of the last one");
+      case_name = $sformatf("fatal_time_clear_keeps_channel_%0d", order[k]);
+      reg_write_word(REG_CONTROL, CLEAR_FAULTS);
+      expect_register(REG_STATUS, 32'h0000_0003, 32'h0000_003F);
+      expect_register(REG_FATAL_TIME, fatal_time_expected, '1);
+    end
+
+    case_name = "fatal_time_four_slices_one_cycle";
+    open_planes();
+    channels = '{0, 1, 2, 3};
+    offsets  = '{0, 0, 0, 0};
+    divergences(channels, offsets, 4);
+
+    case_name = "fatal_time_consecutive_slices";
+    open_planes();
+    channel  = $urandom_range(CHANNELS - 1);
+    channels = '{channel, other_channel(channel)};
+    offsets  = '{0, 1};
+    divergences(channels, offsets, 2);
+
+    // The second pair passes S1 before the slice's own fence, which the
+    // first divergence raises only at S3
+    case_name = "fatal_time_consecutive_one_slice";
+    open_planes();
+    channel  = $urandom_range(CHANNELS - 1);
+    channels = '{channel, channel};
+    offsets  = '{0, 1};
+    divergences(channels, offsets, 2);
+
+    case_name = "fatal_time_held_while_fatal";
+    open_planes();
+    channel  = $urandom_range(CHANNELS - 1);
+    channels = '{channel, other_channel(channel)};
+    offsets  = '{0, 4};
+    divergences(channels, offsets, 2);
+
+    // A write to FATAL_TIME, also with CONTROL's bits, changes nothing
+    case_name = "fatal_time_read_only";
+    reg_read_word(REG_WINDOW, kept[0]);
+    reg_read_word(REG_LATE_THRESHOLD, kept[1]);
+    reg_read_word(REG_CRC_THRESHOLD, kept[2]);
+    reg_read_word(REG_LOG_INDEX, kept[3]);
+    reg_read_word(REG_LOG_COUNT, kept[4]);
+    reg_write_word(REG_FATAL_TIME, ~fatal_time_expected);
+    reg_write_word(REG_FATAL_TIME, 32'h0);
+    reg_write_word(REG_FATAL_TIME, CLEAR_FAULTS | RELEASE_BOTH | CLEAR_COUNTERS | CLEAR_LOG);
+    expect_register(REG_FATAL_TIME, fatal_time_expected, '1);
+    expect_register(REG_STATUS, 32'h0000_0007, 32'h0000_003F);
+    expect_pins(6'b000111, 6'h3F);
+    expect_register(REG_DIVERGENCE, 2, '1);
+    expect_register(REG_WINDOW, kept[0], '1);
+    expect_register(REG_LATE_THRESHOLD, kept[1], '1);
+    expect_register(REG_CRC_THRESHOLD, kept[2], '1);
+    expect_register(REG_LOG_INDEX, kept[3], '1);
+    expect_register(REG_LOG_COUNT, kept[4], '1);
+    foreach (unmapped[k])
+      expect_register(unmapped[k], 32'h0, '1);
+    reg_read_word(REG_TIMESTAMP, value);
+    if (value <= fatal_time_expected)
+      fail($sformatf("TIMESTAMP 0x%08h is not past FATAL_TIME 0x%08h", value, fatal_time_expected));
+    expect_register(REG_FATAL_TIME, fatal_time_expected, '1);
+
+    case_name = "fatal_time_clear_meets_divergence";
+    for (int attempt = 0; attempt < 12 && !(covered[0] && covered[1] && covered[2]); attempt++) begin
+      int target;
+      target = !covered[1] ? -2 : !covered[0] ? -3 : -1;
+      clear_meets_trial(target, actual);
+      if (actual >= -3 && actual <= -1)
+        covered[actual + 3] = 1'b1;
+    end
+    foreach (covered[k])
+      if (!covered[k])
+        fail($sformatf("no trial pulsed the second divergence %0d cycles before the clear acted", 3 - k));
+
+    case_name = "fatal_time_read_around_load";
+    covered = '{1'b0, 1'b0, 1'b1};
+    for (int attempt = 0; attempt < 8 && !(covered[0] && covered[1]); attempt++) begin
+      read_timing_trial(covered[0] ? 3 : 2, actual);
+      if (actual == 2 || actual == 3)
+        covered[actual - 2] = 1'b1;
+    end
+    foreach (covered[k])
+      if (!covered[k])
+        fail($sformatf("no FATAL_TIME read was placed in cycle t + %0d", k + 2));
+
+    // The pair diverges in the cycle before the core domain enters reset,
+    // so its load falls inside the reset
+    case_name = "fatal_time_core_reset_in_traffic";
+    open_planes();
+    fatal_probe_start();
+    channel = $urandom_range(CHANNELS - 1);
+    pair    = cycle + 2 + 30;
+    stream(1'b1, 1'b1, 60);
+    marked  = divergent_copy(send_flit[4 + channel][30]);
+    send_flit[4 + channel][30] = marked;
+    core_reset_from(pair + 2);
+    expect_register(REG_FATAL_TIME, 32'h0, '1);
+    expect_register(REG_STATUS, 32'h0000_0003, '1);
+    probe_stop();
+    if (sent_cycle(4 + channel, marked) != pair)
+      fail($sformatf("the divergent copy was on the west pins in cycle %0d, planned for %0d",
+                     sent_cycle(4 + channel, marked), pair));
+    if (probe_first(PIN_FATAL, 1'b1) >= 0)
+      fail("fault_fatal rose across the core reset");
+    fatal_time_expected = '0;
+
+    // Earliest read after the core reset. Each position is read with
+    // TIMESTAMP before and after the FATAL_TIME read, which follows a fresh
+    // capture, and counts only when both give one cycle. A read raised too
+    // early is pending at the reset and completes without effect.
+    case_name = "fatal_time_first_read_after_reset";
+    earliest       = -1;
+    earliest_seen  = -1;
+    earliest_value = PENDING_AT_RESET;
+    for (int release_after = 29; release_after <= 37; release_after++) begin
+      for (int residue = 0; residue < PHASE_CYCLES; residue++) begin
+        read_across_reset_end(release_after, residue, REG_TIMESTAMP, first_stamp);
+        reg_write_word(REG_CONTROL, RELEASE_BOTH);
+        queue_divergence($urandom_range(CHANNELS - 1), cycle + 4, $urandom_range(TAGS - 1));
+        wait_cycles(20);
+        read_across_reset_end(release_after, residue, REG_FATAL_TIME, value);
+        read_across_reset_end(release_after, residue, REG_TIMESTAMP, last_stamp);
+        if (value !== 32'h0 && value !== PENDING_AT_RESET)
+          fail($sformatf("FATAL_TIME reads 0x%08h after the core reset, released %0d cycles after the anchor",
+                         value, release_after));
+        stamps = '{first_stamp, last_stamp};
+        foreach (stamps[k])
+          if (stamps[k] !== PENDING_AT_RESET && (earliest_seen < 0 || stamps[k] < earliest_seen))
+            earliest_seen = stamps[k];
+        if (first_stamp === last_stamp && first_stamp !== PENDING_AT_RESET
+            && (earliest < 0 || first_stamp < earliest)) begin
+          earliest       = first_stamp;
+          earliest_value = value;
+        end
+      end
+    end
+    $display("earliest read after the core reset executed with TIMESTAMP %0d, FATAL_TIME 0x%08h",
+             earliest, earliest_value);
+    if (earliest < 0)
+      fail("no read after the core reset was placed");
+    else if (earliest != earliest_seen)
+      fail($sformatf("a read executed with TIMESTAMP %0d, earlier than any confirmed FATAL_TIME read (%0d)",
+                     earliest_seen, earliest));
+    else if (earliest_value !== 32'h0)
+      fail($sformatf("FATAL_TIME reads 0x%08h in the first cycle a read reaches after the core reset",
+                     earliest_value));
+
+    case_name = "fatal_time_capture_after_reset";
+    open_planes();
+    channel  = $urandom_range(CHANNELS - 1);
+    channels = '{channel};
+    offsets  = '{0};
+    divergences(channels, offsets, 1);
+  endtask
+
+  // ==========================================================================
   // Main sequence
   // ==========================================================================
 
