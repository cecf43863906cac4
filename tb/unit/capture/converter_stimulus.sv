`timescale 1ps/1ps

// Bit-level converter: the first bit of sample n reaches the pins at
// n * 10 ns + 80 ns + tpd, DCO edges are centred in the bits with a rising
// edge in bit 0, FCO is high for bits 0 to 2.
module converter_stimulus #(
  parameter int CONVERTER = 0
) (
  output logic       dco,
  output logic       fco,
  output logic [7:0] lane
);

  localparam longint SAMPLE_PS = 10000;
  localparam longint LATENCY_PS = 80000;

  int tpd_ps = 4000;
  int skew_ps [9];
  bit dco_running = 1'b1;
  bit pattern_on = 1'b0;
  longint corrupt_sample = -1;

  initial begin
    dco = 1'b0;
    fco = 1'b0;
    lane = '0;
    foreach (skew_ps[index])
      skew_ps[index] = 0;
  end

  function automatic longint bit_start(longint index, int bit_index, int skew);
    return index * SAMPLE_PS + LATENCY_PS + tpd_ps + skew + (bit_index * SAMPLE_PS + 3) / 6;
  endfunction

  task automatic wait_until(longint when);
    if (when > $time)
      #(when - $time);
  endtask

  task automatic drive_lane(int index);
    logic [11:0] word;
    logic [5:0] bits;
    for (longint sample = 0; ; sample++) begin
      word = pattern_on ? capture_tb_pkg::ramp_value(CONVERTER, index / 2, sample) :
                          capture_tb_pkg::sample_value(CONVERTER, index / 2, sample);
      bits = index % 2 == 0 ? word[11:6] : word[5:0];
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        wait_until(bit_start(sample, bit_index, skew_ps[index]));
        lane[index] = bits[5-bit_index];
      end
    end
  endtask

  task automatic drive_frame;
    for (longint sample = 0; ; sample++)
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        wait_until(bit_start(sample, bit_index, skew_ps[8]));
        fco = (bit_index < 3) ^ (sample == corrupt_sample);
      end
  endtask

  task automatic drive_clock;
    for (longint sample = 0; ; sample++)
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        wait_until(bit_start(sample, bit_index, 0) + (SAMPLE_PS + 6) / 12);
        dco = dco_running && bit_index % 2 == 0;
      end
  endtask

  for (genvar index = 0; index < 8; index++) begin : lanes
    initial drive_lane(index);
  end

  initial drive_frame();
  initial drive_clock();

endmodule
