// ============================================================================
// control_registers.sv : core side of the register port and register map
// ============================================================================

module control_registers (
  input  logic              clk,
  input  logic              reset_n,

  input  logic              request,
  input  logic              request_write,
  input  logic [7:0]        request_address,
  input  logic [15:0]       request_data,
  output logic              acknowledge,
  output logic [31:0]       read_data,

  output logic [7:0]        slice_window,
  output logic [15:0]       late_threshold,
  output logic [15:0]       crc_threshold,
  output logic [5:0]        log_index,

  output logic              command_release_a,
  output logic              command_release_b,
  output logic              command_fence_a,
  output logic              command_fence_b,
  output logic              command_clear_faults,
  output logic              command_clear_counters,
  output logic              command_clear_log,

  output logic              window_request,
  input  logic              window_done,

  input  logic [6:0]        status,
  input  logic [11:0][31:0] counter_value,
  input  logic [31:0]       timestamp,
  input  logic [6:0]        log_count,
  input  logic              log_window_valid,
  input  logic [391:0]      log_window
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0]  ADDRESS_ID             = 8'h00;
  localparam logic [7:0]  ADDRESS_STATUS         = 8'h01;
  localparam logic [7:0]  ADDRESS_CONTROL        = 8'h02;
  localparam logic [7:0]  ADDRESS_WINDOW         = 8'h03;
  localparam logic [7:0]  ADDRESS_LATE_THRESHOLD = 8'h04;
  localparam logic [7:0]  ADDRESS_CRC_THRESHOLD  = 8'h05;
  localparam logic [7:0]  ADDRESS_TIMESTAMP      = 8'h14;
  localparam logic [7:0]  ADDRESS_LOG_COUNT      = 8'h18;
  localparam logic [7:0]  ADDRESS_LOG_INDEX      = 8'h19;

  localparam logic [31:0] BLOCK_ID               = 32'h484C_5343;
  localparam logic [7:0]  WINDOW_RESET           = 8'h10;

  // ==========================================================================
  // Request synchronizer
  // ==========================================================================

  logic request_seen;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // ==========================================================================
  // Request state machine
  // ==========================================================================

  // CLOSED is the reset state. A request still high when the reset ends was
  // pending across it and is answered with all ones, without effect.
  typedef enum logic [2:0] {
    CLOSED,
    IDLE,
    ACCESS,
    LOAD,
    ANSWER
  } state_t;

  state_t      state;
  logic        write_q;
  logic [7:0]  address_q;
  logic [15:0] data_q;
  logic        write_access;
  logic [31:0] read_word;

  assign write_access   = (state == ACCESS) && write_q;
  assign window_request = (state == LOAD);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state       <= CLOSED;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        CLOSED: begin
          if (!request_seen) begin
            state       <= IDLE;
          end else begin
            state       <= ANSWER;
            acknowledge <= 1'b1;
          end
        end
        IDLE: begin
          if (request_seen)
            state       <= ACCESS;
        end
        ACCESS: begin
          if (write_access && address_q == ADDRESS_LOG_INDEX) begin
            state       <= LOAD;
          end else begin
            state       <= ANSWER;
            acknowledge <= 1'b1;
          end
        end
        LOAD: begin
          if (window_done) begin
            state       <= ANSWER;
            acknowledge <= 1'b1;
          end
        end
        ANSWER: begin
          if (!request_seen) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state       <= CLOSED;
          acknowledge <= 1'b0;
        end
      endcase
    end
  end

  // ==========================================================================
  // Request capture and read data
  // ==========================================================================

  // The request fields are stable from the rise of request until acknowledge
  // is seen, so they are taken once the synchronized request is high.
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen) begin
      write_q   <= request_write;
      address_q <= request_address;
      data_q    <= request_data;
    end
    // All ones only as the cancel answer leaves CLOSED. Written through the
    // whole reset, the bus could change while the reg_clk side samples it.
    if (reset_n && state == CLOSED && request_seen)
      read_data <= 32'hFFFF_FFFF;
    else if (state == ACCESS)
      read_data <= read_word;
  end

  // ==========================================================================
  // Settings
  // ==========================================================================

  logic [7:0] window;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window         <= WINDOW_RESET;
      late_threshold <= 16'd0;
      crc_threshold  <= 16'd0;
      log_index      <= 6'd0;
      slice_window   <= WINDOW_RESET;
    end else begin
      if (write_access && address_q == ADDRESS_WINDOW)
        window         <= data_q[7:0];
      if (write_access && address_q == ADDRESS_LATE_THRESHOLD)
        late_threshold <= data_q[15:0];
      if (write_access && address_q == ADDRESS_CRC_THRESHOLD)
        crc_threshold  <= data_q[15:0];
      if (write_access && address_q == ADDRESS_LOG_INDEX)
        log_index      <= data_q[5:0];
      slice_window   <= window;
    end
  end

  // ==========================================================================
  // Control commands
  // ==========================================================================

  logic control_write;

  assign control_write = write_access && address_q == ADDRESS_CONTROL;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_release_a      <= 1'b0;
      command_release_b      <= 1'b0;
      command_fence_a        <= 1'b0;
      command_fence_b        <= 1'b0;
      command_clear_faults   <= 1'b0;
      command_clear_counters <= 1'b0;
      command_clear_log      <= 1'b0;
    end else begin
      command_release_a      <= control_write && data_q[0];
      command_release_b      <= control_write && data_q[1];
      command_fence_a        <= control_write && data_q[2];
      command_fence_b        <= control_write && data_q[3];
      command_clear_faults   <= control_write && data_q[4];
      command_clear_counters <= control_write && data_q[5];
      command_clear_log      <= control_write && data_q[6];
    end
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  logic [511:0] window_bits;

  assign window_bits = log_window_valid ? {120'd0, log_window} : 512'd0;

  always_comb begin
    case (address_q) inside
      ADDRESS_ID:             read_word = BLOCK_ID;
      ADDRESS_STATUS:         read_word = {25'd0, status};
      ADDRESS_WINDOW:         read_word = {24'd0, window};
      ADDRESS_LATE_THRESHOLD: read_word = {16'd0, late_threshold};
      ADDRESS_CRC_THRESHOLD:  read_word = {16'd0, crc_threshold};
      8'h08:                  read_word = counter_value[0];
      8'h09:                  read_word = counter_value[1];
      8'h0A:                  read_word = counter_value[2];
      8'h0B:                  read_word = counter_value[3];
      8'h0C:                  read_word = counter_value[4];
      8'h0D:                  read_word = counter_value[5];
      8'h0E:                  read_word = counter_value[6];
      8'h0F:                  read_word = counter_value[7];
      8'h10:                  read_word = counter_value[8];
      8'h11:                  read_word = counter_value[9];
      8'h12:                  read_word = counter_value[10];
      8'h13:                  read_word = counter_value[11];
      ADDRESS_TIMESTAMP:      read_word = timestamp;
      ADDRESS_LOG_COUNT:      read_word = {25'd0, log_count};
      ADDRESS_LOG_INDEX:      read_word = {26'd0, log_index};
      [8'h20:8'h2F]:          read_word = window_bits[32*address_q[3:0] +: 32];
      default:                read_word = 32'd0;
    endcase
  end

endmodule
