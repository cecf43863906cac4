package capture_tb_pkg;

  // Normal data: converter X, element e, sample index n. The step of 1103 per
  // sample keeps the samples far from a ramp, so a lane trained on normal data
  // finds no eye, and is odd, so the index can be recovered.
  localparam int STEP = 1103;
  localparam int STEP_INVERSE = 687;

  function automatic logic [11:0] sample_value(int converter, int element, longint index);
    return 12'((index * STEP + 300 * element + 1000 * converter) % 4096);
  endfunction

  // sample index modulo 4096 recovered from element 0
  function automatic int sample_index(int converter, logic [11:0] value);
    return ((int'(value) - 1000 * converter + 4 * 4096) * STEP_INVERSE) % 4096;
  endfunction

  // the converter's ramp test pattern, one up per sample on every element
  function automatic logic [11:0] ramp_value(int converter, int element, longint index);
    return 12'((index + 700 * element + 150 * converter) % 4096);
  endfunction

endpackage
