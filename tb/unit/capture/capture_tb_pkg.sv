package capture_tb_pkg;

  // converter X, element e, sample index n: a ramp, distinct per element
  function automatic logic [11:0] sample_value(int converter, int element, longint index);
    return 12'((index + 300 * element + 1000 * converter) % 4096);
  endfunction

  // sample index modulo 4096 recovered from element 0
  function automatic int sample_index(int converter, logic [11:0] value);
    return (int'(value) - 1000 * converter + 4 * 4096) % 4096;
  endfunction

endpackage
