module jtag_register_bridge (
  input  logic        array_clk,
  input  logic        power_on_reset,

  output logic        register_request,
  output logic        register_write,
  output logic [15:0] register_address,
  output logic [31:0] register_write_data,
  input  logic        register_ready,
  input  logic        register_hold,
  input  logic        register_read_valid,
  input  logic [31:0] register_read_data
);

  localparam int SCAN_LENGTH = 50;
  localparam int RESULT_LENGTH = 36;
  localparam logic [5:0] SCAN_FULL = 6'(SCAN_LENGTH);

  // tap with user register ER1
  logic tap_clock;
  logic jtag_clock;
  logic jtag_tdi;
  logic jtag_tdo;
  logic jtag_shift;
  logic jtag_update;
  logic jtag_reset_n;
  logic jtag_enable;

  /* verilator lint_off PINCONNECTEMPTY */
  JTAGG #(
    .ER1("ENABLED"),
    .ER2("DISABLED")
  ) tap (
    .TCK    (),
    .TMS    (),
    .TDI    (),
    .TDO    (),
    .JTDO1  (jtag_tdo),
    .JTDO2  (1'b0),
    .JTDI   (jtag_tdi),
    .JTCK   (tap_clock),
    .JRTI1  (),
    .JRTI2  (),
    .JSHIFT (jtag_shift),
    .JUPDATE(jtag_update),
    .JRSTN  (jtag_reset_n),
    .JCE1   (jtag_enable),
    .JCE2   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  DCCA jtag_clock_buffer (
    .CLKI(tap_clock),
    .CE  (1'b1),
    .CLKO(jtag_clock)
  );

  // jtag domain reset
  // The tap outputs change after the rising tck edge, so the jtag domain runs on
  // the falling edge, half a period away from them. JTDO1 changes just after the
  // falling edge on which the tap takes it, so it is held for a full period.
  (* async_reg = "true" *) logic [1:0] jtag_reset_stage;
  logic jtag_reset;

  always_ff @(negedge jtag_clock or posedge power_on_reset)
    if (power_on_reset)
      jtag_reset_stage <= '1;
    else
      jtag_reset_stage <= {jtag_reset_stage[0], 1'b0};

  assign jtag_reset = jtag_reset_stage[1];

  // request and result, jtag side
  logic                     request_toggle;
  logic                     request_write;
  logic [15:0]              request_address;
  logic [31:0]              request_data;
  (* async_reg = "true" *) logic [1:0] acknowledge_sync;
  logic                     acknowledge_seen;
  logic                     acknowledge_toggle;
  logic                     array_refused;
  logic [31:0]              array_read_data;
  logic                     in_flight;
  logic                     done;
  logic                     refused;
  logic                     ignored;
  logic [31:0]              read_data;
  logic [RESULT_LENGTH-1:0] result;

  assign in_flight = request_toggle != acknowledge_seen;
  assign result = {done, read_data, in_flight, ignored, refused};

  // scan of ER1
  // er1_capture and er1_shift hold the tap state of the current tck cycle, so
  // on the next falling edge the scan register does what a tap data register
  // did on the rising edge in between.
  logic                   er1_capture;
  logic                   er1_shift;
  logic                   er1_scanned;
  logic [SCAN_LENGTH-1:0] scan;
  logic [5:0]             scan_count;
  logic                   scan_commit;

  assign scan_commit = jtag_update && er1_scanned && scan_count == SCAN_FULL && scan[SCAN_LENGTH-1];
  assign jtag_tdo = er1_capture ? result[0] : er1_shift ? scan[1] : scan[0];

  always_ff @(negedge jtag_clock or posedge jtag_reset)
    if (jtag_reset) begin
      er1_capture <= 1'b0;
      er1_shift <= 1'b0;
      er1_scanned <= 1'b0;
      scan <= '0;
      scan_count <= '0;
    end else begin
      er1_capture <= jtag_enable && !jtag_shift;
      er1_shift <= jtag_enable && jtag_shift;

      if (er1_capture) begin
        scan <= SCAN_LENGTH'(result);
        scan_count <= '0;
      end else if (er1_shift) begin
        scan <= {jtag_tdi, scan[SCAN_LENGTH-1:1]};
        if (scan_count != SCAN_FULL)
          scan_count <= scan_count + 6'd1;
      end

      // JUPDATE is high in Update-DR whatever the instruction
      if (er1_capture)
        er1_scanned <= 1'b1;
      else if (jtag_update || !jtag_reset_n)
        er1_scanned <= 1'b0;
    end

  always_ff @(negedge jtag_clock or posedge jtag_reset)
    if (jtag_reset) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
      acknowledge_sync <= '0;
      acknowledge_seen <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      ignored <= 1'b0;
      read_data <= '0;
    end else begin
      acknowledge_sync <= {acknowledge_sync[0], acknowledge_toggle};

      // the array side holds its result until the next request
      if (acknowledge_sync[1] != acknowledge_seen) begin
        acknowledge_seen <= acknowledge_sync[1];
        done <= 1'b1;
        refused <= array_refused;
        read_data <= array_read_data;
      end

      // the request word stays unchanged until it is acknowledged
      if (er1_capture)
        ignored <= 1'b0;
      if (scan_commit) begin
        if (in_flight)
          ignored <= 1'b1;
        else begin
          request_toggle <= !request_toggle;
          request_write <= scan[48];
          request_address <= scan[47:32];
          request_data <= scan[31:0];
          done <= 1'b0;
          refused <= 1'b0;
          read_data <= '0;
        end
      end
    end

  // array side
  // It is reset at power-on only, so the handshake survives an array reset and
  // can refuse the requests that arrive during one.
  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    READ
  } array_state_t;

  (* async_reg = "true" *) logic [1:0] request_sync;
  logic         request_seen;
  logic         read_over;
  array_state_t array_state;

  always_ff @(posedge array_clk or posedge power_on_reset)
    if (power_on_reset) begin
      request_sync <= '0;
      request_seen <= 1'b0;
      array_state <= IDLE;
      read_over <= 1'b0;
      register_request <= 1'b0;
      register_write <= 1'b0;
      register_address <= '0;
      register_write_data <= '0;
      acknowledge_toggle <= 1'b0;
      array_refused <= 1'b0;
      array_read_data <= '0;
    end else begin
      request_sync <= {request_sync[0], request_toggle};
      register_request <= 1'b0;

      case (array_state)
        IDLE:
          if (request_sync[1] != request_seen) begin
            request_seen <= request_sync[1];
            if (register_ready || register_hold) begin
              register_request <= 1'b1;
              register_write <= request_write;
              register_address <= request_address;
              register_write_data <= request_data;
              array_state <= ISSUE;
            end else begin
              acknowledge_toggle <= !acknowledge_toggle;
              array_refused <= 1'b1;
              array_read_data <= '0;
            end
          end

        // taken on the edge that ends the request cycle if ready was high in
        // it; ready low with the hold is a wait, without the hold a reset
        ISSUE:
          if (register_hold)
            register_request <= 1'b1;
          else if (!register_ready || register_write) begin
            acknowledge_toggle <= !acknowledge_toggle;
            array_refused <= !register_ready;
            array_read_data <= '0;
            array_state <= IDLE;
          end else
            array_state <= READ;

        // An array reset before the data returns loses the read. The reset
        // clears the data and its valid flag asynchronously, so read_over
        // alone decides the end of the read, and the acknowledge follows it on
        // the next edge, together with the result taken beside it.
        READ:
          if (!read_over) begin
            read_over <= register_read_valid || (!register_ready && !register_hold);
            array_refused <= !register_read_valid;
            array_read_data <= register_read_data;
          end else begin
            read_over <= 1'b0;
            acknowledge_toggle <= !acknowledge_toggle;
            if (array_refused)
              array_read_data <= '0;
            array_state <= IDLE;
          end

        default:
          array_state <= IDLE;
      endcase
    end

endmodule
