`timescale 1ns / 1ps

module amplifier_model #(
  parameter int  DELAY        = 3,
  parameter real SATURATION   = 0.8,
  parameter real ROTATION     = 0.35,
  parameter real MEMORY_GAIN  = 0.06,
  parameter real MEMORY_ANGLE = 0.6,
  parameter real ADC_GAIN     = 0.92
) (
  input  logic        clk,
  input  logic [13:0] dac_i,
  input  logic [13:0] dac_q,
  output logic [11:0] adc_i,
  output logic [11:0] adc_q
);

  logic [11:0] line_i [DELAY];
  logic [11:0] line_q [DELAY];
  real previous_i;
  real previous_q;

  function automatic logic [11:0] convert(input real value);
    longint code;
    code = longint'($floor(value * 2048.0 * ADC_GAIN + 0.5));
    if (code > 2047) code = 2047;
    if (code < -2048) code = -2048;
    return code[11:0];
  endfunction

  initial begin
    previous_i = 0.0;
    previous_q = 0.0;
    adc_i = '0;
    adc_q = '0;
    for (int n = 0; n < DELAY; n++) begin
      line_i[n] = '0;
      line_q[n] = '0;
    end
  end

  // mid-cycle sample
  always @(negedge clk) begin
    real in_i;
    real in_q;
    real radius;
    real gain;
    real angle;
    real out_i;
    real out_q;

    in_i = real'($signed(dac_i)) / 8192.0;
    in_q = real'($signed(dac_q)) / 8192.0;
    radius = $sqrt(in_i * in_i + in_q * in_q);

    // compression, rotation, memory
    gain = 1.0 / $pow(1.0 + $pow(radius / SATURATION, 4.0), 0.25);
    angle = ROTATION * radius * radius;
    out_i = gain * (in_i * $cos(angle) - in_q * $sin(angle))
          + MEMORY_GAIN * (previous_i * $cos(MEMORY_ANGLE) - previous_q * $sin(MEMORY_ANGLE));
    out_q = gain * (in_i * $sin(angle) + in_q * $cos(angle))
          + MEMORY_GAIN * (previous_i * $sin(MEMORY_ANGLE) + previous_q * $cos(MEMORY_ANGLE));
    previous_i = in_i;
    previous_q = in_q;

    adc_i = line_i[DELAY-1];
    adc_q = line_q[DELAY-1];
    for (int n = DELAY - 1; n > 0; n--) begin
      line_i[n] = line_i[n-1];
      line_q[n] = line_q[n-1];
    end
    line_i[0] = convert(out_i);
    line_q[0] = convert(out_q);
  end

endmodule
