`timescale 1ps/1ps

// Converter side of the 3-wire SPI, at the converter figures the specification
// assumes. Violations and transfers are written to the testbench's event log.
module converter_spi_model #(
  parameter string NAME = "A",
  parameter real SCLK_PERIOD_MIN_PS = 40000.0,
  parameter real SETUP_PS = 2000.0,
  parameter real HOLD_PS = 2000.0,
  parameter real CS_SETUP_PS = 2000.0,
  parameter real CS_HOLD_PS = 2000.0,
  parameter real OUTPUT_VALID_PS = 10000.0
) (
  input  wire    sclk,
  input  wire    cs_n,
  inout  wire    sdio,
  input  wire    converter_reset,
  input  integer log_file,
  output logic   ramp_pattern,
  output int     violations
);

  localparam logic [12:0] TEST_PATTERN = 13'h00D;
  localparam int REGISTERS = 256;

  logic [7:0] registers[0:REGISTERS-1];
  logic drive = 1'b0;
  logic drive_value = 1'b0;

  assign sdio = drive ? drive_value : 1'bz;
  assign ramp_pattern = registers[TEST_PATTERN[7:0]] == 8'h0F;

  initial
    for (int address = 0; address < REGISTERS; address++)
      registers[address] = 8'h00;

  // A case may have the converter ignore its next writes of the ramp test pattern after a given time, so a
  // training pass sees normal data. Lines of spi_model.txt in the case directory: converter, time, count.
  longint ignore_after_ps = 0;
  int ignore_count = 0;

  initial begin
    string directory;
    string letter;
    longint after_ps;
    int count;
    integer file;
    if ($value$plusargs("case_dir=%s", directory)) begin
      file = $fopen({directory, "/spi_model.txt"}, "r");
      if (file != 0) begin
        while ($fscanf(file, "%s %d %d", letter, after_ps, count) == 3)
          if (letter == NAME) begin
            ignore_after_ps = after_ps;
            ignore_count = count;
          end
        $fclose(file);
      end
    end
  end

  initial
    violations = 0;

  task automatic violation(input string message);
    violations = violations + 1;
    $fdisplay(log_file, "spi_violation %s %0d %s", NAME, longint'($realtime), message);
  endtask

  // converter reset clears the register file
  always @(posedge converter_reset or negedge converter_reset) begin
    $fdisplay(log_file, "converter_reset %s %0d %0d", NAME, longint'($realtime), converter_reset);
    if (converter_reset)
      for (int address = 0; address < REGISTERS; address++)
        registers[address] = 8'h00;
  end

  // transfer state
  int bit_count = 0;
  logic [23:0] shift = 24'd0;
  logic [7:0] read_data = 8'd0;
  bit reading = 1'b0;
  bit selected = 1'b0;
  real cs_fall_ps = -1.0;
  real rise_ps = -1.0e12;
  real fall_ps = -1.0e12;
  real sdio_change_ps = -1.0e12;
  longint start_ps = 0;

  always @(posedge sdio or negedge sdio) begin
    if (selected && !drive && $realtime - rise_ps < HOLD_PS && bit_count > 0)
      violation($sformatf("hold: SDIO changed %0.0f ps after the SCLK rising edge of bit %0d",
                          $realtime - rise_ps, bit_count));
    sdio_change_ps = $realtime;
  end

  always @(negedge cs_n) begin
    if (sclk !== 1'b0)
      violation("chip select fell with SCLK high");
    if (converter_reset === 1'b1)
      violation("transfer started while the converter is held in reset");
    selected = 1'b1;
    cs_fall_ps = $realtime;
    start_ps = longint'($realtime);
    bit_count = 0;
    shift = 24'd0;
    reading = 1'b0;
  end

  always @(posedge sclk) begin
    if (selected) begin
      if (bit_count == 0 && $realtime - cs_fall_ps < CS_SETUP_PS)
        violation($sformatf("chip select setup %0.0f ps", $realtime - cs_fall_ps));
      if (bit_count > 0 && $realtime - rise_ps < SCLK_PERIOD_MIN_PS)
        violation($sformatf("SCLK period %0.0f ps", $realtime - rise_ps));
      if (!reading && $realtime - sdio_change_ps < SETUP_PS)
        violation($sformatf("setup: SDIO changed %0.0f ps before the SCLK rising edge of bit %0d",
                            $realtime - sdio_change_ps, bit_count + 1));
      if (bit_count >= 24)
        violation("more than 24 SCLK rising edges in one transfer");
      else if (!reading)
        shift[23 - bit_count] = (sdio === 1'b1);
      bit_count = bit_count + 1;
      if (bit_count == 16) begin
        if (shift[22:21] != 2'b00)
          violation($sformatf("W1:W0 = %b, only single-byte transfers are served", shift[22:21]));
        if (shift[23]) begin
          reading = 1'b1;
          read_data = shift[20:8] < 13'(REGISTERS) ? registers[shift[15:8]] : 8'h00;
        end
      end
    end
    rise_ps = $realtime;
  end

  // read data follow each falling edge after the 16th bit, at the latest valid time
  int position;
  real edge_ps;

  always @(negedge sclk) begin
    fall_ps = $realtime;
    if (selected && reading && bit_count >= 16 && bit_count < 24) begin
      position = 23 - bit_count;
      edge_ps = $realtime;
      #(OUTPUT_VALID_PS);
      if (selected && fall_ps == edge_ps) begin
        drive = 1'b1;
        drive_value = read_data[position];
      end
    end
  end

  always @(posedge cs_n) begin
    if (selected) begin
      if ($realtime - rise_ps < CS_HOLD_PS)
        violation($sformatf("chip select hold %0.0f ps", $realtime - rise_ps));
      if (bit_count != 24)
        violation($sformatf("transfer of %0d bits", bit_count));
      else if (reading)
        $fdisplay(log_file, "spi_transfer %s R %h %h %0d %0d", NAME, shift[20:8], read_data, start_ps,
                  longint'($realtime));
      else begin
        if (shift[20:8] == TEST_PATTERN && shift[7:0] == 8'h0F && ignore_count > 0 &&
            longint'($realtime) >= ignore_after_ps) begin
          ignore_count = ignore_count - 1;
          $fdisplay(log_file, "spi_ignored %s %0d", NAME, longint'($realtime));
        end else if (shift[20:8] < 13'(REGISTERS))
          registers[shift[15:8]] = shift[7:0];
        $fdisplay(log_file, "spi_transfer %s W %h %h %0d %0d", NAME, shift[20:8], shift[7:0], start_ps,
                  longint'($realtime));
      end
    end
    selected = 1'b0;
    reading = 1'b0;
    drive = 1'b0;
  end

endmodule
