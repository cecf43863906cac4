module bus_synchronizer #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic [WIDTH-1:0] source_data,

  input  logic             destination_clk,
  input  logic             destination_reset,
  output logic [WIDTH-1:0] destination_data
);

  // held is stable from the request toggle until the acknowledge returns, so
  // the destination samples it only while it cannot change
  logic [WIDTH-1:0] held;
  logic request;
  logic acknowledge;
  logic request_seen;
  logic acknowledge_seen;

  // A source reset clears request without an acknowledge. It is stretched
  // by eight source cycles so that the destination has taken the reset value
  // before held may change again, whatever the length of the reset.
  logic [7:0] source_hold;
  logic source_held_reset;

  always_ff @(posedge source_clk or posedge source_reset)
    if (source_reset)
      source_hold <= '1;
    else
      source_hold <= {source_hold[6:0], 1'b0};

  assign source_held_reset = source_hold[7];

  sync_bit acknowledge_synchronizer (
    .clk  (source_clk),
    .reset(source_held_reset),
    .d    (acknowledge),
    .q    (acknowledge_seen)
  );

  always_ff @(posedge source_clk or posedge source_held_reset)
    if (source_held_reset) begin
      held <= RESET_VALUE;
      request <= 1'b0;
    end else if (acknowledge_seen == request) begin
      held <= source_data;
      request <= !request;
    end

  sync_bit request_synchronizer (
    .clk  (destination_clk),
    .reset(destination_reset),
    .d    (request),
    .q    (request_seen)
  );

  always_ff @(posedge destination_clk or posedge destination_reset)
    if (destination_reset) begin
      destination_data <= RESET_VALUE;
      acknowledge <= 1'b0;
    end else if (request_seen != acknowledge) begin
      destination_data <= held;
      acknowledge <= request_seen;
    end

endmodule
