module cup_config
  import cup_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   request,
  input  config_t                holding,
  output logic                   acknowledge,

  input  logic                   frame_start,
  input  logic [9:0]             width_words,
  output logic [9:0]             frame_width_words,
  output logic [11:0]            frame_height_pairs,
  output logic                   same_width,

  input  logic [STATUS_BITS-1:0] status_event,
  output logic [STATUS_BITS-1:0] status,

  input  logic                   stream_load,
  output stream_config_t         stream_config
);

  logic    request_seen;
  logic    transfer_ready;
  logic    copy;
  config_t core_config;
  logic    holding_same;
  logic    core_same;

  cup_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // the holding register is only read while the request is seen and not yet acknowledged
  assign transfer_ready = request_seen & ~acknowledge;
  assign copy = frame_start & transfer_ready;
  assign frame_width_words = transfer_ready ? holding.width_words : core_config.width_words;
  assign frame_height_pairs = transfer_ready ? holding.height_pairs : core_config.height_pairs;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_config <= CONFIG_DEFAULT;
    end else if (copy) begin
      core_config <= holding;
    end
  end

  // not reset: after a core reset the ring must still see the copy that was
  // made, or it would keep the request and the same register would be copied again
  always_ff @(posedge clk) begin
    if (copy) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status <= '0;
    end else if (copy) begin
      status <= status_event;
    end else begin
      status <= status | status_event;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_config <= stream_fields(CONFIG_DEFAULT);
    end else if (stream_load) begin
      stream_config <= stream_fields(core_config);
    end
  end

  // width comparisons for the direct-start decision, one per source so that
  // neither is stale when transfer_ready changes
  function automatic logic [9:0] effective_width(logic [9:0] value);
    return (value == '0) ? 10'd1 : value;
  endfunction

  always_ff @(posedge clk) begin
    holding_same <= (effective_width(holding.width_words) == width_words);
    core_same <= (effective_width(core_config.width_words) == width_words);
  end

  assign same_width = transfer_ready ? holding_same : core_same;

endmodule
