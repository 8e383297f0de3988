`timescale 1ns/1ps

module mle_tb_tap (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  typedef enum int {
    RESET, IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } state_t;

  state_t  state;
  realtime update_time;                  // falling edge of the last Update-DR
  realtime capture_time;                 // rising edge that left the last Capture-DR
  int      errors;
  bit      checking;                     // tdo is judged once trst_n has acted

  initial begin
    state = RESET;
    update_time = 0;
    capture_time = 0;
    errors = 0;
    checking = 0;
    tms = 1'b1;
    tdi = 1'b0;
  end

  function automatic state_t next_state(state_t s, bit t);
    case (s)
      RESET:      return t ? RESET : IDLE;
      IDLE:       return t ? SELECT_DR : IDLE;
      SELECT_DR:  return t ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return t ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return t ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return t ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return t ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return t ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return t ? SELECT_DR : IDLE;
      SELECT_IR:  return t ? RESET : CAPTURE_IR;
      CAPTURE_IR: return t ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return t ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return t ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return t ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return t ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:  return t ? SELECT_DR : IDLE;
      default:    return RESET;
    endcase
  endfunction

  // STATE AND TDO CHECKS

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= RESET;
      checking <= 1'b1;
    end
    else begin
      if (checking && !(state inside {SHIFT_DR, SHIFT_IR}) && tdo !== 1'b0) begin
        $display("ERROR %t tap: tdo is %b outside a shift state", $realtime, tdo);
        errors++;
      end
      if (state == CAPTURE_DR)
        capture_time = $realtime;
      state <= next_state(state, tms);
    end
  end

  always @(negedge tck)
    if (state == UPDATE_DR)
      update_time = $realtime;

  // tdo may only move after a falling edge or with trst_n
  always @(tdo)
    if (checking && trst_n && tck !== 1'b0) begin
      $display("ERROR %t tap: tdo changed while tck is high", $realtime);
      errors++;
    end

  // SCANS

  task automatic step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic go_idle();
    bit unused;
    repeat (5)
      step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Scans n bits from Run-Test/Idle, or from Test-Logic-Reset, and returns
  // to Run-Test/Idle. One process makes every scan, for the same reason as
  // in the register port driver.
  bit        scan_request = 1'b0;
  bit        scan_instruction;
  int        scan_length;
  bit [63:0] scan_data_in;
  bit [63:0] scan_data_out;

  task automatic scan(bit instruction, int n, bit [63:0] data_in, output bit [63:0] data_out);
    scan_instruction = instruction;
    scan_length = n;
    scan_data_in = data_in;
    scan_request = 1'b1;
    wait (!scan_request);
    data_out = scan_data_out;
  endtask

  initial begin
    bit unused;
    bit bit_out;
    forever begin
      wait (scan_request);
      if (state == RESET)
        step(1'b0, 1'b0, unused);
      step(1'b1, 1'b0, unused);
      if (scan_instruction)
        step(1'b1, 1'b0, unused);
      step(1'b0, 1'b0, unused);
      step(1'b0, 1'b0, unused);
      scan_data_out = 0;
      for (int i = 0; i < scan_length; i++) begin
        step(i == scan_length - 1, scan_data_in[i], bit_out);
        scan_data_out[i] = bit_out;
      end
      step(1'b1, 1'b0, unused);
      step(1'b0, 1'b0, unused);
      scan_request = 1'b0;
    end
  end

  // The same scan with a stop in Pause after the first `split` bits, or
  // straight from Capture to Exit1 and a Pause when split is 0. Bits are
  // shifted across the pause as if it were not there.
  task automatic paused_scan(bit instruction, int n, int split, bit [63:0] data_in,
                             output bit [63:0] data_out);
    bit unused;
    bit bit_out;
    step(1'b1, 1'b0, unused);
    if (instruction)
      step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    data_out = 0;
    if (split == 0) begin
      step(1'b1, 1'b0, unused);
      step(1'b0, 1'b0, unused);
      step(1'b1, 1'b0, unused);
      step(1'b0, 1'b0, unused);
    end
    else begin
      step(1'b0, 1'b0, unused);
    end
    for (int i = 0; i < n; i++) begin
      step(i == n - 1 || i == split - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == split - 1 && i != n - 1) begin
        repeat (3)
          step(1'b0, 1'b0, unused);
        step(1'b1, 1'b0, unused);
        step(1'b0, 1'b0, unused);
      end
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_ir(bit [3:0] code, output bit [3:0] captured);
    bit [63:0] out;
    scan(1'b1, 4, {60'd0, code}, out);
    captured = out[3:0];
  endtask

  task automatic shift_dr(int n, bit [63:0] data_in, output bit [63:0] data_out);
    scan(1'b0, n, data_in, data_out);
  endtask

endmodule
