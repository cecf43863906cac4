`timescale 1ps/1ps
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off REALCVT */
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

// simulation controls, written by the testbench
package ecp5_sim;

  // Edge that takes a reset release of CLKDIVF, IDDRX2F or ODDRX2F while the
  // edge clock runs: 0 first edge, 1 second, 2 first or second at random,
  // 3 any of the first release_edges at random. A release inside a stop of the
  // edge clock is always taken on the first edge after the restart.
  int clkdivf_late_mode = 3;
  int release_edges = 4;

  // instances affected by the late catch, as a substring of the path ("" for all)
  string clkdivf_late_match = "";

  // releases taken after the first edge, ECLKSYNCB restarts taken late, and
  // releases on a running or a stopped edge clock
  int clkdivf_late_count = 0;
  int stop_late_count = 0;
  int running_release_count = 0;
  int stopped_release_count = 0;

  // base of every instance's random stream, +release_seed=N
  int unsigned release_seed = 1;
  bit release_seed_read = 0;

  int pll_lock_cycles = 64;

  // data changing this close before a sampling edge is captured as a random bit
  int iddr_setup_ps = 30;

  function automatic bit path_matches(string path, string pattern);
    if (pattern.len() == 0)
      return 1;
    for (int i = 0; i + pattern.len() <= path.len(); i++)
      if (path.substr(i, i + pattern.len() - 1) == pattern)
        return 1;
    return 0;
  endfunction

  // xorshift stream per instance, started from a hash of its path
  task automatic next_draw(input string path, inout int unsigned state);
    if (state == 0) begin
      if (!release_seed_read) begin
        release_seed_read = 1;
        if (!$value$plusargs("release_seed=%d", release_seed))
          release_seed = 1;
      end
      state = 32'h811c9dc5;
      for (int i = 0; i < path.len(); i++)
        state = (state ^ path[i]) * 32'h01000193;
      state = state ^ (release_seed * 32'h9e3779b9);
      if (state == 0)
        state = 1;
    end
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
  endtask

  // edge that takes a release, 1 for the first edge after it
  task automatic release_edge(input string path, inout int unsigned state, input bit stopped,
                              output int number);
    if (stopped) begin
      stopped_release_count = stopped_release_count + 1;
      number = 1;
    end else begin
      running_release_count = running_release_count + 1;
      next_draw(path, state);
      case (clkdivf_late_mode)
        0: number = 1;
        1: number = 2;
        2: number = 1 + state % 2;
        default: number = 1 + state % (release_edges > 0 ? release_edges : 1);
      endcase
      if (!path_matches(path, clkdivf_late_match))
        number = 1;
      if (number > 1)
        clkdivf_late_count = clkdivf_late_count + 1;
    end
  endtask

endpackage

// The outputs are rebuilt from the CLKI period measured at run time. The
// feedback output is phase aligned to CLKI (the CLKFB path is taken as zero
// delay), and every output sits (CPHASE - DIV + 1 + FPHASE / 8) VCO cycles from
// its zero phase, so the output named by FEEDBK_PATH sets the common origin.
module EHXPLLL (
  input CLKI, input CLKFB,
  input PHASESEL1, input PHASESEL0, input PHASEDIR, input PHASESTEP, input PHASELOADREG,
  input STDBY, input PLLWAKESYNC, input RST,
  input ENCLKOP, input ENCLKOS, input ENCLKOS2, input ENCLKOS3,
  output CLKOP, output CLKOS, output CLKOS2, output CLKOS3,
  output LOCK, output INTLOCK, output REFCLK, output CLKINTFB
);
  parameter CLKI_DIV = 1;
  parameter CLKFB_DIV = 1;
  parameter CLKOP_DIV = 8;
  parameter CLKOS_DIV = 8;
  parameter CLKOS2_DIV = 8;
  parameter CLKOS3_DIV = 8;
  parameter CLKOP_ENABLE = "ENABLED";
  parameter CLKOS_ENABLE = "DISABLED";
  parameter CLKOS2_ENABLE = "DISABLED";
  parameter CLKOS3_ENABLE = "DISABLED";
  parameter CLKOP_CPHASE = 0;
  parameter CLKOS_CPHASE = 0;
  parameter CLKOS2_CPHASE = 0;
  parameter CLKOS3_CPHASE = 0;
  parameter CLKOP_FPHASE = 0;
  parameter CLKOS_FPHASE = 0;
  parameter CLKOS2_FPHASE = 0;
  parameter CLKOS3_FPHASE = 0;
  parameter FEEDBK_PATH = "CLKOP";
  parameter CLKOP_TRIM_POL = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA = "DIVA";
  parameter OUTDIVIDER_MUXB = "DIVB";
  parameter OUTDIVIDER_MUXC = "DIVC";
  parameter OUTDIVIDER_MUXD = "DIVD";
  parameter PLL_LOCK_MODE = 0;
  parameter PLL_LOCK_DELAY = 200;
  parameter STDBY_ENABLE = "DISABLED";
  parameter REFIN_RESET = "DISABLED";
  parameter SYNC_ENABLE = "DISABLED";
  parameter INT_LOCK_STICKY = "ENABLED";
  parameter DPHASE_SOURCE = "DISABLED";
  parameter PLLRST_ENA = "DISABLED";
  parameter INTFB_WAKE = "DISABLED";

  // feedback divider and phases in VCO cycles
  localparam integer FEEDBACK_DIV =
    (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ? CLKOS_DIV :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;
  localparam real PHASE_OP = CLKOP_CPHASE - CLKOP_DIV + 1 + CLKOP_FPHASE / 8.0;
  localparam real PHASE_OS = CLKOS_CPHASE - CLKOS_DIV + 1 + CLKOS_FPHASE / 8.0;
  localparam real PHASE_OS2 = CLKOS2_CPHASE - CLKOS2_DIV + 1 + CLKOS2_FPHASE / 8.0;
  localparam real PHASE_OS3 = CLKOS3_CPHASE - CLKOS3_DIV + 1 + CLKOS3_FPHASE / 8.0;
  localparam real PHASE_FEEDBACK =
    (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ? PHASE_OS :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? PHASE_OS2 :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? PHASE_OS3 : PHASE_OP;

  reg clkop_r = 1'b0;
  reg clkos_r = 1'b0;
  reg clkos2_r = 1'b0;
  reg clkos3_r = 1'b0;
  reg lock_r = 1'b0;
  reg running = 1'b0;
  integer generation = 0;
  real input_period = 0.0;
  real vco_period = 0.0;
  real origin = 0.0;
  real last_edge = -1.0;
  integer stable = 0;

  assign CLKOP = clkop_r;
  assign CLKOS = clkos_r;
  assign CLKOS2 = clkos2_r;
  assign CLKOS3 = clkos3_r;
  assign LOCK = lock_r;
  assign INTLOCK = lock_r;
  assign REFCLK = CLKI;
  assign CLKINTFB = 1'b0;

  function automatic real period_of(input integer index);
    case (index)
      0: period_of = vco_period * CLKOP_DIV;
      1: period_of = vco_period * CLKOS_DIV;
      2: period_of = vco_period * CLKOS2_DIV;
      default: period_of = vco_period * CLKOS3_DIV;
    endcase
  endfunction

  function automatic real offset_of(input integer index);
    real phase;
    real period;
    real offset;
    case (index)
      0: phase = PHASE_OP;
      1: phase = PHASE_OS;
      2: phase = PHASE_OS2;
      default: phase = PHASE_OS3;
    endcase
    period = period_of(index);
    offset = (phase - PHASE_FEEDBACK) * vco_period;
    while (offset < 0.0)
      offset = offset + period;
    while (offset >= period)
      offset = offset - period;
    offset_of = offset;
  endfunction

  task automatic stop_outputs;
    running = 1'b0;
    lock_r = 1'b0;
    stable = 0;
    generation = generation + 1;
  endtask

  // input period measurement and lock
  always @(posedge CLKI or posedge RST or posedge STDBY) begin
    if (RST === 1'b1 || STDBY === 1'b1) begin
      stop_outputs();
      last_edge = -1.0;
    end else begin
      if (last_edge >= 0.0) begin
        if (input_period > 0.0 && ($realtime - last_edge) > 0.999 * input_period &&
            ($realtime - last_edge) < 1.001 * input_period) begin
          stable = stable + 1;
        end else begin
          if (running)
            stop_outputs();
          stable = 0;
          input_period = $realtime - last_edge;
        end
      end
      last_edge = $realtime;
      if (stable == 4 && !running) begin
        vco_period = input_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
        origin = $realtime + input_period * CLKI_DIV;
        running = 1'b1;
        $display("%m: %.3f MHz in, CLKOP %.3f MHz %.1f deg, CLKOS %.3f MHz %.1f deg, CLKOS2 %.3f MHz %.1f deg, CLKOS3 %.3f MHz %.1f deg",
                 1.0e6 / input_period,
                 1.0e6 / period_of(0), 360.0 * offset_of(0) / period_of(0),
                 1.0e6 / period_of(1), 360.0 * offset_of(1) / period_of(1),
                 1.0e6 / period_of(2), 360.0 * offset_of(2) / period_of(2),
                 1.0e6 / period_of(3), 360.0 * offset_of(3) / period_of(3));
      end
      if (stable == 4 + ecp5_sim::pll_lock_cycles && running)
        lock_r = 1'b1;
    end
  end

  // loss of the input clock
  initial forever begin
    #(input_period > 0.0 ? input_period : 10000.0);
    if (running && ($realtime - last_edge) > 4.0 * input_period) begin
      $display("%m: CLKI lost at %0t ps, lock dropped", $realtime);
      stop_outputs();
      last_edge = -1.0;
    end
  end

  // output generators, edges at absolute times from the origin
  task automatic generate_output(input integer index, input bit enabled);
    integer my_generation;
    longint edge_count;
    real half;
    real offset;
    real next;
    forever begin
      wait (running);
      my_generation = generation;
      half = period_of(index) / 2.0;
      offset = offset_of(index);
      edge_count = 0;
      while (running && generation == my_generation) begin
        next = origin + offset + edge_count * half;
        if (next > $realtime)
          #(next - $realtime);
        if (!(running && generation == my_generation))
          break;
        if (enabled)
          case (index)
            0: clkop_r = (edge_count % 2 == 0);
            1: clkos_r = (edge_count % 2 == 0);
            2: clkos2_r = (edge_count % 2 == 0);
            default: clkos3_r = (edge_count % 2 == 0);
          endcase
        edge_count = edge_count + 1;
      end
      case (index)
        0: clkop_r = 1'b0;
        1: clkos_r = 1'b0;
        2: clkos2_r = 1'b0;
        default: clkos3_r = 1'b0;
      endcase
    end
  endtask

  initial generate_output(0, CLKOP_ENABLE == "ENABLED");
  initial generate_output(1, CLKOS_ENABLE == "ENABLED");
  initial generate_output(2, CLKOS2_ENABLE == "ENABLED");
  initial generate_output(3, CLKOS3_ENABLE == "ENABLED");

  initial begin
    if (DPHASE_SOURCE == "ENABLED")
      $display("%m: warning, dynamic phase shift is not modelled");
    if (FEEDBK_PATH == "USERCLOCK")
      $display("%m: warning, USERCLOCK feedback is modelled as CLKOP with zero delay");
  end
endmodule

// STOP is taken on two falling edges of ECLKI, so ECLKO stops and starts low
// without a runt pulse. With +stop_late_mode=1 (or 2, at random per restart)
// an instance whose path contains +stop_late_match= restarts one ECLKI cycle
// late, as a STOP release that meets the synchronizer's sampling edge can.
module ECLKSYNCB (input ECLKI, input STOP, output ECLKO);
  import ecp5_sim::next_draw;
  import ecp5_sim::path_matches;
  import ecp5_sim::stop_late_count;

  reg stop_meta = 1'b0;
  reg stop_sync = 1'b0;
  integer extra_edges = 0;
  integer late_mode = 0;
  string late_match = "";
  integer late_window = 0;
  int unsigned stream = 0;
  real stop_fall = 0.0;
  string path;

  initial begin
    path = $sformatf("%m");
    if (!$value$plusargs("stop_late_mode=%d", late_mode))
      late_mode = 0;
    if (!$value$plusargs("stop_late_match=%s", late_match))
      late_match = "";
    if (!$value$plusargs("stop_late_window=%d", late_window))
      late_window = 0;
    if (late_mode == 3 && late_window <= 0)
      $fatal(1, "%s: +stop_late_mode=3 needs +stop_late_window=N (ps)", path);
  end

  // The draw follows the time of the STOP release, so buffers that share a
  // STOP net restart together.
  always @(negedge STOP)
    stop_fall = $realtime;

  always @(negedge ECLKI) begin
    if (stop_sync && !stop_meta && extra_edges > 0)
      extra_edges = extra_edges - 1;
    else
      stop_sync = stop_meta;
    if (stop_meta && STOP !== 1'b1 && late_mode != 0 && path_matches(path, late_match)) begin
      if (late_mode == 3) begin
        extra_edges = ($realtime - stop_fall < late_window) ? 1 : 0;
        $display("%m: STOP release at %0.0f ps, %0.0f ps before the sampling edge, restart %s", stop_fall,
                 $realtime - stop_fall, extra_edges ? "one cycle late" : "on time");
      end else begin
        stream = 0;
        next_draw($sformatf("%0d", stop_fall), stream);
        extra_edges = (late_mode == 1) ? 1 : stream % 2;
      end
      stop_late_count = stop_late_count + extra_edges;
    end
    stop_meta = (STOP === 1'b1);
  end

  assign ECLKO = ECLKI & ~stop_sync;
endmodule

// CE is taken on the falling edge of CLKI, so CLKO stops and starts low.
module DCCA (input CLKI, input CE, output CLKO);
  reg enable = 1'b1;

  always @(negedge CLKI)
    enable = (CE !== 1'b0);

  assign CLKO = CLKI & enable;
endmodule

// CDIVX rises on the CLKI rising edge that takes the reset release and then
// toggles on every CLKI rising edge. A release inside a stop of CLKI (no edge
// for a period on either side) is taken on the first edge after it, any other
// on the edge that ecp5_sim::release_edge picks. Each rising edge of ALIGNWD
// holds CDIVX for one extra CLKI cycle. A release or an ALIGNWD edge on the
// same instant as a CLKI edge is seen on the next edge, whatever the order of
// events within the time step.
module CLKDIVF (input CLKI, input RST, input ALIGNWD, output CDIVX);
  import ecp5_sim::release_edge;

  parameter GSR = "DISABLED";
  parameter DIV = "2.0";

  localparam real NEVER = 1.0e30;

  reg divided = 1'b0;
  reg started = 1'b0;
  real released_at = 0.0;
  real gap_before = NEVER;
  real last_edge = -1.0;
  real last_rise = -1.0;
  real period = 0.0;
  integer edges_left = 0;
  int unsigned stream = 0;
  real align_rise = -1.0;
  real align_taken = -1.0;
  string path;

  assign CDIVX = divided;

  initial begin
    path = $sformatf("%m");
    if (DIV != "2.0")
      $fatal(1, "%m: DIV %s is not modelled", DIV);
  end

  always @(posedge ALIGNWD)
    align_rise = $realtime;

  always @(negedge RST) begin
    released_at = $realtime;
    gap_before = (last_edge < 0.0) ? NEVER : $realtime - last_edge;
    edges_left = 0;
  end

  // clock period, kept through a stop
  always @(posedge CLKI) begin
    if (last_rise >= 0.0 && (period == 0.0 || $realtime - last_rise < 1.5 * period))
      period = $realtime - last_rise;
    last_rise = $realtime;
    last_edge = $realtime;
  end

  always @(negedge CLKI)
    last_edge = $realtime;

  always @(posedge CLKI or posedge RST) begin
    if (RST === 1'b1) begin
      divided = 1'b0;
      started = 1'b0;
      released_at = NEVER;
      edges_left = 0;
      align_taken = align_rise;
    end else if (!started) begin
      if (released_at < $realtime) begin
        if (edges_left == 0)
          release_edge(path, stream,
                       period == 0.0 || (gap_before >= period && $realtime - released_at >= period),
                       edges_left);
        edges_left = edges_left - 1;
        if (edges_left == 0) begin
          started = 1'b1;
          divided = 1'b1;
        end
      end
      if (align_rise < $realtime)
        align_taken = align_rise;
    end else begin
      if (align_rise < $realtime && align_rise > align_taken)
        align_taken = align_rise;
      else
        divided = ~divided;
    end
  end
endmodule

// Z follows A after tap * 25 ps, with transport delay. LOADN low loads
// DEL_VALUE; each falling edge of MOVE steps one tap, up for DIRECTION low and
// down for DIRECTION high, saturating at 0 and 127.
module DELAYF (input A, input LOADN, input MOVE, input DIRECTION, output Z, output CFLAG);
  parameter DEL_MODE = "USER_DEFINED";
  parameter DEL_VALUE = 0;

  localparam integer TAP_PS = 25;
  localparam integer DEFAULT_TAP = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;

  integer tap = DEFAULT_TAP;
  reg delayed = 1'b0;
  real due[$];
  reg value[$];
  real last_due = 0.0;
  event arrived;

  assign Z = delayed;
  assign CFLAG = (tap == 127 && DIRECTION !== 1'b1) || (tap == 0 && DIRECTION === 1'b1);

  always @(negedge MOVE or negedge LOADN) begin
    if (LOADN === 1'b0)
      tap = DEFAULT_TAP;
    else if (DIRECTION === 1'b1)
      tap = (tap > 0) ? tap - 1 : 0;
    else
      tap = (tap < 127) ? tap + 1 : 127;
  end

  always @(posedge A or negedge A) begin
    last_due = ($realtime + tap * TAP_PS > last_due) ? $realtime + tap * TAP_PS : last_due;
    due.push_back(last_due);
    value.push_back(A);
    -> arrived;
  end

  initial forever begin
    if (due.size() == 0)
      @(arrived);
    else begin
      if (due[0] > $realtime)
        #(due[0] - $realtime);
      delayed = value[0];
      void'(due.pop_front());
      void'(value.pop_front());
    end
  end
endmodule

// D is sampled on both ECLK edges. The gearing takes the four bits sampled
// strictly before every second ECLK rising edge, counted from the edge that
// takes the reset release (chosen as in CLKDIVF), and a SCLK rising edge puts
// the last word taken on Q0 (earliest) to Q3. With the
// release on an SCLK edge this is the word of the four bits before that SCLK
// edge; with the release one ECLK cycle off, every word is two bits older.
module IDDRX2F (input D, input SCLK, input ECLK, input RST, input ALIGNWD,
                output reg Q3, output reg Q2, output reg Q1, output reg Q0);
  import ecp5_sim::release_edge;

  parameter GSR = "ENABLED";

  localparam real NEVER = 1.0e30;

  reg [3:0] history = 4'b0;
  reg [3:0] word = 4'b0;
  real last_change = -1.0e9;
  reg sampled;
  reg align_reported = 1'b0;

  // release of the gearing
  reg started = 1'b0;
  reg skip = 1'b0;
  real released_at = 0.0;
  real gap_before = NEVER;
  real last_edge = -1.0;
  real last_rise = -1.0;
  real period = 0.0;
  integer edges_left = 0;
  int unsigned stream = 0;
  string path;

  initial begin
    {Q3, Q2, Q1, Q0} = 4'b0;
    path = $sformatf("%m");
  end

  always @(posedge D or negedge D)
    last_change = $realtime;

  always @(negedge RST) begin
    released_at = $realtime;
    gap_before = (last_edge < 0.0) ? NEVER : $realtime - last_edge;
    edges_left = 0;
  end

  always @(posedge RST) begin
    started = 1'b0;
    released_at = NEVER;
    edges_left = 0;
    word = 4'b0;
  end

  // release and word load of a rising ECLK edge, run once by whichever of the
  // ECLK and SCLK processes of the instant comes first
  task automatic rise_update;
    if (last_rise >= 0.0 && (period == 0.0 || $realtime - last_rise < 1.5 * period))
      period = $realtime - last_rise;
    last_rise = $realtime;
    if (RST === 1'b1)
      started = 1'b0;
    else if (!started && released_at < $realtime && released_at < NEVER) begin
      if (edges_left == 0)
        release_edge(path, stream,
                     period == 0.0 || (gap_before >= period && $realtime - released_at >= period),
                     edges_left);
      edges_left = edges_left - 1;
      if (edges_left == 0) begin
        started = 1'b1;
        skip = 1'b0;
      end
    end
    if (started) begin
      if (!skip)
        word = history;
      skip = !skip;
    end
  endtask

  always @(posedge ECLK or negedge ECLK) begin
    if (ECLK === 1'b1 && last_rise != $realtime)
      rise_update();
    last_edge = $realtime;
    sampled = D;
    if ($realtime - last_change < ecp5_sim::iddr_setup_ps)
      sampled = $urandom % 2;
    history = {history[2:0], sampled};
  end

  always @(posedge SCLK or posedge RST)
    if (RST === 1'b1)
      {Q3, Q2, Q1, Q0} <= 4'b0;
    else begin
      if (ECLK === 1'b1 && last_rise != $realtime)
        rise_update();
      {Q0, Q1, Q2, Q3} <= word;
    end

  always @(posedge ALIGNWD)
    if (!align_reported) begin
      align_reported = 1'b1;
      $error("%m: ALIGNWD is not modelled in IDDRX2F, use the CLKDIVF ALIGNWD");
    end
endmodule

// The word on D0 to D3 is taken on a SCLK rising edge. The gearing loads a
// word on every second ECLK rising edge, counted from the edge that takes the
// reset release (chosen as in CLKDIVF), and shifts it out D0 first, one bit per
// ECLK edge. A load on a SCLK edge takes the word of the SCLK edge before, so
// with the release on an SCLK edge a word leaves from the next SCLK edge; a load
// one ECLK cycle off takes the newest word, which leaves two bits early. Q
// changes 1 ps after the ECLK edge so that the SCLK and ECLK order within a time
// step does not matter.
module ODDRX2F (input SCLK, input ECLK, input RST, input D3, input D2, input D1, input D0,
                output reg Q);
  import ecp5_sim::release_edge;

  parameter GSR = "ENABLED";

  localparam real NEVER = 1.0e30;

  reg [3:0] word_current = 4'b0;
  reg [3:0] word_previous = 4'b0;
  reg [3:0] shift = 4'b0;
  integer position = 4;
  real sclk_rise = -1.0;
  reg rising;
  reg load;
  real edge_time;

  // release of the gearing
  reg started = 1'b0;
  reg skip = 1'b0;
  real released_at = 0.0;
  real gap_before = NEVER;
  real last_edge = -1.0;
  real last_rise = -1.0;
  real period = 0.0;
  integer edges_left = 0;
  int unsigned stream = 0;
  string path;

  initial begin
    Q = 1'b0;
    path = $sformatf("%m");
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST === 1'b1) begin
      word_current = 4'b0;
      word_previous = 4'b0;
    end else begin
      word_previous = word_current;
      word_current = {D3, D2, D1, D0};
      sclk_rise = $realtime;
    end
  end

  always @(negedge RST) begin
    released_at = $realtime;
    gap_before = (last_edge < 0.0) ? NEVER : $realtime - last_edge;
    edges_left = 0;
  end

  always @(posedge RST) begin
    started = 1'b0;
    released_at = NEVER;
    edges_left = 0;
  end

  always @(posedge ECLK or negedge ECLK) begin
    rising = ECLK;
    edge_time = $realtime;
    load = 1'b0;
    if (rising) begin
      if (last_rise >= 0.0 && (period == 0.0 || $realtime - last_rise < 1.5 * period))
        period = $realtime - last_rise;
      last_rise = $realtime;
      if (RST === 1'b1)
        started = 1'b0;
      else if (!started && released_at < $realtime && released_at < NEVER) begin
        if (edges_left == 0)
          release_edge(path, stream,
                       period == 0.0 || (gap_before >= period && $realtime - released_at >= period),
                       edges_left);
        edges_left = edges_left - 1;
        if (edges_left == 0) begin
          started = 1'b1;
          skip = 1'b0;
        end
      end
      if (started) begin
        load = !skip;
        skip = !skip;
      end
    end
    last_edge = $realtime;
    #1;
    if (RST === 1'b1) begin
      Q = 1'b0;
      position = 4;
    end else if (load) begin
      shift = (sclk_rise == edge_time) ? word_previous : word_current;
      Q = shift[0];
      position = 1;
    end else if (position < 4) begin
      Q = shift[position];
      position = position + 1;
    end else
      Q = 1'b0;
  end
endmodule

// D is sampled on both SCLK edges and the pair appears on the next rising edge,
// Q0 the rising-edge bit.
module IDDRX1F (input D, input SCLK, input RST, output reg Q0, output reg Q1);
  parameter GSR = "ENABLED";

  reg rise_bit = 1'b0;
  reg fall_bit = 1'b0;

  initial {Q0, Q1} = 2'b0;

  always @(negedge SCLK)
    fall_bit = D;

  always @(posedge SCLK or posedge RST) begin
    if (RST === 1'b1) begin
      {Q0, Q1} <= 2'b0;
      rise_bit = 1'b0;
    end else begin
      {Q0, Q1} <= {rise_bit, fall_bit};
      rise_bit = D;
    end
  end
endmodule

// D0 and D1 are taken on a SCLK rising edge and sent in the next SCLK cycle,
// D0 while SCLK is high.
module ODDRX1F (input SCLK, input RST, input D0, input D1, output reg Q);
  parameter GSR = "ENABLED";

  reg [1:0] captured = 2'b0;
  reg [1:0] sending = 2'b0;

  initial Q = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST === 1'b1) begin
      captured = 2'b0;
      sending = 2'b0;
      Q = 1'b0;
    end else begin
      sending = captured;
      captured = {D1, D0};
      Q = sending[0];
    end
  end

  always @(negedge SCLK)
    if (RST !== 1'b1)
      Q = sending[1];
endmodule

/* verilator lint_on WIDTHTRUNC */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on SYNCASYNCNET */
/* verilator lint_on REALCVT */
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on DECLFILENAME */
