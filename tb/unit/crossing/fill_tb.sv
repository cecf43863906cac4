module fill_tb;

  // checks
  typedef enum int {
    ANSWER_SPACE,
    FULL_LEVEL,
    ANSWER_ORDER,
    DRAINED,
    CHECKS
  } check_t;

  string check_name [CHECKS] = '{"answer_space", "full_level", "answer_order", "drained"};
  int evaluated [CHECKS];
  int failed [CHECKS];

  task automatic check(input check_t which, input bit ok, input string detail);
    evaluated[which]++;
    if (!ok) begin
      if (failed[which] < 5)
        $display("FAIL %s: %s (at %0t ps)", check_name[which], detail, $time);
      failed[which]++;
    end
  endtask

  function automatic logic [9:0] binary(input logic [9:0] code);
    for (int i = 8; i >= 0; i--)
      code[i] = code[i+1] ^ code[i];
    return code;
  endfunction

  // clocks and resets
  logic ethernet_clk = 1'b0;
  logic array_clk = 1'b0;
  logic power_on_reset = 1'b1;
  logic ethernet_reset_request = 1'b1;
  logic array_reset = 1'b1;

  always #4000 ethernet_clk = !ethernet_clk;
  always #5003 array_clk = !array_clk;

  // crossing
  logic        ethernet_reset;
  logic        command_ready;
  logic        answer_valid;
  logic [35:0] answer_entry;
  logic        answer_read = 1'b0;
  logic        crossing_running;
  logic        command_valid;
  logic [35:0] command_head;
  logic        answer_write = 1'b0;
  logic [35:0] answer_entry_in = '0;
  logic        answer_ready;
  logic        crossing_clear;

  host_crossing crossing (
    .ethernet_clk          (ethernet_clk),
    .ethernet_reset_request(ethernet_reset_request),
    .ethernet_reset        (ethernet_reset),
    .command_ready         (command_ready),
    .command_write         (1'b0),
    .command_entry         (36'd0),
    .answer_valid          (answer_valid),
    .answer_entry          (answer_entry),
    .answer_read           (answer_read),
    .crossing_running      (crossing_running),
    .array_clk             (array_clk),
    .array_reset           (array_reset),
    .power_on_reset        (power_on_reset),
    .command_valid         (command_valid),
    .command_head          (command_head),
    .command_read          (1'b0),
    .answer_write          (answer_write),
    .answer_entry_in       (answer_entry_in),
    .answer_ready          (answer_ready),
    .crossing_clear        (crossing_clear)
  );

  // array side: the FIFO is full when the accepted count leads the read
  // pointer as the old landing register held it by 512
  int          accepted = 0;
  int          taken = 0;
  logic [9:0]  read_landed = '0;
  logic [35:0] expected [$];
  bit          was_ready = 1'b1;
  bit          reader_stopped = 1'b0;
  int          fills = 0;
  int          boundary_takes = 0;

  always @(posedge array_clk) begin
    if (!power_on_reset && !array_reset) begin
      check(ANSWER_SPACE, answer_ready == (!crossing_clear && 10'(accepted - int'(read_landed)) != 10'd512),
            $sformatf("answer_ready %0d with %0d accepted and read pointer %0d landed", answer_ready, accepted,
                      read_landed));
      // with the reader stopped the FIFO holds 512 entries and the read side two more
      if (!answer_ready && !crossing_clear && was_ready) begin
        if (reader_stopped)
          check(FULL_LEVEL, accepted - taken == 514,
                $sformatf("answer FIFO stopped the writer with %0d entries outstanding", accepted - taken));
        fills++;
      end
      if (answer_write && answer_ready) begin
        if (10'(accepted + 1 - int'(read_landed)) == 10'd512)
          boundary_takes++;
        expected.push_back(answer_entry_in);
        accepted++;
      end
      was_ready = answer_ready || crossing_clear;
    end
    read_landed <= crossing.array_run ? binary(crossing.answer_read_second) : '0;
  end

  // ethernet side
  always @(posedge ethernet_clk)
    if (answer_valid && answer_read) begin
      if (expected.size() == 0)
        check(ANSWER_ORDER, 1'b0, "answer read with nothing written");
      else
        check(ANSWER_ORDER, answer_entry == expected.pop_front(),
              $sformatf("answer %0d read out of order", taken));
      taken++;
    end

  // stimulus
  int unsigned random_state = 1;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state = random_state * 1103515245 + 12345;
    return (random_state >> 8) % limit;
  endfunction

  task automatic array_cycles(input int cycles, input int write_percent);
    repeat (cycles) begin
      @(negedge array_clk);
      answer_write = random_below(100) < write_percent;
      if (answer_write && answer_ready)
        answer_entry_in = answer_entry_in + 36'h1_0000_0001;
    end
  endtask

  initial begin
    repeat (4)
      @(negedge array_clk);
    power_on_reset = 1'b0;
    array_reset = 1'b0;
    ethernet_reset_request = 1'b0;
    wait (crossing_running && !crossing_clear);

    for (int round = 0; round < 6; round++) begin
      // fill with the reader stopped, then read slowly against a full FIFO
      answer_read = 1'b0;
      reader_stopped = 1'b1;
      array_cycles(700, 100);
      reader_stopped = 1'b0;
      fork
        array_cycles(3000, 50 + 10 * round);
        repeat (2400) begin
          @(negedge ethernet_clk);
          answer_read = random_below(8) == 0;
        end
      join

      // drain
      answer_write = 1'b0;
      @(negedge ethernet_clk);
      answer_read = 1'b1;
      repeat (1200)
        @(negedge ethernet_clk);
      check(DRAINED, expected.size() == 0 && !answer_valid,
            $sformatf("%0d answers left after the drain of round %0d", expected.size(), round));
    end

    $display("%0d entries through the answer FIFO, %0d fills, %0d takes onto the full boundary", accepted, fills,
             boundary_takes);
    if (fills < 6 || boundary_takes < 6)
      check(FULL_LEVEL, 1'b0, "the writer did not meet the full boundary in every round");
    report();
  end

  initial begin
    #2_000_000_000;
    $display("FAIL time-out");
    report();
  end

  task automatic report();
    int passed;
    int failures;
    passed = 0;
    failures = 0;
    for (int i = 0; i < CHECKS; i++)
      if (failed[i] != 0) begin
        $display("FAIL %s: %0d of %0d evaluations failed", check_name[i], failed[i], evaluated[i]);
        failures++;
      end else if (evaluated[i] == 0) begin
        $display("FAIL %s: never evaluated", check_name[i]);
        failures++;
      end else begin
        $display("PASS %s: %0d evaluations", check_name[i], evaluated[i]);
        passed++;
      end
    $display("%0d passed, %0d failed", passed, failures);
    $finish;
  endtask

endmodule
